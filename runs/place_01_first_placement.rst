First placement of the full RTL
===============================

This run took the full RTL through synthesis, floorplan and placement for
the first time, at a core clock of 888.8 ps with the slow and fast corners
loaded. It was repeated three times before it reached detailed placement,
and each attempt decided a change to the flow. Some units were not yet
committed, so the RTL was a copy of the working tree, and the flow scripts
were those of commit 0d035c3 without the later scan-enable bound.

Synthesis
---------

Hierarchical synthesis gave 110,970 cells (16,696 um2 with the macros, of
which 4,344 um2 sequential), about twice the plan's 52,000 cells and
8,500 um2. The die script sized the core from this netlist with every flop
counted as a scan flop:

.. code-block:: text

   Die area: cells 14721.1 um2 after scan swap, macros 2809.0 um2
   Die area: die 413.100 x 82.620 um, core 1.080 1.080 412.020 81.540, starting utilization 53.0%

Failures and fixes
------------------

* Scan stitching stopped on a synchronizer whose second stage is reached
  through the synchronous-reset AND gate, not a buffer
  (``FLW-0031 ... u_event_acknowledge_sync/stage1[1] feeds no second
  stage``). The search now follows any combinational cell and accepts only
  a flop of the same synchronizer instance.
* The pins that the floorplan script placed were moved again by the flow's
  own pin placer at the I/O placement step, which put every pin on the south
  edge. The floorplan check showed it (258 failed checks). Pins are now
  placed as fixed, and the pin placer leaves fixed pins alone.
* Detailed placement failed on 579 cells in the macro row
  (``DPL-0034``, ``DPL-0036``). The legalizer treats the partial blockages
  in the pin channels as full. The channels are now softened before
  detailed placement, once global placement has kept them half full. The
  same run showed 174 overlaps between slice registers that repair had
  upsized in place, so the slice registers are now kept from resizing.
* Scan enable had a 444 ps input budget in the flow constraints, and its
  tree to 14,700 scan-enable pins set the worst slack (-233 ps). The flow
  constraints now bound scan enable and scan mode by the 10 ns shift
  period.

Results at global placement
---------------------------

The figures below are from the global-placement database, before any
repair, read with the functional-mode constraints (scan enable held at 0)
and placement parasitics. They are estimates, since the macros have a
typical view only and the clocks are ideal.

=========================  ==================
Figure                     Value
=========================  ==================
Setup WNS (SS)             -396.6 ps
Setup TNS (SS)             -89.8 ns
Hold WNS (FF, ideal)       -5.1 ps
Standard cells             104,094
SLVT share                 16.5%
Cell area                  14,552 um2
Design area, utilization   17,475 um2, 53%
Routing overflow (GPL)     0.95% of tiles
=========================  ==================

The three worst endpoints were scan outputs of chains whose last flop lay
at the east end of the die, 400 um from the west-edge pins, with the wire
still unbuffered. The chains now run out east and back west in horizontal
bands, so that both ends of every chain lie at the west edge. The worst
functional path was the gain rounding in pipe 1
(``u_pipe1/u_gain/rounded[21]``, -213 ps before repair).

Not checked: timing after repair, clock tree, routing.
