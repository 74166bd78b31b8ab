Releases
========

``stereo_rerender`` has been released ten times, as releases 1.0 to 1.9. A release is a commit of this repository. It holds the RTL, constraints, flow, the project's checks and the documents, and the GDS, LEF, Liberty models, netlist, SPEF, constraints and pin order are rebuilt from it. Every release was signed off at 1.1 GHz (909 ps) by a full sign-off from a clean clone, with the lock and the record compared, and releases 1.0 to 1.6 also by a release run with the release bars. Releases 1.5 to 1.9 were signed off in the same way at 1.25 GHz (800 ps) as well, each on its own layout. Releases 1.0, 1.1, 1.3, 1.5, 1.6, 1.7, 1.8 and 1.9 are layouts built from RTL. Releases 1.2 and 1.4 are ECOs on the routed layout of the release before them.

Release history
---------------

Timing is the sign-off command's, in mode ``func``, setup at SS and hold at FF. Power is on the sustained workload at TT, and the SRAMs' share of it rests on their typical-only views, so the power figures are estimates. Each figure names the run that measured it. The clean-clone runs rebuilt the measured layout byte for byte and gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 16 17 17 17 17 17

   * -
     - 1.0
     - 1.1
     - 1.2
     - 1.3
     - 1.4
   * - Commit
     - 352e44d
     - 68fec21
     - cbe3fe9
     - c54b93f
     - b8be646
   * - Date
     - 2026-12-22
     - 2026-12-23
     - 2026-12-23
     - 2026-12-23
     - 2026-12-24
   * - Change
     - First release, from RTL to GDS on the outline fixed at RTL freeze
     - Power recovered at the same outline by clock gates on every SRAM and on more registers, scan chains stitched by clock gate and hold repaired before routing
     - ECO on release 1.1's layout that limits every interpolated sample to the codes 4 to 1,019 and buffers 60 inputs at their pins
     - New base-layer layout with release 1.1's pins and outline, one sample limit in stage g, black filler beats, a buffer at every port's pin and 812 spare cells in 58 groups
     - Metal-only ECO on release 1.3's layout that guards the row after a short row with 33 spare cells
   * - Sign-off runs
     - 11, 13
     - 22, 23
     - 28, 29
     - 33, 34 (on a1a6178)
     - 39, 40 (on 9aa9213), 41
   * - Release run
     - 14
     - 24
     - 30
     - 35
     - 42
   * - Setup slack
     - +41.5 ps (run 11)
     - +60.7 ps (run 22)
     - +7.5 ps (run 28)
     - +59.8 ps (run 33)
     - +59.8 ps (run 39)
   * - Hold slack
     - +10.7 ps (run 11)
     - +7.6 ps (run 22)
     - +7.6 ps (run 28)
     - +10.4 ps (run 33)
     - +10.4 ps (run 39)
   * - Power
     - 159.0 mW (run 11)
     - 85.7 mW (run 22)
     - 85.7 mW (run 28)
     - 86.1 mW (run 33)
     - 86.1 mW (run 39)
   * - Standard cell power
     - 26.2 mW (run 16, on run 13's build)
     - 22.75 mW (run 22)
     - 22.76 mW (run 28)
     - 23.12 mW (run 33)
     - 23.12 mW (run 39)
   * - Standard cell area
     - 14,549 um2 (run 11)
     - 14,390 um2 (run 22)
     - 14,406 um2 (run 28)
     - 14,389 um2 with the spares (run 33)
     - 14,389 um2 (run 39)
   * - Cells, synthesized
     - 63,290 (run 11)
     - 63,659 (run 22)
     - 63,641 from the patched RTL (run 28)
     - 63,657 (run 33)
     - 63,706 from the patched RTL (run 39)
   * - Cells, placed
     - 86,088 (run 11)
     - 82,238 (run 22)
     - 82,406, with 168 added by the ECO (run 28)
     - 84,912, with 812 spares (run 33)
     - 84,912, none added, removed, moved or resized (run 39)

Runs 11 and 22 ran outside the project's folder, where the lock is not compared. Runs 13 and 23 repeated them in the project's folder. Release 1.3's clean-clone sign-off ran on a1a6178. Between a1a6178 and c54b93f only the spare check's bad case, two pictures and documents changed, none of which the sign-off command reads. Release 1.4's first clean-clone run on 9aa9213 gave SIGNOFF PASS but stopped in the project's size breakdown, which b8be646 mends, and run 41 then ran ``make signoff`` on b8be646 end to end.

Open at each release
--------------------

Every release left the video outputs timed up to 58.6 ps more strictly in the flow than in sign-off at 909 ps, which errs on the safe side (run 10). On release 1.5's layout at 800 ps the difference was 14.5 ps of setup and 27.5 ps of hold at SS (run 51). From release 1.1 on, each release also lists that its timing models carry no power data (*Integration notes*, Power). The items below are those of each release.

Release 1.0:

- The cell count was above the requirements' estimate of 48,000 (63,290 synthesized). From release 1.1 on, the specification's planned size, the synthesized count, takes its place (*Specification*, Sizes).
- The views were read back at SS and FF in mode ``func`` only, with no model at TT and no scan shift read-back (run 12). Run 15 later read back the TT and scan shift models of the release 1.0 layout, 164 of 164 group slacks within 5 ps.

Release 1.1:

- The read-back of the views missed its 5 ps tolerance on 7 of 164 group slacks, all on ``vin_line_start`` and ``vin_frame_start`` at SS and TT (worst 5.9 ps). The miss stands as a row in that commit's ``signoff/pending`` (runs 22 and 23). Release 1.2's buffers at the input pins closed it (run 28).
- The models' longest clock tree path at SS was 7 ps later than the latest register's arrival. It was not traced.
- The worst hold slack at FF, 7.6 ps on an SRAM data input, leaves 1.6 ps over the 6 ps that a flat top may take from it (*Integration notes*, Hold in a flat top).
- There was no scan shift model at TT. Run 25 added one on the release 1.1 build, which then missed on 8 of 198 group slacks.

Release 1.2:

- The stage h paths behind the new limit had +7.5 ps of setup at SS, because the ECO could not resize start cells (runs 26 and 28). Release 1.3 took the limit into stage g.
- Filler beats of a row that the next line tick cuts off left as 0, a reserved code. Release 1.3 sends them as black.
- Release 1.1's scan patterns must be generated again, because stage h captures the new limit.
- The worst hold slack at FF stayed at 7.6 ps.
- A four-state run of the ``limits`` case without its first frame lost a row. Run 31 traced it to the occlusion fill, and release 1.3 mended it.

Release 1.3:

- The row after a short row took its occlusion fill's control from line store words that the short row left out. No case had a short row, so this was not run in four states. Release 1.4 guards that row (run 37).
- Scan patterns must be generated again, because the netlist and the chains are new. The project has no pattern generator, and the spare flip-flops are outside the chains.
- No trial metal-only change had been made on the spares. Release 1.4's ECO is the first.
- ``make bus-figures`` stopped in its hold pass at FF (``STA-2200``), so the bus tables stayed release 1.1's (run 34). Run 36 traced the stop to a full adder output without a net and wrote the tables from release 1.3's layout.
- The bench's cut-off count, its comparison with the model's filler beats and the first failing range run on release 1.2's RTL were made by hand, and no target repeats them (*Verification*, Cut-off rows).

Release 1.4:

- Scan patterns must be simulated or generated again, because the capture logic of ``u_view_disparity.late`` changed (*Design review*, Q10).
- A short row that the next tick also cuts off, a short row followed by an internal tick inside its frame, and rows wider than the first row of their frame are not run in four states. Their pixels are not specified (*Design review*, Q3).
- ``make signoff`` does not run the pin contract check, which needs release 1.1's rebuilt layout. The frozen table holds the pins against release 1.3's DEF, which run 34 checked against the contract.
- The hand-made bench counts of release 1.3 stand.

Limits and configuration
------------------------

Every release was signed off against the specification's limits at 1.1 GHz, ``signoff/stereo_rerender.limits.toml``, which every configuration includes. That file is byte for byte the same at all five release commits and in today's lock. Each configuration is the one at its release commit:

.. list-table::
   :header-rows: 1
   :widths: 8 24 30 38

   * - Release
     - Configuration
     - Frozen against
     - Goals beyond the limits
   * - 1.0
     - ``signoff/stereo_rerender.toml``
     - nothing
     - none
   * - 1.1
     - ``signoff/stereo_rerender.toml``
     - nothing
     - power at most 120 mW and standard cell area at most 14,549 um2, with standard cell power at most 23.5 mW in ``make check-targets``
   * - 1.2
     - ``signoff/stereo_rerender_eco.toml``
     - release 1.1's routed DEF, built in the same tree: ports, pins, pin order, outline, clock tree, placement
     - at most 168 cells added and 357 nets rerouted, none moved, removed or resized, and release 1.1's goals with standard cell power at most 23.5 mW
   * - 1.3
     - ``signoff/stereo_rerender.toml``
     - release 1.1's routed DEF, rebuilt from 68fec21 under ``build/release11/``: ports, pins, pin order, outline
     - power, standard cell power and area as release 1.2, setup at least +40 ps, hold at FF at least +7.565 ps (release 1.1's), and three planted faults
   * - 1.4
     - ``signoff/stereo_rerender_eco.toml``
     - release 1.3's routed DEF, built in the same tree: as release 1.2, and base layers
     - no cell added, removed, moved or resized, at most 80 nets rerouted, and release 1.3's goals, with no planted fault

At b8be646, ``signoff/stereo_rerender.toml`` is still release 1.3's configuration, which ``make signoff-13`` and ``make release-13`` run.

Rebuilding a release
--------------------

You can rebuild and sign off any release from its commit. Clone the repository into the project's folder, check out the commit, and run the sign-off with ``build/`` empty or a link to an empty folder::

  git clone REPOSITORY stereo_rerender && cd stereo_rerender
  git checkout b8be646            # release 1.4; c54b93f for 1.3, cbe3fe9 for 1.2, 68fec21 for 1.1, 352e44d for 1.0
  make signoff SIGNOFF_JOBS=12    # up to 36 GB
  make release SIGNOFF_JOBS=12

``make release`` runs on the build that ``make signoff`` left. At b8be646, ``make signoff`` lays out release 1.3 from its RTL, which that commit keeps unchanged, checks that its routed DEF hashes to run 33's (``make eco-start-check``), applies the ECO and signs it off. At c54b93f it also rebuilds release 1.1 from its commit under ``build/release11/`` (about 6 minutes) for the frozen table, so the clone must hold the history. At cbe3fe9 it lays out release 1.1, applies the ECO and signs it off. At 352e44d and 68fec21 it signs off the release's own layout.

.. list-table::
   :header-rows: 1
   :widths: 8 12 28 26 26

   * - Release
     - Commit
     - Routed DEF, SHA-256
     - ``make signoff``
     - ``make release``
   * - 1.0
     - 352e44d
     - not recorded (run 13 matched run 11's)
     - 45 minutes at 10 jobs (run 13)
     - 38 minutes (run 14)
   * - 1.1
     - 68fec21
     - 9e70172a178d... (run 22)
     - 43 minutes in the sign-off command (run 23)
     - 35 minutes (run 24)
   * - 1.2
     - cbe3fe9
     - 2a3a73e9b97e... (run 28)
     - 74 minutes at 8 jobs (run 29)
     - not recorded (run 30)
   * - 1.3
     - c54b93f
     - 0c4f31bc8740... (run 33)
     - 49 minutes (run 34)
     - 101 minutes at 4 jobs beside other work (run 35)
   * - 1.4
     - b8be646
     - f9130aab6e57... (run 39)
     - 63 minutes (run 41)
     - 39 minutes (run 42)

What a rebuild reports today
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outcomes in this section were derived from the files at each release commit, today's locked files, the sign-off command's lock check and the run records. No release was rebuilt to obtain them.

In the project's folder, the sign-off command's lock check compares the clone with today's locked files, not with those of the release's day. Since release 1.5 began, the lock holds four files, and a locked pending list:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Locked file
     - 1.0
     - 1.1
     - 1.2
     - 1.3
     - 1.4
   * - ``signoff/stereo_rerender.limits.toml``
     - equal
     - equal
     - equal
     - equal
     - equal
   * - ``signoff/stereo_rerender_1250.limits.toml``
     - missing
     - missing
     - missing
     - missing
     - missing
   * - ``tb/stereo_rerender_tb.sv``
     - older
     - older
     - older
     - equal
     - equal
   * - ``tb/models/ICGx1_ASAP7_75t_L.sv``
     - equal
     - equal
     - equal
     - equal
     - equal

The 1.25 GHz grade's limits came in with commit 38dbd0a, after release 1.4, so no release commit has them. Releases 1.0 to 1.2 carry the testbench that they were signed off with. The locked one is release 1.3's, which checks the range of every pixel beat and counts the filler beats (commits 41bde12, 0b55fa7 and d4f5c9d). The locked pending list is not one of the compared files, and its single row admits any row of a clone's own list, so an old commit that lacks it does not fail for that reason.

A rebuild of any release in the project's folder therefore ends in SIGNOFF FAIL from the lock check, and that failure cannot be listed as pending. The check's ``files`` item names the 1.25 GHz limits for releases 1.3 and 1.4, and the 1.25 GHz limits and the testbench for releases 1.0 to 1.2. Its other items pass. ``make signoff`` runs the project's checks after the sign-off command whatever its verdict, and each release then ends as follows, with make's status 2:

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Release
     - Commit
     - End of ``make signoff``
   * - 1.0
     - 352e44d
     - the project's checks pass as in run 13, then ``Sign-off verdict: FAIL``
   * - 1.1
     - 68fec21
     - stops at the read-back of the views, the miss listed in that commit's pending list (run 23), before the verdict line
   * - 1.2
     - cbe3fe9
     - the project's checks on the ECO layout pass as in run 29, then ``Sign-off verdict: FAIL``
   * - 1.3
     - c54b93f
     - stops at ``make bus-figures`` in its hold pass at FF (run 34), before the read-back of the views and the verdict line
   * - 1.4
     - b8be646
     - the project's checks of ``make eco-checks`` pass as in run 41, then ``Sign-off verdict: FAIL``

``make release`` ends in SIGNOFF FAIL for the same reason.

To judge such a rebuild, open ``report.json`` in ``build/signoff_full/`` (releases 1.0, 1.1 and 1.3) or ``build/signoff_eco/`` (releases 1.2 and 1.4). The rebuild stands for its release when all of the following hold:

- the lock is the only failed check, and its ``files`` item names exactly the files above
- every other check passes, so the timing, layout, function, goals and frozen table stand against the release's own configuration and the 1.1 GHz limits, which are today's locked copy
- the record check passes, which compares the figures with the commit's ``runs/signoff.csv``
- the routed DEF has the SHA-256 in the table above

If the ``files`` item also names ``signoff/stereo_rerender.limits.toml`` or the clock gate model, the clone does not hold the limits or model that the release was signed off with, and the rebuild does not stand. For release 1.3, run ``make views-check`` by hand, because make stops before it. Release 1.1's read-back is expected to miss as in run 23.

A clone outside the project's folder finds no lock, so its lock check is not applicable and the verdict rests on the other checks, as in runs 11 and 22. Use that only to confirm a release's figures, because nothing then holds the clone to any locked file.

Release 1.5
-----------

Release 1.5 is a 1.25 GHz speed grade of release 1.4's function on a new base-layer layout, with release 1.1's pins and outline. One layout, closed at 800 ps, is signed off at both grades: at 1.25 GHz with ``signoff/stereo_rerender_1250.toml``, which includes the grade's locked limits ``signoff/stereo_rerender_1250.limits.toml``, and at 1.1 GHz with ``signoff/stereo_rerender.toml``, which includes the specification's limits. Both configurations hold the frozen table against release 1.1's routed DEF (ports, pins, pin order, outline). The 1.1 GHz configuration keeps setup at least +40 ps at SS, hold at FF at least +7.565 ps and the three planted faults. Its goals of 24.6 mW in the standard cells and 15,300 um2 of cell area, with 28.0 mW at 1.25 GHz, replace release 1.1's 23.5 mW and 14,549 um2 (Specification, 1.25 GHz grade).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1 GHz (run 47)
     - 1.25 GHz (run 46)
   * - Setup slack at SS in ``func``
     - +59.4 ps (plane bus)
     - +38.4 ps (plane bus)
   * - Hold slack at FF
     - +9.7 ps
     - +9.7 ps
   * - Power on the workload at TT (estimate)
     - 86.00 mW
     - 97.28 mW
   * - Standard cell power
     - 23.04 mW
     - 26.12 mW
   * - Standard cell area with the spares
     - 14,508.7 um2
     - 14,508.7 um2
   * - Cells, synthesized and placed
     - 63,709 and 85,195
     - the same layout

The routed DEF has the SHA-256 5eb650594e54d9718bfbac3bf80f786eefde88cdf52bb3d93bf6e5fd889a5535. It was laid out with 4 threads, the Makefile's default, and a clean clone rebuilt it byte for byte (run 48). ``make signoff`` runs both configurations side by side, each with ``SIGNOFF_JOBS`` jobs, and then the project's checks at both grades. ``make release`` runs both with the release bars. Runs 46 and 47 signed the layout off in the working build with ``--record``, run 48 ran ``make signoff`` from a clean clone on commit bcecaf1, the release commit, and run 49 ran ``make release`` on the same build. Rebuild it as the releases above, with ``git checkout bcecaf1`` and ``make signoff SIGNOFF_JOBS=6`` (about 2 hours, up to 45 GB, because the two configurations overlap).

Release 1.5 changed these things against release 1.4:

* Release 1.4's guard of the row after a short row is in ``rtl/``, and the bench's twelve runs take ``late_short`` in place of ``late``.
* The census takes the row itself as its row above after a tick without a row, so ``short_internal`` (review Q3) passes in four states (run 44, Specification, Video timing and the input window).
* Synthesis and layout run at the grade's constraints (``constraints/func_1250.sdc``: 800 ps, 320 ps in, 360 ps out, 320 ps each way on the plane bus); ``constraints/func.sdc`` is release 1.3's file unchanged and signs off the same layout at 1.1 GHz.
* The first synthesis at 800 ps counts 63,753 cells, the planned size; both placements met every register path before the tree, with the plane bus at -25.9 ps against the -40 ps limit, so no RTL change was needed for timing (run 45).
* SLVT goes to the clock tree, the plane bus edge buffers and the paths that synthesis and the setup repairs find short, 16.3% of the cells (``make vt-share``).
* The 58 spare groups, the port buffers at their pins, release 1.1's pins and outline and the routing ECO stage are as in release 1.3.
* The goals of release 1.1 (23.5 mW, 14,549 um2) give way to 24.6 mW at 1.1 GHz, 28.0 mW at 1.25 GHz and 15,300 um2, because the faster grade spends area and power on speed; hold at FF keeps release 1.1's +7.565 ps.
* The grade was reviewed from the requirements and the specification alone (``doc/design_review.rst``, T1 to T4).

Release 1.5 leaves open the scan patterns of its chains (no pattern generator), the line timer rule that keeps a 1080p60 source at 148.5 MHz on the 1.1 GHz grade, ``short_internal`` in a later frame, and the items carried from earlier releases (README, Status).

Release 1.6
-----------

Release 1.6 adds the line period setting, a line timer period L and a pass delay E sent in a schedule packet, so that the block takes the 1080p60 and 1080p50 rasters at both clocks with D = 3L + 300 cycles (*Specification*, Line period setting). It is a new base-layer layout of release 1.5 with release 1.1's pins and outline, closed at 800 ps and signed off at both grades against the same locked limits as release 1.5: ``signoff/stereo_rerender_1250.limits.toml`` through ``signoff/stereo_rerender_1250.toml`` at 1.25 GHz and ``signoff/stereo_rerender.limits.toml`` through ``signoff/stereo_rerender.toml`` at 1.1 GHz, with release 1.5's goals (power at most 120 mW, standard cells at most 28.0 mW at 1.25 GHz and 24.6 mW at 1.1 GHz, setup at least +40 ps and hold at least +7.565 ps at 1.1 GHz, standard cell area at most 15,300 um2). The testbench is no longer among the locked files. Its diff against release 1.5 adds the setting's decoding and D checks and lets a run name several cases (run 52).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1 GHz (run 55)
     - 1.25 GHz (run 54)
   * - Setup slack at SS in ``func``
     - +67.3 ps (plane bus)
     - +46.3 ps (plane bus)
   * - Hold slack at FF
     - +8.2 ps
     - +8.2 ps
   * - Power on the workload at TT (estimate)
     - 87.19 mW
     - 98.63 mW
   * - Standard cell power
     - 24.23 mW
     - 27.48 mW
   * - Standard cell area with the spares
     - 14,860.3 um2
     - 14,860.3 um2
   * - Cells, synthesized and placed with the spares
     - 64,313 and 87,754
     - the same layout

The routed DEF has the SHA-256 e381f9a3b6738ff3..., the same with 4 and 8 threads (run 53). Runs 54 and 55 signed it off in the working build with ``--record``. Run 56 ran ``make signoff`` from a clean clone: its sign-off runs on 309062b gave SIGNOFF PASS at both grades with the lock, the frozen table and the record compared, and its views and project checks ran after the clone was brought forward to 48bd4a8, the release commit, which changes no input of the layout or of sign-off. ``make release`` on the same build then passed at both grades with the release bars (run 57).

Rebuild release 1.6 from a clean clone of its commit with ``make signoff``, which runs the two configurations one after the other with 12 jobs each by default, and ``make release``. ``SIGNOFF_SIDE_BY_SIDE=1`` runs them side by side, the second 10 minutes after the first. Each call writes one log per configuration, ``build/signoff_GRADE.DATE-TIME.log``, and refuses to start while another call uses the same folders.

Release 1.6 leaves open the scan patterns of its chains (no pattern generator), the 74.25 MHz 1080p24, 25 and 30 rasters, which are outside the setting's range, and the items carried from earlier releases (README, Status). Runs 60 to 62 came after the release and change no file of its layout. They added the cases of review V4, V5 and V7 (run 61), which pass on its RTL, and tests that catch the two mutants of the setting's logic that run 58 left open (run 60). Run 60 also found a miss in release 1.6's RTL: a frame that starts 90 cycles or more earlier than a fall of D allows loses its first row and sends its line start with components of 0, against *Specification*, Where the setting meets traffic. ``setting_early_far`` keeps it as a listed miss, and the next RTL release must mend it. Run 62 traced why the flow times the video outputs more strictly than sign-off. Run 63 measured power on raster traffic and found the standard cell power of steady lines above both grades' goals (41.5 mW at 1.25 GHz, 36.6 mW at 1.1 GHz in the workload's steady lines), which sign-off meets only as an average over the five-row workload with its ramp and drain.

Release 1.7
-----------

Release 1.7 mends two faults of release 1.6's RTL against the interface's output promises, with no new feature (*Specification*, Output timing). A frame that starts earlier than a fall of D allows has its first line start wait in the FIFO behind beats of the larger D. Release 1.6 gave such a row up 384 cycles after its tick and lost its beats. Release 1.7 keeps up to two rows whose line starts wait, gives a row up only when the FIFO discarded its line start, and holds a due event until the coded pixels before it have left. A row whose last beat lacks ``vin_line_end`` left its last part word unwritten in the line store and gained ``vout_line_end`` on its last beat. Release 1.7 writes the part word at the tick that ends the row, and each beat leaves with its own line end. It is a new base-layer layout with release 1.1's pins and outline, closed at 800 ps, and signed off at both grades against the same locked limits and goals as release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1 GHz (run 67)
     - 1.25 GHz (run 67)
   * - Setup slack at SS in ``func``
     - +57.9 ps (plane bus)
     - +37.0 ps (plane bus)
   * - Hold slack at FF
     - +8.7 ps
     - +8.7 ps
   * - Power on the workload at TT (estimate)
     - 86.31 mW
     - 97.63 mW
   * - Standard cell power
     - 23.35 mW
     - 26.48 mW
   * - Standard cell area with the spares
     - 14,979.5 um2
     - 14,979.5 um2
   * - Cells, synthesized and placed with the spares
     - 64,900 and 90,242
     - the same layout

The routed DEF has the SHA-256 87c1da8be5b2d2aa..., built with 4 threads (run 65). Run 66 renewed the record with the figure checks, because the standard cells' power moved by 3.6%. Run 67 ran ``make signoff SIGNOFF_SIDE_BY_SIDE=1 SIGNOFF_JOBS=7`` from a clean clone of eae2ee2, which rebuilt the DEF byte for byte. Its sign-off runs passed at both grades with the frozen table and the record compared, and its layout and grade checks passed once commit 76aa8cd gave the bus tables a rule for three paths of the line period setting. The clone lay outside the project's folder, so run 68 repeated both sign-off runs in the project's folder, where they passed with the lock compared as well. ``make release`` was not run on release 1.7.

Rebuild release 1.7 from a clean clone of its commit with ``make signoff``, as for release 1.6. It is a new layout, so main holds no ECO stage. The ECO stages of releases 1.2 and 1.4 run at their own commits, cbe3fe9 and b8be646, outside the build and CI.

Release 1.7 leaves open two listed misses of its RTL: a frame that starts so early after a fall of D that three of its rows reach the view side before its first line start leaves, or that its first row has not left by the view side's second tick after its own, loses most of its beats (``setting_early_wait_three`` and ``setting_early_full_25000``, run 65, and a row in ``signoff/pending``). It also leaves open the scan patterns of its chains, the 74.25 MHz rasters, the standard cell power of steady lines above both grades' goals (40.1 mW at 1.25 GHz and 35.4 mW at 1.1 GHz, run 66), and the items carried from earlier releases (README, Status).

Release 1.8
-----------

Release 1.8 is commit 193578a. It mends two faults of release 1.7's RTL against the specification's promise for a frame that starts earlier than a fall of D allows, with no new feature (*Specification*, Output timing). Release 1.7 lost most of such a frame's beats when its rows waited longer than two rows and one cut-off row could cover, and after such a frame no later row sent its pixels until reset. Release 1.8 keeps up to four waiting rows and claims each by its line start's row number, holds a due event behind the pixels of the row before it, lets the view side add a second cut-off row's pixels to the fillers still due without their gap codes, and sends those pixels no earlier than their D allows. Every row then places exactly its width in the stream, so the output side stays in step. It is a new base-layer layout with release 1.1's pins and outline, closed at 800 ps, and signed off at both grades against the same locked limits and goals as release 1.7.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1 GHz (run 73)
     - 1.25 GHz (run 73)
   * - Setup slack at SS in ``func``
     - +60.0 ps (plane bus)
     - +39.0 ps (plane bus)
   * - Hold slack at FF
     - +8.4 ps
     - +8.4 ps
   * - Power on the workload at TT (estimate)
     - 86.15 mW
     - 97.45 mW
   * - Standard cell power
     - 23.19 mW
     - 26.30 mW
   * - Standard cell area with the spares
     - 14,828.6 um2
     - 14,828.6 um2
   * - Cells, synthesized and placed with the spares
     - 65,994 and 86,895
     - the same layout

The routed DEF has the SHA-256 a1e12ba2f00facd8..., built in the working build (run 71) and again in the clean clone of run 73. Run 72 renewed the record with the figure checks, because the cell count and the wire length moved. Run 73 ran ``make signoff SIGNOFF_SIDE_BY_SIDE=1 SIGNOFF_JOBS=6`` from a clean clone of 9d590ee in the project's folder, which rebuilt the DEF byte for byte. Its sign-off runs passed at both grades with the lock, the frozen table and the record compared, its layout checks passed, and its grade checks passed once commit 9975ce2 gave the bus tables rules for three paths of the line period setting. Run 77 measured the steady lines' power on the same layout. ``make release`` was not run on release 1.8.

Rebuild release 1.8 from a clean clone of its commit with ``make signoff``, as for release 1.7. It is a new layout, so main holds no ECO stage. The ECO stages of releases 1.2 and 1.4 run at their own commits, cbe3fe9 and b8be646, outside the build and CI.

Release 1.8 leaves open two mutants of its early-frame logic that survive every case without a reason (``coded_exact`` and ``pending_off``, runs 74 and 75, and a row in ``signoff/pending``), the weaknesses of the early-frame handling listed in *Verification*, the scan patterns of its chains, the 74.25 MHz rasters, the standard cell power of steady lines above both grades' goals (40.0 mW at 1.25 GHz and 35.3 mW at 1.1 GHz, run 77), and the items carried from earlier releases (README, Status).

Release 1.9
-----------

Release 1.9 is commit 2135fec. It mends two faults of release 1.8's RTL in the output side, with no new feature (*Specification*, Output timing). After a row later than 48j + 890 whose tail the next tick cut off, a filler without a gap code waited for the 9-cycle bound that serves frames starting early, and every later row of the frame left hundreds of cycles late behind it. In a frame that starts early, a row in which the FIFO discarded a pixel event stopped at its last kept event and lost the code-less pixels before the discarded one. Release 1.9 holds code-less pixels to the bound only in late mode, checks with a second assertion that outside late mode no due event waits for the row before it, and keeps the position of a row's first discarded event in the FIFO entry of its last kept event, where the row stops. It is a new base-layer layout with release 1.1's pins and outline, closed at 800 ps, and signed off at both grades against the same locked limits and goals as release 1.8.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1 GHz (run 81)
     - 1.25 GHz (run 81)
   * - Setup slack at SS in ``func``
     - +60.3 ps (plane bus)
     - +39.3 ps (plane bus)
   * - Hold slack at FF
     - +8.6 ps
     - +8.6 ps
   * - Power on the workload at TT (estimate)
     - 87.10 mW
     - 98.53 mW
   * - Standard cell power
     - 24.14 mW
     - 27.38 mW
   * - Standard cell area with the spares
     - 14,892.9 um2
     - 14,892.9 um2
   * - Cells, synthesized and placed with the spares
     - 66,378 and 88,688
     - the same layout

The routed DEF has the SHA-256 cc5fa2d17c1a3f2a..., built in a build folder of its own (run 79) and again in the clean clone of run 81. Run 80 renewed the record with the figure checks, because the standard cell power moved by 4.1%, beyond the record's 2%. Run 81 ran ``make signoff SIGNOFF_SIDE_BY_SIDE=1 SIGNOFF_JOBS=6`` from a clean clone of bc201e8 in the project's folder, which rebuilt the DEF byte for byte. Its 1.25 GHz run passed with the lock, the frozen table and the record compared. Its 1.1 GHz run was stopped by the kernel when the machine ran out of memory with other work beside the two runs, and passed when it ran again alone in the same clone. The rest of the recipe then ran by hand in the same order, and the views, the layout checks, the grade checks and the verdict script passed. Run 82 measured the steady lines' power on the same layout. ``make release`` was not run on release 1.9.

Rebuild release 1.9 from a clean clone of its commit with ``make signoff``, as for release 1.8, with nothing heavy running beside it. It is a new layout, so main holds no ECO stage. The ECO stages of releases 1.2 and 1.4 run at their own commits, cbe3fe9 and b8be646, outside the build and CI.

Release 1.9 leaves open the two mutants of release 1.8's early-frame logic that survive every case without a reason (``coded_exact`` and ``pending_off``, run 79, and a row in ``signoff/pending``), the weaknesses of the early-frame handling listed in *Verification*, the scan patterns of its chains, the 74.25 MHz rasters, the standard cell power of steady lines above both grades' goals (41.0 mW at 1.25 GHz and 36.1 mW at 1.1 GHz, run 82), and the items carried from earlier releases (README, Status).
