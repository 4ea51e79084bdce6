// -----------------------------------------------------------------------------
// eri_dispatch_header.sv
// Decode and checks of an inbound packet header
// -----------------------------------------------------------------------------

module eri_dispatch_header (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [63:0] beat,
  input  logic [3:0]  beats,
  input  logic        overflow,

  output logic        done,
  output logic        job,
  output logic        table_load,
  output logic        error,
  output logic [11:0] tag,
  output logic [7:0]  shells,
  output logic [11:0] primitives_m1,
  output logic [10:0] first,
  output logic [9:0]  count_m1,
  output logic [6:0]  class_index,
  output logic [2:0]  roots,
  output logic [31:0] integral_roots,
  output logic [9:0]  first_row,
  output logic [2:0]  rows_m1
);

  // ===========================================================================
  // Stage 1: capture
  // ===========================================================================

  logic [63:0] word;
  logic [3:0]  stored_beats;
  logic        stored_overflow;
  logic [3:0]  pipe_valid;

  always_ff @(posedge clk) begin
    if (start) begin
      word <= beat;
      stored_beats <= beats;
      stored_overflow <= overflow;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[2:0], start};
    end
  end

  assign done = pipe_valid[3];

  // fields
  logic [3:0] kind;
  logic [1:0] la;
  logic [1:0] lb;
  logic [1:0] lc;
  logic [1:0] ld;

  assign kind = word[3:0];
  assign tag = word[15:4];
  assign shells = word[23:16];
  assign la = word[17:16];
  assign lb = word[19:18];
  assign lc = word[21:20];
  assign ld = word[23:22];
  assign primitives_m1 = word[35:24];
  assign first = word[46:36];
  assign count_m1 = word[56:47];
  assign first_row = word[25:16];
  assign rows_m1 = word[28:26];

  // ===========================================================================
  // Stage 2: sizes
  // ===========================================================================

  function automatic logic [2:0] functions_of(input logic [1:0] shell);
    case (shell)
      2'd0:    functions_of = 3'd1;
      2'd1:    functions_of = 3'd3;
      default: functions_of = 3'd6;
    endcase
  endfunction

  logic [5:0]  primitive_sum;
  logic [4:0]  expected_beats;
  logic [2:0]  root_count;
  logic [11:0] range_end;
  logic [10:0] row_end;

  assign primitive_sum = 6'd4 + {3'd0, word[26:24]} + {3'd0, word[29:27]} + {3'd0, word[32:30]} + {3'd0, word[35:33]};
  assign expected_beats = 5'd2 + 5'((primitive_sum + 6'd3) >> 2);
  assign root_count = 3'(({2'b00, la} + {2'b00, lb} + {2'b00, lc} + {2'b00, ld}) >> 1) + 3'd1;
  assign range_end = {1'b0, first} + {2'd0, count_m1} + 12'd1;
  assign row_end = {1'b0, first_row} + {8'd0, rows_m1} + 11'd1;

  logic [5:0]  bra_functions;
  logic [5:0]  ket_functions;
  logic [6:0]  bra_primitives;
  logic [6:0]  ket_primitives;
  logic [11:0] count_roots;
  logic [11:0] end_of_range;
  logic        format_error;
  logic [2:0]  kind_class;

  always_ff @(posedge clk) begin
    if (pipe_valid[0]) begin
      bra_functions <= functions_of(la) * functions_of(lb);
      ket_functions <= functions_of(lc) * functions_of(ld);
      bra_primitives <= ({4'd0, word[26:24]} + 7'd1) * ({4'd0, word[29:27]} + 7'd1);
      ket_primitives <= ({4'd0, word[32:30]} + 7'd1) * ({4'd0, word[35:33]} + 7'd1);
      count_roots <= ({2'd0, count_m1} + 12'd1) * {9'd0, root_count};
      end_of_range <= range_end;
      roots <= root_count;
      class_index <= 7'(la * 27 + lb * 9 + lc * 3 + ld);
      kind_class <= {kind == 4'd2, kind == 4'd1, kind != 4'd1 && kind != 4'd2};
      if (kind == 4'd1) begin
        format_error <= stored_overflow || la == 2'd3 || lb == 2'd3 || lc == 2'd3 || ld == 2'd3 || primitive_sum > 6'd24 || {1'b0, stored_beats} != expected_beats;
      end else begin
        format_error <= stored_overflow || row_end > 11'd1024 || stored_beats != {1'b0, rows_m1} + 4'd2;
      end
    end
  end

  // ===========================================================================
  // Stage 3: integral and quartet counts
  // ===========================================================================

  logic [10:0] integrals;
  logic [12:0] quartets;

  always_ff @(posedge clk) begin
    if (pipe_valid[1]) begin
      integrals <= 11'(bra_functions * ket_functions);
      quartets <= 13'(bra_primitives * ket_primitives);
    end
  end

  // ===========================================================================
  // Stage 4: verdict
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job <= 1'b0;
      table_load <= 1'b0;
      error <= 1'b0;
    end else if (pipe_valid[2]) begin
      job <= kind_class[1];
      table_load <= kind_class[2];
      if (kind_class[0]) begin
        error <= 1'b1;
      end else if (kind_class[1]) begin
        error <= format_error || end_of_range > {1'b0, integrals};
      end else begin
        error <= format_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_valid[2]) begin
      integral_roots <= 32'(count_roots * quartets);
    end
  end

endmodule
