#!/usr/bin/env bash
# Run the late write case in Verilator and in the four-state simulator
# Usage: run.sh [SOURCE.sv]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
source_file=$(realpath "${1:-$here/late_write.sv}")
out="$root/build/cases/late_register_write"
mkdir -p "$out"

command -v verilator > /dev/null || { echo "ERROR: verilator not found"; exit 1; }

# The four-state simulator command comes from the check rules of the Makefile.
four_state=$(make -s --no-print-directory -C "$root" \
  --eval 'print-four-state-sim: ; @echo $(check_sim)' print-four-state-sim)
[ -n "$four_state" ] || { echo "ERROR: no four-state simulator command in the Makefile"; exit 1; }

# Edges of the register clock from the drive to the take, or nothing
edges_to_take() {
  awk '
    /^DRIVE / { drive = $2 + 0; driven = 1; next }
    /^EDGE / && driven && $2 + 0 > drive {
      count++
      if ($4 == "1") { print count; exit }
    }' "$1"
}

run_variant() {
  local name=$1 defines=$2
  local verilator_log="$out/$name.verilator.log" four_state_log="$out/$name.four_state.log"

  rm -rf "$out/$name.obj"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --timescale 1ns/1ps \
      --top-module late_write_tb -Mdir "$out/$name.obj" -o sim $defines "$source_file" \
      > "$verilator_log" 2>&1 || ! "$out/$name.obj/sim" >> "$verilator_log" 2>&1; then
    echo "ERROR: $name failed in Verilator, see $verilator_log"
    return 1
  fi

  if ! (cd "$out" && $four_state $defines "$source_file" --top late_write_tb) > "$four_state_log" 2>&1; then
    echo "ERROR: $name failed in the four-state simulator, see $four_state_log"
    return 1
  fi

  local verilator_edges four_state_edges verdict
  verilator_edges=$(edges_to_take "$verilator_log")
  four_state_edges=$(edges_to_take "$four_state_log")
  if [ -z "$verilator_edges" ] || [ -z "$four_state_edges" ]; then
    echo "ERROR: $name shows no drive and take, see $verilator_log and $four_state_log"
    return 1
  fi

  if [ "$verilator_edges" -gt "$four_state_edges" ]; then
    verdict="Verilator takes the write late"
  elif [ "$verilator_edges" -lt "$four_state_edges" ]; then
    verdict="the four-state simulator takes the write late"
  else
    verdict="both take the write at the same edge"
  fi
  printf '%-30s Verilator %s, four-state %s: %s\n' "$name" "$verilator_edges" "$four_state_edges" "$verdict"
}

echo "register clock edges from the drive to the take"
run_variant divided_clock_class_driver ""
run_variant plain_clock_class_driver "-DPLAIN_CLOCK"
run_variant divided_clock_module_driver "-DMODULE_DRIVER"
run_variant plain_clock_module_driver "-DPLAIN_CLOCK -DMODULE_DRIVER"
