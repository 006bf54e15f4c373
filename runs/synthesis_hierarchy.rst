Synthesis by unit
=================

The first two syntheses of the real ``sgr_core`` kept every module of the RTL
as its own module up to the Liberty mapping, so that cells could be counted by
unit. After the peak lanes were reworked the block grew to 76,622 cells, and
the placed design missed the clock by 1.96 ns in ``sgr_peak``. The electrical
report showed why:

::

   u_period_buffer.u_sram1.u_macro/A_DIN[31]    0.38  172.30 -171.92 (VIOLATED)
   ...
   [INFO RSZ-0042] Inserted 8336 tie sg13g2_tielo instances.
   [INFO RSZ-0042] Inserted 1391 tie sg13g2_tiehi instances.

Cause
-----

Two faults met. Constants that a parent drives into a submodule's ports (mask
bits, unused BIST data, fixed operands) are not propagated into the submodule
while the hierarchy stands, so logic that they make redundant stays, and about
9,700 input pins stay tied. ``hilomap -singleton`` after flattening then left
one tie cell for the whole block, which drove every one of those pins across
the die (172 ns of slew at the period-buffer macros), and ``repair_design``
does not split a tie net.

Fix
---

``flow/synth.tcl`` keeps only the units that ``sgr_core`` instantiates as
modules and flattens everything inside each unit, so constants propagate
within a unit and the count by unit stays exact. ``flow/sgr_core/place.tcl``
runs ``repair_tie_fanout`` after global placement, which gives every constant
pin a tie cell beside it.

=====================  ===============  ==============
sgr_core               every module     units only
=====================  ===============  ==============
cells                  76,622           45,569
``sgr_peak``           43,297           17,924
``sgr_fft``            22,961           17,328
tied pins              9,727            (ties placed by pin)
placed WNS (ns)        -1.96            +0.75
placed TNS (ns)        -37.52           0.0
utilisation            56%              50%
=====================  ===============  ==============

A fully flat synthesis gave 43,774 cells, 4% fewer than by unit; the
difference is constants that cross between units. Yosys's ``opt_hier`` stops
on the parameterised FIFO (``Port read_empty ... not found``), so it is not
used.
