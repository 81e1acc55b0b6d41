# ======================================================================
# sce_top.toml
# Top-level sign-off configuration
# ======================================================================

include = ["signoff/sce_top.limits.toml", "signoff/sce_top_bumps.toml"]
design  = "designs/sce_top.json"
patience = 8

# The top's ECO variant, the routed top with the mesh straps of make
# top-eco and its final database, is judged with the partition's final
# database, its routed base after the threshold-voltage ECO of make
# part-eco (-D top_variant=base and -D part_variant=base judge the others).
[vars]
top_variant  = "eco"
part_variant = "eco"

[files]
synth = "build/flow_top/results/asap7/sce_top/base/1_2_yosys.v"
odb   = "build/flow_top/results/asap7/sce_top/$top_variant/6_final.odb"
gds   = "build/flow_top/results/asap7/sce_top/$top_variant/6_final.gds"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The SRAMs inside the partitions name the same run-time abstract that the
# partition was laid out with (see signoff/sce_part.toml). The top's drc
# still reads their cells in the partition's GDS as empty, with or without
# it (run of 2026-12-26: 3,853 M4.W.3 markers either way). Since commit
# 3b03d9c the partition grid's vias are legal on their own, and drc passes.
[[macro]]
name  = "fakeram_256x128"
lef   = "build/flow/sce_part/macros/fakeram_256x128.lef"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "sce_part"
lef  = "build/flow_top/abstract/sce_part.lef"
gds  = "build/flow/sce_part/results/asap7/sce_part/$part_variant/6_final.gds"
lib  = { slow = "build/flow_top/abstract/sce_part_slow.lib", typical = "build/flow_top/abstract/sce_part_typ.lib", fast = "build/flow_top/abstract/sce_part_fast.lib" }

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sce_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sce_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/sce_top_mbist.sdc"]

# ----------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5

# In shift mode the functional interfaces keep their budgets, and the scan
# ports get 4 ns of the 10 ns shift period on each side.
[[timing.port]]
name      = "m_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name      = ["s_apb_*", "irq"]
modes     = ["shift"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name      = ["tms", "tdi", "tdo", "tdo_en"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Outside shift the scan ports carry no traffic; they keep a tenth of the
# core period so that every port stays constrained.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.094]
output_ns = [0.0, 0.094]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis, and the stitch after placement puts the top's flops between each chain's last partition and its scan_out port; scan_in and every partition pin stay as the RTL wires them"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_pclk"]
reason = "lockup latch of scan chain 9, where the chain passes from partition 4 on clk to the pclk flops; it drives only a scan input"

[[allow]]
what   = "unread_input"
names  = ["m_axi_rresp[0]", "m_axi_bresp[0]"]
reason = "only bit 1 of a response marks SLVERR or DECERR; OKAY and EXOKAY are both success"

[[allow]]
what   = "constant_output"
names  = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]", "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]"]
reason = "every burst starts on a 64-byte beat boundary, so the low six address bits are 0"

# ----------------------------------------------------------------------
# Crossings (specification, sections 5.6, 7.3 and 7.4)
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.apb_request_toggle", "u_cdc.core_ack_toggle", "u_cdc.core_start_ack_toggle", "u_cdc.core_status_toggle", "u_cdc.tap_start_toggle", "u_cdc.tap_status_ack", "u_cdc.core_up", "u_cdc.apb_end_reset_q", "u_cdc.tap_end_reset_q", "u_ctrl.irq_status"]
reason = "the request and acknowledge toggles of the APB, TAP-start and BIST-status handshakes, the core's out-of-reset level, the pclk and tck ends' registered reset levels and each interrupt status bit, each a level into a two-flop sce_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn", "trst_n"]
to     = ["u_reset_core.u_sync.stage_first", "u_reset_core_apb.u_sync.stage_first", "u_reset_core_tap.u_sync.stage_first", "u_reset_apb.u_sync.stage_first", "u_reset_apb_core.u_sync.stage_first", "u_reset_tap.u_sync.stage_first", "u_reset_tap_core.u_sync.stage_first"]
reason = "each reset input is synchronised in each domain that it clears by sce_reset_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.address_high", "u_apb_regs.address_low", "u_apb_regs.request_address", "u_apb_regs.request_write", "u_apb_regs.request_data", "u_apb_regs.challenge_word"]
reason = "the APB request's payload (address, write data, and ADDR and CHAL for COMMAND) is held in pclk until the acknowledge returns, and the core takes it on the synchronised request toggle; presetn clears it at least one pclk period after it falls, when the core end, held off within three clk cycles of the fall, takes no request"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.apb_response_data", "u_cdc.apb_response_error"]
reason = "the core's response is held in clk from the acknowledge toggle until the next request, and pclk takes it on the synchronised acknowledge; a reset of clk alone keeps it, and it is cleared only after the pclk end, which then takes no response, is seen in reset"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.core_status_hold"]
reason = "the BIST status copy is held in clk until the TAP acknowledges it, and tck takes it on the synchronised status toggle; a reset of clk alone keeps it, and it is cleared only after the tck end, which then takes no copy, is seen in reset"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.tap_start_refused"]
reason = "the refusal is set in clk with the start acknowledge toggle and held until the next start, and tck takes it when the synchronised acknowledge answers the start; a reset of clk alone keeps it, and it is cleared only after the tck end is seen in reset"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
to     = ["u_tap.instruction", "u_tap.refused", "u_tap.state", "u_tap.tdo", "u_tap.tdo_en"]
reason = "IEEE 1149.1 resets the TAP controller asynchronously on TRST*; it leaves reset in Test-Logic-Reset, where TMS held at 1 keeps it whatever tck edge follows, and the registers that it clears hold until the controller leaves that state"
