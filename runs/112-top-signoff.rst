.. ======================================================================
.. 112-top-signoff.rst
.. Sign-off run on the final top, and the own checks of this round
.. ======================================================================

================================================================
Run 112: sign-off of the final top, and the project's own checks
================================================================

1 What was run
==============

``signoff run signoff/sce_top.toml -j 10 --record`` with the configuration
of commit 59cc06f, on the top of run 110 with the mesh straps of
``make top-eco`` (``top_variant = "eco"``) and the partition's routed base
of run 018 (``part_variant = "base"``). A first start at commit f0db8ea
stopped equiv with a configuration error (a partition pin pattern under
``[[inserted]] ports``) and was restarted. The partition's whole run was
repeated on the same database with the revised pending list (SIGNOFF
OPEN: 25 checks pass; slack, clocks and electrical open; record passes).

2 Results
=========

============  =======  ===================================================
check         result   figure or cause
============  =======  ===================================================
lock, design  pass
placement,    pass
size,
structure,
grid
crossings     pass     11 of 11 items, with the [[crossing]] entries
equiv         fail     15 of 2,360 partition inputs differ from the
                       synthesised netlist, all stitched ``scan_in`` pins
parasitics,   pass
corners,
macros
electrical    fail     slew: 125 pins at SS (worst 382.4 ps, limit 320),
                       60 at TT, 76 at FF, in every mode
slack         fail     setup -40.4 ps at SS in func and mbist, 30 of
                       14,988 endpoints (``u_dma/write_left`` to
                       ``u_dma/write_burst_address``); hold -10.5 ps at FF
                       in every mode, 80 of 14,841 endpoints (row-station
                       reduce chains)
power         pass     348.1 mW with the partitions at 42.3 mW each
bench         pass     17 of 17 items
gatesim       pass     24 of 24 items
coverage      pass
routing       pass
clocks        fail     clock-pin slew 72.1 ps at TT against 60 ps, one of
                       6,378 pins (``g_row[2].u_row_station/st_credit[1]``)
exceptions,   pass
constrained,
sdc
ir            open     7.176% VDD, 8.986% VSS (``tool:`` row; the stand-in
                       reads 1.425% and 1.412%, section 3)
lvs           pass
rtl           open     1,161 of 6,324 registers unproved by name pairing,
                       27 partition inputs differ
mutants       pass
drc           fail     M4.W.3: 3,853 markers in the 465 of 2,325 windows
                       drawn, all 60 sampled on the M4 enclosure of the
                       stacked via ``VIA_VIA45_5_1_58_58``, first taken for
                       the top grid's M2-to-M5 via; it is the partition's
                       SRAM grid via, which lands on the SRAMs' M4 supply
                       bars (corrected after run
                       112, see run 113 and ``make check-drc-top``)
levels        open     the partition's run ends OPEN, not PASS
============  =======  ===================================================

The run ended SIGNOFF FAIL after 46 min 25 s on 10 threads (21 passed;
failed: equiv, drc, slack, clocks, electrical; open: rtl, ir, levels), and
wrote its figures to ``runs/signoff.csv``. The new misses (drc, clock-pin
slew, the equivalence of the stitched ``scan_in`` pins) have pending rows
since; the level check waits for a partition PASS.

3 Own checks
============

Run on the final databases and netlists of both levels, one by one:

==================  =====================================================
check               result
==================  =====================================================
check-vt            PASS: SLVT 18.12% of 46,408 partition cells, 23.08%
                    of 33,834 top cells
check-floorplan     PASS: 51.6%, 5.00:1, 819 pins on the west edge, four
                    chains of 1,284 to 1,285 flops
check-scan          PASS: 4 partition chains (131 s) and 16 top chains
                    through the partitions (184 s) flushed
check-bist          PASS: clean run MBIST_FAIL 0, stuck and coupling
                    faults 0x00008000 (11 min 16 s)
check-xprop         FAIL: the whole-top RTL run did not compile in 600 s;
                    the other four runs pass
check-ir-top        PASS: VDD 1.425%, VSS 1.412% at workload power (limit
                    1.6%), 1.781% and 1.765% at 1.25 times
check-ir            PASS: partition 0.880% VDD, 0.836% VSS at 1.25 times
                    (limit 1.0%), top 1.781% and 1.765% from the stand-in
                    maps (limit 2.0%), sums 2.661% and 2.600% (limit 3.0%)
check-flat          FAIL (894 s, three sessions at a time): setup -40 ps at
                    SS in func and mbist (27 endpoints), hold -11 ps at FF
                    in every mode (103 in func and mbist, 95 in shift), the
                    top's own misses; paths across the partition pins meet
                    (setup +216 ps, hold +2 ps at FF)
==================  =====================================================

4 Pending list
==============

With the rows added after the run, ``signoff run signoff/sce_top.toml
--only slack,clocks,electrical,equiv,levels,ir,rtl -j 12`` on the same
databases found every one of those checks OPEN, with nothing failing
outside a row, and ``--only drc -j 14`` (31 min 44 s) found drc OPEN
under its row. The whole run has not been repeated with the list.
