Macro arrangements of the split worker regions
===============================================

Release 1.0 (pass 31) kept the macro arrangement of flow run 5. Each worker's
datapath lay in three pieces: its backward recursion as a strip of about
450 by 50 um in its symbol channel, logic in the west middle band, and its
forward recursion and marginalization in its east quadrant, on both sides of
long macro rows. Pass 31 ended global route at -0.736 ns (TNS -8.8 ns) after
repair and the routed database at -1.359 ns, and two runs of the same commit
differed by more than 1 ns at global route.

Three arrangements were taken to global route side by side on pass 31's
netlist (``df90f78``, the same RTL and synthesis script as ``567e6a6``), each
in a build folder of its own, from floorplan to the global route and repair
of ``flow/route.tcl``. Each was set by the ``arrangement`` setting of
``flow/settings.tcl`` in ``flow/floorplan.tcl`` at ``567e6a6``. Every trial
ran OpenROAD on 4 threads (b2 and c2 on 3).

* ``channels`` (a): the macros of pass 31, with each symbol channel kept to
  its two 30 um pin strips by a hard blockage over the rest. No logic but
  the capture and write registers and the bank selection can sit between
  the symbol rows, so the backward recursions must leave the channels.
* ``quadrants`` (b, b2): the symbol clusters narrowed to an 80 um slot and
  moved to the west core edge, each worker's window bank 0 under the die
  edge and window bank 1 on the centre line, both flush east and facing the
  worker's east quadrant, and the extrinsic pair on the centre line beside a
  240 um writer strip at the west edge.
* ``split`` (c, c2 to c6): as ``quadrants``, but window bank 1 of each
  worker on the centre line beside the writer strip and the extrinsic pair
  on the centre line beside a 200 um packer strip at the east edge. Each
  worker's region then runs from its cluster and window bank 1 in the west
  to its window bank 0 and the extrinsic bank in the east, and no macro row
  divides it.

The variants:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Trial
     - Change
   * - b, c
     - window bank 0 120 um in from the die edge, leaving a corridor of rows
       for the AHB registers (north) and the scan logic (south)
   * - b2, c2
     - window bank 0 40 um in from the die edge, so the band holds no rows
   * - c4
     - c2 without the placement rules for hand-off, start and extrinsic
       output registers (``flow/gpl.tcl`` of pass 31)
   * - c5
     - c2 with placement, clock-tree and global-route repair aimed 0.6 ns
       past the period (``setup_margin``)
   * - c6
     - c2 with the clusters 40 um in from the west core edge, window bank 0
       flush with the east core edge and the packer strip at 200 um

Results
-------

Setup figures are at the slow corner. "Before" and "after" are the global
route of ``flow/route.tcl`` before and after its repair, on the global-route
parasitics, at 8.8 ns. The 8.5 ns column times the same wires at the ECO's
period. Overflow is that of the same global routes. Insertion is the range
over all sinks after the clock tree, as ``flow/cts.tcl`` reports it.

.. list-table::
   :header-rows: 1
   :widths: 7 14 16 16 16 12 19

   * - Trial
     - Overflow before / after
     - Before, WNS / TNS (ns)
     - After, WNS / TNS (ns)
     - After at 8.5 ns, WNS / TNS (ns)
     - Wire (m)
     - Insertion (ns)
   * - pass 31
     - 0 / 0
     - -3.094 / -177.5
     - -0.736 / -8.8
     - not timed
     - 5.07
     - 2.16-2.47
   * - a
     - not finished
     - not reached
     - not reached
     - not reached
     - 5.42 (before clock tree)
     - 2.66-2.92
   * - b
     - 422 / 385
     - -9.788 / -269.1
     - -3.299 / -108.0
     - -3.599 / -139.9
     - 4.80
     - 3.13-3.48
   * - b2
     - not finished
     - not reached
     - not reached
     - not reached
     - 4.20 (before clock tree)
     - 2.90-3.30
   * - c
     - 305 / 231
     - -5.252 / -255.4
     - -0.843 / -9.7
     - -1.143 / -44.6
     - 4.66
     - 3.11-3.35
   * - c2
     - 0 / 0
     - -1.364 / -23.2
     - -0.142 / -0.9
     - -0.442 / -35.1
     - 4.43
     - 2.97-3.37
   * - c4
     - 0 / 0
     - -1.331 / -24.0
     - -0.116 / -0.6
     - -0.416 / -31.3
     - 4.41
     - 2.98-3.29
   * - c5
     - 0 / 0
     - -1.344 / -9.3
     - +0.523 / 0
     - +0.223 / 0
     - 4.43
     - 2.97-3.37
   * - c6
     - 0 / 0
     - -1.325 / -26.2
     - -0.075 / -0.3
     - -0.375 / -29.1
     - 4.51
     - 2.29-2.53

Trial a reached -7.672 ns (TNS -508.5 ns) after the clock tree's repair,
with worker 1's backward recursion spread over 1,157 by 318 um of the
middle band and across five macros, and its global route was still removing
overflow after 40 minutes, so it was stopped. Trial b2 was stopped in the
same way: its global route before the clock tree had no overflow and the
shortest wire of all (4.20 m), but after the clock tree the router disabled
the clock trunk's wide rule on two trunk nets (GRT-0273) and was still
removing overflow after 30 minutes.

In b and c the overflow lay in the 120 um corridor along window bank 1 of
worker 1: the placer put worker 1 cells there, south of the bank, and their
nets ran round the bank's ends (about 80% of the overflowed gcells of b at
y = 100 to 200 um). With the corridor closed (c2) the overflow was gone.

In every arrangement with the clusters at the core edge (b to c5), the
``dec_clk`` pin at the south-west corner lies under symbol bank 2, and its
net went round the bank to the first trunk buffer: 337 fF and 0.40 ns on the
pin's net in c2, against 69 fF and 0.09 ns in pass 31, which put the
insertion at up to 3.37 ns. A 40 um west channel (c6) brought it back to
2.29-2.53 ns.

Worst paths
-----------

The ten worst paths after repair, by unit pair, with the largest load on
each path (from ``route_setup.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Trial
     - Unit pairs (slack in ns)
     - Largest load on the worst path
   * - a
     - worker 1 backward loop to itself and to its metric copies, all ten
       (-7.672 to -6.227, after the clock tree)
     - sg13g2_buf_16, 132 fF, on a path of 37 cells
   * - b
     - worker 1 marginalization to itself, all ten (-3.299 to -3.007)
     - sg13g2_nor2b_1, 393 fF, 3.82 ns, a net round window bank 0
   * - c
     - worker 1 marginalization to itself, all ten (-0.843 to -0.344)
     - sg13g2_buf_4, 226 fF
   * - c2
     - worker 1 backward loop to its metric copies (-0.142), worker 0
       ``alpha`` to ``alpha_relative`` (-0.090), marginalization of both
       workers
     - sg13g2_buf_1, 101 fF, 0.69 ns
   * - c5
     - worker 1 backward loop to its metric copies (+0.523), worker 0
       marginalization (+0.525), backward loops of both workers
     - sg13g2_buf_1, 65 fF, 0.46 ns
   * - c6
     - worker 1 marginalization (-0.075), worker 1 backward loop (-0.074),
       worker 0 forward loop (-0.008)
     - sg13g2_buf_1, 82 fF, 0.57 ns

Recursion loops
---------------

``checks/loop_box.tcl`` measured each loop on the global-routed database
(a and b2 on the clock-tree database): the box of its cells from the 10th
to the 90th percentile, whether a macro lies inside the box of all its cells
(marked \*), and its longest net (by guides, or by half perimeter before the
global route). The bound is 200 by 200 um.

.. list-table::
   :header-rows: 1
   :widths: 8 23 23 23 23

   * - Trial
     - Worker 0 forward
     - Worker 0 backward
     - Worker 1 forward
     - Worker 1 backward
   * - a
     - 148 x 140, 264 um
     - 195 x 94, 609 um
     - 179 x 107, 251 um
     - 1,157 x 318 \*, 1,525 um
   * - b
     - 280 x 72, 324 um
     - 190 x 113, 389 um
     - 310 x 72, 367 um
     - 195 x 110, 324 um
   * - b2
     - 317 x 60, 347 um
     - 200 x 102, 395 um
     - 421 x 57, 479 um
     - 202 x 106, 447 um
   * - c
     - 147 x 140, 230 um
     - 449 x 49, 641 um
     - 184 x 117, 216 um
     - 457 x 45, 504 um
   * - c2
     - 237 x 91, 281 um
     - 482 x 42, 612 um
     - 213 x 110 \*, 274 um
     - 420 x 49, 504 um
   * - c5
     - 237 x 91, 274 um
     - 486 x 42, 612 um
     - 213 x 110 \*, 266 um
     - 421 x 49, 504 um
   * - c6
     - 588 x 83, 547 um
     - 150 x 125, 497 um
     - 306 x 125 \*, 396 um
     - 349 x 60, 554 um

No trial keeps all four loops within the bound. One more trial (c10, on
``3aae20b``, 2 threads) drew each loop's cells together after global
placement, scaling their positions about the loop's median so that the middle
80% fit in 160 um. After legalization three loops were within the bound
(161 x 79, 159 x 83 and 172 x 72 um) and worker 1's backward loop nearly so
(211 x 95 um), but the rest of each worker was pulled apart: setup went to
-0.446 ns after placement and -1.176 ns after the clock tree (the split
arrangement without it: +0.683 and +0.707 ns), and the global route overflowed
in 2,500 gcells (-23.4 ns before repair). It was stopped, and the flow does not
draw the loops in. The backward loops of the
``split`` arrangement lie in the 164 um band between the symbol cluster and
window bank 1 and stretch along it, and a forward loop often spans the
extrinsic bank's corner. Timing does not follow the box: c5 meets 8.8 ns by
0.523 ns at global route with loops of 486 by 42 um. Pass 31's loops fail the
same check (``runs/release-1.1.rst``).

Choice
------

The ``split`` arrangement went into ``567e6a6`` with c6's west channel and
flush window banks, without the placement rules (c4), and with the repair
margin (c5): the only arrangement without overflow, the best
slack at global route both without a margin (c6: -0.075 ns, TNS -0.3 ns) and
with one (c5: +0.523 ns at 8.8 ns, +0.223 ns at 8.5 ns), and the insertion of
pass 31. Its release run is recorded in ``runs/release-1.1.rst``.

Not done: a combined trial of c4, c5 and c6 before the release run (the
release run is the first), and a second arrangement designed for compact
loops. Trials a and b2 were stopped in their global routes and give no
figures after repair.

.. list-table:: Unit maps (cells coloured by unit)
   :header-rows: 1

   * - Trial a (``channels``), clock tree
     - Trial b2 (``quadrants``), clock tree
     - Trial c6 (``split``), global route
   * - .. image:: img/units_a.jpg
     - .. image:: img/units_b2.jpg
     - .. image:: img/units_c6.jpg
