Design review
=============

The plan was reviewed against the requirements before any RTL was written, by working concrete cases through it: area and pins against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. A second reading of the plan added cases 13 to 17. Each row gives the failing case, how serious it is, the fix that the specification now carries, and the test or run that covers it. Run names are those of the testbench (doc/verification.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 28 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Forwarding on bin equality misses the per-word hazard. Pixels in bins 20 and 21 (word 10) one or two cycles apart: the second reads word 10 at the edge that writes it, gets undefined data and writes undefined + 1 into bin 21.
     - serious
     - Forward on the word address (bin bits 7 to 1), taking the whole word of the nearer of the two pixels ahead.
     - `test=histogram` with the X-on-collision macro model, and the histogram loop model (doc/models.rst)
   * - 2
     - Latency counted only for a line's first pixel. A luma word read once serves pixels 0 to 7, so pixel 7 leaves 7 cycles later than the figure says, and a chroma word serves 13 pixels through the 4-tap window.
     - serious
     - The limit holds per pixel from the earliest read that fed it. Luma is read every cycle, chroma words of both lines in turn so no word is more than 3 cycles older than the luma read. 24 cycles from luma read to output, 27 from the earliest read. An assertion in `vpf_detile` holds the schedule.
     - `FIGURE pixel_latency_cycles` in every run against the goal of 34, cycle-exact pixel timing checks, the schedule assertion
   * - 3
     - `rst_n` alone in mid-line clears the outstanding counts. The next fetch on the same ID first receives the old beats, and every later beat lands late.
     - serious
     - After `rst_n`, ARVALID stays low and RREADY high, and every beat is discarded until none has come for 2,048 cycles. The integration notes state the fabric latency bound.
     - `test=reset_core` with at least 50 beats outstanding per stream and the AXI checker, and the return-path model
   * - 4
     - Nothing clears the histograms at power-up, after a mid-frame `rst_n` or after an aborted generator run, and the merged count of both pipes needs 25 bits.
     - serious
     - A 128-bit record per pipe of words written this frame, cleared at reset and at each frame start. The first update of a word writes it from zero. Merged bins are 25 bits.
     - `test=reset_core` (mid-frame reset, then a checked frame), gate-level runs from random and all-ones starts. The count of 16,588,800 pixels into one bin is too long for a simulation and is covered by the width derivation in the specification only.
   * - 5
     - `hresetn` one hclk cycle after a commit request resets the request and the registers while the core may still sample the data.
     - serious
     - Held data and request stay stable through `hresetn` until the acknowledge. A commit is applied whole or not at all, shown by `COMMIT_COUNT`.
     - `test=reset_fabric`, `hresetn` one to four hclk cycles after a commit
   * - 6
     - With a reset synchronizer, an AHB address phase or `ft_frame_start` in the first cycle after a reset reaches logic that is still in reset, and an AHB write completes OKAY and is lost.
     - serious
     - Resets arrive synchronized and get no synchronizer. Every register of a domain leaves reset on the same edge.
     - `test=reset_fabric` (AHB write and read in the first cycle), `test=reset_core` (`ft_frame_start` in the first cycle)
   * - 7
     - Base addresses taking effect at `ft_frame_start` leave no time to prefetch line 0, so the first pixels underrun in every frame.
     - serious
     - The fetch snapshots the committed set as soon as it has issued the previous frame and prefetches in blanking.
     - `test=workload`, a new base address every frame and `ft_frame_start` one horizontal blanking before line 0
   * - 8
     - The generator ran before a new commit took effect, so a scene cut's anchors first shaped the second frame of the scene.
     - moderate
     - The generator uses the latest committed metadata, quantiles and limits when it starts.
     - `test=scene_cut`
   * - 9
     - In a split plane, pixel 3839 needs chroma sites that only the other pipe fetches, so both pipes repeat an edge sample and every line shows a seam.
     - moderate
     - The chroma fetch reaches one tile column past an inner window edge.
     - `test=split`
   * - 10
     - Pixel output registers behind each pipe's blanking gate sit about 65 ps from the mean arrival, beyond the port-skew bound.
     - moderate
     - Port registers are never gated, and the tree is balanced from a root at the die centre.
     - port skew at both corners on the routed database, sign-off `clocks`
   * - 11
     - Without M7 straps, most M8 straps reach no M6 strap.
     - moderate
     - Narrow M7 straps at the kit's cut pitches join M6 to M8, and their tracks are counted against signal routing.
     - `check_power_grid`, the early sign-off run in CI, then `grid` and `ir`
   * - 12
     - A serial bench, serial mutants and the flow to global placement do not fit a 20-minute CI.
     - moderate
     - A bench of about 10 s, the flow and the mutants as parallel jobs, and a recorded time split.
     - the time split in runs/
   * - 13
     - The four streams take the committed set at different times, so one frame can mix two sets, or the pipes load a set that the fetch did not use.
     - serious
     - One snapshot per frame, taken before any stream starts the frame, used by all four streams and by both pipes at the next frame start.
     - `test=commit_timing` with a width change near the frame end
   * - 14
     - Beats arriving after an underrun have no stated fate, so luma and chroma can stay misaligned for ever.
     - serious
     - Reads follow the schedule whether or not data has arrived. Beats are tracked by sequence number, late ones are discarded, and their slots are released on arrival.
     - `test=underrun` (stall of several hundred cycles, next frame fully checked), the return-path model
   * - 15
     - The CDC request that survives `hresetn` has no defined power-up value, so the core can accept a random set.
     - serious
     - The request is cleared while `hresetn` is asserted and the core reset is also seen. Both resets must overlap for at least 4 cycles of each clock at power-up.
     - gate-level runs from random and all-ones starts, the four-state reset simulation
   * - 16
     - After `rst_n` alone, the fetch restarts with no stated set or frame position, so the picture rolls.
     - serious
     - A core reset returns the committed set to disabled. A commit in progress when the reset starts is either lost or applied when the reset ends (free), and `COMMIT_COUNT` can still count a lost one up to 4 `hclk` cycles after the reset starts. A commit written during the reset is applied when it ends. Software commits again unless a `STATUS` read after `CORE_IN_RESET` has fallen shows `COMMIT_BUSY` at 1. Line starts are ignored until the first frame start after a set is loaded.
     - `test=enable_midframe`, `test=reset_core`. No test writes a commit during a core reset.
   * - 17
     - A late curve is not cancelled. It completes later, and in the next blanking a half-rewritten shadow is swapped in.
     - serious
     - At a frame start an unfinished run is aborted and its bus data discarded. The finished flag is cleared at every swap, abort and start, and the limit refers to the active curve.
     - `test=late_curve`, late twice in a row

Two points without a full failing case were settled in the specification: the fabric must allow up to 64 two-beat bursts outstanding per stream, and the generator's finished word travels on the bus behind the last knot.

Clock tree review
-----------------

The own clock tree (flow code of commit 97ca408) was reviewed at commit 46fc390, before its first full run. It replaces the stock tree builder above the taps: a BUFx24 trunk from the west clock pin to the die centre, a binary tree along the long axis to eight columns 50.5 um apart, two taps per column, clock-gate copies per tap, local trees by the tree builder, BUFx4 delay buffers that balance the local trees at SS, register files hung on the tree after it is built, and scan chains reordered by leaf.

This review read the requirements, the specification (Floorplan, Clocks, resets and modes, Clock tree), flow/config.mk, the floorplan scripts (macros.tcl, pins.tcl), the constraints, the sign-off configuration and limits, the clock scripts (cts_pre.tcl, cts_post.tcl, clock_balance.tcl, scan_reorder.tcl) with the stitch script that they build on, the tree stage of the installed ORFS and its hook mechanism, and the run records full_02_second_pass and cts_04_own_tree. The cell delays below were read by this review from the kit's LVT and SLVT Liberty tables at an input slew of 30 ps (20 ps for BUFx4). Positions were computed from the floorplan scripts. Nothing was run, because no database with the new tree exists yet. Changes made in the checkout after commit 46fc390 were not read.

.. list-table::
   :header-rows: 1

   * - Cell
     - Load
     - SS (ps)
     - FF (ps)
     - FF / SS
   * - BUFx4 LVT (delay buffer)
     - 1 fF
     - 27.5
     - 17.6
     - 0.64
   * - BUFx12 LVT (tap, local tree)
     - 10 fF
     - 33.2
     - 20.7
     - 0.62
   * - BUFx12 LVT (register-file buffer)
     - 50 fF
     - 52.7
     - 30.3
     - 0.57
   * - BUFx24 LVT (trunk, branches)
     - 20 fF
     - 34.2
     - 21.8
     - 0.64
   * - ICGx1 LVT (gate copy)
     - 5 fF
     - 41.0
     - 20.2
     - 0.49
   * - ICGx1 LVT (gate copy)
     - 15 fF
     - 91.8
     - 43.3
     - 0.47
   * - BUFx4 SLVT
     - 1 fF
     - 23.5
     - 15.9
     - 0.67

Insertion spread at SS and FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The structure holds. With the core from 1.08 to 405.27 um the column pitch is 50.52 um, and `clock_branch` gives every column 101.05, 50.52 and 25.26 um of wire behind three BUFx24 from the root. The trunk from the clk pin (y = 24.4 um) to the root is 219 um in three segments of 73 um. The balance aligns the mean of every local tree with the latest one at SS with placement parasitics. FF follows because the buffers of every level scale alike (0.61 to 0.64 from SS to FF) and the kit has one RC set, so the wire share does not change with the corner. The exception is the ICGx1 at the head of every gated tree (0.47 to 0.49). After an SS balance a gated tree therefore arrives about 8 to 15 ps earlier, relative to the ungated trees, at FF than at SS. Run cts_04_own_tree gave 34.4 ps of register spread at SS and 26.1 ps at FF, so the FF figure follows in that trial.

The derate is still open. The trial used none, and its insertion (413 to 447 ps at SS) is far above the stock tree's 211 to 289 ps (run full_02_second_pass, final database). Everything below the root, the delay buffers included, is outside the common path. Under the 5% early and late derates of the constraints, a path between two columns therefore carries about 30 ps of pessimism, against about 20 ps on the stock tree (estimate, 10% of the non-common latency).

Register-file clock pins
~~~~~~~~~~~~~~~~~~~~~~~~

The pins are taken off before the tree (`cts_pre.tcl` lines 18 to 30) and each register file gets one BUFx12 from the parent of the nearest register leaf (`cts_post.tcl` lines 52 to 117), before the balance. Because the delay buffers go ahead of the tap buffer, a register file hung below a tap gets them too, and its clock arrives with the leaf's registers. The BUFx12 drives two 25 fF pins (52.7 ps at SS, 30.3 ps at FF) where a leaf buffer drives about 15 fF (35.9 and 22.0 ps), so the macro clock arrives about 17 ps after the leaf's registers at SS and 8 ps at FF. Its slew is 60 ps at SS and 41 ps at TT, within the 60 ps that the sign-off allows at TT.

Two points are open. The parent is taken without a check of what it is. When the nearest leaf is a tap's own net (a tap buffer that drives registers directly), the parent is the column net and the register file bypasses that tap's delay buffers, arriving early by 27 ps for each. The macro's Liberty asks for 50 ps of hold at its inputs, 55 ps with the 10% derate, and the 8 ps of uncertainty and the macro's later clock come on top. The trial did not report the macro clock pins, so neither point has a figure.

Gated subtrees
~~~~~~~~~~~~~~

Copies share the gate's enable and test-enable nets and keep the gate's name as a prefix (`u_committed_gate` and so on), so the crossing entry for the committed set still sees one enable, and the sign-off describes cloned gates as accepted by the equivalence check (neither was run). Groups below 16 registers go to the copy with the nearest centroid, and the gated trees are balanced against the same target as the register trees. The tree builder buffers each local tree every 40 um, so the slew of a merged group is held.

Three points are open. Merging has no distance bound (`cts_pre.tcl` lines 228 to 247), and the copy is placed at the centroid of the merged set (lines 269 to 277), so a far group pulls the copy and the column-net wire to it away from the main group. Every copy is clocked from the column net (lines 267 and 268), ahead of the tap buffer, the local tree and the delay buffers. The clock-gating setup check therefore loses about 170 ps at SS against a gate at register level (estimate, tap buffer and four tree levels of the latest tree from the table above). Finally, the enable nets now reach several copies. The pixel gate's enable already had 357.6 ps of slew against 320 ps with one gate (run full_02_second_pass), and the committed post-tree script repairs no slew after copying.

Port registers
~~~~~~~~~~~~~~

Pipe 0's pixel output registers (2 um inside the west edge) sit on column 0, pipe 1's on column 7, and the AXI registers, under the middle third of the north edge, are expected on columns 2 to 5 of the upper row. All of them are clocked by `clk` in the RTL and go to ungated register trees. They arrive within the trial's spread, 34.4 ps at SS and 26.1 ps at FF, so within 44.4 ps of the mean.

The claim that port registers are never gated does not hold for `rst_n`. It is timed as a core-clock port (`earwig_vpf_interfaces.tcl` lines 41 and 42) and is the synchronous reset of gated registers: the committed set (`vpf_cfg_cdc.sv` lines 174 to 184), the shadow and active curve banks (`vpf_pipe.sv` lines 408 to 440) and the generator's active levels (`vpf_curve_gen.sv` lines 172 to 177 and 552 to 556). These are port registers for the sign-off, which checks port skew at every corner, not only at SS. Their margin at FF rests on the gated trees, which scale as shown above. `rst_n` also enters each gate's enable (`load || !rst_n`), whose clock pin is on the column net, about 170 ps ahead of the registers. Whether the sign-off counts clock-gate enable checks among the port registers was not checked.

Scan shift hold
~~~~~~~~~~~~~~~

The reorder keeps each chain in one domain, because the stitch script already splits chains by clock port, so no chain crosses between `clk` and `hclk`. A synchronizer's first stage takes the leaf of the flop after it, which the stitch made its second stage, so it never ends a chain and its output still feeds only that flop. The scan-out buffers are kept and fed from the new last flop. Run cts_04_own_tree cut the leaf crossings from 7,749 to 2,362, and 121 scan-in endpoints were below zero before repair.

The crossing count misses first stages whose own leaf differs from their second stage's, up to two crossings each (`scan_reorder.tcl` lines 28 to 30 and 50). The hold margin of 20 ps (flow/config.mk lines 60 and 61) comes from the stock tree of the first pass, and in the trial it, not the skew, drove most of the 10,187 hold buffers of the first repair, with only 262 endpoints below zero. `cts_post.tcl` line 135 saves the tree before repair so that the shift to the routed layout can be measured on it. The routed layout holds about 10,000 more buffers, so a comparison of endpoints between the two mixes the repair with the change of parasitics. The shift that sets a margin comes from one netlist timed with both parasitic models.

Other points
~~~~~~~~~~~~

- hclk uses the same code with one row of four taps 45.6 um apart. Run cts_04_own_tree gave 22.4 ps at SS against a port bound of 125 ps.
- Every net above the taps gets the doubled width and spacing. The clk port net, 73 um from the pin to the first trunk buffer and driven by the port's driver, does not.
- The names that the balance looks for (`clk_tap_*`, `hclk_tap_*`, gates by cell and `u_hold_gate` for hclk) match those that `cts_pre.tcl` makes and the gates in the RTL.
- In the lower row, the tap of column 2 lies 0.017 um inside the cleared zone of the row's first macro and moves to its edge, and that of column 5 lies 0.029 um outside the zone of the last macro. The taps of columns 3 and 4 move into the channels at x = 180.17 and 226.13 um. Every tap's BUFx12 (0.864 um) clears the 1.08 um row halo by at least 0.07 um. The trunk's second buffer lands at about (135.5, 35.2) um in the row halo above pipe 0's histogram, because `clock_wire` does not avoid macros, and detailed placement moves it by less than 1 um.
- All tree cells are LVT. An SLVT delay buffer would scale by 0.67 against 0.62 to 0.64, so LVT is the right choice, and the delay buffers do not count against the SLVT limit.
- ORFS sources the hooks inside a procedure, through `uplevel 1` in `log_cmd`. Every value passed between scripts is global (`::macro_clock_pins`, `::delay_master`, `::clock_tree_built`), procedures defined in the hooks are global, and `core_outside` is set and read in the same frame when the constraints are read again. This holds.

Findings
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - #
     - Failing case
     - Severity
     - Proposed action
     - Test or run
   * - 18
     - In balancing rounds 2 and 3 a tree whose mean overshoots the target by half a step gets a negative count (`clock_balance.tcl` line 113), which `incr inserted` subtracts (line 117). If no tree needs a buffer, `inserted` is negative, the loop goes on, and `expr {$added / $buffers}` with no buffer (line 134) stops the post-tree script with "domain error: argument not in valid range" before the tree is saved or repaired. If a positive and a negative count cancel, the loop stops without measuring, and the spread round works on old arrivals.
     - serious
     - Clamp the count at zero and stop when no tree gets a buffer.
     - The error message was reproduced with `expr {0.0 / 0}` in tclsh. Run cts_04_own_tree did not reach the case.
   * - 19
     - `rst_n` is a timed port and the synchronous reset of gated registers (committed set, curve banks, generator levels), so port registers are gated, against the specification (Clocks, resets and modes; Clock tree). An SS balance leaves gated trees 8 to 15 ps earlier at FF.
     - moderate
     - State the port-skew rule for every register on a port path at every corner, and report the spread of those registers, gated ones included, at SS and FF at the tree stage. Check in the first sign-off whether gate enables count as port registers.
     - sign-off `clocks` at SS, TT and FF on the next full run
   * - 20
     - The tree before repair (`cts_post.tcl` line 135) is to set the hold margin from its shift to the routed layout, but the routed layout holds about 10,000 more cells, so the endpoint shift mixes repair and parasitics.
     - moderate
     - Time one netlist with both parasitic models, for example the routed netlist with placement estimates and with its SPEF.
     - next full run
   * - 21
     - Gate copies are clocked from the column net (`cts_pre.tcl` lines 267 and 268), about 170 ps (estimate) ahead of the registers at SS, so clock-gating setup loses that much. The copies also lengthen the enable nets, and the pixel gate's enable already exceeded the slew limit with one gate.
     - moderate
     - Report the worst clock-gating slack at the tree stage and repair the enable nets after copying.
     - tree-stage timing report of the next full run
   * - 22
     - A register file whose nearest leaf is a tap's own net is hung on the column net (`cts_post.tcl` lines 79 to 92) and misses that tap's delay buffers.
     - minor
     - Stop with an error when the parent is a net above the taps, and report the register-file clock pins against the mean at the tree stage.
     - none yet
   * - 23
     - Small gate groups merge with no distance bound, and the copy moves to the centroid of the merged set (`cts_pre.tcl` lines 228 to 277).
     - minor
     - Merge only within one column pitch and place the copy at the centroid of its main group.
     - cts_04_own_tree showed no effect on the pass-2 placement
   * - 24
     - The leaf-crossing count leaves out synchronizer first stages on another leaf than their second stage (`scan_reorder.tcl` lines 28 to 30 and 50).
     - minor
     - Count crossings by the clock net of each flop.
     - none
   * - 25
     - The comment at `cts_post.tcl` line 140 gives the reason for a second hold pass from the stock tree's late west end of pipe 0, which the own tree does not have.
     - minor
     - Restate it from the next run's figures.
     - next full run
   * - 26
     - `::clock_tree_tap_nets`, `::macro_taps` and `::clock_tree_icgs` (`cts_pre.tcl` lines 167, 180 and 279) are never read, and the first still holds nets that lines 183 to 193 destroy. The layout picture (`scripts/layout_picture.py` line 77) knows no name of the own tree's cells.
     - minor
     - Remove the unused lists and add the tree's names to the picture.
     - none

What this review did not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No flow or timing run was made. The figures of this section come from the kit's Liberty tables, from the floorplan scripts and from runs full_02_second_pass and cts_04_own_tree. Skew on extracted parasitics, port skew at TT, hold at the register-file pins, the clock-gating checks, routing of the doubled-width nets and the tree builder's own output were not seen. Whether `insert_buffer` and the tree builder's options behave as the scripts expect rests on run cts_04_own_tree, which stopped during the second hold repair.

Actions on the clock tree review
--------------------------------

============  ==============================================================================================
Finding       Action and result
============  ==============================================================================================
18            Fixed before the first full run (commit 102780e): a tree that overshoots its target gets no
              buffer and is never counted as a negative number. The three tree stages of run
              full_03_third_pass balanced without error.
19            The specification now counts the gated registers that `rst_n` clears as port registers of
              `rst_n` (Clocks and clock gating). Their port skew at FF waits for the sign-off of the pass.
20            The measure compares one netlist, the saved tree before repair, timed with placement and with
              global-route parasitics (`make tree-shift`, runs/cts_05_tree_shift.rst).
21            Slew, capacitance and fanout are repaired after the tree (commit 102780e). The first tree stage
              found 13 slew and 2 capacitance misses there. The clock-gating setup checks were not reviewed
              on a layout.
22            Open. The register files of run full_03_third_pass all hang below a tap's local tree, from its
              own nets, as the tree log names them.
23            Fixed (commit 7c27c4d): a small group joins a larger one only within 30 um. The global route
              of the second tree showed the cost, a 46 um leaf 40 ps late.
24, 25, 26    24 and 26 are open. The comment of finding 25 was corrected (commit 102780e). The layout picture
              now draws the new tree's buffers, gates and top nets (commit 0eda129).
============  ==============================================================================================
