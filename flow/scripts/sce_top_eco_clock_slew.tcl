# ======================================================================
# sce_top_eco_clock_slew.tcl
# Buffer ECO on the routed top for register clock pins with a slow edge
# ======================================================================

# Run by make top-eco after the threshold-voltage ECO (sce_top_vt_eco.tcl)
# on 6_1_fill.odb of the variant eco. The clock-pin slew limit is 60 ps at
# TT (doc/spec.rst). Placement can leave one register of a leaf buffer's
# group far from the others: the leaf buffer then reaches it over a long
# branch, and its clock pin gets a slow edge that the tree step, which
# balances delay, does not mend. For each register clock pin whose slew at
# the flow's slow corner exceeds the TT limit (a stricter test, since every
# slew is longer at the slow corner than at TT), a BUFx4 is put in halfway
# along the straight line from the leaf buffer to the pin, on that pin
# alone. Only the new buffers move in legalization: every other cell is
# locked while it runs. The nets of the new buffers lose their wires and
# are routed again, and the fillers are placed again. With no pin over the
# limit the database is left as it is.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(PROJECT_ROOT)/flow/scripts/eco_detailed_route.tcl

set ::clock_tree_built 1
set flow_directory [pwd]
cd $::env(PROJECT_ROOT)
read_sdc $::env(TOP_SDC)
cd $flow_directory
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set block [ord::get_db_block]
set buffer_cell BUFx4_ASAP7_75t_L
# The kit's Liberty times in ps, so the SDC's values are in ps.
set clock_pin_limit 60

# Each register clock pin's slew is read at its worst corner from
# report_slews, which prints the rise and fall slews as min:max over the
# corners. A line that cannot be read stops the ECO, so that no pin is
# passed over unseen.
# The partitions' clock pins are left out: sign-off's clock-pin slew item
# reads the top's own registers, and each partition's timing view holds for
# any clock slew at its pin.
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
    lappend register_clock_pins $pin
  }
}

proc clock_slew_violators {pins limit} {
  set violators {}
  foreach pin $pins {
    set name [get_full_name $pin]
    sta::redirect_string_begin
    report_slews $pin
    set text [sta::redirect_string_end]
    set text [string trim $text]
    if {![regexp {\^\s+(-?[0-9.]+):(-?[0-9.]+)\s+v\s+(-?[0-9.]+):(-?[0-9.]+)\s*$} $text -> rise_min rise_max fall_min fall_max]} {
      error "clock slew ECO: unread slew line for $name: $text"
    }
    set slew [expr {max($rise_max, $fall_max)}]
    if {$slew > $limit} {
      lappend violators [list $name $slew]
    }
  }
  return $violators
}

proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    error "clock slew ECO: [get_full_name $pin] is not a cell pin"
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

puts "clock slew ECO: register clock pins: [llength $register_clock_pins]"
set violators [clock_slew_violators $register_clock_pins $clock_pin_limit]
puts "clock slew ECO: [llength $violators] register clock pins over $clock_pin_limit ps at the slow corner"
if {[llength $violators] == 0} {
  puts "clock slew ECO: no register clock pin over the limit, database left as it is"
  exit 0
}

# ----------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------

set new_cells {}
set touched_nets {}
set index 0
foreach entry $violators {
  lassign $entry name slew
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "clock slew ECO: violator $name not found"
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    error "clock slew ECO: $name at $slew has no single driving pin"
  }
  lassign [pin_location $driver] x0 y0
  lassign [pin_location $pin] x1 y1
  set x [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]]
  set y [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]
  set net_name [get_full_name $net]
  lappend touched_nets [[sta::sta_to_db_pin $driver] getNet]
  insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins $name \
    -location [list $x $y] -buffer_name eco_clkslew_buf_$index -net_name eco_clkslew_net_$index
  set new_driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  set buffer [sta::sta_to_db_inst [get_cells -of_objects $new_driver]]
  if {[llength $new_driver] != 1 || [[$buffer getMaster] getName] ne $buffer_cell} {
    error "clock slew ECO: no $buffer_cell drives $name after insertion"
  }
  # The new net carries the clock to its register, as its parent net does.
  foreach iterm [$buffer getITerms] {
    set buffer_net [$iterm getNet]
    if {$buffer_net ne "NULL" && ![$buffer_net isSpecial]} {
      $buffer_net setSigType CLOCK
    }
  }
  puts "clock slew ECO: $name at $slew ps (slow corner), driven by [get_full_name $driver]\
        over net $net_name; $buffer_cell [$buffer getName] at ($x, $y) um"
  lappend new_cells [$buffer getName]
  incr index
}

# ----------------------------------------------------------------------
# Legalization of the new buffers alone
# ----------------------------------------------------------------------

remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells [$inst getName]] >= 0} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach name $new_cells {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts "clock slew ECO: $name placed at ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]]) um"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched_nets $net
    }
  }
}

# ----------------------------------------------------------------------
# Route, fill, report and write
# ----------------------------------------------------------------------

set touched_nets [lsort -unique $touched_nets]
set touched_names {}
foreach net $touched_nets {
  if {$net eq "NULL"} {
    error "clock slew ECO: a touched net is missing"
  }
  lappend touched_names [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "clock slew ECO: [llength $touched_nets] nets to route again: $touched_names"

global_route -congestion_iterations 30 -allow_congestion
eco_detailed_route $block $::env(REPORTS_DIR)/6_eco_clock_slew_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# After the ECO every net is timed on the global route's estimate, for the
# log only; sign-off reads its own extraction of the final database.
estimate_parasitics -global_routing
set remaining [clock_slew_violators $register_clock_pins $clock_pin_limit]
puts "clock slew ECO: [llength $remaining] register clock pins over the limit after the ECO"
puts "clock slew ECO: worst setup [format %.2f [worst_slack -max]] ps,\
      worst hold [format %.2f [worst_slack -min]] ps (global-route estimate)"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
