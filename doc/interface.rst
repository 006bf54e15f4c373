asolo-sgr interface
===================

asolo-sgr takes a 16 ms burst of 2-bit I/Q samples from a GNSS front end, and
then searches it for the satellites and Doppler shifts that the host names. You
drive it over a 4-bit host link and it wakes you with ``hl_irq`` when a result
is ready. This chapter gives everything that is seen at the pins. The search
arithmetic is defined bit for bit in the chapter *Search arithmetic*.

Ports
-----

``sgr_chip`` has one pad per signal port, and ``sgr_core`` has the same signal
ports.

=====================  ===  =====  ===================================================
port                   dir  side   function
=====================  ===  =====  ===================================================
``clk``                in   north  core clock, 115 MHz
``rst_n``              in   north  core reset, active low, asynchronous
``fe_clk``             in   west   front-end sample clock, 2.048 MHz
``fe_rst_n``           in   west   front-end reset, active low, asynchronous
``fe_i[1:0]``          in   west   in-phase sample, sign in bit 1
``fe_q[1:0]``          in   west   quadrature sample, sign in bit 1
``hl_rx_clk``          in   east   link clock from the host, 50 MHz
``hl_rst_n``           in   east   link reset, active low, asynchronous
``hl_rx_valid``        in   east   host packet frame
``hl_rx_data[3:0]``    in   east   host packet nibble
``hl_tx_clk``          out  east   ``hl_rx_clk`` forwarded with the response
``hl_tx_valid``        out  east   response frame
``hl_tx_data[3:0]``    out  east   response nibble
``hl_irq``             out  east   interrupt, active high (active low after the ECO), from the core clock
``test_mode``          in   south  0 in use; 1 puts every clock on ``clk``
``scan_en``            in   south  scan shift enable
``scan_in[3:0]``       in   south  scan chain inputs
``scan_out[3:0]``      out  south  scan chain outputs
=====================  ===  =====  ===================================================

Hold ``test_mode`` and ``scan_en`` low in use. The three clocks are
asynchronous to one another.

Pin timing
----------

=====================  ==========================================================
signal                 timing
=====================  ==========================================================
``fe_i``, ``fe_q``     valid from 0 ns to 200 ns after the ``fe_clk`` rising edge
``hl_rx_*``            valid from 0 ns to 9 ns after the ``hl_rx_clk`` rising edge
``hl_tx_*``            change at most 8 ns after the ``hl_tx_clk`` rising edge, 10 pF
``scan_*``             25 ns after ``clk``, 20 MHz shift
=====================  ==========================================================

The front end and the host sample on the rising edge. Outputs are rated for a
10 pF board load.

Front-end port
--------------

The chip samples ``{fe_i, fe_q}`` at every rising edge of ``fe_clk`` once the
front-end side is out of reset, and packs sixteen samples into a word. It drops
every word that arrives outside a capture. The word is complete, and starts to
cross to the core, at the edge that takes its sixteenth sample, so you may stop
``fe_clk`` right after sample 32,768 of a capture.

For use in the lab you may run ``fe_clk`` faster than 2.048 MHz, down to a
period of 60 ns.

Host link
---------

The host sends packets of nibbles on ``hl_rx_data``, one nibble per
``hl_rx_clk`` rising edge, with ``hl_rx_valid`` high for the whole packet and
low for at least one cycle between packets. The first nibble is the command
code. Fields of more than one nibble are sent least significant nibble first.

Responses come back the same way on ``hl_tx_data`` and ``hl_tx_valid``,
launched on the rising edge of ``hl_tx_clk``. ``hl_tx_clk`` is ``hl_rx_clk``
passed through the chip. Response nibbles are contiguous, and ``hl_tx_valid``
is low for at least two cycles between responses. Responses come in the order
of their requests. Each response starts at most 40 ``hl_rx_clk`` cycles after
the later of its request's last nibble and the end of the response before it.

The link has no flow control, so the chip never stalls on a command. A command
that it cannot carry out is refused: it sets ``REFUSED`` in ``EVENTS`` and
records its code and reason in ``REFUSAL``, and nothing else changes.

Keep ``hl_rx_clk`` running for at least 4 cycles after the last nibble of each
packet, and from a request until 4 cycles after ``hl_tx_valid`` falls at the
end of its response. Outside those times you may stop it, for example while
you sleep until ``hl_irq``.

Commands
--------

====  ==================  ====================================  =======
code  command             fields after the code (nibbles)       nibbles
====  ==================  ====================================  =======
0x1   ``WRITE_REG``       address (2), data (8)                 11
0x2   ``READ_REG``        address (2)                           3
0x3   ``LOAD_SPECTRUM``   buffer (1), 2,048 entries (4 each)    8,194
0x4   ``HYPOTHESIS``      tag (2), buffer (1), frequency (8)    12
0x5   ``CAPTURE``         none                                  1
0x6   ``ABORT``           none                                  1
0x7   ``READ_RESULT``     none                                  1
0x8   ``ACK_RESULT``      tag (2)                               3
0x9   ``BIST``            none                                  1
0xA   ``ACK_EVENTS``      mask (2)                              3
====  ==================  ====================================  =======

The buffer nibble selects spectrum buffer 0 or 1 by its bit 0, and its other
bits must be 0. A command takes effect within 12 ``clk`` cycles of the
``hl_rx_clk`` edge that samples its last nibble, in the order of the
commands. A packet with another code, a buffer nibble whose bits [3:1] are
not 0, a packet that ends early and the extra nibbles of a packet that runs
long are dropped and set ``LINK_ERROR``. A malformed packet sets
``LINK_ERROR`` and is never refused. The command of a long packet still takes
effect. A refused
``LOAD_SPECTRUM`` is refused at its buffer nibble and the rest of its packet
is ignored without ``LINK_ERROR``.

``WRITE_REG`` writes a register. A write to a read-only or unknown address is
refused.

``READ_REG`` answers with ``0x2``, the address (2) and the data (8), 11
nibbles. The data is the register's value when the command takes effect, also
when the answer waits behind another. An unknown address reads as 0.

``LOAD_SPECTRUM`` loads a code spectrum into one buffer. Entry b is the
complex value ``G[b]`` that multiplies transform entry b (see *Search
arithmetic*), sent as I (2 nibbles) then Q (2 nibbles), both 8-bit signed.
Because the forward transform ends in bit-reversed order, entry b holds the
conjugate-free code spectrum at frequency bin ``bitrev11(b)``. The buffer is
marked not loaded from the first entry and loaded after the last. A packet cut
short, or cut by ``hl_rst_n``, leaves it not loaded. A load is refused when
the buffer is used by the running or the waiting hypothesis, or during BIST.

``HYPOTHESIS`` queues a search of the store with frequency word F and the
named spectrum buffer. The tag is returned with the result, and the search uses
the ``SCALE`` value of the moment the command is accepted. One hypothesis can
run and one can wait. It is refused when one is already waiting, when the
buffer is not loaded or is being loaded, and during BIST. A hypothesis that
arrives during a capture takes the running place (``STATUS`` bit 2) but starts
only when the capture ends, and a second one can wait behind it. A hypothesis on a store
that is not valid runs no search. Its result is stored within 20 ``clk``
cycles of the moment it may start with no set held, with ``HELD`` and
``STORE_INVALID`` set, ``DONE`` clear, and a saturation count and peaks of 0.
A completed search sets ``DONE``.

``CAPTURE`` starts a capture. It marks the store not valid and takes the next
2,048 words from the front end. It is refused while a capture or a hypothesis
runs or waits, during BIST, and while the front-end side is in reset. There is
no time limit before the first word. Once the first word is written, a gap of
4,096 ``clk`` cycles without a word ends the capture as timed out. After 2,048
words the capture is done, the store is valid and ``CAPTURE_DONE`` is set.

``ABORT`` ends a running capture, which leaves the store not valid and sets
``CAPTURE_FAILED``. Without a running capture it is refused.

``READ_RESULT`` answers with the held result set, 53 nibbles, in this order:

==========================  =======  ==============================================
field                       nibbles  content
==========================  =======  ==============================================
code                        1        0x7
tag                         2        the hypothesis's tag
status                      2        bit 0 ``HELD``, bit 1 ``DONE``, bit 2 ``STORE_INVALID``, bit 3 ``SATURATED`` (saturation count not 0)
saturation count            4        see *Search arithmetic*
peak 0 to 3, each:          11       largest first
  code phase                3        entry index, bits [10:0]
  magnitude                 8        ``X_r^2 + X_i^2``
==========================  =======  ==============================================

With no set held, every field after the code is 0. The response copies the set
that is held when the chip starts to answer the request, up to 20
``hl_rx_clk`` cycles before its first nibble, so a ``READ_RESULT``
that follows an accepted ``ACK_RESULT`` gets zeros until the next result is
stored. Reading does not release the set, so you can read it again.

``ACK_RESULT`` releases the held set when its tag matches, and is refused
otherwise. Only a released set lets the next result be stored, so no result is
lost or overwritten while you sleep.

``BIST`` runs March C- on all ten macros through every port, about 10,300
``clk`` cycles, and sets ``BIST_DONE`` with the result in ``BIST_FAIL``. It is
refused while a capture or a hypothesis runs or waits. BIST destroys every
macro's contents: afterwards the store is not valid and neither spectrum is
loaded. A held result set is kept. BIST clears ``BIST_FAIL`` when it starts,
and bits 9 to 0 are final once bit 31 is set. During BIST every command other
than ``READ_REG`` is refused.

``ACK_EVENTS`` clears the bits of ``EVENTS`` that are set in its mask.

Registers
---------

Registers are 32 bits wide. Unused bits read as 0.

=======  =================  ======  ==========  =================================================
address  name               access  reset       content
=======  =================  ======  ==========  =================================================
0x00     ``ID``             RO      0x53475201  identification
0x01     ``STATUS``         RO      0           state, below
0x02     ``EVENTS``         RO      0           sticky events, cleared by ``ACK_EVENTS``
0x03     ``IRQ_ENABLE``     RW      0x1F        which events raise ``hl_irq``
0x04     ``SCALE``          RW      0x3FFFFF    transform shift schedule, bits [21:0]
0x05     ``CAPTURE_WORDS``  RO      0           words written by the current or last capture
0x06     ``BIST_FAIL``      RO      0           bits [9:0] one per macro, bit 31 a BIST has ended
0x07     ``REFUSAL``        RO      0           bits [3:0] code, bits [7:4] reason
=======  =================  ======  ==========  =================================================

``STATUS`` bits: 0 capture running, 1 store valid, 2 hypothesis running, 3
hypothesis waiting, 4 result held, 5 BIST running, 6 spectrum 0 loaded, 7
spectrum 1 loaded, 8 spectrum load running.

``EVENTS`` bits: 0 ``CAPTURE_DONE``, 1 ``CAPTURE_FAILED`` (aborted or timed
out), 2 ``BIST_DONE``, 3 ``REFUSED``, 4 ``LINK_ERROR``.

``BIST_FAIL`` bits: 0 to 3 sample-store macros 0 to 3, 4 to 7 period-buffer
banks 0 to 3, 8 and 9 spectrum buffers 0 and 1.

``REFUSAL`` reasons: 1 busy, 2 a hypothesis already waiting, 3 spectrum buffer
in use, 4 spectrum buffer not loaded, 5 no held set with that tag, 6 BIST
running, 7 read-only or unknown register, 8 no capture running, 9 front end in
reset. Where several apply, ``REFUSAL`` gives 6, else the lowest.

``SCALE`` bit f (0 to 10) shifts forward stage f and bit 11 + i shifts inverse
stage i. The reset value shifts every stage, which cannot saturate but keeps
little of a weak signal; program it from the expected signal level.

Interrupt
---------

``hl_irq`` is high while a result set is held, or while any event bit is set
whose ``IRQ_ENABLE`` bit is set. Releasing a result or clearing an event never
clears the indication of another, so one wake-up can serve several
completions. While a waiting result is stored after ``ACK_RESULT``, for up to
20 ``clk`` cycles, ``hl_irq`` can be low.

Normal operation
----------------

1. Hold every reset low, start the clocks, and release the resets.
2. Send ``CAPTURE``, then let the front end run for 16 ms. Wait for
   ``CAPTURE_DONE``.
3. Load spectrum buffer 0 with ``LOAD_SPECTRUM``.
4. Send ``HYPOTHESIS`` commands. While one runs, load the other buffer for the
   next satellite. Sleep until ``hl_irq``.
5. On ``hl_irq``, send ``READ_RESULT``, then ``ACK_RESULT`` with the tag you
   read, and ``READ_REG`` of ``EVENTS`` to see other causes.

A hypothesis takes about 19,700 ``clk`` cycles (171 us) from the start of its
fold to its result, and the next one starts right after. A result waits until the
previous set is released.

Where requests meet
-------------------

============================================  ===================================================
case                                          outcome
============================================  ===================================================
spectrum load aimed at a buffer in use        refused, reason 3
spectrum load of the other buffer             runs beside the hypothesis
hypothesis during a capture                   waits for the capture's end, then runs
capture or BIST during a hypothesis           refused, reason 1
any command but ``READ_REG`` during BIST      refused, reason 6
second waiting hypothesis                     refused, reason 2
result ready while a set is held              waits, unmerged, until ``ACK_RESULT``, and keeps the running place and its spectrum buffer until its result is stored
``READ_RESULT`` while a result merges         gets the set held at its start
two requests in flight                        answered in order; a third, while one is answered and one waits, is refused, reason 1
``ACK_RESULT`` during its own response        the response completes from its copy
event set while ``ACK_EVENTS`` clears it      the event stays set (set wins)
front-end word outside a capture              dropped
============================================  ===================================================

Resets
------

Each domain has its own reset pin, asserted asynchronously and released in
step with its clock. In the core, ``hl_rst_n`` and ``fe_rst_n`` act as
synchronised clears, so core logic never clears in the middle of a cycle.

The table gives, for each reset pin asserted alone, what it clears in its own
domain, what the other domains see, and the first transfer that the chip
accepts after the pin rises. Edges are counted from the release, the first
rising edge after the pin goes high being edge 1.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - reset alone
     - own domain
     - other domains see
     - first transfer after release
   * - ``rst_n``
     - every flop of every domain. Afterwards ``STATUS``, ``EVENTS`` and
       ``REFUSAL`` are 0, the registers hold their reset values, the store is
       not valid, no spectrum is loaded and no result is held.
     - not applicable, because every domain is reset.
     - core logic acts from ``clk`` edge 3. A packet whose first nibble is
       sampled at ``hl_rx_clk`` edge 4, with ``hl_rx_valid`` low at edge 3.
       The sample taken at ``fe_clk`` edge 3 is the first of a word.
   * - ``hl_rst_n``
     - both link FIFOs, the receive pin registers and the transmit output.
       ``hl_tx_valid`` falls at once.
     - the core drops the packet in progress without ``LINK_ERROR``, drops a
       command not yet carried out, the response being generated and the
       pending request, and leaves the buffer of a cut spectrum load not
       loaded. Registers, ``EVENTS``, ``REFUSAL``, the held result, the other
       buffer and any running hypothesis or capture are kept. The front end
       sees nothing.
     - a packet whose first nibble is sampled at ``hl_rx_clk`` edge 4, with
       ``hl_rx_valid`` low at edge 3.
   * - ``fe_rst_n``
     - the packer and its word toggle.
     - a running capture fails with ``CAPTURE_FAILED``. ``CAPTURE`` is
       refused (reason 9) when it takes effect from the first or second
       ``clk`` edge after the pin falls until the second after it rises, or
       the third where the rise meets an edge. The link sees nothing.
     - the sample taken at ``fe_clk`` edge 3 is sample 0 of a word, and word
       k is complete at edge 18 + 16k.

After any reset that touches the link, the chip takes a packet only from a
rising edge of ``hl_rx_valid``, so a packet that was running during the reset
is dropped whole even when ``hl_rx_clk`` was stopped. A packet whose first
nibble is sampled at an earlier edge than the table gives is dropped whole and
sets no event. Hold ``fe_rst_n`` high
for at least 1 us after the last sample of a capture.

Test
----

With ``test_mode`` high the link and front-end clocks come from ``clk``, and
each reset pin reaches its flops directly. Four scan chains run from
``scan_in[i]`` to ``scan_out[i]`` while ``scan_en`` is high, shifted at up to
20 MHz.
