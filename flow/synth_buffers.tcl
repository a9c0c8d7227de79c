# ----------------------------------------------------------------------------
# synth_buffers.tcl
# Synthesized buffers taken out ahead of design repair
# ----------------------------------------------------------------------------

# Synthesis leaves buffers in the netlist for its own estimate of the loads.
# Design repair buffers the placed nets anew, so these are taken out first.
# The scan_en tree and the port buffers are not among them: the first has
# names of its own and the second comes later.
set names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^_\d+_$} [$inst getName]] && [regexp {^BUF} [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
  }
}
if {[llength $names]} {
  remove_buffers {*}$names
}
puts "synth buffers: [llength $names] removed"
