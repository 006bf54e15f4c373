# asolo-sgr

asolo-sgr is a snapshot GNSS correlator for a low-power asset tracker, built in
IHP SG13G2. It stores a 16 ms burst of 2-bit I/Q samples from the RF front end,
which then powers down. While the host sleeps, it searches the burst for the
satellites and Doppler shifts that the host names over a 4-bit link. Each
search folds the burst into one 1 ms code period, correlates it with the
satellite's code spectrum by FFT and reports the four strongest code phases.
The core runs at 115 MHz and holds about 33,000 cells and ten SRAM macros.

![sgr_core routed](runs/images/sgr_core_routed.png)

The picture shows the routed wiring of `sgr_core` (macros not drawn): the
transform channel between the two rows of period-buffer banks, the control
band above them, the two gaps in the bank row that carry the vertical wires,
and the empty keep-out in the north-west corner.

## Targets

Timing targets hold at the slow corner (1.08 V, 125 C) with 5% OCV and 250 ps
of setup uncertainty; hold is also checked at the fast corner. Figures marked
"placed" are read before the clock tree, with placement parasitics, and are
not sign-off figures. Runs `route_estimates`, `signoff_core_estimates`,
`signoff_chip_estimates`, `irq_eco_estimates` and `make_signoff_estimates`
are one `make signoff` from an empty build folder in the working checkout,
with the flow files of commit `35c271f`, and `chip_eco_estimates` is the
chip ECO's sign-off run again after it; none is a run from a clean checkout
(`runs/signoff_estimates.rst`). Older runs name
their commits in their records.

| target | measured | run |
|---|---|---|
| at most 21,000 cycles per hypothesis | 19,683 | testbench `workload`, sign-off `bench` |
| about 31,000 cells (planned 33,000); two butterflies unless over 38,750 | 33,022 cells after synthesis, two butterflies; 46,848 placed on the routed core, counted by class in `runs/signoff_estimates.rst` | sign-off `size`, run `signoff_core_estimates` |
| core clock 115 MHz (8.695 ns) in func and bist | routed `sgr_core`: setup met, +0.260 ns at slow in func and bist; recovery met; hold met in func and bist (+0.064 ns at fast) | run `signoff_core_estimates` (`runs/signoff_estimates.rst`) |
| host link 50 MHz, input 9 ns, output 8 ns into 10 pF | chip top on the block's views: setup +2.098 ns, hold +1.172 ns (fast) in every mode, output setup and hold met, `hl_irq` within its 20 ns bound at the pin. Flat timing across both levels: func and bist pass (+0.014 ns setup at slow, +0.023 ns hold at fast); shift misses hold by 2.401 ns at slow at the scan inputs and `scan_en`, which the chip's run on the block's func views does not see | run `signoff_chip_estimates`, `make flat-timing` in run `make_signoff_estimates` |
| front end 2.048 MHz, input 200 ns | as above | run `signoff_chip_estimates` |
| scan shift 20 MHz on four chains | four chains of 1,310 flops flushed with 0 mismatches on the routed core; shift-mode sign-off timing: setup met, hold misses by 0.027 ns at fast at one scan input (`scan_in[0]` to `u_capture_fe.word[5]_reg/SCD`) | `scripts/scan_flush` in `make signoff`, run `signoff_core_estimates` |
| memory BIST at 115 MHz, passes and catches a faulty macro | BIST and both faulty-macro runs pass on the synthesis and routed netlists (gatesim); bist-mode setup met (+0.260 ns at slow) | sign-off `gatesim` and `slack`, run `signoff_core_estimates` |
| core utilisation 53% | 54% on the routed core (864,671 um2 of cells; 2,500.32 x 1,750.14 um, frozen outline) | `doc/plan.rst`, run `signoff_core_estimates` |
| keep-out of W/6 at the north-west core corner | 416.7 um square: no rows, no cells, routing blockage on Metal1 to Metal5 | `runs/routed_core_checks.rst` |
| pins on their planned sides, macros R0 or MX | pass at placement | `scripts/check_floorplan.tcl` in CI |
| routing on Metal1 to Metal5, antenna clean, DRC and LVS | `sgr_core`: routing, antenna, DRC and LVS pass; `parasitics` fails on one spare tie net read as partly annotated; electrical fails on 9 slew and 10 capacitance pins at slow | run `signoff_core_estimates` |
| decap at least 5% of cell area, one spare cluster per 200 um square | 138.4% decap, 117 clusters (at least 110) on the routed core | `scripts/check_spares.tcl` in `make signoff` (run `make_signoff_estimates`) |
| no control output unknown after reset | passes on the RTL and the routed netlist | `scripts/reset_xcheck` |
| static IR drop at most 2% at 1.25 times peak power | core: 86.97 mW on the peak window, 0.09% (share 1.0%); chip: 0.41% on its worse net (share 0.6%), 93.23 mW; 0.50% in all (sum of the two levels' worst drops), and 0.63% at 1.25 times peak power, taking the drop as proportional to the current | runs `signoff_core_estimates`, `signoff_chip_estimates` |
| fill and density, DRC and LVS on the merged GDS | DRC, with density, and LVS pass on the chip with an own metal fill over the block. The sign-off runs leave out the kit's extra DRC rules above 10,000 cells, as a release run of the command does. A trial of those rules at the chip marked 1,126 minimum-area places (M2.d to M5.d) inside the core, which are an observation that has not been cleared | run `signoff_chip_estimates` (DRC and LVS), run `signoff_chip_closure` (the trial's markers) |
| metal-only ECO inverting `hl_irq` | made on the current core through `spare_5_5_inverter`, 0 cells added, moved or resized, routed to 0 violations: frozen, equiv, rtl, gatesim (24 runs), DRC and antenna pass, and routing and LVS find no fault but fail on pending rows left from the run before, now removed; the core's own misses stay. The chip on the ECO'd block passes frozen (21 of 21, the top unchanged), slack, routing, antenna, power, IR and gate simulation of the patched bench (24 of 24); its DRC had not finished; its LVS errors because the ECO's own run failed LVS on the stale pending row, and electrical fails on the `test_mode` pad as at the chip | runs `irq_eco_estimates` and `chip_eco_estimates` (`runs/signoff_estimates.rst`), `signoff/sgr_core_eco.toml`, `signoff/sgr_chip_eco.toml` |
| testbench quality: 90% of lines and branches, 26 of 30 mutants | coverage and mutants pass at both levels | sign-off `coverage`, `mutants` |

## Tools

You need the sign-off command `signoff`, which is the project's sign-off,
together with OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, Magic,
Netgen and the IHP SG13G2 PDK (found through `PDK_ROOT`). Python 3 with NumPy
runs the reference model.

## Use

Run the checks of every landing with

    make ci

This runs the model checks, the testbench at both levels with coverage and
mutants at the chip level, synthesis, the floorplan and global placement of `sgr_core`, the
floorplan-target script and `signoff run --early` at both levels, and ends
with a line `N passed, N failed`.

Past CI, `make signoff` builds both levels from the RTL to GDS, runs the
whole sign-off of `sgr_core` and then of `sgr_chip` (each writes its figures
to `runs/signoff.csv`), and runs the project's own checks: scan flush, reset
to known outputs, spares and decap, flat timing across both levels, and the
floorplan targets. Once the core is routed, the chip's build, the core's
sign-off and the ECO with its sign-off run side by side, then the chip's
sign-off beside the core checks. Single
stages are `make route`, `make gds`, `make views`, `make chip`,
`make signoff-core`, `make chip-signoff`, `make core-checks` and
`make flat-timing`. `make route` ends with two stages on sign-off's own
extraction (`signoff run --only parasitics`): a repair of the routed core
(`6_4_eco.odb`), and the last fixes on the repaired core, which mend hold
in scan shift, give a stronger driver to every slew or capacitance
violation, buffer any input port that joins more than 8 pins, and route
again the nets that the extraction reads partly (`6_9_fix.odb`), and a
last antenna repair that puts a buffer in front of any gate that the diode
rounds leave over its ratio (`6_final.odb`).
`make irq-eco` applies the metal-only ECO to the routed core and
`make irq-eco-signoff` signs it off. `make chip-eco` builds the chip on the
ECO'd block with the routed top unchanged, and `make chip-eco-signoff`
signs it off; `make signoff` runs both after the ECO. `make handoff` writes
the hand-off views of both levels with a manifest under `build/handoff/`,
and `make pinout` writes `doc/pinout.rst` from the routed chip.

The specification is in `doc/`: `interface.rst` for the pins, packets,
registers and resets, `arithmetic.rst` for the search arithmetic, `plan.rst`
for the design with its floorplan and clocking, `design_review.rst` for the
review of the plan, `integration.rst` for the block's integration at the top,
and `pinout.rst` for the pads. The reference model is `model/sgr_model.py`, and
`model/gen_vectors.py` writes the testbench's vectors in `tests/cases/`.
`runs/` holds the run table and a record of each run that decided something.

## Status

The design is not signed off. No level has a sign-off run on the
databases of the current commit. The release run from a clean checkout
(`runs/signoff_release.rst`, run `make_signoff_release`) reached the
antenna repair after the last fixes and had not ended when this was
written; its first pass, on an earlier commit, met setup (+0.249 ns at
slow), hold (+0.082 ns at fast), electrical and clocks at the core, and
failed antenna on one gate and parasitics on split tie nets, both since
changed in the flow. The table below gives the figures of the last
whole runs, which are older than the current flow.

The rest of this section describes those older runs. The RTL is frozen (`doc/plan.rst`). Both
levels have a routed database, a GDS and a whole `signoff run`; every item
that fails is listed with its figure in `signoff/pending`.

The routed core of record ends with a repair on sign-off's own extraction
of the routed database, which now estimates the nets that it changes from
placement, leaves out `sg13g2_buf_1` and repairs a second time where
legalisation put its cells (`runs/signoff_estimates.rst`). Its whole run,
`signoff_core_estimates`, meets setup (+0.260 ns at slow), recovery,
clock-pin slew, and hold in func and bist at every corner, and passes DRC,
LVS, routing, antenna, gate simulation, power (86.97 mW) and IR (0.09%). It
misses hold in shift by 0.027 ns at one scan input, has 9 slew and 10
capacitance pins over at slow, most on hold delay cells that drive long
wires, and one spare tie net is read as partly annotated.

The chip, built on the block's views from sign-off's parasitics, passes DRC
with density, LVS, antenna, IR (0.41%), timing at its pins and gate
simulation (run `signoff_chip_estimates`). It fails electrical on the
`test_mode` input pad, which drives 862 fF into the block, and `levels` is
open on the block. The metal-only ECO routed clean on this core (run
`irq_eco_estimates`), and the chip on the ECO'd block keeps the top unchanged (frozen 21 of 21) and fails as the chip does, with its LVS in error on the ECO run's stale pending row (run `chip_eco_estimates`).

Flat timing across both levels passes in func and bist at both corners and
fails in shift: hold at the scan inputs and `scan_en` misses by up to
2.401 ns at slow, since the block clocks those registers up to 4.26 ns after
the chip's pin and the chip's shift hold repair stopped at -2.241 ns. The
chip's own sign-off times the block by its func views and does not see it.

`make signoff` ran as one piece from an empty build folder in 3 hours 50
minutes at 12 threads, placement at 8 (`runs/signoff_estimates.rst`). It
ended failed on the sign-off runs above, on flat timing, and on the chip's
ECO sign-off, whose configuration named the ECO's report folder where the
command wants its `report.json`; that sign-off was run again by itself
after the fix. The last run from a clean
checkout is `make_signoff_clean` on commit `84b9fce`
(`runs/signoff_channels.rst`).

The last fixes (`flow/sgr_core/fix_shift.tcl` and `flow/sgr_core/fix.tcl`)
are now on the path to `6_final.odb`, after the run of record. Trial
`fix_trial` ran an earlier form of them on its `6_final.odb`: setup
+0.249 ns, hold in shift +0.070 ns at fast, and no slew or capacitance pin
over, with 4 ports still without a buffer and 2 nets read as partly
annotated.
The rule for ports was then widened to every port that meets logic; trial
`fix_trial2`, with the stage as committed, buffered `fe_rst_n`, `hl_rst_n`,
`scan_in[3]` and `test_mode` and read setup +0.248 ns and shift hold
+0.070 ns, with `hl_tx_clk` still without a buffer, two sample-store
`A_BIST_WEN` pins 3 ps over their 0.595 ns slew limit at slow, and the same
two partly read nets (timing, electrical and parasitics items of its
sign-off; the rest had not finished when this was written).

Open: shift hold at the block's scan inputs, at both levels; the block's
electrical pins and `test_mode` buffer; the partly annotated tie net; and
the 0.24 ns by which flat timing reads the block's worst path slower than
the block's own run, which has not been traced.
