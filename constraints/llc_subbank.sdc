set mode $::env(SDC_MODE)

# CLOCK
# One clock port: the core clock in func and capture, the partition's shift phase in shift.
set period [dict get {func 1250 capture 1250 shift 8000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# Case analysis: scan enable is static within each mode, low in func and in capture (launch-on-capture) and high
# in shift. The spine drives it with its scan_en pin gated by test_mode, so it is low in func whatever that pin
# does. It is also the test enable of every clock gate.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakerams have a typical view only, so their delays carry twice the derate.
set typical_only [get_lib_cells */fakeram*]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# BOUNDARY
# The partition's timing views are written without the driving cell, which write_timing_model would otherwise
# add to every arc through the clock port (25 ps). The flow sets timing_view in that session alone.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Every port is registered inside. The spine takes 850 ps of the period (func, capture) or the 3.2 ns scan budget
# (shift), and the partition keeps the rest. Delays count from the mean clock arrival at the partition's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [dict get {func 850 capture 850 shift 3200} $mode]
set inputs [all_inputs -no_clocks]

set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
