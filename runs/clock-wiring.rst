Clock wiring through the ECOs
=============================

The specification freezes the clock tree in the timing ECO. Release 2.0's
timing ECO kept the tree's cells and connections, which sign-off's ``frozen``
table compares, but not its wires: each round cleared the wire of every net
that is not special and routed the block again in detail, the clock nets
among them (23,332 nets rerouted in the ``frozen`` row of pass 40), and the
metal ECO of revision B routed the 14 clock-trunk nets again. The chip team
balances the demodulator's and the deframer's trees against the block's
insertion, so each rerouted tree moved the figures that they balance to.
Release 2.0 gave these figures in pass 40 (``checks/clock_tree.tcl``,
functional mode, slow corner):

.. list-table::
   :header-rows: 1

   * - Revision
     - Insertion
     - Skew
   * - base, 8.8 ns
     - 2.112 to 2.438 ns
     - 0.326 ns
   * - timing ECO, 8.5 ns
     - 2.111 to 2.434 ns
     - 0.322 ns
   * - revision B, 8.5 ns
     - 2.116 to 2.434 ns
     - 0.319 ns

This stays a listed miss (``clock_wires`` in ``signoff/pending``), and
release 2.0 stays the release. Holding every clock wire as a fixed copy
(section Held fixed copies below, passes 42 and 43) kept all 1,526 clock
nets through both ECOs, but sign-off then failed on one Metal2 spacing to a
trunk wire, so the ECO scripts went back to release 2.0's.

Check
-----

``checks/clock_wires.tcl`` reads the clock nets of two databases (the clock
ports' nets and every net that a clock buffer, inverter or clock gate
drives) and compares the wire shapes of each: segments and vias from the
path iterator of the wire database, and patch rectangles from the wire's own
code, which that iterator skips. A net that differs fails the
check, unless every differing shape lies within 2 um of the clock pin of a
sink that the ECO resized or moved, and then the check names the net and the
sink. ``make signoff`` runs it on the timing ECO against the base and on
revision B against the timing ECO. It ends ``failed (...)`` with exit 1 on a
judged miss, and ``FAIL, cannot check`` with exit 2 where a database cannot
be read or holds no clock port.

On the flow of release 2.0, one timing ECO round at 8.5 ns (6 threads) on a
routed base of the same netlist built in this session::

    round    period  setup_ns     tns_ns failing  hold_slow  hold_fast limits  touched
    base       8.50    -0.849       -2.0       5      0.017     -0.058      4        0
    round1     8.50     0.006        0.0       0      0.078      0.033      0      174
    clock_wires: 1526 clock nets, 932 identical
    clock_wires: failed (594 of 1526 clock nets differ from the base)

The insertion at slow went from 2.110 to 2.437 ns (skew 0.327 ns) on that
base to 2.106 to 2.447 ns (skew 0.341 ns) after the round. The check passed
on two copies of the same database and stopped with exit 2 on a missing
database. The allowance at a changed sink was not exercised: no run so far
moved or resized a clock sink.

The check first compared path shapes only. To see it fail on patches, a copy
of pass 42's routed base (``8_2_routed.odb``) was written with the wire of
``clknet_0_hclk`` encoded again without its patch rectangles. The former
check passed on that copy, and the current one fails::

    clock_wires: 1526 clock nets, 1525 identical
    clock_wires: differs: clknet_0_hclk (7 shapes away from any changed sink pin)
    clock_wires: failed (1 of 1526 clock nets differ from the base)

Why the wires are cleared
-------------------------

The router reads a stored wire back at the default width of its layer and
ignores the wire's non-default rule. The trunk's wires are 0.40 um wide on
Metal2 to Metal5, and read back at 0.20 um the router leaves their pins open
(DRT-0206). Routing only the changed nets on a stored block left 9 clock nets
open in pass 28, and the metal ECO still routes the trunk again for this
reason. The round therefore clears every signal wire.

A second cause showed in the trials below: the antenna repair's incremental
global route rips up nets that it did not repair and clears their wires, 36
clock nets in one round, none of whose cells had moved.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Attempt
     - Result
   * - clock nets made special nets for each detailed route, their wires
       copied as special wires (gcd example of OpenROAD-flow-scripts)
     - the route completed, then the router stopped with DRT-0300
       (preferred access point not found) as it wrote the access points back
   * - the same with the clock pins let go for the route
     - the router crashed in the same step (``dbITerm::setAccessPoint``)
   * - each clock net given a fixed wire for each detailed route, every shape
       of its own wire written as a rectangle, and its own wire given back
       after the route; copies of the clock wires, with the cells on clock
       nets held, around each antenna repair and incremental global route;
       a resized clock sink held in place or sized back (pass 41)
     - clock wires kept exactly: 1,526 of 1,526 nets identical from the
       routed base to its final database, and in a trial round. But the
       router did not route round the fixed rectangles. It reported no
       marker, and sign-off found the other nets' wires over the clock wires

Pass 41 ran ``make -j3 signoff`` in the working tree with the third attempt,
from the routed base on (the databases up to the global route came from an
earlier make of the same files). The routed base met 8.8 ns after one round
(+0.054 ns), and the timing ECO met 8.5 ns in one round on a fresh global
route (+0.066 ns). The base's sign-off failed::

    FAIL  routing      4 of 15 items passed
            fail shorts: 9989 shorts: _02387_ to clock_trunk_2_net on Metal2 at 14.880 559.700 um, ...
    FAIL  lvs          11 of 12 items passed
            fail shorts: 350 shorts: ...
    FAIL  drc          3 of 8 items passed
            fail rule/M2.b: 1380 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' ...
    SIGNOFF FAIL sctcm_dec (not signed off): 26 passed; failed: routing, drc, lvs, record

The run was stopped there, and the flow went back to that of release 2.0.
The trial rounds' figures above (36 clock nets cleared by the antenna repair,
then 1,526 kept) came from the same attempt and carry the same shorts.

Fixed wires in path form (trial, not in the flow)
-------------------------------------------------

A fourth way copies each clock wire opcode by opcode into a ``FIXED`` wire
of the same paths, points and vias, which the router reads as it reads a
routed wire and neither rips up nor writes back. The patch rectangles of
the wires (5,923 in the clock nets of pass 41's base) are left out of the
copy, because the wire decoder's rectangle cannot be read from Tcl. On the
gcd example a geometric overlap check between the clock wires and every
other wire found no short after a route of every other net (the rectangle
form gave 154 there).

One round on the real block, at 8.3 ns on a fresh global route (7 threads),
on the routed database of the round of the release 2.0 flow above:

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - clock wires (``checks/clock_wires.tcl``)
     - PASS, 1,526 of 1,526 identical
   * - router markers, antenna nets
     - 0, 0 (66 clock nets given back the wires that the antenna repair's
       global route cleared)
   * - timing after the round
     - +0.029 ns at 8.3 ns, 159 cells touched
   * - overlaps of other wires with clock wires (geometric check)
     - one spot: net ``_06607_`` runs a Metal2 segment and a via over a
       Metal2 segment of ``clknet_0_clock_writer_tap_0_net`` at (494.78,
       886.52) um, which the router did not report; 0 on the database
       before the round
   * - other segments within 0.21 um of the 14 trunk nets' shapes
     - none (the trunk is read at the default width in this form, so the
       router does not hold its spacing)

The copy reproduces the path shapes of every clock wire exactly, except the
widths of the 13 trunk nets in that database that carry the non-default rule
(102 shapes), by the path iterator of the wire database.

Held fixed copies (passes 42 and 43, not in the flow)
-----------------------------------------------------

At ``84972c8`` to ``a3cbd28`` each timing ECO round and the metal ECO held
every clock net's wire (``flow/clock_freeze.tcl`` at those commits). The round takes the routed wire of
each clock net aside and gives the net a ``FIXED`` copy, written path by path
with the same points, extensions, vias and patches, so that the router reads
the same segments as from the wire itself and neither rips the net up nor
routes it. The cells on clock nets are locked, a resized clock sink goes back
to its former master unless its outline and clock pin are unchanged, a new or
resized cell with a pin that a clock wire covers on Metal2 is legalized
elsewhere, and the copies are written again after each global route that
clears them. Before the round's database is written, each net gets its own
wire back. The base's routed rounds stayed as they were.

Three trial rounds at 8.5 ns (6 threads) on the routed base of pass 42
(``8_2_routed.odb``, before the base's own rounds) led to this form:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Trial
     - Result
   * - 1: each shape written as default-width paths with square ends, side
       by side over the trunk's full width
     - the router stopped with DRT-0206 on
       ``clknet_4_4__leaf_clock_worker_0_tap_3_net``. Its connectivity check
       joins segments only where their end points or via points meet, and the
       square ends had moved the end points off the via points
   * - 2: copy path by path with the wire's own points (the fourth way above,
       with the patches)
     - clock wires kept (1,526 of 1,526), +0.083 ns, 0 markers at the end. But
       a hold buffer (``hold15144``) had been legalized with its input pin
       under a Metal2 segment of the same clock net, and the router put the
       via of ``addr_q[5]`` of symbol bank 0 over that segment. The first
       detailed route ended with 2 Metal2 shorts, and the route after the
       antenna repair reported none, so the round took the short as clean
   * - 3: as trial 2, with new and resized cells kept off pins under clock
       wires (the buffer was legalized twice before it found a free place)
     - +0.084 ns, hold +0.092 ns slow and +0.028 ns fast, 186 cells, 0
       markers, 0 antenna nets; ``checks/clock_wires.tcl`` passes with 1,526
       of 1,526 clock nets identical

A script written for these trials and not kept in the repository compared
the shapes of every other net with the clock shapes, patches included. It
found the short of trial 2 and, on trial 3, no overlap and no shape closer
than 0.21 um. Trial 1 stopped before it could be measured.

Pass 43 (``pass-43.rst``) laid out both ECOs this way on pass 42's base, a
rebuild of release 2.0's base. The timing ECO met 8.5 ns in one round
(+0.174 ns, 17 cells), the metal ECO routed clean once it left out the
spares with a pin near a clock wire, and ``checks/clock_wires.tcl`` passed
on both, 1,526 of 1,526 clock nets identical. Sign-off failed routing and
DRC on both revisions at one place, a Metal2 spacing (M2.b) between
``clock_trunk_1_net`` and ``beta_store[1][192]`` of worker 1 at (27.07,
485.75) um, where the router had taken the trunk's fixed copy at the default
width.

.. list-table::
   :header-rows: 1

   * - Revision
     - Release 2.0 (pass 40), insertion and skew at slow
     - Pass 43, insertion and skew at slow
   * - base
     - 2.112 to 2.438 ns, 0.326 ns
     - 2.112 to 2.438 ns, 0.326 ns (pass 42)
   * - timing ECO
     - 2.111 to 2.434 ns, 0.322 ns
     - 2.116 to 2.438 ns, 0.322 ns
   * - revision B
     - 2.116 to 2.434 ns, 0.319 ns
     - 2.118 to 2.438 ns, 0.320 ns

Not done
--------

* Tracing the overlap of ``_06607_`` in the fourth way's trial. Trial 2
  above shows one way in which such an overlap comes about, a pin under a
  fixed clock wire, but that trial's database was not kept.
* Holding the trunk's full width and its 0.42 um spacing for the nets that
  an ECO routes again, which is what pass 43 failed on. The router reads the
  fixed trunk wires at the default width. In trial 3 another net came within
  0.216 um of a trunk wire (0.275 um on the base), and in pass 43 one came
  within the 0.21 um minimum. Routing obstructions over the trunk's outer
  strips were not tried.
* A check of shorts and spacing to the held wires inside the flow. The router's last
  report can miss a short that an earlier route of the same round reported
  (trial 2), so the flow relies on the rule for covered pins and on
  sign-off's routing, DRC and LVS checks.
* The allowance of ``checks/clock_wires.tcl`` at a changed sink is still not
  exercised: no run has moved or resized a clock sink.
