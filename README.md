# SCTCM decoder block

`sctcm_dec` decodes serially concatenated 8PSK trellis-coded frames for the
satellite and microwave modem: 1,024 symbols and 2,048 information bits a
frame, max-log-MAP with eight iterations on two SISO workers. It is one flat
block in IHP SG13G2 with 14 SRAM macros, a 48-bit symbol input on the west
edge, a 32-bit decoded output on the east edge and an AHB-Lite register slave
on the north edge. The base revision is timed at 8.8 ns, and a timing ECO on
its routed database is to reach 8.5 ns.

![Routed layout of pass 20](runs/img/final_pass20.png)

The block is **not signed off**, and neither revision has passed. Pass 20 is
the latest full pass of the committed flow (commit `3860bed`): synthesis to
GDS with 170 um symbol channels, clock-tree buffers at their loads, leaf
buffers for registers that the tree builder left on branch nets, buffered
ports, layer capacitance fitted to extraction, and one repair round on the
routed wires (`runs/routed-rounds.rst`). It routes with no global-route
overflow and no router markers. Its sign-off run passes DRC, LVS, static drop,
equivalence with the frozen RTL (`equiv` and `rtl`), gate-level simulation,
bench, coverage, mutants and parasitics, and meets hold at every corner.
Setup misses by 2.333 ns at the slow corner on 41 endpoints, all into worker
0's `alpha_relative` registers, whose input logic the placer splits across
window bank 0. That miss, a few slew and capacitance pins, the eight
`scan_out` ports without a buffer, clock-pin slew on 9 pins and 7 antenna
nets stay open in `signoff/pending` with their causes. The ECO stage ran one
round on pass 20 at 8.5 ns (`runs/eco-pass20.rst`). It stayed within 0.34% of
the cells and kept hold met, but its repair fell back to placement estimates
and the worst setup slack went from -2.633 to -3.041 ns, so the ECO revision
is not signed off either. Both revisions' views are built and read back
(`runs/views-readback.rst`). The RTL is frozen at commit `8e4bf72`
(`runs/rtl-freeze.rst`).

## Targets and results

Pass 20 figures come from `signoff run signoff/sctcm_dec.toml --record` on its
final database (recorded in `runs/signoff.csv`), from `checks/run_all.sh` and
from the flow's logs, on the RTL of `8e4bf72` and the flow of `3860bed`.
Pass 20 was built by make in a separate checkout; how its one routed round was
run is stated in `runs/routed-rounds.rst`. `make signoff` has not yet been run
from a clean checkout of this flow.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame period, two workers | at most 9,600 cycles | 8,913 cycles | bench `workload`, pass 20 sign-off |
| Frame period, one worker | at most 19,200 cycles | 17,105 cycles | `tb/run_workers1.sh` |
| Bit-exact with the model | every decoded bit | 9 frames x 4 variants exact | bench and `tb/run_workers1.sh` |
| Line and branch coverage | 90% | 99.38% and 98.60% | pass 20 sign-off |
| Mutants caught | 85% of all, 70% of control | 28 of 30 (93.3%), 17 of 20 (85%) | pass 20 sign-off (`runs/verification.rst`) |
| Cells after synthesis | about 31,000 planned | 41,178 | pass 20 sign-off |
| SRAM macros | 14 | 14 | pass 20 |
| Die aspect and size | 1.5:1, at most 3,190,000 um2 | 2,177.28 x 1,451.52 um (3,160,365 um2) | pass 20 sign-off |
| Starting utilization | 52% | 51.96% (59% after placement) | pass 20 floorplan and placement |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed | pass 20 sign-off |
| Setup at 8.8 ns, slow corner | no negative slack | -2.333 ns (41 endpoints, TNS -21.5 ns) | pass 20 sign-off |
| Hold, every corner | no negative slack | +0.010 ns (fast) | pass 20 sign-off |
| Setup at 8.5 ns on the base | for the ECO | -2.633 ns (137 endpoints, TNS -45.2 ns), extracted | pass 20, `make eco` base row |
| Clock insertion, slow corner | at most 3.0 ns | 2.184 to 2.762 ns | pass 20, `checks/clock_tree.tcl` |
| Clock skew, slow corner | at most 0.6 ns | 0.579 ns (flip-flop and SRAM pins) | pass 20, `checks/clock_tree.tcl` |
| Clock-pin slew, typical | at most 150 ps | 241 ps on 9 of 7,295 pins | pass 20 sign-off |
| Static IR drop | at most 3% per rail | 0.30% VDD, 1.88% VSS | pass 20 sign-off |
| Power (workload, typical) | none | 114.8 mW | pass 20 sign-off |
| DRC and LVS | clean | clean | pass 20 sign-off |
| Antenna | clean | 7 nets over | pass 20 sign-off |
| `rtl` and `equiv` comparison | pass | pass | pass 20 sign-off |
| ECO at 8.5 ns | signs off within 3% of instances | one round on pass 20: setup -3.041 ns (91 endpoints, TNS -72.8 ns; base -2.633 ns), hold met, 0.34% of cells (budget check passes), SIGNOFF OPEN with the pending list | `runs/eco-pass20.rst`, ECO sign-off (`--record`) |

`checks/run_all.sh` on pass 20 passes all ten of the project's own checks:
the four-state reset simulation on the RTL, the synthesized and the final
netlist, the scan shift through all eight chains, and the clock tree at the
three corners in both modes. It passes on the ECO's netlist and database as
well (skew 0.591 ns at slow).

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
default), `finish`, `gds` and `views`. `make eco` times a copy of the routed
base at 8.5 ns and repairs it in rounds, each in a session of its own that
keeps the stored global route and routes the block again in detail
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
