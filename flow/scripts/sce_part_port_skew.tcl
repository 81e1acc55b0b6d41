# ======================================================================
# sce_part_port_skew.tcl
# Port registers back to the mean clock arrival, on a trial global route
# ======================================================================

# Sourced at the end of the clock-tree step (sce_part_cts_repair.tcl).
# Sign-off holds each port register's clock arrival within 5% of the period
# of the mean over the port registers. The tree is balanced on placement
# estimates, and in run 018 the global route doubled the wire of one branch
# (clknet_2_2__leaf_clk_regs, 22 fF estimated at the tree, 47 fF routed),
# so the registers on the leaf at its far end came 96 ps after the mean at
# SS. Global-route parasitics already show it (+58 ps at 5_1_grt in run
# 018), so a trial global route is run here: each port register more than
# 20 ps off the mean moves to a leaf of the same root, within 40 um, whose
# arrival is nearest the mean. Timing is then repaired on placement
# parasitics as in the rest of the step, and the flow's global-route step
# routes and repairs again. (Done after the flow's own global route, in
# run 021, the repair that followed the moves stopped on EST-0104.)

set block [ord::get_db_block]
set skew_limit 20.0
# In run 027 (make signoff run 119) the moves were judged with the
# register's old wire and a reach of 40 um, and 13 port registers went to
# one leaf (clknet_leaf_13_clk_regs) whose buffer stood up to 38 um from
# them: once routed, that leaf's far clock pins read 67.7 ps of slew at TT
# (limit 60) and came about 50 ps after the port budget's reference, and
# three input paths into them missed hold by 6.2 ps at FF. Run 025, which
# passed, had moved four registers to one leaf. So the new leaf's buffer
# must stand within 20 um of the register, a leaf takes at most four moved
# registers, and a second trial route undoes every move that did not bring
# its register nearer the mean.
set reach      [ord::microns_to_dbu 20.0]
set leaf_cap   4

proc skew_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc skew_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    return ""
  }
  return $arrival
}

# Port registers: the registers in the fan-out of the data inputs and in
# the fan-in of the data outputs, found structurally. (A path search, as in
# run 021, found 287 of the 808 port registers that sign-off counts, and
# missed the one register that then stayed over the limit.) Clock, reset,
# scan and test ports are left out, as in sign-off's port budgets.
proc skew_port_clock_pins {} {
  set quiet_ports [get_ports {clk rst scan_en test_mode scan_in* scan_out*}]
  set data_inputs  {}
  set data_outputs {}
  foreach port [all_inputs] {
    if {[lsearch -exact $quiet_ports $port] < 0} { lappend data_inputs $port }
  }
  foreach port [all_outputs] {
    if {[lsearch -exact $quiet_ports $port] < 0} { lappend data_outputs $port }
  }
  set cells [concat \
    [get_fanout -from $data_inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to $data_outputs -startpoints_only -only_cells -flat]]
  set pins {}
  foreach cell $cells {
    lappend pins {*}[get_pins -quiet [get_full_name $cell]/CLK]
  }
  return [lsort -unique $pins]
}

proc skew_mean {pins} {
  set sum 0.0
  set count 0
  set worst 0.0
  foreach pin $pins {
    set arrival [skew_arrival $pin]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "port skew: no clocked port register found"
  }
  set mean [expr {$sum / $count}]
  foreach pin $pins {
    set arrival [skew_arrival $pin]
    if {$arrival ne "" && abs($arrival - $mean) > $worst} {
      set worst [expr {abs($arrival - $mean)}]
    }
  }
  return [list $count $mean $worst]
}

# The trial takes the flow's congestion iterations (GLOBAL_ROUTE_ARGS is
# not set in this step), and a trial left with overflow is still read for
# clock arrivals (the flow's global-route step routes again). Without
# -allow_congestion, a start of run 023 on the earlier build machine
# stopped here on GRT-0116 after about 25 minutes.
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
set port_clock_pins [skew_port_clock_pins]
lassign [skew_mean $port_clock_pins] count mean worst
puts "Port skew: $count port registers, mean clock arrival [format %.1f $mean] ps,\
      worst [format %.1f $worst] ps off it"

# Each leaf's arrival is that of its buffer's output.
set leaf_arrival [dict create]
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> root]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver_pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$driver_pin eq ""} {
      continue
    }
    set arrival [skew_arrival $driver_pin]
    if {$arrival ne ""} {
      dict set leaf_arrival [$net getName] [list $root $arrival {*}[skew_centre [[$iterm getInst] getBBox]]]
    }
  }
}

set moved 0
set moves {}
set taken [dict create]
foreach pin $port_clock_pins {
  set arrival [skew_arrival $pin]
  if {$arrival eq "" || abs($arrival - $mean) <= $skew_limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net   [$iterm getNet]
  if {![dict exists $leaf_arrival [$net getName]]} {
    puts "Port skew: [get_full_name $pin] at [format %.1f $arrival] ps is not on a leaf net"
    continue
  }
  lassign [dict get $leaf_arrival [$net getName]] root driver_arrival
  set wire [expr {$arrival - $driver_arrival}]
  lassign [skew_centre [[$iterm getInst] getBBox]] x y
  set best ""
  set best_error [expr {abs($arrival - $mean)}]
  dict for {other entry} $leaf_arrival {
    lassign $entry other_root other_arrival other_x other_y
    if {$other_root ne $root || $other eq [$net getName]} {
      continue
    }
    if {[dict exists $taken $other] && [dict get $taken $other] >= $leaf_cap} {
      continue
    }
    if {abs($x - $other_x) + abs($y - $other_y) > $reach} {
      continue
    }
    set error [expr {abs($other_arrival + $wire - $mean)}]
    if {$error + 10.0 < $best_error} {
      set best $other
      set best_error $error
    }
  }
  if {$best eq ""} {
    puts "Port skew: [get_full_name $pin] at [format %.1f $arrival] ps has no better leaf within reach"
    continue
  }
  $iterm disconnect
  $iterm connect [$block findNet $best]
  dict incr taken $best
  lappend moves [list $pin $iterm [$net getName] $best $arrival]
  incr moved
  puts "Port skew: [get_full_name $pin] from [$net getName] at [format %.1f $arrival] ps to $best,\
        estimated [format %.1f $best_error] ps off the mean"
}
puts "Port skew: $moved port registers moved to another leaf"

# A second trial route reads each moved register where it now is. A move
# that left its register no nearer the mean is undone.
if {$moved > 0} {
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
  lassign [skew_mean $port_clock_pins] count mean_moved worst_moved
  puts "Port skew: after the moves, mean [format %.1f $mean_moved] ps, worst [format %.1f $worst_moved] ps off it"
  set undone 0
  foreach move $moves {
    lassign $move pin iterm from to before
    set after [skew_arrival $pin]
    if {$after eq "" || abs($after - $mean) >= abs($before - $mean)} {
      $iterm disconnect
      $iterm connect [$block findNet $from]
      incr undone
      puts "Port skew: [[$iterm getInst] getName] back to $from (on $to it read [expr {$after eq "" ? "no arrival" : [format %.1f $after]}] ps)"
    } else {
      puts "Port skew: [[$iterm getInst] getName] on $to reads [format %.1f $after] ps (was [format %.1f $before])"
    }
  }
  puts "Port skew: $undone of $moved moves undone"
}

# The moved registers' paths are timed again on placement parasitics and
# repaired, as after the tree.
estimate_parasitics -placement
if {$moved > 0} {
  repair_timing_helper
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}
