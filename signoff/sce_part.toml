# ======================================================================
# sce_part.toml
# Partition sign-off configuration
# ======================================================================

include = "signoff/sce_part.limits.toml"
design  = "designs/sce_part.json"
patience = 4

# The final database is the routed base after its threshold-voltage ECO
# (make part-eco, variant eco), which moves no wire (-D part_variant=base
# judges the routed base before it).
[vars]
part_variant = "eco"

[files]
synth = "build/flow/sce_part/results/asap7/sce_part/base/1_2_yosys.v"
odb   = "build/flow/sce_part/results/asap7/sce_part/$part_variant/6_final.odb"
gds   = "build/flow/sce_part/results/asap7/sce_part/$part_variant/6_final.gds"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The flow reads a run-time copy of the kit's abstract with the supply bars
# and the M4 obstruction pulled back from the pin edge (run 010), so that
# the pins of a turned macro can take a via.
[[macro]]
name  = "fakeram_256x128"
lef   = "build/flow/sce_part/macros/fakeram_256x128.lef"
model = ["sim/fakeram_256x128.sv"]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sce_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sce_part_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/sce_part_mbist.sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Every port is registered on both sides of the edge, so the top's row
# station and its wire take about half of the period.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# ----------------------------------------------------------------------
# Partition bench
# ----------------------------------------------------------------------

# The partition alone, judged at its ports, where the top's own busy
# flags and the XOR of eight partitions' sums cannot hide a fault. It
# counts for coverage and mutants (tests/README.rst, section 3).
[[extra_bench]]
top      = "sce_part_ports_tb"
files    = ["tb/sce_tb_gf.sv", "tests/unit/sce_part_ports_tb.sv"]
plusargs = ["+test=sums +seed=1", "+test=sums +seed=2", "+test=extra_words +seed=3", "+test=full +seed=4"]

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"
