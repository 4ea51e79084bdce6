// -----------------------------------------------------------------------------
// eri_dispatch.sv
// Job dispatcher, root-weight engine and table SRAMs
// -----------------------------------------------------------------------------

module eri_dispatch
  import eri_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              table_clk,
  input  logic              test_mode,
  input  logic              scan_en,

  input  logic              pub_valid,
  input  logic [2:0]        pub_slot,
  input  logic [3:0]        pub_beats,
  input  logic              pub_overflow,
  output logic              pub_take,
  output logic              slot_rd_en,
  output logic [5:0]        slot_rd_addr,
  input  logic [255:0]      slot_rd_data,
  output logic              slot_free_valid,
  output logic [2:0]        slot_free,

  output logic [6:0]        scale_class,
  input  logic [7:0]        scale_value,

  output logic              job_valid,
  output logic [1:0]        job_slice,
  output logic [11:0]       job_tag,
  output logic [10:0]       job_first,
  output logic [9:0]        job_count_m1,
  output logic [7:0]        job_scale,
  output logic [31:0]       job_roots,
  input  logic [3:0]        slice_job_done,
  output logic              job_error,

  output logic [3:0]        qin_valid,
  output logic [3:0][127:0] qin_data,
  input  logic [3:0]        qin_busy
);

  // Read tags. Kinds 0 .. 5 are also the engine's load kinds.
  localparam logic [2:0] READ_AB   = 3'd0;
  localparam logic [2:0] READ_CD   = 3'd1;
  localparam logic [2:0] READ_PRIM = 3'd2;
  localparam logic [2:0] READ_HEAD = 3'd6;
  localparam logic [2:0] READ_ROW  = 3'd7;

  localparam logic [1:0] HEAD_EMPTY   = 2'd0;
  localparam logic [1:0] HEAD_DECODE  = 2'd1;
  localparam logic [1:0] HEAD_READY   = 2'd2;
  localparam logic [1:0] HEAD_LOADING = 2'd3;

  localparam logic [1:0] SEQ_IDLE    = 2'd0;
  localparam logic [1:0] SEQ_PRELOAD = 2'd1;
  localparam logic [1:0] SEQ_TABLE   = 2'd2;

  // ===========================================================================
  // Declarations shared by the sections below
  // ===========================================================================

  logic              engine_idle;
  logic              engine_start;
  logic              out_valid;
  logic [31:0]       out_value;
  logic              out_end;
  logic [3:0]        record_empty;

  logic [1:0]        head_state;
  logic [2:0]        head_slot;
  logic [3:0]        head_beats;
  logic              head_overflow;
  logic [1:0]        pub_wait;

  logic              decode_done;
  logic              head_job;
  logic              head_table;
  logic              head_error;
  logic [11:0]       head_tag;
  logic [7:0]        head_shells;
  logic [11:0]       head_primitives_m1;
  logic [10:0]       head_first;
  logic [9:0]        head_count_m1;
  logic [2:0]        head_roots;
  logic [31:0]       head_integral_roots;
  logic [9:0]        head_first_row;
  logic [2:0]        head_rows_m1;

  logic [3:0][1:0]   outstanding;
  logic [3:0][1:0]   feed_count;
  logic [3:0][1:0][2:0]  queue_slot;
  logic [3:0][1:0][7:0]  queue_scale;
  logic [3:0][1:0][2:0]  queue_roots;
  logic [3:0][1:0][11:0] queue_primitives_m1;
  logic [3:0][11:0]  quartet;

  // ===========================================================================
  // Slot read port and returning data
  // ===========================================================================

  logic [1:0]        seq_state;
  logic [2:0]        seq_count;

  logic              read_request;
  logic [5:0]        read_address;
  logic [2:0]        read_kind;
  logic [1:0]        read_lane;
  logic [9:0]        read_row;
  logic              read_last;

  logic [2:1]        pipe_valid;
  logic [2:1][2:0]   pipe_kind;
  logic [2:1][1:0]   pipe_lane;
  logic [2:1][9:0]   pipe_row;
  logic [2:1]        pipe_last;
  logic [2:0]        issue_kind;
  logic [1:0]        issue_lane;
  logic [9:0]        issue_row;
  logic              issue_last;

  logic              return_valid;
  logic [2:0]        return_kind;
  logic [1:0]        return_lane;
  logic [9:0]        return_row;
  logic              return_last;
  logic [255:0]      return_data;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_rd_en <= 1'b0;
      pipe_valid <= '0;
      return_valid <= 1'b0;
    end else begin
      slot_rd_en <= read_request;
      pipe_valid <= {pipe_valid[1], slot_rd_en};
      return_valid <= pipe_valid[2];
    end
  end

  always_ff @(posedge core_clk) begin
    slot_rd_addr <= read_address;
    issue_kind <= read_kind;
    issue_lane <= read_lane;
    issue_row <= read_row;
    issue_last <= read_last;
    pipe_kind <= {pipe_kind[1], issue_kind};
    pipe_lane <= {pipe_lane[1], issue_lane};
    pipe_row <= {pipe_row[1], issue_row};
    pipe_last <= {pipe_last[1], issue_last};
    return_kind <= pipe_kind[2];
    return_lane <= pipe_lane[2];
    return_row <= pipe_row[2];
    return_last <= pipe_last[2];
  end

  // Slot data arrive from the crossing at the far end of the spine, so they
  // are registered once before any use.
  always_ff @(posedge core_clk) begin
    return_data <= slot_rd_data;
  end

  // ===========================================================================
  // Preload choice: round robin over slices with an empty record buffer
  // ===========================================================================

  logic [3:0] eligible;
  logic [1:0] last_served;
  logic       pick_valid;
  logic [1:0] pick;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      eligible[slice] = record_empty[slice] && feed_count[slice] != 2'd0;
    end
  end

  always_comb begin
    pick_valid = 1'b0;
    pick = '0;
    for (int step = 4; step >= 1; step--) begin
      if (eligible[2'(last_served + 2'(step))]) begin
        pick_valid = 1'b1;
        pick = 2'(last_served + 2'(step));
      end
    end
  end

  // next quartet of the picked slice, a outer and d innermost
  logic [11:0] pick_primitives_m1;
  logic [11:0] pick_quartet;
  logic [3:0]  pick_at_end;
  logic        pick_first;
  logic        pick_last;
  logic [11:0] next_quartet;
  logic [4:0]  offset_b;
  logic [4:0]  offset_c;
  logic [4:0]  offset_d;
  logic [3:0][4:0] primitive_index;

  assign pick_primitives_m1 = queue_primitives_m1[pick][0];
  assign pick_quartet = quartet[pick];

  always_comb begin
    for (int shell = 0; shell < 4; shell++) begin
      pick_at_end[shell] = pick_quartet[3 * shell +: 3] == pick_primitives_m1[3 * shell +: 3];
    end
  end

  assign pick_first = pick_quartet == 12'd0;
  assign pick_last = &pick_at_end;

  always_comb begin
    next_quartet = pick_quartet;
    if (pick_at_end[3]) begin
      next_quartet[11:9] = 3'd0;
      if (pick_at_end[2]) begin
        next_quartet[8:6] = 3'd0;
        if (pick_at_end[1]) begin
          next_quartet[5:3] = 3'd0;
          next_quartet[2:0] = pick_at_end[0] ? 3'd0 : pick_quartet[2:0] + 3'd1;
        end else begin
          next_quartet[5:3] = pick_quartet[5:3] + 3'd1;
        end
      end else begin
        next_quartet[8:6] = pick_quartet[8:6] + 3'd1;
      end
    end else begin
      next_quartet[11:9] = pick_quartet[11:9] + 3'd1;
    end
  end

  assign offset_b = {2'd0, pick_primitives_m1[2:0]} + 5'd1;
  assign offset_c = offset_b + {2'd0, pick_primitives_m1[5:3]} + 5'd1;
  assign offset_d = offset_c + {2'd0, pick_primitives_m1[8:6]} + 5'd1;
  assign primitive_index[0] = {2'd0, pick_quartet[2:0]};
  assign primitive_index[1] = offset_b + {2'd0, pick_quartet[5:3]};
  assign primitive_index[2] = offset_c + {2'd0, pick_quartet[8:6]};
  assign primitive_index[3] = offset_d + {2'd0, pick_quartet[11:9]};

  // ===========================================================================
  // Sequencer of the slot read port
  // ===========================================================================

  logic       preload_active;
  logic       start_preload;
  logic       start_table;
  logic       start_head;
  logic       feeding;

  logic [1:0] record_slice;
  logic [2:0] preload_slot;
  logic       preload_first;
  logic       preload_last;
  logic [2:0] preload_roots;
  logic [7:0] preload_scale;
  logic [3:0][2:0] preload_beat;
  logic [3:0][1:0] preload_lane;

  assign feeding = feed_count != '0;
  assign start_preload = seq_state == SEQ_IDLE && engine_idle && !preload_active && pick_valid;
  assign start_table = seq_state == SEQ_IDLE && !start_preload && head_state == HEAD_READY && head_table && !head_error && !feeding && engine_idle && !preload_active;
  assign start_head = seq_state == SEQ_IDLE && !start_preload && !start_table && head_state == HEAD_EMPTY && pub_valid && pub_wait == 2'd0;

  always_comb begin
    read_request = 1'b0;
    read_address = '0;
    read_kind = READ_HEAD;
    read_lane = '0;
    read_row = '0;
    read_last = 1'b0;
    if (start_preload) begin
      read_request = 1'b1;
      read_address = {queue_slot[pick][0], 3'd0};
      read_kind = READ_AB;
    end else if (start_table) begin
      read_request = 1'b1;
      read_address = {head_slot, 3'd1};
      read_kind = READ_ROW;
      read_row = head_first_row;
      read_last = head_rows_m1 == 3'd0;
    end else if (start_head) begin
      read_request = 1'b1;
      read_address = {pub_slot, 3'd0};
      read_kind = READ_HEAD;
    end else if (seq_state == SEQ_PRELOAD) begin
      read_request = 1'b1;
      if (seq_count == 3'd1) begin
        read_address = {preload_slot, 3'd1};
        read_kind = READ_CD;
      end else begin
        read_address = {preload_slot, preload_beat[seq_count - 3'd2]};
        read_kind = READ_PRIM + (seq_count - 3'd2);
        read_lane = preload_lane[seq_count - 3'd2];
        read_last = seq_count == 3'd5;
      end
    end else if (seq_state == SEQ_TABLE) begin
      read_request = 1'b1;
      read_address = {head_slot, seq_count + 3'd1};
      read_kind = READ_ROW;
      read_row = head_first_row + {7'd0, seq_count};
      read_last = seq_count == head_rows_m1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seq_state <= SEQ_IDLE;
      seq_count <= '0;
      last_served <= 2'd3;
    end else if (start_preload) begin
      seq_state <= SEQ_PRELOAD;
      seq_count <= 3'd1;
      last_served <= pick;
    end else if (start_table) begin
      seq_state <= head_rows_m1 == 3'd0 ? SEQ_IDLE : SEQ_TABLE;
      seq_count <= 3'd1;
    end else if (seq_state == SEQ_PRELOAD) begin
      seq_count <= seq_count + 3'd1;
      if (seq_count == 3'd5) begin
        seq_state <= SEQ_IDLE;
      end
    end else if (seq_state == SEQ_TABLE) begin
      seq_count <= seq_count + 3'd1;
      if (seq_count == head_rows_m1) begin
        seq_state <= SEQ_IDLE;
      end
    end
  end

  // quartet in preload
  always_ff @(posedge core_clk) begin
    if (start_preload) begin
      record_slice <= pick;
      preload_slot <= queue_slot[pick][0];
      preload_first <= pick_first;
      preload_last <= pick_last;
      preload_roots <= queue_roots[pick][0];
      preload_scale <= queue_scale[pick][0];
      for (int shell = 0; shell < 4; shell++) begin
        preload_beat[shell] <= 3'd2 + 3'(primitive_index[shell] >> 2);
        preload_lane[shell] <= primitive_index[shell][1:0];
      end
    end
  end

  // The engine starts with the last preload write; the slot of a job is
  // released once its last quartet has been read.
  logic preload_done;

  assign preload_done = return_valid && return_kind == READ_PRIM + 3'd3;
  assign engine_start = preload_done;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      preload_active <= 1'b0;
    end else if (start_preload) begin
      preload_active <= 1'b1;
    end else if (preload_done) begin
      preload_active <= 1'b0;
    end
  end

  // ===========================================================================
  // Head of the published slots
  // ===========================================================================

  eri_dispatch_header u_header (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .start          (return_valid && return_kind == READ_HEAD),
    .beat           (return_data[63:0]),
    .beats          (head_beats),
    .overflow       (head_overflow),
    .done           (decode_done),
    .job            (head_job),
    .table_load     (head_table),
    .error          (head_error),
    .tag            (head_tag),
    .shells         (head_shells),
    .primitives_m1  (head_primitives_m1),
    .first          (head_first),
    .count_m1       (head_count_m1),
    .class_index    (scale_class),
    .roots          (head_roots),
    .integral_roots (head_integral_roots),
    .first_row      (head_first_row),
    .rows_m1        (head_rows_m1)
  );

  // slice with the fewest outstanding jobs, lowest index on a tie
  logic [1:0] target;
  logic [1:0] target_count;

  always_comb begin
    target = 2'd0;
    target_count = outstanding[0];
    for (int slice = 1; slice < 4; slice++) begin
      if (outstanding[slice] < target_count) begin
        target = 2'(slice);
        target_count = outstanding[slice];
      end
    end
  end

  logic table_done;
  logic free_for_preload;
  logic discard;
  logic assign_job;

  assign table_done = return_valid && return_kind == READ_ROW && return_last;
  assign free_for_preload = preload_done && preload_last;
  assign discard = head_state == HEAD_READY && head_error && !free_for_preload;
  assign assign_job = head_state == HEAD_READY && head_job && !head_error && target_count < 2'd2;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_state <= HEAD_EMPTY;
      pub_wait <= '0;
      pub_take <= 1'b0;
      job_error <= 1'b0;
      slot_free_valid <= 1'b0;
    end else begin
      pub_take <= discard || assign_job || table_done;
      job_error <= discard;
      slot_free_valid <= discard || free_for_preload || table_done;
      if (pub_wait != 2'd0) begin
        pub_wait <= pub_wait - 2'd1;
      end
      if (start_head) begin
        head_state <= HEAD_DECODE;
      end else if (decode_done) begin
        head_state <= HEAD_READY;
      end else if (start_table) begin
        head_state <= HEAD_LOADING;
      end else if (discard || assign_job || table_done) begin
        head_state <= HEAD_EMPTY;
        pub_wait <= 2'd2;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start_head) begin
      head_slot <= pub_slot;
      head_beats <= pub_beats;
      head_overflow <= pub_overflow;
    end
    if (free_for_preload) begin
      slot_free <= preload_slot;
    end else begin
      slot_free <= head_slot;
    end
  end

  // ===========================================================================
  // Slice bookkeeping
  // ===========================================================================

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= assign_job;
    end
  end

  always_ff @(posedge core_clk) begin
    if (assign_job) begin
      job_slice <= target;
      job_tag <= head_tag;
      job_first <= head_first;
      job_count_m1 <= head_count_m1;
      job_scale <= scale_value;
      job_roots <= head_integral_roots;
    end
  end

  logic [3:0] push;
  logic [3:0] pop;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      push[slice] = assign_job && target == 2'(slice);
      pop[slice] = start_preload && pick == 2'(slice) && pick_last;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      outstanding <= '0;
      feed_count <= '0;
      quartet <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        outstanding[slice] <= outstanding[slice] + {1'b0, push[slice]} - {1'b0, slice_job_done[slice]};
        feed_count[slice] <= feed_count[slice] + {1'b0, push[slice]} - {1'b0, pop[slice]};
        if (start_preload && pick == 2'(slice)) begin
          quartet[slice] <= next_quartet;
        end
      end
    end
  end

  logic [3:0][1:0] remaining;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      remaining[slice] = feed_count[slice] - {1'b0, pop[slice]};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (pop[slice]) begin
        queue_slot[slice][0] <= queue_slot[slice][1];
        queue_scale[slice][0] <= queue_scale[slice][1];
        queue_roots[slice][0] <= queue_roots[slice][1];
        queue_primitives_m1[slice][0] <= queue_primitives_m1[slice][1];
      end
      if (push[slice]) begin
        queue_slot[slice][remaining[slice][0]] <= head_slot;
        queue_scale[slice][remaining[slice][0]] <= scale_value;
        queue_roots[slice][remaining[slice][0]] <= head_roots;
        queue_primitives_m1[slice][remaining[slice][0]] <= head_primitives_m1;
      end
    end
  end

  // ===========================================================================
  // Root-weight engine and tables
  // ===========================================================================

  logic         table_read;
  logic [9:0]   table_row;
  logic [255:0] table_data;

  eri_rw_engine u_engine (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .start      (engine_start),
    .roots      (preload_roots),
    .idle       (engine_idle),
    .load_valid (return_valid && return_kind < READ_HEAD),
    .load_kind  (return_kind),
    .load_lane  (return_lane),
    .load_data  (return_data),
    .out_valid  (out_valid),
    .out_value  (out_value),
    .out_end    (out_end),
    .table_read (table_read),
    .table_row  (table_row),
    .table_data (table_data)
  );

  eri_rw_tables u_tables (
    .clk        (core_clk),
    .table_clk  (table_clk),
    .read       (table_read),
    .read_row   (table_row),
    .write      (return_valid && return_kind == READ_ROW),
    .write_row  (return_row),
    .write_data (return_data),
    .row_data   (table_data)
  );

  // ===========================================================================
  // Record staging and quartet links
  // ===========================================================================

  logic [57:0] header;
  logic        header_valid;

  assign header = {preload_scale, return_data[56:47], return_data[46:36], return_data[15:4], preload_roots, return_data[23:16], preload_last, preload_first, 4'd1};
  assign header_valid = return_valid && return_kind == READ_AB;

  // Values gather lane by lane in two staging words used in turn, and a
  // full word is shifted into the record buffer one cycle later. The word
  // being shifted in is then never the one written on that edge.
  logic [1:0]        value_lane;
  logic [1:0]        value_phase;
  logic              staging_half;
  logic [1:0][127:0] staging;
  logic              commit;
  logic              commit_half;
  logic              commit_four;
  logic [127:0]      commit_word;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      value_lane <= '0;
      value_phase <= '0;
      staging_half <= 1'b0;
      commit <= 1'b0;
      commit_half <= 1'b0;
      commit_four <= 1'b0;
    end else begin
      commit <= out_valid && value_lane == 2'd3;
      if (header_valid) begin
        value_lane <= '0;
        value_phase <= 2'd1;
        staging_half <= 1'b0;
      end else if (out_valid) begin
        value_lane <= value_lane + 2'd1;
        if (value_lane == 2'd3) begin
          value_phase <= value_phase == 2'd2 ? 2'd0 : value_phase + 2'd1;
          staging_half <= !staging_half;
          commit_half <= staging_half;
          commit_four <= value_phase == 2'd0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int half = 0; half < 2; half++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (out_valid && staging_half == 1'(half) && value_lane == 2'(lane)) begin
          staging[half][32 * lane +: 32] <= out_value;
        end
      end
    end
  end

  assign commit_word = staging[commit_half];

  for (genvar slice = 0; slice < 4; slice++) begin : record
    eri_dispatch_record u_record (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .test_mode    (test_mode),
      .header_valid (header_valid && record_slice == 2'(slice)),
      .header       (header),
      .commit       (commit && record_slice == 2'(slice)),
      .commit_four  (commit_four),
      .commit_word  (commit_word),
      .record_end   (out_end && record_slice == 2'(slice)),
      .empty        (record_empty[slice]),
      .qin_valid    (qin_valid[slice]),
      .qin_data     (qin_data[slice]),
      .qin_busy     (qin_busy[slice])
    );
  end

endmodule
