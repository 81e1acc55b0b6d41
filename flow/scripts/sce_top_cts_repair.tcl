# ======================================================================
# sce_top_cts_repair.tcl
# Repair timing after the top clock tree
# ======================================================================

# ----------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------

# Port budgets count from the mean clock arrival once the tree exists, so
# the SDC is read again. The flow has dropped SDC_FILE by now.
set ::clock_tree_built 1
set flow_directory [pwd]
cd $::env(PROJECT_ROOT)
read_sdc $::env(TOP_SDC)
cd $flow_directory
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Partition clock arrival
# ----------------------------------------------------------------------

# The tree builder clocks each partition early by the insertion delay of
# its timing view, so the latency is reported with and without it.
report_clock_latency -clocks clk
report_clock_latency -clocks clk -include_internal_latency

# ----------------------------------------------------------------------
# Clock sinks far from their leaf
# ----------------------------------------------------------------------

# In run 112 one row-station register (g_row[2].u_row_station/st_credit[1])
# lay far from its leaf buffer and its clock pin had 72 ps of slew at TT
# (limit 60). Such sinks move to a nearer leaf of the same root, before
# the repair and again after its legalization, as in the partition.
set block [ord::get_db_block]
source $::env(FLOW_SCRIPTS)/clock_far_sinks.tcl
move_far_sinks $block

# ----------------------------------------------------------------------
# Scan-enable tree
# ----------------------------------------------------------------------

# Each crowded net of the scan-enable tree gets local drivers (the reason
# is in the script). Done ahead of the repair, which then sizes them.
source $::env(FLOW_SCRIPTS)/scan_enable_split.tcl
estimate_parasitics -placement
scan_enable_split::run $block scan_en

# ----------------------------------------------------------------------
# Scan chain ends
# ----------------------------------------------------------------------

# Each chain's last flop is a port register of the scan budget; a chain
# whose last flop is clocked far from the mean ends on a nearer one (the
# reason is in the script). Done before the repair, which then sees the
# chains as they stay.
source $::env(FLOW_SCRIPTS)/sce_top_scan_tail.tcl
scan_tail::run $block 16

# ----------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------

# The HB delay cells, which the platform bars, are freed for this repair
# only. With buffers alone, hold repair of the AXI inputs put about 2,400
# cells in the spine's south end and global routing overflowed there. The
# port buffers and the placement repairs keep plain buffers.
unset_dont_use [get_lib_cells {HB1xp67* HB2xp67* HB3xp67* HB4xp67*}]

estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
move_far_sinks $block
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
