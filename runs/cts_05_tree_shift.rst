Repair margins from the measured slack shift
============================================

The tree stage repairs setup and hold with margins, because detailed
routing and extraction move the slack after it. Until now both margins
were 20 ps, carried over from the first full pass and its stock tree.
This run measures the shift on the new tree of run full_03_third_pass
(commit 0eda129 for the flow, RTL of commit 75538cc) and sets the margins
from it.

Method
------

The post-tree hook saves the tree after balancing, scan reordering and
the design repair, before timing repair (``4_1_tree.odb``). ``make
tree-shift`` (``flow/scripts/tree_shift.tcl`` and
``scripts/tree_shift.py``) times that one netlist twice, once with
placement parasitics, as the repair sees it, and once after a global route
with the settings of the flow's global-route stage. It writes the setup
and hold slack of all 43,143 register data pins for each, and compares
them pin by pin over the pins within 50 ps of their limit at the tree
stage. Timing repair is left out, so the shift is that of the parasitics
alone. Pin access and global routing took 21 min on 4 threads.

.. code-block:: text

   tree_shift: setup, 1130 pins within 50 ps at the tree stage, shift median 31.9 ps, 90% 45.0 ps, 99% 54.5 ps, worst 96.2 ps
   tree_shift: setup, 717 pins below zero after global routing, worst -135.4 ps
   tree_shift: hold, 23433 pins within 50 ps at the tree stage, shift median -0.7 ps, 90% 0.4 ps, 99% 4.1 ps, worst 32.0 ps
   tree_shift: hold, 379 pins below zero after global routing, worst -71.3 ps

The hold slack barely moves: the tree's own wires are estimated on M5 at
placement and routed on M4 to M7 with double width and spacing above the
taps, and the local trees are short. Setup loses about 32 ps on the paths
near their limit, in the data wires. Run full_02_second_pass gained 7 ps
of setup and lost 5 ps of hold from global route to its extracted
layout.

Margins
-------

==============  ========  ==================================================
Margin          Before    Now, and why
==============  ========  ==================================================
Hold            20 ps     10 ps: 4.1 ps at the 99th percentile, plus the 5 ps
                          from global route to the extracted layout
Setup           20 ps     40 ps: 45.0 ps at the 90th percentile, less the 7 ps
                          gained after global route; the ECO takes the tail
==============  ========  ==================================================

With the old margins the tree stage of the same run inserted 11,923 hold
buffers (9,981 in the first repair and 1,942 in the second) and ended at
+20.0 ps setup and +17.7 ps hold with placement parasitics. That stage was
stopped at global routing and run again with the new margins.

A leaf round that failed
------------------------

Before the run, the register spread at SS on the saved tree was 45.1 ps
(425.9 to 471.0 ps, the flow's constraints with placement parasitics) and
42.9 ps in ``scripts/check_physical.tcl``. A trial added a third
balancing step that put a delay buffer ahead of every leaf buffer whose
registers all led the clock's latest register by more than a buffer's
delay. On the saved tree it added 170 buffers and widened the spread to
47.4 ps (439.0 to 486.4 ps), because a delay buffer ahead of a heavily
loaded leaf adds more than its measured mean. It was not kept.
