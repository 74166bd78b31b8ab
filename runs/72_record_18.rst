Release 1.8: the sign-off record renewed
========================================

Runs: ``signoff run signoff/stereo_rerender_1250.toml -j 6 --only bench,size,placement,routing,power,slack,constrained,exceptions,goals,record --record``, and the same on ``signoff/stereo_rerender.toml`` started 7 minutes later, in the working build on run 71's layout (commit 8f3de30, DEF a1e12ba2...). They took 17 and 15 minutes.

The record check compares the main figures with ``runs/signoff.csv`` within 2%. Release 1.8 moves the synthesized count by 1.7% and the wire length by 1.4%, and its standard cell area, power and hold slack differ from release 1.7's, so the record was written again from these runs. Every check that ran passed, and the record check wrote its 15 figures without comparing them:

======================== ================ ================ ================ ================
Figure                   1.7 at 1.25 GHz  1.8 at 1.25 GHz  1.7 at 1.1 GHz   1.8 at 1.1 GHz
======================== ================ ================ ================ ================
Synthesized cells        64,900           65,994           64,900           65,994
Standard cell area       14,979.5 um2     14,828.6 um2     14,979.5 um2     14,828.6 um2
Power at TT              97.63 mW         97.45 mW         86.31 mW         86.15 mW
Standard cells           26.48 mW         26.30 mW         23.35 mW         23.19 mW
Setup at SS              +36.95 ps        +39.02 ps        +57.95 ps        +60.02 ps
Hold at FF               +8.73 ps         +8.45 ps         +8.73 ps         +8.45 ps
Wire length              1,547,310 um     1,569,180 um     the same         the same
======================== ================ ================ ================ ================

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=65994 ... cell_area_um2=14829 wire_length_um=1.5692e+06 power_mw=97.447 period_ns=0.8 setup_slack_ns=0.039021 hold_slack_ns=0.008447 ... cell_power_mw=26.295
   SIGNOFF PARTIAL stereo_rerender_1250 (not signed off): 9 passed; not applicable: record

The full sign-off that compares this record is run 73. The steady-line power of release 1.8 was not measured here.
