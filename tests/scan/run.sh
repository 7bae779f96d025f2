#!/bin/bash
# Scan shift simulation of a placed or routed database

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
database=$(realpath -m "${1:-$root/build/orfs/results/asap7/hje_top/base/3_place.odb}")
out_dir=$(mkdir -p "${SCAN_OUT:-$root/build/scan}" && cd "${SCAN_OUT:-$root/build/scan}" && pwd)
simulator=${SCAN_SIMULATOR:-icarus}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
liberty=$platform/lib/NLDM
kit=$platform/verilog
start=$(date +%s)

fail() {
  echo "scan: FAIL $*"
  exit 1
}

elapsed() {
  echo "$(($(date +%s) - start)) s"
}

[ -f "$database" ] || fail "no database at $database"
mkdir -p "$out_dir/models"
rm -f "$out_dir/scan.log" "$out_dir/chains.txt" "$out_dir/hje_top.v"
echo "scan: database $database"
echo "scan: work folder $out_dir, simulator $simulator"

# Write the netlist and trace the chains
echo "scan: writing the netlist and the chain order (openroad)"
SCAN_DB=$database SCAN_OUT=$out_dir SCAN_CHAINS=50 \
  openroad -exit -no_init -no_splash "$root/tests/scan/scan_chains.tcl" > "$out_dir/chains.log" 2>&1 || {
  grep 'scan:' "$out_dir/chains.log" || tail -20 "$out_dir/chains.log"
  fail "the chains could not be traced, see $out_dir/chains.log"
}
grep '^scan:' "$out_dir/chains.log"
[ -s "$out_dir/hje_top.v" ] || fail "no netlist written"
[ "$(wc -l < "$out_dir/chains.txt")" -eq 50 ] || fail "$out_dir/chains.txt does not list 50 chains"
if [ -n "${SCAN_NETLIST:-}" ]; then
  echo "scan: simulating $SCAN_NETLIST in place of the database's netlist"
  netlist=$SCAN_NETLIST
else
  netlist=$out_dir/hje_top.v
fi
echo "scan: $(grep -c ' cell$' "$out_dir/masters.txt") cell types, $(elapsed)"

# Build the standard cells from the Liberty files of all three flavors
cells=$(awk '$2 == "cell" && $1 !~ /^ICG/ { print $1 }' "$out_dir/masters.txt")
libraries=""
for flavor in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    file=$(ls "$liberty"/asap7sc7p5t_${group}_${flavor}_TT_nldm_2*.lib* 2> /dev/null | head -1)
    [ -n "$file" ] || fail "no TT Liberty file for $group $flavor in $liberty"
    libraries="$libraries read_liberty -ignore_miss_func $file;"
  done
done
echo "scan: writing cell models (yosys read_liberty)"
# shellcheck disable=SC2086
yosys -q -l "$out_dir/cells.log" -p "$libraries select $(echo $cells); write_verilog -noattr -selected $out_dir/models/cells.v" \
  > /dev/null || fail "yosys could not write the cell models, see $out_dir/cells.log"
for cell in $cells; do
  grep -q "^module $cell(" "$out_dir/models/cells.v" || fail "no Liberty model for $cell"
done

# Take each clock gate from the kit's RVT model, which read_liberty leaves out, renamed to its flavor
gates=$out_dir/models/clock_gates.v
awk '/^primitive altos_latch \(/ { keep = 1 } keep { print } /^endprimitive/ { if (keep) exit }' \
  "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$gates"
for gate in $(awk '$2 == "cell" && $1 ~ /^ICG/ { print $1 }' "$out_dir/masters.txt"); do
  source=${gate%_ASAP7_75t_*}_ASAP7_75t_R
  awk -v name="$source" '$1 == "module" && $2 == name { keep = 1 } keep { print } /^endmodule/ { if (keep) exit }' \
    "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" | sed "s/^module $source /module $gate /" >> "$gates"
  grep -q "^module $gate " "$gates" || fail "no kit model for $gate"
done

# Stub the physical cells, which have no signal pins
: > "$out_dir/models/physical.v"
for cell in $(awk '$2 == "physical" { print $1 }' "$out_dir/masters.txt"); do
  echo "module $cell (); endmodule" >> "$out_dir/models/physical.v"
done

# Correct the kit RAM model, which ORs a write into the stored word, and drop its timing checks for Icarus
macros=$(awk '$2 == "macro" { print $1 }' "$out_dir/masters.txt")
for macro in $macros; do
  case $macro in
    fakeram_256x64 | fakeregfile_128x64) ;;
    *) fail "no model for macro $macro" ;;
  esac
done
ram_write='mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);'
grep -q "$ram_write" "$kit/fakeram_256x64.v" || fail "the write of $kit/fakeram_256x64.v is not the expected one"
sed -e '/^ *specify/,/^ *endspecify/d' -e "s/$ram_write/mem[addr_in] <= wd_in;/" \
  "$kit/fakeram_256x64.v" > "$out_dir/models/fakeram_256x64.v"
echo "scan: models written, $(elapsed)"

sources=("$root/tests/scan/hje_scan_tb.sv" "$netlist" "$out_dir/models/cells.v" "$gates" "$out_dir/models/physical.v"
  "$out_dir/models/fakeram_256x64.v" "$root/rtl/models/fakeregfile_128x64.sv")
plusargs=("+chains=$out_dir/chains.txt" "+margin=${SCAN_MARGIN:-64}" "+seed=${SCAN_SEED:-1}")

# Compile and run
status=0
case $simulator in
  icarus)
    echo "scan: compiling (iverilog)"
    iverilog -g2012 -o "$out_dir/hje_scan.vvp" -s hje_scan_tb "${sources[@]}" > "$out_dir/build.log" 2>&1 || {
      grep -v 'sorry: ifnone with an edge-sensitive path' "$out_dir/build.log" | tail -20
      fail "iverilog could not build the bench, see $out_dir/build.log"
    }
    echo "scan: simulating (vvp), $(elapsed)"
    vvp -n "$out_dir/hje_scan.vvp" "${plusargs[@]}" 2>&1 | tee "$out_dir/scan.log" | grep --line-buffered '^scan:' \
      || status=${PIPESTATUS[0]}
    ;;
  # Verilator is two-state and cannot show X, and took 11 minutes to build, so Icarus is the default
  verilator)
    echo "scan: compiling (verilator)"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module hje_scan_tb \
      -Mdir "$out_dir/obj" "${sources[@]}" > "$out_dir/build.log" 2>&1 || {
      tail -20 "$out_dir/build.log"
      fail "verilator could not build the bench, see $out_dir/build.log"
    }
    echo "scan: simulating, $(elapsed)"
    "$out_dir/obj/Vhje_scan_tb" "${plusargs[@]}" 2>&1 | tee "$out_dir/scan.log" | grep --line-buffered '^scan:' \
      || status=${PIPESTATUS[0]}
    ;;
  *)
    fail "unknown simulator $simulator"
    ;;
esac
grep -q '^scan:' "$out_dir/scan.log" || tail -20 "$out_dir/scan.log"

# Require the PASS line and a clean exit
if [ "$status" -ne 0 ] || ! grep -q '^scan: PASS' "$out_dir/scan.log" || grep -q '^scan: FAIL' "$out_dir/scan.log"; then
  fail "shift simulation (exit $status), see $out_dir/scan.log, $(elapsed)"
fi
echo "scan: PASS in $(elapsed)"
