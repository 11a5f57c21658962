Repair on routed parasitics (passes 3 to 5)
===========================================

Pass 2 reached GDS with setup at -4.70 ns, because the flow repaired timing
only up to the clock tree, on placement parasitics. Its worst paths ran
through minimum-size cells driving long, unbuffered wires (an ``inv_1``
driving 232 fF on the backward recursion of worker 1), which met the slew
and capacitance limits but not the clock. Passes 3 to 5 moved the repair
onto global-route and routed parasitics and placed the cells that serve a
pin beside it. Pass 4 is the best routed database so far.

Pass 3: design rules on the global routes
-----------------------------------------

Pass 3 kept the RTL and floorplan of pass 2. The tree builder's leaf buffers
were held within 60 um of their clusters, and the route stage ran
``repair_design`` on global-route parasitics followed by a fresh global route,
then diode repair before detailed route.

.. list-table::
   :header-rows: 1

   * - Step of pass 3
     - Setup WNS / TNS at slow (ns)
   * - global route, before repair
     - -1.646 / -120.8
   * - after ``repair_design`` and a new global route
     - -1.206 / -76.9
   * - after diode repair before detailed route
     - -3.665 / -212.9
   * - routed, sign-off command
     - -5.33 / -368 (308 endpoints)

The diode repair on the global routes cost 2.4 ns: its incremental routes
were taken with congestion allowed and detoured. Sign-off also found 26
antenna nets and 168 slew pins, the worst on window-bank write-data flops.
Detailed route reported +0.903 ns, because ``extract_parasitics`` alone
annotates no corner in a two-corner session, so that figure had pin loads
only. Routed timing is now read back per corner from the written SPEF (the
procedure ``extract_corners`` in ``flow/load.tcl``). A try with
``repair_timing`` inside ``global_route -start_incremental`` stopped with::

    [ERROR EST-0104] inconsistent parasitics state

The flow therefore repairs first and then routes the changed nets with
``-start_incremental`` and ``-end_incremental`` around ``detailed_placement``.

Pass 4: cells at their pins, repair on global routes, antennas after routing
----------------------------------------------------------------------------

Pass 4 added three changes:

* ``flow/gpl.tcl`` puts every SRAM capture flop beside the data output that it
  captures, just outside the macro's halo, and every register on a port
  beside its pin, before global placement (522 capture flops, 83 port
  registers). The ``scan_out`` gates stand at their pins.
* ``flow/route.tcl`` repairs design rules, then setup and hold, on the
  global-route parasitics, with incremental rerouting after each.
* ``flow/drt.tcl`` repairs antennas after detailed routing, with diodes or
  jumpers, and routes again, for up to three rounds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass 3
     - Pass 4
   * - Placement setup WNS, slow (ns)
     - not recorded
     - +0.063
   * - Global route, before repair (ns)
     - -1.646 / -120.8
     - -0.572 / -7.09
   * - Global route, after repair (ns)
     - -3.665 / -212.9
     - -0.547 / -2.12, hold +0.022 slow, +0.030 fast
   * - Overflow, wire length
     - 0, 4.94 m
     - 0, 4.90 m
   * - Antenna nets after detailed route
     - 26 (sign-off)
     - 188, then 14, 4 and 3 after three rounds
   * - Router markers
     - 0
     - 0
   * - Routed setup WNS / TNS, slow (ns)
     - -5.33 / -368
     - -1.458 / -19.6 (39 endpoints)
   * - Routed hold WNS, slow / fast (ns)
     - -0.251 / -0.214
     - -0.033 / -0.019

Placing the capture flops at the pins took 1.1 ns off the global-route slack
before any repair. The routed figures of pass 4 come from the first step of
``flow/repair_routed.tcl``, which extracts the routed database and reads the
SPEF per corner, with the capacitance scaled by 1.12 at slow and 0.88 at fast
as sign-off does. The sign-off command has not been run on pass 4. The three
antenna nets left were repaired again in each round and broken again by the
reroute, so the repair now aims 20% under the limit and runs up to four
rounds. That change has not been run.

The post-route repair round then changed 95 cells (43 resized) and had 275
nets to route again. Detailed routing stopped three times on wires read back
from the database::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1659.01, 831.6)
    end=(1656.48, 833.7), layer Metal2 on net clknet_5_30__leaf_clock_worker_0_tap_4_net

About 1,900 of 52,000 stored nets hold points with their own extension, which
the router reads back as diagonal segments. Clearing those nets' wires made
the router lay new wires over the old ones (594,711 violations in its first
pass on pass 3). The round now clears every wire and routes the whole block
again from the guides. That version has not been run to the end, so the base
flow still ends at detailed route, and ``make repair`` and ``make eco`` are
not part of ``make signoff``.

Pass 5: taps of 160 sinks
-------------------------

Pass 5 added the synthesis that keeps register-array names
(``rtl-comparison.rst``), the fitted wire model (``wire-model.rst``) and taps of
about 160 sinks, at most 16 a domain, in place of 250 and 8. On pass 4's
placement the smaller taps cut the spread of the estimated arrivals from
0.53 ns to 0.32 ns. In pass 5 one tap (``clock_ungated_tap_3``) was built at
1.90 ns, 0.9 ns before the latest, and its balancing chain of seven buffers,
sized at 0.13 ns each, brought it to 3.51 ns::

    cts: built    clock_ungated_tap_3   156 sinks, arrival 1.888 to 1.916 ns, mean 1.902 ns
    cts: round 0  clock_ungated_tap_3   156 sinks, arrival 3.506 to 3.534 ns, mean 3.521 ns

Its global route then overflowed by 3,512, with gcells of zero capacity
concentrated in the south-west quarter (0 to 600 um by 0 to 400 um), and the
route stage stopped on ``DPL-0036`` after repair. The cause of the zero-capacity
gcells was not found. The tap change was taken out again, so the committed
tree uses taps of 250 sinks, at most 8 a domain, as in pass 4. The synthesis
and wire model of pass 5 stay in. No pass with exactly the committed flow
has been routed yet.

Routing a database that was read back
-------------------------------------

The first post-route repair was a stage of its own that read the routed
database, repaired, and routed the changed nets. On pass 4 the router stopped
before its first pass, on 195 nets that have no diagonal wire::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(141.36, 249.61) end=(141.6, 247.8), layer Metal2 on net tie_net_190

The stored wire of ``tie_net_190`` holds a horizontal path ending at
(141.60, 247.80) and then a vertical path from (141.36, 247.80) to a point
with its own extension of zero at (141.36, 249.61). The router's reader pairs
such a point with a coordinate of the path before. Every failing net had a
point of this kind. The router writes them itself at pin access, so a
database that it has routed cannot be routed again after it is read back.

Three ways round it were run on pass 4's routed database
(``build/wirefix``, ``build/rep4``):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Outcome
   * - rewrite 1,947 wires with plain points, patch rectangles dropped
     - no DRT-1010, but 273 nets left open at SRAM pins (DRT-0206), because the
       rectangles had joined off-grid pins
   * - the same with the patch rectangles kept
     - no DRT-1010, markers 2,288, 244, 214 in three passes, then DRT-0206 on
       three nets whose driver stub was cut off (``net11357``, ``net12126``,
       ``net15974``)
   * - clear every signal wire and route the whole block from its guides
     - see below

So a repair round now runs in the session that routed the block, where the
router keeps its own wires and routes only the nets that changed, as the
antenna rounds of pass 4 already did. ``flow/drt.tcl`` routes, repairs
antennas, writes ``8_2_routed.odb``, and then runs up to two rounds of
``repair_round`` (``flow/repair_round.tcl``): time the routed wires, repair
design rules, setup (margin 0.05 ns, ``routed_setup_margin``) and hold with
the clock tree's cells and nets marked dont-touch, legalize only the new and
resized cells around locked ones, clear the changed nets, route them, repair
antennas and time again. The extraction runs in a session of its own
(``flow/extract.tcl``), because extraction changes the stored wires under the
router. The 8.5 ns ECO (``flow/eco.tcl``) reads the routed base, clears its
wires, routes it again from a fresh global route with cells, tree and pins
unchanged, and then runs the same rounds in that session.

Tap balancing
-------------

The committed flow was started as pass 6 and its tree was as bad as pass 5's
(sinks from 2.42 to 3.43 ns at the estimate), with the old taps of 250 sinks.
So the taps were not the cause. ``clock_ungated_tap_0`` in the south-west
was built at 2.03 ns, and one delay buffer of its chain added 0.76 ns,
because the buffer was moved hundreds of microns to find a row with room.
The balancing now keeps each delay buffer within 60 um of its tap (in the
nearest row if none there has room) and adds half of the buffers still
needed in each round. On pass 6's placement (``build/cts_exp2``):

.. list-table::
   :header-rows: 1

   * - Tree of pass 6's placement
     - Sinks at the estimate, slow (ns)
   * - as committed in ``a583e15``
     - 2.422 to 3.427
   * - delay buffers near their taps, half a chain a round
     - 2.416 to 2.861

Pass 6 was stopped in its global route, and the new tree has not been routed.

Open
----

* The clock skew over flip-flop and SRAM pins is 0.650 ns on pass 3
  (``clock-tree-sinks.rst``), against 0.6 ns.
