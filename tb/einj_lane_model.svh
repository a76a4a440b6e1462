// ============================================================================
// einj_lane_model.svh : lane stimulus, transmit check and pair tracking
// ============================================================================

typedef struct {
  logic [99:0] data;
  bit          mark;
  int          pos;
  int          seq;
  int          number;
  realtime     driven;
} lane_word_t;

typedef struct {
  longint start;
  int     length;
  int     sign;
  int     index;
} burst_t;

typedef struct {
  bit         valid;
  bit         precode;
  logic [1:0] line_prev;
  logic [1:0] injected_prev;
} transmit_state_t;

// Lane counters are kept as time-stamped events so that a register read can
// be judged against the window in which the lane sampled it.
typedef enum int {
  LANE_EVENT_BURST,
  LANE_EVENT_DELAYED,
  LANE_EVENT_TIE,
  LANE_EVENT_MARKER,
  LANE_EVENT_TRUNCATED,
  LANE_EVENT_STARVED,
  LANE_EVENT_KINDS
} lane_event_kind_t;

class lane_model;

  // ==========================================================================
  // Setup
  // ==========================================================================

  int          lane;
  string       name;
  chain_model  chain;
  pair_model   pairs;
  int          latency;
  int          errors;
  int          error_limit;
  bit          verbose;

  function new(input int lane_in, input chain_model chain_in, input pair_model pairs_in);
    lane = lane_in;
    name = $sformatf("lane%0d", lane_in);
    chain = chain_in;
    pairs = pairs_in;
    latency = 4;
    errors = 0;
    error_limit = 6;
    driven_count = 0;
    observed_count = 0;
    markers_on = 0;
    data_mode = 0;
    pattern_period = 0;
    case_words.delete();
    drop_next_marker = 0;
    extra_marker_after = -1;
    seq_offset = 0;
    renumber_number = -1;
    hypotheses[0] = '{valid: 1, precode: 0, line_prev: 0, injected_prev: 0};
    for (int i = 1; i < 4; i++)
      hypotheses[i] = '{valid: 0, precode: 0, line_prev: 0, injected_prev: 0};
    precode_request = 0;
    precode_doubt_until = -1;
    enabled = 0;
    enable_request = 0;
    enable_doubt_until = -1;
    in_reset = 0;
    reset_settle = 0;
    after_reset = 0;
    have_last = 0;
    plan_known = 0;
    plan_late = 0;
    expander_on = 0;
    stopping = 0;
    marker_doubt = 0;
    pushing_marks = 0;
    first_close = 1;
    late_ok = 0;
    skip_allow = 0;
    cursor = 1;
    bursts_left = -1;
    enable_marks.delete();
    frozen_chain = 0;
    tracking = 0;
    expect_valid = 0;
    pair_open = 0;
    for (int kind = 0; kind < LANE_EVENT_KINDS; kind++)
      event_times[kind].delete();
    burst_lengths.delete();
    words_matched = 0;
    words_judged = 0;
    check_transmit = 1;
  endfunction

  function void fail(input string text);
    errors++;
    if (errors <= error_limit)
      $display("ERROR %0t %s %s", $realtime, name, text);
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  lane_word_t history [64];
  longint     driven_count;
  bit         markers_on;
  longint     next_marker_word;
  int         next_marker_pos;
  int         next_number;
  int         seq_offset;
  int         renumber_number;
  int         renumber_seq;
  bit         drop_next_marker;
  longint     extra_marker_after;
  int         extra_marker_pos;
  int         extra_marker_seq;
  longint     first_marker_symbol;

  // Data: 0 random, 1 periodic pattern from the first marker, 2 case words,
  // 3 all zero.
  int          data_mode;
  int          pattern_period;
  logic [9:0]  pattern [];
  lane_word_t  case_words[$];

  function void start_markers(input int first_pos, input int first_number, input longint delay_words);
    markers_on = 1;
    next_marker_word = driven_count + delay_words;
    next_marker_pos = first_pos;
    next_number = first_number;
    first_marker_symbol = 10 * next_marker_word + first_pos;
  endfunction

  function void stop_markers();
    markers_on = 0;
  endfunction

  function lane_word_t next_word(input realtime now);
    lane_word_t word;
    longint     index;
    longint     symbol;
    int         place;
    index = driven_count;
    word.mark = 0;
    word.pos = 0;
    word.seq = 0;
    word.number = 0;
    word.driven = now;
    if (markers_on && index == next_marker_word) begin
      if (!drop_next_marker) begin
        word.mark = 1;
        word.pos = next_marker_pos;
        word.number = next_number;
        word.seq = (next_number + seq_offset) & 8'hFF;
        if (next_number == renumber_number)
          word.seq = renumber_seq & 8'hFF;
      end
      drop_next_marker = 0;
      next_number++;
      if (next_marker_pos >= 8) begin
        next_marker_word += 28;
        next_marker_pos -= 8;
      end else begin
        next_marker_word += 27;
        next_marker_pos += 2;
      end
    end else if (index == extra_marker_after) begin
      word.mark = 1;
      word.pos = extra_marker_pos;
      word.seq = extra_marker_seq & 8'hFF;
      word.number = extra_marker_seq;
      extra_marker_after = -1;
    end
    case (data_mode)
      1: begin
        for (int m = 0; m < SYMBOLS_PER_WORD; m++) begin
          symbol = 10 * index + m - first_marker_symbol;
          place = (pattern_period > 0 && symbol >= 0) ? int'(symbol % pattern_period) : 0;
          if (markers_on && symbol >= 0 && pattern_period > 0)
            word.data[10*m +: 10] = pattern[place];
          else
            word.data[10*m +: 10] = 10'(random64());
        end
      end
      2: begin
        if (case_words.size() > 0) begin
          word.data = case_words[0].data;
          word.mark = case_words[0].mark;
          word.pos = case_words[0].pos;
          word.seq = case_words[0].seq;
          word.number = case_words[0].number;
          void'(case_words.pop_front());
        end else begin
          word.data = '0;
        end
      end
      3: word.data = '0;
      default: word.data = random_word();
    endcase
    history[index % 64] = word;
    driven_count++;
    return word;
  endfunction

  // ==========================================================================
  // Transmit reference
  // ==========================================================================

  transmit_state_t hypotheses [4];
  bit              precode_request;
  longint          precode_doubt_until;
  bit              enabled;
  bit              enable_request;
  longint          enable_doubt_until;
  bit              in_reset;
  int              reset_settle;
  bit              after_reset;
  bit              check_transmit;
  logic [99:0]     expected_ser [$];
  longint          expected_first;
  longint          observed_count;
  longint          words_matched;
  longint          words_judged;

  // Expander plan
  burst_t          last;
  bit              have_last;
  burst_t          plan;
  bit              plan_known;
  bit              plan_late;
  bit              late_ok;
  int              skip_allow;
  int              cursor;
  int              bursts_left;
  longint          enable_marks[$];
  bit              frozen_chain;
  burst_t          accepted[$];

  // The setting takes effect at some marker word driven before the given
  // word index, so both settings stay possible until then.
  function void request_precode(input bit value, input longint doubt_words);
    precode_request = value;
    precode_doubt_until = driven_count + doubt_words;
  endfunction

  bit enable_previous;

  function void request_enable(input bit value, input longint doubt_words);
    enable_previous = enable_request;
    enable_request = value;
    enable_doubt_until = driven_count + doubt_words;
  endfunction

  // Settings that are in place before the first marker of the run.
  function void settle(input bit enable, input bit precode);
    enable_request = enable;
    enable_previous = enable;
    precode_request = precode;
    enable_doubt_until = -1;
    precode_doubt_until = -1;
  endfunction

  function void restart_chain();
    chain.restart();
    cursor = 1;
    skip_allow = 0;
    frozen_chain = 0;
  endfunction

  function logic [49:0] burst_errors(input burst_t burst, input longint word,
                                     inout logic [49:0] down);
    logic [49:0] error;
    longint      ui;
    error = '0;
    for (int j = 0; j < UI_PER_WORD; j++) begin
      ui = 50 * word + j;
      if (ui >= burst.start && ui < burst.start + burst.length) begin
        error[j] = 1;
        down[j] = burst_step_down(2'(burst.sign), int'(ui - burst.start));
      end
    end
    return error;
  endfunction

  function bit overlaps(input burst_t burst, input longint word);
    return burst.start < 50 * word + 50 && burst.start + burst.length > 50 * word;
  endfunction

  // Predicts the word under every live hypothesis and keeps those that
  // match. Returns 1 when at least one matched.
  function bit try_word(input logic [99:0] enc, input logic [99:0] ser, input longint word,
                        input bit use_last, input bit use_plan, input burst_t extra,
                        input bit use_extra, input bit commit);
    logic [49:0]     error;
    logic [49:0]     down;
    transmit_state_t next [4];
    bit              any;
    logic [1:0]      line;
    logic [1:0]      injected;
    logic [99:0]     predicted;
    error = '0;
    down = '0;
    if (use_last && have_last && overlaps(last, word))
      error |= burst_errors(last, word, down);
    if (use_plan && plan_known && overlaps(plan, word))
      error |= burst_errors(plan, word, down);
    if (use_extra && overlaps(extra, word))
      error |= burst_errors(extra, word, down);
    any = 0;
    for (int h = 0; h < 4; h++) begin
      next[h] = hypotheses[h];
      next[h].valid = 0;
      if (!hypotheses[h].valid)
        continue;
      line = hypotheses[h].line_prev;
      injected = hypotheses[h].injected_prev;
      predicted = lane_transform(enc, hypotheses[h].precode, error, down, line, injected);
      if (predicted == ser) begin
        next[h].valid = 1;
        next[h].line_prev = line;
        next[h].injected_prev = injected;
        any = 1;
      end
    end
    if (any && commit)
      hypotheses = next;
    return any;
  endfunction

  // Splits every hypothesis that has not taken the pending setting yet, at a
  // marker word inside the doubt window.
  function void branch_precode(input longint word, input bit is_marker);
    if (!is_marker)
      return;
    if (word >= precode_doubt_until) begin
      for (int h = 0; h < 4; h++)
        if (hypotheses[h].valid && hypotheses[h].precode != precode_request) begin
          hypotheses[h].precode = precode_request;
          hypotheses[h].line_prev = 0;
          hypotheses[h].injected_prev = 0;
        end
    end else begin
      for (int h = 0; h < 4; h++)
        if (hypotheses[h].valid && hypotheses[h].precode != precode_request) begin
          for (int free = 0; free < 4; free++)
            if (!hypotheses[free].valid) begin
              hypotheses[free] = '{valid: 1, precode: precode_request, line_prev: 0, injected_prev: 0};
              break;
            end
        end
    end
    // Merge duplicates
    for (int a = 0; a < 4; a++)
      for (int b = a + 1; b < 4; b++)
        if (hypotheses[a].valid && hypotheses[b].valid && hypotheses[a] == hypotheses[b])
          hypotheses[b].valid = 0;
  endfunction

  function void plan_next();
    burst_event_t next_event;
    if (!have_last || frozen_chain && bursts_left == 0) begin
      plan_known = 0;
      return;
    end
    next_event = chain.get(last.index + 1);
    plan.index = last.index + 1;
    plan.length = next_event.length;
    plan.sign = next_event.sign;
    plan.start = last.start + last.length + next_event.gap;
    if (plan.start < last.start + MIN_START_SPACING_UI)
      plan.start = last.start + MIN_START_SPACING_UI;
    plan_known = 1;
    plan_late = 0;
  endfunction

  function void accept_burst(input burst_t burst, input realtime now, input bit late);
    burst_event_t fields;
    if (have_last) begin
      fields = chain.get(burst.index);
      if (last.start + MIN_START_SPACING_UI > last.start + last.length + fields.gap)
        event_times[LANE_EVENT_DELAYED].push_back(now);
      else if (last.start + MIN_START_SPACING_UI == last.start + last.length + fields.gap)
        event_times[LANE_EVENT_TIE].push_back(now);
    end
    if (late)
      event_times[LANE_EVENT_STARVED].push_back(now);
    event_times[LANE_EVENT_BURST].push_back(now);
    burst_lengths.push_back(burst.length);
    accepted.push_back(burst);
    if (accepted.size() > 4096)
      void'(accepted.pop_front());
    last = burst;
    have_last = 1;
    cursor = burst.index + 1;
    skip_allow = 0;
    pushing_marks = 0;
    enable_marks.delete();
    if (bursts_left > 0)
      bursts_left--;
    plan_next();
  endfunction

  // Looks for a chain event that explains the first unexplained flip.
  function bit discover_burst(input logic [99:0] enc, input logic [99:0] ser, input longint word,
                              input realtime now);
    logic [49:0] line_only;
    logic [49:0] down;
    logic [99:0] quiet;
    int          first;
    longint      start;
    transmit_state_t keep [4];
    logic [1:0]      line;
    logic [1:0]      injected;
    burst_event_t    fields;
    burst_t          candidate;
    bit              placed;
    bit              late;
    longint          spaced;
    keep = hypotheses;
    first = -1;
    for (int h = 0; h < 4 && first < 0; h++) begin
      if (!hypotheses[h].valid)
        continue;
      down = '0;
      line_only = (have_last && overlaps(last, word)) ? burst_errors(last, word, down) : '0;
      line = hypotheses[h].line_prev;
      injected = hypotheses[h].injected_prev;
      quiet = lane_transform(enc, hypotheses[h].precode, line_only, down, line, injected);
      for (int j = 0; j < UI_PER_WORD; j++)
        if (quiet[2*j +: 2] != ser[2*j +: 2]) begin
          first = j;
          break;
        end
    end
    if (first < 0)
      return 0;
    start = 50 * word + first;
    if (verbose)
      $display("  %s discover at word %0d UI %0d: cursor %0d skip %0d marks %0d last %0d late_ok %0d left %0d",
               name, word, first, cursor, skip_allow, enable_marks.size(), have_last ? last.start : -1,
               late_ok, bursts_left);
    if (verbose)
      foreach (enable_marks[m])
        $display("  %s mark UI %0d, first events gap %0d %0d", name, enable_marks[m], chain.get(cursor).gap,
                 chain.get(cursor + 1).gap);
    if (bursts_left == 0)
      return 0;
    for (int index = cursor; index <= cursor + skip_allow; index++) begin
      fields = chain.get(index);
      candidate.start = start;
      candidate.length = fields.length;
      candidate.sign = fields.sign;
      candidate.index = index;
      placed = 0;
      late = 0;
      if (enable_marks.size() > 0) begin
        foreach (enable_marks[m]) begin
          if (enable_marks[m] + fields.gap == start)
            placed = 1;
          else if (late_ok && first == 0 && start > enable_marks[m] + fields.gap)
            late = 1;
        end
      end else if (have_last) begin
        spaced = last.start + last.length + fields.gap;
        if (spaced < last.start + MIN_START_SPACING_UI)
          spaced = last.start + MIN_START_SPACING_UI;
        if (start == spaced)
          placed = 1;
        else if (late_ok && first == 0 && start > spaced)
          late = 1;
      end else begin
        // Lost track after a reported error: take the burst where it is.
        placed = 1;
      end
      if (!placed && !late)
        continue;
      if (try_word(enc, ser, word, 1, 0, candidate, 1, 1)) begin
        accept_burst(candidate, now, late);
        return 1;
      end
      hypotheses = keep;
    end
    return 0;
  endfunction

  // ==========================================================================
  // Observation
  // ==========================================================================

  bit expander_on;
  bit stopping;
  bit marker_doubt;
  bit pushing_marks;

  function void observe(input logic [99:0] ser, input realtime now);
    lane_word_t  word;
    longint      index;
    logic [99:0] flips;
    bit          matched;
    int          place;
    logic [99:0] wanted;
    index = driven_count - (latency + 1);
    if (index < 0)
      return;
    word = history[index % 64];
    observed_count++;

    // Reset
    if (in_reset || reset_settle > 0) begin
      if (reset_settle > 0)
        reset_settle--;
      else if (ser != '0)
        fail("serdes word not zero in reset");
      return;
    end
    if (after_reset) begin
      if (ser == '0 && word.data != '0)
        return;
      after_reset = 0;
    end

    // Words given by a reference case
    if (index >= expected_first && index - expected_first < expected_ser.size()) begin
      place = int'(index - expected_first);
      wanted = expected_ser[place];
      if (wanted != ser)
        fail($sformatf("case word %0d: serdes %h, case %h", place, ser, wanted));
    end

    // Settings applied at marker words
    if (word.mark) begin
      branch_precode(index, 1);
      marker_enable(index, word);
    end

    // Transmit check
    matched = 0;
    if (try_word(word.data, ser, index, 1, plan_known, last, 0, 1)) begin
      matched = 1;
      if (plan_known && plan.start >= 50 * index && plan.start < 50 * index + 50)
        accept_burst(plan, now, plan_late);
    end else if (plan_known && plan.start >= 50 * index && plan.start < 50 * index + 50 && late_ok &&
                 try_word(word.data, ser, index, 1, 0, last, 0, 1)) begin
      matched = 1;
      plan_late = 1;
      plan.start = 50 * (index + 1);
    end else if (expander_on && !plan_known && discover_burst(word.data, ser, index, now)) begin
      matched = 1;
    end else if (stopping && try_word(word.data, ser, index, 0, 0, last, 0, 1)) begin
      matched = 1;
      stop_expander();
    end
    if (check_transmit) begin
      words_judged++;
      if (matched)
        words_matched++;
      else
        fail($sformatf("word %0d: serdes %h, encoder %h", index, ser, word.data));
    end
    if (!matched) begin
      // Carry on from the chain event that explains the word, if any, else
      // from the observed flips alone.
      plan_known = 0;
      late_ok = 1;
      skip_allow = 32;
      bursts_left = -1;
      if (expander_on && discover_burst(word.data, ser, index, now)) begin
        if (check_transmit && errors <= error_limit)
          $display("NOTE %s resynchronized at chain event %0d", name, last.index);
      end else begin
        have_last = 0;
        resync_hypotheses(word.data, ser);
      end
    end

    flips = ser ^ word.data;
    track_word(index, word, flips, now);
  endfunction

  // After an unexplained word no carried level is trusted, so every setting
  // starts again from the encoder levels.
  function void resync_hypotheses(input logic [99:0] enc, input logic [99:0] ser);
    logic [1:0] line;
    logic [1:0] injected;
    logic [99:0] unused;
    for (int h = 0; h < 4; h++)
      hypotheses[h].valid = 0;
    for (int p = 0; p < 2; p++) begin
      line = 0;
      injected = 0;
      unused = lane_transform(enc, bit'(p), '0, '0, line, injected);
      hypotheses[p] = '{valid: 1, precode: bit'(p), line_prev: line, injected_prev: injected};
    end
  endfunction

  // ==========================================================================
  // Enable at marker words
  // ==========================================================================

  function void marker_enable(input longint index, input lane_word_t word);
    bit in_doubt;
    in_doubt = index < enable_doubt_until;
    if (verbose)
      $display("  %s marker word %0d at %0t: request %0d enabled %0d expander %0d doubt until %0d",
               name, index, $realtime, enable_request, enabled, expander_on, enable_doubt_until);
    marker_doubt = index < enable_doubt_until + 28;
    if (enable_request) begin
      stopping = 0;
      if (!enabled || !expander_on) begin
        enabled = 1;
        first_close = 1;
        pushing_marks = 1;
        start_expander();
      end
      if (pushing_marks) begin
        enable_marks.push_back(50 * index + 5 * word.pos);
        if (!in_doubt)
          pushing_marks = 0;
        else
          late_ok = 1;
      end
    end else if (enabled) begin
      if (in_doubt) begin
        stopping = 1;
      end else begin
        enabled = 0;
        stop_expander();
      end
    end else if (in_doubt && enable_previous) begin
      // The old setting may still start the lane here, to stop it later.
      enabled = 1;
      first_close = 1;
      pushing_marks = 1;
      start_expander();
      enable_marks.push_back(50 * index + 5 * word.pos);
      late_ok = 1;
      stopping = 1;
    end
  endfunction

  function void start_expander();
    expander_on = 1;
    have_last = 0;
    plan_known = 0;
  endfunction

  function void stop_expander();
    if (expander_on && plan_known) begin
      cursor = plan.index;
      skip_allow = 1;
    end
    expander_on = 0;
    stopping = 0;
    plan_known = 0;
    have_last = 0;
    pushing_marks = 0;
    enable_marks.delete();
  endfunction

  // ==========================================================================
  // Pair tracking
  // ==========================================================================

  bit       tracking;
  bit       expect_valid;
  longint   expect_symbol;
  int       last_seq;
  int       last_number;
  bit       pair_open;
  int       open_number;
  bit       open_consistent;
  bit       open_clean;
  bit       open_doubt;
  bit       first_close;
  int       symbol_index;
  int       open_count [2];
  bit       open_limited [2];

  function int unwrap(input int seq, input int near);
    int delta;
    delta = (seq - near) & 8'hFF;
    if (delta >= 128)
      delta -= 256;
    return near + delta;
  endfunction

  // A pair number at or behind the lane's last close belongs to a pair that
  // the top has retired or will drop, so it leaves the pair records alone.
  bit       open_stale;
  bit       open_again;
  bit       have_closed;
  int       last_closed;

  function void close_pair(input bit consistent, input realtime now);
    pair_info pair;
    if (!pair_open)
      return;
    if (open_again) begin
      pair = pairs.get(open_number);
      pair.twice[lane] = 1;
      pair.count[lane][0] += open_count[0];
      pair.count[lane][1] += open_count[1];
      pair.limited[lane][0] |= open_limited[0];
      pair.limited[lane][1] |= open_limited[1];
      pair.close_seen[lane] = now;
    end
    if (open_stale) begin
      first_close = 0;
      pair_open = 0;
      return;
    end
    have_closed = 1;
    last_closed = open_number;
    pair = pairs.get(open_number);
    pair.closed[lane] = 1;
    pair.complete[lane] = open_consistent && consistent && open_clean;
    pair.restart[lane] = first_close;
    pair.doubtful[lane] = open_doubt || marker_doubt;
    pair.count[lane][0] = open_count[0];
    pair.count[lane][1] = open_count[1];
    pair.limited[lane][0] = open_limited[0];
    pair.limited[lane][1] = open_limited[1];
    pair.close_seen[lane] = now;
    if (pairs.verbose_closes && !pair.complete[lane])
      $display("  %s close %0d at %0t: opened consistent %0d, closed consistent %0d, clean %0d", name,
               open_number, now, open_consistent, consistent, open_clean);
    first_close = 0;
    pair_open = 0;
  endfunction

  function void open_pair(input int number, input bit consistent);
    pair_info pair;
    pair_open = 1;
    open_number = number;
    open_stale = have_closed && number <= last_closed;

    // A second close of a pair that the lane closed a few pairs ago still
    // finds that pair in the table, which stores both closes.
    open_again = open_stale && number > last_closed - 4 && pairs.known(number) && pairs.get(number).closed[lane];
    open_consistent = consistent;
    open_clean = !first_close;
    open_doubt = marker_doubt;
    symbol_index = 0;
    open_count = '{0, 0};
    open_limited = '{0, 0};
    if (open_stale)
      return;
    pair = pairs.get(number);
    pair.closed[lane] = 0;
    pair.doubtful[lane] = marker_doubt;
  endfunction

  function void track_word(input longint index, input lane_word_t word, input logic [99:0] flips,
                           input realtime now);
    int             records_taken;
    longint         symbol;
    logic [9:0]     value;
    bit             consistent;
    int             number;
    int             codeword;
    int             k;
    symbol_record_t record;
    pair_info       pair;
    records_taken = 0;
    for (int m = 0; m < SYMBOLS_PER_WORD; m++) begin
      symbol = 10 * index + m;
      value = flips[10*m +: 10];

      // Marker check
      if (word.mark && m == word.pos) begin
        consistent = expect_valid && symbol == expect_symbol && word.seq == ((last_seq + 1) & 8'hFF);
        if (expect_valid && !consistent)
          event_times[LANE_EVENT_MARKER].push_back(now);
        number = tracking ? unwrap(word.seq, last_number + 1) : word.number;
        close_pair(consistent, now);
        if (enabled)
          open_pair(number, consistent);
        tracking = 1;
        expect_valid = 1;
        expect_symbol = symbol + SYMBOLS_PER_PAIR;
        last_seq = word.seq;
        last_number = number;
      end else if (expect_valid && symbol == expect_symbol) begin
        event_times[LANE_EVENT_MARKER].push_back(now);
        close_pair(0, now);
        last_seq = (last_seq + 1) & 8'hFF;
        last_number++;
        if (enabled)
          open_pair(last_number, 0);
        expect_symbol = symbol + SYMBOLS_PER_PAIR;
      end

      // Symbol errors
      if (pair_open) begin
        codeword = symbol_index % 2;
        k = symbol_index / 2;
        if (value != 10'd0) begin
          open_count[codeword]++;
          if (records_taken < RECORDS_PER_CYCLE) begin
            records_taken++;
            record.lane = lane;
            record.codeword = codeword;
            record.k = k;
            record.value = int'(value);
            record.seen = now;
            if (!open_stale || open_again) begin
              pair = pairs.get(open_number);
              pair.records.push_back(record);
            end
          end else begin
            open_limited[codeword] = 1;
            event_times[LANE_EVENT_TRUNCATED].push_back(now);
          end
        end
        symbol_index++;
      end
    end
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  function void lane_reset_assert();
    if (verbose)
      $display("  %s reset at %0t, observed %0d driven %0d", name, $realtime, observed_count, driven_count);
    in_reset = 1;
    reset_settle = 2;
    if (pair_open) begin
      pair_info pair;
      pair = pairs.get(open_number);
      pair.closed[lane] = 0;
      pair.doubtful[lane] = 0;
    end
    // A close written in the last few cycles may or may not reach the top.
    if (tracking && pair_open && symbol_index < 80 && pairs.known(open_number - 1))
      pairs.get(open_number - 1).doubtful[lane] = 1;
    pair_open = 0;
    open_again = 0;
    have_closed = 0;
    tracking = 0;
    expect_valid = 0;
    enabled = 0;
    expander_on = 0;
    stopping = 0;
    pushing_marks = 0;
    have_last = 0;
    plan_known = 0;
    enable_marks.delete();
    skip_allow = 32;
    late_ok = 1;
    first_close = 1;
    for (int h = 0; h < 4; h++)
      hypotheses[h].valid = 0;
    hypotheses[0] = '{valid: 1, precode: 0, line_prev: 0, injected_prev: 0};
    for (int kind = 0; kind < LANE_EVENT_KINDS; kind++)
      event_times[kind].delete();
    burst_lengths.delete();
  endfunction

  function void lane_reset_release();
    if (verbose)
      $display("  %s release at %0t, driven %0d", name, $realtime, driven_count);
    in_reset = 0;
    after_reset = 1;
  endfunction

  // ==========================================================================
  // Lane counters
  // ==========================================================================

  realtime event_times [LANE_EVENT_KINDS][$];
  int      burst_lengths[$];

  function int count_between(input lane_event_kind_t kind, input realtime begin_time, input realtime end_time);
    int total;
    total = 0;
    foreach (event_times[kind][i])
      if (event_times[kind][i] > begin_time && event_times[kind][i] <= end_time)
        total++;
    return total;
  endfunction

  function int hist_between(input int bin, input realtime begin_time, input realtime end_time);
    int total;
    total = 0;
    foreach (event_times[LANE_EVENT_BURST][i])
      if (event_times[LANE_EVENT_BURST][i] > begin_time && event_times[LANE_EVENT_BURST][i] <= end_time &&
          burst_lengths[i] == bin + 1)
        total++;
    return total;
  endfunction

endclass
