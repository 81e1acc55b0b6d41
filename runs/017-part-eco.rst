.. ======================================================================
.. 017-part-eco.rst
.. Third ECO attempt on the routed partition, and the top ECO of run 108
.. ======================================================================

===================================================================
Runs 017 and 108: ECOs of both levels (lost with the build machine)
===================================================================

1 Run 017: partition ECO, third attempt
=======================================

``make part-eco`` at commit 0191cfd on the routed base of run 014, with
the hold margin at 5 ps (8 hold buffers instead of 261) and every other
net of a cell on a changed net unrouted with the changed nets (115 changed
and 1,488 neighbouring nets). The route of
``flow/scripts/eco_detailed_route.tcl`` stopped in its third pass on
DRT-1231 at ``u_accum/sum_inf[25]/SI``, as in runs 015 and 016; the retry
read the pin from the stage's log, destroyed the wires of that cell's five
nets and started again. The second attempt was in its first pass (80%,
4,036 violations) when the build machine was replaced, and its results
were lost with ``build/``. Nothing of this run is judged.

2 Run 108: top ECO
==================

``make top-eco`` steps by hand on the routed top of run 106, with the
extraction of sign-off run 107. The mesh step added 162 parallel M8 and
M9 straps and 7,154 via arrays. The ``func`` session repaired 146 slew
misses (43 resized cells, 9 buffers), setup from -45.9 to +5.0 ps (50
resized cells) and hold to the 5 ps margin (128 buffers); ``shift`` and
``mbist`` needed a few hold buffers. The flow then read setup +5.02 ps and
hold +5.0 ps. The detailed route was in its first pass (80%, 2,290
violations) when the machine was replaced, and the results were lost.

3 Decided
=========

- The full move set of ``repair_timing`` crashed in these sessions
  (``swapMaster`` inside the global router's callback, and the unbuffer
  move), so the top ECO runs it with buffering, buffer removal, cloning and
  pin swaps off, as committed.
- Both levels are rebuilt from the checkout (runs 018 and 110). The
  partition's clock-tree step now carries the scan-out buffers and the
  far-sink moves of these ECOs, so that the routed base needs no
  incremental route for them.
