# Earwig-VPF

Earwig-VPF is the dual-pipe HDR video plane fetch of a television display SoC. One AXI4 read master fetches a tiled 10-bit 4:2:0 plane, and two identical pixel pipes detile it, upsample the chroma, convert it to R'G'B', linearize it through a PQ table, apply a gain from a segmented tone curve and re-encode it to 10-bit PQ, each at one pixel per core cycle. A curve generator builds the next frame's tone curve from both pipes' luminance histograms in vertical blanking. The block is one flat hard macro on ASAP7 at 1.125 GHz with ten 128 x 64 register-file macros.

![Final layout of run full_02_second_pass](runs/full_02_second_pass.png)

## Status

The design is not signed off. The RTL was frozen at commit 62ed091 and revised once after the second full pass, by commits d1b9e76 to 75538cc (runs/rtl_changes.rst): the colour matrix registers only the product bits that carry information, and a pipe counts a pixel in its histogram only if its line started after the last frame start. The second full pass (run full_02_second_pass) routed clean and passed 23 sign-off checks, and its misses led to the work since: a clock tree of the project's own along the die's long axis, a power grid with M7 straps over each register file, repair margins measured on the tree, and the slew repair after the tree.

The third full pass (run full_03_third_pass, that RTL with the flow of commit 7c27c4d) is routed with no router violation in 1 h 08 min (1 h 55 min in the second pass). Its final report, on extracted parasitics, gives +7.1 ps setup at SS and -15.1 ps hold at FF, and the register skew is 52.5 ps at SS and 30.9 ps at FF against the bound of 44.4 ps (77.5 ps in the second pass). The timing ECO, the views and the sign-off run have not yet been run on it. Its tree stage ran three times: the first tree's double-width rule on the top nets stopped detailed routing, and two global routes showed leaves of the tree builder up to 65 um long and a merged group of gated registers 46 um from its gate. At the third tree stage the register skew is 35.9 ps at SS and 24.6 ps at FF, with 2,050 hold buffers against 19,432 in the second pass, and the global route has no overflow, -14.7 ps setup and -18.6 ps hold (runs/full_03_third_pass.rst). Until this pass is finished and signed off, the figures in the targets table below are those of run full_02_second_pass.

| Item | State |
|---|---|
| Specification, interface, review table, integration notes | written (doc/); the clock tree reviewed before its first full run (doc/design_review.rst) |
| Reference model and PQ table generator | written, 19 self-checks pass |
| RTL, all units at full size, `SEGMENTS` = 12 | written, lint clean; frozen at commit 62ed091 and revised by commits d1b9e76 to 75538cc |
| Testbench, 11 runs | all pass at commit 9e135e4, with the frame start during the last line's drain (doc/verification.rst) |
| Coverage | lines 100% (1,389 of 1,389), branches 99.6% (513 of 515) at commit 9e135e4 |
| Mutants | 30 of 30 over all modules, 16 of 20 in control logic, 4 survivors listed in doc/verification.rst (commit 9e135e4) |
| Murphi models (`make model`) | both pass, see doc/models.rst |
| Flow to GDS | done twice, last in run full_02_second_pass; the third pass is routed with no violation |
| Whole `signoff run` | last on run full_02_second_pass: 23 pass, rtl and ir open, slack, clocks and electrical failed (runs/full_02_second_pass.rst) |
| Clock tree of the project's own | built in run full_03_third_pass: 35.9 ps register skew at SS and 24.6 ps at FF at the tree stage, with placement parasitics (runs/cts_04_own_tree.rst, runs/full_03_third_pass.rst); repair margins from the measured slack shift (runs/cts_05_tree_shift.rst) |
| Register-file power grid | 1.41% VDD and 1.40% VSS static IR drop on the cells and wires of run full_02_second_pass (runs/ir_01_register_file_grid.rst) |
| Placement density | the empty area north of the register-file row is spare room; a spread made M2 busier and was not kept (runs/place_06_density.rst) |
| Timing ECO (`make eco`) | written; also repairs slew now; not yet run on the third pass |
| Hand-off views (`make views`) | written for every view and tried on the third pass's tree database; the committed views and their `[[rebuilt]]` entries wait for its final database |

## Targets and results

Figures from run full_02_second_pass (commit 62ed091 for the RTL, cc6b492 for the flow) and its whole sign-off run unless stated.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.125 GHz (888.8 ps) | setup WNS -11.0 ps, TNS -0.019 ns, 2 endpoints (func, SS) | sign-off `slack` |
| Hold, every corner and mode | met | -1.9 ps at FF (1 endpoint), +9.7 ps at TT, +23.3 ps at SS | sign-off `slack` |
| Fabric clock | 400 MHz | met | sign-off `slack` |
| Scan shift | 100 MHz | setup +700.1 ps at SS, hold as in func | sign-off `slack` |
| Pixels per cycle per pipe | 1.0 sustained | 1.0 | bench `test=workload` |
| Latency from earliest RRB read | at most 34 cycles | 27 cycles | every bench run |
| Cells | about 52,000 (estimate) | 103,177 after synthesis, 122,191 placed, with 12 segments | sign-off `size`, `placement` |
| Outline | 5:1, 53% starting utilization | 406.35 x 81.27 um (5.0:1), 53.2% starting, 58.5% final | runs/full_02_second_pass.rst |
| SLVT share | at most 35% | 12.61% | scripts/check_physical.tcl |
| Slice flops within 1.5 um of their sites | at least 98% after CTS and repair | 100% after the tree and on the final database | scripts/check_physical.tcl |
| Setup and hold uncertainty | 27 ps, 8 ps | in the SDC of both modes | constraints/ |
| Port register skew | within 5% of the period (44.4 ps) | 60.6 ps at SS | sign-off `clocks` |
| Clock slew at TT | at most 60 ps | 38.3 ps | sign-off `clocks` |
| Register clock skew (own check) | at most 44.4 ps | 77.5 ps at SS | scripts/check_physical.tcl |
| Static IR drop | at most 2% per rail | 2.80% VSS, 2.64% VDD, at a register file | sign-off `ir` |
| Power | | 102.5 mW in the workload, 82.0 mW of it in the register files | sign-off `power` |
| Router violations, DRC, LVS | none | 0 router violations; DRC passes (39,960 markers in rules that stock blocks break, not judged); LVS passes | sign-off `routing`, `drc`, `lvs` |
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

Each sign-off miss stands in signoff/pending with its figure, from run full_02_second_pass until the third pass is signed off. In short:

- Timing: setup -11.0 ps at SS and hold -1.9 ps at FF in the second pass. The third pass's final report reads +7.1 ps setup at SS and -15.1 ps hold at FF (TNS -0.10 ns), which the timing ECO (`make eco`) is to take; it has not yet run on that database.
- Clocks: port skew 60.6 ps and register skew 77.5 ps against 44.4 ps in the second pass. The own tree gives 35.9 ps at the tree stage of the third pass with placement parasitics, but 52.5 ps at SS on its final database, because the balance works on clock wires estimated on M5. Two first-level leaves of small local trees still span 46 and 56 um, which the tree builder's cluster limit does not bound. Port skew of the third pass is not yet measured.
- IR drop was 2.8% at a register file in the second pass. The grid over the register-file row gave 1.41% and 1.40% on that pass's cells, counting the kit Liberty's 6.2 mW of internal power for each register file on top of the 2 mW that the requirements give.
- The `rtl` check reported the colour matrices' outputs through product bits that synthesis removed. The matrix now registers only the bits that carry information; the check waits for the third pass.
- A frame start earlier than the window width plus 13 cycles after the last line start, which loads another matrix, can mix two matrices in up to three pixels of that line. The integration notes' frame timing never allows it, and the RTL is not changed for it (doc/verification.rst).
- Four mutants in control logic survive the bench (doc/verification.rst lists them and why).
- Signal routing uses M2 to M7. M1 carries the cells' own pins and rails, as on every ASAP7 block.
- The tree's top levels are routed on M4 to M7 at twice the default spacing, not held to M6 and M7.

## Building

The repository builds from its own checkout with the installed tools: OpenROAD-flow-scripts with the ASAP7 platform, Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and the `signoff` command, which is the project's sign-off and is required. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `bash scripts/ci.sh` | The test command: the function checks (`signoff run --only lock,design,bench,mutants,coverage`), the flow through global placement with the early sign-off run and the floorplan check, and the model's self-checks, side by side |
| `make synth`, `make floorplan`, `make place` | Flow stages, results under build/flow |
| `make model` | The two Murphi models (outside CI) |
| `make eco` | The timing ECO on the routed database, as the flow variant `eco` with its own final report and GDS |
| `make views` | The hand-off views in build/views: timing models at SS and FF (each written in a session of its own and compared with the block's own timing), abstract LEF, pin order, netlists with and without physical cells, GDS, SPEF, and plain SDC for func and shift that needs no sign-off helper |
| `make signoff` | Every stage to GDS, then `signoff run signoff/earwig_vpf.toml` and the project's own checks |

`build/` may be a link to a folder elsewhere. Every result in runs/ was made from committed files.

## Documents

- doc/spec.rst is the specification: function, arithmetic, read schedule, frame sequencing, clocks, resets, memories and floorplan.
- doc/interface.rst gives every port and register, the collisions and the reset behaviour.
- doc/integration.rst is for the SoC integration.
- doc/design_review.rst is the review table.
- doc/verification.rst is the test plan, and doc/models.rst the protocol models.
- runs/ holds the table of runs and a record of each run that decided something.
