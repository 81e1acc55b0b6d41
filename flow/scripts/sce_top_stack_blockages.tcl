# ======================================================================
# sce_top_stack_blockages.tcl
# Keep standard cells out from under the top's M5 supply strap pairs
# ======================================================================

# The top grid runs its M5 straps in VSS/VDD pairs, 0.12 um wide with a
# 72 nm gap, and drops a via stack from each strap to every M2 rail of
# its net. A cell under a pair has a VSS stack at one row edge and a VDD
# stack at the other, 72 nm apart, with their M3 landings over its pins.
# In run 121 the port buffer input536 stood there (x 348.030 to 348.300
# under the pair at 348.000 to 348.312): its output pin lay under the
# VDD strap, and the router kept two M3 spacing violations against the
# VDD stack from its 12th pass to its 49th. Each pair's footprint, from
# the west edge of its first strap to the east edge of its second, is
# therefore a placement blockage over the core rows. It takes about 6 of
# the 100 sites between pairs (5.4 um pitch). Routing over the pairs is
# left as it is. Sourced after the grid is built (sce_top_post_pdn.tcl).
#
# The blockages hold for placement alone. No filler may land in one, so
# the cells' n-wells stopped at each pair: in make signoff run 123 the
# top's lvs item read 1,519 n-wells with no tap, each a row piece between
# two pairs with no tap cell of its own. Before the fillers are placed the
# blockages are taken away again (sce_top_stack_fill.tcl, with
# stack_action set to remove), so that the fillers close every row.

proc sce_top_stack_pairs {block layer_name max_gap} {
  set boxes {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "stack blockages: no supply net $net_name"
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $net_name]
      }
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  set pairs {}
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] ax0 ay0 ax1 ay1 anet
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] bx0 by0 bx1 by1 bnet
      if {$bx0 - $ax1 > $max_gap} {
        break
      }
      if {$bnet eq $anet || $bx0 < $ax1} {
        continue
      }
      set y0 [expr {max($ay0, $by0)}]
      set y1 [expr {min($ay1, $by1)}]
      if {$y1 > $y0} {
        lappend pairs [list $ax0 $y0 $bx1 $y1]
      }
    }
  }
  return $pairs
}

if {![info exists stack_action]} {
  set stack_action create
}
set stack_block [ord::get_db_block]
set stack_core  [$stack_block getCoreArea]
# The pair's gap is 72 nm; anything up to 100 nm is taken as a pair.
set stack_pairs [sce_top_stack_pairs $stack_block M5 [ord::microns_to_dbu 0.1]]
if {[llength $stack_pairs] == 0} {
  error "stack blockages: the grid has no M5 strap pair"
}
set stack_boxes {}
foreach pair $stack_pairs {
  lassign $pair x0 y0 x1 y1
  set y0 [expr {max($y0, [$stack_core yMin])}]
  set y1 [expr {min($y1, [$stack_core yMax])}]
  set x0 [expr {max($x0, [$stack_core xMin])}]
  set x1 [expr {min($x1, [$stack_core xMax])}]
  if {$x1 > $x0 && $y1 > $y0} {
    lappend stack_boxes [list $x0 $y0 $x1 $y1]
  }
}
set stack_count 0
if {$stack_action eq "create"} {
  foreach box $stack_boxes {
    odb::dbBlockage_create $stack_block {*}$box
    incr stack_count
  }
  puts "stack blockages: $stack_count placement blockages under [llength $stack_pairs] M5 strap pairs"
} elseif {$stack_action eq "remove"} {
  # Only the blockages that this script made, found by their boxes; the
  # floorplan's own over the partition columns stay.
  foreach blockage [$stack_block getBlockages] {
    set box [$blockage getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $stack_boxes} {
      odb::dbBlockage_destroy $blockage
      incr stack_count
    }
  }
  if {$stack_count != [llength $stack_boxes]} {
    error "stack blockages: $stack_count of [llength $stack_boxes] blockages under the M5 strap pairs found to remove"
  }
  puts "stack blockages: $stack_count placement blockages under the M5 strap pairs removed before the fillers"
} else {
  error "stack blockages: unknown action $stack_action"
}
