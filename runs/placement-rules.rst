Placement rules in the split arrangement
========================================

``flow/gpl.tcl`` places three kinds of register by script before global
placement: the SRAM capture flops at the data outputs that they capture, the
registers that drive only an SRAM input at that input, and the registers on
the ports at their pins. The split arrangement made the older rules for
hand-off, start and extrinsic registers moot (``arrangements.rst``). Three
trials checked whether the capture and port rules are still needed.

Each trial took pass 35's power-grid database (``bcdfc63``, the same netlist
and floorplan as release 1.2) through global placement, placement, clock tree
and global route with the flow's thread counts, with one rule or both taken
out of ``flow/gpl.tcl``. The launch-register rule stayed in every trial,
because pass 34 showed its need. Port and read paths were timed on the
global-route parasitics after repair, at the slow corner and 8.8 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass 35 (both rules)
     - tport (no port rule)
     - tcap (no capture rule)
     - tboth (neither)
   * - Setup, global route, before repair
     - -2.512 ns
     - -0.323 ns
     - -1.764 ns
     - -1.025 ns
   * - Setup, global route, after repair
     - +0.261 ns
     - +0.508 ns
     - +0.502 ns
     - +0.307 ns
   * - Worst SRAM read path
     - +1.354 ns
     - +1.405 ns
     - +1.299 ns
     - +1.352 ns
   * - ``sym_`` input to register
     - +0.593 ns
     - +0.965 ns
     - +0.582 ns
     - +0.828 ns
   * - Register to ``out_`` output
     - +4.022 ns
     - +2.001 ns
     - +3.522 ns
     - +2.425 ns
   * - ``out_data`` registers from their pins, mean and largest
     - 88 and 146 um
     - 1,172 and 1,674 um
     - not measured
     - not measured
   * - Clock arrival at the 126 ``dec_clk`` port registers
     - 2.167 to 2.377 ns
     - 2.278 to 2.454 ns
     - 2.196 to 2.440 ns
     - 2.204 to 2.347 ns

The setup after repair moves by 0.25 ns between these trials with no pattern
that follows the rules, so it is read as the placement's scatter, not as a
cost of either rule. No path fails without them at 8.8 ns.

Without the capture rule the placer keeps the capture flops near their
macros on its own, and the worst read path loses only 0.055 ns. The rule
stays, because the plan places every capture flop at its macro's pins. In pass 2, before the rule, window
bank outputs drove up to 210 fF against their 64 fF limit.

Without the port rule the ``out_data`` registers are placed up to 1,674 um
from their pins on the east edge, and the output paths keep only 2.0 ns of
slack in place of 4.0 ns. The rule stays, so that the decoded outputs leave
the block from registers beside their pins.

Neither rule was changed, so the flow's placement is the same as in pass 35.
The trials were run to global route only. The port and read paths were read
with OpenSTA on each trial's global-route database, outside make.
