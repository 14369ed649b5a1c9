ffe_lane sign-off, whole run
============================

The lane was rebuilt at 133 rows (760.32 x 502.74 um) from commit 10d9cdf
by ``make ffe_lane-final``, and ``signoff run signoff/ffe_lane.toml
--record`` judged it whole, DRC and LVS of its own GDS included. The
verdict was ``SIGNOFF PASS``, the first at either level::

    PASS  bench        8 of 8 items passed
    PASS  coverage     3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS ffe_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The record check was not applicable because this run wrote the figures into
``runs/signoff.csv``. The run before it failed only that check, on the
outline of 114 rows that the table still held.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run of record 1 (114 rows)
     - This run (133 rows)
   * - Die
     - 327,637 um2
     - 382,243 um2
   * - Cell area
     - 131,774 um2
     - 133,172 um2
   * - Utilization of the free rows (project script)
     - 66.8%
     - 52.9%
   * - Setup and hold slack
     - 0.718 and 0.060 ns
     - 0.720 and 0.061 ns
   * - Power on the bench workload
     - 15.5 mW
     - 15.5 mW
   * - Mutants caught
     - 28 of 30
     - 30 of 30 (20 of 20 in control)

Coverage is 100% of lines and branches. The kit's density rules were not
asked of the lane alone: its metal is filled, if at all, from the chip's top
cell, where the 800 um windows over it are judged.
