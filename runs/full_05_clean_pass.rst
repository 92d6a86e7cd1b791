Run full_05_clean_pass: make signoff from a clean checkout
==========================================================

A fresh clone of the repository at commit b2a7c97, with an empty build
folder, ran ``make signoff NUM_CORES=11``: every flow stage from
synthesis to the final report, the timing ECO with its final report and
GDS, the views, the whole sign-off run and the project's own checks, in
one call and with no step run by hand. The RTL is that of commit 990c2fb.

.. image:: full_05_clean_pass.png

Changes since run full_04_release
---------------------------------

Each answers a miss of run full_04_release (runs/full_04_release.rst):

- 771fe16: the tree stage moves the buffer of a narrow leaf to the centre
  of its registers where the tree builder left it over 10 um away
  (runs/cts_06_leaf_buffers.rst). On run full_04_release one such leaf
  caused the setup, hold, clock slew and register skew misses.
- 990c2fb: the two register loops of the colour matrix (rtl/vpf_csc.sv)
  are generate blocks, which Icarus Verilog accepts, so that the reset
  check runs again. The registers are the same; the bench, ``rtl`` and
  ``equiv`` below pass on it.
- d0c5409: the ECO strips the wires of every net and routes the whole
  block again from the guides, with the flow's own router arguments. Its
  partial strip (the changed nets and their neighbours in the same row)
  stopped the release run's routing with DRT-1231 on an untouched net.
  A routing from the guides meets the same conditions as the flow's own
  detailed routing, which never met that stop.
- 27125f6: repair keeps data slews 30% inside the 320 ps limit
  (``SLEW_MARGIN = 30``). On run full_04_release five pins passed repair
  on placement parasitics and broke the limit once routed; their
  extracted edges were 1.22 to 1.37 times the estimates after the tree.
  The ECO repairs setup to 10 ps, since it routes every net again.
- b2a7c97: the tree stage gives a register that the tree builder hung on
  a branch clock net (one that drives clock buffers too) a BUFx2 of its
  own beside it.

The last change came from this run's first attempt. At commit 27125f6 its
tree stage measured a register skew of 56.9 ps at SS on placement
parasitics (own check at the tree stage, bound 44.4 ps). The per-register
arrivals showed one register, ``u_pipe0/u_chroma_up/cb[5]``, on the first
level below a clock-gate copy (``clknet_1_0__leaf_u_pipe0/pixel_clk_tap3``),
29.8 um from that level's buffer and one stage short of every other
register, clocked at 425.9 ps against 446.6 ps for the next earliest.
Without it the skew was 36.2 ps. That attempt was stopped in its detailed
routing, and this run started again from an empty build folder at commit
b2a7c97.

Flow stages
-----------

All stages used 11 threads. Times and peak memory from each stage's log:

.. code-block:: text

   1_2_yosys           3:05   0.4 GB
   2_1_floorplan       1:10   1.1 GB
   3_3_place_gp        4:53   2.1 GB
   3_4_place_resized   2:01   1.3 GB
   3_5_place_dp        2:07   1.4 GB
   4_1_cts             7:27   2.3 GB
   5_1_grt             5:59   3.5 GB
   5_2_route          54:04  35.0 GB
   6_report            6:24   4.4 GB
   6_0_eco            58:11  (ECO, with its detailed routing)
   6_report (eco)      6:56   4.4 GB

Placement repair, with the slew margin, buffered 12 nets (23 buffers).
The tree stage split six leaves wider than 30 um (six new buffers), moved
five leaf buffers to the centre of their registers, gave the one register
on a branch net its own buffer, repaired 29 nets for slew and capacitance
(94 buffers) and inserted 2,252 hold buffers; its slack on placement
parasitics was +39.3 ps setup and +8.9 ps hold.

.. code-block:: text

   Clock tree: 6 leaves wider than 30.0 um split, 6 buffers added, 5 leaf buffers moved to the centre of their registers
   Clock tree: u_pipe0/u_chroma_up/cb\[5\]$_SDFF_PP0_ hung on branch clknet_1_0__leaf_u_pipe0\/pixel_clk_tap3, now behind clock_branch_0 beside it
   Clock tree: 1 registers on branch nets given a buffer of their own

Own check at the tree stage (scripts/check_physical.tcl on 4_cts.odb):
register skew 36.3 ps at SS (446.6 to 482.8 ps) and 23.3 ps at FF.

Global routing had no overflow, 782,830 um of routes and +4.5 ps setup at
SS (-52.1 ps on run full_04_release). Detailed routing went from 24,311
violations in iteration 0 to none in iteration 4, with 607,983 um of
wire and 1,022,936 vias. The base final report, on extracted parasitics
read for each corner:

.. code-block:: text

   Final: slow  setup  worst slack     15.3 ps  total negative slack        0.0 ps
   Final: slow  hold   worst slack     21.1 ps  total negative slack        0.0 ps
   Final: fast  setup  worst slack    223.1 ps  total negative slack        0.0 ps
   Final: fast  hold   worst slack     -7.6 ps  total negative slack      -39.6 ps

Own check on the base final database (run by hand beside the run, not a
step of make signoff): register skew 43.1 ps at SS (421.2 to 464.3 ps),
33.3 ps at FF.

ECO
---

.. code-block:: text

   ECO: before repair
   worst slack max 15.28
   worst slack min -7.56
   ECO clock leaves: 0 leaf drivers moved; their 0 registers are left out of the balance's figures
   ECO clock balance: before, clk: 12421 registers, arrival 442.3 to 487.5 ps at SS, skew 45.3 ps, median 463.3 ps
   ECO clock balance: round 1, 7 delay buffers added and 6 removed, clk: 12421 registers, arrival 448.0 to 487.5 ps at SS, skew 39.5 ps, median 463.9 ps
   ECO clock balance: round 2, 3 delay buffers added and 1 removed, clk: 12421 registers, arrival 442.1 to 487.5 ps at SS, skew 45.4 ps, median 463.9 ps
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0046] Found 317 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 366 hold buffers.
   [INFO RSZ-0098] No setup violations found
   ECO: 376 new or changed cells; wires of 104222 nets stripped for rerouting from their guides

The balance's figures are derated arrivals on the base SPEF. Its second
round undid part of its first: one delay buffer moves a tree by 20 to
26 ps, more than most trees' errors (8 to 15 ps), so the tree
``u_pipe0/u_pixel_gate/u_icg_tap3`` went from 455.7 to 477.1 ps in round
1 and back in round 2, and the spread ended where it began. A replay of
the balance on the base database, with each move printed, showed this;
the balance aims each tree's mean at the median, which a whole-buffer
step cannot reach, instead of narrowing the spread. It is left as an open
item; the skew below passes without it.

The ECO's detailed routing (11 threads, 34 GB) went from 24,468
violations in iteration 0 to none in iteration 5, with 609,076 um of wire
and 1,024,527 vias. The ECO's final report:

.. code-block:: text

   Final: slow  setup  worst slack     15.5 ps  total negative slack        0.0 ps
   Final: slow  hold   worst slack     26.6 ps  total negative slack        0.0 ps
   Final: fast  setup  worst slack    221.7 ps  total negative slack        0.0 ps
   Final: fast  hold   worst slack      4.4 ps  total negative slack        0.0 ps

Besides the balance's delay buffers (ten added, seven removed), the ECO
added 366 hold buffers and one slew buffer, and repaired no setup; with the 2,252 hold buffers of the tree stage the block
holds 2,618 hold buffers, 2.5% of its 104,412 cells (19,432 on run
full_02_second_pass).

Views
-----

``make views`` on the ECO database passed every check: the plain SDC of
func and shift give the signed-off slack at every corner, each timing
model (written in a session of its own) equals the block's own arcs that
it is for within 0.01 ps, the abstract matches the block (394 pins,
straps on M8 and M9, obstructions on M1 to M7) and rejects its bad
copies, and the GDS matches the abstract and rejects its bad copies. The
abstract and the pin order equal those of run full_04_release; the two
timing models differ (1,352 and 1,313 entries), so the sign-off's
``rebuilt`` failed in make signoff until commit b787760 put this run's
models under views/.

Sign-off
--------

The sign-off step of make signoff, at commit b2a7c97, ended ``SIGNOFF
FAIL`` with every check of the design passing except the one clock slew
item: ``slack`` and ``electrical`` failed only because their pending rows
(from run full_04_release) had nothing left under them, ``rebuilt``
because the committed models were those of run full_04_release, and
``record`` because the figures had moved (setup slack +15.5 ps against
-21.6 ps recorded). Commit b787760 removes those rows and puts this run's
models under views/. The whole sign-off run was then made again on the
same build, in the same checkout advanced to b787760,
``signoff run signoff/earwig_vpf.toml --record -j 11`` (20 min):

.. code-block:: text

   PASS  lock, rebuilt, placement, size, structure, design, equiv, grid, lvs, parasitics,
         electrical, slack, corners, coverage, crossings, macros, bench, exceptions,
         constrained, sdc, gatesim, drc, power, mutants, routing, rtl, ir, goals
   OPEN  clocks       14 of 16 items passed
         slew/func/TT: 71.455 ps (at most 60), u_pipe0/u_detile/luma_word[28]$_DFFE_PP_/CLK; 11 of 13901 pins over
         slew/shift/TT: the same pins
   N/A   frozen, antenna, levels, faults, record (16 figures written to runs/signoff.csv)
   SIGNOFF OPEN earwig_vpf (not signed off): 28 passed; open: clocks

At the release commit 736cb88, which changes only records and documents
after b787760, the whole sign-off run was made once more on the same build
(``signoff run signoff/earwig_vpf.toml -j 14``, 15 min), and ``record``
passed against the recorded figures:

.. code-block:: text

   SIGNOFF OPEN earwig_vpf (not signed off): 29 passed; open: clocks; not applicable: frozen, antenna, levels, faults

Slack (worst in ps; every endpoint meets):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +15.5
     - +159.6
     - +219.3
     - +26.6
     - +14.0
     - +4.4
   * - shift
     - +691.3
     - +754.2
     - +787.5
     - +26.6
     - +14.0
     - +4.4

The worst setup path at SS runs from ``u_frame_ctrl/display_config[245]``
to ``u_pipe1/u_csc/product_carry[49]``; the worst hold at FF is a register
file's write data (``u_pipe1/u_rrb_luma/u_ram_high``). Port skew of
``clk``: 17.8 ps at SS, 15.7 ps at TT, 15.0 ps at FF (``hclk`` 7.5, 8.2 and
9.6 ps). Data slew: worst 313.3 ps at SS, 0 pins over 320 ps. IR drop
1.45% on VDD and 1.36% on VSS. Power 101.0 mW in the workload. 104,412
cells placed, 609,080 um of wire, 0 router violations, 0 DRC violations
(49,314 markers in 20 rules that stock blocks break too, not judged),
LVS passes. Coverage 100% of lines and 99.6% of branches; mutants 100%
over all modules and 80% in control logic, the same four survivors as
before.

The clock slew miss is one leaf: ``clknet_4_3__leaf_u_pipe0/pixel_clk_tap6``,
whose BUFx12 stands 27 to 41 um from its 12 registers, beside a dummy
load (``clkload248``) that the tree builder added to balance it. The
tree stage's and the ECO's move of a far leaf buffer take only leaves
whose loads are all registers, so they passed this one by. Commit
e86a691 lets them take leaves with dummy loads, which go with the buffer;
it was tried at the tree stage on this run's placement
(runs/cts_07_dummy_loads.rst) and is not yet routed.

Own checks
----------

Run by make signoff on the ECO database (and the tree stage):

.. code-block:: text

   RESET X CHECK PASS          (every output known from reset on; 0 unknown outputs)
   SCAN SHIFT CHECK PASS       (16 chains: 14 x 828, 829 and 1,480 flops; 1,101 shifts on clk, 1,752 on hclk)
   physical at cts:   PASS clk_slow_skew: 36.3 ps (446.6 to 482.8 ps); FF 23.3 ps; SLVT 15.60%; utilization 53.98%; slices 100%
   physical at final: PASS clk_slow_skew: 41.8 ps (419.2 to 461.0 ps); FF 32.2 ps; hclk 32.1 ps; SLVT 15.54%; utilization 54.06%; slices 100%
   selftest: 7 passed, 0 failed

make signoff took 3 h 12 min and ended ``signoff: FAIL``, from the
sign-off step above; every own check passed.

Still open
----------

- The TT clock slew of the one leaf above (71.5 ps against 60 ps), until a
  routed pass with commit e86a691.
- The ECO's clock balance aims each tree at the median in whole-buffer
  steps of 20 to 26 ps, which overshoots trees that are 8 to 15 ps off;
  on this run it ended where it began (45.3 to 45.4 ps derated). The
  register skew passes without it. A balance that instead moves the trees
  at both ends inwards, one buffer a round, was tried by replay on this
  run's base database and not kept: its first round widened the spread
  (46.7 to 49.1 ps derated). That replay, run with commit e86a691, also
  showed that the ECO's leaf step now moves the leaves with dummy loads
  on a database built before that commit (49 leaves) without leaving
  their registers out of the balance's figures; commit e13a24b leaves them
  out (291 registers on that database).
- The matrix drain defect (signoff/pending, ``frame_start_drain_matrix``).
