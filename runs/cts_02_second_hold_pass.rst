Clock tree with a second hold pass
==================================

This run repeats ``cts_01_register_tree`` on the same placement with the
flow of commit 0841b40, which adds a second hold repair after the first
combined pass. The tree came out the same as before. The second pass found
272 endpoints under the 15 ps hold margin and inserted 560 buffers, which
closed them. The stage took 12.9 min.

Timing with placement parasitics:

==============================  ========================================
Figure                          Value
==============================  ========================================
Setup WNS, TNS (SS)             -44.1 ps, -0.13 ns
Worst register path (SS)        -22.0 ps, ``u_fetch1/luma_line[12]``
Hold WNS (SS), (FF)             +15.7 ps, +12.6 ps
Hold buffers                    13,732 (13,172 and 560)
Standard cells, SLVT share      116,372, 16.6%
Utilization                     56.8%
==============================  ========================================

The setup figures are those of the first run, led by the core reset
crossing that ``cts_01_register_tree`` describes.

The physical check at the tree stage (``check_physical.tcl``) reads:

.. code-block:: text

   PASS utilization: 56.80% of the core, bound 75.0%
   PASS slvt_share: 19363 of 116372 cells, 16.64%, bound 35.0%
   PASS slice: 3046 of 3046 registers within 1.5 um of their sites
   FAIL clk_slow_skew: 90.7 ps over 12162 register clock pins, bound 44.4 ps
   clk insertion at SS 420.4 to 511.1 ps (mean 453.6), register files 483.6 to 530.1 ps
   clk insertion at FF 258.9 to 335.0 ps (mean 279.5), skew 76.1 ps

The skew comes from the two ends of the arrival range that the first run
shows: the gated curve-generator registers about 33 ps early, and the
ungated registers at the west end of pipe 0 up to 59 ps late behind the
long level-4 net of the register tree. The tree must be reworked there
before the skew bound can be met.
