RTL freeze
==========

The RTL is frozen at commit ``8e4bf72``. It is the RTL of pass 2, the first
layout taken to GDS and through the whole sign-off command.

At that commit:

- the bench passes all twelve runs, bit-exact with the model for one and two
  workers, at 8,913 cycles a frame (17,105 with one worker);
- coverage is 99.37% of lines and 98.58% of branches, and the mutant bars are
  met (28 of 30 and 17 of 20), with the five survivors listed in
  ``verification.rst``; both run in CI through ``make test``;
- the bench passes on the synthesized and the final netlist of pass 2 from
  four starts (sign-off check ``gatesim``), and the final netlist is proved
  equal to the synthesized one (``equiv``).

Open at the freeze: the sign-off comparison of the final netlist with the RTL
(``rtl``) reports 182 registers whose next states differ and 52 RTL registers
without a partner, while ``gatesim`` and ``equiv`` pass on the same netlists.
Its cause has not been found. The remaining timing misses of pass 2 come from
the flow's repair stages (``first-full-pass.rst``).

A later change to ``rtl/`` needs a reason from a report, a review or a failing
test, and its run record names that reason.

Change for revision B
---------------------

The change request for revision B, the metal-only revision, asks for two
changes of function. ``ID`` must read 0x5C7D_0101, because software tells
the dies apart by the metal revision in its low byte. A ``sym_sof`` on the
accepted symbol right after the one that opened the frame must no longer
count in ``SOF_ERRORS``, because the demodulator's frame synchronizer holds
``sym_sof`` for several symbols when it reacquires, and those symbols are not
framing errors.

Both changes are in the RTL under the define ``SCTCM_REV_B``, beside the
revision A code. ``rtl/ahb_regs.sv`` selects ``ID_VALUE``. In
``rtl/sym_writer.sv`` the first term of ``sof_error`` also requires
``count_q != 1`` in revision B. Only a frame start loads ``count_q`` with 1,
and the count returns to 1 only through another frame start, so ``count_q`` is
1 exactly when the previous accepted symbol opened the frame. The synthesis
script passes each name in ``SYNTH_DEFINES`` to ``read_slang``, and
``designs/sctcm_dec_b.json`` adds the define to the design and the bench.

Revision A's synthesized netlist is unchanged, and ``cmp`` finds the
``synth.v`` of the RTL before and after the change identical. Revision B's
netlist was compared with it in ABC (``cec``), with every flip-flop, clock
gate and macro cut into a free input and a compared output (25,195 points).
The two are equal once the change request's two differences are written into
revision A's netlist:

- the D pin of ``ev_sof_error_reg`` is revision A's function AND NOT
  (``sym_sof`` AND ``u_writer.count_q == 1``)
- port ``hrdata[0]`` is revision A's function OR (``u_ahb_regs.read_q`` AND
  ``u_ahb_regs.index_q == 0``)

ABC's lines, without and with the two differences written in::

    Verification failed for at least 1 outputs:  n_out_3ahrdata_5b0_5d
    Networks are equivalent.  Time =     4.20 sec

Revision B also keeps two flip-flops that revision A's synthesis removed,
``g_worker[1].u_worker.u_margin.bit_max_q[1][21]_reg`` and ``[2][21]_reg``.
Their D is tied low, so Q is 0 from the first edge of the worker's clock, and
the comparison above takes it as 0. They change no function.

.. list-table::
   :header-rows: 1

   * - Run
     - Revision A
     - Revision B
   * - Synthesis, cells
     - 41,192 (before and after)
     - 41,651
   * - Synthesis, flip-flops
     - 7,295
     - 7,297
   * - ``signoff run --only design,bench``
     - PASS, 16 of 16 bench items
     - PASS, 16 of 16 bench items
   * - Bench frame period
     - 8,913 cycles
     - 8,913 cycles

The bench runs used the testbench as it stood in the working tree, which
checks ``ID`` and the ``SOF_ERRORS`` counts of the revision that it is built
for. Gate-level simulation, coverage, mutants, ``equiv`` and ``rtl`` were not
run on revision B, and no layout of it was built.
