# ======================================================================
# sce_part_pdn_vias.tcl
# SRAM grid vias with legal M4 enclosures
# ======================================================================

# The SRAM grid lands its M4-M5 via arrays on the turned SRAMs' M4 bars,
# and pdngen sizes each M4 enclosure to the M6 strap above it (0.288 um).
# M4.W.3 forbids a vertical extent that is an even multiple of 24 nm, so
# the enclosure is legal only where it merges into the SRAM's bar, and the
# top, which reads the SRAMs without layout, flagged every one. Each such
# via is replaced by a twin whose M4 enclosure is 24 nm shorter, which
# still covers its cuts.
set block [ord::get_db_block]
set min_width 24

proc vertical_extent {via layer_name} {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq $layer_name} {
      return [expr {[$box yMax] - [$box yMin]}]
    }
  }
  return 0
}

set twins [dict create]
foreach via [$block getVias] {
  set extent [vertical_extent $via M4]
  if {![$via hasParams] || $extent == 0 || $extent > 480 || ($extent / $min_width) % 2 != 0
      || $extent % $min_width != 0} {
    continue
  }
  set params [$via getViaParams]
  set enclosure [expr {[$params getYBottomEnclosure] - $min_width / 2}]
  if {$enclosure < 0} {
    set enclosure [expr {[$params getYBottomEnclosure] + $min_width / 2}]
  }
  $params setYBottomEnclosure $enclosure
  set twin [odb::dbVia_create $block "[$via getName]_odd"]
  if {[$via getViaGenerateRule] ne "NULL"} {
    $twin setViaGenerateRule [$via getViaGenerateRule]
  }
  $twin setViaParams $params
  dict set twins [$via getName] $twin
  puts "PDN vias: [$via getName] M4 extent $extent, twin [$twin getName] [vertical_extent $twin M4]"
}

set replaced 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"
          || ![dict exists $twins [[$sbox getBlockVia] getName]]} {
        continue
      }
      lassign [$sbox getViaXY] x y
      set twin [dict get $twins [[$sbox getBlockVia] getName]]
      odb::dbSBox_create $swire $twin $x $y [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      incr replaced
    }
  }
}
puts "PDN vias: $replaced M4 enclosures shortened"

# ----------------------------------------------------------------------
# Supply and signal pins
# ----------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/sce_part_pins.tcl
