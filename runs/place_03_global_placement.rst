CI flow with clean placement checks
===================================

This run repeats the CI flow of ``place_02_global_placement`` at commit
ebc8fbb, with the RTL (commit e312814), die and floorplan unchanged. Three fixes came between:
the supplies of the buffers that timing-driven placement adds are connected
after global placement, the slice registers of mirrored rows now sit on
their own rows, and a synchronizer whose two stages fall into two scan bands
is kept in one chain (the run before it stopped on ``FLW-0032``).

The picture ``place_03_global_placement.png`` shows the placed die, west on
the left: slice registers of pipe 0 in green and of pipe 1 in blue, other
flops grey, logic tan, channel blockages light orange, macro pin edges and
pins red.

Checks
------

.. code-block:: text

   Checks: constraints, macros and supplies pass
   Floorplan check: 3054 of 3054 slice registers within 1.5 um of their sites (100.0%)
   Floorplan check: 1064 checks, 0 failed
   check-floorplan: bad settings rejected as expected
   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  sdc          17 of 21 items passed

The ``sdc`` items fail for the same reason as before: the sign-off
configuration gives no budget for the resets, the scan ports, or the
functional ports in shift mode. With those entries added in a private copy
of the configuration, an early run of the same flow reached SIGNOFF PARTIAL
with all five checks passing.

Timing at global placement
--------------------------

Read as in the run before, with the functional-mode constraints, placement
parasitics and ideal clocks, before any repair. The macros have a typical
view only, so these are estimates.

============================  ===========  ===========================
Figure                        All paths    Register to register
============================  ===========  ===========================
Setup WNS (SS)                -200.0 ps    -53.7 ps
Setup TNS (SS)                -370.7 ns    -0.74 ns
Failing endpoints             3,507        71
Hold WNS, TNS (FF)            -9.1 ps, -86.6 ps
SLVT share                    17.5% of 105,911 cells
Design area, utilization      17,700 um2, 53%
Routing overflow (GPL)        0.74% of tiles
============================  ===========  ===========================

The reset still dominates (3,436 endpoints from ``rst_n``, -369.9 ns). The
register paths that fail are the fetch credit comparison
(``u_fetch1/luma_credit``, -53.7 ps) and the next-line address adders of
``u_fetch1`` (-26 ps), all before repair.

Global placement took 14.2 min in this run and 11.9 and 9.8 min in the two
before it, so the whole CI flow takes 24 to 27 minutes on 8 threads.

Repair and detailed placement
-----------------------------

The same database was then taken through the flow's repair and detailed
placement steps in a separate work folder. Legalization now passes
(``Placement violations .``, 8,838 cells mirrored, HPWL -0.1%), and the
floorplan check holds on the result, with 3,054 of 3,054 slice registers on
their sites. The flow's own report after detailed placement reads
-202.5 ps WNS and -366.9 ns TNS at SS, still set by the reset.

Not checked: timing repair, clock tree, routing.
