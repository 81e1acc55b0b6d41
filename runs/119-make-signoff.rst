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

@@STEPS@@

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

@@OWN@@

6 Changes after the run
=======================

Both partition causes were mended after the run, and both changes were
tried before the run ended; neither has been run in ``make signoff``.

=================================  ==========================================
change                             figure
=================================  ==========================================
port-skew moves: the new leaf's    run 028, from run 027's placement: 7
buffer within 20 um, at most four  registers moved, four of them to one leaf,
moved registers a leaf, and a      all confirmed by the second trial route;
second trial route that undoes     @@028@@
moves it does not confirm
(commit c2d0316)
the partition ECO gives the        on run 027's routed base, the BUFx2 went
driver of each slew pin a faster   to SL and no slew pin was left, with setup
flavour (commit 896127a)           and hold unchanged
=================================  ==========================================
