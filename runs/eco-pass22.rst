The 8.5 ns ECO on pass 22
=========================

``make signoff`` in a clean checkout of ``259e166`` built pass 22 to GDS and
views and then stopped in the ECO stage. This record gives the two faults
that the ECO rounds met on pass 22's routed database, the fixes, and the
rounds that followed. The ECO base is pass 22's final database with the fill
taken out, timed at 8.5 ns by ``flow/eco.tcl``::

    eco: base       8.50    -1.091      -26.1     129      0.100      0.003        0        0    0.00        1       -      1.1

Pins on a gcell edge
--------------------

The first round stopped in its repair, and the fallback to placement
estimates stopped in the global router's incremental update::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_66422_/Y' and net '_32669_' at grid (529200, 190800): found route to 1 pins, expected 2
    eco round 1: the changed nets are timed on placement estimates from here
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The estimate before the repair also warned of 52 pins without a route
(EST-0026). On those nets the global route ends one gcell west of a pin that
lies just east of a gcell edge: ``place9673/X`` spans x = 547.48 to 551.23 um
and its guides end at 547.2 um, and ``place9625/A`` at 554.72 um has its
guide in the gcell that ends at 554.4 um. The detailed router accepts such
guides, the resizer does not. A fresh global route of the whole ECO base in a
session of its own (``global_route``, then ``-start_incremental``) gave the
same 52 warnings and the same RSZ-0074, so stale guides are not the cause.
The cause inside the tools was not found.

ECO rounds now time the nets that the repair changes on placement estimates,
read the extraction for the others, and route the whole block globally after
the repair (``flow/repair_round.tcl`` with ``route full``, chosen by
``flow/eco.tcl``). The base's own routed round keeps the incremental route,
which pass 22's round took without a fault.

Guides left from the routed base
--------------------------------

The first run of that change (``05f12eb``) ended round 1 with 45 router
markers, all Metal5 shorts between changed nets and the grid's straps over
symbol bank 4::

    round1     8.50    -1.073      -14.6      65      0.116      0.017      145      145    0.27        0      45     29.8

The global route had run while the routed wires were still in the database.
In a test on the same database, ``global_route`` after clearing every net's
guides wrote guides for no net with the wires in place, and for all 53,221
signal nets once the wires were destroyed first. The detailed route had
therefore followed the base's stored guides, which do not reach the changed
pins. The round now destroys the wires and clears the guides before the global
route (``3f65fe8``). That run was stopped in round 2.

Rounds after the fixes
----------------------

``make -j2 -o build/flow/8_2_drt.odb signoff`` in the same checkout, pulled to
``3f65fe8``, rebuilt only the ECO stages and ran the sign-off. The base's
stages were left as ``259e166`` built them: of their inputs only
``flow/repair_round.tcl`` and ``flow/round.tcl`` changed, in the branch that
the ECO chooses, and ``-o`` kept make from routing the base again on that
account. The round table (``build/eco/rounds.txt``)::

    round    period  setup_ns     tns_ns failing  hold_slow  hold_fast  touched    total percent  antenna markers  minutes
    base       8.50    -1.091      -26.1     129      0.100      0.003        0        0    0.00        1       -      0.8
    round1     8.50    -1.137      -18.8     111      0.018     -0.067      305      305    0.57        1       0     37.5
    round2     8.50    -0.959       -7.6      40      0.124     -0.048      306      608    1.14        0       0     80.0

Both rounds routed to 0 markers. Round 2 cut the failing endpoints from 129
to 40 and the total negative slack from -26.1 to -7.6 ns, and touched 1.14%
of the base's cells in all, within the 3% budget. The worst setup slack moved
little (-1.091 to -0.959 ns), and hold at the fast corner, met on the base,
missed by 0.067 and then 0.048 ns. Each round routes every net again from a
fresh global route and times the repair's changed nets on placement
estimates, so the repair's own figure (-0.721 ns in round 2) and the
extracted one differ, and the new routes move the slack of nets that the
repair never touched. The worst setup endpoints are the backward loops of
both workers, as in the base (``bwd_branch[136]`` to ``beta[30]`` of worker
1). The hold misses are on the window banks' write-data pins
(``macro_wdata[0]`` into both of worker 1's window banks, -0.048 ns), a path
from a register beside the pins into the macro, which the hold repair timed
on placement estimates.

Sign-off
--------

The same ``make signoff`` then ran both configurations side by side, the
floorplan check on both final databases and ``checks/run_all.sh`` on each
revision, and ended in failure, as expected with the misses listed in
``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Step
     - Base (pass 22)
     - ECO
   * - ``signoff run``
     - SIGNOFF OPEN: 26 pass; open slack, electrical, clocks, antenna
     - SIGNOFF FAIL: 26 pass; open slack, electrical, clocks; failed
       antenna (the pending row of pass 20's ECO had nothing left to
       cover) and record (the recorded setup slack was pass 20's)
   * - ``flow/check_floorplan.tcl``
     - FAIL, 17 failures
     - FAIL, 17 failures
   * - ``checks/run_all.sh``
     - 6 of 10 pass; clock tree fails at slow and typical (skew 0.694 and
       0.625 ns)
     - 8 of 10 pass; clock tree fails at slow (skew 0.649 ns)

The floorplan check traced each chain from its ``scan_out`` port, and the
port is now driven by a buffer, so every chain looked broken. The trace now
steps back through that buffer (``6df62d5``). On the same two databases the
check then passes (8 chains, 7,295 flip-flops), and on a copy of the base with
``scan_out_buffer_3`` cut from its gate it fails with 3 failures.

With the ECO's stale pending rows replaced, ``signoff run
signoff/sctcm_dec_eco.toml --record`` (``build/so_eco22r``) gave SIGNOFF OPEN:
27 checks pass, and slack, electrical and clocks stay open. ECO figures at 8.5
ns: setup -0.958 ns (39 endpoints, TNS -7.2 ns), hold -0.048 ns at fast (18
endpoints), static drop 0.09% on VDD and 1.21% on VSS, 119.0 mW on the
workload, ``frozen`` 6 of 6 (ports, pins, pin order, outline, logic and clock
tree unchanged), ``equiv`` against the base netlist and ``rtl`` pass, DRC and
LVS clean.

In the base run of ``make signoff`` the mutant check reported control mutant
108 (``read_here`` of worker 1's window bank 1 stuck at 1) as a survivor,
with the rates still above their limits (16 of 20 control). The
``--record`` run of the same database, on a less loaded machine, proved it
equivalent, and in the ``make signoff`` run the proof did not conclude. It is
the survivor 108 of ``runs/verification.rst``, whose own miter proves it
equivalent.
