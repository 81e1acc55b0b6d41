# ======================================================================
# sce_top_pdn.tcl
# Top power grid from the bumps to the partitions
# ======================================================================

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Spine and bump grid
# ----------------------------------------------------------------------

# VDD bumps sit at (25 + 50i, 25 + 50j) um on the die and VSS bumps 25 um
# further in x and y. Each M8 and M9 strap runs under one line of bumps,
# VDD first, so the straps alternate between the rails every 25 um.
# pdngen counts offsets to the strap centre from the core's corner.
set core         [[ord::get_db_block] getCoreArea]
set bump_pitch   50.0
set mesh_width   1.6
set mesh_spacing [expr {$bump_pitch / 2 - $mesh_width}]
set m8_offset    [expr {$bump_pitch / 2 - [ord::dbu_to_microns [$core yMin]]}]
set m9_offset    [expr {$bump_pitch / 2 - [ord::dbu_to_microns [$core xMin]]}]

# The spine's M5, M6 and M7 straps stand at a 5.4 um pitch, VDD and VSS
# pairs on M5 and M6 and the two rails evenly interleaved at 2.7 um on
# M7, whose straps also cross the partitions' M6 supply pins. The AXI
# read datapath and its clock buffers switch on every cycle of the
# power-virus window. Beneath them the M1 and M2 rails, the M5 straps and
# the via stacks between them carry most of the static drop, and each of
# the three falls with the strap pitch.
set strap_pitch   5.4
set m7_width      0.544
set m7_spacing    [expr {$strap_pitch / 2 - $m7_width}]

define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12        -spacing 0.072         -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288       -spacing 0.096         -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width   -spacing $m7_spacing   -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $bump_pitch  -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $bump_pitch  -offset $m9_offset -starts_with POWER

# pdngen's default via arrays break the kit's spacing above M6: V6 cuts
# need 78 nm and V8 cuts 114 nm of pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Partition grid
# ----------------------------------------------------------------------

# The partitions bring their supply out as M6 straps along the strip.
# The top's M7 straps pass over them and drop onto every crossing.
define_pdn_grid -name partition -voltage_domains CORE -macro \
  -cells sce_part -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}

add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
