// -----------------------------------------------------------------------------
// eri_collector.sv
// Result packets from the four slices
// -----------------------------------------------------------------------------

module eri_collector (
  input  logic             core_clk,
  input  logic             core_rst_n,

  // job descriptors from the dispatcher
  input  logic             job_valid,
  input  logic [1:0]       job_slice,
  input  logic [11:0]      job_tag,
  input  logic [10:0]      job_first,
  input  logic [9:0]       job_count_m1,
  input  logic [7:0]       job_scale,
  input  logic [31:0]      job_roots,
  output logic [3:0]       slice_job_done,

  // result links
  input  logic [3:0]       res_valid,
  input  logic [3:0][63:0] res_data,
  input  logic [3:0]       res_flag,
  input  logic [3:0]       res_last,
  output logic [3:0]       res_busy,

  // outbound crossing
  input  logic             out_up,
  input  logic [6:0]       out_write_pointer,
  input  logic [6:0]       out_read_pointer,
  output logic [1:0]       write_valid,
  output logic [1:0][5:0]  write_address,
  output logic [1:0][63:0] write_data,
  output logic             publish_valid,
  output logic [3:0]       publish_beats,

  // events for the registers
  output logic             job_done,
  output logic [31:0]      job_done_roots,
  output logic             saturation
);

  // Each slice fills its own packet region of the outbound FIFO, reserved
  // when its first value arrives, so the four slices' packets are built in
  // parallel. Regions are published in the order they were reserved, each
  // once its header, written last, is in place.

  localparam int unsigned SLICES = 4;
  localparam int unsigned DEPTH = 64;
  localparam int unsigned LARGEST_PACKET = 9;

  // descriptors, two per slice
  logic [11:0] queue_tag [SLICES][2];
  logic [10:0] queue_first [SLICES][2];
  logic [9:0]  queue_count_m1 [SLICES][2];
  logic [7:0]  queue_scale [SLICES][2];
  logic [31:0] queue_roots [SLICES][2];
  logic        queue_head [SLICES];
  logic        queue_tail [SLICES];
  logic [1:0]  queue_count [SLICES];
  logic [3:0]  push;
  logic [3:0]  retire;

  // link receivers
  logic [63:0] value_data [SLICES][3];
  logic        value_flag [SLICES][3];
  logic [1:0]  value_head [SLICES];
  logic [1:0]  value_tail [SLICES];
  logic [1:0]  value_count [SLICES];
  logic [1:0]  value_count_next [SLICES];
  logic [3:0]  pop;

  // packet regions
  logic [3:0]  open;
  logic [5:0]  base [SLICES];
  logic [4:0]  packet_count [SLICES];
  logic [4:0]  written [SLICES];
  logic [1:0]  header_written [SLICES];
  logic        packet_flag [SLICES];
  logic        packet_ends_job [SLICES];
  logic [9:0]  position [SLICES];
  logic [3:0]  complete;

  // reservation
  logic [6:0]  reserve_pointer;
  logic [3:0]  reserve_ready;
  logic        reserve;
  logic [1:0]  reserve_slice;
  logic [1:0]  last_reserved;
  logic [10:0] remaining;
  logic [4:0]  reserve_count;
  logic [3:0]  reserve_beats;
  logic [6:0]  used;

  // publication order
  logic [1:0]  order_slice [4];
  logic [1:0]  order_head;
  logic [1:0]  order_tail;
  logic [2:0]  order_count;
  logic        publish;
  logic [1:0]  publish_slice;

  // lane writes
  logic [4:0]  rounded_count [SLICES];
  logic [5:0]  slice_address [SLICES];
  logic [63:0] slice_word [2][SLICES];
  logic [1:0]  wants [SLICES];
  logic [1:0]  granted_slice [2];
  logic [1:0]  grant_valid;
  logic [1:0]  lane_priority [2];
  logic [3:0]  granted;
  logic [3:0]  header_grant [2];
  logic [63:0] header [SLICES];

  // -----------------------------------------------------------------------------
  // Descriptor queues
  // -----------------------------------------------------------------------------

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      push[slice] = job_valid && job_slice == 2'(slice);
      retire[slice] = publish && publish_slice == 2'(slice) && packet_ends_job[slice];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        queue_head[slice] <= 1'b0;
        queue_tail[slice] <= 1'b0;
        queue_count[slice] <= '0;
      end
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (push[slice]) begin
          queue_tail[slice] <= ~queue_tail[slice];
        end
        if (retire[slice]) begin
          queue_head[slice] <= ~queue_head[slice];
        end
        queue_count[slice] <= queue_count[slice] + 2'(push[slice]) - 2'(retire[slice]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (push[slice]) begin
        queue_tag[slice][queue_tail[slice]] <= job_tag;
        queue_first[slice][queue_tail[slice]] <= job_first;
        queue_count_m1[slice][queue_tail[slice]] <= job_count_m1;
        queue_scale[slice][queue_tail[slice]] <= job_scale;
        queue_roots[slice][queue_tail[slice]] <= job_roots;
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Link receivers
  // -----------------------------------------------------------------------------

  // Busy is registered and a value can arrive in this cycle and in the next
  // one, so busy rises with two values held. The third entry takes the last
  // value sent before the sender saw busy.
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      value_count_next[slice] = value_count[slice] + 2'(res_valid[slice]) - 2'(pop[slice]);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        value_head[slice] <= '0;
        value_tail[slice] <= '0;
        value_count[slice] <= '0;
        res_busy[slice] <= 1'b1;
      end
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (res_valid[slice]) begin
          value_tail[slice] <= value_tail[slice] == 2'd2 ? 2'd0 : value_tail[slice] + 2'd1;
        end
        if (pop[slice]) begin
          value_head[slice] <= value_head[slice] == 2'd2 ? 2'd0 : value_head[slice] + 2'd1;
        end
        value_count[slice] <= value_count_next[slice];
        res_busy[slice] <= value_count_next[slice] >= 2'd2;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (res_valid[slice]) begin
        value_data[slice][value_tail[slice]] <= res_data[slice];
        value_flag[slice][value_tail[slice]] <= res_flag[slice];
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Region reservation
  // -----------------------------------------------------------------------------

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      reserve_ready[slice] = !open[slice] && value_count[slice] != 2'd0 && queue_count[slice] != 2'd0;
    end
  end

  // round robin after the slice reserved last
  always_comb begin
    reserve_slice = last_reserved;
    for (int step = SLICES; step >= 1; step--) begin
      if (reserve_ready[2'(last_reserved + 2'(step))]) begin
        reserve_slice = 2'(last_reserved + 2'(step));
      end
    end
  end

  assign remaining = 11'(queue_count_m1[reserve_slice][queue_head[reserve_slice]]) + 11'd1
                     - 11'(position[reserve_slice]);
  assign reserve_count = remaining > 11'd16 ? 5'd16 : 5'(remaining);
  assign reserve_beats = 4'd1 + 4'((reserve_count + 5'd1) >> 1);
  assign used = reserve_pointer - out_read_pointer;
  assign reserve = out_up && (|reserve_ready) && order_count != 3'd4
                   && used <= 7'(DEPTH - LARGEST_PACKET);

  // After a core reset the reservations restart at the committed pointer.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reserve_pointer <= '0;
      last_reserved <= 2'd3;
    end else if (!out_up) begin
      reserve_pointer <= out_write_pointer;
    end else if (reserve) begin
      reserve_pointer <= reserve_pointer + 7'(reserve_beats);
      last_reserved <= reserve_slice;
    end
  end

  // -----------------------------------------------------------------------------
  // Lane writes
  // -----------------------------------------------------------------------------

  // Value p of a packet goes to lane p[0] of beat 1 + p/2. An odd count is
  // rounded up with a zero in lane 1. The header halves go to beat 0 last.
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      wants[slice] = '0;
      if (open[slice]) begin
        if (written[slice] < rounded_count[slice]) begin
          if (written[slice] >= packet_count[slice] || value_count[slice] != 2'd0) begin
            wants[slice][written[slice][0]] = 1'b1;
          end
        end else begin
          wants[slice] = ~header_written[slice];
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      grant_valid[lane] = 1'b0;
      granted_slice[lane] = lane_priority[lane];
      for (int step = SLICES; step >= 1; step--) begin
        if (wants[2'(lane_priority[lane] + 2'(step))][lane]) begin
          grant_valid[lane] = 1'b1;
          granted_slice[lane] = 2'(lane_priority[lane] + 2'(step));
        end
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int lane = 0; lane < 2; lane++) begin
        header_grant[lane][slice] = grant_valid[lane] && granted_slice[lane] == 2'(slice)
                                    && written[slice] == rounded_count[slice];
      end
      granted[slice] = (grant_valid[0] && granted_slice[0] == 2'(slice))
                       || (grant_valid[1] && granted_slice[1] == 2'(slice));
      pop[slice] = granted[slice] && written[slice] < packet_count[slice];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_priority[0] <= 2'd3;
      lane_priority[1] <= 2'd3;
      write_valid <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        write_valid[lane] <= grant_valid[lane];
        if (grant_valid[lane]) begin
          lane_priority[lane] <= granted_slice[lane];
        end
      end
    end
  end

  // Each slice's next word and address are formed from its own state, so
  // the grant only picks one of four.
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (written[slice] == rounded_count[slice]) begin
        slice_address[slice] = base[slice];
        slice_word[0][slice] = header[slice];
        slice_word[1][slice] = 64'd0;
      end else begin
        slice_address[slice] = base[slice] + 6'd1 + 6'(written[slice] >> 1);
        slice_word[0][slice] = written[slice] < packet_count[slice] ? value_data[slice][value_head[slice]] : 64'd0;
        slice_word[1][slice] = slice_word[0][slice];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      write_address[lane] <= slice_address[granted_slice[lane]];
      write_data[lane] <= slice_word[lane][granted_slice[lane]];
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      header[slice] = {22'd0,
                       queue_scale[slice][queue_head[slice]],
                       packet_flag[slice],
                       packet_ends_job[slice],
                       packet_count[slice],
                       queue_first[slice][queue_head[slice]] + 11'(position[slice]),
                       queue_tag[slice][queue_head[slice]],
                       4'd3};
    end
  end

  // -----------------------------------------------------------------------------
  // Packet state
  // -----------------------------------------------------------------------------

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      complete[slice] = open[slice] && header_written[slice] == 2'b11;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      open <= '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        base[slice] <= '0;
        packet_count[slice] <= '0;
        rounded_count[slice] <= '0;
        written[slice] <= '0;
        header_written[slice] <= '0;
        packet_flag[slice] <= 1'b0;
        packet_ends_job[slice] <= 1'b0;
        position[slice] <= '0;
      end
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (reserve && reserve_slice == 2'(slice)) begin
          open[slice] <= 1'b1;
          base[slice] <= reserve_pointer[5:0];
          packet_count[slice] <= reserve_count;
          // an odd count is rounded up to whole beats
          rounded_count[slice] <= reserve_count + 5'(reserve_count[0]);
          packet_ends_job[slice] <= remaining <= 11'd16;
          written[slice] <= '0;
          header_written[slice] <= '0;
          packet_flag[slice] <= 1'b0;
        end else if (publish && publish_slice == 2'(slice)) begin
          open[slice] <= 1'b0;
          position[slice] <= packet_ends_job[slice] ? 10'd0 : position[slice] + 10'(packet_count[slice]);
        end else begin
          if (granted[slice] && written[slice] < rounded_count[slice]) begin
            written[slice] <= written[slice] + 5'd1;
          end
          if (pop[slice] && value_flag[slice][value_head[slice]]) begin
            packet_flag[slice] <= 1'b1;
          end
          header_written[slice] <= header_written[slice] | {header_grant[1][slice], header_grant[0][slice]};
        end
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Publication in reservation order
  // -----------------------------------------------------------------------------

  assign publish_slice = order_slice[order_head];
  assign publish = order_count != 3'd0 && complete[publish_slice];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
    end else begin
      if (reserve) begin
        order_tail <= order_tail + 2'd1;
      end
      if (publish) begin
        order_head <= order_head + 2'd1;
      end
      order_count <= order_count + 3'(reserve) - 3'(publish);
    end
  end

  always_ff @(posedge core_clk) begin
    if (reserve) begin
      order_slice[order_tail] <= reserve_slice;
    end
  end

  // The header was registered for the macro one cycle before, so the
  // pointer moves only after the header write.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      publish_valid <= 1'b0;
      publish_beats <= '0;
      slice_job_done <= '0;
      job_done <= 1'b0;
      job_done_roots <= '0;
      saturation <= 1'b0;
    end else begin
      publish_valid <= publish;
      publish_beats <= 4'd1 + 4'(rounded_count[publish_slice] >> 1);
      slice_job_done <= '0;
      job_done <= 1'b0;
      saturation <= 1'b0;
      if (publish) begin
        slice_job_done[publish_slice] <= packet_ends_job[publish_slice];
        job_done <= packet_ends_job[publish_slice];
        job_done_roots <= queue_roots[publish_slice][queue_head[publish_slice]];
        saturation <= packet_flag[publish_slice];
      end
    end
  end

endmodule
