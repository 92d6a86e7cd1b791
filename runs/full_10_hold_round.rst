Run full_10_hold_round: a clean rebuild to the base database, and the ECO's hold round tried on it
====================================================================================================

``make final NUM_CORES=11`` in a clean checkout of commit d72918f (an empty
build folder), 19:43 to 23:07. The stages from synthesis through the base
final report take their inputs only from files that commits 952b278 to HEAD leave
unchanged, so this base database is also HEAD's.

A ``make signoff`` from a clean checkout of d72918f had missed hold at FF by
0.066 ps on one scan path, u_curve_gen/data1[39] to
u_pipe0/u_detile/chroma_cr[132]/SI, in func and shift. The ECO of that
flow repairs hold to 10 ps on the base database's parasitics, routes the
whole block again and checks nothing after that. Commit 952b278 adds a
hold round after the ECO's routing: the routed block is extracted in a
session of its own, hold is repaired on it to 5 ps, a BUFx2 goes to the
pin of any endpoint that repair leaves short, and only the nets of new and
changed cells are stripped and routed again.

The full ECO of this flow (clock balance, repair and a whole reroute, then
the hold round) would take an estimated three hours at this machine's
speed, and it was not run here. The hold round was tried alone on this run's routed base database,
as the flow variant holdtest (``eco_hold.tcl`` with the base 6_final.odb
and 6_final.spef, then ``do-6_report``). This is an experiment on the
round, not the flow's final database: no clock balance and no setup repair
came before it.

.. image:: full_10_hold_round.png

The routed base database (``scripts/layout_picture.py``).

Flow stages
-----------

Times and peak memory from each stage's log, at 11 threads (run
full_08_clean_pass in brackets):

.. code-block:: text

   1_2_yosys           5:49   0.4 GB   (3:31)
   2_1_floorplan       2:48   1.0 GB   (1:27)
   3_3_place_gp       11:47   2.0 GB   (7:55)
   3_4_place_resized   4:29   1.2 GB   (2:22)
   3_5_place_dp        5:13   1.4 GB   (2:39)
   4_1_cts            17:12   2.3 GB   (10:42)
   5_1_grt            12:20   3.5 GB   (7:26)   0 overflow
   5_2_route        2:05:44  34.2 GB   (56:55)  0 violations after 7 passes (25,108, 2,746, 1,470, 15, 2, 2, 0)
   6_report           15:14   4.3 GB   (6:53)

Every stage took 1.5 to 2.2 times as long as on run full_08_clean_pass,
synthesis included, which the tree scripts of commit 30424af do not touch.
The slower detailed routing of run full_09_window_tree (1 h 41 min) and the
longer CI time since commit 1e28b26 therefore come at least in part from
the machine. Bench runs and a small flow on 3 threads ran beside stages 1 to 5, so part
of the spread may be load.

Tree stage and base database
----------------------------

The own physical check at the tree stage (``PHYSICAL_STAGE=cts``) passes:
26.4 ps of register clock skew at SS over 12,843 register clock pins
(472.4 to 498.8 ps), 21.5 ps at FF, against 44.4 ps, the figure of run
cts_09_frozen_window, now from a clean build. SLVT 17.04% of cells, slice
registers 100% within 1.5 um.

The base final report:

.. code-block:: text

   Final: slow  setup  worst slack     -2.3 ps  total negative slack       -2.3 ps
   Final: slow  hold   worst slack     17.6 ps  total negative slack        0.0 ps
   Final: fast  setup  worst slack    233.3 ps  total negative slack        0.0 ps
   Final: fast  hold   worst slack     -5.5 ps  total negative slack       -6.7 ps

The own physical check on the base database passes, with 38.3 ps of
register clock skew at SS and 28.0 ps at FF (39.7 ps at SS on run
full_09_window_tree).

On this database the path of the reported miss holds 53.5 ps of hold slack
at FF (launch clock 248.6 ps on the west branch, capture 293.7 ps on the
east branch), so this build did not reproduce that run's layout. That run's
thread count is not known here; this one used 11, the Makefile's default
is 8. 73 endpoints were under 5 ps of hold slack at FF.

Hold round on the base database
-------------------------------

The round's own log (``6_0_eco_hold``): before it, worst hold -5.53 ps and
worst setup -2.27 ps on the extracted base database. Repair found 73
endpoints with hold violations and inserted 69 hold buffers, and the
endpoint step found none left under 5 ps. Legalization moved only the 69
new cells (103,236 cells locked), and the wires of 138 nets were stripped.

Its detailed routing was not partial in time. The router read every net
(pin access 8 min 29 s), and each pass walked the whole die:

.. code-block:: text

   pass 0   35:16   696 violations   peak 37.5 GB
   pass 1   33:28   609 violations   peak 38.1 GB

The run was stopped at the start of pass 2, at 00:33, so the round has no
final database, extraction or final report here, and its effect on hold
after routing is not measured. The violations fell slowly, against 25,108
to 2,746 in the first two passes of the full routing. Where they lie was
not examined. The round as written therefore costs about as much as a full
routing and may need many passes. A routing limited to the changed
region might avoid that; it was not tried.

What was not run
----------------

The flow's own ECO (``make eco``), the views, the sign-off run and the own
checks on a final database were not run for commit 952b278 or later, so
the two hold rows in signoff/pending stay open. The reported miss was not
reproduced, so the hold round is not yet shown to remove it on that
layout.
