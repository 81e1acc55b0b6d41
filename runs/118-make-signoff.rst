.. ======================================================================
.. 118-make-signoff.rst
.. make signoff with the closure changes, both levels
.. ======================================================================

===========================================================
Run 118: make signoff with the closure changes (run 025)
===========================================================

1 What was run
==============

``make signoff FLOW_CORES_SIGNOFF=8 TOP_CORES_SIGNOFF=8
SIGNOFF_PART_JOBS=4`` in a fresh clone of commit fa346f9 with an empty
``build/`` and an empty HOME, started at 05:34 on 2026-12-27. Its
partition is numbered run 025 in ``runs.csv``. At 06:26, during the
partition's detailed route, the clone was fast-forwarded to commit
71a4988, which brought the top's new scan stitch and synthesis (run 117)
and the south-edge VDD straps of the top's mesh ECO. No partition input
had changed by then, so the partition is that of fa346f9 and the top that
of 71a4988. The run is therefore not a one-piece run of one commit. Its
recipe was the one of fa346f9, which has no timing record or hand-off step
and does not run ``check-gls`` or ``check-sram-strip``.

Beside it ran the SRAM clock trial of run 026, the project's unit tests and
gate-level checks being written, a top global-route trial (section 5) and,
at low priority, ``.ci/run`` on commit 9c6479f (passed in 1,568 s).

Against run 113, the last ``make signoff``, the flow had these changes:

- the SRAM grid's M4-M5 vias take a 0.264 um M4 enclosure
  (``sce_part_pdn_vias.tcl``, 1,752 vias);
- the partition's trunk clock buffers are moved beside the M5 straps, four
  rows off the core's edge, and the ECO's swap of two named buffers is gone;
- the partition's abstract gives its M6 supply straps as 2,072 pieces cut
  halfway between their vias;
- the top's stitch keeps the partition scan pins as the RTL wires them,
  with 16 chains of 2,821 to 2,972 flops and a lockup latch on chain 9,
  and the top's synthesis keeps every register;
- the top's mesh ECO adds two VDD straps along the south edge;
- the partition's sign-off runs beside the top's build.

2 Steps
=======

The steps are listed below from ``build/signoff_summary.txt``.

==================  ====================================================
step                verdict and time
==================  ====================================================
part-build          done in 94 min
part-eco            done in 5 min (21 swaps, setup +5.81 ps in the flow)
top-views           done in 2 min
signoff sce_part    SIGNOFF PASS, 29 checks, 34 min on 4 threads beside
                    the top's build
top-build           done in 104 min
top-eco             done in 7 min (164 mesh straps, 1 swap)
signoff sce_top     SIGNOFF FAIL, 25 checks passed, 67 min on 8
                    threads beside the early own checks
own-checks-early    FAILED in 37 min, on check-xprop alone
own-checks-late     FAILED in 28 min, on check-flat alone
==================  ====================================================

3 Partition (run 025)
=====================

The routed base missed setup by 67.04 ps (TNS -262.78 ps) on three HB4
hold cells in series into ``u_bank_a_hi/u_sram/wd_in[43]``, the cause that
run 026 then removed. ``make part-eco`` swapped 21 cells. The whole
sign-off ended SIGNOFF PASS with 29 checks, the die-area goal among them.

==========================  =========================================
figure                      run 025
==========================  =========================================
setup, worst at SS          +5.81 ps
hold, worst at FF           +5.05 ps
port-register skew          24.2 ps (limit 46.85)
clock-pin slew at TT        32.5 ps (limit 60)
power at the workload       42.17 mW
IR drop                     0.600% VDD, 0.759% VSS (limit 0.8%)
drc                         0 markers
cells                       36,626 synthesized, 43,281 placed
die area                    23,147 um2 (goal 23,150)
==========================  =========================================

The IR drop on VDD fell from 0.808% in run 023 (0.762% with the named
buffers slowed in run 024) to 0.600% with the trunk buffers moved, and no
buffer slowed. VSS was 0.765% in run 024 and is 0.759%.

4 Top (run 118)
===============

The top was synthesized with every register kept (28,421 cells) and
stitched into 16 chains on the RTL's partition pins. Its tree step put in
1,951 hold buffers and global route 192 more, with no overflow. Detailed
routing took 10 passes and 65 min on 8 threads (16,221, 3,445, 3,044, 318,
149, 77, 8, 7, 7, 0 violations), with a peak of 20.6 GB. The flow's report
of the routed base read -80.75 ps, most of it on paths from ``scan_en``
and ``test_mode``, which no sign-off mode times. ``make top-eco`` added 164
mesh straps with 7,442 via arrays and swapped one cell.

The whole sign-off ended SIGNOFF FAIL with 25 checks passed. The items
that run 116 left open now pass:

================  ==========================================================
item              run 118
================  ==========================================================
equiv             all partition inputs and registers proved; failed only on
                  its pending row of run 116, which nothing fails under
rtl               every register proved; failed only on its pending row
drc               PASS, no M4.W.3 marker in the 465 windows drawn (3,853 in
                  run 116); 252,493 markers in 18 rules that stock blocks
                  break too, not judged
ir                PASS, 1.30% VDD and 1.50% VSS with the partitions fed at
                  the abstract's 2,072 supply pieces (7.17% and 8.97% on
                  seven rectangles in run 116)
macros            PASS with the abstract in pieces
levels            PASS on the partition's PASS
goals             PASS, die 225,125.8 um2 (goal 225,130)
================  ==========================================================

Three checks fail on new misses, listed in ``signoff/pending``:

- slack: setup -23.5 ps at SS in func and mbist, 18 endpoints, from
  ``m_axi_rvalid`` through ``u_axi_master`` to ``u_dist/beats_left[10]``.
  The ECO had read +8.78 ps on the same path, since it took the port
  budgets' reference register from the written SDC. With the SDC read
  again after the SPEF (commit 80a9c57), the ECO read -22.49 ps on this
  database and reached +6.44 ps with 10 swaps (a trial in a copy, not
  signed).
- electrical: 66 SE pins over the 320 ps slew limit at SS, worst
  449.5 ps, all on one net of the ``scan_en`` tree (a BUFx16f with 106
  loads in the spine). The driver's output reads 78 ps, so the wire sets
  the slew. The flow's global route had already left 41 of them.
- record: the excepted endpoints (2,064 against 2,028) and setup moved
  with the rebuilt top.

Hold was met at every corner (+5.2 ps at SS, +7.2 ps at FF), port-register
skew was 36.7 ps and clock-pin slew 32.5 ps, and power 347.3 mW.

The own checks on this run's databases gave the results below.

================  ==========================================================
check             result
================  ==========================================================
check-xprop       FAIL on the whole-top RTL run alone (Icarus did not finish
                  in 600 s, the multiplier before commit 6b82a2d); the
                  partition RTL and netlist, the top around the partition
                  netlist and the top netlist pass
check-scan        PASS, 16 chains of 2,821 to 2,972 flops flushed, 0.4% over
                  the mean, and the partition's 4 chains
check-vt          PASS, SLVT 19.55% (partition) and 20.70% (top)
check-bist        PASS, clean, stuck and coupling runs on both final netlists
check-floorplan   PASS
check-flat        FAIL, setup -20 ps (15 endpoints) in func and mbist at slow,
                  the sign-off slack miss; shift and the fast corner pass,
                  hold met everywhere
check-ir-top      PASS, 1.298% VDD and 1.495% VSS
check-ir          PASS, at 1.25 times the workload partition 0.754% VDD and
                  0.949% VSS (at ``u_bank_a_lo_sram_clock_buffer``), top
                  1.623% and 1.869%, summed 2.377% and 2.818% against 3%
                  (estimates, SRAM power taken as 4 mW a macro)
check-drc-top     PASS on an empty list of M4.W.3 markers
================  ==========================================================

5 Global-route trial on the slew miss
=====================================

On a copy of run 118's tree database, ``set_max_fanout 32`` was set before
the global route (``PRE_GLOBAL_ROUTE_TCL``). The repair found 437 slew and
221 fanout violations and inserted 428 buffers, and the stage ended with
540 slew pins and setup -38.70 ps, against 41 slew pins in run 118's own
global route. The limit was not taken into the flow.

6 Changes after the run
=======================

The changes below were made on run 118's databases and are in the flow
for the next ``make signoff``. None of them was signed.

==============================  ==============================================
change                          figure on run 118's databases
==============================  ==============================================
the top's ECO reads the SDC     setup read -22.49 ps (sign-off -23.5 ps),
again after the SPEF            then +6.44 ps after 10 swaps
(commit 80a9c57)
a third south VSS strap at      worst VSS drop 1.495% to 1.350%, VDD 1.298%
14.9 um in the top's mesh       (``top_ir.py`` on the abstract's pieces;
(commit 19a03a3)                sign-off read 1.30% and 1.50% before it)
SRAM clock taps (run 026)       the partition's routed base +22.00 ps with no
                                ECO, on run 023's placement
==============================  ==============================================

7 Not checked
=============

``check-gls`` and ``check-sram-strip`` were added after the recipe of
this run and were not run on its databases. The whole-top RTL run of
``check-xprop`` used the multiplier before commit 6b82a2d and timed out,
as before. The partition of this run has neither the SRAM clock taps of
run 026 nor the recoded multiplier, and the top's ECO had not yet read the
SDC again after the SPEF.
