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

![Routed top level of run 142 (make top-route-image, variant eco), with the eight partitions, the spine and the mesh straps](doc/images/sce_top_route.png)

## Status

The design is **signed off** by `make signoff` run 142, from a clean
clone of commit 201bbac with an empty `build/` and HOME under `env -i`,
nothing reused, `--record` at both levels (`runs/142-make-signoff.rst`):

- The partition `sce_part` (its run 048) ends **SIGNOFF PASS**, 27
  checks.
- The top `sce_top` ends **SIGNOFF PASS**, 28 checks.
- Every own check passes.
- `runs/signoff.csv` holds the figures that both levels recorded.

The commits after 201bbac change only the README, `signoff/pending`, the
run records and the route picture. Release 1.1 (commit 516ce39, run 133) predates the
current test window, the crossing repair, the top's clock slew step and
the setup uncertainty at the partitions' `clk` pins.

The RTL was frozen at commit d19f247. Four changes have been made since,
each for a report or a failing test: the sequencer's fold write-back
assertion armed at the first reset (commit a7f96a4), the DMA's
registered zero flag (commit dd7be3b), the multiplier written without
self-instantiating modules (commit 6b82a2d, proved equal to the earlier
code, `tests/README.rst` section 1.9), and the crossings' held answers
kept across a reset of the core clock (commit 14ff265).

## Targets and results

Every figure comes from `make signoff` run 142 (commit 201bbac): the
partition's from its run 048, the top's and the own checks' from run 142
itself (record in `runs/142-make-signoff.rst`, table in
`runs/runs.csv`). Sign-off figures come from `signoff run` with
extracted parasitics at SS, TT and FF and 5% OCV. IR figures are
estimates, since each SRAM is taken at 4 mW.

| target | specification | measured (run 142) |
|---|---|---|
| core clock at SS, 5% OCV, 28 ps uncertainty | 937 ps, slack >= 0 | partition +10.09 ps; top +7.18 ps in func and mbist, +164.84 ps in shift |
| hold at FF, TT and SS | slack >= 0 | partition +4.92 ps (FF), +14.79 ps (TT), +29.40 ps (SS); top +9.47 ps (FF), +18.89 ps (TT), +21.64 ps (SS) |
| port-register skew (ASAP7: 5% of the period) | at most 46.85 ps | partition 29.7 ps; top 34.8 ps (both at SS) |
| clock-pin slew at TT | at most 60 ps | partition 26.6 ps (5,137 pins); top 31.9 ps (6,403 pins) |
| slew and capacitance | Liberty limits (320 ps) | 0 pins over at both levels; worst slew 262.8 ps (partition) and 281.6 ps (top) at SS |
| round cycles, EVAL + FOLD at k = 9 | at most 1,320 | 1,308 |
| testbench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 | pass at both levels; 100% of lines and branches; partition 29 of 30 and 16 of 20, top 28 of 30 and 16 of 20 |
| partition cells (planned about 26,000) | sign-off ceiling 52,000 | 36,528 synthesized, 34,521 at sign-off's count (buffers and ties aside), 42,696 placed |
| top cells (planned about 17,000) | sign-off ceiling 34,000 | 28,443 synthesized (partitions aside), 25,673 at sign-off's count, 38,086 placed |
| outline | 340.2 x 68.04 um strip, 749.52 x 300.36 um die | 23,147 um2 and 225,126 um2, die-area goals met |
| SLVT share | at most 32% of cells | partition 19.71%, top 21.03% (`make check-vt`) |
| scan chains | flushed, longest within 10% of the mean | partition 4 chains of 1,284 to 1,285; top 16 chains of 2,822 to 2,972 flops, all flushed (`make check-scan`) |
| power at the workload | (for IR) | partition 55.84 mW, top 462.2 mW with its partitions |
| static IR drop at workload power | partition 0.8%, top 1.6% | partition 0.571% VDD, 0.556% VSS; top 0.815% VDD, 1.081% VSS |
| static IR drop at 1.25 times the workload, both levels summed | 3% per rail | 1.732% VDD, 2.043% VSS (`make check-ir`) |
| LVS, DRC, equivalence, RTL comparison, gate-level simulation | pass | pass at both levels |
| SRAM pin-edge strip kept free | no partition shape in an SRAM outline off its pins | 0 shapes on all four SRAMs (`make check-sram-strip`) |
| MBIST and TAP on the final netlists | pass, faults found | MBIST over all 32 macros and the TAP runs pass under gate-level simulation; a stuck bit, a coupling fault and a row fault found, clean run passes (`make check-gls`, `make check-bist`) |
| flat timing across both levels | slack >= 0 | setup +6 ps (slow); hold +5 ps (fast), +25 ps (slow); across the boundary hold +23 ps (fast), setup +134 ps (slow) (`make check-flat`) |

## How the flow meets the limits

- The crossing keeps the APB response, the BIST status copy and the
  BIST-start refusal while only the core is in reset, and clears them
  once the far end is seen in reset (commit 14ff265).
  `tests/unit_top/cdc_reset_test.sv` drops `rst_n` at each `clk` cycle
  of the hold.
- The top's constraints give hold checks at the partitions' `clk` pins
  25 ps more uncertainty than the clock's (33 ps), since a partition's
  timing view gives each input one hold constraint, without derates and
  whatever the clock slew at its pin; the same pins carry the clock's
  28 ps setup uncertainty (commits 516ce39 and 68a13d8,
  `constraints/sce_top_clocks.sdc`).
- Each partition timing view is written with one corner loaded
  (`flow/scripts/sce_part_views.tcl`).
- The partition's run-time abstract obstructs the SRAM pin-edge strip
  where no landing needs it, and its ECO gives a slower flavour to data
  cells on paths with under 2 ps of hold (commit 5e6d308).
- The top places a blockage under each M5 strap pair (commit 9c4b9e6),
  places its fillers after the blockages are removed (commit de8891d),
  clears the clock tree's non-default rules on nets its DRC step routes
  again (commit c2a752c), and keeps 23% of each layer for the detailed
  router (commit 6464b67).
- The partition's port skew, slew and control-input hold are met in the
  flow (commits c2d0316, 896127a, 51e9eda); the scan chains end on port
  registers near the mean clock arrival (commit 259e9b6).
- The top's equivalence and RTL comparison prove every point, with the
  scan chains on the RTL's partition pins and every register name kept
  (commits 6dde806 and 0c633b7).
- The SRAM grid's vias have legal M4 enclosures (commit 3b03d9c), and
  the top's IR item reads the abstract's supply pieces (commit cb08c72).
- The partition's M5 straps lie at 5.4 um, and the top's M5, M6 and M7
  straps at 5.4 um, for the power-virus window (commit cdd6cb2). No
  clock buffer is slowed for IR, and the SRAM clock taps put no hold
  cell on an SRAM input (commit 92e3b89).
- The partition's ECO puts a buffer halfway along any wire still over
  the slew limit after its threshold-voltage pass
  (`flow/scripts/sce_part_eco_slew.tcl`); the top's ECO buffers any
  register clock pin over the clock slew limit
  (`flow/scripts/sce_top_eco_clock_slew.tcl`).

## Open

- The top's synthesized netlist holds 32.02% SLVT cells, over the limit
  that `make ci` applies to it where the top has no final database
  (`signoff/pending`); the final top holds 21.03% (run 142).
- The top's tree step puts in from 3,016 to 6,662 hold cells in runs
  119 to 139 (6,662 in run 139; run 142's count was not read); why the
  count moves was not read. On
  run 130's tree-step database, 5,572 of its 6,607 HB4 delay cells lie
  on paths that end at the scan-in pin of a top flop: the flow's view
  leaves `scan_en` free so that shift paths get hold repair
  (`constraints/sce_top.sdc`), to its 20 ps hold margin. Some also sit
  on functional paths, which the top's ECO mends with faster flavours.
- On run 139's top the flow's extraction reads the edge at five
  partitions' `clk` pins at 81.8 to 124.1 ps at the slow corner
  (`u_part_1` the slowest, over a long top wire). Sign-off's clock-pin
  item does not read those pins, the clock slew step leaves them out,
  and `check-flat`, which times the partitions flat, passes. No leaf
  buffer beside each partition's pin was tried.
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
bc59661 ran `.ci/run` with an empty HOME and an otherwise empty
environment (`env -i` with PATH alone, pyenv's Python 3.11 first on it,
and `SIGNOFF_JOBS=4 FLOW_CORES=4 TOP_CORES=4` since a top build at 8
threads shared the machine) and passed in 48 min 57 s (2027-01-01).
With a PATH that leads to the system's Python 3.13 instead,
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
`SIGNOFF_PART_JOBS`). Run 142 took 7 h 17 min with 11, 8 and 6 threads on
a 15-core machine, with `--record` at both levels (run 139, on another
machine: 3 h 57 min). A level whose figures have moved since
`runs/signoff.csv` was written is run with `SIGNOFF_PART_FLAGS=--record`
or `SIGNOFF_TOP_FLAGS=--record`; the record item is then not applicable
and the file it writes is committed. `build/` holds every result and is not part of
the repository.
