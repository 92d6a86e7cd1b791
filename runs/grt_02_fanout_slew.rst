Data slew against fanout at global route
========================================

Run full_07_clean_pass failed the sign-off's data slew limit on one net,
``u_cfg_cdc/net10515``, after the ECO had routed the block again: a BUFx10
from placement's repair (``u_cfg_cdc/place10516``) drives 57 NOR2x1 inputs,
and its far loads reached 327.8 ps at SS against 320 ps. This run takes the
flow of commit dcffa0c (the same flow as run full_07_clean_pass) from a
clean build through global routing on 8 threads, and compares the slew at
the loads of every data net with 20 loads or more on placement parasitics
(``3_4_place_resized.odb``) and on global-route parasitics
(``5_1_grt.odb``, ``estimate_parasitics -global_routing``). The flow's
results repeat at a fixed thread count up to the tree stage, and the net
has the same name, driver and loads as on run full_07_clean_pass.

The net
-------

.. code-block:: text

   Net u_cfg_cdc/net10515
    Pin capacitance: 39.74-55.30
    Wire capacitance: 19.43-19.43
    Number of loads: 57
   guides  M1 33.1 um, M2 90.6 um, M3 80.9 um, M4 9.7 um
   slew    103.5 ps at the driver, 275.6 ps at the worst load (global route)
           133.6 ps at the worst load (placement)

The loads are packed in a 15.7 x 18.0 um cluster, and the global router
takes the net on M1 to M3, so most of the edge is lost in the wire
resistance between the driver and the far loads rather than in the driver.

Slew at global route against placement
--------------------------------------

Ratio of the worst load slew at global route to that on placement
parasitics, over 1,344 data nets with 20 loads or more:

========  =====  ==========  =========  ==================
Loads     Nets   Mean ratio  Max ratio  Nets above 1.3
========  =====  ==========  =========  ==================
20-23       254        1.08       1.26                   0
24-31       370        1.10       1.39                   3
32-39       246        1.15       1.59                  15
40-49       294        1.20       1.76                  32
50 and up   177        1.22       2.06                  30
========  =====  ==========  =========  ==================

The placement estimate loses track of the wire above about 32 loads, and
placement's repair leaves 676 nets with more than 32. Placement repairs
slew 30% inside the limit (224 ps), which a ratio of 1.39 keeps under the
limit at global route, and a ratio of 2.06 does not.

Fix
---

Commit 95674c7 sets ``set_max_fanout 32`` in the flow's constraints, so
that repair splits the wide clusters, and the ECO repairs slew 10% inside
the limit (288 ps) on the base database's extracted parasitics before it
routes the whole block again. The sign-off modes' constraints are not
changed. The effect is judged on run full_08_clean_pass.

Not checked here: the routed slew of these nets on this run (detailed
routing was not started).
