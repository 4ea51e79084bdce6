// -----------------------------------------------------------------------------
// eri_rw_reduce.sv
// Range reduction for the RED instruction
// -----------------------------------------------------------------------------

module eri_rw_reduce (
  input  logic              [31:0] value,
  input  logic              [1:0]  mode,
  output logic              [31:0] operand_a,
  output logic              [31:0] operand_b,
  output logic              [31:0] operand_c,
  output logic              [9:0]  row_base,
  output logic signed       [9:0]  scale_exponent,
  output logic                     asymptotic
);

  localparam logic [1:0] MODE_RCP = 2'd0;
  localparam logic [1:0] MODE_RSQ = 2'd1;
  localparam logic [1:0] MODE_EXP = 2'd2;
  localparam logic [31:0] FP_ONE = 32'h3f80_0000;

  logic        [7:0]  exponent;
  logic        [22:0] fraction;
  logic signed [9:0]  unbiased;

  assign exponent = value[30:23];
  assign fraction = value[22:0];
  assign unbiased = $signed({2'b00, exponent}) - 10'sd127;

  // floor(32 v) for v below 128
  logic [4:0]  shift;
  logic [23:0] shifted;
  logic [11:0] steps;

  assign shift = 5'(8'd145 - exponent);
  assign shifted = {1'b1, fraction} >> shift;
  assign steps = exponent < 8'd122 ? 12'd0 : shifted[11:0];

  // out of table range
  logic exp_overflow;
  logic rys_overflow;

  assign exp_overflow = exponent >= 8'd134;
  assign rys_overflow = exponent >= 8'd132;

  // Interval centre as an odd integer times 2^-point, so the reduced argument
  // is a single rounded subtraction done by the FMA.
  logic [12:0] odd;
  logic [3:0]  point;
  logic [3:0]  lead;
  logic [31:0] centre;
  logic [22:0] centre_fraction;

  always_comb begin
    if (mode == MODE_EXP) begin
      odd = {steps, 1'b1};
      point = 4'd6;
    end else begin
      odd = {7'd0, steps[9:5], 1'b1};
      point = 4'd1;
    end
  end

  always_comb begin
    lead = 4'd0;
    for (int bit_index = 1; bit_index < 13; bit_index++) begin
      if (odd[bit_index]) begin
        lead = 4'(bit_index);
      end
    end
  end

  assign centre_fraction = 23'({odd, 23'd0} >> lead);

  always_comb begin
    case (mode)
      MODE_RCP: centre = {1'b0, 8'd127, fraction[22:19], 1'b1, 18'd0};
      MODE_RSQ: centre = {1'b0, 8'd127, fraction[22:20], 1'b1, 19'd0};
      default:  centre = {1'b0, 8'(8'd127 + {4'd0, lead} - {4'd0, point}), centre_fraction};
    endcase
  end

  // FMA operands: x = a * 1 - centre
  logic saturated;

  assign saturated = (mode == MODE_EXP && exp_overflow) || (mode == 2'd3 && rys_overflow);

  always_comb begin
    if (saturated) begin
      operand_a = '0;
      operand_b = '0;
      operand_c = '0;
    end else begin
      operand_a = mode[1] ? value : {1'b0, 8'd127, fraction};
      operand_b = FP_ONE;
      operand_c = {1'b1, centre[30:0]};
    end
  end

  // state for TROW, SCL and SELA
  always_comb begin
    case (mode)
      MODE_RCP: row_base = 10'd960 + {6'd0, fraction[22:19]};
      MODE_RSQ: row_base = 10'd976 + {6'd0, ~exponent[0], fraction[22:20]};
      MODE_EXP: row_base = exp_overflow ? 10'd992 : 10'd992 + {5'd0, steps[4:0]};
      default:  row_base = rys_overflow ? 10'd930 : {steps[9:5], 5'd0} - {4'd0, steps[9:5], 1'b0};
    endcase
  end

  always_comb begin
    case (mode)
      MODE_RCP: scale_exponent = -unbiased;
      MODE_RSQ: scale_exponent = -(unbiased >>> 1);
      MODE_EXP: scale_exponent = exp_overflow ? -10'sd255 : -$signed({3'b000, steps[11:5]});
      default:  scale_exponent = '0;
    endcase
  end

  assign asymptotic = mode == 2'd3 && rys_overflow;

endmodule
