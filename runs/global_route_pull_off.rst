Repair buffers off the macros, and legalisation with the rest locked
===================================================================

Run ``grt_fence`` met setup at global route after repair (+0.051 ns at
slow), and legalisation then took it to -4.201 ns: repair had put its
buffers on the routes over the SRAMs, and the legaliser carried them to the
nearest free rows, up to 321 um away. These runs change how new cells reach
the rows. Each is a global-route run of the fenced flow, from the RTL frozen
at ``d40c463`` (33,022 cells after synthesis), built in its own folder at 10
to 12 threads.

Cells off the macros
--------------------

``flow/sgr_core/pull_off.tcl`` finds every movable cell that overlaps a
macro grown by its 40 um halo, or the keep-out's blockage. It scores points
on rings 1, 10, 20, 40 and 80 um outside that area, every 2 um, by the wire
that the cell's nets would gain there (the distance from the point to each
net's other pins' box), keeps only points whose 10 um bin of rows stays
under 90% full, and moves the cell to the best, or of equals the nearest.
Legalisation then moves it a row or two. It runs before every legalisation
after a repair: at placement (1,666 cells that global placement left in the
halos; legalisation's largest move fell from 112.8 to 25.6 um), after the
clock tree (312 tree buffers; 267.5 to 63.8 um), after the tree's repair,
and at global route.

Runs, in order
--------------

``grt_pull_off`` is the series below. Its figures are the tool's own
``report_corners`` lines, slow corner unless named.

1. Pull-off at placement and after repair, every cell free in legalisation.
   Global route before repair: -0.760 ns. After repair and legalisation:
   **-8.170 ns**, TNS -184 ns. The legaliser made room for the pulled buffers
   in the sample store's upper channel by pushing 432 cells more than 20 um,
   tie cells and buffers up to 327 um out of it:

   ::

      legalised: 432 cells moved over 20 um in legalisation
          327.5 um  u_sample_store.u_sram2.u_macro_15173 (sg13g2_tiehi) from (81.6, 782.5)
          321.3 um  place13306 (sg13g2_buf_1) from (81.1, 786.2)
      legalised slow: setup -8.170 ns, tns -184.063 ns, hold -0.223 ns

2. Pull-off also for the tree's buffers. The tree's repair then reached
   +0.267 ns (from +0.020 ns), and global route before repair -0.391 ns.
   After repair and legalisation -1.477 ns; a second setup repair with
   sizing and pin swaps only (``-skip_buffering -skip_gate_cloning``) took
   that to +0.052 ns. Hold repair then put 175 delay cells at endpoints in
   the same channel, and their legalisation pushed 179 cells out of it, up to
   329 um: **-7.825 ns**.

3. The room check above; new cells that stood in a full bin spread to the
   nearest bins with room along their nets; and legalisation with every
   unchanged cell locked (``pull_off_legalise``), so that only new, resized
   and pulled cells move:
   after repair and legalisation -0.748 ns, after the second pass
   **+0.058 ns** at slow and hold +0.021 ns at fast. Antenna repair, whose
   own legalisation had every cell free, then took fast hold to -0.308 ns.
   The block also kept 86 slew misses at global route, the worst the sample
   store's ``A_DIN`` nets at 1.53 ns against 0.38 ns: each is driven by one
   wire buffer that pull-off had taken to the far end of the wire across the
   macros.

4. Antenna repair with every other cell locked, and a second
   ``repair_design`` pass before the sizing-only setup repair. Hold held
   (+0.161 ns slow, +0.021 ns fast, also after antenna repair), but setup
   fell to **-0.605 ns**: step 3 also spread new cells that stood in full
   bins along their nets, and so moved the buffer that the second pass had
   put beside the sample store's ``A_DOUT[4]`` pin far down its net. The
   SRAM then drove 0.28 pF, against its 0.06 pF limit, and its read took
   7.10 ns:

   ::

      u_sample_store.u_sram3.u_macro/A_DOUT[4]   0.28 pF  0.76 ns  7.10 ns  10.18
      wire18403/X (sg13g2_buf_4)                                   0.81 ns  11.00
      ... five more wire buffers ...
      u_sample_store.bist_dout[196]_reg/D                                   12.09
      -0.60   slack (VIOLATED)

   The spreading step was dropped; new cells in full rows are left to the
   legaliser, which with the others locked moves only them.

5. The flow as committed: pull-off only for cells over macros and the
   keep-out, locked legalisation after each of three repair passes
   (``designed``, ``repaired``), and locked antenna repair.

   ::

      routed slow: setup -0.403 ns, tns -9.138 ns, hold -0.113 ns
      [INFO RSZ-0038] Inserted 200 buffers in 200 nets.
      pull_off: 131 cells off macros and blockages, farthest 1004.7 um
      pull_off: legalising 240 new or changed cells with 44906 locked
      legalised slow: setup -1.029 ns, tns -3.874 ns, hold -0.173 ns
      [INFO RSZ-0038] Inserted 92 buffers in 66 nets.
      designed slow: setup -0.186 ns, tns -0.419 ns, hold -0.173 ns
      [INFO RSZ-0032] Inserted 73 hold buffers.
      repaired slow: setup 0.008 ns, tns 0.000 ns, hold 0.161 ns
      repaired fast: setup 4.914 ns, tns 0.000 ns, hold 0.051 ns
      antennas slow: setup 0.008 ns, tns 0.000 ns, hold 0.161 ns
      antennas fast: setup 4.914 ns, tns 0.000 ns, hold 0.051 ns

   The global router ended the first route with no overflow and gave no
   congestion warning in any later reroute. Detailed routing
   (``make route``, 11 threads) ended with 0 violations in 46 minutes, and
   two antenna rounds took 40 antenna nets to 3 and then to 0 (58 and 4
   diodes); the whole stage took 1 hour 40 minutes. This is the routed core
   of run ``signoff_core_pull_off``.

=========================================  ============  ============  ==========
global route, slow corner (hold: fast)     ``grt_fence``  run 2         run 5
=========================================  ============  ============  ==========
clock tree, after repair and legalisation  +0.003 ns     +0.267 ns     +0.273 ns
global route, before repair                -0.696 ns     -0.391 ns     -0.403 ns
after repair and legalisation              -4.201 ns     -1.477 ns     -1.029 ns
after the last pass                        not run       -7.825 ns     +0.008 ns
hold after the last pass                   not read      +0.023 ns     +0.051 ns
=========================================  ============  ============  ==========

In run 5 the global route of the placed and repaired tree was the same as in
run 3 to the last digit (-0.403 ns), with the same placement (legalised
wire length 2,839,771.4 um at both 8 and 10 threads).

The sample store's upper channel is full. In run 3 two resized
``bist_dout`` registers could not stay there and were legalised 310 um away,
and hold repair's delay cells there moved up to 302 um. That crowding is a
floorplan matter and is not changed here.
