// ============================================================================
// einj_acct_table.sv : reorder table of open pairs and retirement
// ============================================================================

module einj_acct_table
  import einj_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic [LANES-1:0]                     lane_set,

  // Held closes
  input  logic [LANES-1:0]                     held_valid,
  input  logic [LANES-1:0][SEQ_BITS-1:0]       held_seq,
  input  logic [LANES-1:0][COUNT_BITS-1:0]     held_count_a,
  input  logic [LANES-1:0][COUNT_BITS-1:0]     held_count_b,
  input  logic [LANES-1:0]                     held_truncated_a,
  input  logic [LANES-1:0]                     held_truncated_b,
  input  logic [LANES-1:0]                     held_complete,
  input  logic [LANES-1:0][3:0]                held_offset,
  input  logic [LANES-1:0]                     held_in_table,
  input  logic [LANES-1:0]                     held_ahead,
  output logic [LANES-1:0]                     take,
  output logic [LANES-1:0]                     set_applied,

  // Window and retirement
  output logic                                 window_valid,
  output logic [SEQ_BITS-1:0]                  window_base,
  output logic                                 retire_valid,
  input  logic                                 retire_ready,
  input  logic                                 retire_hold,
  output logic                                 retire_fire,
  output logic                                 retire_complete,
  output logic [1:0][9:0]                      retire_errors,
  output logic [1:0]                           retire_truncated
);

  localparam int ENTRIES = PAIR_TABLE_ENTRIES;

  // ==========================================================================
  // Lane set
  // ==========================================================================

  logic table_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_applied <= '0;
    end else begin
      set_applied <= lane_set;
    end
  end

  assign table_reset = set_applied == '0;

  // ==========================================================================
  // Write port arbiter
  // ==========================================================================

  // One held close is written per cycle. Before the table starts, a close
  // of a lane in the set starts it at its own pair number.
  logic [LANES-1:0]      request;
  logic [LANES-1:0]      rotated;
  logic [1:0]            pointer;
  logic [1:0]            pick;
  logic                  pick_valid;
  logic                  start;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (window_valid) begin
        request[l] = held_valid[l] & held_in_table[l];
      end else begin
        request[l] = held_valid[l] & set_applied[l] & ~table_reset;
      end
    end
  end

  always_comb begin
    rotated    = '0;
    pick       = '0;
    pick_valid = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      rotated[i] = request[2'(i) + pointer];
    end
    for (int i = LANES - 1; i >= 0; i--) begin
      if (rotated[i]) begin
        pick       = 2'(i + pointer);
        pick_valid = 1'b1;
      end
    end
  end

  assign start = pick_valid & ~window_valid;

  always_comb begin
    take = '0;
    take[pick] = pick_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
    end else if (pick_valid) begin
      pointer <= pick + 2'd1;
    end
  end

  // ==========================================================================
  // Write stage
  // ==========================================================================

  logic                  write_valid;
  logic [1:0]            write_lane;
  logic [SEQ_BITS-1:0]   write_seq;
  logic [COUNT_BITS-1:0] write_count_a;
  logic [COUNT_BITS-1:0] write_count_b;
  logic                  write_truncated_a;
  logic                  write_truncated_b;
  logic                  write_complete;
  logic [3:0]            write_offset;
  logic                  fired;
  logic [3:0]            write_index;
  logic [LANES-1:0]      write_lanes;

  always_ff @(posedge clk) begin
    if (rst || table_reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      write_lane        <= pick;
      write_offset      <= start ? 4'd0 : held_offset[pick];
      write_seq         <= held_seq[pick];
      write_count_a     <= held_count_a[pick];
      write_count_b     <= held_count_b[pick];
      write_truncated_a <= held_truncated_a[pick];
      write_truncated_b <= held_truncated_b[pick];
      write_complete    <= held_complete[pick];
    end
  end

  // The offset was taken against the base of the previous cycle, and a pair
  // that retired in that cycle was never the close's own pair. No pair
  // retires while a close is written.
  assign write_index = write_offset - {3'd0, fired};
  assign write_lanes = LANES'(1) << write_lane;

  // ==========================================================================
  // Base
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst || table_reset) begin
      window_valid <= 1'b0;
    end else if (start) begin
      window_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fired <= 1'b0;
    end else begin
      fired <= retire_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_base <= '0;
    end else if (start) begin
      window_base <= held_seq[pick];
    end else if (retire_fire) begin
      window_base <= window_base + 8'd1;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [ENTRIES-1:0][9:0]        sum_a;
  logic [ENTRIES-1:0][9:0]        sum_b;
  logic [ENTRIES-1:0]             truncated_a;
  logic [ENTRIES-1:0]             truncated_b;
  logic [ENTRIES-1:0][LANES-1:0]  complete_lanes;
  logic [ENTRIES-1:0][LANES-1:0]  stored_lanes;
  logic [ENTRIES-1:0]             twice;
  logic [ENTRIES-1:0][9:0]        next_sum_a;
  logic [ENTRIES-1:0][9:0]        next_sum_b;
  logic [ENTRIES-1:0]             next_truncated_a;
  logic [ENTRIES-1:0]             next_truncated_b;
  logic [ENTRIES-1:0][LANES-1:0]  next_complete_lanes;
  logic [ENTRIES-1:0][LANES-1:0]  next_stored_lanes;
  logic [ENTRIES-1:0]             next_twice;
  logic [ENTRIES-1:0]             hit;

  // Sums saturate, which only matters after marker errors.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      hit[i] = write_valid & (write_index == 4'(i));
      if (retire_fire && i == ENTRIES - 1) begin
        next_sum_a[i]          = '0;
        next_sum_b[i]          = '0;
        next_truncated_a[i]    = 1'b0;
        next_truncated_b[i]    = 1'b0;
        next_complete_lanes[i] = '0;
        next_stored_lanes[i]   = '0;
        next_twice[i]          = 1'b0;
      end else if (retire_fire) begin
        next_sum_a[i]          = sum_a[(i + 1) % ENTRIES];
        next_sum_b[i]          = sum_b[(i + 1) % ENTRIES];
        next_truncated_a[i]    = truncated_a[(i + 1) % ENTRIES];
        next_truncated_b[i]    = truncated_b[(i + 1) % ENTRIES];
        next_complete_lanes[i] = complete_lanes[(i + 1) % ENTRIES];
        next_stored_lanes[i]   = stored_lanes[(i + 1) % ENTRIES];
        next_twice[i]          = twice[(i + 1) % ENTRIES];
      end else begin
        next_sum_a[i]          = sum_a[i];
        next_sum_b[i]          = sum_b[i];
        next_truncated_a[i]    = truncated_a[i];
        next_truncated_b[i]    = truncated_b[i];
        next_complete_lanes[i] = complete_lanes[i];
        next_stored_lanes[i]   = stored_lanes[i];
        next_twice[i]          = twice[i];
      end
    end
  end

  logic [10:0] add_a [ENTRIES];
  logic [10:0] add_b [ENTRIES];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      add_a[i] = {1'b0, next_sum_a[i]} + {3'd0, hit[i] ? write_count_a : 8'd0};
      add_b[i] = {1'b0, next_sum_b[i]} + {3'd0, hit[i] ? write_count_b : 8'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || table_reset) begin
      sum_a          <= '0;
      sum_b          <= '0;
      truncated_a    <= '0;
      truncated_b    <= '0;
      complete_lanes <= '0;
      stored_lanes   <= '0;
      twice          <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        sum_a[i]       <= add_a[i][10] ? 10'h3FF : add_a[i][9:0];
        sum_b[i]       <= add_b[i][10] ? 10'h3FF : add_b[i][9:0];
        truncated_a[i] <= next_truncated_a[i] | (hit[i] & write_truncated_a);
        truncated_b[i] <= next_truncated_b[i] | (hit[i] & write_truncated_b);
        complete_lanes[i] <= next_complete_lanes[i] | ((hit[i] & write_complete) ? write_lanes : '0);
        stored_lanes[i]   <= next_stored_lanes[i] | (hit[i] ? write_lanes : '0);
        twice[i]          <= next_twice[i] | (hit[i] & (|(next_stored_lanes[i] & write_lanes)));
      end
    end
  end

  // ==========================================================================
  // Delivered closes
  // ==========================================================================

  logic [LANES-1:0]                 delivered;
  logic [LANES-1:0][SEQ_BITS-1:0]   last_close;
  logic [LANES-1:0]                 lane_ready;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst || !set_applied[l]) begin
        delivered[l] <= 1'b0;
      end else if (write_valid && write_lane == 2'(l)) begin
        delivered[l] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (write_valid && write_lane == 2'(l)) begin
        last_close[l] <= write_seq;
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [SEQ_BITS-1:0] lead;
      lead          = last_close[l] - window_base;
      lane_ready[l] = ~set_applied[l] | (delivered[l] & (lead < 8'd128));
    end
  end

  // ==========================================================================
  // Retirement
  // ==========================================================================

  // A pair never retires while a close for it is held or a close is being
  // written, so no close is lost to its own retirement.
  logic [LANES-1:0] held_base;
  logic normal;
  logic forced;
  logic block;
  logic request_forced;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      held_base[l] = held_valid[l] & (held_seq[l] == window_base);
    end
  end

  assign normal = window_valid & ~table_reset & (&lane_ready);
  assign forced = window_valid & ~table_reset & |(set_applied & held_valid & held_ahead);
  assign block  = write_valid | (|held_base);
  assign retire_fire = retire_valid & retire_ready & ~retire_hold & ~block;

  // A retirement is decided under the set applied in its own cycle: a
  // request is dropped when the set is about to change and decided again.
  always_ff @(posedge clk) begin
    if (rst || table_reset) begin
      retire_valid   <= 1'b0;
      request_forced <= 1'b0;
    end else if (lane_set != set_applied) begin
      retire_valid   <= 1'b0;
    end else if (retire_fire) begin
      retire_valid   <= 1'b0;
    end else if (!retire_valid && (normal || forced)) begin
      retire_valid   <= 1'b1;
      request_forced <= ~normal;
    end
  end

  // A pair is classified only when every taking-part lane stored a complete
  // close for it and no lane stored two.
  assign retire_complete     = ~request_forced & ~twice[0] & ((complete_lanes[0] & set_applied) == set_applied);
  assign retire_errors[0]    = sum_a[0];
  assign retire_errors[1]    = sum_b[0];
  assign retire_truncated[0] = truncated_a[0];
  assign retire_truncated[1] = truncated_b[0];

endmodule
