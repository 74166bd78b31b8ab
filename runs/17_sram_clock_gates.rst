SRAM clock gates, first layout
==============================

Run: the RTL of commit 1334760 (each SRAM wrapper gates its macro's clock with the chip enable, the synthesis stages load on their valid, the line store read registers on a read) with the flow of release 1.0 changed only where the SRAM gates hang on the tree, ``make gds THREADS=8``, then ``signoff run --only slack,clocks,electrical,power,ir,size``. Before the layout, the bench (all runs), the cost store bench and the bank latency run passed on the RTL, every bank still reading in 4 cycles.

Result
------

Power fell from 159.0 to 85.7 mW, and the standard cells from 26.2 to 22.8 mW. The SRAMs' own power fell from 74.2 to 4.4 mW, of which 3.1 mW is their leakage. All checks run passed: setup +63 ps, hold +11 ps at FF, IR drop 0.90%::

  PASS  power        3 of 3 items passed, 594 s
  PASS  slack        36 of 36 items passed, 300 s
  PASS  clocks       10 of 10 items passed, 642 s

The cell count rose to 88,510, with 14,158 hold delay cells against 12,060 in run 11. 9,340 of them drive scan inputs: a scan link between two clock gates sees the skew of their branches, and the new gates of the synthesis stages split the chains' neighbours into more branches. The flip-flops' own power fell from 9.75 to 7.90 mW, since 96% of them are now behind a gate.

Not checked
-----------

DRC, LVS, equivalence and the benches on the netlist were not run on this layout, which was replaced by run 18.
