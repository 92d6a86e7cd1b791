Third full pass
===============

This run takes the revised RTL of commit 75538cc through every stage of
the flow in ``build/flow``, with the flow of commit 0eda129: the own clock
tree (runs/cts_04_own_tree.rst), the register-file grid
(runs/ir_01_register_file_grid.rst) and the repair margins measured on
this run's own tree (runs/cts_05_tree_shift.rst). Placement, the tree and
global routing used 8 threads and detailed routing 12.

.. image:: full_03_third_pass.png

The picture is of the third tree stage's database (``4_cts.odb``). It shows clock buffers in magenta and clock gates in purple,
both drawn larger than they are, and the tree above the taps as dark
purple lines from each BUFx24 to its loads.

Changes since the second pass
-----------------------------

=========================================  ==========================================================
Change                                     Reason
=========================================  ==========================================================
RTL revision (commits d1b9e76 to 75538cc)  The rtl check's report of the colour matrices, and the
                                           histogram's count of a line under an early frame start
                                           (runs/rtl_changes.rst)
Outline held at 406.35 x 81.27 um          The revised RTL's 29 um2 of new cells made the 53%
                                           solution one row taller, out of the outline goal
Own clock tree for clk and hclk            Register skew 77.5 ps and port skew 60.6 ps at SS in the
                                           second pass, from the stock tree's 133 um east branch
Slew repair after the tree                 The clock-gate copies share their enable net across the
                                           die, and the reordered chains have new scan-in wires
Scan chains ordered by clock leaf          Shift paths between leaves cost hold buffers
M7 over each register file, M8 every       2.80% static IR drop at a register file, 10 to 11 mV of
5.4 um                                     it along M6
Repair margins 10 ps hold and 40 ps setup  The shift measured on this run's own tree
=========================================  ==========================================================

Synthesis and placement
-----------------------

Synthesis took 8 min and gave 103,382 cells (103,177 in the second pass).
The die is 406.35 x 81.27 um (cells 14,214.7 um2 after the scan swap,
macros 2,809.0 um2, 53.2% starting utilization). The first placement of
this run solved the outline afresh and came out at 407.70 x 81.54 um
(33,244 um2), which is outside the outline goal of 32,900 to 33,100 um2,
so it was stopped at the tree stage and the outline is now held
(commit 881bc53). Placement took 18 min. After detailed placement, with
placement parasitics and ideal clocks, setup WNS at SS is -5.8 ps and TNS
-8.1 ps, against -13.1 ps and -0.03 ns in the second pass.

The empty area north of the register-file row near x = 275 to 300 um is
there again. It is room that the density target leaves unused, and
spreading the placement into it made M2 busier
(runs/place_06_density.rst).

Clock tree
----------

The tree stage took 12 min. The tree itself took 5 s and the local trees
28 s. Clock gates were copied onto the taps that hold 16 or more of their
registers (pipe 0's pixel gate in 9 copies, pipe 1's in 7, 52 gates in
all), balancing added 100 delay buffers in three rounds and 23 in two
spread rounds, and the slew repair after the tree found 13 slew and 2
capacitance misses and inserted 37 buffers in 13 nets. Timing repair
then inserted 95 setup buffers, resized 299 cells (229 of them to a faster
Vt) and inserted 2,397 hold buffers in one pass. The second hold pass
found nothing to repair. With placement parasitics: setup WNS +39.8 ps,
hold WNS +9.7 ps.

``scripts/check_physical.tcl`` on ``4_cts.odb``:

.. code-block:: text

   PASS utilization: 54.58% of the core, bound 75.0%
   PASS slvt_share: 16414 of 105518 cells, 15.56%, bound 35.0%
   PASS slice: 3046 of 3046 registers within 1.5 um of their sites in slice_sites.txt, 100.00%, bound 98.0%
   PASS clk_slow_skew: 42.9 ps over 12421 register clock pins, bound 44.4 ps (5% of 888.8 ps)
   PASS hclk_slow_skew: 13.1 ps over 1480 register clock pins, bound 125.0 ps (5% of 2500.0 ps)

==============================  ===================  ===================
Figure at the tree stage        full_02 (stock)      this run
==============================  ===================  ===================
clk register arrival, SS        (skew 88.1 ps)       405.6 to 448.6 ps
clk register skew, SS / FF      88.1 / --            42.9 / 24.9 ps
clk register arrival, FF        --                   249.1 to 274.0 ps
Register-file clock pins, SS    456.4 to 497.2 ps    431.2 to 465.1 ps
hclk register skew, SS / FF     --                   13.1 / 6.5 ps
Hold buffers                    19,432               2,397
Standard cells                  122,191              105,518
==============================  ===================  ===================

Global route
------------

Pin access and global routing took 11 min, with no overflow.

=====  ========  ========  ==========  =========================
Layer  Resource  Demand    Usage       Usage in the second pass
=====  ========  ========  ==========  =========================
M2     494,546   252,376   51.03%      51.36%
M3     793,785   324,219   40.84%      42.58%
M4     802,855   250,216   31.17%      31.46%
M5     786,134   97,936    12.46%      13.25%
M6     538,416   125,159   23.25%      21.85%
M7     552,026   6,110     1.11%       0.98%
=====  ========  ========  ==========  =========================

With global-route parasitics, setup WNS at SS is -23.0 ps (TNS -0.06 ns)
and hold WNS -9.8 ps (TNS -0.016 ns), against -18.0 ps and +3.1 ps in
the second pass. The worst hold path is a scan shift path into
``u_curve_gen/data1[25]``, whose clock pin hangs 31 ps of wire from its
leaf buffer on a copy of the curve generator's run gate: a register of a
small group that was merged into a distant copy.

First detailed route, stopped
-----------------------------

The first detailed route ran on 12 threads from this global route. It
converged like the second pass's until its sixth iteration and then
stopped at 73 violations:

==========  ==========  ========
Iteration   Violations  Time
==========  ==========  ========
0           26,255      20.6 min
1           3,293       26.0 min
2           2,013       14.4 min
3           276         7.4 min
4           143         2.4 min
5           93          1.8 min
6, 7        73, 73      5.9 min
==========  ==========  ========

The stubborn-tile iteration that followed grew from 30 to 49 GB, and the
router was killed by the system (``Command terminated by signal 9``)
after 1 h 35 min. The router's report of iteration 5 names the nets of
all 93 violations. Every one lay on the tree's top-level nets
(``clk_tree_west_east_west_net`` alone 18) or on the delay-buffer nets
that balancing had inserted on them and that inherited their rule:

.. code-block:: text

   violation type: Rect Only
   	srcs: net:clk_tree_east_east_east_net
   	bbox = (380.7570, 41.0280) - (380.7810, 41.0640) on Layer M4

89 were non-rectangular shapes where a double-width wire met a via or a
pin, and 4 were spacing misses. The rule that these nets carried had
twice the default width and spacing. It now has twice the spacing at the
default width, is set in the global-route hook, and goes to the 25
top-level nets alone (commit 8b14b85). Global and detailed routing were
run again from the same tree database.

Second global route, stopped
----------------------------

The second global route (spacing rule alone) had no overflow, but setup
WNS at SS fell to -64.7 ps (TNS -0.34 ns) and hold WNS at FF to -20.3 ps
(TNS -0.21 ns) with global-route parasitics. Both worst paths start or end
on the same leaf below a copy of the curve generator's run gate:

.. code-block:: text

   13   25.83   24.84   31.41  484.62 ^ clkbuf_1_1__f_u_curve_gen/run_clk_tap8/Y (BUFx12_ASAP7_75t_L)
               124.78   40.55  525.17 ^ u_curve_gen/data1[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The leaf reaches its registers 40 ps after its buffer with a 125 ps edge.
Its sinks span 46 um. Over the whole tree, the leaves that the tree
builder made spanned up to 65 um (``clknet_2_0__leaf_u_pipe0/pixel_clk_tap4``,
13 sinks), because it clusters sinks up to 50 um apart by default and a
tap's gated registers can be sparse. With placement parasitics, which
estimate clock wires on M5, these leaves looked harmless, so the balance
did not see them. The tree builder now keeps each cluster within 20 um
(``-sink_clustering_max_diameter 20``), and the tree stage was run again.
The repair margins were measured on the first tree of this run and are
kept.

Third tree stage
----------------

With 20 um leaves, the register skew at the tree stage first rose to
64.6 ps at SS (``scripts/check_physical.tcl`` on the saved tree). One
register of pipe 1 (``u_pipe1/u_detile/chroma_cb[94]``) hung alone on an
upper branch of its tree, 46 ps ahead of the tree's mean, and made the
whole spread. The balance now puts delay buffers at the clock pin of a
register that leads its tree's mean by more than 1.5 buffer delays
(commit 667f142). With two buffers there, the skew was 33.5 ps. The
global route of that tree still read -63.7 ps setup and -19.2 ps hold,
on the same run-gate leaf as before. Its registers were a small group
from a neighbouring tap, merged into the copy 46 um away, so a small
group now keeps a copy of its own unless a larger group's centre is
within 30 um (commit 7c27c4d), and the tree stage was run a third time.

The third tree stage took 9.4 min. The run gate now has 7 copies and
the fetch gate 3. The balance added 83 delay buffers in three rounds, 46
in two spread rounds and 2 at the lone register's pin. The slew repair
after the tree inserted 52 buffers in 17 nets. Timing repair inserted 116
setup buffers, resized 397 cells and inserted 2,050 hold buffers, with
placement parasitics ending at +34.2 ps setup and +9.8 ps hold.

.. code-block:: text

   PASS utilization: 53.88% of the core, bound 75.0%
   PASS slvt_share: 16133 of 103727 cells, 15.55%, bound 35.0%
   PASS slice: 3046 of 3046 registers within 1.5 um of their sites in slice_sites.txt, 100.00%, bound 98.0%
   PASS clk_slow_skew: 35.9 ps over 12421 register clock pins, bound 44.4 ps (5% of 888.8 ps)
   PASS hclk_slow_skew: 20.0 ps over 1480 register clock pins, bound 125.0 ps (5% of 2500.0 ps)

==============================  ===================  ===================  ===================
Figure at the tree stage        full_02 (stock)      first tree           third tree
==============================  ===================  ===================  ===================
clk register arrival, SS        (skew 88.1 ps)       405.6 to 448.6 ps    446.7 to 482.7 ps
clk register skew, SS / FF      88.1 / --            42.9 / 24.9 ps       35.9 / 24.6 ps
clk register arrival, FF        --                   249.1 to 274.0 ps    282.2 to 306.8 ps
Register-file clock pins, SS    456.4 to 497.2 ps    431.2 to 465.1 ps    473.8 to 492.6 ps
hclk register skew, SS / FF     --                   13.1 / 6.5 ps        20.0 / 11.5 ps
Hold buffers                    19,432               2,397                2,050
Standard cells                  122,191              105,518              103,727
==============================  ===================  ===================  ===================

The 20 um limit did not bound every leaf. On the third tree the longest
leaf still spans 56 um (``clknet_1_1__leaf_clk_tap_0_0_net``, 9 sinks)
and the run-gate copy of tap 8 has one of 46 um. Both are first-level
nets of small trees (17 and 28 registers), where the tree builder hangs
the registers on the first level of its tree, which the cluster limit
does not bound. The same measure of the slack shift as before
(``make tree-shift`` on the 20 um tree of commit 667f142) gave:

.. code-block:: text

   tree_shift: setup, 1311 pins within 50 ps at the tree stage, shift median -9.7 ps, 90% 26.2 ps, 99% 43.8 ps, worst 92.5 ps
   tree_shift: hold, 23514 pins within 50 ps at the tree stage, shift median -0.6 ps, 90% 0.8 ps, 99% 6.2 ps, worst 28.8 ps

Third global route
------------------

Global routing of the third tree took 9 min, again without overflow.
Setup WNS at SS is -14.7 ps (TNS -0.066 ns) and hold WNS at FF -18.6 ps
(TNS -0.23 ns) with global-route parasitics, against -63.7 and -19.2 ps
on the second tree. The worst setup path still starts at the run-gate
copy of tap 8 (``u_curve_gen/data1[1]`` to ``u_curve_gen/low_sum[23]``),
and the worst hold path ends there. Layer usage is within a point of the
first global route (M2 51.55%, M3 41.78%, M4 32.46%), and the wire is
793,534 um. Detailed routing started from it on 11 threads, with the
timing ECO to take the rest.

Detailed route
--------------

Detailed routing took 1 h 08 min on 11 threads with a peak of 35.4 GB,
against 1 h 55 min on 12 threads in the second pass, and ended with no
violation.

==========  ==========  ============  ==========
Iteration   Violations  Wire length   Time
==========  ==========  ============  ==========
0           24,967      619,525 um    18.5 min
1           2,643       616,703 um    23.3 min
2           1,562       616,316 um    12.3 min
3           29          616,306 um    6.9 min
4 to 7      9, 6, 4, 4  616,307 um    0.8 min
8           0           616,307 um    1.4 min
==========  ==========  ============  ==========

The route has 616,307 um of wire and 1,028,722 vias (619,237 um and
1,101,340 in the second pass).

Final report
------------

Fill, extraction and the final report took about 12 min. The flow's own
report (``6_final_corners.rpt``, extracted parasitics read for each
corner):

.. code-block:: text

   slow  setup  worst slack      7.1 ps  total negative slack        0.0 ps
   slow  hold   worst slack      7.4 ps  total negative slack        0.0 ps
   fast  setup  worst slack    192.3 ps  total negative slack        0.0 ps
   fast  hold   worst slack    -15.1 ps  total negative slack     -101.9 ps

Setup at SS is met for the first time (-11.0 ps in the second pass).
Hold at FF misses by 15.1 ps, which is the timing ECO's work.
``scripts/check_physical.tcl`` on ``6_final.odb``:

.. code-block:: text

   PASS utilization: 53.88% of the core, bound 75.0%
   PASS slvt_share: 16133 of 103727 cells, 15.55%, bound 35.0%
   PASS slice: 3046 of 3046 registers within 1.5 um of their sites in slice_sites.txt, 100.00%, bound 98.0%
   FAIL clk_slow_skew: 52.5 ps over 12421 register clock pins, bound 44.4 ps (5% of 888.8 ps)
   PASS hclk_slow_skew: 20.6 ps over 1480 register clock pins, bound 125.0 ps (5% of 2500.0 ps)

The clk registers arrive at 265.1 to 317.5 ps at SS and 156.6 to 187.4 ps
(30.9 ps of skew) at FF. The register skew at SS fell from 77.5 ps but
still fails. The insertion is far below the tree stage's 446.7 to 482.7
ps, because placement parasitics estimate every clock wire on M5 and the
balance was made on that estimate. The spread that the balance could not
see comes back on extraction.

Sign-off run
------------

``signoff run signoff/earwig_vpf.toml -j 8`` on ``6_final.odb`` and
``6_final.gds`` of this run (flow commit 7c27c4d, records commit 49d3d07)
took 37 min:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         slew/func/SS: 61 pins over; worst u_curve_gen/u_run_gate/u_icg_tap10/SE 0.3921 ns (at most 0.32)
         slew/func/TT: 24 pins over; worst u_pipe0/u_detile/far_cr[0]$_DFF_P_/SE 0.3457 ns
         slew/func/FF: 24 pins over; worst u_pipe0/u_detile/far_cr[0]$_DFF_P_/SE 0.3499 ns
   FAIL  slack        32 of 37 items passed
         hold/func/TT: -0.004097 ns, u_pipe1/u_histogram/read_data[1]$_SDFFCE_PN0P_/QN to u_curve_gen/data1[1]$_DFF_P_/D; 4 of 28614 endpoints miss
         hold/func/FF: -0.015084 ns, the same path; 19 of 28614 endpoints miss, by 0.09372 ns in all
   FAIL  clocks       14 of 19 items passed
         slew/func/TT: 85.12 ps (at most 60), u_curve_gen/data1[1]$_DFF_P_/CLK; 25 of 13901 pins over
   FAIL  ir           2 of 4 items passed    (only the stale pending rows: the drop passes on both rails)
   FAIL  rtl          7 of 8 items passed    (only the stale pending row: the registers now pair)
   PASS  lock, placement, size, design, macros, lvs, crossings, parasitics, corners,
         bench, coverage, power, exceptions, constrained, sdc, gatesim, drc,
         routing, mutants, goals
   SIGNOFF FAIL earwig_vpf (not signed off): 23 passed; failed: rtl, ir, slack, clocks, electrical, record

The shift-mode items fail with the same pins and paths. Port skew,
setup at SS, IR drop and the register comparison pass, and their pending
rows were removed (commit b143c20). ``record`` fails only against the
figures of run full_02_second_pass in runs/signoff.csv. Power is
100.81 mW in the workload.

Causes:

- The hold misses at TT and FF all end on ``u_curve_gen/data1[*]``,
  the registers of one first-level leaf of the run-gate copy on tap 8,
  ``clknet_1_1__leaf_u_curve_gen/run_clk_tap8``, which spans 44.6 um.
  On the flow's SPEF its registers arrive at up to 475.3 ps at SS, 16 ps
  after its sibling leaf, with the 85 ps edge at TT that fails the clock
  slew limit. The tree builder's cluster limit bounds its lower leaves,
  not the first level of a small local tree.
- The data slews are on scan-enable nets (a BUFx5 driving 43 pins,
  ``net11011``, and the enables of the clock-gate copies). Placement
  parasitics estimate them within the limit; routed on M2 and M3 their
  resistance gives 0.35 ns even at FF.

Register skew on the flow's SPEF
--------------------------------

``scripts/check_physical.tcl`` read 52.5 ps from an extraction inside its
own session, which timed the layout about 160 ps faster than the flow's
SPEF of the same rules (mean insertion 286.2 against 447.5 ps at SS); the
sign-off's reference register reads 439.1 ps, so the check now reads the
SPEF (commit 4497508). Read that way, for every clk register without
derates, the arrival at SS is 421.8 to 475.3 ps (53.5 ps), 1st to 99th
percentile 431.8 to 467.5 ps, and at FF 259.7 to 301.7 ps.

The same registers on placement parasitics (the tree stage's view) read
446.8 to 482.7 ps. The difference per register is -19.3 ps on average
with a standard deviation of 3.8 ps, but it differs by local tree, from
-28.1 to -10.8 ps: the balance aimed every tree's mean at one target on
placement parasitics, and the trees land 17 ps apart on the routed wires.
At the top levels of the tree the estimate and the SPEF part by 4 ps
between the east and west halves, and the taps of column 3 north, with
the clock-gate copies hung on the same branch net, come 8 to 12 ps later
relative to the other taps than the estimate says. Other clock wire
models did not remove the per-tree error: M4, M3 or scaled resistance and
capacitance moved the mean error from +71 to -58 ps but left the per-tree
spread at 17 to 19 ps, and global-route parasitics (the third tree stage
routed again) left it at 14.6 ps.

So the local trees are balanced once more on the routed database, where
the wires are known: the ECO moves each tree's mean towards the median
register arrival with BUFx2 delay buffers ahead of an early tree's head
and by taking out delay buffers of the tree stage ahead of a late one
(flow/scripts/eco_clock_balance.tcl, commit eb1327f). Leaves wider than
30 um are split at the tree stage (commit 1e18cc4; three leaves on this
placement) and, where a database still has one, in the ECO.

What was not run
----------------

The views were not made from this database. The ECO with the clock
balance is tried on it (runs/eco_01_clock_balance.rst).
