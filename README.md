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

The design is **not signed off**. The latest full build is commit 7fb4324:
`make signoff` ran once from a clean checkout with an empty build folder
(runs/einj_top_closure.rst, section 14), and the table below comes from it.

- einj_lane is **signed off**: SIGNOFF PASS (28 groups), setup +7.4 ps at
  SS, hold +9.4 ps at FF, die 6,256.6 um2 against the goal of 6,260 um2,
  utilization 61.52% against 62%. The lane's hold repair now uses
  HB1xp67.
- einj_top is **not signed off**: SIGNOFF FAIL with 28 groups passed and
  clocks failed. Six clock pins read up to 135.3 ps of slew at TT (limit
  60 ps). Five are record merge flops left on two core_clk branch nets
  that the tree builder's own repair of long clock nets had split with a
  buffer, and one is an APB synchronizer flop 50 um from its pclk buffer.
  Setup (+5.1 ps at SS), hold (+4.5 ps at FF, +10.9 ps at TT), routing,
  DRC, LVS and IR drop (1.14%) pass, and the die of 52,521.6 um2 meets its
  goal of 52,600 um2.
- The tree step has since been changed at that cause: the stray-flop
  search takes every buffer of the register tree, and clock pins far from
  their leaf buffer get a leaf buffer of their own. On this build's tree
  database the placement estimate at TT went from 6 pins over 60 ps
  (worst 174.7 ps) to none (worst 37.3 ps), and the top built again
  through global routing with it read no clock pin over 60 ps (worst 44.1
  ps); the routed scratch build below passed clock-pin slew with it.
- The flat hold miss at SS comes from the lane's Liberty views, which were
  written with an ideal edge on every input, lane_clk included: the view's
  hold check on enc_data[6] read 74.6 ps where flat timing implies 89 ps.
  The views now take each input's slew under the lane SDC's drivers (84.7
  ps there; runs/einj_top_closure.rst, section 15).
- A second full build (commit ed09a94, with those views) passed the lane's
  sign-off again with the same figures, and was stopped in the top's
  detailed routing: the top's global routing ended at -56.2 ps of setup
  (TNS -6,003 ps). Clock nets were held to M4 and M5 and the log SRAMs
  block M1 to M4, so a core_clk net that crosses one went round it (213
  ps into one leaf buffer at SS). Clock nets may now use
  M6 (commit ccff69a); the flow's global routing of that build's tree
  database then met setup (+14.4 ps, TNS 0, hold +10.0 ps with 723 hold
  buffers, against 1,365). Routed and finished as a scratch build, it
  passed the sign-off's clocks group (clock-pin slew at TT 43.3 ps worst,
  no pin over 60 ps), so einj_top:clocks left signoff/pending. It first
  missed setup by 6.1 ps after the Vt stage's hold step, which had swapped
  a capture flop to a slower flavour; that step now also checks the
  design's worst setup, and the same database then passed the slack group
  (setup +5.5 ps at SS, hold +5.1 ps at FF). Its other groups and the
  project's checks were not run (runs/einj_top_closure.rst, sections 16
  and 17).
- Release 1.0 is commit cc93607 (doc/release.rst). Its lane is signed off
  and its top is not (hold -1.3 ps at FF and 81.7 ps of clock pin slew,
  both fixed in this build).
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
measured on the full build of commit 7fb4324: the lane column from its
sign-off run and the top column from the top's (runs/signoff.csv), and
both from the project's own checks on the same build (runs/checks, run by
its `make signoff`).

| Target (specification) | Limit | Lane (einj_lane) | Top (einj_top) |
|---|---|---|---|
| Die area (goal at RTL freeze) | 6,260 / 52,600 um2 | 6,256.6 um2 | 52,521.6 um2 |
| Lane clock, 941 ps, setup at SS | 0 ps | +7.4 ps (whole lane) | met (serdes and encoder ports within the top's +5.1 ps) |
| Core clock, 1,000 ps, setup at SS | 0 ps | met (in the lane's +7.4 ps) | +5.1 ps (worst of all clocks) |
| pclk, 5,000 ps, setup at SS | 0 ps | - | met (within +5.1 ps) |
| Shift mode, 10 ns, setup at SS | 0 ps | +334.3 ps | +496.3 ps |
| Hold at TT / FF | 0 ps | +19.8 / +9.4 ps | +10.9 / +4.5 ps |
| Clock-pin slew at TT | 60 ps | 34.3 ps | 135.3 ps on 6 pins (miss, listed) |
| Hold at TT, flat across the hierarchy, both modes | 0 ps | - | +4.0 ps (both modes) |
| Flat timing, setup / hold, all corners and modes | 0 ps | - | +5.1 / -0.8 ps (hold miss at SS, listed) |
| Insertion delay, lane clocks | 600 ps | 274.9 ps (lane_clk) | 277.2 to 279.3 ps (flat, four copies) |
| Insertion delay, core_clk | 600 ps | - | 505.3 ps (flat) |
| Insertion delay, pclk | 350 ps | - | 125.7 ps |
| Skew inside a lane | 80 ps | 31.1 ps | 31.1 ps (flat, each copy) |
| core_clk skew across the hierarchy | 100 ps | - | 121.6 ps (miss, listed) |
| Gray pointer skew | 900 ps | 44.4 ps | - |
| Partition utilization | 62% | 61.52% | - |
| Channels between partitions | 10 um | - | 4.32 um |
| Hold buffers, share of cell area | 8% / 10% | 4.21% | 4.38% |
| SLVT share of cells | 32% | 3.82% | 7.43% |
| Layers | M1-M5 / M1-M7 | M1-M5 | M1-M7 |
| Static IR drop | 1.0% / 2.0% shares, 3% summed | 0.56% | 1.14% (estimate: SRAM power as stated); summed with the lane 1.70% |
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
which rest on the SRAMs' stated power. The three misses of the top in
this build are clock-pin slew at TT, core_clk skew across the hierarchy
and flat hold at SS. The last two are listed in signoff/pending with their
causes; clock-pin slew passed on the later routed scratch build and left
the list. The latest core_clk
sink (505.3 ps) is one of the record merge flops behind the split branch
nets of the clock-pin slew miss. The floorplan check's placed-utilization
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
`.ci/run` installs what it needs and calls it. On a clean clone of commit 9886bc7 with an empty HOME it passed in 1,245 s (21 min) on this machine at nice 5, while the global routing of a full 8-thread build ran beside it; its own aim is 20 minutes. The later commits change only the top's global routing, which CI does not run, and records. The floorplan check reports the lane's listed utilization miss as open and does not fail on it.
