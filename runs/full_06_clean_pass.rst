Run full_06_clean_pass: make signoff from a clean checkout of 41ed373
=====================================================================

A fresh clone of the repository at commit 41ed373, with an empty build
folder, ran ``make signoff NUM_CORES=11``: every flow stage, the timing
ECO with its final report and GDS, the views, the whole sign-off run and
the project's own checks, in one call and with no step run by hand
(3 h 9 min). The RTL is that of commit 990c2fb, as in run
full_05_clean_pass.

The run closed the clock slew at TT (34.7 ps against 60 ps; 71.5 ps on
run full_05_clean_pass) and broke the register skew of the own physical
check on the final database (45.6 ps against 44.4 ps). Its ECO stage was
therefore replaced (commit c7e54c5) and run again on this run's base
database (runs/eco_02_leaf_balance.rst). No layout picture is committed
for this run, since its final database is not the released one.

Changes since run full_05_clean_pass
------------------------------------

- e86a691: the tree stage's split and move of far leaves also take leaves
  that carry the tree builder's dummy loads, which go with the buffer. On
  run full_05_clean_pass one such leaf (``clknet_4_3__leaf_u_pipe0/pixel_clk_tap6``)
  was 27 to 41 um from its registers and gave the 71.5 ps clock edge at TT.
- e13a24b: the ECO leaves the registers of leaves that its own leaf step
  moves or splits out of the balance's figures (this run's ECO moved none).

Flow stages
-----------

All stages used 11 threads. Times and peak memory from each stage's log:

.. code-block:: text

   1_2_yosys           3:22   0.4 GB
   2_1_floorplan       1:18   1.1 GB
   3_3_place_gp        5:15   2.1 GB
   3_4_place_resized   2:02   1.3 GB
   3_5_place_dp        2:09   1.4 GB
   4_1_cts             7:32   2.3 GB
   5_1_grt             6:25   3.5 GB
   5_2_route          58:31  35.1 GB
   6_report            6:19   4.4 GB
   6_0_eco            54      (ECO, with its detailed routing; from the log's times)
   6_report (eco)      6:04   4.4 GB

The tree stage, with e86a691, split 23 leaves (6 on run full_05_clean_pass)
and moved 19 leaf buffers to the centre of their registers (5):

.. code-block:: text

   Clock tree: 23 leaves wider than 30.0 um split, 24 buffers added, 19 leaf buffers moved to the centre of their registers
   Clock tree: 1 registers on branch nets given a buffer of their own
   [INFO RSZ-0032] Inserted 2359 hold buffers.
   worst slack max 39.43
   worst slack min 9.86

Own check at the tree stage (make signoff, on 4_cts.odb with placement
parasitics): register skew 36.6 ps at SS (446.2 to 482.8 ps), 25.9 ps at
FF, PASS.

Global routing had no overflow (791,863 um) and +10.0 ps setup at SS.
Detailed routing went from 24,640 violations in iteration 0 to none, with
about 614,400 um of wire and 1,030,004 vias. The base final report:

.. code-block:: text

   slow  setup  worst slack     26.2 ps  total negative slack        0.0 ps
   slow  hold   worst slack     19.7 ps  total negative slack        0.0 ps
   fast  setup  worst slack    226.1 ps  total negative slack        0.0 ps
   fast  hold   worst slack     -4.1 ps  total negative slack      -14.0 ps

The register skew on the routed base database
---------------------------------------------

The per-register clock arrivals of the base database were read beside the
run with the own check's method (rising arrival at every flip-flop clock
pin, flow SPEF, no derates) by a script outside the repository. The
register skew at SS was 52.5 ps (411.5 to 464.1 ps), against 43.1 ps on
the base database of run full_05_clean_pass. One local tree made the
difference: ``u_pipe0/u_pixel_gate/u_icg_tap6`` spread over 33.4 ps inside
itself (leaf means 411.6 to 445.0 ps), and ``u_curve_gen/u_run_gate/u_icg_tap6``
over 29.2 ps (434.6 to 463.8 ps); no other tree spread over 17.2 ps.

Six leaf buffers of the first tree stand 25 um west of the other
thirteen (x about 155 um against 180 to 195 um), at the centre of their
registers, where the tree stage moved them. Their input wires, from the
tree's first-level buffer, are now the long ones, and their registers are
clocked 20 to 27 ps after those of the leaves that stayed (441.4 to
445.6 ps against 411.5 to 435.9 ps). On run full_05_clean_pass, with the
leaf buffers together, the same tree spread over 17.3 ps (443.9 to
461.2 ps). On placement parasitics the tree stage saw too little of this
(36.6 ps over the die). The tree stage's balance, which moves whole
trees, then set that tree by its mean.

ECO
---

.. code-block:: text

   ECO: before repair
   worst slack max 26.19
   worst slack min -4.10
   ECO clock balance: before, clk: 12421 registers, arrival 432.1 to 487.3 ps at SS, skew 55.1 ps, median 461.0 ps
   ECO clock balance: round 1, 7 delay buffers added and 7 removed, clk: 12421 registers, arrival 430.5 to 489.3 ps at SS, skew 58.9 ps, median 461.4 ps
   ECO clock balance: round 2, 3 delay buffers added and 0 removed, clk: 12421 registers, arrival 441.0 to 489.3 ps at SS, skew 48.3 ps, median 461.6 ps
   ECO clock balance: clk  u_pipe0/u_pixel_gate/u_icg_tap6              mean 473.5 ps, 453.6 to 489.3 ps, 175 registers
   [INFO RSZ-0032] Inserted 340 hold buffers.
   ECO: 351 new or changed cells; wires of 104347 nets stripped for rerouting from their guides

The whole-tree balance (figures with derates) added a delay buffer ahead
of the wide tree, since its mean was early, and so made its late leaves
the latest registers of the die. The ECO's routing went from 24,536
violations in iteration 0 to none. Its final report:

.. code-block:: text

   slow  setup  worst slack     24.2 ps  total negative slack        0.0 ps
   slow  hold   worst slack     24.5 ps  total negative slack        0.0 ps
   fast  setup  worst slack    225.2 ps  total negative slack        0.0 ps
   fast  hold   worst slack      4.5 ps  total negative slack        0.0 ps

Sign-off and own checks
-----------------------

The sign-off step of make signoff, at commit 41ed373:

.. code-block:: text

   FAIL  rebuilt      2 of 4 items passed
         fail views/earwig_vpf_ss.lib: 923 entries differ from build/views/earwig_vpf_ss.lib
         fail views/earwig_vpf_ff.lib: 895 entries differ from build/views/earwig_vpf_ff.lib
   FAIL  clocks       16 of 18 items passed
         slew/func/TT: 34.708 ps (at most 60), u_pipe0/active_gain[33]$_SDFF_PN0_/CLK; 0 of 13901 pins over
         fail pending/slew/func/TT: nothing fails under the pending row earwig_vpf:clocks:slew/func/TT: remove the row
         fail pending/slew/shift/TT: nothing fails under the pending row earwig_vpf:clocks:slew/shift/TT: remove the row
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL earwig_vpf (not signed off): 28 passed; failed: clocks, rebuilt; not applicable: frozen, antenna, levels, faults

Every other check passed: setup +24.2 ps at SS, +165.3 ps at TT,
+223.7 ps at FF (func), hold +24.5 / +15.9 / +4.5 ps; port skew of ``clk``
17.8 / 15.0 / 13.4 ps at SS / TT / FF; IR drop 1.44%; power 101.0 mW.
Both failures are of records: the clock slew rows had nothing left under
them, and the committed timing models were those of run
full_05_clean_pass.

.. code-block:: text

   RESET X CHECK PASS
   SCAN SHIFT CHECK PASS
   physical at cts:   PASS clk_slow_skew: 36.6 ps (446.2 to 482.8 ps); FF 25.9 ps
   physical at final: FAIL clk_slow_skew: 45.6 ps over 12421 register clock pins, bound 44.4 ps (419.7 to 465.3 ps); FF 36.2 ps
   selftest: 7 passed, 0 failed

Cause and fix
-------------

The skew miss comes from the ECO's balance, which could only move whole
trees, meeting a tree whose leaves differ by 33 ps. Commit c7e54c5 makes
the balance work on leaves: a tree that is late in every leaf loses head
delay buffers, and an early leaf gets delay buffers ahead of its own
driver, all chosen in one pass from the extracted arrivals. A replay on
this run's base database predicted 38.4 ps (derated) with 46 buffers
added and 2 removed. runs/eco_02_leaf_balance.rst is that ECO, run on
this base database.

The tree stage's leaf move itself stays: it closed the clock slew. Its
cost in skew shows only on routed parasitics, so the ECO is where it is
answered.
