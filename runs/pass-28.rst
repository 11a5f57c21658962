Pass 28, the first release candidate
====================================

Pass 28 is ``make signoff`` in a clean checkout of ``11d0fc4``. It built the
base revision from synthesis to GDS and views, then stopped in the ECO's
second round. The ECO stage and the sign-off were run again in the same
checkout, pulled to ``c23aa8e`` (ECO scripts only), and the sign-off of that
ECO found clock nets open, so the ECO stage went back to routing every net.

Base revision
-------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / TNS (ns), failing endpoints
     - Hold WNS at fast (ns)
     - Other
   * - global route, after repair
     - -1.165 / -10.3
     - +0.036
     - overflow 0, 5,066,863 um of wire
   * - detailed route
     - -1.210 / -49.9, 130
     - -0.106
     - 0 markers
   * - after the routed round
     - -0.442 / -10.0, 62
     - -0.036
     - 475 cells touched, 0 markers, 1 antenna net

The routed round's antenna repair left one net over the ratio after four
rounds (47, 4, 2, 1, 1 nets)::

    Net: net17080
      Pin:   output12941/A (sg13g2_buf_4)
        Layer: Metal2
          Cumulative area ratio:  443.12
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

The net ends at the input of an output-port buffer. The diode rounds did not
clear it, and no jumper was tried.

The worst setup paths are the backward recursion of worker 1
(``loop_metric[1]`` to ``beta[30]``, -0.442 ns, and to ``loop_metric[20]``,
-0.402 ns) and worker 0's hand-off (``alpha[1]`` to ``alpha_relative[22]``,
-0.347 ns). The hold miss is one path from ``apriori[25]_reg`` to a window
bank's read-data register of worker 1 (-0.036 ns at fast). After the round,
5 pins are over the fanout limit of 8 and 3 pins over 300 fF (worst 380 fF on
``fanout17112/X``). Each of these buffers was inserted by the round's design
repair with at most 8 loads, and the antenna rounds that followed added
diodes to its net::

    fanout17120 sg13g2_buf_1: 11 loads, ANTENNA_466 to ANTENNA_468 among them
    wire17059   sg13g2_buf_8: 10 loads, ANTENNA_415 to ANTENNA_420 among them
    fanout17112 sg13g2_buf_1:  8 loads, ANTENNA_112 to ANTENNA_116 among them

The design repair does not leave room for the diodes that come after it. A
lower fanout target for the routed round, or jumpers in place of diodes on
those nets, was not tried.

Sign-off of the base
--------------------

``signoff run signoff/sctcm_dec.toml`` in the run's ``make signoff``
(``build/signoff/sctcm_dec.log``)::

    SIGNOFF FAIL sctcm_dec (not signed off): 27 passed; failed: antenna; open: slack, electrical;
      not applicable: frozen, rebuilt, levels, faults
    fail setup/func/slow_1p08V_125C: -0.44214 ns (at least 0), g_worker[1].u_worker.u_bwd_acs.loop_metric[1]_reg/Q
      to g_worker[1].u_worker.beta[30]_reg/D; 62 of 15262 endpoints miss, by 9.967 ns in all
    fail hold/func/fast_1p32V_m40C: -0.036245 ns (at least 0), apriori[25]_reg/Q to
      g_worker[1].u_worker.g_win_bank[1].u_sram.rdata[16]_reg/SCD; 1 of 15253 endpoints miss
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst fanout17112/X 384 fF (at most 300)
    fail nets: 1 nets break an antenna rule: net17080 on Metal2 at output12941/A (ratio 443.12, at most 200.00)

The antenna failure is a fail and not an open, because no pending row named
it when the run started (pass 27 had ended with no antenna net). The rows for
antenna, slack and electrical now carry pass 28's figures. DRC found 0
violations, LVS, ``equiv`` and ``rtl`` pass, static drop is 0.14% on VDD and
0.82% on VSS, and power on the workload 113.9 mW. The run's own clock figure
``clock_skew_ns`` is 0.609 ns. The project's clock check, which measures the
skew over the flip-flop and SRAM clock pins as the specification defines
it, gives 0.588 ns.

The ``make signoff`` run was stopped after the sign-off command, while the
command still ran DRC on the defective ECO below. The project's checks on the
base were then run by hand in the same checkout, as ``make signoff`` runs
them: ``flow/check_floorplan.tcl`` on the final database passed (7,295
flops, every one a scan flop on one of 8 chains), and ``checks/run_all.sh``
passed all ten checks::

    clock_tree: dec_clk insertion min 2.160 mean 2.359 max 2.747 ns, skew 0.588 ns    (slow)
    clock_tree: dec_clk insertion min 1.427 mean 1.594 max 1.931 ns, skew 0.505 ns    (typical)
    clock_tree: dec_clk insertion min 1.011 mean 1.152 max 1.448 ns, skew 0.437 ns    (fast)

Pass 29
-------

Pass 29 took run 28b's databases to global route (``thread-count.rst``) and
ran detailed route, the routed round and the ECO with ``11d0fc4`` on 7
threads in a scratch checkout (``make -o build/flow/8_1_route.odb``). Its
routed database reached -1.005 ns (127 endpoints, hold -0.087 ns at fast),
and after the round -0.430 ns (TNS -5.2 ns, 32 endpoints), hold +0.008 ns at
fast, 0 antenna nets and 0 markers. Its ECO base at 8.5 ns was -0.730 ns, and
the first ECO round (keep-the-wires, 393 cells) reached -0.631 ns with hold
met. The second round stopped as pass 28's did. No sign-off was run on pass
29, and it was stopped.

ECO
---

The first start of the ECO stage (two rounds of the kind in
``thread-count.rst``)::

    round    period  setup_ns     tns_ns failing  hold_slow  hold_fast  touched    total percent  antenna markers  minutes
    base       8.50    -0.742      -41.2     161      0.098     -0.036        0        0    0.00        1       -      1.0
    round1     8.50    -0.663      -15.6      83      0.209      0.073      439      439    0.83        1       0     24.9

Round 2 changed 43 cells and 265 nets, and its detailed route stopped after
three passes::

    Error: clock_trunk_2_net 1 pin not visited #guides = 12
    Error: clock_worker_1_drive_net 2 pin not visited #guides = 44
    [ERROR DRT-0206] checkConnectivity error.

The router had ripped up two clock trunk nets near the changed nets and left
them open. Pass 29 (below) stopped in its second round on the same two nets,
so the fault is repeatable. Its cause was not found: the first round, which
routes from the DEF of the base, leaves the trunks alone, and the second
starts from a database that was itself read from a DEF. A round whose route
fails is now dropped and the previous database stands, and ``make signoff``
runs one round (``ECO_ROUNDS``).

Clock nets left open
--------------------

With one round, the stage wrote the ECO from round 1 (``eco_budget`` PASS,
0.90%, 480 of 53,180 cells). ``signoff run signoff/sctcm_dec_eco.toml`` on it
failed ``lvs``, ``routing`` and ``parasitics`` on the same 9 nets::

    fail opens: 9 of 53817 signal nets open: dec_clk (clock_trunk_0/A on Metal1 at 23.285 164.220 um
      does not reach port dec_clk), clock_trunk_2_net (clock_trunk_2/Y on Metal1 at 55.205 701.195 um
      does not reach clock_trunk_3/A), clock_worker_0_drive_net (...
    fail opens: 9 opens: clknet_5_11__leaf_clock_worker_0_tap_2_net is in 2 pieces, the smallest with
      g_worker[0].u_worker.u_margin.alpha_q[4]_reg/CLK (1275.84, 886.41), ...

Six are leaf nets whose flops the round had resized. The round kept the
clock tree's wires, and a resized flop's clock pin no longer meets the old
wire. The other three are trunk nets with the ``clock_trunk`` non-default
rule (``dec_clk``, ``clock_trunk_2_net``, ``clock_worker_0_drive_net``),
which no change touched. They were whole in the base (``lvs`` and
``routing`` pass there), so they were broken on the way through the DEF or
by the detailed route on it, which reported no error in round 1 and stopped
on two of them in round 2. The cause inside the tools was not found. The
router's own connectivity check covers only the nets that it routes, so the
round's 0 markers did not show the opens.

The ECO stage therefore routes every net again from a fresh global route, as
before this change (``flow/eco.tcl``, ``route full``), and keeps the drop of a
round whose route fails. The keep-the-wires round and its DEF route were
taken out of the flow. Its timing figures above stand as a record of what the
repair gained on wires that did not move, not as a result of the ECO stage.

ECO of ``005af4c``
------------------

The ECO stage of ``005af4c`` ran in a checkout of that commit that took pass
28's flow folder as it was, with ``make -o build/flow/8_2_drt.odb -o
build/flow/8_1_route.odb eco eco-views``: ``flow/repair_round.tcl`` had
changed since ``11d0fc4``, but not in the branch that the base's round takes,
and ``-o`` kept make from routing the base again on that account. The round
table (``build/eco/rounds.txt``)::

    round    period  setup_ns     tns_ns failing  hold_slow  hold_fast  touched    total percent  antenna markers  minutes
    base       8.50    -0.742      -41.2     161      0.098     -0.036        0        0    0.00        1       -      1.1
    round1     8.50    -1.140      -35.0     101      0.015     -0.109      634      634    1.19        0       0     32.9

The round touched 1.19% of the base's cells (``checks/eco_budget.tcl``:
PASS, 634 of 53,180), cut the failing endpoints from 161 to 101 and TNS from
-41.2 to -35.0 ns, and ended with no antenna net and no router marker. The
worst setup slack got worse by 0.4 ns and hold at fast by 0.07 ns, as on
pass 27 (``backward-loop.rst``): the round routes every net again from a
fresh global route. Its design rules also got worse in the flow's report (32
slew, 23 capacitance and 6 fanout pins at slow, worst 590 fF on
``place10494/X``). The ECO views were built and read back (PASS).

``signoff run signoff/sctcm_dec_eco.toml --record`` on it (``build/so_eco28``)::

    SIGNOFF OPEN sctcm_dec_eco (not signed off): 28 passed; open: slack, electrical;
      not applicable: rebuilt, levels, faults, record
    fail setup/func/slow_1p08V_125C: -1.1401 ns (at least 0), g_worker[1].u_worker.u_bwd_acs.loop_metric[1]_reg/Q
      to g_worker[1].u_worker.beta[23]_reg/D; 100 of 15262 endpoints miss, by 34.88 ns in all
    fail hold/func/fast_1p32V_m40C: -0.10849 ns (at least 0), g_worker[1].u_worker.g_win_bank[1].u_sram.rdata[12]_reg/Q
      to u_ilv.g_ext_bank[1].u_sram.macro_wdata[13]_reg/SCD; 57 of 15253 endpoints miss

DRC, LVS, antennas, ``frozen``, ``equiv`` against the base netlist, ``rtl``,
gate-level simulation and the bench pass. Static drop is 0.14% on VDD and
0.84% on VSS, and power on the workload 118.5 mW at 8.5 ns.
``flow/check_floorplan.tcl`` on the ECO's final database passes.
``checks/run_all.sh`` on the ECO's netlist and database passes eight of ten:
the clock tree fails at slow in both modes::

    clock_tree: dec_clk insertion min 2.179 mean 2.353 max 2.853 ns, skew 0.675 ns

The ECO round keeps every clock cell and net of the base, but it routes the
tree's wires again with the rest, and the latest sinks arrive 0.1 ns later
than on the base. This stays in ``signoff/pending`` as ``eco_clock_tree``.

ECO rounds on the stored guides
-------------------------------

The ECO round was then run as the base's routed round runs: the changed nets
are routed globally on top of the stored guides and every signal net again
in detail. Both trials below ran on pass 28's flow folder in a scratch
checkout, the first through ``make eco`` with ``5c6f106``'s stage changed to
the incremental route, the second as one ``flow/round.tcl`` session on the
same ECO base. The incremental start failed on the first design repair, as in
pass 22, and the round went on with the changed nets on placement
estimates::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_57607_/Y' and net '_25318_'
      at grid (363600, 248400): found route to 2 pins, expected 3
    eco round 1: the changed nets are timed on placement estimates from here

The incremental global route at the end of the repair then finished without
fault. The repair resized 107 cells, swapped pins on 97, removed 4 buffers
and added 32 hold buffers and 5 design-rule buffers. Its legalization found
no room within 200 by 20 um for one flip-flop that the repair had sized up
(``g_worker[1].u_worker.bwd_branch[55]_reg``, in worker 1's symbol channel)
and moved it 272 um at the wider reach. ``legalize_near`` now returns such a
cell to its former size and tries again, which placed every cell within the
first reach in the second trial.

.. list-table::
   :header-rows: 1

   * - Round at 8.5 ns
     - Setup WNS / TNS (ns), endpoints
     - Hold at fast (ns)
     - Cells touched
     - Antenna nets
   * - ECO base
     - -0.742 / -41.2, 161
     - -0.036
     - 0
     - 1
   * - whole-block global route (``005af4c``)
     - -1.140 / -35.0, 101
     - -0.109
     - 634
     - 0
   * - stored guides
     - -0.682 / -14.1, 75
     - +0.020
     - 166
     - 0
   * - stored guides, sized-up cell returned
     - -0.588 / -14.1, 76
     - +0.017
     - 166
     - 2

The second trial also asked for load splitting (``-sequence
unbuffer,sizeup,swap,clone,split`` in place of ``-skip_buffering``), and the
repair made exactly the same moves: no load was split. Its two antenna nets
are a port net with a new hold buffer (``scan_in[2]`` to ``hold17253/A``) and
``net12934``, and four diode rounds left both over the ratio. The worst path
after the rounds is worker 0's backward loop (``bwd_branch[127]`` to
``beta[30]``), in which an ``sg13g2_nand4_1`` in the symbol channel at y = 1,206 um
drives a load 270 um south of it (``_62187_/Y`` to ``_63272_/A``, 91 fF, 1.41
ns). The repair has no larger cell for it, and neither trial was signed off.
The ECO stage takes the stored guides and the return of sized-up cells from
``c1c7574`` on.

Release
-------

Release 1.0 was not named on pass 28. The base revision came from the clean-checkout
run, and the ECO revision from a second step on its flow folder with a
changed ECO stage, and neither signs off.

