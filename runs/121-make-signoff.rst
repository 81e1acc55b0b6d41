.. ======================================================================
.. 121-make-signoff.rst
.. make signoff in one piece, and the top's steps after it was stopped
.. ======================================================================

==================================================================
Run 121: make signoff (partition run 030, top stopped in routing)
==================================================================

1 What was run
==============

``make signoff FLOW_CORES_SIGNOFF=11 TOP_CORES_SIGNOFF=8
SIGNOFF_PART_JOBS=6`` in a fresh clone of commit 2ea8d9e with an empty
``build/`` and an empty HOME (``env -i`` with PATH alone), started at 17:46
on 2026-12-27. Its partition is numbered run 030 in ``runs.csv``. The
partition took 11 threads, as run 027 of run 119, so that it was placed as
run 027 and trials 028 and 029 were.

Against run 119 the flow had the three partition changes of
``runs/119-make-signoff.rst`` section 6 (commits c2d0316, 896127a and
51e9eda), and ``signoff/pending`` had lost the partition's rows and the
top's level row, since a row under which nothing fails fails its item.

2 Steps
=======

==================  ====================================================
step                verdict and time
==================  ====================================================
part-build          done in 44 min (11 threads)
part-eco            done in 3 min (no swap, setup +11.18 ps in the flow)
top-views           done in 1 min
signoff sce_part    **SIGNOFF PASS**, 28 checks passed, 16 min on 6
                    threads beside the top's build
top-build           stopped at 20:21 in detailed routing, 1 h 47 min in
                    (8 threads), see section 4
==================  ====================================================

The run was stopped at 20:21, after 2 h 35 min, since the top's router had
kept the same two violations from its 12th pass to its 49th and that pass
had run for over 20 minutes on one region. Nothing after the top's build
ran in this run: the top's ECO and sign-off, the own checks, the timing
record and the hand-off.

3 Partition (run 030)
=====================

The partition was built from commit 2ea8d9e on 11 threads, as run 027 of
run 119, so that its placement is that of run 027 and of trials 028 and
029. Against run 027 it has the three changes of
``runs/119-make-signoff.rst`` section 6: bounded port-skew moves (commit
c2d0316), the slew step in the partition ECO (commit 896127a) and the
flow's 20 ps hold margin on the control inputs (commit 51e9eda).

The tree step moved no port register to another leaf (run 027: 22, 13 of
them to one leaf); its port-skew script read the worst of 809 port
registers 110.6 ps off the mean, on the two input clock gates of
``u_io``, for which it found no nearer leaf. The tree step put in
3,103 hold buffers and global route 565 more; the final netlist has 3,103
HB cells (run 027: 3,096). Detailed routing took 7 passes and 26 min on
11 threads (12,967, 1,654, 961, 16, 5, 5, 0 violations), with a peak of
19.8 GB. The routed base met setup at +11.18 ps in the flow's view, and
``make part-eco`` swapped no cell for setup or slew.

The whole sign-off ended **SIGNOFF PASS** with 28 checks passed and none
failed, in 16 min on 6 threads beside the top's build (not applicable:
lock, frozen, antenna, rebuilt, levels, faults). The figures are those of
trial run 029 on the same placement: setup +11.18 ps and hold +5.15 ps.

==========================  =========================================
figure                      run 030
==========================  =========================================
setup, worst at SS          +11.18 ps, ``u_seq/pass_log_size[2]`` to
                            ``u_unpack/word_q[104]``
hold, worst at FF           +5.15 ps, ``scan_in[3]`` to
                            ``u_io/sum_inf[44]`` (SI); +15.30 ps at TT,
                            +21.81 ps at SS
port-register skew          25.4 ps at SS, 23.1 ps at TT, 21.5 ps at FF
                            (limit 46.85), 808 port registers
clock-pin slew at TT        24.3 ps (limit 60), 5,137 pins
slew and capacitance        no pin over; worst slew 292 ps at SS
                            (limit 320), worst load 14.06 fF
power at the workload       42.30 mW
IR drop                     0.547% VDD, 0.608% VSS (limit 0.8%), both at
                            ``u_bank_a_lo_sram_clock_buffer``
drc, lvs, equiv, rtl        pass (258 rules)
bench, coverage, mutants    12 runs pass; 100% of lines and branches;
                            29 of 30 and 16 of 20 mutants caught
cells                       36,528 synthesized; 34,521 at sign-off's
                            count, buffers and ties aside
die area                    23,147 um2 (goal met)
record                      pass, 18 figures within 2% of the record
==========================  =========================================

4 Top (run 121)
===============

The top was synthesized and placed on the views of run 030 as in run 119.
In its tree step the scan-enable split added 311 BUFx4f (run 119: 299) and
hold repair put in 4,750 buffers (run 119: 3,016); global route's repair
found 516 slew violations, put in 58 buffers and 208 more hold buffers, and
left setup at +0.21 ps in the flow's view, with no overflow.

Detailed routing on 8 threads read 15,157, 3,377, 2,783, 373, 195, 185,
128, 115, 95, 47, 47 and 3 violations in its first 12 passes (run 119:
28 passes to none), and then 2 in every pass from the 12th to the 48th.
Both are M3 spacing violations between ``net535`` and ``VDD``:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:net535 net:VDD
           bbox = (348.2970, 1.6030) - (348.3000, 1.6370) on Layer M3
   violation type: Metal Spacing
           srcs: net:net535 net:VDD
           bbox = (348.2970, 2.1430) - (348.3000, 2.1770) on Layer M3

``net535`` is the output of the port buffer ``input536`` (BUFx2, at 348.03,
1.35 um in the bottom rows of the spine), which stands between a VSS M5
strap (348.000 to 348.120 um) and a VDD M5 strap (348.192 to 348.312 um),
each with an M2 to M5 via stack on every rail. Its M3 ran 3 nm from the
VDD stack's M3. The 49th pass had run for over 20 minutes at about 4.3
cores of 8, on one region, when the run was stopped.

5 Changes after the run
=======================

================================  ==========================================
change                            reason and figure
================================  ==========================================
the top's detailed routing stops  run 121's router held two violations from
after 30 passes (commit a76b704)  pass 12 to pass 49, and the 49th pass ran
                                  over 20 minutes on one region; run 119
                                  reached none in 28 passes
``make top-eco`` starts with a    each standard cell on a signal net of a
DRC step in                       violation left by the router, within 1 um
``sce_top_eco_drc.tcl``           of its marker, moves to the nearest site
(commits a76b704 and 8c21265)     clear of the M2 to M5 supply via stacks
                                  (a free site in its row or two rows
                                  either side, else its row's nearest clear
                                  site with the neighbours within 3 um
                                  freed for the legaliser), and every moved
                                  cell's nets are routed again; with no
                                  violation the database passes unchanged
``check-flat`` reads the top's    on the flat netlist the project's SDC
constraints as sign-off applied   referred the AXI budgets to the mean
them, and gives the SRAM arcs     arrival of all registers, the
their 10% derate (commit          partitions' among them: a partition
2fc9d7f)                          register at 566.7 ps in place of a top
                                  register at 551.7 ps, so that
                                  ``m_axi_wready`` read -9.1 ps flat against
                                  +5.90 ps at sign-off in run 119; on run
                                  119's outputs the corrected session read
                                  +6 ps setup at slow and +1 ps hold at fast
                                  (func)
================================  ==========================================

The DRC step was tried on run 119's routed top with a marker written for
the test (``tests/cases/top_eco_drc_marker.rpt``, on the hold buffer
``hold6939`` beside the same VDD stack, at 348.25, 0.81 um). Five
earlier versions stopped with an error each: the M1 to M2 rail arrays
counted as stacks, so no site was clear; the legaliser put the cell back
from an occupied site, and again from a site outside the spine's rows; no
free site clear of the stacks lay within two rows and 100 sites in that
crowd of port buffers; and with neighbours freed the legaliser still put
the cell back into its old site. In the sixth version the
cell held a clear site 3 sites east and the legaliser moved 9 neighbours
to make room (up to 5.9 um), and 20 nets lost their wires. The router's
first pass on the whole top then took 20.5 min on 3 threads and left 439
violations on M1 to M7, most of them M1 and M2 spacing; the trial was
stopped in its second pass to free the machine, so whether the step
converges there was not seen. A report line that it cannot read
(``tests/cases/top_eco_drc_unread.rpt``) stops it with an error.

6 The top's steps after the stop
================================

The clone was moved to commit a76b704, and then to 8c21265 before the
ECO, and the top's steps of ``make signoff`` were started again from its
global route at 20:22 (``make top-final TOP_CORES=8``, then ``make
top-eco``). This is not a ``make signoff`` in one piece.

- ``top-final``: detailed routing on 8 threads repeated run 121's passes
  (15,157, 3,377, ... 3, 2) and stopped after its 30th with the same two
  violations; the step was done in 56 min.
- ``top-eco``, DRC step: ``input536`` moved from 348.03 to 347.652 um, 7
  sites west, clear of both stacks; 15 cells of its row were freed and the
  legaliser moved 8 of them; 9 cells and 18 nets in all lost their wires.
  Global route ran again, and the incremental detailed route read 436
  violations after its first pass and 351 after its second. It then
  stopped on DRT-1231, a pin without an access point
  (``g_row[1].u_row_station/chal[126]/D``), and the step fell back to a
  full detailed route of all 42,379 signal nets.
- That route was stopped at 21:43 in its first pass, since it and the
  top's sign-off (51 min in run 119) could not end in the time left.

So the DRC step moves the cell as written, but the router, called again
on the routed database, finds violations that the moves do not explain.
To tell them apart, the DRC step's routing alone (fillers removed, global
route, two router passes) was run on run 121's routed top with no cell
moved, on 8 threads. It read 270 violations after each pass, 91 M1 and
177 M2 spacing and the two M3 ones: 268 of the 270 are on clock-tree nets
(``clknet_*``, ``delaynet_*_clk``, ``clk_regs``, ``pclk``, ``tck``)
against VDD or VSS, all in the spine (x 350 to 400 um), and the other two
are the violations of ``net535``. The routed top had none of them when the
first route ended, so the second call of the router judges the clock
nets' wires against the rails differently; the clock nets carry the tree's
non-default rule. The cause was not read further. Until it is, the DRC
step cannot end clean on this top.

7 Own checks
============

No own check ran in ``make signoff``. Two were run on their own:

- ``make check-sram-strip`` on run 030's routed partition: FAIL, two
  shapes of ``u_bank_a_hi/sram_address[5]`` inside ``u_bank_a_lo/u_sram``,
  an M4 wire at x 40.008 to 40.104 um and a VIA45 at x 40.069 to 40.115 um,
  both at y 51.320 um, on no pin; every SRAM's 267 signal and 438 supply
  landings lie on its pins, at most 11 nm past a pin. As in run 027, the
  shapes lie at the pinless west end of the pin edge.
- ``make check-sram-strip`` on trial run 032 (below): SRAM STRIP PASS,
  no shape off the pins in any of the four SRAMs.
- ``make check-flat`` of commit 2fc9d7f on run 119's sign-off outputs
  (``FLAT_JOBS=1``, 1,597 s): FLAT TIMING PASS in all six sessions.

.. code-block:: text

   PASS     func   slow   setup WNS 0.006 ns TNS 0.000 ns (0), hold WNS 0.012 ns TNS 0.000 ns (0), 0 unconstrained
   PASS     func   fast   setup WNS 0.223 ns TNS 0.000 ns (0), hold WNS 0.001 ns TNS 0.000 ns (0), 0 unconstrained
   PASS     shift  slow   setup WNS 0.143 ns TNS 0.000 ns (0), hold WNS 0.012 ns TNS 0.000 ns (0), 0 unconstrained
   PASS     shift  fast   setup WNS 0.512 ns TNS 0.000 ns (0), hold WNS 0.001 ns TNS 0.000 ns (0), 0 unconstrained
   PASS     mbist  slow   setup WNS 0.006 ns TNS 0.000 ns (0), hold WNS 0.012 ns TNS 0.000 ns (0), 0 unconstrained
   PASS     mbist  fast   setup WNS 0.223 ns TNS 0.000 ns (0), hold WNS 0.001 ns TNS 0.000 ns (0), 0 unconstrained

Hold across the partitions' boundary is +1 ps at fast, on
``g_row[2].u_row_station/cmd_op[2]`` to ``u_part_2/u_io/cmd_op_q[2]``,
with run 027's partition inside.

The SRAM strip was worked on beside the run, from trial 029's tree (run
027's placement), with the SRAM master's obstructions edited in the
database to those of the new abstract:

- Trial 031 obstructed the strip again in every gap between pins, up to
  72 nm from the landings' enclosures. Detailed routing held about 2,100
  violations from its 5th pass (1,029 M4 spacing and 1,029 end-of-line
  keep-out at pin landings against the new pieces, 36 minimum area): a
  landing's M4 needs 84 nm for its 0.002 um2 minimum area. It was stopped.
- Trial 032 obstructs it only beyond 132 nm of every pin: the pinless end
  of each pin edge, where runs 027 and 030 had their foreign shapes, and
  the three wide gaps between pin groups. It routed clean in 7 passes, and
  ``check-sram-strip`` passed. ``signoff run --only
  parasitics,slack,routing,clocks,electrical`` on its base variant passed
  routing, electrical, parasitics and clocks, and read setup +2.31 ps at
  SS before any ECO (run 030: +11.18 ps), but slack failed on hold
  -0.65 ps at FF, ``bist_pattern[1]`` to ``u_io/bist_pattern_q[1]``, one
  endpoint. The
  change is in ``sce_part_sram_lef.py`` as ``--obstruct-strip-ends``,
  which the flow passes only with ``PART_SRAM_STRIP_ENDS=1``; it is off.

8 Not done
==========

- The top was neither routed clean nor signed off on run 030's views, so
  neither level's hand-off, IR maps, timing record or BIST and TAP record
  comes from this run; those of run 119 stand, and release 1.0 is not
  marked.
- The DRC step of ``make top-eco`` has not ended on a real database: its
  incremental route stopped on DRT-1231 and the full route it falls back
  to was stopped.
