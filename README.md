# Gallegos-EINJ

Gallegos-EINJ is a DFE burst-error injector for one 400G PAM4 port. It sits
between the RS(544,514) encoder of an Ethernet FEC stress tester and four
106.25 Gb/s serdes, corrupts each lane as a decision-feedback receiver
propagates errors, and predicts exactly what the device under test's FEC
counters must read. It is built in ASAP7 as four hardened lane partitions
(einj_lane, 1.0625 GHz) and a top (einj_top) with four chain engines, codeword
accounting, a log in two SRAMs, a serial RS audit decoder and an APB3 register
file.

![Floorplan of einj_top](runs/einj_top_floorplan.png)

The picture shows the top's floorplan from its final database
(`make floorplan-picture`): the four lane strips, the band's standard cells
coloured by unit, the six SRAMs and the pins on the die edge.

## Status

Release 1.0 is commit cc93607, and it is **not signed off**. `make signoff`
ran once from a clean checkout of that commit with an empty build folder
(5 h 18 min on this machine), and `signoff run --release` was then run on
each level against that build (doc/release.rst). Every sign-off figure of
the release build equals the one recorded for the same commit's earlier
stage-by-stage build (runs/signoff.csv), and the figures below come from
it.

- einj_lane is **signed off**: SIGNOFF PASS in the build's own run and in
  the release run (setup +6.2 ps, hold +9.9 ps at FF, die 6,256.6 um2
  against the goal of 6,260 um2). Its own utilization check reads 62.19%
  against 62%, a listed miss (signoff/pending, utilization).
- einj_top is **not signed off**. The build's run reads SIGNOFF OPEN with
  27 groups passed and slack and clocks open as listed items; the release
  run, in which a listed item fails, reads SIGNOFF FAIL on the same two.
  Hold misses by 1.3 ps at FF on one scan input (scan_in[11] into
  u_lane1), and 27 flops of the log lanes' gated entry clocks read 81.7 ps
  of clock-pin slew at TT (limit 60 ps). Setup is met at every corner
  (+5.0 ps at SS) after the Vt swap stage, IR drop passes at 0.87%, and
  the die of 52,521.6 um2 meets its goal of 52,600 um2.
- The hand-off views of both levels were written by the release build's
  `make views` and read back (runs/views.rst). Flat timing across the
  hierarchy passes in both modes at SS, TT and FF (setup +5.0 ps, hold
  +1.3 ps at FF, +15.4 ps at TT), read with the sign-off's own constraints.
- After the release, three flow changes went in at the causes of the three
  misses, each judged on a build of its own and none yet in a full
  `make signoff` run. The lane's hold repair uses HB1xp67, and a lane
  built with it reads 61.52% and SIGNOFF PASS (runs/einj_lane_signoff.rst,
  section 6). At the top, leaf buffers are moved to their sinks after the
  tree and far stray flops get leaf buffers of their own, and the flow
  holds the lane scan feeds 15 ps early; at global routing no clock pin
  then read over 60 ps at TT (38 on the release's placement) and the lane
  scan feeds had +28.7 ps of hold at FF. That top, routed on the release's
  lane views, passed the sign-off's slack and clocks groups run alone
  (setup +6.4 ps, hold +5.1 ps at FF, worst clock-pin slew 50.0 ps), so
  both rows left signoff/pending; its other groups were not run
  (runs/einj_top_closure.rst, section 13).
- The routed-database ECO with new cells (`make eco LEVEL=einj_top ECO=1`)
  routes only the nets that it changed; it routed the lane clean and passed
  the sign-off's routing, drc and lvs there, but its run on the top has not
  finished, so it stays off (runs/einj_top_eco.rst). The Vt swap stage
  (`make eco-vt`), which moves no wire, is on for the top.
- Weaknesses found and kept: two mutants survive the bench on the top (the
  log builder's stop stuck at 0, and the log's round-robin pointer moving
  while idle). Each changes only what the specification leaves free, so no
  check written from the specification can fail on them.

The RTL (rtl/) is frozen at commit 5c02280. Later RTL changes need a reason
from a report, a review or a failing test.

## Targets and results

The table gives each target of the specification beside the figure
measured on the release build of commit cc93607: the lane column from its
sign-off run and the top column from the top's (runs/signoff.csv), and
both from the project's own checks on the same build (runs/checks, run by
its `make signoff`).

| Target (specification) | Limit | Lane (einj_lane) | Top (einj_top) |
|---|---|---|---|
| Die area (goal at RTL freeze) | 6,260 / 52,600 um2 | 6,256.6 um2 | 52,521.6 um2 |
| Lane clock, 941 ps, setup at SS | 0 ps | +6.2 ps (whole lane) | met (serdes and encoder ports within the top's +5.0 ps) |
| Core clock, 1,000 ps, setup at SS | 0 ps | met (in the lane's +6.2 ps) | +5.0 ps (worst of all clocks) |
| pclk, 5,000 ps, setup at SS | 0 ps | - | met (within +5.0 ps) |
| Shift mode, 10 ns, setup at SS | 0 ps | +334.6 ps | +473.2 ps |
| Hold at TT / FF | 0 ps | +19.2 / +9.9 ps | +15.4 / -1.3 ps (miss, listed: one scan input) |
| Clock-pin slew at TT | 60 ps | 32.5 ps | 81.7 ps on 27 pins (miss, listed) |
| Hold at TT, flat across the hierarchy, both modes | 0 ps | - | +15.4 ps (both modes) |
| Flat timing, setup / hold, all corners and modes | 0 ps | - | +5.0 / +1.3 ps |
| Insertion delay, lane clocks | 600 ps | 273.1 ps (lane_clk) | 275.3 to 277.5 ps (flat, four copies) |
| Insertion delay, core_clk | 600 ps | - | 464.0 ps (flat) |
| Insertion delay, pclk | 350 ps | - | 116.8 ps |
| Skew inside a lane | 80 ps | 27.3 ps | 27.4 ps (flat, each copy) |
| core_clk skew across the hierarchy | 100 ps | - | 70.0 ps |
| Gray pointer skew | 900 ps | 40.8 ps | - |
| Partition utilization | 62% | 62.19% (miss, listed) | - |
| Channels between partitions | 10 um | - | 4.32 um |
| Hold buffers, share of cell area | 8% / 10% | 5.16% | 4.11% |
| SLVT share of cells | 32% | 3.81% | 7.71% |
| Layers | M1-M5 / M1-M7 | M1-M5 | M1-M7 |
| Static IR drop | 1.0% / 2.0% shares, 3% summed | 0.56% | 0.87% (estimate: SRAM power as stated); summed with the lane 1.43% |
| Slew, capacitance, fanout | Liberty and SDC | pass | pass |
| DRC, LVS, antennas | no class beyond a stock block's | pass, pass, none in the kit | pass, pass, none in the kit |
| Line / branch coverage | 90% | 99.3% / 98.1% | 99.5% / 98.9% |
| Mutants caught, all / control | 85% / 70% | 90% / 90% | 100% / 90% |
| Gate-level simulation | every run | pass | 22 of 22 |
| Scan shift through every chain | 0 failing | 0 of 4 | 0 of 20 |
| word_rate_pct / burst_rate_pct / lane_latency_cycles | 100 / 50 / 4 | 100 / 50 / 4 | 100 / 50 / 4 |
| Reset X check, control outputs after reset | 0 unknown | 0 (four-state simulation of the whole block) | |

The top's timing figures come from the sign-off run, which times the lanes
through their Liberty views; paths through the SRAMs rest on their
typical-only model and are estimates, as are the top's power and IR drop,
which rest on the SRAMs' stated power. The three misses
(top hold at FF, top clock-pin slew at TT, lane utilization) are listed in
signoff/pending with their causes and attempts.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, package einj_pkg |
| sim/ | behavioral models of the two SRAM macros |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact Python reference model and case generator |
| tests/cases/ | test inputs generated by model/gen_cases.py |
| constraints/ | SDC per level and mode (func, shift) |
| flow/ | Tcl flow library and per-level settings, driven by the Makefile |
| scripts/ | the project's own measurements (utilization, skew, hold share, flat timing, scan shift, X check) |
| signoff/ | sign-off configuration per level, locked limits, pending list |
| doc/ | specification, interface, design review, integration notes, release notes |
| runs/ | run table, run records, layout pictures and report excerpts |

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is
the sign-off of every level, together with OpenROAD and OpenROAD-flow-scripts
(platform asap7 in $FLOW_HOME), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout (with its Python module in $PYTHON_EXE) and Python 3.

## Building

    make signoff

builds the lane to GDS, writes its views from the routed database (one
session a corner), builds the top to GDS with the Vt swap stage on its
routed database, runs `signoff run` on both levels, writes the hand-off
views of both levels (`make views`) and runs the project's own checks
(`make checks`). Single stages are
`make synth|floorplan|place|cts|grt|route|eco-vt|final|gds LEVEL=einj_lane`
(or einj_top).

## Test command

    make ci

This runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the flow of einj_lane through global placement with its floorplan
check, `signoff run --early` on both levels, and the synthesis of the top.
`.ci/run` installs what it needs and calls it. On a clean clone of commit 7d78d76 with an empty HOME it passed in 1,354 s (23 min) on this machine at nice 10, while an 8-thread detailed route of the top and the release build's views and checks ran beside it; its own aim is 20 minutes. The floorplan check reports the lane's listed utilization miss as open and does not fail on it.
