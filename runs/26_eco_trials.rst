ECO trials: where the sample limit goes
=======================================

Runs: ``make eco-layout THREADS=8`` on release 1.1's routed database (``base/6_final.def`` SHA-256 9e70172a178d..., run 22), one trial after another, each read in the ECO stage's own log (``5_eco.log``, the layout tool's timing on the extracted DEF) and, where noted, in OpenROAD's STA on the same DEF and SPEF. Sign-off read the last trial (run 27).

Release 1.1 gives the 40 sample registers of stage g +91.1 ps of setup at SS on their data pins and +137.2 ps on the paths out of them into stage h.

The first two trials put the new limit in stage g, behind the old one on the registers' data pins, as in the first RTL patch. The data pins' drivers are AOI21xp33 and OA21 cells of the old limit, and the new gates added two loads to each. The path of ``sample_g[0][2]`` in the second trial, as OpenSTA times the extracted DEF::

     3    3.4  126.5   64.9 1199.7 ^ u_synthesis._28601_/Y (AOI21xp33_ASAP7_75t_L)
     2    1.5   51.7   29.2 1228.9 v u_synthesis.sample_limit_0_zeros_76/Y (NOR2x1_ASAP7_75t_SL)
     1    0.6   11.8   27.4 1256.3 v u_synthesis.sample_limit_0_low_upper/Y (AND2x2_ASAP7_75t_SL)
     1    0.5   17.9   35.7 1292.0 v u_synthesis.sample_limit_0_bit2/Y (AO222x2_ASAP7_75t_SL)
                             -21.8   slack (VIOLATED)

The AOI21xp33 went from 26 to 65 ps with 126 ps of slew, and the start cells may not be resized, so stage g cannot take the limit. The RTL patch was changed to take the limit of the registers' outputs ahead of stage h (``limited_g``), and the later trials did the same in the layout.

===== ============================================= ==================== =============================================
Trial Limit                                         Setup at SS          Note
===== ============================================= ==================== =============================================
1     stage g, OR4 and AND4 detection, LVT          -21.4 ps (stage g)   two more loads on each AOI21xp33 data driver
2     stage g, pairs and halves, AO222, SLVT        -27.3 ps (stage g)   the same drivers, 126 ps of slew
3     stage h, pairs and halves, OA222, LVT         -11.4 ps (stage h)   OpenSTA read +13.9 ps on the worst path
4     stage h, BUFx2 at each QN, SLVT               +11.1 ps (stage h)   OA222 beside its register, 4.7 fF to its loads
5     stage h, no buffers, SLVT, OA222 midway       +4.7 ps (stage h)    QN of bit 8 of sample 3 at 10.4 fF, 115 ps
6     stage h, buffers, SLVT, OA222 midway          +7.7 ps (stage h)    sign-off read +8.2 ps (run 27)
===== ============================================= ==================== =============================================

The worst path of stage h starts at a register of bits 9 to 2, passes the limit into bit 0 and runs the whole carry chain of an eye difference into ``chroma_distance_h``. Its QN nets are already long (5.8 fF on ``sample_g[3][8]`` in release 1.1), so the two pair gates of trial 5 slowed them by about 10 ps, and the buffers of trials 4 and 6 cost about 30 ps but keep that load off QN. Trial 6 is the ECO's logic.

Faults of the stage script that these trials found, each fixed before the next:

* Cell and net of one name (``u_synthesis.sample_limit_0_bit0``) stopped sign-off's netlist reader. The nets are now ``u_synthesis.limited_*``.
* The repair loops read fill cells that the placement had taken out, and a repair that found nothing to do still left three nets for the incremental router, which the final report then found open (RCX-0577). The stage now keeps names rather than handles, and routes and extracts again after every repair.
* The first detailed route after the edit left opens at three ``vout_data`` pins that the ECO did not touch, in every trial. Their wires are taken off and routed again, and the second round is clean.
* A setup margin of 20 ps in the repair found 14 endpoints and changed no cell, because every start cell and net is held; the margin is back at 0.

Not checked in these trials: the scan shift mode, and any sign-off check other than those of run 27.
