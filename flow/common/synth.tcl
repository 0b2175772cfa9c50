yosys -import
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/report.tcl

set level $::env(LEVEL)
set netlist $::env(SYNTH_NETLIST)
set flavours $::env(SYNTH_FLAVOURS)
set flop_flavour [lindex [split $flop_master _] end]

# LIBRARIES
set libs [cell_libs SS $flavours]
foreach file [concat $libs [macro_libs]] {
  read_liberty -lib $file
}

# ELABORATION
set parameters {}
foreach setting $::env(RTL_PARAMETERS) {
  lappend parameters -G $setting
}
read_slang {*}$::env(RTL_FILES) --top $level {*}$parameters
hierarchy -check -top $level

# Assertions are for simulation and proofs only.
chformal -remove

# GENERIC SYNTHESIS
# State machines keep their RTL encoding (-nofsm), and -keepdc keeps every register whose start value is unknown,
# so that no register is merged with an equal one or tied to a constant. The sign-off comparison with the RTL pairs
# registers by name, and recoded, merged or tied registers leave it undecided. The fine stage is synth's, with -keepdc.
synth -top $level -flatten -nofsm -run :fine
opt -purge -keepdc
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc
abc
opt -fast -keepdc
hierarchy -check
check

# Flops are named after the register bit they hold, so that equivalence pairs them without guessing.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# MAPPING
set dont_use {}
foreach pattern $dont_use_cells {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty [lindex [cell_libs SS $flop_flavour] end] {*}$dont_use
opt

# The load is the kit's ABC setting, four buffer inputs.
set constraints [file rootname $netlist].abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $port_driver"
puts $handle "set_load 3.9"
close $handle

set abc_liberty {}
foreach file $libs {
  lappend abc_liberty -liberty $file
}
# A delay script of our own, because Yosys's default one with a delay target retimes and renames the flops.
set abc_script "+&get -n;&st;&dch;&nf;&put;&get -n;&st;&syn2;&if -g;&st;&synch2;&nf;&put;&get -n;&st;&dch -f;&nf;&put;buffer -c;topo;stime -c;upsize -c;dnsize -c"
abc {*}$abc_liberty {*}$dont_use -constr $constraints -script $abc_script
opt_clean -purge

# SCAN FLOPS
# Every flop becomes its scan twin here, so that placement sizes and times the real cell. SI stays low until the chains are stitched.
set list_file [file rootname $netlist].flops.txt
tee -q -o $list_file select -list t:$flop_master
set handle [open $list_file]
set flops [split [string trim [read $handle]] \n]
close $handle

chtype -set $scan_master t:$flop_master
foreach flop $flops {
  set name [lindex [split $flop /] end]
  connect -port $name SE $::env(SCAN_ENABLE)
  connect -port $name SI 1'b0
}

# CLEANUP
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$flop_flavour H -locell TIELOx1_ASAP7_75t_$flop_flavour L
setundef -zero
splitnets
insbuf -buf BUFx2_ASAP7_75t_$flop_flavour A Y
opt_clean -purge
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $netlist

# REPORTS
set stat_file [file rootname $netlist].stat.json
tee -q -o $stat_file stat -json {*}$abc_liberty t:*_ASAP7_75t_*
set handle [open $stat_file]
regexp {"area":\s+([0-9.]+)} [read $handle] -> area
close $handle

set masters {}
set handle [open $netlist]
foreach line [split [read $handle] \n] {
  if {[regexp {^  ([A-Za-z]\w*) \S} $line -> master] && $master ni {input output wire inout}} {
    lappend masters $master
  }
}
close $handle

set mix [cell_mix $masters]
set slvt_pct [write_cell_mix $mix $area [file rootname $netlist].cells.txt]
set unswapped [llength [lsearch -all -regexp $masters "^($flop_master|DFFHQx4_.*)\$"]]
if {$unswapped} {
  error "$unswapped mapped flops were not swapped to $scan_master"
}
if {$slvt_pct > $::env(SLVT_MAX_PCT)} {
  error [format "SLVT is %.1f%% of cells, above %s%%" $slvt_pct $::env(SLVT_MAX_PCT)]
}
