// ============================================================================
// einj_core_regs.sv : core register block and access forwarding
// ============================================================================

module einj_core_regs
  import einj_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,

  // Core handshake
  input  logic                                    access_req,
  input  logic [9:0]                              access_addr,
  input  logic                                    access_write,
  input  logic [31:0]                             access_wdata,
  output logic                                    access_ack,
  output logic [31:0]                             access_rdata,
  output logic                                    access_err,

  // Engines
  output logic [LANES-1:0]                        engine_enable,
  output logic [LANES-1:0]                        seed_write_lo,
  output logic [LANES-1:0]                        seed_write_hi,
  output logic [LANES-1:0]                        state_write,
  output logic [31:0]                             write_data,
  input  logic [LANES-1:0][63:0]                  engine_seed,
  input  logic [LANES-1:0][STATE_BITS-1:0]        engine_state,
  input  logic [LANES-1:0][31:0]                  engine_events,
  output logic [LANES-1:0]                        table_req,
  output logic                                    table_write,
  output logic [LANES-1:0][7:0]                   table_addr,
  input  logic [LANES-1:0]                        table_ack,
  input  logic [LANES-1:0][31:0]                  table_rdata,

  // Accounting
  output logic [LANES-1:0]                        lane_set,
  output logic                                    snapshot_take,
  output logic                                    clear_counters,
  output logic [4:0]                              counter_index,
  input  logic [COUNTER_BITS-1:0]                 counter_value,
  input  logic                                    snapshot_valid,
  input  logic [SEQ_BITS-1:0]                     snapshot_seq,
  input  logic [SEQ_BITS-1:0]                     last_seq,
  input  logic                                    retired_any,
  input  logic [LANES-1:0]                        skew_error,

  // Log
  output logic                                    freeze_sw,
  output logic                                    freeze_on_unc,
  output logic                                    clear_log,
  output logic                                    audit_enable,
  output logic [15:0]                             audit_interval,
  output logic                                    read_req,
  output logic [5:0]                              read_entry,
  output logic                                    read_cw,
  output logic [1:0]                              read_row,
  input  logic                                    read_ack,
  input  logic [127:0]                            read_data,
  input  logic [6:0]                              log_count,
  input  logic                                    log_frozen,

  // Audit decoder
  output logic                                    audit_clear,
  input  logic [31:0]                             audits,
  input  logic [31:0]                             agreements,
  input  logic [31:0]                             mismatches,
  input  logic [31:0]                             miscorrections,
  input  logic [31:0]                             audit_last,
  input  logic                                    audit_busy,

  // Partition pins
  output logic [LANES-1:0]                        cfg_enable,
  output logic [LANES-1:0]                        cfg_precode,
  output logic [LANES-1:0]                        hist_req,
  output logic [LANES-1:0][HIST_ADDR_BITS-1:0]    hist_addr,
  output logic [LANES-1:0]                        hist_write,
  input  logic [LANES-1:0]                        hist_ack,
  input  logic [LANES-1:0]                        hist_err,
  input  logic [LANES-1:0][31:0]                  hist_rdata,
  input  logic [LANES-1:0]                        sts_lane_reset,
  output logic [LANES-1:0]                        lane_reset
);

  localparam int COUNTERS = 5 + ERROR_BINS;

  // Byte addresses
  localparam logic [11:0] ADDR_CTRL           = 12'h010;
  localparam logic [11:0] ADDR_CORE_STATUS    = 12'h014;
  localparam logic [11:0] ADDR_AUDIT_INTERVAL = 12'h018;
  localparam logic [11:0] ADDR_SNAPSHOT       = 12'h01C;
  localparam logic [11:0] ADDR_CLEAR          = 12'h020;
  localparam logic [11:0] ADDR_AUDITS         = 12'h1C0;
  localparam logic [11:0] ADDR_AUDIT_LAST     = 12'h1D0;
  localparam logic [11:0] ADDR_LOG_SEL        = 12'h300;
  localparam logic [11:0] ADDR_LOG_DATA       = 12'h304;
  localparam logic [11:0] ADDR_LOG_COUNT      = 12'h308;
  localparam logic [7:0]  LANE_CLEAR_OFFSET   = 8'hFC;

  typedef enum logic [1:0] {
    CMD_IDLE,
    CMD_DECODE,
    CMD_WAIT,
    CMD_DONE
  } cmd_state_t;

  // Handshake and command
  cmd_state_t                             cmd_q;
  logic [9:0]                             cmd_addr_q;
  logic                                   cmd_write_q;
  logic [31:0]                            cmd_wdata_q;
  logic                                   ack_q;
  logic [31:0]                            rdata_q;
  logic                                   err_q;
  logic                                   request_level;

  // Registers
  logic [14:0]                            ctrl_q;
  logic [15:0]                            interval_q;
  logic [10:0]                            log_sel_q;
  logic [LANES-1:0][7:0]                  table_addr_q;

  // Pulses
  logic                                   snapshot_take_q;
  logic                                   clear_counters_q;
  logic                                   audit_clear_q;
  logic                                   clear_log_q;
  logic [LANES-1:0]                       seed_write_lo_q;
  logic [LANES-1:0]                       seed_write_hi_q;
  logic [LANES-1:0]                       state_write_q;
  logic [LANES-1:0]                       table_req_q;
  logic                                   read_req_q;

  // Access kind and prepared read data
  logic                                   wait_table_q;
  logic                                   wait_log_q;
  logic                                   wait_lane_q;
  logic                                   counter_read_q;
  logic [31:0]                            local_rdata_q;

  // Partition pin registers
  logic [LANES-1:0]                       cfg_enable_q;
  logic [LANES-1:0]                       cfg_precode_q;
  logic [LANES-1:0]                       hist_req_q;
  logic [LANES-1:0][HIST_ADDR_BITS-1:0]   hist_addr_q;
  logic [LANES-1:0]                       hist_write_q;
  logic [LANES-1:0]                       hist_ack_q;
  logic [LANES-1:0]                       hist_err_q;
  logic [LANES-1:0][31:0]                 hist_rdata_q;
  logic [LANES-1:0]                       sts_lane_reset_q;

  // Decode
  logic [11:0]                            byte_addr;
  logic                                   decode;
  logic                                   hit_ctrl;
  logic                                   hit_core_status;
  logic                                   hit_interval;
  logic                                   hit_snapshot;
  logic                                   hit_clear;
  logic                                   hit_counter;
  logic                                   hit_audit;
  logic                                   hit_engine;
  logic                                   hit_log_sel;
  logic                                   hit_log_data;
  logic                                   hit_log_count;
  logic                                   hit_lane;
  logic [1:0]                             engine;
  logic [2:0]                             engine_field;
  logic [1:0]                             lane;
  logic                                   lane_clear;
  logic                                   log_row_valid;
  logic [63:0]                            seed_selected;
  logic [31:0]                            local_rdata;

  // Completion
  logic                                   done;
  logic [31:0]                            response;

  // Request
  // The request copy resets to 1, so a request raised before this side's
  // reset ended is never taken: the block first waits for it to fall.
  einj_sync2 #(.WIDTH(1), .RESET_VALUE(1'b1)) u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (access_req),
    .q   (request_level)
  );

  // Address decode
  assign byte_addr       = {cmd_addr_q, 2'b00};
  assign decode          = (cmd_q == CMD_DECODE);
  assign hit_ctrl        = (byte_addr == ADDR_CTRL);
  assign hit_core_status = (byte_addr == ADDR_CORE_STATUS);
  assign hit_interval    = (byte_addr == ADDR_AUDIT_INTERVAL);
  assign hit_snapshot    = (byte_addr == ADDR_SNAPSHOT);
  assign hit_clear       = (byte_addr == ADDR_CLEAR);
  assign hit_counter     = (byte_addr[11:8] == 4'h1) & (byte_addr[7:3] < 5'(COUNTERS));
  assign hit_audit       = (byte_addr >= ADDR_AUDITS) & (byte_addr <= ADDR_AUDIT_LAST);
  assign hit_engine      = (byte_addr[11:7] == 5'b00100);
  assign hit_log_sel     = (byte_addr == ADDR_LOG_SEL);
  assign hit_log_data    = (byte_addr == ADDR_LOG_DATA);
  assign hit_log_count   = (byte_addr == ADDR_LOG_COUNT);
  assign hit_lane        = (byte_addr[11:10] == 2'b10);

  assign engine        = byte_addr[6:5];
  assign engine_field  = byte_addr[4:2];
  assign lane          = byte_addr[9:8];
  assign lane_clear    = (byte_addr[7:0] == LANE_CLEAR_OFFSET);
  assign log_row_valid = (log_sel_q[8:7] != 2'd3);

  // Read data of the registers held here
  assign seed_selected = engine_seed[engine];

  always_comb begin
    local_rdata = '0;
    if (hit_ctrl) begin
      local_rdata[14:0] = ctrl_q;
    end
    if (hit_core_status) begin
      local_rdata[15:0] = {last_seq, skew_error, 1'b0, retired_any, audit_busy, log_frozen};
    end
    if (hit_interval) begin
      local_rdata[15:0] = interval_q;
    end
    if (hit_snapshot) begin
      local_rdata[15:0] = {snapshot_seq, 7'd0, snapshot_valid};
    end
    if (hit_audit) begin
      case (byte_addr[4:2])
        3'd0:    local_rdata = audits;
        3'd1:    local_rdata = agreements;
        3'd2:    local_rdata = mismatches;
        3'd3:    local_rdata = miscorrections;
        default: local_rdata = audit_last;
      endcase
    end
    if (hit_engine) begin
      case (engine_field)
        3'd0:    local_rdata = seed_selected[31:0];
        3'd1:    local_rdata = seed_selected[63:32];
        3'd2:    local_rdata[STATE_BITS-1:0] = engine_state[engine];
        3'd3:    local_rdata = engine_events[engine];
        3'd4:    local_rdata[7:0] = table_addr_q[engine];
        default: local_rdata = '0;
      endcase
    end
    if (hit_log_sel) begin
      local_rdata[10:0] = log_sel_q;
    end
    if (hit_log_count) begin
      local_rdata[6:0] = log_count;
    end
  end

  // Completion
  assign done = ~wait_table_q & ~wait_log_q & ~wait_lane_q
              | wait_table_q & (|table_ack)
              | wait_log_q & read_ack
              | wait_lane_q & hist_ack_q[lane];

  always_comb begin
    response = local_rdata_q;
    if (counter_read_q & byte_addr[2]) begin
      response = {16'd0, counter_value[COUNTER_BITS-1:32]};
    end else if (counter_read_q) begin
      response = counter_value[31:0];
    end else if (wait_table_q) begin
      response = table_rdata[engine];
    end else if (wait_log_q) begin
      response = read_data[32*log_sel_q[10:9] +: 32];
    end else if (wait_lane_q) begin
      response = hist_rdata_q[lane];
    end
  end

  // Command sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_q          <= CMD_DONE;
      cmd_addr_q     <= '0;
      cmd_write_q    <= 1'b0;
      cmd_wdata_q    <= '0;
      ack_q          <= 1'b0;
      wait_table_q   <= 1'b0;
      wait_log_q     <= 1'b0;
      wait_lane_q    <= 1'b0;
      counter_read_q <= 1'b0;
      local_rdata_q  <= '0;
    end else begin
      case (cmd_q)
        CMD_IDLE: begin
          if (request_level) begin
            cmd_q       <= CMD_DECODE;
            cmd_addr_q  <= access_addr;
            cmd_write_q <= access_write;
            cmd_wdata_q <= access_wdata;
          end
        end
        CMD_DECODE: begin
          cmd_q          <= CMD_WAIT;
          wait_table_q   <= hit_engine & (engine_field == 3'd5);
          wait_log_q     <= hit_log_data & ~cmd_write_q & log_row_valid;
          wait_lane_q    <= hit_lane & (~cmd_write_q | lane_clear);
          counter_read_q <= hit_counter & ~cmd_write_q;
          local_rdata_q  <= local_rdata;
        end
        CMD_WAIT: begin
          if (done) begin
            cmd_q        <= CMD_DONE;
            ack_q        <= 1'b1;
            wait_table_q <= 1'b0;
            wait_log_q   <= 1'b0;
            wait_lane_q  <= 1'b0;
          end
        end
        default: begin
          if (~request_level) begin
            cmd_q <= CMD_IDLE;
            ack_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // The answer has no reset: the pclk side may take it after a core reset
  // has cleared the acknowledge, so it holds the core's last answer until
  // the next one.
  always_ff @(posedge clk) begin
    if (!rst && cmd_q == CMD_WAIT && done) begin
      rdata_q <= response;
      err_q   <= wait_lane_q & hist_err_q[lane];
    end
  end

  // Register writes and pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_q           <= '0;
      interval_q       <= '0;
      log_sel_q        <= '0;
      table_addr_q     <= '0;
      snapshot_take_q  <= 1'b0;
      clear_counters_q <= 1'b0;
      audit_clear_q    <= 1'b0;
      clear_log_q      <= 1'b0;
      seed_write_lo_q  <= '0;
      seed_write_hi_q  <= '0;
      state_write_q    <= '0;
      table_req_q      <= '0;
      read_req_q       <= 1'b0;
    end else begin
      if (decode & cmd_write_q & hit_ctrl) begin
        ctrl_q <= cmd_wdata_q[14:0];
      end
      if (decode & cmd_write_q & hit_interval) begin
        interval_q <= cmd_wdata_q[15:0];
      end
      if (decode & cmd_write_q & hit_log_sel) begin
        log_sel_q <= cmd_wdata_q[10:0];
      end
      for (int n = 0; n < LANES; n++) begin
        if (decode & cmd_write_q & hit_engine & (engine == 2'(n)) & (engine_field == 3'd4)) begin
          table_addr_q[n] <= cmd_wdata_q[7:0];
        end
        seed_write_lo_q[n] <= decode & cmd_write_q & hit_engine & (engine == 2'(n)) & (engine_field == 3'd0);
        seed_write_hi_q[n] <= decode & cmd_write_q & hit_engine & (engine == 2'(n)) & (engine_field == 3'd1);
        state_write_q[n]   <= decode & cmd_write_q & hit_engine & (engine == 2'(n)) & (engine_field == 3'd2);
        table_req_q[n]     <= decode & hit_engine & (engine == 2'(n)) & (engine_field == 3'd5);
      end
      snapshot_take_q  <= decode & cmd_write_q & hit_snapshot & cmd_wdata_q[0];
      clear_counters_q <= decode & cmd_write_q & hit_clear & cmd_wdata_q[0];
      audit_clear_q    <= decode & cmd_write_q & hit_clear & cmd_wdata_q[1];
      clear_log_q      <= decode & cmd_write_q & hit_clear & cmd_wdata_q[2];
      read_req_q       <= decode & hit_log_data & ~cmd_write_q & log_row_valid;
    end
  end

  // Partition pin registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable_q     <= '0;
      cfg_precode_q    <= '0;
      hist_req_q       <= '0;
      hist_addr_q      <= '0;
      hist_write_q     <= '0;
      hist_ack_q       <= '0;
      hist_err_q       <= '0;
      hist_rdata_q     <= '0;
      sts_lane_reset_q <= '0;
    end else begin
      cfg_enable_q     <= ctrl_q[3:0];
      cfg_precode_q    <= ctrl_q[7:4];
      hist_ack_q       <= hist_ack;
      hist_err_q       <= hist_err;
      hist_rdata_q     <= hist_rdata;
      sts_lane_reset_q <= sts_lane_reset;
      for (int n = 0; n < LANES; n++) begin
        hist_req_q[n]   <= decode & hit_lane & (lane == 2'(n)) & (~cmd_write_q | lane_clear);
        hist_addr_q[n]  <= byte_addr[7:2];
        hist_write_q[n] <= cmd_write_q;
      end
    end
  end

  // Outputs
  assign access_ack     = ack_q;
  assign access_rdata   = rdata_q;
  assign access_err     = err_q;

  assign engine_enable  = ctrl_q[11:8];
  assign seed_write_lo  = seed_write_lo_q;
  assign seed_write_hi  = seed_write_hi_q;
  assign state_write    = state_write_q;
  assign write_data     = cmd_wdata_q;
  assign table_req      = table_req_q;
  assign table_write    = cmd_write_q;
  assign table_addr     = table_addr_q;

  assign lane_set       = ctrl_q[3:0];
  assign snapshot_take  = snapshot_take_q;
  assign clear_counters = clear_counters_q;
  assign counter_index  = byte_addr[7:3];

  assign freeze_sw      = ctrl_q[12];
  assign freeze_on_unc  = ctrl_q[13];
  assign audit_enable   = ctrl_q[14];
  assign audit_interval = interval_q;
  assign clear_log      = clear_log_q;
  assign read_req       = read_req_q;
  assign read_entry     = log_sel_q[5:0];
  assign read_cw        = log_sel_q[6];
  assign read_row       = log_sel_q[8:7];

  assign audit_clear    = audit_clear_q;

  assign cfg_enable     = cfg_enable_q;
  assign cfg_precode    = cfg_precode_q;
  assign hist_req       = hist_req_q;
  assign hist_addr      = hist_addr_q;
  assign hist_write     = hist_write_q;
  assign lane_reset     = sts_lane_reset_q;

endmodule
