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
not sign-off figures. Runs `signoff_core_channels`, `signoff_chip_channels`,
`irq_eco_channels` and `make_signoff_clean` were made from commit `84b9fce`
(`runs/signoff_channels.rst`); older runs name theirs in their records.

| target | measured | run |
|---|---|---|
| at most 21,000 cycles per hypothesis | 19,683 | testbench `workload`, sign-off `bench` |
| about 31,000 cells (planned 33,000); two butterflies unless over 38,750 | 33,022 cells after synthesis, two butterflies | sign-off `size`, run `signoff_core_channels` |
| core clock 115 MHz (8.695 ns) in func and bist | routed `sgr_core`: -0.346 ns setup at slow (17 endpoints, TNS -2.34 ns, in the second butterfly's multiplier behind a chain of placement buffers); not met. Recovery and hold met at every corner (hold +0.016 ns at fast). It was -1.651 ns with 120 um sample-store channels | `runs/signoff_channels.rst`, run `signoff_core_channels` |
| host link 50 MHz, input 9 ns, output 8 ns into 10 pF | chip top on the current routed core's views: setup +1.506 ns, hold +1.123 ns (fast) in func and bist, output hold met; flat timing across both levels: -0.593 ns setup (slow, func and bist) inside `sgr_core`, -0.37 ns on the `hl_irq` bound, and -0.016 ns hold (fast, every mode) at one scan input in `sgr_core` | run `signoff_chip_channels`, `make flat-timing` in run `make_signoff_clean`; `runs/signoff_channels.rst` |
| front end 2.048 MHz, input 200 ns | as above | run `signoff_chip_channels` |
| scan shift 20 MHz on four chains | four chains of 1,310 flops flushed with 0 mismatches on the routed core; shift-mode sign-off timing: hold met (+0.006 ns at fast), output hold -0.005 ns at fast on `hl_irq` | `scripts/scan_flush` in `make signoff`, run `signoff_core_channels` |
| memory BIST at 115 MHz, passes and catches a faulty macro | BIST and both faulty-macro runs pass on the synthesis and routed netlists (gatesim); bist-mode setup misses as func does | sign-off `gatesim` and `slack`, run `signoff_core_channels` |
| core utilisation 53% | 53.6% on the routed core (2,500.32 x 1,750.14 um, frozen outline) | `doc/plan.rst`, run `signoff_core_channels` |
| keep-out of W/6 at the north-west core corner | 416.7 um square: no rows, no cells, routing blockage on Metal1 to Metal5 | `runs/routed_core_checks.rst` |
| pins on their planned sides, macros R0 or MX | pass at placement | `scripts/check_floorplan.tcl` in CI |
| routing on Metal1 to Metal5, antenna clean, DRC and LVS | `sgr_core`: routing, antenna, DRC and LVS pass; `parasitics` passes its three corner items and failed only on a pending row left from the run before, now removed | run `signoff_core_channels` |
| decap at least 5% of cell area, one spare cluster per 200 um square | 144.8% decap, 117 clusters (at least 110) on the routed core of `signoff_core_channels` | `scripts/check_spares.tcl` in `make signoff` (run `make_signoff_clean`) |
| no control output unknown after reset | passes on the RTL and the routed netlist | `scripts/reset_xcheck` |
| static IR drop at most 2% at 1.25 times peak power | core: 88.42 mW on the peak window, 0.089% (share 1.0%); chip: 0.415% on its worse net (share 0.6%) with the core supply pads at mid-side, 94.66 mW; 0.50% in all (sum of the two levels' worst drops), and 0.63% at 1.25 times peak power, taking the drop as proportional to the current | runs `signoff_core_channels`, `signoff_chip_channels` |
| fill and density, DRC and LVS on the merged GDS | DRC passes with an own metal fill over the block (no 800 um window under 25%, Metal5 at 59.06% of 60% at most), and LVS passes. The sign-off runs leave out the kit's extra DRC rules above 10,000 cells, as a release run of the command does. A trial of those rules at the chip marked 1,126 minimum-area places (M2.d to M5.d) inside the core, which are an observation that has not been cleared | runs `signoff_chip_channels` (DRC) and `signoff_chip_closure` (density and the trial's markers) |
| metal-only ECO inverting `hl_irq` | made again on the current core: frozen, equiv, rtl, gatesim (24 runs), DRC, antenna, IR and power pass; routing and LVS fail on one Metal3 short between the new net and `result_index[14]`, left by the router's single repair pass; the core's own timing misses stay | run `irq_eco_channels` (`runs/signoff_channels.rst`), `signoff/sgr_core_eco.toml`; first core: run `irq_eco` (`runs/irq_eco.rst`) |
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
`make flat-timing`. `make irq-eco` applies the metal-only ECO to the routed
core and `make irq-eco-signoff` signs it off. `make eco` runs a repair stage on the routed core's
extracted parasitics and routes what it changed (`6_5_eco.odb`); it is not
yet on the path to the final database.

The specification is in `doc/`: `interface.rst` for the pins, packets,
registers and resets, `arithmetic.rst` for the search arithmetic, `plan.rst`
for the design with its floorplan and clocking, and `design_review.rst` for the
review of the plan. The reference model is `model/sgr_model.py`, and
`model/gen_vectors.py` writes the testbench's vectors in `tests/cases/`.
`runs/` holds the run table and a record of each run that decided something.

## Status

The design is not signed off. The RTL is frozen (`doc/plan.rst`). Both
levels have a routed database, a GDS and a whole `signoff run`; every item
that fails is listed with its figure in `signoff/pending`.

`make signoff` has run in one piece from a clean checkout (run
`make_signoff_clean`, `runs/signoff_channels.rst`): 4 hours 51 minutes
from the RTL to both levels' sign-off at 8 threads, two hours of it in
the core's detailed routing and antenna repair. It ends failed, on the
core's, the chip's and the ECO's sign-off and on flat timing, whose misses
are listed in `signoff/pending` and in that record.

The routed core of record comes from the flow that fences both butterflies
for global placement, moves new cells off the macros before each
legalisation and legalises them with the other cells locked, now with the
sample store's channels widened from 120 to 180 um
(`runs/global_route_channels.rst`). Its whole run, `signoff_core_channels`,
passes DRC, LVS, routing, antenna, gate simulation, power (88.42 mW) and IR
(0.089%). It misses setup by 0.346 ns at 17 endpoints in the second
butterfly's multiplier and output hold on `hl_irq` in shift by 0.005 ns,
with 57 slew, 52 capacitance and 3 clock-slew pins over. Recovery and hold
at every corner are met. The sample store no longer holds the worst paths,
though its BIST read registers hold 24 of the capacitance pins.

The chip top was built on this core. Its whole run, `signoff_chip_channels`,
passes DRC, LVS, antenna, IR (0.415%), timing at its pins and gate
simulation, and is open on `levels`, because the core's run fails. The
metal-only ECO that makes `hl_irq` active low was made again on this core
(run `irq_eco_channels`); its router, stopped after one repair pass, left
one short between the new net and a neighbour, so its routing and LVS fail.
Flat timing across both levels misses setup by 0.593 ns inside the core and
on the `hl_irq` bound, and hold by 0.016 ns at one scan input.

Open: timing and electrical closure of the core, which needs repair on the
routed database's extraction (`make eco`, not yet on the path to the final
database), and the ECO's short.
