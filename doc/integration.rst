Integration notes
=================

Malayaite-DEMOD is a 2.40 x 2.60 mm die in IHP SG13G2 with a ring of 72 pads,
one for each pin of its 72-pin QFN. It takes two tuners' IF signals into its
on-die ADC pair, talks to the host over SPI, and hands each channel's decoded
7-bit words to the host on a forwarded clock. These notes are for placing the
chip in its package and on its board. The ports and registers are specified in
:doc:`interface`, and the ADC macro's figures in :doc:`adc`. The chip is not
signed off yet (see Open items).

Supplies
--------

The core and the pad ring have their own supplies, and each of them has pads
on every side. The ADC's analog supply has its own two pairs of analog pads
beside the southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 12 20 30 38

   * - Supply
     - Voltage
     - Pads
     - Load
   * - VDD, VSS
     - 1.2 V (1.08 to 1.32 V)
     - 8 + 8, two of each on every side
     - standard cells, SRAMs, the lane and the ADC's digital side (1.0 mA,
       estimate)
   * - IOVDD, IOVSS
     - 3.3 V (3.0 to 3.6 V)
     - 4 + 4, one of each on every side
     - pad drivers and receivers
   * - AVDD, AVSS
     - 1.2 V
     - ``avdd[0]``, ``avss[0]`` west, ``avdd[1]``, ``avss[1]`` south
     - the ADC's analog side, 18 mA

The voltage ranges are the corners at which timing is closed. The chip draws
118.0 mW at the typical corner on the bench's sustained workload (sign-off's
power figure for both levels, run at commit 2debcfc). We have no split of
that figure between VDD and IOVDD, and no estimate of the pads' switching
power at 10 pF.

AVDD and AVSS pass through ``sg13g2_IOPadAnalog`` pads, which are not joined
to the pad ring's supply buses. Inside the chip each of the four is one
20 um wide wire from its pad to the ADC and reaches nothing else, which
``make analog-nets`` shows on the routed layout. On the board they must stay
apart from VDD and VSS up to the ADC's own decoupling, which the mixed-signal
team specifies.

Power-up and reset
------------------

We have no supply order from the kit's pad library and have not simulated
one. Hold ``rst_n`` low while the supplies ramp and keep it low
until ``clk`` has run for at least 16 cycles. The reset is asserted
asynchronously, but its release passes through a synchronizer in clk_core,
so a reset without a running clock does not end cleanly. AVDD and the
references must have settled before the host clears the datapath reset,
because the ADC's samples are used from then on.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n`` low
     - everything, and ``CTRL.DP_RESET`` comes back as 1
     - 16 ``clk`` cycles (117 ns)
   * - ``spi_csn`` high
     - the SPI frame in progress
     - 50 ns between frames
   * - ``CTRL.DP_RESET`` = 1
     - the datapath, not the registers or the SPI port
     - 16 ``clk`` cycles (any SPI write sequence is longer)
   * - ``CTRL.RESTART_A`` or ``RESTART_B`` = 1
     - one channel's sequencer, loops and taps
     - one register write

An SPI frame whose ``spi_csn`` falls up to 2 ``clk`` cycles after ``rst_n``
rises is ignored whole, and one that falls 3 or more cycles after it is
taken. :doc:`interface` (Resets) gives
what each reset does in full.

Clock input
-----------

``clk`` enters on the north side through an ``sg13g2_IOPadIn`` pad and runs at
137 MHz (7.30 ns) in functional mode and at 25 MHz in scan shift. Timing is
closed for a 50% duty cycle, a 1.0 ns edge at the pad and a setup
uncertainty of 0.22 ns, which has to cover the oscillator's jitter. The chip
divides it by two for the ADC and by four for ``fwd_clk`` (34.25 MHz). Both
divided clocks start after ``rst_n`` is released and keep running through a
datapath reset.

SPI
---

The SPI port is a mode 0 slave at up to 20 MHz, asynchronous to ``clk``. Its
frames, bit timing and register map are in :doc:`interface` (SPI and
Registers). The timing is closed for 20 ns of input and output delay on the
board at 20 MHz.

Bringing both channels up
-------------------------

The bench brings both channels from reset to decoding as below, from taps
that the host has kept from an earlier lock (run ``workload`` of
``tb/demod_tb.sv``). The values are those of that run: both channels at
256-QAM and 5.45 Msym/s, channel A's mixer at 16 MHz. Each step is one SPI
write frame unless it says otherwise. Every setting is written while the
datapath is still in reset, as :doc:`interface` requires.

.. list-table::
   :header-rows: 1
   :widths: 6 22 30 42

   * - Step
     - Register (address)
     - Value
     - Note
   * - 1
     - none
     - none
     - ``rst_n`` low for 20 ``clk`` cycles, then at least 10 cycles before
       the first frame
   * - 2
     - ``TIMING_GAIN`` (0x19), ``EQ_STEP`` (0x1A), ``CARRIER_GAIN`` (0x1B),
       ``LOCK_WINDOW`` (0x0C)
     - 0x0A04, 0x0A0A, 0x0A05, 6
     - the unit settings that differ from their reset values, one frame each
   * - 3
     - ``NCO_FREQ_LO`` to ``TIMING_RATE_HI`` (0x24 to 0x27)
     - 0xADC8, 0x3BCB, 0x8CEB, 0x0064
     - one frame of four words for channel A
   * - 4
     - the same for channel B (0x34 to 0x37)
     - 0x7F11, 0x3ADC, 0x8CEB, 0x0064
     - one frame of four words
   * - 5
     - ``CH_CTRL`` (0x20, 0x30)
     - 0x0007 each
     - ``FREEZE``, ``DD_START`` and ``QAM256`` (0x0003 for 64-QAM)
   * - 6
     - ``CTRL`` (0x01)
     - 0x0030
     - datapath out of reset, both sequencers enabled
   * - 7
     - ``CH_STATUS`` (0x21, 0x31), read
     - until ``STATE`` is 2 or more
     - timing recovery runs, the bench reads every 200 ``clk`` cycles
   * - 8
     - ``TAP_SEL`` (0x06), then ``TAP_WDATA_I`` (0x08)
     - ``LANE`` + 16 ``CHAN``, then 24 words I0, Q0 to I11, Q11
     - two frames for each of the four lanes (FFE lane 0, DFE lanes 0 to 2
       as ``LANE`` 1 to 3) of each channel, 16 frames in all
   * - 9
     - ``CH_CTRL`` (0x20, 0x30)
     - 0x0006 each
     - ``FREEZE`` released: each channel goes decision-directed once its
       timing loop has locked and handed the rate offset to the integrator,
       and locks on trellis sync

A locked channel raises ``sym_x_lock`` and reads ``STATE`` 5, and its words
leave with ``sym_x_valid``. Without stored taps the host skips steps 7 to 9,
writes ``CH_CTRL`` as 0x0004 (``QAM256`` alone) in step 5, and waits for the
lock interrupt: the bench's ``blind`` run sets ``IRQ_MASK`` (0x05) to 0x0011
first and clears each ``LOCK_GAINED`` bit by writing it back to
``IRQ_STATUS`` (0x04).

Board loads
-----------

Every output is timed into 10 pF on the board, the most that the requirements
allow. Inputs are timed with a 1.0 ns edge at the pad.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Pins
     - Pad cell
     - What holds at 10 pF
   * - ``fwd_clk``, ``sym_a_*``, ``sym_b_*``
     - IOPadOut30mA
     - words, valid and lock change within 2.5 ns of the rising edge of
       ``fwd_clk`` at the pins, and the host samples them on its falling
       edge
   * - ``agc_a``, ``agc_b``
     - IOPadOut30mA
     - a sigma-delta bit per ADC sample (68.5 MHz) for an RC filter on the
       board, settled within 1.5 core periods
   * - ``spi_miso``
     - IOPadOut16mA
     - valid 20 ns before the host's next rising edge at 20 MHz
   * - ``irq``
     - IOPadOut16mA
     - a level, settled within 1.5 core periods
   * - ``scan_out[3:0]``
     - IOPadOut16mA
     - see Test mode and scan
   * - every other digital pin
     - IOPadIn
     - inputs
   * - ten analog pins
     - IOPadAnalog
     - as the mixed-signal team specifies for the ADC

The words' window holds at the chip's pins. To keep the half period
(14.6 ns) of margin at the host, ``fwd_clk`` and the words must see equal
trace lengths and equal loads, because a lighter load on ``fwd_clk`` moves its
edge against the words. The bond pad centres in the pad list give the
starting points of the traces. ``fwd_clk`` sits in the southeast corner
with channel A's words on the east side and channel B's on the south side.

Test mode and scan
------------------

With ``test_mode`` high every asynchronous clear comes straight from
``rst_n``, ``spi_csn`` and ``CTRL.DP_RESET`` no longer clear anything, the
SPI port runs on ``clk``, and the ADC clock and ``fwd_clk`` stay low. Every
flop of both levels sits in one of four scan chains, from ``scan_in[i]`` to
``scan_out[i]`` on the west side:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
   * - 0
     - 2,472
   * - 1
     - 2,473, the lane's segment of 1,155 included
   * - 2
     - 2,472
   * - 3
     - 2,473

The layout stitches the chains by location, so the chain that holds the
lane's segment can change between layouts. The lengths are those of the
routed chip's placement report (``scan_chain_flops``), and ``scan_out[i]``
repeats ``scan_in[i]`` as many ``clk`` cycles later as its chain has flops,
not inverted.

For shift the tester holds ``test_mode``, ``scan_en`` and ``rst_n`` high and
runs ``clk`` at 25 MHz (40 ns). ``rst_n`` low in test mode would clear every
chain. The shift constraints let the tester change ``scan_in`` from 0.1 ns
to 16 ns after each rising edge of ``clk`` and strobe ``scan_out`` in the last
16 ns before the next one, and sign-off met them at every corner. The SPI
inputs reach only scan data pins that ``scan_en`` leaves unused, so their
level does not matter. ``make scan-shift`` flushes every chain in this way on
the routed netlist with ``spi_csn`` high and random data on ``spi_sclk`` and
``spi_mosi``. On this layout (commit afcff1f) it passed every chain with
512 bits and the lane's segment on its own.

Capture (``scan_en`` low with ``test_mode`` high) has no constraints and no
patterns yet, so only the shift path is verified.

Two-lane derivative
-------------------

The derivative is the same chip with a second FFE lane, which adds
precursor span to each channel's equalizer. Both lanes are the one hardened
``ffe_lane``: ``u_core.u_ffe0`` sits in the west column mirrored (MX), and
``u_core.g_lane1.u_ffe1`` in the east column turned R180, so that both pin
edges face the logic between them. The derivative has the same 72 pins, pad
cells, pad sides and pad order as the one-lane chip. Its die is 253.26 um
taller, so the pads of the north side and most of the east and west side's
pads sit at other positions, which its own pad list gives (below). Everything
else in these notes holds for both chips.

Each chip has its own top-cell name, and every view of a chip carries that
name alone: the GDS top cell, the LEF macro, the Liberty cell (in libraries
named after the cell and corner), the Verilog module and the SPEF design.
``make handoff`` checks each of these names, so the two chips' views cannot
be mixed without a failure. Both GDS files take the lane in as the one cell
``ffe_lane``.

.. list-table::
   :header-rows: 1
   :widths: 18 30 16 36

   * - Top cell
     - Chip
     - FFE lanes
     - Die
   * - ``demod_chip``
     - release 1.0
     - 1
     - 2,400.00 x 2,604.42 um
   * - ``demod_chip_2l``
     - the two-lane derivative
     - 2
     - 2,400.00 x 2,861.46 um

The derivative's scan chains hold 2,761, 2,762, 2,761 and 2,762 flops. Chain 0
holds the segment of the east lane and chain 1 that of the west lane, 1,155
flops each, and the tester shifts them as above. ``make scan-shift
CHIP=demod_chip_2l`` flushed every chain and measured both segments on the
routed netlist of revision C.

Revisions
---------

Revision C is a new layout of both chips and of the lane from the sources,
which hold revision B's lock confirmation and revision field and these
repairs: the trellis code of ITU-T J.83 Annex B, clause B.5.5, the
interpolator step and the timing loop over the symbol-rate range, now 5.00
to 5.60 Msym/s, the timing integrator's release on both chips, the output
ports at a datapath reset and the divided clocks at ``rst_n``, and the
carrier loop's fourth-power detector kept in blind mode until carrier lock
(:doc:`plan`, Revisions). Pins, pad order, outlines and
top-cell names are those of release 1.1. The ID register and the hand-off
manifest tell the revisions apart.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Release
     - ``demod_chip``
     - ``demod_chip_2l``
     - Change
   * - 1.0
     - ID 0x4D11
     - (not released)
     -
   * - 1.1
     - ID 0x4D11
     - ID 0x4D21
     - two-lane derivative
   * - 1.2 (revision B)
     - ID 0x4D12
     - ID 0x4D22
     - lock confirmation, revision field, spare cells (an ECO)
   * - revision C
     - ID 0x4D13
     - ID 0x4D23
     - the clause's trellis code, four repairs and the blind carrier
       loop, a new layout without spare cells

A channel's lock comes at most one long window of the trellis sync and one
lock window after the sync is found, which :doc:`interface` gives in full,
so a false trellis sync cannot raise lock. Each bit of the revision field
takes its value from a tie-high or a tie-low cell of its own, both placed
beside the bit's first load, so a later metal-only change can set any
revision. Release 1.2's levels hold spare groups for such a change
(:doc:`spares`). Revision C's new layout has none.

Hand-off views
--------------

``make handoff`` writes every view of both chips and of the lane under
``build/handoff``, one folder a level, and a manifest with each file's size
and sha256 sum, the commit and the revision. Each folder and file is named
after its top cell. A chip's folder holds the files below (``demod_chip``
shown). The two chips share their constraints, so the files under ``sdc``
are the same in both folders.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - View
   * - ``demod_chip.gds``
     - layout with seal ring and fill, the lane and the ADC's abstract in it
   * - ``demod_chip.lef``
     - abstract, every port's pin on its bond pad
   * - ``demod_chip.v``
     - routed netlist, the lane and the ADC as boxes
   * - ``demod_chip_slow.spef``, ``_typical``, ``_fast``
     - parasitics of each corner
   * - ``demod_chip_slow.lib``, ``_typical``, ``_fast``
     - timing model of each corner, each written in a timer session of its own
   * - ``sdc/func.sdc``, ``sdc/shift.sdc``
     - constraints of each mode, with the files that they source
   * - ``pads.rst``
     - pad list
   * - ``interface_timing.rst``
     - interface timing at the slow and fast corners

The derivative's views lie in the folder ``demod_chip_2l``, the one-lane
chip's in ``demod_chip``, and the lane's GDS, LEF, netlist, Liberty and
parasitics, which both chips take, in ``ffe_lane``. ``make check-handoff``
holds the one-lane chip's slow and fast models to the timer at its ports,
and ``make check-handoff CHIP=demod_chip_2l`` the derivative's.

Open items
----------

These items bear on integration. The first six are open items of the
project with their runs, and the last two are not covered by any run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure
   * - ADC views
     - Every figure of the ADC's LEF and Liberty is our estimate until the
       mixed-signal team's views replace them, the digital supply current of
       1.0 mA and the pin places included (:doc:`adc`).
   * - Symbol-rate pull-in
     - The specification asks for +-200 ppm of symbol-rate error (the
       standard's 5 ppm and the clock's 100 ppm, doubled). Both edges lock
       within 0.15 ms in the front end's unit bench, and copies of the case
       locked out to +-1,000 ppm (``runs/demod_chip-timing-range-1.rst``).
       The loop's damping is 0.43, not 0.7. The host sets ``TIMING_RATE``
       to the channel's nominal symbol rate.
   * - Carrier acquisition margin
     - The bench passes with the carrier's wide frequency gain lasting three
       or four lock windows, so the margin is one window either way.
   * - Mutants
     - 27 of 30 mutants are caught by the chip's bench, which now holds
       every decoded word to the trellis reference. The survivors and their
       reasons are in ``runs/demod_chip-bench-3.rst``.
   * - Start state
     - In the two-state simulator, a random start that leaves the datapath
       clear low keeps the random values of flops on gated clocks through
       the reset, so lock times and words differ from a start of all zeros.
       The silicon clears them on the reset's level and needs no change.
       Every run still decodes the sent words.
   * - Size
     - The chip is 1.7 times its planned size (55,342 cells against about
       32,000), and its die of 2,400.00 x 2,604.42 um must fit the package.
   * - Supply sequencing and split
     - Not simulated. The power figure has no split between the supplies.
   * - Scan capture
     - No constraints and no patterns.

Pad list
--------

.. include:: pads.rst

Pad list of the two-lane derivative
-----------------------------------

.. include:: pads_2l.rst
