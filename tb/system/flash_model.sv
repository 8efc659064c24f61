// ============================================================================
// flash_model.sv : SPI NOR flash model for the flash updater testbench
// ============================================================================

// Mode 0 only. MOSI is taken on the rising clock edge and MISO changes on the
// falling edge. Program and erase take effect at the rising chip select and
// hold WIP for their busy time. Protocol faults are counted, never ignored.
module flash_model #(
  parameter logic [23:0] JEDEC_ID      = 24'hEF4018,
  parameter int          CAPACITY_LOG2 = 24,
  parameter int          PROGRAM_NS    = 8_000,
  parameter int          ERASE_NS      = 30_000
) (
  input  logic sclk,
  input  logic cs_n,
  input  logic mosi,
  output logic miso
);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  logic [7:0]  memory [int unsigned];
  logic [7:0]  opcode;
  logic [23:0] address;
  logic [7:0]  shift_in;
  logic [7:0]  shift_out;
  logic [7:0]  page_data [$];
  int          bits_in;
  int          bytes_in;
  int          out_index;
  bit          write_enable;
  realtime     busy_until;

  // Counts and the record of every write that reached the array
  int          faults;
  int          programs;
  int          erases;
  int          reads;
  int          status_reads;
  int          enables;
  int unsigned written_addresses [$];

  // The ID that the part answers with, which a testbench can change to
  // stand in for another part or for a corrupted read
  logic [23:0] jedec_id = JEDEC_ID;

  // A frame cut off inside a byte is a fault unless the testbench allows it
  // around a reset. An allowed one is counted and executes nothing, as a
  // flash ignores a command whose chip select rises off a byte boundary.
  bit          allow_cut_off;
  int          cut_offs;

  function automatic bit busy();
    return $realtime < busy_until;
  endfunction

  // A smaller part wraps its address at its own size
  function automatic int unsigned wrap(int unsigned byte_address);
    return byte_address & ((32'd1 << CAPACITY_LOG2) - 1);
  endfunction

  function automatic logic [7:0] peek(int unsigned byte_address);
    byte_address = wrap(byte_address);
    return memory.exists(byte_address) ? memory[byte_address] : 8'hFF;
  endfunction

  task automatic fault(string message);
    faults++;
    $display("ERROR flash model at %0t ns: %s", $realtime, message);
  endtask

  function automatic logic [7:0] response_byte(int index);
    unique case (opcode)
      8'h05:   return {6'd0, write_enable, busy()};
      8'h9F:   return index == 0 ? jedec_id[23:16] : index == 1 ? jedec_id[15:8] : jedec_id[7:0];
      8'h03:   return peek(address + index);
      default: return 8'hFF;
    endcase
  endfunction

  initial begin
    miso         = 1'b1;
    write_enable = 1'b0;
    busy_until   = 0;
  end

  // --------------------------------------------------------------------------
  // Frame start
  // --------------------------------------------------------------------------
  always @(negedge cs_n) begin
    if (sclk) fault("chip select fell with the clock high (not mode 0)");
    bits_in   = 0;
    bytes_in  = 0;
    out_index = 0;
    opcode    = '0;
    address   = '0;
    page_data.delete();
  end

  // --------------------------------------------------------------------------
  // Input bits
  // --------------------------------------------------------------------------
  always @(posedge sclk) if (!cs_n) begin
    shift_in = {shift_in[6:0], mosi};
    bits_in++;
    if (bits_in % 8 == 0) begin
      if (bytes_in == 0) begin
        opcode = shift_in;
        if (!(opcode inside {8'h06, 8'h05, 8'h03, 8'h02, 8'hD8, 8'h9F}))
          fault($sformatf("unknown opcode %02h", opcode));
        if (busy() && opcode != 8'h05)
          fault($sformatf("opcode %02h while a program or erase runs", opcode));
      end else if (bytes_in <= 3 && opcode inside {8'h03, 8'h02, 8'hD8}) begin
        address = {address[15:0], shift_in};
      end else if (opcode == 8'h02) begin
        page_data.push_back(shift_in);
      end
      bytes_in++;
    end
  end

  // --------------------------------------------------------------------------
  // Output bits, shifted on the falling edge
  // --------------------------------------------------------------------------
  always @(negedge sclk) if (!cs_n) begin
    bit answering;
    answering = (opcode == 8'h05 && bytes_in >= 1) || (opcode == 8'h9F && bytes_in >= 1) ||
                (opcode == 8'h03 && bytes_in >= 4);
    if (answering) begin
      if (bits_in % 8 == 0) begin
        shift_out = response_byte(out_index);
        out_index++;
      end
      miso      = shift_out[7];
      shift_out = {shift_out[6:0], 1'b1};
    end
  end

  // --------------------------------------------------------------------------
  // Frame end
  // --------------------------------------------------------------------------
  always @(posedge cs_n) begin
    miso = 1'b1;
    if (bits_in % 8 != 0) begin
      if (!allow_cut_off) fault($sformatf("frame of %0d bits, not whole bytes", bits_in));
      cut_offs++;
      opcode = '0;
    end
    unique case (opcode)
      8'h06: if (bytes_in == 1) begin
        write_enable = 1'b1;
        enables++;
      end

      8'h05: status_reads++;

      8'h03: reads++;

      8'h02: begin
        if (!write_enable) fault("page program without write enable");
        if (bytes_in < 5) fault("page program without data");
        if (int'(address[7:0]) + page_data.size() > 256)
          fault($sformatf("page program of %0d bytes at %06h wraps in its page", page_data.size(), address));
        foreach (page_data[i]) begin
          int unsigned target;
          target = wrap({address[23:8], 8'(address[7:0] + i)});
          memory[target] = peek(target) & page_data[i];
        end
        written_addresses.push_back(address);
        programs++;
        write_enable = 1'b0;
        busy_until   = $realtime + PROGRAM_NS;
      end

      8'hD8: begin
        if (!write_enable) fault("sector erase without write enable");
        if (bytes_in != 4) fault($sformatf("sector erase of %0d bytes", bytes_in));
        for (int unsigned offset = 0; offset < 65536; offset++)
          if (memory.exists(wrap({address[23:16], 16'(offset)}))) memory.delete(wrap({address[23:16], 16'(offset)}));
        written_addresses.push_back(address);
        erases++;
        write_enable = 1'b0;
        busy_until   = $realtime + ERASE_NS;
      end

      default: ;
    endcase
  end

endmodule
