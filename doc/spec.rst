.. ======================================================================
.. spec.rst
.. Bairiki-SCE specification, floorplan and clocking
.. ======================================================================

==========================
Bairiki-SCE specification
==========================

1 Overview
==========

Bairiki-SCE is the sumcheck round engine of a binary-field proof
accelerator. It holds two multilinear tables A and B of GF(2^128) elements,
computes the three sums that define each round polynomial of their product,
and folds both tables with the verifier's challenge, round after round, until
one entry per partition is left. The chip carries four engines, one for each
64-bit LPDDR5X-8533 interface. An engine takes one 512-bit beat per cycle of
its 1.067 GHz (937 ps) clock, which is 68.3 GB/s and matches the 8,533 MT/s
of 8 bytes that one such interface delivers.

The engine is built in the ASAP7 PDK at two levels. The hardened partition
``sce_part`` is placed eight times. Each copy holds a 512-entry slice of both
tables in four SRAM banks and contains the tower-field multiplier, the unpack
unit, three accumulators, the fold stage and the bank sequencer. The top
``sce_top`` contains the AXI4 master and the DMA, the distribution and gather
stations, the XOR reduction of the partition sums, command control, the APB
register file, the memory BIST controller and an IEEE 1149.1 TAP. The
partitions are placed as two columns of four strips on either side of the
top's spine. The engine was planned at about 225,000 instances (eight
partitions of about 26,000 cells and about 17,000 cells in the top) and has
32 SRAM macros. As built, a partition has about 36,600 cells at synthesis
and the top about 28,400, so the engine synthesizes to about 321,000 cells
before the clock trees and repairs. Sections 2.2, 4.1 and 5 give where each
estimate was left behind.

Everything seen at the ports and registers is defined in the interface
specification, which this document cites by section.

2 Arithmetic
============

2.1 Tower field
---------------

Elements are 128-bit vectors in the binary tower basis. The tower starts at
T0 = GF(2) and adds one quadratic extension per level::

    T(k+1) = T(k)[X(k)] / (X(k)^2 + X(k-1)*X(k) + 1),   X(-1) = 1

so T7 is GF(2^128). An element of T(k+1) is written lo + hi*X(k) with lo and
hi in T(k), and lo is held in the low half of the bits. An element of width
w = 2^e bits lies in the subfield T(e) and is embedded in T7 by zero
extension. Loaded elements of 1 to 64 bits therefore need no conversion.

2.2 Multiplier
--------------

For a = a0 + a1*X(k) and b = b0 + b1*X(k), the product is formed from three
half-width products::

    z0 = a0*b0     z2 = a1*b1     z1 = (a0 + a1)*(b0 + b1)
    lo = z0 + z2
    hi = z1 + z0 + z2 + X(k-1)*z2

Multiplication by X(k-1) is a fixed XOR network in T(k) and is the only
reduction that the tower needs. The levels from 128 bits down to
``BASE_WIDTH`` use this Karatsuba split, and the levels below it use the
schoolbook form with four sub-products. The structure is the bit-parallel
hybrid Karatsuba multiplier of "A Unified Point Multiplication Architecture
of Weierstrass, Edward and Huff Elliptic Curves on FPGA" (section 4.3) and of
"Parallel Processor Design for Binary Edwards and Huff Curves on FPGA with
Latency Optimization" (section III.D). Their polynomial reduction, curve
formulas and inversion do not apply, because the tower needs only the
constant multiply of each level.

The multiplier ``sce_gfmul`` accepts one operand pair every cycle. The tree
is about 20 XOR2 levels deep, which at SS fits in three pipeline stages of
about 7 levels. Its parameters are listed below.

===============  ===============  ===========================================
parameter        value            note
===============  ===============  ===========================================
``BASE_WIDTH``   8                8, 16 or 32, set by trial synthesis
``MUL_LATENCY``  3 cycles         product three clock edges after the operands
===============  ===============  ===========================================

``BASE_WIDTH`` moves the partition's size more than any other choice and
does not change the throughput. It is set to the value that brings the
partition nearest 26,000 cells. The partition was synthesized at each value
with the flow's settings (runs 004 to 006), with the counts below.

==========  ======  ===========  ==============
base width  cells   logic cells  cell area um2
==========  ======  ===========  ==============
8           36,709  34,618       4,814
16          41,082  38,061       5,322
32          47,279  42,805       6,031
==========  ======  ===========  ==============

Base 8 is nearest the estimate and is the design's value. It is still 41%
above the estimate, because the multiplier alone takes about 19,500 cells
and the load FIFO, port registers and operand registers take most of the
rest.

2.3 Round sums and fold
-----------------------

A table of 2^n entries is split by its top variable into pairs. Entry i of
the low half and entry i + 2^(n-1) of the high half form pair i, written
(a0, a1) for table A and (b0, b1) for table B. For each pair the engine
computes the terms below. Addition is XOR, and r is the challenge of the
round.

=======  ===========================  ==========  =========
term     value                        pass        multiplies
=======  ===========================  ==========  =========
s0       sum of a0*b0                 eval        1
s1       sum of a1*b1                 eval        1
sinf     sum of (a0+a1)*(b0+b1)       eval        1
a'       a0 + r*(a0+a1)               fold        1
b'       b0 + r*(b0+b1)               fold        1
=======  ===========================  ==========  =========

The sums run over all pairs of the table, and the sums that the engine
reports are the XOR of the eight partitions' sums. They are the round
polynomial's values at 0 and 1 and its coefficient of X^2. Entry i of the
folded table is (a', b') of pair i.

3 The round
===========

3.1 Tables in partitions and banks
----------------------------------

A table has 8 * 2^k elements (k = 0 to 9, a full table of 4,096 elements
has k = 9). Element g belongs to partition g mod 8 as local entry g div 8,
for every element width (interface specification, section 2.1). The
partitions therefore bind the k local variables, bits k + 2 down to 3 of g,
top first. The three partition variables, bits 2 to 0, are bound by the host
from the eight final entries of each table, which a store returns.

Each partition splits its 2^k local entries by the top local variable.
Local entry i < 2^(k-1) is held in bank lo (``a_lo``, ``b_lo``), and its pair
partner i + 2^(k-1) is held in bank hi (``a_hi``, ``b_hi``) at the same
address. Each bank is a single-port SRAM of 256 words of 128 bits, divided
into two slots of 128 words. Two jobs of up to 2,048 elements can thus be
held at once. The bank address of local entry i is given below.

=======  ==============  ===========================================
k        slot            address in lo and hi
=======  ==============  ===========================================
0        0 or 1          128 * slot, in lo only
1 to 8   0 or 1          128 * slot + (i mod 2^(k-1))
9        0, uses both    i mod 256
=======  ==============  ===========================================

After its first fold a k = 9 table is a k = 8 table in slot 0, and slot 1 is
free. The hardware keeps no job state between commands, so the host must not
load slot 1 while a k = 9 table is held there.

3.2 Pair schedule
-----------------

A pass issues one pair after another with no gaps. The two passes are
listed below.

======  ==========  ==================================================
pass    cycles      bank accesses per pair
======  ==========  ==================================================
eval    3           one read of all four banks, in the first cycle
fold    2           one read of all four banks in the even cycle, the
                    writes of a' and b' together in the odd cycle
======  ==========  ==================================================

A pair therefore costs five multiplier cycles, and a k = 9 round (256 pairs
in each partition) takes 768 cycles of eval and 512 cycles of fold, 1,280 in
all before drain. A bank performs at most one access per cycle. The pass
always has the banks when it needs them, and loads and stores use the cycles
that it leaves free (section 4.4). All eight partitions therefore end a pass
in the same cycle.

3.3 Fold timing
---------------

The distance from the read of a pair to the write-back of its a' and b' is
limited to 8 cycles, because small tables in late rounds reread entries soon
after they are written, and the fold cannot be pipelined deeper. Because fold
reads take the even cycles of all four banks, the write-back must land an odd
number of cycles after its read. It is fixed at 7 cycles, and the fold delay
line is padded to reach it. The events of one pair are listed below, counted
in clock edges after the read.

======  ===================================================================
edge    event
======  ===================================================================
0       the banks sample the read address
1       the operand registers load a0, a1, b0 and b1
2 to 4  multiplier stages for r*(a0+a1), with r*(b0+b1) one cycle behind
5       product for a' ready, a0 + product registered
6       product for b' ready, b0 + product registered, a' held
7       the banks sample the writes of a' and b'
======  ===================================================================

A fourth multiplier stage would put the write on edge 8, a read edge, and
the next free edge would be 9, beyond the limit. This is why
``MUL_LATENCY`` is 3. An assertion in the RTL checks the distance for each
fold pair.

3.4 Fold addresses
------------------

The fold works in place. The write address of new entry i is listed below.

==================  ======  ===================================
case                bank    address
==================  ======  ===================================
k = 1               lo      128 * slot
i < 2^(k-2)         lo      128 * slot + i
i >= 2^(k-2)        hi      128 * slot + i - 2^(k-2)
==================  ======  ===================================

Both places were read earlier in the same pass, by pair i or by pair
i - 2^(k-2), and no entry is overwritten before it has been read. The result
has the layout of section 3.1 for k - 1. A k = 9 fold writes slot 0 only.

3.5 Passes after a fold
-----------------------

An eval pass that follows a fold starts only after the fold's last write-back,
because in late rounds it rereads entries that the fold has just written.
Because the SRAM is read-first, the first read of the eval pass must fall on a
later edge than that write. A FOLD_EVAL command folds at k and then evaluates
at k - 1, and the partition starts the eval pass at the fold's last write-back
without a second command.

A partition reports the end of a pass (``stat_done``) only after the last
write-back of a fold or the last accumulation of an eval. A store or a pass
on the same slot that is issued at completion therefore sees the new data.

3.6 Round length and drain
--------------------------

The goal for a k = 9 round (interface specification, section 4.3) is 40
cycles above the 1,280 issue cycles, which leaves 20 cycles of drain for each
pass. The drain of one pass is budgeted below, in ``clk`` cycles.

============================================  ====  ====  ====================
segment                                       fold  eval  registers
============================================  ====  ====  ====================
command from ``sce_ctrl`` to the sequencer    3     3     ``sce_ctrl``, row
                                                          station, partition
                                                          port
pipeline tail after the last issue            7     6     write-back or
                                                          accumulation
end of pass and sums to ``sce_ctrl``          6     6     partition port, row
                                                          stations 3 to 0,
                                                          ``sce_ctrl``
margin                                        4     5     sequencer start and
                                                          status registers
total                                         20    20
============================================  ====  ====  ====================

The sum chain runs from row 3 down to row 0, and the end of a pass reaches
``sce_ctrl`` together with the sums of the farthest row. The bench reads the
round length from the cycle counters of the interface specification,
section 3.2.

3.7 Host protocol
-----------------

A job runs as follows. The registers are those of the interface
specification, section 3.2.

1. The host writes ``ADDR_LO`` and ``ADDR_HI`` and issues LOAD for A, and
   for B after ``LOAD_DONE``, because the load path runs one command at a
   time.
2. The host issues EVAL and, at ``PASS_DONE``, reads ``SUM_ZERO``,
   ``SUM_ONE`` and ``SUM_INF``.
3. The host obtains the challenge r, which depends on those sums, writes it
   to ``CHAL0`` to ``CHAL3`` and issues FOLD_EVAL, which folds this round and
   evaluates the next. This step repeats down to k = 2.
4. The host issues FOLD at k = 1, stores A and B with k = 0 and binds the
   three partition variables from the eight final entries of each table.

The core copies the address and the challenge when it accepts a command,
so the host may prepare the next command while one runs.

4 Partition ``sce_part``
========================

4.1 Units
---------

The partition contains the units below, in data-flow order.

==================  =========================================================
unit                function
==================  =========================================================
``sce_part_io``     a register on each functional port, on the partition's
                    side of the edge
``sce_unpack``      load FIFO with credit return, extraction of w-bit
                    elements, zero extension, one entry a cycle
``sce_seq``         pass state machine, bank addresses, bank arbitration,
                    drain interlock
``sce_bank`` (x4)   wrapper of one ``fakeram_256x128``: functional and BIST
                    port mux, read-valid gating, ``ce_in`` held low in scan
                    shift, BIST compare
``sce_operand``     operand registers a0, a1, b0, b1, pre-add, operand select
``sce_gfmul``       pipelined tower multiplier (section 2.2)
``sce_accum``       accumulators s0, s1 and sinf
``sce_fold``        a0 and b0 delay line, XOR with the product, write-back
                    data and address
``sce_clock_gate``  wrapper of the ICG cell for enabled register groups
==================  =========================================================

The banks are the instances ``u_bank_a_lo``, ``u_bank_a_hi``, ``u_bank_b_lo``
and ``u_bank_b_hi``, numbered 0 to 3 in that order. The partition was
estimated at about 26,000 cells, about 17,000 of them in the multiplier. At
``BASE_WIDTH`` 8, the smallest width that the architecture accepts, it
synthesized to 36,630 cells in run 025, of which the multiplier took 19,465
(section 2.2). With the multiplier written without self-instantiating
modules (commit 6b82a2d), the counts are 36,532 and 19,367, with the same
1,096 flops in the multiplier. The estimate was left behind at the
multiplier, which came out 14 to 15% over its share, and at the unpack unit with the load FIFO (4,454),
the operand registers (2,916) and the port registers (2,520), which take
most of the remaining 17,165 cells. The hold
buffers of section 6.1 come on top of these counts.

The scan ports are the only ports without a register in ``sce_part_io``.
The other inputs are registered inside the partition and the outputs leave
from registers, and the top drives and captures them with the registers of
its row stations, so no combinational path crosses the boundary.

4.2 Load path
-------------

A load word is one 64-bit group for w of 64 bits or less, or one 128-bit
element (interface specification, section 7.2). Words enter the load FIFO,
and ``sce_unpack`` extracts one entry a cycle and writes it to its bank at
the address of section 3.1, in a cycle that the pass leaves free. A group
holds 64 / w entries, and only loads at w = 64 can use one word every
cycle.

The flow is controlled by credits. The top spends a credit for each word it
sends, and ``ld_credit`` returns it when the FIFO frees the word. The credit
loop has the eight register steps below.

====  ========================================================
step  register
====  ========================================================
1     top credit counter and ``sce_dist`` output, credit spent
2     row station load register
3     partition input port register
4     load FIFO
5     FIFO read by ``sce_unpack``, credit pulse formed
6     partition output port register (``ld_credit``)
7     row station
8     top credit counter, credit returned
====  ========================================================

A word that ``sce_unpack`` takes at once returns its credit eight cycles
after it was spent, so eight credits sustain one word a cycle. When a fold
holds a bank, the FIFO of eight words holds all words in flight, so a
partition never loses a word and the top lowers ``m_axi_rready`` only when
credits run out. A fold at k = 8 writes the lo banks for about 128 cycles,
which is the longest such stall.

4.3 Store path
--------------

A STORE makes the partition read its 2^k entries in order, in cycles that
the pass leaves free, and send one entry for each ``st_credit`` pulse
(interface specification, section 7.3). The top grants credits as its store
word registers and the AXI write channel take entries. A stalled write
channel therefore stops the partitions. With one credit outstanding per
row, a store writes one beat every 10 ``clk`` cycles.

4.4 Bank arbitration
--------------------

The pass has all the bank cycles that it needs, and loads and stores share the
rest in an order that is free. In an eval pass two of every three cycles are
free in all four banks. In a fold pass the even cycles are never free, and
an odd cycle is free in the two banks that are not written. Those are the hi
banks in the first half of the pass and the lo banks in the second half.

4.5 SRAM wrapper and model
--------------------------

Each bank is one ``fakeram_256x128`` macro behind ``sce_bank``. The wrapper
forwards read data only in the cycle after a requested read and never
forwards data that was not requested. It holds ``ce_in`` low while
``scan_en`` is 1, so scan shift writes nothing and a four-state simulation of
shift does not set the arrays to X.

The kit's Verilog model ORs a written word into the old one and starts at X.
A load into a fresh bank would leave X in all 0 bits, an in-place fold would
write a' OR a0, and March C- would fail after its first write of 0 over 1.
All RTL and netlist simulations therefore use the project's model of
the macro, with the kit's ports and the behaviour listed below.

=========  =========  =====================  ==================================
``ce_in``  ``we_in``  word                   ``rd_out`` after the edge
=========  =========  =====================  ==================================
1          0          kept                   the addressed word
1          1          replaced by ``wd_in``  the word before the write
0          any        kept                   X
=========  =========  =====================  ==================================

An unknown address with ``ce_in`` at 1 also gives X on ``rd_out``.

The macro has one Liberty view, at the typical corner. It gives 218 ps from
``clk`` to ``rd_out`` and 50 ps of setup and of hold on each input. With the
10% derate that a typical-only view carries, a read takes about 240 ps, and
read data is therefore registered (edge 1 of section 3.3) before any logic
uses it. Timing figures that rest on this view are estimates.

4.6 BIST in the bank
--------------------

While ``bist_en`` is 1 the BIST ports own all four banks of the partition.
Each ``sce_bank`` writes the background pattern, compares the data of each
BIST read with the expected pattern, and pulses its bit of ``bist_fail`` on a
mismatch (interface specification, section 7.4). The
compare is inside the partition so that only four fail bits, not 512 data
bits, cross the boundary.

5 Top ``sce_top``
=================

5.1 Units
---------

The top contains the units below.

====================  =========  ============================================
unit                  clock      function
====================  =========  ============================================
``sce_axi_master``    ``clk``    AXI4 master, 512-bit data, INCR bursts of up
                                 to 64 beats within 4 KB, one ID
``sce_dma``           ``clk``    load and store descriptors, independent read
                                 and write channels
``sce_dist``          ``clk``    distribution by partition, gather for
                                 stores, load credits, one station a row
``sce_sum_reduce``    ``clk``    XOR reduction of the 8 x 3 sums, one
                                 register stage a row
``sce_ctrl``          ``clk``    acceptance, ownership, command broadcast,
                                 completion, cycle counters, status
``sce_apb_regs``      ``pclk``   APB4 register file
``sce_cdc``           both       handshakes between the clock domains
``sce_sync``          each       two-flop synchronizer wrapper
``sce_mbist``         ``clk``    March C- controller for all 32 macros
``sce_tap``           ``tck``    IEEE 1149.1 TAP
``sce_reset_sync``    each       reset synchronizers
====================  =========  ============================================

Row r of the floorplan holds partition r in the west column and partition
r + 4 in the east column. The AXI master, DMA, control, APB, BIST and TAP
logic is placed at the south end of the spine.

5.2 Distribution and gather
---------------------------

A table is one packed array in memory (interface specification, section
2.1), and it is distributed by element. For w of 64 bits or less,
``sce_dist`` gathers the elements of each beat that belong to partition p
(positions p, p + 8, p + 16 and so on) into one 64-bit group, and each
partition receives 64 bits of each beat. For w = 128 a beat holds four
elements, for partitions 0 to 3 on even beats and for partitions 4 to 7 on
odd beats. A store returns entries at 128 bits in element order, and the
stations gather them into beats as the interface specification, section
7.3, describes.

5.3 Row stations
----------------

The row stations are the top's port registers for the partitions. One
station serves the two partitions of a row and contains these registers:

- a 128-bit load register, holding the west and east 64-bit groups or one
  128-bit element for one of them
- a store word register
- one copy of the command and the challenge
- the XOR register of the sum chain

Shared stations were planned to keep the top within its estimate of about
17,000 cells. Separate top-side registers for each partition, with the
stations and the chain, would come to about 12,200 flops before APB, DMA,
BIST and TAP, or 19,000 to 21,000 cells. As built, the top synthesizes to
28,421 cells with 6,416 flops (run 117). The distribution station
(7,916 cells), the four sum reductions (6,276) and the four row stations
(5,288) take 19,480 of them, more than the whole estimate, and the command
control (2,972), AXI master (2,092) and APB registers (1,443) most of the
rest. Commands and the challenge reach all eight
partitions through the same three registers (``sce_ctrl``, row station,
partition port), so all partitions start a pass in the same cycle.

5.4 Sum reduction
-----------------

Each row station registers the XOR of the west sums, the east sums and the
chain value from the row to its north, for s0, s1 and sinf (384 bits). The
chain starts at row 3 and ends in ``sce_ctrl`` after row 0. The end-of-pass
pulses travel alongside the sums, so ``sce_ctrl`` sees the reduced sums in
the cycle in which it sees the end of the pass.

5.5 Control and ownership
-------------------------

``sce_ctrl`` checks each command as the interface specification, section
4.2, requires. Each path (pass engine, load path, store path) and each
slot has at most one owner, and a command needs both its path and its slots
free. Slot ownership alone is not enough, because the pass engine, the load
path and the store path each exist only once in a partition. An accepted
command is broadcast to all eight partitions. A pass completes when all
eight report its end, a load when all eight report ``stat_load_done``, and a
store when its last write response arrives. The partition does not check
ownership itself and reports a command for a busy path with ``stat_error``.

A FOLD or FOLD_EVAL carries the challenge that ``CHAL0`` to ``CHAL3`` held
when the command was written, and each partition captures all 128 bits of
``chal`` with the command. A challenge written for the next job therefore
cannot change a fold that is running.

5.6 APB crossing
----------------

``sce_apb_regs`` answers accesses to its ``pclk`` registers without wait
states. An access to a core register is carried into ``clk`` by one request
and acknowledge handshake in ``sce_cdc``. Its payload (address, write data,
and for ``COMMAND`` a copy of ``ADDR`` and ``CHAL``) is held stable until the
acknowledge returns, and PREADY is low meanwhile. Interrupt status comes
back through ``sce_sync`` bit by bit and is combined with ``IRQ_ENABLE`` in
``pclk``.

5.7 BIST controller
-------------------

``sce_mbist`` runs March C- on all 32 macros in parallel through the
partitions' ``bist_*`` ports, with a solid and then a checkerboard
background, and keeps a sticky map of failing macros (interface
specification, section 5). It starts only when the engine is idle, from APB
or from the TAP, and then owns every bank.

5.8 TAP
-------

``sce_tap`` implements the IEEE 1149.1 state machine with a 4-bit
instruction register and the data registers of the interface specification,
section 6. Its start request and status cross to ``clk`` through
``sce_cdc``. The falling-edge TDO register that IEEE 1149.1 requires belongs
to the chip's TAP, which captures ``tdo`` and ``tdo_en`` (section 8.1).

6 Floorplan
===========

6.1 Partition strip
-------------------

The partition is a strip with all its ports on one short edge, which faces
the spine, and a neighbor on both long edges. Its area follows from the
cells and the macros. The cell area after repair is estimated at
5,500 um2. It includes the datapath of the centre band (3,400 to 3,900 um2),
the load FIFO (about 330 um2 for 1,024 flops) and about 2,700 hold buffers.
The hold buffers are needed because each of the 552 SRAM inputs
(addr_in 8, we_in, ce_in and wd_in 128, for each of four macros) has 50 ps of
hold at every corner, and at the size of ``BUFx2_ASAP7_75t_L`` they take
about 200 um2. The four macros take 4 x 16.72 x 84 = 5,618 um2.

At the target utilization of 47% (cells and macros over the core), the
11,118 um2 need about 23,650 um2, or 68.8 by 344 um at 5:1. The strip is
68 by 340 um (23,120 um2), which gives 48%. In the partition's own frame the
ports are on the west edge, and the strip is divided into the bands below.

===========  ================================================================
x (um)       contents
===========  ================================================================
0 to 40      port registers, unpack, sequencer, command and status
40 to 125    ``u_bank_a_lo`` on the north edge and ``u_bank_b_lo`` on the
             south edge, bank logic in the band between them
125 to 255   multiplier, operand registers, accumulators and fold stage,
             over the full height of the strip
255 to 340   ``u_bank_a_hi`` north and ``u_bank_b_hi`` south, as at x 40
===========  ================================================================

The datapath band is 130 by 68 um (8,840 um2), and its 3,400 to 3,900 um2 of
cells give a local density of 38 to 44%, about 41%. A band of 90 um would
have held the same cells at 56 to 64%, and on this kit legalization at 65%
local density cost about 130 ps. The band between two macros is
68 - 2 x 16.72 = 34.6 um high.

The multiplier's XOR fabric is the region that switches hardest. It is about
one bump pitch wide and is wire-bound. The partition routes on M1 to M6, with
M1 and M2 rails and supply straps on M5 and M6. The strap pitch over the
datapath band is set from the IR map and from the M5 and M6 tracks that the
128-bit operand and write-back buses need. About 512 bus wires cross each
boundary of the datapath band (256 read bits and 256 write bits for a pair
of banks). The centre band between the macros offers 720 M4 and 540 M6
tracks over its 34.6 um, so the buses take a large share of them, and the
straps over the datapath band must leave room for the buses on M5 and M6.

6.2 SRAM placement and pin access
---------------------------------

A ``fakeram_256x128`` is 16.72 by 84 um with its pins on M4 along one long
edge. Upright it would not fit in a 68 um strip, and each macro is turned a
quarter turn to lie flat along a long edge of the strip, flush with it, with
its pin edge facing the centre band. After the turn the M4 pin shapes run
across the preferred direction of M4 and are reached from M5. The pin edge
is 84 um long and carries 267 signal pins against 1,750 M5 tracks, about
one pin for six tracks.

The kit's abstract of the macro does not allow this access. Its M4
obstruction covers the pins, and its supply bars end 48 nm from the pin
edge, so the 46 by 24 nm M4 landing of a via on any pin lies within the
72 nm that M4 wide-shape spacing asks. The router found no access point on
any pin of a turned macro (run 010). The flow therefore reads a copy of the
abstract, written at run time, in which the M4 obstruction and the 200 bars
near a pin start 96 nm from the pin edge, and nothing else changes. The
macro has no layout in the kit, so the abstract is its only description;
if a real memory replaces it, its pin edge must keep that 96 nm free of M4.
With the copy every SRAM pin has an access point.

6.3 Partition pins
------------------

The partition has 819 signal pins (interface specification, section 7). Their
groups are counted below.

==============  =====
group           pins
==============  =====
clock, reset    2
load            131
store           130
command         13
challenge       128
status          4
sums            384
BIST            17
scan            10
total           819
==============  =====

All are placed on the 68 um west edge on the horizontal layers M4 and M6.
With pitches of 48 and 64 nm the edge has 1,416 M4 tracks and 1,062 M6
tracks. A pin on every second track gives 1,239 places, of which the pins
use about two thirds.

6.4 Top
-------

The die is about 750 by 300 um. Partitions 0 to 3 form the west column,
mirrored (MY) so that their port edges face east, and partitions 4 to 7 form
the east column (R0). Both are numbered from the south. Four strips of 68 um
and three channels of at most 10 um make a column at most 302 um high. Two
strips of 340 um and the spine make about 740 um. Channels hold no cells, and
the top routes on M1 to M7, with M8 and M9 carrying power only.

The spine width is set by its vertical signals and by the south-edge pins. At
the south end about 1,600 signals run north: 512 bits of load data, 512 bits
of store data, 384 bits of the sum chain, 128 bits of challenge and about 60
of control, reset and test. The vertical layers M5 and M7 give 20.8 and 15.6
tracks per um. With a quarter of their tracks left to straps and blockages
the 1,600 signals need about 58 um, hence a spine of about 60 um.

The AXI, APB, TAP, clock, reset and scan pins are placed on the south edge at
the spine's end (the PHY side) on M3, M5 and M7. They number 1,262 (1,136
AXI, 82 APB and interrupt, 4 TAP, 6 clocks and resets, 34 scan). A 60 um
edge has 1,667, 1,250 and 937 tracks on these layers, and a pin on every
second track gives 1,927 places, of which the pins use about two thirds.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The three clocks enter at separate ports and are asynchronous to each
other. Their periods are listed below.

========  ============  ==============  ====================================
clock     func, mbist   shift           domain
========  ============  ==============  ====================================
``clk``   937 ps        10 ns           partitions, spine, MBIST
``pclk``  8 ns          10 ns           APB register file
``tck``   20 ns         20 ns           TAP
========  ============  ==============  ====================================

All clocks have a setup uncertainty of 28 ps and a hold uncertainty of 8 ps,
with 5% OCV on cells and nets. At the top, the partitions' ``clk`` pins carry
a setup uncertainty of 28 ps and a hold uncertainty of 33 ps, 25 ps more
than the clock's, for the margin the partitions' timing views need
(integration notes, section 9). Setup is signed off at SS (0.63 V, 100 C) and
hold at SS and FF.

7.2 Modes
---------

The design is timed in three modes.

==========  ====================================================================
mode        setting
==========  ====================================================================
``func``    ``test_mode`` and ``scan_en`` at 0
``shift``   scan shift at 100 MHz, ``test_mode`` and ``scan_en`` at 1
``mbist``   BIST on ``clk`` at 937 ps, ``test_mode`` and ``scan_en`` at 0
==========  ====================================================================

7.3 Crossings
-------------

A signal that crosses between clock domains goes through ``sce_sync``,
either as a single synchronized level or as part of a handshake of
``sce_cdc``, whose payload is held stable until it is acknowledged. The
crossings are APB to core, core to APB (status and interrupts), and TAP to
core and back (BIST start and status).

7.4 Resets
----------

Each domain has its own reset input (``rst_n``, ``presetn``, ``trst_n``),
which is synchronized in that domain by ``sce_reset_sync``. All flops in
``clk`` and ``pclk`` reset synchronously, because the ASAP7 scan flops have
no asynchronous reset. The partitions receive ``rst`` through the row
stations. The flops at both ends of a crossing are also cleared by the
other side's reset, synchronized into their domain, so both ends of a
handshake restart together.

A reset must reach each synchronizer that it drives and be held there over
enough edges of that clock. The asynchronous assertion can arrive just after
an edge and lose one cycle, the synchronizer takes two edges, the registered
reset one, and the synchronous clear of the far-end flops one more, which
gives five cycles of the slowest clock that a reset reaches. That is 40 ns
for ``presetn``, which reaches ``pclk`` and ``clk``, and 100 ns for ``rst_n``
and ``trst_n``, which reach ``tck``. The interface specification, section
1.1, adds one ``tck`` cycle to the two resets that reach ``tck`` and sets the
minimum lengths. In ``clk`` a reset needs only a few cycles, including the
register stages that carry ``rst`` to the partitions, and the slower clocks
set the lengths.

What each reset clears, and how the ports behave during and after it, is
defined in the interface specification, section 1.2.

8 Timing budgets
================

8.1 Top ports
-------------

Port delays count from the mean arrival of their clock at the registers. The
budgets of the top's ports are listed below.

=======================================  ========  ==========================
ports                                    clock     input and output delay
=======================================  ========  ==========================
``m_axi_*``                              ``clk``   420 ps
``s_apb_*``, ``irq``                     ``pclk``  3.2 ns
``tms``, ``tdi``, ``tdo``, ``tdo_en``    ``tck``   10 ns
=======================================  ========  ==========================

``rst_n``, ``presetn`` and ``trst_n`` are asynchronous inputs and are bounded
like the crossings (section 8.3). The scan ports are timed in the ``shift``
mode on the 10 ns clocks.

The TAP budget divides the ``tck`` cycle with the chip. ``tms`` and ``tdi``
are driven by the chip on the falling edge and sampled on the rising edge, and
each side has half the 20 ns period. ``tdo`` and ``tdo_en`` are launched from
rising-edge registers. An output delay of 10 ns against the next rising edge
requires them to be stable by the falling edge, where the chip's TAP captures
them in its falling-edge register.

8.2 Partition ports
-------------------

Every partition port is driven from, or captured by, a register of a row
station on the top side and a port register on the partition side. The
partition is constrained with an input and an output delay of 450 ps against
the mean arrival of ``clk``, with 0 as the minimum. The path from a row
station register to a partition port register is shared as below.

===========  ========  =====================================================
share        budget    contents
===========  ========  =====================================================
top          450 ps    clock to output of the row station register, buffered
                       wire across the spine and channel to the partition
                       edge
partition    459 ps    port buffer, wire to the port register in the x 0 to
                       40 band, setup
uncertainty  28 ps     setup uncertainty of ``clk``
total        937 ps    one ``clk`` period
===========  ========  =====================================================

The output direction is the mirror image, with the partition's port register
and port buffer inside its 459 ps and the wire to the row station and its
setup in the top's 450 ps. The flat timing of both levels (section 11.3)
checks the sum.

8.3 Crossings and asynchronous inputs
-------------------------------------

Paths between clocks, and from the reset inputs to their synchronizers, are
bounded by ``set_max_delay -ignore_clock_latency`` of at most 937 ps, with
their hold checks removed by ``set_false_path -hold``. The bound keeps a
handshake's payload ahead of its synchronized request in any domain,
because the request takes at least two destination cycles and the shortest
cycle is 937 ps. Clock groups and blanket false paths are not used, since
they would remove the bound.

8.4 Drivers, loads and threshold voltages
-----------------------------------------

At both levels each input is driven by ``BUFx4_ASAP7_75t_L`` and each
output drives 5 fF. Cells of all threshold voltages may be used, with SLVT
cells at most 32% of all cells and LVT cells unrestricted.

9 DFT
=====

9.1 Scan
--------

All flops of the ``clk`` and ``pclk`` domains are scan flops. The partition
has four chains of ``clk`` flops (1,284, 1,284, 1,284 and 1,285). The top has
sixteen chains. Chain ``t`` enters partition ``t div 2`` at ``scan_in[t]``
and passes its chains ``2 * (t mod 2)`` and ``2 * (t mod 2) + 1``, as the RTL
wires them, so that stitching changes no partition pin. Stitching after
placement adds the top's own flops between the partition's last
``scan_out`` and ``scan_out[t]``. The 6,036 ``clk`` flops are split by
location into 15 segments of 402 or 403, and chain 9 takes the 253 ``pclk``
flops. In ``shift`` both clocks run at 10 ns. The chains are listed below.

=========  ===============  ===========================================  =====
chain      clock            contents, from ``scan_in`` to ``scan_out``   flops
=========  ===============  ===========================================  =====
t <> 9     clk              chains 2 * (t mod 2) and 2 * (t mod 2) + 1   2,970
                            of partition t div 2, then a segment of      to
                            top ``clk`` flops                            2,972
9          clk, then pclk   chains 2 and 3 of partition 4, the lockup    2,822
                            latch ``scan_lockup_pclk``, the top's
                            ``pclk`` flops
=========  ===============  ===========================================  =====

The longest chain sets the shift length at 2,972 cycles, 0.4% over the mean
of 2,962. The ``pclk`` flops share a chain with ``clk`` because every chain
passes a partition. ``scan_lockup_pclk`` is a ``DLLx1`` latch on the
partition's ``clk``, open while ``clk`` is low. It holds the partition's
last bit through the high phase, so ``pclk`` may capture up to half a
period after ``clk`` without losing a bit. ``scan_out[9]`` is therefore
timed on ``pclk`` and every other scan port on ``clk``. No segment ends on
the first stage of a synchronizer.

The TAP's flops are not scanned, because the TAP controls test access and
must keep its state while the chains shift. The chains are stitched after
placement, and the scan ports of the RTL before stitching are described in
the interface specification, sections 7.5 and 8.

9.2 Clock gates
---------------

Wide enabled register groups are clock-gated through ``sce_clock_gate``,
which contains one ASAP7 ICG cell. Its test enable is ``test_mode`` and
``scan_en`` together, so the gates are open in shift and a stray
``scan_en`` in functional use cannot open them. The flow adds no clock gates
of its own.

9.3 SRAMs in test
-----------------

The SRAMs are not written while ``scan_en`` is 1 (section 4.5). They are
tested by the memory BIST (section 5.7), which is started over APB or from the
TAP and runs in the ``mbist`` mode.

10 Power
========

10.1 Supply and grids
---------------------

VDD and VSS bumps are each placed on a 50 um grid over the whole cluster,
the VSS grid offset by 25 um in x and in y. Counting 16 um pads that lie
wholly on the 749.52 by 300.36 um die, there are 90 VDD bumps (first at
25, 25 um) and 70 VSS bumps (first at 50, 50 um). The top's grid has M8 and M9 meshes under the
bumps and M7 straps over the partitions' M6 supply pins. Under each line of
bumps the mesh has five 1.6 um straps of that bump's rail on each of M8 and
M9, at the line and 3.2 and 6.4 um to either side, and two VSS straps on M8
run along the south edge, where no VSS bump line lies below y = 50 um. The
partition's grid has M1 and M2 rails and M5 and M6 straps, with its supply
pins on M6.

10.2 IR-drop budget
-------------------

The static IR drop may be at most 3% per rail at 1.25 times the power-virus
power. Because static drop scales with current, the limit at the workload's
power is 3% / 1.25 = 2.4%. The levels' drops add, because the current of a
partition flows first through the top's grid from the bumps to the
partition's M6 pins and then through the partition's grid to its cells.
The 2.4% is therefore shared, as listed below.

=========  =========================  ===============================
level      limit at workload power    at 1.25 times workload power
=========  =========================  ===============================
sce_part   0.8%                       1.0%
sce_top    1.6%                       2.0%
total      2.4%                       3.0%
=========  =========================  ===============================

The top has the larger share because its grid carries the current of all
eight partitions down from the bumps. Hot spots are cleared with straps,
vias and the spreading of clock buffers, without giving back timing.

10.3 Workload and SRAM power
----------------------------

The power-virus workload keeps all eight partitions in eval passes on random
operands in one slot, back to back, while the DMA loads 128-bit elements into
the other slot at one beat per cycle. The testbench produces it and marks its
window. The SRAM models carry no power, and each macro is counted at 4 mW,
as if accessed every cycle (128 mW for the 32 macros). IR figures are
estimates for that reason.

11 Verification
===============

11.1 Reference model
--------------------

The Python reference model implements the tower field by plain recursion and
the hybrid Karatsuba multiplier at each ``BASE_WIDTH``, the round sums and
fold, the bank placement, the memory layout and distribution, and the
acceptance rules. Its tests check the field axioms, the equality of the
multiplier forms, the sums against the round polynomial, the fold against
the multilinear extension and a full 4,096-element job bank by bank. It
writes the known-answer vectors that the unit tests and the testbench read.

11.2 Testbench
--------------

The self-checking top-level testbench is written from this specification and
the interface specification by an engineer other than the RTL's author. It
checks the sums and tables of each job against its tower reference and
the known-answer vectors. Its runs cover the power-virus workload with the
round length, a full job at mixed widths, two jobs in two slots, all widths
and sizes, AXI latency, errors and a reset in mid-burst, a load during a fold,
the conflicting command pairs and a challenge write during a fold, each
reset, MBIST, the TAP, and SRAM overwrite. The same bench runs on the
synthesized and final netlists. Coverage and mutant scores are judged by the
sign-off.

11.3 Project checks
-------------------

The project's scripts cover the targets that the sign-off does not
measure. They are listed below.

========================  ==================================================
check                     what it shows
========================  ==================================================
scan shift simulation     a pattern flushes through each chain in ``shift``
four-state reset          no control output is unknown after reset (Icarus)
flat timing               paths across the partition boundary meet timing
                          with both levels' parasitics
floorplan check           utilization, aspect ratio, pin sides and layers,
                          macro places and orientation, keep-outs, channel
                          width, routing layers, scan chains
SLVT share                the share of SLVT cells against section 8.4
IR maps                   drop per rail at the scaled load of section 10.2,
                          with the straps and vias added
========================  ==================================================
