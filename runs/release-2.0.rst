Release 2.0
===========

Release 2.0 carries the spare cells in the base and adds revision B, made by
a metal-only ECO on the timing ECO's routed database (``metal-eco.rst``). Its
run is ``make -j3 signoff`` in a clean checkout with an empty home folder,
which builds the three revisions from synthesis to GDS and views, runs the
sign-off command on each and the project's checks on each database.

Pass 39: the first attempt
--------------------------

Pass 39 is ``make -j3 signoff`` in a clean checkout of ``255ecdc``, run once
without a stop (11:59 to 15:24, 3 h 25 min). It failed on the base's
sign-off, and ``make`` ended with exit 2:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 260 s
         fail slew/func/slow_1p08V_125C: 6 pins over; worst _36579_/A 2.546 ns (at most 2.507), _36626_/A 2.546 ns (at most 2.507)
         fail slew/shift/slow_1p08V_125C: 6 pins over; worst _36579_/A 2.546 ns (at most 2.507), _36626_/A 2.546 ns (at most 2.507)
   SIGNOFF FAIL sctcm_dec (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

The six pins are on one net, ``_07809_``. A ``sg13g2_nor2_1`` at
(466, 896) drives two ``sg13g2_nand2_1`` inputs 330 um to the north and three
antenna diodes, which the antenna repair after the first detailed route had
put there. The flow's own report of the routed base (``drt_drv.rpt``) listed
the same six pins, but no step acted on it.

The placement had come out differently from pass 38's (``repeatability.rst``),
and the routed base took another course:

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass 38 (trial)
     - Pass 39
   * - routed base before repair, 8.8 ns
     - -0.581 ns
     - -0.581 ns
   * - repair round 1
     - -0.057 ns, 177 cells
     - -0.294 ns, 185 cells, no pin over its slew limit
   * - repair round 2 (incremental route failed, fresh global route)
     - +0.344 ns, 129 cells
     - +0.266 ns, 135 cells, six pins over the slew limit
   * - base sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF FAIL on ``electrical``, 29 passed
   * - timing ECO at 8.5 ns
     - +0.044, then +0.338 ns after one round, 49 cells (0.09%)
     - -0.034, then +0.277 ns after one round, 57 cells (0.11%)
   * - timing ECO sign-off
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed, record included
   * - metal ECO
     - 9 spares, +0.338 ns, 6 min
     - the same 9 spares, +0.277 ns, 4 min
   * - revision B sign-off
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed, record included

The second round had routed the block afresh, because its incremental route
failed, and its detailed route raised the net's extracted capacitance at the
slow corner from 137 fF to 193 fF. The round's ``repair_design`` had seen the
first round's wires, on which the net was within its limit. The timing ECO's round repaired the net
with the rest, so the timing ECO and revision B were clean.

Every other check of the run passed: the mask list (nine masks, Metal1 to
Metal5 and Via1 to Via4), the spare listings of the three databases, the
views read back, the floorplan check, the ECO budget, and ``checks/run_all.sh``
on each revision (clock skew at slow 0.325, 0.324 and 0.315 ns). The loop
boxes were those of pass 38, listed in ``signoff/pending``.

Fix
---

``495ec25`` makes the routed rounds act on the slew and capacitance limits.
The extraction counts the pins over either limit, a round runs while any are
left (the base now allows three rounds), and a round that leaves fewer pins
over their limits is kept unless it brings negative slack that was not there
before. The timing ECO's rounds stop only with none left, and the metal ECO
fails on any.

The third round was tried first on pass 39's second-round database, with
the new scripts, at the flow's 8 threads:

.. code-block:: text

   extract drt_repair_3.before: setup 0.266 ns, TNS 0.0 ns, 0 endpoints, hold 0.083 slow 0.026 fast, 6 slew and 0 capacitance pins over
   drt repair 3: 35 cells changed
   extract drt_repair_3.after: setup 0.455 ns, TNS 0.0 ns, 0 endpoints, hold 0.158 slow 0.048 fast, 0 slew and 0 capacitance pins over
   round: 0.4545217664226137 ns setup, 52 cells touched

The round sized the net's driver up to ``sg13g2_nor2_2``, and the antenna
repair after its detailed route added a fourth diode to the net.

Pass 40: release 2.0
--------------------

Release 2.0 is commit ``495ec25``. Its run, pass 40, is ``make -j3 signoff``
in a clean checkout of that commit with an empty home folder, run once
without a stop (14:52 to 17:48, 2 h 55 min). ``make`` ended with exit 0.
Pass 40 gave pass 39's databases up to the routed base's second round,
``5_2_place.odb`` included, and its third round gave the same database as
the trial above.

.. list-table::
   :header-rows: 1

   * - Step
     - Pass 40
   * - routed base before repair, 8.8 ns
     - -0.581 ns
   * - repair round 1
     - -0.294 ns, 185 cells
   * - repair round 2 (incremental route failed, fresh global route)
     - +0.266 ns, 135 cells, six pins over the slew limit
   * - repair round 3
     - +0.455 ns, 52 cells, no pin over a limit
   * - timing ECO at 8.5 ns, start
     - +0.155 ns, hold +0.048 ns at fast
   * - timing ECO round 1 (repair aims 0.3 ns past the period)
     - +0.292 ns, 9 cells (0.02%), 21.7 min
   * - metal ECO
     - 9 spare gates and 1 spare diode, +0.292 ns, 7 min

The timing ECO's round is the routed round of the base at 8.5 ns, and with
the base at +0.155 ns it had only 9 cells to change. The metal ECO took the
same nine gates as passes 38 and 39, and its first detailed route left the
patch's event net over the antenna ratio, so it joined a spare diode to it
and routed it again::

    antenna 1       antennanp spare_grid_x1089y992_antennanp_1             meco_sof_event
    nets with new pins: 32
    router markers: 0
    antenna nets: 0
    nets without wires: 0
    timing at 8.5 ns: setup 0.292 ns, hold 0.160 ns slow and 0.044 ns fast

The mask list against the timing ECO's GDS::

    Metal1 8/0                    58
    Metal2 10/0                  186
    Via1 19/0                     59
    Via2 29/0                    257
    Metal3 30/0                  174
    Via3 49/0                     94
    Metal4 50/0                   65
    Via4 66/0                     43
    Metal5 67/0                   21
    mask_diff: PASS, 9 masks change: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

Sign-off in the run
~~~~~~~~~~~~~~~~~~~

Each configuration ran in the make run, with its record check against the
rows that pass 38 wrote in ``runs/signoff.csv``. The csv was not renewed.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Figure
     - Base, 8.8 ns
     - Timing ECO, 8.5 ns
     - Revision B, 8.5 ns
   * - verdict
     - **SIGNOFF PASS**, 30 passed (not applicable: frozen, rebuilt,
       levels, faults)
     - **SIGNOFF PASS**, 31 passed (not applicable: rebuilt, levels,
       faults)
     - **SIGNOFF PASS**, 31 passed (not applicable: rebuilt, levels,
       faults)
   * - setup at slow
     - +0.455 ns
     - +0.292 ns
     - +0.292 ns
   * - hold, worst corner and mode
     - +0.048 ns (func, fast)
     - +0.048 ns (func, fast)
     - +0.044 ns (func, fast)
   * - worst slew at slow
     - 0.455 ns against 0.595 ns (an SRAM address pin)
     - 0.432 ns against 0.595 ns
     - 0.432 ns against 0.595 ns
   * - IR drop, static
     - VDD 0.08%, VSS 0.57%
     - VDD 0.08%, VSS 0.59%
     - VDD 0.08%, VSS 0.59%
   * - power (workload, typical)
     - 110.5 mW
     - 114.4 mW
     - 114.4 mW
   * - cell area, wire length
     - 918,894 um2, 3,535,685 um
     - 918,970 um2, 3,535,870 um
     - 918,970 um2, 3,537,543 um
   * - clock skew (sign-off's figure)
     - 0.343 ns
     - 0.340 ns
     - 0.336 ns
   * - equivalence
     - ``equiv`` and ``rtl`` pass
     - ``equiv`` against the base netlist and ``rtl`` pass
     - ``equiv`` against revision B's netlist and ``rtl`` against revision
       B's RTL pass
   * - ``frozen`` (cells added, removed, resized, moved; nets rerouted)
     - not applicable
     - 4, 0, 3, 3; 23,332
     - 0, 0, 0, 0; 48
   * - coverage, lines and branches
     - 99.38%, 98.60%
     - the same
     - the same
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - record
     - passes
     - passes
     - passes

Revision B's 48 rerouted nets are the 32 with new pins, the 14 clock-trunk
nets and two neighbours that the router moved. ``frozen`` held ports, pins,
pin order, outline, base layers, the clock tree, TopMetal1 and TopVia1.

Release bars
~~~~~~~~~~~~

``signoff run CONFIG --release`` was run on the three revisions' databases in
the run's checkout after the make run (``build/so_rel_base``,
``build/so_rel_eco`` and ``build/so_rel_meco``). Each gives **SIGNOFF PASS**:
the base 30 passed, the timing ECO and revision B 31 passed, with the figures
of the runs in make and the record checks included. At a release the mutant
and coverage checks count the design's bench alone, without the watch bench:
28 of 30 (two proved equivalent) and 17 of 20 (one proved equivalent, 109 set
aside) on each revision, with 18, 19, 96, 99 and 105 surviving, against bars
of 26 of 30 and 14 of 20. Coverage stays at 99.38% and 98.60%. The kit's extra
DRC rules were not run, since the block has over 10,000 cells, and density was
not checked.

Project checks
~~~~~~~~~~~~~~

The summary at the end of the run:

.. code-block:: text

   signoff summary
     PASS     signoff                  sctcm_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults
     PASS     signoff                  sctcm_dec_eco: 31 passed; not applicable: rebuilt, levels, faults
     PASS     signoff                  sctcm_dec_meco: 31 passed; not applicable: rebuilt, levels, faults
     PASS     power_sources            feed points against signoff/sctcm_dec.power.toml
     PASS     eco_budget               build/eco/final.odb
     PASS     mask_diff                build/meco/final.gds
     PASS     spare_list               build/flow/final.odb
     PASS     spare_list               build/eco/final.odb
     PASS     spare_list               build/meco/final.odb
     PASS     views_readback           build/views
     PASS     views_readback           build/eco_views
     PASS     views_readback           build/meco_views
     PASS     check_floorplan          build/flow/final.odb
     PASS     check_floorplan          build/eco/final.odb
     PASS     check_floorplan          build/meco/final.odb
     FAILED   loop_box                 build/flow/5_2_place.odb (exit 1, see build/flow/5_2_place.loops.log; listed in signoff/pending)
     ...
     FAILED   loop_box                 build/meco/final.odb (exit 1, see build/meco/final.loops.log; listed in signoff/pending)
     PASS     reset_xprop_rtl          build/flow
     ...
     PASS     clock_tree_shift_fast    build/meco
   signoff_summary: OPEN: listed loop_box
   make exit 0

All thirty ``checks/run_all.sh`` checks passed, ten on each revision.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Timing ECO
     - Revision B
   * - clock insertion at slow, skew at slow, typical, fast
     - 2.112 to 2.438 ns; 0.326, 0.261, 0.223 ns
     - 2.111 to 2.434 ns; 0.322, 0.257, 0.219 ns
     - 2.116 to 2.434 ns; 0.319, 0.254, 0.217 ns
   * - spare listing
     - 644 spare cells (161 ties), 0 used
     - 644, 0 used
     - 644, 10 used
   * - ECO budget
     - not applicable
     - 0.02% (6 added, 3 resized, 0 moved; 9 of 53,238 cells)
     - not applicable (``frozen``: none added, removed, resized or moved)

``checks/loop_box.tcl`` failed on all five databases with the boxes of passes
35 to 39 (worker 0 forward 354.0 x 64.3 um, worker 0 backward 236.8 x
90.7 um, worker 1 forward 283.6 x 98.3 um over extrinsic bank 1, worker 1
backward 382.8 x 52.9 um on the final databases, against 200 x 200 um). The
miss stays listed in ``signoff/pending``.

The budget check and ``frozen`` count the timing ECO's cells differently (6
added and 3 resized, against 4 added, 3 resized and 3 moved). The cause was
not looked into, and both counts are far within the 3% budget.

Not run or left open
~~~~~~~~~~~~~~~~~~~~

* The metal ECO routes 16 nets besides the 32 with new pins: the 14 clock
  trunk nets, whose stored wires the router cannot read back, and two
  neighbours. Holding them would need the trunk kept as fixed wiring, which
  was not tried.
* The spare flip-flops are on no scan chain, so a fix that uses one leaves
  that flop out of scan.
* The placement stage does not repeat exactly (``repeatability.rst``); a run
  of this commit can take another course through the routed rounds.
