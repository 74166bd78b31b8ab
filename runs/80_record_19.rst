Release 1.9: the sign-off record renewed
========================================

Runs: ``signoff run signoff/stereo_rerender_1250.toml -j 6 --only bench,size,placement,routing,power,slack,constrained,exceptions,goals,record --record``, and the same on ``signoff/stereo_rerender.toml`` started 3.5 minutes later, each with its own ``--out`` in the build folder of run 79 (commit da6a49f, DEF cc5fa2d1...). They took 16 and 15 minutes.

The record check compares the main figures with ``runs/signoff.csv`` within 2%. Release 1.9 moves the hold slack by 1.9%, the standard cell power by 4.1%, and the wire length by 1.3%, so the record was written again from these runs. Every check that ran passed, the goals among them, and the record check wrote its 15 figures without comparing them:

======================== ================ ================ ================ ================
Figure                   1.8 at 1.25 GHz  1.9 at 1.25 GHz  1.8 at 1.1 GHz   1.9 at 1.1 GHz
======================== ================ ================ ================ ================
Synthesized cells        65,994           66,378           65,994           66,378
Standard cell area       14,828.6 um2     14,892.9 um2     14,828.6 um2     14,892.9 um2
Power at TT              97.45 mW         98.53 mW         86.15 mW         87.10 mW
Standard cells           26.30 mW         27.38 mW         23.19 mW         24.14 mW
Setup at SS              +39.02 ps        +39.34 ps        +60.02 ps        +60.34 ps
Hold at FF               +8.45 ps         +8.61 ps         +8.45 ps         +8.61 ps
Wire length              1,569,180 um     1,589,680 um     the same         the same
======================== ================ ================ ================ ================

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=66378 ... cell_area_um2=14893 wire_length_um=1.5897e+06 power_mw=98.528 period_ns=0.8 setup_slack_ns=0.039341 hold_slack_ns=0.008608 ... cell_power_mw=27.375
   SIGNOFF PARTIAL stereo_rerender_1250 (not signed off): 9 passed; not applicable: record

The standard cells draw about 1 mW more at either grade, and their margins to the goals shrink to 0.62 mW at 1.25 GHz (goal 28.0) and 0.46 mW at 1.1 GHz (goal 24.6). The power split by unit was not read here. The full sign-off that compares this record is run 81.
