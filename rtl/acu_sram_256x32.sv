// Microcode memory, 256 words of 32 bits, one read-write and one read port.
module acu_sram_256x32 (
  input  logic        clk,
  input  logic        test_enable,      // scan_en: both chip selects held off, port clocks open
  // PORT 0, READ AND WRITE
  input  logic        enable0,          // request: the port is selected and clocked at the end of this cycle
  input  logic        write0,
  input  logic [3:0]  byte_mask0,
  input  logic [7:0]  address0,
  input  logic [31:0] write_data0,
  output logic [31:0] read_data0,       // valid after the falling edge of the cycle after the request, up to the port's next clock edge
  // PORT 1, READ
  input  logic        enable1,          // request, as for port 0
  input  logic [7:0]  address1,
  output logic [31:0] read_data1
);

  logic [7:0] address0_n;
  logic [7:0] address1_n;
  logic [3:0] byte_mask0_n;
  logic [7:0] address0_pin;
  logic [7:0] address1_pin;
  logic [3:0] byte_mask0_pin;

  // PIN DRIVERS
  // The macro's address and mask pins allow 0.04 ns of slew, which only a
  // large inverter at the pin meets, so each of these nets ends in an inv_16.
  assign address0_n   = ~address0;
  assign address1_n   = ~address1;
  assign byte_mask0_n = ~byte_mask0;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_address_drive
    sky130_fd_sc_hd__inv_16 u_address0_drive (.A(address0_n[bit_index]), .Y(address0_pin[bit_index]));
    sky130_fd_sc_hd__inv_16 u_address1_drive (.A(address1_n[bit_index]), .Y(address1_pin[bit_index]));
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_mask_drive
    sky130_fd_sc_hd__inv_16 u_mask0_drive (.A(byte_mask0_n[bit_index]), .Y(byte_mask0_pin[bit_index]));
  end

  // PORT CLOCK GATES
  // The macro's views charge the same energy for every clock edge at a
  // port, selected or not, so each port's clock passes only in the cycles
  // in which the port is requested. The enable is the chip select itself,
  // and scan shift opens the gates like every other one while the chip
  // selects stay off.
  logic clock0;
  logic clock1;

  acu_clock_gate u_clock_gate0 (
    .clk         (clk),
    .enable      (enable0),
    .test_enable (test_enable),
    .gated_clk   (clock0)
  );

  acu_clock_gate u_clock_gate1 (
    .clk         (clk),
    .enable      (enable1),
    .test_enable (test_enable),
    .gated_clk   (clock1)
  );

  // MACRO
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clock0),
    .csb0   (~(enable0 & ~test_enable)),
    .web0   (~write0),
    .wmask0 (byte_mask0_pin),
    .addr0  (address0_pin),
    .din0   (write_data0),
    .dout0  (read_data0),
    .clk1   (clock1),
    .csb1   (~(enable1 & ~test_enable)),
    .addr1  (address1_pin),
    .dout1  (read_data1)
  );

endmodule
