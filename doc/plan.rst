===========================
SCTCM decoder specification
===========================

Design
======

``sctcm_dec`` decodes frames of serially concatenated 8PSK trellis-coded
modulation for the satellite and microwave modem. A frame is 1,024 8PSK
symbols that carry 2,048 information bits. The demodulator delivers eight
symbol metrics per symbol on the west edge, and the decoded bits leave on the
east edge toward the deframer. An AHB-Lite slave on the north edge holds the
configuration, status and counters.

Decoding is max-log-MAP with up to eight iterations. Two SISO workers share
each frame, and they run the inner and the outer code in turn over 32-step
windows. Symbol metrics are kept in two frame sets, so that one frame can be
received while the other is decoded or sent.

The block is built flat in IHP SG13G2 with 14 SRAM macros and about 39,000
standard cells after synthesis (the plan's estimate was 31,000). The base revision closes at 8.8 ns. A timing ECO on
the routed base database then reaches 8.5 ns, and both revisions are shipped.
What you see at the ports and registers, including reset behaviour, is
given in the interface specification.

.. list-table:: Names
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Name
   * - Level and top module
     - ``sctcm_dec``
   * - Sign-off configurations (base, ECO)
     - ``signoff/sctcm_dec.toml``, ``signoff/sctcm_dec_eco.toml``
   * - Clocks and their ports
     - ``dec_clk`` (decoder), ``hclk`` (AHB)
   * - Resets (active low, asynchronous assertion)
     - ``dec_rst_n``, ``hresetn``
   * - Modes
     - ``func`` (main mode), ``shift`` (scan shift)
   * - Worker count parameter
     - ``WORKERS`` (1 or 2, default 2)
   * - Throughput figure printed by the workload run
     - ``FIGURE frame_cycles <n>`` (sign-off figure ``bench_frame_cycles``)

Codes
=====

Frame
-----

Outer step ``x`` (0 to 1,023) takes information bits ``2x`` and ``2x+1`` as
``u1`` and ``u2``. Inner step ``n`` is symbol ``n`` of the frame. Both
encoders start in state 0 and are not terminated.

Outer code
----------

The outer code is a 4-state, rate-2/3, recursive systematic code. The state
is ``s = 2a + b``. For input ``(u1, u2)`` the next state is
``a' = b xor u1``, ``b' = a xor u1 xor u2``, and the parity is ``p = b``,
which depends on the state alone. The step emits the group
``c = (c2, c1, c0) = (u1, u2, p)``, with value ``C = 4 c2 + 2 c1 + c0``.
Every state has four branches to four different next states, and the free
Hamming distance is 3.

.. list-table:: Outer trellis, next state / group value ``C``
   :header-rows: 1
   :stub-columns: 1

   * - State
     - u1 u2 = 00
     - 01
     - 10
     - 11
   * - 0
     - 0 / 0
     - 1 / 2
     - 3 / 4
     - 2 / 6
   * - 1
     - 2 / 1
     - 3 / 3
     - 1 / 5
     - 0 / 7
   * - 2
     - 1 / 0
     - 0 / 2
     - 2 / 4
     - 3 / 6
   * - 3
     - 3 / 1
     - 2 / 3
     - 0 / 5
     - 1 / 7

Interleaver
-----------

The 1,024 groups pass the quadratic permutation polynomial interleaver
``pi(x) = (31 x + 64 x^2) mod 1024``, which is the ``K = 1024`` entry
(``f1 = 31``, ``f2 = 64``) of 3GPP TS 36.212, Table 5.1.3-3. The group of
outer step ``x`` becomes the group of inner step ``pi(x)``.

The address generators use the incremental form
``pi(x+1) = pi(x) + g(x) mod 1024`` with ``g(0) = 95`` and
``g(x+1) = g(x) + 128 mod 1024``. Because 31 is odd and 64 is even,
``pi(x + 512) = pi(x) xor 512``. The two workers therefore always address
different extrinsic banks in the same cycle.

Inner code and 8PSK labelling
-----------------------------

The inner code is a 4-state, rate-1, recursive code. The state is
``s = 2a + b``. For the group ``c = (c2, c1, c0)`` the next state is
``a' = a xor b xor c1``, ``b' = a xor c0``, and the 8PSK label is
``y = 4 c2 + 2 a' + b'``. The low two label bits are the next state, and
``c2`` is uncoded, so the two branches that differ only in ``c2`` are
parallel and reach the same next state.

.. list-table:: Inner trellis, next state / label ``y``
   :header-rows: 1
   :stub-columns: 1

   * - State
     - C = 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 0
     - 0 / 0
     - 1 / 1
     - 2 / 2
     - 3 / 3
     - 0 / 4
     - 1 / 5
     - 2 / 6
     - 3 / 7
   * - 1
     - 2 / 2
     - 3 / 3
     - 0 / 0
     - 1 / 1
     - 2 / 6
     - 3 / 7
     - 0 / 4
     - 1 / 5
   * - 2
     - 3 / 3
     - 2 / 2
     - 1 / 1
     - 0 / 0
     - 3 / 7
     - 2 / 6
     - 1 / 5
     - 0 / 4
   * - 3
     - 1 / 1
     - 0 / 0
     - 3 / 3
     - 2 / 2
     - 1 / 5
     - 0 / 4
     - 3 / 7
     - 2 / 6

The 8PSK point with label ``y`` lies at phase ``2 pi y / 8`` (natural
labelling). This is the mapping by set partitioning of Ungerboeck's
"Channel coding with multilevel/phase signals" (IEEE Transactions on
Information Theory, 1982), so the parallel branches carry antipodal points.
The serial structure and its iterative decoding follow Benedetto, Divsalar,
Montorsi and Pollara, "Serial concatenation of interleaved codes: performance
analysis, design, and iterative decoding" (IEEE Transactions on Information
Theory, 1998).

Decoder arithmetic
==================

This section is bit exact. The reference model (``model/sctcm_model.py``) and
the RTL must give the same extrinsic values and the same decisions for every
input. If you change a rule here, change the model first and regenerate the
vectors in ``tests/cases/`` with ``model/gen_cases.py``.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Quantity
     - Format
     - Notes
   * - Symbol metric ``m_n[y]``
     - unsigned, 6 bits
     - 0 to 63, larger means more likely
   * - Bit extrinsic ``E``
     - signed, 5 bits
     - always clamped to -15 to +15, so -16 never occurs
   * - Boundary value
     - signed, 8 bits
     - relative to state 0 and saturated by ``sat8``
   * - Everything else
     - exact integer
     - the RTL must not overflow (see Ranges and widths)

The functions used below are:

* ``clamp(v, lo, hi)`` limits ``v`` to ``lo .. hi``.
* ``sat8(v) = clamp(v, -128, 127)``.
* ``rel(v)(s) = sat8(v(s) - v(0))`` for ``s = 0 .. 3``.
* ``v >>> 1`` is the arithmetic shift right, which rounds toward minus
  infinity (``-3 >>> 1 = -2``).
* Equal metrics are ``(0, 0, 0, 0)``, and the start vector is
  ``Z0 = (0, -128, -128, -128)``.

Half-iterations
---------------

With ``I`` iterations (``I = ITER_M1 + 1``, 1 to 8, taken from the
configuration applied at the start of the frame), half-iterations
``h = 0 .. 2I-1`` run in order. Even ``h`` is inner and odd ``h`` is outer.

The extrinsic memory holds 1,024 words indexed by the inner position ``j``.
Each word holds ``{E_c2, E_c1, E_c0}``. The inner half-iteration reads and
writes word ``k`` for inner step ``k``. The outer half-iteration reads and
writes word ``pi(x)`` for outer step ``x``. In ``h = 0`` every a-priori value
is taken as 0 whatever the memory holds, so the memory is never cleared.

Inner half-iteration
--------------------

For inner step ``k`` with extrinsic word ``E`` (zero in ``h = 0``), state
``s`` and group ``C``:

.. code-block:: text

   La_k(C)          = 2 (c2 E_c2 + c1 E_c1 + c0 E_c0)
   gamma_k(s, C)    = m_k[y(s, C)] + La_k(C)
   alpha_k+1(s')    = max over (s, C) with next(s, C) = s' of alpha_k(s) + gamma_k(s, C)
   beta_k(s)        = max over C of gamma_k(s, C) + beta_k+1(next(s, C))
   G_k(C)           = max over s of alpha_k(s) + gamma_k(s, C) + beta_k+1(next(s, C))
   APP_b            = max over C with c_b = 1 of G_k(C) - max over C with c_b = 0 of G_k(C)
   Le_b             = APP_b - 2 E_b
   E'_b             = clamp(Le_b >>> 1, -15, +15)

``b`` runs over ``c2``, ``c1`` and ``c0``, and ``E'`` is written back to
word ``k``.

Outer half-iteration
--------------------

For outer step ``x`` the a-priori values are the extrinsic word at
``pi(x)``, without scaling (``L_b = E_b``). Branch ``(s, u)`` has
``c2 = u1``, ``c1 = u2`` and ``c0 = p(s)``.

.. code-block:: text

   gamma_x(s, u)    = u1 L_c2 + u2 L_c1 + p(s) L_c0
   T(s, u)          = alpha_x(s) + gamma_x(s, u) + beta_x+1(next(s, u))
   APP_b            = max over branches with c_b = 1 of T - max over branches with c_b = 0 of T
   Le_b             = APP_b - L_b
   E'_b             = clamp(Le_b, -15, +15)

The recursions are those of the inner code over the 16 outer branches, and
``E'`` is written back to word ``pi(x)``.

In the last half-iteration (``h = 2I-1``) the decisions are
``u1 = 1`` when ``APP_c2 > 0`` and ``u2 = 1`` when ``APP_c1 > 0``, else 0.
Its extrinsic values are not needed and may or may not be written.

Windows and boundary values
---------------------------

Window ``g`` (0 to 31) is steps ``32g .. 32g+31`` in the half-iteration's own
order. With ``WORKERS = 2`` worker ``t`` owns windows ``16t .. 16t+15``, and
with ``WORKERS = 1`` worker 0 owns all 32. For each code (inner and outer)
the decoder keeps one alpha boundary value ``A[code]`` and one beta boundary
value ``B[code][g]`` for every window.

Forward recursion:

* Worker 0 starts from ``alpha_0 = Z0``.
* With ``WORKERS = 1`` the forward recursion runs on through all 1,024 steps.
* With ``WORKERS = 2`` worker 1 starts ``alpha_512`` from ``A[code]``, which
  is ``rel(alpha_512)`` as worker 0 computed it in the previous half-iteration
  of the same code. In ``h = 0`` and ``h = 1`` it is equal metrics.

Backward recursion of window ``g`` starts at ``beta_32g+32``:

* For ``g = 31`` it is equal metrics in every half-iteration (the frame is
  not terminated).
* Otherwise, in ``h = 0`` and ``h = 1``, it is equal metrics.
* Otherwise it is ``B[code][g+1]`` from the previous half-iteration of the
  same code.

After the backward pass of window ``g``, ``B[code][g] = rel(beta_32g)`` is
saved. Worker 0's last window reads ``B[code][16]``, which worker 1 saved, so
the rule is the same for one worker and for two. Nothing is carried from one
frame to the next, because ``h = 0`` and ``h = 1`` read equal metrics.

Note that the decisions of ``WORKERS = 1`` and ``WORKERS = 2`` can differ for
the same frame, since only two workers start ``alpha_512`` from ``A``. The
model takes the worker count as an argument.

Ranges and widths
-----------------

The inner branch metric lies in -90 to 153 and the outer one in -45 to 45.
With the start vectors above, the spread of the state metrics (largest minus
smallest) is at most 255, so the candidates of one compare-select differ by
less than 512. A 10-bit modulo recursion is therefore exact, and 11 bits is
also acceptable. The sums ``alpha + gamma + beta`` spread up to about 750, so
alpha and beta are normalized (state 0 subtracted) before marginalization,
which uses at least 11-bit signed arithmetic. The model checks its own ranges
on every step.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Unit
     - Module
     - Work
   * - Input writer
     - ``sym_writer``
     - accepts symbols, detects frame starts, writes the frame set that is
       filling
   * - SISO workers (``WORKERS``)
     - ``siso_worker``
     - forward and backward recursions, reversal buffer, boundary store,
       marginalization, inner and outer datapaths
   * - Interleaver and steering
     - ``ilv_steer``
     - QPP address generation and the registered 2x2 crossbar between workers
       and extrinsic banks
   * - Output packer
     - ``out_packer``
     - reads the decision words and sends 64 beats of 32 bits
   * - Registers
     - ``ahb_regs``, ``cfg_cdc``, ``event_cdc``
     - AHB-Lite register file and the crossings to and from ``dec_clk``
   * - Sequencer
     - ``dec_seq``
     - frame sets, frame start, half-iteration schedule
   * - Wrappers
     - ``sram_sp_256x48``, ``sram_2p_512x16``, ``sram_sp_64x64``, ``icg``,
       ``sync_2ff``, ``rst_sync``
     - SRAMs, clock gates, synchronizers and the reset synchronizer

``WORKERS`` is a parameter of the top level, and the block is built with
two. Both values must elaborate and pass the model comparison. The first
synthesis gave about 40,300 cells with two workers and 25,600 with one, against
the 31,000 planned. Two workers are kept because one worker has only two window
banks (12 SRAMs, where the requirements fix 14) and misses the 9,600-cycle
frame rate, and because the two-worker cell area (about 0.6 mm2) is within the
plan. The run record of the trial synthesis gives the figures.

Worker schedule
===============

Both workers run in lockstep on one schedule from ``dec_seq``, and a stall
stops both. With two workers, worker ``t`` owns steps ``512t .. 512t+511`` of
the half-iteration (step bit 9 is the worker), in inner order for the inner
code and in outer order for the outer code. It takes them as 16 windows of 32
steps. With one worker, worker 0 takes all 32 windows. The forward unit runs window ``w + 1`` while the backward unit and the
marginalization run window ``w``.

Forward unit
------------

In each cycle the forward unit reads the inputs of one step, forms the branch
metrics and updates alpha. It writes alpha to the window bank of the window's
parity, one word per step. It also writes the step's a-priori word and its
extrinsic address into the reversal buffer.

Reversal buffer
---------------

The reversal buffer holds 32 entries in flip-flops. Its slot address counts up
in even windows and down in odd windows. The backward unit reads each slot of
window ``w`` in the same cycle in which the forward unit rewrites that slot
for window ``w + 1``, and carries the word on in its own pipeline. Note that a
32-entry stack does not work here. It would hand the backward unit the
newest entry of window ``w + 1`` after the first step of the overlap.

Backward unit and marginalization
---------------------------------

The backward unit takes the a-priori word from the reversal buffer and alpha
of the same step from the window bank that the forward unit filled during the
previous window. In inner half-iterations it reads the symbol metrics again
from the symbol bank of the window's parity. It updates beta and feeds the
marginalization pipeline, which writes the extrinsic word back to the address
that the a-priori word came from.

Each recursion completes one trellis step per cycle. The two parallel inner
branches are merged by a max ahead of the loop, so the loop itself is a
4-way compare-select of 10-bit modulo metrics with nothing else inside it.

Boundary store
--------------

Each worker keeps its ``B`` values in a flip-flop store of
``32 / WORKERS`` windows for each of the two codes. ``A[code]`` is one
register for each code, written by worker 0 at the end of its forward pass and
read by worker 1 at the start of its next forward pass of that code.

Take care with ``B[code][16]``. Worker 1 rewrites it when it finishes its
first window, early in the half-iteration, but worker 0 needs the value of the
previous half-iteration of that code for its last window, near the end. With
two workers the old value must therefore be kept for worker 0, for example in
a hand-over register for each code that loads at the start of each
half-iteration of that code. Every other ``B`` value is read before it is
rewritten, because windows run in increasing order.

In the first inner and the first outer half-iteration of a frame every ``B``
value, ``A`` and the hand-over copy read as equal metrics.

Half-iteration boundary
-----------------------

A half-iteration starts only after the last extrinsic write of the previous
one has landed. This drain is part of the marginalization tail in the
throughput budget, and it is paid 16 times a frame.

Decisions
---------

During the last half-iteration, the outer backward pass writes decision bit
``i`` (0 to 2,047, ``i = 2x`` for ``u1``, ``2x + 1`` for ``u2``) into the
symbol banks of the frame set being decoded. The symbol metrics are no longer
needed then. Each worker collects 32 bits and writes one word, two words per
window.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 30 8 44

   * - Memory
     - Macro
     - Count
     - Use
   * - Symbol banks
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 8
     - 2 frame sets x 2 halves x window parity, which also hold the
       decisions
   * - Extrinsic banks
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - 2
     - three 5-bit extrinsic values per group, read on port A and written
       on port B
   * - Window banks
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 4
     - alpha of one window, 2 per worker by window parity

Every SRAM output is captured by a flip-flop placed at the macro's pins, with
no logic in between. The wrappers tie the delay pins (``A_DLY``, ``B_DLY``)
high, the BIST pins low and the bit masks high.

Memory maps
-----------

In the table, ``f`` is the frame set (0 or 1), ``n`` the symbol, ``i`` the
decision bit, ``k`` the output beat and ``a`` the 10-bit extrinsic address.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - Content
     - Bank
     - Word
     - Data
   * - Symbol ``n`` of set ``f``
     - ``4f + 2 n[9] + n[5]``
     - ``{n[8:6], n[4:0]}``
     - ``sym_data`` as received
   * - Decision bit ``i`` of set ``f``
     - ``4f + 2 i[10]``
     - ``i[9:5]``
     - bit ``i[4:0]``, bits 47:32 written 0
   * - Output beat ``k`` of set ``f``
     - ``4f + 2 k[5]``
     - ``k[4:0]``
     - bits 31:0
   * - Extrinsic word ``a``
     - ``a[9]``
     - ``a[8:0]``
     - ``{1'b0, E_c2, E_c1, E_c0}``
   * - Alpha of step ``j`` of a window of worker ``t``
     - worker ``t``, window parity
     - ``j`` (0 to 31)
     - alpha of the four states

The maps hold for one worker and for two. With two workers, worker ``t``
uses extrinsic bank ``t`` directly in inner half-iterations. In outer
half-iterations the crossbar steers the two workers to different banks, which
the property ``pi(x + 512) = pi(x) xor 512`` guarantees.

Accesses per frame
------------------

An SRAM port is selected only in a cycle in which a unit accesses it. With
two workers, one frame of ``I`` iterations therefore selects each SRAM of its
frame set in the cycles below and no other. The symbol banks of the other set
see none of them.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - SRAM
     - Select cycles for one frame of ``I`` iterations
   * - Symbol bank ``4f + 2h`` (even parity)
     - 256 symbol writes, ``512 I`` reads (256 forward and 256 backward in
       each inner half-iteration), 32 decision writes and 32 output reads
   * - Symbol bank ``4f + 2h + 1`` (odd parity)
     - 256 symbol writes and ``512 I`` reads
   * - Window bank, each of the four
     - ``1,024 I``, that is 256 writes and 256 reads in every half-iteration
   * - Extrinsic bank, port A
     - ``512 (2 I - 1)`` reads, none in the first half-iteration, whose
       a-priori terms are forced to zero
   * - Extrinsic bank, port B
     - ``1,024 I`` writes, 512 in every half-iteration

While the decoder is idle, with no symbol offered or being written, no frame
decoding and no frame being sent, no SRAM is selected.

Read timing
-----------

The slow-corner read access is 5.3 ns for the 256x48 macro, 5.2 ns for the
64x64 macro and 6.4 ns for the 512x16 two-port macro. The two-port read is
the tightest. At 8.5 ns it leaves about 1.1 ns after the 5% derate, the
0.25 ns setup uncertainty and the 0.35 ns setup of a scan flip-flop, and
0.5 ns after the full 0.6 ns skew. These figures rest on the kit's Liberty
views of the macros.

At the fast corner the SRAM inputs need about 0.4 ns of hold on data and
0.34 ns on address, against a flip-flop clock-to-output of 0.29 to 0.45 ns.
About 700 pins therefore get one or two delay cells. These and the tie cells,
shared within the fanout limit of 8, are placed in the pin channels and are
counted in the cell budget.

Throughput
==========

One half-iteration costs the forward pass over the worker's windows, the
backward pass of the last window, the read latency into the first recursion
step and the marginalization tail.

.. list-table:: Cycles with two workers
   :header-rows: 1
   :widths: 70 15 15

   * - Item
     - Inner
     - Outer
   * - Forward pass over 16 windows
     - 512
     - 512
   * - Backward pass of the last window
     - 32
     - 32
   * - Read latency into the first recursion step
     - 5
     - 5
   * - Marginalization tail, window-bank read to landed extrinsic write
       (write steering included)
     - 8
     - 8
   * - Half-iteration
     - 557
     - 557

The read latency covers the registered address, the SRAM, the capture
flip-flop, the registered steering of the data and the branch metric. Both
codes read through the same path, and the QPP generator forms the outer
address in the same cycle as the inner one, so the sequencer runs one period
for both.

Eight iterations cost ``16 x 557 = 8,912`` cycles. Frame start and
the hand-over between frame sets add about 40 cycles (estimate), for a frame
period of about 8,952 cycles against the limit of 9,600. This leaves about
650 cycles (6.8%). At 8.5 ns the period is about 76.1 us, or 13.5 Msymbol/s
against the required 12.5 Msymbol/s.

With one worker the forward pass covers 32 windows, so a half-iteration costs
1,069 cycles. The frame period is then about ``16 x 1,069 + 40 = 17,144``
cycles against a limit of 19,200.

Reception and output overlap decoding. A frame fills its set in 1,024 cycles
and leaves in 64 beats, both well inside one decode period, so the decoder
sets the sustained rate. The workload run measures it and prints
``FIGURE frame_cycles <n>``.

Floorplan
=========

Size
----

The die is a 1.5:1 rectangle, sized so that the standard cells and the macros
fill 52% of the core at the start. The floorplan script takes the cell area
from the synthesized netlist and solves the equation below for the die
height ``H``, with the die width ``W = 1.5 H``.

``(W - 2 x 10.08) (H - 2 x 11.34) = (cell area + macro area) / 0.52``

It rounds ``H`` up to a multiple of 6.72 um and fills the core with whole
rows. The core margin is 10.08 um (21 sites) east and west and 11.34 um
(3 rows) north and south, and a height on the 6.72 um step puts every core
edge on the 0.48 um and 0.42 um track grids.

The table gives the figures of flow run 5, the first run of the floorplan
described below. Its floorplan log reads
``die 2167.20 x 1444.80 um, core 2147.04 x 1421.28 um, utilization 51.97%``.
The die follows the cell area of each synthesis, so take the exact size from
the LEF of your build.

.. list-table:: Die size, flow run 5
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Area or size
   * - 8 x 256x48 (596.48 x 118.78 um)
     - 566,799 um\ :sup:`2`
   * - 2 x 512x16 two-port (402.61 x 219.77 um)
     - 176,963 um\ :sup:`2`
   * - 4 x 64x64 (784.48 x 64.36 um)
     - 201,957 um\ :sup:`2`
   * - Macros
     - 945,719 um\ :sup:`2`
   * - Standard cells after synthesis
     - 640,218 um\ :sup:`2`
   * - Core target at 52%
     - 3,049,879 um\ :sup:`2`
   * - Die height solved, and rounded up to 6.72 um
     - 1,443.99 um, 1,444.80 um
   * - Die, 1.5:1
     - 2,167.20 x 1,444.80 um
   * - Core, 376 rows of 3.78 um
     - 2,147.04 x 1,421.28 um (51.97%)

Macro arrangement
-----------------

.. code-block:: text

   north:                                    hclk, AHB pins (over window bank w0 even)
   +-------------------------------------------------------------------------+
   | [sym 0 R0 ]   [sym 1 R0 ]        [win w0 even R0 ..................]    |
   |   symbol channel, worker 0: pin strips only                             |
   | [sym 4 MX ]   [sym 5 MX ]                                               |
   |                   worker 0 datapath                                     |
   | writer [win w0 odd MX ........]                  [ext 0 R0 ]            |
   | west:        (packer gap)                 centre   crossbar   packer  east:
   | sym_   [win w1 odd R0 ........]                  [ext 1 MX ]     out_ pins
   |                   worker 1 datapath                                     |
   | [sym 6 R0 ]   [sym 7 R0 ]                                               |
   |   symbol channel, worker 1: pin strips only                             |
   | [sym 2 MX ]   [sym 3 MX ]        [win w1 even MX ..................]    |
   +-------------------------------------------------------------------------+
   south-west corner: dec_clk, dec_rst_n        south: scan_ pins (under window bank w1 even)

Every SRAM has its signal pins on its bottom edge (Metal2) and its supply
pins on Metal4, and it blocks Metal1 to Metal4. Macros are therefore never
rotated. They are placed R0 or MX, so that their pins face the logic that
uses them. Worker 0 is north and worker 1 south, mirrored about the
horizontal centre line.

The arrangement follows the data flow of a worker. Both recursions, their
start registers, load multiplexers and metric copies, both branch units, the
marginalization and the outer datapath form one datapath that reads the
worker's symbol words, writes and reads alpha in the worker's two window
banks, and exchanges a-priori and extrinsic words with the crossbar. Each
worker's datapath therefore gets one region that no macro row divides, with
both window banks facing it: window bank 0 (even windows) from the die edge
and window bank 1 (odd windows) from the centre line. The symbol banks stay
in a 2 x 2 cluster whose rows face one pin channel, because the four banks
of a worker do not fit along one edge beside a window bank
(``4 x 596.48 + 784.48 = 3,170`` um against a 2,157 um core). The channel
holds only the capture and write registers and the bank selection, and each
symbol word leaves it as a registered word, through the slot in the cluster
or past its east end, into the worker's region.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Macros
     - Place
     - Reason
   * - Symbol banks 0, 1, 4, 5 (worker 0)
     - north-west corner, 2 x 2, 40 um in from the west core edge
     - worker 0 owns symbols with ``n[9] = 0`` and writes its decisions to
       bank ``4f``. The 40 um channel at the west edge carries the clock
       trunk from the south-west pin.
   * - Symbol banks 2, 3, 6, 7 (worker 1)
     - south-west corner, the same
     - the same for worker 1, mirrored
   * - Window bank 0 of each worker
     - at the north (worker 0) or south (worker 1) edge, flush with the east
       core edge
     - faces the worker's region from the edge. The AHB or scan pins lie
       over it, and their nets run in the 40 um halo between the bank and
       the die edge.
   * - Window bank 1 of each worker
     - on the centre line, back to back with the other worker's, 240 um in
       from the west core edge
     - faces the worker's region from the centre line. The two banks share
       the 80 um packer gap, which holds no rows.
   * - Extrinsic banks 0 and 1
     - on the centre line, facing each other across the crossbar channel,
       210 um in from the east core edge
     - both workers reach both banks through the crossbar in outer
       half-iterations, so the banks sit between the two regions. The strip
       east of them takes the output packer beside the ``out_`` pins.

No logic is fenced. The input writer takes the strip between the west core
edge and the centre-line window banks, beside the ``sym_`` pins.

Channels and margins
--------------------

Every size below is a setting in ``flow/settings.tcl``, and the floorplan
script computes the macro positions from these settings, the queried
instances and the core size. To move a macro group, you change the settings,
and the positions follow. The floorplan script cuts every row that crosses a
macro or its halo and drops a row segment shorter than 160 um. The west
channel, the slots in and beside each symbol cluster, the packer gap and the
band along each window bank 0 therefore hold no cells and carry routes only.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Item
     - Size
     - Reason
   * - Halo, east and west of every bank
     - 40 um
     - keeps cells clear of the bank ends, so that routes can pass round them
   * - Halo, north and south of a symbol bank
     - 30 um
     - the pin strips begin at the halo
   * - Symbol channel
     - 140 um
     - two 30 um halos and two pin strips of 8 rows (30.24 um), counted from
       the placed banks, with the rows between them (4 rows in the release
       die) under a hard placement blockage that keeps them for routes.
       Each strip gives about 18,000 um\ :sup:`2` for the 110 capture and
       write flip-flops of its bank, their hold cells and the bank
       selection.
   * - Halo, north and south of an extrinsic bank
     - 20 um
     - leaves an 80 um strip in the crossbar channel for the crossbar and
       its neighbours
   * - Halo, north and south of a window bank
     - 40 um
     - leaves no rows in the packer gap or between window bank 0 and the
       die edge
   * - West channel, core edge to symbol cluster
     - 40 um
     - the clock trunk from the south-west pin. With the cluster at the core
       edge the pin's net went round symbol bank 2 and the insertion delay
       rose to 2.97-3.37 ns (trial c2), against 2.29-2.53 ns with the channel
       (trial c6)
   * - Slot between the two columns of a cluster
     - 80 um
     - north-south routes into and out of the symbol channel
   * - Slot between a cluster and window bank 0
     - 59.68 um
     - the rest of the core width after the cluster and the bank, so it
       narrows with the die: 49.60 um on run 5's die, and below 40 um (about
       627,000 um\ :sup:`2` of cells) the floorplan script stops. The AHB
       and scan nets leave their edge bands through it.
   * - Band between window bank 0 and the die edge
     - 40 um (the halo)
     - AHB or scan nets only. With a 120 um corridor of rows there, the
       placer put worker 1 cells south of the bank, and their nets overflowed
       round its ends (trials b and c: 385 and 231 after repair)
   * - Writer strip, west core edge to the centre-line window banks
     - 240 um
     - the input writer and the ``sym_`` port registers
   * - Packer strip, extrinsic banks to the east core edge
     - 210 um
     - the output packer and the ``out_`` port registers. At 200 um the
       strip's row segments were 159.84 um wide, under the 160 um minimum,
       and the floorplan dropped them (release run pass 32). The floorplan
       script now stops when the writer or packer strip loses its rows.
   * - Crossbar channel
     - 120 um
     - crossbar, QPP generators and sequencer
   * - Packer gap between the centre-line window banks
     - 80 um
     - routes only
   * - Soft blockage at a crossbar channel mouth
     - 60 um deep
     - keeps logic out of the mouths, so that the memory buses can leave

Note that the tool keeps a halo as a box. A halo cannot be narrower on the
pin side alone, so each bank kind gets one width for both its north and south
sides.

Each worker's region is 164 um high between its symbol cluster and window
bank 1, and 272 um high between window bank 0 and its extrinsic bank. The two
regions meet between window bank 1 and the extrinsic banks, where the
sequencer, the QPP generators and the crossbar sit.

Placement across the macro rows
-------------------------------

The placer measures a net straight across an SRAM, but the route goes round
the end of the macro row. In this arrangement no macro row lies inside a
worker's region, and the flow places by script only the cells whose place
is fixed by a pin:

* every SRAM capture flop beside the output pin that it captures;
* every register that drives only an SRAM input beside that input;
* the port registers beside their pins.

Trials without the capture or port rule met 8.8 ns at global route too, but
the placer then put the ``out_data`` registers up to 1,674 um from their pins
(``runs/placement-rules.rst``).

The earlier arrangement put the backward recursions in the symbol channels
and split each worker in three, so the flow also moved hand-off registers,
start registers and extrinsic output registers after global placement. The
trial of this arrangement without those moves (c4) ended global route at
-0.116 ns, against -0.142 ns with them (c2), so they were dropped. The trials
are recorded in ``runs/arrangements.rst``.

Pins
----

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
     - Layer
   * - West, middle
     - ``sym_valid``, ``sym_ready``, ``sym_sof``, ``sym_data[47:0]``
     - Metal3
   * - East, middle
     - ``out_valid``, ``out_ready``, ``out_eof``, ``out_data[31:0]``
     - Metal3
   * - North, over window bank 0 of worker 0
     - ``hclk``, ``hresetn`` and the AHB-Lite signals
     - Metal2
   * - South, under window bank 0 of worker 1
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - Metal2
   * - South, west end (south-west corner)
     - ``dec_clk``, ``dec_rst_n``
     - Metal2

The ``dec_clk`` pin faces the chip's clock pad. The ``sym_`` pins lie within a fifth
of the die height on either side of the centre line of the west edge, and
the ``out_`` pins within the packer gap on the east edge.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 25 12 48

   * - Clock
     - ``func``
     - ``shift``
     - Notes
   * - ``dec_clk``
     - 8.8 ns (base), 8.5 ns (ECO)
     - 40 ns
     - Pin at the south-west corner. Insertion at most 3.0 ns and skew at
       most 0.6 ns over the sinks, the flip-flop and SRAM clock pins. A clock gate is a node of the tree, and its enable is timed by the gating check.
   * - ``hclk``
     - 20 ns
     - 40 ns
     - Pin on the north edge, asynchronous to ``dec_clk``.

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns in every mode, with
5% OCV derates, early and late. No virtual clocks are used. Port delays count
from the mean clock arrival at the port registers. Every other clock in the
block is a gated copy of ``dec_clk`` or ``hclk``.

Clock gates
-----------

A clock gate (``icg``, around ``sg13g2_slgcp_1``) sits at the root of each
worker's branch and of the input writer's branch. Its enable is driven from
ungated logic, and ``scan_en`` opens it in scan shift. The symbol banks with
their capture and write flip-flops, the extrinsic banks, the output packer,
the sequencer and the crossbar stay on ungated ``dec_clk``, because the
writer, both workers and the packer all use the symbol banks. Each worker
region therefore has an ungated tap beside its gated one. The window banks
belong to one worker each and sit below its gate.

A gate is open only while its unit works. A worker's gate opens for the
whole decode of a frame, ``2 x 557 = 1,114`` cycles an iteration, and the
writer's while a symbol is offered or the last one is being written. While
the decoder is idle no gated clock has an edge.

Clock tree
----------

The ``dec_clk`` tree is designed, not left to the tool. A placed trunk with
double-width, double-spaced wiring runs from the pin at the south-west corner
north along the west channel to the centre line, and east to a root in the
crossbar channel at the die centre. From the root, branches run to the taps:
the gated and ungated taps of each worker region, the writer's gate and the
taps of the middle band. The writer's tap also hangs from the root, although
the trunk passes near it, so that its insertion matches the rest. The tool
builds the leaf trees below the taps. The flow then moves every buffer of
those trees to the middle of the pins that it drives, leaves first, because
the tool left about one buffer in six 300 um or more from its loads, and
those leaves came up to 0.8 ns late. Registers that the tool leaves on a net
that also drives tree buffers get a leaf buffer of their own, so that every
register sits the same number of stages below its tap.

The planned insertion is about 2.2 ns at the slow corner (estimate), against
the limit of 3.0 ns. The longest branch runs from the root to the far corner
of worker 0's symbol cluster. The trunk needs the 40 um west channel: with the
symbol cluster at the core edge, the pin's net went round symbol bank 2 and
the insertion rose to 3.37 ns (``runs/arrangements.rst``). The ``hclk`` tree
starts at its pin in the north slot beside window bank 0 of worker 0. The
project's clock script reports insertion and skew over the flip-flop and SRAM
clock pins at each corner, prints the clock gates' arrivals, and lists the
gate above every SRAM clock pin. The SDC sets no clock-path slew limit, so the
script judges none. The sign-off command's own clock check holds every clock
pin to 150 ps at the typical corner.

Resets
======

Both resets are active low and assert asynchronously. ``dec_rst_n`` passes a
two-flop reset synchronizer (``rst_sync``) for a synchronous release, and
``scan_mode`` bypasses it. ``hresetn`` is released by the AHB fabric in step
with ``hclk``, so the AHB-facing registers take it directly and it is timed
as an ``hclk`` input with recovery and removal checks. A synchronizer there
would lose the first transfers after release.

Configuration crosses to ``dec_clk`` by a handshake that runs all the time
and carries the whole configuration image in every round. The held registers
on both sides have no asynchronous reset and change only while the request is
low. The ``hclk`` held register loads only on a registered pulse that
``hresetn`` clears, so a reset in mid-round never tears the image. While
``dec_rst_n`` is asserted, the decoder's copy loads the reset values
synchronously. ``dec_seq`` applies the image at the next frame start. Counter
events cross the other way, and the counters themselves live in ``hclk``.

What each reset does at the ports, and the minimum reset lengths, are given in
the interface specification.

Modes and scan
==============

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``dec_clk`` 8.8 ns (8.5 ns after the ECO), ``hclk`` 20 ns
   * - ``shift``
     - 1
     - 1
     - both 40 ns from their ports

Every flip-flop is a scan flip-flop. The flow stitches eight chains
(``SCAN_CHAINS = 8``) by placement, and no chain mixes ``dec_clk`` and
``hclk`` flip-flops. Chain 0 holds the ``hclk`` flip-flops and chains 1 to 7
the ``dec_clk`` flip-flops. A chain may mix gated and ungated branches of one clock,
since every gate is open in shift. Scan ports are declared in the RTL, with
``scan_out`` tied low until stitching. The project's scan script shifts a
pattern through every chain of the stitched netlist.

Spare cells
===========

The base carries spare cells, so that a change of function found after
tapeout can be made in metal and vias alone, on the masks above the cells.
Revision B is the first such change (see Metal-only ECO below).

Cell mix
--------

A metal fix of this block's control logic (a decode of a counter, a term
added to an enable, a qualified event, a constant changed in the read
multiplexer) needs wide decodes, simple gates, a multiplexer and now and
then a register. Each cluster holds the cells below.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Cell
     - Count
     - Use
   * - ``sg13g2_inv_1``
     - 2
     - polarity
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - two-input terms
   * - ``sg13g2_nand3_1``, ``sg13g2_nor3_1``
     - 1 each
     - three-input terms, register index decodes
   * - ``sg13g2_nand4_1``, ``sg13g2_nor4_1``
     - 1 each
     - counter decodes
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - a term added to or taken from an existing net
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - a bit inverted under a condition, compares
   * - ``sg13g2_mux2_1``
     - 1
     - a source selected
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - and-or terms
   * - ``sg13g2_buf_2``
     - 1
     - a long or loaded patch net
   * - ``sg13g2_sdfrbp_1``
     - 1
     - a register, with Q and Q_N
   * - ``sg13g2_antennanp``
     - 2
     - a diode for a patch net over the antenna ratio, since a metal fix
       cannot add one
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 6 and 1
     - the cluster's own ties

Inputs are tied low through the cluster's ``sg13g2_tielo`` cells, at most
eight loads each as for every tie in the block, and the flip-flop's
``RESET_B`` is tied high. The diodes are left unconnected. The flip-flop's clock is on ungated ``dec_clk``.
A dont-touch flip-flop stops the tree builder (ODB-0370), so the flip-flops
are left free and are clocked from the start: the tree balances them with
the other sinks, and a fix that uses one changes no clock net. The cost is
one clock pin per cluster. The gates and ties are dont-touch from placement
to fill, so that no repair removes or resizes them. A spare flip-flop is on
no scan chain, and a fix that uses one leaves that register out of scan
unless the fix also stitches it. The floorplan check and the scan shift
check leave out cells named ``spare_*``.

Clusters
--------

The clusters are placed after global placement, ahead of the placement
repair, each as rows of about 24 um from its place, and the legalizer
settles them. Two clusters, 100 um apart, go to the free place nearest to
the centroid of the registers of each of the input writer, the sequencer,
the output packer and the AHB registers, where control fixes are most
likely. Then one cluster goes to the free place nearest to the centre of
each tile of a 5 x 3 grid over the core. No two clusters are closer than
100 um.

A place is free when the cluster's box, with 15 um all round for the
legalizer, lies inside the core less 60 um at each edge (the pin strips and
their port buffers), touches no macro halo and no placement blockage, and is
not in a channel. A channel is a gap of less than 120 um between a keep-out
above and one below. This takes in the symbol, alpha and crossbar channels
(40 to 80 um between halos) and leaves the worker bands between the symbol
clusters and the window banks (about 163 um) to the spares. After
legalization the placement stage checks every spare cell against the same
rule and stops if one is misplaced. The settings are in
``flow/settings.tcl`` (``spare_*``) and the script is ``flow/spares.tcl``.

Cell names give the cluster and its planned place in microns, for example
``spare_writer_x439y875_nand4_1_0``. The regions are ``grid``, ``writer``,
``seq``, ``packer`` and ``ahb``. The placement stage writes
``spares.rpt`` with each cluster, and ``checks/spare_list.tcl`` lists every
spare cell of a final database with its place and whether it is used.

.. list-table:: Spare cells of pass 38 (trial)
   :header-rows: 1

   * - Item
     - Figure
   * - clusters
     - 23 (15 grid, 8 beside units)
   * - cells
     - 644 (414 logic, 23 flip-flops, 46 diodes, 161 ties)
   * - area
     - 6,969 um2, 0.8% of the cell area
   * - share of the placed instances
     - 1.3% of 50,885

Metal-only ECO
==============

Revision B (interface, Revisions) is made by a metal-only ECO on the
timing ECO's final database of the same run, at 8.5 ns. No cell is added,
removed, moved or resized, and logic that the change leaves dead stays in
place.

The patch is derived from the RTL difference, which is two expressions:
the first term of ``sof_error`` in the input writer and the ID value in the
AHB read multiplexer. Each is written as a correction on the existing
netlist, at a register input or an output port buffer, so that the rest of
the netlist is not touched.

* SOF_ERRORS: the event register ``ev_sof_error_reg`` takes its old input
  AND NOT (``sym_sof`` AND ``count_q == 1``). A repeated ``sym_sof`` is the
  only case in which ``count_q`` is 1 on an accepted ``sym_sof``, since a
  frame start loads 1 and the count only returns to 1 through another frame
  start. Six spare gates: two NOR4, an inverter, a NOR2, a NAND4 and an
  AND2.
* ID: the ``hrdata[0]`` output buffer takes its old input OR (``read_q`` AND
  ``index_q == 0``), because ID is the only register at index 0 and bit 0
  of its revision A value is 0. Three spare gates: a NOR3, an AND2 and an
  OR2.

``flow/meco.tcl`` finds the registers, the buffered ``sym_sof`` and the
port buffer by name, takes for each gate the free spare of its kind nearest
to the cells that drive its inputs (and to the sink, for the last gate),
moves the spare's inputs from its tie nets to the patch's nets, and moves
the sink to the patch's output. It then clears the wires of every net whose
pins changed, routes them globally on the stored guides and in detail, and
fails on any router marker or antenna violation, since a diode would be a
new cell, on any signal net left without wires, or on negative slack. The
router cannot read back the wires of the 14 clock trunk nets, which carry a
non-default rule (it stopped with DRT-0206 on two of them), so these are
routed again with the changed nets. The detailed router may also move wires
of neighbouring nets, which changes metal only.

Sign-off proves the result equal to revision B's synthesized netlist and
RTL (``equiv`` and ``rtl``), and its ``[frozen]`` table holds the cells,
their places, fill, pins, outline, clock tree, TopMetal1 and TopVia1 of the
timing ECO's database. ``checks/mask_diff.py`` compares the two GDS files
layer by layer, and lists the layers that differ and their changed polygon
counts. Only metal and via layers may appear.

A spare's inputs leave their tie nets and join the patch's nets through
Metal1 pins, so the patch itself changes Metal1 to Metal3 and their vias at
the least, and the router's choice of layers for the longer patch nets and
the rerouted trunk adds the upper routing layers. To hold more masks you
would have to keep every net that the patch does not need as fixed wiring
(the block written as DEF, with those nets as special wires), route the
trunk only if the router can read its wires back, and keep the patch nets
short enough to stay on Metal2 and Metal3, with spares placed closer to the
logic that they join.

Power
=====

The supplies are VDD and VSS, and each SRAM's VDDARRAY joins VDD. The block
grid has three layers:

* Metal1 follow-pin rails along the rows.
* Metal5 horizontal straps, 2.0 um wide at a 75.6 um pitch, and at a 15 um
  pitch over the macros, where they cross the SRAMs' Metal4 supply pins. The
  64x64 banks are only 64.36 um high and still get at least four straps.
* TopMetal1 vertical straps, 4.0 um wide at a 75.6 um pitch, which are the
  block's supply pins.

TopMetal2 belongs to the chip. Static drop is at most 3% of the supply on each
rail (36 mV at 1.2 V), judged with the workload's activity and with feed
points where the chip's TopMetal2 straps cross the block's TopMetal1 straps.
The integration notes state the TopMetal2 pitch that is assumed.

Sign-off
========

The flow is the project's Yosys and OpenROAD Tcl, one script for each stage,
driven by make. Each stage has a target of its own (``synth``, ``floorplan``,
``scan``, ``pdn``, ``gpl``, ``place``, ``grt``, ``cts``, ``route``, ``drt``,
``finish`` and ``gds``), and ``make views`` builds the hand-off views of the
base revision, rebuilding every stage that is out of date. ``make check``
(also ``make ci``) runs the design check in both modes and the floorplan
check on the globally placed design. ``make test``, which CI runs, adds the
model check, the document check, sign-off's lock, design, bench, coverage
and mutant checks, the one-worker run, the reset simulation and early
sign-off on the globally placed design.

Sign-off runs ``signoff run signoff/sctcm_dec.toml`` together with the
project's own scripts below, and ``checks/run_all.sh`` runs the first three on
what make has built. ``make signoff`` builds the base revision to GDS and
views, runs the ECO stage on a copy of the routed base and builds the ECO's
GDS and views, then runs the command on both configurations, the floorplan
check on both final databases and ``checks/run_all.sh`` on each revision.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Script
     - Checks
   * - ``checks/scan_shift.sh``
     - a pattern shifted through every chain of the final netlist
   * - ``checks/reset_xprop.sh``
     - four-state simulation from an unknown start, with no control output
       unknown after the resets at their minimum lengths
   * - ``checks/clock_tree.tcl``
     - ``dec_clk`` insertion and skew over the flip-flop and SRAM clock pins at each corner and
       mode, the gate above every SRAM clock pin, and clock-path slew
   * - ``flow/check_floorplan.tcl``
     - utilization, keep-outs, pin sides, macro orientation, chains and
       routing layers of the placed design (in CI) and of the final
       database
   * - ``tb/run_workers1.sh``
     - the workload with ``WORKERS = 1`` against the model

The ECO stage counts the instances that it resizes, adds or moves against the
routed base (``checks/eco_budget.tcl``) and fails above 3% of the base
design's instances.

The RTL is flat at sign-off, so the block is a single level. Flat timing is
what the sign-off command already measures, and no script for timing across
levels is needed.

The ECO revision reaches 8.5 ns in timing ECO rounds on the routed 8.8 ns
database. Function, floorplan, macros, pins, grid and clock tree stay frozen,
and at most 3% of the instances are resized, added or moved. Each round
repairs on the extracted wires, routes the block again, and logs its WNS,
TNS, worst hold slack and the instances touched. The ECO has its own
configuration, ``signoff/sctcm_dec_eco.toml``, with a ``[frozen]`` table and
the same limits.

The clock tree's cells and connections stay frozen, but its wires do not, and
this is a listed miss. Each round clears every signal wire and routes the
block again in detail, the clock nets among them, because the router reads a
stored wire back at the default width and leaves the pins of the trunk's
0.40 um wires open (DRT-0206). The metal ECO routes the 14 trunk nets again
for the same reason. The insertion therefore moves a little from revision to
revision. In release 2.0 it is 2.112 to 2.438 ns (skew 0.326 ns) on the base,
2.111 to 2.434 ns (0.322 ns) on the timing ECO and 2.116 to 2.434 ns
(0.319 ns) on revision B, at the slow corner. Holding the clock wires as
fixed copies through both ECOs kept every wire but let the router come too
close to a trunk wire, which it reads at the default width, and sign-off
failed on that spacing (run record Passes 42 and 43). ``checks/clock_wires.tcl``, run
by ``make signoff``, compares the clock wires of the timing ECO with the
base's and those of revision B with the timing ECO's, and fails where a net
differs other than beside the clock pin of a sink that the ECO resized or
moved.

References
==========

* 3GPP TS 36.212, "Multiplexing and channel coding", Table 5.1.3-3.
* G. Ungerboeck, "Channel coding with multilevel/phase signals", IEEE
  Transactions on Information Theory, 1982.
* S. Benedetto, D. Divsalar, G. Montorsi and F. Pollara, "Serial
  concatenation of interleaved codes: performance analysis, design, and
  iterative decoding", IEEE Transactions on Information Theory, 1998.
