#!/usr/bin/env bash
# ============================================================================
# fold_check.sh  The fold's sources against release 2.0.1 with release 2.1's patches
# ============================================================================
# Release 2.0.1's RTL, testbench and model are taken from FOLD_COMMIT, the
# patches of release 2.1 applied with no offset or fuzz, and every file is
# compared byte for byte with the same file at FOLD_AT, the commit that
# folded the flush into the sources (later commits change the RTL). The bad case compares the
# unpatched files, which must differ, so that a comparison that cannot see
# a change is caught.
set -euo pipefail

dir="${FOLD_DIR:?}"
commit="${FOLD_COMMIT:?}"
fold="${FOLD_AT:?}"
patches="eco/flush/rtl.patch eco/flush/tb.patch eco/flush/model.patch"

rm -rf "$dir"
mkdir -p "$dir/plain" "$dir/patched" "$dir/fold"
git archive "$fold" rtl tb model | tar -x -C "$dir/fold"
git archive "$commit" rtl tb model | tar -x -C "$dir/plain"
git archive "$commit" rtl tb model | tar -x -C "$dir/patched"
files="$(cd "$dir/fold" && ls rtl/*.sv) tb/ivh_tb.sv tb/ivh_agent_model.sv model/ivh_ref_model.sv"
for patch in $patches; do
  if ! patch -p1 -F0 --no-backup-if-mismatch -d "$dir/patched" < "$patch" > "$dir/patch.log" 2>&1 \
     || grep -q -E 'offset|fuzz' "$dir/patch.log"; then
    cat "$dir/patch.log"
    echo "check-fold: FAIL $patch does not apply exactly to $commit"
    exit 1
  fi
done

status=0
for file in $files; do
  if cmp -s "$dir/patched/$file" "$dir/fold/$file"; then
    echo "check-fold: equal $(sha256sum < "$dir/fold/$file" | cut -c1-16) $file"
  else
    echo "check-fold: FAIL $file differs from $commit with the patches"
    status=1
  fi
done

# bad case: the unpatched sources must not compare equal
changed=0
for file in $files; do
  cmp -s "$dir/plain/$file" "$dir/fold/$file" || changed=$((changed + 1))
done
if [ "$changed" -eq 0 ]; then
  echo "check-fold: FAIL the comparison sees no change between $commit and $fold"
  status=1
else
  echo "check-fold: bad case, $changed files of $commit without the patches differ, as expected"
fi

[ "$status" -eq 0 ] && echo "check-fold: PASS every file of $fold equals $commit with release 2.1's patches"
exit "$status"
