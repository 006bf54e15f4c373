Whole sign-off runs of sgr_core and sgr_chip
============================================

Both levels were built from the frozen RTL to GDS (``make route gds views
chip``) and signed off whole with ``--record``, first ``sgr_core`` and then
``sgr_chip`` (``make signoff-core``, ``make chip-signoff``). Each run's
figures are in ``runs/signoff.csv``, and every failing item is listed with its
figure in ``signoff/pending``.

sgr_core
--------

Run ``signoff_core_whole``, 37 minutes on 10 jobs:

::

   PASS  drc          3 of 3 items passed, 1787 s
   PASS  lvs          11 of 11 items passed, 1738 s
   PASS  routing      6 of 6 items passed, 2226 s
   PASS  gatesim      24 of 24 items passed, 820 s
   PASS  power        5 of 5 items passed, 1295 s
   PASS  ir           2 of 2 items passed, 1989 s
   OPEN  slack        45 of 57 items passed, 354 s
   OPEN  clocks       18 of 21 items passed, 574 s
   OPEN  electrical   9 of 28 items passed, 344 s
   SIGNOFF OPEN sgr_core (not signed off): 26 passed; open: slack, clocks, electrical

Setup misses by 1.929 ns at the slow corner in func and bist, on 35
endpoints (TNS -24.85 ns), all in the second butterfly's multiplier:

::

   fail setup/func/slow_1p08V_125C: -1.9292 ns (at least 0),
        u_fft.u_butterfly1.factor_im[12]_reg/Q to u_fft.u_butterfly1.u_multiplier.partial[76]_reg/D

The multiplier's operand registers sit in the control band and its partial
products in the transform channel (``global_route_clock_gates.rst``). Its
nets cross the bank row, and the slew (115 pins at slow, worst 4.21 ns
against 2.51 ns) and capacitance misses (33 pins, worst 437 fF against 300 fF)
are mostly on the same nets. Hold misses by 0.050 to 0.065 ns in every mode
on at most six SRAM data inputs behind the link's receive register, and
``hl_irq`` misses its shift-mode output hold by 0.009 ns at the fast corner.
Clock slew is 484 ps at the typical corner on 18 leaf pins, the worst at a
spare flop. The typical corner has +2.35 ns of setup and the fast corner
+4.79 ns.

Power on the peak window (16.258 to 16.356 ms of the workload, which runs the
front end at its own 488.28 ns) is 84.24 mW at the typical corner, of which
36.05 mW is in the macros and 19.19 mW in the clock network. The static drop
fed over the block's TopMetal1 pins is 0.098% on VDD and 0.066% on VSS
against the core's share of 1.0%, so 0.12% at 1.25 times peak power.

The first whole run of this database (without ``--record``) failed power and
IR, because the workload ran the front end at 60 ns, faster than the 488.28
ns that the func mode signs off. The bench now takes ``+fe_period_ns`` and
the power workload passes 488.28.

Project checks on the same database (``make core-checks``): four chains of
1,310 flops flushed with 0 mismatches (``scripts/scan_flush``, after its trace
learned to end on a scan-out net that a repair buffer drives),
``scripts/reset_xcheck`` passes on the RTL and the netlist, and
``scripts/check_spares.tcl`` passes 5 of 5 (117 clusters, decap 148.2% of
828,970 um2 of cells).

==========================  ==================  ==================
figure                      first routed run    whole run
==========================  ==================  ==================
setup WNS, slow (ns)        -1.498              -1.929
setup TNS, slow (ns)        -23.07              -24.85
worst hold (ns)             -0.240              -0.065
slew pins over at slow      232                 115
clock slew, typical (ps)    406                 484
DRC, LVS                    not run             pass
power (mW), IR (%)          not run             84.24, 0.098
==========================  ==================  ==================

The repair stage on extracted parasitics (``make eco``, not yet on the path
to the final database) was tried on this database. It read -1.438 ns on its
own extraction, and its repair reached +0.031 ns with 313 buffers, 146
resizes and 114 hold buffers, touching 1,585 cells and 2,633 nets. Its first
attempt stopped in legalisation on one wire buffer over a macro (DPL-0036),
now legalised with a wider reach. The second attempt was stopped after 66
minutes in the incremental global route that follows the repair, which had
printed nothing but disabled non-default rules on clock nets to relieve
congestion (GRT-0273). On a database read from disk the incremental router
has no routes of its own to start from, so the stage needs another way to
route the changed nets before it can join the flow.

sgr_chip
--------

The top was built on the routed core's views: the abstract and one timing
model per corner, each written in a session of its own. The models now carry
combinational arcs to ``hl_tx_clk``, from ``hl_rx_clk`` with ``test_mode``
low and from ``clk`` with it high, so the forwarded clock at the chip port
has the block's insertion delay. Pads, core ring, TopMetal2 straps, antenna
diodes at the block pins, routing with no violation, the seal ring, the kit's
metal fill and an own tiled Activ and GatPoly fill (57,936 shapes) follow as
before.

The first run on these views failed input hold at the block's front-end
pins, by up to 0.90 ns at the slow corner on four of nine endpoints, because
the views carry the block's clock insertion while the pins' locked budgets
start at the pin. The top now repairs hold on those paths before routing (13
delay cells), which left one endpoint:

::

   fail hold/func/fast_1p32V_m40C: -0.068677 ns (at least 0), fe_i[1] to u_core/fe_i[1];
        1 of 9 endpoints miss

A run that budgeted the shift-mode inputs against the tree's mean arrival
failed ``lock``, since the locked budgets may not be moved, so those stay at
the pin, and the shift-mode paths through the block are judged only by flat
timing.

Run ``signoff_chip_whole``:

::

   PASS  lvs          24 of 24 items passed, 726 s
         note: black boxes, not checked inside: sgr_core (passed in .../sgr_core/report.json)
   PASS  power        5 of 5 items passed, 519 s
         note: each sgr_core counts with the 84.24 mW of its own run
   FAIL  ir           1 of 2 items passed, 724 s
         fail drop/VDD: 0.664 % (at most 0.6), 7.97 mV at u_core (1695.36, 1313.58)
   OPEN  slack        (one front-end input hold miss, above)
   OPEN  levels       0 of 1 items passed, 0 s
         fail sgr_core: build/signoff/sgr_core/report.json says OPEN
   PASS  electrical, clocks, routing, antenna, grid, gatesim, bench, mutants

IR misses the top's share of 0.6% by 0.064 points on VDD. No VDD pad lies
near the south-west quarter of the ring. A hand-built resistor model of the
ring and straps (not kept in the repository) put the drop at 0.64%, and at
0.42% with the west and south VDD pads moved to the middle of their sides,
which is the next change to the pad ring. With both levels'
drops added (0.098% + 0.664%) and scaled to 1.25 times peak power, the total
is 0.95%, inside the 2% of the statement of work.

DRC fails on metal density in windows of 800 x 800 um over the core:

::

   FAIL  drc          3 of 7 items passed, 3190 s
         fail rule/M2Fil.h: 9 of 'M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any
              800.0 x 800.0 um2 chip area [%]: 25.00' at (1600.00, 1200.00) in sgr_chip ...
         fail rule/M3Fil.h: 6 of ...    fail rule/M4Fil.h: 4 of ...    fail rule/M5Fil.h: 2 of ...
         note: black boxes, not checked inside: sgr_core (passed in .../sgr_core/report.json)
         note: not counted: 699 markers inside black boxes, where a bond pad meets its I/O cell

The kit's metal fill goes only where the top cell's own shapes leave room,
so it stays off the block, and the block's Metal2 to Metal5 over its macros,
keep-out and control band fall under 25% in those windows. The fill must
reach into the block's free area, which needs the block's own fill (or a
fill at the top that reads the block's shapes). The kit's extra rules ran
at the top, which has only 130 cells of its own, and found 1,126
minimum-area markers (M2.d to M5.d) and one M2.b marker inside the core's
layout, which sign-off does not count there because the core passed its own
run. The core's own run leaves the extra rules out above 10,000 cells, so
those markers are not judged anywhere yet.

::

   SIGNOFF FAIL sgr_chip (not signed off): 26 passed; failed: ir, drc; open: slack, levels

The run read ``signoff/pending`` when it started, before the IR and DRC rows
were written, so its verdict is FAIL. Both now stand in ``signoff/pending``
with their figures.

Flat timing
-----------

``make flat-timing`` reads both levels' final netlists and parasitics from
these runs. Its first pass failed on 1,259 drivers without parasitics, which
were the 32 nets between a chip port and its pad (joined by abutment) and
1,227 outputs that drive nothing (spare cells and the tree's dummy loads).
The script now counts those apart and still fails on any other driver
without parasitics. The timing itself fails:

::

   flat_timing: func slow FAIL: setup -2.103 ns, hold -0.081 ns
   flat_timing: func fast FAIL: setup 4.702 ns, hold -0.084 ns
   flat_timing: shift slow FAIL: setup 12.470 ns, hold -2.541 ns
   flat_timing: shift fast FAIL: setup 19.597 ns, hold -1.201 ns

In shift the misses are at the first flop of each chain
(``u_sample_store.bist_dout[193]_reg/SCD`` and two more): the scan inputs'
locked budgets start at the pin, the block's tree delays the capture by about
3.3 ns, and the top's hold repair reads only the func constraints. The
block's own shift budget counts from its tree's mean arrival and so cannot
see this. Delay on the scan inputs at the top, repaired in a shift-mode pass,
is the fix.
