.. ======================================================================
.. 130-make-signoff.rst
.. make signoff of commit f12c088 (run 130, partition run 039), the
.. release runs of both levels, and the top's release run on run 129
.. ======================================================================

=====================================================================
Run 130: make signoff of commit f12c088, and the release runs
=====================================================================

1 What was run
==============

Commit f12c088 carries the flow of commit 5e6d308: the SRAM abstract's
strip obstructed again where no landing needs it
(``PART_SRAM_STRIP_ENDS``, default 1) and the partition ECO's hold pass
by slower flavours (trials 036 to 038, ``runs/038-part-strip-ends.rst``).
The commits after 5e6d308 changed records and the README alone.

Run 130 is ``make signoff FLOW_CORES_SIGNOFF=11 TOP_CORES_SIGNOFF=8
SIGNOFF_PART_JOBS=6 SIGNOFF_PART_FLAGS=--release`` in a fresh clone of
commit f12c088, with an empty ``build/``, under
``env -i`` with PATH alone and an empty HOME, started at 14:59 on
2026-12-28. The partition's sign-off in it is its release run. The top's
sign-off is the plain run, judged against the committed
``runs/signoff.csv`` (no ``--record``), and the top's release run (run
132) ran beside it from a second clone of the same commit with
``build/`` linked to run 130's. The clone was not touched during the run.

It ended at 18:46, 3 h 47 min after it started. Its summary
(``build/signoff_summary.txt``):

.. code-block:: text

   part-build: done in 64 min
   part-eco: done in 4 min
   top-views: done in 1 min
   signoff sce_part: SIGNOFF PASS sce_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults in 22 min
   top-build: done in 76 min
   top-eco: done in 6 min
   own-checks-early: done in 24 min
   signoff sce_top: SIGNOFF PASS sce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults in 53 min
   own-checks-late: FAILED in 17 min
   timing-record: done in 0 min
   handoff: done in 0 min

Both levels end **SIGNOFF PASS** from this one run. ``make signoff``
exits 1 because one own check, ``check-flat``, fails (section 4).

2 Partition (run 039)
=====================

The partition built in 64 min on 11 threads. Detailed routing read
12,955, 1,825, 945, 61, 2, 2 and 0 violations, the counts of trial 038 on
4 threads. The ECO (``6_vt_eco.log``) started at setup +2.31 ps and hold
-24.88 ps in the flow's view, which takes the control inputs 20 ps early
at hold; its hold pass gave 18 input and placement buffers the R flavour
for L (16 ``BUFx2``, one ``BUFx3``, one ``BUFx5``), its setup pass one
inverter the L flavour, and it ended at setup +6.50 ps. These are trial
038's swaps and figures.

``signoff run signoff/sce_part.toml --release -j 6`` ended
**SIGNOFF PASS**, 29 checks passed (lock among them, 2 of 2 items);
frozen, antenna, rebuilt, levels and faults were not applicable. It took
22 min. Its figures:

=====================================  ====================================
figure                                 run 039
=====================================  ====================================
setup at SS (func and mbist)           +6.50 ps
hold at FF, TT and SS                  +2.16, +16.93 and +23.81 ps
port-register skew (SS, TT, FF)        21.4, 21.9 and 21.8 ps (limit 46.85)
clock-pin slew at TT                   27.8 ps (limit 60)
wire length, vias                      455,555 um, 460,924
cell area, placed cells                6,039.9 um2, 42,665
power at the workload                  42.32 mW
IR at the workload power               0.551% VDD, 0.634% VSS (limit 0.8%)
coverage                               100% of 431 lines, 125 branches
mutants (release: the bench alone)     28 of 30, 15 of 20 control
record                                 18 of 18 figures within 2%
=====================================  ====================================

Against run 035 (commit 1dc5625), setup is 4.68 ps and hold 2.99 ps
lower, wire length 0.1% lower and power 0.05% higher. The record item
passed against the committed ``runs/signoff.csv``.

``make check-sram-strip`` on this partition, in run 130's own checks:

.. code-block:: text

   PASS     u_bank_a_hi/u_sram     267 signal and 438 supply landings on its pins, at most 11 nm past a pin; 0 shapes elsewhere
   PASS     u_bank_a_lo/u_sram     267 signal and 438 supply landings on its pins, at most 11 nm past a pin; 0 shapes elsewhere
   PASS     u_bank_b_hi/u_sram     267 signal and 438 supply landings on its pins, at most 11 nm past a pin; 0 shapes elsewhere
   PASS     u_bank_b_lo/u_sram     267 signal and 438 supply landings on its pins, at most 11 nm past a pin; 0 shapes elsewhere
   SRAM STRIP PASS

3 Top (run 130)
===============

The top built in 76 min on 8 threads. Its tree step put in 6,649 hold
buffers (run 129: 5,623); detailed routing read 13,796, 3,053, 2,385,
200, 91, 28, 28, 5 and 0 violations, and the DRC step found none to
mend. The ECO added the mesh's 165 straps and 7,581 via arrays, and its
threshold-voltage pass started at setup -53.18 ps in the flow's view, on
``u_dist/row_load_data[322]``, through an HB4 hold cell of the tree
step; it made 9 swaps to faster flavours, four of them on three hold
cells, and ended at setup +5.91 ps, hold +11.90 ps.

``signoff run signoff/sce_top.toml -j 8`` ended **SIGNOFF PASS**, 30
checks passed (lock 2 of 2 and levels 1 of 1 among them); frozen,
antenna, rebuilt and faults were not applicable. It took 53 min. Its
figures:

=====================================  ====================================
figure                                 run 130
=====================================  ====================================
setup at SS (func and mbist), shift    +7.22 ps, +134.39 ps
hold at FF, TT and SS                  +12.21, +23.91 and +42.19 ps
port-register skew, ``clk``            21.0 ps (SS), 24.3 ps (TT), 25.5 ps
                                       at worst (limit 46.85)
clock-pin slew at TT                   22.6 ps (limit 60)
wire length, vias                      653,950 um, 430,075
cell area, placed cells                5,460.3 um2, 38,135
power at the workload, with the        348.4 mW
partitions
IR at the workload power               1.168% VDD, 1.372% VSS (limit 1.6%)
coverage                               100% of lines and branches
mutants                                28 of 30, 16 of 20 control
record                                 19 of 19 figures within 2%
=====================================  ====================================

The record item passed against the committed ``runs/signoff.csv``; the
wire length (653,950 um against 666,742 um recorded) came within 1.92%
of it, near the 2% bound. Against run 129, setup is 2.57 ps higher, hold
0.59 ps higher, wire length 0.4% lower and power 0.05% higher.

4 Own checks
============

The early own checks all passed: check-xprop (RTL and netlists of both
levels), check-scan (4 partition chains of 1,284 to 1,285 flops and 16
top chains of 2,821 to 2,972 flops flushed), check-vt (SLVT 19.69% of
42,665 partition cells and 20.82% of 38,135 top cells, limit 32%),
check-bist, check-gls, check-floorplan and check-sram-strip (section 2).
Of the late ones, check-ir-top, check-ir and check-drc-top passed, and
**check-flat failed**:

.. code-block:: text

   PASS     func   slow   setup WNS 0.002 ns TNS 0.000 ns (0), hold WNS 0.019 ns TNS 0.000 ns (0), 0 unconstrained
   FAIL     func   fast   setup WNS 0.219 ns TNS 0.000 ns (0), hold WNS -0.000 ns TNS -0.000 ns (1), 0 unconstrained
            func   fast   boundary hold -0.000 ns from g_row[1].u_row_station/st_credit[0]$_SDFF_PP0_/QN to u_part_1/u_io/st_credit_q$_DFF_P_/D
   PASS     shift  slow   setup WNS 0.134 ns TNS 0.000 ns (0), hold WNS 0.019 ns TNS 0.000 ns (0), 0 unconstrained
   FAIL     shift  fast   setup WNS 0.499 ns TNS 0.000 ns (0), hold WNS -0.000 ns TNS -0.000 ns (1), 0 unconstrained
   PASS     mbist  slow   setup WNS 0.002 ns TNS 0.000 ns (0), hold WNS 0.019 ns TNS 0.000 ns (0), 0 unconstrained
   FAIL     mbist  fast   setup WNS 0.219 ns TNS 0.000 ns (0), hold WNS -0.000 ns TNS -0.000 ns (1), 0 unconstrained
   FLAT TIMING FAIL (963 s)

The one failing path, from ``checks/flat/func_fast/hold.rpt``: the top's
flop ``g_row[1].u_row_station/st_credit[0]`` (clock at 274.5 ps) drives
an inverter and partition 1's ``st_credit`` input, then inside the
partition the hold cell ``hold6709`` (42.4 ps), the input buffer
``input291`` (``BUFx2_ASAP7_75t_R``, 19.0 ps) and an AND2 (19.0 ps) to
``u_io/st_credit_q`` (clock at 384.9 ps, 8 ps of hold uncertainty, 5.6 ps
hold time): data at 398.4 ps against 398.5 ps required, slack -0.2 ps.
The next path has +1.8 ps. The partition ECO's hold pass had already
given ``input291`` its slowest flavour (L to R). Run 129 read this check
at +2.0 ps.

The top's sign-off reads the same path at +24.5 ps through the
partition's fast timing view (a report through ``u_part_1/st_credit``
with sign-off's FF inputs): data at the pin at 318.6 ps, the partition's
``clk`` pin at 154.0 ps, 8 ps of uncertainty and the view's hold
constraint of 132.1 ps. A copy of the flat check's script with one more
report, the path with its clock expanded (``-format
full_clock_expanded``), shows where the two part:

.. code-block:: text

   41.0   11.6   25.9  118.4 ^ clkbuf_leaf_0_clk/Y (BUFx12_ASAP7_75t_L)
    4.3   12.4   69.5  187.9 ^ u_part_1/delaybuf_11_clk/Y (BUFx12_ASAP7_75t_L)
    4.7    7.7   18.2  206.0 ^ u_part_1/delaybuf_12_clk/Y (BUFx12_ASAP7_75t_L)
   ...
   13.7   14.0   41.7  383.8 ^ u_part_1/clkbuf_leaf_15_clk_regs/Y (BUFx12_ASAP7_75t_L)
          14.3    1.2  384.9 ^ u_part_1/u_io/st_credit_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The top's leaf buffer ``clkbuf_leaf_0_clk`` drives 41 fF, with 35.6 ps
of wire delay to partition 1's ``clk`` pin (154.0 ps) in the top's view;
from the pin to the output of the partition's first clock buffer takes
33.9 ps, where the buffers after it take 17 to 20 ps, and the register's
clock arrives 230.9 ps after the pin's time. The view's hold constraint
implies 207 ps: its constraints and its clock-tree delay are scalars, the
same for any slew of the clock at the pin. The likely cause of the miss
is the slow clock edge that the long wire delivers to this partition,
which the view cannot see; the slew at the pin itself was not
reported. A fix belongs in the top's tree step (a leaf buffer beside each
partition's clock pin) or in a view indexed by the clock's slew; neither
is in the flow yet, and the miss is listed in ``signoff/pending``.

``make check-bist`` on both final netlists, and ``make check-gls``:

.. code-block:: text

   PASS     none     netlist MBIST_STATUS 0x00000002, MBIST_FAIL 0x00000000 (141 s)
   PASS     stuck    netlist MBIST_STATUS 0x00000006, MBIST_FAIL 0x00008000 (165 s)
   PASS     coupling netlist MBIST_STATUS 0x00000006, MBIST_FAIL 0x00008000 (188 s)
   PASS     rows     netlist MBIST_STATUS 0x00000006, MBIST_FAIL 0x80200401 (185 s)
   BIST FAULTS PASS
   PASS     mbist    MBIST_STATUS 0x00000002 and MBIST_FAIL 0x00000000 at the end of a run, tdo_en right at 1563 of 1564 falling tck edges, 22 changes at rising edges or trst_n (12 s)
   PASS     tap      MBIST_STATUS 0x00000012 and MBIST_FAIL 0x00000000 at the end of a run, tdo_en right at 1190 of 1192 falling tck edges, 112 changes at rising edges or trst_n (12 s)
   GLS PASS

``make check-ir`` at 1.25 times the workload (estimates, SRAM power
taken as 4 mW a macro):

.. code-block:: text

   PASS     sce_part VDD   0.689 % (4.82 mV of 0.700 V) at 1.25x, limit 1.0 %, at (40.88, 49.14) um u_bank_a_lo_sram_clock_buffer/VDD on M1
   PASS     sce_part VSS   0.793 % (5.55 mV of 0.700 V) at 1.25x, limit 1.0 %, at (40.88, 48.87) um u_bank_a_lo_sram_clock_buffer/VSS on M1
   PASS     sce_top VDD    1.452 % (10.17 mV of 0.700 V) at 1.25x, limit 2.0 %, at (355.54, 7.56) um clkbuf_leaf_77_clk_regs/VDD on M1
   PASS     sce_top VSS    1.709 % (11.96 mV of 0.700 V) at 1.25x, limit 2.0 %, at (355.00, 14.85) um clkbuf_2_2__f_u_axi_master\/read_data_clock/VSS on M1
   PASS     sum VDD        0.689 % + 1.452 % = 2.141 % at 1.25x, limit 3.0 %
   PASS     sum VSS        0.793 % + 1.709 % = 2.502 % at 1.25x, limit 3.0 %

``make check-ir-top`` (the cross-check) read 1.162% VDD and 1.367% VSS
at the workload power, 1.452% and 1.709% at 1.25 times. The four maps
are in ``doc/images``.

5 Timing in every mode
======================

``make timing-record`` (slacks in ps; no endpoint fails at either level):

.. code-block:: text

   sce_part  func/mbist setup +6.5 (SS)   shift setup +9069.5  hold +2.2 (FF), +16.9 (TT), +23.8 (SS)
   sce_top   func/mbist setup +7.2 (SS)   shift setup +134.4   hold +12.2 (FF), +23.9 (TT), +42.2 (SS)
   flat      func/mbist setup +2.0 (slow) shift setup +134.0   hold -0.2 (fast, 1 endpoint), +19.0 (slow)

Worst paths: partition setup ``u_seq/pass_log_size[0]`` to
``u_unpack/word_q[42]``, hold ``bist_pattern[1]`` to
``u_io/bist_pattern_q[1]``; top setup ``m_axi_rvalid`` to
``u_dist/beats_left[10]``, shift ``u_apb_regs/request_data[13]`` to
``u_ctrl/stage_invalid``, hold ``g_row[2]...chain_inf[42]`` to the same
bit of ``g_row[1]``; flat hold as in section 4.

6 Hand-off
==========

``make handoff`` wrote 91 files, 640 MB, to ``build/handoff/``, with
their checksums: the top GDS (127 MB) with the partition's merged, the
partition's GDS (64 MB), LEF and Liberty at three corners, both final
netlists, SPEF of each level at three corners (75 to 76 MB each), the
SDC of every mode and corner, the worst paths, both sign-off reports,
the IR maps and the BIST and gate-level logs.

7 Release runs
==============

Run 131 is ``signoff run signoff/sce_top.toml --release -j 4`` on run
129's top (commit 1dc5625), from a clone of that commit with ``build/`` linked to run 129's, started at 15:01 beside run
130's partition build. It ended **SIGNOFF PASS**, 30 checks passed (lock
2 of 2, levels 1 of 1, record 19 of 19); frozen, antenna, rebuilt and
faults were not applicable. It took 121 min on 4 threads; the drc check
ended last, at 7,244 s. Its figures are run 129's: setup +4.65 ps, hold
+11.62 ps, power 348.2 mW, wire length 656,330 um.

Run 132 is ``signoff run signoff/sce_top.toml --release -j 4`` on run
130's top, from a clone of commit f12c088 with
``build/`` linked to run 130's, started at 17:36 beside run 130's top
sign-off. It ended **SIGNOFF PASS**, 30 checks passed (lock 2 of 2,
levels 1 of 1, record 19 of 19); frozen, antenna, rebuilt and faults
were not applicable. It took 106 min on 4 threads, ending at 19:23, and
its figures are run 130's.

Both levels of run 130 have therefore passed their release runs: the
partition in run 130 itself (run 039) and the top in run 132.
