Global route: the wall of SRAMs
===============================

The first global route of ``sgr_core`` on the plan's outline (2,300 x 1,901 um)
did not converge. With the layer adjustments of ``flow/sgr_core/grt.tcl``
(0.65 on Metal2, 0.5 on Metal3, 0.15 above) it was still in its extra
iterations after 18 of 100, at 15 s each, and was stopped. A second trial with
half those adjustments, cut off after 15 extra iterations, ended with:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          459081        157703           34.35%             0 /  3 / 1964
   Metal3          638621        217437           34.05%             7 /  1 / 108
   Metal4          600354         52828            8.80%             1 /  4 / 8708
   Metal5          785848         46274            5.89%             7 /  1 / 57
   Total          2483904        474242           19.09%            15 /  9 / 10837
   routed slow: setup -1.222 ns, tns -9.086 ns, hold -0.576 ns

Cause
-----

The demand is 19% of the resources, but 99% of the overflow is vertical and
lies in one band, y = 800 to 1,000 um, across the whole width of the core.
That band holds period-buffer banks 2 and 3 and the top of the sample-store
column. The macros block Metal1 to Metal4, and Metal5 runs horizontally, so a
vertical wire from the transform channel to the control band can pass only in
the two gaps of the bank row: 72 um west of bank 2 and 72 um between the
banks, about 600 tracks on Metal2 and Metal4 together before adjustment. In
the placed database 732 nets have pins on both sides of the wall: peak lanes
(98 nets), butterfly products that the placer spread over both sides (76),
period-buffer read addresses (36), BIST read data (49), fold lanes (19) and
others.

Fix
---

The gaps are widened by the outline, at the same area and utilisation:
2,500.32 x 1,750.14 um instead of 2,300.16 x 1,901.34 um. The bank row then
has gaps of 172 um, and the control band is 150 um lower. Metal2 and Metal4
also keep more of their tracks in ``grt.tcl`` (adjustments 0.5 and 0.1), since
they alone cross the gaps. Pins keep their sides and order, and the keep-out
grows with the width to 416.7 um.

Note that ``doc/plan.rst`` still gives the first-cut outline and bands.

Result
------

On the new outline the same trial (15 extra iterations, adjustments 0.5,
0.4, 0.1 and 0.15) ended with 26 overflow, all of it horizontal and at the
mouth of the upper sample-store channel (x = 684 to 785 um, y = 720 to
850 um), where the 256 ``bist_sample_dout`` bits leave beside the read and
write data. Horizontal wires leave that channel only on Metal3 and Metal5, so
``grt.tcl`` now keeps more of those two layers (0.3 and 0.1).

::

   Metal2          323466        119533           36.95%             0 /  0 /  0
   Metal3          513199        196469           38.28%             1 /  0 / 14
   Metal4          595494         66518           11.17%             0 /  0 /  0
   Metal5          727136         85357           11.74%             1 /  0 / 12
   Total          2159295        467877           21.67%             2 /  0 / 26
   routed slow: setup -2.221 ns, tns -111.389 ns, hold -0.174 ns

===================  ===============  ==============
global route         plan's outline   wider outline
===================  ===============  ==============
overflow             10,837           26
vertical overflow    10,673           0
setup WNS, slow      -1.222 ns        -2.221 ns
===================  ===============  ==============

Both trials were stopped before repair, so their slack is the routed
parasitics' first reading.
