.. ============================================================================
.. integration.rst : chip integration notes for Gallegos-EINJ
.. ============================================================================

================================
Gallegos-EINJ Integration Notes
================================

1 Block
=======

Gallegos-EINJ (einj_top) is a hard block of 215.136 x 235.44 um in ASAP7,
routed on M1 to M7, with its supply pins on M7. It holds four lane partitions
(einj_lane, hardened once and placed four times) and six SRAMs. Each lane
passes its encoder word to its serdes exactly 4 lane cycles later, in every
configuration and in reset, so the tester's port-to-port alignment stays
fixed. The lanes may be skewed by up to 8 codeword pairs (about 200 ns). Ports
and registers are given in the Interface document, and the floorplan and
budgets in the Specification, sections 5 to 7.

The encoder ports are on the west edge, the serdes ports, lane clocks and lane
resets on the east edge, and APB, core_clk, pclk, their resets and scan on the
south edge.

2 Clocks
========

The clocks are given in the following table. They are asynchronous to each
other in the functional mode. The lane clocks share a reference but have no
fixed phase.

============= ============================ ========== ===== =============
Clock         Source                       Period     Edge  Insertion max
============= ============================ ========== ===== =============
lane_clk0..3  TX divider of serdes lane N  941 ps     east  600 ps
core_clk      core PLL                     1,000 ps   south 600 ps
pclk          APB clock                    5,000 ps   south 350 ps
============= ============================ ========== ===== =============

Each clock pin is timed with the drive of a BUFx4. In the shift mode the
tester drives all six clock pins from one 100 MHz source.

3 Resets
========

Each domain has its own active-low reset, asserted asynchronously and released
through a synchronizer in its own clock. The minimum lengths are given in the
following table. They hold only while the listed clocks run.

============= ======== =========== ========================
Reset         Domain   Minimum low Clocks that must run
============= ======== =========== ========================
lane_rst_nN   lane N   40 ns       lane_clkN, core_clk
core_rst_n    core     200 ns      core_clk, pclk
presetn       APB      200 ns      pclk
============= ======== =========== ========================

The resets may be asserted and released in any order, together or alone. The
effect of each alone is given in the Specification, section 4.2. An APB
access to a domain in reset ends at once with apb_slverr, and STATUS shows
which domains are in reset.

4 Port Timing
=============

The encoder and serdes budgets count from the lane_clkN edge at the chip's
pin. The top has no lane_clkN register of its own, and each partition's tree
lies inside its timing views, so the partition's insertion is part of every
encoder and serdes path. The APB budgets count from the mean arrival of pclk
at the APB registers, L_P after the pclk edge at the pin. The project's clock
tree script, run on the flat hierarchy, reports the insertion of each clock
at the corner that it is given.

The windows in which each port group may change are given in the following
table, counted from a clock edge at the block's pin.

============ ========================== ==========================================
Ports        May change                 Meaning
============ ========================== ==========================================
encN_*       40 to 425 ps               stable from 516 ps before to 40 ps after
                                        the next edge
serN_data    30 to 471 ps               stable from 470 ps before to 30 ps after
                                        the next edge
apb inputs   L_P to L_P + 2,500 ps
apb outputs  L_P to L_P + 3,000 ps
============ ========================== ==========================================

Inputs are timed with a BUFx4 driver and outputs with a 10 fF load. The
block's SDCs take the reference with at_mean_arrival, from the sign-off
command's sdc.tcl. It finds no register on a lane clock at the top, so those
delays count from the clock source. Timing the block with another tool needs
that file, or the APB delays given with -reference_pin on an APB register's
clock pin.

5 Scan
======

Scan uses scan_en, scan_in[19:0] and scan_out[19:0]. Chain k runs from
scan_in[k] to scan_out[k], as given in the following table. The chains are
stitched in layout, so the RTL and the synthesized netlist tie scan_out low,
and the chain lengths come with the routed netlist.

================ ====== ============================================ ========= ==========
Chains           Level  Flops                                        scan_in   scan_out
================ ====== ============================================ ========= ==========
0 to 3           top    the top's own                                core_clk  core_clk
4 + 4N           lane N core_clk flops, then lane_clkN flops behind  core_clk  lane_clkN
                        a lockup latch
5 + 4N to 7 + 4N lane N lane_clkN flops                              lane_clkN lane_clkN
================ ====== ============================================ ========= ==========

Shift runs with scan_en high and all six clocks at 100 MHz. The tester
drives scan_in within 4,000 ps after a clock edge and takes scan_out at least
4,000 ps before the next one. It changes scan_en only while the clocks are
held, at least 4,000 ps before the next edge, and the design delivers it to
every scan flop within that time. scan_en is held low in the functional mode.

6 Views
=======

The views of each level are given in the following table. Paths are under
build/ in the checkout, except the SDCs, which are committed.

======== ============================================== ==============================================
View     einj_lane                                      einj_top
======== ============================================== ==============================================
GDS      einj_lane/results/asap7/einj_lane/base/        einj_top/results/asap7/einj_top/base/
         6_final.gds                                    6_final.gds
LEF      einj_lane/views/einj_lane.lef
Liberty  einj_lane/views/einj_lane_CORNER.lib
         (slow, typ, fast)
netlist  signoff/einj_lane/layout/final.v               signoff/einj_top/layout/final.v
SPEF     signoff/einj_lane/parasitics/CORNER.spef       signoff/einj_top/parasitics/CORNER.spef
SDC      constraints/einj_lane_func.sdc, _shift.sdc     constraints/einj_top_func.sdc, _shift.sdc
======== ============================================== ==============================================

make lane-views builds the lane's LEF and its Liberty at each corner. They
come from the placed database until the lane is routed, and LANE_SOURCE,
LANE_SPEF and LANE_TREE = 1 select the routed one. Each Liberty is written in
a session with one corner, from the lane SDC without its driving cells,
because write_timing_model counts a port's driver into every arc. The
netlists and SPEF are those that sign-off extracts from the final layout.
The GDS, and the top's own LEF and Liberty, come from the routing and
finishing stages, which are not yet in the Makefile.

7 Power Grid
============

The block has one supply (VDD, VSS) at 0.70 V nominal. Its supply pins are
the M7 straps, 0.544 um wide, a VDD and VSS pair every 10.8 um over the full
core height. The chip's M8 straps run east to west over the block, a VDD and
VSS pair every 21.6 um (VDD at y = 5.4 + 21.6k um, VSS at y = 16.2 + 21.6k um
from the die's origin), and land on every M7 strap of their net with a via
stack. These landings are the block's feed points.

The block's static drop (3%, of which 2.0% at the top and 1.0% in the
partitions) is counted from the feed points, so the chip's grid above them is
the chip's own budget. The floorplan writes the points to power_sources.toml
for sign-off, and to power_sources_VDD.loc and power_sources_VSS.loc, in the
top's results. The block draws about 134 mW, of which 24 mW in the SRAMs
(estimate, until sign-off measures the workload).

8 Software Notes
================

8.1 Bring-up
------------

After reset, software writes each engine's table through TABLE_ADDR and
TABLE_DATA, and its seed and state while the engine is disabled. It then sets
lane_enable, precode_enable and engine_enable in CTRL. A lane applies its
enable and precoder settings at its next marker word. Its first pair after an
enable is never complete, so it is counted as unpredicted.

8.2 Counters
------------

Counters are read from a snapshot, because a 48-bit counter read as two words
would tear. Software writes 1 to SNAPSHOT.take and then reads the counters.
SNAPSHOT.seq gives the last pair that the snapshot holds. The counters wrap,
so rates are taken as differences of two snapshots.

8.3 Log
-------

While the log runs, every retirement moves the entries by one. Software sets
log_freeze in CTRL, waits for log_frozen in CORE_STATUS, reads LOG_COUNT and
the entries through LOG_SEL and LOG_DATA, and then clears log_freeze. With
freeze_on_unc set, the log freezes by itself at the first uncorrectable
codeword and ends with that pair. A write of CLEAR.log empties the log and
unfreezes it.

8.4 Lane removal
----------------

A lane that takes part but is in reset, or sends no markers, makes every pair
unpredicted. Software removes it by clearing its lane_enable bit. The
accounting stops waiting for the lane from the next retirement, but the lane
injects until its next marker, and pairs that slower lanes have not yet
closed retire without its counts. Software therefore takes a fresh snapshot
at least 10 pair periods (256 ns) after the CTRL write and uses differences
from it. The 10 periods cover one pair until the lane's marker, one for the
setting to reach the lane, and up to 8 pairs of lane skew.

The lane may then be reset. It is brought back by releasing its reset and
setting its lane_enable bit again. Its pairs count as unpredicted until its
first complete close.
