.. ======================================================================
.. 123-make-signoff.rst
.. make signoff in one piece with the stack blockages, and the trials
.. around it
.. ======================================================================

=====================================================================
Run 123: make signoff (partition run 033), and trials 124 to 127
=====================================================================

1 What was run
==============

``make signoff FLOW_CORES_SIGNOFF=11 TOP_CORES_SIGNOFF=8
SIGNOFF_PART_JOBS=6 SIGNOFF_TOP_FLAGS=--record`` in a fresh clone of commit
9c4b9e6 with an empty ``build/`` and an empty HOME, started at 23:28 on
2026-12-27. The clone was not touched during the run. Its partition is
numbered run 033 in ``runs.csv``. The top's sign-off took ``--record``,
since its placement was new; the record item is then not applicable, and
the figures it wrote were not committed (section 4).

Against run 121 the flow had one change: a placement blockage under each
of the top's M5 VSS/VDD strap pairs (``sce_top_stack_blockages.tcl``,
commit 9c4b9e6), where run 121's port buffer ``input536`` stood between
two via stacks 72 nm apart and kept two M3 violations through 37 routing
passes. ``signoff/pending`` had lost the top's routing row, since a row
under which nothing fails fails its item.

2 Steps
=======

==================  ====================================================
step                verdict and time
==================  ====================================================
part-build          done in 47 min (11 threads)
part-eco            done in 3 min (no swap)
top-views           done in 1 min
signoff sce_part    **SIGNOFF PASS**, 28 checks passed, 19 min on 6
                    threads beside the top's build
top-build           done in 75 min (8 threads), routed clean in 8 passes
top-eco             done in 9 min (DRC step: no violation to move;
                    mesh; 14 threshold-voltage swaps)
signoff sce_top     SIGNOFF FAIL, 26 checks passed, failed lvs and
                    clocks, 56 min on 8 threads beside the early own
                    checks
own-checks-early    FAILED in 28 min, on check-sram-strip alone
own-checks-late     see section 5
timing-record       see section 5
handoff             see section 5
==================  ====================================================

3 Partition (run 033)
=====================

Run 033 repeats run 030 on the same commit of every partition file and
the same 11 threads: detailed routing read 12,967, 1,654, ... violations
as run 030, and the sign-off figures are those of run 030 to the last
digit: setup +11.18 ps at SS, hold +5.15 ps at FF, clock-pin slew
24.3 ps, port-register skew 25.4 ps, IR 0.608% (4.259 mV), power
42.30 mW, 3,103 HB cells, record PASS with 18 figures within 2%. It ended
**SIGNOFF PASS** with 28 checks passed (not applicable: lock, frozen,
antenna, rebuilt, levels, faults).

4 Top (run 123)
===============

The floorplan step put 7 placement blockages under the 7 M5 strap pairs,
6 of them in the spine (``stack blockages: 7 placement blockages under 7
M5 strap pairs``). The tree step put in 5,624 hold buffers (run 121:
4,750); global route had no overflow and left the flow's own scan_en
budget into ``u_apb_regs`` scan enables at -15.03 ps (a path that every
sign-off mode holds constant). Detailed routing on 8 threads read 14,139,
2,874, 2,262, 159, 14, 1, 1 and 0 violations, so the blockage cleared
run 121's boxed-in pin. The DRC step of ``make top-eco`` read 0
violations and wrote the database unchanged; the threshold-voltage step
swapped 14 cells and ended at setup +7.53 ps and hold +6.69 ps in the
flow's view.

The whole sign-off ended SIGNOFF FAIL, 26 checks passed, on two items:

- clocks: port-register skew 51.6 ps at SS in func and mbist (limit
  46.85 ps), 2 of 1,195 port registers over:
  ``g_row[2].u_row_station/u_sum_reduce/chain_one[64]`` at 495.2 ps
  and ``chain_zero[6]`` of the same row at 499.9 ps, against a mean of
  546.8 ps. Both are the last flops of scan chains 14 and 7 (they drive ``scan_out[14]`` and
  ``scan_out[7]``), which the functional modes' scan budget
  (``sce_top_scan.sdc``) makes port registers. The sum chains of
  ``g_row[2]`` sit behind a clock gate hung on a leaf with no delay buffer
  of its own and arrive about 50 ps before the mean, those of ``g_row[0]``
  and ``g_row[1]`` about 33 ps after it.
- lvs: 1,519 n-wells reach no tap (``fill every row``), at x = 353.6,
  364.4, 386.0 um and so on: no filler may stand in a placement blockage,
  so every row piece between two strap pairs without a tap cell of its own
  kept an open n-well.

The other items passed, among them:

==========================  =========================================
figure                      run 123
==========================  =========================================
setup, worst at SS          +6.74 ps in func and mbist; +131.7 ps in
                            shift
hold                        +6.74 ps at FF, +24.6 ps at TT, +23.4 ps at
                            SS
clock-pin slew at TT        34.9 ps (limit 60)
slew and capacitance        no pin over
power at the workload       348.2 mW
IR drop                     1.13% VDD (7.90 mV), 1.340% VSS (9.38 mV),
                            limit 1.6%
routing, drc                0 violations; drc PASS (3,391 s)
equiv, rtl, gatesim         PASS
cells                       25,653 at sign-off's count (28,421
                            synthesized), 38,153 placed
==========================  =========================================

The figures that ``--record`` wrote lie within 2% of the committed
record of run 119 (cell area 5,470.02 against 5,483.48 um2, power 348.199
against 347.779 mW, wire length 654,976 against 666,742 um, setup
+6.74 against +5.90 ps, 2,064 excepted endpoints in both), so the record
file was left as it is.

5 Own checks, timing record and hand-off
========================================

The own checks ran in the run as in run 119, on the final databases and
netlists of both levels and this run's sign-off outputs.

================  ==========================================================
check             result
================  ==========================================================
check-xprop       PASS
check-scan        PASS, 16 chains of 2,821 to 2,972 flops flushed (0.4%
                  over the mean), and the partition's 4 chains
check-vt          PASS, SLVT 19.71% of 42,638 cells (partition) and 20.83%
                  of 38,153 (top)
check-bist        PASS: MBIST over 32 macros clean, a stuck bit and a
                  coupling fault found (MBIST_FAIL 0x00008000), the row
                  case found (0x80200401)
check-gls         PASS: MBIST and TAP runs on the final netlists, tdo_en
                  right at 1,563 of 1,564 and 1,190 of 1,192 falling tck
                  edges (the rest in TAP reset)
check-floorplan   PASS, utilization 51.1%
check-sram-strip  FAIL, the 2 shapes of run 030: an M4 wire and a VIA45 of
                  ``u_bank_a_hi/sram_address[5]`` at x 40.008 to
                  40.115 um, y 51.32 um, inside ``u_bank_a_lo/u_sram``
check-flat        PASS, every mode and corner: setup +4 ps at slow, hold
                  +2 ps at fast (func and mbist)
check-ir-top      PASS, 1.123% VDD and 1.335% VSS at the workload
check-ir          PASS at 1.25 times the workload: partition 0.683% VDD and
                  0.761% VSS, top 1.403% and 1.669%, summed 2.087% and
                  2.430% against 3% (estimates, SRAM power taken as 4 mW a
                  macro)
check-drc-top     PASS, no M4.W.3 marker off SRAM pin metal
================  ==========================================================

``make timing-record`` and ``make handoff`` ran (the hand-off wrote 90
files, 636 MB). Since the top did not sign off, neither replaces the
records of run 119 in ``doc/integration.rst``; the timing record's top
table reads setup +6.7 ps at SS and hold +6.7 ps at FF in func and mbist,
and flat timing passes in every mode.

6 Trials around the run
=======================

124: the stack blockages before the run
---------------------------------------

From run 121's partition views, 4 threads, stopped after global route,
to see that the floorplan step ran and the placement held: 7 blockages,
no overflow, and 5,624 hold buffers, the figures that run 123 then read
on 8 threads.

125: the DRC step with the clock tree's rules cleared
-----------------------------------------------------

On run 122's routed top (run 121's placement, which kept the two
violations at ``input536``), 4 threads. A router pass with no cell moved
had read 270 violations, 268 of them clock-tree nets against VDD or VSS on
M1 and M2 near their pins: those nets carry the tree's non-default rules
(double spacing on every layer), by which the router judges their routed
wires once called again. The same pass with the rules cleared read only
the two violations that the first route had left. With the rules cleared
on every net that is not routed again (commit c2a752c), the DRC step
moved ``input536`` 7 sites west and 8 neighbours, routed 18 nets again,
and the router ended clean in 9 passes (177, 83, 57, 57, 2, 2, 1, 1, 0
violations) in 27.5 min. Run 123 did not need the step.

126: the n-wells
----------------

On run 123's routed top, 4 threads: the filler step again with the
strap-pair blockages removed first (commit de8891d), then ``do-finish``,
the GDS and ``make top-eco`` as in the run, and ``signoff run --only lvs``:
lvs PASS, 7 of 7 items, where run 123 read 1,519 n-wells with no tap.

127: the scan-chain ends
------------------------

From run 123's placement, with the scan-tail step in the tree step
(commit 259e9b6) and the blockages removed before the fillers, 4 threads
to global route and 8 after. On the trial global route, over 1,196 port
registers of clk (mean 594.2 ps in the flow's view), 9 chains took
another last flop, each within 49 um of the old one: chains 14 and 7 now
end on ``g_row[2].u_row_station/store_data_out[70]`` (-0.4 ps) and
``g_row[3].u_row_station/chal[17]`` (-2.1 ps), where run 123's ended
-35.6 and -30.4 ps from the mean. After the flow's global route every
chain's last flop read within 23.5 ps of the mean, and ``make check-scan``
on that netlist flushed all 16 chains (2,821 to 2,972 flops, the same
lengths and polarities as run 123).

The trial was then routed on 8 threads: 17 passes in 46 min 54 s (13,859,
2,663, 2,199, 149, 47, 10, 10, then 5 for eight passes, then 0), with a
peak of 20.3 GB; the filler step removed the 7 blockages first and placed
71,591 fillers. ``make top-eco``: the DRC step read no violation, the
threshold-voltage step swapped 10 cells and ended at setup +5.35 ps and
hold +11.68 ps in the flow's view. ``signoff run --only
parasitics,slack,clocks,lvs,routing`` (8 threads) passed all five items:

==========================  =========================================
figure                      trial 127
==========================  =========================================
port-register skew          34.3 ps at SS (limit 46.85; run 123:
                            51.6 ps, run 119: 44.0 ps)
clock-pin slew at TT        34.8 ps (limit 60)
setup, worst at SS          +4.65 ps
hold, worst                 +11.62 ps
lvs                         PASS, 7 of 7 items
routing                     PASS, 0 router violations
==========================  =========================================

This is a trial from run 123's placement, not a ``make signoff`` in one
piece.

A whole ``signoff run`` of the trial's top (12 threads, 53 min) then
ended SIGNOFF FAIL with 27 checks passed, among them clocks, lvs, drc
(2,707 s), ir, equiv, rtl and gatesim, and two failed:

- levels: ``sce_part: no run of its own has judged this GDS``. The trial's
  clone takes the partition from run 123's build through a link, and its
  own ``build/signoff/sce_part`` is empty, so no partition report stood
  beside the top.
- record: ``power_mw`` 9.79 against 347.78 recorded. That is the top's
  own power without the eight partitions: 9.79 + 8 x 42.30 = 348.2 mW,
  run 123's figure with the partitions' reports present. The other 18
  figures lay within 2%.

Both follow from the trial's missing partition report, not from the top;
they are to be judged again in the next ``make signoff``.
