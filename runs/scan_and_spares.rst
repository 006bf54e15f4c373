Scan chains and spare clusters
==============================

Every flop of ``sgr_core`` is swapped for ``sg13g2_sdfrbpq_1`` (scan flop with
reset) by ``scan_replace`` in ``flow/sgr_core/floorplan.tcl``, ahead of the
power grid. ``flow/sgr_core/scan.tcl`` stitches the chains right after global
placement:

* Each flop's clock is traced back through clock gates and buffers to its
  port or clock mux, which gives three trees (front end, core, link).
* Within a tree the flops are ordered along 40 um bands of the core,
  alternating direction, and the trees follow each other from west to east.
* A synchroniser's first stage is kept together with the flop that its
  ``Q`` drives, so that it shifts into its own second stage and never ends a
  chain.
* The order is cut into four chains of equal length, ``scan_in[i]`` to
  ``scan_out[i]``, with a buffer beside the last flop driving the port.

``flow/sgr_core/spares.tcl`` then adds one spare cluster at the centre of each
200 um square of the core (12 x 10 squares, 120 clusters): two scan flops, a
NAND, a NOR, an inverter and a mux, with their own tie cells. A cluster whose
square lies on a macro or the keep-out goes to the nearest row. The flops stay
on ``clk`` so that they are timed and the tree builder can move them; the
gates are ``dont_touch``.

::

   scan: 130 units clocked from u_fe_clock_mux.u_cell
   scan: 5003 units clocked from clk
   scan: 85 units clocked from u_hl_clock_mux.u_cell
   scan: chain 0 has 1310 flops, from u_capture_fe.word\[58\]_reg to u_fft.result_data\[62\]_reg
   ...
   spares: 120 clusters on a 12 x 10 grid of 200 um squares

First run of the checks
-----------------------

``scripts/check_floorplan.tcl`` now also follows each chain from its
``scan_in`` pin through buffers to its ``scan_out`` pin. Its first run on the
placed database failed twice:

::

   FAIL supply_pins: 1440 supply pins off their net: spare_0_0_nand/VDD spare_0_0_nand/VSS ...
   FAIL scan_chains: lengths 1310 1310 1310 1310, 0 flops on no chain; faults: {chain 0 ends at {{scan_out[0]}} ...

The first is a real fault. ``global_connect`` passes over ``dont_touch``
instances, so the spare gates (120 x 6 x 2 pins) had no supplies.
``spares.tcl`` now joins their supply pins itself. The second was a fault of
the check, which compared a one-element list with the port name; it now
compares the name. After both fixes all 15 checks pass on the placed
database.

``scripts/check_spares.tcl`` holds the final database to the spare and decap
targets. On the placed database, which has no decap yet, it fails as it must:

::

   PASS spare_cells: 120 complete clusters of 120
   PASS spare_count: 120 clusters for 4.37 mm2 of core, at least 110
   PASS spare_spread: 120 squares, without a cluster nearby: none
   FAIL decap_area: 0 um2 of decap, 0.0% of 709002 um2 of cells
   FAIL decap_gaps: 0 fill cells of four or eight sites where decap fits
   3 passed, 2 failed

Its first version measured the reach of a square from an initial value of
200 um instead of none, so every square on a macro failed (12 of 120); that
was fixed before the run above.
