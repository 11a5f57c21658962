Release 1.1
===========

Release 1.1 is commit ``c29085e``. Its run, pass 34, is ``make -j2 signoff``
in a clean checkout of that commit, run once from synthesis to the project's
checks without a stop. It built both revisions to GDS and views, ran the
sign-off command on each, and ran the floorplan check, the loop-box check and
``checks/run_all.sh`` on each. ``runs/signoff.csv`` was then renewed from the
same databases with ``--record``. Neither revision signs off.

Pass 33 ran ``3aae20b`` the same way, 25 minutes earlier. The two commits
differ only in ``checks/loop_box.tcl`` (the routed-length fix), and every
database of the two runs is the same file, from ``synth.v`` to the ECO's
``final.odb`` (``runs/repeatability.rst``). Pass 33's loop-box check stopped
with a Tcl error on the final databases, which is what ``c29085e`` fixed.

What changed since release 1.0
------------------------------

* The split macro arrangement (``runs/arrangements.rst``): each worker's
  datapath in one region with both its window banks facing it, the symbol
  channels kept to their pin strips, and a 40 um west channel for the clock
  trunk.
* The placement rules for hand-off, start and extrinsic output registers are
  gone.
* Placement, clock-tree and global-route repair aim 0.6 ns past the period,
  and the routed round 0.3 ns.
* Routed repair rounds time the changed nets on global routes only. A round
  that fails on the stored guides (RSZ-0074) runs again on a fresh global
  route of the block.
* The packer strip keeps its rows, and the symbol pin strips are whole rows.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Pass 34
   * - Synthesis
     - 41,178 cells
   * - Floorplan
     - die 2,177.28 x 1,451.52 um, 51.96%, pin strips of 8 rows, writer strip
       200 um and packer strip 170 um of rows, slot 59.68 um
   * - Placement
     - setup +0.683 ns after repair
   * - Clock tree
     - setup +0.707 ns, insertion 2.145 to 2.595 ns (placement estimates)
   * - Global route
     - overflow 0, 4.42 m after repair; setup -3.505 ns before repair,
       +0.459 ns after (+0.159 ns at 8.5 ns), hold +0.049 ns at fast
   * - Detailed route
     - 0 markers; antennas 143 nets, then 9, then 0
   * - Routed, before the round
     - setup -0.197 ns (1 endpoint), hold -0.049 ns at fast
   * - Routed round
     - 168 cells; setup -0.030 ns (1 endpoint), hold +0.042 ns at fast,
       1 antenna net left after four diode rounds, 0 markers
   * - ECO base at 8.5 ns
     - setup -0.330 ns (2 endpoints, TNS -0.4 ns), hold +0.042 ns at fast
   * - ECO round 1
     - failed on the stored guides (RSZ-0074 on ``net10724``), run again on
       a fresh global route: setup +0.057 ns, hold +0.038 ns at fast,
       115 cells (0.22% of 52,257), 0 antenna nets, 0 markers. Timing met,
       no further round.

From global route to the routed database the setup slack fell by 0.656 ns,
close to the 0.6 ns margin taken from pass 31.

Sign-off
--------

``signoff run`` in the make signoff run, on each final database:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - Base, 8.8 ns
     - ECO, 8.5 ns
   * - Verdict
     - SIGNOFF FAIL: 26 passed, failed antenna and record, open slack and
       electrical
     - SIGNOFF FAIL: 28 passed, failed slack and record, open electrical
   * - slack
     - -0.0297 ns, 1 of 15,262 endpoints, ``packer_beat[5]`` to
       ``out_data[18]``
     - met (+0.057 ns). Failed only because the pending row of release 1.0
       covered nothing.
   * - antenna
     - 1 net: ``net15186`` on Metal3 at ``_59852_/A2``, ratio 442 against 200
     - clean
   * - electrical
     - 1 slew pin: symbol bank 7's ``A_MEN`` at 0.622 ns against 0.595 ns
     - the same pin at 0.613 ns
   * - record
     - ``runs/signoff.csv`` held pass 31's power, setup and wire length
     - the same
   * - DRC, LVS, equiv, rtl, gatesim, bench, coverage, mutants
     - pass
     - pass, with ``frozen`` (6 of 6) against the base
   * - IR drop, static
     - VDD 1.44 mV (0.12%), VSS 6.66 mV (0.56%)
     - VDD 1.46 mV (0.12%), VSS 6.89 mV (0.57%)
   * - Power (workload)
     - 108.8 mW
     - 112.6 mW

With the pending rows of ``signoff/pending`` written for these misses,
``signoff run --record`` on the same databases (``build/so_rec`` and
``build/so_rec_eco`` in the run's checkout) renewed ``runs/signoff.csv``
and gave:

* base: SIGNOFF OPEN, 26 passed, open antenna, slack and electrical;
* ECO: SIGNOFF OPEN, 29 passed, open electrical.

The failing setup path is the packer's beat select, a 32-way fan-out that
placement repair had built from ``sg13g2_buf_1`` and ``sg13g2_buf_2``
(0.8 to 1.3 ns a stage), across the die from the symbol banks to the
``out_`` registers. The routed round only sizes cells and could not finish
it. The ``A_MEN`` pin of symbol bank 7 was driven by a ``sg13g2_buf_2``
500 um away, because the enable register was left to the placer.

Project checks
--------------

``flow/check_floorplan.tcl`` passed on both final databases.
``checks/run_all.sh`` passed all ten checks on each revision. Over the
flip-flop and SRAM clock pins the base's clock tree has insertion 1.977 to
2.370 ns and skew 0.393 ns at slow (0.313 ns at typical, 0.271 ns at fast),
and the ECO's 1.941 to 2.345 ns and 0.404 ns (0.297 and 0.252 ns).
``checks/eco_budget.tcl`` passed at 0.22%. Both revisions' views were built
and read back (201 of 201 pins). The mutant draw caught 28 of 30 and 17 of
20 in control logic. The run took 2 h 27 min.

``checks/loop_box.tcl`` failed on every database, as listed in
``signoff/pending``. On the final database:

.. list-table::
   :header-rows: 1

   * - Loop
     - 10-90% box (um)
     - Macro in the full box
     - Longest net (um, routed)
   * - worker 0 forward
     - 297.0 x 75.6
     - none
     - 350.6
   * - worker 0 backward
     - 247.9 x 83.2
     - none
     - 520.1
   * - worker 1 forward
     - 315.1 x 75.6
     - extrinsic bank 1
     - 398.6
   * - worker 1 backward
     - 455.6 x 45.4
     - none
     - 656.7

Pass 31's databases fail the same check: on its placed database the
backward loops measured 453.5 x 49.1 and 652.7 x 45.4 um, and their longest
nets were 1,224 and 1,354 um of global route.

Open after the release
----------------------

``bcdfc63`` takes the base through up to two routed rounds and places the
registers that drive only an SRAM input beside that input. These changes are
not in release 1.1.

A second routed round on pass 33's base (the same database as pass 34's),
run by hand with ``flow/round.tcl`` of ``c29085e`` on 4 threads, failed on
the stored guides (RSZ-0074 on ``net10724``, the net that stopped the ECO's
round) and was run again on a fresh global route:

.. list-table::
   :header-rows: 1

   * - Figure
     - After round 1 (release)
     - After round 2 (trial)
   * - Setup at slow
     - -0.030 ns, 1 endpoint
     - +0.389 ns
   * - Hold at fast
     - +0.042 ns
     - +0.031 ns
   * - Antenna nets
     - 1
     - 0 (78, then 1, then 0)
   * - Cells touched
     - 168
     - 120 more
   * - ``A_MEN`` slew of symbol bank 7
     - 0.622 ns
     - 0.61 ns (flow report), still over

The trial was not signed off.
