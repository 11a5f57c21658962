Release 1.2
===========

Release 1.2 is commit ``bcdfc63``. Its run, pass 35, is ``make -j2 signoff``
in a clean checkout of that commit, run once without a stop. The base
revision signs off at 8.8 ns. The ECO revision misses 8.5 ns by 0.034 ns on
one endpoint.

``bcdfc63`` adds two changes to release 1.1 (``c29085e``), both aimed at the
misses of pass 34:

* Every register that drives only an SRAM input is placed beside that input,
  as the capture flops are (534 registers). Pass 34's symbol bank 7
  ``A_MEN`` had been driven by a ``sg13g2_buf_2`` 500 um away.
* The base takes up to two routed rounds and stops only with no antenna net
  left. A round that fails on the stored guides runs on a fresh global route.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - Pass 35
     - Pass 34 (release 1.1)
   * - Placement, setup after repair
     - +0.660 ns
     - +0.683 ns
   * - Clock tree, insertion (placement estimates)
     - 2.264 to 2.514 ns
     - 2.145 to 2.595 ns
   * - Global route, after repair
     - +0.261 ns (-0.039 ns at 8.5 ns), overflow 0, 4.55 m
     - +0.459 ns (+0.159 ns at 8.5 ns), overflow 0, 4.42 m
   * - Detailed route
     - 0 markers; antennas 121, 7, 1, then 0 nets
     - 0 markers; antennas 143, 9, then 0 nets
   * - Routed, before the round
     - -0.710 ns (2 endpoints, the packer's beat select), hold -0.073 ns at
       fast
     - -0.197 ns (1 endpoint), hold -0.049 ns at fast
   * - Routed round 1
     - 185 cells; +0.155 ns, hold +0.039 ns at fast, 0 antenna nets,
       0 markers, so no second round
     - 168 cells; -0.030 ns, 1 antenna net
   * - ECO base at 8.5 ns
     - -0.145 ns (2 endpoints)
     - -0.330 ns (2 endpoints)
   * - ECO round 1
     - failed on the stored guides (RSZ-0074), then on a fresh global route:
       -0.034 ns on 1 endpoint, hold +0.038 ns at fast, 121 cells (0.23%),
       0 antenna nets
     - the same way: +0.057 ns, 115 cells (0.22%)

The packer's beat select again lost most at the detailed route (from
+0.261 ns at global route to -0.710 ns), and the round's sizing recovered
it. The ECO's remaining path is worker 1's reversal buffer
(``reverse_q[10]``) to the backward branch unit (``parallel_max_q[3][1]``),
where a ``sg13g2_buf_1`` drives 235 fF. ``make signoff`` runs one ECO round
(``ECO_ROUNDS``), so no second round was tried in the run.

Sign-off
--------

In the make signoff run, ``signoff run`` gave:

* base: SIGNOFF FAIL, 29 passed, failed record only (``runs/signoff.csv``
  held release 1.1's figures: setup -0.0297 ns against +0.155 ns, and power
  and wire length beyond 2%);
* ECO: SIGNOFF FAIL, 29 passed, failed slack (-0.034 ns, no pending row) and
  record.

With the ECO's miss written into ``signoff/pending``, ``signoff run
--record`` on the same databases (``build/so_rec`` and ``build/so_rec_eco``
in the run's checkout) renewed ``runs/signoff.csv`` and gave:

* base: **SIGNOFF PASS**, 29 passed (not applicable: frozen, rebuilt,
  levels, faults, and record, which was written);
* ECO: SIGNOFF OPEN, 29 passed, open slack.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Base, 8.8 ns
     - ECO, 8.5 ns
   * - Setup at slow
     - +0.155 ns
     - -0.034 ns, 1 endpoint
   * - Hold (sign-off, worst corner)
     - +0.025 ns
     - +0.007 ns
   * - Slew, capacitance, fanout
     - within the limits
     - within the limits
   * - Antennas, DRC, LVS
     - clean
     - clean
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
``checks/run_all.sh`` passed all ten checks on each revision: over the
flip-flop and SRAM clock pins the base's tree has insertion 2.080 to
2.530 ns and skew 0.449 ns at slow (0.358 ns at typical, 0.301 ns at fast),
and the ECO's 2.082 to 2.513 ns and 0.431 ns (0.345 and 0.292 ns).
``checks/eco_budget.tcl`` passed at 0.23% (121 of 52,460 cells). Both
revisions' views were built and read back. The run took 2 h 15 min and
exited with an error, from the record check, the ECO's setup and the loop
boxes.

``checks/loop_box.tcl`` failed on all four databases. On the base's final
database:

.. list-table::
   :header-rows: 1

   * - Loop
     - 10-90% box (um)
     - Macro in the full box
     - Longest net (um, routed)
   * - worker 0 forward
     - 354.0 x 64.3
     - none
     - 435.9
   * - worker 0 backward
     - 236.8 x 90.7
     - none
     - 367.5
   * - worker 1 forward
     - 283.6 x 98.3
     - extrinsic bank 1
     - 359.4
   * - worker 1 backward
     - 382.6 x 52.9
     - none
     - 682.1

ECO with more rounds
--------------------

The ECO stage was run again on pass 35's base by hand, with ``flow/eco.tcl``
of ``bcdfc63``, ``ECO_ROUNDS=3`` and 4 threads (``make signoff`` runs it on 8
with one round):

.. list-table::
   :header-rows: 1

   * - Round
     - Setup at 8.5 ns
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

Round 1 on 4 threads ended exactly as pass 35's round on 8. Round 2 met
timing with 0 antenna nets and 0 markers, so no third round ran. ``make
signoff`` now allows three rounds, and the ECO stage's content stamp includes
``flow/eco.mk``, where the count is set, so that a new count reruns the stage.

``signoff run signoff/sctcm_dec_eco.toml --only slack,electrical,antenna,frozen,equiv``
on the trial's final database (against pass 35's base) passed all five
checks: setup and hold at every corner and mode, slew, capacitance and
fanout, antennas, the frozen comparison and equivalence. That run is partial
(no DRC, LVS, IR or bench on this database), so the trial is not signed off.
