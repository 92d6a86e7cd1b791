CI flow to global placement
===========================

This run is ``make ci-flow`` with the flow scripts of commit 4b55419 on the
RTL of commit e312814 (``SEGMENTS`` = 16): synthesis,
floorplan and timing-driven global placement at a core clock of 888.8 ps with
the slow and fast corners loaded, then the placement checks, the early
sign-off run and the floorplan check, three at a time.

Synthesis
---------

The netlist has 108,168 cells and 16,591 um2 (4,369 um2 of it sequential),
against the plan's 52,000 cells and 8,500 um2.

==================  ======  ==================================================
Unit                Cells   Largest parts
==================  ======  ==================================================
``u_pipe1``         39,862  matrix 8.4k, detile 5.2k, gain 5.1k, own 6.6k
``u_pipe0``         39,457  the same
``u_curve_gen``     10,143
``u_regs``           4,917
``u_fetch0``         3,541
``u_cfg_cdc``        3,391
``u_fetch1``         3,330
``u_frame_ctrl``     2,689
``u_axi_read``         815
==================  ======  ==================================================

Floorplan
---------

The die is 415.8 x 83.16 um (aspect 5.0), with 14,931 um2 of cells after
the scan swap and 2,809 um2 of macros at 52.9% starting utilization. Each pipe has 19 slice stages over 66 um and
1,527 slice registers on fixed sites. The 16 chains hold 875 core-clock
flops each (chains 0 to 14) and 1,608 fabric-clock flops (chain 15).

Timing at global placement
--------------------------

Figures are read from the global-placement database with the
functional-mode constraints and placement parasitics, before any repair,
with ideal clocks. They are estimates, since the macros have a typical
view only.

============================  ===========  ===========================
Figure                        All paths    Register to register
============================  ===========  ===========================
Setup WNS (SS)                -181.7 ps    -60.8 ps
Setup TNS (SS)                -409.2 ns    -0.40 ns
Failing endpoints             about 4,000  22
Hold WNS, TNS (FF)            -9.1 ps, -95.6 ps
SLVT share                    17.5% of 105,872 cells
Design area, utilization      17,697 um2, 53%
Routing overflow (GPL)        0.79% of tiles
============================  ===========  ===========================

Every failing path but 22 starts at ``rst_n``. The reset reaches about
4,000 synchronous-reset flops through a buffer tree of up to 600 ps, and
its input budget is 444 ps. The reset must be registered in each unit and
distributed over a cycle, or its budget lowered.
The worst register path is the fetch credit comparison:

.. code-block:: text

   Startpoint: u_fetch1/luma_reserved[3]$_SDFFE_PN0P_
   Endpoint: u_fetch1/luma_credit$_SDFF_PN0_
      111.9  111.9 v u_fetch1/luma_reserved[3]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
      ... 21 levels of AO/OA/OR logic ...
       43.3  897.5 v u_fetch1/_5511_/Y (AO32x2_ASAP7_75t_SL)
                             838.2   data required time
                            -899.0   data arrival time
                             -60.8   slack (VIOLATED)

The next are the curve generator's ``x_current`` bits (-40 ps).

Checks
------

The floorplan check passed (1,062 checks) and failed, as it must, on the
bad settings in ``tests/cases``. The early sign-off run passed lock,
placement (taps), exceptions and constrained, and failed ``sdc`` because
the sign-off configuration gives no budget for the resets, the scan ports,
or the functional ports in shift mode. The supply check found the buffers
of timing-driven placement off the supply nets, and the flow now connects
them after global placement. The grid check that followed found the slice
registers of mirrored rows one row below their sites, off their rails,
because the slice script set the location before the orientation. Both
are fixed in the next run.

CI time
-------

==============================  ========
Step                            Time
==============================  ========
Synthesis                       7.2 min
Floorplan, macros, taps, grid   1.5 min
Pin and global placement        12.6 min
Checks in parallel              3.0 min
Total                           24.3 min
==============================  ========

Global placement is half of the time. Its routability mode could go,
since overflow stays under 1% of tiles.

Not checked: repair, detailed placement, clock tree, routing.
