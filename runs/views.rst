.. ============================================================================
.. views.rst : hand-off views of both levels, first build and read-back
.. ============================================================================

=========================================
Hand-off Views of Both Levels
=========================================

1 Views
=======

Chip integration takes the views of einj_lane and einj_top that ``make
views`` writes into build/LEVEL/views/. Each is written from the level's
final database (final.odb, with final.gds beside it) after the level's
sign-off run, whose extraction gives the parasitics. The files of one level
are given in the following table.

================================ ============================================ ===============================
File                             Contents                                     Written by
================================ ============================================ ===============================
LEVEL.gds                        layout, copy of final.gds                    cp
LEVEL.lef                        abstract, write_abstract_lef                 view_lef.tcl (lane: lane_lef.tcl)
LEVEL_{slow,typ,fast}.lib        timing model, one corner a session           view_lib.tcl (lane: lane_lib.tcl)
LEVEL.v                          netlist without fill, decap and tap cells    view_netlist.tcl
LEVEL.pg.v                       netlist with VDD and VSS, every cell         view_netlist.tcl
LEVEL_{slow,typ,fast}.spef       sign-off's SS, TT and FF extraction          cp
LEVEL_{func,shift}_CORNER.sdc    resolved constraints of a mode and corner    view_sdc.tcl
check/                           read-back logs and lines                     view_check.tcl, view_gds.py
================================ ============================================ ===============================

The corners slow, typ and fast are the kit's SS, TT and FF Liberty
(WC_NLDM_LIB_FILES, TC_NLDM_LIB_FILES and BC_NLDM_LIB_FILES of the
platform) and sign-off's SS.spef, TT.spef and FF.spef. The lane's LEF and
Liberty keep the names and rules of top.mk (``make lane-views``), because
the top's flow reads them. ``views`` builds both levels, or the level given
as LEVEL on the command line.

2 What Was Chosen
=================

Liberty. Each corner is written in a session with only that corner's
Liberty loaded, from the level's SDC without set_driving_cell, with
propagated clocks and the corner's SPEF. The top links the lane through the
lane's view of the same corner and the SRAMs through their typical view,
which its SDC derates by 10%. As for the lane, the flow's setting frees
scan_en (a set_max_delay from the port, no case analysis), so one model
serves both modes.

Constraints. The hand-off SDC is what write_sdc gives in a session on the
final database with the corner's Liberty and SPEF, after the committed SDC
has been read with scan_en held as in sign-off (set_case_analysis 0 or 1).
Every clock, budget, exception and reference register is then written out,
and the chip team needs no project script. The port budgets count from a
register nearest the mean clock arrival at the loaded corner, and that
register differs between corners (the top's functional-mode files of slow and
fast differ on 188 lines). One file is therefore written for each mode and corner,
as sign-off times each mode at each corner. The values are in ps and fF,
the units of the kit's Liberty, and a ``set_units -time ps -capacitance
fF`` line is added after current_design, because write_sdc states no units.

Netlists. The plain netlist leaves out the cells without signal pins,
exactly as sign-off's own netlist (equal to the flow's 6_final.v on both
levels). The netlist with supplies keeps every cell, since decaps and taps
hold devices on VDD and VSS.

Parasitics. The SPEF views are copies of sign-off's extraction, which its
timing reads (sta.tcl of each mode and corner reads layout/final.odb and
parasitics/CORNER.spef). A SPEF older than the level's final.odb is refused.
The kit has one RC set, so the three files are identical. The lane's
Liberty is written by top.mk from the flow's own 6_final.spef, since the
top's build needs it before sign-off runs. On the second pass that file and
sign-off's SS.spef differ only in the date line, on both levels.

3 Clock Gate Condition
======================

The first run wrote shift-mode constraints whose reference registers
differed from those of sign-off's own written constraints of the same mode
and corner, on both levels, while all functional-mode files agreed. On the
lane at SS, cfg_enable counted from u_core_if.evt_data_q[14] where sign-off
took u_core_if.u_event_fifo.g_row[2].word_q[25], and the lane's hold in
shift mode read 25.6 ps against sign-off's 26.4 ps.

The cause is the kit's clock gates. The CLK to GCLK arc of every ICG cell
carries ``when : "(ENA) + (!ENA * SE)"``, and sign-off reads copies of the
SEQ Liberty without that line (10 lines a file). With scan_en held at 1
the gated clocks' latencies, and so the mean arrival, come out differently
when the condition stays: a lane SDC session at SS with the condition
removed picked exactly sign-off's reference registers. The SDC sessions
and the timing read-back now read copies of the nine SEQ files without the
condition (build/views/liberty, made by views.mk, which fails if a file has
no such line). The Liberty sessions keep the kit's files, as the lane's
have always done, because scan_en is free there and the condition has no
constant to meet.

After the change the reference registers of all 12 SDC files equal those
of sign-off's constraints of the same mode and corner, and the read-back's
worst slacks equal sign-off's figures, as given in the following table.

============================ ============ ============ ============ ============
Mode, corner                 Lane setup   Lane hold    Top setup    Top hold
============================ ============ ============ ============ ============
func SS                      +3.7         +26.4        -6.6         +8.1
func TT                      +42.4        +20.1        +129.3       +5.4
func FF                      +64.7        +12.2        +192.6       -4.7
shift SS                     +296.7       +26.4        +294.6       +8.1
shift TT                     +361.9       +20.1        +430.5       +5.4
shift FF                     +398.8       +12.2        +509.0       -4.7
============================ ============ ============ ============ ============

All figures are in ps. Every one equals the figure in sign-off's report of
the second pass to 0.1 ps. The top's two misses are the open items of the
second pass.

4 Test Run
==========

The views were built from a copy of the second pass (final databases and
GDS of both levels, the lane's views, sign-off's SPEFs) in a work folder
of its own, with a copy of the working tree::

    make lane-views -o build/einj_lane/final.odb
    make -j2 views -o build/einj_lane/final.odb

The copy holds no earlier stage of the lane, so ``-o`` keeps make from
rebuilding its final database. ``make -n`` with the same arguments listed
only view and read-back steps. Each session ran on one thread, two at a
time. The lane's LEF and its slow and fast Liberty came out byte for byte
equal to those of the second pass. The typical file holds the same arcs
and values, with scan_en's two setup groups in the other order. The
read-back was run once more on the same views after its annotation rule
learnt to count output ports as loads, and gave the same lines. Run times
are given in the following table.

==================================== ==========================
Step                                 Time
==================================== ==========================
make lane-views (LEF, 3 Liberty)     1 min 6 s
make -j2 views (both levels)         11 min 55 s
read-back again, both levels         6 min 25 s
lane session, any                    10 to 25 s
top Liberty, one corner              about 3 min
top SDC, one mode and corner         about 1 min
top timing read-back                 about 45 s
top flat read-back                   about 1.5 min
==================================== ==========================

5 Read-back
===========

Every view is read in a fresh session that owes nothing to the session
that wrote it. A failed line, a tool warning or error, or an exit status
fails the step, and ``views`` with it.

- LEF: OpenROAD with the technology LEF. Class BLOCK, size, signal pins
  with shapes, supplies VDD and VSS.
- GDS: KLayout. One top cell of the level's name, extent equal to the LEF's
  size, no cell without layout but the kit's two SRAMs, which the kit has
  as LEF only, and the top's macros placed.
- Liberty: sta with the view alone, linked as the only cell of a wrapper
  netlist. Pins, clocks and the worst clock-to-output into no load with
  propagated clocks. The summary requires both the longest and the shortest
  clock-to-output to fall from slow to fast, which a view written with
  several corners loaded fails.
- Netlist with supplies: OpenROAD with the kit's LEF, the SRAMs' LEF and the
  lane's view LEF. Every supply pin of every cell on VDD or VSS.
- Timing: sta on the plain netlist with each mode's SDC and the corner's
  SPEF, macros linked through their views of that corner, the top's SPEF
  read alone. Every driver that has a load is annotated, check_setup is
  clean, and the worst setup, hold and minimum periods are reported.
- Flat: sta on both netlists linked flat, the top's SPEF and the lane's SPEF
  read with ``read_spef -path`` into u_lane0 to u_lane3, the top's
  functional SDC of the corner. Every driver that has a load is annotated.
- Summary: the signal pins and directions of the LEF, the three Liberty
  files, both netlists and the timing sessions are the same.

Three rules were loosened during the first runs, each for a reason shown
in the logs. Drivers that drive nothing count as annotated: 152 on the
lane, all of them the tree's clkload cells, and 812 on the top, which adds
the unread apb_addr[1:0] and apb_enable and the lanes' unused rec_data[120].
check_setup leaves out missing input delays, because the raw resets have
none by design, and checks endpoints in the functional mode only, because
scan_en at 1 leaves 1,493 of the lane's endpoints unconstrained. On the top, the lanes' raw reset pins are
listed and not failed: the lane's view has no check arc on them, since the
lane bounds them only by set_max_delay inside.

The lines of the run::

    views: einj_lane lef: macro 196.992 x 32.400 um, 425 signal pins, supplies VDD VSS, 11 obstructions
    views: einj_lane gds: top cell einj_lane, 196.992 x 32.400 um as in the LEF, 141 cells, 299577 instances
    views: einj_lane supply: 52223 instances of 132 masters, 425 signal ports, every supply pin on VDD or VSS
    views: einj_lane lib slow: library einj_lane_slow, 425 pins, clocks core_clk lane_clk
    views: einj_lane lib slow: clock to output max 365.1 ps (lane_clk to scan_out[0]), min 238.5 ps (core_clk to hist_err)
    views: einj_lane lib typ: clock to output max 276.6 ps (lane_clk to scan_out[0]), min 172.4 ps (core_clk to hist_err)
    views: einj_lane lib fast: clock to output max 226.3 ps (lane_clk to scan_out[0]), min 134.0 ps (core_clk to hist_err)
    views: einj_lane timing func slow: 24553 cells, 425 ports, every loaded driver annotated (152 drive nothing), check_setup clean (no_clock, multiple_clock, no_output_delay, loops, generated_clocks, unconstrained_endpoints)
    views: einj_lane timing func slow: setup 3.7 ps at scan_out[0] (lane_clk)
    views: einj_lane timing func slow: hold 26.4 ps at u_datapath.u_tx_path.word_mark_pos[2]$_SDFF_PP0_/D (lane_clk)
    views: einj_lane timing func slow: min period core_clk 739.4, lane_clk 905.5
    views: einj_lane timing shift slow: setup 296.7 ps at u_core_if.u_event_fifo.u_write_gray_sync.sync_stage1[4]$_SDFF_PP0_/D (lane_clk)
    views: einj_lane timing shift slow: hold 26.4 ps at u_datapath.u_tx_path.word_mark_pos[2]$_SDFF_PP0_/D (lane_clk)
    views: einj_lane timing func fast: hold 12.2 ps at u_core_if.cfg_precode_q$_SDFF_PP0_/D (core_clk)
    views: einj_lane summary: signal pins and directions agree in lef lib_fast lib_slow lib_typ supply timing_func_fast timing_func_slow timing_func_typ timing_shift_fast timing_shift_slow timing_shift_typ
    views: einj_lane summary: max clock to output falls from slow to fast: 365.1, 276.6, 226.3 ps
    views: einj_lane summary: min clock to output falls from slow to fast: 238.5, 172.4, 134.0 ps

    views: einj_top lef: macro 209.952 x 254.880 um, 986 signal pins, supplies VDD VSS, 13 obstructions
    views: einj_top gds: top cell einj_top, 209.952 x 254.880 um as in the LEF, 236 cells, 894875 instances
    views: einj_top gds: macros 4 einj_lane, 4 fakeram7_256x32, 2 fakeram_256x128; without layout: fakeram7_256x32, fakeram_256x128
    views: einj_top supply: 154591 instances of 213 masters, 986 signal ports, every supply pin on VDD or VSS
    views: einj_top lib slow: library einj_top_slow, 986 pins, clocks core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 pclk
    views: einj_top lib slow: clock to output max 559.2 ps (lane_clk0 to scan_out[4]), min 204.1 ps (pclk to apb_rdata[25])
    views: einj_top lib typ: clock to output max 424.9 ps (lane_clk0 to scan_out[4]), min 147.9 ps (pclk to apb_rdata[25])
    views: einj_top lib fast: clock to output max 349.6 ps (lane_clk0 to scan_out[4]), min 114.7 ps (pclk to apb_rdata[25])
    views: einj_top timing func slow: 62362 cells, 986 ports, every loaded driver annotated (812 drive nothing), check_setup clean (no_clock, multiple_clock, no_output_delay, loops, generated_clocks, unconstrained_endpoints)
    views: einj_top timing func slow: einj_lane pins without a check in its view: u_lane0/core_rst_n u_lane0/lane_rst_n u_lane1/core_rst_n u_lane1/lane_rst_n u_lane2/core_rst_n u_lane2/lane_rst_n u_lane3/core_rst_n u_lane3/lane_rst_n
    views: einj_top timing func slow: setup -6.6 ps at u_log.show_entry[10]$_DFFE_PP_/D (core_clk)
    views: einj_top timing func slow: hold 8.1 ps at u_log.g_lane[3].u_lane.entry_data[227]$_DFF_P_/D (core_clk)
    views: einj_top timing func slow: min period core_clk 1006.6, pclk 998.6
    views: einj_top timing func fast: hold -4.7 ps at u_merge.word_data[32]$_DFF_P_/SI (core_clk)
    views: einj_top flat slow: 160574 cells, einj_lane SPEF read into u_lane0 u_lane1 u_lane2 u_lane3, every loaded driver annotated (1416 drive nothing)
    views: einj_top flat slow: min period core_clk 1006.6, lane_clk0 905.5, lane_clk1 905.5, lane_clk2 905.5, lane_clk3 905.5, pclk 998.6
    views: einj_top flat typ: min period core_clk 751.3, lane_clk0 665.2, lane_clk1 665.2, lane_clk2 665.2, lane_clk3 665.2, pclk 727.1
    views: einj_top flat fast: min period core_clk 616.6, lane_clk0 534.1, lane_clk1 534.1, lane_clk2 534.1, lane_clk3 534.1, pclk 570.9
    views: einj_top summary: signal pins and directions agree in lef lib_fast lib_slow lib_typ supply timing_func_fast timing_func_slow timing_func_typ timing_shift_fast timing_shift_slow timing_shift_typ
    views: einj_top summary: max clock to output falls from slow to fast: 559.2, 424.9, 349.6 ps
    views: einj_top summary: min clock to output falls from slow to fast: 204.1, 147.9, 114.7 ps

The full set, 36 lines on the lane and 46 on the top, stands in
build/LEVEL/views/check/summary.txt.
The minimum periods are report_clock_min_period's, with each clock's
uncertainty. A lane clock reaches no register of the top, so the top's own
timing leaves it out, and flat timing gives the lanes' own figure.

6 Not Checked
=============

- The Liberty models are not compared with flat timing, arc by arc. Only
  their pins, clocks, the ordering of clock-to-output across corners and
  the top's timing through the lane's view (equal to sign-off's) were read.
- The lane's view has no check arc on lane_rst_n and core_rst_n, so a chip
  timed through the views leaves those 8 pins of the top unconstrained.
  Flat timing bounds them (the project's flat_timing check).
- There is one Liberty file a corner, with scan_en free. No mode-specific
  model was written.
- The GDS was not compared with the database shape by shape, and the LEF's
  pin shapes were not compared with the GDS. The SRAMs have no layout in
  the kit, so the top's GDS holds empty cells for them.
- The netlist with supplies was neither simulated nor compared by LVS.
- The flat read-back reads the lanes' parasitics and reports minimum
  periods. It applies none of the lanes' exceptions, so it gives no worst
  slack. Flat setup and hold are the project's flat_timing check.
- The run used a copy of the second pass, not a build of the current
  commit, and ``make views`` was not run inside ``make signoff``.

Third-Pass Build
================

``make views`` ran on the third-pass build (lane at 193.104 x 32.40 um) after
both levels' sign-off runs, as the last step of the chain that
``make signoff`` also runs, and wrote all views of both levels. Its
read-back read, among others::

    views: einj_lane timing func slow: setup 6.2 ps at scan_out[0] (lane_clk)
    views: einj_lane timing func fast: hold 9.9 ps at u_core_if.rec_data[118]$_SDFFE_PP0P_/SI (core_clk)
    views: einj_lane summary: max clock to output falls from slow to fast: 360.4, 270.8, 219.9 ps
    views: einj_top timing func slow: setup 5.0 ps at u_log.show_entry[48]$_DFFE_PP_/D (core_clk)
    views: einj_top timing shift fast: hold -1.3 ps at u_lane1/scan_in[3] (lane_clk1)
    views: einj_top summary: max clock to output falls from slow to fast: 567.1, 425.6, 346.0 ps

The setup and hold figures equal the sign-off's of both levels, the top's
hold miss included.

Release Build
=============

``make signoff`` of release 1.0 (commit cc93607), run from a clean checkout
with an empty build folder, wrote all six kinds of view for both levels
from the final databases and read each back. The read-back lines named in
the previous section were the same to the last digit, the top's hold miss
at u_lane1/scan_in[3] included.
