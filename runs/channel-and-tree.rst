Symbol channels, tree buffers and hand-off registers (passes 13 to 16)
======================================================================

Pass 10 overflowed in the east half of worker 1's symbol channel, between
symbol banks 3 and 7, and nowhere else. Counting the global-route guides that
cross a vertical line through the channel at x = 1,400 um gave the cause::

    pass 10, worker 1's channel (140 um), x = 1400 um:   491 nets
    pass 10, worker 0's channel (140 um), x = 1400 um:   437 nets
    congestion report: capacity 25 in each 7.2 um gcell of the channel

With the layer adjustments, a 140 um channel holds about 19.4 gcells of 25
horizontal tracks, or about 486 tracks, so worker 1's channel was full before
any repair buffer was added. The nets are the symbol read data on their way to
the steering registers and the worker's branch-metric logic, the write data
and addresses of the four banks, and their repair buffers. A wider channel is
the only fix that does not change the RTL. The inner symbol row of each worker
stood back to back with the extrinsic bank (57 um) and the outer window bank
(49 um), where no pins face and no rows are needed, so ``symbol_channel``
went from 140 to 170 um and the inner rows moved 30 um towards the centre
line. The keep-outs of the facing backs now overlap, and no thin band of rows
is left between them.

Pass 13 ran the committed flow with this floorplan. Its global route had no
overflow before the repair and 1 after it, and 475 nets crossed the same line
in a channel of about 590 tracks. Its timing was worse than pass 10's, and
the cause was the tree::

    cts: final    clock_ungated_tap_2   244 sinks, arrival 2.293 to 3.169 ns
    cts: final    clock_worker_0_tap_2  525 sinks, arrival 2.293 to 3.000 ns
    route: overflow 0, wire length 5321138 um
    slow  setup WNS   -3.968 ns  TNS   -158.711 ns
    slow  hold  WNS   -1.476 ns  TNS    -26.642 ns

The late sinks hung on leaf buffers with 0.76 to 0.81 ns of delay, fed by
nets of 0.34 to 0.38 pF. ``clkbuf_leaf_53_clock_worker_0_tap_2_net`` stood at
(635, 1202) um in worker 0's symbol channel, and its eight registers at
(614 to 637, 809 to 843) um. Its driver stood at (90, 454) um. Of the 1,297
buffers that the tree builder placed below the taps, 221 stood 300 um or more
from the middle of their loads and 164 more between 150 and 300 um. The
flow's clean-up moved a buffer only when it had been dropped on a full row or
a macro, so these stayed where the builder put them.

``flow/cts.tcl`` now moves every tree buffer to the middle of the pins that
it drives, leaves first and then each level above once its loads have moved,
on the nearest row with room within 60 um, else on the nearest row. Pass 14
is pass 13 with this change, run by make at 8 threads on commit ``9261be7``.
The same stage at 4 threads gave the same figures.

.. list-table::
   :header-rows: 1

   * - Pass
     - Change
     - Tree sinks, estimate (ns)
     - Setup after tree (ns)
     - Grt overflow before / after repair
     - Grt setup WNS before / after repair (ns)
     - Grt hold after repair, slow / fast (ns)
   * - 10
     - symbol channels 140 um
     - 2.186 to 2.630
     - -0.253
     - 219 / 894
     - -2.937 / -3.904
     - -0.895 / -1.049
   * - 13
     - symbol channels 170 um
     - 2.293 to 3.169
     - -0.575
     - 0 / 1
     - -3.968 / -4.580
     - -0.517 / -0.541
   * - 14
     - as 13, tree buffers at their loads
     - 2.199 to 2.535
     - -0.103
     - 0 / 0
     - -5.285 / -4.749
     - -0.278 / -0.381
   * - 15
     - as 14, hand-off registers beside their sources
     - 2.198 to 2.583
     - -0.073
     - 0 / 0
     - -4.283 / -0.820
     - -0.005 / -0.067
   * - 16
     - as 15, alpha channels blocked in global placement, placed again
     - 2.219 to 2.525
     - +0.100
     - 0 / 0
     - -2.262 / -2.413
     - -0.137 / -0.433

The figures come from ``floorplan.log``, ``cts.log``, ``cts_slack.rpt`` and
``route.log`` of each run. Pass 13 was stopped at the start of detailed
route, since its tree had been replaced.

Hand-off registers
------------------

Pass 14's worst 14 endpoints at global route were worker 0's
``alpha_relative`` registers, from -4.75 ns down to -1.46 ns after the
repair. The register is the first of the three that carry worker 0's last
alpha to worker 1 (``alpha_relative``, ``alpha_saved_q`` and worker 1's
``peer_q``), and the placer had put it at (1552, 64) um, beside worker 1,
while its source registers stood north of worker 0's window banks. The path
therefore crossed all four window banks, and the global route took its
nets round them::

    rebuffer16638/X   at 1680.0 1077.3   pins 192 um apart   guides 1325 um
    _63401_/Y         at 1616.6  873.2   pins 546 um apart   guides 1778 um

``flow/gpl.tcl`` now moves the registers that hand metrics to the other
worker (``handoff_registers`` in ``flow/settings.tcl``) to the middle of
their source registers after global placement and holds them there until
legalization, so the crossing falls on the register-to-register hop that
follows. In pass 15 the repair at global route then reached -0.820 ns with
no overflow. A second placement in the placer's incremental mode was tried
with it and did nothing (``GPL-0156 Identified all instances as placed.
Skipping incremental mode``), so the step is a move alone.

Pass 16 also blocked both alpha channels during global placement, because
pass 14 had forward-recursion logic in worker 0's alpha channel whose nets
were routed round window bank 0, and placed the whole design again with the
hand-off registers held. Its worst paths moved to the backward recursions,
spread along worker 0's symbol channel and across the inner symbol row
(a loop net with pins 243 um apart and 1,872 um of guides), and the repair
at global route ended at -2.413 ns. The channel blockage and the second
placement were therefore dropped, and pass 15 went on to detailed route.

Pass 15 through detailed route, and the repair rounds
-----------------------------------------------------

Pass 15 went on to detailed route. The router ended with no markers, and four
rounds of antenna repair left 5 of 205 nets over the ratio::

    antennas: round 0, 205 nets over the ratio
    antennas: round 4, 5 nets over the ratio
    drt: 0 markers
    extract drt_repair_1.before: setup -2.017 ns, TNS -93.6 ns, 184 endpoints, hold 0.039 slow -0.028 fast

The worst routed endpoints are again worker 0's ``alpha_relative``
registers (-2.017 ns), then the backward recursions of both workers
(``beta[35]`` -1.671 ns, ``beta_last[6]`` -1.594 ns). The registers now stand
beside their sources, but the logic of their inputs was left where the
placer had put it, across window bank 0, and its nets still run round the
bank.

The repair round of pass 14 had crashed in the router, in the session of the
first detailed route, after 277 cells were changed::

    drt repair 1: 277 cells changed, 719 nets to route again
    Signal 11 received
     3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
     4# drt::FlexGCWorker::Impl::initPA0(drt::frDesign const*)

So the rounds now run in sessions of their own and route the whole block
again. Pass 15's first round repaired 268 cells (the estimate reached
-0.225 ns), and the new global and detailed routes then sent the inputs of
the ``alpha_relative`` registers on new detours::

    drt: repair round 1, setup -7.141 ns, TNS -103.6 ns, hold -0.055 slow -0.182 fast, 632 cells touched, 11 antenna nets, 0 markers

The round made timing worse, so the second round was stopped and
``routed_repair_rounds`` is now 0. Pass 15's routed database without a round
is the base of this record, and its sign-off run is in ``runs/signoff.csv``.
