// ============================================================================
// spi_flash_model.sv : SPI NOR flash model for the flash updater
// ============================================================================

`timescale 1ns / 1ps

// Mode 0, one byte per eight clocks. The clock is not a port of the design
// (it leaves through USRMCLK), so the testbench connects `clock` to the
// primitive's CCLK net. A program or erase keeps the busy bit set for
// busy_ns, and each is counted so that a test can tell how often a write ran.
// A part smaller than 16 MiB is set by jedec_id and capacity_log2: the
// address then wraps at 2^capacity_log2 bytes, as in a real part, so an
// access above its top lands on a lower address.
module spi_flash_model (
  input  logic clock,
  input  logic cs_n,
  input  logic mosi,
  output logic miso,
  input  logic wp_n,
  input  logic hold_n
);

  logic [7:0]  memory [int];
  logic [7:0]  shift_in;
  logic [7:0]  shift_out;
  logic [7:0]  opcode;
  logic [23:0] address;
  int          bit_count;
  int          byte_count;
  bit          write_enabled = 1'b0;
  bit          busy = 1'b0;
  real         busy_ns = 2000.0;
  int          programs = 0;
  int          erases   = 0;
  logic [23:0] jedec_id = 24'hEF_4018;
  int          capacity_log2 = 24;

  assign miso = cs_n ? 1'b1 : shift_out[7];

  function automatic logic [23:0] wrap(input logic [23:0] at);
    return capacity_log2 >= 24 ? at : at & ((24'd1 << capacity_log2) - 24'd1);
  endfunction

  function automatic logic [7:0] read_byte(input logic [23:0] at);
    return memory.exists(int'(wrap(at))) ? memory[int'(wrap(at))] : 8'hFF;
  endfunction

  always @(negedge cs_n) begin
    bit_count  = 0;
    byte_count = 0;
    shift_out  = 8'hFF;
  end

  always @(posedge clock) if (!cs_n) begin
    shift_in = {shift_in[6:0], mosi};
    bit_count++;
    if (bit_count == 8) begin
      bit_count = 0;
      take_byte(shift_in);
      byte_count++;
    end
  end

  always @(negedge clock) if (!cs_n && bit_count != 0) shift_out = {shift_out[6:0], 1'b1};

  task automatic take_byte(input logic [7:0] value);
    if (byte_count == 0) opcode = value;
    else if (byte_count <= 3 && opcode inside {8'h03, 8'h02, 8'hD8})
      address = {address[15:0], value};
    case (opcode)
      8'h05: shift_out = {6'd0, write_enabled, busy};
      8'h9F: shift_out = jedec_id[23 - 8 * (byte_count % 3) -: 8];
      8'h03: if (byte_count >= 3) begin
               shift_out = read_byte(address);
               address++;
             end
      8'h02: if (byte_count >= 4 && write_enabled && !busy) begin
               memory[int'(wrap(address))] = read_byte(address) & value;
               address[7:0]++;
             end
      default: ;
    endcase
  endtask

  always @(posedge cs_n) begin
    if (opcode == 8'h06 && byte_count == 1 && !busy) write_enabled = 1'b1;
    if (opcode == 8'h02 && byte_count > 4 && write_enabled && !busy) begin
      programs++;
      start_busy();
    end
    if (opcode == 8'hD8 && byte_count == 4 && write_enabled && !busy) begin
      for (int offset = 0; offset < 65536; offset++)
        if (memory.exists(int'(wrap({address[23:16], 16'(offset)}))))
          memory.delete(int'(wrap({address[23:16], 16'(offset)})));
      erases++;
      start_busy();
    end
  end

  task automatic start_busy();
    write_enabled = 1'b0;
    busy = 1'b1;
    fork begin
      #(busy_ns) busy = 1'b0;
    end join_none
  endtask

endmodule
