CI placement without timing-driven passes
=========================================

Run ``ci_01_time_split`` put CI at 28 minutes, of which the flow took 28
and timing-driven global placement 13. The CI flow's checks (constraints
that match nothing, unconstrained endpoints, macros, supplies, taps, the
floorplan and the scan chains) do not depend on the timing-driven and
routability-driven passes of global placement, so CI now places without
them (``GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0`` in ``make ci-flow``),
in its own work folder ``build/ci/flow``. The sign-off flow keeps both.

The CI flow of commit e550c60 was run in a fresh clone with 4 threads,
while a detailed route took 8 more cores:

=====================================  ==========
Stage                                  Time
=====================================  ==========
Synthesis                              8 min 55 s
Floorplan, macros, taps, grid          2 min 3 s
Global placement without and with I/O  48 s
Global placement, plain                3 min 46 s (placer 118 s)
Checks, early sign-off, floorplan      about 7 min
Whole CI flow                          19 min 19 s
=====================================  ==========

Every check passed: the flow constraints, macros and supplies, 1,077
floorplan checks with the bad settings rejected, and the early sign-off
run (placement, exceptions, constrained, sdc). CI runs the flow with 8
threads, so its figure is the CI run of the landing that carries this
change.
