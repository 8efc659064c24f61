// ============================================================================
// cdc_word.sv : multi-bit word across clocks by req/ack handshake
// ============================================================================

// The word is captured on src_load and held until the destination has taken
// it, so the destination always sees one coherent word. Like the FIFOs, the
// handshake is reset as a whole to avoid a stray strobe after a one-sided reset.
module cdc_word #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_load,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_strobe,
  output logic [WIDTH-1:0] dst_data
);

  logic             request;
  logic             acknowledge;
  logic             request_sync;
  logic             request_seen;
  logic             acknowledge_sync;
  logic [WIDTH-1:0] held;
  logic             src_rst_joint;
  logic             dst_rst_joint;

  reset_sync u_src_reset (.clk(src_clk), .rst_in(src_rst | dst_rst), .rst_out(src_rst_joint));
  reset_sync u_dst_reset (.clk(dst_clk), .rst_in(src_rst | dst_rst), .rst_out(dst_rst_joint));

  // --------------------------------------------------------------------------
  // Source side
  // --------------------------------------------------------------------------
  assign src_ready = (request == acknowledge_sync) && !src_rst_joint;

  // The held word follows src_data in every ready cycle, so its enable is
  // src_ready alone, formed from flip-flops, and src_load reaches only the
  // request bit. The destination reads held only after the request toggles
  // and has taken it before the acknowledge makes the source ready again.
  always_ff @(posedge src_clk or posedge src_rst_joint)
    if (src_rst_joint) begin
      request <= 1'b0;
      held    <= '0;
    end else begin
      if (src_load && src_ready) request <= ~request;
      if (src_ready)             held    <= src_data;
    end

  sync_bit u_ack_sync (.clk(src_clk), .rst(src_rst_joint), .d(acknowledge), .q(acknowledge_sync));

  // --------------------------------------------------------------------------
  // Destination side
  // --------------------------------------------------------------------------
  sync_bit u_req_sync (.clk(dst_clk), .rst(dst_rst_joint), .d(request), .q(request_sync));

  // dst_strobe is high in the first cycle in which dst_data holds the new word
  always_ff @(posedge dst_clk or posedge dst_rst_joint)
    if (dst_rst_joint) begin
      request_seen <= 1'b0;
      acknowledge  <= 1'b0;
      dst_strobe   <= 1'b0;
      dst_data     <= '0;
    end else begin
      request_seen <= request_sync;
      dst_strobe   <= request_sync != request_seen;
      if (request_sync != request_seen) begin
        dst_data    <= held;
        acknowledge <= request_sync;
      end
    end

endmodule
