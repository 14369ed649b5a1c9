.. Written by make doc-spares from the revision-B layouts; do not edit.

Spare map
=========

The spare groups of each revision-B level, from its routed DEF. A group's place is the lower left of
its cells, and its spread the largest distance between them, both in um.

Lane
~~~~

7 groups of 14 cells, 98 cells in all.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - ``sg13g2_a21o_1``
     - 7
   * - ``sg13g2_dfrbpq_1``
     - 7
   * - ``sg13g2_inv_1``
     - 14
   * - ``sg13g2_mux2_1``
     - 7
   * - ``sg13g2_nand2_1``
     - 14
   * - ``sg13g2_nor2_1``
     - 14
   * - ``sg13g2_tiehi``
     - 7
   * - ``sg13g2_tielo``
     - 21
   * - ``sg13g2_xor2_1``
     - 7

.. list-table::
   :header-rows: 1

   * - Group
     - x (um)
     - y (um)
     - Spread (um)
   * - ``spare_0``
     - 94.6
     - 98.3
     - 22.7
   * - ``spare_1``
     - 306.2
     - 98.3
     - 18.9
   * - ``spare_2``
     - 505.9
     - 102.1
     - 26.4
   * - ``spare_3``
     - 97.9
     - 306.2
     - 18.9
   * - ``spare_4``
     - 307.7
     - 317.5
     - 13.9
   * - ``spare_5``
     - 516.5
     - 310.0
     - 11.3
   * - ``spare_6``
     - 724.8
     - 310.0
     - 11.3

One-lane chip
~~~~~~~~~~~~~

28 groups of 14 cells, 392 cells in all.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - ``sg13g2_a21o_1``
     - 28
   * - ``sg13g2_dfrbpq_1``
     - 28
   * - ``sg13g2_inv_1``
     - 56
   * - ``sg13g2_mux2_1``
     - 28
   * - ``sg13g2_nand2_1``
     - 56
   * - ``sg13g2_nor2_1``
     - 56
   * - ``sg13g2_tiehi``
     - 28
   * - ``sg13g2_tielo``
     - 84
   * - ``sg13g2_xor2_1``
     - 28

.. list-table::
   :header-rows: 1

   * - Group
     - x (um)
     - y (um)
     - Spread (um)
   * - ``spare_0``
     - 867.4
     - 529.2
     - 18.9
   * - ``spare_1``
     - 1213.9
     - 529.2
     - 15.8
   * - ``spare_2``
     - 1561.4
     - 529.2
     - 15.4
   * - ``spare_3``
     - 1213.9
     - 873.2
     - 15.4
   * - ``spare_4``
     - 1561.9
     - 877.0
     - 13.4
   * - ``spare_5``
     - 1893.1
     - 877.0
     - 29.8
   * - ``spare_6``
     - 1216.3
     - 1220.9
     - 15.8
   * - ``spare_7``
     - 1561.4
     - 1217.2
     - 15.1
   * - ``spare_8``
     - 1907.0
     - 1220.9
     - 14.9
   * - ``spare_9``
     - 1214.4
     - 1568.7
     - 18.2
   * - ``spare_10``
     - 866.9
     - 1912.7
     - 18.7
   * - ``spare_11``
     - 1215.8
     - 1912.7
     - 11.3
   * - ``spare_12``
     - 1548.0
     - 1912.7
     - 41.8
   * - ``spare_13``
     - 1906.1
     - 1912.7
     - 18.7
   * - ``spare_14``
     - 1258.6
     - 1024.4
     - 22.1
   * - ``spare_15``
     - 1471.2
     - 1020.6
     - 23.5
   * - ``spare_16``
     - 1695.4
     - 1028.2
     - 11.3
   * - ``spare_17``
     - 1259.5
     - 1239.8
     - 18.9
   * - ``spare_18``
     - 1693.4
     - 1247.4
     - 14.4
   * - ``spare_19``
     - 1041.1
     - 1451.5
     - 26.5
   * - ``spare_20``
     - 1262.9
     - 1455.3
     - 18.9
   * - ``spare_21``
     - 1477.4
     - 1459.1
     - 14.9
   * - ``spare_22``
     - 1695.4
     - 1455.3
     - 15.1
   * - ``spare_23``
     - 1266.7
     - 979.0
     - 15.8
   * - ``spare_24``
     - 1266.7
     - 1202.0
     - 23.5
   * - ``spare_25``
     - 1496.2
     - 1209.6
     - 14.9
   * - ``spare_26``
     - 1038.7
     - 1428.8
     - 22.7
   * - ``spare_27``
     - 1496.2
     - 1432.6
     - 15.1

Two-lane derivative
~~~~~~~~~~~~~~~~~~~

45 groups of 14 cells, 630 cells in all.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - ``sg13g2_a21o_1``
     - 45
   * - ``sg13g2_dfrbpq_1``
     - 45
   * - ``sg13g2_inv_1``
     - 90
   * - ``sg13g2_mux2_1``
     - 45
   * - ``sg13g2_nand2_1``
     - 90
   * - ``sg13g2_nor2_1``
     - 90
   * - ``sg13g2_tiehi``
     - 45
   * - ``sg13g2_tielo``
     - 135
   * - ``sg13g2_xor2_1``
     - 45

.. list-table::
   :header-rows: 1

   * - Group
     - x (um)
     - y (um)
     - Spread (um)
   * - ``spare_0``
     - 956.2
     - 476.3
     - 18.2
   * - ``spare_1``
     - 1447.2
     - 476.3
     - 15.1
   * - ``spare_2``
     - 1933.0
     - 476.3
     - 19.7
   * - ``spare_3``
     - 1204.3
     - 722.0
     - 15.1
   * - ``spare_4``
     - 1687.2
     - 718.2
     - 27.4
   * - ``spare_5``
     - 1932.0
     - 722.0
     - 17.3
   * - ``spare_6``
     - 1203.4
     - 1202.0
     - 23.5
   * - ``spare_7``
     - 719.5
     - 1451.5
     - 11.3
   * - ``spare_8``
     - 1201.4
     - 1447.7
     - 22.1
   * - ``spare_9``
     - 1692.0
     - 1451.5
     - 12.5
   * - ``spare_10``
     - 469.9
     - 1685.9
     - 23.0
   * - ``spare_11``
     - 711.8
     - 1685.9
     - 29.3
   * - ``spare_12``
     - 1200.5
     - 1689.7
     - 22.7
   * - ``spare_13``
     - 1688.6
     - 1693.4
     - 19.2
   * - ``spare_14``
     - 1193.3
     - 1939.1
     - 23.0
   * - ``spare_15``
     - 721.4
     - 2181.1
     - 11.5
   * - ``spare_16``
     - 956.6
     - 2177.3
     - 23.0
   * - ``spare_17``
     - 1448.6
     - 2181.1
     - 15.1
   * - ``spare_18``
     - 1928.6
     - 2181.1
     - 18.7
   * - ``spare_19``
     - 1448.6
     - 2426.8
     - 11.3
   * - ``spare_20``
     - 1936.3
     - 2430.5
     - 12.5
   * - ``spare_21``
     - 1139.0
     - 1398.6
     - 26.5
   * - ``spare_22``
     - 1372.3
     - 1402.4
     - 11.3
   * - ``spare_23``
     - 1595.0
     - 1394.8
     - 26.5
   * - ``spare_24``
     - 1823.5
     - 1402.4
     - 14.4
   * - ``spare_25``
     - 2025.1
     - 1398.6
     - 18.9
   * - ``spare_26``
     - 1143.4
     - 1629.2
     - 15.1
   * - ``spare_27``
     - 1363.2
     - 1621.6
     - 28.3
   * - ``spare_28``
     - 1594.6
     - 1633.0
     - 11.3
   * - ``spare_29``
     - 1823.5
     - 1621.6
     - 22.7
   * - ``spare_30``
     - 2025.1
     - 1625.4
     - 18.9
   * - ``spare_31``
     - 1141.4
     - 1852.2
     - 18.2
   * - ``spare_32``
     - 1143.8
     - 2079.0
     - 20.2
   * - ``spare_33``
     - 1368.0
     - 2079.0
     - 17.3
   * - ``spare_34``
     - 1595.0
     - 2079.0
     - 18.9
   * - ``spare_35``
     - 1813.9
     - 2079.0
     - 24.5
   * - ``spare_36``
     - 2027.0
     - 2082.8
     - 15.1
   * - ``spare_37``
     - 1109.8
     - 1375.9
     - 16.8
   * - ``spare_38``
     - 1333.0
     - 1375.9
     - 16.8
   * - ``spare_39``
     - 1562.4
     - 1375.9
     - 15.1
   * - ``spare_40``
     - 1786.6
     - 1379.7
     - 13.9
   * - ``spare_41``
     - 1109.3
     - 1602.7
     - 15.1
   * - ``spare_42``
     - 1333.9
     - 1602.7
     - 16.3
   * - ``spare_43``
     - 1562.4
     - 1602.7
     - 15.1
   * - ``spare_44``
     - 1780.8
     - 1595.2
     - 22.7

