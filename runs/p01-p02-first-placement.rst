p01 and p02: first placements at six tagged tables
==================================================

Both runs took the synthesized netlist through the project's floorplan (2:1 core at 56% utilization, macro pairs facing across 14 um channels, pins by interface), the scan flop swap, global placement with timing, scan stitching, repair_design and detailed placement. p01 used the RTL as it stood at its first synthesis, p02 the completed RTL.

.. image:: img/p02-place-t6.png

p02 gave a core of 167.40 x 83.70 um (die 176.04 x 88.02 um), 55.97% utilization after placement, 33,449 standard cells plus 3,201 taps, and eight chains of 1,078 to 1,079 flops.

Worst setup slack by stage group in p02, from the flow's place_stages report:

.. code-block:: text

   group      slack  startpoint                              endpoint
   S1         479.1  s0_pc[2]                                g_table[5].u_table.s1_collision
   S2         758.8  u_chooser ... u_macro/rdata_out[12]     u_chooser.s2_entry[4]
   S3         506.6  g_table[5].u_table.s2_parity[0]          u_select.s3_kind_target[112]
   S4         415.9  u_select.s3_kind_hit[2]                  u_select.s4_target[42]
   stall      282.0  fetch_stall                             clock-gate ENA
   history    321.9  hist_read_select copy                   hist_dir_index_fold[10]
   restore    674.6  u_update.u1_tag[1]                      hist_restore_select[7]

The worst paths of the block were not in these groups. In p01 the record read in U1 missed by 56.6 ps:

.. code-block:: text

   u_update.u0_tag[1]/QN     124.2  (fanout into three buffers, 20 loads each)
   ... AND5, AND2 (7 loads), NAND3 ...
   u_update.u1_write_parity[5]/D  1174.6   required 1117.9   slack -56.6

In p02 the completed RTL compared the resolve target against every record's targets before the record select, which took that path to -22.0 ps (``u_update.u0_tag[0]`` to ``u_update.inject_armed``), followed by ``res_valid`` to ``u_records.report_ready`` at -18.3 ps (640 ps of input delay, then the ready logic loaded from the pins as the interface requires).

Diagnosis. The prediction pipeline itself is not the problem: every stage has more than 400 ps left at placement. The misses are in the update path, where the select of the record read fans out to several hundred record bits and the injection and parity logic follow it in the same cycle. The stages after the macro read are out of balance: S2 has 759 ps, S4 416 ps, a spread of 343 ps against the 100 ps allowed after routing.

Fix that followed. The RTL moves work from S3 and S4 into S2, and the U1 select and the ready paths are shortened in the RTL, before the first clock tree.

Not checked in these runs: hold, the clock tree, routing and everything after; the SLVT share (no SLVT was used).
