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

![Routed top level of run 113, with the eight partitions, the spine and the mesh straps](doc/images/sce_top_route.png)

The design is **not signed off**. `make signoff` has been run in one piece
from a clean clone (run 113, commit 9543f81): both levels were built to GDS
with no router markers, `signoff run` was run whole at both levels and the
own checks after them. The partition's run ends SIGNOFF OPEN and the
top's SIGNOFF FAIL; the misses are listed in `signoff/pending` and under
Status below.

## Targets and results

Each figure names the run that produced it (records in `runs/`, table in
`runs/runs.csv`). All runs of this round are of the RTL at commit a7f96a4
(the one change after the freeze, below). The partition's figures come
from run 018 (flow at commit e4f51c5), which `make signoff` reproduced
figure for figure in run 022; the top's from `make signoff` at commit
9543f81 (run 113), whose flow is that of the repository (the DRC stand-in
and the pending list came later, at commits 40f1b91 and after). The testbench
figures are those of `signoff run` in the same sign-off runs. Sign-off
figures come from `signoff run` with extracted parasitics at SS, TT and FF
with 5% OCV; flow figures are the flow's own estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, 5% OCV, 28 ps uncertainty | 937 ps, slack >= 0 | partition +18.9 ps; top -38.6 ps in func and mbist, 20 of 14,988 endpoints (listed) | runs 018/022, run 113 |
| hold at FF and SS | slack >= 0 | partition -0.43 ps at FF, one endpoint (listed); top -11.9 ps at FF (57 endpoints), -6.2 ps at TT (8), -2.2 ps at SS (1), in every mode (listed) | runs 018/022, run 113 |
| port-register skew (ASAP7: 5% of the period) | at most 46.85 ps | partition 96.3 ps, 3 of 808 registers (listed) | run 018 |
| clock-pin slew at TT | at most 60 ps | partition met; top 105.8 ps at one pin (listed) | run 018, run 113 |
| round cycles, EVAL + FOLD at k = 9 | at most 1,320 | 1,308 (`bench_round_cycles`) | run 018 |
| testbench | every run passes, under 40 s together | every run passes at both levels | runs 018 and 112 |
| coverage | 90% of lines and branches | passed at both levels | runs 018 and 112 |
| mutants | 26 of 30 and 14 of 20 caught | passed at both levels; survivors in `tests/README.rst` | runs 018 and 112 |
| partition cells (planned about 26,000) | sign-off ceiling 52,000 | 36,626 synthesized, 46,408 placed | run 018 |
| top cells (planned about 17,000) | sign-off ceiling 34,000 | 28,519 synthesized (partitions aside), 36,857 instances routed | run 113 |
| partition strip | about 5:1 at 47% | 340.2 x 68.04 um, 5.00:1, 51.6% routed with the SRAMs | run 018 |
| SLVT share | at most 32% of cells | partition 18.12%, top 23.29% | `make check-vt` in run 113 |
| scan chains | one clock each, flushed | partition 4 chains of 1,284/1,284/1,284/1,285; top 16 chains (14 of 2,997 to 2,999 flops through the partitions, 5,137 and 252), all flushed | `make check-scan` in run 113 |
| channels between strips | at most 10 um, no cells | 6.84 um | run 101 |
| routing layers | partition M1 to M6, top M1 to M7 | both routed with 0 router markers | runs 018 and 113 (`make top-eco` adds M8 and M9 straps alone) |
| power at the workload | (for IR) | partition 42.3 mW, top 348.1 mW with its partitions | runs 018 and 113 |
| static IR drop at workload power | partition 0.8%, top 1.6% | partition 0.704%; top 1.457% VDD and 1.467% VSS from `make check-ir-top` (signoff's own item reads 7.18% and 8.99%, a `tool:` row) | run 018, `make check-ir-top` in run 113 |
| LVS, DRC, equivalence, gatesim | pass | partition pass; top LVS and gatesim pass, DRC fails on 3,853 M4.W.3 markers, all on the partitions' SRAM pin metal, which the top's deck reads as empty (a `tool:` row; `make check-drc-top` stands in and passes); equivalence fails only on the 15 stitched partition `scan_in` pins (listed) | run 018, run 113 |

## Status

The RTL was frozen at commit d19f247. One RTL change has been made since,
at commit a7f96a4, for a failing test: gate-level simulation of the top
failed from random starts because the sequencer's fold write-back assertion
was evaluated before the partitions' reset arrived. The assertion is now
armed at the first reset. Synthesis of the partition gives the same 36,626
cells as before, and every database of this round was built from that RTL.

Closed in the last session of this round:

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

Closed earlier in this round:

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

- The partition's ECO route did not come out clean: the incremental route
  stops on DRT-1231 at scan pins of untouched cells (runs 015 to 017 and
  019), and its retries stuck at 1,200 violations (run 019). The ECO now
  routes the whole partition again along its global route, which came out
  clean in run 020, but its slew buffers' new nets came out longer than
  estimated, and setup fell to -96.5 ps. The routed base of run 018 stays
  the partition's final database, with its three misses listed.
- The top's hold misses grew with the routed partition's views (run 113):
  the row stations' gated clocks lie about 80 ps apart in the tree, and the
  short paths between them lose their global-route hold margin in routing.
  Its setup miss is about 25 levels of logic through the DMA and the AXI
  master in one cycle, which the flow's repair does not close; that needs
  an RTL change, with this report as its reason.
- The top's drc item reads the SRAMs inside the partitions as empty (a
  `tool:` row); `make check-drc-top` stands in (`tests/README.rst`,
  section 1.8).
- The top's sign-off IR item is wrong for this design (a `tool:` row in
  `signoff/pending`): its solver feeds each partition's current into the
  middle of each of its seven M6 pin rectangles, so the drop reads 7.18%
  and 8.99% on the final top (11.5% and 16.5% before the mesh straps, as
  in the earlier round's run 107, when it was run again this round). `make check-ir-top` stands in (`tests/README.rst`, section 1.7).
- The top's RTL comparison leaves registers unproved that the top's
  synthesis renamed or packed (listed).
- The top's timing ECO (`make top-eco-timing`) met setup and hold at
  +5 ps in its sessions, but the route of its changes stuck at 457
  violations where its hold buffers crowd the south end of the spine
  (run 111), so the top's timing misses of run 110 stand. Its buffers need
  room there, or fewer of them, before another round.
- Icarus does not finish compiling the whole top RTL in the four-state
  reset check's 600 s, so that one run fails (listed); the top netlist and
  the top RTL around the partition netlist pass.
- Mutant survivors that no test reaches from the ports are listed with
  their reasons in `tests/README.rst`, section 3.
- The partition has 36,626 cells at synthesis against an estimate of 26,000,
  and the top 28,519 against 17,000; both are inside the sign-off ceilings.

The partition reads a run-time copy of the SRAM abstract with its supply
bars and M4 obstruction pulled back from the pin edge, because the kit's
abstract leaves no via room on the pins of a turned macro (run 010). The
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
tests, the sign-off checks `lock`, `design`, `bench`, `coverage` and
`mutants` at both levels, the partition through global placement with its
floorplan and scan checks, the top's synthesis, `signoff run --early` at
both levels, the four-state reset check and the SLVT share. A clean-clone
run of `.ci/run` with an empty HOME and an otherwise empty environment
(`env -i` with PATH alone) took 30 min 19 s and passed, at low priority
beside the top's sign-off run of run 113 (commit a0fd8ef).

| command | result |
|---|---|
| `make ci` | the CI suite above |
| `make signoff` | both levels from the checkout to GDS with the top's ECO, `signoff run` whole at each level and `make check-own`; verdicts and times in `build/signoff_summary.txt` |
| `make handoff` | the hand-off views of `doc/integration.rst` in `build/handoff/` |
| `make bench` | the top-level testbench, every run |
| `make model-test` | the reference model's tests |
| `make cases` | regenerates `tests/cases/` from the model |
| `make part-final`, `make part-eco` | the partition to GDS, and its ECO (not used: run 020) |
| `make top-abstract`, `make top-final`, `make top-eco` | the partition's views for the top, the top to GDS, and its ECO (the M8 and M9 mesh straps) |
| `make top-eco-timing` | the top's timing ECO after the mesh (not used: its route stuck in run 111) |
| `make check-own` | the project's own checks (`tests/README.rst`), `make check-drc-top` among them |

`make signoff` was run in one piece in a fresh clone of commit 9543f81 with
an empty `build/` and HOME (run 113): 5 h 13 min, with
`FLOW_CORES=8 TOP_CORES=7 SIGNOFF_JOBS=8` while other runs shared the
machine. The partition took 77 min to GDS, the top 89 min and its mesh
4 min, the partition's sign-off run 18 min (SIGNOFF OPEN) and the top's
65 min (SIGNOFF FAIL), then the own checks in 55 min, which fail on check-xprop (the
whole-top RTL run) and check-flat (the top's own misses). It exits
non-zero, since the top's run fails. The flow has not changed since that
commit; the own checks gained `check-drc-top` (commit 40f1b91), which was
run on that build separately and passed. `build/` holds every result and
is not part of the repository.
