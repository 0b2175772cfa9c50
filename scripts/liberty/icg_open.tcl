# SEQ LIBERTY WITHOUT THE GATE CONDITION
# Source after flow/common/platform.tcl. Beside an unconditioned CLK to GCLK arc, the kit's ICG cells have one for
# the falling edge alone under "(ENA) + (!ENA * SE)". With scan_en held at 1 in shift that condition is true,
# OpenSTA then disables the unconditioned arc, and no register behind a gate sees a rising clock. Our own timing
# scripts therefore read the copies that icg_open.py writes to ICG_LIBERTY_DIR in place of the kit's SEQ files.
rename cell_libs kit_cell_libs

proc cell_libs {corner flavours} {
  set files {}
  foreach file [kit_cell_libs $corner $flavours] {
    set name [regsub {\.gz$} [file tail $file] {}]
    if {[string match asap7sc7p5t_SEQ_* $name]} {
      set file $::env(ICG_LIBERTY_DIR)/$name
      if {![file exists $file]} {
        error "$file is missing, make icg-liberty writes it"
      }
    }
    lappend files $file
  }
  return $files
}
