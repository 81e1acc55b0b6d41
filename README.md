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

![Routed top level of run 118, with the eight partitions, the spine and the mesh straps](doc/images/sce_top_route.png)

## Status

The partition `sce_part` is **signed off**: its whole `signoff run` in
`make signoff` ends SIGNOFF PASS with 29 checks (run 025). The top
`sce_top`, and so the design, is **not signed off**. Its whole run in the
same `make signoff` (run 118) ends SIGNOFF FAIL with 25 checks passed:
equivalence, the RTL comparison, drc, IR, LVS, levels and the die-area goal
pass, and the misses are setup at SS (-23.5 ps on an AXI input path),
66 slew pins on one net of the `scan_en` tree, and the record of the
changed figures, all in `signoff/pending`. The equiv and rtl items fail only
because their pending rows of run 116 were still listed, which this commit
removes. The project's own checks on that run pass but for the
whole-top RTL run of the four-state check (the multiplier before its
recoding) and flat timing, which shows the same setup miss (runs/118).

Run 118 is not a one-piece run of one commit: its clone was moved from
commit fa346f9 to 71a4988 during the partition's detailed route, before
any top step (runs/118). The flow has changed since for the two top
misses in part, for the SRAM clock taps (run 026) and for the recoded
multiplier, so `make signoff` must be run again in one piece before a
sign-off can be claimed.

The RTL was frozen at commit d19f247. Three changes have been made since,
each for a report or a failing test: the sequencer's fold write-back
assertion armed at the first reset (commit a7f96a4, gate-level simulation
from random starts), the DMA's registered zero flag (commit dd7be3b,
setup at the top in run 113, proved by `make formal`), and the
multiplier written without self-instantiating modules (commit 6b82a2d,
the four-state check's Icarus time-out on the whole top; proved equal to
the earlier code by a Yosys equivalence run, `tests/README.rst` section
1.9). Runs 025 and 118 predate the last change.

## Targets and results

Each figure names its run (records in `runs/`, table in `runs/runs.csv`).
The partition's figures are those of run 025 (flow of commit fa346f9)
and the top's those of run 118 (flow of commit 71a4988), both from the
`make signoff` of 2026-12-27 described in `runs/118-make-signoff.rst`. The
own checks' figures come from the same run. Sign-off figures come from `signoff run` with extracted
parasitics at SS, TT and FF and 5% OCV.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 5% OCV, 28 ps uncertainty | 937 ps, slack >= 0 | partition +5.8 ps; top -23.5 ps in func and mbist (18 endpoints), +129.9 ps in shift | 025, 118 |
| hold at FF, TT and SS | slack >= 0 | partition +5.0 ps; top +5.2 ps (SS), +7.2 ps (FF), +14.9 ps (TT) | 025, 118 |
| port-register skew (ASAP7: 5% of the period) | at most 46.85 ps | partition 24.2 ps; top 36.7 ps | 025, 118 |
| clock-pin slew at TT | at most 60 ps | partition 32.5 ps; top 32.5 ps | 025, 118 |
| slew and capacitance | Liberty limits (320 ps) | partition 0 pins over; top 66 pins over, worst 449.5 ps, all on one `scan_en` net | 025, 118 |
| round cycles, EVAL + FOLD at k = 9 | at most 1,320 | 1,308 | 025, 118 |
| testbench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 | pass at both levels; 100% lines and branches at the partition; 93.3% of mutants at each level | 025, 118 |
| partition cells (planned about 26,000) | sign-off ceiling 52,000 | 36,626 synthesized, 43,281 placed (36,532 synthesized with the recoded multiplier) | 025 |
| top cells (planned about 17,000) | sign-off ceiling 34,000 | 28,421 synthesized (partitions aside), 38,340 placed | 118 |
| outline | 340.2 x 68.04 um strip, 749.52 x 300.36 um die | 23,147 um2 and 225,126 um2, die-area goals met | 025, 118 |
| SLVT share | at most 32% of cells | partition 19.55%, top 20.70% | `make check-vt`, 118 |
| scan chains | flushed, longest within 10% of the mean | partition 4 chains of 1,284 to 1,285; top 16 chains of 2,821 to 2,972 flops (0.4% over the mean), one lockup latch, all flushed | `make check-scan`, 118 |
| power at the workload | (for IR) | partition 42.17 mW, top 347.3 mW with its partitions | 025, 118 |
| static IR drop at workload power | partition 0.8%, top 1.6% | partition 0.600% VDD, 0.759% VSS; top 1.30% VDD, 1.50% VSS (sign-off, on the abstract's supply pieces) | 025, 118 |
| static IR drop at 1.25 times the workload, both levels summed | 3% per rail | 2.377% VDD, 2.818% VSS (estimates: SRAM power taken as 4 mW a macro) | `make check-ir`, 025 and 118 |
| LVS, DRC, equivalence, RTL comparison, gate-level simulation | pass | pass at both levels (at the top, equiv and rtl pass but for their stale pending rows) | 025, 118 |

## Closed

- The partition signs off (run 025), with its IR met by moving the trunk
  clock buffers beside the M5 straps rather than slowing named buffers
  (commit 2a60622).
- The top's equivalence and RTL comparison prove every point, with the
  scan chains on the RTL's partition pins and balanced within 0.4% of their
  mean, and every register name kept (commits 6dde806 and 0c633b7, run
  118).
- The top's drc passes with the SRAM grid's vias given legal M4 enclosures
  (commit 3b03d9c), and its IR item passes on the abstract's supply pieces
  (commit cb08c72), both in run 118; the `tool:` rows are gone.
- The SRAM clock taps put no hold cell on an SRAM input, and the
  partition's routed base meets setup with no ECO (commit 92e3b89, run
  026, not yet signed).

## Open

- Top setup at SS: -23.5 ps from `m_axi_rvalid` (run 118), and -20 ps on
  the same paths in flat timing (`make check-flat`, func and mbist at
  slow). The top's threshold-voltage ECO now reads the SDC again on
  routed parasitics, as sign-off does; on run 118's database it then
  reached +6.44 ps.
- The four-state check's whole-top RTL run of run 118 timed out on the
  multiplier before its recoding; with the recoded multiplier it passes
  (not yet on netlists built from it).
- Top slew: 66 pins of one `scan_en` net in the spine (run 118). No fix
  has been found yet; a fanout limit at global route made it worse.
- Top record: two recorded figures moved with the rebuilt top.
- Own checks of run 118: `check-flat` (the setup miss above) and the
  whole-top RTL run of `check-xprop` (see Status), both in
  `signoff/pending`.
- `make signoff` must run again in one piece, with the SRAM clock taps of
  run 026 (the partition's routed base then meets setup with no ECO), the
  recoded multiplier and the ECO change above.
- `check-gls` and `check-sram-strip` were added after run 118 and ran on
  the databases of runs 024 and 115, where both pass.
- Mutant survivors that only a unit test, a BIST run or a proof sees, and
  those that the specification leaves free, are listed in
  `tests/README.rst`, section 3.
- The partition is 41% and the top 67% over their planned cell counts,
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
SLVT share. A clean clone of commit 65b764d ran `.ci/run` with an empty HOME and
an otherwise empty environment (`env -i` with PATH alone) on an idle
machine and passed in 25 min 27 s (2026-12-27); only this README line
changed after that commit.

| command | result |
|---|---|
| `make ci` | the CI suite above |
| `make signoff` | both levels from the checkout to GDS with their ECOs, `signoff run` whole at each level, the own checks, the timing record and the hand-off views; verdicts and times in `build/signoff_summary.txt` |
| `make check-own` | the project's own checks (`tests/README.rst`, section 1) |
| `make timing-record` | setup and hold of every mode and corner at both levels, and flat timing, in `build/timing_record.txt` |
| `make handoff` | the hand-off views of `doc/integration.rst` in `build/handoff/` |
| `make bench`, `make unit`, `make formal` | the top-level testbench, the unit benches, the RTL proofs |
| `make model-test`, `make cases` | the reference model's tests, and `tests/cases/` regenerated from the model |
| `make part-final`, `make part-eco` | the partition to GDS, and its threshold-voltage setup ECO, which gives its final database (variant `eco`) |
| `make top-abstract`, `make top-final`, `make top-eco` | the partition's views for the top, the top to GDS, and its ECO (mesh straps, then a threshold-voltage setup ECO) |

`make signoff` runs the partition's sign-off beside the top's build and
the top's sign-off beside the own checks that read no sign-off output.
Thread counts are pinned (`FLOW_CORES_SIGNOFF`, `TOP_CORES_SIGNOFF`,
`SIGNOFF_PART_JOBS`). `build/` holds every result and is not part of the
repository.
