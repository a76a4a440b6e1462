.. ============================================================================
.. einj_lane_signoff.rst : lane partition, full sign-off
.. ============================================================================

=========================================
Lane Partition: Full Sign-off
=========================================

1 Verdict
=========

The lane built from commit 390092b (6_final.odb and 6_final.gds of the base
variant), with the bench of commit e40b3b3, was checked with a full signoff
run and recorded in runs/signoff.csv::

    SIGNOFF PASS einj_lane: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record

2 Changes Since the First Pass
==============================

The first full run (commit 4edd156) ended OPEN on gatesim, rtl and the
record. Four changes closed it and made room for the outline of 62%.

- The serdes budget counts from the lane_clk pin (design review DR-P4).
  Counted from the mean arrival, the budget left 300 ps, hold repair put
  two delay cells on each of the 100 outputs, and the top missed setup on
  18 of them. From the pin, ser_data read +44.6 ps in the flow's report of
  the first build at the new outline, and the outputs carry no delay cell.
- Synthesis splits register arrays and keeps every flop
  (flow/einj_lane/synth_canonicalize.tcl). The marker check's delay lines
  had been widened into one word named after element 0, and 28 flops that
  agree only after a clear had been merged, so the rtl check found no
  partner for 35 RTL registers and failed on 1,820 registers downstream of
  them. It now proves all 4,512 registers.
- Scan chains keep the flops of each clock gate together and enter each
  next gate at its nearest end (DR-P5). Hold cells after the tree fell
  from 8.2% to 5.1% of the cell area, and the cell area from 3,682 to
  3,579 um2 at the new outline.
- The outline is 196.992 x 32.40 um, from 62% of the routed cell area of
  the first pass.

A build at the new outline with gate-grouped chains but without the nearest
end rule read one scan input at 331 ps of slew at SS (limit 320 ps), on an
86 um link between two FIFO rows; the crossing list still named the Gray
pointers' binary bits, which synthesis no longer merges::

    fail slew/func/SS: 1 pins over; worst u_core_if.u_record_fifo.g_row[1].word_q[17]$_DFF_P_/SI 0.3311 ns (at most 0.32)

3 Figures
=========

The main figures of the run and of the project's own checks (runs/checks)
are given in the following table.

=========================== ============== ==============================
Figure                      Value          Limit
=========================== ============== ==============================
Synthesized cells           22,065
Cell area                   3,579 um2
Die                         6,382.5 um2
Core                        5,891.7 um2
Utilization (own)           61.1%          62%
DRC violations              0              0
Setup WNS, func SS          +3.7 ps        0 (scan_out[0]; +35.5 ps inside)
Hold WNS, func FF / TT      +12.2 / +20.1  0
lane_clk insertion (own)    279.4 ps       600 ps
lane_clk skew (own)         22.5 ps        80 ps
Port skew, SS               9.4 / 17.8 ps  47 / 50 ps (lane_clk / core_clk)
Clock pin slew, TT          26.2 ps        60 ps
Gray pointer skew (own)     55.0 ps        900 ps
Hold cells (own)            5.31%          8%
SLVT share (own)            3.76%          32%
Power, workload at TT       11.1 mW
Static IR drop              0.78% (VDD)    1.0%
Line and branch coverage    99.3% / 98.1%  90%
Mutants caught              27 of 30       85% (3 proved equivalent)
Control mutants caught      18 of 20       70% (2 proved equivalent)
Gate-level runs             22 of 22
Scan shift (own)            0 of 4 failing
=========================== ============== ==============================

4 Notes
=======

The thinnest path is the functional-mode scan output budget: scan_out[0]
leaves from the register port's read data through chain 0's last flop with
+3.7 ps at SS. The port carries nothing in the functional mode, but the
budget stays the top's. The static drop rose from 0.45% to 0.78% with the
narrower strip; its worst point is beside the east edge's output buffers.

5 Outline at 62%
================

The lane was narrowed to the outline that 62% gives for the 3,579 um2 of
the previous build (specification section 5.1): core 190.944 x 30.24 um,
die 193.104 x 32.40 um (6,256.6 um2, against the specification's goal of
6,260 um2). It was rebuilt from synthesis with no other change and its full
sign-off run read::

    SIGNOFF PASS einj_lane: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults

The run's figures and the project's own checks on the same build are given
in the following table.

=========================== ============== ============== ==============
Figure                      Narrowed lane  Previous       Limit
=========================== ============== ============== ==============
Die                         6,256.6 um2    6,382.5 um2    6,260 um2
Cell area (sign-off)        3,573 um2      3,579 um2
Utilization (own)           62.19%         61.1%          62%
Setup WNS, func SS          +6.2 ps        +3.7 ps        0
Hold WNS, func FF / TT      +9.9 / +19.2   +12.2 / +20.1  0
lane_clk insertion (own)    273.1 ps       279.4 ps       600 ps
lane_clk skew (own)         27.3 ps        22.5 ps        80 ps
Gray pointer skew (own)     40.8 ps        55.0 ps        900 ps
Hold cells (own)            5.16%          5.31%          8%
SLVT share (own)            3.81%          3.76%          32%
Static IR drop              0.56%          0.78%          1.0%
Power, workload at TT       11.1 mW        11.1 mW
Scan shift (own)            0 of 4 failing 0 of 4         0
=========================== ============== ============== ==============

The utilization misses the specification's 62% by 0.19 points, and the
floorplan check after placement reads 56.6% against its 56.4%. The die goal
allows no wider core on the 0.432 um grid (one more step gives 6,270.6 um2),
so the cells must shrink by about 12 um2. The miss is listed in
signoff/pending. The mean clock arrivals that the sign-off read at SS, TT
and FF were 245, 183 and 148 ps on lane_clk and 177, 130 and 103 ps on the
core_clk branch.

6 Hold Cells and Utilization
============================

The narrowed lane's utilization read 62.19%, and 184 um2 of its cells were
hold buffers: 2,529 BUFx2, nearly one on each scan link, where the QN of
one flop drives the SI of the next. Repair inserts one cell a link either
way, so the smaller cell decides the area. Two builds of the lane tried the
platform's delay cells, which the flow bars with every *xp* cell, in the
hold repair after the tree (flow/einj_lane/cts_post.tcl). Both were built
from synthesis to GDS in a scratch checkout with the lane's flow of this
commit and no other change.

- All four delay cells free: repair took HB4xp67 (0.102 um2) for 2,341
  links, and utilization rose to 63.37% (hold cells 6.89%).
- HB1xp67 alone (0.058 um2, a fifth smaller than BUFx2): 2,448 HB1xp67 and
  80 BUFx2, and utilization fell to 61.52%.

The second build's full sign-off run read::

    SIGNOFF PASS einj_lane: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults

Its figures are given in the following table beside the narrowed lane of
section 5. Hold at TT, insertion, skew and scan shift were not run on this
build; the next full build of both levels gives them.

=========================== ============== ============== ==============
Figure                      HB1xp67        BUFx2          Limit
=========================== ============== ============== ==============
Cell area (sign-off)        3,534 um2      3,573 um2
Utilization (own)           61.52%         62.19%         62%
Setup WNS, func SS          +7.4 ps        +6.2 ps        0
Hold WNS, func FF           +9.4 ps        +9.9 ps        0
Hold cells (own)            4.21%          5.16%          8%
SLVT share (own)            3.82%          3.81%          32%
Power, workload at TT       11.0 mW        11.1 mW
=========================== ============== ============== ==============

The flow keeps HB1xp67. The floorplan check after placement is unchanged by
it, since the hold cells come after the tree, and still reads 56.6%
against its ceiling of 56.4%.
