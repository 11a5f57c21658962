Release 1.0 (pass 31)
=====================

Pass 31 is ``make -j2 signoff`` in a clean checkout of ``12c9325``, taken on
from the detailed-route stage with ``df90f78``. It built both revisions from
synthesis to GDS and views, ran the sign-off command on each and the
project's own checks on each database.

The first start of pass 31 dropped its routed round (below) and was stopped
in the ECO stage. The checkout was then pulled to ``df90f78``, which changes
only ``flow/repair_round.tcl``, and ``make -j2 signoff`` was started again in
it. The stages up to global route have no input from that file, so their
content stamps held and make rebuilt from the detailed-route stage on.
Placement does not repeat exactly between runs (``thread-count.rst``), so a
fresh checkout of ``df90f78`` would place differently. The figures below are
those of this run.

Base revision
-------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / TNS (ns), failing endpoints
     - Hold WNS at fast (ns)
     - Other
   * - global route, after repair
     - -0.736 / -8.8
     - +0.022
     - overflow 0, 5,074,502 um of wire
   * - detailed route
     - -1.359 / -57.6, 167
     - -0.059
     - 0 markers, antenna rounds 209, 10, 3, 0 nets
   * - after the routed round
     - -0.563 / -10.1, 53
     - +0.003
     - 530 cells touched, 0 markers, antenna rounds 47, 3, 0 nets

The routed round's global route ended over the adjusted capacity in a few
gcells (GRT-0115), and its antenna rounds' detailed routes took 1,051 and
then 95 guides with the congestion mark cleared, then ended with 0 markers.
Its legalization returned one sized-up loop register of worker 1
(``loop_metric[1]``) to its former size, and still left two new wire
buffers without room within 400 by 40 um, which the free legalization then
placed. The ECO round's legalization returned three (``loop_metric[1]``,
``[10]``, ``[30]``) and then placed every cell within 200 by 20 um.

The worst setup path is worker 1's backward recursion, from
``loop_metric[1]`` to ``beta[21]`` (-0.563 ns). Three ``sg13g2_o21ai_1``
cells in it each drive 53 to 60 fF in 0.65 to 0.87 ns, and an
``sg13g2_nand4_1`` drives 65 fF in 1.03 ns. None of them has a larger size.

ECO revision
------------

The ECO stage took one round at 8.5 ns on a copy of the routed base
(``build/eco/rounds.txt``)::

    round    period  setup_ns     tns_ns failing  hold_slow  hold_fast  touched    total percent  antenna markers  minutes
    base       8.50    -0.863      -41.2     168      0.131      0.003        0        0    0.00        0       -      0.9
    round1     8.50    -1.227      -29.0     113      0.087      0.015      163      163    0.31        0       0     29.1

The incremental start stopped on the first design repair (RSZ-0074 on
``_29840_``), and the repair went on with the changed nets on placement
estimates. It resized 95 cells, swapped pins, removed 3 buffers and added
hold buffers. ``checks/eco_budget.tcl`` passes at 0.31% (163 of 53,231
cells: 95 resized, 2 moved, the rest added or removed). The failing
endpoints fell from 168 to 113 and TNS from -41.2 to -29.0 ns, but the worst
slack fell by 0.36 ns. The new worst path is in worker 0's backward loop
(``loop_metric[21]`` to ``loop_metric[12]``), where an ``sg13g2_nand4_1``
drives 136 fF in 2.0 ns::

    base.odb:            _63046_ (nand4_1) -> place9697 (buf_1) -> _63308_ (mux2_1, 230 um south), _63047_
    round_1.output.odb:  _63046_ (nand4_1) -> _63308_, _63047_

The repair removed ``place9697``, which had kept the mux across the macro row
off the ``nand4_1``. On placement estimates the merged net runs straight
across the row, where its route goes round it. ``e046a80``, after the
release, removes no buffer when the changed nets are timed on estimates
(``-skip_buffer_removal``). Its ECO stage, run on pass 31's flow folder in a
scratch checkout (``make -o`` on the base's databases, 4 threads), made the
same kind of round without removing a buffer::

    round    period  setup_ns     tns_ns failing  hold_slow  hold_fast  touched    total percent  antenna markers  minutes
    base       8.50    -0.863      -41.2     168      0.131      0.003        0        0    0.00        0       -      1.3
    round1     8.50    -0.732      -26.3     119      0.091      0.015      143      143    0.27        0       0     45.8

That trial is not part of the release and was not signed off.

Sign-off
--------

``signoff run`` on both revisions in the run's ``make signoff``
(``build/signoff/sctcm_dec.log`` and ``sctcm_dec_eco.log``)::

    SIGNOFF FAIL sctcm_dec (not signed off): 27 passed; failed: antenna; open: slack, electrical;
      not applicable: frozen, rebuilt, levels, faults
    fail pending/*: nothing fails under the pending row sctcm_dec:antenna: remove the row
    fail slew/func/slow_1p08V_125C: 3 pins over; worst g_worker[1].u_worker.beta_start[26]_reg/D 2.636 ns (at most 2.507)
    fail setup/func/slow_1p08V_125C: -0.56349 ns (at least 0), g_worker[1].u_worker.u_bwd_acs.loop_metric[1]_reg/Q
      to g_worker[1].u_worker.beta[21]_reg/D; 53 of 15262 endpoints miss, by 10.11 ns in all

    SIGNOFF FAIL sctcm_dec_eco (not signed off): 28 passed; failed: record; open: slack, electrical;
      not applicable: rebuilt, levels, faults
    fail wire_length_um: 3.9947e+06, recorded as 4.1071e+06 (within 8.21e+04)
    fail slew/func/slow_1p08V_125C: 1 pins over; worst g_worker[1].u_worker.g_win_bank[0].u_sram.u_macro/A_DIN[16]
      0.5955 ns (at most 0.5952)
    fail setup/func/slow_1p08V_125C: -1.2272 ns (at least 0), g_worker[0].u_worker.u_bwd_acs.loop_metric[21]_reg/Q
      to g_worker[0].u_worker.u_bwd_acs.loop_metric[12]_reg/D; 113 of 15262 endpoints miss, by 28.98 ns in all

The base's antenna check found no net over the ratio, and failed only because
the pending row of pass 28's antenna net covered nothing. The ECO's record
check failed because ``runs/signoff.csv`` held pass 28's ECO. The row is
gone, and ``runs/signoff.csv`` was renewed from the release databases by
``signoff run --record`` in a second checkout of ``df90f78`` that took the
run's flow and ECO folders as they were (every check but ``drc``,
``coverage``, ``mutants``, ``gatesim``, ``frozen`` for the base and
``drc``, ``coverage``, ``mutants``, ``gatesim`` for the ECO, which the run
above had passed).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 8.8 ns
     - ECO, 8.5 ns
   * - Setup WNS (slow), endpoints, TNS
     - -0.563 ns, 53, -10.1 ns
     - -1.227 ns, 113, -29.0 ns
   * - Hold WNS (fast / typical / slow)
     - +0.003 / +0.060 / +0.131 ns
     - +0.013 / +0.041 / +0.087 ns
   * - Slew pins over (slow)
     - 3
     - 1
   * - Static drop, VDD / VSS
     - 0.14% / 0.86%
     - 0.14% / 0.89%
   * - Power on the workload (typical)
     - 113.9 mW
     - 118.0 mW
   * - DRC, LVS, antennas
     - clean
     - clean
   * - ``equiv``, ``rtl``, ``frozen``
     - pass, pass, not applicable
     - pass, pass, pass (6 of 6)
   * - Mutants (all, control)
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20

Project checks and views
------------------------

``flow/check_floorplan.tcl`` passed on both final databases (7,295 flops,
every one a scan flop on one of 8 chains, starting utilization 51.96%), and
``checks/run_all.sh`` passed all ten checks on each revision::

    base  clock_tree: dec_clk insertion min 2.165 mean 2.348 max 2.676 ns, skew 0.511 ns    (slow)
    base  clock_tree: dec_clk insertion min 1.428 mean 1.585 max 1.869 ns, skew 0.440 ns    (typical)
    base  clock_tree: dec_clk insertion min 1.011 mean 1.145 max 1.392 ns, skew 0.380 ns    (fast)
    ECO   clock_tree: dec_clk insertion min 2.168 mean 2.348 max 2.668 ns, skew 0.500 ns    (slow)
    ECO   clock_tree: dec_clk insertion min 1.422 mean 1.585 max 1.861 ns, skew 0.439 ns    (typical)
    ECO   clock_tree: dec_clk insertion min 1.006 mean 1.144 max 1.385 ns, skew 0.379 ns    (fast)

The four-state reset simulation found no unknown control sample on the RTL,
the synthesized and the final netlist of each revision, and the scan shift
passed through all eight chains. ``make views`` and ``make eco-views`` wrote
both revisions' views, and ``checks/views_readback.tcl`` passed on each (201
of 201 LEF signal pins with a GDS label on their layer). ``make signoff``
exited 1, because both sign-off verdicts were FAIL.

Pass 30 and the first start of pass 31
--------------------------------------

Pass 30 was the same command in a clean checkout of ``c1c7574``, the first
commit with the ECO round on the stored guides. Its global route reached
-0.679 ns (TNS -5.4 ns, overflow 0) and its detailed route 0 markers, with
-1.308 ns (TNS -43.0 ns, 144 endpoints) on the extracted wires. The routed
round then stopped, and make with it::

    drt repair 1: 390 cells changed
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: round.tcl, 8 GRT-0116

The round starts the incremental global route with ``-allow_congestion``, but
``global_route`` sets the congestion switch again on every call, and the call
that ends the incremental route did not repeat the option. The legalizer had
moved the round's 29 new wire buffers up to 204 um, because no row within
200 by 20 um or 400 by 40 um had room for them, and a few gcells ended over
their capacity. ``12c9325`` ends the incremental route with
``-allow_congestion`` as well, drops a routed round whose session fails or
that leaves more router markers than its input, and runs an ECO round again
with the whole-block route if it leaves markers. The same round, run again
with the fix on pass 30's routed database (6 threads, outside make), ended
the global route with a warning in place of the error::

    fix round 1: 390 cells changed
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The first start of pass 31 reached -0.736 ns (TNS -8.8 ns, overflow 0) at
global route and -1.359 ns (TNS -57.6 ns, 167 endpoints) on the routed
wires. Its routed round ended the global route congested again, now with the
warning, and the first detailed route of the round took the guides. The
antenna repair that followed saved the guides again with their congestion
mark, and the next detailed route refused them::

    [ERROR DRT-0352] Input route guides are congested.
    drt: repair round 1 failed (child process exited abnormally), dropped

The stage kept the routed database, so the base would have gone on with
-1.359 ns. The same failure came in pass 30's round run again with the first
fix. ``df90f78`` writes the marked guides again without the mark before each
detailed route (``clear_congested_guides``), and a round that leaves more
router markers than its input is still dropped.

With ``df90f78`` the round on pass 30's routed database ran to the end (6
threads, outside make). Its detailed routes took 934 and then 56 guides with
the mark cleared, and it went from -1.308 ns (TNS -43.0 ns, 144 endpoints,
hold -0.056 ns at fast) to -0.782 ns (TNS -13.8 ns, 66 endpoints, hold
+0.014 ns at fast), with 471 cells touched, 0 antenna nets and 0 router
markers. Pass 30 was not carried further.

What is open
------------

Neither revision is signed off. Setup misses at the slow corner on both, by
0.563 ns at 8.8 ns and by 1.227 ns at 8.5 ns, with the causes above, and the
slew misses stay open (3 pins on the base, 1 on the ECO). They stand in
``signoff/pending``. The sign-off command was not run again after the pending
row and ``runs/signoff.csv`` were corrected, except for the ``--record`` runs
named above, which left out ``drc``, ``coverage``, ``mutants`` and
``gatesim``. In this run's mutant draw, mutant 108, which the project's miter
proves equivalent (``verification.rst``), did not conclude in the command's
own analysis and counted as a survivor (16 of 20 in control logic, bar 14).
