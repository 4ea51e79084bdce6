// -----------------------------------------------------------------------------
// scan_bench_top.sv
// Scan shift through every chain of the cluster netlist
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_bench_top;

  localparam int CHAINS = 20;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              noc_in_ready;
  logic              noc_out_valid;
  logic              noc_out_last;
  logic [127:0]      noc_out_data;
  logic [31:0]       apb_prdata;
  logic              apb_pready;
  logic              apb_pslverr;

  // Every clock runs at 100 MHz in shift, the core domain from ref_clk.
  eri_cluster dut (
    .noc_clk       (clock),
    .noc_rst_n     (1'b1),
    .noc_in_valid  (1'b0),
    .noc_in_last   (1'b0),
    .noc_in_ready  (noc_in_ready),
    .noc_in_data   (256'd0),
    .noc_out_valid (noc_out_valid),
    .noc_out_last  (noc_out_last),
    .noc_out_ready (1'b0),
    .noc_out_data  (noc_out_data),
    .apb_pclk      (clock),
    .apb_presetn   (1'b1),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .ref_clk       (clock),
    .core_rst_n    (1'b1),
    .pll_bypass    (1'b0),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #5.0 clock = !clock;

  // -----------------------------------------------------------------------------
  // Shift
  // -----------------------------------------------------------------------------

  int          cycles;
  logic [31:0] state [CHAINS];
  string       shifted_in [CHAINS];
  string       shifted_out [CHAINS];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN BENCH FAIL: no +cycles given");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 * (chain + 1);
      shifted_in[chain] = "";
      shifted_out[chain] = "";
    end

    // Outputs are read and inputs set at the falling edge, so a bit set at
    // cycle n comes out at cycle n plus the chain length.
    repeat (cycles) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain] = {shifted_out[chain], scan_out[chain] === 1'b1 ? "1" : scan_out[chain] === 1'b0 ? "0" : "x"};
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        scan_in[chain] = state[chain][0];
        shifted_in[chain] = {shifted_in[chain], state[chain][0] ? "1" : "0"};
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d IN %s", chain, shifted_in[chain]);
      $display("CHAIN %0d OUT %s", chain, shifted_out[chain]);
    end
    $display("SCAN BENCH DONE");
    $finish;
  end

endmodule
