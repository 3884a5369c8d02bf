// Reset synchronizer: releases on the second clock edge, asserts at once or on the second edge.
module acu_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1  // 0: assertion also passes through both flops
) (
  input  logic clk,
  input  logic rst_n,        // raw reset, active low
  input  logic test_mode,    // scan: the raw reset passes straight through
  output logic rst_sync_n
);

  logic [1:0] stage;

  if (ASYNC_ASSERT) begin : g_async_assert
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage <= 2'b00;
      end else begin
        stage <= {stage[0], 1'b1};
      end
    end
  end else begin : g_sync_assert
    always_ff @(posedge clk) begin
      stage <= {stage[0], rst_n};
    end
  end

  assign rst_sync_n = test_mode ? rst_n : stage[1];

endmodule
