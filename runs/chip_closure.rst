Chip top: supply pads, metal fill over the block and hold in every mode
=======================================================================

The whole run ``signoff_chip_whole`` left three items open at ``sgr_chip``:
the static drop on ``VDD``, the metal density over the block, and hold at one
front-end input. This record covers their causes and fixes. Every run below
used the routed ``sgr_core`` of ``signoff_core_whole`` unchanged. Only the
chip was built again (``make chip``), together with the block's views.

Static drop
-----------

The drop was 0.664% on ``VDD`` (7.97 mV, limit 0.6%) and 0.47% on ``VSS``.
The TopMetal2 straps reach the block only from the east and west sides of
the ring, so those sides carry all of its current. The ring's voltage at the
end of the diode rows showed where it was lost:

=========================================  ===========  ===========
place on the ring                          VDD drop mV  VSS drop mV
=========================================  ===========  ===========
north side                                 1.0          0.9 to 1.8
south side, east to west                   0.3 to 5.7   0.5 to 2.1
east side, mid-height                      4.8 to 4.9   3.1 to 3.5
west side, mid-height                      5.1 to 5.2   3.1 to 3.3
=========================================  ===========  ===========

Every east and west supply pad sat near a corner. A 28 um TopMetal1 ring
line is about 1.4 ohm from corner to corner, and half of the block's 70 mA
flows along each of them. The core supply pads of the east and west sides
now sit at mid-height, and every signal pad keeps its order. The north and
south supply pads did not move.

===========  ====================  ====================
pad ring     VDD                   VSS
===========  ====================  ====================
before       0.664% (7.97 mV)      0.47% (5.67 mV)
after        0.387% (4.65 mV)      0.311% (3.73 mV)
===========  ====================  ====================

The worst point of both nets is at the middle of the block. Run ``so_ir``
used the 84.24 mW of the peak window, as before.

Hold at the pads
----------------

The old flow repaired hold once, in func, on placement estimates with a
margin of 0.1 ns. Legalising moved its buffers up to 529 um from the pads, so
sign-off found ``fe_i[1]`` 0.042 to 0.071 ns short in func and bist. The
block's views carried no scan arc either. Flat timing (``make
flat-timing``) showed every input short in shift, by up to 2.54 ns at the
slow corner, because the inputs' budgets start at the pads while the block's
tree is about 3.3 ns deep:

::

   scan_in[2] (in)                                    0.22
   u_pad_scan_in_2/p2c (sg13g2_IOPadIn)               0.56
   u_core/u_sample_store.bist_dout[193]_reg/SCD       0.77   data arrival
   u_core/u_sample_store.bist_dout[193]_reg/CLK       3.72
   library hold time                                 -0.46
                                                     -2.54   slack (VIOLATED)

``flow/sgr_core/views.tcl`` now writes shift views beside the func views, one
session for each corner and mode. The chip repairs hold in its own step
(``flow/sgr_chip/hold.tcl``), once with the func views and ``func.sdc`` and
once with the shift views and ``shift.sdc``. ``bist.sdc`` is ``func.sdc`` at
this level. Each session times on global-route parasitics, and the buffers
now move at most 42 um when legalised. The margin is 0.2 ns in func. It is
1.0 ns in shift, because the shift views read the scan inputs' hold about
0.7 ns short of flat timing. Part of the gap is the clock pad's 0.8 ns edge
at the block's first tree buffer, which the views do not model.

======================================  ===============  ==============
figure                                  before           after
======================================  ===============  ==============
hold buffers at the top                 13               109 (16 + 93)
sign-off hold, func and bist, slow      -0.042 ns        +3.269 ns
sign-off hold, func and bist, typical   -0.071 ns        +1.848 ns
sign-off hold, func and bist, fast      -0.069 ns        +1.120 ns
sign-off setup, func, slow              +1.039 ns        +1.029 ns
flat hold, shift, slow                  -2.541 ns        -0.081 ns
flat hold, shift, fast                  -1.201 ns        -0.084 ns
flat hold from the inputs, shift        -2.541 ns        +0.45 ns (fast)
sign-off setup at ``hl_rx_data``, slow  +8.539 ns        +4.727 ns
======================================  ===============  ==============

The flat hold misses that remain lie inside ``sgr_core``, between its own
registers and at an SRAM data input, and are the block's open hold items.
Chip sign-off still reads shift hold from the func views, which have no scan
arc, so only flat timing judges the scan inputs.

Metal density over the block
----------------------------

The kit's fill step places its pattern on a fixed grid. Between the block's
routes it found little room, so Metal2 to Metal5 stayed under 25% in 21
windows of 800 x 800 um over the core (``M2Fil.h`` 9, ``M3Fil.h`` 6,
``M4Fil.h`` 4, ``M5Fil.h`` 2). ``finish.py`` now adds a fill of its own over
the block after the kit's (step ``metal``, one process for each layer). It
works in windows of 100 um and keeps each layer 0.42 um off all of its drawn,
pin, slit, no-fill and kit fill shapes and 1.0 um off TRANS. Tiles of 5 x 5 um
down to 1 x 1 um are placed where they fit, largest first, bars before small
squares. On Metal2 to Metal4 the fill stays off the SRAM macros, whose
bit-cell views are empty in the kit's GDS. The fill goes into the top cell
like the kit's.

======  ===========  ===============  =======================
layer   fill boxes   area mm2         share of the block area
======  ===========  ===============  =======================
Metal2  118,459      0.455            10.3%
Metal3  183,929      0.656            14.8%
Metal4  241,473      0.887            20.0%
Metal5  337,821      1.316            29.7%
======  ===========  ===============  =======================

Run ``so_drc`` (62 minutes on 4 jobs) found no window under 25% and no other
marker that counts. The only Metal2 spacing marker (``M2.b``, 5 nm, at
2,183.6, 1,876.5 um) lies inside ``sgr_core`` and was in the earlier run
too. The kit's whole-die densities are now:

=========  ========  ===========  ========
layer      before    after        limits
=========  ========  ===========  ========
Metal1     47.62%    47.62%       35 to 60
Metal2     37.35%    42.43%       35 to 60
Metal3     43.96%    51.30%       35 to 60
Metal4     45.74%    55.77%       35 to 60
Metal5     44.18%    59.06%       35 to 60
TopMetal1  44.49%    44.49%       25 to 70
TopMetal2  46.64%    46.65%       25 to 70
=========  ========  ===========  ========

Metal5 is within 1% of its maximum. A lighter Metal5 fill, without the small
tiles, would leave more room, and it needs another DRC run.

Runs and what was not run
-------------------------

``so_timing``, ``so_ir``, ``so_drc``, ``so_lvs`` (pass), ``so_layout``
(placement, macros, grid, routing, antenna, equiv, structure and crossings,
all pass) and ``so_gatesim`` (pass) each ran with ``--only`` on the same
database and GDS. ``make flat-timing`` ran on the ``so_timing`` netlist and
parasitics of the chip and on those of ``signoff_core_whole`` for the block.
Power was not simulated for these runs, since the block is unchanged and the
top added only delay cells; the whole run below simulated it again.

Whole run
---------

A whole run with ``--record`` (``signoff_chip_closure``) followed, on the
same chip build and the routed core of ``signoff_core_whole``:

::

   PASS  ir           2 of 2 items passed, 854 s
   PASS  lvs          24 of 24 items passed, 1123 s
   PASS  drc          3 of 3 items passed, 3834 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN sgr_chip (not signed off): 29 passed; open: levels

Setup is +1.029 ns (``hl_irq`` at slow), hold +1.120 ns (fast), power
90.48 mW, and the drop 0.387% on ``VDD`` and 0.311% on ``VSS``. The only open
item is ``levels``, because the core's own run is open.
