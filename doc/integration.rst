.. ============================================================================
.. integration.rst : chip integration notes for Gallegos-EINJ
.. ============================================================================

================================
Gallegos-EINJ Integration Notes
================================

1 Block
=======

Gallegos-EINJ (einj_top) is a DFE burst-error injector for one 400G PAM4
port, delivered as a hard block in ASAP7. It sits between the RS(544,514)
encoder of the tester and four 106.25 Gb/s serdes. Each lane passes its
encoder word to its serdes exactly 4 lane cycles later, in every
configuration and in reset, so the tester's port-to-port alignment stays
fixed. The lanes may be skewed by up to 8 codeword pairs (the Specification,
section 3.2). Ports and registers are given in the Interface document.

The block has two levels, which are given in the following table.

========= ================= ============================================ ===================== ==============
Level     Instances         Contents                                     Clocks                Sign-off
========= ================= ============================================ ===================== ==============
einj_lane u_lane0 to        transmit path, burst expander, receive       lane_clk, core_clk    PASS
          u_lane3           model, marker check, event and record FIFOs
einj_top  one               the four lane strips, four chain engines     lane_clk0 to 3,       not signed off
                            with their tables (fakeram7_256x32), the     core_clk, pclk
                            codeword accounting, a log in two
                            fakeram_256x128, the RS audit decoder and
                            the APB3 register file
========= ================= ============================================ ===================== ==============

Each level is handed over as GDS, LEF, Liberty at SS, TT and FF, a netlist
with and without power pins, SPEF at each corner, and SDC for the func and
shift modes (section 9).

Measured figures come from the third-pass build of both levels, with the
lane at the outline of 193.104 x 32.40 um (runs/einj_lane_signoff.rst,
section 5, and runs/einj_top_closure.rst, sections 9 to 12). The release
build of commit cc93607, made by make signoff from a clean checkout,
reproduced every sign-off figure of that build (Release Notes, section 1). Each figure
names the run that gave it, as a run record and section or a row of
runs/signoff.csv. A figure that rests on the lane's abstract views or on
the SRAMs' typical-only model is marked as an
estimate. Timing figures are at SS unless a corner is named.

2 Outline, Pins and Sides
=========================

2.1 Outlines
------------

The lane's outline is sized for 62% utilization at sign-off. Its routed cell
area of 3,579.2 um2 (runs/signoff.csv, einj_lane cell_area_um2) needs a core
of 5,772.9 um2. The core keeps its 112 rows (30.24 um), so it is 3,536 sites
(190.944 um) wide, with the die on the 0.432 um grid of the top's strips. The
top's outline is derived by its floorplan from the lane's LEF and the log
SRAM's height (84 um), so it follows any change of the lane. The outlines of
the current build are given in the following table.

================ ==================== ==================== ===============================================
Item             einj_lane            einj_top             Derivation
================ ==================== ==================== ===============================================
die              193.104 x 32.40 um   206.064 x 254.88 um
core             190.944 x 30.24 um   201.744 x 250.56 um  193.104 + 2 x 4.32 wide,
                                                           108 + 4 x 32.40 + 3 x 4.32 high
core origin      1.08, 1.08 um        2.16, 2.16 um        die margin for the pins
strip pitch                           36.72 um             strip height and 4.32 um, on the 2.16 um grid
channel                               4.32 um              16 rows between two strips
edge columns                          4.32 um              west and east of the strips
band                                  108.00 um            SRAM height, a channel and 19.44 um of rows,
                                                           on the 2.16 um grid
================ ==================== ==================== ===============================================

The second pass used wider outlines, 196.992 x 32.40 um for the lane and
209.952 x 254.88 um for the top. Only the widths changed. The heights,
strip origins and channels stay as they were.

The strips and SRAMs are placed as given in the following table. Macros are
placed in R0 or MY only and are locked.

================ ===== ============== ====================================================
Macro            Count Orientation    Place
================ ===== ============== ====================================================
einj_lane        4     R0             x = 6.48 um, y = 220.32, 183.60, 146.88 and
                                      110.16 um for u_lane0 to u_lane3, core pins south
fakeram7_256x32  4     MY, R0, MY, R0 south edge of the core, two pairs centred under the
                                      strips' event pins, 12.96 um apart in a pair and
                                      8.64 um between pairs
fakeram_256x128  2     MY, R0         south edge of the core at the east end, 12.96 um
                                      apart
================ ===== ============== ====================================================

2.2 Pins
--------

The signal pins lie on routing tracks of their layer. Pins on M4 are
0.096 x 0.024 um and pins on M5 are 0.024 x 0.096 um. The signal pins of
each level are given in the following table, in their order from south to
north on the west and east edges and from west to east on the south edge.

========= ================================= ===== ===== ===== ===============================================
Level     Ports, in order                   Count Side  Layer Place
========= ================================= ===== ===== ===== ===============================================
einj_lane enc_data, enc_mark, enc_mark_pos, 113   west  M4    spread over the core height
          enc_mark_seq
einj_lane ser_data[0] to [49],              102   east  M4    spread over the core height, lane_clk at
          lane_rst_n, lane_clk,                               y = 16.38 um
          ser_data[50] to [99]
einj_lane scan_in, scan_en, evt_*,          210   south M5    within 60 um of the middle of the edge
          cfg_*, core_rst_n, core_clk,
          hist_*, sts_lane_reset, rec_*,
          scan_out
einj_top  encN_* for N = 0 to 3             452   west  M4    on the track of the strip pin that each feeds
einj_top  serN_data, lane_rst_nN,           408   east  M4    on the track of the strip pin that each meets
          lane_clkN for N = 0 to 3
einj_top  apb_*, pclk, presetn              83    south M5    from the core's west edge to the first chain
                                                              table
einj_top  scan_in, scan_en, core_rst_n,     43    south M5    between the chain tables and the log SRAMs
          core_clk, scan_out
========= ================================= ===== ===== ===== ===============================================

The supply pins are the partition's M5 straps and the top's M7 straps
(section 5).

3 Clocks
========

The clocks are asynchronous to each other in the func mode, and the lane
clocks share a reference with no fixed phase. In the shift mode the tester
drives all six clock pins from one 100 MHz source. The clocks, their pins
and periods are given in the following table, with the Specification's
insertion limits (section 4.1). The pin positions were read from the layout
of the second-pass top (runs/einj_top_closure.rst, section 8). The lane_clk
positions depend only on heights, which the narrowing kept; the positions
along the south edge of the third-pass top are in its LEF view.

============ ===== ===== ================ =========== ============ ================
Clock        Side  Layer Pin position     func period shift period Insertion limit
============ ===== ===== ================ =========== ============ ================
lane_clk0    east  M4    y = 236.700 um   941 ps      10,000 ps    600 ps
lane_clk1    east  M4    y = 199.980 um   941 ps      10,000 ps    600 ps
lane_clk2    east  M4    y = 163.260 um   941 ps      10,000 ps    600 ps
lane_clk3    east  M4    y = 126.540 um   941 ps      10,000 ps    600 ps
core_clk     south M5    x = 127.740 um   1,000 ps    10,000 ps    600 ps
pclk         south M5    x = 20.748 um    5,000 ps    10,000 ps    350 ps
============ ===== ===== ================ =========== ============ ================

The chip's clock tree must allow for the block's insertion delay, from
each clock pin to the registers, which is given in the following table. The
SS figures are measured on the flat layout of the third-pass build with
both levels' extracted parasitics (runs/checks/clocks_flat.txt). The TT and
FF figures are the mean arrivals that the sign-off read at those corners,
on the top's own registers for core_clk and pclk and inside the lane for
lane_clk (runs/signoff.csv and runs/einj_lane_signoff.rst, section 5); they
are not measured flat.

============ ====================== ========== ============== ==============
Clock        SS, earliest to latest SS skew    TT, mean       FF, mean
============ ====================== ========== ============== ==============
lane_clk0    248.0 to 275.3 ps      27.4 ps    183 ps (lane)  148 ps (lane)
lane_clk1    248.2 to 275.6 ps      27.4 ps    183 ps (lane)  148 ps (lane)
lane_clk2    248.1 to 275.5 ps      27.4 ps    183 ps (lane)  148 ps (lane)
lane_clk3    250.1 to 277.5 ps      27.4 ps    183 ps (lane)  148 ps (lane)
core_clk     394.0 to 464.0 ps      70.0 ps    301 ps         244 ps
pclk         99.8 to 116.8 ps       17.0 ps    74 ps          61 ps
============ ====================== ========== ============== ==============

The lane_clk tree lies inside the partition. Measured on the lane alone from
its lane_clk pin, it reads 245.7 to 273.1 ps at SS
(runs/checks/clocks_lane.txt). The core_clk figures span the top's registers
and the four lanes' core_clk registers, whose insertion the top's tree
balances through the lanes' Liberty views. The skew limits are 80 ps inside
a lane and 100 ps for core_clk across the hierarchy (the Specification,
sections 7.4 and 8.4).

4 Port Budgets
==============

The top's SDCs take the reference of every port budget from
at_mean_arrival in the sign-off's SDC library. It counts from the register
nearest the mean arrival of the clock, or from the clock's edge at the pin
where the clock reaches no register of the level. The reference edge of each
clock is the following:

- for lane_clkN, the lane_clkN edge at the block's pin, because the
  partitions are macros in the top's timing and the top has no lane_clkN
  register of its own, so the partition's tree (section 3) lies inside
  every encoder, serdes and lane scan budget
- for core_clk, the arrival at the top's core_clk register nearest the mean
- for pclk, the arrival at the APB register nearest the mean

The core_clk and pclk references fall between the earliest and latest
arrivals of section 3, and are not recorded as figures of their own. A chip
tool that does not read the sign-off's SDC library must give the core_clk
and pclk delays with -reference_pin on the clock pin of the register that
the library picks. Flat timing reads the constraints as sign-off applied
them, so it counts from the same points as the top's own timing.

The budgets of the func mode are given in the following table, with the
window in which each port may change, counted from the reference edge. The
encoder inputs, for example, are stable from 516 ps before the next edge to
40 ps after it.

============================== ===== ========== ========== ======== ===================
Ports                          Dir   Clock      Max        Min      May change
============================== ===== ========== ========== ======== ===================
encN_*                         in    lane_clkN  425 ps     40 ps    40 to 425 ps
serN_data                      out   lane_clkN  470 ps     -30 ps   30 to 471 ps
apb_addr, sel, enable, write,  in    pclk       2,500 ps   0        0 to 2,500 ps
wdata
apb_rdata, ready, slverr       out   pclk       2,000 ps   0        0 to 3,000 ps
scan_in[0]                     in    pclk       500 ps     0
scan_in[1] to [3], [4+4N]      in    core_clk   500 ps     0
scan_in[5+4N] to [7+4N]        in    lane_clkN  500 ps     0
scan_out[0] to [3]             out   core_clk   200 ps     0
scan_out[4+4N] to [7+4N]       out   lane_clkN  200 ps     0
============================== ===== ========== ========== ======== ===================

The scan ports carry nothing in the func mode, and scan_en is held low.
scan_in[0] is timed to pclk there because chain 0 opens with the APB
registers. In the shift mode the encoder, serdes and APB ports keep these
budgets. The scan inputs and outputs then get 4,000 ps of the 10,000 ps
cycle, counted from core_clk for chains 0 to 3 and scan_in[4+4N], and from
lane_clkN for the rest of lane N's scan ports.

The raw resets (lane_rst_nN, core_rst_n, presetn) are asynchronous. Their
assertion is timed to reach every reset synchronizer within 800 ps of the
pin, and their release has no removal check because each synchronizer
releases in its own clock. Inputs and clock pins are timed with a
BUFx4_ASAP7_75t_L driver, and outputs with a 10 fF load.

In the third-pass top every port budget is met at SS, the worst path of the
block reading +5.0 ps (runs/signoff.csv, einj_top setup_slack_ns). Figures
of paths through a lane are estimates, because they run through the lane's
Liberty. The lane's
budgets, from which the top's are split, are derived in the Specification,
sections 7.3 and 7.4.

5 Power
=======

The block has one supply (VDD, VSS) at 0.70 V nominal. Each level has its
own grid, and the top joins the partitions' grids from above. The grids are
given in the following table. Widths, spacings and pitches are in um, and a
pitch is that of one VDD and VSS pair.

========= ====== ===== ======= ===== ========================================================
Level     Layer  Width Spacing Pitch Use
========= ====== ===== ======= ===== ========================================================
einj_lane M1, M2 0.018         0.54  rails on the rows
einj_lane M5     0.12  0.072   10.8  straps over the full core height, the supply pins
einj_top  M1, M2 0.018         0.54  rails in the band, the channels and the edge columns
einj_top  M5     0.12  0.072   5.4   straps wherever the top has rows
einj_top  M5     0.12  0.072   2.16  straps across each SRAM, which take its M4 supply
                                     stripes up to M6
einj_top  M6     0.288 0.096   9.18  four pairs a strip pitch, one along the middle of each
                                     channel, the others landing on the strips' M5 pins
einj_top  M7     0.544 0.096   5.4   straps over the full core height, the supply pins
========= ====== ===== ======= ===== ========================================================

The chip's M8 straps run east to west over the block, a VDD and VSS pair
every 21.6 um, and land on every M7 strap of their net with a via stack. VDD
lands at y = 5.4 + 21.6k um and VSS at y = 16.2 + 21.6k um from the die's
origin. These landings are the block's only feed points. The floorplan
writes them for sign-off (power_sources.toml, make sources-top). The feed
point list of the third-pass top holds 444 VDD and 407 VSS feed points
(runs/einj_top_closure.rst, section 12).

The static drop is at most 3% per rail. The drops of the two levels add, so
1.0% is given to the partition, from its M5 pins, and 2.0% to the top, from
its feed points. The chip's grid above the feed points is outside the
block's budget. The shares and the measured drops are given in the following
table.

========= ====== ========== ============== ==============================================
Level     Share  At 0.70 V  Measured       Run
========= ====== ========== ============== ==============================================
einj_lane 1.0%   7 mV       0.56%          runs/einj_lane_signoff.rst, section 5
einj_top  2.0%   14 mV      0.87%          runs/einj_top_closure.rst, section 12
                            (estimate)
========= ====== ========== ============== ==============================================

The top's drop is an estimate because the lanes enter it as macros at their
own run's power and the SRAMs at the Specification's figures (2.5 mW each
for fakeram7_256x32 and 7 mW each for fakeram_256x128, section 6.2). The
sign-off power of the workload at TT is 11.1 mW for a lane
(runs/einj_lane_signoff.rst, section 5) and 56.7 mW for the top with the
lanes and SRAMs counted as macros (runs/signoff.csv, einj_top power_mw,
estimate). The two drops add to 1.43% of the specification's 3%.

6 Keep-outs and Routing Layers
==============================

The partitions are routed on M1 to M5 and the top on M1 to M7, with signal
routing from M2. No net of the block lies above M7, as the sign-off's
routing check of the third-pass top found (runs/einj_top_closure.rst,
section 12). The keep-outs at each level are given in the following table.

================ ===================== =================================================
Region           Blocked at the top    Top's use
================ ===================== =================================================
lane strip       cells, M1 to M5       M6 and M7 routing over the strip, M6 straps
                                       landing on the strip's M5 pins
channel          nothing               repeaters, hold and clock buffers, an M6 strap
                                       pair along the middle
edge column      nothing               port buffers beside the strip pins, and the
                                       encoder inputs' hold delay cells
SRAM             cells, M1 to M4,      M5 straps across it, M5 to M7 routing over it
                 halo of 0.54 um
band             nothing               the top's logic and the six SRAMs
================ ===================== =================================================

The top places its repeaters in the channels, the edge columns and the
band, and never over a strip. Soft blockages keep the top's logic out of the
channels during global placement only, so that repair, the clock tree and
hold buffers can still use their rows. The channels measure 4.32 um against
the Specification's limit of 10 um (runs/checks/channels_top.txt).

7 Scan
======

The block has 20 chains. Chain k runs from scan_in[k] to scan_out[k], and
the top's scan ports are on its south edge (section 2.2). Chains are
stitched by location after placement, so the RTL and the synthesized
netlist tie scan_out low. The chains of the current build are given in
the following table (runs/checks/scan_top.txt).

================ ====== =========================================== ============ ======== ===========
Chains           Level  Flops                                       Lockup       Length   Inverting
================ ====== =========================================== ============ ======== ===========
0                top    the APB's pclk flops, then core_clk flops   pclk to      2,952    no
                                                                    core_clk
1 to 3           top    core_clk flops                              none         2,952    no
4 + 4N           lane N core_clk flops, then lane_clkN flops        core_clk to  1,127    yes
                                                                    lane_clkN
5 + 4N to 7 + 4N lane N lane_clkN flops                             none         1,127    yes
================ ====== =========================================== ============ ======== ===========

An inverting chain delivers the complement of the shifted data at its
scan_out. Lane N's chains are the partition's chains 0 to 3, on its scan_in
and scan_out pins. Each lockup latch (DLLx1) is open while the launching clock
is low, so the data moves half a shift cycle after the launch edge (the
Specification, section 7.6). No chain ends on the first stage of a
synchronizer.

Shift runs as follows:

1. The resets are held inactive, as in the shift simulation below.
2. With the clocks held, scan_en is raised at least 4,000 ps before the next
   edge. The flow times scan_en to the scan flops within that time.
3. All six clock pins run at 100 MHz from one source. The tester drives
   scan_in within 4,000 ps after an edge and takes scan_out at least
   4,000 ps before the next one (section 4).
4. With the clocks held again, scan_en is lowered at least 4,000 ps before
   the next edge.

The shift simulation of the third-pass build, with the resets inactive,
scan_en high and the other inputs low, passed through all 20 chains
(runs/checks/scan_top.txt). Flat timing in the shift mode read setup
+0.335 ns at SS and hold +0.001 ns at FF (runs/checks/flat_timing.txt).

8 Resets
========

Each domain has its own active-low reset, asserted asynchronously and
released through a synchronizer in its clock. All other flops have a
synchronous reset, so the domain's clock must run while its reset is held.
The minimum lengths are given in the Specification, section 4.2, and are
repeated in the following table.

============= ====== ===== ======== =========== ===================================
Reset         Side   Layer Domain   Minimum low Cycles covered
============= ====== ===== ======== =========== ===================================
lane_rst_nN   east   M4    lane N   40 ns       37 lane cycles, 40 core cycles
core_rst_n    south  M5    core     200 ns      40 pclk cycles
presetn       south  M5    APB      200 ns      40 pclk cycles
============= ====== ===== ======== =========== ===================================

The Specification sets no order between the resets. They may be asserted and
released together or alone, and the effect of each alone is given in its
section 4.2. An APB access to a domain in reset ends at once with
apb_slverr, and STATUS shows which domains are in reset (the Interface
document, sections 3 and 3.2). The four-state reset simulation found no
unknown control output after reset in 15,708 samples
(runs/checks/reset_x.txt).

9 Views
=======

The hand-off views of each level are written by make views to
build/LEVEL/views/ (build/einj_lane/views/ and build/einj_top/views/), from
the routed database. They are given in the following table.

============= ======================= ===================================================
View          Corners or modes        Contents
============= ======================= ===================================================
GDS                                   final layout, the top's with the lanes' GDS
LEF                                   abstract with pins, supply pins and obstructions
Liberty       SS, TT, FF              timing model, one file a corner
netlist                               final netlist, with and without power pins
SPEF          SS, TT, FF              extracted parasitics, one file a corner
SDC           func, shift at each     the level's resolved constraints, written by
              corner                  write_sdc from the final database
============= ======================= ===================================================

Each Liberty is written in a session that holds only its corner, from the
level's SDC without its driving cells, because write_timing_model counts a
port's driver into every arc. The SDC views are resolved, one file for each
mode and corner, because the reference register of a port budget differs by
corner, so they need no project script (runs/views.rst). For flat timing the chip reads each level's netlist, links
the top, and reads each level's SPEF, a lane's once for each instance.

The six SRAMs are the PDK's fakeram7_256x32 and fakeram_256x128, whose views
come from the PDK. They have a typical view only, so the block's SDCs give
them twice the derate of the cells (0.90 early, 1.10 late) and take their
setup and hold checks 10% larger (a check derate of 1.10, early and late,
55 ps for the Liberty's 50 ps), and figures of paths through an SRAM are
estimates.

10 Open Items
=============

The top is not signed off in release 1.0. The open items of its build are
given in the following table. The Release Notes, section 5, give the flow
changes made after the release at their causes.

==================== ======================================================== ======================================
Item                 State                                                    Run
==================== ======================================================== ======================================
hold, FF             -1.3 ps on one endpoint in both modes, scan_in[11] into  runs/signoff.csv, einj_top
                     u_lane1/scan_in[3]; +15.4 ps at TT                       hold_slack_ns; signoff/pending
clock pin slew, TT   81.7 ps on 27 flops of the log lanes' gated entry        runs/einj_top_closure.rst, section 12
                     clocks, against 60 ps
partition            62.19% against 62%; the die goal of 6,260 um2 allows     runs/einj_lane_signoff.rst, section 5
utilization          no wider core
routed ECO           the incremental ECO with new cells routed the lane       runs/einj_top_eco.rst
                     clean, and its run on the top has not finished
release              release 1.0 (commit cc93607) is not signed off; its      Release Notes, section 1
                     --release runs read PASS on the lane, FAIL on the top
==================== ======================================================== ======================================

11 Software Notes
=================

11.1 Bring-up
-------------

After reset, software writes each engine's table through TABLE_ADDR and
TABLE_DATA, and its seed and state while the engine is disabled. It then sets
lane_enable, precode_enable and engine_enable in CTRL. A lane applies its
enable and precoder settings at its next marker word. Its first pair after an
enable is never complete, so it is counted as unpredicted.

11.2 Counters
-------------

Counters are read from a snapshot, because a 48-bit counter read as two words
would tear. Software writes 1 to SNAPSHOT.take and then reads the counters.
SNAPSHOT.seq gives the last pair that the snapshot holds. The counters wrap,
so rates are taken as differences of two snapshots.

11.3 Log
--------

While the log runs, every retirement moves the entries by one. Software sets
log_freeze in CTRL, waits for log_frozen in CORE_STATUS, reads LOG_COUNT and
the entries through LOG_SEL and LOG_DATA, and then clears log_freeze. With
freeze_on_unc set, the log freezes by itself at the first uncorrectable
codeword, ends with that pair and stays frozen until a write of CLEAR.log,
which empties the log and ends that freeze. When logging resumes, the two
pairs then in the window are logged, marked truncated. Every pair that
retires after a clear is logged. Audits go on while the log is frozen.

11.4 Lane removal
-----------------

A lane that takes part but is in reset, or sends no markers, makes every pair
unpredicted. Software removes it by clearing its lane_enable bit. The
accounting stops waiting for the lane from the next retirement, but the lane
injects until its next marker, and pairs that retire before the lane's last
close arrives retire without its counts. Software therefore takes a fresh snapshot
at least 10 pair periods (256 ns) after the CTRL write and uses differences
from it. The 10 periods cover one pair until the lane's marker, one for the
setting to reach the lane, and up to 8 pairs of lane skew.

The lane may then be reset. It is brought back by releasing its reset and
setting its lane_enable bit again. Its pairs count as unpredicted until its
first complete close.
