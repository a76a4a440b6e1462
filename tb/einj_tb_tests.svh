// ============================================================================
// einj_tb_tests.svh : directed runs of the top-level testbench
// ============================================================================

  // ==========================================================================
  // Stimulus building blocks
  // ==========================================================================

  typedef struct {
    int offset;
    int length;
    int sign;
  } planned_burst_t;

  localparam int PAIR_UI = SYMBOLS_PER_PAIR * UI_PER_SYMBOL;

  // A chain with seed 0 reads entry 0 of each state. State 0 places the first
  // burst after the marker, and states 1 to q repeat the bursts every period,
  // with offsets counted in UIs from the first marker.
  task automatic program_periodic(input int engine, input planned_burst_t bursts[$], input int period);
    int count;
    count = bursts.size();
    for (int i = 0; i < count; i++) begin
      int gap;
      int next_state;
      if (i == 0)
        gap = bursts[0].offset;
      else
        gap = bursts[i].offset - bursts[i-1].offset - bursts[i-1].length;
      next_state = i + 1;
      chains[engine].table_words[8'(32 * i)] = table_word(next_state, bursts[i].sign, bursts[i].length, gap);
    end
    chains[engine].table_words[8'(32 * count)] =
      table_word(count >= 2 ? 1 : count, bursts[0].sign, bursts[0].length,
                 period + bursts[0].offset - bursts[count-1].offset - bursts[count-1].length);
    for (int state = 0; state <= count; state++)
      write_table(engine, 32 * state, chains[engine].table_words[8'(32 * state)]);
    load_chain(engine, 64'h0, 0);
  endtask

  // Random chain on state 0: the first event comes from state 1.
  task automatic program_random(input int engine, input int min_length, input int max_length,
                                input int min_gap, input int max_gap, input int first_gap);
    for (int entry = 0; entry < 32; entry++) begin
      int length;
      length = min_length + int'(random_below(max_length - min_length + 1));
      chains[engine].table_words[8'(entry)] =
        table_word(0, int'(random_below(4)), length, min_gap + int'(random_below(max_gap - min_gap + 1)));
      chains[engine].table_words[8'(32 + entry)] =
        table_word(0, int'(random_below(4)), length, first_gap);
    end
    chains[engine].seed = random64() | 64'h1;
    chains[engine].start_state = 3'd1;
    write_used_entries(engine, 600);
    load_chain(engine, chains[engine].seed, 1);
  endtask

  // Short cycle on seed 0 with random events: a gap below 100 - length keeps
  // every start exactly 100 UIs after the one before.
  task automatic program_cycle(input int engine, input int first_gap, input int max_length,
                               input int max_gap);
    chains[engine].table_words[8'(32 * 1)] = table_word(2, int'(random_below(4)), 1 + int'(random_below(max_length)), first_gap);
    for (int state = 2; state < 8; state++) begin
      int length;
      length = 1 + int'(random_below(max_length));
      chains[engine].table_words[8'(32 * state)] =
        table_word(state == 7 ? 2 : state + 1, int'(random_below(4)), length,
                   int'(random_below(max_gap < 0 ? 100 - length : max_gap + 1)));
    end
    for (int state = 1; state < 8; state++)
      write_table(engine, 32 * state, chains[engine].table_words[8'(32 * state)]);
    load_chain(engine, 64'h0, 1);
  endtask

  task automatic set_pattern(input int lane, input int period_symbols);
    models[lane].pattern = new[period_symbols];
    for (int i = 0; i < period_symbols; i++)
      models[lane].pattern[i] = 10'(random64());
    models[lane].pattern_period = period_symbols;
    models[lane].data_mode = 1;
  endtask

  // Forces the bits of one UI in the pattern so that a step up flips the
  // chosen bit: level 0 flips bit 0, level 1 flips bit 1.
  function automatic void pattern_ui(input int lane, input int ui, input bit high_bit);
    int symbol;
    int place;
    symbol = (ui / UI_PER_SYMBOL) % models[lane].pattern_period;
    place = ui % UI_PER_SYMBOL;
    models[lane].pattern[symbol][2*place +: 2] = high_bit ? 2'b01 : 2'b00;
  endfunction

  // Settings before the first marker, a wait so that the event FIFOs fill
  // and every setting has crossed, then markers on every lane.
  task automatic start_exact(input logic [31:0] ctrl, input int first_number, input int delay [LANES]);
    write_ctrl_settled(ctrl);
    wait_lane_cycles(0, 200);
    start_traffic(first_number, delay);
  endtask

  task automatic settle_all();
    for (int lane = 0; lane < LANES; lane++) begin
      models[lane].late_ok = 0;
      models[lane].skip_allow = 0;
    end
  endtask

  // ==========================================================================
  // Latency
  // ==========================================================================

  // With no marker the lane passes every word unchanged, so the delay at
  // which the serdes word equals an encoder word is the latency.
  task automatic measure_latency(output int worst);
    worst = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      int found;
      found = -1;
      for (int delay = 1; delay <= 12 && found < 0; delay++) begin
        bit same;
        same = 1;
        for (int trial = 0; trial < 6; trial++) begin
          @(negedge lane_clk[lane]);
          #0.01;
          if (ser_data[lane] != models[lane].history[(models[lane].driven_count - delay) % 64].data)
            same = 0;
        end
        // Sampled after this edge's word was driven, so one more than the
        // delay that the lane model uses.
        if (same)
          found = delay - 2;
      end
      if (found != 4)
        fail($sformatf("lane%0d latency %0d cycles, expected 4", lane, found));
      if (found > worst || found < 0)
        worst = found < 0 ? 99 : found;
    end
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================

  task automatic test_workload();
    int          delay [LANES];
    snapshot_t   first;
    snapshot_t   second;
    int          latency_figure;
    longint      judged [LANES];
    longint      matched [LANES];
    longint      cycles [LANES];
    int          word_rate;
    int          burst_rate;
    int          newest;
    int          visible;
    logic [31:0] ctrl;

    bring_up();
    measure_latency(latency_figure);

    // Engine 0 draws from 32 entries, engines 1 to 3 cycle through six.
    // Every gap is below 100 - length, so starts are exactly 100 UIs apart,
    // and the first start at UI 47 puts every burst across a word. Lengths
    // up to 5R + 2 keep each lane cycle within R errored symbols.
    program_random(0, 1, 5 * RECORDS_PER_CYCLE + 2, 0, 85 - 5 * RECORDS_PER_CYCLE, 47);
    program_cycle(1, 47, 5 * RECORDS_PER_CYCLE + 2, -1);
    program_cycle(2, 47, 5 * RECORDS_PER_CYCLE + 2, -1);
    program_cycle(3, 47, 5 * RECORDS_PER_CYCLE + 2, -1);

    ctrl = 32'h0;
    ctrl[3:0] = 4'hF;
    ctrl[7:4] = 4'h5;
    ctrl[11:8] = 4'hF;
    delay = '{0, 0, 0, 0};
    start_exact(ctrl, 16, delay);
    wait_pairs(3);
    take_snapshot(first, 0, 4'hF);
    for (int lane = 0; lane < LANES; lane++) begin
      judged[lane] = models[lane].words_judged;
      matched[lane] = models[lane].words_matched;
      cycles[lane] = models[lane].driven_count;
      models[lane].accepted.delete();
    end

    wait_pairs(30);

    // Figures
    word_rate = 100;
    burst_rate = 100;
    for (int lane = 0; lane < LANES; lane++) begin
      longint span;
      int     rate;
      longint bursts;
      rate = int'(((models[lane].words_matched - matched[lane]) * 100) /
                   (models[lane].driven_count - cycles[lane]));
      if (rate < word_rate)
        word_rate = rate;
      bursts = models[lane].accepted.size();
      span = bursts > 1 ? models[lane].accepted[bursts-1].start - models[lane].accepted[0].start : 0;
      rate = span > 0 ? int'(((bursts - 1) * 50 * 100 + span / 2) / span) : 0;
      if (rate < burst_rate)
        burst_rate = rate;
    end
    $display("FIGURE word_rate_pct %0d", word_rate);
    $display("FIGURE burst_rate_pct %0d", burst_rate);
    $display("FIGURE lane_latency_cycles %0d", latency_figure);
    if (word_rate < 100)
      fail("word rate below 100%");
    if (burst_rate < 50)
      fail("burst rate below 50%");

    take_snapshot(second, 1, 4'hF);
    void'(judge_snapshots(first, second, 4'hF, "workload"));
    judge_counter_sums(second, "workload");

    for (int lane = 0; lane < LANES; lane++)
      judge_lane_registers(lane, 0, 1);

    ctrl[CTRL_LOG_FREEZE] = 1'b1;
    write_ctrl(ctrl);
    wait_pairs(2);
    judge_log(4'hF, 8, 1, newest, visible);
    if (visible != LOG_PAIRS)
      fail($sformatf("LOG_COUNT %0d after %0d pairs", visible, 33));
    ctrl[CTRL_LOG_FREEZE] = 1'b0;
    write_ctrl(ctrl);
    wait_pairs(2);
  endtask

  // ==========================================================================
  // Model cases
  // ==========================================================================

  task automatic reset_all(input real lane_ns, input real core_ns, input real apb_ns);
    realtime start;
    start = $realtime;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rst_n[lane] = 1'b0;
      models[lane].lane_reset_assert();
      models[lane].settle(0, 0);
    end
    ctrl_shadow = '0;
    fork
      begin
        #(lane_ns);
        for (int lane = 0; lane < LANES; lane++) begin
          lane_rst_n[lane] = 1'b1;
          models[lane].lane_reset_release();
        end
      end
      begin
        #(core_ns);
        core_rst_n = 1'b1;
      end
      begin
        #(apb_ns);
        presetn = 1'b1;
      end
    join
    repeat (8) @(negedge pclk);
  endtask

  task automatic run_case(input string path);
    int              file;
    string           keyword;
    int              precode;
    logic [63:0]     seed_value;
    int              state;
    lane_word_t      words[$];
    logic [99:0]     expected[$];
    int              pair_seq[$];
    int              pair_a[$];
    int              pair_b[$];
    int              pair_complete[$];
    int              events;
    longint          first_index;
    logic [31:0]     ctrl;
    int              newest;
    int              visible;
    snapshot_t       totals;
    longint          codewords;
    longint          uncorrectable;
    longint          corrected;
    logic [31:0]     data;
    int              entry;
    int              number;
    int              count;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case %s: cannot open", path));
      return;
    end
    foreach (chains[0].table_words[i])
      chains[0].table_words[i] = '0;
    precode = 0;
    seed_value = 0;
    state = 0;
    while ($fscanf(file, "%s", keyword) == 1) begin
      if (keyword == "config") begin
        void'($fscanf(file, "%d %h %d", precode, seed_value, state));
      end else if (keyword == "table") begin
        int          address;
        logic [31:0] word;
        void'($fscanf(file, "%h %h", address, word));
        chains[0].table_words[8'(address)] = word;
      end else if (keyword == "word") begin
        lane_word_t  word;
        logic [99:0] ser;
        int          mark;
        int          seq;
        void'($fscanf(file, "%h %d %d %h %h", word.data, mark, word.pos, seq, ser));
        word.mark = mark[0];
        word.seq = seq;
        word.number = seq;
        words.push_back(word);
        expected.push_back(ser);
      end else if (keyword == "pair") begin
        int seq;
        int a;
        int b;
        int complete;
        void'($fscanf(file, "%h %d %d %d", seq, a, b, complete));
        pair_seq.push_back(seq);
        pair_a.push_back(a);
        pair_b.push_back(b);
        pair_complete.push_back(complete);
      end else if (keyword == "end") begin
        break;
      end
    end
    $fclose(file);
    $display("CASE %s: %0d words, %0d pairs", path, words.size(), pair_seq.size());

    // Fresh start for the case
    pairs = new();
    for (int lane = 0; lane < LANES; lane++) begin
      models[lane].pairs = pairs;
      models[lane].stop_markers();
      models[lane].data_mode = (lane == 0) ? 3 : 0;
      models[lane].expected_ser.delete();
    end
    reset_all(LANE_RESET_NS, CORE_RESET_NS, APB_RESET_NS);
    models[0].check_transmit = 1;
    chains[0].seed = seed_value;
    chains[0].start_state = 3'(state);
    events = words.size() / 2 + 24;
    write_used_entries(0, events);
    load_chain(0, seed_value, state);
    ctrl = 32'h0;
    ctrl[0] = 1'b1;
    ctrl[4] = precode[0];
    ctrl[8] = 1'b1;
    write_ctrl_settled(ctrl);
    wait_lane_cycles(0, 220);

    // Stream
    first_index = models[0].driven_count;
    models[0].expected_first = first_index;
    models[0].expected_ser = expected;
    models[0].case_words = words;
    models[0].data_mode = 2;
    wait_lane_cycles(0, words.size() + 8);
    models[0].data_mode = 3;

    // Past the case the engine reads entries that the case never wrote.
    models[0].check_transmit = 0;
    wait_pairs(3);

    // Pair counts from the log headers, one lane taking part
    ctrl[CTRL_LOG_FREEZE] = 1'b1;
    write_ctrl(ctrl);
    wait_lane_cycles(0, 20);
    read_register(REG_LOG_COUNT, data);
    visible = int'(data[6:0]);
    read_log_word(0, 0, 2, 3, data);
    newest = unwrap_number(int'(data[11:4]), models[0].last_number);
    codewords = 0;
    uncorrectable = 0;
    corrected = 0;
    foreach (pair_seq[i]) begin
      number = unwrap_number(pair_seq[i], newest);
      entry = newest - number;
      if (entry < 0 || entry >= visible) begin
        fail($sformatf("case pair %02h not in the log", pair_seq[i]));
        continue;
      end
      for (int codeword = 0; codeword < 2; codeword++) begin
        count = codeword ? pair_b[i] : pair_a[i];
        read_log_word(entry, codeword, 2, 3, data);
        expect_equal($sformatf("case pair %02h %s complete", pair_seq[i], codeword ? "B" : "A"),
                     data[28], pair_complete[i]);
        if (pair_complete[i]) begin
          expect_equal($sformatf("case pair %02h %s errored", pair_seq[i], codeword ? "B" : "A"),
                       data[21:12], count);
          codewords++;
          if (count >= 16)
            uncorrectable++;
          else if (count > 0)
            corrected++;
        end
      end
    end
    take_snapshot(totals, 0, 4'h1);
    expect_equal("case codewords", totals.value[CNT_CODEWORDS], codewords);
    expect_equal("case corrected", totals.value[CNT_CORRECTED], corrected);
    expect_equal("case uncorrectable", totals.value[CNT_UNCORR], uncorrectable);
    models[0].expected_ser.delete();
  endtask

  task automatic test_cases();
    int    list;
    string name;
    int    count;
    bring_up();
    list = $fopen("tests/cases/cases.list", "r");
    if (list == 0) begin
      fail("tests/cases/cases.list: cannot open");
      return;
    end
    count = 0;
    while ($fscanf(list, "%s", name) == 1) begin
      run_case({"tests/cases/", name});
      count++;
    end
    $fclose(list);
    if (count == 0)
      fail("no case in tests/cases/cases.list");
  endtask

  // ==========================================================================
  // Markers
  // ==========================================================================

  // Every pair has a burst across its marker, so both pairs get errors. On
  // lanes 0 to 2 codeword A takes four errored symbols a pair, on lane 3
  // four and three in turn, so A totals 16 and 15.
  task automatic test_markers();
    int             delay [LANES];
    logic [31:0]    ctrl;
    planned_burst_t bursts[$];
    snapshot_t      first;
    snapshot_t      second;
    snapshot_t      third;
    int             newest;
    int             visible;
    logic [31:0]    data;
    audit_tally_t   tally;
    realtime        audit_started;

    bring_up();
    for (int lane = 0; lane < LANES; lane++) begin
      bursts.delete();
      bursts.push_back('{offset: 100, length: 12, sign: int'(random_below(4))});
      bursts.push_back('{offset: PAIR_UI - 7, length: 14, sign: int'(random_below(4))});
      if (lane == 3) begin
        bursts.push_back('{offset: PAIR_UI + 100, length: 4, sign: int'(random_below(4))});
        bursts.push_back('{offset: 2 * PAIR_UI - 7, length: 14, sign: int'(random_below(4))});
      end
      program_periodic(lane, bursts, lane == 3 ? 2 * PAIR_UI : PAIR_UI);
    end
    ctrl = 32'h0;
    ctrl[3:0] = 4'hF;
    ctrl[11:8] = 4'hF;
    delay = '{0, 0, 0, 0};
    start_exact(ctrl, 40, delay);
    wait_pairs(3);
    take_snapshot(first, 0, 4'hF);
    wait_pairs(10);
    take_snapshot(second, 1, 4'hF);
    void'(judge_snapshots(first, second, 4'hF, "markers"));
    judge_counter_sums(second, "markers");
    if (second.value[CNT_UNCORR] == 0 || second.value[CNT_BIN0 + 15] <= second.value[CNT_UNCORR])
      fail("markers: no codeword of 15 and of 16 errored symbols");

    // Audit of a corrected codeword. Codeword A loses records to the R
    // limit in every pair, so its copies are dropped and only B is audited.
    tally = '{default: 0};
    write_register(REG_AUDIT_INTERVAL, 32'h3);
    ctrl[CTRL_AUDIT_ENABLE] = 1'b1;
    write_ctrl(ctrl);
    audit_started = $realtime;
    while (tally.corrected == 0 && $realtime - audit_started < 30000.0)
      watch_audits(4'hF, 1000.0, tally);
    if (tally.corrected == 0 || tally.codeword_b == 0)
      fail("markers: no audit of a corrected codeword B");
    ctrl[CTRL_AUDIT_ENABLE] = 1'b0;
    write_ctrl(ctrl);
    take_snapshot(first, 0, 4'hF);
    wait_pairs(3);
    take_snapshot(second, 1, 4'hF);
    void'(judge_snapshots(first, second, 4'hF, "markers after audits"));

    // Every other pair has an uncorrectable A, so the log freezes within
    // two pairs and its newest entry is that pair.
    ctrl[CTRL_FREEZE_ON_UNC] = 1'b1;
    write_ctrl(ctrl);
    wait_pairs(3);
    read_register(REG_CORE_STATUS, data);
    expect_equal("log_frozen on an uncorrectable pair", data[0], 1);
    judge_log(4'hF, 6, 2, newest, visible);
    if (!pairs.classified(newest, 4'hF) ||
        pairs.errored(newest, 0, 4'hF) < 16 && pairs.errored(newest, 1, 4'hF) < 16)
      fail($sformatf("log frozen at pair %0d, which has no classified uncorrectable codeword", newest));
    ctrl[CTRL_FREEZE_ON_UNC] = 1'b0;
    write_ctrl(ctrl);
    clear_log();

    // A missing marker on lane 1, an early one on lane 2 and an extra one
    // with a far pair number on lane 3.
    models[1].drop_next_marker = 1;
    wait_pairs(2);
    wait_marker_driven(2);
    models[2].next_marker_word -= 5;
    wait_pairs(2);
    wait_marker_driven(3);
    models[3].extra_marker_after = models[3].driven_count + 9;
    models[3].extra_marker_pos = 3;
    models[3].extra_marker_seq = models[3].next_number + 199;
    wait_pairs(6);
    ctrl[CTRL_LOG_FREEZE] = 1'b1;
    write_ctrl(ctrl);
    take_snapshot(third, 1, 4'hF);
    void'(judge_snapshots(second, third, 4'hF, "marker errors"));
    judge_log(4'hF, 12, 0, newest, visible);
    for (int lane = 0; lane < LANES; lane++)
      judge_lane_registers(lane, 0, 1);
    read_register(REG_CORE_STATUS, data);
    expect_equal("skew_error after a far pair number", data[7:4], 4'b1000);
  endtask

  // ==========================================================================
  // Counters and registers
  // ==========================================================================

  task automatic test_counters();
    int           delay [LANES];
    logic [31:0]  ctrl;
    logic [31:0]  data;
    snapshot_t    shots [5];
    bit           slverr;
    bit           timeout;
    audit_tally_t tally;
    realtime      audit_started;
    longint       counts [4];
    logic [31:0]  last;

    bring_up();

    // Register map
    read_register(REG_ID, data);
    expect_equal("ID", data, ID_VALUE);
    read_register(REG_STATUS, data);
    expect_equal("STATUS out of reset", data, 0);
    read_register(REG_CTRL, data);
    expect_equal("CTRL reset value", data, 0);
    write_register(REG_ID, 32'hFFFF_FFFF);
    read_register(REG_ID, data);
    expect_equal("ID after a write", data, ID_VALUE);
    read_register(12'h0F0, data);
    expect_equal("unmapped 0F0", data, 0);
    read_register(12'h7FC, data);
    expect_equal("unmapped 7FC", data, 0);
    write_register(REG_AUDIT_INTERVAL, 32'hFFFF_1234);
    read_register(REG_AUDIT_INTERVAL, data);
    expect_equal("AUDIT_INTERVAL reserved bits", data, 32'h1234);
    write_register(REG_CTRL, 32'hFFFF_8000);
    read_register(REG_CTRL, data);
    expect_equal("CTRL reserved bits", data, 0);
    read_register(REG_SNAPSHOT, data);
    expect_equal("SNAPSHOT before any", data[0], 0);
    write_register(engine_address(2, ENG_SEED_LO), 32'hDEAD_BEEF);
    write_register(engine_address(2, ENG_SEED_HI), 32'h0123_4567);
    write_register(engine_address(2, ENG_STATE), 32'hFFFF_FFFD);
    read_register(engine_address(2, ENG_SEED_LO), data);
    expect_equal("SEED_LO", data, 32'hDEAD_BEEF);
    read_register(engine_address(2, ENG_SEED_HI), data);
    expect_equal("SEED_HI", data, 32'h0123_4567);
    read_register(engine_address(2, ENG_STATE), data);
    expect_equal("STATE", data, 5);
    write_register(engine_address(1, ENG_TABLE_ADDR), 32'h1A5);
    read_register(engine_address(1, ENG_TABLE_ADDR), data);
    expect_equal("TABLE_ADDR", data, 32'hA5);
    write_register(engine_address(1, ENG_TABLE_DATA), 32'hC0DE_5A17);
    read_register(engine_address(1, ENG_TABLE_DATA), data);
    expect_equal("TABLE_DATA", data, 32'hC0DE_5A17);
    write_register(REG_LOG_SEL, 32'hFFFF_FFFF);
    read_register(REG_LOG_SEL, data);
    expect_equal("LOG_SEL", data, 32'h7FF);
    read_register(REG_LOG_COUNT, data);
    expect_equal("LOG_COUNT empty", data, 0);
    read_register(REG_CORE_STATUS, data);
    expect_equal("CORE_STATUS", data, 0);
    read_register(lane_address(3, 12'h94), data);
    expect_equal("lane reserved 94", data, 0);
    read_register(lane_address(2, LANE_BURSTS), data);
    expect_equal("BURSTS idle", data, 0);

    // Traffic with long bursts, so some words lose records to the limit
    program_random(0, 1, 32, 60, 200, 30);
    program_random(1, 20, 32, 0, 40, 10);
    program_cycle(2, 5, 32, 150);
    program_cycle(3, 200, 8, 120);
    ctrl = 32'h0;
    ctrl[3:0] = 4'hF;
    ctrl[7:4] = 4'h6;
    ctrl[11:8] = 4'hF;
    delay = '{0, 2, 5, 1};
    start_exact(ctrl, 200, delay);
    wait_pairs(3);
    take_snapshot(shots[0], 1, 4'hF);
    for (int i = 1; i < 5; i++) begin
      wait_pairs(3 + i);
      take_snapshot(shots[i], i == 4, 4'hF);
      void'(judge_snapshots(shots[i-1], shots[i], 4'hF, $sformatf("counters %0d", i)));
    end
    judge_counter_sums(shots[0], "counters first");
    judge_counter_sums(shots[4], "counters last");
    for (int i = 0; i < COUNTERS; i++)
      if (shots[4].value[i] >= 64'h1_0000_0000)
        fail($sformatf("counter %0d high word", i));
    read_register(REG_SNAPSHOT, data);
    expect_equal("SNAPSHOT valid", data[0], 1);
    read_register(REG_CORE_STATUS, data);
    expect_equal("CORE_STATUS retired", data[2], 1);
    expect_equal("CORE_STATUS skew_error", data[7:4], 0);
    for (int lane = 0; lane < LANES; lane++)
      judge_lane_registers(lane, 1, 1);

    // Clears
    for (int lane = 0; lane < LANES; lane++) begin
      lane_clear(lane);
      judge_lane_registers(lane, lane == 2, 1);
    end
    write_register(REG_CLEAR, 32'h1);
    read_register(REG_SNAPSHOT, data);
    expect_equal("SNAPSHOT valid after clear", data[0], 0);
    read_register(REG_COUNTERS, data);
    expect_equal("CODEWORDS after clear", data, 0);
    read_register(REG_COUNTERS + 12'(8 * CNT_UNPREDICTED), data);
    expect_equal("UNPREDICTED after clear", data, 0);
    write_register(REG_SNAPSHOT, 32'h1);
    read_register(REG_SNAPSHOT, data);
    expect_equal("SNAPSHOT valid again", data[0], 1);

    // A write to a read-only counter is ignored
    apb_access(1, REG_COUNTERS + 12'(8 * CNT_CODEWORDS), 32'hFFFF_FFFF, data, slverr, timeout);
    take_snapshot(shots[0], 0, 4'hF);
    wait_pairs(4);
    take_snapshot(shots[1], 0, 4'hF);
    void'(judge_snapshots(shots[0], shots[1], 4'hF, "counters after clear"));

    // Seed and state are written only while the engine is disabled
    write_register(engine_address(2, ENG_SEED_LO), 32'h5555_0000);
    write_register(engine_address(2, ENG_STATE), 32'h7);
    read_register(engine_address(2, ENG_SEED_LO), data);
    if (data == 32'h5555_0000)
      fail("SEED_LO written while the engine runs");
    wait_pairs(3);

    // Audits from a fresh start: codeword A clean and B with sixteen
    // errored symbols, one a burst, and an interval of 0
    for (int lane = 0; lane < LANES; lane++)
      models[lane].stop_markers();
    reset_all(LANE_RESET_NS, CORE_RESET_NS, APB_RESET_NS);
    pairs = new();
    for (int lane = 0; lane < LANES; lane++)
      models[lane].pairs = pairs;
    plant_codeword_b(4, 0);
    write_register(REG_AUDIT_INTERVAL, 32'h0);
    ctrl = 32'h0;
    ctrl[3:0] = 4'hF;
    ctrl[11:8] = 4'h7;
    delay = '{0, 0, 0, 0};
    start_exact(ctrl, 150, delay);
    wait_pairs(3);
    ctrl[CTRL_AUDIT_ENABLE] = 1'b1;
    write_ctrl(ctrl);
    tally = '{default: 0};
    audit_started = $realtime;
    while ((tally.clean == 0 || tally.uncorrectable == 0) && $realtime - audit_started < 20000.0)
      watch_audits(4'hF, 500.0, tally);
    if (tally.clean == 0)
      fail("no audit of a clean codeword A");
    if (tally.uncorrectable == 0)
      fail("no audit of codeword B with 16 errored symbols");

    // Audit clear once the decoder is idle
    ctrl[CTRL_AUDIT_ENABLE] = 1'b0;
    write_ctrl(ctrl);
    audit_started = $realtime;
    do begin
      #200ns;
      read_register(REG_CORE_STATUS, data);
    end while (data[1] && $realtime - audit_started < 20000.0);
    expect_equal("audit_busy with audit off", data[1], 0);
    read_audit(counts, last);
    expect_equal("audit counters add up before the clear", counts[0], counts[1] + counts[2] + counts[3]);
    write_register(REG_CLEAR, 32'h2);
    for (int i = 0; i < 4; i++) begin
      read_register(REG_AUDITS + 12'(4 * i), data);
      expect_equal($sformatf("audit counter %0d after a clear", i), data, 0);
    end
    wait_pairs(2);
  endtask

  // ==========================================================================
  // Engine
  // ==========================================================================

  task automatic test_engine();
    int          delay [LANES];
    logic [31:0] ctrl;
    logic [31:0] data;
    snapshot_t   first;
    snapshot_t   second;

    bring_up();
    for (int engine = 0; engine < LANES; engine++)
      program_random(engine, 1, 32, 80, 260, 20 + engine);
    ctrl = 32'h0;
    ctrl[3:0] = 4'hF;
    ctrl[7:4] = 4'h9;
    ctrl[11:8] = 4'hF;
    delay = '{0, 0, 0, 0};
    start_exact(ctrl, 100, delay);
    wait_pairs(2);

    // Table reads and a rewrite of the same word during traffic
    for (int i = 0; i < 6; i++) begin
      int address;
      address = int'(random_below(32));
      write_register(engine_address(0, ENG_TABLE_ADDR), 32'(address));
      read_register(engine_address(0, ENG_TABLE_DATA), data);
      expect_equal($sformatf("engine 0 table %02h", address), data, chains[0].table_words[8'(address)]);
      if (i == 3)
        write_register(engine_address(0, ENG_TABLE_DATA), chains[0].table_words[8'(address)]);
    end

    // Lane 1 stopped: its engine stays full and must resume in step
    ctrl[1] = 1'b0;
    write_ctrl(ctrl);
    wait_pairs(8);
    ctrl[1] = 1'b1;
    write_ctrl(ctrl);
    wait_pairs(3);

    // Engine 2 stopped until lane 2 has run dry, so the next event is late
    models[2].late_ok = 1;
    ctrl[10] = 1'b0;
    write_ctrl(ctrl);
    wait_pairs(12);
    read_register(engine_address(2, ENG_EVENTS), data);
    expect_equal("engine 2 EVENTS when drained", data, models[2].cursor - 1);
    lane_clear(2);
    ctrl[10] = 1'b1;
    write_ctrl(ctrl);
    wait_pairs(3);
    models[2].late_ok = 0;
    judge_lane_counter(2, LANE_STARVED, LANE_EVENT_STARVED, "STARVED");
    read_register(lane_address(2, LANE_STARVED), data);
    expect_equal("lane2 STARVED after one late event", data, 1);

    // Enable of lane 3 toggled in mid-pair
    ctrl[3] = 1'b0;
    write_ctrl(ctrl);
    wait_lane_cycles(3, 60);
    ctrl[3] = 1'b1;
    write_ctrl(ctrl);
    wait_pairs(4);
    take_snapshot(first, 0, 4'hF);
    wait_pairs(6);
    take_snapshot(second, 1, 4'hF);
    void'(judge_snapshots(first, second, 4'hF, "engine"));

    // The seed cannot be written while the engine runs
    write_register(engine_address(3, ENG_SEED_LO), 32'h1234_5678);
    read_register(engine_address(3, ENG_SEED_LO), data);
    if (data == 32'h1234_5678)
      fail("engine 3 SEED_LO written while running");
    wait_pairs(3);
    for (int lane = 0; lane < LANES; lane++)
      judge_lane_registers(lane, lane == 3, 0);
    lane_set_pulses(ctrl);
  endtask

  // ==========================================================================
  // Skew
  // ==========================================================================

  task automatic test_skew();
    int             delay [LANES];
    logic [31:0]    ctrl;
    logic [31:0]    data;
    snapshot_t      shots [6];
    int             newest;
    int             visible;
    planned_burst_t bursts[$];

    bring_up();
    for (int engine = 0; engine < LANES; engine++)
      program_cycle(engine, 30 + 7 * engine, 24, 160);
    ctrl = 32'h0;
    ctrl[3:0] = 4'hF;
    ctrl[7:4] = 4'h3;
    ctrl[11:8] = 4'hF;

    // Lane 1 three words behind, lane 3 seven pairs behind
    delay = '{0, 3, 0, 190};
    start_exact(ctrl, 60, delay);
    wait_pairs(10);
    take_snapshot(shots[0], 0, 4'hF);
    wait_pairs(6);
    take_snapshot(shots[1], 1, 4'hF);
    void'(judge_snapshots(shots[0], shots[1], 4'hF, "skew 7 pairs"));
    read_register(REG_CORE_STATUS, data);
    expect_equal("skew_error within 8 pairs", data[7:4], 0);
    ctrl[CTRL_LOG_FREEZE] = 1'b1;
    write_ctrl(ctrl);
    wait_pairs(1);
    judge_log(4'hF, 8, 2, newest, visible);
    ctrl[CTRL_LOG_FREEZE] = 1'b0;
    write_ctrl(ctrl);

    // Lane 2 held in reset for 20 pairs: pairs keep retiring, unpredicted
    lane_reset_begin(2);
    wait_pairs(3);
    take_snapshot(shots[2], 0, 4'hF);
    apb_expect_error(0, lane_address(2, LANE_BURSTS), "lane 2 in reset");
    read_register(REG_STATUS, data);
    expect_equal("STATUS lane 2 in reset", data[3:0], 4'b0100);
    wait_pairs(12);
    take_snapshot(shots[3], 0, 4'hF);
    if (shots[3].number <= shots[2].number + 4)
      fail($sformatf("skew: retirement stalled at pair %0d with lane 2 in reset", shots[3].number));

    // Software removes lane 2, then it comes back
    ctrl[2] = 1'b0;
    write_ctrl(ctrl);
    wait_pairs(5);
    lane_reset_pulse(2, 1.0, 1);
    take_snapshot(shots[3], 0, 4'hB);
    wait_pairs(5);
    take_snapshot(shots[4], 0, 4'hB);
    void'(judge_snapshots(shots[3], shots[4], 4'hB, "lane 2 removed"));
    ctrl[2] = 1'b1;
    write_ctrl(ctrl);
    wait_pairs(10);
    take_snapshot(shots[4], 0, 4'hF);
    wait_pairs(5);
    take_snapshot(shots[5], 1, 4'hF);
    void'(judge_snapshots(shots[4], shots[5], 4'hF, "lane 2 back"));
    judge_counter_sums(shots[5], "skew");

    // Lane 3 ahead and clean, lane 0 busy
    // Lane 3's closes carry no records while their pairs are two or more
    // ahead of the oldest open pair. Lane 0 has records in every lane cycle,
    // so it writes a record word at the end of every span.
    for (int lane = 0; lane < LANES; lane++)
      models[lane].stop_markers();
    reset_all(LANE_RESET_NS, CORE_RESET_NS, APB_RESET_NS);
    pairs = new();
    for (int lane = 0; lane < LANES; lane++)
      models[lane].pairs = pairs;
    bursts.delete();
    bursts.push_back('{offset: 47, length: 4, sign: 0});
    program_periodic(0, bursts, 100);
    ctrl = 32'h0;
    ctrl[3:0] = 4'hF;
    ctrl[11:8] = 4'h1;
    delay = '{82, 82, 82, 0};
    start_exact(ctrl, 40, delay);
    wait_pairs(12);
    take_snapshot(shots[0], 0, 4'hF);
    wait_pairs(8);
    take_snapshot(shots[1], 1, 4'hF);
    void'(judge_snapshots(shots[0], shots[1], 4'hF, "lane 3 ahead"));
    judge_counter_sums(shots[1], "lane 3 ahead");
    read_register(REG_CORE_STATUS, data);
    expect_equal("skew_error with lane 3 ahead", data[7:4], 0);
    ctrl[CTRL_LOG_FREEZE] = 1'b1;
    write_ctrl(ctrl);
    wait_pairs(1);
    judge_log(4'hF, 8, 2, newest, visible);
  endtask

  // ==========================================================================
  // Log and audit
  // ==========================================================================

  task automatic test_log();
    int             delay [LANES];
    logic [31:0]    ctrl;
    logic [31:0]    data;
    planned_burst_t bursts[$];
    int             newest;
    int             visible;
    longint         audit_counts [4];
    logic [31:0]    audit_last;

    bring_up();
    if (case_name == "audit") begin
      test_audit(ctrl);
      return;
    end

    // Lanes skewed by 0, 1, 2 and 4 pairs, and every pair carries an
    // uncorrectable codeword A.
    for (int lane = 0; lane < LANES; lane++) begin
      bursts.delete();
      bursts.push_back('{offset: 5 * 20 + 0, length: 12, sign: int'(random_below(4))});
      bursts.push_back('{offset: 5 * 80 + 0, length: 12, sign: int'(random_below(4))});
      bursts.push_back('{offset: 5 * 160 + 0, length: 12, sign: int'(random_below(4))});
      program_periodic(lane, bursts, PAIR_UI);
    end
    ctrl = 32'h0;
    ctrl[3:0] = 4'hF;
    ctrl[11:8] = 4'hF;
    delay = '{0, 27, 54, 109};
    start_exact(ctrl, 100, delay);
    wait_pairs(70);
    ctrl[CTRL_FREEZE_ON_UNC] = 1'b1;
    write_ctrl(ctrl);
    wait_pairs(4);
    read_register(REG_CORE_STATUS, data);
    expect_equal("log_frozen after an uncorrectable pair", data[0], 1);
    judge_log(4'hF, LOG_PAIRS, 3, newest, visible);
    expect_equal("frozen LOG_COUNT", visible, LOG_PAIRS);
    wait_pairs(4);
    read_register(REG_LOG_COUNT, data);
    expect_equal("LOG_COUNT still frozen", data, LOG_PAIRS);
    begin
      int again;
      read_log_word(0, 0, 2, 3, data);
      expect_equal("newest entry still frozen", data[11:4], newest & 8'hFF);
    end
    clear_log();
    read_register(REG_LOG_COUNT, data);
    if (data > 2)
      fail($sformatf("LOG_COUNT %0d just after a log clear", data));
    ctrl[CTRL_FREEZE_ON_UNC] = 1'b0;
    write_ctrl(ctrl);
    test_audit(ctrl);
    test_log_drain();
  endtask

  // One errored symbol in every span of every lane keeps the log writer's
  // lane buffers full of single-record words for many pairs. A buffer that
  // drains too slowly holds back the retirements, and records that arrive
  // after the window should have moved on are then lost.
  task automatic test_log_drain();
    int          delay [LANES];
    logic [31:0] ctrl;
    int          newest;
    int          visible;

    for (int lane = 0; lane < LANES; lane++)
      models[lane].stop_markers();
    reset_all(LANE_RESET_NS, CORE_RESET_NS, APB_RESET_NS);
    pairs = new();
    for (int lane = 0; lane < LANES; lane++)
      models[lane].pairs = pairs;
    log_cleared_below = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_clear_began[lane] = $realtime;
      lane_cleared[lane] = $realtime;
    end
    for (int engine = 0; engine < LANES; engine++)
      program_cycle(engine, 47, 1, -1);
    ctrl = 32'h0;
    ctrl[3:0] = 4'hF;
    ctrl[11:8] = 4'hF;
    delay = '{0, 0, 0, 0};
    start_exact(ctrl, 100, delay);
    wait_pairs(12);
    ctrl[CTRL_LOG_FREEZE] = 1'b1;
    write_ctrl(ctrl);
    wait_pairs(1);
    judge_log(4'hF, 8, 5, newest, visible);

    // Every burst is one UI long, so every other histogram bin stays 0
    for (int lane = 0; lane < LANES; lane++)
      judge_lane_registers(lane, 1, 0);
  endtask

  // ==========================================================================
  // Audit
  // ==========================================================================

  // Sixteen errored symbols of codeword A, four on each lane, that lie 15
  // symbols from a codeword of weight 31, so a decoder that works locates
  // 15 errors and miscorrects. Each value is one precoded burst.
  localparam int PLANTED = 16;
  localparam int PLANTED_POSITION [PLANTED] = '{272, 356, 484, 540, 1, 149, 377, 449,
                                                62, 166, 214, 346, 79, 207, 347, 527};
  localparam int PLANTED_VALUE [PLANTED] = '{718, 783, 560, 974, 179, 964, 49, 305,
                                             976, 960, 829, 526, 177, 33, 512, 195};

  // Line levels for one pair period, found UI by UI so that a burst with
  // steps up gives the planted value: a step is taken down where the line
  // level is 3, so the level picks each UI's decoded error.
  function automatic bit plant_burst(inout logic [1:0] line [PAIR_UI], input int symbol_ui,
                                     input int value, output int start, output int length);
    int         kinds [5];
    int         singles [$];
    int         stop;
    bit         done;
    bit         quiet_before;
    bit         quiet_after;
    logic [1:0] trial [PAIR_UI];
    bit         fits;
    int         place;
    int         step;
    logic [1:0] gray;
    logic [1:0] flips;
    foreach (kinds[j]) begin
      kinds[j] = (value >> (2 * j)) & 3;
      if (kinds[j] == 1 || kinds[j] == 2)
        singles.push_back(j);
    end

    // Start and end: a single flip marks the first UI of the burst or the
    // UI after it, and the UIs between them flip both bits or none.
    start = symbol_ui - 2;
    stop = symbol_ui + 6;
    if (singles.size() > 2)
      return 0;
    if (singles.size() > 0) begin
      quiet_before = 1;
      quiet_after = 1;
      for (int j = 0; j < singles[0]; j++)
        quiet_before &= (kinds[j] == 0);
      for (int j = singles[singles.size() - 1] + 1; j < 5; j++)
        quiet_after &= (kinds[j] == 0);
      if (singles.size() == 2) begin
        if (!quiet_before || !quiet_after)
          return 0;
        start = symbol_ui + singles[0];
        stop = symbol_ui + singles[1];
      end else if (quiet_before) begin
        start = symbol_ui + singles[0];
      end else if (quiet_after) begin
        stop = symbol_ui + singles[0];
      end else begin
        return 0;
      end
    end
    length = stop - start;

    done = 0;
    for (int attempt = 0; attempt < 4000 && !done; attempt++) begin
      trial = line;
      for (int ui = start - 1; ui <= stop; ui++)
        if ((ui + PAIR_UI) % PAIR_UI != PAIR_UI - 1)
          trial[(ui + PAIR_UI) % PAIR_UI] = 2'(random64());
      fits = 1;
      for (int ui = start; ui <= stop; ui++) begin
        place = (ui + PAIR_UI) % PAIR_UI;
        gray = 2'(trial[place] + trial[(place + PAIR_UI - 1) % PAIR_UI]);
        step = 0;
        if (ui < stop)
          step += (trial[place] == 2'd3) ? -1 : 1;
        if (ui > start)
          step += (trial[(place + PAIR_UI - 1) % PAIR_UI] == 2'd3) ? -1 : 1;
        flips = level_bits(gray) ^ level_bits(2'(int'(gray) + step));
        if (ui >= symbol_ui && ui < symbol_ui + 5 && flips != 2'(kinds[ui - symbol_ui]))
          fits = 0;
      end
      if (fits) begin
        line = trial;
        done = 1;
      end
    end
    return done;
  endfunction

  task automatic plant_miscorrection();
    logic [1:0]     line [PAIR_UI];
    planned_burst_t bursts[$];
    planned_burst_t burst;
    int             positions[$];
    int             values[$];
    audit_result_t  result;
    int             start;
    int             length;
    int             ui;
    for (int i = 0; i < PLANTED; i++) begin
      positions.push_back(PLANTED_POSITION[i]);
      values.push_back(PLANTED_VALUE[i]);
    end
    result = rs_audit(positions, values);
    if (result.outcome != AUDIT_MISCORRECT || result.located != 15)
      fail($sformatf("planted pattern: outcome %0d, %0d located", result.outcome, result.located));

    // Lane by lane: line levels, bursts and the data pattern
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < PAIR_UI; i++)
        line[i] = (i == PAIR_UI - 1) ? 2'd0 : 2'(random64());
      bursts.delete();
      for (int i = 0; i < PLANTED; i++) begin
        if (PLANTED_POSITION[i] % 4 != lane)
          continue;
        if (!plant_burst(line, 10 * (PLANTED_POSITION[i] / 4), PLANTED_VALUE[i], start, length))
          fail($sformatf("no burst gives value %03h", PLANTED_VALUE[i]));
        burst.offset = start < 0 ? start + PAIR_UI : start;
        burst.length = length;
        burst.sign = SIGN_UP;
        bursts.push_back(burst);
      end
      bursts.sort() with (item.offset);
      program_periodic(lane, bursts, PAIR_UI);
      models[lane].pattern = new[SYMBOLS_PER_PAIR];
      for (int symbol = 0; symbol < SYMBOLS_PER_PAIR; symbol++)
        for (int j = 0; j < UI_PER_SYMBOL; j++) begin
          ui = 5 * symbol + j;
          models[lane].pattern[symbol][2*j +: 2] =
            level_bits(2'(line[ui] + line[(ui + PAIR_UI - 1) % PAIR_UI]));
        end
      models[lane].pattern_period = SYMBOLS_PER_PAIR;
      models[lane].data_mode = 1;
    end
  endtask

  // Codeword B gets eight errored symbols on lane 1 and fifteen in all, one
  // symbol a burst, so no lane cycle holds more than one. Eight bursts a
  // pair need all eight states, so the first event is also the wrap event,
  // which holds because the last burst ends on the pair's last UI.
  task automatic plant_fifteen();
    plant_codeword_b(3, 1);
  endtask

  // The same with the given number of B symbols on lane 2 (3 to 6), and
  // with or without one errored symbol of A on lane 3. Without it, engine 3
  // is left unprogrammed and must stay disabled.
  task automatic plant_codeword_b(input int lane2_symbols, input bit a_symbol);
    planned_burst_t bursts[$];
    int             start;
    int             previous_end;
    for (int lane = 0; lane < LANES; lane++) begin
      set_pattern(lane, SYMBOLS_PER_PAIR);
      bursts.delete();
      if (lane == 0 || lane == 2)
        for (int i = 0; i < (lane == 0 ? 4 : lane2_symbols); i++)
          bursts.push_back('{offset: 155 + 200 * i + 10 * lane, length: 5, sign: SIGN_UP});
      if (lane == 3 && a_symbol)
        bursts.push_back('{offset: 500, length: 1, sign: SIGN_UP});
      if (lane != 1 && bursts.size() > 0)
        program_periodic(lane, bursts, PAIR_UI);
    end
    for (int i = 0; i < 8; i++) begin
      start = (i < 7) ? 105 + 110 * i : PAIR_UI - 5;
      previous_end = (i == 0) ? 0 : 105 + 110 * (i - 1) + 5;
      chains[1].table_words[8'(32 * i)] = table_word((i + 1) % 8, SIGN_UP, 5, start - previous_end);
      write_table(1, 32 * i, chains[1].table_words[8'(32 * i)]);
    end
    load_chain(1, 64'h0, 0);
  endtask

  // Audits while the log wraps: every codeword A carries the planted
  // pattern, and each audit result must match the decoder reference.
  task automatic test_audit(input logic [31:0] ctrl);
    int          delay [LANES];
    logic [31:0] data;
    longint      counts [4];
    logic [31:0] last;
    int          audits;
    bit          miscorrected;
    bit          audited_b;
    realtime     started;
    int          newest;
    int          visible;

    for (int lane = 0; lane < LANES; lane++)
      models[lane].stop_markers();
    reset_all(LANE_RESET_NS, CORE_RESET_NS, APB_RESET_NS);
    pairs = new();
    for (int lane = 0; lane < LANES; lane++)
      models[lane].pairs = pairs;
    plant_miscorrection();
    write_register(REG_AUDIT_INTERVAL, 32'h1);
    ctrl = 32'h0;
    ctrl[3:0] = 4'hF;
    ctrl[7:4] = 4'hF;
    ctrl[11:8] = 4'hF;
    delay = '{0, 0, 0, 0};
    start_exact(ctrl, 30, delay);
    wait_pairs(4);
    ctrl[CTRL_AUDIT_ENABLE] = 1'b1;
    write_ctrl(ctrl);
    started = $realtime;
    audits = 0;
    miscorrected = 0;
    while (audits < 1 && $realtime - started < 30000.0) begin
      #1000;
      read_register(REG_AUDITS, data);
      if (data > audits) begin
        int outcome;
        read_audit(counts, last);
        audits = int'(counts[0]);
        outcome = int'(last[31:30]);
        $display("AUDIT %0d after %0t ns: outcome %0d, located %0d, codeword %0d, seq %02h", audits,
                 $realtime - started, outcome, last[20:16], last[8], last[7:0]);
        if (!audit_expected(int'(last[7:0]), int'(last[8]), 4'hF, outcome, int'(last[20:16])))
          fail($sformatf("audit of pair %02h %s: outcome %0d with %0d located is not the reference",
                         last[7:0], last[8] ? "B" : "A", outcome, last[20:16]));
        if (outcome == AUDIT_MISCORRECT)
          miscorrected = 1;
        expect_equal("audit counters add up", counts[0], counts[1] + counts[2] + counts[3]);
        expect_equal("MISMATCHES", counts[2], 0);
      end
    end
    if (audits < 1)
      fail($sformatf("no audit in %0t", $realtime - started));
    if (!miscorrected)
      fail("planted pattern not counted as a miscorrection");

    // Eight errored symbols of codeword B on one lane, fifteen in all:
    // logged in full and audited. The audits alternate, so up to three may
    // pass before a B.
    for (int lane = 0; lane < LANES; lane++)
      models[lane].stop_markers();
    reset_all(LANE_RESET_NS, CORE_RESET_NS, APB_RESET_NS);
    pairs = new();
    for (int lane = 0; lane < LANES; lane++)
      models[lane].pairs = pairs;
    plant_fifteen();
    write_register(REG_AUDIT_INTERVAL, 32'h1);
    ctrl[CTRL_AUDIT_ENABLE] = 1'b0;
    ctrl[7:4] = 4'h0;
    start_exact(ctrl, 90, delay);
    wait_pairs(3);
    ctrl[CTRL_AUDIT_ENABLE] = 1'b1;
    write_ctrl(ctrl);
    started = $realtime;
    audits = 0;
    audited_b = 0;
    while (!audited_b && audits < 3 && $realtime - started < 35000.0) begin
      #1000;
      read_register(REG_AUDITS, data);
      if (data > audits) begin
        read_audit(counts, last);
        audits = int'(counts[0]);
        $display("AUDIT %0d after %0t ns: outcome %0d, located %0d, codeword %0d, seq %02h", audits,
                 $realtime - started, last[31:30], last[20:16], last[8], last[7:0]);
        if (!audit_expected(int'(last[7:0]), int'(last[8]), 4'hF, int'(last[31:30]), int'(last[20:16])))
          fail($sformatf("audit of pair %02h %s: outcome %0d with %0d located is not the reference",
                         last[7:0], last[8] ? "B" : "A", last[31:30], last[20:16]));
        if (last[8] && last[31:30] == AUDIT_AGREE && last[20:16] == 15)
          audited_b = 1;
      end
    end
    if (!audited_b)
      fail("no audit of the codeword with 8 errored symbols on one lane");
    ctrl[CTRL_LOG_FREEZE] = 1'b1;
    write_ctrl(ctrl);
    wait_pairs(1);
    judge_log(4'hF, 3, 1, newest, visible);
    read_log_word(1, 1, 2, 3, data);
    expect_equal("8 symbols on one lane: kept", data[26:22], 15);
    expect_equal("8 symbols on one lane: truncated", data[27], 0);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic test_resets();
    if (case_name == "sweep")
      test_reset_sweep();
    else if (case_name == "random")
      test_reset_random();
    else
      test_reset_alone();
  endtask

  task automatic traffic_for_resets(input logic [31:0] ctrl);
    int delay [LANES];
    for (int engine = 0; engine < LANES; engine++)
      program_cycle(engine, 20 + 9 * engine, 32, 180);
    delay = '{0, 1, 2, 3};
    start_exact(ctrl, 8, delay);
  endtask

  // Traffic resumes after a core reset: the same chains from event 1, and
  // the lanes enable again at a marker.
  task automatic restart_after_core_reset(input logic [31:0] ctrl);
    for (int engine = 0; engine < LANES; engine++) begin
      load_chain(engine, 64'h0, 1);
      models[engine].late_ok = 1;
      models[engine].bursts_left = -1;
      models[engine].frozen_chain = 0;
    end
    write_ctrl(ctrl);
  endtask

  task automatic first_cycle_access(input logic [11:0] address, input string why);
    logic [31:0] data;
    bit          slverr;
    bit          timeout;
    apb_access(0, address, 0, data, slverr, timeout);
    if (timeout)
      fail($sformatf("%s: access in the first cycle got no ready", why));
    else if (slverr && data != 0)
      fail($sformatf("%s: slverr with data %h", why, data));
  endtask

  task automatic test_reset_alone();
    logic [31:0] ctrl;
    logic [31:0] data;
    snapshot_t   first;
    snapshot_t   second;

    bring_up();
    ctrl = 32'h0;
    ctrl[3:0] = 4'hF;
    ctrl[7:4] = 4'hA;
    ctrl[11:8] = 4'hF;
    traffic_for_resets(ctrl);
    wait_pairs(4);

    // Each lane alone, at a random phase, with reads while it is held
    for (int lane = 0; lane < LANES; lane++) begin
      #(real'(random_below(20000)) / 1000.0);
      lane_reset_begin(lane);
      apb_expect_error(0, lane_address(lane, 12'(4 * random_below(32))), "lane histogram in reset");
      read_register(REG_COUNTERS, data);
      read_register(REG_STATUS, data);
      expect_equal($sformatf("STATUS with lane %0d in reset", lane), data[3:0], 32'(1 << lane));
      wait_marker_driven(lane);
      lane_reset_end(lane);
      first_cycle_access(lane_address(lane, LANE_BURSTS), $sformatf("lane %0d reset", lane));
      wait_pairs(1);
      read_register(lane_address(lane, LANE_MARKER_ERR), data);
      expect_equal($sformatf("lane%0d MARKER_ERR after reset", lane), data, 0);
      wait_pairs(3);
    end
    take_snapshot(first, 0, 4'hF);
    wait_pairs(5);
    take_snapshot(second, 0, 4'hF);
    void'(judge_snapshots(first, second, 4'hF, "after lane resets"));

    // Core alone: lanes keep passing data and use only the events they hold
    #(real'(random_below(20000)) / 1000.0);
    $display("NOTE core reset at %0t", $realtime);
    core_reset_begin();
    repeat (4) @(negedge pclk);
    apb_expect_error(0, REG_COUNTERS, "counter in core reset");
    apb_expect_error(0, lane_address(1, LANE_BURSTS), "lane register in core reset");
    apb_expect_error(1, REG_CTRL, "CTRL write in core reset");
    read_register(REG_ID, data);
    expect_equal("ID in core reset", data, ID_VALUE);
    read_register(REG_STATUS, data);
    expect_equal("STATUS core_in_reset", data[4], 1);
    #(CORE_RESET_NS);
    @(negedge pclk);
    core_reset_end();
    first_cycle_access(REG_CTRL, "core reset");
    repeat (12) @(negedge pclk);
    read_register(REG_CTRL, data);
    expect_equal("CTRL after core reset", data, 0);
    restart_after_core_reset(ctrl);
    wait_pairs(6);
    settle_all();
    take_snapshot(first, 0, 4'hF);
    wait_pairs(5);
    take_snapshot(second, 0, 4'hF);
    void'(judge_snapshots(first, second, 4'hF, "after core reset"));

    // APB alone: the core and the lanes keep running
    #(real'(random_below(20000)) / 1000.0);
    @(negedge pclk);
    presetn = 1'b0;
    #(APB_RESET_NS);
    @(negedge pclk);
    presetn = 1'b1;
    first_cycle_access(REG_CTRL, "APB reset");
    repeat (12) @(negedge pclk);
    read_register(REG_CTRL, data);
    expect_equal("CTRL kept over an APB reset", data, ctrl);
    take_snapshot(second, 0, 4'hF);
    void'(judge_snapshots(first, second, 4'hF, "over APB reset"));

    // In flight: a core read when the core reset arrives, a lane read when
    // the lane reset arrives, then a core register.
    fork
      apb_expect_error(0, REG_COUNTERS + 12'h8, "core read in flight at core reset");
      begin
        repeat (2) @(negedge pclk);
        #1.5;
        core_reset_begin();
      end
    join
    #(CORE_RESET_NS);
    core_reset_end();
    repeat (16) @(negedge pclk);
    restart_after_core_reset(ctrl);
    wait_pairs(3);
    fork
      apb_expect_error(0, lane_address(0, 12'h10), "lane read in flight at lane reset");
      begin
        repeat (2) @(negedge pclk);
        #2.0;
        lane_reset_begin(0);
      end
    join
    read_register(REG_CTRL, data);
    expect_equal("core register after an ended lane read", data, ctrl);
    #(LANE_RESET_NS);
    wait_marker_driven(0);
    lane_reset_end(0);
    wait_pairs(6);
    settle_all();
    take_snapshot(first, 0, 4'hF);
    wait_pairs(5);
    take_snapshot(second, 1, 4'hF);
    void'(judge_snapshots(first, second, 4'hF, "end of resets"));
    judge_counter_sums(second, "resets");
    read_register(REG_CORE_STATUS, data);
    expect_equal("skew_error after resets", data[7:4], 0);

    // Short lane reset under a slow pclk
    // The pulse falls between two pclk edges, so the APB side never sees the
    // lane in reset and only the partition's hist_err can end the read.
    pclk_period_ns = 40.0;
    repeat (2) @(negedge pclk);
    fork
      apb_expect_error(0, lane_address(1, LANE_BURSTS), "lane read in flight at a short lane reset");
      begin
        @(negedge pclk);
        @(posedge pclk);
        #5.0;
        lane_reset_pulse(1, 0.0, 0);
      end
    join
    pclk_period_ns = 5.0;

    // Lane port answers again
    repeat (4) @(negedge pclk);
    read_register(lane_address(1, LANE_MARKER_ERR), data);
  endtask

  // The reset edge is swept over the transfers between clocks: a lane reset
  // over a close crossing into the core, a lane reset over a lane-register
  // read, a core reset over a register handshake and the event pointers.
  task automatic test_reset_sweep();
    logic [31:0] ctrl;
    logic [31:0] data;
    snapshot_t   first;
    snapshot_t   second;

    bring_up();
    ctrl = 32'h0;
    ctrl[3:0] = 4'hF;
    ctrl[11:8] = 4'hF;
    traffic_for_resets(ctrl);
    wait_pairs(3);
    take_snapshot(first, 0, 4'hF);

    for (int offset = 0; offset < 14; offset++) begin
      int lane;
      lane = offset % LANES;
      wait_marker_driven(lane);
      wait_lane_cycles(lane, offset);
      lane_reset_begin(lane);
      #(LANE_RESET_NS);
      wait_marker_driven(lane);
      lane_reset_end(lane);
      wait_pairs(2);
    end
    wait_pairs(4);
    take_snapshot(second, 0, 4'hF);
    void'(judge_snapshots(first, second, 4'hF, "lane reset sweep"));
    read_register(REG_CORE_STATUS, data);
    expect_equal("skew_error after the lane sweep", data[7:4], 0);

    for (int step = 0; step < 10; step++) begin
      bit          slverr;
      bit          timeout;
      fork
        begin
          apb_access(0, lane_address(step % LANES, LANE_BURSTS), 0, data, slverr, timeout);
          if (timeout)
            fail($sformatf("sweep %0d: lane read got no ready", step));
        end
        begin
          @(negedge pclk);
          #(1.0 + 3.0 * step);
          lane_reset_begin(step % LANES);
        end
      join
      read_register(REG_CTRL, data);
      expect_equal($sformatf("sweep %0d: core register after lane read", step), data, ctrl);
      #(LANE_RESET_NS);
      wait_marker_driven(step % LANES);
      lane_reset_end(step % LANES);
      wait_pairs(1);
    end

    for (int step = 0; step < 10; step++) begin
      bit slverr;
      bit timeout;
      if (verbose)
        $display("NOTE core reset sweep step %0d at %0t", step, $realtime);
      fork
        begin
          apb_access(0, REG_AUDIT_INTERVAL, 0, data, slverr, timeout);
          if (timeout)
            fail($sformatf("sweep %0d: core read got no ready", step));
          else
            judge_read_in_flight($sformatf("sweep %0d: AUDIT_INTERVAL", step), slverr, data,
                                 step == 0 ? 0 : step + 2, step == 0 ? 0 : step + 2);
        end
        begin
          @(negedge pclk);
          #(0.5 + 2.5 * step);
          core_reset_begin();
        end
      join
      #(CORE_RESET_NS);
      core_reset_end();
      repeat (10) @(negedge pclk);
      write_register(REG_AUDIT_INTERVAL, 32'(step + 3));
      read_register(REG_AUDIT_INTERVAL, data);
      expect_equal($sformatf("sweep %0d: handshake after core reset", step), data, step + 3);
      restart_after_core_reset(ctrl);
      wait_pairs(2);
    end
    sweep_read_in_flight(ctrl);
    wait_pairs(4);
    settle_all();
    take_snapshot(first, 0, 4'hF);
    wait_pairs(4);
    take_snapshot(second, 1, 4'hF);
    void'(judge_snapshots(first, second, 4'hF, "core reset sweep"));
    judge_counter_sums(second, "sweep");
  endtask

  // A read in flight at a core reset ends with apb_slverr and 0, or with
  // the answer that the core gave before the reset.
  function automatic void judge_read_in_flight(input string where, input bit slverr, input logic [31:0] data,
                                                input longint low, input longint high);
    if (slverr && data != 0)
      fail($sformatf("%s: slverr with data %h", where, data));
    else if (!slverr && (data < low || data > high))
      fail($sformatf("%s: read %0d without slverr, the register held %0d to %0d", where, data, low, high));
  endfunction

  // The core reset falls in the last pclk cycles of a read, 7 to 17 ns after
  // the setup phase for AUDIT_INTERVAL and 28 to 40 ns for BURSTS of a lane,
  // whose answer takes the extra trip into lane_clk.
  localparam int IN_FLIGHT_STEPS = 24;

  task automatic sweep_read_in_flight(input logic [31:0] ctrl);
    int failures;
    failures = 0;
    for (int step = 0; step < 2 * IN_FLIGHT_STEPS; step++) begin
      bit          lane_read;
      int          lane;
      int          place;
      logic [11:0] address;
      real         offset_ns;
      logic [31:0] data;
      bit          slverr;
      bit          timeout;
      realtime     asked;
      realtime     answered;
      realtime     reset_at;
      int          low;
      int          high;
      lane_read = step >= IN_FLIGHT_STEPS;
      lane = step % LANES;
      place = step % IN_FLIGHT_STEPS;
      if (lane_read) begin
        offset_ns = 28.0 + 12.0 * place / (IN_FLIGHT_STEPS - 1);
        address = lane_address(lane, LANE_BURSTS);
      end else begin
        offset_ns = 7.0 + 10.0 * place / (IN_FLIGHT_STEPS - 1);
        address = REG_AUDIT_INTERVAL;
      end
      write_register(REG_AUDIT_INTERVAL, 32'h1234);

      fork
        begin
          apb_access(0, address, 0, data, slverr, timeout);
          answered = $realtime;
        end
        begin
          @(negedge pclk);
          asked = $realtime;
          #(offset_ns);
          reset_at = $realtime;
          core_reset_begin();
        end
      join

      // Lane events are seen here about five lane cycles after they count
      #8ns;
      if (lane_read) begin
        low = models[lane].count_between(LANE_EVENT_BURST, lane_cleared[lane] + 8.0, asked);
        high = models[lane].count_between(LANE_EVENT_BURST, lane_clear_began[lane] - 8.0, answered + 8.0);
      end else begin
        low = 32'h1234;
        high = 32'h1234;
      end
      if (verbose)
        $display("NOTE in flight %0d: %03h, reset %.2f ns after setup, slverr %0d, data %0d (%0d to %0d)", step,
                 address, offset_ns, slverr, data, low, high);
      if (timeout) begin
        fail($sformatf("in flight %0d: read of %03h got no ready", step, address));
        failures++;
      end else if (slverr ? data != 0 : data < low || data > high) begin
        judge_read_in_flight($sformatf("in flight %0d: read of %03h with core reset %.2f ns after setup", step,
                                       address, offset_ns), slverr, data, low, high);
        failures++;
      end

      #(reset_at + CORE_RESET_NS - $realtime);
      core_reset_end();
      repeat (10) @(negedge pclk);
      restart_after_core_reset(ctrl);
      wait_pairs(2);
    end
    if (failures > 0)
      $display("NOTE in flight: %0d of %0d reads ended wrong", failures, 2 * IN_FLIGHT_STEPS);
  endtask

  // Every reset at its minimum length, all together and each alone, from a
  // start state that the simulator randomizes.
  task automatic test_reset_random();
    logic [31:0] ctrl;
    logic [31:0] data;
    snapshot_t   first;
    snapshot_t   second;

    // Every reset from time 0 at its minimum length, over whatever state the
    // simulator gave the flops.
    #(LANE_RESET_NS);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rst_n[lane] = 1'b1;
      models[lane].lane_reset_release();
    end
    #(CORE_RESET_NS - LANE_RESET_NS);
    presetn = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(negedge pclk);

    // Random settings and traffic, then every reset together
    for (int lane = 0; lane < LANES; lane++) begin
      models[lane].check_transmit = 0;
      models[lane].start_markers(int'(random_below(5)) * 2, 0, 10);
    end
    write_register(REG_CTRL, 32'(random64()) & 32'h7FFF);
    wait_pairs(3);
    reset_all(LANE_RESET_NS, CORE_RESET_NS, APB_RESET_NS);
    pairs = new();
    for (int lane = 0; lane < LANES; lane++) begin
      models[lane].stop_markers();
      models[lane].pairs = pairs;
      models[lane].errors = 0;
      models[lane].check_transmit = 1;
    end
    read_register(REG_CTRL, data);
    expect_equal("CTRL after all resets", data, 0);
    read_register(REG_LOG_COUNT, data);
    expect_equal("LOG_COUNT after all resets", data, 0);
    read_register(REG_COUNTERS, data);
    expect_equal("CODEWORDS after all resets", data, 0);
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(lane_address(lane, LANE_BURSTS), data);
      expect_equal($sformatf("lane%0d BURSTS after all resets", lane), data, 0);
    end

    ctrl = 32'h0;
    ctrl[3:0] = 4'hF;
    ctrl[7:4] = 4'h5;
    ctrl[11:8] = 4'hF;
    traffic_for_resets(ctrl);
    wait_pairs(3);

    // Each alone at its minimum length
    for (int lane = 0; lane < LANES; lane++) begin
      lane_reset_pulse(lane, LANE_RESET_NS, 1);
      wait_pairs(1);
    end
    core_reset_begin();
    #(CORE_RESET_NS);
    core_reset_end();
    repeat (10) @(negedge pclk);
    restart_after_core_reset(ctrl);
    wait_pairs(2);
    @(negedge pclk);
    presetn = 1'b0;
    #(APB_RESET_NS);
    presetn = 1'b1;
    repeat (10) @(negedge pclk);
    wait_pairs(3);
    settle_all();
    take_snapshot(first, 0, 4'hF);
    wait_pairs(5);
    take_snapshot(second, 1, 4'hF);
    void'(judge_snapshots(first, second, 4'hF, "after minimum resets"));
    judge_counter_sums(second, "random start");
  endtask

  // ==========================================================================
  // Ordering rules of the top
  // ==========================================================================

  task automatic fresh_start();
    for (int lane = 0; lane < LANES; lane++)
      models[lane].stop_markers();
    reset_all(LANE_RESET_NS, CORE_RESET_NS, APB_RESET_NS);
    pairs = new();
    for (int lane = 0; lane < LANES; lane++)
      models[lane].pairs = pairs;
    log_cleared_below = 0;
  endtask

  // Both codewords' headers of the newest entry, with LOG_COUNT.
  task automatic read_log_front(output logic [31:0] count, output logic [31:0] front [2]);
    read_register(REG_LOG_COUNT, count);
    for (int codeword = 0; codeword < 2; codeword++)
      read_log_word(0, codeword, 2, 3, front[codeword]);
  endtask

  task automatic wait_audit_end(inout audit_tally_t tally, input string where);
    longint  first;
    realtime started;
    first = tally.seen;
    started = $realtime;
    while (tally.seen == first && $realtime - started < 10000.0)
      watch_audits(4'hF, 500.0, tally);
    if (tally.seen == first)
      fail($sformatf("%s: no audit ended in 10 us", where));
  endtask

  // Watches audits for the given time while the log must stay as it was
  // when the freeze took hold. Returns the number of audits seen.
  task automatic audits_while_frozen(input realtime duration, inout audit_tally_t tally,
                                     input string where, output longint audits);
    logic [31:0] count;
    logic [31:0] front [2];
    logic [31:0] again;
    logic [31:0] later [2];
    realtime     started;
    longint      first;
    read_register(REG_CORE_STATUS, again);
    expect_equal({where, ": log_frozen"}, again[0], 1);
    read_log_front(count, front);
    first = tally.seen;
    started = $realtime;
    while ($realtime - started < duration) begin
      watch_audits(4'hF, 1000.0, tally);
      read_log_front(again, later);
      if (again != count || later[0] != front[0] || later[1] != front[1]) begin
        fail($sformatf("%s: log moved while frozen (LOG_COUNT %0d to %0d, newest A %h to %h, B %h to %h)",
                       where, count, again, front[0], later[0], front[1], later[1]));
        count = again;
        front = later;
      end
    end
    audits = tally.seen - first;
  endtask

  // Sampling and copying go on while the log is frozen, so audits keep
  // their rate through a software freeze and a freeze on an uncorrectable
  // codeword.
  localparam realtime AUDIT_WINDOW_NS = 15000.0;

  // The lane clocks differ by up to 0.75 ps, which over a phase of about
  // 40 us would move the lanes more than a pair apart and truncate
  // codewords. The slower lanes therefore start their markers earlier, so
  // the lanes are in step in the middle of the phase.
  localparam int FREEZE_DELAY [LANES] = '{10, 5, 15, 0};

  task automatic rules_audit_freeze();
    logic [31:0]  ctrl;
    logic [31:0]  data;
    audit_tally_t tally;
    longint       count_before;
    longint       count_frozen;
    longint       count_after;
    longint       mark;

    // Light errors on every lane
    fresh_start();
    for (int engine = 0; engine < LANES; engine++)
      program_random(engine, 1, 3, 400, 1000, 60 + 17 * engine);
    write_register(REG_AUDIT_INTERVAL, 32'h1);
    ctrl = 32'h0;
    ctrl[3:0] = 4'hF;
    ctrl[11:8] = 4'hF;
    ctrl[CTRL_AUDIT_ENABLE] = 1'b1;
    start_exact(ctrl, 20, FREEZE_DELAY);
    tally = '{default: 0};

    // Software freeze
    watch_audits(4'hF, 1000.0, tally);
    mark = tally.seen;
    watch_audits(4'hF, AUDIT_WINDOW_NS, tally);
    count_before = tally.seen - mark;
    wait_audit_end(tally, "before the freeze");
    ctrl[CTRL_LOG_FREEZE] = 1'b1;
    write_ctrl(ctrl);
    audits_while_frozen(AUDIT_WINDOW_NS, tally, "software freeze", count_frozen);
    ctrl[CTRL_LOG_FREEZE] = 1'b0;
    write_ctrl(ctrl);
    mark = tally.seen;
    watch_audits(4'hF, AUDIT_WINDOW_NS * 2 / 3, tally);
    count_after = tally.seen - mark;
    $display("NOTE audits: %0d in %0t before, %0d in %0t during and %0d in %0t after a software freeze",
             count_before, AUDIT_WINDOW_NS, count_frozen, AUDIT_WINDOW_NS, count_after, AUDIT_WINDOW_NS * 2 / 3);
    if (count_before < 3 || count_after < 2)
      fail($sformatf("audits: %0d before and %0d after a software freeze", count_before, count_after));
    if (count_frozen < 3 || count_frozen + 2 < count_before)
      fail($sformatf("audits: %0d in %0t during a software freeze against %0d before", count_frozen,
                     AUDIT_WINDOW_NS, count_before));
    read_register(REG_LOG_COUNT, data);
    expect_equal("LOG_COUNT after a software freeze", data, LOG_PAIRS);

    // Freeze on uncorrectable
    // Codeword B of every pair has 18 errored symbols, so it freezes the log
    // and is never audited. Codeword A has one, on lane 3.
    fresh_start();
    plant_codeword_b(6, 1);
    write_register(REG_AUDIT_INTERVAL, 32'h1);
    ctrl = 32'h0;
    ctrl[3:0] = 4'hF;
    ctrl[11:8] = 4'hF;
    ctrl[CTRL_AUDIT_ENABLE] = 1'b1;
    start_exact(ctrl, 120, FREEZE_DELAY);
    tally = '{default: 0};
    watch_audits(4'hF, 1000.0, tally);
    mark = tally.seen;
    watch_audits(4'hF, AUDIT_WINDOW_NS, tally);
    count_before = tally.seen - mark;
    wait_audit_end(tally, "before the freeze on uncorrectable");
    ctrl[CTRL_FREEZE_ON_UNC] = 1'b1;
    write_ctrl(ctrl);
    wait_pairs(3);
    audits_while_frozen(AUDIT_WINDOW_NS, tally, "freeze on uncorrectable", count_frozen);
    $display("NOTE audits: %0d in %0t before and %0d during a freeze on uncorrectable", count_before,
             AUDIT_WINDOW_NS, count_frozen);
    if (count_before < 3)
      fail($sformatf("audits: %0d in %0t before a freeze on uncorrectable", count_before, AUDIT_WINDOW_NS));
    if (count_frozen < 3 || count_frozen + 2 < count_before)
      fail($sformatf("audits: %0d in %0t during a freeze on uncorrectable against %0d before", count_frozen,
                     AUDIT_WINDOW_NS, count_before));
    ctrl[CTRL_FREEZE_ON_UNC] = 1'b0;
    write_ctrl(ctrl);
    clear_log();
    read_register(REG_CORE_STATUS, data);
    expect_equal("log_frozen after CLEAR.log", data[0], 0);
  endtask

  // The marker that should carry pair 165 on lane 2 carries 167 at its
  // right place, and the markers after it carry 166, 167 and 168. Lane 2
  // closes 167 twice: with the errors of the span of 165 at the marker of
  // 166, and complete at the marker of 168. The table stores both, so pair
  // 167 must retire unpredicted.
  localparam int RENUMBERED_PAIR = 165;
  localparam int REPEATED_PAIR   = 167;

  task automatic rules_second_close();
    int          delay [LANES];
    logic [31:0] ctrl;
    logic [31:0] data;
    snapshot_t   first;
    snapshot_t   second;
    int          newest;
    int          visible;
    int          entry;

    fresh_start();
    for (int engine = 0; engine < LANES; engine++)
      program_random(engine, 1, 3, 80, 300, 40 + 11 * engine);
    models[2].renumber_number = RENUMBERED_PAIR;
    models[2].renumber_seq = REPEATED_PAIR;
    ctrl = 32'h0;
    ctrl[3:0] = 4'hF;
    ctrl[11:8] = 4'hF;
    delay = '{0, 0, 0, 0};
    start_exact(ctrl, RENUMBERED_PAIR - 12, delay);
    wait_pairs(4);
    take_snapshot(first, 0, 4'hF);
    if (first.number >= RENUMBERED_PAIR - 2)
      fail($sformatf("second close: first snapshot at pair %0d, too late", first.number));
    wait_pairs(10);
    ctrl[CTRL_LOG_FREEZE] = 1'b1;
    write_ctrl(ctrl);
    take_snapshot(second, 1, 4'hF);
    models[2].renumber_number = -1;
    void'(judge_snapshots(first, second, 4'hF, "second close of a pair"));
    judge_counter_sums(second, "second close of a pair");
    judge_log(4'hF, 12, 0, newest, visible);
    entry = newest - REPEATED_PAIR;
    if (entry < 0 || entry >= visible) begin
      fail($sformatf("second close: pair %0d not in the log (newest %0d)", REPEATED_PAIR, newest));
    end else begin
      for (int codeword = 0; codeword < 2; codeword++) begin
        read_log_word(entry, codeword, 2, 3, data);
        if (data[28])
          fail($sformatf("second close: pair %0d %s logged complete with %0d errored symbols", REPEATED_PAIR,
                         codeword ? "B" : "A", data[21:12]));
      end
    end
    ctrl[CTRL_LOG_FREEZE] = 1'b0;
    write_ctrl(ctrl);
  endtask

  // With every lane out of the set, lane 3 is added and removed 35 to 50 ns
  // later, so the removal reaches the accounting about when lane 3's first
  // close arrives. That close is a restart close, so no pulse may classify
  // a pair. The pulses step over the phase of lane 3's markers and the
  // spacing of the two writes.
  localparam int SET_PULSES = 150;

  task automatic lane_set_pulses(input logic [31:0] ctrl);
    logic [31:0] data;
    logic [31:0] codewords;
    int          classified_pulses;
    realtime     started;
    realtime     second_at;

    ctrl[3:0] = 4'h0;
    write_ctrl(ctrl);
    models[3].check_transmit = 0;
    wait_pairs(4);
    write_register(REG_SNAPSHOT, 32'h1);
    read_register(REG_COUNTERS, codewords);
    classified_pulses = 0;

    for (int pulse = 0; pulse < SET_PULSES; pulse++) begin
      wait_marker_driven(3);
      #(real'(pulse % 26));
      @(negedge pclk);
      started = $realtime;
      second_at = started + 40.0 + 5.0 * ((pulse / 26) % 4) - 1.0;
      ctrl[3] = 1'b1;
      write_ctrl(ctrl);
      if ($realtime > second_at)
        fail($sformatf("lane-set pulse %0d: first CTRL write ended %.1f ns late", pulse, $realtime - second_at));
      else
        #(second_at - $realtime);
      ctrl[3] = 1'b0;
      write_ctrl(ctrl);

      wait_pairs(6);
      write_register(REG_SNAPSHOT, 32'h1);
      read_register(REG_COUNTERS, data);
      if (data != codewords) begin
        classified_pulses++;
        fail($sformatf("lane-set pulse %0d: CODEWORDS grew by %0d with no lane taking part", pulse,
                       data - codewords));
        codewords = data;
      end
    end
    if (classified_pulses > 0)
      $display("NOTE lane-set pulses: %0d of %0d classified a pair", classified_pulses, SET_PULSES);
  endtask

  // Lanes 0 and 1 run in step, and lanes 2 and 3 carry no markers, so they
  // never deliver a close. Each phase adds lanes 2 and 3, takes a snapshot
  // and removes them again. No pair may retire while they are in the set, so
  // UNPREDICTED must not grow.
  // The CTRL write starts at the first pclk fall after the offset, 4 to 12 ns
  // after the marker. A start about 7 to 9 ns after it puts the change in the
  // cycle in which the marker's pair retires.
  localparam int  JOIN_PHASES   = 48;
  localparam int  JOIN_STEPS    = 12;
  localparam real JOIN_FIRST_NS = 4.0;
  localparam real JOIN_STEP_NS  = 0.25;

  task automatic rules_lane_join();
    logic [31:0] ctrl;
    logic [31:0] joined;
    logic [31:0] data;
    logic [31:0] unpredicted;
    snapshot_t   first;
    snapshot_t   second;
    int          number;
    real         offset_ns;
    int          failed;

    // Light errors on lanes 0 and 1
    fresh_start();
    for (int engine = 0; engine < 2; engine++)
      program_cycle(engine, 30 + 13 * engine, 3, 250);
    ctrl = 32'h0;
    ctrl[1:0] = 2'h3;
    ctrl[9:8] = 2'h3;
    write_ctrl_settled(ctrl);
    wait_lane_cycles(0, 200);
    for (int lane = 0; lane < 2; lane++)
      models[lane].start_markers(0, 60, 0);
    wait_pairs(4);
    take_snapshot(first, 0, 4'h3);
    unpredicted = 32'(first.value[CNT_UNPREDICTED]);
    joined = ctrl;
    joined[3:2] = 2'h3;
    failed = 0;

    for (int phase = 0; phase < JOIN_PHASES; phase++) begin
      // Later of the two lanes' markers of one pair
      number = models[0].next_number;
      while (models[0].next_number <= number || models[1].next_number <= number)
        @(negedge lane_clk[0] or negedge lane_clk[1]);

      // Join, snapshot, leave
      offset_ns = JOIN_FIRST_NS + JOIN_STEP_NS * (phase % JOIN_STEPS);
      #(offset_ns);
      write_ctrl(joined);
      write_register(REG_SNAPSHOT, 32'h1);
      write_ctrl(ctrl);
      read_register(REG_COUNTERS + 12'(8 * CNT_UNPREDICTED), data);
      if (data != unpredicted) begin
        failed++;
        fail($sformatf("lane join %0d, %.2f ns after marker %0d: pair retired unpredicted before lanes 2 and 3 closed",
                       phase, offset_ns, number));
        unpredicted = data;
      end
    end

    wait_pairs(2);
    take_snapshot(second, 0, 4'h3);
    void'(judge_snapshots(first, second, 4'h3, "lane join"));
    if (failed > 0)
      $display("NOTE lane join: %0d of %0d phases retired a pair unpredicted", failed, JOIN_PHASES);
  endtask

  task automatic test_rules();
    bring_up();
    rules_second_close();
    rules_audit_freeze();
    rules_lane_join();
  endtask

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  initial begin
    #1;
    case (test_name)
      "workload": test_workload();
      "cases":    test_cases();
      "markers":  test_markers();
      "counters": test_counters();
      "engine":   test_engine();
      "skew":     test_skew();
      "log":      test_log();
      "resets":   test_resets();
      "rules":    test_rules();
      default:    fail({"unknown test ", test_name});
    endcase
    finish_bench();
  end
