# ======================================================================
# sce_part_pdn.tcl
# Partition power grid with M6 supply pins
# ======================================================================

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------

# The straps share M5 and M6 with the multiplier's operand buses. The M6
# pairs, which are the supply pins, stand at a 10.8 um pitch and take
# about 7% of the M6 tracks. The M5 pairs stand at 5.4 um and take about
# 8% of the M5 tracks, so that no point of an M1 or M2 rail is more than
# 2.7 um from a strap. Over the multiplier, whose gated clock runs on
# every cycle of the power-virus window, the rails, the M5 straps and the
# via stacks between them carry most of the static drop, and each of the
# three falls with the M5 pitch.
set strap_pitch 10.8
set m5_pitch    5.4

define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $m5_pitch    -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------

# Turned on its side, an SRAM's M4 supply bars run parallel to the M5
# straps and never cross them. The core's M6 straps cross every bar, and
# at this pitch each macro has at least one of each rail over it.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells fakeram_256x128 -orient {R90 R270 MXR90 MYR90} -halo {2.0 2.0 2.0 2.0}

add_pdn_connect -grid sram -layers {M4 M6}
