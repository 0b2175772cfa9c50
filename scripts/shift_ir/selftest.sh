#!/usr/bin/env bash
set -u -o pipefail

scripts=$(dirname "$0")
cases=tests/cases/shift_ir
work=$WORK_DIR
out=$work/cases
missed=()
mkdir -p "$out"

# A case passes when the check exits non-zero and every pattern given stands on a FAIL line of its summary.
expect_failure() {
  local name=$1 status=$2
  shift 2
  [ "$status" -ne 0 ] || { missed+=("$name"); return; }
  for pattern in "$@"; do
    grep "SHIFT IR FAIL" "$out/$name.txt" | grep -q "$pattern" || { missed+=("$name"); return; }
  done
}

# EMPTY DATABASE
SUBBANK_ODB=$cases/empty.odb WORK_DIR=$out/empty_db SUMMARY=$out/empty_db.txt "$scripts/run.sh" > /dev/null
expect_failure empty_db $? "llc_subbank: no routed database $cases/empty.odb"

# LIMIT BELOW THE DROP
# This case runs in the check's own build folder, so that it reuses the simulation, power and solution.
SUBBANK_LIMITS=$cases/tight.limits.toml SLICE_LIMITS=$cases/tight.limits.toml WORK_DIR=$work \
  SUMMARY=$out/tight_limit.txt "$scripts/run.sh" > /dev/null
expect_failure tight_limit $? "llc_subbank window 0 VDD .* over its limit of 0.01%" \
  "llc_slice window 0 VDD .* over its limit of 0.01%" "llc_subbank llc_slice over the limit"

# SUM OF BOTH LEVELS OVER ITS LIMIT
# Verdict rows in which each level passes its own limit and the sum of the two fails a limit of 2%.
cp $cases/over_total.txt "$out/over_total.txt"
python3 "$scripts/shift_ir.py" total --limit 2.0 --summary "$out/over_total.txt" >> "$out/over_total.txt"
expect_failure over_total $? "the sum of both levels' drops on VDD, 2.350%, is over the limit of 2%" \
  "the sum of both levels' drops on VSS, 2.200%, is over the limit of 2%"
# The same check on the full run, with the limit below the sum that the run gives.
TOTAL_LIMIT=0.5 WORK_DIR=$work SUMMARY=$out/tight_total.txt "$scripts/run.sh" > /dev/null
expect_failure tight_total $? "the sum of both levels' drops on VDD, .* over the limit of 0.5%" "sum over the limit"

# BLANK WINDOW
# The dump of that run loses every change in window 2 of each period.
python3 $cases/blank_window.py --vcd "$work/sim/shift.vcd" --window 2 --output "$out/blank_window.vcd" \
  > "$out/blank_window.log" || exit 1
VCD=$out/blank_window.vcd WORK_DIR=$out/blank_window SUMMARY=$out/blank_window.txt "$scripts/run.sh" > /dev/null
expect_failure blank_window $? "window 2 has no transitions in llc_slice"
rm -f "$out/blank_window.vcd"

if [ ${#missed[@]} -ne 0 ]; then
  echo "SHIFT IR SELF-TEST FAIL: the check passed or failed for another reason on ${missed[*]}, see $out"
  exit 1
fi
echo "SHIFT IR SELF-TEST PASS: the check failed on an empty database, a limit below the drop and a blank window"
