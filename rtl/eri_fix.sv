// -----------------------------------------------------------------------------
// eri_fix.sv
// FP32 to scaled int64 with saturation flag
// -----------------------------------------------------------------------------

module eri_fix (
  input  logic              clk,
  input  logic              enable,
  input  logic [31:0]       value,
  input  logic signed [7:0] scale,
  output logic [63:0]       fixed,
  output logic              saturated
);

  // operand classes
  logic        negative;
  logic        zero;
  logic        nan;
  logic        inf;
  logic [23:0] significand;

  assign negative = value[31];
  assign zero = value[30:23] == 8'h00;
  assign nan = value[30:23] == 8'hff && value[22:0] != '0;
  assign inf = value[30:23] == 8'hff && value[22:0] == '0;
  assign significand = {1'b1, value[22:0]};

  // The significand weighs 2^(e - 150 + scale). Placing it 25 places up
  // keeps guard and sticky bits for every right shift that can round to
  // a nonzero value.
  logic signed [9:0] position;
  logic              too_small;
  logic              too_large;
  logic              exactly_min;
  logic [87:0]       placed;

  assign position = $signed({2'b0, value[30:23]}) + 10'(scale) - 10'sd125;
  assign too_small = position < 10'sd0;
  assign too_large = position > 10'sd64;
  assign exactly_min = negative && !inf && position == 10'sd65 && value[22:0] == '0;
  assign placed = {64'b0, significand} << position[6:0];

  // rounding
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [63:0] truncated;

  assign truncated = {1'b0, placed[87:25]};
  assign guard = placed[24];
  assign sticky = |placed[23:0];
  assign round_up = guard && (sticky || truncated[0]);

  // Negation and rounding share one incrementer: -(m + r) = ~m + (1 - r).
  logic [63:0] signed_value;

  assign signed_value = (truncated ^ {64{negative}}) + 64'(negative ^ round_up);

  // outputs
  always_ff @(posedge clk) begin
    if (enable) begin
      if (nan) begin
        fixed <= '0;
        saturated <= 1'b1;
      end else if (exactly_min) begin
        fixed <= 64'h8000_0000_0000_0000;
        saturated <= 1'b0;
      end else if (inf || too_large) begin
        fixed <= negative ? 64'h8000_0000_0000_0000 : 64'h7fff_ffff_ffff_ffff;
        saturated <= 1'b1;
      end else if (zero || too_small) begin
        fixed <= '0;
        saturated <= 1'b0;
      end else begin
        fixed <= signed_value;
        saturated <= 1'b0;
      end
    end
  end

endmodule
