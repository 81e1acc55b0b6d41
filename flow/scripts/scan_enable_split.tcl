# ======================================================================
# scan_enable_split.tcl
# Local drivers for the scan-enable tree's crowded nets
# ======================================================================

# In run 118 one net of the top's scan-enable tree (a BUFx16f with 106 SE
# loads over 13 x 28 um of the spine) read 449 ps of slew at SS after
# detailed routing against the 320 ps limit, at 66 pins, while the global
# route's estimate had met the flow's 40% margin at most of them. The
# placement repair sizes such a driver for its load but leaves one long,
# branching wire; once the router detours it through the crowded spine the
# far pins see the wire's resistance. Here every net of the tree with more
# than max_loads sinks is cut into spatially compact groups (halved along
# the longer side of the group's box until each holds max_loads or fewer),
# and each group gets its own buffer at its centroid, so that no sink is
# more than a few microns of wire from its driver. The tree is found by
# following buffers from the port. scan_en only changes between shift and
# capture, under a four-cycle multicycle path, so the added buffer delay
# costs no timing margin.

namespace eval scan_enable_split {
  variable max_loads 24
  variable buffer_cell BUFx4f_ASAP7_75t_L
}

# Nets of the tree below a port, through non-inverting buffers.
proc scan_enable_split::tree_nets {block port_name} {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    error "scan_enable_split: no port $port_name"
  }
  set pending [list [$port getNet]]
  set nets {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} { continue }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return $nets
}

# Halve a list of {x y iterm} along the longer side of its box until each
# part holds at most max_loads entries.
proc scan_enable_split::groups {sinks} {
  variable max_loads
  if {[llength $sinks] <= $max_loads} {
    return [list $sinks]
  }
  set xs [lmap s $sinks {lindex $s 0}]
  set ys [lmap s $sinks {lindex $s 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [groups [lrange $sorted 0 [expr {$half - 1}]]] \
                 [groups [lrange $sorted $half end]]]
}

# Split every crowded net of the tree. Returns the number of buffers added.
proc scan_enable_split::run {block port_name} {
  variable max_loads
  variable buffer_cell
  set added 0
  set count 0
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} {
    error "scan_enable_split: no cell $buffer_cell"
  }
  foreach net [tree_nets $block $port_name] {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      # Hard blocks keep their pin on the original net.
      if {[[$inst getMaster] isBlock]} { continue }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [$inst getLocation] x y
      }
      lappend sinks [list $x $y $iterm]
    }
    if {[llength $sinks] <= $max_loads} { continue }
    set net_name [$net getName]
    set group_list [groups $sinks]
    puts "scan_enable_split: $net_name, [llength $sinks] sinks in [llength $group_list] groups"
    # The buffers are made in the database, which the timing graph
    # follows, so that no instance name has to be looked up by pattern.
    foreach group $group_list {
      set sx 0
      set sy 0
      foreach sink $group {
        set sx [expr {$sx + [lindex $sink 0]}]
        set sy [expr {$sy + [lindex $sink 1]}]
      }
      set n [llength $group]
      set buffer [odb::dbInst_create $block $master scan_enable_split_$count]
      set group_net [odb::dbNet_create $block scan_enable_split_net_$count]
      $group_net setSigType SIGNAL
      $buffer setLocation [expr {$sx / $n - [$master getWidth] / 2}] [expr {$sy / $n}]
      $buffer setPlacementStatus PLACED
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $group_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $group_net
      incr count
      incr added
    }
  }
  global_connect
  # The check that the split left no crowded net behind.
  foreach net [tree_nets $block $port_name] {
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} { incr sinks }
    }
    if {$sinks > $max_loads} {
      error "scan_enable_split: [$net getName] still has $sinks sinks"
    }
  }
  puts "scan_enable_split: $added buffers added"
  return $added
}
