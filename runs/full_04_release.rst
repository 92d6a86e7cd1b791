Run full_04_release: make signoff from a clean checkout
=======================================================

A fresh clone of the repository at commit b143c20, with an empty build
folder, ran ``make signoff NUM_CORES=11 SIGNOFF_ARGS="--record -j 15"``:
every flow stage from synthesis to the final report, then the timing ECO
with its report and GDS, the views, the whole sign-off run and the
project's own checks. The RTL is that of commit 75538cc. This run's flow
stages made the released database.

.. image:: full_04_release.png

What ran, in order
------------------

1. ``make signoff`` at commit b143c20 ran every flow stage to the final
   report. While it routed, the checkout was advanced to commits 10b045c
   and 73c9dcd, which change only files that later stages read: the ECO
   also moves a clock leaf's buffer to the centre of its registers
   (flow/scripts/eco_clock_balance.tcl), and the pins' metal is drawn in
   the GDS (scripts/gds_pin_metal.py, Makefile), after make views on the
   ECO variant of run full_03_third_pass found every signal pin on drawn
   metal over only its inner 0.036 um. Its ECO then stopped in
   legalization with DPL-0033 (below).
2. ``make signoff`` again in the same checkout at commit 8094d4a, which
   fixed that stop; make found the flow stages up to date and went on from
   the ECO. It was stopped by hand in the ECO's detailed routing, because
   its clock balance had moved the wrong tree (below).
3. ``make signoff`` a third time, at commit 78b6b79. Its ECO stopped in
   detailed routing with DRT-1231, so make signoff ended there, with no
   views and no sign-off run.
4. The remaining steps of make signoff, run by hand in the same checkout
   on the flow's own final database (build/flow/results/.../base): ``make
   gds`` (the base GDS, which make signoff does not build, with its pins'
   metal), ``make views RESULTS=build/flow/results/asap7/earwig_vpf/base``,
   ``signoff run signoff/earwig_vpf.toml -D result=base --record -j 10``
   (commit 1bf145d makes the database folder a variable of the
   configuration), and the own checks with the Makefile's commands.
5. At commit ef44a08, which adds the views of step 4 under views/ with
   their ``[[rebuilt]]`` entries and the pending rows of this run, the
   whole sign-off run once more on the same database:
   ``signoff run signoff/earwig_vpf.toml -D result=base --record -j 15``.

Every flow stage up to the base final report ran on files equal to those
of commit b143c20, and every file that the later steps read equals that of
the commit named for the step. Between b143c20 and the release commit the
RTL, the constraints, flow/config.mk and every script of the flow stages
before the ECO are unchanged.

Flow stages
-----------

All stages used 11 threads. Times and peak memory from each stage's log:

.. code-block:: text

   1_2_yosys           4:57   0.4 GB
   2_1_floorplan       2:06   1.1 GB
   3_3_place_gp        8:44   2.1 GB
   3_4_place_resized   2:52   1.4 GB
   3_5_place_dp        3:15   1.5 GB
   4_1_cts            10:45   2.4 GB
   5_1_grt             8:13   3.6 GB
   5_2_route        1:04:59  35.9 GB
   6_report            8:29   4.4 GB

The tree stage split two leaves wider than 30 um (three new buffers),
repaired 15 nets for slew and capacitance (43 buffers) and inserted
2,340 hold buffers; its slack on placement parasitics was +37.1 ps setup
and +9.2 ps hold. Global routing had no overflow, 788,297 um of routes
and -52.1 ps setup at SS, on the registers of u_curve_gen/run_clk_tap8.
Detailed routing went from 24,805 violations in iteration 0 to none,
with 611,340 um of wire and 1,024,727 vias.

The base final report, on extracted parasitics read for each corner:

.. code-block:: text

   slow  setup  worst slack    -21.6 ps  total negative slack      -48.7 ps
   slow  hold   worst slack      7.2 ps  total negative slack        0.0 ps
   fast  setup  worst slack    215.9 ps  total negative slack        0.0 ps
   fast  hold   worst slack    -12.1 ps  total negative slack      -68.0 ps

The setup misses run from u_curve_gen/data1[37] and data1[32] to
u_curve_gen/high_sum[24:22]. Those registers hang on the leaf
clknet_2_3__leaf_u_curve_gen/run_clk_tap8, whose buffer the tree builder
left 28.8 um from the centre of its 11 registers (the registers lie within
11 um of each other, so the split did not take the leaf): they are
clocked late, at 471.9 ps at SS against 443.6 ps on their sibling leaves.
Four other leaves had their buffer 11.5 to 39.9 um from their registers.

ECO
---

The first ECO stopped in legalization with DPL-0033: it had moved those
five leaf buffers to the centre of their registers, and then locked every
cell whose master had not changed, so the moved buffers stayed off the
site grid. Commit 8094d4a locks a cell only where its place and master are
both unchanged.

The second ECO legalized, but its balance, which counted the registers of
the moved leaves with the parasitics of their old wires, read the tree of
u_curve_gen/run_clk_tap8 15 ps late and took a delay buffer out ahead of
it; its other registers then became the earliest of the die (438.5 ps
derated, 9 ps ahead of the next tree). That ECO was stopped in detailed
routing, and commit 78b6b79 leaves the registers of moved leaves out of
the balance's figures. The third ECO:

.. code-block:: text

   ECO: before repair
   worst slack max -21.60
   worst slack min -12.12
   ECO clock leaves: 5 leaf drivers moved; their 50 registers are left out of the balance's figures
   ECO clock balance: before, clk: 12380 registers, arrival 447.6 to 487.6 ps at SS, skew 40.0 ps, median 463.4 ps
   ECO clock balance: round 1, 6 delay buffers added and 7 removed, clk: 12380 registers, arrival 445.7 to 487.5 ps at SS, skew 41.8 ps, median 463.2 ps
   ECO clock balance: round 2, 2 delay buffers added and 2 removed, clk: 12380 registers, arrival 447.4 to 487.5 ps at SS, skew 40.1 ps, median 463.1 ps
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
   [INFO RSZ-0046] Found 507 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 587 hold buffers.
   [INFO RSZ-0094] Found 5 endpoints with setup violations.
   [INFO RSZ-0051] Resized 7 instances: 1 up, 0 up match, 0 down, 6 VT
   ECO: 607 new or changed cells, 2076 cells within 1 um of them in their rows
   ECO: wires of 3858 nets stripped for rerouting

The balance read the trees on the old SPEF with the flow constraints'
derates; it moved the whole trees' means but left the spread where it
was (40.0 to 40.1 ps derated), because the widest spreads lie inside
trees (clk_tap_3_1 466.9 to 487.5 ps, u_pipe0/u_pixel_gate/u_icg_tap8
463.4 to 484.1 ps), which a move of a whole tree does not change. The
setup repair closed the five setup endpoints to +1.3 ps on the old
parasitics.

Detailed routing of the third ECO (11 threads, 36 GB) stripped the wires
of 3,858 nets and stopped in its third iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9571.
   [INFO DRT-0199]   Number of violations = 1018.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_frame_ctrl/pending_window_x\[4\]$_DFF_P_/SI does not have access point
   Error: eco.tcl, 112 DRT-1231

The ECO strips the nets of every cell within 1 um of a changed cell in
the same row, against this stop; it did not cover this pin, and the cause
(which new or moved cell took the pin's access, and why the router's
first iterations passed) is not yet found. The ECO database was not
written, so this run has no ECO result, and the sign-off below is that of
the flow's own final database, without the ECO's 587 hold buffers, its
slew repair and its clock changes. The ECO trial on run full_03_third_pass
(runs/eco_01_clock_balance.rst) was stopped in its second iteration, one
before the iteration in which this one stopped, so it does not show
whether that database would have met the same stop.

Views
-----

``make views RESULTS=build/flow/results/asap7/earwig_vpf/base`` (step 4)
passed every check: the plain SDC of func and shift give the signed-off
slack at every corner, the SS and FF models (each written in a session of
its own) equal the block's own arcs that each is for (doc/integration.rst
sets them beside the block), the abstract matches the block (394 pins,
straps on M8 and M9, obstructions on M1 to M7) and rejects its six bad
copies, and the GDS, with the pins' metal drawn (M4 0.48 um2 and M5 1.02
um2 over 392 pins), matches the abstract and rejects its three bad
copies. The abstract and the pin order equal those made from the ECO
variant of run full_03_third_pass.

Sign-off
--------

Step 5, ``signoff run signoff/earwig_vpf.toml -D result=base --record
-j 15`` at commit ef44a08, 15 min:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   OPEN  electrical   11 of 13 items passed
         slew/func/SS: 5 pins over; worst u_curve_gen/numerator[11]$_DFFE_PP_/SI 0.3483 ns (at most 0.32), u_curve_gen/u_run_gate/u_icg_tap8/SE 0.3387 ns
   OPEN  slack        31 of 36 items passed
         setup/func/SS: -0.0216 ns, u_curve_gen/data1[37]$_DFF_P_/QN to u_curve_gen/high_sum[24]$_DFF_P_/D; 5 of 28628 endpoints miss, by 0.04873 ns in all
         hold/func/TT: -0.003626 ns, u_pipe1/u_detile/luma_word[77]$_DFFE_PP_/QN to u_curve_gen/data1[32]$_DFF_P_/SI; 2 of 28615 endpoints miss
         hold/func/FF: -0.012118 ns, the same path; 17 of 28615 endpoints miss, by 0.068 ns in all
   OPEN  clocks       14 of 16 items passed
         slew/func/TT: 99.36 ps (at most 60), u_curve_gen/data1[32]$_DFF_P_/CLK; 16 of 13901 pins over
   PASS  size, placement, structure, design, grid, crossings, equiv, coverage, macros,
         bench, parasitics, corners, lvs, exceptions, constrained, sdc, gatesim,
         power, drc, mutants, rtl, routing, ir, goals
   N/A   lock (no ../shared/lock beside a checkout outside the workspace), frozen,
         antenna, levels, faults, record (figures written to runs/signoff.csv)
   SIGNOFF OPEN earwig_vpf (not signed off): 25 passed; open: slack, clocks, electrical

The shift-mode items miss with the same pins and paths. Step 4's run,
before the pending rows and the views were committed, gave the same
figures and ended SIGNOFF FAIL with slack, clocks and electrical failed.
Figures: setup -21.6 ps at SS, +158.6 ps at TT, +213.6 ps at FF; hold
+7.2 ps at SS, -3.6 ps at TT, -12.1 ps at FF (func and shift); port skew
23.0 ps at SS, 20.3 ps at TT, 19.4 ps at FF for clk; IR drop 1.40% VDD,
1.23% VSS; 101.0 mW in the workload (82.0 mW in the register files);
104,033 cells, 611,340 um of wire, 0 DRC violations (49,720 stock
markers not judged).

Own checks
----------

Run with the Makefile's commands on the flow's final database (step 4):

.. code-block:: text

   RESET X CHECK FAIL (could not run)
   SCAN SHIFT CHECK PASS       (16 chains traced: 13 x 828, 827, 830 and 1,480 flops, no inverter on a link; 1,102 shifts on clk, 1,752 on hclk)
   physical at cts:   PASS clk_slow_skew: 34.0 ps (453.3 to 487.3 ps); FF 23.5 ps; SLVT 15.42%; utilization 53.96%; slices 100%
   physical at final: FAIL clk_slow_skew: 46.0 ps over 12421 register clock pins, bound 44.4 ps (426.3 to 472.3 ps); FF 44.3 ps; hclk 27.6 ps
   selftest: 6 passed, 1 failed (reset_x, for the reason above)

The reset check compiles the RTL with Icarus Verilog, which rejects the
revised colour matrix (rtl/vpf_csc.sv lines 156 and 172 to 174:
part-selects of a packed array element indexed by a loop variable inside
always_ff); it last ran before that revision. The register skew's latest
registers are those of the late leaf of u_curve_gen/run_clk_tap8.
