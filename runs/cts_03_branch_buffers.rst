Clock tree with buffered branches
=================================

This run repeats the clock-tree stage of ``cts_02_second_hold_pass`` on the
same placement (RTL of commit f00074a) with one change: the tree builder
buffers its branches every 40 um (``CTS_BUF_DISTANCE = 40``, commit 0639b9b).
The level-4 branch ``clknet_4_4__leaf_clk_regs`` of the earlier tree ran
100 um without a buffer. The stage took 19.6 min on 4 threads.

==============================  ==================  ==================
Figure                          cts_02              this run
==============================  ==================  ==================
Setup WNS, TNS (SS)             -44.1 ps, -0.13 ns  -29.7 ps, -0.09 ns
Hold WNS (repair)               +12.6 ps            +13.0 ps
Hold buffers                    13,732              10,180
Standard cells                  116,372             116,796
Register clk arrival, SS        420.4 to 511.1 ps   414.5 to 511.3 ps
Register clk skew, SS, FF       90.7, 76.1 ps       96.8, 89.0 ps
==============================  ==================  ==================

The setting is kept for the hold buffers it saves. It does not cure the
skew. Grouping the register arrivals by leaf net shows where the spread
comes from:

.. code-block:: text

   earliest leaves  u_frame_ctrl/pending_clk, display_clk     415 to 417 ps
                    u_pipe1/pixel_clk                         417 ps
   latest leaves    u_pipe0/pixel_clk, x = 50 to 110 um       485 to 511 ps

Both ends are gated subtrees. The late end lies inside pipe 0's pixel
subtree, whose sinks span x = 8 to 244 um (2,240 registers), against 243 to
398 um for pipe 1. Its third-level buffers drive 17 to 19 leaf buffers each
(43 fF, 58 ps slew), and the leaf stages below them take 47 to 59 ps. The
fix belongs in the tree's structure for pipe 0 (shorter third-level nets or
more of them), not in another repair setting.

The skew check (``scripts/check_physical.tcl``) stays failed against its
44.4 ps bound.
