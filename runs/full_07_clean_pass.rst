Run full_07_clean_pass: make signoff from a clean checkout of 16b5092
=====================================================================

A fresh clone of the repository at commit 16b5092, with an empty build
folder, ran ``make signoff NUM_CORES=11``: every flow stage, the timing
ECO with its final report and GDS, the views, the whole sign-off run and
the project's own checks, in one call and with no step run by hand
(3 h 10 min). The RTL is that of commit 990c2fb, as in runs
full_05_clean_pass and full_06_clean_pass. The only flow change since run
full_06_clean_pass is the tree stage's first-level groups (commit 16b5092,
runs/cts_08_first_level_groups.rst).

Result: the own register skew on the final database passes again
(41.6 ps at SS against 44.4 ps; 45.6 ps on run full_06_clean_pass), with
the TT clock slew still closed (40.5 ps against 60 ps). The sign-off run
fails on two checks: ``electrical``, with a new data slew miss on one net
(327.8 ps at SS against 320 ps), and ``rebuilt``, because the committed
timing models are still those of run full_05_clean_pass. The block is not
signed off by this run.

Flow stages
-----------

All stages used 11 threads. Times and peak memory from each stage's log:

.. code-block:: text

   1_2_yosys           3:23   0.4 GB
   2_1_floorplan       1:32   1.1 GB
   3_3_place_gp        5:45   2.1 GB
   3_4_place_resized   2:13   1.3 GB
   3_5_place_dp        2:15   1.4 GB
   4_1_cts             7:58   2.3 GB
   5_1_grt             6:48   3.5 GB
   5_2_route          51:33  35.5 GB
   6_report            7:02   4.4 GB

The tree stage (the same tree as variant G1 of run cts_08, which it
repeats to the hold buffer):

.. code-block:: text

   Clock tree: 23 leaves wider than 30.0 um split, 24 buffers added, 19 leaf buffers moved to the centre of their registers
   Clock tree: 1 registers on branch nets given a buffer of their own
   Clock tree: 78 first-level nets, 27 wider than 25.0 um cut into groups, 44 buffers added
   [INFO RSZ-0032] Inserted 2206 hold buffers.
   worst slack max 26.78
   worst slack min 9.43

Own check at the tree stage: register skew 35.8 ps at SS, 22.4 ps at FF,
PASS. Global routing had no overflow (788,167 um). Detailed routing went
from 24,144 violations in iteration 0 to none, with 612,622 um of wire and
1,023,666 vias. The base final report:

.. code-block:: text

   slow  setup  worst slack     24.6 ps  total negative slack        0.0 ps
   slow  hold   worst slack     13.2 ps  total negative slack        0.0 ps
   fast  setup  worst slack    214.4 ps  total negative slack        0.0 ps
   fast  hold   worst slack     -8.4 ps  total negative slack      -44.0 ps

On the routed base database (flow SPEF, no derates, read beside the run by
a script outside the repository with the own check's method) the register
skew was 52.5 ps (416.9 to 469.4 ps), as on run full_06_clean_pass, but
the widest local tree, ``u_pipe0/u_pixel_gate/u_icg_tap6``, spread 26.1 ps
inside itself (33.4 ps on run full_06_clean_pass) and no other tree more
than 18.3 ps. The rest of the 52.5 ps was a spread of tree means, which the
ECO's balance aligns.

ECO
---

.. code-block:: text

   ECO clock balance: before, clk: 12421 registers, arrival 437.7 to 492.9 ps at SS, skew 55.2 ps, median 459.2 ps
   ECO clock balance: round 1, 6 delay buffers added and 6 removed, clk: 12421 registers, arrival 437.7 to 478.3 ps at SS, skew 40.6 ps, median 459.7 ps
   ECO clock balance: round 2, 2 delay buffers added and 0 removed, clk: 12421 registers, arrival 437.7 to 478.3 ps at SS, skew 40.6 ps, median 459.9 ps
   ECO clock balance: clk  u_pipe0/u_pixel_gate/u_icg_tap6              mean 461.4 ps, 450.2 to 477.6 ps, 175 registers
   [INFO RSZ-0032] Inserted 305 hold buffers.
   ECO: 317 new or changed cells; wires of 104239 nets stripped for rerouting from their guides

(The balance's figures carry the 1.05 late derate.) The ECO's routing went
from 23,848 violations in iteration 0 to none. Its final report:

.. code-block:: text

   slow  setup  worst slack     24.2 ps  total negative slack        0.0 ps
   slow  hold   worst slack     23.4 ps  total negative slack        0.0 ps
   fast  setup  worst slack    196.7 ps  total negative slack        0.0 ps
   fast  hold   worst slack      6.0 ps  total negative slack        0.0 ps

Sign-off and own checks
-----------------------

The sign-off step of make signoff, at commit 16b5092:

.. code-block:: text

   FAIL  rebuilt      2 of 4 items passed
         fail views/earwig_vpf_ss.lib: 783 entries differ from build/views/earwig_vpf_ss.lib
         fail views/earwig_vpf_ff.lib: 742 entries differ from build/views/earwig_vpf_ff.lib
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 13 pins over; worst u_cfg_cdc/_3868_/A 0.3278 ns (at most 0.32), u_cfg_cdc/_3495_/A 0.3277 ns (at most 0.32)
         fail slew/func/TT: 8 pins over; worst u_cfg_cdc/_3868_/A 0.3256 ns (at most 0.32)
         fail slew/func/FF: 20 pins over; worst u_cfg_cdc/_3868_/A 0.3443 ns (at most 0.32)
         (the same in mode shift)
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL earwig_vpf (not signed off): 28 passed; failed: electrical, rebuilt; not applicable: frozen, antenna, levels, faults

Every other check passed: setup +24.2 ps at SS, +144.3 ps at TT,
+194.9 ps at FF (func); hold +26.6 / +12.8 / +6.0 ps; port skew of ``clk``
17.8 / 14.9 / 13.1 ps at SS / TT / FF, of ``hclk`` 11.0 / 8.9 / 8.0 ps;
TT clock slew 40.5 ps (0 of 13,901 pins over 60 ps); IR drop 1.44% VDD,
1.36% VSS; power 101.1 mW; DRC, LVS, routing, equivalence, gate-level
simulation, bench (15 of 15), coverage and mutants (the same four
survivors). Own checks:

.. code-block:: text

   RESET X CHECK PASS
   SCAN SHIFT CHECK PASS
   physical at cts:   PASS clk_slow_skew: 35.8 ps over 12421 register clock pins, bound 44.4 ps; FF 22.4 ps
   physical at final: PASS clk_slow_skew: 41.6 ps over 12421 register clock pins, bound 44.4 ps; FF 29.3 ps
                      utilization 54.08%, 104,369 standard cells, SLVT share 15.60%
   selftest: 7 passed, 0 failed

On the final database the earliest register is
``u_pipe0/u_chroma_up/cb[5]``, the one register that the tree builder hung
on a branch net and that the tree stage gives a BUFx2 of its own
(417.0 ps); the next earliest is 9 ps later (426.1 ps). The latest are
registers of ``u_cfg_cdc/u_committed_gate/u_icg`` (458.6 ps). Without
that one register the skew would be 32.5 ps (a reading by the same script
outside the repository, not by the own check).

The data slew miss
------------------

All 13 pins over the limit at SS are loads of one net,
``u_cfg_cdc/net10515``: a BUFx10 that placement's repair added
(``u_cfg_cdc/place10516``) drives 57 NOR2x1 inputs spread over
15.6 x 18.1 um. The flow repairs slew 30% inside the limit on placement
parasitics and the ECO repairs it again on the base database's
parasitics, but the ECO then routes the whole block again, and on the
new wires this net's edge reached 327.8 ps at SS and 344.3 ps at FF.
Run full_06_clean_pass, whose flow was the same up to the tree stage,
passed the data slew; why this net's wires grew on this run was not
analysed. Not yet fixed: the
next step is to bound the fanout of such nets in repair, or to repair
slew once more after the ECO's routing.

Picture and views
-----------------

runs/full_07_clean_pass.png is ``scripts/layout_picture.py`` on this run's
final database (not a released one). Its views were not committed, since
the run fails ``electrical``; views/ keep the models of run
full_05_clean_pass.
