  // CALIBRATION WORD
  localparam int          CALIBRATION_PC   = 255;
  localparam logic [31:0] CALIBRATION_WORD = instruction(30, 0, PASS, PASS, PASS, 0, 0);

  // RESETS
  // A simulated flop takes its asynchronous reset only on a falling edge, and from a random
  // start a synchronized reset net may already be low. The bench starts in test_mode, so the
  // inner reset nets follow the pins and fall with them before the first clock edge. test_mode
  // stays high for three clk edges, because the hresetn synchronizer into clk has no reset.
  task power_on();
    logic [31:0] value;
    #1;
    pins.rst_n   = 1'b0;
    pins.hresetn = 1'b0;
    core_reset_begin();
    repeat (3) @(negedge pins.clk);
    pins.test_mode = 1'b0;
    idle(6);
    @(posedge pins.hclk);
    #(2.0);
    pins.hresetn  = 1'b1;
    bus_transfers = 0;
    @(negedge pins.clk);
    pins.rst_n = 1'b1;
    core_reset_end(pins.cycle);
    repeat (10) @(negedge pins.hclk);
    bus_read(ADDR_CONFIG, value);
    if (value == 36 || value == 42 || value == 48) model.slots_per_group = value / 6;
    else fail($sformatf("CONFIG reads %0d slots", value));
    bus_write(ADDR_UCODE + 16'(4 * CALIBRATION_PC), CALIBRATION_WORD);
  endtask

  // Asserts rst_n for the given time from now; the bench forgets what the reset clears.
  task core_reset(real length_ns);
    pins.rst_n = 1'b0;
    core_reset_begin();
    #(length_ns);
    pins.rst_n = 1'b1;
    core_reset_end(pins.cycle);
  endtask

  // Asserts hresetn in the first half of an hclk cycle for a whole number of cycles.
  task bus_reset(int length_cycles);
    @(posedge pins.hclk);
    #(0.5 + (random_word() % 85) / 10.0);
    pins.hresetn = 1'b0;
    #(length_cycles * hclk_period);
    pins.hresetn  = 1'b1;
    bus_transfers = 0;
  endtask

  task both_resets(int bus_cycles);
    @(posedge pins.hclk);
    #(0.5 + (random_word() % 85) / 10.0);
    pins.hresetn = 1'b0;
    pins.rst_n   = 1'b0;
    core_reset_begin();
    #(bus_cycles * hclk_period);
    pins.hresetn  = 1'b1;
    pins.rst_n    = 1'b1;
    bus_transfers = 0;
    core_reset_end(pins.cycle);
  endtask

  // CONFIGURATION
  task write_if_changed(logic [15:0] address, logic [31:0] data);
    if (model.read(address) !== data) bus_write(address, data);
  endtask

  // Predicate p is true when frame bit p is set.
  task bit_predicates(int first, int last);
    for (int p = first; p <= last; p++) begin
      write_if_changed(ADDR_PRED + 16'(8 * p), pred_config(p / 16, OP_EQ));
      write_if_changed(ADDR_PRED + 16'(8 * p + 4), pred_value(1 << (p % 16), 1 << (p % 16)));
    end
  endtask

  task set_assertion(int a, logic [31:0] antecedent, bit report_pass, int xtrig, int start_pc);
    write_if_changed(ADDR_ASSERT + 16'(16 * a), antecedent);
    write_if_changed(ADDR_ASSERT + 16'(16 * a + 4), assert_config(1, report_pass, xtrig, start_pc));
  endtask

  task set_ucode(int pc, logic [31:0] word);
    if (model.armed()) fail("bench: microcode written while armed");
    write_if_changed(ADDR_UCODE + 16'(4 * pc), word);
  endtask

  task arm(bit trace_enable = 1);
    bus_write(ADDR_CTRL, CTRL_ARM | (trace_enable ? CTRL_TRACE_EN : 32'h0));
  endtask

  task disarm(bit trace_enable = 1);
    bus_write(ADDR_CTRL, trace_enable ? CTRL_TRACE_EN : 32'h0);
  endtask

  task rearm();
    disarm();
    arm();
  endtask

  // A frame whose low 32 bits, the bit predicates, are given; the rest is random.
  function logic [127:0] bits_frame(logic [31:0] bits);
    logic [127:0] data;
    data       = random_frame();
    data[31:0] = bits;
    return data;
  endfunction

  // Loads TIME and opens an epoch around the cycle in which the core performs the write.
  task load_time(logic [31:0] value);
    bus_write(ADDR_TIME, value);
    new_epoch(value - 32'(bus_end_cycle) - 3, value - 32'(bus_start_cycle) + 2);
  endtask

  // TIME in the current cycle, once a record has fixed the epoch's offset.
  function logic [31:0] time_now();
    if (!epoch_known[current_epoch()]) fail("bench: TIME is not known yet");
    return 32'(pins.cycle) + epoch_offset[current_epoch()];
  endfunction

  task check_time();
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    int          epoch;
    bus_read(ADDR_TIME, value);
    epoch = current_epoch();
    low   = 32'(bus_start_cycle) + (epoch_known[epoch] ? epoch_offset[epoch] : epoch_low[epoch]) - 2;
    high  = 32'(bus_end_cycle) + (epoch_known[epoch] ? epoch_offset[epoch] : epoch_high[epoch]) + 2;
    if (value - low > high - low) begin
      fail($sformatf("TIME reads 0x%08h, expected 0x%08h to 0x%08h", value, low, high));
    end
  endtask

  // STATUS against the model; the FIFO fields are checked when the FIFO must be empty.
  task check_status(bit fifo_empty);
    logic [31:0] value;
    bus_read(ADDR_STATUS, value);
    if (value[0] !== model.armed()) fail($sformatf("STATUS.ARMED is %b", value[0]));
    if (value[1] !== model.history_frozen) fail($sformatf("STATUS.FROZEN is %b", value[1]));
    if (fifo_empty && value[25:0] !== {10'd0, 12'd0, 2'b01, model.history_frozen, model.armed()}) begin
      fail($sformatf("STATUS reads 0x%08h with the FIFO empty", value));
    end
  endtask

  task check_counters(int first = 0, int last = 31);
    bus_check(ADDR_OVERRUNS);
    for (int a = first; a <= last; a++) bus_check(ADDR_ASSERT + 16'(16 * a + 8));
  endtask

  // SLOT FILLING
  // Fillers wait 4095 frames for a predicate that is never true and end silently, so each
  // keeps its slot with a key of its own.
  localparam int FILLER_PC   = 0;
  localparam int NEVER_BIT   = 31;

  task setup_fillers(int first_assertion, int first_bit, int count);
    set_ucode(FILLER_PC, instruction(NEVER_BIT, 0, PASS, WAIT, PASS, 0, 4095));
    for (int i = 0; i < count; i++) begin
      set_assertion(first_assertion + i, 32'(1) << (first_bit + i), 0, 0, FILLER_PC);
    end
  endtask

  // Fills free slots with fillers until the next lone attempt would land in the given pair.
  task fill_until_pair(int pair, int filler_bit, int gap = 8);
    forever begin
      int slot;
      slot = model.next_fill_slot();
      if (slot < 0) begin
        fail("bench: no free slot left while filling");
        return;
      end
      if (model.slot_pair(slot) == pair) return;
      send_frame(bits_frame(32'(1) << filler_bit), gap);
    end
  endtask

  // Sends empty frames until the rotation start s is not the given value.
  task avoid_rotation(int value);
    while (model.frames_since_arm % 32 == value) send_frame(bits_frame(0), 8);
  endtask

  // TRAFFIC
  task traffic(int count, int gap_low, int gap_high, logic [31:0] bit_mask);
    for (int i = 0; i < count; i++) begin
      logic [127:0] frame;
      frame = bits_frame(random_word() & bit_mask);
      send_frame(frame, random_range(gap_low, gap_high));
    end
  endtask

  // Predicates 0 to 15 and 30 are bit predicates. Assertions 0 to 3 pass on their first
  // step, 4 fails there when bit 12 is set, and 5 waits up to 3 frames for bit 13.
  localparam logic [31:0] SIMPLE_BITS = 32'h0000_303F;

  task simple_setup();
    bit_predicates(0, 15);
    set_ucode(1, instruction(14, 1, PASS, PASS, PASS, 0, 0));
    set_ucode(2, instruction(12, 0, FAIL, PASS, PASS, 0, 0));
    set_ucode(3, instruction(13, 0, PASS, WAIT, FAIL, 0, 3));
    for (int a = 0; a < 4; a++) set_assertion(a, 32'(1) << a, 1, 0, 1);
    set_assertion(4, 32'h10, 1, 4'b0001, 2);
    set_assertion(5, 32'h20, 1, 4'b0010, 3);
  endtask

  // CALIBRATION
  // Assertion 31 passes on the frame after one with bit 30 set. A lone such frame gives a
  // record with a single start time, which fixes the TIME offset of a new epoch.
  task calibrate_setup();
    bit_predicates(30, 30);
    set_assertion(31, 32'h4000_0000, 1, 0, CALIBRATION_PC);
  endtask

  task calibrate();
    calibrate_setup();
    if (model.ucode[0][CALIBRATION_PC] !== CALIBRATION_WORD) fail("bench: calibration microcode missing");
    if (!model.armed()) fail("bench: calibration frame while disarmed");
    send_frame(bits_frame(32'h4000_0000), 40);
    send_frame(bits_frame(32'h0), 40);
    drain(200);
  endtask

  // WORKLOAD
  // Exactly four assertions trigger on every frame (the set that frame bits 2:0 select),
  // and each attempt ends within five frames with a record.
  task workload_setup();
    for (int p = 0; p < 8; p++) begin
      write_if_changed(ADDR_PRED + 16'(8 * p), pred_config(0, OP_EQ));
      write_if_changed(ADDR_PRED + 16'(8 * p + 4), pred_value(16'h0007, p));
    end
    for (int p = 8; p < 32; p++) begin
      int op;
      int mask;
      int value;
      int masks[8];
      masks = '{16'h0001, 16'h0003, 16'h0100, 16'h0300, 16'h8000, 16'h00FF, 16'hFFFF, 16'h0F00};
      op    = random_range(0, 3);
      mask  = masks[random_range(0, 7)];
      value = (op < 2) ? (random_word() & mask) : (random_word() & mask) | 1;
      bus_write(ADDR_PRED + 16'(8 * p), pred_config(random_range(1, 7), op));
      bus_write(ADDR_PRED + 16'(8 * p + 4), pred_value(mask, value));
    end
    for (int a = 0; a < 32; a++) begin
      int pc;
      int p0;
      int p1;
      int p2;
      pc = 8 * a;
      p0 = random_range(8, 31);
      p1 = random_range(8, 31);
      p2 = random_range(8, 31);
      case (a % 5)
        0: begin
          bus_write(ADDR_UCODE + 16'(4 * pc), instruction(p0, 0, PASS, FAIL, PASS, 0, 0));
        end
        1: begin
          bus_write(ADDR_UCODE + 16'(4 * pc), instruction(p0, 0, PASS, WAIT, FAIL, 0, random_range(1, 3)));
        end
        2: begin
          bus_write(ADDR_UCODE + 16'(4 * pc), instruction(p0, 0, NEXT, FAIL, PASS, 0, 0));
          bus_write(ADDR_UCODE + 16'(4 * (pc + 1)), instruction(p1, 1, PASS, WAIT, FAIL, 0, 2));
        end
        3: begin
          bus_write(ADDR_UCODE + 16'(4 * pc), instruction(p0, 0, NEXT, JUMP, PASS, pc + 2, 0));
          bus_write(ADDR_UCODE + 16'(4 * (pc + 1)), instruction(p1, 0, PASS, FAIL, PASS, 0, 0));
          bus_write(ADDR_UCODE + 16'(4 * (pc + 2)), instruction(p2, 1, FAIL, PASS, PASS, 0, 0));
        end
        default: begin
          bus_write(ADDR_UCODE + 16'(4 * pc), instruction(p0, 0, NEXT, WAIT, PASS, 0, 3));
          bus_write(ADDR_UCODE + 16'(4 * (pc + 1)), instruction(p1, 0, PASS, WAIT, FAIL, 0, 2));
        end
      endcase
      bus_write(ADDR_ASSERT + 16'(16 * a), 32'(1) << (a / 4));
      bus_write(ADDR_ASSERT + 16'(16 * a + 4), assert_config(1, 1, (a % 3 == 0) ? random_range(0, 15) : 0, pc));
    end
  endtask

  task test_workload();
    longint first_cycle;
    longint last_cycle;
    int     sustained;
    int     accepted;
    logic [31:0] overruns;
    int     frame_cycles;

    power_on();
    workload_setup();
    arm();
    send_frame(bits_frame(random_word()), 40);
    send_frame(bits_frame(random_word()), 40);

    sustained   = 600;
    first_cycle = pins.cycle + 1;
    for (int i = 0; i < sustained; i++) begin
      if (i == sustained - 1) last_cycle = pins.cycle + 1;
      send_frame(random_frame(), 4);
    end
    drain(400);

    bus_read(ADDR_OVERRUNS, overruns);
    accepted     = sustained - int'(overruns[15:0]);
    frame_cycles = (accepted > 1) ? int'((last_cycle - first_cycle + accepted - 2) / (accepted - 1)) : 0;
    $display("FIGURE frame_cycles %0d", frame_cycles);
    $display("workload: %0d frames in %0d cycles, %0d records, %0d words on the trace",
             accepted, last_cycle - first_cycle, records_seen[TRACE], words_seen[TRACE]);
    if (frame_cycles != 4) fail($sformatf("frame_cycles is %0d, expected 4", frame_cycles));
    $display("FIGURE xtrig_min_pulse_cycles %0d", xtrig_shortest);
    $display("workload: %0d cross-trigger pulses", xtrig_runs.size());
    if (xtrig_runs.size() == 0) fail("workload: no cross-trigger pulse");
    else if (xtrig_shortest < XTRIG_HOLD) fail($sformatf("workload: a cross-trigger pulse of %0d cycles", xtrig_shortest));
    if (model.tight) fail("bench: the workload ran short of free slots in the model");
    check_counters();
    bus_check(ADDR_HIST_STATUS);
    check_status(1);
  endtask

  // LATENCY
  // Assertion 8 fails on its first step; fillers (assertions 0 to 3) push it into each pair.
  task test_latency();
    int gaps[2];
    int order_start;

    power_on();
    bit_predicates(0, 10);
    bit_predicates(NEVER_BIT, NEVER_BIT);
    setup_fillers(0, 0, 4);
    set_ucode(16, instruction(9, 0, FAIL, FAIL, FAIL, 0, 0));
    set_assertion(8, 32'h100, 0, 4'b0001, 16);
    measure_latency = 1;

    gaps = '{4, 24};
    foreach (gaps[g]) begin
      for (int pair = 0; pair < 4; pair++) begin
        int slot;
        if (pair == 3 && model.slots_per_group < 7) continue;
        rearm();
        fill_until_pair(pair, 0);
        send_frame(bits_frame(32'h100), gaps[g]);
        slot = model.pick_slot.size() > 0 ? model.pick_slot[0] : -1;
        if (slot < 0 || model.slot_pair(slot) != pair) begin
          fail($sformatf("bench: the failing attempt went to slot %0d, not pair %0d", slot, pair));
        end
        send_frame(bits_frame(32'h200), 30);
        drain(100);
        $display("latency: pair %0d, frames %0d apart, worst so far %0d cycles", pair, gaps[g], worst_fail_latency);
      end
    end
    measure_latency = 0;
    $display("FIGURE fail_latency_cycles %0d", worst_fail_latency);
    if (worst_fail_latency > 12) fail($sformatf("fail latency %0d cycles, limit 12", worst_fail_latency));
    if (worst_fail_latency == 0) fail("no fail latency was measured");

    // Failures go before passes. Two passes and two failures that step in one cycle, two in
    // each group, must leave with both failures first.
    disarm();
    set_ucode(32, instruction(9, 0, PASS, PASS, PASS, 0, 0));
    set_ucode(33, instruction(9, 0, FAIL, FAIL, FAIL, 0, 0));
    set_assertion(10, 32'h400, 1, 0, 32);
    set_assertion(11, 32'h400, 1, 0, 33);
    set_assertion(12, 32'h400, 1, 0, 32);
    set_assertion(13, 32'h400, 1, 0, 33);
    arm();
    order_start = trace_kinds.size();
    send_frame(bits_frame(32'h400), 8);
    send_frame(bits_frame(32'h200), 30);
    drain(100);
    if (trace_kinds.size() != order_start + 4) begin
      fail($sformatf("order: %0d records, expected 4", trace_kinds.size() - order_start));
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (trace_kinds[order_start + i] / 32 != KIND_FAIL) begin
          fail($sformatf("order: record %0d of the batch is a pass before a failure", i));
        end
      end
    end
    check_counters(0, 13);
  endtask

  // CROSS-TRIGGERS
  // Each case places waiting attempts in chosen pairs and fails them on two frames gap cycles
  // apart. Assertions 8 to 14 wait unbounded for bit 9, which the first frame carries, and 15
  // for bit 8, which the second carries. Their XTRIG bits differ. Assertions 16 and 17 wait
  // for bit 9 in a window of 4095 frames, so that the timer keeps two attempts of one assertion
  // apart.
  localparam int         WINDOW_PC = 22;
  localparam logic [3:0] XTRIG_OLD = 4'b0001;
  localparam logic [3:0] XTRIG_NEW = 4'b0100;

  task xtrig_setup();
    int xtrig_bits[8];
    bit_predicates(0, 19);
    bit_predicates(NEVER_BIT, NEVER_BIT);
    setup_fillers(0, 0, 4);
    set_ucode(20, instruction(9, 0, FAIL, WAIT, FAIL, 0, 0));
    set_ucode(21, instruction(8, 0, FAIL, WAIT, FAIL, 0, 0));
    set_ucode(WINDOW_PC, instruction(9, 0, FAIL, WAIT, FAIL, 0, 4095));
    xtrig_bits = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b0010, 4'b0000, 4'b0001};
    for (int i = 0; i < 8; i++) set_assertion(8 + i, 32'(1) << (10 + i), 1, xtrig_bits[i], (i < 7) ? 20 : 21);
    for (int i = 0; i < 2; i++) set_assertion(16 + i, 32'(1) << (18 + i), 1, XTRIG_OLD, WINDOW_PC);
  endtask

  task xtrig_place(int assertions[$], int pairs[$]);
    int order[4];
    order = '{3, 0, 1, 2};
    foreach (order[o]) begin
      foreach (assertions[i]) begin
        if (pairs[i] != order[o]) continue;
        fill_until_pair(pairs[i], 0);
        send_frame(bits_frame(32'(1) << (assertions[i] + 2)), 8);
        if (model.pick_slot.size() != 1 || model.pick_slot[0] < 0 ||
            model.slot_pair(model.pick_slot[0]) != pairs[i]) begin
          fail($sformatf("bench: assertion %0d not placed in pair %0d", assertions[i], pairs[i]));
        end
      end
    end
  endtask

  // Compares the pulses seen since run index first, in order of start and bit, with a list of
  // {bit, start, length}, where start counts from the given cycle.
  function void check_pulses(string name, int first, longint base, int pulses[$]);
    xtrig_run_t seen[$];
    string      seen_text;
    string      expected_text;
    for (int i = first; i < xtrig_runs.size(); i++) seen.push_back(xtrig_runs[i]);
    seen.sort() with (item.start * 4 + item.bit_index);
    seen_text = "";
    foreach (seen[i]) begin
      seen_text = {seen_text, $sformatf(" %0d@%0d+%0d", seen[i].bit_index, seen[i].start - base, seen[i].length)};
    end
    expected_text = "";
    for (int i = 0; i + 2 < pulses.size(); i += 3) begin
      expected_text = {expected_text, $sformatf(" %0d@%0d+%0d", pulses[i], pulses[i + 1], pulses[i + 2])};
    end
    if (seen_text != expected_text) begin
      fail($sformatf("xtrig: %s: pulses (bit@start+length)%s, expected%s", name, seen_text, expected_text));
    end
  endfunction

  task xtrig_case(string name, int assertions[$], int pairs[$], int pulses[$], int gap = 4);
    int     first;
    longint base;
    rearm();
    xtrig_place(assertions, pairs);
    first = xtrig_runs.size();
    send_frame(bits_frame(32'h200), gap);
    base = frames[frames.size() - 1].cycle;
    send_frame(bits_frame(32'h100), 30);
    drain(200);
    check_pulses(name, first, base, pulses);
  endtask

  // CORE RESET IN MID-PULSE
  // rst_n falls for the minimum length while bits 0 and 1 are high with cycles of their hold
  // left. The outputs must fall with it and stay low after the release, and the configuration
  // that the reset cleared is then written again for a new failure.
  task xtrig_reset_case();
    longint base;
    rearm();
    xtrig_place('{8, 9}, '{0, 2});
    send_frame(bits_frame(32'h200), 1);
    base = frames[frames.size() - 1].cycle;
    while (pins.cycle < base + 8) @(negedge pins.clk);
    if (pins.xtrig_out !== 4'b0011) fail($sformatf("xtrig: xtrig_out is %b before the core reset, expected 0011", pins.xtrig_out));
    #3;
    fork
      core_reset(4 * clk_period);
      begin
        #0.5;
        if (pins.xtrig_out !== 4'b0000) fail($sformatf("xtrig: xtrig_out is %b 0.5 ns after rst_n fell", pins.xtrig_out));
      end
    join
    @(negedge pins.clk);
    if (pins.xtrig_out !== 4'b0000) fail($sformatf("xtrig: xtrig_out is %b in the first cycle after the core reset", pins.xtrig_out));
    xtrig_setup();
    arm();
    calibrate();
    xtrig_case("single failure after a core reset", '{8}, '{0}, '{0, 6, 4});
  endtask

  // DISARM IN MID-PULSE
  // The disarm is an aligned write, so it reaches the core in the same cycle D after its base in
  // every round, and the frame that fails assertion 8 in pair 0 moves across D one offset at a
  // time. Where the failure survives the disarm its pulse must last four cycles, and otherwise
  // there must be none, with a single change between the two. A frame on the pins in D or later
  // is ignored, and a pulse that has begun is never removed, so the first offset without a pulse
  // lies between D - 6 and D. The seven offsets before it therefore include D - 7, whose pulse
  // begins in the cycle before the disarm and still has three cycles of its hold to run.
  localparam int DISARM_FIRST = 9;
  localparam int DISARM_LAST  = 22;

  task xtrig_disarm_case();
    string outcome;
    int    kept;
    int    absent;
    loose_records = 1;
    outcome       = "";
    kept          = 0;
    absent        = 0;
    for (int offset = DISARM_FIRST; offset <= DISARM_LAST; offset++) begin
      int          first;
      longint      base;
      int          ticket;
      logic [31:0] unused;
      bit          error;
      rearm();
      xtrig_place('{8}, '{0});
      first = xtrig_runs.size();
      xtrig_disarm_begin();
      post_aligned(ADDR_CTRL, CTRL_TRACE_EN, base, ticket);
      frame_at(base + offset, bits_frame(32'h200));
      bus_wait(ticket, unused, error);
      model.write(ADDR_CTRL, CTRL_TRACE_EN);
      xtrig_disarm_end();
      idle(20);
      expected.delete();
      if (xtrig_runs.size() > first) begin
        outcome = {outcome, "1"};
        if (absent > 0) fail($sformatf("xtrig: a pulse at offset %0d after an absent one (%s)", offset, outcome));
        kept++;
      end else begin
        outcome = {outcome, "0"};
        absent++;
      end
    end
    loose_records = 0;
    if (kept < 7 || absent < 2) fail($sformatf("xtrig: disarm offsets %0d to %0d gave %s, expected seven pulses, then two or more absent",
                                                  DISARM_FIRST, DISARM_LAST, outcome));
    $display("xtrig: disarm at offsets %0d to %0d, pulses %s", DISARM_FIRST, DISARM_LAST, outcome);
  endtask

  // ALIGNED WRITES TO THE CYCLE
  // TIME counts from a written value in the cycle after the core performs the write, and a lone
  // calibration frame then gives TIME in its own cycle, so an aligned TIME write shows the first
  // cycle after its base in which an aligned write holds. The bench takes this cycle to be the
  // same for every register, and measures it also for a write queued behind an aligned one.
  int aligned_landing = -1;
  int queued_landing  = -1;

  task find_landing(bit queued, output int landing);
    logic [31:0] value;
    longint      base;
    int          ticket;
    int          leading;
    logic [31:0] unused;
    bit          error;
    value = queued ? 32'h0200_0000 : 32'h0100_0000;
    if (queued) begin
      post_aligned(ADDR_UCODE_SELECT, {29'h0, model.ucode_select}, base, leading);
      ticket = bus_post(1, ADDR_TIME, value, 3'd2);
      bus_wait(leading, unused, error);
      if (error) fail("bus: UCODE_SELECT write gave ERROR");
    end else begin
      post_aligned(ADDR_TIME, value, base, ticket);
    end
    bus_wait(ticket, unused, error);
    if (error) fail("bus: a TIME write gave ERROR");
    new_epoch(value - 32'(bus_end_cycle) - 3, value - 32'(bus_start_cycle) + 2);
    calibrate();
    landing = -1;
    if (!epoch_known[current_epoch()]) fail("xtrig: the calibration frame fixed no TIME offset");
    else landing = int'(value - epoch_offset[current_epoch()] - 32'(base));
    if (queued) $display("xtrig: a queued write holds from cycle %0d after its base", landing);
    else $display("xtrig: an aligned write holds from cycle %0d after its base", landing);
  endtask

  // Pulses that marked cycles give, as {bit, start, length}. marks holds {bits, cycle} pairs, and
  // an output is high in each marked cycle and in the three after it.
  function void pulses_from_marks(int marks[$], output int pulses[$]);
    xtrig_run_t runs[$];
    pulses.delete();
    for (int b = 0; b < 4; b++) begin
      int cycles[$];
      for (int i = 0; i + 1 < marks.size(); i += 2) begin
        if (marks[i][b]) cycles.push_back(marks[i + 1]);
      end
      cycles.sort();
      foreach (cycles[c]) begin
        int top;
        top = runs.size() - 1;
        if (top >= 0 && runs[top].bit_index == b && cycles[c] <= runs[top].start + runs[top].length) begin
          runs[top].length = int'(cycles[c] - runs[top].start) + XTRIG_HOLD;
        end else begin
          runs.push_back('{bit_index: b, start: cycles[c], length: XTRIG_HOLD});
        end
      end
    end
    runs.sort() with (item.start * 4 + item.bit_index);
    foreach (runs[r]) begin
      pulses.push_back(runs[r].bit_index);
      pulses.push_back(int'(runs[r].start));
      pulses.push_back(runs[r].length);
    end
  endfunction

  // XTRIG WRITE BETWEEN TWO FAILURES OF ONE FRAME
  // An aligned write changes the XTRIG bits of one assertion from XTRIG_OLD to XTRIG_NEW, and
  // holds from cycle W. The frame that fails the attempts placed in the given pairs is on the
  // pins lead cycles before W. A failure in pair k of the frame at E marks cycle E+6+k with the
  // bits that its assertion has in E+5+k, the new ones when E+5+k is W or later. The fillers
  // stay from one round to the next, so the new attempts take the slots that the last ones left.
  task xtrig_write_round(int assertions[$], int pairs[$], int written, int lead);
    logic [15:0] address;
    longint      base;
    longint      holds;
    longint      frame_cycle;
    int          ticket;
    int          first;
    int          marks[$];
    int          pulses[$];
    logic [31:0] unused;
    bit          error;
    address = ADDR_ASSERT + 16'(16 * written + 4);
    xtrig_place(assertions, pairs);
    first = xtrig_runs.size();
    post_aligned(address, assert_config(1, 1, XTRIG_NEW, WINDOW_PC), base, ticket);
    holds       = base + aligned_landing;
    frame_cycle = holds - lead;
    xtrig_write_at(written, holds, XTRIG_NEW);
    frame_at(frame_cycle, bits_frame(32'h200));
    bus_wait(ticket, unused, error);
    if (error) fail($sformatf("bus: XTRIG write of assertion %0d gave ERROR", written));
    model.write(address, assert_config(1, 1, XTRIG_NEW, WINDOW_PC));
    drain(200);

    foreach (assertions[i]) begin
      bit new_bits;
      new_bits = assertions[i] == written && frame_cycle + 5 + pairs[i] >= holds;
      marks.push_back(new_bits ? XTRIG_NEW : XTRIG_OLD);
      marks.push_back(6 + pairs[i]);
    end
    pulses_from_marks(marks, pulses);
    check_pulses($sformatf("XTRIG of assertion %0d written to hold %0d cycles after the failing frame", written, lead),
                 first, frame_cycle, pulses);
    xtrig_written = -1;
    bus_write(address, assert_config(1, 1, XTRIG_OLD, WINDOW_PC));
  endtask

  // DISARM AROUND A FAILING STEP
  // An aligned disarm holds from cycle D, and assertion 8 fails in pair 0 with its step in
  // D - ahead. The failure path takes the armed state in three registers, so only a step in
  // D - 3 or earlier marks a cycle, whose pulse then runs its four cycles, and freezes the
  // history with the failing frame as its newest entry. The record path takes the armed state
  // once, at the step, so the failures of steps in D - 2 and D - 1 still reach the record FIFO
  // and a step in D gives no record.
  task xtrig_disarm_step_round(int ahead);
    longint       base;
    longint       disarmed;
    longint       frame_cycle;
    int           ticket;
    int           first;
    int           written;
    logic [127:0] overwritten;
    logic [31:0]  value;
    bit           error;
    bit           frozen;
    if (model.armed()) disarm();
    bus_write(ADDR_HIST_RESTART, 0);
    arm();
    xtrig_place('{8}, '{0});
    written     = model.history_count;
    overwritten = model.history[written % 256];
    first       = xtrig_runs.size();
    post_aligned(ADDR_CTRL, CTRL_TRACE_EN, base, ticket);
    disarmed    = base + aligned_landing;
    frame_cycle = disarmed - ahead - 2;
    frame_at(frame_cycle, bits_frame(32'h200));

    // outcomes that the model leaves to the bench
    frozen = ahead >= 3;
    xtrig_disarm_at(disarmed);
    if (ahead == 0) begin
      for (int i = expected.size() - 1; i >= 0; i--) begin
        if (expected[i].frame == frames.size() - 1) expected.delete(i);
      end
    end
    if (!frozen) begin
      model.history_count          = written;
      model.history_frozen         = 0;
      model.history[written % 256] = overwritten;
    end

    bus_wait(ticket, value, error);
    if (error) fail("bus: aligned disarm gave ERROR");
    model.write(ADDR_CTRL, CTRL_TRACE_EN);
    drain(200);
    if (frozen) check_pulses("disarm after a failing step in D - 3", first, frame_cycle, '{0, 6, 4});
    else check_pulses($sformatf("disarm after a failing step in D - %0d", ahead), first, frame_cycle, '{});
    bus_read(ADDR_HIST_STATUS, value);
    if (value[8] !== frozen || value[7:0] !== 8'(frozen ? written : written - 1)) begin
      fail($sformatf("xtrig: HIST_STATUS reads 0x%08h after a failing step in D - %0d, expected FROZEN %0d and NEWEST %0d",
                     value, ahead, frozen, 8'(frozen ? written : written - 1)));
    end
    check_status(0);
    if (frozen) check_history_frame(written % 256);
  endtask

  // RE-ARM AFTER A DISARM IN MID-PULSE
  // Assertions 8 (bit 0) and 12 (bits 0 and 1) fail in pairs 0 and L of one frame, whose pair L
  // step comes in D - 3, the last step that marks a cycle. Bit 0 is then high from E+6 to D+4 and
  // bit 1 from D+1 to D+4, across the disarm. The arm queued behind the disarm holds from cycle A,
  // and a frame in A places a new attempt of assertion 8, which the frame four cycles later fails
  // in its pair k: bit 0 is high again from A+10+k for four cycles and low in between. The bus
  // performs two writes at least 16 cycles apart, so the arm comes as early as the pins allow,
  // though only after the hold has run out.
  task xtrig_rearm_case();
    longint base;
    longint disarmed;
    longint armed_again;
    longint frame_cycle;
    int     ticket;
    int     arm_ticket;
    int     first;
    int     last;
    int     pair;
    int     marks[$];
    int     pulses[$];
    logic [31:0] unused;
    bit          error;
    last = model.last_pair();
    rearm();
    xtrig_place('{8, 12}, '{0, last});
    first = xtrig_runs.size();
    post_aligned(ADDR_CTRL, CTRL_TRACE_EN, base, ticket);
    arm_ticket  = bus_post(1, ADDR_CTRL, CTRL_ARM | CTRL_TRACE_EN, 3'd2);
    disarmed    = base + aligned_landing;
    armed_again = base + queued_landing;
    frame_cycle = disarmed - 5 - last;
    frame_at(frame_cycle, bits_frame(32'h200));
    xtrig_disarm_at(disarmed);
    while (pins.cycle < disarmed) idle(1);
    model.write(ADDR_CTRL, CTRL_TRACE_EN);
    while (pins.cycle < armed_again) idle(1);
    model.write(ADDR_CTRL, CTRL_ARM | CTRL_TRACE_EN);
    frame_at(armed_again, bits_frame(32'h400));
    pair = (model.pick_slot.size() == 1 && model.pick_slot[0] >= 0) ? model.slot_pair(model.pick_slot[0]) : -1;
    if (pair < 0) fail("bench: the attempt after the re-arm was not placed");
    frame_at(armed_again + 4, bits_frame(32'h200));
    bus_wait(ticket, unused, error);
    if (error) fail("bus: aligned disarm gave ERROR");
    bus_wait(arm_ticket, unused, error);
    if (error) fail("bus: arm behind the disarm gave ERROR");
    drain(200);

    marks = '{1, 6, 3, 6 + last};
    marks.push_back(1);
    marks.push_back(int'(armed_again - frame_cycle) + 10 + pair);
    pulses_from_marks(marks, pulses);
    check_pulses("re-arm after a disarm in mid-pulse", first, frame_cycle, pulses);
    $display("xtrig: re-arm holds %0d cycles after the disarm, and the pulse across the disarm ends in D+4",
             armed_again - disarmed);
  endtask

  // ARM AND DISARM TO THE CYCLE
  // Frames are on the pins in every cycle around an aligned arm that holds from A and an aligned
  // disarm that holds from D. Each accepted frame starts a calibration attempt that passes on the
  // next one, so the records give the cycles of the accepted frames. The block reads the armed
  // state in the cycle after a frame, so the frame in A - 1 is the first taken, and the one in
  // D - 1 is neither taken nor counted in OVERRUNS.
  // Nothing that a frame in D - 2 or later starts reaches the pins, so that edge shows only in
  // OVERRUNS. The frames before the disarm start in D - 13 - residue, which moves the spacing
  // check across D - 1, and OVERRUNS is read after each edge.

  // A record that its group would hand on in D or later is lost. A slot placed early offers
  // nothing before the end of E+7 of its frame, so the pass on the next frame's step is handed
  // on at E+8.
  function void drop_disarmed_records(longint disarmed);
    for (int i = expected.size() - 1; i >= 0; i--) begin
      int     pair;
      longint hand_on;
      pair    = model.slot_pair(expected[i].slot);
      hand_on = frames[expected[i].frame].cycle + 2 + pair;
      if (pair < 3 && hand_on < frames[expected[i].starts[0]].cycle + 8) hand_on = frames[expected[i].starts[0]].cycle + 8;
      if (hand_on >= disarmed) expected.delete(i);
    end
  endfunction

  // The model takes the CTRL write in the cycle in which the core performs it, because a frame
  // counts by the armed state of the cycle after it.
  // The block writes a frame into the history in its E+4 if still armed, so a disarm that holds
  // from D leaves out the frames taken from D - 4 on. The model writes each frame as it is
  // taken, so its history is set back to where it stood before them.
  task frames_every_cycle(longint first, longint last, longint write_cycle, logic [31:0] ctrl);
    int           kept_count;
    bit           kept_frozen;
    logic [127:0] kept_entries[4];
    while (pins.cycle < first) @(negedge pins.clk);
    if (pins.cycle != first) fail($sformatf("bench: cycle %0d has passed", first));
    while (pins.cycle <= last) begin
      if (!ctrl[0] && pins.cycle == write_cycle - 3) begin
        kept_count  = model.history_count;
        kept_frozen = model.history_frozen;
        foreach (kept_entries[i]) kept_entries[i] = model.history[(kept_count + i) % 256];
      end
      if (pins.cycle == write_cycle) begin
        if (!ctrl[0]) drop_disarmed_records(write_cycle + 1);
        model.write(ADDR_CTRL, ctrl);
      end
      frame_now({64'(pins.cycle), 64'h4000_0000});
      @(negedge pins.clk);
    end
    pins.probe_valid = 1'b0;
    if (!ctrl[0]) begin
      model.history_count  = kept_count;
      model.history_frozen = kept_frozen;
      foreach (kept_entries[i]) model.history[(kept_count + i) % 256] = kept_entries[i];
    end
  endtask

  task check_landing();
    int landing;
    find_landing(0, landing);
    if (landing != aligned_landing) fail($sformatf("bench: an aligned write moved from cycle %0d to %0d after its base",
                                                    aligned_landing, landing));
  endtask

  // The clocks drift against each other (2 ps every two hclk cycles at the applied periods), so
  // an aligned write lands a cycle later or earlier once the drift takes an hclk edge past a clk
  // edge. A round waits, where such a crossing could come within the next 0.6 ns of drift
  // (12 us), until it has passed, and measures the landing after that.
  task clear_of_crossing();
    realtime rise_time;
    real     period;
    real     step;
    real     drift;
    real     phase;
    real     ahead;
    @(posedge pins.clk);
    rise_time = pins.last_rise;
    @(posedge pins.clk);
    period    = pins.last_rise - rise_time;
    rise_time = pins.last_rise;
    step      = period / 4.0;
    drift     = 2.0 * hclk_period - 3.0 * period;
    do @(negedge pins.hclk); while (pins.hclk_cycle % 2 != 0);
    phase = $realtime - rise_time;
    phase = phase - step * $floor(phase / step);
    ahead = (drift < 0.0) ? phase : step - phase;
    if (drift != 0.0 && ahead < 0.6) idle(3 * int'($ceil((ahead + 0.05) / (drift < 0.0 ? -drift : drift))));
  endtask

  task arm_edge_round(int residue);
    longint      base;
    longint      armed_from;
    longint      disarmed_from;
    int          first_index;
    int          ticket;
    int          arm_overruns;
    logic [31:0] unused;
    bit          error;
    if (!model.armed()) arm();
    clear_of_crossing();
    find_landing(0, aligned_landing);
    disarm();
    bus_write(ADDR_OVERRUNS, 0);
    bus_write(ADDR_HIST_RESTART, 0);

    // ARM
    post_aligned(ADDR_CTRL, CTRL_ARM | CTRL_TRACE_EN, base, ticket);
    armed_from  = base + aligned_landing;
    first_index = frames.size();
    fork
      frames_every_cycle(armed_from - 4, armed_from + 9, armed_from - 1, CTRL_ARM | CTRL_TRACE_EN);
      bus_wait(ticket, unused, error);
    join
    if (error) fail("bus: aligned arm gave ERROR");
    arm_overruns = model.overruns;
    bus_check(ADDR_OVERRUNS);
    bus_write(ADDR_OVERRUNS, 0);

    // DISARM
    clear_of_crossing();
    find_landing(0, aligned_landing);
    post_aligned(ADDR_CTRL, CTRL_TRACE_EN, base, ticket);
    disarmed_from = base + aligned_landing;
    fork
      frames_every_cycle(disarmed_from - 13 - residue, disarmed_from + 3, disarmed_from - 1, CTRL_TRACE_EN);
      bus_wait(ticket, unused, error);
    join
    if (error) fail("bus: aligned disarm gave ERROR");
    drain(200);
    bus_check(ADDR_OVERRUNS);
    bus_check(ADDR_HIST_STATUS);
    check_history_frame(model.history_count == 0 ? 0 : (model.history_count - 1) % 256);
    $display("xtrig: frames in every cycle from A - 4 and from D - %0d: taken from A - %0d to D - %0d, OVERRUNS %0d and %0d",
             13 + residue, armed_from - frames[first_index].cycle, disarmed_from - last_accepted, arm_overruns, model.overruns);
  endtask

  task test_xtrig();
    int last;
    power_on();
    xtrig_setup();
    last = model.last_pair();

    // ONE FRAME
    xtrig_case("single failure", '{8}, '{0}, '{0, 6, 4});
    xtrig_case("two failures in one cycle", '{8, 12}, '{last, last}, '{0, 6 + last, 4, 1, 6 + last, 4});
    xtrig_case("pairs one cycle apart", '{9, 13}, '{last - 1, last}, '{1, 5 + last, 5});
    xtrig_case("pairs two cycles apart, no XTRIG bits", '{9, 13, 14}, '{0, 2, 1}, '{1, 6, 6});
    xtrig_case("every pair its own bit", '{8, 9, 10, 11}, '{0, 1, 2, last},
               '{0, 6, 4, 1, 7, 4, 2, 8, 4, 3, 6 + last, 4});
    xtrig_case("all four bits", '{8, 9, 10, 11}, '{1, 1, 1, 1}, '{0, 7, 4, 1, 7, 4, 2, 7, 4, 3, 7, 4});

    // TWO FRAMES
    xtrig_case("two cycles apart", '{8, 15}, '{2, 0}, '{0, 8, 6});
    xtrig_case("three cycles apart", '{8, 15}, '{1, 0}, '{0, 7, 7});
    xtrig_case("four cycles apart", '{8, 15}, '{0, 0}, '{0, 6, 8});
    xtrig_case("five cycles apart", '{8, 15}, '{0, 1}, '{0, 6, 4, 0, 11, 4});
    xtrig_case("five cycles apart, frames five apart", '{8, 15}, '{0, 0}, '{0, 6, 4, 0, 11, 4}, 5);

    // failures on back-to-back frames, whose windows overlap
    rearm();
    send_frame(bits_frame(32'h400), 4);
    send_frame(bits_frame(32'h0A00), 4);
    send_frame(bits_frame(32'h0200), 4);
    send_frame(bits_frame(32'h0), 30);
    drain(200);

    xtrig_disarm_case();
    xtrig_reset_case();

    // WRITES AND DISARMS TO THE CYCLE
    find_landing(0, aligned_landing);
    rearm();
    for (int lead = 4; lead <= 6 + last; lead++) xtrig_write_round('{16, 16}, '{0, last}, 16, lead);
    xtrig_write_round('{16, 17}, '{0, last}, 17, 5 + last);
    for (int ahead = 3; ahead >= 0; ahead--) xtrig_disarm_step_round(ahead);
    arm();
    find_landing(1, queued_landing);
    xtrig_rearm_case();
    arm();
    check_landing();

    for (int residue = 0; residue < 4; residue++) arm_edge_round(residue);
    arm();
    check_landing();
    $display("xtrig: %0d pulses", xtrig_runs.size());

    // PREDICATE OPERATIONS
    // Predicate 16 + p compares field p with 0x1230 by operation p % 4, through mask 0xFFF0
    // for odd p. Assertion 16 + p starts on it and passes at once, so each frame's records
    // show which predicates held. Every field of a frame carries the same value.
    disarm();
    for (int a = 0; a < 16; a++) write_if_changed(ADDR_ASSERT + 16'(16 * a + 4), 0);
    set_ucode(60, instruction(0, 0, PASS, PASS, PASS, 0, 0));
    for (int p = 0; p < 8; p++) begin
      bus_write(ADDR_PRED + 16'(8 * (16 + p)), pred_config(p, p % 4));
      bus_write(ADDR_PRED + 16'(8 * (16 + p) + 4), pred_value((p % 2) ? 16'hFFF0 : 16'hFFFF, 16'h1230));
      set_assertion(16 + p, 32'(1) << (16 + p), 1, 0, 60);
    end
    arm();
    begin
      logic [15:0] values[8];
      values = '{16'h1230, 16'h122F, 16'h1231, 16'h123F, 16'h1240, 16'h0000, 16'hFFFF, 16'h1220};
      foreach (values[v]) begin
        send_frame({8{values[v]}}, 8);
        send_frame({8{values[v]}}, 8);
      end
    end
    send_frame(bits_frame(32'h0), 30);
    drain(200);
    check_counters(16, 23);
  endtask

  // RESETS
  // Checks what a core reset must clear, with a write and read-back first.
  task check_after_core_reset();
    logic [31:0] value;
    bus_check(ADDR_CTRL);
    check_status(1);
    bus_check(ADDR_HIST_STATUS);
    check_counters(0, 7);
    for (int a = 0; a < 6; a++) begin
      bus_check(ADDR_ASSERT + 16'(16 * a));
      bus_check(ADDR_ASSERT + 16'(16 * a + 4));
    end
    for (int p = 0; p < 16; p++) bus_check(ADDR_PRED + 16'(8 * p + 4));
    bus_check(ADDR_UCODE_SELECT);
    bus_read(ADDR_RECORD, value);
    if (value !== 0) fail($sformatf("RECORD reads 0x%08h after a core reset", value));
    check_time();
  endtask

  // A write in the first hclk cycle after a reset: OKAY must mean performed, and an ERROR
  // from the core's reset must mean not performed.
  int release_okay = 0;
  int release_error = 0;

  task write_after_release(logic [15:0] address, logic [31:0] data, bit allow_error);
    logic [31:0] unused;
    logic [31:0] value;
    bit          error;
    bus_access(1, address, data, 3'd2, unused, error);
    if (error) release_error++;
    else release_okay++;
    if (error && !allow_error) fail($sformatf("write to 0x%04h after the reset gave ERROR", address));
    if (!error) model.write(address, data);
    bus_read(address, value);
    if (value !== model.read(address)) begin
      fail($sformatf("0x%04h reads 0x%08h after a write that ended %s, expected 0x%08h",
                     address, value, error ? "ERROR" : "OKAY", model.read(address)));
      model.write(address, value);
    end
  endtask

  task restart_simple();
    simple_setup();
    arm();
    calibrate();
  endtask

  task test_reset();
    logic [31:0] value;
    logic [31:0] unused;
    bit          error;

    power_on();
    restart_simple();

    // CORE RESET ALONE IN MID-TRAFFIC
    for (int round = 0; round < 2; round++) begin
      fork
        traffic(150, 4, 6, SIMPLE_BITS);
        begin
          idle(random_range(200, 400));
          #(random_word() % 13);
          core_reset(random_range(4, 10) * clk_period + 0.3);
          write_after_release(ADDR_PRED + 16'(8 * 5 + 4), random_word(), 1);
        end
      join
      check_after_core_reset();
      restart_simple();
      traffic(40, 4, 6, SIMPLE_BITS);
      drain();
    end

    // AHB RESET ALONE IN MID-TRAFFIC
    // The core must not notice: every record still arrives.
    fork
      traffic(200, 4, 6, SIMPLE_BITS);
      begin
        idle(random_range(100, 300));
        bus_reset(random_range(4, 8));
        write_after_release(ADDR_PRED + 16'(8 * 6 + 4), random_word(), 1);
        bus_check(ADDR_CTRL);
      end
    join
    drain();
    check_counters(0, 7);

    // BOTH RESETS IN MID-TRAFFIC
    fork
      traffic(120, 4, 6, SIMPLE_BITS);
      begin
        idle(random_range(100, 300));
        both_resets(random_range(4, 8));
        write_after_release(ADDR_PRED + 16'(8 * 7 + 4), random_word(), 1);
      end
    join
    check_after_core_reset();

    // MINIMUM LENGTHS
    // rst_n for 4 clk cycles, hresetn for 4 hclk cycles, then both for the longer.
    restart_simple();
    fork
      traffic(60, 4, 5, SIMPLE_BITS);
      begin
        idle(100);
        core_reset(4 * clk_period);
      end
    join
    write_after_release(ADDR_PRED + 16'(8 * 8 + 4), random_word(), 1);
    check_after_core_reset();
    restart_simple();
    fork
      traffic(60, 4, 5, SIMPLE_BITS);
      begin
        idle(100);
        bus_reset(4);
        write_after_release(ADDR_PRED + 16'(8 * 9 + 4), random_word(), 1);
      end
    join
    drain();
    fork
      traffic(60, 4, 5, SIMPLE_BITS);
      begin
        idle(100);
        both_resets(4);
      end
    join
    check_after_core_reset();

    // RANDOM START STATE
    // Random configuration and traffic with trace stalls and bus reads, cut at a random time.
    for (int round = 0; round < 2; round++) begin
      restart_simple();
      for (int p = 16; p < 30; p++) bus_write(ADDR_PRED + 16'(8 * p + 4), random_word());
      for (int a = 6; a < 12; a++) begin
        int xtrig;
        bus_write(ADDR_ASSERT + 16'(16 * a), random_word() & SIMPLE_BITS);
        xtrig = random_range(0, 15);
        bus_write(ADDR_ASSERT + 16'(16 * a + 4), assert_config(1, 1, xtrig, random_range(1, 3)));
      end
      trace_random_low = 30;
      fork
        traffic(200, 1, 6, SIMPLE_BITS);
        begin
          idle(random_range(150, 500));
          #(random_word() % 13);
          if (round == 0) core_reset(random_range(4, 9) * clk_period + 0.7);
          else both_resets(random_range(4, 6));
        end
        begin
          for (int i = 0; i < 6; i++) begin
            bus_read(ADDR_STATUS, value);
          end
        end
      join
      trace_random_low = 0;
      write_after_release(ADDR_PRED + 16'(8 * 10 + 4), random_word(), 1);
      check_after_core_reset();
    end

    // CORE RESET AND THE BRIDGE TOGGLES
    // After an odd and an even number of transfers the last one, an arm write, must not be
    // performed again after rst_n.
    for (int parity = 0; parity < 2; parity++) begin
      restart_simple();
      if ((bus_transfers + 1) % 2 != parity) bus_check(ADDR_CTRL);
      bus_write(ADDR_CTRL, CTRL_ARM | CTRL_TRACE_EN);
      if (bus_transfers % 2 != parity) fail("bench: transfer count has the wrong parity");
      idle(20);
      core_reset(random_range(4, 8) * clk_period + 0.4);
      write_after_release(ADDR_PRED + 16'(8 * 11 + 4), random_word(), 1);
      bus_check(ADDR_CTRL);
      check_status(1);
    end

    // rst_n in each cycle of a register write
    for (int offset = 0; offset < 14; offset++) begin
      logic [15:0] address;
      logic [31:0] data;
      address = ADDR_PRED + 16'(8 * (offset % 16) + 4);
      data    = random_word();
      @(negedge pins.hclk);
      fork
        bus_access(1, address, data, 3'd2, unused, error);
        begin
          @(posedge pins.hclk);
          repeat (offset) @(posedge pins.hclk);
          #(0.5 + (random_word() % 85) / 10.0);
          core_reset(random_range(4, 6) * clk_period);
        end
      join
      bus_read(address, value);
      if (value !== 0 && !(value === data && !error)) begin
        fail($sformatf("write cut by rst_n at hclk offset %0d ended %s and left 0x%08h",
                       offset, error ? "ERROR" : "OKAY", value));
      end
      model.write(address, value);
      write_after_release(address, random_word(), 0);
    end

    // CORE RESET WITH RECORDS QUEUED
    // Every word after the release must decode, a time word first.
    restart_simple();
    trace_stall = 1;
    traffic(40, 4, 4, 32'h0000_000F);
    idle(20);
    core_reset(6 * clk_period);
    trace_stall     = 0;
    trace_must_idle = 1;
    idle(40);
    trace_must_idle = 0;
    restart_simple();
    traffic(60, 4, 6, SIMPLE_BITS);
    drain();
    check_counters(0, 7);
    $display("reset: writes after release %0d OKAY, %0d ERROR; %0d records", release_okay, release_error,
             records_seen[TRACE]);
  endtask

  // AHB RESET
  // hresetn in each cycle of a register write, a microcode write and a RECORD read, then every
  // register and every microcode copy read back.
  bit cut_outcome;
  int writes_cut = 0;

  task cut_write(logic [15:0] address, logic [31:0] data, int offset, int length);
    logic [31:0] unused;
    bit          error;
    @(negedge pins.hclk);
    fork
      bus_access(1, address, data, 3'd2, unused, error);
      begin
        @(posedge pins.hclk);
        repeat (offset) @(posedge pins.hclk);
        #(0.5 + (random_word() % 85) / 10.0);
        pins.hresetn = 1'b0;
        #(length * hclk_period);
        pins.hresetn = 1'b1;
      end
    join
    bus_transfers = 0;
    if (bus_cut && !error) fail($sformatf("write to 0x%04h cut by hresetn at offset %0d ended OKAY", address, offset));
    cut_outcome = error;
    if (bus_cut) writes_cut++;
  endtask

  // CORE RESET AGAINST A MICROCODE WRITE
  // An aligned TIME write and a calibration frame give the cycle W in which the core performs an
  // aligned write, counted from the aligned base. A microcode write at the same alignment then
  // meets rst_n at a point given in ns from the rising edge that opens W. What the point allows
  // for the written word:
  //   before W   the core is in reset when it would write: ERROR, and every copy holds the old word
  //   inside W   the word is in doubt, any value in each copy; OKAY only with the new word in all
  //   after W    the macros took the write at the edge that ends W: the new word in every copy
  // A word in doubt may read any value, not only the old or the new one, because the reset can
  // shorten the clock edge at a macro while its chip select falls. Every other word keeps its
  // value, a write sent while rst_n is low ends with ERROR and changes nothing, and the first
  // write after the release is performed.
  typedef enum {CUT_BEFORE, CUT_INSIDE, CUT_AFTER} cut_place_t;

  typedef struct {
    int          word;
    logic [31:0] old_value;
    logic [31:0] new_value;
    real         point;
    cut_place_t  place;
    bit          placed;     // W was the same before and after the cut
    bit          error;
  } ucode_cut_t;

  ucode_cut_t  ucode_cuts[$];
  logic [31:0] cut_seen[int];        // by word and copy, 8 * word + copy
  int          next_cut_word = 64;   // clear of the words that the calibration and simple_setup use

  function bit image_holds(logic [31:0] data);
    foreach (model.ucode[copy, word]) begin
      if (model.ucode[copy][word] === data) return 1;
    end
    return 0;
  endfunction

  function logic [31:0] fresh_word();
    logic [31:0] data;
    do data = random_word(); while (image_holds(data));
    return data;
  endfunction

  // Distinct words, so that a word written to a wrong address shows.
  task make_image_distinct();
    for (int word = 1; word < 256; word++) begin
      for (int other = 0; other < word; other++) begin
        if (model.ucode[0][other] === model.ucode[0][word]) begin
          bus_write(ADDR_UCODE + 16'(4 * word), fresh_word());
          break;
        end
      end
    end
  endtask

  task find_write_cycle(output int delay);
    longint      base;
    int          ticket;
    logic [31:0] unused;
    bit          error;
    calibrate_setup();
    post_aligned(ADDR_TIME, '0, base, ticket);
    bus_wait(ticket, unused, error);
    if (error) fail("bus: aligned TIME write gave ERROR");
    new_epoch(32'(-bus_end_cycle) - 3, 32'(-bus_start_cycle) + 2);
    arm();
    calibrate();
    disarm();
    if (!epoch_known[current_epoch()]) fail("bench: no calibration record after an aligned TIME write");

    // A write of 0 in cycle W gives TIME 0 in cycle W + 1.
    delay = int'(32'hFFFF_FFFF - epoch_offset[current_epoch()] - 32'(base));
    if (delay < 10 || delay > 60) fail($sformatf("bench: an aligned write lands %0d cycles after its base", delay));
  endtask

  function string point_text(real point);
    if (point < 0.0) return $sformatf("%0.2f ns ahead of the cycle of the write", -point);
    if (point < clk_period) return $sformatf("%0.2f ns into the cycle of the write", point);
    return $sformatf("%0.2f ns after the cycle of the write", point - clk_period);
  endfunction

  task cut_by_core_reset(real point, bit hold, int delay);
    longint      base;
    int          ticket;
    int          word;
    logic [31:0] data;
    logic [31:0] unused;
    bit          error;
    bit          held_error;
    word = next_cut_word;
    next_cut_word += 3;
    data = fresh_word();
    post_aligned(ADDR_UCODE + 16'(4 * word), data, base, ticket);
    if (pins.cycle >= base + delay - 3) fail("bench: the microcode write came before the cut was set up");
    while (pins.cycle < base + delay - 3) @(posedge pins.clk);
    #(3 * clk_period + point);
    pins.rst_n = 1'b0;
    core_reset_begin();

    // Held: a write sent in reset. Otherwise the minimum length.
    if (hold) begin
      bus_wait(ticket, unused, error);
      bus_access(1, ADDR_UCODE + 16'(4 * (word + 1)), fresh_word(), 3'd2, unused, held_error);
      if (!held_error) fail($sformatf("microcode write to word %0d while rst_n is low ended OKAY", word + 1));
      pins.rst_n = 1'b1;
      core_reset_end(pins.cycle);
    end else begin
      #(4 * clk_period);
      pins.rst_n = 1'b1;
      core_reset_end(pins.cycle);
      bus_wait(ticket, unused, error);
    end

    ucode_cuts.push_back('{word: word, old_value: model.ucode[0][word], new_value: data, point: point,
                           place: point < 0.0 ? CUT_BEFORE : point < clk_period ? CUT_INSIDE : CUT_AFTER,
                           placed: 0, error: error});
    write_after_release(ADDR_UCODE + 16'(4 * (word + 2)), fresh_word(), 0);
  endtask

  // A cut whose W moved is repeated, since its point is then not known. The last four points
  // lie in the middle of W-2, W-1, W+1 and W+2 and are taken at the minimum length only.
  task cuts_by_core_reset();
    real points[11];
    int  delay;
    int  next_delay;
    points = '{-2.0 * clk_period - 0.2, -clk_period - 0.2, -0.2, 0.5, clk_period / 2.0 + 0.5,
               clk_period - 0.2, clk_period + 0.2,
               -1.5 * clk_period, -0.5 * clk_period, 1.5 * clk_period, 2.5 * clk_period};
    bus_write(ADDR_UCODE + 16'(4 * CALIBRATION_PC), CALIBRATION_WORD);
    make_image_distinct();
    find_write_cycle(delay);
    foreach (points[i]) begin
      for (int hold = 0; hold < (i < 7 ? 2 : 1); hold++) begin
        for (int attempt = 0; attempt < 3; attempt++) begin
          cut_by_core_reset(points[i], hold, delay);
          find_write_cycle(next_delay);
          ucode_cuts[$].placed = (next_delay == delay);
          delay = next_delay;
          if (ucode_cuts[$].placed) begin
            if (points[i] < 0.0 && !ucode_cuts[$].error) begin
              fail($sformatf("microcode write ended OKAY with rst_n %s", point_text(points[i])));
            end
            break;
          end
          if (attempt == 2) fail($sformatf("bench: W moved in three cuts at %0.2f ns", points[i]));
        end
      end
    end
  endtask

  // Keeps what each copy of a cut word reads; true when the word is one.
  function bit note_cut_word(int copy, int word, logic [31:0] value);
    foreach (ucode_cuts[i]) begin
      if (ucode_cuts[i].word == word) begin
        cut_seen[8 * word + copy] = value;
        return 1;
      end
    end
    return 0;
  endfunction

  function string word_outcome(ucode_cut_t cut, logic [31:0] value);
    if (value === cut.new_value) return "new";
    if (value === cut.old_value) return "old";
    return $sformatf("0x%08h", value);
  endfunction

  function void check_cuts();
    string text;
    int    moved;

    // Count the repeated cuts in a loop of their own. The sign-off bench's
    // simulator dropped an increment made just ahead of a continue and
    // printed a count of 0.
    moved = 0;
    foreach (ucode_cuts[i]) begin
      if (!ucode_cuts[i].placed) moved++;
    end

    foreach (ucode_cuts[i]) begin
      ucode_cut_t  cut;
      logic [31:0] expected;
      bit          wrong;
      string       copies;
      cut = ucode_cuts[i];
      if (!cut.placed) continue;
      text = {text, $sformatf(" %0.2f %s", cut.point, word_outcome(cut, cut_seen[8 * cut.word]))};
      if (cut.error) text = {text, " ERROR"};
      else text = {text, " OKAY"};
      expected = (cut.place == CUT_BEFORE) ? cut.old_value : cut.new_value;
      wrong    = 0;
      for (int copy = 0; copy < 6; copy++) begin
        copies = {copies, " ", word_outcome(cut, cut_seen[8 * cut.word + copy])};
        if (cut_seen[8 * cut.word + copy] !== expected) wrong = 1;
      end
      if (cut.place == CUT_INSIDE && cut.error) wrong = 0;
      if (wrong) begin
        string response;
        string expectation;
        response    = "OKAY";
        expectation = "the new word in every copy";
        if (cut.error) response = "ERROR";
        if (cut.place == CUT_BEFORE) expectation = "the old word, since a core in reset performs nothing";
        fail($sformatf("microcode word %0d reads%s in copies 0 to 5 after rst_n %s, which ended %s; expected %s",
                       cut.word, copies, point_text(cut.point), response, expectation));
      end
    end
    $display("ahb_reset: rst_n against a microcode write, in ns from the cycle of the write, with copy 0 and the response:%s; %0d cuts repeated after W moved",
             text, moved);
  endfunction

  // BUS REQUESTS CUT BY RST_N
  // Each kind of request meets a core reset of the minimum length in the middle of the cycles
  // R-2, R-1, R+1 and R+2, where R is the cycle in which the core takes the request, so every
  // point keeps half a cycle from the clk edges. The bridge reads rst_n through two flops and
  // still starts an access after a fall in R-2 or R-1, which must then end with ERROR and
  // change nothing. After R the target was reached before the reset cleared it, and the
  // transfer may end either way, but a read that ends OKAY must carry the old value. A fall
  // inside R meets a register that its own reset holds, and the microcode points cover it.
  // The microcode write takes these points in cuts_by_core_reset. A counter clear or a
  // history restart leaves its target as the reset does, so there only the response and the
  // first access after the release can differ.
  typedef enum {
    REQUEST_PRED_CFG,
    REQUEST_PRED_VALUE,
    REQUEST_ANTECEDENT,
    REQUEST_ASSERT_CFG,
    REQUEST_CTRL,
    REQUEST_UCODE_SELECT,
    REQUEST_OVERRUNS,
    REQUEST_DROPS,
    REQUEST_TIME,
    REQUEST_HIST_RESTART,
    REQUEST_UCODE_READ,
    REQUEST_RECORD_READ,
    REQUEST_HIST_READ,
    REQUEST_REGISTER_READ
  } request_kind_t;

  localparam int REQUEST_KINDS = 14;

  function string request_point(real point);
    int offset;
    offset = int'($floor(point / clk_period));
    if (offset < 0) return $sformatf("in R%0d", offset);
    return $sformatf("in R+%0d", offset);
  endfunction

  function string request_name(request_kind_t kind);
    string name;
    name = kind.name();
    return name.substr(8, name.len() - 1);
  endfunction

  function logic [31:0] fresh_bits(logic [31:0] mask, logic [31:0] other);
    logic [31:0] data;
    do data = random_word(); while ((data & mask) == 0 || (data & mask) == (other & mask));
    return data;
  endfunction

  // One record of assertion 31 waits in the FIFO behind its stored time word.
  task queue_one_record();
    calibrate_setup();
    bus_write(ADDR_CTRL, CTRL_ARM);
    trace_must_idle = 1;
    send_frame(bits_frame(32'h4000_0000), 4);
    send_frame(bits_frame(32'h0), 4);
    idle(20);
    bus_write(ADDR_CTRL, 32'h0);
  endtask

  task request_cut(request_kind_t kind, real point, int delay, output bit error);
    logic [15:0] address;
    logic [31:0] mask;
    logic [31:0] old_value;
    logic [31:0] data;
    logic [31:0] value;
    bit          write;
    longint      base;
    int          ticket;
    int          index;

    // TARGET
    index = random_range(0, 29);
    write = 1;
    mask  = '0;
    case (kind)
      REQUEST_PRED_CFG: begin
        address = ADDR_PRED + 16'(8 * index);
        mask    = 32'h37;
      end
      REQUEST_PRED_VALUE: begin
        address = ADDR_PRED + 16'(8 * index + 4);
        mask    = '1;
      end
      REQUEST_ANTECEDENT: begin
        address = ADDR_ASSERT + 16'(16 * index);
        mask    = '1;
      end
      REQUEST_ASSERT_CFG: begin
        address = ADDR_ASSERT + 16'(16 * index + 4);
        mask    = 32'hFFF3;
      end
      REQUEST_CTRL:         address = ADDR_CTRL;
      REQUEST_UCODE_SELECT: address = ADDR_UCODE_SELECT;
      REQUEST_OVERRUNS:     address = ADDR_OVERRUNS;
      REQUEST_DROPS:        address = ADDR_ASSERT + 16'(16 * index + 8);
      REQUEST_TIME:         address = ADDR_TIME;
      REQUEST_HIST_RESTART: address = ADDR_HIST_RESTART;
      REQUEST_UCODE_READ: begin
        address = ADDR_UCODE + 16'(4 * random_range(0, 255));
        write   = 0;
      end
      REQUEST_RECORD_READ: begin
        address = ADDR_RECORD;
        write   = 0;
      end
      REQUEST_HIST_READ: begin
        address = ADDR_HIST + 16'(4 * random_range(0, 3));
        write   = 0;
      end
      default: begin
        address = ADDR_PRED + 16'(8 * index + 4);
        write   = 0;
      end
    endcase

    // OLD VALUE
    // Not 0, so that a target that kept its state through the reset, or took the write
    // after it, cannot read as reset.
    data = random_word();
    case (kind)
      REQUEST_CTRL: begin
        bus_write(address, CTRL_TRACE_EN);
        data = CTRL_ARM | CTRL_TRACE_EN;
      end
      REQUEST_UCODE_SELECT: begin
        bus_write(address, 3);
        data = 5;
      end
      REQUEST_REGISTER_READ: bus_write(address, fresh_bits('1, '0));
      REQUEST_RECORD_READ:   queue_one_record();
      default: begin
        if (mask != 0) begin
          bus_write(address, fresh_bits(mask, '0));
          data = fresh_bits(mask, model.read(address));
        end
      end
    endcase
    old_value = model.read(address);
    if (!write && $isunknown(old_value)) fail($sformatf("bench: 0x%04h holds no known value", address));

    // CUT
    if (write) post_aligned(address, data, base, ticket);
    else post_aligned_read(address, base, ticket);
    if (pins.cycle >= base + delay - 3) fail("bench: the request came before the cut was set up");
    while (pins.cycle < base + delay - 3) @(posedge pins.clk);
    #(3 * clk_period + point);
    core_reset(4 * clk_period);
    bus_wait(ticket, value, error);
    if (!write && !error) begin
      if (kind == REQUEST_RECORD_READ ? value[31:30] != KIND_TIME : value !== old_value) begin
        fail($sformatf("read of 0x%04h with rst_n %s ended OKAY with 0x%08h, expected 0x%08h",
                       address, request_point(point), value, old_value));
      end
    end

    // FIRST ACCESS AFTER THE RELEASE
    // It reads the target, which must hold its reset value.
    case (kind)
      REQUEST_TIME:         check_time();
      REQUEST_HIST_RESTART: bus_check(ADDR_HIST_STATUS);
      REQUEST_RECORD_READ: begin
        bus_read(ADDR_RECORD, value);
        if (value !== 0) fail($sformatf("RECORD reads 0x%08h after a core reset", value));
        trace_must_idle = 0;
      end
      default: bus_check(address);
    endcase
  endtask

  string read_okay_text;

  // The rounds of one kind are repeated when W moved, and only then judged.
  task requests_cut_by_core_reset();
    real   points[4];
    int    delay;
    int    next_delay;
    string text;
    points = '{-1.5 * clk_period, -0.5 * clk_period, 1.5 * clk_period, 2.5 * clk_period};
    find_write_cycle(delay);
    for (int number = 0; number < REQUEST_KINDS; number++) begin
      request_kind_t kind;
      kind = request_kind_t'(number);
      for (int attempt = 0; attempt < 3; attempt++) begin
        bit responses[4];
        int okay_offset;
        foreach (points[i]) request_cut(kind, points[i], delay, responses[i]);
        // A read is also cut from R+3 on until one ends OKAY, so that its answer is checked.
        okay_offset = -1;
        if (kind >= REQUEST_UCODE_READ) begin
          int offset;
          bit error;
          error = responses[3];
          for (offset = 3; offset < 16 && error; offset++) request_cut(kind, (offset + 0.5) * clk_period, delay, error);
          if (error) fail($sformatf("bench: every %s read cut by rst_n up to R+15 ended with ERROR", request_name(kind)));
          else okay_offset = offset - 1;
        end
        find_write_cycle(next_delay);
        if (next_delay == delay) begin
          if (okay_offset >= 0) read_okay_text = {read_okay_text, $sformatf(" %s R+%0d", request_name(kind), okay_offset)};
          text = {text, " ", request_name(kind), " "};
          foreach (points[i]) begin
            text = {text, responses[i] ? "E" : "O"};
            if (points[i] < 0.0 && !responses[i]) begin
              fail($sformatf("%s request ended OKAY with rst_n %s", request_name(kind), request_point(points[i])));
            end
          end
          break;
        end
        delay = next_delay;
        if (attempt == 2) fail($sformatf("bench: W moved in three rounds of %s", request_name(kind)));
      end
    end
    $display("ahb_reset: requests with rst_n in the middle of R-2, R-1, R+1 and R+2, E for ERROR and O for OKAY:%s",
             text);
    $display("ahb_reset: first read that ended OKAY after a later rst_n:%s", read_okay_text);
  endtask

  // AHB RESET AGAINST A RECORD READ
  // hresetn falls in the given clk cycle, 0.5 ns clear of the clk edges and in the first half
  // of an hclk cycle, and stays low for the minimum of 4 hclk cycles.
  task bus_reset_in_cycle(longint cycle);
    realtime previous;
    realtime opening;
    realtime rise;
    realtime fall;
    if (pins.cycle >= cycle - 2) fail("bench: the read came before the AHB reset was set up");
    while (pins.cycle < cycle - 2) @(posedge pins.clk);
    previous = pins.last_rise;
    @(posedge pins.clk);
    opening = 2 * pins.last_rise - previous;
    @(posedge pins.hclk);
    rise = $realtime;
    fall = -1.0;
    for (int later = 0; later < 3 && fall < 0.0; later++) begin
      realtime low;
      realtime high;
      low  = rise + later * hclk_period + 0.5;
      high = rise + later * hclk_period + hclk_period / 2.0 - 0.5;
      if (low < opening + 0.5) low = opening + 0.5;
      if (high > opening + clk_period - 0.5) high = opening + clk_period - 0.5;
      if (low <= high) fall = (low + high) / 2.0;
    end
    if (fall < $realtime) fail("bench: no point for hresetn in the cycle");
    #(fall - $realtime);
    pins.hresetn = 1'b0;
    #(4 * hclk_period);
    pins.hresetn  = 1'b1;
    bus_transfers = 0;
  endtask

  // An odd transfer count leaves the request toggle high, so the reset clears it to a value
  // that the core half has not seen. That is the case in which a repeated access could pop a
  // second word.
  task record_read_cut(int delay, int ahead, output bit error, output logic [31:0] data);
    longint base;
    int     ticket;
    if (bus_transfers % 2 != 0) bus_check(ADDR_CTRL);
    post_aligned_read(ADDR_RECORD, base, ticket);
    bus_reset_in_cycle(base + delay + ahead);
    bus_wait(ticket, data, error);
    if (bus_cut && !error) fail($sformatf("RECORD read cut by hresetn in R+%0d ended OKAY", ahead));
  endtask

  function logic [31:0] record_word(int frame);
    logic [31:0] start;
    start = frame_time(frame);
    return {2'(KIND_PASS), 5'd31, start[24:0]};
  endfunction

  function void lose_record(int frame);
    foreach (expected[i]) begin
      if (expected[i].starts[0] == frame) begin
        expected.delete(i);
        return;
      end
    end
    fail($sformatf("bench: no record of frame %0d to lose", frame));
  endfunction

  task check_fifo_words(int level, string when);
    logic [31:0] value;
    logic [31:0] wanted;
    bus_read(ADDR_STATUS, value);
    wanted = {6'd0, 10'(level), 12'd0, 1'b0, level == 0, model.history_frozen, model.armed()};
    if (value !== wanted) fail($sformatf("STATUS reads 0x%08h %s, expected 0x%08h", value, when, wanted));
  endtask

  task settled_state_check();
    bus_check(ADDR_CTRL);
    bus_check(ADDR_OVERRUNS);
    bus_check(ADDR_ASSERT + 16'(16 * 31 + 4));
    bus_check(ADDR_ASSERT + 16'(16 * 31 + 8));
    bus_check(ADDR_PRED + 16'(8 * 30 + 4));
    bus_check(ADDR_HIST_STATUS);
    check_time();
  endtask

  // Records of assertion 31 wait in the FIFO with TRACE_EN at 0, one for each frame with
  // bit 30, in the order of those frames. hresetn falls in each cycle from R, in which the core
  // starts a RECORD read, until the read ends OKAY because its answer reached the slave first.
  // Each round must take out exactly one record, and the next read must return the record
  // after it.
  int record_cut_rounds = 0;
  int record_answer_cycle = 0;

  task record_reads_cut(int delay);
    int          sources[$];
    int          next;
    int          level;
    logic [31:0] value;
    bit          error;
    bus_write(ADDR_CTRL, CTRL_ARM);
    trace_must_idle = 1;
    for (int i = 0; i < 40; i++) begin
      send_frame(bits_frame(32'h4000_0000), 4);
      sources.push_back(frames.size() - 1);
    end
    send_frame(bits_frame(32'h0), 4);
    idle(20);
    bus_write(ADDR_CTRL, 32'h0);

    // The calibration took the stored time word to the trace, so the first read makes one.
    bus_read(ADDR_RECORD, value);
    observe_word(BUS, value);
    if (value[31:30] != KIND_TIME) fail($sformatf("RECORD reads 0x%08h, expected a time word", value));
    level = 40;
    check_fifo_words(level, "with the records queued");

    next = 0;
    record_answer_cycle = -1;
    for (int ahead = 0; ahead < 16 && record_answer_cycle < 0; ahead++) begin
      logic [31:0] data;
      record_read_cut(delay, ahead, error, data);
      record_cut_rounds++;
      if (error) begin
        lose_record(sources[next]);
      end else begin
        if (data !== record_word(sources[next])) begin
          fail($sformatf("RECORD read ended OKAY with 0x%08h after hresetn in R+%0d, expected 0x%08h",
                         data, ahead, record_word(sources[next])));
        end
        observe_word(BUS, data);
      end
      next++;
      level--;
      check_fifo_words(level, $sformatf("after hresetn in R+%0d", ahead));
      bus_read(ADDR_RECORD, value);
      if (value !== record_word(sources[next])) begin
        fail($sformatf("RECORD reads 0x%08h after hresetn in R+%0d, expected 0x%08h", value, ahead,
                       record_word(sources[next])));
      end
      observe_word(BUS, value);
      next++;
      level--;
      if (!error) record_answer_cycle = ahead;
    end
    if (record_answer_cycle < 0) fail("bench: every RECORD read up to R+15 was cut");

    // NOTHING ELSE CHANGED
    check_fifo_words(level, "after the cut reads");
    settled_state_check();
    trace_must_idle = 0;
    bus_write(ADDR_CTRL, CTRL_TRACE_EN);
    drain(1000);
  endtask

  // A core reset leaves the bus reader without a time word. The trace takes the stored one
  // into its read stages and holds it there with three records while trace_ready is low, so
  // a RECORD read makes a time word of its own, which takes nothing out. The round is then
  // cut like the one above. The core counts the time word as received once it has performed
  // the read, so the next read must return the oldest record without a time word again.
  int time_cut_rounds = 0;
  int time_answer_cycle = 0;
  int time_repeated = 0;
  int time_not_repeated = 0;

  task time_word_reads_cut(int delay);
    logic [31:0] value;
    logic [31:0] epoch_word;
    bit          error;
    time_answer_cycle = -1;
    for (int ahead = 0; ahead < 16 && time_answer_cycle < 0; ahead++) begin
      logic [31:0] data;
      core_reset(4 * clk_period);
      calibrate_setup();
      bus_write(ADDR_CTRL, CTRL_ARM | CTRL_TRACE_EN);
      trace_stall = 1;
      for (int i = 0; i < 6; i++) send_frame(bits_frame(32'h4000_0000), 4);
      send_frame(bits_frame(32'h0), 4);
      idle(20);
      bus_write(ADDR_CTRL, CTRL_TRACE_EN);
      check_fifo_words(3, "with four words in the trace stages");

      record_read_cut(delay, ahead, error, data);
      time_cut_rounds++;
      epoch_word = {2'(KIND_TIME), 23'd0, 7'(32'(frames[$].cycle) + epoch_low[current_epoch()] >> 25)};
      if (!error) begin
        if (data !== epoch_word) begin
          fail($sformatf("RECORD read ended OKAY with 0x%08h after hresetn in R+%0d, expected 0x%08h",
                         data, ahead, epoch_word));
        end
        observe_word(BUS, data);
      end
      check_fifo_words(3, $sformatf("after hresetn in R+%0d against a time word", ahead));

      // NEXT WORD
      bus_read(ADDR_RECORD, value);
      if (value === epoch_word) begin
        time_repeated++;
        fail($sformatf("RECORD read gave the time word 0x%08h again after hresetn in R+%0d cut the read that took it",
                       value, ahead));
        observe_word(BUS, value);
        bus_read(ADDR_RECORD, value);
      end else if (error) begin
        time_not_repeated++;
        reader_has_time[BUS] = 1;
        reader_upper[BUS]    = epoch_word[6:0];
        reader_fresh[BUS]    = 0;
      end
      if (value[31:30] != KIND_PASS || value[29:25] != 31) begin
        fail($sformatf("RECORD reads 0x%08h after hresetn in R+%0d against a time word, expected a pass of assertion 31",
                       value, ahead));
      end
      observe_word(BUS, value);
      check_fifo_words(2, "after the next record");
      trace_stall = 0;
      drain(1000);
      if (!error) time_answer_cycle = ahead;
    end
    if (time_answer_cycle < 0) fail("bench: every time word read up to R+15 was cut");
    settled_state_check();
  endtask

  // After a core reset the first record waits behind its stored time word while TRACE_EN is 0,
  // so a RECORD read takes out that time word. A read that hresetn cuts loses it, and the core
  // counts it as received, so the next read must give the record.
  int stored_time_cuts = 0;

  task stored_time_word_read_cut(int delay, int ahead);
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] epoch_word;
    bit          error;
    core_reset(4 * clk_period);
    queue_one_record();
    check_fifo_words(2, "with a stored time word and one record");
    record_read_cut(delay, ahead, error, data);
    epoch_word = {2'(KIND_TIME), 23'd0, 7'(32'(frames[$].cycle) + epoch_low[current_epoch()] >> 25)};
    if (error) begin
      stored_time_cuts++;
      reader_has_time[BUS] = 1;
      reader_upper[BUS]    = epoch_word[6:0];
      reader_fresh[BUS]    = 0;
    end else begin
      if (data !== epoch_word) begin
        fail($sformatf("RECORD read ended OKAY with 0x%08h after hresetn in R+%0d, expected the stored time word 0x%08h",
                       data, ahead, epoch_word));
      end
      observe_word(BUS, data);
    end
    check_fifo_words(1, $sformatf("after hresetn in R+%0d against a stored time word", ahead));
    bus_read(ADDR_RECORD, value);
    if (value[31:30] != KIND_PASS || value[29:25] != 31) begin
      fail($sformatf("RECORD reads 0x%08h after hresetn in R+%0d cut the read of a stored time word, expected a pass of assertion 31",
                     value, ahead));
    end
    observe_word(BUS, value);
    check_fifo_words(0, "after the record");
    trace_must_idle = 0;
    settled_state_check();
  endtask

  // Both sets of rounds are repeated when W moved.
  task reads_cut_by_bus_reset();
    int delay;
    int next_delay;
    for (int attempt = 0; attempt < 3; attempt++) begin
      core_reset(4 * clk_period);
      find_write_cycle(delay);
      record_reads_cut(delay);
      time_word_reads_cut(delay);
      stored_time_word_read_cut(delay, 0);
      stored_time_word_read_cut(delay, 5);
      find_write_cycle(next_delay);
      if (next_delay == delay) break;
      if (attempt == 2) fail("bench: W moved in three sets of RECORD reads cut by hresetn");
    end
    $display("ahb_reset: hresetn after the core started a RECORD read, %0d rounds, the answer reached the slave from R+%0d; against a time word, %0d rounds, from R+%0d, and the next read repeated it %0d times and gave the record %0d times; %0d reads of a stored time word cut",
             record_cut_rounds, record_answer_cycle, time_cut_rounds, time_answer_cycle, time_repeated,
             time_not_repeated, stored_time_cuts);
  endtask

  // TRANSFERS IN THE AHB RESET EXIT
  // hresetn falls 3 ns after an hclk edge and stays low for the minimum of 4 hclk cycles, with
  // no data phase of this slave open. Cycle 1 is the hclk cycle in which hresetn rises. Each
  // round addresses one transfer to the slave in one cycle, and another slave's ready
  // completes its address phase.
  localparam int          EXIT_FIRST_CYCLE = -2;
  localparam int          EXIT_LAST_CYCLE  = 7;
  localparam int          EXIT_ERROR_CYCLE = 4;                 // the exit's first ERROR cycle
  localparam int          EXIT_LIMIT       = 40;                // data cycles that a round waits
  localparam logic [15:0] EXIT_READ_TARGET  = ADDR_PRED + 16'(8 * 9 + 4);
  localparam logic [15:0] EXIT_WRITE_TARGET = ADDR_PRED + 16'(8 * 10 + 4);

  // A data phase that opens in reset waits and ends with the exit's ERROR in cycles 4 and 5.
  // A transfer addressed in cycle 3 or 4 gets its own response in the next cycle, both ERROR
  // cycles for a NONSEQ, so a NONSEQ of cycle 3 looks like the exit's ERROR. An empty result
  // stands for a normal access.
  function string exit_shape(bit nonseq, int cycle);
    string shape;
    shape = "";
    if (cycle < EXIT_ERROR_CYCLE - 1) begin
      for (int later = cycle + 1; later < EXIT_ERROR_CYCLE; later++) shape = {shape, "-"};
      return {shape, "eE"};
    end
    if (!nonseq) return "O";
    if (cycle <= EXIT_ERROR_CYCLE) return "eE";
    return "";
  endfunction

  function bit normal_shape(string shape);
    if (shape.len() < 2 || shape[shape.len() - 1] != "O") return 0;
    for (int i = 0; i < shape.len() - 1; i++) begin
      if (shape[i] != "-") return 0;
    end
    return 1;
  endfunction

  // kind 0 is a NONSEQ read, 1 a NONSEQ write and 2 an IDLE.
  task exit_round(int kind, int cycle, output string shape);
    string       names[3];
    string       expected;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    longint      rise_edge;
    bit          stray;
    bit          okay;

    names   = '{"read", "write", "IDLE"};
    address = (kind == 0) ? EXIT_READ_TARGET : (kind == 1) ? EXIT_WRITE_TARGET : ADDR_CTRL;
    data    = (kind == 1) ? random_word() : '0;
    while (bus_done != bus_posted) @(negedge pins.hclk);
    bus_direct     = 1;
    ready_by_owner = 1;
    update_ready();

    @(posedge pins.hclk);
    #3.0;
    pins.hresetn = 1'b0;
    rise_edge    = pins.hclk_cycle + 4;
    fork
      begin
        #(4 * hclk_period);
        pins.hresetn  = 1'b1;
        bus_transfers = 0;
      end
      begin
        do @(negedge pins.hclk); while (pins.hclk_cycle < rise_edge + cycle - 1);
        direct_transfer((kind == 2) ? 2'b00 : 2'b10, kind != 0, address, data, EXIT_LIMIT, shape,
                        read_data, stray);
      end
    join
    bus_direct     = 0;
    ready_by_owner = 0;
    update_ready();

    // RESPONSE
    expected = exit_shape(kind != 2, cycle);
    if (expected == "" ? !normal_shape(shape) : shape != expected) begin
      fail($sformatf("bus: %s in cycle %0d of the AHB reset exit has the data phase %s, expected %s",
                     names[kind], cycle, shape, (expected == "") ? "waits, then OKAY" : expected));
    end
    if (stray) fail($sformatf("bus: %s in cycle %0d of the AHB reset exit drove ahb_hrdata before its last cycle",
                              names[kind], cycle));
    okay = shape.len() > 0 && shape[shape.len() - 1] == "O";
    if (kind == 0 && okay && read_data !== model.read(address)) begin
      fail($sformatf("bus: read in cycle %0d of the AHB reset exit gave 0x%08h, expected 0x%08h",
                     cycle, read_data, model.read(address)));
    end
    if (kind == 1 && okay) model.write(address, data);

    // NEXT ACCESS
    // An ERROR must leave the target as it was.
    bus_check(address);
  endtask

  // A register read from its address phase to its last data cycle, at both phases of hclk
  // against clk.
  task measure_read_length();
    string       shape;
    logic [31:0] read_data;
    bit          stray;
    int          shortest;
    int          longest;
    shortest = EXIT_LIMIT + 1;
    longest  = 0;
    while (bus_done != bus_posted) @(negedge pins.hclk);
    bus_direct     = 1;
    ready_by_owner = 1;
    update_ready();
    for (int gap = 1; gap <= 8; gap++) begin
      repeat (gap) @(negedge pins.hclk);
      direct_transfer(2'b10, 0, EXIT_READ_TARGET, '0, EXIT_LIMIT, shape, read_data, stray);
      if (!normal_shape(shape) || stray || read_data !== model.read(EXIT_READ_TARGET)) begin
        fail($sformatf("bus: read of 0x%04h has the data phase %s and gave 0x%08h, expected 0x%08h",
                       EXIT_READ_TARGET, shape, read_data, model.read(EXIT_READ_TARGET)));
      end
      if (shape.len() + 1 < shortest) shortest = shape.len() + 1;
      if (shape.len() + 1 > longest) longest = shape.len() + 1;
    end
    bus_direct     = 0;
    ready_by_owner = 0;
    update_ready();
    $display("ahb_reset: a register read takes %0d to %0d hclk cycles from its address phase to its last data cycle, both counted",
             shortest, longest);
  endtask

  task transfers_in_bus_reset_exit();
    string text[3];
    string shape;
    bus_write(EXIT_READ_TARGET, 32'hA5C3_5A3C);
    bus_check(EXIT_READ_TARGET);
    measure_read_length();
    for (int kind = 0; kind < 3; kind++) begin
      text[kind] = "";
      for (int cycle = EXIT_FIRST_CYCLE; cycle <= EXIT_LAST_CYCLE; cycle++) begin
        exit_round(kind, cycle, shape);
        text[kind] = {text[kind], $sformatf(" %0d:%s", cycle, shape)};
      end
    end
    $display("ahb_reset: data phases of transfers addressed in each cycle of the AHB reset exit, hresetn rising in cycle 1");
    $display("ahb_reset: read%s", text[0]);
    $display("ahb_reset: write%s", text[1]);
    $display("ahb_reset: IDLE%s", text[2]);
  endtask

  task test_ahb_reset();
    logic [31:0] value;
    logic [31:0] old_value;
    int          cut_reads;
    int          missing;

    power_on();

    // FULL IMAGE
    for (int p = 0; p < 32; p++) begin
      bus_write(ADDR_PRED + 16'(8 * p), random_word());
      bus_write(ADDR_PRED + 16'(8 * p + 4), random_word());
    end
    for (int a = 0; a < 32; a++) begin
      bus_write(ADDR_ASSERT + 16'(16 * a), random_word());
      bus_write(ADDR_ASSERT + 16'(16 * a + 4), random_word());
    end
    for (int w = 0; w < 256; w++) bus_write(ADDR_UCODE + 16'(4 * w), random_word());
    bus_write(ADDR_UCODE_SELECT, 3);
    bus_write(ADDR_CTRL, CTRL_TRACE_EN);

    // REGISTER WRITES CUT
    for (int offset = 0; offset < 16; offset++) begin
      logic [15:0] address;
      logic [31:0] data;
      case (offset % 4)
        0: address = ADDR_PRED + 16'(8 * random_range(0, 31));
        1: address = ADDR_PRED + 16'(8 * random_range(0, 31) + 4);
        2: address = ADDR_ASSERT + 16'(16 * random_range(0, 31));
        default: address = ADDR_ASSERT + 16'(16 * random_range(0, 31) + 4);
      endcase
      data      = random_word();
      old_value = model.read(address);
      cut_write(address, data, offset, (offset % 3 == 0) ? 4 : random_range(4, 7));
      bus_read(address, value);
      model.write(address, data);
      if (value !== old_value && value !== model.read(address)) begin
        fail($sformatf("0x%04h reads 0x%08h after a write cut at offset %0d, expected 0x%08h or 0x%08h",
                       address, value, offset, old_value, model.read(address)));
      end
      if (!bus_cut && !cut_outcome && value !== model.read(address)) begin
        fail($sformatf("write to 0x%04h after hresetn ended OKAY but was not performed", address));
      end
      model.write(address, value);
    end

    // MICROCODE WRITES CUT
    for (int offset = 0; offset < 16; offset++) begin
      int          word;
      logic [31:0] data;
      logic [31:0] copies[6];
      word      = random_range(0, 255);
      data      = random_word();
      old_value = model.ucode[0][word];
      cut_write(ADDR_UCODE + 16'(4 * word), data, offset, (offset % 3 == 1) ? 4 : random_range(4, 7));
      for (int copy = 0; copy < 6; copy++) begin
        bus_write(ADDR_UCODE_SELECT, copy);
        bus_read(ADDR_UCODE + 16'(4 * word), copies[copy]);
      end
      for (int copy = 0; copy < 6; copy++) begin
        if (copies[copy] !== copies[0] || (copies[0] !== old_value && copies[0] !== data)) begin
          fail($sformatf("microcode word %0d copy %0d reads 0x%08h after a write cut at offset %0d, expected 0x%08h or 0x%08h in all",
                         word, copy, copies[copy], offset, old_value, data));
        end
      end
      if (!bus_cut && !cut_outcome && copies[0] !== data) begin
        fail($sformatf("microcode write %0d after hresetn ended OKAY but was not performed", word));
      end
      for (int copy = 0; copy < 6; copy++) model.ucode[copy][word] = copies[0];
    end

    // ADDRESS PHASE IN THE FIRST CYCLE AFTER RELEASE
    for (int round = 0; round < 3; round++) begin
      bus_reset(4 + round);
      write_after_release(ADDR_PRED + 16'(8 * round + 4), random_word(), 1);
    end

    // READ-BACK
    bus_check(ADDR_CTRL);
    bus_check(ADDR_UCODE_SELECT);
    for (int p = 0; p < 32; p++) begin
      bus_check(ADDR_PRED + 16'(8 * p));
      bus_check(ADDR_PRED + 16'(8 * p + 4));
    end
    for (int a = 0; a < 32; a++) begin
      bus_check(ADDR_ASSERT + 16'(16 * a));
      bus_check(ADDR_ASSERT + 16'(16 * a + 4));
      bus_check(ADDR_ASSERT + 16'(16 * a + 8));
    end

    // MICROCODE WRITES CUT BY RST_N
    cuts_by_core_reset();

    // MICROCODE READ-BACK
    for (int copy = 0; copy < 6; copy++) begin
      bus_write(ADDR_UCODE_SELECT, copy);
      for (int w = 0; w < 256; w++) begin
        bus_read(ADDR_UCODE + 16'(4 * w), value);
        if (note_cut_word(copy, w, value)) begin
          model.ucode[copy][w] = value;
        end else if (value !== model.ucode[copy][w]) begin
          fail($sformatf("microcode copy %0d word %0d reads 0x%08h, expected 0x%08h", copy, w, value, model.ucode[copy][w]));
        end
      end
    end
    check_cuts();

    // OTHER REQUESTS CUT BY RST_N
    requests_cut_by_core_reset();

    // RECORD READS CUT
    // A cut read may lose the one word that it popped, and nothing else.
    for (int p = 0; p < 32; p++) begin
      bus_write(ADDR_PRED + 16'(8 * p), pred_config(p / 16, OP_EQ));
      bus_write(ADDR_PRED + 16'(8 * p + 4), pred_value(1 << (p % 16), 1 << (p % 16)));
    end
    for (int a = 0; a < 32; a++) bus_write(ADDR_ASSERT + 16'(16 * a + 4), 0);
    bus_write(ADDR_UCODE + 16'(4 * CALIBRATION_PC), CALIBRATION_WORD);
    simple_setup();
    arm();
    calibrate();
    bus_write(ADDR_CTRL, CTRL_ARM);
    trace_must_idle = 1;
    traffic(40, 4, 6, 32'h0000_000F);
    idle(40);
    cut_reads = 0;
    for (int offset = 0; offset < 14; offset++) begin
      logic [31:0] data;
      bit          error;
      @(negedge pins.hclk);
      fork
        bus_access(0, ADDR_RECORD, '0, 3'd2, data, error);
        begin
          @(posedge pins.hclk);
          repeat (offset) @(posedge pins.hclk);
          #(0.5 + (random_word() % 85) / 10.0);
          pins.hresetn = 1'b0;
          #(4 * hclk_period);
          pins.hresetn = 1'b1;
        end
      join
      bus_transfers = 0;
      if (bus_cut && !error) fail($sformatf("RECORD read cut by hresetn at offset %0d ended OKAY", offset));
      if (error || bus_cut) begin
        cut_reads++;
      end else if (data[31:30] == KIND_PASS || data[31:30] == KIND_FAIL) begin
        // This reader's time words may be gone with a cut read, so only the kind is checked.
        foreach (expected[i]) begin
          if (expected[i].kind == data[31:30] && expected[i].assertion == data[29:25]) begin
            expected.delete(i);
            break;
          end
        end
      end
    end
    trace_must_idle = 0;
    loose_records   = 1;
    bus_write(ADDR_CTRL, CTRL_ARM | CTRL_TRACE_EN);
    drain(1500);
    missing = expected.size();
    if (missing > cut_reads) fail($sformatf("%0d records lost after %0d cut RECORD reads", missing, cut_reads));
    $display("ahb_reset: %0d writes cut, %0d RECORD reads cut, %0d records missing; writes after release %0d OKAY, %0d ERROR",
             writes_cut, cut_reads, missing, release_okay, release_error);
    expected.delete();
    loose_records = 0;

    // RECORD READS CUT BY HRESETN IN EACH CYCLE
    reads_cut_by_bus_reset();

    // TRANSFERS IN THE AHB RESET EXIT
    transfers_in_bus_reset_exit();
  endtask

  // BUS
  task test_bus();
    logic [31:0] value;
    logic [31:0] unused;
    bit          error;
    logic [15:0] unmapped[12];
    logic [2:0]  sizes[7];

    power_on();

    // RESET VALUES
    bus_check(ADDR_CTRL);
    check_status(1);
    bus_check(ADDR_OVERRUNS);
    bus_check(ADDR_UCODE_SELECT);
    bus_check(ADDR_HIST_STATUS);
    bus_check(ADDR_CONFIG);
    bus_read(ADDR_RECORD, value);
    if (value !== 0) fail($sformatf("RECORD reads 0x%08h with the FIFO empty", value));
    for (int p = 0; p < 32; p += 5) begin
      bus_check(ADDR_PRED + 16'(8 * p));
      bus_check(ADDR_PRED + 16'(8 * p + 4));
    end
    for (int a = 0; a < 32; a += 7) begin
      bus_check(ADDR_ASSERT + 16'(16 * a));
      bus_check(ADDR_ASSERT + 16'(16 * a + 4));
      bus_check(ADDR_ASSERT + 16'(16 * a + 8));
    end

    // READ AND WRITE WITH UNNAMED BITS SET
    for (int p = 0; p < 32; p++) begin
      bus_write(ADDR_PRED + 16'(8 * p), random_word());
      bus_write(ADDR_PRED + 16'(8 * p + 4), random_word());
    end
    for (int a = 0; a < 32; a++) begin
      bus_write(ADDR_ASSERT + 16'(16 * a), random_word());
      bus_write(ADDR_ASSERT + 16'(16 * a + 4), random_word() & ~32'h1);
    end
    bus_write(ADDR_UCODE_SELECT, 32'hFFFF_FFF9);
    bus_write(ADDR_CTRL, 32'hFFFF_FFFE);
    for (int p = 0; p < 32; p++) begin
      bus_check(ADDR_PRED + 16'(8 * p));
      bus_check(ADDR_PRED + 16'(8 * p + 4));
    end
    for (int a = 0; a < 32; a++) begin
      bus_check(ADDR_ASSERT + 16'(16 * a));
      bus_check(ADDR_ASSERT + 16'(16 * a + 4));
    end
    bus_check(ADDR_UCODE_SELECT);
    bus_check(ADDR_CTRL);

    // READ-ONLY AND CLEAR-ON-WRITE REGISTERS
    bus_write(ADDR_STATUS, 32'hFFFF_FFFF);
    bus_write(ADDR_HIST_STATUS, 32'hFFFF_FFFF);
    bus_write(ADDR_CONFIG, 32'h0000_0001);
    bus_write(ADDR_RECORD, 32'h8000_0000);
    bus_write(ADDR_OVERRUNS, 32'hFFFF_FFFF);
    bus_write(ADDR_ASSERT + 16'(16 * 3 + 8), 32'hFFFF_FFFF);
    check_status(1);
    bus_check(ADDR_HIST_STATUS);
    bus_check(ADDR_CONFIG);
    bus_check(ADDR_OVERRUNS);
    bus_check(ADDR_ASSERT + 16'(16 * 3 + 8));
    bus_read(ADDR_RECORD, value);
    if (value !== 0) fail($sformatf("RECORD reads 0x%08h after a write to it", value));

    // A write to the history is ignored.
    bus_write(ADDR_HIST + 16'h0010, 32'hFFFF_FFFF);
    bus_check(ADDR_HIST_STATUS);

    // ERROR RESPONSES
    // Each must leave the addressed register as it was.
    sizes = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};
    foreach (sizes[i]) begin
      bus_access(1, ADDR_CTRL, CTRL_ARM, sizes[i], unused, error);
      if (!error) fail($sformatf("write of size %0d gave OKAY", sizes[i]));
      bus_access(0, ADDR_PRED + 16'h4, '0, sizes[i], value, error);
      if (!error) fail($sformatf("read of size %0d gave OKAY", sizes[i]));
    end
    for (int offset = 1; offset < 4; offset++) begin
      bus_access(1, ADDR_CTRL + 16'(offset), CTRL_ARM, 3'd2, unused, error);
      if (!error) fail($sformatf("unaligned write at offset %0d gave OKAY", offset));
      bus_access(0, ADDR_PRED + 16'(4 + offset), '0, 3'd2, value, error);
      if (!error) fail($sformatf("unaligned read at offset %0d gave OKAY", offset));
    end
    unmapped = '{16'h0024, 16'h0028, 16'h00FC, 16'h0400, 16'h0FFC, 16'h1400, 16'h1FFC,
                 16'h3000, 16'h4000, 16'h8000, 16'hC000, 16'hFFFC};
    foreach (unmapped[i]) begin
      bus_access(1, unmapped[i], 32'hFFFF_FFFF, 3'd2, unused, error);
      if (!error) fail($sformatf("write to unmapped 0x%04h gave OKAY", unmapped[i]));
      bus_access(0, unmapped[i], '0, 3'd2, value, error);
      if (!error) fail($sformatf("read of unmapped 0x%04h gave OKAY", unmapped[i]));
    end
    for (int a = 0; a < 32; a++) begin
      bus_access(1, ADDR_ASSERT + 16'(16 * a + 12), 32'hFFFF_FFFF, 3'd2, unused, error);
      if (!error) fail($sformatf("write to reserved 0x%04h gave OKAY", ADDR_ASSERT + 16'(16 * a + 12)));
      if (a % 8 == 0) begin
        bus_access(0, ADDR_ASSERT + 16'(16 * a + 12), '0, 3'd2, value, error);
        if (!error) fail($sformatf("read of reserved 0x%04h gave OKAY", ADDR_ASSERT + 16'(16 * a + 12)));
      end
    end
    bus_check(ADDR_CTRL);
    bus_check(ADDR_PRED + 16'h4);
    for (int a = 0; a < 32; a++) begin
      bus_check(ADDR_ASSERT + 16'(16 * a + 4));
      bus_check(ADDR_ASSERT + 16'(16 * a + 8));
    end

    // IDLE, BUSY AND UNSELECTED TRANSFERS
    bus_idle_transfer(2'b00, ADDR_CTRL);
    bus_idle_transfer(2'b01, ADDR_CTRL);
    bus_idle_transfer(2'b00, 16'hFFFF);
    bus_idle_transfer(2'b01, 16'h1001);
    bus_unselected(ADDR_CTRL, CTRL_ARM);
    bus_unselected(ADDR_PRED + 16'h4, 32'h1234_5678);

    // PIPELINED TRANSFERS
    // Each address phase goes out in the last cycle of the previous data phase, SEQ and
    // NONSEQ in turn; every read follows a write to its own register.
    bus_pipelined = 1;
    begin
      int          tickets[$];
      logic [31:0] values[$];
      for (int p = 0; p < 8; p++) begin
        bus_kind = (p % 2) ? 2'b11 : 2'b10;
        values.push_back(random_word());
        tickets.push_back(bus_post(1, ADDR_PRED + 16'(8 * p + 4), values[p], 3'd2));
        tickets.push_back(bus_post(0, ADDR_PRED + 16'(8 * p + 4), '0, 3'd2));
      end
      bus_kind = 2'b10;
      for (int p = 0; p < 8; p++) begin
        bus_wait(tickets[2 * p], value, error);
        if (error) fail($sformatf("pipelined write %0d gave ERROR", p));
        else model.write(ADDR_PRED + 16'(8 * p + 4), values[p]);
        bus_wait(tickets[2 * p + 1], value, error);
        if (error || value !== model.read(ADDR_PRED + 16'(8 * p + 4))) begin
          fail($sformatf("pipelined read %0d gave %s 0x%08h, expected 0x%08h", p, error ? "ERROR" : "OKAY",
                         value, model.read(ADDR_PRED + 16'(8 * p + 4))));
        end
      end
    end
    bus_pipelined = 0;

    // An address phase that waits behind another slave's data phase is taken once.
    for (int wait_cycles = 1; wait_cycles < 5; wait_cycles++) begin
      other_wait = wait_cycles;
      bus_write(ADDR_PRED + 16'h4, random_word());
      bus_check(ADDR_PRED + 16'h4);
    end
    bus_check(ADDR_CTRL);
    bus_check(ADDR_PRED + 16'h4);

    // MICROCODE AND ITS COPIES
    bus_write(ADDR_CTRL, 0);
    for (int w = 0; w < 256; w += 7) bus_write(ADDR_UCODE + 16'(4 * w), random_word());
    bus_write(ADDR_UCODE + 16'h3FC, random_word());
    for (int copy = 0; copy < 6; copy++) begin
      bus_write(ADDR_UCODE_SELECT, copy);
      for (int w = 0; w < 256; w += 7) bus_check(ADDR_UCODE + 16'(4 * w));
      bus_check(ADDR_UCODE + 16'h3FC);
    end

    // UCODE_SELECT 6 and 7 hold their value, and microcode reads then return 0.
    for (int copy = 6; copy < 8; copy++) begin
      bus_write(ADDR_UCODE_SELECT, copy);
      bus_check(ADDR_UCODE_SELECT);
      for (int w = 0; w < 256; w += 7) bus_check(ADDR_UCODE + 16'(4 * w));
      bus_check(ADDR_UCODE + 16'h3FC);
    end

    // MICROCODE WHILE ARMED
    bus_write(ADDR_CTRL, CTRL_ARM);
    bus_write(ADDR_UCODE + 16'(4 * 14), 32'hDEAD_BEEF);
    bus_read(ADDR_UCODE + 16'(4 * 14), value);
    bus_write(ADDR_UCODE + 16'h3FC, 32'h0BAD_F00D);
    check_status(1);
    bus_write(ADDR_CTRL, 0);
    for (int copy = 0; copy < 6; copy++) begin
      bus_write(ADDR_UCODE_SELECT, copy);
      bus_check(ADDR_UCODE + 16'(4 * 14));
      bus_check(ADDR_UCODE + 16'h3FC);
    end

    // TIME
    load_time(32'h1234_0000);
    check_time();
    idle(200);
    check_time();
    load_time(32'hFFFF_FF00);
    idle(300);
    check_time();
  endtask

  // COUNTER SATURATION
  // Every slot is held at PC 61 or 62, where it jumps to itself or waits, so an attempt at
  // the start PC 60 never merges. Frames with bits 0 to 30 set then trigger all 32
  // assertions, and each frame adds one drop to every DROPS counter. The probe is held
  // valid in every cycle, which adds three overruns a frame. This sweep of 262,000 cycles
  // makes the stall run the longest by far.
  localparam int          HOLD_PC     = 60;
  localparam logic [31:0] SWEEP_BITS  = 32'h7FFF_FFFF;
  localparam int          SELECT_BIT  = 31;

  task fill_with_holds();
    int assertion;
    bit second_pass;
    disarm();
    bit_predicates(0, 31);
    set_ucode(HOLD_PC, instruction(SELECT_BIT, 0, NEXT, JUMP, FAIL, HOLD_PC + 2, 0));
    set_ucode(HOLD_PC + 1, instruction(0, 0, JUMP, WAIT, FAIL, HOLD_PC + 1, 0));
    set_ucode(HOLD_PC + 2, instruction(0, 0, JUMP, WAIT, FAIL, HOLD_PC + 2, 0));
    for (int a = 0; a < 31; a++) set_assertion(a, 32'(1) << a, 0, 0, HOLD_PC);
    set_assertion(31, 32'(1) << 30, 0, 0, HOLD_PC);
    arm();

    // Attempts of assertions 0 to 29 go to PC 62 on the first pass and to PC 61 on the second.
    assertion   = 0;
    second_pass = 0;
    while (model.next_fill_slot() >= 0) begin
      send_frame(bits_frame((32'(1) << assertion) | (32'(second_pass) << SELECT_BIT)), 8);
      assertion++;
      if (assertion == 30) begin
        if (second_pass) break;
        assertion   = 0;
        second_pass = 1;
      end
    end
    send_frame(bits_frame(32'(second_pass) << SELECT_BIT), 8);
    if (model.live_count() != 6 * model.slots_per_group) begin
      fail($sformatf("bench: %0d of %0d slots held", model.live_count(), 6 * model.slots_per_group));
    end
  endtask

  // Holds probe_valid high with the sweep frame for the given number of cycles.
  task sweep(int cycles);
    logic [127:0] data;
    data = {96'h0, SWEEP_BITS};
    if ($realtime != pins.last_fall) @(negedge pins.clk);
    repeat (cycles) begin
      frame_now(data);
      @(negedge pins.clk);
    end
    pins.probe_valid = 1'b0;
    idle(12);
  endtask

  // A clear that the bus sends in mid-sweep lands in some cycle of its transfer, and the
  // increments in that cycle are lost. The model is not cleared, so the counts after the
  // transfer and after its address phase bound what the counter may hold at the end. The
  // margin covers the frame pipeline between the pins and the counters.
  task clear_in_sweep(logic [15:0] address, ref int count);
    int          at_start;
    int          at_end;
    logic [31:0] unused;
    logic [31:0] value;
    bit          error;
    fork
      sweep(400);
      begin
        idle(150);
        at_start = count;
        bus_access(1, address, 0, 3'd2, unused, error);
        at_end = count;
      end
    join
    bus_read(address, value);
    if (error || int'(value[15:0]) < count - at_end - 3 || int'(value[15:0]) > count - at_start + 3) begin
      fail($sformatf("0x%04h reads %0d after a clear in mid-sweep, expected %0d to %0d", address,
                     value[15:0], count - at_end, count - at_start));
    end
    count = value[15:0];
  endtask

  // CLEAR AGAINST INCREMENT, TO THE CYCLE
  // The clear's address phase waits behind another slave's data phase for eight hclk cycles,
  // counted from an even hclk edge, so that it reaches the core in the same cycle after that
  // edge every time. One increment goes in at an offset from the edge: the counter must read 0
  // when the increment comes in or before the clear's cycle and 1 when it comes after, and a
  // reading above 1 means that an increment won over the clear. The offsets run across the
  // turn from 0 to 1, so one of them meets the clear in its own cycle.
  localparam int FIRST_OFFSET = 14;
  localparam int LAST_OFFSET  = 34;

  task clear_at_offset(bit drop, int offset, output int reading);
    logic [15:0] address;
    longint      base;
    int          ticket;
    logic [31:0] value;
    bit          error;
    address = drop ? ADDR_ASSERT + 16'(16 * 7 + 8) : ADDR_OVERRUNS;
    post_aligned(address, '0, base, ticket);

    // One increment before the clear, and the one at the offset. An overrun is counted in the
    // cycle after its frame, and a drop eight cycles after the frame that triggers it.
    if (drop) begin
      frame_at(base + 1, {96'h0, SWEEP_BITS});
      frame_at(base + offset - 8, {96'h0, SWEEP_BITS});
    end else begin
      frame_at(base + 1, bits_frame(32'h0));
      frame_at(base + 2, bits_frame(32'h0));
      frame_at(base + offset - 3, bits_frame(32'h0));
      frame_at(base + offset - 1, bits_frame(32'h0));
    end
    bus_wait(ticket, value, error);
    idle(16);
    if (error) fail($sformatf("bus: clear of 0x%04h gave ERROR", address));
    bus_read(address, value);
    reading = value[15:0];
    if (drop) model.drops[7] = reading;
    else model.overruns = reading;
  endtask

  task clear_to_the_cycle(bit drop);
    string name;
    int    readings[$];
    int    turn;
    name = drop ? "DROPS" : "OVERRUNS";
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      int reading;
      clear_at_offset(drop, offset, reading);
      readings.push_back(reading);
    end
    turn = -1;
    foreach (readings[i]) begin
      if (readings[i] > 1 || (i > 0 && readings[i] < readings[i - 1])) begin
        fail($sformatf("%s reads %0d after a clear with an increment at offset %0d, readings %p",
                       name, readings[i], FIRST_OFFSET + i, readings));
        return;
      end
      if (turn < 0 && readings[i] == 1) turn = i;
    end
    if (turn <= 0) begin
      fail($sformatf("%s: no clear met an increment in its own cycle, readings %p", name, readings));
    end else begin
      $display("stall: a clear of %s lands at offset %0d, where the increment is lost", name, FIRST_OFFSET + turn - 1);
    end
  endtask

  task test_counters();
    logic [31:0] value;
    fill_with_holds();
    for (int a = 0; a < 32; a++) bus_write(ADDR_ASSERT + 16'(16 * a + 8), 0);
    bus_write(ADDR_OVERRUNS, 0);

    // CLEAR AGAINST INCREMENT
    clear_in_sweep(ADDR_OVERRUNS, model.overruns);
    clear_in_sweep(ADDR_ASSERT + 16'(16 * 7 + 8), model.drops[7]);
    clear_in_sweep(ADDR_ASSERT + 16'(16 * 27 + 8), model.drops[27]);
    clear_to_the_cycle(0);
    clear_to_the_cycle(1);

    // SATURATION
    // OVERRUNS saturates after 21,845 frames and every DROPS counter after 65,535.
    sweep(4 * 65540);
    bus_read(ADDR_OVERRUNS, value);
    if (value !== 32'h0000_FFFF) fail($sformatf("OVERRUNS reads 0x%08h after the sweep", value));
    bus_read(ADDR_ASSERT + 16'(16 * 27 + 8), value);
    if (value !== 32'h0000_FFFF) fail($sformatf("DROPS[27] reads 0x%08h after the sweep", value));
    sweep(400);
    check_counters();
    bus_write(ADDR_OVERRUNS, 0);
    for (int a = 0; a < 32; a++) bus_write(ADDR_ASSERT + 16'(16 * a + 8), 0);
    check_counters();
  endtask

  // STALL
  // Assertions 0 to 3 pass on their first step with records; 4 waits unbounded for bit 20
  // and then fails with XTRIG bits 0 and 2; 5 to 15 pass silently, all on bit 5.
  task test_stall();
    logic [31:0] value;
    int          lost;
    int          dropped;
    longint      start;
    int          fail_frame;
    int          quiet;

    power_on();
    bit_predicates(0, 5);
    bit_predicates(14, 14);
    bit_predicates(20, 20);
    set_ucode(1, instruction(14, 1, PASS, PASS, PASS, 0, 0));
    set_ucode(4, instruction(20, 0, FAIL, WAIT, FAIL, 0, 0));
    for (int a = 0; a < 4; a++) set_assertion(a, 32'(1) << a, 1, 0, 1);
    set_assertion(4, 32'h10, 1, 4'b0101, 4);
    for (int a = 5; a < 16; a++) set_assertion(a, 32'h20, 0, 0, 1);
    arm();
    calibrate();

    // OVERRUNS
    // Frames 1 to 3 cycles after an accepted one are dropped; the count is exact.
    for (int round = 0; round < 6; round++) begin
      send_frame(bits_frame(32'h1), random_range(1, 3));
      send_frame(bits_frame(32'h2), random_range(1, 3));
      send_frame(bits_frame(32'h4), 4);
      send_frame(bits_frame(32'h0), 9);
    end
    drain();
    check_counters(0, 3);
    bus_write(ADDR_OVERRUNS, 0);
    bus_check(ADDR_OVERRUNS);

    // DROPS OF THE PICK
    // Fifteen assertions trigger, four start, and the rotation moves every frame.
    for (int round = 0; round < 40; round++) send_frame(bits_frame(32'h2F), random_range(4, 8));
    drain();
    check_counters(0, 15);
    bus_write(ADDR_ASSERT + 16'(16 * 5 + 8), 0);
    check_counters(0, 15);
    for (int a = 0; a < 16; a++) bus_write(ADDR_ASSERT + 16'(16 * a + 8), 0);
    for (int a = 5; a < 16; a++) bus_write(ADDR_ASSERT + 16'(16 * a + 4), 0);

    // FIFO LEVEL
    // With trace_ready low the trace stream's read stages hold four words and the rest wait in
    // the FIFO. A RECORD read takes the word at the head, except the first, which is a time word
    // that the bus reader makes for itself.
    check_fifo_level(0);
    trace_stall = 1;
    send_frame(bits_frame(32'h1), 8);
    idle(40);
    check_fifo_level(4);
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 37; i++) send_frame(bits_frame(32'h5), random_range(4, 8));
      idle(40);
      check_fifo_level(4);
      for (int i = 0; i < 5; i++) begin
        bus_read(ADDR_RECORD, value);
        observe_word(BUS, value);
      end
      check_fifo_level(4);
    end
    trace_stall = 0;
    drain();
    check_fifo_level(0);

    // FIFO FULL
    // trace_ready is held low for 2,000 cycles at four records a frame. Records wait in their
    // slots, new attempts are dropped and counted, and a failure still freezes the history and
    // pulses its cross-triggers. An empty frame first lets the model take its slot map as the
    // block's again, so that the pair of the failing slot is known.
    send_frame(bits_frame(32'h0), 20);
    send_frame(bits_frame(32'h10), 8);
    loose_records        = 1;
    model.report_blocked = 1;
    trace_stall          = 1;
    start                = pins.cycle;
    fail_frame           = -1;
    for (int i = 0; i < 500; i++) begin
      logic [31:0] bits;
      bits = 32'hF;
      if (i == 350) begin
        bits       = 32'h0010_000F;
        fail_frame = frames.size();
      end
      send_frame(bits_frame(bits), 4);
      if (i == 300) begin
        fork
          begin
            bus_read(ADDR_STATUS, value);
            if (value[3] !== 1'b1 || value[25:16] !== 10'd512) begin
              fail($sformatf("STATUS reads 0x%08h with the FIFO full, expected FULL and level 512", value));
            end
          end
        join_none
      end
    end
    send_frame(bits_frame(32'h0), 8);
    bus_check(ADDR_HIST_STATUS);
    if (!model.history_frozen) fail("bench: the failure did not freeze the history in the model");
    trace_stall = 0;
    $display("stall: %0d cycles with trace_ready low", pins.cycle - start);

    // The dropped records stay expected, so a drain would wait out its whole limit. The
    // stream moves while records remain, and 100 idle cycles end the wait instead.
    quiet = 0;
    for (int waited = 0; waited < 4000 && quiet < 100; waited++) begin
      @(negedge pins.clk);
      quiet = (pins.trace_valid === 1'b1) ? 0 : quiet + 1;
    end
    drain(0);

    // Every record that was not delivered must be a counted drop.
    dropped = 0;
    for (int a = 0; a < 4; a++) begin
      int remaining;
      remaining = 0;
      foreach (expected[i]) if (expected[i].assertion == a) remaining++;
      bus_read(ADDR_ASSERT + 16'(16 * a + 8), value);
      dropped += value[15:0];
      if (remaining != int'(value[15:0]) - model.drops[a]) begin
        fail($sformatf("assertion %0d: %0d records missing, %0d drops counted", a, remaining, value[15:0]));
      end
    end
    foreach (expected[i]) begin
      if (expected[i].assertion == 4) fail("stall: the failure record of assertion 4 was lost");
    end
    if (dropped == 0) fail("stall: no drops counted while the FIFO was full");
    $display("stall: %0d records delivered, %0d drops counted", records_seen[TRACE], dropped);
    expected.delete();
    loose_records        = 0;
    model.report_blocked = 0;
    check_status(1);

    test_counters();
  endtask

  // HISTORY
  task check_history_frame(int slot);
    for (int word = 0; word < 4; word++) bus_check(ADDR_HIST + 16'(16 * slot + 4 * word));
  endtask

  task test_history();
    int newest;
    power_on();
    bit_predicates(5, 7);
    bit_predicates(NEVER_BIT, NEVER_BIT);
    set_ucode(8, instruction(6, 0, FAIL, PASS, PASS, 0, 0));
    set_ucode(9, instruction(0, 0, PASS, PASS, PASS, 0, 0));
    set_ucode(10, instruction(NEVER_BIT, 0, FAIL, WAIT, PASS, 0, 2050));
    set_assertion(0, 32'h20, 0, 0, 8);
    set_assertion(1, 32'h0, 1, 0, 9);
    set_assertion(2, 32'h80, 1, 0, 10);
    bus_check(ADDR_HIST_STATUS);
    arm();
    calibrate();

    // RECORDING
    // Assertion 1 has an empty antecedent and starts on every frame. Assertion 2 waits
    // 2,050 frames, which takes the timer past bit 10, and the history wraps eight times.
    send_frame(bits_frame(32'h80), 4);
    traffic(2100, 4, 4, 32'h0);
    bus_check(ADDR_HIST_STATUS);
    check_history_frame(10);
    check_history_frame(43);

    // FREEZE
    // The failing frame is the newest entry, and later frames are not written.
    send_frame(bits_frame(32'h20), 6);
    send_frame(bits_frame(32'h40), 6);
    traffic(20, 4, 6, 32'h0);
    bus_check(ADDR_HIST_STATUS);
    check_status(1);
    newest = model.hist_status() & 32'hFF;
    for (int back = 0; back < 6; back++) check_history_frame((newest - back + 256) % 256);
    for (int ahead = 1; ahead < 4; ahead++) check_history_frame((newest + ahead) % 256);
    check_history_frame((newest + 128) % 256);

    // A second failure while frozen changes nothing.
    send_frame(bits_frame(32'h20), 6);
    send_frame(bits_frame(32'h40), 20);
    drain();
    bus_check(ADDR_HIST_STATUS);
    check_history_frame(newest);

    // RESTART
    bus_write(ADDR_HIST_RESTART, 32'h1);
    bus_check(ADDR_HIST_STATUS);
    traffic(5, 4, 6, 32'h0);
    bus_check(ADDR_HIST_STATUS);
    check_history_frame(0);
    disarm();
    for (int slot = 0; slot < 6; slot++) check_history_frame(slot);
    check_history_frame(200);

    // Frames while disarmed are ignored and not counted, even when too close.
    send_frame(bits_frame(32'h20), 1);
    send_frame(bits_frame(32'h40), 2);
    send_frame(bits_frame(32'h20), 6);
    bus_check(ADDR_HIST_STATUS);
    bus_check(ADDR_OVERRUNS);
    check_history_frame(5);
    arm();
    traffic(3, 4, 6, 32'h0);
    bus_check(ADDR_HIST_STATUS);
    check_history_frame(7);
  endtask

  // MERGE
  // Assertion 3 waits at PC 10 up to 16 frames for ack (bit 2), then at PC 11 for done (bit 3).
  // Assertion 5 reaches PC 23 from PC 20 and from PC 21 and waits there unbounded.
  task test_merge();
    power_on();
    bit_predicates(0, 12);
    bit_predicates(16, 17);
    bit_predicates(NEVER_BIT, NEVER_BIT);
    set_ucode(10, instruction(2, 0, NEXT, WAIT, FAIL, 0, 16));
    set_ucode(11, instruction(3, 0, PASS, WAIT, FAIL, 0, 40));
    set_assertion(3, 32'h2, 1, 0, 10);
    set_ucode(20, instruction(4, 0, JUMP, WAIT, NEXT, 23, 2));
    set_ucode(21, instruction(4, 0, JUMP, WAIT, FAIL, 23, 0));
    set_ucode(23, instruction(3, 0, PASS, WAIT, FAIL, 0, 0));
    set_assertion(5, 32'h40, 1, 0, 20);
    arm();
    calibrate();

    // SIX ATTEMPTS CONVERGE
    for (int i = 0; i < 6; i++) send_frame(bits_frame(32'h2), 6);
    send_frame(bits_frame(32'h0), 6);
    send_frame(bits_frame(32'h4), 6);
    if (model.live_count() != 1) fail($sformatf("bench: %0d live attempts after ack, expected 1", model.live_count()));
    send_frame(bits_frame(32'h0), 6);
    send_frame(bits_frame(32'h8), 30);
    drain();

    // FROM DIFFERENT PCS INTO AN UNBOUNDED WAIT
    send_frame(bits_frame(32'h40), 6);
    send_frame(bits_frame(32'h0), 6);
    send_frame(bits_frame(32'h40), 6);
    send_frame(bits_frame(32'h10), 6);
    send_frame(bits_frame(32'h40), 6);
    send_frame(bits_frame(32'h10), 6);
    if (model.live_count() != 1) fail($sformatf("bench: %0d live attempts at PC 23, expected 1", model.live_count()));
    send_frame(bits_frame(32'h8), 30);
    drain();
    check_counters(0, 8);

    // ONE FREE SLOT
    // Assertion 8 (A) waits unbounded at its start PC for bit 9; its first attempt is the
    // live slot L. Assertion 9 (B) is a filler. Assertion 10 (Z) holds the slot that is
    // freed later, by bit 12. Fillers (assertion 16) take every other slot.
    disarm();
    set_ucode(40, instruction(9, 0, PASS, WAIT, FAIL, 0, 0));
    set_ucode(42, instruction(12, 0, PASS, WAIT, FAIL, 0, 0));
    setup_fillers(16, 16, 1);
    set_assertion(8, 32'h100, 1, 0, 40);
    set_assertion(9, 32'h400, 0, 0, FILLER_PC);
    set_assertion(10, 32'h800, 0, 0, 42);
    for (int free_pair = 0; free_pair <= model.last_pair(); free_pair++) begin
      int  live_pair;
      bit  live_placed;
      bit  free_placed;
      int  drops_before;
      int  drops_expected;
      live_pair      = (free_pair < model.last_pair()) ? model.last_pair() : free_pair - 1;
      drops_expected = (free_pair < live_pair && free_pair != 3) ? 1 : 0;
      rearm();
      live_placed = 0;
      free_placed = 0;
      while (model.next_fill_slot() >= 0) begin
        int pair;
        pair = model.slot_pair(model.next_fill_slot());
        if (pair == live_pair && !live_placed) begin
          send_frame(bits_frame(32'h100), 8);
          live_placed = 1;
        end else if (pair == free_pair && !free_placed) begin
          send_frame(bits_frame(32'h800), 8);
          free_placed = 1;
        end else begin
          send_frame(bits_frame(32'h1_0000), 8);
        end
      end
      send_frame(bits_frame(32'h1000), 8);
      if (model.live_count() != 6 * model.slots_per_group - 1) fail("bench: the block is not one slot short of full");

      // A and B together, A first in the pick order
      avoid_rotation(9);
      drops_before = model.drops[9];
      send_frame(bits_frame(32'h500), 8);
      if ((model.drops[9] - drops_before) != drops_expected) begin
        fail($sformatf("bench: the model dropped %0d of B with the free slot in pair %0d",
                       model.drops[9] - drops_before, free_pair));
      end

      // A alone: it must merge with L and take no slot; then L passes on the next frame,
      // and the cancelled placement's own first step must give nothing.
      send_frame(bits_frame(32'h100), 4);
      send_frame(bits_frame(32'h200), 30);
      drain();
      check_counters(8, 10);
      check_counters(16, 16);
      $display("merge: free slot in pair %0d, live slot in pair %0d, %0d drop of B, %0d records so far",
               free_pair, live_pair, drops_expected, records_seen[TRACE]);
    end

    every_slot();
    cancel_every_slot();
    survivor_every_slot();
    cancel_at_first_step();
    report_pass_while_armed();
    pair_three_reserve();
  endtask

  // EVERY SLOT
  // Each slot in turn runs Y (assertion 11), which fails with XTRIG bit 3 through a false
  // condition on the frame right after its placement, and X (assertion 20), which jumps on a
  // false condition, times out into its next word and passes through a false condition. A reporting filler (assertion 17) then keeps the
  // slot until bit 15 releases every filler at the end, so a slot that is lost shows as a
  // missing record.
  localparam int REPORTING_FILLER_PC = 46;

  task every_slot();
    int rounds;
    disarm();
    bit_predicates(13, 15);
    bit_predicates(20, 20);
    set_ucode(REPORTING_FILLER_PC, instruction(15, 0, PASS, WAIT, PASS, 0, 4095));
    set_ucode(50, instruction(NEVER_BIT, 0, PASS, FAIL, FAIL, 0, 0));
    set_ucode(52, instruction(NEVER_BIT, 0, FAIL, JUMP, FAIL, 54, 0));
    set_ucode(54, instruction(NEVER_BIT, 0, FAIL, WAIT, NEXT, 0, 1));
    set_ucode(55, instruction(NEVER_BIT, 0, FAIL, PASS, FAIL, 0, 0));
    set_assertion(11, 32'h2000, 1, 4'b1000, 50);
    set_assertion(17, 32'h2_0000, 1, 0, REPORTING_FILLER_PC);
    set_assertion(20, 32'h10_0000, 1, 0, 52);
    arm();

    rounds = 0;
    while (model.next_fill_slot() >= 0 && rounds < 64) begin
      int slot;
      slot = model.next_fill_slot();
      send_frame(bits_frame(32'h2000), 4);
      send_frame(bits_frame(32'h0), 8);
      send_frame(bits_frame(32'h0), 8);
      if (model.next_fill_slot() != slot) fail($sformatf("bench: slot %0d not free after Y", slot));
      send_frame(bits_frame(32'h10_0000), 8);
      repeat (4) send_frame(bits_frame(32'h0), 8);
      if (model.next_fill_slot() != slot) fail($sformatf("bench: slot %0d not free after X", slot));
      send_frame(bits_frame(32'h2_0000), 8);
      rounds++;
    end
    send_frame(bits_frame(32'h8000), 8);
    drain();
    check_counters(11, 20);
    $display("merge: every slot ran Y and X, %0d records so far", records_seen[TRACE]);
  endtask

  // CANCEL IN EVERY SLOT
  // The free slot S moves through every slot of the pairs that place early. A (assertion 8)
  // holds L in the last pair, and C and D (assertions 6 and 7) hold slots of pair 0, all
  // three waiting unbounded at PC 40 for bit 9. A new attempt of A goes to S and must be
  // cancelled there. It is alone in the pick on even rounds and third behind C and D, which
  // merge in pair 0, on odd rounds. Bit 9 and bit 15 then release every held slot, so a slot
  // that the cancel clears by mistake shows as a missing record.
  task cancel_every_slot();
    int free_slots[$];
    int round;
    disarm();
    bit_predicates(18, 19);
    set_assertion(6, 32'h4_0000, 1, 0, 40);
    set_assertion(7, 32'h8_0000, 1, 0, 40);
    for (int pair = 0; pair < model.last_pair(); pair++) begin
      int list[$];
      model.pair_slots(pair, list);
      foreach (list[i]) free_slots.push_back(list[i]);
    end

    round = 0;
    foreach (free_slots[i]) begin
      int  held_in_pair_zero;
      bit  live_placed;
      bit  free_placed;
      rearm();
      held_in_pair_zero = 0;
      live_placed       = 0;
      free_placed       = 0;
      while (model.next_fill_slot() >= 0) begin
        int slot;
        slot = model.next_fill_slot();
        if (slot == free_slots[i]) begin
          send_frame(bits_frame(32'h800), 8);
          free_placed = 1;
        end else if (model.slot_pair(slot) == model.last_pair() && !live_placed) begin
          send_frame(bits_frame(32'h100), 8);
          live_placed = 1;
        end else if (model.slot_pair(slot) == 0 && held_in_pair_zero < 2) begin
          send_frame(bits_frame(held_in_pair_zero == 0 ? 32'h4_0000 : 32'h8_0000), 8);
          held_in_pair_zero++;
        end else begin
          send_frame(bits_frame(32'h2_0000), 8);
        end
      end
      if (!live_placed || !free_placed || held_in_pair_zero < 2) fail("bench: cancel setup incomplete");
      send_frame(bits_frame(32'h1000), 8);

      if (round % 2 == 0) begin
        send_frame(bits_frame(32'h100), 8);
      end else begin
        while (model.frames_since_arm % 32 inside {6, 7, 8}) send_frame(bits_frame(32'h0), 8);
        send_frame(bits_frame(32'hC_0100), 8);
      end
      if (model.live_count() != 6 * model.slots_per_group - 1) begin
        fail($sformatf("bench: the new attempt of A in slot %0d was not cancelled in the model", free_slots[i]));
      end
      send_frame(bits_frame(32'h8200), 30);
      drain();
      round++;
    end
    check_counters(6, 17);
    $display("merge: cancels in %0d slots, %0d records so far", free_slots.size(), records_seen[TRACE]);
  endtask

  // SURVIVORS
  // Assertions 21 to 24 start at PC 70, wait there for bit 25 and then at PC 71 for bit 26, on
  // which they pass. An old attempt waits at PC 71 when a new attempt of the same assertion,
  // placed on the frame before, steps from PC 70 onto the same key. Holders (assertion 25) keep
  // the slots that the new attempts are to take until bit 28 frees them, and fillers hold the
  // rest, so each case chooses the slots of both attempts.
  localparam int          SURVIVOR_PC   = 70;
  localparam int          HOLDER_PC     = 72;
  localparam logic [31:0] SURVIVOR_STEP = 32'h0200_0000;
  localparam logic [31:0] SURVIVOR_PASS = 32'h0400_0000;
  localparam logic [31:0] HOLDER_BIT    = 32'h0800_0000;
  localparam logic [31:0] HOLDER_FREE   = 32'h1000_0000;

  task survivor_setup();
    disarm();
    bit_predicates(21, 28);
    set_ucode(SURVIVOR_PC, instruction(25, 0, NEXT, WAIT, FAIL, 0, 0));
    set_ucode(SURVIVOR_PC + 1, instruction(26, 0, PASS, WAIT, FAIL, 0, 0));
    set_ucode(HOLDER_PC, instruction(28, 0, PASS, WAIT, PASS, 0, 4095));
    for (int i = 0; i < 4; i++) set_assertion(21 + i, 32'(1) << (21 + i), 1, 0, SURVIVOR_PC);
    set_assertion(25, HOLDER_BIT, 0, 0, HOLDER_PC);
  endtask

  // The slot that stepped first survives: the lower pair, then the lower slot number. A pair 0
  // placement whose first step comes four cycles after the frame that placed it is still
  // unconfirmed and gives way to a confirmed slot of its pair.
  function int expected_survivor(int new_slot, int old_slot, int gap);
    if (model.slot_pair(new_slot) != model.slot_pair(old_slot)) begin
      return (model.slot_pair(new_slot) < model.slot_pair(old_slot)) ? new_slot : old_slot;
    end
    if (model.slot_pair(new_slot) == 0 && gap == 4) return old_slot;
    return (new_slot < old_slot) ? new_slot : old_slot;
  endfunction

  // New attempt i of assertion 21 + i goes to new_slots[i], which must be in the order of
  // placement, and its old attempt to old_slots[i]. gap is the number of cycles from the frame
  // that places the new attempts to their first step.
  task survivor_case(int new_slots[$], int old_slots[$], int gap);
    int          role[int];
    logic [31:0] bits;
    rearm();
    foreach (new_slots[i]) begin
      role[new_slots[i]] = -1;
      role[old_slots[i]] = i;
    end
    while (model.next_fill_slot() >= 0) begin
      int slot;
      slot = model.next_fill_slot();
      if (!role.exists(slot)) send_frame(bits_frame(32'h1_0000), 8);
      else if (role[slot] < 0) send_frame(bits_frame(HOLDER_BIT), 8);
      else send_frame(bits_frame(32'(1) << (21 + role[slot])), 8);
    end

    // OLD ATTEMPTS TO PC 71, HOLDERS OUT
    send_frame(bits_frame(SURVIVOR_STEP | HOLDER_FREE), 8);
    while (model.frames_since_arm % 32 inside {[22:24]}) send_frame(bits_frame(32'h0), 8);

    // NEW ATTEMPTS AND THEIR FIRST STEP
    bits = '0;
    foreach (new_slots[i]) bits |= 32'(1) << (21 + i);
    send_frame(bits_frame(bits), gap);
    foreach (new_slots[i]) begin
      if (model.pick_slot[i] != new_slots[i]) begin
        fail($sformatf("bench: new attempt %0d went to slot %0d, not %0d", i, model.pick_slot[i], new_slots[i]));
      end
    end
    send_frame(bits_frame(SURVIVOR_STEP), 8);
    if (!model.map_sure) fail("bench: the model does not know which slot holds which attempt");
    foreach (new_slots[i]) begin
      int keeper;
      int removed;
      keeper  = expected_survivor(new_slots[i], old_slots[i], gap);
      removed = (keeper == new_slots[i]) ? old_slots[i] : new_slots[i];
      if (!model.slot_live[keeper] || model.slot_live[removed]) begin
        fail($sformatf("bench: the model kept slot %0d, not slot %0d", removed, keeper));
      end
    end

    // SURVIVORS PASS
    send_frame(bits_frame(SURVIVOR_PASS), 30);
    drain();
  endtask

  // Every slot but the last of each pair takes a new attempt below an old one, frames four
  // cycles apart, and pair 0 also five apart. Then new attempts above old ones, and pairs that
  // decide against slot numbers.
  task survivor_every_slot();
    int list[$];
    int upper[$];
    int offsets[4];
    int cases;
    survivor_setup();
    offsets = '{0, 1, 8, 9};
    cases   = 0;
    for (int pair = 0; pair <= model.last_pair(); pair++) begin
      model.pair_slots(pair, list);
      foreach (offsets[o]) begin
        int new_slots[$];
        int old_slots[$];
        for (int j = offsets[o]; j + 1 < list.size() && new_slots.size() < 4; j += 2) begin
          new_slots.push_back(list[j]);
          old_slots.push_back(list[j + 1]);
        end
        if (new_slots.size() == 0) continue;
        survivor_case(new_slots, old_slots, 4);
        cases++;
        if (pair == 0 && o < 2) begin
          survivor_case(new_slots, old_slots, 5);
          cases++;
        end
      end
    end

    model.pair_slots(1, list);
    survivor_case('{list[1], list[3], list[5], list[7]}, '{list[0], list[2], list[4], list[6]}, 4);
    model.pair_slots(0, list);
    model.pair_slots(1, upper);
    survivor_case('{list[list.size() - 2], upper[1]}, '{upper[0], list[list.size() - 1]}, 4);
    check_counters(21, 25);
    $display("merge: %0d survivor cases, %0d records so far", cases + 2, records_seen[TRACE]);
  endtask

  // CANCEL AT THE FIRST STEP
  // Frames come back to back. Each new attempt P below takes the one free slot X, in pair 1 of
  // each group and then in slots 16 and 41 of pair 0, and is cancelled at E+7 by the key of an
  // older attempt L of its assertion, which waits unbounded at the start PC in pair 2. P takes
  // its first step on the next frame, at E+7 in pair 1 and at E+6 in pair 0, and that step
  // gives no record and no failure signal.
  // * Assertion 12 fails there on bit 3 with XTRIG bit 2, as does its L. Only L ends: a fail
  //   record with L's start time, marked at E+8 of that frame and not earlier.
  // * Assertion 13 waits there for bit 7, and a new attempt of 13 comes with one of 15 on that
  //   frame. In pair 1 the cancelled step gives no live key, so the attempt of 13 takes X until
  //   its own cancel and the one of 15 counts a drop. In pair 0 the new attempts meet P's key at
  //   E+7, before X is cleared, so the attempt of 13 merges there and the one of 15 takes X.
  //   L of 13 passes on bit 7 with its own start time, and the attempt of 15 fails there with
  //   XTRIG bit 1, so its mark shows the pair of its slot.
  // Z (assertion 10) holds X during the fill until bit 12 frees it.
  localparam int CANCEL_FAIL_PC  = 60;
  localparam int CANCEL_OTHER_PC = 61;
  localparam int CANCEL_WAIT_PC  = 62;

  task cancel_at_first_step();
    int free_slots[$];
    disarm();
    set_ucode(CANCEL_FAIL_PC, instruction(3, 0, FAIL, WAIT, FAIL, 0, 0));
    set_ucode(CANCEL_OTHER_PC, instruction(7, 0, FAIL, WAIT, FAIL, 0, 0));
    set_ucode(CANCEL_WAIT_PC, instruction(7, 0, PASS, WAIT, FAIL, 0, 0));
    set_assertion(12, 32'h1, 1, 4'b0100, CANCEL_FAIL_PC);
    set_assertion(13, 32'h20, 1, 0, CANCEL_WAIT_PC);
    set_assertion(15, 32'h200, 1, 4'b0010, CANCEL_OTHER_PC);
    for (int group = 0; group < 6; group++) free_slots.push_back(8 * group + 2 + group % 2);
    free_slots.push_back(16);
    free_slots.push_back(41);

    foreach (free_slots[i]) begin
      int free_slot;
      int held_slot;
      bit early;
      free_slot = free_slots[i];
      held_slot = 8 * (5 - free_slot / 8) + 4;
      early     = model.slot_pair(free_slot) == 0;
      rearm();
      while (model.next_fill_slot() >= 0) begin
        int slot;
        slot = model.next_fill_slot();
        if (slot == free_slot) send_frame(bits_frame(32'h800), 5);
        else if (slot == held_slot) send_frame(bits_frame(32'h1), 5);
        else if (slot == held_slot + 1) send_frame(bits_frame(32'h20), 5);
        else send_frame(bits_frame(32'h1_0000), 5);
      end
      send_frame(bits_frame(32'h1000), 8);
      if (model.live_count() != 6 * model.slots_per_group - 1 || model.slot_live[free_slot]) begin
        fail($sformatf("bench: slot %0d is not the only free slot", free_slot));
      end
      while ((model.frames_since_arm + (early ? 4 : 2)) % 32 inside {14, 15}) send_frame(bits_frame(32'h0), 8);

      // FRAMES BACK TO BACK
      send_frame(bits_frame(32'h0), 4);
      if (early) begin
        send_frame(bits_frame(32'h1), 4);
        check_merged(held_slot);
        send_frame(bits_frame(32'h8), 4);
      end
      send_frame(bits_frame(32'h20), 4);
      check_merged(held_slot + 1);
      send_frame(bits_frame(32'h220), 4);
      check_merged(held_slot + 1);
      if (model.pick_slot[1] != (early ? free_slot : -2)) begin
        fail($sformatf("bench: the attempt of 15 went to slot %0d", model.pick_slot[1]));
      end
      if (!early) begin
        send_frame(bits_frame(32'h1), 4);
        check_merged(held_slot);
      end
      send_frame(bits_frame(32'h88), 30);
      if (!model.map_sure) fail("bench: the model does not know which slot holds which attempt");
      drain();
    end
    check_counters(12, 15);
    $display("merge: cancels at the first step in %0d slots, %0d records so far", free_slots.size(), records_seen[TRACE]);
  endtask

  function void check_merged(int held_slot);
    if (model.pick_merge_slot.size() == 0 || model.pick_merge_slot[0] != held_slot) begin
      fail($sformatf("bench: the new attempt was not merged into slot %0d", held_slot));
    end
  endfunction

  // REPORT_PASS WRITTEN WHILE ARMED
  // Attempt A of assertion 14 waits unbounded at PC 64 for bit 14 while REPORT_PASS is written,
  // and a new attempt of 14 then merges into it. A's pass follows the value that A started with:
  // after a write from 1 to 0 it gives a record with A's start time, and after a write from 0
  // to 1 none. Attempt C of 14, which starts on the frame of A's pass, takes the new value.
  localparam int          REPORT_WAIT_PC = 64;
  localparam logic [31:0] REPORT_TRIGGER = 32'h2000_0000;
  localparam logic [31:0] REPORT_PASS_ON = 32'h4000;

  task report_pass_while_armed();
    disarm();
    bit_predicates(14, 14);
    bit_predicates(29, 29);
    set_ucode(REPORT_WAIT_PC, instruction(14, 0, PASS, WAIT, FAIL, 0, 0));
    for (int started = 1; started >= 0; started--) begin
      disarm();
      set_assertion(14, REPORT_TRIGGER, started, 0, REPORT_WAIT_PC);
      arm();
      send_frame(bits_frame(REPORT_TRIGGER), 8);
      send_frame(bits_frame(32'h0), 8);
      bus_write(ADDR_ASSERT + 16'(16 * 14 + 4), assert_config(1, !started, 0, REPORT_WAIT_PC));
      send_frame(bits_frame(REPORT_TRIGGER), 8);
      if (model.pick_merge_slot.size() != 1 || model.pick_merge_slot[0] < 0 || model.live_count() != 1) begin
        fail("bench: the new attempt of 14 did not merge into A");
      end
      send_frame(bits_frame(REPORT_TRIGGER | REPORT_PASS_ON), 8);
      send_frame(bits_frame(REPORT_PASS_ON), 30);
      if (!model.map_sure) fail("bench: the model does not know which slot holds which attempt");
      drain();
    end
    check_counters(14, 14);
    $display("merge: REPORT_PASS written while armed both ways, %0d records so far", records_seen[TRACE]);
  endtask

  // PAIR 3 RESERVE ON BACK-TO-BACK FRAMES
  // Fillers leave four slots of pair 3 free. Frame N keeps its four attempts (assertions 26 to
  // 29) back for pair 3 and places them at E+7, the cycle in which frame N+1 counts F3. F3 is
  // counted after those placements, so it is 0, and the four attempts of N+1 (assertions 0, 1,
  // 2 and 4) all go early into pairs 0 to 2 with no drop. Read before them, F3 would be four,
  // and every attempt of N+1 would wait for pair 3 and be dropped. Bit 2 then fails all eight,
  // with XTRIG bit 0 for frame N and bit 1 for N+1, so the pulses show the pairs. At six slots a
  // group there is no pair 3, and frame N places early too.
  localparam int RESERVE_PC = 66;

  task pair_three_reserve();
    int    first_set[4];
    int    second_set[4];
    string placed;
    first_set  = '{26, 27, 28, 29};
    second_set = '{0, 1, 2, 4};
    disarm();
    set_ucode(RESERVE_PC, instruction(2, 0, FAIL, WAIT, FAIL, 0, 0));
    foreach (first_set[i]) begin
      set_assertion(first_set[i], 32'h8, 0, 4'b0001, RESERVE_PC);
      set_assertion(second_set[i], 32'h10, 0, 4'b0010, RESERVE_PC);
    end
    arm();
    while (model.free_in_pair(3) > 4) send_frame(bits_frame(32'h1_0000), 8);

    // FRAMES N-1 TO N+1, BACK TO BACK
    send_frame(bits_frame(32'h0), 4);
    send_frame(bits_frame(32'h8), 4);
    foreach (model.pick_slot[i]) begin
      if (model.last_pair() == 3 && (model.pick_slot[i] < 0 || model.slot_pair(model.pick_slot[i]) != 3)) begin
        fail($sformatf("bench: attempt %0d of frame N went to slot %0d, not to pair 3", i, model.pick_slot[i]));
      end
    end
    placed = "";
    foreach (model.pick_slot[i]) placed = {placed, $sformatf(" %0d", model.pick_slot[i])};
    send_frame(bits_frame(32'h10), 8);
    placed = {placed, " and"};
    foreach (model.pick_slot[i]) placed = {placed, $sformatf(" %0d", model.pick_slot[i])};
    foreach (second_set[i]) begin
      logic [31:0] value;
      bus_read(ADDR_ASSERT + 16'(16 * second_set[i] + 8), value);
      if (value != 0 || model.drops[second_set[i]] != 0) begin
        fail($sformatf("DROPS[%0d] reads %0d, model %0d: F3 of frame N+1 is counted after the pair 3 %s",
                       second_set[i], value, model.drops[second_set[i]],
                       "placements of frame N, so no attempt of N+1 waits for pair 3 in vain"));
      end
    end

    send_frame(bits_frame(32'h4), 30);
    if (!model.map_sure) fail("bench: the model does not know which slot holds which attempt");
    drain();
    check_counters(0, 4);
    check_counters(26, 29);
    $display("merge: frames N and N+1 back to back placed in slots%s, %0d records so far", placed, records_seen[TRACE]);
  endtask

  // TIME WORDS
  // TIME is loaded just below a 2^25 boundary so that start times straddle it.
  task test_timewords();
    int time_words;
    power_on();
    simple_setup();
    set_ucode(4, instruction(7, 0, PASS, WAIT, FAIL, 0, 0));
    set_assertion(6, 32'h40, 1, 0, 4);
    arm();

    // ONE READER ACROSS TWO BOUNDARIES
    load_time(32'h01FF_FD00);
    calibrate();
    traffic(250, 4, 4, 32'h0000_000F);
    drain();
    load_time(32'hFFFF_FC00);
    calibrate();
    traffic(250, 4, 4, 32'h0000_000F);
    drain();
    time_words = words_seen[TRACE] - records_seen[TRACE];
    if (time_words < 4) fail($sformatf("trace: %0d time words across two boundaries", time_words));

    // AN OLD START TIME
    // Assertion 6 starts, waits for bit 7 across a TIME load, and ends after newer records,
    // so its record needs a time word with the older upper bits.
    send_frame(bits_frame(32'h40), 8);
    traffic(10, 4, 4, 32'h0000_000F);
    idle(40);
    load_time(32'h7000_0000);
    calibrate();
    traffic(20, 4, 4, 32'h0000_000F);
    send_frame(bits_frame(32'h80), 4);
    traffic(10, 4, 4, 32'h0000_000F);
    drain();

    // TWO READERS
    // The trace stalls while software reads some records over the bus, the boundary passes,
    // and the trace then resumes. Each reader needs its own time word.
    load_time(32'h03FF_FE00);
    calibrate();
    traffic(20, 8, 8, 32'h1);
    trace_stall = 1;
    fork
      traffic(80, 8, 8, 32'h1);
      begin
        idle(300);
        for (int i = 0; i < 40; i++) begin
          logic [31:0] word;
          bus_read(ADDR_RECORD, word);
          observe_word(BUS, word);
        end
      end
    join
    trace_stall = 0;
    drain();
    if (records_seen[BUS] == 0) fail("RECORD: no records read over the bus");

    // TRACE_EN LOW
    // Records stay in the FIFO for the bus, and over a disarm; the stream starts again when
    // TRACE_EN returns. TIME passes the boundary first, so the FIFO holds one time word ahead
    // of the records, and FIFO_LEVEL counts both.
    load_time(32'h05FF_FF00);
    calibrate();
    while (time_now() < 32'h0600_0010) idle(8);
    bus_write(ADDR_CTRL, CTRL_ARM);
    trace_must_idle = 1;
    traffic(60, 6, 6, 32'h3);
    idle(30);
    check_fifo_level(0);
    bus_write(ADDR_CTRL, 0);
    for (int i = 0; i < 30; i++) begin
      logic [31:0] word;
      if (i % 5 == 0) other_wait = 1 + i / 5;
      bus_read(ADDR_RECORD, word);
      observe_word(BUS, word);
    end
    check_fifo_level(0);
    trace_must_idle = 0;
    bus_write(ADDR_CTRL, CTRL_TRACE_EN);
    drain();
    for (int i = 0; i < 3; i++) begin
      logic [31:0] word;
      bus_read(ADDR_RECORD, word);
      if (word !== 0) fail($sformatf("RECORD reads 0x%08h with the FIFO drained", word));
    end
    $display("timewords: trace %0d words, %0d records; RECORD %0d words, %0d records",
             words_seen[TRACE], records_seen[TRACE], words_seen[BUS], records_seen[BUS]);
  endtask

  // RANDOM
  // Random predicates, antecedents and microcode against the model. Every antecedent names
  // predicate 31, true when frame bit 127 is set, so that frames without it let the live
  // attempts run down when slots grow scarce.
  task random_setup(int active);
    for (int p = 0; p < 30; p++) begin
      int op;
      int field;
      int mask;
      int value;
      op    = random_range(0, 3);
      field = random_range(0, 7);
      case (op)
        OP_EQ, OP_NE: begin
          mask  = 32'(1) << random_range(0, 15);
          value = (random_word() % 2) ? mask : 0;
        end
        default: begin
          mask  = 16'hFF00 >> random_range(0, 8);
          value = mask & 16'hAAAA;
        end
      endcase
      bus_write(ADDR_PRED + 16'(8 * p), pred_config(field, op));
      bus_write(ADDR_PRED + 16'(8 * p + 4), pred_value(mask, value));
    end
    bus_write(ADDR_PRED + 16'(8 * 31), pred_config(7, OP_EQ));
    bus_write(ADDR_PRED + 16'(8 * 31 + 4), pred_value(16'h8000, 16'h8000));

    for (int w = 0; w < CALIBRATION_PC; w++) begin
      int on_true;
      int on_false;
      int on_time;
      int pred;
      int invert;
      int target;
      int windows[6];
      windows  = '{0, 1, 2, 3, 5, 8};
      on_true  = random_range(0, 3);
      on_false = (random_word() % 2) ? WAIT : random_range(1, 3);
      on_time  = random_range(0, 3);
      pred     = random_range(0, 29);
      invert   = random_word() % 2;
      target   = (w & 8'hF8) | random_range(0, 7);
      bus_write(ADDR_UCODE + 16'(4 * w),
                instruction(pred, invert, on_true, on_false, on_time, target, windows[random_range(0, 5)]));
    end

    for (int a = 0; a < 31; a++) begin
      logic [31:0] antecedent;
      bit report_pass;
      int xtrig;
      antecedent = 32'h8000_0000;
      repeat (random_range(0, 2)) antecedent[random_range(0, 29)] = 1'b1;
      bus_write(ADDR_ASSERT + 16'(16 * a), antecedent);
      report_pass = random_word() % 3 != 0;
      xtrig       = random_range(0, 15);
      bus_write(ADDR_ASSERT + 16'(16 * a + 4), assert_config(a < active, report_pass, xtrig, 8 * random_range(0, 31)));
    end
    calibrate_setup();
  endtask

  task random_segment(int count);
    bit starve;
    starve = 0;
    for (int i = 0; i < count; i++) begin
      logic [127:0] data;
      int           gap;
      data = random_frame();
      if (model.live_count() > 22) starve = 1;
      if (model.live_count() < 12) starve = 0;
      data[127] = !starve && (random_word() % 4 != 0);
      case (random_range(0, 9))
        0:       gap = random_range(1, 3);
        1, 2:    gap = random_range(5, 12);
        default: gap = 4;
      endcase
      send_frame(data, gap);
    end
  endtask

  task test_random();
    logic [31:0] value;
    power_on();
    random_setup(random_range(10, 16));
    arm();
    calibrate();
    for (int segment = 0; segment < 5; segment++) begin
      trace_random_low = (segment % 2) ? 25 : 0;
      fork
        random_segment(250);
        begin
          for (int i = 0; i < 10; i++) begin
            idle(random_range(20, 80));
            bus_read(ADDR_RECORD, value);
            observe_word(BUS, value);
          end
        end
      join
      trace_random_low = 0;
      idle(40);
      drain();
      check_counters();
      bus_check(ADDR_HIST_STATUS);
      check_status(1);
      check_history_frame((model.hist_status() & 32'hFF));

      // BETWEEN SEGMENTS
      case (segment % 4)
        0: begin
          for (int i = 0; i < 4; i++) begin
            int a;
            int xtrig;
            int p;
            a     = random_range(0, 30);
            xtrig = random_range(0, 15);
            bus_write(ADDR_ASSERT + 16'(16 * a + 4), assert_config(1, 1, xtrig, 8 * random_range(0, 31)));
            p = random_range(0, 29);
            bus_write(ADDR_PRED + 16'(8 * p + 4), random_word());
          end
          bus_write(ADDR_HIST_RESTART, 0);
        end
        1: begin
          disarm();
          for (int i = 0; i < 8; i++) begin
            int pc;
            pc = random_range(0, CALIBRATION_PC - 1);
            bus_write(ADDR_UCODE + 16'(4 * pc), random_word());
          end
          arm();
        end
        2: begin
          load_time(32'h01FF_FF00 + 32'(random_range(0, 255)));
          calibrate();
        end
        default: begin
          bus_write(ADDR_OVERRUNS, 0);
          for (int a = 0; a < 32; a += 3) bus_write(ADDR_ASSERT + 16'(16 * a + 8), 0);
        end
      endcase
    end
    if (model.tight) fail("bench: the random load ran short of free slots in the model");
    $display("random: %0d frames, %0d records on the trace, %0d over the bus", frames.size(),
             records_seen[TRACE], records_seen[BUS]);
  endtask

  // DISPATCH
  function void set_watchdog(string name);
    case (name)
      "workload":  watchdog_us = 400;
      "latency":   watchdog_us = 300;
      "xtrig":     watchdog_us = 300;
      "reset":     watchdog_us = 1500;
      "ahb_reset": watchdog_us = 1500;
      "bus":       watchdog_us = 800;
      "stall":     watchdog_us = 8000;
      "history":   watchdog_us = 400;
      "merge":     watchdog_us = 800;
      "timewords": watchdog_us = 600;
      "random":    watchdog_us = 800;
      default:     watchdog_us = 10;
    endcase
  endfunction

  task run_test(string name);
    case (name)
      "workload":  test_workload();
      "latency":   test_latency();
      "xtrig":     test_xtrig();
      "reset":     test_reset();
      "ahb_reset": test_ahb_reset();
      "bus":       test_bus();
      "stall":     test_stall();
      "history":   test_history();
      "merge":     test_merge();
      "timewords": test_timewords();
      "random":    test_random();
      default:     fail($sformatf("unknown test %s", name));
    endcase
  endtask
