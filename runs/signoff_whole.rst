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
to the final database) was tried on this database: its repair reached +0.031
ns of setup on its own extraction with 313 buffers, 146 resizes and 114 hold
buffers, before its incremental routing. Sign-off reads the slow corner with
1.12 times the extracted capacitance, so the margin it leaves is not yet
known.
