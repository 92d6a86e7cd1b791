Tree trial cts_07_dummy_loads: far leaf buffers beside dummy loads
==================================================================

The sign-off of run full_05_clean_pass found one clock slew miss: at TT,
11 register clock pins of the leaf
``clknet_4_3__leaf_u_pipe0/pixel_clk_tap6`` see 71.5 ps against the
60 ps limit (runs/full_05_clean_pass.rst). That leaf's BUFx12 stands
27 to 41 um from its 12 registers, beside a dummy load (``clkload248``,
an INVx8) that the tree builder added to balance it. The tree stage's move
of a far leaf buffer (commit 771fe16, runs/cts_06_leaf_buffers.rst) and
the ECO's took only leaves that drive register clock pins alone, so a leaf
with a dummy load was passed by.

Commit e86a691 counts the tree builder's dummy loads (``clkload*``) apart
from other loads: a leaf with dummy loads is moved or split like any other
leaf, and its dummy loads go with its buffer, so that they keep loading it
as the tree builder balanced it.

This trial ran the tree stage alone (ORFS ``do-cts``, 4 threads) at commit
e86a691 on a copy of the placement of run full_05_clean_pass, with this
change and nothing else, and then global routing (``do-5_1_grt``, 8
threads). It is not detail routed.

.. code-block:: text

   run full_05_clean_pass: Clock tree: 6 leaves wider than 30.0 um split, 6 buffers added, 5 leaf buffers moved to the centre of their registers
   this trial:             Clock tree: 23 leaves wider than 30.0 um split, 24 buffers added, 19 leaf buffers moved to the centre of their registers

The farthest register from its leaf buffer, over every leaf whose loads
are registers and dummy loads (a scan of the tree-stage database):

.. code-block:: text

   run full_05_clean_pass, tree stage and final database:
   LEAF far 44.3 span 13.8 centroid 36.5 n 13 clknet_4_2__leaf_u_pipe0\/pixel_clk_tap6
   LEAF far 41.3 span 31.6 centroid 28.5 n 12 clknet_4_3__leaf_u_pipe0\/pixel_clk_tap6
   LEAF far 41.3 span 60.0 centroid 18.2 n 8 clknet_1_1__leaf_clk_tap_0_0_net
   this trial:
   LEAF far 22.6 span 26.7 centroid 9.8 n 2 clknet_4_5__leaf_u_pipe0\/pixel_clk_tap6
   LEAF far 22.5 span 25.3 centroid 6.3 n 7 clknet_2_2__leaf_u_frame_ctrl\/display_clk_tap2
   LEAF far 21.1 span 29.9 centroid 0.1 n 10 clknet_4_3__leaf_u_pipe0\/pixel_clk_tap6

(far: the farthest register from the leaf's buffer; span: the registers'
half-perimeter; centroid: the buffer's distance from their centre; all in
um.)

.. list-table::
   :header-rows: 1

   * - Tree stage, placement parasitics
     - Run full_05_clean_pass
     - This trial
   * - Register skew at SS (own check)
     - 36.3 ps (446.6 to 482.8 ps)
     - 36.6 ps (446.2 to 482.8 ps)
   * - Register skew at FF (own check)
     - 23.3 ps
     - 25.9 ps
   * - Hold buffers
     - 2,252
     - 2,355
   * - Setup and hold slack after repair
     - +39.3 ps, +8.9 ps
     - +39.4 ps, +9.9 ps
   * - Farthest register from its leaf buffer
     - 44.3 um
     - 22.6 um
   * - Global route: overflow, wire, setup at SS
     - 0, 782,830 um, +4.5 ps
     - 0, 789,440 um, +4.7 ps

The register skew stays within the bound, and the leaf that broke the TT
clock slew limit now has its buffer at the centre of its registers,
21.1 um from the farthest. Whether the routed leaf meets 60 ps at TT is
not shown: the flow has no TT corner, and this trial is not detail routed.
