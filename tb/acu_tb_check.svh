  // ACCEPTED FRAMES
  typedef struct {
    longint       cycle;      // cycle E, in which the frame is on the pins
    int           epoch;      // TIME epoch that gives its timestamp
    logic [127:0] data;
  } frame_entry_t;

  frame_entry_t frames[$];
  longint       last_accepted    = -100;
  longint       core_ready_cycle = 1 << 40;   // first cycle after a core reset in which ports act

  function bit core_busy();
    return pins.rst_n !== 1'b1 || pins.cycle < core_ready_cycle;
  endfunction

  // TIME EPOCHS
  // TIME(c) = c + offset within an epoch. A reset or a TIME write starts an epoch whose
  // offset is known only within a window until its first record fixes it.
  bit          epoch_known[$];
  logic [31:0] epoch_offset[$];
  logic [31:0] epoch_low[$];
  logic [31:0] epoch_high[$];

  function void new_epoch(logic [31:0] low, logic [31:0] high);
    epoch_known.push_back(0);
    epoch_offset.push_back('0);
    epoch_low.push_back(low);
    epoch_high.push_back(high);
  endfunction

  function int current_epoch();
    return epoch_known.size() - 1;
  endfunction

  function logic [31:0] frame_time(int index);
    return frames[index].cycle[31:0] + epoch_offset[frames[index].epoch];
  endfunction

  // EXPECTED RECORDS
  localparam int TRACE = 0;
  localparam int BUS   = 1;

  acu_record  expected[$];
  int         records_seen[2];          // by reader
  int         words_seen[2];
  bit         reader_has_time[2];
  logic [6:0] reader_upper[2];
  bit         reader_fresh[2];          // no word since the last core reset
  bit         measure_latency    = 0;
  int         worst_fail_latency = 0;
  bit         loose_records      = 0;   // records may be missing, as attempts may be dropped
  int         trace_kinds[$];           // kind and assertion of every trace record, in order

  function void reset_readers();
    foreach (reader_has_time[r]) begin
      reader_has_time[r] = 0;
      reader_fresh[r]    = 1;
    end
  endfunction

  function string reader_name(int reader);
    return reader == TRACE ? "trace" : "RECORD";
  endfunction

  // Takes one word from a reader, checks that it decodes, and matches a record.
  function void observe_word(int reader, logic [31:0] word);
    int          kind;
    int          assertion;
    logic [31:0] start;
    kind = word[31:30];
    words_seen[reader]++;
    if ($isunknown(word)) begin
      fail($sformatf("%s: word 0x%08h has unknown bits", reader_name(reader), word));
      return;
    end
    case (kind)
      KIND_STATUS: begin
        if (reader == TRACE) fail($sformatf("trace: status word 0x%08h on the stream", word));
        else if (word != 0) fail($sformatf("RECORD: status word 0x%08h is not 0", word));
        return;
      end
      KIND_TIME: begin
        if (word[29:7] != 0) fail($sformatf("%s: time word 0x%08h has bits 29:7 set", reader_name(reader), word));
        reader_has_time[reader] = 1;
        reader_upper[reader]    = word[6:0];
        reader_fresh[reader]    = 0;
        return;
      end
      default: ;
    endcase
    assertion = word[29:25];
    if (!reader_has_time[reader]) begin
      fail($sformatf("%s: record 0x%08h before any time word%s", reader_name(reader), word,
                     reader_fresh[reader] ? " since the core reset" : ""));
      return;
    end
    reader_fresh[reader] = 0;
    start                = {reader_upper[reader], word[24:0]};
    records_seen[reader]++;
    if (reader == TRACE) trace_kinds.push_back(kind * 32 + assertion);
    match_record(reader, kind, assertion, start);
  endfunction

  // Oldest expected record that a word fits, with known offsets and, for one epoch whose
  // offset is not known yet, a trial offset. Entries marked in skip are passed over.
  bit skip[int];

  function int find_record(int kind, int assertion, logic [31:0] start, int trial_epoch,
                           logic [31:0] trial_offset);
    int best;
    best = -1;
    foreach (expected[i]) begin
      if (expected[i].kind != kind || expected[i].assertion != assertion || skip.exists(i)) continue;
      if (best >= 0 && expected[i].frame >= expected[best].frame) continue;
      foreach (expected[i].starts[j]) begin
        int          index;
        int          epoch;
        logic [31:0] offset;
        index  = expected[i].starts[j];
        epoch  = frames[index].epoch;
        offset = start - frames[index].cycle[31:0];
        if (epoch_known[epoch] ? offset == epoch_offset[epoch] : (epoch == trial_epoch && offset == trial_offset)) begin
          best = i;
          break;
        end
      end
    end
    return best;
  endfunction

  typedef struct {
    int          reader;
    int          kind;
    int          assertion;
    logic [31:0] start;
    longint      cycle;
  } held_word_t;

  held_word_t held[$];    // records that wait for an epoch's offset

  function void match_record(int reader, int kind, int assertion, logic [31:0] start);
    int best;
    bit unknown;
    skip.delete();
    best = find_record(kind, assertion, start, -1, '0);
    if (best >= 0) begin
      take_record(best, reader, kind, pins.cycle);
      return;
    end
    unknown = 0;
    foreach (epoch_known[e]) if (!epoch_known[e]) unknown = 1;
    if (!unknown) begin
      unexpected_record(reader, kind, assertion, start);
      return;
    end
    held.push_back('{reader: reader, kind: kind, assertion: assertion, start: start, cycle: pins.cycle});
    settle_offsets(held.size() > 12);
  endfunction

  // Fixes an epoch's offset once exactly one offset in its window explains every held
  // record, or, when forced, the first that does.
  function void settle_offsets(bit forced);
    int          solutions;
    int          found_epoch;
    logic [31:0] found_offset;
    if (held.size() == 0) return;
    solutions = 0;
    foreach (epoch_known[e]) begin
      if (epoch_known[e]) continue;
      for (logic [31:0] offset = epoch_low[e]; ; offset++) begin
        bit fits;
        fits = 1;
        skip.delete();
        foreach (held[h]) begin
          int index;
          index = find_record(held[h].kind, held[h].assertion, held[h].start, e, offset);
          if (index < 0) begin
            fits = 0;
            break;
          end
          skip[index] = 1;
        end
        if (fits) begin
          solutions++;
          if (solutions == 1) begin
            found_epoch  = e;
            found_offset = offset;
          end
        end
        if (offset == epoch_high[e]) break;
      end
    end
    if (solutions == 0) begin
      foreach (held[h]) unexpected_record(held[h].reader, held[h].kind, held[h].assertion, held[h].start);
      held.delete();
      return;
    end
    if (solutions > 1 && !forced) return;
    if (solutions > 1) fail($sformatf("bench: %0d TIME offsets explain the first %0d records of an epoch", solutions, held.size()));
    epoch_known[found_epoch]  = 1;
    epoch_offset[found_epoch] = found_offset;
    foreach (held[h]) begin
      int index;
      skip.delete();
      index = find_record(held[h].kind, held[h].assertion, held[h].start, -1, '0);
      if (index >= 0) take_record(index, held[h].reader, held[h].kind, held[h].cycle);
      else unexpected_record(held[h].reader, held[h].kind, held[h].assertion, held[h].start);
    end
    held.delete();
  endfunction

  function void take_record(int index, int reader, int kind, longint seen_cycle);
    if (measure_latency && reader == TRACE && kind == KIND_FAIL) begin
      int latency;
      latency = int'(seen_cycle - frames[expected[index].frame].cycle);
      if (latency > worst_fail_latency) worst_fail_latency = latency;
    end
    expected.delete(index);
  endfunction

  function void unexpected_record(int reader, int kind, int assertion, logic [31:0] start);
    fail($sformatf("%s: unexpected %s record of assertion %0d, start time 0x%08h",
                   reader_name(reader), kind == KIND_FAIL ? "fail" : "pass", assertion, start));
    foreach (expected[i]) begin
      if (expected[i].assertion == assertion) $display("  waiting: %s", describe(expected[i]));
    end
  endfunction

  function string describe(acu_record entry);
    string text;
    text = $sformatf("%s of assertion %0d ended by frame %0d (cycle %0d), start times",
                     entry.kind == KIND_FAIL ? "fail" : "pass", entry.assertion, entry.frame,
                     frames[entry.frame].cycle);
    foreach (entry.starts[j]) begin
      int epoch;
      epoch = frames[entry.starts[j]].epoch;
      text  = {text, $sformatf(" %s0x%08h", epoch_known[epoch] ? "" : "~", frame_time(entry.starts[j]))};
    end
    return text;
  endfunction

  // TRACE MONITOR
  // trace_ready is set and the stream sampled at the falling edge of clk; a word moves at
  // the next rising edge when both are high.
  bit          trace_stall      = 0;     // hold trace_ready low
  int          trace_random_low = 0;     // percent of cycles with trace_ready low
  int          trace_burst_low  = 0;
  bit          trace_must_idle  = 0;     // TRACE_EN is 0 with an empty FIFO
  bit          trace_waiting    = 0;
  logic [31:0] trace_held;

  bit [31:0] trace_random_state = 32'h1234_5678;

  task monitor_trace();
    bit low;
    trace_random_state ^= trace_random_state << 13;
    trace_random_state ^= trace_random_state >> 17;
    trace_random_state ^= trace_random_state << 5;
    low                = trace_random_low > 0 && (trace_random_state % 100) < trace_random_low;
    if (trace_burst_low > 0) begin
      trace_burst_low--;
      low = 1;
    end else if (trace_random_low > 0 && (trace_random_state[31:20] == 0)) begin
      trace_burst_low = 40;
    end
    pins.trace_ready = !(trace_stall || low);
    if (pins.rst_n !== 1'b1) begin
      if (pins.trace_valid !== 1'b0) fail("trace: trace_valid high during rst_n");
      if (pins.xtrig_out !== 4'b0000) fail("xtrig: xtrig_out high during rst_n");
      trace_waiting = 0;
    end else if (!core_busy()) begin
      if (pins.trace_valid === 1'bx || pins.trace_valid === 1'bz) fail("trace: trace_valid unknown");
      if (trace_waiting) begin
        if (pins.trace_valid !== 1'b1) fail("trace: trace_valid fell before the word moved");
        else if (pins.trace_data !== trace_held) fail($sformatf("trace: trace_data changed from 0x%08h to 0x%08h while waiting", trace_held, pins.trace_data));
      end
      trace_waiting = 0;
      if (pins.trace_valid === 1'b1 && trace_must_idle) fail("trace: trace_valid high while TRACE_EN is 0");
      if (pins.trace_valid === 1'b1) begin
        if (pins.trace_ready) begin
          observe_word(TRACE, pins.trace_data);
        end else begin
          trace_waiting = 1;
          trace_held    = pins.trace_data;
        end
      end
    end
  endtask

  // CROSS-TRIGGER MONITOR
  // Each frame with failures of XTRIG assertions expects pulses in cycles E+3 to E+9.
  // In exact mode every pair with such a failure gives its own pulse cycle.
  typedef struct {
    longint cycle;
    logic [3:0] bits;
    int expected_pulses[4];
    int seen_pulses[4];
  } xtrig_entry_t;

  xtrig_entry_t xtrig_open[$];
  bit           xtrig_exact  = 0;
  int           xtrig_pulses = 0;

  function void expect_xtrig(longint frame_cycle);
    xtrig_entry_t entry;
    entry.cycle = frame_cycle;
    entry.bits  = '0;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      entry.expected_pulses[bit_index] = 0;
      entry.seen_pulses[bit_index]     = 0;
    end
    for (int pair = 0; pair < 4; pair++) begin
      logic [3:0] pair_bits;
      pair_bits = '0;
      for (int a = 0; a < 32; a++) begin
        if (model.fail_by_pair[pair][a]) pair_bits |= model.assert_cfg[a][7:4];
      end
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        if (pair_bits[bit_index]) entry.expected_pulses[bit_index]++;
      end
      entry.bits |= pair_bits;
    end
    if (entry.bits != 0) xtrig_open.push_back(entry);
  endfunction

  task monitor_xtrig();
    if (!core_busy()) begin
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        if (pins.xtrig_out[bit_index] === 1'b1) begin
          bit found;
          found = 0;
          xtrig_pulses++;
          foreach (xtrig_open[i]) begin
            if (xtrig_open[i].bits[bit_index] && pins.cycle >= xtrig_open[i].cycle + 3 &&
                pins.cycle <= xtrig_open[i].cycle + 9) begin
              xtrig_open[i].seen_pulses[bit_index]++;
              found = 1;
              break;
            end
          end
          if (!found) fail($sformatf("xtrig: unexpected pulse on bit %0d", bit_index));
        end else if (pins.xtrig_out[bit_index] !== 1'b0) begin
          fail($sformatf("xtrig: bit %0d unknown", bit_index));
        end
      end
      while (xtrig_open.size() > 0 && pins.cycle > xtrig_open[0].cycle + 9) begin
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
          if (!xtrig_open[0].bits[bit_index]) continue;
          if (xtrig_open[0].seen_pulses[bit_index] == 0) begin
            fail($sformatf("xtrig: no pulse on bit %0d within 9 cycles of the frame at cycle %0d",
                           bit_index, xtrig_open[0].cycle));
          end else if (xtrig_exact && xtrig_open[0].seen_pulses[bit_index] != xtrig_open[0].expected_pulses[bit_index]) begin
            fail($sformatf("xtrig: %0d pulse cycles on bit %0d for the frame at cycle %0d, expected %0d",
                           xtrig_open[0].seen_pulses[bit_index], bit_index, xtrig_open[0].cycle,
                           xtrig_open[0].expected_pulses[bit_index]));
          end
        end
        void'(xtrig_open.pop_front());
      end
    end
  endtask

  task monitor_core();
    forever begin
      @(negedge pins.clk);
      monitor_trace();
      monitor_xtrig();
    end
  endtask

  // PROBE DRIVER
  // Puts one frame on the pins for the current cycle; called at a falling edge of clk.
  // The model steps only for frames that the block must accept.
  function void frame_now(logic [127:0] data);
    pins.probe_valid = 1'b1;
    pins.probe_data  = data;
    if (core_busy() || !model.armed()) return;
    if (pins.cycle - last_accepted < 4) begin
      model.count_overrun();
      return;
    end
    last_accepted = pins.cycle;
    frames.push_back('{cycle: pins.cycle, epoch: current_epoch(), data: data});
    model.frame(data, frames.size() - 1);
    foreach (model.records[i]) expected.push_back(model.records[i]);
    expect_xtrig(pins.cycle);
  endfunction

  // Drives a frame at a falling edge of clk and returns gap cycles later, at a falling edge.
  task send_frame(logic [127:0] data, int gap = 4);
    if ($realtime != pins.last_fall) @(negedge pins.clk);
    frame_now(data);
    @(negedge pins.clk);
    pins.probe_valid = 1'b0;
    pins.probe_data  = random_frame();
    repeat (gap - 1) @(negedge pins.clk);
  endtask

  task idle(int cycles);
    repeat (cycles) @(negedge pins.clk);
  endtask

  // CORE RESET BOOKKEEPING
  // Records, pulses and time words in flight are lost in a core reset.
  function void core_reset_begin();
    core_ready_cycle = 1 << 40;
    settle_offsets(1);
    model.reset_core();
    expected.delete();
    xtrig_open.delete();
    reset_readers();
  endfunction

  // TIME(c) = c - release + d with a small d that the synchronizer and counter set.
  function void core_reset_end(longint release_cycle);
    new_epoch(32'(-release_cycle - 8), 32'(-release_cycle + 4));
    core_ready_cycle = release_cycle + 4;
  endfunction

  // DRAIN
  // Waits for every expected record; in loose mode leftovers are returned, not failed.
  task drain(int limit = 3000);
    int waited;
    waited = 0;
    while (expected.size() > 0 && waited < limit) begin
      @(negedge pins.clk);
      waited++;
    end
    idle(40);
    settle_offsets(1);
    if (!loose_records) begin
      foreach (expected[i]) begin
        fail($sformatf("record lost: %s", describe(expected[i])));
        if (i >= 5) break;
      end
      expected.delete();
    end
  endtask
