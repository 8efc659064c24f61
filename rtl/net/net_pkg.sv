// ============================================================================
// net_pkg.sv : host link constants, CRC and register decode
// ============================================================================

package net_pkg;

  import ssb_pkg::*;

  // --------------------------------------------------------------------------
  // Protocol constants
  // --------------------------------------------------------------------------
  localparam logic [15:0] ETHERTYPE_IPV4   = 16'h0800;
  localparam logic [15:0] ETHERTYPE_ARP    = 16'h0806;
  localparam logic [15:0] REG_UDP_PORT     = 16'h5352;
  localparam logic [15:0] STREAM_UDP_PORT  = 16'h5353;
  localparam logic [15:0] REG_MAGIC        = 16'h5352;
  localparam logic [31:0] CRC_RESIDUE      = 32'hDEBB20E3;

  localparam int MIN_FRAME_BYTES   = 64;
  localparam int MAX_FRAME_BYTES   = 1522;
  localparam int MAX_REQUEST_WORDS = 64;

  // --------------------------------------------------------------------------
  // Register service status codes
  // --------------------------------------------------------------------------
  localparam logic [7:0] STATUS_OK          = 8'd0;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'd1;
  localparam logic [7:0] STATUS_UNAVAILABLE = 8'd2;
  localparam logic [7:0] STATUS_MALFORMED   = 8'd3;
  localparam logic [7:0] STATUS_BUSY        = 8'd4;

  localparam logic [7:0] OP_READ  = 8'd1;
  localparam logic [7:0] OP_WRITE = 8'd2;
  localparam logic [7:0] OP_SYNC  = 8'd3;

  // --------------------------------------------------------------------------
  // Register bus targets
  // --------------------------------------------------------------------------
  localparam int REG_TARGETS        = 7;
  localparam int TARGET_SYSTEM      = 0;
  localparam int TARGET_TIMING      = 1;
  localparam int TARGET_ADC         = 2;
  localparam int TARGET_COEF        = 3;
  localparam int TARGET_CALIBRATION = 4;
  localparam int TARGET_FLASH       = 5;
  localparam int TARGET_PHY         = 6;

  // Bus access results returned across the crossing
  localparam logic [1:0] BUS_OK      = 2'd0;
  localparam logic [1:0] BUS_ERROR   = 2'd1;
  localparam logic [1:0] BUS_TIMEOUT = 2'd2;
  localparam logic [1:0] BUS_LOST    = 2'd3;

  // Target of an address block, or REG_TARGETS when the block has no target.
  // The network block (0x0100) is served in sys_clk and has no bus target.
  function automatic logic [2:0] target_of(input logic [7:0] block);
    case (block)
      REG_BASE_SYSTEM[15:8]:      return 3'(TARGET_SYSTEM);
      REG_BASE_TIMING[15:8]:      return 3'(TARGET_TIMING);
      REG_BASE_ADC[15:8]:         return 3'(TARGET_ADC);
      REG_BASE_COEF[15:8]:        return 3'(TARGET_COEF);
      REG_BASE_CALIBRATION[15:8]: return 3'(TARGET_CALIBRATION);
      REG_BASE_FLASH[15:8]:       return 3'(TARGET_FLASH);
      REG_BASE_PHY[15:8]:         return 3'(TARGET_PHY);
      default:                    return 3'(REG_TARGETS);
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Ethernet CRC-32, reflected, one byte
  // --------------------------------------------------------------------------
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      next = (next[0] ^ data[bit_index]) ? ((next >> 1) ^ 32'hEDB88320) : (next >> 1);
    return next;
  endfunction

endpackage
