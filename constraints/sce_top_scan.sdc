# ======================================================================
# sce_top_scan.sdc
# Top scan port budgets
# ======================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Scan ports on clk
# ----------------------------------------------------------------------

# Every chain starts in a partition on clk. All chains but 9 end on top
# clk flops, and the test controls reach both domains and are timed on
# clk.
set scan_outside [at_mean_arrival clk]
set scan_inputs  [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

set_input_delay  {*}$scan_outside -max $scan_budget $scan_inputs
set_input_delay  {*}$scan_outside -min 0            $scan_inputs
set_output_delay {*}$scan_outside -max $scan_budget $scan_outputs
set_output_delay {*}$scan_outside -min 0            $scan_outputs

# ----------------------------------------------------------------------
# Scan port on pclk
# ----------------------------------------------------------------------

# Chain 9 ends on the pclk flops, behind a lockup latch
set scan_apb_outside [at_mean_arrival pclk]

set_output_delay {*}$scan_apb_outside -max $scan_budget [get_ports {scan_out[9]}]
set_output_delay {*}$scan_apb_outside -min 0            [get_ports {scan_out[9]}]
