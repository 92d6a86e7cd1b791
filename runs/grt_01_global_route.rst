Global route of the second tree
===============================

This run takes ``cts_02_second_hold_pass`` through global routing with the
platform's layer adjustment of 0.25 on M2 to M7 and no repair at global
route. Pin access took 14.6 min and global routing 1.7 min, on 6 threads.

Congestion
----------

.. code-block:: text

   Layer   Resource   Demand    Usage   Overflow
   M2        746976   317234   42.47%          0
   M3       1035754   365361   35.27%          0
   M4        802855   205321   25.57%          0
   M5        792570    60170    7.59%          0
   M6        538416    91391   16.97%          0
   M7        571486     3913    0.68%          0
   Total    4488057  1043390   23.25%          0

There is no overflow, so the layer adjustments stay as they are. The wire
length is 784,434 um over 115,928 nets.

Timing with global-route parasitics
-----------------------------------

==============================  ========================================
Figure                          Value
==============================  ========================================
Setup WNS, TNS (SS)             -67.5 ps, -3.66 ns, 252 endpoints
Worst register path (SS)        -42.3 ps, ``u_fetch1/luma_line[12]``
Hold WNS, TNS (FF)              -9.5 ps, -0.05 ns, 15 endpoints
Hold WNS (SS)                   +5.6 ps
clk arrival at SS               422.7 to 541.5 ps, mean 467.8 ps
clk arrival at FF               268.9 to 355.0 ps, mean 289.8 ps
==============================  ========================================

Setup is about 20 ps worse than with placement parasitics on the same
paths. The worst endpoint is still the core reset crossing into the fabric
domain (-67.5 ps). Of the 252 failing endpoints, 199 are in the fetch units
(line address adders, line counters and credit comparisons), 27 are the
shadow gain registers of the pipes and 7 are AXI read addresses. The
register arrival range widened from 92 to 119 ps at SS, with the same
early and late groups as at the tree stage.

Of the 15 hold misses at FF, 8 are register-file inputs of
``u_pipe0/u_rrb_chroma`` (addresses and write enable, which need 50 ps of
hold), led by -9.5 ps, and the rest are scan shift paths.

Detailed routing was not started, because timing is not nearly met.
