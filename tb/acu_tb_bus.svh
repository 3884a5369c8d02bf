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
  // With ready_by_owner set, the ready comes only from the slave that owns the data phase,
  // so another slave can complete an address phase to this one while its ahb_hreadyout is
  // low in the AHB reset exit.
  bit ready_by_owner = 0;
  bit slave_owns_data = 0;   // this slave owns the data phase, with ready_by_owner

  function void update_ready();
    if (ready_by_owner) pins.ahb_hready = slave_owns_data ? pins.ahb_hreadyout : pins.other_ready;
    else pins.ahb_hready = pins.ahb_hreadyout & pins.other_ready;
  endfunction

  function void set_other_ready(bit ready);
    pins.other_ready = ready;
    update_ready();
  endfunction

  task drive_ready();
    forever begin
      @(pins.ahb_hreadyout or pins.other_ready);
      update_ready();
    end
  endtask

  // DIRECT TRANSFER
  // Puts one address phase on the bus in the current hclk cycle, called at a falling edge, and
  // follows its data phase to the last cycle or to limit cycles. The shape has one letter for
  // each data cycle: '-' a wait, 'e' the first ERROR cycle, 'E' the last cycle of an ERROR,
  // 'O' the last cycle of an OKAY, 'x' anything else. The ready comes from another slave up
  // to the address phase and from this slave in its data phase.
  task direct_transfer(input logic [1:0] kind, input bit write, input logic [15:0] address,
                       input logic [31:0] data, input int limit, output string shape,
                       output logic [31:0] read_data, output bit stray_data);
    bit ended;
    shape      = "";
    read_data  = '0;
    stray_data = 0;
    ended      = 0;
    pins.ahb_hsel   = 1'b1;
    pins.ahb_haddr  = address;
    pins.ahb_htrans = kind;
    pins.ahb_hwrite = write;
    pins.ahb_hsize  = 3'd2;
    if (pins.ahb_hready !== 1'b1) fail($sformatf("bench: ahb_hready low at a direct transfer to 0x%04h", address));
    @(negedge pins.hclk);
    if (kind[1]) bus_transfers++;
    pins.ahb_hsel   = 1'b0;
    pins.ahb_htrans = 2'b00;
    pins.ahb_haddr  = 16'(scramble());
    pins.ahb_hwrite = 1'(scramble());
    pins.ahb_hsize  = 3'(scramble());
    pins.ahb_hwdata = data;
    slave_owns_data = 1;
    update_ready();
    while (!ended && shape.len() < limit) begin
      if (shape.len() > 0) pins.ahb_hwdata = scramble();
      if (pins.ahb_hreadyout === 1'b0 && pins.ahb_hresp === 1'b0) begin
        shape = {shape, "-"};
      end else if (pins.ahb_hreadyout === 1'b0 && pins.ahb_hresp === 1'b1) begin
        shape = {shape, "e"};
      end else if (pins.ahb_hreadyout === 1'b1 && pins.ahb_hresp === 1'b1) begin
        shape = {shape, "E"};
        ended = 1;
      end else if (pins.ahb_hreadyout === 1'b1 && pins.ahb_hresp === 1'b0) begin
        shape = {shape, "O"};
        ended = 1;
      end else begin
        shape = {shape, "x"};
      end
      if (ended) read_data = pins.ahb_hrdata;
      else if (pins.ahb_hrdata !== '0) stray_data = 1;
      if (!ended) @(negedge pins.hclk);
    end
    slave_owns_data = 0;
    update_ready();
    @(negedge pins.hclk);
    pins.ahb_hwdata = '0;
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
  bit monitor_leaving     = 0;   // in reset or in the exit from it
  int monitor_exit_kind   = 0;   // addressed in cycle 3 or 4: 0 nothing, 1 IDLE or BUSY, 2 NONSEQ or SEQ
  int monitor_exit_from   = 0;   // the cycle of that address phase
  bit monitor_data_phase  = 0;
  bit monitor_read        = 0;

  task watch_bus_reset();
    forever begin
      @(posedge pins.hresetn);
      hresetn_rise_cycle = pins.hclk_cycle;
    end
  endtask

  function bit expect_exit(int cycle, logic ready, logic response, string what);
    if (pins.ahb_hreadyout !== ready || pins.ahb_hresp !== response) begin
      fail($sformatf("bus: cycle %0d after hresetn rose has ahb_hreadyout %b and ahb_hresp %b, expected %s",
                     cycle, pins.ahb_hreadyout, pins.ahb_hresp, what));
      return 0;
    end
    return 1;
  endfunction

  // EXIT FROM RESET
  // Cycle 1 is the hclk cycle in which hresetn rises. The slave leaves reset after the two
  // synchronizer edges, holds ahb_hreadyout low in cycles 1 to 3, and its first ERROR cycle
  // is cycle 4. In cycles 3 and 4 ahb_hready can only come from another slave, and a transfer
  // addressed to this one then opens its own data phase in the next cycle.
  function void monitor_exit();
    int cycle;
    int kind;
    cycle = int'(pins.hclk_cycle - hresetn_rise_cycle);
    kind  = 0;
    if (pins.ahb_hsel === 1'b1 && pins.ahb_hready === 1'b1) kind = pins.ahb_htrans[1] ? 2 : 1;
    if (cycle <= 3) begin
      void'(expect_exit(cycle, 1'b0, 1'b0, "a wait"));
    end else if (monitor_exit_kind == 1) begin
      void'(expect_exit(cycle, 1'b1, 1'b0, $sformatf("a zero-wait OKAY for the IDLE of cycle %0d", monitor_exit_from)));
      monitor_leaving = 0;
    end else if (cycle == 4) begin
      void'(expect_exit(cycle, 1'b0, 1'b1, "the first ERROR cycle"));
    end else if (monitor_exit_kind == 2) begin
      monitor_leaving = expect_exit(cycle, 1'b0, 1'b1, "the first ERROR cycle of the NONSEQ of cycle 4");
    end else begin
      void'(expect_exit(cycle, 1'b1, 1'b1, "the second ERROR cycle"));
      monitor_leaving = 0;
    end
    monitor_exit_kind = 0;
    if ((cycle == 3 || cycle == 4) && kind != 0) begin
      monitor_exit_kind = kind;
      monitor_exit_from = cycle;
    end
    if (!monitor_leaving) monitor_data_phase = 0;
  endfunction

  task monitor_bus();
    forever begin
      bit last_read_cycle;
      @(posedge pins.hclk);
      last_read_cycle = 0;
      if (pins.hresetn !== 1'b1) begin
        if (pins.ahb_hreadyout !== 1'b0) fail("bus: ahb_hreadyout high during hresetn");
        monitor_leaving   = 1;
        monitor_exit_kind = 0;
        continue;
      end
      if (monitor_leaving) begin
        monitor_exit();
      end else begin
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
      if (pins.ahb_hsel === 1'b1 && pins.ahb_htrans[1] === 1'b1 && pins.ahb_hready === 1'b1) begin
        monitor_data_phase = 1;
        monitor_read       = !pins.ahb_hwrite;
      end
    end
  endtask
