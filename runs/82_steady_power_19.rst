Release 1.9: power in the workload's steady lines
=================================================

Runs: ``make workload-power-steady GRADE=1250 THREADS=4`` and then ``GRADE=1100`` in the build folder of run 79 (DEF cc5fa2d1..., the layout that run 81 rebuilt byte for byte), beside run 81's sign-off runs. Each is the sign-off command's power check alone (``--only power``) on the workload, averaged over its two steady lines, where a row arrives, one is in its passes and one leaves.

========================= =============== =============== ============== ==============
Figure                    1.8 at 1.25 GHz 1.9 at 1.25 GHz 1.8 at 1.1 GHz 1.9 at 1.1 GHz
========================= =============== =============== ============== ==============
Power in the steady lines 112.36 mW       113.32 mW       99.27 mW       100.11 mW
Standard cells            40.00 mW        40.96 mW        35.25 mW       36.09 mW
========================= =============== =============== ============== ==============

.. code-block:: text

   Raster power: 113.32 mW, standard cells 40.96 mW, over 26.1 us
   Raster power: 100.11 mW, standard cells 36.09 mW, over 29.6 us

The standard cells stay above both grades' goals in steady traffic (28.0 and 24.6 mW), as in release 1.8 (run 77), and draw about 1 mW more, as over the whole run (run 80). The total stays under 120 mW. ``make raster-power-steady`` was not run.
