# ----------------------------------------------------------------------------
# views.tcl
# Hand-off views of the final layout, one session each
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] libraries.tcl]

set build  $::env(BUILD)
set view   $::env(VIEW)
set design glt
set views  [file join $build views]
file mkdir $views

# A timing view loads its own corner alone. The constraint views are read
# with the slow libraries.
if {$view in {slow fast}} {
  set corner $view
} else {
  set corner slow
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach library [concat $cell_libraries($corner) $macro_libraries] {
  read_liberty $library
}
read_db [file join $build 6_final.odb]

set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Liberty and parasitics
# ----------------------------------------------------------------------------

# The model is written from the functional constraints without their driving
# cells. A driving cell would be counted into every arc of the model, and the
# parent's own drivers would then be counted twice.
if {$view in {slow fast}} {
  set source [open constraints/glt_func.sdc]
  set lines  {}
  foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      lappend lines $line
    }
  }
  close $source

  set model_sdc [file join $views ${design}_model_$corner.sdc]
  set target [open $model_sdc w]
  puts $target [join $lines "\n"]
  close $target

  read_sdc $model_sdc
  set_propagated_clock [all_clocks]

  # The kit has one set of extraction rules, so both corners get the same
  # parasitics under their own names.
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef [file join $views ${design}_$corner.spef]
  read_spef  [file join $views ${design}_$corner.spef]

  write_timing_model -library_name ${design}_$corner [file join $views ${design}_$corner.lib]
  exit
}

# ----------------------------------------------------------------------------
# Constraints, abstract and netlist
# ----------------------------------------------------------------------------

read_sdc constraints/glt_$view.sdc
set_propagated_clock [all_clocks]
write_sdc [file join $views ${design}_$view.sdc]

if {$view eq "func"} {
  write_abstract_lef [file join $views $design.lef]

  set physical_cells {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical_cells [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_cells [file join $views $design.v]
}
