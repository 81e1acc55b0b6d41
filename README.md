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

![Routed top level of run 133 (make top-route-image, variant eco), with the eight partitions, the spine and the mesh straps](doc/images/sce_top_route.png)

## Status

Both levels are **signed off**, and every own check passes, in one
`make signoff`, run 133, in a clean clone of commit 516ce39 with an empty
`build/` and an empty HOME (`runs/133-make-signoff.rst`):

- The partition `sce_part` (run 040) ends **SIGNOFF PASS** in its
  `signoff run --release`, 29 checks passed, lock among them.
- The top `sce_top` ends **SIGNOFF PASS**, 29 checks passed, with setup
  +7.89 ps at SS and hold +6.04 ps at FF. It ran with `--record`, since
  its constraints changed, and `runs/signoff.csv` holds the figures it
  recorded (commit 17fe75f).
- Own checks: all pass, `check-flat` among them (hold +2.0 ps at the
  fast corner, +25 ps across the partitions' boundary), and
  `check-sram-strip` on all four SRAMs. `signoff/pending` has no row.

Release 1.1 is the design of commit 516ce39 with the records of
`make signoff` run 133. Both levels passed their release runs: the
partition in run 133 itself (run 040), and the top in run 134, a
`signoff run --release` on run 133's databases from commit 17fe75f, which
adds the figures run 133 recorded (SIGNOFF PASS, 30 checks, record 19 of
19). Its records end with this README, and `signoff/pending` has no row.
Release 1.0 was commit f12c088 with run 130, whose open row `check-flat`
run 133 closes.

The RTL was frozen at commit d19f247. Three changes have been made since,
each for a report or a failing test: the sequencer's fold write-back
assertion armed at the first reset (commit a7f96a4, gate-level simulation
from random starts), the DMA's registered zero flag (commit dd7be3b,
setup at the top in run 113, proved by `make formal`), and the
multiplier written without self-instantiating modules (commit 6b82a2d,
the four-state check's Icarus time-out on the whole top; proved equal to
the earlier code by a Yosys equivalence run, `tests/README.rst` section
1.9). Run 133 includes all three.

## Targets and results

Every figure comes from `make signoff` run 133 of commit 516ce39: the
partition's from its run 040 (the figures of run 039), the top's and the
own checks' from run 133 itself (records in `runs/`, table in `runs/runs.csv`). Sign-off figures
come from `signoff run` with extracted parasitics at SS, TT and FF and 5%
OCV. IR figures are estimates, since each SRAM is taken at 4 mW.

| target | specification | measured (run 133) |
|---|---|---|
| core clock at SS, 5% OCV, 28 ps uncertainty | 937 ps, slack >= 0 | partition +6.50 ps; top +7.89 ps in func and mbist, +141.67 ps in shift |
| hold at FF, TT and SS | slack >= 0 | partition +2.16 ps (FF), +16.93 ps (TT), +23.81 ps (SS); top +6.04 ps (FF), +13.54 ps (TT), +24.05 ps (SS) |
| port-register skew (ASAP7: 5% of the period) | at most 46.85 ps | partition 21.9 ps; top 25.5 ps |
| clock-pin slew at TT | at most 60 ps | partition 27.8 ps; top 20.9 ps |
| slew and capacitance | Liberty limits (320 ps) | 0 pins over at both levels |
| round cycles, EVAL + FOLD at k = 9 | at most 1,320 | 1,308 |
| testbench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 | pass at both levels; 100% of lines and branches; partition 28 of 30 and 15 of 20 (release: the bench alone), top 28 of 30 and 16 of 20 |
| partition cells (planned about 26,000) | sign-off ceiling 52,000 | 36,528 synthesized, 34,521 at sign-off's count (buffers and ties aside) |
| top cells (planned about 17,000) | sign-off ceiling 34,000 | 28,421 synthesized (partitions aside), 25,653 at sign-off's count, 38,117 placed |
| outline | 340.2 x 68.04 um strip, 749.52 x 300.36 um die | 23,147 um2 and 225,126 um2, die-area goals met |
| SLVT share | at most 32% of cells | partition 19.69%, top 20.77% (`make check-vt`) |
| scan chains | flushed, longest within 10% of the mean | partition 4 chains of 1,284 to 1,285; top 16 chains of 2,821 to 2,972 flops, one lockup latch, all flushed (`make check-scan`) |
| power at the workload | (for IR) | partition 42.32 mW, top 348.4 mW with its partitions |
| static IR drop at workload power | partition 0.8%, top 1.6% | partition 0.551% VDD, 0.634% VSS; top 1.119% VDD, 1.371% VSS |
| static IR drop at 1.25 times the workload, both levels summed | 3% per rail | 2.079% VDD, 2.501% VSS (`make check-ir`; maps in `doc/integration.rst`, section 8.3) |
| LVS, DRC, equivalence, RTL comparison, gate-level simulation | pass | pass at both levels |
| SRAM pin-edge strip kept free | no partition shape in an SRAM outline off its pins | 0 shapes on all four SRAMs (`make check-sram-strip`) |
| MBIST and TAP on the final netlists | pass, faults found | MBIST over all 32 macros and the TAP runs pass under gate-level simulation; a stuck bit and a coupling fault found, clean run passes (`make check-gls`, `make check-bist`) |
| flat timing across both levels | slack >= 0 | setup +2.0 ps (slow); hold +2.0 ps (fast), +19.0 ps (slow); across the boundary hold +25 ps (fast), setup +159 ps (slow) (`make check-flat`) |

## Closed

- Both levels sign off from one `make signoff` (run 133), the partition
  in its release run, and every own check passes.
- Flat timing across the partitions' boundary meets hold: a partition's
  timing view gives each input a hold constraint without the derates and
  the same for any clock slew at its pin, and read one path 24.7 ps
  better than flat timing in run 130 (-0.2 ps). The top's constraints
  give hold checks at the partitions' inputs 25 ps more uncertainty, with
  the reason written beside it (commit 516ce39); run 133 reads +25 ps
  across the boundary.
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
- The partition's IR is met without slowing any clock buffer (commit
  2a60622), and the SRAM clock taps put no hold cell on an SRAM input
  (commit 92e3b89).
- The four-state check passes on the whole-top RTL with the recoded
  multiplier.

## Open

- The top's tree step puts in many hold cells: 3,672 in run 133, 6,649
  in run 130 (5,623 in run 129, 3,016 in run 119); why the count halved
  in run 133 was not read. Read by query on run 130's tree-step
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
- Mutant survivors that only a unit test, a BIST run or a proof sees, and
  those that the specification leaves free, are listed in
  `tests/README.rst`, section 3.
- The partition is 40% and the top 67% over their planned cell counts,
  inside the sign-off ceilings (`doc/spec.rst`, sections 1, 4.1 and 5).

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
SLVT share. A clean clone of commit 516ce39 ran `.ci/run` with an empty
HOME and an otherwise empty environment (`env -i` with PATH alone, pyenv's
Python 3.11 first on it, and `SIGNOFF_JOBS=6 FLOW_CORES=6 TOP_CORES=4`
since run 133 shared the machine) and passed in 22 min 41 s (2026-12-28),
and a clean clone of commit 1b70b51 (records and comments since) passed
the same way in 23 min 20 s; after it only the release record changed. With the default thread counts, a clean clone of af77a7e passed
in 19 min 42 s. With a PATH that leads to the system's Python 3.13 instead,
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
| `make top-abstract`, `make top-final`, `make top-eco` | the partition's views for the top, the top to GDS, and its ECO (mesh straps, then a threshold-voltage setup ECO) |

`make signoff` runs the partition's sign-off beside the top's build and
the top's sign-off beside the own checks that read no sign-off output.
Thread counts are pinned (`FLOW_CORES_SIGNOFF`, `TOP_CORES_SIGNOFF`,
`SIGNOFF_PART_JOBS`). Run 133 took 3 h 16 min with 11, 8 and 6 threads on
this machine's 15 cores (run 130: 3 h 47 min), with
`SIGNOFF_PART_FLAGS=--release` so that the partition's sign-off was its
release run, and `SIGNOFF_TOP_FLAGS=--record`. A level whose figures have moved since
`runs/signoff.csv` was written is run with `SIGNOFF_PART_FLAGS=--record`
or `SIGNOFF_TOP_FLAGS=--record`; the record item is then not applicable
and the file it writes is committed. `build/` holds every result and is not part of
the repository.
