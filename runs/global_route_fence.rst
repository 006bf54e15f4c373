Butterfly fence, clock-pin buffers and repair at global route
=============================================================

The whole run ``signoff_core_whole`` missed setup by 1.929 ns at the slow
corner, all of it in the second butterfly's multiplier. Its registers lay on
both sides of the row of banks 2 and 3, which blocks Metal1 to Metal4, and
the gates between them stood north of bank 3. Each path crossed the row twice
through the gap between the banks, 600 um to the west:

::

   _31149_ (sg13g2_xnor2_1)    (2458, 1138) um   0.22 pF   slew 2.83 ns   2.16 ns
   wire17159 (sg13g2_buf_8)    (1756,  960) um   0.22 pF                  0.82 ns
   _34673_ (sg13g2_xor2_1)     (2441,  745) um
   -1.9292   slack (VIOLATED)

The placer's wire model counts a net's straight span and does not see the
row. Synthesis is flat, so only registers keep their unit's name. Each
butterfly's group is therefore its registers and the gates of their input
cones up to the next register or macro: 8,903 cells and 0.137 mm2
(``flow/sgr_core/guide.tcl``). Global placement keeps the group in a fence in
the transform channel, x = 1,500 to 2,340 um, under the gap, and the fence is
removed before legalisation. The placer counts 0.195 mm2 of fixed area into
any fence, whatever its box (``GPL-0017``), and refuses one whose total
passes 100% (``GPL-0301``). The first box of 590 x 490 um read 201%, so the
fence is 840 x 490 um. All 381 registers of the second butterfly now lie in
the channel. The legalised wire length rose from 2.51 m to 2.84 m, since the
fence pushes other channel logic west.

At the tree, every register clock pin that reads over 150 ps at slow on the
placement's estimate gets a buffer beside it: 6 buffers for 9 pins, the same
kind of pin that sign-off read at 484 ps at typical.

====================================  ==============  ===============
figure (slow corner)                  before fence    butterfly fence
====================================  ==============  ===============
placement wire length (legalised)     2.51 m          2.84 m
clock tree, after repair              +0.142 ns       +0.003 ns
global route, before repair           -3.686 ns       -0.696 ns
global route, after setup repair      -0.921 ns       +0.051 ns
====================================  ==============  ===============

The "before fence" column is the flow of ``signoff_core_whole``; its -0.921 ns
was read after repair and legalisation.

Repair at global route
----------------------

With the fence the mouth of the sample store's upper channel is the most
congested place. The first global route needs 12 extra iterations to end
with no overflow, and every later reroute stopped there:

- the incremental route after repair, with ``GRT-0232``;
- hold repair, which reroutes each net it changes, with ``GRT-0232``, and
  until then it had printed only its first iteration, which is why earlier
  runs left SRAM data inputs 0.21 ns short without a message;
- a full second route of the repaired block, which took an hour and ended
  with 783 edges over and -5.6 ns.

The router now leaves small overflow (``-allow_congestion``), and later
reroutes are capped at five extra iterations. Endpoints that hold repair
leaves under its margin get a delay cell (``flow/sgr_core/mend_hold.tcl``): 4
at global route.

The remaining fault is legalisation. Repair inserts buffers along the routes,
many over the SRAMs, and legalisation moves them to the nearest free rows, up
to 321 um away. The slow corner then fell from +0.051 ns to -4.201 ns. A second
repair after legalisation brought it back to +0.051 ns, and a second
legalisation moved its 83 new buffers up to 351 um and left -6.217 ns:

::

   [INFO RSZ-0038] Inserted 212 buffers in 213 nets.
   max displacement          321.3 u
   legalised slow: setup -4.201 ns, tns -68.024 ns, hold 0.120 ns
   [INFO RSZ-0038] Inserted 83 buffers in 91 nets.
   max displacement          351.5 u
   repaired slow: setup -6.217 ns, tns -115.384 ns, hold 0.173 ns

The second pass was dropped. The fenced flow was not routed, since
detailed routing cannot recover such moves. The routed core of record is
still that of ``signoff_core_whole``, built before the fence. The next step
is to keep repair buffers off the macros, or to repair again only with
resizing once the buffers are legal.

=============================================  ============  =============
global route, slow corner                      setup         hold
=============================================  ============  =============
before repair                                  -0.696 ns     -0.210 ns
after setup and hold repair                    +0.051 ns     not read
after legalisation                             -4.201 ns     +0.120 ns
after a second repair and legalisation         -6.217 ns     +0.173 ns
=============================================  ============  =============
