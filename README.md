# SCTCM decoder block

`sctcm_dec` decodes serially concatenated 8PSK trellis-coded frames for the
satellite and microwave modem: 1,024 symbols and 2,048 information bits a
frame, max-log-MAP with eight iterations on two SISO workers. It is one flat
block in IHP SG13G2 with 14 SRAM macros, a 48-bit symbol input on the west
edge, a 32-bit decoded output on the east edge and an AHB-Lite register slave
on the north edge. The base revision is timed at 8.8 ns, and a timing ECO on
its routed database is to reach 8.5 ns.

![Routed layout of pass 28](runs/img/final_pass28.png)

The block is **not signed off**, and neither revision has passed. Release
1.0 is not named yet: the ECO revision of the last clean-checkout run had to
be built again in a second step (below), and neither revision signs off.

Pass 28 is `make signoff` in a clean checkout of `11d0fc4`
(`runs/pass-28.rst`). It built the base revision from synthesis to GDS
and views with no global-route overflow and no router markers, and the
views read back. The sign-off run on its final database passes DRC, LVS,
clock-pin slew, static drop, equivalence with the frozen RTL (`equiv` and
`rtl`), gate-level simulation, bench, coverage, mutants and parasitics. It
fails the antenna check on one net and leaves slack and electrical open:
setup misses by 0.442 ns at the slow corner on 62 endpoints, in the backward
recursions and worker 0's hand-off, hold misses by 0.036 ns at fast on one
endpoint, and three capacitance pins are over at slow. Each stays in
`signoff/pending` with its cause. The backward loops are laid out as thin
strips in the symbol channels, and the placement scatters so much between
runs of the same commit that the routed setup slack moves by about 0.15 ns
and the slack at global route by more than 1 ns (`runs/thread-count.rst`).
Pass 29, the same commit's stages after global route on run 28b's placement,
routed to -0.430 ns with hold met and no antenna net, and was not signed off.

The ECO revision is one round at 8.5 ns on pass 28's routed base, made by
the ECO stage of `005af4c` in the same build with the base's databases kept
as pass 28 wrote them. It touched 1.19% of the cells
(`checks/eco_budget.tcl` passes) and took setup from -0.742 to -1.140 ns and
TNS from -41.2 to -35.0 ns, with hold at fast from -0.036 to -0.109 ns,
because the round routes every net again and moves nets that the repair
never touched. A round that kept the other wires reached -0.663 ns with hold
met, but left nine clock nets open, so it was taken out of the flow again.
Its sign-off run gives SIGNOFF OPEN: 28 checks pass, DRC, LVS, antennas,
`frozen`, `equiv` against the base netlist and `rtl` among them, and slack
(setup -1.140 ns on 100 endpoints, hold -0.108 ns at fast on 57 endpoints)
and electrical stay open. The project's clock check fails on it (skew 0.675
ns at slow). Both revisions' views were built by make and read back.

The RTL is frozen at commit `8e4bf72` (`runs/rtl-freeze.rst`).

## Targets and results

Base figures are pass 28's, from `signoff run signoff/sctcm_dec.toml` on its
final database (`build/signoff` of the run, and the `--record` run that
wrote `runs/signoff.csv`), from `checks/run_all.sh` and from the flow's logs,
on the RTL of `8e4bf72` and the flow of `11d0fc4`. ECO figures are from
`signoff run signoff/sctcm_dec_eco.toml --record` on pass 28's ECO
(`runs/pass-28.rst`), from `checks/run_all.sh` and from the ECO's round
table.

| Target | Limit | Base, pass 28 (8.8 ns) | ECO (8.5 ns) |
|---|---|---|---|
| Frame period, two workers | at most 9,600 cycles | 8,913 cycles (bench `workload`) | same RTL |
| Frame period, one worker | at most 19,200 cycles | 17,105 cycles (`tb/run_workers1.sh`) | same RTL |
| Bit-exact with the model | every decoded bit | 9 frames x 4 variants exact | same RTL |
| Line and branch coverage | 90% | 99.38% and 98.60% | same RTL |
| Mutants caught | 85% of all, 70% of control | 28 of 30 (93.3%), 17 of 20 (85%) (`runs/verification.rst`) | same RTL |
| Cells after synthesis | about 31,000 planned | 41,178 | 41,178 |
| SRAM macros | 14 | 14 | 14 |
| Die aspect and size | 1.5:1, at most 3,190,000 um2 | 2,177.28 x 1,451.52 um (3,160,365 um2) | same |
| Starting utilization | 52% | 51.96% (60.5% at the end) | same |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed | same |
| Setup, slow corner | no negative slack | -0.442 ns (62 endpoints, TNS -9.97 ns) | -1.140 ns (100 endpoints, TNS -34.9 ns) |
| Hold, every corner | no negative slack | -0.036 ns at fast (1 endpoint) | -0.108 ns at fast (57 endpoints), -0.056 ns at typical |
| Setup at 8.5 ns on the base | for the ECO | -0.742 ns (161 endpoints, TNS -41.2 ns), extracted | |
| Clock insertion, slow corner | at most 3.0 ns | 2.160 to 2.747 ns (`checks/clock_tree.tcl`) | 2.179 to 2.853 ns |
| Clock skew, slow corner | at most 0.6 ns | 0.588 ns (flip-flop and SRAM pins) | 0.675 ns, over the limit |
| Clock-pin slew, typical | at most 150 ps | no pin over | no pin over |
| Slew and capacitance | within the limits | 3 capacitance pins over at slow (worst 384 fF against 300 fF) | 32 slew pins (worst 3.86 against 2.51 ns) and 23 capacitance pins (worst 594 fF) over at slow |
| Static IR drop | at most 3% per rail | 0.14% VDD, 0.82% VSS | 0.14% VDD, 0.84% VSS |
| Power (workload, typical) | none | 113.9 mW | 118.5 mW |
| DRC and LVS | clean | clean | clean |
| Antenna | clean | 1 net (Metal2 ratio 443 against 200) | clean |
| `rtl` and `equiv` comparison | pass | pass | `equiv` against the base netlist and `rtl` pass |
| ECO budget | at most 3% of instances | | 1.19% (634 of 53,180 cells), `checks/eco_budget.tcl` passes |

`checks/run_all.sh` on pass 28 passes all ten of the project's checks: the
four-state reset simulation on the RTL, the synthesized and the final netlist,
the scan shift through all eight chains, and the clock tree at every corner in
both modes (skew 0.588, 0.505 and 0.437 ns at slow, typical and fast).
`flow/check_floorplan.tcl` passes on pass 28's final database. On the ECO revision, `checks/run_all.sh` passes eight
of ten: the clock tree fails at the slow corner in both modes (skew 0.675 ns,
against 0.6 ns), and the floorplan check passes.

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
rounds (one by default, `ECO_ROUNDS`), each in a session of its own that
routes the changed nets globally on top of the stored guides, as the base's
routed round does, and every signal net in detail (`build/eco/`, round table
`rounds.txt`), with the
budget check `checks/eco_budget.tcl`, and `make eco-views` writes the ECO's
views. A stage reruns only when the content of its inputs changes. OpenROAD
runs on 8 threads, and on 7 from global placement to global route. Global
placement does not repeat exactly, and the setup slack scatters by more than
1 ns between runs of the same commit (`runs/thread-count.rst`).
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
