# SCTCM decoder block

`sctcm_dec` decodes serially concatenated 8PSK trellis-coded frames for the
satellite and microwave modem: 1,024 symbols and 2,048 information bits a
frame, max-log-MAP with eight iterations on two SISO workers. It is one flat
block in IHP SG13G2 with 14 SRAM macros, a 48-bit symbol input on the west
edge, a 32-bit decoded output on the east edge and an AHB-Lite register slave
on the north edge. The base revision is timed at 8.8 ns, and a timing ECO on
its routed database is to reach 8.5 ns.

![Routed layout of pass 2](runs/img/final_pass2.png)

The block is **not signed off**, and neither revision has passed. The first
full pass (pass 2) went from the committed RTL to GDS and through the whole
sign-off command, and `make signoff` on a clean checkout repeated it: 25
checks pass, including DRC and LVS, and the rest stand in `signoff/pending`.
Since then the flow places the SRAM capture flops and port registers at their
pins and repairs timing on global-route parasitics, and pass 4 routed with
setup at -1.458 ns against -4.70 ns (`runs/routed-repair.rst`). The router
misreads a routed database that it reads back (DRT-1010), so the repair on
routed wires now runs in the detailed-route session, and the 8.5 ns ECO routes
the base again before its repair rounds. A trial of the ECO on pass 4's
routed database is in `runs/eco-trial.rst`. The committed flow, with the
synthesis that keeps register names and 140 um symbol channels, does not yet
route: the symbol channel of worker 1 congests, and the detailed route of
pass 10 stopped at 266 markers (`runs/south-channel.rst`). So there is no
routed database of the committed flow, no ECO database and no new sign-off
run. The RTL is frozen at commit `8e4bf72` (`runs/rtl-freeze.rst`).

## Targets and results

Figures from pass 2 come from `signoff run signoff/sctcm_dec.toml --record`
(`runs/signoff.csv`) and `checks/run_all.sh`, on the RTL of `8e4bf72` and the
flow of `a12bb1c`. Pass 3 and pass 4 figures are in `runs/routed-repair.rst`.
Pass 4 was timed from extracted parasitics by `flow/repair_routed.tcl`, not by
the sign-off command.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame period, two workers | at most 9,600 cycles | 8,913 cycles | bench `workload` |
| Frame period, one worker | at most 19,200 cycles | 17,105 cycles | `tb/run_workers1.sh` |
| Bit-exact with the model | every decoded bit | 9 frames x 4 variants exact | bench and `tb/run_workers1.sh` |
| Line and branch coverage | 90% | 99.38% and 98.60% | sign-off, `8e4bf72` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | sign-off, `8e4bf72` (`runs/verification.rst`) |
| Cells after synthesis | about 31,000 planned | 41,192 | synthesis of `a583e15` |
| SRAM macros | 14 | 14 | pass 2 |
| Die aspect and size | 1.5:1, at most 3,190,000 um2 | 2,177.28 x 1,451.52 um (3,160,406 um2) | floorplan of pass 10 |
| Starting utilization | 52% | 51.96% | floorplan of pass 10 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed | pass 2 |
| Setup at 8.8 ns, slow corner | no negative slack | -1.458 ns (39 endpoints) | pass 4, extracted |
| Hold, every corner | no negative slack | -0.033 ns slow, -0.019 ns fast | pass 4, extracted |
| Clock insertion, slow corner | at most 3.0 ns | 2.21 to 2.86 ns (pass 10 tree at the estimate: 2.19 to 2.63 ns) | pass 3, `checks/clock_tree.tcl` |
| Clock skew, slow corner | at most 0.6 ns | 0.650 ns (flip-flop and SRAM pins) | pass 3, `checks/clock_tree.tcl` |
| Static IR drop | at most 3% per rail | 0.44% VDD, 0.24% VSS | pass 2 sign-off |
| Power (workload) | none | 116 mW | pass 2 sign-off |
| DRC and LVS | clean | clean | pass 2 sign-off |
| Antenna | clean | 3 nets over | pass 4, `check_antennas` |
| `rtl` comparison | pass | passes on the synthesis of `a583e15` | `runs/rtl-comparison.rst` |
| ECO at 8.5 ns | signs off within 3% of instances | trial on pass 4: -0.318 ns (11 endpoints), hold clean, 1.06% of cells | `runs/eco-trial.rst`, `build/eco_test4` |

The `sctcm_dec:rtl` row stays open until a routed pass from the new
synthesis is signed. The five mutants that survive at `8e4bf72` besides the
one proved equivalent are listed as bench weaknesses in
`runs/verification.rst`, with their proof harness in `tb/mutant_proof/`.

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
`route`, `drt` (detailed route, antenna repair and up to two timing repair
rounds on the extracted wires), `finish`, `gds` and `views`. `make eco`
routes a copy of the routed base again and repairs it in rounds at 8.5 ns
(`build/eco/`, round table `rounds.txt`), with the budget check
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
