First full pass
===============

This run takes the RTL of commit c499a2a (the flush fix) through every stage
of the flow in ``build/flow`` with 8 threads, using the flow of commit 0639b9b
(tree branches buffered every 40 um), and then runs the sign-off checks on
its final database and GDS in three ``--only`` parts.

.. image:: full_01_first_pass.png

The picture (``scripts/layout_picture.py`` on ``6_final.odb``) shows the
die with west on the left: register files blue with their pin edge red,
slice registers green (pipe 0) and blue (pipe 1), clock buffers magenta,
hold buffers cyan, other flops grey, logic tan.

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

Detailed route
--------------

Detailed routing took 2 h 55 min on 8 threads with a peak of 34 GB, and
ended with no violation. Antenna checks found nothing (the kit has no
antenna rules).

==========  ==========  ============  ==========
Iteration   Violations  Wire length   Vias
==========  ==========  ============  ==========
0           28,958      616,746 um    1,136,589
1           3,536       613,468 um    1,105,228
2           2,291       613,028 um    1,101,792
3           44          613,006 um    1,101,872
4, 5        5           613,007 um    1,101,867
6           0           613,007 um    1,101,856
==========  ==========  ============  ==========

The first three iterations took about 50 min each. Fill, the final report
and the GDS followed in 21 min.

Final report
------------

The flow's own report (``6_final_corners.rpt``, extracted parasitics read
for each corner):

.. code-block:: text

   slow  setup  worst slack    -22.7 ps  total negative slack      -83.3 ps
   slow  hold   worst slack      9.4 ps  total negative slack        0.0 ps
   fast  setup  worst slack    183.6 ps  total negative slack        0.0 ps
   fast  hold   worst slack    -17.8 ps  total negative slack     -677.5 ps

``scripts/check_physical.tcl`` on ``6_final.odb``, with extracted
parasitics:

.. code-block:: text

   PASS utilization: 56.83% of the core, bound 75.0%
   PASS slvt_share: 17721 of 116195 cells, 15.25%, bound 35.0%
   PASS slice: 3046 of 3046 registers within 1.5 um of their sites in slice_sites.txt, 100.00%, bound 98.0%
   FAIL clk_slow_skew: 104.2 ps over 12403 register clock pins, bound 44.4 ps (5% of 888.8 ps)
   clk insertion SS 199.3 to 303.5 ps (mean 247.7), FF 116.6 to 179.5 ps (mean 146.0), skew FF 62.9 ps
   PASS hclk_slow_skew: 27.3 ps over 1480 register clock pins, bound 125.0 ps (5% of 2500.0 ps)

The extracted insertion delay is about 190 ps lower than the tree stage's
estimate, which takes clock wires on M5 at the platform's estimate. The
scan shift check (``scripts/check_scan_shift.sh``) passes on
``6_final.odb``: 16 chains shifted, none failing. The four-state reset
check (``scripts/check_reset_x.sh``) passes on the RTL of commit c499a2a.

Sign-off
--------

The checks ran in three parts on ``6_final.odb`` and ``6_final.gds``, each
with its own output folder, so the whole run (``make signoff``) and its
record in runs/signoff.csv are still to come. The checks that need only
the sources (lock, design, bench, coverage, mutants) run in CI.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  macros       7 of 7 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 15 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        31 of 36 items passed
           fail setup/func/SS: -0.022676 ns, u_curve_gen/data1[27]$_DFF_P_/QN to u_curve_gen/high_sum[24]$_DFF_P_/D; 7 of 28551 endpoints miss
           fail hold/func/TT: -0.001609 ns, 2 of 28538 endpoints miss
           fail hold/func/FF: -0.017818 ns, u_pipe0/u_detile/luma_word[7]$_DFFE_PP_/QN to u_curve_gen/data1[0]$_DFF_P_/SI; 145 of 28538 endpoints miss
           fail hold/shift/TT, hold/shift/FF: the same
   PASS  corners      11 of 11 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  power        4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  clocks       11 of 16 items passed
           fail port_skew/func/SS/clk: 0.062067 ns (at most 0.04444), u_pipe0/pix_g[5]$_DFF_P_/CLK at 0.4581, mean 0.396; 34 of 4375 port registers over
           fail port_skew/func/TT/clk: 0.054555 ns; port_skew/func/FF/clk: 0.049896 ns
           fail slew/func/TT and slew/shift/TT: 142.75 ps (at most 60), u_pipe0/u_detile/luma_read_sequence[3]$_DFFE_PP_/CLK; 32 of 13883 pins over
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VSS: 2.9684 % (at most 2), 20.8 mV at u_pipe0/u_rrb_chroma/u_ram_high/u_macro (174.412, 17.664)
           fail drop/VDD: 2.9114 % (at most 2), 20.4 mV at u_pipe0/u_rrb_chroma/u_ram_high/u_macro (174.412, 18.048)
   PASS  equiv        6 of 6 items passed
   FAIL  rtl          5 of 6 items passed
           fail registers: 146 of 14117 registers' next states differ from the RTL: u_curve_gen.new_level[1][0], ...
   PASS  lvs          7 of 7 items passed

The goals check was run in the first part without the bench, so it could
not read the bench figures, and counts as not run. DRC ran on the GDS in
the third part, with LVS:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 377 s
   PASS  drc          3 of 3 items passed, 2040 s
           note: the deck ran on 74 of the die's 369 windows; --seed draws others
           note: 39320 markers lie in 19 rules that stock blocks break too, and are not judged

=============================  ==========================================
Figure                         Value
=============================  ==========================================
Setup WNS (func, SS, TT, FF)   -22.7, +119.7, +175.5 ps
Hold WNS (func, SS, TT, FF)    +9.4, -1.6, -17.8 ps
Setup WNS (shift, SS)          +698.7 ps
Hold WNS (shift, SS, TT, FF)   +9.4, -1.6, -17.8 ps
Router violations              0
Power (workload)               102.4 mW, of which register files 82.0 mW
IR drop (VSS, VDD)             2.97%, 2.91%
Clock latency, skew (sign-off) 396.0 ps, 128.6 ps
Port skew                      62.1 ps
Placed cells, utilization      116,195, 57.2%
Wire length                    613,008 um
=============================  ==========================================

Diagnosis
---------

* Setup: the seven endpoints are the curve generator's ``high_sum`` and
  paths already short at global route. Hold: the misses are scan-in pins
  of chain links, repaired with the 15 ps margin on placement parasitics
  and short by up to 17.8 ps on extracted ones. Both go to the timing ECO
  on the routed database (``flow/scripts/eco.tcl``, ``make eco``).
* Port skew: pipe 0's pixel output registers are the latest port
  registers on the ungated tree (``cts_03_branch_buffers``).
* Clock slew: the worst of the 32 clock pins over the limit is on
  ``clknet_leaf_161_clk_regs``, a register leaf (11 sinks) on which the
  post-tree hook hung register-file clock pins. It spans 79 um
  (x = 170 to 249 um) and gives 142.75 ps at TT. The other 31 pins were not
  traced. The same leaf held the latest registers at the tree stage. A clock buffer of its own for each register
  file, fed from the parent of the nearest leaf, keeps the leaf short; the
  tree-only trial of that hook in this record's clock-tree section is the
  basis.
* Port buffers: the stitch script connects each chain's last flop to its
  ``scan_out`` port without a buffer.
* IR drop: the worst point is at a register file of pipe 0's chroma RRB.
  The power counts 8.2 mW for each register file, the 6.06 mW of internal
  power in the kit's fakeregfile Liberty plus the specification's 2 mW.
  The requirements count 2 mW for a macro.
* rtl: synthesis names the curve generator's unpacked level arrays
  (``new_level``, ``active_level``, 13 levels of 10 bits) in 40-bit words,
  so ``new_level[1][0]`` of the netlist is a bit of another level than
  ``new_level[1][0]`` of the RTL, and the check pairs them by name. The
  synthesized and final netlists are equivalent (``equiv`` passes), and
  both pass all 11 bench runs from random and all-ones starts
  (``gatesim``). Keeping register names through synthesis will let the
  check pair them.

Timing ECO trial
----------------

``flow/scripts/eco.tcl`` was tried once on ``6_final.odb`` with the final
SPEF read for each corner (6 threads, hold margin 10 ps). Before repair it
read the sign-off figures exactly (setup -22.68 ps, hold -17.82 ps, TNS
-83.29 ps). Hold repair found 299 endpoints under the margin and inserted
17 hold buffers (hold WNS +10.0 ps with the margin, on the unchanged
parasitics of the other nets). Setup repair resized 7 cells (2 up, 5 to a
faster Vt) and reached +0.76 ps. Detailed placement moved cells, and the
wires of 794 nets were stripped for rerouting. Pin access then took
18.7 min, and the first iteration of the incremental detailed route had
covered 20% of the die after 11 min, so the trial was stopped before the
end of the session and gave no routed database. The next trial keeps
unchanged cells locked during detailed placement, so that only the new and
resized cells move and far fewer nets are stripped.

Whole sign-off run
------------------

The whole ``signoff run signoff/earwig_vpf.toml --record`` then ran on the
same database and GDS with the RTL and bench of commit 62ed091 (8 cores,
46 min). It wrote runs/signoff.csv.

.. code-block:: text

   SIGNOFF FAIL earwig_vpf (not signed off): 23 passed; failed: record; open: rtl, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The items of rtl, ir, slack, clocks and electrical are those of the parts
above, now listed in signoff/pending. record failed only on its own pending
row, which the written runs/signoff.csv made void, and the row has been
removed. rtl now names 148 registers: the two more are the histograms'
entry registers (``u_pipe0.u_histogram.entry_valid`` and pipe 1's), whose
flush mask the frozen RTL no longer has, so the layout is one gate older
than the RTL. Mutants caught 30 of 30 and 16 of 20 in control logic on the
frozen RTL, with the same four survivors as before, and the goals passed
(1.0 pixels per cycle, 27 cycles of latency, die aspect 5.0).
