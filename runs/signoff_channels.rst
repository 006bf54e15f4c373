Whole sign-off from a clean checkout, with wider sample-store channels
=====================================================================

``make signoff THREADS=8`` ran on a fresh clone of commit ``84b9fce`` with an
empty build folder (run ``make_signoff_clean``). It built both levels from
the RTL to GDS, ran the whole sign-off of ``sgr_core`` (run
``signoff_core_channels``), the metal-only ECO and its sign-off (run
``irq_eco_channels``), the chip and its whole sign-off (run
``signoff_chip_channels``), and the project's own checks. The flow is the
one of ``global_route_channels.rst``: 180 um sample-store channels,
pull-off with SRAM nets weighted twice, and 0.15 ns of hold margin at SRAM
inputs. The clone has no lock folder beside it, so the ``lock`` items read
N/A in these runs; in the working checkout they compare the lock.

Times (file dates of the clean build)
-------------------------------------

======================================  ======  =======
step                                    ended   took
======================================  ======  =======
synthesis and floorplan                 05:34   2 min
placement, clock tree                   05:46   12 min
global route with repair                05:59   13 min
detailed route, two antenna rounds      08:06   2 h 07
GDS and the six timing views            08:14   8 min
chip build (beside the core sign-off)   08:35   21 min
core sign-off (-j 6)                    09:09   55 min
ECO and its sign-off (4 threads)        10:22   2 h 08
chip sign-off (-j 8)                    10:10   61 min
flat timing, floorplan targets          10:24   2 min
======================================  ======  =======

Detailed routing ended with 0 violations. Antenna repair took 41 nets to 2,
then to 0.

Core: ``signoff_core_channels``
-------------------------------

::

   PASS  drc          3 of 3 items passed, 2624 s
   PASS  lvs          11 of 11 items passed, 2098 s
   PASS  routing      6 of 6 items passed, 2468 s
   PASS  antenna      1 of 1 items passed, 170 s
   PASS  gatesim      24 of 24 items passed, 2529 s
   PASS  power        5 of 5 items passed, 2056 s
   PASS  ir           2 of 2 items passed, 2980 s
   FAIL  parasitics   3 of 4 items passed, 416 s
           fail pending/*: nothing fails under the pending row sgr_core:parasitics:*: remove the row
   FAIL  slack        54 of 59 items passed, 425 s
   OPEN  clocks       18 of 21 items passed, 1025 s
   OPEN  electrical   9 of 28 items passed, 418 s
   SIGNOFF FAIL sgr_core (not signed off): 24 passed; failed: parasitics, slack; open: clocks, electrical

``parasitics`` and two of the ``slack`` failures are only pending rows of
the last run that nothing fails under any more (partial parasitics on a
spare tie net, recovery, hold); those rows are removed.

===============================  =========================  =========================
figure                           ``signoff_core_pull_off``  ``signoff_core_channels``
===============================  =========================  =========================
sample-store channels            120 um                     180 um
setup, slow (func, bist)         -1.651 ns, 7 endpts        -0.346 ns, 17 endpts
setup TNS, slow                  -5.35 ns                   -2.34 ns
recovery, slow                   -0.622 ns, 7 endpts        met (+2.167 ns)
hold, fast                       -0.089 ns, 10 endpts       met (+0.016 ns func,
                                                            +0.006 ns shift)
hold, typical                    -0.041 ns (SRAM address)   met (+0.071 ns)
output hold, shift fast          met                        -0.005 ns (hl_irq)
slew pins over, slow             196                        57
capacitance pins over, slow      86                         52
worst capacitance                933.2 fF                   491.8 fF
clock slew, typical              442 ps at 10 pins          197 ps at 3 pins
parasitics                       1 tie net partial          met
power on the peak window         86.21 mW                   88.42 mW
IR drop (VDD)                    0.101%                     0.089%
wire length                      3.77 m                     3.78 m
cells placed                     45,620                     46,294
utilisation                      53.4%                      53.6%
===============================  =========================  =========================

The sample store no longer holds the worst setup path. What remains:

::

   fail setup/func/slow_1p08V_125C: -0.34591 ns (at least 0),
        u_fft.u_butterfly1.u_multiplier.g_row[5].negate_re_reg/Q to
        u_fft.u_butterfly1.u_multiplier.partial[105]_reg/D; 17 of 12004 endpoints miss, by 2.336 ns in all
   fail output_hold/shift/fast_1p32V_m40C: -0.005298 ns (at least 0), u_packet.hl_irq_reg/Q to hl_irq
   fail capacitance/func/slow_1p08V_125C: 52 pins over;
        worst u_sample_store.bist_dout[138]_reg/Q 491.8 fF (at most 300)
   fail slew/func/slow_1p08V_125C: 57 pins over; worst _41286_/A 3.141 ns (at most 2.507)
   fail slew/func/typ_1p20V_25C: 197.31 ps (at most 150),
        u_peak.g_lane[3].u_lane.g_part[1].g_digit[3].negate_reg/CLK; 3 of 5474 pins over

Read from the slow report: the setup path's start register drives 173 fF
into a chain of ``sg13g2_buf_1`` that placement's repair built for its
fanout; once routed, ``place12378`` drives 235 fF at 1.48 ns of slew, and
the chain takes 2.9 ns before the first gate. Of the 52 capacitance pins,
24 are BIST read registers of the sample store and 15 result registers of
the transform, each a register output with no buffer that drives wire to a
far load. Global route's repair saw these nets with 20% margin on its own
estimate, and they grew on the detailed routes. A repair stage on the
routed database's extraction (``make eco``) is the next step for them; it
is not on the path to ``6_final.odb`` (see below).

Chip: ``signoff_chip_channels``
-------------------------------

The chip was built on this core's views beside the core's sign-off (21
minutes at 4 threads). Its route now repeats antenna repair after detailed
routing until ``check_antennas`` is clean; on this build the first detailed
route was already clean, so the loop ran no round (``antenna repair rounds
after detailed routing: 0`` in its log). On the last chip database
(``signoff_chip_pull_off``) a trial of the same loop took four rounds, one
diode each, to clear ``core_fe_i[1]``.

::

   PASS  lvs          24 of 24 items passed, 764 s
   PASS  ir           2 of 2 items passed, 762 s
   PASS  drc          3 of 3 items passed, 3582 s
   FAIL  antenna      1 of 2 items passed, 25 s
           fail pending/*: nothing fails under the pending row sgr_chip:antenna:*: remove the row
   OPEN  levels       0 of 1 items passed, 0 s
           fail sgr_core: build/signoff/sgr_core/report.json says FAIL
   SIGNOFF FAIL sgr_chip (not signed off): 27 passed; failed: antenna; open: levels

``antenna`` reads 0 nets over the rule; it fails only on the pending row of
the last run, now removed. The top's own figures: setup +1.506 ns (output
``hl_irq`` at slow), hold +1.123 ns (fast), IR 0.415% on VDD and 0.327% on
VSS (at most 0.6%), 94.66 mW, 23,599 um of wire, DRC with the kit's extra
rules and LVS clean. ``levels`` stays open until the core's run passes.

ECO: ``irq_eco_channels``
-------------------------

``make irq-eco`` applied the metal-only ECO to this core and signed it off
beside the core's run. The spare inverter was found and joined as on the
first core, and ``frozen``, ``equiv``, ``rtl``, ``gatesim``, DRC, antenna,
IR and power pass. The ECO's output hold on ``hl_irq`` meets (+0.006 ns at
fast), where the core's misses by 0.005 ns. Two new failures:

::

   FAIL  lvs          10 of 11 items passed, 3170 s
           fail shorts: 1 shorts: result_index[14] [u_fft.result_index[3]_reg/Q (1306.80, 1094.31)]
                with irq_inverted [place14105/A (1499.76, 1098.09)]
   FAIL  routing      4 of 6 items passed, 3802 s
           fail shorts: 1 shorts: irq_inverted to result_index[14] on Metal3 at 1326.240 1096.620 um
   SIGNOFF FAIL sgr_core_eco (not signed off): 24 passed; failed: routing, lvs, slack; open: clocks, electrical

``eco/irq_polarity.tcl`` stops the router after its first repair pass
(``-droute_end_iter 1``), because on the first core the later passes ripped
up neighbouring nets. On this core that pass ended with 184 violations
(``DRT-0199`` in the ECO's log), one of them this short, and the script does
not check the router's count. Both rows are pending; the ECO's own timing
and electrical rows are the core's.

Flat timing and project checks
------------------------------

``make flat-timing`` (both levels' netlists and sign-off parasitics, six
sessions in 87 s) fails:

::

   flat_timing: func slow FAIL: setup -0.593 ns, hold 0.216 ns; setup slack -0.593 ns
   flat_timing: shift slow PASS: setup 12.713 ns, hold 0.216 ns
   flat_timing: func fast FAIL: setup 4.841 ns, hold -0.016 ns; hold slack -0.016 ns
   flat_timing: shift fast FAIL: setup 19.714 ns, hold -0.016 ns; hold slack -0.016 ns

The setup miss is the core's butterfly path (-0.59 ns flat against -0.346 ns
in the core's own run), and the max-delay bound on ``hl_irq`` reads -0.37 ns
flat (8.69 ns allowed, 9.07 ns taken), which the chip's run on the core's
views passes with +1.506 ns; the difference was not traced. The hold miss
is a scan input inside the core, ``u_sample_store.bist_dout[127]_reg/SCD``,
which the core's run passes by 0.016 ns at fast.

The project checks pass: scan flush through all four chains of 1,310 flops
with 0 mismatches, reset to known outputs on the RTL and on the routed
netlist, 117 spare clusters (at least 110), decap at 144.8% of the cell
area, and the 15 floorplan targets. ``make signoff`` ended with
``make signoff: failed: signoff-core chip-signoff irq-eco-signoff
flat-timing``, as the failures above make it.

Repair on the routed core, trial
--------------------------------

``make eco`` was started on a copy of this routed core in its own folder
at 4 threads. Its own extraction read -0.086 ns setup at slow and -0.030 ns
hold at fast; repair reached +0.133 ns and +0.080 ns before legalisation,
which placed or moved 203 cells and rerouted 481 nets. Detailed routing of
those nets took 59 minutes and ended with 0 violations. Its antenna round
was still running when the session's runs were stopped, so the trial has no
sign-off figure.
