#!/bin/bash
# Deliberate bad input: a case file edited by hand
# expect: stale case files: .*/workload.expect.hex

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out_dir=${CHECKS_OUT:-$root/build/ci/checks}/cases_stale

# Copy the cases and change the last digit of the first expected word
rm -rf "$out_dir"
mkdir -p "$out_dir"
cp "$root"/tests/cases/*.hex "$out_dir"
sed -i '0,/^[0-9a-f]/s/^\([0-9a-f]*\)0$/\11/' "$out_dir/workload.expect.hex"
if cmp -s "$root/tests/cases/workload.expect.hex" "$out_dir/workload.expect.hex"; then
  echo "cases_stale: the first expected word of workload was not changed"
  exit 2
fi

# Compare the copy with the model
cd "$root"
python3 model/hje_cases.py --check --out "$out_dir"
