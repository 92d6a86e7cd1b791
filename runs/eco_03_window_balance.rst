Run eco_03_window_balance: the ECO's clock balance by arrival window
====================================================================

On run full_08_clean_pass the own register skew at SS was 47.1 ps at the
tree stage and 67.3 ps on the routed base database (``make signoff``'s
physical check run on ``base/6_final.odb`` with its SPEF), against a bound
of 44.4 ps. The ECO's clock balance moves whole local trees towards the
median register arrival, and with steps of 20 to 27 ps a buffer it left the
register arrivals spread over 42.4 ps in its own measure (late derate
1.05), from 410.9 ps (the earliest register of ``clk_tap_5_0``, a tree
that spreads 22.6 ps inside itself) to 453.3 ps
(``u_frame_ctrl/u_fetch_gate/u_icg``).

Change
------

The balance now picks the moves of each clock's trees on their earliest
and latest registers rather than their means (commit 12b07b5,
``flow/scripts/eco_clock_balance.tcl``). For each candidate top, the latest
register of one tree after one of its possible moves, every tree takes the
latest move (from all delay buffers of its chain taken out to eight added)
that keeps its own latest register at or below the top. The top with the
narrowest window wins, and each buffer added or taken out counts as 0.05 ps
of window. Three rounds, each with the step that the round before measured.

Test
----

The balance alone (a scratch script that reads the base database and its
SPEF as the ECO does, runs the ECO's leaf steps and balance, and stops
before repair and routing) on the base database of run full_08_clean_pass,
3 threads:

.. code-block:: text

   ECO clock balance: before, clk: 12843 registers, arrival 399.2 to 469.8 ps at SS, skew 70.6 ps, median 430.9 ps
   ECO clock balance: round 1, 60 delay buffers added and 9 removed, clk: ... arrival 416.5 to 458.2 ps at SS, skew 41.7 ps
   ECO clock balance: round 1 measured 20.5 ps for each buffer added and 27.0 ps for each removed
   ECO clock balance: round 2, 8 delay buffers added and 5 removed, clk: ... arrival 424.6 to 454.2 ps at SS, skew 29.6 ps
   ECO clock balance: round 3, 1 delay buffers added and 0 removed, clk: ... arrival 424.6 to 454.3 ps at SS, skew 29.6 ps

=====================================  ==================  ==================
Figure (ECO's measure, derated)        Balance by means    Balance by window
=====================================  ==================  ==================
clk register arrivals after balance    410.9 to 453.3 ps   424.6 to 454.3 ps
clk skew                               42.4 ps             29.6 ps
clk median                             436.6 ps            439.9 ps
hclk skew                              19.1 ps             21.7 ps
Delay buffers added, taken out         35, 11              69, 14
=====================================  ==================  ==================

The means balance's figures are those of the ECO of run full_08_clean_pass
itself (same database, same measure). A first version without the cost of
a move reached 28.7 ps by adding a buffer ahead of nearly every tree in
its second round (135 buffers, median +20 ps), so the cost was added.

Not checked: the figure after the ECO's routing and on the sign-off run.
The ECO routes the whole block again after the balance, which moved the
skew by a few picoseconds on earlier runs (40.6 ps predicted, 41.6 ps by
the own check on run full_07_clean_pass).

The ECO of run full_08_clean_pass itself, with the balance by means, then
gave 40.6 ps by the own check on its final database, within the 44.4 ps
bound, and that run signed off. The window balance was therefore taken out
again, so that the release commit rebuilds that run's database, and it
stays in the history at commit 12b07b5 for a run that needs more margin
than 3.8 ps.

A second finding, not acted on: at the tree stage, the balance's own
measure (flow constraints, placement parasitics, before legalization and
repair) and the own check's measure (sign-off constraints without derates,
on the saved tree-stage database) differ by 40.6 to 60.5 ps from one local
tree to another, beyond the 5% derate. A window balance tried at the tree
stage on the same placement therefore predicted 36.4 ps and measured
50.3 ps by the own check (47.1 ps with the balance by means), and was not
kept.
