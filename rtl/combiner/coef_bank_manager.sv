// ============================================================================
// coef_bank_manager.sv : idle coefficient bank ownership and host access
// ============================================================================

module coef_bank_manager
  import ssb_pkg::*;
#(
  parameter int LOG2_BINS = 10
) (
  input  logic                  solver_clk,
  input  logic                  solver_rst,
  input  logic                  dsp_rst,
  input  logic                  ref_unlocked,

  input  logic                  dsp_clk,
  input  logic                  dsp_active_bank,
  input  logic                  dsp_swap_pending,
  input  logic                  dsp_tag_bank,
  input  logic [15:0]           dsp_set_id_0,
  input  logic [15:0]           dsp_set_id_1,
  input  logic [1:0]            dsp_reading_bank,
  input  logic [1:0]            dsp_reading_valid,
  output logic                  dsp_bank_ready,
  output logic                  dsp_bank_ready_bank,
  output logic [15:0]           dsp_bank_ready_set_id,

  output logic [1:0]            coef_wr_en,
  output logic [1:0]            coef_rd_en,
  output logic                  coef_bank,
  output logic [BIN_W-1:0]      coef_bin,
  output logic                  coef_sideband,
  output logic [2*COEF_W-1:0]   coef_wr_data,
  input  logic [1:0][2*COEF_W-1:0] coef_rd_data,
  input  logic [1:0]            coef_rd_valid,

  input  logic                  solver_request,
  output logic                  solver_grant,
  output logic                  solver_grant_bank,
  input  logic                  solver_write_valid,
  output logic                  solver_write_ready,
  input  logic                  solver_write_combiner,
  input  logic                  solver_write_sideband,
  input  logic [BIN_W-1:0]      solver_write_bin,
  input  logic [2*COEF_W-1:0]   solver_write_data,
  input  logic                  solver_done,
  input  logic [15:0]           solver_set_id,
  output logic [31:0]           solver_min_power,
  input  logic [31:0]           solver_status,

  input  logic                  ctrl_clk,
  input  logic                  ctrl_rst,
  input  reg_request_t          reg_request,
  output reg_response_t         reg_response
);

  localparam int STATUS_W = 1 + 1 + 1 + 2 + 2 + 16 + 16;

  localparam logic [7:0] OFFSET_BANK_STATE = 8'h00;
  localparam logic [7:0] OFFSET_SET_IDS    = 8'h04;
  localparam logic [7:0] OFFSET_CONTROL    = 8'h08;
  localparam logic [7:0] OFFSET_LOAD_ID    = 8'h0C;
  localparam logic [7:0] OFFSET_POINTER    = 8'h10;
  localparam logic [7:0] OFFSET_MIN_POWER  = 8'h14;
  localparam logic [7:0] OFFSET_STATUS     = 8'h18;

  // --------------------------------------------------------------------------
  // Discard reset
  // --------------------------------------------------------------------------
  // Ownership of the idle bank is dropped, asynchronously, on a solver reset,
  // a DSP reset or a reference PLL unlock. A partly written bank is then
  // unowned and must be written again from the start.
  logic owner_rst;

  reset_sync u_owner_reset (
    .clk    (solver_clk),
    .rst_in (solver_rst | dsp_rst | ref_unlocked),
    .rst_out(owner_rst)
  );

  // --------------------------------------------------------------------------
  // Bank status from dsp_clk
  // --------------------------------------------------------------------------
  logic                status_strobe;
  logic                status_taken;
  logic [STATUS_W-1:0] status_word;
  logic                status_valid;
  logic                active_bank;
  logic                swap_pending;
  logic                tag_bank;
  logic [1:0]          reading_bank;
  logic [1:0]          reading_valid;
  logic [15:0]         set_id_0;
  logic [15:0]         set_id_1;

  cdc_word #(.WIDTH(STATUS_W)) u_status (
    .src_clk    (dsp_clk),
    .src_rst    (dsp_rst),
    .src_load   (1'b1),
    .src_data   ({dsp_active_bank, dsp_swap_pending, dsp_tag_bank, dsp_reading_bank,
                  dsp_reading_valid, dsp_set_id_0, dsp_set_id_1}),
    .src_ready  (),
    .dst_clk    (solver_clk),
    .dst_rst    (solver_rst),
    .dst_strobe (status_strobe),
    .dst_data   (status_word)
  );

  always_ff @(posedge solver_clk or posedge owner_rst)
    if (owner_rst) begin
      status_taken <= 1'b0;
      status_valid <= 1'b0;
    end else begin
      status_taken <= status_strobe;
      if (status_taken) status_valid <= 1'b1;
    end

  always_ff @(posedge solver_clk)
    if (status_taken)
      {active_bank, swap_pending, tag_bank, reading_bank, reading_valid, set_id_0, set_id_1} <= status_word;

  // --------------------------------------------------------------------------
  // Idle bank ownership
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {OWNER_NONE, OWNER_HOST, OWNER_SOLVER, OWNER_READY} owner_t;

  owner_t      owner;
  logic        owned_bank;
  logic [15:0] load_set_id;
  logic [15:0] ready_set_id;
  logic        ready_sent;
  logic        idle_bank;
  logic        bank_free;
  logic        host_take;
  logic        host_finish;
  logic        host_release;
  logic        command_ok;
  logic        ready_load;
  logic        ready_src_ready;
  logic        swap_seen;

  assign idle_bank = !active_bank;

  // No swap pending, and neither the tagging point nor a combiner still
  // holds a bin of the idle bank.
  assign bank_free = status_valid && !swap_pending && tag_bank != idle_bank
                  && (!reading_valid[0] || reading_bank[0] != idle_bank)
                  && (!reading_valid[1] || reading_bank[1] != idle_bank);

  assign swap_seen = status_taken && (status_word[STATUS_W-2] || status_word[STATUS_W-1] == owned_bank);

  always_comb begin
    command_ok = 1'b0;
    if (host_take)    command_ok = owner == OWNER_NONE && bank_free;
    if (host_finish)  command_ok = owner == OWNER_HOST;
    if (host_release) command_ok = owner == OWNER_HOST;
  end

  always_ff @(posedge solver_clk or posedge owner_rst)
    if (owner_rst) begin
      owner        <= OWNER_NONE;
      owned_bank   <= 1'b0;
      ready_set_id <= '0;
      ready_sent   <= 1'b0;
    end else begin
      case (owner)
        OWNER_NONE:
          if (host_take && command_ok) begin
            owner      <= OWNER_HOST;
            owned_bank <= idle_bank;
          end else if (!host_take && solver_request && bank_free) begin
            owner      <= OWNER_SOLVER;
            owned_bank <= idle_bank;
          end

        OWNER_HOST:
          if (host_finish) begin
            owner        <= OWNER_READY;
            ready_set_id <= load_set_id;
            ready_sent   <= 1'b0;
          end else if (host_release) begin
            owner <= OWNER_NONE;
          end

        OWNER_SOLVER:
          if (solver_done) begin
            owner        <= OWNER_READY;
            ready_set_id <= solver_set_id;
            ready_sent   <= 1'b0;
          end else if (!solver_request) begin
            owner <= OWNER_NONE;
          end

        // The bank stays owned until a status word shows the swap pending or
        // committed. Older words in flight still show neither, and are ignored.
        OWNER_READY: begin
          if (ready_load) ready_sent <= 1'b1;
          if (ready_sent && swap_seen) owner <= OWNER_NONE;
        end

        default: owner <= OWNER_NONE;
      endcase
    end

  assign solver_grant      = owner == OWNER_SOLVER;
  assign solver_grant_bank = owned_bank;

  // --------------------------------------------------------------------------
  // Bank ready toward the sequencer
  // --------------------------------------------------------------------------
  logic        ready_strobe;
  logic [16:0] ready_word;

  assign ready_load = owner == OWNER_READY && !ready_sent && ready_src_ready;

  cdc_word #(.WIDTH(17)) u_ready (
    .src_clk    (solver_clk),
    .src_rst    (solver_rst | dsp_rst | ref_unlocked),
    .src_load   (ready_load),
    .src_data   ({owned_bank, ready_set_id}),
    .src_ready  (ready_src_ready),
    .dst_clk    (dsp_clk),
    .dst_rst    (dsp_rst),
    .dst_strobe (ready_strobe),
    .dst_data   (ready_word)
  );

  always_ff @(posedge dsp_clk or posedge dsp_rst)
    if (dsp_rst) dsp_bank_ready <= 1'b0;
    else         dsp_bank_ready <= ready_strobe;

  assign dsp_bank_ready_bank   = ready_word[16];
  assign dsp_bank_ready_set_id = ready_word[15:0];

  // --------------------------------------------------------------------------
  // Register engine (solver_clk)
  // --------------------------------------------------------------------------
  logic                 pointer_read_bank;
  logic                 pointer_combiner;
  logic                 pointer_sideband;
  logic [LOG2_BINS-1:0] pointer_bin;
  logic                 pointer_part;
  logic [COEF_W-1:0]    staged_re;
  logic        target_strobe;
  logic        target_we;
  logic [7:0]  target_offset;
  logic [31:0] target_wdata;
  logic        target_done;
  logic        target_err;
  logic [31:0] target_rdata;

  coef_register_bridge u_bridge (
    .ctrl_clk      (ctrl_clk),
    .ctrl_rst      (ctrl_rst),
    .reg_request   (reg_request),
    .reg_response  (reg_response),
    .target_clk    (solver_clk),
    .target_rst    (solver_rst),
    .target_strobe (target_strobe),
    .target_we     (target_we),
    .target_offset (target_offset),
    .target_wdata  (target_wdata),
    .target_done   (target_done),
    .target_err    (target_err),
    .target_rdata  (target_rdata)
  );

  typedef enum logic [1:0] {ENGINE_IDLE, ENGINE_PORT, ENGINE_WAIT} engine_state_t;

  engine_state_t engine_state;
  logic          engine_write;
  logic          data_access;
  logic          command_write;
  logic          advance;
  logic [31:0]   bank_state;
  logic [31:0]   pointer_word;

  // One command bit a write; any other pattern but zero is refused.
  assign data_access   = target_offset[7];
  assign command_write = engine_state == ENGINE_IDLE && target_strobe && target_we
                      && target_offset == OFFSET_CONTROL;
  assign host_take     = command_write && target_wdata[2:0] == 3'b001;
  assign host_finish   = command_write && target_wdata[2:0] == 3'b010;
  assign host_release  = command_write && target_wdata[2:0] == 3'b100;

  assign advance = (engine_state == ENGINE_IDLE && target_strobe && data_access && target_we
                    && !pointer_part && owner == OWNER_HOST)
                || (engine_state == ENGINE_PORT && engine_write && owner == OWNER_HOST)
                || (engine_state == ENGINE_WAIT && coef_rd_valid[pointer_combiner]);

  assign bank_state = {20'd0, bank_free, owned_bank, owner, reading_valid, reading_bank,
                       status_valid, tag_bank, swap_pending, active_bank};

  assign pointer_word = {15'd0, pointer_read_bank, 3'd0, pointer_combiner, pointer_sideband,
                         BIN_W'(pointer_bin), pointer_part};

  always_ff @(posedge solver_clk or posedge solver_rst)
    if (solver_rst) begin
      engine_state      <= ENGINE_IDLE;
      target_done       <= 1'b0;
      target_err        <= 1'b0;
      target_rdata      <= '0;
      load_set_id       <= '0;
      pointer_read_bank <= 1'b0;
      pointer_combiner  <= 1'b0;
      pointer_sideband  <= 1'b0;
      pointer_bin       <= '0;
      pointer_part      <= 1'b0;
      staged_re         <= '0;
      engine_write      <= 1'b0;
    end else begin
      target_done <= 1'b0;
      target_err  <= 1'b0;

      case (engine_state)
        ENGINE_IDLE:
          if (target_strobe) begin
            target_rdata <= '0;
            if (data_access) begin
              if (target_we && owner != OWNER_HOST) begin
                target_done <= 1'b1;
                target_err  <= 1'b1;
              end else if (target_we && !pointer_part) begin
                staged_re   <= target_wdata[COEF_W-1:0];
                target_done <= 1'b1;
              end else begin
                engine_write <= target_we;
                engine_state <= ENGINE_PORT;
              end
            end else begin
              target_done <= 1'b1;
              case (target_offset)
                OFFSET_BANK_STATE: target_err <= target_we;
                OFFSET_SET_IDS:    target_err <= target_we;
                OFFSET_MIN_POWER:  target_err <= target_we && target_wdata == '0;
                OFFSET_STATUS:     target_err <= target_we;
                OFFSET_CONTROL:    target_err <= target_we && target_wdata[2:0] != '0 && !command_ok;
                OFFSET_LOAD_ID:    if (target_we) load_set_id <= target_wdata[15:0];
                OFFSET_POINTER:    if (target_we) begin
                  pointer_read_bank <= target_wdata[16];
                  pointer_combiner  <= target_wdata[12];
                  pointer_sideband  <= target_wdata[11];
                  pointer_bin       <= target_wdata[LOG2_BINS:1];
                  pointer_part      <= target_wdata[0];
                end
                default:           target_err <= 1'b1;
              endcase
              if (!target_we) begin
                case (target_offset)
                  OFFSET_BANK_STATE: target_rdata <= bank_state;
                  OFFSET_SET_IDS:    target_rdata <= {set_id_1, set_id_0};
                  OFFSET_LOAD_ID:    target_rdata <= {16'd0, load_set_id};
                  OFFSET_POINTER:    target_rdata <= pointer_word;
                  OFFSET_MIN_POWER:  target_rdata <= solver_min_power;
                  OFFSET_STATUS:     target_rdata <= solver_status;
                  default:           target_rdata <= '0;
                endcase
              end
            end
          end

        ENGINE_PORT:
          if (engine_write) begin
            target_done  <= 1'b1;
            target_err   <= owner != OWNER_HOST;
            engine_state <= ENGINE_IDLE;
          end else begin
            engine_state <= ENGINE_WAIT;
          end

        ENGINE_WAIT:
          if (coef_rd_valid[pointer_combiner]) begin
            target_done  <= 1'b1;
            target_rdata <= pointer_part
                            ? 32'(signed'(coef_rd_data[pointer_combiner][COEF_W-1:0]))
                            : 32'(signed'(coef_rd_data[pointer_combiner][2*COEF_W-1:COEF_W]));
            engine_state <= ENGINE_IDLE;
          end

        default: engine_state <= ENGINE_IDLE;
      endcase

      // data pointer runs part, bin, sideband, combiner
      if (advance) begin
        pointer_part <= !pointer_part;
        if (pointer_part) begin
          pointer_bin <= pointer_bin + 1'b1;
          if (&pointer_bin) begin
            pointer_sideband <= !pointer_sideband;
            if (pointer_sideband) pointer_combiner <= !pointer_combiner;
          end
        end
      end
    end

  // Only power-up sets the minimum power per frame, so a solver reset keeps
  // the host's value. The solver takes it at the first point of each sweep.
  logic [31:0] min_power = 32'd8;

  always_ff @(posedge solver_clk)
    if (engine_state == ENGINE_IDLE && target_strobe && target_we && target_offset == OFFSET_MIN_POWER &&
        target_wdata != '0)
      min_power <= target_wdata;

  assign solver_min_power = min_power;

  // --------------------------------------------------------------------------
  // Port B of both combiners
  // --------------------------------------------------------------------------
  // A host access takes the port for one cycle, and the solver write waits.
  logic engine_port;

  assign engine_port        = engine_state == ENGINE_PORT;
  assign solver_write_ready = owner == OWNER_SOLVER && !engine_port;

  always_ff @(posedge solver_clk or posedge solver_rst)
    if (solver_rst) begin
      coef_wr_en <= '0;
      coef_rd_en <= '0;
    end else begin
      coef_wr_en <= '0;
      coef_rd_en <= '0;
      if (engine_port) begin
        if (engine_write) coef_wr_en[pointer_combiner] <= owner == OWNER_HOST;
        else              coef_rd_en[pointer_combiner] <= 1'b1;
      end else if (solver_write_valid && solver_write_ready) begin
        coef_wr_en[solver_write_combiner] <= 1'b1;
      end
    end

  always_ff @(posedge solver_clk)
    if (engine_port) begin
      coef_bank     <= engine_write ? owned_bank : pointer_read_bank;
      coef_bin      <= BIN_W'(pointer_bin);
      coef_sideband <= pointer_sideband;
      coef_wr_data  <= {staged_re, target_wdata[COEF_W-1:0]};
    end else begin
      coef_bank     <= owned_bank;
      coef_bin      <= solver_write_bin;
      coef_sideband <= solver_write_sideband;
      coef_wr_data  <= solver_write_data;
    end

endmodule
