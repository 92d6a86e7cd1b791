Clock tree with the register files on register leaves
=====================================================

This run builds the clock tree on ``place_04_segments_12`` (commit d6413bf
for the flow, f00074a for the RTL). The twenty register-file clock pins come
off the clock net before the tree is built and are then connected to the
nearest leaf of the ungated register tree (``clk_regs``), between 8 and
30 um from the leaf buffer. The tree uses ``BUFx12_ASAP7_75t_L`` with clock
wires estimated on M5. After the tree the functional constraints are read
again, so that every port budget counts from the register nearest the mean
arrival, and setup and hold are repaired at both corners. The stage took
15.9 min (the tree 67 s, repair 11 min).

Tree
----

Figures with placement parasitics, over the 12,162 registers of ``clk``:

==============================  ====================  ====================
Figure                          SS                    FF
==============================  ====================  ====================
Mean register arrival           446.5 ps              275.5 ps
Earliest, latest register       413.9, 505.7 ps       255.3, 329.1 ps
Registers over 30 ps from mean  262                   191
Setup skew (report_clock_skew)  287.7 ps              182.7 ps
==============================  ====================  ====================

The reported skew includes the clock-gate pins, which are early by design.
The latest registers are the ungated registers at the west end of pipe 0
(``u_pipe0/u_csc``, ``u_pipe0/pix_*``), 50 to 59 ps after the mean. They
hang below ``clknet_4_4__leaf_clk_regs``, a net that runs from its buffer
at x = 106 um to leaf buffers at x = 5 um, so its far leaves see a slow
edge (62 ps for the last stage at FF). The pixel output registers of pipe 0
are 30 to 35 ps after the mean at FF.

Timing after repair
-------------------

==============================  ========================================
Figure                          Value
==============================  ========================================
Setup WNS, TNS (SS)             -44.1 ps, -0.13 ns, 10 endpoints
Worst register path (SS)        -22.0 ps, ``u_fetch1/luma_line[12]``
Hold WNS, TNS (FF)              -43.7 ps, -1.40 ns, 97 endpoints
Hold WNS, TNS (SS)              -42.5 ps, -0.35 ns
Hold buffers                    13,172
Standard cells, SLVT share      115,812, 16.7%
Utilization                     57.0%
==============================  ========================================

The worst setup endpoint is the core reset into the first stage of its
synchronizer in the fabric domain (``u_cfg_cdc/u_core_reset_sync``). That
crossing is bounded by ``set_max_delay -ignore_clock_latency``, but the
input delay of ``rst_n`` is now given against a register pin, and the
476.8 ps clock arrival of that pin at SS is counted into the data arrival.
The path itself takes 189 ps. This is a matter of the constraints, not of
the layout.

The hold misses are scan shift paths into the late registers of pipe 0,
16 of them from the scan inputs and 81 from other registers. The first repair pass stopped on them, and a second
hold pass on this database removed every miss with 556 more buffers (hold
WNS +15.0 ps at FF, the repair margin). That pass is now part of the flow
and is taken up in ``cts_02_second_hold_pass``.

The picture ``cts_01_register_tree.png`` shows the die after the tree,
west on the left: clock buffers magenta, hold buffers cyan, slice registers
green (pipe 0) and blue (pipe 1), other flops grey, logic tan.
