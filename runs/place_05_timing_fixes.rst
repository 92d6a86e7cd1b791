Placement after the RTL timing fixes
====================================

This run takes the RTL of commit 1b079b8 (12 segments) through synthesis and the placement stage with the project's flow settings, in a separate work folder (flow variant ``v2``, 4 threads). It checks three RTL changes made for the paths that ``place_04_segments_12`` left failing, all in the fetch and request path.

Causes and fixes
----------------

* ``u_fetch1/luma_credit`` compared the 24-bit reserved and released counters through an adder and subtractor (21 logic levels, -60.8 ps at global placement). The difference always lies between 0 and 128, so the check now uses the low 8 bits, and an assertion holds the full counters to that range.
* The next-line address adders of the fetch (-11 to -26 ps) are replaced by address registers stepped by 4 per column, and the window constants are registered at the frame start.
* The curve generator selected the next breakpoint through a multiplexer on its knot counter (-39.6 ps). It now loads it a cycle ahead.
* After the fetch change, synthesis folded the AR grant into the reserved counter's carry chain, which made ``m_axi_arready`` to ``u_fetch1/luma_reserved[23]`` fail by 109 ps. A one-entry hold register behind the AR port keeps ARREADY away from the grant.

Every change kept the bench passing (15 of 15 items, pixels_per_cycle 1, pixel_latency_cycles 27).

Results
-------

Functional constraints, SS, placement parasitics, ideal clocks, after the placement stage's repair and detailed placement:

.. code-block:: text

   worst slack max -3.15
   tns max -3.15
   u_fetch0/chroma_reserved[23]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  833.32  836.46   -3.15 (VIOLATED)
   reg2reg failing endpoints 1, TNS -3.1 ps
   SLVT 17651 of 99659 standard cells, 17.7%
   Die area: die 406.350 x 81.270 um, core 1.080 1.080 405.270 80.190, starting utilization 53.0%

==========================  ==================  ==================
Figure                      place_04            place_05
==========================  ==================  ==================
Setup WNS, TNS (SS)         -66.6 ps, -0.29 ns  -3.15 ps, -3.15 ps
Failing endpoints           fetch units         1
Standard cells, SLVT        100,060, 18.6%      99,659, 17.7%
==========================  ==================  ==================

The one failing endpoint runs from the flush register through the grant into the chroma reserved counter, where synthesis again folded the grant into the incrementer. It is left to repair. Hold at FF was -9.0 ps before the tree. The CI floorplan, scan and early checks were not run on this database.
