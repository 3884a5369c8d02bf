// Spawn stage that triggers assertions and picks up to four new attempts a frame.
module acu_spawn (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              armed,

  // FRAME
  input  logic              frame_go,
  input  logic [31:0]       frame_time,
  input  logic [31:0]       predicate_vector,

  // CONFIGURATION
  input  logic [31:0]       assertion_enable,
  input  logic [31:0]       assertion_report_pass,
  input  logic [32*32-1:0]  assertion_antecedent,
  input  logic [32*8-1:0]   assertion_start_pc,

  // NEWEST SET, COMPARED WITH THE SLOTS
  output logic [3:0]        compare_valid,
  output logic [4*5-1:0]    compare_assertion,
  output logic [4*8-1:0]    compare_pc,

  // SET BEING PLACED
  output logic [3:0]        place_valid,
  output logic [4*5-1:0]    place_assertion,
  output logic [4*8-1:0]    place_pc,
  output logic [3:0]        place_report_pass,
  output logic [31:0]       place_time,
  output logic [31:0]       place_drop
);

  // FRAME SCHEDULE
  logic spawn_go;      // E+2
  logic copy_go;       // E+3

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spawn_go <= 1'b0;
      copy_go  <= 1'b0;
    end else begin
      spawn_go <= armed & frame_go;
      copy_go  <= armed & spawn_go;
    end
  end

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

  // ROTATION
  logic [4:0] rotation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= '0;
    end else if (!armed) begin
      rotation <= '0;
    end else if (spawn_go) begin
      rotation <= rotation + 5'd1;
    end
  end

  // TRIGGER
  logic [31:0] triggered;

  for (genvar assertion = 0; assertion < 32; assertion++) begin : g_trigger
    assign triggered[assertion] = assertion_enable[assertion] & ~|(assertion_antecedent[32*assertion +: 32] & ~predicates);
  end

  // PICK OF FOUR
  // Assertions are taken in order from the rotation upward, then from 0. The
  // count runs over the upper part followed by the lower one, so every pick
  // and drop lands on its assertion directly instead of through a rotated
  // copy, an index and a decoder.
  logic [31:0]     upper;
  logic [63:0]     ordered;
  logic [4*64-1:0] ordered_below;
  logic [3:0]      ordered_total;

  for (genvar assertion = 0; assertion < 32; assertion++) begin : g_upper
    assign upper[assertion] = (5'(assertion) >= rotation);
  end

  assign ordered = {triggered & ~upper, triggered & upper};

  acu_prefix_count #(
    .WIDTH (64)
  ) u_pick_count (
    .bits  (ordered),
    .below (ordered_below),
    .total (ordered_total)
  );

  logic [3:0] below [32];

  for (genvar assertion = 0; assertion < 32; assertion++) begin : g_below
    assign below[assertion] = upper[assertion] ? ordered_below[4*assertion +: 4]
                                               : ordered_below[4*(32+assertion) +: 4];
  end

  logic [31:0] rank_hit [4];
  logic [3:0]  pick_valid;
  logic [4:0]  pick_assertion [4];
  logic [7:0]  pick_pc [4];
  logic [3:0]  pick_report_pass;

  // Each rank first settles its assertion number, and its start PC and
  // pass flag are then read from the bank by that number. An empty rank
  // reads the entry at the rotation, as the registers that follow have
  // always held.
  for (genvar rank = 0; rank < 4; rank++) begin : g_rank
    localparam logic [3:0] BELOW_CODE = 4'((1 << rank) - 1);

    logic [4:0] hit_assertion;

    for (genvar assertion = 0; assertion < 32; assertion++) begin : g_hit
      assign rank_hit[rank][assertion] = triggered[assertion] & (below[assertion] == BELOW_CODE);
    end

    always_comb begin
      hit_assertion = '0;
      for (int assertion = 0; assertion < 32; assertion++) begin
        hit_assertion = hit_assertion | ({5{rank_hit[rank][assertion]}} & 5'(assertion));
      end
    end

    assign pick_valid[rank]       = ordered_total[rank];
    assign pick_assertion[rank]   = pick_valid[rank] ? hit_assertion : rotation;
    assign pick_pc[rank]          = assertion_start_pc[8*pick_assertion[rank] +: 8];
    assign pick_report_pass[rank] = assertion_report_pass[pick_assertion[rank]];
  end

  // DROPS BEYOND FOUR
  logic [31:0] spawn_drop;

  for (genvar assertion = 0; assertion < 32; assertion++) begin : g_drop
    assign spawn_drop[assertion] = triggered[assertion] & below[assertion][3];
  end

  // NEWEST SET
  logic        newest_clk;
  logic [3:0]  newest_report_pass;
  logic [31:0] newest_time;
  logic [31:0] newest_drop;

  acu_clock_gate u_newest_gate (
    .clk         (clk),
    .enable      (spawn_go),
    .test_enable (test_enable),
    .gated_clk   (newest_clk)
  );

  always_ff @(posedge newest_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid      <= '0;
      compare_assertion  <= '0;
      compare_pc         <= '0;
      newest_report_pass <= '0;
      newest_time        <= '0;
      newest_drop        <= '0;
    end else begin
      compare_valid      <= pick_valid;
      compare_assertion  <= {pick_assertion[3], pick_assertion[2], pick_assertion[1], pick_assertion[0]};
      compare_pc         <= {pick_pc[3], pick_pc[2], pick_pc[1], pick_pc[0]};
      newest_report_pass <= pick_report_pass;
      newest_time        <= frame_time;
      newest_drop        <= spawn_drop;
    end
  end

  // SET BEING PLACED
  // The newest set is replaced at E+6 when frames come back to back, while placement runs to E+7,
  // so placement works from its own copy taken at E+3.
  logic place_clk;

  acu_clock_gate u_place_gate (
    .clk         (clk),
    .enable      (copy_go),
    .test_enable (test_enable),
    .gated_clk   (place_clk)
  );

  always_ff @(posedge place_clk or negedge rst_n) begin
    if (!rst_n) begin
      place_valid       <= '0;
      place_assertion   <= '0;
      place_pc          <= '0;
      place_report_pass <= '0;
      place_time        <= '0;
      place_drop        <= '0;
    end else begin
      place_valid       <= compare_valid;
      place_assertion   <= compare_assertion;
      place_pc          <= compare_pc;
      place_report_pass <= newest_report_pass;
      place_time        <= newest_time;
      place_drop        <= newest_drop;
    end
  end

endmodule
