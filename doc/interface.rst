.. ============================================================================
.. interface.rst : ports and registers of Gallegos-EINJ
.. ============================================================================

==============================
Gallegos-EINJ Interface
==============================

1 Top Ports
===========

The ports of einj_top are given in the following table. N is the lane, 0 to 3.
Encoder and serdes port delays are counted from the lane_clkN edge at its pin,
and APB port delays from the mean arrival of pclk at the APB registers.

====================== ===== ====== ========== ===== ==========================================
Port                   Dir   Width  Clock      Edge  Meaning
====================== ===== ====== ========== ===== ==========================================
encN_data              in    100    lane_clkN  west  encoder word
encN_mark              in    1      lane_clkN  west  word holds the first symbol of a pair
encN_mark_pos          in    4      lane_clkN  west  index (0 to 9) of that symbol
encN_mark_seq          in    8      lane_clkN  west  pair number
serN_data              out   100    lane_clkN  east  corrupted word, 4 lane cycles after encN_data
lane_clkN              in    1                 east  lane clock, 941 ps
lane_rst_nN            in    1      async      east  lane reset, active low
apb_addr               in    12     pclk       south byte address (bits 1:0 ignored)
apb_sel                in    1      pclk       south
apb_enable             in    1      pclk       south
apb_write              in    1      pclk       south
apb_wdata              in    32     pclk       south
apb_rdata              out   32     pclk       south valid with apb_ready in a read
apb_ready              out   1      pclk       south ends the access phase
apb_slverr             out   1      pclk       south with apb_ready: the access was not done
core_clk               in    1                 south core clock, 1,000 ps
core_rst_n             in    1      async      south core reset, active low
pclk                   in    1                 south APB clock, 5,000 ps
presetn                in    1      async      south APB reset, active low
scan_en                in    1                 south scan shift enable
scan_in                in    20                south chains 0 to 3 top, 4 + 4N to 7 + 4N lane N
scan_out               out   20                south
====================== ===== ====== ========== ===== ==========================================

The port timing budgets are given in the following table.

=========== ================================== ===========================
Group       Budget                             Clock
=========== ================================== ===========================
enc*        input 425 ps max, 40 ps min        lane_clkN
ser*        output 470 ps max, hold 30 ps      lane_clkN
apb_*       input 2,500 ps, output 2,000 ps    pclk
=========== ================================== ===========================

2 Partition Ports
=================

The partition einj_lane keeps the top's names without the lane number and adds
its core interface on the south edge. Every core_clk port is registered inside
the partition. Its ports are given in the following table.

============== ===== ====== ========= ==================================================
Port           Dir   Width  Clock     Meaning
============== ===== ====== ========= ==================================================
enc_data       in    100    lane_clk  encoder word
enc_mark       in    1      lane_clk
enc_mark_pos   in    4      lane_clk
enc_mark_seq   in    8      lane_clk
ser_data       out   100    lane_clk  corrupted word
lane_clk       in    1
lane_rst_n     in    1      async
core_clk       in    1
core_rst_n     in    1      async     raw core reset
evt_data       in    29     core_clk  {sign[28:27], length - 1[26:22], gap[21:0]}
evt_valid      in    1      core_clk
evt_ready      out   1      core_clk  the top sends only while its registered copy is 1
rec_data       out   121    core_clk  record word (Specification, section 2.4)
rec_valid      out   1      core_clk
rec_ready      in    1      core_clk  the top's core side is out of reset
cfg_enable     in    1      core_clk  lane enable
cfg_precode    in    1      core_clk  precoder enable
hist_req       in    1      core_clk  one-cycle request
hist_addr      in    6      core_clk  lane register (section 3.6)
hist_write     in    1      core_clk  clear histogram and status counters
hist_ack       out   1      core_clk  one-cycle answer
hist_err       out   1      core_clk  with hist_ack: lane in reset, nothing done
hist_rdata     out   32     core_clk  with hist_ack
sts_lane_reset out   1      core_clk  lane domain in reset
scan_en        in    1
scan_in        in    4
scan_out       out   4
============== ===== ====== ========= ==================================================

At most one hist request is outstanding.

3 Registers
===========

Registers are 32 bits wide at word addresses. Reserved bits read 0 and
unmapped addresses read 0 without error. Writes to read-only registers are
ignored. Every access except to ID and STATUS goes through the core handshake
and ends with apb_slverr while the core is in reset, and lane registers also
while that lane is in reset. Every register except ID resets to 0. The chain
tables keep their contents over a core reset.

3.1 Map
-------

The register map is given in the following table.

============= ================ ===== ================================================
Address       Name             Type  Domain
============= ================ ===== ================================================
0x000         ID               R     pclk, reads 0x45494E4A
0x004         STATUS           R     pclk
0x010         CTRL             RW    core
0x014         CORE_STATUS      R     core
0x018         AUDIT_INTERVAL   RW    core
0x01C         SNAPSHOT         RW    core
0x020         CLEAR            W     core
0x100-0x1A4   counters         R     core, snapshot
0x1C0-0x1D0   audit            R     core
0x200-0x27C   engines          RW    core, 0x20 per engine
0x300-0x308   log              RW    core
0x800-0xBFC   lanes            RW    lane N at 0x800 + 0x100 N
============= ================ ===== ================================================

3.2 Control and status
----------------------

The fields of the control and status registers are given in the following
table.

=============== ======= =================== ==============================================
Register        Bits    Field               Meaning
=============== ======= =================== ==============================================
STATUS          3:0     lane_in_reset       lane N is in reset
STATUS          4       core_in_reset       the core is in reset
CTRL            3:0     lane_enable         lane N enabled and taking part in accounting
CTRL            7:4     precode_enable      lane N precoder on
CTRL            11:8    engine_enable       engine N runs
CTRL            12      log_freeze          freeze the log while 1
CTRL            13      freeze_on_unc       freeze at the first uncorrectable codeword
CTRL            14      audit_enable        sample codewords for the decoder
CORE_STATUS     0       log_frozen
CORE_STATUS     1       audit_busy
CORE_STATUS     2       retired             at least one pair retired since the clear
CORE_STATUS     7:4     skew_error          lane N dropped a close (sticky)
CORE_STATUS     15:8    last_seq            pair number of the last retired pair
AUDIT_INTERVAL  15:0    interval            pairs between samples, 0 acts as 1
SNAPSHOT        0       (write) take        write 1: copy every counter now
SNAPSHOT        0       (read) valid        a snapshot was taken since the clear
SNAPSHOT        15:8    seq                 last retired pair in the snapshot
CLEAR           0       counters            zero counters, snapshot and skew flags
CLEAR           1       audit               zero the audit counters
CLEAR           2       log                 empty the log, end a freeze on uncorrectable
=============== ======= =================== ==============================================

3.3 Counters
------------

Counter i is at 0x100 + 8i (bits 31:0) and 0x104 + 8i (bits 47:32). Reads
return the snapshot. The counters are given in the following table.

===== ==================== ===========================================
i     Name                 Counts
===== ==================== ===========================================
0     CODEWORDS            classified codewords
1     CORRECTED            codewords with 1 to 15 errored symbols
2     UNCORRECTABLE        codewords with 16 or more
3     CORRECTED_SYMBOLS    errored symbols of corrected codewords
4     UNPREDICTED_PAIRS    pairs not classified
5-20  BIN0 to BIN15        codewords with i - 5 errored symbols (BIN15: 15 or more)
===== ==================== ===========================================

3.4 Audit
---------

The audit registers are given in the following table. The counters saturate.

========= ================ =====================================================
Address   Name             Meaning
========= ================ =====================================================
0x1C0     AUDITS           audits done
0x1C4     AGREEMENTS
0x1C8     MISMATCHES
0x1CC     MISCORRECTIONS
0x1D0     AUDIT_LAST       outcome[31:30] (0 agree, 1 mismatch, 2 miscorrect),
                           located[20:16], codeword[8], seq[7:0]
========= ================ =====================================================

AUDIT_LAST describes the last audit that has ended. All of its fields are
updated together when that audit ends, so a read while the next audit runs
returns the previous result in full.

3.5 Engines
-----------

Engine N's registers are at 0x200 + 0x20 N, as given in the following table.

====== ============ ===== =========================================================
Offset Name         Type  Meaning
====== ============ ===== =========================================================
0x00   SEED_LO      RW    random source bits 31:0, written only while disabled
0x04   SEED_HI      RW    random source bits 63:32, written only while disabled
0x08   STATE        RW    chain state [2:0], written only while disabled
0x0C   EVENTS       R     events sent (wraps)
0x10   TABLE_ADDR   RW    [7:0] table address
0x14   TABLE_DATA   RW    table word at TABLE_ADDR
====== ============ ===== =========================================================

SEED_LO, SEED_HI and STATE read the random source and the state after the
events counted in EVENTS.

3.6 Log and lanes
-----------------

The log and lane registers are given in the following table.

============== ============ ===== ===================================================
Address        Name         Type  Meaning
============== ============ ===== ===================================================
0x300          LOG_SEL      RW    entry[5:0] (0 newest), codeword[6], row[8:7], word[10:9]
0x304          LOG_DATA     R     bits 32 word + 31 : 32 word of the selected row
0x308          LOG_COUNT    R     [6:0] visible entries, 0 to 64
lane + 0x00    HIST0..31    R     burst-length histogram, bin = length - 1
lane + 0x80    BURSTS       R
lane + 0x84    DELAYED      R     delayed starts
lane + 0x88    MARKER_ERR   R
lane + 0x8C    TRUNCATED    R     symbols lost to the record limit
lane + 0x90    STARVED      R     events that arrived late
lane + 0xFC    LANE_CLEAR   W     clear histogram and status counters
============== ============ ===== ===================================================

Row 3, and entries at or beyond LOG_COUNT, read 0.

4 Shared Resources
==================

Requests that can meet on one address or resource have the outcomes given in
the following table.

=============================== ==================================================
Requests                        Outcome
=============================== ==================================================
APB table access and engine     The access takes the table for one cycle and the
                                engine re-reads its held address after it. A
                                write while the engine runs takes effect for the
                                reads after it.
Log writer and APB log read     The writer has priority. The read waits for a free
                                cycle. Rows of a visible entry are never written.
Decoder and log                 The decoder reads only its own copy.
Snapshot and retirement         The snapshot lies between two retirements.
Lane-set change and retirement  Applies from the next retirement check.
APB access and its domain's     The access ends with apb_slverr (reads 0), or
reset                           with the answer that the far side gave before its
                                reset. The far side ignores a request raised
                                before its reset.
=============================== ==================================================
