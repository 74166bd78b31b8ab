Release run of release 1.6
==========================

Run: ``make release SIGNOFF_SIDE_BY_SIDE=1 SIGNOFF_JOBS=7`` in the clean clone of run 56 at commit 48bd4a8, on the same build, with the layout, release 1.1's layout and the sign-off runs of ``make signoff`` in place. Make found the GDS and release 1.1's DEF up to date and went straight to the sign-off command with the release bars. The 1.25 GHz run started at 17:46:17 UTC and the 1.1 GHz run 600 s later, each with 7 jobs and its own log (``build/signoff_release_1250.20261224-174617.log``, ``build/signoff_release_1100.20261224-174617.log``). Other work shared the machine for most of the run: three bench and timing sessions of runs 60 to 62 with at most 4 threads each, and from 19:24 UTC a CI run. Used memory was 29 to 35 GB of 47 at the times it was read, and nothing was killed.

Result
------

============== ============================================================================ ==============
Configuration  Verdict with the release bars (``build/signoff_release_GRADE/report.json``)  Ended
============== ============================================================================ ==============
1.25 GHz       SIGNOFF PASS stereo_rerender_1250: 30 passed, lock and record compared       19:21:55 UTC
1.1 GHz        SIGNOFF PASS stereo_rerender: 31 passed, lock and record compared, three     19:35:18 UTC
               faults caught
============== ============================================================================ ==============

Both reports carry ``"release": true`` and an empty ``not_run`` list, and ``make release`` ended with status 0 at 19:35 UTC, 109 minutes after it started::

   SIGNOFF PASS stereo_rerender_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS stereo_rerender: 31 passed; not applicable: antenna, rebuilt, levels
   Sign-off verdict: stereo_rerender_1250: PASS (release)
   Sign-off verdict: stereo_rerender: PASS (release)

The figures equal run 56's at both grades, so ``runs/signoff.csv`` is unchanged:

================================ ============ ============
Figure                           1.25 GHz     1.1 GHz
================================ ============ ============
Setup slack at SS                +46.27 ps    +67.27 ps
Hold slack                       +8.17 ps     +8.17 ps
Power on the workload at TT      98.63 mW     87.19 mW
Standard cell power              27.48 mW     24.23 mW
Standard cell area               14,860 um2   14,860 um2
Synthesized cells                64,313       64,313
================================ ============ ============

The longest checks were ``gatesim`` (5,063 and 5,181 s), ``mutants`` (5,387 and 5,419 s) and ``drc`` (5,710 and 5,787 s). ``frozen`` passed at both grades against release 1.1's layout. The mutant check names the same two survivors as the earlier releases' runs (``u_forward.path_minimum[6]`` stuck at 0, bit 2 of the input count's reset value), whose reasons Verification, Coverage and mutants gives. ``signoff/pending`` is empty.

What this run did not do
------------------------

The release run used the build of run 56, as the release bars require, and did not rebuild the layout. Runs 60 to 62 came after 48bd4a8 and are not part of this run: run 60 added checks to the bench, and runs 61 and 62 added cases, targets and scripts. The listed miss that run 60 found (``setting_early_far``) is in release 1.6's RTL, and this run does not judge it, because the sign-off bench has no frame that breaks the rule on a smaller D.
