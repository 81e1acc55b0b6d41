.. ======================================================================
.. 133-make-signoff.rst
.. make signoff of commit 516ce39 (run 133, partition run 040), with the
.. partitions' added hold uncertainty at the top, and the top's release
.. run on it (run 134)
.. ======================================================================

=====================================================================
Run 133: make signoff of commit 516ce39
=====================================================================

1 What changed, and why
=======================

In run 130, ``check-flat`` missed hold by 0.2 ps at the fast corner on
one path, the top's ``g_row[1].u_row_station/st_credit[0]`` into
partition 1's ``st_credit`` input and its register
``u_io/st_credit_q``, while the top's sign-off read the same path at
+24.5 ps through the partition's fast timing view
(``runs/130-make-signoff.rst``, section 4).

Both traps that hide hold behind a block's view were ruled out first by
reading the scripts: each partition view is written in a session with
one corner loaded (``sce_top_abstract.tcl``, ``sce_part_views.tcl``), and
from constraints without a driving cell (``sce_part_views.sdc`` sets
``timing_view``, which drops ``set_driving_cell``; the abstract script
creates the clock alone).

The 24.7 ps between the view and flat timing, read from the two reports
of run 130:

- The view gives the input a scalar hold constraint, 132.1 ps, computed
  from the partition's own clock tree and input path without derates.
  Flat timing derates them as sign-off does: the capturing register's
  clock arrives 230.9 ps after the partition's ``clk`` pin at the late
  derate (1.05), and the input path inside the partition takes 80.5 ps
  at the early derate (0.95). Taken back to no derate, these are 219.9
  and 84.7 ps, and the constraint they give (219.9 + 5.6 - 84.7) is
  140.8 ps: about 9 ps of the gap is left once the derates (15 to 16 ps)
  are taken out.
- That rest is where the long top wire to ``u_part_1/clk`` (35.6 ps of
  wire delay, 41 fF on the top's leaf buffer) delivers a slow edge: the
  partition's first clock buffer takes 33.9 ps there against 17 to 20 ps
  for the buffers after it, and the view's constraint is the same for
  any clock slew at the pin.

Neither part can be put into the view: the derates belong to the top's
SDC (sign-off asks for 5% on every instance with slow and fast views),
and OpenSTA's ``write_timing_model`` writes the check as one value. The
top's constraints (``constraints/sce_top_clocks.sdc``, commit 516ce39)
therefore give hold checks at the partitions' inputs 25 ps more
uncertainty, 33 ps in all, by ``set_clock_uncertainty -hold`` on the
partitions' ``clk`` pins, with this reason written beside it. The flow's
hold repair then leaves that margin on those paths, and sign-off judges
them with it. Setup was left as it was: flat setup across the boundary
had 185 ps or more at the slow corner in run 130.

Two probes on run 130's databases came first:

- The top's FF view of run 130 with sign-off's inputs, the extra
  uncertainty added (``report_checks`` in OpenROAD): the ``st_credit``
  path read -0.5 ps, and 67 of 2,320 timed partition inputs read under
  the flow's 20 ps hold margin (3 without it). The pin uncertainty
  replaces the clock's 8 ps at those checks.
- A copy of the flat check's script with the same command after the SDC
  (func, fast): it matched 8 pins, the partitions' ``clk`` pins, which are
  hierarchical there, and the path still read -0.2 ps with 8.0 ps of
  uncertainty. ``check-flat`` thus times these paths through the
  partitions with the clocks' own uncertainty, as before.

2 What was run
==============

Run 133 is ``make signoff FLOW_CORES_SIGNOFF=11 TOP_CORES_SIGNOFF=8
SIGNOFF_PART_JOBS=6 SIGNOFF_PART_FLAGS=--release SIGNOFF_TOP_FLAGS=--record``
in a fresh clone of commit 516ce39, with an empty ``build/``, under
``env -i`` with PATH alone and an empty HOME, started at 20:06:39 on
2026-12-28. The top is run with ``--record`` since its build changed with
the constraints; the file it wrote is committed as ``runs/signoff.csv``
(commit 17fe75f). The clone was not touched during the run.

It ended at 23:23:02, 3 h 16 min after it started, and ``make signoff``
exited 0. Its summary (``build/signoff_summary.txt``):

.. code-block:: text

   part-build: done in 51 min
   part-eco: done in 4 min
   top-views: done in 1 min
   signoff sce_part: SIGNOFF PASS sce_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults in 18 min
   top-build: done in 62 min
   top-eco: done in 7 min
   own-checks-early: done in 25 min
   signoff sce_top: SIGNOFF PASS sce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record in 52 min
   own-checks-late: done in 15 min
   timing-record: done in 0 min
   handoff: done in 0 min

Both levels end **SIGNOFF PASS** and every own check passes.

3 Partition (run 040)
=====================

The partition's inputs are those of run 039, and it built to the same
figures on the same 11 threads, in 51 min against 64.
``signoff run signoff/sce_part.toml --release -j 6`` ended
**SIGNOFF PASS**, 29 checks passed (lock 2 of 2, record 18 of 18); frozen,
antenna, rebuilt, levels and faults were not applicable. It took 18 min.
Setup +6.50 ps at SS, hold +2.16 ps at FF, wire length 455,560 um, power
42.32 mW; the rest of run 039's table (``runs/130-make-signoff.rst``,
section 2) stands, and ``check-sram-strip`` passed on all four SRAMs.

4 Top (run 133)
===============

The top built in 62 min on 8 threads. Its tree step put in 3,672 hold
buffers (run 130: 6,649, for 6,539 endpoints against 6,725); why the
count halved was not read. Global route added 122 more. Detailed
routing read 14,819, 3,081, 2,436, 126, 10, 7, 7 and 0 violations, and
the DRC step found none to mend. The ECO added the mesh's 165 straps and
7,581 via arrays; its threshold-voltage pass started at setup -36.70 ps
and hold +5.82 ps in the flow's view (run 130: -53.18 ps), made 9 swaps
to faster flavours and ended at setup +8.13 ps.

``signoff run signoff/sce_top.toml --record -j 8`` ended **SIGNOFF
PASS**, 29 checks passed (lock 2 of 2 and levels 1 of 1 among them);
frozen, antenna, rebuilt, faults and record (``--record``) were not
applicable. It took 52 min. Its figures:

=====================================  ====================================
figure                                 run 133
=====================================  ====================================
setup at SS (func and mbist), shift    +7.89 ps, +141.67 ps
hold at FF, TT and SS                  +6.04, +13.54 and +24.05 ps
port-register skew, ``clk``            23.5 ps (SS), 24.4 ps (TT), 25.5 ps
                                       (FF) (limit 46.85)
clock-pin slew at TT                   20.9 ps (limit 60)
wire length, vias                      654,390 um, 431,431
cell area, placed cells                5,456.9 um2, 38,117
power at the workload, with the        348.4 mW
partitions
IR at the workload power               1.119% VDD, 1.371% VSS (limit 1.6%)
coverage                               100% of lines and branches
mutants                                28 of 30, 16 of 20 control
=====================================  ====================================

The worst hold at FF, +6.04 ps, is a top path between two rows' sum
chains (``g_row[2]...chain_zero[38]`` to the same bit of ``g_row[1]``),
not a partition input. Against run 130, setup is 0.67 ps higher, hold
6.17 ps lower, wire length 0.07% higher, and power is 348.4 mW in both.

5 Own checks
============

All pass: check-xprop; check-scan (4 partition chains of 1,284 to 1,285
flops, 16 top chains of 2,821 to 2,972 flops, flushed); check-vt (SLVT
19.69% of 42,665 partition cells and 20.77% of 38,117 top cells, limit
32%); check-bist; check-gls; check-floorplan; check-sram-strip;
check-ir-top; check-ir; check-drc-top; and check-flat:

.. code-block:: text

   PASS     func   slow   setup WNS 0.002 ns TNS 0.000 ns (0), hold WNS 0.019 ns TNS 0.000 ns (0), 0 unconstrained
   PASS     func   fast   setup WNS 0.218 ns TNS 0.000 ns (0), hold WNS 0.002 ns TNS 0.000 ns (0), 0 unconstrained
            func   fast   boundary hold 0.025 ns from g_row[2].u_row_station/ld_valid[0]$_SDFF_PP0_/QN to u_part_2/u_io/ld_valid_q$_DFF_P_/D
   PASS     shift  slow   setup WNS 0.142 ns TNS 0.000 ns (0), hold WNS 0.019 ns TNS 0.000 ns (0), 0 unconstrained
   PASS     shift  fast   setup WNS 0.494 ns TNS 0.000 ns (0), hold WNS 0.002 ns TNS 0.000 ns (0), 0 unconstrained
   PASS     mbist  slow   setup WNS 0.002 ns TNS 0.000 ns (0), hold WNS 0.019 ns TNS 0.000 ns (0), 0 unconstrained
   PASS     mbist  fast   setup WNS 0.218 ns TNS 0.000 ns (0), hold WNS 0.002 ns TNS 0.000 ns (0), 0 unconstrained
   FLAT TIMING PASS (823 s)

The worst hold across the boundary at the fast corner is now +25 ps,
into partition 2's ``ld_valid`` input; the worst flat hold, +2 ps, lies
inside a partition (the partition's own +2.16 ps). Boundary setup at
the slow corner is +159 ps.

``make check-ir`` at 1.25 times the workload (estimates, SRAM power
taken as 4 mW a macro):

.. code-block:: text

   PASS     sce_part VDD   0.689 % (4.82 mV of 0.700 V) at 1.25x, limit 1.0 %, at (40.88, 49.14) um u_bank_a_lo_sram_clock_buffer/VDD on M1
   PASS     sce_part VSS   0.793 % (5.55 mV of 0.700 V) at 1.25x, limit 1.0 %, at (40.88, 48.87) um u_bank_a_lo_sram_clock_buffer/VSS on M1
   PASS     sce_top VDD    1.390 % (9.73 mV of 0.700 V) at 1.25x, limit 2.0 %, at (364.01, 8.10) um clkbuf_leaf_26_u_axi_master\/read_data_clock/VDD on M1
   PASS     sce_top VSS    1.708 % (11.96 mV of 0.700 V) at 1.25x, limit 2.0 %, at (363.47, 17.01) um clkbuf_2_0__f_u_axi_master\/read_data_clock/VSS on M1
   PASS     sum VDD        0.689 % + 1.390 % = 2.079 % at 1.25x, limit 3.0 %
   PASS     sum VSS        0.793 % + 1.708 % = 2.501 % at 1.25x, limit 3.0 %

``make check-ir-top`` read 1.112% VDD and 1.367% VSS at the workload
power. The four maps in ``doc/images`` are this run's.

6 Timing in every mode
======================

``make timing-record`` (slacks in ps; no endpoint fails):

.. code-block:: text

   sce_part  func/mbist setup +6.5 (SS)   shift setup +9069.5  hold +2.2 (FF), +16.9 (TT), +23.8 (SS)
   sce_top   func/mbist setup +7.9 (SS)   shift setup +141.7   hold +6.0 (FF), +13.5 (TT), +24.0 (SS)
   flat      func/mbist setup +2.0 (slow) shift setup +142.0   hold +2.0 (fast), +19.0 (slow)

Worst top paths: setup ``m_axi_wready`` to ``u_dist/write_valid``, shift
``u_apb_regs/request_data[13]`` to ``u_ctrl/stage_invalid``, hold as in
section 4.

7 Hand-off
==========

``make handoff`` wrote 91 files, 641 MB, to ``build/handoff/``.

8 Release run
=============

Run 134 is ``signoff run signoff/sce_top.toml --release -j 8 --out``
(a folder of its own) on run 133's top, from a clone of commit 17fe75f,
which adds the figures run 133 recorded, with ``build/`` linked to run
133's, under ``env -i`` with PATH alone and an empty HOME. It started at
23:15:35, beside run 133's late own checks, and ended at 00:06:34, after
51 min. It ended **SIGNOFF PASS**, 30 checks passed (lock 2 of 2, levels
1 of 1, record 19 of 19); frozen, antenna, rebuilt and faults were not
applicable. Its figures are run 133's: setup +7.89 ps, hold +6.04 ps,
power 348.4 mW, wire length 654,390 um.

Both levels of run 133 have therefore passed their release runs: the
partition in run 133 itself (run 040) and the top in run 134.
