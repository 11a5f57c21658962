SRAM read margin (design review R10)
====================================

Measured on pass 3 at the slow corner (1.08 V, 125 C) with the sign-off
parasitics (``build/backend/so_pass3/parasitics/slow_1p08V_125C.spef``), the
routed database ``build/backend/so_pass3/layout/final.odb``,
``constraints/func.sdc`` with propagated clocks and the kit's Liberty views.
The session repeats the sign-off timing inputs and adds ``report_checks
-through`` the ``A_DOUT`` pins of each macro kind. Its WNS (-5.33 ns) and its
worst extrinsic read slack (0.619 ns) equal those of the sign-off run
(``so_pass3/timing/func/slow_1p08V_125C``). The 8.5 ns figures re-time the
same routed database with ``DEC_CLK_PERIOD=8.5``, without any ECO.

.. list-table:: Worst read path of each SRAM kind
   :header-rows: 1

   * - Figure (ns)
     - 512x16 two-port (extrinsic)
     - 256x48 (symbol)
     - 64x64 (window)
   * - Worst path
     - ``g_ext_bank[0]`` ``A_DOUT[8]`` to ``u_ilv.bank_rdata[23]_reg``
     - ``g_sym_bank[2]`` ``A_DOUT[42]`` to ``u_sym.bank_rdata[282]_reg``
     - worker 1 ``g_win_bank[0]`` ``A_DOUT[24]`` to ``rdata[24]_reg``
   * - Clock to output, Liberty at slow
     - 6.408
     - 5.352
     - 5.298
   * - Clock to output with the 5% late derate
     - 6.728
     - 5.620
     - 5.563
   * - Macro pin to capture D (wire and repair buffers)
     - 0.828
     - 0.902
     - 0.799
   * - Launch clock at the macro minus capture clock at the flop
     - +0.069
     - +0.276
     - +0.660
   * - Clock reconvergence pessimism removed
     - 0.080
     - 0.189
     - 0.107
   * - Capture setup (``sg13g2_sdfrbpq_1``)
     - 0.385
     - 0.351
     - 0.340
   * - Setup uncertainty
     - 0.250
     - 0.250
     - 0.250
   * - Slack at 8.8 ns
     - 0.619
     - 1.590
     - 1.294
   * - Slack at 8.5 ns
     - 0.319
     - 1.290
     - 0.994
   * - Read endpoints, none failing at 8.5 ns
     - 30
     - 384
     - 108

The plan's margin of 1.1 ns at 8.5 ns for the two-port read counted the macro,
the derate, the uncertainty and a 0.35 ns setup. The routed read is 0.32 ns,
because the capture flip-flop needs 0.385 ns of setup, the path from the macro
pin to the flip-flop takes 0.83 ns through three repair buffers, and the launch
clock at the macro is 0.07 ns later than at the flip-flop. Every read of the
extrinsic banks (30 endpoints, bank 0 worst 0.619 ns, bank 1 worst 0.784 ns at
8.8 ns) still meets 8.5 ns on this database.

In pass 3 the capture flip-flops stood hundreds of microns from their macros.
From pass 4 on, the placement puts every capture flip-flop beside its data
output before global placement, which removes the repair buffers on these
paths. The read margins of pass 4 have not been measured yet.

Pass 15
-------

With the capture flops placed at the macro pins, routed pass 15 has far more
margin on every read. The session reads the final database with the sign-off
run's parasitics (``build/so_15r/parasitics``) and reports the worst path
through each kind's data outputs at the slow corner. On the two-port macros
port A reads and port B writes, so only port A's data outputs carry paths.

.. list-table:: Worst read path of each SRAM kind, pass 15
   :header-rows: 1

   * - Figure (ns)
     - 512x16 two-port (extrinsic)
     - 256x48 (symbol)
     - 64x64 (window)
   * - Worst capture register
     - ``u_ilv.bank_rdata[1]_reg``
     - ``u_sym.bank_rdata[332]_reg``
     - worker 0 ``g_win_bank[1]`` ``rdata[16]_reg``
   * - Slack at 8.8 ns
     - 1.593
     - 2.299
     - 2.681
   * - Slack at 8.5 ns (same database, period 0.3 ns shorter)
     - 1.293
     - 1.999
     - 2.381
