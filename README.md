# Earwig-VPF

Earwig-VPF is the dual-pipe HDR video plane fetch of a television display SoC. One AXI4 read master fetches a tiled 10-bit 4:2:0 plane, and two identical pixel pipes detile it, upsample the chroma, convert it to R'G'B', linearize it through a PQ table, apply a gain from a segmented tone curve and re-encode it to 10-bit PQ, each at one pixel per core cycle. A curve generator builds the next frame's tone curve from both pipes' luminance histograms in vertical blanking. The block is one flat hard macro on ASAP7 at 1.125 GHz with ten 128 x 64 register-file macros.

![Released layout, run full_04_release](runs/full_04_release.png)

## Release 1.0

Release 1.0 is the commit on main whose message begins "Release 1.0". Its figures come from run full_04_release (runs/full_04_release.rst): the flow of commit b143c20, with the ECO and view steps of commits 10b045c to 78b6b79, built from a clean checkout with `make signoff NUM_CORES=11`, and the RTL of commit 75538cc.

**The block is not signed off.** The sign-off run on the released database ends `SIGNOFF OPEN earwig_vpf (not signed off): 25 passed; open: slack, clocks, electrical` (step 5 of runs/full_04_release.rst, at commit ef44a08), and two of the project's own checks fail: the register clock skew (46.0 ps at SS against 44.4 ps) and the reset check, which Icarus Verilog cannot compile. The timing and clock misses go back to one cause: one clock leaf of the run-gate copy on tap 8, whose buffer the tree builder left 28.8 um from its eleven registers, clocks them 28 ps late with a 99 ps edge, which gives the setup miss at SS, the hold misses at TT and FF, the clock slew miss at TT and the register skew; five data pins over the slew limit at SS are left to the ECO's repair. The timing ECO moves that buffer, balances the local trees on the extracted parasitics and repairs hold, slew and setup (to +1.3 ps at SS on the old parasitics), but its detailed routing stopped with DRT-1231, so `make signoff` stopped there and the released database is the flow's own final database, without the ECO.

What `make signoff` did in the clean checkout: every flow stage to the final report, with no router violation; then the ECO, which stopped. The rest of make signoff (GDS, views, sign-off run and own checks) was run by its steps on the flow's final database in the same checkout. The views under views/ are those of that database, and the sign-off shows them equal to the ones built (`rebuilt`, 4 of 4).

| Item | State |
|---|---|
| Specification, interface, review table, integration notes | written (doc/); integration notes with the released database's figures |
| Reference model and PQ table generator | written, 19 self-checks pass |
| RTL, all units at full size, `SEGMENTS` = 12 | frozen at commit 62ed091, revised by commits d1b9e76 to 75538cc (runs/rtl_changes.rst) |
| Testbench | 15 of 15 bench items pass in the sign-off of run full_04_release (`bench`) |
| Coverage, mutants | lines 100%, branches 99.6%, mutants 100% over all modules and 80% in control logic, with 4 listed survivors (sign-off `coverage`, `mutants`, run full_04_release) |
| `rtl`, `equiv`, `gatesim`, `crossings`, `lvs`, `drc`, `routing`, `ir`, `power` | pass on the released database |
| Flow to GDS from a clean checkout | done (run full_04_release), 0 router violations |
| Timing ECO (`make eco`) | stopped in detailed routing with DRT-1231 on run full_04_release; open |
| Hand-off views (`make views`) | made from the released database; abstract, both timing models and the pin order committed under views/ and shown equal to the built ones |
| Sign-off | `SIGNOFF OPEN`, not signed off; own checks: register skew and reset check fail |

## Targets and results

Figures of run full_04_release on the released database (the flow's final database of that run; RTL commit 75538cc, flow commit b143c20), from its sign-off run at commit ef44a08 unless stated.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.125 GHz (888.8 ps) | setup WNS -21.6 ps, TNS -0.049 ns, 5 endpoints (func); +158.6 ps at TT, +213.6 ps at FF | sign-off `slack` |
| Hold, every corner and mode | met | +7.2 ps at SS, -3.6 ps at TT (2 endpoints), -12.1 ps at FF (17 endpoints), in func and shift | sign-off `slack` |
| Fabric clock | 400 MHz | met: worst hclk setup +389.3 ps at SS (`u_regs/ahb_hrdata[14]`), worst hclk hold +10.0 ps at FF | sign-off `slack` reports |
| Scan shift | 100 MHz | setup +647.2 ps at SS, hold as in func | sign-off `slack` |
| Pixels per cycle per pipe | 1.0 sustained | 1.0 | bench `test=workload` |
| Latency from earliest RRB read | at most 34 cycles | 27 cycles | every bench run |
| Cells | about 52,000 (estimate) | 103,372 after synthesis, 104,033 placed and routed, with 12 segments | sign-off `size`, `placement` |
| Outline | 5:1, 53% starting utilization | 406.35 x 81.27 um (5.0:1, 33,024 um2), 53.96% final (scripts/check_physical.tcl) | sign-off `goals` |
| SLVT share | at most 35% | 15.42% | scripts/check_physical.tcl |
| Slice flops within 1.5 um of their sites | at least 98% after CTS and repair | 100% after the tree and on the final database | scripts/check_physical.tcl |
| Setup and hold uncertainty | 27 ps, 8 ps | in the SDC of both modes | constraints/ |
| Port register skew | within 5% of the period (44.4 ps) | 23.0 ps at SS, 20.3 ps at TT, 19.4 ps at FF | sign-off `clocks` |
| Clock slew at TT | at most 60 ps | 99.4 ps at 16 pins of one leaf | sign-off `clocks` |
| Data slew | at most 320 ps | 5 pins over at SS, worst 348.3 ps | sign-off `electrical` |
| Register clock skew (own check) | at most 44.4 ps | 46.0 ps at SS (426.3 to 472.3 ps), 44.3 ps at FF; 34.0 ps at SS at the tree stage | scripts/check_physical.tcl |
| Static IR drop | at most 2% per rail | 1.40% VDD, 1.23% VSS | sign-off `ir` |
| Power | | 101.0 mW in the workload, 82.0 mW of it in the register files (estimate, see doc/integration.rst) | sign-off `power` |
| Router violations, DRC, LVS | none | 0 router violations; DRC passes (49,720 markers in rules that stock blocks break, not judged); LVS passes | sign-off `routing`, `drc`, `lvs` |
| Signal routing | M1 to M7, M8 and M9 for power | routing layers M2 to M7, grid to M9 | flow/config.mk |
| CI time | about 20 minutes | 18 min 4 s and 19 min 11 s in two fresh clones | runs/ci_03_whole_ci.rst |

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

Each sign-off miss stands in signoff/pending with its figure from run full_04_release, and so do the project's own open items:

- One clock leaf (`u_curve_gen/run_clk_tap8`, 11 registers): the tree builder left its buffer 28.8 um from them, so they are clocked 28 ps after their sibling leaves with a 99 ps edge at TT. It causes the setup miss at SS (-21.6 ps), the hold misses at TT and FF (-3.6 and -12.1 ps), the clock slew miss at TT and the register skew of 46.0 ps. Four other leaves had their buffer 11.5 to 39.9 um away. The ECO moves such buffers, and since commit 771fe16, after release 1.0, the tree stage does too: on the release run's placement that took the global-route setup from -52.1 to -23.8 ps and the tree-stage register skew from 34.0 to 31.9 ps (runs/cts_06_leaf_buffers.rst, not yet routed).
- The timing ECO's detailed routing stopped with DRT-1231 (a scan input without an access point) on the release run, so `make signoff` stops at the ECO. Its cause is not yet found.
- Five data pins at SS (a scan input and clock-gate enables) are over 320 ps on the extracted layout while placement parasitics had them within it; the ECO's repair finds them.
- The reset check (scripts/check_reset_x.sh) cannot run: Icarus Verilog 13 rejects the revised colour matrix's part-selects indexed by a loop variable. The RTL passes lint, the bench, `equiv` and gate simulation.
- The ECO's clock balance moves whole local trees; on the release run's extracted parasitics it left the spread at 40 ps (derated), because the widest spreads lie inside trees.
- A frame start earlier than the window width plus 13 cycles after the last line start, which loads another matrix, can mix two matrices in up to three pixels of that line. The integration notes' frame timing never allows it, and the RTL is not changed for it (doc/verification.rst).
- Four mutants in control logic survive the bench (doc/verification.rst lists them and why).
- The sign-off's `lock` check is not applicable in a checkout outside the project's workspace, where the locked files are not found; it passes in the workspace (run full_03_third_pass).
- Signal routing uses M2 to M7. M1 carries the cells' own pins and rails, as on every ASAP7 block. The tree's top levels are routed on M4 to M7 at twice the default spacing.

## Building

The repository builds from its own checkout with the installed tools: OpenROAD-flow-scripts with the ASAP7 platform, Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, and the `signoff` command, which is the project's sign-off and is required. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `bash scripts/ci.sh` | The test command: the function checks (`signoff run --only lock,design,bench,mutants,coverage`), the flow through global placement with the early sign-off run and the floorplan check, and the model's self-checks, side by side |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | Flow stages, results under build/flow |
| `make eco` | The timing ECO on the routed database, as the flow variant `eco` with its own final report and GDS: it splits any clock leaf wider than 30 um, moves a leaf's buffer to its registers, balances the local clock trees on the extracted parasitics, then repairs slew, hold and setup |
| `make views` | The hand-off views in build/views: timing models at SS and FF (each written in a session of its own and compared with the block's own timing), abstract LEF, pin order, netlists with and without physical cells, GDS, SPEF, and plain SDC for func and shift that needs no sign-off helper; `VIEWS_UPDATE=1` copies the committed ones into views/ |
| `make signoff` | Every stage, the ECO and the views, then `signoff run signoff/earwig_vpf.toml` and the project's own checks (reset, scan shift, physical figures at the tree stage and on the final database, and the checks' self-test); `SIGNOFF_ARGS` passes options to the sign-off run |
| `make model` | The two Murphi models (outside CI) |

The flow's results repeat at a fixed thread count: the release run used `NUM_CORES=11`. `build/` may be a link to a folder elsewhere. Every result in runs/ was made from committed files.

## Documents

- doc/spec.rst is the specification: function, arithmetic, read schedule, frame sequencing, clocks, resets, memories and floorplan.
- doc/interface.rst gives every port and register, the collisions and the reset behaviour.
- doc/integration.rst is for the SoC integration: outline, pins, power, clocks and resets, port budgets, the timing models set beside the block, fabric and frame timing, scan, power and open items.
- doc/design_review.rst is the review table.
- doc/verification.rst is the test plan, and doc/models.rst the protocol models.
- runs/ holds the table of runs and a record of each run that decided something.
