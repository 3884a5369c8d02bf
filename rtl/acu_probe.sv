// Probe front end: frame port register, spacing check, overrun counter and cycle counter.
module acu_probe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // PROBE PINS
  input  logic         probe_valid,
  input  logic [127:0] probe_data,

  // CONTROL
  input  logic         armed,
  input  logic         time_write,
  input  logic [31:0]  time_write_data,
  input  logic         overrun_clear,
  output logic [31:0]  time_value,
  output logic [15:0]  overrun_count,

  // FRAME
  output logic         frame_go,      // high in E+1 of an accepted frame
  output logic [127:0] frame_data,
  output logic [31:0]  frame_time
);

  logic        probe_valid_q;
  logic [1:0]  holdoff;                // cycles until the next frame may be accepted
  logic [1:0]  holdoff_next;
  logic        overrun;
  logic        frame_load;
  logic        frame_clk;
  logic        overrun_enable;
  logic        overrun_clk;
  logic [31:0] time_count;

  // CYCLE COUNTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_count <= '0;
    end else if (time_write) begin
      time_count <= time_write_data;
    end else begin
      time_count <= time_count + 32'd1;
    end
  end

  assign time_value = time_count;

  // ACCEPTANCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_valid_q <= 1'b0;
      holdoff <= 2'd0;
    end else begin
      probe_valid_q <= probe_valid;
      holdoff <= holdoff_next;
    end
  end

  assign frame_go = probe_valid_q & armed & (holdoff == 2'd0);
  assign overrun = probe_valid_q & armed & (holdoff != 2'd0);

  always_comb begin
    if (frame_go) begin
      holdoff_next = 2'd3;
    end else if (holdoff != 2'd0) begin
      holdoff_next = holdoff - 2'd1;
    end else begin
      holdoff_next = 2'd0;
    end
  end

  // FRAME PORT REGISTER
  // The bank loads only when a frame on the pins could pass the spacing
  // check, so an overrun frame never replaces the one whose predicates and
  // history copy are still being taken from it.
  assign frame_load = probe_valid & (holdoff_next == 2'd0);

  acu_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_load),
    .test_enable (test_enable),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_data <= probe_data;
    frame_time <= time_count;
  end

  // OVERRUN COUNTER
  assign overrun_enable = overrun_clear | (overrun & (overrun_count != 16'hFFFF));

  acu_clock_gate u_overrun_gate (
    .clk         (clk),
    .enable      (overrun_enable),
    .test_enable (test_enable),
    .gated_clk   (overrun_clk)
  );

  always_ff @(posedge overrun_clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_count <= '0;
    end else if (overrun_clear) begin
      overrun_count <= '0;
    end else begin
      overrun_count <= overrun_count + 16'd1;
    end
  end

endmodule
