if {[info exists SIGNOFF_MODE]} {
  set mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
} else {
  set mode func
}
if {$mode ni {func capture shift}} {
  error "llc_slice.sdc: unknown mode $mode"
}

# Phase gate k of the test block. A netlist read into OpenROAD keeps the backslashes of the escaped names,
# so the brackets are matched by wildcards.
set phase_gate {*g_phase*%d*.u_phase_gate.u_icg}

# CLOCKS
# test_clk is defined in every mode because the phase divider's flops hang on it even when it is parked.
create_clock -name test_clk -period 2000 [get_ports test_clk]

if {$mode in {func capture}} {
  create_clock -name clk -period 1250 [get_ports clk]
  create_clock -name hclk -period 2500 [get_ports hclk]
} else {
  # The Johnson counter gives each phase a rising edge on every fourth test_clk edge, each 2 ns after the last.
  for {set k 0} {$k < 4} {incr k} {
    set first [expr {1 + 2 * $k}]
    set gate_output [get_pins [format $phase_gate $k]/GCLK]
    if {[llength $gate_output] != 1} {
      error "llc_slice.sdc: [llength $gate_output] pins for phase gate $k"
    }
    create_generated_clock -name shift_ph$k -source [get_ports test_clk] \
      -edges [list $first [expr {$first + 4}] [expr {$first + 8}]] $gate_output
  }
  # The hclk domain shifts on phase 0 through its own mux and a tree far shorter than group 0's. As a clock of its
  # own, its port registers are judged against its own mean arrival, as they are against hclk's in func.
  set ahb_mux_output [get_pins -of_objects [get_nets ahb_clk] -filter "direction == output"]
  if {[llength $ahb_mux_output] != 1} {
    error "llc_slice.sdc: [llength $ahb_mux_output] drivers of ahb_clk"
  }
  create_generated_clock -name shift_ahb -combinational -source [get_pins [format $phase_gate 0]/GCLK] $ahb_mux_output
}

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
switch $mode {
  func {
    # Functional mode: the clock muxes pass clk and hclk, and the reset synchronizers are in use. scan_en stays
    # free, since test_mode gates every use of it: the flops load D and the phase gates stay closed.
    set_case_analysis 0 [get_ports test_mode]
  }
  capture {
    # Launch-on-capture: the muxes still pass clk, and the reset pins drive the flops directly.
    set_case_analysis 1 [get_ports test_mode]
    # Launch-on-capture: scan enable is static and low while the capture edges run.
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Shift: the clock muxes select the four phases.
    set_case_analysis 1 [get_ports test_mode]
    # Shift: every scan flop loads SI and the phase gates are open.
    set_case_analysis 1 [get_ports scan_en]
  }
}

# DRIVERS, LOADS AND DERATES
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

source /opt/signoff/sdc.tcl

# RESETS
# Both resets are asynchronous at the pin. Each is bounded to one core period into its synchronizer, or into the
# flops directly in test mode, and has no hold check.
foreach reset {rst_n hresetn} {
  set_max_delay 1250 -ignore_clock_latency -from [get_ports $reset]
  # Asynchronous pin: no hold relation to any clock.
  set_false_path -hold -from [get_ports $reset]
}
if {$mode in {capture shift}} {
  # In capture the tester drives the reset pins as pattern data before the capture pulses and strobes the outputs
  # after them, at its own rate, and in shift it holds them released (test chapter, Test procedure). Their
  # combinational paths to outputs (ahb_hreadyout through the test-mode reset bypass) are therefore no at-speed
  # paths. Their paths into registers keep the bound above.
  set_false_path -from [get_ports {rst_n hresetn}] -to [all_outputs]
}
switch $mode {
  shift {
    # Every scan flop of the top loads SI while scan_en and test_mode are high, and the kit's scan flop Liberty
    # has no SE condition on its D checks, so these checks guard no state in shift. make scan-enable-proof shows
    # on the top's netlist that the SE pin of every scan flop is buffered from u_scan_enable_gate, the AND of
    # scan_en and test_mode. Only flops on the shift clocks count: the phase generator's flops on test_clk (scan
    # flops until the chains are stitched) and the reset synchronizers keep their checks.
    set scan_flops {}
    foreach register [all_registers -edge_triggered -clock [get_clocks {shift_ph* shift_ahb}]] {
      if {[string match SDF* [get_property $register ref_name]]} {
        lappend scan_flops $register
      }
    }
    if {[llength $scan_flops] > 0} {
      set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
    }
  }
}

if {$mode in {func capture}} {
  # CORE AND AHB CLOCKS
  # The register handshake holds its data for at least two destination cycles after each toggle, so one core
  # period bounds every crossing between clk and hclk. No hold check across the two.
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
  # Asynchronous clocks: hold is met by the synchronizers.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
  # Asynchronous clocks: hold is met by the synchronizers.
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

  # MESH PORTS
  set outside [at_mean_arrival clk]
  set mesh_inputs [get_ports {mesh_req_valid mesh_req_vc mesh_req_data* mesh_wdat_valid mesh_wdat_vc mesh_wdat_data*
                              mesh_rdat_credit mesh_snp_credit}]
  set mesh_outputs [get_ports {mesh_ready mesh_req_credit* mesh_wdat_credit* mesh_rdat_valid mesh_rdat_hdr*
                               mesh_rdat_data* mesh_snp_valid mesh_snp_data*}]
  set_input_delay {*}$outside -max 550 $mesh_inputs
  set_input_delay {*}$outside -min 0 $mesh_inputs
  set_output_delay {*}$outside -max 550 $mesh_outputs
  set_output_delay {*}$outside -min 0 $mesh_outputs

  # MEMORY PORTS
  set mem_inputs [get_ports {mem_req_credit mem_fill_* mem_wb_credit}]
  set mem_outputs [get_ports {mem_ready mem_req_valid mem_req_data* mem_wb_valid mem_wb_data*}]
  set_input_delay {*}$outside -max 500 $mem_inputs
  set_input_delay {*}$outside -min 0 $mem_inputs
  set_output_delay {*}$outside -max 500 $mem_outputs
  set_output_delay {*}$outside -min 0 $mem_outputs

  # SCAN PORTS
  # The chain ends are idle outside shift. Half a core period keeps their paths timed. Once the chains are
  # stitched, chain 0 starts in the AHB flops through scan_ahb_lockup, so scan_in[0] counts from hclk. Before
  # stitching it feeds the first lockup latch on clk. The other chains start in u_bank_0 on clk.
  set ahb_outside [at_mean_arrival hclk]
  set scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
  set scan_outputs [get_ports scan_out*]
  set_input_delay {*}$outside -max 625 $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs
  if {[llength [get_cells -quiet scan_ahb_lockup]] > 0} {
    set chain_0_outside $ahb_outside
  } else {
    set chain_0_outside $outside
  }
  set_input_delay {*}$chain_0_outside -max 625 [get_ports {scan_in[0]}]
  set_input_delay {*}$chain_0_outside -min 0 [get_ports {scan_in[0]}]
  set_output_delay {*}$outside -max 625 $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
  if {$mode eq "func"} {
    # scan_en reaches no register in func, because test_mode gates every use of it. It is given the scan ports'
    # budget all the same, so that any path from it is timed.
    set_input_delay {*}$outside -max 625 [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
  }

  # AHB PORTS
  set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
  set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
  set_input_delay {*}$ahb_outside -max 1200 $ahb_inputs
  set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
  set_output_delay {*}$ahb_outside -max 1200 $ahb_outputs
  set_output_delay {*}$ahb_outside -min 0 $ahb_outputs
} else {
  # SHIFT PORTS
  # Every chain starts in phase 0, chain 0 in its top segment and the others in u_bank_0, and ends in u_bank_5
  # on phase 3. Every other port is timed against the phase of the spine unit behind it: intake and crossbar on
  # group 0, the AHB side on shift_ahb, snoop and memory interface on group 3. The first pattern that matches a
  # port decides.
  set first_phase [at_mean_arrival shift_ph0]
  set last_phase [at_mean_arrival shift_ph3]
  set_input_delay {*}$first_phase -max 3200 [get_ports scan_in*]
  set_input_delay {*}$first_phase -min 0 [get_ports scan_in*]
  set_output_delay {*}$last_phase -max 3200 [get_ports scan_out*]
  set_output_delay {*}$last_phase -min 0 [get_ports scan_out*]

  set port_phases {mesh_snp_* 3 mesh_* 0 ahb_* ahb mem_* 3}
  set inputs {0 {} 3 {} ahb {}}
  set outputs {0 {} 3 {} ahb {}}
  foreach port [get_ports {mesh_* ahb_* mem_*}] {
    set name [get_full_name $port]
    foreach {pattern phase} $port_phases {
      if {[string match $pattern $name]} break
    }
    if {[get_property $port direction] eq "input"} {
      dict lappend inputs $phase $port
    } else {
      dict lappend outputs $phase $port
    }
  }
  foreach phase {0 3 ahb} {
    set outside [at_mean_arrival [expr {$phase eq "ahb" ? "shift_ahb" : "shift_ph$phase"}]]
    set_input_delay {*}$outside -max 3200 [dict get $inputs $phase]
    set_input_delay {*}$outside -min 0 [dict get $inputs $phase]
    set_output_delay {*}$outside -max 3200 [dict get $outputs $phase]
    set_output_delay {*}$outside -min 0 [dict get $outputs $phase]
  }
}
