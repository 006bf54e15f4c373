First placement of sgr_core
===========================

``sgr_core`` is placed on the first-cut outline of 2,300 x 1,901 um (503
rows), with the ten macros placed by script from the data flow:

* The sample store fills the west column as two facing pairs stacked from the
  south (MX below, R0 above, 120 um between the pin edges of a pair).
* Period-buffer banks 0 and 1 sit flush with the south edge, pins up (MX), and
  banks 2 and 3 at y 795 um, pins down (R0), which leaves the 575 um fold and
  transform channel between them.
* The code store sits flush with the north-east corner, pins down, with an
  80 um gap between its two macros for the clock and reset pins.
* No rows lie within 40 um of a macro, and soft blockages cover the mouths of
  the sample-store channels. The northwest keep-out (383 um square) has no
  rows and a routing blockage on Metal1 to Metal5.
* Pins sit on the sides of the port table, in the order of the pads
  (``flow/sgr_chip/pads.tcl``), so that the top's wires do not cross.

.. image:: images/sgr_core_placed.png

The placement density and the estimated routing demand (RUDY) over the
period-buffer channel, between the south and north bank rows:

.. image:: images/sgr_core_channel_density.png

.. image:: images/sgr_core_channel_congestion.png

Timing
------

Timing is read from the placed database in a separate session with
``flow/sgr_core/func.sdc`` at the slow corner (1.08 V, 125 C), with placement
parasitics, ideal clocks, 5% derates and 250 ps of setup uncertainty
(``build/flow/sgr_core/reports/``, ``make place``):

::

   worst slack max 0.99
   worst slack min -0.67
   tns max 0.00
   Design area 2166267 um^2 50% utilization.

=====================  ==================  ================================================
unit                   worst setup slack   worst path ends in
=====================  ==================  ================================================
``u_mbist``            +0.99 ns            ``u_mbist.fail[1]_reg`` (from ``expected_reg``)
``u_peak``             +1.09 ns            ``g_lane[2].u_lane.list[119]_reg``
``u_sample_store``     +1.10 ns            ``bist_dout[249]_reg`` (SRAM read)
``u_fft``              +1.20 ns            butterfly multiplier partial products
``u_period_buffer``    +1.31 ns            ``bist_a_dout`` registers (SRAM read)
=====================  ==================  ================================================

The hold figure is before the clock tree, with ideal clocks; its worst paths
end at the code-store macro's data pins, whose hold requirement the tree and
hold repair must meet.

Flow constraints
----------------

Placement first read the functional SDC, which holds ``scan_en`` and the BIST
select low by case analysis. The repair then left their nets unbuffered, since
they are constant to the timer, and the placed ``u_mbist.bist_en`` net reached
10.6 ns of slew at the period-buffer macros. The flow now reads
``flow/sgr_core/flow.sdc``, which frees both; with ``test_mode`` also free the
clock muxes put ``clk`` beside the link and front-end clocks on their trees,
and the placer saw -191 ns on those pairs, so ``test_mode`` stays low there.

=====================  ==========  =============
run                    core_units  core_flow_sdc
=====================  ==========  =============
max slew violations    115         19
worst (ns of slew)     10.58       0.71
placed WNS (ns)        +0.75       +0.84
=====================  ==========  =============

The remaining slew misses are on ``test_mode`` at the two clock muxes and on a
few sample-store macro pins. Not run yet: clock tree, global and detailed
routing (so no overflow or DRC figure), scan stitching.
