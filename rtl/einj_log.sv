// ============================================================================
// einj_log.sv : log writer of the last 64 codeword pairs
// ============================================================================

module einj_log
  import einj_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic [LANES-1:0]                    word_valid,
  input  logic [LANES-1:0][REC_DATA_BITS-1:0] word_data,

  // Accounting
  input  logic                                window_valid,
  input  logic [SEQ_BITS-1:0]                 window_base,
  input  logic                                retire_valid,
  output logic                                retire_ready,
  input  logic                                retire_fire,
  input  logic                                retire_complete,
  input  logic [1:0][9:0]                     retire_errors,
  input  logic [1:0]                          retire_truncated,

  // Core registers
  input  logic                                freeze_sw,
  input  logic                                freeze_on_unc,
  input  logic                                clear_log,
  input  logic                                audit_enable,
  input  logic [15:0]                         audit_interval,
  input  logic                                read_req,
  input  logic [5:0]                          read_entry,
  input  logic                                read_cw,
  input  logic [1:0]                          read_row,
  output logic                                read_ack,
  output logic [127:0]                        read_data,
  output logic [6:0]                          log_count,
  output logic                                log_frozen,

  // Decoder
  output logic                                copy_clear,
  output logic                                copy_valid,
  output logic [1:0]                          copy_row,
  output logic [127:0]                        copy_data,
  output logic                                audit_start,
  output logic                                audit_cw,
  output logic [SEQ_BITS-1:0]                 audit_seq,
  input  logic                                audit_busy
);

  localparam int W     = RECORDS_PER_WORD;
  localparam int N     = 2 * W;
  localparam int M     = 4;
  localparam int KEPT  = $clog2(W + 1);
  localparam int SUM   = $clog2(LANES * W + 1);
  localparam int ORDER = $clog2(N + 1);

  // ==========================================================================
  // Slot arithmetic
  // ==========================================================================

  // Slots are kept as slot x 3, the address of row 0, modulo 255.
  localparam logic [8:0] ROWS = 9'(LOG_SLOTS * LOG_ROWS_PER_CW);

  function automatic logic [7:0] slot_step(input logic [7:0] address, input logic [3:0] step);
    logic [8:0] sum;
    sum = {1'b0, address} + {5'd0, step};
    slot_step = (sum >= ROWS) ? 8'(sum - ROWS) : sum[7:0];
  endfunction

  // ==========================================================================
  // Control state
  // ==========================================================================

  logic                  running;
  logic                  logging;
  logic                  flush_logged;
  logic [1:0]            store;
  logic                  restart;
  logic                  frozen;
  logic                  unc_frozen;
  logic                  freeze_pending;
  logic [SEQ_BITS-1:0]   log_base;
  logic                  flush_active;
  logic                  flush_half;
  logic [1:0]            flush_seen;
  logic                  finish;
  logic [1:0]            start_pending;
  logic [1:0][7:0]       slot_address;
  logic [7:0]            last_address;

  logic                  header_complete;
  logic [1:0][9:0]       header_errors;
  logic [1:0]            header_truncated;
  logic [SEQ_BITS-1:0]   header_seq;
  logic                  unc;

  logic [1:0]            holds;
  logic [3:0]            builder_done;
  logic [3:0]            builder_truncated;
  logic [1:0]            lane_pending;
  logic [1:0]            show_holds;

  assign frozen     = freeze_sw | unc_frozen | freeze_pending;
  assign log_frozen = freeze_sw | unc_frozen;
  assign unc        = retire_complete & ((retire_errors[0] > 10'd15) | (retire_errors[1] > 10'd15));

  // The builders run whenever the window is valid, so that sampling and
  // copying go on while the log is frozen. A frozen log stores no row but
  // those of a pair already flushing, and its finished pairs do not advance
  // the log. When logging resumes, the builders start again as after a
  // window start.
  assign restart = window_valid & ~flush_active & ~retire_fire & (~running | (~logging & ~frozen));

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (!window_valid) begin
      running <= 1'b0;
    end else if (restart) begin
      running <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      logging <= 1'b0;
    end else if (!window_valid || frozen) begin
      logging <= 1'b0;
    end else if (restart) begin
      logging <= 1'b1;
    end
  end

  // A half holds the window pair of its parity unless it is still flushing
  // or waiting to start after a flush.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      holds[h] = running & ~(flush_active & (flush_half == 1'(h))) & ~start_pending[h];
    end
  end

  // ==========================================================================
  // Retirement and flush
  // ==========================================================================

  assign retire_ready = ~flush_active & (~running | (~lane_pending[window_base[0]] & ~show_holds[window_base[0]]));

  always_ff @(posedge clk) begin
    if (retire_fire) begin
      header_complete  <= retire_complete;
      header_errors    <= retire_errors;
      header_truncated <= retire_truncated;
      header_seq       <= window_base;
    end
  end

  // Classes are numbered {half, codeword}.
  logic [1:0] flush_done;

  assign flush_done = flush_half ? builder_done[3:2] : builder_done[1:0];
  assign finish     = flush_active & (&(flush_seen | flush_done));

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_active <= 1'b0;
      flush_half   <= 1'b0;
      flush_seen   <= '0;
      flush_logged <= 1'b0;
    end else if (retire_fire && running) begin
      flush_active <= 1'b1;
      flush_half   <= window_base[0];
      flush_seen   <= '0;
      flush_logged <= logging;
    end else if (finish) begin
      flush_active <= 1'b0;
    end else if (flush_active) begin
      flush_seen   <= flush_seen | flush_done;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      log_base <= '0;
    end else if (restart) begin
      log_base <= window_base;
    end else if (finish) begin
      log_base <= log_base + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_pending <= '0;
    end else begin
      start_pending <= '0;
      if (finish && running) begin
        start_pending[flush_half] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_address <= 8'(ROWS - 9'd3);
      slot_address <= '0;
    end else if (restart) begin
      slot_address[window_base[0]]  <= slot_step(last_address, 4'd3);
      slot_address[~window_base[0]] <= slot_step(last_address, 4'd6);
    end else if (finish && flush_logged) begin
      last_address             <= slot_address[flush_half];
      slot_address[flush_half] <= slot_step(slot_address[~flush_half], 4'd3);
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      store[h] = logging | (flush_active & flush_logged & (flush_half == 1'(h)));
    end
  end

  // ==========================================================================
  // Count and freeze
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst || clear_log) begin
      log_count <= '0;
    end else if (finish && flush_logged && log_count != 7'(LOG_PAIRS)) begin
      log_count <= log_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear_log) begin
      unc_frozen     <= 1'b0;
      freeze_pending <= 1'b0;
    end else if (retire_fire && running && logging && freeze_on_unc && unc) begin
      freeze_pending <= 1'b1;
    end else if (finish && freeze_pending) begin
      unc_frozen     <= 1'b1;
      freeze_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES-1:0]                   lane_busy;
  logic [LANES-1:0][W-1:0]            offer_pending;
  logic [LANES-1:0][W-1:0][17:0]      offer_data;
  logic [LANES-1:0][W-1:0]            offer_cw;
  logic [LANES-1:0][W-1:0]            offer_half;
  logic [LANES-1:0][1:0]              pending_half;
  logic [LANES-1:0][3:0]              lane_lose;
  logic [LANES-1:0][3:0][KEPT-1:0]    kept_count;
  logic [3:0][4:0]                    reserved;
  logic [LANES-1:0]                   picked;
  logic [LANES-1:0][W-1:0]            lane_chosen;
  logic                               load;
  logic [3:0]                         full_window;

  // Records taken by the lane buffers are counted per codeword of the
  // window, so records of a codeword past its 17th are dropped on arrival.
  // The count lags a cycle for timing, and the builder drops any record
  // beyond the 17th that arrives in that cycle.
  logic [3:0][SUM-1:0] arrived;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      logic [SUM-1:0]       sum;
      logic [3:0][KEPT-1:0] counts;
      sum = '0;
      for (int l = 0; l < LANES; l++) begin
        counts = kept_count[l];
        sum    = sum + SUM'(counts[k]);
      end
      if (rst) begin
        arrived[k] <= '0;
      end else begin
        arrived[k] <= sum;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      logic [SUM:0] total;
      total = (SUM + 1)'(reserved[k]) + (SUM + 1)'(arrived[k]);
      if (rst || restart || (retire_fire && window_base[0] == 1'(k / 2))) begin
        reserved[k]    <= '0;
        full_window[k] <= 1'b0;
      end else if (total >= (SUM + 1)'(LOG_RECORDS_PER_CW)) begin
        reserved[k]    <= 5'(LOG_RECORDS_PER_CW);
        full_window[k] <= 1'b1;
      end else begin
        reserved[k]    <= total[4:0];
        full_window[k] <= 1'b0;
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    einj_log_lane u_lane (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .word_valid    (word_valid[l]),
      .word_data     (word_data[l]),
      .running       (running),
      .window_base   (window_base),
      .retire_valid  (retire_valid),
      .full          (full_window),
      .picked        (picked[l]),
      .chosen        (lane_chosen[l]),
      .load          (load),
      .busy          (lane_busy[l]),
      .offer_pending (offer_pending[l]),
      .offer_data    (offer_data[l]),
      .offer_cw      (offer_cw[l]),
      .offer_half    (offer_half[l]),
      .pending_half  (pending_half[l]),
      .kept_count    (kept_count[l]),
      .lose          (lane_lose[l])
    );
  end

  always_comb begin
    lane_pending = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_pending = lane_pending | pending_half[l];
    end
  end

  // ==========================================================================
  // Presenter
  // ==========================================================================

  // The words of two lanes are offered per cycle. The lanes are chosen a
  // cycle ahead, round robin, from the lanes holding records. The pointer
  // moves past the first lane only, so a lane that the compactor passed over
  // in the second place comes first in the next cycle.
  logic [1:0]            pick_valid;
  logic [1:0][1:0]       pick;
  logic [1:0]            next_valid;
  logic [1:0][1:0]       next_pick;
  logic [1:0]            pointer;

  always_comb begin
    next_valid = '0;
    next_pick  = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (lane_busy[2'(pointer + 2'(i))]) begin
        next_valid[1] = next_valid[0];
        next_pick[1]  = next_pick[0];
        next_valid[0] = 1'b1;
        next_pick[0]  = 2'(pointer + 2'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !running) begin
      pick_valid <= '0;
      pick       <= '0;
      pointer    <= '0;
    end else begin
      pick_valid <= next_valid;
      pick       <= next_pick;
      if (next_valid[0]) begin
        pointer <= next_pick[0] + 2'd1;
      end
    end
  end

  logic [N-1:0]                        offered;
  logic [N-1:0][LOG_RECORD_BITS+1:0]   offered_record;

  always_comb begin
    picked = '0;
    for (int s = 0; s < 2; s++) begin
      logic [W-1:0]       pending;
      logic [W-1:0]       cw;
      logic [W-1:0]       half;
      logic [W-1:0][17:0] data;
      pending = offer_pending[pick[s]];
      cw      = offer_cw[pick[s]];
      half    = offer_half[pick[s]];
      data    = offer_data[pick[s]];
      picked[pick[s]] = picked[pick[s]] | pick_valid[s];
      for (int i = 0; i < W; i++) begin
        offered[s*W + i]        = pick_valid[s] & pending[i];
        offered_record[s*W + i] = {half[i], cw[i], pick[s], data[i]};
      end
    end
  end

  // ==========================================================================
  // Compactor
  // ==========================================================================

  // The first four pending records of the two words move into the
  // presentation register whenever it empties, and leave their lane buffers
  // in the same cycle. The builders take records only from the register.
  logic [N-1:0][ORDER-1:0]             order;
  logic [N-1:0]                        selected;
  logic [M-1:0]                        candidate;
  logic [M-1:0][LOG_RECORD_BITS+1:0]   candidate_record;
  logic [M-1:0]                        show_pending;
  logic [M-1:0][LOG_RECORD_BITS+1:0]   show_entry;
  logic [M-1:0]                        show_cw;
  logic [M-1:0]                        show_half;
  logic [M-1:0][LOG_RECORD_BITS-1:0]   show_record;
  logic [M-1:0]                        shown_taken;
  logic [M-1:0]                        show_left;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      order[i] = '0;
      for (int j = 0; j < N; j++) begin
        if (j < i) begin
          order[i] = order[i] + ORDER'(offered[j]);
        end
      end
      selected[i] = offered[i] & (order[i] < ORDER'(M));
    end
  end

  always_comb begin
    for (int m = 0; m < M; m++) begin
      candidate[m]        = 1'b0;
      candidate_record[m] = '0;
      for (int i = 0; i < N; i++) begin
        if (offered[i] && order[i] == ORDER'(m)) begin
          candidate[m]        = 1'b1;
          candidate_record[m] = candidate_record[m] | offered_record[i];
        end
      end
    end
  end

  assign show_left = show_pending & ~shown_taken;
  assign load      = show_left == '0;

  always_ff @(posedge clk) begin
    if (rst || !running) begin
      show_pending <= '0;
    end else if (load) begin
      show_pending <= candidate;
    end else begin
      show_pending <= show_left;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      show_entry <= candidate_record;
    end
  end

  always_comb begin
    for (int m = 0; m < M; m++) begin
      logic [LOG_RECORD_BITS+1:0] entry;
      entry          = show_entry[m];
      show_half[m]   = entry[LOG_RECORD_BITS+1];
      show_cw[m]     = entry[LOG_RECORD_BITS];
      show_record[m] = entry[LOG_RECORD_BITS-1:0];
    end
  end

  always_comb begin
    show_holds = '0;
    for (int m = 0; m < M; m++) begin
      show_holds[0] = show_holds[0] | (show_pending[m] & ~show_half[m]);
      show_holds[1] = show_holds[1] | (show_pending[m] & show_half[m]);
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (pick_valid[0] && pick[0] == 2'(l)) begin
        lane_chosen[l] = selected[W-1:0];
      end else begin
        lane_chosen[l] = selected[N-1:W];
      end
    end
  end

  // ==========================================================================
  // Builders
  // ==========================================================================

  logic [3:0][M-1:0]                   in_valid;
  logic [3:0][M-1:0]                   in_taken;
  logic [3:0]                          lose;
  logic [3:0]                          write_request;
  logic [3:0]                          write_flush;
  logic [3:0][1:0]                     write_row;
  logic [3:0]                          write_blank;
  logic [3:0][119:0]                   write_records;
  logic [3:0][24:0]                    write_header;
  logic [3:0]                          write_grant;

  always_comb begin
    lose        = '0;
    shown_taken = '0;
    for (int l = 0; l < LANES; l++) begin
      lose = lose | lane_lose[l];
    end
    for (int k = 0; k < 4; k++) begin
      logic [M-1:0] match;
      for (int m = 0; m < M; m++) begin
        match[m] = show_pending[m] & ({show_half[m], show_cw[m]} == 2'(k));
      end
      in_valid[k] = match;
      shown_taken = shown_taken | in_taken[k];
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar c = 0; c < 2; c++) begin : g_cw
      einj_log_builder #(
        .INPUTS (M)
      ) u_builder (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .start            (restart | (start_pending[h] & running)),
        .start_truncated  (restart),
        .stop             (~running),
        .lose             (lose[2*h + c] & holds[h]),
        .lose_next        (lose[2*h + c] & ~holds[h] & running),
        .in_valid         (in_valid[2*h + c]),
        .in_record        (show_record),
        .in_taken         (in_taken[2*h + c]),
        .flush            (retire_fire & running & (window_base[0] == 1'(h))),
        .header_complete  (header_complete),
        .header_truncated (header_truncated[c]),
        .header_errors    (header_errors[c]),
        .header_seq       (header_seq),
        .write_request    (write_request[2*h + c]),
        .write_flush      (write_flush[2*h + c]),
        .write_row        (write_row[2*h + c]),
        .write_blank      (write_blank[2*h + c]),
        .write_records    (write_records[2*h + c]),
        .write_header     (write_header[2*h + c]),
        .write_grant      (write_grant[2*h + c]),
        .flush_done       (builder_done[2*h + c]),
        .truncated        (builder_truncated[2*h + c])
      );
    end
  end

  // ==========================================================================
  // Read request
  // ==========================================================================

  logic                  read_pending;
  logic                  read_prepared;
  logic [5:0]            entry;
  logic                  entry_cw;
  logic [1:0]            entry_row;
  logic [7:0]            read_address;
  logic                  read_zero;
  logic [1:0]            read_grant;
  logic                  read_issue;
  logic                  ack_zero;
  logic                  ack_cw;
  logic [8:0]            entry_offset;
  logic [7:0]            entry_slot;

  // Entry 0 is the newest. The address is rebuilt every cycle while the
  // request waits, so it follows the entries when they move.
  assign entry_offset = {1'b0, last_address} - ({3'd0, entry} + {2'd0, entry, 1'b0});
  assign entry_slot   = entry_offset[8] ? 8'(entry_offset + ROWS) : entry_offset[7:0];
  assign read_issue   = read_pending & read_prepared & (read_zero | read_grant[entry_cw]);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending  <= 1'b0;
      read_prepared <= 1'b0;
    end else if (read_req) begin
      read_pending  <= 1'b1;
      read_prepared <= 1'b0;
    end else if (read_issue) begin
      read_pending  <= 1'b0;
    end else begin
      read_prepared <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_req) begin
      entry     <= read_entry;
      entry_cw  <= read_cw;
      entry_row <= read_row;
    end
    read_address <= entry_slot + {6'd0, entry_row};
    read_zero    <= {1'b0, entry} >= log_count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ack <= 1'b0;
    end else begin
      read_ack <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      ack_zero <= read_zero;
      ack_cw   <= entry_cw;
    end
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic [1:0][127:0]     port_data;
  logic [1:0][127:0]     port_read;

  for (genvar c = 0; c < 2; c++) begin : g_port
    logic [1:0]        request;
    logic [1:0]        request_flush;
    logic [1:0][1:0]   request_row;
    logic [1:0]        request_blank;
    logic [1:0][119:0] request_records;
    logic [1:0][24:0]  request_header;
    logic [1:0]        grant;

    always_comb begin
      for (int h = 0; h < 2; h++) begin
        request[h]           = write_request[2*h + c];
        request_flush[h]     = write_flush[2*h + c];
        request_row[h]       = write_row[2*h + c];
        request_blank[h]     = write_blank[2*h + c];
        request_records[h]   = write_records[2*h + c];
        request_header[h]    = write_header[2*h + c];
        write_grant[2*h + c] = grant[h];
      end
    end

    einj_log_port u_port (
      .clk             (clk),
      .request         (request),
      .request_flush   (request_flush),
      .request_row     (request_row),
      .request_blank   (request_blank),
      .request_records (request_records),
      .request_header  (request_header),
      .slot_address    (slot_address),
      .prefer          (log_base[0]),
      .hold            (freeze_pending),
      .store           (store),
      .read_request    (read_pending & read_prepared & ~read_zero & (entry_cw == 1'(c))),
      .read_address    (read_address),
      .grant           (grant),
      .read_grant      (read_grant[c]),
      .write_data      (port_data[c]),
      .read_data       (port_read[c])
    );
  end

  assign read_data = ack_zero ? '0 : port_read[ack_cw];

  // ==========================================================================
  // Audit sampling
  // ==========================================================================

  // The next pair that enters the window after the interval is sampled, and
  // its codeword alternates between samples. The decoder raises audit_busy
  // in the cycle after audit_start, so sampling rests for that cycle.
  logic [15:0]           sample_count;
  logic [15:0]           interval;
  logic                  armed;
  logic                  sample_active;
  logic                  sample_half;
  logic                  next_cw;
  logic                  audit_rest;
  logic                  sample_start;
  logic                  sample_end;

  assign interval     = (audit_interval == '0) ? 16'd1 : audit_interval;
  assign sample_start = armed & running & start_pending[flush_half];
  assign sample_end   = finish & sample_active & (sample_half == flush_half);

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_count <= '0;
    end else if (!armed && audit_enable && running && !audit_busy && !sample_active &&
                 !audit_start && !audit_rest && sample_count >= interval) begin
      sample_count <= '0;
    end else if (retire_fire && sample_count != 16'hFFFF) begin
      sample_count <= sample_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      armed         <= 1'b0;
      sample_active <= 1'b0;
      sample_half   <= 1'b0;
      next_cw       <= 1'b0;
      audit_cw      <= 1'b0;
      copy_clear    <= 1'b0;
      audit_start   <= 1'b0;
      audit_rest    <= 1'b0;
    end else begin
      copy_clear  <= 1'b0;
      audit_start <= 1'b0;
      audit_rest  <= audit_start;
      if (!armed && audit_enable && running && !audit_busy && !sample_active &&
          !audit_start && !audit_rest && sample_count >= interval) begin
        armed <= 1'b1;
      end else if (sample_start) begin
        armed         <= 1'b0;
        sample_active <= 1'b1;
        sample_half   <= flush_half;
        audit_cw      <= next_cw;
        next_cw       <= ~next_cw;
        copy_clear    <= 1'b1;
      end
      if (sample_end) begin
        sample_active <= 1'b0;
        audit_start   <= header_complete & ~header_truncated[audit_cw] &
                         ~builder_truncated[{flush_half, audit_cw}];
      end else if (!running && !(flush_active && flush_half == sample_half)) begin
        sample_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_end) begin
      audit_seq <= header_seq;
    end
  end

  assign copy_valid = sample_active & write_grant[{sample_half, audit_cw}];
  assign copy_row   = write_row[{sample_half, audit_cw}];
  assign copy_data  = port_data[audit_cw];

endmodule
