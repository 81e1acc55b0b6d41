# Bairiki-SCE

Bairiki-SCE is the sumcheck round engine of a binary-field proof
accelerator, in the ASAP7 PDK at 1.067 GHz (937 ps). It holds two
multilinear tables of GF(2^128) tower-field elements, computes the three
sums of each round polynomial of their product, and folds both tables with
the verifier's challenge. Eight copies of the hardened partition `sce_part`
(a pipelined hybrid Karatsuba multiplier, four 256 x 128 SRAM banks, unpack,
accumulators, fold and sequencer) sit in two columns on either side of the
top level `sce_top` (AXI4 512-bit master and DMA, distribution and gather,
the XOR reduction of the partition sums, an APB register file on its own
clock, memory BIST for all 32 macros and an IEEE 1149.1 TAP). The engine
loads one 512-bit beat a cycle and stores one beat every 10 cycles. The specification is `doc/spec.rst`, the
register and port interface `doc/interface.rst`, and the hand-off notes
`doc/integration.rst`.

![Routed top level of run 137 (make top-route-image, variant eco), with the eight partitions, the spine and the mesh straps](doc/images/sce_top_route.png)

## Status

The partition `sce_part` is **signed off** on the current constraints by
`make signoff` run 141 (commit 68a13d8, clean clone, empty `build/` and
HOME). The top `sce_top` was **signed off** by trial 140 under the
earlier top constraints, whose partitions' `clk` pins carried a hold
uncertainty and no setup uncertainty (section Closed); it has **not**
been signed off under the current ones: run 141's top was routed, but its
sign-off had not ended when these figures were written
(`runs/141-make-signoff.rst`). Earlier records:
`runs/136-make-signoff.rst`, sections 5 and 6.

- The partition in run 141 (run 047) ends **SIGNOFF PASS**, 27 checks:
  setup +10.09 ps at SS, hold +4.92 ps at FF, static IR 0.571% VDD and
  0.556% VSS against 0.8%, at 55.84 mW. The figures below for run 046
  come from run 139 of commit 31a29a1.
- The partition (run 046) ends **SIGNOFF PASS**, 27 checks: setup
  +6.13 ps at SS, hold +2.97 ps at FF, static IR 0.571% VDD and 0.558%
  VSS against 0.8%, at 55.83 mW.
- Run 139's top ends SIGNOFF FAIL on one item, `clocks`: the clock pin
  of one register, `u_dist/g_lane[1].lane_word[0]`, 49 um from its leaf
  buffer, has a 61.5 ps edge at TT against the 60 ps limit. Its other 27
  items pass: setup +5.83 ps at SS, hold +8.52 ps at FF, static IR
  0.796% VDD and 1.095% VSS against 1.6%, at 462.4 mW with its
  partitions.
- With the clock slew step (trial 140), the top ends **SIGNOFF PASS**,
  29 checks: worst clock-pin edge 45.25 ps, setup +6.35 ps at SS, hold
  +8.48 ps at FF, IR 0.796% VDD and 1.095% VSS, and its record item
  passes against run 139's figures.
- Every own check passes in run 139 and again on trial 140's top, among them `check-ir` (summed at
  1.25 times the workload: 1.698% VDD and 2.062% VSS against 3%) and
  `check-flat` (setup +1.0 ps at the slow corner, hold +3.0 ps at the
  fast corner, +23 ps across the partitions' boundary).
- Both levels ran with `--record`, and `runs/signoff.csv` holds the
  figures they recorded.

The top's ECO now ends with a clock slew step
(`flow/scripts/sce_top_eco_clock_slew.tcl`, commit 205e0a3). It buffers
any register clock pin that is over the limit on its own branch. In
trial 140 it took that pin from 67.7 ps to 29.5 ps at the slow corner on
the flow's extraction. Trial 140's database was made by running the
steps of `make top-eco` by hand on run 139's build, and every own check
passed on it in 41 min 54 s. No `make signoff` has run with the step, so
no release is made from this commit. Release 1.1 (commit 516ce39 with
`make signoff` run 133) was signed off on the testbench's earlier
window, whose partitions evaluated on 48% of its cycles, and its core
reset could change an APB answer that `pclk` was taking.

The RTL was frozen at commit d19f247. Four changes have been made since,
each for a report or a failing test: the sequencer's fold write-back
assertion armed at the first reset (commit a7f96a4, gate-level simulation
from random starts), the DMA's registered zero flag (commit dd7be3b,
setup at the top in run 113, proved by `make formal`), the multiplier
written without self-instantiating modules (commit 6b82a2d, the
four-state check's Icarus time-out on the whole top; proved equal to the
earlier code by a Yosys equivalence run, `tests/README.rst` section 1.9),
and the crossings' held answers kept across a reset of the core clock
(commit 14ff265), after a report of a wrong APB answer under `rst_n`.
Runs 136 to 139 include all four.

## Targets and results

Every figure comes from `make signoff` run 139: the partition's from its
run 046, the top's and the own checks' from run 139 itself (records in
`runs/`, table in `runs/runs.csv`). Sign-off figures come from `signoff
run` with extracted parasitics at SS, TT and FF and 5% OCV. IR figures
are estimates, since each SRAM is taken at 4 mW.

| target | specification | measured (run 139) |
|---|---|---|
| core clock at SS, 5% OCV, 28 ps uncertainty | 937 ps, slack >= 0 | partition +6.13 ps; top +5.83 ps in func and mbist, +136.39 ps in shift |
| hold at FF, TT and SS | slack >= 0 | partition +2.97 ps (FF), +14.75 ps (TT), +29.78 ps (SS); top +8.52 ps (FF), +19.57 ps (TT), +32.65 ps (SS) |
| port-register skew (ASAP7: 5% of the period) | at most 46.85 ps | partition 30.9 ps; top 33.4 ps (both at SS) |
| clock-pin slew at TT | at most 60 ps | partition 27.6 ps; top 45.25 ps with the clock slew step (trial 140), 61.5 ps on one register in run 139 (1 of 6,403 pins) |
| slew and capacitance | Liberty limits (320 ps) | 0 pins over at both levels; worst slew 273.0 ps (partition) and 289.4 ps (top) at SS |
| round cycles, EVAL + FOLD at k = 9 | at most 1,320 | 1,308 |
| testbench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 | pass at both levels; 100% of lines and branches; partition 29 of 30 and 16 of 20, top 28 of 30 and 16 of 20 |
| partition cells (planned about 26,000) | sign-off ceiling 52,000 | 36,528 synthesized, 34,521 at sign-off's count (buffers and ties aside), 42,652 placed |
| top cells (planned about 17,000) | sign-off ceiling 34,000 | 28,443 synthesized (partitions aside), 25,673 at sign-off's count, 38,162 placed |
| outline | 340.2 x 68.04 um strip, 749.52 x 300.36 um die | 23,147 um2 and 225,126 um2, die-area goals met |
| SLVT share | at most 32% of cells | partition 19.74%, top 21.12% (`make check-vt`) |
| scan chains | flushed, longest within 10% of the mean | partition 4 chains of 1,284 to 1,285; top 16 chains of 2,822 to 2,972 flops, one lockup latch, all flushed (`make check-scan`) |
| power at the workload | (for IR) | partition 55.83 mW, top 462.4 mW with its partitions |
| static IR drop at workload power | partition 0.8%, top 1.6% | partition 0.571% VDD, 0.558% VSS (run 046); top 0.796% VDD, 1.095% VSS |
| static IR drop at 1.25 times the workload, both levels summed | 3% per rail | 1.698% VDD, 2.062% VSS (`make check-ir`; maps in `doc/integration.rst`, section 8.3) |
| LVS, DRC, equivalence, RTL comparison, gate-level simulation | pass | pass at both levels |
| SRAM pin-edge strip kept free | no partition shape in an SRAM outline off its pins | 0 shapes on all four SRAMs (`make check-sram-strip`) |
| MBIST and TAP on the final netlists | pass, faults found | MBIST over all 32 macros and the TAP runs pass under gate-level simulation; a stuck bit and a coupling fault found, clean run passes (`make check-gls`, `make check-bist`) |
| flat timing across both levels | slack >= 0 | setup +1.0 ps (slow); hold +3.0 ps (fast), +25.0 ps (slow); across the boundary hold +23 ps (fast), setup +203 ps (slow) (`make check-flat`) |

## Closed

- A core reset no longer changes an answer that another clock may be
  taking. The crossing keeps the APB response, the BIST status copy and
  the BIST-start refusal while only the core is in reset, and clears them
  once the far end is seen in reset (commit 14ff265). An APB access open
  when `rst_n` falls ends with the whole answer or with PSLVERR and
  data 0. `tests/unit_top/cdc_reset_test.sv` checks it for `rst_n` at
  each `clk` cycle of the hold, and fails on the earlier crossing.
- Flat timing across the partitions' boundary meets hold: a partition's
  timing view gives each input a hold constraint without the derates and
  the same for any clock slew at its pin, and read one path 24.7 ps
  better than flat timing in run 130 (-0.2 ps). The top's constraints
  give hold checks at the partitions' inputs 25 ps more uncertainty, with
  the reason written beside it (commit 516ce39); run 133 read +25 ps
  across the boundary. Each partition's `clk` pin carries both a setup
  (28 ps, the clock's) and a hold (33 ps) uncertainty, since an
  uncertainty set on a pin replaces the clock's there for both checks.
- The partition keeps its wiring out of the SRAM pin-edge strip: the
  run-time abstract obstructs the strip again where no landing needs it,
  and the partition ECO gives a slower flavour to data cells on paths
  with under 2 ps of hold, which mends the hold miss that this option
  left at route (commit 5e6d308).
- The top routes clean, with a placement blockage under each M5 strap
  pair (commit 9c4b9e6) and its fillers placed after the blockages are
  removed (commit de8891d), and its DRC step clears the clock tree's
  non-default rules on nets it does not route again (commit c2a752c).
- The partition's port skew, slew and control-input hold are met in the
  flow (commits c2d0316, 896127a, 51e9eda); the scan chains end on port
  registers near the mean clock arrival (commit 259e9b6).
- The top's equivalence and RTL comparison prove every point, with the
  scan chains on the RTL's partition pins and balanced within 0.4% of
  their mean, and every register name kept (commits 6dde806 and
  0c633b7).
- The top's drc passes with the SRAM grid's vias given legal M4
  enclosures (commit 3b03d9c), and its IR item passes on the abstract's
  supply pieces (commit cb08c72); no `tool:` row is left.
- Static IR is met at the power-virus window, in which every partition
  evaluates while an R beat is taken on every `clk` cycle and which draws
  31% more than the window of release 1.1: the partition's M5 straps lie
  at 5.4 um, and the top's M5, M6 and M7 straps at 5.4 um (commit
  cdd6cb2). No clock buffer is slowed for IR, and the SRAM clock taps put
  no hold cell on an SRAM input (commit 92e3b89).
- The partition's ECO puts a buffer halfway along any wire still over
  the slew limit after its threshold-voltage pass
  (`flow/scripts/sce_part_eco_slew.tcl`, commit d29880b); in run 137 it
  mended one pin at 331 ps against 320 ps, and in run 139 found none.
- The four-state check passes on the whole-top RTL with the recoded
  multiplier.

## Open

- The top has not been signed off under its current constraints, which
  give the partitions' `clk` pins the clock's 28 ps setup uncertainty
  beside their 33 ps hold uncertainty (commit 68a13d8). Run 141 stopped
  at the top's global route on one overflow, 25 wires against 24 M4
  tracks at the die's south edge; with 23% kept for the detailed router
  (commit 6464b67) global route ended with no overflow, detailed
  routing ended with no violation, and `make top-eco` (its clock slew
  step among them, the first `make signoff` to run it) left setup at
  +6.39 ps and hold at +9.17 ps on the flow's extraction. On the
  global-route database, the flow's estimate reads setup into the
  partitions at +216.19 ps with the 28 ps uncertainty. The top's sign-off
  had not ended when this was written: 21 of its items had passed, among
  them `slack` (54 of 54; worst setup +7.2 ps at SS, hold +9.5 ps at FF),
  `clocks` and `sdc`, and `routing`, `drc`, `lvs`, `ir`, `levels`,
  `goals` and `record` had no result; nor had the own checks of the
  routed top (`runs/141-make-signoff.rst`, sections 3 and 4).
- No `make signoff` with the top's clock slew step (commit 205e0a3) has
  yet passed: the signed-off top of trial 140 was made by running its
  steps by hand on run 139's build, with the step at 4 threads where
  `make top-eco` gives it `TOP_CORES`. Run 141 is the first to run the
  step in `make top-eco` (no pin over the limit), and its sign-off had
  not ended when this was written. No release is made until one passes.
- The top's synthesized netlist holds 32.02% SLVT cells, over the limit
  that `make ci` applies to it where the top has no final database
  (`signoff/pending`); the final top holds 21.12% (run 139).
- The top's tree step puts in many hold cells: 6,662 in run 139, 4,504 in run 136, 4,854
  in run 135, 3,672 in run 133, 6,649 in run 130 (5,623 in run 129,
  3,016 in run 119); why the count moves was not read, and the top took
  75 min to build in run 139, 82 min in run 136 and 96 min in run 135, against 62 in run
  133. Read by query on run 130's tree-step
  database, 5,572 of its 6,607 HB4 delay cells lie on paths that end at
  the scan-in pin of a top flop: the flow's view leaves `scan_en` free so
  that shift paths get hold repair (`constraints/sce_top.sdc`), and
  repairs them to its 20 ps hold margin. Some of these cells also sit on
  functional paths: the routed top's worst setup before its ECO was
  -53.18 ps in run 130 and -36.70 ps in run 133, through hold cells on
  `u_dist/row_load_data`, which the ECO mends with faster flavours. Why
  the count rose after run 119 was not read.
- The top's clock tree drives partition 1's `clk` pin over a long wire
  (35.6 ps of wire delay, 41 fF on its leaf buffer, run 130), whose slow
  edge the partitions' views cannot see; the hold margin above covers it,
  and no leaf buffer beside each partition's pin was tried.
  On run 139's top the flow's extraction reads the edge at five
  partitions' `clk` pins at 81.8 to 124.1 ps at the slow corner
  (`u_part_1` the slowest); sign-off's clock-pin item does not read
  those pins, and `check-flat`, which times the partitions flat, passes.
- Mutant survivors that only a unit test, a BIST run or a proof sees, and
  those that the specification leaves free, are listed in
  `tests/README.rst`, section 3.
- The partition is 40% and the top 67% over their planned cell counts,
  inside the sign-off ceilings (`doc/spec.rst`, sections 1, 4.1 and 5).
- `flow/scripts/sce_part_rename_sram_buffers.tcl` stays in the tree for
  partition databases built before commit 459747a, which gave each SRAM
  clock buffer its net's name; no build or CI step runs it.

## Tools

The project needs these installed tools, and installs nothing else but
pytest:

- `signoff`, the project's sign-off command (`signoff help`). Only its
  SIGNOFF PASS is a sign-off. The drc and IR items now serve the top, and `make
  check-drc-top` and `make check-ir-top` remain as cross-checks;
- OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD and
  Yosys with `read_slang`;
- Verilator 5 and Icarus Verilog 13, SBY with Z3;
- Python 3.11 with pytest.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the model's
tests, `make formal`, the sign-off checks `lock`, `design`, `bench`,
`coverage` and `mutants` at both levels, the partition through global
placement with its floorplan and scan checks, the top's synthesis,
`signoff run --early` at both levels, the four-state reset check and the
SLVT share, and the crossing's reset bench. A clean clone of commit
81d7891 ran `.ci/run` with an empty HOME and an otherwise empty
environment (`env -i` with PATH alone, pyenv's Python 3.11 first on it,
and `SIGNOFF_JOBS=4 FLOW_CORES=4 TOP_CORES=4` since a top sign-off shared
the machine) and passed in 30 min 24 s (2026-12-31); a clean clone of
31a29a1 passed the same way in 27 min 22 s beside run 139. With a PATH that leads to the system's Python 3.13 instead,
`.ci/run` stops at once, since pip refuses to install pytest there.

| command | result |
|---|---|
| `make ci` | the CI suite above |
| `make signoff` | both levels from the checkout to GDS with their ECOs, `signoff run` whole at each level, the own checks, the timing record and the hand-off views; verdicts and times in `build/signoff_summary.txt` |
| `make check-own` | the project's own checks (`tests/README.rst`, section 1) |
| `make timing-record` | setup and hold of every mode and corner at both levels, and flat timing, in `build/timing_record.txt` |
| `make handoff` | the hand-off views of `doc/integration.rst` in `build/handoff/` |
| `make bench`, `make unit`, `make formal` | the top-level testbench, the unit benches, the RTL proofs |
| `make model-test`, `make cases` | the reference model's tests, and `tests/cases/` regenerated from the model |
| `make part-final`, `make part-eco` | the partition to GDS, and its threshold-voltage ECO for hold, setup and slew, which gives its final database (variant `eco`) |
| `make top-abstract`, `make top-final`, `make top-eco` | the partition's views for the top, the top to GDS, and its ECO (mesh straps, a threshold-voltage setup ECO, then a buffer for any register clock pin over the clock slew limit) |

`make signoff` runs the partition's sign-off beside the top's build and
the top's sign-off beside the own checks that read no sign-off output.
Thread counts are pinned (`FLOW_CORES_SIGNOFF`, `TOP_CORES_SIGNOFF`,
`SIGNOFF_PART_JOBS`). Run 139 took 3 h 57 min with 11, 8 and 6 threads on
this machine's 15 cores (run 135: 4 h 0 min), with `--record` at both
levels. A level whose figures have moved since
`runs/signoff.csv` was written is run with `SIGNOFF_PART_FLAGS=--record`
or `SIGNOFF_TOP_FLAGS=--record`; the record item is then not applicable
and the file it writes is committed. `build/` holds every result and is not part of
the repository.
