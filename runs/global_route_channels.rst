Wider sample-store channels
===========================

The whole run ``signoff_core_pull_off`` missed setup by 1.651 ns, recovery
by 0.622 ns and hold by 0.089 ns, all at or beside the sample store's BIST
read registers, with 196 slew and 86 capacitance pins over. Its four SRAMs
stand in one column as two facing pairs with 120 um channels; the 40 um
halos left 40 um of rows in each, and the upper channel's were 91.8% full,
so the registers drove their compare gates across the column.

These runs widen both channels to 180 um (``store_channel`` in
``flow/sgr_core/floorplan.tcl``), which leaves 100 um of rows in each and
raises the stack from 1,045 to 1,165 um, into rows that only the capture
logic used. The RTL is the frozen one (33,022 cells after synthesis). The
figures are the tool's own ``report_corners`` lines at global route, slow
corner unless named.

Runs
----

``grt_channels`` (built in its own folder at 8 threads):

* Timing-driven placement stopped on the transform's spectrum select
  (``RSZ-2008 buffering pin _35629_/Y: wire step options empty``), an
  inverter driving ``u_fft.butterfly_spectrum``. That net is now
  ``dont_touch`` during global placement only; ``repair_design`` after it
  buffers the net as before.
* Global route before repair: -1.756 ns (TNS -8.02 ns), hold -0.374 ns at
  fast. After the three repair passes and antenna repair: **+0.015 ns**,
  hold **+0.051 ns** at fast, 0 overflow. Legalisation moved 9, 3 and 14
  cells over 20 um in the three passes (432 in the first run with 120 um
  channels and every cell free).
* 20 slew lines remained, all at SRAM inputs of the lower pair, the worst
  ``u_sample_store.u_sram0.u_macro/A_DIN[22]`` at 1.13 ns against 0.38 ns.
  Its driver, a wire buffer, stood in the upper channel at y = 856 um, 480 um
  above the pins: the buffer's route crosses the column, and pull-off scored
  both ends of the crossing alike, since the added wire is the same.

``grt_channels_weight`` (same folder and thread count): pull-off now counts
a net that joins an SRAM pin twice, so that such a buffer stands at the
SRAM's end.

* Before repair -1.158 ns (TNS -14.73 ns); after repair **+0.057 ns**, hold
  **+0.051 ns** at fast, 0 overflow; 9, 2 and 11 cells moved over 20 um.
* 15 slew lines remain, the worst 0.75 ns at ``u_sram0/A_DIN[20]``, no
  capacitance line.
* 17 fanout lines (limit 8), the worst ``u_fft.g_scatter[3].operand[1]_reg/Q``
  at 17. Read on the database: ``place12734/X`` drives 6 cells and 9 antenna
  diodes that repair at global route put on its net. Each diode counts one
  fanout in the Liberty. Not changed here.
* The last setup pass at global route now removes no buffers
  (``-skip_buffer_removal``). It found no setup miss in this run, so that
  change did not act.

The clean-checkout run of ``make signoff`` (``signoff_channels.rst``)
rebuilt this flow from the RTL at the same thread count and gave the same
``report_corners`` lines to the last digit.

Channel fill at global route, read from ``6_1_grt.odb`` with a short query
(not a project script; decap and fill not yet placed): lower channel 963
cells, 29.1% of its rows; upper channel 1,631 cells, 54.8%.

Global route also now gives each SRAM input 0.15 ns of hold margin (0.05 ns
elsewhere; ``mend_macro_hold`` in ``flow/sgr_core/mend_hold.tcl``), since the
flow times slow and fast only and an SRAM's hold time at the typical corner
is up to 0.11 ns over the fast corner's. ``signoff_core_pull_off`` missed
hold at typical by 0.041 ns on ``u_code_store.u_sram1.u_macro/A_ADDR[8]``,
which met slow by 0.058 ns. It put 120 delay cells in ``grt_channels`` and 93
in ``grt_channels_weight``.
