Control
=======

The control units sit in band T under the north pads, except the output
registers, which sit beside the east pads, and the sequencers and lock
detectors, which sit in the decision core. They give the host its SPI port and
registers, bring each channel from reset to lock, and hand the decoded words to
the pads on the forwarded clock. The clock dividers and the reset synchronizer
belong here too, with the wrappers that hold every clock, reset and
synchronizer cell of the chip.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Module
     - Clock
     - Function
   * - ``spi_slave``
     - clk_spi, clk_core
     - SPI frames, write hold register, read and write handshakes
   * - ``regfile``
     - clk_core
     - registers of :doc:`interface`, interrupts, tap access port
   * - ``acq_seq``
     - clk_core
     - sequencer of one channel (``u_seq_a``, ``u_seq_b``)
   * - ``lock_detect``
     - clk_core
     - error windows and lock of one channel (``u_lock_a``, ``u_lock_b``)
   * - ``sym_out``
     - clk_core
     - output FIFO and port registers of one channel (``u_sym_a``,
       ``u_sym_b``)
   * - ``clk_div``
     - clk_core
     - divider phase, ADC clock, forwarded clock
   * - ``reset_sync``
     - clk_core
     - release of ``rst_n``, bypassed in test mode
   * - ``sync_2ff``
     - any
     - two kit flops ``u_stage1`` and ``u_stage2``
   * - ``clock_mux``
     - none
     - kit mux ``u_mux`` for the SPI clock in test mode
   * - ``clock_and``
     - none
     - kit inverter ``u_inv`` and AND ``u_and`` after a divider flop
   * - ``clock_gate``
     - none
     - kit latch gate ``u_gate``, opened by ``scan_en``

The wrappers name their kit cells so that the constraints and the crossing
check can find them: the synchronizers' first stages are
``*/u_sync_*/u_stage1``, the SPI clock mux is ``u_core/u_spi/u_clk_mux/u_mux``
(output ``X``), and the divided clocks leave ``u_core/u_clk_div/u_adc_gate/u_and``
and ``u_core/u_clk_div/u_fwd_gate/u_and``. ``clock_mux``, ``clock_and`` and
``clock_gate`` hold no state and have no reset input.

Clock dividers
--------------

``clk_div`` counts ``div_phase`` from 0 to 3 in every clk_core cycle. Only
``rst_n`` clears it, so the ADC clock and ``fwd_clk`` run through a datapath
reset and through channel restarts. Two flops make the divided clocks, and a
``clock_and`` after each holds it low in test mode:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Clock
     - Rises on the core edge that makes
     - Falls on the core edge that makes
   * - ADC clock (core/2)
     - ``div_phase[0]`` = 0
     - ``div_phase[0]`` = 1
   * - ``fwd_clk`` (core/4)
     - ``div_phase`` = 0
     - ``div_phase`` = 2

The ``fwd_clk`` flop is set only on the edge into phase 0. After reset it
therefore stays low until the first edge into phase 0, and its first pulse has
the full width. Every enable that belongs to these clocks is decoded from
``div_phase``: capture in ``adc_capture`` and the launch in ``sym_out``
(``div_phase`` = 3 before the edge).

The two clock flops have no asynchronous clear. They take ``rst_core_n`` as
data and go low on the first core edge at which it is low, while the phase
counter is cleared at once. A reset therefore ends a high phase on a core edge
and never cuts it short: if ``rst_n`` falls 2.2 ns after the edge that raised
both clocks, both stay high until the next core edge, 7.3 ns after the rise,
and then stay low. Every phase of the ADC clock lasts a whole number of core
periods, which keeps it above the ADC's 5.0 ns minimum pulse width in every
case. The price is that ``rst_n`` reaches these flops asynchronously. A fall
within the setup window of an edge on which a clock would rise can leave the
flop metastable, and that one pulse then loses the settling time, which is
far shorter than the 2.3 ns of room to 5.0 ns.

With ``rst_n`` low and ``clk`` running, both flops are 0 from the first core
edge on, which is what the four-state reset check relies on. Because they
stop only on a clock edge, ``test_mode`` must change only after ``rst_n`` has
been low for a ``clk`` cycle with ``scan_en`` low. Otherwise ``clock_and``
would open or close on a divided clock that is still high, and cut or start a
pulse at that moment.

SPI slave
---------

The SPI side runs on ``spi_sclk`` (on ``clk`` in test mode, through
``clock_mux``). It shifts ``spi_mosi`` in on every rising edge and counts the
header (8 bits), the dummy bits of a read (8) and the data words (16 each).
``spi_csn`` high clears this frame state asynchronously, so a frame cut short
drops the word in progress.

Every crossing to clk_core is a toggle through ``sync_2ff``:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Crossing
     - Synchronizer
     - Held data
   * - completed write
     - ``u_sync_wr`` (clk_core)
     - ``hold_addr``, ``hold_data``, loaded with the toggle at the last bit,
       cleared only by ``rst_n``, stable for at least 16 ``spi_sclk`` periods
   * - read request
     - ``u_sync_rd`` (clk_core)
     - ``req_addr``, loaded with the toggle at the header's last bit and at
       each word boundary, stable for at least 8 ``spi_sclk`` periods
   * - read answer
     - ``u_sync_ack`` (clk_spi)
     - ``rd_hold`` in clk_core, loaded with the acknowledge toggle and stable
       until the next request
   * - ``spi_csn`` falling
     - none: ``armed`` is clocked by ``spi_csn``
     - none (releases the frame state's clear)

The core takes a completed write within 3 clk_core cycles of the toggle (about
22 ns), or later when a tap access is pending: at most 33 cycles (241 ns), or
74 cycles (540 ns) when the access meets a channel's initial tap writes. The
next write cannot change the hold register for 16 ``spi_sclk`` periods
(800 ns at 20 MHz), and ``spi_csn`` does not touch it. So raising ``spi_csn``
right after the last edge loses nothing.

A read asks for the header's address at the eighth rising edge and for each
following address when the word before it starts to shift out. The core
answers within 5 cycles when no tap access is pending, and with a pending
access within 35 cycles. The SPI side loads the answer into its shift register
at edge 16 (then 32, 48 and so on) if its acknowledge has arrived through
``u_sync_ack``, which needs two rising edges. At 20 MHz the first answer has 6
periods (300 ns) and every later one 14 periods. A tap access cannot be pending
at the first request of a read frame, because the write that started it ended
at least 8 edges and a ``spi_csn`` high time earlier (450 ns) and the access
takes at most 219 ns. The exception is an access that meets the initial tap
writes (at most 519 ns), which a host that loads taps only from state TIMING
on never causes. A late answer would read as zero.

Register reads have no side effects, which is what makes this prefetch safe: a
read frame that ends early has fetched one word that nobody takes.

After ``rst_n`` the SPI side must ignore a frame that was already running. A
flag, ``armed``, is cleared by the core reset and set by the next falling
edge of ``spi_csn``: the flop is clocked by ``spi_csn`` through an inverter
(its own clock, clk_csn, in the constraints), because no SPI clock runs while
``spi_csn`` is high. A fall with the reset released means that ``spi_csn``
was high after the release, which is the rule. A frame that was running when
the reset ended keeps the flag low to its end, and with it the frame state's
clear. The flag rises as the frame starts, at least half an ``spi_sclk``
period before the first rising edge, so its release of the clear never meets
an edge. A frame whose ``spi_csn`` falls up to 2 clk_core cycles after
``rst_n`` rises, before ``reset_sync`` releases the core reset, is ignored
whole, and one that falls 3 or more cycles after it is taken.

An earlier version synchronized ``spi_csn`` into clk_core. That path carried
the host's 20 ns input delay inside the 7.30 ns bound of a crossing, and
failed it by 17 ns.

Register file
-------------

``regfile`` serves one SPI request at a time, a write before a read, and none
while a tap access is pending. This serialization gives the outcomes of
:doc:`interface`: a ``CTRL`` write that sets ``DP_RESET`` waits behind a
pending tap access, and a read that follows a tap access returns its data.

Its registers are cleared by ``rst_n`` only. ``DP_RESET`` comes out of reset
as 1, so the datapath waits in reset until the host has written its settings.
In datapath reset the register file refuses tap accesses itself, because
``eq_ctrl`` is held in reset and cannot answer. ``irq`` is registered from
``IRQ_STATUS`` and ``IRQ_MASK``. A clearing write and an event on the same bit
in the same cycle leave the bit set.

Tap accesses follow the port of the equalizer (``tap_req`` held until
``tap_done``). ``INDEX`` advances on every ``tap_done`` and on every access
refused in datapath reset, and an access at 11 to 15 leaves it at 0. The
write data are
``{TAP_WDATA_I, TAP_WDATA_Q}``, and they cannot change while the access is
pending, since no register write is taken then.

Sequencer
---------

Each channel has an ``acq_seq``. Its states and what it drives:

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 16 48

   * - State
     - ``seq_run``
     - ``seq_adapt``
     - Leaves to
     - When
   * - OFF (0)
     - 0
     - frozen
     - INIT
     - ``ENABLE_x`` is 1 (also right after a datapath reset)
   * - INIT (1)
     - 0
     - frozen
     - TIMING
     - ``seq_init_done``, the initial taps are written
   * - TIMING (2)
     - 1
     - frozen
     - BLIND, or DD with ``DD_START``
     - ``timing_ready_x``: the timing loop has handed its rate offset to the
       integrator (:doc:`frontend`, Timing loop)
   * - BLIND (3)
     - 1
     - blind
     - DD
     - a lock window ends with its mean error under ``DD_LEVEL``
   * - DD (4)
     - 1
     - decision-directed
     - LOCKED
     - the lock detector reports lock
   * - LOCKED (5)
     - 1
     - decision-directed
     - INIT
     - the lock detector reports the lock lost

Every entry to INIT pulses ``loop_clear`` for one cycle and then raises
``seq_init_req`` until ``seq_init_done``. INIT is entered from OFF, on
``RESTART_x``, on a timeout and on a lost lock. ``ENABLE_x`` low returns the
channel to OFF from any state. ``FREEZE`` holds ``seq_adapt`` at frozen in
every state and pauses the timeout counter, which goes on from where it stood
when ``FREEZE`` clears. The state transitions still happen,
so a host that loads taps with ``FREEZE`` and ``DD_START`` set sees the channel
wait in TIMING or DD, or LOCKED when the taps in place already give lock.

The timeout counter restarts on every state change and counts units of 1024
cycles (7.48 us) in TIMING, BLIND and DD. When it reaches that state's
``TIMEOUT_*`` register (0 disables it), the channel goes to INIT and
``TIMEOUT_x`` is set in ``IRQ_STATUS``. The reset values give 1.9 ms for
timing lock, 31 ms for blind acquisition (about 170,000 symbols at
5.36 Msym/s) and 7.7 ms from decision-directed mode to lock.
A channel reaches ``timing_ready_x`` eight lock windows of 256 symbols
(about 0.38 ms) after timing lock rises, later if the lock drops in between,
inside the timing timeout. A blind start
can time out, and lock after the restart that follows.

A restart in INIT drops ``seq_init_req`` for one cycle and raises it again.
``eq_ctrl`` finishes an initialization that it has begun (18 cycles) and then
starts the next one, and a ``seq_init_done`` that arrives in the cycle of the
restart is ignored. Both writes give the same initial taps, so the channel
leaves INIT with every tap initialized either way.

Lock detector
-------------

``lock_detect`` adds the decoder's error magnitude (``sts_err_mag``) of every
symbol of its channel over a window of 2^N symbols (``LOCK_WINDOW``, N from 4
to 15) and divides by shifting. At the end of each window it compares the
mean, which is readable in ``ERR_MEAN``, with the three levels:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Condition at the end of a window
     - Result
   * - mean < ``DD_LEVEL``
     - the sequencer may leave BLIND
   * - not locked, mean < ``LOCK_LEVEL`` and ``sts_tcm_sync_x``
     - locked
   * - locked, mean > ``UNLOCK_LEVEL`` or no ``sts_tcm_sync_x``, in four
       windows in a row
     - lock lost

Lock is only granted while the sequencer is in DD or LOCKED, and it is
cleared by ``loop_clear``. With the default window of 1024 symbols a decision
takes 191 us at 5.36 Msym/s. The gap between ``LOCK_LEVEL`` and
``UNLOCK_LEVEL`` is the hysteresis, so a channel near its limit does not
toggle its lock on every window. A lost lock sends the channel back to INIT,
which rewrites its taps, so a single bad window is not enough. In the chip
bench a 64-QAM channel with a lock window of 64 symbols had one window at a
mean of 3,934 during a carrier slip, lost its lock and with it the taps that
the host had loaded; four windows in a row ride out such a slip.

Output FIFO
-----------

``sym_out`` holds 8 words per channel. A word from ``word_packer`` is written
in the cycle it arrives, and one word leaves per ``fwd_clk`` period on the core
edge into phase 0, together with the lock flag. The port registers
``sym_data``, ``sym_valid`` and ``sym_lock`` feed the pads directly and are
placed beside them. A word that arrives while 8 words are held is dropped, and
``OVERFLOW_x`` is set. The FIFO drains a word every 4 cycles against at most
one word in 22 cycles on average (256-QAM at 5.71 Msym/s), so it only
absorbs the packer's bursts. A trellis group leaves the packer as at most six
words in six cycles, of which at least one has left the FIFO by then, and
groups are at least 120 cycles apart, so five entries would do. We use eight,
so that the pointers are plain 3-bit counters, at the cost of three words of
flops per channel.

The datapath reset clears the FIFO and the lock detector but not the port
registers, which only ``rst_n`` clears. The next launch then drops
``sym_valid`` and ``sym_lock`` and leaves the last word in ``sym_data``, so
the pins change on the edge that raises ``fwd_clk`` and nowhere else. For
example, a reset that takes hold on the edge into phase 2, where the host
samples, leaves the pins alone until the edge into phase 0. ``rst_n`` clears
the port registers at once.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Reaches
     - Path
   * - ``rst_n``
     - every register, both clock domains
     - asynchronous assertion through ``reset_sync``, release on the second
       clk_core edge; the SPI domain uses the same ``rst_core_n``, whose
       release comes while ``spi_sclk`` is idle; the divided-clock flops
       take it on the next core edge
   * - datapath reset
     - every clk_core register outside ``regfile``, ``spi_slave``,
       ``clk_div`` and the output port registers, the sequencers, lock
       detectors and output FIFOs included
     - ``dp_rst_n``, a flop in clk_core cleared by ``rst_core_n`` and loaded
       with the inverse of ``DP_RESET``
   * - ``spi_csn`` high
     - the SPI frame state
     - asynchronous clear, together with ``rst_core_n`` and ``armed``
   * - channel restart
     - that channel's sequencer state, its loops through ``loop_clear``,
       and its taps through INIT
     - synchronous

In test mode ``reset_sync`` passes the ``rst_n`` pad straight through its mux,
``dp_rst_n`` is ``rst_core_n``, and the SPI frame clear is ``rst_core_n``
alone. A zero shifted through a chain can then never clear another chain.

Minimum lengths
~~~~~~~~~~~~~~~

Every register but the two divided-clock flops has an asynchronous clear, so
a reset takes effect without a clock, and no pipeline or handshake has to
drain while it is held. What needs time is the following:

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - What
     - Cycles
     - Why
   * - reset tree and pulse width
     - 1
     - the clear must reach every flop through the reset tree (under 2 ns)
       and last the flops' minimum reset pulse width
   * - divided clocks
     - 1
     - the ADC clock and ``fwd_clk`` stop on the first clk_core edge after
       ``rst_n`` falls
   * - ``reset_sync``
     - 2
     - its release comes on the second clk_core edge after ``rst_n`` rises
   * - SPI synchronizers
     - 2
     - the toggle flops on both sides are cleared together
   * - pipelines
     - 0
     - every pipeline register is cleared directly

The 16-cycle minimum of ``rst_n`` is eight times the longest of these. The
datapath reset bit is at least as long in practice, because it takes two SPI
writes to set and clear it (at least 1.2 us, 164 cycles).

Verification
------------

The unit benches run in the simulator with the kit's cell models:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bench
     - Covers
   * - ``ctl_spi_tb``
     - reset values, multi-word frames, frames cut in the header, in a word
       and before the last bit, ``spi_csn`` 4 ns after the last edge over
       eight core phases, cut read frames, ``rst_n`` in mid-frame at 14
       points with the armed flag, restart pulses, a 24-word tap stream, tap
       reads, refusals, W1C against a new event, masked causes, tap access in
       datapath reset, test mode, 25 MHz reads
   * - ``ctl_out_tb``
     - divider phases, the first ``fwd_clk`` pulse, the launch edge of every
       output change, the FIFO at the sustained rate, a burst into a full
       FIFO, empty periods, a datapath reset in mid-traffic on each core edge
       of a ``fwd_clk`` period with the word held, a word in the first cycle
       after it, test mode
   * - ``ctl_seq_tb``
     - blind acquisition to lock, the lock hysteresis, three bad windows
       that keep the lock and a fourth that loses it, timing and
       DD timeouts, freeze against timeouts and adaptation, ``DD_START``,
       restart, datapath reset and disable
   * - ``ctl_chip_tb``
     - the chip top with every unit and the ADC model: reset, ID through the
       pads, ``fwd_clk`` period, both sequencers through INIT to TIMING, the
       initial centre tap, tap writes and reads in an FFE and a DFE lane, the
       longest tap access (18 cycles against the 30 allowed), refusal in
       datapath reset, registers kept through it

Each bench was seen to fail on a broken copy of its unit: the hold register
cleared by ``spi_csn``, the armed flag removed, the launch moved to phase 2, a
short first ``fwd_clk`` pulse, port registers cleared by the datapath reset,
timeouts running while frozen, a lock without hysteresis and a lock lost on
one bad window.

Every control file passes Verilator's lint with all warnings on, with the
kit's cell models for the wrappers. The chip top also lints with every unit,
the kit's IO models and a port stub of the ADC, after three waivers that the
kit's IO models cause: their input pads declare ``pad`` as inout (against
their Liberty), which Verilator reports as an assignment to an input and as
``scan_in`` being unread, and the analog pad model drives both of its pins,
which Verilator reports as a combinational loop.

Open points
~~~~~~~~~~~

Verilator cannot simulate the kit's cell models, which are built on
user-defined primitives. The unit benches and ``ctl_chip_tb`` therefore run in
the event simulator with the kit's models, and also pass in Verilator
(``--binary --timing``) with ``tb/unit/ctl_cells.sv``, behavioural stand-ins of
the five kit cells in the wrappers, in place of the kit's models.

A random start of ``spi_slave`` in the simulator's two-state trial fails its
first frame, because the frame clear is low from the first instant and so never
makes the edge that the RTL's asynchronous clear waits for. The clear in the
silicon acts on its level, and sign-off's gate-level models add a power-on
event for exactly this case. The register file passes from random starts.

For the same reason a bench must drive ``rst_n`` low after time zero, not
start it low from its declaration. The SPI domain has no clock during the
reset, so its registers are only cleared by the falling edge, and a reset that
is low from the start leaves the toggles unknown in a four-state simulation
and no SPI access ever reaches the registers.

No bench drives the SPI port above 25 MHz, and none can place a tap access in
front of the first read request of a frame, since the SPI timing rules it out.
