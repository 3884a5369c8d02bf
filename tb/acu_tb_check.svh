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
  bit         written_valid      = 0;   // a record was seen since the last core reset
  logic [6:0] written_epoch;            // start time bits 31:25 of the last record seen
  int         trace_kinds[$];           // kind and assertion of every trace record, in order

  function void reset_readers();
    foreach (reader_has_time[r]) begin
      reader_has_time[r] = 0;
      reader_fresh[r]    = 1;
    end
    written_valid = 0;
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
    written_epoch        = start[31:25];
    written_valid        = 1;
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
    text = $sformatf("%s of assertion %0d ended by frame %0d (cycle %0d), start time",
                     entry.kind == KIND_FAIL ? "fail" : "pass", entry.assertion, entry.frame,
                     frames[entry.frame].cycle);
    foreach (entry.starts[j]) begin
      int epoch;
      epoch = frames[entry.starts[j]].epoch;
      text  = {text, $sformatf(" %s0x%08h", epoch_known[epoch] ? "" : "~", frame_time(entry.starts[j]))};
    end
    return text;
  endfunction

  // FIFO LEVEL
  // Words that the records still to come take in the FIFO: one each, and a time word ahead of
  // them when their start times leave the epoch of the last record written. The records must
  // share one epoch, or the write order would decide the number of time words.
  function int waiting_words();
    int         words;
    logic [6:0] epoch;
    words = expected.size();
    foreach (expected[i]) begin
      logic [31:0] start;
      start = frame_time(expected[i].starts[0]);
      if (i > 0 && start[31:25] != epoch) begin
        fail("bench: the records that wait span two epochs");
        break;
      end
      epoch = start[31:25];
    end
    if (words > 0 && (!written_valid || epoch != written_epoch)) words++;
    return words;
  endfunction

  // Reads STATUS once the block is quiet. held is the number of words that the trace stream's
  // read stages hold, which FIFO_LEVEL leaves out.
  task check_fifo_level(int held);
    logic [31:0] value;
    int          level;
    level = waiting_words() - held;
    if (level < 0) level = 0;
    bus_read(ADDR_STATUS, value);
    if (int'(value[25:16]) != level || value[2] !== (level == 0) || value[3] !== (level == 512)) begin
      fail($sformatf("STATUS reads 0x%08h with %0d records waiting, expected FIFO_LEVEL %0d", value,
                     expected.size(), level));
    end
  endtask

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
    bit ready;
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
    ready = !(trace_stall || low);
    if (pins.trace_ready !== ready) pins.trace_ready = ready;
    if (pins.rst_n !== 1'b1) begin
      if (pins.trace_valid !== 1'b0) fail("trace: trace_valid high during rst_n");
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
  // xtrig_out is compared in every cycle with the hold of the one-cycle pulses that the model's
  // failures give, in cycle E+6+k for a failure in pair k. Where the model does not know the pair
  // of a failing slot, or a disarm in flight may remove the failures to come, one account is kept
  // for each outcome, and those that the pins contradict are dropped.
  // The account limit only bounds the run time. A cut keeps the head of the list, which may have
  // lost the outcome that the pins follow, and a false mismatch comes next. At 42 slots a random
  // run opened 1,291 accounts.
  localparam int XTRIG_SHOW     = 6;     // cycles from a frame on the pins to its pair 0 pulse
  localparam int XTRIG_ACCOUNTS = 4096;

  typedef struct {
    int     bit_index;
    longint start;
    int     length;
  } xtrig_run_t;

  acu_xtrig_guess xtrig_guesses[$];
  bit             xtrig_cutting     = 0;
  longint         xtrig_cut_until;            // last cycle in which the disarm can cut
  realtime        core_reset_time   = -1;
  int             xtrig_run[4];               // cycles high so far, by bit
  xtrig_run_t     xtrig_runs[$];
  int             xtrig_shortest    = 0;
  int             xtrig_known_fails = 0;
  int             xtrig_open_fails  = 0;

  function void xtrig_restart();
    acu_xtrig_guess guess;
    guess = new();
    xtrig_guesses.delete();
    xtrig_guesses.push_back(guess);
    xtrig_cutting = 0;
  endfunction

  // XTRIG WRITE IN FLIGHT
  // A failure marks its cycle with the XTRIG bits that its assertion has in the cycle before.
  // The model takes a write only at the end of its transfer, so an aligned write of one
  // assertion's XTRIG, whose cycle is known, is kept here from the cycle in which it holds.
  int         xtrig_written = -1;
  longint     xtrig_written_from;
  logic [3:0] xtrig_written_old;
  logic [3:0] xtrig_written_new;

  function void xtrig_write_at(int assertion, longint cycle, logic [3:0] new_bits);
    xtrig_written      = assertion;
    xtrig_written_from = cycle;
    xtrig_written_old  = model.assert_cfg[assertion][7:4];
    xtrig_written_new  = new_bits;
  endfunction

  function logic [3:0] xtrig_bits(logic [31:0] assertions, longint read_cycle);
    logic [3:0] bits;
    bits = '0;
    for (int a = 0; a < 32; a++) begin
      if (!assertions[a]) continue;
      if (a == xtrig_written) bits |= (read_cycle >= xtrig_written_from) ? xtrig_written_new : xtrig_written_old;
      else bits |= model.assert_cfg[a][7:4];
    end
    return bits;
  endfunction

  // Failures of assertions without XTRIG bits are left out, unless a write may give them some.
  function void xtrig_add(longint first, longint last, logic [31:0] assertions);
    for (int a = 0; a < 32; a++) begin
      if (model.assert_cfg[a][7:4] == 0 && a != xtrig_written) assertions[a] = 1'b0;
    end
    if (assertions == 0) return;
    foreach (xtrig_guesses[g]) begin
      if (!xtrig_guesses[g].cut) xtrig_guesses[g].waiting.push_back('{first: first, last: last, assertions: assertions});
    end
  endfunction

  function void expect_xtrig(longint frame_cycle);
    for (int pair = 0; pair < 4; pair++) begin
      for (int a = 0; a < 32; a++) begin
        if (model.fail_by_pair[pair][a] && model.assert_cfg[a][7:4] != 0) xtrig_known_fails++;
      end
      xtrig_add(frame_cycle + XTRIG_SHOW + pair, frame_cycle + XTRIG_SHOW + pair, model.fail_by_pair[pair]);
    end
    foreach (model.fail_open[i]) begin
      if (model.assert_cfg[model.fail_open[i]][7:4] != 0) xtrig_open_fails++;
      xtrig_add(frame_cycle + XTRIG_SHOW, frame_cycle + XTRIG_SHOW + model.last_pair(),
                32'(1) << model.fail_open[i]);
    end
  endfunction

  // The core performs a disarm in some cycle of its bus transfer. A frame accepted before that
  // cycle shows its last pulse at most nine cycles later, so a cut is possible until ten cycles
  // after the transfer ends.
  function void xtrig_disarm_begin();
    xtrig_cutting   = 1;
    xtrig_cut_until = 1 << 40;
  endfunction

  function void xtrig_disarm_end();
    xtrig_cut_until = pins.cycle + 10;
  endfunction

  // With the first disarmed cycle D known, a failure marks its cycle only when its step came in
  // D - 3 or earlier, that is when the mark falls in D + 1 or earlier.
  function void xtrig_disarm_at(longint disarmed);
    foreach (xtrig_guesses[g]) begin
      xtrig_failure_t kept[$];
      foreach (xtrig_guesses[g].waiting[i]) begin
        xtrig_failure_t entry;
        entry = xtrig_guesses[g].waiting[i];
        if (entry.first > disarmed + 1) continue;
        if (entry.last > disarmed + 1) entry.last = disarmed + 1;
        kept.push_back(entry);
      end
      xtrig_guesses[g].waiting = kept;
    end
  endfunction

  function void monitor_xtrig();
    logic [3:0]     seen;
    logic [3:0]     expected;
    acu_xtrig_guess first_option;
    acu_xtrig_guess next[$];
    bit             keys[string];
    int             count;

    // A reset that falls in this time step may not have reached the outputs yet.
    if (pins.rst_n !== 1'b1 && $realtime == core_reset_time) begin
      foreach (xtrig_run[i]) xtrig_run[i] = 0;
      return;
    end
    for (int i = 0; i < 4; i++) seen[i] = (pins.xtrig_out[i] === 1'b1);
    if ($isunknown(pins.xtrig_out)) fail($sformatf("xtrig: xtrig_out is %b", pins.xtrig_out));

    // PULSE LENGTHS
    for (int i = 0; i < 4; i++) begin
      if (seen[i]) begin
        xtrig_run[i]++;
      end else if (xtrig_run[i] > 0) begin
        if (pins.rst_n === 1'b1) begin
          xtrig_runs.push_back('{bit_index: i, start: pins.cycle - xtrig_run[i], length: xtrig_run[i]});
          if (xtrig_shortest == 0 || xtrig_run[i] < xtrig_shortest) xtrig_shortest = xtrig_run[i];
        end
        xtrig_run[i] = 0;
      end
    end

    // CUTS BY A DISARM
    if (xtrig_cutting) begin
      count = xtrig_guesses.size();
      for (int g = 0; g < count; g++) begin
        acu_xtrig_guess cut;
        if (xtrig_guesses[g].cut || xtrig_guesses[g].waiting.size() == 0) continue;
        cut     = xtrig_guesses[g].copy();
        cut.cut = 1;
        cut.waiting.delete();
        xtrig_guesses.push_back(cut);
      end
    end

    // OUTCOMES OF THIS CYCLE
    // A failure due now shows; one whose window is still open shows now or later.
    foreach (xtrig_guesses[g]) begin
      acu_xtrig_guess guess;
      int             role[$];
      int             open;
      logic [3:0]     bits[$];
      guess = xtrig_guesses[g];
      open  = 0;
      foreach (guess.waiting[i]) begin
        bits.push_back(xtrig_bits(guess.waiting[i].assertions, pins.cycle - 1));
        if (guess.waiting[i].first > pins.cycle) begin
          role.push_back(-1);
        end else if (guess.waiting[i].last <= pins.cycle) begin
          role.push_back(-2);
        end else if (bits[i] == 0) begin
          role.push_back(-1);
        end else if (open == 8) begin
          fail("bench: more than eight failures may show in one cycle");
          role.push_back(-2);
        end else begin
          role.push_back(open++);
        end
      end
      for (int choice = 0; choice < (1 << open); choice++) begin
        acu_xtrig_guess option;
        xtrig_failure_t later[$];
        logic [3:0]     hit;
        logic [3:0]     outputs;
        hit = '0;
        foreach (guess.waiting[i]) begin
          if (role[i] == -2 || (role[i] >= 0 && choice[role[i]])) hit |= bits[i];
          else later.push_back(guess.waiting[i]);
        end

        // An account with one outcome steps in place, which spares a copy in nearly every cycle.
        option         = (open == 0) ? guess : guess.copy();
        option.waiting = later;
        outputs        = option.hold.step(hit);
        if (first_option == null) begin
          first_option = option;
          expected     = outputs;
        end
        if (outputs == seen) next.push_back(option);
      end
    end

    if (next.size() == 0) begin
      string detail;
      detail = "";
      if (pins.rst_n !== 1'b1) detail = " in reset";
      if (xtrig_guesses.size() > 1) detail = {detail, $sformatf(", with %0d other accounts open", xtrig_guesses.size() - 1)};
      fail($sformatf("xtrig: xtrig_out is %b, expected %b%s", seen, expected, detail));
      for (int i = 0; i < 4; i++) begin
        if (seen[i] != expected[i]) first_option.hold.remaining[i] = seen[i] ? XTRIG_HOLD - 1 : 0;
      end
      next.push_back(first_option);
    end

    // Once the disarm has surely been performed, no failure that still waits can show.
    if (xtrig_cutting && pins.cycle >= xtrig_cut_until) begin
      foreach (next[g]) begin
        next[g].waiting.delete();
        next[g].cut = 0;
      end
      xtrig_cutting = 0;
    end

    xtrig_guesses.delete();
    foreach (next[g]) begin
      string key;
      if (next.size() > 1) begin
        key = next[g].key();
        if (keys.exists(key)) continue;
        keys[key] = 1;
      end
      xtrig_guesses.push_back(next[g]);
    end
    if (xtrig_guesses.size() > XTRIG_ACCOUNTS) begin
      fail($sformatf("bench: %0d cross-trigger accounts open", xtrig_guesses.size()));
      xtrig_guesses = xtrig_guesses[0:XTRIG_ACCOUNTS - 1];
    end
  endfunction

  // PORT LOG
  // Every word that moves on the trace stream and every change of xtrig_out is printed with its
  // cycle, so that runs in two simulators can be compared line by line.
  logic [3:0] logged_xtrig = 4'b0000;

  function void log_ports();
    if (pins.rst_n === 1'b1 && pins.trace_valid === 1'b1 && pins.trace_ready === 1'b1) begin
      $display("trace %0d %08h", pins.cycle, pins.trace_data);
    end
    if (pins.xtrig_out !== logged_xtrig) begin
      $display("xtrig %0d %b", pins.cycle, pins.xtrig_out);
      logged_xtrig = pins.xtrig_out;
    end
  endfunction

  task monitor_core();
    forever begin
      @(negedge pins.clk);
      monitor_trace();
      monitor_xtrig();
      log_ports();
    end
  endtask

  // PROBE DRIVER
  // Puts one frame on the pins for the current cycle; called at a falling edge of clk.
  // The model steps only for frames that the block must accept. A pin is written only when
  // it changes, because the simulator wakes the input process on every write through the
  // interface, and that costs another evaluation of the whole block.
  function void frame_now(logic [127:0] data);
    if (pins.probe_valid !== 1'b1) pins.probe_valid = 1'b1;
    if (pins.probe_data !== data) pins.probe_data = data;
    if (core_busy() || !model.armed()) return;
    if (pins.cycle - last_accepted < 4) begin
      model.count_overrun();
      return;
    end
    last_accepted = pins.cycle;
    frames.push_back('{cycle: pins.cycle, epoch: current_epoch(), data: data});
    model.frame(data, frames.size() - 1, pins.cycle);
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

  // Drives a frame in the given cycle and takes probe_valid down in the next.
  task frame_at(longint cycle, logic [127:0] data);
    while (pins.cycle < cycle) @(negedge pins.clk);
    if (pins.cycle != cycle) fail($sformatf("bench: cycle %0d has passed", cycle));
    frame_now(data);
    @(negedge pins.clk);
    pins.probe_valid = 1'b0;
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
    core_reset_time  = $realtime;
    xtrig_restart();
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
