Run full_08_clean_pass: the RTL of bdf362d and the fanout limit
===============================================================

One ``make signoff NUM_CORES=11`` from a clean checkout of commit f47b2be
(RTL of commit bdf362d), from 05:53 to 09:05 (3 h 12 min), with nothing
run by hand. It is the first layout of the RTL revision that keeps every
line on the matrix of its own frame (210 matrix registers and one clock
gate in each pipe) and resets C21 to 8799, and of the fanout limit of 32
in the flow's constraints with the ECO's slew margin of 10%
(runs/grt_02_fanout_slew.rst).

Result: the sign-off run passes every check but two, ``rebuilt`` (the
committed timing models were release 1.1's) and ``record`` (the number of
timed endpoints grew with the new registers), both of which only a passing
run can mend. The data slew miss of run full_07_clean_pass is gone. The own
checks pass on the final database (register skew 40.6 ps at SS against
44.4 ps), and the own physical check at the tree stage fails on register
skew (47.1 ps).

Flow stages
-----------

Times and peak memory from each stage's log, at 11 threads:

.. code-block:: text

   1_2_yosys           3:31   0.4 GB
   2_1_floorplan       1:27   1.1 GB
   3_3_place_gp        7:55   2.1 GB
   3_4_place_resized   2:22   1.3 GB
   3_5_place_dp        2:39   1.5 GB
   4_1_cts            10:42   2.4 GB
   5_1_grt             7:26   3.6 GB
   5_2_route          56:55  36.0 GB
   6_report            6:53   4.4 GB
   6_0_eco            49 min (from its log's times)
   eco 6_report        6:44   4.5 GB

Placement's repair found 526 fanout violations and inserted 3,297
buffers in 1,017 nets (3,348 buffers in 867 nets without the limit, on
the same flow at dcffa0c). The tree stage added 2,399 hold buffers. The
base route ended with 0 violations, and its final report read -3.7 ps of
setup at SS and -6.6 ps of hold at FF. The ECO repaired slew on 11 nets
(12 buffers, at 288 ps), added 426 hold buffers, changed 473 cells and
routed the block again from its guides with 0 violations:

.. code-block:: text

   Final: slow  setup  worst slack     12.6 ps  total negative slack        0.0 ps
   Final: slow  hold   worst slack     21.4 ps  total negative slack        0.0 ps
   Final: fast  setup  worst slack    242.8 ps  total negative slack        0.0 ps
   Final: fast  hold   worst slack      5.0 ps  total negative slack        0.0 ps

Sign-off
--------

The sign-off step of make signoff, at commit f47b2be:

.. code-block:: text

   FAIL  rebuilt      2 of 4 items passed, 0 s
         fail views/earwig_vpf_ss.lib: 1487 entries differ from build/views/earwig_vpf_ss.lib
         fail views/earwig_vpf_ff.lib: 1269 entries differ from build/views/earwig_vpf_ff.lib
   PASS  electrical   13 of 13 items passed, 231 s
   PASS  clocks       16 of 16 items passed, 558 s
   FAIL  record       17 of 18 items passed, 0 s
         fail timed_endpoints: 59272, recorded as 57576 (within 1.15e+03)
   SIGNOFF FAIL earwig_vpf (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

Every other check passed: lock, placement, size, structure, design, grid,
equiv, coverage, crossings, parasitics, slack, corners, macros, bench
(16 of 16), lvs, exceptions, constrained, sdc, power, gatesim, drc,
routing, mutants (the survivors listed in the verification plan), rtl, ir
and goals.

=====================================  =================================================
Figure                                 Value
=====================================  =================================================
Setup WNS, func (SS / TT / FF)         +12.6 / +178.1 / +241.6 ps
Worst setup path (SS)                  ``u_pipe1/matrix_coef[14]`` to ``u_pipe1/u_csc/product_carry[18]``
Hold WNS (SS / TT / FF)                +21.4 / +12.6 / +5.0 ps
Scan shift setup (SS)                  +699.0 ps
Port register skew, clk (SS/TT/FF)     17.7 / 15.4 / 13.4 ps, at most 44.4 ps
Port register skew, hclk (SS/TT/FF)    9.6 / 8.2 / 7.0 ps
Clock slew at TT                       42.4 ps, 0 of 14,323 pins over 60 ps
Data slew, worst (SS)                  281.4 ps, at most 320 ps
Static IR drop                         1.44% VDD, 1.35% VSS (at ``clkbuf_regfile_6``)
Power, workload at TT                  101.1 mW, 82.0 mW of it in the register files
Router violations                      0
Cells                                  104,320 after synthesis, 106,352 placed
=====================================  =================================================

The worst setup path now starts at the new matrix registers beside the
multipliers of pipe 1.

Own checks
----------

.. code-block:: text

   RESET X CHECK PASS
   SCAN SHIFT CHECK PASS (16 chains; chains 0 to 13 of 856 flops, 14 of 857, 15 of 1,480)
   physical at cts:   FAIL clk_slow_skew: 47.1 ps over 12843 register clock pins, bound 44.4 ps
   physical at final: PASS clk_slow_skew: 40.6 ps over 12843 register clock pins, bound 44.4 ps; FF 27.2 ps
                      utilization 54.80%, 106,352 standard cells, SLVT share 16.85%, slices 100%
   selftest: 7 passed, 0 failed

At the tree stage the registers spread from 414.3 ps (the fetch set of
``u_frame_ctrl``) to 461.4 ps (``u_curve_gen/run_clk_tap8``), against
35.8 ps on run full_07_clean_pass. No single tree is wide (the widest
spreads 15.8 ps inside itself); the trees' means are 30 ps apart, because
the tree stage's balance measures on other terms than the check does
(runs/eco_03_window_balance.rst). On the routed base database the check
reads 67.3 ps, and the ECO's balance brought it to 40.6 ps on the final
database.

Data slew
---------

The net that failed run full_07_clean_pass (``u_cfg_cdc/net10515``, 57
loads) no longer exists: placement's repair split it under the fanout
limit. The worst data slew of the block is now 281.4 ps at SS, at the
scan input of ``u_pipe0/u_detile/far_cr[11]``.

Picture and views
-----------------

runs/full_08_clean_pass.png is ``scripts/layout_picture.py`` on this run's
final database. ``make views`` passed every check of its own. The abstract
and the pin order equal the committed ones, and the two timing models
differ from release 1.1's, so they were committed (d9a8dce) for the
sign-off run with ``--record`` on the same build.
