// ============================================================================
// einj_log_port.sv : port arbiter and SRAM of one codeword log
// ============================================================================

module einj_log_port (
  input  logic              clk,
  input  logic [1:0]        request,
  input  logic [1:0]        request_flush,
  input  logic [1:0][1:0]   request_row,
  input  logic [1:0]        request_blank,
  input  logic [1:0][119:0] request_records,
  input  logic [1:0][24:0]  request_header,
  input  logic [1:0][7:0]   slot_address,
  input  logic              prefer,
  input  logic              hold,
  input  logic [1:0]        store,
  input  logic              read_request,
  input  logic [7:0]        read_address,
  output logic [1:0]        grant,
  output logic              read_grant,
  output logic [127:0]      write_data,
  output logic [127:0]      read_data
);

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  // A flush goes first, then the row of the older pair. Reads take free
  // cycles only.
  logic [1:0] allowed;
  logic       write;
  logic       write_half;
  logic       stored;

  assign allowed = request_flush | (request & {2{~hold}});

  always_comb begin
    grant = '0;
    if (request_flush[0]) begin
      grant[0] = 1'b1;
    end else if (request_flush[1]) begin
      grant[1] = 1'b1;
    end else if (allowed[prefer]) begin
      grant[prefer] = 1'b1;
    end else if (allowed[~prefer]) begin
      grant[~prefer] = 1'b1;
    end
  end

  // ==========================================================================
  // Row
  // ==========================================================================

  // Rows 0 and 1 hold six records. Row 2 holds five and the header.
  logic [119:0] records;
  logic [1:0]   row;

  assign write      = grant != '0;
  assign write_half = grant[1];
  assign row        = request_row[write_half];
  assign records    = request_blank[write_half] ? '0 : request_records[write_half];
  assign write_data = (row == 2'd2) ? {3'd0, request_header[write_half], records[99:0]} : {8'd0, records};
  assign stored     = write & store[write_half];
  assign read_grant = read_request & ~stored;

  // ==========================================================================
  // Memory
  // ==========================================================================

  // A granted row that is not stored still reaches write_data, where the
  // audit copy takes it.

  logic       ce;
  logic [7:0] address;

  assign ce      = stored | read_grant;
  assign address = stored ? slot_address[write_half] + {6'd0, row} : read_address;

  einj_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (ce),
    .we    (stored),
    .addr  (address),
    .wdata (write_data),
    .rdata (read_data)
  );

endmodule
