Repair on sign-off's parasitics of the routed core
===================================================

The whole run ``signoff_core_channels`` missed setup by 0.346 ns at the
second butterfly's negate register, which drove a chain of
``sg13g2_buf_1`` kept from timing-driven placement, and left 52
capacitance and 57 slew pins over where register outputs drive long routes.
Global route had read +0.057 ns on the same design, and the flow's own
typical extraction of the routed core read -0.086 ns where sign-off read
-0.346 ns. These runs remove the kept buffers, buffer far register clock
pins earlier, and put a repair on sign-off's own extraction of the routed
core on the path to ``6_final.odb``.

The RTL is the frozen one (33,022 cells after synthesis). Figures are the
flow's ``report_corners`` lines, slow corner unless named.

Placement
---------

``global_placement -timing_driven`` keeps the buffers of its repair passes
unless ``-keep_resize_below_overflow`` says otherwise, and its log showed
``keep resizer changes at: 1`` on both passes, the first at an overflow of
0.632. Those buffers were inserted while the cells were still spreading and
were pulled apart with them. With ``-keep_resize_below_overflow 0.0`` both
passes are virtual (``virtual: true``) and ``repair_design`` after placement
buffers the placed nets.

Run ``grt_keep_none`` (its own folder, 8 threads):

=================================  =======================  =================
figure                             ``grt_channels_weight``  ``grt_keep_none``
=================================  =======================  =================
global route, before repair        -1.158 ns                -0.343 ns
after repair and antennas          +0.057 ns                +0.004 ns
hold at fast, after antennas       +0.051 ns                -0.062 ns
=================================  =======================  =================

The negate register now drives two ``fanout`` buffers that
``repair_design`` inserted for the fanout limit of 8, and its worst path
reads +0.35 ns at global route. The hold miss after antenna repair is on a
BIST read path into ``u_fft.operands``. The repair on extracted parasitics
below takes it.

Clock slew
----------

At global route of ``grt_keep_none``, spare flops on level-5 clock nets
read up to 289 ps at slow (``spare_11_2_flop1/CLK``), where the placement's
estimate had read 119 ps, under the 150 ps at which ``cts.tcl`` gives a
far register its own clock buffer. The threshold is now 75 ps, which took
58 pins behind 32 buffers (14 behind 10 before). At global route the worst
register clock pin then read 161 ps at slow (``u_fold.lane_i[20]_reg/CLK``).

Fanout buffers
--------------

After placement, ``repair_design`` meets the fanout limit of 8 with
``sg13g2_buf_1`` strung in chains (4,939 of them in ``grt_keep_none``).
One such chain delays the negate register's loads, and at the routed
core's extraction the core reset's, below, took 1.52 ns at one buffer.
Run ``grt_no_buf1`` repeated placement to global route with
``sg13g2_buf_1`` kept from that repair only. It ran at 3 threads beside the
route below, so its placement differs from the others in more than this
change:

==================================  =================  ===============
figure                              ``route_repair``   ``grt_no_buf1``
==================================  =================  ===============
clock tree, before repair           -2.959 ns          -1.769 ns
clock-tree TNS, before repair       -643.3 ns          -209.4 ns
global route, before repair         -0.409 ns          -0.275 ns
after repair and antennas           +0.019 ns          +0.047 ns
hold at fast, after antennas        +0.051 ns          +0.047 ns
buffers from placement's repair     5,797, 46,147 um2  5,765, 60,563 um2
utilisation at placement            50.6%              50.9%
==================================  =================  ===============

The change is in ``flow/sgr_core/place.tcl`` from commit ``6b62ba9``. It
has not been routed yet.

Route and repair, run ``route_repair``
--------------------------------------

The flow ran in ``build/flow`` from commit ``c85508b``: placement at 8
threads (the database of ``grt_keep_none``), the later stages at 12.

* Global route: -0.409 ns before repair, **+0.019 ns** and hold +0.051 ns
  at fast after repair and antennas, 0 overflow, 78 delay cells at SRAM
  inputs.
* Detailed route: 38 minutes, 0 violations, 3.61 m of wire. Antenna repair
  took 41 nets to 4, 1 and 0 in three rounds of about 15 minutes each.
* Sign-off's extraction of that database (``signoff --only parasitics``,
  about 2 minutes) gave the SPEFs of the repair. Its verdict failed on one
  net, ``spare_11_2_tie_low``, read as partly annotated at every corner.
* ``eco.tcl`` on those SPEFs:

  ::

     extracted slow: setup -1.058 ns, tns -1.853 ns, hold 0.095 ns
     extracted fast: setup 5.111 ns, tns 0.000 ns, hold -0.026 ns
     [INFO RSZ-0034] Found 151 slew violations.
     [INFO RSZ-0036] Found 99 capacitance violations.
     [INFO RSZ-0039] Resized 88 instances.
     [INFO RSZ-0038] Inserted 141 buffers in 212 nets.
     [INFO RSZ-0032] Inserted 95 hold buffers.
     repaired (before legalisation) slow: setup 0.060 ns, tns 0.000 ns, hold 0.227 ns
     repaired (before legalisation) fast: setup 5.179 ns, tns 0.000 ns, hold 0.081 ns
     eco: 13:41:07 339 cells placed or moved, 792 nets rerouted

  The worst extracted path ran from ``u_code_store.bist_dout[112]_reg``
  to ``u_mbist.fail[9]_reg``: the register drove 230 fF at 1.18 ns of slew,
  and a ``sg13g2_nor4_1`` of the compare drove 150 fF at 3.78 ns. Global
  route's estimate had left both unbuffered. Recovery met by 0.01 ns on the
  core reset, whose distribution is a chain of ten ``sg13g2_buf_1`` from
  the fanout repair at placement, one of them at 240 fF and 1.52 ns.
  Legalisation moved no cell over 43.7 um, and ``pull_off`` took 38 new
  cells off the macros, the farthest 267 um.
* Detailed routing of the changed nets took 18 minutes to 0 violations.
  The reroute left 42 antenna nets, which two rounds of repair took to 1
  and then to 0.

Core sign-off, run ``signoff_core_repair``
------------------------------------------

``make signoff THREADS=12`` then ran in the same build. The core's run took
45 minutes at ``-j 6``:

::

   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 1 of 45702 loaded nets have no or partial parasitics
                (unrouted or open?): spare_11_2_tie_low
   OPEN  electrical   9 of 28 items passed
   FAIL  slack        55 of 58 items passed
           fail setup/func/slow_1p08V_125C: -0.65043 ns (at least 0), u_fold.add_first_reg/Q to
                u_fold.period_wr_data[127]_reg/D; 11 of 12017 endpoints miss, by 3.87 ns in all
   FAIL  clocks       21 of 22 items passed
           fail pending/slew/*: nothing fails under the pending row sgr_core:clocks:slew/*: remove the row
   SIGNOFF FAIL sgr_core (not signed off): 25 passed; failed: parasitics, slack, clocks; open: electrical

``clocks`` and the output-hold row of ``slack`` failed only on pending rows
of the last run that nothing fails under any more, so those rows are
removed.

=================================  =========================  =======================
figure                             ``signoff_core_channels``  ``signoff_core_repair``
=================================  =========================  =======================
setup, slow (func, bist)           -0.346 ns, 17 endpoints    -0.650 ns, 11 endpoints
setup TNS, slow                    -2.34 ns                   -3.87 ns
hold, fast                         +0.016 ns                  +0.013 ns
output hold, shift fast            -0.005 ns (hl_irq)         met
slew pins over, slow               57                         16
capacitance pins over, slow        52                         8
worst capacitance                  491.8 fF                   397.2 fF
clock slew, typical                197 ps at 3 pins           met, 115 ps
parasitics                         met                        1 tie net partial
power on the peak window           88.42 mW                   86.50 mW
IR drop (VDD)                      0.089%                     0.091%
wire length                        3.78 m                     3.63 m
cells placed                       46,294                     46,799
utilisation                        53.6%                      53.7%
=================================  =========================  =======================

The repair met what it could see and lost setup and slew where it moved
cells afterwards. The worst path now runs from ``u_fold.add_first_reg``
through ``fanout28636``, an ``sg13g2_buf_1`` that the repair's
``repair_design`` inserted, which drives 205 fF at 1.29 ns of slew. The
worst slew is at ``u_sample_store.u_sram0.u_macro/A_BIST_ADDR[8]``, 2.768
ns against the macro's 0.595 ns, and all eight capacitance pins are the
repair's own buffers (``fanout28692/X`` 397.2 fF at worst). Three causes
were read from the logs:

* ``repair_design`` counted 38 fanout violations, most of them from
  antenna diodes, which sign-off does not count as loads. The buffers it
  added for them are ``sg13g2_buf_1``.
* The new nets are estimated from placement, not extracted, so a weak
  buffer was left on what became a long route.
* ``pull_off`` moved 38 new cells off the macros, the farthest 267 um,
  before legalisation.

The next repair should keep ``sg13g2_buf_1`` out as placement now does,
leave fanout alone where the extra loads are diodes, and keep new cells off
the macros where they are inserted instead of moving them afterwards.

The project's checks passed on this core: scan flush through the four
chains with 0 mismatches, reset to known outputs on the RTL and on the
routed netlist, 117 spare clusters and decap at 143.2% of the cell area.

Cells by class
--------------

``scripts/cells_by_class.py`` names each cell of the final database by the
stage whose database first holds it. On this core:

=====================================  ======  ==========
class                                  cells   area (um2)
=====================================  ======  ==========
synthesised logic                      32,961  632,186
placement repair                       5,797   46,180
clock-tree buffers                     2,358   88,621
hold delay cells                       2,318   37,852
tie cells                              1,448   10,509
spare clusters                         936     21,016
antenna diodes                         482     2,624
global-route repair                    227     4,594
post-route repair                      141     1,040
clock-tree stage repair                72      853
clock gates                            59      1,820
all standard cells                     46,799  847,294
=====================================  ======  ==========

Fill and decap (122,917 cells, 1.28 mm2) are not counted. Placement's
repair is mostly fanout buffers, 4,939 of them ``sg13g2_buf_1`` in
``grt_keep_none``, which commit ``6b62ba9`` replaces with stronger ones.
The 2,318 hold delay cells follow from the clock skew between gated
subtrees, which the tree builder does not balance (up to 1.1 ns between a
period-buffer read register and the transform's operands at fast). Tie
cells stand one for each constant input. Neither class was changed here.

Chip, run ``signoff_chip_repair``
---------------------------------

The chip was built on this core's views beside the core's sign-off, and
its run followed it:

::

   FAIL  slack        28 of 30 items passed
           fail output_setup/func/slow_1p08V_125C: -0.086316 ns (at least 0), u_core/hl_irq to hl_irq;
                1 of 10 endpoints miss, by 0.08632 ns in all

Every other item it printed passed, LVS (24 of 24), IR, gate simulation
(24 of 24), clocks and electrical among them. Its DRC had not finished when
the machine that ran it stopped, so the run has no verdict.

The core's ``hl_irq`` now leaves through ``irq_hold``, the
``sg13g2_dlygate4sd3_1`` that the repair on extracted parasitics puts in
front of the port for output hold in shift. It drives the port's wire and
the pad at 0.88 ns of slew, and the pad then takes 5.08 ns into 10 pF.
The shift hold it was put in for now meets, but the functional bound on
``hl_irq`` does not. A strong driver after the delay cell would serve
both.

Flat timing and the block's views
---------------------------------

``make flat-timing`` read both levels' sign-off netlists and parasitics
(six sessions in 107 s):

::

   flat_timing: func slow FAIL: setup -2.989 ns, hold 0.176 ns; setup slack -2.989 ns
   flat_timing: shift slow PASS: setup 12.890 ns, hold 0.176 ns
   flat_timing: func fast FAIL: setup 4.004 ns, hold -0.016 ns; hold slack -0.016 ns

The worst setup path is ``hl_irq``: 11.68 ns against the 8.695 ns bound,
where the chip's run on the block's views read 8.78 ns. Inside the core,
flat timing reads -0.89 ns at ``u_fold.period_wr_data[127]_reg`` against
-0.650 ns in the core's own run. Hold misses by 0.016 ns at fast from
``u_capture.wr_data[27]_reg`` into ``u_sample_store.u_sram1``, which the
core's own run passes by 0.013 ns.

The views were wrong, not flat timing. ``views.tcl`` extracted the block
with the flow's rules, without sign-off's via resistance and its max RC at
slow. On that extraction the slow view gives ``clk`` to ``hl_irq`` 2.40 ns
at no load and a deepest clock path of 2.84 ns. On sign-off's SPEF of the
same database it gives 3.40 ns and 4.21 ns. Trial ``chip_views_spef`` ran
the chip's ``slack`` check on views written from sign-off's SPEFs at the
three corners. It reads -2.759 ns on ``hl_irq`` at slow, 0.23 ns from flat
timing, and hold at fast +1.173 ns. ``views.tcl`` now reads sign-off's
SPEFs (commit ``eb3b77c``), and ``make views`` runs ``signoff --only
parasitics`` on the final core first. The chip has not been rebuilt on
such views, and the 0.24 ns between flat timing and the core's own run
inside the core has not been traced.

The ECO and the chip on it
--------------------------

``make signoff`` started the ECO beside the core's sign-off. Its router
now runs every pass, and on this core the first pass took 42 minutes at 4
threads and left 108 violations. The ECO, its sign-off and the chip on the
ECO'd block had not finished when the runs were stopped, so they have no
figures here. ``signoff/pending`` keeps the ECO's rows of run
``irq_eco_channels``.
