Second full pass
================

This run takes the frozen RTL of commit 62ed091 through every stage of
the flow in ``build/flow``, with the flow of commit cc6b492, and then runs
the whole sign-off on its final database and GDS. Placement, the clock
tree and global routing used 8 threads and detailed routing 12.

.. image:: full_02_second_pass.png

Changes since the first pass
----------------------------

Each change answers a miss of run full_01_first_pass.

=========================================  ==========================================================
Change                                     Reason
=========================================  ==========================================================
Register-file clock buffers                The post-tree hook hung each register file's clock pins
                                           on the nearest register leaf, which then spanned 79 um and
                                           failed the clock slew limit (142.8 ps against 60). Each
                                           register file now gets a BUFx12 of its own beside its pin
                                           edge, fed from the net above that leaf.
Scan-out port buffers                      The 15 ``scan_out`` ports of chains 0 to 14 were driven by
                                           the last flop of the chain (``electrical:port_buffers``).
                                           The stitch script now drives each port through a BUFx2.
Curve generator arrays mapped early        Synthesis widened ``new_level`` and ``active_level`` into
                                           40-bit words, so 146 flops carried names that the ``rtl``
                                           check paired with the wrong elements. A synthesis hook now
                                           maps the generator's arrays to registers first.
Macro straps every 1.08 um                 The register files dropped 12 mV below the cells around
                                           them. Their M5 straps now stand at half the pitch, with a
                                           pair on the macro's centre line.
M2 and M3 global-route adjustment          M2 and M3 carried 43% and 36% of the global routes and M2
0.5 and 0.4                                held most of the detailed router's violations.
Repair margins 20 ps at the tree stage     Setup lost 23 ps and hold 31 ps from the tree stage to
                                           the extracted layout.
=========================================  ==========================================================

Synthesis and placement
-----------------------

Synthesis took 8 min and gave the same 13,998 flops as before, with the
curve generator's levels now named ``new_level[0][0]`` to
``new_level[12][9]``. The die is again 406.35 x 81.27 um (cells 14,186.0
um2 after the scan swap, macros 2,809.0 um2, 53.2% starting
utilization). Every chain ends on its port buffer (16 chains, 826 to 827
flops on clk and 1,480 on hclk). After detailed placement, with
placement parasitics and ideal clocks, setup WNS at SS is -13.1 ps and
TNS -0.03 ns (ORFS metrics of ``3_5_place_dp``), against +12.4 ps in the
first pass.

Clock tree
----------

The tree and its post-tree hook took 25 min. Each register file got its
own buffer (``clkbuf_regfile_0`` to ``_9``), 4.0 to 21.2 um from the
leaf that it replaces. Repair at both corners with 20 ps margins then
inserted 20 setup buffers and resized 73 cells, and hold repair inserted
14,064 buffers in the first pass (worst -89.5 ps left on the scan-in pin
of ``u_pipe0/pix_g[7]``) and 5,368 more in the second, 19,432 in all
against 14,113 in the first pass. After detailed placement, with
placement parasitics: setup WNS +20.0 ps, hold WNS +17.3 ps.

``scripts/check_physical.tcl`` on ``4_cts.odb``:

.. code-block:: text

   PASS utilization: 58.17% of the core, bound 75.0%
   PASS slvt_share: 15406 of 122191 cells, 12.61%, bound 35.0%
   PASS slice: 3046 of 3046 registers within 1.5 um of their sites in slice_sites.txt, 100.00%, bound 98.0%
   FIGURE clock_clk_slow_skew_ps 88.1
   FIGURE clock_clk_slow_macro_insertion_min_ps 456.4
   FIGURE clock_clk_slow_macro_insertion_max_ps 497.2

The register skew at the tree stage fell from 110.2 to 88.1 ps, which
still fails the project's bound of 44.4 ps. The latest registers are no
longer on leaves that carry a register file. They are the pixel output
registers at the ends of the slices, on ``clk_regs`` leaves at the far
east end of the die (pipe 1's ``pix_r`` and ``pix_g`` at x = 401.5 um, up
to 495 ps against a mean of 434 ps). A trace of one of them shows the
cause. Its leaf buffer at x = 401.7 um is fed from the tree's fourth
level at x = 268.8 um through a 133 um wire with a repair buffer
(``max_length11177``) in it, because the tree builder splits the long,
narrow die only twice along its length before the leaves. Tree-only
trials on the same placement with ``-balance_levels`` (no change),
``-num_static_layers`` 2 and 4 (skew 106 and 149 ps) and smaller sink
clusters (98 ps, against 95 ps with the flow's settings) did not cure
it. A tree of our own along the long axis, with taps every 50 um or so,
is the next step.

Global route
------------

Pin access took 13.3 min and global routing 112 s, with no overflow.
The adjustment moved about a fifth of the M2 demand to M4 and M5:

=====  ========  ========  ==========  =========================
Layer  Resource  Demand    Usage       Usage in the first pass
=====  ========  ========  ==========  =========================
M2     494,452   253,965   51.36%      42.56% (317,228)
M3     793,785   337,989   42.58%      35.66% (369,376)
M4     802,855   252,597   31.46%      25.75%
M5     786,134   104,196   13.25%      7.95%
M6     538,416   117,630   21.85%      17.69%
M7     571,486   5,596     0.98%       0.74%
=====  ========  ========  ==========  =========================

With global-route parasitics, setup WNS at SS is -18.0 ps (TNS -0.31 ns)
and hold WNS +3.1 ps, against -31.5 ps and -17.0 ps in the first pass.
The worst setup path runs from ``u_curve_gen/multiply_quantile[0]`` to
``u_curve_gen/target[11][24]``.

Detailed route
--------------

Detailed routing took 1 h 55 min on 12 threads with a peak of 36.3 GB,
against 2 h 55 min on 8 threads in the first pass, and ended with no
violation.

==========  ==========  ============  ==========  ========
Iteration   Violations  Wire length   Vias        Time
==========  ==========  ============  ==========  ========
0           25,041      622,641 um    1,133,301   30.6 min
1           2,609       619,594 um    1,104,369   37.8 min
2           1,569       619,256 um    1,101,199   19.8 min
3           40          619,236 um    1,101,323   9.1 min
4, 5        9           619,237 um    1,101,337   2.2 min
6           0           619,237 um    1,101,340   1.7 min
==========  ==========  ============  ==========  ========

Most of iteration 0's violations were still on M2 (8,229 end-of-line
keep-outs, 5,443 rechecks and 1,712 shorts), around the pins of the
dense cells rather than in routing channels.

Final report
------------

Fill, the final report and the GDS took 16 min. The flow's own report
(``6_final_corners.rpt``, extracted parasitics read for each corner):

.. code-block:: text

   slow  setup  worst slack    -11.0 ps  total negative slack      -19.2 ps
   slow  hold   worst slack     23.3 ps  total negative slack        0.0 ps
   fast  setup  worst slack    203.8 ps  total negative slack        0.0 ps
   fast  hold   worst slack     -1.9 ps  total negative slack       -1.9 ps

The two setup misses are the write enables of pipe 0's chroma register
files (``u_pipe0/u_rrb_chroma/arrived[2]`` to ``u_ram_high`` -11.1 ps and
to ``u_ram_low`` -8.2 ps). The launching register hangs on the east half
of the register tree and the register file's buffer on the west half, and
the new register-file buffer takes 88.8 ps, being fed through a long wire.
Five hold buffers stand on that path.

Sign-off
--------

The whole ``signoff run signoff/earwig_vpf.toml --record`` ran on
``6_final.odb`` and ``6_final.gds`` with 12 jobs in 40 min, with the RTL
of commit 62ed091 and the bench of commit 3cc0c0d, and wrote
runs/signoff.csv:

.. code-block:: text

   SIGNOFF FAIL earwig_vpf (not signed off): 23 passed; failed: slack, clocks, electrical; open: rtl, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The three failed checks failed on rows of signoff/pending that the first
pass needed and this one does not (clock slew, the scan-out port buffers
and hold at TT), and electrical also on two slew misses at SS that were
not yet listed. Both are listed or removed now, so the next run reads
OPEN where nothing else moves.

==============================  ==========================  ==========================
Figure                          full_01_first_pass          full_02_second_pass
==============================  ==========================  ==========================
Setup WNS func SS               -22.7 ps, 7 endpoints       -11.0 ps, 2 endpoints
Setup WNS func TT, FF           +119.7, +175.5 ps           +139.9, +199.6 ps
Setup WNS shift SS              +698.7 ps                   +700.1 ps
Hold WNS SS, TT                 +9.4, -1.6 ps               +23.3, +9.7 ps
Hold WNS FF (both modes)        -17.8 ps, 145 endpoints     -1.9 ps, 1 endpoint
Port skew SS, TT, FF            62.1, 54.6, 49.9 ps         60.6, 54.2, 50.7 ps
Clock slew at TT                142.8 ps                    38.3 ps (passes)
Data slew at SS                 passes                      2 pins over 320 ps
Port buffers                    15 missing                  passes
IR drop VDD, VSS                2.91%, 2.97%                2.64%, 2.80%
rtl registers differing         148                         60
Power in the workload           102.4 mW                    102.5 mW
Router violations, DRC, LVS     0, pass, pass               0, pass (39,960 stock
                                                            markers), pass
Placed cells, cell area         116,195, 14,189 um2         122,191, 15,790 um2
Wire length                     613,007 um                  619,238 um
==============================  ==========================  ==========================

Gatesim (22 of 22), equiv, bench (11 runs), coverage (lines 100%,
branches 99.6%), mutants (30 of 30, 16 of 20 in control), crossings,
power, grid, macros, placement, routing, drc, lvs, corners, parasitics,
sdc, constrained, exceptions, structure, size, design and goals pass.

The IR drop fell by a tenth with the doubled macro straps but still
fails. The worst node is again a register file's supply node at its
centre (u_pipe1/u_rrb_luma/u_ram_high, x = 240.252 um, the middle of the
macro at x = 236.072 um), where the analysis feeds the macro's 8.2 mW.
The ``rtl`` check now pairs the curve generator's arrays, and instead
reports the r, g and b output registers of both colour matrices through
81 product bits that synthesis removed; the same 60 registers differ on
the synthesized netlist alone (``1_synth.odb``), so this comes from
synthesis and not from the layout. Why the check passed them in run
full_01_first_pass was not found.

Own checks
----------

On ``6_final.odb``: the four-state reset check passes, the scan shift
check passes (16 chains, 0 failing), and ``scripts/check_physical.tcl``
fails on register skew alone:

.. code-block:: text

   PASS utilization: 58.17% of the core, bound 75.0%
   PASS slvt_share: 15406 of 122191 cells, 12.61%, bound 35.0%
   PASS slice: 3046 of 3046 registers within 1.5 um of their sites in slice_sites.txt, 100.00%, bound 98.0%
   FAIL clk_slow_skew: 77.5 ps over 12403 register clock pins, bound 44.4 ps (5% of 888.8 ps)
   clk insertion SS 211.5 to 289.0 ps (mean 248.6), FF 124.5 to 170.4 ps (mean 146.6), skew FF 45.9 ps
   register-file clock pins SS 279.3 to 284.9 ps
   PASS hclk_slow_skew: 27.1 ps over 1480 register clock pins, bound 125.0 ps (5% of 2500.0 ps)

The self-test of the own checks (``scripts/selftest_checks.sh``) first
failed, because the bad-input patch of the reset check no longer applied
to ``vpf_axi_read.sv`` after the AR hold register of commit 1b079b8. The
patch in tests/cases was rewritten for the current RTL, and all six
self-tests then rejected their bad inputs.

What is left
------------

The timing ECO (``make eco``) takes the two setup misses, the hold miss
and the two slew misses. Port skew and register skew need a register
tree built along the die's long axis. The IR drop needs either more
supply paths into the register files' centres or the requirements' 2 mW
per macro without the Liberty's internal power, which the limits do not
give.

Timing ECO trial
----------------

``make eco`` then ran on this routed database with 8 threads. Locking
the unchanged cells worked: repair with a 10 ps hold margin inserted 68
hold buffers, one upsize brought setup at SS from -11.05 to +4.25 ps
(estimate on the extracted parasitics of the flow), and legalization
moved only those 69 cells. The repair had already dropped the wires of
every net that it reconnected, so the script stripped none. Pin access
took 13.3 min, and the incremental detailed route then stopped 6 min
into its first iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_regs/staging_quantile\[27\]$_SDFFE_PN1P_/SE does not have access point

The pin belongs to a register beside a new hold buffer, on a net that
the ECO did not touch. The script now also strips the nets of every cell
within 1 um of a new or changed cell in its row (562 cells and 735 nets
for these 69 in a dry run of that step on this database). The ECO has
not yet been run again with that change, so its figures stand as above
and the sign-off figures of this record are those of the database
without the ECO.

Views
-----

``make views`` ran on this database in 6 min and wrote the timing models
at SS and FF (each in a session of its own, from the functional
constraints without the input drive), the abstract LEF, the netlist, the
GDS, the SPEF and the constraints into build/views. The clock-to-output
of ``pix0_r[0]`` at the smallest load is 561.4 ps in the SS model and
345.0 ps in the FF model. The views were not checked at a parent level.
