Release 1.1
===========

Release 1.1 is a layout and verification release on the RTL of 1.0. The
core's sign-off now judges the kit's extra DRC rules, the last-fix stage
leaves setup margin for flat timing and buffers SRAM outputs near their
capacitance limit, the block's views measure every arc again, and the
testbench catches three more of the surviving mutants. No RTL changed.

Trial ``fix_margin``
--------------------

``make`` of the core from the last-fix stage on, with ``flow/sgr_core/fix.tcl``
of ``a570789``, on a copy of the ``release_v1`` build folder at 8 threads,
then ``signoff run --only timing`` into a folder of its own.

* Sign-off's extraction of the repaired core read +0.014 ns of setup at
  slow, the same as in ``release_v1``.
* Two SRAM outputs were within 3% of their 64 fF limit at the top of the
  timer's capacitance range: ``u_period_buffer.u_sram1.u_macro/B_DOUT[8]``
  (64.1 fF) and ``A_DOUT[9]`` (63.8 fF). Each got an ``sg13g2_buf_4`` at
  its pin.
* ``repair_timing -setup -setup_margin 0.15`` found 3 endpoints under the
  margin and took the worst from +0.014 to +0.198 ns with 1 buffer, 2 cells
  upsized and 2 pin swaps.
* The last antenna round found no violation, and sign-off's timing read
  +0.3705 ns of setup at slow and +0.082 ns of hold at fast, against +0.249
  and +0.083 ns on ``release_v1``. The worst SRAM output load was then
  58.99 fF.

The stage took 53 minutes from the last-fix session to ``6_final.odb``.

Trial ``pin_agreement_trace``
-----------------------------

Views written by ``flow/sgr_core/views.tcl`` on the ``release_v1``
databases, in a folder of their own, and ``make pin-agreement`` against
them. Four causes made the 1.0 views kinder than flat timing:

* The comparison took, for each reset input, the worst slack under the
  chip's ``set_max_delay -from`` on that pin, which flat timing also finds at
  antenna diodes and at reset bypass muxes that ``test_mode`` at 0 cuts off.
  No check is made there, and no view has such pins, so the reset inputs'
  1.855, 1.569 and 1.383 ns came from comparing unlike paths. Compared per
  capture clock, they differed by 0.02 to 0.21 ns.
* ``write_timing_model`` leaves out every derate. The model came out byte
  for byte the same with derates of 1.0 and of 1.5 and 0.5, so each setup
  and hold arc lost the block's 5% OCV (``rst_n`` to ``clk``: 0.994 ns
  written, 1.210 ns derated).
* The writer times every input from an ideal edge, while the chip's pads
  give 0.41 to 0.48 ns on the clocks and its hold cells up to 0.85 ns on
  ``fe_i[0]``.
* The writer sets loads of its own on the ports, and a load set after
  ``read_spef`` times the port's net without its wire until the SPEF is
  read again. The output arcs lost the block's wire (0.345 pF on
  ``scan_out[3]``), and the ``hl_rx_clk`` tree's root, which also drives
  ``hl_tx_clk``, lost 0.102 ns of latency.

The views now keep only the writer's form and measure every arc again
(``doc/integration.rst``, *Hand-off*). On those views every pin came within
0.05 ns but ``scan_out[3]`` (+0.088 ns) and ``scan_out[2]`` (+0.061 ns), at
slow on a rising edge. Each leaves the block through about 0.34 pF of its own
wire and reaches its pad through about 0.12 pF and 650 ohm of the chip's,
which the chip times from the pin as if the pin's edge were a ramp. A
Liberty arc cannot carry that resistance. Scaling the pin's transitions by
1.2 closed it in a test, but no figure that the block alone can measure
supports it, so the views do not do it. A session now takes about
3.5 minutes, so ``make views`` takes about 20 minutes.

The release run
---------------

Run ``release_v1_1``: a clean clone of ``a570789`` beside the lock, with an
empty build folder, ``make signoff THREADS=8`` from 01:23. The clone was
fast-forwarded three times while the core's last antenna rounds ran, before
any later step read the changed files: to ``275c9a7`` and ``6dd05ea`` (the
views, the pin comparison and the testbench) and to ``4ac1d6d`` (the SRAM
models' BIST check). None of those commits changes a file that the stages
up to ``6_final.odb`` and its GDS read. The record commit that follows
changes no input of any step.

Up to sign-off's extraction of the repaired core, every stage gave the same
figures as ``release_v1``. The last-fix stage then did as in the trial, with
the same cells and slacks.

Against 1.0 the core holds 3 more cells (the two SRAM output buffers and one
``sg13g2_buf_2`` from the setup repair) and one antenna diode fewer, and two
``sg13g2_buf_2`` became ``sg13g2_buf_4``. Three antenna diodes moved, and the
fill and decap cells around the new cells were placed again. The base layers
therefore changed at those cells and nowhere else (a comparison of the
components of both ``6_final.def`` files).

``sgr_core``: SIGNOFF PASS, 29 passed.

==========================  ====================  =========================
figure                      1.0 (``release_v1``)  1.1 (``release_v1_1``)
==========================  ====================  =========================
setup, slow, func and bist  +0.249 ns             +0.370 ns
hold, fast, every mode      +0.083 ns             +0.082 ns
placed cells                46,904                46,906
cell area                   865,532 um2           865,576 um2
DRC rules run               main only             862, with the extra rules
DRC markers                 0                     0
worst SRAM output load      63.82 fF              58.99 fF
power, typical              86.98 mW              86.98 mW
IR drop                     0.094%                0.094%
mutants, all and control    86.7%, 75%            86.7%, 80%
==========================  ====================  =========================

The DRC took 2,247 s at 6 jobs beside the chip's build and the ECO.

Electrical margins
------------------

Sign-off reports the worst pin of each electrical check. In every mode and
corner the worst are:

===========  =================================================  =================  ======
check        pin                                                figure             margin
===========  =================================================  =================  ======
slew         ``u_sample_store.u_sram0.u_macro/A_BIST_ADDR[7]``  0.513 of 0.595 ns  13.8%
capacitance  ``u_period_buffer.u_sram3.u_macro/A_DOUT[7]``      58.99 of 64 fF     7.8%
fanout       ``fanout28556/X``                                  8 of 8             0
===========  =================================================  =================  ======

So one pin is within 3% of a limit: ``fanout28556/X`` drives exactly the
kit's fanout limit of 8, antenna diodes aside, which the limit allows. The
next is ``fanout28558/X`` at 7. The shift port skew is 1.204 ns against
1.5 ns (19.7%) and the clock-pin slew 112 ps against 150 ps.

The chip
--------

The new views ask about 0.2 to 0.3 ns more hold of the block's scan inputs
in shift than those of 1.0, so the chip's shift hold loop added 33 delay
cells in seven rounds. The last one in front of ``u_core/scan_en`` then drove
the pin's 413 fF, and the chip's first sign-off failed on it:

::

   FAIL  electrical   22 of 28 items passed, 29 s
         fail slew/func/slow_1p08V_125C: 1 pins over; worst shift_chain_25117/X 2.609 ns (at most 2.507)
         fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst shift_chain_25117/X 418 fF (at most 300)
   SIGNOFF FAIL sgr_chip (not signed off): 29 passed; failed: electrical

``flow/sgr_chip/hold.tcl`` now puts an ``sg13g2_buf_8`` after any delay cell
of the chain that drives more than 80% of the cell's 300 fF limit. It placed
two, after the cells in front of ``scan_en`` (0.414 pF) and of one more
block pin (0.285 pF). Shift hold on the chip's estimates then read +2.234 ns
at slow and +0.741 ns at fast. The ``make signoff`` run was stopped there,
after the core's sign-off, the ECO's sign-off and the core checks had
passed. On commit ``266b02f`` the clone then ran ``make chip``,
``make chip-signoff`` and ``make chip-eco-signoff`` (which builds the chip on
the ECO'd block first), ``make flat-timing`` and ``make pin-agreement``. So
the chip and the chip on the ECO were signed off by their make targets, not
by the same ``make signoff`` as the core.

``sgr_chip``: SIGNOFF PASS, 30 passed, on ``266b02f``.

========================  ====================  ======================
figure                    1.0 (``release_v1``)  1.1 (``release_v1_1``)
========================  ====================  ======================
setup, slow               +1.938 ns             +1.917 ns
hold, fast                +1.239 ns             +1.252 ns
shift output setup, hold  +13.252, +3.155 ns    +13.058, +3.232 ns
IR drop, VDD and VSS      0.409%, 0.321%        0.409%, 0.321%
power                     93.25 mW              93.26 mW
DRC with the extra rules  0 markers             0 markers
mutants, all and control  86.7%, 85%            93.3%, 90%
========================  ====================  ======================

Project checks of the same clone: scan flush of 4 x 1,310 flops with 0
mismatches, the reset four-state check on the RTL and on the routed netlist,
117 of 117 spare clusters and 138.1% decap (in ``make signoff``), and the
floorplan checks 15 of 15 (``scripts/check_floorplan.tcl`` by hand, since
the run stopped before its own call).

Flat timing (``make flat-timing``):

======  ==============  ==============  ==============  ==============
mode    setup, slow     hold, slow      setup, fast     hold, fast
======  ==============  ==============  ==============  ==============
func    +0.188 ns       +0.193 ns       +5.164 ns       +0.056 ns
bist    +0.188 ns       +0.193 ns       +5.164 ns       +0.056 ns
shift   +13.031 ns      +0.193 ns       +19.769 ns      +0.056 ns
======  ==============  ==============  ==============  ==============

So the setup repair to 0.15 ns left +0.188 ns in flat timing, against
+0.003 ns in 1.0, for 3 cells and two upsized buffers. Hold at fast stayed at
+0.056 ns in every mode.

``make pin-agreement`` on these databases fails on two pins, at a tolerance
of 0.05 ns:

::

   == func at slow
   pin_agreement: u_core/scan_out[2] rise unclocked: setup view kinder than flat timing by 0.063 ns
   pin_agreement: u_core/scan_out[3] rise unclocked: setup view kinder than flat timing by 0.100 ns
   == func at fast
   pin_agreement: u_core/scan_out[3] rise unclocked: setup view kinder than flat timing by 0.054 ns

Every other pin is within 0.05 ns, and the kindest hold figure is +0.025 ns
at ``fe_i[0]``. The cause of the residual is the chip's wire to the two pads
(trial ``pin_agreement_trace`` above). Only that one attempt was made at it,
so the miss stands in the README and the integration notes with its cause.

The release runs
----------------

``signoff run --release`` on the same clone and databases, each level into a
folder of its own so that the sign-off runs that the chips read stay as they
are:

================  ==============================  ========================================
level             verdict                         note
================  ==============================  ========================================
``sgr_core``      SIGNOFF PASS, 30 passed         extra DRC rules left out (over 10,000
                                                  cells), ``record`` 19 of 19
``sgr_core_eco``  SIGNOFF PASS, 31 passed         as above
``sgr_chip``      SIGNOFF PASS, 31 passed         extra DRC rules run, ``record`` 19 of 19
``sgr_chip_eco``  SIGNOFF PASS, 32 passed         ``frozen`` 21 of 21, ``record`` 19 of 19
================  ==============================  ========================================

The release runs took 27.5 minutes at the core, 26 minutes at the chip and
27.5 minutes at the chip on the ECO, at 4 to 6 jobs. ``make handoff`` then
wrote its 30 files with a manifest on ``266b02f`` (the tree held the new
``runs/signoff.csv`` and picture), and ``make pinout`` wrote
``doc/pinout.rst`` unchanged.

The clone was then fast-forwarded to the commit that records this run, and
``make`` of the core's GDS, ``chip``, ``irq-eco`` and ``chip-eco`` ran no
step, so the release databases stand on that commit.

Buffers at the chip's long outputs
----------------------------------

Run ``release_v1_1`` left ``scan_out[3]`` 0.100 ns kinder in its view than
in flat timing at slow. At slow the view gave the pad 1.048 ns of slew and
4.96 ns of delay on that net, where flat timing gave 1.195 ns and 5.04 ns.
The block's driver, an ``sg13g2_buf_8``, drives 0.308 pF and about
960 ohm of the block's own wire, and beyond the pin 0.134 pF and 727 ohm of
the chip's. The chip's wire resistance is 531 to 727 ohm on ``scan_out``,
528 ohm on ``hl_irq`` and 143 to 341 ohm on the link's outputs. So the
resistance beyond the pin, which no Liberty arc can hold, sorts the pins
that disagree.

``flow/sgr_chip/diodes.tcl`` now places an ``sg13g2_buf_4`` beside each
block output whose output pad lies more than 600 um away, and moves the
pad's input onto it. The link's outputs are left out, since they are timed
against the forwarded clock and lie within about 510 um. The chip's build
placed five:

::

   output buffer: scan_out[0], its pad 892 um from the pin
   output buffer: scan_out[1], its pad 1071 um from the pin
   output buffer: scan_out[2], its pad 1251 um from the pin
   output buffer: scan_out[3], its pad 1430 um from the pin
   output buffer: hl_irq, its pad 749 um from the pin

This is the second attempt at the residual. The first, scaling the pin's
transitions, is described above and was not kept.

The release run in one piece
----------------------------

Run ``release_v1_1`` built and signed off the chip by its own make targets
after a fix, so it was not one ``make signoff``. Run ``release_v1_1b`` is:
a clean clone of ``5618710`` beside the lock on a new machine, with an
empty build folder, ``make signoff THREADS=8`` from 08:02. While the core's
last antenna repair ran, the clone was fast-forwarded to ``c5cdf8e``, which
adds the testbench's new cases (``runs/surviving_mutants.rst``). Those
commits change only ``tb/``, ``tests/``, ``model/gen_vectors.py`` and
records, and no step had yet read them. The run ended at 12:08, after
4 h 6 min:

::

   SIGNOFF PASS sgr_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sgr_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS sgr_core_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sgr_chip_eco: 31 passed; not applicable: rebuilt, faults, record
   make signoff: every step passed

Every stage of the core gave the figures of ``release_v1_1`` to the last
digit: setup +0.3705 ns at slow, hold +0.0821 ns at fast, 46,906 placed
cells and 865,576 um2, DRC with the 862 rules of the main and extra decks at
0 markers. The ECO again went through ``spare_5_5_inverter`` with ``frozen``
7 of 7 at the block and 21 of 21 at the chip. Scan flush (4 x 1,310 flops,
0 mismatches), the reset four-state checks on the RTL and the routed
netlist, 117 of 117 spare clusters with 138.1% decap, flat timing and the
floorplan checks (15 of 15) passed inside the run. With the new testbench,
gate simulation passed 24 of 24 at each level, and mutants were caught 29 of
30 at the core (control 17 of 20) and 28 of 30 at the chip (control 18 of
20).

========================  ======================  ======================
``sgr_chip`` figure       ``release_v1_1``        ``release_v1_1b``
========================  ======================  ======================
setup, slow               +1.917 ns               +1.866 ns
hold, fast                +1.252 ns               +1.251 ns
shift output setup, hold  +13.058, +3.232 ns      +13.548, +3.259 ns
``hl_irq``, 20 ns bound   +10.527 ns              +10.394 ns
placed cells              157                     162
cell area                 2,346.0 um2             2,418.6 um2
power                     93.26 mW                93.26 mW
IR drop, VDD and VSS      0.409%, 0.321%          0.409%, 0.321%
DRC with the extra rules  0 markers               0 markers
========================  ======================  ======================

The buffer costs ``hl_irq`` 0.13 ns, and the scan outputs gain 0.49 ns at the
chip's pins. Flat timing read func and bist setup +0.188 ns at slow and hold
+0.056 ns at fast in every mode, as before, and shift setup +13.556 ns at
slow (+13.031 ns before).

``make pin-agreement`` then passed at both corners:

::

   == func at slow
   pin_agreement: view kindest in setup by +0.021 ns at u_core/scan_out[3] fall unclocked
   pin_agreement: view kindest in hold by +0.025 ns at u_core/fe_i[0] fall clk_fe
   pin_agreement: PASS, no view kinder than flat timing by more than 0.050 ns
   == func at fast
   pin_agreement: view kindest in setup by +0.007 ns at u_core/fe_rst_n rise clk_core
   pin_agreement: view kindest in hold by +0.019 ns at u_core/fe_i[0] fall clk_fe
   pin_agreement: PASS, no view kinder than flat timing by more than 0.050 ns
   make pin-agreement: every pin within 0.05 ns

===============  ==================  ===================
pin, slow        ``release_v1_1``    ``release_v1_1b``
===============  ==================  ===================
``scan_out[3]``  +0.100 ns           +0.021 ns
``scan_out[2]``  +0.063 ns           -0.010 ns
``hl_irq``       +0.024 ns           -0.008 ns
===============  ==================  ===================

``signoff run --release`` on the same clone and databases, each level into a
folder of its own at 3 jobs, the four side by side from 12:18:

================  ========================  ========================================  =======
level             verdict                   note                                      time
================  ========================  ========================================  =======
``sgr_core``      SIGNOFF PASS, 30 passed   extra DRC rules left out (590 rules,      35 min
                                            over 10,000 cells), ``record`` 19 of 19
``sgr_core_eco``  SIGNOFF PASS, 31 passed   as above                                  42 min
``sgr_chip``      SIGNOFF PASS, 31 passed   863 rules with density, ``record``        24 min
                                            19 of 19
``sgr_chip_eco``  SIGNOFF PASS, 32 passed   ``frozen`` 21 of 21, ``record`` 19 of 19  25 min
================  ========================  ========================================  =======

``make handoff`` then wrote its 30 files with a manifest on ``c5cdf8e``
(the tree held the new ``runs/signoff.csv`` and picture), ``make
chip-picture`` drew the picture again with the five buffers, and ``make
pinout`` wrote ``doc/pinout.rst`` unchanged.

The clone was then fast-forwarded to the commit that records this run, and
``make`` of the core's GDS, ``chip``, ``irq-eco`` and ``chip-eco`` ran no
step, so the release databases stand on that commit.
