Whole sign-off run of the core routed with the butterfly fence and pull-off
==========================================================================

The core was built from the frozen RTL with the flow of
``global_route_pull_off.rst`` (run 5 there): the butterfly fence for global
placement, cells pulled off the macros before each legalisation, and new
cells legalised with the rest locked. ``make route`` at 11 threads routed it
with 0 violations and 0 antenna nets. ``make signoff-core`` then ran the
whole sign-off with ``--record`` on 8 jobs in 45 minutes (run
``signoff_core_pull_off``; its figures are in ``runs/signoff.csv``).

::

   PASS  drc          3 of 3 items passed, 1792 s
   PASS  lvs          11 of 11 items passed, 2446 s
   PASS  routing      6 of 6 items passed, 2408 s
   PASS  antenna      1 of 1 items passed, 136 s
   PASS  gatesim      24 of 24 items passed, 1728 s
   PASS  power        5 of 5 items passed, 1809 s
   PASS  ir           2 of 2 items passed, 2372 s
   FAIL  parasitics   0 of 3 items passed, 341 s
   FAIL  slack        47 of 58 items passed, 382 s
   OPEN  clocks       18 of 21 items passed, 940 s
   OPEN  electrical   9 of 28 items passed, 343 s
   SIGNOFF FAIL sgr_core (not signed off): 25 passed; failed: parasitics, slack; open: clocks, electrical

=================================  =====================  ======================
figure                             ``signoff_core_whole``  ``signoff_core_pull_off``
=================================  =====================  ======================
setup, slow (func, bist)           -1.929 ns, 35 endpts    -1.651 ns, 7 endpts
setup TNS, slow                    -24.85 ns               -5.35 ns
recovery, slow                     met                     -0.622 ns, 7 endpts
hold, worst                        -0.065 ns               -0.089 ns (fast), 10 endpts
output hold (shift)                -0.009 ns               met
slew pins over, slow               115                     196
capacitance pins over, slow        33                      86
clock slew, typical                484 ps at 18 pins       442 ps at 10 pins
power on the peak window           84.24 mW                86.21 mW
IR drop                            0.098%                  0.101%
wire length                        3.44 m                  3.77 m
cells placed                       45,177                  45,620
utilisation                        53.3%                   53.4%
=================================  =====================  ======================

The butterflies, whose multiplier held every setup miss before, now meet
setup. The setup and recovery paths listed in the report all start or end in
the sample store, at its BIST read registers ``bist_dout[128..255]`` or their
SRAMs, and so do the worst capacitance and clock-slew pins. Of the 197 slew
lines in the slow report, 94 name the sample store; the worst of the others
are gates and delay cells on the same registers' nets (the rest were not
traced):

::

   fail setup/func/slow_1p08V_125C: -1.6514 ns (at least 0),
        u_sample_store.bist_dout[192]_reg/Q to u_mbist.fail[3]_reg/D; 7 of 12006 endpoints miss
   fail recovery/func/slow_1p08V_125C: -0.62161 ns (at least 0),
        u_core_reset_sync.stage2_reg/Q to u_sample_store.bist_dout[201]_reg/RESET_B
   fail capacitance/func/slow_1p08V_125C: 86 pins over;
        worst u_sample_store.bist_dout[192]_reg/Q 933.2 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 441.87 ps (at most 150), u_sample_store.bist_dout[199]_reg/CLK

The four sample-store SRAMs are stacked in one column 784 um wide, as two
facing pairs. Each pair's channel is 120 um between the macros, and the 40 um
halos leave 40 um of rows in it. In the routed core the upper channel's rows
are 91.8% full of logic (1,171 cells, 28,613 of 31,165 um2, fill and decap
left out), the lower channel's 61.9%, and the core's as a whole 39.3%
(read from ``6_final.odb`` with a short query, not a project script).
``bist_dout[192]_reg`` stands in the upper channel at (13.9, 816.5) um and
drives a gate at (99.8, 262.9) um in the lower channel, across the column,
and a hold delay cell at (26.5, 1102.0) um, which legalisation placed 286 um
north of the channel. Nothing can be placed over the column, so the nets
are driven from the channel's edge across 550 um of macro.

Hold misses by 0.089 ns at fast on 10 endpoints, the worst again a
``bist_dout`` register's scan input, and by 0.041 ns at typical on a code
store address pin.

``parasitics`` fails on one net: the tie net of the spare cluster
``spare_9_7`` reads partial parasitics at every corner. LVS passes, so its
pins are joined; why the extraction misses part of it was not traced.

Project checks on this core (``make core-checks``): scan flush through all
four chains of 1,310 flops with 0 mismatches, reset to known outputs on the
RTL and on the routed netlist, 117 spare clusters (at least 110) and decap at
146.9% of the cell area, all pass.

A global-route trial that weighted a pulled cell's input wires twice, so
that a buffer taken off a macro would stand at its driver's end, gave -0.049
ns setup and 87 slew lines at global route, against +0.008 ns and 64 for the
committed flow; it was not kept (run ``grt_pull_off_weight``).

The repair stage on extracted parasitics (``make eco``) was started on this
core. Its own extraction read -0.816 ns setup and -0.067 ns hold at slow;
repair reached +0.044 ns and +0.092 ns before legalisation, and after
legalisation and the incremental global route it read -3.320 ns and -0.627
ns. The run was stopped before detailed routing, and its result was not
signed off.

Next: more rows in the sample store's channels (smaller halos on the
channel sides, or a wider channel), so that the BIST read registers and their
buffers stand beside the pins they serve.
