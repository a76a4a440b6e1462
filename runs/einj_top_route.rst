.. ============================================================================
.. einj_top_route.rst : top level, clock tree to GDS and full sign-off
.. ============================================================================

==================================================
Top Level: Clock Tree to GDS and Full Sign-off
==================================================

1 Clock Tree
============

The tree uses one LVT BUFx12 with clusters of 20 sinks within 10 um and
clock wires estimated on M5, as in the lane. cts_pre.tcl takes the six
SRAM clock pins off core_clk while the tree is built, and cts_post.tcl hangs
each on the nearest leaf that only buffers lead back to (1.5 to 4.6 um from
its driver in every run). The tree builder balanced the four lanes' core_clk
pins against the top's registers with the partition's insertion from its
view, which put three delay buffers above the register tree.

The first tree left every encoder input 110 to 163 ps short of hold at FF,
because the partition's input registers sit behind its own tree while the
top's budget counts from the lane clock pin, and hold repair stopped at its
buffer limit (RSZ-0060, 9,362 buffers). With the platform's delay cells
allowed in that repair and a 30 ps margin, the final run inserted 6,053
hold cells at the tree and 1,754 at global route::

    [INFO RSZ-0032] Inserted 6053 hold buffers.
    [INFO RSZ-0032] Inserted 1754 hold buffers.

2 Routing
=========

Global routing ended without overflow (M2 26%, M3 25%, M4 12%, M5 9%, M6 8%,
M7 13%). Detailed routing converged to 0 violations and 337,191 um of wire
in 54 minutes on 8 threads. The GDS merge takes the lane's own GDS.

3 Sign-off
==========

The full run read the top against the lane views of commit 4edd156, which
were written after the top had been laid out. Its verdict was::

    SIGNOFF FAIL einj_top (not signed off): 20 passed; failed: structure,
    placement, macros, slack, clocks, electrical, record; open: gatesim,
    crossings

Structure (the lockup latch, two byte-address bits and PENABLE) and the 99
crossings were then listed and pass in a run of those checks alone. The
figures of the full run are given in the following table.

=========================== ============== ==============================
Figure                      Value          Limit
=========================== ============== ==============================
Placed cells                52,188
Setup WNS, func SS          -11.4 ps       0 (18 serdes outputs)
Hold WNS, func TT / FF      +20.5 / +10.7  0
DRC violations              0              0 (39,704 stock markers)
LVS                         pass
Power, workload at TT       55.4 mW        lanes and SRAMs as macros
Static IR drop              0.86%          2.0% share
RTL equivalence             pass
Mutants caught              28 of 30       26 of 30
Control mutants caught      16 of 20       14 of 20
core_clk skew (own)         126.8 ps       100 ps
Hold-buffer share (own)     14.4%          10%
=========================== ============== ==============================

4 Open Items
============

The setup misses are the lane view's clock-to-output plus the edge buffer
on 18 serdes outputs, and a row builder's state into the log SRAM's data.
The slew misses at SS are a long scan link into u_engine3 and a placement
buffer's net. The record merge's flops sit on a leaf that repair lengthened
with a wire buffer, 66 ps late against the port registers' mean and with
167 ps of clock slew, and they are also the late end of the 126.8 ps of
core_clk skew. The hold-buffer share follows from the 30 ps margin and the
encoder delay cells. The flat timing script reads the top SDC only, so the
lanes' internal crossings show -485 ps setup and -117 ps hold there; its
figures are not yet meaningful. The top must be built again against the
final lane, whose abstract changed after this layout.
