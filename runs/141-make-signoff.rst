.. ======================================================================
.. 141-make-signoff.rst
.. Run 141: the partitions' clock pins with both setup and hold uncertainty
.. ======================================================================

=====================================================================
Run 141: setup and hold uncertainty at the partitions' clock pins
=====================================================================

1 What changed, and why
=======================

The top's constraints (``constraints/sce_top_clocks.sdc``) gave each
partition's ``clk`` pin a hold uncertainty of 33 ps, 25 ps more than the
clock's, by ``set_clock_uncertainty -hold`` alone. An uncertainty set on
a pin replaces the clock's at that pin for setup and hold alike, so the
setup checks into the partitions carried none. This was seen with
``sta`` on a two-flop case (one run each, Liberty of the kit's TT
sequential cells, 500 ps clock, 28 ps setup and 8 ps hold on the clock):

==============================================  ============  ===========
on the capture flop's clock pin                 setup line    hold line
==============================================  ============  ===========
nothing                                         -28.00        8.00
``-hold 33``                                    none          33.00
``-hold 33`` and ``-setup 28``                  -28.00        33.00
==============================================  ============  ===========

Commit 68a13d8 gives the pins ``set_clock_uncertainty -setup 28`` beside
the hold figure. The three modes (``func``, ``shift``, ``mbist``) all
source that file.

2 Run 141: make signoff of commit 68a13d8
=========================================

``make signoff FLOW_CORES_SIGNOFF=11 TOP_CORES_SIGNOFF=8
SIGNOFF_PART_JOBS=6 SIGNOFF_PART_FLAGS=--record SIGNOFF_TOP_FLAGS=--record``
ran in a clean clone of commit 68a13d8, with an empty ``build/`` and an
empty HOME under ``env -i``, from 14:26 on 2026-12-31. ``.ci/run`` of
commit a8b32f4 ran beside it at 4 threads for its first 41 min.

.. code-block:: text

   part-build: done in 104 min
   part-eco: done in 6 min
   top-views: done in 2 min
   top-build: FAILED in 34 min
   top-eco: FAILED in 0 min
   signoff sce_part: SIGNOFF PASS sce_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record in 36 min

The steps after it failed for want of a routed top.

The partition (run 047) passed sign-off, 27 checks: setup +10.09 ps at
SS (``u_seq/pass_log_size[0]`` to ``u_unpack/word_q[64]``), hold
+4.92 ps at FF, static IR 0.571% VDD and 0.556% VSS against 0.8%, at
55.84 mW. Run 046 read +6.13 ps and +2.97 ps from the same partition
inputs; why the figures moved was not read.

The top's global route stopped on one overflow (GRT-0116): 25 wires
against 24 M4 tracks in one gcell at (348.84, 3.42) um, on the die's
south edge under the spine, with 19.54% of the router's capacity in use.
The 25 nets, read from the failed database, are two-pin nets between the
spine's south input-port buffers (``input431`` to ``input934``, at
x = 345.8 to 349.3 um) and their hold buffers 4 to 8 um east of them.
The router named 23% as enough where the platform keeps 25% of each
layer for the detailed router.

3 Global route at 23%, and the run resumed
==========================================

Commit 6464b67 adds ``flow/scripts/sce_top_grt_layers.tcl``, run by the
flow's global route step of the top, which sets the adjustment to 23% on
M2 to M7. Nothing before global route changes, so the same clone was
brought to that commit and ``make signoff`` was started again with
``SIGNOFF_REUSE="part-build part-eco top-views"`` from 17:14; the
flow's make redid the top from ``5_1_grt`` on, on the clock-tree
database of the first pass.

Global route then ended with no overflow, 19.38% in use. The derated
capacity rose 0.38% in all: 1.67% on M2, under 0.2% on M3, M6 and M7,
and none on M4 (1,050,115 to 1,050,122); why M4's figure did not move
was not read. The route step's timing repair found no setup violation
and 159 hold endpoints under its 20 ps margin (171 hold cells). The
partition's sign-off ran again beside it and gave the same figures
(SIGNOFF PASS, 27 checks, in 38 min).

A probe (``report_checks`` on that global-route database with placement
parasitics and the flow's slow and fast corners) read the worst setup
path into a partition at +216.19 ps, with the 28 ps setup uncertainty
now on ``u_part_4/clk``, and the worst hold path into one at +20.37 ps
with 33 ps; the top's worst setup was +4.54 ps and its worst hold
+18.01 ps. These are the flow's estimates, not sign-off's.

4 Where the run stood
=====================

Detailed routing of the top began at 17:27 and ended with no violation
after 27 passes (15,653, 3,338 and 2,550 violations after passes 0, 1
and 2; 17 after pass 14), with 657,307 um of wire; the route step took
1 h 56 min at 8 threads. The flow's report of the routed top read setup
-11.30 ps (total -32.38 ps) on ``u_dma/read_burst_address[2]`` to
``u_dma/read_burst_address[11]``, a path inside the top. ``make
top-eco`` then ran: its threshold-voltage step swapped 16 cells and
ended at setup +6.39 ps and hold +9.17 ps on the flow's extraction, and
its clock slew step read 6,403 register clock pins and none over 60 ps
at the slow corner, so it left the database as it was. This is the first
``make signoff`` to run that step.

The top's sign-off (``signoff run signoff/sce_top.toml -j 8 --record``)
began at about 19:41. At 20:03, when this record was last written, it had
not ended; these items had passed, from its log:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 44 s
   PASS  size         2 of 2 items passed, 61 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  grid         7 of 7 items passed, 92 s
   PASS  crossings    11 of 11 items passed, 226 s
   PASS  macros       7 of 7 items passed, 382 s
   PASS  equiv        6 of 6 items passed, 440 s
   PASS  parasitics   3 of 3 items passed, 632 s
   PASS  electrical   19 of 19 items passed, 636 s
   PASS  slack        54 of 54 items passed, 640 s
   PASS  corners      14 of 14 items passed, 640 s
   PASS  rtl          6 of 6 items passed, 823 s
   PASS  bench        17 of 17 items passed, 1029 s
   PASS  constrained  26 of 26 items passed, 1070 s
   PASS  clocks       33 of 33 items passed, 1071 s
   PASS  exceptions   3 of 3 items passed, 1072 s
   PASS  sdc          34 of 34 items passed, 1086 s
   PASS  power        5 of 5 items passed, 1104 s
   PASS  gatesim      24 of 24 items passed, 1156 s
   PASS  coverage     3 of 3 items passed, 1239 s

Its ``routing``, ``drc``, ``lvs``, ``ir``, ``levels``, ``goals`` and
``record`` items had no result yet, so the top has no verdict from this
run. Sign-off's applied constraints (``timing/MODE/SS`` and
``FF/effective.sdc``) give every partition's ``clk`` pin
``set_clock_uncertainty -setup 0.028`` and ``-hold 0.033`` in all three
modes. Its timing reports read the worst setup at +7.2 ps (func, SS)
and the worst hold at +9.5 ps (FF); these two figures were read from
``setup.rpt`` and ``hold.rpt``, not from a finished report. The own checks
of the routed top (``own-checks-early``, then ``own-checks-late``) had
not ended either.

5 How the run ended
===================

The run was cut off when its session stopped. The top's sign-off log
ends after the ``coverage`` group (1,239 s), so ``routing``, ``drc``,
``lvs``, ``ir``, ``levels``, ``goals`` and ``record`` never ran, no
``report.json`` was written and the top has no verdict from this run.
The own checks of the routed top did not end either. Run 141 signs
nothing off: besides being cut off, it reused a partition and views
built at commit 68a13d8 while its top was built at 6464b67.
