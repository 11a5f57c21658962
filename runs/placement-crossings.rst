Logic placed across the macro rows (passes 21a to 21h)
======================================================

Pass 20 missed setup by 2.333 ns on worker 0's ``alpha_relative`` registers.
These runs found why the placer left that logic on both sides of window bank
0, moved it, and tried three ways of holding the backward recursions
together, which are now the worst paths. Each run is a scratch checkout of
the flow taken to global route with 4 or 6 threads, judged on the figures
that ``flow/route.tcl`` writes. Pass 22 is the full run of the change that
was kept.

The shared subtraction
----------------------

The worst path of pass 20 (sign-off, slow corner) starts at the alpha
register and runs through 20 cells that sit on both sides of the bank, which
spans y = 949 to 1,013 um and blocks Metal1 to Metal4::

    alpha[1]_reg/Q        271.5 fF  0.957 ns
    _33199_ (1671, 900)   xnor2_1   1.402 ns   alpha channel
    _33203_ (1675, 881)   nor2b_2   1.350 ns   alpha channel, 253 fF
    _33204_ (1706, 1062)  a21oi_2             north of the bank
    _63349_ (1909, 1074)  xnor2_1             north of the bank
    wire13096 (1648, 903)                     alpha channel
    _63367_ (1423, 885)   nand2_2   1.301 ns   alpha channel, 312 fF
    wire13082 (1588, 1055)                    north of the bank
    alpha_relative[2]_reg/D  12.769 ns   slack -2.333 ns

``relative(alpha)`` and the window bank's write data ``alpha_normal`` both
subtract state 0 from the other three metrics, and synthesis builds that
subtraction once. Its first cells are pulled into the alpha channel by the
window bank's write-data registers, the saturation and the registers stay
north with the forward recursion, and the path crosses the bank four times
(each crossing is about 900 um of route round the bank's west end). The
hand-off step in ``flow/gpl.tcl`` moved only the registers (pass 15), and a
trial that also moved the logic that no other register reads (pass 17) left
the shared cells where they were.

``flow/gpl.tcl`` now moves every cell of the hand-off registers' input cone,
shared ones included, to the median of their source registers. The cone then
crosses the bank once, between the subtraction and the write-data registers
at the macro's pins, which has a cycle to itself. The ``alpha_saved``
registers, which launch the hop to worker 1, follow ``alpha_relative``, which
also removes pass 20's worst clock-pin slew (``alpha_saved[14]_reg`` sat
beside worker 1 on a leaf whose other sinks were in the alpha channel).

Runs
----

Figures at the slow corner on global-route parasitics, before and after the
repair in ``flow/route.tcl``. Overflow was 0 in every run that reached global
route.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against pass 20
     - Before repair (WNS / TNS, ns)
     - After repair (WNS / TNS, ns)
     - Worst path after repair
   * - pass 20
     - none
     - -4.267 / -241.7
     - -1.214 / -6.8
     - worker 0 ``alpha_relative``
   * - 21a
     - hand-off cone moved, and source registers more than 100 um from the others
     - -3.464 / -167.7
     - -0.706 / -4.2
     - worker 0 forward loop into ``alpha[0]_reg``
   * - 21b
     - 21a, and each recursion's loop fenced where the first placement put it
     - stopped in global placement (GPL-0305)
     - not reached
     -
   * - 21c
     - 21a without the stray registers, loops and start registers held in place for a second placement, cells moved across macros by route length
     - -6.285 / -608.0
     - stopped
     -
   * - 21d
     - 21c without the moves across macros
     - -4.833 / -528.2
     - stopped
     -
   * - 21e
     - hand-off cone moved, ``alpha_saved`` beside ``alpha_relative``, scan outputs buffered
     - -3.241 / -171.7
     - -0.827 / -4.2
     - worker 1 backward loop into ``beta_last[25]``
   * - 21f
     - 21e, and cells moved across macros by route length
     - -3.600 / -139.7
     - -2.088 / -18.3
     - worker 1 backward loop into ``beta[14]``
   * - 21g
     - 21e with a timing-driven net weight of 4.0 in global placement (1.9 stock)
     - -2.979 / -187.8
     - -0.822 / -5.6
     - worker 1 backward loop into ``beta[34]``

   * - 21h
     - pass 22's flow, and the registers that each recursion's loop feeds (metric copies and ``beta_last``) held at the middle of its loop registers
     - -5.779 / -273.2
     - -4.875 / -98.7, overflow 72 after repair
     - worker 0 ``bwd_load_reg`` into ``beta[20]``

21e is the committed flow. What the other runs showed:

* 21a moved five alpha registers that the placer had left in the channel, but
  not the select in front of each, so the forward loop reached them over the
  bank. Registers are no longer moved as strays.
* 21b: with four fences (``odb::dbRegion_create``, ``EXCLUSIVE``, one group
  each), the placer reported 208,761 um2 of fixed cells in every 40,000 um2
  fence and a negative utilization, and diverged::

      [INFO GPL-0019] Utilization:                   -13.691 %
      [WARNING GPL-0302] Target density 0.6520 is too low for the available free area.
      Automatically adjusting to uniform density -0.1300.
      [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

  The fences stood clear of every macro and its halo, and the same figure was
  reported for all four, so it is not the fixed area inside them. The cause
  was not looked into further.
* 21c and 21d held each loop's 40 registers and the registers that load its
  start value at the loop's middle and placed again. The second placement
  split worker 0's backward loop across symbol bank 4 (10% to 90% of its
  cells between y = 983 and 1,240 um, against 1,191 to 1,244 in 21a), and
  global route before repair was 1.6 to 3 ns worse than 21a.
* 21f moved single cells to the side of a macro where their nets were
  shorter, counting the way round the macro (234 cells in three sweeps). A
  cell is usually tied to neighbours on its own side by shared selects and
  placement buffers, so the moves split clusters, and the result was worse.
* 21h held the 40 metric copies (and the 40 ``beta_last`` registers of each
  backward loop) at the middle of the loop registers, since the placer had put
  worker 1's ``beta`` copies beside the marginalization unit, 600 um east of
  the loop (pass 22 at global route: ``loop_metric[0]`` to ``beta[13]``,
  -0.461 ns). At placement the loop paths stayed the worst (-0.411 ns, pass 22
  -0.089 ns), and at global route the copies' long outputs to the
  marginalization unit and the boundary store crowded the symbol channels
  (overflow 72 after repair, wire length 5.91 mm against 5.04 mm).
* 21g gave the same worst slack after repair as 21e (-0.822 against -0.827 ns)
  with a worse TNS, and the worst path stayed in worker 1's backward loop.

Pass 22
-------

Pass 22 is ``make signoff`` in a clean checkout of ``259e166``, the flow of
21e, on 8 threads. Its global route had no overflow before or after the
repair (-3.301 ns before, -0.461 ns and TNS -3.3 ns after), and the detailed
route ended with 0 router markers. Extracted, before and after the routed
repair round in ``flow/drt.tcl``::

    extract drt_repair_1.before: setup -1.226 ns, TNS -25.9 ns, 64 endpoints, hold -0.014 slow -0.095 fast
    drt: repair round 1, setup -0.791 ns, TNS -6.1 ns, hold 0.100 slow 0.003 fast, 312 cells touched, 1 antenna nets, 0 markers

.. list-table:: Pass 20 and pass 22, slow corner, sign-off (``--record``)
   :header-rows: 1

   * - Figure
     - Pass 20
     - Pass 22
   * - Setup WNS / TNS
     - -2.333 / -21.5 ns
     - -0.791 / -6.1 ns
   * - Failing endpoints
     - 41
     - 31
   * - Hold WNS (fast)
     - +0.010 ns
     - +0.003 ns
   * - Slew and capacitance pins over (slow)
     - 9 and 22
     - 10 and 16
   * - Ports without a buffer
     - 8 (``scan_out``)
     - 0
   * - Clock pins over 150 ps (typical)
     - 9 (worst 241 ps)
     - 6 (worst 232 ps)
   * - Antenna nets
     - 7
     - 1
   * - Wire length
     - 4.02 m
     - 3.97 m

``alpha_relative`` is no longer the worst endpoint. Its worst path now starts
at ``alpha[20]_reg``, one of the alpha registers that the placer left in the
alpha channel, and crosses the bank once (-1.226 ns before the round). The
worst paths after the round are worker 1's backward loop into ``beta_last``
and ``beta``.

What is left
------------

After repair at global route the worst paths of 21e are the backward
recursions, whose loop logic the placer spreads along the symbol channels
(21a at placement, 10% to 90% of the loop cells: worker 0 over 444 um, worker
1 over 659 um, both about 50 um high). A channel is 110 um of rows between
its banks' halos and also holds the capture registers of four banks and the
branch metrics, so a loop of about 2,000 cells runs along it. The worst path
of 21e goes 564 um west along the channel and then north round symbol bank 6
to ``beta_last[25]``. No change here closed that. Widening the symbol
channels or moving the backward recursions out of them are floorplan changes
that were not tried.
