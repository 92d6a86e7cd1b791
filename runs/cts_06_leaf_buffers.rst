Tree trial cts_06_leaf_buffers: leaf buffers moved to their registers at the tree stage
=======================================================================================

On run full_04_release the tree builder left five leaf buffers 11.5 to
39.9 um from the centre of their registers, and one of them
(``clknet_2_3__leaf_u_curve_gen/run_clk_tap8``, 11 registers within
11 um of each other) clocked its registers 28 ps late with a 99 ps edge
at TT: the setup, hold, clock slew and register skew misses of that run
all end there (runs/full_04_release.rst). The leaf split does not take
such a leaf, because its registers are close together; only its buffer
is far. The tree stage's leaf step (flow/scripts/clock_leaves.tcl) now
also moves the buffer of a narrow leaf to the centre of its registers
where it stands over 10 um from it, before the register files are hung
on the tree and the trees are balanced.

This trial ran ``make cts`` and ``make grt`` with 8 threads on a copy of
the placement of run full_04_release, with this change and nothing else.
It is not routed.

.. code-block:: text

   Clock tree: 2 leaves wider than 30.0 um split, 3 buffers added, 5 leaf buffers moved to the centre of their registers

After the tree stage no leaf buffer stands more than 0.7 um from the
centre of its registers (1.0 to 39.9 um on run full_04_release), and the
farthest register from its leaf buffer is 15.8 um away.

.. list-table::
   :header-rows: 1

   * - Figure
     - run full_04_release
     - this trial
   * - tree stage setup / hold (placement parasitics)
     - +37.1 / +9.2 ps
     - +37.0 / +7.3 ps
   * - register skew at SS / FF, tree stage (scripts/check_physical.tcl)
     - 34.0 / 23.5 ps
     - 31.9 / 23.5 ps
   * - global route setup WNS / TNS
     - -52.1 ps / -186.2 ps
     - -23.8 ps / -58.7 ps
   * - edge at u_curve_gen/data1 registers, global route
     - 129.5 ps (42.5 ps of wire)
     - 58.0 ps (16.8 ps of wire)

The worst global-route path is still u_curve_gen/data1 to
u_curve_gen/high_sum, now from data1[26] on the tap 8 run-gate copy
(launched at 542.0 ps, behind three delay buffers of the balance) to
high_sum[24] on the tap 6 copy (captured at 451.7 ps): the two copies of
the run gate lie 70 um apart, and the balance on placement parasitics
put them 90 ps apart at global route. Run full_03_third_pass gained 20 to
45 ps of setup from global route to the extracted layout; whether this
path closes there, or needs the ECO, has not been run.
