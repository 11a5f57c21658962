# SCTCM decoder block

`sctcm_dec` decodes serially concatenated 8PSK trellis-coded frames for the
satellite and microwave modem: 1,024 symbols and 2,048 information bits a
frame, max-log-MAP with eight iterations on two SISO workers. It is one flat
block in IHP SG13G2 with 14 SRAM macros, a 48-bit symbol input on the west
edge, a 32-bit decoded output on the east edge and an AHB-Lite register slave
on the north edge. The base revision is timed at 8.8 ns, and a timing ECO on
its routed database is to reach 8.5 ns.

![Routed layout of pass 31, release 1.0](runs/img/final_pass31.png)

Release 1.0 is commit `df90f78`. Its run, pass 31, is `make -j2 signoff` in a
clean checkout, and it built both revisions from synthesis to GDS and hand-off
views, ran the sign-off command on each and the project's own checks on each
database (`runs/release-1.0.rst`). The run was started on `12c9325`, whose
routed round failed and was dropped, and was taken on in the same checkout
from the detailed-route stage with `df90f78`, which changes only the routed
round.

The block is **not signed off**: neither revision passes the sign-off
command. What is open stays in `signoff/pending` with its figure and cause.

- Base setup at 8.8 ns: -0.563 ns at the slow corner on 53 endpoints (TNS
  -10.1 ns), in worker 1's backward recursion. Each backward loop is laid out
  as a thin strip in its symbol channel, so cells that have no larger size
  (`o21ai_1`, `nand4_1`, `a22oi_1`) drive long wires, some across a macro
  row, and the placement scatters between runs of the same commit
  (`runs/thread-count.rst`). The best routed figure is -0.442 ns (pass 28).
  Hold is met.
- Base slew: 3 pins over at the slow corner (worst 2.636 ns against 2.507 ns).
- ECO setup at 8.5 ns: the round went from -0.863 to -1.227 ns, while TNS
  went from -41.2 to -29.0 ns and hold was met. Its repair ran on placement
  estimates, after the global router could not follow one net (RSZ-0074),
  and removed a buffer, so an `nand4_1` of worker 0's backward loop came to
  drive a mux across the macro row (136 fF, 2.0 ns). `e046a80`, after the
  release, removes no buffer on placement estimates, and its round on pass
  31's base reached -0.732 ns with hold met (a trial, not signed off). The
  best ECO figure is -0.588 ns with hold met, one round on pass 28's base
  (`runs/pass-28.rst`).
- ECO slew: 1 SRAM data pin over at the slow corner by 0.3 ps.
- The release run's base verdict also failed on the pending row of pass 28's
  antenna net, which found nothing to cover, and the ECO's on its record
  check, because `runs/signoff.csv` held pass 28's ECO. The row is gone, and
  the file was renewed from the release databases with `--record`.

The RTL is frozen at commit `8e4bf72` (`runs/rtl-freeze.rst`).

## Targets and results

The figures are pass 31's, release 1.0 (`df90f78`): from `signoff run` on
each revision's final database in the run's `make signoff` and in the
`--record` runs that wrote `runs/signoff.csv`, from `checks/run_all.sh` and
`flow/check_floorplan.tcl` in the same run, and from the flow's logs.

| Target | Limit | Base (8.8 ns) | ECO (8.5 ns) |
|---|---|---|---|
| Frame period, two workers | at most 9,600 cycles | 8,913 cycles (bench `workload`) | same RTL |
| Frame period, one worker | at most 19,200 cycles | 17,105 cycles (`tb/run_workers1.sh`) | same RTL |
| Bit-exact with the model | every decoded bit | 9 frames x 4 variants exact | same RTL |
| Line and branch coverage | 90% | 99.38% and 98.60% | same RTL |
| Mutants caught | 85% of all, 70% of control | 28 of 30 (93.3%), 16 of 20 (80%) (`runs/verification.rst`) | 28 of 30, 16 of 20 |
| Cells after synthesis | about 31,000 planned | 41,178 | 41,178 |
| SRAM macros | 14 | 14 | 14 |
| Die aspect and size | 1.5:1, at most 3,190,000 um2 | 2,177.28 x 1,451.52 um (3,160,365 um2) | same |
| Starting utilization | 52% | 51.96% | same |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed | same |
| Setup, slow corner | no negative slack | -0.563 ns (53 endpoints, TNS -10.1 ns) | -1.227 ns (113 endpoints, TNS -29.0 ns) |
| Hold, every corner | no negative slack | met (+0.003 ns at fast) | met (+0.013 ns at fast) |
| Setup at 8.5 ns on the base | for the ECO | -0.863 ns (168 endpoints, TNS -41.2 ns), extracted | |
| Clock insertion, slow corner | at most 3.0 ns | 2.165 to 2.676 ns (`checks/clock_tree.tcl`) | 2.168 to 2.668 ns |
| Clock skew, slow corner | at most 0.6 ns | 0.511 ns (flip-flop and SRAM pins) | 0.500 ns |
| Clock-pin slew | at most 150 ps at typical | no pin over | no pin over |
| Slew, capacitance, fanout | within the limits | 3 slew pins over at slow (worst 2.636 against 2.507 ns) | 1 slew pin over at slow (0.5955 against 0.5952 ns) |
| Static IR drop | at most 3% per rail | 0.14% VDD, 0.86% VSS | 0.14% VDD, 0.89% VSS |
| Power (workload, typical) | none | 113.9 mW | 118.0 mW |
| DRC and LVS | clean | clean | clean |
| Antenna | clean | clean | clean |
| `rtl` and `equiv` comparison | pass | pass | `equiv` against the base netlist and `rtl` pass |
| ECO budget | at most 3% of instances | | 0.31% (163 of 53,231 cells), `checks/eco_budget.tcl` passes |

`checks/run_all.sh` passes all ten of the project's checks on each revision
in the run: the four-state reset simulation on the RTL, the synthesized and
the final netlist, the scan shift through all eight chains, and the clock
tree at every corner in both modes (base skew 0.511, 0.440 and 0.380 ns at
slow, typical and fast, ECO 0.500, 0.439 and 0.379 ns).
`flow/check_floorplan.tcl` passes on both final databases. Both revisions'
views were built by make and read back (`checks/views_readback.tcl`).

The five mutants that survive at `8e4bf72` besides the one proved equivalent
are listed as bench weaknesses in `runs/verification.rst`, with their proof
harness in `tb/mutant_proof/`.

## Using the repository

The tools the project needs are on the machine's path: the `signoff`
command (the project's sign-off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, `xvfb-run` (Debian package xvfb, for the
stages that save layout pictures) and Python 3 with NumPy and docutils. Make
stops before any stage and names the tool when one of them is missing. The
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
repair rounds on the extracted wires as `routed_repair_rounds` sets, two by
default, each keeping the stored global route), `finish`, `gds` and `views`.
`make eco` times a copy of the routed base at 8.5 ns and repairs it in
rounds (one by default, `ECO_ROUNDS`), each in a session of its own that
routes the changed nets globally on top of the stored guides, as the base's
routed round does, and every signal net in detail (`build/eco/`, round table
`rounds.txt`). A round whose repair or route fails on the stored guides runs
again on a fresh global route of the block. Changed nets are always timed on
global routes, never on placement estimates. The budget check is
`checks/eco_budget.tcl`, and `make eco-views` writes the ECO's views. A stage
reruns only when the content of its inputs changes. OpenROAD runs on 8
threads, and on 7 from global placement to global route. At these counts two
runs of the same commit give the same databases up to global route
(`runs/repeatability.rst`).
`make signoff` builds both revisions to GDS and views, runs the sign-off
command on `signoff/sctcm_dec.toml` and `signoff/sctcm_dec_eco.toml` side by
side (logs in `build/signoff/`), the floorplan
check on both databases, the recursion loop boxes (`checks/loop_box.tcl`) on
the placed, globally routed and final databases, and `checks/run_all.sh` on
each revision, the project's own checks of what the command does not measure
(reset simulation in four states, scan shift through every chain, clock
insertion and skew over the flip-flop and SRAM clock pins). `make views` also reads each view back with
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
