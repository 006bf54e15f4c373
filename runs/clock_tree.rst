Clock trees of sgr_core
=======================

``flow/sgr_core/cts.tcl`` builds the trees of ``clk_core``, ``clk_hl`` and
``clk_fe`` (the link and front-end trees hang on their clock muxes), with
``sg13g2_buf_16`` at the root, 8 sinks at most per leaf buffer and a trunk
buffer every 100 um, because the kit's fanout limit of 8 holds on clock nets
too. The constraints are then read again with ``clock_tree_built`` set, so that
the port budgets count from the registers' mean arrival, and setup and hold are
repaired at the slow and fast corners. ``flow/sgr_core/shift_hold.tcl``
repairs hold once more with the shift constraints, where ``test_mode`` puts
all three trees on ``clk``.

First tree: latency balancing
-----------------------------

With its default settings the tree builder counts each clock gate's subtree as
insertion delay and balances it from above. It strung 138 ``buf_16`` delay
buffers ahead of the shallow gates, took the latency to 3.56 ns, and left the
SRAMs 0.8 ns later than the registers that capture their read data:

::

   [INFO CTS-0036]  inserted 138 delay buffers
   0.00    3.75 ^ u_period_buffer.u_sram2.u_macro/A_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
   7.00   10.75 ^ u_period_buffer.u_sram2.u_macro/A_DOUT[21] (RM_IHPSG13_2P_512x32_c2_bm_bist)
   0.02   11.62 ^ u_period_buffer.bist_a_dout[85]_reg/CLK (sg13g2_sdfrbpq_1)
           0.07   slack (MET)

The SRAM read path is the one that the plan taps early, so this tree works
against it.

Fix
---

``cts.tcl`` now builds the tree with ``-no_insertion_delay``. The SRAMs' own
subtrees are one or two buffers deep against three to five for the register
banks, so the macros come out 0.5 to 1.0 ns ahead of the mean register
latency without further work. The script still measures every SRAM against
the mean and moves its clock gate's input up the tree where the macro is not
at least 0.3 ns early (``tap_early``). On this tree it moves none:

::

   early tap: u_period_buffer.u_sram0.u_clock_gate.u_cell 0.00 ns earlier, -0.44 ns wanted
   ...
   Startpoint: u_period_buffer.u_sram3.u_macro
   Endpoint: u_period_buffer.bist_a_dout[97]_reg
           1.04   slack (MET)

Tapping the gates of the first tree instead (a trial with the balancing kept)
gave a worst setup slack of +0.14 ns with 1,157 hold buffers. Both trials
started from the same placed database.

=============================  ==============  ============  ===============
after the tree and repair      balanced        balanced,     no insertion
                                               gates tapped  delay (kept)
=============================  ==============  ============  ===============
delay buffers                  138             138           0
setup WNS, slow (ns)           +0.106          +0.139        +0.375
hold WNS, slow / fast (ns)     +0.057 / +0.050 +0.054/+0.050 +0.059 / +0.050
hold buffers                   1,696           1,157         1,595
SRAM read path slack (ns)      +0.07           (not read)    +1.04
=============================  ==============  ============  ===============

Setup and hold are read with placement parasitics and propagated clocks, 5%
derates and the SDC's uncertainty. In shift, the link and front-end trees
behind their muxes were up to 0.96 ns apart from the core tree (hold -0.465 ns
slow, -0.955 ns fast); 48 hold buffers repaired it to +0.063 and +0.050 ns.

The number of hold buffers stays high in every variant. The clock gates are
sinks of the top tree, so registers one gate deep and three gates deep (the
peak lanes) are clocked up to 2.5 ns apart, and paths between them need hold
delay.
