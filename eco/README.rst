Timing ECO patches
==================

The 8.5 ns revision of ``sctcm_dec`` is a timing ECO on the routed 8.8 ns
database. It changes cell sizes, buffers and routing only, so it needs no RTL
or testbench change, and this folder holds no patch. The frozen RTL and the
base flow stay as they are, and ``make eco`` repeats the ECO from the base's
``build/flow/final.odb``.

Should a later ECO need a functional change, you put it here as a patch for
``patch -p1``, and make applies it to a copy of the RTL, never to ``rtl/``.

The rounds run ``flow/repair_routed.tcl`` at ``DEC_CLK_PERIOD=8.5`` until a
round gains nothing. Each round adds a row to ``build/eco/rounds.txt``:

============ ==================================================
Column       Content
============ ==================================================
setup_ns     worst setup slack, slow corner
tns_ns       total negative setup slack, slow corner
failing      endpoints with negative setup slack
hold_slow    worst hold slack, slow corner
hold_fast    worst hold slack, fast corner
touched      cells added, removed, resized or moved in the round
total        such cells since the base
percent      ``total`` over the base's cells, fill aside
============ ==================================================

``checks/eco_budget.tcl`` then compares the ECO database with the base and
fails above 3% of the base's cells, as the specification requires. The ECO
is signed off with ``signoff run signoff/sctcm_dec_eco.toml``.
