.. ======================================================================
.. 004-base-width.rst
.. Partition cell counts at three base widths
.. ======================================================================

=============================================
Runs 004 to 006: base width of the multiplier
=============================================

1 Purpose
=========

``BASE_WIDTH`` sets where the multiplier changes from Karatsuba levels to
schoolbook products, and is the partition's sizing parameter. The complete
partition was synthesized at 8, 16 and 32 with the flow's settings (LVT,
RVT and SLVT, no adder map, ``-noabc`` coarse synthesis, units kept as
modules, slow corner), passing the width to the top through the flow's
``BASE_WIDTH`` variable. The rule is to take the width that brings the
partition nearest its estimate of 26,000 cells.

2 Results
=========

The counts below are taken from each synthesized netlist. Logic cells
exclude buffers and tie cells, and the four SRAMs are counted as cells.
Utilization is the synthesized cell area and the SRAM area over the
339.12 x 67.5 um core, before repair, clock tree and hold buffers.

==========  ======  ======  =====  =========  ===========  ====
base width  cells   logic   flops  cells um2  utilization  SLVT
==========  ======  ======  =====  =========  ===========  ====
8           36,709  34,618  5,137  4,814      45.6%        27%
16          41,082  38,061  5,353  5,322      47.8%        28%
32          47,279  42,805  5,641  6,031      50.9%        32%
==========  ======  ======  =====  =========  ===========  ====

The units other than the multiplier do not change with the width. Their
counts at base 8 are listed below, taken from the synthesis report.

==============  ======  ========
unit            cells   area um2
==============  ======  ========
sce_gfmul       19,465  2,520
sce_unpack      4,454   679
sce_operand     2,916   425
sce_part_io     2,520   373
sce_bank x4     3,264   198
sce_accum       1,585   229
sce_fold        1,374   256
sce_seq         1,121   137
==============  ======  ========

3 Decision
==========

Base 8 is the nearest to the estimate, at 36,709 cells, 41% above it. It
also leaves the most room for the 8 to 24% that repair, the clock tree and
the hold buffers on the SRAM inputs add to the area before the partition
reaches its planned 47%. The flow now passes ``BASE_WIDTH`` 8. The RTL
default is still 16, so sign-off, which reads the RTL with its defaults,
needs the default changed to 8 as well.

The multiplier is the largest share by far (53%), and 1,081 of its cells
are buffers that ABC inserts for fanout of the operand bits. The unpack
unit is the second largest, from its eight-word load FIFO of 128-bit
words.

4 Not checked
=============

The SLVT share at synthesis is 27% at base 8. Repair moves it, and it is
counted again after placement.
