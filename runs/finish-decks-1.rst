Lane DRC and LVS by the kit's decks, and the chip's seal ring
=============================================================

The lane's GDS was judged twice. The kit's own DRC script (``run_drc.py
--mp=6 --density_thr=1``, main, extra and density rules) read the lane that
the flow built at 08:10 from commit cfe0c4b. Sign-off's decks (``signoff run
signoff/ffe_lane.toml --only drc,lvs -j 4``) read the lane rebuilt at 10:36
from commit bb7b2a2, which by then stood in ``build/ffe_lane/final.gds``.

Both runs found the lane clean. The kit's main and extra rules gave no
marker in 23.6 minutes (0.9 GB), and its density deck gave only the global
rules, which the lane alone cannot meet and which its limits do not ask for.
Sign-off passed drc (3 of 3 items, 332 s) and lvs (10 of 10 items, 201 s),
with the SRAM as the kit's black box::

    PASS  lvs          10 of 10 items passed, 201 s
    PASS  drc          3 of 3 items passed, 332 s
            note: density was not checked

.. list-table:: Lane density against the kit's global limits
   :header-rows: 1

   * - Rule
     - Lane alone
     - Limit
   * - AFil.g (Activ)
     - 34.9%
     - at least 35%
   * - M1.j
     - 30.3%
     - at least 35%
   * - M2.j, M3.j, M4.j
     - 17.6%, 19.6%, 18.0%
     - at least 35%
   * - M5.j
     - 13.0%
     - at least 35%
   * - TM1.c, TM2.c
     - 9.5%, 0%
     - at least 25%

The lane gets no fill in its own GDS. Its rows are full of filler cells,
which carry Activ, so its Activ is at the limit already, and its metal is
filled at the chip from the top cell, where the 800 um windows that cover it
are judged. Its cell then stays the GDS that its own sign-off judged.

The kit's seal ring for the 2,400.00 x 2,543.94 um die has its Passiv ring
25.0 to 29.2 um and its metal ring 32.2 to 36.4 um in from the die's edge.
The bond pads start 70 um in, so 33.6 um are left against the recommended
25 um (Pad.dR) and the die needs no change. The ring's PCell takes its width
along y, so ``sealring.py`` is given the die's height as width.

Not done in this run: the kit's LVS of the lane against its own netlist
(the SRAM's GDS holds empty bit cells, so it needs a black box there), the
chip's fill and its DRC by the main deck.
