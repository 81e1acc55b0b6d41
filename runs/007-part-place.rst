.. ======================================================================
.. 007-part-place.rst
.. First placement of the partition
.. ======================================================================

======================================
Run 007: first placement of sce_part
======================================

1 Setup
=======

The partition was taken from RTL through detailed placement at
``BASE_WIDTH`` 8 with the project's floorplan, grid and pin scripts: a
340.2 x 68.04 um die, the four SRAMs turned on their sides along the long
edges, 819 signal pins on the west edge on M4 and M6, M5 and M6 straps at a
10.8 um pitch, and timing-driven global placement at a target density of
0.55. Timing is at SS with the flow's constraints (every mode at the core
period, scan controls free), 5% OCV, 10% on the SRAM and the uncertainty in.
Flops are the scan-ready DFFHQN, not yet swapped for SDFH, and the clock is
ideal. Parasitics are placement estimates.

The stage times on 8 threads are listed below.

================  ====
stage             s
================  ====
synthesis         200
floorplan         120
IO and skip-IO    47
global placement  341
resize            79
detail placement  103
================  ====

2 Timing
========

The flow reports a worst setup slack of +32 ps and no negative slack::

    worst slack max 32.24
    tns max 0.00
    worst slack min -5.41

The worst path is ``scan_en`` into the ``ce_in`` pin of ``u_bank_a_hi``,
which holds the SRAM idle in shift. The flow times it at the core period;
in sign-off it belongs to shift mode at 10 ns. The worst register path and
the worst endpoint in each unit are listed below.

===========  =========  ======================================
unit         slack ps   start of the worst path
===========  =========  ======================================
u_unpack     41         u_unpack/log_size_q[1]
u_io         115        u_unpack/log_size_q[1]
u_bank_*     171 - 256  scan_en
u_gfmul      221        u_gfmul/operand_b_q[69]
u_seq        284        u_unpack/log_size_q[1]
u_accum      304        u_gfmul/u_karatsuba.g_split.high[62]
u_fold       334        u_gfmul/u_karatsuba.g_split.high[62]
u_operand    387        u_bank_b_hi/u_sram/rd_out[103]
===========  =========  ======================================

The long RTL path is a loop between the unpack unit and the sequencer in
one cycle. It starts at the unpack unit's captured ``log_size``, decodes
the element count and FIFO state, passes into ``u_seq`` for the bank
arbitration of the load slot (five levels), returns to ``u_unpack`` as the
FIFO pop and extract select, and fans out through a 33-load buffer to the
128 ``word_q`` multiplexers, 23 levels in all::

    u_unpack/log_size_q[1]/QN    DFFHQNx1_ASAP7_75t_L     54.9
    ...  eight AO and AOI levels in u_unpack               337.8
    u_seq/_1271_ ... _1849_      five levels               549.3
    u_unpack/_4254_ ... _4388_   five levels               700.7
    u_unpack/place4156/Y         BUFx3, fanout 33          775.8
    u_unpack/word_q[36]/D                                  854.9  slack 40.7

The first ten register endpoints are all ``u_unpack/word_q``. The path
would be the first to fail once the clock tree, the SDFH swap (about 18 ps
a path) and hold buffers are added. Registering the sequencer's grant of
the load slot, or the pop decision, would remove it. The multiplier, which
the plan took for the critical unit, has 221 ps of slack at base 8.

3 Placement and congestion
==========================

After placement the cells take 5,035 um2 and the macros 5,618 um2, 46.5%
of the 339.12 x 67.5 um core. SLVT cells are 22.1% of the total. Global
placement removed the 2,090 ABC buffers and added 810 port buffers and 1,456
repair buffers.

The cell area per 20 um column from the west edge is listed below. The
band between each SRAM pair has 34.6 um of height, so its free area is
about half of a column.

=========  =========  ====================================================
x (um)     cells um2  main contents
=========  =========  ====================================================
0 - 40     1,163      port registers, unpack FIFO, accumulators, sequencer
40 - 120   990        operand registers, fold, lo bank logic
120 - 240  2,815      multiplier (80% of it at x 146 to 223)
240 - 340  68         hi SRAMs, few cells
=========  =========  ====================================================

The accumulators sit at the west edge next to the 384 sum outputs, and the
multiplier lies in the planned band. The hi bank logic sits west of its
SRAMs, so the band between ``u_bank_a_hi`` and ``u_bank_b_hi`` is empty.
No column is above 46% local density.

A trial global route of the placed database found no overflow. The use of
each layer is listed below.

=====  ========  =====
layer  demand    use
=====  ========  =====
M2     216,976   46%
M3     162,637   26%
M4     175,080   37%
M5     24,684    5%
M6     111,595   28%
=====  ========  =====

Horizontal layers carry most of the strip's traffic. M5 is almost idle, so
the M5 straps do not compete with the operand buses at this pitch, and the
M6 straps take 7% of a layer that is 28% used.

4 Checks
========

The placement checks passed in every mode (no unconstrained endpoint, no
name that matches nothing, macros legal, every supply pin connected, grid
connected). The floorplan script passed every item except the scan chains,
which are not stitched yet::

    PASS     utilization    46.5% of the core (cells 5035 um2, macros 5618 um2), band 42 to 52%
    PASS     aspect         340.20 x 68.04 um, 5.00:1, band 4.75 to 5.25
    PASS     keep_outs      0 found within 2.0 x 2.0 um of a macro, checked on rows and cells
    PASS     pins           819 signal pins on the west edge on M4/M6, supplies on M6, 0 misplaced
    PASS     macros         4 SRAMs, as planned
    PASS     layers         routing limit M6, 0 found above M6
    FAIL     scan_chains    chains not yet present: no scan_in reaches its scan_out through scan flops (5160 flops unstitched)

5 Not checked
=============

No clock tree, no SDFH swap or stitching, no hold repair and no detailed
route. Hold at the fast corner is -5 ps on ideal clocks and is not
meaningful yet. The trial route of section 3 stopped at pin access (run
008).
