Netlist-to-RTL comparison
=========================

The ``rtl`` check of pass 2 reported 182 of 7,623 registers with next states
that differ from the RTL, and 52 RTL registers without a partner, while
``equiv`` and ``gatesim`` passed on the same netlists. The cause is in the
names that synthesis gives the flip-flops of a few register arrays. The RTL
and its casts are read alike by every tool. The check pairs registers by name
before it pairs them by behaviour, and these names pair the wrong elements.

Run of the check
----------------

``signoff run signoff/sctcm_dec.toml --only rtl -j 4 --out build/rtl_compare/so_rtl``
on ``build/flow/final.odb`` repeats the figures of the recorded run
(``build/signoff_pass2``), with the same ``points.txt``::

    OPEN  rtl          5 of 6 items passed, 118 s
            fail registers: 182 of 7623 registers' next states differ from the RTL: g_worker[0].u_worker.bwd_branch[113], ...
            note: 52 registers of the RTL have no partner: g_worker[0].u_worker.u_margin.bit_max_q[2][20], ...
            note: 80 registers of the final netlist have no partner: g_worker[0].u_worker.u_bwd_bm.group_q[0][10]_reg, ...

The 182 are 78 points that differ and 104 that are unmatched (they differ
only through registers that have no partner). Both workers show the same
points.

.. list-table::
   :header-rows: 1

   * - Verdict
     - Registers (both workers)
     - Bits
   * - differs
     - ``u_bwd_bm.group_q[1][0..4]``
     - 10
   * - differs
     - ``u_margin.group_apriori_q[1][0..4]``
     - 10
   * - differs
     - ``u_margin.group_best_q[1][0..10]``
     - 22
   * - differs
     - ``bwd_branch`` (bits 14 to 17, 58, 68 to 71, 95 to 98, 113 to 116, 139)
     - 36
   * - unmatched
     - ``bwd_branch`` (bits 10 to 13, 54 to 57, 64 to 67, 91 to 94, 109 to 112, 135 to 138)
     - 48
   * - unmatched
     - ``u_margin.bit_max_q[0][0..10]``
     - 22
   * - unmatched
     - ``extrinsic[5..14]`` and ``extrinsic[20..29]`` of the top
     - 20
   * - unmatched
     - ``decisions[0]``, ``[1]``, ``[32]``, ``[33]`` of the top
     - 4
   * - unmatched
     - ``u_ilv.reverse_addr_q[0..9]``
     - 10

Cause
-----

``synth -run :fine`` runs ``memory -nomap``. Its ``memory_share`` and
``opt_mem_widen`` steps merge each unpacked register array that is written in
one clocked loop into fewer, wider words. The synthesis log of
``build/rtl_compare/flow_base`` has eight such lines for each worker, among them::

    Widening base width of memory g_worker[0].u_worker.u_bwd_bm.group_q in module sctcm_dec by factor 4.

``group_q [8]`` of 7 bits becomes two words of 28 bits, ``group_apriori_q``
and ``group_best_q`` likewise, and ``bit_max_q [3][2]`` one word that holds all
66 bits. ``memory_map`` then names the flops after the wide word and the bit
inside it. The RTL as the check reads it keeps one word for each index of the
first dimension (``group_q[1]`` is 7 bits, ``bit_max_q[1]`` is 22 bits). The
same name therefore stands for another element on each side:

.. list-table::
   :header-rows: 1

   * - Name
     - In the RTL
     - In the netlist
   * - ``u_bwd_bm.group_q[1][0..4]``
     - group 1, ``apriori[4:0]``
     - group 4, ``apriori[14:10]``
   * - ``u_bwd_bm.group_q[0][7..11]``
     - no such register
     - group 1, ``apriori[4:0]``
   * - ``u_margin.group_best_q[1][0..10]``
     - group 1
     - group 4
   * - ``u_margin.bit_max_q[1][11..20]``
     - element [1][1], bits 0 to 9
     - no such register (``bit_max_q[0][33..42]`` holds it)

Paired by these names, ``group_q[1]`` and its neighbours differ, and every
register that reads them (``bwd_branch`` and the marginalization stages after
``group_best_q``) differs with them. The registers whose names exist on one
side only stay without a partner when the search by behaviour cannot place
them next to the mispaired ones. ``equiv`` passes because the synthesized and
the final netlist carry the same names, and ``gatesim`` does not use names.

The smallest case is the ``group_q`` loop of ``siso_bm`` alone in a module
(``build/rtl_compare/min/group_sum.sv``), put through the steps of
``flow/synth.tcl`` (``build/rtl_compare/min/names.ys``). The netlist it writes
holds::

    \group_q[0][7]  <= apriori[0];
    \group_q[1][0]  <= apriori[10];

The casts are not the cause. ``build/rtl_compare/min/sign_cast.sv`` holds
``7'(signed'(field))``, ``8'(signed'(field) <<< 1)`` and ``6'(prior <<< 1)``
of the RTL. Icarus, Verilator, Yosys ``read_slang`` and Yosys ``read_verilog``
give the same table for all 32 values (field 8 gives 8, 16 and 16, field 16
gives -16, -32 and -32). This is the reading of IEEE 1800-2017: a size cast
returns what an n-bit variable would hold after assignment, with the
signedness of its operand (6.24.1), so the operand is sign-extended (11.8.2),
and the left operand of a shift is context-determined (11.6.1), so it is
widened before it is shifted. No RTL patch is needed.

Fix
---

``build/rtl_compare/synth.patch`` maps the register arrays word by word before
``synth`` (``proc``, ``memory_collect`` and ``memory_map``, as the check's RTL
reader does), so that ``memory_share`` finds nothing to widen.
``build/rtl_compare/synth_names.tcl`` is the patched script with the paths of the
scratch folder. The unpatched script run the same way
(``build/rtl_compare/flow_base``) writes a ``synth.v`` identical to
``build/flow/synth.v``. Each netlist was compared as the final netlist, from
an unplaced database (``build/rtl_compare/netlist_db.tcl``)::

    FAIL  rtl          5 of 6 items passed, 106 s          (build/rtl_compare/so_base)
    PASS  rtl          7 of 7 items passed, 218 s          (build/rtl_compare/so_names)
            note: not a full proof: 20 of 26567 compare points rest on 20000 random cycles (g_worker[0].u_worker.bwd_branch[7]_reg, ...)

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass 2 layout (``so_rtl``)
     - Flow synthesis (``so_base``)
     - Arrays mapped first (``so_names``)
   * - Registers that differ from the RTL
     - 182 of 7,623
     - 182 of 7,623
     - 0 (7,818 of 7,838 proved)
   * - RTL registers without a partner
     - 52
     - 52
     - 0
   * - Netlist registers without a partner
     - 80
     - 80
     - 0
   * - Points on random cycles
     - none run
     - none run
     - 20, 0 differences in 64 runs of 20,000 cycles
   * - ``equiv``
     - pass (``so_rec``)
     - pass
     - pass
   * - ``gatesim``
     - pass (``so_rec``)
     - not run
     - pass, 24 of 24 (``so_names_gatesim``), workload ``FIGURE frame_cycles 8913``
   * - Cells after synthesis
     - 40,345
     - 40,345
     - 41,192
   * - Flops
     - 7,298
     - 7,298
     - 7,295

The 20 points left to random cycles are bit 7 of ``parallel_max_q``,
``fwd_branch`` and ``bwd_branch``, which the proof leaves undecided on every
netlist. They differ in none of the runs.

The 52 registers without a partner
----------------------------------

.. list-table::
   :header-rows: 1

   * - RTL registers
     - Bits
     - What synthesis made of them
   * - ``u_margin.bit_max_q[1][11..20]`` and ``[2][11..20]`` of each worker
     - 40
     - renamed into the merged word, as ``bit_max_q[0][33..42]`` and
       ``bit_max_q[0][55..64]``, which are 40 of the 80 netlist registers
       without a partner
   * - ``u_ilv.hold_step_q[0..4]``, ``[6]`` and ``u_ilv.reverse_qpp_q[0..4]``, ``[6]``
     - 12
     - removed as constant 1, since the interleaver step starts at 95 and
       rises by 128, so bits 6 to 0 never change

The other 40 netlist registers without a partner are the elements that moved
into the merged words (``group_q[0][7..10]``, ``group_apriori_q[0][8..12]``
and ``group_best_q[0][11..21]`` of each worker). The interleaver registers
have no reset, so in the RTL they hold their start value until the first load,
and the netlist holds the constant from the start. Once the names pair the
arrays correctly, the check no longer reports these bits, and
``reverse_addr_q``, which reads them, is proved (``so_names``).

What was not checked
--------------------

The patched script has not been run through the layout, so the routed database
of pass 2 is still not shown to match the RTL. ``equiv`` between the two
synthesized netlists fails in the same way (186 registers, ``so_cross``),
because their names differ. The check passes only on a new pass from the
patched synthesis. The RTL is unchanged, so the bench was not run again on
it. The patched synthesis has 847 more cells (2.1%), which was not looked
into.
