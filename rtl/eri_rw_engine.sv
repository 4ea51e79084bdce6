// -----------------------------------------------------------------------------
// eri_rw_engine.sv
// Root-weight program engine around one FMA pipeline
// -----------------------------------------------------------------------------

module eri_rw_engine
  import eri_pkg::*;
  import eri_rw_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         start,
  input  logic [2:0]   roots,
  output logic         idle,

  input  logic         load_valid,
  input  logic [2:0]   load_kind,
  input  logic [1:0]   load_lane,
  input  logic [255:0] load_data,

  output logic         out_valid,
  output logic [31:0]  out_value,
  output logic         out_end,

  output logic         table_read,
  output logic [9:0]   table_row,
  input  logic [255:0] table_data
);

  localparam logic [2:0] LOAD_AB = 3'd0;
  localparam logic [2:0] LOAD_CD = 3'd1;

  // Stage k of the write pipeline is k + 1 cycles after issue. Stage 1 holds
  // the FMA operands, and the FMA result appears in stage LAST. Every result
  // passes stage LAST, so registers are written in program order.
  localparam int unsigned LAST = FMA_LATENCY + 1;

  // ===========================================================================
  // Fetch
  // ===========================================================================

  logic [10:0] pc;
  logic [10:0] entry;
  logic [27:0] rom_insn;
  logic        fetching;
  logic        id_valid;
  logic [27:0] id_insn;
  logic        issue;
  logic        fetch;

  eri_rw_rom u_rom (
    .pc   (pc),
    .insn (rom_insn)
  );

  always_comb begin
    case (roots)
      3'd1:    entry = 11'(RW_ENTRY_1);
      3'd2:    entry = 11'(RW_ENTRY_2);
      3'd3:    entry = 11'(RW_ENTRY_3);
      3'd4:    entry = 11'(RW_ENTRY_4);
      default: entry = 11'(RW_ENTRY_5);
    endcase
  end

  // instruction fields
  logic [3:0] id_op;
  logic [5:0] id_d;
  logic [5:0] id_a;
  logic [5:0] id_b;
  logic [5:0] id_c;

  assign id_op = id_insn[RW_OP_LSB +: 4];
  assign id_d = id_insn[RW_D_LSB +: 6];
  assign id_a = id_insn[RW_A_LSB +: 6];
  assign id_b = id_insn[RW_B_LSB +: 6];
  assign id_c = id_insn[RW_C_LSB +: 6];

  assign fetch = fetching && (!id_valid || issue) && !(issue && id_op == RW_OP_END);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetching <= 1'b0;
      id_valid <= 1'b0;
      pc <= '0;
    end else if (start) begin
      fetching <= 1'b1;
      id_valid <= 1'b0;
      pc <= entry;
    end else if (issue && id_op == RW_OP_END) begin
      fetching <= 1'b0;
      id_valid <= 1'b0;
    end else if (fetch) begin
      id_valid <= 1'b1;
      pc <= pc + 11'd1;
    end
  end

  // The ROM output is registered before decode, with its three register
  // sources also decoded one-hot for the decode-stage file read. Each port
  // selects only among the registers that the program reads on it, which
  // takes a third of the select terms out of the file's read path.
  localparam logic [2:0][63:0] PORT_READS = {RW_READS_C, RW_READS_B, RW_READS_A};

  logic [2:0][5:0]  rom_source;
  logic [2:0][63:0] id_select;

  assign rom_source = {rom_insn[RW_C_LSB +: 6], rom_insn[RW_B_LSB +: 6], rom_insn[RW_A_LSB +: 6]};

  always_ff @(posedge clk) begin
    if (fetch) begin
      id_insn <= rom_insn;
      for (int port = 0; port < 3; port++) begin
        id_select[port] <= (64'd1 << rom_source[port]) & PORT_READS[port];
      end
    end
  end

  // ===========================================================================
  // Decode and scoreboard
  // ===========================================================================

  logic id_reads_a;
  logic id_reads_b;
  logic id_reads_c;
  logic id_reads_row;
  logic id_late;

  always_comb begin
    id_reads_a = 1'b0;
    id_reads_b = 1'b0;
    id_reads_c = 1'b0;
    id_reads_row = 1'b0;
    id_late = 1'b0;
    case (id_op)
      RW_OP_FMA: begin
        id_reads_a = 1'b1;
        id_reads_b = 1'b1;
        id_reads_c = 1'b1;
        id_late = 1'b1;
      end
      RW_OP_FMAR: begin
        id_reads_a = 1'b1;
        id_reads_b = 1'b1;
        id_reads_row = 1'b1;
        id_late = 1'b1;
      end
      RW_OP_SELA: begin
        id_reads_a = 1'b1;
        id_reads_b = 1'b1;
      end
      RW_OP_OUT, RW_OP_RED, RW_OP_SCL: begin
        id_reads_a = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // register read stage
  logic        rr_valid;
  logic [27:0] rr_insn;
  logic [3:0]  rr_op;
  logic [5:0]  rr_d;
  logic [5:0]  rr_a;
  logic [5:0]  rr_b;
  logic [5:0]  rr_c;
  logic        rr_writes;
  logic        rr_side;

  assign rr_op = rr_insn[RW_OP_LSB +: 4];
  assign rr_d = rr_insn[RW_D_LSB +: 6];
  assign rr_a = rr_insn[RW_A_LSB +: 6];
  assign rr_b = rr_insn[RW_B_LSB +: 6];
  assign rr_c = rr_insn[RW_C_LSB +: 6];

  always_comb begin
    rr_writes = 1'b0;
    rr_side = 1'b0;
    case (rr_op)
      RW_OP_FMA, RW_OP_FMAR, RW_OP_RED: begin
        rr_writes = rr_d != 6'd0;
      end
      RW_OP_LDK, RW_OP_SCL, RW_OP_SELA: begin
        rr_writes = rr_d != 6'd0;
        rr_side = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // write pipeline, stages 1 .. LAST
  logic [LAST:1]       wr_valid;
  logic [LAST:1][5:0]  wr_dest;
  logic [LAST:1]       wr_side;
  logic [LAST:1][31:0] side_value;
  logic                x1_valid;
  logic                x1_trow;

  // Only the youngest writer of a source counts. A LDK, SCL or SELA result is
  // forwarded from stage 1 on. An FMA result is forwarded from stage LAST,
  // into register read or, for FMA operands, straight into the FMA input.
  logic [2:0][5:0] id_source;
  logic [2:0]      id_reads;
  logic [2:0]      port_found;
  logic [2:0]      port_hazard;
  logic            register_hazard;
  logic            row_hazard;

  assign id_source = {id_c, id_b, id_a};
  assign id_reads = {id_reads_c, id_reads_b, id_reads_a};

  always_comb begin
    port_found = '0;
    port_hazard = '0;
    for (int port = 0; port < 3; port++) begin
      if (rr_valid && rr_writes && rr_d == id_source[port]) begin
        port_found[port] = 1'b1;
        port_hazard[port] = !rr_side && !(id_late && LAST == 2);
      end
      for (int stage = 1; stage <= FMA_LATENCY; stage++) begin
        if (!port_found[port] && wr_valid[stage] && wr_dest[stage] == id_source[port]) begin
          port_found[port] = 1'b1;
          port_hazard[port] = !wr_side[stage] && stage < FMA_LATENCY && !(id_late && stage == FMA_LATENCY - 1);
        end
      end
    end
  end

  assign register_hazard = |(port_hazard & id_reads);

  // The row buffer is loaded three cycles after TROW leaves register read.
  assign row_hazard = id_reads_row && ((rr_valid && rr_op == RW_OP_TROW) || x1_trow);

  assign issue = id_valid && !register_hazard && !row_hazard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_valid <= 1'b0;
    end else begin
      rr_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rr_insn <= id_insn;
    end
  end

  // ===========================================================================
  // Register file
  // ===========================================================================

  wire  [63:0][31:0] registers;
  logic [31:0] fma_result;

  // preload of R1 .. R20
  logic [20:1]       load_write;
  logic [20:1][31:0] load_value;

  always_comb begin
    load_write = '0;
    load_value = '0;
    for (int index = 0; index < 6; index++) begin
      load_value[1 + index] = load_data[64 + 32 * index +: 32];
      load_value[7 + index] = load_data[32 * index +: 32];
      load_write[1 + index] = load_valid && load_kind == LOAD_AB;
      load_write[7 + index] = load_valid && load_kind == LOAD_CD;
    end
    for (int shell = 0; shell < 4; shell++) begin
      load_value[13 + shell] = load_data[64 * load_lane +: 32];
      load_value[17 + shell] = load_data[64 * load_lane + 32 +: 32];
      load_write[13 + shell] = load_valid && load_kind == 3'(2 + shell);
      load_write[17 + shell] = load_valid && load_kind == 3'(2 + shell);
    end
  end

  // Results reach the file one cycle after stage LAST through their own
  // register, which keeps the write fan-out of 63 registers off the FMA
  // output and its bypass.
  logic        wb_valid;
  logic [5:0]  wb_dest;
  logic [31:0] wb_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= wr_valid[LAST];
    end
  end

  always_ff @(posedge clk) begin
    wb_dest <= wr_dest[LAST];
    wb_value <= wr_side[LAST] ? side_value[LAST] : fma_result;
  end

  // R0 is a constant zero, which also keeps every read select at or above
  // bit 0.
  assign registers[0] = '0;

  // Each register is clocked only when written, which saves an enable
  // multiplexer on every bit. Preloads never meet a write back.
  for (genvar index = 1; index < 64; index++) begin : register
    logic        write_back;
    logic        register_clk;
    logic [31:0] value;

    assign registers[index] = value;

    assign write_back = wb_valid && wb_dest == 6'(index);

    if (index <= 20) begin : preloaded
      eri_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_back || load_write[index]),
        .test_enable (test_mode),
        .gated_clk   (register_clk)
      );

      always_ff @(posedge register_clk) begin
        value <= write_back ? wb_value : load_value[index];
      end
    end else begin : computed
      eri_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_back),
        .test_enable (test_mode),
        .gated_clk   (register_clk)
      );

      always_ff @(posedge register_clk) begin
        value <= wb_value;
      end
    end
  end

  // ===========================================================================
  // Register read with forwarding
  // ===========================================================================

  logic [LAST:1][31:0] stage_value;

  always_comb begin
    for (int stage = 1; stage <= LAST; stage++) begin
      stage_value[stage] = wr_side[stage] ? side_value[stage] : fma_result;
    end
  end

  logic [2:0][5:0]  rr_source;
  logic [2:0][31:0] read_value;
  logic [2:0]       late_found;
  logic [2:0]       late_source;
  logic [31:0]      read_a;
  logic [31:0]      read_b;
  logic [31:0]      read_c;

  assign rr_source = {rr_c, rr_b, rr_a};

  // The file is read in decode, ahead of issue, with that cycle's write back
  // applied. Register read then only forwards from the pipeline, which keeps
  // the 64-way select off the range reduction path. Preloads come only while
  // the engine is idle, before its first fetch, so decode never meets one.
  logic [2:0][31:0] file_value;
  logic [2:0][31:0] early_value;

  always_comb begin
    for (int port = 0; port < 3; port++) begin
      early_value[port] = '0;
      for (int index = 1; index < 64; index++) begin
        if (PORT_READS[port][index]) begin
          early_value[port] = early_value[port] | (registers[index] & {32{id_select[port][index]}});
        end
      end
      if (wb_valid && wb_dest == id_source[port]) begin
        early_value[port] = wb_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    file_value <= early_value;
  end

  always_comb begin
    for (int port = 0; port < 3; port++) begin
      read_value[port] = file_value[port];
      if (wb_valid && wb_dest == rr_source[port]) begin
        read_value[port] = wb_value;
      end
      for (int stage = LAST; stage >= 1; stage--) begin
        if (wr_valid[stage] && wr_dest[stage] == rr_source[port]) begin
          read_value[port] = stage_value[stage];
        end
      end
    end
  end

  // An FMA operand whose youngest writer is an FMA one stage short of LAST
  // is taken from the FMA output in the next cycle. This bypass keeps
  // dependent FMAs four cycles apart. Without it the five-root program takes
  // about 600 cycles instead of 510.
  always_comb begin
    late_found = '0;
    late_source = '0;
    for (int port = 0; port < 3; port++) begin
      for (int stage = 1; stage < LAST; stage++) begin
        if (!late_found[port] && wr_valid[stage] && wr_dest[stage] == rr_source[port]) begin
          late_found[port] = 1'b1;
          late_source[port] = !wr_side[stage] && stage == LAST - 1;
        end
      end
    end
  end

  assign read_a = read_value[0];
  assign read_b = read_value[1];
  assign read_c = read_value[2];

  // ===========================================================================
  // Side operations
  // ===========================================================================

  logic        [31:0] reduce_a;
  logic        [31:0] reduce_b;
  logic        [31:0] reduce_c;
  logic        [9:0]  reduce_row;
  logic signed [9:0]  reduce_exponent;
  logic               reduce_asymptotic;

  eri_rw_reduce u_reduce (
    .value          (read_a),
    .mode           (rr_c[1:0]),
    .operand_a      (reduce_a),
    .operand_b      (reduce_b),
    .operand_c      (reduce_c),
    .row_base       (reduce_row),
    .scale_exponent (reduce_exponent),
    .asymptotic     (reduce_asymptotic)
  );

  // RED state, used by TROW, SCL and SELA in this same stage
  logic        [9:0] row_base;
  logic signed [9:0] scale_exponent;
  logic              asymptotic;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_base <= '0;
      scale_exponent <= '0;
      asymptotic <= 1'b0;
    end else if (rr_valid && rr_op == RW_OP_RED) begin
      row_base <= reduce_row;
      scale_exponent <= reduce_exponent;
      asymptotic <= reduce_asymptotic;
    end
  end

  // SCL: exponent add, flushing to zero and saturating to infinity
  logic signed [10:0] scaled_exponent;
  logic        [31:0] scaled;

  assign scaled_exponent = $signed({3'b000, read_a[30:23]}) + 11'(scale_exponent);

  always_comb begin
    if (read_a[30:23] == 8'hff) begin
      scaled = read_a;
    end else if (read_a[30:23] == 8'h00 || scaled_exponent <= 11'sd0) begin
      scaled = {read_a[31], 31'd0};
    end else if (scaled_exponent >= 11'sd255) begin
      scaled = {read_a[31], 8'hff, 23'd0};
    end else begin
      scaled = {read_a[31], scaled_exponent[7:0], read_a[22:0]};
    end
  end

  // constants
  logic [31:0] constant;

  eri_rw_const u_const (
    .index (rr_a),
    .value (constant)
  );

  // ===========================================================================
  // FMA operands and write pipeline
  // ===========================================================================

  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic [2:0]  late;
  logic [31:0] row_word;

  assign row_word = table_data[32 * rr_c[2:0] +: 32];

  always_ff @(posedge clk) begin
    if (rr_op == RW_OP_RED) begin
      operand_a <= reduce_a;
      operand_b <= reduce_b;
      operand_c <= reduce_c;
    end else begin
      operand_a <= read_a;
      operand_b <= read_b;
      operand_c <= rr_op == RW_OP_FMAR ? row_word : read_c;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late <= '0;
    end else begin
      late[0] <= rr_valid && (rr_op == RW_OP_FMA || rr_op == RW_OP_FMAR) && late_source[0];
      late[1] <= rr_valid && (rr_op == RW_OP_FMA || rr_op == RW_OP_FMAR) && late_source[1];
      late[2] <= rr_valid && rr_op == RW_OP_FMA && late_source[2];
    end
  end

  always_ff @(posedge clk) begin
    case (rr_op)
      RW_OP_LDK: side_value[1] <= constant;
      RW_OP_SCL: side_value[1] <= scaled;
      default:   side_value[1] <= asymptotic ? read_b : read_a;
    endcase
    for (int stage = 2; stage <= LAST; stage++) begin
      side_value[stage] <= side_value[stage - 1];
    end
  end

  eri_fma u_fma (
    .clk    (clk),
    .enable (1'b1),
    .a      (late[0] ? fma_result : operand_a),
    .b      (late[1] ? fma_result : operand_b),
    .c      (late[2] ? fma_result : operand_c),
    .y      (fma_result)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= '0;
      x1_valid <= 1'b0;
    end else begin
      wr_valid <= {wr_valid[LAST - 1:1], rr_valid && rr_writes};
      x1_valid <= rr_valid;
    end
  end

  // rr_valid is low during reset, so this flop needs no reset of its own.
  always_ff @(posedge clk) begin
    x1_trow <= rr_valid && rr_op == RW_OP_TROW;
  end

  always_ff @(posedge clk) begin
    wr_dest <= {wr_dest[LAST - 1:1], rr_d};
    wr_side <= {wr_side[LAST - 1:1], rr_side};
  end

  // ===========================================================================
  // Record values and table reads
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_end <= 1'b0;
      table_read <= 1'b0;
    end else begin
      out_valid <= rr_valid && rr_op == RW_OP_OUT;
      out_end <= rr_valid && rr_op == RW_OP_END;
      table_read <= rr_valid && rr_op == RW_OP_TROW;
    end
  end

  always_ff @(posedge clk) begin
    out_value <= read_a;
    table_row <= row_base + {4'd0, rr_a};
  end

  assign idle = !fetching && !id_valid && !rr_valid && !x1_valid && wr_valid == '0 && !wb_valid;

endmodule
