#!/bin/bash
# Deliberate bad input: a netlist in which one scan input of chain 7 skips a flop
# expect: scan: FAIL chain +7 clk +length +[0-9]+ found +[0-9]+

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
database=$(realpath -m "${1:-$root/build/orfs/results/asap7/hje_top/base/3_place.odb}")
out_dir=${CHECKS_OUT:-$root/build/scan/checks}/scan_skipped_flop

# Write the netlist and the chain order of the database
rm -rf "$out_dir"
mkdir -p "$out_dir"
SCAN_DB=$database SCAN_OUT=$out_dir SCAN_CHAINS=50 \
  openroad -exit -no_init -no_splash "$root/tests/scan/scan_chains.tcl" > "$out_dir/chains.log" 2>&1

# Connect the scan input of the flop at position 200 of chain 7 to the output of the flop at position 198
python3 - "$out_dir" <<'EOF'
import re
import sys

out_dir = sys.argv[1]
order = {}
with open(f"{out_dir}/chain_order.txt") as handle:
    for line in handle:
        chain, position, _, name = line.split()
        order[(int(chain), int(position))] = name.replace("\\", "")


def pin_pattern(name, pin):
    """Pin connection of one instance, with its escaped or plain name."""
    return re.compile(r"(^ *SDFH\w+ \\?" + re.escape(name) + r" +\((?:[^;]*?))(\." + pin + r"\()([^)]*)(\))",
                      re.MULTILINE)


with open(f"{out_dir}/hje_top.v") as handle:
    netlist = handle.read()
source = order[(7, 198)]
target = order[(7, 200)]
match = pin_pattern(source, "QN").search(netlist)
if not match:
    sys.exit(f"scan_skipped_flop: no QN pin found for {source}")
output_net = match.group(3)
netlist, count = pin_pattern(target, "SI").subn(lambda found: found.group(1) + found.group(2) + output_net + found.group(4),
                                                netlist)
if count != 1:
    sys.exit(f"scan_skipped_flop: the SI pin of {target} was found {count} times")
with open(f"{out_dir}/hje_top_skipped.v", "w") as handle:
    handle.write(netlist)
print(f"scan_skipped_flop: {target}/SI moved to {output_net}, the output of {source}")
EOF

# Simulate the edited netlist against the chains of the database
SCAN_OUT=$out_dir SCAN_NETLIST=$out_dir/hje_top_skipped.v "$root/tests/scan/run.sh" "$database"
