.. ======================================================================
.. 129-make-signoff.rst
.. make signoff of commit 1dc5625 (runs 128 and 129), the partition's
.. release run, and the hand-off records
.. ======================================================================

=====================================================================
Runs 128 and 129: make signoff of commit 1dc5625
=====================================================================

1 What was run
==============

Commit 1dc5625 removed the two top rows of run 123 from
``signoff/pending``, since the flow has had both fixes since commits
259e9b6 and de8891d. Against run 123 the flow had those two changes and
the DRC step's non-default rule clearing (commit c2a752c).

Both runs are ``make signoff FLOW_CORES_SIGNOFF=11 TOP_CORES_SIGNOFF=8
SIGNOFF_PART_JOBS=6`` in a fresh clone of commit 1dc5625 with an empty
``build/``, under ``env -i`` with PATH alone and an empty HOME. Neither
clone was touched during its run. The top's record item was judged
against the committed ``runs/signoff.csv`` (no ``--record``).

Run 128 (started 05:15 on 2026-12-28) did not finish. Its partition
(run 034) built in 58 min and signed off (**SIGNOFF PASS**, 28 checks,
21 min). The top's detailed route was killed by the kernel's
out-of-memory killer in its third pass, 39 min in, at 20.2 GB. Two trials
ran beside it at the time (trial 038's partition route at 4 threads,
16.8 GB, and the partition's release run at 3 threads, with about 7 GB in
Verilator, OpenROAD and Python), which took the machine's 47 GB. Every
later step then failed for want of the top. It was a fault of the
session's scheduling, not of the flow; the record of run 123 had the top's
route beside the partition's sign-off alone.

Run 129 started at 07:45 in a new clone, with nothing beside it but the
last minutes of trial 038 and, from 09:19, ``.ci/run`` of commit 5e6d308.

2 Partition (run 035) and its release run
=========================================

Run 035 repeats runs 030, 033 and 034: detailed routing on 11 threads read
12,967, 1,654, 961, 16, 5, 5 and 0 violations, the ECO swapped no cell
(the flow's view: setup +11.18 ps, hold -2.06 ps with its 20 ps input hold
margin), and sign-off ended **SIGNOFF PASS**, 28 checks passed, in 24 min
on 6 threads, with run 030's figures to the last digit: setup +11.18 ps
at SS, hold +5.15 ps at FF, wire length 456,130 um, power 42.30 mW, 36,528
cells synthesized, record PASS with 18 figures within 2%.

``signoff run signoff/sce_part.toml --release -j 3`` ran once, on run
034's partition (run 128's clone, the same commit and the same figures as
run 035), from a clone of 1dc5625 beside the shared lock with ``build/``
linked to run 128's, its output in its own folder. It ended
**SIGNOFF PASS**, 29 checks passed (lock among them, 2 of 2 items);
frozen, antenna, rebuilt, levels and faults were not applicable. It took
47 min on 3 threads (its slowest check ended at 2,833 s).

3 Top (run 129) and the own checks
==================================

The top built in 97 min on 8 threads (part of it beside ``.ci/run``) and
its ECO in 9 min. Sign-off of the top ended **SIGNOFF PASS**, 29 checks
passed (lock, frozen, antenna, rebuilt and faults not applicable), in
69 min, with the record item judged against the committed
``runs/signoff.csv`` (19 of 19 figures within 2%). Its figures: setup
+4.65 ps at SS, hold +11.62 ps at FF, power 348.2 mW, wire length
656,330 um, cell area 5,470.7 um2, clocks 33 of 33 items. The partition's
run 035 signed off in the same run, so both levels end SIGNOFF PASS from
one ``make signoff`` of commit 1dc5625.

The own checks: check-xprop, check-scan (4 and 16 chains flushed),
check-vt (SLVT 19.71% and 20.83%), check-bist, check-gls, check-floorplan,
check-flat, check-ir-top, check-ir and check-drc-top passed;
``check-sram-strip`` failed as in runs 030 to 034 (the flow of commit
1dc5625 leaves the strip ends open; the fix of trial 038 came after).

``make check-bist`` on both final netlists:

.. code-block:: text

   PASS     none     netlist MBIST_STATUS 0x00000002, MBIST_FAIL 0x00000000 (257 s)
   PASS     stuck    netlist MBIST_STATUS 0x00000006, MBIST_FAIL 0x00008000 (279 s)
   PASS     coupling netlist MBIST_STATUS 0x00000006, MBIST_FAIL 0x00008000 (241 s)
   PASS     rows     netlist MBIST_STATUS 0x00000006, MBIST_FAIL 0x80200401 (240 s)
   BIST FAULTS PASS

``make check-gls`` on both final netlists:

.. code-block:: text

   PASS     mbist    MBIST_STATUS 0x00000002 and MBIST_FAIL 0x00000000 at the end of a run, tdo_en right at 1563 of 1564 falling tck edges, 22 changes at rising edges or trst_n (14 s)
   PASS     tap      MBIST_STATUS 0x00000012 and MBIST_FAIL 0x00000000 at the end of a run, tdo_en right at 1190 of 1192 falling tck edges, 112 changes at rising edges or trst_n (14 s)
   GLS PASS

``make check-ir`` at 1.25 times the workload (estimates, SRAM power
taken as 4 mW a macro): partition 0.683% VDD at (40.88, 49.14) um and
0.761% VSS at (40.88, 48.87) um; top 1.436% VDD at (353.21, 7.02) um and
1.646% VSS at (365.04, 14.31) um; summed 2.119% VDD and 2.407% VSS
against 3%. The four maps are in ``doc/images``.

4 Timing in every mode
======================

``make timing-record`` (slacks in ps; setup at SS, hold at FF):

.. code-block:: text

   sce_part  func/mbist setup +11.2  shift setup +9074.2  hold +5.1 (FF), +15.3 (TT), +21.8 (SS)
   sce_top   func/mbist setup +4.6   shift setup +135.9   hold +11.6 (FF), +23.8 (TT), +22.4 (SS)
   flat      func/mbist setup +4.0 (slow)  shift +136.0  hold +2.0 (fast), +16.0 (slow); all PASS

Worst paths: partition setup ``u_seq/pass_log_size[2]`` to
``u_unpack/word_q[104]``, hold ``scan_in[3]`` to ``u_io/sum_inf[44]``;
top setup ``u_dist/width_q[2]`` to ``u_dist/row_load_data[351]``, shift
``u_apb_regs/request_data[8]`` to ``u_ctrl/stage_invalid``, hold
``g_row[2]...chain_inf[58]`` to the same bit of ``g_row[1]``. No endpoint
fails in any mode or corner.

5 Hand-off and release
======================

``make handoff`` wrote 91 files, 636 MB, to ``build/handoff/``.
The top's ``signoff run --release`` was not run: it takes about 70 min and
no time was left in the session after run 129. The partition's release run
passed (section 2).
