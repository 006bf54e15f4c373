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
not sign-off figures.

| target | measured | run |
|---|---|---|
| at most 21,000 cycles per hypothesis | 19,683 | testbench `workload`, `signoff --only bench` |
| about 31,000 cells (planned 33,000); two butterflies unless over 38,750 | 33,049 cells, two butterflies | `make synth`, `runs/synthesis_mapping.rst` |
| core clock 115 MHz (8.695 ns) in func and bist | routed `sgr_core`, sign-off timing: -1.498 ns setup at slow (60 endpoints in the peak lanes), -0.240 ns worst hold (shift, `hl_irq`); placed with scan +0.64 ns | `runs/signoff_core_routed.rst`, run `core_scan` |
| host link 50 MHz, input 9 ns, output 8 ns into 10 pF | constraints pass `signoff --early` at both levels; chip top on the placed core's views: +0.57 ns setup, +0.028 ns hold | CI; run `chip_route3` |
| front end 2.048 MHz, input 200 ns | as above | CI |
| scan shift 20 MHz on four chains | four chains of 1,310 flops; flush passes on the routed core; shift-mode sign-off timing not yet run | `scripts/scan_flush`, `runs/routed_core_checks.rst` |
| memory BIST at 115 MHz, passes and catches a faulty macro | passes in RTL simulation and catches a stuck bit in a bank and in a spectrum buffer; bist-mode timing not yet signed off | testbench `bist` runs |
| core utilisation 53% | 53.3% on the routed core (2,500 x 1,750 um) | `runs/routed_core_checks.rst` |
| keep-out of W/6 at the north-west core corner | 416.7 um square: no rows, no cells, routing blockage on Metal1 to Metal5, on the routed core | `runs/routed_core_checks.rst` |
| pins on their planned sides, macros R0 or MX | pass at placement | `scripts/check_floorplan.tcl` in CI |
| routing on Metal1 to Metal5, antenna clean | `sgr_core`: sign-off routing (no marker, open or short), antenna, grid, macros and placement pass; the chip top: router 0 violations, not yet judged by sign-off | `runs/detailed_route.rst`, `runs/chip_floorplan.rst` |
| decap at least 5% of cell area, one spare cluster per 200 um square | 146.7% decap, 117 clusters (at least 110) on the routed core | `scripts/check_spares.tcl`, `runs/routed_core_checks.rst` |
| no control output unknown after reset | passes on the RTL and the routed core netlist | `scripts/reset_xcheck` |
| static IR drop at most 2% at 1.25 times peak power | not yet measured | sign-off IR at both levels |
| fill and density, DRC and LVS on the merged GDS | not yet measured; a trial DRC of the chip found faults now fixed in the scripts but not rechecked | `runs/chip_floorplan.rst` |
| metal-only ECO inverting `hl_irq` | not yet made | ECO sign-off |
| testbench quality: 90% of lines and branches, 26 of 30 mutants | 99.3% of lines, 99.1% of branches; 26 of 30 and 17 of 20 in control logic | `signoff --only coverage,mutants` in CI |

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

Past CI, `make route` takes `sgr_core` to a routed database, `make gds` and
`make views` write its GDS and timing views, `make signoff-core` runs the
whole sign-off of the core, and `make core-checks` runs the project's own
scan flush, reset and spare checks on it. `make chip` builds the chip top
(`flow/sgr_chip/chip.mk`). There is no `make signoff` for both levels yet.

The specification is in `doc/`: `interface.rst` for the pins, packets,
registers and resets, `arithmetic.rst` for the search arithmetic, `plan.rst`
for the design with its floorplan and clocking, and `design_review.rst` for the
review of the plan. The reference model is `model/sgr_model.py`, and
`model/gen_vectors.py` writes the testbench's vectors in `tests/cases/`.
`runs/` holds the run table and a record of each run that decided something.

## Status

The design is not signed off. Neither level has had a whole `signoff run`
yet. The routed `sgr_core` has passed the sign-off placement, routing, antenna,
grid, macro, constraint and exception checks, and misses setup, hold, slew and
clock slew (`runs/signoff_core_routed.rst`); `signoff/pending` lists each miss
with its figure.

Closed: the specification, the reference model, the RTL of every unit at full
size, the chip testbench (12 runs, bit-exact against the model, coverage and
mutants above their bars), the sign-off configuration of both levels, the flow
through global placement in CI, and the project's scan flush, reset and
spare checks.

Open: the whole sign-off run of `sgr_core` (its first attempt stopped on
netlist names of the spare tie cells, now renamed in the flow and being
rebuilt), the chip top on the routed core's views with its GDS, seal ring and
fill, IR drop, DRC and LVS, the outline at RTL freeze, and the ECO. The rows
of `signoff/pending` list the known misses.
