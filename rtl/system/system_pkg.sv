// ============================================================================
// system_pkg.sv : reset domains, system and flash register offsets
// ============================================================================

package system_pkg;

  // --------------------------------------------------------------------------
  // Reset domains, in the bit order of the RESETS register
  // --------------------------------------------------------------------------
  localparam int DOMAINS          = 9;
  localparam int DOMAIN_CAPTURE   = 0;
  localparam int DOMAIN_DSP       = 4;
  localparam int DOMAIN_SOLVER    = 5;
  localparam int DOMAIN_SYS       = 6;
  localparam int DOMAIN_RECEIVE   = 7;
  localparam int DOMAIN_CONTROL   = 8;

  // Domains that the golden image does not contain
  localparam logic [DOMAINS-1:0] PRIMARY_ONLY = 9'b0_0011_1111;

  // --------------------------------------------------------------------------
  // System block, word offsets from 0x0000
  // --------------------------------------------------------------------------
  localparam logic [5:0] SYS_DEVICE_ID      = 6'h00;
  localparam logic [5:0] SYS_VERSION        = 6'h01;
  localparam logic [5:0] SYS_IMAGE          = 6'h02;
  localparam logic [5:0] SYS_STATUS         = 6'h03;
  localparam logic [5:0] SYS_SCRATCH        = 6'h04;
  localparam logic [5:0] SYS_RESETS         = 6'h05;
  localparam logic [5:0] SYS_REBOOT         = 6'h06;
  localparam logic [5:0] SYS_WATCHDOG       = 6'h07;
  localparam logic [5:0] SYS_KEEPALIVE      = 6'h08;
  localparam logic [5:0] SYS_ALIVE_LEFT     = 6'h09;

  localparam logic [31:0] DEVICE_ID    = 32'h5353_4231;
  localparam logic [31:0] REBOOT_KEY   = 32'h5245_424F;
  localparam logic [31:0] CONFIRM_KEY  = 32'h434F_4E46;

  // Shortest keep-alive time in units of 1 ms, which leaves room for the
  // 1.1 ms a host waits after a control reset and for its retries
  localparam logic [15:0] KEEPALIVE_MIN = 16'd10;

  // STATUS bits that read 0 in the golden image
  localparam logic [31:0] STATUS_PRIMARY_ONLY = 32'h0000_79BC;

  // --------------------------------------------------------------------------
  // Flash block, word offsets from 0x0600
  // --------------------------------------------------------------------------
  localparam logic [5:0] FLASH_ADDRESS = 6'h00;
  localparam logic [5:0] FLASH_COMMAND = 6'h01;
  localparam logic [5:0] FLASH_STATUS  = 6'h02;
  localparam logic [5:0] FLASH_ID      = 6'h03;
  localparam logic [5:0] FLASH_CHECK   = 6'h04;
  localparam logic [5:0] FLASH_CRC     = 6'h05;

  // FLASH_BUFFER fills the upper half of the block, 0x0680 to 0x06FC
  localparam int FLASH_BUFFER_WORDS = 32;
  localparam int FLASH_BUFFER_BYTES = 4 * FLASH_BUFFER_WORDS;

  localparam logic [2:0] COMMAND_READ    = 3'd1;
  localparam logic [2:0] COMMAND_PROGRAM = 3'd2;
  localparam logic [2:0] COMMAND_ERASE   = 3'd3;
  localparam logic [2:0] COMMAND_JEDEC   = 3'd4;
  localparam logic [2:0] COMMAND_CHECK   = 3'd5;

  // Update record of the primary image, first 16 bytes of its sector:
  // magic, length, CRC-32 of the image and the complement of length ^ CRC
  localparam logic [31:0] RECORD_MAGIC      = 32'h5353_4255;
  localparam int          RECORD_BYTES      = 16;

  // Results of a check of the primary image, FLASH_CHECK bits 2:0
  localparam logic [2:0] CHECK_NONE        = 3'd0;
  localparam logic [2:0] CHECK_VALID       = 3'd1;
  localparam logic [2:0] CHECK_NO_RECORD   = 3'd2;
  localparam logic [2:0] CHECK_LENGTH      = 3'd3;
  localparam logic [2:0] CHECK_MISMATCH    = 3'd4;
  localparam logic [2:0] CHECK_UNSUPPORTED = 3'd5;

  // Only capacity byte of the JEDEC ID accepted, 2^24 bytes (the flash map)
  localparam logic [7:0] FLASH_CAPACITY = 8'h18;

  // SPI flash opcodes
  localparam logic [7:0] OPCODE_WRITE_ENABLE = 8'h06;
  localparam logic [7:0] OPCODE_READ_STATUS  = 8'h05;
  localparam logic [7:0] OPCODE_READ         = 8'h03;
  localparam logic [7:0] OPCODE_PAGE_PROGRAM = 8'h02;
  localparam logic [7:0] OPCODE_ERASE_64K    = 8'hD8;
  localparam logic [7:0] OPCODE_JEDEC_ID     = 8'h9F;

  // --------------------------------------------------------------------------
  // PHY management block, word offsets from 0x0700
  // --------------------------------------------------------------------------
  localparam logic [5:0] PHY_STATUS   = 6'h00;
  localparam logic [5:0] PHY_ADDRESS  = 6'h01;
  localparam logic [5:0] MDIO_COMMAND = 6'h02;
  localparam logic [5:0] MDIO_RESULT  = 6'h03;
  localparam logic [5:0] PHY_RESET    = 6'h04;
  localparam logic [5:0] PHY_COUNTS   = 6'h05;

  localparam logic [31:0] PHY_RESET_KEY = 32'h5048_5952;

  // MDIO_RESULT bits 29:28
  localparam logic [1:0] MDIO_NONE      = 2'd0;
  localparam logic [1:0] MDIO_DONE      = 2'd1;
  localparam logic [1:0] MDIO_NO_ANSWER = 2'd2;

  // PHY_STATUS bits 3:2
  localparam logic [1:0] SPEED_10   = 2'd0;
  localparam logic [1:0] SPEED_100  = 2'd1;
  localparam logic [1:0] SPEED_1000 = 2'd2;
  localparam logic [1:0] SPEED_NONE = 2'd3;

  // Clause 22 registers and the start-up writes: 1000BASE-T full duplex
  // only, then auto-negotiation enabled and restarted
  localparam logic [4:0]  MII_CONTROL          = 5'd0;
  localparam logic [4:0]  MII_STATUS           = 5'd1;
  localparam logic [4:0]  MII_ADVERTISE        = 5'd4;
  localparam logic [4:0]  MII_PARTNER          = 5'd5;
  localparam logic [4:0]  MII_GIGABIT_CONTROL  = 5'd9;
  localparam logic [4:0]  MII_GIGABIT_STATUS   = 5'd10;

  localparam logic [15:0] STARTUP_ADVERTISE    = 16'h0001;
  localparam logic [15:0] STARTUP_GIGABIT      = 16'h0200;
  localparam logic [15:0] STARTUP_CONTROL      = 16'h1340;

endpackage
