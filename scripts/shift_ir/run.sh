#!/usr/bin/env bash
set -u -o pipefail

scripts=$(dirname "$0")
work=$WORK_DIR
summary=$SUMMARY
levels=${LEVELS:-llc_subbank llc_slice}
periods=${PERIODS:-48}
seed=${SEED:-1}
banks="u_bank_0 u_bank_1 u_bank_2 u_bank_3 u_bank_4 u_bank_5 u_bank_6 u_bank_7"

fail() {
  echo "SHIFT IR FAIL: $*" | tee -a "$summary"
  exit 1
}

# True when the first file exists and is newer than all the others.
fresh() {
  local target=$1
  shift
  [ -s "$target" ] || return 1
  for source in "$@"; do
    [ "$source" -nt "$target" ] && return 1
  done
  return 0
}

step_start=$SECONDS
timed() {
  echo "time: $1 $((SECONDS - step_start)) s" >> "$summary"
  step_start=$SECONDS
}

mkdir -p "$work" "$(dirname "$summary")"
: > "$summary"

# INPUTS
[ -s "$SUBBANK_ODB" ] || fail "llc_subbank: no routed database $SUBBANK_ODB"
[ -s "$SLICE_ODB" ] || fail "llc_slice: no routed database $SLICE_ODB"
if [ -n "${SLICE_SPEF:-}" ]; then
  [ -s "$SLICE_SPEF" ] || fail "llc_slice: no parasitics $SLICE_SPEF"
fi

subbank_settings=$(python3 "$scripts/shift_ir.py" settings --config signoff/llc_subbank.toml \
  ${SUBBANK_LIMITS:+--limits "$SUBBANK_LIMITS"}) || fail "${subbank_settings#SHIFT IR FAIL: }"
slice_settings=$(python3 "$scripts/shift_ir.py" settings --config signoff/llc_slice.toml \
  ${SLICE_LIMITS:+--limits "$SLICE_LIMITS"}) || fail "${slice_settings#SHIFT IR FAIL: }"
setting() {
  (eval "$1"; eval "echo \"\${$2:-}\"")
}
corner=$(setting "$subbank_settings" CORNER)
[ "$corner" = "$(setting "$slice_settings" CORNER)" ] || fail "the two levels name different power corners"

# The flow's own lists of kit files: the corner's cells in every flavour, and the macros' typical views.
kit() {
  TMPDIR=/tmp tclsh <<< "source flow/common/platform.tcl; puts [$1]"
}
cell_libs=$(kit "cell_libs $corner \$vt_flavours") || fail "no Liberty list for the corner $corner"
model_libs=$(kit "cell_libs TT \$vt_flavours") || fail "no Liberty list for the cell models"
macro_libs=$(kit "macro_libs") || fail "no Liberty list for the macros"
volts=$(python3 "$scripts/shift_ir.py" volts --liberty $cell_libs) || fail "${volts#SHIFT IR FAIL: }"

{
  echo "Static IR drop in scan shift, per 2 ns window, at 1.25 times the window's average power"
  echo "corner $corner, supply $volts V (the corner's Liberty), $periods shift periods of 8 ns, seed $seed"
} >> "$summary"

# NETLISTS AND CELL MODELS
sim=$work/sim
mkdir -p "$sim"
for level in subbank slice; do
  odb=$SUBBANK_ODB
  [ $level = slice ] && odb=$SLICE_ODB
  if ! fresh "$sim/llc_$level.v" "$odb"; then
    ODB=$odb NETLIST=$sim/llc_$level.v openroad -no_init -no_splash -threads "$THREADS" -exit \
      scripts/scan/write_netlist.tcl > "$sim/llc_$level.log" 2>&1 \
      || { rm -f "$sim/llc_$level.v"; fail "llc_$level: OpenROAD wrote no netlist from $odb, see $sim/llc_$level.log"; }
  fi
done
# A copy that comes out the same keeps its date, so that the simulation is not built again.
python3 "$scripts/shift_ir.py" netlist --input "$sim/llc_slice.v" --output "$sim/slice_sim.new" > "$sim/setup.log" \
  && python3 "$scripts/shift_ir.py" netlist --input "$sim/llc_subbank.v" --output "$sim/subbank_sim.new" \
       --srams "$sim/srams.new" >> "$sim/setup.log" \
  || fail "$(sed -n 's/^SHIFT IR FAIL: //p' "$sim/setup.log")"
for file in slice_sim.v subbank_sim.v srams.tsv; do
  if cmp -s "$sim/${file%.*}.new" "$sim/$file"; then
    rm "$sim/${file%.*}.new"
  else
    mv "$sim/${file%.*}.new" "$sim/$file"
  fi
done
timed netlists

# SHIFT SIMULATION
# A dump given from outside stands in for the simulation.
vcd=${VCD:-$sim/shift.vcd}
if [ -z "${VCD:-}" ]; then
  if ! fresh "$sim/cells.sv" "$sim/llc_slice.v" "$sim/llc_subbank.v"; then
    python3 scripts/scan/cell_models.py --liberty $model_libs --netlist "$sim/llc_slice.v" "$sim/llc_subbank.v" \
      --output "$sim/cells.sv" > "$sim/models.log" 2>&1 || fail "no cell models, see $sim/models.log"
  fi
  if ! fresh "$sim/obj/shift" "$scripts/shift_ir_tb.sv" "$scripts/trace.vlt" "$sim/slice_sim.v" "$sim/subbank_sim.v" \
       "$sim/cells.sv" models/*.sv; then
    rm -rf "$sim/obj"
    folder=$(cd "$sim" && pwd)
    verilator --binary --timing --trace --trace-underscore --trace-depth 3 -j "$THREADS" --timescale 1ns/1ps \
      -Wno-lint -Wno-style --top-module shift_ir_tb -Mdir "$sim/obj" -o shift "$scripts/trace.vlt" \
      "$scripts/shift_ir_tb.sv" "$folder/slice_sim.v" "$folder/subbank_sim.v" "$folder/cells.sv" \
      "$PWD"/models/*.sv > "$sim/build.log" 2>&1 || fail "Verilator build failed, see $sim/build.log"
  fi
  timed "simulation build"

  # Flops and latches start from random values, which stand for random patterns in the chains.
  run="+periods=$periods +verilator+seed+$seed"
  if ! fresh "$vcd" "$sim/obj/shift" || [ "$(cat "$sim/run.args" 2>/dev/null)" != "$run" ]; then
    rm -f "$vcd" "$sim/run.args"
    timeout "${TIME_LIMIT:-3600}" "$sim/obj/shift" +verilator+rand+reset+2 $run +vcd="$vcd" > "$sim/run.log" 2>&1 \
      || fail "the shift simulation ended with status $?, see $sim/run.log"
    grep -q "shift_ir: done" "$sim/run.log" || fail "the shift simulation did not finish, see $sim/run.log"
    echo "$run" > "$sim/run.args"
  fi
  timed simulation
fi
[ -s "$vcd" ] || fail "no dump $vcd"

# WINDOWS
activity=$work/activity
mkdir -p "$activity"
if ! fresh "$activity/windows.tsv" "$vcd" "$sim/srams.tsv"; then
  rm -f "$activity/windows.tsv"
  python3 "$scripts/shift_ir.py" windows --vcd "$vcd" --srams "$sim/srams.tsv" --periods "$periods" \
    --output "$activity" > "$activity/windows.log" 2>&1 \
    || { rm -f "$activity/windows.tsv"; fail "$(sed -n 's/^SHIFT IR FAIL: //p' "$activity/windows.log")"; }
fi
sed -n 's/^shift_ir: //p' "$activity/windows.log" >> "$summary"
timed windows

# POWER
# Every pin that the simulation sees must take its activity from it.
annotation() {
  awk -v need="${ANNOTATED_PCT:-95}" '
    /^ANNOTATED / { seen++; share = 100 * $4 / $5
                    if (share < need) { printf "only %.1f%% of the pins of %s have activity in window %s\n", share, $2, $3; bad = 1 } }
    END { if (!seen) print "the power analysis reported no activity"; exit bad || !seen }' "$1"
}

power() {
  local level=$1 odb=$2 folder=$3 list=$4 libs=$5 last=$6
  shift 6
  if ! fresh "$folder/$last" "$activity/windows.tsv" "$odb" "$scripts/power.tcl" "$@"; then
    rm -f "$folder/$last"
    THREADS=$THREADS LIBS=$libs ODB=$odb PARASITICS=${PARASITICS:-auto} SPEF=${SPEF:-} ACTIVITY=$list OUTPUT=$folder \
      PORT_DRIVER=BUFx2_ASAP7_75t_R PORT_LOAD_FF=10 \
      openroad -no_init -no_splash -exit "$scripts/power.tcl" > "$folder/power.log" 2>&1 \
      || { rm -f "$folder/$last"; fail "$level: the power analysis failed, see $folder/power.log"; }
  fi
  local problem
  problem=$(annotation "$folder/power.log") || fail "$level: $problem, see $folder/power.log"
  echo "$level: $odb, parasitics $(sed -n 's/^PARASITICS //p' "$folder/power.log")" >> "$summary"
}

subbank_power=$work/power/llc_subbank
subbank_ir=$work/ir/llc_subbank
mkdir -p "$subbank_power" "$subbank_ir"
list=""
for bank in $banks; do
  list+="$bank $activity/$bank.tsv "
done
power llc_subbank "$SUBBANK_ODB" "$subbank_power" "$list" "$cell_libs $macro_libs" u_bank_7.w3.tsv
python3 "$scripts/shift_ir.py" partition-power --activity "$activity" --power "$subbank_power" --output "$subbank_ir" \
  > "$subbank_ir/power.log" 2>&1 || fail "$(sed -n 's/^SHIFT IR FAIL: //p' "$subbank_ir/power.log")"
cat "$subbank_ir/power.log" >> "$summary"
timed "partition power"

if [[ " $levels " == *" llc_slice "* ]]; then
  slice_power=$work/power/llc_slice
  slice_ir=$work/ir/llc_slice
  mkdir -p "$slice_power" "$slice_ir"
  PARASITICS=${SLICE_SPEF:+spef} SPEF=${SLICE_SPEF:-} \
    power llc_slice "$SLICE_ODB" "$slice_power" "llc_slice $activity/llc_slice.tsv" "$cell_libs" llc_slice.w3.tsv \
    ${SLICE_SPEF:+"$SLICE_SPEF"}
  python3 "$scripts/shift_ir.py" top-power --copies "$subbank_ir" --power "$slice_power" --output "$slice_ir" \
    > "$slice_ir/power.log" 2>&1 || fail "$(sed -n 's/^SHIFT IR FAIL: //p' "$slice_ir/power.log")"
  cat "$slice_ir/power.log" >> "$summary"
  timed "top power"
fi

# STATIC DROP
# analyze_power_grid stops the run on an error, and a source that it had to place itself fails the level.
solve() {
  local level=$1 odb=$2 folder=$3 labels=$4 settings=$5
  local list="" done=1
  for label in $labels; do
    list+="$label $folder/$label.power.tsv "
    fresh "$folder/$label.VSS.csv" "$folder/$label.power.tsv" "$odb" "$scripts/ir.tcl" || done=0
  done
  if [ $done -eq 0 ]; then
    rm -f "$folder"/*.csv
    (eval "$settings"
     export SOURCES_VDD SOURCES_VSS 2> /dev/null
     THREADS=$THREADS ODB=$odb VOLTS=$volts POWER=$list OUTPUT=$folder \
       openroad -no_init -no_splash -exit "$scripts/ir.tcl") > "$folder/ir.log" 2>&1 \
      || { rm -f "$folder"/*.csv; fail "$level: the drop analysis failed, see $folder/ir.log"; }
  fi
  if grep -q "PSM-007[0-3]\|\[ERROR" "$folder/ir.log"; then
    rm -f "$folder"/*.csv
    fail "$level: the solver could not place the sources as given, see $folder/ir.log"
  fi
}

verdict() {
  local level=$1 folder=$2 prefix=$3 settings=$4
  printf "%-12s %6s  %-4s %9s %8s %8s %9s  %-7s %s\n" level window rail power_mw drop_mv drop_pct limit_pct \
    verdict "worst instance (x, y in um)" >> "$summary"
  python3 "$scripts/shift_ir.py" verdict --level "$level" --ir "$folder" --prefix "$prefix" --volts "$volts" \
    --limit "$(setting "$settings" LIMIT)" --summary "$summary" > "$folder/verdict.log" 2>&1
  local status=$?
  tee -a "$summary" < "$folder/verdict.log"
  grep -q "SHIFT IR FAIL" "$folder/verdict.log" || [ $status -eq 0 ] || fail "$level: the verdict did not run, see $folder/verdict.log"
  return $status
}

failed=""
if [[ " $levels " == *" llc_subbank "* ]]; then
  solve llc_subbank "$SUBBANK_ODB" "$subbank_ir" "r0 r1 r2 r3" "$subbank_settings"
  sources=$([ -n "$(setting "$subbank_settings" SOURCES_VDD)" ] && echo "power.sources" || echo "its block pins (M6)")
  {
    echo "llc_subbank is fed over $sources. Window r counts from the partition's own rising edge, and each"
    echo "window is analysed with the copy that draws most in it."
  } >> "$summary"
  verdict llc_subbank "$subbank_ir" r "$subbank_settings" || failed+=" llc_subbank"
  timed "partition drop"
fi
if [[ " $levels " == *" llc_slice "* ]]; then
  solve llc_slice "$SLICE_ODB" "$slice_ir" "w0 w1 w2 w3" "$slice_settings"
  {
    echo "llc_slice is fed at the power.sources of signoff/llc_slice.toml. Window w counts from group 0's rising"
    echo "edge, and each partition is a macro drawing its own copy's power in that window."
  } >> "$summary"
  verdict llc_slice "$slice_ir" w "$slice_settings" || failed+=" llc_slice"
  timed "top drop"
fi

# SUM OF BOTH LEVELS
# The slice's limit is 3% of the supply per rail at 1.25 times the mode's peak (doc/plan.rst, Power), shared out as
# 0.8% to the partition and 1.6% to the top, and a cell of a partition sees both levels' drops. Each level's
# worst window is added, which bounds the sum of any one window from above.
TOTAL_LIMIT=${TOTAL_LIMIT:-3.0}
if [[ " $levels " == *" llc_subbank "* && " $levels " == *" llc_slice "* ]]; then
  python3 "$scripts/shift_ir.py" total --limit "$TOTAL_LIMIT" --summary "$summary" > "$work/total.log" 2>&1
  status=$?
  tee -a "$summary" < "$work/total.log"
  if grep -q "SHIFT IR FAIL" "$work/total.log"; then
    failed+=" sum"
  elif [ $status -ne 0 ]; then
    fail "the sum of both levels did not run, see $work/total.log"
  fi
fi

# VERDICT
if [ -n "$failed" ]; then
  echo "SHIFT IR FAIL:$failed over the limit, see $summary" | tee -a "$summary"
  exit 1
fi
echo "SHIFT IR PASS: $levels within their limits, see $summary" | tee -a "$summary"
