# Earwig-VPF

Earwig-VPF is the dual-pipe HDR video plane fetch of a television display SoC. One AXI4 read master fetches a tiled 10-bit 4:2:0 plane, and two identical pixel pipes detile it, upsample the chroma, convert it to R'G'B', linearize it through a PQ table, apply a gain from a segmented tone curve and re-encode it to 10-bit PQ, each at one pixel per core cycle. A curve generator builds the next frame's tone curve from both pipes' luminance histograms in vertical blanking. The block is one flat hard macro on ASAP7 at 1.125 GHz with ten 128 x 64 register-file macros.

![Clock-tree stage of run cts_01_register_tree](runs/cts_01_register_tree.png)

## Status

The design is not signed off. The RTL of every unit, the testbench, the constraints and the flow have landed. The first full pass (run full_01_first_pass, RTL of commit c499a2a) has reached global routing with no overflow; detailed routing, GDS and the full `signoff run` are open, so no result below comes from a routed database.

| Item | State |
|---|---|
| Specification, interface, review table, integration notes | written (doc/) |
| Reference model and PQ table generator | written, 19 self-checks pass |
| RTL, all units at full size, `SEGMENTS` = 12 | written, lint clean |
| Testbench, 11 runs | all pass at commit a8275de (doc/verification.rst) |
| Coverage | lines 100%, branches 99.6% at commit a8275de; in CI from commit db8a2f7 |
| Mutants | 30 of 30 over all modules, 16 of 20 in control logic, 4 survivors listed in doc/verification.rst (commit a8275de) |
| Murphi models (`make model`) | both pass, see doc/models.rst |
| Crossings | 7 of 7 items pass on a placed database (five entries in signoff/earwig_vpf.toml) |
| Placement, clock tree, global route | reached in run full_01_first_pass |
| Detailed route, GDS, `make signoff` | open |
| RTL freeze | not declared |


## Targets and results

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.125 GHz (888.8 ps) | after the tree +0.24 ps (placement parasitics); at global route -31.5 ps, TNS -1.23 ns | runs/full_01_first_pass.rst |
| Hold at FF | met | after the tree +13.5 ps; at global route -17.0 ps (scan shift paths) | runs/full_01_first_pass.rst |
| Fabric clock | 400 MHz | met at global route | runs/full_01_first_pass.rst |
| Pixels per cycle per pipe | 1.0 sustained | 1.0 | bench `test=workload`, commit a8275de |
| Latency from earliest RRB read | at most 34 cycles | 27 cycles | every bench run, commit a8275de |
| Cells | about 52,000 (estimate) | 102,870 after synthesis, 116,195 after the tree, with 12 segments | runs/full_01_first_pass.rst |
| Outline | 5:1, 53% starting utilization | 406.35 x 81.27 um (5.0:1), 53.2% starting | runs/full_01_first_pass.rst |
| SLVT share | at most 35% | 15.25% after the tree | runs/full_01_first_pass.rst |
| Slice flops within 1.5 um of their sites | at least 98% after CTS and repair | 100% after the tree, final database not yet built | runs/full_01_first_pass.rst |
| Setup and hold uncertainty | 27 ps, 8 ps | in the SDC of both modes | constraints/ |
| Register clock skew (own check, 5% of the period) | at most 44.4 ps | 110.2 ps at SS after the tree | runs/full_01_first_pass.rst |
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

- Detailed routing, fill, GDS, views and the full `signoff run` in both modes (run full_01_first_pass has reached global routing).
- Register clock skew is 110.2 ps at SS after the tree against the project's bound of 44.4 ps. Part comes from the register files' clock pins, which load the register leaves they hang on, and part from pipe 0's gated pixel subtree (runs cts_03_branch_buffers and full_01_first_pass).
- Four mutants in control logic survive the bench (doc/verification.rst lists them and why).
- The pipe's flush mask on the histogram input and the histogram's own frame-start mask cover each other, so a mutant of either survives (doc/verification.rst).
- The specification does not yet say what happens when a frame start comes while the last line of a complete frame is still leaving the pipes, which breaks the minimum vertical blanking.
- The CI time was 28 minutes in run ci_01_time_split, over the 20-minute aim. CI now places without the timing-driven and routability-driven passes, and its flow took 19 min 19 s on 4 threads (run ci_02_placement_mode); the whole CI has not yet been timed with it.
- Signal routing uses M2 to M7. M1 carries the cells' own pins and rails, as on every ASAP7 block.

## Building

The repository builds from its own checkout with the installed tools: OpenROAD-flow-scripts with the ASAP7 platform, Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and the `signoff` command, which is the project's sign-off and is required. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `bash scripts/ci.sh` | The test command: the function checks (`signoff run --only lock,design,bench,mutants,coverage`), the flow through global placement with the early sign-off run and the floorplan check, and the model's self-checks, side by side |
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
