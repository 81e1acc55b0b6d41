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
