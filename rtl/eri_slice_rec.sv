// -----------------------------------------------------------------------------
// eri_slice_rec.sv
// Recurrence unit for one axis and root pair
// -----------------------------------------------------------------------------

module eri_slice_rec
  import eri_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               start,
  input  logic [1:0]         start_axis,
  input  logic [1:0]         start_pair,
  input  logic               start_single,
  input  logic [7:0]         shells,
  input  logic [2:0][31:0]   coef_ab,
  input  logic [2:0][31:0]   coef_cd,
  input  logic [4:0][31:0]   coef_b00,
  input  logic [4:0][31:0]   coef_b10,
  input  logic [4:0][31:0]   coef_b01,
  input  logic [4:0][31:0]   coef_w,
  input  logic [4:0][95:0]   coef_c00,
  input  logic [4:0][95:0]   coef_d00,
  output logic               busy,
  output logic               done,
  output logic [1:0]         axis,

  output logic               bank_ce,
  output logic               bank_we,
  output logic [7:0]         bank_address,
  output logic [63:0]        bank_wdata,
  input  logic [63:0]        bank_rdata
);

  localparam int unsigned LAT = FMA_LATENCY;

  localparam logic [31:0] FP_ONE = 32'h3f80_0000;
  localparam logic [31:0] FP_NEG_ZERO = 32'h8000_0000;

  // op kinds and operand sources
  localparam logic [1:0] KIND_FMA = 2'd0;
  localparam logic [1:0] KIND_LOAD = 2'd1;
  localparam logic [1:0] KIND_CONST = 2'd2;

  localparam logic [2:0] A_AB = 3'd0;
  localparam logic [2:0] A_CD = 3'd1;
  localparam logic [2:0] A_C00 = 3'd2;
  localparam logic [2:0] A_D00 = 3'd3;
  localparam logic [2:0] A_NUM = 3'd4;
  localparam logic [2:0] A_REG = 3'd5;

  localparam logic [1:0] B_REG = 2'd0;
  localparam logic [1:0] B_B00 = 2'd1;
  localparam logic [1:0] B_B10 = 2'd2;
  localparam logic [1:0] B_B01 = 2'd3;

  // Register file map: I rows at 0-4 (even m) and 5-9 (odd m), step
  // values and bra levels at 10-14, coefficient multiples at 15-19. The
  // ket reuses 0-4 and 5-9 for alternate (i, j) targets.
  localparam logic [4:0] R_STEP = 5'd10;
  localparam logic [4:0] R_B01 = 5'd19;

  typedef enum logic [3:0] {
    SQ_IDLE,
    SQ_CONST,
    SQ_B10,
    SQ_ROW0_INNER,
    SQ_ROW0_MIDDLE,
    SQ_BRA,
    SQ_B00,
    SQ_B01,
    SQ_INNER,
    SQ_MIDDLE,
    SQ_OUTER,
    SQ_KET_WAIT,
    SQ_LOAD,
    SQ_KET,
    SQ_FLUSH
  } sequence_t;

  // ===========================================================================
  // Context
  // ===========================================================================

  logic [1:0] pair;
  logic       single;
  logic [1:0] la;
  logic [1:0] lb;
  logic [1:0] lc;
  logic [1:0] ld;
  logic [2:0] bra_total;
  logic [2:0] ket_total;
  logic [7:0] base;

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      axis <= start_axis;
      pair <= start_pair;
      single <= start_single;
      la <= shells[1:0];
      lb <= shells[3:2];
      lc <= shells[5:4];
      ld <= shells[7:6];
    end
  end

  assign bra_total = 3'(la) + 3'(lb);
  assign ket_total = 3'(lc) + 3'(ld);
  assign base = 8'(pair) * 8'd81;

  function automatic logic [6:0] entry(input logic [2:0] i, input logic [2:0] j, input logic [2:0] k,
                                       input logic [2:0] l);
    entry = 7'd27 * 7'(i) + 7'd9 * 7'(j) + 7'd3 * 7'(k) + 7'(l);
  endfunction

  // H(i, j; m) beyond lc is parked in the slot of G(i, j, 0, m - lc),
  // which the ket of the same target reads back before overwriting.
  function automatic logic [6:0] parked(input logic [2:0] i, input logic [2:0] j, input logic [2:0] m,
                                        input logic [1:0] ket_c);
    if (m <= 3'(ket_c)) begin
      parked = entry(i, j, m, 3'd0);
    end else begin
      parked = entry(i, j, 3'd0, m - 3'(ket_c));
    end
  endfunction

  function automatic logic [4:0] row_slot(input logic [2:0] m, input logic [2:0] n);
    row_slot = (m[0] ? 5'd5 : 5'd0) + 5'(n);
  endfunction

  // ===========================================================================
  // Op sequence
  // ===========================================================================

  sequence_t   state;
  logic [2:0]  m;
  logic [2:0]  n;
  logic [2:0]  j;
  logic [2:0]  i;
  logic [2:0]  target_i;
  logic [2:0]  target_j;
  logic [2:0]  l;
  logic [2:0]  k;
  logic        half_set;

  // next op
  logic        next_valid;
  logic [1:0]  next_kind;
  logic [4:0]  next_dst;
  logic [2:0]  next_asel;
  logic [4:0]  next_aidx;
  logic [2:0]  next_num;
  logic [1:0]  next_bsel;
  logic [4:0]  next_bidx;
  logic        next_czero;
  logic [4:0]  next_cidx;
  logic        next_zfix;
  logic        next_bw;
  logic [6:0]  next_entry;

  // next sequence position
  sequence_t   state_next;
  logic [2:0]  m_next;
  logic [2:0]  n_next;
  logic [2:0]  j_next;
  logic [2:0]  i_next;
  logic [2:0]  target_i_next;
  logic [2:0]  target_j_next;
  logic [2:0]  l_next;
  logic [2:0]  k_next;
  logic        half_set_next;

  // after the bra of row m, and after row m
  sequence_t   bra_done_state;
  logic [2:0]  bra_done_m;
  logic [2:0]  bra_done_n;
  sequence_t   row_done_state;
  logic [2:0]  row_done_m;
  logic [2:0]  row_done_n;
  logic [2:0]  row_done_j;
  logic [2:0]  row_done_i;

  always_comb begin
    bra_done_m = m;
    bra_done_n = n;
    if (m == 3'd0) begin
      if (ket_total == 3'd0) begin
        bra_done_state = SQ_FLUSH;
      end else if (bra_total == 3'd0) begin
        bra_done_state = SQ_INNER;
        bra_done_m = 3'd1;
        bra_done_n = 3'd0;
      end else begin
        bra_done_state = SQ_B00;
        bra_done_n = 3'd1;
      end
    end else if (m < ket_total) begin
      bra_done_state = SQ_B01;
      bra_done_m = m + 3'd1;
    end else if (ld != 2'd0) begin
      bra_done_state = SQ_KET_WAIT;
    end else begin
      bra_done_state = SQ_FLUSH;
    end
  end

  always_comb begin
    row_done_m = bra_done_m;
    row_done_n = bra_done_n;
    row_done_j = j;
    row_done_i = i;
    if (lb != 2'd0) begin
      row_done_state = SQ_BRA;
      row_done_m = m;
      row_done_n = n;
      row_done_j = 3'd1;
      row_done_i = 3'd0;
    end else begin
      row_done_state = bra_done_state;
    end
  end

  always_comb begin
    next_valid = 1'b1;
    next_kind = KIND_FMA;
    next_dst = '0;
    next_asel = A_AB;
    next_aidx = '0;
    next_num = '0;
    next_bsel = B_REG;
    next_bidx = '0;
    next_czero = 1'b1;
    next_cidx = '0;
    next_zfix = 1'b0;
    next_bw = 1'b0;
    next_entry = '0;

    state_next = state;
    m_next = m;
    n_next = n;
    j_next = j;
    i_next = i;
    target_i_next = target_i;
    target_j_next = target_j;
    l_next = l;
    k_next = k;
    half_set_next = half_set;

    case (state)
      SQ_CONST: begin
        next_kind = KIND_CONST;
        next_bw = 1'b1;
        m_next = 3'd0;
        if (bra_total >= 3'd2) begin
          state_next = SQ_B10;
          n_next = 3'd2;
        end else if (bra_total == 3'd1) begin
          state_next = SQ_ROW0_INNER;
          n_next = 3'd1;
        end else begin
          state_next = row_done_state;
          n_next = row_done_n;
          m_next = row_done_m;
          j_next = row_done_j;
          i_next = row_done_i;
        end
      end

      // (n-1) B10 for n = 2 .. la+lb
      SQ_B10: begin
        next_dst = 5'd13 + 5'(n);
        next_asel = A_NUM;
        next_num = n - 3'd1;
        next_bsel = B_B10;
        if (n < bra_total) begin
          n_next = n + 3'd1;
        end else begin
          state_next = SQ_ROW0_INNER;
          n_next = 3'd1;
        end
      end

      // row m = 0, one entry after the other
      SQ_ROW0_INNER: begin
        next_asel = A_C00;
        next_bidx = row_slot(3'd0, n - 3'd1);
        if (n == 3'd1) begin
          next_dst = row_slot(3'd0, 3'd1);
          next_zfix = 1'b1;
          next_bw = la != 2'd0;
          next_entry = parked(3'd1, 3'd0, 3'd0, lc);
          if (bra_total >= 3'd2) begin
            n_next = 3'd2;
          end else begin
            state_next = row_done_state;
            n_next = row_done_n;
            m_next = row_done_m;
            j_next = row_done_j;
            i_next = row_done_i;
          end
        end else begin
          next_dst = R_STEP + 5'(n);
          state_next = SQ_ROW0_MIDDLE;
        end
      end

      SQ_ROW0_MIDDLE: begin
        next_dst = row_slot(3'd0, n);
        next_asel = A_REG;
        next_aidx = 5'd13 + 5'(n);
        next_bidx = row_slot(3'd0, n - 3'd2);
        next_czero = 1'b0;
        next_cidx = R_STEP + 5'(n);
        next_zfix = 1'b1;
        next_bw = n <= 3'(la);
        next_entry = parked(n, 3'd0, 3'd0, lc);
        if (n < bra_total) begin
          state_next = SQ_ROW0_INNER;
          n_next = n + 3'd1;
        end else begin
          state_next = row_done_state;
          n_next = row_done_n;
          m_next = row_done_m;
          j_next = row_done_j;
          i_next = row_done_i;
        end
      end

      // bra transfer of row m, level j, in place from level 2 on
      SQ_BRA: begin
        next_dst = R_STEP + 5'(i);
        next_asel = A_AB;
        next_bidx = (j == 3'd1) ? row_slot(m, i) : R_STEP + 5'(i);
        next_czero = 1'b0;
        next_cidx = (j == 3'd1) ? row_slot(m, i + 3'd1) : R_STEP + 5'(i) + 5'd1;
        next_bw = i <= 3'(la);
        next_entry = parked(i, j, m, lc);
        if (i < bra_total - j) begin
          i_next = i + 3'd1;
        end else if (j < 3'(lb)) begin
          j_next = j + 3'd1;
          i_next = 3'd0;
        end else begin
          state_next = bra_done_state;
          m_next = bra_done_m;
          n_next = bra_done_n;
        end
      end

      // n B00 for n = 1 .. la+lb
      SQ_B00: begin
        next_dst = 5'd14 + 5'(n);
        next_asel = A_NUM;
        next_num = n;
        next_bsel = B_B00;
        if (n < bra_total) begin
          n_next = n + 3'd1;
        end else begin
          state_next = SQ_INNER;
          m_next = 3'd1;
          n_next = 3'd0;
        end
      end

      // (m-1) B01 for the row about to start
      SQ_B01: begin
        next_dst = R_B01;
        next_asel = A_NUM;
        next_num = m - 3'd1;
        next_bsel = B_B01;
        state_next = SQ_INNER;
        n_next = 3'd0;
      end

      // rows m >= 1, three passes over n
      SQ_INNER: begin
        next_asel = A_D00;
        next_bidx = row_slot(m - 3'd1, n);
        if (m == 3'd1) begin
          next_zfix = 1'b1;
        end
        if (m == 3'd1 && n == 3'd0) begin
          next_dst = row_slot(m, 3'd0);
          next_bw = 1'b1;
          next_entry = parked(3'd0, 3'd0, m, lc);
        end else begin
          next_dst = R_STEP + 5'(n);
        end
        if (n < bra_total) begin
          n_next = n + 3'd1;
        end else if (m >= 3'd2) begin
          state_next = SQ_MIDDLE;
          n_next = 3'd0;
        end else if (bra_total != 3'd0) begin
          state_next = SQ_OUTER;
          n_next = 3'd1;
        end else begin
          state_next = row_done_state;
          n_next = row_done_n;
          m_next = row_done_m;
          j_next = row_done_j;
          i_next = row_done_i;
        end
      end

      SQ_MIDDLE: begin
        next_asel = A_REG;
        next_aidx = R_B01;
        next_bidx = row_slot(m, n);
        next_czero = 1'b0;
        next_cidx = R_STEP + 5'(n);
        if (n == 3'd0) begin
          next_dst = row_slot(m, 3'd0);
          next_zfix = 1'b1;
          next_bw = 1'b1;
          next_entry = parked(3'd0, 3'd0, m, lc);
        end else begin
          next_dst = R_STEP + 5'(n);
        end
        if (n < bra_total) begin
          n_next = n + 3'd1;
        end else if (bra_total != 3'd0) begin
          state_next = SQ_OUTER;
          n_next = 3'd1;
        end else begin
          state_next = row_done_state;
          n_next = row_done_n;
          m_next = row_done_m;
          j_next = row_done_j;
          i_next = row_done_i;
        end
      end

      SQ_OUTER: begin
        next_dst = row_slot(m, n);
        next_asel = A_REG;
        next_aidx = 5'd14 + 5'(n);
        next_bidx = row_slot(m - 3'd1, n - 3'd1);
        next_czero = 1'b0;
        next_cidx = R_STEP + 5'(n);
        next_bw = n <= 3'(la);
        next_entry = parked(n, 3'd0, m, lc);
        if (n < bra_total) begin
          n_next = n + 3'd1;
        end else begin
          state_next = row_done_state;
          n_next = row_done_n;
          m_next = row_done_m;
          j_next = row_done_j;
          i_next = row_done_i;
        end
      end

      // ket transfer per (i, j) target, after the parked values are written
      SQ_KET_WAIT: begin
        next_valid = 1'b0;
      end

      SQ_LOAD: begin
        next_kind = KIND_LOAD;
        next_dst = (half_set ? 5'd5 : 5'd0) + 5'(k);
        next_entry = parked(target_i, target_j, k, lc);
        if (k < ket_total) begin
          k_next = k + 3'd1;
        end else begin
          state_next = SQ_KET;
          l_next = 3'd1;
          k_next = 3'd0;
        end
      end

      SQ_KET: begin
        next_dst = (half_set ? 5'd5 : 5'd0) + 5'(k);
        next_asel = A_CD;
        next_bidx = (half_set ? 5'd5 : 5'd0) + 5'(k);
        next_czero = 1'b0;
        next_cidx = (half_set ? 5'd5 : 5'd0) + 5'(k) + 5'd1;
        next_bw = k <= 3'(lc);
        next_entry = entry(target_i, target_j, k, l);
        if (k < ket_total - l) begin
          k_next = k + 3'd1;
        end else if (l < 3'(ld)) begin
          l_next = l + 3'd1;
          k_next = 3'd0;
        end else begin
          half_set_next = !half_set;
          k_next = 3'd0;
          state_next = SQ_LOAD;
          if (target_j < 3'(lb)) begin
            target_j_next = target_j + 3'd1;
          end else if (target_i < 3'(la)) begin
            target_i_next = target_i + 3'd1;
            target_j_next = 3'd0;
          end else begin
            state_next = SQ_FLUSH;
          end
        end
      end

      default: begin
        next_valid = 1'b0;
      end
    endcase
  end

  // ===========================================================================
  // Op register and issue
  // ===========================================================================

  logic        op_valid;
  logic [1:0]  op_kind;
  logic [4:0]  op_dst;
  logic [2:0]  op_asel;
  logic [4:0]  op_aidx;
  logic [2:0]  op_num;
  logic [1:0]  op_bsel;
  logic [4:0]  op_bidx;
  logic        op_czero;
  logic [4:0]  op_cidx;
  logic        op_zfix;
  logic        op_bw;
  logic [7:0]  op_address;

  logic        odd_pending;
  logic [19:0] pending;
  logic        hazard;
  logic        issue_first;
  logic        issue_odd;
  logic        op_done;
  logic        op_take;
  logic        pipe_empty;
  logic        writeback_bank;
  logic        writeback;
  logic        writeback_half;
  logic        writeback_last;
  logic [4:0]  writeback_dst;
  logic [31:0] writeback_value;
  logic [31:0] writeback_even;

  // A source whose even half is being written back may issue now: that half
  // and, one cycle later, the odd half reach the operands by write-through.
  logic [19:0] source_ready;

  always_comb begin
    source_ready = ~pending;
    if (writeback && !writeback_half) begin
      source_ready[writeback_dst] = 1'b1;
    end
  end

  always_comb begin
    hazard = pending[op_dst];
    if (op_kind == KIND_FMA) begin
      if (op_asel == A_REG && !source_ready[op_aidx]) begin
        hazard = 1'b1;
      end
      if (op_bsel == B_REG && !source_ready[op_bidx]) begin
        hazard = 1'b1;
      end
      if (!op_czero && !source_ready[op_cidx]) begin
        hazard = 1'b1;
      end
    end else if (writeback_bank) begin
      hazard = 1'b1;
    end
  end

  assign issue_first = op_valid && !odd_pending && !hazard;
  assign issue_odd = odd_pending;
  assign op_done = (issue_first && (op_kind != KIND_FMA || single)) || issue_odd;
  assign op_take = !op_valid || op_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SQ_IDLE;
      op_valid <= 1'b0;
      odd_pending <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      odd_pending <= issue_first && op_kind == KIND_FMA && !single;
      if (state == SQ_IDLE) begin
        if (start) begin
          state <= SQ_CONST;
        end
      end else if (state == SQ_KET_WAIT) begin
        if (pipe_empty && !op_valid) begin
          state <= SQ_LOAD;
        end
      end else if (state == SQ_FLUSH) begin
        if (pipe_empty && !op_valid) begin
          state <= SQ_IDLE;
          done <= 1'b1;
        end
      end else if (op_take) begin
        state <= state_next;
      end
      if (op_take) begin
        op_valid <= next_valid && state != SQ_IDLE && state != SQ_KET_WAIT && state != SQ_FLUSH;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == SQ_IDLE) begin
      m <= '0;
      n <= '0;
      j <= '0;
      i <= '0;
      target_i <= '0;
      target_j <= '0;
      l <= '0;
      k <= '0;
      half_set <= 1'b0;
    end else if (op_take && state != SQ_KET_WAIT && state != SQ_FLUSH) begin
      m <= m_next;
      n <= n_next;
      j <= j_next;
      i <= i_next;
      target_i <= target_i_next;
      target_j <= target_j_next;
      l <= l_next;
      k <= k_next;
      half_set <= half_set_next;
    end
    if (op_take) begin
      op_kind <= next_kind;
      op_dst <= next_dst;
      op_asel <= next_asel;
      op_aidx <= next_aidx;
      op_num <= next_num;
      op_bsel <= next_bsel;
      op_bidx <= next_bidx;
      op_czero <= next_czero;
      op_cidx <= next_cidx;
      op_zfix <= next_zfix;
      op_bw <= next_bw;
      op_address <= base + 8'(next_entry);
    end
  end

  assign busy = state != SQ_IDLE;

  // ===========================================================================
  // Operands
  // ===========================================================================

  logic [14:0][63:0] registers;
  logic [4:0][63:0]  multiples;
  logic              half;
  logic [2:0]        root;
  logic [31:0]       read_a;
  logic [31:0]       read_b;
  logic [31:0]       read_c;
  logic [31:0]       value_a;
  logic [31:0]       value_b;
  logic [31:0]       value_c;
  logic [63:0]       start_value;
  logic [31:0]       weight_even;
  logic [31:0]       weight_odd;

  function automatic logic [31:0] number(input logic [2:0] value);
    case (value)
      3'd1:    number = 32'h3f80_0000;
      3'd2:    number = 32'h4000_0000;
      3'd3:    number = 32'h4040_0000;
      default: number = 32'h4080_0000;
    endcase
  endfunction

  assign half = odd_pending;
  assign root = {pair, 1'b0} + 3'(half);

  // entry first, then field, so each read is a plain mux tree
  logic [4:0][31:0] c00_axis;
  logic [4:0][31:0] d00_axis;
  logic [31:0]      c00_value;
  logic [31:0]      d00_value;
  logic [63:0] entry_a;
  logic [63:0] entry_b;
  logic [63:0] entry_c;

  assign entry_a = multiples[op_aidx - 5'd15];
  assign entry_b = registers[op_bidx];
  assign entry_c = registers[op_cidx];

  function automatic logic [31:0] field(input logic [95:0] words, input logic [1:0] index);
    case (index)
      2'd0:    field = words[31:0];
      2'd1:    field = words[63:32];
      default: field = words[95:64];
    endcase
  endfunction

  // The axis is fixed for a context, so it is picked per root before the root.
  for (genvar index = 0; index < 5; index++) begin : g_axis_field
    assign c00_axis[index] = field(coef_c00[index], axis);
    assign d00_axis[index] = field(coef_d00[index], axis);
  end

  assign c00_value = c00_axis[root];
  assign d00_value = d00_axis[root];

  always_comb begin
    read_a = half ? entry_a[63:32] : entry_a[31:0];
    read_b = half ? entry_b[63:32] : entry_b[31:0];
    read_c = half ? entry_c[63:32] : entry_c[31:0];
    if (writeback && writeback_half == half) begin
      if (writeback_dst == op_aidx) begin
        read_a = writeback_value;
      end
      if (writeback_dst == op_bidx) begin
        read_b = writeback_value;
      end
      if (writeback_dst == op_cidx) begin
        read_c = writeback_value;
      end
    end
    case (op_asel)
      A_AB:    value_a = coef_ab[axis];
      A_CD:    value_a = coef_cd[axis];
      A_C00:   value_a = c00_value;
      A_D00:   value_a = d00_value;
      A_NUM:   value_a = number(op_num);
      default: value_a = read_a;
    endcase
    case (op_bsel)
      B_B00:   value_b = coef_b00[root];
      B_B10:   value_b = coef_b10[root];
      B_B01:   value_b = coef_b01[root];
      default: value_b = read_b;
    endcase
    value_c = op_czero ? 32'h0 : read_c;
  end

  // I(0,0) is 1.0 on x and y and the root weight on z.
  assign weight_even = coef_w[{pair, 1'b0}];
  assign weight_odd = single ? 32'h0 : coef_w[{pair, 1'b1}];
  assign start_value = (axis == 2'd2) ? {weight_odd, weight_even} : {single ? 32'h0 : FP_ONE, FP_ONE};

  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic [31:0] result;

  logic operand_clk;

  eri_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      ((issue_first && op_kind == KIND_FMA) || issue_odd),
    .test_enable (test_mode),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a <= value_a;
    operand_b <= value_b;
    operand_c <= value_c;
  end

  eri_fma u_fma (
    .clk    (clk),
    .enable (1'b1),
    .a      (operand_a),
    .b      (operand_b),
    .c      (operand_c),
    .y      (result)
  );

  // ===========================================================================
  // Writeback
  // ===========================================================================

  logic [LAT:0]      flight_valid;
  logic [LAT:0]      flight_half;
  logic [LAT:0]      flight_last;
  logic [LAT:0]      flight_zfix;
  logic [LAT:0]      flight_bw;
  logic [LAT:0][4:0] flight_dst;
  logic [LAT:0][7:0] flight_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[LAT-1:0], (issue_first && op_kind == KIND_FMA) || issue_odd};
    end
  end

  always_ff @(posedge clk) begin
    flight_half <= {flight_half[LAT-1:0], half};
    flight_last <= {flight_last[LAT-1:0], half || single};
    flight_zfix <= {flight_zfix[LAT-1:0], op_zfix};
    flight_bw <= {flight_bw[LAT-1:0], op_bw};
    flight_dst <= {flight_dst[LAT-1:0], op_dst};
    flight_address <= {flight_address[LAT-1:0], op_address};
  end


  assign writeback = flight_valid[LAT];
  assign writeback_half = flight_half[LAT];
  assign writeback_last = flight_last[LAT];
  assign writeback_dst = flight_dst[LAT];
  assign writeback_bank = writeback && flight_bw[LAT] && writeback_last;

  // fma(+0, +0, x) of an absent term only turns -0 into +0.
  assign writeback_value = (flight_zfix[LAT] && result == FP_NEG_ZERO) ? 32'h0 : result;

  always_ff @(posedge clk) begin
    if (writeback && !writeback_half) begin
      writeback_even <= writeback_value;
    end
  end

  // loads return three cycles after issue
  logic [2:0]      load_valid;
  logic [2:0][4:0] load_dst;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= '0;
    end else begin
      load_valid <= {load_valid[1:0], issue_first && op_kind == KIND_LOAD};
    end
  end

  always_ff @(posedge clk) begin
    load_dst <= {load_dst[1:0], op_dst};
  end

  // Register file, one clock gate per 32-bit half. Loads go to rows 0-9,
  // the start value to row 0, and the scoreboard keeps a load and a
  // writeback off the same row.
  logic        start_write;
  logic [63:0] fill_data;

  assign start_write = issue_first && op_kind == KIND_CONST;
  assign fill_data = start_write ? start_value : bank_rdata;

  for (genvar index = 0; index < 20; index++) begin : g_register
    for (genvar part = 0; part < 2; part++) begin : g_half
      logic        load_here;
      logic        start_here;
      logic        write_here;
      logic        row_clk;
      logic [31:0] row_data;

      assign load_here = index < 10 && load_valid[2] && load_dst[2] == 5'(index);
      assign start_here = index == 0 && start_write;
      assign write_here = writeback && writeback_dst == 5'(index) && writeback_half == 1'(part);
      assign row_data = (load_here || start_here) ? fill_data[32 * part +: 32] : writeback_value;

      eri_clock_gate u_gate (
        .clk         (clk),
        .enable      (load_here || start_here || write_here),
        .test_enable (test_mode),
        .gated_clk   (row_clk)
      );

      logic [31:0] stored;

      always_ff @(posedge row_clk) begin
        stored <= row_data;
      end

      if (index < 15) begin : g_main
        assign registers[index][32 * part +: 32] = stored;
      end else begin : g_multiple
        assign multiples[index - 15][32 * part +: 32] = stored;
      end
    end
  end

  // scoreboard
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int index = 0; index < 20; index++) begin
        if (issue_first && op_kind != KIND_CONST && op_dst == 5'(index)) begin
          pending[index] <= 1'b1;
        end else if (writeback && writeback_last && writeback_dst == 5'(index)) begin
          pending[index] <= 1'b0;
        end else if (load_valid[2] && load_dst[2] == 5'(index)) begin
          pending[index] <= 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // Bank port
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_ce <= 1'b0;
      bank_we <= 1'b0;
    end else begin
      bank_ce <= writeback_bank || (issue_first && op_kind != KIND_FMA);
      bank_we <= writeback_bank || (issue_first && op_kind == KIND_CONST);
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_bank) begin
      bank_address <= flight_address[LAT];
      bank_wdata <= writeback_half ? {writeback_value, writeback_even} : {32'h0, writeback_value};
    end else if (issue_first) begin
      bank_address <= op_address;
      bank_wdata <= start_value;
    end
  end

  assign pipe_empty = pending == '0 && !bank_ce && flight_valid == '0;

endmodule
