First routed chip top
=====================

``sgr_chip`` is built around an abstract of ``sgr_core`` by ``make chip``
(``flow/sgr_chip/chip.mk``). The runs below used the views that the placed
block gave (``build/flow/sgr_core/views``), first of the 2,309.76 x 1,916.46 um
outline and last of the 2,509.92 x 1,765.26 um one, so their timing figures
are estimates until the routed block's views replace them. The outline
follows the block's LEF, and the last run needed no change to the scripts.

.. image:: images/sgr_chip_routed.png

Outline
-------

Each side adds, from the block outward, a band of rows for the antenna
diodes, the core ring, the pads and the bond pads inside the seal ring.

=========================================  ==========  ===========
item, each side                            across      up
=========================================  ==========  ===========
``sgr_core``, whole                        2,509.92    1,765.26
rows beside the block                      20.16       18.90
core ring and its gap to the pads          90          90
pads (sg13g2 I/O cells)                    180         180
bond pads and seal ring                    140         140
die, rounded up to whole microns           3,371       2,624
=========================================  ==========  ===========

The pads are spread evenly along the rows of the core area in the order of
``flow/sgr_chip/pads.tcl``, with an I/O filler between every two pads, so no
supply pad abuts another pad. ``floorplan.tcl`` stops if a side cannot take
its pads with a filler between them (it did with 25 pads on the east side).

=====  ====  =========  =========  =======================
side   pads  length um  pitch um   filler between pads um
=====  ====  =========  =========  =======================
north     6   2,550.24        425                      345
east     22   1,803.06         81                        1
south    14   2,550.24        182                      102
west     10   1,803.06        180                      100
=====  ====  =========  =========  =======================

The east side binds: its 22 pads need 1,782 um at the least pitch of 81 um,
and the new outline leaves it 21 um more than that (the first outline left
172 um, at a pitch of 88 um).

Power grid
----------

The ring has VDD outside VSS, 5 um from the rows, two lines of 28 um on
TopMetal2 across and TopMetal1 up. TopMetal2 straps (10 um, 50 um pitch)
cross the block and join its TopMetal1 supply pins through a macro grid with
only ``add_pdn_connect``. The straps meet only the east and west sides of the
ring, so those sides carry the block's whole current. A hand estimate gave
about 6 mV along the east side at 100 mW, against 7.2 mV (0.6% of 1.2 V) for
the whole top, and the east and west lines were widened to 60 um for a while.
The kit's extra rules then failed them: metal wider than 30 um needs slits
(``Slt.c.TM1``, 7 items, the 60 um lines and the 70 um pad straps;
``Slt.c.TM2``, 9 items, the pad straps). Every line and strap is now 28 um at
most, each pad has two straps side by side, and the drop is left to the
measured figure, which awaits the block's power run.

``pdngen -connect_to_pads`` joins the ring to every
pad on the net, since the I/O cells all carry the core supply bus, and it
could not reach the VDD pads, whose TopMetal2 pin lies clear of the pad's
edges. ``pdn.tcl`` therefore draws one strap from each of the six VDD and six
VSS pads (VDD from its TopMetal2 pin, VSS from its TopMetal1 pin) with
TopVia2 arrays where a strap changes layer, and keeps pdngen's TopMetal2
straps 5 um clear of them.

With the pads first spread over the whole side, the east and west supply
straps crossed the ring's corners and pdngen dropped the north and part of
the south ring. Keeping the pads within the rows' length cured that.

Antenna diodes and routing
--------------------------

The block's abstract shows no gate, so ``check_antennas`` had nothing to
judge (signoff: "no cell's LEF has an ANTENNAGATEAREA"). The top now reads a
copy of the abstract with each input's gate area and each output's diffusion
area taken from the block's database, and places an ``sg13g2_antennanp``
beside each of the block's 32 signal pins. ``repair_antennas`` after the first
detailed route adds diodes where the routed topology still breaks a ratio.

================================  =======  =======  =======
run                               first    second   third
================================  =======  =======  =======
wire length (um)                  53,028   83,231   18,979
global-route wire length (um)     53,755   84,499   19,548
router violations at the end      0        0        0
antenna violations                0 (*)    0        0
================================  =======  =======  =======

(*) nothing was judged in the first run. In the first two runs the diodes of
the block's east pins went to its west side, since a pin's centre lies inside
the outline, and their nets ran around the block. A diode now goes to the
edge nearest its pin. Rows beside the east and west edges are kept only just
above and below the pins, so that the rails' vias up to the ring do not stand
where the runs from the pads cross the ring.

Sign-off of the routed top
--------------------------

``signoff run signoff/sgr_chip.toml --early build/flow/sgr_chip/4_place.odb``
gave SIGNOFF PARTIAL with lock, exceptions, constrained and sdc passed. The
layout and timing groups on the routed top (``--only
timing,placement,macros,grid,routing,antenna``) gave:

::

   PASS  placement    3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         11 of 11 items passed
   PASS  macros       7 of 7 items passed
   FAIL  slack        24 of 30 items passed
           fail hold/func/slow_1p08V_125C: -0.057264 ns (at least 0), hl_rx_data[3] to u_core/hl_rx_data[3]
   FAIL  electrical   10 of 28 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_clk/p2c 1661 fF (at most 511.9)
   FAIL  constrained  23 of 26 items passed
           fail clock/func: 1 register clock pins have no clock: u_core/hl_tx_clk

Setup slack is +0.54 ns at the slow corner (+0.51 ns with the wider ring,
hold -0.039 ns, the same items failing). The clock pin's 1.6 pF is the
placed block's, before its clock tree. The missing clock on
``u_core/hl_tx_clk`` comes from the block's timing model, which has no arc from
``hl_rx_clk`` to ``hl_tx_clk``, and the input hold miss needs margin inside the
block; both are with the block's owner.

The scan outputs drive the same 10 pF as the link outputs, so their pad pins
are listed under ``[[timing.macro_pin]]`` too. In the functional mode they
are bounded by the shift mode's 25 ns budget, since nobody samples them there.

With the block's placed views of the new outline the same groups pass but for
two items: ``electrical`` (the clock pin's 1.67 pF before the block's tree) and
``constrained`` (``u_core/hl_tx_clk``); setup slack +0.57 ns, hold +0.028 ns.

Trial DRC
---------

``signoff run ... --only drc`` ran on a trial GDS, with the placed block's
database streamed in place of its routed GDS (``-D block_gds=``, build folder
``build/flow/sgr_chip/trial``), to find faults of the top before the block is
routed. Besides the slits above, it found:

* ``AFil.c1`` (320) and ``GFil.d`` (5): the top's Activ and GatPoly fill ran
  into the seal ring, because the mask that the kit's filler worked on held
  only the seal ring's EdgeSeal. It now holds every shape of the top cell.
* ``NW.b`` (10 outside the block): gaps between the antenna diodes. The rows
  are now filled with ``sg13g2_fill_*`` after routing.
* ``pSD.b`` (29), ``NW.b`` (2,418), ``AFil.g``, ``AFil.g2``, ``GFil.g`` and
  ``M1Fil.h``: inside the block or its windows (no fill cells and no Activ or
  GatPoly fill in a placed block), left to the block's own GDS.

Not run yet: power, ir, lvs and the whole run, which need the routed block's
GDS, views and sign-off run.
