.. ============================================================================
.. spec.rst : Gallegos-EINJ specification
.. ============================================================================

=====================================
Gallegos-EINJ Burst-Error Injector
=====================================

1 Design
========

Gallegos-EINJ sits between the RS(544,514) encoder of an Ethernet FEC stress
tester and the four 106.25 Gb/s PAM4 serdes of one 400G port. It corrupts each
lane as a decision-feedback receiver propagates errors and predicts exactly
what the device under test's FEC counters must read.

The block has two levels. The lane partition (einj_lane) is hardened once and
placed four times (u_lane0 to u_lane3). The top (einj_top) holds four chain
engines, codeword accounting, a log of the last 64 codeword pairs, a serial RS
audit decoder and an APB3 register file. Ports and registers are given in the
Interface document. Sizes and field layouts are constants of the package
einj_pkg.

1.1 Data flow
-------------

Every lane takes one 100-bit word per lane cycle and returns it corrupted
exactly 4 lane cycles later. A chain engine at the top draws burst events from
its Markov table and sends them through an asynchronous event FIFO to its
lane. The lane expands each event into per-UI level errors, moves the PAM4
levels, decodes the corrupted levels as the receiver would and reports every
errored symbol in records. The records and the per-pair counts cross back to
the core clock through a record FIFO. The top merges the four lanes into
codeword counts, logs the records and audits sampled codewords.

1.2 Line word
-------------

The word carries 50 UIs and 10 RS symbols. UI j (0 is first in time) is the
bit pair {data[2j+1], data[2j]}. Symbol m is data[10m+9:10m] and holds UIs 5m to
5m+4. Bit i of a symbol value is the coefficient of alpha^i in GF(2^10).

The Gray map from a UI's bit pair to a PAM4 level is given in the following
table.

======== =======
Bits     Level
======== =======
00       0
01       1
11       2
10       3
======== =======

1.3 Codeword mapping
--------------------

A codeword pair (codewords A and B, 1,088 symbols) is spread over the four
lanes. Each lane carries 272 symbols of every pair. The encoder marks the word
that holds the first symbol of a pair with enc_mark, gives that symbol's index
in the word on enc_mark_pos (0 to 9) and the 8-bit pair number on
enc_mark_seq. The lane numbers its symbols n = 0 to 271 from the marked
symbol. Symbol n belongs to codeword A when n is even and to B when n is odd,
and its index in the codeword's share of the lane is k = n / 2 (0 to 135, and
up to 140 after a late marker, section 2.8).
Its codeword position is p = 4k + lane, and its degree in the codeword
polynomial is 543 - p.

Since 272 = 27 x 10 + 2, the next marker is expected 27 words later at
position enc_mark_pos + 2, or 28 words later at position enc_mark_pos - 8 when
enc_mark_pos is 8 or 9.

2 Lane Partition
================

2.1 Transmit path
-----------------

The transmit path has a fixed latency of 4 lane cycles in every configuration
and in reset. Word t enters the input register at the west pins and leaves the
output register at the east pins 4 cycles later. The stages are given in the
following table.

===== ================================================ ==================================
Stage Transmit path                                    Side path
===== ================================================ ==================================
S0    input register (enc_data, enc_mark, pos, seq)    event FIFO head, expander
S1    Gray map, alternating sums of the precoder       expander error vector
S2    carried precoder state, line levels, injection
S3    (1+D) decode, Gray demap, bit flips
S4    output register (ser_data)                       symbol errors, codeword mapping
S5-S7                                                  counts, records, record word, histogram
===== ================================================ ==================================

With the precoder enabled, the line level of UI j is P(j) = G(j) - P(j-1) mod
4, where G is the Gray-mapped level and P(-1) is the last line level of the
previous word before injection. The receive model decodes G'(j) = L'(j) +
L'(j-1) mod 4, where L' is the injected line level and L'(-1) is the previous
word's last injected level. With the precoder disabled, L = G, G' = L' and
both carried values are held at 0, so a word in which the precoder turns on
starts from P(-1) = L'(-1) = 0. The corrupted bits are the Gray demap of G',
ser_data is those bits, and the flips are ser_data XOR enc_data.

Injection moves the line level of every errored UI by one step. A step up from
level 3 and a step down from level 0 are taken inward instead (3 becomes 2, 0
becomes 1).

2.2 Burst expander
------------------

An event is {sign rule, length - 1, gap} (2, 5 and 22 bits). The expander
works on the absolute UI index u of the lane's word stream (UI j of word w is
u = 50w + j). Burst i starts at UI s(i), has length len(i) (1 to 32 UIs) and
covers UIs s(i) to s(i) + len(i) - 1. The start of the next burst is

    s(i+1) = max(s(i) + len(i) + gap(i+1), s(i) + 100)

so starts are at least 100 UIs apart and a burst touches at most two words.
When the second term wins, the start is delayed and the lane's delayed-start
counter is incremented.

The expander starts at the first marker word after the lane is enabled. The
first event's burst starts at s(1) = u(marker) + gap(1), where u(marker) is
the UI index of the marked symbol (50w + 5 x enc_mark_pos). The expander takes
event i+1 from the FIFO in the cycle in which the word holding s(i) is at S0,
and event 1 in the cycle in which the marker word is at S0. When no event is
available at that moment, the expander takes the event in the first later cycle
in which one is available, counts one starved event, and the start is further
held to no earlier than the first UI of the word after the one at S0 in that
cycle.

The sign rule gives the direction of each UI's step, by the UI's index b
within the burst (0 first), as given in the following table.

===== ============== ==============================
Code  Name           Direction of UI b
===== ============== ==============================
0     up             up
1     down           down
2     alternate up   up for even b, down for odd b
3     alternate down down for even b, up for odd b
===== ============== ==============================

Every burst is counted in the burst counter and in the histogram bin
length - 1 in the cycle in which its first UI is at S0. The histogram has 32
bins of 32-bit saturating counters. The status counters (bursts, delayed
starts, marker errors, truncated symbols, starved events) are 32-bit
saturating counters. A clear request zeroes the histogram and all status
counters.

2.3 Enable and precoder settings
--------------------------------

The lane applies cfg_enable and cfg_precode only at marker words, and from the
start of the marker word. When the lane becomes enabled at a marker word, it
opens the pair of that marker and the expander starts as in section 2.2. When
it becomes disabled at a marker word, it closes the pair that ends at the
marker, opens no new pair, injects no error from the start of that word on,
and clears the expander. An event that the expander had already taken for a
burst that has not started is discarded. Events still in the FIFO stay there
for the next enable. A precoder change takes effect from the start of the
marker word.

2.4 Receive model and records
-----------------------------

A symbol with any flip is errored, and its error value is its 10 flips. While
a pair is open, every errored symbol is counted for its pair and codeword.
These counts are exact, whatever the record limit.

Each lane cycle, the first RECORDS_PER_CYCLE (R, einj_pkg, 2, range 2
to 6) errored symbols of the word, in symbol order, become records. Each
further errored symbol of that cycle sets the truncated flag of its pair and
codeword and adds one to the truncated-symbol counter. A record is {valid,
after mark, codeword, k, value}. A marker word holds symbols of two pairs, so
counts, truncated flags and records are split at enc_mark_pos. The record's
after-mark bit is 1 for a symbol at or after the marker of its span.

Records are collected over two consecutive lane cycles (a span, by a
free-running parity of the lane cycle). At the end of a span that holds any
record or a close, the lane writes one record word into the record FIFO. The
word layout is given in the following table, with W = 42R (bit 0 is the least
significant). R is 2, so the word has 121 bits, because that value puts the
lane nearest its planned 21,000 cells (22,077 cells at the first synthesis,
against 24,200 at R = 3 and 26,224 at R = 4).

================== ================== ===================================================
Field              Bits               Meaning
================== ================== ===================================================
record i (0..2R-1) [21i+20:21i]       {valid[20], after mark[19], codeword[18], k[17:10], value[9:0]}
open seq           [W+7:W]            pair number of the pair open at the end of the span
close              [W+8]              a pair closed in this span
close seq          [W+16:W+9]         its pair number
count A            [W+24:W+17]        its errored symbols in codeword A on this lane
count B            [W+32:W+25]        its errored symbols in codeword B on this lane
truncated A, B     [W+33], [W+34]     a record of that codeword was lost to the R limit
complete           [W+35]             see section 2.5
restart            [W+36]             first close after a lane reset or an enable
================== ================== ===================================================

Valid records are packed from index 0 in symbol order. When close is 1, a
record with after mark 0 belongs to the closed pair and one with after mark 1
to the open pair. When close is 0, every record belongs to the open pair. A
span holds at most one close. When a second pair closes in the same span (only
after a marker error), the earlier close and that pair's records in the span
are discarded.

2.5 Marker check
----------------

A marker is consistent when it falls exactly where the previous marker
predicts (section 1.3) and its pair number is one more than the previous
one's. At a consistent marker the open pair closes and the next one opens. A
marker anywhere else, or with another pair number, is a marker error: the open
pair closes there, the marker's pair opens, and the lane resynchronizes to it.
When no marker arrives where one is expected, that is a marker error too: the
open pair closes at the expected symbol and a pair numbered one more opens.
Each marker error adds one to the marker-error counter.

A close is complete when its pair was opened by a consistent marker, closed by
a consistent marker, and the lane was out of reset and enabled for the whole
pair. The first pair after a reset or an enable is therefore never complete,
and its close carries restart (unless that close is discarded, section
2.8). A lane that is reset mid-pair sends no close
for that pair.

2.6 Event FIFO and record FIFO
------------------------------

Both FIFOs use Gray pointers. The event FIFO is written in core_clk and read
in lane_clk, the record FIFO is written in lane_clk and read in core_clk, and
the storage of each is clocked by its writing domain. The core sides run on
the partition's core_clk branch. The record FIFO is written at most every
second lane cycle (0.53 words per ns) and drained at one word per core cycle,
and the top never stalls it, so it can only fill while the core side is in
reset, when writes are dropped. The event FIFO's evt_ready is registered at
the pin and allows for every event already in flight, so it never overflows.

2.7 Core interface
------------------

Every core_clk pin of the partition is registered inside the partition on its
core_clk branch, in both directions, so every path between the levels is a
timed core_clk path from a register at one level to a register at the other,
and no crossing spans both levels. Lane registers (histogram and status
counters) are read through hist_req and hist_ack with a four-phase handshake
into lane_clk. When the lane domain is in reset as a request arrives, or
enters reset while it is in flight, the partition's core side ends the request
itself with hist_err and waits for the lane side's acknowledge to return to
idle before it takes the next request.

2.8 Ordering rules of the lane
------------------------------

The rules below settle the cases that the sections above leave open. The RTL
and the reference model follow them.

- The expander holds the head event in its own register. An event is popped
  in the first cycle in which it is at the FIFO head and the previous event is
  being taken, has been taken or is being discarded, and it can be taken from
  the next lane cycle. An event is therefore available one cycle later than
  evt_avail shows it.
- Event i+1 is due in the cycle in which the word that holds s(i) is at S0.
  When burst 1 starts in the marker word, event 2 is due in the next lane
  cycle and is not starved if it is available then.
- An event that is not available in its due cycle is starved. It is counted
  when it is finally taken, and its start is held to the first UI of the word
  after the one at S0 in that cycle (event 1 included).
- A start is delayed when len(i) + gap(i+1) < 100, whether the event was
  starved or not. Event 1 is never delayed. A delayed start is counted when
  its burst starts, so a burst discarded by a disabling marker is not
  counted.
- cfg_enable and cfg_precode are sampled when a word with enc_mark is at S0,
  whether the marker is consistent or not and whether the lane is enabled or
  not. A missing marker applies no settings.
- When the word after the one in which burst 1 started holds a disabling
  marker, an available event 2 is popped and discarded. At any other
  disabling marker the head event stays for the next enable.
- Markers are checked only while the lane is enabled. The enabling marker is
  never consistent. The disabling marker is checked like any other, and its
  close is complete when that marker is consistent and the pair was opened by
  a consistent marker.
- A word holds at most one pair boundary. In a word with enc_mark it lies at
  enc_mark_pos, even when the marker was expected at another position of the
  same word. That is one marker error, and the symbols between the two
  positions stay in the old pair, so n can reach 280 and k 140.
- When a word without enc_mark holds the expected symbol, the open pair closes
  there and pair seq + 1 opens there, with one marker error.
- A pair opened by a marker error, a missing marker or an enable is never
  complete.
- The R limit applies to the first R errored symbols of the word that belong
  to an open pair. An errored symbol outside an open pair is neither counted,
  recorded nor truncated.
- Span j holds words 2j and 2j+1, where word 0 is the first word that the
  input register takes after a lane reset ends (section 4.2).
- The after-mark bit is 1 when the symbol is at or after the last pair
  boundary in its span. A boundary is a checked marker (the disabling marker
  included), a missing marker or an enabling marker. The bit is 0 in a span
  with no boundary.
- When two closes fall in one span, the later close is kept. The earlier
  close and the records of its pair in that span are discarded, those records
  are not counted as truncated, and the restart flag of the earlier close is
  lost.
- Restart is set by an enabling marker and carried by the next close. A lane
  reset leaves the lane disabled, so the first close after a reset always
  carries it unless it is discarded.
- Unused record slots are 0. When close is 0, every close field is 0. The
  codeword bit is 0 for A and 1 for B. Open seq is the last pair opened, which
  is 0 before the first enable and equals close seq after a disabling marker.
- Inside the lane, a register request is acknowledged 2 lane cycles after it
  is made, or 3 when a burst starts in the word at S0 in the cycle of the
  request. Addresses 37 to 63 read 0. A clear wins over any increment in the
  same cycle, and the data returned with the acknowledge of a write is the
  addressed value before the clear.
- A counter is updated up to 3 lane cycles after the event that it counts.

3 Top
=====

3.1 Chain engines
-----------------

Each of the four engines has a 64-bit xorshift random source and a 256 x 32
table (fakeram7_256x32) addressed {state[2:0], entry[4:0]}. A table word is
{next state[31:29], sign rule[28:27], length - 1[26:22], gap[21:0]}. For
every event the engine advances its random source once (x ^= x << 13, then
x ^= x >> 7, then x ^= x << 17) and reads the entry {state, x[4:0]} with the
new x. The event is the entry's low 29 bits, and the entry's next state
becomes the state. A seed of 0 keeps x at 0, so the engine then reads entry 0
of each state, which serves directed tests.

The read data's next-state field returns to the address pins in the same core
cycle, so the engine issues one event per core cycle while its lane's
evt_ready allows. The current address is also held in a register. In a cycle
in which the engine may not send or the table is lent to an APB access, the
held address is read again with ce_in high, so the chain never skips or
repeats a step and the read data never goes unknown. While the engine is
disabled, writes to its seed and state registers load the random source and
the state.

3.2 Codeword accounting
-----------------------

The accounting takes one record word from every lane in every core cycle. The
close fields go to a reorder table of 9 pairs, indexed by pair number relative
to the oldest open pair. The lanes that take part are those whose enable bit
is set in CTRL. A change of that set applies between two retirements, in the
next core cycle.

Pair s retires when every lane that takes part has delivered a close with a
pair number at or after s (within 128 modulo 256). Closes of one lane arrive
in order, so a lost close cannot stall it. At most one pair retires per core
cycle. A close for a pair 9 or more ahead of the oldest open pair forces the
oldest pair out as unpredicted, one every four core cycles, while the close
waits in a holding register of its lane. A close 128 or more ahead, or for a
pair older than the oldest open one, is dropped and sets the lane's
skew-error flag. After a core reset the table starts at the first close
received. When no lane takes part, the table empties, and it starts again at
the first close received.

A pair with one complete close from every lane that takes part is classified
per codeword by the sum of its stored counts: 0 clean, 1 to 15 corrected, 16
or more uncorrectable. Every other pair is counted as unpredicted and not
classified. The 48-bit counters are codewords, corrected, uncorrectable,
corrected symbols (the counts of corrected codewords) and unpredicted pairs,
and 16 bins of classified codewords by errored symbols (bin 15 holds 15 or
more). A snapshot request copies every counter in one core cycle, which is
always between two retirements, and software reads only the snapshot.

3.3 Log
-------

log_a (codeword A) and log_b (codeword B) are fakeram_256x128 without write
mask, written only in whole rows. A codeword's entry is three rows at address
3 x slot + row, for 85 slots. Row 0 holds records 0 to 5, row 1 records 6 to
11, and row 2 records 12 to 16 and the header. Record s of a row is
{lane[19:18], k[17:10], value[9:0]} at bits [20s+19:20s]. The header is
{complete, truncated, kept[4:0], errored symbols[9:0], seq[7:0]} at bits
[124:100] of row 2. Unused bits are 0.

The log writer logs the oldest open pair and the next one. Each gets a slot,
allocated in order modulo 85, when it enters that window. Records of a
codeword are kept in arrival order up to 17. Records of later pairs, and any
beyond 17, are lost and mark the codeword truncated. The order of records from
different lanes is free. A codeword entry is truncated when a record was lost
to the R limit, to its capacity, to the writer or to the window, and when its
pair was in the window as logging resumed after a freeze. Its header row is
written when the pair retires. Every pair that retires while the log is not
frozen gets an entry, and only retired entries are visible. Entry 0 is the
newest. While the log runs, every retirement moves the entries by one, so
software freezes the log before it reads it.

Kept records wait in a buffer of 16 record words in each lane. Each core
cycle, the compactor moves up to four records from the oldest words of two
lanes into the row builders, which pause for a cycle at a row boundary and
take no records of a half while it is flushed. Single-record words from four
lanes at the rate of section 2.6 (2.13 words per core cycle) outrun the
compactor, so the backlog is bounded by the window alone. A codeword takes its
17 records and about 4 more that arrive in the two cycles by which its count
lags, and the backlog peaks at one and a half pairs (63 words, or 16 a lane)
when a pair enters while the older one still drains. A word that finds its
buffer full is lost and marks its codewords truncated, and its records do not
count toward the 17.

Logging freezes when software sets the freeze bit, or, with
freeze-on-uncorrectable set, when a pair with an uncorrectable codeword
retires. The freezing pair's entry is written, and no row of a later pair is
written after it. The row builders go on while the log is frozen, so the
audit copy still takes its rows. A log clear empties the log and ends a
freeze on uncorrectable.

3.4 RS audit decoder
--------------------

Every AUDIT_INTERVAL retired pairs, when the decoder is idle, the log writer
picks the next pair that enters its window, alternating between codewords A
and B from one sample to the next, and copies that codeword's rows into the
decoder as it writes them. When the pair retires complete and the codeword is
untruncated, the decoder audits its copy. Otherwise the copy is dropped. The
copy makes the audit independent of the log's wrap.

The decoder computes the 30 syndromes S_j = sum e X^j (j = 0 to 29, X =
alpha^(543 - p)) of GF(2^10) with primitive polynomial x^10 + x^3 + 1, runs
Berlekamp-Massey, a Chien search over the 544 positions and Forney, with one
shared multiplier. It succeeds when the locator has degree at most 15 and
exactly that many distinct roots at positions 0 to 543. With n copied errors,
the outcome is given in the following table.

=========== =========== ==================================
Decoder     n           Outcome
=========== =========== ==================================
success     0 to 15     agreement if the located errors equal the copy, else mismatch
success     16 or more  miscorrection
failure     16 or more  agreement
failure     0 to 15     mismatch
=========== =========== ==================================

3.5 Register access
-------------------

The APB3 slave runs on pclk. Registers of the core domain and of the lanes are
reached through a four-phase request and acknowledge handshake into core_clk,
and lane registers further through the partition's hist port. The pclk side
keeps an in-reset flag for the core and for each lane, each synchronized into
pclk. An access to a domain in reset ends at once with apb_slverr (reads
return 0). An access in flight when that reset arrives ends the same way, or
with the answer that the far side gave before its reset. The
far side acts only on a request edge seen after its own reset, and the pclk
side starts a new request only after the previous handshake has returned to
idle.

3.6 Ordering rules of the top
-----------------------------

The rules below settle the cases that the sections above leave open. The
reference model follows them.

- A close of a lane that does not take part is added to its pair while that
  pair is in the table, is not waited for and need not be complete. Any other
  close of such a lane is dropped without a skew flag. Records are logged
  whatever the lane set.
- A lane that joins the set is waited for at once; only its closes after
  joining count. A close held for a lane that leaves the set is dropped
  without a skew flag.
- In one core cycle the accounting first applies a lane-set change, then
  retires at most one pair, then retries held closes, and then takes the
  arriving words of lanes 0 to 3 in order, each word's close before its
  records.
- The oldest pair s retires normally when every taking-part lane's last
  accepted close (stored or held) is at or after s. Otherwise it is forced out
  as unpredicted when any lane holds a close. With no lane taking part,
  nothing retires.
- A pair is classified only when it retires normally and every taking-part
  lane has stored a complete close for it. A pair for which a lane stores two
  closes is unpredicted. The codeword totals add the stored closes' counts.
- A lane whose close jumps up to 13 pairs ahead of the oldest open pair
  loses no close to forcing when its next close comes a pair period later.
  A jump of 14 or more can cost the lane its next close, which then sets its
  skew-error flag.
- A close that arrives while its lane's holding register is full is dropped
  and sets that lane's skew-error flag.
- The pair that starts the table is marked truncated in both codewords,
  because its earlier records came before the table started. The log marks
  the next pair's entry truncated too.
- A record of the oldest open pair or the next one is logged, up to 17 per
  codeword. A record of a pair 2 to 8 ahead marks that pair's codeword
  truncated. A record 9 to 127 ahead is lost, and the lane remembers the
  newest such pair per codeword. Its close of that pair, judged as it
  arrives with the records of its own word, marks the codeword truncated.
  Older records, and any before the table starts, are ignored.
- A record of the oldest pair that arrives while that pair is retiring is
  lost and marks its codeword truncated.
- The 48-bit counters wrap. The audit counters saturate at 32 bits.
- The header's errored symbols is the sum of the stored closes' counts, also
  for an unpredicted pair. Complete means the pair was classified. All three
  rows of an entry are written, with unused bits 0.
- A pair is logged only if the log is not frozen when it retires. When
  logging resumes, the two pairs in the window are logged, marked truncated.
  A software freeze lasts while log_freeze is 1, and applies before that
  cycle's retirement. A freeze on uncorrectable triggers only on a classified
  pair that is logged and lasts until CLEAR.log. CLEAR.log empties the log
  and ends a freeze on uncorrectable, also one not yet in effect. A log
  clear drops no pair from logging.
- A sample is requested every max(AUDIT_INTERVAL, 1) retirements while audit
  is enabled. It is served by the next pair that enters the window while the
  decoder holds no copy and is not running. Codewords alternate A and B,
  starting with A. Sampling and copying go on while the log is frozen.
- The decoder succeeds when the Berlekamp-Massey register length L is at most
  15, the degree of the locator is L, and the Chien search finds exactly L
  roots at positions 0 to 543. AUDIT_LAST.located is L on success and 0 on
  failure.

4 Clocks, Resets and Modes
==========================

4.1 Clocks
----------

The clocks are given in the following table. They are mutually asynchronous in
the func mode. In the shift mode the tester drives all six pins from one
100 MHz source, so they are related clocks and every shift path between them
is timed.

=================== ===== =========== ============ ================= ==============
Clock               Edge  func period shift period Setup/hold unc.   Insertion max
=================== ===== =========== ============ ================= ==============
lane_clk0..3        east  941 ps      10 ns        30 / 10 ps        600 ps
core_clk            south 1,000 ps    10 ns        30 / 10 ps        600 ps
pclk                south 5,000 ps    10 ns        150 / 10 ps       350 ps
=================== ===== =========== ============ ================= ==============

4.2 Resets
----------

Each domain has its own active-low reset pin (lane_rst_n0 to 3, core_rst_n,
presetn). It is asserted asynchronously and released through a reset
synchronizer. All other flops use a synchronous reset, so every functional
flop has a scan equivalent.

A reset of one domain alone has the effects given in the following table.

============ ==================================================================
Reset        Effect
============ ==================================================================
lane_rst_n   The lane's transmit path outputs the input word unchanged after
             reset ends (its pipeline is cleared, so ser_data is 0 for the
             cycles that the reset held). The lane's pair tracking, expander,
             histogram and status counters clear. Both of its FIFOs empty.
             The open pair gets no close from this lane, so the top counts it
             unpredicted. APB reads of the lane end with apb_slverr. The
             reset synchronizer has two stages, so the input register takes
             word 0 at the third rising edge of lane_clk after lane_rst_n
             rises.
core_rst_n   Engines, accounting, log, decoder and core registers clear to
             their reset values. All eight FIFOs empty, and so does the
             expander's head event. Lanes keep passing data and inject at
             most the burst already taken, so the first burst after the
             next enable is event 1 of the restarted chain. APB accesses to
             core and lane registers end with apb_slverr.
presetn      The APB slave and its handshakes clear. Core and lanes keep
             running.
============ ==================================================================

Each side of an asynchronous FIFO has its own reset, which is its domain's
reset or the other domain's reset brought over through a synchronizer. So a
reset never changes valid, ready or a pointer asynchronously in a running
domain. A side in reset freezes its pointer until it sees the other side in
reset too, and then clears it, and it holds itself in reset until then.

The minimum reset lengths cover every clock, pipeline and handshake that a
reset must clear, and are given in the following table.

============ ============ ==================================================
Reset        Minimum low  Covers
============ ============ ==================================================
lane_rst_n   40 ns        37 lane cycles, and 40 core cycles for the FIFO exchange
core_rst_n   200 ns       40 pclk cycles for the register handshake
presetn      200 ns       40 pclk cycles
============ ============ ==================================================

4.3 Modes and scan
------------------

The modes are func and shift. Scan uses scan_en, scan_in and scan_out. Chains
are stitched by location within one clock domain, with one exception in each
partition. Its first chain starts with the partition's core_clk flops and
passes into lane_clk flops through a lockup latch (DLLx1) on the launching
clock, because the core_clk branch at the FIFOs and the lane_clk tree arrive
hundreds of picoseconds apart. No chain ends on the first stage of a
synchronizer.

4.4 Crossings
-------------

Every crossing is a two-flop synchronizer, a Gray pointer, or data qualified
by one of those. Each crossing path has set_max_delay -ignore_clock_latency
with set_false_path -hold: 500 ps on Gray pointer bits and at most 800 ps
elsewhere. The bound covers the data part only, so the project's own script
measures pointer skew as launch clock arrival plus data arrival at the first
synchronizer stage, against 900 ps. The crossings keep these exceptions in the
shift mode, because with scan_en high their capture flops sample scan_in and
not D.

5 Floorplan
===========

The die is 206.064 x 254.88 um. The four lane partitions are strips that span
it from west to east, stacked from u_lane0 at the north to u_lane3, and the
top's logic and its six SRAMs sit in a band along the south edge. Data enters
each strip at its west edge and leaves at its east edge, and the core
interface pins lie at the middle of its south edge, facing the band. Outlines
lie on a grid of 2.16 um in y (8 rows, 45 M4 tracks) and 0.432 um in x
(8 sites, 9 M5 tracks), so the partitions' pins meet the top's tracks and
every channel holds whole rows.

5.1 Partition outline
---------------------

The outline is sized for the cell area at sign-off, because 62% is the
utilization at sign-off. The first outline was derived from the first
synthesis of the lane (22,077 cells, 2,977 um2) with estimates for scan, the
tree, repair and hold buffers, which gave 3,750 um2 and a core of 6,048 um2
(202.176 x 32.40 um). The first routed lane held 3,649 um2, which gave a
196.992 x 32.40 um outline. The lane routed at that outline held 3,579 um2
(61.1% of its core), because the scan chains of that build needed fewer hold
cells (section 7), and the outline was derived again from it, as given in the
following table.

====================== ========== ========================================
Item                   Size       Derivation
====================== ========== ========================================
routed cell area       3,579 um2  lane routed at the previous outline
core needed            5,773 um2  3,579 um2 / 0.62
core height            30.24 um   112 rows
core width             190.944 um 3,536 sites, die on the 0.432 um grid
core                   5,774 um2
die width              193.104 um core width and 1.08 um a side for pins
die height             32.40 um   core height and 1.08 um a side for pins
die area               6,257 um2  the specification's goal is 6,260 um2
====================== ========== ========================================

5.2 Die
-------

The die follows from the partition outline and the height of the log SRAM
(fakeram_256x128, 16.72 x 84 um), as given in the following table. The flow
computes it from the two LEFs, so it moves with any change of the partition.

============= ==================== ==================================================
Item          Size                 Derivation
============= ==================== ==================================================
strip         193.104 x 32.40 um   partition outline
strip pitch   36.72 um             strip height plus 4.32 um, on the y grid
channel       4.32 um              strip pitch less strip height
band          108.00 um            SRAM height, a channel and 19.44 um for logic
edge columns  4.32 um              west and east of the strips
core          201.744 x 250.56 um  193.104 + 2 x 4.32, and 108 + 4 x 32.40 + 3 x 4.32
margin        2.16 um              die to core on every side, for the pins
die           206.064 x 254.88 um  52,521.6 um2, the specification's goal is 52,600 um2
============= ==================== ==================================================

The channels are 16 rows wide, against the specification's limit of 10 um.
They hold the top's repeaters, hold buffers and clock buffers, and the M6
strap pair that runs along the middle of each. The edge columns hold the
top's port buffers for the encoder and serdes words, each beside the strip pin
that it feeds.

The strips are placed in R0, with their core pins facing south, at the lower
left corners given in the following table.

======== ================
Strip    Origin (um)
======== ================
u_lane0  6.48, 220.32
u_lane1  6.48, 183.60
u_lane2  6.48, 146.88
u_lane3  6.48, 110.16
======== ================

5.3 Band and macros
-------------------

The band holds the chain engines, the codeword accounting, the log writer,
the RS audit decoder and the APB register file. Its height is set by the log
SRAMs, which stand upright, and 19.44 um of rows above them for logic. The SRAMs are placed on the south edge of the
core, as given in the following table.

================ ===== ============== ====================================================
Macro            Count Orientation    Place
================ ===== ============== ====================================================
fakeram7_256x32  4     MY, R0, MY, R0 two pairs centred under the strips' event pins,
                                      12.96 um apart in a pair, 8.64 um between pairs
fakeram_256x128  2     MY, R0         log_a and log_b at the east end, 12.96 um apart
================ ===== ============== ====================================================

A fakeram has its pins on its west side in R0 and on its east side in MY. The
tables of each pair therefore face each other across their engines, and log_a
and log_b face each other across the log writer's row registers and their
hold buffers. A column of 17.28 um at the west end of the band is kept for the
APB register file, next to the APB pins. The accounting lies under the middle
of the strips, between the engines and the logs.

Macros are placed in R0 or MY only and are locked. A 90 degree turn is never
used, because the kit's poly direction and the SRAMs' M4 pin stubs do not
allow it.

The first synthesis of the top gives 42,966 cells, 5,563 um2 and 7,117 flops.
The planned size is corrected from it. The plan's estimates were 21,000 cells a
lane and 18,000 at the top, 102,000 in all. With R at its smallest accepted
value the lane comes to 22,077 cells, and the top to 42,966, about 131,000 in
all. The top grew because its units hold far more state than the plan
counted: the audit decoder keeps its copy, syndromes and locator registers
(about 1,300 flops, 5,900 to 7,800 cells alone), the accounting keeps 21
48-bit counters and their snapshot (about 2,000 flops), and the log writer
keeps row builders for two open pairs. No function was added or removed to
reach a size.
With the log writer's 16-word lane buffers (section 3.3) the top's cells
after the tree come to about 9,400 um2. The band's first height, the SRAMs'
and a channel, left about 13,700 um2 beside the SRAMs, so it was used at
69%, and global routing did not clear its overflow. With 19.44 um of rows
added the band has about 18,000 um2 beside the SRAMs and is used at about
53%. The channels and edge columns add about 3,900 um2 for repeaters and
port buffers.

Partitions use M1 to M5, and the top M1 to M7. Over the strips the top routes
on M6 and M7 only and places its repeaters in the channels, the edge columns
and the band. The longest top route, from an engine to u_lane0's core pins,
is about 170 um (estimate).

5.4 Pins
--------

The pins are placed as given in the following table.

========= ================================ ===== ===== ==============================================
Level     Ports                            Edge  Layer Place
========= ================================ ===== ===== ==============================================
einj_lane enc_*                            west  M4    spread over the core height
einj_lane ser_data, lane_clk, lane_rst_n   east  M4    spread over the core height, lane_clk and
                                                       lane_rst_n in the middle
einj_lane core interface, scan             south M5    within 60 um of the middle, event side west of
                                                       core_clk, record side east, scan at both ends
einj_top  encN_*                           west  M4    on the track of the strip pin that it feeds
einj_top  serN_data, lane_clkN,            east  M4    on the track of the strip pin
          lane_rst_nN
einj_top  apb_*, pclk, presetn             south M5    west of the chain tables
einj_top  core_clk, core_rst_n, scan       south M5    between the chain tables and the logs
========= ================================ ===== ===== ==============================================

6 Power and IR Drop
===================

The block has one supply (VDD, VSS). Each level has its own grid. The top
joins the partitions' grids from above and is fed from the chip's grid at
fixed points.

6.1 Grids
---------

The grids are given in the following table. Widths and pitches are in um, and
a pitch is that of one VDD and VSS pair.

========= ====== ===== ===== ======================================================
Level     Layer  Width Pitch Use
========= ====== ===== ===== ======================================================
einj_lane M1, M2 0.018 0.54  rails on the rows
einj_lane M5     0.12  10.8  straps over the full core height, supply pins
einj_top  M1, M2 0.018 0.54  rails in the band, the channels and the edge columns
einj_top  M5     0.12  10.8  straps wherever the top has rows
einj_top  M5     0.12  2.16  straps across every SRAM
einj_top  M6     0.288 9.18  four pairs per strip pitch, one along every channel
einj_top  M7     0.544 10.8  straps over the die, supply pins
========= ====== ===== ===== ======================================================

The partition's M5 straps are its supply pins. Every strap runs the full core
height, so the top's M6 straps join them at any height. The SRAM supply pins
are horizontal M4 stripes, which M6 never meets, so M5 straps cross every
SRAM and take its supply up to M6.

The chip's M8 straps run east to west over the block, a VDD and VSS pair every
21.6 um, and land on every M7 strap of their net (VDD at y = 5.4 + 21.6k um,
VSS at y = 16.2 + 21.6k um). These crossings, about 220 per net, are the
top's only feed points. The floorplan writes them as power.sources for
sign-off, so the top's drop is judged from them and not over all of its
straps.

6.2 Drop budget
---------------

The static drop is at most 3% per rail. The drops of the two levels add, so
1.0% is given to the partition, from its M5 pins, and 2.0% to the top, from
its feed points. At 0.70 V (the typical corner) these are 7 mV and 14 mV.

The power of each consumer is given in the following table. The SRAM figures
are the specification's. The others are estimates, the top's scaled from the
lane's by flop count and clock rate, until sign-off measures the power of the
workload run.

==================== ======= =======
Consumer             Each    Total
==================== ======= =======
fakeram7_256x32 (4)  2.5 mW  10 mW
fakeram_256x128 (2)  7 mW    14 mW
lane partition (4)   20 mW   80 mW
top logic                    30 mW
block                        134 mW
==================== ======= =======

The estimated drop along each layer is given in the following table, for a
rail or strap fed from both ends (j L^2 r / 8, with j the current per um, L
the span between feeds and r the resistance per um from the kit's RC table).
The current density is 4.7 uA/um2 in a partition (20 mW at 0.70 V over its
core) and 3.9 uA/um2 over the top's core. The M5 straps are the partition's
pins, so their drop between the top's M6 straps counts at the top. Vias are
left out, and sign-off's ir check gives the measured figure.

========= ============== ======== ====== ========= =======
Level     Part           j, uA/um L, um  r, ohm/um Drop
========= ============== ======== ====== ========= =======
einj_lane M1 and M2 rail 2.5      10.8   27.9      1.0 mV
einj_top  M5 strap       51       9.18   3.86      2.1 mV
einj_top  M6 strap       36       10.8   1.32      0.7 mV
einj_top  M7 strap       42       21.6   0.74      1.8 mV
========= ============== ======== ====== ========= =======

The estimates come to 1.0 mV of the partition's 7 mV and 4.6 mV of the top's
14 mV.

7 Timing Budgets
================

Budgets are set at SS (0.63 V, 100 C) with 5% derate on cells and nets,
30 ps setup and 10 ps hold uncertainty (150 ps setup on pclk), and hold is
also met at TT and FF. The SRAMs have only a typical view, so their cell
delays get 10% derate and the budgets take their setup and hold 10% larger.
Port budgets count from the mean clock arrival at the port registers, as the
SDCs do with at_mean_arrival. The derivations take every port register to be
clocked within 30 ps of that mean. The top has no lane_clkN register of its
own, and the partition's tree lies inside the arcs of its timing views, so
the top's encoder and serdes budgets count from the lane_clkN pin. The
partition's serdes budget counts from its lane_clk pin to match.

7.1 Chain table loop
--------------------

The read data's next-state field returns to the table's own address pins in
one core cycle. Of the 1,000 ps, 30 ps go to uncertainty, 240 ps to the
SRAM's clock-to-output (218 ps plus 10%) and 55 ps to its setup (50 ps plus
10%). That leaves 675 ps for the next-state and held-address mux and its
wire. The loop has no hold problem, because the clock-to-output at FF is
still about 196 ps.

7.2 SRAM input hold
-------------------

Every SRAM input needs 50 ps of hold at every corner, taken as 55 ps for the
typical-only view, so with the uncertainty its data must not change until
65 ps after the SRAM clock. A register beside the SRAM gives about 30 ps at
FF, so an input driven straight from a register needs about 35 ps of hold
delay. Up to 444 inputs are affected (42 on each table, 138 on each log
SRAM). The SRAM clock pins are joined to the register tree and may be taken
up to 40 ps early, which removes most of that delay at the cost of 40 ps of
setup on the paths into the SRAMs.

7.3 Ports
---------

The port budgets of both levels are given in the following table, with the
time left for the path between the pin and its port register at SS. The
partition's maximum delays add 35 ps for the top's edge column BUFx4 and its
wire at SS with derate. Its minimum delays take no credit for them.

========= ============= ================= ======== =================== ==============
Group     Direction     Top, max          Min      Partition, max      Left (top, partition)
========= ============= ================= ======== =================== ==============
enc*      input         425 ps            40 ps    460 ps              486, 451 ps
ser*      output        470 ps            -30 ps   505 ps              441, 406 ps
apb_*     input         2,500 ps          0                            2,350 ps
apb_*     output        2,000 ps          0                            2,850 ps
========= ============= ================= ======== =================== ==============

The room left is the period less the uncertainty and the maximum delay (for
example 941 - 30 - 425 = 486 ps). The serdes paths are counted from the
lane_clk pin at both levels. The partition's 406 ps therefore hold its tree
(about 280 ps at SS), a port register and its port buffer, and the top's
441 ps add the clock pin's input and the edge column buffer. Counted from the
pin, the tree alone covers the 30 ps serdes hold (the data changes about
180 ps after the pin edge at FF), so the outputs need no hold delay.

The encoder inputs count from the pin at the top and from the mean arrival
in the partition. Their 40 ps minimum covers the 10 ps hold uncertainty and
a port register clocked up to 30 ps after the mean, so the partition needs no
hold delay. At the top the same registers are clocked about 150 ps after the
pin at FF, and the top pads each encoder input with delay cells in its edge
column (about 120 ps at FF).

7.4 Core interface
------------------

Every core-interface pin is registered at both levels, so each path runs from
a register at one level to a register at the other within one core cycle. Of
the 1,000 ps the partition gets 250 ps, the top 550 ps, and 200 ps is kept in
reserve. The reserve covers core_clk skew across the levels (100 ps), derate
on the tree that the two ends do not share (about 40 ps, 5% early and late of
about 400 ps), uncertainty (30 ps) and the error of the partition's timing
views (about 25 ps). Each level therefore sees 750 ps outside its pins in both
directions. The top's 550 ps cover the longest route (about 170 um), repeated
in the channels.

Hold is split at the pin. The top delivers no data before the mean clock
arrival at the partition's registers (minimum delay 0) and covers the skew
across the levels with its own hold buffers.

7.5 Crossings
-------------

Every crossing path is bounded on its data part and has no hold check
(section 4.4). The bounds are derived as given in the following table.

================ ======= ===================================================
Crossing         Bound   Derivation
================ ======= ===================================================
Gray pointers    500 ps  With up to 100 ps of launch clock spread, every bit
                         of a pointer reaches the first stage within 600 ps,
                         inside the 900 ps pointer skew limit. That limit is
                         the shortest capture period (941 ps) less 41 ps for
                         the first stage's setup and uncertainty.
levels and data  800 ps  With 100 ps of launch spread a transfer settles
                         within 900 ps, inside one lane cycle less the
                         uncertainty (911 ps), so data qualified by a
                         synchronized level is stable a full cycle before
                         it is used.
raw resets       800 ps  300 ps of top route and 500 ps in the partition,
                         so every synchronizer flop sees the assertion
                         within one lane cycle.
================ ======= ===================================================

7.6 Scan shift
--------------

In the shift mode all six clocks run at 100 MHz from one source, and every
path between them is timed. The tester takes 4,000 ps of the 10,000 ps cycle
on each side of the top's scan ports. A partition's scan ports get 5,000 ps
outside, which leaves 1,000 ps for the top's route between its pin and the
partition's.

In each partition the core_clk branch at the FIFOs and the lane_clk tree
arrive hundreds of picoseconds apart. The first chain passes from core_clk
flops into lane_clk flops through a lockup latch that is open while the
launching clock is low, so the data moves half a shift cycle (5,000 ps) after
the launch edge. That covers the skew for hold and still leaves 5,000 ps for
setup. The crossings keep their functional exceptions in the shift mode, so
their flops need no hold buffers for shift.

7.7 Hold room
-------------

At 62% utilization there is little room for hold buffers. They are limited
to 8% of cell area in a partition and 10% at the top, and are counted per
level by the project's own script. The main users are given in the following
table, with the delay that each needs at FF (estimates).

========= ======================================= ===== ==================================
Level     Inputs                                  Count Delay each
========= ======================================= ===== ==================================
einj_lane serdes outputs                          100   about 30 ps
einj_top  SRAM inputs driven by a register        444   about 35 ps, less with an early
                                                        SRAM clock
einj_top  core-interface inputs of the partitions 164   up to 110 ps (skew and uncertainty)
========= ======================================= ===== ==================================

8 Verification
==============

The specification and a bit-exact reference model came before the RTL. A
self-checking testbench of the top checks the RTL against its own models of
the lanes, the chains and the pair accounting, and the sign-off command runs
it on the RTL and on the netlists. The project's own scripts measure the
targets that the command does not.

8.1 Reference model
-------------------

The reference model (model/einj_model.py, with the decoder in
model/einj_rs.py) covers the lane's transmit path, expander, receive model,
marker check, records, closes and counters, the chain engine, the codeword
accounting with the log, and the RS audit decoder. It reads its sizes from
einj_pkg and follows the ordering rules of sections 2.8 and 3.6. Its
self-test (--self-test) checks each part and four lanes into the accounting.

model/gen_cases.py runs the model on lane 0 and writes the cases in
tests/cases. Each case holds a chain table, a word stream with its markers,
the expected serdes words and the expected pair counts, and the generator
asserts what the case was written to reach, as given in the following table.
With --check the generator compares the committed cases with a fresh run.

===================== ============================================================
Case                  Reaches
===================== ============================================================
mixed_nrz             every sign rule, a burst across a word boundary, a delayed
                      start and 8 complete pairs, precoder off
mixed_precode         the same with the precoder on
sign_rules            each sign rule in turn, precoder on
markers               errors on both sides of the mark at positions 0, 2, 4, 6
                      and 8, with 15 errored symbols in A and 16 in B
record_limit          more errored symbols in a word than R, truncated records
marker_errors         a late, a missing, two early and a renumbered marker
every_100_ui_nrz      bursts exactly 100 UIs apart, precoder off
every_100_ui_precode  bursts exactly 100 UIs apart, precoder on
===================== ============================================================

8.2 Testbench
-------------

The testbench (einj_tb, Verilator) drives the four lanes on their own clocks,
each within 0.5 ps of 941 ps and at a random phase, with core_clk at 1,000 ps
and pclk at 5,000 ps. It models every lane, chain and pair itself, compares
every serdes word, and checks the counters, the log, the lane registers and
the audit results through APB. Its runs are named by their plusargs and are
given in the following table.

========================= =================================================================
Run                       Covers
========================= =================================================================
test=workload             All four lanes with bursts exactly 100 UIs apart from UI 47,
                          the precoder on lanes 0 and 2. Prints word_rate_pct,
                          burst_rate_pct and lane_latency_cycles, checks snapshots,
                          lane registers and a frozen log of 64 pairs, and gives the
                          activity for power.
test=cases                The model's cases on lane 0, every serdes word and the pair
                          counts in the log headers and the counters.
test=markers              Errors on both sides of the mark at positions 0 to 8 with
                          codeword totals of 15 and 16, a missing, an early and a
                          renumbered marker, audits until a corrected codeword B is
                          judged, and the log frozen on an uncorrectable codeword.
test=counters             Register map, snapshots under traffic, truncation, the
                          histograms and clears of every lane, writes to read-only
                          registers, seed and state writes, and a clean and a
                          16-symbol audit before the audit counters are cleared.
test=engine               Table reads and rewrites during traffic, an engine held full
                          by a stopped lane, starved events, an enable toggled
                          mid-pair, and 150 pulses of one lane's enable with no other
                          lane in the set, which must classify no pair.
test=skew                 Lane skews of 3 words and 7 pairs, a lane held in reset for
                          20 pairs, removed and brought back, then a clean lane 3
                          pairs ahead while lane 0 has records in every lane cycle.
test=log                  Lanes skewed by 0, 1, 2 and 4 pairs with freeze on the first
                          uncorrectable codeword, audits, then one-UI bursts in every
                          span of every lane for 12 pairs, with the log and the lane
                          histograms judged after them.
test=log,case=audit       Audits while the log wraps and a planted miscorrection.
test=resets               Each reset alone in mid-traffic at a random phase, accesses
                          while it is held, in flight and in the first cycle after,
                          and a one-cycle lane reset during a read with pclk at 40 ns.
test=resets,case=sweep    Each reset edge swept over a transfer between clocks, and a
                          core reset swept over the end of a core and a lane register
                          read in 48 positions, each ending with apb_slverr and 0 or
                          with the register's value.
test=resets,case=random   Every reset at its minimum length, together and alone, from
                          a random start state.
test=workload,seed=6      The workload with the bench's sixth random seed, whose
                          traffic fills all four lane buffers of the log writer.
test=rules                A lane that closes one pair twice, which makes the pair
                          unpredicted, audits counted before, during and after a
                          software freeze and during a freeze on uncorrectable, with
                          the log polled to stay frozen, and two silent lanes joining
                          the set at 48 phases around a retirement, which must
                          retire no pair until they close.
========================= =================================================================

The workload's figures are held to their goals by sign-off: word_rate_pct
at least 100 (serdes words that match the model, per lane cycle, lowest lane),
burst_rate_pct at least 50 (bursts per lane cycle at the shortest gaps) and
lane_latency_cycles at most 4. A run that has not yet passed stands in
signoff/pending.

8.3 Sign-off
------------

Sign-off is the machine's signoff command, configured per level
(signoff/einj_lane.toml and signoff/einj_top.toml). It runs the testbench on
the RTL and on the synthesized and final netlists, measures coverage and
mutants over all runs, and checks equivalence, crossings, timing in both
modes at the slow and fast corners with extracted parasitics, port budgets,
layout, power, static drop, DRC and LVS. The lane is tested where it stands,
by the top's testbench, and its power comes from the workload run on
u_lane0.

8.4 Own scripts
---------------

The project's own scripts measure the rest, as given in the following table.
They run with make -f scripts/checks.mk checks and keep their lines in
runs/checks. Each is seen to fail on a bad input of its own (make -f
scripts/checks.mk checks-selftest), and a check that cannot read its input
fails.

=================== =========================================== ===================== =================
Script              Measures                                    Limit                 Input
=================== =========================================== ===================== =================
reset_x.py          control outputs unknown after reset         0                     RTL, Icarus
                    (four-state)
utilization.tcl     partition utilization                       62%                   routed partition
channels.tcl        channel width between partitions            10 um                 routed top
slvt_share.tcl      SLVT share of cells                         32%                   each level
hold_share.tcl      hold buffer share of cell area              8% lane, 10% top      each level
clock_tree.tcl      insertion and skew                          600 / 80 ps lane,     partition, flat
                                                                600 / 100 ps core,
                                                                350 ps pclk
gray_skew.tcl       launch clock plus data at the first stage   900 ps                routed partition
flat_timing.py      setup and hold across the hierarchy, every  0 ps slack            sign-off netlists
                    mode at SS, TT and FF, and hold at TT                             and parasitics
scan_shift.py       shift through every chain                   0 failing chains      final netlists
=================== =========================================== ===================== =================

8.5 Continuous integration
--------------------------

Every landing runs make ci. It checks the locked limits, then runs sign-off's
lock, design and bench checks on both levels, takes the lane through global
placement with the floorplan check (utilization, keep-outs, pin sides, macro
orientation, routing layers), and runs sign-off's early checks on the placed
lane and on the top's synthesized netlist. Mutants join it from the first
landing whose testbench passes, and coverage from RTL freeze. The full run,
which rebuilds every level from a clean checkout to GDS and runs the command
and the own scripts, takes hours and runs outside CI. Its make target comes
with the routing stages of the flow.
