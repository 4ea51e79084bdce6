// -----------------------------------------------------------------------------
// eri_slice_prod.sv
// Product sequencer, bank reads and product lanes
// -----------------------------------------------------------------------------

module eri_slice_prod
  import eri_pkg::*;
#(
  parameter int unsigned UNITS = FMA_UNITS
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  // filled bank sets
  input  logic [1:0]          set_ready,
  input  logic [1:0][7:0]     set_shells,
  input  logic [1:0][2:0]     set_roots,
  input  logic [1:0][8:0]     set_count_m1,
  input  logic [1:0][7:0]     set_scale,
  input  logic [1:0]          set_first_quartet,
  input  logic [1:0]          set_last_quartet,
  input  logic [1:0][11:0]    set_digits,
  output logic                set_take,
  output logic                set_take_index,
  output logic                set_free,
  output logic                set_free_index,

  // bank reads
  output logic                read_ce,
  output logic                read_set,
  output logic [2:0][7:0]     read_address,
  input  logic [1:0][2:0][63:0] bank_rdata,

  // drain queue
  input  logic [1:0]          queue_valid,
  input  logic [1:0][8:0]     queue_count_m1,
  input  logic [1:0][1:0]     queue_job,
  input  logic                queue_head,
  input  logic [8:0]          drain_pointer,
  output logic                queue_push,
  output logic [8:0]          queue_push_count_m1,
  output logic [1:0]          queue_push_job,

  // root sums
  output logic                sum_valid,
  output logic [8:0]          sum_entry,
  output logic [63:0]         sum_value,
  output logic                sum_flag,
  output logic                sum_write_only,
  output logic                sum_last_quartet
);

  // ===========================================================================
  // Current quartet
  // ===========================================================================

  logic        current_valid;
  logic        current_set;
  logic [7:0]  current_shells;
  logic [2:0]  current_roots;
  logic [8:0]  current_count_m1;
  logic [7:0]  current_scale;
  logic        current_first_quartet;
  logic        current_last_quartet;
  logic [1:0]  current_job;
  logic        next_set;
  logic [9:0]  offset;
  logic [11:0] digits;

  // ===========================================================================
  // Step decision
  // ===========================================================================

  // A step gives each lane one integral and lasts 2n cycles, or 4 when
  // three lanes share the bank port at one root. Steps start on even
  // cycles so every lane keeps its multiplies on a fixed parity.
  function automatic logic [3:0] step_length(input logic [2:0] roots);
    if (roots == 3'd1) begin
      step_length = (UNITS == 3) ? 4'd4 : 4'd2;
    end else begin
      step_length = {roots, 1'b0};
    end
  endfunction

  logic       parity;
  logic       in_step;
  logic [3:0] phase;
  logic [3:0] length;
  logic [4:0] since_start;
  logic       decide;
  logic       more;
  logic       switch_set;
  logic       candidate;
  logic [2:0] candidate_roots;
  logic [8:0] candidate_count_m1;
  logic       candidate_first_quartet;
  logic       candidate_last_quartet;
  logic [1:0] candidate_job;
  logic [9:0] candidate_offset;
  logic [9:0] candidate_top;
  logic       blocked;
  logic       start_step;
  logic       last_step;

  assign decide = in_step ? phase == length - 4'd1 : parity;
  assign more = current_valid && offset <= 10'(current_count_m1);
  assign switch_set = !more && set_ready[next_set];
  assign candidate = more || switch_set;

  always_comb begin
    if (switch_set) begin
      candidate_roots = set_roots[next_set];
      candidate_count_m1 = set_count_m1[next_set];
      candidate_first_quartet = set_first_quartet[next_set];
      candidate_last_quartet = set_last_quartet[next_set];
      candidate_job = current_job + 2'(set_first_quartet[next_set]);
      candidate_offset = '0;
    end else begin
      candidate_roots = current_roots;
      candidate_count_m1 = current_count_m1;
      candidate_first_quartet = current_first_quartet;
      candidate_last_quartet = current_last_quartet;
      candidate_job = current_job;
      candidate_offset = offset;
    end
  end

  assign candidate_top = (candidate_offset + 10'(UNITS - 1) > 10'(candidate_count_m1)) ? 10'(candidate_count_m1)
                                                                                          : candidate_offset + 10'(UNITS - 1);

  // A first quartet writes without reading, so each of its entries must
  // already have left for every older job still in the drain queue. A
  // quartet with fewer roots than the one before waits until its sums can
  // no longer overtake the older ones.
  logic [1:0][9:0] drained;

  assign drained[0] = queue_head ? 10'd0 : 10'(drain_pointer);
  assign drained[1] = queue_head ? 10'(drain_pointer) : 10'd0;

  always_comb begin
    blocked = 1'b0;
    if (candidate_first_quartet) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (queue_valid[slot] && queue_job[slot] != candidate_job) begin
          if (drained[slot] <= candidate_top && candidate_offset <= 10'(queue_count_m1[slot])) begin
            blocked = 1'b1;
          end
        end
      end
    end
    if (candidate_last_quartet && candidate_offset == 10'd0 && queue_valid == 2'b11) begin
      blocked = 1'b1;
    end
    if (switch_set && current_valid && candidate_roots < current_roots) begin
      if (6'(since_start) + 6'd1 < 6'(length) + 6'({current_roots - candidate_roots, 1'b0})) begin
        blocked = 1'b1;
      end
    end
  end

  assign start_step = decide && candidate && !blocked;
  assign last_step = in_step && phase == length - 4'd1 && offset > 10'(current_count_m1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
      in_step <= 1'b0;
      current_valid <= 1'b0;
      current_set <= 1'b0;
      current_job <= '0;
      next_set <= 1'b0;
    end else begin
      parity <= !parity;
      if (!in_step || phase == length - 4'd1) begin
        in_step <= start_step;
      end
      if (start_step && switch_set) begin
        current_valid <= 1'b1;
        current_set <= next_set;
        current_job <= candidate_job;
        next_set <= !next_set;
      end
    end
  end

  // step position, meaningful only while in_step or current_valid is set
  always_ff @(posedge clk) begin
    if (since_start != 5'h1f) begin
      since_start <= since_start + 5'd1;
    end
    if (in_step && phase != length - 4'd1) begin
      phase <= phase + 4'd1;
    end else if (start_step) begin
      phase <= '0;
      length <= step_length(candidate_roots);
      since_start <= '0;
      offset <= candidate_offset + 10'(UNITS);
    end
  end

  always_ff @(posedge clk) begin
    if (start_step && switch_set) begin
      current_shells <= set_shells[next_set];
      current_roots <= set_roots[next_set];
      current_count_m1 <= set_count_m1[next_set];
      current_scale <= set_scale[next_set];
      current_first_quartet <= set_first_quartet[next_set];
      current_last_quartet <= set_last_quartet[next_set];
    end
  end

  assign set_take = start_step && switch_set;
  assign set_take_index = next_set;

  // The set is released once its last reads have reached the macro pins.
  logic [3:0] free_delay;
  logic [3:0] free_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_delay <= '0;
    end else begin
      free_delay <= {free_delay[2:0], last_step};
    end
  end

  always_ff @(posedge clk) begin
    free_index <= {free_index[2:0], current_set};
  end

  assign set_free = free_delay[3];
  assign set_free_index = free_index[3];

  // drain queue entry of a job's last quartet
  assign queue_push = start_step && candidate_last_quartet && candidate_offset == 10'd0;
  assign queue_push_count_m1 = candidate_count_m1;
  assign queue_push_job = candidate_job;

  // ===========================================================================
  // Integral issue, one lane per cycle
  // ===========================================================================

  function automatic logic [2:0] radix(input logic [1:0] shell);
    radix = (shell == 2'd0) ? 3'd1 : (shell == 2'd1) ? 3'd3 : 3'd6;
  endfunction

  // Cartesian exponents {x, y, z} of component c of a shell
  function automatic logic [5:0] exponents(input logic [1:0] shell, input logic [2:0] component);
    exponents = 6'b00_00_00;
    if (shell == 2'd1) begin
      case (component)
        3'd0:    exponents = 6'b01_00_00;
        3'd1:    exponents = 6'b00_01_00;
        default: exponents = 6'b00_00_01;
      endcase
    end else if (shell == 2'd2) begin
      case (component)
        3'd0:    exponents = 6'b10_00_00;
        3'd1:    exponents = 6'b01_01_00;
        3'd2:    exponents = 6'b01_00_01;
        3'd3:    exponents = 6'b00_10_00;
        3'd4:    exponents = 6'b00_01_01;
        default: exponents = 6'b00_00_10;
      endcase
    end
  endfunction

  logic [9:0]  step_offset;
  logic [11:0] issue_digits;
  logic [5:0]  exponents_a;
  logic [5:0]  exponents_b;
  logic [5:0]  exponents_c;
  logic [5:0]  exponents_d;
  logic [2:0][6:0] index;
  logic [11:0] digits_next;

  assign issue_digits = digits;
  assign exponents_a = exponents(current_shells[1:0], issue_digits[11:9]);
  assign exponents_b = exponents(current_shells[3:2], issue_digits[8:6]);
  assign exponents_c = exponents(current_shells[5:4], issue_digits[5:3]);
  assign exponents_d = exponents(current_shells[7:6], issue_digits[2:0]);

  for (genvar axis = 0; axis < 3; axis++) begin : g_index
    localparam int unsigned LOW = 4 - 2 * axis;

    assign index[axis] = 7'd27 * 7'(exponents_a[LOW +: 2]) + 7'd9 * 7'(exponents_b[LOW +: 2])
                       + 7'd3 * 7'(exponents_c[LOW +: 2]) + 7'(exponents_d[LOW +: 2]);
  end

  always_comb begin
    digits_next = digits;
    if (digits[2:0] + 3'd1 < radix(current_shells[7:6])) begin
      digits_next[2:0] = digits[2:0] + 3'd1;
    end else begin
      digits_next[2:0] = '0;
      if (digits[5:3] + 3'd1 < radix(current_shells[5:4])) begin
        digits_next[5:3] = digits[5:3] + 3'd1;
      end else begin
        digits_next[5:3] = '0;
        if (digits[8:6] + 3'd1 < radix(current_shells[3:2])) begin
          digits_next[8:6] = digits[8:6] + 3'd1;
        end else begin
          digits_next[8:6] = '0;
          digits_next[11:9] = digits[11:9] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_step) begin
      step_offset <= candidate_offset;
    end
    if (start_step && switch_set) begin
      digits <= set_digits[next_set];
    end else if (in_step && phase < 4'(UNITS)) begin
      digits <= digits_next;
    end
  end

  // ===========================================================================
  // Lanes and the shared bank port
  // ===========================================================================

  logic [UNITS-1:0]           lane_request;
  logic [UNITS-1:0]           lane_set;
  logic [UNITS-1:0][2:0][7:0] lane_address;
  logic [UNITS-1:0]           lane_sum_valid;
  logic [UNITS-1:0][8:0]      lane_sum_entry;
  logic [UNITS-1:0][63:0]     lane_sum_value;
  logic [UNITS-1:0]           lane_sum_flag;
  logic [UNITS-1:0]           lane_sum_write_only;
  logic [UNITS-1:0]           lane_sum_last_quartet;
  logic [2:0]                 tag_valid;
  logic [2:0][1:0]            tag_lane;
  logic [2:0]                 tag_set;

  // read data of the set named by the returning tag
  logic [2:0][63:0] word;

  assign word = tag_set[2] ? bank_rdata[1] : bank_rdata[0];

  for (genvar lane = 0; lane < UNITS; lane++) begin : g_lane
    logic info_load;

    assign info_load = in_step && phase == 4'(lane);

    eri_slice_lane #(
      .UNITS (UNITS),
      .LANE  (lane)
    ) u_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .test_mode         (test_mode),
      .info_load         (info_load),
      .info_valid        (step_offset + 10'(lane) <= 10'(current_count_m1)),
      .info_set          (current_set),
      .info_entry        (9'(step_offset + 10'(lane))),
      .info_index_x      (index[0]),
      .info_index_y      (index[1]),
      .info_index_z      (index[2]),
      .info_roots        (current_roots),
      .info_scale        (current_scale),
      .info_write_only   (current_first_quartet),
      .info_last_quartet (current_last_quartet),
      .read_request      (lane_request[lane]),
      .read_set          (lane_set[lane]),
      .read_address_x    (lane_address[lane][0]),
      .read_address_y    (lane_address[lane][1]),
      .read_address_z    (lane_address[lane][2]),
      .word_load         (tag_valid[2] && tag_lane[2] == 2'(lane)),
      .word_x            (word[0]),
      .word_y            (word[1]),
      .word_z            (word[2]),
      .sum_valid         (lane_sum_valid[lane]),
      .sum_entry         (lane_sum_entry[lane]),
      .sum_value         (lane_sum_value[lane]),
      .sum_flag          (lane_sum_flag[lane]),
      .sum_write_only    (lane_sum_write_only[lane]),
      .sum_last_quartet  (lane_sum_last_quartet[lane])
    );
  end

  // By construction at most one lane asks for the port in a cycle.
  logic [1:0]      request_lane;
  logic            request_set;
  logic [2:0][7:0] request_address;

  always_comb begin
    request_lane = '0;
    request_set = 1'b0;
    request_address = '0;
    for (int lane = 0; lane < UNITS; lane++) begin
      if (lane_request[lane]) begin
        request_lane = 2'(lane);
        request_set = lane_set[lane];
        request_address = lane_address[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ce <= 1'b0;
      tag_valid <= '0;
    end else begin
      read_ce <= lane_request != '0;
      tag_valid <= {tag_valid[1:0], lane_request != '0};
    end
  end

  always_ff @(posedge clk) begin
    read_set <= request_set;
    read_address <= request_address;
    tag_lane <= {tag_lane[1:0], request_lane};
    tag_set <= {tag_set[1:0], request_set};
  end

  // Lanes finish integrals on distinct cycles, in entry order.
  always_comb begin
    sum_valid = 1'b0;
    sum_entry = '0;
    sum_value = '0;
    sum_flag = 1'b0;
    sum_write_only = 1'b0;
    sum_last_quartet = 1'b0;
    for (int lane = 0; lane < UNITS; lane++) begin
      if (lane_sum_valid[lane]) begin
        sum_valid = 1'b1;
        sum_entry = lane_sum_entry[lane];
        sum_value = lane_sum_value[lane];
        sum_flag = lane_sum_flag[lane];
        sum_write_only = lane_sum_write_only[lane];
        sum_last_quartet = lane_sum_last_quartet[lane];
      end
    end
  end

endmodule
