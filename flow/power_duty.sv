`timescale 1ns/1ps

module power_duty;

  acu_tb bench ();

  // PORT REQUESTS AND LIVE SLOTS
  // Port 2g is group g's port 0, port 2g+1 its port 1. A live slot holds an
  // attempt that has not ended, as the fetch of the group counts it.
  logic [11:0] request;
  logic [7:0]  valid [6];
  logic [7:0]  ended [6];

  for (genvar group = 0; group < 6; group++) begin : g_group
    assign request[2*group]     = bench.dut.u_threads.g_group[group].u_group.u_microcode.enable0;
    assign request[2*group + 1] = bench.dut.u_threads.g_group[group].u_group.u_microcode.enable1;
    assign valid[group]         = bench.dut.u_threads.g_group[group].u_group.slot_valid;
    assign ended[group]         = bench.dut.u_threads.g_group[group].u_group.slot_ended;
  end

  // COUNTS
  // Every count is taken at the rising edge of clk. A bin of BIN_CYCLES
  // cycles gives the profile from which the window of a run is chosen.
  localparam int BIN_CYCLES = 500;

  longint cycles        = 0;
  longint armed_cycles  = 0;
  longint requests [12];
  longint live_sum      = 0;
  longint bin_requests  = 0;
  longint bin_live      = 0;
  longint bin_armed     = 0;
  longint window_cycles = 0;
  longint window_requests = 0;
  longint window_live   = 0;
  real    window_from   = -1.0;
  real    window_to     = -1.0;
  int     requested_now;
  int     live_now;
  int     report;
  string  report_file;

  initial begin
    foreach (requests[port]) requests[port] = 0;
    if (!$value$plusargs("duty_file=%s", report_file)) report_file = "duty.txt";
    void'($value$plusargs("window_from_ns=%f", window_from));
    void'($value$plusargs("window_to_ns=%f", window_to));
    report = $fopen(report_file, "w");
    if (report == 0) $fatal(1, "power_duty: cannot write %s", report_file);
  end

  always_comb begin
    live_now = 0;
    for (int group = 0; group < 6; group++) begin
      live_now += $countones(valid[group] & ~ended[group]);
    end
  end

  always @(posedge bench.pins.clk) begin
    cycles++;
    if (bench.dut.armed === 1'b1) begin
      armed_cycles++;
      bin_armed++;
    end

    requested_now = 0;
    for (int port = 0; port < 12; port++) begin
      if (request[port] === 1'b1) begin
        requests[port]++;
        requested_now++;
      end
    end
    bin_requests += requested_now;
    live_sum += live_now;
    bin_live += live_now;

    if ($realtime >= window_from && $realtime < window_to) begin
      window_cycles++;
      window_requests += requested_now;
      window_live += live_now;
    end

    if (cycles % BIN_CYCLES == 0) begin
      $fdisplay(report, "bin %0d %0.3f %0.3f %0.4f %0.3f", cycles / BIN_CYCLES - 1, (cycles - BIN_CYCLES) * bench.clk_period,
                real'(bin_armed) / BIN_CYCLES, real'(bin_requests) / (12.0 * BIN_CYCLES), real'(bin_live) / BIN_CYCLES);
      bin_requests = 0;
      bin_live     = 0;
      bin_armed    = 0;
    end
  end

  // SUMMARY
  final begin
    longint total;
    total = 0;
    foreach (requests[port]) total += requests[port];
    $fwrite(report, "ports");
    foreach (requests[port]) $fwrite(report, " %0.4f", real'(requests[port]) / real'(cycles));
    $fwrite(report, "\n");
    $fdisplay(report, "duty %0d cycles %0d armed %0.4f mean %0.4f live %0.3f period %0.3f",
              cycles, armed_cycles, real'(armed_cycles) / real'(cycles), real'(total) / (12.0 * real'(cycles)),
              real'(live_sum) / real'(cycles), bench.clk_period);
    if (window_cycles > 0) begin
      $fdisplay(report, "window %0.3f %0.3f cycles %0d mean %0.4f live %0.3f", window_from, window_to, window_cycles,
                real'(window_requests) / (12.0 * real'(window_cycles)), real'(window_live) / real'(window_cycles));
    end
    $fclose(report);
  end

endmodule
