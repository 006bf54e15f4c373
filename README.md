# asolo-sgr

asolo-sgr is a snapshot GNSS correlator for a low-power asset tracker, built in
IHP SG13G2. It stores a 16 ms burst of 2-bit I/Q samples from the RF front end,
which then powers down. While the host sleeps, it searches the burst for the
satellites and Doppler shifts that the host names over a 4-bit link. Each
search folds the burst into one 1 ms code period, correlates it with the
satellite's code spectrum by FFT and reports the four strongest code phases.
The core runs at 115 MHz and holds about 33,000 cells and ten SRAM macros.

![sgr_core after placement](runs/sgr_core_placed.png)

## Targets

Timing targets hold at the slow corner (1.08 V, 125 C) with 5% OCV, and hold
is also checked at the fast corner.

| target | measured | run |
|---|---|---|
| core clock 115 MHz (8.695 ns) in func and bist | not yet measured | sign-off timing, `sgr_core` and `sgr_chip` |
| host link 50 MHz, input 9 ns, output 8 ns into 10 pF | not yet measured | sign-off timing, `sgr_chip` |
| front end 2.048 MHz, input 200 ns | not yet measured | sign-off timing, `sgr_chip` |
| scan shift 20 MHz on four chains | not yet measured | shift-mode timing, scan shift simulation |
| memory BIST at 115 MHz, passes on the final netlist | not yet measured | bist-mode timing, BIST run on the final netlist |
| at most 21,000 cycles per hypothesis (planned 19,758) | not yet measured | testbench workload run |
| about 31,000 cells (planned 33,000) | not yet measured | first synthesis |
| core utilisation 53% | not yet measured | placement of `sgr_core` |
| keep-out of W/6 at the north-west core corner | not yet measured | floorplan check in CI |
| 52 pads, pins on their planned sides | not yet measured | floorplan check in CI |
| static IR drop at most 2% at 1.25 times peak power (1.0% `sgr_core`, 0.6% `sgr_chip` at peak) | not yet measured | sign-off IR, both levels |
| antenna clean | not yet measured | sign-off antenna, both levels |
| fill added, density checks pass | not yet measured | sign-off DRC, `sgr_chip` |
| decap at least 5% of cell area | not yet measured | final layout of `sgr_core` |
| one spare cluster per 200 um square | not yet measured | final layout of `sgr_core` |
| DRC and LVS clean on the merged GDS | not yet measured | sign-off DRC and LVS, `sgr_chip` |
| metal-only ECO inverts `hl_irq` | not yet measured | ECO sign-off and simulation on the ECO netlist |

## Tools

You need the sign-off command `signoff`, together with OpenROAD, Yosys,
Verilator, Icarus Verilog, KLayout, Magic, Netgen and the IHP SG13G2 PDK
(found through `PDK_ROOT`).

## Use

Run the checks of every landing with

    make ci

`make signoff` rebuilds every level from a clean checkout to GDS and runs the
full sign-off. It takes hours.

The specification is in `doc/`: `interface.rst` for the pins, packets and
registers, `arithmetic.rst` for the search arithmetic, `plan.rst` for the
design with its floorplan and clocking, and `design_review.rst` for the
review of the plan.

## Status

The design is not signed off.

Closed: the specification of the pins and the arithmetic, the plan and its
review.

Open: the RTL, the testbench and reference model, the flow and every figure
in the table above.
