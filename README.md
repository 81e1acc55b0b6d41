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

![Routed top level of run 119, with the eight partitions, the spine and the mesh straps](doc/images/sce_top_route.png)

## Status

The design is **not signed off**. Its last `make signoff`, run 121, ran in
a clean clone of commit 2ea8d9e with an empty `build/` and an empty HOME
(`runs/121-make-signoff.rst`):

- The partition `sce_part` (run 030) ends **SIGNOFF PASS**, all 28 checks
  passed: setup +11.18 ps, hold +5.15 ps at FF, clock-pin slew 24.3 ps,
  port-register skew 25.4 ps, IR 0.547% VDD and 0.608% VSS, drc and lvs
  clean.
- The top `sce_top` was not signed off. Its detailed routing kept two M3
  spacing violations from its 12th pass on, at the port buffer
  `input536`, which stands between a VSS and a VDD M5 via stack, and the
  run was stopped in the 49th pass, which had run over 20 minutes. The top's last complete sign-off
  is run 119's, on run 027's partition: SIGNOFF FAIL on its level check
  only (the partition then failed) and on its record, since recorded
  again.
- After the run the top's detailed routing stops after 30 passes (commit
  a76b704), and `make top-eco` begins with a DRC step that moves each cell
  behind a violation left by the router and routes its nets again
  (commits a76b704, 8c21265). On run 121's routed top the step moved the
  buffer clear of both stacks, but the router, called again on the routed
  database, found 436 violations in its first pass and stopped on a pin
  without access point in its third (DRT-1231); its fallback, a full
  route, was stopped for time. This step has not yet ended on a real
  database.
- Own checks: `check-sram-strip` fails on run 030's partition (two M4
  shapes of another bank's address net at the pinless west end of an
  SRAM's pin edge). Flat timing (`check-flat`) now reads the top's
  constraints as sign-off applied them (commit 2fc9d7f) and passes on
  run 119's outputs; its earlier -9.1 ps came from the flat netlist
  moving the port budgets' reference onto a partition register.

Every open item is in `signoff/pending` or below with its figure and
cause.

The RTL was frozen at commit d19f247. Three changes have been made since,
each for a report or a failing test: the sequencer's fold write-back
assertion armed at the first reset (commit a7f96a4, gate-level simulation
from random starts), the DMA's registered zero flag (commit dd7be3b,
setup at the top in run 113, proved by `make formal`), and the
multiplier written without self-instantiating modules (commit 6b82a2d,
the four-state check's Icarus time-out on the whole top; proved equal to
the earlier code by a Yosys equivalence run, `tests/README.rst` section
1.9). Runs 119 and 121 include all three.

Release 1.0 is not marked, since no `make signoff` has signed both levels.

## Targets and results

Each figure names its run (records in `runs/`, table in `runs/runs.csv`).
The partition's figures are those of run 030, from the `make signoff` of
commit 2ea8d9e (run 121). The top's figures are those of run 119, from the
`make signoff` of commit 9f98dcf, on run 027's partition, since no later
top was signed off; the own checks' figures come from run 119 as well.
Sign-off figures come from `signoff run` with extracted parasitics at SS,
TT and FF and 5% OCV.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 5% OCV, 28 ps uncertainty | 937 ps, slack >= 0 | partition +11.18 ps; top +5.9 ps in func and mbist, +142.9 ps in shift | 030, 119 |
| hold at FF, TT and SS | slack >= 0 | partition +5.15 ps (FF), +15.30 ps (TT), +21.81 ps (SS); top +6.2 ps (FF), +18.2 ps (TT), +33.9 ps (SS) | 030, 119 |
| port-register skew (ASAP7: 5% of the period) | at most 46.85 ps | partition 25.4 ps; top 44.0 ps | 030, 119 |
| clock-pin slew at TT | at most 60 ps | partition 24.3 ps; top 31.4 ps | 030, 119 |
| slew and capacitance | Liberty limits (320 ps) | partition 0 pins over (worst 292 ps); top 0 pins over | 030, 119 |
| round cycles, EVAL + FOLD at k = 9 | at most 1,320 | 1,308 | 030, 119 |
| testbench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 | pass at both levels; 100% lines and branches at the partition; partition 29 of 30 and 16 of 20 mutants caught, top 93.3% | 030, 119 |
| partition cells (planned about 26,000) | sign-off ceiling 52,000 | 36,528 synthesized, 34,521 at sign-off's count (buffers and ties aside) | 030 |
| top cells (planned about 17,000) | sign-off ceiling 34,000 | 28,421 synthesized (partitions aside), 38,264 in the final database | 119 |
| outline | 340.2 x 68.04 um strip, 749.52 x 300.36 um die | 23,147 um2 and 225,126 um2, die-area goals met | 030, 119 |
| SLVT share | at most 32% of cells | partition 19.68%, top 20.79% | `make check-vt`, 119 |
| scan chains | flushed, longest within 10% of the mean | partition 4 chains of 1,284 to 1,285; top 16 chains of 2,821 to 2,972 flops (0.4% over the mean), one lockup latch, all flushed | `make check-scan`, 119 |
| power at the workload | (for IR) | partition 42.30 mW, top 348.6 mW with its partitions | 030, 119 |
| static IR drop at workload power | partition 0.8%, top 1.6% | partition 0.547% VDD, 0.608% VSS; top 1.195% VDD, 1.340% VSS (sign-off, on the abstract's supply pieces) | 030, 119 |
| static IR drop at 1.25 times the workload, both levels summed | 3% per rail | 2.179% VDD, 2.437% VSS, with the top figures of `make check-ir-top`; 2.186% and 2.443% with sign-off's top maps (estimates: SRAM power taken as 4 mW a macro) | `make check-ir`, 119 |
| LVS, DRC, equivalence, RTL comparison, gate-level simulation | pass | pass at both levels | 030, 119 |
| MBIST and TAP on the final netlists | pass, faults found | MBIST over all 32 macros and the TAP runs pass under gate-level simulation; a stuck bit and a coupling fault found, clean run passes | `make check-gls`, `make check-bist`, 119 |
| flat timing across both levels | slack >= 0 | setup +6 ps (slow), hold +1 ps (fast), all six modes and corners pass with commit 2fc9d7f | `make check-flat` on run 119's outputs |

## Closed

- The partition signs off in `make signoff` (run 121, partition run 030):
  bounded port-skew moves in the tree step (commit c2d0316), a slew repair
  in the partition ECO (commit 896127a) and a flow-only hold margin of
  20 ps on the control inputs (commit 51e9eda) met run 027's input hold,
  clock-pin slew and slew misses.
- Flat timing reads the top's port budgets as sign-off does (commit
  2fc9d7f); run 119's -9.1 ps on `m_axi_wready` was the flat netlist's
  reference register, not the path, and the corrected check passes.
- The top's setup and slew misses of run 118: its ECO judges port paths
  from the project's SDC on routed parasitics (commit 80a9c57), and each
  crowded `scan_en` net gets local drivers in the tree step (commit
  fe51a08); run 119 passes both.
- The top's equivalence and RTL comparison prove every point, with the
  scan chains on the RTL's partition pins and balanced within 0.4% of their
  mean, and every register name kept (commits 6dde806 and 0c633b7).
- The top's drc passes with the SRAM grid's vias given legal M4 enclosures
  (commit 3b03d9c), and its IR item passes on the abstract's supply pieces
  (commit cb08c72); no `tool:` row is left.
- The partition's IR is met without slowing any clock buffer (commit
  2a60622), and the SRAM clock taps put no hold cell on an SRAM input
  (commit 92e3b89, shown in run 026; 3,103 HB cells in run 030 against
  3,552 in run 025).
- The four-state check passes on the whole-top RTL with the recoded
  multiplier (run 119).

## Open

- The top's detailed routing on run 030's views (run 121) kept two M3
  spacing violations at the port buffer `input536`. The DRC step of `make
  top-eco` (commits a76b704, 8c21265) moved the buffer clear of the via
  stacks, but the router, called again on the routed database, read 436
  violations after its first pass and stopped on DRT-1231 in its third.
  With no cell moved, the same routing read 270, 268 of them clock-tree
  nets against the rails, which the first route had not flagged; the
  cause is not known yet.
- `make signoff` must run again in one piece with a top that routes clean;
  on this machine it takes about 4 h 15 min.
- `check-sram-strip`: two partition M4 shapes at the pinless west end of
  an SRAM's pin edge (run 030). Obstructing the strip's pinless ends in
  the run-time abstract (`PART_SRAM_STRIP_ENDS=1`) routed clean and passed
  the check in trial run 032, but missed hold at FF by 0.65 ps on
  `bist_pattern[1]`, so the flow leaves it off.
- The top's port-register skew is 44.0 ps against 46.85 ps (94% of the
  limit, run 119).
- The top's tree step put in 4,750 hold buffers on run 030's views (run
  121), against 3,016 in run 119; why was not read.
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
SLVT share. A clean clone of commit 967a240 ran `.ci/run` with an empty
HOME and an otherwise empty environment (`env -i` with PATH alone, pyenv's
Python 3.11 first on it) and passed in 18 min 10 s (2026-12-27), part of it
beside a partition sign-off run; after that commit only records and the
README changed. With a PATH that leads to the system's Python 3.13 instead,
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
| `make part-final`, `make part-eco` | the partition to GDS, and its threshold-voltage ECO for setup and slew, which gives its final database (variant `eco`) |
| `make top-abstract`, `make top-final`, `make top-eco` | the partition's views for the top, the top to GDS, and its ECO (mesh straps, then a threshold-voltage setup ECO) |

`make signoff` runs the partition's sign-off beside the top's build and
the top's sign-off beside the own checks that read no sign-off output.
Thread counts are pinned (`FLOW_CORES_SIGNOFF`, `TOP_CORES_SIGNOFF`,
`SIGNOFF_PART_JOBS`). Run 119 took 4 h 12 min with 11, 8 and 6 threads on
this machine's 15 cores; in run 121 the partition's build and ECO took
47 min and its sign-off 16 min. `build/` holds every result and is not part of
the repository.
