.. ======================================================================
.. 107-top-signoff.rst
.. Sign-off run on the routed top before its ECO
.. ======================================================================

======================================================
Run 107: sign-off of the routed top (stopped in drc)
======================================================

1 What was run
==============

``signoff run signoff/sce_top.toml -j 6`` on the routed top of run 106
(``top_variant = "base"``) with the partition of run 014, at commit
a7f96a4. It was stopped after 88 minutes, during ``drc`` (193 of 465
windows), to free memory and cores for the ECO routes; every other check
had reported. No ``report.json`` was written.

2 Results
=========

============  =======  ==================================================
check         result   figure or cause
============  =======  ==================================================
lock, design  pass
bench         pass     17 of 17 items
coverage      pass
mutants       pass     survivors as in tests/README.rst, section 3
gatesim       pass     24 of 24 items, with the assertion armed at reset
size          pass
placement     pass
grid          pass
structure     pass
macros        pass
slack         fail     setup -45.9 ps at SS in func and mbist, 46 of
                       14,988 endpoints (``u_dma/write_burst_address`` to
                       ``u_ctrl/slot_owner``); hold met in every mode
electrical    fail     slew: 44 pins at SS (worst 396.5 ps, limit 320),
                       12 at TT, 20 at FF
ir            fail     VDD 11.46%, VSS 16.52% (limit 1.6%), at the middle
                       of the partitions (section 3)
crossings     fail     no [[crossing]] entries: 876 crossings unlisted in
                       func and mbist
equiv         fail     15 partition ``scan_in`` pins differ from the
                       synthesised netlist (rewired by stitching)
rtl           fail     1,171 of 6,325 registers unproved (section 4)
routing,      pass     each failed only on its stale pending row
lvs, power,            (power 347.5 mW)
parasitics,
corners,
sdc, clocks,
constrained,
exceptions
antenna       pass     the kit has no antenna rules; failed on its stale
                       pending row
drc           stopped
============  =======  ==================================================

3 IR
====

The solver takes a macro's power in at the nodes of its supply pins. The
partition's pins are seven M6 rectangles of each rail across the whole
block, and the current of each partition (42.2 mW, 60 mA) entered every
rectangle at its middle: the worst node was the middle of ``u_part_7``
(575.1, 262.0 um), and the largest currents ran on the M7 and M8 straps
next to it. In the block the current comes up through the M5 straps at
every 10.8 um crossing. ``scripts/top_ir.py`` solves the same layout with
the rectangles cut at 10.8 um: VDD 2.31% and VSS 3.45%, worst at the
spine's south end (354.5, 8.1 um and 365.4, 5.1 um), where the AXI datapath
lies and no VSS bump line lies below y = 50 um. With M8 and M9 given no
resistance the VSS drop fell to 1.18% (with a south-edge strap), so the
mesh was the cause; the ECO of run 108 adds straps to it.

4 RTL comparison
================

``equiv`` proves the routed netlist equal to the synthesised one apart
from the partitions' ``scan_in`` pins. ``rtl`` pairs registers by name,
and about 95 registers of the flow's synthesis have names that it does not
pair: the unpacked array ``u_dist.credit[8]`` of 4-bit counters came out
as two 16-bit words ``credit[0..1]``, the 2-bit row-station registers
``ld_valid`` and ``st_credit`` as single bits, and registers equal on both
sides of a port under the driving module's name (``cmd_op`` in
``u_ctrl``). The 1,171 registers whose next state is not proved lie
behind these. The bench passes on both netlists (gatesim). Synthesis that
keeps register names (splitnets, rename before dfflibmap, no memory
packing of register arrays) would need the top built again from
synthesis, which was not done.
