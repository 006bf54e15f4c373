Peak unit placed and globally routed
====================================

The rewritten peak unit (``runs/peak_area.rst``) stopped the placement
stage in global placement. This record gives the cause and a change to the
placement scripts that cured it, kept with the rewrite and not yet in the
flow, and the timing and cell figures
of the new RTL through global route beside those of the current flow on
the RTL without the rewrite.

The new figures are from ``make build/flow/sgr_core/4_place.odb THREADS=4``
and then ``make build/flow/sgr_core/6_1_grt.odb THREADS=4`` on the rewrite
over the flow of ``57f57f0`` (build folder ``build/flow``). The figures of
the current flow are from the logs and databases of a build of ``57f57f0``
on the RTL without the rewrite. Worst paths, instance counts and placement timing were
read with ``report_checks`` on each database, with placement parasitics on
``4_place.odb`` and global-route parasitics on ``6_1_grt.odb``, in the
functional mode.

Cause
-----

The crash recurred on the rewrite over the current flow, at another pin of the same net:

::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: true.
   [INFO RSZ-0038] Inserted 4685 buffers in 1188 nets.
   [CRITICAL RSZ-2008] buffering pin _30014_/Y: wire step options empty

``_30014_`` is an ``sg13g2_nand3_1`` that decodes ``butterfly_odd`` from
the stage number. Its net has 31 loads, the NOR and AOI gates that pick the
odd or even twiddle for the second butterfly. Every one of them is in the
butterflies' fence, and each also takes a twiddle bit from a register
outside it.

With the rebuffering's debug output on (``set_debug_level RSZ rebuffer 3``
in a copy of the placement script), the failing call shows every load on
two points at the fence's north-west corner (1,500 um, 760 um):

::

   [iter 14087] buffering pin _30014_/Y max_fanout=8 max_slew=2.006
     load _29314_/B (1504.80, 756.71) ...       23 loads on this point
     load _30045_/A2 (1504.04, 756.75) ...      8 loads on this point
   [CRITICAL RSZ-2008] buffering pin _30014_/Y: wire step options empty

At the first timing-driven iteration (overflow 0.63) the fence is 92% full.
The placer holds a fenced cell that is pulled outside on the fence's edge,
and cells pulled the same way stack on one point. Buffers can be placed only on
the wires of the net's Steiner tree. A point that holds 23 loads has no wire
inside it, so every option there breaks the fanout limit of 8 and is
dropped. With no option left, this OpenROAD build stops the run instead of
leaving the net as it is. The old workaround for ``u_fft.butterfly_spectrum``
was the same case, since that net is the spectrum mux's select and its loads
lie on the same edge.

Fix
---

``guide_edge_selects`` in ``flow/sgr_core/guide.tcl`` finds these nets by
query. A net is taken when its driver and all of its loads are in the
fence, and more than 8 of its loads also join a net that crosses the fence's
edge. ``place.tcl`` leaves those nets untouched during global placement in
place of the named net, and the fanout trees and ``repair_design`` buffer
them afterwards as before. On this netlist the query finds four nets, the
spectrum and odd-stage selects and their complements:

::

   guide butterflies: 4 selects on the fence's edge: _05233_ _05241_ _05243_ u_fft.butterfly_spectrum

Without the rule, the same placement stopped with RSZ-2008, as shown
above. Of the 164 nets with more than 8 loads in the
fence, only these four pass the test, so the timing-driven passes still
buffer the multipliers' own wide nets. With the rule, global placement
completes, and the placement stage took 3 min 30 s.
``FLOW=flow IN=build/flow/sgr_core/4_place.odb openroad -no_init -exit
scripts/check_floorplan.tcl`` passes with ``15 passed, 0 failed``
(utilisation 50.2% placed, scan chains of 1,283, 1,283, 1,283 and 1,280
flops).

Timing and cells
----------------

The lines are from ``logs/5_1_cts.log``, ``logs/5_2_shift_hold.log`` and
``logs/6_1_grt.log``. Placement is ``report_checks`` on ``4_place.odb``
before the tree. Setup is at slow, hold at the corner named, in ns.

======================================  ==================  ==================
stage and figure                        current flow,       new peak RTL
                                        old peak RTL
======================================  ==================  ==================
placement, setup slow                   -1.639              -3.808
placement, hold slow / fast             -0.421 / -0.175     -0.473 / -0.194
tree, setup slow                        -1.827              -3.998
tree repaired, setup slow               +0.024              +0.301
tree repaired, hold slow / fast         +0.050 / +0.050     +0.065 / +0.050
hold buffers at the tree (func)         366                 689
hold buffers in shift                   51                  77
global route, first overflow            0                   5 (Metal2 4, Metal4 1)
global route, setup slow as routed      -0.820              -5.476
global route repaired, setup slow       +0.043              -1.092 (tns -3.537)
after antennas, setup slow              +0.043              -1.092
after antennas, hold slow / fast        -0.156 / -0.427     +0.138 / +0.046
hold buffers at global route            2                   254
delay cells at SRAM inputs              91                  36
instances at global route               42,350              40,527
design area at global route (um2)       2,307,125           2,286,157
======================================  ==================  ==================

The instance counts include the ten macros, ties, spares, decap and antenna
diodes. The new RTL has 1,823 fewer instances at global route, against
2,322 fewer cells in ``sgr_peak`` after synthesis. Hold repair and setup
repair at global route take back some of that.

The worst placed path of the new RTL is not in the peak unit. It runs from
``u_fft.u_butterfly0.first_im[4]_reg`` to ``u_fft.result_data[26]_reg``
(-3.808 ns), through an ``sg13g2_xnor2_1`` that drives 0.179 pF. Its worst
peak path is the merge path, as before:

::

   -1.721 u_peak.g_lane[0].u_lane.shift_reg/Q -> u_peak.final_list[87]_reg/D    new RTL
   -1.639 u_peak.g_lane[0].u_lane.shift_reg/Q -> u_peak.final_list[175]_reg/D   current flow

At global route every failing endpoint is in the new squarer's first stage,
and the merge path now passes:

::

   -1.092 u_peak.g_lane[3].u_lane.g_part[1].g_digit[1].negate_reg/Q -> u_peak.g_lane[3].u_lane.square[25]_reg/D
   -0.642 ... -> u_peak.g_lane[3].u_lane.square[19]_reg/D
   -0.277 ... -> u_peak.g_lane[3].u_lane.square[21]_reg/D
   -0.102 u_peak.g_lane[2].u_lane.g_part[1].g_digit[3].negate_reg/Q -> u_peak.g_lane[2].u_lane.square[31]_reg/D

The current flow's worst path at global route is the merge path at +0.043 ns
(``u_peak.g_lane[0].shift_in[31]_reg`` to ``u_peak.final_list[133]_reg``).
On the failing path, 28 cells of the squares and the final adder take 5.97
ns from the negate register's output. The last ``sg13g2_xnor2_1`` then drives
0.156 pF to a buffer beside the register (1.53 ns and 0.57 ns), and the
capture clock arrives 0.84 ns before the launch clock (2.003 ns against 2.842
ns). The tree's repair had already named ``u_peak.g_lane[2].u_lane.square[31]_reg``
as its worst endpoint, at +0.301 ns with placement parasitics.

Not done
--------

* The first stage of the squarer misses setup at global route, so the paths
  show that the final adder should go back into the second stage (28 more
  registers per lane). That change, its proof and its bench and mutant runs
  were not made here. The long last wire and the 0.84 ns of clock skew on
  that path were not examined either.
* The worse placed path in ``sgr_fft`` (-3.808 ns against -1.639 ns) and
  the higher hold buffer counts were not traced. The tree's repair closes the
  former.
* Detailed route, extraction and sign-off were not run on the new RTL, and
  ``make ci`` was not run.
* The figures of the current flow come from another build folder, so they were read and not rebuilt here.
