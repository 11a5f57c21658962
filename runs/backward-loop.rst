Backward recursion and its neighbours (passes 25a to 27)
=========================================================

After pass 22 the worst paths were worker 1's backward recursion into its
own metric registers, into the metric copies (``beta``) and into
``beta_last``. These runs found that the loop's cycle crossed a macro row
twice, through the start multiplexers, and that the copies sat far from the
loop. Runs 25a to 25g are scratch checkouts taken to global route on 7 or 8
threads, judged on the figures that ``flow/route.tcl`` writes.

Where the loop's cells were
---------------------------

In pass 22 the backward loop sits in the symbol channel (worker 0 at
y = 1,200 um), while the start registers (``beta_start``), the saved-beta
queue and ``beta_last`` sit across a macro row at y = 980 um. The load
multiplexer of each metric bit reads the start register and the loop's next
value, and the placer put it beside the start register. Every loop path
through the multiplexer therefore went down across the row and back::

    _62154_  (615, 1217)  loop logic, drives the load multiplexer
    _62155_  (614,  979)  load multiplexer, beside beta_start[21]
    _63265_  (608,  971)  beta_last multiplexer

Worker 1's metric copies were placed 850 um east of its loop, beside their
readers in the marginalization unit, with 7 ns of slack on their outputs,
and worker 0's ``extrinsic`` registers in worker 1's alpha channel, on a
clock leaf that arrived 0.7 ns after the earliest sink.

Runs
----

.. list-table:: Figures at the slow corner on global-route parasitics
   :header-rows: 1

   * - Run
     - Change against pass 22
     - Tree estimate (sinks, ns)
     - Before repair (WNS / TNS, ns)
     - After repair (WNS / TNS, ns)
   * - pass 22
     - none
     - 2.244 to 2.605
     - -3.301 / -182
     - -0.461 / -3.3
   * - 25a
     - copies, ``beta_last`` and ``extrinsic`` with the logic that only they
       read, at the middle of that logic's outside drivers
     - 2.262 to 2.577
     - -3.411 / -237
     - -1.616 / -15.2
   * - 25b
     - 25a, at the outside driver nearest the middle of the data's source
       registers
     - 2.272 to 2.622
     - -2.790 / -126
     - -2.631 / -36.0
   * - 25c
     - 25b, and the start registers with their whole output cone at the
       middle of the registers that they load
     - 2.262 to 2.582
     - -2.389 / -157
     - -5.733 / -185
   * - 25d
     - 25b for ``beta_last`` and ``extrinsic`` only
     - 2.156 to 2.553
     - -2.281 / -148
     - -1.588 / -15.7
   * - 25e
     - ``extrinsic`` as in 25b, start registers and their output cone at the
       loop's metric registers
     - 2.172 to 2.481
     - -4.540 / -173
     - -1.429 / -8.4
   * - 25f
     - 25e, with the copies' own multiplexers left with the copies
     - 2.169 to 2.478
     - -3.224 / -174
     - -0.663 / -4.1
   * - 25g
     - 25f, and ``beta_last`` moved as in 25b
     - 2.178 to 2.488
     - -2.559 / -143
     - -1.062 / -6.6

What each run showed:

* 25a: a copy's private cone has two or three outside drivers, the data and
  the load or enable control, and their middle fell on the control's driver,
  870 um from the loop.
* 25b: the copies reached the loop, but the load multiplexers stayed beside
  the start registers across the row, now 220 um from every reader, and one
  drove 313 fF.
* 25c: 790 cells went into the loops' bins, which reached 96 to 103% cell
  area in 50 um bins (pass 22 at most 88% there). The global route after
  repair took a 260 um loop net (``_66044_``) to 584 fF.
* 25d: with the start multiplexers still across the row, moving
  ``beta_last`` left a loop cell driving 298 fF down to them.
* 25e: the copies' multiplexers had moved into the loop with the start cone,
  and a weak o21ai_1 then drove the long wire to its copy, 289 fF.
* 25f: the loop's own paths come to -0.227 ns (pass 22 -0.473 ns after the
  routed round), and the worst paths run from the loop to ``beta_last``
  across the row, -0.663 ns.
* 25g: ``beta_last`` and its multiplexers at the loop made the loop to copy
  paths (-1.062 ns, a nand2_2 driving 295 fF) and the branch metrics
  (-1.026 ns) worse.

25f is the flow of ``6e6554d``: the start registers, their load
multiplexers and the ``extrinsic`` registers are placed by
``flow/gpl.tcl``, the copies and ``beta_last`` are left to the placer.

Routed round with margins (pass 26)
-----------------------------------

Pass 22's round left 10 slew and 18 capacitance pins over in the flow's own
report, none of which the repair had seen, because the detailed route after
it changed nets that it never touched. Pass 26 took pass 22's databases up to
global route (``make -o build/flow/8_1_route.odb eco``, 8 threads) through
the routed stage again with ``repair_design`` aiming 20% under the slew and
capacitance limits.

.. list-table:: After the base's routed round, slow corner, extracted
   :header-rows: 1

   * - Figure
     - Pass 22
     - Pass 26
   * - Setup WNS / TNS
     - -0.791 / -6.1 ns
     - -0.948 / -9.9 ns
   * - Failing endpoints
     - 31
     - 48
   * - Hold (fast)
     - +0.003 ns
     - +0.001 ns
   * - Slew / capacitance pins over (flow report)
     - 10 / 18
     - 1 / 2
   * - Cells touched
     - 312
     - 445
   * - Antenna nets
     - 1
     - 1

The margins took 117 buffers in place of 40 and removed almost every slew and
capacitance miss, while setup lost 0.16 ns. A first start with a hold margin
of 0.1 ns in the base's round inserted 129 hold buffers into the pin
channels, the legalizer placed some out of reach, and the incremental global
route ended congested (GRT-0116); the base's round keeps 0.03 ns. Its ECO
round 1 at 8.5 ns, with a hold margin of 0.08 ns, went from -1.248 to
-1.156 ns on 533 cells, but hold at fast fell to -0.149 ns on symbol bank 7's
data pins after the block was routed again, so the wider margin does not
hold across a full route. The run was stopped there. Antenna rounds three
and four with jumpers only inserted nothing on the two nets left, so they
use diodes again.

Pass 27
-------

Pass 27 is 25f carried on by make in its scratch checkout, whose flow files
equal those of ``6e6554d``, through detailed route, the routed round, GDS and
views (8 threads from the clock tree on). The routed round, its margins
included, is the one of pass 26::

    extract drt_repair_1.before: setup -1.110 ns, TNS -41.3 ns, 159 endpoints, hold -0.088 slow -0.068 fast
    drt: repair round 1, setup -0.583 ns, TNS -8.1 ns, hold 0.011 slow -0.050 fast, 521 cells touched, 0 antenna nets, 0 markers

.. list-table:: Pass 22 and pass 27, sign-off (``--record``) and ``checks/run_all.sh``
   :header-rows: 1

   * - Figure
     - Pass 22
     - Pass 27
   * - Setup WNS / TNS (slow)
     - -0.791 / -6.1 ns
     - -0.583 / -8.1 ns
   * - Failing endpoints
     - 31
     - 57
   * - Hold WNS (fast)
     - +0.003 ns
     - -0.050 ns (4 endpoints)
   * - Slew and capacitance pins over (slow)
     - 10 and 16
     - 1 and 1
   * - Clock pins over 150 ps (typical)
     - 6 (worst 232 ps)
     - 0
   * - Antenna nets
     - 1
     - 0
   * - Clock insertion and skew (slow)
     - 2.196 to 2.890 ns, 0.694 ns
     - 2.173 to 2.674 ns, 0.502 ns
   * - ``checks/run_all.sh``
     - 6 of 10
     - 10 of 10
   * - Static drop VDD / VSS
     - 0.09% / 1.13%
     - 0.13% / 0.81%
   * - Power (workload, typical)
     - 114.6 mW
     - 113.5 mW
   * - Setup at 8.5 ns (ECO base row)
     - -1.091 ns, 129 endpoints
     - -0.883 ns, 157 endpoints

The worst setup path is now inside worker 0's loop (``bwd_branch[100]`` to
``loop_metric[20]``), followed by the loops' paths to ``beta_last``, whose
registers still sit across the row beside the saved-beta queue. The hold
misses are worker 1's window bank 0 write data (``macro_wdata[7]`` to
``A_DIN[7]``). The round's hold repair ended at +0.030 ns on its own
parasitics, its legalization fell back to the free legalizer (DPL-0036 at the
200 um and 400 um reach), and the detailed route afterwards changed the
wires. Which of the two moved these paths was not traced. What was not run: ``make signoff`` in a clean checkout
of ``6e6554d``, and the ECO's sign-off on pass 27.

ECO on pass 27
--------------

``make eco`` in pass 27's checkout timed the routed base at 8.5 ns and ran
one round (``build/eco/rounds.txt``)::

    round    period  setup_ns     tns_ns failing  hold_slow  hold_fast  touched    total percent
    base       8.50    -0.883      -39.1     157      0.011     -0.050        0        0    0.00
    round1     8.50    -1.795      -65.9     175      0.009     -0.122      593      593    1.11

The round's repair expected -0.270 ns on its parasitics (extracted wires for
the nets it left alone, placement estimates for the 593 cells' nets it
changed), and hold +0.080 ns. Routed again from a fresh global route, worker
1's loop paths into its metric copies came to -1.795 ns, and hold at fast
fell to -0.122 ns. The round gained nothing, so ``flow/eco.tcl`` ran no
second one, and ``checks/eco_budget.tcl`` passed at 1.11%. The ECO's
sign-off was not run on pass 27. A round that routes every net again moves
nets that it never repaired, by more than the margins that the repair can
leave (pass 22 round 1: -1.091 to -1.137 ns; pass 26 round 1: hold -0.149 ns).
The rounds need the base's incremental route, which stops on a routed
database when the global router and the resizer disagree on a pin's gcell
(``eco-pass22.rst``).

A second routed round on pass 27
--------------------------------

A second base round was run outside make on pass 27's routed database
(``flow/round.tcl`` with the incremental route, 8 threads), to see whether it
mends the hold misses. Its repair stopped once on RSZ-0074 (``_63089_/Y``)
and went on with the changed nets on placement estimates, as the round
provides::

    extract drt_repair_2.before: setup -0.583 ns, TNS -8.1 ns, 57 endpoints, hold 0.011 slow -0.050 fast
    extract drt_repair_2.after: setup -1.092 ns, TNS -7.6 ns, 39 endpoints, hold 0.067 slow 0.024 fast

Hold was met and TNS fell, but the worst path lost 0.5 ns and one antenna net
came back, on 114 changed cells, so ``routed_repair_rounds`` stays at one.
This database is not the one signed off above.
