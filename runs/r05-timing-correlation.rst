Timing correlation between the flow and sign-off (run r05 databases)
====================================================================

Before the ECO of run r05, the flow's final report read -3.5 ps of hold at SS on ``scan_in[6]`` into the first flop of its chain, and sign-off read +6.1 ps on the same path. The ECO repaired by the flow's figure. Both tools time the same routed database with parasitics that are byte for byte the same (sign-off's SS extraction and the flow's 6_final.spef differ only in the date line), and with the same cell libraries, so the difference had to lie in the constraints.

Cause
-----

Every port budget in func.sdc counts from the register nearest the mean clock arrival (``at_mean_arrival``), and that register is chosen when the SDC is read. The clock-tree stage reads the SDC on placement parasitics and writes it out with the chosen register as a plain ``-reference_pin``. The route stage, the final report and the ECO all read that written SDC, so their port paths counted from ``u_history.hist_checkpoint[77]$_DFF_P_/CLK`` (clk) and ``u_apb.g_parity_sync[4].u_sync.sync_second$_DFF_P_/CLK`` (pclk). Sign-off reads the extracted parasitics first and the committed SDC after them, in one session for each corner, and chose ``s0_pc[8]$_DFF_P_/CLK`` at SS (0.316904 ns, the mean) and ``u_records.g_record[2].record_kind_target[1]$_DFF_P_/CLK`` at FF. On the routed tree the stale register's early arrival was 9.6 ps earlier than sign-off's at SS and 5.7 ps at FF. Register-to-register paths agreed to 0.0 ps throughout.

A second, smaller term: with both corners loaded, as in the ECO, the SDC picks one register for both corners, nearest the mean at each. On r05 that put port hold at SS 1.2 ps below sign-off's (4.9 against 6.1 ps).

In shift mode a third term appears. Sign-off reads the kit's sequential libraries with the ``when`` condition of the clock gate's falling CLK-to-GCLK arc removed (its copy of the RVT SS sequential library differs from the kit's in ten such lines and nothing else). With the kit's libraries the mean arrival under shift.sdc differs, so the flow's session chose another reference register and read port hold 6.0 ps higher at SS and 6.3 ps at TT. With the condition removed in a scratch copy of the libraries, the shift views agreed to 0.0 ps (run by hand, not a project script). The flow never times shift mode, so this term does not reach any repair.

Fix
---

flow/scripts/eco.tcl now reads the extracted parasitics, then the committed flow.sdc with the tree marked as built, then the parasitics again for the loads that the SDC sets. The final report's timing (flow/scripts/final_timing.tcl) runs in sessions of its own in the same order: one session for each corner for slack and paths, and one with both corners for the clock trees and design rules. The ECO repairs with a 2 ps margin, which covers the 1.2 ps of its two-corner session, instead of the 10 ps of the earlier stages. scripts/timing_correlation.tcl times one mode and corner the flow's way (written SDC before the SPEF, or committed SDC after it), and ``make correlation`` sets its worst endpoints beside sign-off's with scripts/timing_correlation.py.

Before and after, on r05's routed database before the ECO, against ``signoff run -D variant=base`` of run r05 (largest difference over the worst ten endpoints of each tool):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Before: setup (flow / sign-off / largest difference)
     - Before: hold
     - After: setup
     - After: hold
   * - func SS
     - 2.8 / 2.8 / 7.9
     - -3.5 / 6.1 / 9.6
     - 2.8 / 2.8 / 0.0
     - 6.1 / 6.1 / 0.0
   * - func TT
     - not timed by the flow
     - not timed by the flow
     - 185.5 / 185.5 / 0.0
     - 7.0 / 7.0 / 0.0
   * - func FF
     - 265.4 / 259.2 / 6.2
     - 0.3 / 2.7 / 5.7
     - 259.2 / 259.2 / 0.0
     - 2.7 / 2.7 / 0.0
   * - shift SS
     - not timed by the flow
     - not timed by the flow
     - 236.4 / 236.4 / 0.0
     - 23.4 / 6.1 / 6.0
   * - shift TT
     - not timed by the flow
     - not timed by the flow
     - 507.8 / 507.8 / 0.0
     - 14.4 / 7.0 / 6.3
   * - shift FF
     - not timed by the flow
     - not timed by the flow
     - 659.5 / 659.5 / 0.0
     - 2.7 / 2.7 / 0.0

All figures are in ps. "Before" is ``make correlation CORRELATION_ORDER=written`` with the routed database's written SDC, as the ECO and final report read it. "After" is ``make correlation`` with flow.sdc for func and shift.sdc for shift. The side-by-side lists at func SS hold:

.. code-block:: text

   before                                           after
   flow sign-off  diff  endpoint (startpoint)       flow sign-off  diff
   -3.5     6.1   -9.6  u_history.hist_path[36]/SI (scan_in[6])          6.1   6.1  +0.0
    7.9    17.4   -9.6  report_return/D (fetch_hist_return)             17.4  17.4  +0.0
    9.1    18.7   -9.6  report_call/D (fetch_hist_call)                 18.7  18.7  +0.0
    9.9    19.4   -9.6  u_history...hist_restore_select[4]/SI (scan_in[0])  19.4  19.4  +0.0
   14.3    23.8   -9.6  u_select.s3_tables[66]/SI (scan_in[5])          23.8  23.8  +0.0
   25.4    25.4   +0.0  u_records.g_record[0].record_tables[149]/D      25.4  25.4  +0.0
   26.6    26.6   +0.0  u_records.g_record[0].record_tables[101]/D      26.6  26.6  +0.0
   26.9    26.9   +0.0  g_table[5].u_table.s2_tag[9]/D                   26.9  26.9  +0.0

The full lists of every mode and corner are what ``make correlation`` prints (build/checks/correlation/ORDER/correlation.txt); they are not committed.

With the fix, r05's routed database needs no ECO on sign-off's view: its worst figures are setup +2.8 ps at SS and hold +2.7 ps at FF. The ECO of r05 instead added 151 hold buffers to reach 10 ps by the flow's stale view.

Residuals
---------

- func, every corner: none over the worst ten endpoints of either tool, in single-corner sessions. The ECO's two-corner session is 1.2 ps off on port hold at SS, within its 2 ps margin.
- shift SS and TT hold: 6.0 and 6.3 ps on port paths, from the clock gate's conditional arc in the kit's libraries, which sign-off reads without its condition. The flow does not time shift mode; sign-off's shift hold is the same as its func hold at every corner on r05, and passes.
