// ============================================================================
// einj_top.sv : Gallegos-EINJ top level
// ============================================================================

module einj_top
  import einj_pkg::*;
(
  // Lane 0
  input  logic                    lane_clk0,
  input  logic                    lane_rst_n0,
  input  logic [WORD_BITS-1:0]    enc0_data,
  input  logic                    enc0_mark,
  input  logic [3:0]              enc0_mark_pos,
  input  logic [SEQ_BITS-1:0]     enc0_mark_seq,
  output logic [WORD_BITS-1:0]    ser0_data,

  // Lane 1
  input  logic                    lane_clk1,
  input  logic                    lane_rst_n1,
  input  logic [WORD_BITS-1:0]    enc1_data,
  input  logic                    enc1_mark,
  input  logic [3:0]              enc1_mark_pos,
  input  logic [SEQ_BITS-1:0]     enc1_mark_seq,
  output logic [WORD_BITS-1:0]    ser1_data,

  // Lane 2
  input  logic                    lane_clk2,
  input  logic                    lane_rst_n2,
  input  logic [WORD_BITS-1:0]    enc2_data,
  input  logic                    enc2_mark,
  input  logic [3:0]              enc2_mark_pos,
  input  logic [SEQ_BITS-1:0]     enc2_mark_seq,
  output logic [WORD_BITS-1:0]    ser2_data,

  // Lane 3
  input  logic                    lane_clk3,
  input  logic                    lane_rst_n3,
  input  logic [WORD_BITS-1:0]    enc3_data,
  input  logic                    enc3_mark,
  input  logic [3:0]              enc3_mark_pos,
  input  logic [SEQ_BITS-1:0]     enc3_mark_seq,
  output logic [WORD_BITS-1:0]    ser3_data,

  // APB
  input  logic [11:0]             apb_addr,
  input  logic                    apb_sel,
  input  logic                    apb_enable,
  input  logic                    apb_write,
  input  logic [31:0]             apb_wdata,
  output logic [31:0]             apb_rdata,
  output logic                    apb_ready,
  output logic                    apb_slverr,

  // Core and APB clocks
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    pclk,
  input  logic                    presetn,

  // Scan
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  logic                                  core_rst;
  logic                                  apb_rst;

  // Partition interface
  logic [LANES-1:0][EVENT_BITS-1:0]      evt_data;
  logic [LANES-1:0]                      evt_valid;
  logic [LANES-1:0]                      evt_ready;
  logic [LANES-1:0][REC_DATA_BITS-1:0]   rec_data;
  logic [LANES-1:0]                      rec_valid;
  logic [LANES-1:0]                      rec_ready;
  logic [LANES-1:0]                      cfg_enable;
  logic [LANES-1:0]                      cfg_precode;
  logic [LANES-1:0]                      hist_req;
  logic [LANES-1:0][HIST_ADDR_BITS-1:0]  hist_addr;
  logic [LANES-1:0]                      hist_write;
  logic [LANES-1:0]                      hist_ack;
  logic [LANES-1:0]                      hist_err;
  logic [LANES-1:0][31:0]                hist_rdata;
  logic [LANES-1:0]                      sts_lane_reset;
  logic [LANES-1:0]                      lane_reset;
  logic [LANES-1:0]                      lane_rst_n;

  // Engine registers
  logic [LANES-1:0]                      engine_enable;
  logic [LANES-1:0]                      seed_write_lo;
  logic [LANES-1:0]                      seed_write_hi;
  logic [LANES-1:0]                      state_write;
  logic [31:0]                           write_data;
  logic [LANES-1:0][63:0]                engine_seed;
  logic [LANES-1:0][STATE_BITS-1:0]      engine_state;
  logic [LANES-1:0][31:0]                engine_events;
  logic [LANES-1:0]                      table_req;
  logic                                  table_write;
  logic [LANES-1:0][7:0]                 table_addr;
  logic [LANES-1:0]                      table_ack;
  logic [LANES-1:0][31:0]                table_rdata;

  // Record words
  logic [LANES-1:0]                      word_valid;
  logic [LANES-1:0][REC_DATA_BITS-1:0]   word_data;

  // Accounting
  logic [LANES-1:0]                      lane_set;
  logic                                  snapshot_take;
  logic                                  clear_counters;
  logic [4:0]                            counter_index;
  logic [COUNTER_BITS-1:0]               counter_value;
  logic                                  snapshot_valid;
  logic [SEQ_BITS-1:0]                   snapshot_seq;
  logic [SEQ_BITS-1:0]                   last_seq;
  logic                                  retired_any;
  logic [LANES-1:0]                      skew_error;
  logic                                  window_valid;
  logic [SEQ_BITS-1:0]                   window_base;
  logic                                  retire_valid;
  logic                                  retire_ready;
  logic                                  retire_fire;
  logic                                  retire_complete;
  logic [1:0][9:0]                       retire_errors;
  logic [1:0]                            retire_truncated;

  // Log
  logic                                  freeze_sw;
  logic                                  freeze_on_unc;
  logic                                  clear_log;
  logic                                  audit_enable;
  logic [15:0]                           audit_interval;
  logic                                  read_req;
  logic [5:0]                            read_entry;
  logic                                  read_cw;
  logic [1:0]                            read_row;
  logic                                  read_ack;
  logic [127:0]                          read_data;
  logic [6:0]                            log_count;
  logic                                  log_frozen;

  // Audit decoder
  logic                                  copy_clear;
  logic                                  copy_valid;
  logic [1:0]                            copy_row;
  logic [127:0]                          copy_data;
  logic                                  audit_start;
  logic                                  audit_cw;
  logic [SEQ_BITS-1:0]                   audit_seq;
  logic                                  audit_busy;
  logic                                  audit_clear;
  logic [31:0]                           audits;
  logic [31:0]                           agreements;
  logic [31:0]                           mismatches;
  logic [31:0]                           miscorrections;
  logic [31:0]                           audit_last;

  // APB handshake
  logic                                  access_req;
  logic [9:0]                            access_addr;
  logic                                  access_write;
  logic [31:0]                           access_wdata;
  logic                                  access_ack;
  logic [31:0]                           access_rdata;
  logic                                  access_err;

  // ==========================================================================
  // Resets
  // ==========================================================================

  einj_reset_sync u_core_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  einj_reset_sync u_apb_reset (
    .clk   (pclk),
    .rst_n (presetn),
    .rst   (apb_rst)
  );

  assign lane_rst_n = {lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0};

  // ==========================================================================
  // Lane partitions
  // ==========================================================================

  // The top's own chains are stitched in layout
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  einj_lane u_lane0 (
    .lane_clk       (lane_clk0),
    .lane_rst_n     (lane_rst_n0),
    .enc_data       (enc0_data),
    .enc_mark       (enc0_mark),
    .enc_mark_pos   (enc0_mark_pos),
    .enc_mark_seq   (enc0_mark_seq),
    .ser_data       (ser0_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .evt_data       (evt_data[0]),
    .evt_valid      (evt_valid[0]),
    .evt_ready      (evt_ready[0]),
    .rec_data       (rec_data[0]),
    .rec_valid      (rec_valid[0]),
    .rec_ready      (rec_ready[0]),
    .cfg_enable     (cfg_enable[0]),
    .cfg_precode    (cfg_precode[0]),
    .hist_req       (hist_req[0]),
    .hist_addr      (hist_addr[0]),
    .hist_write     (hist_write[0]),
    .hist_ack       (hist_ack[0]),
    .hist_err       (hist_err[0]),
    .hist_rdata     (hist_rdata[0]),
    .sts_lane_reset (sts_lane_reset[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 0 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + 0 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  einj_lane u_lane1 (
    .lane_clk       (lane_clk1),
    .lane_rst_n     (lane_rst_n1),
    .enc_data       (enc1_data),
    .enc_mark       (enc1_mark),
    .enc_mark_pos   (enc1_mark_pos),
    .enc_mark_seq   (enc1_mark_seq),
    .ser_data       (ser1_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .evt_data       (evt_data[1]),
    .evt_valid      (evt_valid[1]),
    .evt_ready      (evt_ready[1]),
    .rec_data       (rec_data[1]),
    .rec_valid      (rec_valid[1]),
    .rec_ready      (rec_ready[1]),
    .cfg_enable     (cfg_enable[1]),
    .cfg_precode    (cfg_precode[1]),
    .hist_req       (hist_req[1]),
    .hist_addr      (hist_addr[1]),
    .hist_write     (hist_write[1]),
    .hist_ack       (hist_ack[1]),
    .hist_err       (hist_err[1]),
    .hist_rdata     (hist_rdata[1]),
    .sts_lane_reset (sts_lane_reset[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 1 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + 1 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  einj_lane u_lane2 (
    .lane_clk       (lane_clk2),
    .lane_rst_n     (lane_rst_n2),
    .enc_data       (enc2_data),
    .enc_mark       (enc2_mark),
    .enc_mark_pos   (enc2_mark_pos),
    .enc_mark_seq   (enc2_mark_seq),
    .ser_data       (ser2_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .evt_data       (evt_data[2]),
    .evt_valid      (evt_valid[2]),
    .evt_ready      (evt_ready[2]),
    .rec_data       (rec_data[2]),
    .rec_valid      (rec_valid[2]),
    .rec_ready      (rec_ready[2]),
    .cfg_enable     (cfg_enable[2]),
    .cfg_precode    (cfg_precode[2]),
    .hist_req       (hist_req[2]),
    .hist_addr      (hist_addr[2]),
    .hist_write     (hist_write[2]),
    .hist_ack       (hist_ack[2]),
    .hist_err       (hist_err[2]),
    .hist_rdata     (hist_rdata[2]),
    .sts_lane_reset (sts_lane_reset[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 2 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + 2 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  einj_lane u_lane3 (
    .lane_clk       (lane_clk3),
    .lane_rst_n     (lane_rst_n3),
    .enc_data       (enc3_data),
    .enc_mark       (enc3_mark),
    .enc_mark_pos   (enc3_mark_pos),
    .enc_mark_seq   (enc3_mark_seq),
    .ser_data       (ser3_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .evt_data       (evt_data[3]),
    .evt_valid      (evt_valid[3]),
    .evt_ready      (evt_ready[3]),
    .rec_data       (rec_data[3]),
    .rec_valid      (rec_valid[3]),
    .rec_ready      (rec_ready[3]),
    .cfg_enable     (cfg_enable[3]),
    .cfg_precode    (cfg_precode[3]),
    .hist_req       (hist_req[3]),
    .hist_addr      (hist_addr[3]),
    .hist_write     (hist_write[3]),
    .hist_ack       (hist_ack[3]),
    .hist_err       (hist_err[3]),
    .hist_rdata     (hist_rdata[3]),
    .sts_lane_reset (sts_lane_reset[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 3 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + 3 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  // ==========================================================================
  // Chain engines
  // ==========================================================================

  einj_engine u_engine0 (
    .clk           (core_clk),
    .rst           (core_rst),
    .enable        (engine_enable[0]),
    .seed_write_lo (seed_write_lo[0]),
    .seed_write_hi (seed_write_hi[0]),
    .state_write   (state_write[0]),
    .write_data    (write_data),
    .seed          (engine_seed[0]),
    .state         (engine_state[0]),
    .events        (engine_events[0]),
    .table_req     (table_req[0]),
    .table_write   (table_write),
    .table_addr    (table_addr[0]),
    .table_ack     (table_ack[0]),
    .table_rdata   (table_rdata[0]),
    .evt_data      (evt_data[0]),
    .evt_valid     (evt_valid[0]),
    .evt_ready     (evt_ready[0])
  );

  einj_engine u_engine1 (
    .clk           (core_clk),
    .rst           (core_rst),
    .enable        (engine_enable[1]),
    .seed_write_lo (seed_write_lo[1]),
    .seed_write_hi (seed_write_hi[1]),
    .state_write   (state_write[1]),
    .write_data    (write_data),
    .seed          (engine_seed[1]),
    .state         (engine_state[1]),
    .events        (engine_events[1]),
    .table_req     (table_req[1]),
    .table_write   (table_write),
    .table_addr    (table_addr[1]),
    .table_ack     (table_ack[1]),
    .table_rdata   (table_rdata[1]),
    .evt_data      (evt_data[1]),
    .evt_valid     (evt_valid[1]),
    .evt_ready     (evt_ready[1])
  );

  einj_engine u_engine2 (
    .clk           (core_clk),
    .rst           (core_rst),
    .enable        (engine_enable[2]),
    .seed_write_lo (seed_write_lo[2]),
    .seed_write_hi (seed_write_hi[2]),
    .state_write   (state_write[2]),
    .write_data    (write_data),
    .seed          (engine_seed[2]),
    .state         (engine_state[2]),
    .events        (engine_events[2]),
    .table_req     (table_req[2]),
    .table_write   (table_write),
    .table_addr    (table_addr[2]),
    .table_ack     (table_ack[2]),
    .table_rdata   (table_rdata[2]),
    .evt_data      (evt_data[2]),
    .evt_valid     (evt_valid[2]),
    .evt_ready     (evt_ready[2])
  );

  einj_engine u_engine3 (
    .clk           (core_clk),
    .rst           (core_rst),
    .enable        (engine_enable[3]),
    .seed_write_lo (seed_write_lo[3]),
    .seed_write_hi (seed_write_hi[3]),
    .state_write   (state_write[3]),
    .write_data    (write_data),
    .seed          (engine_seed[3]),
    .state         (engine_state[3]),
    .events        (engine_events[3]),
    .table_req     (table_req[3]),
    .table_write   (table_write),
    .table_addr    (table_addr[3]),
    .table_ack     (table_ack[3]),
    .table_rdata   (table_rdata[3]),
    .evt_data      (evt_data[3]),
    .evt_valid     (evt_valid[3]),
    .evt_ready     (evt_ready[3])
  );

  // ==========================================================================
  // Records, accounting, log and audit
  // ==========================================================================

  einj_record_merge u_merge (
    .clk            (core_clk),
    .rst            (core_rst),
    .rec_valid_lane (rec_valid),
    .rec_data_lane  (rec_data),
    .rec_ready      (rec_ready),
    .word_valid     (word_valid),
    .word_data      (word_data)
  );

  einj_accounting u_accounting (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .lane_set         (lane_set),
    .snapshot_take    (snapshot_take),
    .clear_counters   (clear_counters),
    .counter_index    (counter_index),
    .counter_value    (counter_value),
    .snapshot_valid   (snapshot_valid),
    .snapshot_seq     (snapshot_seq),
    .last_seq         (last_seq),
    .retired_any      (retired_any),
    .skew_error       (skew_error),
    .window_valid     (window_valid),
    .window_base      (window_base),
    .retire_valid     (retire_valid),
    .retire_ready     (retire_ready),
    .retire_fire      (retire_fire),
    .retire_complete  (retire_complete),
    .retire_errors    (retire_errors),
    .retire_truncated (retire_truncated)
  );

  einj_log u_log (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .window_valid     (window_valid),
    .window_base      (window_base),
    .retire_valid     (retire_valid),
    .retire_ready     (retire_ready),
    .retire_fire      (retire_fire),
    .retire_complete  (retire_complete),
    .retire_errors    (retire_errors),
    .retire_truncated (retire_truncated),
    .freeze_sw        (freeze_sw),
    .freeze_on_unc    (freeze_on_unc),
    .clear_log        (clear_log),
    .audit_enable     (audit_enable),
    .audit_interval   (audit_interval),
    .read_req         (read_req),
    .read_entry       (read_entry),
    .read_cw          (read_cw),
    .read_row         (read_row),
    .read_ack         (read_ack),
    .read_data        (read_data),
    .log_count        (log_count),
    .log_frozen       (log_frozen),
    .copy_clear       (copy_clear),
    .copy_valid       (copy_valid),
    .copy_row         (copy_row),
    .copy_data        (copy_data),
    .audit_start      (audit_start),
    .audit_cw         (audit_cw),
    .audit_seq        (audit_seq),
    .audit_busy       (audit_busy)
  );

  einj_rs_audit u_rs_audit (
    .clk            (core_clk),
    .rst            (core_rst),
    .copy_clear     (copy_clear),
    .copy_valid     (copy_valid),
    .copy_row       (copy_row),
    .copy_data      (copy_data),
    .audit_start    (audit_start),
    .audit_cw       (audit_cw),
    .audit_seq      (audit_seq),
    .audit_busy     (audit_busy),
    .clear_counters (audit_clear),
    .audits         (audits),
    .agreements     (agreements),
    .mismatches     (mismatches),
    .miscorrections (miscorrections),
    .audit_last     (audit_last)
  );

  // ==========================================================================
  // Register access
  // ==========================================================================

  einj_apb u_apb (
    .clk          (pclk),
    .rst          (apb_rst),
    .apb_addr     (apb_addr),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .core_reset   (core_rst),
    .lane_reset   (lane_reset),
    .lane_rst_n   (lane_rst_n),
    .access_req   (access_req),
    .access_addr  (access_addr),
    .access_write (access_write),
    .access_wdata (access_wdata),
    .access_ack   (access_ack),
    .access_rdata (access_rdata),
    .access_err   (access_err)
  );

  einj_core_regs u_core_regs (
    .clk            (core_clk),
    .rst            (core_rst),
    .access_req     (access_req),
    .access_addr    (access_addr),
    .access_write   (access_write),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata),
    .access_err     (access_err),
    .engine_enable  (engine_enable),
    .seed_write_lo  (seed_write_lo),
    .seed_write_hi  (seed_write_hi),
    .state_write    (state_write),
    .write_data     (write_data),
    .engine_seed    (engine_seed),
    .engine_state   (engine_state),
    .engine_events  (engine_events),
    .table_req      (table_req),
    .table_write    (table_write),
    .table_addr     (table_addr),
    .table_ack      (table_ack),
    .table_rdata    (table_rdata),
    .lane_set       (lane_set),
    .snapshot_take  (snapshot_take),
    .clear_counters (clear_counters),
    .counter_index  (counter_index),
    .counter_value  (counter_value),
    .snapshot_valid (snapshot_valid),
    .snapshot_seq   (snapshot_seq),
    .last_seq       (last_seq),
    .retired_any    (retired_any),
    .skew_error     (skew_error),
    .freeze_sw      (freeze_sw),
    .freeze_on_unc  (freeze_on_unc),
    .clear_log      (clear_log),
    .audit_enable   (audit_enable),
    .audit_interval (audit_interval),
    .read_req       (read_req),
    .read_entry     (read_entry),
    .read_cw        (read_cw),
    .read_row       (read_row),
    .read_ack       (read_ack),
    .read_data      (read_data),
    .log_count      (log_count),
    .log_frozen     (log_frozen),
    .audit_clear    (audit_clear),
    .audits         (audits),
    .agreements     (agreements),
    .mismatches     (mismatches),
    .miscorrections (miscorrections),
    .audit_last     (audit_last),
    .audit_busy     (audit_busy),
    .cfg_enable     (cfg_enable),
    .cfg_precode    (cfg_precode),
    .hist_req       (hist_req),
    .hist_addr      (hist_addr),
    .hist_write     (hist_write),
    .hist_ack       (hist_ack),
    .hist_err       (hist_err),
    .hist_rdata     (hist_rdata),
    .sts_lane_reset (sts_lane_reset),
    .lane_reset     (lane_reset)
  );

endmodule
