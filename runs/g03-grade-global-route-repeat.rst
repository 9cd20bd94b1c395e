Run g03: the grade's global route, run twice
============================================

In release 1.2 the 1.0 GHz grade came out with 3_place.odb and 4_cts.odb byte-identical to release 1.1's, but 5_1_grt.odb and every later database differed, while the DEF, Verilog, SDC and GDS geometry written from them did not (runs/release-1.2.rst). Run g03 runs the global-route step alone, twice, from one clock-tree database, to find out whether the step repeats at eight threads and which of its outputs change.

Runs
----

The input is the grade's clock-tree database in build/flow_1000 (release 1.1's, and byte-identical to release 1.2's):

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - sha256
   * - 4_cts.odb
     - 22,193,907
     - 160780ddfe9d3182d442b88dd2ec8d4a6c8a7791a6f8199783f807c0406acaee
   * - 4_cts.sdc
     - 172,534
     - b52e01f2cdf9a712c0a7ac08e00ba4439c38d19e7213fb55c030f3095d79fcca

Both files were copied into two new work folders, run1 and run2, outside the build folder. The step was run in each from the checkout, one after the other, with the variables that ``make route`` passes to the flow:

.. code-block:: text

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/grade_1000/config.mk \
       WORK_HOME=/var/cache/jubbah-itp/scratch/grt-repeat/run1 do-5_1_grt

NUM_CORES is 8, from flow/config.mk, and both logs show ``[INFO ORD-0030] Using 8 thread(s).`` The stage's inputs (flow/config.mk, flow/backend.mk, the grade's config.mk, grade.mk, flow.sdc and func.sdc, and the global-route hooks with clock_report.tcl) are byte-identical to those of the release 1.1 and 1.2 builds. The tool is OpenROAD 26Q2, as in both releases.

.. list-table:: Wall times at eight threads
   :header-rows: 1

   * - Run
     - Step
     - pin_access
     - repair_timing
     - CPU (user)
   * - run1
     - 485 s
     - 163 s
     - 167 s
     - 1,932.9 s
   * - run2
     - 556 s
     - 178 s
     - 179 s
     - 2,146.2 s
   * - release 1.1
     - 448 s
     - 150 s
     - 152 s
     - 1,771.7 s

Other jobs shared the machine during run2 (load average 5.6 at its start, 8.9 at its end, against 0.5 at the start of run1), so the times compare only roughly.

Byte comparison
---------------

The two new databases differ from each other and from both releases. Release 1.2's is the only one of another size.

.. list-table:: 5_1_grt.odb compared with ``cmp -l``
   :header-rows: 1

   * - Files
     - Sizes (bytes)
     - First difference (byte)
     - Bytes that differ
     - Last difference (byte)
   * - run1, run2
     - 42,381,771, 42,381,771
     - 560,036
     - 60,613
     - 21,893,629
   * - run1, release 1.1
     - 42,381,771, 42,381,771
     - 551,334
     - 60,278
     - 21,893,629
   * - run2, release 1.1
     - 42,381,771, 42,381,771
     - 551,334
     - 825
     - 21,890,848
   * - run1, release 1.2
     - 42,381,771, 42,381,799
     - 560,036
     - shifted
     - shifted
   * - run2, release 1.2
     - 42,381,771, 42,381,799
     - 603,024
     - shifted
     - shifted

The last 20.5 MB of the three files of equal size are identical. Before that the differences come a few bytes at a time, from 0.55 MB to 18.3 MB, then in a region of about 200 kB that ends at 21.89 MB, where run1 differs from the others in about 60,000 bytes. Release 1.1's and 1.2's files realign with a shift of 28 bytes from a point between 21.54 MB and 21.75 MB.

Every other output of the step repeats, and is equal to both releases':

.. list-table::
   :header-rows: 1

   * - Output
     - run1 against run2 and both releases
   * - 5_1_grt.odb
     - differs
   * - 5_1_grt.sdc
     - equal
   * - route.guide (11,786,887 bytes)
     - equal
   * - 5_global_route.rpt, 5_global_route_slack.rpt, 5_global_route_worst_paths.rpt, 5_global_route_clock_tree.rpt
     - equal
   * - 5_global_route_congestion.png
     - equal
   * - congestion reports of the router
     - none written in any run (no overflow)
   * - 5_1_grt.log
     - equal apart from times and folder names
   * - 5_1_grt.json (60 metrics)
     - equal
   * - DEF and Verilog written from 5_1_grt.odb
     - equal

The figures in the logs are the same in every run:

.. code-block:: text

   Total          2196678        510051           23.22%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 372334 um
   [INFO RSZ-0051] Resized 152 instances: 15 up, 0 up match, 0 down, 137 VT
   [INFO RSZ-0032] Inserted 195 hold buffers.
   [INFO FLW-0402] setup slack 12.1 ps on the global routes

What differs
------------

Each database was loaded in OpenROAD and its pin-access data listed: the access points in id order (master pin or port, layer, point), the pattern index of each instance, the preferred access point of each pin, and the guides of each net.

.. list-table::
   :header-rows: 1

   * - Content
     - run1, run2
     - run2, release 1.1
     - run1, release 1.1
     - run1, release 1.2
   * - access points by layer and point (10,172)
     - equal
     - equal
     - equal
     - equal
   * - access point ids
     - 166 differ
     - 60 differ
     - 150 differ
     - 132 differ
   * - pattern index of an instance (40,895)
     - 23 differ
     - 13 differ
     - 20 differ
     - 18 differ
   * - preferred access point of a pin by layer and point (138,068)
     - equal
     - equal
     - equal
     - equal
   * - preferred access point of a pin by id
     - 86 differ
     - 41 differ
     - 75 differ
     - 66 differ
   * - route guides (406,767)
     - equal
     - equal
     - equal
     - equal

The 28 instances whose pattern index differs in any pair are all cells that the step's own setup repair moved from LVT to SLVT (NAND2x1_ASAP7_75t_L in 4_cts.odb, NAND2x1_ASAP7_75t_SL in every 5_1_grt.odb, and so on for AND2x2, AND4x1, AOI21x1, NOR3x1, OA21x2 and OAI21x1). The pin-access pass that the step runs first was run alone twice more on the same 4_cts.odb at eight threads (``pin_access`` after the hook's routing layers, 205 s and 244 s), and wrote the same 9,032 access points both times. The access points whose ids differ have ids from 9,736 up, added after that pass while the incremental global routes updated the access of the changed cells, apart from ids 7,037 to 7,041 in run1, which are slots freed and filled again in that update. The numbering of the access points added in that update, and with it the pattern index of those cells and the id lists of the SLVT library's pins, most likely depends on the order in which the threads finish. That library is stored right after fakeregfile_128x64, where release 1.2 found its first difference. This is inferred from the data above, and the router's source was not read.

Conclusion
----------

The grade's global-route step does not repeat byte for byte at eight threads. Two runs from one 4_cts.odb gave different 5_1_grt.odb files, and neither equals release 1.1's or 1.2's. In everything that was listed, the databases differ only in how the access points added for the cells swapped in the step are numbered. The guide file, the SDC, the reports, the log's figures and the DEF and Verilog written from the database all repeat. The difference between the grade's databases of release 1.1 and 1.2 is therefore of the same kind and is no change of the design.

Not checked
-----------

- No run at another thread count was made, so whether one thread repeats byte for byte is open.
- No detailed route was run from the new databases.
- The 28 bytes by which release 1.2's file is longer were not decoded, nor were the other byte regions matched one by one to database objects.
- The lone pin-access passes were compared by their access points only, not by the instances' pattern indices.
- Why version 1.0 rebuilt byte for byte through the same step was not examined.
- The first lone pin-access pass stopped with an error in its own listing, after the pin access had finished (170 s), and was run again.
