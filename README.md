# SCTCM decoder block

`sctcm_dec` decodes serially concatenated 8PSK trellis-coded frames for the
satellite and microwave modem: 1,024 symbols and 2,048 information bits a
frame, max-log-MAP with eight iterations on two SISO workers. It is one flat
block in IHP SG13G2 with 14 SRAM macros, a 48-bit symbol input on the west
edge, a 32-bit decoded output on the east edge and an AHB-Lite register slave
on the north edge. The base revision is timed at 8.8 ns, and a timing ECO on
its routed database is to reach 8.5 ns.

![Routed layout of pass 15](runs/img/final_pass15.png)

The block is **not signed off**, and neither revision has passed. Pass 15 is
the latest full pass of the committed flow (commit `f63458c`): synthesis to
GDS, with 170 um symbol channels, clock-tree buffers placed at their loads and
the registers that hand boundary metrics between the workers held beside
their sources (`runs/channel-and-tree.rst`). It routes with no global-route
overflow and no router markers, and its sign-off run gives SIGNOFF OPEN.
DRC, LVS, static drop, equivalence with the frozen RTL (`equiv` and `rtl`),
gate-level simulation, bench, coverage and mutants pass. Setup misses by
2.017 ns at the slow corner, mostly into worker 0's `alpha_relative`
registers and the two backward recursions, and slew, antenna, clock-pin slew,
one partly extracted tie net and the clock skew (0.644 ns against 0.6) stay
open in `signoff/pending`. A repair round on the routed wires made setup
worse, because it has to route the whole block again (the router crashes or
misreads wires when it routes only the changed nets), so the flow runs none.
The ECO stage ran one round on pass 15 at 8.5 ns and made the worst slack
worse for the same reason (`runs/eco-pass15.rst`), so there is no ECO
database fit for hand-off. A trial of the earlier in-session ECO rounds on
pass 4 is in `runs/eco-trial.rst`. The RTL is frozen at commit
`8e4bf72` (`runs/rtl-freeze.rst`).

## Targets and results

Pass 15 figures come from `signoff run signoff/sctcm_dec.toml` on its final
database (recorded in `runs/signoff.csv`), from `checks/run_all.sh` and from
the flow's logs, on the RTL of `8e4bf72` and the flow of `f63458c`. Pass 15
was built by make in a separate checkout of these flow files, and `make
signoff` has not yet been run from a clean checkout of this flow.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame period, two workers | at most 9,600 cycles | 8,913 cycles | bench `workload`, pass 15 sign-off |
| Frame period, one worker | at most 19,200 cycles | 17,105 cycles | `tb/run_workers1.sh` |
| Bit-exact with the model | every decoded bit | 9 frames x 4 variants exact | bench and `tb/run_workers1.sh` |
| Line and branch coverage | 90% | 99.38% and 98.60% | pass 15 sign-off |
| Mutants caught | 85% of all, 70% of control | 28 of 30 (93.3%), 17 of 20 (85%) | pass 15 sign-off (`runs/verification.rst`) |
| Cells after synthesis | about 31,000 planned | 41,178 | pass 15 sign-off |
| SRAM macros | 14 | 14 | pass 15 |
| Die aspect and size | 1.5:1, at most 3,190,000 um2 | 2,177.28 x 1,451.52 um (3,160,365 um2) | pass 15 sign-off |
| Starting utilization | 52% | 51.96% (60.4% after routing) | pass 15 floorplan and sign-off |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed | pass 15 sign-off |
| Setup at 8.8 ns, slow corner | no negative slack | -2.017 ns (184 endpoints, TNS -93.6 ns) | pass 15 sign-off |
| Hold, every corner | no negative slack | +0.039 ns slow, -0.028 ns fast | pass 15 sign-off |
| Setup at 8.5 ns on the base | for the ECO | -2.317 ns (313 endpoints, TNS -168.6 ns), extracted | pass 15, `flow/extract.tcl` at 8.5 ns |
| Clock insertion, slow corner | at most 3.0 ns | 2.129 to 2.773 ns | pass 15, `checks/clock_tree.tcl` |
| Clock skew, slow corner | at most 0.6 ns | 0.644 ns (flip-flop and SRAM pins) | pass 15, `checks/clock_tree.tcl` |
| Clock-pin slew, typical | at most 150 ps | 248 ps on 11 of 7,295 pins | pass 15 sign-off |
| Static IR drop | at most 3% per rail | 0.31% VDD, 1.94% VSS | pass 15 sign-off |
| Power (workload, typical) | none | 114.4 mW | pass 15 sign-off |
| DRC and LVS | clean | clean | pass 15 sign-off |
| Antenna | clean | 5 nets over | pass 15 sign-off |
| `rtl` and `equiv` comparison | pass | pass | pass 15 sign-off |
| ECO at 8.5 ns | signs off within 3% of instances | one round on pass 15: setup -6.499 ns (base -2.317 ns), hold -0.199 ns, 1.32% of cells (budget check passes); trial on pass 4: -0.318 ns | `runs/eco-pass15.rst`, `runs/eco-trial.rst` |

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
repair rounds on the extracted wires as `routed_repair_rounds` sets, none by
default), `finish`, `gds` and `views`. `make eco` times a copy of the routed
base at 8.5 ns and repairs it in rounds, each in a session of its own that
routes the block again (`build/eco/`, round table `rounds.txt`), with the budget check
`checks/eco_budget.tcl`, and `make eco-views` writes the ECO's views. A stage
reruns only when the content of its inputs changes. `make signoff` builds both
revisions to GDS and views, runs the sign-off command on
`signoff/sctcm_dec.toml` and `signoff/sctcm_dec_eco.toml`, the floorplan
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
