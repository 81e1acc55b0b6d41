.. ======================================================================
.. 026-part-sram-clock.rst
.. SRAM clock taps balanced to the registers, partition trial
.. ======================================================================

================================================================
Run 026: sce_part with SRAM clocks tapped to the registers' mean
================================================================

1 Cause
=======

The partition's routed base of run 025, like that of run 023, missed setup
at the slow corner before its threshold-voltage ECO:

.. code-block:: text

   worst slack max -67.04
   tns max -262.78
   u_bank_a_hi/hold6459/Y (HB4xp67_ASAP7_75t_R)   104.24
   u_bank_a_hi/hold6460/Y (HB4xp67_ASAP7_75t_R)   201.98
   u_bank_a_hi/hold6461/Y (HB4xp67_ASAP7_75t_R)   129.23
   u_bank_a_hi/u_sram/wd_in[43] (fakeram_256x128)

The HB4 cells were put there by hold repair, because the SRAM's clock
arrived late. In the tree step each SRAM clock pin got a BUFx12 beside it,
driven from the nearest branch of the register tree. For the hi banks that
branch lay about 150 um away, and on run 024's routed database the clock
pins of ``u_bank_a_hi`` and ``u_bank_b_hi`` read 483 and 486 ps at SS
against a mean of 322 ps over the 5,160 register clock pins. The long
wire to the SRAM's buffer took most of it (114 ps in that buffer alone).

2 Fix
=====

In the tree step (``flow/scripts/sce_part_cts_repair.tcl``), each SRAM
now takes the branch of the tree whose own arrival, plus a BUFx12 every
40 um on a straight run to the pin and one beside it, comes closest to
the registers' mean arrival. The 40 ps a stage used in the estimate came
from a first trial on run 023's tree, in which 30 ps left the hi banks
65 ps late.

The attempt was judged at global route, on run 023's placement, with the
rest of the flow of commit 6c39c13, beside the partition of run 025 (the
flow without this change).

=================================  ==============  ==============
figure                             run 025         run 026
=================================  ==============  ==============
SRAM clock arrival, a_hi / b_hi    (483 / 486 ps   375.2 / 375.5 ps
at the tree step (SS)              in run 024)
SRAM clock arrival, a_lo / b_lo    (248 / 379 ps)  369.4 / 367.0 ps
registers' mean arrival            (322 ps)        345.3 ps
hold endpoints before repair       3,138           2,873
HB cells after global route        3,552           2,937
HB cells feeding SRAM inputs       11              0
setup at global route              +0.11 ps        +10.72 ps
global-route overflow              0               0
routed base, setup at SS           -67.04 ps       +22.00 ps
routed base, TNS                   -262.78 ps      0
detailed route                     7 passes        7 passes
=================================  ==============  ==============

The hi banks now tap the clock port's net with eight repeaters, and the lo
banks a branch beside them with none. The run was routed (``make
part-stage PART_STAGE="do-route do-finish"`` in the variant ``s6``, 4
threads) to read its routed base, which meets setup with no ECO. It was
not signed off, and the ECO, the abstract and the GDS were not made from
it. The flow's final report gives hold +1.98 ps at its worst.

3 Not checked
=============

Sign-off was not run on this database. The read paths of the lo banks now
start about 120 ps later than in run 024 (``u_bank_a_lo``), and they met
setup in the flow's final report, but sign-off's figures for them come with
the next ``make signoff``. The number of hold buffers added at global route
was 170 against 501 in run 025.
