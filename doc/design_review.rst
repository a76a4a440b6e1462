.. ============================================================================
.. design_review.rst : review findings and their coverage
.. ============================================================================

==============================
Gallegos-EINJ Design Review
==============================

1 Findings
==========

The plan was reviewed against the requirements before design work by reviewers
who had no part in it, and again after the specification had settled the
accounting, log and reset rules. Each finding is given with its failing case,
severity, fix and the test or run that covers it. Bench runs are named by their
plusargs (for example test=resets). A run that has not yet passed is listed in
signoff/pending.

1.1 Ordinary operation
----------------------

The findings on ordinary operation are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-O1
     - Bursts of 7 UIs every 100 UIs put an errored symbol in every word, so
       a record word per lane cycle plus closes outran a drain of one word per
       core cycle and about 9% of record words were lost.
     - serious
     - A record word covers two lane cycles (2R records) and carries the close
       fields, so it is written at most every second lane cycle. The top drains
       one word per lane per core cycle and never stalls.
     - test=workload and test=cases (bursts every 100 UIs at UI 47, precoder
       on and off, log equal to the scoreboard)
   * - DR-O2
     - At enc_mark_pos 8 a burst with errors on both sides of the mark added
       both to one pair, turning 15 into 16 and filing records under the wrong
       pair.
     - serious
     - Counts, truncated flags and records are split at enc_mark_pos, and each
       record carries its after-mark bit.
     - test=markers (positions 0, 2, 4, 6 and 8, totals 15 and 16)
   * - DR-O3
     - Four precoded 7-UI bursts on one lane gave 8 errored symbols of one
       codeword, and a log row of 6 records per lane marked it truncated, so it
       was never audited.
     - serious
     - A codeword's entry pools up to 17 records over the four lanes.
     - test=log (8 errored symbols of one codeword on one lane and 15 in the
       codeword, logged in full and audited; with R = 2 one lane cannot carry
       15 untruncated symbols of one codeword)
   * - DR-O4
     - A prefix sum for the precoder flips every UI for G = 1, 0, 0, 0.
     - minor
     - P(j) = G(j) - P(j-1) mod 4, an alternating sum with the carried state.
     - test=cases and test=workload (every serdes word against the model,
       precoder on, across word boundaries)
   * - DR-O5
     - A 48-bit counter read as two words tears when a pair closes between the
       reads, and separate counters never sum consistently.
     - minor
     - One snapshot of every counter, taken between two retirements.
     - test=counters (snapshots under traffic, codewords = clean + corrected +
       uncorrectable)
   * - DR-O6
     - The reorder table of 4 pairs had no stated skew bound.
     - minor
     - Skew bound of 8 pairs, a table of 9, and a skew-error flag beyond it.
     - test=skew (skews of 3 lane cycles and of 7 pairs)

1.2 Limits, errors and mode changes
-----------------------------------

The findings on limits, errors and mode changes are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-L1
     - A lane held in reset for 1 us stopped closing pairs, the reorder table
       filled and counting deadlocked until a core reset.
     - serious
     - Retirement when every taking-part lane has closed a pair at or after
       the oldest, forced retirement as unpredicted, complete and restart
       flags, and record FIFOs that are never stalled.
     - test=resets +case=alone (each lane and the core alone in
       mid-traffic), test=skew (a lane held off for 20 pairs)
   * - DR-L2
     - A lane reset cleared the writer's pointer before the reader was in
       reset, and a stale close was delivered again.
     - serious
     - Each FIFO side is reset by its own domain or by the other one's reset
       through a synchronizer, and freezes its pointer until both sides are
       in reset.
     - test=resets +case=sweep (reset edge swept over a pointer transfer)
       and +case=random (minimum length from a random start), sign-off
       crossings
   * - DR-L3
     - A full event FIFO stalled the engine and the table either advanced or
       returned unknown data.
     - serious
     - The engine re-reads its held address with ce_in high.
     - test=engine (a stopped lane and table reads during traffic, events
       equal to the model's chain)
   * - DR-L4
     - An APB read of a core counter during a core reset waited for ever, and
       an access in flight was repeated after release.
     - serious
     - In-reset flags on the pclk side, apb_slverr, and the far side acting
       only on a request edge seen after its reset.
     - test=resets (reads with each reset held, one in flight, one in the first
       cycle after release)
   * - DR-L5
     - A freeze decided at the slowest lane let faster lanes overwrite the
       oldest entries.
     - minor
     - No row of a pair after the freezing pair is written, and only retired
       entries are visible.
     - test=log (frozen log holds 64 consecutive pair numbers)
   * - DR-L6
     - A second marker within the synchronizer delay found the close slot
       taken.
     - minor
     - A marker not 272 symbols after the previous one is a marker error and
       both pairs are incomplete. A span holds one close.
     - test=markers (an early and a missing marker)
   * - DR-L7
     - An audit of about 11,000 cycles re-reading the log compared against a
       later pair.
     - minor
     - The decoder copies the codeword's rows as they are logged.
     - test=log (audits while the log wraps, and a planted miscorrection)

1.3 Budgets
-----------

The findings on budgets are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-B1
     - A core-interface split of 0.55 + 0.45 ns missed by about 70 ps in flat
       timing with u_lane0's core flops 100 ps late.
     - serious
     - Every core-interface pin is registered at both levels, and the split is
       0.25 ns partition, 0.55 ns top and 0.20 ns reserve.
     - flat timing across the hierarchy and the core_clk skew script (after
       routing)
   * - DR-B2
     - An outline sized from the synthesized area reached about 78% at
       sign-off.
     - serious
     - The outline is sized from the final area at 62%.
     - utilization check on the placed partition (CI) and after routing
   * - DR-B3
     - The fakeram supply pins (M4) were not reached by a top grid of M6 and
       M7, and the band had no rails.
     - serious
     - Band rails on M1 and M2, M5 straps across every SRAM, top fed at
       explicit M7 source points.
     - sign-off grid, macros and ir at the top, and the unconnected-supply
       check after global placement
   * - DR-B4
     - set_max_delay -datapath_only does not exist in OpenSTA, and 0.9 ns
       plus launch skew allowed 980 ps of pointer skew.
     - minor
     - -ignore_clock_latency with set_false_path -hold, 0.5 ns on pointer
       bits, and an own skew script adding launch clock arrival.
     - Gray pointer skew script on the routed levels
   * - DR-B5
     - In shift mode the functional crossings would need about 8 hold
       buffers each.
     - minor
     - Crossings keep their exceptions in shift mode.
     - shift-mode hold at FF and the hold-buffer share script
   * - DR-B6
     - The longest top route was about 230 um, not 140.
     - minor
     - Engines and accounting under the middle of the strips, about 170 um.
     - worst core-interface path of the placed top in runs/

1.4 Second review
-----------------

A second review, made after the specification had been drafted, worked the
cases given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-R1
     - Port budgets counted from the lane clock pin leave out the clock tree,
       so with 600 ps of insertion the serdes outputs leave too late and the
       encoder inputs need hold delay.
     - serious
     - Port budgets are counted from the mean clock arrival at the port
       registers. At the top no register is clocked by a lane clock, so the
       encoder and serdes budgets count from the pin there (DR-P1, DR-P4),
       and the partition's tree is kept near 280 ps at SS.
     - sign-off timing (port budgets, port skew) at SS and FF
   * - DR-R2
     - A core reset alone gated the event FIFO's valid low asynchronously in
       the running lane domain, leaving the expander half-loaded.
     - serious
     - The other domain's reset reaches a running domain only through a
       synchronizer, and the side in reset freezes its pointer until the
       other side is in reset too.
     - test=resets (core reset alone in mid-traffic, no burst that the chain
       did not give)
   * - DR-R3
     - A lane that stopped closing pairs blocked retirement, lane removal and
       counter reads, and 8 pairs of skew needed 9 entries.
     - serious
     - A table of 9 pairs, forced retirement of the oldest as unpredicted,
       and lane-set changes and snapshots between retirements.
     - test=skew (a lane held in reset for 20 pairs, then removed)
   * - DR-R4
     - Open pairs wrote rows over retired entries, so a frozen log mixed two
       pairs and held fewer than 64.
     - serious
     - Three rows per codeword in 85 slots allocated in order, and only
       retired entries visible.
     - test=log (lanes skewed with freeze on the first uncorrectable)
   * - DR-R5
     - A lane reset during a forwarded lane-register read left the core
       handshake waiting, and apb_ready stayed low.
     - serious
     - The partition's core side ends a forwarded request itself when the lane
       is in reset, and the pclk side starts a request only from idle.
     - test=resets (lane reset during a histogram read, then a core register
       read)

1.5 Findings of the first layout runs
-------------------------------------

The first clock trees and sign-off runs of both levels showed the cases in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-P1
     - At the top no register sees the encoder inputs, so their budget counts
       from the lane clock pin, while the partition's input registers sit
       behind its own tree (120 ps at FF). Every encoder input missed hold by
       up to 163 ps after the top's tree.
     - serious
     - The top's hold repair may use the delay cells and pads each encoder
       input in the edge column.
     - sign-off hold of the top at FF; flat timing
   * - DR-P2
     - The synthesis front end sign-extended a part-select of a signed vector
       inside a size cast, so the expander's netlist started bursts 64 UI late.
     - serious
     - The offset is taken through an unsigned net. The bench runs on the RTL
       as Yosys reads it (mutants) and on both netlists (gatesim).
     - mutants and gatesim of both levels
   * - DR-P3
     - The accounting's and the log's clock gates had no test enable at the
       top, so from a random start the snapshot bank copied the live counters
       every cycle.
     - serious
     - scan_en is connected to both.
     - test=resets +case=random; gatesim from random starts
   * - DR-P4
     - The top times the serdes outputs from the lane clock pin, with the
       partition's tree inside the view's arc. The partition counted its
       serdes budget from the mean arrival, where 300 ps were left and its
       hold repair put two delay cells on each output, and the top missed
       setup by 11 ps on 18 outputs.
     - serious
     - The partition's serdes budget counts from its lane_clk pin, as the
       top's does. The tree then covers the serdes hold, and the partition's
       repair sees the top's setup requirement.
     - sign-off setup of both levels at SS (ser_data, serN_data)
   * - DR-P5
     - Scan chains stitched by location alone hopped between the subtrees of
       different clock gates, whose skew took up to three hold cells a link,
       and a 30 ps hold margin put a cell on nearly every link. Hold cells
       reached 8.2% of the lane's cell area and 14.4% of the top's.
     - serious
     - Each chain keeps the flops of one clock gate together, and the top's
       hold margin is 10 ps (a link on one leaf holds about 12 ps at FF).
     - the hold-buffer share script at both levels; sign-off hold in the
       shift mode at FF
