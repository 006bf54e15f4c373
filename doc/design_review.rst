Design review
=============

The plan was reviewed against the statement of work before design work
started. Every finding below was shown with a concrete failing case, and the
fix is now part of *Design plan*, *asolo-sgr interface* or *Search
arithmetic*. Findings R1 to R14 come from the review of the first plan,
R15 to R20 from a second reading of the plan against the interface, and R21
to R25 from the review of the plan for the area and power recovery on the
function of 1.1. Of that recovery only the SRAM enable fixes (R21) are in
release 1.2, so R23 and R25 stay open.

The last column names the test or run that shows each fix. Testbench runs
are named by their ``+test`` argument, and sign-off runs by their record in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A power window of whole hypotheses is 41% fold (8,200 of 19,758
       cycles), while the butterflies and crossbars are idle. IR drop was
       then judged at about 0.99 times peak power instead of 1.25 times.
     - serious
     - The window holds only the forward and inverse transform of one
       hypothesis, and the next spectrum load runs through all of it.
     - testbench ``workload`` (figures ``peak_begin_ns``, ``peak_end_ns``,
       checks that the load covers the window); sign-off power and IR on
       that window with the front end at 488.28 ns (run
       ``signoff_core_whole``: 84.24 mW, 0.098% drop in the core)
   * - R2
     - ``fe_clk`` stops one sample short. The capture waits at word 2,047,
       the queued hypothesis waits for ever and ``hl_irq`` never rises. An
       aborted capture also let a waiting hypothesis fold a mixed store.
     - serious
     - A capture times out after 4,096 cycles without a word. A failed
       capture leaves the store not valid, and a hypothesis on it returns
       ``STORE_INVALID`` at once. ``fe_rst_n`` stays high 1 us after the last
       sample.
     - testbench ``capture`` (front end stopped after 100 words, timeout,
       ``ABORT``), ``reset_fe`` (``fe_rst_n`` inside a capture)
   * - R3
     - ``rst_n`` for 1 us inside a spectrum load. The decoder then reads a
       payload nibble as a command code and may run any command, BIST among
       them. The same happens when ``hl_rx_clk`` stops during the reset.
     - serious
     - Packets are framed by ``hl_rx_valid``. After a reset that touches the
       link, a packet is taken only from a rising edge of ``hl_rx_valid``.
     - testbench ``reset_core`` and ``reset_link`` (each reset inside a
       spectrum load, with the link clock running and stopped, then packets
       at edges 3 and 4)
   * - R4
     - ``hl_rst_n`` during a result response. The FIFOs clear, but the
       response generator resumes and sends the rest of the response ahead
       of the answer to the next request.
     - serious
     - The core side of ``hl_rst_n`` clears the response generator and the
       pending requests. A spectrum load that it cuts off leaves its buffer
       not loaded.
     - testbench ``reset_link`` (``hl_rst_n`` inside a result response,
       then a request at the first allowed edge)
   * - R5
     - Scan shift passes through the reset synchronisers. Shifting 0101 puts
       a 0 on a second stage and clears every core flop in mid-shift.
     - serious
     - With ``test_mode`` high each reset synchroniser passes its pin
       through, and the shift mode holds the reset pins inactive.
     - ``scripts/scan_flush`` on the routed core: four chains of 1,310
       flops, alternating patterns and a walking one, 0 mismatches
   * - R6
     - No output pad is rated for 10 pF. Liberty max_capacitance at the slow
       corner is 2.10 pF (16 mA) and 2.63 pF (30 mA), so the seven east
       outputs fail the electrical check.
     - serious
     - The ``pad`` pin of each output pad is listed as a macro pin with the
       board load as reason. 10 pF lies inside the pads' delay tables.
     - sign-off electrical and slack of ``sgr_chip`` at every corner (run
       ``signoff_chip_closure``)
   * - R7
     - The transform channel had 270 um of rows (0.40 mm2) for about 16,000
       cells (0.30 to 0.39 mm2). At 75 to 97% density before buffers, spares
       and decap, cells and crossbar would spill over the SRAMs.
     - serious
     - The channel is 575 um high with 495 um of rows (0.73 mm2, 41 to 53%).
       Banks 2 and 3 move to y 795 to 1,015, and the outline is unchanged.
     - placement runs in ``runs/`` (``placement_first.rst``, density and
       congestion pictures of the channel)
   * - R8
     - The sizing rule picked the butterfly count nearest 31,000 cells. At
       about 33,700 cells it chose one butterfly, which gives 31,022 cycles
       against the target of 21,000.
     - serious
     - ``BUTTERFLIES`` stays 2 unless the first synthesis exceeds 38,750
       cells. A smaller difference corrects the planned size.
     - first synthesis by unit, ``runs/synthesis_mapping.rst`` (33,049
       cells, two butterflies kept)
   * - R9
     - ``sgr_peak`` was planned at 4,500 cells. Four magnitude lanes with 16
       stored candidates need about 6,900.
     - minor
     - Planned at 6,500 cells, about 33,000 in total.
     - first synthesis by unit: ``sgr_peak`` has 12,327 cells, about twice
       the plan, and the block 33,049 (``runs/sgr_core_cells.csv``)
   * - R10
     - The macro times read data only from ``A_CLK`` and ``B_CLK``, while
       BIST clocks it through the BIST clock pins. With the pins on separate
       branches the tightest BIST read path goes unchecked.
     - minor
     - Each SRAM wrapper drives both clock pins from one gated net, which
       is enabled in BIST.
     - sign-off bist-mode timing at every corner (run
       ``signoff_core_whole``: the BIST paths meet, setup misses in the
       transform as in func) and gatesim of the ``bist`` runs, with and
       without a faulty macro, on both netlists
   * - R11
     - Four consecutive entries lie in four banks only for aligned groups.
       Entries 3 to 6 map to banks 3, 3, 2 and 1.
     - minor
     - The rule is stated for aligned groups, and the fold writes aligned
       groups only.
     - ``model/check_model.py`` (bank map over every stage and the fold)
   * - R12
     - The merged spectrum multiply needs two spectrum values per cycle in
       each of two stages, not four in one. The last forward stage uses
       entries 4k+1 and 4k+3, the first inverse stage 4k and 4k+2.
     - minor
     - Code-store word k is read once in each of the two stages.
     - ``model/check_model.py`` (floating-point correlation, code-store
       words per stage), testbench ``workload`` peaks against the model
   * - R13
     - The host queues two hypotheses and sleeps. The second merge (30
       cycles) would overwrite or tear the first set while a response of
       about 120 core cycles reads it.
     - minor
     - A response copies the held set when it starts. The next merge waits
       until the held set is released (R20).
     - testbench ``results`` (two completions read late, overlapping
       reads, releases at the end of the next transforms)
   * - R14
     - SRAM clock-to-output at the slow corner is 6.56 to 6.86 ns by slew
       and load, not 6.5 ns.
     - minor
     - The read path is budgeted at 6.9 ns, read data is registered at the
       macro edge and the SRAM clocks are tapped early.
     - routed slow-corner timing on sign-off's netlist and parasitics: the
       worst SRAM read path has +1.22 ns (bank 2 into its BIST read
       register)
   * - R15
     - The host stops ``hl_rx_clk`` right after the last nibble of a
       command. The input flop, FIFO write and Gray pointer still need
       edges, so the command never reaches the core. A ``fe_clk`` stopped
       after sample 32,768 could likewise lose the last word.
     - serious
     - The host keeps ``hl_rx_clk`` running 4 cycles after each packet and
       until 4 cycles after a response ends. The last word starts to cross
       at the edge that takes its sixteenth sample.
     - testbench ``results`` (link clock stopped 4 cycles after every
       packet), ``capture`` (``fe_clk`` stopped after the last sample)
   * - R16
     - Nothing defined what clears ``hl_irq``. A sticky interrupt that is
       cleared after reading the first result loses the second completion.
     - serious
     - ``hl_irq`` is a level, high while a result set is held or an enabled
       event is set. Releasing one never clears another.
     - testbench ``results`` (host asleep through two completions) and
       ``registers`` (interrupt levels)
   * - R17
     - ``hl_rst_n`` and ``fe_rst_n`` cleared core flops asynchronously while
       the rest of the core ran. A spectrum write could land in the wrong
       buffer, or a sequencer flop could go metastable.
     - serious
     - In the core both act as synchronised clears. Asynchronous assertion
       stays in the link and front-end domains.
     - testbench ``reset_link`` and ``reset_core`` (resets inside a load
       beside a running and a waiting hypothesis)
   * - R18
     - The start of a capture was undefined. Counting the timeout from the
       command aborts a slow front end, and starting at the first word lets
       trailing samples start a second capture that invalidates a good
       store.
     - serious
     - The ``CAPTURE`` packet starts a capture and is refused during a
       hypothesis or BIST. The timeout counts from the first word, ``ABORT``
       ends a burst that never comes, and words outside a capture are
       dropped.
     - testbench ``capture`` (words before ``CAPTURE`` and after word
       2,047 dropped, timeout from the first word, ``ABORT``)
   * - R19
     - Scan capture between clock trees was timed in no mode. ``func``
       treats the trees as asynchronous and shift disabled the D inputs. A
       hold miss between the link and core trees could fail good chips at
       test.
     - serious
     - The shift mode sets only ``test_mode`` by case analysis and leaves
       ``scan_en`` free. The capture paths between trees, all on ``clk``,
       are timed at both corners.
     - sign-off shift-mode timing of the routed core at every corner (run
       ``signoff_core_whole``: setup +14.6 ns, hold -0.065 ns at six SRAM
       data inputs, listed as open)
   * - R20
     - A link reset during a result response lost the only copy of the
       result, while the next hypothesis had already merged. A retry then
       returned the wrong peaks.
     - serious
     - The held set stays until ``ACK_RESULT`` names its tag, and
       ``hl_rst_n`` leaves it held. The result carries the tag.
     - testbench ``reset_link`` (``hl_rst_n`` inside a result response,
       then ``READ_RESULT`` returns the same set)
   * - R21
     - The testbench counts the power window back from the interrupt. A
       recovered unit that raised ``hl_irq`` a cycle later would slide the
       window off the transforms, and power and IR drop would be judged
       below peak.
     - serious
     - Every result and interrupt stays at its 1.1 cycle. The peak unit keeps
       its place in the schedule, and the last inverse stage only stops
       writing back results that nothing reads.
     - testbench ``workload``: ``peak_begin_ns`` 2,214,217 and
       ``peak_end_ns`` 2,312,471 as in 1.1, and every bench log equal to
       1.1's line for line (``runs/macro_enables.rst``)
   * - R22
     - The bench and vectors are locked for the release, while rewritten RTL
       draws new mutants. A survivor could then only be listed, never
       caught.
     - moderate
     - Mutants run at both levels on every RTL change before layout. Each new
       survivor is traced and, where a bench case would catch it, the case is
       written out for a later release.
     - ``signoff run --only lock,design,bench,mutants`` at both levels
       (``runs/macro_enables.rst``: 29 of 30 and 28 of 30; survivor 103
       undecided)
   * - R23
     - A tree balanced by delay buffers on its shallow branches lowers the
       spread but raises the latency and the clock power, and in 1.0 it
       clocked the SRAMs 0.8 ns late. Gates moved to the leaves keep the
       whole tree above them running.
     - serious
     - The trunk is buffered every 500 um from the clock wire's RC, and the
       builder balances each gate's subtree. The SRAM gates are tapped early
       and the clock muxes' test inputs are taken off the builder's delay
       chains.
     - ``make clock-report`` at the tree and global route of the recovery
       flow (``runs/recovery_1_2.rst``), which release 1.2 does not use;
       open
   * - R24
     - Cells counted by the stage that first holds them hide buffering that
       moves into synthesis or into a duplicated register, which would show
       as a gain.
     - moderate
     - Cells are also counted by their master's function at every stage,
       synthesis included, and placement buffers are traced to the net's
       own driver.
     - ``make cells-by-function``, ``scripts/repair_buffers.py``
       (``runs/recovery_1_2_baseline.rst``, ``runs/ties_and_buffers.rst``)
   * - R25
     - After recovery the routed core falls below the 53% utilisation of
       the statement of work on the 1.0 outline.
     - moderate
     - The outline is derived again from the recovered netlist by the rule
       of *Outline at RTL freeze*, once the recovery is complete.
     - open (``runs/recovery_1_2.rst``)


The review also checked and found sound: the bank map over all eleven stages,
the fold's 4-cycle loop, the merged multiply against a floating-point
correlation, the peak merge, the cycle budget of 19,758 per hypothesis, a
spectrum load inside one hypothesis, the pad count and the east side's length,
the macro fits, the IR split, and the slow-corner budgets of the SRAM read
path, the fold loop, the host link, the scan ports and the front end.
