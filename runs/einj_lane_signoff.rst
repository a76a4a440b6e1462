.. ============================================================================
.. einj_lane_signoff.rst : lane partition, full sign-off
.. ============================================================================

=========================================
Lane Partition: Full Sign-off
=========================================

1 Verdict
=========

The lane rebuilt from commit 4edd156 (6_final.odb and 6_final.gds of the
base variant) was checked with a full signoff run. The verdict is SIGNOFF
OPEN: every layout, timing, power and function check passed, and three
items stay open, all listed in signoff/pending::

    SIGNOFF OPEN einj_lane (not signed off): 25 passed; open: gatesim, rtl,
    record

2 Figures
=========

The main figures of the run are given in the following table.

=========================== ============== ==============================
Figure                      Value          Limit
=========================== ============== ==============================
Synthesized cells           22,120
Placed cells                25,729
Cell area                   3,649 um2
Utilization                 60.7%          62%
DRC violations              0              0 (7,399 stock markers)
Setup WNS, func SS          +23.4 ps       0
Hold WNS, func FF / TT      +10.8 / +21.7  0
Clock latency, lane_clk SS  242 ps         600 ps
Clock skew                  28 ps          80 ps on lane_clk
Port skew                   12 ps          47 ps
Clock pin slew              37 ps          60 ps
Power, workload at TT       11.1 mW
Static IR drop              0.45% (VSS)    1.0%
Line and branch coverage    99.3% / 98.1%  90%
Mutants caught              28 of 30       26 of 30
Control mutants caught      18 of 20       14 of 20
=========================== ============== ==============================

3 Open Items
============

gatesim fails test=workload from random starts (seed 2, seed 3, all ones)
on both netlists, with the same error as the RTL from the same start. The
cause is in the testbench: a lane clock that starts high falls at time 0,
and the stimulus process draws a word on that edge, which shifts every
later random draw. Fixed in the bench afterwards (the time-0 edge is
ignored). The shifted stimulus showed a real defect of the top's log
writer, which loses records when all four lane buffers are full; it is
listed with its own bench run.

rtl reports 1,820 of 4,474 registers unpaired or differing: every register
behind one of the 26 clock gates (the FIFO rows, evt_head and rec_data),
and registers of the record packer, the transmit levels and the marker
check. equiv (synthesis against the final netlist) passes, and both
netlists pass the bench from a zero start. The cause was not found in this
session.

record has no row yet, since the run is not clean.
