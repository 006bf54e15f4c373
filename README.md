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
| at most 21,000 cycles per hypothesis | 19,683 | testbench `workload`, sign-off `bench` |
| about 31,000 cells (planned 33,000); two butterflies unless over 38,750 | 33,022 cells after synthesis, two butterflies | sign-off `size`, run `signoff_core_pull_off` |
| core clock 115 MHz (8.695 ns) in func and bist | routed `sgr_core`: -1.651 ns setup and -0.622 ns recovery at slow (7 endpoints each, all at the sample store's BIST read registers), -0.089 ns hold at fast (10 endpoints); not met. The butterflies, which held every miss of the first route (-1.929 ns), now meet it | `runs/signoff_core_pull_off.rst`, run `signoff_core_pull_off` |
| host link 50 MHz, input 9 ns, output 8 ns into 10 pF | chip top on the current routed core's views: setup +1.592 ns, hold +1.123 ns (fast) in func and bist, output hold met; flat timing across both levels: -1.736 ns setup (slow, func and bist) and -0.137 ns hold (fast, every mode), all inside `sgr_core`; the chip's ports meet | run `signoff_chip_pull_off`, `make flat-timing`; `runs/chip_pull_off.rst` |
| front end 2.048 MHz, input 200 ns | as above | run `signoff_chip_pull_off` |
| scan shift 20 MHz on four chains | four chains of 1,310 flops flushed with 0 mismatches on the routed core; shift-mode sign-off timing: hold -0.089 ns at fast (a sample-store scan input), output hold met | `scripts/scan_flush`, run `signoff_core_pull_off` |
| memory BIST at 115 MHz, passes and catches a faulty macro | BIST and both faulty-macro runs pass on the synthesis and routed netlists (gatesim); bist-mode setup misses as func does | sign-off `gatesim` and `slack`, run `signoff_core_pull_off` |
| core utilisation 53% | 53.4% on the routed core (2,500.32 x 1,750.14 um, frozen outline) | `doc/plan.rst`, run `signoff_core_pull_off` |
| keep-out of W/6 at the north-west core corner | 416.7 um square: no rows, no cells, routing blockage on Metal1 to Metal5 | `runs/routed_core_checks.rst` |
| pins on their planned sides, macros R0 or MX | pass at placement | `scripts/check_floorplan.tcl` in CI |
| routing on Metal1 to Metal5, antenna clean, DRC and LVS | `sgr_core`: routing, antenna, DRC and LVS pass; `parasitics` fails on one spare cluster's tie net | run `signoff_core_pull_off` |
| decap at least 5% of cell area, one spare cluster per 200 um square | 146.9% decap, 117 clusters (at least 110) on the routed core of `signoff_core_pull_off` | `scripts/check_spares.tcl` |
| no control output unknown after reset | passes on the RTL and the routed netlist | `scripts/reset_xcheck` |
| static IR drop at most 2% at 1.25 times peak power | core: 86.21 mW on the peak window, 0.101% (share 1.0%); chip: 0.396% on its worse net (share 0.6%) with the core supply pads at mid-side, 92.46 mW; 0.50% in all (sum of the two levels' worst drops), and 0.62% at 1.25 times peak power, taking the drop as proportional to the current | runs `signoff_core_pull_off`, `signoff_chip_pull_off` |
| fill and density, DRC and LVS on the merged GDS | DRC passes with an own metal fill over the block (no 800 um window under 25%; Metal5 59.06% of 60% at most), LVS passes; the kit's extra rules, run at the chip, mark 1,126 minimum-area places inside the core whose merged metal is 0.1459 um2 or more, against 0.144 | runs `signoff_chip_pull_off` (DRC) and `signoff_chip_closure` (density and markers), `scripts/min_area_markers.py` |
| metal-only ECO inverting `hl_irq` | spare inverter 68 um from the register; 0 cells added, removed, moved or resized, 178 nets rerouted; frozen, equiv, rtl, gatesim (24 runs), DRC, LVS and antenna pass on the routed core; made on the first routed core (run `signoff_core_whole`), whose timing misses it keeps; not yet rerun on the current core | run `irq_eco` (`runs/irq_eco.rst`), `signoff/sgr_core_eco.toml` |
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

The routed core of record now comes from the flow that fences both
butterflies for global placement, moves new cells off the macros before each
legalisation and legalises them with the other cells locked
(`runs/global_route_pull_off.rst`). Global route met setup (+0.008 ns) and
hold (+0.051 ns) after repair, and detailed routing ended clean. Its whole
run, `signoff_core_pull_off`, passes DRC, LVS, routing, antenna, gate
simulation, power and IR, and misses setup by 1.651 ns, recovery by 0.622 ns
and hold by 0.089 ns, with slew, capacitance and clock-slew misses
(`runs/signoff_core_pull_off.rst`). The butterflies now meet timing; the
setup and recovery misses lie at the sample store's BIST read registers,
whose channel between the facing SRAMs has only 40 um of rows and is 91.8%
full. `parasitics` fails on one spare cluster's tie net.

The chip top was built again on this core. Its whole run,
`signoff_chip_pull_off`, passes DRC, LVS, IR (0.396%), timing at its pins and
gate simulation; it fails `antenna` on one top-level hold cell's input net
and is open on `levels`, because the core's run fails
(`runs/chip_pull_off.rst`). Flat timing across both levels misses only
inside `sgr_core`. The metal-only ECO that makes `hl_irq` active low was
signed off on the first routed core (`runs/irq_eco.rst`) and has not been
run again on this one.

Open: more rows in the sample store's channels and timing closure of the
core, the chip's antenna on `hold51`'s net, the ECO on the current core, and
the one net that `parasitics` reads as partial.
