p03: first placement at eight tagged tables
===========================================

The first run at the design's table count, with the RTL that finishes the hit in S2, chooses the source in S3 and selects the record read with replicated one-hot registers. The netlist had 35,846 cells and 9,815 flops.

.. image:: img/p03-place-t8.png

The core is 179.28 x 89.64 um and the die 187.92 x 93.96 um. The ten macros fit the row with gaps of 6.56 um between groups, and the floorplan check passed every item (utilization 56.22% at the floorplan). After placement scripts/check_targets.tcl read:

.. code-block:: text

   utilization          56.23% of 16071 um2                                    PASS
   SLVT share           0.00% (0 of 35819 cells)                               PASS
   standard cells       35819 (35819 placed), 3300 taps aside, 75% of estimate REPORT
   stage balance        S2 561.5, S3 642.6, S4 579.4 ps, spread 81.1 ps (est.) PASS
   register fanout      max 15 loads, 0 of 5718 over                           PASS

Worst setup slack by stage group, from the flow's place_stages report:

.. code-block:: text

   wns 18.4
   tns 0.0
   group      slack  startpoint                                  endpoint
   S1         452.9  s0_pc[35]                                   g_table[5].u_table.s1_collision
   S2         561.5  g_table[5] ... u_macro/rdata_out[23]        g_table[5].u_table.s2_parity_error
   S3         642.6  g_table[2].u_table.s2_hit                   u_select.s3_kind_target[38]
   S4         579.4  u_select.s3_source[0]                       u_select.s4_target[43]
   stall      263.2  fetch_stall                                 g_table[7] ... u_macro/ren_in
   history    342.0  hist_column_select[3] copy                  u_history.hist_dir_tag_fold[17]
   restore    654.6  u_update.u1_tag[0]                          hist_restore_select[6]

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - p02 (6 tables)
     - p03 (8 tables)
   * - WNS / TNS (ps)
     - -22.0 / -81.9
     - +18.4 / 0.0
   * - S2, S3, S4 slack (ps)
     - 758.8, 506.6, 415.9
     - 561.5, 642.6, 579.4
   * - Stage spread (ps)
     - 342.9
     - 81.1
   * - Placed cells
     - 33,449
     - 35,819

The worst path of the block is now the U1 update, ``u_update.u0_target[0]`` to ``u_update.u1_write_parity[7]`` at +18.4 ps: the target compare, the new-entry parity and the injection in one cycle. The one-hot record read removed the buffer tree in front of the record select (seven levels in p01).

The placed count is 75% of the estimate of 48,000 cells at the largest table count that the specification allows, so the estimate is not reached. Nothing is added to reach it.

Not checked here: hold, the clock tree and everything after placement. The stage balance and fanout figures are estimates from placement parasitics and ideal clocks.
