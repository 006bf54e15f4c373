Nested clock gates and long nets at global route
================================================

The first routed sign-off of the core missed setup by 1.50 ns in the peak
lanes (``signoff_core_routed.rst``). On a rebuild from the same RTL, global
route read -1.42 ns before repair and -0.31 ns after it. The peak-lane path
showed why: each lane's list sat behind a clock gate nested inside the peak
unit's gate, so the list registers were clocked 0.65 ns (slow) to 0.92 ns
(fast) after the candidate register that feeds them. Hold repair then put six
delay cells on the candidate-to-list path, 4 ns of its 9 ns at the slow corner.

::

   u_peak.g_lane[1].u_lane.candidate[23]_reg/Q (sg13g2_sdfrbpq_1)   4.24
   hold17911/X (sg13g2_dlygate4sd3_1)                               4.88
   hold16853/X (sg13g2_dlygate4sd3_1)                               5.60
   hold17912/X (sg13g2_dlygate4sd3_1)                               6.28
   ...
   u_peak.g_lane[1].u_lane.u_list_gate.u_cell/GCLK (sg13g2_slgcp_1) 12.64
   u_peak.g_lane[1].entries[134]_reg/CLK                            13.25
   -0.02   slack (VIOLATED)

Fix
---

The list gate's enable (a merge shift or a valid magnitude) already implies
the peak unit's enable, since both signals are in it. The gate now takes the
ungated clock (``rtl/sgr_peak_lane.v``), so the list and the registers that
feed it are one gate deep. The chip testbench passes all twelve runs, and
coverage and mutants pass at the chip level on this RTL.

After the change the peak-lane paths have no delay cells and +0.03 ns, and
hold buffers fell from 1,595 to 1,326, most of them on scan-data pins
between flops of different gated branches. The worst path moved to the
second butterfly's multiplier, whose control registers sit in the control
band and whose partial-product registers sit in the transform channel. The
nets between them pass the gaps in the bank row, and one placement buffer
of drive 1 drove 0.30 pF of such a wire at 1.91 ns of slew, inside the 2.5
ns limit:

::

   place9199/X (sg13g2_buf_1)    fanout 2   0.30 pF   slew 1.91   delay 1.34
   _34674_/X (sg13g2_xor2_1)                          slew 0.34   delay 1.04
   -0.92   slack (VIOLATED)

A third run split every net over 250 um at global route. It added about
2,400 buffers and stopped in the incremental global route of timing repair:

::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

So the split was dropped. The core is routed from the second run, and the
stage after detailed routing (``flow/sgr_core/eco.tcl``) repairs on the
extracted wires with half the slew limit as margin, which catches such nets
without touching the rest.

==========================  ===============  ===============  ===============
global route, after repair  nested gate      list gate on     split at 250 um
                                             the free clock
==========================  ===============  ===============  ===============
setup WNS, slow (ns)        -0.313           -0.921           stopped
setup TNS, slow (ns)        -1.10            -6.80            stopped
hold WNS, fast (ns)         +0.021           -0.163           stopped
worst path                  peak lane,       butterfly 1      
                            butterfly 1      multiplier
hold buffers at the tree    1,595            1,326            1,326
overflow                    0                0                GRT-0232
==========================  ===============  ===============  ===============

The butterfly paths are a floorplan matter: the transform's operand and
control registers are drawn to the code store and twiddle logic in the
control band. A fence for the transform in the channel was not tried, because
it would lengthen the code store's read path across the same row.
