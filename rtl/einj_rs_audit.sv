// ============================================================================
// einj_rs_audit.sv : codeword copy, RS audit decoder and its counters
// ============================================================================

module einj_rs_audit
  import einj_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Copy of the sampled entry
  input  logic         copy_clear,
  input  logic         copy_valid,
  input  logic [1:0]   copy_row,
  input  logic [127:0] copy_data,

  // Audit request
  input  logic         audit_start,
  input  logic         audit_cw,
  input  logic [7:0]   audit_seq,
  output logic         audit_busy,

  // Counters
  input  logic         clear_counters,
  output logic [31:0]  audits,
  output logic [31:0]  agreements,
  output logic [31:0]  mismatches,
  output logic [31:0]  miscorrections,
  output logic [31:0]  audit_last
);

  localparam int SLOTS_PER_ROW = 6;
  localparam int KEPT_LSB      = 118;

  localparam logic [1:0] OUTCOME_AGREE      = 2'd0;
  localparam logic [1:0] OUTCOME_MISMATCH   = 2'd1;
  localparam logic [1:0] OUTCOME_MISCORRECT = 2'd2;

  // ==========================================================================
  // Copy
  // ==========================================================================

  // The copy is frozen while an audit runs, so the log may wrap under it.
  // A row written with copy_clear is kept.
  logic                       copy_write;
  logic                       copy_clear_idle;
  logic [LOG_RECORD_BITS-1:0] records [LOG_RECORDS_PER_CW];
  logic [4:0]                 kept;

  assign copy_write      = copy_valid && !audit_busy;
  assign copy_clear_idle = copy_clear && !audit_busy;

  always_ff @(posedge clk) begin
    for (int j = 0; j < LOG_RECORDS_PER_CW; j++) begin
      if (rst) begin
        records[j] <= '0;
      end else if (copy_write && copy_row == 2'(j / SLOTS_PER_ROW)) begin
        records[j] <= copy_data[LOG_RECORD_BITS * (j % SLOTS_PER_ROW) +: LOG_RECORD_BITS];
      end else if (copy_clear_idle) begin
        records[j] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      kept <= '0;
    end else if (copy_write && copy_row == 2'd2) begin
      kept <= copy_data[KEPT_LSB +: 5];
    end else if (copy_clear_idle) begin
      kept <= '0;
    end
  end

  // Record {lane, k, value} is at position 4k + lane
  logic [4:0]                 record_index;
  logic [LOG_RECORD_BITS-1:0] record;
  logic [9:0]                 record_position;
  logic [SYMBOL_BITS-1:0]     record_value;

  assign record          = (record_index < 5'(LOG_RECORDS_PER_CW)) ? records[record_index] : '0;
  assign record_position = {record[17:10], record[19:18]};
  assign record_value    = record[SYMBOL_BITS-1:0];

  // ==========================================================================
  // Decoder
  // ==========================================================================

  logic       start;
  logic       decoder_start;
  logic       done;
  logic       success;
  logic [4:0] located;
  logic       located_match;

  assign start = audit_start && !audit_busy;

  // Start one cycle late so that a row written with audit_start is audited
  always_ff @(posedge clk) begin
    if (rst) begin
      decoder_start <= 1'b0;
    end else begin
      decoder_start <= start;
    end
  end

  einj_rs_decoder u_decoder (
    .clk             (clk),
    .rst             (rst),
    .start           (decoder_start),
    .record_count    (kept),
    .record_index    (record_index),
    .record_position (record_position),
    .record_value    (record_value),
    .done            (done),
    .success         (success),
    .located         (located),
    .located_match   (located_match)
  );

  // ==========================================================================
  // Outcome
  // ==========================================================================

  logic       uncorrectable;
  logic [1:0] outcome;

  assign uncorrectable = (kept > 5'(RS_T));

  always_comb begin
    if (success && !uncorrectable) begin
      outcome = (located_match && located == kept) ? OUTCOME_AGREE : OUTCOME_MISMATCH;
    end else if (success) begin
      outcome = OUTCOME_MISCORRECT;
    end else if (uncorrectable) begin
      outcome = OUTCOME_AGREE;
    end else begin
      outcome = OUTCOME_MISMATCH;
    end
  end

  // ==========================================================================
  // Busy and last result
  // ==========================================================================

  logic       running_cw;
  logic [7:0] running_seq;
  logic       last_cw;
  logic [7:0] last_seq;
  logic [1:0] last_outcome;
  logic [4:0] last_located;

  always_ff @(posedge clk) begin
    if (rst) begin
      audit_busy <= 1'b0;
    end else if (start) begin
      audit_busy <= 1'b1;
    end else if (done) begin
      audit_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      running_cw  <= audit_cw;
      running_seq <= audit_seq;
    end
  end

  // Every field of the last result changes when its audit ends, so a read
  // during the next audit never pairs one audit's label with another's result.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_cw      <= 1'b0;
      last_seq     <= '0;
      last_outcome <= '0;
      last_located <= '0;
    end else if (done) begin
      last_cw      <= running_cw;
      last_seq     <= running_seq;
      last_outcome <= outcome;
      last_located <= located;
    end
  end

  assign audit_last = {last_outcome, 9'd0, last_located, 7'd0, last_cw, last_seq};

  // ==========================================================================
  // Saturating counters
  // ==========================================================================

  // A clear in the cycle an audit ends still counts that audit
  function automatic logic [31:0] count_next(input logic [31:0] count, input logic clear, input logic increment);
    if (clear) begin
      return {31'd0, increment};
    end
    if (increment && count != '1) begin
      return count + 32'd1;
    end
    return count;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      audits         <= '0;
      agreements     <= '0;
      mismatches     <= '0;
      miscorrections <= '0;
    end else begin
      audits         <= count_next(audits, clear_counters, done);
      agreements     <= count_next(agreements, clear_counters, done && outcome == OUTCOME_AGREE);
      mismatches     <= count_next(mismatches, clear_counters, done && outcome == OUTCOME_MISMATCH);
      miscorrections <= count_next(miscorrections, clear_counters, done && outcome == OUTCOME_MISCORRECT);
    end
  end

endmodule
