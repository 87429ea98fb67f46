#!/usr/bin/env bash
# ============================================================================
# source_check.sh  RTL against a release commit and its expected change
# ============================================================================
# Usage: source_check.sh COMMIT EXPECTED [bad]
# The unified difference of rtl/ from COMMIT, file by file in name order,
# must equal EXPECTED byte for byte, less its banner lines (starting with
# "#"), and every other file under rtl/ must
# equal COMMIT's. With "bad", the comparison must find a difference, and
# the script fails if it finds none.
set -uo pipefail

commit=$1
expected=$2
mode=${3:-}
folder=rtl

git rev-parse --verify -q "$commit^{commit}" > /dev/null || { echo "check-source: FAIL no commit $commit"; exit 1; }
[ -f "$expected" ] || { echo "check-source: FAIL no expected difference $expected"; exit 1; }

listed=$(git ls-tree -r --name-only "$commit" -- $folder)
[ -n "$listed" ] || { echo "check-source: FAIL $commit holds no file under $folder"; exit 1; }

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# Difference of each file, the commit's side first
equal=0
changed=0
for file in $(printf '%s\n' $listed $(find $folder -type f) | sort -u); do
  old=$scratch/old
  if git cat-file -e "$commit:$file" 2> /dev/null; then
    git show "$commit:$file" > "$old"
  else
    : > "$old"
  fi
  new=$file
  [ -f "$new" ] || new=/dev/null
  if cmp -s "$old" "$new"; then
    equal=$((equal + 1))
    [ -z "$mode" ] && echo "check-source: equal $(sha256sum < "$file" | cut -c1-16) $file"
  else
    changed=$((changed + 1))
    [ -z "$mode" ] && echo "check-source: changed $file"
    diff -u --label "a/$file" --label "b/$file" "$old" "$new" >> "$scratch/found.diff"
  fi
done
touch "$scratch/found.diff"

grep -v '^#' "$expected" > "$scratch/expected.diff"
if cmp -s "$scratch/found.diff" "$scratch/expected.diff"; then
  same=1
else
  same=0
fi

if [ "$mode" = bad ]; then
  if [ "$same" -eq 1 ]; then
    echo "check-source-bad: FAIL the difference from $commit equals $expected"
    exit 1
  fi
  echo "check-source-bad: the difference from $commit ($changed files) is not $expected, as expected"
  exit 0
fi
if [ "$same" -ne 1 ]; then
  diff "$scratch/expected.diff" "$scratch/found.diff" | head -40
  echo "check-source: FAIL the difference of $folder from $commit is not $expected"
  exit 1
fi
echo "check-source: PASS $equal files under $folder equal $commit, $changed differ exactly as $expected"
