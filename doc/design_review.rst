.. ======================================================================
.. design_review.rst
.. Faults found in the architecture and their fixes
.. ======================================================================

============================
Bairiki-SCE design review
============================

Before design work began, the architecture was checked by working concrete cases
through it step by step and recomputing its budgets. Every fault that could
be shown with a failing case is listed below with its fix and the run that
covers it. Section numbers refer to the specification unless the interface
specification is named.

1 Findings on the architecture
==============================

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The kit's SRAM model ORs every write into the old word, which starts
       at X. A load leaves X in every 0 bit, a fold stores a' OR a0, and
       March C- fails on all 32 macros after its first write of 0 over 1.
     - serious
     - All RTL and netlist simulations use the project's macro model,
       which is read-first and replaces the word (section 4.5).
     - bench runs test=overwrite, test=full_job and test=mbist
   * - R2
     - A core reset after 22 of 64 W beats leaves the burst open at the
       fabric. The next burst's first 42 beats land at the old addresses, and
       stale R beats enter the next load.
     - serious
     - ``rst_n`` is also the ARESETn of the AXI port, and the fabric port is
       reset with it, as the integration notes require.
     - bench run test=axi (core and memory model reset in mid-burst)
   * - R3
     - The two ends of a crossing handshake were reset apart. A core reset
       after an odd number of transfers shows the APB side a false edge and
       raises ``irq``, an APB reset after a command write sends a second
       request, and a TAP reset leaves a TAP-started BIST run holding the
       banks.
     - serious
     - Either side's reset clears both ends, synchronized into each domain.
       The minimum reset lengths cover the slowest clock on either side
       (section 7.4). APB answers with PSLVERR while the crossing is not
       idle, and a TAP reset aborts a BIST run that the TAP started.
     - bench run test=resets
   * - R4
     - A TDO launched on the falling edge of a 50 MHz ``tck`` has no time
       left in a 10 ns output budget that ends at the next rising edge.
     - serious
     - ``tdo`` and ``tdo_en`` leave rising-edge registers, and the chip's TAP
       captures them on the falling edge, where the budget ends
       (section 8.1).
     - bench run test=tap, top timing in every mode
   * - R5
     - Ownership was checked in one direction only. EVAL on a slot still
       being loaded, FOLD during a STORE of the same slot, a TAP-started
       BIST run during EVAL, and a STORE issued at the end of a k = 1 fold
       before its write-back were all accepted.
     - serious
     - Each slot has one owner, and a k = 9 command owns both. BIST starts
       only when the engine is idle and then owns every bank. A refused
       command sets ``ERROR.REFUSED``, and ``stat_done`` follows the last
       write-back.
     - bench run test=conflicts
   * - R6
     - A fold at k = 1 had no target address, and scan shift could write
       the SRAMs and set the arrays to X in a four-state simulation.
     - minor
     - A fold at k = 1 writes lo at 128 * slot. ``sce_bank`` holds ``ce_in``
       low while ``scan_en`` is 1.
     - bench run test=two_slots (k = 1 at 1 bit), scan shift simulation
   * - B1
     - Fold reads take every even cycle of all four banks, so a write-back
       must land an odd number of cycles after its read. With a four-stage
       multiplier it fell at 8, on a read, and the next free cycle, 9, broke
       the limit of 8.
     - serious
     - ``MUL_LATENCY`` is 3, and the write-back is at read + 7
       (section 3.3).
     - fold-distance assertion in every bench run, multiplier timing at SS
       in the placement runs
   * - B2
     - A datapath band 90 um wide held 3,430 to 3,930 um2 of cells after
       repair, a local density of 56 to 64%, and legalization at 65% cost
       130 ps on this kit.
     - serious
     - The band is x 125 to 255 um, with the east macros at x 255 to
       340 um, for about 41% (section 6.1).
     - placement density map, floorplan check
   * - B3
     - With registers on both sides of every edge, a ready loop of about
       14 cycles leaves 7 words for each partition in flight when a fold
       at k = 8 blocks the lo banks for 128 cycles, and nothing could hold
       them.
     - serious
     - Loads use credits, and each partition has a FIFO at least as deep as
       the credit loop (section 4.2).
     - bench run test=load_fold
   * - B4
     - Separate top-side port registers for every partition, with the row
       stations and the sum chain, came to about 12,200 flops, or 19,000 to
       21,000 cells against the estimate of about 17,000.
     - serious
     - The row stations are the top's port registers, shared by the two
       partitions of a row (section 5.3).
     - cell count at the first synthesis of the top
   * - B5
     - Counting the stated stages gave 38 to 41 cycles of drain for a round,
       against the 40 that the round goal allows.
     - serious
     - The drain is budgeted at 20 cycles a pass, stage by stage
       (section 3.6).
     - round-length figure of bench run test=workload
   * - B6
     - About 2,700 hold buffers on the 552 SRAM inputs of a partition were
       missing from the cell and area estimates.
     - minor
     - Both estimates include them (section 6.1).
     - cell count after repair, floorplan check of utilization
   * - O1
     - Distribution by packed word misaligned the tables. With A at 1 bit and
       B at 128 bits and k = 9, local entry 1 of partition 0 held A(1) and
       B(8), and tables under eight words left partitions 4 to 7 empty.
     - serious
     - Tables are distributed by element, element g to partition g mod 8,
       with 64-bit groups for widths of 64 bits or less (section 5.2).
     - bench runs test=full_job (A at 1 bit, B at 128 bits) and
       test=two_slots (k = 1 at 1 bit)
   * - O2
     - The OR-writing SRAM model of R1, found again from the fold's final
       entries.
     - serious
     - As R1.
     - as R1
   * - O3
     - The fold write address had no slot term. A job in slot 1 wrote its
       first a' over entry 0 of the job in slot 0, and its next eval read
       unfolded data.
     - serious
     - Write addresses carry 128 * slot. A k = 9 job is held in slot 0 and
       frees slot 1 after its first fold (section 3.4).
     - bench run test=two_slots
   * - O4
     - The parity of the write-back (as B1), the address of a one-entry
       table (as R6) and a round margin of about one cycle (as B5).
     - minor
     - The fold distance is fixed at 7 by padding the delay line. FOLD_EVAL
       starts its eval at the fold's last write-back with no second command.
     - as B1, R6 and B5, and FOLD_EVAL in bench run test=full_job

2 Findings on the command interface
===================================

A later review of the architecture found the three faults below. Their fixes
are in the interface specification, sections 4.2 to 4.4, 7.1 and 7.2.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - Slot ownership alone let two passes or two loads run at once on
       hardware that exists once. Two k = 8 jobs in slots 0 and 1, with
       EVAL issued on each, both started.
     - serious
     - The pass engine, the load path and the store path each have one
       owner besides the slots, and a command needs both its path and its
       slots free.
     - bench run test=conflicts
   * - S2
     - The partition could not report the completion of a load apart from
       that of a pass.
     - serious
     - A separate ``stat_load_done`` is pulsed. A load completes after its
       last bank write in all eight partitions, and only then is its slot
       released.
     - bench runs test=load_fold and test=workload
   * - S3
     - A challenge written for the next job could change the challenge of a
       fold that was running.
     - serious
     - The partition captures all 128 bits of ``chal`` with the FOLD or
       FOLD_EVAL command, and the top copies ``CHAL`` when it accepts the
       command.
     - bench run test=conflicts (challenge write during a fold)

3 Findings on the implementation
================================

The sign-off runs of the partition and the top showed the faults below.
Each was fixed in the flow or the constraints, and the RTL was not changed
for any of them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - I1
     - The top's stitch put its own chain segments ahead of 15 partition
       ``scan_in`` pins, so those pins differed from the synthesized
       netlist and equiv failed. The longest chain held 5,137 flops
       against about 2,998 for the others.
     - serious
     - Every partition scan pin keeps its RTL wiring, and the top's flops
       are stitched between a partition's last ``scan_out`` and the top's
       ``scan_out`` port, 402 or 403 to a chain. The 252 ``pclk`` flops end
       chain 9 behind a DLLx1 lockup latch, which departs from the plan's
       chains of one clock each so that all 16 chains stay within 10% of
       their mean (specification, section 9.1).
     - equiv and rtl items at the top, ``make check-scan`` (16 chains,
       balance within 10%)
   * - I2
     - The top's synthesis merged equal registers and packed the small
       ``u_dist.credit`` array into memory words, so the RTL comparison
       left 1,140 registers unproved.
     - moderate
     - The top's synthesis maps arrays to one flop a word and keeps every
       flop from merging (``sce_top_synth_check.tcl``).
     - rtl item at the top
   * - I3
     - The partition's SRAM grid sized each M4-M5 via enclosure to the
       0.288 um M6 strap above it. Alone, 0.288 um is an even multiple of
       the 24 nm minimum width, which M4.W.3 forbids, so the top, whose
       deck reads the SRAMs without layout, flagged 3,853 markers.
     - moderate
     - Those vias are replaced by a twin with a 0.264 um enclosure after
       pdngen (``sce_part_pdn_vias.tcl``).
     - drc item at both levels, routing and lvs items of the partition
   * - I4
     - The partition's abstract gave each M6 supply strap as one
       340 um rectangle, and the top's IR solver fed each partition at the
       middle of each rectangle, seven points a rail, which read 7.2% and
       9.0% against 1.6%.
     - moderate
     - The abstract gives each strap as abutting pieces cut halfway
       between its vias down to M5 or to an SRAM's bars
       (``sce_top_abstract.tcl``). The top's pdngen then makes the M6-M7
       vias narrower where a piece edge falls under an M7 strap.
     - ir and macros items at the top, ``make check-ir-top``
   * - I5
     - The partition's worst IR drop lay under two trunk clock buffers
       stacked in the top two rows (0.808% against 0.8%), and the relief
       swapped those two named buffers to a slower flavour.
     - moderate
     - The tree step moves every trunk buffer beside the nearest pair of
       M5 straps, four rows off the core's edge and off the rows of
       another trunk buffer. No buffer is named or slowed.
     - ir item of the partition, ``make check-ir``
   * - I6
     - The top's worst VDD drop lay in the AXI read-data rows at the
       spine's south edge, 12 um below the lowest VDD strap (1.503%, 94%
       of the 1.6% limit).
     - minor
     - Two VDD M8 straps run along the south edge beside the VSS pair
       (``sce_top_eco_mesh.tcl``).
     - ``make check-ir-top``, ir item at the top
   * - I7
     - The partition's hi SRAM banks tapped a branch of the register tree
       150 um away and were clocked 160 ps after the registers. Hold repair
       of their write data then put HB4 cells on paths that missed setup by
       64.6 ps once routed.
     - moderate
     - Each SRAM's clock takes the branch whose arrival, with a repeater
       every 40 um, comes closest to the registers' mean arrival.
     - slack item of the partition
   * - I8
     - The top's threshold-voltage ECO judged the AXI input paths against
       the port budgets' reference register that the tree step had picked
       on placement parasitics. It read +8.78 ps where sign-off read
       -23.5 ps (run 118).
     - moderate
     - The ECO reads the project's SDC again once the routed SPEF is in
       (``sce_top_vt_eco.tcl``). On run 118's database it then read
       -22.49 ps and reached +6.44 ps.
     - slack item at the top (not yet run with the fix)
   * - I9
     - One net of the top's ``scan_en`` tree, a BUFx16f with 106 loads in
       the spine, left 66 SE pins over the slew limit after routing
       (449.5 ps against 320 ps, run 118).
     - moderate
     - The tree step cuts every net of the ``scan_en`` tree with more
       than 24 sinks into compact groups with a local BUFx4f each
       (``flow/scripts/scan_enable_split.tcl``, commit fe51a08; 322
       buffers on run 118's placement). A trial from run 118's placement
       read no slew pin at global route, against 41 in run 118. A fanout
       limit of 32 for the whole design, tried before, gave 540 slew pins
       and was not taken.
     - electrical item at the top
   * - I10
     - The four-state reset check of the whole top RTL timed out, because
       Icarus elaborates the self-instantiating multiplier modules in time
       that grows faster than linearly with their copies.
     - minor
     - The multiplier is written without self-instantiation, with the same
       function, flops and latency (commit 6b82a2d).
     - ``make check-xprop``, the Yosys equivalence run of
       ``tests/README.rst`` section 1.9
   * - I11
     - The testbench's own ``tdo_en`` checker passed a top netlist whose
       ``tdo_en`` was ORed with ``tck``.
     - minor
     - A monitor judges ``tdo_en`` at every ``tck`` edge in gate-level
       simulation.
     - ``make check-gls``
   * - I12
     - Nothing checked that the partition keeps its own wiring out of the
       strip that the run-time SRAM abstract frees at the pin edge.
     - minor
     - An own check on the routed partition allows only landings on each
       SRAM's own pins inside its outline.
     - ``make check-sram-strip``
   * - I13
     - Mutants survived the sign-off draw because the top's ports
       mask them or the bench cannot plant the fault.
     - minor
     - A partition bench judged at its ports, a clock-gate test-enable
       run, a ``tdo_en`` reset case, a BIST rows run and a proof for
       ``store_index`` bit 9 see them, and the rest are left free by the
       specification (``tests/README.rst``, section 3).
     - ``make unit``, ``make formal``, ``make check-bist``
   * - I14
     - The partition's port-skew moves in the tree step judged each move
       with the register's old wire and the new leaf's arrival alone, and
       put 13 port registers on one leaf up to 38 um from its buffer: its
       far clock pins read 67.7 ps of slew at TT (limit 60) in run 027.
     - moderate
     - The new leaf's buffer must stand within 20 um, a leaf takes at most
       four moved registers, and a second trial route undoes every move it
       does not confirm (commit c2d0316). Trial run 028 passed the clocks
       item (26.3 ps).
     - clocks item at the partition (runs 035 and 039)
   * - I15
     - Hold on the partition's control inputs into ``u_io`` met the flow's
       12 ps repair margin at global route and missed at FF once routed,
       by 6.23 ps in run 027 and 14.29 ps in trial run 028, since those
       registers are clocked 20 to 35 ps after the port budget's reference.
     - moderate
     - The flow's SDC takes those inputs 20 ps early at hold (commit
       51e9eda); sign-off's constraints are unchanged. Trial run 029
       met hold at +5.15 ps in a sign-off run of the timing items alone.
     - slack item at the partition (runs 035 and 039)
   * - I16
     - A BUFx2 from placement repair drove one pin over 91 um of wire,
       325.5 ps of slew at SS against 320 ps, after routing (run 027).
     - minor
     - The partition ECO gives the driver of each pin over the slew limit
       a faster flavour on the same footprint (commit 896127a); on run
       027's base it left no slew pin.
     - electrical item at the partition (runs 035 and 039)
   * - I17
     - The partition's router left three M4 shapes inside SRAM outlines at
       the west end of their pin edges, in the strip that the run-time
       abstract frees, off every pin (run 027).
     - moderate
     - The run-time abstract obstructs the strip again where no landing
       needs it (commit 5e6d308, I22).
     - ``make check-sram-strip`` (run 130)
   * - I18
     - The top's M5 supply straps run in VSS/VDD pairs with a 72 nm gap
       and a via stack to every rail; a cell under a pair stands between
       two stacks, and in run 121 the router kept two M3 violations at the
       port buffer ``input536`` there through 37 passes.
     - major
     - A placement blockage under each pair (commit 9c4b9e6); run 123
       routed clean in 8 passes.
     - routing item at the top (run 123)
   * - I19
     - The blockages of I18 kept fillers out as well, and 1,519 row pieces
       between pairs without a tap had open n-wells (run 123).
     - major
     - The blockages are removed before the fillers (commit de8891d); lvs
       passed on run 123's routed top (trial 126).
     - lvs item at the top (runs 129 and 130)
   * - I20
     - A router called again on the routed top judged the clock tree's
       routed wires by its non-default rules against the rails and read
       268 violations the first route had not, so the DRC step could not
       end clean (run 122).
     - moderate
     - The rules are cleared on the nets that are not routed again
       (commit c2a752c); the step then routed clean on run 122's top
       (trial 125).
     - the DRC step of ``make top-eco`` (trial 125)
   * - I21
     - The last flop of each scan chain is a port register of the
       functional modes' scan budget; two chains ended on a sum chain
       clocked about 50 ps early, and port skew read 51.6 ps against
       46.85 ps (run 123).
     - moderate
     - The tree step ends a chain whose last flop is over 20 ps from the
       port registers' mean on its flop nearest the mean (commit 259e9b6);
       trial 127 read every end within 23.5 ps at global route, and
       check-scan passed.
     - clocks item at the top (runs 129 and 130)
   * - I22
     - A partition net's M4 ran 16 nm inside an SRAM's outline at the
       pinless end of its pin edge, in the strip that the run-time
       abstract frees (check-sram-strip, runs 030 to 035); the abstract
       option that obstructs those ends left a 0.65 ps hold miss at FF
       on an input (runs 032 and 038).
     - moderate
     - The flow obstructs the ends (PART_SRAM_STRIP_ENDS=1), and the
       partition ECO gives a slower flavour to data cells on paths with
       under 2 ps of hold; a router ECO of the one net stopped on a pin
       without access point and was not kept (trials 036 to 038).
     - check-sram-strip and the partition's slack item (trial 038, and
       ``make signoff`` run 130 with its partition run 039)
   * - I23
     - Flat timing of the top with its partitions missed hold by 0.2 ps
       at the fast corner on one path into partition 1's ``st_credit``
       input, which the top's sign-off read at +24.5 ps through the
       partition's fast view (run 130): the view's hold constraint
       carries no derate and is the same for any clock slew at the pin,
       where a long top wire delivers a slow edge.
     - moderate
     - Hold checks at the partitions' inputs take 25 ps more uncertainty
       in the top's constraints (commit 516ce39), so that the top's hold
       repair leaves that margin; the views are unchanged. The same pins
       carry the clock's 28 ps setup uncertainty (commit 68a13d8).
     - ``make check-flat`` (run 133: +25 ps across the boundary)
