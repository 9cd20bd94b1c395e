c01: first clock tree and route
===============================

The first run past placement, on the eight-table RTL of p03 (9,770 clock-tree sinks on ``clk``, 51 on ``pclk``, ten macros and 24 clock gates). The tree is built by TritonCTS with BUFx12 throughout and clock wires estimated on M5. The macros' ``rclk`` and ``wclk`` are taken off the clock net before the tree is built. Afterwards each macro gets a buffer of its own, fed one buffer above the leaf that is nearest to its clock pins, so the macros are clocked up to about 40 ps ahead of their registers. The SDC is then read again with the tree built, and setup and hold are repaired at both corners.

Clock tree
----------

The first tree, with leaves of 20 sinks within 30 um, stopped its H-tree one level above the leaves, so single buffers drove up to 110 um of wire to a dozen leaf buffers. The registers of one record's clock gate then spread over 50 ps. Leaves of 12 sinks within 20 um add a level to most branches, and that spread fell to 20 to 30 ps.

.. code-block:: text

   clock  corner  sinks   min_ps  mean_ps   max_ps  skew_ps  port_ps port_bar macro_ps
   clk    slow     9770    322.3    344.3    397.5     75.2     53.3     58.8  308-346
   clk    fast     9770    185.5    200.3    236.5     51.0     36.2     58.8  175-198
   pclk   slow       51     66.0     67.2     73.8      7.7     -1.2    500.0        -
   pclk   fast       51     37.6     38.4     39.3      1.7     -0.8    500.0        -

The ungated registers of ``clk`` (1,834) arrive 12 ps after the mean at SS and reach 397 ps at the west end of the die, and the resolve port registers (``u_update.u0_*``) are the latest of the registers at ports. Every gated branch lies within 25 ps of the mean.

Hold repair
-----------

With the tree built, 9,824 endpoints missed hold, nearly all of them the scan inputs of the chains, whose neighbours sit on different leaves. A hold margin of 15 ps stopped the repair at its buffer limit (RSZ-0060) after 7,744 buffers, with the resolve port registers still 48 ps short. With a margin of 5 ps the repair ends at +5.0 ps after 8,761 buffers (about 7% of the cell area).

Scan enable and antennas
------------------------

``scan_en`` is held constant in both modes, so the placement's repair left all 9,849 scan flops and clock gates on one unbuffered net. The antenna check after global routing (the kit has no antenna rules) was still on it after 17 minutes, and the run was stopped there. The clock-tree stage now lifts the case analysis while ``repair_design`` builds a tree for the net (502 buffers), and only the antenna repair after detailed routing is kept.

Global route
------------

.. image:: img/c01-grt-congestion.png

No layer overflowed with an adjustment of 0.25 on M2 to M7. The busiest layers are M2 (37.8%) and M3 (33.3%), and the heat map is warmest north and south of the middle macros, where the history and update logic sit. Setup on the global routes was +10.0 ps at SS and hold +4.5 ps at FF.

.. list-table:: Clock tree before and after (the first two columns on the six-table p02 netlist)
   :header-rows: 1

   * - Figure
     - 20 sinks, 30 um
     - 12 sinks, 20 um
     - this run, eight tables
   * - Mean insertion delay, SS / FF (ps)
     - 312 / 180
     - 325 / 188
     - 344 / 200
   * - Skew, SS / FF (ps)
     - 94 / 59
     - 102 / 74
     - 75 / 51
   * - Port registers from the mean, SS / FF (ps)
     - 44 / 34
     - 47 / 41
     - 53 / 36
   * - Hold buffers
     - not repaired
     - 5,351 (margin 15 ps)
     - 8,761 (margin 5 ps)

In the first column the macros still hung on the nearest leaf, which slowed that leaf's registers. In the second, three macro buffers were fed from the first level of the register tree, whose long wires then delayed every branch below them, so the skew rose although the spread inside each branch fell.

Open after this run
-------------------

On the global routes the latest resolve port register (``u_update.u0_target[28]``) arrives 62.4 ps after the mean at SS, over the 58.8 ps that sign-off allows, so the ungated branch must be brought earlier (one of the delay buffers that balance it against the clock gates is a candidate). Detailed routing was still running when this was written: the DRC count, the extracted timing, the GDS, the ECO stage (not yet run on a routed database) and sign-off are not read here.

The detailed route of this run did not end within the session: its first pass reached 80% with 13,511 violations after about 40 minutes, with a CI check running beside it, and it was stopped with the session. The next run starts from the database of the clock tree stage, whose inputs have not changed.
