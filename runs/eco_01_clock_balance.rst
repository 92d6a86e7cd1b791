Run eco_01_clock_balance: the timing ECO with the clock balance on run full_03_third_pass
========================================================================================

``make eco NUM_CORES=6`` on the final database and SPEF of run
full_03_third_pass, with the ECO of commit eb1327f less its leaf split
(the split was added to the ECO while this run was under way, so this
run balanced the trees but did not split the 44.6 um leaf). It judges the
balance on extracted parasitics and the ECO's routing on a database that
the ECO had never run on.

Balance
-------

The ECO reads the flow's SPEF for each corner and measures every
register clock pin at SS, with the flow constraints' OCV derates in:

.. code-block:: text

   ECO: before repair
   worst slack max 7.08
   worst slack min -15.08
   ECO clock balance: before, clk: 12421 registers, arrival 442.8 to 499.0 ps at SS, skew 56.2 ps, median 470.2 ps
   ECO clock balance: round 1, 12 delay buffers added and 4 removed, clk: 12421 registers, arrival 456.8 to 499.0 ps at SS, skew 42.3 ps, median 472.1 ps
   ECO clock balance: round 1 measured 20.5 ps for each buffer added and 25.9 ps for each removed
   ECO clock balance: round 2, 3 delay buffers added and 0 removed, clk: 12421 registers, arrival 457.5 to 499.0 ps at SS, skew 41.6 ps, median 472.3 ps
   ECO clock balance: round 2 measured 21.6 ps for each buffer added and 25.9 ps for each removed

The earliest registers rose from 442.8 to 457.5 ps. The latest, 499.0 ps,
are those of the 44.6 um leaf of the run-gate copy on tap 8
(``u_curve_gen/u_run_gate/u_icg_tap8``, 472.3 to 499.0 ps), which a whole
tree's move cannot reach; the split of that leaf, at the tree stage or in
the ECO, removes it. After the balance the trees' means lie between 462.9
and 483.7 ps: one BUFx2 adds about 21 ps and one tree-stage BUFx4 taken
out removes about 26 ps, so a tree stays where it is while it is within
half a step of the median. hclk was left as it was (its trees lie within
half a step).

Repair
------

.. code-block:: text

   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0038] Inserted 6 buffers in 4 nets.
   [INFO RSZ-0046] Found 439 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 504 hold buffers.
   [INFO RSZ-0098] No setup violations found
   ECO: 100677 cells locked for legalization
   ECO: 525 new or changed cells, 1815 cells within 1 um of them in their rows
   ECO: wires of 3421 nets stripped for rerouting

The hold repair works with the ECO's 10 ps margin against the balanced
clock. Detailed routing of the stripped nets passed pin access with no
DRT-1231 stop and ended iteration 0 with 8,850 violations after about 40
minutes, at 34.7 GB on 6 threads. The run was stopped by hand in
iteration 1, because the release run (runs/full_04_release.rst) was
about to route and both would not have fitted in memory. So this run
gives no routed ECO database and no final figures; the release run's own
ECO stopped in its third routing iteration with DRT-1231.
