// ============================================================================
// einj_log_lane.sv : record filter and word buffer of one lane
// ============================================================================

module einj_log_lane
  import einj_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,
  input  logic                            word_valid,
  input  logic [REC_DATA_BITS-1:0]        word_data,
  input  logic                            running,
  input  logic [SEQ_BITS-1:0]             window_base,
  input  logic                            retire_valid,
  input  logic [3:0]                      full,
  input  logic                            picked,
  input  logic [RECORDS_PER_WORD-1:0]     chosen,
  input  logic                            load,
  output logic                            busy,
  output logic [RECORDS_PER_WORD-1:0]     offer_pending,
  output logic [RECORDS_PER_WORD-1:0][17:0] offer_data,
  output logic [RECORDS_PER_WORD-1:0]     offer_cw,
  output logic [RECORDS_PER_WORD-1:0]     offer_half,
  output logic [1:0]                      pending_half,
  output logic [3:0][$clog2(RECORDS_PER_WORD+1)-1:0] kept_count,
  output logic [3:0]                      lose
);

  localparam int W         = RECORDS_PER_WORD;
  localparam int OPEN_LSB  = W * RECORD_BITS;
  localparam int CLOSE_BIT = OPEN_LSB + SEQ_BITS;
  localparam int CSEQ_LSB  = CLOSE_BIT + 1;

  // ==========================================================================
  // Filter
  // ==========================================================================

  // A record is kept when its pair is in the window, its codeword has not
  // yet taken 17 records, and its pair is not the oldest one while that one
  // is retiring.
  logic [SEQ_BITS-1:0]    close_seq;
  logic [SEQ_BITS-1:0]    open_seq;
  logic [SEQ_BITS-1:0]    next_base;
  logic                   close_base;
  logic                   close_next;
  logic                   open_base;
  logic                   open_next;
  logic [W-1:0]           valid;
  logic [W-1:0]           cw;
  logic [W-1:0]           half;
  logic [W-1:0]           in_window;
  logic [W-1:0]           kept;
  logic [W-1:0]           lost;
  logic [W-1:0][17:0]     data;

  assign close_seq  = word_data[CSEQ_LSB +: SEQ_BITS];
  assign open_seq   = word_data[OPEN_LSB +: SEQ_BITS];
  assign next_base  = window_base + 8'd1;
  assign close_base = close_seq == window_base;
  assign close_next = close_seq == next_base;
  assign open_base  = open_seq == window_base;
  assign open_next  = open_seq == next_base;

  always_comb begin
    for (int i = 0; i < W; i++) begin
      logic closed;
      logic base;
      closed       = word_data[CLOSE_BIT] & ~word_data[i*RECORD_BITS + 19];
      base         = closed ? close_base : open_base;
      valid[i]     = word_valid & word_data[i*RECORD_BITS + 20];
      cw[i]        = word_data[i*RECORD_BITS + 18];
      half[i]      = closed ? close_seq[0] : open_seq[0];
      data[i]      = word_data[i*RECORD_BITS +: 18];
      in_window[i] = running & (base | (closed ? close_next : open_next));
      kept[i]      = valid[i] & in_window[i] & ~(base & retire_valid) & ~full[{half[i], cw[i]}];
      lost[i]      = valid[i] & in_window[i] & ~kept[i];
    end
  end

  // ==========================================================================
  // Buffer
  // ==========================================================================

  // Words are held in a circular buffer, because words arrive faster than
  // the compactor can take them. The oldest word is offered whole and leaves
  // as soon as its last record is taken, so a word holds records exactly
  // while it is in the buffer. Sixteen words hold a lane's share of one and
  // a half pairs of single-record words, where the backlog peaks.
  localparam int DEPTH = 16;
  localparam int INDEX = $clog2(DEPTH);

  logic [DEPTH-1:0][W-1:0]       entry_pending;
  logic [DEPTH-1:0][W-1:0][17:0] entry_data;
  logic [DEPTH-1:0][W-1:0]       entry_cw;
  logic [DEPTH-1:0][W-1:0]       entry_half;
  logic [INDEX-1:0]              read_index;
  logic [INDEX-1:0]              write_index;
  logic                          arriving;
  logic                          push;
  logic                          pop;
  logic                          overflow;
  logic [W-1:0]                  stored;
  logic [W-1:0]                  take_mask;
  logic                          emptied;

  function automatic logic [INDEX-1:0] next_index(input logic [INDEX-1:0] index);
    next_index = (index == INDEX'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // The records chosen from the offered word leave it when the presentation
  // register loads. The load arrives late, so it only gates the result.
  assign take_mask = (picked & load) ? chosen : '0;
  assign emptied   = (entry_pending[read_index] & ~chosen) == '0;
  assign arriving  = kept != '0;
  assign push      = arriving & (entry_pending[write_index] == '0);
  assign pop       = (entry_pending[read_index] != '0) & picked & load & emptied;
  assign overflow  = arriving & ~push;
  assign stored    = push ? kept : '0;

  always_ff @(posedge clk) begin
    if (rst || !running) begin
      read_index  <= '0;
      write_index <= '0;
    end else begin
      if (pop) begin
        read_index <= next_index(read_index);
      end
      if (push) begin
        write_index <= next_index(write_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (rst || !running) begin
        entry_pending[e] <= '0;
      end else if (push && write_index == INDEX'(e)) begin
        entry_pending[e] <= kept;
      end else if (read_index == INDEX'(e)) begin
        entry_pending[e] <= entry_pending[e] & ~take_mask;
      end
    end
  end

  // Data are written only with their pending bits, through a clock gate
  // per entry.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic               gated_clk;
    logic [W-1:0][17:0] stored_data;
    logic [W-1:0]       stored_cw;
    logic [W-1:0]       stored_half;

    einj_icg u_icg (
      .clk         (clk),
      .enable      (push && write_index == INDEX'(e)),
      .test_enable (scan_en),
      .gclk        (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_data <= data;
      stored_cw   <= cw;
      stored_half <= half;
    end

    assign entry_data[e] = stored_data;
    assign entry_cw[e]   = stored_cw;
    assign entry_half[e] = stored_half;
  end

  // ==========================================================================
  // Offer
  // ==========================================================================

  assign busy          = entry_pending != '0;
  assign offer_pending = entry_pending[read_index];
  assign offer_data    = entry_data[read_index];
  assign offer_cw      = entry_cw[read_index];
  assign offer_half    = entry_half[read_index];

  always_comb begin
    pending_half = '0;
    for (int e = 0; e < DEPTH; e++) begin
      logic [W-1:0] pending;
      logic [W-1:0] odd;
      pending = entry_pending[e];
      odd     = entry_half[e];
      pending_half[0] = pending_half[0] | ((pending & ~odd) != '0);
      pending_half[1] = pending_half[1] | ((pending & odd) != '0);
    end
  end

  // Only stored records count toward the limit, because a word lost to a
  // full buffer must not use up the places of records still to come.
  always_comb begin
    kept_count = '0;
    for (int i = 0; i < W; i++) begin
      for (int k = 0; k < 4; k++) begin
        if (stored[i] && {half[i], cw[i]} == 2'(k)) begin
          kept_count[k] = kept_count[k] + 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Lost records
  // ==========================================================================

  always_comb begin
    lose = '0;
    for (int i = 0; i < W; i++) begin
      if (lost[i] || (overflow && kept[i])) begin
        lose[{half[i], cw[i]}] = 1'b1;
      end
    end
  end

endmodule
