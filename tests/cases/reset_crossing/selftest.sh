#!/usr/bin/env bash
set -u -o pipefail

cases=$(dirname "$0")
work=$WORK_DIR
libs=("$@")
options=(--top llc_slice --reset rst_n=clk --reset hresetn=hclk --clock test_clk --constant test_mode=0)
missed=()
mkdir -p "$work"

# A bad case counts only when the check exits non-zero with the given number of FAIL lines, each naming the
# planted fault.
expect_failure() {
  local name=$1 netlist=$2 lines=$3 pattern=$4
  shift 4
  local log=$work/$name.txt
  python3 scripts/reset_crossing.py "$netlist" "${options[@]}" "$@" --liberty "${libs[@]}" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] || ! grep -q "^FAIL" "$log" || grep "^FAIL" "$log" | grep -vq "$pattern" \
      || { [ "$lines" != any ] && [ "$(grep -c '^FAIL' "$log")" -ne "$lines" ]; }; then
    missed+=("$name")
  fi
}

# A good case counts only when the check passes with the counts of the planted crossings.
expect_pass() {
  local name=$1 netlist=$2
  shift 2
  local log=$work/$name.txt
  python3 scripts/reset_crossing.py "$netlist" "${options[@]}" --liberty "${libs[@]}" > "$log" 2>&1
  if [ $? -ne 0 ] || ! grep -q "^RESET CROSSING PASS: " "$log"; then
    missed+=("$name")
    return
  fi
  for line in "$@"; do
    grep -qxF "$line" "$log" || { missed+=("$name"); return; }
  done
}

# BAD CASES
expect_failure ahb_to_core $cases/ahb_to_core.v 2 \
  '^FAIL u_regs\.\(slice_id\[\*\]_reg (2 bits)\|u_gate\.u_icg\) on clk is not reset by hresetn, yet its \(D\|ENA\) takes the synchronized reset from u_test\.u_ahb_to_core_sync\.u_stage_2 through '
expect_failure core_to_ahb $cases/core_to_ahb.v 1 \
  '^FAIL u_regs\.u_slave\.state\[0\]_reg on hclk is not reset by rst_n, yet its D takes the synchronized reset from u_test\.u_core_to_ahb_sync\.u_stage_2 through '
expect_failure two_clocks $cases/two_clocks.v 4 '^FAIL .* has no single clock: its clock pin reaches clk, hclk$'
expect_failure unparsed $cases/unparsed.v 1 \
  '^FAIL unparsed statement on the nets of the check: assign \\u_test\.u_ahb_to_core_sync\.stage_1 = ~'
expect_failure missing_netlist $work/missing.v 1 '^FAIL .*No such file'
expect_failure no_source $cases/good.v 1 '^FAIL no flop is cleared or preset by ahb_start at 0$' --reset ahb_start=hclk
expect_failure missing_port $cases/good.v 1 '^FAIL llc_slice has no one-bit input port hreset_n$' --reset hreset_n=hclk

sequential=()
for lib in "${libs[@]}"; do
  case $lib in *_SEQ_*) ;; *) sequential+=("$lib") ;; esac
done
log=$work/no_flop_liberty.txt
python3 scripts/reset_crossing.py $cases/good.v "${options[@]}" --liberty "${sequential[@]}" > "$log" 2>&1
if [ $? -eq 0 ] || ! grep -q "^FAIL cell DFFASRHQNx1_ASAP7_75t_R of .* is in no Liberty file read" "$log"; then
  missed+=(no_flop_liberty)
fi

# GOOD CASES
expect_pass good $cases/good.v \
  "rst_n (clock clk): 4 sources, 2 endpoints on other clocks reached, 2 of them reset by rst_n" \
  "hresetn (clock hclk): 4 sources, 2 endpoints on other clocks reached, 2 of them reset by hresetn"
expect_pass reset_by_sync $cases/reset_by_sync.v \
  "rst_n (clock clk): 4 sources, 2 endpoints on other clocks reached, 2 of them reset by rst_n" \
  "hresetn (clock hclk): 4 sources, 2 endpoints on other clocks reached, 2 of them reset by hresetn"

if [ ${#missed[@]} -ne 0 ]; then
  echo "RESET CROSSING SELF-TEST FAIL: the check gave the wrong verdict or reason on ${missed[*]}, see $work"
  exit 1
fi
echo "RESET CROSSING SELF-TEST PASS: the check failed on an hresetn crossing into clk, an rst_n crossing into hclk," \
  "a clock mux open to two clocks, an unparsed assign, a missing netlist, a reset pin without sources, a missing" \
  "port and a flop without Liberty, and passed the mended netlist and one whose crossings are reset by the" \
  "synchronized reset"
