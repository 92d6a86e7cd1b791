Run eco_02_leaf_balance: the ECO's clock balance by leaves
==========================================================

Commit c7e54c5 replaced the ECO's whole-tree clock balance by a balance
on leaves (runs/full_06_clean_pass.rst, Cause and fix). This run tested
it on the base database of run full_06_clean_pass: a fresh clone of
commit c7e54c5 was given a copy of that run's base flow results (the
stages from synthesis to the base final report, whose inputs c7e54c5
does not change), and ``make signoff NUM_CORES=11`` ran the ECO, its
final report and GDS, the views, the sign-off run and the own checks
(1 h 51 min). A first attempt was killed for lack of memory in the ECO's
detailed routing while the sign-off of run full_06_clean_pass ran beside
it; the second ran alone.

ECO
---

.. code-block:: text

   ECO clock balance: before, clk: 12421 registers, arrival 432.1 to 487.3 ps at SS, skew 55.1 ps, median 461.0 ps
   ECO clock balance: 2 delay buffers taken from the heads of late trees; 46 delay buffers ahead of 46 early leaves, of 788 leaves
   ECO clock balance: predicted, clk: 12421 registers, arrival 448.9 to 487.3 ps at SS, skew 38.4 ps
   [INFO RSZ-0032] Inserted 338 hold buffers.
   ECO: 385 new or changed cells; wires of 104357 nets stripped for rerouting from their guides

The ECO's routing ended with no violation. Its final report:

.. code-block:: text

   slow  setup  worst slack     20.1 ps  total negative slack        0.0 ps
   slow  hold   worst slack     15.9 ps  total negative slack        0.0 ps
   fast  setup  worst slack    221.5 ps  total negative slack        0.0 ps
   fast  hold   worst slack     -0.9 ps  total negative slack       -0.9 ps

Sign-off and own checks
-----------------------

.. code-block:: text

   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.000907 ns (at least 0), u_pipe0/u_chroma_up/cr[3]$_SDFF_PP0_/QN to u_curve_gen/bin_count[0]$_SDFFE_PP0P_/SI; 1 of 28617 endpoints miss
         fail hold/shift/FF: the same path
   FAIL  clocks       16 of 18 items passed   (the two stale clock slew rows; TT clock slew 35.4 ps, 0 pins over 60)
   FAIL  rebuilt      2 of 4 items passed     (timing models of run full_05_clean_pass committed)
   SIGNOFF FAIL earwig_vpf (not signed off): 27 passed; failed: slack, clocks, rebuilt

   RESET X CHECK PASS
   SCAN SHIFT CHECK PASS
   physical at cts:   PASS clk_slow_skew: 36.6 ps
   physical at final: FAIL clk_slow_skew: 48.2 ps over 12421 register clock pins, bound 44.4 ps (415.2 to 463.3 ps); FF 39.7 ps
   selftest: 7 passed, 0 failed

Setup +20.1 / +163.2 / +221.6 ps at SS / TT / FF, hold +15.9 / +9.8 /
-0.9 ps, port skew of ``clk`` 17.6 ps, IR drop 1.44%, power 101.1 mW.

Result
------

The leaf balance missed its prediction: 48.2 ps (415.2 to 463.3 ps) on
the routed result against 38.4 ps predicted with derates (about 36.6 ps
without), and worse than the whole-tree balance on the same base database
(45.6 ps, run full_06_clean_pass). The earliest register, at 415.2 ps,
is earlier than the prediction allows, so either some added buffers
delayed their leaves less than the 20 ps assumed, or the new routing of
the changed upstream nets moved other leaves; the per-leaf arrivals of
this result were not read before the session's landing, so the cause is
not known. The one FF hold miss (-0.9 ps) is a scan-in path whose
margin moved with the new routing, after the ECO's repair on the base
parasitics.

Commit c7e54c5 is reverted, so the flow has the whole-tree balance of
run full_06_clean_pass again. The next step is to read this result's
per-leaf arrivals against the balance's prediction before any new ECO.
