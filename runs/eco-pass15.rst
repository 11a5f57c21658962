8.5 ns ECO on pass 15
=====================

``make eco ECO_ROUNDS=1`` ran the ECO stage once on pass 15's final
database, to try the new stage and its checks on a base of the committed
flow. A timing ECO needs no RTL patch, so ``eco/`` holds none. The stage
times the base at 8.5 ns, then runs one repair round in a session of its own,
which routes the whole block again, and fills the result. The round table
(``build/eco/rounds.txt``)::

    round    period  setup_ns     tns_ns failing  hold_slow  hold_fast  touched    total percent  antenna markers  minutes
    base       8.50    -2.317     -168.6     313      0.039     -0.028        0        0    0.00        5       -      1.0
    round1     8.50    -6.499     -126.9     120     -0.072     -0.199      701      701    1.32        7       0     48.0

The repair changed 359 cells (137 buffers inserted, 157 cells sized up, hold
buffers), and antenna repair after the new route added the rest. The estimate
before routing was near the period, but the fresh global and detailed routes
sent the inputs of worker 0's ``alpha_relative`` registers on new detours
round window bank 0, as in pass 15's own routed round (-2.017 to -7.141 ns at
8.8 ns). Total negative slack and the count of failing endpoints fell, while
the worst slack got 4.2 ns worse and hold at the fast corner went from
-0.028 to -0.199 ns. The round makes things worse, so no further round was
run, and the ECO database is not a candidate for hand-off.

The budget check counts against the base's 52,952 cells other than fill::

    added           549
    removed           6
    resized         146
    moved             0
    touched         701
    eco_budget: PASS, 1.32% of the base's cells touched (limit 3.0%)

``signoff run signoff/sctcm_dec_eco.toml`` on this database passed lock,
design, size, structure, placement, bench, grid, crossings, corners, equiv
(against the base's final netlist), coverage, constrained, sdc, exceptions,
frozen, macros, gatesim, mutants, routing, rtl, lvs, drc and goals. It failed
slack (setup -6.499 ns, hold -0.199 ns), electrical (91 slew and 41
capacitance pins), clocks (312.7 ps on 10 pins at typical), antenna (7 nets)
and parasitics (the base's ``tie_net_2175``). Power and drop could not run,
because the workload ran ``dec_clk`` at 8.8 ns while the ECO signs off at
8.5 ns. The configuration now passes ``+period_ns=8.5`` to the workload
(``[power]`` in ``signoff/sctcm_dec_eco.toml``), and a run of those two checks
alone then passed: 119.0 mW, drop 0.35% on VDD and 2.05% on VSS. The record
check has no row for the ECO, and none was written, since this database is
not a hand-off candidate. ``checks/run_all.sh`` on the ECO netlist and
database passed the reset and scan simulations, and the clock check failed at
slow on skew 0.693 ns (insertion 2.127 to 2.819 ns), since the new route
changed the tree's wires. The cause of the regression lies in the base's placement
(the logic of the ``alpha_relative`` inputs stands across window bank 0), and
a repair round that routes the whole block again cannot be steered round it.
A round that routes only the changed nets needs a router path that works:
in the session of the first detailed route it crashed (pass 14), and reading
a routed database back it misreads the wires (``routed-repair.rst``).
