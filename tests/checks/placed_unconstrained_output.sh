#!/bin/bash
# Deliberate bad input: the interrupt output left out of the APB output delays
# expect: FAIL: unconstrained endpoint irq

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out_dir=${CHECKS_OUT:-$root/build/ci/checks}

# Copy the interface constraints without irq in the APB outputs
mkdir -p "$out_dir"
sed 's/^set apb_outputs \[get_ports {prdata\[\*\] pready pslverr irq}\]$/set apb_outputs [get_ports {prdata[*] pready pslverr}]/' \
  "$root/constraints/interface.sdc" > "$out_dir/placed_unconstrained_output.sdc"
if cmp -s "$root/constraints/interface.sdc" "$out_dir/placed_unconstrained_output.sdc"; then
  echo "placed_unconstrained_output: the APB output list was not found in interface.sdc"
  exit 2
fi
echo "Wrote $out_dir/placed_unconstrained_output.sdc"
