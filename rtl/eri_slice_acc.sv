// -----------------------------------------------------------------------------
// eri_slice_acc.sv
// Primitive accumulation, drain queue and result link
// -----------------------------------------------------------------------------

module eri_slice_acc (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  input  logic            sum_valid,
  input  logic [8:0]      sum_entry,
  input  logic [63:0]     sum_value,
  input  logic            sum_flag,
  input  logic            sum_write_only,
  input  logic            sum_last_quartet,

  input  logic            queue_push,
  input  logic [8:0]      queue_push_count_m1,
  input  logic [1:0]      queue_push_job,
  output logic [1:0]      queue_valid,
  output logic [1:0][8:0] queue_count_m1,
  output logic [1:0][1:0] queue_job,
  output logic            queue_head,
  output logic [8:0]      drain_pointer,

  output logic            res_valid,
  output logic [63:0]     res_data,
  output logic            res_flag,
  output logic            res_last,
  input  logic            res_busy
);

  // ===========================================================================
  // Read-modify-write pipeline
  // ===========================================================================

  // Stage 0 reads the macro, stage 2 picks the old value, stage 3 adds and
  // stage 4 writes. Sums of the same entry still in stages 3 to 6 are
  // forwarded, so one entry can take a new sum every cycle.
  logic [6:0]       stage_valid;
  logic [6:0][8:0]  stage_entry;
  logic [3:0][63:0] stage_value;
  logic [3:0]       stage_flag;
  logic [2:0]       stage_write_only;
  logic [4:0]       stage_last_quartet;
  logic [6:4][63:0] stage_sum;
  logic [6:4]       stage_sum_flag;

  logic [3:0][63:0] ram_rdata;
  logic [3:0]       ram_re;
  logic [3:0][6:0]  ram_raddress;
  logic [511:0]     flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:0], sum_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_entry <= {stage_entry[5:0], sum_entry};
    stage_value <= {stage_value[2:0], sum_value};
    stage_flag <= {stage_flag[2:0], sum_flag};
    stage_write_only <= {stage_write_only[1:0], sum_write_only};
    stage_last_quartet <= {stage_last_quartet[3:0], sum_last_quartet};
  end

  // old value
  logic        previous_match;
  logic [63:0] old_value;
  logic        old_flag;
  logic        use_previous;
  logic [63:0] held_value;
  logic        held_flag;

  assign previous_match = stage_valid[3] && stage_entry[3] == stage_entry[2];

  always_comb begin
    old_value = ram_rdata[stage_entry[2][1:0]];
    old_flag = flags[stage_entry[2]];
    if (stage_valid[6] && stage_entry[6] == stage_entry[2]) begin
      old_value = stage_sum[6];
      old_flag = stage_sum_flag[6];
    end
    if (stage_valid[5] && stage_entry[5] == stage_entry[2]) begin
      old_value = stage_sum[5];
      old_flag = stage_sum_flag[5];
    end
    if (stage_valid[4] && stage_entry[4] == stage_entry[2]) begin
      old_value = stage_sum[4];
      old_flag = stage_sum_flag[4];
    end
    if (stage_write_only[2]) begin
      old_value = '0;
      old_flag = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    held_value <= old_value;
    held_flag <= old_flag;
    use_previous <= previous_match && !stage_write_only[2];
  end

  // add
  logic [63:0] addend;
  logic        addend_flag;
  logic [63:0] total;
  logic        overflow;

  assign addend = use_previous ? stage_sum[4] : held_value;
  assign addend_flag = use_previous ? stage_sum_flag[4] : held_flag;
  assign total = addend + stage_value[3];
  assign overflow = addend[63] == stage_value[3][63] && total[63] != addend[63];

  always_ff @(posedge clk) begin
    stage_sum[4] <= overflow ? {addend[63], {63{!addend[63]}}} : total;
    stage_sum_flag[4] <= addend_flag || stage_flag[3] || overflow;
    stage_sum[6:5] <= stage_sum[5:4];
    stage_sum_flag[6:5] <= stage_sum_flag[5:4];
  end

  // write
  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      flags[stage_entry[4]] <= stage_sum_flag[4];
    end
  end

  // ===========================================================================
  // Drain queue
  // ===========================================================================

  // Slots hold the jobs whose last quartet has started, oldest at the head.
  // Sums of a last quartet are written in entry order and are final, so the
  // drain follows the written count instead of waiting for the quartet's end.
  // The next job is then assigned as the products end, early enough for its
  // record to arrive before the recurrence has to start.
  logic [1:0][9:0]  queue_written;
  logic             push_slot;
  logic             write_slot;
  logic             drain_issue;
  logic             drain_last;
  logic             drain_conflict;
  logic [2:0]       credit_used;

  assign push_slot = queue_valid[queue_head] ? !queue_head : queue_head;
  assign write_slot = (queue_valid[queue_head] && queue_written[queue_head] <= 10'(queue_count_m1[queue_head]))
                      ? queue_head : !queue_head;
  assign drain_last = drain_pointer == queue_count_m1[queue_head];
  assign drain_conflict = stage_valid[0] && !stage_write_only[0] && stage_entry[0][1:0] == drain_pointer[1:0];
  assign drain_issue = queue_valid[queue_head] && 10'(drain_pointer) < queue_written[queue_head]
                       && !drain_conflict && credit_used < 3'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_written <= '0;
      queue_head <= 1'b0;
      drain_pointer <= '0;
    end else begin
      if (stage_valid[4] && stage_last_quartet[4]) begin
        queue_written[write_slot] <= queue_written[write_slot] + 10'd1;
      end
      if (drain_issue) begin
        drain_pointer <= drain_last ? 9'd0 : drain_pointer + 9'd1;
        if (drain_last) begin
          queue_valid[queue_head] <= 1'b0;
          queue_head <= !queue_head;
        end
      end
      if (queue_push) begin
        queue_valid[push_slot] <= 1'b1;
        queue_written[push_slot] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_count_m1[push_slot] <= queue_push_count_m1;
      queue_job[push_slot] <= queue_push_job;
    end
  end

  // ===========================================================================
  // Macros
  // ===========================================================================

  for (genvar bank = 0; bank < 4; bank++) begin : g_ram
    assign ram_re[bank] = (stage_valid[0] && !stage_write_only[0] && stage_entry[0][1:0] == 2'(bank))
                          || (drain_issue && drain_pointer[1:0] == 2'(bank));
    assign ram_raddress[bank] = (stage_valid[0] && !stage_write_only[0] && stage_entry[0][1:0] == 2'(bank))
                                ? stage_entry[0][8:2] : drain_pointer[8:2];

    eri_acc_ram u_ram (
      .clk      (clk),
      .we       (stage_valid[4] && stage_entry[4][1:0] == 2'(bank)),
      .waddress (stage_entry[4][8:2]),
      .wdata    (stage_sum[4]),
      .re       (ram_re[bank]),
      .raddress (ram_raddress[bank]),
      .rdata    (ram_rdata[bank])
    );
  end

  // ===========================================================================
  // Drain and result link
  // ===========================================================================

  logic [2:1]      drain_valid;
  logic [2:1]      drain_flag;
  logic [2:1]      drain_end;
  logic [2:1][1:0] drain_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= '0;
    end else begin
      drain_valid <= {drain_valid[1], drain_issue};
    end
  end

  always_ff @(posedge clk) begin
    drain_flag <= {drain_flag[1], flags[drain_pointer]};
    drain_end <= {drain_end[1], drain_last};
    drain_bank <= {drain_bank[1], drain_pointer[1:0]};
  end

  // four-entry output queue, with reads in flight counted against it
  logic [3:0][65:0] fifo;
  logic [1:0]       fifo_write;
  logic [1:0]       fifo_read;
  logic [2:0]       fifo_count;
  logic             fifo_push;
  logic             fifo_pop;

  assign fifo_push = drain_valid[2];
  assign fifo_pop = fifo_count != 3'd0 && !res_busy;
  assign credit_used = fifo_count + 3'(drain_valid[1]) + 3'(drain_valid[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      res_valid <= 1'b0;
    end else begin
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
      if (fifo_push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      res_valid <= fifo_pop;
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_fifo
    logic entry_clk;

    eri_clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_push && fifo_write == 2'(entry)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    logic [65:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= {drain_end[2], drain_flag[2], ram_rdata[drain_bank[2]]};
    end

    assign fifo[entry] = stored;
  end

  logic result_clk;

  eri_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (fifo_pop),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    {res_last, res_flag, res_data} <= fifo[fifo_read];
  end

endmodule
