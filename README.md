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

The picture is the final chip's merged GDS (`make chip-picture`, run
`release_v1_2_levels`): the pad
ring, the core with its ten SRAM macros (yellow) and the empty keep-out in
its north-west corner, and the top's power grid over it.

**Release 1.2 is signed off.** One `make signoff` from a clean checkout of
`c718548` (run `release_v1_2_clean2`, `runs/release_1_2.rst`) gave SIGNOFF
PASS at `sgr_core`, `sgr_chip`, `sgr_core_eco` and `sgr_chip_eco`, and
every project script that it runs passed. *Status* below gives the state of
release 1.2. Only SIGNOFF PASS from the `signoff`
command counts as signed off.

## Releases

| version | commit signed off | run | change |
|---|---|---|---|
| 1.0 | `c712be3` on the databases of `758850c` | `release_v1`, `release_v1_release` | first signed-off release |
| 1.1 | `49f0f25`, on the databases of `c5cdf8e` | `release_v1_1b`, `release_v1_1b_release` | extra DRC rules judged at the core, setup margin for flat timing, SRAM output buffers, views measured arc by arc, buffers at the chip's long outputs, so that the views agree with flat timing within 0.05 ns, seven more mutants caught |
| 1.2 | `c718548` | `release_v1_2_clean2` | four faults at the pins mended, `hl_rst_n` and `fe_rst_n` asserted into the core through synchronisers, the BIST select timed free, the keep-out checked on the routed layout, a clock-slew stage, the SRAM models' BIST count |

## Targets

Timing targets hold at the slow corner (1.08 V, 125 C) with 5% OCV and 250 ps
of setup uncertainty; hold is also checked at the fast corner. Every figure
below is from runs `release_v1_2_final` and `release_v1_2_levels`
(`runs/release_1_2.rst`), a build of release 1.2's RTL and constraints with
an earlier flow, except where a row names another run. The figures of the
signed-off run `release_v1_2_clean2` are in `runs/release_1_2.rst` and
`runs/signoff.csv`.

| target | measured | check |
|---|---|---|
| at most 21,000 cycles per hypothesis | 19,683 | sign-off `bench` |
| about 31,000 cells (planned 33,000); two butterflies unless over 38,750 | 33,314 cells after synthesis, two butterflies; 46,779 placed on the routed core | sign-off `size` |
| core clock 115 MHz (8.695 ns) in func and bist | `sgr_core`: setup +0.315 ns at slow, hold +0.074 ns at fast, in func, bist and shift; in bist the BIST select is free, and its own paths read setup +3.117 ns and hold +0.215 ns; clock-pin slew 90.5 ps against 150 ps | sign-off `slack`, `clocks` |
| host link 50 MHz, input 9 ns, output 8 ns into 10 pF | `sgr_chip` on the block's views: setup +1.590 ns at slow, hold +1.355 ns at fast; `hl_irq` +10.490 ns inside its 20 ns bound at slow (+9.938 ns on the ECO'd block). Flat timing of both levels: setup +0.073 ns at slow in func and in bist with the select free, hold +0.046 ns at fast in every mode | sign-off `slack` at `sgr_chip`; `make flat-timing` |
| front end 2.048 MHz, input 200 ns | as above | sign-off `slack` at `sgr_chip` |
| scan shift 20 MHz on four chains | chains of 1,317, 1,317, 1,317 and 1,315 flops flushed with 0 mismatches on the routed core; shift setup +18.183 ns and hold +0.074 ns at the core, +13.543 and +3.269 ns at the chip's pins; port skew 1.304 ns against 1.5 ns | `scripts/scan_flush`, sign-off `slack`, `clocks` |
| memory BIST at 115 MHz, passes and catches a faulty macro | BIST and both faulty-macro runs pass on the synthesis and routed netlists; the bench's BIST cut by `rst_n` ends with no model error; bist setup +0.315 ns at slow with the select free | sign-off `gatesim`, `bench`, `slack` |
| core utilisation 53% | 54.10% (864,028 um2 of cells; 2,500.32 x 1,750.14 um, frozen outline) | sign-off `size` figures |
| keep-out of W/6 at the north-west core corner | 416.72 um square: no rows, no cells, routing blockage on Metal1 to Metal5, and no signal wire on the routed core (757,603 boxes of 45,824 routed nets tested) or on its ECO (757,684 boxes of 45,825 nets) | `scripts/check_floorplan.tcl`, with `CHECKS=keepout` on each routed database |
| pins on their planned sides, macros R0 or MX | pass | `scripts/check_floorplan.tcl` |
| routing on Metal1 to Metal5, antenna clean, DRC and LVS | `sgr_core`: 0 router violations; sign-off's antenna, DRC and LVS pass. Counting the SRAMs' own gates and metal, the GDS of run `release_v1_2_clean` (the flow of `8bfd9f8`) held three SRAM inputs at 223 to 255 against 200 on Metal4 (not met); with a diode at each SRAM input, the GDS of the core and its ECO in run `release_v1_2_clean2` gave 0 markers (`scripts/strict_antenna.py`). No pin over its slew, capacitance or fanout limit (closest: 296.7 fF against 300 fF at `hold28645/X`, slew 0.524 ns against 0.595 ns at an SRAM's `A_REN`, fanout 7 of 8) | sign-off `routing`, `antenna`, `drc`, `lvs`, `electrical`; `scripts/strict_antenna.py` |
| decap at least 5% of cell area, one spare cluster per 200 um square | 138.5% decap, 117 clusters (at least 110) | `scripts/check_spares.tcl` |
| no control output unknown after reset | passes on the RTL and the routed netlist, with the core's two clears changing only at `clk` edges | `scripts/reset_xcheck` |
| static IR drop at most 2% at 1.25 times peak power | core 0.096% (VDD) and 0.166% (VSS), share 1.0%, at 84.39 mW; chip 0.396% (VDD) and 0.312% (VSS), share 0.6%, at 90.66 mW; 0.49% in all on VDD, 0.62% at 1.25 times peak power, taking the drop as proportional to the current | sign-off `ir` at both levels |
| fill and density, DRC and LVS on the merged GDS | `sgr_core` and `sgr_core_eco`: DRC with the kit's main and extra rules (862 rules), 0 markers. `sgr_chip` and `sgr_chip_eco`: DRC with density and the extra rules (863 rules), 0 markers; LVS pass at every level | sign-off `drc`, `lvs` |
| metal-only ECO inverting `hl_irq` | through `spare_4_5_inverter`, 147.5 um from the register: 0 cells added, moved or resized, the script's 3 nets routed to 0 violations (sign-off counts 37 nets whose wiring changed); `sgr_core_eco` and the chip on it (`frozen` 21 of 21, the top unchanged) give SIGNOFF PASS, gate simulation of the patched bench included | `signoff/sgr_core_eco.toml`, `signoff/sgr_chip_eco.toml` |
| testbench quality: 90% of lines and branches, 26 of 30 mutants | 99.29% of lines, 99.11% of branches; mutants 27 of 30 killed at the chip (90.0%) and 29 of 30 at the core (96.7%) | sign-off `coverage`, `mutants` |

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
to fail), the strict antenna check's self-test
(`scripts/strict_antenna_selftest.sh`, on four small layouts that
`tests/cases/antenna_cases.py` writes) and `signoff run --early` at both
levels, and ends with a line `N passed, N failed`.

Past CI, `make signoff` builds both levels from the RTL to GDS, runs the
whole sign-off of `sgr_core` and then of `sgr_chip` (each writes its figures
to `runs/signoff.csv`), and runs the project's own checks: scan flush, reset
to known outputs, with the core's link and front-end clears watched for any
change off a `clk` edge (`scripts/reset_xcheck`), spares and decap, flat
timing across both levels, the floorplan targets on the placed core, the
keep-out on the routed core and its ECO (`CHECKS=keepout`), and the strict
antenna check on the GDS of the core and its ECO (`scripts/strict_antenna.py`,
`make strict-antenna`). That check runs the kit's antenna deck with the
macros' own gates and metal, in a copy written at run time in which a
diffusion protects a gate only from the layer that joins it; the sign-off
command's checks do not measure this. A metal ratio up to 220 against the
limit of 200 may stand, and any other marker fails. Once the core's
GDS is written, its sign-off, the ECO's build, the core checks, the strict
antenna check and the views run side by side, and the chip's build follows
the views. The ECO's sign-off and its strict antenna check start once it is
built and extracted (`make irq-eco-rc`), and the
chip on the ECO is built once the chip and the ECO are. A chip's sign-off
reads its block's finished run, so `sgr_chip`'s starts when `sgr_core`'s
has ended, and `sgr_chip_eco`'s when `sgr_core_eco`'s has. Run it as
`make signoff THREADS=14` on a machine of 15 cores. Single
stages are `make route`, `make gds`, `make views`, `make chip`,
`make signoff-core`, `make chip-signoff`, `make core-checks` and
`make flat-timing`; `make pin-agreement` compares the block's views with
flat timing pin by pin and fails where a view is kinder by more than
0.05 ns. `make route` ends with two stages on sign-off's own
extraction (`signoff run --only parasitics`): a repair of the routed core
(`6_4_eco.odb`), and the last fixes on the repaired core, which mend hold
in scan shift, give a stronger driver to every slew or capacitance
violation, buffer any input port that joins more than 8 pins, and route
again the nets that the extraction reads partly, then repair antennas with
diodes, the only such repair after detailed routing (`6_9_fix.odb`); a
last antenna repair that puts a buffer in front of any gate that the diode
rounds leave over its ratio (`6_10_antenna_buffer.odb`), and a stage that,
on sign-off's extraction of that core, buffers any register's or macro's
clock pin over 150 ps at the slow corner, on the line from its driver at the
point nearest halfway that lies at least 50 um from every macro
(`flow/sgr_core/clock_slew.tcl`, `6_final.odb`). Global routing
(`6_1_grt.odb`) starts by putting an antenna diode in the first free row in
front of each SRAM input that neither a clock nor a tie cell drives
(`flow/sgr_core/sram_diodes.tcl`).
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

Release 1.2 mends four faults at the pins against 1.1: a `READ_REG` queued
behind another answer reports the registers at its own last nibble, an
`ABORT` that meets a capture's last word is carried out or refused, `STATUS`
never shows a waiting hypothesis with none running, and the SRAM models
accept a BIST cut by `rst_n`. It brings the assertion of `hl_rst_n` and
`fe_rst_n` into the core through `sgr_clear_sync`, so that core logic sees
each clear only at a `clk` edge, and resets the link's receive entries with
`rst_n` alone. The bist mode and flat timing leave the BIST select free, the
reset crossing entry lists the synchronisers' own flops, and
`CHECKS=keepout` checks the keep-out on the routed core and its ECO. It
keeps the two SRAM enable fixes of the recovery work; the recovery's clock
tree, ties and placement trees are not in the flow
(`runs/recovery_1_2.rst`). A clock-slew stage buffers any clock pin that the
tree leaves over 150 ps at slow; on this layout it buffered one.

Signed off by run `release_v1_2_clean2`: `make signoff THREADS=14` from a
clean clone of `c718548` with an empty build folder, nothing resumed and no
step run by hand, in 6 h 1 min. It gave SIGNOFF PASS (signoff 1.6d) at `sgr_core`
(setup +0.351 ns at slow, hold +0.042 ns at fast, DRC 862 rules with 0
markers), at `sgr_core_eco` (`frozen` 7 of 7, the ECO through
`spare_4_5_inverter` with 0 cells added, moved or resized), at `sgr_chip`
(setup +1.607 ns, hold +1.350 ns on the block's views, DRC 863 rules with
density) and at `sgr_chip_eco`. The strict antenna check found 0 markers on
the GDS of the core and of its ECO; scan flush, reset to known outputs,
spares and decap, flat timing across both levels (setup +0.142 ns at slow, hold +0.020 ns at fast), the floorplan targets and the keep-out on both
routed cores passed. `signoff/pending` is empty. The metal-only
`hl_irq` ECO in `eco/` is redone on each new layout by `make signoff`, and
no ECO script or patch is left that the layout does not use. The hand-off
views build with `make handoff` and the pinout is `doc/pinout.rst`.

Open, and written in `runs/release_1_2.rst` and `runs/surviving_mutants.rst`:

- No `signoff run --release` was made on release 1.2.
- Three mutants survive at the chip (12, 14, 22) and two among its control
  mutants (90, 91); one survives in the core's own draw (18) and two among
  its control mutants (93, 105). None reaches a pin in legal use, and a
  check at a clock gate's pins is refused by the sign-off's design check.
- Pins near a limit: on the build of `ed5f8df`, `hold28645/X` drives
  296.7 fF against 300 fF at slow, and the largest fanout is 7 of 8. In run
  `release_v1_2_clean`, `hold26999/X` drives 299.1 fF against 300 fF and
  `fanout23722/X` drives 8 pins of 8. In both the worst slew is 12% inside
  its limit, and the shift port skew is 1.304 to 1.306 ns against 1.5 ns.
- Flat timing reads the core's worst setup path at +0.142 ns, 0.21 ns below
  the core's own sign-off run (+0.351 ns), and hold at +0.020 ns at fast
  (run `release_v1_2_clean2`); `doc/integration.rst` gives the cause.
