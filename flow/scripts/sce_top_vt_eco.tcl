# ======================================================================
# sce_top_vt_eco.tcl
# Setup ECO on the routed top by threshold-voltage swaps alone
# ======================================================================

# Run by make top-eco on the top with its mesh straps (6_1_fill.odb of the
# variant eco), with the same method as the partition's
# sce_part_vt_eco.tcl: cells on paths that miss setup at the slow corner
# take a faster flavour of the same footprint (R to L to SL), so no wire
# moves, and a swap is kept only if its path improves and the worst hold
# slack stays at hold_floor or where it started, if lower. Clock-network
# cells, flops and macros are never swapped.
#
# Why: in run 115 hold was repaired to 20 ps, and an HB4xp67 (R) hold cell
# on u_dist/width_q[2], whose fan-out of about 500 row_load_data registers
# runs through a buffer tree, left setup at -75.9 ps at SS in func mode
# (flow timing with scan_en and test_mode at 0).
#
# The flow's SDC leaves scan_en and test_mode free, so that one session
# times func and shift together; hold is judged so, for every mode at once.
# Paths from those two ports are not setup paths of any sign-off mode
# (each mode holds them constant), so setup is judged from every other
# startpoint.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# The written SDC keeps the port budgets' reference registers that the tree
# step chose on placement parasitics. Sign-off chooses them on the routed
# ones, and in run 118 that moved the AXI inputs' reference by about 32 ps:
# this script read +8.78 ps where sign-off read -23.5 ps from m_axi_rvalid.
# The project's SDC is read again once the SPEF is in, and the SPEF after
# it, since a load set by the SDC is timed wrongly until then.
set ::clock_tree_built 1
set flow_directory [pwd]
cd $::env(PROJECT_ROOT)
read_sdc $::env(TOP_SDC)
cd $flow_directory
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set setup_target 5.0
set hold_floor   4.0
set max_rounds   400

set quiet_inputs [get_ports {scan_en test_mode}]
set ::vt_from [concat [all_registers -clock_pins] [all_inputs]]
set ::vt_from [lsearch -all -inline -not -exact $::vt_from [lindex $quiet_inputs 0]]
set ::vt_from [lsearch -all -inline -not -exact $::vt_from [lindex $quiet_inputs 1]]

proc faster_master {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> stem flavour]} {
    set next [expr {$flavour eq "R" ? "L" : "SL"}]
    set master [[ord::get_db] findMaster ${stem}${next}]
    if {$master ne "NULL"} {
      return $master
    }
  }
  return ""
}

proc worst_setup {} {
  set path [lindex [find_timing_paths -from $::vt_from -path_delay max -sort_by_slack] 0]
  return [get_property $path slack]
}

proc worst_hold {} {
  return [worst_slack -min]
}

proc path_slack {endpoint} {
  set path [lindex [find_timing_paths -from $::vt_from -to $endpoint -path_delay max] 0]
  return [get_property $path slack]
}

# Cells on the data part of a path, in path order, each as its timing
# instance and database instance: no clock-network cell, flop or macro.
proc path_cells {path} {
  set cells {}
  set seen {}
  foreach point [get_property $path points] {
    set pin  [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      continue
    }
    if {[regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]
        || [regexp {_sram_clock_buffer$} [$inst getName]]} {
      continue
    }
    if {[lsearch -exact $seen $inst] < 0} {
      lappend seen $inst
      lappend cells [list $cell $inst]
    }
  }
  return $cells
}

# One path at a time, found again after every change, since a swap
# invalidates the timing paths found before it. An endpoint whose cells
# give no accepted swap is passed over from then on.
proc repair_setup_by_vt {setup_target hold_floor max_rounds} {
  set swapped 0
  set refused 0
  set skipped {}
  for {set round 0} {$round < $max_rounds} {incr round} {
    set target ""
    foreach path [find_timing_paths -from $::vt_from -path_delay max -group_path_count 500 \
                    -endpoint_path_count 1 -slack_max $setup_target -sort_by_slack] {
      if {[lsearch -exact $skipped [get_full_name [get_property $path endpoint]]] < 0} {
        set target $path
        break
      }
    }
    if {$target eq ""} {
      break
    }
    set endpoint [get_property $target endpoint]
    set before   [get_property $target slack]
    set cells    [path_cells $target]
    set accepted 0
    foreach entry $cells {
      lassign $entry cell inst
      set old_master [$inst getMaster]
      set new_master [faster_master [$old_master getName]]
      if {$new_master eq ""} {
        continue
      }
      replace_cell $cell [lindex [get_lib_cells */[$new_master getName]] 0]
      set after [path_slack $endpoint]
      if {$after > $before && [worst_hold] >= $hold_floor} {
        incr swapped
        set accepted 1
        puts "VT ECO: [$inst getName] [$old_master getName] to [$new_master getName],\
              [get_full_name $endpoint] [format %.2f $before] to [format %.2f $after] ps"
        break
      }
      replace_cell $cell [lindex [get_lib_cells */[$old_master getName]] 0]
      incr refused
    }
    if {!$accepted} {
      lappend skipped [get_full_name $endpoint]
      puts "VT ECO: [get_full_name $endpoint] at [format %.2f $before] ps, no swap accepted"
    }
  }
  puts "VT ECO: $swapped cells swapped, $refused trials undone"
}

puts "VT ECO: start, setup [format %.2f [worst_setup]] ps, hold [format %.2f [worst_hold]] ps"
set hold_floor [expr {min($hold_floor, [worst_hold])}]

repair_setup_by_vt $setup_target $hold_floor $max_rounds

puts "VT ECO: end, setup [format %.2f [worst_setup]] ps, hold [format %.2f [worst_hold]] ps"
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
