First full pass
===============

This run takes the RTL of commit c499a2a (the flush fix) through every stage
of the flow in ``build/flow`` with 8 threads, using the flow of commit 0639b9b
(tree branches buffered every 40 um). The sections below are added as the
stages finish.

Synthesis and placement
-----------------------

Synthesis gave 102,870 cells (``synth_cells`` of the sign-off size check on
``1_2_yosys.v``). The die is 406.35 x 81.27 um (5.0:1) with the core at a
1.08 um margin, sized by ``die_area.tcl`` to 53.2% starting utilization from
14,189.3 um2 of cells after the scan swap and 2,809.0 um2 of macros.

After the placement stage's repair and detailed placement, with placement
parasitics and ideal clocks, setup WNS at SS is +12.4 ps and TNS 0 (ORFS
metrics of ``3_5_place_dp``). The timing fixes of commit 1b079b8 hold.

Clock tree
----------

The tree took 40 s and repair 10 min (13,675 hold buffers in the combined
pass, 438 in the second hold pass, 6 setup buffers). With placement
parasitics after repair: setup WNS +0.24 ps, TNS 0, hold WNS +13.5 ps.

``scripts/check_physical.tcl`` on ``4_cts.odb``:

.. code-block:: text

   PASS utilization: 56.83% of the core, bound 75.0%
   PASS slvt_share: 17721 of 116195 cells, 15.25%, bound 35.0%
   PASS slice: 3046 of 3046 registers within 1.5 um of their sites in slice_sites.txt, 100.00%, bound 98.0%
   FAIL clk_slow_skew: 110.2 ps over 12403 register clock pins, bound 44.4 ps (5% of 888.8 ps)
   clk insertion SS 412.3 to 522.6 ps (mean 435.6), FF 251.6 to 332.2 ps (mean 269.0), skew FF 80.6 ps
   register-file clock pins SS 455.1 to 515.9 ps, FF 276.7 to 325.4 ps
   PASS hclk_slow_skew: 39.2 ps over 1480 register clock pins, bound 125.0 ps

The 43 registers later than 480 ps at SS sit on leaves of the ungated
register tree (``clk_regs``) that also carry a register file's clock pins,
which the post-tree hook hangs on the nearest leaf. A trial on this
placement that gave each register file a clock buffer of its own, fed from
the parent of that leaf, brought the register skew from 104.4 to 88.3 ps at
SS (tree only, before repair), so the register files explain part of the
spread and pipe 0's gated pixel subtree (``cts_03_branch_buffers``) the
rest. The scan shift check (``scripts/check_scan_shift.sh``) passes on
``4_cts.odb``: 16 chains, 0 failing.

Global route
------------

Pin access took 11.8 min and global routing 89 s. There is no overflow:

.. code-block:: text

   Layer   Resource   Demand    Usage   Overflow
   M2        745420   317228   42.56%          0
   M3       1035754   369376   35.66%          0
   M4        802855   206731   25.75%          0
   M5        792570    62993    7.95%          0
   M6        538416    95251   17.69%          0
   M7        571486     4213    0.74%          0
   Total    4486501  1055792   23.53%          0

The wire length is 792,800 um over 115,697 nets. With global-route
parasitics:

=========  ==================  ==================
Corner     Setup WNS, TNS      Hold WNS, TNS
=========  ==================  ==================
SS         -31.5 ps, -1.23 ns  +16.1 ps, 0
FF         +146.9 ps, 0        -17.0 ps, -0.40 ns
=========  ==================  ==================

The setup misses are the curve generator's sums (``high_sum``, -31.5 ps),
the top bits of the fetch units' reserved counters (-27 ps), the RRB
underrun flags (-27 ps) and pipe 1's shadow curve registers (-25 ps), which
the generator's bus reaches from the die centre. The hold misses at FF are
scan shift paths inside the curve generator (``data1``, ``u_pq_eotf``,
``breakpoint``), up to -17 ps. Detailed routing was started with these
misses. What remains after it is left to an ECO on the routed database.
