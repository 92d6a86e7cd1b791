Integration notes
=================

Earwig-VPF is delivered as a hard macro with its LEF, Liberty models at the slow and fast corners, a gate-level netlist, SPEF and an SDC per mode. This page lists what the SoC must provide around it.

Placement
---------

The macro sits between the memory fabric, which abuts its north edge, and the compositor on its south side. The AXI pins are on the north edge over the middle third. Pipe 0's pixel pins are at the west end of the south edge and pipe 1's at the east end, so each pipe's compositor input should be placed under its end. Clocks, resets, AHB-Lite, frame timing and scan are on the west edge. There are no pins on the east edge. Power enters on the M8 and M9 straps that run over the whole macro.

Clocks and resets
-----------------

You must provide `clk` at 1.125 GHz and `hclk` at up to 400 MHz. They may be asynchronous. Both resets must arrive already synchronized to their own clocks, because the block adds no reset synchronizer (an access in the first cycle after a reset is taken). At power-up, hold both resets asserted together for at least 4 cycles of each clock, so that the configuration transfer starts idle. `rst_n` must arrive within 250 ps of the `clk` edge, from a register of the reset controller placed at the west edge, because it fans out to about 3,500 flops across the whole macro. `hresetn` has the AHB-Lite budget of 1.25 ns.

Fabric
------

- Every read is a 2-beat INCR burst of 16 bytes with ARID 0 to 3. Beats of different IDs may interleave in any order, and beats of one ID must return in request order.
- The fabric must accept up to 64 outstanding bursts per ID (256 in all) without blocking other masters. At 400 core cycles of latency, both pipes at full rate keep about 150 bursts outstanding, 50 of them on each chroma ID.
- `m_axi_rready` is high in every cycle outside reset, so the fabric never has to hold a beat for this master.
- After `rst_n` alone the master discards beats until it has seen none for 2,048 core cycles (1.82 us). The fabric must return every beat of a burst that was accepted before the reset within fewer than 2,048 cycles counted from the edge at which `rst_n` rises, or a stale beat can be taken for a new one.
- An RRESP error or a misplaced RLAST sets `FABRIC_ERROR`. The beat's data is still used, so the picture shows whatever the fabric returned.

Frame timing
------------

`ft_frame_start` is a one-cycle pulse before the first active line of a frame, and `ft_line_start` a one-cycle pulse for each active line. Pixel p of a line leaves 30 cycles after its `ft_line_start` plus p. Line starts must be at least the window width plus 8 cycles apart. Vertical blanking (from the last line's pixels to the next `ft_frame_start`) must be at least 300 + 120 * SEGMENTS + 30 cycles, 1,770 cycles at 12 segments, or the new tone curve is late and the old one stays. A frame start less than the window width plus 14 cycles after the last `ft_line_start` must never be sent, because the last line's pixels would then count in the next frame's histogram and some could leave with a mix of two matrices (specification, Frame sequencing).

Software
--------

Program the staging registers, then write `COMMIT`. The set takes effect with the first frame whose fetch starts after the commit has reached the core, so a commit made during a frame is used from the next frame or the one after. `COMMIT_COUNT` rises by one for each commit the core applied. After a core reset (`CORE_RESET` in `IRQ_STATUS`) you must commit again. For a 7680-pixel plane, give the pipes adjacent windows of 3840 pixels. The fetch reads one extra chroma tile column at each inner edge, so there is no seam.

Test
----

The block has 16 scan chains. Chains 0 to 14 are clocked by `clk` and chain 15 by `hclk`. The ASAP7 scan flop has only an inverting output, so the data is inverted at every stage of a chain. Hold `scan_mode` high during scan test: it keeps the ten macros from being read or written by shifted data.
