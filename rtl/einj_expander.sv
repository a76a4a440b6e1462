// ============================================================================
// einj_expander.sv : burst events to per-word error spans
// ============================================================================

module einj_expander
  import einj_pkg::*;
(
  input  logic                   lane_clk,
  input  logic                   lane_rst,

  input  logic                   lane_start,
  input  logic                   lane_stop,
  input  logic [3:0]             mark_pos,

  input  logic [EVENT_BITS-1:0]  evt_head,
  input  logic                   evt_avail,
  output logic                   evt_pop,
  input  logic                   evt_flush,

  output logic                   burst_valid,
  output logic [5:0]             burst_first,
  output logic [6:0]             burst_last,
  output logic                   burst_parity,
  output logic [SIGN_BITS-1:0]   burst_rule,

  output logic                   burst_start,
  output logic [LEN_BITS-1:0]    burst_length_m1,
  output logic                   burst_delayed,
  output logic                   event_starved
);

  // UI positions are held relative to UI 0 of the word at S0.
  localparam int UI_BITS = GAP_BITS + 2;

  typedef logic signed [UI_BITS-1:0] ui_t;

  localparam ui_t WORD_UI    = ui_t'(UI_PER_WORD);
  localparam ui_t SPACING_UI = ui_t'(MIN_START_SPACING_UI);
  localparam ui_t UI_FLOOR   = -(ui_t'(1) <<< GAP_BITS);
  localparam ui_t RECENT_UI  = WORD_UI - SPACING_UI;

  // --------------------------------------------------------------------------
  // Event head register
  // --------------------------------------------------------------------------

  // Every arithmetic input of a take comes from a flop, so an event becomes
  // usable one lane cycle after it reaches the FIFO head. The register is
  // part of the FIFO head and empties with it, so an event of a chain that a
  // core reset ended is never taken at the next enable.
  logic                   head_valid;
  logic [SIGN_BITS-1:0]   head_rule;
  logic [LEN_BITS-1:0]    head_length_m1;
  logic [GAP_BITS-1:0]    head_gap;

  logic                   take;
  logic                   discard;

  assign evt_pop = evt_avail & (~head_valid | take | discard);

  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      head_valid     <= 1'b0;
      head_rule      <= '0;
      head_length_m1 <= '0;
      head_gap       <= '0;
    end else if (evt_pop) begin
      head_valid     <= 1'b1;
      head_rule      <= evt_head[EVENT_BITS-1 -: SIGN_BITS];
      head_length_m1 <= evt_head[GAP_BITS +: LEN_BITS];
      head_gap       <= evt_head[GAP_BITS-1:0];
    end else if (take | discard | evt_flush) begin
      head_valid     <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Expander state
  // --------------------------------------------------------------------------

  logic                   running;
  logic                   pending;
  logic                   waiting;
  logic                   grace;
  logic                   first_event;
  ui_t                    start_ui;
  logic [LEN_BITS-1:0]    length_m1;
  logic [SIGN_BITS-1:0]   rule;
  logic                   delayed;

  logic                   tail_valid;
  logic [5:0]             tail_last;
  logic                   tail_parity;
  logic [SIGN_BITS-1:0]   tail_rule;

  logic                   active;
  logic                   start_now;
  logic                   take_late;

  assign active    = running & ~lane_stop;
  assign start_now = active & pending & ~start_ui[UI_BITS-1] & (start_ui < WORD_UI);
  assign take_late = active & waiting & head_valid;
  assign take      = (head_valid & (lane_start | start_now)) | take_late;
  assign discard   = lane_stop & waiting & grace & head_valid;

  // --------------------------------------------------------------------------
  // Start of the next burst
  // --------------------------------------------------------------------------

  // Event 1 counts from the marked symbol with no spacing rule. Later events
  // count from the start of the last burst, which start_ui still tracks.
  ui_t                    marker_ui;
  ui_t                    marker_sum;
  ui_t                    length_offset;
  ui_t                    gap_sum;
  ui_t                    spacing_ui;
  ui_t                    decrement_ui;
  logic                   recent;
  logic                   delayed_next;
  ui_t                    next_start;

  assign marker_ui     = ui_t'(6'(mark_pos) * 6'(UI_PER_SYMBOL));
  assign marker_sum    = marker_ui - WORD_UI + ui_t'(head_gap);
  assign length_offset = first_event ? -WORD_UI : ui_t'(length_m1) + 1 - WORD_UI;

  assign gap_sum    = start_ui + length_offset + ui_t'(head_gap);
  assign spacing_ui = start_ui + SPACING_UI - WORD_UI;
  assign recent     = ~first_event & (start_ui >= RECENT_UI);

  assign delayed_next = (head_gap[GAP_BITS-1:7] == '0) & (8'(head_gap[6:0]) + 8'(length_m1) < 8'(MIN_START_SPACING_UI - 1));

  // Relative to the next word, the start is max(end + gap, start + 100, 0).
  always_comb begin
    if (lane_start) begin
      next_start = marker_sum;
    end else if (recent) begin
      next_start = delayed_next ? spacing_ui : gap_sum;
    end else if (~gap_sum[UI_BITS-1]) begin
      next_start = gap_sum;
    end else begin
      next_start = '0;
    end
  end

  always_comb begin
    if (lane_start) begin
      decrement_ui = marker_ui - WORD_UI;
    end else if (start_ui < UI_FLOOR) begin
      decrement_ui = start_ui;
    end else begin
      decrement_ui = start_ui - WORD_UI;
    end
  end

  // --------------------------------------------------------------------------
  // Burst of event 1 inside the marker word
  // --------------------------------------------------------------------------

  logic [6:0]             near_first;
  logic [6:0]             near_last;
  logic                   near;

  assign near_first = 7'(mark_pos) * 7'(UI_PER_SYMBOL) + 7'(head_gap[5:0]);
  assign near_last  = near_first + 7'(head_length_m1);
  assign near       = lane_start & head_valid & (head_gap[GAP_BITS-1:6] == '0) & (near_first < 7'(UI_PER_WORD));

  // --------------------------------------------------------------------------
  // Error span of the word at S0
  // --------------------------------------------------------------------------

  logic                   span_valid;
  logic [5:0]             span_first;
  logic [6:0]             span_last;
  logic                   span_parity;
  logic [SIGN_BITS-1:0]   span_rule;
  logic [5:0]             start_offset;
  logic [6:0]             start_last;

  // The offset is taken through an unsigned net, because the slang front end
  // sign-extends a part-select of a signed vector inside a size cast.
  assign start_offset = start_ui[5:0];
  assign start_last   = 7'(start_offset) + 7'(length_m1);

  always_comb begin
    span_valid  = 1'b0;
    span_first  = '0;
    span_last   = '0;
    span_parity = 1'b0;
    span_rule   = '0;
    if (start_now) begin
      span_valid  = 1'b1;
      span_first  = start_offset;
      span_last   = start_last;
      span_parity = start_ui[0];
      span_rule   = rule;
    end else if (near) begin
      span_valid  = 1'b1;
      span_first  = near_first[5:0];
      span_last   = near_last;
      span_parity = near_first[0];
      span_rule   = head_rule;
    end else if (active & tail_valid) begin
      span_valid  = 1'b1;
      span_last   = 7'(tail_last);
      span_parity = tail_parity;
      span_rule   = tail_rule;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      burst_valid  <= 1'b0;
      burst_first  <= '0;
      burst_last   <= '0;
      burst_parity <= 1'b0;
      burst_rule   <= '0;
    end else begin
      burst_valid  <= span_valid;
      burst_first  <= span_first;
      burst_last   <= span_last;
      burst_parity <= span_parity;
      burst_rule   <= span_rule;
    end
  end

  // Tail of a burst that runs into the next word
  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      tail_valid  <= 1'b0;
      tail_last   <= '0;
      tail_parity <= 1'b0;
      tail_rule   <= '0;
    end else begin
      tail_valid  <= (start_now | near) & (span_last >= 7'(UI_PER_WORD));
      tail_last   <= 6'(span_last - 7'(UI_PER_WORD));
      tail_parity <= span_parity;
      tail_rule   <= span_rule;
    end
  end

  // --------------------------------------------------------------------------
  // State update
  // --------------------------------------------------------------------------

  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      running     <= 1'b0;
      pending     <= 1'b0;
      waiting     <= 1'b0;
      grace       <= 1'b0;
      first_event <= 1'b0;
      start_ui    <= '0;
      length_m1   <= '0;
      rule        <= '0;
      delayed     <= 1'b0;
    end else begin
      grace <= near;

      if (lane_stop) begin
        running <= 1'b0;
        pending <= 1'b0;
        waiting <= 1'b0;
      end else if (lane_start) begin
        running <= 1'b1;
      end

      if (take) begin
        start_ui    <= next_start;
        length_m1   <= head_length_m1;
        rule        <= head_rule;
        delayed     <= delayed_next & ~lane_start & ~first_event;
        first_event <= 1'b0;
      end else begin
        start_ui    <= decrement_ui;
      end

      if (~lane_stop) begin
        if (take) begin
          pending <= ~near;
          waiting <= near;
        end else if (lane_start | start_now) begin
          pending     <= 1'b0;
          waiting     <= 1'b1;
          first_event <= lane_start;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counting events
  // --------------------------------------------------------------------------

  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      burst_start     <= 1'b0;
      burst_length_m1 <= '0;
      burst_delayed   <= 1'b0;
      event_starved   <= 1'b0;
    end else begin
      burst_start     <= start_now | near;
      burst_length_m1 <= start_now ? length_m1 : head_length_m1;
      burst_delayed   <= start_now & delayed;
      event_starved   <= take_late & ~grace;
    end
  end

endmodule
