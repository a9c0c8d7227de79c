# ----------------------------------------------------------------------------
# views.tcl
# Hand-off views of a final layout, one session each
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] libraries.tcl]

set build  $::env(BUILD)
set view   $::env(VIEW)
set design glt
set views  [file join $build views]
file mkdir $views

# Each revision names its own mode constraints. A0's are the default.
set mode_sdc [dict create \
  func  [expr {[info exists ::env(FUNC_SDC)]  ? $::env(FUNC_SDC)  : "constraints/glt_func.sdc"}] \
  shift [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/glt_shift.sdc"}]]

# A timing view loads its own corner alone. The constraint views are read
# with the slow libraries.
if {$view in {slow fast}} {
  set corner $view
} elseif {[dict exists $mode_sdc $view]} {
  set corner slow
} else {
  error "views: no view $view"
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
# parent's own drivers would then be counted twice. A file that the
# constraints source from their own folder is written in place, since the
# copy is read from the views folder.
proc model_lines {path} {
  set source [open $path]
  set text   [read $source]
  close $source

  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      continue
    }
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
      lappend lines {*}[model_lines [file join [file dirname $path] $name]]
      continue
    }
    lappend lines $line
  }
  return $lines
}

if {$view in {slow fast}} {
  # A driving cell or a relative source left in the copy stops the session,
  # since the model would then count the driver or read another file.
  set lines [model_lines [dict get $mode_sdc func]]
  foreach line $lines {
    if {[regexp {^\s*[^#\s].*(set_driving_cell|info script)} $line] || [regexp {^\s*source\s+[^/\s]} $line]} {
      error "views: the model constraints still hold: $line"
    }
  }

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

read_sdc [dict get $mode_sdc $view]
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
