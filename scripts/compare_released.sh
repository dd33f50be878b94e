#!/usr/bin/env bash
# Released results in a build folder against their listed md5 sums.
#   scripts/compare_released.sh LIST BUILD
# A row is "SUM  PATH" with PATH below BUILD, and belongs to the release of the
# "# release X: ..." line above it. Any other line that is not blank or a
# comment is refused, as is a list without rows.
set -u
if [ $# -ne 2 ]; then
  echo "usage: $0 LIST BUILD" >&2
  exit 2
fi
list=$1
build=$2
if [ ! -r "$list" ]; then echo "FAIL cannot read $list"; exit 1; fi
if [ ! -d "$build" ]; then echo "FAIL no build folder $build"; exit 1; fi

release=""
compared=""
rows=0
same=0
differ=0
missing=0
unparsed=0
number=0
rows_of_release=0
empty_releases=""

while IFS= read -r line || [ -n "$line" ]; do
  number=$((number + 1))

  # release headers and comments
  if [[ $line =~ ^#\ release\ ([0-9]+(\.[0-9]+)+)(:.*)?$ ]]; then
    if [ -n "$release" ] && [ $rows_of_release = 0 ]; then empty_releases+=" $release"; fi
    release=${BASH_REMATCH[1]}
    rows_of_release=0
    continue
  fi
  if [[ $line =~ ^#[[:space:]]*release ]]; then
    unparsed=$((unparsed + 1))
    echo "unparsed release line $number of $list: $line"
    continue
  fi
  if [[ -z $line || $line =~ ^# ]]; then continue; fi

  # rows
  if [[ ! $line =~ ^([0-9a-f]{32})\ \ ([^/[:space:]][^[:space:]]*)$ ]]; then
    unparsed=$((unparsed + 1))
    echo "unparsed line $number of $list: $line"
    continue
  fi
  if [ -z "$release" ]; then
    unparsed=$((unparsed + 1))
    echo "unparsed line $number of $list, no release above it: $line"
    continue
  fi
  listed=${BASH_REMATCH[1]}
  path=${BASH_REMATCH[2]}
  rows=$((rows + 1))
  rows_of_release=$((rows_of_release + 1))
  case " $compared " in *" $release "*) ;; *) compared+=" $release" ;; esac

  if [ ! -f "$build/$path" ]; then
    missing=$((missing + 1))
    printf '%-8s %-5s %s\n' MISSING "$release" "$path"
    continue
  fi
  if ! sum=$(md5sum -- "$build/$path"); then
    missing=$((missing + 1))
    printf '%-8s %-5s %s (unreadable)\n' MISSING "$release" "$path"
    continue
  fi
  sum=${sum%% *}
  if [ "$sum" = "$listed" ]; then
    same=$((same + 1))
    printf '%-8s %-5s %s\n' same "$release" "$path"
  else
    differ=$((differ + 1))
    printf '%-8s %-5s %s (md5 %s, listed %s)\n' DIFFERS "$release" "$path" "$sum" "$listed"
  fi
done < "$list"
if [ -n "$release" ] && [ $rows_of_release = 0 ]; then empty_releases+=" $release"; fi

# verdict
if [ $rows = 0 ]; then echo "no rows in $list"; fi
for empty in $empty_releases; do
  unparsed=$((unparsed + 1))
  echo "release $empty has no rows in $list"
done
echo "released results in $build: releases${compared:- none} compared, $rows files," \
  "$same same, $differ differ, $missing missing, $unparsed unparsed"
if [ $rows -gt 0 ] && [ $same = $rows ] && [ $unparsed = 0 ]; then
  echo "RELEASED SAME"
  exit 0
fi
echo "RELEASED DIFFER"
exit 1
