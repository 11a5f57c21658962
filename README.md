# SCTCM decoder block

`sctcm_dec` decodes serially concatenated 8PSK trellis-coded frames for the
satellite and microwave modem: 1,024 symbols and 2,048 information bits a
frame, max-log-MAP with eight iterations on two SISO workers. It is one flat
block in IHP SG13G2 with 14 SRAM macros, a 48-bit symbol input on the west
edge, a 32-bit decoded output on the east edge and an AHB-Lite register slave
on the north edge. The base revision is timed at 8.8 ns, and a timing ECO on
its routed database reaches 8.5 ns.

![Routed layout of the base revision, release 2.0 (pass 40)](runs/img/final_pass40.png)

Release 2.0 is commit `495ec25`. Its run, pass 40, is `make -j3 signoff` in a
clean checkout with an empty home folder, run once without a stop (14:52 to
17:48, 2 h 55 min): it built the three revisions from synthesis to GDS and
hand-off views, ran the sign-off command on each and the project's own checks
on each database, and ended with exit 0 (`runs/release-2.0.rst`). Each
worker's datapath lies in one region that both its window banks face, with
the symbol channels kept to their pin strips (`runs/arrangements.rst`).

**The sign-off command passes on all three revisions of release 2.0.** In the run itself the base
gives SIGNOFF PASS at 8.8 ns (setup +0.455 ns after three routed repair
rounds, hold met, DRC, LVS and antennas clean), the timing ECO gives SIGNOFF
PASS at 8.5 ns (setup +0.292 ns, 0.02% of cells touched,
equivalent to the base), and revision B gives SIGNOFF PASS at 8.5 ns
(setup +0.292 ns, equivalent to revision B's RTL). The three record
checks pass against `runs/signoff.csv`, and `signoff run --release` gives
SIGNOFF PASS on each.

Revision B differs from the others in function: `ID` reads 0x5C7D_0101 and
a repeated `sym_sof` no longer counts in `SOF_ERRORS` (`doc/interface.rst`,
Revisions). The RTL holds both revisions under the define `SCTCM_REV_B`, and
revision A's synthesized netlist is unchanged. The base carries 644 spare
cells in 23 clusters (plan, Spare cells), 1.3% of its instances. Revision B
is made from the timing ECO's routed database by a metal-only ECO on nine
spare gates and one spare diode, which took 7 minutes in the run: no cell added, removed,
moved or resized, 48 nets routed again (32 with new pins, the 14
clock-trunk nets and two neighbours), and nine masks changed,
Metal1 to Metal5 and Via1 to Via4, with no base layer, TopVia1 or TopMetal1
among them (`runs/metal-eco.rst`).

The first attempt at this release, pass 39 (`255ecdc`), failed on the base's
sign-off: six pins of one net were 0.039 ns over the slew limit after the
routed repair rounds, which did not look at that limit. Since `495ec25` the
rounds repair slew and capacitance as well, and pass 40 took a third round
for it. At its thread counts the flow repeats from the global route on, but
the placement stage can mirror a few cells differently from run to run, and
the later stages then differ too (`runs/repeatability.rst`). Pass 40 gave
the same placement as pass 39.

The bench has a clock-gate and SRAM watch bench, which catches mutants 18
and 99 of the draw in the mutant check, and an internal-state bench on the
RTL, which catches 19, 96 and 105 when they are written into a copy of the
RTL (`runs/verification.rst`). 19, 96 and 105 still survive the mutant check,
which simulates a flat design in which no register keeps its name, and their
proofs stay undecided.

Two targets of the project are missed, so the release is not signed off in
full although the sign-off command passes on every revision. The recursion
loops are not compact: no loop keeps its cells within 200 by 200 um
(`checks/loop_box.tcl`), although every revision meets timing with them. And
the ECOs do not keep the clock tree's wires, which the specification freezes
with the rest of the tree. Each timing ECO round routes every signal net
again in detail, the clock nets among them, and the metal ECO routes the 14
clock-trunk nets again, because the router cannot read the trunk's wide
wires back. The tree's cells and connections stay as they were, but its
insertion moves a little with each revision (table below, and
`runs/clock-wiring.rst` for the attempts to keep the wires).
`checks/clock_wires.tcl` compares the clock wires of each ECO with those of
the database that it started from, patch rectangles included. It is newer
than release 2.0 and did not run in pass 40; on one timing ECO round of the
same flow on a routed base of the same netlist it failed with 594 of 1,526
clock nets changed. Holding every clock wire as a fixed copy through both
ECOs (pass 43, `a3cbd28`, on pass 42's rebuild of the same base) kept all
1,526 clock nets, and the check passed on both, but sign-off then failed on
one Metal2 spacing between a trunk wire and another net, because the router
reads the fixed trunk wire at the default width (`runs/pass-43.rst`). So the
ECO scripts are release 2.0's again. Both misses stand in `signoff/pending`,
and `make signoff` prints them as listed failures.

Releases 1.1 to 1.4 (`c29085e`, `bcdfc63`, `79ed856` and `389099c`, passes 34
to 37) are recorded in `runs/release-1.1.rst` to `runs/release-1.4.rst`.

The RTL is frozen at commit `8e4bf72` (`runs/rtl-freeze.rst`), with one
change since, revision B's, under its define.

## Targets and results

The figures are pass 40's, release 2.0 (`495ec25`): from `signoff run` on
each revision's final database in the run's `make signoff`, from
`checks/run_all.sh`, `checks/loop_box.tcl`, `checks/eco_budget.tcl`,
`checks/spare_list.tcl`, `checks/mask_diff.py` and `flow/check_floorplan.tcl`
in the same run, and from the flow's logs.

| Target | Limit | Base (8.8 ns) | Timing ECO (8.5 ns) | Revision B (8.5 ns) |
|---|---|---|---|---|
| Frame period, two workers | at most 9,600 cycles | 8,913 cycles (bench `workload`) | same RTL | 8,913 cycles |
| Frame period, one worker | at most 19,200 cycles | 17,105 cycles (`tb/run_workers1.sh`) | same RTL | not run on revision B, whose change touches no datapath |
| Bit-exact with the model | every decoded bit | 9 frames x 4 variants exact | same RTL | exact (revision B's bench) |
| Line and branch coverage | 90% | 99.38% and 98.60% | same RTL | 99.38% and 98.60% |
| Mutants caught | 85% of all, 70% of control | 29 of 30, 18 of 20 (`runs/verification.rst`) | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 |
| Cells after synthesis | about 31,000 planned | 41,178 | 41,178 | 41,637 (revision B's netlist, for equivalence) |
| SRAM macros | 14 | 14 | 14 | 14 |
| Die aspect and size | 1.5:1, at most 3,190,000 um2 | 2,177.28 x 1,451.52 um (3,160,365 um2) | same | same |
| Starting utilization | 52% | 51.96% | same | same |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed | same | same |
| Setup, slow corner | no negative slack | +0.455 ns | +0.292 ns | +0.292 ns |
| Hold, every corner | no negative slack | met (+0.048 ns, sign-off) | met (+0.048 ns) | met (+0.044 ns) |
| Setup at 8.5 ns on the base | for the ECO | +0.155 ns, extracted (`build/eco/rounds.txt`) | | |
| Clock insertion, slow corner | at most 3.0 ns | 2.112 to 2.438 ns (`checks/clock_tree.tcl`) | 2.111 to 2.434 ns (clock nets routed again) | 2.116 to 2.434 ns (trunk routed again) |
| Clock skew, slow corner | at most 0.6 ns | 0.326 ns (flip-flop and SRAM pins) | 0.322 ns | 0.319 ns |
| Clock-pin slew | at most 150 ps at typical | no pin over | no pin over | no pin over |
| Slew, capacitance, fanout | within the limits | within (worst slew 0.455 of 0.595 ns) | within | within |
| Static IR drop | at most 3% per rail | 0.08% VDD, 0.57% VSS | 0.08% VDD, 0.59% VSS | 0.08% VDD, 0.59% VSS |
| Power (workload, typical) | none | 110.5 mW | 114.4 mW | 114.4 mW |
| DRC and LVS | clean | clean | clean | clean |
| Antenna | clean | clean | clean | clean |
| `rtl` and `equiv` comparison | pass | pass | `equiv` against the base netlist and `rtl` pass | `equiv` against revision B's netlist and `rtl` against revision B's RTL pass |
| ECO budget | at most 3% of instances | | 0.02% (9 of 53,238 cells), `checks/eco_budget.tcl` passes | no cell added, removed, resized or moved (`frozen`) |
| Spare cells | about 1% of instances | 644 placed (1.3%), none used | 644, none used | 644, 9 gates and 1 diode used |
| Metal-only change | metal and via masks only | | | 9 masks (Metal1 to Metal5, Via1 to Via4), 48 nets routed again |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | SIGNOFF PASS, 31 checks passed | SIGNOFF PASS, 31 checks passed |
| Release bars (`signoff run --release`) | SIGNOFF PASS | SIGNOFF PASS (design's bench alone: 28 of 30, 17 of 20) | SIGNOFF PASS (the same) | SIGNOFF PASS (the same) |
| Recursion loop boxes | 200 x 200 um, no macro inside | 237 x 91 to 383 x 53 um, one over a macro | same | same |
| Clock tree frozen in the ECOs | cells, connections and wires | | cells and connections kept, wires not (`frozen` passes, 23,332 nets routed again) | cells and connections kept, 14 trunk nets routed again |

`checks/run_all.sh` passes all ten of the project's checks on each revision
in the run: the four-state reset simulation on the RTL, the synthesized and
the final netlist, the scan shift through all eight chains, and the clock
tree at every corner in both modes (base skew 0.326, 0.261 and 0.223 ns at
slow, typical and fast). `flow/check_floorplan.tcl` passes on the three final
databases, and the three revisions' views were built by make and read back
(`checks/views_readback.tcl`).

Mutants 19, 96 and 105 survive the mutant check and are listed as bench
weaknesses in `runs/verification.rst`, with the internal checks that catch
them on the RTL and their proof harness in `tb/mutant_proof/`. Mutant 108 is
proved equivalent by that harness, and the command's own proof decides it in
some runs only, so the control count is 17 or 18 of 20.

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
checks of both revisions (`signoff run signoff/sctcm_dec.toml --only lock,design,bench,coverage,mutants`,
and the same on `signoff/sctcm_dec_meco.toml` for revision B),
the one-worker simulation, the internal-state bench on the RTL and on three
mutants (`tb/run_inside.sh`), the bench of each revision on the RTL of each
(`tb/run_revisions.sh`, which must fail across revisions), the four-state reset
simulation, the flow through global placement with its constraint and
floorplan checks, and the early sign-off run on the placed database. The flow,
the simulation steps and revision B's function checks run beside the sign-off
checks, each into its own log under `build/test/`, which is printed when the
step ends. It ends with a line of passed and failed
steps and took 4.9 minutes on a clean checkout of 0ad0135 with this machine's 15 cores otherwise idle.

Flow stages are make targets, each writing a database under `build/flow/`:
`synth`, `floorplan`, `scan`, `pdn`, `gpl`, `place`, `grt`, then `cts`,
`route`, `drt` (detailed route and antenna repair, then timing, slew and
capacitance repair rounds on the extracted wires, up to
`routed_repair_rounds`, three by default, each keeping the stored global
route), `finish`, `gds` and `views`.
`make eco` times a copy of the routed base at 8.5 ns and repairs it in
rounds (up to three by default, `ECO_ROUNDS`), each in a session of its own that
routes the changed nets globally on top of the stored guides, as the base's
routed round does, and every signal net in detail (`build/eco/`, round table
`rounds.txt`). A round whose repair or route fails on the stored guides runs
again on a fresh global route of the block. Changed nets are always timed on
global routes, never on placement estimates. The budget check is
`checks/eco_budget.tcl`, and `make eco-views` writes the ECO's views. A stage
reruns only when the content of its inputs changes. OpenROAD runs on 8
threads, and on 7 from global placement to global route. At these counts two
runs from the same placement give the same databases at every later stage,
the ECO included, but the placement stage itself can mirror a few cells
differently (`runs/repeatability.rst`).
Revision B is built by `make meco`, which
synthesizes revision B (`build/revb/`), patches it onto spare cells of the
timing ECO's final database with `flow/meco.tcl` (`build/meco/`, patch table
`meco.rpt`), streams its GDS and lists the masks that differ from the timing
ECO (`checks/mask_diff.py`, `masks.rpt`). `make meco-views` writes its views,
and `make spares` lists every spare cell of each revision's final database
(`checks/spare_list.tcl`).
`make signoff` builds the three revisions to GDS and views, runs the sign-off
command on `signoff/sctcm_dec.toml`, `signoff/sctcm_dec_eco.toml` and
`signoff/sctcm_dec_meco.toml`, each as soon as its revision is built (run it
as `make -j3 signoff`; logs in `build/signoff/`), the floorplan
check on the three databases, the mask list and the spare listings, the
clock wires of each ECO against the database that it started from
(`checks/clock_wires.tcl`), the recursion loop boxes (`checks/loop_box.tcl`) on
the placed, globally routed and final databases, and `checks/run_all.sh` on
each revision, the project's own checks of what the command does not measure
(reset simulation in four states, scan shift through every chain, clock
insertion and skew over the flip-flop and SRAM clock pins). `make views` also reads each view back with
`checks/views_readback.tcl`. The block is flat, so
no timing script across levels is needed. `make signoff` ends with one table
of the three verdicts and every project check (`checks/signoff_summary.sh`),
and fails where a check that it expects has no row. A
check that fails and has a row in `signoff/pending` is printed as FAILED and
listed, as the sign-off command treats a listed item, and make still
succeeds. Any other failure, a missing log or a check that could not run
fails make.

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench, the clock-gate and SRAM watch bench, the internal-state bench, the one-worker script and the mutant proofs |
| `model/` | bit-exact reference model and vector generator |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `checks/` | reset simulation, scan shift, clock-tree measurement, loop boxes, spare listing, mask list and the sign-off summary |
| `signoff/` | sign-off configurations of the three revisions and the locked limits |
| `designs/` | revision B's design description for the sign-off command (revision A's is `design.json`) |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs and their records |

The specification is `doc/plan.rst`, the port and register behaviour is in
`doc/interface.rst`, and `doc/integration.rst` is written for the chip team.
