.. ======================================================================
.. 038-part-strip-ends.rst
.. The SRAM strip's pinless ends obstructed, with a hold pass in the
.. partition ECO, and the router ECO tried before it
.. ======================================================================

=====================================================================
Trials 036 to 038: the SRAM strip of check-sram-strip
=====================================================================

1 Why
=====

``make check-sram-strip`` fails on every routed partition since run 030:
an M4 wire and a VIA45 of ``u_bank_a_hi/sram_address[5]`` lie inside
``u_bank_a_lo/u_sram`` at x 40.008 to 40.115 um, y 51.32 um, where the
net's M4 jog between two M5 wires at x 38.604 and 40.092 um runs along
the SRAM's pin edge 16 nm inside its outline, at the pinless west end of
the 96 nm strip that the run-time abstract frees. Obstructing the strip's
pinless ends in that abstract (``PART_SRAM_STRIP_ENDS=1``) routed clean
and passed the check in trial 032, but missed hold at FF by 0.65 ps on
``bist_pattern[1]`` to ``u_io/bist_pattern_q[1]``.

2 Trial 036: routing the one net again on the routed partition
==============================================================

A scripted step after the threshold-voltage ECO, on run 033's routed
partition (run 123's clone, 4 threads): find the nets with M4 in an
SRAM's outline off their own pins, remove their wires, obstruct the strip
pieces on M4, run global route and the router again, remove the
obstructions. It found the one net of ``check-sram-strip``. Three
versions were run, and each stopped in the router's first pass on the
same pin, ``u_accum/sum_inf[35]$_SDFF_PP0_/SE``, a pin of a routed scan
enable net with no access point (DRT-1231):

- the one net alone;
- the same with ``pin_access`` run first, as the flow's global route step
  does;
- every signal net with a pin within 10 um of the net's pins routed again
  (3,792 nets, 3 obstructions), with 3,195 violations at 30% of the pass.

The step's fallback, a full route of every net, was stopped each time,
since it changes the whole route as the abstract option does. The step
was not kept.

3 Trial 037: a hold pass in the partition ECO
=============================================

``flow/scripts/sce_part_vt_eco.tcl`` gained a pass before its setup pass:
each path that keeps less than 2 ps of hold in the flow's view takes a
slower flavour of one of its data cells (SL to L to R, the same
footprint, so no wire moves), kept only if the path's hold slack rises and
the worst setup slack stays at or above 5 ps or where it started. The
flow's view is ``constraints/sce_part.sdc``, which takes the control
inputs 20 ps early at hold, so the pass leaves those inputs a margin over
sign-off's budgets.

On run 033's routed partition (2 threads) the flow's view read setup
+11.18 ps and hold -2.06 ps at the start. The pass swapped 5 input buffers
from ``BUFx2_ASAP7_75t_L`` to ``BUFx2_ASAP7_75t_R`` (``bist_pattern_q[0]``
-2.06 to +1.38 ps, ``bist_addr_q[1]`` -1.94 to +0.57 ps,
``bist_pattern_q[1]`` -0.65 to +2.18 ps, ``bist_addr_q[0]`` -0.19 to
+3.42 ps, ``cmd_op_q[2]`` +0.77 to +4.30 ps) and the setup pass none.
``signoff run --only slack,electrical,parasitics`` on the result passed
all three, with setup +11.18 ps at SS and hold +5.15 ps at FF, run 033's
worst figures.

4 Trial 038: the strip ends obstructed, with the hold pass
==========================================================

``make part-final FLOW_CORES=4 PART_SRAM_STRIP_ENDS=1`` in a fresh clone
of commit 1dc5625, then ``make part-eco`` with the hold pass. The
detailed route read 12,955, 1,825, 945, 61, 2, 2 and 0 violations, the
counts of trial 032, and the routed base read trial 032's sign-off
figures (``--only slack -D part_variant=base``): setup +2.31 ps, hold
-0.65 ps at FF on ``bist_pattern[1]`` in all three modes.

The ECO's flow view read setup +2.31 ps and hold -24.88 ps at the start.
The hold pass swapped 18 input buffers from L to R, and the setup pass one
cell; the view ended at setup +6.50 ps and hold -22.07 ps, with its 20 ps
margin. On the ECO's database:

==================================  ==========================================
check                               result
==================================  ==========================================
``make check-sram-strip``           PASS on all four SRAMs: 267 signal and
                                    438 supply landings each, at most 11 nm
                                    past a pin, 0 shapes elsewhere
``signoff run --only slack``        PASS, 54 of 54 items: setup +6.50 ps at
                                    SS, hold +2.16 ps at FF
``--only lvs,electrical,``          all six pass: lvs 7 of 7, electrical 19
``parasitics,routing,clocks,drc``   of 19, parasitics 3 of 3, routing 6 of
                                    6, clocks 15 of 15, drc 3 of 3
==================================  ==========================================

5 What follows
==============

The flow obstructs the strip's pinless ends (``PART_SRAM_STRIP_ENDS``
now 1) and the partition ECO has the hold pass. Neither is in a
``make signoff`` yet, which builds the partition with 11 threads and so
routes it differently from these 4-thread trials.
