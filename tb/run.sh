#!/bin/sh
# Testbench build and runs

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${TB_OUT:-$root/build/tb}")
kit="$FLOW_HOME/platforms/asap7/verilog"
mkdir -p "$build/models"
cd "$root"

# Correct the kit RAM model, which ORs a write into the stored word
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
  "$kit/fakeram_256x64.v" > "$build/models/fakeram_256x64.v"
if grep -q '(wd_in) | (mem' "$build/models/fakeram_256x64.v"; then
  echo "could not correct the write of fakeram_256x64"
  exit 1
fi

# Take the clock gate cell and its latch primitive from the kit
cells="$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
awk '/^primitive altos_latch \(/ { keep = 1 } keep { print } /^endprimitive/ { if (keep) exit }' \
  "$cells" > "$build/models/ICGx1_ASAP7_75t_R.v"
awk '/^module ICGx1_ASAP7_75t_R / { keep = 1 } keep { print } /^endmodule/ { if (keep) exit }' \
  "$cells" >> "$build/models/ICGx1_ASAP7_75t_R.v"
if ! grep -q 'endmodule' "$build/models/ICGx1_ASAP7_75t_R.v"; then
  echo "could not find ICGx1_ASAP7_75t_R in $cells"
  exit 1
fi

# Build the bench unless asked to skip it
if [ "${SKIP_BUILD:-0}" != 1 ]; then
  echo "building the bench in $build/obj"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module hje_tb -Mdir "$build/obj" -DHJE_RTL_CHECKS \
    rtl/*.sv rtl/models/fakeregfile_128x64.sv "$build/models/fakeram_256x64.v" \
    "$build/models/ICGx1_ASAP7_75t_R.v" tb/hje_tb.sv > "$build/build.log" 2>&1 || {
    tail -40 "$build/build.log"
    exit 1
  }
fi

# Run every case and time them together
runs="test=workload
test=drops
test=gaps
test=latency
test=banks
test=errors
test=registers
test=core_reset
test=apb_reset
test=reset_window
test=reset_pulses seed=2
test=random case=random1 seed=1
test=random case=random2 seed=2
test=errors case=faults seed=3"
if [ $# -gt 0 ]; then
  runs=$(printf '%s\n' "$@")
fi

summary="$build/summary.txt"
: > "$summary"
start=$(date +%s.%N)
echo "$runs" | while read -r run; do
  name=$(echo "$run" | tr ' ' ',')
  arguments=$(echo "$run" | sed 's/\([^ ]*\)/+\1/g')
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/Vhje_tb" $arguments +period_ns=1 > "$build/$name.log" 2>&1 || true
  run_end=$(date +%s.%N)
  last=$(grep -v '^- ' "$build/$name.log" | tail -1)
  verdict=FAIL
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$build/$name.log"; then
    verdict=PASS
  fi
  printf '%-40s %s %6.2f s\n' "$name" "$verdict" "$(echo "$run_end - $run_start" | bc)" | tee -a "$summary"
  grep '^FIGURE' "$build/$name.log" || true
done
end=$(date +%s.%N)
printf 'all runs: %.2f s\n' "$(echo "$end - $start" | bc)"
if grep -q ' FAIL ' "$summary"; then
  exit 1
fi
