#!/bin/bash
# Deliberate bad input: irq without its reset
# expect: xprop: FAIL at .* pclk output irq = 0*x$

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out_dir=${CHECKS_OUT:-$root/build/ci/checks}/xprop_irq_reset

# Copy the RTL and hold irq at its own value in reset
rm -rf "$out_dir"
mkdir -p "$out_dir"
cp -r "$root/rtl" "$out_dir/rtl"
sed -i 's/^\( *\)irq <= 1'"'"'b0;/\1irq <= irq;/' "$out_dir/rtl/hje_apb.sv"
if ! grep -q '^ *irq <= irq;' "$out_dir/rtl/hje_apb.sv"; then
  echo "xprop_irq_reset: the reset of irq was not found in hje_apb.sv"
  exit 2
fi

# Run the reset check on the copy
XPROP_OUT="$out_dir/xprop" "$root/tests/xprop/run.sh" "$out_dir/rtl"
