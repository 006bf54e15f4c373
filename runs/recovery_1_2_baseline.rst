Release 1.1 measured for the recovery work
==========================================

The recovery work is judged against release 1.1 at the same stages: the clock tree
(``5_cts.odb``), global route (``6_1_grt.odb``) and the routed core
(``6_final.odb``, the database that sign-off read in run ``release_v1_1b``).
Three make targets measure a build. Each reads the flow folder named by
``MEASURE_FLOW`` and the sign-off folder named by ``MEASURE_SIGNOFF`` and writes
its tables under ``MEASURE_OUT``. The figures below come from::

    M="MEASURE_THREADS=1 MEASURE_FLOW=/var/cache/asolo-sgr/rel3/flow/sgr_core \
       MEASURE_SIGNOFF=/var/cache/asolo-sgr/rel3/signoff/sgr_core MEASURE_OUT=build/measure/rel1_1"
    make clock-report $M
    make cells-by-function $M
    make power-split $M

Each target ended with exit code 0. ``make clock-report`` took 2 min 39 s
with two threads, and about twice that with one.

Clock arrival, spread and skew
------------------------------

``scripts/clock_report.tcl`` reads one database in one mode at the slow corner
with every clock propagated. The tree stage uses the placement estimate, global
route uses the estimate from the database's own route guides, and the routed
core reads sign-off's slow SPEF. An arrival is the late (max) latency of the
rising clock edge at the pin, derate included. Registers, clock gate ``CLK``
pins and SRAM clock pins are counted separately. The sinks under a clock gate
are found by tracing its ``GCLK`` net through buffers and inverters. Skew is
taken from the worst path to each of the 1,000 worst endpoints, launched at a
register or SRAM clock pin and captured by the same clock. It is the capture
pin's late arrival less the launch pin's late arrival, so it leaves out the
check's own early/late derates and reconvergence credit. Positive skew helps
setup. Sign-off's ``clock_skew_ns`` (2.47 ns on the routed core) counts
registers only and is not the same figure.

``clk_core`` in ``func`` (ns):

================================== ======== ======== ========
quantity                           tree     global   routed
                                            route
================================== ======== ======== ========
registers (5,249): min             2.245    2.475    2.016
registers: mean                    3.652    3.946    3.427
registers: max                     4.996    5.197    4.633
clock gate CLK (50): min           2.162    2.443    1.995
clock gate CLK: max                2.451    2.731    2.303
SRAM clock pins (14): min          2.696    2.976    2.509
SRAM clock pins: mean              2.825    3.108    2.651
SRAM clock pins: max               3.016    3.402    2.975
spread over all registers          2.751    2.721    2.618
spread under one gate: mean        0.047    0.036    0.031
spread under one gate: max         0.579    0.485    0.413
ungated registers (453): spread    0.462    0.588    0.612
setup skew, 1,000 paths: min       -0.570   -0.557   -0.543
setup skew: mean                   0.072    -0.024   0.036
setup skew: max                    1.251    1.063    1.035
hold skew, 1,000 paths: min        -1.036   -1.037   -1.049
hold skew: mean                    0.052    0.068    0.016
hold skew: max                     1.583    1.644    1.615
================================== ======== ======== ========

The SRAM clock pins are reached 0.78 ns ahead of the registers' mean on the
routed core, against the 0.3 ns that the plan asks for. Most of the spread
over the clock lies between gated branches. Under any one gate it stays within
0.41 ns. On the routed core the widest gates are ``u_fft.u_clock_gate`` (1,590
sinks, 0.413 ns), ``u_fold.u_clock_gate`` (489, 0.351 ns) and
``u_peak.u_clock_gate`` (656, 0.175 ns). Histogram of the routed setup skew::

     -0.543 to  -0.385 ns   232
     -0.385 to  -0.227 ns     7
     -0.227 to  -0.069 ns     3
     -0.069 to   0.088 ns   363
      0.088 to   0.246 ns    77
      0.246 to   0.404 ns   281
      0.404 to   0.562 ns     0
      0.562 to   0.719 ns    10
      0.719 to   0.877 ns     7
      0.877 to   1.035 ns    20

``clk_hl`` and ``clk_fe`` in ``func``, routed core (ns):

=========== ========= ====================== ====== ============ ===========================
clock       registers arrival min/mean/max   spread gates (max   skew, all reg-to-reg
                                                    spread)      endpoints: min/mean/max
=========== ========= ====================== ====== ============ ===========================
``clk_hl``  94        0.895 / 1.155 / 1.421  0.526  8 (0.002)    273: -0.524 / 0.177 / 0.526
``clk_fe``  131       0.901 / 1.287 / 1.686  0.785  1 (0.014)    382: -0.779 / 0.248 / 0.779
=========== ========= ====================== ====== ============ ===========================

These two clocks have fewer than 1,000 register-to-register endpoints, so all of
them are counted, and the setup and hold sets come out the same. At the tree
and global route their arrivals are 0.1 to 0.2 ns later and their spreads lie
within 0.05 ns of these. ``bist`` gives the same
figures as ``func`` at every stage. In ``shift`` only ``clk_core`` is defined,
and it reaches all 5,474 registers and 59 gates through the clock muxes. The
register arrivals match ``func``, and the mean hold skew is 0.070 ns on the
routed core. Per-stage tables are in ``build/measure/rel1_1/clock/summary.csv``,
with one row per gate in ``gates.csv`` and one per path in ``skew_paths.csv``
under each stage and mode.

Between 5 and 10 hold paths in each stage and mode are left out and counted in
the report. They end at an SRAM ``A_BIST_CLK`` pin. ``all_registers
-clock_pins`` lists only the 14 ``A_CLK`` and ``B_CLK`` pins of the macros, so
no arrival is taken at the BIST clock pins.

Cells by function
-----------------

``scripts/cells_by_function.py`` names each cell of ``6_final.odb`` by the
first stage whose database holds it. Only then does it use the master's
function, so hold cells are counted per stage. The synthesised netlist
(``1_synth.v``) is counted by master beside it, so buffers that synthesis keeps
would show up too. It is cross-checked against Yosys's statistics, which are
written before the two shared tie cells are mapped.

========== ========= ========= ========= ===== ====== ======== ====== ===== ======= ======
function   synthesis floorplan placement tree  global detailed routed last  antenna final
           netlist                             route  route    repair fixes buffers total
========== ========= ========= ========= ===== ====== ======== ====== ===== ======= ======
buffer     0         0         5,765     1,969 202    0        149    24    0       8,109
inverter   1,387     1,387     117       430   0      0        0      0     0       1,934
delay      0         0         0         2,074 203    0        128    14    0       2,419
tie        2         0         1,682     0     0      0        0      5     0       1,687
clock gate 59        59        0         0     0      0        0      0     0       59
register   5,240     5,240     234       0     0      0        0      0     0       5,474
logic      26,334    26,334    351       0     0      0        0      0     0       26,685
diode      0         0         0         0     342    81       101    15    0       539
cells      33,022    33,020    8,149     4,473 747    81       378    58    0       46,906
========== ========= ========= ========= ===== ====== ======== ====== ===== ======= ======

The floorplan removes synthesis buffers, and release 1.1's synthesis leaves
none. The two shared ties of synthesis are gone by the floorplan, and placement
adds one tie per tied pin. The last antenna stage (``6_final.odb``) adds no
cell. Fill and decap (121,240 cells) and the ten macros are left out of the
count. The cell total agrees with sign-off's 46,906.

By unit, each cell takes the top-level instance in its name (``u_fft``,
``u_peak`` and so on). A repair cell with no unit in its name takes the unit
of the net that it drives. Failing that, it takes the commonest unit among the
cells that the net drives, repeated until nothing changes. A diode takes the
net that it guards. The spare clusters are counted as their own unit.

=================== ====== ======== ===== === ========== ======== ====== ===== ====== =====================
unit                buffer inverter delay tie clock gate register logic  diode total  added after floorplan
=================== ====== ======== ===== === ========== ======== ====== ===== ====== =====================
``u_fft``           2,525  448      916   2   1          1,590    11,267 180   16,929 3,747
``u_peak``          2,172  886      214   9   6          1,516    10,059 49    14,911 2,583
``u_fold``          671    111      207   1   1          489      2,921  28    4,429  952
``u_packet``        396    226      346   0   1          369      811    2     2,151  775
``u_sample_store``  642    4        256   516 9          264      75     51    1,817  1,467
``u_period_buffer`` 540    3        13    656 13         261      224    19    1,729  1,231
spares              158    159      0     239 0          234      351    0     1,141  1,141
``u_code_store``    350    3        154   258 5          132      44     57    1,003  820
``u_mbist``         87     18       4     0   1          49       562    48    769    146
``u_link_phy``      186    27       38    0   16         169      215    1     652    245
``u_sequencer``     169    29       131   1   3          165      59     14    571    318
``u_capture_fe``    107    7        92    0   1          129      8      8     352    213
``u_capture``       80     11       17    0   2          97       85     2     294    104
unassigned          16     0        31    0   0          0        0      33    80     80
=================== ====== ======== ===== === ========== ======== ====== ===== ====== =====================

The reset synchronisers and clock muxes hold 78 cells together (``by_unit.csv``).
The 80 unassigned cells drive only ports or nets that reach no unit. They
include the four ``scan_out`` buffers and ``wire24986``, and they are listed in
``build/measure/rel1_1/cells/unassigned.txt``.

Power by group
--------------

The window is sign-off's workload window of run ``release_v1_1b`` (16,258,162
to 16,356,415 ns of the workload run) at the typical corner. Groups are
assigned as follows:

- Clock network: every buffer and inverter reached from ``clk``,
  ``hl_rx_clk`` and ``fe_clk`` through buffers, inverters, the two clock muxes
  and the clock gates' ``CLK`` pins, plus the gates and muxes themselves. A
  net's switching power is charged to its driver, so the switching of every
  clock net is in this group. The exception is the three nets driven straight
  from the ports, which no instance drives. The clock-pin power of registers
  and SRAMs stays with them.
- Registers: every flop, the spare flops included.
- Macros: the ten SRAMs.
- Logic: everything else, split into data buffers and inverters, delay cells,
  and gates with ties.

The routed core is read from sign-off's ``power/instances.tsv``. The tree and
global route come from ``report_power`` on those databases, with sign-off's
port loads (``power/ports.sdc``), its SRAM views (``power/macro0.lib`` and
``macro1.lib``) and the workload's activity (``activity/activity.tcl``).
That file sets each pin's toggle rate by name, from a simulation of the final
netlist.

======================================= ====== ====== ======
group (mW)                              tree   global routed
                                               route
======================================= ====== ====== ======
clock network: buffers and inverters    19.889 20.774 20.092
clock network: gates                    0.158  0.164  0.155
clock network: muxes                    0.010  0.010  0.003
registers                               17.799 17.625 17.533
logic: buffers and inverters            3.863  4.273  4.675
logic: delay cells                      1.013  1.137  1.135
logic: gates and ties                   7.320  7.771  7.232
macros                                  36.096 36.096 36.085
fill, decap and diodes                  0.000  0.000  0.074
total                                   86.146 87.849 86.984
======================================= ====== ====== ======

The routed split agrees with sign-off's own groups. The clock network found
here holds 2,420 cells, the same count as sign-off's clock group, for 20.250
mW against its ``clock_power_mw`` of 20.250. Registers come to 17.533 against
``sequential_power_mw`` and macros to 36.085 against ``macro_power_mw``. The
method was checked by running ``report_power`` on ``6_final.odb`` with
sign-off's typical SPEF. It gave 86.984 mW, sign-off's figure.

Every pin of the tree and global-route databases took an activity from the
workload (0 of 156,387 and 0 of 157,539 pins unannotated). This holds because
every pin name there survives into the final netlist. What those stages cannot
carry is a pin that only the later stages add, and a net that a later buffer
splits, which keeps the final pin's toggle rate. With the kit's typical SRAM
views in place of sign-off's, 1,286 pins went unannotated (640 SRAM
``A_DOUT`` pins and the 640 register ``D`` pins that they drive), so those
views are not used.

Failures seen
-------------

Each script was made to fail on a bad input, with exit code 1:

- ``clock_report.tcl`` with ``IN=.../5_ctx.odb``:
  ``FAIL: missing /var/cache/asolo-sgr/rel3/flow/sgr_core/5_ctx.odb``.
- With ``CLOCKS="clk_core clk_sample"``: ``FAIL: clock clk_sample is not
  defined in mode func (defined: clk_core clk_hl clk_fe)``.
- With ``PARASITICS=global_route`` on ``4_place.odb``: ``FAIL: ... 4_place.odb
  holds no global route``.
- The first ``make clock-report`` failed in ``shift`` at every stage, with
  ``FAIL: no register-to-register setup path on clk_core in mode shift``. The
  scan enable's 25 ns input paths were the worst at every register, so the
  search found no path between registers. The search now starts only at
  register and SRAM clock pins.
- ``power_split.tcl`` with a misspelt ``instances.tsv``: ``FAIL: missing
  .../power/instance.tsv``.
- ``cells_by_function.py`` on the parent folder: ``FAIL: missing
  /var/cache/asolo-sgr/rel3/flow/1_synth.v``. Its first run stopped on the two
  tie cells that Yosys's statistics leave out (``1_synth.v ... and stat.json
  ... disagree``).

Not done
--------

The reports ran only on release 1.1. Power at the tree and global route was
taken at the typical corner on the placement and global-route estimates, which
sign-off never judges. The skew figures leave out the reconvergence credit and
the early/late derates that the checks apply.
