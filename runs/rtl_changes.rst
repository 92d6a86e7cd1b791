RTL changes after the trial netlist
===================================

Each change names the report, review or failing test that called for it.

=========  ==================================================================
Commit     Change and reason
=========  ==================================================================
c499a2a    The pipes drop every pixel still in flight at a flush (read,
           unpack, stage and output valid bits clear). A directed bench check
           showed that a frame start during a line's reads let the last pixel
           read leave valid with the previous colour, because the pixel clock
           gate closed before it was unpacked. Pixels in flight also counted
           in the new frame's histogram.
62ed091    The pipe's flush mask on the histogram input is removed. The
           histogram masks its entry register at the frame start that comes
           with every flush of a displayed frame, and a local run without the
           pipe's mask passed test=histogram and test=underrun, so the gate
           served nothing (doc/verification.rst, flush checks).
d1b9e76    The colour matrix registers only the product bits that carry
           information: bits 28 to 3 of the sum word and 29 to 3 of the carry
           word. The rtl check of run full_02_second_pass reported the 60
           output registers of both matrices through product bits that
           synthesis had removed (see below). The arithmetic is unchanged.
5c9c258    A pipe counts a pixel in its histogram only if the pixel's line
           started after the last frame start. A frame start under the last
           line cleared the histogram's record while the pipe still fed it
           that line, which then counted in the next frame. test=late_curve
           with the frame start at D = 45 and D = 30 after the last line
           start failed on commit 62ed091 and now passes.
75538cc    The count stages added by 5c9c258 clear at a frame start alone.
           Every flush of a displayed frame comes with a frame start, so a
           clear at the flush served nothing.
990c2fb    The colour matrix's two register loops are written as generate
           blocks, one always_ff for each of the three products. Icarus
           Verilog 13, which the reset check compiles with, rejects the
           part-selects of a packed array element indexed by a loop variable
           inside always_ff, so the reset check could not run on the
           revision above. The registers and their next states are the same:
           run full_05_clean_pass's `rtl` and `equiv` pass on it, and its
           bench, reset check and gate simulation pass.
=========  ==================================================================

The RTL was frozen at commit 62ed091 and revised once after run
full_02_second_pass, by commits d1b9e76 to 75538cc, and once in form after
run full_04_release, by commit 990c2fb. The layout of run
full_01_first_pass was made from commit c499a2a and differs from the frozen RTL
by that one gate.

Colour matrix product bits
--------------------------

The rtl check of run full_02_second_pass (final database against the RTL of
commit 62ed091) failed on the registers item::

    60 of 14117 registers' next states differ from the RTL: u_pipe0.u_csc.b[0], ...
    81 registers of the RTL have no partner: u_pipe1.u_csc.product[122], ...
    every difference comes through those registers

Each `vpf_csc` registers its three dot products as a sum and a carry word of
30 bits. Synthesis of `vpf_csc` alone (yosys `synth -flatten`, then `opt -full`)
showed what it removes, and both synthesized netlists lack the same 24 flops
per pipe:

- Bits 2 to 0 of each carry word are constant 0 (`opt_dff` before mapping).
- Bit 29 of each sum word is constant 1 (`opt_dff` after ABC), and so is bit 13
  of the registered `high_sum` that copies it. No Booth row reaches bits 28 and
  29, and the sign constant sets bit 29.
- Bits 2 to 0 of each sum word are never read. With the carry word clear
  below bit 3 they never carry into bit 3, and the result keeps bits 12 and up.

The next state of r, g and b adds `high_sum[13]`, which had no partner in the
netlist, so the check reported all 30 bits of each matrix as differing. Of the
81 registers without a partner, 27 are in the matrices. The other 54
(`u_gain.product`, `u_curve_lookup.product`) feed no differing register.

The RTL now registers bits 28 to 3 of the sum word and 29 to 3 of the carry
word. The low half of the final add takes bits 15 to 3 of both words with the
rounding constant shifted by three, and the high half adds the constant bit 29
back. A formal equivalence of `vpf_csc` of commit 62ed091 against the new one
(yosys `equiv_make`, `equiv_simple -seq 4`, `equiv_induct -seq 4`,
`equiv_status -assert`) proved all 180 points, among them every bit of r, g and
b, in 554 s. With the constant bit 29 changed to 0 in a local copy, the same
script left r, g and b (30 points) unproven and failed. Synthesis of the new
`vpf_csc` alone removes no register.

