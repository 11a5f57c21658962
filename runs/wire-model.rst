Wire model for placement estimates
==================================

The placement stages time the design on ``estimate_parasitics -placement``,
which multiplies the Steiner length of each net by the per-micron resistance
and capacitance of ``set_wire_rc``. The platform's values come from other
designs. This run compares them with extraction of the routed pass 2 database
(``8_2_drt.odb``) on every routed net and on the 50 worst setup paths of the
estimate, and fits values for this block. The fit is checked on the final
database of pass 3. All figures come from ``build/wire_model`` (``correlate.tcl``,
``analyze.py``, ``pass2_analysis.txt`` and ``pass3_analysis.txt``).

You run it as follows. The second command reads the SPEF files of the first::

    SDC_FILE=constraints/func.sdc FLOW_OUT=build/wire_model WIRE_RC_FILE=flow/wire_rc.tcl \
      openroad -threads 4 -exit -no_init build/wire_model/correlate.tcl
    openroad -python -exit -no_init build/wire_model/routed_nets.py \
      /var/cache/sctcm/build/pass2/8_2_drt.odb build/wire_model/pass2_routed_nets.txt
    python3 build/wire_model/analyze.py pass2 placement_setrc placement_fitted grt_setrc

Method
------

Clocks are propagated, as in the flow after the clock tree. Extraction uses
the kit's rules, as ``drt.tcl`` does. Note that ``extract_parasitics`` alone
leaves the timer on the last estimate (``extracted_only`` equals the global
route estimate exactly), so the script writes the SPEF and reads it back. The
Steiner length of a net is its estimated wire capacitance divided by the
platform's value. Resistance and capacitance are totals per net, wire only,
with coupling counted as ground. A net is "over SRAM" when the box of its pins
overlaps an SRAM.

Note that the estimate gives the ``-clock`` values only to clock nets that
drive no register (496 trunk nets here), and that the 1,067 clock nets that
reach flops take the signal values.

What the extraction shows
-------------------------

Nets clear of the SRAMs are routed 1.05 times their Steiner length and have
183 aF per Steiner micron, close to the platform's 173. Their resistance is
dominated by vias on short nets (12.9 ohm/um below 10 um) and falls to
1.2 ohm/um on nets of 400 to 800 um. Weighted by wire capacitance, so that the
long nets that set wire delay count most, it is 1.78 ohm/um, below the
platform's 2.07.

The 3,241 nets whose pins straddle an SRAM are routed 1.51 times their
Steiner length, and 498 of the 505 nets over 100 um that detour more than
twice their length are among them. The worst estimated path ends on one that
does not straddle a macro: ``_00256_`` runs 472 um along the channel between
window bank 0 of worker 0 and symbol bank 5 and is routed 1,653 um, with
240 fF extracted against 82 fF estimated. That path loses 3.7 ns between the
estimate and extraction. No per-micron factor covers such detours. A single
factor fitted to all nets (206 aF/um, 1.63 ohm/um) overestimated the typical
net by 15% and still missed that path by 3.2 ns, so it was dropped.

Fitted values
-------------

``flow/wire_rc.tcl`` keeps the platform's layer and via values for the global
route estimate and sets the values below, fitted on the nets clear of SRAMs.

.. list-table::
   :header-rows: 1

   * - Nets
     - Platform R (kohm/um)
     - Platform C (pF/um)
     - Fitted R (kohm/um)
     - Fitted C (pF/um)
   * - Signal and clock leaf
     - 2.07259e-3
     - 1.73072e-4
     - 1.78e-3
     - 1.83e-4
   * - Clock trunk
     - 2.48603e-3
     - 1.44812e-4
     - 1.56e-3
     - 1.75e-4

Net capacitance before and after
--------------------------------

Ratio of estimated to extracted wire capacitance per net (10th percentile,
median, 90th percentile) and of the totals, pass 2 ``8_2_drt.odb``.

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Platform
     - Fitted
     - Global route
   * - Signal, all
     - 50,539
     - 0.72 / 0.97 / 1.35, total 0.84
     - 0.76 / 1.02 / 1.43, total 0.89
     - 0.93 / 1.43 / 3.20, total 1.01
   * - Signal, clear of SRAMs
     - 47,298
     - 0.73 / 0.97 / 1.34, total 0.95
     - 0.77 / 1.02 / 1.42, total 1.00
     - 0.97 / 1.46 / 3.30, total 1.10
   * - Signal, over SRAMs, 100 um and longer
     - 2,097
     - 0.30 / 0.80 / 1.15, total 0.60
     - 0.31 / 0.84 / 1.22, total 0.63
     - 0.55 / 0.87 / 1.24, total 0.80
   * - On the 50 worst paths
     - 477
     - 0.71 / 0.93 / 1.31, total 0.84
     - 0.75 / 0.99 / 1.38, total 0.89
     - 0.67 / 1.22 / 2.85, total 0.83
   * - Clock trunk
     - 496
     - 0.66 / 0.85 / 1.14, total 0.76
     - 0.80 / 1.03 / 1.38, total 0.92
     - 0.69 / 1.19 / 1.89, total 0.96
   * - Clock leaf
     - 1,067
     - 0.82 / 1.00 / 1.21, total 0.80
     - 0.87 / 1.05 / 1.28, total 0.84
     - 0.99 / 1.28 / 1.67, total 1.09

On the final database of pass 3 (``backend/pass3/final.odb``, with fill) the
fitted values give 0.77 / 1.02 / 1.42 and a total of 0.996 on the 47,109 nets
clear of SRAMs, so the fit carries over to a later placement.

Path delay before and after
---------------------------

The 50 worst setup paths of the platform estimate at the slow corner,
each timed from the same start to the same end under every model. Delay ratio
is the estimated over the extracted data delay. Slack error is estimated minus
extracted slack.

.. list-table::
   :header-rows: 1

   * - Database
     - Model
     - WNS / TNS (ns)
     - Delay ratio p10 / p50 / p90
     - Slack error mean / worst (ns)
     - Paths within 0.2 ns
   * - pass 2 ``8_2_drt``
     - platform placement
     - -0.198 / -0.70
     - 0.934 / 0.968 / 0.982
     - +0.39 / +4.04
     - 20
   * - pass 2 ``8_2_drt``
     - fitted placement
     - -0.470 / -2.13
     - 0.956 / 0.987 / 1.001
     - +0.21 / +3.75
     - 36
   * - pass 2 ``8_2_drt``
     - single factor, all nets
     - -1.108 / -10.58
     - 1.009 / 1.035 / 1.049
     - -0.19 / +3.16
     - 8
   * - pass 2 ``8_2_drt``
     - global route
     - -3.514 / -126.55
     - 0.964 / 1.019 / 1.075
     - -0.07 / +0.74
     - 16
   * - pass 2 ``8_2_drt``
     - extracted
     - -3.602 / -120.93
     -
     -
     -
   * - pass 3 ``final``
     - platform placement
     - -2.327 / -23.71
     - 0.777 / 0.909 / 0.935
     - +1.43 / +3.26
     - 0
   * - pass 3 ``final``
     - fitted placement
     - -2.719 / -36.90
     - 0.799 / 0.938 / 0.959
     - +1.17 / +2.93
     - 1
   * - pass 3 ``final``
     - global route
     - -3.665 / -212.95
     - 0.834 / 0.931 / 0.995
     - +0.68 / +2.22
     - 12
   * - pass 3 ``final``
     - extracted
     - -4.421 / -210.63
     -
     -
     -

Lines from the run log (``run4.log``)::

    correlate: placement_setrc      slow setup WNS   -0.198 ns  TNS     -0.702 ns
    correlate: grt_setrc            slow setup WNS   -3.514 ns  TNS   -126.547 ns
    correlate: placement_fitted     slow setup WNS   -0.470 ns  TNS     -2.134 ns
    [INFO RCX-0045] Extract 52288 nets, 336700 rsegs, 336700 caps, 513739 ccs
    correlate: extracted            slow setup WNS   -3.602 ns  TNS   -120.926 ns

The fitted values bring the typical net and path into line, but the worst
paths of this block run through nets that detour round the SRAMs, and only
the global route estimate sees those. On pass 3, whose worst paths had
already been repaired on the global route, the remaining 50 are mostly such
nets, and no placement model comes within 0.2 ns on them.

What was not checked
--------------------

- Hold and the fast corner were not compared.
- The fit was not tried in a flow run, so its effect on the buffers that
  placement repair inserts is not known.
- Horizontal and vertical values (``-h_capacitance``, ``-v_capacitance``)
  were not fitted separately.
- The layer and via values for the global route estimate were kept. Its
  resistance is low (median 0.71 of extracted) and its capacitance high on
  short nets (median 2.31 below 10 um).
- Pin capacitance is not part of the ratios. For short nets it is most of
  the load, so their ratios overstate the effect on delay.
- Fill is not seen by this extraction. Pass 2's final database with fill
  (``pass2/final.odb``) gives the same resistance and capacitance on every net as
  ``8_2_drt.odb`` (only filler instance names are added to the name map), so the coupling to fill is not in any figure here.
