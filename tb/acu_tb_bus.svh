  // AHB MASTER STATE
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  kind;
  } request_t;

  request_t    bus_queue[$];
  int          bus_posted      = 0;
  int          bus_done        = 0;
  logic [31:0] response_data[int];
  bit          response_error[int];
  bit          bus_pipelined   = 0;   // the next address phase goes out in the last data cycle
  bit          bus_direct      = 0;   // a test drives the bus itself
  logic [1:0]  bus_kind        = 2'b10;
  longint      bus_start_cycle = 0;   // core cycle of the last address phase
  longint      bus_end_cycle   = 0;   // core cycle of the last response
  bit          bus_cut         = 0;   // hresetn fell during the last data phase
  int          bus_timeout     = 400;
  int          other_wait      = 0;   // cycles of another slave's data phase before the next transfer
  int          bus_transfers   = 0;   // address phases taken since the last AHB reset
  bit [31:0]   scramble_state  = 32'h2545_F491;   // own stream, so that bus timing leaves the test's draws alone

  function logic [31:0] scramble();
    scramble_state ^= scramble_state << 13;
    scramble_state ^= scramble_state >> 17;
    scramble_state ^= scramble_state << 5;
    return scramble_state;
  endfunction

  // One process drives every transfer from a queue, so that the transfer code exists once
  // in the compiled bench. A posted transfer returns its ticket at once.
  function int bus_post(bit write, logic [15:0] address, logic [31:0] data, logic [2:0] size);
    bus_queue.push_back('{write: write, address: address, data: data, size: size, kind: bus_kind});
    return bus_posted++;
  endfunction

  task bus_wait(int ticket, output logic [31:0] read_data, output bit error);
    while (bus_done <= ticket) @(negedge pins.hclk);
    read_data = response_data[ticket];
    error     = response_error[ticket];
    response_data.delete(ticket);
    response_error.delete(ticket);
  endtask

  task bus_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                  input logic [2:0] size, output logic [31:0] read_data, output bit error);
    bus_wait(bus_post(write, address, data, size), read_data, error);
  endtask

  // AHB TRANSFER
  // Inputs change at the falling edge of hclk and outputs are sampled there, which is
  // race-free against port registers on the rising edge. Resets are injected only in the
  // first half of an hclk cycle for the same reason.
  task drive_address(request_t request);
    pins.ahb_hsel   = 1'b1;
    pins.ahb_haddr  = request.address;
    pins.ahb_htrans = request.kind;
    pins.ahb_hwrite = request.write;
    pins.ahb_hsize  = request.size;
    bus_start_cycle = pins.cycle;
  endtask

  // Runs one transfer whose address phase is on the bus; returns at the falling edge of its
  // last data cycle, with the next address phase out when pipelined.
  task bus_transfer(request_t request, output bit next_out);
    int waited;
    bit first_error;
    int ticket;

    ticket   = bus_done;
    bus_cut  = 0;
    next_out = 0;
    response_data[ticket]  = '0;
    response_error[ticket] = 1;

    // ADDRESS PHASE
    waited = 0;
    if (other_wait > 0) set_other_ready(0);
    while (!(pins.hresetn === 1'b1 && pins.ahb_hreadyout === 1'b1 && pins.other_ready === 1'b1)) begin
      @(negedge pins.hclk);
      if (other_wait > 0) other_wait--;
      if (other_wait == 0) set_other_ready(1);
      waited++;
      if (waited > bus_timeout) begin
        fail($sformatf("bus: address phase at 0x%04h never accepted", request.address));
        return;
      end
    end
    @(negedge pins.hclk);
    bus_transfers++;
    pins.ahb_hsel   = 1'b0;
    pins.ahb_htrans = 2'b00;
    pins.ahb_haddr  = 16'(scramble());
    pins.ahb_hwrite = 1'(scramble());
    pins.ahb_hsize  = 3'(scramble());
    pins.ahb_hwdata = request.data;

    // DATA PHASE
    waited      = 0;
    first_error = 0;
    forever begin
      if (pins.hresetn !== 1'b1) bus_cut = 1;
      if (pins.hresetn === 1'b1 && pins.ahb_hreadyout === 1'b1) begin
        if (pins.ahb_hresp === 1'b1 && !first_error) begin
          fail($sformatf("bus: ERROR at 0x%04h without its first cycle", request.address));
        end
        if (pins.ahb_hresp !== 1'b1 && first_error) begin
          fail($sformatf("bus: first ERROR cycle at 0x%04h not followed by a second", request.address));
        end
        response_error[ticket] = (pins.ahb_hresp === 1'b1);
        response_data[ticket]  = pins.ahb_hrdata;
        break;
      end
      if (pins.hresetn === 1'b1 && pins.ahb_hresp === 1'b1) begin
        first_error = 1;
      end else if (first_error && pins.hresetn === 1'b1) begin
        fail($sformatf("bus: ERROR at 0x%04h broken off", request.address));
        first_error = 0;
      end
      @(negedge pins.hclk);
      pins.ahb_hwdata = scramble();
      waited++;
      if (waited > bus_timeout) begin
        fail($sformatf("bus: no response at 0x%04h after %0d hclk cycles", request.address, waited));
        break;
      end
    end
    bus_end_cycle = pins.cycle;
    if (bus_pipelined && bus_queue.size() > 0 && !first_error) begin
      drive_address(bus_queue[0]);
      next_out = 1;
    end
  endtask

  task serve_bus();
    bit next_out;
    next_out = 0;
    forever begin
      request_t request;
      if (!next_out) begin
        while (bus_queue.size() == 0 || bus_direct) @(negedge pins.hclk);
        @(negedge pins.hclk);
        drive_address(bus_queue[0]);
      end
      request = bus_queue.pop_front();
      bus_transfer(request, next_out);
      bus_done++;
      if (!next_out) begin
        @(negedge pins.hclk);
        pins.ahb_hwdata = '0;
      end
    end
  endtask

  // ALIGNED WRITE
  // The address phase waits behind another slave's data phase for ALIGN_WAIT hclk cycles,
  // counted from an even hclk edge, so that the write reaches the core in the same cycle after
  // that edge every time. base is the core cycle of the edge.
  localparam int ALIGN_WAIT = 8;

  task post_aligned(input logic [15:0] address, input logic [31:0] data, output longint base,
                    output int ticket);
    while (bus_done != bus_posted) @(negedge pins.hclk);
    do @(negedge pins.hclk); while (pins.hclk_cycle % 2 != 0);
    base = pins.cycle;

    // The bus process takes the request at the next falling edge and presents the address
    // phase at the one after, so hready rises ALIGN_WAIT + 2 falling edges after the base.
    @(posedge pins.hclk);
    #2;
    other_wait = ALIGN_WAIT;
    ticket     = bus_post(1, address, data, 3'd2);
  endtask

  // A read leaves the slave in the same cycle as a write, so it reaches the core in the
  // same cycle after its base.
  task post_aligned_read(input logic [15:0] address, output longint base, output int ticket);
    while (bus_done != bus_posted) @(negedge pins.hclk);
    do @(negedge pins.hclk); while (pins.hclk_cycle % 2 != 0);
    base = pins.cycle;
    @(posedge pins.hclk);
    #2;
    other_wait = ALIGN_WAIT;
    ticket     = bus_post(0, address, '0, 3'd2);
  endtask

  // BUS READY
  // ahb_hready is this slave's ready unless another slave's data phase holds the bus. It
  // follows both as they change, as the bus multiplexer does. A process that woke on every
  // hclk edge added a time step to every cycle, and each time step evaluates the whole block.
  function void set_other_ready(bit ready);
    pins.other_ready = ready;
    pins.ahb_hready  = pins.ahb_hreadyout & ready;
  endfunction

  task drive_ready();
    forever begin
      @(pins.ahb_hreadyout or pins.other_ready);
      pins.ahb_hready = pins.ahb_hreadyout & pins.other_ready;
    end
  endtask


  // REGISTER ACCESS AGAINST THE MODEL
  // A performed write updates the model; the response must be what the map gives.
  task bus_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit expect_error;
    bit disarming;
    expect_error = model.access_error(1, address, 3'd2);
    disarming    = address == ADDR_CTRL && !data[0] && model.armed();
    if (disarming) xtrig_disarm_begin();
    bus_access(1, address, data, 3'd2, unused, error);
    if (error != expect_error) begin
      fail($sformatf("bus: write 0x%08h to 0x%04h gave %s, expected %s", data, address,
                     error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    end
    if (!error) model.write(address, data);
    if (disarming) xtrig_disarm_end();
  endtask

  task bus_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    bit expect_error;
    expect_error = model.access_error(0, address, 3'd2);
    bus_access(0, address, '0, 3'd2, data, error);
    if (error != expect_error) begin
      fail($sformatf("bus: read of 0x%04h gave %s, expected %s", address,
                     error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    end
  endtask

  // Reads a register that the model fixes and compares it.
  task bus_check(input logic [15:0] address);
    logic [31:0] data;
    logic [31:0] expected;
    bus_read(address, data);
    expected = model.read(address);
    if (data !== expected) begin
      fail($sformatf("bus: 0x%04h reads 0x%08h, expected 0x%08h", address, data, expected));
    end
  endtask

  // Presents an IDLE or BUSY transfer, which must get a zero-wait OKAY.
  task bus_idle_transfer(input logic [1:0] kind, input logic [15:0] address);
    while (bus_done != bus_posted) @(negedge pins.hclk);
    bus_direct = 1;
    @(negedge pins.hclk);
    pins.ahb_hsel   = 1'b1;
    pins.ahb_haddr  = address;
    pins.ahb_htrans = kind;
    pins.ahb_hwrite = 1'b1;
    pins.ahb_hsize  = 3'd2;
    if (pins.ahb_hready !== 1'b1) fail("bus: not ready before an IDLE or BUSY transfer");
    @(negedge pins.hclk);
    pins.ahb_hsel   = 1'b0;
    pins.ahb_htrans = 2'b00;
    pins.ahb_hwdata = scramble();
    if (pins.ahb_hreadyout !== 1'b1 || pins.ahb_hresp !== 1'b0) begin
      fail($sformatf("bus: htrans %0d at 0x%04h got no zero-wait OKAY", kind, address));
    end
    @(negedge pins.hclk);
    pins.ahb_hwdata = '0;
    bus_direct      = 0;
  endtask

  // Presents a transfer with ahb_hsel low, which the slave must ignore.
  task bus_unselected(input logic [15:0] address, input logic [31:0] data);
    while (bus_done != bus_posted) @(negedge pins.hclk);
    bus_direct = 1;
    @(negedge pins.hclk);
    pins.ahb_hsel   = 1'b0;
    pins.ahb_haddr  = address;
    pins.ahb_htrans = 2'b10;
    pins.ahb_hwrite = 1'b1;
    pins.ahb_hsize  = 3'd2;
    @(negedge pins.hclk);
    pins.ahb_htrans = 2'b00;
    pins.ahb_hwdata = data;
    if (pins.ahb_hreadyout !== 1'b1 || pins.ahb_hresp !== 1'b0) fail("bus: an unselected transfer was answered");
    @(negedge pins.hclk);
    pins.ahb_hwdata = '0;
    bus_direct      = 0;
  endtask

  // SLAVE MONITOR
  // Samples at each rising edge of hclk, before the slave's registers take it, which sees the
  // cycle as the slave does. The master drives at the falling edge and resets change in the
  // first half of a cycle, so nothing moves between the two. hclk_cycle already counts the edge.
  // In reset the slave holds ahb_hreadyout low and leaves reset through a two-cycle ERROR.
  // Outside a data phase it shows ready and OKAY, and ahb_hrdata is 0 except in the last
  // cycle of a read.
  longint hresetn_rise_cycle = 0;  // hclk edges before the last release of hresetn
  int monitor_leave_state = 0;   // 0 normal, 1 in reset, 2 low after reset, 3 first ERROR cycle
  int monitor_leave_count = 0;
  bit monitor_data_phase  = 0;
  bit monitor_read        = 0;

  // The slave leaves reset after the two synchronizer edges, and its reset state takes a
  // third, so the first ERROR cycle starts on the third hclk edge after hresetn rises.
  task watch_bus_reset();
    forever begin
      @(posedge pins.hresetn);
      hresetn_rise_cycle = pins.hclk_cycle;
    end
  endtask

  task monitor_bus();
    forever begin
      bit last_read_cycle;
      @(posedge pins.hclk);
      last_read_cycle = 0;
      if (pins.hresetn !== 1'b1) begin
        if (pins.ahb_hreadyout !== 1'b0) fail("bus: ahb_hreadyout high during hresetn");
        monitor_leave_state = 1;
        monitor_leave_count = 0;
        continue;
      end
      case (monitor_leave_state)
        1, 2: begin
          monitor_leave_count++;
          if (pins.ahb_hreadyout === 1'b1) fail("bus: ready after hresetn without an ERROR response");
          if (pins.ahb_hresp === 1'b1 && pins.hclk_cycle - 1 - hresetn_rise_cycle != 3) begin
            fail($sformatf("bus: ERROR after hresetn began %0d hclk edges after the release, expected 3",
                           pins.hclk_cycle - 1 - hresetn_rise_cycle));
          end
          monitor_leave_state = (pins.ahb_hresp === 1'b1) ? 3 : 2;
          if (monitor_leave_count > 8) begin
            fail("bus: no ERROR response within 8 cycles of hresetn rising");
            monitor_leave_state = 0;
          end
        end
        3: begin
          if (pins.ahb_hreadyout !== 1'b1 || pins.ahb_hresp !== 1'b1) fail("bus: ERROR after hresetn not two cycles long");
          monitor_leave_state = 0;
          monitor_data_phase  = 0;
        end
        default: begin
          if (monitor_data_phase) begin
            if (pins.ahb_hreadyout === 1'b1) begin
              last_read_cycle    = monitor_read;
              monitor_data_phase = 0;
            end
          end else if (pins.ahb_hreadyout !== 1'b1 || pins.ahb_hresp !== 1'b0) begin
            fail("bus: not ready and OKAY outside a transfer");
          end
          if (pins.ahb_hrdata !== '0 && !last_read_cycle) begin
            fail($sformatf("bus: ahb_hrdata 0x%08h outside the last cycle of a read", pins.ahb_hrdata));
          end
        end
      endcase
      if (pins.ahb_hsel === 1'b1 && pins.ahb_htrans[1] === 1'b1 && pins.ahb_hready === 1'b1) begin
        monitor_data_phase = 1;
        monitor_read       = !pins.ahb_hwrite;
      end
    end
  endtask
