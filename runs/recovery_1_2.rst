Area and power recovery, first run
==================================

The recovery work aimed to cut area and power on the function of 1.1. This
record gives the figures of its first run, ``recovery_v1_2a``, beside those
of 1.1 at the same stages. The run reached the repair of the routed core. No
level was signed off on the recovery flow, and release 1.2 is built with
1.1's tree, scan-order and placement scripts (``runs/release_1_2.rst``).
Only the two SRAM enable fixes of the RTL went into release 1.2.

Run ``recovery_v1_2a``
----------------------

``make signoff THREADS=8`` in a clean clone beside the lock, with an empty
build folder.

1. The clone of ``5e11bf5`` ran from synthesis to the routed core's repair.
   ``make clock-report`` on its tree stage then showed the front-end and link
   trees clocked at 5.4 to 5.8 ns in shift, against a core mean of 2.4 ns.
   Chain 0 starts in the front-end tree, so the register behind
   ``scan_in[0]`` would lie about 3.3 ns from the mean, where sign-off allows
   a port register 1.5 ns in shift. The run was stopped there.
2. The clone moved to ``8708299``, which takes the clock muxes' test inputs
   off the tree builder's delay chains. ``make signoff`` reran from the tree
   stage, since only ``cts.tcl`` had changed. Global route then stopped at
   ``EST-0005``.
3. The clone moved to ``57f57f0``. Antenna repair now allows the one
   congested edge that the incremental reroutes leave, so it keeps the
   global routes. ``make signoff`` reran from global route, and detailed
   routing finished with 0 violations. Three antenna rounds followed, each
   with a detailed route (1.1 needed one).

On sign-off's extraction of the routed core (``signoff run --only
parasitics``, the stage ``6_4_eco``), the repair's log reads:

==========================================  ================  ================
figure, ns                                  1.1               1.2
==========================================  ================  ================
extracted: setup slow / hold fast           -0.067 / -0.092   -0.378 / -0.082
repaired, before legalising: same           +0.119 / +0.081   +0.140 / +0.082
==========================================  ================  ================

The run was stopped in that stage, while the repaired cells were routed,
when the session's time was up. The last repairs, the GDS, the views, the
chip and every sign-off step were not reached. So sign-off timing and power,
clock-pin slew, IR drop, DRC and LVS have no 1.2 figure yet.

Measures (item 0)
-----------------

The baseline of 1.1 at the tree, global route and the routed core is in
``runs/recovery_1_2_baseline.rst``. It uses ``make clock-report``, ``make
cells-by-function`` and ``make power-split``. ``scripts/repair_buffers.py``
counts buffers, delay cells, inverters and ties by their Liberty function at
every stage, and traces each placement buffer back to its net's driver
(``runs/ties_and_buffers.rst``). ``scripts/macro_enables.py`` counts each
macro's clock, enable and needed accesses in the power window
(``runs/macro_enables.rst``). The peak unit's breakdown by function is in
``runs/peak_area.rst``.

Clock tree (item 1)
-------------------

The tree is buffered every 500 um instead of 100 um. There the clock wire's
own delay reaches 45 ps, a third of a ``buf_16`` stage. The leaves are
``buf_8``, and the builder balances each clock gate's subtree as insertion
delay. The clock muxes' test inputs are then taken off the 23 delay buffers
that the builder strung ahead of each. The scan chains keep each clock gate's
registers together, so that a shift path crosses between gates only where a
chain passes from one gate to the next.

``make clock-report`` on the tree and global-route databases of
``recovery_v1_2a`` (``MEASURE_STAGES`` set to those two stages), against the
baseline. Late arrivals of ``clk_core`` at slow, in ns, in func:

===================================  =======  =======  =======  =======
figure                               1.1      1.2      1.1      1.2
                                     tree     tree     global   global
                                                       route    route
===================================  =======  =======  =======  =======
registers: min                       2.245    1.706    2.475    1.765
registers: mean                      3.652    2.318    3.946    2.266
registers: max                       4.996    3.082    5.197    3.110
spread over all registers            2.751    1.376    2.721    1.345
widest spread under one gate         0.579    0.537    0.485    0.491
SRAM clock pins: mean                2.825    2.107    3.108    1.915
shift: registers max                 4.996    3.263    5.197    3.110
===================================  =======  =======  =======  =======

The new tree breaks the fanout limit of 8, which 1.1's tree met. Sixteen
root nets of gated subtrees drive 16 to 32 ``buf_16`` each, for example
``clknet_0_u_peak.result_clk`` with 32, on the tree and routed databases of
``recovery_v1_2a`` (counted by odb over every clock net). Sign-off's
electrical check would fail on them, so the tree must split them before 1.2
can be signed off.

The mean latency fell by 1.3 to 1.7 ns. The spread halved but is 1.35 ns
against the target of 0.5 ns, so that target is not met. The SRAMs are
clocked 0.21 ns (tree) and 0.35 ns (global route) ahead of the registers'
mean, against 0.3 ns asked. In shift, the front-end and link trees now end by
3.26 ns at the tree stage. Clock-pin slew is judged only by sign-off, which
was not reached.

Clock-network power was estimated with ``scripts/power_split.tcl`` on the
same databases, at the typical corner with the placement and global-route
estimates, and with the workload activity of 1.1's sign-off run
(``release_v1_1b``):

==============================  ======  ======  ======  ======
mW                              1.1     1.2     1.1     1.2
                                tree    tree    global  global
                                                route   route
==============================  ======  ======  ======  ======
clock buffers and inverters     19.889  14.523  20.774  15.432
clock gates and muxes            0.168   0.170   0.174   0.175
clock network                   20.057  14.693  20.948  15.607
==============================  ======  ======  ======  ======

That is 27% and 25% below 1.1. It is an estimate. 1.1's activity leaves 40%
of the new netlist's pins unannotated, because the nets renamed by the new
synthesis and the placement's new nets are not in it. The new gated clock nets
then toggle at the full clock rate, which overstates them. The logic and
register groups of that run are not comparable with 1.1's and are not given
here.

Hold cells (item 2)
-------------------

Delay cells by stage, from ``scripts/repair_buffers.py`` on each build
folder (1.1: ``release_v1_1b``):

============================  ======  ======
delay cells at the end of     1.1     1.2
============================  ======  ======
clock tree, func and shift    2,092   921
global route                  2,296   1,108
============================  ======  ======

The tree's hold repair reported 366 buffers in func and 51 in shift, where
1.1 reported 2,043 and 24. Global route added 2 hold buffers and 91 delay
cells at SRAM inputs (1.1: 2 and 122). The target of 800 over every stage is
not met at global route. The routed stages, which added 142 in 1.1, were not
reached.

Ties and placement buffers (item 3)
-----------------------------------

Ties are shared among up to eight neighbouring loads
(``flow/sgr_core/ties.tcl``). Every net over the fanout limit of 8 is
buffered as a tree of full groups before ``repair_design``, which strung its
fanout buffers in chains. The causes and the classification by signal are in
``runs/ties_and_buffers.rst``, with the reason why extraction read
``spare_11_2_tie_low`` in two pieces (a five-way Metal2 point that the
extractor's ordered wire joins only in part). That cause is found but not yet
removed.

``scripts/repair_buffers.py`` on the two build folders:

============================================  ======  ======
figure                                        1.1     1.2
============================================  ======  ======
ties, spare clusters aside                    1,448   206
ties of the spare clusters                    234     234
buffers added by placement                    5,765   4,552
of them for the fanout limit                  5,119   3,928
fewest buffers that the fanout limit allows   3,893   3,928
buffers at global route, by function          7,917   6,353
inverters at global route                     1,934   1,937
============================================  ======  ======

The aim of 3,000 placement buffers is not met. The fanout trees are at the
least that the limit allows for this netlist, so a further cut needs fewer
loads per net (``scan_en`` and ``core_rst_n`` alone take 1,501).

Peak unit (item 4)
------------------

A rewrite of the lanes and the rank takes ``sgr_peak`` from 12,327 to 10,005
cells with its pins unchanged, proved for all inputs
(``runs/peak_area.rst``). It is not in the flow. Placed and routed globally,
its squarers miss setup by 1.092 ns in lane 3 (``runs/peak_place.rst``), so
the final adder must move back into the second stage first.

Power (item 5)
--------------

Two enables without a needed access were fixed at their cause
(``runs/macro_enables.rst``). The last inverse stage no longer writes back to
the period buffer, which nothing reads. The code store's data pins are held
at zero between writes. On sign-off's pricing of the window's duty, the
saving is about 1.94 mW of the macros' 36.09 mW. Sign-off power of the 1.2
core was not reached, so the total against 80 mW is open.

Outline (item 6)
----------------

Not started. It follows once the recovery is complete.

Cells (item 7)
--------------

Cells at global route, without fill, decap and macros
(``scripts/repair_buffers.py``): 46,389 in 1.1 and 42,340 in 1.2. By unit,
synthesis gives 33,154 cells (``runs/sgr_core_cells.csv``), 124 more than
1.1's 33,030, for the code store's data gating. The routed total and the table
by unit and class wait for the routed core.

Not run
-------

The end of the routed repair, the last fixes, the views, the chip, the ECO,
every sign-off step and the project's checks on the routed core. The leaf-level
balance of the tree, the peak rewrite's timing fix and the outline were not
done.
