Congestion south of the centre line (passes 7 to 11)
====================================================

Pass 7 ran the committed flow of ``df0f1a5`` (the synthesis that keeps register
names, the fitted wire model, delay buffers near their taps) from placement to
global route. Its tree was the best so far at the estimate, but its global
route overflowed and its repair at global route made timing far worse::

    cts: final    sinks from 2.416 to 2.861 ns
    route: overflow 98, wire length 5252184 um
    route: after repair, overflow 327, wire length 5802832 um
    slow  setup WNS  -19.465 ns  TNS  -1293.836 ns

The worst path ran through ``_55259_`` (``xor2_1``) and ``_55260_``
(``inv_1``) of worker 1's backward recursion, each driving about 0.59 pF. The
two cells stand 110 um apart, but the net between them had 4.5 mm of route
guides. Both lay in a band 24 um high between the keep-outs of symbol bank 7
(pins facing down) and extrinsic bank 1 (pins facing up). Cells in such a
band reach the rest of the design only along it, and the global router sent
their nets round the macros once the band filled. The same band exists
north of the centre line, mirrored.

Fix and what followed
---------------------

``flow/floorplan.tcl`` now cuts the rows out of every band under 60 um
(``band_min_height``) between two macros whose pins face away from it. The
first version put a hard blockage there instead. That left the rows, the tree
builder dropped buffers into them, and legalization moved cells up to 498 um
(setup -1.53 ns after the tree). The Metal3 adjustment of the global route
went from 0.4 to 0.3 at the same time, because the overflow of pass 7 was
mostly on Metal3 in the symbol channel of worker 1.

.. list-table::
   :header-rows: 1

   * - Pass
     - Change against pass 7
     - Tree sinks, estimate (ns)
     - Setup after tree (ns)
     - Grt overflow
     - Grt wire (m)
     - Grt WNS (ns)
   * - 4
     - earlier synthesis, platform wire values
     - 2.378 to 2.909
     - +0.109
     - 0
     - 4.77
     - -0.572
   * - 7
     - none
     - 2.416 to 2.861
     - -0.276
     - 98
     - 5.25
     - -2.267
   * - 8
     - band rows removed, Metal3 adjustment 0.3
     - 2.384 to 2.771
     - -0.232
     - 3,536
     - 5.95
     - -6.451
   * - 9
     - as 8, without the fitted wire model
     - 2.318 to 3.027
     - -0.040
     - 3,646
     - 5.69
     - -2.748
   * - 10
     - as 8, symbol channels 140 um instead of 120 um
     - 2.186 to 2.630
     - -0.253
     - 219
     - 5.24
     - -2.937
   * - 11
     - as 8, earlier synthesis
     - tree legalization failed (DPL-0036 on one cell)
     -
     -
     -
     -
   * - 12
     - as 10, placement density margin 0 instead of 0.08
     - 2.072 to 2.874
     - -0.141
     - 1,818
     - 5.45
     - not read

In passes 8 and 9 the overflow went to 2,620 gcells of zero capacity over
the south row of symbol banks, where only Metal5 crosses. The router had run
out of horizontal tracks in the symbol channel of worker 1 and took
detours over the macros. The nets in the overflowing gcells of pass 10 are
mostly the symbol read data (``u_sym.bank_rdata``, 327 entries) and worker
1's backward branch metrics (``bwd_branch``, ``u_bwd_bm``), which the
placer pulls into the channel beside the capture flops. Pass 9 rules out the
wire model as the cause. Pass 10's wider channel cut the overflow by a factor
of 16 and gave the tightest tree, so it is the committed floorplan
(``symbol_channel`` 140 um) and was carried on to detailed route. Pass 12
spread the cells evenly over the free rows (density margin 0) and overflowed
eight times more than pass 10, so the channels need their cells packed
near the pins rather than spread.

The figures come from ``route.log``, ``cts.log`` and ``route_congestion.rpt``
of each run's folder (``build/pass7``, ``build/pass8``, and scratch copies of
the repository for passes 9 to 11). Pass 11 was not repeated, so whether the
earlier synthesis routes better on this floorplan is not known.

Pass 10 through route and detailed route
----------------------------------------

Pass 10 went on with the committed flow. Its repair at global route
(72 + 87 buffers, 128 cells resized, 2 hold buffers) was first followed by an
incremental global route of the changed nets with congestion allowed, as in
pass 7, and the detours came back. ``flow/route.tcl`` now routes the whole
block globally again after the repair.

.. list-table::
   :header-rows: 1

   * - Pass 10, global route
     - Overflow
     - Wire (m)
     - Setup WNS / TNS (ns)
     - Hold WNS slow / fast (ns)
   * - before repair
     - 219
     - 5.24
     - -2.937 / -249.0
     - -1.029 / -0.943
   * - after repair, changed nets routed again
     - 1,794
     - 5.72
     - -6.046 / -250.1
     - +0.042 / -0.200
   * - after repair, whole block routed again
     - 894
     - 5.64
     - -3.904 / -131.3
     - -0.895 / -1.049

The hold misses of the last row come from the clock tree's own nets, which
the fresh global route sent round the full channels. At the fast corner the
capture clock of ``g_worker[1].u_worker.u_bwd_bm.group_q[3][4]_reg`` passes
``clock_worker_1_5_1`` (0.329 ns) and ``clock_delay_2016754`` (0.559 ns),
against about 0.05 ns for each other stage of the branch.

The detailed route of pass 10 did not converge. Its markers went 25,773,
8,317, 7,286, 576, 301, 274, 269, 269, 269, 266, 266 and 266 in the first 12
passes (about 50 minutes), and the run was stopped there, so pass 10 has no
routed database, no repair round and no sign-off.

Open
----

* The symbol channels still overflow at the first global route of pass 10
  (219, on Metal3 and Metal5), and the detailed route does not converge
  (266 markers). The committed flow has no routed database.
* Clock nets are routed with the signals and take detours in congestion.
  They should be routed first and kept.
* The leaf trees still push cells far in legalization (234,546 um in all,
  272.8 um at most, in pass 10), against 53,984 um in pass 4.
* Worker 1's backward branch-metric logic sits in the symbol channel. A
  region or a soft blockage there was not tried.
