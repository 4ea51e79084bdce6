// -----------------------------------------------------------------------------
// tb_slice_acc.sv
// Accumulator testbench with back-to-back sums per entry
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_slice_acc;

  logic            clk;
  logic            rst_n;
  logic            sum_valid;
  logic [8:0]      sum_entry;
  logic [63:0]     sum_value;
  logic            sum_flag;
  logic            sum_write_only;
  logic            sum_last_quartet;
  logic            queue_push;
  logic [8:0]      queue_push_count_m1;
  logic [1:0]      queue_push_job;
  logic [1:0]      queue_valid;
  logic [1:0][8:0] queue_count_m1;
  logic [1:0][1:0] queue_job;
  logic            queue_head;
  logic [8:0]      drain_pointer;
  logic            res_valid;
  logic [63:0]     res_data;
  logic            res_flag;
  logic            res_last;
  logic            res_busy;

  eri_slice_acc u_dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (1'b0),
    .sum_valid           (sum_valid),
    .sum_entry           (sum_entry),
    .sum_value           (sum_value),
    .sum_flag            (sum_flag),
    .sum_write_only      (sum_write_only),
    .sum_last_quartet    (sum_last_quartet),
    .queue_push          (queue_push),
    .queue_push_count_m1 (queue_push_count_m1),
    .queue_push_job      (queue_push_job),
    .queue_valid         (queue_valid),
    .queue_count_m1      (queue_count_m1),
    .queue_job           (queue_job),
    .queue_head          (queue_head),
    .drain_pointer       (drain_pointer),
    .res_valid           (res_valid),
    .res_data            (res_data),
    .res_flag            (res_flag),
    .res_last            (res_last),
    .res_busy            (res_busy)
  );

  initial clk = 1'b0;
  always #0.625 clk = !clk;

  // ===========================================================================
  // Reference accumulation
  // ===========================================================================

  int unsigned random_state;
  int          busy_percent;
  int          jobs;
  logic        corrupt;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [64:0] saturating_add(input logic [63:0] x, input logic [63:0] y);
    logic [63:0] total;
    total = x + y;
    if (x[63] == y[63] && total[63] != x[63]) begin
      return {1'b1, x[63], {63{!x[63]}}};
    end
    return {1'b0, total};
  endfunction

  function automatic logic [63:0] random_value();
    case (next_random() % 8)
      0:       return 64'h7fff_ffff_ffff_fff0 + 64'(next_random() % 32);
      1:       return 64'h8000_0000_0000_0010 - 64'(next_random() % 32);
      2:       return {next_random(), next_random()};
      default: return 64'($signed(next_random())) <<< (next_random() % 24);
    endcase
  endfunction

  logic [63:0] model_value [512];
  logic        model_flag [512];
  logic [65:0] expected [$];

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  int errors;
  int received;
  int sent_values;

  // The next job's first quartet may write an entry only once no older job
  // in the drain queue still holds it, as the product sequencer enforces.
  function automatic logic entry_free(input int entry, input logic [1:0] job);
    for (int slot = 0; slot < 2; slot++) begin
      int drained;
      drained = (slot == int'(queue_head)) ? int'(drain_pointer) : 0;
      if (queue_valid[slot] && queue_job[slot] != job && entry >= drained && entry <= int'(queue_count_m1[slot])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic send_job(input logic [1:0] job, input int count, input int quartets);
    for (int quartet = 0; quartet < quartets; quartet++) begin
      logic last;
      last = quartet == quartets - 1;
      if (last) begin
        while (queue_valid == 2'b11) begin
          @(posedge clk);
        end
        queue_push <= 1'b1;
        queue_push_count_m1 <= 9'(count - 1);
        queue_push_job <= job;
        @(posedge clk);
        queue_push <= 1'b0;
      end
      for (int entry = 0; entry < count; entry++) begin
        logic [63:0] value;
        logic        flag;
        logic [64:0] added;
        if (quartet == 0) begin
          while (!entry_free(entry, job)) begin
            @(posedge clk);
          end
        end
        value = random_value();
        flag = (next_random() % 16) == 0;
        if (quartet == 0) begin
          model_value[entry] = value;
          model_flag[entry] = flag;
        end else begin
          added = saturating_add(model_value[entry], value);
          model_value[entry] = added[63:0];
          model_flag[entry] = model_flag[entry] || flag || added[64];
        end
        if (last) begin
          expected.push_back({entry == count - 1, model_flag[entry], model_value[entry] ^ 64'(corrupt && sent_values >= 5000)});
          corrupt = corrupt && sent_values < 5000;
        end
        sum_valid <= 1'b1;
        sum_entry <= 9'(entry);
        sum_value <= value;
        sum_flag <= flag;
        sum_write_only <= quartet == 0;
        sum_last_quartet <= last;
        sent_values++;
        @(posedge clk);
        sum_valid <= 1'b0;
        repeat (next_random() % 3 == 0 ? next_random() % 4 : 0) @(posedge clk);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", random_state)) begin
      random_state = 7;
    end
    if (!$value$plusargs("busy=%d", busy_percent)) begin
      busy_percent = 30;
    end
    corrupt = $test$plusargs("corrupt");
    if (!$value$plusargs("jobs=%d", jobs)) begin
      jobs = 400;
    end
    errors = 0;
    received = 0;
    sent_values = 0;
    sum_valid = 1'b0;
    queue_push = 1'b0;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    for (int job = 0; job < jobs; job++) begin
      int count;
      count = (next_random() % 4 == 0) ? 1 + next_random() % 40 : 1 + next_random() % 4;
      send_job(2'(job + 1), count, 1 + next_random() % 6);
    end
    repeat (2000) @(posedge clk);
    if (expected.size() != 0) begin
      $display("FAIL %0d values never drained", expected.size());
      errors++;
    end
    $display("COVER same entry 1 cycle apart %0d, 2 %0d, 3 %0d, 4 %0d", distance_count[1], distance_count[2],
             distance_count[3], distance_count[4]);
    for (int distance = 1; distance <= 4; distance++) begin
      if (distance_count[distance] == 0) begin
        $display("FAIL no sums %0d cycles apart", distance);
        errors++;
      end
    end
    $display("SUMMARY jobs %0d sums %0d values %0d errors %0d", jobs, sent_values, received, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // ===========================================================================
  // Result link
  // ===========================================================================

  // Sums to one entry 1 to 4 cycles apart take each forwarding path.
  logic [4:1]      history_valid;
  logic [4:1][8:0] history_entry;
  int              distance_count [1:4];

  initial begin
    for (int distance = 1; distance <= 4; distance++) begin
      distance_count[distance] = 0;
    end
  end

  always @(posedge clk) begin
    history_valid <= {history_valid[3:1], sum_valid && !sum_write_only};
    history_entry <= {history_entry[3:1], sum_entry};
    if (sum_valid && !sum_write_only) begin
      for (int distance = 1; distance <= 4; distance++) begin
        if (history_valid[distance] && history_entry[distance] == sum_entry) begin
          distance_count[distance]++;
          break;
        end
      end
    end
  end

  logic busy_before;

  always @(posedge clk) begin
    busy_before <= res_busy;
    res_busy <= rst_n && (next_random() % 100) < busy_percent;
    if (res_valid) begin
      if (busy_before) begin
        $display("FAIL res_valid after busy");
        errors++;
      end
      if (expected.size() == 0) begin
        $display("FAIL unexpected value %h", res_data);
        errors++;
      end else begin
        if ({res_last, res_flag, res_data} !== expected[0]) begin
          $display("FAIL value %0d: got %b %b %h, expected %h", received, res_last, res_flag, res_data, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
      received++;
    end
  end

endmodule
