Ports and registers
===================

The host sees Malayaite-DEMOD through four groups of pins: the SPI port with
its interrupt, which carries every setting, status and tap access, the two
decoded word streams with their forwarded clock, the two AGC outputs and the
analog ADC pins. This chapter gives what can be seen at each of them, so that
the chip can be verified from it. Register bits that are not listed read 0 and
ignore writes.

Ports
-----

Every digital port passes through a pad cell of the kit's IO library, named
``u_pad_<port>`` (``u_pad_sym_a_data_3`` for bit 3 of a bus). Inputs use
``sg13g2_IOPadIn``. The decoded words, their forwarded clock and the AGC
outputs use ``sg13g2_IOPadOut30mA``, whose delay at 10 pF is about 4.1 ns
rising and 3.9 ns falling at the slow corner, against 4.2 ns and 4.0 ns for the
16 mA pad. Because ``fwd_clk`` and the words leave through the same pad type,
their pad delays track, and the stronger pad gives the sharper edge at the
host. The SPI, interrupt and scan outputs use ``sg13g2_IOPadOut16mA``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 20 10 14 30

   * - Port
     - Dir
     - Pad cell
     - Side
     - Clock
     - Timing
   * - ``clk``
     - in
     - IOPadIn
     - north
     - clk_core
     - 137 MHz (7.30 ns) within +-100 ppm in functional mode, 25 MHz in
       scan shift
   * - ``rst_n``
     - in
     - IOPadIn
     - north
     - none
     - asynchronous, low for at least 16 ``clk`` cycles
   * - ``spi_sclk``
     - in
     - IOPadIn
     - north
     - clk_spi
     - up to 20 MHz, toggles only while ``spi_csn`` is low
   * - ``spi_csn``
     - in
     - IOPadIn
     - north
     - clk_spi
     - sampled on the rising edge of ``spi_sclk``, 20 ns input delay
   * - ``spi_mosi``
     - in
     - IOPadIn
     - north
     - clk_spi
     - sampled on the rising edge of ``spi_sclk``, 20 ns input delay
   * - ``spi_miso``
     - out
     - IOPadOut16mA
     - north
     - clk_spi
     - launched on the rising edge of ``spi_sclk``, 20 ns output delay
   * - ``irq``
     - out
     - IOPadOut16mA
     - north
     - clk_core
     - level, high while an unmasked interrupt cause is set
   * - ``scan_en``
     - in
     - IOPadIn
     - north
     - clk_scan
     - scan shift enable, low in functional mode
   * - ``test_mode``
     - in
     - IOPadIn
     - north
     - static
     - high for scan test, low in functional mode
   * - ``scan_in[3:0]``
     - in
     - IOPadIn
     - west
     - clk_scan
     - one per scan chain
   * - ``scan_out[3:0]``
     - out
     - IOPadOut16mA
     - west
     - clk_scan
     - one per scan chain
   * - ``fwd_clk``
     - out
     - IOPadOut30mA
     - east
     - clk_fwd
     - core/4 (34.25 MHz), low in test mode
   * - ``sym_a_data[6:0]``
     - out
     - IOPadOut30mA
     - east
     - clk_fwd
     - within 2.5 ns of the rising edge of ``fwd_clk`` at 10 pF
   * - ``sym_a_valid``
     - out
     - IOPadOut30mA
     - east
     - clk_fwd
     - as ``sym_a_data``
   * - ``sym_a_lock``
     - out
     - IOPadOut30mA
     - east
     - clk_fwd
     - as ``sym_a_data``
   * - ``sym_b_data[6:0]``
     - out
     - IOPadOut30mA
     - south
     - clk_fwd
     - as ``sym_a_data``
   * - ``sym_b_valid``
     - out
     - IOPadOut30mA
     - south
     - clk_fwd
     - as ``sym_a_data``
   * - ``sym_b_lock``
     - out
     - IOPadOut30mA
     - south
     - clk_fwd
     - as ``sym_a_data``
   * - ``agc_a``, ``agc_b``
     - out
     - IOPadOut30mA
     - east
     - clk_core
     - sigma-delta bit stream, one bit per ADC sample (68.5 MHz), for an RC
       filter
   * - ``if_a_p``, ``if_a_n``
     - analog
     - IOPadAnalog
     - west
     - none
     - IF input of tuner A
   * - ``avdd[0]``, ``avss[0]``
     - analog
     - IOPadAnalog
     - west
     - none
     - ADC supply, 1.2 V
   * - ``if_b_p``, ``if_b_n``
     - analog
     - IOPadAnalog
     - south
     - none
     - IF input of tuner B
   * - ``adc_vrefp``, ``adc_vrefn``
     - analog
     - IOPadAnalog
     - south
     - none
     - ADC reference
   * - ``avdd[1]``, ``avss[1]``
     - analog
     - IOPadAnalog
     - south
     - none
     - ADC supply, 1.2 V

The ring also holds 24 supply pads, six on every side: two ``sg13g2_IOPadVdd``,
two ``sg13g2_IOPadVss``, one ``sg13g2_IOPadIOVdd`` and one
``sg13g2_IOPadIOVss``. They are named ``u_pad_vdd_<side><n>``,
``u_pad_vss_<side><n>``, ``u_pad_iovdd_<side>`` and ``u_pad_iovss_<side>``
with side ``n``, ``e``, ``s`` or ``w`` and n 0 or 1.

The tolerance of ``clk`` holds over temperature and ageing. We chose it so
that a plain crystal oscillator meets it and the board needs no compensated
one. The ADC samples at half that clock, so a clock error looks to timing
recovery like a symbol-rate error of the same size and opposite sign. The
front end's pull-in range is derived from this tolerance (:doc:`frontend`,
Pull-in range).

Pad order
~~~~~~~~~

Each side lists its pads from the corner nearest the die's origin (the
southwest corner), so the south and north sides run west to east and the east
and west sides south to north. The ADC pads sit next to the southwest corner.
The decoded words sit on both sides of the southeast corner with ``fwd_clk``
in that corner, so the output registers can stand together near it.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Side
     - Pads in order (VDD, VSS, IOVDD, IOVSS are supply pads)
   * - south (21)
     - ``avss[1]``, ``avdd[1]``, ``adc_vrefn``, ``adc_vrefp``, ``if_b_n``,
       ``if_b_p``, VDD, VSS, IOVSS, VDD, VSS, ``sym_b_lock``, ``sym_b_valid``,
       ``sym_b_data[6]`` to ``sym_b_data[4]``, IOVDD, ``sym_b_data[3]`` to
       ``sym_b_data[0]``
   * - east (18)
     - ``fwd_clk``, ``sym_a_valid``, ``sym_a_data[0]`` to ``sym_a_data[2]``,
       IOVDD, ``sym_a_data[3]`` to ``sym_a_data[6]``, IOVSS, ``sym_a_lock``,
       VDD, VSS, ``agc_a``, ``agc_b``, VDD, VSS
   * - north (15)
     - VDD, VSS, ``rst_n``, ``test_mode``, ``scan_en``, IOVDD, ``clk``,
       IOVSS, ``spi_sclk``, ``spi_csn``, ``spi_mosi``, ``spi_miso``, ``irq``,
       VDD, VSS
   * - west (18)
     - ``avss[0]``, ``avdd[0]``, ``if_a_n``, ``if_a_p``, VSS, VDD, IOVSS,
       ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]``,
       IOVDD, ``scan_in[2]``, ``scan_out[2]``, ``scan_in[3]``,
       ``scan_out[3]``, VDD, VSS

Decoded words
~~~~~~~~~~~~~

Each channel delivers one 7-bit word per ``fwd_clk`` period at most. The word,
its ``sym_x_valid`` and ``sym_x_lock`` change together within 2.5 ns of the
rising edge of ``fwd_clk``, so the host samples them on the falling edge, half
a period (14.6 ns) away from either change. A word is taken once, in the period
in which ``sym_x_valid`` is high. While ``sym_x_valid`` is low, ``sym_x_data``
holds the last word and is to be ignored. The words carry the decoded bit
stream in transmission order, first bit in bit 0 (:doc:`decoder`, section
The code). Words also leave in trellis sync before lock, and may then be wrong.

``sym_x_lock`` is high while the channel's sequencer is locked (see
:doc:`control`). ``fwd_clk`` runs from the release of ``rst_n`` on, through a
datapath reset and channel restarts, and stays low in test mode.
The resets' effect on these pins is given under Resets and Where requests
meet.

A channel locks only on a confirmed group phase: the lock
detector grants lock at the end of a lock window that ends after the first
long window in sync has passed at the same phase. On a signal under
``LOCK_LEVEL`` lock therefore comes at most one long window (320 or 321
symbols) and one lock window (2^N symbols for ``LOCK_WINDOW`` = N, 1,024 at
reset) after ``tcm_sync`` gains sync, 1,345 symbols at the reset values: 251
us at 5.36 Msym/s (256-QAM), 266 us at 5.06 Msym/s (64-QAM) and 269 us at 5.00
Msym/s, the lowest rate that the front end takes. Releases 1.0 and 1.1 lock at
the end of the first lock window in sync. The sequencer waits in DD meanwhile,
and ``TIMEOUT_DD`` at reset covers it: 0x0400 units of 1,024 cycles of 7.30 ns
are 1,048,576 cycles or 7.65 ms, which hold 38,250 symbols at 5.00 Msym/s,
28 times 1,345.

SPI
---

The SPI port is a slave in mode 0, most significant bit first. A frame starts
with ``spi_csn`` falling and ends with it rising. Its first eight bits are a
read bit (1 for a read, 0 for a write) and a 7-bit register address. A write
frame then carries 16-bit data words. A read frame carries eight dummy clocks
and then the 16-bit words that the chip returns. A frame can carry any number
of words, and each word goes to the next address. The one exception is the tap
write pair: after ``TAP_WDATA_Q`` (0x09) the address returns to
``TAP_WDATA_I`` (0x08) in read and write frames, so that one frame can stream
a lane's taps. The address wraps from 0x7F to 0x00.

The chip samples ``spi_mosi`` on each rising edge of ``spi_sclk``. It launches
each ``spi_miso`` bit on a rising edge, and the host samples it on the next
rising edge. Rising edges are numbered from 1 in each frame below. ``R`` is
the read bit, ``A6`` to ``A0`` the address, ``D15`` to ``D0`` a data word.

::

    Write, two words to address A and A+1

    spi_csn   ~~\___________________________________________________/~~~
    edge          1   2 ..  8   9  10 .. 24  25 .. 40
    spi_mosi      R=0 A6 .. A0  D15 D14 .. D0  D15 .. D0
                                            ^ word 0 written (A)
                                                       ^ word 1 written (A+1)

    Read, two words from address A and A+1

    spi_csn   ~~\___________________________________________________/~~~
    edge          1   2 ..  8   9 .. 16  17 .. 32  33 .. 48
    spi_mosi      R=1 A6 .. A0  dummy     ignored   ignored
    spi_miso      0   0  ..  0   0 .. D15 D14 .. D0 D15 .. D0
                                      ^ launched on edge 16, sampled on 17

So word n of a read has its bit 15 launched on edge ``16 + 16n`` and sampled
by the host on edge ``17 + 16n``. ``spi_miso`` is 0 outside the data words and
while ``spi_csn`` is high. ``spi_sclk`` must be low when ``spi_csn`` falls and
when it rises, and ``spi_csn`` must stay high for at least one ``spi_sclk``
period (50 ns) between frames.

A write is complete at the rising edge that samples its bit ``D0``. The word
then moves into a hold register, which only ``rst_n`` clears and which the
core takes within 74 clk_core cycles (540 ns), even behind a pending tap
access. The next word cannot overwrite it for 16 ``spi_sclk`` periods
(800 ns). ``spi_csn`` may therefore rise right after the last
edge without losing the word. A read's data are fetched by the core during
the eight dummy clocks, and each following word is fetched while the one before
it is shifted out, so that reads have no side effects: no register changes when
it is read, and a read frame may be cut at any point.

A frame cut short by ``spi_csn`` rising before a word is complete writes
nothing of that word. Words completed before it in the same frame are written.
After ``rst_n`` the port ignores ``spi_sclk`` until ``spi_csn`` has been seen
high, so a frame that was running when ``rst_n`` was released is not decoded.
A frame whose ``spi_csn`` falls up to 2 ``clk`` cycles after ``rst_n`` rises
is ignored whole, and one that falls 3 or more cycles after it is taken.

.. include:: interface_timing.rst

Registers
---------

Every register is 16 bits wide and is in clk_core. The registers keep their
values through a datapath reset and through channel restarts, and only
``rst_n`` returns them to their reset values. ``ERR_MEAN`` and ``AGC_POWER``
come from units that the datapath reset clears, and read 0 after it until
those units measure again. Access types: RW read and write,
RO read only, W write only (reads 0), W1C write 1 to clear, WS write 1 to
start (self-clearing, reads 0).

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 10 8 48

   * - Addr
     - Name
     - Bits
     - Reset
     - Access
     - Meaning
   * - 0x00
     - ``ID``
     - 15:0
     - see Meaning
     - RO
     - bits 15:8 0x4D, bits 7:4 the number of FFE lanes, bits 3:0 the
       revision, from tie cells: 0x4D13 in the chip and 0x4D23 in the
       two-lane derivative (revision 3); release 1.2 reads 0x4D12 and
       0x4D22, releases 1.0 and 1.1 0x4D11 and 0x4D21
   * - 0x01
     - ``CTRL``
     - 0
     - 1
     - RW
     - ``DP_RESET``: holds the datapath in reset while 1
   * -
     -
     - 1
     - 0
     - WS
     - ``RESTART_A``: returns channel A's sequencer to initialization; no
       effect while ``ENABLE_A`` is 0
   * -
     -
     - 2
     - 0
     - WS
     - ``RESTART_B``: the same for channel B
   * -
     -
     - 4
     - 0
     - RW
     - ``ENABLE_A``: channel A's sequencer runs while 1
   * -
     -
     - 5
     - 0
     - RW
     - ``ENABLE_B``: the same for channel B
   * - 0x02
     - ``STATUS``
     - 0
     - 0
     - RO
     - ``LOCK_A``: channel A locked (as ``sym_a_lock``)
   * -
     -
     - 1
     - 0
     - RO
     - ``LOCK_B``: channel B locked
   * -
     -
     - 2
     - 0
     - RO
     - ``TAP_BUSY``: a tap access is pending
   * -
     -
     - 3
     - 1
     - RO
     - ``DP_IN_RESET``: the datapath is in reset
   * -
     -
     - 4
     - 0
     - RO
     - ``SAMPLE_OVERFLOW``: the sample FIFO has dropped a sample since the
       last datapath reset (``sts_fifo_overflow``)
   * - 0x03
     - ``STICKY``
     - 0
     - 0
     - W1C
     - ``TAP_REFUSED``: a tap access was refused
   * -
     -
     - 1
     - 0
     - W1C
     - ``OVERFLOW_A``: channel A's output FIFO dropped a word
   * -
     -
     - 2
     - 0
     - W1C
     - ``OVERFLOW_B``: channel B's output FIFO dropped a word
   * -
     -
     - 3
     - 0
     - W1C
     - ``SAMPLE_OVERFLOW``: ``STATUS.SAMPLE_OVERFLOW`` rose
   * - 0x04
     - ``IRQ_STATUS``
     - 0
     - 0
     - W1C
     - ``LOCK_GAINED_A``: channel A's sequencer entered LOCKED
   * -
     -
     - 1
     - 0
     - W1C
     - ``LOCK_LOST_A``: channel A's sequencer left LOCKED
   * -
     -
     - 2
     - 0
     - W1C
     - ``TIMEOUT_A``: channel A's sequencer timed out and restarted
   * -
     -
     - 4, 5, 6
     - 0
     - W1C
     - ``LOCK_GAINED_B``, ``LOCK_LOST_B``, ``TIMEOUT_B``
   * -
     -
     - 8
     - 0
     - W1C
     - ``TAP_REFUSED``: set together with the sticky bit
   * -
     -
     - 9, 10, 11
     - 0
     - W1C
     - ``OVERFLOW_A``, ``OVERFLOW_B``, ``SAMPLE_OVERFLOW``: set together with
       the sticky bits
   * - 0x05
     - ``IRQ_MASK``
     - as 0x04
     - 0
     - RW
     - 1 lets the cause of the same bit in ``IRQ_STATUS`` drive ``irq``
   * - 0x06
     - ``TAP_SEL``
     - 2:0
     - 0
     - RW
     - ``LANE``: 0 to FFE_LANES-1 the FFE lanes, FFE_LANES to FFE_LANES+2 the
       DFE lanes 0 to 2
   * -
     -
     - 4
     - 0
     - RW
     - ``CHAN``: 0 channel A, 1 channel B
   * -
     -
     - 11:8
     - 0
     - RW
     - ``INDEX``: tap 0 to 11; advances by one after every tap access, and
       an access at ``INDEX`` 11 to 15 leaves it at 0
   * - 0x07
     - ``TAP_CMD``
     - 0
     - 0
     - WS
     - ``READ``: reads the selected tap into ``TAP_RDATA_I`` and
       ``TAP_RDATA_Q``
   * - 0x08
     - ``TAP_WDATA_I``
     - 15:0
     - 0
     - RW
     - I part of the tap to write (bits 31:16 of the SRAM word)
   * - 0x09
     - ``TAP_WDATA_Q``
     - 15:0
     - 0
     - RW
     - Q part of the tap to write; a write here writes the selected tap with
       ``TAP_WDATA_I`` and this value
   * - 0x0A
     - ``TAP_RDATA_I``
     - 15:0
     - 0
     - RO
     - I part of the last tap read (0 when it was refused)
   * - 0x0B
     - ``TAP_RDATA_Q``
     - 15:0
     - 0
     - RO
     - Q part of the last tap read (0 when it was refused)
   * - 0x0C
     - ``LOCK_WINDOW``
     - 3:0
     - 10
     - RW
     - window of the lock detectors, 2^N symbols of each channel; values
       below 4 act as 4
   * - 0x0D
     - ``LOCK_LEVEL``
     - 15:0
     - 0x0A00
     - RW
     - mean error magnitude under which a channel in decision-directed mode
       may lock
   * - 0x0E
     - ``UNLOCK_LEVEL``
     - 15:0
     - 0x0D00
     - RW
     - mean error magnitude over which a locked channel loses lock
   * - 0x0F
     - ``DD_LEVEL``
     - 15:0
     - 0x0C00
     - RW
     - mean error magnitude under which blind acquisition goes
       decision-directed
   * - 0x10
     - ``TIMEOUT_TIMING``
     - 15:0
     - 0x0100
     - RW
     - time allowed for timing lock, in units of 1024 clk_core cycles; 0 for
       none
   * - 0x11
     - ``TIMEOUT_BLIND``
     - 15:0
     - 0x1000
     - RW
     - time allowed for blind acquisition, the same units
   * - 0x12
     - ``TIMEOUT_DD``
     - 15:0
     - 0x0400
     - RW
     - time allowed from decision-directed mode to lock, the same units
   * - 0x18
     - ``AGC_CTRL``
     - 9:0
     - 210
     - RW
     - ``cfg_agc_target``: target power of both AGC loops
   * -
     -
     - 15
     - 1
     - RW
     - ``cfg_agc_enable``
   * - 0x19
     - ``TIMING_GAIN``
     - 3:0
     - 4
     - RW
     - ``cfg_timing_kp``: proportional gain of the timing loops as a right
       shift, one place more once a channel leaves TIMING
   * -
     -
     - 11:8
     - 10
     - RW
     - ``cfg_timing_ki``: integral gain as a right shift
   * - 0x1A
     - ``EQ_STEP``
     - 3:0
     - 10
     - RW
     - ``cfg_mu_ffe``: FFE step as a right shift of the rounded update term
   * -
     -
     - 11:8
     - 10
     - RW
     - ``cfg_mu_dfe``: DFE step as a right shift of 64 times the rounded
       update term
   * - 0x1B
     - ``CARRIER_GAIN``
     - 3:0
     - 6
     - RW
     - ``cfg_carrier_kp``: proportional gain of the carrier loops as a right
       shift
   * -
     -
     - 11:8
     - 12
     - RW
     - ``cfg_carrier_ki``: integral gain as a right shift

Channel registers
~~~~~~~~~~~~~~~~~

Channel A's registers start at 0x20 and channel B's at 0x30, in the same
order. The table gives channel A's addresses.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 10 8 48

   * - Addr
     - Name
     - Bits
     - Reset
     - Access
     - Meaning
   * - 0x20
     - ``CH_CTRL``
     - 0
     - 0
     - RW
     - ``FREEZE``: adaptation frozen and the sequencer's timeout count
       paused; the count goes on from where it stood when ``FREEZE`` clears
   * -
     -
     - 1
     - 0
     - RW
     - ``DD_START``: after timing lock go straight to decision-directed
       mode, skipping blind acquisition, to run from taps that the host
       loaded. The channel leaves TIMING for DD once its timing loop has
       handed the rate offset to its integrator, as a blind one leaves it for
       BLIND (front-end chapter, Timing loop)
   * -
     -
     - 2
     - 0
     - RW
     - ``QAM256``: 256-QAM when 1, 64-QAM when 0 (``cfg_qam256_x``)
   * - 0x21
     - ``CH_STATUS``
     - 2:0
     - 0
     - RO
     - ``STATE``: sequencer state, 0 OFF, 1 INIT, 2 TIMING, 3 BLIND, 4 DD,
       5 LOCKED
   * -
     -
     - 4
     - 0
     - RO
     - ``LOCK``: as ``sym_x_lock``
   * -
     -
     - 5
     - 0
     - RO
     - ``TIMING_LOCK``: ``sts_timing_lock_x``
   * -
     -
     - 6
     - 0
     - RO
     - ``CARRIER_LOCK``: ``sts_carrier_lock_x``
   * -
     -
     - 7
     - 0
     - RO
     - ``TCM_SYNC``: ``sts_tcm_sync_x``
   * - 0x22
     - ``ERR_MEAN``
     - 15:0
     - 0
     - RO
     - mean error magnitude over the last complete lock window, at most
       0xFFFE
   * - 0x23
     - ``AGC_POWER``
     - 9:0
     - 0
     - RO
     - ``sts_agc_power_x``, measured input power
   * - 0x24
     - ``NCO_FREQ_LO``
     - 15:0
     - 0xADC8
     - RW
     - ``cfg_nco_freq_x`` bits 15:0, mixer frequency as a fraction of 2^32
       of the ADC rate (reset value 16 MHz)
   * - 0x25
     - ``NCO_FREQ_HI``
     - 15:0
     - 0x3BCB
     - RW
     - ``cfg_nco_freq_x`` bits 31:16
   * - 0x26
     - ``TIMING_RATE_LO``
     - 15:0
     - 0x3A83
     - RW
     - ``cfg_timing_rate_x`` bits 15:0, the interpolator's nominal step
       in unsigned 2.22 (reset value for 5.360537 Msym/s), 34.25 MHz / 4
       over the symbol rate, for symbol rates from 5.00 to 5.60 Msym/s
       (0x6D999A down to 0x61DB6E)
   * - 0x27
     - ``TIMING_RATE_HI``
     - 7:0
     - 0x66
     - RW
     - ``cfg_timing_rate_x`` bits 23:16

The error magnitude of a symbol is ``|e_I| + |e_Q|`` of its slicer error in
the decision frame, each part saturated to plus or minus 32767 (so at most
65534, 0xFFFE), where one level unit U is 4096. An equalizer that has not
converged gives errors spread over plus or minus U in each dimension, a mean
of about 4096, so the default levels lie between that and the 1900 or so of a
locked 256-QAM channel at 30 dB.

The fields of the unit settings follow the units' own chapters
(:doc:`frontend`, :doc:`equalizer`, :doc:`decoder`), which give their formats.
Every setting is a level that the unit reads all the time, so it is to be
changed only while the datapath is in reset or the channel is restarted
afterwards.

Tap access
~~~~~~~~~~

The host reads and writes equalizer taps through ``TAP_SEL`` and the data
registers. A write to ``TAP_WDATA_Q`` writes the word ``{TAP_WDATA_I,
TAP_WDATA_Q}`` to tap ``INDEX`` of lane ``LANE`` for channel ``CHAN``, and a
write of 1 to ``TAP_CMD.READ`` reads that tap into ``TAP_RDATA_I`` and
``TAP_RDATA_Q``. Either advances ``INDEX`` when it ends, so a lane is written
in one frame::

    write frame at 0x06: TAP_SEL = {LANE, CHAN, INDEX 0}
    write frame at 0x08: I0, Q0, I1, Q1, ..., I11, Q11     (24 words)

and read tap by tap, with the read started by a write and its result taken by
a read frame::

    write frame at 0x06: TAP_SEL = {LANE, CHAN, INDEX 0}, TAP_CMD = 1
    read frame at 0x0A:  TAP_RDATA_I, TAP_RDATA_Q
    write frame at 0x07: TAP_CMD = 1
    read frame at 0x0A:  ...

A tap access is served in the write-back cycle of that tap within its own
channel's slot time, whether or not the channel's slots run, so it never meets
the lane's own accesses or the other channel's write-backs. It is refused at
once when the channel is adapting (sequencer state BLIND, DD or LOCKED with
``FREEZE`` low), when the datapath is in reset, and when ``LANE`` is over
FFE_LANES+2 or ``INDEX`` over 11. A refused access writes nothing,
a refused read leaves 0 in both read data registers, and either sets
``TAP_REFUSED`` in ``STICKY`` and ``IRQ_STATUS``. ``INDEX`` advances after a
refused access too, so a stream stays aligned and the host repeats it whole.

An access takes at most 30 clk_core cycles, or 71 when it meets a channel's
initial tap writes. While it is pending (``STATUS.TAP_BUSY``), the core holds
every further SPI access, read or write, until it ends. The SPI timing leaves
room for this, so the host never waits for it: a read that follows a tap
access returns the new data.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - SPI tap access and the lane's own traffic
     - Served in the write-back cycle of that word in its own channel's slot
       time. A channel that is adapting refuses it (above), so the SRAM's two
       ports never address one word in one cycle.
   * - SPI tap access and the sequencer's initial taps
     - One at a time. The initial writes of a channel (state INIT) start only
       when no access is pending and take at most 41 cycles, and an access
       that arrives meanwhile waits for their end. Of two channels that
       enter INIT together, the second's writes end at most 77 cycles after
       the entry, or 125 when an access comes in between. An access served in
       INIT before they start is overwritten by them, and a read frame that
       starts within 600 ns of an access that had to wait may read its first
       word as zero. The host therefore waits for state TIMING or later
       before it loads taps.
   * - SPI tap access and a channel that starts adapting
     - An access accepted while the channel was frozen is still served in
       its cycle, and that symbol's update of that one tap is lost.
   * - SPI tap access and the datapath reset
     - An access started while ``DP_RESET`` is 1 is refused at once. A
       ``CTRL`` write that sets ``DP_RESET`` waits behind a pending access
       (above), so the reset never cuts an access short.
   * - Register write and the datapath reset
     - Accepted and kept. The registers are outside the datapath reset.
   * - Register write and a channel restart
     - Accepted. ``RESTART_x`` acts once, in the cycle after the write.
   * - SPI frame cut short
     - The word in progress is dropped. Completed words are written. A read
       frame cut short changes nothing.
   * - ``rst_n`` in mid-frame
     - The SPI port and every register return to reset. The port ignores
       ``spi_sclk`` until ``spi_csn`` has been high.
   * - W1C write and a new event on the same bit
     - The event wins: a bit that is set in the cycle of the clearing write
       stays set.
   * - Output FIFO full
     - Each channel's FIFO holds 8 words. A word that arrives while it is full
       is dropped, and ``OVERFLOW_x`` is set. The words already held are sent.
   * - Output FIFO empty
     - ``sym_x_valid`` is low for that ``fwd_clk`` period, and ``sym_x_data``
       holds the last word.
   * - Datapath reset and a word stream
     - The reset may take hold on any core edge. The pins change only on the
       next rising edge of ``fwd_clk``, so every word that the host samples
       is whole. From that edge ``sym_x_valid`` and ``sym_x_lock`` are low and
       ``sym_x_data`` holds the last word.
   * - ``rst_n`` and a word stream
     - ``rst_n`` may fall at any time and clears the pins at once (Resets).
       The last high phase of ``fwd_clk`` can then be as short as one
       ``clk`` period (7.3 ns), and a word sampled after the fall of
       ``rst_n`` is void.
   * - Survivor write and traceback read
     - Never of the same word: a trace reads the 52 words up to the newest
       written one, and the writes during a trace go to the words after it,
       at least 204 words away from any read (see :doc:`decoder`). Reads and
       writes of different words in one cycle are both served.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Reset
     - What it does
     - Minimum length
   * - ``rst_n`` low
     - Clears everything: the registers, the SPI port, the datapath and the
       word outputs at once, and the dividers, whose ``fwd_clk`` and ADC
       clock end their phase on the next ``clk`` edge and stay low.
       ``CTRL.DP_RESET`` comes back as 1, so the datapath stays in reset
       until the host clears it.
     - 16 clk_core cycles
   * - ``spi_csn`` high
     - Clears the SPI port's bit counter, shift registers and the frame's
       address. The write hold register and everything in clk_core keep their
       state.
     - one ``spi_sclk`` period (50 ns)
   * - ``CTRL.DP_RESET`` = 1
     - Clears every clk_core register outside the register file, the SPI port
       and the dividers: front end, equalizer, decoder, sequencers, lock
       detectors and output FIFOs. The word outputs follow on the next rising
       edge of ``fwd_clk`` (Where requests meet), which keeps running. Tap
       accesses are refused.
     - 16 clk_core cycles (any SPI write sequence is longer)
   * - ``CTRL.RESTART_x`` = 1
     - Returns channel x's sequencer to INIT, which clears the channel's loop
       state and writes its initial taps again.
     - one register write

In test mode (``test_mode`` high) every asynchronous clear comes straight from
``rst_n``, ``spi_csn`` and ``DP_RESET`` have no effect on the clears, and the
SPI port is clocked from ``clk``. ``test_mode`` may change only while ``rst_n``
is low, after at least one ``clk`` cycle with ``scan_en`` low, when the
divided clocks have stopped. Functional use after test mode begins with
``rst_n``.

Start-up
--------

A host brings a channel up as follows, here for the sustained workload, which
runs from converged taps:

1. Hold ``rst_n`` low for 16 cycles of ``clk`` and release it. The datapath is
   in reset.
2. Write the unit settings (0x18 to 0x1B, and 0x22 to 0x27 for each channel).
3. Write ``CH_CTRL`` with ``FREEZE`` and ``DD_START`` set for each channel.
4. Write ``CTRL`` = 0x0030: datapath running, both channels enabled.
5. Poll ``CH_STATUS`` until ``STATE`` is 2 (TIMING) or more.
6. Load each lane's taps (48 taps a channel, 60 in the two-lane derivative)
   as above.
7. Write ``CH_CTRL`` with ``DD_START`` alone. The channel goes
   decision-directed once its timing loop has locked and handed the rate
   offset to its integrator (``timing_ready_x``), and locks on trellis sync.

For blind acquisition leave ``CH_CTRL`` at 0 in step 3 and skip steps 5 to 7.
