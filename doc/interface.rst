.. ======================================================================
.. interface.rst
.. Ports, registers and behaviour at the boundaries
.. ======================================================================

==========================
Bairiki-SCE interface
==========================

Bairiki-SCE is seen from outside through five interfaces of ``sce_top``: the
AXI4 master port to the memory fabric, the APB4 register port, the IEEE 1149.1
TAP, the clocks and resets, and the scan ports. Section 7 describes the
boundary of the hardened partition ``sce_part``, which the top instantiates
eight times. Every rule that a testbench needs is stated here once. The
arithmetic, the schedule and the floorplan are in the Bairiki-SCE
specification.

1 Clocks and resets
===================

The three clocks are asynchronous to each other. Each reset input is
asynchronous to every clock, is synchronized inside the block and acts
synchronously in its own domain.

The clock and reset ports are listed below.

=========  =====  ==========================================================
port       dir    description
=========  =====  ==========================================================
clk        in     core clock, 937 ps (1.067 GHz); partitions, spine, MBIST
rst_n      in     core reset, active low; also ARESETn of the AXI port
pclk       in     APB clock, 8 ns (125 MHz)
presetn    in     APB reset, active low
tck        in     TAP clock, 20 ns (50 MHz)
trst_n     in     TAP reset, active low
=========  =====  ==========================================================

1.1 Minimum reset lengths
-------------------------

Each reset must be held asserted for at least the time below, with all three
clocks running at their nominal periods. The length covers the reset
synchronizer of its own domain, the synchronized copy that clears the far end
of every crossing, and the deepest pipeline behind it.

=========  ========  =====================================================
reset      minimum   what sets it
=========  ========  =====================================================
rst_n      120 ns    far ends in ``tck`` (5 cycles, 100 ns) and ``pclk``
presetn    40 ns     own synchronizer and far end in ``clk`` (5 pclk)
trst_n     120 ns    own synchronizer (5 tck) and far end in ``clk``
=========  ========  =====================================================

Resets may overlap in any order. A reset shorter than its minimum leaves the
state of the block undefined until a full-length reset.

1.2 What each reset does
------------------------

The reset of one domain alone has the effects below. "Far end" is the
register of a clock-domain crossing that lives in the other domain. Both ends
of every crossing are cleared by the reset of either side, so that both
restart together. An end that holds an answer for the other clock clears it
only after that clock's end is in reset and no longer takes it.

``rst_n`` alone:

- Clears every ``clk`` register: the partitions, DMA, AXI master, control,
  status, error and interrupt state, the reduced sums, the cycle counters and
  MBIST. Commands in progress are abandoned. SRAM contents are kept, but a
  slot that a command was writing holds undefined data.
- All AXI valid and ready outputs are low from the third ``clk`` edge after
  ``rst_n`` falls until reset ends. No burst is completed after a reset, so
  the fabric port must be reset with ``rst_n`` (it is its ARESETn).
- Clears the far ends in ``pclk`` and ``tck``. An APB access to a core
  register that is open when ``rst_n`` falls ends with PSLVERR and data 0,
  or with the core's whole answer if the core answered before the reset.
  The ``pclk`` registers of section 3.2 keep their values.
- A BIST run from either source is abandoned and ``MBIST_STATUS`` reads as
  idle.

``presetn`` alone:

- Clears every ``pclk`` register, including ``IRQ_ENABLE``, ``ADDR_*`` and
  ``CHAL*``, so ``irq`` is low.
- Clears the ``clk`` far end of the APB crossing. A command that the core had
  already accepted runs to completion, and its interrupt status is kept in
  the core.

``trst_n`` alone:

- Puts the TAP in Test-Logic-Reset with IDCODE selected.
- Aborts a BIST run that the TAP started and returns the banks to functional
  use. A run started over APB is not affected.
- Clears the ``clk`` far end of the TAP crossing.

No port accepts a transfer while the logic behind it is in reset:

- AXI: no valid or ready output is high.
- APB: an access to a ``pclk`` register during ``presetn`` is not possible
  (the APB fabric is in reset with it). An access to a core register while
  the core is in reset (``rst_n``) completes at once with PSLVERR and has no
  effect. While the crossing is not yet idle after ``presetn``, the access
  waits with PREADY low.
- TAP: held in Test-Logic-Reset.

An access in the first cycle after a reset ends is defined. An APB access
that starts in the first three ``pclk`` cycles after ``presetn`` rises
completes normally, with up to three wait states, also for a ``pclk``
register. A core register access may have wait states until the crossing is
idle. An APB access to a core register in the first ``pclk`` cycles after
``rst_n`` rises
completes with PSLVERR until the synchronized reset has ended in both
domains, which takes at most 8 ``pclk`` cycles, and normally after that. A
TAP transfer started in the first ``tck`` cycle after ``trst_n`` rises
behaves as after any Test-Logic-Reset.

2 AXI4 master port
==================

The AXI4 port reads tables from memory and writes them back. It uses one
transaction ID, 512-bit data, INCR bursts of up to 64 beats that never cross
a 4 KB boundary, and full-width beats only. Signals with a fixed value are
not brought out; the fabric takes the AXI4 defaults for them (ID 0, AxSIZE of
64 bytes, AxBURST INCR, all write strobes set, AxLOCK, AxCACHE, AxPROT and
AxQOS 0).

The port's signals are listed below. All are timed on ``clk``.

==================  ====  =====  ===========================================
port                dir   width  description
==================  ====  =====  ===========================================
m_axi_awaddr        out   40     write burst address, 64-byte aligned
m_axi_awlen         out   8      beats minus one
m_axi_awvalid       out   1
m_axi_awready       in    1
m_axi_wdata         out   512
m_axi_wlast         out   1
m_axi_wvalid        out   1
m_axi_wready        in    1
m_axi_bresp         in    2      OKAY (0) or EXOKAY (1) pass; 2 or 3 is an error
m_axi_bvalid        in    1
m_axi_bready        out   1
m_axi_araddr        out   40     read burst address, 64-byte aligned
m_axi_arlen         out   8
m_axi_arvalid       out   1
m_axi_arready       in    1
m_axi_rdata         in    512
m_axi_rresp         in    2      2 or 3 is an error
m_axi_rlast         in    1
m_axi_rvalid        in    1
m_axi_rready        out   1
==================  ====  =====  ===========================================

The master keeps to the AXI4 handshake rules: a valid, once high, stays high
with its payload unchanged until the matching ready is sampled high. Several
read bursts and several write bursts may be outstanding. W beats may lead
their AW. ``m_axi_rready`` is lowered only when the partitions' load credits
run out (section 7.2).

2.1 Memory layout
-----------------

A table of ``8 * 2^k`` elements of width ``w`` bits (``w`` = 1, 2, 4, ... 128)
is one packed array in memory: element ``g`` occupies bits ``g * w`` to
``g * w + w - 1`` counted from the base address, with bit 0 the least
significant bit of the first byte. The load reads
``max(1, 2^k * w / 64)`` beats from the base address. A table shorter than
one beat uses the low bits of its only beat, and the rest of that beat is
ignored.

A store writes every element at 128 bits, in element order:
``8 * 2^k`` elements, ``2^k * 2`` beats, element ``g`` at bits ``g * 128``
to ``g * 128 + 127``. A store always writes whole beats.

Element ``g`` belongs to partition ``g mod 8`` as its local entry ``g div 8``.

2.2 Errors
----------

A read beat with RRESP of 2 or 3 sets ``ERROR.AXI_READ``. Its data is still
delivered, the load completes, and the slot's contents are undefined. A write
response of 2 or 3 sets ``ERROR.AXI_WRITE``; the store completes. Either
error also sets ``IRQ_STATUS.ERROR``.

3 APB4 register port
====================

The APB port is an APB4 completer with a 12-bit byte address and 32-bit
data, timed on ``pclk``. Accesses are whole words. PPROT and PSTRB are not
brought out: every write writes all four bytes.

The port's signals are listed below.

=================  ====  =====  ============================================
port               dir   width  description
=================  ====  =====  ============================================
s_apb_psel         in    1
s_apb_penable      in    1
s_apb_pwrite       in    1
s_apb_paddr        in    12     byte address; bits 1:0 must be 0
s_apb_pwdata       in    32
s_apb_prdata       out   32
s_apb_pready       out   1
s_apb_pslverr      out   1
irq                out   1      level, high while an enabled interrupt is set
=================  ====  =====  ============================================

An access to an address with bits 1:0 not zero, or to an address that no
register uses, completes with PSLVERR, reads 0 and has no effect.

3.1 Access timing
-----------------

A ``pclk`` register (marked ``P`` below) is accessed with no wait state,
except just after ``presetn`` (section 1.2). A
core register (marked ``C``) is reached through a request and acknowledge
handshake into the ``clk`` domain, so PREADY is low for a number of cycles
that depends on the clock ratio (typically 4 to 6 ``pclk`` cycles). PSLVERR
is given at the end of an access:

- for a core register while the core is in reset (section 1.2);
- for a ``COMMAND`` or ``MBIST_CTRL`` write that the core refuses or finds
  invalid (section 4);
- for a misaligned or unused address.

A write that ends with PSLVERR has no effect, except that it sets the error
bit named in section 4.

3.2 Register map
----------------

The registers are listed below by address. Reset values are 0 unless given.
Reserved bits read 0 and ignore writes.

======  =====================  ===  ======  ===============================
addr    name                   dom  access  description
======  =====================  ===  ======  ===============================
0x000   ID                     P    RO      0x5CE0_0100
0x004   IRQ_ENABLE             P    RW      bits 4:0, one per IRQ_STATUS bit
0x010   ADDR_LO                P    RW      DMA address bits 31:0
0x014   ADDR_HI                P    RW      DMA address bits 39:32 in 7:0
0x020   CHAL0                  P    RW      challenge bits 31:0
0x024   CHAL1                  P    RW      challenge bits 63:32
0x028   CHAL2                  P    RW      challenge bits 95:64
0x02C   CHAL3                  P    RW      challenge bits 127:96
0x030   COMMAND                C    WO      issues a command (section 4); reads 0
0x040   STATUS                 C    RO      see below
0x044   ERROR                  C    RW1C    sticky error bits
0x048   IRQ_STATUS             C    RW1C    sticky interrupt causes
0x050   LAST_EVAL_CYCLES       C    RO      cycles of the last EVAL
0x054   LAST_FOLD_CYCLES       C    RO      cycles of the last FOLD
0x058   LAST_FOLD_EVAL_CYCLES  C    RO      cycles of the last FOLD_EVAL
0x080   MBIST_CTRL             C    WO      bit 0: start a run; reads 0
0x084   MBIST_STATUS           C    RO      see section 5
0x088   MBIST_FAIL             C    RO      failing macros, bit ``4 * p + b``
0x100   SUM_ZERO0..3           C    RO      s0, bits 31:0 at 0x100 to 127:96 at 0x10C
0x110   SUM_ONE0..3            C    RO      s1, same order
0x120   SUM_INF0..3            C    RO      sinf, same order
======  =====================  ===  ======  ===============================

The fields of ``COMMAND`` are listed below.

=======  ========  =======================================================
bits     field     meaning
=======  ========  =======================================================
2:0      op        1 LOAD, 2 STORE, 3 EVAL, 4 FOLD, 5 FOLD_EVAL
3        table     0 A, 1 B (LOAD and STORE)
4        slot      0 or 1
7:5      reserved
11:8     log_size  k, local entries 2^k per partition (0 to 9)
14:12    width     log2 of the element width w (0 for 1 bit to 7 for 128), LOAD
31:15    reserved
=======  ========  =======================================================

The fields of ``STATUS`` are listed below. An owner code is 0 for none, 1 for
a pass, 2 for a load and 3 for a store. During a BIST run both owner fields
read 0.

=======  ============  ===================================================
bits     field         meaning
=======  ============  ===================================================
0        pass_busy     a pass command is running
1        load_busy     a load is running
2        store_busy    a store is running
3        mbist_busy    a BIST run is in progress
5:4      slot0_owner   owner of slot 0
7:6      slot1_owner   owner of slot 1
=======  ============  ===================================================

The bits of ``ERROR`` are listed below. Each is set by its event and cleared
by writing 1 to it.

=====  ============  =======================================================
bit    name          set by
=====  ============  =======================================================
0      REFUSED       a COMMAND or MBIST start that met an owner
1      INVALID       a COMMAND with a bad field combination
2      AXI_READ      an error read response
3      AXI_WRITE     an error write response
4      PARTITION     a partition reported an internal error
=====  ============  =======================================================

The bits of ``IRQ_STATUS`` are listed below. Each is set by its event and
cleared by writing 1 to it. ``irq`` is high while any bit is set whose
``IRQ_ENABLE`` bit is set. An ``IRQ_STATUS`` or ``ERROR`` bit is set within
4 ``clk`` cycles of its event at the ports (the last write response of a
store, an error response). ``irq`` follows a change within 4 ``pclk`` cycles.

=====  ============  =======================================================
bit    name          set when
=====  ============  =======================================================
0      PASS_DONE     an EVAL, FOLD or FOLD_EVAL has completed
1      LOAD_DONE     a load has written its last entry in every partition
2      STORE_DONE    the last write response of a store has arrived
3      MBIST_DONE    a BIST run has ended (not when it is aborted)
4      ERROR         any ERROR bit is set by its event
=====  ============  =======================================================

4 Commands
==========

The host writes ``ADDR_LO``, ``ADDR_HI`` and ``CHAL0`` to ``CHAL3`` as
needed, then writes ``COMMAND``. The core takes a copy of the address and the
challenge with the command, so these registers may be rewritten while the
command runs. The write to ``COMMAND`` completes when the core has accepted
or refused the command.

4.1 Operations
--------------

The operations are listed below. ``k`` is the command's log_size.

==========  =====  ======================================================
op          k      effect
==========  =====  ======================================================
LOAD        0..9   reads table ``table`` of ``8 * 2^k`` elements of width
                   ``2^width`` from ``ADDR`` into slot ``slot``
STORE       0..9   writes table ``table`` of ``8 * 2^k`` entries from slot
                   ``slot`` to ``ADDR`` at 128 bits each
EVAL        1..9   computes s0, s1 and sinf over the pairs of A and B in the
                   slot; the sums appear in ``SUM_*``
FOLD        1..9   folds A and B in the slot with the challenge, leaving
                   tables of ``2^(k-1)`` local entries
FOLD_EVAL   2..9   FOLD at k, then EVAL at k - 1, as one command
==========  =====  ======================================================

The sums and the fold are defined in the specification, section 2. A table of
``2^k`` local entries with k = 9 lives in slot 0 and occupies both slots; with
k of 8 or less it lives in the named slot. The hardware keeps no job state
between commands: each command names its own k and slot, and the host tracks
where its tables are.

4.2 Acceptance
--------------

A command is checked in this order:

1. INVALID: op 0, 6 or 7; k above 9; EVAL or FOLD with k = 0; FOLD_EVAL with
   k below 2; k = 9 with slot 1; LOAD or STORE with ``ADDR`` bits 5:0 not
   zero or with the table reaching beyond 2^40. The write ends with PSLVERR
   and sets ``ERROR.INVALID``.
2. REFUSED: a BIST run is in progress; the command's path is busy (the pass
   engine for EVAL, FOLD and FOLD_EVAL, the load path for LOAD, the store
   path for STORE); or a slot that the command needs has an owner (a k = 9
   command needs both slots). The write ends with PSLVERR and sets
   ``ERROR.REFUSED``.
3. Otherwise the command is accepted: its path and slots are owned until it
   completes, and the write ends without error.

Each of the three paths runs at most one command, and each slot has at most
one owner. So a pass, a load and a store can run at the same time only on
different slots, and two passes, two loads or two stores never overlap.

4.3 Completion
--------------

A command completes, releases its path and slots, and sets its bit in
``IRQ_STATUS``, as follows:

- a pass, when every partition has reported the end of the pass: after its
  last accumulation for EVAL and FOLD_EVAL, after its last bank write-back for
  FOLD. ``SUM_*`` are updated in the same cycle as ``PASS_DONE`` for EVAL and
  FOLD_EVAL and are unchanged by FOLD;
- a load, when every partition has written its last entry to its bank;
- a store, when the last write response has arrived.

``LAST_*_CYCLES`` holds the ``clk`` cycles from acceptance of the pass in the
core to its completion. The goal for a k = 9 round, ``LAST_EVAL_CYCLES +
LAST_FOLD_CYCLES``, is at most 1,320.

4.4 Requests that meet
----------------------

The outcomes where requests meet on one resource are listed below.

========================================  ===================================
case                                      outcome
========================================  ===================================
two commands on one slot                  the second is REFUSED
two commands on one path, other slots     the second is REFUSED
pass and load or store on other slots     both run; the pass is not slowed
load and store on other slots             both run; their bank accesses
                                          share the cycles a pass leaves free,
                                          in an order that is free
challenge or address write while a        no effect on the running command
command runs
COMMAND during a BIST run                 REFUSED
MBIST start while any command runs        REFUSED
APB access to a core register in reset    PSLVERR, no effect
W1C of a bit in the cycle it is set       the bit stays set (set wins)
two IRQ_STATUS events in one cycle        both bits set
========================================  ===================================

5 Memory BIST
=============

The BIST controller tests all 32 SRAM macros in parallel with March C-
(``(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) (r0)``), first with a
solid background and then with a checkerboard one, 5,120 operations a macro.
A run takes 5,138 ``clk`` cycles from the acceptance of its start to
``MBIST_DONE``.
In the checkerboard background bit ``j`` of the word at address ``a`` is
``j[0] xor a[0]`` for "0" and its inverse for "1". A run destroys the contents
of every bank.

A run is started by writing 1 to ``MBIST_CTRL`` bit 0, or by the TAP's
``MBIST_CTRL`` register. It is REFUSED (``ERROR.REFUSED``, PSLVERR on the APB
write, the refused bit on the TAP) unless no command and no run is in
progress. While it runs it owns every bank and every command is refused. A
TAP reset aborts a run that the TAP started; a core reset aborts any run.

The fields of ``MBIST_STATUS`` are listed below.

=====  =========  =========================================================
bit    field      meaning
=====  =========  =========================================================
0      busy       a run is in progress
1      done       the last run completed; not set by an abort (cleared by a start)
2      fail       the last run found a mismatch in some macro
3      aborted    the last run was aborted by a TAP reset
4      source     the last run was started by the TAP (1) or by APB (0)
=====  =========  =========================================================

``MBIST_FAIL`` bit ``4 * p + b`` is set when macro ``b`` of partition ``p``
(``b`` = 0 a_lo, 1 a_hi, 2 b_lo, 3 b_hi) gave a mismatch in the last run. It
is cleared by a start.

6 TAP
=====

The TAP follows the IEEE 1149.1 state machine. TMS and TDI are sampled on the
rising edge of ``tck``. ``tdo`` and ``tdo_en`` are launched from rising-edge
registers so that, sampled on the falling edge of ``tck``, they equal what an
IEEE 1149.1 TDO and its output enable show on that edge: ``tdo_en`` is 1 only
while the state is Shift-IR or Shift-DR, and ``tdo`` is then the bit that
the next rising edge shifts out. The falling-edge TDO register belongs to the
chip's TAP, which captures ``tdo`` and ``tdo_en`` on that edge. When
``tdo_en`` is 0, ``tdo`` is 0.

The TAP's signals are listed below.

=======  ====  ==========================================================
port     dir   description
=======  ====  ==========================================================
tms      in    test mode select, sampled on the rising edge of tck
tdi      in    test data in, shifted in least significant bit first
tdo      out   test data out
tdo_en   out   output enable of tdo
=======  ====  ==========================================================

The instruction register is 4 bits wide. Capture-IR loads ``0001``. Its
instructions are listed below; every other code selects BYPASS.

======  ============  =====  =============================================
code    name          bits   data register
======  ============  =====  =============================================
0001    IDCODE        32     0x15CE0001; selected by Test-Logic-Reset
1000    MBIST_CTRL    1      Update-DR with 1 starts a BIST run; captures 0
1001    MBIST_STATUS  37     captures ``{MBIST_FAIL, refused, MBIST_STATUS[3:0]}``
1111    BYPASS        1      captures 0
======  ============  =====  =============================================

Bit 4 of the ``MBIST_STATUS`` data register, ``refused``, is set when a start
from the TAP was refused, and is cleared by a TAP reset or a start that is
accepted. Bits 36:5 hold ``MBIST_FAIL``. The status is taken as the core last
reported it, so a capture within 10 ``tck`` cycles of a change may show the
earlier value. A start from the TAP takes effect in the core within 8 ``clk``
cycles plus 3 ``tck`` cycles of Update-DR.

7 Partition boundary
====================

``sce_part`` is a hardened block, placed eight times. Every port is
registered inside the partition, and every partition input is driven from a
register of the top's row station, so no combinational path crosses the
boundary. All ports are on the edge that faces the spine.

The partition's ports are listed below. All are timed on ``clk``.

==============  ====  =====  ===============================================
port            dir   width  description
==============  ====  =====  ===============================================
clk             in    1      core clock
rst             in    1      synchronous reset, active high, from the top
ld_valid        in    1      a load word is present
ld_table        in    1      its table (0 A, 1 B)
ld_data         in    128    one 64-bit group in bits 63:0, or one element
ld_credit       out   1      one-cycle pulse returns one load credit
st_valid        out   1      a store word is present
st_data         out   128    one entry
st_credit       in    1      one-cycle pulse grants one store word
cmd_valid       in    1      a command is present for one cycle
cmd_op          in    3      as COMMAND.op
cmd_table       in    1
cmd_width       in    3
cmd_log_size    in    4
cmd_slot        in    1
chal            in    128    challenge, sampled with cmd_valid
stat_busy       out   1      a pass, load or store is running
stat_done       out   1      one-cycle pulse at the end of a pass
stat_load_done  out   1      one-cycle pulse after the last entry of a load
stat_error      out   1      one-cycle pulse on an internal error; errors
                             in one cycle give one pulse
sum_zero        out   128    s0 of this partition
sum_one         out   128    s1
sum_inf         out   128    sinf
bist_en         in    1      BIST owns the banks
bist_ce         in    1      BIST access
bist_we         in    1      BIST write
bist_addr       in    8      BIST address
bist_pattern    in    2      bit 0 value, bit 1 checkerboard
bist_fail       out   4      one-cycle pulse per bank on a read mismatch
test_mode       in    1      scan test mode
scan_en         in    1      scan shift enable
scan_in         in    4      chain inputs
scan_out        out   4      chain outputs
==============  ====  =====  ===============================================

7.1 Commands
------------

The top sends every accepted command to all eight partitions in the same
cycle, through the same number of register stages. The partition does not
check ownership; it runs the command on its own path and pulses
``stat_error`` if that path is already busy or the fields are invalid. Such
a command is dropped, and the running command is not affected. A
FOLD or FOLD_EVAL captures all 128 bits of ``chal`` in the cycle of
``cmd_valid`` and uses that copy until its last product, so ``chal`` may
change at any other time.

A pass issues one pair every 3 cycles (EVAL) or 2 cycles (FOLD) with no
gaps, and the bank accesses of loads and stores never delay it. All eight
partitions therefore end a pass in the same cycle. ``stat_done`` pulses once
per pass command (once for FOLD_EVAL, at the end of its eval). ``sum_zero``,
``sum_one`` and ``sum_inf`` are valid in the cycle of ``stat_done`` after
EVAL or FOLD_EVAL and hold until the next EVAL or FOLD_EVAL command arrives.

7.2 Load flow
-------------

The top holds one credit counter per partition, set to 8 by reset. Sending a
word (``ld_valid`` high for one cycle) uses one credit, and each
``ld_credit`` pulse returns one when the partition's load FIFO frees a word.
The partition's FIFO holds 8 words, so it never overflows. A LOAD command
must reach the partition before its first word. For ``w`` of 64 or less
each word is a 64-bit group in ``ld_data[63:0]``, holding the partition's
elements of one beat: element ``j`` of the group is at bits ``j * w`` to
``j * w + w - 1`` and is the partition's local entry ``(64 / w) * n + j`` for
the ``n``-th group. For ``w`` of 64 or less, ``ld_data[127:64]`` is ignored.
For ``w`` = 128 each word is one entry in order. The
partition takes exactly ``2^k`` entries and ignores the rest of the last
group. ``stat_load_done`` pulses after the last entry is written to its bank.
A word that arrives with no load running is dropped with ``stat_error``, and
its credit is still returned.

7.3 Store flow
--------------

A STORE command sets the partition to send ``2^k`` entries in order. It sends
one word (``st_valid`` for one cycle) for each ``st_credit`` pulse that it
has received, reading the bank in cycles that the pass leaves free. The top
grants exactly ``2^k`` credits per partition for a store. The top gathers
entry ``m`` of partitions 0 to 3 into beat ``2m`` and of partitions 4 to 7 into
beat ``2m + 1``.

7.4 BIST
--------

While ``bist_en`` is 1 the banks take their address, enable and write from
``bist_addr``, ``bist_ce`` and ``bist_we``, and the functional ports of the
banks are ignored. The write data, and the data that a read is compared
against, is bit ``j`` = ``bist_pattern[0] xor (bist_pattern[1] and (j[0] xor
bist_addr[0]))``. A read whose data differs pulses ``bist_fail[b]`` for bank
``b`` a fixed number of cycles later.

7.5 Scan
--------

The partition has four scan chains of ``clk`` flops. In the RTL the scan ports
are declared and ``scan_out`` is tied low; the chains are stitched after
placement. ``test_mode`` is 1 in every test mode, and ``scan_en`` is 1 while
shifting. The SRAMs are not written while ``scan_en`` is 1.

8 Scan ports
============

The top's scan ports are listed below. They carry the chains of the top's
``clk`` and ``pclk`` flops and of the eight partitions. The TAP's flops are
not on any chain.

==========  ====  =====  ==================================================
port        dir   width  description
==========  ====  =====  ==================================================
test_mode   in    1      1 in every test mode, 0 in functional use
scan_en     in    1      1 while shifting
scan_in     in    16     chain inputs
scan_out    out   16     chain outputs
==========  ====  =====  ==================================================

In functional use ``test_mode`` and ``scan_en`` are 0. In the RTL each
top chain ``t`` runs from ``scan_in[t]`` through two chains of partition
``t / 2`` (section 7.5) to ``scan_out[t]``, and the partition's
``scan_out`` is tied low until the chains are stitched after placement.
Stitching keeps those partition pins and adds the top's own flops between
the partition and ``scan_out[t]``. Chain 9 ends on the ``pclk`` flops
behind a lockup latch (specification, section 9.1), so ``scan_out[9]`` is
timed on ``pclk`` and every other scan port on ``clk``.
