.. ======================================================================
.. 136-make-signoff.rst
.. Runs 136 to 139: the power grids for the power-virus load
.. ======================================================================

=====================================================================
Runs 136 to 139: power grids for the power-virus load
=====================================================================

1 What changed, and why
=======================

Run 135 (commit 14ff265) measured power and static IR on the testbench's
new power-virus window for the first time and missed IR at both levels:
1.019% VDD and 0.982% VSS in the partition against 0.8%, over the
multiplier, and 2.054% and 2.363% in the top against 1.6%, under the AXI
read datapath at the spine's south end.

Where the drop lies was read with OpenROAD's static drop analysis
(``analyze_power_grid``) on run 135's routed databases, with the kit's
layer resistances as ``scripts/top_ir.py`` takes them and sign-off's
per-instance powers (4 mW added for each SRAM). It reproduced sign-off's
figures (partition 1.02% and 0.98%, top 2.04% and 2.36%). With one
layer's resistance set to zero at a time, most of both drops lay in the
M1 and M2 rails, the M5 straps and the M2 to M5 via stacks, not in the
bump mesh. Each grid was then rebuilt by pdngen on run 135's placement
and analysed the same way:

=====================================  ==========  ==========
grid (run 135's placement)             VDD         VSS
=====================================  ==========  ==========
partition as built (M5 at 10.8 um)     1.02%       0.98%
partition, M5 at 7.2 um                0.63%       0.63%
partition, M5 at 5.4 um                0.48%       0.49%
top as built                           2.04%       2.36%
top, M5 at 5.4 um                      1.25%       1.76%
top, M5 and M6 at 5.4 um               1.01%       1.52%
top, M5, M6 and M7 at 5.4 um           0.80%       1.26%
=====================================  ==========  ==========

Global route on the same placements kept zero overflow with the denser
grids (partition M5 usage from 8.1% to 8.6%, wire length +0.3%).
These probes ran outside the repository on copies of the databases;
their figures are estimates and are not sign-off's.

Commit cdd6cb2 put the M5 straps of the partition at 5.4 um (its M6
supply pins stay at 10.8 um) and the top's M5, M6 and M7 straps at
5.4 um. No clock buffer was moved or slowed for IR, and no via rule
changed.

2 Run 136: make signoff of commit cdd6cb2
=========================================

``make signoff FLOW_CORES_SIGNOFF=11 TOP_CORES_SIGNOFF=8
SIGNOFF_PART_JOBS=6 SIGNOFF_PART_FLAGS=--record SIGNOFF_TOP_FLAGS=--record``
ran in a clean clone of commit cdd6cb2, with an empty ``build/`` and an
empty HOME under ``env -i``, from 02:50 on 2026-12-30:

.. code-block:: text

   part-build: done in 72 min
   part-eco: done in 3 min
   top-views: done in 1 min
   signoff sce_part: SIGNOFF FAIL sce_part (not signed off): 25 passed; failed: ir, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record in 20 min
   top-build: done in 82 min
   top-eco: done in 9 min

The partition (run 043) passed IR: 0.569% VDD and 0.556% VSS against
0.8%, both at ``clkbuf_leaf_11_u_gfmul/gated_clk`` at (145.15, 29.16) um,
at 55.85 mW. Its ``ir`` item failed only because ``signoff/pending``
still listed it ("nothing fails under the pending row sce_part:ir: remove
the row"); the row went in commit 568bb48. Setup was +12.62 ps at SS and
hold +4.61 ps at FF, wire length 462,752 um.

Its ``electrical`` item failed on one pin at SS: ``u_bank_b_hi/_1321_/A2``
at 331 ps against 320 ps. Placement repair's BUFx3 ``place4705``, beside
its driver at (78, 46) um, drives 121 um of wire to that one load at
(199, 50) um, and the threshold-voltage ECO's faster flavour took the
slew only from 344 to 331 ps. Run 135 had no pin over the limit; why
placement repair left this wire in run 136 was not read.

The top built in 82 min; its tree step put in 4,504 hold buffers and
global route 132 more. The top's ECO added the mesh straps and took setup
from -59.51 ps to +5.90 ps in the flow's view (hold +7.39 ps).

Run 136 was stopped after ``top-eco``, since the partition needed a new
ECO step; its top was not signed off.

3 The slew ECO (commit d29880b)
===============================

``make part-eco`` now runs ``flow/scripts/sce_part_eco_slew.tcl`` after
the threshold-voltage ECO: for each pin still over the slew limit it puts
a BUFx4 halfway along the straight line from driver to pin, legalizes it
with every other cell locked, routes the two touched nets again and
places the fillers again. It is a scripted stage of the ECO and runs in
every ``make signoff``.

``make signoff`` also takes ``SIGNOFF_REUSE``, which names build steps
that are skipped, the results already in ``build/`` standing for them.

4 Run 137: the ECO and sign-off on run 136's builds
===================================================

In the same clone, pulled to commit 568bb48 (the ECO script and the
partition's pending row; the design's other inputs as in cdd6cb2), with
run 136's ``build/``:

``make signoff SIGNOFF_REUSE="part-build top-build" FLOW_CORES_SIGNOFF=11
TOP_CORES_SIGNOFF=8 SIGNOFF_PART_JOBS=6 SIGNOFF_PART_FLAGS=--record
SIGNOFF_TOP_FLAGS=--record`` from 06:20 on 2026-12-30:

.. code-block:: text

   part-build: reused, not run
   part-eco: done in 27 min
   top-views: done in 1 min
   top-build: reused, not run
   top-eco: done in 8 min
   signoff sce_part: SIGNOFF PASS sce_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record in 17 min
   own-checks-early: done in 26 min
   signoff sce_top: SIGNOFF FAIL sce_top (not signed off): 27 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record in 58 min
   own-checks-late: done in 17 min
   timing-record: done in 0 min
   handoff: done in 1 min

The slew ECO put ``u_bank_b_hi/eco_slew_buf_010548`` at (138.456, 48.06)
um and routed the nets ``u_bank_b_hi/net4704`` and
``u_bank_b_hi/eco_slew_net_010547`` again.

The partition (run 044) ends **SIGNOFF PASS**, 27 checks:

=====================================  ================  ================
figure                                 run 041           run 044
=====================================  ================  ================
setup at SS                            +6.50 ps          +12.51 ps
hold at FF                             +2.16 ps          +5.01 ps
worst slew at SS (limit 320 ps)        (under)           304.4 ps
wire length                            455,555 um        462,716 um
cell area                              6,039.9 um2       6,057.7 um2
power at the workload                  55.60 mW          55.85 mW
static IR, VDD (limit 0.8%)            1.019%            0.569%
static IR, VSS (limit 0.8%)            0.982%            0.556%
=====================================  ================  ================

The top passed every check but ``ir``, and its ``ir`` item failed only on
the pending row, which was still listed:

.. code-block:: text

   pass drop/VDD: 0.81286 % (at most 1.6), 5.69 mV at clkbuf_4_13_0_g_row[2].u_row_station/load_clock (371.736, 153.9)
   pass drop/VSS: 1.1121 % (at most 1.6), 7.79 mV at hold9026 (366.039, 15.39)
   fail pending/*: nothing fails under the pending row sce_top:ir: remove the row

=====================================  ================  ================
figure                                 run 135           run 137
=====================================  ================  ================
setup at SS                            +5.15 ps          +3.77 ps
hold at FF                             +9.26 ps          +7.60 ps
wire length                            656,899 um        659,486 um
cell area                              5,482.2 um2       5,457.4 um2
power at the workload, with the        460.4 mW          462.4 mW
partitions
static IR, VDD (limit 1.6%)            2.054%            0.813%
static IR, VSS (limit 1.6%)            2.363%            1.112%
=====================================  ================  ================

Every own check passed. ``check-ir``, at 1.25 times the workload:

.. code-block:: text

   PASS     sce_part VDD   0.711 % (4.98 mV of 0.700 V) at 1.25x, limit 1.0 %, at (145.10, 29.16) um FILLER_106_2675/VDD on M1
   PASS     sce_part VSS   0.695 % (4.87 mV of 0.700 V) at 1.25x, limit 1.0 %, at (145.15, 29.43) um clkbuf_leaf_11_u_gfmul/gated_clk/VSS on M1
   PASS     sce_top VDD    1.016 % (7.11 mV of 0.700 V) at 1.25x, limit 2.0 %, at (371.74, 153.90) um clkbuf_4_13_0_g_row\[2\].u_row_station\/load_clock/VDD on M1
   PASS     sce_top VSS    1.386 % (9.70 mV of 0.700 V) at 1.25x, limit 2.0 %, at (366.04, 15.39) um hold9026/VSS on M1
   PASS     sum VDD        0.711 % + 1.016 % = 1.726 % at 1.25x, limit 3.0 %
   PASS     sum VSS        0.695 % + 1.386 % = 2.081 % at 1.25x, limit 3.0 %

``check-ir-top`` read 0.812% VDD and 1.109% VSS at the workload.
``check-flat`` passed in 942 s: setup +1.0 ps at slow, hold +7.0 ps at
fast and +23.0 ps at slow; across the boundary hold +19 ps at fast and
setup +132 ps at slow. The SLVT shares were 19.72% of 42,726 partition
cells and 20.97% of 38,133 top cells; the scan chains flushed (4 of 1,284
to 1,285 flops, 16 of 2,822 to 2,972); BIST faults, gate-level MBIST and
TAP, the floorplan, the SRAM strip and the top's SRAM bars passed. The
hand-off had 90 files, 666 MB.

The top of run 137 was built by run 136 against the views of the
partition before the slew ECO. The views written after it keep the same
LEF and differ from the earlier ones by about 0.1 ps in their arcs and
0.1 um2 in area; the top's ECO, its sign-off and the flat timing of
``check-flat`` all read the partition after the slew ECO.

Both levels ran with ``--record``; ``runs/signoff.csv`` holds what they
wrote (commit 2feb120). Commit 61f3fae removed the IR rows of the top
and of ``check-ir`` and ``check-ir-top`` from ``signoff/pending``.

5 Runs 138 and 139: make signoff reusing nothing
================================================

Run 138, the same command in a clean clone of commit 61f3fae from 20:33
on 2026-12-30, was cut off during the top's build when its machine was
shut down; its partition (run 045) had ended SIGNOFF PASS with the
figures of run 046 below, to the last digit.

Run 139 is ``make signoff FLOW_CORES_SIGNOFF=11 TOP_CORES_SIGNOFF=8
SIGNOFF_PART_JOBS=6 SIGNOFF_PART_FLAGS=--record SIGNOFF_TOP_FLAGS=--record``
in a clean clone of commit 31a29a1 (design inputs as in 61f3fae), with an
empty ``build/`` and an empty HOME under ``env -i``, on a new machine,
from 22:49 on 2026-12-30 to 02:46 on 2026-12-31 (3 h 57 min):

.. code-block:: text

   part-build: done in 55 min
   part-eco: done in 22 min
   top-views: done in 1 min
   signoff sce_part: SIGNOFF PASS sce_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record in 18 min
   top-build: done in 75 min
   top-eco: done in 20 min
   own-checks-early: done in 18 min
   signoff sce_top: SIGNOFF FAIL sce_top (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record in 49 min
   own-checks-late: done in 15 min
   timing-record: done in 0 min
   handoff: done in 0 min

The partition (run 046) ends **SIGNOFF PASS**, 27 checks. Its slew ECO
found no pin over the limit.

=====================================  ================  ================
figure                                 run 044           run 046
=====================================  ================  ================
setup at SS                            +12.51 ps         +6.13 ps
hold at FF                             +5.01 ps          +2.97 ps
worst slew at SS (limit 320 ps)        304.4 ps          273.0 ps
port-register skew at SS               38.1 ps           30.9 ps
wire length                            462,716 um        462,374 um
cell area                              6,057.7 um2       6,052.5 um2
power at the workload                  55.85 mW          55.83 mW
static IR, VDD (limit 0.8%)            0.569%            0.571%
static IR, VSS (limit 0.8%)            0.556%            0.558%
=====================================  ================  ================

Run 044's partition came from run 136's build, made against the same
inputs at the same thread count; why its slacks differ from run 046's was
not read.

The top's tree step put in 6,662 hold buffers and global route 200 more
(run 136: 4,504 and 132). The top's ECO took setup from -21.66 ps to
+6.39 ps in the flow's view (hold +8.58 ps) and added 165 straps and
10,962 via arrays. Sign-off failed one item, the clock-pin slew at TT:

.. code-block:: text

   fail slew/func/TT: 61.531 ps (at most 60), u_dist/g_lane[1].lane_word[0]$_DFF_P_/CLK; 1 of 6403 pins over

That register lies 49 um north of its leaf buffer
``clkbuf_4_9__f_u_dist/g_lane[1].lane_clock`` (BUFx12), whose seven
other loads lie within 13 um of it. Every other top item passed:

=====================================  ================  ================
figure                                 run 137           run 139
=====================================  ================  ================
setup at SS                            +3.77 ps          +5.83 ps
hold at FF                             +7.60 ps          +8.52 ps
port-register skew at SS (clk)         25.6 ps           33.4 ps
wire length                            659,486 um        664,079 um
cell area                              5,457.4 um2       5,470.3 um2
power at the workload, with the        462.4 mW          462.4 mW
partitions
static IR, VDD (limit 1.6%)            0.813%            0.796%
static IR, VSS (limit 1.6%)            1.112%            1.095%
=====================================  ================  ================

Every own check passed. ``check-ir``, at 1.25 times the workload:

.. code-block:: text

   PASS     sce_part VDD   0.713 % (4.99 mV of 0.700 V) at 1.25x, limit 1.0 %, at (145.10, 29.16) um FILLER_106_2675/VDD on M1
   PASS     sce_part VSS   0.697 % (4.88 mV of 0.700 V) at 1.25x, limit 1.0 %, at (145.15, 29.43) um clkbuf_leaf_11_u_gfmul/gated_clk/VSS on M1
   PASS     sce_top VDD    0.985 % (6.89 mV of 0.700 V) at 1.25x, limit 2.0 %, at (356.99, 3.78) um clkbuf_leaf_35_u_axi_master\/read_data_clock/VDD on M1
   PASS     sce_top VSS    1.365 % (9.55 mV of 0.700 V) at 1.25x, limit 2.0 %, at (361.42, 13.23) um clkbuf_leaf_31_u_axi_master\/read_data_clock/VSS on M1
   PASS     sum VDD        0.713 % + 0.985 % = 1.698 % at 1.25x, limit 3.0 %
   PASS     sum VSS        0.697 % + 1.365 % = 2.062 % at 1.25x, limit 3.0 %

``check-ir-top`` read 0.788% VDD and 1.092% VSS at the workload.
``check-flat`` passed in every mode: setup +1.0 ps at slow, hold +3.0 ps
at fast and +25.0 ps at slow; across the boundary hold +23 ps at fast and
setup +203 ps at slow. The SLVT shares were 19.74% of 42,652 partition
cells and 21.12% of 38,162 top cells; the scan chains flushed (4 of 1,284
to 1,285 flops, 16 of 2,822 to 2,972); BIST faults, gate-level MBIST and
TAP, the floorplan, the SRAM strip and the top's SRAM bars passed. The
hand-off had 90 files, 666 MB.

Both levels ran with ``--record``; ``runs/signoff.csv`` holds what they
wrote.

6 The clock slew ECO (commit 205e0a3)
=====================================

``make top-eco`` now runs ``flow/scripts/sce_top_eco_clock_slew.tcl``
after the threshold-voltage ECO: each register clock pin of the top (the
partitions' clock pins aside) whose slew at the flow's slow corner exceeds
60 ps gets a BUFx4 halfway along the line from its leaf buffer, legalized
with every other cell locked; the two nets are routed again and the
fillers placed again.

Trial 140 ran the step by ``make -f flow/top.mk top-stage`` on a copy of
run 139's top after its threshold-voltage ECO. It found that one pin, at
67.7 ps at the slow corner, put ``eco_clkslew_buf_012790`` at (390.204,
65.07) um and routed clean in 3 passes (23 min with 4 threads). On the
flow's extraction of the result the pin's slew is 29.5 ps at the slow
corner, the register's own hold slack 42.6 ps (46.7 ps before), and the
worst hold 8.48 ps (8.51 ps before).

The result (its ``6_1_fill.odb`` and ``6_1_fill.sdc``) was then taken into
run 139's ECO folder in place of the threshold-voltage ECO's, and
``make -f flow/top.mk top-stage TOP_VARIANT=eco TOP_STAGE="do-6_report
do-gds"`` (the last step of ``make top-eco``) and ``signoff run
signoff/sce_top.toml -j 8`` with an ``--out`` of its own ran on it, from
03:52 on 2026-12-31, and ended at 04:46:

.. code-block:: text

   SIGNOFF PASS sce_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   pass slew/func/TT: 45.25 ps (at most 60), u_dist/g_lane[1].lane_word[1]$_DFF_P_/CLK; 0 of 6403 pins over
   pass setup/func/SS: 0.006353 ns (at least 0), u_dma/read_burst_address[1]$_SDFFE_PP0P_/QN to u_dma/read_burst_address[18]$_SDFFE_PP0P_/D
   pass hold/func/FF: 0.008483 ns (at least 0), g_row[0].u_row_station/rst$_DFF_P_/QN to u_part_0/rst
   pass drop/VDD: 0.79557 % (at most 1.6), 5.57 mV at clkbuf_leaf_35_u_axi_master/read_data_clock (356.994, 3.78)
   pass drop/VSS: 1.0953 % (at most 1.6), 7.67 mV at clkbuf_leaf_31_u_axi_master/read_data_clock (361.422, 13.23)

Its record item passed against ``runs/signoff.csv`` as run 139 wrote it
(wire length 6.6406e+05 um against 6.6408e+05, cell area 5,470.4 um2,
462.37 mW). This
database was made by hand-run steps of ``make top-eco`` on run 139's
build, with the clock slew step at 4 threads, not by a ``make signoff``.

The project's own checks then ran on this database (``make check-own``
with all eleven checks, sign-off's output of trial 140 in place of run
139's top output) and passed in 41 min 54 s (``OWN CHECKS PASS``), with
run 139's figures: ``check-ir`` summed at 1.25 times 1.698% VDD and
2.062% VSS, ``check-ir-top`` 0.788% and 1.092%, ``check-flat`` setup
+1.0 ps at slow, hold +3.0 ps at fast and +23 ps across the boundary, the
SLVT share 21.12% of 38,163 top cells, the 16 scan chains flushed.
