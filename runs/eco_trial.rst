Repair on extracted parasitics, trial on the first route
========================================================

The repair stage (``flow/sgr_core/eco.tcl``, ``make eco``) reads the routed
core with its own extraction, repairs slew, capacitance, setup and hold, and
routes only what changed. The trial ran on the routed core of run
``signoff_core_whole`` (before the butterfly fence), which sign-off had timed
at -1.929 ns setup and -0.065 ns hold at slow.

The first version stopped twice. With every cell free, legalisation moved
1,585 cells and the incremental global route of 2,633 nets did not finish in
66 minutes. With the unchanged cells locked around legalisation, 358 cells
moved and 785 nets were rerouted, global routing took 4 seconds and detailed
routing ended with 0 violations in 43 minutes. Antenna repair in the same
session then stopped in the global router (``GRT-0232``), so it now runs in a
session of its own (``flow/sgr_core/antennas.tcl``), where two rounds took the
57 antenna nets of the rerouted wires to 2 and then to none.

::

   extracted slow: setup -1.438 ns, tns -12.007 ns, hold -0.137 ns
   [INFO RSZ-0038] Inserted 103 buffers in 176 nets.
   [INFO RSZ-0032] Inserted 200 hold buffers.
   repaired (before legalisation) slow: setup 0.011 ns, tns 0.000 ns, hold 0.117 ns
   eco: 17:46:46 358 cells placed or moved, 785 nets rerouted

Sign-off timing on the result (``signoff run --only timing``, before the
antenna rounds) passed hold and output hold in every mode and at every
corner, but setup fell to -5.169 ns on 72 endpoints. The worst path is the
BIST data broadcast to the sample store's macros. The repair split two of its
long wires over the sample store's upper channel, and legalisation, with the
channel full of locked cells, placed both new buffers 290 um north, beyond
the macro:

::

   wire17720   sg13g2_buf_1   (399.8, 1096.2) um   0.20 pF   1.38 ns
   wire17714   sg13g2_buf_1   (368.6, 1096.2) um   0.22 pF   1.44 ns
   setup/func/slow_1p08V_125C: -5.1686 ns, u_mbist.bist_data_reg/Q to u_sample_store.u_sram3.u_macro/A_BIST_DIN[0]

The stage is therefore kept off the path to ``6_final.odb``. It needs a limit
on how far legalisation may move a new buffer, or buffers placed only where
rows have room, before it can replace the routed database.

=====================  ============  ==============
sign-off, slow corner  routed        after the trial
=====================  ============  ==============
setup (func, bist)     -1.929 ns     -5.169 ns
hold, every mode       -0.065 ns     met
output hold (shift)    -0.009 ns     met
slew pins over         115           116
=====================  ============  ==============
