# Earwig-VPF

Earwig-VPF is the dual-pipe HDR video plane fetch of a television display SoC. One AXI4 read master fetches a tiled 10-bit 4:2:0 plane, and two identical pixel pipes detile it, upsample the chroma, convert it to R'G'B', linearize it through a PQ table, apply a gain from a segmented tone curve and re-encode it to 10-bit PQ, each at one pixel per core cycle. A curve generator builds the next frame's tone curve from both pipes' luminance histograms in vertical blanking. The block is one flat hard macro on ASAP7 at 1.125 GHz with ten 128 x 64 register-file macros.

![Released layout, run full_05_clean_pass](runs/full_05_clean_pass.png)

## Release 1.1

Release 1.1 is the commit on main whose message begins "Release 1.1". Its figures come from run full_05_clean_pass (runs/full_05_clean_pass.rst): one `make signoff NUM_CORES=11` from a clean checkout of commit b2a7c97 (RTL of commit 990c2fb), which ran every flow stage, the timing ECO, the views, the sign-off run and the project's own checks with no step run by hand. The sign-off was then run again on the same build at commit b787760, which puts that run's timing models under views/ and removes the pending rows that had nothing left under them, with `--record`. Release 1.0 (run full_04_release, commit e53586a) is superseded.

**The block is not signed off.** The sign-off run ends `SIGNOFF OPEN earwig_vpf (not signed off): 28 passed; open: clocks` at commit b787760, and `29 passed; open: clocks` at the release commit 736cb88, where `record` compares the recorded figures. The one open item is the clock slew at TT on the 11 registers of one clock leaf (71.5 ps against 60 ps), whose buffer the tree builder left 27 to 41 um from them beside a dummy load; the tree stage's move of far leaf buffers passed that leaf by because of the dummy load. Commit e86a691, after the run, lets the move take such leaves; it was tried at the tree stage (runs/cts_07_dummy_loads.rst) and is not yet routed. Every timing, data slew, port skew, IR drop, power, DRC, LVS and equivalence check passes, and so does every own check: the reset check, the scan shift check, the physical checks at the tree stage and on the final database (register skew 41.8 ps at SS against 44.4 ps) and the checks' self-test.

## Since release 1.1

Three runs since the release, each one `make signoff NUM_CORES=11` from a clean checkout; none is released, views/ keep release 1.1's models, and the block is still not signed off.

- Run full_06_clean_pass (runs/full_06_clean_pass.rst, flow of commit 41ed373) closed the TT clock slew (34.7 ps) but missed the own register skew on the final database (45.6 ps against 44.4 ps): one local tree (`u_pipe0/u_pixel_gate/u_icg_tap6`) spread 33 ps inside itself on routed parasitics. A balance by leaves in the ECO (run eco_02_leaf_balance) gave 48.2 ps and was reverted.
- Run cts_08_first_level_groups (runs/cts_08_first_level_groups.rst) found the cause: below that tree's clock gate one first-level buffer drove all 19 leaf buffers over 50 x 40 um, and its far leaves got 26 ps of wire delay and a 96 ps edge. Eight tree variants were judged on global-route parasitics; commit 16b5092 cuts each first-level net wider than 25 um into up to four groups, each with a buffer of its own beside the first-level buffer.
- Run full_07_clean_pass (runs/full_07_clean_pass.rst, commit 16b5092) passes every own check: register skew 41.6 ps at SS on the final database (35.8 ps at the tree stage), TT clock slew 40.5 ps, setup +24.2 ps and hold +6.0 ps at worst, port skew 17.8 ps, IR drop 1.44%, 305 ECO hold buffers. Its sign-off run ends `SIGNOFF FAIL earwig_vpf (not signed off): 28 passed; failed: electrical, rebuilt`: a new data slew miss on one 57-load net in `u_cfg_cdc` (327.8 ps at SS against 320 ps, 13 pins) and the committed timing models, which are release 1.1's.

The table gives the state of release 1.1 unless a row names a later run.

| Item | State |
|---|---|
| Specification, interface, review table, integration notes | written (doc/); integration notes with the released database's figures |
| Reference model and PQ table generator | written, 19 self-checks pass |
| RTL, all units at full size, `SEGMENTS` = 12 | frozen at commit 62ed091, revised by commits d1b9e76 to 75538cc and 990c2fb (runs/rtl_changes.rst) |
| Testbench | 15 of 15 bench items pass (`bench`, run full_05_clean_pass) |
| Coverage, mutants | lines 100%, branches 99.6%, mutants 100% over all modules and 80% in control logic, with 4 listed survivors (`coverage`, `mutants`, run full_05_clean_pass) |
| `rtl`, `equiv`, `gatesim`, `crossings`, `lvs`, `drc`, `routing`, `ir`, `power`, `slack`, `electrical` | pass on the released database |
| Flow to GDS from a clean checkout | done (run full_05_clean_pass), 0 router violations |
| Timing ECO (`make eco`) | done inside make signoff: 366 hold buffers, the whole block routed again from its guides, 0 router violations |
| Hand-off views (`make views`) | made from the released database; abstract, both timing models and the pin order committed under views/ and shown equal to the built ones (`rebuilt`, 4 of 4) |
| Sign-off | release 1.1: `SIGNOFF OPEN`, not signed off: `clocks` open (TT clock slew of one leaf); own checks all pass. Run full_07_clean_pass: `SIGNOFF FAIL` on `electrical` (one net's data slew) and `rebuilt` (old models); own checks all pass |

## Targets and results

Figures of run full_05_clean_pass on the released database (the ECO's final database of that run; RTL commit 990c2fb, flow commit b2a7c97), from its sign-off run at commit b787760 unless stated.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.125 GHz (888.8 ps) | met: setup WNS +15.5 ps (func); +159.6 ps at TT, +219.3 ps at FF | sign-off `slack` |
| Hold, every corner and mode | met | met: +26.6 ps at SS, +14.0 ps at TT, +4.4 ps at FF, in func and shift | sign-off `slack` |
| Fabric clock | 400 MHz | met: every `hclk` path meets setup and hold at every corner | sign-off `slack` |
| Scan shift | 100 MHz | met: setup +691.3 ps at SS, hold as in func | sign-off `slack` |
| Pixels per cycle per pipe | 1.0 sustained | 1.0 | bench `test=workload` |
| Latency from earliest RRB read | at most 34 cycles | 27 cycles | every bench run |
| Cells | about 52,000 (estimate) | 103,480 after synthesis, 104,412 placed and routed, with 12 segments | sign-off figure `synth_cells` (runs/signoff.csv); scripts/check_physical.tcl |
| Outline | 5:1, 53% starting utilization | 406.35 x 81.27 um (5.0:1, 33,024 um2), 54.06% final | sign-off `goals`; scripts/check_physical.tcl |
| SLVT share | at most 35% | 15.54% | scripts/check_physical.tcl |
| Slice flops within 1.5 um of their sites | at least 98% after CTS and repair | 100% after the tree and on the final database | scripts/check_physical.tcl |
| Setup and hold uncertainty | 27 ps, 8 ps | in the SDC of both modes | constraints/ |
| Port register skew | within 5% of the period (44.4 ps) | 17.8 ps at SS, 15.7 ps at TT, 15.0 ps at FF | sign-off `clocks` |
| Clock slew at TT | at most 60 ps | 71.5 ps at 11 pins of one leaf; every other clock pin within 60 ps | sign-off `clocks` |
| Data slew | at most 320 ps | met: worst 313.3 ps at SS | sign-off `electrical` |
| Register clock skew (own check) | at most 44.4 ps | 41.8 ps at SS (419.2 to 461.0 ps), 32.2 ps at FF; 36.3 ps at SS at the tree stage | scripts/check_physical.tcl |
| Static IR drop | at most 2% per rail | 1.45% VDD, 1.36% VSS | sign-off `ir` |
| Power | | 101.0 mW in the workload, 82.0 mW of it in the register files (estimate, see doc/integration.rst) | sign-off `power` |
| Router violations, DRC, LVS | none | 0 router violations; DRC passes (49,314 markers in rules that stock blocks break, not judged); LVS passes | sign-off `routing`, `drc`, `lvs` |
| Signal routing | M1 to M7, M8 and M9 for power | routing layers M2 to M7, grid to M9 | flow/config.mk |
| CI time | about 20 minutes | 7 min 3 s (3 of 3 jobs pass) in a fresh clone of the release commit 736cb88 with an empty HOME, 8 min 12 s at commit b2a7c97 | scripts/ci.sh |

The block holds 2,618 hold buffers (2,252 from the tree stage and 366 from the ECO), 2.5% of its cells, against 19,432 on run full_02_second_pass, whose stock clock tree had 77.5 ps of register skew.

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

Figures of the release are from run full_05_clean_pass; the newest are from run full_07_clean_pass (commit 16b5092).

- Data slew (sign-off `electrical`) on run full_07_clean_pass: one net, `u_cfg_cdc/net10515`, a BUFx10 from placement's repair driving 57 NOR2x1 inputs over 15.6 x 18.1 um, reaches 327.8 ps at SS (344.3 ps at FF) on the ECO's new wires, against 320 ps. The flow repairs slew on placement and base parasitics only. Next: bound the fanout of such nets in repair, or repair slew again after the ECO's routing. Run full_06_clean_pass passed this check.
- The timing models under views/ are those of run full_05_clean_pass, so `rebuilt` fails on any newer build until a passing run's views are committed.
- The register skew passes on run full_07_clean_pass with 2.8 ps to spare (41.6 ps). Its earliest register is the one register that the tree builder hung on a branch net (`u_pipe0/u_chroma_up/cb[5]`, 9 ps before the next), and the widest local tree still spreads 26 ps on routed parasitics, its west leaves about 15 ps after its east ones.
- The ECO's clock balance moves whole local trees in steps of one delay buffer (20 to 26 ps).
- A frame start earlier than the window width plus 13 cycles after the last line start, which loads another matrix, can mix two matrices in up to three pixels of that line. The integration notes' frame timing never allows it, and the RTL is not changed for it (doc/verification.rst; the project's own row in signoff/pending).
- Four mutants in control logic survive the bench (doc/verification.rst lists them and why).
- Signal routing uses M2 to M7. M1 carries the cells' own pins and rails, as on every ASAP7 block. The tree's top levels are routed on M4 to M7 at twice the default spacing.
- The flow repairs and reports at SS and FF only; TT is judged by the sign-off run.

Closed since release 1.0: the setup, hold and data slew misses of that release, the register skew (46.0 to 41.8 ps), the ECO's DRT-1231 stop (the ECO routes the whole block again from its guides), the reset check and the `lock` check. Closed since release 1.1: the TT clock slew (40.5 ps on run full_07_clean_pass), with the register skew passing on the same run.

## Building

The repository builds from its own checkout with the installed tools: OpenROAD-flow-scripts with the ASAP7 platform, Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, and the `signoff` command, which is the project's sign-off and is required. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `bash scripts/ci.sh` | The test command: the function checks (`signoff run --only lock,design,bench,mutants,coverage`), the flow through global placement with the early sign-off run and the floorplan check, and the model's self-checks, side by side |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | Flow stages, results under build/flow |
| `make eco` | The timing ECO on the routed database, as the flow variant `eco` with its own final report and GDS: it splits any clock leaf wider than 30 um, moves a leaf's buffer to its registers, balances the local clock trees on the extracted parasitics, repairs slew, hold and setup (to 10 ps), then routes the whole block again from its guides |
| `make views` | The hand-off views in build/views: timing models at SS and FF (each written in a session of its own and compared with the block's own timing), abstract LEF, pin order, netlists with and without physical cells, GDS, SPEF, and plain SDC for func and shift that needs no sign-off helper; `VIEWS_UPDATE=1` copies the committed ones into views/ |
| `make signoff` | Every stage, the ECO and the views, then `signoff run signoff/earwig_vpf.toml` and the project's own checks (reset, scan shift, physical figures at the tree stage and on the final database, and the checks' self-test); `SIGNOFF_ARGS` passes options to the sign-off run |
| `make model` | The two Murphi models (outside CI) |

The flow's results repeat at a fixed thread count: the release run used `NUM_CORES=11`. A whole `make signoff` takes about 3 h 15 min on 11 threads and needs about 36 GB of memory in detailed routing. `build/` may be a link to a folder elsewhere. Every result in runs/ was made from committed files.

## Documents

- doc/spec.rst is the specification: function, arithmetic, read schedule, frame sequencing, clocks, resets, memories and floorplan.
- doc/interface.rst gives every port and register, the collisions and the reset behaviour.
- doc/integration.rst is for the SoC integration: outline, pins, power, clocks and resets, port budgets, the timing models set beside the block, fabric and frame timing, scan, power and open items.
- doc/design_review.rst is the review table.
- doc/verification.rst is the test plan, and doc/models.rst the protocol models.
- runs/ holds the table of runs and a record of each run that decided something.
