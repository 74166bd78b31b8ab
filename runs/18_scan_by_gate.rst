Scan chains stitched by clock gate
==================================

Run: commit 7ef5b3c, which adds to run 17 the scan stitching that keeps the flops behind one clock gate together in each band (ordered by the group's mean place, then by x) and leaves the census request registers without a gate; ``make gds THREADS=8``, then ``signoff run --only slack,clocks,electrical,power,size``. The same commit rebuilt later gave the same routed DEF byte for byte.

Cause and fix
-------------

Chains ran east and west through each band in order of x, so most neighbours sat on different clock gates. The flow repairs hold on the scan input at the fast corner with its 12 ps margin, and a link between two gated branches needs delay cells for their skew. With the flops of each gate adjacent, only the links between groups see that skew.

============================= ========= ========= =========
                              Run 11    Run 17    Run 18
============================= ========= ========= =========
Hold delay cells              12,060    14,158    9,988
of them on scan inputs        9,046     9,340     4,547
Routed cells                  86,088    88,510    84,395
Cell area (um2)               14,549    not read  14,533
Power (mW)                    159.0     85.7      85.9
Standard cells (mW)           26.2      22.8      22.97
Setup at SS, hold at FF (ps)  41.5, 10.7  63, 11  63.8, 10.3
============================= ========= ========= =========

From ``make power-table``::

  Sign-off power_mw 85.9 = instances 27.3 + macro power added by the limits 58.6
  Sign-off macro_power_mw 63.0 = SRAM views' own 4.4 + added 58.6
  Standard cells: power_mw less macro_power_mw = 22.97 mW

Compared with run 11, the flip-flops fell from 9.75 to 7.91 mW, the clock tree from 9.37 to 8.81 mW (246 ungated buffers at 4.6 mW in place of 348 at 6.2 mW, while the buffers behind gates grew from 1,699 to 2,034 for the 237 new gates), and the buffers and delay cells from 2.94 to 1.98 mW. The SRAM clock pins now toggle with their chip enables, 1.0% to 2.1% of cycles.

Not checked
-----------

The flow's own scan check and the full sign-off ran on this layout later, in run 20.
