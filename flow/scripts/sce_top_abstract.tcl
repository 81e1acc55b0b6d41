# ======================================================================
# sce_top_abstract.tcl
# Partition abstract and timing view for one corner
# ======================================================================

set corner       $::env(ABSTRACT_CORNER)
set part_db      $::env(ABSTRACT_SOURCE_DB)
set abstract_dir $::env(ABSTRACT_DIR)

file mkdir $abstract_dir

# ----------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------

# Only one corner is loaded. With both in one session every view gets the
# slow corner's clock-to-output, which hides hold misses at the top.
set corner_libs [dict get {slow WC_NLDM_LIB_FILES typ TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]

source $::env(PLATFORM_TCL)
foreach lib [concat $::env($corner_libs) $::env(SRAM_LIB)] {
  read_liberty $lib
}
read_db $part_db

set block [ord::get_db_block]
if {[$block getName] ne "sce_part"} {
  error "$part_db holds [$block getName], not sce_part"
}

# ----------------------------------------------------------------------
# Clock and parasitics
# ----------------------------------------------------------------------

# The model is written from the clock alone. A driving cell on the inputs
# would be counted into every arc, and the top applies its own derates
# and uncertainty to the partition's arcs.
create_clock -name clk -period 937 [get_ports clk]
set_clock_latency -source 0 [get_clocks clk]

set stage [string index [file tail $part_db] 0]
set spef  [file rootname $part_db].spef

# The partition's own wire estimates, as its flow uses them (the clock on
# M5), and the global route where the database has one.
source $::env(FLOW_SCRIPTS)/sce_part_rc.tcl
if {$stage >= 6 && [file exists $spef]} {
  read_spef $spef
} elseif {$stage == 5 && [grt::have_routes]} {
  estimate_parasitics -global_routing
} elseif {$stage >= 3} {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
puts "Abstract of $part_db at stage $stage, corner $corner"

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

write_timing_model -library_name sce_part_$corner -cell_name sce_part \
  $abstract_dir/sce_part_$corner.lib

# The layout abstract is the same at every corner, so the slow session
# writes it.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/sce_part.lef
}

# ----------------------------------------------------------------------
# Supply pins in pieces
# ----------------------------------------------------------------------

# Sign-off feeds a block at the middle of each supply pin rectangle, so a
# 340 um M6 strap written as one rectangle takes the partition's current at
# one point. In the block it enters the strap at every via down to M5 or to
# an SRAM's bars. Each strap is written as abutting pieces of the same
# metal, cut halfway between those vias, so that the middle of each piece
# lies on one of them.
proc strap_vias {block net_name} {
  set vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
      if {[[$via getTopLayer] getName] eq "M6"} {
        lassign [$sbox getViaXY] x y
        lappend vias [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      }
    }
  }
  return $vias
}

proc strap_pieces {vias x_min y_min x_max y_max} {
  set columns {}
  foreach via $vias {
    lassign $via x y
    if {$y > $y_min && $y < $y_max && $x > $x_min && $x < $x_max} {
      lappend columns $x
    }
  }
  set columns [lsort -real -unique $columns]
  set cuts [list $x_min]
  for {set i 1} {$i < [llength $columns]} {incr i} {
    lappend cuts [format %.3f [expr {([lindex $columns $i-1] + [lindex $columns $i]) / 2.0}]]
  }
  lappend cuts $x_max
  set pieces {}
  for {set i 1} {$i < [llength $cuts]} {incr i} {
    if {[lindex $cuts $i] > [lindex $cuts $i-1]} {
      lappend pieces [list [lindex $cuts $i-1] $y_min [lindex $cuts $i] $y_max]
    }
  }
  return $pieces
}

if {$corner eq "slow"} {
  set lef_file [open $abstract_dir/sce_part.lef]
  set lines [split [read $lef_file] "\n"]
  close $lef_file
  set vias [dict create VDD [strap_vias $block VDD] VSS [strap_vias $block VSS]]
  set pin ""
  set layer ""
  set pieces_written 0
  set output {}
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    }
    if {[dict exists $vias $pin] && $layer eq "M6"
        && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x_min y_min x_max y_max]} {
      foreach piece [strap_pieces [dict get $vias $pin] $x_min $y_min $x_max $y_max] {
        lappend output "${indent}RECT  [join $piece { }] ;"
        incr pieces_written
      }
      continue
    }
    lappend output $line
  }
  set lef_file [open $abstract_dir/sce_part.lef w]
  puts -nonewline $lef_file [join $output "\n"]
  close $lef_file
  puts "Abstract: supply straps written as $pieces_written pieces"
}

# ----------------------------------------------------------------------
# Copy for the top's clock tree
# ----------------------------------------------------------------------

# The tree builder balances the top's registers to the partition's clock
# pin plus its max_clock_tree_path, which is the partition's latest sink
# (an SRAM clock pin, about 140 ps after the flops at the slow corner).
# The top's flow reads a copy whose clock tree paths give the mean latency
# of the partition's port registers instead, so that the top's registers
# meet the partition's port registers. Only the tree builder reads these
# values, and sign-off reads the view above.
set quiet_ports [get_ports {clk rst scan_en test_mode scan_in* scan_out*}]
set data_inputs  {}
set data_outputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $quiet_ports $port] < 0} { lappend data_inputs $port }
}
foreach port [all_outputs] {
  if {[lsearch -exact $quiet_ports $port] < 0} { lappend data_outputs $port }
}
set clock_pins {}
foreach path [find_timing_paths -from $data_inputs -path_delay max -unconstrained -group_path_count 5000 -endpoint_path_count 1] {
  set register [get_cells -quiet -of_objects [get_property $path endpoint]]
  if {$register ne ""} {
    lappend clock_pins {*}[get_pins -quiet [get_full_name $register]/CLK]
  }
}
foreach path [find_timing_paths -to $data_outputs -path_delay max -unconstrained -group_path_count 5000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if {[string match */CLK [get_full_name $start]]} {
    lappend clock_pins $start
  }
}
set arrival_sum 0.0
set arrival_count 0
foreach pin [lsort -unique $clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    set arrival_sum [expr {$arrival_sum + $arrival}]
    incr arrival_count
  }
}
if {$arrival_count == 0} {
  error "no clocked port register found for the tree builder's copy"
}
set port_latency [format %.5f [expr {$arrival_sum / $arrival_count}]]
puts "Port registers: $arrival_count, mean clock latency $port_latency ps at $corner"

set view [open $abstract_dir/sce_part_$corner.lib]
set text [read $view]
close $view
regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[0-9.]+(")} \
  $text "\\1$port_latency\\2" text
regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("[0-9.]+"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[0-9.]+(")} \
  $text "\\1$port_latency\\2" text
set copy [open $abstract_dir/sce_part_${corner}_tree.lib w]
puts -nonewline $copy $text
close $copy
