Run cts_09_frozen_window: the tree stage balanced by arrival window, with repair kept off the tree
=================================================================================================

The own physical check read 47.1 ps of register clock skew at SS on the
tree-stage database of run full_08_clean_pass, against a bound of 44.4 ps.
This run finds where that spread comes from and removes it at the tree
stage.

Cause
-----

The placement of run full_08_clean_pass was built again at commit df4571b
(``make cts NUM_CORES=11`` in a clean clone; its flow scripts equal those of
f47b2be), and it gave the same tree-stage database: the own check read
47.1 ps (414.3 to 461.4 ps). A scratch script then timed every register
clock pin on the database saved before repair (``4_1_tree.odb``) and on the
final tree-stage database (``4_cts.odb``), by local tree, on the own
check's terms (sign-off constraints, placement parasitics, no derates):

.. code-block:: text

   4_1_tree.odb (after the balance by means)   clk 433.9 to 481.7 ps, skew 47.9 ps, mean 466.7 ps
   4_cts.odb (after setup and hold repair)     clk 414.3 to 461.4 ps, skew 47.1 ps, mean 441.1 ps
   shift by tree from 4_1_tree to 4_cts        -20 to -43 ps (hclk 0 ps)

Two findings:

- The balance's own measure was not the cause. With the flow's
  constraints and derates, the trees' means on ``4_1_tree.odb`` lay within
  3 ps of what the balance printed, the flow's constraints gave the same
  arrivals as the sign-off constraints (the free scan enable changes no
  clock path), and the late derate scales every arrival by 1.05. The
  balance by means itself left 47.9 ps: it moves each tree's mean in steps
  of a BUFx4 (25 to 27 ps), the nested clock-gate trees below a tap move
  with it, and one tree (``clk_tap_5_0``) held a register 18 ps ahead of
  its others.
- Setup repair then swapped seven clock cells from LVT to SLVT: the trunk
  (``clk_root``, ``clk_root_r1``, ``clk_root_r2``), the west branch
  (``clk_tree_west``, ``clk_tree_west_east``, ``clk_tree_west_east_west``,
  all BUFx24) and one delay buffer of ``u_pipe1/u_matrix_gate``. That made
  every tree 20 ps earlier and the trees below the west branch another
  20 ps earlier, so the trees were no longer balanced when the stage
  ended. The ECO runs the same repair after its own balance.

Change
------

- ``flow/scripts/clock_window.tcl``, run after the balance by means: the
  window choice of ``flow/scripts/eco_clock_balance.tcl`` (commit 12b07b5,
  runs/eco_03_window_balance.rst) on the tree stage, with BUFx2 delay
  buffers, on the own check's terms (placement parasitics, no derates),
  and with the new buffers legalized before each measure. A last step puts
  one BUFx2 at the clock pin of each register that lies more than 15 ps
  below its clock's median, where it stays 2 ps under the latest register.
- ``flow/scripts/clock_freeze.tcl``: the buffers and inverters of the clock
  network are dont_touch from the end of the balance to the end of the
  tree stage, and in the ECO from the end of its balance to the end of its
  repair. Clock gates stay free, because repair buffers their shared
  enable nets (with the gates dont_touch, repair_design stopped with
  RSZ-3006), and every ICG master is dont_use.
- The ECO's balance is the window balance of commit 12b07b5 again, and it
  can also take out the tree stage's new BUFx2 delay buffers.

Test
----

``make cts WORK=... NUM_CORES=11`` from the placement above, with the
scripts of this change:

.. code-block:: text

   Clock window: before, clk: 12843 registers, arrival 433.8 to 481.8 ps at SS, skew 47.9 ps, median 467.2 ps
   Clock window: round 1, clk window predicted 27.6 ps
   Clock window: round 1 measured 20.9 ps for each buffer added and 26.0 ps for each removed
   Clock window: round 2 measured 21.7 ps for each buffer added and 26.0 ps for each removed
   Clock window: round 3, clk window predicted 28.2 ps
   Clock window: 26 registers delayed by a buffer at their clock pin
   Clock window: after, clk: 12843 registers, arrival 472.4 to 499.2 ps at SS, skew 26.8 ps, median 487.4 ps
   Clock window: after, hclk: 1480 registers, arrival 313.6 to 332.1 ps at SS, skew 18.6 ps, median 322.2 ps
   Clock freeze: dont_touch set on 1691 clock network cells

The own physical check on the new tree-stage database:

.. code-block:: text

   PASS clk_slow_skew: 26.4 ps over 12843 register clock pins, bound 44.4 ps (5% of 888.8 ps)
   FIGURE clock_clk_slow_insertion_min_ps 472.4
   FIGURE clock_clk_slow_insertion_max_ps 498.8
   FIGURE clock_clk_fast_skew_ps 21.5
   FIGURE clock_clk_slow_macro_insertion_min_ps 493.8
   FIGURE clock_clk_slow_macro_insertion_max_ps 517.5
   PASS hclk_slow_skew: 18.6 ps over 1480 register clock pins, bound 125.0 ps
   PASS utilization: 54.78% of the core; PASS slvt_share: 17.04%; PASS slice: 100.00%

The check's figure (26.4 ps) is within 0.4 ps of the balance's last
measure (26.8 ps), so repair no longer moves the tree. The stage's own
report after repair read a worst setup slack of +12.3 ps and a worst hold
slack of +9.9 ps on placement parasitics (+15.0 ps and +9.9 ps without the
change). The registers now arrive 20 ps later on average (median 487.4
against 467.2 ps), because the window's top lies above the latest tree of
the balance by means; the port budgets count from the mean arrival, so
they move with it.

ECO smoke test
--------------

The ECO's leaf step and balance were run alone on this tree-stage database
with placement parasitics (a scratch script; the real ECO reads the routed
database's SPEF). Its first version found 12,841 registers where the tree
has 12,843: the ECO's leaf step (``flow/scripts/clock_leaves.tcl``) took
the leaf ``clknet_4_9__leaf_u_pipe1/pixel_clk_tap13`` for a branch net,
because it now drives the window balance's delay buffer at one of its
registers, gave its two other registers a BUFx2 each, and so left them out
of the balance's figures while delaying them by about 22 ps. Commit 574b124
makes a balance delay buffer count as no branch; the step then finds no
branch register and the balance counts 12,843 registers (window predicted
26.2 ps in its first round). The smoke script stopped at the first inserted
buffer with EST-0104 (inconsistent parasitics state), which comes from
running the ECO's buffer insertion on placement parasitics outside the
flow's session; the ECO itself inserts on the SPEF that it has read.

Known limit: insert_buffer names a delay buffer at a clock gate inside a
module with the module's prefix (``u_pipe1/u_matrix_gate/clock_delay_N``,
43 of the 261 delay buffers here). The tree stage's window balance, which
looks for ``clock_delay_N`` and ``clock_window_delay_N`` at the start of
the name, therefore cannot take those out, only add; the ECO's balance
accepts the prefix since commit 574b124.

Routing took this tree stage to 39.7 ps on the routed base database; the
ECO and sign-off were not reached (runs/full_09_window_tree.rst).
