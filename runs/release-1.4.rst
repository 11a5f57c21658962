Release 1.4
===========

Release 1.4 is commit ``389099c``. Its run, pass 37, is ``make -j2 signoff``
in a clean checkout of that commit with an empty home folder, run once
without a stop (2 h 41 min, 01:18 to 03:59). Both revisions give SIGNOFF PASS
in the run itself, each with its record check, and ``make`` ends with exit 0.

``389099c`` keeps the RTL, constraints and layout scripts of release 1.3. It
adds the clock-gate and SRAM watch bench and the internal-state bench
(``verification.rst``), ends ``make signoff`` with one summary of every check,
and lets ``checks/loop_box.tcl`` tell a check that could not run (exit 2) from
a miss (exit 1). Pass 37 gave the same databases as pass 36: ``cmp`` finds
``8_1_route.odb``, the base's ``final.odb`` and the ECO's ``final.odb``
equal, and the GDS files differ only in their time stamp. The placed and
clock-tree databases differ from pass 36's in a few bytes of one net's and
one instance's records (6 and 3 bytes), and every database from the global
route on is the same file. The ECO ran the
same rounds as in release 1.3.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup at 8.5 ns (flow)
     - Hold at fast
     - Cells touched (total)
   * - base
     - -0.145 ns (2 endpoints)
     - +0.039 ns
     - 0
   * - 1 (fresh global route, after RSZ-0074 on the stored guides)
     - -0.034 ns (1 endpoint)
     - +0.038 ns
     - 121 (0.23%)
   * - 2 (stored guides)
     - +0.312 ns
     - +0.040 ns
     - 153 (0.29%)

Sign-off
--------

``runs/signoff.csv`` held pass 36's figures for both revisions, and neither
run renewed it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Base, 8.8 ns
     - ECO, 8.5 ns
   * - Verdict in the run
     - **SIGNOFF PASS**, 30 passed (not applicable: frozen, rebuilt, levels,
       faults)
     - **SIGNOFF PASS**, 31 passed (not applicable: rebuilt, levels, faults)
   * - Setup at slow
     - +0.155 ns (worker 1's ``reverse_q[11]`` to its backward branch unit)
     - +0.263 ns (``sym_valid`` to ``sym_ready_reg``)
   * - Hold, worst corner and mode
     - +0.025 ns
     - +0.012 ns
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
   * - Coverage, lines and branches
     - 99.38% and 98.60%
     - the same
   * - Mutants, all and control
     - 29 of 30 and 17 of 20 (108 survived)
     - 29 of 30 and 18 of 20 (108 proved equivalent)

Both runs caught mutants 13, 18 and 99 with the watch bench's ``idle`` runs
(``seed=3`` in the base's run, ``seed=1`` in the ECO's). 19, 96 and 105
survived in both, and 108 scattered as ``verification.rst`` describes.

Release bars
------------

``signoff run CONFIG --release`` was run on both revisions' databases in the
run's checkout after the make run (``build/so_rel_base`` and
``build/so_rel_eco``).

Both give **SIGNOFF PASS**: the base 30 passed and the ECO 31 passed, with
the same figures as the runs in make. Nothing fails only at a release. What
the release bars leave out or count otherwise is in their notes:

* the mutant and coverage checks count the design's bench alone, without the
  watch bench. The draws give 28 of 30 (11 and 13 proved equivalent) and 17
  of 20 (108 proved equivalent, 109 set aside) on both revisions, with 18,
  19, 96, 99 and 105 surviving, against bars of 26 of 30 and 14 of 20.
  Coverage stays at 99.38% and 98.60%;
* the kit's extra DRC rules were not run, since the block has over 10,000
  cells, and density was not checked. The main rules are clean on both.

Project checks
--------------

The summary at the end of the run:

.. code-block:: text

   signoff summary
     PASS     signoff                  sctcm_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults
     PASS     signoff                  sctcm_dec_eco: 31 passed; not applicable: rebuilt, levels, faults
     PASS     power_sources            feed points against signoff/sctcm_dec.power.toml
     PASS     eco_budget               build/eco/final.odb
     PASS     views_readback           build/views
     PASS     views_readback           build/eco_views
     PASS     check_floorplan          build/flow/final.odb
     PASS     check_floorplan          build/eco/final.odb
     FAILED   loop_box                 build/flow/5_2_place.odb (exit 1, see build/flow/5_2_place.loops.log; listed in signoff/pending)
     FAILED   loop_box                 build/flow/8_1_route.odb (exit 1, see build/flow/8_1_route.loops.log; listed in signoff/pending)
     FAILED   loop_box                 build/flow/final.odb (exit 1, see build/flow/final.loops.log; listed in signoff/pending)
     FAILED   loop_box                 build/eco/final.odb (exit 1, see build/eco/final.loops.log; listed in signoff/pending)
     PASS     reset_xprop_rtl          build/flow
     ...
     PASS     clock_tree_shift_fast    build/eco
   signoff_summary: OPEN: listed loop_box
   make exit 0

All twenty ``checks/run_all.sh`` checks passed, ten on each revision. The
base's tree has insertion 2.080 to 2.530 ns and skew 0.449 ns at slow
(0.358 ns at typical, 0.301 ns at fast), and the ECO's 2.082 to 2.506 ns and
0.424 ns (0.338 and 0.286 ns). ``checks/eco_budget.tcl`` passed at 0.29%
(153 of 52,460 cells).

``checks/loop_box.tcl`` failed on all four databases with the boxes of
pass 36 (worker 0 forward 354.0 x 64.3 um, worker 0 backward
236.8 x 90.7 um, worker 1 forward 283.6 x 98.3 um over extrinsic bank 1,
worker 1 backward 382.6 x 52.9 um on the final databases, against
200 x 200 um). The miss stays listed in ``signoff/pending``.
