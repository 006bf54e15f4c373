# asolo-sgr

asolo-sgr is a snapshot GNSS correlator for a low-power asset tracker, built in
IHP SG13G2. It stores a 16 ms burst of 2-bit I/Q samples from the RF front end,
which then powers down. While the host sleeps, it searches the burst for the
satellites and Doppler shifts that the host names over a 4-bit link. Each
search folds the burst into one 1 ms code period, correlates it with the
satellite's code spectrum by FFT and reports the four strongest code phases.
The core runs at 115 MHz and holds about 33,000 cells and ten SRAM macros.

![sgr_core after placement](runs/images/sgr_core_placed.png)

The picture shows the placement density of `sgr_core`: the sample store in the
west column, the period-buffer banks around the transform channel, the code
store in the north-east and the empty keep-out in the north-west.

## Targets

Timing targets hold at the slow corner (1.08 V, 125 C) with 5% OCV and 250 ps
of setup uncertainty; hold is also checked at the fast corner. Figures marked
"placed" are read before the clock tree, with placement parasitics, and are
not sign-off figures.

| target | measured | run |
|---|---|---|
| at most 21,000 cycles per hypothesis | 19,683 | testbench `workload`, `signoff --only bench` |
| about 31,000 cells (planned 33,000); two butterflies unless over 38,750 | 33,049 cells, two butterflies | `make synth`, `runs/synthesis_mapping.rst` |
| core clock 115 MHz (8.695 ns) in func and bist | placed: +0.64 ns worst setup slack in func | `make place`, run `core_area_map` in `runs/runs.csv` |
| host link 50 MHz, input 9 ns, output 8 ns into 10 pF | constraints pass `signoff --early` at both levels; not yet timed after routing | CI |
| front end 2.048 MHz, input 200 ns | as above | CI |
| scan shift 20 MHz on four chains | not yet measured | shift-mode sign-off timing, scan flush simulation |
| memory BIST at 115 MHz, passes and catches a faulty macro | passes in RTL simulation, catches a stuck bit in a bank and in a spectrum buffer; bist-mode timing not yet measured | testbench `bist` runs |
| core utilisation 53% | placed: 51% on the first-cut outline | `make place` |
| keep-out of W/6 at the north-west core corner | empty of rows, cells and signal wiring at placement | `scripts/check_floorplan.tcl` in CI |
| pins on their planned sides, macros R0 or MX | pass at placement | `scripts/check_floorplan.tcl` in CI |
| static IR drop at most 2% at 1.25 times peak power | not yet measured | sign-off IR at both levels |
| antenna clean, fill and density, DRC and LVS on the merged GDS | not yet measured | sign-off at both levels |
| decap at least 5% of cell area, one spare cluster per 200 um square | not yet measured | final layout of `sgr_core` |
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

This runs the model checks, the testbench with coverage and mutants at both
levels, synthesis, the floorplan and global placement of `sgr_core`, the
floorplan-target script and `signoff run --early` at both levels, and ends
with a line `N passed, N failed`.

The specification is in `doc/`: `interface.rst` for the pins, packets,
registers and resets, `arithmetic.rst` for the search arithmetic, `plan.rst`
for the design with its floorplan and clocking, and `design_review.rst` for the
review of the plan. The reference model is `model/sgr_model.py`, and
`model/gen_vectors.py` writes the testbench's vectors in `tests/cases/`.
`runs/` holds the run table and a record of each run that decided something.

## Status

The design is not signed off. No level has been routed to a sign-off GDS yet,
so every layout, timing, power and deck figure of the table above is open.

Closed: the specification, the reference model, the RTL of every unit at full
size, the chip testbench (12 runs, bit-exact against the model), the sign-off
configuration of both levels, and the flow through global placement of
`sgr_core`.

Open: scan insertion, clock trees, routing, the chip's pad ring, GDS and the
whole sign-off at both levels; the outline at RTL freeze; the ECO.
