// -----------------------------------------------------------------------------
// tb_eri_fix.sv
// Vector testbench for eri_fix with random stalls
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_eri_fix;

  localparam int MAX_VECTORS = 1 << 20;

  logic [107:0] vectors [MAX_VECTORS];
  string        path;
  int           count;
  int           errors;
  int           issued;
  int           enabled_edges;

  logic              clk;
  logic              enable;
  logic [31:0]       value;
  logic signed [7:0] scale;
  logic [63:0]       fixed;
  logic              saturated;

  eri_fix dut (
    .clk       (clk),
    .enable    (enable),
    .value     (value),
    .scale     (scale),
    .fixed     (fixed),
    .saturated (saturated)
  );

  always #1 clk = !clk;

  task automatic drive();
    if (issued < count && $urandom_range(3) != 0) begin
      enable = 1'b1;
      {value, scale} = vectors[issued][107:68];
      issued++;
    end else begin
      enable = issued >= count;
      value = $urandom;
      scale = 8'($urandom);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("count=%d", count)) begin
      $fatal(1, "usage: +vectors=FILE +count=N");
    end
    if (count > MAX_VECTORS) begin
      $fatal(1, "too many vectors");
    end
    $readmemh(path, vectors, 0, count - 1);

    clk = 1'b0;
    errors = 0;
    issued = 0;
    enabled_edges = 0;
    drive();

    while (enabled_edges < count + 1) begin
      @(posedge clk);
      if (enable) begin
        enabled_edges++;
      end
      #0.5;
      if (enabled_edges >= 1 && enabled_edges - 1 < count) begin
        if ({fixed, 3'b0, saturated} !== vectors[enabled_edges - 1][67:0]) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH vector %0d: fix(%08x, %0d) = %016x flag %0d, expected %016x flag %0d", enabled_edges - 1,
                     vectors[enabled_edges - 1][107:76], $signed(vectors[enabled_edges - 1][75:68]), fixed, saturated,
                     vectors[enabled_edges - 1][67:4], vectors[enabled_edges - 1][0]);
          end
        end
      end
      drive();
    end

    if (errors != 0) begin
      $fatal(1, "FAIL eri_fix: %0d of %0d vectors wrong", errors, count);
    end
    $display("PASS eri_fix: %0d vectors", count);
    $finish;
  end

endmodule
