Placement with 12 segments
==========================

This run builds synthesis through detailed placement (``3_place.odb``) in
the main work folder, on the RTL of commit f00074a (SEGMENTS 12) and with
the reset budget of 250 ps. It used 6 threads. Synthesis took 6.6 min,
global placement 10.0 min, resizing 1.5 min and detailed placement 2.0 min.

Figures after the placement stage's repair and detailed placement, with the
functional-mode constraints, placement parasitics and ideal clocks:

============================  ================================
Figure                        Value
============================  ================================
Setup WNS, TNS (SS)           -66.6 ps, -0.29 ns
Hold WNS, TNS (FF)            -9.1 ps, -0.07 ns
Hold WNS (SS)                 -6.9 ps
Standard cells                100,060, 18.6% SLVT
Cell area, macro area         14,032 um2, 2,809 um2
Utilization                   52.7% of the core
Die                           406.35 x 81.27 um
============================  ================================

The reset no longer limits setup at the new budget: its worst endpoint, the
first stage of the core reset synchronizer, has 120.7 ps of slack. Every
failing setup endpoint is a register path inside the fetch units, led by
the credit comparison ``u_fetch1/luma_credit`` (-66.6 ps) and the line
counters and next-line address adders (-23 to -7 ps). These paths are not
repaired at placement and are left to timing repair after the tree.

The hold misses are scan shift paths into the pixel output registers
(``u_pipe0/pix_b``), which the tree and its repair will set.
