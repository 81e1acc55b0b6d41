# ======================================================================
# sce_top_scan_stitch.tcl
# Stitch the top's flops into sixteen scan chains
# ======================================================================

set block       [ord::get_db_block]
set chain_count 16

# Clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] == 1} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[string match BUF* $master_name]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock port found behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      lappend loads $port
    }
  }
  return $loads
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc is_bterm {object} {
  return [string match *dbBTerm* $object]
}

# Net that brings a scan input port to a partition pin, behind any port
# buffers. The partition pin must be its only load.
proc port_net {pin port_name} {
  set net [$pin getNet]
  if {$net eq "NULL" || [llength [loads_of $net]] != 1} {
    error "[[$pin getInst] getName]/[[$pin getMTerm] getName] does not have a net of its own"
  }
  set current $net
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach port [$current getBTerms] {
      if {[$port getName] eq $port_name} {
        return $net
      }
    }
    set driver [driver_of $current]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set current [[[$driver getInst] findITerm A] getNet]
    if {[llength [loads_of $current]] != 1} {
      break
    }
  }
  error "[[$pin getInst] getName]/[[$pin getMTerm] getName] is not driven from $port_name as the RTL leaves it"
}

# Terminal on a partition output's net that leads to a scan output port,
# either the port itself or the first of the port buffers
proc port_load {pin port_name} {
  set net [$pin getNet]
  set loads [expr {$net eq "NULL" ? {} : [loads_of $net]}]
  if {[llength $loads] != 1} {
    error "[[$pin getInst] getName]/[[$pin getMTerm] getName] does not drive exactly one load"
  }
  set load [lindex $loads 0]
  set current $load
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[is_bterm $current]} {
      if {[$current getName] eq $port_name} {
        return $load
      }
      break
    }
    set inst [$current getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set next_loads [loads_of [[$inst findITerm Y] getNet]]
    if {[llength $next_loads] != 1} {
      break
    }
    set current [lindex $next_loads 0]
  }
  error "[[$pin getInst] getName]/[[$pin getMTerm] getName] does not reach $port_name as the RTL leaves it"
}

# Partition chains that the RTL joins with a plain net
proc linked {from to} {
  set net [$from getNet]
  if {$net eq "NULL" || $net ne [$to getNet] || [llength [loads_of $net]] != 1} {
    error "[[$from getInst] getName]/[[$from getMTerm] getName] does not drive [[$to getMTerm] getName] alone"
  }
}

proc scan_pin {part direction chain} {
  set iterm [$part findITerm "${direction}\[$chain\]"]
  if {$iterm eq "NULL"} {
    error "[$part getName] has no ${direction}\[$chain\]"
  }
  return $iterm
}

proc location_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Slices of the given height, taken northward or southward, each crossed
# east or west in turn so that the last slice ends on the given side
proc serpentine {entries slice_height northward end_east} {
  if {$northward} {
    set entries [lsort -integer -increasing -index 2 $entries]
  } else {
    set entries [lsort -integer -decreasing -index 2 $entries]
  }
  set start_y [lindex $entries 0 2]
  set slices {}
  set slice {}
  set slice_index 0
  foreach entry $entries {
    set index [expr {abs([lindex $entry 2] - $start_y) / $slice_height}]
    if {$index != $slice_index && [llength $slice] > 0} {
      lappend slices $slice
      set slice {}
    }
    set slice_index $index
    lappend slice $entry
  }
  lappend slices $slice

  set order {}
  set slice_count [llength $slices]
  for {set i 0} {$i < $slice_count} {incr i} {
    set eastward [expr {(($slice_count - 1 - $i) % 2 == 0) == $end_east}]
    set direction [expr {$eastward ? "-increasing" : "-decreasing"}]
    foreach entry [lsort -integer $direction -index 1 [lindex $slices $i]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# A chain that ends on a synchronizer's first stage lets that stage drive
# a partition or a port, which the crossing check rejects. The last other
# flop of the segment moves to its end.
proc end_off_synchronizer {order} {
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    if {![string match *stage_first* [[lindex $order $i] getName]]} {
      return [concat [lreplace $order $i $i] [list [lindex $order $i]]]
    }
  }
  error "a scan segment holds only synchronizer first stages"
}

# ----------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------

set flops  [dict create clk {} pclk {}]
set clocks [dict create]
set unscanned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL" || ![$master isSequential]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {[$inst findITerm SI] eq "NULL"} {
    if {$clock ne "tck"} {
      error "[$inst getName] on $clock has no scan input"
    }
    incr unscanned
    continue
  }
  if {![dict exists $flops $clock]} {
    error "scan flop [$inst getName] is clocked by $clock"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
  dict set clocks [$inst getName] $clock
}

# The timer must see the same flops on each clock
foreach clock {clk pclk} {
  set timed 0
  foreach register [all_registers -clock $clock -edge_triggered] {
    if {[string match SDFH* [get_property $register ref_name]]} {
      incr timed
    }
  }
  set stitched [llength [dict get $flops $clock]]
  if {$timed != $stitched} {
    error "$stitched scan flops traced to $clock, the timer has $timed"
  }
}

set site_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set slice_height [expr {10 * $site_height}]

# ----------------------------------------------------------------------
# Segments of top flops
# ----------------------------------------------------------------------

# The RTL runs chain t from scan_in[t] through chains 2(t%2) and 2(t%2)+1
# of partition t/2 to scan_out[t]. Those pins stay as they are, and the
# top's flops of each chain go between the partition's last scan_out and
# the scan_out port, so that stitching rewires top-level ports alone.
#
# Chain 9 leaves partition 4, the nearest to the APB register file, and
# takes the pclk flops. The other 15 chains share the clk flops equally,
# since every partition chain pair holds 2,568 or 2,569 flops. The clk
# flops are cut by count into bands from south to north, the lowest for
# the southern rows.
set apb_chain     9
set chains_by_row {0 1 8 2 3 10 11 4 5 12 13 6 7 14 15}
set core_flops [lsort -integer -index 2 [dict get $flops clk]]
set core_count [llength $core_flops]
set band_count [llength $chains_by_row]
if {$core_count < $band_count} {
  error "only $core_count clk scan flops for $band_count segments"
}

# Each segment runs south from its partition's scan pins to the ports on
# the south edge
set segments [dict create]
for {set band 0} {$band < $band_count} {incr band} {
  set chain [lindex $chains_by_row $band]
  set first [expr {($band * $core_count) / $band_count}]
  set last  [expr {(($band + 1) * $core_count) / $band_count - 1}]
  set end_east [expr {$chain / 2 >= 4}]
  set order [serpentine [lrange $core_flops $first $last] $slice_height 0 $end_east]
  dict set segments $chain [end_off_synchronizer $order]
  if {[lindex $order end] ne [lindex [dict get $segments $chain] end]} {
    puts "Scan chain $chain: [[lindex $order end] getName] moved off the end of the segment"
  }
}

set apb_flops [dict get $flops pclk]
if {[llength $apb_flops] == 0} {
  error "no pclk scan flops for chain $apb_chain"
}
set order [serpentine $apb_flops $slice_height 0 0]
dict set segments $apb_chain [end_off_synchronizer $order]
if {[lindex $order end] ne [lindex [dict get $segments $apb_chain] end]} {
  puts "Scan chain $apb_chain: [[lindex $order end] getName] moved off the end of the segment"
}

# ----------------------------------------------------------------------
# Lockup latch
# ----------------------------------------------------------------------

# Chain 9 changes from clk to pclk after partition 4. The two clocks share
# no tree, so their edges need not line up in shift. The latch is clocked
# by clk and open while it is low, so it holds the partition's last bit
# through the high phase, and pclk may capture up to half a period after
# clk. It is placed at the first pclk flop, so the long wire from the
# partition is timed on clk alone.
set part [$block findInst "u_part_[expr {$apb_chain / 2}]"]
if {$part eq "NULL"} {
  error "u_part_[expr {$apb_chain / 2}] not found"
}
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
if {$lockup_master eq "NULL"} {
  error "DLLx1_ASAP7_75t_L not found"
}
set lockup [odb::dbInst_create $block $lockup_master scan_lockup_pclk]
lassign [[lindex [dict get $segments $apb_chain] 0] getLocation] x y
$lockup setLocation $x $y
$lockup setPlacementStatus PLACED
[$lockup findITerm CLK] connect [[$part findITerm clk] getNet]
dict set clocks scan_lockup_pclk [clock_port [$lockup findITerm CLK]]

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set part [$block findInst "u_part_[expr {$chain / 2}]"]
  if {$part eq "NULL"} {
    error "u_part_[expr {$chain / 2}] not found"
  }
  set entry [expr {2 * ($chain % 2)}]
  port_net [scan_pin $part scan_in $entry] "scan_in\[$chain\]"
  linked [scan_pin $part scan_out $entry] [scan_pin $part scan_in [expr {$entry + 1}]]
  set part_out [scan_pin $part scan_out [expr {$entry + 1}]]
  set out_load [port_load $part_out "scan_out\[$chain\]"]

  $out_load disconnect
  set net [$part_out getNet]
  if {$chain == $apb_chain} {
    [$lockup findITerm D] connect $net
    set net [net_of [$lockup findITerm Q]]
  }
  foreach flop [dict get $segments $chain] {
    [$flop findITerm SI] connect $net
    set net [net_of [$flop findITerm QN]]
  }
  $out_load connect $net
}

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

# Each chain is followed from its input port. A net on the way must have
# exactly one scan load: a scan input, a partition's chain input, the
# lockup latch, or the way to the chain's own output port.
proc scan_loads {net} {
  set found {}
  foreach load [loads_of $net] {
    if {[is_bterm $load]} {
      lappend found $load
      continue
    }
    set pin_name [[$load getMTerm] getName]
    set master_name [[[$load getInst] getMaster] getName]
    if {$pin_name eq "SI" || [string match scan_in* $pin_name]
        || ($pin_name eq "D" && [string match DLL* $master_name])} {
      lappend found $load
    } elseif {[string match BUF* $master_name]} {
      set current $load
      for {set depth 0} {$depth < 8 && ![is_bterm $current]} {incr depth} {
        if {![string match BUF* [[[$current getInst] getMaster] getName]]} {
          break
        }
        set next_loads [loads_of [[[$current getInst] findITerm Y] getNet]]
        if {[llength $next_loads] != 1} {
          break
        }
        set current [lindex $next_loads 0]
      }
      if {[is_bterm $current] && [string match scan_out* [$current getName]]} {
        lappend found $current
      }
    }
  }
  return $found
}

set visited [dict create]
set part_chains [dict create]
set total_length 0
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port  [$block findBTerm "scan_in\[$chain\]"]
  set point [location_of $port]
  set net   [$port getNet]
  while {[llength [loads_of $net]] == 1 && ![is_bterm [lindex [loads_of $net] 0]]
         && [string match BUF* [[[[lindex [loads_of $net] 0] getInst] getMaster] getName]]} {
    set net [[[[lindex [loads_of $net] 0] getInst] findITerm Y] getNet]
  }

  set chain_clocks {}
  set clock ""
  set previous ""
  set previous_kind ""
  set parts {}
  set top_flops 0
  set length 0
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "chain $chain has [llength $loads] scan loads on net [$net getName] after $top_flops top flops"
    }
    set load [lindex $loads 0]
    lassign [location_of $load] x y
    set length [expr {$length + abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {[string match *stage_first* $previous] && ([is_bterm $load] || [[$load getMTerm] getName] ne "SI")} {
      error "chain $chain leaves the top on synchronizer stage $previous"
    }
    if {[is_bterm $load]} {
      if {[$load getName] ne "scan_out\[$chain\]"} {
        error "chain $chain reaches [$load getName]"
      }
      break
    }

    set inst [$load getInst]
    set pin_name [[$load getMTerm] getName]
    set last_clock $clock
    if {$pin_name eq "SI"} {
      if {[dict exists $visited [$inst getName]]} {
        error "chain $chain meets [$inst getName] a second time"
      }
      dict set visited [$inst getName] $chain
      set clock [dict get $clocks [$inst getName]]
      incr top_flops
      set kind flop
      set exit [$inst findITerm QN]
    } elseif {$pin_name eq "D"} {
      set clock [dict get $clocks [$inst getName]]
      incr lockups
      set kind latch
      set exit [$inst findITerm Q]
    } else {
      regexp {\[(\d+)\]} $pin_name -> part_chain
      if {[dict exists $part_chains "[$inst getName].$part_chain"]} {
        error "chain $chain meets [$inst getName] chain $part_chain a second time"
      }
      dict set part_chains "[$inst getName].$part_chain" $chain
      lappend parts "[$inst getName].$part_chain"
      set clock clk
      set kind partition
      set exit [scan_pin $inst scan_out $part_chain]
    }

    # A chain may change clock only behind a lockup latch of the clock
    # that it leaves
    if {$last_clock ne "" && $clock ne $last_clock && $previous_kind ne "latch"} {
      error "chain $chain changes from $last_clock to $clock at [$inst getName] without a lockup latch"
    }
    if {$kind eq "latch" && $clock ne $last_clock} {
      error "chain $chain: lockup latch [$inst getName] is not on $last_clock"
    }
    if {[lsearch $chain_clocks $clock] < 0} {
      lappend chain_clocks $clock
    }
    set previous [$inst getName]
    set previous_kind $kind
    set point [location_of $exit]
    set net [$exit getNet]
  }

  # The partition pins as the RTL wires them
  set part_name "u_part_[expr {$chain / 2}]"
  set entry [expr {2 * ($chain % 2)}]
  set expected [list "$part_name.$entry" "$part_name.[expr {$entry + 1}]"]
  if {$parts ne $expected} {
    error "chain $chain runs through [join $parts {, }], not [join $expected {, }]"
  }
  if {$previous_kind eq "partition" || $previous_kind eq "latch"} {
    error "chain $chain holds no top flop after the partition"
  }
  set total_length [expr {$total_length + $length}]
  puts [format "Scan chain %2d  %-9s  %4d top flops  %-24s  %6.0f um" \
    $chain [join $chain_clocks ,] $top_flops [join $parts {, }] [ord::dbu_to_microns $length]]
}

if {$lockups != 1} {
  error "$lockups lockup latches on the chains, 1 placed"
}
set stitched [dict size $visited]
set expected [expr {[llength [dict get $flops clk]] + [llength [dict get $flops pclk]]}]
if {$stitched != $expected} {
  error "$stitched of $expected scan flops are on a chain"
}
set part_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sce_part"} {
    incr part_count
  }
}
if {[dict size $part_chains] != 4 * $part_count} {
  error "[dict size $part_chains] of [expr {4 * $part_count}] partition chains are on a top chain"
}
foreach entry [concat [dict get $flops clk] [dict get $flops pclk]] {
  if {[[[lindex $entry 0] findITerm SE] getNet] eq "NULL"} {
    error "[[lindex $entry 0] getName] has no scan enable"
  }
}
puts [format "Scan chains: %d clk and %d pclk flops stitched, %d lockup latch, %d tck flops unscanned, %.0f um of scan wire" \
  [llength [dict get $flops clk]] [llength [dict get $flops pclk]] $lockups $unscanned [ord::dbu_to_microns $total_length]]
