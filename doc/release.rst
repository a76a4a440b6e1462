.. ============================================================================
.. release.rst : Gallegos-EINJ release notes
.. ============================================================================

=============================
Gallegos-EINJ Release Notes
=============================

1 Release 1.0
=============

Release 1.0 is commit cc93607. It was built once by ``make signoff`` from a
clean checkout of that commit, with an empty build folder, on one machine in
5 h 18 min. The build ran both levels from RTL to GDS (the top's Vt swap
stage included), the sign-off of each level, the hand-off views and the
project's own checks. It ended with a failure status, because the top's
sign-off has open items and the lane's utilization check fails, and every
step after those ran to its end. ``signoff run --release`` was then run on
each level against the same build.

The lane partition is signed off. The top is not signed off: its release
run fails on two timing items that are listed in signoff/pending, so the
block as a whole is not signed off in this release. The verdicts are given
in the following table.

========= ================================ ================================
Level     signoff run (make signoff)       signoff run --release
========= ================================ ================================
einj_lane SIGNOFF PASS, 28 groups passed   SIGNOFF PASS, 28 groups passed
einj_top  SIGNOFF OPEN, 27 groups passed,  SIGNOFF FAIL, 27 groups passed,
          slack and clocks open (listed)   slack and clocks failed
========= ================================ ================================

Every figure of both runs equals the one recorded for the same commit's
stage-by-stage build in runs/signoff.csv, so the flow rebuilt the same
databases from the committed files.

2 Delivered
===========

The release holds the items in the following table. The views are build
products of ``make views`` and are not kept in the repository.

=================================== ==========================================
Item                                Where
=================================== ==========================================
RTL, one module per file            rtl/
Testbench and reference model       tb/, model/, tests/cases/
Constraints, functional and shift   constraints/
Flow scripts and settings           flow/, Makefile
Sign-off configuration and limits   signoff/
Specification, interface, review    doc/spec.rst, doc/interface.rst,
                                    doc/design_review.rst
Integration notes                   doc/integration.rst
Run records and pictures            runs/
GDS, LEF abstract                   build/LEVEL/views/ (make views)
Liberty at SS, TT and FF            build/LEVEL/views/ (one session a corner)
Netlist with and without supplies   build/LEVEL/views/
SPEF at SS, TT and FF               build/LEVEL/views/ (sign-off's extraction)
SDC, functional and shift           build/LEVEL/views/ (resolved)
=================================== ==========================================

3 Results
=========

The main figures of the release build are given in the following table.
The README's table gives every target. Paths through the SRAMs rest on
their typical-only model, and the top's power and IR drop on the Liberty
and stated SRAM power, so those figures are estimates.

=============================== ================ ================ ==========
Figure                          einj_lane        einj_top         Limit
=============================== ================ ================ ==========
Die area                        6,256.6 um2      52,521.6 um2     6,260 /
                                                                  52,600 um2
Setup WNS, SS                   +6.2 ps          +5.0 ps          0
Hold WNS, FF                    +9.9 ps          -1.3 ps          0
Clock pin slew, TT              32.5 ps          81.7 ps          60 ps
Hold at TT, flat                -                +15.4 ps         0
Hold-buffer share               5.16%            4.11%            8% / 10%
Utilization                     62.19% (miss)    -                62%
Power, workload at TT           11.1 mW          56.7 mW
=============================== ================ ================ ==========

4 Known Issues
==============

The open items of the release are given in the following table, each with
its cause. They were listed in signoff/pending with their attempts at the release commit.

=========================== ================================================
Item                        Cause
=========================== ================================================
Top hold at FF, -1.3 ps     scan_in[11] into u_lane1/scan_in[3], in both
                            modes. The tree-stage repair on estimated
                            parasitics left the feed 1.3 ps short once it
                            was extracted, and no cell on it had a slower
                            Vt that kept setup.
Top clock pin slew at TT,   27 flops of the log lanes' gated entry clocks.
81.7 ps on 27 pins          Their leaf buffers stood up to 20 um from their
                            flops, across an engine table, where
                            legalization had moved them off the SRAM.
Lane utilization, 62.19%    The die goal allows no wider core on the
                            0.432 um grid, and 184 um2 of the cells were
                            BUFx2 hold buffers on the scan links.
Two surviving mutants       The log builder's stop stuck at 0, and the
(top)                       log's round-robin pointer moving while idle.
                            Each changes only what the specification leaves
                            free.
Routed-database ECO with    Off. It routed the lane clean, but its run on
new cells                   the top did not finish.
=========================== ================================================

5 After the Release
===================

Three changes of the flow followed the release, each at the cause of one
of the open items. Each was judged on a build of its own and none is yet
in a full ``make signoff`` run.

- The lane's hold repair uses HB1xp67, which took the lane to 61.52% and
  SIGNOFF PASS (runs/einj_lane_signoff.rst, section 6).
- The top's leaf buffers are moved to the median of their sinks after the
  tree is built, and stray flops far from any leaf get a leaf buffer of
  their own. At global routing no clock pin read over 60 ps at TT (38 on
  the release's placement).
- The flow holds the lane scan feeds 15 ps early, which gave them +28.7 ps
  of hold at FF at global routing (runs/einj_top_closure.rst, section 13).

A top routed with the last two changes, on the release's lane views,
passed the sign-off's slack and clocks groups run alone (setup +6.4 ps,
hold +5.1 ps at FF, worst clock pin slew 50.0 ps), and its two rows left
signoff/pending. Its other groups were not run.

6 Full Build at Commit 7fb4324
==============================

The three changes of section 5 were built together by one ``make signoff``
from a clean checkout of commit 7fb4324 (runs/einj_top_closure.rst,
section 14). The following table gives its verdicts. No release was made
from it, since the top did not pass.

========= ===================================================================
Level     signoff run (make signoff)
========= ===================================================================
einj_lane SIGNOFF PASS, 28 groups passed (setup +7.4 ps, hold +9.4 ps at FF,
          utilization 61.52%)
einj_top  SIGNOFF FAIL, 28 groups passed, clocks failed (135.3 ps of clock
          pin slew at TT on 6 pins; setup +5.1 ps, hold +4.5 ps at FF)
========= ===================================================================

The project's own checks on that build passed except the core_clk skew
across the hierarchy (121.6 ps against 100 ps) and flat hold at SS
(-0.8 ps). The release's hold miss and its 27 slow clock pins are gone. The six pins
of this build sat on clock nets that the tree step's stray search did not
look at, and that step has been changed since.
