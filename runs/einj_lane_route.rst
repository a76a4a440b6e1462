.. ============================================================================
.. einj_lane_route.rst : lane partition, clock tree to GDS
.. ============================================================================

========================================
Lane Partition: Clock Tree to GDS
========================================

1 Flow
======

The lane continues from its placement through the stages in the following
table. Each stage writes its database under build/einj_lane and reruns when
its own section of the level's config.mk or its hook scripts change.

============ ===================== ===========================================
Target       Database              Hooks
============ ===================== ===========================================
place        placed.odb            global_place.tcl (scan stitching)
cts          cts.odb               cts_pre.tcl, cts_post.tcl
grt          grt.odb               global_route_pre.tcl
route        routed.odb            none (detailed route and filler cells)
final        final.odb             final_post.tcl
gds          final.gds             none
============ ===================== ===========================================

Scan chains are stitched after global placement with the common stitching
script: four chains of 1,122 or 1,123 flops, chain 0 passing from core_clk
into lane_clk through the lockup latch scan_lockup0.

2 Clock Tree
============

The tree uses one LVT BUFx12, with sinks clustered by 20 within 10 um. The
clock wires are estimated as M5 (19 ohm/um in place of the platform's
51 ohm/um) and global routing keeps clock nets on M4 and M5, so the estimate
holds. The tree step skips its own repair. Its POST_CTS_TCL sets
::clock_tree_built, clears the constraints and reads the SDC again, so that
the port budgets count from the tree's mean arrival, and then repairs setup
and hold with a 15 ps hold margin and legalizes.

Register clock arrivals (mean of early and late, as sign-off measures them)
at global route are given in the following table.

=========== ====== ========== ========== ==========
Clock       Sinks  Corner     Insertion  Skew
=========== ====== ========== ========== ==========
lane_clk    3,756  SS         267-296 ps 29 ps
lane_clk    3,756  FF         162-181 ps 19 ps
core_clk    738    SS         181-206 ps 25 ps
core_clk    738    FF         103-116 ps 13 ps
=========== ====== ========== ========== ==========

Both clocks lie well inside the specification's 600 ps insertion, and
lane_clk inside its 80 ps skew. The clock gates themselves are clocked about
100 ps earlier than the registers, which the flow's report_clock_skew shows
as 120 to 180 ps of setup skew to the gate pins and which gives the gating
checks room.

Hold repair inserted 3,980 buffers (290 um2). Nearly all of them sit on
scan links, where a flop's QN drives the next SI directly. The same tree
with a 5 ps margin needed 1,314 buffers (96 um2, 2.8%)::

    [INFO RSZ-0046] Found 3255 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3980 hold buffers.

3 Routing
=========

Global routing finished without overflow (M2 54%, M3 25%, M4 37%, M5 1%
of the derated tracks). Its repair found no setup miss and added one hold
buffer. Detailed routing converged in four passes on 8 threads and took
18 minutes::

    [INFO DRT-0199]   Number of violations = 7453.
    [INFO DRT-0199]   Number of violations = 695.
    [INFO DRT-0199]   Number of violations = 358.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 118868 um.

4 Results
=========

The lane was rebuilt from synthesis with the corrected expander, without
FSM extraction, with 20% slew margin in repair and with the scan inputs'
functional budget at 600 ps. The flow's figures of that build are given in
the following table (setup at SS, hold at FF, final column on the
extracted SPEF of each corner).

=========================== ============ ============ ============
Figure                      Tree         Global route Final
=========================== ============ ============ ============
Hold buffers inserted       3,817        138          none
Worst setup slack           n/a          n/a          +22.5 ps
Total negative slack        n/a          n/a          0
Routing overflow            n/a          0            0 markers
=========================== ============ ============ ============

Global routing used 54% of M2, 26% of M3, 35% of M4 and 1% of M5. The
detailed route left no violation and 119,613 um of wire.

The project's own scripts read the final database as given in the
following table (runs/checks holds their lines).

=========================== ============ ============
Figure                      Value        Limit
=========================== ============ ============
Utilization                 60.66%       62%
Hold-buffer share of area   7.9%         8%
SLVT share of cells         2.8%         32%
lane_clk insertion          277.8 ps     600 ps
lane_clk skew               32.9 ps      80 ps
Gray pointer skew           42.8 ps      900 ps
Scan chains failing shift   0 of 4       0
=========================== ============ ============

5 Earlier Builds of the Same Session
====================================

Three builds preceded this one, and each fixed what the last showed.

- The first build after the expander fix routed a 105-pin net to 337 ps of
  slew at SS (limit 320 ps), and a scan input missed hold by 0.8 ps at FF.
  SLEW_MARGIN = 20 cleared the slew.
- A 20 ps hold margin at the tree stalled at -3 ps on scan_in[2] into its
  chain's first flop, and so did the platform's delay cells, which also
  took 8.9% of the area. The cause was the window: the functional budget of
  750 ps left no room for the hold delay. The budget is now the top's
  500 ps plus 100 ps of route.
- A hold ECO on the routed database (delay cells, then a new global and
  detailed route of every signal net) met hold at +6.5 ps but lost 41 ps of
  setup on the same path under the old budget, and its GDS lacked ten M2
  shapes of the database (lvs gds/wires). It was not kept, and the flow has
  no ECO stage.
