Release run of release 1.5
==========================

Run: ``make release SIGNOFF_JOBS=10`` in the clone of run 48, on the same build, at commit bcecaf1. Both configurations ran with the release bars, the second 40 minutes after the first.

A watcher script of the session started ``make release`` when run 48's 1.25 GHz run finished, and a second copy of it, started by mistake with another stagger, did the same at the same second. The second 1.25 GHz run stopped at once on the folder that the first was using::

  SIGNOFF ERROR: another run is using /var/cache/rel15_build/signoff_release_1250; give another --out

Both wrote into the same log. The first ``make release`` was stopped before it could start a second 1.1 GHz run, and the first 1.25 GHz run went on to the end alone. ``make release`` of the second copy started the 1.1 GHz run and read both reports. The report files, not the logs, hold the verdicts below.

Result
------

============== ================================================================================
Configuration  Verdict with the release bars (``build/signoff_release_GRADE/report.json``)
============== ================================================================================
1.25 GHz       SIGNOFF PASS stereo_rerender_1250: 30 passed, lock and record compared
1.1 GHz        SIGNOFF PASS stereo_rerender: 31 passed, lock and record compared, three faults caught
============== ================================================================================

Both runs gave run 48's figures exactly, and ``make release`` of the second copy ended with status 0 after ``Sign-off verdict: stereo_rerender_1250: PASS (release)`` and ``Sign-off verdict: stereo_rerender: PASS (release)`` (08:12 to 09:01 UTC for the 1.1 GHz run). ``signoff/pending`` is empty, so nothing was open.

CI
--

``.ci/run`` on a clean clone of commit 73fb1ed, whose sources equal bcecaf1's, with an empty ``HOME``, passed in 15 minutes 57 seconds while the 1.1 GHz release run shared the machine. It runs the bench at both grades, coverage and mutants, the model self-test, the cases check, the cost store and bank latency runs with their bad cases, synthesis and placement at 800 ps, equivalence, early sign-off of both configurations, the floorplan check (16 chains traced), the placed timing check, and the four-state runs with their bad cases. An earlier attempt on 289dbee failed in the early sign-off of the 1.25 GHz configuration, whose timing session ended on signal 15 with no output while two sign-off runs loaded the machine (the cause was not traced), and one on 493b30c failed in the floorplan check, which 7e9b1ad mends (clock inverters in a chain).

