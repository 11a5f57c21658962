Verification record
===================

The self-checking testbench (``tb/sctcm_dec_tb.sv``) was written from the
interface specification and the reference model's vectors, separately from the
RTL. Sign-off runs it on the RTL with Verilator. The figures below come from
``signoff run signoff/sctcm_dec.toml --only lock,design,bench,coverage,mutants``
on the frozen RTL of commit ``8e4bf72`` (``build/mutants/so_all``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 16 of 16 items, twelve runs, 0.93 s of simulation
   * - ``bench_frame_cycles``
     - 8,913 (limit 9,600)
   * - line coverage
     - 99.38 % (639 of 643)
   * - branch coverage
     - 98.60 % (211 of 214)
   * - mutants, all modules
     - 28 of 30 caught, 2 proved equivalent (bar 26 of 30)
   * - mutants, control logic
     - 16 of 20 caught, 1 set aside (bar 14 of 20)

``tb/run_workers1.sh`` builds the bench with ``WORKERS = 1`` and runs the
workload against the one-worker vectors: bit-exact, 17,105 cycles a frame
(limit 19,200).

Mutant survivors
----------------

On the frozen RTL (``8e4bf72``) the draw leaves six survivors, one more than
on ``bd24a81``. Mutant 108 is new, because the recursion and reversal-buffer
registers changed the text from which the draw is made. The counts below come
from ``signoff run signoff/sctcm_dec.toml --only mutants`` (build folder
``build/mutants/so_mut``) and were repeated unchanged with the bench and
coverage (``build/mutants/so_all``).

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Equivalent or set aside
     - Survivors
     - Bar
   * - all modules
     - 28 of 30
     - 2 proved equivalent
     - 18, 19
     - 26 of 30
   * - control logic
     - 16 of 20
     - 1 set aside (109)
     - 96, 99, 105, 108
     - 14 of 20

In release 1.1's run (pass 34) the command itself found mutant 108
equivalent, so the control draw caught 17 of 20, with 96, 99 and 105
surviving. The draw of all modules was unchanged.

No survivor changes an output that the bench can see, so no run was added
and the bench is unchanged. Each survivor was checked against the unmutated
RTL by a miter of the whole top level, and one of them (108) is proved
equivalent. The other five rest on the arguments in the table. Their proofs
stayed undecided, which counts as a fail, so they stay listed as weaknesses
of the bench.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Mutant
     - Why the ports cannot show it
     - Proof
   * - 18, ``icg.sv``: test enable of worker 1's clock gate inverted
     - ``scan_en`` is 0 in ``func``, so worker 1 is clocked in every cycle
       instead of only while a frame decodes. Between frames the count rests
       at 0, so every stage flag reads "no step", no window bank is accessed
       and ``half_end`` stays low. The registers without an enable take new
       values, but each is rewritten in the first cycles of the next frame,
       before the first forward load at count 5. Only power changes.
     - undecided (invariant proof, see below)
   * - 19, ``siso_worker.sv``: worker 0's ``fwd_branch_valid`` stuck at 1
     - The reversal buffer is also written outside forward steps 0 to 511.
       The writes at steps 512 to 543 go to the slot that the same cycle
       reads, and a read in the cycle of a write returns the old word. The
       writes after step 543 and before step 0 of the next half are
       rewritten by window 0 before the backward pass reads any slot.
     - undecided (invariant proof, see below)
   * - 96, ``siso_worker.sv``: worker 0's ``fwd_branch_valid`` never reset
     - After ``dec_rst_n`` the flag can hold 1 until the worker's first clock
       of the next frame, which writes one stale word to slot 0. Forward
       step 0 rewrites slot 0 before it is read.
     - undecided, its invariant proof was not run
   * - 99, ``sym_banks.sv``: symbol bank 7 enabled in every cycle
     - The write enable is unchanged, so only reads are added, in cycles in
       which no unit uses bank 7. Every symbol word that worker 1 uses is
       read from the bank in its own cycle, at the same address as without
       the mutant. The packer reads only even-parity banks, and the outer
       code takes no symbol metrics. Only power changes.
     - undecided, no invariants written
   * - 105, ``dec_seq.sv``: ``half_q`` never reset
     - After ``dec_rst_n`` the half-iteration count keeps its old value
       while no frame decodes. Every frame start loads it with 0. While idle
       the workers are gated, the bank reads and the a-priori read need a
       running frame, and the forward address is held at 0. The a-priori
       register takes bank data instead of 0, but it is rewritten with 0
       before the first reversal-buffer write at count 4.
     - undecided (invariant proof, see below)
   * - 108, ``siso_worker.sv``: worker 1, window bank 1, parity term of
       ``read_here`` stuck at 1
     - The read enable rises also in cycles in which window position bit 5
       is 1. Those cycles lie in the forward pass, where the bank of that
       parity is being written, and the write term already sets the enable,
       the write flag and the address.
     - equivalent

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

Design bugs found by the bench
------------------------------

One: a count was lost when ``dec_rst_n`` asserted between the edge that took an
event and the next edge (run ``reset_count``). The event flops of ``dec_seq``
were cleared by the decoder reset. They are now cleared by the host-side reset
only, and the run passes.

Not run yet
-----------

Gate-level simulation of the synthesized and final netlists (sign-off check
``gatesim``) and the equivalence checks wait for the routed database.
