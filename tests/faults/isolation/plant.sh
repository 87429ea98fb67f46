#!/bin/bash
# ============================================================================
# plant.sh  Plant a fault in the patched register unit of release 1.1
# ============================================================================

# The patched RTL lives in the build folder, which may be a link that
# patch refuses to write through, so the fault goes through a copy.
set -eu
fault=$1
target=build/isolation/rtl/ivh_regs.sv
mkdir -p "$(dirname "$target")"
patch -s -o - rtl/ivh_regs.sv eco/isolation/ivh_regs.patch > "$target.clean"
patch -s -o - "$target.clean" "$fault" > "$target.fault"
if cmp -s "$target.clean" "$target.fault"; then
  echo "plant: $fault changed nothing" >&2
  exit 1
fi
mv "$target.fault" "$target"
rm "$target.clean"
echo "plant: $fault planted in $target"
