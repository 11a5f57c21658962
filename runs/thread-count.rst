Thread count and ECO routes
===========================

This record covers the runs that decided two flow changes: the thread count of
the placement stages, and ECO rounds that route only the nets that they change.
It also gives the cause of the scatter between runs of the same flow.

Thread count of the placement stages
------------------------------------

``make signoff`` in a clean checkout of ``ad1ac64`` (run 28a, all stages on 8
threads) reached global route with a setup slack far below pass 27's, which
ran the same flow files on 7 threads up to global route. Run 28b took run
28a's synthesis, floorplan, scan and grid databases and ran global placement,
placement, clock tree and global route on 7 threads. The flow then pinned those
stages to 7 threads (``11d0fc4``), and pass 28, the release run of that
commit (``make signoff`` in a clean checkout, ``pass-28.rst``), repeated
them. From ``route_slack.rpt``
after the repair at global route:

.. list-table::
   :header-rows: 1

   * - Run
     - Threads, placement to global route
     - Setup WNS / TNS (ns)
     - Hold WNS at slow (ns)
   * - 28a
     - 8
     - -2.161 / -57.7
     - +0.028
   * - 28b
     - 7
     - -0.494 / -5.9
     - +0.094
   * - pass 28
     - 7
     - -1.165 / -10.3
     - +0.094
   * - pass 27
     - 7 (a scratch checkout of ``6e6554d``)
     - -0.663 / -4.1
     - +0.094

Run 28b and pass 28 had the same grid database (equal checksums) and the same
global placement log, yet their placed databases differ, and the legalizer's
total displacement was 262,394 um in one and 262,543 um in the other. Global
placement is therefore not repeatable to the last digit on this machine, even
at a fixed thread count, and the timing after it scatters by more than 1 ns.
The pin to 7 threads stays, as in pass 27, and does not make a run repeat.

The scatter comes from the backward recursions. Each loop is laid out as a
strip about 450 um long and 50 um high in its worker's symbol channel. On pass
27's routed database the loop cone of worker 0 (1,852 cells, 16,867 um2) spans
x = 373 to 823 um and y = 1,194 to 1,243 um between the 10th and 90th
percentiles, while each forward loop, placed in the open area east of the
symbol banks, spans about 225 by 94 um. The worst path of pass 27 crosses the
strip twice::

    _62338_/Y (sg13g2_o21ai_1)   71 fF   0.900 ns   at x = 662 um, loads at x = 445 um
    _62624_/Y (sg13g2_nand4_1)   76 fF   1.202 ns   one load across the macro row at y = 945 um
    _62625_/Y (sg13g2_a22oi_1)   32 fF   0.912 ns

These three cells have no larger size in the library and take 3.0 ns of the
path. Small changes in the placement move such cells along the strip.

Two trials held each backward loop's metric and branch registers east of its
symbol channel before global placement (placement scripts in scratch
checkouts, 7 threads). In trial 28c the loops became compact (worker 0: 216 by
110 um), but the placer moved both forward loops into the west half of the die,
and global route gave -1.652 / -59.7 ns after repair. Trial 28d also held the
forward loops beside their window banks. Its global route needed two rounds of
40 extra iterations to remove overflow, and the run was stopped. Neither change
was kept.

ECO rounds that keep the other wires
------------------------------------

The ECO rounds used to route the whole block again from a fresh global
route, and on pass 27 one round made setup and hold worse than the base
(``backward-loop.rst``). Two ways to keep the stored routes failed on pass
27's ECO base:

* The incremental global route, as the base's round uses it, left 21 nets
  whose routes miss a pin (EST-0026), and the repair stopped on each of them
  (RSZ-0074). Holding each named net and repairing again got past nine of
  them, and the setup repair then crashed in buffer removal (signal 11 in
  ``Resizer::stitchTrees``). Routing the 21 nets again with the global router
  gave the same gcells, so the cause is in how the router and the resizer
  place those pins, not in stale guides.
* A detailed route on the database read back stops on its stored wires
  (DRT-1010, ``routed-repair.rst``). On the same block written as DEF and read
  with the stored guides, a detailed route with one net's wire removed read
  every wire, routed the net and ended with 0 violations.

An ECO round of ``11d0fc4`` (``route keep`` in ``flow/repair_round.tcl``,
taken out again after pass 28 left clock nets open, ``pass-28.rst``) timed
the changed nets on placement estimates, repaired, removed the wires and guides of
the nets that it changed (the clock tree's nets aside), let the global router
route exactly the nets without a wire, and routed them in detail in a session
of its own on the DEF (``flow/route_def.tcl``). The setup repair could also
split a driver's loads, which puts a buffer at the driver, since the worst ECO path
has an ``sg13g2_nand4_1`` driving a load across the macro row. Two runs of
one round on pass 27's ECO base, first a trial without load splitting that
also routed the clock nets of resized flops again, then the round of
``11d0fc4`` (``round.tcl`` run by hand on 6 threads)::

    round           setup_ns  tns_ns  failing  hold_slow  hold_fast  touched
    base              -0.883   -39.1      157      0.011     -0.050        0
    trial round1      -1.049   -28.1      100      0.176      0.050      364
    11d0fc4 round1    -1.010   -24.2       88      0.176      0.050      364

In the trial the detailed route of 980 changed nets went from 3,440 violations
to 0 in four passes, and one antenna round left no net over the ratio. The
committed round routed 977 nets to 0 markers and 0 antenna nets. The load
splitting added no buffer. Hold at the fast corner is met, the failing
endpoints fell from 157 to 88 and TNS from -39.1 to -24.2 ns. The worst slack
got worse, because the repair timed the net of ``_62624_`` on a Steiner
estimate (it expected -0.270 ns) and the route of its load across the macro
row came out at 100 fF. The full reroute on the same base gave -1.795 /
-65.9 ns with hold at -0.122 ns.
