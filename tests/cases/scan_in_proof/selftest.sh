#!/usr/bin/env bash
set -u -o pipefail

cases=$(dirname "$0")
work=$WORK_DIR
libs=("$@")
missed=()
mkdir -p "$work"

# A bad case counts only when the proof exits non-zero and every FAIL line names the planted fault.
expect_failure() {
  local name=$1 netlist=$2 pattern=$3
  shift 3
  local log=$work/$name.txt
  python3 scripts/scan_in_proof.py "$netlist" "$@" --liberty "${libs[@]}" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] || ! grep -q "^FAIL" "$log" || grep "^FAIL" "$log" | grep -vq "$pattern"; then
    missed+=("$name")
  fi
}

# BAD CASES
expect_failure d_pin $cases/d_pin.v '^FAIL scan_in\[1\] reaches \\u_dpath\.wr_q_data\[193\]_reg/D '
expect_failure se_logic $cases/se_logic.v '^FAIL SE of \\ret_data\[132\]_reg: net _00112_ is driven by _13009_/Y (AND2x2_ASAP7_75t_R), which is not a buffer'
expect_failure nand $cases/nand.v '^FAIL scan_in\[3\] reaches _13009_/A (NAND2x1'
expect_failure no_loads $cases/no_loads.v '^FAIL net scan_in\[0\] has no loads'
expect_failure unparsed $cases/unparsed.v '^FAIL unparsed statement .*scan_in \[ 0 \]'
expect_failure missing_netlist $work/missing.v '^FAIL .*No such file'

# BAD CASES OF THE SCAN ENABLE CLAIM (--scan-enables)
expect_failure se_logic_enables $cases/se_logic.v '^FAIL SE of \\ret_data\[132\]_reg: net _00112_ is driven by _13009_/Y (AND2x2_ASAP7_75t_R), which is not a buffer' --scan-enables
sequential=()
for lib in "${libs[@]}"; do
  case $lib in *_SEQ_*) ;; *) sequential+=("$lib") ;; esac
done
log=$work/no_flop_liberty.txt
python3 scripts/scan_in_proof.py $cases/good.v --scan-enables --liberty "${sequential[@]}" > "$log" 2>&1
if [ $? -eq 0 ] || ! grep -q "^FAIL cell SDFHx1_ASAP7_75t_R of .* is in no Liberty file read" "$log"; then
  missed+=(no_flop_liberty)
fi

# GOOD CASE
python3 scripts/scan_in_proof.py $cases/good.v --liberty "${libs[@]}" > "$work/good.txt" 2>&1
if [ $? -ne 0 ] || ! grep -q "^SCAN_IN PROOF PASS" "$work/good.txt" || [ "$(grep -c '^scan_in\[' "$work/good.txt")" -ne 4 ]
then
  missed+=(good)
fi

python3 scripts/scan_in_proof.py $cases/good.v --scan-enables --liberty "${libs[@]}" > "$work/good_enables.txt" 2>&1
if [ $? -ne 0 ] || ! grep -q "^SCAN ENABLE PROOF PASS" "$work/good_enables.txt"; then
  missed+=(good_enables)
fi

if [ ${#missed[@]} -ne 0 ]; then
  echo "SCAN_IN PROOF SELF-TEST FAIL: the proof gave the wrong verdict or reason on ${missed[*]}, see $work"
  exit 1
fi
echo "SCAN_IN PROOF SELF-TEST PASS: the proof failed on a D load, logic on SE, a NAND load, an open port," \
  "an unparsed assign and a missing netlist, and passed the good netlist; the scan enable claim failed on logic on" \
  "SE and on a flop without Liberty, and passed the good netlist"
