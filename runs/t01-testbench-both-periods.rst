Run t01: the testbench at both periods
======================================

Until release 1.1 the testbench fixed the core period at 1,176 ps and stopped at any other, so the 1.0 GHz grade could not run its testbench, gate-level, coverage, mutant, power and IR-drop checks. Run t01 makes the testbench and its traces serve both periods (commit ea882f3) and runs the full sign-off of both configurations on databases that were already built: run r06's ECO database for 1.0 and the grade's ECO database of release 1.1. No RTL, constraint or flow input changed, so no database was rebuilt.

.. image:: img/release-1.1-grade-routed.png

The picture is the grade's ECO database of release 1.1, on which the grade's figures below were measured.

What changed
------------

- tb/jubbah_itp_tb.sv takes the ``clk`` period from ``+period_ns`` (high phase half of it) and reads tests/cases/Pps/NAME.hex, P being the period in ps. The trace header now names the period it was made for (bits 63 to 32), and a run at another period stops before reset with BENCH FAIL. ``+trace=FILE`` runs another file under the same check. The comparisons, the mismatch limit, the watchdog and the rate window are unchanged.
- tests/gen_cases.py writes both sets from the same model, seeds and runs: tests/cases/1176ps/ for 1.0 and tests/cases/1000ps/ for the grade. Reset offsets inside a cycle scale with the period. Where a ``pclk`` edge and its drive time push a reset out of its core cycle, the latest free time before the wanted one is taken. That happened once in the 22 sets of runs: an APB reset of ``random`` at 1,000 ps, wanted at 4,193,838 ps, was placed at 4,193,298 ps.
- The ``resets`` run has the goals of the specification's reset test for each domain: the reset asserted alone in mid-traffic, released alone, and an access offered in the first cycle after it ends. A missed goal fails the generation, also with ``--keep-going``.
- design.json and design_1000.json are unchanged. Each runs the traces of its own period, because the testbench chooses the folder from the period.

1.0's eleven traces moved to tests/cases/1176ps/ and changed in the header line alone (``git diff -M`` shows 2 +- in each file). For example workload.hex::

   -700000000000000000000000000000000000000000000000000000000000000000000f9d
   +700000000000000000000000000000000000000000000000000000000000049800000f9d

0x498 is 1,176. ``make cases-check`` writes both sets again and compares them with the committed files. It passed, and it runs in CI.

Generator goals
---------------

``python3 tests/gen_cases.py --goals`` reached every goal at both periods:

.. code-block:: text

   1176 ps resets: 5086 records, 4529 cycles, 371326 bytes, 21/21 goals
   1000 ps resets: 5139 records, 4650 cycles, 375195 bytes, 21/21 goals
     reached: core reset alone, asserted in mid-traffic at 424552 ps
     reached: core reset alone, released at 431340 ps
     reached: a request offered in the first cycle after the core reset ends
     reached: APB reset alone, asserted in mid-traffic at 1816595 ps
     reached: APB reset alone, released at 1841170 ps
     reached: an access starts in the first cycle after the APB reset ends
   every goal reached

The other runs reached all their goals at both periods too: workload 2 of 2, slow_backend 1, stall 1, mispredict 11, wrongpath 12, flush 2, parity 6, hotloop 7, apb 1 and random 1. The fault case tests/cases/gen_goal_fault.py makes the APB agent idle one cycle more after an APB reset. The generator then missed that goal at both periods, wrote no trace and exited 1:

.. code-block:: text

   1176 ps resets: 1 goals missed, trace not written
     missed: an access starts in the first cycle after the APB reset ends
   1000 ps resets: 1 goals missed, trace not written
     missed: an access starts in the first cycle after the APB reset ends
   GOALS MISSED: generation failed
   generator exit status 1

The period check
----------------

scripts/bench_period_check.sh runs the testbench binary that sign-off built on each period's ``workload`` trace at the other period, and once at the matching period. With the binary of this run's bench check:

.. code-block:: text

   PASS tests/cases/1000ps/workload.hex run at 1.176 ns: caught (period_ns 1.176000, the trace tests/cases/1000ps/workload.hex is made for 1.000 ns)
   PASS tests/cases/1176ps/workload.hex run at 1.000 ns: caught (period_ns 1.000000, the trace tests/cases/1176ps/workload.hex is made for 1.176 ns)
   PASS tests/cases/1176ps/workload.hex run at 1.176 ns: passes

The script was seen to fail once, on release 1.1's bench binary, which has no such check and finds no trace in the new folders (``FAIL tests/cases/1000ps/workload.hex run at 1.176 ns: not caught``, exit 1). CI runs it after its bench check.

Sign-off
--------

Both runs were full runs of the sign-off command, seven threads each, side by side.

``signoff run signoff/jubbah_itp.toml`` on run r06's ECO database:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 387 s
   PASS  coverage     4 of 4 items passed, 400 s
   PASS  power        4 of 4 items passed, 512 s
   PASS  gatesim      22 of 22 items passed, 568 s
   PASS  ir           2 of 2 items passed, 576 s
   PASS  mutants      2 of 2 items passed, 607 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS jubbah_itp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of run r06: mutants 29 of 30 and 20 of 20 with the same survivor (bit 10 of the raw tag hash of ``g_table[7]``), coverage 467 of 467 lines and 157 of 157 branches, power 86.86 mW, IR drop 1.99% on ``VDD`` and 2.41% on ``VSS``, setup +26.6 ps at SS and hold +2.2 ps at FF. The 1.0 traces hold the same stimulus and expected records as before, so nothing else was expected.

``signoff run signoff/jubbah_itp_1000.toml`` on the grade's ECO database of release 1.1, with signoff/pending emptied of the grade's eight rows:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 371 s
   PASS  coverage     4 of 4 items passed, 433 s
   PASS  power        4 of 4 items passed, 532 s
   PASS  gatesim      22 of 22 items passed, 548 s
   PASS  ir           2 of 2 items passed, 591 s
   PASS  mutants      2 of 2 items passed, 596 s
   FAIL  record       13 of 14 items passed, 0 s
           fail listed: 5 figures are not in runs/signoff.csv (--record writes them): bench_prediction_rate_pct, bench_update_rate_pct, bench_window_end_ns, bench_window_start_ns, power_mw

Every other check passed, record failing only on the five new figures. The run with ``-v --record`` (eight threads, 532 s) that wrote them into runs/signoff.csv gave SIGNOFF PASS:

.. code-block:: text

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jubbah_itp_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: The grade's new figures (sign-off)
   :header-rows: 1

   * - Figure
     - Grade at 1.000 ns
     - 1.0 at 1.176 ns (r06)
   * - testbench runs
     - 11 of 11
     - 11 of 11
   * - gate-level runs (synthesized and final netlists, four starts each)
     - 88 of 88
     - 88 of 88
   * - lines, branches
     - 467 of 467, 157 of 157
     - 467 of 467, 157 of 157
   * - mutants, all and control
     - 29 of 30, 20 of 20 (same survivor)
     - 29 of 30, 20 of 20
   * - prediction and update rate in the window
     - 100%, 100% (957 to 3,356 ns)
     - 100%, 100% (1,123.1 to 3,944.3 ns)
   * - power at TT on the workload, estimate
     - 97.48 mW
     - 86.86 mW
   * - IR drop at TT, ``VDD`` and ``VSS``, estimate
     - 2.22%, 2.69%
     - 1.99%, 2.41%

Release 1.1 had estimated the grade's power at 97.54 mW and its drop at 2.2% and 2.7% by scaling r06 (doc/integration.rst, Speed grade 1.0 GHz, gives both).

Stage stamps
------------

The stamps of the flow's stages now hash the contents of their inputs, in the order listed, and the stage's settings, and no longer the names. A trial of ``make GRADE=1000 GRADE_WORK=stamptest synth`` (48 s, a netlist byte-identical to release 1.1's), then the folder renamed to build/stamptest2 and ``make GRADE=1000 GRADE_WORK=stamptest2 synth``, gave ``synth: inputs unchanged``. A stage whose input is missing stops: a stage given /nonexistent/input.v exited with ``No such file or directory`` and wrote no stamp.
