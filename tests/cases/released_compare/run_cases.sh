#!/usr/bin/env bash
# Broken copies of the released results, which the comparison must refuse
#   tests/cases/released_compare/run_cases.sh LIST BUILD WORK
set -eu -o pipefail
list=$1
build=$(cd "$2" && pwd)
work=$3
cases=$(dirname "$0")

# a copy of the build that links every listed file
rm -rf "$work"
mkdir -p "$work/build"
paths=$(awk '/^[0-9a-f]{32}  / {print $2}' "$list")
if [ -z "$paths" ]; then echo "no rows in $list"; exit 1; fi
for path in $paths; do
  mkdir -p "$work/build/$(dirname "$path")"
  ln -s "$build/$path" "$work/build/$path"
done

caught=0
expect_refusal() {
  local name=$1 pattern=$2 case_list=$3
  if scripts/compare_released.sh "$case_list" "$work/build" > "$work/$name.log" 2>&1; then
    echo "MISSED $name: the comparison passed (see $work/$name.log)"
  elif grep -qE "$pattern" "$work/$name.log"; then
    caught=$((caught + 1))
    echo "caught $name: $(grep -m 1 -E "$pattern" "$work/$name.log")"
  else
    echo "MISSED $name: failed without \"$pattern\" (see $work/$name.log)"
  fi
}

# a sum cut short
sed -f "$cases/unparsed_line.sed" "$list" > "$work/unparsed_line.md5"
expect_refusal unparsed_line '^unparsed line' "$work/unparsed_line.md5"

# a listed file taken away
away=$(echo "$paths" | tail -n 1)
mv "$work/build/$away" "$work/build/$away.away"
expect_refusal missing_file "^MISSING .* $away\$" "$list"
mv "$work/build/$away.away" "$work/build/$away"

# one byte of a DEF changed
def=$(echo "$paths" | grep -m 1 '\.def$')
rm "$work/build/$def"
sed -f "$cases/changed_byte.sed" "$build/$def" > "$work/build/$def"
changed=$(cmp -l "$build/$def" "$work/build/$def" | wc -l) || true
if [ "$changed" != 1 ]; then echo "changed_byte.sed changed $changed bytes of $def, not one"; exit 1; fi
expect_refusal changed_byte "^DIFFERS .* $def " "$list"
rm "$work/build/$def"

echo "released comparison: $caught of 3 broken copies refused"
[ $caught = 3 ]
