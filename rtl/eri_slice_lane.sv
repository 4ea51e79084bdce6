// -----------------------------------------------------------------------------
// eri_slice_lane.sv
// Product lane: triple product, fixed point, root sum
// -----------------------------------------------------------------------------

module eri_slice_lane
  import eri_pkg::*;
#(
  parameter int unsigned UNITS = FMA_UNITS,
  parameter int unsigned LANE  = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        info_load,
  input  logic        info_valid,
  input  logic        info_set,
  input  logic [8:0]  info_entry,
  input  logic [6:0]  info_index_x,
  input  logic [6:0]  info_index_y,
  input  logic [6:0]  info_index_z,
  input  logic [2:0]  info_roots,
  input  logic [7:0]  info_scale,
  input  logic        info_write_only,
  input  logic        info_last_quartet,

  output logic        read_request,
  output logic        read_set,
  output logic [7:0]  read_address_x,
  output logic [7:0]  read_address_y,
  output logic [7:0]  read_address_z,
  input  logic        word_load,
  input  logic [63:0] word_x,
  input  logic [63:0] word_y,
  input  logic [63:0] word_z,

  output logic        sum_valid,
  output logic [8:0]  sum_entry,
  output logic [63:0] sum_value,
  output logic        sum_flag,
  output logic        sum_write_only,
  output logic        sum_last_quartet
);

  localparam int unsigned LAT = FMA_LATENCY;

  // Multiplies alternate with the second multiply LAT + 1 cycles later, so
  // the two kinds fall on opposite cycles only for an even latency.
  if (LAT % 2 != 0) begin : latency_check
    $error("eri_slice_lane needs an even FMA_LATENCY");
  end

  // ===========================================================================
  // Integral and bank reads
  // ===========================================================================

  logic       valid;
  logic       set;
  logic [6:0] index_x;
  logic [6:0] index_y;
  logic [6:0] index_z;
  logic [1:0] pairs;
  logic       early;
  logic [3:0] time_count;

  // With three lanes and an odd root count the single last pair of lane 2
  // would meet the first read of lane 0 in the next step. It is read three
  // cycles early into the word register, which is free by then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (info_load) begin
      valid <= info_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (info_load) begin
      time_count <= '0;
    end else if (time_count != 4'hf) begin
      time_count <= time_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (info_load) begin
      set <= info_set;
      index_x <= info_index_x;
      index_y <= info_index_y;
      index_z <= info_index_z;
      pairs <= 2'((info_roots + 3'd1) >> 1);
      early <= UNITS == 3 && LANE == 2 && info_roots[0] && info_roots >= 3'd3;
    end
  end

  logic [1:0] read_pair;
  logic [3:0] early_time;

  assign early_time = 4'd4 * 4'(pairs) - 4'd7;

  always_comb begin
    read_request = 1'b0;
    read_pair = time_count[3:2];
    if (valid) begin
      if (early && time_count == early_time) begin
        read_request = 1'b1;
        read_pair = pairs - 2'd1;
      end else if (time_count[1:0] == 2'd0 && time_count[3:2] < 2'(pairs)) begin
        read_request = !(early && time_count[3:2] == pairs - 2'd1);
      end
    end
  end

  assign read_set = set;
  assign read_address_x = 8'd81 * 8'(read_pair) + 8'(index_x);
  assign read_address_y = 8'd81 * 8'(read_pair) + 8'(index_y);
  assign read_address_z = 8'd81 * 8'(read_pair) + 8'(index_z);

  logic [63:0] word_reg_x;
  logic [63:0] word_reg_y;
  logic [63:0] word_reg_z;

  logic word_clk;

  eri_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (test_mode),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_reg_x <= word_x;
    word_reg_y <= word_y;
    word_reg_z <= word_z;
  end

  // ===========================================================================
  // First multiplies, one root every other cycle
  // ===========================================================================

  // The integral's own fields reach the multiply phase four cycles after
  // issue, when the first word has arrived.
  logic [3:0]      token_valid;
  logic [3:0][2:0] token_roots;
  logic [3:0][8:0] token_entry;
  logic [3:0][7:0] token_scale;
  logic [3:0]      token_write_only;
  logic [3:0]      token_last_quartet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[2:0], info_load && info_valid};
    end
  end

  always_ff @(posedge clk) begin
    token_roots <= {token_roots[2:0], info_roots};
    token_entry <= {token_entry[2:0], info_entry};
    token_scale <= {token_scale[2:0], info_scale};
    token_write_only <= {token_write_only[2:0], info_write_only};
    token_last_quartet <= {token_last_quartet[2:0], info_last_quartet};
  end

  logic       active;
  logic       phase;
  logic [2:0] root;
  logic [2:0] roots;
  logic [8:0] entry;
  logic [7:0] scale;
  logic       write_only;
  logic       last_quartet;
  logic       first_issue;

  assign first_issue = active && !phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (token_valid[3]) begin
      active <= 1'b1;
    end else if (first_issue && root == roots - 3'd1) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid[3]) begin
      phase <= 1'b0;
      root <= '0;
    end else if (active) begin
      phase <= !phase;
      if (first_issue) begin
        root <= root + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid[3]) begin
      roots <= token_roots[3];
      entry <= token_entry[3];
      scale <= token_scale[3];
      write_only <= token_write_only[3];
      last_quartet <= token_last_quartet[3];
    end
  end

  // ===========================================================================
  // Multiply pipeline
  // ===========================================================================

  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] result;
  logic [31:0] high_x;
  logic [31:0] high_y;
  logic [31:0] high_z;

  // first multiply to second multiply
  logic [LAT:0]       first_valid;
  logic [LAT:0]       first_first;
  logic [LAT:0]       first_last;
  logic [LAT:0][8:0]  first_entry;
  logic [LAT:0][7:0]  first_scale;
  logic [LAT:0]       first_write_only;
  logic [LAT:0]       first_last_quartet;
  logic [LAT:0][31:0] factor_z;
  logic               second_issue;

  assign second_issue = first_valid[LAT];

  logic operand_clk;
  logic high_clk;

  eri_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (first_issue || second_issue),
    .test_enable (test_mode),
    .gated_clk   (operand_clk)
  );

  eri_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (first_issue && !root[0]),
    .test_enable (test_mode),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (first_issue) begin
      operand_a <= root[0] ? high_x : word_reg_x[31:0];
      operand_b <= root[0] ? high_y : word_reg_y[31:0];
    end else begin
      operand_a <= result;
      operand_b <= factor_z[LAT];
    end
  end

  always_ff @(posedge high_clk) begin
    high_x <= word_reg_x[63:32];
    high_y <= word_reg_y[63:32];
    high_z <= word_reg_z[63:32];
  end

  eri_fma u_fma (
    .clk    (clk),
    .enable (1'b1),
    .a      (operand_a),
    .b      (operand_b),
    .c      (32'h0),
    .y      (result)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= '0;
    end else begin
      first_valid <= {first_valid[LAT-1:0], first_issue};
    end
  end

  always_ff @(posedge clk) begin
    first_first <= {first_first[LAT-1:0], root == 3'd0};
    first_last <= {first_last[LAT-1:0], root == roots - 3'd1};
    first_entry <= {first_entry[LAT-1:0], entry};
    first_scale <= {first_scale[LAT-1:0], scale};
    first_write_only <= {first_write_only[LAT-1:0], write_only};
    first_last_quartet <= {first_last_quartet[LAT-1:0], last_quartet};
    factor_z <= {factor_z[LAT-1:0], root[0] ? high_z : word_reg_z[31:0]};
  end

  // second multiply to conversion and root sum
  logic [LAT+1:0]      second_valid;
  logic [LAT+1:0]      second_first;
  logic [LAT+1:0]      second_last;
  logic [LAT+1:0][8:0] second_entry;
  logic [LAT+1:0][7:0] second_scale;
  logic [LAT+1:0]      second_write_only;
  logic [LAT+1:0]      second_last_quartet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= '0;
    end else begin
      second_valid <= {second_valid[LAT:0], second_issue};
    end
  end

  always_ff @(posedge clk) begin
    second_first <= {second_first[LAT:0], first_first[LAT]};
    second_last <= {second_last[LAT:0], first_last[LAT]};
    second_entry <= {second_entry[LAT:0], first_entry[LAT]};
    second_scale <= {second_scale[LAT:0], first_scale[LAT]};
    second_write_only <= {second_write_only[LAT:0], first_write_only[LAT]};
    second_last_quartet <= {second_last_quartet[LAT:0], first_last_quartet[LAT]};
  end

  // ===========================================================================
  // Conversion and root sum
  // ===========================================================================

  logic [63:0] fixed;
  logic        saturated;

  eri_fix u_fix (
    .clk       (clk),
    .enable    (1'b1),
    .value     (result),
    .scale     (second_scale[LAT]),
    .fixed     (fixed),
    .saturated (saturated)
  );

  logic [63:0] total;
  logic        overflow;
  logic [63:0] clamped;

  assign total = sum_value + fixed;
  assign overflow = sum_value[63] == fixed[63] && total[63] != sum_value[63];
  assign clamped = overflow ? {sum_value[63], {63{!sum_value[63]}}} : total;

  always_ff @(posedge clk) begin
    if (second_valid[LAT+1]) begin
      if (second_first[LAT+1]) begin
        sum_value <= fixed;
        sum_flag <= saturated;
      end else begin
        sum_value <= clamped;
        sum_flag <= sum_flag || saturated || overflow;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= second_valid[LAT+1] && second_last[LAT+1];
    end
  end

  always_ff @(posedge clk) begin
    sum_entry <= second_entry[LAT+1];
    sum_write_only <= second_write_only[LAT+1];
    sum_last_quartet <= second_last_quartet[LAT+1];
  end

endmodule
