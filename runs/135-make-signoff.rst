.. ======================================================================
.. 135-make-signoff.rst
.. make signoff of commit 14ff265 (run 135, partition run 041)
.. ======================================================================

=====================================================================
Run 135: make signoff of commit 14ff265
=====================================================================

1 What changed, and why
=======================

Two faults needed a new layout.

A core reset changed the APB crossing's held response while ``pclk``
could still be taking it. ``sce_cdc`` cleared the response data to 0,
set its error and cleared the acknowledge toggle at the first ``clk``
edge of the synchronized ``rst_n``, but the ``pclk`` end hears of the
reset two or three of its own cycles later. A read whose answer had just
been acknowledged could then take a mix of the answer and 0 with PREADY
high. The BIST status copy and the BIST-start refusal to ``tck`` had the
same pattern. The clk end now keeps each held answer and its toggle while
only it is in reset, drops the request in progress, and clears them once
the far end's registered reset level arrives through a two-flop
synchronizer, when that end no longer takes answers.
``tests/unit_top/cdc_reset_test.sv`` sweeps ``rst_n`` across every
``clk`` cycle from the acknowledge until the far end takes the answer.
It fails on the previous ``sce_cdc.sv`` with 383 errors, the first APB
one being:

.. code-block:: text

   FAIL response trial 3 (pclk 8 ns, offset 2 from the request) at 915.019 ns:
        apb_response_data 00000000 error 1 at a clk edge, held 9e3779b9 0 since the acknowledge at 913.143 ns

It passes on the mended one (98 APB trials, 44 with ``rst_n`` inside the
hold, 77 answered and 21 ended with PSLVERR, and 81 status trials), and
``make ci`` runs it.

The testbench's power-virus window was idle most of the time. Its
workload issued each EVAL and LOAD only after polling its predecessor,
so in the old window partition 0 evaluated on 48% of the ``clk`` edges
and an R beat was taken on 51%. The testbench now runs four rounds, each
a 512-beat load and then an EVAL, and marks a window of 332 edges in
which every partition evaluates and an R beat is taken on every edge.
Power and IR were measured on it for the first time in this run. No
change to either power grid went into it.

2 The run
=========

``make signoff FLOW_CORES_SIGNOFF=11 TOP_CORES_SIGNOFF=8
SIGNOFF_PART_JOBS=6 SIGNOFF_PART_FLAGS=--record SIGNOFF_TOP_FLAGS=--record``
ran in a clean clone of commit 14ff265 with an empty ``build/`` and an
empty HOME under ``env -i``, on 2026-12-29 from 21:26. Both levels ran
with ``--record``, since power and the window's figures move, and the
file that they wrote is committed as ``runs/signoff.csv`` (commit
6b2f3f3). The summary (``build/signoff_summary.txt``):

.. code-block:: text

   part-build: done in 53 min
   part-eco: done in 4 min
   top-views: done in 1 min
   signoff sce_part: SIGNOFF FAIL sce_part (not signed off): 26 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record in 26 min
   top-build: done in 96 min
   top-eco: done in 9 min
   own-checks-early: done in 27 min
   signoff sce_top: SIGNOFF FAIL sce_top (not signed off): 26 passed; failed: ir, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record in 56 min

Each level fails only on static IR, and the top's levels item fails
because the partition's report says FAIL. Both IR items are now listed
in ``signoff/pending`` (commits 87cd108 and b0a28d6). With those rows,
``signoff run signoff/sce_part.toml -j 12`` in the same clone at commit
b0a28d6, whose design inputs are those of 14ff265, ended **SIGNOFF
OPEN**, 27 checks passed, open ``ir``, record 18 of 18 (run 042, 13 min),
and ``signoff run signoff/sce_top.toml --only levels`` with its own
``--out`` then read ``levels`` as open ("says OPEN [open: listed at the
block's level]"). The top's whole run was not repeated with the rows.

3 Partition (run 041)
=====================

The partition's RTL and flow did not change, and it built to the figures
of run 040: setup +6.50 ps at SS, hold +2.16 ps at FF, wire length
455,555 um. Power and IR at the new window:

==========================  ================  ===========================
figure                      run 040 (old)     run 041
==========================  ================  ===========================
power                       42.32 mW          55.60 mW
combinational, sequential   (not read)        17.94 mW, 5.25 mW
SRAMs (4 mW a macro added)  (not read)        28.88 mW
static IR, VDD              0.551%            1.019% (limit 0.8%)
static IR, VSS              0.634%            0.982% (limit 0.8%)
==========================  ================  ===========================

The worst VDD point has moved from the SRAM clock buffer to
``clkbuf_leaf_18_u_gfmul/gated_clk`` at (167.99, 30.78) um, and the worst
VSS point lies in the multiplier at (156.03, 28.35) um: the multiplier's
gated clock now runs on every cycle of the window.

4 Top (run 135)
===============

The top built in 96 min against 62 in run 133. Its tree step put in
4,854 hold buffers (run 133: 3,672) and global route 80 more; why the
count rose was not read. The ECO added the mesh's 165 straps and 7,581
via arrays, and its threshold-voltage pass took setup from -25.08 ps, on
``u_dma/read_burst_address``, to +5.19 ps in the flow's view.

Sign-off's figures:

=====================================  ================  ================
figure                                 run 133           run 135
=====================================  ================  ================
setup at SS                            +7.89 ps          +5.15 ps
hold at FF                             +6.04 ps          +9.26 ps
wire length                            654,390 um        656,899 um
cell area                              5,456.9 um2       5,482.2 um2
synthesized cells                      28,421            28,443
power at the workload, with the        348.4 mW          460.4 mW
partitions
static IR, VDD                         1.119%            2.054% (limit 1.6%)
static IR, VSS                         1.371%            2.363% (limit 1.6%)
=====================================  ================  ================

The worst points lie on the bottom rows of the spine, as before:

.. code-block:: text

   fail drop/VDD: 2.0541 % (at most 1.6), 14.4 mV at clkbuf_leaf_36_u_axi_master/read_data_clock (362.934, 4.32)
   fail drop/VSS: 2.3633 % (at most 1.6), 16.5 mV at hold6917 (365.715, 7.29)

5 Own checks
============

``own-checks-early`` passed: the four-state check, the scan flush of 4
and 16 chains, the SLVT share (19.69% of 42,665 partition cells, 20.97%
of 38,282 top cells), BIST faults, gate-level MBIST and TAP, floorplan
and the SRAM strip.

``own-checks-late`` failed on the IR checks alone. ``check-flat`` passed
in 991 s: setup +2 ps at slow, hold +2 ps at fast and +20 ps at slow;
across the boundary hold +28 ps at fast and setup +116 ps at slow.
``check-drc-top`` passed. ``check-ir-top`` read 2.044% VDD and 2.356%
VSS at the workload power, against 1.6%. ``check-ir``:

.. code-block:: text

   FAIL     sce_part VDD   1.274 % (8.92 mV of 0.700 V) at 1.25x, limit 1.0 %, at (167.99, 30.78) um clkbuf_leaf_18_u_gfmul/gated_clk/VDD on M1
   FAIL     sce_part VSS   1.228 % (8.59 mV of 0.700 V) at 1.25x, limit 1.0 %, at (156.03, 28.35) um u_gfmul/_18626_/VSS on M1
   FAIL     sce_top VDD    2.554 % (17.88 mV of 0.700 V) at 1.25x, limit 2.0 %, at (362.93, 4.32) um clkbuf_leaf_36_u_axi_master\/read_data_clock/VDD on M1
   FAIL     sce_top VSS    2.945 % (20.62 mV of 0.700 V) at 1.25x, limit 2.0 %, at (365.58, 7.29) um clkbuf_leaf_27_u_axi_master\/read_data_clock/VSS on M1
   FAIL     sum VDD        1.274 % + 2.554 % = 3.829 % at 1.25x, limit 3.0 %
   FAIL     sum VSS        1.228 % + 2.945 % = 4.173 % at 1.25x, limit 3.0 %

The timing record and the hand-off (90 files, 642 MB) were written.
``make signoff`` ended at 01:26 on 2026-12-30, 4 h 0 min after it
started, with its recipe failing (``make: *** [Makefile:121: signoff]
Error 1``), since the IR items failed.

6 A probe of the top's mesh
===========================

One probe, on run 135's routed top and not part of any layout, tested
whether the bump mesh still limits the top. The mesh procedure of
``flow/scripts/sce_top_mesh.tcl`` was applied to the database before the
mesh ECO with straps at 9.6 um beside each mesh strap as well as at 3.2
and 6.4 um (seven straps to a bump line in place of five), and the south
VSS strap at 14.9 um left out, since the new VDD strap at 15.4 um would
overlap it. The probe's OpenROAD script, run on
``build/flow_top/results/asap7/sce_top/eco/6_eco_drc.odb``:

.. code-block:: tcl

   source flow/scripts/sce_top_mesh.tcl
   set block [ord::get_db_block]
   set dbu   [$block getDbUnitsPerMicron]
   set offsets [lmap offset {-9.6 -6.4 -3.2 3.2 6.4 9.6} { expr {round($offset * $dbu)} }]
   set south_ground [lmap y {1.7 4.9} { expr {round($y * $dbu)} }]
   set south_power  [lmap y {8.1 11.3} { expr {round($y * $dbu)} }]
   mesh_add $block $offsets [dict create VSS $south_ground VDD $south_power]
   write_def mesh_probe.def

It added 244 straps and 12,916 via arrays. ``scripts/top_ir.py`` on that
DEF (``--split 10.8``), with run 135's powers:

==========  ==================  ==================
rail        run 135             probe
==========  ==================  ==================
VDD         2.044%              1.953%
VSS         2.356%              2.448%
==========  ==================  ==================

40% more mesh metal took 0.09 points off VDD, and VSS rose by as much
without the 14.9 um strap, its worst point moving to
``clkbuf_leaf_5_u_axi_master/read_data_clock`` at (354.6, 15.4) um. The
drop is therefore now mostly local to the AXI read-data cells and their
clock buffers on the south rows of the spine, which switch on every
cycle of the new window, and not in the mesh. Spreading those clock
buffers and denser lower straps there are the next candidates; neither
was tried.

7 Not done
==========

- No strap, via or clock-buffer change was tried at either level for the
  new load. The partition's hot spot is now its multiplier and the top's
  the AXI read-data cells at the south end of the spine, where the mesh
  ECO already adds south-edge straps.
- Neither level ran ``--release``, since both have an open item.
- The rise in the top's hold buffers and build time was not read.
