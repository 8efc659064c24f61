// ============================================================================
// flash_updater.sv : configuration flash access, register block 0x0600
// ============================================================================

module flash_updater
  import ssb_pkg::*;
  import system_pkg::*;
#(
  parameter logic [23:0] GOLDEN_BASE  = 24'h00_0000,
  parameter logic [23:0] GOLDEN_LIMIT = 24'h2F_FFFF,
  parameter logic [23:0] JUMP_BASE    = 24'hFF_0000,
  parameter logic [23:0] JUMP_LIMIT   = 24'hFF_FFFF,
  parameter logic [23:0] IMAGE_BASE   = 24'h30_0000,
  parameter logic [23:0] RECORD_BASE  = 24'h5F_0000,
  parameter bit          CHECK_AT_START = 1'b0,
  parameter int          TIMEOUT_LOG2 = 28
) (
  input  logic          clk,
  input  logic          rst,

  input  reg_request_t  reg_request,
  output reg_response_t reg_response,
  output logic          busy,
  output logic          primary_valid,

  // Flash pins, flash_clk to USRMCLKI
  output logic          flash_clk,
  output logic          flash_cs_n,
  output logic          flash_mosi,
  input  logic          flash_miso,
  output logic          flash_wp_n,
  output logic          flash_hold_n
);

  assign flash_wp_n   = 1'b1;
  assign flash_hold_n = 1'b1;

  // ==========================================================================
  // Buffer, one port shared by the bus and the engine
  // ==========================================================================
  // The bus reaches the buffer only while no command runs, so the two users
  // never meet on the port.
  localparam int WORD_W = $clog2(FLASH_BUFFER_WORDS);

  logic [31:0]       buffer [FLASH_BUFFER_WORDS];
  logic [WORD_W-1:0] buffer_addr;
  logic              buffer_we;
  logic [31:0]       buffer_wdata;
  logic [31:0]       buffer_q;

  logic              running;
  logic [WORD_W-1:0] engine_addr;
  logic              engine_we;
  logic [31:0]       engine_wdata;
  logic              bus_buffer_we;

  always_comb
    if (running) begin
      buffer_addr  = engine_addr;
      buffer_we    = engine_we;
      buffer_wdata = engine_wdata;
    end else begin
      buffer_addr  = reg_request.addr[WORD_W+1:2];
      buffer_we    = bus_buffer_we;
      buffer_wdata = reg_request.wdata;
    end

  always_ff @(posedge clk) begin
    if (buffer_we) buffer[buffer_addr] <= buffer_wdata;
    buffer_q <= buffer[buffer_addr];
  end

  // ==========================================================================
  // Command checks
  // ==========================================================================
  // The protected regions are whole 64 KiB sectors, and an aligned program
  // or erase never leaves the sector of its address, so the check compares
  // sector numbers only.
  if (GOLDEN_BASE[15:0] != '0 || GOLDEN_LIMIT[15:0] != '1 ||
      JUMP_BASE[15:0]   != '0 || JUMP_LIMIT[15:0]   != '1 ||
      IMAGE_BASE[15:0]  != '0 || RECORD_BASE[15:0]  != '0) begin : g_region_check
    $error("protected regions must be whole 64 KiB sectors");
  end

  localparam logic [7:0]  IMAGE_SECTOR  = IMAGE_BASE[23:16];
  localparam logic [7:0]  RECORD_SECTOR = RECORD_BASE[23:16];
  localparam logic [31:0] IMAGE_LIMIT   = 32'(RECORD_BASE) - 32'(IMAGE_BASE);

  logic [23:0] address;
  logic [7:0]  sector;
  logic [2:0]  code;
  logic        code_known;
  logic        aligned;
  logic        protected_sector;
  logic        image_sector;
  logic        record_sector;
  logic        writes_flash;
  logic        command_ok;
  logic        flash_supported;
  logic        record_erased;

  assign sector     = address[23:16];
  assign code       = reg_request.wdata[2:0];
  assign code_known = code inside {COMMAND_READ, COMMAND_PROGRAM, COMMAND_ERASE, COMMAND_JEDEC,
                                   COMMAND_CHECK};

  always_comb
    unique case (code)
      COMMAND_PROGRAM: aligned = address[6:0] == '0;
      COMMAND_ERASE:   aligned = address[15:0] == '0;
      default:         aligned = 1'b1;
    endcase

  // A region at either end of the flash makes one of its compares constant.
  /* verilator lint_off UNSIGNED */
  /* verilator lint_off CMPCONST */
  assign protected_sector = (sector >= GOLDEN_BASE[23:16] && sector <= GOLDEN_LIMIT[23:16]) ||
                            (sector >= JUMP_BASE[23:16]   && sector <= JUMP_LIMIT[23:16]);
  /* verilator lint_on CMPCONST */
  /* verilator lint_on UNSIGNED */

  assign image_sector  = sector >= IMAGE_SECTOR && sector < RECORD_SECTOR;
  assign record_sector = sector == RECORD_SECTOR;

  // Writes need a flash that holds the whole map, and the image sectors
  // stay closed until the update record has been erased.
  assign writes_flash = code == COMMAND_PROGRAM || code == COMMAND_ERASE;
  assign command_ok   = code_known && aligned &&
                        !(writes_flash && (protected_sector || !flash_supported ||
                                           (image_sector && !record_erased)));

  // ==========================================================================
  // Register access
  // ==========================================================================
  // Every access is answered two cycles after its request, once the buffer
  // has been read.
  logic [5:0]  offset;
  logic        buffer_access;
  logic        start;
  logic [2:0]  start_code;
  logic        answer;
  logic        answer_err;
  logic        answer_buffer;
  logic [31:0] answer_rdata;
  logic        last_error;
  logic [7:0]  flash_status;
  logic [23:0] jedec_id;
  logic [2:0]  check_result;
  logic [31:0] crc;

  assign offset        = reg_request.addr[7:2];
  assign buffer_access = offset[5];
  assign bus_buffer_we = reg_request.req && reg_request.we && buffer_access &&
                         reg_request.addr[1:0] == 2'b00;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      address       <= '0;
      start         <= 1'b0;
      start_code    <= '0;
      answer        <= 1'b0;
      answer_err    <= 1'b0;
      answer_buffer <= 1'b0;
      answer_rdata  <= '0;
      reg_response  <= '0;
    end else begin
      start         <= 1'b0;
      answer        <= reg_request.req;
      reg_response  <= '0;

      if (reg_request.req) begin
        answer_err    <= 1'b0;
        answer_buffer <= 1'b0;
        answer_rdata  <= '0;

        if (reg_request.addr[1:0] != 2'b00) begin
          answer_err <= 1'b1;
        end else if (buffer_access) begin
          answer_err    <= running;
          answer_buffer <= !reg_request.we;
        end else begin
          unique case (offset)
            FLASH_ADDRESS: begin
              answer_rdata <= {8'd0, address};
              if (reg_request.we) address <= reg_request.wdata[23:0];
            end

            FLASH_COMMAND:
              if (reg_request.we) begin
                if (busy || !command_ok) begin
                  answer_err <= 1'b1;
                end else begin
                  start      <= 1'b1;
                  start_code <= code;
                end
              end

            FLASH_STATUS: begin
              answer_err   <= reg_request.we;
              answer_rdata <= {16'd0, flash_status, 6'd0, last_error, busy};
            end

            FLASH_ID: begin
              answer_err   <= reg_request.we;
              answer_rdata <= {8'd0, jedec_id};
            end

            FLASH_CHECK: begin
              answer_err   <= reg_request.we;
              answer_rdata <= {22'd0, flash_supported, record_erased, 5'd0, check_result};
            end

            FLASH_CRC: begin
              answer_err   <= reg_request.we;
              answer_rdata <= ~crc;
            end

            default:
              answer_err <= 1'b1;
          endcase
        end
      end

      if (answer) begin
        reg_response.ack   <= 1'b1;
        reg_response.err   <= answer_err;
        reg_response.rdata <= answer_buffer && !answer_err ? buffer_q : answer_rdata;
      end
    end

  // ==========================================================================
  // Command sequence
  // ==========================================================================
  // Every command first waits for the flash to be idle, and ends with a
  // status read whose byte FLASH_STATUS reports. Program and erase are
  // preceded by a write enable that the status must confirm. A check of the
  // primary image streams the update record and then the image through the
  // CRC, with no status read at its end.
  //
  // Each reset starts the same way: the status is polled until the flash is
  // idle, so that a program or erase cut off by a control reset keeps
  // FLASH_STATUS bit 0 set until the flash has finished it, and the JEDEC
  // ID is read. The golden image then checks the primary image.
  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_WAIT_IDLE,
    STEP_ENABLE,
    STEP_CHECK_ENABLE,
    STEP_MAIN,
    STEP_WAIT_DONE,
    STEP_RECORD,
    STEP_IMAGE
  } step_t;

  typedef enum logic [2:0] {
    XFER_STATUS,
    XFER_ENABLE,
    XFER_READ,
    XFER_PROGRAM,
    XFER_ERASE,
    XFER_JEDEC,
    XFER_STREAM
  } xfer_t;

  step_t                 step;
  logic [2:0]            command;
  logic [23:0]           command_address;
  logic                  startup;
  xfer_t                 xfer;
  logic                  xfer_start;
  logic                  xfer_done;
  logic [7:0]            status_byte;
  logic [TIMEOUT_LOG2:0] wait_count;
  logic                  timed_out;
  logic [21:0]           stream_length;
  logic                  record_magic;
  logic                  record_sealed;
  logic [31:0]           record_length;
  logic [31:0]           record_crc;
  logic                  length_ok;

  assign timed_out = wait_count[TIMEOUT_LOG2];
  assign length_ok = record_length != '0 && record_length <= IMAGE_LIMIT;

  // Manufacturer byte neither 0x00 nor 0xFF, so a device answers, and a
  // capacity byte (log2 of the size in bytes) of exactly the flash map. A
  // larger part keeps its top sector, where a fallback looks for the jump,
  // beyond 3-byte addresses.
  logic id_supported;

  assign id_supported = jedec_id[23:16] != 8'h00 && jedec_id[23:16] != 8'hFF && jedec_id[7:0] == FLASH_CAPACITY;

  assign primary_valid = check_result == CHECK_VALID;

  // FLASH_STATUS bit 0, set from the cycle a command is accepted and from
  // every reset until the start-up sequence ends
  assign busy = running || start || startup;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      step            <= STEP_IDLE;
      running         <= 1'b0;
      startup         <= 1'b1;
      command         <= '0;
      command_address <= '0;
      xfer            <= XFER_STATUS;
      xfer_start      <= 1'b0;
      wait_count      <= '0;
      last_error      <= 1'b0;
      flash_status    <= '0;
      stream_length   <= '0;
      check_result    <= CHECK_NONE;
      record_erased   <= 1'b0;
      flash_supported <= 1'b0;
    end else begin
      xfer_start <= 1'b0;
      if (step == STEP_WAIT_IDLE || step == STEP_WAIT_DONE) wait_count <= wait_count + 1'b1;

      unique case (step)
        STEP_IDLE:
          if (start || startup) begin
            running         <= 1'b1;
            last_error      <= 1'b0;
            command         <= startup ? COMMAND_JEDEC : start_code;
            command_address <= address;
            wait_count      <= '0;
            xfer            <= XFER_STATUS;
            xfer_start      <= 1'b1;
            step            <= STEP_WAIT_IDLE;

            // A write anywhere in the primary region voids the last check,
            // and any write in the record sector leaves the record unerased.
            if (start && (start_code == COMMAND_PROGRAM || start_code == COMMAND_ERASE)) begin
              if (image_sector || record_sector) check_result  <= CHECK_NONE;
              if (record_sector)                 record_erased <= 1'b0;
            end
            if (start && start_code == COMMAND_CHECK) check_result <= CHECK_NONE;
          end

        STEP_WAIT_IDLE:
          if (xfer_done) begin
            flash_status <= status_byte;
            if (status_byte[0] && timed_out) begin
              last_error <= 1'b1;
              running    <= 1'b0;
              startup    <= 1'b0;
              step       <= STEP_IDLE;
            end else if (status_byte[0]) begin
              xfer_start <= 1'b1;
            end else if (command == COMMAND_PROGRAM || command == COMMAND_ERASE) begin
              xfer       <= XFER_ENABLE;
              xfer_start <= 1'b1;
              step       <= STEP_ENABLE;
            end else if (command == COMMAND_CHECK && !flash_supported) begin
              check_result <= CHECK_UNSUPPORTED;
              running      <= 1'b0;
              step         <= STEP_IDLE;
            end else if (command == COMMAND_CHECK) begin
              command_address <= RECORD_BASE;
              stream_length   <= 22'(RECORD_BYTES);
              xfer            <= XFER_STREAM;
              xfer_start      <= 1'b1;
              step            <= STEP_RECORD;
            end else begin
              xfer       <= command == COMMAND_READ ? XFER_READ : XFER_JEDEC;
              xfer_start <= 1'b1;
              step       <= STEP_MAIN;
            end
          end

        STEP_ENABLE:
          if (xfer_done) begin
            xfer       <= XFER_STATUS;
            xfer_start <= 1'b1;
            step       <= STEP_CHECK_ENABLE;
          end

        STEP_CHECK_ENABLE:
          if (xfer_done) begin
            flash_status <= status_byte;
            if (!status_byte[1]) begin
              last_error <= 1'b1;
              running    <= 1'b0;
              step       <= STEP_IDLE;
            end else begin
              xfer       <= command == COMMAND_PROGRAM ? XFER_PROGRAM : XFER_ERASE;
              xfer_start <= 1'b1;
              step       <= STEP_MAIN;
            end
          end

        // The start-up ID read goes on to the check in the golden image,
        // through one more status read, and ends here otherwise. The
        // capacity rule is decided here only, so a glitched read by command
        // 4 cannot close the flash until the next reset.
        STEP_MAIN:
          if (xfer_done) begin
            wait_count <= '0;
            xfer       <= XFER_STATUS;
            if (startup) begin
              startup         <= 1'b0;
              flash_supported <= id_supported;
              command         <= COMMAND_CHECK;
              xfer_start      <= CHECK_AT_START;
              running         <= CHECK_AT_START;
              step            <= CHECK_AT_START ? STEP_WAIT_IDLE : STEP_IDLE;
            end else begin
              xfer_start <= 1'b1;
              step       <= STEP_WAIT_DONE;
            end
          end

        STEP_WAIT_DONE:
          if (xfer_done) begin
            flash_status <= status_byte;
            if (status_byte[0] && !timed_out) begin
              xfer_start <= 1'b1;
            end else begin
              last_error <= status_byte[0];
              running    <= 1'b0;
              step       <= STEP_IDLE;
              if (command == COMMAND_ERASE && command_address[23:16] == RECORD_SECTOR && !status_byte[0])
                record_erased <= 1'b1;
            end
          end

        STEP_RECORD:
          if (xfer_done) begin
            if (!record_magic || !record_sealed) begin
              check_result <= CHECK_NO_RECORD;
              running      <= 1'b0;
              step         <= STEP_IDLE;
            end else if (!length_ok) begin
              check_result <= CHECK_LENGTH;
              running      <= 1'b0;
              step         <= STEP_IDLE;
            end else begin
              command_address <= IMAGE_BASE;
              stream_length   <= record_length[21:0];
              xfer_start      <= 1'b1;
              step            <= STEP_IMAGE;
            end
          end

        STEP_IMAGE:
          if (xfer_done) begin
            check_result <= ~crc == record_crc ? CHECK_VALID : CHECK_MISMATCH;
            running      <= 1'b0;
            step         <= STEP_IDLE;
          end

        default:
          step <= STEP_IDLE;
      endcase
    end

  // ==========================================================================
  // SPI transfer
  // ==========================================================================
  // Mode 0 at ctrl_clk / 4 (12.5 MHz). The clock rises in the third cycle of
  // a bit and MISO is sampled on that edge, two cycles after the falling
  // edge that shifted it out. Between bytes the clock stays low.
  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_SELECT,
    BUS_LOAD,
    BUS_FETCH,
    BUS_BIT,
    BUS_STORE,
    BUS_RELEASE,
    BUS_GAP
  } bus_state_t;

  bus_state_t  bus_state;
  logic [7:0]  byte_index;
  logic [7:0]  byte_last;
  logic [7:0]  header_bytes;
  logic [6:0]  data_index;
  logic [1:0]  phase;
  logic [2:0]  bit_index;
  logic [6:0]  tx_shift;
  logic [7:0]  rx_shift;
  logic [23:0] rx_word;
  logic [3:0]  gap;
  logic [7:0]  opcode;

  always_comb begin
    unique case (xfer)
      XFER_STATUS:  begin opcode = OPCODE_READ_STATUS;  header_bytes = 8'd1; byte_last = 8'd1;   end
      XFER_ENABLE:  begin opcode = OPCODE_WRITE_ENABLE; header_bytes = 8'd1; byte_last = 8'd0;   end
      XFER_READ:    begin opcode = OPCODE_READ;         header_bytes = 8'd4; byte_last = 8'd131; end
      XFER_PROGRAM: begin opcode = OPCODE_PAGE_PROGRAM; header_bytes = 8'd4; byte_last = 8'd131; end
      XFER_ERASE:   begin opcode = OPCODE_ERASE_64K;    header_bytes = 8'd4; byte_last = 8'd3;   end
      XFER_STREAM:  begin opcode = OPCODE_READ;         header_bytes = 8'd4; byte_last = 8'd4;   end
      default:      begin opcode = OPCODE_JEDEC_ID;     header_bytes = 8'd1; byte_last = 8'd3;   end
    endcase
  end

  logic [7:0]  tx_next;

  always_comb
    if (byte_index == 8'd0)
      tx_next = opcode;
    else if (byte_index < header_bytes)
      unique case (byte_index[1:0])
        2'd1:    tx_next = command_address[23:16];
        2'd2:    tx_next = command_address[15:8];
        default: tx_next = command_address[7:0];
      endcase
    else if (xfer == XFER_PROGRAM)
      unique case (data_index[1:0])
        2'd0:    tx_next = buffer_q[31:24];
        2'd1:    tx_next = buffer_q[23:16];
        2'd2:    tx_next = buffer_q[15:8];
        default: tx_next = buffer_q[7:0];
      endcase
    else
      tx_next = 8'h00;

  // A stream reads stream_length bytes in one transfer. Its byte index
  // stops at the first data byte, and a down-counter ends it.
  logic [21:0] stream_left;
  logic        data_byte;
  logic        last_byte;
  logic        stream_byte;
  logic [31:0] stream_word;

  assign data_byte   = byte_index >= header_bytes;
  assign stream_byte = xfer == XFER_STREAM && data_byte;
  assign last_byte   = xfer == XFER_STREAM ? data_byte && stream_left == 22'd1 : byte_index == byte_last;
  assign stream_word = {rx_word, rx_shift};

  // CRC-32 of IEEE 802.3, bits taken least significant first
  function automatic logic [31:0] crc_next(input logic [31:0] value, input logic [7:0] data);
    logic [31:0] next;
    next = value ^ {24'd0, data};
    for (int bit_number = 0; bit_number < 8; bit_number++)
      next = next[0] ? (next >> 1) ^ 32'hEDB8_8320 : next >> 1;
    return next;
  endfunction

  assign data_index   = 7'(byte_index - header_bytes);
  assign engine_addr  = data_index[WORD_W+1:2];
  assign engine_wdata = {rx_word, rx_shift};
  assign engine_we    = bus_state == BUS_STORE && xfer == XFER_READ &&
                        byte_index >= header_bytes && data_index[1:0] == 2'd3;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bus_state   <= BUS_IDLE;
      byte_index  <= '0;
      phase       <= '0;
      bit_index   <= '0;
      tx_shift    <= '0;
      rx_shift    <= '0;
      rx_word     <= '0;
      gap         <= '0;
      status_byte <= '0;
      jedec_id    <= '0;
      stream_left <= '0;
      crc         <= '1;
      record_magic  <= 1'b0;
      record_sealed <= 1'b0;
      record_length <= '0;
      record_crc    <= '0;
      xfer_done   <= 1'b0;
      flash_clk   <= 1'b0;
      flash_cs_n  <= 1'b1;
      flash_mosi  <= 1'b0;
    end else begin
      xfer_done <= 1'b0;

      unique case (bus_state)
        BUS_IDLE:
          if (xfer_start) begin
            flash_cs_n  <= 1'b0;
            byte_index  <= '0;
            gap         <= '0;
            stream_left <= stream_length;
            bus_state   <= BUS_SELECT;
            if (xfer == XFER_STREAM) crc <= '1;
          end

        BUS_SELECT: begin
          gap <= gap + 1'b1;
          if (gap == 4'd1) bus_state <= BUS_LOAD;
        end

        // The buffer word of a program byte is addressed here and read in
        // BUS_FETCH, one cycle later.
        BUS_LOAD:
          bus_state <= BUS_FETCH;

        BUS_FETCH: begin
          tx_shift   <= tx_next[6:0];
          flash_mosi <= tx_next[7];
          phase      <= '0;
          bit_index  <= '0;
          bus_state  <= BUS_BIT;
        end

        // MOSI changes with the falling edge, two cycles ahead of the rise.
        BUS_BIT: begin
          phase <= phase + 1'b1;
          if (phase == 2'd1) begin
            flash_clk <= 1'b1;
            rx_shift  <= {rx_shift[6:0], flash_miso};
          end
          if (phase == 2'd3) begin
            flash_clk  <= 1'b0;
            flash_mosi <= tx_shift[6];
            tx_shift   <= {tx_shift[5:0], 1'b0};
            bit_index  <= bit_index + 1'b1;
            if (bit_index == 3'd7) bus_state <= BUS_STORE;
          end
        end

        BUS_STORE: begin
          if (data_byte) begin
            rx_word <= {rx_word[15:0], rx_shift};
            if (xfer == XFER_STATUS) status_byte <= rx_shift;
            if (xfer == XFER_JEDEC)  jedec_id    <= {jedec_id[15:0], rx_shift};
          end

          // Record words close on every fourth byte, first word first
          if (stream_byte) begin
            stream_left <= stream_left - 1'b1;
            if (step == STEP_IMAGE) crc <= crc_next(crc, rx_shift);
            if (step == STEP_RECORD && stream_left[1:0] == 2'd1)
              unique case (stream_left[3:2])
                2'd3:    record_magic  <= stream_word == RECORD_MAGIC;
                2'd2:    record_length <= stream_word;
                2'd1:    record_crc    <= stream_word;
                default: record_sealed <= stream_word == ~(record_length ^ record_crc);
              endcase
          end

          if (!stream_byte) byte_index <= byte_index + 1'b1;
          if (last_byte) begin
            gap       <= '0;
            bus_state <= BUS_RELEASE;
          end else begin
            bus_state <= BUS_LOAD;
          end
        end

        BUS_RELEASE: begin
          gap <= gap + 1'b1;
          if (gap == 4'd1) begin
            flash_cs_n <= 1'b1;
            flash_mosi <= 1'b0;
            gap        <= '0;
            bus_state  <= BUS_GAP;
          end
        end

        // Chip select stays high for at least 8 cycles (160 ns) between
        // transfers, above the deselect time of common flash parts.
        BUS_GAP: begin
          gap <= gap + 1'b1;
          if (gap == 4'd7) begin
            xfer_done <= 1'b1;
            bus_state <= BUS_IDLE;
          end
        end

        default:
          bus_state <= BUS_IDLE;
      endcase
    end

endmodule
