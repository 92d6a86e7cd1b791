Placement density and the M2 load
=================================

This run measures the placement of run full_03_third_pass (RTL of commit
75538cc, outline 406.35 x 81.27 um) in bins of 10 x 10 um, at detailed
placement and after its first tree stage, which repaired with the old
margins of 20 ps for setup and hold and was stopped at global routing (run
cts_05_tree_shift). That tree database was global-routed with the flow's
layer settings. A spread placement, ``PLACE_DENSITY`` 0.56 instead of
0.62, was then taken from the same floorplan database through placement,
the tree stage and global routing with the flow of commit 881bc53 (the
same margins), in a work folder of its own with 4 threads. The final tree
database of run full_03_third_pass, made from the same placement after
commit 0eda129 set the hold margin to 10 ps, was measured the same way.
Detailed routing was not run. The bin and route scripts, the databases and
the trial's work folder were on the machine's cache and are not kept.

The question came from run full_02_second_pass, where the west half of the
die was packed, an area north of the register-file row near x = 275 to 305
um stayed empty, and most of the 25,041 violations of the first
detailed-routing iteration were on M2 beside dense cells.

The empty area
--------------

The area is still there. At detailed placement the sites at x = 271 to 301
um and y = 41 to 80 um (1,173 um2) are 27% full, against a median bin of
56%.

Global placement sees the units pulled as follows:

===========  ========================================  ========================================
x (um)       Units                                     What holds them there
===========  ========================================  ========================================
5 to 95      pipe 0 from the matrix to the OETF        fixed slice registers (x = 4.9 to 67.9
                                                       um), ``pix0_*`` pins
90 to 180    AHB register file, configuration          AHB pins on the west edge, both pipes'
             transfer, frame control, curve            curve banks and histograms
             generator, pipe 0 histogram
150 to 260   AXI read, both fetch units, pipe 0        AXI pins (x = 135.8 to 270.6 um, north
             detile and chroma upsampler               edge), register-file macros (x = 129.0
                                                       to 277.4 um, south edge)
255 to 315   pipe 1 detile, histogram and chroma       pipe 1's register-file macros, below
             upsampler, centred at y = 20 to 35 um     y = 34.7 um
305 to 400   pipe 1 from the matrix to the OETF        fixed slice registers (x = 338.5 to
                                                       401.5 um), ``pix1_*`` pins
===========  ========================================  ========================================

The cells fill 49.0% of the free sites (14,049 um2 over 28,678 um2), and
the placer's target is 0.62, which its timing-driven passes raised to
0.632. About a fifth of the sites therefore stay empty, and global
placement leaves that room wherever no net pulls. The control units follow
the AHB pins and the curve generator, so the west half is 52.1% full and
the east half, which holds pipe 1 alone, 45.9%. That leaves 2,300 um2 of
room below the target in the east half. Pipe 1's front end is held at the
height of its register files, its data path east at its slice columns, and
the fetch units west under the AXI pins, which end at x = 270.6 um. No
pin, fixed cell or blockage ties anything to the area above the front end,
which holds only the upper edge of pipe 1's detile, chroma upsampler and
read buffers. With a target of 0.56 the same area is 49% full, so the
density target leaves it empty and nothing obstructs it.

Density and the hold buffers
----------------------------

The first tree stage inserted 11,923 hold buffers (9,981 and 1,942 in its
two passes), against 19,432 in run full_02_second_pass. Their 869 um2 go
mostly to the control units north of the macro row (340 um2 at x = 81 to
261 um) and to the south rows of both slice regions (323 um2), which
global placement had already filled to its target. They make up 7.8% of
the sites in the bins above 70%. The densest bin (82.4%, x = 91 um, y = 41
um) holds the configuration transfer and frame control.

The bins cover the core (304 bins with more than 30 um2 of sites):

==========================  ================  ================
Bin figure                  Detailed          After tree and
                            placement         hold repair
==========================  ================  ================
Median, 90th percentile     56.0%, 62.8%      59.8%, 72.4%
Densest bin                 69.0%             82.4%
Bins above 60%, above 70%   82, 0             150, 48
Signal pins per um2, 90th   16.3              17.5
percentile
Abutting neighbour pairs    39.3%             44.0%
==========================  ================  ================

Before the hold buffers, the densest bins are the slice regions, where
large scan flops fill the area with 15 to 16 pins per um2, no more than in
the logic around them. Abutting pairs are the cells in a row that touch
their right-hand neighbour, among neighbours less than 1.08 um apart.

Where the M2 load lies
----------------------

The first tree database was global-routed with the flow's settings (the
platform's 0.25 on M2 to M7, then 0.5 on M2 and 0.4 on M3 from
``global_route_pre.tcl``, pin access, 30 congestion iterations). The route
reproduces the flow's own global route of this database, which was stopped
before its antenna step (807,553 um of wire, 1,080,243 of demand):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              494546        256775           51.92%             0 /  0 /  0
   M3              793785        333939           42.07%             0 /  0 /  0
   M4              802855        255865           31.87%             0 /  0 /  0
   M5              786134        106395           13.53%             0 /  0 /  0
   M6              538416        120499           22.38%             0 /  0 /  0
   M7              552026          6770            1.23%             0 /  0 /  0

The routes were counted per bin against the tracks that the layer
adjustment leaves (the power grid's share of the tracks is not taken off),
over the 281 bins with more than 60 um2 of sites:

===============  ======  ============  ======  ===============
Bin density      Bins    M2 (max)      M3      Pins per um2
===============  ======  ============  ======  ===============
50 to 60%        63      44.8% (56.3)  39.1%   15.6
60 to 65%        57      46.6% (58.4)  46.7%   16.4
65 to 70%        41      45.2% (55.3)  45.5%   16.4
above 70%        48      43.3% (49.5)  48.0%   16.7
===============  ======  ============  ======  ===============

Over the bins of at least 50% density, M2 use and cell density are not
correlated (r = -0.09), and M2 use follows the pin density (r = 0.47). The
bins with the most M2 (54 to 58%) are the fetch units and the AXI read
under the AXI pins (x = 181 to 211 um, y above 61 um), the AHB register
file (x = 111 to 131 um), pipe 1's first matrix columns and pipe 0's
detile, at 58 to 66% density and 16 to 19 pins per um2. M3 does rise with
density, to 48% in the bins above 70%. No layer overflows. Packing
therefore does not cause the M2 load at global route, and the dense bins
made by the hold buffers carry less M2 than the pin-dense logic does. The
tree database of run full_03_third_pass gives the same picture (r = -0.09
becomes -0.06, and its 10 bins above 70% carry 39.8% of M2 on a route
without pin access).

Spread trial
------------

The trial sets ``PLACE_DENSITY`` 0.56, which the timing-driven passes
raised to 0.573. Everything else is the flow of commit 881bc53, and the
clock tree ran in full, with both hold passes.

==================================  ==================  ==================  ==================
Figure                              0.62, hold margin   0.56, hold margin   0.62, hold margin
                                    20 ps (cts_05)      20 ps (trial)       10 ps (full_03)
==================================  ==================  ==================  ==================
Empty area at x = 271 to 301 um,    27% / 29%           49% / 52%           27% / 28%
detailed placement / tree
Densest bin, tree                   82.4%               80.2%               73.5%
Bins above 70%, tree                48                  16                  10
90th percentile of bins, tree       72.4%               67.9%               66.5%
Abutting neighbour pairs, tree      44.0%               41.8%               41.4%
Setup WNS, TNS at detailed          -5.8 ps, -8.1 ps    -9.3 ps, -124 ps    as cts_05
placement (ORFS metrics)
Tree repair                         146 resized,        178 resized,        299 resized,
                                    40 buffers          46 buffers          95 buffers
Hold buffers                        11,923              12,444              2,397
Setup, hold after tree repair       +20.0, +17.7 ps     +20.3, +15.8 ps     +39.8, +9.7 ps
Global-route wire                   807,553 um          843,708 um          784,630 um
M2 usage                            51.92%              55.59%              51.03%
M3 usage                            42.07%              44.50%              40.84%
M4 usage                            31.87%              34.61%              31.17%
Overflow                            0                   0                   0
Setup WNS, TNS with global-route    -71.1 ps, -0.38     -17.9 ps, -0.12     -23.0 ps, -0.06
parasitics                          ns, 20 endpoints    ns, 16 endpoints    ns (ORFS metrics)
Hold WNS with global-route          -2.3 ps             +2.4 ps             -9.8 ps (ORFS
parasitics                                                                  metrics)
==================================  ==================  ==================  ==================

The third column is the tree database of run full_03_third_pass, on the
same placement, after commit 0eda129 set the tree stage's hold margin to
10 ps and its setup margin to 40 ps. Its bins were measured the same way,
and its global-route figures are the flow's own.

The timing rows with global-route parasitics come from a second route of
the same databases without pin access (807,416 um of wire for the first
tree database), with both corners and propagated clocks.

The spread does what it was meant to do to the bins. The empty area fills,
and the bins above 70% fall from 48 to 16. It raises the M2 load, though,
because the wire grows by 4.5% and M2 to M5 all carry more of it. Detailed
placement still packs the cells locally, and the share of abutting
neighbour pairs falls only from 44.0% to 41.8%. The timing at global route
differs by one curve-generator path (``u_curve_gen/data1[1]`` to
``low_sum[24]``, -71.1 ps in the first tree database), which the trial
does not have, while the trial's own worst path runs from frame control to
pipe 1's matrix. At detailed placement the trial was the worse of the two,
so the timing favours neither placement.

One site of detailed-placement padding on every cell
(``CELL_PAD_IN_SITES_DETAIL_PLACEMENT`` 1) was also tried on the same
placement. Legalization stopped on the padding check (``DPL-0033``). All
67 cells that it flagged are fixed slice registers, whose sites leave less
room beside their neighbours than the padding needs.

Proposed setting
----------------

No further setting change is proposed. ``PLACE_DENSITY`` stays at 0.62 in
flow/config.mk, and no padding is added. A lower target fills the empty
area but costs 3.7 points of M2 and 4.5% of wire at global route, and the
M2 load is set by the pin density of the fetch units, the AXI read and the
AHB register file, which density does not change. The bins above 70% are
made by the hold buffers, so the hold margin of the tree stage is the
setting that acts on them. The 10 ps margin of commit 0eda129 already
leaves 10 such bins, fewer than the spread does, and lowers M2 to 51.03%
instead of raising it.

What was not checked
--------------------

- Detailed routing. The M2 violations of its first iteration are local
  (end-of-line keep-outs and shorts at pins), and a global route cannot
  show them, so the spread could still change their number.
- Padding of selected cell types instead of every cell. It needs the
  padding set in the placement, tree and route steps alike.
- The power grid's share of the tracks in the per-bin usage, which is
  counted against the adjusted nominal tracks.
- Timing with extracted parasitics. The global-route timing of this record
  was not split by corner.
