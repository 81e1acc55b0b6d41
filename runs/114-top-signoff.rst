.. ======================================================================
.. 114-top-signoff.rst
.. Whole sign-off of run 113's top again, with the revised pending list
.. ======================================================================

======================================================================
Run 114: whole sign-off of run 113's top with the revised pending list
======================================================================

1 What was run
==============

``signoff run signoff/sce_top.toml -j 8`` (signoff 1.6d) in the clone of
run 113, updated to commit b112dd0, on the same databases: the top of run
113 with its mesh straps (``top_variant = "eco"``) and the partition of
run 022 (``part_variant = "base"``). Between run 113 and this run only the
pending list, the drc stand-in and documents changed; the top's flow and
databases did not. The run took 52 min 27 s (drc 3,138 s of it), beside
the partition's run 023 on 7 threads.

2 Results
=========

SIGNOFF OPEN: 22 checks pass, and every failed item is on the pending
list. Against run 113 (SIGNOFF FAIL), the hold row now covers TT and SS.

============  =======  ===================================================
check         result   figure
============  =======  ===================================================
slack         open     setup -38.6 ps at SS (20 endpoints,
                       ``u_dma/write_left`` to ``u_ctrl/slot_owner``);
                       hold -11.9 ps at FF, -6.2 ps at TT, -2.2 ps at SS
electrical    open     slew: 86 pins at SS, 54 at TT, 65 at FF (worst
                       379.5 ps at FF, ``u_dist/place5968/A``)
clocks        open     clock-pin slew 105.8 ps at TT
equiv         open     15 stitched partition ``scan_in`` pins
rtl           open     1,150 of 6,324 registers unproved (name pairing)
ir            open     ``tool:`` row, tried again: 7.176% VDD, 8.986% VSS,
                       the same as in runs 112 and 113
drc           open     ``tool:`` row, tried again: 3,853 M4.W.3 markers,
                       the same as in runs 112 and 113
levels        open     the partition's run is OPEN (run 022)
============  =======  ===================================================

3 Decided
=========

The pending list names every miss of the top built by run 113. The two
``tool:`` rows behave as before with signoff 1.6d and stay open with their
stand-ins (make check-ir-top, make check-drc-top).
