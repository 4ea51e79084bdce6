// -----------------------------------------------------------------------------
// reset_bench.sv
// Four-state reset bench of the cluster's gate netlist
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_bench;

  localparam real RESET_NS    = 200.0;
  localparam real RUN_NS      = 4000.0;
  localparam int  APB_TIMEOUT = 400;

  logic         noc_clk = 1'b0;
  logic         noc_rst_n = 1'b0;
  logic         noc_in_valid = 1'b0;
  logic         noc_in_last = 1'b0;
  logic         noc_in_ready;
  logic [255:0] noc_in_data = '0;
  logic         noc_out_valid;
  logic         noc_out_last;
  logic         noc_out_ready = 1'b1;
  logic [127:0] noc_out_data;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         ref_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         pll_bypass = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  eri_cluster dut (.*);

  // clocks, asynchronous to one another
  always #0.5 noc_clk = !noc_clk;
  always #5.0 ref_clk = !ref_clk;
  initial begin
    #3.3;
    forever #5.0 apb_pclk = !apb_pclk;
  end

  // -----------------------------------------------------------------------------
  // Unknown control outputs
  // -----------------------------------------------------------------------------

  // Each output's first unknown sample is shown, and every one is counted.
  localparam int OUTPUTS = 5;

  logic  released = 1'b0;
  int    unknown = 0;
  int    unknown_samples [OUTPUTS];
  string output_names [OUTPUTS] = '{"noc_in_ready", "noc_out_valid", "noc_out_last", "apb_pready", "apb_pslverr"};

  task automatic note_unknown(input int index, input logic value);
    if (released && $isunknown(value)) begin
      if (unknown_samples[index] == 0) begin
        $display("UNKNOWN %s = %b first at %0.3f ns", output_names[index], value, $realtime);
      end
      unknown_samples[index]++;
      unknown++;
    end
  endtask

  always @(posedge noc_clk or negedge noc_clk) begin
    note_unknown(0, noc_in_ready);
    note_unknown(1, noc_out_valid);
    note_unknown(2, noc_out_last);
  end

  always @(posedge apb_pclk or negedge apb_pclk) begin
    note_unknown(3, apb_pready);
    note_unknown(4, apb_pslverr);
  end

  // -----------------------------------------------------------------------------
  // APB reads
  // -----------------------------------------------------------------------------

  int failures = 0;

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waited;
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    apb_pwrite <= 1'b0;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (apb_pready !== 1'b1) begin
      $display("FAILED read of 0x%03h: no PREADY in %0d cycles", address, APB_TIMEOUT);
      failures++;
    end else if ($isunknown(data) || $isunknown(error)) begin
      $display("UNKNOWN read of 0x%03h: PRDATA %h PSLVERR %b", address, data, error);
      unknown++;
    end else begin
      $display("read 0x%03h: %08h PSLVERR %b at %0.3f ns", address, data, error, $realtime);
    end
  endtask

  // -----------------------------------------------------------------------------
  // Sequence
  // -----------------------------------------------------------------------------

  logic [31:0] data;
  logic        error;
  int          tries;

  initial begin
    #(RESET_NS);
    noc_rst_n = 1'b1;
    apb_presetn = 1'b1;
    core_rst_n = 1'b1;
    released = 1'b1;
    $display("resets released at %0.3f ns", $realtime);

    // identity, then the PLL's lock and the core domain leaving reset
    apb_read(12'h000, data, error);
    if (data !== 32'h4552_4901) begin
      $display("FAILED ID reads %h", data);
      failures++;
    end
    tries = 0;
    do begin
      apb_read(12'h014, data, error);
      tries++;
    end while ((data[0] !== 1'b1 || data[2] !== 1'b0) && tries < 40);
    if (data[0] !== 1'b1 || data[2] !== 1'b0) begin
      $display("FAILED PLL_STATUS %h: no lock, or the core domain still in reset", data);
      failures++;
    end

    // core-domain registers over the handshake
    apb_read(12'h020, data, error);
    apb_read(12'h024, data, error);
    apb_read(12'h028, data, error);

    while ($realtime < RESET_NS + RUN_NS) begin
      @(posedge apb_pclk);
    end

    // both domains up, so the inbound port must accept
    if (noc_in_ready !== 1'b1 || noc_out_valid !== 1'b0) begin
      $display("FAILED at the end: noc_in_ready %b, noc_out_valid %b", noc_in_ready, noc_out_valid);
      failures++;
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_samples[index] != 0) begin
        $display("UNKNOWN %s in %0d samples", output_names[index], unknown_samples[index]);
      end
    end
    $display("RESET BENCH %s: %0d unknown control outputs, %0d failures",
             unknown == 0 && failures == 0 ? "PASS" : "FAIL", unknown, failures);
    $finish;
  end

endmodule
