Malayaite-DEMOD design plan
===========================

Malayaite-DEMOD is a dual-channel J.83 Annex B 64/256-QAM cable demodulator with
trellis decoder, built as a full chip in IHP SG13G2. Two tuners drive an on-die
ADC pair, and the chip hands trellis-decoded 7-bit words per channel to a host
SoC, which does the Reed-Solomon decoding. One pipeline at clk_core (137 MHz,
7.30 ns) serves both channels, interleaved by sample.

This document is the specification. The unit chapters hold the detail:
:doc:`frontend` (capture to the sample FIFO), :doc:`equalizer`,
:doc:`decoder` (carrier loop, slicer and trellis decoder) and :doc:`control`.
Ports and registers are in :doc:`interface`, the ADC macro's views in
:doc:`adc`, and the timing constraints of both modes in :doc:`constraints`.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Top module
     - Contents
   * - demod_chip
     - ``demod_chip``
     - Pad ring, ADC macro ``demod_adc``, ``demod_core`` with every unit,
       three DFE tap SRAMs and two survivor SRAMs
   * - demod_chip_2l
     - ``demod_chip_2l``
     - The two-lane derivative: the same chip with ``FFE_LANES`` = 2, seven
       SRAMs in all
   * - ffe_lane
     - ``ffe_lane``
     - One feed-forward equalizer lane with its own tap SRAM, hardened once
       and placed ``FFE_LANES`` times (``u_ffe0``, ``g_lane1.u_ffe1``)

``FFE_LANES`` is a parameter of ``demod_core`` with the value 1, set from the
first cell count (see Size below). The chip instantiates ``demod_core`` with
no parameter override. Lanes are chained, so a second or third lane adds one
instance (``u_ffe1``, ``u_ffe2``) and one SRAM each.

The derivative is built from the same RTL files with the define
``DEMOD_CHIP_2L``, which its design file sets. The define names the top
``demod_chip_2l`` and gives ``demod_core`` two lanes, so every view of the
derivative carries its own top-cell name and can't be mixed up with the
one-lane chip's. Everything else that differs between the two chips follows
from ``FFE_LANES`` and leaves the one-lane netlist as it was.

Size
----

The plan estimated about 4,500 cells for one lane and 23,000 to 25,000 for
the rest, 32,000 to 34,000 in all with two lanes. The first synthesis of every
unit, in kit cells at the slow corner before scan, clock tree and repair, gave
about 6,000 cells a lane and 54,000 for the rest. One lane came nearest the
planned 32,000 cells (about 60,000, against 66,000 with two and 72,000 with
three), so ``FFE_LANES`` is 1. The decoder and the equalizer were then cut
without change of function (the decoder from 19,660 to 9,428 cells, the
equalizer outside the lane from 18,601 to 17,017), which left the lane count
where it was: with one lane the chip is now about 55,300 cells, with two it
would be about 61,400. The carrier loop's closed-eye acquisition and the
quieter timing loop added about 1,150 cells later.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (synthesis of the unit)
   * - ffe_lane (one, with its SRAM)
     - 6,079
   * - Front end and timing recovery
     - 13,847
   * - Equalizer outside the lane (three DFE lanes, sum, control, FIFO)
     - 17,017
   * - Carrier loop, slicer and trellis decoder
     - 10,199
   * - Control, SPI, output, wrappers and pads
     - about 7,700
   * - demod_chip without the lane (synthesis of the chip)
     - 49,264
   * - Both levels together
     - 55,342

The planned size of the chip is corrected to about 55,000 cells. The unit
figures come from each unit's own synthesis and the last two rows from the
flow's synthesis of each level (run ``make demod_chip-synth ffe_lane-synth`` at commit 2debcfc).

With one lane the feed-forward equalizer spans 12 half-symbol taps: the main
tap (tap 8) has 8 taps of precursor, about 4 symbols, and 3 of postcursor
before the DFE takes over at one symbol.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
     - Use
   * - clk_core
     - pad ``clk``
     - 7.30 ns
     - func
     - every functional register of the core and the lanes
   * - clk_adc
     - ``clk_div``, gated after the divider flop
     - 14.60 ns
     - func
     - ADC sample clock, held low in test mode
   * - clk_fwd
     - ``clk_div``, on the output port ``fwd_clk``
     - 29.20 ns
     - func
     - forwarded output clock, held low in test mode
   * - clk_spi
     - pad ``spi_sclk``
     - 50.0 ns
     - func
     - SPI shift registers, asynchronous to clk_core
   * - clk_scan
     - pad ``clk``
     - 40.0 ns
     - shift
     - every scan flop; the SPI domain through a test-mode clock mux

The dividers (``clk_div``) are cleared by ``rst_n`` only, and they keep running
through a datapath reset and a channel restart. The divider state is a 2-bit
counter ``phase`` that counts every clk_core cycle. ``clk_adc`` is high while
``phase[0]`` is 0 and rises on the core edge that sets ``phase[0]`` to 0.
``fwd_clk`` rises on the core edge that sets ``phase`` to 0. Every enable
that belongs to the ADC clock (capture) or to ``fwd_clk`` (output launch) is
decoded from ``phase`` and never from a register that a datapath reset
clears, and the output port registers, which ``fwd_clk`` launches, are
cleared by ``rst_n`` alone.

``rst_n`` clears ``phase`` at once, but the flops of ``clk_adc`` and
``fwd_clk`` take it as data and stop low on the next core edge. Every phase
of either clock therefore ends on a core edge, and every phase of
``clk_adc`` lasts at least one core period (7.30 ns) against the ADC's
minimum pulse width of 5.0 ns, reset or not.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Scope
     - Minimum length
   * - ``rst_n`` pad, low
     - everything: dividers, registers, SPI domain, datapath
     - 16 clk_core cycles
   * - ``spi_csn`` high
     - SPI bit counter and shift register only
     - one spi_sclk period (50 ns)
   * - datapath reset bit
     - every clk_core register outside the register file, the SPI
       domain and the dividers
     - held by the host for at least 16 clk_core cycles
   * - channel restart bit
     - that channel's sequencer, loops and taps (re-initialized)
     - a single register write (self-clearing)

``rst_n`` is asserted asynchronously and released through ``reset_sync`` in
clk_core. In test mode every asynchronous clear comes straight from the
``rst_n`` pad, and ``spi_csn`` and the datapath reset bit are masked.

Data formats
------------

All samples are two's complement. The ADC code is 10-bit offset binary.

.. list-table::
   :header-rows: 1

   * - Point
     - Rate per channel
     - Format
   * - ADC code
     - 68.5 MS/s
     - 10-bit offset binary, both channels on the same ADC clock edge
   * - after ``nco_mixer``
     - 68.5 MS/s complex
     - I and Q, 12-bit signed
   * - after ``halfband``
     - 34.25 MS/s complex
     - I and Q, 12-bit signed
   * - after ``farrow_interp``
     - 4 samples per symbol
     - I and Q, 12-bit signed
   * - after ``rrc_filter`` (sample FIFO)
     - 2 samples per symbol
     - I and Q, 12-bit signed, symbol level unit 64 (a 256-QAM outer level
       of 15 units is 960)
   * - equalizer tap
     - one SRAM word
     - I in bits 31:16, Q in bits 15:0, 16-bit signed, 1.0 is 16384
   * - equalizer sum
     - one per symbol
     - I and Q, 18-bit signed, decision frame, level unit ``U`` = 4096
   * - decision value
     - one per symbol
     - I and Q, 5-bit signed, odd values -15 to 15 for 256-QAM, and
       -14, -10, ..., 14 for 64-QAM (the 64-QAM level spacing is 2U)

Equalizer
---------

The equalizer runs symbol slots of 12 cycles that alternate between the
channels in a free-running 24-cycle frame: channel A at frame cycles 0 to 11,
channel B at 12 to 23. In a slot each FFE lane handles tap k in frame cycle
``12c + k``, and each DFE lane its slot position k in frame cycle
``12c + k + 2``, taking the taps downwards from index 9 (9, 8, ..., 0, 11, 10)
so that tap 1 falls on position 9. Tap (c, k) sits at SRAM address
``16c + k``. The frame runs even
when a channel has no symbol ready. A slot whose channel has no symbol in the
sample FIFO, or whose channel is not running, is idle.

FFE tap ``j = 12 * lane + k`` multiplies ``x[2n - j]`` in slot ``n``, where
even sample indices are the on-time samples of the timing loop. Each slot
shifts in two samples of its channel (the mid sample, then the on-time
sample). Each FFE lane holds 14 samples per channel and passes its 12th sample
on to the next lane. After reset and after a channel restart the centre tap
(tap 8 of the last lane, lane 0 with one lane) is 1.0 and every other tap
is 0.

The equalizer sum of symbol n is ``z = rot(F, -phi) + D``, where ``F`` is the
sum of the FFE lanes, ``phi`` the carrier phase of the channel and ``D`` the
DFE sum. ``F`` is the sum of tap times sample, shifted right by 8. ``D`` is
the sum of DFE tap ``b_j`` times decision value ``v[n - j]`` for j = 1 to 36,
shifted right by 2. The DFE lanes hold 37 decisions per channel.

Sign-error LMS with the error ``e[n-1] = z[n-1] - U * v[n-1]`` of the previous
symbol of the same channel::

    c_j <- sat16(c_j - round(sgn(e_ffe) * conj(x[2n - 2 - j]) / 2^mu_ffe))
    b_j <- sat16(b_j - round(64 * sgn(e) * conj(v[n - 1 - j]) / 2^mu_dfe))

Here ``sgn`` of a complex number is ``sgn(re) + i sgn(im)`` with values +1 and
-1, and ``e_ffe = rot(e, +phi)``. ``round`` takes the real and the imaginary
part each to the nearest integer, halves away from zero (2.5 to 3, -2.5 to
-3). Both steps are right shifts, and the factor 64 gives a decision the
weight of a sample (level unit 64), so ``mu_ffe`` and ``mu_dfe`` have the same
meaning. In blind mode only symbols whose decision is an outer corner of the
constellation update the taps. In frozen mode no tap is written back.

Decision-feedback loop
----------------------

The limit is 10 cycles from the registered equalizer sum to the tap-1
correction of the same channel's next symbol. With a slot whose first tap
read is in cycle 0, the lanes' partial sums leave in cycle 17 (two cycles of
SRAM read, update, two multiply stages and the accumulate), and the equalizer
sum is registered at the end of cycle 19, so ``eq_valid`` is high in cycle
20. The decoder delivers the tentative decision of that symbol, and the
slicer and carrier loop its error signs, at most 5 cycles after ``eq_valid``
(cycle 25, the next slot's cycle 1). DFE lane 0 forms the tap-1 product in
the next slot's cycles 2 and 3, with the multiplier that tap 1's own slot
position leaves free, so that the correction lands in cycle 28, 8 cycles
after the sum. An assertion in ``eq_sum`` measures this gap in every
simulation.

Unit interfaces
---------------

Every signal below is in clk_core, registered at its source, and active high.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - ``adc_capture``
     - ``nco_mixer``, ``agc``
     - ``cap_valid``, ``cap_chan`` (0 = A), ``cap_code[9:0]`` (signed)
   * - ``rrc_filter`` / ``timing_loop``
     - ``sample_fifo``
     - ``tr_valid``, ``tr_chan``, ``tr_ontime``, ``tr_i[11:0]``,
       ``tr_q[11:0]``
   * - ``eq_sum``
     - ``slicer``, ``carrier_loop``
     - ``eq_valid``, ``eq_chan``, ``eq_i[17:0]``, ``eq_q[17:0]``, one pulse per
       active slot
   * - ``carrier_loop``
     - ``eq_sum``
     - ``phase_a[15:0]``, ``phase_b[15:0]`` (full circle is 2^16)
   * - ``slicer`` / ``viterbi``
     - DFE lanes, ``eq_ctrl``
     - ``dec_valid``, ``dec_chan``, ``dec_new_i[4:0]``, ``dec_new_q[4:0]``,
       ``dec_fix_i[15][4:0]``, ``dec_fix_q[15][4:0]`` (corrected values of the
       15 symbols before, entry 0 the newest), at most 5 cycles after
       ``eq_valid``
   * - ``slicer`` / ``carrier_loop``
     - lanes
     - ``err_valid``, ``err_chan``, ``err_sign_i``, ``err_sign_q`` (1 when
       negative, decision frame), ``err_ffe_sign_i``, ``err_ffe_sign_q``
       (rotated back), ``err_corner``, at most 5 cycles after ``eq_valid``
   * - ``word_packer``
     - ``sym_out``
     - ``word_a_valid``, ``word_a[6:0]``, ``word_b_valid``, ``word_b[6:0]``
   * - ``acq_seq``
     - ``carrier_loop``
     - ``seq_adapt_a[1:0]``, ``seq_adapt_b[1:0]``, as to ``eq_ctrl``; in blind
       mode the fourth-power detector steers the carrier loop until carrier
       lock, and then only corner decisions do
   * - ``regfile``
     - every unit
     - ``cfg_*`` levels, held stable while the unit runs
   * - units
     - ``regfile``, ``lock_detect``
     - ``sts_*`` levels and pulses

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Use
   * - FFE taps
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - FFE_LANES
     - one per ffe_lane, port A reads, port B writes back and serves SPI
   * - DFE taps
     - same
     - 3
     - one per dfe_lane, as the FFE taps
   * - Survivors
     - same
     - 2
     - one per channel, port B writes a trellis step, port A reads for
       traceback

Every macro sits behind ``sram_2p_256x32``, which registers both ports' read
data right at the macro, ties A_DLY and B_DLY high and the BIST inputs
inactive, and asserts that both ports never address the same word in one
cycle.

Floorplan
---------

The die is 2,400.00 x 2,604.42 um. From each die edge inwards there are 70 um
to the seal ring's inner edge, a 70 um bond pad, a 180 um pad cell and 40 um
for the core ring and its gap, so the pad frame takes 360 um at the sides and
362.88 um at the top and bottom (the core starts on a whole row). The core is
1,680 um wide: two columns of 760 um, one SRAM with its halos each, and a
channel between them.

The core's height was sized from the netlist of the RTL freeze (commit
0c7b8ac) so that the free core, the core less the ADC with its 40 um keep-out
and the lane and SRAMs with their 20 um halos, is 53% used once scan, the
clock tree and repair are in. The arithmetic is below. The floorplan scripts
hold the result as fixed numbers (760.32 x 502.74 um for the lane), so that
an ECO netlist cannot move the die or the rows. The freeze gave the chip 495
rows. The repairs since added cells, and the chip has two rows more (497),
which the outline goal leaves room for.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells after synthesis
     - 810,146 um2
   * - Scan flops over plain ones
     - 126,079 um2
   * - Growth from the tree and repair, measured at this chip
     - 8%, so 1,011,123 um2
   * - Free core needed at 53%
     - 1,907,779 um2
   * - Blocked by the ADC with its keep-out, the lane and five SRAMs with
       their halos
     - about 1,234,900 um2
   * - Core height (495 rows of 3.78 um, with the lane at 133 rows)
     - 1,871.10 um
   * - Core height now (497 rows)
     - 1,878.66 um
   * - Utilization of the free core, measured
     - 52.9% routed (1,018,668 um2 of cells in 1,925,747 um2, make
       utilization), 52.6% after the clock tree (make
       check-chip-floorplan), revision C's sixth run

Placement repair gives each of the SRAMs' 1,285 tied pins (BIST port,
masks, delay pins, unused address and data bits) a tie cell of its own, about
9,300 um2. On the one-lane chip up to eight neighbouring pins of one SRAM
that take the same level, within 20 um along its edge, share one tie cell,
which takes 1,022 tie cells out. Without the sharing revision C's
netlist filled 53.6% of the free core on these rows, over the band.

The ADC sits in the core's southwest corner with its digital pins on its
north and east edges, and the capture flops sit at the keep-out's edge. Rows
end 8 um beyond the 40 um keep-out, so that no cell pin falls into a routing
cell that the keep-out's wiring blockage cuts, and the ADC's digital supply
pins take the core's TopMetal2 straps across the keep-out. The strip counts as
free core in the table above, since cells are barred from it only for
routing's sake. The
lane is placed above the ADC band, mirrored so that its pins face the
decision core, and the east half of that band, which a second lane would
take, holds front-end logic. The DFE tap SRAMs and survivor SRAM A stand back
to back above the decision core with their pins facing it, and survivor SRAM
B sits at the north edge. The output flops and the fwd_clk flop sit together
in the southeast corner beside the east pads. The scan chains hold 2,472,
2,473, 2,472 and 2,473 flops in revision C, the lane's segment of 1,155
counted, and none
starts or ends in the SPI port's domain.

Two-lane derivative
-------------------

The derivative keeps the one-lane chip's core width, pad frame, bands and
macro rules, and grows the core by the rows that the second lane and its
extra top-level cells need. Its height comes from its own netlist by the
arithmetic above, with the same 8% for the tree and repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells after synthesis
     - 818,445 um2 (50,460 cells with the macros and pads, 1,196 more than
       the one-lane chip)
   * - Scan flops over plain ones
     - 126,094 um2 (8,687 flops)
   * - Growth from the tree and repair, 8%
     - 1,020,102 um2
   * - Free core needed at 53%
     - 1,924,721 um2
   * - Blocked by the ADC with its keep-out, two lanes and five SRAMs with
       their halos
     - 1,658,381 um2
   * - Core height (565 rows of 3.78 um)
     - 2,135.70 um
   * - Die
     - 2,400.00 x 2,861.46 um, 6,867,504 um2
   * - Utilization of the free core, measured
     - 52.8% after the clock tree, 53.1% routed (1,023,871 um2 of cells in
       1,929,595 um2), layout of commit 1495e39

The timing integrator's release at carrier lock (Equalizer chapter,
Two-lane derivative) then took cells out of the derivative's netlist, and
565 rows gave 52.4% after the clock tree. The core was cut to 562 rows
(2,124.36 um) by the same arithmetic, which makes the die 2,400.00 x
2,850.12 um (6,840,288 um2) and gives 52.9% after the tree and 53.1% routed
(1,910,544 um2 of free core). On the layout of release 1.1, with the ECO stage's
delay cell in, ``make utilization CHIP=demod_chip_2l`` measures 53.0%: 1,014,876
um2 of standard cells in 1,915,012 um2 of free core, where its keep-outs'
overlap of 4,468 um2 counts once.

Revision C's netlist (the clause's trellis code, the interpolator step limit)
filled 54.0% of the free core on 562 rows, and four more rows (566) took it
into the band. The netlist of the timing loop's averaged hand-over fills
53.3% of the free core on 565 rows (2,135.70 um, make utilization), which
make the die 2,400.00 x 2,861.46 um (6,867,504 um2, under the goal of
7,050,000 um2). Tied SRAM pins share tie cells as on the one-lane chip (up
to eight within 20 um). The routed figures are in the README and run record
``revision-c-6``.

The second lane takes the east half of the lane band, flush with the core's
east edge. Each lane has its sample, clock, reset and scan pins in one field
at the east end of its pin edge, in its own frame. Lane 0 is mirrored (MX) as
in the one-lane chip, so its field lies beside the channel between the
columns. Lane 1 is turned half round (R180), which keeps its pin edge facing
band C and brings its field to its west end, across the 160 um channel from
lane 0's, so that lane 0's outgoing samples reach lane 1 over the shortest
run. The SRAM inside lane 1 is then turned R180 as well, with its pins still
facing the lane's logic. In the one-lane chip the east half of the band held
the timing loop and the sample FIFO. In the derivative the timing loop moves
into the channel between the lanes and the sample FIFO into band C, while
the halfband, interpolator and matched filter stay beside the ADC.

The pads keep their sides and order, spread over the taller east and west
sides. The scan chains are balanced through both lanes' segments, at
2,761, 2,762, 2,761 and 2,762 flops in revision C with each lane's 1,155
counted.


Revisions
---------

Revision B (release 1.2, commit ``7c947b6``) was made as an ECO on each
released routed layout. It added the lock confirmation, the revision field
from tie cells and spare groups (:doc:`spares`). Revision C is a new run of
the flow on all three levels from the sources, which now hold revision B's
RTL and constraints, with these repairs: the trellis code of ITU-T J.83
Annex B, clause B.5.5 (:doc:`decoder`, The code), the interpolator step
kept at 1.5 or more and the symbol-rate range set to 5.00 to 5.60 Msym/s,
where the timing loop meets its figures, the timing integrator
loaded with the settled rate offset before the sequencer leaves TIMING, and
a half-symbol label flip off the detector's unstable point, for every start
on both chips (:doc:`frontend`, Timing loop), output ports that change only on the edge
that raises ``fwd_clk`` through a datapath reset, and divided clocks that
end their phases on core edges at ``rst_n`` (Clocks). In blind mode the
carrier loop keeps its fourth-power detector until carrier lock
(:doc:`decoder`, Carrier loop). The ID register reads revision 3. A new run places no spare groups, so revision C has none.
:doc:`design_review` (Revision C) gives the cases.

Lock is granted only at the end of a lock window that ends while the trellis
sync's confirmed flag is high, which the first long window at the same group
phase sets. Before each lock this costs at most one long window and one lock
window, 321 + 2^LOCK_WINDOW symbols: 1,345 symbols at the reset values,
251 us at 5.36 Msym/s and 269 us at 5.00 Msym/s. The DD timeout at reset,
0x400 x 1,024 cycles of 7.30 ns (7.65 ms), covers it 28 times over at the
lowest rate.
