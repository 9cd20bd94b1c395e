k02: compact layout, clock tree and global route
=================================================

The clock tree and the global route of k01's placement, with 1.0's tree settings and hooks unchanged. Eight threads. The stage was run in a copy of k01's build folder (build/flow_compact_k02), so that the stage balance below could be tried on the same tree beside it.

Clock tree
----------

.. code-block:: text

   corner  setup_wns    setup_tns   hold_wns     hold_tns      (4_cts_slack.rpt)
   slow         16.2          0.0        8.9          0.0
   fast        266.4          0.0        4.1          0.0

Setup stayed met on the tree (+16.2 ps at SS, against 1.0's +36.4 ps), and hold repair put in 947 buffers for 455 endpoints (1.0: 1,273 for 722). scripts/check_targets.tcl on 4_cts.odb with placement parasitics:

.. code-block:: text

   stage balance        S2 493.9, S3 616.7, S4 464.2 ps, spread 152.5 ps (est.)    spread <= 100 ps           FAIL
   register fanout      max 16 loads (...hist_restore_select[6]$_DFF_P_), 0 of 5718 over <= 24 loads    PASS
   clock clk            slow insertion 287-367 ps, skew 80 ps; fast insertion 174-232 ps, skew 58 ps (9771 registers) (est.)

The stage balance misses the specification's 100 ps. 1.0's tree gave S2 575.0, S3 590.1 and S4 531.0 ps (59.1 ps), and its routed database 75.4 ps, so the spread grows by about 15 ps from the tree to the routed design, and this one would end near 170 ps. S3 is not the problem: its worst path is shorter than in 1.0. S2 (the read data through the parity tree into ``s2_parity_error``) and S4 (``u_select.s3_source`` through the select of the 46-bit target) lie 123 and 152 ps below it. Both have so much slack that no repair looks at them, and the placement left them with weak drivers. S4's worst path, for example, runs from ``s3_source[2]`` through an INVx1 with 11 loads (194 ps of slew) and a chain of three BUFx2 of 12, 16 and 20 loads:

.. code-block:: text

     4    3.674   51.279   74.261   74.261 v u_select.s3_source[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    11   15.366  194.154   97.749  172.010 ^ _47169_/Y (INVx1_ASAP7_75t_L)
    12   17.097  110.374   65.336  277.438 ^ place2783/Y (BUFx2_ASAP7_75t_L)
    16   18.514  118.744   90.482  367.921 ^ place2782/Y (BUFx2_ASAP7_75t_L)
    20   24.608  153.847  102.464  470.385 ^ place2781/Y (BUFx2_ASAP7_75t_L)
                 157.256   11.589  588.005 ^ u_select.s4_target[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

The fix is flow/compact/stage_balance.tcl, run after 1.0's tree steps (flow/compact/cts_finish.tcl). It measures the three stages, holds S2 and S4 by maximum delays to the slack of S3 less ``STAGE_BALANCE_SPREAD_PS`` (60 ps) for one setup repair, and removes the maximum delays again. Hold is then repaired where it misses only. Tried on this tree in a session of its own:

.. list-table:: Stage balance on k02's tree (ps, SS, placement parasitics)
   :header-rows: 1

   * - Stage
     - Before
     - After
   * - S2
     - 493.9
     - 567.5
   * - S3
     - 616.7
     - 616.7
   * - S4
     - 464.2
     - 566.9
   * - Spread
     - 152.5
     - 49.8

The repair resized 69 cells (15 upsized and 54 swapped to SLVT) and inserted none. Hold repair at the flow's margin of 5 ps then added 402 buffers, and at a margin of 0, where it only mends misses, 183. The second setting is the one kept. Setup elsewhere is unchanged, because only the held groups violated.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              292075        119757           41.00%             0 /  0 /  0
   M3              422359        167156           39.58%             0 /  0 /  0
   M4              328309        107234           32.66%             0 /  0 /  0
   M5              339919         45645           13.43%             0 /  0 /  0
   M6              246331         53002           21.52%             0 /  0 /  0
   M7              258885          1694            0.65%             0 /  0 /  0
   Total          1887878        494488           26.19%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 364422 um
   [INFO FLW-0402] setup slack 11.2 ps on the global routes

Global routing found no overflow on any layer. Against release 1.3's 1.0 route the routing resources are 14% smaller, the demand 2% smaller and the usage 26.2% against 22.9%, and the wire is 364,422 um against 367,878 um. The repair at global route added 3 buffers, resized 33 cells and put in 89 hold buffers, and left +11.2 ps of setup at SS and +5.0 ps of hold at FF (1.0: +15.4 and +5.0 ps).

.. image:: img/k02-grt-congestion.png

The congestion map (usage, not overflow) is heaviest just south of the band, below the second path pair, the base table and the chooser, and in a line along the north edge of the band. The channels run at about the usage of the rows around them. With no overflow anywhere, nothing calls for a change to the band, the halos or the routing settings, so the design goes on to detailed routing with the stage balance added (run k03).

The copy went on into detailed routing while k03's tree was built, to see how the router converges on these rows before the real run. It ended with no violation after 37 minutes (1.0 in release 1.3: 72 minutes, with the grade's build beside it):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14913.    (iteration 0; 1.0: 13821)
   [INFO DRT-0199]   Number of violations = 2475.     (iteration 1; 1.0: 2061)
   [INFO DRT-0199]   Number of violations = 0.        (last iteration)
   Elapsed time: 37:23.76[h:]min:sec. CPU time: user 15872.26 sys 257.74 (718%). Peak memory: 8162716KB.

The copy was not taken further. Its tree lacks the stage balance, so its timing figures do not carry over to k03.
