// -----------------------------------------------------------------------------
// eri_fma.sv
// FP32 fused multiply-add, round to nearest even
// -----------------------------------------------------------------------------

module eri_fma
  import eri_pkg::*;
(
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] y
);

  // The four register stages below are the whole latency.
  if (FMA_LATENCY != 4) begin : latency_check
    $error("eri_fma is built for FMA_LATENCY = 4");
  end

  // ===========================================================================
  // Stage 1: decode, partial product tree, addend alignment
  // ===========================================================================

  // operand classes
  logic        zero_a;
  logic        zero_b;
  logic        zero_c;
  logic        inf_a;
  logic        inf_b;
  logic        inf_c;
  logic        any_nan;

  assign zero_a = a[30:23] == 8'h00;
  assign zero_b = b[30:23] == 8'h00;
  assign zero_c = c[30:23] == 8'h00;
  assign inf_a = a[30:23] == 8'hff && a[22:0] == '0;
  assign inf_b = b[30:23] == 8'hff && b[22:0] == '0;
  assign inf_c = c[30:23] == 8'hff && c[22:0] == '0;
  assign any_nan = (a[30:23] == 8'hff && a[22:0] != '0) || (b[30:23] == 8'hff && b[22:0] != '0) || (c[30:23] == 8'hff && c[22:0] != '0);

  // Subnormal operands are flushed here, so their significands are zero.
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic [23:0] significand_c;

  assign significand_a = zero_a ? '0 : {1'b1, a[22:0]};
  assign significand_b = zero_b ? '0 : {1'b1, b[22:0]};
  assign significand_c = zero_c ? '0 : {1'b1, c[22:0]};

  // specials
  logic sign_product;
  logic product_zero;
  logic product_inf;
  logic invalid;

  assign sign_product = a[31] ^ b[31];
  assign product_zero = zero_a || zero_b;
  assign product_inf = inf_a || inf_b;
  assign invalid = any_nan || (product_inf && product_zero) || (product_inf && inf_c && sign_product != c[31]);

  // partial product tree
  localparam int TREE_LEVELS = 7;

  // rows left after each 3:2 level, level 0 in the low field
  localparam logic [5*TREE_LEVELS+4:0] TREE_ROWS = {5'd2, 5'd3, 5'd4, 5'd6, 5'd8, 5'd11, 5'd16, 5'd24};

  logic [47:0] tree [TREE_LEVELS + 1][24];

  // Every row stays below 2^48 because all rows are positive and sum to the
  // product, so carries out of bit 47 are always zero and are dropped.
  always_comb begin
    for (int level = 0; level <= TREE_LEVELS; level++) begin
      for (int row = 0; row < 24; row++) begin
        tree[level][row] = '0;
      end
    end
    for (int row = 0; row < 24; row++) begin
      tree[0][row] = significand_b[row] ? {24'b0, significand_a} << row : '0;
    end
    for (int level = 0; level < TREE_LEVELS; level++) begin
      for (int group = 0; group < int'(TREE_ROWS[5*level +: 5]) / 3; group++) begin
        tree[level + 1][2 * group] = tree[level][3 * group] ^ tree[level][3 * group + 1] ^ tree[level][3 * group + 2];
        tree[level + 1][2 * group + 1] = ((tree[level][3 * group] & tree[level][3 * group + 1]) | (tree[level][3 * group] & tree[level][3 * group + 2]) | (tree[level][3 * group + 1] & tree[level][3 * group + 2])) << 1;
      end
      for (int row = 3 * (int'(TREE_ROWS[5*level +: 5]) / 3); row < int'(TREE_ROWS[5*level +: 5]); row++) begin
        tree[level + 1][row - int'(TREE_ROWS[5*level +: 5]) / 3] = tree[level][row];
      end
    end
  end

  // Addend alignment. The addend starts 26 places above the product's top and
  // shifts right by ea + eb - ec - 100. When it is larger than that, the
  // product can only act as a sticky term, so the shift stops at zero and the
  // exponent is taken from c.
  logic signed [10:0] shift_signed;
  logic               c_dominant;
  logic        [6:0]  shift_amount;
  logic        [73:0] addend_window;
  logic        [23:0] addend_lost;
  logic               addend_sticky;
  logic signed [9:0]  exponent_base;

  assign shift_signed = $signed({3'b0, a[30:23]}) + $signed({3'b0, b[30:23]}) - $signed({3'b0, c[30:23]}) - 11'sd100;
  assign c_dominant = !zero_c && (product_zero || shift_signed < 0);
  assign shift_amount = c_dominant ? 7'd0 : shift_signed > 11'sd98 ? 7'd98 : shift_signed[6:0];
  assign addend_window = {significand_c, 50'b0} >> shift_amount;

  for (genvar bit_index = 0; bit_index < 24; bit_index++) begin : addend_lost_bits
    assign addend_lost[bit_index] = significand_c[bit_index] && shift_amount > 7'(50 + bit_index);
  end

  assign addend_sticky = |addend_lost;
  assign exponent_base = c_dominant ? $signed({2'b0, c[30:23]}) + 10'sd1 : $signed({2'b0, a[30:23]}) + $signed({2'b0, b[30:23]}) - 10'sd99;

  // stage 1 registers
  logic [47:0]        mul_sum;
  logic [47:0]        mul_carry;
  logic [73:0]        mul_addend;
  logic               mul_sticky;
  logic               mul_subtract;
  logic               mul_sign;
  logic signed [9:0]  mul_exponent;
  logic               mul_invalid;
  logic               mul_inf;
  logic               mul_inf_sign;
  logic               mul_zero_sign;

  always_ff @(posedge clk) begin
    if (enable) begin
      mul_sum <= tree[TREE_LEVELS][0];
      mul_carry <= tree[TREE_LEVELS][1];
      mul_addend <= addend_window;
      mul_sticky <= addend_sticky;
      mul_subtract <= sign_product ^ c[31];
      mul_sign <= sign_product;
      mul_exponent <= exponent_base;
      mul_invalid <= invalid;
      mul_inf <= product_inf || inf_c;
      mul_inf_sign <= product_inf ? sign_product : c[31];
      mul_zero_sign <= product_zero && zero_c && sign_product && c[31];
    end
  end

  // ===========================================================================
  // Stage 2: three-to-two compression, compound addition, absolute value
  // ===========================================================================

  // Bit 0 holds the sticky of the addend bits shifted out, so that a
  // subtraction borrows from it exactly.
  logic [76:0] wide_sum;
  logic [76:0] wide_carry;
  logic [76:0] wide_addend;
  logic [76:0] compressed_sum;
  logic [76:0] compressed_carry;

  assign wide_sum = {28'b0, mul_sum, 1'b0};
  assign wide_carry = {28'b0, mul_carry, 1'b0};
  assign wide_addend = {2'b0, mul_addend, mul_sticky} ^ {77{mul_subtract}};
  assign compressed_sum = wide_sum ^ wide_carry ^ wide_addend;
  assign compressed_carry = {(wide_sum[75:0] & wide_carry[75:0]) | (wide_sum[75:0] & wide_addend[75:0]) | (wide_carry[75:0] & wide_addend[75:0]), 1'b0};

  // Sklansky prefix giving both the sum T and T + 1. A subtraction forms
  // T = x - y - 1, so the magnitude is T + 1 when T >= 0 and ~T otherwise,
  // which avoids a second carry chain for the negation.
  logic [76:0] bit_generate;
  logic [76:0] bit_propagate;
  logic [76:0] group_generate;
  logic [76:0] group_propagate;
  logic [76:0] total;
  logic [75:0] total_plus_one;
  logic        total_negative;

  assign bit_generate = compressed_sum & compressed_carry;
  assign bit_propagate = compressed_sum ^ compressed_carry;

  always_comb begin
    group_generate = bit_generate;
    group_propagate = bit_propagate;
    for (int level = 0; level < 7; level++) begin
      for (int index = 0; index < 77; index++) begin
        if (((index >> level) & 1) == 1) begin
          group_generate[index] = group_generate[index] | (group_propagate[index] & group_generate[((index >> level) << level) - 1]);
          group_propagate[index] = group_propagate[index] & group_propagate[((index >> level) << level) - 1];
        end
      end
    end
  end

  assign total = bit_propagate ^ {group_generate[75:0], 1'b0};
  assign total_plus_one = bit_propagate[75:0] ^ {group_generate[74:0] | group_propagate[74:0], 1'b1};
  assign total_negative = mul_subtract && total[76];

  // stage 2 registers
  logic [75:0]        add_magnitude;
  logic               add_sign;
  logic signed [9:0]  add_exponent;
  logic               add_invalid;
  logic               add_inf;
  logic               add_inf_sign;
  logic               add_zero_sign;

  always_ff @(posedge clk) begin
    if (enable) begin
      add_magnitude <= !mul_subtract ? total[75:0] : total_negative ? ~total[75:0] : total_plus_one;
      add_sign <= mul_sign ^ total_negative;
      add_exponent <= mul_exponent;
      add_invalid <= mul_invalid;
      add_inf <= mul_inf;
      add_inf_sign <= mul_inf_sign;
      add_zero_sign <= mul_zero_sign;
    end
  end

  // ===========================================================================
  // Stage 3: normalisation
  // ===========================================================================

  // Leading-zero count by a binary tree, padded with ones below so that the
  // count stays within 76. The shift then takes the count's high bits first,
  // which the tree delivers first.
  logic [127:0] padded;
  logic         node_zero [8][128];
  logic [6:0]   node_count [8][128];
  logic [6:0]   leading_zeros;

  assign padded = {add_magnitude, {52{1'b1}}};

  always_comb begin
    for (int level = 0; level < 8; level++) begin
      for (int node = 0; node < 128; node++) begin
        node_zero[level][node] = 1'b0;
        node_count[level][node] = '0;
      end
    end
    for (int node = 0; node < 128; node++) begin
      node_zero[0][node] = !padded[127 - node];
    end
    for (int level = 0; level < 7; level++) begin
      for (int node = 0; node < (64 >> level); node++) begin
        node_zero[level + 1][node] = node_zero[level][2 * node] && node_zero[level][2 * node + 1];
        node_count[level + 1][node] = node_zero[level][2 * node] ? node_count[level][2 * node + 1] | 7'(1 << level) : node_count[level][2 * node];
      end
    end
  end

  assign leading_zeros = node_count[7][0];

  // After the shift by 2^k a bit below 52 - 2^k can no longer reach the
  // guard place, so it is folded into the sticky bit there and cleared. This
  // keeps the lower shift steps narrow.
  function automatic logic [75:0] low_mask(int step);
    if ((1 << step) >= 52) begin
      return '0;
    end
    return (76'(1) << (52 - (1 << step))) - 76'(1);
  endfunction

  logic [75:0] normalised;
  logic        sticky;

  always_comb begin
    normalised = add_magnitude;
    sticky = 1'b0;
    for (int step = 6; step >= 0; step--) begin
      if (leading_zeros[step]) begin
        normalised = normalised << (1 << step);
      end
      sticky = sticky || (normalised & low_mask(step)) != '0;
      normalised = normalised & ~low_mask(step);
    end
  end

  // Round to nearest even. The carry out of the rounding is found here, so
  // that the exponent in stage 4 does not wait for the increment.
  logic round_up;
  logic round_carry;

  assign round_up = normalised[51] && (sticky || normalised[52]);
  assign round_carry = round_up && normalised[74:52] == '1;

  // stage 3 registers
  logic [22:0]        norm_fraction;
  logic               norm_round_up;
  logic               norm_round_carry;
  logic               norm_sign;
  logic signed [9:0]  norm_exponent;
  logic               norm_zero;
  logic               norm_invalid;
  logic               norm_inf;
  logic               norm_inf_sign;
  logic               norm_zero_sign;

  always_ff @(posedge clk) begin
    if (enable) begin
      norm_fraction <= normalised[74:52];
      norm_round_up <= round_up;
      norm_round_carry <= round_carry;
      norm_sign <= add_sign;
      norm_exponent <= add_exponent - $signed({3'b0, leading_zeros});
      norm_zero <= add_magnitude == '0;
      norm_invalid <= add_invalid;
      norm_inf <= add_inf;
      norm_inf_sign <= add_inf_sign;
      norm_zero_sign <= add_zero_sign;
    end
  end

  // ===========================================================================
  // Stage 4: rounding and packing
  // ===========================================================================

  // A rounding carry leaves the fraction zero and steps the exponent.
  logic [22:0]        fraction;
  logic [7:0]         exponent_next;
  logic               overflow;
  logic               underflow;
  logic [7:0]         exponent_field;
  logic [31:0]        result;

  assign fraction = norm_fraction + 23'(norm_round_up);
  assign exponent_next = norm_exponent[7:0] + 8'd1;
  assign overflow = norm_round_carry ? norm_exponent >= 10'sd254 : norm_exponent >= 10'sd255;
  assign underflow = norm_round_carry ? norm_exponent <= -10'sd1 : norm_exponent <= 10'sd0;
  assign exponent_field = norm_round_carry ? exponent_next : norm_exponent[7:0];

  always_comb begin
    if (norm_invalid) begin
      result = 32'h7fc00000;
    end else if (norm_inf) begin
      result = {norm_inf_sign, 8'hff, 23'b0};
    end else if (norm_zero) begin
      result = {norm_zero_sign, 31'b0};
    end else if (overflow) begin
      result = {norm_sign, 8'hff, 23'b0};
    end else if (underflow) begin
      result = {norm_sign, 31'b0};
    end else begin
      result = {norm_sign, exponent_field, fraction};
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      y <= result;
    end
  end

endmodule
