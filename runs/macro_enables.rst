SRAM enables in the power window
================================

The ten SRAM macros drew 36.09 mW of the core's 86.98 mW in the sign-off
power step of release 1.1, on the window from ``peak_begin_ns`` to
``peak_end_ns`` of the workload run. Nearly all of it is in the four
period-buffer banks, which the transforms read on port A and write on
port B in almost every cycle. This record measures, for every macro port,
how many of its enabled cycles carry an access that the window needs, and
prices the rest with the macros' Liberty. Two causes of energy without a
needed access were found and removed in the RTL.

Measurement
-----------

``scripts/macro_enables.py`` builds the locked testbench with Verilator and
binds the monitor ``scripts/macro_enables_monitor.sv`` into it, with
functional models of the kit cells that the RTL instantiates
(``scripts/macro_enables_cells.sv``). It runs the power workload as sign-off
does (``+test=workload +fe_period_ns=488.28 +watchdog_us=30000``) and
counts, at every core clock edge and for each macro port:

=============  ==============================================================
column         counted when
=============  ==============================================================
clock          the wrapper's clock gate is enabled
enable         ``MEN`` is high
write, read    ``MEN`` with ``WEN``, or ``MEN`` with ``REN``
write read     the write's row is read before it is written again, up to the
               end of the run
read used      the unit behind the port takes the data two cycles after the
               macro's edge (fold sample stage, fold add outside the first
               period, transform gather, spectrum stages 10 and 11, BIST
               compare)
idle enable    ``MEN`` is high and the cycle holds neither kind of needed
               access
din            data pins that changed since the previous edge
=============  ==============================================================

The window is read from the bench's own ``FIGURE`` lines, and the cycles in
it from the monitor's edge times. The script fails when the bench does not
pass, a figure is missing, a line of the monitor's record cannot be read,
the record ends early, the clock is not 8.695 ns (the bench rounds each half
period, so it runs at 8.696 ns), or no macro is enabled in the window. Run it
from the repository's root:

.. code-block:: text

   python3 scripts/macro_enables.py --out build/macro_enables_before

The failure paths were shown on bad inputs. Run with
``--plusargs "+test=registers"``, whose run prints no window, it stopped
with ``bench.log: no FIGURE peak_begin_ns``. With ``--reuse`` on a copy of a
record with one corrupted line, and on a copy cut before its last line:

.. code-block:: text

   macro_enables: build/macro_enables_bad/enables.txt:5001: unparsed line '12345 678 zz:00:00'
   MACRO ENABLES FAIL
   macro_enables: build/macro_enables_bad/enables.txt: no end line, the record is cut short
   MACRO ENABLES FAIL

Liberty energies
----------------

The figures are the kit's typical-corner Liberty, the corner of the
sign-off power step, in pJ per rising clock edge or per pin change. One core
cycle at 8.696 ns turns 1 pJ per cycle into 0.115 mW.

=========================================  =======  =======
clock pin state                            1P       2P
                                           512x64   512x32
=========================================  =======  =======
``MEN`` and ``REN``                        68.90    36.01
``MEN`` and ``WEN``                        80.02    42.32
``MEN``, ``WEN`` and ``REN``               91.42    47.61
``MEN`` alone                              0        0
``MEN`` low, all low                       0        0
``MEN`` low, ``WEN`` or ``REN`` high       0.35 to  0.32 to
                                           2.13     1.22
data pin change (mean of rise and fall)    0.165    0.083
address pin change                         0.006    0.007
=========================================  =======  =======

A clock edge costs energy only with ``MEN`` and a read or write strobe. A
gated clock that runs while its own port is disabled costs nothing in the
macro, so the shared gate of a two-port bank needs no change. Data pins cost
energy at every change, whether the macro is enabled or not.

The sign-off power step takes each pin's duty as independent of the others
when it prices a clock state. Because ``MEN`` and ``WEN`` of a bank share one
net, the write state is priced at the square of the duty. The script gives
both figures: ``mW`` counts every clocked cycle in its state, and ``duty mW``
uses the product of duties. With the data and address pins added, the duty
figure gives 35.978 mW for the ten macros on the 1.1 RTL, against 35.988 mW
of internal power in the release run's table
(``/var/cache/asolo-sgr/rel3/signoff/sgr_core/power/instances.tsv``).

Findings on release 1.1
-----------------------

Run ``macro_enables_before``, on ``fb0ca5a``, into
``build/macro_enables_before``. The window runs from 16,258,162 to
16,356,415 ns, 11,299 core cycles, and matches the release run's activity
window. The sample store is idle in it.

.. code-block:: text

   port       clock  enable  write  read   write read  read used  idle enable  mW     idle mW  duty mW  din     din idle  pins mW
   code0.A      307     307    307      0         307          0            0  0.250    0.000    0.000  159675    159082    0.269
   code1.A     1024    1024      0   1024           0       1024            0  0.718    0.000    0.006  159675    145595    0.269
   period0.A  11298   11109      0  11109           0      11109            0  4.071    0.000    4.003       0         0    0.001
   period0.B  11298   11109  11109      0       10680          0          429  4.784    0.185    4.705  176185       370    0.149

Banks 1 to 3 give the same counts as bank 0. Every read is used, and every
write but one class is read later.

The last inverse stage wrote its results back. In stage 21 the four banks
are written 512 times each, and no read ever returns those values: the peak
unit takes the results from the butterflies, and the next fold's first
period writes every entry without reading it. The window holds 429 of those
cycles on each bank's port B. Over the whole workload run (``--whole``)
they are the only idle enables, 3,072 on each port B, one stage for each of
six hypotheses.

The code store's data pins followed the loader. ``wr_data`` is the loader's
shifting word, which changes at every nibble and went to both macros.
Each macro's data pins changed 159,675 times in the window for 307 writes
to macro 0 and none to macro 1. This is no enable, but it is energy spent
without an access in the same way, and it made up nearly all of the code
store's 0.27 mW per macro in the release run.

Fixes
-----

* ``rtl/sgr_fft.v``: the write enable leaves out stage 21
  (``scatter_stage != LAST_STAGE``). Port B of every bank is then enabled
  only for writes that are read later.
* ``rtl/sgr_code_store.v``: each macro's data pins take ``wr_data`` only in
  that macro's write cycle and are held at zero otherwise.

The workload log is the same line for line before and after, and the twelve
bench runs of the sign-off bench step below equal the release run's logs line
for line at both levels, every figure, result and interrupt time included.

``doc/plan.rst`` (memory use of the inverse transform) and
``doc/arithmetic.rst`` (what entry a holds after the last stage) still
describe the last inverse stage as written back to the period buffer.

Before and after
----------------

Runs ``macro_enables_before``, ``macro_enables_fft`` (``669a352``, the
transform fix alone) and ``macro_enables_after`` (``3720ec5``), each into
``build/`` under its own name. Figures are per port in the window, and the
four banks are alike.

==========  ====================  ===========  ===========  ==========  ==========
port        figure                before       fft fix      after       needed
==========  ====================  ===========  ===========  ==========  ==========
period*.A   enable, read          11,109       11,109       11,109      11,109
period*.B   enable, write         11,109       10,680       10,680      10,680
period*.B   idle enable           429          0            0           0
period*.B   data pin changes      176,185      169,543      169,543
code0.A     enable, write         307          307          307         307
code0.A     data pin changes      159,675      159,675      19,198
code1.A     enable, read          1,024        1,024        1,024       1,024
code1.A     data pin changes      159,675      159,675      0
==========  ====================  ===========  ===========  ==========  ==========

==================================  =========  =========  =========
ten macros, mW                      before     fft fix    after
==================================  =========  =========  =========
clock pins, cycle by cycle          36.391     35.652     35.652
clock pins, product of duties       34.837     33.421     33.421
data and address pins               1.141      1.119      0.615
==================================  =========  =========  =========

Estimated saving
----------------

===================================  ==============  ====================
change                               cycle by cycle  product of duties
===================================  ==============  ====================
no write-back in the last stage      0.76 mW         1.44 mW
code-store data held between writes  0.50 mW         0.50 mW
both                                 1.27 mW         1.94 mW
===================================  ==============  ====================

Taken with the sign-off step's pricing, the macros fall from 36.09 to about
34.15 mW and the core from 86.98 to about 85.0 mW. This is an estimate from
RTL activity and the macros' Liberty alone. It leaves out the 128 AND gates
on the code store's data pins, the wires that no longer switch, and every
change in the logic's own power, and it is 5 mW short of the 80 mW goal. The
remaining macro power is 11,109 reads and 10,680 writes of each bank, every
one of them needed by the transform as it is scheduled.

Bench and mutants
-----------------

``signoff run signoff/sgr_core.toml --only lock,design,bench,mutants -j 3
--out build/so_core`` and the same with ``signoff/sgr_chip.toml`` into
``build/so_chip``, on ``3720ec5``. Both end SIGNOFF PARTIAL with lock,
design, bench and mutants passing.

=========================  ====================  ====================
level and figure           release 1.1           ``3720ec5``
=========================  ====================  ====================
``sgr_core``, all          29 of 30 (96.7%)      29 of 30 (96.7%)
``sgr_core``, control      17 of 20 (85%)        17 of 20 (85%)
``sgr_chip``, all          28 of 30 (93.3%)      28 of 30 (93.3%)
``sgr_chip``, control      18 of 20 (90%)        18 of 20 (90%)
=========================  ====================  ====================

The chip's draw and verdicts are those of the release run. The core's draw
is the same, but control mutant 103 changed from equivalent to survivor, so
mutant 112, drawn in its place in the release, is no longer drawn:

.. code-block:: text

   note: survivor 103 (control): rtl/sgr_packet.v:248: bit 1 of the value after
   'load_address <= load_address + 9'd1;' inverted, in the logic of u_packet.load_address

The mutant inverts bit 1 of the load address at every field nibble of
``FIELDS``, not only at a write. The buffer nibble (count 1) sets the address
to 2 instead of 0, and the 15 nibbles up to the first write (count 17) invert
the bit back. Each later word takes 16 nibbles, its write's own update
included, so the bit is inverted 16 times from one write to the next and
every word lands on its own row. The address reaches the macros only through ``macro_addr``
in a write cycle, which neither fix touches. The release run proved the
mutant equivalent in 5.05 s. Here the proof stopped at its time limit
without a verdict (``build/so_core/mutants/proofs/proof103.log``, "Reached
limit on the number of timeframes"), most likely because the code store's
data pins now depend on the write selects too. No bench case can catch an
equivalent mutant, so none is written out.

Not run
-------

No synthesis, layout or sign-off power step was run on the changed RTL, so
the saving above is an estimate, and the AND gates' timing into the code
store's data pins is not checked. Coverage, gate simulation and equivalence
were not run. The workload was measured at the window only for the figures
above, and once over the whole run on the 1.1 RTL.
