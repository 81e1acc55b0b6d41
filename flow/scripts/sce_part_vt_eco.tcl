# ======================================================================
# sce_part_vt_eco.tcl
# Setup and hold ECO on the routed partition by threshold-voltage swaps alone
# ======================================================================

# Reads the routed partition (6_1_fill.odb of the ECO variant, copied from
# the routed base with its SPEF), swaps cells on paths that keep less than
# the hold target to a slower flavour of the same cell (SL to L to R), and
# cells on paths that miss setup at the slow corner, and the drivers of
# pins over the slew limit, to a faster one (R to L to SL).
# ASAP7's flavours of a cell share one footprint and one set of pin
# shapes, so no wire moves and the routed database stays clean; only the
# GDS is written again.
#
# Why: with the HB delay cells freed for hold repair in the tree step
# (sce_part_cts_repair.tcl), hold cells on the SRAM write-data paths read
# as fast enough on placement and global-route parasitics, but after
# routing two HB4xp67 cells in series took 342 ps at SS on
# u_seq/bank_write_fold[1] to u_bank_a_hi/u_sram, and the flow's final
# report read setup -64.6 ps (run 023).
#
# Each swap is kept only if the path's slack improves and the worst hold
# slack stays at or above hold_floor (or where it started, if lower);
# otherwise it is undone. Cells of the clock network, flops and macros are never swapped.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set ::clock_tree_built 1
set flow_directory [pwd]
cd $::env(PROJECT_ROOT)
read_sdc $::env(PART_SDC)
cd $flow_directory
set_propagated_clock [all_clocks]
# The SPEF is read for each corner (CORNERS = slow fast), as one read
# leaves the fast corner's hold off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set setup_target 5.0
set hold_floor   4.0
set max_rounds   400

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

proc slower_master {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master_name -> stem flavour]} {
    set next [expr {$flavour eq "SL" ? "L" : "R"}]
    set master [[ord::get_db] findMaster ${stem}${next}]
    if {$master ne "NULL"} {
      return $master
    }
  }
  return ""
}

proc worst_setup {} {
  return [worst_slack -max]
}

proc worst_hold {} {
  return [worst_slack -min]
}

proc path_slack {endpoint} {
  set path [lindex [find_timing_paths -to $endpoint -path_delay max] 0]
  return [get_property $path slack]
}

proc path_hold_slack {endpoint} {
  set path [lindex [find_timing_paths -to $endpoint -path_delay min] 0]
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

puts "VT ECO: start, setup [format %.2f [worst_setup]] ps, hold [format %.2f [worst_hold]] ps"
report_tns

# ----------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------

# A path that misses hold, or keeps less than hold_target, takes a slower
# flavour of one of its data cells (SL to L to R), on the same footprint,
# so no wire moves. Why: with the SRAM strip's pinless ends obstructed in
# the run-time abstract (PART_SRAM_STRIP_ENDS), the routed partition of
# run 032 missed hold at FF by 0.65 ps on bist_pattern[1] to
# u_io/bist_pattern_q[1], an input that the tree step had already given
# the flow's 20 ps input hold margin; the route, not the tree, took it.
# A buffer added on the routed database would need a new route, while a
# slower flavour adds delay where the cell stands. Each swap is kept only
# if the path's hold slack rises and the worst setup slack stays at or
# above the setup target (or where it started, if lower).
set hold_target 2.0

proc repair_hold_by_vt {hold_target setup_floor max_rounds} {
  set swapped 0
  set refused 0
  set skipped {}
  for {set round 0} {$round < $max_rounds} {incr round} {
    set target ""
    foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
                    -slack_max $hold_target -sort_by_slack] {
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
    set accepted 0
    foreach entry [path_cells $target] {
      lassign $entry cell inst
      set old_master [$inst getMaster]
      set new_master [slower_master [$old_master getName]]
      if {$new_master eq ""} {
        continue
      }
      replace_cell $cell [lindex [get_lib_cells */[$new_master getName]] 0]
      set after [path_hold_slack $endpoint]
      if {$after > $before && [worst_setup] >= $setup_floor} {
        incr swapped
        set accepted 1
        puts "VT ECO: [$inst getName] [$old_master getName] to [$new_master getName] for hold,\
              [get_full_name $endpoint] [format %.2f $before] to [format %.2f $after] ps"
        break
      }
      replace_cell $cell [lindex [get_lib_cells */[$old_master getName]] 0]
      incr refused
    }
    if {!$accepted} {
      lappend skipped [get_full_name $endpoint]
      puts "VT ECO: [get_full_name $endpoint] at [format %.2f $before] ps hold, no swap accepted"
    }
  }
  puts "VT ECO: $swapped cells swapped for hold, $refused trials undone"
}

repair_hold_by_vt $hold_target [expr {min($setup_target, [worst_setup])}] $max_rounds

# ----------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------

# Hold may not fall below the floor, nor below where it stands now.
set hold_floor [expr {min($hold_floor, [worst_hold])}]

# One path at a time, found again after every change, since a swap
# invalidates the timing paths found before it. An endpoint whose cells
# give no accepted swap is passed over from then on.
proc repair_setup_by_vt {setup_target hold_floor max_rounds} {
  set swapped 0
  set refused 0
  set skipped {}
  for {set round 0} {$round < $max_rounds} {incr round} {
    set target ""
    foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                    -slack_max $setup_target -sort_by_slack] {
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

repair_setup_by_vt $setup_target $hold_floor $max_rounds

# ----------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------

# In run 027 one pin stayed over the 320 ps slew limit after routing
# (u_bank_a_lo/_0970_/A2, 325.5 ps at SS): a BUFx2 from placement repair
# drives it over 91 um of wire. The driver of each pin over the limit is
# given a faster flavour, which drives harder on the same footprint, if the
# pin's slew then falls and setup and hold stay where the repair above left
# them or above its targets. A violator line that cannot be read stops the
# ECO, so that no pin is passed over unseen.
proc slew_violators {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set violators {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)\s*$} $line -> pin limit slew slack]} {
      lappend violators [list $pin $slew $slack]
    } elseif {[string match "*VIOLATED*" $line]} {
      error "VT ECO: unread slew violator line: $line"
    }
  }
  return $violators
}

proc pin_slew {name} {
  foreach entry [slew_violators] {
    if {[lindex $entry 0] eq $name} {
      return [lindex $entry 1]
    }
  }
  return 0.0
}

proc repair_slew_by_vt {setup_floor hold_floor} {
  set swapped 0
  foreach entry [slew_violators] {
    lassign $entry name slew
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "VT ECO: slew violator $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      puts "VT ECO: $name at $slew ps has no single driving pin"
      continue
    }
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]
        || [regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} {
      puts "VT ECO: $name at $slew ps is driven by [$inst getName], which is not swapped"
      continue
    }
    # Up to two steps, R to L to SL
    for {set step 0} {$step < 2} {incr step} {
      set old_master [$inst getMaster]
      set new_master [faster_master [$old_master getName]]
      if {$new_master eq ""} {
        break
      }
      replace_cell $cell [lindex [get_lib_cells */[$new_master getName]] 0]
      set after [pin_slew $name]
      if {$after < $slew && [worst_setup] >= $setup_floor && [worst_hold] >= $hold_floor} {
        incr swapped
        puts "VT ECO: [$inst getName] [$old_master getName] to [$new_master getName],\
              slew at $name $slew to [expr {$after == 0.0 ? "within the limit" : "$after ps"}]"
        set slew $after
        if {$after == 0.0} {
          break
        }
      } else {
        replace_cell $cell [lindex [get_lib_cells */[$old_master getName]] 0]
        puts "VT ECO: [$inst getName] to [$new_master getName] undone (slew at $name $after ps)"
        break
      }
    }
  }
  puts "VT ECO: $swapped cells swapped for slew, [llength [slew_violators]] slew pins left"
}

repair_slew_by_vt [expr {min($setup_target, [worst_setup])}] $hold_floor

puts "VT ECO: end, setup [format %.2f [worst_setup]] ps, hold [format %.2f [worst_hold]] ps"
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
