r02: first detailed route, scan chains in clock-tree order
==========================================================

The first run from synthesis into detailed routing on the frozen RTL and the fixed outline (core 177.12 x 88.56 um, die 185.76 x 92.88 um). It was built by ``make eco`` from commit 92c10da at eight threads. Synthesis and placement gave the same netlist and the same placed DEF, byte for byte, as run p04. Two runs beside it were stopped, and are recorded at the end.

What changed since c01
----------------------

- After the clock tree, flow/scripts/scan_restitch.tcl stitches the chains again in the order of the tree (doc/plan.rst, Scan).
- Leaves that hold port registers more than 35 ps after the mean arrival at SS are fed one buffer higher (PORT_ADVANCE_PS).
- The outline is fixed in flow/config.mk, and core_size.tcl only reports and checks it.
- The ECO variant holds the hand-off database, and sign-off reads it.

Clock tree
----------

From build/flow/reports/asap7/jubbah_itp/base/4_cts_clock_tree.rpt (placement parasitics, clock wires at M5's resistance) and 5_global_route_clock_tree.rpt (global routes):

.. code-block:: text

   after the tree
   clock  corner  sinks   min_ps  mean_ps   max_ps  skew_ps  port_ps port_bar macro_ps
   clk    slow     9770    322.3    344.3    392.6     70.2     41.8     58.8  308-359
   clk    fast     9770    185.5    200.3    227.9     42.4     21.0     58.8  175-205
   pclk   slow       51     66.0     67.2     74.0      7.9     -1.2    500.0        -
   pclk   fast       51     37.6     38.4     39.6      2.0     -0.8    500.0        -

   global routes
   clk    slow     9770    322.7    346.8    402.9     80.1     47.3     58.8  308-361
   clk    fast     9770    183.2    199.0    232.7     49.4     25.3     58.8  171-201
   pclk   slow       51     67.3     68.9     75.2      7.9      1.1    500.0        -
   pclk   fast       51     38.2     39.4     40.3      2.1      1.0    500.0        -

Three leaves moved up (FLW 309): ``clknet_leaf_124``, ``125`` and ``126`` of ``clk_regs``, whose port registers (``u_update.u0_target``, ``u_records.read_slice[8]``) lay 48.5 to 53.3 ps after the mean. The worst port register went from +53.3 ps (c01, same tree) to +41.8 ps after the tree and +47.3 ps on the global routes.

Scan chains and hold
--------------------

.. code-block:: text

   [INFO FLW-0931] scan chains in clock-tree order: lengths 1226 1227 1227 1227 1227 1227 1227 1227
   [INFO RSZ-0046] Found 610 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1207 hold buffers.

Against c01 on the same placed netlist, 9,824 failing endpoints and 8,761 hold buffers. The pclk run (47 flops) sits in chain 1 between ``scan_lockup_1_672`` and ``scan_lockup_1_721``. All eight chains shifted correctly (scripts/scan_shift.py) on the database of the same clock-tree stage built beside this run at four threads.

Timing before routing
---------------------

.. code-block:: text

   corner  setup_wns    setup_tns   hold_wns     hold_tns     (ps)
   after the tree, before repair
   slow        -23.1        -23.1      -84.3      -8986.0
   fast        283.1          0.0      -53.2      -7760.2
   after repair
   slow         13.7          0.0       13.9          0.0
   fast        268.8          0.0        4.7          0.0
   global routes
   slow         11.8          0.0       17.7          0.0
   fast        257.8          0.0        2.3          0.0

``signoff run --early`` on 5_1_grt.odb passed placement, sdc (21 of 21), constrained (19 of 19) and exceptions (3 of 3).

Global route
------------

.. image:: img/r02-grt-congestion.png

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              348058        139980           40.22%             0 /  0 /  0
   M3              494331        173397           35.08%             0 /  0 /  0
   M4              384281        116329           30.27%             0 /  0 /  0
   M5              393067         33709            8.58%             0 /  0 /  0
   M6              280963         58403           20.79%             0 /  0 /  0
   M7              299821           478            0.16%             0 /  0 /  0
   Total          2200521        522296           23.74%             0 /  0 /  0

No overflow, with 25% of every layer held back. The map is even over both logic bands.

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22211.     (first pass, 46:52 elapsed)
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    334      0    306      0     24      0      4      0
   EOL                  0    661      0    169      0    134      0     18      0      2      0      1
   Metal Spacing      148    414      0   1001      0   1548      0    345      0     32      0      2
   Recheck             20   2430      0   1629      0    386      0     71      0     16      0      0
   Rect Only            0    364      0    334      0   1447      0   1558      0     10      0      0
   Short                0   1769    110    486     19    583     31    133      6     64      0      0
   eolKeepOut           0   4140      0    613      0    740      0     86      0     12      0      3
   [INFO DRT-0199]   Number of violations = 6211.      (second pass, 58:02 elapsed)
   [INFO DRT-0199]   Number of violations = 5204.      (third pass, 40:55 elapsed)
   [INFO DRT-0199]   Number of violations = 2748.      (fourth pass, 37:21 elapsed)
   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     M6     M7
   CutSpcTbl            0      0      0     13      0      6      0      0      0
   EOL                  0     10      1      0      1      0      0      0      0
   Metal Spacing       12     15     82      0    195      0     30      7      1
   NS Metal             0      0      0      0      2      0      0      0      0
   Recheck              1     57     41      0      3      0      0      0      0
   Rect Only            0    165    153      0    747      0   1035     42      0
   Short                0     26     17      0      7      0      0      2      0
   eolKeepOut           0     56      8      0     13      0      0      0      0

The first two passes shared the machine with the runs below, so their times are longer than this design needs alone. After four passes, 2,142 of the 2,748 violations were rect-only, 1,782 of them on M4 and M5. Every other kind fell by more than 95% from the first pass, but the rect-only count on M4 and M5 stayed near 1,000 a layer from the second pass on (1,023 and 975 after the second, 938 and 1,050 after the third, 747 and 1,035 after the fourth). M4 to M7 are the clock layers, and the 204 trunk nets carried a rule of twice the width and spacing; a wide trunk meeting a via or a default-width branch of the same net leaves a shape that is not a rectangle, which ASAP7 forbids on these layers (LEF58_RECTONLY). Run r04 tested this. The run was stopped during its fifth pass, once r04's first pass had shown no rect-only violation, so r02 has no routed database.

Runs beside it
--------------

r04 is r02's clock-tree database routed with every net on the default rule (flow/scripts/global_route_setup.tcl takes the trunk rule off before global routing, commit b43ba09). Its global route had no overflow and timed at +15.8 ps setup at SS and +4.4 ps hold at FF. On the global routes its clk tree has a mean insertion delay of 361.1 ps at SS (skew 66.0 ps), 14 ps more than r02's because the trunks are narrower, and the worst port register lies 35.2 ps after the mean (58.8 allowed). Its first detailed pass took 18:15 and left 13,847 violations, none of them rect-only, against 22,211 in 46:52 for r02:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13847.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    145      0     41      0     19      0      3      0
   EOL                  0    653      0    136      0     76      0      1      0      1      0      0
   Metal Spacing      152    358      0    726      0    103      0     10      0      1      0      1
   Recheck             20   2419      0   1523      0    299      0     58      0     38      0      4
   Short                0   1627     89    370     11    120      7     17      8     65      4      0
   eolKeepOut           0   3930      0    450      0    353      0      6      0      3      0      0

r04 went on to a routed database without violations; its record is r04-first-routed-database.rst.

r01 routed the clock-tree database of c01 again, to learn the detailed router's behaviour early. It reached 16,458 violations at 40% of its second pass and was stopped to give r02 the cores, since its database (8,761 hold buffers, port register at +62.4 ps) was superseded.

r03 started from r02's clock-tree database with more capacity held back on the lower layers (60%, 45% and 30% on M2 to M4, 15% above). Its global route moved demand from M2 (139,980 to 83,798) to M5 and M6, without overflow, and timed at +21.6 ps setup (SS) and +5.0 ps hold (FF), with the worst port register at +51.5 ps. Its first detailed pass reached 80% with 11,835 violations, where r02 had 14,658, and was stopped there because it ran two passes behind r02 on a shared machine. The change is not in the hand-off, and is the first candidate for the next run.
