Repair with placement estimates on sign-off's parasitics
=========================================================

Run ``signoff_core_repair`` (``runs/route_repair.rst``) missed setup by
0.650 ns, and every one of its capacitance pins sat on a buffer that the
repair on extracted parasitics had inserted: an ``sg13g2_buf_1`` on 205 fF,
or a buffer that pull-off or legalisation had moved from its loads. This
run finds why the repair sized those buffers as it did, changes the repair,
and runs ``make signoff`` again. The RTL is the frozen one (33,022 cells
after synthesis).

The whole run was ``make place THREADS=8`` then ``make signoff
THREADS=12``, from an empty build folder in the working checkout. The flow
files were those of commit ``35c271f`` for every stage; the checkout also
held edits to the documents. It is not a run from a clean checkout. Figures
are the flow's ``report_corners`` lines, slow corner unless named.

Why the repair sized buffers for no wire
----------------------------------------

The repair read sign-off's SPEFs and nothing else. The timer keeps a net's
parasitics on its driver pin, so when the repair put a buffer on a net, the
driver kept the whole extracted network of the net that it drove before,
while the new buffer's output had none (``EST-0027``, wire-load models,
which give no wire here). A trial on a small routed block showed both: the
driver of a net of 31.5 fF still read 31.5 fF after a buffer took its
loads, and the buffer read 23.2 fF, its pins alone. With
``estimate_parasitics -placement`` before the SPEFs, the same trial read
2.7 fF on the driver and 31.7 fF on the buffer. A cell moved by
legalisation kept its net's old estimate in the same trial until the cell
was swapped for its own master, which marks its nets.

``flow/sgr_core/eco.tcl`` now:

* removes the fillers and opens the incremental global route before the
  estimate (removed after it, the fillers left the estimate inconsistent,
  ``EST-0104``, and the repair's pin swaps need the router open), then
  estimates every net from placement and reads sign-off's SPEFs over it;
* leaves ``sg13g2_buf_1`` out;
* repairs twice: once where repair puts its cells, and again after pull-off
  and legalisation, on every net of a moved cell, with the global route of
  those nets made again in between;
* drives ``hl_irq`` from an ``sg13g2_buf_8`` after its hold delay cell.

Flow
----

==============================  ==========  =========  ===================
stage                           setup slow  hold fast  notes
==============================  ==========  =========  ===================
clock tree, repaired            +0.170 ns   +0.050 ns
global route, before repair     -0.275 ns   -0.086 ns
global route, after antennas    +0.047 ns   +0.047 ns  0 overflow
sign-off's SPEF of 6_2_route    -0.067 ns   -0.092 ns  read in ``eco.tcl``
first pass, before legalising   +0.119 ns   +0.081 ns
second pass, before legalising  +0.127 ns   +0.081 ns
==============================  ==========  =========  ===================

Placement took 6 minutes at 8 threads, and detailed routing 27 minutes at
12 threads with 0 violations; antenna repair took 34 nets to 0 in one
round. Global route repeats run ``grt_no_buf1`` to the picosecond (+0.047
ns at slow and fast), so placement with ``sg13g2_buf_1`` left out of its
fanout repair, routed here for the first time, reproduces at a thread count
other than that trial's.

Sign-off's extraction of the routed database (``-D stage=6_2_route``) read
-0.067 ns, against -1.058 ns in run ``route_repair``. The first pass
resized 70 cells and inserted 143 buffers for slew, capacitance and fanout,
5 for setup and 51 for hold. Pull-off moved 59 new cells off the macros,
the farthest 476 um, and legalisation moved 344 cells at most 89.4 um.
The second pass found 14 slew and 40 capacitance violations on the moved
cells' nets and changed no cell for them; it inserted 6 hold buffers.
350 cells were placed or moved and 754 nets routed again, detailed routing
took 18 minutes to 0 violations, and antenna repair took 39 nets to 4 and
0 in two rounds.

Cells by class on the final database (``scripts/cells_by_class.py``):

=========================  ======  ==========
class                      cells   area (um2)
=========================  ======  ==========
synthesised logic          32,961  632,117
placement repair           5,765   60,574
hold delay cells           2,405   39,273
clock-tree buffers         2,358   88,621
tie cells                  1,448   10,509
spare clusters             936     21,016
antenna diodes             524     2,852
global-route repair        202     4,264
post-route repair          149     3,204
clock gates                59      1,820
clock-tree stage repair    41      421
total                      46,848  864,671
=========================  ======  ==========

Core, run ``signoff_core_estimates``
------------------------------------

::

   SIGNOFF FAIL sgr_core (not signed off): 26 passed; failed: slack; open: parasitics, electrical

* Setup is met: +0.260 ns at slow in func and bist (it was -0.650 ns in
  ``signoff_core_repair``). The pending row for setup has nothing under it.
* Hold is met in func and bist at every corner (+0.064 ns at fast). In
  shift, one path misses: ``scan_in[0]`` to ``u_capture_fe.word[5]_reg/SCD``,
  -0.009 ns at slow and -0.027 ns at fast. The repair on extracted
  parasitics times func only.
* Clocks pass (21 of 21), with clock-pin slew within 150 ps at typical.
* Electrical, at slow: 9 slew and 10 capacitance pins over; at typical 3
  and 10, at fast 3 and 3. Eight of the capacitance pins are
  ``sg13g2_dlygate4sd3_1`` hold cells that the first pass inserted at the
  driver end of a 510 um run down to the sample store's write data
  (worst ``hold28711/X`` 418 fF against 300 fF), whose wire buffers then
  see the slew (worst ``wire23814/A`` 2.663 ns against 2.507 ns). The
  other two are ``u_fold.store_rd_addr[2]`` and ``[6]``, up to 372 fF, and
  the SRAM pins are ``A_BIST_ADDR[4]`` and ``[5]`` and one ``A_REN`` of
  the sample store (worst 0.706 ns against 0.595 ns at slow).
* Parasitics: ``spare_11_2_tie_low`` is read as partly annotated at every
  corner, as in the two runs before. Its SPEF network joins the spare
  mux's ``A0`` and ``A1`` to two nodes of their own and nothing else. The
  routed wire is written as 38 paths that meet only at their end points,
  and the branch to the mux meets the rest where a Metal2 segment ends on
  the end of another at (2307.84, 508.20) um.
* DRC, LVS, routing, antenna, gate simulation (24 of 24), power
  (86.97 mW), IR (0.09% worst), coverage and mutants pass.

The ECO, run ``irq_eco_estimates``
----------------------------------

``make irq-eco`` found ``hl_irq`` behind ``wire24986``, ``irq_hold28802``
and ``irq_drive28803`` and took ``spare_5_5_inverter``, 101.7 um from
``u_packet.hl_irq_reg``, onto ``net24985`` ahead of ``wire24986``. Its
router ran every pass and ended with 0 violations after 35 minutes at 4
threads; 0 cells were added, moved or resized, and 0 antenna violations
were left.

::

   SIGNOFF FAIL sgr_core_eco (not signed off): 24 passed; failed: routing, lvs, parasitics, slack, clocks; open: electrical

Frozen (7 of 7), equiv, rtl, gate simulation (24 of 24), DRC, antenna,
power and IR pass. Routing, LVS and clocks fail only on pending rows left
from run ``irq_eco_channels`` (its short and the old clock slew), under
which nothing fails now; those rows are removed. Slack, parasitics and
electrical are the routed core's own misses above.

Chip, run ``signoff_chip_estimates``
------------------------------------

The chip was built on the block's views, which now read sign-off's SPEFs
of the final core. The ``hl_irq`` bound at the chip pin is now one
host-link period, 20 ns, as ``flow/sgr_chip/func.sdc`` gives its reason:
the path adds the clock pad, the block's tree and the output pad into the
board's 10 pF, which alone takes about 5 ns at slow, so one core period
(8.695 ns, the bound at the block's port) cannot hold at the pin. The
block now drives ``hl_irq`` from an ``sg13g2_buf_8``.

::

   SIGNOFF FAIL sgr_chip (not signed off): 27 passed; failed: slack, electrical; open: levels

* Slack fails only on the pending row for ``hl_irq``'s output setup, under
  which nothing fails now: setup +2.098 ns, hold +1.172 ns on the views.
* Electrical: ``u_pad_test_mode/p2c`` reaches 2.497 ns of slew at slow
  against the pad's 1.2 ns, in every mode. The block's ``test_mode`` pin
  reads 862 fF in its slow view: the port runs straight across the block to
  seven muxes and carries 27 antenna diodes, and the flow buffers no input
  under case analysis. Earlier chip runs, on views of the flow's own
  extraction, passed this item.
* DRC with density (the extra rules run at the chip, which has 197 cells),
  LVS (24 of 24), antenna, IR (0.41%), power (93.23 mW) and gate
  simulation (24 of 24) pass. ``levels`` is open on the block.

Flat timing, in run ``make_signoff_estimates``
----------------------------------------------

``make flat-timing`` read both levels' sign-off netlists and parasitics
(six sessions in 46 s):

::

   flat_timing: func slow PASS: setup 0.014 ns, hold 0.140 ns
   flat_timing: bist slow PASS: setup 0.014 ns, hold 0.140 ns
   flat_timing: shift slow FAIL: setup 12.783 ns, hold -2.401 ns; hold slack -2.401 ns
   flat_timing: func fast PASS: setup 5.151 ns, hold 0.023 ns
   flat_timing: bist fast PASS: setup 5.151 ns, hold 0.023 ns
   flat_timing: shift fast FAIL: setup 19.674 ns, hold -1.106 ns; hold slack -1.106 ns

Func and bist now pass flat at both corners, with the ``hl_irq`` bound
met. The worst flat setup path is the core's own worst,
``u_fft.u_butterfly0.u_multiplier.g_row[1].negate_re_reg`` to
``partial[9]_reg``, at +0.014 ns flat against +0.260 ns in the core's run.
Its clock paths differ as expected (the pad adds 0.59 ns to both, and the
reconvergence credit grows from 0.268 to 0.43 ns), but its data path reads
7.87 ns flat against 7.67 ns, 1 to 3% slower at each stage, on the same
SPEF and the same Liberty. A flat session with capacitance shown reads
more load on some of the path's nets than the core's run does:
``fanout23124/X`` drives 104.2 fF flat against 98.7 fF, at 0.339 ns of slew
against 0.320 ns, while ``fanout21684/X`` reads 125.5 against 124.7 fF. So
the two analyses annotate the same SPEF differently; why has not been
traced, and that difference, 0.24 ns here as in the run before, stays
open.

Shift fails flat on hold at the scan inputs: ``scan_in[0]`` to
``u_capture_fe.word[5]_reg`` by 2.401 ns at slow, and ``scan_in[3]`` and
``scan_en`` to registers in the peak lanes and the transform by up to
1.07 ns. The block's tree clocks these registers up to 4.26 ns after the
chip's clock pin, and the tester's input hold counts from the pin. The
chip's flow saw this: its shift hold repair on the block's shift views
read -3.016 ns, inserted one buffer and stopped at -2.241 ns with
``RSZ-0064`` (``flow/sgr_chip/hold.tcl``). The chip's sign-off times the
block by one Liberty view per corner, the func one, in which ``scan_en``
and the scan inputs are held by case analysis, so it reads no hold check
at those pins and passes. Flat timing is the check that sees it.

The last fixes, trial ``fix_trial``
-----------------------------------

The core's remaining misses each have a plain cause: a delay cell that
drives a long wire, a register on a long wire, a scan input that the func
repair never times, and a tie net whose wire the extraction reads in two
pieces. ``flow/sgr_core/fix_shift.tcl`` and ``flow/sgr_core/fix.tcl`` (two
sessions) take them on sign-off's SPEFs of the repaired core, with the same
placement estimate under them as ``eco.tcl``:

* in shift, a delay cell in front of each endpoint under 0.05 ns of hold
  at slow or fast;
* at every pin over its slew or capacitance limit, the driver's buffer
  becomes an ``sg13g2_buf_8``, or an ``sg13g2_buf_8`` goes beside any
  other driver, or at the middle of the loads where the driver is already
  an ``sg13g2_buf_8``;
* a delay cell in front of each func endpoint then under 0.05 ns of hold,
  since a stronger driver takes delay out of paths that hold repair
  lengthened;
* the nets that the timer reads partly annotated from the SPEFs are routed
  again, with every other changed net, after legalisation with the
  unchanged cells locked.

Trial ``fix_trial`` ran them on this run's ``6_final.odb`` in a folder of
its own, at 6 threads, then antenna repair, the GDS and a whole sign-off
run (``-D build``, without ``--record``). ``fix_shift.tcl`` inserted 9
delay cells; ``fix.tcl`` inserted 13 ``sg13g2_buf_8`` and 3 delay cells,
moved or placed 25 cells and routed 48 nets again, to 0 violations; antenna
repair took 5 nets to 0 in one round.

=========================  ==========================  =============
figure                     ``signoff_core_estimates``  ``fix_trial``
=========================  ==========================  =============
setup at slow              +0.260 ns                   +0.249 ns
hold at fast, func         +0.064 ns                   +0.082 ns
hold at fast, shift        -0.027 ns                   +0.070 ns
slew and capacitance pins  9 and 10 at slow            0
ports without a buffer     5                           4
partly annotated nets      1                           2
=========================  ==========================  =============

The spare tie net was routed again and is still read in two pieces, and one
new net (``net28811``) is read so too; routing it again does not cure the
extraction's reading. The ports without a buffer are ``fe_rst_n``,
``hl_rst_n``, ``hl_tx_clk`` and ``scan_in[3]`` (``scan_in[0]`` now meets the
shift delay cell); in run ``signoff_core_estimates`` they stood among the
electrical items under its pending row.

The rule for ports was then widened to every port that meets a cell other
than a buffer, a delay cell or a diode, or joins more than 8 pins, with the
clock inputs left to their muxes (commit ``832d488``). Trial
``fix_trial2`` ran the stage as committed on the same database at 4
threads: it buffered ``fe_rst_n``, ``hl_rst_n``, ``scan_in[3]`` and
``test_mode``, left ``hl_tx_clk``, whose port carries a generated clock in
the block's constraints, and routed to 0 violations; antenna repair took 5
nets to 1 and 0 in two rounds. Its sign-off run printed, before this record
was written:

* slack: setup +0.248 ns at slow, hold +0.077 ns at fast in func and
  +0.070 ns in shift; the item fails only on the pending row for shift
  hold, under which nothing fails;
* electrical: ``port_buffers`` fails on ``hl_tx_clk`` alone, and two
  sample-store pins, ``A_BIST_WEN`` of ``u_sram0`` and ``u_sram1``, read
  0.598 ns of slew at slow against 0.595 ns, which ``fix_trial`` had
  passed: the new port buffers moved the routing near them;
* parasitics: the same two nets as ``fix_trial``.

Its DRC, LVS and the rest had not finished.

The chip on the ECO'd block, run ``chip_eco_estimates``
-------------------------------------------------------

``make chip-eco`` built the chip on the ECO's block with the routed top
unchanged. In ``make signoff`` its sign-off stopped at once:
``signoff/sgr_chip_eco.toml`` named the ECO's report folder, and the
command reads its ``report.json``. With that fixed, ``make
chip-eco-signoff`` ran again by itself at 4 jobs:

* frozen (21 of 21: no cell added, removed, resized or moved at the top),
  slack (30 of 30), parasitics, routing, antenna, power, IR, bench and
  coverage pass;
* electrical fails on the ``test_mode`` pad, as at the chip;
* LVS errors on ``inside/sgr_core``: the ECO's own run failed its LVS item
  on the pending row left from run ``irq_eco_channels``, so nothing shows
  the block clean to this run. The ECO's LVS comparison itself passed.

Gate simulation passed too (24 of 24, the patched bench on the chip's
netlist with BIST and the faulty-macro runs). Its DRC and mutants had not
finished when this record was written, so the run has no verdict here.
