// ============================================================================
// einj_pair_model.svh : codeword pair, accounting and log reference
// ============================================================================

typedef struct {
  int      lane;
  int      codeword;
  int      k;
  int      value;
  realtime seen;
  int      verdict;
} symbol_record_t;

typedef struct {
  bit complete;
  bit truncated;
  int kept;
  int errored;
  int seq;
} log_header_t;

// Margins for the log window, measured between the serdes port times of a
// record and of the close that retires the pair two before it. The window
// itself has no stated latency, so records inside the margins are not judged.
localparam realtime WINDOW_KEPT_NS = 20.0;
localparam realtime WINDOW_LOST_NS = 6.0;

class pair_info;

  int             number;
  bit             closed   [LANES];
  bit             complete [LANES];
  bit             restart  [LANES];
  bit             doubtful [LANES];
  bit             twice    [LANES];
  int             count    [LANES][2];
  bit             limited  [LANES][2];
  realtime        close_seen [LANES];
  symbol_record_t records[$];

  function new(input int number_in);
    number = number_in;
    for (int lane = 0; lane < LANES; lane++) begin
      closed[lane] = 0;
      complete[lane] = 0;
      restart[lane] = 0;
      doubtful[lane] = 0;
      twice[lane] = 0;
      close_seen[lane] = 0;
      count[lane][0] = 0;
      count[lane][1] = 0;
      limited[lane][0] = 0;
      limited[lane][1] = 0;
    end
  endfunction

endclass

class pair_model;

  pair_info pairs [int];
  bit       verbose;
  bit       verbose_closes;

  function pair_info get(input int number);
    if (!pairs.exists(number))
      pairs[number] = new(number);
    return pairs[number];
  endfunction

  function bit known(input int number);
    return pairs.exists(number);
  endfunction

  // A pair is judged only when every lane that takes part gave a close that
  // the bench can predict exactly.
  function bit certain(input int number, input logic [3:0] lanes);
    pair_info pair;
    pair = get(number);
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane] && pair.doubtful[lane])
        return 0;
    return 1;
  endfunction

  // A lane that stored two closes of the pair leaves it unpredicted.
  function bit classified(input int number, input logic [3:0] lanes);
    pair_info pair;
    pair = get(number);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane] && !(pair.closed[lane] && pair.complete[lane]))
        return 0;
      if (pair.twice[lane])
        return 0;
    end
    return lanes != 0;
  endfunction

  function int errored(input int number, input int codeword, input logic [3:0] lanes);
    pair_info pair;
    int       total;
    pair = get(number);
    total = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane] && pair.closed[lane])
        total += pair.count[lane][codeword];
    return total;
  endfunction

  // Counter increments of one retired pair, classified or not.
  function void pair_delta(input int number, input logic [3:0] lanes, input bit as_classified,
                           inout longint delta[COUNTERS]);
    int total;
    if (!as_classified) begin
      delta[CNT_UNPREDICTED]++;
      return;
    end
    for (int codeword = 0; codeword < 2; codeword++) begin
      total = errored(number, codeword, lanes);
      delta[CNT_CODEWORDS]++;
      if (total >= 16) begin
        delta[CNT_UNCORR]++;
      end else if (total > 0) begin
        delta[CNT_CORRECTED]++;
        delta[CNT_CORR_SYMS] += total;
      end
      delta[CNT_BIN0 + (total > 15 ? 15 : total)]++;
    end
  endfunction

  // Counter increments of the retired pairs first to last.
  function void counter_delta(input int first, input int last, input logic [3:0] lanes,
                              output longint delta[COUNTERS]);
    int total;
    foreach (delta[i])
      delta[i] = 0;
    for (int number = first; number <= last; number++) begin
      if (!classified(number, lanes)) begin
        delta[CNT_UNPREDICTED]++;
        continue;
      end
      for (int codeword = 0; codeword < 2; codeword++) begin
        total = errored(number, codeword, lanes);
        delta[CNT_CODEWORDS]++;
        if (total >= 16) begin
          delta[CNT_UNCORR]++;
        end else if (total > 0) begin
          delta[CNT_CORRECTED]++;
          delta[CNT_CORR_SYMS] += total;
        end
        delta[CNT_BIN0 + (total > 15 ? 15 : total)]++;
      end
    end
  endfunction

  // Window verdict for one record: 1 kept, 0 lost, -1 not judged.
  function int window_verdict(input symbol_record_t record, input int number,
                              input logic [3:0] lanes);
    pair_info older;
    realtime  retire;
    if (!pairs.exists(number - 2))
      return -1;
    older = pairs[number - 2];
    retire = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lanes[lane])
        continue;
      if (!older.closed[lane])
        return -1;
      if (older.close_seen[lane] > retire)
        retire = older.close_seen[lane];
    end
    if (record.seen >= retire + WINDOW_KEPT_NS)
      return 1;
    if (record.seen <= retire - WINDOW_LOST_NS)
      return 0;
    return -1;
  endfunction

  // Expected header and the records that may be logged. Fields that depend
  // on timing inside the window margins come back as -1.
  function void expected_entry(input int number, input int codeword, input logic [3:0] lanes,
                               output int complete, output int truncated, output int kept,
                               output int errored_symbols, output symbol_record_t arrived[$]);
    pair_info pair;
    int       surely;
    int       maybe;
    bit       lost;
    bit       limited;
    int       verdict;
    pair = get(number);
    arrived.delete();
    complete = classified(number, lanes);
    errored_symbols = complete ? errored(number, codeword, lanes) : -1;
    surely = 0;
    maybe = 0;
    lost = 0;
    limited = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane] && pair.limited[lane][codeword])
        limited = 1;
    foreach (pair.records[i]) begin
      if (pair.records[i].codeword != codeword || !lanes[pair.records[i].lane])
        continue;
      verdict = window_verdict(pair.records[i], number, lanes);
      if (verbose)
        $display("  pair %0d lane %0d k %0d value %03h seen %0t verdict %0d", number, pair.records[i].lane,
                 pair.records[i].k, pair.records[i].value, pair.records[i].seen, verdict);
      if (verdict == 1)
        surely++;
      else if (verdict == 0)
        lost = 1;
      else
        maybe++;
      if (verdict != 0) begin
        arrived.push_back(pair.records[i]);
        arrived[arrived.size() - 1].verdict = verdict;
      end
    end
    if (!complete) begin
      truncated = -1;
      kept = -1;
    end else if (maybe == 0) begin
      kept = (surely > LOG_RECORDS_PER_CW) ? LOG_RECORDS_PER_CW : surely;
      truncated = (limited || lost || surely > LOG_RECORDS_PER_CW) ? 1 : 0;
    end else begin
      kept = (surely >= LOG_RECORDS_PER_CW) ? LOG_RECORDS_PER_CW : -1;
      truncated = (limited || lost || surely > LOG_RECORDS_PER_CW) ? 1 : -1;
    end
  endfunction

  // Copied errors of a codeword, as the audit sees them.
  function void codeword_errors(input int number, input int codeword, input logic [3:0] lanes,
                                output int positions[$], output int values[$]);
    pair_info pair;
    pair = get(number);
    positions.delete();
    values.delete();
    foreach (pair.records[i])
      if (pair.records[i].codeword == codeword && lanes[pair.records[i].lane]) begin
        positions.push_back(4 * pair.records[i].k + pair.records[i].lane);
        values.push_back(pair.records[i].value);
      end
  endfunction

endclass
