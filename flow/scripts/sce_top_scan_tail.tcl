# ======================================================================
# sce_top_scan_tail.tcl
# End each scan chain on a flop clocked near the port registers' mean
# ======================================================================

# The functional modes give the scan ports a tenth of the period outside,
# counted from the mean clock arrival (sce_top_scan.sdc), so the last flop
# of each chain is a port register, and sign-off holds its clock arrival
# within 5% of the period of the mean over the port registers. The stitch
# picks each chain's last flop by place, before the tree exists. In make
# signoff run 123 the chains 7 and 14 ended on sum-chain flops of g_row[2]
# (chain_zero[6], chain_one[64]), whose clock gate's subtree arrives about
# 50 ps before the mean at SS: port skew read 51.6 ps (limit 46.85), on
# those two flops alone.
#
# So after the tree, on a trial global route, a chain whose last flop is
# more than limit ps off the mean of the core clock's port registers
# takes as its last flop the one among its last reach flops that is
# nearest the mean (1 ps taken for every 10 um from the old end), if that
# is at least gain ps nearer. The flop
# leaves its place, its neighbours are joined, and it goes between the old
# last flop and the way to the scan_out port. The chain keeps its flops and
# its length in flops, and the polarity, since every flop passes QN on.
# Sourced from sce_top_cts_repair.tcl before the repair.

namespace eval scan_tail {
  variable limit 20.0
  variable gain  10.0
  variable reach 512
  # Ports left out of the mean: clocks, resets, the test controls and the
  # TAP. Only registers on the core clock's tree are counted.
  variable quiet {clk pclk tck rst_n presetn trst_n tms tdi tdo tdo_en test_mode scan_en}
  variable clock_pins {}
}

# Clock arrival at an instance's clock pin, from a map of the registers'
# clock pins made once (odb instance id to timer pin).
proc scan_tail::arrival {inst} {
  variable clock_pins
  set id [$inst getId]
  if {![dict exists $clock_pins $id]} {
    return ""
  }
  set value [get_property [dict get $clock_pins $id] arrival_max_rise]
  if {![string is double -strict $value]} {
    return ""
  }
  return $value
}

proc scan_tail::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_tail::is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The clock port at the root of a clock pin's tree, through buffers,
# inverters and clock gates.
proc scan_tail::clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set drive [driver $net]
    if {$drive eq ""} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
    }
    set inst   [$drive getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Mean clock arrival of the core clock's port registers, found
# structurally from the top's ports.
proc scan_tail::mean {} {
  variable quiet
  set inputs {}
  set outputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set skip 0
    foreach pattern $quiet { if {[string match $pattern $name]} { set skip 1 } }
    if {!$skip} { lappend inputs $port }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set skip 0
    foreach pattern $quiet { if {[string match $pattern $name]} { set skip 1 } }
    if {!$skip} { lappend outputs $port }
  }
  set sum 0.0
  set count 0
  foreach cell [lsort -unique [concat \
      [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
      [get_fanin -to $outputs -startpoints_only -only_cells -flat]]] {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin eq ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[clock_root $iterm] ne "clk"} {
      continue
    }
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value]} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  if {$count == 0} {
    error "scan tail: no port register of the core clock has an arrival"
  }
  return [list [expr {$sum / $count}] $count]
}

# The chain's top flops from its end backwards, the last flop first, up to
# count flops, stopping at anything but a scan flop on clk or a buffer.
# Each comes with the load on its QN net that carries the chain on (the
# next SI pin, a buffer's input or the port), as the walk saw it.
proc scan_tail::tail_flops {block chain count} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    error "scan tail: no port scan_out\[$chain\]"
  }
  set net [$port getNet]
  set onward $port
  set flops {}
  for {set step 0} {$step < 4 * $count && [llength $flops] < $count} {incr step} {
    set drive [driver $net]
    if {$drive eq ""} {
      break
    }
    set inst [$drive getInst]
    if {[is_buffer $inst]} {
      set onward [$inst findITerm A]
      set net [$onward getNet]
      continue
    }
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] || [[$drive getMTerm] getName] ne "QN"} {
      break
    }
    if {[clock_root [$inst findITerm CLK]] ne "clk"} {
      break
    }
    lappend flops [list $inst $onward]
    set onward [$inst findITerm SI]
    set net [$onward getNet]
  }
  return $flops
}

# Move a flop to the end of the chain, after the last one. Each entry is a
# flop and its onward load.
proc scan_tail::move_to_end {entry last_entry} {
  lassign $entry flop onward
  lassign $last_entry last exit
  set in_net  [[$flop findITerm SI] getNet]
  set out_net [[$flop findITerm QN] getNet]
  # Join the flop's neighbours.
  if {[string match *dbBTerm* $onward]} {
    error "scan tail: [$flop getName] is the last flop already"
  }
  $onward disconnect
  $onward connect $in_net
  # The flop goes behind the old last flop, and drives the way out.
  set tail_net [[$last findITerm QN] getNet]
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $tail_net
  $exit disconnect
  $exit connect $out_net
}

proc scan_tail::run {block chain_count} {
  variable limit
  variable gain
  variable reach
  variable clock_pins
  set dbu [$block getDbUnitsPerMicron]
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && $iterm ne ""} {
      dict set clock_pins [[$iterm getInst] getId] $pin
    }
  }
  lassign [mean] mean count
  puts [format "Scan tail: mean clock arrival %.1f ps over %d port registers of clk" $mean $count]
  set moved 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [tail_flops $block $chain $reach]
    if {![llength $flops]} {
      puts "Scan tail: chain $chain does not end on a scan flop of clk"
      continue
    }
    set last_entry [lindex $flops 0]
    set last [lindex $last_entry 0]
    set last_arrival [arrival $last]
    if {$last_arrival eq ""} {
      error "scan tail: no clock arrival at [$last getName]"
    }
    set offset [expr {$last_arrival - $mean}]
    if {abs($offset) <= $limit} {
      puts [format "Scan tail: chain %d ends on %s, %+.1f ps from the mean" $chain [$last getName] $offset]
      continue
    }
    # Nearest the mean first, with 1 ps for every 10 um from the last flop
    # so that the scan wire stays short.
    lassign [$last getLocation] lx ly
    set best ""
    set best_offset $offset
    set best_cost ""
    foreach entry [lrange $flops 1 end] {
      set flop [lindex $entry 0]
      if {[string match *stage_first* [$flop getName]]} {
        continue
      }
      set value [arrival $flop]
      if {$value eq "" || abs($value - $mean) + $gain > abs($offset)} {
        continue
      }
      lassign [$flop getLocation] fx fy
      set cost [expr {abs($value - $mean) + 0.1 * (abs($fx - $lx) + abs($fy - $ly)) / $dbu}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $entry
        set best_cost $cost
        set best_offset [expr {$value - $mean}]
      }
    }
    if {$best eq ""} {
      puts [format "Scan tail: chain %d ends on %s, %+.1f ps from the mean, with no nearer flop among its last %d" \
        $chain [$last getName] $offset [llength $flops]]
      continue
    }
    move_to_end $best $last_entry
    incr moved
    lassign [[lindex $best 0] getLocation] bx by
    puts [format "Scan tail: chain %d ends on %s (%+.1f ps, %.1f um from the old end) instead of %s (%+.1f ps)" \
      $chain [[lindex $best 0] getName] $best_offset [expr {(abs($bx - $lx) + abs($by - $ly)) / double($dbu)}] [$last getName] $offset]
  }
  puts "Scan tail: $moved chains end on another flop"
  estimate_parasitics -placement
  return $moved
}
