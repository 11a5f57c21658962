Trial of the 8.5 ns ECO on pass 4
=================================

The committed flow has no routed base yet (``south-channel.rst``), so
``flow/eco.tcl`` was tried on the best routed database there is, pass 4's
``8_2_drt.odb`` (routed, not repaired, no fill), at 8.5 ns with two rounds
and 4 threads (``build/eco_test4``). The run is a test of the ECO stage, not
an ECO of a signed base. Pass 4 was built with the synthesis and wire values
before ``a583e15``, so the committed flow does not rebuild it.

The stage first clears every signal wire and routes the block again from a
fresh global route, with cells, clock tree and pins as they were. The router
cannot take the stored wires of a database that it reads back
(``routed-repair.rst``), and the rounds need its own wires in their session.
Each round then times the extracted wires in a session of its own, repairs
design rules, setup and hold with the clock tree held, legalizes only the new
and resized cells, routes the changed nets and repairs antennas.

.. list-table::
   :header-rows: 1

   * - Step at 8.5 ns
     - Setup WNS / TNS (ns)
     - Failing endpoints
     - Hold slow / fast (ns)
     - Cells touched, total (% of the base)
     - Antenna nets
     - Router markers
   * - route again (antenna diodes only)
     - -2.397 / -41.4
     - 80
     - -0.051 / -0.118
     - 274 (0.53%)
     - 7
     - 0
   * - round 1
     - -1.096 / -4.6
     - 18
     - +0.092 / +0.032
     - 506 (0.97%)
     - 6
     - 0
   * - round 2
     - -0.318 / -1.2
     - 11
     - +0.076 / +0.031
     - 550 (1.06%)
     - 2
     - 0

Lines from ``eco.log``::

    eco: reroute    8.50    -2.397      -41.4      80     -0.051     -0.118      274      274    0.53        7       0     72.7
    eco: round1     8.50    -1.096       -4.6      18      0.092      0.032      232      506    0.97        6       0    115.3
    eco: round2     8.50    -0.318       -1.2      11      0.076      0.031       48      550    1.06        2       0    152.3

The round limit of the trial was two, so the stage wrote round 2 as its
result after 152 minutes. ``checks/eco_budget.tcl`` on pass 4's routed
database against the trial's result agrees with the stage's own count::

    added           456
    resized          94
    touched         550
    base          52017
    eco_budget: PASS, 1.06% of the base's cells touched (limit 3.0%)

This is the first time the budget check has been seen to pass. Round 1 resized 84 cells and 9 more for slew, inserted 24 buffers for
design rules and 44 for hold, and swapped pins on 37 cells. Its incremental
detailed route ran without DRT-1010 and ended with 0 markers (6,817, 587,
439, 9, 0), which confirms that rounds in the router's own session work.

The repair itself expected +0.037 ns, and the routed result was -1.096 ns.
The repair reads the extraction for the unchanged nets, but times every net
that it changes with the wire-load model (EST-0027), since no estimate was
set in that session. ``flow/repair_round.tcl`` now sets the placement
estimate before it reads the extraction, so that changed nets are timed with
their Steiner wires. With it the input still times at -2.397 ns from the
extraction (the placement estimate alone gives -0.437 ns), but it has not
been run through a round.

What was not done
-----------------

* The antenna rounds leave 2 to 7 nets over the ratio after three or four
  rounds.
* The route again from a fresh global route takes 73 minutes on 4 threads.
* The trial still misses 8.5 ns by 0.318 ns on 11 endpoints. No GDS,
  views or sign-off were run on it.
