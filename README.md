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

The table below and the figures in this section come from one build of
the layout inputs of commit 9e75586, laid out on an empty build folder in
the order of `make signoff` (runs/einj_top_closure.rst, section 24).
`signoff run` read SIGNOFF PASS on both levels of that build, with the
SRAMs' setup and hold checks taken 10% larger (55 ps), as the
specification's section 7 asks.

- einj_lane: **SIGNOFF PASS** (28 groups), setup +7.4 ps at SS, hold +9.4
  ps at FF, die 6,256.6 um2 against the goal of 6,260 um2, utilization
  61.52% against 62%. Its RTL and layout inputs are unchanged since commit
  700ed6f.
- einj_top: **SIGNOFF PASS** (29 groups) on commit 9e75586, setup +8.4 ps
  at SS, hold +5.8 ps at FF and +10.4 ps at TT with the SRAMs' 55 ps
  checks, clock-pin slew 48.1 ps at TT, worst slew 271.9 ps at SS,
  routing, DRC, LVS and IR drop (0.84%) pass, and the die of 52,522 um2
  meets its goal of 52,600 um2. A second run on the same build from
  commit c819291, which adds only tests and documents, read SIGNOFF PASS
  with the same figures and recorded them in runs/signoff.csv.
- The lane's layout and views took 40 min on 8 threads, and the top from
  synthesis to GDS 3 h 12 min on 12 threads (its detailed route 1 h 28
  min), one after the other. `make signoff` was not run as one command on
  this commit, so its total time is not measured.
- The project's own checks (runs/checks): core_clk skew across the
  hierarchy 92.0 ps against 100 ps, flat timing setup +8.4 ps and hold
  +1.0 ps (SS), +4.7 ps at TT, in both modes, scan shift through every
  chain, and the reset X check.
- signoff/pending holds one row, utilization: the floorplan check's
  placed-utilization ceiling, after three attempts (the measured final
  figure meets the specification's 62%).
- The Vt swap stage (`make eco-vt`), which moves no wire, is on for the
  top, and holds cells of barred masters; on this build it mended setup
  from -3.3 to +8.4 ps on the flow's extraction. The
  routed-database ECO stage with new cells (`ECO=1`, flow/einj_top/eco.tcl)
  stays off and outside the build and CI: it last ran on the routed
  database of commit dd323e4, where its detailed route met the router's
  DRT-1231 on kept pins beside new cells (section 21).
- The top's global routing stage times core_clk on a global route and
  aligns each lane's earliest register to the top registers' first
  percentile with delay buffers before its core_clk pin
  (flow/einj_top/clock_balance.tcl, sections 18 to 22).
- Release 1.0 is commit cc93607 (doc/release.rst). Its lane is signed off
  and its top is not.
- Weaknesses found and kept: two mutants survive the bench on the top (the
  log builder's stop stuck at 0, and the log's round-robin pointer moving
  while idle). Each changes only what the specification leaves free, so no
  check written from the specification can fail on them. The test of
  lane-set pulses with no other lane in the set caught the old retirement
  fault in only 2 of its 150 pulses, and the read-in-flight sweep of a lane
  register reaches only reads that the core had already answered.

The RTL (rtl/) was frozen at commit 5c02280. Commit d45281c changed the
top's RTL for four faults, each shown by a test that fails on the earlier
RTL. Later RTL changes need a reason from a report, a review or a failing
test.

## Targets and results

The table gives each target of the specification beside the figure
measured on the build of section 24 (layout inputs of commit 9e75586): the
lane column from its sign-off run and the top column from the top's, and
both from the project's own checks on the same build (runs/checks). The
coverage and mutant figures are CI's, on commit c819291. runs/signoff.csv,
the sign-off's record, holds the lane's row from the build of commit
7fb4324, whose figures this build's lane sign-off repeated, and the top's
row from the run on commit c819291.

| Target (specification) | Limit | Lane (einj_lane) | Top (einj_top) |
|---|---|---|---|
| Die area (goal at RTL freeze) | 6,260 / 52,600 um2 | 6,256.6 um2 | 52,522 um2 |
| Lane clock, 941 ps, setup at SS | 0 ps | +7.4 ps (whole lane) | met (serdes and encoder ports within the top's +8.4 ps) |
| Core clock, 1,000 ps, setup at SS | 0 ps | met (in the lane's +7.4 ps) | +8.4 ps (worst of all clocks) |
| pclk, 5,000 ps, setup at SS | 0 ps | - | met (within +8.4 ps) |
| Shift mode, 10 ns, setup at SS | 0 ps | +334.3 ps | +319.2 ps |
| Hold at TT / FF | 0 ps | +19.8 / +9.4 ps | +10.4 / +5.8 ps |
| Clock-pin slew at TT | 60 ps | 34.3 ps | 48.1 ps |
| SRAM setup and hold checks, 50 ps plus 10% | 55 ps | - | applied as a check derate of 1.10, met within +8.4 / +5.8 ps |
| Hold at TT, flat across the hierarchy, both modes | 0 ps | - | +4.7 ps (both modes) |
| Flat timing, setup / hold, all corners and modes | 0 ps | - | +8.4 / +1.0 ps |
| Insertion delay, lane clocks | 600 ps | 274.9 ps (lane_clk) | 277.2 to 279.3 ps (flat, four copies) |
| Insertion delay, core_clk | 600 ps | - | 494.2 ps (flat) |
| Insertion delay, pclk | 350 ps | - | 143.1 ps |
| Skew inside a lane | 80 ps | 31.1 ps | 31.1 ps (flat, each copy) |
| core_clk skew across the hierarchy | 100 ps | - | 92.0 ps |
| Gray pointer skew | 900 ps | 44.4 ps | - |
| Partition utilization | 62% | 61.52% | - |
| Channels between partitions | 10 um | - | 4.32 um |
| Hold buffers, share of cell area | 8% / 10% | 4.21% | 4.02% |
| SLVT share of cells | 32% | 3.82% | 7.32% |
| Layers | M1-M5 / M1-M7 | M1-M5 | M1-M7 |
| Static IR drop | 1.0% / 2.0% shares, 3% summed | 0.56% | 0.84% (estimate: SRAM power as stated); summed with the lane 1.40% |
| Slew, capacitance, fanout | Liberty and SDC | pass | pass (worst slew 271.9 ps at SS) |
| DRC, LVS, antennas | no class beyond a stock block's | pass, pass, none in the kit | pass, pass, none in the kit |
| Line / branch coverage | 90% | 99.3% / 98.1% | 99.5% / 98.9% |
| Mutants caught, all / control | 85% / 70% | 90% / 90% | 100% / 90% |
| Gate-level simulation | every run | pass | 24 of 24 |
| Scan shift through every chain | 0 failing | 0 of 4 | 0 of 20 |
| word_rate_pct / burst_rate_pct / lane_latency_cycles | 100 / 50 / 4 | 100 / 50 / 4 | 100 / 50 / 4 |
| Reset X check, control outputs after reset | 0 unknown | 0 (four-state simulation of the whole block) | |

The top's timing figures come from the sign-off run, which times the lanes
through their Liberty views; paths through the SRAMs rest on their
typical-only model and are estimates, as are the top's power and IR drop,
which rest on the SRAMs' stated power. The floorplan check's
placed-utilization ceiling is the one row left in signoff/pending.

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
session a corner, each input at the slew of the lane SDC's drivers),
builds the top to GDS with the Vt swap stage on its routed database while
the lane's `signoff run` goes on beside it, runs `signoff run` on the top,
and writes the hand-off views of both levels (`make views`) beside the
project's own checks (`make checks`). Single stages are
`make synth|floorplan|place|cts|grt|route|eco-vt|final|gds LEVEL=einj_lane`
(or einj_top).

## Test command

    make ci

This runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the flow of einj_lane through global placement with its floorplan
check, `signoff run --early` on both levels, and the synthesis of the top.
`.ci/run` installs what it needs and calls it. The two levels' function checks run side by side (ci.mk). On a clean clone of commit c819291 with an empty HOME it passed in 1,112 s (19 min) at nice 5 on all cores, beside the top's sign-off run and the project's own checks, within its aim of 20 minutes; commit 700ed6f took 1,661 s with its processes held to 7 cores beside the lane's layout. The floorplan check reports the lane's listed utilization miss as open and does not fail on it.
