// AHB-Lite slave and the hclk half of the bridge to the core clock.
module acu_ahb (
  input  logic        hclk,
  input  logic        rst_n,                 // synchronized hresetn
  input  logic        test_enable,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // BRIDGE
  output logic        request_toggle,
  output logic [15:2] held_address,
  output logic        held_write,
  output logic [31:0] held_write_data,
  input  logic        acknowledge_toggle,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  typedef enum logic [2:0] {
    S_RESET,
    S_IDLE,
    S_DATA,
    S_WAIT,
    S_DONE,
    S_ERROR_FIRST,
    S_ERROR_LAST
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        address_phase;
  logic        accept;
  logic        unsupported;
  logic        acknowledge_level;
  logic        acknowledge_seen;
  logic        acknowledge_new;
  logic        address_clk;
  logic        data_load;
  logic        data_clk;

  // ACKNOWLEDGE SYNCHRONIZER
  acu_sync #(
    .STAGES (2)
  ) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_level)
  );

  assign acknowledge_new = acknowledge_level ^ acknowledge_seen;

  // ADDRESS PHASE
  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign accept = ahb_hreadyout & address_phase;
  assign unsupported = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'b00);

  // STATE
  always_comb begin
    state_next = state;
    case (state)
      // With ahb_hready high in these two states no data phase of this
      // slave is open, and a transfer addressed now takes the next cycle.
      // It gets both ERROR cycles, or OKAY if it is IDLE or BUSY.
      S_RESET: begin
        if (ahb_hsel && ahb_hready && !ahb_htrans[1]) begin
          state_next = S_IDLE;
        end else begin
          state_next = S_ERROR_FIRST;
        end
      end
      S_IDLE, S_DONE, S_ERROR_LAST: begin
        if (accept && unsupported) begin
          state_next = S_ERROR_FIRST;
        end else if (accept) begin
          state_next = S_DATA;
        end else begin
          state_next = S_IDLE;
        end
      end
      S_DATA: begin
        state_next = S_WAIT;
      end
      S_WAIT: begin
        if (acknowledge_new && response_error) begin
          state_next = S_ERROR_FIRST;
        end else if (acknowledge_new) begin
          state_next = S_DONE;
        end
      end
      S_ERROR_FIRST: begin
        if (ahb_hsel && ahb_hready && ahb_htrans[1]) begin
          state_next = S_ERROR_FIRST;
        end else if (ahb_hsel && ahb_hready) begin
          state_next = S_IDLE;
        end else begin
          state_next = S_ERROR_LAST;
        end
      end
      default: begin
        state_next = S_IDLE;
      end
    endcase
  end

  // PORT REGISTERS AND TOGGLES
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_RESET;
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      request_toggle <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else begin
      state <= state_next;
      ahb_hreadyout <= (state_next == S_IDLE) | (state_next == S_DONE) | (state_next == S_ERROR_LAST);
      ahb_hresp <= (state_next == S_ERROR_FIRST) | (state_next == S_ERROR_LAST);
      ahb_hrdata <= (state_next == S_DONE) && !held_write ? response_data : 32'd0;
      acknowledge_seen <= acknowledge_level;
      if (state == S_DATA) begin
        request_toggle <= ~request_toggle;
      end
    end
  end

  // HELD ADDRESS AND WRITE DATA
  // No reset here, so that an AHB reset can at most drop the access in
  // flight and never changes the address under a strobe in the core.
  acu_clock_gate u_address_gate (
    .clk         (hclk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    held_address <= ahb_haddr[15:2];
    held_write <= ahb_hwrite;
  end

  assign data_load = (state == S_DATA) & held_write;

  acu_clock_gate u_data_gate (
    .clk         (hclk),
    .enable      (data_load),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    held_write_data <= ahb_hwdata;
  end

endmodule
