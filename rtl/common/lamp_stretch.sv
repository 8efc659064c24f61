// ============================================================================
// lamp_stretch.sv : status lamp held dark after a fault
// ============================================================================

// The lamp is lit only when its condition held at each of the last
// HOLD_CYCLES clock edges, so a fault seen at a single edge keeps it dark for
// HOLD_CYCLES cycles. A reset counts as a fault.
module lamp_stretch #(
  parameter int  HOLD_CYCLES = 5_000_000,
  localparam int HOLD_W      = $clog2(HOLD_CYCLES + 1)
) (
  input  logic clk,
  input  logic rst,
  input  logic good,
  output logic lamp
);

  logic [HOLD_W-1:0] hold;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      hold <= HOLD_W'(HOLD_CYCLES - 1);
      lamp <= 1'b0;
    end else begin
      if (!good)
        hold <= HOLD_W'(HOLD_CYCLES - 1);
      else if (hold != '0)
        hold <= hold - 1'b1;
      lamp <= good && hold == '0;
    end

endmodule
