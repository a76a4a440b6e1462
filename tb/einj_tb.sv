// ============================================================================
// einj_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module einj_tb;

  import einj_pkg::*;
  import einj_tb_pkg::*;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic [99:0] enc_data     [LANES];
  logic        enc_mark     [LANES];
  logic [3:0]  enc_mark_pos [LANES];
  logic [7:0]  enc_mark_seq [LANES];
  logic [99:0] ser_data     [LANES];
  logic        lane_clk     [LANES];
  logic        lane_rst_n   [LANES];

  logic [11:0] apb_addr;
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;

  logic        core_clk;
  logic        core_rst_n;
  logic        pclk;
  logic        presetn;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  einj_top dut (
    .enc0_data      (enc_data[0]),
    .enc0_mark      (enc_mark[0]),
    .enc0_mark_pos  (enc_mark_pos[0]),
    .enc0_mark_seq  (enc_mark_seq[0]),
    .enc1_data      (enc_data[1]),
    .enc1_mark      (enc_mark[1]),
    .enc1_mark_pos  (enc_mark_pos[1]),
    .enc1_mark_seq  (enc_mark_seq[1]),
    .enc2_data      (enc_data[2]),
    .enc2_mark      (enc_mark[2]),
    .enc2_mark_pos  (enc_mark_pos[2]),
    .enc2_mark_seq  (enc_mark_seq[2]),
    .enc3_data      (enc_data[3]),
    .enc3_mark      (enc_mark[3]),
    .enc3_mark_pos  (enc_mark_pos[3]),
    .enc3_mark_seq  (enc_mark_seq[3]),
    .ser0_data      (ser_data[0]),
    .ser1_data      (ser_data[1]),
    .ser2_data      (ser_data[2]),
    .ser3_data      (ser_data[3]),
    .lane_clk0      (lane_clk[0]),
    .lane_clk1      (lane_clk[1]),
    .lane_clk2      (lane_clk[2]),
    .lane_clk3      (lane_clk[3]),
    .lane_rst_n0    (lane_rst_n[0]),
    .lane_rst_n1    (lane_rst_n[1]),
    .lane_rst_n2    (lane_rst_n[2]),
    .lane_rst_n3    (lane_rst_n[3]),
    .apb_addr       (apb_addr),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string   test_name;
  string   case_name;
  int      seed;
  real     period_ns;
  real     lane_period_ns [LANES];
  real     core_period_ns;
  real     pclk_period_ns;
  int      bench_errors;
  bit      verbose;
  realtime run_started;

  // Lane periods around the first clock's period. Quarter-picosecond offsets
  // keep the lanes within about one pair of each other over the longest run.
  localparam real LANE_PERIOD_OFFSET_PS [LANES] = '{0.0, 0.25, -0.25, 0.5};

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    random_seed(longint'(seed) * 1000003 + 17);
    for (int lane = 0; lane < LANES; lane++)
      lane_period_ns[lane] = period_ns + LANE_PERIOD_OFFSET_PS[lane] / 1000.0;
    core_period_ns = 1.0;
    pclk_period_ns = 5.0;
    bench_errors = 0;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Each clock keeps its edge times in real nanoseconds, so a period that is
  // not a whole number of picoseconds does not drift.
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_clocks
    initial begin
      realtime edge_time;
      lane_clk[lane] = 1'b0;
      #0;
      edge_time = 0.1 + real'(random_below(900)) / 1000.0;
      forever begin
        #(edge_time - $realtime);
        lane_clk[lane] = ~lane_clk[lane];
        edge_time += lane_period_ns[lane] / 2.0;
      end
    end
  end

  initial begin
    realtime edge_time;
    core_clk = 1'b0;
    #0;
    edge_time = 0.05 + real'(random_below(950)) / 1000.0;
    forever begin
      #(edge_time - $realtime);
      core_clk = ~core_clk;
      edge_time += core_period_ns / 2.0;
    end
  end

  initial begin
    realtime edge_time;
    pclk = 1'b0;
    #0;
    edge_time = 0.3 + real'(random_below(4500)) / 1000.0;
    forever begin
      #(edge_time - $realtime);
      pclk = ~pclk;
      edge_time += pclk_period_ns / 2.0;
    end
  end

  // ==========================================================================
  // Models and lane stimulus
  // ==========================================================================

  chain_model chains [LANES];
  lane_model  models [LANES];
  pair_model  pairs;

  initial begin
    gf_init();
    pairs = new();
    pairs.verbose_closes = $test$plusargs("verbose");
    for (int lane = 0; lane < LANES; lane++) begin
      chains[lane] = new();
      models[lane] = new(lane, chains[lane], pairs);
      models[lane].verbose = $test$plusargs("verbose");
      models[lane].lane_reset_assert();
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_drive
    initial begin
      enc_data[lane] = '0;
      enc_mark[lane] = 1'b0;
      enc_mark_pos[lane] = '0;
      enc_mark_seq[lane] = '0;
    end

    // A clock that starts high from a random state falls at time 0. That
    // edge is skipped, because the word it drives would shift every later
    // draw of the bench's random source, clock phases included.
    always @(negedge lane_clk[lane]) begin
      lane_word_t word;
      if (models[lane] != null && $realtime > 0) begin
        models[lane].observe(ser_data[lane], $realtime);
        word = models[lane].next_word($realtime);
        enc_data[lane] = word.data;
        enc_mark[lane] = word.mark;
        enc_mark_pos[lane] = 4'(word.pos);
        enc_mark_seq[lane] = 8'(word.seq);
      end
    end
  end

  // ==========================================================================
  // Checks and reporting
  // ==========================================================================

  function automatic int total_errors();
    int total;
    total = bench_errors;
    for (int lane = 0; lane < LANES; lane++)
      if (models[lane] != null)
        total += models[lane].errors;
    return total;
  endfunction

  function automatic void fail(input string text);
    bench_errors++;
    if (bench_errors <= 40)
      $display("ERROR %0t %s", $realtime, text);
  endfunction

  function automatic void expect_equal(input string what, input longint seen, input longint wanted);
    if (seen != wanted)
      fail($sformatf("%s: read %0d, expected %0d", what, seen, wanted));
  endfunction

  function automatic void expect_range(input string what, input longint seen,
                                       input longint low, input longint high);
    if (seen < low || seen > high)
      fail($sformatf("%s: read %0d, expected %0d to %0d", what, seen, low, high));
  endfunction

  task automatic finish_bench();
    int total;
    total = total_errors();
    $display("RUN %s errors %0d at %0t, %0d APB accesses", test_name, total, $realtime, apb_accesses);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog
  initial begin
    #200us;
    fail("watchdog");
    finish_bench();
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  localparam real LANE_RESET_NS = 40.0;
  localparam real CORE_RESET_NS = 200.0;
  localparam real APB_RESET_NS  = 200.0;

  initial begin
    for (int lane = 0; lane < LANES; lane++)
      lane_rst_n[lane] = 1'b0;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    apb_addr = '0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_wdata = '0;
  end

  task automatic lane_reset_begin(input int lane);
    @(negedge lane_clk[lane]);
    lane_rst_n[lane] = 1'b0;
    models[lane].lane_reset_assert();
  endtask

  task automatic lane_reset_end(input int lane);
    @(negedge lane_clk[lane]);
    lane_rst_n[lane] = 1'b1;
    models[lane].lane_reset_release();
  endtask

  // Pulses a lane reset of the given length and releases it just after a
  // marker has been driven, so the next marker applies the settings.
  task automatic lane_reset_pulse(input int lane, input real length_ns, input bit after_marker);
    lane_reset_begin(lane);
    #(length_ns);
    if (after_marker && models[lane].markers_on)
      wait_marker_driven(lane);
    lane_reset_end(lane);
  endtask

  task automatic wait_marker_driven(input int lane);
    longint target;
    target = models[lane].next_marker_word;
    while (models[lane].driven_count <= target)
      @(negedge lane_clk[lane]);
  endtask

  // A core reset leaves the lanes running. Their settings return to off at
  // the next marker, and an expander keeps only the events it holds: the one
  // it has taken, and those it reads before the reset reaches the lane side
  // of its event FIFO through a synchronizer. Each must still be the chain's
  // next event, and at most a FIFO's worth may follow the reset.
  task automatic core_reset_begin();
    core_rst_n = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (models[lane].enable_request) begin
        models[lane].bursts_left = 8;
        models[lane].frozen_chain = 1;
        models[lane].late_ok = 1;
      end
      models[lane].request_enable(0, 16);
      models[lane].request_precode(0, 16);
    end
    ctrl_shadow = '0;
  endtask

  task automatic core_reset_end();
    core_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  int apb_accesses;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit timeout);
    int  cycles;
    bit  ready;
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? wdata : 32'h0;
    @(negedge pclk);
    apb_enable = 1'b1;
    cycles = 0;
    timeout = 0;
    do begin
      #(pclk_period_ns / 2.0 - 0.05);
      ready = apb_ready;
      rdata = apb_rdata;
      slverr = apb_slverr;
      @(negedge pclk);
      cycles++;
    end while (!ready && cycles < 400 && presetn);
    if (!ready)
      timeout = 1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_accesses++;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    bit timeout;
    apb_access(0, address, 0, data, slverr, timeout);
    if (timeout)
      fail($sformatf("APB read %03h: no ready", address));
    else if (slverr)
      fail($sformatf("APB read %03h: slverr", address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          slverr;
    bit          timeout;
    apb_access(1, address, data, unused, slverr, timeout);
    if (timeout)
      fail($sformatf("APB write %03h: no ready", address));
    else if (slverr)
      fail($sformatf("APB write %03h: slverr", address));
  endtask

  // An access that must end with apb_slverr, and read 0.
  task automatic apb_expect_error(input bit write, input logic [11:0] address, input string why);
    logic [31:0] data;
    bit          slverr;
    bit          timeout;
    apb_access(write, address, 32'h0, data, slverr, timeout);
    if (timeout)
      fail($sformatf("APB %03h %s: no ready", address, why));
    else if (!slverr)
      fail($sformatf("APB %03h %s: no slverr", address, why));
    else if (!write && data != 0)
      fail($sformatf("APB %03h %s: read %h with slverr", address, why, data));
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  logic [31:0] ctrl_shadow;

  function automatic logic [11:0] engine_address(input int engine, input logic [11:0] offset);
    return REG_ENGINES + 12'(32 * engine) + offset;
  endfunction

  function automatic logic [11:0] lane_address(input int lane, input logic [11:0] offset);
    return REG_LANES + 12'(256 * lane) + offset;
  endfunction

  // Writes CTRL and tells the lane models which markers may apply a change.
  task automatic write_ctrl(input logic [31:0] value);
    logic [31:0] old;
    old = ctrl_shadow;
    for (int lane = 0; lane < LANES; lane++) begin
      if (old[CTRL_LANE_ENABLE + lane] != value[CTRL_LANE_ENABLE + lane])
        models[lane].request_enable(value[CTRL_LANE_ENABLE + lane], 64'h3FFF_FFFF_FFFF);
      if (old[CTRL_PRECODE + lane] != value[CTRL_PRECODE + lane])
        models[lane].request_precode(value[CTRL_PRECODE + lane], 64'h3FFF_FFFF_FFFF);
    end
    write_register(REG_CTRL, value);
    ctrl_shadow = value;
    for (int lane = 0; lane < LANES; lane++) begin
      if (old[CTRL_LANE_ENABLE + lane] != value[CTRL_LANE_ENABLE + lane])
        models[lane].enable_doubt_until = models[lane].driven_count + 16;
      if (old[CTRL_PRECODE + lane] != value[CTRL_PRECODE + lane])
        models[lane].precode_doubt_until = models[lane].driven_count + 16;
    end
  endtask

  // Writes CTRL before any marker is driven, so nothing is in doubt.
  task automatic write_ctrl_settled(input logic [31:0] value);
    write_register(REG_CTRL, value);
    ctrl_shadow = value;
    for (int lane = 0; lane < LANES; lane++)
      models[lane].settle(value[CTRL_LANE_ENABLE + lane], value[CTRL_PRECODE + lane]);
  endtask

  task automatic write_table(input int engine, input int address, input logic [31:0] word);
    write_register(engine_address(engine, ENG_TABLE_ADDR), 32'(address));
    write_register(engine_address(engine, ENG_TABLE_DATA), word);
    chains[engine].table_words[address] = word;
  endtask

  task automatic load_chain(input int engine, input logic [63:0] seed_value, input int state);
    write_register(engine_address(engine, ENG_SEED_LO), seed_value[31:0]);
    write_register(engine_address(engine, ENG_SEED_HI), seed_value[63:32]);
    write_register(engine_address(engine, ENG_STATE), 32'(state));
    chains[engine].seed = seed_value;
    chains[engine].start_state = 3'(state);
    models[engine].restart_chain();
  endtask

  // Writes every table entry that the first events of the chain will read,
  // plus a margin for the engine's read-ahead.
  task automatic write_used_entries(input int engine, input int events);
    chain_model probe;
    bit         written [256];
    logic [63:0] source;
    logic [2:0]  state;
    foreach (written[i])
      written[i] = 0;
    source = chains[engine].seed;
    state = chains[engine].start_state;
    for (int i = 0; i < events; i++) begin
      logic [7:0] address;
      source = xorshift_step(source);
      address = {state, source[4:0]};
      if (!written[address]) begin
        write_table(engine, int'(address), chains[engine].table_words[address]);
        written[address] = 1;
      end
      state = chains[engine].table_words[address][31:29];
    end
  endtask

  // ==========================================================================
  // Bring-up
  // ==========================================================================

  task automatic bring_up();
    #(APB_RESET_NS + 5.0);
    presetn = 1'b1;
    core_rst_n = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rst_n[lane] = 1'b1;
      models[lane].lane_reset_release();
    end
    ctrl_shadow = '0;
    repeat (12) @(negedge pclk);
    run_started = $realtime;
    apb_accesses = 0;
  endtask

  // ==========================================================================
  // Counters and snapshots
  // ==========================================================================

  typedef struct {
    int     number;
    bit     valid;
    longint value [COUNTERS];
  } snapshot_t;

  // Reference pair for an 8-bit number: the oldest pair a taking-part lane
  // is in, so retired pairs unwrap below it.
  function automatic int pair_reference(input logic [3:0] lanes);
    int reference;
    bit any;
    any = 0;
    reference = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane] && models[lane].tracking) begin
        if (!any || models[lane].last_number < reference)
          reference = models[lane].last_number;
        any = 1;
      end
    return reference;
  endfunction

  function automatic int unwrap_number(input int seq, input int near);
    int delta;
    delta = (seq - near) & 8'hFF;
    if (delta >= 128)
      delta -= 256;
    return near + delta;
  endfunction

  task automatic take_snapshot(output snapshot_t snapshot, input bit every_counter,
                               input logic [3:0] lanes);
    logic [31:0] data;
    write_register(REG_SNAPSHOT, 32'h1);
    read_register(REG_SNAPSHOT, data);
    snapshot.valid = data[0];
    snapshot.number = unwrap_number(int'(data[15:8]), pair_reference(lanes));
    for (int i = 0; i < COUNTERS; i++) begin
      logic [31:0] high;
      snapshot.value[i] = -1;
      if (!every_counter && i > CNT_UNPREDICTED)
        continue;
      read_register(REG_COUNTERS + 12'(8 * i), data);
      high = 0;
      if (every_counter)
        read_register(REG_COUNTERS + 12'(8 * i + 4), high);
      snapshot.value[i] = {high[15:0], data};
    end
  endtask

  // Compares the counter increments between two snapshots with the pairs
  // that retired in between. A pair whose close may or may not have reached
  // the top counts either way, and some choice must give every counter.
  function automatic bit judge_snapshots(input snapshot_t earlier, input snapshot_t later,
                                         input logic [3:0] lanes, input string where);
    longint base [COUNTERS];
    longint trial [COUNTERS];
    longint seen [COUNTERS];
    int     doubtful[$];
    bit     matched;
    bit     same;
    string  first_miss;
    if (!earlier.valid || !later.valid) begin
      fail($sformatf("%s: snapshot not valid", where));
      return 0;
    end
    if (later.number < earlier.number) begin
      fail($sformatf("%s: snapshot pair went back from %0d to %0d", where, earlier.number, later.number));
      return 0;
    end
    foreach (base[i])
      base[i] = 0;
    for (int number = earlier.number + 1; number <= later.number; number++) begin
      if (pairs.certain(number, lanes))
        pairs.pair_delta(number, lanes, pairs.classified(number, lanes), base);
      else
        doubtful.push_back(number);
    end
    if (doubtful.size() > 14) begin
      $display("NOTE %s: %0d pairs in doubt, not judged", where, doubtful.size());
      return 0;
    end
    for (int i = 0; i < COUNTERS; i++)
      seen[i] = (earlier.value[i] < 0 || later.value[i] < 0) ? -1 :
                (later.value[i] - earlier.value[i]) & 64'hFFFF_FFFF;
    matched = 0;
    first_miss = "";
    for (int choice = 0; choice < (1 << doubtful.size()) && !matched; choice++) begin
      trial = base;
      foreach (doubtful[d])
        pairs.pair_delta(doubtful[d], lanes, choice[d], trial);
      same = 1;
      for (int i = 0; i < COUNTERS; i++)
        if (seen[i] >= 0 && seen[i] != trial[i]) begin
          if (choice == 0 && first_miss == "")
            first_miss = $sformatf("counter %0d grew by %0d, expected %0d", i, seen[i], trial[i]);
          same = 0;
        end
      matched = same;
    end
    if (!matched)
      fail($sformatf("%s: over pairs %0d to %0d (%0d in doubt) %s", where, earlier.number + 1,
                     later.number, doubtful.size(), first_miss));
    if (verbose)
      for (int number = earlier.number + 1; number <= later.number; number++)
        if (!pairs.classified(number, lanes))
          $display("  unpredicted %0d closed %0d%0d%0d%0d complete %0d%0d%0d%0d", number,
                   pairs.pairs[number].closed[0], pairs.pairs[number].closed[1], pairs.pairs[number].closed[2],
                   pairs.pairs[number].closed[3], pairs.pairs[number].complete[0], pairs.pairs[number].complete[1],
                   pairs.pairs[number].complete[2], pairs.pairs[number].complete[3]);
    return matched;
  endfunction

  function automatic void judge_counter_sums(input snapshot_t snapshot, input string where);
    longint binned;
    binned = 0;
    for (int i = 0; i < ERROR_BINS; i++)
      binned += snapshot.value[CNT_BIN0 + i];
    expect_equal({where, " codewords = sum of binned"}, snapshot.value[CNT_CODEWORDS], binned);
    expect_equal({where, " codewords = clean + corrected + uncorrectable"}, snapshot.value[CNT_CODEWORDS],
                 snapshot.value[CNT_BIN0] + snapshot.value[CNT_CORRECTED] + snapshot.value[CNT_UNCORR]);
  endfunction

  // ==========================================================================
  // Lane registers
  // ==========================================================================

  realtime lane_cleared [LANES];
  realtime lane_clear_began [LANES];

  // Lane counters are sampled somewhere between request and answer, and the
  // lane counts at S0, about five lane cycles before the word is seen here.
  task automatic judge_lane_counter(input int lane, input logic [11:0] offset,
                                    input lane_event_kind_t kind, input string label);
    logic [31:0] data;
    realtime     asked;
    realtime     answered;
    int          low;
    int          high;
    asked = $realtime;
    read_register(lane_address(lane, offset), data);
    answered = $realtime;
    #8ns;
    low = models[lane].count_between(kind, lane_cleared[lane] + 8.0, asked);
    high = models[lane].count_between(kind, lane_clear_began[lane] - 8.0, answered + 8.0);
    if (kind == LANE_EVENT_DELAYED)
      high += models[lane].count_between(LANE_EVENT_TIE, lane_clear_began[lane] - 8.0, answered + 8.0);
    expect_range($sformatf("lane%0d %s", lane, label), data, low, high);
  endtask

  task automatic judge_lane_registers(input int lane, input bit histogram, input bit starved);
    judge_lane_counter(lane, LANE_BURSTS, LANE_EVENT_BURST, "BURSTS");
    judge_lane_counter(lane, LANE_DELAYED, LANE_EVENT_DELAYED, "DELAYED");
    judge_lane_counter(lane, LANE_MARKER_ERR, LANE_EVENT_MARKER, "MARKER_ERR");
    judge_lane_counter(lane, LANE_TRUNCATED, LANE_EVENT_TRUNCATED, "TRUNCATED");
    if (starved)
      judge_lane_counter(lane, LANE_STARVED, LANE_EVENT_STARVED, "STARVED");
    if (histogram)
      for (int bin = 0; bin < HIST_BINS; bin++) begin
        logic [31:0] data;
        realtime     asked;
        realtime     answered;
        asked = $realtime;
        read_register(lane_address(lane, 12'(4 * bin)), data);
        answered = $realtime;
        #8ns;
        expect_range($sformatf("lane%0d HIST%0d", lane, bin), data,
                     models[lane].hist_between(bin, lane_cleared[lane] + 8.0, asked),
                     models[lane].hist_between(bin, lane_clear_began[lane] - 8.0, answered + 8.0));
      end
  endtask

  // The clear lands somewhere between the start and the end of the write.
  task automatic lane_clear(input int lane);
    lane_clear_began[lane] = $realtime;
    write_register(lane_address(lane, LANE_CLEAR), 32'h1);
    lane_cleared[lane] = $realtime;
  endtask

  // ==========================================================================
  // Log
  // ==========================================================================

  // What a log clear does to the pairs that the writer holds is not stated,
  // so their entries are judged by header pair number and counts only.
  int log_cleared_below;

  task automatic clear_log();
    write_register(REG_CLEAR, 32'h4);
    log_cleared_below = pair_reference(4'hF) + 4;
  endtask

  task automatic read_log_word(input int entry, input int codeword, input int row, input int word,
                               output logic [31:0] data);
    write_register(REG_LOG_SEL, 32'(entry | (codeword << 6) | (row << 7) | (word << 9)));
    read_register(REG_LOG_DATA, data);
  endtask

  task automatic read_log_row(input int entry, input int codeword, input int row,
                              output logic [127:0] bits);
    for (int word = 0; word < 4; word++) begin
      logic [31:0] data;
      read_log_word(entry, codeword, row, word, data);
      bits[32*word +: 32] = data;
    end
  endtask

  // Reads the header of every visible entry (and the records of the newest
  // few) and compares them with the pairs the bench saw. The log must be
  // frozen. Returns the number of the newest entry.
  task automatic judge_log(input logic [3:0] lanes, input int entries, input int with_records,
                           output int newest, output int visible);
    logic [31:0]    data;
    logic [127:0]   rows [3];
    logic [24:0]    header;
    int             number;
    int             complete;
    int             truncated;
    int             kept;
    int             errored_symbols;
    symbol_record_t arrived[$];
    string          where;
    read_register(REG_LOG_COUNT, data);
    visible = int'(data[6:0]);
    if (visible > LOG_PAIRS)
      fail($sformatf("LOG_COUNT %0d", visible));
    newest = 0;
    for (int entry = 0; entry < visible && entry < entries; entry++) begin
      for (int codeword = 0; codeword < 2; codeword++) begin
        if (entry < with_records) begin
          for (int row = 0; row < 3; row++)
            read_log_row(entry, codeword, row, rows[row]);
        end else begin
          read_log_word(entry, codeword, 2, 3, data);
          rows[2] = {data, 96'h0};
        end
        header = rows[2][124:100];
        if (entry == 0 && codeword == 0)
          newest = unwrap_number(int'(header[7:0]), pair_reference(lanes));
        number = newest - entry;
        where = $sformatf("log entry %0d %s", entry, codeword ? "B" : "A");
        if (int'(header[7:0]) != (number & 8'hFF)) begin
          fail($sformatf("%s: seq %0d, expected %0d", where, header[7:0], number & 8'hFF));
          continue;
        end
        if (rows[2][127:125] != 0)
          fail($sformatf("%s: unused header bits set", where));
        if (!pairs.certain(number, lanes))
          continue;
        pairs.verbose = verbose;
        pairs.expected_entry(number, codeword, lanes, complete, truncated, kept, errored_symbols, arrived);
        pairs.verbose = 0;
        expect_equal({where, " complete"}, header[24], complete);
        if (number < log_cleared_below) begin
          truncated = -1;
          kept = -1;
        end
        if (truncated >= 0)
          expect_equal({where, " truncated"}, header[23], truncated);
        if (kept >= 0)
          expect_equal({where, " kept"}, header[22:18], kept);
        if (errored_symbols >= 0)
          expect_equal({where, " errored"}, header[17:8], errored_symbols);
        if (entry < with_records && number >= log_cleared_below)
          judge_log_records(rows, int'(header[22:18]), arrived, where);
      end
    end
  endtask

  // Every kept record must be one that arrived, each once, and the records
  // of one lane must follow that lane's arrivals in order. Only records that
  // may have fallen out of the window at the start of the pair can be
  // skipped.
  function automatic void judge_log_records(input logic [127:0] rows [3], input int kept,
                                            input symbol_record_t arrived[$], input string where);
    int          per_lane [LANES];
    bit          started [LANES];
    logic [19:0] record;
    int          row;
    int          place;
    int          lane;
    int          seen_in_lane;
    bit          found;
    per_lane = '{0, 0, 0, 0};
    started = '{0, 0, 0, 0};
    for (int slot = 0; slot < LOG_RECORDS_PER_CW; slot++) begin
      row = slot / 6;
      place = slot % 6;
      record = rows[row][20*place +: 20];
      if (slot >= kept) begin
        if (record != 0)
          fail($sformatf("%s: record slot %0d not zero", where, slot));
        continue;
      end
      lane = int'(record[19:18]);
      seen_in_lane = 0;
      found = 0;
      foreach (arrived[i]) begin
        if (arrived[i].lane != lane)
          continue;
        if (seen_in_lane >= per_lane[lane]) begin
          if (arrived[i].k == int'(record[17:10]) && arrived[i].value == int'(record[9:0])) begin
            found = 1;
            per_lane[lane] = seen_in_lane;
            break;
          end
          if (arrived[i].verdict != -1 || started[lane])
            break;
        end
        seen_in_lane++;
      end
      started[lane] = 1;
      if (!found) begin
        fail($sformatf("%s: record %0d {lane %0d, k %0d, value %03h} is not the next arrival of its lane",
                       where, slot, lane, record[17:10], record[9:0]));
        if (verbose) begin
          for (int i = 0; i < kept; i++)
            $display("  logged lane %0d k %0d value %03h", rows[i / 6][20*(i%6) + 18 +: 2],
                     rows[i / 6][20*(i%6) + 10 +: 8], rows[i / 6][20*(i%6) +: 10]);
          foreach (arrived[i])
            $display("  arrived lane %0d k %0d value %03h at %0t", arrived[i].lane, arrived[i].k,
                     arrived[i].value, arrived[i].seen);
        end
        break;
      end
      per_lane[lane]++;
    end
    if (rows[0][127:120] != 0 || rows[1][127:120] != 0)
      fail($sformatf("%s: unused row bits set", where));
  endfunction

  // ==========================================================================
  // Audit
  // ==========================================================================

  // Outcome of an audit of pair number (any pair with that 8-bit number in
  // the run) and codeword, from the records the bench saw.
  function automatic bit audit_expected(input int seq, input int codeword, input logic [3:0] lanes,
                                        input int outcome, input int located);
    int errored;
    return audit_reference(seq, codeword, lanes, outcome, located, errored);
  endfunction

  // The same, also giving the number of errored symbols of the pair that
  // matched.
  function automatic bit audit_reference(input int seq, input int codeword, input logic [3:0] lanes,
                                         input int outcome, input int located, output int errored);
    int            positions[$];
    int            values[$];
    audit_result_t result;
    errored = -1;
    foreach (pairs.pairs[number]) begin
      if ((number & 8'hFF) != seq)
        continue;
      if (!pairs.classified(number, lanes))
        continue;
      pairs.codeword_errors(number, codeword, lanes, positions, values);
      result = rs_audit(positions, values);
      if (result.outcome == outcome && (!result.success || result.located == located)) begin
        errored = positions.size();
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic read_audit(output longint counts [4], output logic [31:0] last);
    logic [31:0] data;
    for (int i = 0; i < 4; i++) begin
      read_register(REG_AUDITS + 12'(4 * i), data);
      counts[i] = data;
    end
    read_register(REG_AUDIT_LAST, last);
  endtask

  typedef struct {
    longint seen;
    int     judged;
    int     codeword_b;
    int     clean;
    int     corrected;
    int     uncorrectable;
  } audit_tally_t;

  // Polls AUDITS for the given time and judges the last audit whenever the
  // count has moved. Audits that end between two polls are not judged.
  task automatic watch_audits(input logic [3:0] lanes, input realtime duration, inout audit_tally_t tally);
    realtime     started;
    logic [31:0] data;
    longint      counts [4];
    logic [31:0] last;
    int          errored;
    started = $realtime;
    while ($realtime - started < duration) begin
      #500ns;
      read_register(REG_AUDITS, data);
      if (data == tally.seen)
        continue;
      read_audit(counts, last);
      tally.seen = counts[0];
      tally.judged++;
      if (verbose)
        $display("AUDIT %0d at %0t: outcome %0d, located %0d, codeword %0d, seq %02h", counts[0], $realtime,
                 last[31:30], last[20:16], last[8], last[7:0]);
      if (!audit_reference(int'(last[7:0]), int'(last[8]), lanes, int'(last[31:30]), int'(last[20:16]),
                           errored)) begin
        fail($sformatf("audit of pair %02h %s: outcome %0d with %0d located is not the reference",
                       last[7:0], last[8] ? "B" : "A", last[31:30], last[20:16]));
        continue;
      end
      expect_equal("audit counters add up", counts[0], counts[1] + counts[2] + counts[3]);
      expect_equal("MISMATCHES", counts[2], 0);
      if (last[8])
        tally.codeword_b++;
      if (errored == 0)
        tally.clean++;
      else if (errored < 16)
        tally.corrected++;
      else
        tally.uncorrectable++;
    end
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  task automatic wait_lane_cycles(input int lane, input int cycles);
    repeat (cycles) @(negedge lane_clk[lane]);
  endtask

  task automatic wait_pairs(input int count);
    wait_lane_cycles(0, 28 * count);
  endtask

  // Starts markers on every lane at the given pair number, first marker at
  // position 0, each lane after its own delay in words.
  task automatic start_traffic(input int first_number, input int delay [LANES]);
    for (int lane = 0; lane < LANES; lane++)
      models[lane].start_markers(0, first_number, delay[lane]);
  endtask

  function automatic logic [3:0] enabled_lanes();
    return ctrl_shadow[3:0];
  endfunction

  `include "einj_tb_tests.svh"

endmodule
