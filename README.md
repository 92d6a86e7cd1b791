# Earwig-VPF

Earwig-VPF is the dual-pipe HDR video plane fetch of a television display SoC. One AXI4 read master fetches a tiled 10-bit 4:2:0 plane, and two identical pixel pipes detile it, upsample the chroma, convert it to R'G'B', linearize it through a PQ table, apply a gain from a segmented tone curve and re-encode it to 10-bit PQ, each at one pixel per core cycle. A curve generator builds the next frame's tone curve from both pipes' luminance histograms in vertical blanking. The block is one flat hard macro on ASAP7 at 1.125 GHz with ten 128 x 64 register-file macros.

![Final layout of run full_01_first_pass](runs/full_01_first_pass.png)

## Status

The design is not signed off. The RTL is frozen at commit 62ed091. The first full pass (run full_01_first_pass, RTL of commit c499a2a) has been routed with no router violation and streamed to GDS, and the whole `signoff run` has run on it: 23 checks pass, rtl, ir, slack, clocks and electrical are open, and record failed only on its own pending row, since removed. Setup misses by 22.7 ps at SS, hold by 17.8 ps at FF, and port skew, one clock net's slew, the scan-out port buffers, IR drop at the register files and the RTL comparison of two arrays are open (signoff/pending). The timing ECO is next.

| Item | State |
|---|---|
| Specification, interface, review table, integration notes | written (doc/) |
| Reference model and PQ table generator | written, 19 self-checks pass |
| RTL, all units at full size, `SEGMENTS` = 12 | written, lint clean, frozen at commit 62ed091 |
| Testbench, 11 runs | all pass at commit 62ed091 (doc/verification.rst) |
| Coverage | lines 100%, branches 99.6% at commit 62ed091; in CI from commit db8a2f7 |
| Mutants | 30 of 30 over all modules, 16 of 20 in control logic, 4 survivors listed in doc/verification.rst (commit a8275de) |
| Murphi models (`make model`) | both pass, see doc/models.rst |
| Flow to GDS | done once, run full_01_first_pass |
| Whole `signoff run` on that layout (RTL and bench of commit 62ed091) | 23 pass (DRC, LVS, gatesim, equiv, mutants, coverage and goals among them), 5 open (slack, clocks, electrical, ir, rtl); runs/signoff.csv written; of the project's own checks the register skew fails; see runs/full_01_first_pass.rst and signoff/pending |
| Timing ECO (`make eco`) | written; one trial repaired hold with 17 buffers and setup with 7 resizes, and was stopped in the incremental detailed route (runs/full_01_first_pass.rst) |
| RTL freeze | declared at commit 62ed091; later RTL changes are listed with their reasons in runs/rtl_changes.rst |


## Targets and results

Figures from run full_01_first_pass (commit c499a2a for the RTL, 0639b9b for the flow) unless stated.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.125 GHz (888.8 ps) | setup WNS -22.7 ps, TNS -0.083 ns, 7 endpoints (func, SS) | sign-off `slack` |
| Hold, every corner and mode | met | -17.8 ps at FF, -1.6 ps at TT, +9.4 ps at SS | sign-off `slack` |
| Fabric clock | 400 MHz | met | sign-off `slack` |
| Pixels per cycle per pipe | 1.0 sustained | 1.0 | bench `test=workload`, commit a8275de |
| Latency from earliest RRB read | at most 34 cycles | 27 cycles | every bench run, commit a8275de |
| Cells | about 52,000 (estimate) | 102,871 after synthesis, 116,195 placed, with 12 segments | sign-off `size`, `placement` |
| Outline | 5:1, 53% starting utilization | 406.35 x 81.27 um (5.0:1), 53.2% starting, 57.2% final | runs/full_01_first_pass.rst |
| SLVT share | at most 35% | 15.25% | scripts/check_physical.tcl |
| Slice flops within 1.5 um of their sites | at least 98% after CTS and repair | 100% after the tree and on the final database | scripts/check_physical.tcl |
| Setup and hold uncertainty | 27 ps, 8 ps | in the SDC of both modes | constraints/ |
| Port register skew | within 5% of the period (44.4 ps) | 62.1 ps at SS | sign-off `clocks` |
| Register clock skew (own check) | at most 44.4 ps | 104.2 ps at SS | scripts/check_physical.tcl |
| Static IR drop | at most 2% per rail | 2.97% VSS, 2.91% VDD, at a register file | sign-off `ir` |
| Power | | 102.4 mW in the workload, 82.0 mW of it in the register files | sign-off `power` |
| Router violations, DRC, LVS | none | 0 router violations; DRC passes on 74 of 369 windows (39,320 markers in 19 rules that stock blocks break, not judged); LVS passes | sign-off `routing`, `drc`, `lvs` |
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

Each sign-off miss stands in signoff/pending with its figure. In short:

- Timing: setup -22.7 ps at SS (7 endpoints) and hold -17.8 ps at FF (145 scan-in endpoints). The ECO script `flow/scripts/eco.tcl` (`make eco`) repaired both before rerouting in one trial, which was stopped in the incremental detailed route.
- Clocks: port skew 62.1 ps (pipe 0's pixel output registers late), one clock net at 142.75 ps of slew at TT, and register skew 104.2 ps against the project's 44.4 ps. Part comes from the register files' clock pins, which load the register leaves they hang on, and part from pipe 0's gated pixel subtree (runs cts_03_branch_buffers and full_01_first_pass).
- The 15 `scan_out` ports of chains 0 to 14 have no port buffer.
- IR drop is 2.9% at a register file. The power counts the kit Liberty's 6.06 mW of internal power for each register file on top of the 2 mW that the requirements give.
- The `rtl` check pairs the curve generator's level arrays by name and finds 146 registers that differ, because synthesis names the arrays in 40-bit words. `equiv` and `gatesim` on both netlists pass.
- Four mutants in control logic survive the bench (doc/verification.rst lists them and why). The pipe's flush mask on the histogram input and the histogram's own frame-start mask cover each other, so a mutant of either survives.
- The specification does not yet say what happens when a frame start comes while the last line of a complete frame is still leaving the pipes, which breaks the minimum vertical blanking.
- The CI time was 28 minutes in run ci_01_time_split, over the 20-minute aim. CI now places without the timing-driven and routability-driven passes, and its flow took 19 min 19 s on 4 threads (run ci_02_placement_mode); the whole CI has not yet been timed with it.
- Signal routing uses M2 to M7. M1 carries the cells' own pins and rails, as on every ASAP7 block.
- The layout of run full_01_first_pass was made from commit c499a2a, one gate before the frozen RTL (runs/rtl_changes.rst).

## Building

The repository builds from its own checkout with the installed tools: OpenROAD-flow-scripts with the ASAP7 platform, Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and the `signoff` command, which is the project's sign-off and is required. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `bash scripts/ci.sh` | The test command: the function checks (`signoff run --only lock,design,bench,mutants,coverage`), the flow through global placement with the early sign-off run and the floorplan check, and the model's self-checks, side by side |
| `make synth`, `make floorplan`, `make place` | Flow stages, results under build/flow |
| `make model` | The two Murphi models (outside CI) |
| `make eco` | The timing ECO on the routed database, as the flow variant `eco` with its own final report and GDS |
| `make signoff` | Every stage to GDS, then `signoff run signoff/earwig_vpf.toml` and the project's own checks |

`build/` may be a link to a folder elsewhere. Every result in runs/ was made from committed files.

## Documents

- doc/spec.rst is the specification: function, arithmetic, read schedule, frame sequencing, clocks, resets, memories and floorplan.
- doc/interface.rst gives every port and register, the collisions and the reset behaviour.
- doc/integration.rst is for the SoC integration.
- doc/design_review.rst is the review table.
- doc/verification.rst is the test plan, and doc/models.rst the protocol models.
- runs/ holds the table of runs and a record of each run that decided something.
