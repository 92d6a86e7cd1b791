Integration notes
=================

Earwig-VPF is one flat hard macro, `earwig_vpf`, on ASAP7. Its AXI4 read master and both pixel pipes run on `clk` at 1.125 GHz, and its AHB-Lite register slave on `hclk` at up to 400 MHz. It is placed between the memory fabric, which abuts its north edge, and the compositor on its south side. The function is given in the specification, and every port and register in the interface specification.

Views
-----

`make views` writes every view from the routed database into build/views. The abstract, both timing models and the pin order are also kept under views/ in the repository, and the sign-off run checks that they equal the ones just built.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - `earwig_vpf.gds`
     - Layout, merged with the ASAP7 standard cells. The ten register files are empty cells named `fakeregfile_128x64`, because the kit has a LEF and a Liberty for them but no layout. You replace them with your register-file layout.
   * - `earwig_vpf.lef`
     - Abstract: outline, every pin as placed, VDD and VSS as pins on M8 and M9, obstructions over the whole outline on M1 to M7
   * - `earwig_vpf_ss.lib`, `earwig_vpf_ff.lib`
     - Timing models of the functional mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - `earwig_vpf.v`, `earwig_vpf_physical.v`
     - Gate-level netlist, without and with the physical cells (taps, fill and decoupling) and supply connections
   * - `earwig_vpf.spef`
     - Parasitics of the routed block. The kit has one extraction set, so the same file serves both corners.
   * - `earwig_vpf_func.sdc`, `earwig_vpf_shift.sdc`
     - Constraints of the functional and scan shift modes for timing the block flat, in plain SDC with every budget as a number
   * - `earwig_vpf_pins.txt`
     - Pin order: edge, order along the edge, layer and centre of every signal pin

The headers of the Liberty files state which figures are estimates (see Estimates below).

Outline and pins
----------------

The outline is 406.35 x 81.27 um, with the long edges north and south (specification, Floorplan). The spans and straps below are those of the released database (run full_08_clean_pass), whose abstract and pin order are the same files as those of runs full_03_third_pass to full_05_clean_pass. Every signal pin is 0.024 um wide and 0.192 um deep, on the track grid, and placed in the order of `earwig_vpf_pins.txt`. North and south pins are numbered from west to east and west pins from north to south. The east edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 12 52 10 26

   * - Edge
     - Pins
     - Layer
     - Span (um)
   * - north
     - AXI4 read address (`m_axi_ar*`, `m_axi_araddr` first), then read data (`m_axi_rdata`, `m_axi_r*`)
     - M5
     - x = 135.8 to 270.6
   * - south
     - `pix0_b`, `pix0_g`, `pix0_r`, `pix0_valid`
     - M5
     - x = 2.5 to 34.0
   * - south
     - `pix1_valid`, `pix1_r`, `pix1_g`, `pix1_b`
     - M5
     - x = 372.3 to 403.8
   * - west
     - AHB-Lite (`ahb_haddr` at the top), `hclk`, `hresetn`, `irq`, `clk`, `rst_n`, frame timing, `scan_en`, `scan_mode`, `scan_in`, `scan_out` at the bottom
     - M4
     - y = 80.0 down to 1.3

Place pipe 0's compositor input under the west end of the south edge and pipe 1's under the east end. Pipe 1's pixel registers sit at the east end of the die, so a compositor placed elsewhere turns the pixel budget below into a long wire of yours.

Layers, blockages and power
---------------------------

The block routes its signals on M2 to M7, and M1 carries the cells' own pins and rails. The abstract obstructs M1 to M7 over the whole outline, so none of your wires can cross the block below M8. M8 and M9 carry the block's power grid and nothing else. Their straps are the block's VDD and VSS pins, and the abstract leaves the space between them open.

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 14 44

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - First strap (um)
   * - M8
     - east to west, full width
     - 1.6
     - 5.4
     - VSS at y = 2.98, VDD 2.0 um above it
   * - M9
     - south to north, full height
     - 1.6
     - 21.6
     - VSS at x = 5.68, VDD 2.0 um to its east

Connect your grid to the M9 straps at least, and to every strap if your top layer runs over the block. The block's static IR drop is measured with the M9 pins as an ideal supply (see Power). Any drop of your grid up to those pins adds to it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Clock
     - Frequency
     - Use
   * - `clk`
     - 1.125 GHz
     - AXI4 read master, both pipes, curve generator, frame timing, pixel outputs
   * - `hclk`
     - up to 400 MHz
     - AHB-Lite slave and `irq`

The two clocks are asynchronous, and you may run them from unrelated sources. Every crossing lies inside the block, in its configuration transfer and two-flop synchronizers, so your constraints should declare the two clocks asynchronous. Each clock enters at its west pin and reaches its registers through the block's own tree. The table gives the insertion delay of the routed block from the clock pin to the register clock pins. The mean is the one that the port budgets count from.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Clock
     - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - `clk`
     - SS
     - 338.4
     - 383.6
     - 445.1
   * - `clk`
     - FF
     - 229.4
     - 258.9
     - 297.8
   * - `hclk`
     - SS
     - 227.1
     - 253.5
     - 282.3
   * - `hclk`
     - FF
     - 145.4
     - 163.7
     - 182.4

The figures are those of `make views` on the released database (run full_08_clean_pass): the earliest with the early derate (0.95) and the latest with the late derate (1.05), over every register and register-file clock pin, and the mean as the sign-off constraints compute it for the port budgets. The latest `clk` pin at SS and at FF is a register-file clock (`u_pipe1/u_rrb_chroma/u_ram_high/u_macro/rclk` at both), so those figures are estimates (see Estimates). The earliest `clk` pin is a register of pipe 0's chroma upsampler (`u_pipe0/u_chroma_up/luma_horizontal[8]` at SS, `u_pipe0/u_chroma_up/y[5]` at FF). Both ends of the `hclk` tree are registers. The earliest is `u_cfg_cdc/held_quantile[73]` at both corners, and the latest is `u_cfg_cdc/held_config[215]` at SS and `u_regs/staging_config[283]` at FF.

Each domain has its own active-low synchronous reset, `rst_n` for `clk` and `hresetn` for `hclk`. The block has no reset synchronizer, so you must deliver each reset already synchronized to its own clock, as a registered output of your reset controller. The block then leaves reset on one edge, and an access or a frame-timing pulse in the first cycle after the reset is taken. `rst_n` fans out to about 3,500 flops across the die and has a budget of 250 ps, so drive it from a register placed at the west edge.

At power-up, assert both resets together for at least 4 `clk` and 4 `hclk` cycles. The overlap is needed because the configuration transfer clears its request only while it sees both resets, and so starts idle however its flops powered up.

Each reset can also be asserted alone:

- A core reset (`rst_n` alone) must last at least 3 `hclk` cycles. It returns the committed set to disabled and the tone curve to the identity, stops the fetch and drops the pixel outputs' valid. `m_axi_arvalid` and `m_axi_rready` are low during it. The AHB side sets `CORE_RESET` in `IRQ_STATUS`. A commit in progress when the core reset starts is either lost with the applied set or stays pending (`COMMIT_BUSY` reads 1) and is applied when the reset ends. Which of the two happens is free, and `COMMIT_COUNT` can still count a lost commit up to 4 `hclk` cycles after the reset starts. A `COMMIT` written during the reset stays pending and is applied when the reset ends (see Software).
- A fabric reset (`hresetn` alone) returns the AHB registers and the interrupt state to their reset values. The core keeps its committed set and goes on displaying. A commit in flight is applied whole or not at all, and `COMMIT_COUNT` shows which.

Port timing
-----------

Every port except the clocks is synchronous to one clock, and every output is driven from a register. The budgets are those of the specification, and each counts from the clock edge as it arrives at the block's registers, at the mean insertion delay above. The SDC of each mode names that arrival by a reference register near the mean (`-reference_pin`). For an input, the budget is the latest arrival at the pin after that edge. For an output, it is the time before the next such edge that your capturing register needs. If your registers at the other end are clocked at the block's mean insertion delay, the budget is the delay that your side may spend. Every minimum delay is 0, so your inputs to the block may change at that edge and the block's outputs never change before it.

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 12 36

   * - Ports
     - Direction
     - Clock
     - Budget
     - Note
   * - `m_axi_*`
     - in, out
     - clk
     - 360 ps
     - the fabric abuts the north edge
   * - `pix0_*`, `pix1_*`
     - out
     - clk
     - 400 ps
     - compositor
   * - `ft_frame_start`, `ft_line_start`
     - in
     - clk
     - 400 ps
     - display timing generator
   * - `rst_n`
     - in
     - clk
     - 250 ps
     - from a register at the west edge
   * - `ahb_*`, `irq`, `hresetn`
     - in, out
     - hclk
     - 1.25 ns
     - AHB-Lite fabric
   * - `scan_in[14:0]`, `scan_out[14:0]`
     - in, out
     - clk
     - 40% of the period
     - 355.5 ps in the functional mode, 4 ns in shift
   * - `scan_in[15]`, `scan_out[15]`
     - in, out
     - hclk
     - 40% of the period
     - 1 ns in the functional mode, 4 ns in shift

Inputs are timed with the drive of a BUFx4 (RVT) and outputs with a load of 4 fF. A stronger load or a weaker drive is yours to time.

Timing models
-------------

The Liberty models describe the functional mode with `scan_en` and `scan_mode` held at 0, so these two ports have no arcs in them. Each was written with its own corner alone loaded and without a drive on the inputs, so every arc starts at the block's pin and the delay of your clock driver is timed in the parent alone.

Use them as follows:

- Time the parent with propagated clocks. The clock-to-output arcs start at the block's clock pins and include its insertion delay.
- Derate the block instance as the block derates its own cells and nets (1.05 late, 0.95 early). The clock-to-output arcs are the block's arrivals divided by those derates, so the SS model then gives the block's latest clock-to-output and the FF model its earliest.
- Apply no check derate to the block. Its setup and hold values are the block's own, with its derates and without clock uncertainty.
- Use the SS model for setup and the FF model for hold.

The core reset also reaches the `hclk` synchronizer that reports `CORE_IN_RESET`. The block bounds that path by one `hclk` period inside itself, so the models carry no `rst_n` arc to `hclk`.

The main arcs of each model were timed in a parent that holds the block alone, with the block's clocks, derates and 4 fF loads, and set beside the block's own timing of the same paths at that corner. The table gives the worst value of each group of ports, the model as saved and the model as the timer wrote it. Clock-to-output counts from the clock edge at the clock pin, and setup and hold are the earliest and latest change at the pin against that edge.

.. list-table:: Worst value of each group in ps, on the released database (run full_08_clean_pass)
   :header-rows: 1
   :widths: 14 8 10 12 12 12 12 20

   * - Ports
     - Clock
     - Arc
     - Block, SS
     - SS model
     - Block, FF
     - FF model
     - Note
   * - `pix0_*`
     - clk
     - clock to output, latest / earliest
     - 663.1 / 447.5
     - 663.1 / 461.1
     - 403.0 / 288.4
     - 393.8 / 288.4
     - compositor
   * - `pix1_*`
     - clk
     - clock to output, latest / earliest
     - 670.8 / 454.9
     - 670.8 / 468.6
     - 404.0 / 293.4
     - 394.4 / 293.4
     - compositor
   * - `m_axi_ar*`
     - clk
     - clock to output, latest / earliest
     - 569.9 / 465.9
     - 569.9 / 484.7
     - 360.8 / 302.0
     - 348.8 / 302.0
     - `m_axi_arready`: setup 1.6 / -48.2, hold 294.1 / 216.5 in both
   * - `m_axi_r*`
     - clk
     - setup / hold
     - -107.0 / 293.8
     - -107.0 / 293.8
     - -111.7 / 222.3
     - -111.7 / 222.3
     - `m_axi_rready` clock to output 550.2 / 472.9 at SS
   * - `ft_*`
     - clk
     - setup / hold
     - -206.5 / 297.4
     - -206.5 / 297.4
     - -159.8 / 221.8
     - -159.8 / 221.8
     - display timing generator
   * - `ahb_*`
     - hclk
     - setup / hold
     - 478.7 / 211.6
     - 478.7 / 211.6
     - 261.3 / 141.0
     - 261.3 / 141.0
     - `ahb_hrdata` clock to output 497.7 / 380.0 at SS and 300.5 / 226.9 at FF
   * - clock insertion
     - clk
     - earliest / latest
     - 338.4 / 445.1
     - 338.4 / 445.1
     - 229.4 / 297.8
     - 229.4 / 297.8
     - the latest at SS and FF is a register-file clock pin

Setup and hold are the latest change before and the earliest hold after the clock edge at the clock pin, so a negative setup means that the input may arrive after that edge. Every arc that the SS model is for (latest clock to output, setup and hold) equals the block's own within 0.01 ps at SS, and every arc that the FF model is for (earliest clock to output, setup and hold) within 0.01 ps at FF. The differences are the other arc of each clock-to-output table, as the next paragraph says: at SS the model's earliest clock to output is up to 28.8 ps later than the block's (`scan_out[1]`; 21.2 ps on `m_axi_rready`, 21.1 ps on `m_axi_arvalid`, 20.1 ps on `scan_out[15]`, 17.3 ps on `ahb_hrdata[1]` and `pix0_valid`), and at FF its latest is up to 17.6 ps earlier (`scan_out[1]`; 13.2 ps on `m_axi_arvalid`, 13.1 ps on `m_axi_rready`). As the timer wrote them, before the corrections below, the SS model's setup and hold were up to 45.9 ps and 28.6 ps off the block's (`ahb_haddr[2]`, `m_axi_rdata[103]`).

The model as the timer writes it differs from the block for three reasons, and each is corrected before the model is saved:

- The timer keeps the 4 fF port load that was set before the parasitics were read, and the writer's load sweep adds to it, so every clock-to-output table read 4 fF high (10 ps at SS on `irq` of the placed database of run full_03_third_pass). The models are therefore written with no load at the outputs.
- The writer leaves out the derates, so its setup and hold values lack the on-chip variation of the block's clock tree and input paths. The models carry the block's own values instead.
- The clock-to-output tables leave out the delay that your load adds on the wire between a port buffer and its pin. Each table is shifted so that the model gives the block's own arrival at 4 fF. At another load the model misses the wire resistance times the difference in load, so time a heavier load with the netlist and SPEF.

A table holds one value for the latest and the earliest arrival. With the SS model a parent's earliest clock-to-output therefore comes out later than the block's own, and with the FF model its latest comes out earlier (by the amounts above on the released database), so use each model for its own check only.

Fabric
------

- Every read is a 2-beat INCR burst of 16 bytes at a 32-byte aligned address, with ARID 0 to 3 (pipe 0 luma and chroma, pipe 1 luma and chroma). Beats of different IDs may interleave in any order, and beats of one ID must return in request order.
- The master keeps up to 64 bursts outstanding per ID, 256 in all. Your fabric must accept that many without blocking other masters.
- At full rate both pipes fetch 0.69 beats a cycle averaged over a 3840-pixel line. With a read latency of 400 core cycles (356 ns), about 150 bursts are outstanding, 50 of them on each chroma ID.
- A pipe's chroma buffer covers 512 cycles of read latency at full rate and its luma buffer 1,024, less the words in use and the up to 6 cycles from a freed slot to the next request on AR (specification, Fetch). Beats that come later than that underrun their pixels, which then leave with valid low and set `UNDERRUN0` or `UNDERRUN1`.
- `m_axi_rready` is high in every cycle outside a core reset, so the fabric never has to hold a beat for this master.
- After a core reset the master discards beats until it has seen none for 2,048 core cycles (1.82 us). Your fabric must return every beat of a burst accepted before the reset within 2,047 cycles of the first edge at which `rst_n` is sampled high, or a stale beat can be taken for a new one.
- An RRESP error or a misplaced RLAST sets `FABRIC_ERROR`. The beat's data is still used.

Frame timing
------------

`ft_frame_start` is a one-cycle pulse before the first active line of a frame, and `ft_line_start` a one-cycle pulse for each active line. For a line start sampled at edge n, pixel p of the window leaves at edge n + 30 + p. The block needs the following from the display timing generator, for SEGMENTS tone-curve segments (12 in this build) and a window of Ww pixels. Ww is the widest window of the enabled pipes. At a change of set, it is the wider of the windows of the two lines concerned.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - Requirement
   * - Horizontal blanking
     - Line starts at least Ww + 8 cycles apart, so at least 8 cycles of blanking
   * - Vertical blanking
     - The next `ft_frame_start` at least Ww + 30 + 300 + 120 x SEGMENTS cycles after the last `ft_line_start` of a frame (Ww + 1,770 at 12 segments). A shorter blanking leaves the old tone curve in place and sets `CURVE_LATE`.
   * - Frame start
     - At least one cycle before the first `ft_line_start` of the frame, because a line start sampled together with a frame start is ignored

A frame start while the last line still leaves the pipes (less than Ww + 30 cycles after its line start) breaks the vertical blanking rule. The remaining pixels leave valid with the finished frame's matrix and curve, but they count in no histogram, and `CURVE_LATE` is set.

A frame start while the displayed frame is incomplete flushes both pipes and starts the new frame at once. Its first lines may underrun.

Software
--------

Program the staging registers, then write `COMMIT`. The set takes effect with the first frame whose fetch starts after the commit has reached the core, so a commit made during a frame is used from the next frame or the one after. `COMMIT_COUNT` rises by one for each commit that the core applied. A core reset loses the applied set, so commit again after it unless a `STATUS` read after `CORE_IN_RESET` has fallen shows `COMMIT_BUSY` at 1. For a 7680-pixel plane, give the pipes adjacent windows of 3840 pixels. The fetch reads one extra chroma tile column at each inner edge, so no seam shows.

Scan
----

Every flop is a scan flop on one of 16 chains. Chains 0 to 14 are clocked by `clk` and chain 15 by `hclk`, so no chain crosses a domain.

.. list-table::
   :header-rows: 1
   :widths: 20 16 20 44

   * - Chains
     - Clock
     - Length (flops)
     - Output
   * - 0 to 3, 5 to 8, 10 to 13
     - clk
     - 856 each
     - as shifted in
   * - 4, 9, 14
     - clk
     - 857 each
     - inverted
   * - 15
     - hclk
     - 1,480
     - as shifted in

The lengths are those of the released database (run full_08_clean_pass), traced from each `scan_in` to its `scan_out` by the scan shift check, with no inverter on any link.

The ASAP7 scan flop has only an inverting output, so the data is inverted at every stage. A chain delivers its input bits inverted when its flops and the inverters on its links add up to an odd number.

For shifting, hold `scan_en` and `scan_mode` high and run both clocks at up to 100 MHz. `scan_en` is also the test enable of every clock gate. `scan_mode` keeps the ten register files from being read or written, so shifting never disturbs them. The shift SDC times both clocks at 10 ns with the scan ports at 4 ns. Both enables are held constant by case analysis in each mode, so change them only between shift and capture. The flow gives them one shift period (10 ns) to settle at every flop, and repairs their hold. The functional mode holds both at 0.

Power
-----

In the bench's sustained workload (both pipes at full rate) the block takes 101.1 mW, 82.0 mW of it in the ten register files (sign-off power check of run full_08_clean_pass, on the released database: 62.0 mW from the register files' Liberty and 2 mW for each macro from the requirements). Static IR drop is 1.44% on VDD and 1.35% on VSS, against a limit of 2% per rail (run full_08_clean_pass), both at the clock buffer of a register file (`clkbuf_regfile_6`). The drop analysis counts each register file at its Liberty's power plus the 2 mW that the requirements give for a macro, 8.2 mW in all, and feeds it in along the macro's centre line.

Your grid's drop down to the M9 straps adds to the block's own, so the SoC's limit must be shared out between the two levels.

Estimates
---------

The register files' Liberty is typical only, so every figure that rests on it is an estimate:

- the register files' power, and with it the block's power and the IR drop above,
- every timing path into or out of a register file, which the block times with a 10% derate on the macro (no port arc passes through one, as each model's header states),
- the register files' pin capacitance, which loads their clock and data nets.

Open items
----------

The block is not signed off (README, Release 1.2). The released database is the timing ECO's final database of run full_08_clean_pass, made by one `make signoff` from a clean checkout of commit f47b2be (RTL of commit bdf362d). Its sign-off run with this database's timing models under views/ ends `SIGNOFF PASS` (29 checks pass and five do not apply), but one of the project's own checks fails. The items below touch you:

- The register clock skew inside the block is 40.6 ps at SS and 27.2 ps at FF on the final database, within 44.4 ps. At the tree stage, on placement parasitics, it is 47.1 ps at SS against 44.4 ps, so the project's own physical check fails there. Every other own check passes.
- The port registers that the budgets count from lie within 17.7 ps of the mean at every corner.
- Four mutants in control logic survive the bench. None changes what the ports show under legal inputs, and each is listed with its reason (Verification, Mutants).
- The register files' views are typical only, so every figure that rests on them is an estimate (see Estimates).
- The register files have no layout in the kit, so the GDS holds empty cells for them.
- The models cover the functional mode only. Scan shift is timed at the block level by the shift SDC, and no model of it is delivered.
- The flow's GDS writer draws each pin's metal only under the router's wire. The flow draws the whole pin shape after it (scripts/gds_pin_metal.py), and the released GDS has it.
