Run full_09_window_tree: the tree stage balanced by window, with repair kept off the tree
========================================================================================

The first full run of the tree stage's window balance and of the clock
freeze during repair (runs/cts_09_frozen_window.rst). It is one
``make signoff NUM_CORES=11`` in a clean clone of commit 30424af, continued
from stages that were built with the same inputs and thread count:

- synthesis, floorplan and placement come from ``make cts NUM_CORES=11``
  in a clean clone of commit df4571b (16:00 to 16:24), whose inputs to
  those stages equal 30424af's, and they repeat run full_08_clean_pass
  (the tree stage there read the same 47.1 ps);
- the tree stage is run cts_09_frozen_window itself (17:04 to 17:25), made
  with the scripts that 30424af commits;
- global routing onward ran in the clone from 17:56. The clone was moved
  to commit 574b124 and then 194fb69 before the ECO started (the ECO's
  leaf step and comments; no script of an earlier stage changed).

The clone's files were given one old date so that make took the copied
stages as current.

Flow stages
-----------

Times from each stage's log, at 11 threads:

.. code-block:: text

   5_1_grt         13:13   3.6 GB   0 overflow
   5_2_route     1:40:59  36.1 GB   0 violations after 6 passes (25,261, 2,881, 1,714, 17, 1, 0)
   6_report        13:46   4.5 GB
   6_0_eco         from 20:04, still in its detailed route at 20:52 (first pass 20% done, 25,305 violations)

Detailed routing took 1 h 41 min against 57 min on run full_08_clean_pass,
with 25,261 violations after its first pass, and the ECO's routing from
the guides started as slowly. The cause was not looked into. The delay
buffers that the window balance inserts at a tree's head, all at the
head's location before legalization, are one thing to check.

The run was stopped during the ECO's detailed routing, because the work
session had to land first. The final database, the views, the sign-off run
and the own checks on the final database were therefore not made, and the
figures below stop at the routed base database.

Clock skew through the flow
---------------------------

The own physical check (``scripts/check_physical.tcl``) at SS, without
derates:

=====================================  ==================  ==================
Database                               full_08_clean_pass  full_09_window_tree
=====================================  ==================  ==================
tree stage (placement parasitics)      47.1 ps (FAIL)      26.4 ps
routed base database (its SPEF)        67.3 ps             39.7 ps
final database, after the ECO          40.6 ps             not made
=====================================  ==================  ==================

The base database's final report:

.. code-block:: text

   Final: slow  setup  worst slack     -1.8 ps  total negative slack       -1.8 ps
   Final: slow  hold   worst slack     16.8 ps  total negative slack        0.0 ps
   Final: fast  setup  worst slack    222.8 ps  total negative slack        0.0 ps
   Final: fast  hold   worst slack     -3.5 ps  total negative slack      -18.5 ps

The ECO's window balance on the routed parasitics (its measure is derated
by 1.05):

.. code-block:: text

   ECO clock balance: before, clk: 12843 registers, arrival 458.3 to 500.0 ps at SS, skew 41.7 ps, median 479.1 ps
   ECO clock balance: round 3, 2 delay buffers added and 0 removed, clk: 12843 registers, arrival 461.4 to 491.7 ps at SS, skew 30.3 ps, median 479.1 ps

That balance predicts about 29 ps without derates (30.3 / 1.05), against
42.4 ps derated on run full_08_clean_pass, but the ECO did not finish.

The own check's measure on the routed base database (39.7 ps) already
passes the bound, so the tree stage's window now holds through routing,
where the balance by means had spread from 47.1 to 67.3 ps. The tree
stage's figure of 26.4 ps is the one that decides the project row
``tree_stage_register_skew``: it passes on this run, but the row stays
open until a run with these scripts reaches SIGNOFF PASS.

runs/full_09_window_tree.png is ``scripts/layout_picture.py`` on the routed
base database, since the ECO's final database was not made.

Next: run the ECO again from this base database (or the whole run from a
clean checkout), then the views, ``signoff run --record`` and the own
checks.
