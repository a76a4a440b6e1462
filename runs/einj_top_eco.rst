.. ============================================================================
.. einj_top_eco.rst : top level, incremental ECO on the routed database
.. ============================================================================

==================================================
Top Level: Incremental ECO on the Routed Database
==================================================

1 Cause of the Earlier Dirty Route
==================================

The earlier ECO (Top Level: Second Pass Against the Passing Lane, section 7)
routed to 0 violations in the router and still read thousands of min-area,
corner-spacing and V1 enclosure markers in sign-off. The route was clean,
and the database was damaged after it. extract_parasitics first reorders
every wire of the block (the database's wire ordering, which rebuilds each
net's wire from its shapes), and the rebuilt wires carry none of the
router's patches. The old eco.tcl extracted twice in the session that wrote the
database, once before the repair and once after the route, and wrote the
database after the second extraction. The flow's final report writes
6_final.odb and the DEF before it extracts, so the flow's own route never
met this.

It was shown on the lane's signed-off database (6_final.odb of the pass-2
snapshot), which was read, extracted and written again with nothing else
changed. The wire entries of the routed nets are counted in the following
table, by opcode of the database's wire encoding.

================================ ============ ============== ===============
Database                         Wire entries Patches (RECT) Sign-off routing
================================ ============ ============== ===============
Lane 6_final.odb, as routed      2,419,951    39,353         pass
Same, after extract_parasitics   1,118,447    0              fail
Top 6_final.odb, flow's route    6,928,174    105,496        pass (recorded)
Top 5_4_eco.odb, earlier ECO     3,164,426    0              fail (recorded)
================================ ============ ============== ===============

The two lane rows were judged by ``signoff run --only routing`` with one
configuration copy each, differing only in files.odb. The extracted copy
read::

    FAIL  routing      5 of 11 items passed, 121 s
      fail rules/Min_Area/M2: 8927 ...
      fail rules/Corner_Spacing/M3: 1719 ...
      note: no wire has a patch: extract_parasitics drops them, so write
      the database and the DEF before it

together with Min_Area 564 on M3 and 121 on M4, and Corner_Spacing 186
on M2 and 157 on M4. The copy as routed read PASS, 6 of 6
items. The top's earlier ECO database holds no patch at all, against
105,496 in the flow's route of the same placement, which accounts for the
M2 min-area, corner-spacing and V1.M2.EN.2 markers of its sign-off run.
The 19 M2 shapes missing from its GDS and the short pin stubs are
consistent with the same rewrite and were not traced further.

The script of the trial that kept the untouched wires (627,818
violations, broken nets, signal 11) is not in the repository's history.
If it extracted before its repair, as the committed stage did, the router
started from wires that the reordering had rebuilt without patches. That
trial was not repeated in its old form. With the extraction moved out of
the session, the same kind of route on the lane kept 99.9% of its wires
and routed clean (section 3).

The router's own settings were compared with the flow's detailed route
stage line by line. The earlier ECO left out -droute_end_iter 64 (also
the router's upper bound), -drc_report_iter_step 5 and -output_maze,
repaired antennas once rather than up to MAX_REPAIR_ANTENNAS_ITER_DRT
times, and sourced FASTROUTE_TCL and global_route_pre.tcl again. The
database already holds the layer range M2 to M7, clock layers M4 to M5 and
the 0.25 adjustments, so those lines changed nothing, and none of these
differences can remove patches from written wires. They are aligned with
the flow in the new stage all the same.

2 Incremental ECO
=================

eco.tcl now runs the following steps on 5_route.odb:

1. The routed database is extracted in a separate session
   (flow/common/extract_spef.tcl, run by the stage's recipe), and the
   SPEF is read for the slow and fast corners. Nothing in the ECO's own
   session extracts before the database is written.
2. Cells, their masters and every net's pins are recorded. A pin is
   recorded by instance, terminal, orientation, location and the shapes
   of its master terminal, so a Vt swap, which keeps the footprint,
   leaves the net's wire alone.
3. Fillers are removed and global routing starts in incremental mode.
4. The edits are those of the earlier stage: stray clock sinks onto
   leaves, repair_design with the flow's slew margin, setup by Vt swap and
   sizing, hold by repair_timing.
5. Unchanged cells are locked around detailed_placement.
6. odb::dbWire_destroy runs only on nets whose pins changed or moved, and
   global routing ends its incremental run, which gives those nets new
   guides.
7. detailed_route runs on the database with its wires and exactly the
   arguments of the flow's detailed route stage. A DRT-1231 pin without
   access point removes that net's wire too and starts the route again
   (up to four times). Antennas are repaired as in the flow.
8. Fillers and supplies as in the flow, then write_db, and only then
   extraction for the stage's closing report and 5_4_eco.spef.

3 Results
=========

The lane was the first trial, run with ECO_SETUP_MARGIN = 10 and
ECO_HOLD_MARGIN = 14 on the command line, so that the repair had a little
to do. The top ran with its config.mk as it stood at the start of the run
(SLEW_MARGIN 35, ECO_SETUP_MARGIN 5, ECO_HOLD_MARGIN 5). Both ran through
ORFS's run target with NUM_CORES = 4 on four pinned cores, on a machine
shared with other runs. The figures are given in the following table.

=============================== ===================== =====================
Figure                          Lane trial            Top
=============================== ===================== =====================
Before: setup / hold / slew     +0.4 / +12.5 ps / 0   -6.6 / -4.7 ps / 12
Repair                          5 buffers, 4 resized, 142 buffers and 54
                                14 hold buffers       resized (slew), 6
                                                      resized (setup), 45
                                                      hold buffers
After repair (routed SPEF)      +10.4 / +14.0 ps / 0  +7.4 / +5.0 ps / 0
Nets rerouted / wires removed   40 / 21 of 24,564     409 / 222 of 63,504
Router, after its first pass    496                   3,564
Router, final                   0                     not reached
DRT-1231                        none                  none until stopped
After route, extracted          +11.1 / +14.0 ps / 0  not reached
Patches in the final database   39,354                not reached
Sign-off routing                pass (6 of 6)         not run
Sign-off drc                    pass (36 of 80        not run
                                windows)
Sign-off lvs                    pass (7 of 7)         not run
Detailed route                  24 min                stopped after ~70 min
Whole ECO stage                 26 min                stopped after 75 min
=============================== ===================== =====================

The lane's route kept the repair's slack (hold +14.0 ps before and after),
where the earlier route from the guides had moved the top's setup by
15.7 ps and hold by 12.1 ps. The lane's final report and GDS were made as
the Makefile's ECO final recipe makes them (do-6_1_fill.sdc,
do-6_final.sdc, the ECO database copied to 6_1_fill.odb, do-6_report,
do-gds), and sign-off read::

    PASS  lvs          7 of 7 items passed, 66 s
    PASS  routing      6 of 6 items passed, 241 s
    PASS  drc          3 of 3 items passed, 792 s

The top's run ended its router's first pass at 3,564 violations, against
24,891 in the flow's route of the same placement and 24,952 in the
earlier ECO's route from the guides, and was at 2,972 violations 30% into
its second pass when the kernel's out-of-memory killer stopped it::

    Out of memory: Killed process 16018 (openroad.bin) total-vm:27308840kB,
    anon-rss:26708644kB

Another detailed route of the top (eight threads, about 25 GB) ran on the
same machine at the time, and each needs about 26 GB of its 47 GB. A
second attempt was stopped by hand before its router started, for the
same reason. The top's verdict is therefore open.

The incremental route is not cheaper than a full one, because the router
still sweeps the whole die in its first passes. Its first pass on the top
took 2 h 46 min of CPU time (42 minutes on four threads), against 2 h 33
min (20 minutes on eight) for the flow's route. On the lane the whole
route took 24 minutes on four threads against the flow's 18 on eight.

4 Not Checked
=============

Only the routing, drc and lvs groups of sign-off were run on the ECO
databases, not the full run, so slack, clocks and electrical were not
judged by sign-off. drc reads the sampled windows that sign-off draws by
default. The DRT-1231 retry was not exercised in these runs (the top's routed database of commit dd323e4 later met it twice, section 21 of the closure record), and the lane has no
stray clock sinks to move. The trial runs made
their SPEF in a child session started by eco.tcl with the same four
commands as extract_spef.tcl. On the lane, extract_spef.tcl run through
ORFS wrote the same SPEF, byte for byte but for its date line.
