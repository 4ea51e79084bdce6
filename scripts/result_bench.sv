// -----------------------------------------------------------------------------
// result_bench.sv
// Result latency from a slice link to the outbound crossing
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module result_bench;

  localparam int VALUES = 4;

  logic             core_clk = 1'b0;
  logic             noc_clk = 1'b0;
  logic             core_rst_n = 1'b0;
  logic             noc_rst_n = 1'b0;

  logic             job_valid = 1'b0;
  logic [1:0]       job_slice = '0;
  logic [11:0]      job_tag = '0;
  logic [10:0]      job_first = '0;
  logic [9:0]       job_count_m1 = 10'(VALUES - 1);
  logic [7:0]       job_scale = '0;
  logic [31:0]      job_roots = 32'(VALUES);
  logic [3:0]       slice_job_done;

  // the slices' result registers
  logic [3:0]       res_valid = '0;
  logic [3:0][63:0] res_data = '0;
  logic [3:0]       res_flag = '0;
  logic [3:0]       res_last = '0;
  logic [3:0]       res_busy;

  logic             out_up;
  logic [6:0]       out_write_pointer;
  logic [6:0]       out_read_pointer;
  logic [1:0]       write_valid;
  logic [1:0][5:0]  write_address;
  logic [1:0][63:0] write_data;
  logic             publish_valid;
  logic [3:0]       publish_beats;
  logic             job_done;
  logic [31:0]      job_done_roots;
  logic             saturation;
  logic             noc_out_valid;
  logic             noc_out_last;
  logic [127:0]     noc_out_data;

  always #0.625 core_clk = !core_clk;
  always #0.5 noc_clk = !noc_clk;

  eri_collector u_collector (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .job_valid         (job_valid),
    .job_slice         (job_slice),
    .job_tag           (job_tag),
    .job_first         (job_first),
    .job_count_m1      (job_count_m1),
    .job_scale         (job_scale),
    .job_roots         (job_roots),
    .slice_job_done    (slice_job_done),
    .res_valid         (res_valid),
    .res_data          (res_data),
    .res_flag          (res_flag),
    .res_last          (res_last),
    .res_busy          (res_busy),
    .out_up            (out_up),
    .out_write_pointer (out_write_pointer),
    .out_read_pointer  (out_read_pointer),
    .write_valid       (write_valid),
    .write_address     (write_address),
    .write_data        (write_data),
    .publish_valid     (publish_valid),
    .publish_beats     (publish_beats),
    .job_done          (job_done),
    .job_done_roots    (job_done_roots),
    .saturation        (saturation)
  );

  eri_noc_out u_noc_out (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .core_up           (out_up),
    .write_pointer     (out_write_pointer),
    .read_pointer_core (out_read_pointer),
    .write_valid       (write_valid),
    .write_address     (write_address),
    .write_data        (write_data),
    .publish_valid     (publish_valid),
    .publish_beats     (publish_beats),
    .noc_clk           (noc_clk),
    .noc_rst_n         (noc_rst_n),
    .noc_out_valid     (noc_out_valid),
    .noc_out_last      (noc_out_last),
    .noc_out_data      (noc_out_data),
    .noc_out_ready     (1'b1)
  );

  // -----------------------------------------------------------------------------
  // Launch and write edges
  // -----------------------------------------------------------------------------

  // Values carry their slice and index, so each write is matched to its
  // launch. The macro takes its inputs at the edge, so they are read before
  // the edge's own updates.
  function automatic logic [63:0] value_of(input int slice, input int index);
    return {32'h5a5a_0000 | 32'(slice), 32'h0000_a500 | 32'(index)};
  endfunction

  logic [1:0]       macro_write;
  logic [1:0][63:0] macro_data;

  assign macro_write[0] = u_noc_out.g_ram[0].u_ram.u_macro.wen_in;
  assign macro_write[1] = u_noc_out.g_ram[1].u_ram.u_macro.wen_in;
  assign macro_data[0] = u_noc_out.g_ram[0].u_ram.u_macro.wdata_in;
  assign macro_data[1] = u_noc_out.g_ram[1].u_ram.u_macro.wdata_in;

  int edge_count = 0;
  int launched [4][VALUES];
  int written [4][VALUES];
  int sending = -1;
  int sent = 0;

  always @(posedge core_clk) begin
    edge_count++;
    for (int lane = 0; lane < 2; lane++) begin
      for (int slice = 0; slice < 4; slice++) begin
        for (int index = 0; index < VALUES; index++) begin
          if (macro_write[lane] && macro_data[lane] == value_of(slice, index)
              && written[slice][index] < 0) begin
            written[slice][index] = edge_count;
          end
        end
      end
    end

    res_valid <= '0;
    res_last <= '0;
    // A slice sends only after a cycle with busy low.
    if (sending >= 0 && sent < VALUES && !res_busy[sending]) begin
      res_valid[sending] <= 1'b1;
      res_data[sending] <= value_of(sending, sent);
      res_last[sending] <= sent == VALUES - 1;
      launched[sending][sent] = edge_count;
      sent++;
    end
  end

  // -----------------------------------------------------------------------------
  // Sequence
  // -----------------------------------------------------------------------------

  int worst = 0;
  int failures = 0;

  initial begin
    for (int slice = 0; slice < 4; slice++) begin
      for (int index = 0; index < VALUES; index++) begin
        written[slice][index] = -1;
      end
    end
    #200.0;
    core_rst_n = 1'b1;
    noc_rst_n = 1'b1;
    wait (out_up === 1'b1);
    repeat (8) @(posedge core_clk);

    // one slice at a time, so no value waits for another slice
    for (int slice = 0; slice < 4; slice++) begin
      @(posedge core_clk);
      job_valid <= 1'b1;
      job_slice <= 2'(slice);
      job_tag <= 12'(slice);
      @(posedge core_clk);
      job_valid <= 1'b0;
      repeat (4) @(posedge core_clk);
      sending = slice;
      sent = 0;
      repeat (VALUES + 40) @(posedge core_clk);
      sending = -1;
    end

    for (int slice = 0; slice < 4; slice++) begin
      for (int index = 0; index < VALUES; index++) begin
        if (written[slice][index] < 0) begin
          $display("FAILED slice %0d value %0d never written", slice, index);
          failures++;
        end else begin
          $display("RESULT slice %0d value %0d cycles %0d", slice, index,
                   written[slice][index] - launched[slice][index]);
          if (written[slice][index] - launched[slice][index] > worst) begin
            worst = written[slice][index] - launched[slice][index];
          end
        end
      end
    end
    $display("RESULT BENCH worst %0d failures %0d", worst, failures);
    $finish;
  end

endmodule
