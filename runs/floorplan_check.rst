Floorplan targets check
=======================

``scripts/check_floorplan.tcl`` holds the placed ``sgr_core`` to its
floorplan: utilisation, the northwest keep-out (no instance, no row, a routing
blockage on Metal1 to Metal5, no signal wiring), the side of every pin, macro
orientation (R0 or MX), placement and overlap, the supply pins of every
instance, both supply grids, and the routing layers of the pins and of the
flow's ``set_routing_layers``. CI runs it on ``4_place.odb``.

Its first run on a placed database failed on the supplies:

::

   PASS macros: 10 macros; faults: none
   FAIL supply_pins: 10314 supply pins off their net: place10871/VDD place10871/VSS place10870/VDD ...
   PASS grid_VDD: connected
   12 passed, 1 failed

Cause and fix
-------------

``check_power_grid`` passed, because the grid itself was whole, but the
buffers that ``repair_design`` adds during and after global placement had
their ``VDD`` and ``VSS`` pins on no net. ``flow/sgr_core/place.tcl`` now runs
``global_connect`` after legalisation, and the check passes with 0 supply pins
off their net.

=====================  ========  =======
check                  before    after
=====================  ========  =======
supply pins off net    10,314    0
checks failed          1 of 13   0 of 13
=====================  ========  =======

The utilisation band was first 50% to 56% and failed at 49.6% on a placed
design. A placed design has not yet had its clock tree and hold repair, so the
check now holds it between 45% and the final target of 53%.

Bad input
---------

A copy of the placed database with three faults planted by hand (code-store
macro 1 turned R180 and unfixed, one cell moved into the keep-out, that cell's
``VDD`` pin disconnected) fails as it should, with exit status 1:

::

   FAIL keepout_cells: 1 instances inside the 383.36 um square
   FAIL macros: 10 macros; faults: {u_code_store.u_sram1.u_macro is R180} {u_code_store.u_sram1.u_macro is PLACED}
   FAIL supply_pins: 1 supply pins off their net: _38665_/VDD
   FAIL grid_VSS: PSM-0069
   9 passed, 4 failed

Not checked yet: scan chains (not stitched before placement), signal wiring in
the keep-out (there is none before routing, so that check cannot fail yet).
