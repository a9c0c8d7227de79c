# ----------------------------------------------------------------------------
# eco_place.tcl
# Filler and wire steps that the ECOs on routed databases share
# ----------------------------------------------------------------------------

# An ECO that adds or resizes cells on a routed database takes the fillers
# and decaps out, legalizes only its own cells while every other cell is
# locked, puts back the fillers and decaps clear of the cells that it placed,
# fills the gaps, and routes again only the nets on the pins of those cells.
# flow/eco_b0.tcl and flow/eco_mend.tcl source these steps.

proc eco_is_physical {master_name} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]
}

# Every filler and decap of the block, each as its name, master, location
# and orientation
proc eco_fillers {} {
  set fillers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      lappend fillers [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $fillers
}

proc eco_remove_fillers {fillers} {
  set block [ord::get_db_block]
  foreach filler $fillers {
    odb::dbInst_destroy [$block findInst [lindex $filler 0]]
  }
}

# Puts back under their own names the fillers and decaps that overlap none of
# BOXES (x, y, x_max and y_max in database units) and returns the names of
# those left out.
proc eco_restore_fillers {fillers boxes} {
  set block   [ord::get_db_block]
  set dropped {}
  foreach filler $fillers {
    lassign $filler name master x y orient
    set x_max [expr {$x + [$master getWidth]}]
    set y_max [expr {$y + [$master getHeight]}]
    set clear 1
    foreach box $boxes {
      lassign $box box_x box_y box_x_max box_y_max
      if {$x < $box_x_max && $box_x < $x_max && $y < $box_y_max && $box_y < $y_max} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      lappend dropped $name
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType DIST
  }
  return $dropped
}

# Gaps left by moved cells take plain fillers named PREFIX and a number,
# which have no M1 shapes for the router to work around. Returns how many
# went in, after the supplies are connected and the placement checked.
proc eco_fill_gaps {prefix} {
  set filler_cells {}
  foreach flavour {L R SL} {
    lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  filler_placement -prefix $prefix $filler_cells

  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${prefix}* [$inst getName]]} {
      incr added
    }
  }
  global_connect
  check_placement -verbose
  return $added
}

# Takes the wires off every signal net on a pin of the instances NAMES and
# returns the names of those nets, each once.
proc eco_unroute {names} {
  set block [ord::get_db_block]
  set nets  [dict create]
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set nets [$net getName] 1
    }
  }
  return [dict keys $nets]
}
