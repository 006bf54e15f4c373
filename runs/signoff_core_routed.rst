First sign-off timing and layout checks of the routed sgr_core
==============================================================

``signoff run signoff/sgr_core.toml --only
timing,placement,macros,grid,routing,antenna`` ran on the routed database of
``detailed_route.rst`` (``build/flow/sgr_core/6_final.odb`` of 09:00, with
the spare tie nets renamed). Parasitics were extracted by the command, and
every mode was timed at every corner with 5% OCV.

::

   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       11 of 11 items passed
   FAIL  parasitics   2 of 44527 loaded nets have no or partial parasitics: net9430, spare_4_3_tie_low
   FAIL  electrical   slew/func/slow: 232 pins over; worst u_fft.u_butterfly1.factor_re[5]_reg/D 4.643 ns (at most 2.507)
                      capacitance/func/slow: 72 pins over; worst u_sample_store.bist_dout[193]_reg/Q 493.2 fF (at most 300)
   PASS  corners      15 of 15 items passed
   FAIL  slack        setup/func/slow: -1.4983 ns, u_peak.g_lane[1].u_lane.candidate[27]_reg/Q to
                      u_peak.g_lane[1].entries[173]_reg/D; 60 of 12000 endpoints miss, by 23.07 ns in all
                      hold/func/fast: -0.058521 ns, u_packet.hypothesis_freq[29]_reg/Q to u_code_store.u_sram0.u_macro/A_DIN[57]
                      hold/shift/fast: -0.1484 ns, scan_en to u_capture_fe.word[20]_reg/SCE
                      output_hold/shift/slow: -0.23987 ns, u_packet.hl_irq_reg/Q to hl_irq
   PASS  constrained  26 of 26 items passed
   FAIL  clocks       slew/func/typ: 406.03 ps (at most 150), u_capture.wr_data[15]_reg/CLK; 19 of 5474 pins over
   PASS  sdc          31 of 31 items passed
   PASS  exceptions   3 of 3 items passed

The routing check ended last, after 984 s, and passed: the router's checker
found no marker with the technology LEF's rules, and the trace found no open,
no short and nothing outside the die.

::

   PASS  routing      6 of 6 items passed, 984 s
         note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   figures: die_area_um2=4.4307e+06 core_area_um2=4.3759e+06 cell_area_um2=8.3355e+05
            wire_length_um=3.3955e+06 setup_slack_ns=-1.4983 hold_slack_ns=-0.23987
   SIGNOFF FAIL sgr_core (not signed off): 9 passed; failed: parasitics, slack, clocks, electrical

Diagnosis
---------

The setup misses are all inside the peak lanes, from the candidate register
to the ranked list. Those two registers sit behind different clock gates,
the list behind a gate nested inside the lane's own gate, and the tree builder
balanced each gated branch on its own. The flow's repair at global route saw
+0.106 ns on estimated parasitics (``global_route_repair.rst``), so the gap
comes from the routed wires and the skew between the nested branches, not
from the logic depth alone. The slew and capacitance misses are the ones
that repair left at global route, grown on routed wires: long nets from the
butterfly products across the bank row and the BIST read-data registers of
the sample store. The clock slew at 19 ``u_capture`` registers is one leaf of
the front-end-side tree left unbuffered. The two nets without parasitics are
a tie net of a spare cluster and one signal net, both to be traced in the
routed database.

Not run here: the checks that read the final netlist (gatesim, equiv, rtl,
structure, crossings), power, IR drop, DRC and LVS. The first whole run
stopped in the netlist checks on the spare tie names (``routed_core_checks.rst``).

==========================  ==================  ==================
figure                      global route        sign-off, routed
==========================  ==================  ==================
setup WNS, slow (ns)        +0.106              -1.498
setup TNS, slow (ns)        0.00                -23.07
hold WNS, fast (ns)         +0.012              -0.059 (func)
worst hold, any mode (ns)   not read            -0.240 (shift, hl_irq)
slew misses                 10                  232 (slow)
==========================  ==================  ==================
