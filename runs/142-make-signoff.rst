.. ======================================================================
.. 142-make-signoff.rst
.. Run 142: make signoff of commit 201bbac, nothing reused
.. ======================================================================

=====================================================================
Run 142: make signoff of commit 201bbac, nothing reused
=====================================================================

1 The run
=========

``make signoff FLOW_CORES_SIGNOFF=11 TOP_CORES_SIGNOFF=8
SIGNOFF_PART_JOBS=6 SIGNOFF_PART_FLAGS=--record SIGNOFF_TOP_FLAGS=--record``
ran in a clean clone of commit 201bbac, with an empty ``build/`` and an
empty HOME under ``env -i``, from 20:51 on 2026-12-31, reusing nothing.
Commit 201bbac holds the top's clock slew step (commit 205e0a3), the
setup and hold uncertainty at the partitions' ``clk`` pins (commit
68a13d8) and the top's 23% global-route layer adjustment (commit
6464b67). ``.ci/run`` of commit bc59661 ran beside it at 4 threads from
23:50 to 00:39, during the top's detailed route.

.. code-block:: text

   part-build: done in 125 min
   part-eco: done in 7 min
   top-views: done in 2 min
   signoff sce_part: SIGNOFF PASS sce_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record in 35 min
   top-build: done in 164 min
   top-eco: done in 13 min
   own-checks-early: done in 37 min
   signoff sce_top: SIGNOFF PASS sce_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record in 95 min
   own-checks-late: done in 25 min
   timing-record: done in 0 min
   handoff: done in 1 min

The run ended at 04:08 on 2027-01-01, 7 h 17 min after it began; no
step in its summary failed. The top's route picture
(``make top-route-image TOP_VARIANT=eco``) was made from its database
after the top's sign-off had ended.

2 The partition (run 048)
=========================

The partition ends **SIGNOFF PASS**, 27 checks, with the figures of run
047 to the last digit: setup +10.09 ps at SS (``u_seq/pass_log_size[0]``
to ``u_unpack/word_q[64]``), hold +4.92 ps at FF, port-register skew
29.7 ps at SS, clock-pin edge 26.6 ps at TT (5,137 pins), worst slew
262.8 ps at SS, static IR 0.571% VDD and 0.556% VSS against 0.8%, at
55.84 mW, wire length 462,366 um, 42,696 placed cells.

3 The top
=========

The top's global route ended with no overflow and its detailed route
with no violation after 27 passes (2 h 3 min at 8 threads), with
657,308 um of wire. ``make top-eco``'s threshold-voltage step swapped
16 cells and its clock slew step read no register clock pin over 60 ps
at the slow corner, so it left the database as it was.

The top ends **SIGNOFF PASS**, 28 checks:

.. code-block:: text

   pass slew/func/TT: 31.942 ps (at most 60), g_row[3].u_row_station/st_credit[1]$_SDFF_PP0_/CLK; 0 of 6403 pins over
   pass setup/func/SS 0.007184 ns (at least 0), m_axi_rvalid to u_dist/credit[1][0]$_SDFF_PP0_/D
   pass hold/func/FF 0.009474 ns (at least 0), g_row[2].u_row_station/u_sum_reduce/chain_zero[26]$_DFF_P_/QN to g_row[1].u_row_station/u_sum_reduce/chain_zero[26]$_DFF_P_/D
   pass drop/VDD 0.81486 % (at most 1.6), 5.7 mV at clkbuf_leaf_18_u_dist/load_clock (367.362, 156.06)
   pass drop/VSS 1.0814 % (at most 1.6), 7.57 mV at clkbuf_leaf_30_u_axi_master/read_data_clock (361.584, 9.99)

=====================================  ================  ================
figure                                 run 139           run 142
=====================================  ================  ================
setup at SS (func, mbist)              +5.83 ps          +7.18 ps
setup at SS (shift)                    +136.39 ps        +164.84 ps
hold at FF                             +8.52 ps          +9.47 ps
port-register skew at SS (clk)         33.4 ps           34.8 ps
clock-pin edge at TT (limit 60 ps)     61.5 ps           31.9 ps
worst slew at SS (limit 320 ps)        289.4 ps          281.6 ps
wire length                            664,079 um        657,308 um
placed cells                           38,162            38,086
power at the workload, with the        462.4 mW          462.2 mW
partitions
static IR, VDD (limit 1.6%)            0.796%            0.815%
static IR, VSS (limit 1.6%)            1.095%            1.081%
=====================================  ================  ================

Run 139's setup into the partitions was timed with no setup uncertainty
at their ``clk`` pins; run 142's carries 28 ps there.

4 Own checks
============

Every own check passed (``OWN CHECKS PASS`` for the early and the late
set). ``check-ir``, at 1.25 times the workload:

.. code-block:: text

   PASS     sce_part VDD   0.714 % (5.00 mV of 0.700 V) at 1.25x, limit 1.0 %, at (145.10, 29.16) um FILLER_106_2675/VDD on M1
   PASS     sce_part VSS   0.695 % (4.87 mV of 0.700 V) at 1.25x, limit 1.0 %, at (145.15, 29.43) um clkbuf_leaf_11_u_gfmul/gated_clk/VSS on M1
   PASS     sce_top VDD    1.018 % (7.13 mV of 0.700 V) at 1.25x, limit 2.0 %, at (367.36, 156.06) um clkbuf_leaf_18_u_dist\/load_clock/VDD on M1
   PASS     sce_top VSS    1.347 % (9.43 mV of 0.700 V) at 1.25x, limit 2.0 %, at (361.58, 9.99) um clkbuf_leaf_30_u_axi_master\/read_data_clock/VSS on M1
   PASS     sum VDD        0.714 % + 1.018 % = 1.732 % at 1.25x, limit 3.0 %
   PASS     sum VSS        0.695 % + 1.347 % = 2.043 % at 1.25x, limit 3.0 %

``check-ir-top`` read 0.814% VDD and 1.078% VSS at the workload.
``check-flat`` passed in every mode (1,377 s): setup +6 ps at slow, hold
+5 ps at fast and +25 ps at slow; across the boundary hold +23 ps at
fast (``g_row[2].u_row_station/st_credit[0]`` into ``u_part_2``) and
setup +134 ps at slow. The SLVT shares were 19.71% of 42,696 partition
cells and 21.03% of 38,086 top cells; the scan chains flushed (4 of
1,284 to 1,285 flops, 16 of 2,822 to 2,972); the four-state check, BIST
faults (stuck bit, coupling and row faults found, clean run passes),
gate-level MBIST and TAP, the floorplan, the SRAM strip and the top's
SRAM bars passed. The hand-off had 90 files, 662 MB.

Both levels ran with ``--record``; ``runs/signoff.csv`` holds what they
wrote.
