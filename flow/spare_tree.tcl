# ----------------------------------------------------------------------------
# spare_tree.tcl
# Spare chains and held flip-flops on the built tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# The reorder keeps each chain's flip-flops, so every spare flip-flop is
# still on the chain that it joined at placement. Legalization may since
# have made a flip-flop of another chain the nearest one, and such a spare is
# linked again behind that flip-flop (see spare_chain_tolerance).
set chain  [spare_chain_index]
set flops  [spare_chain_flops $chain]
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [spare_is_flop $inst]} {
    lappend spares $inst
  }
}

set relinked 0
foreach spare $spares {
  if {![spare_on_nearest_chain $spare $chain $flops]} {
    spare_relink $spare [lindex [spare_nearest_chain_flop $spare $flops] 0]
    incr relinked
  }
}
if {$relinked} {
  set chain [spare_chain_index]
  set flops [spare_chain_flops $chain]
  foreach spare $spares {
    if {![spare_on_nearest_chain $spare $chain $flops]} {
      error "spare tree: [$spare getName] is not on the chain of its nearest chain flip-flop"
    }
  }
}

# The tree is built and the chains are final, so the flip-flops are held
# from here on.
foreach spare $spares {
  $spare setDoNotTouch 1
}
puts "spare tree: [llength $spares] spare flip-flops on the chain of their nearest chain flip-flop, $relinked linked again"
