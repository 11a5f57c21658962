Unit map of pass 3
==================

``flow/unit_map.tcl`` colours the placed standard cells of a routed database
by unit and lists the worst setup paths by unit pair. It was run on pass 3
(``build/backend/pass3/final.odb``) as::

   UNIT_MAP_DB=build/backend/pass3/final.odb UNIT_MAP_OUT=build/unit_map/unit_map \
     xvfb-run -a openroad -threads 4 -exit -no_init -no_splash flow/unit_map.tcl

.. image:: img/units.png

Of 51,374 cells, 42,523 have a flat name (logic that synthesis named ``_N_``,
repair buffers, tie cells). Each takes the unit most common among the cells it
drives, else among the cells that drive it. Every repair buffer found a unit
this way. Clock-tree cells are found by walking the ``dec_clk`` and ``hclk``
trees from their ports.

.. list-table:: Units of pass 3 (``build/backend/pass3/final.odb``)
   :header-rows: 1

   * - Unit
     - Colour
     - Cells
     - Area (um2)
     - Centroid (um)
   * - input writer
     - red
     - 84
     - 1,392
     - 1007, 718
   * - symbol banks
     - red
     - 5,853
     - 125,185
     - 846, 732
   * - worker 0 forward recursion
     - green
     - 1,565
     - 27,675
     - 1584, 1264
   * - worker 0 backward recursion
     - yellow
     - 2,011
     - 45,402
     - 905, 1037
   * - worker 0 marginalization
     - cyan
     - 6,824
     - 83,482
     - 1966, 1225
   * - worker 0 other
     - magenta
     - 9,794
     - 183,049
     - 722, 967
   * - worker 1 forward recursion
     - green
     - 1,619
     - 28,060
     - 1964, 204
   * - worker 1 backward recursion
     - yellow
     - 2,024
     - 45,257
     - 902, 388
   * - worker 1 marginalization
     - cyan
     - 6,867
     - 83,471
     - 1795, 164
   * - worker 1 other
     - magenta
     - 9,752
     - 181,823
     - 829, 462
   * - crossbar and interleaver
     - dark green
     - 762
     - 15,840
     - 1148, 680
   * - output packer
     - dark magenta
     - 652
     - 9,353
     - 1174, 717
   * - registers and sequencer
     - dark magenta
     - 1,499
     - 28,154
     - 1600, 1297
   * - clock tree
     - blue
     - 1,563
     - 49,125
     - 975, 736
   * - other logic
     - grey
     - 505
     - 3,665
     - 1108, 734

Each worker's forward recursion and marginalization sit in the east corner of
its half, and its backward recursion in the west datapath band, about 700 um
apart in x. The input writer and the output packer sit in the crossbar
channel at the die centre, not at the west and east edges that the plan
(Floorplan) gives them.

The worst setup path of each of the ten worst unit pairs, at the slow corner
on the flow's extraction of the same database, read back per corner (WNS
-5.326 ns and 308 failing endpoints, as in the sign-off run, all within the
first eight pairs):

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
     - Failing
     - Wire (um)
     - Longest net (um)
   * - worker 1 backward recursion
     - worker 1 other
     - -5.326
     - 67
     - 5,622
     - 1,506 (``_23605_``)
   * - worker 0 other
     - worker 0 backward recursion
     - -4.296
     - 6
     - 6,369
     - 833 (``net9505``)
   * - worker 0 other
     - worker 0 other
     - -3.829
     - 19
     - 4,920
     - 1,137 (``_04494_``)
   * - worker 1 backward recursion
     - worker 1 backward recursion
     - -3.709
     - 41
     - 4,593
     - 1,506 (``_23605_``)
   * - worker 1 marginalization
     - worker 1 marginalization
     - -1.737
     - 86
     - 3,051
     - 1,398 (``u_margin.alpha_q[21]``)
   * - worker 0 marginalization
     - worker 0 marginalization
     - -1.089
     - 87
     - 3,900
     - 1,216 (``u_margin.alpha_q[15]``)
   * - worker 1 forward recursion
     - worker 1 other
     - -0.857
     - 1
     - 3,215
     - 1,108 (``g_win_bank[0].u_sram.addr[2]``)
   * - worker 0 backward recursion
     - worker 0 other
     - -0.375
     - 1
     - 2,254
     - 572 (``_29294_``)
   * - worker 0 backward recursion
     - worker 0 backward recursion
     - 0.293
     - 0
     - 1,916
     - 572 (``_29294_``)
   * - worker 0 forward recursion
     - worker 0 other
     - 0.310
     - 0
     - 3,489
     - 1,212 (``_19066_``)

The worst path runs from ``u_bwd_acs.loop_metric[11]_reg`` to ``beta[2]_reg``
of worker 1 over 5.6 mm of wire, so the recursion's own loop and its output
registers are spread across the band.

.. list-table:: What each unit reads in one cycle (Manhattan distance, far above the flow's 500 um wire limit)
   :header-rows: 1

   * - Unit
     - Source
     - Reading cells
     - From unit centroid (um)
     - From reading cells (um)
     - Verdict
   * - input writer
     - ports ``sym_valid``, ``sym_sof``
     - 47, 45
     - 1,038, 1,024
     - 1,040, 1,054
     - far
   * - symbol banks
     - symbol macros S0 to S7
     - 48 to 58 each
     - 770 to 1,019
     - 66 to 265
     - far from the centroid, near from the capture registers
   * - symbol banks
     - port ``sym_data``
     - 94
     - 849
     - 76
     - far from the centroid, near from the capture registers
   * - worker 0 other
     - window macros W0.0, W0.1
     - 28, 27
     - 960, 1,077
     - 272, 272
     - far
   * - worker 1 other
     - window macros W1.0, W1.1
     - 39, 27
     - 877, 994
     - 251, 274
     - far
   * - crossbar and interleaver
     - extrinsic macros X0, X1
     - 35, 28
     - 303, 212
     - 272, 258
     - near
   * - output packer
     - port ``out_ready``
     - 46
     - 1,015
     - 1,206
     - far
   * - registers and sequencer
     - AHB ports (``haddr``, ``htrans``, ``hsel``, ``hready``, ``hsize``, ``hwrite``)
     - 5 to 25
     - 225 to 412
     - 22 to 350
     - near
   * - registers and sequencer
     - ``hwdata``
     - 8
     - 640
     - 624
     - far
   * - registers and sequencer
     - ports ``sym_sof``, ``sym_valid``, ``out_ready``
     - 34, 33, 21
     - 2,161, 2,146, 1,169
     - 1,155, 1,144, 1,174
     - far

The recursions and marginalization read no macro or port in one cycle; they
read registers of their own worker. Smaller cones (``out_ready`` into the
symbol banks and worker 0, ``sym_sof`` into worker 0) are in
``build/unit_map/unit_map/units_reads.txt``.

Not measured: units are found from names and connectivity, so a flat cell
between two units goes to the one with more neighbours. The GUI has eight
highlight groups, so both workers share each worker colour, the writer shares
red with the symbol banks and the packer shares dark magenta with the
registers. Wire lengths are the detailed-route lengths of the nets of the
data path, from the launching pin to the capture pin.

Pass 22
-------

The same script on pass 22's final database
(``UNIT_MAP_IMAGE=runs/img/units_pass22.png``):

.. image:: img/units_pass22.png

The units sit where they sat in pass 3, and the input writer and the output
packer are still in the crossbar channel. Worker 0's hand-off logic now stays
north of window bank 0 with the forward recursion, so the worst unit pairs
are the backward recursions of both workers, whose loops run along their
symbol channels (``runs/placement-crossings.rst``):

.. list-table:: Worst setup path of each unit pair, pass 22, slow corner
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
     - Failing
     - Wire (um)
     - Longest net (um)
   * - worker 1 backward recursion
     - worker 1 other
     - -0.791
     - 12
     - 3,912
     - 1,377
   * - worker 1 backward recursion
     - worker 1 backward recursion
     - -0.473
     - 2
     - 3,397
     - 513
   * - worker 0 other
     - worker 0 other
     - -0.357
     - 16
     - 3,223
     - 871
   * - worker 0 backward recursion
     - worker 0 other
     - -0.166
     - 1
     - 3,677
     - 1,094
   * - worker 0 backward recursion
     - worker 0 backward recursion
     - 0.018
     - 0
     - 2,322
     - 407
