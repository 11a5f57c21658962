# SCTCM decoder block

`sctcm_dec` decodes serially concatenated 8PSK trellis-coded frames for the
satellite and microwave modem: 1,024 symbols and 2,048 information bits a
frame, max-log-MAP with eight iterations on two SISO workers. It is one flat
block in IHP SG13G2 with 14 SRAM macros, a 48-bit symbol input on the west
edge, a 32-bit decoded output on the east edge and an AHB-Lite register slave
on the north edge. The base revision is timed at 8.8 ns, and a timing ECO on
its routed database is to reach 8.5 ns.

![Routed layout of pass 22](runs/img/final_pass22.png)

The block is **not signed off**, and neither revision has passed. Pass 22 is
`make signoff` run in a clean checkout of commit `259e166`: synthesis to GDS
and views, with worker 0's hand-off logic placed by script north of window
bank 0 (`runs/placement-crossings.rst`), buffered ports including `scan_out`,
and one repair round on the routed wires. It routes with no global-route
overflow and no router markers. Its sign-off run passes DRC, LVS, static drop,
equivalence with the frozen RTL (`equiv` and `rtl`), gate-level simulation,
bench, coverage, mutants and parasitics, and meets hold at every corner. Setup
misses by 0.791 ns at the slow corner on 31 endpoints, in the backward
recursions, whose loop logic the placer spreads along the symbol channels.
That miss, 10 slew and 16 capacitance pins, clock-pin slew on 6 pins, one
antenna net and a clock skew of 0.694 ns (four of worker 0's `extrinsic`
registers placed across two window banks from their leaf) stay open in
`signoff/pending` with their causes. The ECO stage ran two rounds on pass 22
at 8.5 ns (`runs/eco-pass22.rst`): within 1.14% of the cells, with 0 router
markers, setup went from -1.091 to -0.959 ns and the failing endpoints from
129 to 40, but hold at the fast corner now misses by 0.048 ns, so the ECO
revision is not signed off either. Both revisions' views are built and read
back (`runs/views-readback.rst`). The RTL is frozen at commit `8e4bf72`
(`runs/rtl-freeze.rst`).

## Targets and results

Pass 22 figures come from `signoff run signoff/sctcm_dec.toml --record` on its
final database (recorded in `runs/signoff.csv`), from `checks/run_all.sh` and
from the flow's logs, on the RTL of `8e4bf72` and the flow of `259e166`. How
`make signoff` was run, and how its ECO stage was run again after two fixes
to the ECO rounds, is stated in `runs/eco-pass22.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame period, two workers | at most 9,600 cycles | 8,913 cycles | bench `workload`, pass 22 sign-off |
| Frame period, one worker | at most 19,200 cycles | 17,105 cycles | `tb/run_workers1.sh` |
| Bit-exact with the model | every decoded bit | 9 frames x 4 variants exact | bench and `tb/run_workers1.sh` |
| Line and branch coverage | 90% | 99.38% and 98.60% | pass 22 sign-off |
| Mutants caught | 85% of all, 70% of control | 28 of 30 (93.3%), 17 of 20 (85%) | pass 22 sign-off (`runs/verification.rst`) |
| Cells after synthesis | about 31,000 planned | 41,178 | pass 22 sign-off |
| SRAM macros | 14 | 14 | pass 22 |
| Die aspect and size | 1.5:1, at most 3,190,000 um2 | 2,177.28 x 1,451.52 um (3,160,365 um2) | pass 22 sign-off |
| Starting utilization | 52% | 51.96% (59% after placement) | pass 22 floorplan and placement |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed | pass 22 sign-off |
| Setup at 8.8 ns, slow corner | no negative slack | -0.791 ns (31 endpoints, TNS -6.1 ns) | pass 22 sign-off |
| Hold, every corner | no negative slack | +0.003 ns (fast) | pass 22 sign-off |
| Setup at 8.5 ns on the base | for the ECO | -1.091 ns (129 endpoints, TNS -26.1 ns), extracted | pass 22, `make eco` base row |
| Clock insertion, slow corner | at most 3.0 ns | 2.196 to 2.890 ns | pass 22, `checks/clock_tree.tcl` |
| Clock skew, slow corner | at most 0.6 ns | 0.694 ns (flip-flop and SRAM pins) | pass 22, `checks/clock_tree.tcl` |
| Clock-pin slew, typical | at most 150 ps | 232 ps on 6 of 7,295 pins | pass 22 sign-off |
| Static IR drop | at most 3% per rail | 0.09% VDD, 1.13% VSS | pass 22 sign-off |
| Power (workload, typical) | none | 114.6 mW | pass 22 sign-off |
| DRC and LVS | clean | clean | pass 22 sign-off |
| Antenna | clean | 1 net over | pass 22 sign-off |
| `rtl` and `equiv` comparison | pass | pass | pass 22 sign-off |
| ECO at 8.5 ns | signs off within 3% of instances | two rounds on pass 22: setup -0.958 ns (39 endpoints, TNS -7.2 ns; base -1.091 ns), hold -0.048 ns at fast (18 endpoints), 1.14% of cells (budget check passes), antenna clean, SIGNOFF OPEN with the pending list | `runs/eco-pass22.rst`, ECO sign-off |

`checks/run_all.sh` on pass 22 passes six of the project's ten checks: the
four-state reset simulation on the RTL, the synthesized and the final netlist,
the scan shift through all eight chains, and the clock tree at the fast
corner in both modes. The clock tree fails at the slow and typical corners in
both modes on skew (0.694 and 0.625 ns against 0.6 ns), from four late
`extrinsic` registers. On the ECO's netlist and database eight pass, and the clock tree fails at the
slow corner in both modes (skew 0.649 ns).

The five mutants that survive at `8e4bf72` besides the one proved equivalent
are listed as bench weaknesses in `runs/verification.rst`, with their proof
harness in `tb/mutant_proof/`.

## Using the repository

The tools the project needs are on the machine's path: the `signoff`
command (the project's sign-off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and docutils. The
kit is IHP SG13G2 under `$PDK_ROOT`, and the OpenROAD platform files are read
from `$FLOW_HOME/platforms/ihp-sg13g2`. Make `build/` a link to a roomy folder
first if you like. Nothing under `build/` is committed.

The test command is:

    make test

It runs the model's self-check, the document build, the sign-off function
checks (`signoff run signoff/sctcm_dec.toml --only lock,design,bench,coverage,mutants`),
the one-worker simulation, the four-state reset simulation, the flow through
global placement with its constraint and floorplan checks, and the early
sign-off run on the placed database. It ends with a line of passed and failed
steps and takes about 8 minutes on 8 cores.

Flow stages are make targets, each writing a database under `build/flow/`:
`synth`, `floorplan`, `scan`, `pdn`, `gpl`, `place`, `grt`, then `cts`,
`route`, `drt` (detailed route and antenna repair, then as many timing
repair rounds on the extracted wires as `routed_repair_rounds` sets, one by
default, each keeping the stored global route), `finish`, `gds` and `views`.
`make eco` times a copy of the routed base at 8.5 ns and repairs it in
rounds (two by default, `ECO_ROUNDS`), each in a session of its own that
times the changed nets on placement estimates and routes the block again
globally and in detail (`build/eco/`, round table `rounds.txt`), with the
budget check `checks/eco_budget.tcl`, and `make eco-views` writes the ECO's
views. A stage reruns only when the content of its inputs changes.
`make signoff` builds both revisions to GDS and views, runs the sign-off
command on `signoff/sctcm_dec.toml` and `signoff/sctcm_dec_eco.toml` side by
side (logs in `build/signoff/`), the floorplan
check on both databases, and `checks/run_all.sh` on each, the project's own
checks of what the command does not measure (reset simulation in four states,
scan shift through every chain, clock insertion and skew over the flip-flop
and SRAM clock pins). `make views` also reads each view back with
`checks/views_readback.tcl`. The block is flat, so
no timing script across levels is needed.

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and the one-worker script |
| `model/` | bit-exact reference model and vector generator |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `checks/` | reset simulation, scan shift and clock-tree measurement |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs and their records |

The specification is `doc/plan.rst`, the port and register behaviour is in
`doc/interface.rst`, and `doc/integration.rst` is written for the chip team.
