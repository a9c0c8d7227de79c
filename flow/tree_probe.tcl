# ----------------------------------------------------------------------------
# tree_probe.tcl
# The clock tree of a placed revision, built as the tree stage builds it,
# with or without the spare flip-flops among its sinks
# ----------------------------------------------------------------------------

# Runs the part of flow/cts.tcl up to the built tree on $::build/3_place.odb
# and counts the tree's buffers and leaves. With TREE_PROBE_SPARES=cut the
# clock pins of the spare flip-flops are disconnected after the load, so
# the two runs part the tree that the spares take from the tree that the
# placement takes. Nothing is written: the stage's databases stay as they are.

set spares_mode $::env(TREE_PROBE_SPARES)
if {$spares_mode ni {kept cut}} {
  error "tree probe: TREE_PROBE_SPARES is '$spares_mode', not kept or cut"
}

set file   [open flow/cts.tcl]
set stage  [read $file]
close $file

# The tree step ends where the constraints are read again.
set end [string first "# The constraints are read again" $stage]
set load "load_design \$::build/3_place.odb\n"
if {$end < 0 || [string first $load $stage] < 0} {
  error "tree probe: flow/cts.tcl has no load of the placed database or no end of its tree step"
}
set stage [string range $stage 0 [expr {$end - 1}]]

proc tree_probe_cut_spares {} {
  set cut 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked] && [$iterm getNet] ne ""} {
        $iterm disconnect
        incr cut
      }
    }
  }
  puts "tree probe: $cut spare clock pins cut"
}

if {$spares_mode eq "cut"} {
  set stage [string map [list $load "${load}tree_probe_cut_spares\n"] $stage]
}
eval $stage

# Buffers of the tree, and leaves: buffers that drive no other tree buffer.
set buffers 0
set leaves  0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  incr buffers
  set leaf 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq ""} {
      continue
    }
    foreach load_pin [[$iterm getNet] getITerms] {
      if {$load_pin ne $iterm && [string match clkbuf* [[$load_pin getInst] getName]]} {
        set leaf 0
      }
    }
  }
  incr leaves $leaf
}
puts "tree probe: spares $spares_mode, $buffers tree buffers, $leaves leaves"
