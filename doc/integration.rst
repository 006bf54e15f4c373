Integration notes
=================

``sgr_core`` is the hardened partition of asolo-sgr. It holds all of the
logic, the ten SRAM macros and the keep-out, and ``sgr_chip`` places it once,
as ``u_core``, inside the pad ring. It has the chip's signal ports, one for
each signal pad, and each port connects to the pad of its name
(``u_pad_PORT``). The block is 2,509.92 x 1,765.26 um, and its rows of
2,500.32 x 1,750.14 um start at (4.80, 7.56) um. Coordinates below are in the
block's frame, with the origin at its south-west corner. Release 1.2 is signed
off by run ``release_v1_2_clean2`` (``runs/release_1_2.rst``). The figures below come from the build of runs
``release_v1_2_final`` and ``release_v1_2_levels`` (``runs/release_1_2.rst``),
and each names the run that measured it.

Ports
-----

``sgr_core`` has no parameters. The budgets at the pins are those of
*asolo-sgr interface*, section *Pin timing*.

=========  ========================================================  =====  =============
interface  ports                                                     side   clock
=========  ========================================================  =====  =============
core       in: ``clk``, ``rst_n``                                    north  ``clk_core``
front end  in: ``fe_clk``, ``fe_rst_n``, ``fe_i[1:0]``,               west   ``clk_fe``
           ``fe_q[1:0]``
host link  in: ``hl_rx_clk``, ``hl_rst_n``, ``hl_rx_valid``,         east   ``clk_hl``
           ``hl_rx_data[3:0]``
host link  out: ``hl_tx_clk``, ``hl_tx_valid``, ``hl_tx_data[3:0]``   east   ``clk_hl_tx``
host link  out: ``hl_irq``                                           east   none (level)
test       in: ``test_mode``, ``scan_en``, ``scan_in[3:0]``,         south  ``clk_core``
           out: ``scan_out[3:0]``
=========  ========================================================  =====  =============

Signal pins are on Metal3 on the east and west edges and on Metal4 on the
north and south edges, in the pads' order (``flow/sgr_chip/pads.tcl``), and
*Design plan*, section *Pad ring*, gives where each group lies. ``hl_irq`` is
active high on the frozen block and active low after the metal-only ECO,
which the hand-off carries.

Power
-----

The block has one supply domain. Its supply pins are vertical TopMetal1
straps over the full height of the rows (y = 7.34 to 1,757.92 um), which feed
the Metal1 rails and, through Metal5 straps, the SRAMs' Metal4 supply pins.

=====  =========  =====  =============  ========================  =====
pin    layer      width  pitch per net  strap centres, x (um)     count
=====  =========  =====  =============  ========================  =====
VSS    TopMetal1  4 um   50 um          14.8 + 50 n, n = 0 to 49  50
VDD    TopMetal1  4 um   50 um          39.8 + 50 n, n = 0 to 49  50
=====  =========  =====  =============  ========================  =====

``sgr_chip`` feeds these pins from horizontal TopMetal2 straps, 10 um wide,
with VDD and VSS alternating at 25 um from one side of the core ring to the
other, and TopVia2 wherever they cross a block pin (``flow/sgr_chip/pdn.tcl``).
The ring has 28 um lines, 5 um apart, on TopMetal2 across and TopMetal1 up.

The specification's limit is a static drop of 2% per rail at 1.25 times
peak-workload power, or 1.6% at the measured peak power. The drops of the two
levels add, and the specification's limit files share the 1.6% out.

=========  ================================  =====  =================================  =========================
level      limit file                        share  drop at peak power                 run
=========  ================================  =====  =================================  =========================
sgr_core   ``signoff/sgr_core.limits.toml``  1.0%   0.096% (VDD), 0.166% (VSS),        ``release_v1_2_final``
                                                    84.39 mW
sgr_chip   ``signoff/sgr_chip.limits.toml``  0.6%   0.396% (VDD), 0.312% (VSS),        ``release_v1_2_levels``
                                                    90.66 mW
sum                                          1.6%   0.49% (VDD), or 0.62% at 1.25      both
                                                    times
=========  ================================  =====  =================================  =========================

Keep-out
--------

The keep-out is a square of one sixth of the row width, 416.72 um on a side,
at the north-west corner of the rows (x = 4.80 to 421.52 um, y = 1,340.98 to
1,757.70 um). It is reserved for the process monitor and the fuse bank that
the product group adds. The block leaves no row, cell, macro or signal wire
in it, and holds it with a placement blockage and a routing obstruction on
Metal1 to Metal5. Nine VSS and eight VDD TopMetal1 straps of the block cross
it, with the chip's TopMetal2 straps above them.

The monitor and the fuse bank may use the whole square for their cells and
macros, and Metal1 to Metal5 for their signals, since the specification puts
signals on no other layer. They take their supply from the TopMetal1 straps
through via stacks to their own rails, and the straps stay in place. Their
current is in neither IR figure above, so check both levels' drop again.
``sgr_core`` has no port for them and all 52 pads are in use, so their
connections are made at ``sgr_chip`` across the square's north or west edge.
``scripts/check_floorplan.tcl`` with ``CHECKS=keepout`` fails on any
instance, row or signal wire in the square of the block's routed database, so
keep the additions out of ``sgr_core``.

The abstract is written with ``write_abstract_lef -bloat_occupied_layers``,
which covers each layer that the block uses with one obstruction over the
whole outline, the square included, so cut the square out of your copy. The
chip's own Metal2 to Metal5 fill over the block (``flow/sgr_chip/finish.py``,
step ``metal``) also covers the square. Remove it there and check the density
again.

Clocks
------

=============  ==========================  ========================  =================
clock          source                      period                    modes
=============  ==========================  ========================  =================
``clk_core``   port ``clk``                8.695 ns, 50 ns in shift  func, bist, shift
``clk_hl``     port ``hl_rx_clk``          20 ns                     func, bist
``clk_hl_tx``  generated on ``hl_tx_clk``  20 ns, 50 ns in shift     func, bist, shift
``clk_fe``     port ``fe_clk``             488.28 ns                 func, bist
=============  ==========================  ========================  =================

The three primary clocks are asynchronous, and every crossing inside the
block is bounded to 8.695 ns with no hold check. The timing views carry
``hl_tx_clk`` as combinational arcs from ``hl_rx_clk`` when ``test_mode`` is
0 and from ``clk`` when it is 1. They leave out ``clk_hl_tx`` and the budgets
of ``hl_tx_valid`` and ``hl_tx_data``, so you define that clock and those
budgets on the chip's ports, as ``flow/sgr_chip/func.sdc`` does.

``hl_irq`` is a level that the host reads through a synchroniser of its own,
so it is bounded, not timed. The block bounds it at its port to one core
period, 8.695 ns from the clock at ``clk``, and drives the port from an
``sg13g2_buf_8`` after the delay cell that holds it in shift. The chip bounds
it at its pin to one host-link period, 20 ns, since that path adds the clock
pad, the block's tree and the output pad into the board's 10 pF, which alone
takes about 5 ns at the slow corner.

Each timing view gives the latency from ``clk``, ``hl_rx_clk`` and
``fe_clk`` to the block's registers as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, in ns. ``flow/sgr_core/views.tcl`` writes the
views, and you can list the latencies of a hand-off view with::

   awk -F'"' '/pin\("/ {pin = $2}
     /clock_tree_path/ {kind = $0; sub(/.*: /, "", kind); getline; getline; rise = $2;
       getline; getline; getline; print pin, kind, "rise", rise, "fall", $2}' \
     build/handoff/sgr_core/lib/sgr_core_slow_1p08V_125C.lib

The func views of run ``release_v1_2_final`` give these latencies, in ns,
rising edge (the falling edge is 0.01 to 0.10 ns later):

==============  ==============  ==============  ==============
pin             slow, min-max   typ, min-max    fast, min-max
==============  ==============  ==============  ==============
``clk``         1.736 - 4.302   1.156 - 2.854   0.831 - 2.036
``fe_clk``      0.677 - 1.451   0.436 - 0.938   0.300 - 0.646
``hl_rx_clk``   0.871 - 1.386   0.546 - 0.881   0.364 - 0.592
==============  ==============  ==============  ==============

The block's sign-off run (``release_v1_2_final``) gives the mean arrival at
its registers at slow as 3.282 ns on ``clk``, 1.200 ns on ``fe_clk`` and
1.360 ns on ``hl_rx_clk``, and the spread of the registers that face ports on
``clk`` in shift as 1.304 ns against the specification's 1.5 ns.

The block's port budgets count from its registers' mean clock arrival and
the chip's from the pin, so the tree's latency needs hold delay at the block's
inputs. ``flow/sgr_chip/hold.tcl`` adds it with the func and shift views.

Resets
------

============  ===========================================  ==================================================
pin           resets                                       synchronisers
============  ===========================================  ==================================================
``rst_n``     every domain                                 ``u_core_reset_sync``, ``u_hl_entry_reset_sync`` on
                                                           ``clk_hl`` for the link's receive entries, and the
                                                           two below
``hl_rst_n``  the link domain, and as a synchronous clear  ``u_hl_reset_sync`` on ``clk_hl``,
              the core logic that faces it                 ``u_link_clear_sync`` on ``clk``
``fe_rst_n``  the front-end domain, and as a synchronous   ``u_fe_reset_sync`` on ``clk_fe``,
              clear the core's capture side                ``u_fe_clear_sync`` on ``clk``
============  ===========================================  ==================================================

Each reset is asserted asynchronously and released at the second edge of
its domain's clock after the pin rises, so you may release it with that clock
stopped. In the core, ``hl_rst_n`` and ``fe_rst_n`` act as clears that change
only at a ``clk`` edge, the first or second after the pin falls. The link and
front-end synchronisers take ``rst_n`` together with their own pin, so you
may release the three pins in any order. What each reset alone clears, and
the first transfer that the chip takes after it, are in *asolo-sgr
interface*, section *Resets*. The front end must hold ``fe_rst_n`` high for
at least 1 us after the last sample of a capture.

Test
----

=====  =============  ===========  =========  ===========================  ===========================
mode   ``test_mode``  ``scan_en``  resets     block constraints            chip constraints
=====  =============  ===========  =========  ===========================  ===========================
func   0              0            in use     ``flow/sgr_core/func.sdc``   ``flow/sgr_chip/func.sdc``
bist   0              0            in use     ``flow/sgr_core/bist.sdc``   ``flow/sgr_chip/bist.sdc``
shift  1              free         held high  ``flow/sgr_core/shift.sdc``  ``flow/sgr_chip/shift.sdc``
=====  =============  ===========  =========  ===========================  ===========================

``bist`` is ``func`` with the BIST select (``u_mbist.bist_en_reg/Q``) left
free, which times the macros' BIST pins at 115 MHz together with the select's
own paths as it rises and falls. The chip times it as func, since the block's
views carry no path through the select; flat timing leaves it free.

For scan, set ``test_mode`` to 1, hold the reset pins high and ``hl_rx_clk``
and ``fe_clk`` low, and clock ``clk`` at up to 20 MHz. The clock muxes then
put every tree on ``clk``, and each reset synchroniser passes its pin
straight through, so a shifted 0 cannot reset the chains. ``scan_en`` high
shifts and low captures. The four chains run from ``scan_in[i]`` to
``scan_out[i]`` in placement order, of 1,317, 1,317, 1,317 and 1,315 flops,
and ``scripts/scan_flush`` shifted them with 0 mismatches on the routed block
(run ``release_v1_2_final``). The chip's sign-off times every mode with the
func views. These carry the clock-to-output arc of each ``scan_out`` pin, which
is the last flop's output in every mode, but no setup or hold arc at
``scan_in`` or ``scan_en``, which case analysis holds off in func. The chip's
shift mode therefore times the scan outputs, and at the top only
``make flat-timing`` judges the scan inputs. The shift views
(``lib/sgr_core_shift_*.lib``) carry both.

Memory BIST has no pin. The ``BIST`` command over the host link starts it,
and registers return the results. It takes about 10,300 ``clk`` cycles,
destroys every macro's contents, and passes and catches a faulty macro on the
synthesis and routed netlists (sign-off ``gatesim``, run
``release_v1_2_final``).

==================  =========================================  ============================================
``sgr_mbist`` port  connected to                               seen at the pins as
==================  =========================================  ============================================
``start``           ``u_sequencer``, on an accepted ``BIST``    ``STATUS`` bit 5 (BIST running)
``done``            ``u_sequencer``                            ``EVENTS`` bit 2 (``BIST_DONE``), ``hl_irq``
``fail[9:0]``       ``u_packet``                               ``BIST_FAIL`` bits 9 to 0, one per macro
``ended``           ``u_packet``                               ``BIST_FAIL`` bit 31
==================  =========================================  ============================================

Spare cells and metal-only ECOs
-------------------------------

``flow/sgr_core/spares.tcl`` places one spare cluster in each 200 um square
of the rows, at the nearest row where the square lies on a macro or the
keep-out. The cells are named ``spare_C_R_ROLE``, with ``C`` counting squares
from the west and ``R`` from the south. The current block has 117 clusters on
13 x 9 squares (``scripts/check_spares.tcl``, run ``release_v1_2_final``).

=====================  =====================================  =========================================
role                   cell                                   inputs
=====================  =====================================  =========================================
``flop0``, ``flop1``   ``sg13g2_sdfrbpq_1``                   ``CLK`` on ``clk``, ``RESET_B`` high, the
                                                              rest low, on no scan chain
``nand``, ``nor``      ``sg13g2_nand2_1``, ``sg13g2_nor2_1``  low
``inverter``, ``mux``  ``sg13g2_inv_1``, ``sg13g2_mux2_1``    low
``low``, ``high``      ``sg13g2_tielo``, ``sg13g2_tiehi``     drive ``spare_C_R_tie_low`` and ``_high``
=====================  =====================================  =========================================

A spare is free while its output is open and its inputs hang on its
cluster's tie nets. The gates carry ``dont_touch``, so that repair neither
uses nor moves them, and the flops are timed on ``clk`` with the rest.

A metal-only ECO leaves the frozen RTL and scripts as they are. Its RTL and
testbench changes are patches in ``eco/``, which ``make irq-eco`` applies to
a copy in ``build/eco`` and synthesises for the equivalence check. The ECO is
a script on the routed database, and ``eco/irq_polarity.tcl`` is the model.

#. Trace the logic to change. The script follows ``hl_irq`` back through
   buffers to ``u_packet.hl_irq_reg`` and takes the last net where the port's
   branch leaves the register's other loads.
#. Take the free spare of the needed type nearest to that logic.
#. Lift its ``dont_touch`` for the edit, move its inputs from the tie net to
   the logic, and drive a new net from its output.
#. Remove the wires of the changed nets only, and route them again.
#. Stop on any routing or antenna violation left (a diode would add a cell),
   and on any cell added, removed, moved or resized.

In run ``release_v1_2_final`` the script found ``hl_irq`` behind
``wire25204``, ``irq_hold28750`` and ``irq_drive28751``, took
``spare_4_5_inverter`` at 147.54 um from the register, moved its input from
``spare_4_5_tie_low`` to ``net25202``, and drove the port's branch from the new net ``irq_inverted``,
so the scan chain keeps the register's true level. It added, moved and
resized no cell, and routed the three changed nets to 0 violations
(``runs/irq_eco.rst`` gives the method on an earlier block). ``make irq-eco-signoff`` signs the ECO off
with ``signoff/sgr_core_eco.toml``, whose ``[frozen]`` table holds the ports,
clock tree, placement, base layers, pins and outline to the routed block.

Hand-off
--------

``make handoff`` reads the block after the metal-only ECO
(``build/flow/sgr_core_eco``) and the sign-off runs, builds none of them, and
writes the views below under ``build/handoff/sgr_core/``. ``MANIFEST.tsv`` in
``build/handoff/`` gives the size, hash and source of every file.

=============================  =====================================================================
file                           content
=============================  =====================================================================
``sgr_core.gds``               the block with the kit's cells and SRAMs, without fill or seal ring
``sgr_core.lef``               the abstract, with each pin's antenna gate or diffusion area
                               (``flow/sgr_chip/abstract.tcl``)
``sgr_core.v``                 the netlist, without fill and decap cells
``lib/sgr_core_CORNER.lib``    func views at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
``lib/sgr_core_shift_*.lib``   shift views at the same corners
``spef/sgr_core_CORNER.spef``  the ECO sign-off run's extraction at the same corners
``sdc/sgr_core_MODE.sdc``      func, bist and shift, as plain SDC
``sdc/source/MODE.sdc``        the committed files of ``flow/sgr_core``
=============================  =====================================================================

There is no bist view, since that mode differs from func only inside the
block. The views assume no driving cell at the inputs, since every arc is a
table against the slew at the pin, and the fast view reads the SRAMs'
Liberty at -55 C, the kit's fast SRAM corner. The committed SDC files source
the sign-off command's clock-arrival procedures, so the plain files are those
constraints read on the final database and written out. Their port budgets
count from a register that the procedures pick at the slow corner.

The tolerance within which the block's Liberty agrees with flat timing at its
pins is stated from the flat-timing comparison (``scripts/flat_timing.tcl``,
``make flat-timing``), which times both levels' netlists with their sign-off
parasitics. The views are written on sign-off's own extraction of the block
(``make views`` runs ``signoff --only parasitics`` first). On such views the
chip read -2.759 ns on the old 8.695 ns ``hl_irq`` bound at slow where flat
timing read -2.989 ns, so the views were 0.23 ns optimistic there (trial
``chip_views_spef`` against ``make flat-timing`` of run ``route_repair``);
views that the flow extracted itself were 2.9 ns optimistic on the same
path.

``flow/sgr_core/views.tcl`` takes only the form of each view from
``write_timing_model``: the pins, their capacitance, the clock latencies and
which arcs exist. The writer's values are kinder than flat timing, because it
leaves out the derates, times every input from an ideal edge, and sets loads
of its own on the ports, which drops each port's wire from the extraction
(the root of the ``hl_rx_clk`` tree also drives ``hl_tx_clk``). The script
therefore measures every arc again on the same database and extraction and
writes the measured values in place of the writer's. Each setup and hold arc
becomes a table against the slews at the clock pin and at the data pin,
timed with the block's 5% derates, since the chip derates no check arc of a
view. Each output arc and each ``hl_tx_clk`` arc becomes a table against the
slew at the clock pin and the load beyond the pin, timed without derates,
since the chip derates those arcs as it does its own cells. While the checks
are measured, every output carries the input of an ``sg13g2_IOPadOut16mA``
pad, as in the chip. Each input pin gives its capacitance as a range, so that
hold at the chip loads the pin's driver as flat timing does. The log of each
session (``views_MODE_CORNER.log``) lists every arc with the writer's value
and the measured one, and a session takes about 3.5 minutes. The hand-off of
run ``release_v1`` was written before this change; those of ``release_v1_1``,
``release_v1_1b`` and ``release_v1_2_levels`` (30 files) carry the measured
views.

``make pin-agreement`` compares the chip timed on the block's func views
with flat timing, pin by pin, at slow and fast. For each signal pin of
``u_core``, each edge at the pin and each clock that captures the path, it
takes the worst setup and hold slack in both analyses, and it fails when the
view is kinder than flat timing by more than 0.05 ns
(``PIN_TOLERANCE``). Paths that end at an unclocked pin inside the block are
left out. Flat timing finds them only under the chip's ``set_max_delay
-from`` on the reset inputs, at antenna diodes and at the reset bypass muxes
that ``test_mode`` at 0 cuts off, where no check is made. An earlier form of
the comparison took the worst of those against the view's recovery checks,
which gave the reset inputs' 1.86 ns. The differences below are the view's
slack minus flat timing's, so a positive one means the view is kinder (run
``release_v1_2_levels``).

======================================  ================  ================  ================  ================
pins                                    setup, slow       hold, slow        setup, fast       hold, fast
======================================  ================  ================  ================  ================
``hl_rx_data[3:0]``, ``hl_rx_valid``    -0.013 to -0.008  +0.017 to +0.021  0.000 to +0.002   +0.002 to +0.004
``hl_tx_data[3:0]``, ``hl_tx_valid``    -0.062 to -0.055  -0.072 to -0.058  -0.026 to -0.022  -0.020 to -0.013
``fe_i[1:0]``, ``fe_q[1:0]``            -0.010 to -0.004  +0.004 to +0.009  -0.005 to +0.001  0.000 to +0.004
``rst_n``, ``hl_rst_n``, ``fe_rst_n``   -0.021 to +0.014  none timed        -0.007 to +0.007  none timed
``hl_irq`` (bounded, 20 ns)             -0.008 to -0.007  none timed        -0.002             none timed
``scan_out[3:0]`` (bounded, 25 ns)      -0.011 to +0.017  none timed        -0.003 to +0.008  none timed
======================================  ================  ================  ================  ================

Every pin is within 0.05 ns. The kindest setup figure is +0.017 ns at
``scan_out[3]`` at slow, and the kindest hold figure +0.021 ns at
``hl_rx_data[1]`` at slow.

An output whose pad lies far from its pin needs a buffer beside the pin.
``scan_out[3:0]`` and ``hl_irq`` reach their pads over 749 to 1,430 um of
the chip's wire. Without a buffer each pin drives about 0.34 pF of the
block's own wire and about 0.13 pF and 530 to 730 ohm of the chip's. The
view is exact at the pin, but the chip times its own wire from the pin as
if the pin's edge were a ramp, so at slow the pad saw 1.05 ns of slew on
``scan_out[3]`` where flat timing gave 1.20 ns, and the view was kinder by
0.100 ns (run ``release_v1_1``). A Liberty arc cannot carry that, since it
depends on the chip's wire. ``flow/sgr_chip/diodes.tcl`` therefore places an
``sg13g2_buf_4`` beside each block output whose output pad lies more than
600 um away, so that the pin drives a short net into a cell input, which the
view's tables do describe. The link's outputs are left without, because
they are timed against the forwarded clock and their pads lie within
about 510 um. Do the same at any top that places the block: give a long
output a buffer at the pin, or time the top flat.

The views are up to 0.072 ns more pessimistic than flat timing on the
link's outputs, because the chip cannot credit the clock path that the
forwarded clock and the data share inside the block. The clock, scan and
``test_mode`` pins have no data path through them in func and are not
compared.

Flat timing reads the block's worst setup path about 0.18 to 0.25 ns slower
than the block's own sign-off run (+0.073 ns against +0.315 ns at slow in
runs ``release_v1_2_levels`` and ``release_v1_2_final``, +0.188 ns against
+0.370 ns in ``release_v1_1b``, +0.003 ns against +0.249 ns in ``release_v1``, and
+0.014 ns against +0.260 ns in run
``make_signoff_estimates``). The cause is the timer, not the hierarchy:
OpenSTA alone on the block's netlist, SPEF and func constraints reads the
same +0.014 ns (trial ``flat_trace``), with either order of SDC and SPEF.
OpenSTA takes a load pin's capacitance for max delay from the top of its
Liberty ``rise_capacitance_range`` or ``fall_capacitance_range``, while the
sign-off run's report gives the pin's nominal ``rise_capacitance``: on that
path ``fanout23124/X`` drives 69.9 fF of wire, five ``sg13g2_xnor2_1`` inputs
and one ``sg13g2_buf_2`` input, 104.2 fF in OpenSTA (6.33 fF for each xnor2
input) and 98.7 fF in the sign-off report (5.25 fF), and each of the path's
25 stages is 1 to 3% slower for it. The flow, the block's views and flat
timing all run OpenSTA, so the views read the block's paths as flat timing
does, about 0.25 ns more pessimistic on a 7.7 ns path than the sign-off run.

The block's Liberty carries the func mode only into the chip's sign-off, so
its scan inputs' hold in shift shows only in flat timing. The chip's flow
times its own shift hold on the block's shift views and puts chains of delay
cells between the scan pads and the block's ``scan_in`` and ``scan_en`` pins
(``flow/sgr_chip/hold.tcl``), since the block's tree clocks the first
registers of each chain up to 4.26 ns after the chip's clock pin.

Open items
----------

Release 1.2 is signed off; the README's *Status* gives its state. What stays
open for integration:

* Flat timing meets setup with 0.073 ns to spare at slow, on the block's
  own worst path. Anything the top adds to the block's clock or supply eats
  into that, so time a changed top flat.
* Near their limits (run ``release_v1_2_final``): ``hold28645/X`` drives
  296.7 fF against 300 fF at slow, and the port skew of ``clk`` in shift is
  1.304 ns against 1.5 ns. The worst SRAM output load is 48.87 fF against
  64 fF at typical, and the largest fanout 7 against 8.
* The keep-out's cut from the abstract and from the chip's block fill is
  left to the product group, as described under *Keep-out*.
