.. ======================================================================
.. 104-top-cts-trial.rst
.. Trial clock trees and global route of the top
.. ======================================================================

======================================================
Run 104: trial clock trees and global route of sce_top
======================================================

1 Setup
=======

While the partition was routed, the top's clock tree was tried on an
abstract written from the partition's clock-tree database (``4_cts``),
whose clock pin gave 182 to 315 ps of internal latency at SS. The tree is
built of ``BUFx12_ASAP7_75t_L`` on M5, and setup and hold are repaired
after it with the SDC read again, as in the partition.

2 Clock tree
============

The first tree left the flow at -115 ps. All eight failing endpoints were
the partitions' ``scan_en`` pins, whose Liberty setup arc includes the
partition's own scan-enable tree. The top's flow SDC now gives
``scan_en`` and ``test_mode`` four cycles of setup, as the partition's
does, and the flow then closed at +3.6 ps. ``-balance_levels`` changed
nothing (the same 71 delay buffers).

The top's registers reached their clock 490 to 610 ps after the port, most
between 500 and 590 ps, and the partitions' clock pins 245 to 275 ps,
which with the partitions' own latency puts the partition flops among the
top's registers. The ungated registers come 40 to 60 ps before those
behind the clock gates.

3 Global route
==============

With the scan chains stitched, the repair after the tree inserted 6,324
hold buffers, 2,447 of them in the south 20 um of the spine, on the AXI
input paths (input budget 0 to 420 ps against the mean arrival, with 5%
OCV on the capture clock). Global routing then overflowed at the spine's
mouth and detoured around it through the partition's blocked area::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1165127        176311           15.13%             4 /  0 / 1402
    M3             1404846        393674           28.02%             0 /  4 / 7125
    Total          5990240       1214602           20.28%            11 / 12 / 9083

With the HB delay cells freed for that repair, the same database needed
3,371 hold buffers instead.

4 Not checked
=============

The run with the HB cells was stopped before its global route, so the
overflow with them is not known from this run. No detailed route was
tried.
