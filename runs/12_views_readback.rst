Read-back of the hand-off views
===============================

Run: ``make views-check`` and ``make views-check-bad`` on the views of run 11 (``build/flow/views``, written from the layout of commit fd9d444) against sign-off run 11 (``build/signoff_full``) in the same build, then ``make port-timing`` and ``make build/views_check/reference/TT.log`` for the TT clock figures of the integration notes. The reference sessions ran ``openroad`` with 4 threads and the read-back sessions with one. ``make views-check`` took 3 minutes 37 seconds, nearly all of it in the SS and FF reference sessions, and the TT reference took 1 minute 48 seconds. Outputs are in ``build/views_check/``.

Result
------

``make views-check`` passes. The views are the signed-off ones (GDS and ``func`` constraints equal to run 11's by SHA-256), and their ``stereo_rerender.spef``, which both models were written from, equals sign-off's ``parasitics/SS.spef`` except for its date line::

  Views check: stereo_rerender.gds is the signed-off 6_final.gds (c5b9bf8174e8)
  Views check: stereo_rerender_func.sdc is the signed-off func.sdc (64beada147b9)
  Views check: SS budgets count from 364.0 ps (min) and 426.9 ps (max), mean 395.5 ps
  Views check: FF budgets count from 260.6 ps (min) and 299.4 ps (max), mean 280.0 ps
  VIEWS CHECK PASS: 64 group slacks within 5 ps of sign-off

Worst slack per group in ps: the views read back at the top, sign-off's, and the difference.

====================== ===== ======== =========== ======= ======== =========== =======
Group                  Check SS views SS sign-off SS diff FF views FF sign-off FF diff
====================== ===== ======== =========== ======= ======== =========== =======
``gfx_plane``          setup 62.5     62.8        -0.3    82.7     82.8        -0.2
``gfx_plane``          hold  52.7     52.6        +0.1    36.8     36.8        +0.1
``rst_n``              setup 260.8    261.0       -0.1    379.8    379.8       0.0
``rst_n``              hold  77.5     77.5        0.0     23.4     23.4        0.0
``scan_in``            setup 205.2    206.3       -1.0    347.0    348.8       -1.8
``scan_in``            hold  95.4     93.2        +2.2    40.2     37.9        +2.4
``scan_out``           setup 257.8    258.0       -0.1    348.3    348.5       -0.2
``scan_out``           hold  120.8    120.7       +0.2    58.5     58.7        -0.2
``vin_config``         setup 242.5    246.7       -4.3    364.6    367.9       -3.4
``vin_config``         hold  97.0     93.3        +3.8    36.9     33.9        +3.0
``vin_data``           setup 191.3    191.8       -0.5    344.3    345.0       -0.7
``vin_data``           hold  88.4     86.8        +1.6    32.6     30.6        +2.1
``vin_frame_start``    setup 254.9    256.7       -1.8    373.5    375.2       -1.7
``vin_frame_start``    hold  87.4     85.9        +1.5    29.4     27.7        +1.7
``vin_line_end``       setup 255.8    260.0       -4.2    371.6    375.2       -3.6
``vin_line_end``       hold  86.3     82.2        +4.1    31.0     27.8        +3.2
``vin_line_start``     setup 254.8    257.8       -3.1    371.5    373.6       -2.1
``vin_line_start``     hold  85.7     83.0        +2.6    29.7     27.1        +2.5
``vin_valid``          setup 193.3    193.7       -0.4    344.7    344.9       -0.2
``vin_valid``          hold  137.3    137.1       +0.2    52.1     51.8        +0.2
``vout_config``        setup 295.1    295.5       -0.4    372.3    372.5       -0.2
``vout_config``        hold  140.5    140.4       +0.2    76.7     76.8        -0.1
``vout_data``          setup 252.4    252.8       -0.4    347.3    347.4       -0.1
``vout_data``          hold  93.3     93.1        +0.2    59.4     59.7        -0.2
``vout_frame_start``   setup 289.6    290.0       -0.4    364.9    365.1       -0.2
``vout_frame_start``   hold  143.9    144.2       -0.3    82.5     82.8        -0.2
``vout_line_end``      setup 317.0    317.2       -0.2    384.9    385.1       -0.2
``vout_line_end``      hold  120.3    120.2       0.0     66.2     66.3        -0.1
``vout_line_start``    setup 301.7    302.1       -0.4    373.7    374.0       -0.2
``vout_line_start``    hold  133.1    133.0       +0.1    75.2     75.5        -0.2
``vout_valid``         setup 284.6    284.7       -0.1    359.7    360.0       -0.2
``vout_valid``         hold  154.4    154.6       -0.2    89.9     90.1        -0.2
====================== ===== ======== =========== ======= ======== =========== =======

The largest difference is ``vin_config`` setup at SS, -4.3 ps, and ``vin_line_end`` and ``vin_line_start`` follow at up to 4.2 ps. These three inputs drive 11.6 to 14.5 fF of wire inside the block (run 11 SPEF). The model gives that wire's delay as seen from an ideal source, while sign-off drives it from the port's ``BUFx4``. Every other group is within 2.4 ps. The pin list now holds the 253 signal pins and no supply pins, and the read-back's top has the same 253 ports. The models' delay arcs are nominal, so the read-back derates the block instance with the views' own ``set_timing_derate`` lines and skips the SRAM derates, which match no cell at the top.

``make views-check-bad`` rejected a copy of the slow model with bit 5 of the plane bus 20 ps faster. The plane bus hold at SS read 36.2 ps against sign-off's 52.6 ps (DIFF), and the other 63 group slacks stayed within 5 ps (``build/views_check/bad/check.log``).

Before
------

On the views of run 08 the same check failed, with 62 of 64 group slacks more than 5 ps off. Those models were written from the layout tool's extraction, which gives the same totals on a net as sign-off's but reads the long clock and plane bus wires faster, so the models' clock tree paths were 17 to 21 ps short. Every port path crosses the clock tree and moved by about that much, and only the plane bus hold agreed. Models written from sign-off's SPEF on that layout agreed within 6.0 ps, which placed the fault in the parasitics, not the read-back. Run 11 replaced the flow's extraction with OpenROAD's (run record *Routed extraction as sign-off's, and sign-off of the frozen outline*). A slow model written without derates on that layout differed from the delivered one only in its setup, hold, pulse width and period arcs.

Difference from sign-off in ps, views minus sign-off:

====================== ===== ========== ========== ========== ==========
Group                  Check Run 08 SS  Run 08 FF  Run 11 SS  Run 11 FF
====================== ===== ========== ========== ========== ==========
``gfx_plane``          setup +7.7       +7.4       -0.3       -0.2
``gfx_plane``          hold  -1.0       -0.6       +0.1       +0.1
``vin_config``         setup -19.3      -16.7      -4.3       -3.4
``vin_data``           setup -22.3      -20.2      -0.5       -0.7
``vin_line_end``       hold  +26.1      +22.5      +4.1       +3.2
``vout_data``          setup +25.6      +26.8      -0.4       -0.1
``vout_data``          hold  -17.6      -17.0      +0.2       -0.2
====================== ===== ========== ========== ========== ==========

Not checked
-----------

- TT has no model. Its clock figures come from a reference session on sign-off's files, not from a read-back.
- Mode ``scan_shift`` was not read back, nor was the netlist. The SPEF was compared with sign-off's file, not read back.
- The LEF was read as a cell only. Its pins and obstructions were not compared with the GDS.
- The derate trial was not repeated on the views of run 11.
