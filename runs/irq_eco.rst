Metal-only ECO: hl_irq active low
=================================

The ECO turns ``hl_irq`` into an active-low pin on the routed core. It is run
by ``make irq-eco`` on ``build/flow/sgr_core/6_final.odb`` and leaves the frozen
RTL, the flow scripts and the core's build as they are. The patched RTL and
testbench live in ``build/eco``, the ECO's database, DEF, netlist and GDS in
``build/flow/sgr_core_eco``.

Change
------

The RTL patch keeps the register ``u_packet.hl_irq_reg`` and inverts its level
at the core's port, so the scan chain that leaves the register keeps the true
level. The bench patch reads the pin through an inverter and leaves every
check as it was. On the database the port is driven from the register through
a hold delay cell and a wire buffer, and the register also feeds the next scan
flop:

::

   irq eco: hl_irq comes from u_packet.hl_irq_reg through 2 buffers: hold17118 wire4681
   irq eco: the inverter takes net net4681 ahead of hold17118
   irq eco: spare spare_7_6_inverter (sg13g2_inv_1) at 68.46 um from the register
   irq eco: spare_7_6_inverter: A from spare_7_6_tie_low to net4681, Y drives irq_inverted
   irq eco: 0 cells added, moved or resized, 169004 cells in all
   irq eco: 0 antenna violations

The spare's input moves from its cluster's tie net to the register's output,
and its output (the new net ``irq_inverted``) drives the delay cell. The
script removes the wires of these three nets only and routes them again.

Routing
-------

The first trial routed with a plain ``detailed_route``, which took 47
minutes on four threads. Read back from the routed core, the router marked
264 spacing errors that the routing check of the core's sign-off had passed,
188 on Metal1 and 74 on Metal2, most between clock nets with their
non-default rule and the supply rails. Its third pass ripped up neighbouring
nets to clear them, and one of those (``fold_period_rd_addr[1]``) came back
with an antenna violation, which only a diode could mend:

::

   [INFO DRT-0199]   Number of violations = 264.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO ANT-0002] Found 1 net violations.
   Error: irq_polarity.tcl, 181 the rerouted nets break antenna rules

The script now stops the router after its first repair pass
(``-droute_end_iter 1``). The three nets are routed in the initial pass and
the first repair pass clears the six markers that they added. The router
still touched other wiring on the way: the frozen check counts 178 nets
rerouted, for 30 um more wire and 5 more vias in all, and no antenna
violation. The run took 41 minutes of routing, most of it in the two passes
over the whole die. Holding the other nets as special wiring in a scratch
session would keep them exactly, and was not tried.

==============================  ===============  ================
figure                          routed core      after the ECO
==============================  ===============  ================
cells                           169,004          169,004
nets rerouted (frozen check)                     178
wire length                     3,442,464 um     3,442,494 um
vias                            332,438          332,443
router markers (read back)      264              264
antenna violations              0                0
``hl_irq`` after reset          low              high
==============================  ===============  ================

Results
-------

``signoff run signoff/sgr_core_eco.toml --only
design,bench,gatesim,size,logic,timing,layout,decks,goals -j 4``, and
coverage and mutants in a run of their own, on the patched copy and the ECO's
database:

::

   PASS  frozen       7 of 7 items passed, 473 s
   PASS  equiv        6 of 6 items passed, 276 s
   PASS  rtl          6 of 6 items passed, 3447 s
   PASS  gatesim      24 of 24 items passed, 3429 s
   PASS  bench        17 of 17 items passed, 1867 s
   PASS  coverage     3 of 3 items passed, 177 s
   PASS  mutants      2 of 2 items passed, 1161 s
   PASS  antenna      1 of 1 items passed, 449 s
   PASS  routing      6 of 6 items passed, 2950 s
   PASS  drc          3 of 3 items passed, 3812 s
   PASS  lvs          11 of 11 items passed, 1785 s
   PASS  ir           2 of 2 items passed, 4195 s
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  slack        46 of 57 items passed, 2566 s
   FAIL  clocks       18 of 21 items passed, 3301 s
   FAIL  electrical   9 of 28 items passed, 2560 s

The frozen check holds ports, clock tree, placement, base layers, pins, pin
order and outline to the routed core, and the goals hold cells added,
removed, resized and moved at 0. Equivalence compares the ECO's netlist
with the patched RTL's synthesis, and gate simulation runs all twelve bench
runs on both. Coverage is 99.3% of lines and 99.1% of branches, and 26 of 30
and 15 of 20 mutants are caught, as on the frozen RTL.

Setup, hold, slew, capacitance and clock slew miss as on the routed core,
within 1 ps (setup -1.929 ns in the second butterfly's multiplier, hold -0.050 to
-0.065 ns at the code store's data inputs). The shift-mode output hold of
``hl_irq``, which missed by 0.009 ns on the routed core, now passes by
0.009 ns at the fast corner with the inverter's delay on the path. The
project's scan flush (four chains of 1,310 flops, 0 mismatches) and the
four-state reset check (``hl_irq`` 1 after reset) pass on the ECO's database.

The patched bench fails on the frozen RTL, in the first check after reset of
both runs tried (``hl_irq high after reset``), so it tells the two
polarities apart.

The verdict is SIGNOFF FAIL on slack, clocks and electrical, which the
routed core misses too. Lock, rebuilt, levels, faults and record were left
out of this run, since the working copy has no locked files beside it and the
run was not recorded. No whole run with ``--record`` has been made.

Whole run
---------

A whole run with ``--record`` on the same ECO database followed:

::

   PASS  frozen       7 of 7 items passed, 536 s
   PASS  gatesim      24 of 24 items passed, 3926 s
   PASS  mutants      2 of 2 items passed, 4635 s
   SIGNOFF OPEN sgr_core_eco (not signed off): 27 passed; open: slack, clocks, electrical

The open items are the routed core's own rows in ``signoff/pending``.
