// One group of thread slots with its microcode copy, merge compares and record offer.
module acu_group #(
  parameter int SLOTS_PER_GROUP = 8,
  parameter int GROUP_INDEX     = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               armed,

  // FRAME
  input  logic               frame_go,
  input  logic [31:0]        predicate_vector,

  // SPAWN SETS
  input  logic [3:0]         compare_valid,
  input  logic [4*5-1:0]     compare_assertion,
  input  logic [4*8-1:0]     compare_pc,
  input  logic [4*5-1:0]     place_assertion,
  input  logic [4*8-1:0]     place_pc,
  input  logic [3:0]         place_report_pass,
  input  logic [31:0]        place_time,

  // COMMANDS FOR THE EVEN AND ODD SLOT OF THE PAIR BEING PLACED
  input  logic [1:0]         place_valid,
  input  logic [2*2-1:0]     place_attempt,
  input  logic [1:0]         kill,
  input  logic [3:0]         cancel,            // per attempt, at E+7

  // MERGE
  output logic [2*15-1:0]    key_out,           // even slot at [14:0]
  input  logic [12*15-1:0]   key_bus,           // pair position 2g+b at [15p+14:15p]
  output logic [11:0]        kill_hit,
  output logic [3:0]         spawn_hit,
  output logic [7:0]         occupied,

  // FAILURES AND RECORDS
  output logic [1:0]         fail_valid,
  output logic [2*5-1:0]     fail_assertion,
  output logic               record_offer_valid,
  output logic               record_offer_fail,
  output logic [4:0]         record_offer_assertion,
  output logic [31:0]        record_offer_time,
  input  logic               record_take,

  // MICROCODE ACCESS
  input  logic               ucode_request,
  input  logic               ucode_write,
  input  logic [7:0]         ucode_address,
  input  logic [31:0]        ucode_write_data,
  output logic [31:0]        ucode_read_data
);

  localparam int SLOTS      = SLOTS_PER_GROUP;
  localparam int PAIRS      = (SLOTS_PER_GROUP + 1) / 2;
  localparam int LAST_STAGE = PAIRS + 3;

  // FRAME SCHEDULE
  logic [LAST_STAGE:1] stage;        // stage[d] is high in cycle E+1+d of a frame
  logic [3:0]          step_pair;
  logic [3:0]          compare_pair;
  logic [3:0]          place_pair;
  logic                confirming;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else if (!armed) begin
      stage <= '0;
    end else begin
      stage <= {stage[LAST_STAGE-1:1], frame_go};
    end
  end

  assign step_pair    = stage[4:1];
  assign compare_pair = stage[5:2];
  assign place_pair   = stage[6:3];
  assign confirming   = place_pair[3];

  // PREDICATE REGISTER
  logic        predicate_clk;
  logic [31:0] predicates;

  acu_clock_gate u_predicate_gate (
    .clk         (clk),
    .enable      (frame_go),
    .test_enable (test_enable),
    .gated_clk   (predicate_clk)
  );

  always_ff @(posedge predicate_clk or negedge rst_n) begin
    if (!rst_n) begin
      predicates <= '0;
    end else begin
      predicates <= predicate_vector;
    end
  end

  // PLACEMENT DATA
  logic [1:0] placed_attempt [2];
  logic [4:0] placed_assertion [2];
  logic [7:0] placed_pc [2];
  logic [1:0] placed_report_pass;

  for (genvar parity = 0; parity < 2; parity++) begin : g_placed
    assign placed_attempt[parity]     = place_attempt[2*parity +: 2];
    assign placed_assertion[parity]   = place_assertion[5*placed_attempt[parity] +: 5];
    assign placed_pc[parity]          = place_pc[8*placed_attempt[parity] +: 8];
    assign placed_report_pass[parity] = place_report_pass[placed_attempt[parity]];
  end

  // SLOT STATE
  // Arrays always hold eight entries, and those beyond SLOTS_PER_GROUP are constants.
  logic [7:0]  slot_valid;
  logic [7:0]  slot_ended;
  logic [7:0]  slot_failed;
  logic [7:0]  slot_unstepped;       // placed, first step still to come
  logic [7:0]  slot_unconfirmed;     // placed early, until E+7
  logic [7:0]  slot_report_pass;
  logic [1:0]  slot_attempt [8];
  logic [4:0]  slot_assertion [8];
  logic [31:0] slot_time [8];
  logic [7:0]  slot_pc [8];
  logic [11:0] slot_timer [8];
  logic [31:0] slot_instruction [8];

  logic [7:0]  stepping;
  logic [7:0]  step_end;
  logic [7:0]  step_fail;
  logic [7:0]  step_timer_zero;
  logic [7:0]  step_pc [8];
  logic [7:0]  cancelling;
  logic [7:0]  taking;

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    localparam int PAIR   = slot / 2;
    localparam int PARITY = slot % 2;

    if (slot < SLOTS) begin : g_present
      logic [4:0]  predicate_index;
      logic        invert;
      logic [1:0]  on_true;
      logic [1:0]  on_false;
      logic [1:0]  on_time;
      logic [7:0]  target;
      logic [11:0] window;
      logic        condition;
      logic        bounded;
      logic [11:0] timer_plus;
      logic        timed_out;
      logic        waits;
      logic [1:0]  action;
      logic [11:0] next_timer;
      logic        placing;
      logic        killing;
      logic        silent_pass;
      logic        release_slot;

      // STEP
      assign predicate_index = slot_instruction[slot][4:0];
      assign invert          = slot_instruction[slot][5];
      assign on_true         = slot_instruction[slot][7:6];
      assign on_false        = slot_instruction[slot][9:8];
      assign on_time         = slot_instruction[slot][11:10];
      assign target          = slot_instruction[slot][19:12];
      assign window          = slot_instruction[slot][31:20];

      assign condition  = predicates[predicate_index] ^ invert;
      assign bounded    = |window;
      assign timer_plus = slot_timer[slot] + 12'd1;
      assign timed_out  = bounded & (timer_plus >= window);
      assign waits      = ~condition & (on_false == 2'd0) & ~timed_out;
      assign action     = condition ? on_true : ((on_false != 2'd0) ? on_false : on_time);

      assign stepping[slot]        = step_pair[PAIR] & slot_valid[slot] & ~slot_ended[slot];
      assign step_end[slot]        = ~waits & action[1];
      assign step_fail[slot]       = ~waits & action[1] & action[0];
      assign step_timer_zero[slot] = ~(waits & bounded);
      assign step_pc[slot]         = waits ? slot_pc[slot] : (action[0] ? target : slot_pc[slot] + 8'd1);
      assign next_timer            = (waits & bounded) ? timer_plus : 12'd0;

      // COMMANDS
      assign placing          = place_pair[PAIR] & place_valid[PARITY];
      assign killing          = place_pair[PAIR] & kill[PARITY];
      assign cancelling[slot] = confirming & slot_unconfirmed[slot] & cancel[slot_attempt[slot]];
      assign silent_pass      = stepping[slot] & step_end[slot] & ~step_fail[slot] & ~slot_report_pass[slot];
      assign release_slot     = killing | cancelling[slot] | taking[slot] | silent_pass;

      // STATUS
      logic valid_q;
      logic ended_q;
      logic failed_q;
      logic unstepped_q;
      logic unconfirmed_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid_q       <= 1'b0;
          ended_q       <= 1'b0;
          failed_q      <= 1'b0;
          unstepped_q   <= 1'b0;
          unconfirmed_q <= 1'b0;
        end else if (!armed) begin
          valid_q       <= 1'b0;
          ended_q       <= 1'b0;
          failed_q      <= 1'b0;
          unstepped_q   <= 1'b0;
          unconfirmed_q <= 1'b0;
        end else if (placing) begin
          valid_q       <= 1'b1;
          ended_q       <= 1'b0;
          failed_q      <= 1'b0;
          unstepped_q   <= 1'b1;
          unconfirmed_q <= (PAIR < 3);
        end else if (release_slot) begin
          valid_q       <= 1'b0;
          ended_q       <= 1'b0;
          failed_q      <= 1'b0;
          unstepped_q   <= 1'b0;
          unconfirmed_q <= 1'b0;
        end else begin
          if (stepping[slot]) begin
            ended_q     <= step_end[slot];
            failed_q    <= step_fail[slot];
            unstepped_q <= 1'b0;
          end
          if (confirming) begin
            unconfirmed_q <= 1'b0;
          end
        end
      end

      assign slot_valid[slot]       = valid_q;
      assign slot_ended[slot]       = ended_q;
      assign slot_failed[slot]      = failed_q;
      assign slot_unstepped[slot]   = unstepped_q;
      assign slot_unconfirmed[slot] = unconfirmed_q;

      // ATTEMPT FIELDS, WRITTEN AT PLACEMENT
      logic        place_clk;
      logic [1:0]  attempt_q;
      logic [4:0]  assertion_q;
      logic [31:0] time_q;
      logic        report_pass_q;

      acu_clock_gate u_place_gate (
        .clk         (clk),
        .enable      (placing),
        .test_enable (test_enable),
        .gated_clk   (place_clk)
      );

      always_ff @(posedge place_clk or negedge rst_n) begin
        if (!rst_n) begin
          attempt_q     <= '0;
          assertion_q   <= '0;
          time_q        <= '0;
          report_pass_q <= 1'b0;
        end else begin
          attempt_q     <= placed_attempt[PARITY];
          assertion_q   <= placed_assertion[PARITY];
          time_q        <= place_time;
          report_pass_q <= placed_report_pass[PARITY];
        end
      end

      assign slot_attempt[slot]     = attempt_q;
      assign slot_assertion[slot]   = assertion_q;
      assign slot_time[slot]        = time_q;
      assign slot_report_pass[slot] = report_pass_q;

      // PC AND TIMER, WRITTEN AT PLACEMENT AND STEP
      logic        state_clk;
      logic [7:0]  pc_q;
      logic [11:0] timer_q;

      acu_clock_gate u_state_gate (
        .clk         (clk),
        .enable      (placing | stepping[slot]),
        .test_enable (test_enable),
        .gated_clk   (state_clk)
      );

      always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
          pc_q    <= '0;
          timer_q <= '0;
        end else if (placing) begin
          pc_q    <= placed_pc[PARITY];
          timer_q <= '0;
        end else begin
          pc_q    <= step_pc[slot];
          timer_q <= next_timer;
        end
      end

      assign slot_pc[slot]    = pc_q;
      assign slot_timer[slot] = timer_q;
    end else begin : g_absent
      assign slot_valid[slot]       = 1'b0;
      assign slot_ended[slot]       = 1'b0;
      assign slot_failed[slot]      = 1'b0;
      assign slot_unstepped[slot]   = 1'b0;
      assign slot_unconfirmed[slot] = 1'b0;
      assign slot_report_pass[slot] = 1'b0;
      assign slot_attempt[slot]     = '0;
      assign slot_assertion[slot]   = '0;
      assign slot_time[slot]        = '0;
      assign slot_pc[slot]          = '0;
      assign slot_timer[slot]       = '0;
      assign stepping[slot]         = 1'b0;
      assign step_end[slot]         = 1'b0;
      assign step_fail[slot]        = 1'b0;
      assign step_timer_zero[slot]  = 1'b0;
      assign step_pc[slot]          = '0;
      assign cancelling[slot]       = 1'b0;
    end
  end

  // MICROCODE
  // A port fetches only for a placement or for a live slot that the merge keeps, because a port
  // without a request gets no clock edge and saves the macro's clock power.
  logic        ucode_capture;
  logic [1:0]  fetch_live;
  logic [1:0]  fetch_request;
  logic [1:0]  fetched;
  logic [7:0]  current_pc [2];
  logic [7:0]  fetch_pc [2];
  logic [31:0] read_data0;
  logic [31:0] read_data1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ucode_capture <= 1'b0;
      fetched <= '0;
    end else begin
      ucode_capture <= ~armed & ucode_request;
      fetched <= fetch_request;
    end
  end

  for (genvar parity = 0; parity < 2; parity++) begin : g_fetch
    always_comb begin
      current_pc[parity] = '0;
      fetch_live[parity] = 1'b0;
      for (int pair = 0; pair < 4; pair++) begin
        current_pc[parity] = current_pc[parity] | ({8{place_pair[pair]}} & slot_pc[2*pair+parity]);
        fetch_live[parity] = fetch_live[parity]
                           | (place_pair[pair] & slot_valid[2*pair+parity] & ~slot_ended[2*pair+parity]);
      end
    end

    assign fetch_request[parity] = place_valid[parity] | (fetch_live[parity] & ~kill[parity]);
    assign fetch_pc[parity] = place_valid[parity] ? placed_pc[parity] : current_pc[parity];
  end

  acu_sram_256x32 u_microcode (
    .clk         (clk),
    .test_enable (test_enable),
    .enable0     (fetch_request[0] | (~armed & ucode_request)),
    .write0      (~armed & ucode_request & ucode_write),
    .byte_mask0  (4'hF),
    .address0    (armed ? fetch_pc[0] : ucode_address),
    .write_data0 (ucode_write_data),
    .read_data0  (read_data0),
    .enable1     (fetch_request[1]),
    .address1    (fetch_pc[1]),
    .read_data1  (read_data1)
  );

  // INSTRUCTION REGISTERS
  // Read data arrives after the falling edge, so it goes straight into the registers with no logic.
  // A pair's registers load at E+5+k only after a fetch for one of its slots; the other slot of
  // the pair then takes its port's last word, which it never uses.
  for (genvar pair = 0; pair < 4; pair++) begin : g_instruction
    if (2*pair < SLOTS) begin : g_present
      logic        capture_clk;
      logic [31:0] even_q;

      acu_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      ((stage[pair+4] & (|fetched)) | ((pair == 0) & ucode_capture)),
        .test_enable (test_enable),
        .gated_clk   (capture_clk)
      );

      always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
          even_q <= '0;
        end else begin
          even_q <= read_data0;
        end
      end

      assign slot_instruction[2*pair] = even_q;

      if (2*pair + 1 < SLOTS) begin : g_odd
        logic [31:0] odd_q;

        always_ff @(posedge capture_clk or negedge rst_n) begin
          if (!rst_n) begin
            odd_q <= '0;
          end else begin
            odd_q <= read_data1;
          end
        end

        assign slot_instruction[2*pair+1] = odd_q;
      end else begin : g_no_odd
        assign slot_instruction[2*pair+1] = '0;
      end
    end else begin : g_absent
      assign slot_instruction[2*pair]   = '0;
      assign slot_instruction[2*pair+1] = '0;
    end
  end

  assign ucode_read_data = slot_instruction[0];

  // KEY BROADCAST
  logic [1:0]  key_live_next;
  logic [13:0] key_data_next [2];    // {unconfirmed, assertion, pc}
  logic [1:0]  key_live;
  logic [13:0] key_data [2];
  logic        key_clk;

  for (genvar parity = 0; parity < 2; parity++) begin : g_key
    always_comb begin
      key_live_next[parity] = 1'b0;
      key_data_next[parity] = '0;
      for (int pair = 0; pair < 4; pair++) begin
        key_live_next[parity] = key_live_next[parity] | (stepping[2*pair+parity] & ~step_end[2*pair+parity] & step_timer_zero[2*pair+parity] & ~cancelling[2*pair+parity]);
        key_data_next[parity] = key_data_next[parity] | ({14{step_pair[pair]}} & {slot_unconfirmed[2*pair+parity] & ~confirming, slot_assertion[2*pair+parity], step_pc[2*pair+parity]});
      end
    end
  end

  acu_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (|step_pair),
    .test_enable (test_enable),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_live <= '0;
    end else begin
      key_live <= key_live_next;
    end
  end

  always_ff @(posedge key_clk or negedge rst_n) begin
    if (!rst_n) begin
      key_data[0] <= '0;
      key_data[1] <= '0;
    end else begin
      key_data[0] <= key_data_next[0];
      key_data[1] <= key_data_next[1];
    end
  end

  assign key_out = {key_live[1], key_data[1], key_live[0], key_data[0]};

  // MERGE COMPARE
  // A slot removes an equal bus key when it stepped earlier in the frame, in an earlier pair or at a
  // lower position of the same pair. An unconfirmed slot ranks after every confirmed slot of its pair
  // because its placement may yet be cancelled.
  logic [11:0] bus_live;
  logic [11:0] bus_unconfirmed;
  logic [12:0] bus_key [12];
  logic [7:0]  local_live;
  logic [11:0] hit [8];

  for (genvar position = 0; position < 12; position++) begin : g_bus
    assign bus_live[position]        = key_bus[15*position+14];
    assign bus_unconfirmed[position] = key_bus[15*position+13];
    assign bus_key[position]         = key_bus[15*position +: 13];
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_compare
    localparam int PAIR     = slot / 2;
    localparam int POSITION = 2 * GROUP_INDEX + slot % 2;
    localparam logic [3:0] LATER_PAIRS = 4'b1110 << PAIR;

    logic stepped_before;
    logic same_pair;

    assign local_live[slot] = slot_valid[slot] & ~slot_ended[slot] & ~slot_unstepped[slot] & (slot_timer[slot] == 12'd0);
    assign stepped_before   = |(compare_pair & LATER_PAIRS);
    assign same_pair        = compare_pair[PAIR];

    for (genvar position = 0; position < 12; position++) begin : g_position
      logic ahead;

      if (POSITION < position) begin : g_lower
        assign ahead = ~(slot_unconfirmed[slot] & ~bus_unconfirmed[position]);
      end else begin : g_higher
        assign ahead = ~slot_unconfirmed[slot] & bus_unconfirmed[position];
      end

      assign hit[slot][position] = local_live[slot] & bus_live[position] & (stepped_before | (same_pair & ahead)) & ({slot_assertion[slot], slot_pc[slot]} == bus_key[position]);
    end
  end

  always_comb begin
    kill_hit = '0;
    for (int slot = 0; slot < 8; slot++) begin
      kill_hit = kill_hit | hit[slot];
    end
  end

  for (genvar attempt = 0; attempt < 4; attempt++) begin : g_spawn_compare
    logic [12:0] attempt_key;

    assign attempt_key        = {compare_assertion[5*attempt +: 5], compare_pc[8*attempt +: 8]};
    assign spawn_hit[attempt] = compare_valid[attempt] & ((key_live[0] & (key_data[0][12:0] == attempt_key)) | (key_live[1] & (key_data[1][12:0] == attempt_key)));
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_occupied
    if (slot < SLOTS) begin : g_present
      assign occupied[slot] = slot_valid[slot];
    end else begin : g_absent
      assign occupied[slot] = 1'b1;
    end
  end

  // FAILURE REPORT
  // A failure is held two cycles before it leaves, so that the step of a placement cancelled at E+7
  // never reaches the failure vector.
  logic [1:0] failure_next;
  logic [4:0] failure_assertion_next [2];
  logic [1:0] failure_pair_next;
  logic [1:0] failure;
  logic [4:0] failure_assertion [2];
  logic [1:0] failure_pair;

  for (genvar parity = 0; parity < 2; parity++) begin : g_fail
    always_comb begin
      failure_next[parity]           = 1'b0;
      failure_assertion_next[parity] = '0;
      for (int pair = 0; pair < 4; pair++) begin
        failure_next[parity]           = failure_next[parity] | (stepping[2*pair+parity] & step_fail[2*pair+parity] & ~cancelling[2*pair+parity]);
        failure_assertion_next[parity] = failure_assertion_next[parity] | ({5{step_pair[pair]}} & slot_assertion[2*pair+parity]);
      end
    end
  end

  assign failure_pair_next = {step_pair[3] | step_pair[2], step_pair[3] | step_pair[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      failure              <= '0;
      failure_assertion[0] <= '0;
      failure_assertion[1] <= '0;
      failure_pair         <= '0;
      fail_valid           <= '0;
      fail_assertion       <= '0;
    end else begin
      failure              <= {2{armed}} & failure_next;
      failure_assertion[0] <= failure_assertion_next[0];
      failure_assertion[1] <= failure_assertion_next[1];
      failure_pair         <= failure_pair_next;
      fail_valid[0]        <= armed & failure[0] & ~cancelling[2*failure_pair];
      fail_valid[1]        <= armed & failure[1] & ~cancelling[2*failure_pair+1];
      fail_assertion       <= {failure_assertion[1], failure_assertion[0]};
    end
  end

  // RECORD OFFER
  logic [7:0]  pending;
  logic [7:0]  finishing;
  logic [7:0]  fail_candidate;
  logic [7:0]  pass_candidate;
  logic [7:0]  candidates;
  logic [7:0]  first;
  logic        any_fail;
  logic        offer_free;
  logic        offer_load;
  logic [4:0]  offer_assertion_next;
  logic [31:0] offer_time_next;
  logic        offer_clk;

  assign pending        = slot_valid & slot_ended & ~slot_unconfirmed;
  assign finishing      = stepping & step_end & ~slot_unconfirmed & (step_fail | slot_report_pass);
  assign fail_candidate = (pending & slot_failed) | (finishing & step_fail);
  assign pass_candidate = (pending & ~slot_failed) | (finishing & ~step_fail);
  assign any_fail       = |fail_candidate;
  assign candidates     = any_fail ? fail_candidate : pass_candidate;

  for (genvar slot = 0; slot < 8; slot++) begin : g_first
    if (slot == 0) begin : g_lowest
      assign first[slot] = candidates[slot];
    end else begin : g_above
      assign first[slot] = candidates[slot] & ~|candidates[slot-1:0];
    end
  end

  assign offer_free = ~record_offer_valid | record_take;
  assign taking     = {8{offer_free & armed}} & first;
  assign offer_load = |taking;

  always_comb begin
    offer_assertion_next = '0;
    offer_time_next      = '0;
    for (int slot = 0; slot < 8; slot++) begin
      offer_assertion_next = offer_assertion_next | ({5{first[slot]}} & slot_assertion[slot]);
      offer_time_next      = offer_time_next | ({32{first[slot]}} & slot_time[slot]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_offer_valid <= 1'b0;
    end else if (!armed) begin
      record_offer_valid <= 1'b0;
    end else if (offer_free) begin
      record_offer_valid <= offer_load;
    end
  end

  acu_clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (offer_load),
    .test_enable (test_enable),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_offer_fail      <= 1'b0;
      record_offer_assertion <= '0;
      record_offer_time      <= '0;
    end else begin
      record_offer_fail      <= any_fail;
      record_offer_assertion <= offer_assertion_next;
      record_offer_time      <= offer_time_next;
    end
  end

  // CHECKS
  // An unrequested port holds its last word, so a missing fetch would mostly go unseen at the
  // ports. A slot must step only on a word fetched for it since its last step.
  logic [7:0] word_fetched;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (rst_n && armed && stepping[slot]) begin
        assert (word_fetched[slot]);
      end
      if (stage[slot/2+4]) begin
        word_fetched[slot] <= fetched[slot%2];
      end else if (stepping[slot]) begin
        word_fetched[slot] <= 1'b0;
      end
    end
  end

endmodule
