.. ======================================================================
.. integration.rst
.. Notes for integrating the engine into the chip
.. ======================================================================

=============================
Bairiki-SCE integration notes
=============================

Bairiki-SCE is delivered as the hardened top ``sce_top`` with eight
placements of the hardened partition ``sce_part``. The chip connects it to
one 64-bit LPDDR5X-8533 memory fabric port over AXI4, to its APB register
fabric, to the chip TAP and to the scan tester. The ports and registers are
defined in the interface specification, and the design in the
specification.

1 Clocks
========

The three clocks are asynchronous to each other, and the chip need not keep
any phase relation between them. Their sources are listed below.

========  ===========  ===========  ==========================================
clock     functional   scan shift   source
========  ===========  ===========  ==========================================
``clk``   937 ps       10 ns        the clock of the fabric port that serves
                                    this engine, since the AXI port is timed
                                    on ``clk``
``pclk``  8 ns         10 ns        the clock of the APB fabric
``tck``   20 ns        20 ns        TCK of the chip TAP
========  ===========  ===========  ==========================================

``clk`` also runs the memory BIST. In scan shift the tester drives ``clk``
and ``pclk``.

2 Resets
========

The resets ``rst_n``, ``presetn`` and ``trst_n`` are active low and may be
asserted and released at any time, in any order and overlapping, because
each is synchronized inside the block. Every clock must run while a reset is
asserted, and each reset must be held for at least its minimum length
(interface specification, section 1.1). At power-up the three resets are
asserted together with the clocks running and may then be released in any
order. Accesses in the first cycles after a reset behave as the interface
specification, section 1.2, states.

``rst_n`` is also the ARESETn of the AXI port. The fabric port that serves
the engine must be reset by the same ``rst_n``, as AXI4 requires, because a W
beat carries no ID and a burst left open across a core reset would deliver
its remaining beats to the next burst. ``presetn`` belongs with the APB
fabric and ``trst_n`` with the chip TAP's reset.

3 AXI port
==========

The master uses one ID, full-width beats and INCR bursts. It may have
several bursts outstanding on each channel and may send W beats ahead of
their AW, which the fabric must accept. Signals with a fixed value are not
brought out, and the fabric port must take the values listed below.

==========================  ===================================================
AXI4 signal                 value
==========================  ===================================================
``AWID``, ``ARID``          0, and every response (``BID``, ``RID``) is for ID 0
``AWSIZE``, ``ARSIZE``      0b110 (64 bytes)
``AWBURST``, ``ARBURST``    0b01 (INCR)
``WSTRB``                   all 64 bits set
``AWLOCK``, ``ARLOCK``      0 (normal access)
``AWCACHE``, ``ARCACHE``    0
``AWPROT``, ``ARPROT``      0
``AWQOS``, ``ARQOS``        0
``AWREGION``, ``ARREGION``  0 (the AXI4 default)
==========================  ===================================================

4 TAP
=====

The block contains its own IEEE 1149.1 TAP, reached through the chip's test
pins. ``tms`` and ``tdi`` are sampled on the rising edge of ``tck``.
``tdo`` and ``tdo_en`` are launched from rising-edge registers, and the
falling-edge TDO register that IEEE 1149.1 requires at the device pin is not
in the block. The chip's TAP must capture ``tdo`` and ``tdo_en`` on the
falling edge of ``tck`` and drive the TDO pin from that register. The block's
10 ns output budget ends at that falling edge, and the path from the
falling-edge register to the pin belongs to the chip (specification, section
8.1). ``tdo`` is 0 whenever ``tdo_en`` is 0.

5 Scan
======

The scan ports are ``test_mode``, ``scan_en``, ``scan_in[15:0]`` and
``scan_out[15:0]``. Each of the sixteen chains passes through two chains of
one partition and then through a segment of the top's own flops
(specification, section 9.1). The longest chain holds 2,972 flops, so a
full load or unload takes 2,972 shift cycles. Chain 9 ends on ``pclk``
flops behind a lockup latch and every other chain on ``clk`` flops. The
tester pulses ``clk`` and ``pclk`` together, and the latch tolerates a
``pclk`` edge up to half a period behind ``clk``. The TAP's flops are on no
chain. The modes are set as listed below.

==========  =============  ===========  ========================================
mode        ``test_mode``  ``scan_en``  clocks
==========  =============  ===========  ========================================
``func``    0              0            functional periods
``shift``   1              1            ``clk`` and ``pclk`` at 10 ns
``mbist``   0              0            ``clk`` at 937 ps
==========  =============  ===========  ========================================

The SRAMs are not written while ``scan_en`` is 1, so their contents are not
covered by scan and are tested by the memory BIST.

6 Memory BIST
=============

A BIST run tests all 32 SRAM macros in parallel and can be started over APB
or from the TAP (interface specification, sections 5 and 6). A run takes the
5,120 operations of one macro, at least 5,120 ``clk`` cycles or about
4.8 us at 937 ps. It starts only when the engine is idle, destroys the
contents of every bank, and reports a map of the failing macros. A TAP reset
aborts a run that the TAP started, and a core reset aborts any run.

7 Power
=======

VDD and VSS bumps are each placed on a 50 um grid over the whole block, with
the VSS grid offset by 25 um in x and y, which gives 90 VDD and 70 VSS bumps
of 16 um over the 749.52 by 300.36 um die (specification, section 10.1).
Sign-off feeds each rail at points every 2 um along the M9 strap under each
pad (``signoff/sce_top_bumps.toml``, written by ``scripts/bump_sources.py``).
The chip's bump map must place bumps at
these positions, over the block's M8 and M9 meshes. The block's static IR
limits are counted from the bumps (specification, section 10.2), so any drop
in the package and bumps is the chip's.

8 Hand-off views
================

The views below are built from the checkout by ``make handoff``, which
writes them to ``build/handoff/``. None of them is kept in the repository.

==========  ===================================================================
view        contents
==========  ===================================================================
GDS         ``sce_top`` with the partition layout merged, and ``sce_part``
LEF         abstracts of ``sce_top`` and ``sce_part``
Liberty     timing models of ``sce_top`` and ``sce_part`` at the slow and fast
            corners
netlist     Verilog netlists of both levels after routing
SPEF        parasitics of both levels at each corner
SDC         constraints of both levels in the ``func``, ``shift`` and
            ``mbist`` modes
==========  ===================================================================
