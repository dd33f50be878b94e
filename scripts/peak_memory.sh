#!/usr/bin/env bash
# Peak memory in use on the machine while a command runs, and its wall time.
#   scripts/peak_memory.sh REPORT COMMAND...
# Samples MemTotal - MemAvailable every 5 s, runs COMMAND, writes
# "peak memory: USED of TOTAL GB, wall MINUTES min, exit STATUS" to REPORT and
# to the standard output, and exits with COMMAND's status.
set -u
report=$1
shift
mem_used_kb() {
  awk '/^MemTotal:/ {total = $2} /^MemAvailable:/ {free = $2} END {print total - free}' /proc/meminfo
}
total_kb=$(awk '/^MemTotal:/ {print $2}' /proc/meminfo)
peak_file=$(mktemp)
mem_used_kb > "$peak_file"
(
  while sleep 5; do
    used=$(mem_used_kb)
    if [ "$used" -gt "$(cat "$peak_file")" ]; then echo "$used" > "$peak_file"; fi
  done
) &
sampler=$!
start=$(date +%s)
status=0
"$@" || status=$?
kill "$sampler" 2> /dev/null
wait "$sampler" 2> /dev/null
peak_kb=$(cat "$peak_file")
rm -f "$peak_file"
line=$(awk -v peak="$peak_kb" -v total="$total_kb" -v wall=$(( $(date +%s) - start )) -v status=$status \
  'BEGIN {printf "peak memory: %.1f of %.1f GB, wall %.0f min, exit %d", peak / 1048576, total / 1048576, wall / 60, status}')
echo "$line" | tee "$report"
exit $status
