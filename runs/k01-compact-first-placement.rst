k01: compact layout, first floorplan and placement
===================================================

Version 1.4's first floorplan and placement, at the first cut of the plan: ECO 1's netlist (build/synth_eco1, 35,398 cells) in the fixed outline of 173.88 x 86.94 um, the macro row with channels of 12 um and strips of 8 um, the band snapped to y = 25.92 to 59.52 um, and 1.0's halos, grid, pins and flow settings. Eight threads.

Floorplan
---------

core_size.tcl and the floorplan check on 2_floorplan.odb:

.. code-block:: text

   standard cells                    35398       5369.8 um2
   scan twins of flops                9819        715.8 um2
   macros                               10       2809.0 um2
   core at 66%                                  13476.6 um2
   utilization of fixed core                      65.15 %
   macro row: 10 macros, 147.60 um fixed, 165.24 um core, gap 5.88 um
   PASS utilization            65.81% against 66% within 1 point
   PASS outline                die 173.88 x 86.94 um (15117.1 um2), core 165.24 x 82.62 um, aspect 2.000 and 2.000 against 2
   PASS macro orientation      4 of 4 pairs facing across 12 um with the left one MY;
   PASS macro band             y 25.92 to 59.52 um, -0.75 um from the core centre, 1 row(s)
   PASS M7 reach               straps on M7: 10 VDD, 10 VSS; farthest macro point 10.80 um (u_base.u_sram.u_macro to VSS), limit 10.8 um

At 66% core_size.tcl derives the fixed outline itself (165.24 x 82.62 um). The M7 pairs stand at x = 5.40 (edge pair), 9.72, 31.32, 52.92, 74.52, 96.12, 117.72, 139.32, 160.92 and 166.85 um (edge pair), so no macro point is farther than half a pitch from a strap of each supply. After the script changes of this run, 1.0's synthesized netlist, 2_1_floorplan.odb, 2_2_floorplan_macro.odb, 2_floorplan.odb and 2_floorplan.sdc were rebuilt byte-identical to release 1.3's.

Placement
---------

Global placement ran at a target density of 0.731 (0.745 after its timing-driven pass) and took 189 s, against 401 s for 1.0. The resizer added 7 buffers on 3 nets, and the whole place stage took 700 s. The chains were stitched at 1,227 to 1,228 flops, and every row of the floorplan check passed again on 3_place.def.

.. image:: img/k01-placed.png

``make LAYOUT=compact band-density`` on 3_place.odb, beside release 1.3's 1.0 placement (cells include taps):

.. list-table:: Density by region after placement
   :header-rows: 1

   * - Region
     - Row area (um2)
     - Cell area (um2)
     - Density
     - 1.0 density
   * - North of the band
     - 4,031.6
     - 2,566.7
     - 63.7%
     - 50.9%
   * - Channels
     - 1,063.1
     - 760.7
     - 71.6%
     - 57.6%
   * - Strips
     - 264.0
     - 184.1
     - 69.7%
     - 57.1%
   * - Gaps
     - 182.6
     - 129.5
     - 70.9%
     - 60.6%
   * - South of the band
     - 3,796.3
     - 2,537.2
     - 66.8%
     - 54.0%
   * - Total
     - 9,337.5
     - 6,178.2
     - 66.2%
     - 53.4%

The channels are the fullest region, 14 points above 1.0's, while the south band, which the plan feared for, sits three points above the north band and five below the channels. Moving the band north by a pitch would take 0.54 um of rows from the north band and give them to the south, which does not relieve the channels, so the band stays. The channels hold each pair's address drivers, compare, parity and write registers, and their load is judged at global route, where the read-data buses into them meet the M5 to M7 crossings of the band.

Timing at SS with placement parasitics and ideal clocks (place_stages.rpt):

.. code-block:: text

   wns 3.1
   tns 0.0
   S1         456.5  s0_pc[26]$_DFF_P_/QN           g_table[5].u_table.s1_collision$_DFF_P_/D
   S2         539.5  g_table[7].u_table.u_sram.u_macro/rdata_out[43]  g_table[7].u_table.s2_parity_error$_DFF_P_/D
   S3         686.3  g_table[2].u_table.s2_hit$_DFF_P_/QN  u_select.s3_kind_target[36]$_DFF_P_/D
   S4         504.5  u_select.s3_source[2]$_DFF_P_/QN  u_select.s4_target[15]$_DFF_P_/D
   stall      288.5  fetch_stall                     _59008_/ENA

Setup is met at placement (+3.1 ps against 1.0's +14.8 ps), so the design goes on to the clock tree and global route unchanged. The early sign-off run on 3_place.odb (``signoff run signoff/jubbah_itp_compact.toml --early``) and the lock and design checks of the configuration:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 15 s
   PASS  placement    2 of 2 items passed, 7 s

