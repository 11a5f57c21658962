=========================
SCTCM decoder integration
=========================

``sctcm_dec`` is delivered as a hard block for the modem chip, in three
revisions with the same footprint, pins, grid and clock tree cells. The base
revision is timed at 8.8 ns. The ECO revision is timed at 8.5 ns for the
higher symbol-rate mode, and it differs from the base only in the resized,
added or moved cells of the timing ECO. Revision B is a metal-only change of
the ECO revision, timed at 8.5 ns: ``ID`` reads 0x5C7D_0101 and a repeated
``sym_sof`` no longer counts as a framing error (interface, Revisions). It
has the ECO revision's cells in the same places, so its base-layer masks are
the ECO revision's. Use the views of the revision that the chip is built
with, and do not mix them.

Views
=====

``make views`` builds the views of the base revision in ``build/views``, and
it rebuilds whatever stage of the flow is out of date. ``make eco-views``
builds the same set for the ECO revision in ``build/eco_views``, and ``make
meco-views`` for revision B in ``build/meco_views``. Every file name begins
with ``sctcm_dec``.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - View
     - File
     - Content
   * - GDS
     - ``sctcm_dec.gds``
     - layout with the standard cells and SRAM macros included, top cell
       ``sctcm_dec``, pin labels on the pin layers
   * - LEF
     - ``sctcm_dec.lef``
     - abstract with signal pins on the die edges, the VDD and VSS
       TopMetal1 straps as supply pins, and obstructions on Metal1 to Metal5
       and TopMetal1
   * - Liberty
     - ``sctcm_dec_slow.lib``, ``sctcm_dec_typical.lib``,
       ``sctcm_dec_fast.lib``
     - timing model of the functional mode at slow (1.08 V, 125 C), typical
       (1.20 V, 25 C) and fast (1.32 V, -40 C)
   * - Netlist
     - ``sctcm_dec.v``
     - flat Verilog netlist with scan stitched and the SRAMs as instances,
       without fill cells, for simulation and equivalence
   * - Netlist with physical cells
     - ``sctcm_dec_physical.v``
     - the same netlist with the fill cells, for LVS at the chip level
   * - SPEF
     - ``sctcm_dec_slow.spef``, ``sctcm_dec_typical.spef``,
       ``sctcm_dec_fast.spef``
     - parasitics extracted once with the kit's rules, with the capacitance
       unit scaled to 1.12 pF at slow, 1.0 pF at typical and 0.88 pF at fast
   * - SDC
     - ``sctcm_dec_func.sdc``, ``sctcm_dec_shift.sdc``
     - each mode's constraints as the timer read them on the routed block.
       The sources are ``constraints/func.sdc`` and ``constraints/shift.sdc``,
       with the ``dec_clk`` period taken from ``DEC_CLK_PERIOD`` (8.8 or 8.5)

The kit's extraction rules hold one nominal corner, so the slow and fast
SPEF differ from the typical one only in their capacitance unit. Your
extraction tool must honour the ``*C_UNIT`` line.

Before you take a set, read it back with::

    VIEWS_DIR=build/views openroad -exit -no_init -no_splash -threads 2 checks/views_readback.tcl

The script links the LEF and each Liberty as a macro under a small top level,
places it, and checks every pin edge, the obstructions, the clock pins, the
port arcs and ``report_checks`` at each corner. It then compares the GDS top
cell and pin labels with the LEF, and the SPEF, netlist and SDC headers with
the flow. It exits 1 on any missing view or mismatch. Give ``DEC_CLK_PERIOD=8.5``
when you read the ECO revision's set.

Footprint and pins
==================

The die is a 1.5:1 rectangle derived from the synthesized cell area,
2,177.28 x 1,451.52 um in release 2.0. The LEF gives the
exact size and pin positions. Signals use Metal1 to Metal5 only, and
TopMetal2 over the block belongs to the chip. Every signal pin is 0.20 um
wide and 0.72 um deep on the die edge.

The table below is read from the floorplan database of pass 42, which built
release 2.0's base again with the same figures, and whose pins the later
stages keep. Positions are in um from the lower-left corner of the
block, along the edge.

.. list-table:: Pin map
   :header-rows: 1
   :widths: 14 40 10 16 20

   * - Edge
     - Pins
     - Layer
     - Position (um)
     - Faces
   * - West
     - ``sym_valid``, ``sym_ready``, ``sym_sof``, ``sym_data[47:0]``
     - Metal3
     - y 704.8 to 746.8
     - demodulator
   * - East
     - ``out_valid``, ``out_ready``, ``out_eof``, ``out_data[31:0]``
     - Metal3
     - y 711.5 to 740.0
     - deframer
   * - North
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hready``, ``hwdata[31:0]``,
       ``hrdata[31:0]``
     - Metal2
     - x 1,343.0 to 2,159.0
     - AHB fabric
   * - North
     - ``hprot[3:0]``, ``hburst[2:0]``, ``hreadyout``, ``hresp``
     - Metal2
     - x 2,155.2 to 2,166.7
     - AHB fabric
   * - South
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - Metal2
     - x 1,343.0 to 1,359.4
     - test controller
   * - South-west corner
     - ``dec_clk`` (x 14.88), ``dec_rst_n`` (x 19.68), on the south edge
     - Metal2
     - x 14.9 to 19.7
     - chip clock pad

The block reads no bit of ``hprot`` and ``hburst``, and it drives
``hreadyout`` at 1 and ``hresp`` at 0, so the timing models carry no arc for
these pins. In the functional mode ``scan_en`` and ``scan_mode`` are held at
0 and carry no arc either.

Port timing
===========

The budgets below are those of ``constraints/func.sdc``. Each counts from
the mean arrival of the port's clock at the port registers. An input budget
is the latest time after that edge at which the signal settles, and an output
budget is the time before the next edge at which the outside needs the
signal. Each budget assumes a driver like ``sg13g2_buf_4`` and a load of
10 fF at the pin. The handshakes and the register map are in the interface
specification.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
     - Minimum (ns)
   * - ``sym_valid``, ``sym_sof``, ``sym_data``, ``out_ready``
     - ``dec_clk``
     - 3.4
     -
     - 0.0
   * - ``sym_ready``, ``out_valid``, ``out_eof``, ``out_data``
     - ``dec_clk``
     -
     - 3.8
     - 0.0
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hburst``, ``hprot``, ``hready``, ``hwdata``
     - ``hclk``
     - 9.0
     -
     - 0.0
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - ``hclk``
     -
     - 10.0
     - 0.0
   * - ``scan_in[7:1]``, ``scan_out[7:1]`` in ``func``
     - ``dec_clk``
     - a quarter of the period
     - a quarter of the period
     - 0.0
   * - ``scan_in[0]``, ``scan_out[0]`` in ``func``
     - ``hclk``
     - 5.0
     - 5.0
     - 0.0

``hclk`` runs at 20 ns. ``dec_clk`` runs at 8.8 ns in the base revision and
8.5 ns in the ECO revision, and the symbol and decoded budgets are the same
in both. ``dec_rst_n`` is asynchronous and has no budget.

Clock
=====

The ``dec_clk`` pin sits at the south-west corner, beside the chip's clock
pad. Inside the block a designed trunk carries the clock to a root at the die
centre, and from there to every sink. The specification limits the insertion
delay from the pin to any sink to 3.0 ns and the skew to 0.6 ns at the slow
corner, over the flip-flop and SRAM clock pins. The planned insertion is
about 2.2 ns at the slow corner (estimate).

The demodulator and the deframer share the pad, so you must balance their
own trees against the block's insertion at each corner, or the ``sym_`` and
``out_`` budgets will not hold. The three revisions share the tree's cells
and connections, but not all of its wires: the timing ECO routes every clock
net again and revision B the 14 trunk nets, so each revision has its own
insertion. Take the figures of the revision that the chip is built with from
the table below, which gives the shortest to the longest insertion of each
revision. They come from
``checks/clock_tree.tcl`` on the final database of each revision
(``CLOCK_DB=build/flow/final.odb``, ``build/eco/final.odb`` for the ECO and
``build/meco/final.odb`` for revision B, ``MODE=func``, one run for each
``CORNER``) in pass 40, the run of release 2.0 (run record Release 2.0,
section Project checks). That run measured every corner, and its record keeps
the insertion at the slow corner only. The base's typical and fast figures
come from pass 42, which built release 2.0's base again with pass 40's
figures at the slow corner (run record Passes 42 and 43).

.. list-table:: dec_clk insertion delay (ns), functional mode, release 2.0
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Base, 8.8 ns
     - ECO, 8.5 ns
     - Revision B, 8.5 ns
   * - slow
     - 2.112 to 2.438
     - 2.111 to 2.434
     - 2.116 to 2.434
   * - typical
     - 1.397 to 1.658
     - not recorded
     - not recorded
   * - fast
     - 0.993 to 1.216
     - not recorded
     - not recorded

Each Liberty view also carries the insertion to the port registers as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``dec_clk`` and
``hclk``, and ``checks/views_readback.tcl`` prints them. These arcs cover
only the registers that the timing model keeps, so use the table for
balancing.

``hclk`` enters on the north edge and has a small local tree. It is
asynchronous to ``dec_clk``, and every crossing between them is inside the
block.

Power
=====

The supply pins are VDD and VSS, as vertical TopMetal1 straps 4.0 um wide at
a pitch of 75.6 um for each net over the full height of the block, 29 for
VDD and 28 for VSS, with the two nets 37.8 um apart. Each SRAM's VDDARRAY is
joined to VDD inside the block.

You must feed the straps from horizontal TopMetal2 straps of both nets at a
pitch of at most 100 um over the whole block, with vias at every crossing.
The block's drop analysis assumes exactly this feed. It places one feed point
where each TopMetal1 strap meets a TopMetal2 strap, on 14 rows at 100 um
pitch centred on the 1,451.52 um height of the block (y 75.76 um to
1,375.76 um), which gives 406 feed points on VDD and 392 on VSS
(``flow/power_sources.tcl``, written to ``signoff/sctcm_dec.power.toml``). A
wider pitch or fewer crossings makes the drop inside the block larger than
the figures below.

The specification limits the static drop to 3% of the supply on each rail.
The block takes all of its measured drop from these feed points, and the
drop from the chip's pads to the TopMetal2 straps adds to it. Your grid
must keep the sum within the chip's own rail budget.

.. list-table:: Static drop and power on the workload, release 2.0
   :header-rows: 1
   :widths: 31 9 20 20 20

   * - Figure
     - Limit
     - Base, 8.8 ns
     - ECO, 8.5 ns
     - Revision B, 8.5 ns
   * - Static drop, VDD
     - 3%
     - 0.08%
     - 0.08%
     - 0.08%
   * - Static drop, VSS
     - 3%
     - 0.57%
     - 0.59%
     - 0.59%
   * - Power on the workload, typical corner
     - none
     - 110.5 mW
     - 114.4 mW
     - 114.4 mW

These figures come from ``signoff run`` with ``signoff/sctcm_dec.toml``,
``signoff/sctcm_dec_eco.toml`` and ``signoff/sctcm_dec_meco.toml`` on the
final databases of pass 40, the run of release 2.0 (run record Release 2.0,
section Sign-off in the run), with the activity of the testbench's sustained
workload run.

Resets
======

``dec_rst_n`` is asynchronous and has a reset synchronizer inside the block,
so you can assert and release it at any time. ``hresetn`` has none. The AHB
fabric must release it in step with ``hclk``, within the 9 ns input budget,
because the block times it as an ``hclk`` input with recovery and removal
checks.

Each reset may be asserted alone. The minimum lengths are those of the
interface specification (Resets).

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - ``dec_clk``
     - ``hclk``
   * - ``dec_rst_n``
     - 2 cycles (low across at least 2 edges)
     - none, ``hclk`` may be stopped
   * - ``hresetn``
     - at least 4 edges inside the reset, with ``dec_clk`` running
     - 2 cycles

At the specified periods, 2 ``hclk`` cycles (40 ns) always hold 4
``dec_clk`` edges. After ``dec_rst_n`` is released, ``sym_ready`` rises at
the third ``dec_clk`` edge. After ``hresetn`` is released, a transfer is
taken from the first ``hclk`` edge.

A decoder reset loses every frame that is in the block and cuts short a frame
that is being sent. The deframer must take a frame as the last 64 beats up to
and including a beat with ``out_eof``. It discards only the beats left over
from a frame cut short by reset, so that the first good frame after a reset
is kept.

Scan
====

Every flip-flop is a scan flip-flop, on eight chains from ``scan_in[c]`` to
``scan_out[c]``. Chain 0 is clocked by ``hclk`` and chains 1 to 7 by
``dec_clk``. In shift, drive ``scan_mode`` and ``scan_en`` high, hold
``dec_rst_n`` and ``hresetn`` high, and run both clocks at 40 ns from their
pins. The chain lengths and the clock of each chain are in the scan report of
the build. In functional operation ``scan_mode`` and ``scan_en`` must be 0,
because ``scan_mode`` bypasses the reset synchronizers.

Sign-off status
===============

The table gives what each revision has signed off so far, with the pass that
gave each figure. The README gives the latest state. Do not take a revision's views
for tape-out while any of its lines is open.

.. list-table:: Sign-off by revision
   :header-rows: 1
   :widths: 28 24 24 24

   * - Check
     - Base, 8.8 ns
     - ECO, 8.5 ns
     - Revision B, 8.5 ns
   * - ``signoff run`` result
     - signed off: pass 40 (release 2.0), SIGNOFF PASS in the run and with
       ``--release``
     - signed off: pass 40, SIGNOFF PASS in the run and with ``--release``
     - signed off: pass 40, SIGNOFF PASS in the run and with ``--release``
   * - Setup and hold, every mode and corner
     - passes: setup +0.455 ns, hold +0.048 ns; at 8.5 ns the same database
       has +0.155 ns (flow's extraction)
     - passes: setup +0.292 ns, hold +0.048 ns
     - passes: setup +0.292 ns, hold +0.044 ns
   * - Slew, capacitance and fanout
     - passes
     - passes
     - passes
   * - Antennas
     - clean
     - clean
     - clean
   * - DRC and LVS
     - clean
     - clean
     - clean
   * - Static drop
     - 0.08% VDD, 0.57% VSS (110.5 mW)
     - 0.08% VDD, 0.59% VSS at 8.5 ns (114.4 mW)
     - 0.08% VDD, 0.59% VSS at 8.5 ns (114.4 mW)
   * - Equivalence with the frozen RTL
     - ``equiv`` and ``rtl`` pass
     - ``equiv`` against the base netlist and ``rtl`` pass
     - ``equiv`` against revision B's netlist and ``rtl`` against revision B's RTL pass
   * - Clock insertion and skew (``checks/clock_tree.tcl``)
     - passes: skew 0.326 ns at slow (insertion 2.112 to 2.438 ns)
     - passes: skew 0.322 ns at slow (insertion 2.111 to 2.434 ns)
     - passes: skew 0.319 ns at slow (insertion 2.116 to 2.434 ns)
   * - ECO budget of 3% of instances
     - not applicable
     - 0.02% (9 cells), ``checks/eco_budget.tcl`` passes
     - no cell added, removed, moved or resized (``frozen``), 48 nets routed
       again, 9 masks (Metal1 to Metal5, Via1 to Via4)
   * - View read-back (``checks/views_readback.tcl``)
     - passes on pass 40 (201 pins on their edges, three Liberty corners each
       written in a session of its own)
     - passes on pass 40 (``make eco-views``)
     - passes on pass 40 (``make meco-views``)

All three columns are those of release 2.0, whose base carries the spare
cells (``runs/release-2.0.rst``). Take the views for tape-out from that
release.
