Adders mapped as ripple chains
==============================

The floorplan was first developed on a stand-in for ``sgr_core`` with the real
ports, clock muxes, reset synchronisers and the ten macros, and with 64-bit
add-and-rotate lanes around each macro. Its first placement missed the core
clock by almost 10 ns on a single adder:

::

   Startpoint: u_sample_store.u_lane2.captured[33]_reg
   Endpoint: u_sample_store.u_lane2.mixed[63]_reg
      0.16   17.21 ^ _09767_/Y (sg13g2_nand3_1)
      0.23   17.44 v _09770_/Y (sg13g2_nand3_1)
     17.90   data arrival time
     -9.65   slack (VIOLATED)

Cause
-----

The path is two ``nand3`` stages per bit, a ripple carry. Yosys's ``synth``
ends its ``fine`` step with a generic ABC pass, which restructures the
Brent-Kung carry tree from ``techmap`` into a chain before the Liberty mapping
sees it. On a 64-bit adder alone, ``ltp -noff`` gives a depth of 126 after
``synth`` and 22 after a plain ``techmap``.

Fix
---

``flow/synth.tcl`` runs ``synth -noabc``, so the only ABC pass is the one on
the slow Liberty with ``flow/abc.script``.

=====================  =======  =========
stand-in               before   after
=====================  =======  =========
placed WNS (ns)        -9.65    +0.84
placed TNS (ns)        -527.5   0.0
cells                  7,434    8,505
=====================  =======  =========

Both runs are with placement parasitics and ideal clocks at the slow corner,
5% derates and 250 ps of setup uncertainty.
