Release 1.3
===========

Release 1.3 is commit ``79ed856``. Its run, pass 36, is ``make -j2 signoff``
in a clean checkout of that commit with an empty home folder, run once
without a stop (2 h 9 min). Both revisions sign off: the base at 8.8 ns and
the ECO at 8.5 ns.

``79ed856`` differs from release 1.2 (``bcdfc63``) in the ECO stage only. It
allows three ECO rounds in place of one, and the ECO stage's content stamp
now includes ``flow/eco.mk``, where the count is set. Everything up to the
routed base is the same, and pass 36 gave the same databases as pass 35
from synthesis to the base's final database (``cmp`` of ``8_1_route.odb``
and ``final.odb``). Only the GDS files differ, in their time stamp.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Round
     - Setup at 8.5 ns (flow)
     - Hold at fast
     - Cells touched (total)
     - Route
   * - base
     - -0.145 ns (2 endpoints)
     - +0.039 ns
     - 0
     -
   * - 1
     - -0.034 ns (1 endpoint)
     - +0.038 ns
     - 121 (0.23%)
     - fresh global route, after RSZ-0074 on the stored guides
   * - 2
     - +0.312 ns
     - +0.040 ns
     - 153 (0.29%)
     - stored guides

Round 1 ended exactly as in pass 35. Round 2 met timing with 0 antenna nets
and 0 router markers, so no third round ran. The ECO's final database is the
same file as that of the hand-run rounds on pass 35's base at 4 threads
(``release-1.2.rst``) and of a run at 8 threads outside make.

Sign-off
--------

In the make signoff run, ``signoff run`` gave:

* base: **SIGNOFF PASS**, 30 passed (not applicable: frozen, rebuilt,
  levels, faults);
* ECO: SIGNOFF FAIL, 30 passed, failed record only, because
  ``runs/signoff.csv`` held pass 35's ECO setup (-0.034 ns against
  +0.263 ns).

``signoff run signoff/sctcm_dec_eco.toml --record`` on the same databases
(``build/so_rec_eco`` in the run's checkout) renewed the ECO's rows of
``runs/signoff.csv`` and gave **SIGNOFF PASS**, 30 passed (not applicable:
rebuilt, levels, faults, and record, which was written). The base's rows
were left as they were, because its figures equal pass 35's.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Base, 8.8 ns
     - ECO, 8.5 ns
   * - Setup at slow
     - +0.155 ns (worker 1's ``reverse_q[11]`` to its backward branch unit)
     - +0.263 ns (``sym_valid`` to ``sym_ready_reg``)
   * - Hold, worst corner and mode
     - +0.025 ns (shift, fast)
     - +0.012 ns (shift, fast)
   * - Slew, capacitance, fanout
     - within the limits (worst slew 0.443 ns against 0.595 ns)
     - within the limits (worst slew 0.456 ns against 0.595 ns)
   * - Antennas, DRC, LVS
     - clean
     - clean
   * - Equivalence, frozen comparison
     - ``equiv`` and ``rtl`` pass
     - ``equiv`` against the base netlist, ``rtl`` and ``frozen`` pass
   * - IR drop, static
     - VDD 1.29 mV (0.11%), VSS 7.19 mV (0.60%)
     - VDD 1.33 mV (0.11%), VSS 7.42 mV (0.62%)
   * - Power (workload)
     - 110.8 mW
     - 114.7 mW
   * - Mutants
     - 28 of 30, 17 of 20 in control logic
     - the same draw

Project checks
--------------

``flow/check_floorplan.tcl`` passed on both final databases.
``checks/run_all.sh`` passed all ten checks on each revision. Over the
flip-flop and SRAM clock pins the base's tree has insertion 2.080 to
2.530 ns and skew 0.449 ns at slow (0.358 ns at typical, 0.301 ns at fast),
and the ECO's 2.082 to 2.506 ns and 0.424 ns (0.338 and 0.286 ns).
``checks/eco_budget.tcl`` passed at 0.29% (153 of 52,460 cells). Both
revisions' views were built and read back. ``make`` exited with an error,
from the ECO's record check and the loop boxes.

``checks/loop_box.tcl`` failed on all four databases with the same boxes as
pass 35: worker 0 forward 354.0 x 64.3 um, worker 0 backward
236.8 x 90.7 um, worker 1 forward 283.6 x 98.3 um over extrinsic bank 1, and
worker 1 backward 382.6 x 52.9 um, against 200 x 200 um. The miss stays in
``signoff/pending``.
