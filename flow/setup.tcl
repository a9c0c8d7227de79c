# ----------------------------------------------------------------------------
# setup.tcl
# Common kit, corner and design setup of every layout stage
# ----------------------------------------------------------------------------

set build       $::env(BUILD)
set design_name glt
set sdc_file    constraints/glt_flow.sdc

source [file join [file dirname [info script]] libraries.tcl]

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Repair works at the slow corner for setup and at the fast one for hold.
define_corners slow fast
foreach corner {slow fast} {
  foreach library [concat $cell_libraries($corner) $macro_libraries] {
    read_liberty -corner $corner $library
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Loads the netlist (a .v file) or a saved stage (a .odb file), then reads
# the constraints and the wire values, which need the design's layers, and
# runs the revision's hooks on the loaded design.
proc load_design {source} {
  if {[file extension $source] eq ".v"} {
    read_verilog $source
    link_design $::design_name
  } else {
    read_db $source
  }
  read_sdc $::sdc_file
  load_rc
  foreach hook $::load_hooks {
    $hook
  }
}

proc load_rc {} {
  source [file join $::platform_dir setRC.tcl]

  # The kit's clock value is a routed mean of 51 ohm/um. The tree runs on M5
  # and above, at about 19 ohm/um, so it is estimated on M5.
  set_wire_rc -clock -layer M5
}

set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Revision
# ----------------------------------------------------------------------------

# A0 takes the settings below. A later revision names a file of its own,
# which may replace the constraints, the wire values, the repair options and
# margins and the tree's leaves, add hooks that run on each loaded design,
# and add scripts that run on the placed netlist ahead of design repair and
# on the built clock tree ahead of timing repair.
set repair_design_options    {}
set global_placement_options {}
set load_hooks               {}
set pre_repair_scripts       {}
set post_tree_scripts        {}

# A0 repairs hold 5 ps beyond the 5 ps uncertainty at the clock tree and on
# the global routes, to the 10 ps of the next revision, which then finds few
# endpoints left to mend. Setup is repaired 10 ps beyond its uncertainty on
# the global routes, since detailed routing and extraction take back a few
# ps on the page-side input paths. A revision may change the margins and
# add options.
set tree_hold_margin    5
set route_hold_margin   5
set route_setup_margin  10
set hold_repair_options {}
set tree_setup_options  {}

# Sinks of a leaf of the clock tree, at most, and the leaf's largest span
# in um
set tree_cluster_size     24
set tree_cluster_diameter 40

if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
}
