# asolo-sgr

asolo-sgr is a snapshot GNSS correlator for a low-power asset tracker, built in
IHP SG13G2. It stores a 16 ms burst of 2-bit I/Q samples from the RF front end,
which then powers down. While the host sleeps, it searches the burst for the
satellites and Doppler shifts that the host names over a 4-bit link. Each
search folds the burst into one 1 ms code period, correlates it with the
satellite's code spectrum by FFT and reports the four strongest code phases.
The core runs at 115 MHz and holds about 33,000 cells and ten SRAM macros;
the chip places it in a ring of 52 pads.

![sgr_chip final](runs/images/sgr_chip_final.png)

The picture is the final chip's merged GDS (`make chip-picture`): the pad
ring, the core with its ten SRAM macros (yellow) and the empty keep-out in
its north-west corner, and the top's power grid over it.

All four levels gave SIGNOFF PASS in release 1.1, in one `make signoff` from
a clean checkout (run `release_v1_1b`, `runs/release_1_1.rst`), with the
project's own checks passing and the core's DRC judging the kit's extra
rules, and again under `signoff run --release` on the same databases. Only SIGNOFF PASS from the `signoff`
command counts as signed off.

## Releases

| version | commit signed off | run | change |
|---|---|---|---|
| 1.0 | `c712be3` on the databases of `758850c` | `release_v1`, `release_v1_release` | first signed-off release |
| 1.1 | `49f0f25`, on the databases of `c5cdf8e` | `release_v1_1b`, `release_v1_1b_release` | extra DRC rules judged at the core, setup margin for flat timing, SRAM output buffers, views measured arc by arc, buffers at the chip's long outputs, so that the views agree with flat timing within 0.05 ns, seven more mutants caught |

## Targets

Timing targets hold at the slow corner (1.08 V, 125 C) with 5% OCV and 250 ps
of setup uncertainty; hold is also checked at the fast corner. Every figure
below is from run `release_v1_1b` (`runs/release_1_1.rst`), on the RTL and
flow of release 1.1. Main now carries release 1.2, whose layout is not yet
signed off (see Status). Two rows describe less than their 1.1 figures seem
to say: the bist mode held the BIST select at 1, so its own paths were not
timed, and the keep-out's signal-wire check read no wire on the placed core.

| target | measured | check |
|---|---|---|
| at most 21,000 cycles per hypothesis | 19,683 | sign-off `bench` |
| about 31,000 cells (planned 33,000); two butterflies unless over 38,750 | 33,022 cells after synthesis, two butterflies; 46,906 placed on the routed core | sign-off `size` |
| core clock 115 MHz (8.695 ns) in func and bist | `sgr_core`: setup +0.370 ns at slow, hold +0.082 ns at fast, in func, bist and shift; clock-pin slew 112 ps against 150 ps | sign-off `slack`, `clocks` |
| host link 50 MHz, input 9 ns, output 8 ns into 10 pF | `sgr_chip` on the block's views: setup +1.866 ns at slow, hold +1.251 ns at fast; `hl_irq` +10.394 ns inside its 20 ns bound at slow (+10.402 ns flat). Flat timing of both levels: setup +0.188 ns at slow in func and bist, hold +0.056 ns at fast in every mode | sign-off `slack` at `sgr_chip`; `make flat-timing` |
| front end 2.048 MHz, input 200 ns | as above | sign-off `slack` at `sgr_chip` |
| scan shift 20 MHz on four chains | four chains of 1,310 flops flushed with 0 mismatches on the routed core; shift setup +18.547 ns and hold +0.082 ns at the core, +13.548 and +3.259 ns at the chip's pins | `scripts/scan_flush`, sign-off `slack` |
| memory BIST at 115 MHz, passes and catches a faulty macro | BIST and both faulty-macro runs pass on the synthesis and routed netlists; bist setup +0.370 ns at slow with the BIST select held at 1 (1.2 leaves it free) | sign-off `gatesim`, `slack` |
| core utilisation 53% | 54.13% (865,576 um2 of cells; 2,500.32 x 1,750.14 um, frozen outline) | sign-off `size` figures |
| keep-out of W/6 at the north-west core corner | 416.72 um square on the placed core: no rows, no cells, routing blockage on Metal1 to Metal5. The signal-wire check of 1.1 could not fail; on 1.2's routed core before repair (`6_2_route.odb`, run `release_v1_2`) no cell and no signal wire lies in it, 746,836 boxes of 45,486 routed nets tested | `scripts/check_floorplan.tcl`, with `CHECKS=keepout` on a routed database |
| pins on their planned sides, macros R0 or MX | pass | `scripts/check_floorplan.tcl` |
| routing on Metal1 to Metal5, antenna clean, DRC and LVS | `sgr_core`: 0 router violations, antenna, DRC and LVS pass; no pin over its slew, capacitance or fanout limit (closest: 58.99 fF against 64 fF at an SRAM output, and one buffer at the fanout limit of 8) | sign-off `routing`, `antenna`, `drc`, `lvs`, `electrical` |
| decap at least 5% of cell area, one spare cluster per 200 um square | 138.1% decap, 117 clusters (at least 110) | `scripts/check_spares.tcl` |
| no control output unknown after reset | passes on the RTL and the routed netlist | `scripts/reset_xcheck` |
| static IR drop at most 2% at 1.25 times peak power | core 0.094% (share 1.0%) at 86.98 mW; chip 0.409% (share 0.6%) at 93.26 mW; 0.50% in all, 0.63% at 1.25 times peak power, taking the drop as proportional to the current | sign-off `ir` at both levels |
| fill and density, DRC and LVS on the merged GDS | `sgr_core` and `sgr_core_eco`: DRC with the kit's main and extra rules (862 rules), 0 markers. `sgr_chip` and `sgr_chip_eco`: DRC with density and the extra rules, 0 markers; LVS pass at every level. The 1,126 minimum-area markers of an earlier trial lay in the chip run's stand-in for the black-boxed core, not in the layout (`runs/drc_extra_rules.rst`) | sign-off `drc`, `lvs` |
| metal-only ECO inverting `hl_irq` | through `spare_5_5_inverter`, 0 cells added, moved or resized, 3 nets routed to 0 violations; `sgr_core_eco` and the chip on it (`frozen` 21 of 21, the top unchanged) give SIGNOFF PASS, gate simulation of the patched bench included | `signoff/sgr_core_eco.toml`, `signoff/sgr_chip_eco.toml` |
| testbench quality: 90% of lines and branches, 26 of 30 mutants | 99.28% of lines, 99.10% of branches; mutants 28 of 30 killed at the chip (93.3%) and 29 of 30 at the core (96.7%) | sign-off `coverage`, `mutants` |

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
floorplan-target script, the keep-out check's self-test
(`scripts/check_floorplan_selftest.tcl`, which writes copies of the placed
core with a cell, a wire, a via or a patch in the keep-out and expects each
to fail) and `signoff run --early` at both levels, and ends with a line
`N passed, N failed`.

Past CI, `make signoff` builds both levels from the RTL to GDS, runs the
whole sign-off of `sgr_core` and then of `sgr_chip` (each writes its figures
to `runs/signoff.csv`), and runs the project's own checks: scan flush, reset
to known outputs, with the core's link and front-end clears watched for any
change off a `clk` edge (`scripts/reset_xcheck`), spares and decap, flat
timing across both levels, the floorplan targets on the placed core, and the
keep-out on the routed core and its ECO (`CHECKS=keepout`). Once the core is routed, the chip's build, the core's
sign-off and the ECO with its sign-off run side by side, then the chip's
sign-off beside the core checks. Single
stages are `make route`, `make gds`, `make views`, `make chip`,
`make signoff-core`, `make chip-signoff`, `make core-checks` and
`make flat-timing`; `make pin-agreement` compares the block's views with
flat timing pin by pin and fails where a view is kinder by more than
0.05 ns. `make route` ends with two stages on sign-off's own
extraction (`signoff run --only parasitics`): a repair of the routed core
(`6_4_eco.odb`), and the last fixes on the repaired core, which mend hold
in scan shift, give a stronger driver to every slew or capacitance
violation, buffer any input port that joins more than 8 pins, and route
again the nets that the extraction reads partly (`6_9_fix.odb`), a
last antenna repair that puts a buffer in front of any gate that the diode
rounds leave over its ratio (`6_10_antenna_buffer.odb`), and a stage that,
on sign-off's extraction of that core, puts a buffer halfway along any clock
wire that leaves a register's or macro's clock pin over 150 ps at the slow
corner (`flow/sgr_core/clock_slew.tcl`, `6_final.odb`).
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
`make clock-report`, `make cells-by-function` and `make power-split` measure
a build's clock arrivals and skew, its cells by stage, function and unit, and
its power by group (`runs/recovery_1_2_baseline.rst`).

## Status

Release 1.2 is on main and not yet signed off. Against 1.1 it mends four
faults at the pins (a `READ_REG` queued behind another answer now reports the
registers at its own last nibble, an `ABORT` that meets a capture's last word
is carried out or refused, `STATUS` never shows a waiting hypothesis with none
running, and the SRAM models accept a BIST cut by `rst_n`). It brings the
assertion of `hl_rst_n` and `fe_rst_n` into the core through
`sgr_clear_sync`, so that core logic sees each clear only at a `clk` edge,
and resets the link's receive entries with `rst_n` alone. The bist mode and
flat timing leave the BIST select free, the reset crossing entry lists the
synchronisers' own flops, and `CHECKS=keepout` checks the keep-out on the
routed core and its ECO. It also keeps the two SRAM enable fixes of the
recovery work; the recovery's clock tree, ties and placement trees are not in
the flow (`runs/recovery_1_2.rst`). The bench at both levels, coverage and
mutants pass on its RTL, and its layout run is recorded in
`runs/release_1_2.rst`.

Release 1.2's layout, run `release_v1_2`: `sgr_core` gives SIGNOFF PASS (signoff 1.6d), setup +0.315 ns at slow and hold +0.074 ns at fast in func and bist, with the BIST select free (its own paths: setup +3.117 ns, hold +0.215 ns), and shift +18.183 and +0.074 ns. The first sign-off
of that layout failed `clocks` at one pin (176.73 ps at typical against
150 ps), where the tree left a flop 318 um from its driver across an SRAM; a
new stage, `flow/sgr_core/clock_slew.tcl`, now buffers such a pin, and the
worst clock pin reads 90.5 ps at typical. On the final core, scan flush (four
chains of 1,317, 1,317, 1,317 and 1,315 flops, 0 mismatches), reset to known
outputs with the clears watched, spares (117 clusters) and decap (138.5%),
the floorplan targets and the keep-out on the routed core (757,603 boxes of
45,824 routed nets, none in the square) pass. `sgr_chip` on it passed every check that had ended, all but DRC and `levels` (setup +1.590 ns, hold +1.355 ns; `hl_irq` +10.490 ns inside its 20 ns bound); its DRC was still running, so it is not signed off. The ECO levels
`sgr_core_eco` and `sgr_chip_eco`, flat timing across both levels and the
keep-out on the ECO's core were not reached in the session; their runs were
going when it ended. No ECO script or patch is left that the new layout does
not use: the metal-only `hl_irq` ECO in `eco/` is redone on it by
`make signoff`. The paragraphs below describe release 1.1.

Closed: `sgr_core`, `sgr_chip`, the metal-only ECO's block `sgr_core_eco`
and the final chip on it, `sgr_chip_eco`, each give SIGNOFF PASS in run
`release_v1_1b`, one `make signoff` of 4 h 6 min from a clean checkout, and
scan flush, reset to known outputs, spares and decap, flat timing and the
floorplan targets pass in the same run. The core's DRC ran the kit's main
and extra rules with 0 markers; a `--release` run leaves the extra rules out
above 10,000 cells, so that run is the one that judged them. `make
pin-agreement` finds no pin whose view is kinder than flat timing by more
than 0.05 ns, at slow or fast (kindest +0.021 ns, at `scan_out[3]`).
`signoff/pending` is empty. The hand-off views build with `make handoff` and
the pinout is `doc/pinout.rst`.

Open, and written in `runs/surviving_mutants.rst` and `runs/release_1_1.rst`:

- Four mutants survive at the chip (12, 14, 90, 91) and four in the core's
  own draw (18, 93, 108, 112). None reaches a pin in legal use, and a check
  at a clock gate's pins is refused by the sign-off's design check.
- One pin sits at a limit: `fanout28556/X` drives 8 loads against the
  kit's fanout limit of 8, which the limit allows. No slew or capacitance is
  within 3% of its limit; the shift port skew is 1.204 ns against 1.5 ns.
