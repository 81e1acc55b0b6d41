.. ======================================================================
.. 113-make-signoff.rst
.. make signoff in one piece from a clean clone
.. ======================================================================

==========================================================
Run 113: make signoff in one piece, both levels (run 022)
==========================================================

1 What was run
==============

``make signoff FLOW_CORES=8 TOP_CORES=7 SIGNOFF_JOBS=8`` in a fresh clone of
commit 9543f81 with an empty ``build/`` (a link to an empty folder) and an
empty HOME, started at 15:59 on 2026-12-26. It builds the partition to GDS
(its part is numbered run 022 in ``runs.csv``), writes the partition's
views from its routed database, builds the top to GDS on them, adds the
mesh straps (``make top-eco``), runs ``signoff run`` whole at each level
and then ``make check-own``. A first start at commit 88396d0 was stopped
after 18 minutes, in the partition's global route, to take in the
sign-off configuration of 9543f81; nothing of it was used.

Beside it, on the other cores, ran the partition of run 021, a drc item of
the old top alone, a trial of the top's tree step and, at the end,
``.ci/run`` at low priority.

2 Steps
=======

From ``build/signoff_summary.txt``:

==================  ====================================================
step                verdict and time
==================  ====================================================
part-build          done in 77 min
top-views           done in 1 min
top-build           done in 89 min
top-eco             done in 4 min
signoff sce_part    SIGNOFF OPEN, 25 passed; open: slack, clocks,
                    electrical; 18 min
signoff sce_top     SIGNOFF FAIL, 22 passed; failed: slack; open:
                    equiv, rtl, ir, drc, clocks, electrical, levels;
                    65 min
own-checks          FAILED in 55 min (check-xprop, check-flat)
==================  ====================================================

3 Partition (run 022)
=====================

The partition came out as in run 018, figure for figure: the same
synthesised netlist (MD5), setup +18.863 ps, hold -0.432 ps at FF, cell
area 6,145.6 um2, 42.3 mW, IR 0.704%; its record check passed against the
figures recorded from run 018. Its three misses are the listed ones, so
the run is OPEN.

4 Top (run 113)
===============

This top was built on the routed partition's views from synthesis on,
where run 110 was placed on views of the partition's clock-tree stage and
routed on those of its global route.

==================================  ============================================
step                                figure
==================================  ============================================
clock tree and repair               2,330 hold buffers; setup -0.3 ps, hold
                                    +4.95 ps on placement parasitics
global route                        0 overflow; 110 more hold buffers; setup
                                    -13.6 ps, hold +5.0 ps
detailed route                      8 passes, 63 min 54 s on 7 threads, peak
                                    19.4 GB, 0 violations (15,720, 3,065,
                                    2,467, 247, 96, 6, 6, 0)
final report                        36,857 instances; setup -38.7 ps, hold
                                    -11.1 ps, 86 slew pins
==================================  ============================================

Sign-off, whole (65 min on 8 threads), ended SIGNOFF FAIL with 22 checks
passed (lvs, crossings, gatesim, bench, coverage, mutants, power at
348.1 mW, routing, sdc among them):

- slack: setup -38.6 ps at SS in func and mbist, 20 endpoints
  (``u_dma/write_left`` to ``u_ctrl/slot_owner``); hold -11.9 ps at FF in
  every mode, 57 endpoints, and, outside the pending row of run 112, which
  named FF alone, -6.2 ps at TT (8 endpoints) and -2.2 ps at SS (one),
  ``g_row[3].u_row_station/load_word[94]`` to an SI pin of
  ``u_dist/row_load_data``. This is the one failed check; the row now
  covers every corner, but the whole run was not repeated with it;
- electrical: 86 slew pins at SS (worst 369.9 ps), 54 at TT, 65 at FF;
- clocks: clock-pin slew 105.8 ps at TT on
  ``g_row[2].u_row_station/st_credit[1]`` (72.1 ps in run 112);
- drc: the same 3,853 M4.W.3 markers as run 112, all on SRAM M4 pin metal
  (``make check-drc-top`` on this run's markers and databases: PASS);
- equiv: the 15 stitched partition ``scan_in`` pins; rtl: 1,150 of 6,324
  registers unproved by name pairing; ir: 7.176% and 8.986% (``tool:``
  row); levels: the partition's run is OPEN, not PASS.

5 Own checks
============

``make check-own`` ran last, on this build:

- check-xprop: FAIL only on the whole-top RTL run (Icarus did not finish
  compiling within 600 s); the partition RTL and netlist, the top RTL
  around the partition netlist and the top netlist pass;
- check-scan: PASS, 4 partition chains (129 s) and 16 top chains (208 s);
- check-vt: PASS, SLVT 18.12% of 46,408 partition cells and 23.29% of
  33,517 top cells;
- check-bist: PASS, the clean run passes and the stuck and coupling faults
  are found;
- check-flat: FAIL (1,343 s) on the top's own misses, setup -39 ps at slow
  in func and mbist (27 endpoints) and hold -14 ps at fast (77 endpoints
  in func and mbist, 69 in shift); the worst paths across the partition
  pins meet (setup +253 ps at slow, hold +5 ps at fast);
- check-ir-top: PASS, 1.457% VDD and 1.467% VSS against 1.6%;
- check-ir and check-floorplan: PASS.

``check-drc-top`` is not in that commit's own checks; run afterwards from
commit 40f1b91 on this build's databases and drc markers, it passed (all
3,853 markers on SRAM M4 pin metal).

The whole ``make signoff`` took 5 h 13 min (18,793 s) and exited 2.

6 Trial of the top's tree step
==============================

On the main build's top of run 110 (placed database, partition views of
run 018's routed database), the tree step of commit ff471b6, which moves
clock sinks far from their leaf buffer as the partition's does, moved 31
sinks; setup +0.20 ps and hold +5.0 ps on placement parasitics, and at its
global route (2 threads) setup +0.62 ps and hold +4.6 ps with 22 hold
buffers, against -15.2 ps, +5.0 ps and 294 in run 110. The views differ
from run 110's, so the gain is not the move's alone. It was not routed,
and the flow was taken back with the partition's changes (commit a0fd8ef).
