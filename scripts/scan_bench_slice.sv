// -----------------------------------------------------------------------------
// scan_bench_slice.sv
// Scan shift through every chain of the slice netlist
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_bench_slice;

  localparam int CHAINS = 4;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              qin_busy;
  logic              res_valid;
  logic [63:0]       res_data;
  logic              res_flag;
  logic              res_last;

  eri_slice dut (
    .core_clk   (clock),
    .core_rst_n (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .qin_valid  (1'b0),
    .qin_data   (128'd0),
    .qin_busy   (qin_busy),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_flag   (res_flag),
    .res_last   (res_last),
    .res_busy   (1'b0)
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
