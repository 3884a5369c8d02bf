// Holds each cross-trigger request high for three cycles after its last hit.
module acu_xtrig_hold (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] hit,
  output logic [3:0] pulse
);

  logic [1:0] remaining [4];     // hold cycles left after this one

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        remaining[i] <= 2'd0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (hit[i]) begin
          remaining[i] <= 2'd3;
        end else if (remaining[i] != 2'd0) begin
          remaining[i] <= remaining[i] - 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pulse[i] = hit[i] | (remaining[i] != 2'd0);
    end
  end

endmodule
