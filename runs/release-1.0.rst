Release 1.0
===========

Version 1.0 is commit f41ead4, tagged v1.0. It was built from a clean clone of that commit with an empty build folder, at eight threads:

.. code-block:: text

   make signoff                                                  4,674 s, exit 0
     synth: 40 s
     floorplan: 127 s
     place: 422 s
     cts: 232 s
     route: 1375 s
     gds: 356 s
     eco: 950 s
     views, signoff run signoff/jubbah_itp.toml -j 8, make checks
   signoff run signoff/jubbah_itp.toml -j 8 --release            537 s, exit 0

Verdicts
--------

.. code-block:: text

   make signoff, sign-off:
   SIGNOFF PASS jubbah_itp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   make signoff, project checks:
   0 target(s) missed
   PASS chain 0 ... PASS chain 7
   PASS check_shift_capture
   reset xcheck: 0 failure(s)
   views: 0 failed in 192 s

   signoff run --release:
   PASS  slack        39 of 39 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       19 of 19 items passed
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF PASS jubbah_itp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in the clone, because the clone lies outside the project's root and has no locked limits beside it to compare with. In the working checkout, whose signoff/ folder is the same as the release commit's, ``signoff lock`` gives LOCK PASS and the r06 sign-off run passed its lock check. The release bars asked for nothing that the normal run does not already pass.

Against run r06
---------------

The release rebuilt run r06 exactly. The placed, clock-tree, routed, final and ECO databases are byte-identical to r06's, and so are the LEF, both Liberty models, the SDC view and the netlist. The SPEF differs only in its date line. The GDS has the same size, with 762 bytes that differ, the first in the library's date field; it was not examined further. The sign-off figures therefore equal those in the README, doc/integration.rst and runs/r06-closure.rst:

.. list-table::
   :header-rows: 1

   * - Figure
     - README (r06)
     - Release run
   * - setup at SS (sign-off)
     - +26.6 ps
     - +26.6 ps (0.026624 ns)
   * - hold at FF (sign-off)
     - +2.2 ps
     - +2.2 ps (0.002161 ns)
   * - synthesized cells
     - 34,226
     - 34,226
   * - placed cells
     - 37,285
     - 37,285
   * - stage spread
     - 75.4 ps
     - 75.4 ps
   * - register fanout
     - at most 14
     - at most 14
   * - power at TT (estimate)
     - 86.86 mW
     - 86.857 mW
   * - die area
     - 17,253.4 um2
     - 17,253 um2 (goal passed)

CI, ``.ci/run`` from a clean clone with an empty HOME, passed at commit fd22b3f in 736 s. Commit f41ead4 differs from it only in documents and run records. ``make checks-selftest`` was not part of the release run; on r06's databases it caught nine of nine planted faults (runs/r06-closure.rst).
