# ======================================================================
# sce_part.sdc
# Partition constraints for placement and repair
# ======================================================================

# The implementation flow times every mode at once: the core period,
# with test_mode and scan_en free, so that shift paths get hold repair.
set core_period 937
source constraints/sce_part_clocks.sdc
source constraints/sce_part_ports.sdc

# ----------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------

# scan_en and test_mode only change between shift and capture, and every
# sign-off mode holds them constant. At one core period their trees to
# 5,137 SE pins and the clock gates set the worst slack of the flow, so
# setup gets four cycles here. Hold stays on the launching edge.
set_multicycle_path -setup 4 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold  3 -from [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------
# Input hold margin
# ----------------------------------------------------------------------

# The control inputs' registers in u_io are clocked after the port
# budget's reference, and routing takes about 20 ps from the hold slack
# that the flow's repair leaves on those short paths: in runs 027 and 028
# they met the 12 ps repair margin at global route and missed hold at FF
# by 6.2 and 14.3 ps once routed (cmd_valid, ld_valid, cmd_width, bist_*).
# The flow alone therefore takes those inputs 20 ps early at hold, so that
# its repair leaves that much more. Sign-off's modes keep the budgets of
# sce_part_ports.sdc.
set flow_input_hold_margin 20
set_input_delay {*}$outside -min -$flow_input_hold_margin \
  [concat $command_inputs $bist_inputs [get_ports {ld_valid ld_table st_credit}]]
