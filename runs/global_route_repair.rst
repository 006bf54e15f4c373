Global route and repair
=======================

``flow/sgr_core/grt.tcl`` routes the clock-tree database of the wider outline
(``global_route_wall.rst``) on Metal2 to Metal5 with adjustments of 0.5, 0.3,
0.1 and 0.1, then repairs slew, setup and hold on the routed parasitics and
reroutes what moved. It converged without overflow:

::

   Metal2          323466        122160           37.77%             0 /  0 /  0
   Metal3          581814        200480           34.46%             0 /  0 /  0
   Metal4          595494         64576           10.84%             0 /  0 /  0
   Metal5          780328         78834           10.10%             0 /  0 /  0
   Total          2281102        466050           20.43%             0 /  0 /  0

The first reading on the routed parasitics was -1.42 ns at the slow corner.
The worst path ran through a ``nand2_1`` that drove 0.27 pF at 2.49 ns of
slew, a wire that placement had estimated short: the butterflies' partial
products were placed on both sides of the bank row and now detour through its
gaps. ``repair_design`` buffered 128 such nets, and ``repair_timing`` needed
only 10 resizes and 4 buffers to close setup; hold took 69 buffers.

::

   routed slow: setup -1.421 ns, tns -53.988 ns, hold -0.181 ns
   routed fast: setup 4.220 ns, tns 0.000 ns, hold -0.335 ns
   repaired slow: setup 0.106 ns, tns 0.000 ns, hold 0.106 ns
   repaired fast: setup 4.715 ns, tns 0.000 ns, hold 0.012 ns

=====================  ===============  ===============
global route           routed           repaired
=====================  ===============  ===============
overflow               0                0
setup WNS, slow (ns)   -1.421           +0.106
setup TNS, slow (ns)   -53.99           0.00
hold WNS, slow (ns)    -0.181           +0.106
hold WNS, fast (ns)    -0.335           +0.012
cells                  44,614           44,811
=====================  ===============  ===============

Ten slew and six capacitance misses are left after the repair, the worst
3.45 ns against 2.51 ns at ``u_fft.u_butterfly1.factor_im[5]_reg/D`` and
1.51 ns against 0.60 ns at the sample-store macros' ``A_DIN[4]``. They come
from the timing repair and the hold buffers after ``repair_design``, and are
left to sign-off's electrical check.

The first complete run of this stage stopped at its last step, the decap
fill, after 12 minutes:

::

   [ERROR DPL-0002] Could not fill gap of 191 sites (91.68x3.78 um) at (829.44, 7.56) um between ? and ?

Decap cells are four and eight sites wide, so an odd gap cannot be filled
with them alone. The fill now takes ``fill_2`` and ``fill_1`` for the rest,
and it moved to ``flow/sgr_core/route.tcl``, ahead of detailed routing, so
that a fault there no longer costs a global route.
