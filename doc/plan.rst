Design plan
===========

asolo-sgr is a snapshot GNSS correlator in IHP SG13G2. The RF front end
streams a 16 ms burst of 2-bit I/Q samples into the sample store and powers
down. The host then loads code spectra, sends search hypotheses and sleeps.
For each hypothesis the chip folds the burst into one 1 ms code period, takes
its transform, multiplies it by the conjugate code spectrum, transforms it
back, keeps the four strongest code phases and raises ``hl_irq``. The core
runs at 115 MHz (8.695 ns) and holds about 33,000 cells and ten SRAM macros.

What you see at the pins is specified in *asolo-sgr interface*, and every
number that a search produces in *Search arithmetic*. This chapter describes
how the design meets them. Cell counts, areas and densities below are
estimates from the plan until the first synthesis and placement replace them.

Levels
------

============  ==========================================  =========================
level         contents                                    configuration
============  ==========================================  =========================
``sgr_chip``  52 pads, the core power ring and the        ``signoff/sgr_chip.toml``
              ``sgr_core`` instance ``u_core``
``sgr_core``  all logic, all ten SRAMs and the keep-out,  ``signoff/sgr_core.toml``
              hardened as one partition
============  ==========================================  =========================

``sgr_core`` has the same signal ports as the chip, one for each pad. Every
flop, clock gate and synchroniser is in ``sgr_core``, and ``sgr_chip`` holds
only pads and wiring.

Clocks and modes
----------------

=============  ===============================  =========  ==========
clock          source                           period     modes
=============  ===============================  =========  ==========
``clk_core``   port ``clk``                     8.695 ns   func, bist
``clk_core``   port ``clk``                     50 ns      shift
``clk_hl``     port ``hl_rx_clk``               20 ns      func, bist
``clk_hl_tx``  generated on port ``hl_tx_clk``  20 ns      func, bist
``clk_fe``     port ``fe_clk``                  488.28 ns  func, bist
=============  ===============================  =========  ==========

The three primary clocks are asynchronous to one another. ``clk_hl_tx`` is
``clk_hl`` divided by 1 and not inverted, and the response data is timed
against it at the pin. Uncertainty is 250 ps for setup and 50 ps for hold on
every clock in every mode.

The design is timed in three modes.

* ``func`` is normal operation with ``test_mode`` and ``scan_en`` at 0.
* ``bist`` is ``func`` with the BIST controller's select left free, so the
  paths through the macros' BIST pins and the select's own paths, as it rises
  and falls at the start and end of a run, are timed at 115 MHz.
* ``shift`` sets ``test_mode`` to 1 by case analysis. The clock muxes
  (``sgr_clock_mux``) then put the link and front-end trees on ``clk``, and
  one 50 ns clock drives every flop. The three reset pins are held inactive by
  case analysis. ``scan_en`` is left free, so this mode times both the shift
  paths and the capture paths, including those between the link, front-end
  and core trees.

In ``func`` the three clocks are asynchronous, and every crossing between them
is bounded by a maximum delay rather than cut. Link and core meet in two
asynchronous FIFOs of eight entries with Gray pointers, the front end hands
each word to the core by a toggle, and every other single-bit crossing goes
through ``sgr_sync``. ``hl_irq`` is driven by a
core-domain flop, because the host may stop ``hl_rx_clk`` while it waits for
the interrupt.

Each domain has its own reset synchroniser (``sgr_reset_sync``) with
asynchronous assertion. In the core, ``hl_rst_n`` and ``fe_rst_n`` are each
synchronised to ``clk`` and used as a synchronous clear of the logic that faces
that domain. A link or front-end reset therefore never clears a core flop in
the middle of a cycle.

Units
-----

=====================  ======  ==============================================================  ======
unit                   domain  job                                                              cells
=====================  ======  ==============================================================  ======
``sgr_capture_fe``     fe      packs sixteen 4-bit samples into a word, toggles it to core        400
``sgr_capture``        core    writes 2,048 words into the sample store, times out                400
``sgr_sample_store``   core    four 1P 512x64 macros, 2,048 words                                 500
``sgr_fold``           core    NCO, sine/cosine table, four rotators, four accumulate lanes     3,000
``sgr_period_buffer``  core    four 2P 512x32 banks, port muxes for fold, FFT and BIST          2,000
``sgr_fft``            core    two radix-2 butterflies, twiddle ROM, 4x4 crossbars             13,000
``sgr_code_store``     core    two 1P 512x64 macros, one spectrum each                            400
``sgr_peak``           core    four lanes of four candidates, serial merge                      6,500
``sgr_link_phy``       hl      nibble receive and send, asynchronous FIFOs                      2,000
``sgr_packet``         core    packet decoder, registers, spectrum loader, responses            2,500
``sgr_sequencer``      core    capture, hypothesis queue, fold and transform steps, interrupt     800
``sgr_mbist``          core    March C- on all ten macros through their BIST pins               1,500
=====================  ======  ==============================================================  ======

The total is about 33,000 cells with scan, against the statement's 31,000.
``sgr_fft`` has the parameter ``BUTTERFLIES`` (1 or 2), which stays at 2
because the throughput target needs it. It drops to 1 only if the first
synthesis exceeds 38,750 cells (1.25 times 31,000), and the throughput target
then becomes 33,000 cycles. Any smaller difference corrects the planned size,
and the design is neither padded nor cut to reach it.

Every unit gates its own clock through ``sgr_clock_gate`` when it is idle.

Data flow and cycle budget
--------------------------

A capture starts with the ``CAPTURE`` packet. The front end delivers one
16-sample word every 7.8 us, and each handshake into the core takes at most 8
core cycles. The core writes word w to macro w[10:9] at row w[8:0].

A hypothesis then runs the following steps back to back.

=================  ======================  ======  ==============================================
step               count                   cycles  memory use
=================  ======================  ======  ==============================================
fold               32,768 samples / 4 + 8   8,200  one store read every 4 cycles, each bank read
                                                   on port A and written on port B 4 cycles later
forward transform  11 stages x (512 + 12)   5,764  every bank read and written each cycle
spectrum multiply  merged into two stages       0  one code-store word per group in each stage
inverse transform  11 stages x (512 + 12)   5,764  as forward, but the last stage only feeds
                                                   the peak lanes and writes nothing back
peak merge         16 candidates, serial       30
total                                      19,758
=================  ======================  ======  ==============================================

Each stage takes 1,024 butterflies at two per cycle, and 12 cycles drain the
read, multiply and write pipeline before the next stage reads. The total of
19,758 cycles (171.8 us) leaves 1,242 cycles, or 5.9%, under the target of
21,000. The margin also covers the few cycles that the sequencer spends
between hypotheses (the next fold starts 3 cycles after the merge ends). The
drain may grow to 68 cycles per stage before the target is missed.

The fold's accumulate loop is 4 cycles. The read is issued at cycle 0, the
read data is registered at the macro edge at cycle 2, and the rotate-and-add
writes at cycle 3. An entry is touched again only 512 cycles later, and the
loop has no read-after-write hazard. The rotated samples are permuted to their
bank lanes a stage earlier, which keeps the crossbar out of the adder's path.

The bank map of *Search arithmetic* puts the four operands of each cycle's
two butterflies in four different banks in every stage, and puts every
aligned group of four fold entries in four banks. No reordering pass is
needed between fold and transform.

A spectrum load of 8,194 nibbles at 50 MHz takes 163.9 us, or 18,848 core
cycles, which is less than one hypothesis. You can therefore load the idle
buffer while a hypothesis runs.

Floorplan
---------

The outline follows from the macros and the utilisation target of 53%.

===================  ==================================  =========
item                 size                                area
===================  ==================================  =========
1P 512x64, 6 macros  784.5 x 191.3 um each               0.900 mm2
2P 512x32, 4 macros  685.5 x 219.8 um each               0.603 mm2
placed cells         about 33,000 after tree and repair  0.75 mm2
core at 53%          (1.50 + 0.75) / 0.53                4.25 mm2
first cut            2,300 x 1,900 um                    4.37 mm2
current outline      2,500 x 1,750 um                    4.38 mm2
===================  ==================================  =========

The height is set by the east stack of banks, control band and code store.

===========================  ===========  ==============
band, from the south edge    height (um)  y (um)
===========================  ===========  ==============
period-buffer banks 0 and 1  220          0 to 220
transform channel            575          220 to 795
period-buffer banks 2 and 3  220          795 to 1,015
halo                         40           1,015 to 1,055
control band                 615          1,055 to 1,670
halo                         40           1,670 to 1,710
code-store macros            191          1,710 to 1,901
===========================  ===========  ==============

Dividing 4.25 mm2 by a height of 1,900 um gives a width of 2,240 um. The
south row holds the sample-store column (784.5 um) and two banks (2 x
685.5 um), 2,156 um of macros, and the test pins must enter between the column
and bank 0. The first cut is therefore 2,300 um wide, which leaves two gaps of
72 um in that row, west of bank 0 and between the banks. On the site and row
grid it is 2,300.16 x 1,901.34 um, and it comes to 51.6% with the estimated
cell area. The outline is fixed at RTL freeze from the first placed cell area,
so that the utilisation is 53%.

The first global route on the first cut overflowed by 10,837 in one band
across the core (``runs/global_route_wall.rst``). Banks 2 and 3 and the top
of the sample-store column block Metal1 to Metal4, and Metal5 runs
horizontally, so every vertical wire between the transform channel and the
control band must pass the two 72 um gaps of that row. The core is therefore
2,500.32 x 1,750.14 um, the same area. The gaps grow to 172 um, and the
control band loses 151 um of height. Global route then converged with no
overflow. The bands below are those of the first cut, with the control band
464 um high in the current outline.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at the routed core of the first full sign-off run. Its
cell area with scan, clock trees, repair, spares, decap and antenna diodes
is 0.829 mm2 (sign-off figure ``cell_area_um2``), and with the ten macros the
placed area is 2.332 mm2. At 53% this needs a core of 4.400 mm2, or 2,507 x
1,755 um at the current aspect ratio. The current core of 2,500.32 x
1,750.14 um (4.376 mm2) gives 53.3%, and the nearest outline on the site and
row grid that gives 53.0% adds one row and eighteen sites, so the outline is
kept.

===========================  =======================  ==========
level                        outline (um)             area (mm2)
===========================  =======================  ==========
``sgr_core`` rows            2,500.32 x 1,750.14      4.376
``sgr_core`` block           with its row margins     4.431
``sgr_chip`` die             3,371 x 2,624            8.845
===========================  =======================  ==========

The die adds to the block a band of rows for antenna and hold cells (20 um
across, 19 um up), the core ring band (90 um), the pads (180 um) and their
bond pads (140 um) on each side. After freeze, every RTL change cites a
report line, a review finding or a failing test.

Macro placement
~~~~~~~~~~~~~~~

The macros have their pins on one long edge, on Metal2, and block Metal1 to
Metal4. In R0 the pins face south. Every macro is placed R0 or MX, with its
pins toward the logic that uses it, and has a 40 um halo. Soft blockages keep
logic out of the mouths of the channels between macros.

* The sample store forms the west column. Its four macros are two facing
  pairs stacked from the south edge, the lower macro of each pair MX and the
  upper R0, with a 180 um channel for the store logic between them and 40 um
  between the pairs. The stack is 1,165 um high. The capture logic sits above
  it, below the keep-out and next to the west pins. The channels were 120 um
  on the first routed cores; their 40 um of rows inside the halos were 91.8%
  full in the upper channel (run ``signoff_core_pull_off``), and the BIST read
  registers there drove their compare gates across the column. At 180 um
  each channel has 100 um of rows.
* Period-buffer banks 0 and 1 are flush with the south edge, MX, pins up.
  Banks 2 and 3 sit at y 795 to 1,015, R0, pins down. Banks 1 and 3 are
  flush with the east edge.
* The two code-store macros are flush with the north edge and the north-east
  corner, R0, pins down, above the control band. An 80 um gap between them
  takes the ``clk`` and ``rst_n`` pins.

Transform channel
~~~~~~~~~~~~~~~~~

The channel between the two rows of banks holds the fold lanes, the port
muxes, both crossbars and the butterflies, about 16,000 cells. It is 575 um
high, which leaves 495 um of rows inside the halos. Its width is the core
width less the sample-store column and one halo (2,300 - 784.5 - 40 =
1,475.5 um on the first cut, 1,675.8 um now), which gives 0.73 mm2 of rows
(0.83 mm2 now). The 16,000 cells take 0.30 to 0.39 mm2, a density of 41 to
53% on the first cut. That leaves room for the crossbar's
buffers, spares and decap, and keeps the crossbar off the SRAMs (see *Design
review*, R7). Read data is registered at each bank's pin edge.

The placer's wire model does not see the row of banks 2 and 3, so on the
first routed core it put half of the second butterfly's multiplier above the
row and half below, and each of its paths crossed the row twice through the
gap between the banks. Global placement therefore keeps both butterflies,
their registers with the gates of their input cones, inside a fence in the
channel from x = 1,500 um to 2,340 um, below the gap. The fence is removed
after global placement, so that clock, repair and hold buffers can go
anywhere. The placer counts a fixed area of about 0.19 mm2 into any fence,
so the fence must be at least 0.39 mm2 for the butterflies' 0.19 mm2 of
padded cells.

Repair after the clock tree and at global route puts its buffers on the
nets' routes, and many routes cross the SRAMs. Before each legalisation, a
cell that stands over a macro's halo or the keep-out moves to the nearby
point with room where its nets are shortest. A net that joins an SRAM pin
counts twice there, since an SRAM input allows 0.38 ns of slew and an output
0.06 pF: a buffer whose route crosses the column would otherwise stand at
either end of the crossing, and the lower pair's write-data buffers stood in
the upper channel. At global route, new and changed cells are then legalised
with every other cell locked, so that legalisation never pushes placed logic
out of a full channel. The sample store's channels, which hold the BIST read
registers beside the SRAMs' pins, were the most crowded place in the block at
120 um (see *Repair buffers off the macros* in the run records).

The flow times the slow and fast corners only. An SRAM's hold time at the
typical corner exceeds the fast corner's by up to 0.11 ns, more than the
cells' delays gain, so global route gives every SRAM input 0.15 ns of hold
margin, against 0.05 ns elsewhere, with a delay cell where the setup slack
can take one.

Control band and east edge
~~~~~~~~~~~~~~~~~~~~~~~~~~

The control band (615 um high) holds the packet decoder, the sequencer, the
BIST controller, the peak unit and the twiddle ROM, between banks 2 and 3 and
the code store. The link PHY sits at the east edge beside the east pins, so
that its port flops see the link clock with little skew.

Keep-out
~~~~~~~~

The keep-out is a square of one sixth of the core width (416.7 um for the
current 2,500.32 um) at the north-west core corner. It has no rows and carries a routing
blockage on Metal1 to Metal5. No cell, macro or signal wire enters it.
TopMetal1 and TopMetal2 supply straps may cross it.

Pad ring
~~~~~~~~

``sgr_chip`` places the 52 pads on the sides that *asolo-sgr interface* gives
for each port, with the core supplies spread over all four sides.

=====  ======  ========  ==================  ====
side   signal  VDD, VSS  IOVDD, IOVSS pairs  pads
=====  ======  ========  ==================  ====
north       2  2 + 2     0                      6
west        6  1 + 1     1                     10
east       14  2 + 2     2                     22
south      10  1 + 1     1                     14
total      32  6 + 6     4                     52
=====  ======  ========  ==================  ====

The east side carries the seven 50 MHz outputs, so it gets two of the four
I/O supply pairs. Its 22 pads of 80 um take 1,760 um, which fits along the
east side of the die between its corner cells. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``. The 10 pF board load is above the output pads'
Liberty max_capacitance but inside their delay tables, so each output pad's
``pad`` pin is listed as a macro pin with that reason. The pads next to the
keep-out, at the west end of the north side and the north end of the west
side, are supply pads, so no signal needs to pass the keep-out.

The chip's TopMetal2 straps reach the block only from the east and west sides
of the ring, so those two sides carry the block's current. A pad at the middle
of a side halves the length of ring that this current flows along, and the
core supply pads of those two sides sit at mid-height.
On the west side ``VSS`` and ``VDD`` lie between ``fe_clk`` and ``fe_q[1]``,
with the I/O supply pair at the north end. On the east side the six supply
pads lie together between ``hl_rx_data[3]`` and ``hl_tx_clk``, in the order
``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``, ``VSS``, ``VDD`` from the south. The
north and south supply pads keep their places near the corners. With this
order the static drop in ``sgr_chip`` is 0.39% on ``VDD`` and 0.31% on ``VSS``,
within its share of 0.6%.

The pins of ``sgr_core`` follow the pads. The front-end pins enter the west
edge between the sample-store stack and the keep-out, the host-link pins the
east edge between bank 3 and the code store, and the test pins the south edge
between the sample-store column and bank 0.

Clocking
--------

``clk`` enters at the north edge, between the two code-store macros, and runs
down a trunk to the transform channel, where most of the flops are. The link
and front-end trees are small and sit beside their east and west pins. Every
buffer in a tree drives at most 8 sinks, the kit's fanout limit, which also
applies to clock nets.

The tree builder hangs a few registers straight on an upper-level net, up to
540 um from its buffer. Their clock pins then see up to 484 ps of slew at the
typical corner, against a limit of 150 ps. After the tree is built, every
register clock pin over 150 ps at the slow corner, on the placement's
estimate, gets a buffer placed beside it.

Each SRAM wrapper drives the macro's functional and BIST clock pins from one
gated net, which is enabled in BIST too. The macro's Liberty times read data
only from the functional clock pin, and this keeps BIST reads on that arc.

The SRAM read path has the least slack in the design. Read data goes straight
into a flop, and the tree taps the SRAM clocks about 0.3 ns early.

==============================================  ============
SRAM read path at the slow corner               ns
==============================================  ============
clock period                                    8.695
setup uncertainty                               -0.25
setup of the capturing scan flop, from Liberty  about -0.35
clock-to-output of the macro, by slew and load  -6.5 to -6.9
5% late derate on 6.9 ns                        -0.35
left for the wire, SRAM clock on time           0.85
SRAM clock tapped early                         +0.3
left for the wire                               1.15
==============================================  ============

The address and data inputs of the macros have about 5 ns spare and can
afford the early tap.

The forwarded link clock ``hl_tx_clk`` leaves through the same output pad
type as the response data. At 10 pF the pad delay is about 4.2 ns at the slow
corner, and most of it cancels against the 8 ns output budget.

Power grid and IR drop
----------------------

==============  ===========  ===========================================  ============
layer           direction    use                                          level
==============  ===========  ===========================================  ============
Metal1          horizontal   rails along the rows                         ``sgr_core``
Metal5          horizontal   straps over the SRAMs to their Metal4 pins   ``sgr_core``
TopMetal1       vertical     straps, the supply pins of ``sgr_core``      ``sgr_core``
TopMetal2       horizontal   straps and the core ring, fed by the pads    ``sgr_chip``
==============  ===========  ===========================================  ============

Signals use Metal1 to Metal5 only. ``sgr_chip`` feeds the ring from the six
VDD and six VSS pads.

The limit is a static drop of 2% per rail at 1.25 times peak power. Static
drop scales with current, so that is 1.6% at the measured peak power, and the
drops of the two levels add. The 1.6% is split into 1.0% inside ``sgr_core``
and 0.6% in ``sgr_chip``, because most of the drop is in the narrow lower
layers inside the core.

Peak power is taken from the testbench's workload run, between the figures
``peak_begin_ns`` and ``peak_end_ns``. The window runs from the first
forward-transform cycle of one hypothesis to its last inverse-transform
cycle, 11,528 cycles (100.2 us) with no fold in them. Both butterflies and all
four banks are busy throughout. The next spectrum load must cover the whole
window. Because it lasts 18,848 cycles, it has to start between cycle 880 of
that hypothesis's fold and the end of the fold.

Test
----

Every flop is a scan flop with an asynchronous reset, stitched into four
balanced chains from ``scan_in[i]`` to ``scan_out[i]`` in placement order.
Every clock gate takes ``scan_en`` as its test enable. With ``test_mode`` at
1 each ``sgr_reset_sync`` passes its reset pin straight through. A shifted 0
in a synchroniser therefore never clears the chains. No chain ends on a
synchroniser's first stage.

BIST runs March C- through the BIST pins of all ten macros, 14 ports in all,
and reports pass or fail per macro. It takes two passes of 5,120 operations,
the second for port B of the period-buffer banks. The testbench runs it once
on good macro models and once with a faulty macro.

Spares, decap and ECO
---------------------

The core is divided into 200 um squares, and each square gets one spare
cluster of two scan flops, a NAND, a NOR, an inverter and a mux with tied
inputs. The first cut has 4.37 mm2 of core and needs 110 clusters. A
cluster whose square lies on a macro or the keep-out is placed in the nearest
rows outside it.

Decap fills every row gap that spares do not take, and must total at least
5% of the standard-cell area (about 0.04 mm2).

The metal-only ECO makes ``hl_irq`` active low, and is kept apart from the
frozen design. ``make irq-eco`` copies the RTL and the testbench to
``build/eco``, applies the two patches in ``eco/`` there, synthesises the
patched RTL for comparison, and runs ``eco/irq_polarity.tcl`` on the routed
core. The script follows ``hl_irq`` back through the repair buffers to
``u_packet.hl_irq_reg`` and finds the last net where the port's branch leaves
the register's other loads. It then takes the free spare inverter nearest the
register. The inverter's input moves from its cluster's tie net to that net,
and its output drives the branch, so the register and the scan chain keep the
true level. No cell is added, moved or resized, and only the changed nets lose
their wires before routing. The result is written to
``build/flow/sgr_core_eco`` and signed off with ``signoff/sgr_core_eco.toml``
(``make irq-eco-signoff``), whose ``[frozen]`` table holds the ports, clock
tree, placement, base layers, pins and outline to the routed core.

The ECO's router runs every repair pass and stops the ECO with an error if
any violation is left, since a single pass left a Metal3 short on the second
core.

The chip's metal fill over the block is drawn after the ECO, from the
ECO'd block's GDS, and keeps 0.42 um off every drawn shape. An ECO wire on
Metal5 therefore takes the place of fill where it runs and does not add to it.
Metal5 stands at 59.06% of the die against the kit's 60% maximum (run
``signoff_chip_closure``). The hl_irq ECO changes a few hundred micrometres
of wire, which moves that figure by less than 0.01%. A larger ECO must check
the figure again in the chip's DRC run, and can drop the small Metal5 fill
tiles in ``flow/sgr_chip/finish.py`` to make room.
