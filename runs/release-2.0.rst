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
