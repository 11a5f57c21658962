Runs
====

Each row is one run of the flow from synthesis, named as in the run records.
Slack is at the slow corner (1.08 V, 125 C) for ``dec_clk`` at 8.8 ns, with
ideal clocks, 0.25 ns setup uncertainty and 5% derates. "Place" figures are
after repair on placement parasitics. "Grt" figures are on global-route
parasitics before any repair. Area is cell and macro area over the core after
placement. Pass 2 is the first routed layout: its detailed route ended with
0 router markers, and its sign-off figures are in ``first-full-pass.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - Cells (synth)
     - Place WNS / TNS (ns)
     - Hold WNS (ns)
     - Grt overflow
     - Grt WNS / TNS (ns)
     - Area
   * - 1
     - ``0909336``
     - place
     - 43,227
     - -1.264 / -75.4
     - +0.024
     - not run
     - not run
     - 57%
   * - 2
     - working copy between ``0909336`` and ``bd24a81``
     - grt
     - 40,298
     - -0.339 / -2.1
     - clean
     - 642
     - -10.65 / n/a
     - 57%
   * - 3
     - working copy between ``0909336`` and ``bd24a81``
     - grt
     - 38,638
     - -0.397 / -2.2
     - clean
     - 0
     - -5.18 / -543
     - 58%
   * - 4
     - ``bd24a81``
     - grt
     - 38,878
     - +0.025 / 0
     - clean
     - 712
     - -13.45 / -497
     - 58%
   * - 5
     - ``bd24a81``, floorplan of ``fa34a1d``
     - grt
     - 38,878
     - +0.074 / 0
     - +0.034
     - 0
     - -2.11 / -121
     - 58%
   * - 6
     - ``c641f88``, floorplan of ``fa34a1d``
     - grt
     - 39,486
     - -1.080 / n/a
     - n/a
     - 0
     - -6.30 / -271
     - 58%
   * - 7
     - ``8e4bf72``, floorplan of ``fa34a1d``
     - grt
     - 40,345
     - +0.141 / 0
     - n/a
     - 0
     - -2.30 / -29
     - 58%
   * - pass 2
     - ``8e4bf72``, flow of ``a12bb1c``
     - GDS and sign-off
     - 40,345
     - +0.141 / 0; routed -4.70 / -248 (sign-off)
     - -0.336 (slow), -0.276 (fast), routed
     - 0 (with the tree)
     - -3.51 / -127
     - 58%
   * - pass 3
     - ``8e4bf72``, working copy after ``5d3a49c``
     - GDS, partial sign-off
     - 40,345
     - not recorded; routed -5.33 / -368 (sign-off), 0 router markers
     - -0.251 (slow), -0.214 (fast), routed
     - 0 (with the tree)
     - -1.65 / -121
     - 58%
   * - pass 4
     - ``8e4bf72``, flow of ``a583e15`` without its synthesis and wire model
     - detailed route
     - 40,345
     - +0.063 / 0; routed -1.458 / -19.6 (extracted), 0 router markers
     - -0.033 (slow), -0.019 (fast), routed
     - 0 (with the tree)
     - -0.57 / -7.1
     - 59%
   * - pass 5
     - ``8e4bf72``, flow of ``a583e15`` with taps of 160 sinks
     - global route, stopped
     - 41,192
     - -0.007 / -0.01
     - +0.036
     - 3,512
     - not read
     - 60%
   * - pass 7
     - ``8e4bf72``, flow of ``df0f1a5``
     - global route (repair at global route), stopped
     - 41,192
     - -0.007 / -0.01
     - +0.036
     - 98
     - -2.27 / -201
     - 59%
   * - pass 8
     - as pass 7, band rows removed, Metal3 adjustment 0.3
     - global route, stopped
     - 41,192
     - -0.183 / -0.70
     - +0.034
     - 3,536
     - -6.45 / -352
     - 59%
   * - pass 9
     - as pass 8, platform wire values
     - global route, stopped
     - 41,192
     - +0.055 / 0
     - +0.006
     - 3,646
     - -2.75 / -89
     - 59%
   * - pass 10
     - as pass 8, symbol channels 140 um (``bebe1ea`` with the route change)
     - detailed route, stopped at 266 markers
     - 41,192
     - +0.030 / 0
     - +0.045
     - 219
     - -2.94 / -249
     - 59%
   * - pass 11
     - as pass 8, synthesis as before ``a583e15``
     - clock tree failed (DPL-0036)
     - 40,345
     - not read
     - not read
     - not run
     - not run
     - not read
   * - pass 12
     - as pass 10, placement density margin 0
     - global route, stopped
     - 41,192
     - +0.055 / 0
     - +0.054
     - 1,818
     - not read
     - 59%
   * - pass 13
     - ``8e4bf72``, symbol channels 170 um
     - global route, stopped
     - 41,192
     - -0.105 / -0.11
     - +0.018
     - 0 (1 after repair)
     - -3.97 / -159
     - 58%
   * - pass 14
     - ``9261be7`` (tree buffers at their loads)
     - detailed route; routed repair crashed (signal 11)
     - 41,192
     - -0.105 / -0.11
     - +0.018
     - 0
     - -5.29 / -160; routed -6.949 / -209.5 (extracted)
     - 58%
   * - pass 15
     - ``8881433`` (hand-off registers at their sources)
     - GDS and sign-off (SIGNOFF OPEN); routed repair round tried and dropped
     - 41,192
     - -0.089 / -0.09
     - +0.018
     - 0
     - -4.28 / -114; -0.82 / -6.8 after repair; routed -2.017 / -93.6 (sign-off), 0 router markers
     - 58%
   * - pass 16
     - as pass 15, alpha channels blocked, placed again
     - global route, stopped
     - 41,192
     - +0.005 / 0
     - +0.019
     - 0
     - -2.26 / -79; -2.41 / -50 after repair
     - 59%
   * - pass 18
     - pass 15's routed database, one round that keeps the guides
     - routed repair round
     - 41,192
     - as pass 15
     - as pass 15
     - as pass 15
     - routed -2.017 / -93.6 before, -6.125 / -142.1 after the round
     - 58%
   * - pass 19
     - ``5a19a78`` with port buffers and leaves for mixed clock nets
     - detailed route; rounds tried on its database
     - 41,192
     - -0.089 / -0.09
     - +0.018
     - 0
     - -4.45 / -120; -1.00 / -9.7 after repair; routed -2.017 / -100.5, 0 router markers
     - 59%
   * - pass 20
     - ``3860bed`` (fitted layer capacitance, rounds that keep the guides)
     - GDS and sign-off, one routed repair round
     - 41,192
     - -0.089 / -0.09
     - +0.018
     - 0
     - -4.27 / -242; -1.21 / -6.8 after repair; routed -2.565 / -37.1, after the round -2.333 / -21.5, 0 router markers
     - 59%
   * - pass 21a
     - ``184ec79`` with the hand-off cone and stray source registers moved
     - global route
     - 41,192
     - -0.089 / -0.09
     - +0.024
     - 0
     - -3.46 / -168; -0.71 / -4.2 after repair
     - 59%
   * - pass 21b
     - 21a with the recursion loops fenced
     - global placement, stopped (GPL-0305)
     - 41,192
     - not reached
     - not reached
     - not reached
     - not reached
     - 59%
   * - pass 21c
     - 21a without strays, loops held for a second placement, moves across macros
     - global route, stopped
     - 41,192
     - -0.019 / -0.02
     - +0.027
     - 0
     - -6.29 / -608
     - 59%
   * - pass 21d
     - 21c without the moves across macros
     - global route, stopped
     - 41,192
     - +0.015 / 0
     - +0.026
     - 0
     - -4.83 / -528
     - 59%
   * - pass 21e
     - hand-off cone, ``alpha_saved`` and scan outputs (committed as ``9ea1b56``)
     - global route
     - 41,192
     - -0.089 / -0.09
     - +0.024
     - 0
     - -3.24 / -172; -0.83 / -4.2 after repair
     - 59%
   * - pass 21f
     - 21e with moves across macros
     - global route
     - 41,192
     - -0.096 / -0.10
     - +0.018
     - 0
     - -3.60 / -140; -2.09 / -18.3 after repair
     - 59%
   * - pass 21g
     - 21e with a timing-driven net weight of 4.0
     - global route
     - 41,192
     - +0.029 / 0
     - +0.021
     - 0
     - -2.98 / -188; -0.82 / -5.6 after repair
     - 59%
   * - pass 21h
     - pass 22's flow with each loop's output registers held at the loop
     - global route
     - 41,192
     - -0.411 / -2.43
     - +0.024
     - 1 (72 after repair)
     - -5.78 / -273; -4.88 / -98.7 after repair
     - 59%
   * - pass 22
     - ``259e166`` (hand-off cone, ``alpha_saved``, scan outputs), ``make signoff`` in a clean checkout
     - GDS and sign-off, one routed repair round, ECO
     - 41,192
     - -0.089 / -0.09
     - +0.024
     - 0
     - -3.30 / -182; -0.46 / -3.3 after repair; routed -1.226 / -25.9, after the round -0.791 / -6.1, 0 router markers
     - 59%
   * - pass 23x
     - pass 22's flow with the 30 ``extrinsic`` output registers placed as hand-off registers
     - clock tree (estimated skew 0.310 ns, pass 22 0.361 ns, flip-flops at slow on placement parasitics)
     - 41,192
     - +0.008 / 0
     - +0.024
     - not run
     - not run
     - 59%
   * - 25a
     - metric copies, ``beta_last`` and ``extrinsic`` moved with their private logic to the middle of its outside drivers
     - global route
     - 41,192
     - not kept
     - not kept
     - 0
     - -3.41 / -237; -1.62 / -15.2 after repair
     - 59%
   * - 25b
     - 25a, each at the outside driver nearest its data's source registers
     - global route
     - 41,192
     - -0.076 / -0.08
     - +0.024
     - 0
     - -2.79 / -126; -2.63 / -36.0 after repair
     - 59%
   * - 25c
     - 25b, and the start registers with their whole output cone at the loop
     - global route
     - 41,192
     - -0.018 / -0.02
     - +0.024
     - 0
     - -2.39 / -157; -5.73 / -185 after repair
     - 59%
   * - 25d
     - 25b for ``beta_last`` and ``extrinsic`` only
     - global route
     - 41,192
     - -0.038 / -0.06
     - +0.024
     - 0
     - -2.28 / -148; -1.59 / -15.7 after repair
     - 59%
   * - 25e
     - ``extrinsic`` as in 25b, start registers with their output cone at the loop's metric registers
     - global route
     - 41,192
     - -0.033 / -0.04
     - +0.024
     - 0
     - -4.54 / -173; -1.43 / -8.4 after repair
     - 59%
   * - 25f
     - 25e with the copies' multiplexers left with the copies (``6e6554d``)
     - global route
     - 41,192
     - +0.094 / 0
     - +0.024
     - 0
     - -3.22 / -174; -0.66 / -4.1 after repair
     - 59%
   * - 25g
     - 25f, and ``beta_last`` moved as in 25b
     - global route
     - 41,192
     - +0.084 / 0
     - +0.024
     - 0
     - -2.56 / -143; -1.06 / -6.6 after repair
     - 59%
   * - pass 26
     - pass 22's databases to global route, routed round with slew and capacitance margins (``make -o build/flow/8_1_route.odb eco``)
     - routed round, ECO round 1 (stopped)
     - 41,192
     - as pass 22
     - +0.024
     - 0
     - as pass 22; routed -1.226 / -25.9, after the round -0.948 / -9.9, 0 router markers
     - 59%
   * - pass 27
     - 25f (``6e6554d``) to GDS and views by make in a scratch checkout
     - GDS, views and sign-off; ECO rounds
     - 41,192
     - +0.094 / 0
     - +0.024
     - 0
     - -3.22 / -174; -0.66 / -4.1 after repair; routed -1.110 / -41.3, after the round -0.583 / -8.1, 0 router markers
     - 59%
   * - 28a
     - ``ad1ac64`` by ``make signoff`` in a clean checkout, every stage on 8 threads (stopped in detailed route)
     - global route
     - 41,192
     - not read
     - +0.028
     - 0
     - -2.16 / -57.7 after repair
     - 59%
   * - 28b
     - 28a's databases to the grid, placement to global route on 7 threads
     - global route
     - 41,192
     - not read
     - +0.094
     - 0
     - -0.49 / -5.9 after repair
     - 59%
   * - 28c
     - 28b with each backward loop's metric and branch registers held east of its symbol channel
     - global route
     - 41,192
     - not read
     - +0.057
     - 0
     - -1.65 / -59.7 after repair
     - 59%
   * - 28d
     - 28c with the forward loops' registers held beside their window banks
     - global route (stopped)
     - 41,192
     - not read
     - not read
     - overflow after 80 extra iterations
     - not reached
     - 59%
   * - pass 28
     - ``11d0fc4`` by ``make signoff`` in a clean checkout (first release candidate)
     - GDS, views and sign-off; ECO rounds
     - 41,192
     - not read
     - +0.094
     - 0
     - -1.17 / -10.3 after repair; routed -1.210 / -49.9, after the round -0.442 / -10.0, 0 router markers, 1 antenna net
     - 60.5% at the end
   * - pass 29
     - run 28b to GDS with ``11d0fc4`` in a scratch checkout (7 threads)
     - GDS; ECO round 1 (stopped in round 2)
     - 41,192
     - not read
     - +0.094
     - 0
     - -0.49 / -5.9 after repair; routed -1.005 / -44.5, after the round -0.430 / -5.2, 0 router markers
     - 59%
   * - pass 30
     - ``c1c7574`` by ``make -j2 signoff`` in a clean checkout
     - detailed route (stopped in the routed round, GRT-0116)
     - 41,178
     - not read
     - +0.036
     - 0
     - -0.68 / -5.4 after repair; routed -1.308 / -43.0, 0 router markers; the round, run again with ``df90f78``, -0.782 / -13.8
     - not read
   * - pass 31
     - ``12c9325``, then ``df90f78`` from detailed route, by ``make -j2 signoff`` in a clean checkout (release 1.0)
     - GDS, views, ECO round and sign-off of both revisions
     - 41,178
     - not read
     - +0.022
     - 0
     - -0.74 / -8.8 after repair; routed -1.359 / -57.6, after the round -0.563 / -10.1, 0 router markers, 0 antenna nets; ECO -0.863 to -1.227 / -29.0, with ``e046a80`` (trial) -0.732 / -26.3
     - 60.5% at the end
   * - trials a, b, b2, c, c2, c4, c5, c6, c10
     - pass 31's netlist (``df90f78``), flow of ``567e6a6`` and ``3aae20b`` with one setting changed each
     - global route (a and b2 stopped in it, c10 stopped after it)
     - 41,178
     - a -4.952 / -187.7; c5 +0.620 / 0 (others in ``arrangements.rst``)
     - not read
     - b 422, c 305, c2 to c6 0, c10 2,500
     - after repair: b -3.299, c -0.843, c2 -0.142, c4 -0.116, c5 +0.523, c6 -0.075
     - not read
   * - pass 32
     - ``567e6a6``, ``make -j2 signoff`` in a clean checkout
     - detailed route (stopped in the routed round)
     - 41,178
     - +0.708 / 0
     - +0.043
     - 0
     - +0.489 after repair (+0.189 at 8.5 ns); routed -0.138 / -0.3, hold -0.028 at fast
     - not read
   * - pass 33
     - ``3aae20b``, ``make -j2 signoff`` in a clean checkout
     - GDS, views, ECO and sign-off of both revisions
     - 41,178
     - +0.683 / 0
     - +0.049
     - 0
     - +0.459 after repair (+0.159 at 8.5 ns); routed -0.197, after the round -0.030 / -0.03, 1 antenna net; ECO +0.057 at 8.5 ns, 0.22%
     - not read
   * - pass 34
     - ``c29085e``, ``make -j2 signoff`` in a clean checkout (release 1.1)
     - GDS, views, ECO and sign-off of both revisions
     - 41,178
     - +0.683 / 0
     - +0.049
     - 0
     - the same databases as pass 33
     - not read
   * - pass 35
     - ``bcdfc63``, ``make -j2 signoff`` in a clean checkout (release 1.2)
     - GDS, views, ECO and sign-off of both revisions
     - 41,178
     - +0.660 / 0
     - +0.045
     - 0
     - +0.261 after repair (-0.039 at 8.5 ns); routed -0.710 / -0.9, after the round +0.155, 0 antenna nets (base signed off); ECO -0.145 to -0.034 at 8.5 ns, 0.23%
     - not read
   * - pass 36
     - ``79ed856``, ``make -j2 signoff`` in a clean checkout (release 1.3)
     - GDS, views, ECO and sign-off of both revisions
     - 41,178
     - +0.660 / 0
     - +0.045
     - 0
     - the same databases as pass 35 up to the base's final database; ECO -0.145, -0.034, then +0.312 at 8.5 ns after two rounds, 0.29% (both revisions signed off)
     - not read
   * - pass 37
     - ``389099c``, ``make -j2 signoff`` in a clean checkout (release 1.4)
     - GDS, views, ECO and sign-off of both revisions
     - 41,178
     - +0.660 / 0
     - +0.045
     - 0
     - the same databases as pass 36, both final databases included; both revisions signed off in the run
     - not read
   * - pass 38a
     - ``14b920b`` to ``05f9fe2`` (spare cells), from placement
     - base routed and signed off, ECO stopped
     - 41,178
     - +0.660 / 0
     - +0.050
     - 0
     - +0.221 after repair; routed base +0.031 after one round; base sign-off failed one shift-mode removal check (-0.017 ns)
     - 59%
   * - pass 38
     - ``cd56249`` (spare cells, reset synchronizer delay), from placement, trial
     - GDS, views, timing ECO, metal ECO and sign-off of the three revisions
     - 41,178
     - +0.660 / 0
     - +0.050
     - 0
     - +0.220 after repair; routed base -0.057, then +0.344 after two rounds; ECO +0.338 at 8.5 ns after one round, 0.09%; metal ECO +0.338 at 8.5 ns
     - 59%
   * - pass 39
     - ``255ecdc``, ``make -j3 signoff`` in a clean checkout (release attempt)
     - GDS, views, timing ECO, metal ECO and sign-off of the three revisions
     - 41,178
     - +0.660 / 0
     - +0.050
     - 0
     - +0.220 after repair; routed base -0.294, then +0.266 after two rounds with six pins over the slew limit (base sign-off failed electrical); ECO +0.277 at 8.5 ns after one round, 0.11%; metal ECO +0.277 at 8.5 ns
     - 59%
   * - pass 40
     - ``495ec25``, ``make -j3 signoff`` in a clean checkout (release 2.0)
     - GDS, views, timing ECO, metal ECO and sign-off of the three revisions
     - 41,178
     - +0.660 / 0
     - +0.050
     - 0
     - pass 39's databases to the second round; routed base +0.455 after three rounds, no pin over a limit; ECO +0.292 at 8.5 ns after one round, 0.02%; metal ECO +0.292 at 8.5 ns (the three revisions signed off)
     - 59%
   * - pass 41
     - ``2dd57ee`` with clock nets given fixed wires in the routed rounds and ECOs, ``make -j3 signoff`` in the working tree (not landed)
     - GDS, views, timing ECO and metal ECO; base sign-off failed, the others stopped
     - 41,178
     - +0.660 / 0
     - +0.050
     - 0
     - +0.520 after repair; routed base +0.054 after one round; ECO +0.066 at 8.5 ns after one round on a fresh global route; base sign-off failed on 9,989 shorts of other nets over the clock wires
     - not read
   * - pass 42
     - ``3c7d3b3`` (release 2.0's flow), ``make -j3 signoff`` in a clean checkout
     - GDS, views and sign-off of the base; the timing ECO stopped in its first round
     - 41,178
     - +0.660 / 0
     - +0.050
     - 0
     - routed base -0.294, +0.266, then +0.455 after three rounds (pass 40's figures); base SIGNOFF PASS
     - 59%
   * - pass 43a
     - ``84972c8``, clock wires held in both ECOs, ``make -j3 signoff`` on pass 42's base
     - timing ECO; metal ECO stopped on one router marker
     - 41,178
     - +0.660 / 0
     - +0.050
     - 0
     - ECO +0.174 at 8.5 ns after one round, 0.03%; metal ECO one Metal2 spacing marker to an hclk leaf wire
     - 59%
   * - pass 43
     - ``a3cbd28``, as pass 43a with no spare near a clock wire, ``make -j3 signoff`` on pass 42's base
     - GDS, views, timing ECO, metal ECO and sign-off of the three revisions
     - 41,178
     - +0.660 / 0
     - +0.050
     - 0
     - ECO +0.174 at 8.5 ns after one round, 0.03%; metal ECO +0.174; clock wires kept; ECO and revision B sign-off failed on one Metal2 spacing to a trunk wire
     - 59%
   * - trials tport, tcap, tboth
     - pass 35's power-grid database (``bcdfc63``), one placement rule or both taken out
     - global route
     - 41,178
     - not read
     - not read
     - 0
     - after repair: tport +0.508, tcap +0.502, tboth +0.307
     - not read

Records: the first placement (run 1) in ``first-placement.rst``, the global
routes and the floorplan change (runs 2 to 5) in ``floorplan-global-route.rst``,
the register copies that followed (runs 6 and 7) in ``register-copies.rst``,
the first pass to GDS and sign-off in ``first-full-pass.rst``, passes 3 to 5
in ``routed-repair.rst`` with the wire model in ``wire-model.rst``, passes 7 to
11 in ``south-channel.rst``, passes 13 to 16 in ``channel-and-tree.rst``, passes 18 to 20 in ``routed-rounds.rst``, passes 21a to 22 in ``placement-crossings.rst``, passes 25a to 27 in ``backward-loop.rst``, runs 28a to 28d and the ECO rounds that keep the other wires in ``thread-count.rst``, pass 28 in ``pass-28.rst``, passes 30 and 31 (release 1.0) in ``release-1.0.rst``, the macro arrangement trials in ``arrangements.rst``, the placement rule trials in ``placement-rules.rst``, passes 32 to 34 (release 1.1) in ``release-1.1.rst``, pass 35 (release 1.2) in ``release-1.2.rst``, pass 36 (release 1.3) in ``release-1.3.rst``, pass 37 (release 1.4) in ``release-1.4.rst``, passes 38a and 38 with the spare cells and the metal ECO in ``metal-eco.rst``, passes 39 and 40 (release 2.0) in ``release-2.0.rst``, pass 41 and the clock wires of the ECOs in ``clock-wiring.rst``, passes 42, 43a and 43 in ``pass-43.rst``, the repeatability of the flow in ``repeatability.rst``, pass 22's ECO in ``eco-pass22.rst``, the 8.5 ns ECO trial in ``eco-trial.rst``, the ECO rounds on pass 15 and pass 20 in
``eco-pass15.rst`` and ``eco-pass20.rst``, the
register names that the ``rtl`` comparison paired wrongly in
``rtl-comparison.rst``, the clock check over flip-flop and SRAM pins in
``clock-tree-sinks.rst``, the cells by unit in ``unit-map.rst``, the SRAM read
margins in ``sram-read-margin.rst``, the views check in ``views-readback.rst``,
the worker count in ``trial-synthesis.rst``, the reference model's error rate in
``model.rst`` and the bench in ``verification.rst``.
