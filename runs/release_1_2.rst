Release 1.2
===========

Release 1.2 mends four faults that a user sees at the pins, brings the
assertion of ``hl_rst_n`` and ``fe_rst_n`` into the core through a
synchroniser, times the BIST select free in the bist mode and checks the
keep-out on the routed layout. It is one new layout, built with 1.1's flow
scripts, with the metal-only ``hl_irq`` ECO redone on it. It also carries the
two SRAM enable fixes of the recovery work (``runs/macro_enables.rst``).

Changes
-------

=========================================  ==========================================================
fault                                      mend
=========================================  ==========================================================
``READ_REG`` behind another answer read    a read that waits keeps the value of its own execution
the registers as the answer started        cycle (``pending_value``, 32 flops behind a clock gate)
``hl_rst_n`` and ``fe_rst_n`` reached      ``sgr_clear_sync``: the pin clears the first stage, the
core data flops between clk edges          second takes it at the next edge; the link's receive
                                           entries are reset by ``rst_n`` alone
``ABORT`` meeting the last word was        the abort acts in the cycle that accepts it
neither carried out nor refused
``STATUS`` showed a hypothesis waiting     a promoted hypothesis counts as running from its
and none running for a cycle               promotion cycle
the SRAM models stopped a run when         models copied from the lock
``rst_n`` cut a BIST
the BIST select was a constant in every    ``flow/sgr_core/bist.sdc`` and flat timing leave it free
sign-off mode
the keep-out check could not fail where    ``CHECKS=keepout`` reads every wire shape and cell of the
it ran                                     routed core and of its ECO
=========================================  ==========================================================

Checks of the mends
-------------------

Each mend was shown by a check that fails on the RTL before it
(``adf599e``) and passes after it (``3b176b5``):

==============================  =============================================  ==========================
check                           before                                         after
==============================  =============================================  ==========================
bench ``registers``             ``EVENTS`` read behind ``READ_RESULT`` and     pass
                                cleared after the read: 0x00000000, expected
                                0x00000018
bench ``capture``               ``ABORT`` 3.0 cycles before the last word:     pass: aborted at 4.6, 3.8
                                ``EVENTS`` 0x01, ``CAPTURE_WORDS`` 2048,       and 3.0 cycles, capture
                                ``REFUSAL`` unchanged                          done and ``ABORT`` refused
                                                                               (0x86) at 2.2
bench ``reset_fe``              ``STATUS`` 0x0da 6.5 to 7.2 cycles before a    pass: 0x0d6 or 0x0ce
                                completion
bench ``bist`` runs             the SRAM models of ``adf599e`` stop the run    pass, later BIST gives
                                (1,491 BIST operations in one run, expected    0x80000000
                                5,120)
``scripts/reset_xcheck``        both clears changed 3.000 ns after a clk rise  4 changes, each at a clk
                                                                               rise, on the RTL at both
                                                                               tops and on the placed
                                                                               netlist
sign-off ``crossings``          fail: ``hl_rst_n`` and ``fe_rst_n`` reach      pass, 10 of 10
(``3_pdn.odb``)                 ``u_link_clear_sync.stage2_reg`` and
                                ``u_fe_clear_sync.stage2_reg``
keep-out self-test              the script of ``adf599e``: 0 of 6 on a routed  6 of 6 on the placed core
                                trial design
==============================  =============================================  ==========================

The bench may not reach inside the design, so the clears are watched by the
project's reset check, which drops ``hl_rst_n`` and ``fe_rst_n`` 3 ns after a
clk rise and raises them 5.5 ns after one. The bench's twelve runs now take
51 s together, against 35 s in 1.1; the capture run's four full captures
for the ``ABORT`` sweep take most of the rise.

Mutants of the new RTL (``runs/surviving_mutants.rst``): 27 of 30 at the
chip, control 18 of 20, and 29 of 30 at the core, control 18 of 20. Coverage
99.29% of lines and 99.11% of branches. CI (``.ci/run`` on a clean clone of
``2b8e649`` with an empty HOME) passed 9 of 9.

Run ``release_v1_2``
--------------------

``make gds THREADS=8`` then ``make views THREADS=8`` in a clean clone of
``bc24f87``, with an empty build folder, from 06:14; the clone was
fast-forwarded before each stage that read the changed files (constraints,
sign-off configuration, checks and bench, none of them inputs of a stage
already run).

=====================================  =========================================
stage                                  figures
=====================================  =========================================
tree (``5_cts.odb``)                   repaired slow setup +0.235 ns, fast hold
                                       +0.050 ns
global route (``6_1_grt.odb``)         setup +0.043 ns at slow, hold +0.028 ns
                                       at fast after antenna repair
detailed route (``6_2_route.odb``)     0 violations, then three antenna rounds
                                       with a detailed route each
sign-off extraction of that core       setup -0.161 ns at slow, hold -0.089 ns at
                                       fast
repair (``6_4_eco.odb``)               setup +0.148 ns, hold +0.080 ns before
                                       legalising; 329 cells placed or moved, 771 nets
                                       routed again, three antenna rounds
sign-off extraction of the repair      setup +0.073 ns at slow, hold +0.052 ns at
                                       fast
last fixes (``6_9_fix.odb``)           12 pins over a slew or capacitance limit
                                       (7 SRAM inputs within 3%): 3 buffers
                                       upsized, 7 inserted, 1 SRAM output
                                       buffered; setup +0.153 ns before
                                       legalising
last fixes' antenna rounds             4 nets, then 1, then none; the second
                                       session found none
last antenna repair                    no gate left over its ratio, no buffer
(``6_10_antenna_buffer.odb``)
=====================================  =========================================

The keep-out check (``CHECKS=keepout``) on a copy of ``6_2_route.odb`` passed
4 of 4: no cell, no row and no signal wire in the 416.72 um square, 746,836
boxes of 45,486 routed nets tested, in 22 s.

The last-fix stage first stopped at ``EST-0104`` (inconsistent parasitics
state). On sign-off's parasitics it had upsized three buffers with
``replace_cell`` and then called ``insert_buffer`` behind ``hold28619``, a
delay cell driving an over-limit net. In 1.1 no such insertion followed an
upsize. The upsizes now wait until every insertion is made, and the stage
ran from there on ``36e1116``.

First sign-off of the core
--------------------------

``make signoff THREADS=8`` then resumed in the same folder on ``fc27881``.
The last-fix stage's database had been written before its two antenna
sessions were cut off, so make took the stage as done; those two sessions
were run by hand with the stage's own commands first (4 nets, then 1, then
none). The views, the chip's build, the core's sign-off (signoff 1.6d) and
the ECO followed.

``sgr_core`` passed 28 checks and failed one, ``clocks``:
``u_fft.period_wr_data[99]_reg/CLK`` read 176.73 ps at typical against
150 ps, in every mode, 1 of 5,500 clock pins. The rest of that run:

==========================  =================================================
figure                      value
==========================  =================================================
setup, slow                 +0.315 ns in func and bist, +18.183 ns in shift
hold, fast                  +0.074 ns in func, bist and shift
BIST select's own paths     worst from ``u_mbist.bist_en_reg``: setup
(bist mode, select free)    +3.117 ns at slow, to the period buffer's clock
                            gate; hold +0.215 ns at fast
electrical                  0 pins over; closest slew 0.524 ns against
                            0.595 ns at ``u_code_store.u_sram1`` ``A_REN``,
                            capacitance 296.7 fF against 300 fF at
                            ``hold28645/X``, fanout 7 of 8
IR drop                     0.096% (VDD), 0.166% (VSS) at 84.38 mW
DRC, LVS                    0 markers with the extra rules; LVS pass
mutants, coverage           29 of 30, control 18 of 20; 99.29% of lines,
                            99.11% of branches
==========================  =================================================

The chip's sign-off on that core passed 29 checks and failed only
``levels``, since the core below it had failed.

Cause: the tree left ``u_fft.period_wr_data[99]_reg`` on the net of
``clock_slew_626167``, an ``sg13g2_buf_8`` 318 um away on the far side of
``u_period_buffer.u_sram2``, whose only other load,
``u_fft.result_valid_reg``, stands 30 um from it (109 ps at typical). No
other clock pin read over 106 ps at slow.

Mend: ``flow/sgr_core/clock_slew.tcl``, a stage after the last antenna
repair, times the registers' and macros' clock pins at slow on sign-off's
extraction of ``6_10_antenna_buffer.odb`` and puts an ``sg13g2_buf_8`` on
the line from the driver to each pin over 150 ps. In its first form
(``aec96a9``) the buffer went halfway, over the SRAM's halo, and
legalisation took it back beside the driver: the pin read 238 ps at slow and
185 ps at typical on sign-off's extraction. Now (``ed5f8df``) the buffer
goes to the point nearest halfway that is at least 50 um from every macro,
and the stage stops if legalising moves it more than 60 um. It stood
37.8 um from that point, 22 um from the flop, and the detailed route ended
with 0 violations. On sign-off's extraction of the new ``6_final.odb`` the
worst clock pin reads 90.5 ps at typical and 164.7 ps at slow
(``u_fft.result_valid_reg``).

Sign-off of the final layout
----------------------------

The build folder was copied to a second clone of ``aec96a9``, pulled to
``ed5f8df``, where the last antenna repair's database was renamed
``6_10_antenna_buffer.odb`` (the same content), and the run went on from the
new stage. To fit in the session, make signoff's steps ran by hand in the
same commands but more of them side by side: the core's sign-off, the ECO
and the core checks from the GDS on, the six view sessions together, then
the chip's build and its sign-off, then the chip on the ECO. The core's
sign-off was started a second time, three minutes in, after a stray stop.

==========================  =================================================
check or figure             result
==========================  =================================================
``sgr_core`` sign-off       SIGNOFF PASS, 29 checks, DRC 0 markers
setup, slow                 +0.315 ns in func and bist, +18.183 ns in shift
hold, fast                  +0.074 ns in func, bist and shift
BIST select's own paths     worst from ``u_mbist.bist_en_reg``: setup
                            +3.117 ns at slow, hold +0.215 ns at fast
clock-pin slew, typical     90.5 ps at ``u_fft.result_valid_reg`` (at most
                            150 ps)
``sgr_chip`` sign-off       every check passed but DRC, still running at the
                            session's end, and levels: not signed off
chip slack on the views     setup +1.590 ns at slow, hold +1.355 ns at fast in
                            func and bist; shift +13.543 and +3.269 ns;
                            ``hl_irq`` +10.490 ns inside its 20 ns bound
scan flush                  chains of 1,317, 1,317, 1,317 and 1,315 flops, 0
                            mismatches
reset check                 pass on the RTL at both tops and on the routed
                            core; the clears changed 4 times, each within
                            1 ns of a clk rise
spares and decap            117 clusters of 117 (at least 110); decap 138.5%
                            of cell area
floorplan targets           pass on the placed core (51.0% placed)
keep-out, routed core       0 cells, 0 rows, 0 signal wires in the square;
                            757,603 boxes of 45,824 routed nets tested
==========================  =================================================

Sign-off of every level
-----------------------

Run ``release_v1_2_levels`` went on in the same build folder, from a clone of
``67fd87b`` (whose flow, constraints, checks and bench are those of
``ed5f8df``), with the commands of ``make signoff``'s steps: the chip's
sign-off (at 4 threads) beside ``make irq-eco-signoff THREADS=4``, then
``make chip-eco-signoff``, ``make flat-timing`` and ``CHECKS=keepout`` on both
routed cores, and after them ``make pin-agreement``, ``make pinout``, ``make
handoff`` and ``make chip-picture``. Make rebuilt nothing that the earlier
run had built, since every stage's stamp matched; it built the chip on the
ECO'd block (the block's views, the top's ECO, fill and merge), which that
run had not reached. The ECO, built in the earlier run, took
``spare_4_5_inverter``, 147.54 um from ``u_packet.hl_irq_reg``, moved its
input from ``spare_4_5_tie_low`` to ``net25202`` ahead of ``wire25204``, and
routed its three nets to 0 violations in 56 minutes, with 0 cells added,
moved or resized and 0 antenna violations.

==========================  =================================================
check or figure             result
==========================  =================================================
``sgr_chip`` sign-off       SIGNOFF PASS, 30 checks, DRC 863 rules with
                            density, 0 markers
chip slack on the views     setup +1.590 ns at slow, hold +1.355 ns at fast;
                            shift +13.543 and +3.269 ns; ``hl_irq``
                            +10.490 ns inside its 20 ns bound
chip IR drop                0.396% (VDD), 0.312% (VSS) at 90.66 mW
chip mutants                27 of 30, control 18 of 20
``sgr_core_eco`` sign-off   SIGNOFF PASS, 30 checks; ``frozen`` 7 of 7; 37
                            nets with changed wiring; setup +0.315 ns, hold
                            +0.074 ns
``sgr_chip_eco`` sign-off   SIGNOFF PASS, 31 checks; ``frozen`` 21 of 21;
                            ``hl_irq`` +9.938 ns
flat timing                 setup +0.073 ns at slow in func and bist (select
                            free), +13.546 ns in shift; hold +0.046 ns at fast
                            in every mode; 6 sessions in 98 s
keep-out, routed core       0 cells, 0 rows, 0 signal wires; 757,603 boxes of
                            45,824 routed nets
keep-out, ECO's core        0 cells, 0 rows, 0 signal wires; 757,684 boxes of
                            45,825 routed nets
pin agreement               every pin within 0.05 ns at slow and fast; kindest
                            view +0.021 ns (hold, ``hl_rx_data[1]``, slow) and
                            +0.017 ns (setup, ``scan_out[3]``, slow)
pinout                      ``doc/pinout.rst`` written again, unchanged
hand-off                    ``make handoff``: 30 files, with their manifest
==========================  =================================================

The first call of the keep-out check in this run was made outside make,
without ``THREADS`` in the environment, and stopped at its second line; it
was run again with ``THREADS=4``.

Flat timing reads the worst setup path 0.24 ns below the core's own run
(+0.073 ns against +0.315 ns), at
``u_fft.u_butterfly0.u_multiplier.partial[11]_reg``. 1.1 read +0.188 ns against +0.370 ns; the cause is the timer's
reading of load-pin capacitance (``doc/integration.rst``).

Reproduction from a clean clone
-------------------------------

``make signoff THREADS=8`` in a clean clone of ``67fd87b`` with an empty
build folder, started at the beginning of the same session beside run
``release_v1_2_levels``, rebuilt the layout stage by stage. Each database it
had written when the release was recorded has the same SHA-256 as the build
above: ``4_place.odb``, ``6_1_grt.odb``, ``6_2_route.odb`` after its antenna
rounds, ``6_4_eco.odb`` after its antenna rounds and ``6_7_fix_shift.odb``.
The last-fix stage's log matches the build's line for line but for the
times. The run was then in the last fixes' antenna rounds, about five hours
short of its end, and the session ends before it can finish, so release 1.2
has no sign-off from one ``make signoff`` yet.

Run ``release_v1_2_clean``
--------------------------

``make signoff THREADS=14`` in a clean clone of ``8bfd9f8`` with an empty
build folder, on 15 cores, from 01:22. That commit changed the flow
in three ways, so that the whole run fits in one session:

* Antenna repair after detailed routing runs once, after the last fixes, with
  a ratio margin of 10%. The sessions after the first detailed route and
  after the repair stage are gone: in run ``release_v1_2_repro`` the three
  sessions took eight rounds and three of its six hours and twenty minutes
  to the last fixes, each round a detailed route of most of the block.
* The six view sessions run side by side.
* The ECO is extracted on its own (``make irq-eco-rc``), and the four
  sign-off runs and the chips' builds run side by side.

The thread count changes no database up to global route: ``4_place.odb``,
``5_cts.odb`` and ``6_1_grt.odb`` have the same SHA-256 as at 8 threads in
``release_v1_2``'s build.

=====================================  =========================================
stage                                  time and figures
=====================================  =========================================
synthesis to placement                 01:22 to 01:32
tree (``5_cts.odb``)                   01:37
global route (``6_1_grt.odb``)         01:50; setup +0.043 ns at slow, hold
                                       +0.028 ns at fast after antenna repair
detailed route (``6_2_route.odb``)     02:19, 0 violations, 25 minutes of
                                       detailed routing (48 at 8 threads)
sign-off extraction of that core       setup -0.187 ns at slow, hold -0.086 ns
                                       at fast
repair (``6_4_eco.odb``)               02:40; 312 cells placed or moved, 748
                                       nets routed again; setup +0.135 ns,
                                       hold +0.080 ns before legalising
sign-off extraction of the repair      setup +0.066 ns at slow, hold +0.069 ns
                                       at fast
last fixes                             02:55; 11 pins over a slew or
                                       capacitance limit (7 SRAM inputs within
                                       3%): 3 buffers upsized, 6 inserted;
                                       setup +0.169 ns before legalising
antenna repair (``6_9_fix.odb``)       03:31; 63 nets, then 6, then 1, then
                                       none, in three rounds: 161 diodes
last antenna repair                    no gate left over its ratio
clock slew (``6_final.odb``)           03:46; one pin over 150 ps at slow
                                       (``u_fft.period_wr_data[99]_reg``,
                                       280.1 ps), one ``sg13g2_buf_8``
                                       43.6 um from its planned point, 0
                                       violations
GDS and views                          03:47 and 03:57
=====================================  =========================================

The layout took 2 h 35 min to the views, against about 6 h 20 min to the
last fixes' antenna rounds at 8 threads in ``release_v1_2_repro``.

The sign-off steps after the views:

==========================  =================================================
check or figure             result
==========================  =================================================
``sgr_core`` sign-off       SIGNOFF PASS, 29 checks, 03:57 to 05:25; DRC 862
                            rules, 0 markers
setup, slow                 +0.326 ns in func and bist, +18.252 ns in shift
hold, fast                  +0.094 ns in func, bist and shift
BIST select's own paths     worst from ``u_mbist.bist_en_reg``: setup
(bist mode, select free)    +3.115 ns at slow, hold +0.220 ns at fast
clock-pin slew, typical     103.5 ps at ``u_fft.result_valid_reg`` (at most
                            150 ps)
electrical                  0 pins over; closest capacitance 299.1 fF against
                            300 fF at ``hold26999/X``, slew 0.524 ns against
                            0.595 ns at ``u_code_store.u_sram1`` ``A_REN``,
                            fanout 8 of 8 at ``fanout23722/X``
IR drop                     0.095% (VDD), 0.166% (VSS) at 84.40 mW
size                        46,738 placed cells, 863,448 um2, 54.08% of the
                            core
mutants, coverage           29 of 30, control 18 of 20; 99.29% of lines,
                            99.11% of branches
core checks                 scan flush: chains of 1,317, 1,317, 1,317 and
                            1,315 flops, 0 mismatches; reset check passes on
                            the RTL and the routed core; 117 spare clusters
                            of 117; decap 138.7% of cell area
ECO                         ``spare_4_5_inverter``, 147.54 um from
                            ``u_packet.hl_irq_reg``, takes ``net25202``;
                            its 3 nets routed to 0 violations in 45 minutes
                            at 4 threads beside the core's sign-off; 0 cells
                            added, moved or resized, 0 antenna violations
``sgr_core_eco`` sign-off   SIGNOFF PASS, 30 checks, 04:46 to 06:45;
                            ``frozen`` 7 of 7; setup +0.326 ns, hold
                            +0.094 ns
``sgr_chip`` sign-off       LVS failed at 624 s, 24 of 25 items: nothing
                            showed the block clean (below); by 07:00 its
                            other checks had passed as far as they had run,
                            and its DRC was still running when this record
                            was written
``sgr_chip_eco`` sign-off   SIGNOFF FAIL, 05:27 to 05:55: 26 checks passed,
                            ``frozen`` 21 of 21, setup +1.541 ns at slow,
                            hold +1.345 ns at fast, mutants 27 of 30
                            (survivors 12, 14, 22; control 90, 91); DRC,
                            LVS, power, IR and levels found no report of
                            ``sgr_core_eco``
==========================  =================================================

Cause of the failures: a chip's sign-off reads its block's finished run
(``build/signoff/BLOCK/report.json``) for the block's DRC, LVS, power, IR
and level. ``8bfd9f8`` started ``sgr_chip``'s run once the chip was built,
at 04:28, an hour before ``sgr_core``'s run ended, and ``sgr_chip_eco``'s
once the chip on the ECO was built, at 05:27, with ``sgr_core_eco``'s run an
hour and a quarter from its end. ``sgr_chip``'s LVS ran at 624 s and found
nothing to show the block clean; its power, at 7,108 s, found the report.

Mend: ``make signoff`` starts ``sgr_chip``'s run once ``sgr_core``'s has
ended, and ``sgr_chip_eco``'s once ``sgr_core_eco``'s has. The core's run
starts at its GDS, beside the views, and the ECO is built at 6 threads. From
this run's times, the next should end about 5 h 30 min after its start:
2 h 25 min to the core's GDS, then the ECO's build and sign-off (about
2 h 10 min) and the chip on it (30 min), beside the core's sign-off and the
chip's.

The run's last steps (flat timing, the floorplan targets and the keep-out on
both routed cores) follow the chip's sign-off and had not run when this
record was written. ``signoff/pending`` lists the misses.

Run ``release_v1_2_diodes``
---------------------------

The GDS of ``sgr_core`` and ``sgr_core_eco`` from run ``release_v1_2_clean``,
measured with the kit's antenna deck in a copy in which a diffusion protects a
gate only from the layer that joins it, and with the gates and metal inside
the SRAMs counted, held three SRAM inputs over the limit of 200 on Metal4:
``u_period_buffer.u_sram0`` ``A_BIST_ADDR[6]`` (255) and
``u_period_buffer.u_sram2`` ``A_BIST_ADDR[8]`` (232) and ``A_BIST_ADDR[1]``
(223). The flow's own checker counts the routed wire on a macro's input but
not the macro's wire behind the pin.

Mend (``916e647``, ``66d2224``): global routing starts by putting an
``sg13g2_antennanp`` in the first free row in front of each SRAM input that
neither a clock nor a tie cell drives (``flow/sgr_core/sram_diodes.tcl``),
and ``make signoff`` runs ``scripts/strict_antenna.py`` on the GDS of the
core and of its ECO; ``make ci`` runs its self-test on four small layouts.

``make signoff THREADS=14`` ran in a clean clone of ``916e647`` with an empty
build folder, from 10:10. A CI run beside it, at a lower priority, slowed
its first stages. It stopped at 13:09 in the clock-slew stage, whose
buffer legalising moved 63.5 um, over the stage's own bound of 60 um. That
bound was replaced by timing the clock pins again on the legal placement
(``739a416``), and the same build folder was resumed with ``make signoff``
at that commit from 13:35, so this run is not a clean one.

=====================================  =========================================
stage                                  figures
=====================================  =========================================
SRAM diodes (start of ``6_1_grt``)     1,494 diodes, 42.4 to 90.4 um from
                                       their pins (median 53.5 um)
global route (``6_1_grt.odb``)         setup +0.051 ns at slow, hold
                                       +0.050 ns at fast after repair; 0
                                       antenna violations after 1 jumper
detailed route (``6_2_route.odb``)     0 violations
last fixes, sign-off extraction        setup +0.078 ns at slow, hold
                                       +0.063 ns at fast before the fixes
antenna repair (``6_9_fix.odb``)       95 nets, then 4, then none: 196
                                       diodes; none left for the buffer stage
clock slew (``6_final.odb``)           one ``sg13g2_buf_8``, 63.5 um from its
                                       planned point; the worst clock pin
                                       101.5 ps at slow after legalising; 0
                                       violations
GDS                                    13:53
=====================================  =========================================

==========================  =================================================
check or figure             result
==========================  =================================================
strict antenna, core GDS    0 markers (``scripts/strict_antenna.py``, 2
                            threads, 31 minutes)
strict antenna, ECO's GDS   0 markers (the ECO built from this core at
                            14:35, checked by 15:05)
``sgr_core`` sign-off       structure failed: ``fanout28108`` (an
                            ``sg13g2_buf_1`` of global route's repair) has
                            both pins unconnected since the repair on the
                            routed core (``6_4_eco.odb``), and its input
                            counts as undriven. By 15:10, 25 other checks had
                            passed (among them slack, clocks, electrical,
                            antenna, LVS, routing, IR and gatesim), and DRC
                            and the rest were still running
setup, slow                 +0.351 ns in func and bist, +18.254 ns in shift
hold, fast                  +0.064 ns in func, bist and shift
core checks                 pass: scan flush on chains of 1,317, 1,317,
                            1,317 and 1,315 flops, 0 mismatches; reset check
                            on the RTL and the routed core; spares 117 of
                            117; decap 135.9% of cell area
==========================  =================================================

Mend of the structure failure (``9bd463d``): ``eco.tcl`` removes, after its
second repair pass, every cell whose signal pins are all unconnected
(``flow/sgr_core/floating.tcl``). On this run's ``6_4_eco.odb`` and
``6_final.odb`` it finds ``fanout28108`` and nothing else. No layout has
been built with it yet.

When this record was written, the run was still going: ``sgr_core``'s DRC,
the ECO's sign-off and the chip's build had not ended, and the chips'
sign-off runs had not started. The chip levels' GDS were not measured with
the strict antenna check.

Run ``release_v1_2_clean2``
---------------------------

``make signoff THREADS=14`` in a clean clone of ``c718548`` (the flow of
``9bd463d``: SRAM input diodes, the strict antenna check, the clock-slew
stage's check after legalising and the removal of unconnected cells), with
an empty build folder, from 15:35, with nothing resumed and no step run by
hand. The routed repair's clean-up in ``eco.tcl`` removed ``fanout28108``,
the buffer on which run ``release_v1_2_diodes`` failed ``structure``.

=====================================  =========================================
stage                                  figures
=====================================  =========================================
synthesis to the tree (``5_cts.odb``)  15:48
SRAM diodes (start of ``6_1_grt``)     1,494 diodes, 42.4 to 90.4 um from
                                       their pins (median 53.5 um)
global route (``6_1_grt.odb``)         16:05; setup +0.051 ns at slow, hold
                                       +0.050 ns at fast after repair
detailed route (``6_2_route.odb``)     16:42; 0 violations
repair (``6_4_eco.odb``)               17:08; 1 cell with no signal pin
                                       connected removed (``fanout28108``,
                                       ``sg13g2_buf_1``)
last fixes, sign-off extraction        setup +0.078 ns at slow, hold
                                       +0.063 ns at fast before the fixes
antenna repair (``6_9_fix.odb``)       18:08; 95 nets (187 diodes), then 4
                                       (5 diodes), then none; no antenna
                                       buffer
clock slew (``6_final.odb``)           one ``sg13g2_buf_8`` at
                                       ``u_fft.result_valid_reg`` (179.7 ps
                                       before), 63.5 um from its planned
                                       point; 5,542 clock pins timed on the
                                       legal placement, 0 over 150 ps, the
                                       worst 101.5 ps at slow
GDS                                    18:28 (2 h 53 min from the start)
=====================================  =========================================

==========================  =================================================
check or figure             result
==========================  =================================================
strict antenna, core GDS    0 markers (``scripts/strict_antenna.py``, 2
                            threads)
strict antenna, ECO's GDS   0 markers
``sgr_core`` sign-off       SIGNOFF PASS, 29 checks, 18:29 to 19:57; DRC
                            3 of 3 items at 5,309 s
setup, slow                 +0.351 ns in func and bist, +18.255 ns in shift
hold, fast                  +0.042 ns in func, bist and shift (sign-off's
                            figure ``hold_slack_ns``), at
                            ``u_fft.period_wr_data[99]_reg/D``
size, power                 33,314 cells after synthesis, 873,640 um2 of
                            cells; 84.51 mW
mutants                     29 of 30 at the core, survivor 18; control
                            survivors 93 and 105
core checks                 pass: scan flush on chains of 1,317, 1,317,
                            1,317 and 1,315 flops; reset check on the RTL
                            and the routed core; spares 117 of 117; decap
                            135.9% of cell area
ECO                         18:30 to 19:12: ``spare_4_5_inverter``,
                            147.54 um from ``u_packet.hl_irq_reg``, takes
                            ``net25202``; its 3 nets routed to 0 violations
                            in 42 minutes; 0 cells added, moved or resized,
                            0 antenna violations
views, chip builds          views 18:44; ``sgr_chip`` built by 19:02, the
                            chip on the ECO by 19:52
``sgr_core_eco`` sign-off   SIGNOFF PASS, 30 checks, 19:14 to 20:36;
                            ``frozen`` 7 of 7; setup +0.351 ns at slow, hold
                            +0.042 ns at fast
``sgr_chip`` sign-off       SIGNOFF PASS, 30 checks, 19:57 to 21:00; DRC 863
                            rules with density at 2,888 s; setup +1.607 ns
                            at slow, hold +1.350 ns at fast on the block's
                            views; IR drop 0.397% (VDD) and 0.312% (VSS) at
                            90.79 mW
core IR drop                0.098% (VDD), 0.177% (VSS) at 84.51 mW
==========================  =================================================

==========================  =================================================
check or figure             result
==========================  =================================================
``sgr_chip_eco`` sign-off   SIGNOFF PASS, 31 checks, 20:36 to 21:34
flat timing                 pass: setup +0.142 ns at slow in func and bist,
                            +13.238 ns in shift; hold +0.020 ns at fast in
                            every mode (6 sessions, 80 s)
floorplan targets           14 of 14 on the placed core (51.0% placed)
keep-out, routed core       0 cells, 0 rows, 0 signal wires in the square;
                            771,484 boxes of 46,027 routed nets tested
keep-out, ECO               771,557 boxes of 46,028 routed nets, 0 in the
                            square
``make signoff``            ``every step passed`` at 21:35, 6 h 1 min from
                            the start
==========================  =================================================

``runs/signoff.csv`` holds the figures that this run's four sign-off runs
recorded. ``make pin-agreement``, ``make handoff``, ``make pinout`` and
``make chip-picture`` were not run on this build.
