Whole CI time with the plain CI placement
=========================================

``bash scripts/ci.sh`` ran in a fresh clone of commit cc6b492 with an empty
home folder, while the second full pass took up to 8 more cores for its
placement and clock tree. It passed, in 18 min 4 s:

.. code-block:: text

   ci: time split function 714 s, flow 1084 s, model 1 s, wall 1084 s
   ci: 3 passed, 0 failed

The function checks (lock, design, bench, mutants and coverage, 6 jobs)
took 11 min 54 s beside the flow, and mutants were the longest of them
(712 s). The flow to global placement and its checks took the whole
18 min 4 s. Every check passed, among them the floorplan check on the
placed design (1,077 checks, with the scan-out port buffers of commit
cc6b492 on each chain) and the early sign-off run (placement, exceptions,
constrained, sdc). The CI is under its 20-minute aim on this machine.
Nothing else was timed.

A second run on commit 9978938, with nothing else running on the machine,
passed in 19 min 11 s (function 770 s, flow 1,151 s). The two runs bound
the CI time on this machine at 18 to 19 minutes.
