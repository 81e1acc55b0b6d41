.. ======================================================================
.. 117-top-scan-names.rst
.. Top scan stitch on the RTL's partition pins, register names kept
.. ======================================================================

=====================================================================
Run 117: top chains on the RTL's partition pins, register names kept
=====================================================================

1 Cause
=======

Run 116 left two sign-off items open at the top. Equivalence found 15
partition ``scan_in`` pins that differ from the synthesized netlist,
because the stitch put the top's own chain segments ahead of them. The RTL
comparison left 1,140 of 6,325 registers unproved. The chains were also
uneven: chain 14 ran through all four chains of partition 7 (5,137 flops)
against 2,997 to 2,999 on the others, so it set the shift time.

The stitch now leaves every partition pin as the RTL wires it. Chain ``t``
enters partition ``t / 2`` from ``scan_in[t]``, and the top's flops go
between the partition's last ``scan_out`` and ``scan_out[t]``. Only the
``scan_out`` ports are rewired, and ``[[inserted]]`` names them alone. The
6,032 ``clk`` flops are shared by 15 chains (402 or 403 each). Chain 9,
which leaves partition 4 next to the APB register file, takes the 252
``pclk`` flops behind the ``DLLx1`` lockup latch ``scan_lockup_pclk`` on
``clk``, listed under ``[[allow]]`` in ``signoff/sce_top.toml``.

The top's synthesis had merged equal registers (the four row copies of
``u_dist.row_load_valid`` and ``row_store_credit``, registers loaded from
one stage in ``u_ctrl``) and widened ``u_dist.credit`` into two 16-bit
memory words. Its canonicalize hook (``sce_top_synth_check.tcl``) now maps
the arrays to one flop a word and sets ``keep`` on every flop, which
``opt_merge`` respects. The partition's synthesis is unchanged.

2 What was run
==============

Both builds used the same partition views, written by ``make top-abstract``
from a copy of the routed partition of run 024 (``eco/6_final.odb``, read
without its SPEF, so on placement estimates), and ``TOP_CORES=4`` (3 for
the new placement). The baseline was the flow of commit 3ea80b4, built in a
copy of the checkout. Each ran ``make top-synth top-floorplan top-place``.
The items were judged with copies of ``signoff/sce_top.toml`` in ``/tmp``
that name each synthesized netlist and placed database under ``[files]``
(``signoff run ... --only rtl,equiv,structure``). ``make check-scan`` ran on
the new placed database with the partition of run 024.

3 Results
=========

The figures before and after are listed below. Timing is the flow's
estimate at detailed placement with ideal clocks, the flow's SDC at the
``slow`` and ``fast`` corners, and ``make top-timing`` for ``shift``.

===================================  ====================  ====================
figure                               before (3ea80b4)      after
===================================  ====================  ====================
synthesized cells, partitions aside  28,554                28,421
flops at synthesis                   6,399                 6,416
chains (flops)                       14 of 2,997 to        15 of 2,970 to
                                     2,999, 5,137, 252     2,972, 2,821
longest chain over the mean          73.5%                 0.4%
scan wire estimate                   18,772 um             19,223 um
setup WNS, placed                    +52.56 ps             +56.35 ps
hold WNS, placed (before the tree)   -80.87 ps             -92.27 ps
hold TNS, placed                     -102.7 ns             -99.5 ns
``shift`` setup / hold at slow       +209.02 / +34.96 ps   +189.85 / +38.33 ps
``shift`` setup / hold at fast       +540.93 / +13.34 ps   +530.45 / +15.05 ps
equiv on the placed top              15 of 2,360 macro     every point proved
                                     inputs differ
rtl on the placed top                1,164 of 6,325        6,381 of 6,381
                                     registers, 27 of      registers and 2,360
                                     2,360 macro inputs    macro inputs proved
                                     unproved
structure on the placed top          (not run)             pass, one listed
                                                           latch
===================================  ====================  ====================

The stitch of the new placement printed:

::

    Scan chain  0  clk         402 top flops  u_part_0.0, u_part_0.1       855 um
    Scan chain  9  clk,pclk    252 top flops  u_part_4.2, u_part_4.3       785 um
    Scan chain 15  clk         403 top flops  u_part_7.2, u_part_7.3      1617 um
    Scan chains: 6032 clk and 252 pclk flops stitched, 1 lockup latch, 112 tck flops unscanned, 19223 um of scan wire

and ``make check-scan``:

::

    PASS     route 9   u_part_4.2 u_part_4.3 flops
    PASS     balance          longest 2972, shortest 2821, mean 2961.2: 0.4% over the mean, limit 10%

The new worst hold path before the tree is a link that the stitch adds,
``u_part_7/scan_out[3]`` into the ``SI`` of a row-station flop, where the
partition's view gives -82.8 ps from its clock pin. The tree step repairs
hold on it like any other. The ``shift`` setup figure comes from the same
APB-to-core crossing in both builds. The latch path has 4.86 ns of slack at
slow.

On the synthesized netlists alone, without scan, ``rtl`` proves every
register with either synthesis (6,331 before, 6,381 after). The old
synthesis with the new stitch (the stitch run alone on the baseline's
database before global placement) still leaves 1,284 of 6,311 registers
and 12 partition inputs (``ld_valid``, ``st_credit``) unproved, with 85
RTL and 45 netlist registers without a partner, so both changes are
needed.

4 Not checked
=============

Nothing was routed, and the pending rows of ``equiv`` and ``rtl`` stay
until a whole sign-off run on a routed top. The hold repair of the new
scan links, the tree and the routing were not run. The partition views rest
on placement estimates of the routed partition, so the timing figures are
estimates for comparison only.
