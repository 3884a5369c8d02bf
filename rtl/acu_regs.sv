// Core half of the bus bridge, the register map and the configuration banks.
module acu_regs #(
  parameter int SLOTS_PER_GROUP = 8
) (
  input  logic          clk,
  input  logic          rst_n,                     // synchronized core reset
  input  logic          bridge_rst_n,              // hresetn, asserted and released in clk
  input  logic          test_enable,

  // BRIDGE
  input  logic          request_toggle,
  input  logic [15:2]   held_address,
  input  logic          held_write,
  input  logic [31:0]   held_write_data,
  output logic          acknowledge_toggle,
  output logic          response_error,
  output logic [31:0]   response_data,

  // CONTROL
  output logic          armed,
  output logic          trace_enable,

  // PREDICATES
  output logic [95:0]   predicate_field,
  output logic [63:0]   predicate_op,
  output logic [511:0]  predicate_mask,
  output logic [511:0]  predicate_value,

  // ASSERTIONS
  output logic [31:0]   assertion_enable,
  output logic [31:0]   assertion_report_pass,
  output logic [1023:0] assertion_antecedent,
  output logic [255:0]  assertion_start_pc,
  output logic [127:0]  assertion_xtrig,

  // PROBE
  input  logic [31:0]   time_value,
  input  logic [15:0]   overrun_count,
  output logic          time_write,
  output logic [31:0]   time_write_data,
  output logic          overrun_clear,

  // MICROCODE AND DROPS
  output logic          ucode_request,
  output logic          ucode_write,
  output logic [7:0]    ucode_address,
  output logic [31:0]   ucode_write_data,
  output logic [2:0]    ucode_select,
  input  logic          ucode_done,
  input  logic [31:0]   ucode_read_data,
  output logic [31:0]   drop_clear,
  input  logic [511:0]  drop_count,

  // REPORT
  output logic          record_read_request,
  input  logic          record_read_done,
  input  logic [31:0]   record_read_data,
  output logic          history_read_request,
  output logic [9:0]    history_read_address,
  input  logic          history_read_done,
  input  logic [31:0]   history_read_data,
  output logic          history_restart,
  input  logic          fifo_empty,
  input  logic          fifo_full,
  input  logic [9:0]    fifo_level,
  input  logic          history_frozen,
  input  logic [7:0]    history_newest,
  input  logic          history_empty
);

  localparam logic [7:0] SLOT_COUNT = 8'(6 * SLOTS_PER_GROUP);

  // BRIDGE, RESET ONLY BY HRESETN
  logic        request_level;
  logic        request_seen;
  logic        request_new;
  logic        core_active;
  logic        bridge_busy;
  logic [1:0]  confirm_stage;
  logic        confirming;
  logic        result_take;
  logic        access_go;
  logic        capture_clk;
  logic        response_clk;
  logic [15:2] access_address;
  logic        access_write;
  logic [31:0] access_data;

  // ACCESS IN THE CORE
  typedef enum logic [1:0] {
    A_IDLE,
    A_UCODE,
    A_RECORD,
    A_HISTORY
  } access_state_t;

  access_state_t access_state;
  logic        access_finish;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_read_data;
  logic        result_load;
  logic        result_clk;
  logic [31:0] result_next;

  // DECODE
  logic        is_system;
  logic        is_predicate;
  logic        is_assertion;
  logic        is_ucode;
  logic        is_history;
  logic        mapped;
  logic [3:0]  system_index;
  logic [4:0]  predicate_index;
  logic [4:0]  assertion_index;
  logic [1:0]  assertion_kind;
  logic        write_go;
  logic        is_record_read;
  logic        refused;

  // REGISTERS
  logic        ctrl_arm;
  logic        ctrl_trace;
  logic [2:0]  ucode_select_q;
  logic [4:0]  pred_cfg [32];      // op, field
  logic [31:0] pred_value [32];    // value, mask
  logic [31:0] antecedent [32];
  logic [13:0] assert_cfg [32];    // start PC, xtrig, report pass, enable
  logic [31:0] system_read;
  logic [31:0] predicate_read;
  logic [31:0] assertion_read;
  logic [31:0] register_read;

  // REQUEST SYNCHRONIZER
  // Four flops against two in the reset copy, so an AHB reset always
  // reaches this half before the cleared request toggle does.
  acu_sync #(
    .STAGES (4)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (bridge_rst_n),
    .d     (request_toggle),
    .q     (request_level)
  );

  // Core reset as the bridge sees it, two cycles late
  acu_sync #(
    .STAGES (2)
  ) u_core_sync (
    .clk   (clk),
    .rst_n (bridge_rst_n),
    .d     (rst_n),
    .q     (core_active)
  );

  assign confirming = |confirm_stage;
  assign request_new = (request_level ^ request_seen) & ~bridge_busy;
  assign result_take = bridge_busy & ~confirming & access_done;

  // BRIDGE CONTROL
  // A result may have been taken from the core while rst_n was falling, so
  // it is answered two cycles later, once core_active shows whether rst_n
  // was still high at the edge that took it. If it was not, the answer is
  // an error.
  always_ff @(posedge clk or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      request_seen <= 1'b0;
      bridge_busy <= 1'b0;
      confirm_stage <= 2'b00;
      access_go <= 1'b0;
      acknowledge_toggle <= 1'b0;
      response_error <= 1'b0;
    end else begin
      access_go <= 1'b0;
      confirm_stage <= {confirm_stage[0], 1'b0};
      if (request_new) begin
        request_seen <= request_level;
        if (core_active) begin
          bridge_busy <= 1'b1;
          access_go <= 1'b1;
        end else begin
          acknowledge_toggle <= ~acknowledge_toggle;
          response_error <= 1'b1;
        end
      end else if (result_take) begin
        confirm_stage <= 2'b01;
        response_error <= access_error;
      end else if (confirm_stage[1]) begin
        bridge_busy <= 1'b0;
        acknowledge_toggle <= ~acknowledge_toggle;
        response_error <= response_error | ~core_active;
      end else if (bridge_busy && !confirming && !core_active) begin
        bridge_busy <= 1'b0;
        acknowledge_toggle <= ~acknowledge_toggle;
        response_error <= 1'b1;
      end
    end
  end

  // REQUEST CAPTURE
  acu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (request_new),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_address <= held_address;
    access_write <= held_write;
    access_data <= held_write_data;
  end

  // READ DATA TO THE BUS
  acu_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (result_take),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= access_read_data;
  end

  // ADDRESS DECODE
  assign system_index = access_address[5:2];
  assign predicate_index = access_address[7:3];
  assign assertion_index = access_address[8:4];
  assign assertion_kind = access_address[3:2];

  assign is_system = (access_address[15:6] == 10'd0) & (system_index <= 4'd8);
  assign is_predicate = (access_address[15:8] == 8'h01);
  assign is_assertion = (access_address[15:9] == 7'h01) & (assertion_kind != 2'd3);
  assign is_ucode = (access_address[15:10] == 6'h04);
  assign is_history = (access_address[15:12] == 4'h2);
  assign mapped = is_system | is_predicate | is_assertion | is_ucode | is_history;

  assign write_go = access_go & access_write;
  assign is_record_read = is_system & (system_index == 4'd7) & ~access_write;
  assign refused = ~mapped | (is_ucode & ctrl_arm);

  // ACCESS SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= A_IDLE;
    end else begin
      case (access_state)
        A_IDLE: begin
          if (access_go && !refused && is_ucode) begin
            access_state <= A_UCODE;
          end else if (access_go && !refused && is_record_read) begin
            access_state <= A_RECORD;
          end else if (access_go && !refused && is_history && !access_write) begin
            access_state <= A_HISTORY;
          end
        end
        A_UCODE: begin
          if (ucode_done) begin
            access_state <= A_IDLE;
          end
        end
        A_RECORD: begin
          if (record_read_done) begin
            access_state <= A_IDLE;
          end
        end
        default: begin
          if (history_read_done) begin
            access_state <= A_IDLE;
          end
        end
      endcase
    end
  end

  always_comb begin
    case (access_state)
      A_UCODE: access_finish = ucode_done;
      A_RECORD: access_finish = record_read_done;
      A_HISTORY: access_finish = history_read_done;
      default: access_finish = access_go & (refused | ~(is_ucode | is_record_read | (is_history & ~access_write)));
    endcase
  end

  // RESULT TO THE BRIDGE
  // rst_n reaches none of the result registers, so the bridge only sees
  // them change on a clk edge. The word has no reset, since the bridge
  // takes it only with access_done.
  always_ff @(posedge clk or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      access_done <= 1'b0;
      access_error <= 1'b0;
    end else begin
      access_done <= access_finish;
      access_error <= (access_state == A_IDLE) & refused;
    end
  end

  always_comb begin
    case (access_state)
      A_UCODE: result_next = ucode_read_data;
      A_RECORD: result_next = record_read_data;
      A_HISTORY: result_next = history_read_data;
      default: result_next = register_read;
    endcase
  end

  assign result_load = ((access_state == A_IDLE) & access_go)
                     | ((access_state == A_UCODE) & ucode_done)
                     | ((access_state == A_RECORD) & record_read_done)
                     | ((access_state == A_HISTORY) & history_read_done);

  acu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    access_read_data <= result_next;
  end

  // CORE RUNNING
  // The bridge sees the core reset two cycles late, and the microcode is
  // the one state that the reset does not clear, so its request is also
  // cut by this register, which rst_n clears at once.
  logic core_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  // REQUESTS TO OTHER UNITS
  assign ucode_request = access_go & core_running & is_ucode & ~ctrl_arm & (access_state == A_IDLE);
  assign ucode_write = access_write;
  assign ucode_address = access_address[9:2];
  assign ucode_write_data = access_data;
  assign ucode_select = ucode_select_q;

  assign record_read_request = access_go & is_record_read & (access_state == A_IDLE);
  assign history_read_request = access_go & is_history & ~access_write & (access_state == A_IDLE);
  assign history_read_address = access_address[11:2];

  assign time_write = write_go & is_system & (system_index == 4'd3);
  assign time_write_data = access_data;
  assign overrun_clear = write_go & is_system & (system_index == 4'd2);
  assign history_restart = write_go & is_system & (system_index == 4'd6);

  // CTRL AND UCODE_SELECT
  logic ctrl_clk;
  logic ucode_select_clk;

  acu_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (write_go & is_system & (system_index == 4'd0)),
    .test_enable (test_enable),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_arm <= 1'b0;
      ctrl_trace <= 1'b0;
    end else begin
      ctrl_arm <= access_data[0];
      ctrl_trace <= access_data[1];
    end
  end

  assign armed = ctrl_arm;
  assign trace_enable = ctrl_trace;

  acu_clock_gate u_ucode_select_gate (
    .clk         (clk),
    .enable      (write_go & is_system & (system_index == 4'd4)),
    .test_enable (test_enable),
    .gated_clk   (ucode_select_clk)
  );

  always_ff @(posedge ucode_select_clk or negedge rst_n) begin
    if (!rst_n) begin
      ucode_select_q <= '0;
    end else begin
      ucode_select_q <= access_data[2:0];
    end
  end

  // PREDICATE BANKS
  for (genvar p = 0; p < 32; p++) begin : g_predicate
    logic        selected;
    logic        cfg_clk;
    logic        value_clk;
    logic [4:0]  cfg_q;
    logic [31:0] value_q;

    assign selected = write_go & is_predicate & (predicate_index == 5'(p));

    acu_clock_gate u_cfg_gate (
      .clk         (clk),
      .enable      (selected & ~access_address[2]),
      .test_enable (test_enable),
      .gated_clk   (cfg_clk)
    );

    always_ff @(posedge cfg_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_q <= '0;
      end else begin
        cfg_q <= {access_data[5:4], access_data[2:0]};
      end
    end

    acu_clock_gate u_value_gate (
      .clk         (clk),
      .enable      (selected & access_address[2]),
      .test_enable (test_enable),
      .gated_clk   (value_clk)
    );

    always_ff @(posedge value_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else begin
        value_q <= access_data;
      end
    end

    assign pred_cfg[p] = cfg_q;
    assign pred_value[p] = value_q;
    assign predicate_field[3*p +: 3] = pred_cfg[p][2:0];
    assign predicate_op[2*p +: 2] = pred_cfg[p][4:3];
    assign predicate_mask[16*p +: 16] = pred_value[p][15:0];
    assign predicate_value[16*p +: 16] = pred_value[p][31:16];
  end

  // ASSERTION BANKS
  for (genvar a = 0; a < 32; a++) begin : g_assertion
    logic        selected;
    logic        antecedent_clk;
    logic        cfg_clk;
    logic [31:0] antecedent_q;
    logic [13:0] cfg_q;

    assign selected = write_go & is_assertion & (assertion_index == 5'(a));

    acu_clock_gate u_antecedent_gate (
      .clk         (clk),
      .enable      (selected & (assertion_kind == 2'd0)),
      .test_enable (test_enable),
      .gated_clk   (antecedent_clk)
    );

    always_ff @(posedge antecedent_clk or negedge rst_n) begin
      if (!rst_n) begin
        antecedent_q <= '0;
      end else begin
        antecedent_q <= access_data;
      end
    end

    acu_clock_gate u_cfg_gate (
      .clk         (clk),
      .enable      (selected & (assertion_kind == 2'd1)),
      .test_enable (test_enable),
      .gated_clk   (cfg_clk)
    );

    always_ff @(posedge cfg_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_q <= '0;
      end else begin
        cfg_q <= {access_data[15:4], access_data[1:0]};
      end
    end

    assign antecedent[a] = antecedent_q;
    assign assert_cfg[a] = cfg_q;

    assign drop_clear[a] = selected & (assertion_kind == 2'd2);

    assign assertion_antecedent[32*a +: 32] = antecedent[a];
    assign assertion_enable[a] = assert_cfg[a][0];
    assign assertion_report_pass[a] = assert_cfg[a][1];
    assign assertion_xtrig[4*a +: 4] = assert_cfg[a][5:2];
    assign assertion_start_pc[8*a +: 8] = assert_cfg[a][13:6];
  end

  // READ MULTIPLEXER
  always_comb begin
    case (system_index)
      4'd0: system_read = {30'd0, ctrl_trace, ctrl_arm};
      4'd1: system_read = {6'd0, fifo_level, 12'd0, fifo_full, fifo_empty, history_frozen, ctrl_arm};
      4'd2: system_read = {16'd0, overrun_count};
      4'd3: system_read = time_value;
      4'd4: system_read = {29'd0, ucode_select_q};
      4'd5: system_read = {22'd0, history_empty, history_frozen, history_newest};
      4'd8: system_read = {24'd0, SLOT_COUNT};
      default: system_read = 32'd0;
    endcase
  end

  assign predicate_read = access_address[2] ? pred_value[predicate_index]
                                            : {26'd0, pred_cfg[predicate_index][4:3], 1'b0, pred_cfg[predicate_index][2:0]};

  always_comb begin
    case (assertion_kind)
      2'd0: assertion_read = antecedent[assertion_index];
      2'd1: assertion_read = {16'd0, assert_cfg[assertion_index][13:2], 2'd0, assert_cfg[assertion_index][1:0]};
      default: assertion_read = {16'd0, drop_count[16*assertion_index +: 16]};
    endcase
  end

  always_comb begin
    if (is_predicate) begin
      register_read = predicate_read;
    end else if (is_assertion) begin
      register_read = assertion_read;
    end else if (is_system) begin
      register_read = system_read;
    end else begin
      register_read = 32'd0;
    end
  end

endmodule
