Repeatability of the flow
=========================

Earlier passes scattered by more than 1 ns of setup slack at global route
between runs of the same commit (``runs/thread-count.rst``). This record finds
the stage at which two runs of ``567e6a6`` (the split arrangement) part.

Every stage was run from a copy of the previous stage's database, each run in
a folder of its own, and the databases were compared byte for byte and by a
dump of every instance's name, master, location and orientation. The stage
scripts were run directly, with the inputs that their content stamps list.

.. list-table::
   :header-rows: 1
   :widths: 30 20 14 36

   * - Stage and runs
     - Threads
     - Same database
     - Note
   * - synthesis, pass 31 and pass 32
     - 1
     - yes
     - ``synth.v`` hashes alike (``5aa4f670``)
   * - global placement, two runs
     - 3 and 3
     - yes
     - 0 of 46,559 instances moved, 114 iteration rows alike
   * - global placement, two runs
     - 1 and 1
     - yes
     - the same database as at 3 threads
   * - global placement, pass 32 against the runs above
     - 7 against 3
     - yes
     - ``5_1_gpl.odb`` hashes alike (``335d5181``)
   * - placement and its repair, two runs
     - 3 and 3
     - yes
     - 0 of 50,229 instances moved
   * - placement and its repair, pass 32 against the runs above
     - 7 against 3
     - no
     - the repair's result depends on the thread count
   * - clock tree, pass 32 and a second run from its placement
     - 7 and 7
     - yes
     - ``7_cts.odb`` hashes alike (``97778de2``)
   * - global route and its repair, pass 32 and a second run
     - 7 and 7
     - yes
     - ``8_1_route.odb`` hashes alike (``ace20b5e``)
   * - the whole flow, pass 33 (``3aae20b``) and pass 34 (``c29085e``),
       each a make signoff in a clean checkout
     - 7 and 8, as the Makefile pins them
     - yes
     - every stage database alike, through the base's ``final.odb``
       (``54790a1b``) and the ECO's ``final.odb`` (``b03222ac``); the two
       commits differ only in a check script
   * - the whole flow, pass 35 (``bcdfc63``) and pass 36 (``79ed856``),
       each a make signoff in a clean checkout
     - 7 and 8, as the Makefile pins them
     - yes
     - ``8_1_route.odb`` and the base's ``final.odb`` alike; the commits
       differ only in the ECO's round count
   * - ECO rounds on pass 35's base: by hand, outside make, and in pass 36
     - 4, 8 and 8
     - yes
     - the ECO's ``final.odb`` alike after the same two rounds
   * - the whole flow, pass 36 (``79ed856``) and pass 37 (``389099c``),
       each a make signoff in a clean checkout
     - 7 and 8, as the Makefile pins them
     - yes
     - every database from ``8_1_route.odb`` on alike, both ``final.odb``
       files included. ``5_2_place.odb`` and ``7_cts.odb`` differ in 6 and 3
       bytes of one net's and one instance's records, which the global route
       does not carry on. The commits differ in benches and check scripts
   * - the whole flow from global placement, pass 38 (a trial of ``cd56249``)
       and pass 39 (``255ecdc``, a clean checkout)
     - 7 and 8, as the Makefile pins them
     - no
     - ``5_1_gpl.odb`` alike; ``5_2_place.odb`` differs in the orientation of
       three cells, and every later database differs
   * - the whole flow, pass 39 (``255ecdc``) and pass 40 (``495ec25``), each a
       make signoff in a clean checkout
     - 7 and 8, as the Makefile pins them
     - yes, through the second routed round
     - ``5_2_place.odb`` to the second round's database alike, and pass 40's
       third round equal to a trial of it on pass 39's database; the commits
       differ in the routed rounds' stop rule
   * - placement stage on pass 39's ``5_1_gpl.odb``, two runs, then two runs
       with address-space randomization off
     - 2 and 2
     - no, then yes
     - two cells mirrored differently in the first pair

Each global placement ends at iteration 1,116 with overflow 0.0991 and HPWL
2.313537e+06 um, and prints the same timing-driven figures (worst slack
-9e-09, delta area +3.43%). Both placement repairs at 3 threads end at
+0.708 ns setup and +0.043 ns hold at fast, as pass 32's at 7 threads does,
although the databases differ.

So at a fixed thread count the flow repeats from the global route on,
detailed route, routed rounds and ECO included, and global placement repeats
at any thread count. The flow keeps its pins (7 threads from global placement
to global route, 8 from detailed route), and the release figures are those of
the release run itself.

The placement stage does not repeat exactly. Passes 36 and 37 already
differed there in a few bytes, which the global route did not carry on. Pass
38 (a trial) and pass 39 (a clean checkout of ``255ecdc``) started from the
same ``5_1_gpl.odb``, and their ``5_2_place.odb`` files differ in the
orientation of three cells that ``optimize_mirroring`` flips or not:

.. code-block:: text

   pass 38   _52864_ sg13g2_o21ai_1 ( 281280 929880 ) S     _60349_ ( 767520 918540 ) FN   reverse_buffer[4][8]_reg ( 278400 926100 ) N
   pass 39   _52864_ sg13g2_o21ai_1 ( 281280 929880 ) FS    _60349_ ( 767520 918540 ) N    reverse_buffer[4][8]_reg ( 278400 926100 ) FN

This time the global route carried the difference on. Its figures were the
same (-2.502 ns before repair, +0.220 ns after), but the databases differ from
there, and the routed base's first repair round ended at -0.057 ns in pass 38
and -0.294 ns in pass 39. Pass 40 (``495ec25``) then gave the same placement as
pass 39, and the same databases through the routed base's second round.

Two more runs of the placement stage on pass 39's ``5_1_gpl.odb``, at 2 threads
each, again differed in two of these cells. Two runs with the address-space
randomization of the process turned off (``setarch x86_64 -R``) gave the same
database, so the mirroring choice most likely follows the heap addresses of
cells that tie on wire length. The flow does not run OpenROAD that way yet.
With only two runs of each kind, this is a likely cause and not a proof.

The scatter of earlier passes is not explained here. Those passes moved hand-off, start and extrinsic output
registers after global placement, and the flow no longer does.
