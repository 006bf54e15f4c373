Detailed route of sgr_core
==========================

``flow/sgr_core/route.tcl`` fills every row gap with decap (``decap_8``,
``decap_4``) and the odd remainder with ``fill_2`` and ``fill_1`` before
routing, routes on Metal2 to Metal5 from the repaired global route
(``global_route_repair.rst``), and then repairs antennas with
``sg13g2_antennanp`` diodes.

The first detailed route took 31 minutes on 7 threads and ended clean:

::

   [INFO DRT-0199]   Number of violations = 16047.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 4322.      (iteration 1)
   [INFO DRT-0199]   Number of violations = 3631.      (iteration 2)
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 03:31:16, elapsed time = 00:31:21, memory = 3780.39 (MB)
   [INFO ANT-0002] Found 269 net violations.
   [INFO ANT-0001] Found 312 pin violations.

Antenna rounds
--------------

The diodes need free sites, and the rows were full, so each antenna round
removes the fillers, inserts the diodes and fills the rows again. The router
then saw 123,753 changed filler instances and routed most of the block again
from its first iteration (8,865 violations), where the repair itself changes
only 269 nets. A round therefore costs almost as much as the first route.
Antenna diodes belong ahead of the fill: a repair on the global route (before
the fill in this script) would leave the detailed router only the residue.

Result and what is unchecked
----------------------------

The third antenna round ended with no antenna violation and no router
violation; ``6_final.odb``, ``6_final.def`` and ``6_final.gds`` were written.
``scripts/check_spares.tcl`` passes on it: 117 clusters (13 x 9 squares of
the wider core), 1,223,114 um2 of decap against 833,552 um2 of cells, and no
fill cell of four or eight sites.

The first sign-off run stopped at the netlist: the spare tie nets were named
like the spare tie cells (``spare_0_0_high``), which Verilog does not allow.
``flow/sgr_core/spares.tcl`` now names the nets ``*_tie_low`` and
``*_tie_high``, and the same rename was applied to the routed database (234
nets), which was then streamed again. The rebuild from placement that the
script change starts has not been carried through detailed route, so
``make`` will route again before it trusts ``6_final.odb``. Not run on the
routed database: sign-off, timing with extracted parasitics, and the
keep-out wiring check of ``scripts/check_floorplan.tcl``, which reads wire
boxes in a way that fails on a routed database.
