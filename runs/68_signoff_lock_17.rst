Release 1.7: sign-off in the project's folder with the lock
===========================================================

Runs: both sign-off configurations on run 65's layout in the working build (``/work``'s checkout, build folder a link under ``/var/cache``), at commit ad78c18 with the ``signoff/pending`` row that commit c75f4ab holds, side by side with ``scripts/signoff_runs.sh`` as ``make signoff`` calls it::

  scripts/signoff_runs.sh -j 7 signoff/stereo_rerender_1250.toml build/signoff_1250   (07:51 UTC)
  scripts/signoff_runs.sh -j 6 signoff/stereo_rerender.toml build/signoff_1100        (07:59 UTC)

Run 67's clone lay outside the project's folder, where the sign-off command finds no locked files, and its lock check read N/A. These runs repeat both sign-off runs where the lock is compared. Between eae2ee2 and ad78c18 no input of the layout or of sign-off changed but documents and run records, and the pending row is the project's own, which sign-off does not judge.

.. code-block:: text

   SIGNOFF PASS stereo_rerender_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS stereo_rerender: 31 passed; not applicable: antenna, rebuilt, levels

Both runs passed the lock, the frozen table and the record, and the 1.1 GHz run caught its three planted faults. Every figure equals run 67's: setup +36.95 and +57.95 ps (plane bus), hold +8.73 ps, power 97.63 and 86.31 mW, standard cells 26.48 and 23.35 mW, and 14,979.5 um2. The 1.25 GHz run took 73 minutes and the 1.1 GHz run 89, while run 67's clone ran its views and checks beside them. The working tree moved on to 6796af4 while they ran, which changes only documents and the bus tables' script.

The views and project checks were not run again in this folder. They are run 67's, on the same DEF.
