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

The design is **not signed off**. The latest full build is commit dd323e4:
`make signoff` ran from a clean checkout with an empty build folder
(runs/einj_top_closure.rst, section 21), and the table below comes from
it. Later commits change the ECO stage, which that build did not run, and
documents.

- einj_lane: **SIGNOFF PASS** (28 groups), setup +7.4 ps at SS, hold +9.4
  ps at FF, die 6,256.6 um2 against the goal of 6,260 um2, utilization
  61.52% against 62%.
- einj_top: **SIGNOFF FAIL** on three items, each a few ps or one net
  over, all listed in signoff/pending: hold -7.0 ps at FF on one scan port
  into lane 3 (scan_in[19]), slew 325.1 ps against 320 ps at FF on one
  net of 112 loads, and clock-pin slew 74.5 ps against 60 ps at TT on
  three flops of one log entry leaf. Setup (+7.2 ps at SS), hold at TT
  (+13.9 ps), routing, DRC, LVS and IR drop (0.74%) pass, and the die of
  52,521.6 um2 meets its goal of 52,600 um2.
- core_clk skew across the hierarchy, the miss of the build before, now
  passes: 71.4 ps against 100 ps (117.9 ps before), with the lanes'
  registers (443.9 to 481.4 ps) inside the top's (424.8 to 496.2 ps). The
  top's global routing stage times core_clk on a global route and then
  takes out a late delay buffer, moves a clock gate that the tree builder
  had fed across SRAM 0, lets the late log builder gates drive their flops
  from one buffer, and aligns each lane's earliest register to the top
  registers' first percentile with delay buffers before its core_clk pin
  (flow/einj_top/clock_balance.tcl, attempts 1 to 3 in sections 18 to 21).
- The project's own checks on the same build pass but for flat hold at FF,
  -0.2 ps on the same scan port path as the top's hold miss.
- The hold and the slow net are what the routed-database ECO stage
  repairs (the clock-pin slew is not in its reach, since it leaves clock
  nets alone). Its repair on this build's routed database met setup, hold
  and slew on the flow's extraction. Its detailed route meets the router's
  DRT-1231 on kept pins beside new cells, and each retry starts the whole
  route again (about 20 minutes a pass on 12 threads); the run of commit
  a72d712, which fixed the retry's cell lookup, met it twice and did not
  finish in the session. The ECO stage stays off (`ECO ?= 0`) until its
  database passes sign-off (runs/einj_top_closure.rst, section 21).
- The Vt swap stage (`make eco-vt`), which moves no wire, is on for the
  top. It met setup on the routed database but found no slower cell on
  the scan port path and no faster one for the slow net's driver.
- Release 1.0 is commit cc93607 (doc/release.rst). Its lane is signed off
  and its top is not.
- Weaknesses found and kept: two mutants survive the bench on the top (the
  log builder's stop stuck at 0, and the log's round-robin pointer moving
  while idle). Each changes only what the specification leaves free, so no
  check written from the specification can fail on them.

The RTL (rtl/) is frozen at commit 5c02280. Later RTL changes need a reason
from a report, a review or a failing test.

## Targets and results

The table gives each target of the specification beside the figure
measured on the full build of commit dd323e4: the lane column from its
sign-off run and the top column from the top's, and both from the project's
own checks on the same build (runs/checks, run by its `make signoff`).
runs/signoff.csv, the sign-off's record, still holds the figures of the
build of commit 7fb4324; this build's figures lie within its 2% (the
record group passed on both levels).

| Target (specification) | Limit | Lane (einj_lane) | Top (einj_top) |
|---|---|---|---|
| Die area (goal at RTL freeze) | 6,260 / 52,600 um2 | 6,256.6 um2 | 52,521.6 um2 |
| Lane clock, 941 ps, setup at SS | 0 ps | +7.4 ps (whole lane) | met (serdes and encoder ports within the top's +7.2 ps) |
| Core clock, 1,000 ps, setup at SS | 0 ps | met (in the lane's +7.4 ps) | +7.2 ps (worst of all clocks) |
| pclk, 5,000 ps, setup at SS | 0 ps | - | met (within +7.2 ps) |
| Shift mode, 10 ns, setup at SS | 0 ps | +334.3 ps | +476.8 ps |
| Hold at TT / FF | 0 ps | +19.8 / +9.4 ps | +13.9 / -7.0 ps (miss, listed) |
| Clock-pin slew at TT | 60 ps | 34.3 ps | 74.5 ps (miss, listed) |
| Hold at TT, flat across the hierarchy, both modes | 0 ps | - | +5.8 ps (both modes) |
| Flat timing, setup / hold, all corners and modes | 0 ps | - | +7.2 / -0.2 ps (miss, listed) |
| Insertion delay, lane clocks | 600 ps | 274.9 ps (lane_clk) | 277.2 to 279.3 ps (flat, four copies) |
| Insertion delay, core_clk | 600 ps | - | 496.2 ps (flat) |
| Insertion delay, pclk | 350 ps | - | 114.8 ps |
| Skew inside a lane | 80 ps | 31.1 ps | 31.1 ps (flat, each copy) |
| core_clk skew across the hierarchy | 100 ps | - | 71.4 ps |
| Gray pointer skew | 900 ps | 44.4 ps | - |
| Partition utilization | 62% | 61.52% | - |
| Channels between partitions | 10 um | - | 4.32 um |
| Hold buffers, share of cell area | 8% / 10% | 4.21% | 4.08% |
| SLVT share of cells | 32% | 3.82% | 7.59% |
| Layers | M1-M5 / M1-M7 | M1-M5 | M1-M7 |
| Static IR drop | 1.0% / 2.0% shares, 3% summed | 0.56% | 0.74% (estimate: SRAM power as stated); summed with the lane 1.29% |
| Slew, capacitance, fanout | Liberty and SDC | pass | slew 325.1 ps against 320 ps at FF on one net (miss, listed) |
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
which rest on the SRAMs' stated power. The misses of this build are the
top's three sign-off items and the flat hold on the same scan port path,
each listed in signoff/pending with its cause (section 21 of
runs/einj_top_closure.rst). The floorplan check's placed-utilization
ceiling is listed there as well.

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
`.ci/run` installs what it needs and calls it. The two levels' function checks run side by side (ci.mk). On a clean clone of commit dd323e4 with an empty HOME it passed in 964 s (16 min) on this machine at nice 5, beside the tree step of a full build, within its aim of 20 minutes (commit 1575270, with nothing else running: 1,021 s); with those checks one after the other, commit 4e502a0 took 1,276 s. The floorplan check reports the lane's listed utilization miss as open and does not fail on it.
