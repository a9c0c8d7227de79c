# ----------------------------------------------------------------------------
# place_check.tcl
# Constraints, macros, supplies and SLVT share of a placed stage
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]

set stage $::env(STAGE)
read_db [file join $build $stage.odb]

set failures 0
proc fail {check message} {
  puts "FAIL $check: $message"
  incr ::failures
  dict incr ::failed_checks $check
}
set failed_checks [dict create]

proc report_check {check} {
  if {![dict exists $::failed_checks $check]} {
    puts "PASS $check"
  }
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# While the constraints are read, every object query and timing exception
# that the SDC files themselves make is recorded. A query pattern that finds
# nothing fails at once, and each exception must later match a timing path.
set sdc_files [list [file normalize constraints/glt_flow.sdc] [file normalize constraints/glt_func.sdc]]
set exceptions {}

# Where the command named is written in an SDC file, as FILE:LINE, or empty
# when it is called inside another command.
proc sdc_location {command} {
  set caller [info frame -2]
  if {[dict exists $caller file] && [file normalize [dict get $caller file]] in $::sdc_files
      && [string match "$command *" [string trimleft [dict get $caller cmd]]]} {
    return "[file tail [dict get $caller file]]:[dict get $caller line]"
  }
  return ""
}

proc query_patterns {words} {
  set options  {}
  set patterns {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in {-filter -of_objects -hsc}} {
      lappend options $word [lindex $words [incr index]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  return [list $options $patterns]
}

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::unchecked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set location [sdc_location QUERY]
    if {$location ne ""} {
      lassign [query_patterns $args] options patterns
      if {[llength $patterns] == 0 && [llength [unchecked_QUERY -quiet {*}$options]] == 0} {
        fail sdc_objects "$location QUERY $args matches nothing"
      }
      foreach pattern $patterns {
        if {[llength [unchecked_QUERY -quiet {*}$options $pattern]] == 0} {
          fail sdc_objects "$location QUERY $options $pattern matches nothing"
        }
      }
    }
    return [unchecked_QUERY {*}$args]
  }]
}

foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename ::$command ::unchecked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set location [sdc_location COMMAND]
    if {$location ne ""} {
      lappend ::exceptions [list $location COMMAND $args]
    }
    return [unchecked_COMMAND {*}$args]
  }]
}

read_sdc $sdc_file
load_rc

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::unchecked_$query ::$query
}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename ::$command {}
  rename ::unchecked_$command ::$command
}

foreach exception $exceptions {
  lassign $exception location command words
  set path_options {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in {-from -through -to -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}} {
      lappend path_options $word [lindex $words [incr index]]
    }
  }
  if {[catch {find_timing_paths {*}$path_options -path_delay min_max -unconstrained -group_path_count 1} paths]} {
    set paths {}
  }
  if {[llength $paths] == 0} {
    fail sdc_exceptions "$location $command matches no path"
  }
}

report_check sdc_objects
report_check sdc_exceptions

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

# The timer counts an endpoint whose only bound is a set_max_delay from an
# unclocked input (the reset synchronizers' first stages) as unconstrained.
# Such an endpoint passes when a timed path with a required time reaches it.
set report [file join $build ${stage}_check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set stream [open $report]
set listed {}
set headings {}
foreach line [split [read $stream] \n] {
  if {[string match *Warning* $line] || [string match *Error* $line]} {
    set heading [string trim $line]
    dict set headings $heading 0
  } elseif {[string trim $line] ne ""} {
    lappend listed [list $heading [string trim $line]]
    dict incr headings $heading
  }
}
close $stream

dict for {heading count} $headings {
  if {$count == 0} {
    fail constrained $heading
  }
}

set unconstrained 0
foreach entry $listed {
  lassign $entry heading item
  if {[string match "*unconstrained endpoints*" $heading]} {
    set pin [get_pins -quiet $item]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $item]
    }
    if {[llength $pin] == 1 && ![catch {find_timing_paths -to $pin -path_delay max} paths]
        && [llength $paths] > 0} {
      puts "note constrained: $item is bounded by set_max_delay alone"
      continue
    }
  }
  incr unconstrained
  if {$unconstrained <= 10} {
    fail constrained "$heading $item"
  }
}
if {$unconstrained > 10} {
  fail constrained "[expr {$unconstrained - 10}] more endpoints"
}
report_check constrained

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set site  [[lindex [$block getRows] 0] getSite]

# The block holds eight page-buffer SRAMs and two map-store SRAMs.
set expected_macros 10
set macros {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    lappend macros $instance
  }
}
if {[llength $macros] != $expected_macros} {
  fail macros "[llength $macros] macros, expected $expected_macros"
}

foreach macro $macros {
  set name [$macro getName]
  set box  [$macro getBBox]
  if {![$macro isFixed]} {
    fail macros "$name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "$name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail macros "$name is off the manufacturing grid"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0 || ([$box yMin] - [$core yMin]) % [$site getHeight] != 0} {
    fail macros "$name is off the site and row grid of the core"
  }
  if {[$macro getOrient] ni {R0 MY MX R180}} {
    fail macros "$name is turned to [$macro getOrient]"
  }
  foreach other $macros {
    if {$other eq $macro || [string compare [$other getName] $name] <= 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail macros "$name overlaps [$other getName]"
    }
  }
}

report_check macros

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
  fail placement "check_placement: $message"
}
report_check placement

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set supply_nets {VDD VSS}
foreach net_name $supply_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail supplies "no net $net_name"
  } elseif {[llength [$net getBTerms]] == 0} {
    fail supplies "$net_name has no block pin"
  }
}

set unconnected 0
foreach instance [$block getInsts] {
  foreach pin [$instance getITerms] {
    set kind [[$pin getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getName] ni $supply_nets} {
      incr unconnected
      if {$unconnected <= 10} {
        fail supplies "[$instance getName]/[[$pin getMTerm] getName] is not on VDD or VSS"
      }
    }
  }
}
if {$unconnected > 10} {
  fail supplies "$unconnected supply pins in all are not on VDD or VSS"
}

foreach net_name $supply_nets {
  if {[catch {check_power_grid -net $net_name} message]} {
    fail supplies "check_power_grid $net_name: $message"
  }
}
report_check supplies

# ----------------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------------

# SLVT cells may be at most 25% of the standard cells. Taps, fillers and
# decaps have no function and are not counted.
set slvt_limit_pct 25.0
set logic_cells 0
set slvt_cells  0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  }
}
set slvt_pct [expr {$logic_cells > 0 ? 100.0 * $slvt_cells / $logic_cells : 0.0}]
puts [format "note slvt: %d of %d cells (%.1f %%)" $slvt_cells $logic_cells $slvt_pct]
if {$slvt_pct > $slvt_limit_pct} {
  fail slvt [format "%.1f %% of the cells are SLVT, over %.0f %%" $slvt_pct $slvt_limit_pct]
}
report_check slvt

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "FAIL $failures faults in $stage"
  exit 1
}
puts "PASS $stage"
