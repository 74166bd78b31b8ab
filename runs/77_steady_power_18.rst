Release 1.8: power in the workload's steady lines
=================================================

Runs: ``make workload-power-steady GRADE=1250 THREADS=4`` and ``GRADE=1100``, side by side in the working build on run 71's layout (DEF a1e12ba2...), after run 73's sign-off runs had ended. Each is the sign-off command's power check alone (``--only power``) on the workload, averaged over its two steady lines, where a row arrives, one is in its passes and one leaves.

========================= =============== =============== ============== ==============
Figure                    1.7 at 1.25 GHz 1.8 at 1.25 GHz 1.7 at 1.1 GHz 1.8 at 1.1 GHz
========================= =============== =============== ============== ==============
Power in the steady lines 112.50 mW       112.36 mW       99.40 mW       99.27 mW
Standard cells            40.14 mW        40.00 mW        35.37 mW       35.25 mW
========================= =============== =============== ============== ==============

.. code-block:: text

   Raster power: 112.36 mW, standard cells 40.00 mW, over 26.1 us
   Raster power: 99.27 mW, standard cells 35.25 mW, over 29.6 us

The standard cells stay above both grades' goals in steady traffic (28.0 and 24.6 mW), as in release 1.7 (run 66), while the total stays under 120 mW. The sign-off configuration judges the whole five-row run, where they meet the goals (run 73). ``make raster-power-steady`` was not run.
