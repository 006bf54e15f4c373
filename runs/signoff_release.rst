Last fixes and the release run
==============================

Run ``make_signoff_estimates`` (``runs/signoff_estimates.rst``) left the
core with shift hold, slew, capacitance, port-buffer and parasitics misses,
the chip with the ``test_mode`` pad's slew, and flat timing with shift hold
at the scan inputs. This record gives the fixes that followed, the trials
that judged them, and the run that carries them.

Trials
------

All trials ran on databases of run ``make_signoff_estimates`` or of trial
``fix_trial2``, in folders of their own, at 4 threads.

``fix_guides``: ``flow/sgr_core/fix.tcl`` of commit ``a0046dc`` on the
output of ``fix_shift.tcl`` in ``fix_trial2``.

* SRAM inputs within 3% of their slew limit at slow now count as
  violations. Eleven SRAM pins were found, among them both ``A_BIST_WEN``
  pins of the sample store (0.585 ns against 0.5952 ns here, 0.598 ns at
  sign-off in ``fix_trial2``) and three ``BIST_EN`` pins of the period
  buffer. 24 pins in all: 1 buffer upsized and 16 inserted.
* ``hl_tx_clk`` got its port buffer. The host-link clock mux drove it
  beside its tree's root.
* ``spare_11_2_tie_low`` was split into six nets, each with its own tie
  cell.
* The incremental global route left ``net28811`` without a guide: 0 guides
  before and after a second incremental round. That net runs from a shift
  hold cell to ``u_link_phy.u_rx_fifo.g_pointer_sync[1].u_read_sync.stage1_reg/D``,
  in one routing cell. In ``fix_trial2`` it reached ``6_final.odb`` with
  no wire, and sign-off read it as unannotated.
* A plain ``global_route`` after the incremental one guided it. It also
  guided the other changed nets again, without the usage of the routed
  ones. Detailed routing then ran all 64 iterations in 57 minutes and
  ended with 160 shorts, all on Metal5 against the ``VDD`` and ``VSS``
  straps, on four long hold-cell nets.
* ``fix.tcl`` now gives such a net guides of its own: the routing cells
  under its pins' bounding box, grown by one cell, on Metal1 to Metal3.

``chip_shift_chain``: ``flow/sgr_chip/hold.tcl`` in shift, on
``4_2_hold_func.odb`` of ``make_signoff_estimates``, with the block's shift
views.

* ``repair_timing`` stopped as before at -2.241 ns at slow (``RSZ-0064``,
  one buffer).
* The new loop puts one ``sg13g2_dlygate4sd3_1`` in front of each block
  pin fed by a scan port that is under the 1.0 ns margin, and times again.
* 31 cells in 8 rounds on ``scan_in[0..3]`` and ``scan_en``.
* Shift hold on the views went from -2.241 to +2.382 ns at slow. At fast
  it reads +0.782 ns, on a path that does not start at a scan port. Setup
  is +12.953 ns.
* A first form of the loop also chained the functional inputs under the
  margin, 36 cells. Those inputs are timed in func at their own clocks, so
  the loop now takes only paths that start at a scan port.

``flat_trace``: OpenSTA alone on the block's sign-off netlist, SPEF and
``flow/sgr_core/func.sdc`` of run ``signoff_core_estimates``.

* It reads +0.014 ns on the worst setup path at slow, with either order of
  SDC and SPEF, as flat timing does. The block's own sign-off run reads
  +0.260 ns.
* The net ``fanout23124/X`` has 69.9 fF of wire in both. OpenSTA reports
  a pin capacitance of 25.0 to 34.3 fF and a total of 95.0 to 104.2 fF.
  The sign-off report gives 98.7 fF for the rising edge.
* The loads are five ``sg13g2_xnor2_1`` inputs and one ``sg13g2_buf_2``
  input. Their nominal ``rise_capacitance`` values (5.25 and 2.50 fF) sum
  to the sign-off figure. The tops of their ``rise_capacitance_range``
  (6.33 and 2.65 fF) sum to OpenSTA's.
* So flat and hierarchical timing agree. The 0.246 ns lies between the
  two timers' reading of pin capacitance, and the block's views, which
  OpenSTA writes, read as flat timing does (``doc/integration.rst``).

``handoff_trial``: ``make handoff`` on the databases of
``make_signoff_estimates``, into a folder of its own, wrote all 30 files
and the manifest. The chip ECO's sign-off of that run had no
``report.json``, so that trial used the chip's own run and database.
``make handoff`` now reads the chip on the ECO'd core and its sign-off run.

Release run, first pass
-----------------------

A clean clone of ``a0046dc`` beside the lock, with an empty build folder,
ran ``make place THREADS=8`` and then ``make signoff THREADS=12`` from
22:46.

Two fast-forwards of that clone came before any stage read the files they
changed:

* to ``ce6d125`` at 22:58, with the pending list cleared and the hand-off
  defaults;
* to ``680ccf4`` at 23:49, with the guides of ``fix_guides``.

Up to the repair on extracted parasitics, the core came out as in
``make_signoff_estimates``: antenna repair at that stage took 39 nets to
4 and then to 1.

The last fixes then ran:

* ``fix_shift.tcl`` added 9 delay cells.
* ``fix.tcl`` added and changed the cells listed under ``fix_guides``,
  placed or moved 41 cells and routed 73 nets again.
* ``net28811`` got its own guides.
* Detailed routing took 13 minutes to 0 violations, and every net with two
  or more pins had wires.
* Antenna repair took 7 nets to 1. In its second and third rounds it
  inserted four diodes each time, and the last net went from two
  violating pins to one: ``bist_sample_dout[244]`` at
  ``_53598_/A3``, ratio 368 on Metal4 against 200.

The core's sign-off, stopped once its failures were known:

* Passed: slack (57 of 57: setup +0.249 ns at slow in func and bist, hold
  +0.082 ns at fast), electrical (28 of 28, every port buffered), clocks,
  sdc, constrained, exceptions, corners, grid, placement, bench and
  coverage.
* Failed: antenna on ``bist_sample_dout[244]``.
* Failed: parasitics, on four of the six split tie nets.
* Error: rtl, structure, equiv, crossings, power and ir. Yosys stopped on
  the written netlist, because each new tie cell had the same name as its
  net (``spare_11_2_tie_low_split_0`` was both).
* The first tie net, ``spare_11_2_tie_low``, is now read whole.

Two changes went in from ``0443b53``:

* The new tie cells are named after the tie cell.
* ``antennas.tcl`` runs a second time after the fix, for up to three more
  rounds.

The clone was fast-forwarded to that commit, and ``make signoff
THREADS=12`` went on from the last-fix stage at 01:16. The machine was
shut down during its detailed routing, and nothing of that pass was kept.

Release run, second pass
------------------------

The machine that followed had an empty build cache, so the second pass
began again from synthesis, on a clean clone of ``0443b53`` beside the
lock, with ``make place THREADS=8`` from 04:18.

One change went in before ``make signoff`` started, at 04:29: the last
antenna repair, ``flow/sgr_core/antenna_buffer.tcl`` (commit
``10e67bb``). The first pass had shown that diodes do not clear
``bist_sample_dout[244]``: rounds two and three each inserted four and
left the gate over its ratio. The new stage puts an ``sg13g2_buf_8``
beside each gate pin that the checker still names after the diode rounds.
The long wire then ends on the buffer's input, whose gate area is three to
four times that of a logic input, and the gate hangs on a short new net.
Only the new buffers are legalised, with every other cell locked, and only
the nets that changed are routed again. The clone was fast-forwarded to
``10e67bb`` while placement ran; placement reads no file that the commit
changed. ``make signoff THREADS=12`` then ran from 04:29.

Two trial processes of ``antenna_buffer.tcl`` (below) ran beside it from
05:52 to 08:26 on 3 threads each. They were meant to be stopped at 06:01
and 06:53, but the command that stopped them matched their input path,
which they took from the environment, not from the command line, so they
went on. The release run's stages after placement therefore ran on about
9 free cores and took longer than in the first pass.

Where the run stood at 09:55, when this record was written:

* Placement, tree and global route as in the first pass. Detailed routing
  and antenna repair of the core: 34 nets (40 pins) to 0 in one round.
* Repair on sign-off's extraction (``6_4_eco.odb``): 350 cells placed or
  moved, 754 nets routed again, detailed routing from 06:16 to 06:58;
  antenna repair 39 nets (48 pins) to 4 (6 pins) to 0.
* Sign-off's extraction of that database (``6_6_eco_rc.log``) read one net,
  ``spare_11_2_tie_low``, as partly annotated, as in the first pass.
* The last fixes, as in the first pass: 24 pins over or near their limit
  (11 SRAM inputs within 3%), 1 buffer upsized, 16 inserted, 5 port
  buffers (``fe_rst_n``, ``hl_rst_n``, ``hl_tx_clk``, ``scan_in[3]``,
  ``test_mode``), ``spare_11_2_tie_low`` split into 6 nets, 41 cells
  placed or moved, 73 nets routed again, ``net28811`` given its own
  guides, detailed routing from 08:16 to 08:41, and every net with two or
  more pins wired. Before legalisation the fix read setup +0.014 ns at
  slow and hold +0.056 ns at fast on the placement estimate of its new
  nets.
* Antenna repair after the fix: 7 nets (7 pins) to 1 net (2 pins), and
  the second round again left 1 net with 2 pins, as in the first pass.
  The third round was running.

The last antenna repair, ``6_final.odb``, the GDS, the views and every
sign-off run of this pass had not been reached when the machine stopped.
This pass is ``make_signoff_release`` in ``runs.csv``.

Trial ``antenna_buffer_trial``
------------------------------

``flow/sgr_core/antenna_buffer.tcl`` on a copy of the core's routed
database taken before its first antenna repair (``6_2_route.odb`` of the
release run, 34 violating nets and 40 violating pins), at 3 threads.

* A first form took every load of a violating net, since the checker's
  report lists every pin of such a net: 156 buffers. After two rounds it
  read 0 violations.
* The committed form reads the report line by line and takes only pins
  with a ratio marked ``(VIOLATED)``: 40 pins, the same count as the
  checker's. Its parser stopped on a report with an unknown line, as it
  should. One round took 40 pins to 4 pins on 3 nets. The second round's
  detailed routing was stopped unfinished, so this form has not been seen
  to reach 0.
* The first round placed two buffers for SRAM pins at the macro's origin,
  and pull-off moved them 638.8 um. Buffers now stand at their pin.

The release run
---------------

Run ``release_v1``: a clean clone of ``758850c`` beside the lock, on a new
machine with an empty build cache, the build folder linked to a folder of
its own. ``make place THREADS=8`` ran from 15:02 and ``make signoff
THREADS=12`` from 15:06. Nothing else ran on the machine until the
sign-off runs had started. ``make signoff`` ended at 18:27 with ``make
signoff: every step passed``, 3 hours 25 minutes after the start.

The core's stages came out as in the second pass, line for line where the
logs were compared:

* Detailed route of the core to 0 violations; antenna repair 34 nets
  (40 pins) to 0 in one round (15:27 to 15:34).
* Repair on sign-off's extraction (``6_4_eco.odb``): 350 cells placed or
  moved, 754 nets routed again, routed by 15:45; antenna repair 39 nets
  (48 pins) to 4 nets (6 pins) to 0.
* Last fixes: 24 pins over or near their limit (11 SRAM inputs within 3%),
  1 buffer upsized, 16 inserted, 5 port buffers (``fe_rst_n``,
  ``hl_rst_n``, ``hl_tx_clk``, ``scan_in[3]``, ``test_mode``),
  ``spare_11_2_tie_low`` split into 6 nets, 41 cells placed or moved,
  73 nets routed again, ``net28811`` given its own guides, routed by 16:14
  with every net of two or more pins wired.
* Antenna repair after the fix: 7 nets to 1 net (2 pins), 1 net (2 pins),
  1 net (1 pin); the added rounds inserted 1 diode and read 0 (16:53).
* The last antenna repair (``antenna_buffer.tcl``) found no violation and
  added no buffer, so ``6_final.odb`` is the fix stage's database.
* Views at three corners in func and shift, one session each, 16:54 to
  16:56.

Sign-off verdicts, each the last line of its run:

=================  =================================================================  ========================
level              verdict                                                            not applicable
=================  =================================================================  ========================
``sgr_core``       SIGNOFF PASS, 29 passed                                            frozen, rebuilt, levels,
                                                                                      faults, record
``sgr_chip``       SIGNOFF PASS, 30 passed                                            frozen, rebuilt, faults,
                                                                                      record
``sgr_core_eco``   SIGNOFF PASS, 30 passed                                            rebuilt, levels, faults,
                                                                                      record
``sgr_chip_eco``   SIGNOFF PASS, 31 passed                                            rebuilt, faults, record
=================  =================================================================  ========================

Figures of the core's run (``runs/signoff.csv``):

* Setup +0.249 ns at slow in func and bist, +3.512 ns at typical,
  +5.230 ns at fast. Hold +0.083 ns at fast, +0.148 ns at typical,
  +0.233 ns at slow, the same in shift.
* Electrical 28 of 28: no pin over. The closest are
  ``u_period_buffer.u_sram1.u_macro/B_DOUT[8]`` at 63.82 fF against 64 fF
  and ``u_sample_store.u_sram0.u_macro/A_BIST_ADDR[7]`` at 0.513 ns against
  0.595 ns at slow.
* Clock-pin slew 112 ps at typical against 150 ps. Port skew of
  ``clk_core`` in shift 1.204 ns at slow against 1.5 ns.
* Mean clock arrival at the registers at slow: 3.233 ns on ``clk``,
  1.205 ns on ``fe_clk``, 1.080 ns on ``hl_rx_clk``.
* 46,904 placed cells, 865,532 um2, 54.13% of the core; 3,629,828 um of
  wire; 0 router and 0 DRC violations.
* Power 86.98 mW on the peak window, IR drop 0.094% (1.12 mV).
* Coverage 99.28% of lines and 99.10% of branches; 86.7% of mutants
  killed, 75% of control mutants.

Figures of the chip's run: setup +1.938 ns at slow (``hl_tx_data[3]``
output), hold +1.239 ns at fast (``hl_tx_data[0]`` output), shift output
hold +3.155 ns at fast (``hl_irq``), no pin over its slew or capacitance
limit, DRC with density and the kit's extra rules (238 cells) 0 markers,
LVS 24 of 24, IR 0.409% on VDD and 0.321% on VSS at 93.25 mW, ``levels``
pass on the core's run.

The metal-only ECO (``make irq-eco``) found ``hl_irq`` behind
``wire24986``, ``irq_hold28802`` and ``irq_drive28803``, took
``spare_5_5_inverter`` at 101.7 um from ``u_packet.hl_irq_reg``, moved its
input from ``spare_5_5_tie_low`` to ``net24985``, and routed the three
changed nets to 0 violations (139 after the first pass, then 0) with
0 cells added, moved or resized and 0 antenna violations. The ECO's
sign-off keeps setup +0.249 ns and hold +0.082 ns. The chip on the ECO'd
block passes ``frozen`` 21 of 21, so the top is unchanged, and the same
timing, DRC, LVS and IR as the chip.

The project's own checks in the same run:

* ``scripts/scan_flush``: four chains of 1,310 flops, 1,582 cycles at
  50 ns, 272 bits compared on each, 0 mismatches.
* ``scripts/reset_xcheck``: the RTL and the routed netlist (46,914
  instances) reach known outputs after reset from X.
* ``scripts/check_spares.tcl``: 117 complete clusters (at least 110), no
  square without one nearby, decap 1,195,336 um2, 138.1% of the cell area,
  0 gaps where decap fits.
* ``make flat-timing``, both levels' sign-off netlists and parasitics in
  one timer: setup +0.003 ns at slow in func and bist, +12.990 ns in
  shift; hold +0.194 ns at slow and +0.056 ns at fast in every mode.
* ``scripts/check_floorplan.tcl``: 15 passed, 0 failed.

Flat timing reads the core's worst setup path 0.246 ns slower than the
core's own run (+0.003 ns against +0.249 ns), the pin-capacitance reading
traced in trial ``flat_trace``. It passes with 3 ps to spare, so that
figure, not the core's, bounds what the top may add to the core's paths.

Cells by class on ``6_final.odb`` (``scripts/cells_by_class.py``, each
cell named by the stage whose database first holds it):

=======================================  =======  ===========
class                                      cells    area, um2
=======================================  =======  ===========
synthesised logic                         32,961    632,117.0
placement repair                           5,765     60,588.3
hold delay cells                           2,419     39,501.3
clock-tree buffers                         2,358     88,620.7
tie cells                                  1,448     10,509.0
spare clusters                               941     21,052.5
antenna diodes                               540      2,939.3
global-route repair                          202      4,263.8
post-route repair                            170      3,699.6
clock gates                                   59      1,819.8
clock-tree stage repair                       41        420.9
standard cells without fill and decap     46,904    865,532.3
fill and decap (not counted as cells)    121,244  1,257,849.1
SRAM macros                                   10  1,503,215.0
=======================================  =======  ===========

The hand-off (``make handoff`` on the same build folder) wrote 30 files
and ``MANIFEST.tsv``. ``make pinout`` and ``make chip-picture`` wrote
``doc/pinout.rst`` and ``runs/images/sgr_chip_final.png`` from the chip
on the ECO'd block.

The recorded figures were committed as ``50e336f``, which changes only
``runs/signoff.csv``, ``doc/pinout.rst`` and the picture. The clone was
fast-forwarded to it, and ``make`` of the core's ``6_final.odb`` and GDS,
``make chip``, ``make irq-eco`` and ``make chip-eco`` then ran no stage:
every stamp held the same hashes, so the databases are those of the new
commit.

Release runs
------------

``signoff run --release`` ran on each level in the same clone at
``50e336f``, on the databases of ``release_v1``, the two blocks side by side
from 18:37 and then the two chips, at 7 threads each. Each read its
figures against the committed ``runs/signoff.csv`` (``record``, 19 of 19
within the allowed distance).

================  ==============================  ====================================
level             verdict                         not applicable
================  ==============================  ====================================
``sgr_core``      SIGNOFF PASS, 30 passed         frozen, rebuilt, levels, faults
``sgr_core_eco``  SIGNOFF PASS, 31 passed         rebuilt, levels, faults
``sgr_chip``      SIGNOFF PASS, 31 passed         frozen, rebuilt, faults
``sgr_chip_eco``  SIGNOFF PASS, 32 passed         rebuilt, faults
================  ==============================  ====================================

The blocks' release runs left out the kit's extra DRC rules, with the note
that this is a release of over 10,000 cells; the chips' ran them.

Mutants at the chip: 26 of 30 caught (86.7%, at least 85%), 6 more proved
equivalent and 1 set aside; control mutants 17 of 20 (85%, at least 70%).
These survive every test, and no better test was written for them in this
release:

* 1: ``rtl/sgr_mbist.v:150``, ``~pass`` stuck at 1 in the code store's
  macro enable.
* 12: ``rtl/sgr_peak.v:33``, ``pending`` inverted in the peak unit's clock
  gate enable.
* 14: ``rtl/sgr_sample_store.v:131``, ``read_pending[1]`` stuck at 1.
* 23: ``rtl/sgr_sram_tp512x32.v:36``, ``a_men | b_men`` stuck at 1 in the
  clock gate enable of ``u_period_buffer.u_sram2``.
* 90 (control): ``rtl/sgr_packet.v:221``, ``first_length == 14'd0`` stuck
  at 0 in ``execute``.
* 91 (control): ``rtl/sgr_peak_lane.v:94``, ``magnitude_valid`` of lane 3
  never reset.
* 100 (control): ``rtl/sgr_packet.v:179``, ``rx_valid & ~rx_entry[5]``
  inverted in ``entry_end``.

Mutants 1 and 23 hold an enable high (a macro's, a clock gate's) and 12
flips a term of a clock gate's enable; by reasoning, not by a test, they
change power or when a clock runs rather than the outputs the bench
compares, and no bench measures that. Mutants 14, 90, 91 and 100 change
control logic that a bench could observe; the vectors do not reach the
case.

After the release runs, the clone was fast-forwarded to the commit that
records them and ``make`` of the core, ``chip``, ``irq-eco`` and
``chip-eco`` ran again. The ECO's release run had written its SPEFs anew,
and the chip-on-ECO stamp hashes them, so the ECO'd block's views, its
abstract, ``5_eco.odb`` and ``6_final.odb`` of ``sgr_chip_eco`` were built
again; the GDS was not. Each rebuilt file has the same SHA-256 as the input
that the chip ECO's release run lists in its ``report.json``
(``6_final.odb``, ``sgr_core.lef`` and the three views), so the release
databases stand. A rerun of a sign-off thus restarts these steps even when
nothing changed; that was left as it is. ``make handoff`` then wrote its 30
files with a manifest on that commit, with a clean tree.

Views against flat timing, pin by pin
-------------------------------------

Run ``pin_agreement``: ``make pin-agreement`` on the databases and sign-off
runs of ``release_v1``, after the release runs. For each signal pin of
``u_core`` it takes the worst func slack through the pin in flat timing
(``scripts/flat_timing.tcl`` with ``PINS`` set) and in the chip timed on the
block's func view (``scripts/pin_views.tcl``), and
``scripts/pin_agreement.py`` prints the difference, view minus flat. The
comparer stopped with an error on a file with an unreadable line.

A first form took the first path that ``find_timing_paths`` returned, which
is one path per group in no set order, and read the reset inputs 3.15 ns
apart; the committed form takes the worst of them.

* Setup at slow: the link's inputs -0.089 to -0.063 ns, its outputs +0.006
  to +0.023 ns, the front end's inputs +0.152 to +0.241 ns, ``hl_irq``
  +0.300 ns, ``scan_out`` +0.258 to +0.617 ns, and the reset inputs
  +1.383 ns (``fe_rst_n``), +1.569 ns (``hl_rst_n``) and +1.855 ns
  (``rst_n``), flat slack 4.800 ns at the least.
* Hold at slow +0.236 to +0.252 ns on the link's inputs, -0.072 to
  -0.063 ns on its outputs; at fast +0.062 to +0.100 ns and -0.023 to
  -0.017 ns.
* At fast the largest setup difference is +0.652 ns at ``rst_n``.

``doc/integration.rst`` states the tolerance from these figures. The reset
difference has not been traced.

The release commit
------------------

``v1.0`` is the commit of this record, after the pin-by-pin comparison. Against
``758850c``, the commit of the release run, it changes the records, the
README, ``doc/``, a new ``make pin-agreement`` target with its three
scripts, and ``scripts/flat_timing.tcl``, which writes the pin file only
when ``PINS`` is set and otherwise runs as in the release run. No stage
reads any of these: in the release clone fast-forwarded to it, ``make`` of
the core's ``6_final.odb`` and GDS, ``chip``, ``irq-eco`` and ``chip-eco``
ran nothing, and ``sgr_chip_eco/6_final.odb`` kept the hash that its release
run lists.

Surviving mutants after the release
-----------------------------------

Runs ``mutants_1_1``: ``signoff run --only lock,design,bench,coverage,mutants
-j 3`` at each level on the release's RTL and the new testbench, each into
a folder of its own, then ``--only lock,design,bench,gatesim`` at each level
for the netlists. Each of the seven chip survivors of 1.0 was also run by
hand through all twelve bench runs, on the sign-off's own mutated netlist
with ``+signoff_mutant=N``.

Two changes in the testbench catch three of them:

* The ``registers`` run checks that ``hl_irq`` rises, with nothing more
  sent on the link, after a ``WRITE_REG`` and a ``LOAD_SPECTRUM`` that end
  early. Mutant 100 never sees an end-of-packet entry, so such a packet sets
  ``LINK_ERROR`` only when the next packet starts, and a host that sleeps
  after it is never woken. On the RTL ``hl_irq`` rises 4 and 5 link cycles
  after the two packets.
* The SRAM models in ``tb/`` check that a macro's clock pulses only while
  ``MEN`` (either port's, on the two-port macro) or ``BIST_EN`` is high, and
  that each BIST run makes one March C- of 5,120 operations on each port.
  Mutant 23 keeps bank 2's clock running while the bank is idle, and mutant
  1 runs March C- a second time on both code-store macros. A run starts only
  where ``BIST_EN`` rises from a known low, and only a run of at least ten
  operations is judged: gate simulation seeds the flops, and with every
  flop at one the enable was set for one clock edge before reset cleared it.

=============  ==========================  ==========================
level          1.0 (``release_v1``)        ``mutants_1_1``
=============  ==========================  ==========================
``sgr_chip``   26 of 30, control 17 of 20  28 of 30, control 18 of 20
``sgr_core``   26 of 30, control 15 of 20  26 of 30, control 16 of 20
=============  ==========================  ==========================

The core's draw holds none of the seven. Of its own survivors in 1.0,
control mutant 104 is now caught as well. Gate simulation passes
24 of 24 at both levels. The mutants check took 528 s at the chip and 507 s
at the core, against 396 s and 403 s before, with the machine shared by a
layout run.

Four of the seven survive, and none reaches a pin in legal use, so the
release record's reading that a bench could observe 14, 90 and 91 does not
hold:

* 14: ``read_pending[1]`` only gates the read-data register of sample-store
  macro 1 and the choice of the word last read. The macro's output holds
  between its reads, so both come out the same, unless a fold read meets a
  capture write on one macro. A hypothesis starts its fold only after the
  capture's last write.
* 90: the stuck test sends a packet with an unknown code to ``FIELDS``
  instead of ``DROP``. ``execute`` stays the same for every code, and the
  only change is that the packet's end sets ``LINK_ERROR`` a second time.
  The packet's first nibble has already set that sticky bit, and no packet
  can clear it in between.
* 91: lane 3's ``magnitude_valid`` keeps the peak unit's clock gate open,
  so it clears at the first clock edge inside the reset, and the entry that
  it ranks at that edge has already been reset to not valid. A trial that
  pulsed ``rst_n`` at three points in the last inverse stage and then
  searched a new capture gave the model's result with and without the
  mutant. Only a four-state simulation would show the difference.
* 12: the peak unit's clock runs while the unit is idle. The stall that it
  could cause needs a merge start while the lanes are busy, which never
  happens because the start comes in the cycle in which the lanes fall idle.
  The gate is a kit cell, and the sign-off's design check refuses a bench
  that binds to or reaches into the design (``bench/inside``), so no check
  at the gate's pins was written.

The core's own draw leaves 7, 18, 21, 28 and control mutants 93, 98, 103
and 108; they were not examined in this release.
