.. ======================================================================
.. integration.rst
.. Notes for integrating the engine into the chip
.. ======================================================================

=============================
Bairiki-SCE integration notes
=============================

Bairiki-SCE is delivered as the hardened top ``sce_top`` with eight
placements of the hardened partition ``sce_part``. The chip connects it to
one 64-bit LPDDR5X-8533 memory fabric port over AXI4, to its APB register
fabric, to the chip TAP and to the scan tester, and feeds it from the
VDD and VSS bumps above it. The ports and registers are defined in the
interface specification, and the design in the specification.

1 Clocks
========

The three clocks are asynchronous to each other, and the chip need not keep
any phase relation between them. Their periods and sources are listed below.

========  ===========  ===========  ==========================================
clock     functional   scan shift   source
========  ===========  ===========  ==========================================
``clk``   937 ps       10 ns        the clock of the fabric port that serves
                                    this engine, since the AXI port is timed
                                    on ``clk``
``pclk``  8 ns         10 ns        the clock of the APB fabric
``tck``   20 ns        20 ns        TCK of the chip TAP
========  ===========  ===========  ==========================================

``clk`` also runs the memory BIST. In scan shift the tester drives ``clk``
and ``pclk``. Every clock is timed with 28 ps of setup and 8 ps of hold
uncertainty and 5% on-chip variation, so the chip's own jitter and skew
at the clock ports must fit inside those figures.

2 Resets
========

The resets ``rst_n``, ``presetn`` and ``trst_n`` are active low and may be
asserted and released at any time, in any order and overlapping, because
each is synchronized inside the block. Every clock must run while a reset is
asserted. The minimum lengths, set in the interface specification, section
1.1, are listed below with all three clocks at their nominal periods.

=============  ========  ====================================================
reset          minimum   what sets it
=============  ========  ====================================================
``rst_n``      120 ns    the far ends of its crossings in ``tck`` and
                         ``pclk``
``presetn``    40 ns     its own synchronizer and the far end in ``clk``
``trst_n``     120 ns    its own synchronizer (5 ``tck`` cycles) and the far
                         end in ``clk``
=============  ========  ====================================================

At power-up the three resets are asserted together with the clocks running
and may then be released in any order. Accesses in the first cycles after a
reset behave as the interface specification, section 1.2, states.

``rst_n`` is also the ARESETn of the AXI port. The fabric port that serves
the engine must be reset by the same ``rst_n``, as AXI4 requires, because a
W beat carries no ID and a burst left open across a core reset would deliver
its remaining beats to the next burst. ``presetn`` belongs with the APB
fabric and ``trst_n`` with the chip TAP's reset.

3 Port budgets
==============

Each port delay counts from the mean arrival of its clock at the block's
registers. The delivered constraints express this with a reference register
(``-reference_pin``) near that mean, so the chip's registers on the other
side must be clocked at the same insertion delay. The minimum delay is 0
on every port. Every input is timed with a ``BUFx4_ASAP7_75t_L`` driver and
every output with a 5 fF load. The budgets of the top's ports are listed
below.

==========================================  ========  ======================
ports                                       clock     input and output delay
==========================================  ========  ======================
``m_axi_*``                                 ``clk``   420 ps
``s_apb_*``, ``irq``                        ``pclk``  3.2 ns
``tms``, ``tdi``, ``tdo``, ``tdo_en``       ``tck``   10 ns
``test_mode``, ``scan_en``,                 ``clk``   4 ns in ``shift``,
``scan_in[14:0]``, ``scan_out[14:0]``                 94 ps otherwise
``scan_in[15]``, ``scan_out[15]``           ``pclk``  4 ns in ``shift``,
                                                      94 ps otherwise
==========================================  ========  ======================

``rst_n``, ``presetn`` and ``trst_n`` are asynchronous. Their paths to the
reset synchronizers are bounded at 937 ps and have no hold check. Outside
``shift`` the scan ports carry no traffic and keep a tenth of the core
period so that they stay constrained.

Every partition port is registered on both sides of the partition edge.
The partition's budgets, which the top's row stations meet, are listed
below. They matter only where ``sce_part`` is placed by another top.

==============================  ========  ==============================
ports                           clock     input and output delay
==============================  ========  ==============================
every port but ``clk``          ``clk``   450 ps (min 0)
==============================  ========  ==============================

4 AXI port
==========

The master uses one ID, full-width beats and INCR bursts. It may have
several bursts outstanding on each channel and may send W beats ahead of
their AW, which the fabric must accept. Signals with a fixed value are not
brought out, and the fabric port must take the values listed below.

==========================  ===================================================
AXI4 signal                 value
==========================  ===================================================
``AWID``, ``ARID``          0, and every response (``BID``, ``RID``) is for ID 0
``AWSIZE``, ``ARSIZE``      0b110 (64 bytes)
``AWBURST``, ``ARBURST``    0b01 (INCR)
``WSTRB``                   all 64 bits set
``AWLOCK``, ``ARLOCK``      0 (normal access)
``AWCACHE``, ``ARCACHE``    0
``AWPROT``, ``ARPROT``      0
``AWQOS``, ``ARQOS``        0
``AWREGION``, ``ARREGION``  0 (the AXI4 default)
==========================  ===================================================

5 TAP
=====

The block contains its own IEEE 1149.1 TAP, reached through the chip's test
pins. ``tms`` and ``tdi`` are sampled on the rising edge of ``tck``.
``tdo`` and ``tdo_en`` are launched from rising-edge registers, and the
falling-edge TDO register that IEEE 1149.1 requires at the device pin is not
in the block. The chip's TAP must capture ``tdo`` and ``tdo_en`` on the
falling edge of ``tck`` and drive the TDO pin from that register. The block's
10 ns output budget ends at that falling edge, and the path from the
falling-edge register to the pin belongs to the chip (specification, section
8.1). ``tdo`` is 0 whenever ``tdo_en`` is 0.

6 Scan
======

The scan ports are ``test_mode``, ``scan_en``, ``scan_in[15:0]`` and
``scan_out[15:0]``. Each of the sixteen chains passes through two chains of
one partition and then through a segment of the top's own flops
(specification, section 9.1). The longest chain holds 2,972 flops, so a
full load or unload takes 2,972 shift cycles. Chain 9 ends on ``pclk``
flops behind a lockup latch and every other chain on ``clk`` flops. The
tester pulses ``clk`` and ``pclk`` together, and the latch tolerates a
``pclk`` edge up to half a period behind ``clk``. The TAP's flops are on no
chain. The modes are set as listed below.

==========  =============  ===========  ========================================
mode        ``test_mode``  ``scan_en``  clocks
==========  =============  ===========  ========================================
``func``    0              0            functional periods
``shift``   1              1            ``clk`` and ``pclk`` at 10 ns
``mbist``   0              0            ``clk`` at 937 ps
==========  =============  ===========  ========================================

The chains, as stitched on the final top of ``make signoff`` run 139 and
flushed there by ``make check-scan``, are listed below.

===========  ========  ===========  =========================================
chain        clock     flops        contents, from ``scan_in`` to ``scan_out``
===========  ========  ===========  =========================================
t, not 9     ``clk``   2,970 to     chains 2 (t mod 2) and 2 (t mod 2) + 1 of
                       2,972        partition t div 2, then 402 or 403 top
                                    flops
9            ``clk``,  2,822        chains 2 and 3 of partition 4, a DLLx1
             ``pclk``               lockup latch, then the 253 ``pclk`` flops
===========  ========  ===========  =========================================

Inside each partition the four chains hold 1,284, 1,284, 1,284 and 1,285
flops. The longest chain holds 2,972 flops, so a load or unload takes 2,972
shift cycles, 29.7 us at 10 ns. The latch on chain 9 is the block's only
lockup latch. Where the chip joins these chains to chains of another clock,
the lockup latch at the joint is the chip's.

The SRAMs are not written while ``scan_en`` is 1, so their contents are not
covered by scan and are tested by the memory BIST.

7 Memory BIST
=============

A BIST run tests all 32 SRAM macros in parallel and can be started over APB
or from the TAP (interface specification, sections 5 and 6). A run takes the
5,120 operations of one macro, 5,138 ``clk`` cycles (interface
specification, section 5) or about 4.8 us at 937 ps. It starts only when the engine is idle, destroys the
contents of every bank, and reports a map of the failing macros. A TAP reset
aborts a run that the TAP started, and a core reset aborts any run.

8 Power
=======

8.1 Bumps and grids
-------------------

VDD and VSS bumps are each placed on a 50 um grid over the whole block, with
the VSS grid offset by 25 um in x and y, which gives 90 VDD and 70 VSS bumps
of 16 um over the 749.52 by 300.36 um die (specification, section 10.1).
Sign-off feeds each rail at points every 2 um along the M9 strap under each
pad (``signoff/sce_top_bumps.toml``, written by ``scripts/bump_sources.py``).
The chip's bump map must place bumps at these positions.

The supply path from the bumps to the cells is listed below, from the top
down.

=====================  ======================================================
level                  metal
=====================  ======================================================
top, M9 and M8         meshes under the bump lines, five 1.6 um straps of the
                       line's rail on each layer, at the line and 3.2 and
                       6.4 um to either side
top, M7                0.544 um straps at a 5.4 um pitch, VDD and VSS
                       interleaved at 2.7 um, running across the partitions
                       and dropping onto every crossing with a partition's M6
                       supply pin through V6 cuts at a 78 nm pitch
top, M6 to M1          in the spine and channels, M6 and M5 straps in VDD and
                       VSS pairs at a 5.4 um pitch, and M1 and M2 rails
partition, M6          supply pins, 0.288 um straps at a 10.8 um pitch along
                       the strip
partition, M5 to M1    M5 straps in pairs at 5.4 um, M1 and M2 rails, and M4
                       to M6 stacks onto the SRAMs' M4 supply bars
=====================  ======================================================

The partition's abstract writes each M6 strap as abutting pieces cut halfway
between the vias that take its current down to M5 or to an SRAM's bars. A
tool that feeds a block at the middle of each supply pin rectangle then
feeds it where the current enters. The chip must connect the partitions
only through the top's grid, which the delivered top GDS already contains.

8.2 IR-drop split
-----------------

The static IR limit is 3% per rail at 1.25 times the power-virus power,
counted from the bumps, so any drop in the package and bumps is the chip's.
The drops of the two levels add: a cell's drop is at most the partition's
worst drop plus the top's worst drop at that partition's pins, so the sum
of the two worst drops bounds the drop at any cell. The limit is shared
between the levels as listed below, with the figures of ``make check-ir``
at 1.25 times the workload (all eight partitions evaluating random
operands in one slot while the DMA loads the other at full rate). Every
figure is an estimate, because each SRAM is taken at 4 mW.

==============  ========  ==========  ==========  ===========================
level           limit     VDD         VSS         source
==============  ========  ==========  ==========  ===========================
``sce_part``    1.0%      0.713%      0.697%      sign-off's maps, run 139
                                                  (partition run 046)
``sce_top``     2.0%      0.985%      1.365%      ``make check-ir-top``'s
                                                  maps, run 139
both            3.0%      1.698%      2.062%      ``make check-ir``, run 139
==============  ========  ==========  ==========  ===========================

The limit is met at both levels. At the workload's own power, sign-off
reads 0.571% VDD and 0.558% VSS in the partition and 0.796% and 1.095% in
the top, against 0.8% and 1.6% (run 139, at 55.83 mW a partition and
462.4 mW for the engine). Sign-off's top IR item feeds each partition at
the pieces of its abstract's supply pins; ``make check-ir-top``, the
project's own solver with each partition's current spread along its pins,
reads 0.788% and 1.092% and remains as a cross-check; its maps give the
top's share of the sum.

8.3 IR maps
-----------

Each map below is the static drop of one rail at 1.25 times the workload,
from blue (none) to red (the level's share of the limit), with the feed
points in white: the partition's seven M6 supply pins, and the top's bump
feed points along the M9 straps under each pad. The maps were drawn by
``make check-ir`` in run 139.

=========================================  =========================================
map                                        worst drop at 1.25 times the workload
=========================================  =========================================
.. image:: images/ir_sce_part_VDD.png      ``sce_part`` VDD: 0.713% (4.99 mV) at
                                           (145.10, 29.16) um, the M1 rail beside
                                           ``clkbuf_leaf_11_u_gfmul/gated_clk``
                                           in the multiplier; fed at the 7 M6
                                           supply pins
.. image:: images/ir_sce_part_VSS.png      ``sce_part`` VSS: 0.697% (4.88 mV) at
                                           (145.15, 29.43) um, under
                                           ``clkbuf_leaf_11_u_gfmul/gated_clk``;
                                           fed at the 7 M6 supply pins
.. image:: images/ir_sce_top_VDD.png       ``sce_top`` VDD: 0.985% (6.89 mV) at
                                           (356.99, 3.78) um, under
                                           ``clkbuf_leaf_35_u_axi_master/read_data_clock``
                                           in the spine's south rows; fed at 810 points
                                           under the 90 VDD bumps
.. image:: images/ir_sce_top_VSS.png       ``sce_top`` VSS: 1.365% (9.55 mV) at
                                           (361.42, 13.23) um, under
                                           ``clkbuf_leaf_31_u_axi_master/read_data_clock``
                                           in the spine's south rows; fed at 630 points under
                                           the 70 VSS bumps
=========================================  =========================================

The straps and vias added for hot spots are listed below. None of them
carries a signal, and no clock buffer was slowed for IR.

=========  =============================================  ==================
level      added                                          for
=========  =============================================  ==================
partition  M5 straps in pairs at 5.4 um, twice as dense   the power-virus
           as the M6 supply pins above them               load over the
           (``sce_part_pdn.tcl``)                         multiplier (1.019%
                                                          VDD at 10.8 um in
                                                          run 135)
top        M5, M6 and M7 straps at 5.4 um                 the M1 and M2 rails
           (``sce_top_pdn.tcl``)                          and M2 to M5 stacks
                                                          under the spine's
                                                          AXI rows (2.363%
                                                          VSS in run 135)
partition  none: the trunk clock buffers are moved        the drop under two
           beside the M5 straps, four rows off the        stacked trunk
           core's edge, by query in the tree step         buffers (0.808% in
           (``sce_part_cts_repair.tcl``)                  run 023)
partition  the SRAM clocks' BUFx12 repeaters every 40 um  SRAM clock timing;
           (``sce_part_cts_repair.tcl``)                  they also spread
                                                          the SRAM clock
                                                          current (VSS
                                                          0.759% in run 025,
                                                          0.614% in run 027)
top        M8 and M9 straps of 1.6 um, 3.2 and 6.4 um     the drop between
           to either side of every bump-mesh strap, on    bump lines
           the strap's net, with via arrays to every      (2.3% VDD and 3.5%
           crossing strap of that net below               VSS in run 107)
           (``sce_top_eco_mesh.tcl``)
top        M8 straps of 1.6 um across the die along the   the spine's AXI
           south edge: VSS at y = 1.7, 4.9 and 14.9 um,   rows, which no
           VDD at y = 8.1 and 11.3 um, with via arrays    bump line reaches
           to the M7 straps below and the M9 straps       below y = 50 um
           above                                          (1.503% VDD in
                                                          run 116, 1.50% VSS
                                                          in run 118)
top        in all, 165 straps and 10,962 via arrays       (run 139's ECO
                                                          log)
=========  =============================================  ==================

9 Hand-off views
================

``make handoff`` collects the views from the final databases, sign-off
outputs and own checks that ``make signoff`` leaves in ``build/``, and
writes them to ``build/handoff/``. It stops with a list of every missing
input and writes nothing in that case. None of the views is kept in the
repository. The files are listed below with their sizes from the hand-off
that ``make signoff`` run 130 wrote in a clean clone (partition run 039);
runs 137 and 139 wrote 90 files, 666 MB in all, against 91 in run 133;
which file differs was not read.

====================================  ========  ===========================================
file                                  size      contents
====================================  ========  ===========================================
``gds/sce_top.gds``                   127 MB    top layout with the partition layout
                                                merged, eight placements of ``sce_part``
``gds/sce_part.gds``                  64 MB     partition layout. The SRAM cells are
                                                empty in both, since the PDK has no
                                                layout of ``fakeram_256x128``
``lef/sce_top.lef``                   0.2 MB    abstract of the top
``lef/sce_part.lef``                  0.2 MB    abstract of the partition, as the top
                                                was built and signed off with it
``lef/fakeram_256x128.lef``           0.1 MB    the SRAM abstract that the partition was
                                                routed with (section 10)
``lib/sce_top_slow.lib``,             1.1 MB    timing models of the top in ``func``
``lib/sce_top_fast.lib``                        mode, written from the flow's extraction
``lib/sce_part_slow.lib``,            0.7 MB    timing models of the partition at the
``_typ.lib``, ``_fast.lib``                     slow, typical and fast corners, as
                                                sign-off reads them
``netlist/sce_top.v``                 6.6 MB    final top netlist, partitions as
                                                ``sce_part`` instances
``netlist/sce_part.v``                6.7 MB    final partition netlist
``spef/LEVEL_CORNER.spef``            75 to     sign-off's extraction of each level at
                                      76 MB     ``SS``, ``TT`` and ``FF``
``sdc/LEVEL_MODE_CORNER.sdc``         0.3 to    the constraints that sign-off timed in
                                      0.6 MB    each mode and corner
``timing/LEVEL_MODE_CORNER_setup``    18 to     sign-off's worst setup and hold paths
``.rpt``, ``_hold.rpt``               71 kB
``signoff/LEVEL_report.json``         0.1 MB    sign-off's verdict and figures
``ir/LEVEL_RAIL.png``                 21 to     static drop of each rail at 1.25 times
                                      38 kB     the workload, with the feed points
``sim/gatesim/run.test=mbist*.log``,  0.4 kB    sign-off's MBIST and TAP tests on the
``run.test=tap*.log``                           top's final netlist around the partition
                                                RTL, from three random starts and all
                                                ones
``sim/bist_faults/netlist-*.log``     0.2 kB    MBIST on the final netlists of both
                                                levels without a fault, with a
                                                stuck-at and with a coupling fault
                                                (``make check-bist``)
``SHA256SUMS``                        9 kB      a checksum of every file above
====================================  ========  ===========================================

LEVEL is ``sce_top`` or ``sce_part``, MODE ``func``, ``shift`` or
``mbist``, CORNER ``SS``, ``TT`` or ``FF``, and RAIL ``VDD`` or ``VSS``. The
constraints of one mode differ between corners only in the reference
register of the port delays. The top's timing models are written from its
final database with the flow's single extraction and no driving cells, so
the chip applies its own.

The worst slack of each mode is listed below (run 139, partition run
046). Setup is taken at SS and hold at the worst of SS, TT and FF.

============  ======  =============  ==============
level         mode    setup          hold
============  ======  =============  ==============
``sce_part``  func    +6.1 ps        +3.0 ps (FF)
``sce_part``  shift   +9,069.1 ps    +3.0 ps (FF)
``sce_part``  mbist   +6.1 ps        +3.0 ps (FF)
``sce_top``   func    +5.8 ps        +8.5 ps (FF)
``sce_top``   shift   +136.4 ps      +8.5 ps (FF)
``sce_top``   mbist   +5.8 ps        +8.5 ps (FF)
============  ======  =============  ==============

Flat timing of the top with its eight partitions (``make check-flat``)
passes in every mode: setup +1.0 ps at the slow corner and hold +3.0 ps
at the fast corner, and +23 ps of hold across the partitions' boundary
(run 139). The partition's views give hold and setup
constraints and clock-tree delays as scalars without derates, the same
for any slew of the clock at ``clk``. In run 130 this made the top's
view read one path into a partition 24.7 ps better than flat timing,
where the top's leaf buffer reaches the partition's ``clk`` pin over
35.6 ps of wire, and flat hold missed by 0.2 ps. The top's constraints
therefore give hold checks at the partitions' inputs 25 ps more
uncertainty, 33 ps in all (``constraints/sce_top_clocks.sdc``). An
uncertainty set on a pin replaces the clock's there for setup and hold
alike, so each partition's ``clk`` pin is given both: 28 ps for setup,
the clock's own, and 33 ps for hold. The chip's own timing
across the levels should keep such a margin, or time the partitions
flat, wherever a partition's clock pin is reached over a long wire.

The MBIST and TAP tests pass from every start, and on the final netlists
of both levels MBIST finds both planted faults in partition 3, bank ``b_hi``
(``MBIST_FAIL`` 0x00008000) and passes without them (run 139).

Each input folder can be named on the command line. The variables and their
defaults are listed below.

======================  ===================================================
variable                default
======================  ===================================================
``HANDOFF``             ``build/handoff``
``HANDOFF_WORK``        ``build/handoff_work``, logs of the top's views
``HANDOFF_TOP_FINAL``   ``build/flow_top/results/asap7/sce_top/eco``
``HANDOFF_PART_FINAL``  ``build/flow/sce_part/results/asap7/sce_part/eco``
``HANDOFF_ABSTRACT``    ``build/flow_top/abstract``
``HANDOFF_SRAM_LEF``    ``build/flow/sce_part/macros/fakeram_256x128.lef``
``HANDOFF_PART_OUT``    ``build/signoff/sce_part``
``HANDOFF_TOP_OUT``     ``build/signoff/sce_top``
``HANDOFF_CHECKS``      ``build/checks``
======================  ===================================================

In run 139, with ``TOP_CORES=8``, the collection took under a minute and
wrote 90 files with their checksums, 666 MB in all (run 133: 91 files,
641 MB).

10 SRAM abstract and keep-out
=============================

Each partition holds four ``fakeram_256x128`` macros (16.72 by 84 um),
turned a quarter turn so that each lies along a long edge of the strip
with its pin edge facing the centre band. Turned, the M4 pins lie along the
edge, parallel to M4, and are reached from M5 by VIA45 landings. The kit's
abstract leaves no room for those landings, so the partition is laid out
with a copy written at run time by ``flow/scripts/sce_part_sram_lef.py``
(``lef/fakeram_256x128.lef`` in the hand-off). The two differ as listed
below, in the macro's own frame with the pin edge at x = 0.

=====================  =========================  ==========================
shape                  kit abstract               run-time copy
=====================  =========================  ==========================
M1 to M3 obstruction   whole macro                whole macro
M4 obstruction         whole macro                from 96 nm off the pin
                                                  edge
M4 supply bars         from 48 nm off the pin     from 96 nm off the pin
                       edge                       edge for the 200 bars near
                                                  a pin, the other 20 as
                                                  kit
signal pins            267, 24 by 24 nm on M4     unchanged
M4 obstruction in the  (whole macro)              obstructed again in four
strip, where no                                   pieces, 96 nm deep: y
landing needs it                                  36.780 to 39.084, 75.948
                                                  to 78.252 and 80.556 to
                                                  82.860 um, and 83.724 um
                                                  to the end of the edge
=====================  =========================  ==========================

The 96 nm are the 24 nm pin depth and the 72 nm that M4 asks between a
wide shape and the 46 by 24 nm enclosure of a landing. The partition's
router may therefore use a 96 nm strip along each pin edge, inside the
macro's outline, but only within 132 nm of a pin along the edge: a
landing's M4 may reach 60 nm past its pin (the minimum area at 24 nm
width), and 72 nm of spacing lie beyond that. Where a gap between pins or
the end of the edge is longer, the copy obstructs the strip again
(``PART_SRAM_STRIP_ENDS``, default 1), so that no foreign wire runs along
the pin track there. The kit's macro has no layout, and the abstract is
its only description.

A real memory that replaces ``fakeram_256x128`` must keep that strip as a
keep-out. Within 96 nm of its pin edge, over the whole 84 um edge, it may
have no M4 other than its pins, and its M4 supply bars near a pin must
start at least 96 nm from the edge. The partition places a landing on every
signal pin that reaches 11 nm past the pin on both sides along the edge,
and M4 to M6 stacks on the supply bars, whose M4 enclosures lie within the
bars. Where the memory's abstract obstructs more than this, the partition
must be routed again with it.

``make check-sram-strip`` holds the routed partition to this. On the
layers that the kit's abstract obstructs, no partition shape may lie inside
an SRAM's outline except a landing on that SRAM's own pins. Its result on
the final partition of ``make signoff`` run 139 (partition run 046) is
listed below.

==============================  =========================================
item                            result
==============================  =========================================
signal landings                 267 VIA45 landings on each SRAM, one on
                                each pin, at most 11 nm past the pin
supply landings                 438 on each SRAM, within the supply bars
other shapes on M1 to M4        none on any of the four SRAMs, so the
                                check passes
==============================  =========================================

Before the strip was obstructed again (runs 027 to 035), the router ran
one net's M4 16 nm inside an SRAM's outline at the end of its pin edge,
beyond the last pin; a real memory with the kit's obstruction would have
conflicted with it.

At the top, sign-off's DRC reads the empty SRAM cells inside the
partition's GDS. The partition's grid therefore puts its own M4 enclosure
on each VIA45 of the SRAM supply stacks, 264 nm tall, an odd multiple of
the 24 nm minimum width, so that each stack is legal on its own
(``flow/scripts/sce_part_pdn_vias.tcl``; 1,752 vias). With a memory's own
layout these enclosures lie inside its supply bars, and the chip's DRC
must be run with that layout.
