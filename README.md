# Earwig-VPF

Earwig-VPF is the dual-pipe HDR video plane fetch of a television display SoC. One AXI4 read master fetches a tiled 10-bit 4:2:0 plane, and two identical pixel pipes detile it, upsample the chroma, convert it to R'G'B', linearize it through a PQ table, apply a gain from a segmented tone curve and re-encode it to 10-bit PQ, each at one pixel per core cycle. A curve generator builds the next frame's tone curve from both pipes' luminance histograms in vertical blanking. The block is one flat hard macro on ASAP7 at 1.125 GHz with ten 128 x 64 register-file macros.

![Released layout, run full_08_clean_pass](runs/full_08_clean_pass.png)

## Release 1.2

Release 1.2 is the commit on main whose message begins "Release 1.2". Its figures come from run full_08_clean_pass (runs/full_08_clean_pass.rst): one `make signoff NUM_CORES=11` from a clean checkout of commit f47b2be (RTL of commit bdf362d), which ran every flow stage, the timing ECO, the views, the sign-off run and the project's own checks with no step run by hand. That sign-off step failed only on `rebuilt` (the committed models were release 1.1's) and `record` (more timed endpoints with the new registers). Commit d9a8dce put the run's timing models under views/, and the sign-off was run again on the same build at commit 09ac798 with `--record`:

    SIGNOFF PASS earwig_vpf: 29 passed; not applicable: frozen, antenna, levels, faults, record

**The block is not signed off**, because one of the project's own checks fails: the register clock skew at the tree stage, on placement parasitics, is 47.1 ps at SS against 44.4 ps on the released database's tree stage. On the final database the same check reads 40.6 ps and passes, and so do the reset check, the scan shift check, the other physical figures and the checks' self-test. Release 1.1 (run full_05_clean_pass) is superseded. The flow of commit 2793925 is signed off but not yet released: its clean build, run full_11_signoff, gives `SIGNOFF PASS`, and every own check passes, the tree-stage skew at 26.4 ps (see the next section).

Changes since release 1.1:

- RTL (bdf362d): `CSC_COEF_21` resets to 8799, the BT.2020 value rounded half up, and each pipe holds the matrix of the line in its pipeline in 210 registers beside `vpf_csc`, so a frame start in the last line no longer mixes two matrices. The bench checks the reset matrix against values computed from the BT.2020 constants and runs `test=drain_matrix` (frame starts at Ww + 10 to Ww + 12 and at 30 cycles after the last line start with another matrix); both failed on the RTL before the change.
- Flow (95674c7): data fanout limited to 32 in the flow's constraints and the ECO's slew repair 10% inside the limit, which closed the data slew miss of run full_07_clean_pass (runs/grt_02_fanout_slew.rst). The tree stage's first-level groups (16b5092) and the TT clock slew fix came with runs full_06 and full_07.
- Documents: the specification, interface and integration notes were corrected (pixel validity, commits at a core reset, event merging) and given the missing ordering rules and latency bounds.

| Item | State |
|---|---|
| Specification, interface, review table, integration notes | written (doc/); integration notes with the released database's figures |
| Reference model and PQ table generator | written, self-checks pass |
| RTL, all units at full size, `SEGMENTS` = 12 | frozen at commit 62ed091, revised by commits d1b9e76 to 75538cc, 990c2fb and bdf362d (runs/rtl_changes.rst lists the revisions up to 990c2fb) |
| Testbench | 16 of 16 bench items pass (`bench`, run full_08_clean_pass) |
| Coverage, mutants | lines 100%, branches 99.6%, mutants 100% over all modules and 80% in control logic, with 4 listed survivors |
| Every check of the sign-off command | pass on the released database (`SIGNOFF PASS` at 09ac798) |
| Own checks | all pass except the register skew at the tree stage (47.1 ps against 44.4 ps) |

## Sign-off at commit 2793925

Run full_11_signoff (runs/full_11_signoff.rst) built the block from an empty build folder at 14 threads. `make signoff` at commit b19fb84 ran the base stages and the ECO's first session, and stopped in the ECO's hold round with DRT-1231. The hold round, the rest of the ECO, the views (`VIEWS_UPDATE=1`), `signoff run signoff/earwig_vpf.toml --record -j 15` and the own checks were then run by the Makefile's own commands at commit 2793925, whose earlier stages take only inputs that those commits leave unchanged:

    SIGNOFF PASS earwig_vpf: 29 passed; not applicable: frozen, antenna, levels, faults, record

![Layout of run full_11_signoff](runs/full_11_signoff.png)

| Figure | Run full_11_signoff |
|---|---|
| Setup WNS (func) | +23.8 ps at SS, +154.9 ps at TT, +230.5 ps at FF |
| Hold WNS (func and shift) | +24.0 ps at SS, +14.6 ps at TT, +8.6 ps at FF |
| Scan shift setup | +701.0 ps at SS |
| Data slew, clock slew at TT | 286.9 ps at SS (limit 320); 39.6 ps (limit 60) |
| Port register skew | 15.6 ps at SS, 10.0 ps at TT, 8.5 ps at FF |
| Register clock skew (own check) | 26.4 ps at SS at the tree stage, 31.5 ps on the final database (bound 44.4 ps) |
| Cells, utilization, SLVT | 104,320 after synthesis, 106,653 placed; 54.87%; 16.98% |
| IR drop, power | 1.44%; 101.1 mW (82.0 mW in the register files) |
| Router violations, DRC, LVS | 0; 0 violations (52,799 markers in rules that stock blocks break, not judged); passes |

The ECO's routed database reproduced the hold miss reported for commit d72918f (-0.07 ps at FF on u_curve_gen/data1[39] to u_pipe0/u_detile/chroma_cr[132]/SI). The hold round swapped 1 cell, inserted 40 hold buffers for the 39 endpoints under 10 ps and routed the whole block again to 0 violations. Its timing models are in views/, and runs/signoff.csv holds its recorded figures. The integration notes (doc/integration.rst) and the table below still give the released database's figures.

## Targets and results

Figures of run full_08_clean_pass on the released database (the ECO's final database; RTL commit bdf362d, flow commit f47b2be), from its sign-off run at commit 09ac798 unless stated.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.125 GHz (888.8 ps) | met: setup WNS +12.6 ps (func); +178.1 ps at TT, +241.6 ps at FF | sign-off `slack` |
| Hold, every corner and mode | met | met: +21.4 ps at SS, +12.6 ps at TT, +5.0 ps at FF, in func and shift | sign-off `slack` |
| Fabric clock | 400 MHz | met: every `hclk` path meets setup and hold at every corner | sign-off `slack` |
| Scan shift | 100 MHz | met: setup +699.0 ps at SS, hold as in func | sign-off `slack` |
| Pixels per cycle per pipe | 1.0 sustained | 1.0 | bench `test=workload` |
| Latency from earliest RRB read | at most 34 cycles | 27 cycles | every bench run |
| Cells | about 52,000 (estimate) | 104,320 after synthesis, 106,352 placed and routed, with 12 segments | sign-off figure `synth_cells` (runs/signoff.csv); scripts/check_physical.tcl |
| Outline | 5:1, 53% starting utilization | 406.35 x 81.27 um (5.0:1, 33,024 um2), 54.80% final | sign-off `goals`; scripts/check_physical.tcl |
| SLVT share | at most 35% | 16.85% | scripts/check_physical.tcl |
| Slice flops within 1.5 um of their sites | at least 98% after CTS and repair | 100% after the tree and on the final database | scripts/check_physical.tcl |
| Setup and hold uncertainty | 27 ps, 8 ps | in the SDC of both modes | constraints/ |
| Port register skew | within 5% of the period (44.4 ps) | 17.7 ps at SS, 15.4 ps at TT, 13.4 ps at FF | sign-off `clocks` |
| Clock slew at TT | at most 60 ps | met: 42.4 ps, 0 of 14,323 pins over 60 ps | sign-off `clocks` |
| Data slew | at most 320 ps | met: worst 281.4 ps at SS | sign-off `electrical` |
| Register clock skew (own check) | at most 44.4 ps | met on the final database: 40.6 ps at SS (397.1 to 437.7 ps), 27.2 ps at FF; missed at the tree stage: 47.1 ps at SS | scripts/check_physical.tcl |
| Static IR drop | at most 2% per rail | 1.44% VDD, 1.35% VSS | sign-off `ir` |
| Power | | 101.1 mW in the workload, 82.0 mW of it in the register files (estimate, see doc/integration.rst) | sign-off `power` |
| Router violations, DRC, LVS | none | 0 router violations; DRC passes (52,750 markers in rules that stock blocks break, not judged); LVS passes | sign-off `routing`, `drc`, `lvs` |
| Signal routing | M1 to M7, M8 and M9 for power | routing layers M2 to M7, grid to M9 | flow/config.mk |
| CI time | about 20 minutes | 7 min 9 s (3 of 3 jobs pass; function checks 380 s, flow 426 s) in a fresh clone of commit 7d74ddf with an empty HOME, on the machine of run full_11_signoff; 15 min 40 s for commit 4b3cead on that of run full_10_hold_round, whose flow stages were 1.5 to 2.2 times slower | scripts/ci.sh |

The block holds 2,825 hold buffers (2,399 from the tree stage and 426 from the ECO), 2.7% of its cells, against 19,432 on run full_02_second_pass, whose stock clock tree had 77.5 ps of register skew.

## Cell count

The requirements estimate about 52,000 cells. The first synthesis gave 108,168 cells at 16 segments, so `SEGMENTS` was set to 12, the value in the accepted range of 12 to 32 that comes nearest the estimate. The count stays about twice the estimate because ASAP7 maps the datapath into many small cells: each pipe's matrix, gain and interpolation multipliers, PQ tables and 24 pipeline stages come to about 40,000 cells. Nothing was padded or cut. By unit, at 16 segments (the first synthesis, run place_01_first_placement):

| Unit | Cells |
|---|---|
| each pipe (matrix 8.4k, detile 5.2k, gain 5.1k, own logic 6.6k) | 39.9k, 39.5k |
| curve generator | 10.1k |
| register file (AHB-Lite) | 4.9k |
| each fetch | 3.5k, 3.3k |
| configuration transfer | 3.4k |
| frame control | 2.7k |
| AXI read | 0.8k |

## Open items

Figures from run full_08_clean_pass (commit f47b2be) unless stated. The flow at HEAD differs from the release commit in its tree stage and ECO (commit 30424af onward), so `make signoff` at HEAD no longer rebuilds the released database.

- The released database (release 1.2) still carries the tree-stage skew miss (47.1 ps). The flow of commit 2793925 meets it (26.4 ps, run full_11_signoff) and is signed off, but no release has been cut from it yet. Next: release 1.3.
- The ECO's hold round, when it adds buffers, routes the whole block again (35 min on run full_11_signoff), because routing only the changed nets did not converge on this block: the router met about 600 spacing violations on M1 and M2 in a block it had routed clean, and stopped with DRT-1231 on untouched scan pins in its third pass (runs/full_11_signoff.rst). Why the reloaded block shows those violations was not examined. After that second routing nothing checks hold again inside the flow; the final report and the sign-off run do (+8.6 ps at FF on run full_11_signoff).
- Register skew on the released database passes with 3.8 ps to spare (40.6 ps).
- Every flow stage of run full_10_hold_round took 1.5 to 2.2 times as long as on run full_08_clean_pass, synthesis included (detailed routing 2 h 6 min against 57 min), so the slower routing of run full_09_window_tree and the longer CI time come at least in part from the machine. On the machine of run full_11_signoff the base stages took 1 h 31 min at 14 threads.
- On the released database the worst setup path (+12.6 ps at SS) starts at the new matrix registers of pipe 1; run full_11_signoff has +23.8 ps.
- Four mutants in control logic survive the bench (doc/verification.rst lists them and why no port shows them).
- Signal routing uses M2 to M7. M1 carries the cells' own pins and rails, as on every ASAP7 block. The tree's top levels are routed on M4 to M7 at twice the default spacing.
- The flow repairs and reports at SS and FF only; TT is judged by the sign-off run.

Closed since release 1.2, in the flow of commit 2793925 (run full_11_signoff): the FF hold miss of `make signoff` at commit d72918f and the tree-stage register skew. Closed since release 1.1: the TT clock slew, the data slew miss of run full_07_clean_pass, the `rebuilt` models, the frame-start matrix mix and the C21 reset value.

## Building

The repository builds from its own checkout with the installed tools: OpenROAD-flow-scripts with the ASAP7 platform, Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, and the `signoff` command, which is the project's sign-off and is required. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `bash scripts/ci.sh` | The test command: the function checks (`signoff run --only lock,design,bench,mutants,coverage`), the flow through global placement with the early sign-off run and the floorplan check, and the model's self-checks, side by side |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | Flow stages, results under build/flow |
| `make eco` | The timing ECO on the routed database, as the flow variant `eco` with its own final report and GDS: it splits any clock leaf wider than 30 um, moves a leaf's buffer to its registers, balances the local clock trees on the extracted parasitics, repairs slew, hold and setup (to 10 ps), then routes the whole block again from its guides. The routed block is then extracted in a session of its own and hold is repaired again on it to 10 ps (`ECO_ROUTED_HOLD_MARGIN`): first by swapping cells on the short paths to a slower threshold flavour with the same layout, which changes no wire (SLVT to LVT only: the flow reads no RVT cell layout, and RVT timing only for the buffers and inverters of the ports' driving cell), and then, only if an endpoint still holds by less than 2 ps (`ECO_ROUTED_HOLD_TRIGGER`), by buffers (a BUFx2 at the pin of any endpoint that repair leaves short) and a second routing of the whole block from its guides |
| `make views` | The hand-off views in build/views: timing models at SS and FF (each written in a session of its own and compared with the block's own timing), abstract LEF, pin order, netlists with and without physical cells, GDS, SPEF, and plain SDC for func and shift that needs no sign-off helper; `VIEWS_UPDATE=1` copies the committed ones into views/ |
| `make signoff` | Every stage, the ECO and the views, then `signoff run signoff/earwig_vpf.toml` and the project's own checks (reset, scan shift, physical figures at the tree stage and on the final database, and the checks' self-test); `SIGNOFF_ARGS` passes options to the sign-off run |
| `make model` | The two Murphi models (outside CI) |

The flow's results repeat exactly only at a fixed thread count. `NUM_CORES` defaults to 14, the count of run full_11_signoff; the release run used `NUM_CORES=11`. A whole `make signoff` took about 3 h 15 min on 11 threads for run full_08_clean_pass and needs about 36 GB of memory in detailed routing. On the machine of run full_10_hold_round the base database alone took 3 h 24 min; on that of run full_11_signoff, 1 h 31 min, with the ECO's two sessions about 1 h 30 min, the views 14 min and the sign-off run 16 min. The ECO routes the block again once, and its hold round a second time only when an endpoint holds by less than `ECO_ROUTED_HOLD_TRIGGER`. `build/` may be a link to a folder elsewhere. Every result in runs/ was made from committed files.

## Documents

- doc/spec.rst is the specification: function, arithmetic, read schedule, frame sequencing, clocks, resets, memories and floorplan.
- doc/interface.rst gives every port and register, the collisions and the reset behaviour.
- doc/integration.rst is for the SoC integration: outline, pins, power, clocks and resets, port budgets, the timing models set beside the block, fabric and frame timing, scan, power and open items.
- doc/design_review.rst is the review table.
- doc/verification.rst is the test plan, and doc/models.rst the protocol models.
- runs/ holds the table of runs and a record of each run that decided something.
