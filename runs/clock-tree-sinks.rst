Clock-tree sinks
================

The clock-tree check (``checks/clock_tree.tcl``) took the clock pins of the
three integrated clock gates as sinks. A gate sits about 0.64 ns from the
``dec_clk`` pin at the slow corner, so it set the earliest arrival and the
skew came out as the spread from a tree node to the latest flip-flop. The skew
limit of the plan (Clocks) applies to the sinks, which are flip-flop and SRAM
clock pins. The check now judges insertion and skew over those pins alone and
lists each gate's arrival as information.

The check also cached its extraction as ``final.spef`` by file name. Every pass
writes a ``final.odb``, so a newer SPEF from another pass would have been read
for an older database. The SPEF is now named after the whole database path.
``CLOCK_WORK`` can move the work files out of ``build/checks/clock_tree/``.

Lines from the check on pass 2 (``build/pass2/final.odb``), slow corner, ``func``::

   clock_tree: dec_clk sinks 7160 (flip-flops 7144, SRAM clock pins 16)
   clock_tree: dec_clk insertion min 2.187 mean 2.522 max 3.188 ns, skew 1.001 ns
   clock_tree:   clock gates         3  insertion 0.633 to 0.651 ns  (tree nodes, not judged)
   clock_tree: insertion 3.188 ns is over 3.0 ns
   clock_tree: skew 1.001 ns is over 0.6 ns
   clock_tree: FAIL

.. list-table:: ``dec_clk`` at the slow corner, ``func`` mode
   :header-rows: 1

   * - Database
     - Skew, gates counted as sinks
     - Skew over flip-flops and SRAMs
     - Insertion (max)
     - Verdict
   * - pass 2, ``build/pass2/final.odb``
     - 2.555 ns
     - 1.001 ns
     - 3.188 ns
     - FAIL
   * - pass 3, ``build/backend/pass3/final.odb``
     - 2.217 ns (from the gate arrival 0.639 ns)
     - 0.650 ns
     - 2.856 ns
     - FAIL

Pass 3 at every corner and mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mode
     - Insertion min to max (ns)
     - Skew (ns)
     - Verdict
   * - slow
     - func, shift
     - 2.206 to 2.856
     - 0.650
     - FAIL (skew)
   * - typical
     - func, shift
     - 1.506 to 2.017
     - 0.511
     - PASS
   * - fast
     - func, shift
     - 1.088 to 1.525
     - 0.438
     - PASS

On pass 3 the SRAM clock pins arrive at 2.403 to 2.834 ns and the flip-flops at
2.206 to 2.856 ns. The earliest sink is a marginalization register of worker 0
(``u_margin.group_best_q[1][42]_reg``) and the latest a window-bank read
register of worker 1 (``g_win_bank[1].u_sram.rdata[26]_reg``). The SRAM gate
list is unchanged: window banks behind their own worker's gate, symbol and
extrinsic banks ungated. Neither SDC sets a clock-path slew limit, so no slew
was checked.

Not checked: the gate-as-sink figure for pass 3 is derived from the listed
gate arrival, not from a run of the old script. Shift and func give the same
figures because the tree is timed with the same clocks at this point.
