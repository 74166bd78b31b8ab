Sign-off of release 1.3 from a clean clone
==========================================

Run: a clean clone of commit a1a6178 in the project's folder, ``build/`` linked to an empty folder, ``make signoff SIGNOFF_JOBS=12``. It synthesized the RTL, laid it out to GDS (routed DEF SHA-256 0c4f31bc87408326..., the same as run 33), wrote the views, rebuilt release 1.1 from commit 68fec21 under ``build/release11/`` (routed DEF 9e70172a178d..., that of run 22), ran the sign-off command in full and then the project's checks. The make took 49 minutes.

The sign-off command gave SIGNOFF PASS with the lock and the record compared::

  PASS  frozen       4 of 4 items passed
  PASS  goals        8 of 8 items passed
  PASS  faults       3 of 3 items passed
  SIGNOFF PASS stereo_rerender: 31 passed; not applicable: antenna, rebuilt, levels

The project's checks passed in order: scan shift through all 16 chains with its broken-chain case, the four-state reset check, the cost store bench, the bank latency run, the pin contract check and its bad case, the port buffer check and its bad case, and the spare check. The spare check's bad case then failed: its third edit named the tie net by its old name (``spare_input_2_tie``, renamed ``spare_input_2_low`` in run 32), so the edit did not apply and the expected message was missing. The check itself had caught the other two edits. Commit c54b93f changes only that target in the Makefile. In the same clone, updated to c54b93f, the rest ran by hand: the spare check's bad case (all three edits caught), the size breakdown, ``make four-state-limits`` (four states and five two-state starts pass), the target check (``TARGETS PASS``) and the read-back of the views (``VIEWS CHECK PASS``, 198 group slacks within 5 ps).

``make bus-figures`` failed at FF::

  Bus figures: 1241 groups timed for setup at SS, written to build/checks/buses/slow.jsonl
  [ERROR STA-2200] get_property was given no object. The call within found nothing.
  Error: bus_slack.tcl, 246 STA-2200

Its setup pass at SS finished, and the hold pass at FF stopped on a path query that returned nothing. The cause was not traced, so the bus tables (``doc/bus_tables.rst``) and the bus plan's routed slacks are still release 1.1's, and the miss is listed open. ``make signoff`` on c54b93f was not run again from the start, so its run from a clean clone ends at the bus figures.
