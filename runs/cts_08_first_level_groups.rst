Tree trial cts_08_first_level_groups: wide first-level nets of the local trees
=============================================================================

Run full_06_clean_pass missed the own register skew on its final database
(45.6 ps against 44.4 ps) because one local tree,
``u_pipe0/u_pixel_gate/u_icg_tap6``, spread 33.4 ps inside itself on the
routed parasitics (runs/full_06_clean_pass.rst). This record finds the
cause at the tree stage and compares seven tree variants, each judged on
global-route parasitics before anything is detail routed.

Method
------

``make place NUM_CORES=8`` from the checkout of HEAD 8dc3b59 gave one
placement. Each variant ran ``make grt`` (the tree stage, then global
routing) on its own copy of that placement, in a folder of its own, with 7
or 8 threads; the tree stage repeats at a fixed placement (the base variant
gave the tree-stage figures of run full_06_clean_pass to the tenth of a
picosecond at 8 threads, where that run had 11). Three readings were taken
of each by scripts outside the repository, with the own physical check's
method (rising arrival at every flip-flop clock pin, both Liberty corners,
no derates):

- the register clock arrivals at SS on the tree stage's database with
  placement parasitics, which is what the own check reads at the tree
  stage;
- the same on the global-route database with global-route parasitics
  (``estimate_parasitics -global_routing``), grouped by local tree (the
  clock gate or tap buffer that heads it);
- the worst clock pin slew at TT on global-route parasitics (sign-off's
  limit 60 ps).

Global routing is the proxy for the routed tree: on the base variant it
read 53.8 ps of register skew and a 37.1 ps spread for the wide tree, where
the routed base database of run full_06_clean_pass read 52.5 ps and
33.4 ps.

Cause
-----

Below its clock gate copy, the tree of ``u_pipe0/u_pixel_gate/u_icg_tap6``
has a single first-level BUFx12 beside the gate that drives all 19 leaf
buffers of the tap's region (50 x 40 um) through unbuffered branches:
a net of 42.3 fF. The capture clock path of a register on a west leaf,
global-route parasitics, SS:

.. code-block:: text

   Fanout  Cap   Slew   Delay   Time
     1     1.2   18.6   19.2   1265.0 ^ u_pipe0/u_pixel_gate/u_icg_tap6/GCLK (ICGx1_ASAP7_75t_L)
                 18.7    0.2   1265.2 ^ clkbuf_0_u_pipe0/pixel_clk_tap6/A (BUFx12_ASAP7_75t_L)
    19    42.3   57.3   37.5   1302.6 ^ clkbuf_0_u_pipe0/pixel_clk_tap6/Y (BUFx12_ASAP7_75t_L)
                 95.8   25.9   1328.5 ^ clkbuf_4_2__f_u_pipe0/pixel_clk_tap6/A (BUFx12_ASAP7_75t_L)
    14    11.9   25.2   46.6   1375.1 ^ clkbuf_4_2__f_u_pipe0/pixel_clk_tap6/Y (BUFx12_ASAP7_75t_L)

The far leaf's input sees 25.9 ps of wire delay and a 95.8 ps edge, and
the slow edge costs its buffer another 16 ps (46.6 ps against about 30 ps
for a near leaf). The leaf means grew with the distance from the
first-level buffer, from 472.6 ps at 5 um to 508.9 ps at 40 um. The six
leaves 25 um west stand where the tree stage's leaf move put them, at
their registers (commit e86a691); before that move they stood near the
first-level buffer, up to 37 um from their registers' centre
(runs/cts_07_dummy_loads.rst), and drove that distance on their own,
lighter nets, and the tree spread over 17.3 ps on run full_05_clean_pass.
``u_curve_gen/u_run_gate/u_icg_tap6`` has the same shape (one first-level
buffer, 16 leaves from 8 to 37 um away) and spread 28.3 ps.

Variants
--------

All figures at SS, in ps. Register skew over the 12,421 ``clk`` flip-flops;
"worst tree" is the largest spread inside one local tree, on global-route
parasitics.

.. code-block:: text

   variant                                            tree stage  global route  worst tree  TT slew  hold buffers
   base: HEAD 8dc3b59                                    36.6         53.8          37.1       38.3      2,359
   A: tree builder's buffer distance 15 um (was 40)      40.4         46.6          38.9        -        2,343
   D40: branch buffers moved to their loads' centre      39.2         48.3          36.3       38.9      2,363
   D15: D40 and buffer distance 15 um                    50.9         53.6          29.3       40.1      2,492
   F1: leaf move stops 10 um short of the centre         36.9         51.6          48.6       52.0      2,365
   F2: D15, centred after the macro hang, and F1         46.1         47.8          29.9       40.0      2,444
   G2: first-level groups, buffers at group centres      42.9         53.9          24.4        -        2,911
   G1: first-level groups, buffers beside the driver     35.9         55.5          26.1       38.3      2,206
   G3: G1 with each group buffer halfway to its group    37.0         49.2          35.3       51.6      2,787

- A buffers the tree builder's upper branches, but the builder still hangs
  the west leaves on branch buffers 25 um east of them, so the wide tree
  stays (38.9 ps).
- D40 and D15 move every branch buffer of a local tree, from the leaves up,
  to the centre of the box of its loads. With one first-level buffer (D40)
  that changes little. With buffered branches (D15, F2) it halves the
  distances, but the tree they leave is not the one that the tree stage's
  balance measured: on F2's final tree-stage database 17 branch buffers
  stood up to 10 um from the centres they had been given (a second
  centring pass inside the stage had moved none), and on D15 the wide
  tree's mean fell about 35 ps between the balance and the end of the
  stage. The detailed placement after the balance is the likely mover;
  that was not confirmed. The tree-stage skew broke its bound (50.9 and
  46.1 ps).
- F1 keeps each moved leaf buffer 10 um from its registers' centre: the
  long wire is then split between the first-level net and the leaf net,
  and both the spread (48.6 ps) and the TT edge (52.0 ps) grow.
- A first trial of the groups with unbounded splitting and buffers at the
  group centres (C) stopped in the scan reorder on a Tcl variable name
  that the two hook scripts shared; before that, its balance reported
  tree means near 600 ps, 120 ps over the base, so it was not repeated.
  G2 bounds the split at four groups and still made the latest tree 54 ps
  later, with 552 more hold buffers than the base: the head of a local tree is a clock
  gate of the smallest size, and its net then carries the long wires.
- G1 cuts each first-level net whose loads span more than 25 um by halves
  along the longer side of their box, at most twice, and gives every group
  after the first a buffer of the same kind beside the first-level buffer,
  fed from the head's net. Each leaf keeps its stage count, each net
  carries a quarter to a half of the old load, and the head drives up to
  four buffer inputs beside it. 27 of 78 first-level nets were cut, with
  44 buffers. The wide tree spread 26.1 ps (478.5 to 504.6 ps, from
  37.1), ``u_curve_gen/u_run_gate/u_icg_tap6`` 15.5 ps (from 28.3), no
  other tree over 17.6 ps; the tree-stage skew passes (35.9 ps) and the
  hold buffers fell by 153. Its die-wide skew on global-route parasitics
  (55.5 ps, 464.1 to 519.6 ps) is a spread of tree means, which the ECO's
  whole-tree balance aligns on the extracted parasitics; on run
  full_06_clean_pass that balance took 55.1 ps to 45.6 ps with the
  37 ps tree still in place.

G3, run after G1 was taken (4 threads), put each added group buffer
halfway between the first-level buffer and its group's centre: the wide
tree spread 35.3 ps again, the TT edge rose to 51.6 ps and the hold
buffers to 2,787, so the buffers stay beside the driver.

G1 is commit 16b5092 (flow/scripts/clock_groups.tcl, sourced by the tree
stage after the leaf step). The west leaves of the wide tree still come
about 15 ps after its east leaves (497.8 to 504.6 against 478.5 to
491.7 ps), on a 37 um group net from the first-level buffer; that is the
largest spread left inside a tree.

Not done here: the variants were not detail routed, and the TT slew of A
and G2 was not read. The scripts that read the arrivals are not part of
the repository; the own check (scripts/check_physical.tcl) is what judges
the tree in make signoff.
