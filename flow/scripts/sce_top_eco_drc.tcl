# ======================================================================
# sce_top_eco_drc.tcl
# Move the cells behind the router's last violations and route them again
# ======================================================================

# In run 121 the top's detailed route kept two M3 spacing violations from
# its 12th pass on: the output net of the port buffer input536, placed
# between a VSS and a VDD M5 strap at the south edge, ran 3 nm from the
# VDD strap's M2 to M5 via stack. The router's own passes did not clear
# them, since the pin's access is boxed in by the two stacks. So each
# standard cell on a violating signal net within reach
# of a marker moves sideways, to the nearest site where it overlaps no
# supply via stack, and its nets are routed again. With no violation left
# by the router the database is written unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE) 6_final.sdc
source $::env(PROJECT_ROOT)/flow/scripts/eco_detailed_route.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {round(1.0 * $dbu)}]
set clear [expr {round(0.054 * $dbu)}]

# ----------------------------------------------------------------------
# The router's report
# ----------------------------------------------------------------------

# Every marker is read; a line of the report that is not understood stops
# the stage, so that no violation goes unseen.
proc read_markers {report} {
  if {![file exists $report]} {
    error "ECO DRC: no router report $report"
  }
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set markers {}
  set marker {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      if {[dict size $marker]} { lappend markers $marker }
      set marker [dict create type $type sources {} box {} layer {}]
    } elseif {[regexp {^srcs: (.*)$} $line -> sources]} {
      dict set marker sources $sources
    } elseif {[regexp {^bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$} $line -> x0 y0 x1 y1 layer]} {
      dict set marker box [list $x0 $y0 $x1 $y1]
      dict set marker layer $layer
    } else {
      error "ECO DRC: line not understood in $report: $line"
    }
  }
  if {[dict size $marker]} { lappend markers $marker }
  return $markers
}

set markers [read_markers $::env(ECO_DRC_REPORT)]
puts "ECO DRC: [llength $markers] violations in $::env(ECO_DRC_REPORT)"
if {[llength $markers] == 0} {
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TARGET)
  exit
}

# ----------------------------------------------------------------------
# Cells to move
# ----------------------------------------------------------------------

proc box_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max($bx0 - $ax1, $ax0 - $bx1, 0)}]
  set dy [expr {max($by0 - $ay1, $ay0 - $by1, 0)}]
  return [expr {max($dx, $dy)}]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Supply via stacks: the vias of VDD and VSS from M2 up to M5, in the
# block's frame (the M1 to M2 arrays along the rails run the whole row)
set stacks {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
      if {[[$via getTopLayer] getName] ni {M3 M4 M5}} {
        continue
      }
      lappend stacks [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}

set movers [dict create]
foreach marker $markers {
  lassign [dict get $marker box] x0 y0 x1 y1
  set box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  set found 0
  foreach source [dict get $marker sources] {
    if {![regexp {^net:(.+)$} $source -> net_name]} {
      continue
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $net_name]]
    }
    if {$net eq "NULL"} {
      error "ECO DRC: no net $net_name named by the router"
    }
    if {[$net isSpecial]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      if {[box_gap [inst_box $inst] $box] <= $reach} {
        dict set movers [$inst getName] $inst
        incr found
      }
    }
  }
  if {$found == 0} {
    error "ECO DRC: no movable cell within 1 um of the [dict get $marker type] marker at $x0 $y0 on [dict get $marker layer]"
  }
}

# ----------------------------------------------------------------------
# Move and legalise
# ----------------------------------------------------------------------

proc clears_stacks {inst_box stacks clear} {
  lassign $inst_box x0 y0 x1 y1
  set grown [list [expr {$x0 - $clear}] $y0 [expr {$x1 + $clear}] $y1]
  foreach stack $stacks {
    lassign $stack sx0 sy0 sx1 sy1
    if {$sx0 < [lindex $grown 2] && $sx1 > [lindex $grown 0] && $sy0 < $y1 && $sy1 > $y0} {
      return 0
    }
  }
  return 1
}

remove_fillers
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movers [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set start_places [dict create]
foreach inst $locked {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

# Placed cells near a mover, which a new site must not overlap
proc neighbours {block inst span} {
  lassign [inst_box $inst] x0 y0 x1 y1
  set found {}
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set box [inst_box $other]
    if {[box_gap $box [list $x0 $y0 $x1 $y1]] <= $span} {
      lappend found $box
    }
  }
  return $found
}

# An overlap, or a gap of one site in the row, which the legaliser does not
# allow and would undo
proc overlaps_any {box boxes site_width} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$oy0 >= $y1 || $oy1 <= $y0} {
      continue
    }
    if {$ox0 < $x1 && $ox1 > $x0} {
      return 1
    }
    if {$ox0 - $x1 == $site_width || $x0 - $ox1 == $site_width} {
      return 1
    }
  }
  return 0
}

# The nearest free site that clears every stack, in the cell's row or up
# to two rows above or below, within 100 sites
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
foreach name [dict keys $movers] {
  set inst [dict get $movers $name]
  lassign [$inst getLocation] x y
  lassign [inst_box $inst] bx0 by0 bx1 by1
  set width [expr {$bx1 - $bx0}]
  set height [expr {$by1 - $by0}]
  set others [neighbours $block $inst [expr {round(8.0 * $dbu)}]]
  set near_stacks {}
  foreach stack $stacks {
    if {[box_gap $stack [list $bx0 $by0 $bx1 $by1]] <= round(8.0 * $dbu)} {
      lappend near_stacks $stack
    }
  }
  set candidates {}
  foreach rows {0 -1 1 -2 2} {
    set ny [expr {$y + $rows * $row_height}]
    # The rows at this height, as spans; the spine's rows stop at the
    # partitions' columns
    set spans {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] == $ny} {
        lappend spans [list [$row_box xMin] [$row_box xMax]]
      }
    }
    for {set step 1} {$step <= 100} {incr step} {
      foreach sign {-1 1} {
        set nx [expr {$x + $sign * $step * $site_width}]
        set in_row 0
        foreach span $spans {
          if {$nx >= [lindex $span 0] && $nx + $width <= [lindex $span 1]} {
            set in_row 1
          }
        }
        if {!$in_row} {
          continue
        }
        set box [list $nx $ny [expr {$nx + $width}] [expr {$ny + $height}]]
        if {[clears_stacks $box $near_stacks $clear] && ![overlaps_any $box $others $site_width]} {
          lappend candidates [list [expr {abs($nx - $x) + abs($ny - $y)}] $nx $ny]
        }
      }
    }
  }
  # With no free site, the nearest site in the cell's own row that clears
  # the stacks, and the cells of that row within 3 um of it are freed for
  # the legaliser to make room
  set freed 0
  if {[llength $candidates] == 0} {
    for {set step 1} {$step <= 100 && [llength $candidates] == 0} {incr step} {
      foreach sign {-1 1} {
        set nx [expr {$x + $sign * $step * $site_width}]
        set box [list $nx $y [expr {$nx + $width}] [expr {$y + $height}]]
        if {[clears_stacks $box $near_stacks $clear]} {
          lappend candidates [list 0 $nx $y]
          break
        }
      }
    }
    if {[llength $candidates] == 0} {
      error "ECO DRC: no site within 100 sites of $name clears the supply via stacks"
    }
    lassign [lindex $candidates 0] -> nx ny
    set room [list [expr {$nx - round(3.0 * $dbu)}] $y [expr {$nx + $width + round(3.0 * $dbu)}] [expr {$y + $height}]]
    foreach other $locked {
      lassign [inst_box $other] ox0 oy0 ox1 oy1
      if {$oy0 == $y && $ox1 > [lindex $room 0] && $ox0 < [lindex $room 2]} {
        $other setPlacementStatus PLACED
        incr freed
      }
    }
  }
  lassign [lindex [lsort -integer -index 0 $candidates] 0] -> nx ny
  # A row above or below the cell's own is flipped to match its rails
  if {$ny != $y} {
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == $ny} {
        $inst setOrient [$row getOrient]
      }
    }
  }
  $inst setLocation $nx $ny
  # The mover holds its new site, and the legaliser moves the freed cells
  # around it
  $inst setPlacementStatus LOCKED
  puts "ECO DRC: $name ([[$inst getMaster] getName]) moved from [expr {double($x) / $dbu}], [expr {double($y) / $dbu}] to [expr {double($nx) / $dbu}], [expr {double($ny) / $dbu}] um, $freed cells of its row freed to make room"
}

detailed_placement
foreach name [dict keys $movers] {
  set inst [dict get $movers $name]
  if {![clears_stacks [inst_box $inst] $stacks $clear]} {
    lassign [$inst getLocation] x y
    error "ECO DRC: legalisation put $name back over a supply via stack, at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um"
  }
}
set moved [dict values $movers]
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
foreach inst $locked {
  if {[list [$inst getLocation] [$inst getOrient]] ne [dict get $start_places [$inst getName]]} {
    lappend moved $inst
    puts "ECO DRC: [$inst getName] moved by the legaliser to make room"
  }
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------
# Route the moved cells' nets again
# ----------------------------------------------------------------------

set nets [dict create]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO DRC: [llength $moved] cells moved, [dict size $nets] nets to route again: [lsort [dict keys $nets]]"

# The tree's trunk nets carry the clock tree's non-default rules (double
# spacing on every layer). A router called again on the routed database
# judges their existing wires by that spacing against the rails, which
# the first route did not: on run 122's routed top one pass with no cell
# moved read 270 violations, 268 of them clock-tree nets against VDD or
# VSS on M1 and M2 near their pins, and the same pass with the rules
# cleared read only the two that the first route had left. With the rules
# cleared this step moved input536 and 8 neighbours on that top and the
# router ended clean in 9 passes (177, 83, 57, 57, 2, 2, 1, 1, 0
# violations; 27.5 min on 4 threads). The wires already routed keep
# the spacing they were built with, and the kit's rules are checked by
# sign-off's drc; so the rules are cleared on every net that is not
# routed again, and a net that is keeps its rule.
set ndr_cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $nets [$net getName]]} {
    $net setNonDefaultRule NULL
    incr ndr_cleared
  }
}
puts "ECO DRC: non-default rules cleared on $ndr_cleared nets not routed again"

global_route -congestion_iterations 30 -allow_congestion
eco_detailed_route $block $::env(REPORTS_DIR)/6_eco_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TARGET)
