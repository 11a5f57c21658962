=============
Design review
=============

The plan was reviewed before any design work against the requirements alone.
Each fault below was shown with a concrete failing case, and the plan and the
specification carry its fix. Rows R1 to R12 come from the first review, and
rows S1 to S3 from a second review of the revised plan. Rows F1 to F5 come
from a review of the split macro arrangement of release 1.1, against the
requirements and the floorplan sections of the plan alone. Rows P1 to P9
come from a review of the spare cells and the metal-only ECO, against the
plan's sections on both and their scripts, before the first full run with
spares. Work that later changes the architecture is reviewed in the same way
and added here.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a 32-entry stack in place of the reversal buffer, the backward
       unit pops step 31 of window 0 in the cycle in which the forward unit
       pushes step 0 of window 1. From then on it pops window 1's entries,
       so 31 of 32 steps of every window use the wrong a-priori word and
       write to the wrong group.
     - serious
     - A 32-entry reversal buffer whose slot address counts up in even
       windows and down in odd ones, so each slot is read in the cycle in
       which it is rewritten.
     - bench run ``workload``, every decision of five frames against the
       model
   * - R2
     - The same frame sent twice back to back decodes differently the second
       time, because its first half-iterations start from the boundary
       values that the previous frame saved.
     - serious
     - In the first inner and first outer half-iteration of every frame,
       every stored beta and both values passed between workers read as
       equal metrics.
     - bench run ``repeat``, one frame twice back to back and again after a
       noisy frame, each against the model's decode of that frame alone
   * - R3
     - With a two-stage release synchronizer on ``hresetn``, NONSEQ writes
       at the first two ``hclk`` edges after release are dropped while
       ``hreadyout`` is high with OKAY.
     - serious
     - The AHB-facing registers take ``hresetn`` directly, and it is timed
       as an ``hclk`` input with recovery and removal checks.
     - bench run ``startup``, a write and a read in the first ``hclk`` cycle
       after ``hresetn``, and a frame offered from the first ``dec_clk``
       cycle after ``dec_rst_n``
   * - R4
     - A reset of one domain breaks the crossings. ``hresetn`` in the
       capture window tears the configuration image. ``dec_rst_n`` alone
       leaves the decoder with defaults while ``CTRL`` reads the written
       value. Back-to-back writes waiting for an acknowledge stall the bus
       while ``dec_rst_n`` is held. A Gray counter cleared from 5 changes
       three bits, and ``hclk`` reads 6.
     - serious
     - A handshake that runs all the time and carries the whole image in
       every round, held registers without asynchronous reset that change
       only while the request is low, the image applied at a frame start, and
       counters in ``hclk`` advanced by events from ``dec_clk``.
     - bench runs ``reset_config`` and ``reset_count``, each reset alone in
       every cycle of a configuration round and of a count event from a
       random start state, and back-to-back writes with no wait state while
       ``dec_rst_n`` is held
   * - R5
     - With one worker, symbol 600 maps to word 312 of a 256-word bank, the
       boundary store holds 16 of 32 windows, and only 1,024 of 2,048
       decisions are written.
     - serious
     - Memory maps by index bits, and a boundary store of ``32 / WORKERS``
       windows for each worker.
     - ``tb/run_workers1.sh``, the workload with ``WORKERS = 1`` against the
       model and a frame period of at most 19,200 cycles
   * - R6
     - With the window pairs in the edge bands, 1,977 um of SRAM across a
       2,179 um core leave 202 um of gaps, and the 460 nets that cross
       worker 0's band need about 90% of the usable Metal2 and Metal4
       tracks. The first floorplan built with the window pairs in the middle
       band, flush with the east edge, still overflowed at global route
       (flow run 4: 712), and many routes were 2 to 10 times their half
       perimeter.
     - serious
     - The window pairs move to the middle band, 120 um off the east edge,
       and the extrinsic pair moves west to keep a 120 um corridor between
       them. The west channel and the slot in each symbol row are 120 um,
       halos are set by bank kind, each alpha channel is blocked beyond its
       last wired pin, and the AHB block takes the north-east corner.
     - global route of flow run 5 without overflow and with a longest
       memory bus of 1,058 um (2,758 um in run 4), recorded with the
       congestion maps and memory-bus lengths of both runs in ``runs/``
   * - R7
     - Decisions were written after the fifteenth half-iteration, when none
       exist, and the packer started only when another frame started
       decoding, so a single frame followed by idle input was never sent.
     - minor
     - Decisions are written during the sixteenth half-iteration by the
       outer backward pass, and the packer starts when a set becomes
       decided.
     - bench run ``startup``, one frame and then nothing, which must give
       all 64 beats with ``out_eof``
   * - R8
     - With the symbol banks behind a worker's clock gate, the first frame
       after reset is written while the gate is closed and lost. Behind the
       writer's gate, the last frame of a burst is never read out.
     - minor
     - The symbol banks with their capture and write flip-flops, the packer,
       the sequencer and the crossbar are on ungated ``dec_clk``, with an
       ungated tap in each worker region.
     - bench run ``startup`` (first frame after reset, single frame), and
       the clock script's list of the gate above every SRAM clock pin
   * - R9
     - ``dec_rst_n`` after 40 of 64 beats. The other 24 never come, and the
       deframer sees 104 beats before the next ``out_eof``.
     - minor
     - The interface specification and the integration notes give the
       deframer a rule for a frame cut short by reset (corrected by S3).
     - bench run ``output_reset``, a decoder reset after 40 beats and with
       ``out_eof`` waiting, then the next frame complete and correct
   * - R10
     - The two-port read is 6.44 ns at the slow corner, 6.76 ns derated.
       With 0.25 ns uncertainty and the 0.35 ns setup of a scan flip-flop,
       1.1 ns is left at 8.5 ns, not the 1.4 ns first stated.
     - minor
     - The margin is stated as 1.1 ns, and 0.5 ns after the full 0.6 ns
       skew. Routed pass 3 left 0.32 ns on the two-port read at 8.5 ns
       (0.62 ns at 8.8 ns), 1.29 ns on the 256x48 and 0.99 ns on the 64x64
       read, all met. The capture flops there stood far from the macros
       behind three repair buffers. They are placed at the pins from pass 4 on,
       and routed pass 15 leaves 1.29 ns on the two-port read at 8.5 ns
       (1.59 ns at 8.8 ns), 2.00 ns on the 256x48 and 2.38 ns on the 64x64.
     - routed timing of the read paths at the slow corner, in
       ``runs/sram-read-margin.rst``
   * - R11
     - With registered steering both ways, the outer read chain (QPP,
       address steering, SRAM, capture, data steering, branch metric) takes
       six cycles, not four.
     - minor
     - The throughput budget counts six cycles for outer half-iterations
       and the write steering in the tail, about 8,950 cycles a frame.
     - ``FIGURE frame_cycles`` of the bench run ``workload``
   * - R12
     - SRAM input hold at the fast corner (about 0.4 ns on data, 0.34 ns on
       address, against 0.29 to 0.45 ns clock-to-output) needs one or two
       delay cells on about 700 pins, and a tie cell for each constant pin
       would add about 2,460 cells. Neither was in the cell budget.
     - minor
     - Both are placed in the pin channels and counted in the cell budget,
       and tie cells are shared within the fanout limit of 8.
     - cell count by kind after placement and after the clock tree, in
       ``runs/``
   * - S1
     - ``hresetn`` in the middle of a configuration round clears the
       handshake on the ``hclk`` side while ``dec_clk`` still sees the
       request, so the held register can change under the capture and
       ``dec_clk`` takes a torn image.
     - serious
     - The ``hclk`` held register loads only on a registered pulse that
       ``hresetn`` clears, and the minimum ``hresetn`` length covers the
       ``dec_clk`` synchronizer and the capture.
     - bench run ``config_tear``, ``hresetn`` at its minimum length in every
       cycle of a configuration round, with every later frame decoded with
       either the written or the reset image
   * - S2
     - With ``dec_rst_n`` released well before ``hresetn``, the decoder's
       copy of the configuration still holds its power-up value, and frames
       are decoded with a random configuration.
     - serious
     - The decoder's copy loads the reset values synchronously while
       ``dec_rst_n`` is asserted.
     - ``checks/reset_xprop.sh`` (no control output unknown after reset),
       and bench run ``startup``, which decodes a frame while ``hresetn`` is
       still held
   * - S3
     - The rule "discard up to the next ``out_eof``" makes the deframer
       throw away the first good frame after a reset, because that frame's
       ``out_eof`` is the next one.
     - minor
     - A frame is the last 64 beats up to and including ``out_eof``, and
       only beats left over from a frame cut short by reset are discarded.
     - bench run ``output_reset``, whose deframer keeps the first frame
       after the reset whole
   * - F1
     - With the extrinsic banks 200 um in from the east core edge, the packer
       strip's row segments are 159.84 um wide, under the 160 um minimum, and
       the floorplan drops them in all 140 rows beside the banks. About
       10,600 um\ :sup:`2` of rows remain for the packer and the 35 ``out_``
       port registers, so the packer spills into both workers' regions.
     - serious
     - The packer strip is 210 um (169.92 um segments), and the floorplan
       script stops when the writer or packer strip loses its rows.
     - ``flow/floorplan.tcl`` seen to stop on the 200 um strip (``packer
       strip lost its rows``), and the floorplan log of pass 33
   * - F2
     - The symbol channel's blockage was computed from the unsnapped bank
       positions and removed 6 rows, so each pin strip had 7 rows
       (26.46 um) and about 68% of it was needed for its bank's registers,
       hold cells and bank selection.
     - minor
     - The strips are counted in whole rows from the placed banks: 8 rows,
       4 rows blocked, 8 rows.
     - floorplan log of pass 33 (``pin strips of 8 rows, 4 rows blocked``)
   * - F3
     - The slot between a symbol cluster and window bank 0 takes what is left
       of the core width, so it narrows with the cell area: below about
       627,000 um\ :sup:`2` of cells it is under 40 um and the AHB nets
       cannot leave the north band, and below 568,000 um\ :sup:`2` the
       macros overlap.
     - minor
     - The floorplan script reports the slot and stops below 40 um.
     - floorplan log of pass 33 (59.68 um)
   * - F4
     - The AHB port registers are placed in the rows nearest their pins,
       158.76 um below them across window bank 0, while their nets go round
       the bank's end, up to about 950 um.
     - minor
     - None yet. The AHB budgets (9 ns in, 10 ns out at 20 ns) absorb the
       delay, and the plan states where the nets run.
     - sign-off ``slack`` of pass 33 on the ``hclk`` ports
   * - F5
     - The plan's clock script checks clock-path slew, but no limit is
       stated.
     - minor
     - The plan states that the SDC sets no clock-path slew limit and that
       the sign-off clock check holds every clock pin to 150 ps at typical.
     - sign-off ``clocks`` of pass 33
   * - P1
     - Every spare flip-flop had its clock pin on no net: the script tied only
       pins of signal use, and ``CLK`` of ``sg13g2_sdfrbp_1`` has clock use.
       The 23 clock inputs floated, and using a spare flop would have added a
       clock sink, which the frozen clock tree forbids.
     - serious
     - Pins are taken by direction, and ``CLK`` joins ungated ``dec_clk``
       before the tree is built.
     - placement stage of pass 38 (23 spare flip-flops on ``dec_clk``),
       ``clock_tree`` checks of pass 38
   * - P2
     - ``flow/meco.tcl`` stopped on its first call of ``buffered_input``
       with a missing bracket.
     - serious
     - Corrected.
     - metal ECO stage of pass 38
   * - P3
     - Only a cluster's first point was tested. The tile cluster at (1490,
       726) um started 4.6 um west of the crossbar channel's mouth, and after
       legalization 23 of its 26 cells stood in the soft blockage there. By
       the plan's 150 um rule, six more clusters had cells in channels.
     - serious
     - The whole cluster box with 15 um of room is tested, a channel is a
       gap under 120 um between keep-outs, and the placement stage stops if a
       legalized spare cell breaks the rule.
     - placement stage of pass 38 (every spare cell clear)
   * - P4
     - The metal ECO kept the other wires and failed only on router markers
       and antenna nets, while the router can leave nets open on a database
       that it reads back (DRT-1010, DRT-0206).
     - serious
     - The stage fails on any signal net without wires and on negative
       slack. It stopped with DRT-0206 on two clock trunk nets in a trial,
       so the 14 trunk nets are routed again with the patch.
     - metal ECO stage of pass 38, sign-off ``routing`` of revision B
   * - P5
     - Nothing built or signed off revision B, and the requirements put an
       ECO's RTL change in a patch applied to a copy.
     - serious
     - Make targets for revision B's synthesis, the metal ECO, its GDS,
       views and mask list, and ``signoff/sctcm_dec_meco.toml``. The change
       request asks for both revisions in the RTL under a define, not in
       copies, so the change stays in ``rtl/``. Revision A's synthesized
       netlist is unchanged by it, so make still rebuilds the frozen
       databases.
     - ``make signoff`` of pass 38, RTL freeze record
   * - P6
     - A patch net over the antenna ratio stops the metal ECO, and metal
       alone cannot add a diode. The patch's new nets run 365 and 433 um on
       drivers of size 1.
     - minor
     - Two unconnected ``sg13g2_antennanp`` in each cluster.
     - metal ECO stage of pass 38 (antenna nets); in pass 40 the stage joined
       one spare diode to the patch's event net and routed clean
   * - P7
     - A cluster was a row 77 um long, so the two writer clusters, planned
       40 um apart, interleaved, and tile clusters overlapped the packer's and
       the AHB registers' clusters.
     - minor
     - Rows of about 24 um, and at least 100 um between clusters.
     - ``spares.rpt`` of pass 38
   * - P8
     - The metal ECO took a spare as free when its inputs were tied, and the
       spare listing also counted an output with a load as use, so a spare
       used as a constant could be taken again.
     - minor
     - One rule in both scripts.
     - spare listings of pass 38
   * - P9
     - The plan cited a revisions section that the specification did not
       have, and the specification gave only revision A's ID and count.
     - minor
     - The specification states both revisions.
     - ``make test-docs``, bench runs ``registers`` and ``sof`` on both
       revisions
