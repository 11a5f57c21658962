=======================================
Read-back of the views of routed pass 3
=======================================

``checks/views_readback.tcl`` was run on the views of routed pass 3
(``/var/cache/sctcm/build/backend/pass3/views``) with 2 threads. It ends in
FAIL with 3 mismatches, each a defect of that set and not of the script.

The netlist with physical cells is missing, because ``flow/views.tcl`` copies
``final.v``, which ``flow/finish.tcl`` writes with ``-remove_cells`` of the
fill cells. A plain ``write_verilog`` on pass 3's ``final.odb`` gives 47,563
fill instances, and with that file added the netlist check passes
(``build/views_check/readback_plus.log``).

The slow and fast SPEF both carry ``*C_UNIT 1 PF`` and are identical apart
from their date line. Pass 3 was written before ``extract_corners`` scaled
the unit (1.12 slow, 0.88 fast), so the next run of ``make views`` is expected
to clear this. It has not been run here.

Everything else matched: 201 of 201 signal pins on their planned edges (51
west, 35 east, 95 north, 18 south, ``dec_clk`` at x 14.78 and ``dec_rst_n``
at x 19.58 on the south edge), obstructions on Metal1 to Metal5 and
TopMetal1, 29 VDD and 28 VSS TopMetal1 straps, both clock pins and every
``sym_data`` and ``out_data`` arc at all three corners, ``report_checks``
paths through the macro at each corner, a GDS box of 0 0 2187.36 1458.24 um
equal to the LEF, and 201 of 201 pin labels on their layer within the LEF
shape.

.. list-table::
   :header-rows: 1

   * - Input
     - Mismatches
     - Result
   * - pass 3 views
     - 3 (physical netlist missing, slow and fast SPEF unit)
     - FAIL
   * - pass 3 views with a physical netlist from ``final.odb``
     - 2 (SPEF unit)
     - FAIL
   * - copy with ``out_data[0]`` 5 um inside the east edge, fast Liberty removed
     - 6
     - FAIL
   * - missing folder
     - 12
     - FAIL

Lines from the bad copy::

  views_readback: MISMATCH missing view sctcm_dec_fast.lib
  views_readback: MISMATCH pin out_data[0] is on edges {}, planned east
  views_readback: MISMATCH pin out_data[0] has no GDS label on its layer within its LEF shape
  views_readback: 6 mismatches
  views_readback: FAIL

Not checked on pass 3: a PASS on a complete set, which needed a rerun of
``make views``, and the ECO set, which did not exist then.

Pass 15
-------

``make views`` on pass 15 wrote every view, each Liberty corner in a session
of its own, and the read-back passed::

  views_readback: pins on their planned edges: 51 west, 35 east, 95 north, 18 south, 2 corner, of 201
  views_readback: slow sctcm_dec_slow_1p08V_125C: clock pin dec_clk, tree path rise min 1.94600, max 2.62203 ns
  views_readback: fast sctcm_dec_fast_1p32V_m40C: clock pin dec_clk, tree path rise min 0.89835, max 1.27611 ns
  views_readback: 201 of 201 LEF signal pins have a GDS label on their layer within their shape
  views_readback: PASS

The fast view's clock-tree arcs are shorter than the slow view's, as they
must be when each corner is written alone.

Pass 20
-------

``make views`` on pass 20 (``/var/cache/sctcm/pass20/build/views``) wrote
every view in the same way, and the read-back passed::

  views_readback: pins on their planned edges: 51 west, 35 east, 95 north, 18 south, 2 corner, of 201
  views_readback: slow sctcm_dec_slow_1p08V_125C: clock pin dec_clk, tree path rise min 2.01481, max 2.62450 ns
  views_readback: typical sctcm_dec_typ_1p20V_25C: clock pin dec_clk, tree path rise min 1.33336, max 1.77990 ns
  views_readback: fast sctcm_dec_fast_1p32V_m40C: clock pin dec_clk, tree path rise min 0.93929, max 1.29182 ns
  views_readback: sctcm_dec.gds: top cells sctcm_dec, box 0.0 0.0 2177.28 1451.52 um, 203 top-level labels
  views_readback: 201 of 201 LEF signal pins have a GDS label on their layer within their shape
  views_readback: PASS

ECO on pass 20
--------------

``make eco-views`` on the ECO database of ``eco-pass20.rst``
(``/var/cache/sctcm/pass20/build/eco_views``) wrote the same set at 8.5 ns,
and the read-back passed::

  views_readback: slow sctcm_dec_slow_1p08V_125C: clock pin dec_clk, tree path rise min 2.00333, max 2.62491 ns
  views_readback: typical sctcm_dec_typ_1p20V_25C: clock pin dec_clk, tree path rise min 1.32527, max 1.77805 ns
  views_readback: fast sctcm_dec_fast_1p32V_m40C: clock pin dec_clk, tree path rise min 0.93521, max 1.28619 ns
  views_readback: PASS

Pass 22 and its ECO
-------------------

``make signoff`` wrote the views of pass 22 (``build/views``) and of its ECO
at 8.5 ns (``build/eco_views``, ``eco-pass22.rst``), and both read-backs
passed. Base::

  views_readback: slow sctcm_dec_slow_1p08V_125C: clock pin dec_clk, tree path rise min 2.00541, max 2.75235 ns
  views_readback: typical sctcm_dec_typ_1p20V_25C: clock pin dec_clk, tree path rise min 1.30289, max 1.89861 ns
  views_readback: fast sctcm_dec_fast_1p32V_m40C: clock pin dec_clk, tree path rise min 0.92088, max 1.39050 ns
  views_readback: 201 of 201 LEF signal pins have a GDS label on their layer within their shape
  views_readback: PASS

ECO::

  views_readback: slow sctcm_dec_slow_1p08V_125C: clock pin dec_clk, tree path rise min 1.99289, max 2.69208 ns
  views_readback: typical sctcm_dec_typ_1p20V_25C: clock pin dec_clk, tree path rise min 1.29468, max 1.85679 ns
  views_readback: fast sctcm_dec_fast_1p32V_m40C: clock pin dec_clk, tree path rise min 0.91522, max 1.36201 ns
  views_readback: 201 of 201 LEF signal pins have a GDS label on their layer within their shape
  views_readback: PASS

Pass 27
-------

``make views`` in pass 27's checkout (``backward-loop.rst``) wrote the base
views again, and the read-back passed. The ECO's views of pass 27 were not
built::

  views_readback: slow sctcm_dec_slow_1p08V_125C: clock pin dec_clk, tree path rise min 1.99494, max 2.52050 ns
  views_readback: typical sctcm_dec_typ_1p20V_25C: clock pin dec_clk, tree path rise min 1.29569, max 1.71232 ns
  views_readback: fast sctcm_dec_fast_1p32V_m40C: clock pin dec_clk, tree path rise min 0.91532, max 1.23060 ns
  views_readback: 201 of 201 LEF signal pins have a GDS label on their layer within their shape
  views_readback: PASS
