Register-file power grid
========================

Run full_02_second_pass failed the static IR drop check at the register
files. This run finds where that drop builds up, rebuilds the power grid
of the routed database of that run with new straps over the register-file
row, and runs `signoff run --only ir` on each rebuilt database. The cells,
their placement and the signal wires are those of run full_02_second_pass,
so the power count is unchanged (102.5 mW, of which 82.0 mW in the ten
register files). The chosen grid is in `flow/scripts/power_grid.tcl` from
commit 248cd2e.

Cause
-----

The check on the database of run full_02_second_pass, run again in a
folder of its own, gave the same figures as the whole sign-off run::

    fail drop/VSS: 2.7964 % (at most 2), 19.6 mV at u_pipe1/u_rrb_luma/u_ram_high/u_macro (240.252, 17.664)
    fail drop/VDD: 2.6353 % (at most 2), 18.4 mV at u_pipe1/u_rrb_luma/u_ram_high/u_macro (240.252, 18.048)

The analysis feeds a register file's 11.7 mA along the macro's vertical
centre line, into each of its M4 supply pins. The segment files
(`ir/VDD.current.csv` and `ir/VSS.current.csv`) show that this current
climbs to M6 within the macro and then runs sideways along the seven M6
straps of each net that cross it, to the core's M7 straps at x = 228.5 um
and 250.1 um, 21.6 um apart. The macro spans x = 236.1 to 244.4 um, so the
current runs 4 to 10 um along M6, and each M6 strap carries 0.72 to 0.75
mA where it leaves the macro::

    M6,242.5440,34.3770,M6,243.6240,34.3770,7.546e-04
    M6,242.5440,28.9770,M6,243.6240,28.9770,7.420e-04
    M6,242.5440,18.1770,M6,243.6240,18.1770,7.242e-04

The voltage files give only the cell and macro terminals. The node
voltages were therefore rebuilt from the segment currents with a scratch
script that is not part of the repository. It gives each segment the
resistance from the kit values that the check uses (sheet resistance over
the strap width, cut resistance over the number of cuts in the via
array), and takes each node's drop as the least sum of current times
resistance on a path from an M9 pin. At all ten register-file centres this
came within 0.7 mV of the check's own figure. The table splits the drop
at the worst node of u_pipe1/u_rrb_luma/u_ram_high by layer.

=============================  ==========  ==========
Layer                          VDD (mV)    VSS (mV)
=============================  ==========  ==========
M4 (macro pins)                1.05        0.59
V4 (M4 to M5, 2 cuts)          0.27        0.32
M5 (macro straps)              0.17        0.32
V5 (M5 to M6, 2 cuts)          1.07        1.29
M6                             9.93        11.43
V6 (M6 to M7, 28 cuts)         0.44        0.69
M7                             3.33        2.90
V7 and V8                      0.06        0.02
M8                             2.77        2.74
Total at the worst node        19.1        20.3
=============================  ==========  ==========

M6 alone gives more than half of the drop, and M7 and M8 most of the
rest. The register files that stand within 3 um of a core M7 strap
(u_pipe1/u_histogram/u_ram, for example) dropped only 10.5 mV. The same
split also shows that the register-file clock buffer clkbuf_regfile_6
and the hold buffers beside it, at (213.1, 33.2) in the channel between
pipe 1's chroma register files, dropped 14.8 mV (VDD) and 15.4 mV (VSS).
They were over the limit as well, behind the register files.

Designs
-------

Two grids were built on the database, each with the flow's
`power_grid.tcl` edited, after the old supply wires and block pins had
been removed. Both keep the widths, spacings and cut pitches of the old
grid, and both were connected (PSM-0040 on VDD and VSS).

=================  ====================================  ==========  ==============  ==============
Design             Change                                M8 pitch    VDD drop        VSS drop
=================  ====================================  ==========  ==============  ==============
full_02 grid       none                                  10.8 um     2.64% 18.4 mV   2.80% 19.6 mV
A                  M7 pairs over each register file,     10.8 um     see below       see below
                   every 4.32 um
B (chosen)         M7 pairs over each register file,     5.4 um      1.41% 9.9 mV    1.40% 9.82 mV
                   every 2.16 um
=================  ====================================  ==========  ==============  ==============

The M7 straps of a macro grid end at the macro's edge, and the core's M7
straps are cut out over the macro and its halo. In design A this left one
VDD strap per register file, on its centre line, and the top M6 strap of
each macro 7 um of M7 away from the nearest M8 strap of its net (y =
27.4 um, while the next one at 38.2 um is above the macro). Design B
places three VDD and three or four VSS straps over each register file
and halves the M8 pitch, so that every M6 strap over a macro is at most
3.8 um from M8. M8 carries no signals, so the denser M8 costs no tracks.

The check on design B::

    PASS  ir           2 of 2 items passed, 1552 s
    drop/VSS: 1.4021 % (at most 2), 9.82 mV at u_axi_read/hold26792 (213.111, 32.94)
    drop/VDD: 1.4144 % (at most 2), 9.9 mV at u_pipe0/u_rrb_chroma/hold11729 (213.111, 33.21)

Before and after
----------------

====================================  ========================  ========================
Figure                                full_02 grid              design B
====================================  ========================  ========================
VDD drop                              2.64% (18.4 mV)           1.41% (9.9 mV)
VSS drop                              2.80% (19.6 mV)           1.40% (9.82 mV)
Worst register file, VDD and VSS      18.4 and 19.6 mV          4.8 and 4.6 mV
M6 share at that register file        9.9 and 11.4 mV           below 1.2 mV
Largest segment current, VDD and VSS  4.28 and 3.67 mA          2.16 and 2.22 mA
clkbuf_regfile_6, VDD and VSS         14.8 and 15.4 mV          9.9 and 9.8 mV
M7 tracks taken over the row          140 of 2,353 (6%)         719 of 2,353 (31%)
M7 tracks over one register file      0 of 130                  60 to 69 of 130
====================================  ========================  ========================

The row is counted from the first macro's halo to the last (x = 127.9 to
278.4 um, y up to 35.9 um). The M5 and M6 tracks over the row are
unchanged (599 of 3,137 and 84 of 561).

With design B each register file drops 2.6 to 4.8 mV, of which 2 to 3 mV
lies in the macro pins and the M5 straps and vias and up to 2 mV in M8.
The worst point is now the register-file clock buffer in the channel and
the hold buffers beside it. About 5.5 mV of their 9.8 mV lies in the M2
rail, because the core M5 straps stop at the macro's halo and the nearest
M5 strap of its net stands 4.3 um away. This is within the limit, but it
is the next place to strengthen if the margin shrinks.

What was not checked
--------------------

- DRC and LVS of the new grid, and signal routing around it, wait for the
  next full pass. The macro M7 straps use the core straps' width, spacing
  and cut pitches, which passed DRC before. In the database of run
  full_02_second_pass, 42 M7 signal segments of 36 nets overlap the new
  straps. Most M7 signal wiring of that run (222 of 284 segments) lies
  over the register-file row, where M1 to M4 are blocked by the macros.
- The drop was judged on the grid rebuilt over a routed database. The
  flow builds it at the floorplan, before placement, with the same
  script, so the straps will be the same, but the cells will move.
- Current density is not judged. ASAP7 gives no limits.
