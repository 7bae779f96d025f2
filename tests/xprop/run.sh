#!/bin/bash
# Four-state reset check of hje_top in Icarus Verilog

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=$(cd "${1:-$root/rtl}" && pwd)
out_dir=${XPROP_OUT:-$root/build/xprop}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
liberty=$platform/lib/NLDM

mkdir -p "$out_dir"
echo "xprop: RTL from $rtl_dir"

# Elaborate the RTL with the synthesis front end, because Icarus does not parse all of its SystemVerilog. Macros and the
# clock gate stay instances of their cells, and bwmuxmap lowers the bitwise multiplexers that write_verilog cannot print.
echo "xprop: elaborating hje_top (yosys read_slang)"
yosys -q -l "$out_dir/elaborate.log" -p "
  read_liberty -lib $liberty/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $liberty/fakeram_256x64.lib $liberty/fakeregfile_128x64.lib;
  read_slang $rtl_dir/*.sv --top hje_top;
  proc;
  bwmuxmap;
  write_verilog -noattr $out_dir/hje_top_elaborated.v"

# Read the kit's RAM model through a filter. Icarus cannot parse its timing checks, and its write ORs the data into the
# stored word, so the specify block is dropped and the write replaced on the way in.
ram_model=$platform/verilog/fakeram_256x64.v
ram_write='mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);'
if ! grep -q "$ram_write" "$ram_model"; then
  echo "xprop: FAIL, the write of $ram_model is not the expected one"
  exit 1
fi

# Compile with the macro and clock-gate models
echo "xprop: compiling (Icarus Verilog)"
iverilog -g2012 -o "$out_dir/hje_xprop.vvp" -s hje_xprop_tb \
  "$root/tests/xprop/hje_xprop_tb.sv" \
  "$out_dir/hje_top_elaborated.v" \
  "$rtl_dir/models/fakeregfile_128x64.sv" \
  <(sed -e '/^ *specify/,/^ *endspecify/d' -e "s/$ram_write/mem[addr_in] <= wd_in;/" "$ram_model") \
  "$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  2> >(grep -v 'sorry: ifnone with an edge-sensitive path' >&2)

# Simulate and require the PASS line
echo "xprop: simulating"
status=0
vvp -n "$out_dir/hje_xprop.vvp" | tee "$out_dir/xprop.log" || status=$?
if [ "$status" -ne 0 ] || ! grep -q '^xprop: PASS' "$out_dir/xprop.log"; then
  echo "xprop: FAIL (simulation exit $status)"
  exit 1
fi
