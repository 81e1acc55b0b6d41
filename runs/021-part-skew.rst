.. ======================================================================
.. 021-part-skew.rst
.. The partition with port-register moves and repair margins, signed
.. ======================================================================

=====================================================================
Run 021: sce_part with port-register moves and repair margins, signed
=====================================================================

1 What was run
==============

The partition's flow at commit ff471b6, in the variant ``skew`` beside the
base of run 018, on 7 threads: ``make part-final PART_VARIANT=skew
FLOW_CORES=7`` through placement, then ``make part-stage PART_VARIANT=skew
PART_STAGE="do-cts do-route do-finish do-gds" FLOW_CORES=7``. Synthesis
gave the same netlist as run 018 (the same MD5 of ``1_2_yosys.v``). Then
``signoff run signoff/sce_part.toml -D part_variant=skew -j 7`` with the
pending list of run 018.

The changes against run 018, each for one of its three misses:

- port-register skew (run 018: 96.3 ps): the tree is balanced on placement
  estimates, and in run 018 the global route doubled the wire of the
  branch ``clknet_2_2__leaf_clk_regs`` (22 fF at the tree, 47 fF routed),
  so the registers of ``clkbuf_leaf_20_clk_regs`` at its far end came
  late. A probe of run 018's databases read that leaf's mean arrival at
  +16 ps over the mean of the leaf means at the tree, +58 ps at global
  route and +66 ps routed. The clock-tree step now runs a trial global
  route and moves each port register more than 30 ps off the port
  registers' mean to a leaf of the same root within 40 um whose arrival is
  nearest the mean, then repairs timing again;
- hold (run 018: -0.43 ps at FF): repaired to 15 ps in place of 10 ps;
- slew (run 018: 11 pins, worst 365.5 ps): repaired 20% below the limit
  (``SLEW_MARGIN = 20``).

The first start moved the port registers in a hook after the flow's own
global route (``POST_GLOBAL_ROUTE_TCL``); the timing repair after the moves
stopped there on EST-0104 (inconsistent parasitics state), so the moves
went into the clock-tree step.

2 Flow
======

==================================  ============================================
step                                figure
==================================  ============================================
clock tree and repair               17 far sinks moved, 8,012 hold buffers
                                    (6,271 in run 018)
trial global route                  287 port registers found, mean arrival
                                    363.9 ps, worst 105.1 ps off it; 14
                                    moved, 33 more hold buffers
global route                        0 overflow; 1,491 more hold buffers (742
                                    in run 018); setup +6.2 ps
detailed route                      7 passes, 52 min 30 s on 7 threads, peak
                                    18.9 GB, 0 violations (14,264, 1,659,
                                    1,180, 21, 4, 4, 0)
final report                        49,952 instances (48,349), 52.2% with the
                                    SRAMs (51.6%); setup +0.58 ps, hold +7.1
                                    ps, 10 pins over the slew limit
==================================  ============================================

3 Sign-off
==========

The run took about 19 min on 7 threads and ended SIGNOFF FAIL: 23 checks
pass (lvs, drc, equiv, rtl, crossings, gatesim, bench, coverage, mutants,
power at 42.4 mW among them).

- slack: setup +0.58 ps at SS (``u_seq/bank_write_fold[1]`` to an SRAM
  data pin), hold +7.9 ps at FF: the hold row of run 018 has nothing under
  it and fails as stale;
- clocks: port-register skew 47.3 ps at SS against 46.85 ps, one of 808
  port registers (``u_io/bist_fail[2]`` at 388.5 ps against a mean of
  341.2 ps), in func and mbist. That register drives an output port and
  sat on the same late leaf, but the script's path search found 287 of the
  808 port registers, so it was not moved;
- electrical: 10 pins over 320 ps at SS in every mode, worst 372.2 ps at
  ``u_bank_a_hi/_0700_/A2`` (the same pin in three banks), so the margin
  did not reach them;
- ir: 0.844% VDD against 0.8% (run 018: 0.704%), worst at
  ``clkbuf_2_3__f_clk_regs`` near the north edge (126.6, 67.5 um); not
  looked into further;
- record: cell area 6,268.7 um2 against the recorded 6,145.6 of run 018.

4 Decided
=========

Two of the three misses of run 018 went (hold) or nearly went (skew), but
the slew pins stayed and IR and setup margin got worse, so the partition
is no better signed than the base, and the top was not rebuilt on it. The
flow was taken back to the base (commit a0fd8ef) so that the repository
builds what ``make signoff`` ran in one piece (run 113). For the next
attempt: find the port registers as sign-off does (all 808), look at what
drives the ``_0700_/A2`` pins, and read the IR map at the north edge.
