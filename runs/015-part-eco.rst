.. ======================================================================
.. 015-part-eco.rst
.. Scripted ECO of the routed partition
.. ======================================================================

==============================================
Run 015: ECO of the routed partition (stopped)
==============================================

1 Edits
=======

``make part-eco`` copies the routed partition of run 014 into the variant
``eco`` and runs ``flow/scripts/sce_part_eco.tcl`` on it with the flow's
SDC and the routed SPEF. The script loaded the database at the figures of
sign-off (setup -16.06 ps, hold +1.93 ps, the same slew misses), and made
these edits:

============================  ==============================================
edit                          result
============================  ==============================================
``scan_out`` port buffers     four ``BUFx2`` between the last flops and ports
clock sinks far from a leaf   16 flops moved to the nearest leaf of the same
                              root (``operand_b_q[102]`` from 55 um to 3.7 um,
                              ``bist_addr_q[2]`` from 22 um to 7.9 um)
slew                          37 nets, 27 buffers and 3 resized cells
setup                         one cell swapped, -16.06 to +26.1 ps
hold to 10 ps                 261 hold buffers
============================  ==============================================

1,888 nets lost their wires for the reroute.

2 Route
=======

Three attempts were made. The first stopped in the incremental global
route on congestion (GRT-0232), because the session's first global route
covers every net and then has no room for the changed ones. The second
allowed congestion and stopped on a deprecated router option. The third
routed the changed nets to 5,128 violations in its first pass and 634 in
its second, then stopped in the third pass with DRT-1231 on
``u_accum/sum_inf[25]/SI``, a pin with no access point on a net that kept
its wires.

3 Not done
==========

The repaired partition has no routed database, so sign-off, the top and
the hand-off use the routed partition of run 014 with its misses. The fix
known for DRT-1231 is to destroy the wires of the blocked instance's nets
and route again, or to destroy every signal wire and keep the guides; it
has not been tried. None of the edits above has been checked by sign-off.
