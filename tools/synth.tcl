# ----------------------------------------------------------------------------
# synth.tcl
# gatesyn script: glt to ASAP7 cells
# ----------------------------------------------------------------------------

# Run from the repository root as
#   gatesyn tools/synth.tcl BUILD_DIR THREADS SDC RTL_FILES..
set build     [lindex $argv 0]
set threads   [lindex $argv 1]
set sdc_file  [lindex $argv 2]
set rtl_files [lrange $argv 3 end]

source flow/libraries.tcl

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner only. LVT first (it gives the units), the SRAMs last.
read_liberty {*}$cell_libraries(slow)
read_liberty {*}$macro_libraries

# The clock gates are instantiated in the RTL, so ICG cells stay usable here.
set_dont_use [lsearch -all -inline -not $dont_use_cells ICG*]

read_lef $tech_lef
read_lef {*}$cell_lefs
read_lef {*}$macro_lefs

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top glt {*}$rtl_files

# Registers pair by name with the RTL, constant and equal ones included (the
# map store's active copies are equal by design), and each stores the RTL's
# value, never its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

file delete -force $build/synth_stages
synthesize -stages $build/synth_stages

report_results
report_self_check
report_cell_usage -flat > $build/synth_cells.txt
report_estimate         > $build/synth_estimate.txt
report_check_types      > $build/synth_checks.txt

write_netlist $build/1_synth.v
