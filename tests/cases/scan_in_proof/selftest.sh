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

# BAD CASES OF THE ENABLE GATE (--enable-gate)
enable_gate=(--top llc_slice --scan-enables --enable-gate u_scan_enable_gate --enable-pins scan_en)
partition_lib=(--liberty $cases/stub_partition.lib)
expect_failure slice_se_from_port $cases/slice_se_from_port.v \
  '^FAIL SE of \\u_memif\.rd_q\[3\]_reg: net scan_en comes from the input port scan_en, not the output of u_scan_enable_gate$' \
  "${enable_gate[@]}" "${partition_lib[@]}"
expect_failure slice_or_gate $cases/slice_or_gate.v \
  '^FAIL u_scan_enable_gate (OR2x2_ASAP7_75t_R) is not the AND of exactly two inputs: Y = (A) + (B)$' \
  "${enable_gate[@]}" "${partition_lib[@]}"
expect_failure slice_nand_gate $cases/slice_nand_gate.v \
  '^FAIL u_scan_enable_gate (NAND2x1_ASAP7_75t_R) is not the AND of exactly two inputs: Y = (!A) + (!B)$' \
  "${enable_gate[@]}" "${partition_lib[@]}"
expect_failure slice_and3_gate $cases/slice_and3_gate.v \
  '^FAIL u_scan_enable_gate (AND3x1_ASAP7_75t_R) is not the AND of exactly two inputs: Y = (A \* B \* C)$' \
  "${enable_gate[@]}" "${partition_lib[@]}"
expect_failure slice_gate_port $cases/slice_gate_port.v \
  '^FAIL B of u_scan_enable_gate: net rst_n comes from the input port rst_n, not test_mode$' \
  "${enable_gate[@]}" "${partition_lib[@]}"
expect_failure slice_partition_from_port $cases/slice_partition_from_port.v \
  '^FAIL scan_en of u_bank_1: net scan_en comes from the input port scan_en, not the output of u_scan_enable_gate$' \
  "${enable_gate[@]}" "${partition_lib[@]}"
expect_failure slice_no_gate $cases/slice_no_gate.v '^FAIL llc_slice has no instance u_scan_enable_gate$' \
  "${enable_gate[@]}" "${partition_lib[@]}"
expect_failure slice_no_partition_liberty $cases/slice_good.v \
  '^FAIL .*cell llc_subbank of u_bank_[01] is in no Liberty file read$' "${enable_gate[@]}"
expect_failure slice_without_gate_option $cases/slice_good.v \
  '^FAIL SE of .*: net scan_en_gated is driven by u_scan_enable_gate/Y (AND2x2_ASAP7_75t_R), which is not a buffer$' \
  --top llc_slice --scan-enables "${partition_lib[@]}"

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

python3 scripts/scan_in_proof.py $cases/slice_good.v "${enable_gate[@]}" "${partition_lib[@]}" --liberty "${libs[@]}" \
  > "$work/slice_good.txt" 2>&1
status=$?
pass="^SCAN ENABLE PROOF PASS: the SE pins of 4 scan flops (buffer depth 0 to 2) and the scan_en pins of 2 instances"
pass+=" (buffer depth 2) of llc_slice are buffered from u_scan_enable_gate, whose output is scan_en AND test_mode"
gate="^u_scan_enable_gate (AND2x2_ASAP7_75t_R) = (A \* B), A from scan_en (buffer depth 1), B from test_mode"
gate+=" (buffer depth 0)$"
if [ $status -ne 0 ] || ! grep -q "$pass" "$work/slice_good.txt" || ! grep -q "$gate" "$work/slice_good.txt"; then
  missed+=(slice_good)
fi

if [ ${#missed[@]} -ne 0 ]; then
  echo "SCAN_IN PROOF SELF-TEST FAIL: the proof gave the wrong verdict or reason on ${missed[*]}, see $work"
  exit 1
fi
echo "SCAN_IN PROOF SELF-TEST PASS: the proof failed on a D load, logic on SE, a NAND load, an open port," \
  "an unparsed assign and a missing netlist, and passed the good netlist; the scan enable claim failed on logic on" \
  "SE and on a flop without Liberty, and passed the good netlist; with the enable gate it failed on an SE and a" \
  "partition scan_en from the port, an OR, a NAND and an AND3 gate, a gate input from rst_n, a missing gate," \
  "a missing partition Liberty and a gated top proved without the option, and passed the good top"
