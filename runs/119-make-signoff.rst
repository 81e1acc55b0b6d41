.. ======================================================================
.. 119-make-signoff.rst
.. make signoff in one piece, both levels
.. ======================================================================

=================================================
Run 119: make signoff in one piece (run 027)
=================================================

1 What was run
==============

``make signoff FLOW_CORES_SIGNOFF=11 TOP_CORES_SIGNOFF=8
SIGNOFF_PART_JOBS=6`` in a fresh clone of commit 9f98dcf with an empty
``build/`` and an empty HOME, started at 12:10 on 2026-12-27. The clone was
not touched during the run, so every step ran the flow of that one commit.
Its partition is numbered run 027 in ``runs.csv``. The partition took 11
threads, not the default 14, because the global-route trial of run 120 held
four threads until 13:20; the thread counts were pinned from the start.

Against run 118 the flow had these changes:

- the partition's SRAM clock taps of run 026 (commit 92e3b89);
- the multiplier recoded without self-instantiation (commit 6b82a2d);
- the top's threshold-voltage ECO reads the project's SDC again after the
  SPEF (commit 80a9c57);
- a third south VSS strap in the top's mesh ECO (commit 19a03a3);
- the scan-enable split in the top's tree step (commit fe51a08);
- the timing record, ``check-gls``, ``check-sram-strip`` and ``make
  handoff`` as steps of ``make signoff``;
- the top's pending rows of run 118 removed, since a row under which
  nothing fails fails its item.

2 Steps
=======

The steps are listed below from ``build/signoff_summary.txt``.

==================  ====================================================
step                verdict and time
==================  ====================================================
part-build          done in 69 min (11 threads)
part-eco            done in 5 min (3 swaps, setup +17.41 ps in the flow)
top-views           done in 1 min
signoff sce_part    SIGNOFF FAIL, 25 checks passed, failed slack, clocks
                    and electrical, 25 min on 6 threads beside the top's
                    build
top-build           done in 96 min (8 threads)
top-eco             done in 5 min (165 mesh straps, no swap)
signoff sce_top     SIGNOFF FAIL, 27 checks passed, failed levels and
                    record, 51 min on 8 threads beside the early own
                    checks
own-checks-early    FAILED in 24 min, on check-sram-strip alone
own-checks-late     FAILED in 21 min, on check-flat alone
timing-record       done in under a minute
handoff             done in under a minute, 90 files and their
                    checksums, 643 MB
==================  ====================================================

The run ended at 16:23 with exit status 2, after 4 h 12 min.

3 Partition (run 027)
=====================

The SRAM clocks were tapped as in run 026: the hi banks from the clock
port with eight repeaters, ``u_bank_a_lo`` from ``clknet_1_0_0_clk_regs``
with one and ``u_bank_b_lo`` from ``clknet_0_clk_regs`` with two. The tree
step put in 3,089 hold buffers and global route 663 more; the final
netlist has 3,096 HB cells against 3,552 in run 025. Detailed routing took
5 passes and 37 min on 11 threads (13,301, 1,580, 1,019, 28, 0 violations),
with a peak of 19.8 GB.

The routed base missed setup by 18.71 ps at ``u_bank_a_hi/u_sram/addr_in[1]``
(run 025: -67.04 ps on HB4 cells of the write data, run 026 on another
placement: +22.00 ps). ``make part-eco`` swapped three cells on that path
and read +17.41 ps; it also read hold at -9.25 ps, which it does not
repair.

The whole sign-off ended SIGNOFF FAIL with 25 checks passed and three
failed, all listed in ``signoff/pending``:

- slack: hold -6.23 ps at FF in every mode, 3 of 10,849 endpoints, from
  ``cmd_valid``, ``ld_valid`` and ``cmd_width[2]`` into their ``u_io``
  registers;
- clocks: clock-pin slew 67.7 ps at TT (limit 60), 6 pins, worst
  ``u_io/ld_valid_q/CLK``;
- electrical: one pin over the slew limit, ``u_bank_a_lo/_0970_/A2`` at
  325.5 ps at SS (limit 320).

The first two have one cause. The tree step's port-skew script moved 22
port registers to other leaves on a trial global route, 13 of them to
``clknet_leaf_13_clk_regs``, whose buffer stood up to 38 um from them. It
judged each move with the register's old wire and the leaf's arrival
alone. Once routed, that leaf carried 27 clock pins over about 30 um, its
far pins read 73 ps of slew at SS, and the moved input registers were
clocked about 50 ps after the port budget's reference. Run 025, which
passed, had moved four registers to one leaf. The slew pin is driven by a
BUFx2 from placement repair (``u_bank_a_lo/place4845``) over 91 um of
wire.

==========================  =========================================
figure                      run 027
==========================  =========================================
setup, worst at SS          +17.41 ps
hold, worst at FF           -6.23 ps (3 endpoints)
port-register skew          24.4 ps (limit 46.85)
clock-pin slew at TT        67.7 ps (limit 60), 6 pins
power at the workload       42.34 mW
IR drop                     0.554% VDD, 0.614% VSS (limit 0.8%), both at
                            ``u_bank_a_lo_sram_clock_buffer``
drc, lvs, equiv, rtl        pass
cells                       36,528 synthesized
die area                    23,147 um2 (goal met)
record                      pass, 18 figures within 2% of the record
==========================  =========================================

The IR drop fell from 0.600% and 0.759% in run 025 with the SRAM clock
taps, whose repeaters spread the SRAM clock current.

4 Top (run 119)
===============

The top was synthesized with every register kept (28,421 cells) and
stitched into the 16 chains of run 118. In its tree step the scan-enable
split added 299 BUFx4f (commit fe51a08), and hold repair put in 3,016
buffers (run 118: 1,951) and global route 170 more, with no overflow. The
global route's repair left no slew violation (run 118: 41) and setup at
-0.04 ps (run 118: -54.97 ps). Detailed routing took 28 passes and 71 min
on 8 threads (15,689, 3,225, 3,001, 380, 208, then a tail of fewer than
200 that reached 0), with a peak of 20.6 GB. ``make top-eco`` added 165
mesh straps with 7,581 via arrays. Its threshold-voltage step, which now
reads the project's SDC after the SPEF, read setup +7.23 ps and hold
+6.06 ps and swapped no cell.

The whole sign-off ended SIGNOFF FAIL with 27 checks passed and two
failed, both listed in ``signoff/pending``:

- levels: the partition's report of run 027 says FAIL;
- record: ``excepted_endpoints`` 2,064 against 2,028 recorded from run
  116, which must match; the count moved with the top's synthesis that
  keeps every register and with the lockup latch on chain 9.

Every item that run 118 missed now passes: setup at SS is +5.90 ps (run
118: -23.5 ps), and no pin is over the slew limit (run 118: 66 pins on one
``scan_en`` net).

==========================  =========================================
figure                      run 119
==========================  =========================================
setup, worst at SS          +5.90 ps in func and mbist, ``m_axi_wready``
                            to ``u_dist/page_beat[5]``; +142.9 ps in shift
hold                        +6.18 ps at FF, +18.2 ps at TT, +33.9 ps at
                            SS, between row stations of the sum chain
port-register skew          44.0 ps on ``clk`` (limit 46.85), 2.5 ps on
                            ``pclk``, 2.3 ps on ``tck``
clock-pin slew at TT        31.4 ps (limit 60)
slew and capacitance        no pin over; worst slew 276.3 ps at SS
power at the workload       348.6 mW with the partitions at 42.34 mW each
IR drop                     1.195% VDD at ``clkbuf_leaf_78_clk_regs``
                            (354.4, 7.0 um), 1.340% VSS at ``hold6629``
                            (363.8, 5.1 um), limit 1.6%, with the
                            partitions fed at the abstract's supply
                            pieces and the bumps as sources
drc                         PASS (258 rules; 3,072 s)
equiv, rtl, lvs, gatesim    PASS
cells                       25,653 at sign-off's count, buffers and ties
                            aside (28,421 synthesized)
die area                    225,126 um2 (goal met)
==========================  =========================================

The worst VSS drop fell from 1.50% in run 118 to 1.340% with the third
south VSS strap; VDD is 1.195% against 1.30%.

5 Own checks
============

The own checks ran in ``make signoff`` as ``make check-own
OWN_CHECKS="check-xprop check-scan check-vt check-bist check-gls
check-floorplan check-sram-strip"`` and then ``make check-own
OWN_CHECKS="check-flat check-ir-top check-ir check-drc-top"``, on the final
databases and netlists of both levels (variant ``eco``) and the sign-off
outputs of this run.

================  ==========================================================
check             result
================  ==========================================================
check-xprop       PASS, every run, the whole-top RTL among them (compile
                  30 s, run 4 s, with the recoded multiplier)
check-scan        PASS, 16 chains of 2,821 to 2,972 flops flushed, 0.4% over
                  the mean, and the partition's 4 chains of 1,284 to 1,285
check-vt          PASS, SLVT 19.68% of 42,724 cells (partition) and 20.79%
                  of 38,264 (top)
check-bist        PASS, see section 7
check-gls         PASS, see section 7
check-floorplan   PASS, utilization 51.2% in the band 42 to 52%
check-sram-strip  FAIL, 3 partition shapes inside SRAM outlines off the
                  pins: an M4 wire and a VIA45 of ``u_bank_b_lo/net4671``
                  at x 40.008 to 40.067 um, y 51.32 um in
                  ``u_bank_a_lo/u_sram``, and a VIA45 of ``u_unpack/_0059_``
                  at x 40.008 to 40.019 um, y 16.70 um in
                  ``u_bank_b_lo/u_sram``
check-flat        FAIL, setup -9.1 ps at slow in func and mbist (4
                  endpoints, -0.019 ns in all), ``m_axi_wready`` to
                  ``u_dist/page_beat[5]``, the path on which sign-off reads
                  +5.90 ps; shift and the fast corner pass, and hold is met
                  everywhere (+12 ps at slow, +1 ps at fast). Why the flat
                  run reads 15 ps less on this top-level path was not read
check-ir-top      PASS, 1.190% VDD and 1.336% VSS at the workload, as
                  sign-off's 1.195% and 1.340%
check-ir          PASS, at 1.25 times the workload: partition 0.692% VDD and
                  0.768% VSS, top 1.487% and 1.669% (the maps of
                  check-ir-top), summed 2.179% and 2.437% against 3%
                  (estimates, SRAM power taken as 4 mW a macro)
check-drc-top     PASS, no M4.W.3 marker in sign-off's list
================  ==========================================================

6 Changes after the run
=======================

The partition's misses were worked on after the run. None of the changes
below has been run in ``make signoff``.

=================================  ==========================================
change                             figure
=================================  ==========================================
port-skew moves: the new leaf's    run 028, from run 027's placement, with the
buffer within 20 um, at most four  ECO change below: 7 registers moved, four
moved registers a leaf, and a      to one leaf, all confirmed by the second
second trial route that undoes     trial route; sign-off's clocks item passed
moves it does not confirm          (clock-pin slew 26.3 ps, port skew
(commit c2d0316)                   22.4 ps) and electrical passed, but hold
                                   read -14.29 ps at FF (16 endpoints) and
                                   -6.95 ps at TT, all from input ports
the partition ECO gives the        on run 027's routed base, the BUFx2 went
driver of each slew pin a faster   to SL and no slew pin was left, with setup
flavour (commit 896127a)           and hold unchanged
the flow's SDC takes the control   run 029, from run 027's placement with
inputs 20 ps early at hold         both changes above (6 threads): no port
(commit 51e9eda)                   register moved, routed clean in 7 passes,
                                   the ECO swapped nothing; sign-off
                                   ``--only parasitics,slack,clocks,
                                   electrical`` met every item: setup
                                   +11.18 ps, hold +5.15 ps at FF, port
                                   skew 25.4 ps, clock-pin slew 24.3 ps, no
                                   slew pin (each item failed only on its
                                   pending row of run 027, under which
                                   nothing failed)
=================================  ==========================================

So the hold miss at the inputs was not the overloaded leaf's alone: the
input registers in ``u_io`` are clocked 20 to 35 ps after the port budget's
reference, and the flow's hold repair, which met those paths with its
12 ps margin at global route, lost that margin in routing. Run 029 is a
trial on one placement with a partial sign-off run; the whole sign-off
and the top on its views come with the next ``make signoff``.

7 Memory BIST and the TAP on the final netlists
===============================================

Both ran in the early own checks of this run, at commit 9f98dcf, on
``build/flow_top/results/asap7/sce_top/eco/6_final.v`` and
``build/flow/sce_part/results/asap7/sce_part/eco/6_final.v``.

``make check-bist`` ran ``scripts/bist_faults.sh --work build/checks/bist
--netlist`` with both netlists: MBIST over all 32 macros, without a fault,
with a stuck bit and with a coupling fault in the project's faulty SRAM
model, and the row case. Its lines:

.. code-block:: text

   PASS     none     netlist MBIST_STATUS 0x00000002, MBIST_FAIL 0x00000000 (163 s)
   PASS     stuck    netlist MBIST_STATUS 0x00000006, MBIST_FAIL 0x00008000 (175 s)
   PASS     coupling netlist MBIST_STATUS 0x00000006, MBIST_FAIL 0x00008000 (194 s)
   PASS     rows     netlist MBIST_STATUS 0x00000006, MBIST_FAIL 0x80200401 (169 s)
   BIST FAULTS PASS

``make check-gls`` ran ``scripts/gls_bench.py --work build/checks/gls``
with both netlists: the bench's MBIST run and its TAP runs (IDCODE,
BYPASS, the MBIST registers) under gate-level simulation, with ``tdo_en``
judged at every falling ``tck`` edge outside reset. Its lines:

.. code-block:: text

   PASS     mbist    MBIST_STATUS 0x00000002 and MBIST_FAIL 0x00000000 at the end of a run, tdo_en right at 1563 of 1564 falling tck edges, 22 changes at rising edges or trst_n (13 s)
   PASS     tap      MBIST_STATUS 0x00000012 and MBIST_FAIL 0x00000000 at the end of a run, tdo_en right at 1190 of 1192 falling tck edges, 112 changes at rising edges or trst_n (13 s)
   GLS PASS

The edges left unjudged are those in TAP reset, which the script allows
up to the number of resets. Sign-off's own gatesim item also passed at
both levels (24 of 24 items).

8 Timing in every mode
======================

``make timing-record`` (``scripts/timing_record.py``) wrote the tables
below from this run's sign-off outputs and ``check-flat``. Slacks in ps.

.. code-block:: text

   sce_part       setup WNS  TNS  fail   hold WNS   TNS    fail
   func    SS          17.4  0.0     0       16.4    0.0      0
   func    TT         181.3  0.0     0        8.1    0.0      0
   func    FF         273.4  0.0     0       -6.2  -13.0      3
   shift   SS        9080.4  0.0     0       16.4    0.0      0
   shift   TT        9244.3  0.0     0        8.1    0.0      0
   shift   FF        9336.4  0.0     0       -6.2  -13.0      3
   mbist   SS          17.4  0.0     0       16.4    0.0      0
   mbist   TT         181.3  0.0     0        8.1    0.0      0
   mbist   FF         273.4  0.0     0       -6.2  -13.0      3

   sce_top        setup WNS  TNS  fail   hold WNS   TNS    fail
   func    SS           5.9  0.0     0       33.9    0.0      0
   func    TT         148.7  0.0     0       18.2    0.0      0
   func    FF         222.7  0.0     0        6.2    0.0      0
   shift   SS         142.9  0.0     0       33.9    0.0      0
   shift   TT         381.1  0.0     0       18.2    0.0      0
   shift   FF         512.1  0.0     0        6.2    0.0      0
   mbist   SS           5.9  0.0     0       33.9    0.0      0
   mbist   TT         148.7  0.0     0       18.2    0.0      0
   mbist   FF         222.7  0.0     0        6.2    0.0      0

   flat           setup WNS  TNS  fail   hold WNS   TNS    fail
   func    slow        -9.0 -19.0    4       12.0    0.0      0
   func    fast       195.0  0.0     0        1.0    0.0      0
   shift   slow       143.0  0.0     0       12.0    0.0      0
   shift   fast       512.0  0.0     0        1.0    0.0      0
   mbist   slow        -9.0 -19.0    4       12.0    0.0      0
   mbist   fast       195.0  0.0     0        1.0    0.0      0

The worst path of each mode:

- partition, func and mbist setup at SS: +17.4 ps, ``u_io/bist_en_q`` to
  ``u_bank_a_hi/u_sram`` (address); shift setup +9,080.4 ps on the same
  path;
- partition, hold at FF in every mode: -6.2 ps, ``cmd_valid`` to
  ``u_io/cmd_valid_q``;
- top, func and mbist setup at SS: +5.9 ps, ``m_axi_wready`` to
  ``u_dist/page_beat[5]``; shift setup +142.9 ps,
  ``u_apb_regs/request_data[8]`` to ``u_ctrl/stage_invalid``;
- top, hold at FF in every mode: +6.2 ps,
  ``g_row[2].u_row_station/u_sum_reduce/chain_one[5]`` to the same bit of
  ``g_row[1]``;
- flat, func and mbist setup at slow: -9.1 ps, ``m_axi_wready`` to
  ``u_dist/page_beat[5]``.

9 Hand-off
==========

``make handoff`` ran as the last step in the clean clone and wrote 90
files and their checksums, 643 MB, to ``build/handoff/`` (listed in
``doc/integration.rst``, section 9), from this run's databases.
