#!/bin/bash
# Bench figures of the RTL and the final netlists

# Each argument is LABEL=FOLDER, a folder with the workload and latency logs of one netlist. A gate-level folder
# holds one log for each start (ones, seed1 to seed3), and all starts must agree.

set -euo pipefail

if [ $# -lt 2 ]; then
  echo "bench_figures: give at least two LABEL=BENCH_DIR arguments"
  exit 2
fi

figures="hist_tuples_per_cycle scatter_tuples_per_cycle probe_keys_per_cycle probe_latency_cycles"
labels=()
declare -A value

# Collect the figures of each netlist
for argument in "$@"; do
  label=${argument%%=*}
  folder=${argument#*=}
  labels+=("$label")
  echo "bench_figures: reading $label from $folder" >&2
  for test in workload latency; do
    # The bench names a run's log run.test=NAME.log, gate-level simulation run.test=NAME.START.log
    logs=("$folder"/run.test="$test".log "$folder"/run.test="$test",*.log "$folder"/run.test="$test".*.log)
    found=0
    for log in "${logs[@]}"; do
      [ -f "$log" ] || continue
      found=$((found + 1))
      if ! grep -q '^BENCH PASS' "$log"; then
        echo "bench_figures: $log has no BENCH PASS"
        exit 1
      fi
      # Latency of each partition of the run, and every figure of the workload
      if [ "$test" = workload ]; then
        for name in $figures; do
          figure=$(grep -m 1 "^FIGURE $name " "$log" | awk '{ print $3 }' || true)
          if [ -z "$figure" ]; then
            echo "bench_figures: $log has no FIGURE $name"
            exit 1
          fi
          record="$label,$name"
          if [ -n "${value[$record]:-}" ] && [ "${value[$record]}" != "$figure" ]; then
            echo "bench_figures: $label gives $name ${value[$record]} and $figure in $log"
            exit 1
          fi
          value[$record]=$figure
        done
      fi
      latencies=$(sed -n 's/.*closing beat, .*latency \([0-9]*\)$/\1/p' "$log" | tr '\n' ' ' | sed 's/ $//')
      if [ -z "$latencies" ]; then
        echo "bench_figures: $log has no partition latency"
        exit 1
      fi
      record="$label,${test}_partition_latency"
      if [ -n "${value[$record]:-}" ] && [ "${value[$record]}" != "$latencies" ]; then
        echo "bench_figures: $label gives partition latencies ${value[$record]} and $latencies in $log"
        exit 1
      fi
      value[$record]=$latencies
    done
    if [ "$found" = 0 ]; then
      echo "bench_figures: no $test log in $folder"
      exit 1
    fi
    echo "bench_figures: $label, $test, $found logs" >&2
  done
done

# Print the table and compare each column with the first
rows="$figures workload_partition_latency latency_partition_latency"
status=0
printf '%-28s' figure
for label in "${labels[@]}"; do
  printf ' %-22s' "$label"
done
printf '\n'
for row in $rows; do
  printf '%-28s' "$row"
  for label in "${labels[@]}"; do
    printf ' %-22s' "${value[$label,$row]}"
    if [ "${value[$label,$row]}" != "${value[${labels[0]},$row]}" ]; then
      status=1
    fi
  done
  printf '\n'
done
if [ "$status" != 0 ]; then
  echo "bench_figures: FAIL, the netlists give different figures"
  exit 1
fi
echo "bench_figures: PASS, every netlist gives the figures of ${labels[0]}"
