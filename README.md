# Earwig-VPF

Earwig-VPF is the dual-pipe HDR video plane fetch of a television display SoC. One AXI4 read master fetches a tiled 10-bit 4:2:0 plane, and two identical pixel pipes detile it, upsample the chroma, convert it to R'G'B', linearize it through a PQ table, apply a gain from a segmented tone curve and re-encode it to 10-bit PQ, each at one pixel per core cycle. A curve generator builds the next frame's tone curve from both pipes' luminance histograms in vertical blanking. The block is one flat hard macro on ASAP7 at 1.125 GHz with ten 128 x 64 register-file macros.

![Clock-tree stage of run cts_01_register_tree](runs/cts_01_register_tree.png)

## Status

The design is not signed off. The RTL of every unit, the testbench, the constraints and the flow through detailed placement have landed and run. Clock tree, routing, GDS and the full `signoff run` are open, so no result below comes from a routed database.

| Item | State |
|---|---|
| Specification, interface, review table, integration notes | written (doc/) |
| Reference model and PQ table generator | written, self-checks pass |
| RTL, all units at full size, `SEGMENTS` = 12 | written, lint clean |
| Testbench, 11 runs | all pass (`signoff run --only lock,design,bench,mutants` at commit 1b079b8) |
| Mutants | 30 of 30 over all modules, 16 of 20 in control logic, 4 survivors listed in doc/verification.rst (same run) |
| Murphi models (`make model`) | both pass, see doc/models.rst |
| Flow through placement | placed WNS -3.15 ps at SS (run place_05_timing_fixes); clock tree and global route reached once on older RTL (runs cts_02, grt_01) |
| Clock tree, routing, GDS, `make signoff` | open |
| RTL freeze | not declared |


## Targets and results

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.125 GHz (888.8 ps) | placed WNS -3.15 ps, TNS -0.003 ns, ideal clocks | runs/place_05_timing_fixes.rst |
| Fabric clock | 400 MHz | met at placement | runs/place_05_timing_fixes.rst |
| Pixels per cycle per pipe | 1.0 sustained | 1.0 | bench `test=workload`, commit 1b079b8 |
| Latency from earliest RRB read | at most 34 cycles | 27 cycles | every bench run, commit 1b079b8 |
| Cells | about 52,000 (estimate) | 103,019 after synthesis (CI flow at commit 1b079b8), 99,659 placed, with 12 segments | runs/place_05_timing_fixes.rst |
| Outline | 5:1, 53% starting utilization | 406.35 x 81.27 um (5.0:1), 53.0% starting | runs/place_05_timing_fixes.rst |
| SLVT share | at most 35% | 17.7% | runs/place_05_timing_fixes.rst |
| Slice flops within 1.5 um of their sites | at least 98% after CTS and repair | 100% at placement, not yet measured after CTS | runs/place_05_timing_fixes.rst |
| Setup and hold uncertainty | 27 ps, 8 ps | in the SDC of both modes | constraints/ |
| Static IR drop | at most 2% per rail | not measured (no routed database) | |
| Signal routing | M1 to M7, M8 and M9 for power | routing layers M2 to M7, grid to M9 | flow/config.mk |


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

- Clock tree, routing, GDS, views and the full `signoff run` in both modes. The tree and global route were reached once on the RTL before the timing fixes (runs cts_02_second_hold_pass and grt_01_global_route): no overflow, but -67.5 ps at SS, and register clock skew of 90.7 ps against the project's bound of 44.4 ps.
- Coverage is not yet in CI, and RTL freeze is not declared.
- Four mutants in control logic survive the bench (doc/verification.rst lists them and why).
- A known defect, found by a directed bench check and not yet fixed: when a frame start flushes a frame while a line is still being read, the last pixel read before the flush leaves with valid high and the previous pixel's colour, because the pipe's pixel clock gate closes one cycle early (rtl/vpf_pipe.sv). The bench runs flush only after a line's last read until it is fixed.
- Pixels of a flushed line that reach the histogram after the frame start are counted in the new frame (about 11 per pipe when the flush comes mid-line). The specification does not yet say whether they should be dropped.
- The CI time is over the 20-minute aim: 28 minutes in run ci_01_time_split, of which timing-driven global placement takes 13.
- Signal routing uses M2 to M7. M1 carries the cells' own pins and rails, as on every ASAP7 block.

## Building

The repository builds from its own checkout with the installed tools: OpenROAD-flow-scripts with the ASAP7 platform, Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and the `signoff` command, which is the project's sign-off and is required. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `bash scripts/ci.sh` | The test command: the function checks (`signoff run --only lock,design,bench,mutants`), the flow through global placement with the early sign-off run and the floorplan check, and the model's self-checks, side by side |
| `make synth`, `make floorplan`, `make place` | Flow stages, results under build/flow |
| `make model` | The two Murphi models (outside CI) |
| `make signoff` | Every stage to GDS, then `signoff run signoff/earwig_vpf.toml` and the project's own checks |

`build/` may be a link to a folder elsewhere. Every result in runs/ was made from committed files.

## Documents

- doc/spec.rst is the specification: function, arithmetic, read schedule, frame sequencing, clocks, resets, memories and floorplan.
- doc/interface.rst gives every port and register, the collisions and the reset behaviour.
- doc/integration.rst is for the SoC integration.
- doc/design_review.rst is the review table.
- doc/verification.rst is the test plan, and doc/models.rst the protocol models.
- runs/ holds the table of runs and a record of each run that decided something.
