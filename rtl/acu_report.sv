// Report unit: record FIFO, trace stream, cross-triggers and the frame history.
module acu_report (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // CONTROL
  input  logic         armed,
  input  logic         trace_enable,
  input  logic [127:0] assertion_xtrig,          // a at [4a+3:4a]

  // FRAMES AND FAILURES
  input  logic         frame_go,
  input  logic [127:0] frame_data,
  input  logic [31:0]  fail_vector,

  // RECORD OFFERS
  input  logic [5:0]   record_offer_valid,
  input  logic [5:0]   record_offer_fail,
  input  logic [29:0]  record_offer_assertion,   // g at [5g+4:5g]
  input  logic [191:0] record_offer_time,        // g at [32g+31:32g]
  output logic [5:0]   record_take,

  // TRACE STREAM AND CROSS-TRIGGERS
  output logic         trace_valid,
  output logic [31:0]  trace_data,
  input  logic         trace_ready,
  output logic [3:0]   xtrig_out,

  // BUS READS
  input  logic         record_read_request,
  output logic         record_read_done,
  output logic [31:0]  record_read_data,
  input  logic         history_read_request,
  input  logic [9:0]   history_read_address,     // frame slot, word
  output logic         history_read_done,
  output logic [31:0]  history_read_data,
  input  logic         history_restart,

  // STATUS
  output logic         fifo_empty,
  output logic         fifo_full,
  output logic [9:0]   fifo_level,
  output logic         history_frozen,
  output logic [7:0]   history_newest,
  output logic         history_empty
);

  // An epoch is bits 31:25 of a timestamp, the part that a time word carries.
  localparam logic [1:0] KIND_TIME = 2'd1;

  // ARBITRATION
  logic [5:0]  eligible;
  logic [5:0]  failing;
  logic [5:0]  candidates;
  logic [5:0]  upper;
  logic [5:0]  pool;
  logic [5:0]  choice;
  logic [5:0]  priority_mask;            // groups after the last one taken
  logic [5:0]  offer_needs_time;
  logic        chosen_fail;
  logic [4:0]  chosen_assertion;
  logic [31:0] chosen_time;
  logic        chosen_needs_time;
  logic [10:0] occupied;
  logic [10:0] needed;
  logic        fits;
  logic        take;

  // WRITE STAGE
  logic        stage_valid;
  logic        stage_fail;
  logic [4:0]  stage_assertion;
  logic [31:0] stage_time;
  logic [6:0]  stage_epoch;
  logic        stage_needs_time;
  logic        stage_free;
  logic [31:0] stage_word;
  logic        stage_clk;
  logic [6:0]  write_epoch;
  logic        write_epoch_valid;
  logic [6:0]  epoch_after;
  logic        epoch_valid_after;
  logic [9:0]  write_pointer;

  // FIFO READ
  logic [9:0]  read_pointer;
  logic [31:0] fifo_read_data;
  logic [6:0]  fifo_epoch;               // epoch of the last time word read out
  logic        trace_issue;
  logic        trace_flight;
  logic        bus_pending;
  logic        bus_issue;
  logic        bus_empty_answer;
  logic        bus_flight;
  logic        bus_arrived;
  logic        bus_idle;
  logic [31:0] bus_word;
  logic        bus_word_clk;
  logic        bus_needs_time;
  logic        bus_consume;
  logic [31:0] bus_answer;
  logic [6:0]  bus_epoch;
  logic        bus_epoch_valid;
  logic        bus_result_clk;

  // TRACE QUEUE AND PORT
  logic [1:0]  queue_count;
  logic [31:0] first_word;               // queue head
  logic [6:0]  first_epoch;
  logic [31:0] second_word;
  logic [6:0]  second_epoch;
  logic        arrival_is_record;
  logic [6:0]  arrival_epoch;
  logic        head_valid;
  logic        head_from_queue;
  logic [31:0] head_word;
  logic [6:0]  head_epoch;
  logic        head_needs_time;
  logic [31:0] offer_word;
  logic        offer_taken;
  logic        head_consumed;
  logic        queue_pop;
  logic        queue_push;
  logic [1:0]  queue_kept;
  logic        entry0_load;
  logic        entry1_load;
  logic        entry0_clk;
  logic        entry1_clk;
  logic [6:0]  trace_epoch;
  logic        trace_epoch_valid;
  logic        port_free;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_clk;
  logic        port_clk;

  // CROSS-TRIGGERS
  logic [3:0]   xtrig_hit;
  logic [3:0]   xtrig_pulse;

  // HISTORY
  logic [2:0]   frame_delay;             // frame_go in E+2, E+3, E+4
  logic         fail_any;
  logic         commit;
  logic [7:0]   next_slot;
  logic         history_written;
  logic [127:0] history_frame;
  logic [7:0]   write_slot;
  logic         history_stage_clk;
  logic         write_first;
  logic         write_second;
  logic         read_allowed;
  logic         read_pending;
  logic         read_launch;
  logic         zero_answer;
  logic [1:0]   sram_write;
  logic [1:0]   sram_read;
  logic [8:0]   sram_address [2];
  logic [31:0]  sram_write_data [2];
  logic [31:0]  sram_read_data [2];
  logic [1:0]   far_read_ready;
  logic [31:0]  far_read_data [2];
  logic         history_result_clk;

  // ARBITRATION

  // An offer shown while its take pulse is high was already taken.
  assign eligible = record_offer_valid & ~record_take;
  assign failing = eligible & record_offer_fail;
  assign candidates = (failing != 6'd0) ? failing : eligible;

  // Round robin: the first candidate after the group taken last, else the lowest.
  assign upper = candidates & priority_mask;
  assign pool = (upper != 6'd0) ? upper : candidates;
  assign choice = pool & (~pool + 6'd1);

  assign epoch_after = stage_valid ? stage_epoch : write_epoch;
  assign epoch_valid_after = stage_valid | write_epoch_valid;

  always_comb begin
    chosen_fail = 1'b0;
    chosen_assertion = '0;
    chosen_time = '0;
    for (int group = 0; group < 6; group++) begin
      offer_needs_time[group] = ~epoch_valid_after | (record_offer_time[32*group+25 +: 7] != epoch_after);
      chosen_fail = chosen_fail | (choice[group] & record_offer_fail[group]);
      chosen_assertion = chosen_assertion | ({5{choice[group]}} & record_offer_assertion[5*group +: 5]);
      chosen_time = chosen_time | ({32{choice[group]}} & record_offer_time[32*group +: 32]);
    end
  end

  assign chosen_needs_time = |(choice & offer_needs_time);

  // Room for the record and its time word, behind what the stage still holds.
  assign occupied = {1'b0, fifo_level} + (stage_valid ? (stage_needs_time ? 11'd2 : 11'd1) : 11'd0);
  assign needed = chosen_needs_time ? 11'd2 : 11'd1;
  assign fits = (occupied + needed) <= 11'd512;
  assign stage_free = ~stage_valid | ~stage_needs_time;
  assign take = (candidates != 6'd0) & fits & stage_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_take <= '0;
      priority_mask <= '1;
    end else begin
      record_take <= take ? choice : 6'd0;
      if (take) begin
        priority_mask <= ~(choice | (choice - 6'd1));
      end
    end
  end

  // WRITE STAGE

  acu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_fail <= chosen_fail;
    stage_assertion <= chosen_assertion;
    stage_time <= chosen_time;
  end

  assign stage_epoch = stage_time[31:25];
  assign stage_needs_time = ~write_epoch_valid | (stage_epoch != write_epoch);
  assign stage_word = stage_needs_time ? {KIND_TIME, 23'd0, stage_epoch}
                                       : {1'b1, stage_fail, stage_assertion, stage_time[24:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      write_epoch <= '0;
      write_epoch_valid <= 1'b0;
      write_pointer <= '0;
    end else begin
      stage_valid <= take | (stage_valid & stage_needs_time);
      if (stage_valid) begin
        write_pointer <= write_pointer + 10'd1;
      end
      if (stage_valid && stage_needs_time) begin
        write_epoch <= stage_epoch;
        write_epoch_valid <= 1'b1;
      end
    end
  end

  // RECORD FIFO

  acu_sram_512x32 u_record_fifo (
    .clk         (clk),
    .test_enable (test_enable),
    .enable0     (stage_valid),
    .write0      (1'b1),
    .byte_mask0  (4'hF),
    .address0    (write_pointer[8:0]),
    .write_data0 (stage_word),
    .read_data0  (),
    .enable1     (trace_issue | bus_issue),
    .address1    (read_pointer[8:0]),
    .read_data1  (fifo_read_data)
  );

  assign fifo_level = write_pointer - read_pointer;
  assign fifo_empty = (fifo_level == 10'd0);
  assign fifo_full = fifo_level[9];

  // READ PORT

  // A bus read goes first and holds off the stream until it has decided
  // whether its word leaves the FIFO.
  assign bus_idle = ~bus_flight & ~bus_arrived;
  assign bus_issue = bus_pending & bus_idle & ~fifo_empty;
  assign bus_empty_answer = bus_pending & bus_idle & fifo_empty;
  assign trace_issue = trace_enable & ~fifo_empty & ~bus_pending & bus_idle
                     & ({1'b0, queue_count} + {2'b00, trace_flight} <= 3'd1);

  assign bus_needs_time = bus_word[31] & (~bus_epoch_valid | (bus_epoch != fifo_epoch));
  assign bus_consume = bus_arrived & ~bus_needs_time;
  assign bus_answer = bus_needs_time ? {KIND_TIME, 23'd0, fifo_epoch} : bus_word;

  assign arrival_is_record = fifo_read_data[31];
  assign arrival_epoch = arrival_is_record ? fifo_epoch : fifo_read_data[6:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      fifo_epoch <= '0;
      trace_flight <= 1'b0;
      bus_pending <= 1'b0;
      bus_flight <= 1'b0;
      bus_arrived <= 1'b0;
      bus_epoch <= '0;
      bus_epoch_valid <= 1'b0;
      record_read_done <= 1'b0;
    end else begin
      if (trace_issue || bus_consume) begin
        read_pointer <= read_pointer + 10'd1;
      end
      if (trace_flight && !arrival_is_record) begin
        fifo_epoch <= fifo_read_data[6:0];
      end else if (bus_arrived && !bus_word[31]) begin
        fifo_epoch <= bus_word[6:0];
      end
      trace_flight <= trace_issue;
      if (record_read_request) begin
        bus_pending <= 1'b1;
      end else if (bus_issue || bus_empty_answer) begin
        bus_pending <= 1'b0;
      end
      bus_flight <= bus_issue;
      bus_arrived <= bus_flight;
      if (bus_arrived && !bus_answer[31]) begin
        bus_epoch <= bus_answer[6:0];
        bus_epoch_valid <= 1'b1;
      end
      record_read_done <= bus_arrived | bus_empty_answer;
    end
  end

  acu_clock_gate u_bus_word_gate (
    .clk         (clk),
    .enable      (bus_flight),
    .test_enable (test_enable),
    .gated_clk   (bus_word_clk)
  );

  always_ff @(posedge bus_word_clk) begin
    bus_word <= fifo_read_data;
  end

  acu_clock_gate u_bus_result_gate (
    .clk         (clk),
    .enable      (bus_arrived | bus_empty_answer),
    .test_enable (test_enable),
    .gated_clk   (bus_result_clk)
  );

  always_ff @(posedge bus_result_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_read_data <= '0;
    end else begin
      record_read_data <= bus_arrived ? bus_answer : 32'd0;
    end
  end

  // TRACE QUEUE

  // The head is the oldest queued word, or the word arriving from the SRAM
  // when the queue is empty, so a record reaches the port in the cycle its
  // read data appears.
  assign head_from_queue = (queue_count != 2'd0);
  assign head_valid = head_from_queue | trace_flight;
  assign head_word = head_from_queue ? first_word : fifo_read_data;
  assign head_epoch = head_from_queue ? first_epoch : arrival_epoch;
  assign head_needs_time = head_word[31] & (~trace_epoch_valid | (trace_epoch != head_epoch));
  assign offer_word = head_needs_time ? {KIND_TIME, 23'd0, head_epoch} : head_word;
  assign offer_taken = head_valid & ~skid_valid;
  assign head_consumed = offer_taken & ~head_needs_time;

  assign queue_pop = head_consumed & head_from_queue;
  assign queue_push = trace_flight & ~(head_consumed & ~head_from_queue);
  assign queue_kept = queue_count - {1'b0, queue_pop};
  assign entry0_load = queue_pop | (queue_push & (queue_kept == 2'd0));
  assign entry1_load = queue_push & (queue_kept == 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      trace_epoch <= '0;
      trace_epoch_valid <= 1'b0;
    end else begin
      queue_count <= queue_kept + {1'b0, queue_push};
      if (offer_taken && !offer_word[31]) begin
        trace_epoch <= head_epoch;
        trace_epoch_valid <= 1'b1;
      end
    end
  end

  acu_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (entry0_load),
    .test_enable (test_enable),
    .gated_clk   (entry0_clk)
  );

  always_ff @(posedge entry0_clk) begin
    if (queue_pop && queue_kept != 2'd0) begin
      first_word <= second_word;
      first_epoch <= second_epoch;
    end else begin
      first_word <= fifo_read_data;
      first_epoch <= arrival_epoch;
    end
  end

  acu_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (entry1_load),
    .test_enable (test_enable),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry1_clk) begin
    second_word <= fifo_read_data;
    second_epoch <= arrival_epoch;
  end

  // TRACE PORT

  // Only the port register and the skid register beside it see the
  // trace_ready pin. Everything upstream works from skid_valid.
  assign port_free = ~trace_valid | trace_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (port_free) begin
        trace_valid <= skid_valid | head_valid;
        skid_valid <= 1'b0;
      end else if (offer_taken) begin
        skid_valid <= 1'b1;
      end
    end
  end

  acu_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_free & (skid_valid | head_valid)),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    trace_data <= skid_valid ? skid_data : offer_word;
  end

  acu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (~port_free & offer_taken),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= offer_word;
  end

  // CROSS-TRIGGERS

  always_comb begin
    xtrig_hit = '0;
    for (int a = 0; a < 32; a++) begin
      xtrig_hit = xtrig_hit | ({4{fail_vector[a]}} & assertion_xtrig[4*a +: 4]);
    end
  end

  // A failure can last one cycle, shorter than a period of the fabric
  // clock that samples these outputs, so each pulse is held for four.
  acu_xtrig_hold u_xtrig_hold (
    .clk   (clk),
    .rst_n (rst_n),
    .hit   (xtrig_hit),
    .pulse (xtrig_pulse)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xtrig_out <= '0;
    end else begin
      xtrig_out <= xtrig_pulse;
    end
  end

  // HISTORY FREEZE AND COUNT

  // Failures of frame N show in fail_vector from E+5 to E+8, and those of
  // the frame before it end by E+4. Frame N is committed in E+4 from
  // frame_data, which the probe holds through E+4, so a failure of N leaves
  // N as the newest entry and stops N+1, whose commit comes at E+8 or later.
  assign fail_any = (fail_vector != 32'd0);
  assign commit = frame_delay[2] & armed & ~history_frozen & ~fail_any & ~history_restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_delay <= '0;
      history_frozen <= 1'b0;
      next_slot <= '0;
      history_written <= 1'b0;
      write_first <= 1'b0;
      write_second <= 1'b0;
    end else begin
      frame_delay <= {frame_delay[1:0], frame_go};
      history_frozen <= (history_frozen & ~history_restart) | fail_any;
      if (history_restart) begin
        next_slot <= '0;
        history_written <= 1'b0;
      end else if (commit) begin
        next_slot <= next_slot + 8'd1;
        history_written <= 1'b1;
      end
      write_first <= commit;
      write_second <= write_first;
    end
  end

  assign history_empty = ~history_written;
  assign history_newest = history_written ? next_slot - 8'd1 : 8'd0;

  acu_clock_gate u_history_stage_gate (
    .clk         (clk),
    .enable      (commit),
    .test_enable (test_enable),
    .gated_clk   (history_stage_clk)
  );

  always_ff @(posedge history_stage_clk) begin
    history_frame <= frame_data;
    write_slot <= next_slot;
  end

  // HISTORY READ REQUESTS

  assign read_allowed = history_frozen | ~armed;
  assign zero_answer = history_read_request & ~read_allowed;
  assign read_launch = read_pending & ~write_first & ~write_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else if (history_read_request && read_allowed) begin
      read_pending <= 1'b1;
    end else if (read_launch) begin
      read_pending <= 1'b0;
    end
  end

  // HISTORY PATH

  // Side 0 is the west SRAM with words 0 and 1 of each frame, side 1 the
  // east one with words 2 and 3. The launch registers sit at the hub and the
  // far registers at the SRAM, 2.3 mm away, so each leg has a whole cycle.
  for (genvar side = 0; side < 2; side++) begin : g_side
    logic        launch_load;
    logic        launch_clk;
    logic        launch_valid;
    logic        launch_write;
    logic [8:0]  launch_address;
    logic [31:0] launch_data;
    logic        far_clk;
    logic        far_valid;
    logic        far_write;
    logic [8:0]  far_address;
    logic [31:0] far_data;
    logic        far_read_flight;
    logic        far_read_clk;
    logic        far_read_ready_q;
    logic [31:0] far_read_data_q;

    assign launch_load = write_first | write_second | (read_launch & (history_read_address[1] == 1'(side)));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        launch_valid <= 1'b0;
        launch_write <= 1'b0;
        far_valid <= 1'b0;
        far_write <= 1'b0;
        far_read_flight <= 1'b0;
        far_read_ready_q <= 1'b0;
      end else begin
        launch_valid <= launch_load;
        launch_write <= write_first | write_second;
        far_valid <= launch_valid;
        far_write <= launch_write;
        far_read_flight <= far_valid & ~far_write;
        far_read_ready_q <= far_read_flight;
      end
    end

    acu_clock_gate u_launch_gate (
      .clk         (clk),
      .enable      (launch_load),
      .test_enable (test_enable),
      .gated_clk   (launch_clk)
    );

    always_ff @(posedge launch_clk) begin
      if (write_first || write_second) begin
        launch_address <= {write_slot, write_second};
      end else begin
        launch_address <= {history_read_address[9:2], history_read_address[0]};
      end
      launch_data <= write_second ? history_frame[64*side+32 +: 32] : history_frame[64*side +: 32];
    end

    acu_clock_gate u_far_gate (
      .clk         (clk),
      .enable      (launch_valid),
      .test_enable (test_enable),
      .gated_clk   (far_clk)
    );

    always_ff @(posedge far_clk) begin
      far_address <= launch_address;
      far_data <= launch_data;
    end

    acu_clock_gate u_far_read_gate (
      .clk         (clk),
      .enable      (far_read_flight),
      .test_enable (test_enable),
      .gated_clk   (far_read_clk)
    );

    always_ff @(posedge far_read_clk) begin
      far_read_data_q <= sram_read_data[side];
    end

    assign sram_write[side] = far_valid & far_write;
    assign sram_read[side] = far_valid & ~far_write;
    assign sram_address[side] = far_address;
    assign sram_write_data[side] = far_data;
    assign far_read_ready[side] = far_read_ready_q;
    assign far_read_data[side] = far_read_data_q;
  end

  acu_sram_512x32 u_history_0 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable0     (sram_write[0]),
    .write0      (1'b1),
    .byte_mask0  (4'hF),
    .address0    (sram_address[0]),
    .write_data0 (sram_write_data[0]),
    .read_data0  (),
    .enable1     (sram_read[0]),
    .address1    (sram_address[0]),
    .read_data1  (sram_read_data[0])
  );

  acu_sram_512x32 u_history_1 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable0     (sram_write[1]),
    .write0      (1'b1),
    .byte_mask0  (4'hF),
    .address0    (sram_address[1]),
    .write_data0 (sram_write_data[1]),
    .read_data0  (),
    .enable1     (sram_read[1]),
    .address1    (sram_address[1]),
    .read_data1  (sram_read_data[1])
  );

  // HISTORY READ RESULT

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_read_done <= 1'b0;
    end else begin
      history_read_done <= (far_read_ready != 2'd0) | zero_answer;
    end
  end

  acu_clock_gate u_history_result_gate (
    .clk         (clk),
    .enable      ((far_read_ready != 2'd0) | zero_answer),
    .test_enable (test_enable),
    .gated_clk   (history_result_clk)
  );

  always_ff @(posedge history_result_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_read_data <= '0;
    end else if (far_read_ready[0]) begin
      history_read_data <= far_read_data[0];
    end else if (far_read_ready[1]) begin
      history_read_data <= far_read_data[1];
    end else begin
      history_read_data <= 32'd0;
    end
  end

  // CHECKS

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (queue_count <= 2'd2);
      assert ($onehot0(record_take));
      assert (!(trace_issue && bus_issue));
    end
  end

endmodule
