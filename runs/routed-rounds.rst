Layer capacitance, port buffers and repair rounds on routed wires (passes 18 to 20)
===================================================================================

Pass 15's routed database missed setup by 2.017 ns, while the repair at
global route had reached -0.820 ns. A repair round on the routed wires that
routed the whole block again made it worse (-7.141 ns). These runs found why
the global-route estimate was optimistic, why the rounds made timing worse,
and closed two of pass 15's other misses (ports without a buffer and the
clock-pin slew). Figures come from the logs and extraction reports in the
scratch folders named below, all made by the flow's own scripts.

Rounds that keep the global route (pass 18)
-------------------------------------------

A round used to clear every signal wire and route the block globally again,
and the new global route took worker 0's ``alpha_relative`` inputs on new
detours. The routed database stores its guides (53,135 of 53,321 nets), and
``global_route -start_incremental`` starts from them in a new session, so a
round now reroutes globally only the nets that the repair changes, clears the
wires and routes in detail along the guides. Pass 18 ran such a round on pass
15's routed database (``/var/cache/sctcm/pass18``)::

    extract drt_repair_1.before: setup -2.017 ns, TNS -93.6 ns, 184 endpoints, hold 0.039 slow -0.028 fast
    extract drt_repair_1.after: setup -6.125 ns, TNS -142.1 ns, 175 endpoints, hold 0.068 slow 0.010 fast

Hold was repaired, but setup was worse again. The worst path after the round
crossed window bank 0 three times, north and south, with the repair's new
buffers on both sides::

    rebuffer17103  at 1668.0 1062.2     _33882_ at 1675.2  899.6
    _63400_        at 1591.2  880.7     rebuffer17099 at 1593.6 1054.6
    _63409_        at 1563.8  884.5     alpha_relative[19]_reg at 1798.6 1066.0

The bank spans y = 949 to 1,013 um and blocks Metal1 to Metal4, so each of
these nets is routed round its west end.

Layer capacitance
-----------------

With pass 15's routed database loaded, the global-route estimate of the same
design gives -0.817 ns where extraction gives -2.017 ns, and the net into the
worst register (``_04018_``, 989 um on Metal5 and 189 um on Metal4) has
0.12 pF estimated against 0.23 pF extracted. Its routed length matches its
guides, so the per-micron capacitance is wrong, not the route.
``flow/fit_layer_rc.py`` fits the capacitance of each layer to the routed
length of 26,060 signal nets of 20 um and more in pass 15's DEF against their
extracted totals::

    fit: Metal2 platform 1.691e-04 pF/um, fitted 1.530e-04 pF/um
    fit: Metal3 platform 1.828e-04 pF/um, fitted 1.995e-04 pF/um
    fit: Metal4 platform 1.665e-04 pF/um, fitted 1.546e-04 pF/um
    fit: Metal5 platform 8.574e-05 pF/um, fitted 1.993e-04 pF/um
    fit: platform estimate over extraction, median 0.99, total 0.85, nets over 300 um median 0.77 (3109 nets)
    fit: fitted   estimate over extraction, median 1.01, total 1.01, nets over 300 um median 0.99 (3109 nets)

The platform's Metal5 value is less than half of what the kit's rules
extract, and the long nets run on Metal5. ``flow/wire_rc.tcl`` now sets the
fitted capacitance on every layer and keeps the platform's resistance. With
it, the same net estimates at 0.23 pF and pass 15's routed database at
-1.317 ns on global-route parasitics. The file was not yet in the stages'
content stamps, so it has been added to them.

Port buffers and mixed clock nets (pass 19)
-------------------------------------------

Two of pass 15's sign-off misses were fixed at their cause in the same run:

* ``electrical``: 96 ports met logic with no buffer (``scan_out``, ``out_data``,
  ``hrdata`` and the AHB inputs). ``flow/place.tcl`` now runs
  ``buffer_ports`` before the design repair (83 input and 67 output buffers,
  ``sg13g2_buf_4``).
* ``clocks``: 11 clock pins had up to 248 ps of slew at typical. The worst,
  ``u_ilv.g_ext_bank[0].u_sram.macro_wdata[14]_reg``, hung on a third-level
  tree net with five leaf buffers spread over 420 um. The tree builder leaves
  such registers on nets that also drive buffers, where they miss the leaf
  stage and see the branch's slew. ``flow/cts.tcl`` now gives the registers
  of every such net a leaf buffer of their own at their centroid (19 nets on
  pass 15's placement, 20 on pass 19's).

Pass 19 (``/var/cache/sctcm/pass19``) is pass 15 with these two changes and
the platform's layer capacitance. Its placement timing equals pass 15's, its
global route has no overflow (-0.998 ns after repair) and its routed database
has 0 router markers and 3 antenna nets. Extracted: setup -2.017 ns,
TNS -100.5 ns, 152 endpoints, hold +0.001 ns slow and -0.049 ns fast.
``checks/clock_tree.tcl`` at slow: insertion 2.154 to 2.754 ns, skew
0.600 ns, PASS (pass 15: 0.644 ns).

Pass 20
-------

Pass 20 (``/var/cache/sctcm/pass20``) is pass 19 with the fitted layer
capacitance. The repair at global route now sees the detours::

    slow  setup WNS   -4.267 ns  TNS   -241.692 ns     (before repair)
    route: after repair, overflow 0, wire length 5073832 um
    slow  setup WNS   -1.214 ns  TNS     -6.824 ns
    slow  hold  WNS    0.085 ns  (fast 0.019 ns)

Routed and extracted: setup -2.565 ns, TNS -37.1 ns, 95 endpoints (pass 19:
-100.5 ns and 152), hold -0.075 ns slow and -0.170 ns fast, 0 router markers,
2 antenna nets. ``checks/clock_tree.tcl`` at slow: insertion 2.181 to
2.761 ns, skew 0.580 ns, PASS. The worst endpoints are still worker 0's
``alpha_relative`` registers, whose input logic the placer split across
window bank 0 (``_33199_`` to ``_33203_`` in the alpha channel at
y = 880 to 903 um, the rest of the chain and the register north of the bank).

Buffering and legalization in the rounds
----------------------------------------

Pass 19's round 1, with the changed nets timed on their global routes, went
from -2.017 to -6.242 ns, and pass 20's from -2.565 to -3.943 ns (dropped by
``flow/drt.tcl``, which now keeps a round only when it improves the worst
setup slack). The repair's own estimate after the round was -0.447 ns. Some of
its new buffers are placed by their Steiner trees, straight across the macro
rows::

    rebuffer17294 at 1551,1054   net17293 to _63407_ at 1550,884   guides 1,282 um

The setup repair therefore runs without new buffers (``-skip_buffering``).
Pass 19's round with that change still went to -5.798 ns. Its guides showed
the second cause: cells that the repair had sized up had moved across the
bank in legalization, because the alpha channel had no room for the larger
cells and the nearest free sites lay in the rows north of the bank::

    _63377_   base at 1519,888   after the round at 1519,1054
    _33880_   base at 1633,884   after the round at 1633,1054
    _63378_   net _30075_: 65 um of guides in the base, 1,303 um after the round

``flow/repair_round.tcl`` now legalizes with a reach of 200 um across and
20 um up or down first, then 400 um and 40 um, and only then without a limit,
so that no cell jumps a macro row. On pass 20 the first reach found no room
for every cell, and the second served::

    legalize: no room within 200 20 um (DPL-0036)
    legalize: within 400 40 um

Pass 20's round 1 with both changes (``drt_repair_1``)::

    extract drt_repair_1.before: setup -2.565 ns, TNS -37.1 ns, 95 endpoints, hold -0.075 slow -0.170 fast
    extract drt_repair_1.after: setup -2.333 ns, TNS -21.5 ns, 41 endpoints, hold 0.107 slow 0.010 fast
    round: 430 cells touched, 7 antenna nets, 0 markers

Hold is met at both corners and setup improved, but the worst paths are still
the ``alpha_relative`` inputs that cross window bank 0 three times, which
sizing cannot mend (the repair estimated -0.250 ns). Each round routes the
block again in detail (about 40 minutes on 8 threads), so the base takes one
round (``routed_repair_rounds`` 1) and the ECO rounds follow at 8.5 ns.

How pass 20 was built
---------------------

Pass 20 ran ``make drt`` in a checkout of these flow files, with the earlier
round (buffers allowed, no legalization reach). Its round was dropped, as
above, and the round with the final ``flow/repair_round.tcl`` then ran on
``8_2_routed.odb`` in a session of its own with 8 threads, the same command
that ``flow/drt.tcl`` issues, followed by the extraction at the end of
``flow/drt.tcl``. The stage stamps were then written again against the
committed files, whose other differences from the run are comments, the
refactored buffer step of ``flow/cts.tcl`` (``7_cts.odb`` rebuilt with it is
identical), ``routed_repair_rounds`` and a fallback in the round for a failed
global-route estimate, which pass 20's round did not reach. ``make finish
gds`` then ran on the result. The log of pass 20's first detailed route
(``drt.log``) was later overwritten by a start of the stage that was stopped
at once, so the figures of that part are quoted from the round's ``before``
extraction above.

The ECO's first start on pass 20 stopped in its round with
``RSZ-0074 Failed to build tree from global routes for pin 'rebuffer16927/X'
and net 'net16926' ... found route to 4 pins, expected 5``: the pin had moved
into the next gcell after the net was routed. Routing again the nets whose
guides miss a pin did not clear it, so a round whose repair stops this way now
starts the repair again with the changed nets on placement estimates.

What stays open
---------------

* The setup misses are worker 0's ``alpha_relative`` inputs, whose logic the
  placer splits across window bank 0, and then the backward recursions. The
  cause is in placement, and neither the rounds nor the repair at global
  route can remove it.
* The ``scan_out`` ports keep no buffer in pass 20: they are constant under
  the functional constraints, and ``buffer_ports`` passes them over.
* Antenna repair leaves a few nets on Metal3 after each detailed route.
