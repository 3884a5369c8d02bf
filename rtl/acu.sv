// Assertion checker unit: 48 thread slots watching the debug fabric's observation frames.
module acu #(
  parameter int SLOTS_PER_GROUP = 6
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,

  // PROBE, SOUTH
  input  logic         probe_valid,
  input  logic [127:0] probe_data,

  // TRACE STREAM AND CROSS-TRIGGERS, NORTH
  output logic         trace_valid,
  output logic [31:0]  trace_data,
  input  logic         trace_ready,
  output logic [3:0]   xtrig_out,

  // AHB-LITE, WEST
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // TEST, WEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic          rst_core_n;
  logic          rst_bus_n;
  logic          rst_bridge_n;

  // FRAMES
  logic          frame_go;
  logic [127:0]  frame_data;
  logic [31:0]   frame_time;
  logic [31:0]   predicate_vector;

  // CONFIGURATION
  logic          armed;
  logic          trace_enable;
  logic [95:0]   predicate_field;
  logic [63:0]   predicate_op;
  logic [511:0]  predicate_mask;
  logic [511:0]  predicate_value;
  logic [31:0]   assertion_enable;
  logic [31:0]   assertion_report_pass;
  logic [1023:0] assertion_antecedent;
  logic [255:0]  assertion_start_pc;
  logic [127:0]  assertion_xtrig;

  // PROBE CONTROL
  logic [31:0]   time_value;
  logic          time_write;
  logic [31:0]   time_write_data;
  logic [15:0]   overrun_count;
  logic          overrun_clear;

  // MICROCODE AND DROPS
  logic          ucode_request;
  logic          ucode_write;
  logic [7:0]    ucode_address;
  logic [31:0]   ucode_write_data;
  logic [2:0]    ucode_select;
  logic          ucode_done;
  logic [31:0]   ucode_read_data;
  logic [31:0]   drop_clear;
  logic [511:0]  drop_count;

  // RECORDS AND FAILURES
  logic [5:0]    record_offer_valid;
  logic [5:0]    record_offer_fail;
  logic [29:0]   record_offer_assertion;
  logic [191:0]  record_offer_time;
  logic [5:0]    record_take;
  logic [31:0]   fail_vector;

  // BUS READS AND STATUS
  logic          record_read_request;
  logic          record_read_done;
  logic [31:0]   record_read_data;
  logic          history_read_request;
  logic [9:0]    history_read_address;
  logic          history_read_done;
  logic [31:0]   history_read_data;
  logic          history_restart;
  logic          fifo_empty;
  logic          fifo_full;
  logic [9:0]    fifo_level;
  logic          history_frozen;
  logic [7:0]    history_newest;
  logic          history_empty;

  // BRIDGE
  logic          request_toggle;
  logic [15:2]   held_address;
  logic          held_write;
  logic [31:0]   held_write_data;
  logic          acknowledge_toggle;
  logic          response_error;
  logic [31:0]   response_data;

  // RESET SYNCHRONIZERS

  acu_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_n)
  );

  acu_reset_sync u_bus_reset_sync (
    .clk        (hclk),
    .rst_n      (hresetn),
    .test_mode  (test_mode),
    .rst_sync_n (rst_bus_n)
  );

  // hresetn reaches the core half of the bridge through two clk flops on
  // assertion as well as release, so that reset never lands between edges.
  acu_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_bridge_reset_sync (
    .clk        (clk),
    .rst_n      (hresetn),
    .test_mode  (test_mode),
    .rst_sync_n (rst_bridge_n)
  );

  // FRONT END

  acu_probe u_probe (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .test_enable     (scan_en),
    .probe_valid     (probe_valid),
    .probe_data      (probe_data),
    .armed           (armed),
    .time_write      (time_write),
    .time_write_data (time_write_data),
    .overrun_clear   (overrun_clear),
    .time_value      (time_value),
    .overrun_count   (overrun_count),
    .frame_go        (frame_go),
    .frame_data      (frame_data),
    .frame_time      (frame_time)
  );

  acu_predicates u_predicates (
    .frame_data       (frame_data),
    .predicate_field  (predicate_field),
    .predicate_op     (predicate_op),
    .predicate_mask   (predicate_mask),
    .predicate_value  (predicate_value),
    .predicate_vector (predicate_vector)
  );

  // THREADS

  acu_threads #(
    .SLOTS_PER_GROUP (SLOTS_PER_GROUP)
  ) u_threads (
    .clk                    (clk),
    .rst_n                  (rst_core_n),
    .test_enable            (scan_en),
    .armed                  (armed),
    .frame_go               (frame_go),
    .frame_time             (frame_time),
    .predicate_vector       (predicate_vector),
    .assertion_enable       (assertion_enable),
    .assertion_report_pass  (assertion_report_pass),
    .assertion_antecedent   (assertion_antecedent),
    .assertion_start_pc     (assertion_start_pc),
    .ucode_request          (ucode_request),
    .ucode_write            (ucode_write),
    .ucode_address          (ucode_address),
    .ucode_write_data       (ucode_write_data),
    .ucode_select           (ucode_select),
    .drop_clear             (drop_clear),
    .record_take            (record_take),
    .ucode_done             (ucode_done),
    .ucode_read_data        (ucode_read_data),
    .drop_count             (drop_count),
    .record_offer_valid     (record_offer_valid),
    .record_offer_fail      (record_offer_fail),
    .record_offer_assertion (record_offer_assertion),
    .record_offer_time      (record_offer_time),
    .fail_vector            (fail_vector)
  );

  // REPORT

  acu_report u_report (
    .clk                    (clk),
    .rst_n                  (rst_core_n),
    .test_enable            (scan_en),
    .armed                  (armed),
    .trace_enable           (trace_enable),
    .assertion_xtrig        (assertion_xtrig),
    .frame_go               (frame_go),
    .frame_data             (frame_data),
    .fail_vector            (fail_vector),
    .record_offer_valid     (record_offer_valid),
    .record_offer_fail      (record_offer_fail),
    .record_offer_assertion (record_offer_assertion),
    .record_offer_time      (record_offer_time),
    .record_take            (record_take),
    .trace_valid            (trace_valid),
    .trace_data             (trace_data),
    .trace_ready            (trace_ready),
    .xtrig_out              (xtrig_out),
    .record_read_request    (record_read_request),
    .record_read_done       (record_read_done),
    .record_read_data       (record_read_data),
    .history_read_request   (history_read_request),
    .history_read_address   (history_read_address),
    .history_read_done      (history_read_done),
    .history_read_data      (history_read_data),
    .history_restart        (history_restart),
    .fifo_empty             (fifo_empty),
    .fifo_full              (fifo_full),
    .fifo_level             (fifo_level),
    .history_frozen         (history_frozen),
    .history_newest         (history_newest),
    .history_empty          (history_empty)
  );

  // BUS

  acu_ahb u_ahb (
    .hclk               (hclk),
    .rst_n              (rst_bus_n),
    .test_enable        (scan_en),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .request_toggle     (request_toggle),
    .held_address       (held_address),
    .held_write         (held_write),
    .held_write_data    (held_write_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_error     (response_error),
    .response_data      (response_data)
  );

  acu_regs #(
    .SLOTS_PER_GROUP (SLOTS_PER_GROUP)
  ) u_regs (
    .clk                   (clk),
    .rst_n                 (rst_core_n),
    .bridge_rst_n          (rst_bridge_n),
    .test_enable           (scan_en),
    .request_toggle        (request_toggle),
    .held_address          (held_address),
    .held_write            (held_write),
    .held_write_data       (held_write_data),
    .acknowledge_toggle    (acknowledge_toggle),
    .response_error        (response_error),
    .response_data         (response_data),
    .armed                 (armed),
    .trace_enable          (trace_enable),
    .predicate_field       (predicate_field),
    .predicate_op          (predicate_op),
    .predicate_mask        (predicate_mask),
    .predicate_value       (predicate_value),
    .assertion_enable      (assertion_enable),
    .assertion_report_pass (assertion_report_pass),
    .assertion_antecedent  (assertion_antecedent),
    .assertion_start_pc    (assertion_start_pc),
    .assertion_xtrig       (assertion_xtrig),
    .time_value            (time_value),
    .overrun_count         (overrun_count),
    .time_write            (time_write),
    .time_write_data       (time_write_data),
    .overrun_clear         (overrun_clear),
    .ucode_request         (ucode_request),
    .ucode_write           (ucode_write),
    .ucode_address         (ucode_address),
    .ucode_write_data      (ucode_write_data),
    .ucode_select          (ucode_select),
    .ucode_done            (ucode_done),
    .ucode_read_data       (ucode_read_data),
    .drop_clear            (drop_clear),
    .drop_count            (drop_count),
    .record_read_request   (record_read_request),
    .record_read_done      (record_read_done),
    .record_read_data      (record_read_data),
    .history_read_request  (history_read_request),
    .history_read_address  (history_read_address),
    .history_read_done     (history_read_done),
    .history_read_data     (history_read_data),
    .history_restart       (history_restart),
    .fifo_empty            (fifo_empty),
    .fifo_full             (fifo_full),
    .fifo_level            (fifo_level),
    .history_frozen        (history_frozen),
    .history_newest        (history_newest),
    .history_empty         (history_empty)
  );

  // SCAN

  // The layout flow stitches the chains and drives scan_out from them.
  assign scan_out = '0;

endmodule
