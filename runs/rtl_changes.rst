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
=========  ==================================================================

The RTL is frozen at commit 62ed091. The layout of run full_01_first_pass was
made from commit c499a2a and differs from the frozen RTL by that one gate.
