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
moves one 512-bit beat a cycle. The specification is `doc/spec.rst`, the
register and port interface `doc/interface.rst`, and the hand-off notes
`doc/integration.rst`.

![Routed top level of run 123 (make top-route-image, variant eco), with the eight partitions, the spine and the mesh straps](doc/images/sce_top_route.png)

## Status

Both levels are **signed off** by one `make signoff`, run 129, in a clean
clone of commit 1dc5625 with an empty `build/` and an empty HOME
(`runs/129-make-signoff.rst`):

- The partition `sce_part` (run 035) ends **SIGNOFF PASS**, 28 checks
  passed, with the figures of run 030. Its `signoff run --release` (on run
  034, the same commit and figures) ends SIGNOFF PASS, 29 checks.
- The top `sce_top` ends **SIGNOFF PASS**, 29 checks passed. Setup is
  +4.65 ps at SS and hold +11.62 ps at FF. The record item is judged
  against `runs/signoff.csv`. The top's `--release` run has not been run.
- Own checks: all pass but `check-sram-strip` (two M4 shapes at the
  pinless west end of an SRAM's pin edge, as in run 030). The fix is in
  the flow since commit 5e6d308 (trial 038) and is not yet in a
  `make signoff`.

Release 1.0 is commit 1dc5625 with the records of run 129. Its open rows
are `check-sram-strip` and the top's release run, which was not run.

Every open item is in `signoff/pending` or below with its figure and
cause. Run 123's two top misses are no longer listed in `signoff/pending`,
since both fixes are in the flow and a row under which nothing fails fails
its item; the next `make signoff` judges them.

The RTL was frozen at commit d19f247. Three changes have been made since,
each for a report or a failing test: the sequencer's fold write-back
assertion armed at the first reset (commit a7f96a4, gate-level simulation
from random starts), the DMA's registered zero flag (commit dd7be3b,
setup at the top in run 113, proved by `make formal`), and the
multiplier written without self-instantiating modules (commit 6b82a2d,
the four-state check's Icarus time-out on the whole top; proved equal to
the earlier code by a Yosys equivalence run, `tests/README.rst` section
1.9). Runs 119 to 123 include all three.

## Targets and results

Run 129 signed both levels. Its top figures are setup +4.65 ps, hold
+11.62 ps, power 348.2 mW and IR 2.119% VDD and 2.407% VSS summed at
1.25 times the workload. Its partition figures equal run 033's below. The
table below still gives run 123's top figures where run 129's were not yet
copied in. Each figure names its run (records in `runs/`, table in `runs/runs.csv`).
All come from the `make signoff` of commit 9c4b9e6 (run 123): the
partition's from its run 033, the top's and the own checks' from run 123
itself, where the top did not sign off. Sign-off figures come from
`signoff run` with extracted parasitics at SS, TT and FF and 5% OCV.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 5% OCV, 28 ps uncertainty | 937 ps, slack >= 0 | partition +11.18 ps; top +6.74 ps in func and mbist, +131.7 ps in shift | 033, 123 |
| hold at FF, TT and SS | slack >= 0 | partition +5.15 ps (FF), +15.30 ps (TT), +21.81 ps (SS); top +6.74 ps (FF), +24.6 ps (TT), +23.4 ps (SS) | 033, 123 |
| port-register skew (ASAP7: 5% of the period) | at most 46.85 ps | partition 25.4 ps; **top 51.6 ps, missed** (2 scan-chain ends) | 033, 123 |
| clock-pin slew at TT | at most 60 ps | partition 24.3 ps; top 34.9 ps | 033, 123 |
| slew and capacitance | Liberty limits (320 ps) | 0 pins over at both levels | 033, 123 |
| round cycles, EVAL + FOLD at k = 9 | at most 1,320 | 1,308 | 033, 123 |
| testbench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 | pass at both levels; 100% lines and branches at the partition; partition 29 of 30 and 16 of 20 mutants caught | 033, 123 |
| partition cells (planned about 26,000) | sign-off ceiling 52,000 | 36,528 synthesized, 34,521 at sign-off's count (buffers and ties aside) | 033 |
| top cells (planned about 17,000) | sign-off ceiling 34,000 | 28,421 synthesized (partitions aside), 25,653 at sign-off's count, 38,153 placed | 123 |
| outline | 340.2 x 68.04 um strip, 749.52 x 300.36 um die | 23,147 um2 and 225,126 um2, die-area goals met | 033, 123 |
| SLVT share | at most 32% of cells | partition 19.71%, top 20.83% | `make check-vt`, 123 |
| scan chains | flushed, longest within 10% of the mean | partition 4 chains of 1,284 to 1,285; top 16 chains of 2,821 to 2,972 flops (0.4% over the mean), one lockup latch, all flushed | `make check-scan`, 123 |
| power at the workload | (for IR) | partition 42.30 mW, top 348.2 mW with its partitions | 033, 123 |
| static IR drop at workload power | partition 0.8%, top 1.6% | partition 0.547% VDD, 0.608% VSS; top 1.13% VDD, 1.340% VSS (sign-off, on the abstract's supply pieces) | 033, 123 |
| static IR drop at 1.25 times the workload, both levels summed | 3% per rail | 2.087% VDD, 2.430% VSS, with the top figures of `make check-ir-top` (estimates: SRAM power taken as 4 mW a macro) | `make check-ir`, 123 |
| LVS | pass | partition pass; **top failed on n-wells** (1,519 with no tap) | 033, 123 |
| DRC, equivalence, RTL comparison, gate-level simulation | pass | pass at both levels | 033, 123 |
| MBIST and TAP on the final netlists | pass, faults found | MBIST over all 32 macros and the TAP runs pass under gate-level simulation; a stuck bit and a coupling fault found, clean run passes | `make check-gls`, `make check-bist`, 123 |
| flat timing across both levels | slack >= 0 | setup +4 ps (slow), hold +2 ps (fast), all six modes and corners pass | `make check-flat`, 123 |

## Closed

- The top routes clean: a placement blockage under each M5 strap pair
  keeps cells from between two via stacks 72 nm apart, where run 121's
  port buffer kept two violations (commit 9c4b9e6, run 123: 8 passes).
- The top's DRC step, if the router leaves violations, clears the clock
  tree's non-default rules on the nets it does not route again, which a
  second router call otherwise flags against the rails (commit c2a752c;
  on run 122's top it moved the boxed-in buffer and routed clean in 9
  passes, trial 125).
- The partition signs off in `make signoff` (runs 030 and 033): bounded
  port-skew moves in the tree step (commit c2d0316), a slew repair in the
  partition ECO (commit 896127a) and a flow-only hold margin of 20 ps on
  the control inputs (commit 51e9eda).
- Flat timing reads the top's port budgets as sign-off does (commit
  2fc9d7f) and passes on run 123.
- The top's equivalence and RTL comparison prove every point, with the
  scan chains on the RTL's partition pins and balanced within 0.4% of their
  mean, and every register name kept (commits 6dde806 and 0c633b7).
- The top's drc passes with the SRAM grid's vias given legal M4 enclosures
  (commit 3b03d9c), and its IR item passes on the abstract's supply pieces
  (commit cb08c72); no `tool:` row is left.
- The partition's IR is met without slowing any clock buffer (commit
  2a60622), and the SRAM clock taps put no hold cell on an SRAM input
  (commit 92e3b89).
- The four-state check passes on the whole-top RTL with the recoded
  multiplier.

## Open

- The top's `signoff run --release` (about 70 min) has not been run.
- `doc/integration.rst` and the table above still give figures of runs
  119 and 123 in places; run 129's are in `runs/129-make-signoff.rst`.
- The partition's new strip ends and ECO hold pass (commit 5e6d308) need
  a `make signoff` (about 4 h on this machine).
- `check-sram-strip`: two partition M4 shapes at the pinless west end of
  an SRAM's pin edge (runs 030 and 033). The flow now obstructs the
  strip's pinless ends in the run-time abstract (`PART_SRAM_STRIP_ENDS`,
  default 1), and the partition ECO gives a slower flavour to cells on
  paths with under 2 ps of hold, which mends the 0.65 ps hold miss that
  route left on `bist_pattern[1]`. In trial 038 (4 threads) the check
  passed on all four SRAMs and sign-off's slack item passed (setup
  +6.50 ps, hold +2.16 ps; `runs/038-part-strip-ends.rst`). Neither change
  is in a `make signoff` yet.
- The top's tree step puts in many hold cells: run 129's tree-step
  database holds 6,373 HB4 delay cells (the repair's log line counts
  5,623 of them), against 3,016 hold buffers in run 119. Read by query on
  that database, 5,575 of them lie on paths that end at the scan-in pin of
  a top flop: the flow's view leaves `scan_en` free so that shift paths get
  hold repair (`constraints/sce_top.sdc`), and repairs them to its 20 ps
  hold margin. Sign-off's shift hold is +11.6 ps at FF. Why the
  count rose after run 119 was not read.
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
SLVT share. A clean clone of commit 5e6d308 ran `.ci/run` with an empty
HOME and an otherwise empty environment (`env -i` with PATH alone, pyenv's
Python 3.11 first on it) and passed in 27 min 16 s (2026-12-28), beside a
top build; after that commit only records and the README changed. With a PATH that leads to the system's Python 3.13 instead,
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
`SIGNOFF_PART_JOBS`). Run 123 took 3 h 30 min with 11, 8 and 6 threads on
this machine's 15 cores. A level whose figures have moved since
`runs/signoff.csv` was written is run with `SIGNOFF_PART_FLAGS=--record`
or `SIGNOFF_TOP_FLAGS=--record`; the record item is then not applicable
and the file it writes is committed. `build/` holds every result and is not part of
the repository.
