Typical and scan shift views
============================

Run: in a build of release 1.0 (commit 352e44d, the routed layout and sign-off run 13 of the clean clone), ``make views`` with the GDS taken as up to date (``-o``), then ``make views-check`` and ``make views-check-bad``, with 4 threads. ``make views`` now writes five timing models, each in a session of its own from the flow's extraction: ``func`` at SS, TT and FF, and ``scan_shift`` at SS and FF, from constraints without ``set_driving_cell``. Writing them took 27 s. ``make views-check`` took about 8 minutes, nearly all of it in the five reference sessions on sign-off's own files.

Sign-off times both modes at SS, TT and FF, so every model is read back against the sign-off session of its own mode and corner. The kit has one set of extraction rules, and the TT model is written from the same SPEF as the others.

Result
------

``make views-check`` passes::

  Views check: stereo_rerender.gds is the signed-off 6_final.gds (47fb890028cf)
  Views check: stereo_rerender_func.sdc is the signed-off func.sdc (64beada147b9)
  Views check: stereo_rerender_scan_shift.sdc is the signed-off scan_shift.sdc (7267c3273483)
  Views check: func at TT budgets count from 295.1 ps (min) and 344.2 ps (max), mean 319.7 ps
  VIEWS CHECK PASS: 164 group slacks within 5 ps of sign-off

============== ====== ==================== ========================================
Mode           Corner Group slacks in 5 ps Largest difference, views minus sign-off
============== ====== ==================== ========================================
``func``       SS     32 of 32             −4.3 ps, ``vin_config`` setup
``func``       TT     32 of 32             −3.9 ps, ``vin_config`` setup
``func``       FF     32 of 32             −3.6 ps, ``vin_line_end`` setup
``scan_shift`` SS     34 of 34             −4.3 ps, ``vin_config`` setup
``scan_shift`` FF     34 of 34             −3.6 ps, ``vin_line_end`` setup
============== ====== ==================== ========================================

Some lines of the table that the check prints (views, sign-off and the difference, in ps)::

  gfx_plane   hold   func        TT     42.4     42.3    0.1  ok
  scan_en     setup  scan_shift  SS   4182.6   4183.9   -1.3  ok
  scan_en     setup  scan_shift  FF   4892.0   4894.4   -2.4  ok
  scan_en     hold   scan_shift  SS     82.5     81.3    1.2  ok
  scan_en     hold   scan_shift  FF     34.2     32.7    1.5  ok
  scan_out    hold   scan_shift  SS    120.8    120.7    0.2  ok
  vin_config  setup  func        TT    321.2    325.1   -3.9  ok

``scan_en`` is timed only by the scan shift models. Every other group has the same hold slack in both modes, and its setup slack moves by exactly the change of period and budgets. The TT model's clock tree paths are 296.6 to 350.5 ps at a 0 ps clock transition.

``make views-check-bad`` rejected all three edited models::

  gfx_plane   hold   func        SS     36.2     52.6  -16.3  DIFF
  gfx_plane   hold   func        TT     25.8     42.3  -16.6  DIFF
  scan_out    hold   scan_shift  SS    101.8    120.7  -18.8  DIFF
  The read-back rejected all three edited models as it should

Before and after
----------------

============================ ========================= ==================================
                             Views of run 12            Views of run 15
============================ ========================= ==================================
Models                       func SS, FF                func SS, TT, FF; scan_shift SS, FF
Group slacks read back       64                         164
Worst difference             4.3 ps                     4.3 ps
``scan_en`` timed            no                         yes
============================ ========================= ==================================

Not checked
-----------

There is no scan shift model at TT. The models carry no power data, so the integration notes give sign-off's power figure instead. The netlist and LEF were not compared beyond what the read-back uses.
