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
      send_frame(bits_frame(random_word() & bit_mask), random_range(gap_low, gap_high));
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
    xtrig_exact     = 1;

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
  // Each case places waiting attempts in chosen pairs and fails them all on one frame.
  // Assertions 8 to 14 wait unbounded for bit 9 and then fail; their XTRIG bits differ.
  task xtrig_case(int assertions[$], int pairs[$]);
    int order[4];
    order = '{3, 0, 1, 2};
    rearm();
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
    send_frame(bits_frame(32'h200), 4);
    send_frame(bits_frame(32'h0), 30);
    drain(200);
  endtask

  task test_xtrig();
    int xtrig_bits[7];
    int last;
    power_on();
    bit_predicates(0, 16);
    bit_predicates(NEVER_BIT, NEVER_BIT);
    setup_fillers(0, 0, 4);
    set_ucode(20, instruction(9, 0, FAIL, WAIT, FAIL, 0, 0));
    xtrig_bits = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b0010, 4'b0000};
    for (int i = 0; i < 7; i++) set_assertion(8 + i, 32'(1) << (10 + i), 1, xtrig_bits[i], 20);
    xtrig_exact = 1;

    last = model.last_pair();

    // one cycle: two failures on bit 0, one pulse
    xtrig_case('{8, 12}, '{last, last});
    // consecutive pairs on one bit: a pulse two cycles long
    xtrig_case('{9, 13}, '{last - 1, last});
    // every pair its own bit
    xtrig_case('{8, 9, 10, 11}, '{0, 1, 2, last});
    // pairs 0 and 2 on bit 1 give two pulses; assertion 14 has no XTRIG bit
    xtrig_case('{9, 13, 14}, '{0, 2, 1});

    // failures on back-to-back frames, whose windows overlap
    xtrig_exact = 0;
    rearm();
    send_frame(bits_frame(32'h400), 4);
    send_frame(bits_frame(32'h0A00), 4);
    send_frame(bits_frame(32'h0200), 4);
    send_frame(bits_frame(32'h0), 30);
    drain(200);
    if (xtrig_pulses == 0) fail("xtrig: no pulse seen");
    $display("xtrig: %0d pulse cycles", xtrig_pulses);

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
        bus_write(ADDR_ASSERT + 16'(16 * a), random_word() & SIMPLE_BITS);
        bus_write(ADDR_ASSERT + 16'(16 * a + 4), assert_config(1, 1, random_range(0, 15), random_range(1, 3)));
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
    for (int copy = 0; copy < 6; copy++) begin
      bus_write(ADDR_UCODE_SELECT, copy);
      for (int w = 0; w < 256; w++) begin
        bus_read(ADDR_UCODE + 16'(4 * w), value);
        if (value !== model.ucode[copy][w]) begin
          fail($sformatf("microcode copy %0d word %0d reads 0x%08h, expected 0x%08h", copy, w, value, model.ucode[copy][w]));
        end
      end
    end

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

  task test_counters();
    logic [31:0] value;
    fill_with_holds();
    for (int a = 0; a < 32; a++) bus_write(ADDR_ASSERT + 16'(16 * a + 8), 0);
    bus_write(ADDR_OVERRUNS, 0);

    // CLEAR AGAINST INCREMENT
    clear_in_sweep(ADDR_OVERRUNS, model.overruns);
    clear_in_sweep(ADDR_ASSERT + 16'(16 * 7 + 8), model.drops[7]);
    clear_in_sweep(ADDR_ASSERT + 16'(16 * 27 + 8), model.drops[27]);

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
    // With trace_ready low and no frame in flight, every record that has ended waits in the
    // FIFO or in the stages behind it, which hold up to four words that the level leaves out.
    trace_stall = 1;
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 37; i++) send_frame(bits_frame(32'h5), random_range(4, 8));
      idle(40);
      bus_read(ADDR_STATUS, value);
      if (value[25:16] > expected.size() || value[25:16] + 4 < expected.size() || value[3:2] !== 2'b00) begin
        fail($sformatf("STATUS reads 0x%08h with %0d records waiting", value, expected.size()));
      end
    end
    trace_stall = 0;
    drain();

    // FIFO FULL
    // trace_ready is held low for 2,000 cycles at four records a frame. Records wait in their
    // slots, new attempts are dropped and counted, and a failure still freezes the history and
    // pulses its cross-triggers.
    xtrig_exact = 1;
    send_frame(bits_frame(32'h10), 8);
    loose_records = 1;
    trace_stall   = 1;
    start         = pins.cycle;
    fail_frame    = -1;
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
    drain(4000);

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
    loose_records = 0;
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
    // TRACE_EN returns.
    load_time(32'h05FF_FF00);
    calibrate();
    idle(20);
    bus_write(ADDR_CTRL, CTRL_ARM);
    trace_must_idle = 1;
    traffic(60, 6, 6, 32'h3);
    idle(30);
    begin
      logic [31:0] value;
      bus_read(ADDR_STATUS, value);
      if (value[2] !== 1'b0 || int'(value[25:16]) < expected.size() || int'(value[25:16]) > expected.size() + 2) begin
        fail($sformatf("STATUS reads 0x%08h with %0d records in the FIFO", value, expected.size()));
      end
    end
    bus_write(ADDR_CTRL, 0);
    for (int i = 0; i < 30; i++) begin
      logic [31:0] word;
      if (i % 5 == 0) other_wait = 1 + i / 5;
      bus_read(ADDR_RECORD, word);
      observe_word(BUS, word);
    end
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
      int windows[6];
      windows  = '{0, 1, 2, 3, 5, 8};
      on_true  = random_range(0, 3);
      on_false = (random_word() % 2) ? WAIT : random_range(1, 3);
      on_time  = random_range(0, 3);
      bus_write(ADDR_UCODE + 16'(4 * w),
                instruction(random_range(0, 29), random_word() % 2, on_true, on_false, on_time,
                            (w & 8'hF8) | random_range(0, 7), windows[random_range(0, 5)]));
    end

    for (int a = 0; a < 31; a++) begin
      logic [31:0] antecedent;
      antecedent = 32'h8000_0000;
      repeat (random_range(0, 2)) antecedent[random_range(0, 29)] = 1'b1;
      bus_write(ADDR_ASSERT + 16'(16 * a), antecedent);
      bus_write(ADDR_ASSERT + 16'(16 * a + 4),
                assert_config(a < active, random_word() % 3 != 0, random_range(0, 15), 8 * random_range(0, 31)));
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
            a = random_range(0, 30);
            bus_write(ADDR_ASSERT + 16'(16 * a + 4), assert_config(1, 1, random_range(0, 15), 8 * random_range(0, 31)));
            bus_write(ADDR_PRED + 16'(8 * random_range(0, 29) + 4), random_word());
          end
          bus_write(ADDR_HIST_RESTART, 0);
        end
        1: begin
          disarm();
          for (int i = 0; i < 8; i++) bus_write(ADDR_UCODE + 16'(4 * random_range(0, CALIBRATION_PC - 1)), random_word());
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
      "merge":     watchdog_us = 500;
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
