# Earwig-VPF

Earwig-VPF is the dual-pipe HDR video plane fetch of a television display SoC. One AXI4 read master fetches a tiled 10-bit 4:2:0 plane, and two identical pixel pipes detile it, upsample the chroma, convert it to R'G'B', linearize it through a PQ table, apply a gain from a segmented tone curve and re-encode it to 10-bit PQ, each at one pixel per core cycle. A curve generator builds the next frame's tone curve from both pipes' luminance histograms in vertical blanking. The block is one flat hard macro on ASAP7 at 1.125 GHz with ten 128 x 64 register-file macros.

![Final layout of run full_02_second_pass](runs/full_02_second_pass.png)

## Status

The design is not signed off. The RTL is frozen at commit 62ed091. The second full pass (run full_02_second_pass, that RTL with the flow of commit cc6b492) has been routed with no router violation and streamed to GDS, and the whole `signoff run` has run on it: 23 checks pass, rtl and ir are open, and slack, clocks and electrical failed on pending rows that this pass no longer needs and on two slew misses that were not yet listed, both since put right in signoff/pending. Setup misses by 11.0 ps at SS (2 endpoints) and hold by 1.9 ps at FF (1 endpoint). Port skew, two data slews, IR drop at the register files and the RTL comparison of the colour matrices' outputs are open (signoff/pending). The timing ECO is next.

| Item | State |
|---|---|
| Specification, interface, review table, integration notes | written (doc/) |
| Reference model and PQ table generator | written, 19 self-checks pass |
| RTL, all units at full size, `SEGMENTS` = 12 | written, lint clean, frozen at commit 62ed091 |
| Testbench, 11 runs | all pass at commit c842b83, with the frame start during the last line's drain (doc/verification.rst) |
| Coverage | lines 100%, branches 99.6% at commit d0cfeb0; in CI from commit db8a2f7 |
| Mutants | 30 of 30 over all modules, 16 of 20 in control logic, 4 survivors listed in doc/verification.rst (commit d0cfeb0, and the whole sign-off run of run full_02_second_pass) |
| Murphi models (`make model`) | both pass, see doc/models.rst |
| Flow to GDS | done twice, last in run full_02_second_pass |
| Whole `signoff run` on the second pass (RTL of commit 62ed091, bench of commit 3cc0c0d) | 23 pass (DRC, LVS, gatesim, equiv, mutants, coverage and goals among them), rtl and ir open, slack, clocks and electrical failed on stale or missing pending rows (since corrected); runs/signoff.csv written; of the project's own checks the register skew fails; see runs/full_02_second_pass.rst and signoff/pending |
| Timing ECO (`make eco`) | written; on run full_02_second_pass it repaired setup (+4.25 ps before routing) and hold with 68 buffers and moved only those cells, then detailed routing stopped on a neighbour's pin (DRT-1231); the script now strips the nets beside each new cell as well and has not been rerun (runs/full_02_second_pass.rst) |
| RTL freeze | declared at commit 62ed091; later RTL changes are listed with their reasons in runs/rtl_changes.rst |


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

Each sign-off miss stands in signoff/pending with its figure. In short:

- Timing: setup -11.0 ps at SS on the write enables of pipe 0's chroma register files, hold -1.9 ps at FF on one register-file read address, and two data slews at SS on the enable of pipe 0's pixel clock gate. The ECO script `flow/scripts/eco.tcl` (`make eco`) is meant to take them.
- Clocks: port skew 60.6 ps and register skew 77.5 ps against 44.4 ps. The latest registers are pipe 1's pixel output registers at the east end of the die, whose leaves hang on a 133 um branch of the register tree (runs/full_02_second_pass.rst). A register tree built along the long axis is planned.
- IR drop is 2.8% at a register file. The drop analysis counts the kit Liberty's 6.2 mW of internal power for each register file on top of the 2 mW that the requirements give, and feeds it in at the macro's centre.
- The `rtl` check reports the colour matrices' 60 output registers through 81 product bits that synthesis removed. `equiv` and `gatesim` on both netlists pass.
- A frame start less than the window width plus 14 cycles after the last line start counts the last pixels in the next histogram and can mix two matrices in up to three pixels. The integration notes exclude it, and the frozen RTL is unchanged.
- Four mutants in control logic survive the bench (doc/verification.rst lists them and why).
- Signal routing uses M2 to M7. M1 carries the cells' own pins and rails, as on every ASAP7 block.
- `make views` writes the timing models, abstract LEF and netlist, and was run on the layout of run full_02_second_pass. The constraints that it copies source the `signoff` command's own SDC helper for the port budgets, so an integration without that tool needs the budgets written out.

## Building

The repository builds from its own checkout with the installed tools: OpenROAD-flow-scripts with the ASAP7 platform, Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and the `signoff` command, which is the project's sign-off and is required. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `bash scripts/ci.sh` | The test command: the function checks (`signoff run --only lock,design,bench,mutants,coverage`), the flow through global placement with the early sign-off run and the floorplan check, and the model's self-checks, side by side |
| `make synth`, `make floorplan`, `make place` | Flow stages, results under build/flow |
| `make model` | The two Murphi models (outside CI) |
| `make eco` | The timing ECO on the routed database, as the flow variant `eco` with its own final report and GDS |
| `make views` | The hand-off views in build/views: timing models at SS and FF (each written in a session of its own), abstract LEF, netlist, GDS, SPEF and constraints |
| `make signoff` | Every stage to GDS, then `signoff run signoff/earwig_vpf.toml` and the project's own checks |

`build/` may be a link to a folder elsewhere. Every result in runs/ was made from committed files.

## Documents

- doc/spec.rst is the specification: function, arithmetic, read schedule, frame sequencing, clocks, resets, memories and floorplan.
- doc/interface.rst gives every port and register, the collisions and the reset behaviour.
- doc/integration.rst is for the SoC integration.
- doc/design_review.rst is the review table.
- doc/verification.rst is the test plan, and doc/models.rst the protocol models.
- runs/ holds the table of runs and a record of each run that decided something.
