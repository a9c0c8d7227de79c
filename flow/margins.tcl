# ----------------------------------------------------------------------------
# margins.tcl
# Slew and hold slack of a layout by router or sign-off
# ----------------------------------------------------------------------------

proc fail {message} {
  puts "FAIL margins: $message"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "no file $path"
  }
  return $path
}

set side    [need MARGIN_SIDE]
set signoff [need MARGIN_SIGNOFF]
set sdc     [need_file [need MARGIN_SDC]]
set out     [need MARGIN_OUT]

if {$side ni {router signoff}} {
  fail "MARGIN_SIDE is $side, neither router nor signoff"
}
file mkdir $out

# ----------------------------------------------------------------------------
# Dumps
# ----------------------------------------------------------------------------

proc check_units {} {
  if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    fail "time unit is [sta::unit_scale time] s, not 1 ps"
  }
}

# Largest slew and net of every pin and port, in ps
proc write_slews {path} {
  check_units
  set channel [open $path w]
  puts $channel "pin\tslew_ps\tnet"
  set worst_pin   ""
  set worst_slew  -1
  foreach pin [get_pins -of_objects [get_cells *]] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    # The open outputs of spare cells give a net that has no name.
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [catch {get_full_name $net} net_name]} {
      set net_name -
    }
    set name [get_full_name $pin]
    puts $channel [format "%s\t%.3f\t%s" $name $slew $net_name]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin  $name
    }
  }
  set block [ord::get_db_block]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[[$block findBTerm $name] getSigType] in {POWER GROUND}} {
      continue
    }
    set slew [get_property $port slew_max]
    if {$slew eq ""} {
      continue
    }
    puts $channel [format "%s\t%.3f\t%s" $name $slew $name]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin  $name
    }
  }
  close $channel
  if {$worst_pin eq ""} {
    fail "no pin has a slew"
  }
  return [list $worst_pin $worst_slew]
}

# Worst hold slack and start of every timed endpoint, in ps
proc write_holds {path args} {
  check_units
  set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    fail "no hold path is timed"
  }
  set channel [open $path w]
  puts $channel "endpoint\tslack_ps\tstartpoint"
  set worst_end   ""
  set worst_slack ""
  foreach end $ends {
    set slack [get_property $end slack]
    set name  [get_full_name [get_property $end endpoint]]
    puts $channel [format "%s\t%.3f\t%s" $name $slack [get_full_name [get_property $end startpoint]]]
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
      set worst_end   $name
    }
  }
  close $channel
  return [list $worst_end $worst_slack]
}

# ----------------------------------------------------------------------------
# Router: the layout as the ECO times it
# ----------------------------------------------------------------------------

if {$side eq "router"} {
  set design [need_file [need MARGIN_DESIGN]]
  set spef   [need_file [need MARGIN_SPEF]]

  # The sign-off folder must hold the run of this very layout. Its report
  # names the A0 DEF too among the inputs of B0, so the copy of the DEF in
  # its layout folder is compared instead.
  set def [need_file [expr {[file extension $design] eq ".def" ? $design : "[file rootname $design].def"}]]
  set signoff_def [need_file [file join $signoff layout final.def]]
  set hash [lindex [exec sha256sum $def] 0]
  set signoff_hash [lindex [exec sha256sum $signoff_def] 0]
  if {$hash ne $signoff_hash} {
    fail "$def (sha256 [string range $hash 0 11]) is not the layout of $signoff\
      (sha256 [string range $signoff_hash 0 11])"
  }
  puts "margins: $def is the layout of $signoff (sha256 [string range $hash 0 11])"

  source flow/setup.tcl

  # As in the ECO: functional constraints with scan_en free, both corners in
  # one session. The ECO's clock-path transition limit is left out, since a
  # limit changes no slew or slack.
  set ::clock_tree_built 1
  set ::sdc_file $sdc
  if {[file extension $design] eq ".def"} {
    read_def $design
    read_sdc $::sdc_file
    load_rc
  } else {
    load_design $design
  }
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}$::core_edge 0 [get_ports scan_en]
  set_propagated_clock [all_clocks]

  read_spef $spef
  report_parasitic_annotation

  # A pin's largest slew over both corners is the slow corner's.
  lassign [write_slews [file join $out router_slew.tsv]] worst_pin worst_slew
  lassign [write_holds [file join $out router_hold.tsv] -corner fast] worst_end worst_slack
  puts [format "margins: router, worst slew slow %.3f ps at %s" $worst_slew $worst_pin]
  puts [format "margins: router, worst hold fast %+.3f ps at %s" $worst_slack $worst_end]
  puts "PASS margins: router session written to $out"
  exit 0
}

# ----------------------------------------------------------------------------
# Sign-off: its layout, extraction and liberty, one corner
# ----------------------------------------------------------------------------

# libraries.tcl uses the name corner for its own loop.
set session_corner [need MARGIN_CORNER]
set mode           [need MARGIN_MODE]
if {$session_corner ni {slow fast}} {
  fail "MARGIN_CORNER is $session_corner, neither slow nor fast"
}

source [file join [file dirname [info script]] libraries.tcl]

set suffix [dict get $corner_suffix $session_corner]
set spef   [need_file [file join $signoff parasitics $suffix.spef]]
set layout [need_file [file join $signoff layout final.odb]]
set report [need_file [file join $signoff report.json]]

set channel [open $report]
set report_text [read $channel]
close $channel

# Sign-off reads its own copies of the flip-flop libraries, whose clock-gate
# arcs differ from the kit's, so those copies take the kit's place.
set copied 0
foreach library [concat $cell_libraries($session_corner) $macro_libraries] {
  set copy [file join $signoff liberty [string trimleft $library /]]
  if {[file isfile $copy]} {
    set library $copy
    incr copied
  }
  read_liberty $library
}
puts "margins: $copied Liberty files from $signoff"

read_db $layout
read_spef $spef

# The SPEF is read again after the constraints, because a load that the SDC
# sets after an arrival was asked for is only seen then.
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef
report_parasitic_annotation

# ----------------------------------------------------------------------------
# Sign-off's figures
# ----------------------------------------------------------------------------

# The session must give sign-off's figure within half a unit of the last
# digit that the report prints, in ns, and the 1 fs of the dumps.
proc tolerance {figure} {
  set digits [string length [lindex [split $figure .] 1]]
  return [expr {0.5 * 10.0 ** (3 - $digits) + 0.001}]
}

if {$session_corner eq "slow"} {
  lassign [write_slews [file join $out signoff_slew.tsv]] worst_pin worst_slew

  set item "slew/$mode/$suffix"
  if {![regexp "\"name\": \"$item\",\[^\}\]*worst (\[^ \]+) (\[0-9.eE+-\]+) ns" $report_text -> signoff_pin signoff_slew]} {
    fail "$report holds no worst slew of item $item"
  }
  set limit [tolerance $signoff_slew]
  set signoff_slew [expr {$signoff_slew * 1000.0}]
  puts [format "margins: worst slew %s %.3f ps at %s, sign-off's %.3f ps at %s" \
    $suffix $worst_slew $worst_pin $signoff_slew $signoff_pin]
  if {$worst_pin ne $signoff_pin || abs($worst_slew - $signoff_slew) > $limit} {
    fail "the session's worst slew is not sign-off's"
  }
} else {
  lassign [write_holds [file join $out signoff_hold.tsv]] worst_end worst_slack

  set figure "hold_slack_${mode}_${suffix}_ns"
  if {![regexp "\"$figure\":\\s*(-?\[0-9.eE+-\]+)" $report_text -> signoff_slack]} {
    fail "$report holds no figure $figure"
  }
  set limit [tolerance $signoff_slack]
  set signoff_slack [expr {$signoff_slack * 1000.0}]
  puts [format "margins: worst hold %s %+.3f ps at %s, sign-off's %+.3f ps" \
    $suffix $worst_slack $worst_end $signoff_slack]
  if {abs($worst_slack - $signoff_slack) > $limit} {
    fail "the session's worst hold slack is not sign-off's"
  }
}
puts "PASS margins: sign-off session $suffix written to $out"
exit 0
