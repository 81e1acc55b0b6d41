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
moves one 512-bit beat a cycle.

![Routed partition sce_part, with its four SRAM banks](doc/images/sce_part_route.png)

![Routed top level of run 115, with the eight partitions, the spine and the mesh straps](doc/images/sce_top_route.png)

The partition `sce_part` is **signed off**: its whole `signoff run` ends
SIGNOFF PASS (run 024). The top `sce_top`, and so the design, is **not
signed off**: its whole run (run 116) ends SIGNOFF OPEN with 25 checks passed, with every timing,
clock and electrical item met and four items open in `signoff/pending`
(equivalence on the stitched partition `scan_in` pins, the RTL comparison's
name pairing, and the drc and IR items, which are `tool:` rows with own
checks standing in). Both levels were built step by step from an empty
`build/` this round (runs 023 to 024 and 115); `make signoff` in one piece
was last run at commit 9543f81 (run 113), before the flow changes of this
round (see Use).

## Targets and results

Each figure names the run that produced it (records in `runs/`, table in
`runs/runs.csv`). The partition's figures come from run 024 (its routed
base of run 023 after `make part-eco`), built with the partition flow of
commit 946188b; run 024 signed it at that flow (commit 4ea6d82 then added
only the ECO script's swap-count line). The top's figures come from run
115 (built with the RTL of commit dd7be3b and the top flow of commit
17e9169) and run 116 (signed off, recorded at commit 2e1b8fc). The own
checks' figures come from their runs on that build (runs/116). The testbench figures are those of
`signoff run` in the same sign-off runs. Sign-off figures come from
`signoff run` with extracted parasitics at SS, TT and FF with 5% OCV; flow
figures are the flow's own estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, 5% OCV, 28 ps uncertainty | 937 ps, slack >= 0 | partition +13.7 ps; top +9.2 ps (func and mbist), every mode met | runs 024 and 116 |
| hold at FF, TT and SS | slack >= 0 | partition +4.7 ps at FF; top +4.1 ps at FF, +8.2 ps at TT, +11.1 ps at SS, every mode | runs 024 and 116 |
| port-register skew (ASAP7: 5% of the period) | at most 46.85 ps | partition 28.7 ps, 0 of 808 over; top 39.9 ps (clk), 0 of 1,197 over | runs 024 and 116 |
| clock-pin slew at TT | at most 60 ps | partition 38.9 ps; top 24.1 ps | runs 024 and 116 |
| slew and capacitance | Liberty limits (320 ps) | 0 pins over at both levels; partition worst 287.1 ps at SS | runs 024 and 116 |
| round cycles, EVAL + FOLD at k = 9 | at most 1,320 | 1,308 (`bench_round_cycles`) | runs 024 and 116 |
| testbench | every run passes, under 40 s together | every run passes at both levels | runs 024 and 116 |
| coverage | 90% of lines and branches | 100% and 100% at the partition; passed at the top | runs 024 and 116 |
| mutants | 26 of 30 and 14 of 20 caught | passed at both levels; survivors in `tests/README.rst` | runs 024 and 116 |
| partition cells (planned about 26,000) | sign-off ceiling 52,000 | 36,626 synthesized, 43,432 placed | run 024 |
| top cells (planned about 17,000) | sign-off ceiling 34,000 | 28,554 synthesized (partitions aside; 25,657 buffers and ties aside), 38,110 placed | run 116 |
| partition strip | about 5:1 at 47% | 340.2 x 68.04 um, 5.00:1, 51.4% routed with the SRAMs | run 024 |
| SLVT share | at most 32% of cells | partition 19.51% of 43,432, top 20.58% of 38,110 | `make check-vt` on runs 024 and 115 |
| scan chains | one clock each, flushed | partition 4 chains of 1,284/1,284/1,284/1,285; top 16 chains (14 of 2,997 to 2,999 flops through the partitions, 5,137 and 252), all flushed | `make check-scan` on runs 024 and 115 |
| channels between strips | at most 10 um, no cells | 6.84 um | run 101 |
| routing layers | partition M1 to M6, top M1 to M7 | both routed with 0 router markers | runs 023 and 115 (`make top-eco` adds M8 and M9 straps alone) |
| power at the workload | (for IR) | partition 42.24 mW, top 347.8 mW with its partitions | runs 024 and 116 |
| static IR drop at workload power | partition 0.8%, top 1.6% | partition 0.762% VDD, 0.765% VSS; top 1.503% VDD and 1.426% VSS from `make check-ir-top` (signoff's own item reads 7.17% and 8.97%, a `tool:` row) | run 024, run 116 |
| LVS, DRC, equivalence, gatesim | pass | partition pass; top LVS and gatesim pass, DRC fails on the same 3,853 M4.W.3 markers as before, all on the partitions' SRAM pin metal, which the top's deck reads as empty (a `tool:` row; `make check-drc-top` stands in and passes); equivalence fails only on the 15 stitched partition `scan_in` pins (listed) | runs 024 and 116 |

## Status

The RTL was frozen at commit d19f247. Three RTL changes have been made
since, each for a report or a failing test:

- at commit a7f96a4: gate-level simulation of the top failed from random
  starts because the sequencer's fold write-back assertion was evaluated
  before the partitions' reset arrived; the assertion is now armed at the
  first reset;
- in this round, `sce_dma`: run 113's sign-off missed setup at the top by
  38.6 ps on the path from the write channel's beat count through its zero
  test, the AXI master and `store_complete` to the controller. The zero
  test is now a register of its own, tied to the count by an assertion
  that `make formal` proves by k-induction (and sees fail on a mutant).
  The partition's RTL did not change (36,626 cells at synthesis, as
  before).
- the multiplier: the four-state check's whole-top RTL run timed out
  because Icarus did not finish elaborating the self-instantiating
  `sce_gfmul_karatsuba` and `sce_gfmul_school` in 600 s. Both are now
  unrolled without recursion, with the same function, flops and latency
  (proved by a Yosys equiv flow, `tests/README.rst` section 1.9). The top
  RTL now compiles in about 40 s and the run passes. The partition
  synthesizes to 36,532 cells (multiplier 19,367), and the databases of
  runs 024 and 115 predate this change.

Closed in this session:

- The partition signs off (run 024, SIGNOFF PASS, 27 checks). Its three
  misses of run 022 went: hold, with hold cells from the HB delay cells in
  the tree step and a 12 ps margin (hold repair with buffers alone had
  crowded 440 buffers into the `ld_data` input corner, where the global
  route then did not converge); port-register skew (28.7 ps), with the
  port registers found structurally and moved on a trial global route;
  slew, with a 40% margin. The HB4 hold cells left setup at -64.6 ps on
  SRAM write-data paths after routing, and `make part-eco` now swaps cells
  on such paths to faster threshold-voltage flavours of the same footprint
  (no wire moves). IR then read 0.808% against 0.8% at two trunk clock
  buffers stacked in the top rows (run 023); the ECO gives those two the
  R flavour, and IR reads 0.762% (run 024).
- The top was rebuilt with the `sce_dma` change, hold repaired to 20 ps,
  slew 40% below the limit and far clock sinks moved in its tree step
  (run 115). Its setup, hold, slew and clock-pin slew misses of run 113
  are gone: the routed base missed setup by 75.9 ps behind an HB4 hold cell
  on `u_dist/width_q`, and the top's own threshold-voltage ECO in `make
  top-eco` (16 swaps) brought it to +9.2 ps at sign-off (run 116). The
  level check passes on the partition's PASS.
- `make formal` (SBY, k-induction) proves the new DMA assertion and runs
  in `make ci`.

- The project's own checks ran on the final databases of runs 024 and 115
  and the sign-off outputs of runs 024 and 116 (2026-12-27, one by one,
  not as one `make check-own`): scan flush through all 20 chains, SLVT
  share (19.51% and 20.58%), floorplan, BIST fault detection, IR maps, the
  top IR stand-in (1.503% VDD, 1.426% VSS), the DRC stand-in (all 3,853
  markers on SRAM pin metal) and flat timing, which now passes in every
  mode and corner (setup +9 ps, hold +3 ps at fast; the boundary paths
  meet) and leaves the pending list. The four-state check fails only on
  the whole-top RTL run, as before (Icarus compile time-out).

Closed in the session before (runs 113 and 114):

- `make signoff` ran in one piece from a clean clone of commit 9543f81
  with an empty `build/` (run 113; see Use for its time). The partition
  came out as in run 018, figure for figure (run 022), and its run ends
  SIGNOFF OPEN. The top, now built on the routed partition's views, routed
  clean in 8 passes; its run ends SIGNOFF FAIL with 22 checks passed,
  failing only on hold at TT and SS, which the pending row then named at
  FF alone (the row now covers every corner; the run was not repeated).
- The top's 3,853 M4.W.3 markers were traced to their cause: every one
  lies on the partitions' SRAM grid vias, whose M4 enclosures merge into
  the SRAMs' M4 supply bars at the partition, where sign-off takes each
  SRAM as its LEF pins, and stand alone at the top, where the SRAM cells
  inside the partition's GDS are empty. Naming the SRAM's abstract at the
  top changed nothing (drc run alone). The row is now a `tool:` row, and
  `make check-drc-top` stands in: it passes on the markers of runs 112 and
  113 and fails on its two bad inputs. The earlier cause, the top grid's
  M2-to-M5 vias, was wrong.
- The partition's three misses were attacked in run 021 (port registers
  moved on a trial global route in the tree step, hold repaired to 15 ps,
  slew 20% below the limit): hold met, port-register skew fell to 47.3 ps
  (one register, 0.5 ps over), but its 10 slew pins stayed and IR rose to
  0.844% against 0.8%, so the flow was taken back (commit a0fd8ef) and the
  changes stay in commit ff471b6 for the next attempt.
- The top's IR `tool:` row was tried again: the same 7.176% and 8.986%.


Closed in earlier sessions of this round:

- Both levels were rebuilt from an empty `build/` on a new build machine
  (runs 018 and 110), since the databases of the earlier rounds were lost
  with the old one (runs 017 and 108 record what was then running).
- The partition's clock-tree step now buffers the scan-out ports and moves
  flops far from their leaf buffer, so its routed base needs no ECO for
  them. Its whole `signoff run` (run 018, 17 min 42 s) passes 24 checks,
  among them LVS, DRC, equivalence, the RTL comparison, crossings,
  gate-level simulation, power and IR, and misses three small items:
  hold -0.43 ps at one endpoint, port-register skew of three registers and
  11 slew pins. Repeated with those listed, it ends SIGNOFF OPEN with 25
  checks passed.
- The top was rebuilt and routed clean in 7 passes (54 min, run 110). Its
  ECO adds the parallel M8 and M9 mesh straps, which touch no signal wire
  (run 111), and with them the top's IR stand-in passes.
- The top's whole `signoff run` (run 112) passed 21 checks, among
  them LVS, crossings, gate-level simulation, power (348.1 mW with its
  partitions), bench, coverage and mutants, and ended SIGNOFF FAIL: setup
  -40.4 ps at 30 endpoints, hold -10.5 ps at 80, 125 slew pins, one clock
  pin's slew, 3,853 DRC markers of one rule on the M4 enclosures of the
  partitions' SRAM grid vias (first taken for the top grid's M2-to-M5
  vias; see above), the stitched partition `scan_in` pins in
  equivalence and the RTL comparison, the IR item (`tool:`) and the level
  check, which needs a partition PASS (all listed). It took 46 min 25 s on
  10 threads.
- The project's own checks ran on the final databases and netlists of
  both levels: scan flush through all 20 chains, SLVT share, floorplan,
  BIST fault detection (stuck and coupling faults found, the clean run
  passes), the four-state reset check but for the whole-top RTL run, the
  top IR stand-in and the IR maps, and flat timing, which fails on the
  top's own setup and hold misses while the paths across the partition
  pins meet (run 112 records the figures).

Open:

- The top's drc item reads the SRAMs inside the partitions as empty (a
  `tool:` row); `make check-drc-top` stands in (`tests/README.rst`,
  section 1.8).
- The top's sign-off IR item is wrong for this design (a `tool:` row in
  `signoff/pending`): its solver feeds each partition's current into the
  middle of each of its seven M6 pin rectangles, so the drop reads 7.17%
  and 8.97% on the final top of run 116. `make check-ir-top` stands in
  (`tests/README.rst`, section 1.7).
- The top's equivalence item counted the 15 partition `scan_in` pins that
  run 116's stitch fed from the top's own chain segments, and its RTL
  comparison left 1,140 of 6,325 registers unproved (both listed). The
  stitch now keeps every partition pin as the RTL wires it, with the
  chains balanced to 2,821 to 2,972 flops, and the top's synthesis keeps
  every register. On the placed, unrouted top of run 117 both items prove
  every point; the top has not been routed or signed with these changes.
- The routed databases of runs 024 and 115 were built before the
  multiplier was recoded, and their multiplier flops carry the old names.
  Both levels must be rebuilt before the next sign-off run. The
  four-state check's netlist runs were not repeated on the new RTL.
- `make signoff` has not been run in one piece on this round's flow (its
  last one-piece run, 113, was at commit 9543f81). This round's results
  were built step by step, and the top was placed and routed on the
  partition's global-route views, not its routed ones as `make signoff`
  does (run 115).
- The ECO's IR relief names two clock buffers of this tree; a tree built
  differently stops the step with an error rather than pass unrelieved.
- The survivors of the sign-off mutant draw are listed in
  `tests/README.rst`, section 3, each with the unit test, BIST run or
  proof that now sees it, or the reason that none can. With the
  partition's port bench as its extra bench, the partition's mutant item
  catches 29 of 30 and 16 of 20; the survivors that only a unit test or a
  proof sees stay in the draw.
- The partition has 36,626 cells at synthesis against an estimate of 26,000,
  and the top 28,554 against 17,000; both are inside the sign-off ceilings.

The partition reads a run-time copy of the SRAM abstract with its supply
bars and M4 obstruction pulled back from the pin edge, because the kit's
abstract leaves no via room on the pins of a turned macro (run 010).
`make check-sram-strip` shows that the routed partition puts nothing
inside an SRAM's outline on the layers that the kit's abstract obstructs
but landings on that SRAM's own pins, and `doc/integration.rst` gives the
keep-out that a real memory must then provide. The
top's flow reads copies of the partition's timing views whose clock-tree
paths give the mean latency of its port registers, so that the tree
builder balances the top's registers to them (run 105); sign-off reads the
views as written.

## Tools

The project needs these installed tools, and installs nothing else but
pytest:

- `signoff`, the project's sign-off command (`signoff help`). Only its
  SIGNOFF PASS is a sign-off. Two of its items cannot serve the top, and
  stay open in `signoff/pending` with reasons starting `tool:`: its IR
  item feeds the partitions' current in at the middle of their pin
  rectangles, and `make check-ir-top` (`scripts/top_ir.py`) stands in for
  it; its drc reads the SRAM cells inside the partition's GDS as empty,
  while the partition's own run takes them as their LEF pins, and
  `make check-drc-top` (`scripts/top_drc_sram_bars.py`) stands in for it;
- OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD and
  Yosys with `read_slang`;
- Verilator 5 and Icarus Verilog 13;
- Python 3.11 with pytest.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the model's
tests, `make formal`, the sign-off checks `lock`, `design`, `bench`,
`coverage` and `mutants` at both levels, the partition through global
placement with its floorplan and scan checks, the top's synthesis,
`signoff run --early` at both levels, the four-state reset check and the
SLVT share. A clean clone of commit 2e1b8fc ran `.ci/run` with an empty HOME and an
otherwise empty environment (`env -i` with PATH alone) on an idle machine
and passed in 26 min 31 s (2026-12-27); only README text changed after
that commit.

| command | result |
|---|---|
| `make ci` | the CI suite above |
| `make signoff` | both levels from the checkout to GDS with the top's ECO, `signoff run` whole at each level and `make check-own`; verdicts and times in `build/signoff_summary.txt` |
| `make handoff` | the hand-off views of `doc/integration.rst` in `build/handoff/` |
| `make bench` | the top-level testbench, every run |
| `make model-test` | the reference model's tests |
| `make unit` | the unit benches of both levels (`tests/README.rst`, section 4) |
| `make cases` | regenerates `tests/cases/` from the model |
| `make part-final`, `make part-eco` | the partition to GDS, and its threshold-voltage setup ECO with the IR relief, which gives the final database (variant `eco`) |
| `make top-abstract`, `make top-final`, `make top-eco` | the partition's views for the top, the top to GDS, and its ECO (the M8 and M9 mesh straps, then a threshold-voltage setup ECO) |
| `make top-eco-timing` | the top's timing ECO after the mesh (not used: its route stuck in run 111) |
| `make check-own` | the project's own checks (`tests/README.rst`), `make check-drc-top` among them |
| `make formal` | the RTL assertion proofs (`tests/formal/`) |

`make signoff` builds the partition (`part-final`, then `part-eco`), the
partition's views, the top (`top-final`, then `top-eco`), runs `signoff
run` whole at each level and then `make check-own`. It was last run in
one piece in a fresh clone of commit 9543f81 with an empty `build/` and
HOME (run 113): 5 h 13 min, with `FLOW_CORES=8 TOP_CORES=7
SIGNOFF_JOBS=8`, exiting non-zero as the top's run failed then. The flow
has changed since (the partition's HB hold cells, margins, port-register
moves and ECO; the top's margins, far-sink moves and ECO), and this
round's results were built with the same make targets step by step
(runs 023, 024, 115 and 116), not by `make signoff` in one piece. `build/`
holds every result and is not part of the repository.
