// Counts the set bits below every position of a vector, saturating at four.
module acu_prefix_count #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0]   bits,
  output logic [4*WIDTH-1:0] below,   // position i at [4i+3:4i], thermometer code
  output logic [3:0]         total    // thermometer code
);

  localparam int LEVELS = $clog2(WIDTH);

  // Counts are thermometer codes: bit n is set when at least n+1 bits are set.
  function automatic logic [3:0] count_sum(input logic [3:0] left, input logic [3:0] right);
    logic [3:0] sum;
    sum[0] = left[0] | right[0];
    sum[1] = left[1] | right[1] | (left[0] & right[0]);
    sum[2] = left[2] | right[2] | (left[1] & right[0]) | (left[0] & right[1]);
    sum[3] = left[3] | right[3] | (left[2] & right[0]) | (left[1] & right[1]) | (left[0] & right[2]);
    return sum;
  endfunction

  logic [3:0] level_count [LEVELS+1][WIDTH];

  // SKLANSKY PREFIX
  always_comb begin
    for (int position = 0; position < WIDTH; position++) begin
      level_count[0][position] = {3'b000, bits[position]};
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int position = 0; position < WIDTH; position++) begin
        if (((position >> level) & 1) == 1) begin
          level_count[level+1][position] = count_sum(level_count[level][((position >> level) << level) - 1], level_count[level][position]);
        end else begin
          level_count[level+1][position] = level_count[level][position];
        end
      end
    end
  end

  // EXCLUSIVE COUNTS
  assign below[3:0] = 4'b0000;

  for (genvar position = 1; position < WIDTH; position++) begin : g_below
    assign below[4*position +: 4] = level_count[LEVELS][position-1];
  end

  assign total = level_count[LEVELS][WIDTH-1];

endmodule
