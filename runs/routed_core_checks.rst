Project checks on the routed sgr_core
=====================================

The project's own scripts were run on the routed database of
``detailed_route.rst`` (``build/flow/sgr_core/6_final.odb``, routed with 0
violations and 0 antenna violations), copied aside before the next build.

::

   scripts/scan_flush 6_final.odb
     chain 0..3: 1,310 flops each, 0 mismatches, walking one on time
     SCAN FLUSH PASS
   scripts/reset_xcheck -top sgr_core 6_final.odb
     RESET XCHECK PASS
   openroad scripts/check_spares.tcl (IN=6_final.odb)
     PASS spare_cells: 117 complete clusters of 117
     PASS spare_count: 117 clusters for 4.38 mm2 of core, at least 110
     PASS spare_spread: 117 squares, without a cluster nearby: none
     PASS decap_area: 1223114 um2 of decap, 146.7% of 833552 um2 of cells
     PASS decap_gaps: 0 fill cells of four or eight sites where decap fits
   openroad scripts/check_floorplan.tcl (IN=6_final.odb)
     FAIL utilisation: 53.3% of the core, placed
     PASS keepout_cells: 0 instances inside the 416.72 um square
     PASS keepout_rows: 0 rows inside it
     PASS keepout_wiring: routing blockage over it on Metal1 Metal2 Metal3 Metal4 Metal5
     Error: check_floorplan.tcl, 79 invalid command name "_e0153b9570550000_p_std__optionalT_odb__Rect_t"

``check_floorplan.tcl`` is written for the placed database that CI checks.
Its utilisation bar (45 to 53%) is the placement stage's, so the routed
figure of 53.3%, after the clock tree, repair, spares and antenna diodes, is
reported as a failure there although it is the specification's 53% within
rounding. The script then stops on an odb call that a routed database
answers differently, so its later checks (pin sides, macro orientation,
chains, layers) were not run on this database.

The first ``signoff run signoff/sgr_core.toml`` on this database stopped in
every check that reads the final netlist:

::

   ERROR rtl  ... final.v:161197: ERROR: Cannot add cell `\spare_0_0_high' because a
   signal with the same name was already created at final.v:39446

The spare clusters' tie cells had the names of the nets they drive, which a
Verilog netlist cannot hold. ``flow/sgr_core/spares.tcl`` now names them
apart; the rebuild from placement that this takes had not reached detailed
routing when this record was written, so no whole sign-off run of
``sgr_core`` exists yet.
