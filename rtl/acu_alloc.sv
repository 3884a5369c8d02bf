// Slot allocator with the merge flags, placement, drop counters and failure vector.
module acu_alloc (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              armed,
  input  logic              frame_go,

  // SET BEING PLACED
  input  logic [3:0]        place_set_valid,
  input  logic [4*5-1:0]    place_set_assertion,
  input  logic [31:0]       spawn_drop,

  // FLAGS FROM THE GROUPS
  input  logic [6*12-1:0]   kill_hit,          // group g at [12g+11:12g], one bit per pair position
  input  logic [6*4-1:0]    spawn_hit,         // group g at [4g+3:4g], one bit per attempt
  input  logic [6*8-1:0]    occupied,          // group g at [8g+7:8g], one bit per slot
  input  logic [6*2-1:0]    fail_valid,
  input  logic [6*2*5-1:0]  fail_assertion,

  // COMMANDS TO THE GROUPS, PAIR POSITION 2g+b
  output logic [11:0]       place_valid,
  output logic [12*2-1:0]   place_attempt,
  output logic [11:0]       kill,
  output logic [3:0]        cancel,

  // DROPS AND FAILURES
  input  logic [31:0]       drop_clear,
  output logic [32*16-1:0]  drop_count,
  output logic [31:0]       fail_vector
);

  // FRAME SCHEDULE
  logic [6:1] stage;                 // stage[d] is high in cycle E+1+d of a frame
  logic [3:0] compare_pair;
  logic [3:0] place_pair;
  logic       comparing;
  logic       placing;
  logic       final_placement;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else if (!armed) begin
      stage <= '0;
    end else begin
      stage <= {stage[5:1], frame_go};
    end
  end

  assign compare_pair    = stage[5:2];
  assign place_pair      = stage[6:3];
  assign comparing       = |compare_pair;
  assign placing         = |place_pair;
  assign final_placement = place_pair[3];

  // MERGE FLAGS
  logic [11:0] kill_any;
  logic [3:0]  spawn_any;
  logic        flag_clk;
  logic [11:0] kill_pending;         // live slots of the last compared pair to remove
  logic [3:0]  merged;               // attempts matched by any pair so far

  always_comb begin
    kill_any  = '0;
    spawn_any = '0;
    for (int group = 0; group < 6; group++) begin
      kill_any  = kill_any | kill_hit[12*group +: 12];
      spawn_any = spawn_any | spawn_hit[4*group +: 4];
    end
  end

  acu_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (comparing),
    .test_enable (test_enable),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      kill_pending <= '0;
      merged       <= '0;
    end else begin
      kill_pending <= kill_any;
      merged       <= ({4{~compare_pair[0]}} & merged) | spawn_any;
    end
  end

  // FREE POSITIONS OF THE PAIR BEING PLACED
  logic [11:0] occupied_now;
  logic [11:0] free;
  logic [11:0] free_pair3;

  for (genvar position = 0; position < 12; position++) begin : g_position
    localparam int GROUP  = position / 2;
    localparam int PARITY = position % 2;

    logic [3:0] pair_occupied;

    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      assign pair_occupied[pair] = occupied[8*GROUP + 2*pair + PARITY];
    end

    assign occupied_now[position] = |(place_pair & pair_occupied);
    assign free[position]         = ~occupied_now[position] | kill_pending[position];
    assign free_pair3[position]   = ~pair_occupied[3] | (final_placement & kill_pending[position]);
  end

  logic [4*12-1:0] free_below;
  logic [3:0]      free_total;

  acu_prefix_count #(
    .WIDTH (12)
  ) u_free_count (
    .bits  (free),
    .below (free_below),
    .total (free_total)
  );

  // ATTEMPTS WAITING FOR A SLOT
  logic [3:0] placed;                // attempts placed early in this frame
  logic [3:0] placed_before;
  logic [3:0] waiting;
  logic [2:0] waiting_rank [4];
  logic [2:0] waiting_count;
  logic [2:0] reserve;               // F3, free slots of pair 3 at the end of E+3, at most four
  logic [2:0] requests;
  logic [1:0] rank_attempt [4];

  assign placed_before = {4{~place_pair[0]}} & placed;
  assign waiting       = place_set_valid & ~merged & ~placed_before;

  always_comb begin
    waiting_count = '0;
    for (int attempt = 0; attempt < 4; attempt++) begin
      waiting_rank[attempt] = waiting_count;
      waiting_count         = waiting_count + {2'b00, waiting[attempt]};
    end
  end

  always_comb begin
    for (int rank = 0; rank < 4; rank++) begin
      rank_attempt[rank] = '0;
      for (int attempt = 0; attempt < 4; attempt++) begin
        if (waiting[attempt] && waiting_rank[attempt] == 3'(rank)) begin
          rank_attempt[rank] = 2'(attempt);
        end
      end
    end
  end

  // Early placements leave the last F3 waiting attempts for pair 3, where every merge is known.
  always_comb begin
    if (final_placement) begin
      requests = waiting_count;
    end else if (waiting_count > reserve) begin
      requests = waiting_count - reserve;
    end else begin
      requests = '0;
    end
  end

  // PLACEMENT
  logic [2:0] free_total_count;
  logic [3:0] placed_now;
  logic [3:0] dropped_now;

  assign free_total_count = 3'(free_total[0]) + 3'(free_total[1]) + 3'(free_total[2]) + 3'(free_total[3]);

  for (genvar position = 0; position < 12; position++) begin : g_place
    logic [3:0] below_code;
    logic [2:0] below_count;

    assign below_code  = free_below[4*position +: 4];
    assign below_count = 3'(below_code[0]) + 3'(below_code[1]) + 3'(below_code[2]) + 3'(below_code[3]);

    assign place_valid[position]         = placing & free[position] & (below_count < requests);
    assign place_attempt[2*position +: 2] = rank_attempt[below_count[1:0]];
  end

  for (genvar attempt = 0; attempt < 4; attempt++) begin : g_attempt
    assign placed_now[attempt]  = placing & waiting[attempt] & (waiting_rank[attempt] < requests) & (waiting_rank[attempt] < free_total_count);
    assign dropped_now[attempt] = final_placement & waiting[attempt] & ~placed_now[attempt];
    assign cancel[attempt]      = final_placement & placed[attempt] & merged[attempt];
  end

  assign kill = kill_pending;

  // PLACEMENT STATE
  logic [11:0] left_pair3;
  logic [3:0]  left_count;
  logic        place_state_clk;

  assign left_pair3 = free_pair3 & ~({12{final_placement}} & place_valid);

  always_comb begin
    left_count = '0;
    for (int position = 0; position < 12; position++) begin
      left_count = left_count + {3'b000, left_pair3[position]};
    end
  end

  acu_clock_gate u_place_state_gate (
    .clk         (clk),
    .enable      (placing | compare_pair[0]),
    .test_enable (test_enable),
    .gated_clk   (place_state_clk)
  );

  always_ff @(posedge place_state_clk or negedge rst_n) begin
    if (!rst_n) begin
      placed  <= '0;
      reserve <= '0;
    end else begin
      if (placing) begin
        placed <= placed_before | placed_now;
      end
      if (compare_pair[0]) begin
        reserve <= (left_count > 4'd4) ? 3'd4 : left_count[2:0];
      end
    end
  end

  // DROP COUNTERS
  logic [31:0] dropped_assertions;
  logic [31:0] drop_increment;

  always_comb begin
    dropped_assertions = '0;
    for (int attempt = 0; attempt < 4; attempt++) begin
      dropped_assertions = dropped_assertions | ({32{dropped_now[attempt]}} & (32'd1 << place_set_assertion[5*attempt +: 5]));
    end
  end

  // Spawn drops wait in the placed set until E+7, so that every drop of a frame counts in one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_increment <= '0;
    end else if (final_placement) begin
      drop_increment <= spawn_drop | dropped_assertions;
    end else begin
      drop_increment <= '0;
    end
  end

  for (genvar assertion = 0; assertion < 32; assertion++) begin : g_counter
    logic        counter_clk;
    logic [15:0] count;

    acu_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (drop_clear[assertion] | drop_increment[assertion]),
      .test_enable (test_enable),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (drop_clear[assertion]) begin
        count <= '0;
      end else if (count != 16'hFFFF) begin
        count <= count + 16'd1;
      end
    end

    assign drop_count[16*assertion +: 16] = count;
  end

  // FAILURE VECTOR
  logic [31:0] failing;

  always_comb begin
    failing = '0;
    for (int source = 0; source < 12; source++) begin
      failing = failing | ({32{fail_valid[source]}} & (32'd1 << fail_assertion[5*source +: 5]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_vector <= '0;
    end else begin
      fail_vector <= {32{armed}} & failing;
    end
  end

endmodule
