// Thread engine with the spawn stage, the allocator and the six slot groups.
module acu_threads #(
  parameter int SLOTS_PER_GROUP = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               armed,

  // FRAME
  input  logic               frame_go,
  input  logic [31:0]        frame_time,
  input  logic [31:0]        predicate_vector,

  // CONFIGURATION
  input  logic [31:0]        assertion_enable,
  input  logic [31:0]        assertion_report_pass,
  input  logic [32*32-1:0]   assertion_antecedent,
  input  logic [32*8-1:0]    assertion_start_pc,

  // MICROCODE ACCESS
  input  logic               ucode_request,
  input  logic               ucode_write,
  input  logic [7:0]         ucode_address,
  input  logic [31:0]        ucode_write_data,
  input  logic [2:0]         ucode_select,
  output logic               ucode_done,
  output logic [31:0]        ucode_read_data,

  // DROP COUNTERS
  input  logic [31:0]        drop_clear,
  output logic [32*16-1:0]   drop_count,

  // RECORDS AND FAILURES
  output logic [5:0]         record_offer_valid,
  output logic [5:0]         record_offer_fail,
  output logic [6*5-1:0]     record_offer_assertion,
  output logic [6*32-1:0]    record_offer_time,
  input  logic [5:0]         record_take,
  output logic [31:0]        fail_vector
);

  // SPAWN
  logic [3:0]     compare_valid;
  logic [4*5-1:0] compare_assertion;
  logic [4*8-1:0] compare_pc;
  logic [3:0]     place_set_valid;
  logic [4*5-1:0] place_set_assertion;
  logic [4*8-1:0] place_set_pc;
  logic [3:0]     place_set_report_pass;
  logic [31:0]    place_set_time;
  logic [31:0]    place_set_drop;

  acu_spawn u_spawn (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_enable           (test_enable),
    .armed                 (armed),
    .frame_go              (frame_go),
    .frame_time            (frame_time),
    .predicate_vector      (predicate_vector),
    .assertion_enable      (assertion_enable),
    .assertion_report_pass (assertion_report_pass),
    .assertion_antecedent  (assertion_antecedent),
    .assertion_start_pc    (assertion_start_pc),
    .compare_valid         (compare_valid),
    .compare_assertion     (compare_assertion),
    .compare_pc            (compare_pc),
    .place_valid           (place_set_valid),
    .place_assertion       (place_set_assertion),
    .place_pc              (place_set_pc),
    .place_report_pass     (place_set_report_pass),
    .place_time            (place_set_time),
    .place_drop            (place_set_drop)
  );

  // ALLOCATOR
  logic [6*12-1:0]  kill_hit;
  logic [6*4-1:0]   spawn_hit;
  logic [6*8-1:0]   occupied;
  logic [6*2-1:0]   fail_valid;
  logic [6*2*5-1:0] fail_assertion;
  logic [11:0]      place_valid;
  logic [12*2-1:0]  place_attempt;
  logic [11:0]      kill;
  logic [3:0]       cancel;

  acu_alloc u_alloc (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (test_enable),
    .armed               (armed),
    .frame_go            (frame_go),
    .place_set_valid     (place_set_valid),
    .place_set_assertion (place_set_assertion),
    .spawn_drop          (place_set_drop),
    .kill_hit            (kill_hit),
    .spawn_hit           (spawn_hit),
    .occupied            (occupied),
    .fail_valid          (fail_valid),
    .fail_assertion      (fail_assertion),
    .place_valid         (place_valid),
    .place_attempt       (place_attempt),
    .kill                (kill),
    .cancel              (cancel),
    .drop_clear          (drop_clear),
    .drop_count          (drop_count),
    .fail_vector         (fail_vector)
  );

  // GROUPS
  // A microcode write goes to every copy, and a read only to the copy that UCODE_SELECT names,
  // since the bus returns no other copy's word.
  logic [12*15-1:0] key_bus;
  logic [31:0]      group_read_data [6];

  for (genvar group = 0; group < 6; group++) begin : g_group
    acu_group #(
      .SLOTS_PER_GROUP (SLOTS_PER_GROUP),
      .GROUP_INDEX     (group)
    ) u_group (
      .clk                    (clk),
      .rst_n                  (rst_n),
      .test_enable            (test_enable),
      .armed                  (armed),
      .frame_go               (frame_go),
      .predicate_vector       (predicate_vector),
      .compare_valid          (compare_valid),
      .compare_assertion      (compare_assertion),
      .compare_pc             (compare_pc),
      .place_assertion        (place_set_assertion),
      .place_pc               (place_set_pc),
      .place_report_pass      (place_set_report_pass),
      .place_time             (place_set_time),
      .place_valid            (place_valid[2*group +: 2]),
      .place_attempt          (place_attempt[4*group +: 4]),
      .kill                   (kill[2*group +: 2]),
      .cancel                 (cancel),
      .key_out                (key_bus[30*group +: 30]),
      .key_bus                (key_bus),
      .kill_hit               (kill_hit[12*group +: 12]),
      .spawn_hit              (spawn_hit[4*group +: 4]),
      .occupied               (occupied[8*group +: 8]),
      .fail_valid             (fail_valid[2*group +: 2]),
      .fail_assertion         (fail_assertion[10*group +: 10]),
      .record_offer_valid     (record_offer_valid[group]),
      .record_offer_fail      (record_offer_fail[group]),
      .record_offer_assertion (record_offer_assertion[5*group +: 5]),
      .record_offer_time      (record_offer_time[32*group +: 32]),
      .record_take            (record_take[group]),
      .ucode_request          (ucode_request & (ucode_write | (ucode_select == 3'(group)))),
      .ucode_write            (ucode_write),
      .ucode_address          (ucode_address),
      .ucode_write_data       (ucode_write_data),
      .ucode_read_data        (group_read_data[group])
    );
  end

  // MICROCODE READ-BACK
  // The groups capture read data at the end of the cycle after the request, and the selected copy
  // is registered one cycle later, so ucode_done follows the request by three cycles.
  logic [2:0] ucode_progress;
  logic [2:0] ucode_copy;
  logic       read_back_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ucode_progress <= '0;
    end else begin
      ucode_progress <= {ucode_progress[1:0], ~armed & ucode_request};
    end
  end

  assign ucode_done = ucode_progress[2];

  acu_clock_gate u_read_back_gate (
    .clk         (clk),
    .enable      (ucode_request | ucode_progress[1]),
    .test_enable (test_enable),
    .gated_clk   (read_back_clk)
  );

  always_ff @(posedge read_back_clk or negedge rst_n) begin
    if (!rst_n) begin
      ucode_copy      <= '0;
      ucode_read_data <= '0;
    end else begin
      if (ucode_request) begin
        ucode_copy <= ucode_select;
      end
      if (ucode_progress[1]) begin
        ucode_read_data <= (ucode_copy < 3'd6) ? group_read_data[ucode_copy] : 32'd0;
      end
    end
  end

  // KEY INVARIANT
  // Pair k settles in E+5+k, after its merges, and holds until it steps again, so the check in E+9
  // reads pair k 4-k cycles back. Unconfirmed slots are left out because a placement that is about to
  // be cancelled holds a key equal to a live one.
  for (genvar first = 0; first < 6 * SLOTS_PER_GROUP; first++) begin : g_unique_key
    for (genvar second = first + 1; second < 6 * SLOTS_PER_GROUP; second++) begin : g_pair
      localparam int FIRST_GROUP   = first / SLOTS_PER_GROUP;
      localparam int FIRST_SLOT    = first % SLOTS_PER_GROUP;
      localparam int FIRST_DEPTH   = 4 - FIRST_SLOT / 2;
      localparam int SECOND_GROUP  = second / SLOTS_PER_GROUP;
      localparam int SECOND_SLOT   = second % SLOTS_PER_GROUP;
      localparam int SECOND_DEPTH  = 4 - SECOND_SLOT / 2;

      assert property (@(posedge clk) disable iff (!armed)
        $past(g_group[0].u_group.confirming, 2) |->
          !($past(g_group[FIRST_GROUP].u_group.slot_valid[FIRST_SLOT] & ~g_group[FIRST_GROUP].u_group.slot_ended[FIRST_SLOT] & ~g_group[FIRST_GROUP].u_group.slot_unconfirmed[FIRST_SLOT], FIRST_DEPTH)
            && $past(g_group[SECOND_GROUP].u_group.slot_valid[SECOND_SLOT] & ~g_group[SECOND_GROUP].u_group.slot_ended[SECOND_SLOT] & ~g_group[SECOND_GROUP].u_group.slot_unconfirmed[SECOND_SLOT], SECOND_DEPTH)
            && $past({g_group[FIRST_GROUP].u_group.slot_assertion[FIRST_SLOT], g_group[FIRST_GROUP].u_group.slot_pc[FIRST_SLOT], g_group[FIRST_GROUP].u_group.slot_timer[FIRST_SLOT]}, FIRST_DEPTH)
               == $past({g_group[SECOND_GROUP].u_group.slot_assertion[SECOND_SLOT], g_group[SECOND_GROUP].u_group.slot_pc[SECOND_SLOT], g_group[SECOND_GROUP].u_group.slot_timer[SECOND_SLOT]}, SECOND_DEPTH)));
    end
  end

endmodule
