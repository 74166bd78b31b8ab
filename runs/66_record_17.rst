Release 1.7: sign-off record and steady-line power
===================================================

Runs: the sign-off command on run 65's layout (DEF 87c1da8b...) in the working build at commit d46942f, with the checks whose figures the record holds, first at 1.25 GHz and then at 1.1 GHz::

  signoff run signoff/stereo_rerender_1250.toml -j 4 --only bench,size,placement,routing,power,slack,constrained,exceptions,goals,record --record --out build/record_1250
  signoff run signoff/stereo_rerender.toml -j 4 --only bench,size,placement,routing,power,slack,constrained,exceptions,goals,record --record --out build/record_1100

Then ``make workload-power-steady`` at both grades, which runs the power check alone with the sustained workload's two steady lines as its window (run 63).

Record
------

The first power checks on the new layout (``--only power``) showed the standard cells' power 3.6% below release 1.6's record, beyond the record check's 2%, so the record was renewed before a whole run compared it. Each run passed every check it ran and wrote its 15 figures to ``runs/signoff.csv``, which commit eae2ee2 holds. The record check itself reads N/A in these runs (``15 figures were written to runs/signoff.csv, not compared``). Run 67 compares the record.

==================================== ================ ================ ================ ================
Figure                               1.6 at 1.25 GHz  1.7 at 1.25 GHz  1.6 at 1.1 GHz   1.7 at 1.1 GHz
==================================== ================ ================ ================ ================
Setup slack at SS (plane bus)        +46.27 ps        +36.95 ps        +67.27 ps        +57.95 ps
Setup slack at SS, registers         +65.0 ps         +53.6 ps         +174.0 ps        +160.7 ps
Hold slack at FF                     +8.17 ps         +8.73 ps         +8.17 ps         +8.73 ps
Power on the workload at TT          98.63 mW         97.63 mW         87.19 mW         86.31 mW
Standard cell power                  27.48 mW         26.48 mW         24.23 mW         23.35 mW
Standard cell area with the spares   14,860.3 um2     14,979.5 um2     the same         the same
Synthesized cells                    64,313           64,900           the same         the same
Timed endpoints                      125,871          126,355          the same         the same
Wire length                          1.594 m          1.547 m          the same         the same
==================================== ================ ================ ================ ================

The 1.1 GHz register figure is a port path (``scan_in[2]`` to ``u_input.tag_write[4]``). The worst hold at FF is now the line store's slot 5 register into an SRAM write data pin (``u_line_store.g_field[5].right[14]``), at +8.73 ps against the 1.1 GHz goal of +7.565 ps.

Steady lines
------------

=========================== ================ ================ ================ ================
Figure                      1.6 at 1.25 GHz  1.7 at 1.25 GHz  1.6 at 1.1 GHz   1.7 at 1.1 GHz
=========================== ================ ================ ================ ================
Total power                 113.87 mW        112.50 mW        100.60 mW        99.40 mW
Standard cells              41.51 mW         40.14 mW         36.58 mW         35.37 mW
=========================== ================ ================ ================ ================

The windows are 55,360.8 to 81,434.4 ns at 1.25 GHz and 62,903.7 to 92,529.8 ns at 1.1 GHz, as in run 63. The standard cells stay above the goals of 28.0 and 24.6 mW in these lines, which sign-off meets only as the average of the five-row workload. Total power stays under 120 mW. The raster windows of run 63 were not run again on this layout.

Not run
-------

The ``ir``, ``gatesim``, ``mutants`` and other checks outside the list above ran only in run 67.
