# ======================================================================
# sce_top_clocks.sdc
# Top clocks, crossings, resets, derates and port drive
# ======================================================================

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]
create_clock -name tck  -period 20000        [get_ports tck]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# A partition's timing view gives each input one scalar hold constraint,
# computed from the partition's own clock tree and input paths without the
# 5% derates below, and the same for any clock slew at its clk pin. In
# make signoff run 130 flat timing read one path into partition 1 24.7 ps
# worse than the view did (about 15 ps from the derates on its 220 ps of
# clock tree and 85 ps of input path, the rest from the slow edge at the
# end of a long top wire), and missed hold by 0.2 ps. Hold checks at the
# partitions' inputs therefore take 25 ps more uncertainty, so that the
# top's hold repair leaves that margin. check-flat times these paths with
# the partitions expanded and the clocks' own 8 ps.
# An uncertainty set on a pin replaces the clock's for every check at that
# pin, setup and hold alike, so the pins are given the clock's setup
# uncertainty as well; each pin carries both.
set_clock_uncertainty -setup 28 [get_pins u_part_*/clk]
set_clock_uncertainty -hold  [expr {8 + 25}] [get_pins u_part_*/clk]

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------

# The clocks are asynchronous and every crossing is a handshake through
# sce_sync, whose payload is held until it is acknowledged. Each path only
# has to arrive within one core period, whatever the clock latencies, so
# it is bounded by a maximum delay and has no hold relation.

# APB requests into the core
set_max_delay 937 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# APB requests are asynchronous to clk, so no hold check applies
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Core responses, status and interrupts back to APB
set_max_delay 937 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Core responses are asynchronous to pclk, so no hold check applies
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# TAP BIST start into the core
set_max_delay 937 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# TAP requests are asynchronous to clk, so no hold check applies
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# BIST status and start answer back to the TAP
set_max_delay 937 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# BIST status is asynchronous to tck, so no hold check applies
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

# Each reset gets a zero input delay on its own clock only so that its
# paths start from a clock. The bound below replaces that clock's
# requirement.
set_input_delay 0 -clock clk  [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_input_delay 0 -clock tck  [get_ports trst_n]

set reset_inputs [get_ports {rst_n presetn trst_n}]

# Each reset reaches only reset synchronizers, in its own domain and in
# the far domains of its crossings, and is bounded like a crossing
set_max_delay 937 -ignore_clock_latency -from $reset_inputs
# The reset inputs are asynchronous to every clock, so no hold check applies
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------

# The partition has slow and fast views, so its arcs take the same 5%
# as the standard cells.
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late  1.05
set_timing_derate -net_delay  -early 0.95
set_timing_derate -net_delay  -late  1.05

# ----------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
