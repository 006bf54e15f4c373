Chip top on the core routed with pull-off
=========================================

The chip was built again on the routed core of ``signoff_core_pull_off``
(``make views``, then ``make chip`` on four pinned cores, 27 minutes in all)
and signed off whole with ``--record`` (``make chip-signoff``, 8 jobs; run
``signoff_chip_pull_off``). The flow of the top is that of
``chip_closure.rst``, unchanged.

::

   PASS  drc          3 of 3 items passed, 3874 s
   PASS  lvs          24 of 24 items passed, 963 s
   PASS  ir           2 of 2 items passed, 725 s
   PASS  gatesim      24 of 24 items passed, 719 s
   PASS  slack        30 of 30 items passed, 62 s
   PASS  electrical   28 of 28 items passed, 63 s
   FAIL  antenna      0 of 1 items passed, 26 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL sgr_chip (not signed off): 28 passed; failed: antenna; open: levels; not applicable: frozen, rebuilt, faults, record

The run took about 67 minutes, 65 of them in DRC. Its figures: setup +1.592 ns
and hold +1.123 ns at the top (+1.029 and +1.120 on the first core), IR drop
0.396% (limit 0.6%; 0.387% on the first core), power 92.46 mW (90.48), DRC
0 with the kit's extra rules run, LVS 24 of 24. ``levels`` is open because
the core's own run fails.

Antenna
-------

The one new failure is an antenna on a front-end input:

::

   fail nets: 1 nets break an antenna rule: core_fe_i[1] on Metal2 at hold51/A (ratio 1540.14, at most 200.00)

``hold51`` is a delay cell that the top's hold repair put in front of the
block's ``fe_i[1]`` pin, about 920 um (Manhattan) from its input pad. Its
input net carries two diodes, ``diode_fe_i_1`` from the top's own diode
step and ``ANTENNA_2`` from the router's repair, both within 26 um of the
gate, and global routing's repair ended with no violation. The checker
counts 1540 times the gate area in the Metal2 piece on the gate's side, so
by its count neither diode joins that piece on Metal2 or below. The top's
last step (``flow/sgr_chip/final.tcl``) did report it
(``[INFO ANT-0002] Found 1 net violations.``) but neither repairs it nor
stops on it. The earlier chip run on the first routed core
(``signoff_chip_closure``) passed antenna, with other hold cells.

Flat timing
-----------

``make flat-timing`` across the chip and the core, from the two runs'
netlists and parasitics (6 sessions in 100 s):

==========  =============  =============
mode        slow: setup    fast: hold
==========  =============  =============
func        -1.736 ns      -0.137 ns
bist        -1.736 ns      -0.137 ns
shift       +10.690 ns     -0.137 ns
==========  =============  =============

Every path that misses lies inside ``u_core``: the setup misses are the
core's own sample-store paths, and the three hold misses are the core's
``bist_dout[59]`` scan input (-0.14 ns), the code store's ``A_ADDR[8]``
(-0.12 ns) and the sample store's ``A_DIN[0]`` (-0.05 ns). Each is a few
tens of picoseconds worse than the core's own run reads. The chip's ports
meet: the worst hold at a port is +1.24 ns at ``hl_tx_data[0]``, and shift
setup, which missed by 2.5 ns before the scan inputs' hold repair, passes
at slow.
