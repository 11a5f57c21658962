Verification record
===================

Three benches check the block. They were written from the interface
specification, the plan and the reference model's vectors, separately from the
RTL, and the RTL is the frozen one of commit ``8e4bf72`` throughout.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Bench
     - What it checks
     - Where it runs
   * - ``tb/sctcm_dec_tb.sv`` (the design's bench), twelve runs
     - everything at the ports: bit-exact decodes against the model, the
       frame period, handshakes, registers, counters and every reset
     - RTL (bench, coverage, mutants), synthesized and final netlists of both
       revisions (gatesim)
   * - ``tb/sctcm_dec_watch_tb.sv`` (``[[extra_bench]]``), the ``idle`` test
       with seeds 1 to 3
     - no clock-gate edge and no SRAM select while the decoder is idle (the
       plan, Clock gates), and each SRAM's select cycles and each worker
       gate's edges for one frame against the schedule (the plan, Accesses
       per frame)
     - RTL and the mutant check's flat design (coverage, mutants). Not at a
       release, and not on the netlists, since the command's gatesim runs
       only the design's bench
   * - ``tb/sctcm_dec_inside_tb.sv``, the ``idle`` test with seeds 1 to 3,
       through ``tb/run_inside.sh`` (``make test-inside``)
     - reversal-buffer writes only at forward steps (the plan, Reversal
       buffer), and every register that ``dec_rst_n`` clears back at its
       reset value until the next frame (the interface specification,
       Resets)
     - RTL only, and the hand-written mutants 19, 96 and 105

The watch bench wraps the design's bench and binds its watchers to the clock
gate cell (``sg13g2_slgcp_1``) and the three SRAM macros by cell name. These
cells keep their names in the RTL, in the flat design that the mutant check
simulates and in the netlists, so the watchers need no name inside the design.
The ``idle`` test, which the design's bench also holds but does not run,
keeps the decoder idle for 200 cycles after reset, after one frame in each
frame set (one and two iterations), after ``dec_rst_n`` during input, during
the forward pass of the first half-iteration and during the second
half-iteration, and at the end, and checks that the frames after the resets
decode bit-exact.

The internal checks name registers inside the design, which the mutant check
cannot use: it simulates a flattened design in which no register keeps its
name. They therefore run in a script of their own, which starts from all
zeros so that only the resets of the run can leave a register off its reset
value.

The figures below come from ``signoff run signoff/sctcm_dec.toml --only
design,bench,coverage,mutants`` on commit ``389099c`` (``build/so_mut2``). The
figures before are those of release 1.3 (``build/mutants/so_all`` on
``8e4bf72`` and pass 36).

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - bench
     - 16 of 16 items, twelve runs
     - 16 of 16 items, twelve runs, and three runs of the watch bench of
       about 0.1 s each
   * - ``bench_frame_cycles``
     - 8,913 (limit 9,600)
     - 8,913
   * - line coverage
     - 99.38 % (639 of 643)
     - 99.38 %, the same with or without the watch bench
   * - branch coverage
     - 98.60 % (211 of 214)
     - 98.60 %, the same
   * - mutants, all modules (bar 26 of 30)
     - 28 of 30, 2 proved equivalent (11, 13)
     - 29 of 30, 1 proved equivalent (11); 27 of 30 by the design's bench
       alone
   * - mutants, control logic (bar 14 of 20)
     - 16 or 17 of 20, 1 set aside (109)
     - 17 of 20, 1 set aside (109); 16 of 20 by the design's bench alone.
       18 of 20 in runs in which the command proves 108 equivalent

In release 1.4's run (pass 37, ``runs/release-1.4.rst``) the base's sign-off
run gave 29 of 30 and 17 of 20 (108 survived), and the ECO's 29 of 30 and 18
of 20 (108 proved equivalent), with the same coverage.

The uncovered lines and branches are unchanged: the saturation of a relative
beta below -128 (``siso_worker.sv``, lines 87 to 90) and the scan bypass of
the reset synchronizer. At a release the command counts the design's bench
alone. ``signoff run --release`` on release 1.4's databases gave 28 of 30
and 17 of 20 on both revisions (13 and 108 then proved equivalent, 18 and 99
surviving), both above the bars.

``tb/run_workers1.sh`` builds the bench with ``WORKERS = 1`` and runs the
workload against the one-worker vectors: bit-exact, 17,105 cycles a frame
(limit 19,200).

Mutants
-------

The draw is unchanged since the RTL froze. The table lists every mutant that
release 1.3 left uncaught or that a new bench catches, with the run of the
mutant check (``build/so_mut2/mutants/runs/NUMBER.log``) or the check that
answers it. The mutant check tries the shortest runs first, so the run that
is named first can differ between runs of the check (``seed=3`` in the CI
run of ``389099c``).

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Mutant
     - Change
     - Verdict
   * - 13 (all)
     - ``sctcm_dec.sv``: the input writer's gate enable stuck at 1
     - caught by ``sctcm_dec_watch_tb.test=idle,seed=2``: the writer's gate
       gives an edge while the decoder is idle. Release 1.3's draw found it
       equivalent.
   * - 18 (all)
     - ``icg.sv``: test enable of worker 1's clock gate inverted
     - caught by ``sctcm_dec_watch_tb.test=idle,seed=2``: worker 1's gate
       gives an edge in the first idle cycle after reset
   * - 99 (control)
     - ``sym_banks.sv``: symbol bank 7 selected in every cycle
     - caught by ``sctcm_dec_watch_tb.test=idle,seed=2``: bank 7 is
       selected in the first idle cycle after reset
   * - 19 (all)
     - ``siso_worker.sv``: worker 0's ``fwd_branch_valid`` stuck at 1
     - survives the mutant check. ``tb/run_inside.sh`` fails on it: a slot
       of worker 0's reversal buffer changes without a forward step
   * - 96 (control)
     - ``siso_worker.sv``: worker 0's ``fwd_branch_valid`` never reset
     - survives the mutant check. ``tb/run_inside.sh`` fails on it: the
       flag is 1 after ``dec_rst_n`` during the forward pass
   * - 105 (control)
     - ``dec_seq.sv``: ``half_q`` never reset
     - survives the mutant check. ``tb/run_inside.sh`` fails on it: the
       half-iteration count is 4 after ``dec_rst_n`` during input, after a
       two-iteration frame
   * - 108 (control)
     - ``siso_worker.sv``: worker 1, window bank 1, parity term of
       ``read_here`` stuck at 1
     - proved equivalent by ``tb/mutant_proof/`` (below), after about 5
       minutes of signal correspondence. The command leaves a proof
       undecided after about a minute, and its verdict on 108 varies from
       run to run, which is read as its proof ending just inside or just
       outside that time. 108 was equivalent in pass 34, pass 36, the CI run
       of ``389099c``, pass 37's ECO run and both ``--release`` runs of
       release 1.4, and survived in pass 31, a clean-checkout run of
       ``0ef7321``, ``build/so_mut2`` and pass 37's base run. With the watch
       bench the control draw is then 18 or 17 of 20, and by the design's
       bench alone 17 or 16 of 20.

Mutants 19, 96 and 105 change no port and no SRAM or clock-gate pin, so no
run of a bench that the mutant check can simulate sees them. Each one
differs from the RTL only in registers that are rewritten before they are
read, as the table below argues, and their proofs stay undecided, so they
remain listed survivors. The internal checks that catch them run on every
``make test``.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Mutant
     - Why no port or SRAM pin shows it
     - Proof
   * - 19
     - The reversal buffer is also written outside forward steps 0 to 511.
       The writes at steps 512 to 543 go to the slot that the same cycle
       reads, and a read in the cycle of a write returns the old word. The
       writes after step 543 and before step 0 of the next half are
       rewritten by window 0 before the backward pass reads any slot.
     - undecided (invariant proof, see below)
   * - 96
     - After ``dec_rst_n`` the flag can hold 1 until the worker's first clock
       of the next frame, which writes one stale word to slot 0. Forward
       step 0 rewrites slot 0 before it is read.
     - undecided
   * - 105
     - After ``dec_rst_n`` the half-iteration count keeps its old value
       while no frame decodes. Every frame start loads it with 0. While idle
       the workers are gated, the bank reads and the a-priori read need a
       running frame, and the forward address is held at 0. The a-priori
       register takes bank data instead of 0, but it is rewritten with 0
       before the first reversal-buffer write at count 4.
     - undecided (invariant proof, see below)

Proofs
------

Each proof builds a miter of the unmutated RTL against a copy with the one
mutant written in by hand, in ``func`` (scan inputs at 0) with
``dec_rst_n``, ``dec_clk`` and the west and east ports free. The AHB
register file is cut, so its decoder-side outputs are free inputs shared by
both copies and its event and status inputs are compared. Each SRAM macro is
replaced by a model whose read word comes from a free input shared by both
copies and holds between accesses. Every write, access and access address is
compared (for 99 the address in every cycle, which lets one copy read where
the other does not). The clock gates are modelled as latches, and
``clk2fflogic`` turns both clocks into data. Every flip-flop starts at 0, so
the proof covers any reset sequence from that state, but not a random
power-up state. ABC then runs signal correspondence (``&scorr``) and
``dprove``, and a proof that does not end in a proved miter within 20
minutes fails.

You run one proof with ``tb/mutant_proof/prove.sh NUMBER`` from the
repository root. It writes ``build/mutant_proof/run_NUMBER/``. The figures
below are from ``build/mutants/proof/run_NUMBER/``, where the proofs of 19, 96,
105, 107 and 108 compared every macro address in every cycle, as for 99. That
is the stronger check, and 108 passed it. 108 also passed with the default
model (``build/mutants/mutant_proof_runs/run_108/``).

.. list-table::
   :header-rows: 1

   * - Miter
     - Latches
     - Outcome
   * - unmutated against itself
     - 28,196
     - equivalent, the control that must pass
   * - ``sym_ready`` inverted
     - 28,196
     - difference in frame 0, the control that must fail
   * - 107, which the bench catches
     - 28,200
     - undecided at the time limit, so it fails as it must
   * - 108
     - 28,200
     - equivalent, ``&scorr`` reduces it to no latch, about 5 minutes
   * - 18, 19, 96, 99, 105
     - 28,195 to 28,250
     - undecided at the time limit

The five undecided proofs fail for one reason. In each of them a few
registers differ for a while and are rewritten before they are used, so
signal correspondence finds no equality that closes the induction. For 18,
19, 96 and 105 these registers are now described by written invariants in
``tb/mutant_proof/invariants_*.sv``. Each one states that a register is
equal in both copies, or that the count and the stage flags show that it is
not read before it is rewritten. ``tb/mutant_proof/prove_invariants.sh
NUMBER`` adds them to the miter as assertions. ABC's ``scorr`` takes each
assertion as a candidate constant, so the invariants and the register
equalities are proved by one induction, and ``dprove`` follows. A proof that
does not end in a proved miter within 28 minutes fails. The invariants of 18
are written by ``tb/mutant_proof/write_worker_clock_invariants.py``. The
figures below are from ``build/h_mut2/``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Invariants
     - Outcome
   * - 105
     - 69, all proved (``run_105``, 4,110 latches left)
     - undecided, ``dprove`` ends undecided after 470 s. The window-bank
       write data, and so the forward recursion metrics, are not proved
       equal.
   * - 19
     - 113, slot liveness and flag decoding proved except one slot
       (``run_19``)
     - undecided at 28 minutes. The read of the reversal buffer and every
       stage after it stay unproved.
   * - 18
     - 138, 48 proved (``run_18``)
     - undecided at 28 minutes, from the first stage of the backward path
       on
   * - 96
     - shares the invariants of 19
     - not run, since the same stages stay unproved for 19
   * - 99
     - none
     - undecided. An invariant needs the bank-to-worker steering latency,
       which was not derived.

A raised conflict limit gave the same result for 105 (limit 5,000, 18
minutes 46 seconds) and did not finish for 19 (limit 10,000, log since
overwritten). An assertion split into one per register is proved where the
whole group is not, and grouped results changed from run to run, so the next
step is one assertion per register in every remaining stage, with the
recursion metrics and the reversal-buffer read as explicit lemmas. The
``sym_ready`` control with the invariants of 105 fails as it must, but only
at the time limit (``control_105/run_ready``), and no run on mutant 107 was
made with these invariants. The sequencer part of 105 is proved by itself
with SymbiYosys, by 3-induction on the sequencer alone, gold against mutant
(``build/h_mut2/seqcheck``). The proofs still start from all registers at 0.
The five mutants stay listed as weaknesses of the bench.

The three proofs were run again with the harness of ``389099c``
(``build/proof_s12``), with the same outcome. 96 (``prove.sh``, no
invariants) was undecided at the 20-minute limit. 105 with its 69
invariants proved every invariant, and ``dprove`` left the port miter
undecided after 553 s. 19 with its 113 invariants was undecided at the
28-minute limit, with 69 invariants of the reversal-buffer stages unproved.

Revision B
----------

The design's bench checks the rules of the revision that it is built for:
with ``SCTCM_REV_B`` defined it expects ``ID`` 0x5C7D_0101 and leaves a
repeated ``sym_sof`` out of ``SOF_ERRORS``. The ``sof`` run gained runs of
two and three consecutive ``sym_sof`` from idle, a run of three with gaps in
``sym_valid``, a run that starts as an early ``sym_sof`` 300 symbols into a
frame, one that starts on a frame's 1,024th symbol, and a decoder reset
between two ``sym_sof``. After each case ``SOF_ERRORS`` is read on its own
and the frames that follow are checked bit-exact. In revision B,
``reset_count`` sends a plain symbol ahead of its single counted error, and
its stream of errors on every edge alternates ``sym_sof`` with plain symbols,
since a repeat no longer counts there.

``tb/run_revisions.sh`` (``make test-revisions``) builds the bench of each
revision on the RTL of each and runs ``registers`` and ``sof``. It passes
only when both runs pass on matching revisions and each fails on the other
revision's RTL with the bench's own message::

    run_revisions: bench A on RTL B, registers: fails as it must: BENCH FAIL registers: ID reads 5c7d0101 at 0x000 (size 2), expected 5c7d0100 in revision A
    run_revisions: bench A on RTL B, sof: fails as it must: BENCH FAIL sof: repeated sof, run of 2: SOF_ERRORS reads 2, expected 3
    run_revisions: bench B on RTL A, registers: fails as it must: BENCH FAIL registers: ID reads 5c7d0100 at 0x000 (size 2), expected 5c7d0101 in revision B
    run_revisions: bench B on RTL A, sof: fails as it must: BENCH FAIL sof: repeated sof, run of 2: SOF_ERRORS reads 3, expected 2

On the RTL from before the change it fails, since revision A's bench then
passes on "revision B".

``signoff run signoff/sctcm_dec_meco.toml --only
lock,design,bench,coverage,mutants`` runs the same checks on revision B
(``make test-signoff-revb``). On the working tree of the change
(``build/so_meco_fn``): bench 16 of 16 items, 8,913 cycles a frame, line and
branch coverage 99.38% and 98.60%, mutants 29 of 30 and 18 of 20, with 19,
96 and 105 surviving as in revision A.

Design bugs found by the bench
------------------------------

One: a count was lost when ``dec_rst_n`` asserted between the edge that took an
event and the next edge (run ``reset_count``). The event flops of ``dec_seq``
were cleared by the decoder reset. They are now cleared by the host-side reset
only, and the run passes.

Findings
--------

The new checks pass on the frozen RTL, so they show no design fault. Writing
the schedule check showed one difference between the plan and the RTL: the
plan's throughput table gave 556 cycles for an inner and 558 for an outer
half-iteration, and the sequencer runs 557 for both. Each iteration takes
1,114 cycles either way, which is what the watch bench checks against the
worker clock edges, and the workload run measures the frame period itself.
The plan's table now gives 557 for both.

