// -----------------------------------------------------------------------------
// eri_pll.sv
// Behavioural PLL: multiplied reference clock and lock
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module eri_pll (
  input  wire       ref_clk,
  input  wire       enable,
  input  wire [5:0] mult,
  output reg        clk_out,
  output wire       lock
);

  localparam int LOCK_CYCLES = 16;

  realtime last_edge;
  realtime ref_period;
  realtime half_period;
  int      stable_cycles;
  int      changes;
  int      changes_seen;
  int      cycle;

  initial begin
    clk_out = 1'b0;
    last_edge = 0.0;
    ref_period = 0.0;
    stable_cycles = 0;
    changes = 0;
    changes_seen = 0;
  end

  // reference period from its rising edges
  always @(posedge ref_clk) begin
    if (last_edge > 0.0) begin
      ref_period = $realtime - last_edge;
    end
    last_edge = $realtime;
  end

  // Every change of the controls restarts the lock count. The count runs on
  // its own variable so that each variable has one writer.
  always begin
    @(enable or mult);
    changes = changes + 1;
  end

  always @(posedge ref_clk) begin
    if (changes != changes_seen) begin
      changes_seen <= changes;
      stable_cycles <= 1;
    end else if (enable && mult != 6'd0 && stable_cycles < LOCK_CYCLES) begin
      stable_cycles <= stable_cycles + 1;
    end
  end

  assign lock = enable && mult != 6'd0 && stable_cycles >= LOCK_CYCLES && changes == changes_seen;

  // Output cycles restart at every reference edge, so rounding of the half
  // period to 1 ps never accumulates. The last low phase is left to the next
  // reference edge to avoid missing it.
  always begin
    @(posedge ref_clk);
    if (enable && mult != 6'd0 && ref_period > 0.0) begin
      half_period = ref_period / (2.0 * mult);
      for (cycle = 0; cycle < mult && enable; cycle++) begin
        clk_out = 1'b1;
        #(half_period);
        clk_out = 1'b0;
        if (cycle < int'(mult) - 1) begin
          #(half_period);
        end
      end
    end
  end

endmodule
