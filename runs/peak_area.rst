Peak unit area
==============

``sgr_peak`` has 12,327 cells after synthesis against the plan's 6,500. A
rewrite of the lanes and the rank gives 10,005 cells in ``sgr_core``
(``make synth``), with its pins unchanged in every cycle. The rewrite is not in
the flow yet, because its squarers miss setup at global route by 1.092 ns
(``runs/peak_place.rst``). It stays above 8,000 cells, so with it the plan's
estimate becomes 10,000.

Cells by function
-----------------

The unit was synthesised alone with the project's script and liberty, for
the RTL of ``fb0ca5a`` and the rewrite:

::

   TOP=sgr_peak OUT=<folder> PERIOD_NS=8.695 FLOW=flow \
     RTL="rtl/sgr_peak.v rtl/sgr_peak_lane.v rtl/sgr_peak_rank.v rtl/sgr_carry_save.v rtl/sgr_clock_gate.v" \
     yosys -c flow/synth.tcl

Each register of the mapped netlist counts under its function by its name.
Each gate counts under the function of the registers that it feeds through
gates alone. No gate fed two functions, and a register or gate with no
function stops the count. Buffers and ties are left out, as in
``flow/cells_by_unit.tcl``. The squarers and the sum cannot be told apart in
the new lane, because synthesis builds the final adder into the same column
tree.

=========================================  ===========  ===========  ============  ============
function                                   old          old          new           new
                                           registers    gates        registers     gates
=========================================  ===========  ===========  ============  ============
input stage (sample, index, valid)         176          0            176           0
squarers: rows and tree, stage 1           288          5,002        176           4,434
sum: final adder, stage 2                  180          552          180           0
rank and lists (comparators, slot muxes,   708          5,063        708           4,243
valid bits, list gates)
merge control                              9            31           9             31
output (held result)                       173          0            173           0
total                                      1,534        10,648       1,422         8,708
cells                                      12,182                    10,130
cell area (um2)                            182,365                   159,530
=========================================  ===========  ===========  ============  ============

Alone, the old unit maps to 145 cells fewer than inside the core (12,327)
and the new one to 125 more (10,005), because ABC's result moves a little
with the rest of the netlist. Synthesised alone, the rank of a lane costs 940 cells without the
index compare and 1,095 with it (old RTL), so the rank and list figure is
mostly its four 33-bit or 44-bit comparators and the 172 bits of slot
selection.

Cause and fix
-------------

The eight squares were not the largest part. The generic carry-save tree of
``sgr_carry_save`` adds its 19 rows word by word, and most of the short
digit rows' bits are constant zeros, so many of its compressors were half
adders that reduced nothing. The lane now adds the same digit rows and the
offset constant in one sum, which Yosys compresses column by column, with the
final adder. That costs 1,109 gates per lane instead of 1,388 for the tree
and the adder together.

Because the magnitude is complete after the first stage, the second stage
holds 32 bits instead of the 64 bits of sum and carry, of which 60 were not
constant. Each entry still reaches its list in the third cycle after its
sample.

The list slots took their next value through the rank's three-way select and
then the merge's shift select. Each slot now has
four exclusive selects (keep, take the entry above, take the candidate, shift
the entry below up), and each bit is one AND-OR of the four sources. This
saves 820 gates over the four lanes.

Not changed, and why:

* The comparators stay as Yosys maps ``>``. A ripple form costs about 120
  fewer cells per lane, but the worst path of the old RTL at placement is the
  merge path through lane 0's comparators (below).
* The index pipeline (33 registers per lane) and the 11-bit index of every
  entry stay. In ``sgr_core`` all lanes share one group index and two bits
  are constant per lane, which would save about 130 registers, but the unit's
  pins would then match only for the indices that ``sgr_fft`` sends.
* The lists of lanes 1 to 3 must keep their order. The entries of an
  invalid slot still reach ``peak_mag`` and ``peak_phase``, and their order
  after a ``clear`` decides the merged result when a lane got fewer than four
  entries, so an unsorted list would change pins.
* Squares cannot be shared, since the last inverse stage delivers four
  entries every cycle and the schedule must not move.

Equality
--------

The proof has two parts, and both were run on the committed RTL. The files
are in the build folder (``build/peak/proof``). The old RTL is the file of
``fb0ca5a`` with its module names prefixed.

1. The new lane's magnitude equals the old lane's ``row_sum + row_carry``
   modulo 2^32 for every one of the 2^32 samples. Both lanes were cut at
   their ``sample`` register (``expose -input w:sample``), the two sums were
   exposed, and the miter was mapped to an AIG of 32 inputs and 6,326 AND
   nodes. A small C program evaluated it 64 samples at a time over all 2^26
   words, in four parts: 0 failing words in each part (3 min 15 s). This
   is a complete enumeration, not a sample. The squarer's text does not
   depend on ``HEAD``, so the lane with ``HEAD`` = 0 covers both. ABC's ``iprove`` did not decide
   the same miter within 15 minutes.
2. Each lane (``HEAD`` = 0 and 1) was proved equal to the old lane with
   SymbiYosys, ``mode prove``, ``multiclock on``, engine ``abc pdr``. The
   miter drives both lanes from the same free inputs, with ``clk`` and
   ``free_clk`` as separate free clocks, and asserts ``head``, ``entries``
   and ``active`` equal in every step. It starts in reset with both clocks
   low. The kit's clock gate is modelled as a latch open while the clock is
   low. After flattening, the old lane's carry-save register is replaced by
   ``{32'd0, new square register}``. This is exact because that register is
   read only by ``square_rows[31:0] + square_rows[63:32]``. Both registers
   load on the same clock and reset to 0, from equal ``sample`` registers,
   so part 1 makes the sum equal to the new register in every cycle. Result:
   PASS for both lanes, in 15 s and 17 s.

``sgr_peak.v`` is unchanged, so the unit is equal at its pins in every cycle,
for any inputs, clock gating and scan enable included.

Both checks were seen to fail on a bad input. With the new lane's offset
changed from ``32'hBBBBBBC0`` to ``32'hBBBBBBC1``, part 1 found every sampled
word failing. With ``>`` changed to ``>=`` in the head lane's rank, part 2
failed with a counterexample at step 4.

Bench and mutants
-----------------

::

   signoff run signoff/sgr_core.toml --only lock,design,bench,mutants -j 4 --out build/so_core
   signoff run signoff/sgr_chip.toml --only lock,design,bench,mutants -j 4 --out build/so_chip

Both gave SIGNOFF PARTIAL with lock, design, bench (17 of 17) and mutants
passing. ``bench_cycles_per_hypothesis`` stays at 19,683, and
``peak_begin_ns`` and ``peak_end_ns`` are 2,214,217 and 2,312,471 ns at both
levels, which ``runs/signoff.csv`` holds for release 1.1 as 2.21422e+06 and
2.31247e+06. The bench ends the window a fixed 100 cycles before the second
interrupt, so that interrupt comes in the same cycle.

==============================  =================  =================
level and figure                release 1.1        this change
==============================  =================  =================
``sgr_chip``, all               28 of 30           28 of 30
``sgr_chip``, control           18 of 20           18 of 20
``sgr_core``, all               29 of 30           29 of 30
``sgr_core``, control           17 of 20           16 of 20
==============================  =================  =================

The draw moved with the RTL. The survivors are the same changes as before,
under new numbers, except one:

* Chip 13, 15, 90 and 91 are release 1.1's chip 12, 14, 90 and 91 in
  ``runs/surviving_mutants.rst``. Mutant 91 is the same reset of lane 3's
  ``magnitude_valid``, now at ``rtl/sgr_peak_lane.v:94``.
* Core 18, 93, 106 and 110 are release 1.1's core 18, 93, 108 and 112.
* Core 101 (``rtl/sgr_packet.v:248``, bit 1 of the next spectrum load
  address) is the change that the survivor record calls 103 and found
  proved equivalent. Here its proof (``proof101.log``, 20 s of CPU) ended
  undecided, so it counts as a survivor. It lies in ``sgr_packet``, which
  this change does not touch, and it needs no new bench case.

No mutant inside ``sgr_peak`` survived at either level, so no bench case is
written out.

Timing
------

Synthesis does not time, and the placement stage did not finish. ``make
synth place THREADS=3`` on the new RTL stopped in the placement's repair:

::

   [CRITICAL RSZ-2008] buffering pin _29719_/Y: wire step options empty
   make: *** [Makefile:94: build/flow/sgr_core/4_place.odb] Error 1

The pin drives 31 loads in ``u_fft.u_butterfly1.u_multiplier``, not in the
peak unit. ``sgr_fft``'s RTL is unchanged, but its mapping moved by 30
cells with the rest of the netlist. Its cause and the fix in the
placement script are in ``runs/peak_place.rst``.

The old RTL was placed the same way from a clean export
(``build/base_flow``, ``reports/worst_paths.csv``). Its worst paths were
the merge path of the peak unit, 0.77 ns ahead of the first path of any other
unit:

::

   slack_ns,start,end
   -1.019,u_peak.g_lane[0].u_lane.shift_reg/Q,u_peak.final_list[126]_reg/D
   -0.773,u_fold.add_first_reg/Q,u_fold.period_wr_data[63]_reg/D

These are placement figures before the clock tree and the repair at global
route, which close them in the released flow.

The only longer path of the new RTL is the first stage, where the squares and
the final add now sit together. OpenSTA at the slow corner on the unit's own
netlist, with no wires, a 0.25 ns uncertainty and the unbuffered fan-out of
synthesis, gives:

===========================================  ===============  ===============
stage end                                    old arrival      new arrival
===========================================  ===============  ===============
stage 1 (``square_rows`` or ``square``)      4.65 ns          7.10 ns
stage 2 (``magnitude_entry``)                4.00 ns          0.23 ns
===========================================  ===============  ===============

The new first stage has 1.15 ns of slack before wires. The stage stays
inside one lane, but it must be read again at placement. If it misses, the
final adder can go back into the second stage, at the cost of the 28
registers per lane.

Not done
--------

* The placement of the new RTL, and so any placed timing of it (above).
  ``runs/peak_place.rst`` gives it through global route.
* Gate simulation, coverage and the layout checks of the sign-off. Only lock,
  design, bench and mutants were run.
* The ECO copy (``make irq-eco``) was not rebuilt.
