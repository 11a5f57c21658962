8.5 ns ECO on pass 20
=====================

``make eco ECO_ROUNDS=1`` ran the ECO stage on pass 20's final database
(``/var/cache/sctcm/pass20/build/eco``). A timing ECO needs no RTL patch, so
``eco/`` holds none. The stage times the base at 8.5 ns, runs one repair round
in a session of its own with the rules of ``runs/routed-rounds.rst`` (global
route kept, setup repaired without new buffers, legalization that keeps cells
on their side of the macro rows), and fills the result. The round limit was
set to one on the command line because a round takes about 48 minutes. The
round table (``build/eco/rounds.txt``)::

    round    period  setup_ns     tns_ns failing  hold_slow  hold_fast  touched    total percent  antenna markers  minutes
    base       8.50    -2.633      -45.2     137      0.107      0.010        0        0    0.00        7       -      1.1
    round1     8.50    -3.041      -72.8      91      0.106      0.027      181      181    0.34        4       0     47.7

The round's repair stopped at once on a net whose global route misses a pin::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'rebuffer16927/X' and net 'net16926' at grid (450000, 212400): found route to 4 pins, expected 5
    eco round 1: the changed nets are timed on placement estimates from here

It then ran on placement estimates for the changed nets and expected
-1.044 ns, with 98 cells sized up, 118 pin swaps and 7 hold buffers. After
the detailed route, fewer endpoints fail (137 to 91) and hold stays met, but
the worst slack and the total are worse. The worst paths are again worker 0's
``alpha_relative`` inputs across window bank 0 (-3.041 ns), now followed by
``fwd_acs_valid`` into worker 0's alpha registers (-2.739 ns). On Steiner
estimates the repair cannot see that these nets go round the bank, which is
the same cause as in the base.

The budget check counts against the base's 53,235 cells other than fill::

    added            83
    removed           3
    resized          95
    moved             0
    touched         181
    eco_budget: PASS, 0.34% of the base's cells touched (limit 3.0%)

The first start of this stage, before the fallback was written, stopped on the
same error (``build/eco_failed``).

What was not done: further rounds, since this one made the worst slack worse,
and a fix for the failed global-route estimate at its cause.
