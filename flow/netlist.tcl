# ----------------------------------------------------------------------------
# netlist.tcl
# Verilog netlist of a saved layout stage
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set stage $::env(STAGE)
read_db [file join $build $stage.odb]

# Taps, fillers and decaps have no function, and the equivalence check has no
# model of them.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      lappend physical_cells $name
    }
  }
}

write_verilog -remove_cells $physical_cells [file join $build $stage.v]
