// Reset synchronizer: asserts asynchronously, releases on the second clock edge.
module acu_reset_sync (
  input  logic clk,
  input  logic rst_n,        // raw reset, active low
  input  logic test_mode,    // scan: the raw reset passes straight through
  output logic rst_sync_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign rst_sync_n = test_mode ? rst_n : stage[1];

endmodule
