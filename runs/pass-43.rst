Passes 42 and 43: the ECOs with held clock wires
================================================

Passes 42 and 43 laid out the ECOs once with every clock wire held as a
fixed copy (``clock-wiring.rst``, section Held fixed copies), on release
2.0's base built again from the same scripts. The clock wires were kept, but
sign-off failed on both ECO revisions, so release 2.0 stays the release and
its ECO scripts are back in the flow (``eb45cd1``).

Pass 42: release 2.0's base again
---------------------------------

Pass 42 is ``make -j3 signoff`` in a clean checkout of ``3c7d3b3`` with an
empty home folder. That commit has release 2.0's flow; the commits after
``495ec25`` changed checks, records and documents only. Pass 42 gave pass
40's figures at every step of the base:

.. list-table::
   :header-rows: 1

   * - Step
     - Pass 42
   * - detailed route, antenna repair
     - 0 markers, 137 nets over the ratio, then 7, 2 and 0
   * - repair round 1
     - -0.294 ns, 185 cells
   * - repair round 2 (incremental route failed, fresh global route)
     - +0.266 ns, 135 cells, six pins over the slew limit
   * - repair round 3
     - +0.455 ns
   * - base sign-off
     - **SIGNOFF PASS**, 29 passed, setup +0.455 ns, hold +0.048 ns,
       110.52 mW

The picture of the final base (``build/flow/final.png``) is byte for byte
the one of pass 40 (``img/final_pass40.png``). The ``lock`` check was not
applicable in this checkout, which lies outside the project folder, so the
base counts 29 passed checks where pass 40 counted 30. ``signoff run
--release`` on the same database (``build/so_rel_base``) gave **SIGNOFF
PASS**, 29 passed.

The timing ECO of release 2.0's flow started in pass 42 and was stopped in
its first round, once the flow that holds the clock wires was ready. So
``checks/clock_wires.tcl`` has still not run on release 2.0's ECO inside a
``make signoff``; its failure on that flow is the trial round in
``clock-wiring.rst``.

Pass 43a: the first run with held clock wires
---------------------------------------------

Pass 43a is ``make -j3 signoff`` at ``84972c8`` in pass 42's checkout, which
kept the base and its sign-off and built the rest again: revision B's
synthesis (its stamp lists ``flow/meco.mk``, which had changed) and the
timing ECO. The ECO met 8.5 ns in one round (+0.174 ns, 17 cells). The metal
ECO's detailed route then kept one marker through its iterations. A copy of
the stage run outside make with 12 router iterations ended::

    violation type: Metal Spacing
        srcs: net:clknet_5_5__leaf_hclk net:meco_id_select
        bbox = (1437.9800, 1219.8250) - (1438.1800, 1219.9550) on Layer Metal2
    meco: 32 nets with new pins, 1 router markers, 0 antenna nets, 0 nets without wires
    Error: meco.tcl, 282 meco: the patch did not route clean

The and2 spare that the ID patch took in the AHB cluster at x 1,415 um has
its output pin beside a leaf wire of ``hclk``. Release 2.0's metal ECO could
move that wire; with the wire held, the router could not reach the pin at
the spacing that Metal2 needs. At ``a3cbd28`` the metal ECO took no spare
with a pin within reach of a clock wire on Metal2 (281 of 644 spares were
left out on this database). The same copy of the stage with that rule ended
with 0 markers and no antenna net, and pass 43a was stopped.

Pass 43: both ECOs with held clock wires
----------------------------------------

Pass 43 is ``make -j3 signoff`` at ``a3cbd28`` in the same checkout. Make
kept the base and its sign-off, and ran the timing ECO again, since its
inputs had changed, with pass 43a's figures:

.. code-block:: text

    round    period  setup_ns     tns_ns failing  hold_slow  hold_fast limits  touched    total percent  antenna markers  minutes
    base       8.50     0.155        0.0       0      0.158      0.048      0        0        0    0.00        0       -      1.5
    round1     8.50     0.174        0.0       0      0.182      0.048      0       17       17    0.03        0       0     31.9

The round added 14 cells and resized 3 (0.03%, ``eco_budget`` passes). One
new hold buffer, ``hold15207``, was legalized twice before it left the pins
under clock wires. The metal ECO took nine spare gates and no diode, routed
33 nets with new pins in 7 minutes, and ended with 0 markers, 0 antenna nets
and +0.174 ns. Its mask list changed Metal1 to Metal5 and Via1 to Via4 only.
``checks/clock_wires.tcl`` passed on both ECOs: 1,526 of 1,526 clock nets
identical from the base to the timing ECO, and from the timing ECO to
revision B.

Sign-off failed on both ECO revisions at one spot:

.. code-block:: text

    FAIL  routing      5 of 6 items passed, 542 s
            fail rules/Metal_Spacing/Metal2: 1 in build/signoff/sctcm_dec_eco/routing/violations.txt: clock_trunk_1_net and g_worker[1].u_worker.beta_store[1][192] at 27.070 485.755 um
    FAIL  drc          3 of 4 items passed, 1884 s
            fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (27.07, 485.75) in sctcm_dec, (27.07, 485.75) in sctcm_dec
    SIGNOFF FAIL sctcm_dec_eco (not signed off): 28 passed; failed: routing, drc; not applicable: lock, rebuilt, levels, faults

Revision B gave the same two failures at the same place (``SIGNOFF FAIL
sctcm_dec_meco``, 28 passed). ``clock_trunk_1_net`` carries the trunk's
0.40 um rule, and the router reads its fixed copy at the default 0.20 um
width, so it routed ``beta_store[1][192]`` at the spacing of a narrow wire.
Every other check passed on both revisions:

.. list-table::
   :header-rows: 1

   * - Figure
     - Timing ECO, 8.5 ns
     - Revision B, 8.5 ns
   * - setup, hold (sign-off)
     - +0.174 ns, +0.048 ns
     - +0.174 ns, +0.049 ns
   * - power (workload, typical)
     - 114.4 mW
     - 114.4 mW
   * - clock insertion at slow (``checks/clock_tree.tcl``)
     - 2.116 to 2.438 ns, skew 0.322 ns
     - 2.118 to 2.438 ns, skew 0.320 ns
   * - ``frozen``
     - passes, 6 of 6 items
     - passes, 8 of 8 items

With the same wires as the base, the ECO's shortest insertion still moved
from 2.112 to 2.116 ns, because the nets that the ECO routes again change
the load and coupling on the clock wires.

The ECO scripts went back to those of release 2.0 at ``eb45cd1``, which
sign off with the clock nets routed again. The scripts of this attempt run
at ``a3cbd28``.

``make signoff`` ended with exit 2 on the two sign-off failures. Every
project check of the run passed, ``checks/run_all.sh`` on all three
revisions included, and ``checks/clock_wires.tcl`` ran inside ``make
signoff`` for the first time::

    PASS     clock_wires              build/eco/final.odb
    PASS     clock_wires              build/meco/final.odb
    FAILED   loop_box                 build/flow/final.odb (exit 1, see build/flow/final.loops.log; listed in signoff/pending)
    signoff_summary: FAIL: SIGNOFF FAIL sctcm_dec_eco (not signed off): 28 passed; failed: routing, drc; ...
