demod_chip_2l layout, first run
===============================

The two-lane derivative's first pass through every stage, at commit
1495e39, with ``make demod_chip_2l-final demod_chip_2l-gds`` on eight
threads. The outline comes from the derivative's own netlist by the plan's
arithmetic (plan, Two-lane derivative): 565 rows, a core of 1,680.00 x
2,135.70 um and a die of 2,400.00 x 2,861.46 um (6,867,504 um2, goal at most
7,050,000 um2).

.. image:: demod_chip_2l-place-1.png

Lane 0 sits in the west column mirrored (MX) as in the one-lane chip, and
lane 1 in the east column turned R180. Both pin edges face band C, and the
two fields of sample, clock, reset and scan pins lie on either side of the
160 um channel (lane 0's at x = 940 to 1,100 um, lane 1's at 1,300 to
1,460 um). The halfband, interpolator and matched filter stay in the ADC
band east of the ADC, the timing loop moved into the channel between the
lanes, and the sample FIFO into band C.

Scan chains
-----------

The first placement stitched the chains by location exactly as the one-lane
chip does, and came out at 2,370, 3,128, 2,749 and 2,750 flops: a lane of
1,155 flops fell where the first chain should end and went whole to the
second. The stitch now moves a lane that straddles a chain's end to the end
of its chain's flops when the chains would differ by more than 2% of a
share, which the one-lane chip never meets, so its chains are as before.

.. list-table::
   :header-rows: 1

   * - Run
     - Chains (flops, lanes counted)
   * - First placement
     - 2,370 / 3,128 / 2,749 / 2,750
   * - With the lanes moved to their chains' ends
     - 2,749 / 2,749 / 2,749 / 2,750

Figures of the stages
---------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Free core used
     - Setup worst (ns)
     - Hold worst (ns)
   * - Placement
     - 51.1%
     - +0.659
     - -0.397 (before repair)
   * - Clock tree and repair
     - 52.8%
     - +0.203
     - +0.043
   * - Routing (0 router violations)
     - 53.1%
     - +0.393
     - +0.061

These are the layout's own estimates. Sign-off's figures are in the
derivative's sign-off record.

The one-lane chip after the change
----------------------------------

Every change for the derivative either depends on the lane count or lives in
the derivative's own files. The stage scripts now take the level's setup,
so the one-lane chip's stages ran again from synthesis, and gave release
1.0's files to the byte (sha256, first 16 digits, against the clean clone of
e8081f8 in which release 1.0 was signed off):

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.0
     - After the change
   * - ``demod_chip/synth.v``
     - 77406238d9169944
     - 77406238d9169944
   * - ``demod_chip/final.v``
     - cf78cf5a4a38e101
     - cf78cf5a4a38e101
   * - ``demod_chip/final.def``
     - a11a8a4985db11c1
     - a11a8a4985db11c1
   * - ``demod_chip/final_filled.gds``
     - 7d86f4bd52828d8e
     - 7d86f4bd52828d8e
   * - ``ffe_lane/final.def``
     - 79a7f94799762330
     - 79a7f94799762330
   * - ``ffe_lane/final_filled.gds``
     - 18356a767bbe6fc5
     - 18356a767bbe6fc5

The layout repeats exactly only at a fixed thread count: a lane built on two
threads gave a different fill GDS. Every figure here is at eight.
