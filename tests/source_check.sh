#!/usr/bin/env bash
# ============================================================================
# source_check.sh  RTL, testbench and model against a release commit
# ============================================================================
# Usage: source_check.sh COMMIT [bad]
# Every file under rtl/, tb/ and model/ of COMMIT must stand in the working
# tree byte for byte, and no other file may stand there. With "bad", the
# comparison must find a difference, and the script fails if it finds none.
set -uo pipefail

commit=$1
mode=${2:-}
folders="rtl tb model"
status=0
differ=0

git rev-parse --verify -q "$commit^{commit}" > /dev/null || { echo "check-source: FAIL no commit $commit"; exit 1; }

listed=$(git ls-tree -r --name-only "$commit" -- $folders)
[ -n "$listed" ] || { echo "check-source: FAIL $commit holds no file under $folders"; exit 1; }

# Files of the commit
for file in $listed; do
  if [ ! -f "$file" ]; then
    echo "check-source: missing $file"
    differ=$((differ + 1))
  elif ! git show "$commit:$file" | cmp -s - "$file"; then
    echo "check-source: differs $file"
    differ=$((differ + 1))
  elif [ -z "$mode" ]; then
    echo "check-source: equal $(sha256sum < "$file" | cut -c1-16) $file"
  fi
done

# Files only in the working tree
for file in $(find $folders -type f | sort); do
  if ! grep -qx -F -- "$file" <<< "$listed"; then
    echo "check-source: not in $commit $file"
    differ=$((differ + 1))
  fi
done

count=$(wc -w <<< "$listed")
if [ "$mode" = bad ]; then
  if [ "$differ" -eq 0 ]; then
    echo "check-source-bad: FAIL the comparison with $commit found no difference"
    exit 1
  fi
  echo "check-source-bad: $differ files differ from $commit, as expected"
  exit 0
fi
if [ "$differ" -ne 0 ]; then
  echo "check-source: FAIL $differ files differ from $commit"
  exit 1
fi
echo "check-source: PASS $count files under $folders equal $commit byte for byte"
