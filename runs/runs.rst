.. ============================================================================
.. runs.rst : table of the runs that decided something
.. ============================================================================

==============================
Gallegos-EINJ Runs
==============================

1 Table of Runs
===============

Each run that decided something is given in the following table. Timing is
at SS with 5% derates and the specification's uncertainty. A dash marks a
figure that the stage does not give. The records beside this file hold the
tool lines and the diagnosis of each.

============================ ============ ========== ======= ========== ======== ===== ========== ==========================
Run                          Stage        WNS ps     TNS ps  Hold ps    Overflow DRC   Area um2   Record
============================ ============ ========== ======= ========== ======== ===== ========== ==========================
lane, R = 4                  placement    +98.9      0       +1.2 (FF)  -        -     3,877      einj_lane_place.rst
lane, R = 2                  placement    +100.6     0       +1.1 (FF)  -        -     3,273      einj_lane_place.rst
lane, R = 2, stitched        routed       +4.0       0       -1.1 (FF)  0        0     3,660      einj_lane_route.rst
lane, sign-off               signoff      -136.9     -       -22.9 (FF) -        0     3,660      einj_lane_signoff.rst
top, first stitched place    placement    -34.5      -       -          -        -     -          einj_top_place.rst
top, channels freed          placement    +4.2       0       -13.4 (FF) -        -     -          einj_top_place.rst
lane, expander fixed         routed       +9.5       0       -0.8 (FF)  0        0     3,664      einj_lane_route.rst
lane, no FSM recoding        signoff      +9.8       0       -7.6 (FF)  0        0     3,656      einj_lane_route.rst
lane, routed ECO (dropped)   routed       -31.4      -47.5   +6.5 (FF)  0        0     -          einj_lane_route.rst
lane, scan input budget      signoff      +23.4      0       +10.8 (FF) 0        0     3,649      einj_lane_signoff.rst
top, trial tree (core_clk)   global route +0.5       -       +13 (FF)   0        -     -          einj_top_route.rst
top, first full pass         signoff      -11.4      -       +10.7 (FF) 0        0     7,225      einj_top_route.rst
lane, serdes budget at pin   signoff      +3.7       0       +12.2 (FF) 0        0     3,579      einj_lane_signoff.rst
top, trial tree and margins  global route -26.5      -26.5   +5.5       0        -     6,586      einj_top_closure.rst
top, 16-word log buffers     global route -          -       -          overflow -     9,444      einj_top_closure.rst
top, band of 108 um          global route +9.0       0       +9.5       0        -     9,389      einj_top_closure.rst
top, second pass             signoff      -6.6       -17.8   -4.7 (FF)  0        0     9,389      einj_top_closure.rst
lane, ECO trial (20/15 ps)   routed ECO   +9.7       -       +13.4 (FF) -        0 (*) -          einj_top_closure.rst
top, ECO (now off)           signoff      -5.2       -5.2    -7.1 (FF)  -        fail  9,392      einj_top_closure.rst
lane, 62% outline            signoff      +6.2       0       +9.9 (FF)  0        0     3,573      einj_lane_signoff.rst
top, Vt swaps on pass 2      routed ECO   +5.2       -       +5.3 (FF)  -        -     -          einj_top_closure.rst
top, tree at 25/15 ps        clock tree   -          -       -24.7      -        -     -          einj_top_closure.rst
top, third pass              global route +14.0      0       -          0        -     -          einj_top_closure.rst
top, third pass Vt swaps     routed ECO   +5.0       -       -1.3 (FF)  -        -     -          einj_top_closure.rst
top, third pass              signoff      +5.0       0       -1.3 (FF)  0        0     9,444      einj_top_closure.rst
lane, delay cells HB1-HB4    routed       +2.1       0       -          0        -     3,641      einj_lane_signoff.rst
lane, delay cell HB1xp67     signoff      +7.4       0       +9.4 (FF)  0        0     3,534      einj_lane_signoff.rst
top, leaves at their sinks   global route +13.2      0       +6.3 (FF)  0        -     -          einj_top_closure.rst
release 1.0, lane            signoff      +6.2       0       +9.9 (FF)  0        0     3,573      doc/release.rst
release 1.0, top             signoff      +5.0       0       -1.3 (FF)  0        0     9,444      doc/release.rst
top, leaves at their sinks   timing only  +6.4       0       +5.1 (FF)  0        -     -          einj_top_closure.rst
full build 7fb4324, lane     signoff      +7.4       0       +9.4 (FF)  0        0     3,534      einj_top_closure.rst
full build 7fb4324, top      signoff      +5.1       0       +4.5 (FF)  0        0     9,461      einj_top_closure.rst
top, stray search widened    clock tree   -          -       -          -        -     -          einj_top_closure.rst
top, stray search widened    global route -3.2       -7.8    +10.0      0        -     -          einj_top_closure.rst
full build ed09a94, lane     signoff      +7.4       0       +9.4 (FF)  0        0     3,534      einj_top_closure.rst
full build ed09a94, top      global route -56.2      -6,003  +10.0      0        -     -          einj_top_closure.rst
top, clock nets up to M6     global route +14.4      0       +10.0      0        -     -          einj_top_closure.rst
top, clock nets up to M6     clocks+slack -6.1       -6.1    +5.1 (FF)  0        -     -          einj_top_closure.rst
top, Vt hold step checked    clocks+slack +5.5       0       +5.1 (FF)  0        -     -          einj_top_closure.rst
full build 9a3db4e, lane     signoff      +7.4       0       +9.4 (FF)  0        0     3,534      einj_top_closure.rst
full build 9a3db4e, top      signoff      +5.5       0       +5.1 (FF)  0        0     9,467      einj_top_closure.rst
top, core_clk balance        global route +15.0      0       +10.0      0        -     -          einj_top_closure.rst
top, core_clk balance        clocks+slack +6.4       0       +5.1 (FF)  0        -     -          einj_top_closure.rst
top, core_clk balance 2      global route +15.0      0       +10.0      0        -     -          einj_top_closure.rst
top, core_clk balance 3      global route +15.0      0       +10.0      0        -     -          einj_top_closure.rst
full build dd323e4, lane     signoff      +7.4       0       +9.4 (FF)  0        0     3,534      einj_top_closure.rst
full build dd323e4, top      signoff      +7.2       0       -7.0 (FF)  0        0     9,434      einj_top_closure.rst
top ECO on dd323e4's route   ECO route    +7.5       0       +5.1       -        1,532 -          einj_top_closure.rst
full build de79d13, lane     signoff      +7.4       0       +9.4 (FF)  0        0     3,534      einj_top_closure.rst
full build de79d13, top      signoff      +5.5       0       +1.3 (FF)  0        0     9,479      einj_top_closure.rst
full build 700ed6f, lane     signoff      +7.4       0       +9.4 (FF)  0        0     3,534      einj_top_closure.rst
full build 700ed6f, top      signoff      +5.5       0       +1.3 (FF)  0        0     9,479      einj_top_closure.rst
top, repaired RTL            global route +14.9      0       +8.7       0        -     -          einj_top_closure.rst
top, repaired RTL, no Vt     routed       -3.3       -       -          0        0     -          einj_top_closure.rst
build 9e75586, lane          signoff      +7.4       0       +9.4 (FF)  0        0     3,534      einj_top_closure.rst
build 9e75586, top           signoff      +8.4       0       +5.8 (FF)  0        0     9,485      einj_top_closure.rst
============================ ============ ========== ======= ========== ======== ===== ========== ==========================

The routed lane's WNS is the flow's own figure at the end of routing. The
sign-off run read the same database and failed only on the scan lockup step
(scan_lockup0 into a lane_clk SI pin), which the functional SDC did not yet
bound as a crossing; that bound has since been added and the lane has not
been routed again with it. The top's placement used the lane's views from
its placed database. Its worst core_clk paths are now the accounting's window
base into the lanes' window checks (16 to 18 levels) and the audit decoder's
state decode (21 levels), both a few ps positive; the hold figure is with
ideal clocks, before any tree.

(*) as the router counted it; the lane trial did not go to sign-off. The
top's ECO also counted 0 in the router, and the sign-off run then read 6,234
corner-spacing and 22,112 minimum-area markers in its routing rules and
28,177 V1 enclosure markers in its DRC windows, so the stage is off.

The row of the top's ECO on the routed database of commit dd323e4 gives
the repair's figures on the flow's extraction and the router's count after
its second pass; the route stopped on DRT-1231 in its third pass and did
not finish in the session.

2 Notes
=======

The first synthesis of the lane with RECORDS_PER_CYCLE at 4 gave 26,018
cells, and at 2 gave 22,077. R was set to 2 because it comes nearest the
planned 21,000 cells; the outline was derived again from that synthesis.
The top's first synthesis gave 42,966 cells against 18,000 planned, and the
specification's planned size was corrected with its reason.
