Surviving mutants after release 1.1
====================================

Release 1.1 left four mutants alive in the chip's draw and eight in the
core's. The core's draw is tested by the same top bench as the chip
(``designs/sgr_core.json`` names ``sgr_chip_tb`` with ``dut.u_core``). Each
survivor was traced from the specification through the RTL and run by hand
on the sign-off's own mutated netlist with ``+signoff_mutant=N``. Four of the
core's survivors are now caught. The RTL and the mutant draw are unchanged.

Runs
----

``survivors_base``: ``signoff run --only lock,design,bench,coverage,mutants
-j 3`` at each level on ``5618710``, into folders ``chip_base`` and
``core_base``. ``survivors_bench``: the same on the new testbench, into
``chip_after`` and ``core_after``, then ``--only lock,design,bench,gatesim``
into ``chip_gates`` and ``core_gates``. The machine was shared with a layout
run at 8 threads.

The core's draw holds control mutant 112 where the release record names 103.
Mutant 103 (``rtl/sgr_packet.v:248``, bit 1 of the next spectrum load
address) is now proved equivalent and drawn again.

Caught
------

======  ==========================================  ============================================
mutant  change                                      caught by
======  ==========================================  ============================================
28      ``rtl/sgr_mbist.v:155``, bit 2 of           the SRAM models' March C- check, run
        ``~counter`` inverted, so the descending    ``test=bist,sram_fault=u_code_store.u_sram1``
        elements visit the rows in another order
98      ``rtl/sgr_peak_rank.v:34``, lane 1 never    row 12 in run ``test=results``
        takes an entry into its fourth slot
21      ``rtl/sgr_clock_gate.v:9``, the test pin    row 13 in run ``test=results``
        of lane 3's list gate inverted, so the
        list ranks in every cycle
7       ``rtl/sgr_butterfly.v:36``, the lower       constant-capture row 3 in run ``test=bist``
        bound of butterfly 0's ``upper_outside``
        moved from -32,768 to -32,752
======  ==========================================  ============================================

Mutant 28 still runs 5,120 operations on every port, so the operation count
misses it. The SRAM models now compare
every BIST operation of a run with March C-: the row, read or write, and the
written data. The first and last elements may run in either direction, set
by their first row. As with the operation count, only a run that starts from
a known low ``BIST_EN`` and has at least ten operations is judged:

.. code-block:: text

   BIST operation 2560 of element 3 is a read at row 507, March C- expects a read at row 511

Mutant 98 keeps lane 1 to three entries, which shows only when the four
largest entries all come from lane 1. A scan of Doppler in steps of
7.8125 Hz over the four spectra at the shared ``SCALE`` found such noise
hypotheses. Row 12 (spectrum d, +2,226.5625 Hz) has peaks 1,342, 1,184, 1,454
and 1,544:

.. code-block:: text

   four noise peaks in the second lane: peak 3 at 196 M 257076, model 1544 M 266785

Mutant 21 ranks lane 3's magnitude register once more in the cycle after the
last entry. By then the register holds the next pipeline slot, which the
transform fills from the last group's operands (entries 1,022, 2,046, 1,023
and 2,047) with group 0's twiddle. Its index is 1,025 and its magnitude lies
close to that of entry 1,023. A first row, with entry 2,047 third, did not
catch it. Row 13 (spectrum d, -1,656.25 Hz) has its largest entry at 1,023:

.. code-block:: text

   peak in the last group: peak 0 at 1025 M 355633, model 1023 M 355274

Mutant 7 counts an imaginary upper output of butterfly 0 between -32,768 and
-32,753 as a saturation. The constant capture at F = 2^22 with no shifts has
13 such outputs:

.. code-block:: text

   constant capture row 3: saturation count 274, expected 261

``model/gen_vectors.py`` writes the three rows and stops when row 12 or 13
loses its property. The other vector files are unchanged. The results run
now ends at 4,698 us, so the watchdog's default rose from 4,500 to 5,000 us.

Still surviving
---------------

None of these changes an output in legal use.

* Chip 12 (``rtl/sgr_peak.v:33``, ``pending`` inverted in the peak unit's
  clock gate enable). ``pending`` is set only by a merge start that finds the
  lanes or the merge busy. The sequencer's merge start comes two cycles after
  the transform's done at the earliest, which is the cycle in which the
  lanes' three-stage pipeline falls idle, so ``pending`` stays 0 and the
  mutant's enable is always 1. The registers that the idle clock then loads
  are used only behind their valid bits. The results run's releases within
  three cycles of the end of the transforms cannot move the merge start
  earlier.
* Chip 14 (``rtl/sgr_sample_store.v:131``, ``read_pending[1]`` stuck at 1).
  Macro 1's read register loads in every cycle and the output select follows
  the last read's macro in every cycle. A macro's output changes only at a
  read, so both differ only after a fold read suppressed by a capture write to
  the same macro. The fold starts only after the capture's last write, and
  ``CAPTURE`` is refused while a hypothesis runs or waits. After ``rst_n`` the
  register takes the macro's stale word, but the select reaches it only after
  a read of macro 1.
* Chip 90 (``rtl/sgr_packet.v:221``, ``first_length == 14'd0`` stuck at 0).
  A packet with an unknown code goes to ``FIELDS`` instead of ``DROP``. Its
  first nibble still sets ``LINK_ERROR`` through a comparator of its own. The
  extra effects are ``LINK_ERROR`` set again at the packet's end, or after
  16,383 nibbles an execution of the unknown code, which does nothing, and
  field nibbles that every later command overwrites before it reads them. No
  packet can clear the sticky bit before the unknown packet ends.
* Chip 91 (``rtl/sgr_peak_lane.v:94``, lane 3's ``magnitude_valid`` never
  reset). The bit keeps the peak unit's clock running in reset and clears at
  its first edge. In test mode, where a reset pin reaches the flops directly,
  a pulse between two edges could leave it set, but the next edge then ranks
  the reset magnitude entry, whose valid bit is 0 and which beats no slot.
* Core 18 (``rtl/sgr_code_store.v:46``, ``bist_ren`` stuck at 1 in
  ``bist_read``). The code store's read registers also load at BIST writes.
  The macro's output does not change at a write, and BIST compares only two
  cycles after a read. After ``rst_n`` the registers take the stale word at
  the first BIST write, which the first read overwrites before any compare.
* Core 93 (``rtl/sgr_fold.v:169``, ``issue_group != LAST_GROUP`` stuck at 1).
  The fold reads the store once more after its last group, at word 2,048,
  which wraps to word 0. No group uses that word, and the next fold reads
  word 0 first. The specification leaves the store's read order free, so the
  SRAM models do not judge it.
* Core 108 (``rtl/sgr_fft.v:200``, ``issuing`` stuck at 1 in
  ``issue_valid``). The count rests at 512 after every transform, so only the
  first transform after ``rst_n`` issues stage 0's group 0 once more, one
  cycle early. It reads the same rows, since the fold has written its last
  group, and writes the same values one cycle before the real operation.
  Stage 0's sums stay within 960, so no saturation is counted.
* Core 112 (``rtl/sgr_capture.v:90``, ``start`` stuck at 0 in the update of
  ``idle_cycles``). The timeout needs ``started``, which ``CAPTURE`` still
  clears, and the first word both sets it and clears ``idle_cycles``.

A trial bench, not kept, ran on the chip's mutated netlist. It sent packets
with unknown codes of 16,390, 16,384 and 16,385 nibbles, one of a single
nibble followed at once by ``ACK_EVENTS``, and one cut by ``hl_rst_n``, and
read ``EVENTS``, ``REFUSAL`` and ``STATUS`` after each. It then pulsed
``rst_n`` 3,000 cycles into a fold, during macro 1's words, and ran a new
capture, a search and BIST. The traces of mutants 12, 14, 90 and 91 equal the
unmutated netlist's line for line.

Figures
-------

================================  ======================  =======================
level and figure                  ``survivors_base``      ``survivors_bench``
================================  ======================  =======================
``sgr_chip``, all                 28 of 30 (93.3%)        28 of 30 (93.3%)
``sgr_chip``, control             18 of 20 (90%)          18 of 20 (90%)
``sgr_chip``, mutants check       432 s                   406 s
``sgr_core``, all                 26 of 30 (86.7%)        29 of 30 (96.7%)
``sgr_core``, control             16 of 20 (80%)          17 of 20 (85%)
``sgr_core``, mutants check       503 s                   410 s
twelve bench runs, RTL            13.4 s                  15.5 s
================================  ======================  =======================

The check times follow the shared machine's load more than the bench. Coverage
stays at 99.28% of lines and 99.10% of branches at both levels.

``make synth`` wrote both levels' synthesized netlists in the clone. Gate
simulation at the core passes every run on ``1_synth.v`` from three random
starts and from all ones (12 of 13 items). The final netlists were
not simulated, because this build folder holds no routed database, and the
chip's gate simulation also needs the core's Liberty views. Both stay to be
run on the next layout build.

The next layout build, run ``release_v1_1b`` (``runs/release_1_1.rst``),
ran this testbench on the final netlists: gate simulation passed 24 of 24 at
``sgr_core``, ``sgr_core_eco``, ``sgr_chip`` and ``sgr_chip_eco``, and the
mutants check gave the figures above at both levels.

Release 1.2 work
----------------

On the RTL with the code store's data pins held between writes and no write
back from the last inverse stage (``runs/macro_enables.rst``), ``signoff run
--only lock,design,bench,mutants`` drew the same chip mutants, with the same
verdicts (28 of 30, control 18 of 20). The core's draw kept 29 of 30, control
17 of 20, but control mutant 103 (``rtl/sgr_packet.v:248``) moved from proved
equivalent to survivor, since its proof reached the limit on timeframes
without a verdict. The trace in ``runs/macro_enables.rst`` shows that it
inverts bit 1 of the load address sixteen times between two writes, so every
spectrum word still lands on its own row. No bench case can catch it, and
none is written out.

The recovered peak unit (``runs/peak_area.rst``, not yet laid out) drew the
same survivors under new numbers at both levels. Its core draw caught 16 of 20
control mutants, one fewer than 1.1, because the same load-address mutant,
drawn there as 101, again ended undecided. No mutant survives inside
``sgr_peak``.

Release 1.2
-----------

On the RTL of ``3b176b5`` with the testbench of ``3de15c1`` (clear
synchronisers, the queued read's value, the abort in its own cycle, the
promoted hypothesis shown as running), ``signoff run --only
lock,design,bench,mutants -j 3`` gave:

=====================  ==============  ==================  ===================
level                  all             control             survivors
=====================  ==============  ==================  ===================
``sgr_chip``           27 of 30 (90%)  18 of 20 (90%)      12, 14, 22; 90, 91
``sgr_core``           29 of 30        18 of 20 (90%)      18; 93, 105
=====================  ==============  ==================  ===================

Chip 12, 14, 90 and 91 and core 18 and 93 are the survivors above. Core 105
(``rtl/sgr_packet.v:251``) is the load-address mutant traced above as 103.
One survivor is new:

* Chip 22 (``rtl/sgr_core.v:191``, ``rst_n`` stuck at 1 in ``rst_n &
  fe_rst_n`` at the front-end clear synchroniser). The first stage is then
  cleared by ``fe_rst_n`` alone. Its second stage is held at 0 by the core
  reset, which is released two ``clk`` edges after ``rst_n`` rises and
  samples the first stage from the third, by which time the first stage
  holds 1 with or without the mutant. Only the first stage's value while
  ``rst_n`` is low differs, and nothing reads it then. ``rst_n`` is kept in
  the clear so that it resets every flop, which matters from an unknown
  power-up state and not in a two-state run.

