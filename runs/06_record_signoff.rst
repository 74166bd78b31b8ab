Sign-off with the forward path listed as retimed
================================================

Run: ``make gds views`` on commit f8ac672 (the layout of run 05 rebuilt, same figures: flow setup 14.7 ps, hold -4.5 ps), then ``signoff run signoff/stereo_rerender.toml -j 12 --record --out build/signoff_full`` with ``u_forward.*`` under ``[[retimed]]``.

Result: SIGNOFF FAIL, 27 checks passed, and ``rtl`` and ``record`` failed only on their pending rows::

  FAIL  rtl     fail pending/registers: nothing fails under the pending row stereo_rerender:rtl:registers: remove the row
                note: not a full proof: 325 of 71313 compare points rest on 20000 random cycles
  FAIL  record  fail pending/run: nothing fails under the pending row stereo_rerender:record:run: remove the row
                note: 14 figures were written to runs/signoff.csv, not compared

Every other figure equals run 05. Both rows were removed from ``signoff/pending``, which is now empty, and ``runs/signoff.csv`` is committed. No run has been made since with the empty pending list, so a SIGNOFF PASS verdict has not been seen yet: that run is the next step.
