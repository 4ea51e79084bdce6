// -----------------------------------------------------------------------------
// tb_cluster.sv
// Cluster smoke bench: table load, two jobs, result packets
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_cluster;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic noc_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic ref_clk = 1'b0;

  always #0.5 noc_clk = ~noc_clk;
  always #5 apb_pclk = ~apb_pclk;
  always #5 ref_clk = ~ref_clk;

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------

  logic         noc_rst_n = 1'b0;
  logic         noc_in_valid = 1'b0;
  logic         noc_in_last = 1'b0;
  logic         noc_in_ready;
  logic [255:0] noc_in_data = '0;
  logic         noc_out_valid;
  logic         noc_out_last;
  logic         noc_out_ready = 1'b0;
  logic [127:0] noc_out_data;
  logic         apb_presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         core_rst_n = 1'b0;
  logic         pll_bypass = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  eri_cluster dut (.*);

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [256:0] inbound [4096];
  logic [128:0] outbound [1024];
  logic [15:0]  scales [16];
  logic [31:0]  totals [2];
  int           inbound_count;
  int           outbound_count;
  int           errors = 0;
  bit           inject;

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error);
    int wait_cycles;
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge apb_pclk);
      wait_cycles++;
    end while (!apb_pready && wait_cycles < 1000);
    read_data = apb_prdata;
    error = apb_pslverr | ~apb_pready;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // NoC source and sink
  // ---------------------------------------------------------------------------

  int  send_index = 0;
  bit  sending = 0;

  always @(posedge noc_clk) begin
    if (noc_in_valid && noc_in_ready) begin
      send_index++;
    end
    if (sending && send_index < inbound_count) begin
      noc_in_valid <= 1'b1;
      noc_in_last <= inbound[send_index][256];
      noc_in_data <= inbound[send_index][255:0];
    end else begin
      noc_in_valid <= 1'b0;
    end
  end

  // expected packets start at the beats that follow a last beat
  int           packet_start [$];
  bit           packet_seen [$];
  logic [127:0] received [$];
  int           packets_received = 0;

  task automatic check_packet();
    int found;
    found = -1;
    foreach (packet_start[index]) begin
      if (!packet_seen[index] && outbound[packet_start[index]][31:0] == received[0][31:0]) begin
        found = index;
      end
    end
    if (found < 0) begin
      $display("ERROR unexpected result header %h", received[0]);
      errors++;
      return;
    end
    packet_seen[found] = 1;
    packets_received++;
    foreach (received[beat]) begin
      logic [128:0] want;
      logic [127:0] value;
      want = outbound[packet_start[found] + beat];
      value = want[127:0];
      if (inject && beat == 0) begin
        value[127] = ~value[127];
      end
      if (received[beat] !== value || (want[128] != (beat == received.size() - 1))) begin
        $display("ERROR packet %0d beat %0d is %h, expected %h", found, beat, received[beat], value);
        errors++;
      end
    end
  endtask

  always @(posedge noc_clk) begin
    if (noc_out_valid && noc_out_ready) begin
      received.push_back(noc_out_data);
      if (noc_out_last) begin
        check_packet();
        received.delete();
      end
    end
    noc_out_ready <= $urandom_range(0, 3) != 0;
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    string folder;
    logic [31:0] data;
    bit error;
    int started;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/spine_rtl/smoke";
    end
    inject = $test$plusargs("inject");
    if ($test$plusargs("func")) begin
      pll_bypass = 1'b0;
    end
    // Unfilled entries keep an all-ones marker, which no vector line holds.
    foreach (inbound[index]) inbound[index] = '1;
    foreach (outbound[index]) outbound[index] = '1;
    foreach (scales[index]) scales[index] = '1;
    $readmemh({folder, "/inbound.hex"}, inbound);
    $readmemh({folder, "/outbound.hex"}, outbound);
    $readmemh({folder, "/scales.hex"}, scales);
    $readmemh({folder, "/totals.hex"}, totals);
    inbound_count = 0;
    while (inbound_count < 4096 && inbound[inbound_count] != '1) begin
      inbound_count++;
    end
    outbound_count = 0;
    started = 1;
    while (outbound_count < 1024 && outbound[outbound_count] != '1) begin
      if (started) begin
        packet_start.push_back(outbound_count);
        packet_seen.push_back(0);
      end
      started = outbound[outbound_count][128];
      outbound_count++;
    end
    if (inbound_count == 0 || outbound_count == 0) begin
      $display("BENCH FAIL no vectors in %s", folder);
      $finish;
    end
    $display("%0d inbound beats, %0d result packets expected, %s mode", inbound_count, packet_start.size(),
             pll_bypass ? "bypass" : "func");

    // all resets together
    #200;
    apb_presetn = 1'b1;
    noc_rst_n = 1'b1;
    core_rst_n = 1'b1;

    access(0, 12'h000, 0, data, error);
    if (error || data != 32'h4552_4901) begin
      $display("ERROR ID read %h error %0d", data, error);
      errors++;
    end
    foreach (scales[index]) begin
      if (scales[index] != '1) begin
        access(1, 12'h400 + 12'(4 * scales[index][15:8]), {24'd0, scales[index][7:0]}, data, error);
        if (error) begin
          $display("ERROR SCALE write failed");
          errors++;
        end
      end
    end

    sending = 1;
    fork
      wait (packets_received == packet_start.size());
      #2ms;
    join_any
    #500;

    access(0, 12'h024, 0, data, error);
    if (error || data != totals[0]) begin
      $display("ERROR JOBS_DONE %0d, expected %0d", data, totals[0]);
      errors++;
    end
    access(0, 12'h030, 0, data, error);
    if (error || data != totals[1]) begin
      $display("ERROR ROOTS_LO %0d, expected %0d", data, totals[1]);
      errors++;
    end
    $display("%0d of %0d result packets received", packets_received, packet_start.size());
    if (errors == 0 && packets_received == packet_start.size()) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
