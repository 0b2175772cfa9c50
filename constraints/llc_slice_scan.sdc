if {[info exists SIGNOFF_MODE]} {
  set mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
} else {
  set mode func
}

# PARTITION SCAN INPUTS
# In func and capture modes each partition's scan_en is 0, since it is the AND of scan_en and test_mode, so the
# flop behind each partition's scan_in loads D and the checks at that pin guard no state. make scan-in-proof
# shows on the partition's netlist that scan_in reaches only SI pins whose SE is buffered from the partition's
# scan_en, and make scan-enable-proof shows on the top's netlist that every partition's scan_en is buffered from
# u_scan_enable_gate. Shift mode keeps these paths. The exception goes through the pins, so that it also holds in
# flat timing, where they are hierarchical.
if {$mode in {func capture}} {
  set_false_path -through [get_pins u_bank_*/scan_in*]
}
