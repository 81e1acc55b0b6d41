# ======================================================================
# sce_part_cts_repair.tcl
# Join the SRAM clocks and repair timing after the tree
# ======================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------

# No flop sits near the clock pins of the hi banks, and a leaf net carried
# out to one gave 280 ps of wire delay and 640 ps of slew there. Each SRAM
# gets a buffer of its own beside its clock pin instead, driven from the
# nearest net of the register tree that feeds a buffer. The hi banks still
# tap a leaf net about 150 um away and are clocked about 110 ps late.
proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_tree_buffer {inst} {
  return [regexp {^(BUF|INV|CLKBUF|HB)} [[$inst getMaster] getName]]
}

proc branch_nets {root} {
  set branches {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set feeds_buffer 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_tree_buffer [$iterm getInst]]} {
        set feeds_buffer 1
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$feeds_buffer} {
      lappend branches $net
    }
  }
  return $branches
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set standoff [ord::microns_to_dbu 2.5]
set centre_y [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]

foreach {inst net_name} $::sram_clock_nets {
  set clock_pin [$inst findITerm clk]
  lassign [centre $clock_pin] pin_x pin_y
  set tap ""
  set tap_distance ""
  foreach net [branch_nets [$block findNet $net_name]] {
    foreach iterm [$net getITerms] {
      lassign [centre $iterm] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$tap eq "" || $distance < $tap_distance} {
        set tap $net
        set tap_distance $distance
      }
    }
  }
  if {$tap eq ""} {
    error "no branch of $net_name to clock [$inst getName] from"
  }

  set bank [lindex [split [$inst getName] /] 0]
  set buffer [odb::dbInst_create $block $buffer_master ${bank}_sram_clock_buffer]
  set y [expr {$pin_y < $centre_y ? $pin_y + $standoff : $pin_y - $standoff}]
  $buffer setLocation $pin_x $y
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block ${bank}_sram_clock]
  $clock_pin connect $leaf
  [$buffer findITerm Y] connect $leaf
  [$buffer findITerm A] connect $tap
  puts "SRAM clock: [$inst getName] by [$buffer getName] from [$tap getName], tap [ord::dbu_to_microns $tap_distance] um away"
}
global_connect

# ----------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------

# Port budgets count from the mean clock arrival once the tree exists, so
# the SDC is read again. The flow has dropped SDC_FILE by now.
set ::clock_tree_built 1
set flow_directory [pwd]
cd $::env(PROJECT_ROOT)
read_sdc $::env(PART_SDC)
cd $flow_directory
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Scan-out port buffers
# ----------------------------------------------------------------------

# Stitching hands each scan_out port the chain's last flop, which the
# flow's port buffering never saw because the RTL ties the port low
# (sign-off's port_buffers item in run 014). The resizer needs parasitics
# that agree with the edits above.
estimate_parasitics -placement
for {set chain 0} {$chain < 4} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set box  [[lindex [$port getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr {[$box xMax] + [ord::microns_to_dbu 3.0]}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [[$port getNet] getName]] \
    -location [list $x $y] -buffer_name scan_out_${chain}_buffer
}

# ----------------------------------------------------------------------
# Clock sinks far from their leaf
# ----------------------------------------------------------------------

# Legalization after the tree left a few flops tens of um from the buffer
# of their leaf net. In run 014 their clock pins then had over 60 ps of
# slew, or came 90 ps after the other port registers. Each such flop moves
# to the nearest leaf of the same root, which keeps it behind the same
# clock gate.
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc move_far_sinks {block} {
  set leaves [dict create]
  foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> root]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend leaves $root [list $net {*}[box_centre [[$iterm getInst] getBBox]]]
      }
    }
  }
  set far_limit  [ord::microns_to_dbu 15.0]
  set min_saving [ord::microns_to_dbu 5.0]
  set moved 0
  dict for {root candidates} $leaves {
    foreach candidate $candidates {
      lassign $candidate net driver_x driver_y
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "CLK" || ![string match *DF* [[$inst getMaster] getName]]} {
          continue
        }
        lassign [box_centre [$inst getBBox]] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance <= $far_limit} {
          continue
        }
        set best $net
        set best_distance $distance
        foreach other $candidates {
          lassign $other other_net other_x other_y
          set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
          if {$other_distance + $min_saving < $best_distance} {
            set best $other_net
            set best_distance $other_distance
          }
        }
        if {$best ne $net} {
          $iterm disconnect
          $iterm connect $best
          incr moved
          puts "Clock sink: [$inst getName] from [$net getName] to [$best getName],\
                [ord::dbu_to_microns $distance] um to [ord::dbu_to_microns $best_distance] um"
        }
      }
    }
  }
  puts "Clock sinks: $moved clock pins moved to a nearer leaf"
}

move_far_sinks $block

# ----------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

# Legalization after the repair can carry a flop away from its leaf again.
move_far_sinks $block
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
