CI time split
=============

The whole CI (`bash .ci/run`) was run once in a fresh clone of commit 1b079b8, with an empty HOME and no ../shared, while two other flow and bench jobs shared the machine. It passed:

.. code-block:: text

   ci: time split function 736 s, flow 1696 s, model 1 s, wall 1696 s
   ci: 3 passed, 0 failed

The function checks (lock, design, bench and mutants with 6 cores) and the flow (8 cores) run side by side, so the flow sets the wall time. Its stages:

=====================================  ==========
Stage                                  Time
=====================================  ==========
Synthesis                              8 min 51 s
Floorplan, macros, taps, grid          2 min 3 s
Global placement without and with I/O  38 s
Global placement, timing-driven        13 min 9 s
Checks, early sign-off, floorplan      about 3 min
=====================================  ==========

Inside the function checks the bench took 348 s (mostly the Verilator build) and the mutants 733 s. Mutants caught 30 of 30 over all modules and 16 of 20 in control logic. The early sign-off run on the placed database gave SIGNOFF PARTIAL with its checks passing, and the floorplan check passed 1,077 checks and rejected the bad settings file.

At 28 minutes the CI is over the 20-minute aim. Timing-driven global placement is the largest part. Placement without timing-driven repair would save most of it, but CI would then no longer show the timing that the repair sees, so it was kept.
