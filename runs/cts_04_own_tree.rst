Own clock tree on the second pass's placement
=============================================

This trial builds the clock tree of commit 97ca408 (`cts_pre.tcl`,
`clock_balance.tcl`, `scan_reorder.tcl`) on the saved placement of run
full_02_second_pass (RTL of commit 62ed091), before any full run with it.
The tree builder then only makes the local trees below the taps. Figures
are at the slow (SS) and fast (FF) corners with placement parasitics and
no derate, taken from a scratch script that reports each register's clock
arrival. The database and the script were on the machine's cache and are
not kept.

Cause
-----

Run full_02_second_pass had 77.5 ps of register skew at SS, because the
stock tree builder split the 406 um long die only twice along its length
and hung the east leaves on a 133 um branch. The new tree puts every tap
behind the same three BUFx24 stages and 177 um of wire from the root.

Figures
-------

The local trees took about 2 min. Before balancing, the local trees
differed by their own size (the largest register trees have four levels,
a clock-gate copy with 16 registers one). Balancing added 110 BUFx4 delay
buffers ahead of the early trees, and the spread round 14 more.

=================================  ==================  ==================
Figure                             full_02 (stock)     this trial
=================================  ==================  ==================
clk register arrival, SS           (skew 77.5 ps)      413.1 to 447.5 ps
clk register skew, SS / FF         77.5 / --           34.4 / 26.1 ps
clk register arrival, FF           --                  251.1 to 277.1 ps
hclk register arrival, SS          --                  283.4 to 305.8 ps
hclk register skew, SS / FF        --                  22.4 / 16.4 ps
Leaf crossings in the scan chains  7,749               2,362
Hold endpoints below 0, before     --                  262 (141 D, 121 SI)
repair
=================================  ==================  ==================

With the stock 20 ps hold margin, the first hold repair of the trial
found 10,775 endpoints below the margin and inserted 10,187 buffers,
against 14,064 in the first repair of run full_02_second_pass. Only 262
endpoints were below zero, so the margin itself, not the skew, now drives
most of the hold buffers. The trial's second repair pass was stopped with
the machine, so its figures and the tree-stage setup and hold are not
known.

What was not checked
--------------------

- Port skew (sign-off) and the skew on extracted parasitics. These come
  from the next full pass.
- The shift of hold slack from this stage to the routed layout. The flow
  now saves the tree before repair (`4_1_tree.odb`) so that it can be
  measured on the next full pass, and the tree-stage hold margin is set
  from that measurement.
