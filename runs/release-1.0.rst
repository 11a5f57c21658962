Release 1.0 (pass 31)
=====================

Pass 31 is ``make -j2 signoff`` in a clean checkout of ``12c9325``. It built
both revisions from synthesis to GDS and views, ran the sign-off command on
each and the project's own checks on each database, in one run.

Pass 30, the run before it
--------------------------

Pass 30 was the same command in a clean checkout of ``c1c7574``, the first
commit with the ECO round on the stored guides. Its global route reached
-0.679 ns (TNS -5.4 ns, overflow 0) and its detailed route 0 markers, with
-1.308 ns (TNS -43.0 ns, 144 endpoints) on the extracted wires. The routed
round then stopped, and make with it::

    drt repair 1: 390 cells changed
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: round.tcl, 8 GRT-0116

The round starts the incremental global route with ``-allow_congestion``, but
``global_route`` sets the congestion switch again on every call, and the call
that ends the incremental route did not repeat the option. The legalizer had
moved the round's 29 new wire buffers up to 204 um, because no row within
200 by 20 um or 400 by 40 um had room for them, and a few gcells ended over
their capacity. ``12c9325`` ends the incremental route with
``-allow_congestion`` as well, drops a routed round whose session fails or
that leaves more router markers than its input, and runs an ECO round again
with the whole-block route if it leaves markers. The same round, run again
with the fix on pass 30's routed database (6 threads, outside make), ended
the global route with a warning in place of the error::

    fix round 1: 390 cells changed
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
