Run full_11_signoff: a clean build through the ECO and its hold round, signed off
================================================================================

``make signoff NUM_CORES=14 VIEWS_UPDATE=1`` in a clean checkout of commit
b19fb84 (an empty build folder), from 03:32. It ran every base stage and the
ECO's first session (clock balance, repair and a whole routing), and stopped
in the hold round with DRT-1231. The hold round was then rewritten twice
(commits 8048293 and 2793925) and run, with the rest of the ECO (final report,
GDS and pin metal) and then the body of the ``signoff`` target (views with
``VIEWS_UPDATE=1``, ``signoff run signoff/earwig_vpf.toml --record -j 15``
and the own checks), by the recipes' own commands at commit 2793925, whose
base stages and first ECO session take their inputs only from files that
b19fb84 to 2793925 leave unchanged. So no single ``make signoff`` ran from
start to end; every step that did run is a step of that target, with the
Makefile's arguments.

Result::

    SIGNOFF PASS earwig_vpf: 29 passed; not applicable: frozen, antenna, levels, faults, record

and every own check passes (reset, scan shift, physical figures at the tree
stage and on the final database, checks' self-test), ``signoff: PASS``.

.. image:: full_11_signoff.png

The final database (``scripts/layout_picture.py``).

Flow stages
-----------

Times and peak memory from each stage's log, at 14 threads (run
full_10_hold_round at 11 threads, on another machine, in brackets):

.. code-block:: text

   1_2_yosys           3:45   0.4 GB   (5:49)
   2_1_floorplan       1:37   1.1 GB   (2:48)
   3_3_place_gp        7:33   2.1 GB   (11:47)
   3_4_place_resized   2:47   1.3 GB   (4:29)
   3_5_place_dp        3:06   1.5 GB   (5:13)
   4_1_cts            12:22   2.5 GB   (17:12)
   5_1_grt             6:49   3.6 GB   (12:20)  0 overflow
   5_2_route          44:09  37.0 GB   (2:05:44) 0 violations after 7 passes (25,108, 2,746, 1,470, 15, 2, 2, 0)
   6_report            7:37   4.5 GB   (15:14)
   6_0_eco             about 51 min from the log's times; routing 43:15, 0 violations after 7 passes (25,343, 2,681, 1,692, 22, 2, 2, 0)
   6_0_eco_hold        about 39 min; routing 34:32, 0 violations after 7 passes (25,250, 2,842, 1,681, 22, 1, 1, 0)
   eco 6_report        6:10   4.5 GB
   views               14 min
   sign-off run        16 min (-j 15)

The base database equals that of run full_10_hold_round in every figure
read (final report: SS setup -2.3 ps, FF hold -5.5 ps; the same router
violation counts), so the thread count did not change it here.

The reported miss, reproduced
-----------------------------

The ECO's routed database, extracted, read in the hold round's own session:
worst setup +17.93 ps, worst hold -0.07 ps at FF on
u_curve_gen/data1[39] to u_pipe0/u_detile/chroma_cr[132]/SI (launch clock
248.8 ps, clock to QN 43.8 ps, wire 2.5 ps; capture clock 295.5 ps), the
path and figure of the reported miss. The second endpoint under 2 ps was
u_pipe0/u_detile/far_cr[20]/SI at 1.72 ps. Both held more than 40 ps on the
base database. Per endpoint, from the base database to the ECO's routed one
(both extracted, FF, 19,988 endpoints within 12 to 38 ps in both), hold
moved by -0.16 to +0.23 ps between the quartiles, and by -7.3 ps or more
for 1% of them and -15.7 ps at worst; this includes the clock balance's
delay buffers. The ECO's first repair stops at 10 ps and is followed by
setup repair, and nothing after that routing checked hold before commit
952b278.

Hold round
----------

First try, with the round of commit b19fb84 (5 ps margin, only the nets of
new and changed cells routed): no swap was possible, 2 endpoints were under
2 ps, repair inserted 2 hold buffers and 4 nets were stripped. The router
stopped in pass 0 with DRT-1231 at
u_fetch0/upper_line_address[13]/SE; the retry did not run, because Tcl gets
only the message ID and the name with its escapes removed found no pin.
Commit 8048293 reads the pins from the router's log. With it, the router
found 607 violations in pass 0 (M1 268 and M2 326 metal spacing) and 601 in
pass 1, then stopped in pass 2 with DRT-1231 on untouched scan pins
(u_curve_gen/u_pq_eotf/linear[8]/SI, u_fetch1/luma_line[6]/SE, then
u_curve_gen/multiply_accumulator[5]/SE), with 1,227 and 1,203 violations
after the second start. It was stopped after 70 minutes, as it did not
converge. Where the pass-0 violations lie was not examined.

Commit 2793925: when the round adds buffers, it repairs to 10 ps and routes
the whole block again from its guides. Its log:

.. code-block:: text

   ECO: 1 cells swapped to a slower flavour for hold, 0 swaps undone by the setup, hold or slew guard; 39 endpoints left under 10 ps
   ECO: 2 endpoints hold by less than 2 ps after the swaps
   [INFO RSZ-0046] Found 39 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 40 hold buffers.
   ECO: 0 hold buffers put at endpoints that repair left under 10 ps; 0 left for lack of setup slack
   ECO: hold round, 40 new or changed cells; wires of 106773 nets stripped for rerouting from their guides

The router met no DRT-1231 and ended with 0 violations. The slacks that the
round prints after it are on global-route parasitics (worst hold -51.1 ps)
and are not the block's; the final report extracts it again:

.. code-block:: text

   Final: slow  setup  worst slack     20.3 ps  total negative slack        0.0 ps
   Final: slow  hold   worst slack     24.0 ps  total negative slack        0.0 ps
   Final: fast  setup  worst slack    226.9 ps  total negative slack        0.0 ps
   Final: fast  hold   worst slack      8.6 ps  total negative slack        0.0 ps

Sign-off figures
----------------

From ``build/signoff/earwig_vpf/report.json`` of the sign-off run:

.. code-block:: text

   setup  func  SS +23.8 ps   TT +154.9 ps   FF +230.5 ps
   setup  shift SS +701.0 ps  TT +755.9 ps   FF +788.2 ps
   hold   func and shift  SS +24.0 ps   TT +14.6 ps   FF +8.6 ps
   data slew worst 286.9 ps at SS (limit 320); clock slew at TT 39.6 ps (limit 60)
   port register skew 15.6 ps at SS, 10.0 ps at TT, 8.5 ps at FF (limit 44.4)
   IR drop 1.44%; power 101.1 mW (82.0 mW in the register files)
   router violations 0; DRC 0 violations (52,799 markers in rules that stock blocks break, not judged); LVS passes
   cells 104,320 after synthesis, 106,653 placed; utilization 54.87%; SLVT 16.98% of cells

Own checks: register clock skew 26.4 ps at SS at the tree stage and 31.5 ps
on the final database (bound 44.4 ps); hclk 18.6 and 22.6 ps; slice
registers 100% within 1.5 um; reset and scan shift checks pass; the
self-test saw every check reject its bad input (7 of 7).

The run's timing models differ from those of run full_08_clean_pass and
were copied into views/ by ``VIEWS_UPDATE=1`` before the sign-off run; the
LEF and pin order did not change. ``--record`` wrote the run's figures to
runs/signoff.csv.
