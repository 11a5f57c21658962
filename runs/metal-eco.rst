Spare cells and the metal-only ECO
==================================

Revision B (interface, Revisions) is made by a metal-only ECO on spare cells
that the base now carries (plan, Spare cells and Metal-only ECO). This record
covers the development of the ECO stage on a scratch database and the first
full run with spares, pass 38.

Scratch database
----------------

The stage was written before any routed database with spares existed. For
that, pass 37's ECO database (release 1.4) got the spare clusters dropped into
its filler rows, with every other cell locked, and the tie nets routed. This
database was made by a scratch script outside the repository and only served
to try the stage. Its spare flip-flops were tied off rather than clocked, and
its first version had no diodes.

The first run of ``flow/meco.tcl`` on it stopped in the detailed route::

    Error: clock_worker_0_drive_net 6 pin not visited #guides = 30
    Error: clock_trunk_2_net 1 pin not visited #guides = 12
    [ERROR DRT-0206] checkConnectivity error.

Both nets belong to the clock trunk, the 14 nets with the ``clock_trunk``
non-default rule. The router cannot read back their stored wires, as it could
not read back other nets in the timing ECO's rounds (DRT-1010 and DRT-0206,
``repair_round.tcl``). The stage now clears and routes the 14 trunk nets
with the patch. Their cells and sinks are unchanged, so sign-off's frozen
clock tree, which compares cells and connections, passes, but their wires are
new (``clock-wiring.rst``).

The second run routed clean but left one antenna net::

    Net: meco_sof_keep
      Pin:   spare_grid_x657y1032_and2_1_0/B (sg13g2_and2_1)
    Layer: Metal3
      Cumulative area ratio:  234.82
      Required ratio:  200.00 (Cumulative area) (VIOLATED)

The net runs about 500 um from the writer's clusters to the AND gate near the
event register, into an input of a size-1 gate. A metal fix cannot add a
diode, so each cluster now holds two unconnected ``sg13g2_antennanp``, and the
stage joins the nearest free one beside the failing gate and routes the net
again, for up to two rounds. With two diodes put into the scratch database the
third run ended clean:

.. list-table::
   :header-rows: 1

   * - Figure
     - Scratch run 3
   * - spares used
     - 9 gates and 1 diode
   * - nets with new pins
     - 32, and the 14 trunk nets
   * - router markers, antenna nets, nets without wires
     - 0, 0, 0
   * - setup at 8.5 ns, slow
     - +0.277 ns (the start database: +0.263 ns)
   * - hold, slow and fast
     - +0.145 and +0.040 ns

The patch took these spares (``meco.rpt``)::

    sof    high    nor4_1   spare_writer_x439y875_nor4_1_0    count_q[9] count_q[8] count_q[7] count_q[6]
    sof    middle  nor4_1   spare_writer_x479y875_nor4_1_0    count_q[5] count_q[4] count_q[3] count_q[2]
    sof    low     inv_1    spare_writer_x479y875_inv_1_1     count_q[0]
    sof    one     nor2_1   spare_writer_x479y875_nor2_1_0    count_q[1] low
    sof    keep    nand4_1  spare_writer_x439y875_nand4_1_0   high middle one sym_sof
    sof    event   and2_1   spare_grid_x657y1032_and2_1_0     old keep
    id     index   nor3_1   spare_ahb_x1446y1219_nor3_1_0     index_q[2] index_q[1] index_q[0]
    id     select  and2_1   spare_ahb_x1446y1219_and2_1_0     index read_q
    id     data    or2_1    spare_ahb_x1446y1219_or2_1_0      old select

The sign-off command was run on the result with
``signoff/sctcm_dec_meco.toml`` pointed at the scratch files and ``--only
equiv,rtl,structure,crossings,frozen``. ``equiv`` passed against revision B's
synthesized netlist, ``rtl`` against revision B's RTL (with 20 of 26,567
compare points on random cycles, as on the base), and ``structure`` and
``crossings`` passed. Revision B's synthesis keeps two flip-flops with a
constant input that revision A's drops (``runs/rtl-freeze.rst``), and
``equiv`` accepts that. The netlist reader stopped first on::

    ERROR: Cannot add cell `\spare_ahb_x1446y1219_tiehigh_0' because a signal with the same name was already created

since each tie net had its tie cell's name. Tie nets now end in ``_net``.
With the names mended in copies of both databases, ``frozen`` passed with no
change to ports, pins, pin order, outline, base layers, clock tree, TopMetal1
and TopVia1, and counted 56 rerouted nets: the 32 with new pins, the 14
trunk nets and 10 neighbours that the router moved.

Pass 38a: spares in the base
----------------------------

Pass 38a took the committed flow with spares (``14b920b`` to ``05f9fe2``) from
placement to the routed base and into the ECO. Against pass 37 the spares
cost little up to the routed base:

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass 37
     - Pass 38a
   * - placed instances
     - 50,240
     - 50,884 (644 spares)
   * - design area after placement
     - 1,799,900 um2 (58%)
     - 1,806,871 um2 (59%)
   * - setup after placement repair
     - +0.660 ns
     - +0.660 ns
   * - clock sinks after the tree, slow
     - 2.264 to 2.514 ns
     - 2.314 to 2.534 ns
   * - global route overflow, wire length
     - 0, 4,552,732 um
     - 0, 4,541,306 um
   * - routed base before and after the repair round
     - -0.710, then +0.155 ns
     - -0.392, then +0.031 ns

The base's sign-off run then failed one item, a removal check in shift mode::

    FAIL  slack        41 of 42 items passed
          fail removal/shift/fast_1p32V_m40C: -0.016864 ns (at least 0), dec_rst_n to u_rst_sync.reset_q2_reg/RESET_B; 2 of 352 endpoints miss

In shift mode ``scan_mode`` bypasses the reset synchronizer, so
``dec_rst_n`` is a ``dec_clk`` input with removal checks at every flop that
it clears. Its input delay counts from the mean clock arrival at the port
registers (0.960 ns at the fast corner), while the synchronizer's flops are
clocked at 1.156 ns from a later tap, and the reset reaches them through two
buffers in 0.161 ns. The flow times func mode, in which ``dec_rst_n`` is
asynchronous and has no hold check, so nothing repairs this path. Pass 37 met
it by 0.025 ns, which was its worst hold figure. The placement stage now puts
an ``sg13g2_dlygate4sd1_1`` between the port buffer and the synchronizer's
two ``RESET_B`` pins (``cd56249``), and pass 38 was started again from
placement.

Pass 38: the three revisions
----------------------------

Pass 38 is the trial of ``cd56249`` from placement on, in a checkout that
had taken synthesis to global placement with the same scripts (the spare
settings of ``14b920b``). Its synthesis was made again once the checkout held
the RTL with revision B, and gave the same netlist, so no later stage was
redone. It is a trial and not a release run: it was started in a checkout
that was moved to the later commits while it ran, and its sign-off runs were
started by hand with ``--record``, which wrote the rows of all three
configurations in ``runs/signoff.csv``.

The routed base missed 8.8 ns by 0.057 ns on one endpoint after its first
repair round, the second round's incremental route stopped on RSZ-0074 (a pin
that the global route puts in the next gcell), and the round run again on a
fresh global route ended at +0.344 ns. The timing ECO then started at
+0.044 ns at 8.5 ns and took one round.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass 37 (release 1.4)
     - Pass 38
   * - placed instances, design area
     - 50,240, 1,799,900 um2
     - 50,885, 1,806,886 um2 (644 spares and the reset delay cell)
   * - clock sinks after the tree, slow
     - 2.264 to 2.514 ns
     - 2.314 to 2.534 ns
   * - global route
     - overflow 0, 4,552,732 um
     - overflow 0, 4,541,774 um
   * - routed base, before repair, after each round (8.8 ns)
     - -0.710, +0.155 ns
     - -0.581, -0.057, +0.344 ns
   * - ECO rounds (8.5 ns)
     - -0.145, -0.034, +0.312 ns, 153 cells (0.29%)
     - +0.044, +0.338 ns, 49 cells (0.09%)
   * - base sign-off: setup, hold
     - +0.155, +0.025 ns
     - +0.344, +0.025 ns
   * - base sign-off: cell area, power, wire length
     - 911,277 um2, 110.8 mW, 3,538,650 um
     - 918,125 um2 (+0.75%), 110.5 mW, 3,529,915 um
   * - base sign-off: worst IR drop, clock skew
     - 0.60%, 0.469 ns
     - 0.57%, 0.336 ns

The metal ECO took 6 minutes on the timing ECO's final database. It used nine
spares, needed no diode, and routed the 32 nets with new pins and the 14 trunk
nets with no router marker, antenna net or open net::

    sof    high    nor4_1   spare_writer_x409y895_nor4_1_0    count_q[9] count_q[8] count_q[7] count_q[6]
    sof    middle  nor4_1   spare_writer_x509y895_nor4_1_0    count_q[5] count_q[4] count_q[3] count_q[2]
    sof    low     inv_1    spare_writer_x509y895_inv_1_0     count_q[0]
    sof    one     nor2_1   spare_writer_x509y895_nor2_1_0    count_q[1] low
    sof    keep    nand4_1  spare_writer_x409y895_nand4_1_0   high middle one sym_sof
    sof    event   and2_1   spare_grid_x657y992_and2_1_0      old keep
    id     index   nor3_1   spare_ahb_x1415y1219_nor3_1_0     index_q[2] index_q[1] index_q[0]
    id     select  and2_1   spare_ahb_x1415y1219_and2_1_0     index read_q
    id     data    or2_1    spare_ahb_x1415y1219_or2_1_0      old select
    timing at 8.5 ns: setup 0.338 ns, hold 0.107 ns slow and 0.048 ns fast

The mask list against the timing ECO's GDS (``checks/mask_diff.py``)::

    Metal1 8/0        61
    Metal2 10/0      187
    Via1 19/0         61
    Via2 29/0        238
    Metal3 30/0      164
    Via3 49/0         96
    Metal4 50/0       58
    Via4 66/0         27
    Metal5 67/0       13
    mask_diff: PASS, 9 masks change: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

No base layer differs, and TopVia1 and TopMetal1 are unchanged. The spare
listings read back 644 spare cells on each revision's final database, none
used in the base and the timing ECO and nine in revision B.

.. figure:: img/final_pass38.png

   Routed base of pass 38, with the spare clusters among the standard cells

Sign-off of pass 38
-------------------

The three configurations were run with ``--record`` in the trial's checkout,
which wrote their rows of ``runs/signoff.csv``, and ``make signoff`` then ran
the project's checks and the summary on those logs (exit 0)::

    PASS     signoff                  sctcm_dec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS     signoff                  sctcm_dec_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS     signoff                  sctcm_dec_meco: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS     mask_diff                build/meco/final.gds
    PASS     spare_list               build/meco/final.odb
    PASS     views_readback           build/meco_views
    PASS     check_floorplan          build/meco/final.odb
    FAILED   loop_box                 build/meco/final.odb (exit 1, see build/meco/final.loops.log; listed in signoff/pending)
    signoff_summary: OPEN: listed loop_box

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Timing ECO
     - Revision B
   * - setup, hold (ns)
     - +0.344, +0.025
     - +0.338, +0.048
     - +0.338, +0.048
   * - power (mW), worst IR drop
     - 110.5, 0.57%
     - 114.4, 0.59%
     - 114.4, 0.59%
   * - clock skew at slow (``checks/clock_tree.tcl``)
     - 0.322 ns
     - 0.310 ns
     - 0.310 ns
   * - mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 18 of 20
   * - ``frozen`` (cells added, removed, resized, moved; nets rerouted)
     - not applicable
     - 37, 0, 5, 5; 24,028
     - 0, 0, 0, 0; 51

Revision B's ``equiv`` passed against ``build/revb/synth.v``, ``rtl``
against revision B's RTL, and ``frozen`` held ports, pins, pin order,
outline, base layers, the clock tree, TopMetal1 and TopVia1. Line and branch
coverage were 99.38% and 98.60% in all three runs. The recursion loop boxes
are those of passes 35 to 37 on every database (``signoff/pending``).

``signoff run --release`` on the three databases in the same checkout, with
the rows just recorded, gave SIGNOFF PASS with 30, 31 and 31 checks passed,
the record checks included. At a release the design's bench alone counts:
28 of 30 and 16 of 20 mutants on the base and the timing ECO, 28 of 30 and
17 of 20 on revision B, all above the bars.

Not done in this pass: the run is not a clean-checkout ``make signoff``, so
it does not stand as release 2.0. Release 2.0 is pass 40
(``release-2.0.rst``).
