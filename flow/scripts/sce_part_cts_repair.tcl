# ======================================================================
# sce_part_cts_repair.tcl
# Join the SRAM clocks and repair timing after the tree
# ======================================================================

set block [ord::get_db_block]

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
# SRAM clock pins
# ----------------------------------------------------------------------

# No flop sits near the clock pins of the hi banks. Tapped from the nearest
# branch of the register tree, about 150 um away, the hi banks were clocked
# 160 ps after the registers' mean at the slow corner (run 024), and hold
# repair of their write data then put HB4 cells on paths that missed setup
# once routed. Each SRAM instead takes the branch whose own arrival, plus a
# BUFx12 every 40 um on a straight run to the pin and one beside it (40 ps
# a stage at the slow corner), comes closest to the registers' mean arrival.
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

proc net_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  set pin_name [string map {[ \\[ ] \\]} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  return [expr {[string is double -strict $arrival] ? $arrival : ""}]
}

proc net_source {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [centre $driver]
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set standoff  [ord::microns_to_dbu 2.5]
set span      [ord::microns_to_dbu 40.0]
set stage_delay 40.0
set centre_y  [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]

estimate_parasitics -placement
set arrival_sum 0.0
set arrival_count 0
foreach pin [get_pins -hierarchical */CLK] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    set arrival_sum [expr {$arrival_sum + $arrival}]
    incr arrival_count
  }
}
set register_arrival [expr {$arrival_sum / $arrival_count}]
puts "SRAM clock: registers' mean arrival [format %.1f $register_arrival] ps over $arrival_count clock pins"

foreach {inst net_name} $::sram_clock_nets {
  set clock_pin [$inst findITerm clk]
  lassign [centre $clock_pin] pin_x pin_y
  set tap ""
  set tap_error ""
  foreach net [concat [list [$block findNet $net_name]] [branch_nets [$block findNet $net_name]]] {
    set arrival [net_arrival $net]
    if {$arrival eq "" || [string match clknet_sram_* [$net getName]]} {
      continue
    }
    lassign [net_source $net] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set repeaters [expr {$distance / $span}]
    set estimate [expr {$arrival + ($repeaters + 1) * $stage_delay}]
    set error [expr {abs($estimate - $register_arrival)}]
    if {$tap eq "" || $error < $tap_error} {
      set tap $net
      set tap_error $error
      set tap_repeaters $repeaters
      set tap_x $x
      set tap_y $y
      set tap_estimate $estimate
    }
  }
  if {$tap eq ""} {
    error "no branch of $net_name to clock [$inst getName] from"
  }

  set bank [lindex [split [$inst getName] /] 0]
  set buffer_y [expr {$pin_y < $centre_y ? $pin_y + $standoff : $pin_y - $standoff}]
  set source $tap
  for {set i 1} {$i <= $tap_repeaters} {incr i} {
    set repeater [odb::dbInst_create $block $buffer_master clkbuf_sram_${bank}_$i]
    set fraction [expr {double($i) / ($tap_repeaters + 1)}]
    $repeater setLocation [expr {round($tap_x + $fraction * ($pin_x - $tap_x))}] \
                          [expr {round($tap_y + $fraction * ($buffer_y - $tap_y))}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $source
    set source [odb::dbNet_create $block clknet_sram_${bank}_$i]
    [$repeater findITerm Y] connect $source
  }
  set buffer [odb::dbInst_create $block $buffer_master ${bank}_sram_clock_buffer]
  $buffer setLocation $pin_x $buffer_y
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block ${bank}_sram_clock]
  $clock_pin connect $leaf
  [$buffer findITerm Y] connect $leaf
  [$buffer findITerm A] connect $source
  puts "SRAM clock: [$inst getName] from [$tap getName] with $tap_repeaters repeaters, estimate [format %.1f $tap_estimate] ps"
}
global_connect
estimate_parasitics -placement
foreach {inst net_name} $::sram_clock_nets {
  set pin_name [string map {[ \\[ ] \\]} "[$inst getName]/clk"]
  puts "SRAM clock: [$inst getName] arrives at [format %.1f [get_property [get_pins $pin_name] arrival_max_rise]] ps"
}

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
# Room beside the clock buffers
# ----------------------------------------------------------------------

# In run 022 the worst IR drop (4.93 mV VDD, 0.704% against 0.8%) and the
# next ones lay on the M1 rails under clock buffers that legalization had
# packed side by side (clkbuf_1_1_0_clk_regs, clkload2 and
# clkbuf_2_3__f_clk_regs within 1 um on the top row, and
# clkbuf_3_3_0_u_gfmul/gated_clk); run 021 read 0.844% at the same spot.
# The rails reach an M5 strap only every 5.4 um, so each tree buffer keeps
# half its width free on either side for the legalizations of this step,
# and the tree's current spreads along the rail. Buffers within 20 um of
# the west edge are left out, since the input registers, their gated
# clock's tree and their hold cells fill the rows there. (With every tree
# buffer padded, run 023's third start overflowed in global routing at
# x 5 to 7 um, y 0 to 10 um; with this band left out it still did, and
# the cause was the hold buffers, below.)
set padded_buffers {}
set west_band [ord::microns_to_dbu 20.0]
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_|_sram_clock_buffer$} [$inst getName]]
      && ([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2 > $west_band} {
    lappend padded_buffers [$inst getName]
  }
}
set_placement_padding -instances [get_cells $padded_buffers] -left 8 -right 8
puts "Clock buffers padded: [llength $padded_buffers]"

# ----------------------------------------------------------------------
# Trunk buffers beside the M5 straps
# ----------------------------------------------------------------------

# A trunk buffer carries the current of the tree below it, and the M1 and
# M2 rails under it reach an M5 strap only every 5.4 um. In runs 021 to
# 024 the worst IR drop lay under two trunk buffers stacked in the top two
# rows, which share the rail between them. Each buffer that drives another
# tree buffer is moved beside the nearest pair of M5
# supply straps, at least four rows from the core's edge, and never onto
# the rows next to another trunk buffer. The straps are read from the grid.
proc tree_cell {inst} {
  return [regexp {^(BUF|INV|CLKBUF|HB|ICG)} [[$inst getMaster] getName]]
}

proc trunk_buffers {block} {
  set pending {}
  foreach port_name {clk pclk} {
    set port [$block findBTerm $port_name]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      lappend pending [$port getNet]
    }
  }
  set seen [dict create]
  set trunks {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    set feeds_tree 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![tree_cell $inst]} {
        continue
      }
      if {[regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} {
        set feeds_tree 1
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$feeds_tree && $driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      lappend trunks [$driver getInst]
    }
  }
  return $trunks
}

proc strap_columns {block net_name layer_name} {
  set columns {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend columns [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
    }
  }
  return $columns
}

proc nearest_column {columns x y} {
  set best ""
  foreach column $columns {
    lassign $column column_x y_min y_max
    if {$y < $y_min || $y > $y_max} {
      continue
    }
    if {$best eq "" || abs($column_x - $x) < abs($best - $x)} {
      set best $column_x
    }
  }
  return $best
}

proc row_at {block x_min x_max y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x_min && [$box xMax] >= $x_max} {
      return $row
    }
  }
  return ""
}

set power_columns  [strap_columns $block VDD M5]
set ground_columns [strap_columns $block VSS M5]
set core           [$block getCoreArea]
set row_height     [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width     [[[lindex [$block getRows] 0] getSite] getWidth]
set lowest_row     [expr {[$core yMin] + 4 * $row_height}]
set highest_row    [expr {[$core yMax] - 5 * $row_height}]
set column_reach   [ord::microns_to_dbu 6.0]
set trunk_places   {}
set trunk_insts    {}
set trunk_moved    0
set trunk_kept     0

foreach inst [trunk_buffers $block] {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set y [expr {min(max($y, $lowest_row), $highest_row)}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  set power_x [nearest_column $power_columns [expr {$x + $width / 2}] $y]
  if {$power_x eq "" || abs($power_x - $x - $width / 2) > $column_reach} {
    incr trunk_kept
    continue
  }
  set ground_x [nearest_column $ground_columns $power_x $y]
  if {$ground_x eq "" || abs($ground_x - $power_x) > $column_reach / 10} {
    set ground_x $power_x
  }
  set centre [expr {($power_x + $ground_x) / 2}]
  set target_x [expr {$centre - $width / 2}]
  set target_x [expr {[$core xMin] + round(double($target_x - [$core xMin]) / $site_width) * $site_width}]

  set placed 0
  foreach step {0 2 -2 4 -4 6 -6 8 -8} {
    set target_y [expr {$y + $step * $row_height}]
    if {$target_y < $lowest_row || $target_y > $highest_row} {
      continue
    }
    set clash 0
    foreach place $trunk_places {
      lassign $place other_x other_y other_width
      if {abs($other_y - $target_y) <= $row_height
          && $other_x < $target_x + $width + 4 * $site_width
          && $target_x < $other_x + $other_width + 4 * $site_width} {
        set clash 1
        break
      }
    }
    if {$clash || [row_at $block $target_x [expr {$target_x + $width}] $target_y] eq ""} {
      continue
    }
    set orient [[row_at $block $target_x [expr {$target_x + $width}] $target_y] getOrient]
    $inst setOrient $orient
    $inst setLocation $target_x $target_y
    $inst setPlacementStatus FIRM
    lappend trunk_places [list $target_x $target_y $width]
    lappend trunk_insts $inst
    incr trunk_moved
    set placed 1
    break
  }
  if {!$placed} {
    incr trunk_kept
  }
}
puts "Trunk buffers: $trunk_moved beside M5 straps, $trunk_kept left where the tree put them"
detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------
# Clock sinks far from their leaf
# ----------------------------------------------------------------------

# Legalization after the tree left a few flops tens of um from the buffer
# of their leaf net (flow/scripts/clock_far_sinks.tcl).
source $::env(FLOW_SCRIPTS)/clock_far_sinks.tcl

move_far_sinks $block

# ----------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------

# The HB delay cells, which the platform bars, are freed for this repair
# only, as at the top. With buffers alone, hold repair of the ld_data
# inputs put 440 buffers into the input registers' corner (x < 8 um,
# y < 10 um, 91% of its area taken), and in run 023's third and fourth
# starts the global route overflowed there and did not converge (about 150
# overflows after 90 iterations). With the HB cells the step took 2,792
# hold cells in place of 7,356, and the global route had no overflow.
# The port buffers and the placement repairs keep plain buffers.
unset_dont_use [get_lib_cells {HB1xp67* HB2xp67* HB3xp67* HB4xp67*}]

estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

# Legalization after the repair can carry a flop away from its leaf again.
move_far_sinks $block
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Port registers off the mean clock arrival
# ----------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/sce_part_port_skew.tcl

report_worst_slack -max
report_worst_slack -min
report_tns
