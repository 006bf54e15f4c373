Tie cells and placement buffers
===============================

Release 1.1 placed 1,448 tie cells and 5,765 placement repair buffers in
``sgr_core``. This record gives their causes, the change to placement that
followed, and the one spare tie net that sign-off's extraction read in two
pieces.

Every figure for release 1.1 is from the databases and logs of run
``release_v1_1b``. The new figures are from ``make
build/flow/sgr_core/6_1_grt.odb THREADS=4`` on commit ``92d5593``, which
reran placement, the clock tree and global route on release 1.1's
floorplan. Cells were counted with ``openroad -python -exit
scripts/repair_buffers.py FOLDER``, and placement timing with
``flow/report.tcl`` on each ``4_place.odb``.

Causes
------

Synthesis leaves one tie cell of each level for the whole block, and
``repair_tie_fanout -separation 2`` gave each of its 1,448 loads a tie
cell of its own. 1,430 of those loads are SRAM pins, mostly the mask and
delay inputs.

The script traces each buffer or inverter that placement added back
through the others to the net's own driver, and takes the reason from the
name that ``repair_design`` gave it. In release 1.1 the counts were:

=================================  ======  =====  ====  =====  ===  =====  =====
signal                             fanout  wire   slew  port   cap  all    bound
=================================  ======  =====  ====  =====  ===  =====  =====
register output, data or control   1,778   193    297   0      2    2,270  1,305
logic, data or control             1,421   143    2     0      0    1,566  1,067
scan enable (``scan_en``)          954     0      0     0      0    954    756
reset (``core_rst_n`` and others)  940     0      0     0      0    940    745
register enable                    25      1      0     0      0    26     19
output port                        1       1      0     4      0      6    1
SRAM read data                     0       3      0     0      0    3      0
all                                5,119   341    299   4      2    5,765  3,893
=================================  ======  =====  ====  =====  ===  =====  =====

The column "wire" holds buffers for a long wire or a wire's slew, and
"bound" is the fewest buffers that keep every original load within the
kit's fanout limit of 8, which is ceil((N - 8) / 7) for a net of N loads.
No setup repair runs at placement, so no buffer has that reason. The
largest nets are ``scan_en`` (5,299 loads, 954 buffers),
``core_rst_n`` (5,009, 901), the peak lane's ``shift`` (1,044, 186) and
``bist_data`` (642, 115). ``repair_design`` buffers a net over the limit in
chains of partly filled groups, so it used 1,226 buffers above the bound.

The wire and slew buffers sit mostly on registers that drive SRAM pins
across the block (``u_mbist.bist_addr``, ``bist_wen``, ``bist_ren`` and
``u_capture.wr_data``). An SRAM input allows 0.38 ns to 0.60 ns of slew, so
these buffers are needed with the present netlist.

Changes
-------

* ``flow/sgr_core/ties.tcl`` replaces each block-wide tie cell by tie
  cells shared by at most 8 loads. An SRAM's pins are taken in order along
  its pin edge, eight at a time, and other loads are grouped around the
  leftmost free one within 80 um. Each tie stands at the middle of its
  loads, and ``pull_off`` then moves it off the macro's halo. The spare
  clusters keep their own tie nets.
* ``flow/sgr_core/place.tcl`` buffers every net over the fanout limit
  before ``repair_design``, clocks, ties and spare clusters aside. Loads
  are split into full groups of 8 by cuts across the wider side of their
  box, and each group gets a buffer at its middle (``sg13g2_buf_2`` under
  100 um of spread, ``sg13g2_buf_4`` under 300 um, else ``sg13g2_buf_8``).
  The loads of the one short group pass up to the next level. This gives
  exactly the bound, and ``repair_design`` then mends slew, capacitance and
  long wires only.

Results
-------

==========================================  ==========  ==========
figure                                      release 1.1 new
==========================================  ==========  ==========
tie cells, spare clusters aside             1,448       206
tie cells of the spare clusters             234         234
farthest load from its tie cell             71 um       150 um
buffers added by placement                  5,765       4,571
of them for the fanout limit                5,119       3,893
buffers at placement, by function           5,765       4,571
buffers at global route, by function        7,917       6,713
delay cells at global route                 2,296       2,388
inverters at global route                   1,934       1,940
cells at global route                       46,389      43,925
setup at placement (slow, before repair)    -1.019 ns   -1.688 ns
setup TNS at placement                      -79.69 ns   -233.06 ns
setup after the tree's repair (slow)        +0.170 ns   +0.021 ns
setup at global route, before repair        -0.275 ns   -0.469 ns
setup at global route, final (slow)         +0.047 ns   +0.052 ns
hold at global route, final (fast)          +0.047 ns   +0.050 ns
global route overflow                       0           0
global route wire length                    4.497 m     4.564 m
==========================================  ==========  ==========

The 1,194 fewer placement buffers are all in the fanout repair and carry
through to global route, since the tree and global route stages added about
as many buffers as before (1,966 and 176, against 1,951 and 201). Delay
cells rose by 92.

Placement's own slack is worse, because the trees ignore timing. The worst
path runs from ``u_peak.g_lane[0].u_lane.shift_reg`` to
``u_peak.final_list[144]_reg``, as in release 1.1, and its first tree
buffer now takes 0.88 ns::

     8    0.19    0.20    0.88    2.20 ^ fanout_tree_3652/X (sg13g2_buf_8)
     8    0.11    0.11    0.28    2.48 ^ fanout_tree_3637/X (sg13g2_buf_8)

The timing repair after the clock tree closes it (+0.021 ns), and global
route ends 5 ps better than release 1.1.

The spare tie net read in two pieces
------------------------------------

In release 1.1 the extraction wrote ``spare_11_2_tie_low`` with the spare
mux's ``A0`` and ``A1`` on an island of their own: the island's node
``35338:119`` has coupling capacitance but no resistor to the rest of the
net. The routed wire is 38 separate paths with no junctions, as the
detailed router writes it, and the extractor first orders such a wire into
a tree (``odb::orderWires``). Running ``extract_parasitics`` on the
database of run ``route_rc`` and decoding the ordered wire shows the
break. At (2307.84, 508.20) um five Metal2 objects meet at one point: the
ends of three Metal2 segments, the top of a ``Via1_YY`` on ``flop0/D`` and
the bottom of a ``Via2_YX``. The ordered tree joins four of them, and the
fifth, the segment up to the mux at (2307.84, 512.40), starts a second
path of its own at the mux's ``A1``::

   JUNCTION Metal2 jct=39  POINT [2307840, 508200]  POINT [2308320, 508200]  ...
   PATH Metal1  POINT [2307840, 512400]  ITERM spare_11_2_mux/A1  ...
   JUNCTION Metal2 jct=110  POINT [2307840, 512400]  POINT [2307840, 508200]

The second path is never joined to the first, so the extraction reads the
mux's pins apart from the tie cell. The router made that five-way point
because one tie cell drives 14 pins of six cells packed within about 7 um
by 11 um, with ``flop0``'s ``D`` and ``SCD`` both on the net and side by
side. The split of the net in ``flow/sgr_core/fix.tcl`` removes the point,
but not its cause. The spare clusters' tie nets are unchanged here, so the
same can happen on another cluster after any new detailed route.

Not done
--------

* The 3,000-buffer aim is not reached. The fanout limit alone needs 3,893
  buffers on the present netlist, and only fewer loads per net (in the
  RTL or synthesis) can lower that.
* The trees are not timing-driven, and placement's setup slack is 0.67 ns
  worse than release 1.1's before the tree's repair.
* ``ties.tcl`` is not among the placement stamp's inputs in the
  ``Makefile``, so a change to that file alone does not rerun placement.
* The wire and slew buffers to the SRAMs were not cut.
* Detailed routing, the later stages and sign-off were not run. Slew and
  capacitance were judged only by the flow's own reports, not by
  sign-off's ``electrical`` check.
* The spare clusters' ties were left as they are, and nothing was changed
  to avoid the five-way point.
