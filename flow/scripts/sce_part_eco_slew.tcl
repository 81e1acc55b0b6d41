# ======================================================================
# sce_part_eco_slew.tcl
# Buffer ECO on the routed partition for pins still over the slew limit
# ======================================================================

# Runs after the threshold-voltage ECO (sce_part_vt_eco.tcl) on 6_1_fill.odb
# of the ECO variant. The placement step's repair can leave a small buffer
# beside its driver that drives a long wire to its one load; the routed
# wire then brings the load pin over the 320 ps slew limit at SS, and a
# faster flavour of the driver is not always enough. For each pin still
# over the limit, a buffer is put in halfway along the straight line from
# the driver to the pin, on the pin alone. Only the new buffers move in
# legalization: every other cell is locked while it runs. The nets of the
# new buffers lose their wires and are routed again, and the fillers are
# placed again. With no pin over the limit the database is left as it is.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(PROJECT_ROOT)/flow/scripts/eco_detailed_route.tcl

set ::clock_tree_built 1
set flow_directory [pwd]
cd $::env(PROJECT_ROOT)
read_sdc $::env(PART_SDC)
cd $flow_directory
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set block [ord::get_db_block]
set buffer_cell BUFx4_ASAP7_75t_L

# A violator line that cannot be read stops the ECO, so that no pin is
# passed over unseen.
proc slew_violators {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set violators {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)\s*$} $line -> pin limit slew slack]} {
      lappend violators [list $pin $slew $slack]
    } elseif {[string match "*VIOLATED*" $line]} {
      error "slew ECO: unread slew violator line: $line"
    }
  }
  return $violators
}

proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    error "slew ECO: [get_full_name $pin] is not a cell pin"
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set violators [slew_violators]
if {[llength $violators] == 0} {
  puts "slew ECO: no pin over the slew limit, database left as it is"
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
    error "slew ECO: violator $name not found"
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    error "slew ECO: $name at $slew ps has no single driving pin"
  }
  lassign [pin_location $driver] x0 y0
  lassign [pin_location $pin] x1 y1
  set x [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]]
  set y [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]
  set net_name [get_full_name $net]
  lappend touched_nets $net_name
  insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins $name \
    -location [list $x $y] -buffer_name eco_slew_buf_$index -net_name eco_slew_net_$index
  # The buffer takes the hierarchy of the net, so its name is read back
  # from the pin's new driver.
  set new_driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  set buffer [sta::sta_to_db_inst [get_cells -of_objects $new_driver]]
  if {[llength $new_driver] != 1 || [[$buffer getMaster] getName] ne $buffer_cell} {
    error "slew ECO: no $buffer_cell drives $name after insertion"
  }
  puts "slew ECO: $name at $slew ps, driven by [get_full_name $driver] over net $net_name;\
        $buffer_cell [$buffer getName] at ($x, $y) um"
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
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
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
  puts "slew ECO: $name placed at ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]]) um"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched_nets [$net getName]
    }
  }
}

# ----------------------------------------------------------------------
# Route, fill and write
# ----------------------------------------------------------------------

set touched_nets [lsort -unique $touched_nets]
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "slew ECO: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "slew ECO: [llength $touched_nets] nets to route again: $touched_nets"

global_route -congestion_iterations 30 -allow_congestion
eco_detailed_route $block $::env(REPORTS_DIR)/6_eco_slew_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
