Runs
====

One row for each run that decided something. Each slack figure names the tool that gave it: "flow" for the flow's own reports and "sign-off" for the sign-off command. Up to run r05 the flow's reports counted the port budgets from a register chosen on placement parasitics, which moved port paths by up to 9.6 ps against sign-off (runs/r05-timing-correlation.rst). Slack figures are at the SS corner with 5% OCV (10% on the macros) and 35 ps of setup uncertainty. Placement figures use placement parasitics and ideal clocks, so they are estimates. Area is standard-cell area without taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - s01
     - 6 and 8 tagged tables
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 32,529 / 36,309
     - 4,805 / 5,408
     - s01-first-synthesis.rst
   * - p01
     - 6 tables, RTL of 22:37
     - global and detailed placement
     - -56.6 (flow)
     - -130.0
     - not timed
     - not routed
     - not routed
     - about 33,200
     - about 4,850
     - p01-p02-first-placement.rst
   * - p02
     - 6 tables, completed RTL
     - global and detailed placement
     - -22.0 (flow)
     - -81.9
     - not timed
     - not routed
     - not routed
     - 33,449
     - 5,502
     - p01-p02-first-placement.rst
   * - p03
     - 8 tables, RTL of the stage rebalance
     - global and detailed placement
     - +18.4 (flow)
     - 0.0
     - not timed
     - not routed
     - not routed
     - 35,819
     - not read
     - p03-place-eight-tables.rst
   * - c01
     - 8 tables, RTL of 23:59
     - global route (detailed route under way)
     - +10.0 (flow)
     - 0.0
     - +4.5 (FF, flow)
     - 0
     - not read
     - 48,443 with taps
     - 7,065 with taps
     - c01-clock-tree-and-route.rst
   * - p04
     - 8 tables, commit 330f4d5 (CI check from a clean clone)
     - global and detailed placement
     - +20.9 (flow)
     - 0.0
     - not timed
     - not routed
     - not routed
     - 34,137
     - not read
     - p04-place-clean-clone.rst
   * - r01
     - c01's clock-tree database, routed again
     - detailed route, stopped in its second pass
     - +10.0 (flow, global route)
     - 0.0
     - +4.5 (FF, flow, global route)
     - 0
     - 16,458 at 40% of the second pass
     - as c01
     - as c01
     - r02-first-detailed-route.rst
   * - r02
     - frozen RTL, fixed outline, commit 92c10da; chains in clock-tree order
     - detailed route, stopped in its fifth pass
     - +11.8 (flow, global route)
     - 0.0
     - +2.3 (FF, flow, global route)
     - 0
     - 2,748 after four passes, 2,142 of them rect-only
     - 37,249
     - not read
     - r02-first-detailed-route.rst
   * - r03
     - r02 with 60/45/30% held back on M2 to M4 and 15% above
     - detailed route, stopped in its first pass
     - +21.6 (flow, global route)
     - 0.0
     - +5.0 (FF, flow, global route)
     - 0
     - 11,835 at 80% of the first pass
     - as r02
     - as r02
     - r02-first-detailed-route.rst
   * - r04
     - r02 with the clock trunks on the default rule, commit b43ba09
     - routed database and GDS; sign-off in both modes; ECO stopped (DRT-1231)
     - +7.4 (flow and sign-off, extracted)
     - 0.0
     - -0.44 (FF, sign-off, 2 endpoints)
     - 0
     - 0 router violations; drc check passes
     - 37,284
     - 6,395.7
     - r04-first-routed-database.rst
   * - r05
     - frozen RTL, full rebuild at commit 11a8ca7 (edge M7 pairs, flow SDC with ``scan_mode`` free, no trunk rule, 10 ps hold margin); ECO at commit 48020c7
     - routed database, ECO (two route rounds, DRT-1231 in the first) and GDS; sign-off in both modes
     - +21.2 (flow and sign-off, ECO, extracted)
     - 0.0
     - +10.0 (FF, sign-off, ECO, extracted); the flow's report gave +4.5
     - 0
     - 0 router violations; drc check passes
     - 38,081
     - 6,444.5
     - r05-signed-off.rst
   * - r06
     - frozen RTL, rebuilt from placement with the flow of the commit that records it (5 ps hold margin, ECO and final report on the committed SDC after the parasitics, ECO margin 2.1 ps with a second buffering step, placed scan order in a file of its own)
     - routed database, ECO (13 hold buffers, one route round) and GDS; views; sign-off in both modes
     - +26.6 (flow and sign-off, ECO, extracted)
     - 0.0
     - +2.2 (FF, flow and sign-off, ECO, extracted)
     - 0
     - 0 router violations; drc check passes
     - 37,285
     - 6,386.4
     - r06-closure.rst
   * - 1.0
     - release, commit f41ead4 (tag v1.0), clean clone, empty build folder
     - every stage, views, sign-off, project checks and ``signoff run --release``
     - +26.6 (sign-off, ECO, extracted)
     - 0.0
     - +2.2 (FF, sign-off, ECO, extracted)
     - 0
     - 0 router violations; drc check passes
     - 37,285
     - 6,386.4
     - release-1.0.rst
   * - g01
     - 1.0 GHz grade, frozen RTL with 1.0's flow and the grade's constraints
     - routed database, ECO and GDS; sign-off in both modes
     - +12.6 (flow and sign-off, ECO, extracted)
     - 0.0
     - +2.2 (FF, flow and sign-off, ECO, extracted)
     - 0
     - 0 router violations; drc check passes
     - 37,567
     - 6,414.1
     - g01-grade-baseline.rst
   * - g02
     - 1.0 GHz grade, core reset as placed buffer trees
     - routed database, ECO and GDS; sign-off in both modes (clocks fails: port registers 51.3 ps from the mean, limit 50)
     - +17.4 (flow and sign-off, ECO, extracted)
     - 0.0
     - +2.1 (FF, flow and sign-off, ECO, extracted)
     - 0
     - 0 router violations; drc check passes
     - 37,511
     - 6,418.6
     - g02-grade-reset-trees.rst
   * - 1.1
     - release, commit fe0c7de (tag v1.1), clean clone, empty build folder: version 1.0
     - every stage, views, sign-off, project checks and ``signoff run --release``
     - +26.6 (sign-off, ECO, extracted)
     - 0.0
     - +2.2 (FF, sign-off, ECO, extracted)
     - 0
     - 0 router violations; drc check passes
     - 37,285
     - 6,386.4
     - release-1.1.rst
   * - 1.1 grade
     - release, commit fe0c7de (tag v1.1), same clone: 1.0 GHz grade, leaves moved from 25 ps, port-clock step before the ECO
     - every stage, views, sign-off (SIGNOFF OPEN on the items that the testbench cannot run at 1.000 ns), project checks
     - +27.9 (sign-off, ECO, extracted)
     - 0.0
     - +2.1 (FF, sign-off, ECO, extracted)
     - 0
     - 0 router violations; drc check passes
     - 37,615
     - 6,426.5
     - release-1.1.rst
   * - t01
     - testbench at both periods (commit ea882f3): 1.0 on run r06's ECO database and the grade on release 1.1's, no database rebuilt
     - full sign-off of both: SIGNOFF PASS for 1.0, and for the grade with the bench, gate-level, coverage, mutant, power and IR-drop checks run at 1.000 ns for the first time
     - +26.6 / +27.9 (sign-off, ECO, extracted)
     - 0.0
     - +2.2 / +2.1 (FF, sign-off, ECO, extracted)
     - 0
     - drc check passes
     - 37,285 / 37,615
     - 6,386.4 / 6,426.5
     - t01-testbench-both-periods.rst
   * - 1.2
     - release, commit f711d19 (tag v1.2), clean clone, empty build folder: version 1.0
     - every stage, views, sign-off, project checks, ``signoff run --release`` and ``make checks-selftest``
     - +26.6 (sign-off, ECO, extracted)
     - 0.0
     - +2.2 (FF, sign-off, ECO, extracted)
     - 0
     - 0 router violations; drc check passes
     - 37,285
     - 6,386.4
     - release-1.2.rst
   * - 1.2 grade
     - release, commit f711d19 (tag v1.2), same clone: 1.0 GHz grade, traces at 1,000 ps
     - every stage, views, sign-off (SIGNOFF PASS), project checks and ``signoff run --release``
     - +27.9 (sign-off, ECO, extracted)
     - 0.0
     - +2.1 (FF, sign-off, ECO, extracted)
     - 0
     - 0 router violations; drc check passes
     - 37,615
     - 6,426.5
     - release-1.2.rst
   * - g03
     - 1.0 GHz grade, global route of release 1.1's clock-tree database, twice
     - global route
     - +12.1 (flow, global route)
     - 0.0
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
     - g03-grade-global-route-repeat.rst
   * - e01
     - version 1.3, functional ECO 1 on run r06's database
     - ECO routed and extracted
     - +28.2 (sign-off, extracted)
     - 0.0
     - +2.2 (FF, sign-off, extracted)
     - 0
     - 0 router violations; drc check passes
     - 37,305
     - 6,389.1
     - e01-eco1-first-layout.rst
   * - 1.3
     - release, commit 958aa52 (tag v1.3), clean clone, empty build folder: version 1.0
     - every stage, views, sign-off, project checks, ``signoff run --release`` and ``make checks-selftest``
     - +26.6 (sign-off, ECO, extracted)
     - 0.0
     - +2.2 (FF, sign-off, ECO, extracted)
     - 0
     - 0 router violations; drc check passes
     - 37,285
     - 6,386.4
     - release-1.3.rst
   * - 1.3 grade
     - release, commit 958aa52 (tag v1.3), same clone: 1.0 GHz grade
     - every stage, views, sign-off (SIGNOFF PASS), project checks, ``signoff run --release`` and ``make GRADE=1000 checks-selftest``
     - +27.9 (sign-off, ECO, extracted)
     - 0.0
     - +2.1 (FF, sign-off, ECO, extracted)
     - 0
     - 0 router violations; drc check passes
     - 37,615
     - 6,426.5
     - release-1.3.rst
   * - 1.3 ECO 1
     - release, commit 958aa52 (tag v1.3), same clone: version 1.3, functional ECO 1 on the release's 1.0 database
     - ECO routed and extracted, views, sign-off (SIGNOFF PASS), project checks and ``signoff run --release``
     - +28.2 (sign-off, extracted)
     - 0.0
     - +2.2 (FF, sign-off, extracted)
     - 0
     - 0 router violations; drc check passes
     - 37,305
     - 6,389.1
     - release-1.3.rst
   * - k01
     - compact layout (version 1.4), ECO 1's netlist in the 173.88 x 86.94 um outline, commit 3dc2d63
     - global and detailed placement
     - +3.1 (flow)
     - 0.0
     - not timed
     - not routed
     - not routed
     - 35,269 placed, 3,183 taps aside
     - 6,085.4
     - k01-compact-first-placement.rst
   * - k02
     - k01's placement, 1.0's tree settings (copy of k01's build)
     - clock tree, global route, detailed route (not taken further)
     - +11.2 (flow, global routes)
     - 0.0
     - +5.0 (FF, flow, global routes)
     - 0
     - 0 router violations
     - not read
     - not read
     - k02-compact-global-route.rst
   * - k03
     - compact layout, k01's placement with the stage balance after the tree, commit b8b0f49
     - every stage, views, sign-off (SIGNOFF PASS with its figures recorded), project checks
     - +29.4 (sign-off, ECO, extracted)
     - 0.0
     - +0.5 (SS) and +2.3 (FF), sign-off, ECO, extracted
     - 0
     - 0 router violations; drc check passes
     - 38,065
     - 6,475.2
     - k03-compact-routed.rst
   * - e03
     - functional ECO 2 on 1.3, the grade and 1.4, every stage rebuilt in a clean clone (commits 88b508f and 05010c0)
     - every stage, ECO 2 routed and extracted, views, sign-off (SIGNOFF PASS for all three, figures recorded), project checks
     - +28.2 / +27.9 / +29.3 (sign-off, extracted)
     - 0.0
     - +2.2 / +2.1 / +2.3 (FF, sign-off, extracted)
     - 0
     - 0 router violations; drc check passes
     - 37,305 / 37,615 / 38,065
     - 6,389.1 / 6,426.5 / 6,475.2
     - e03-eco2.rst
