// -----------------------------------------------------------------------------
// tb_eri_fma.sv
// Vector testbench for eri_fma with random stalls
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_eri_fma;

  import eri_pkg::*;

  localparam int MAX_VECTORS = 1 << 21;

  logic [127:0] vectors [MAX_VECTORS];
  string        path;
  int           count;
  int           errors;
  int           issued;
  int           enabled_edges;

  logic        clk;
  logic        enable;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  logic [31:0] y;

  eri_fma dut (
    .clk    (clk),
    .enable (enable),
    .a      (a),
    .b      (b),
    .c      (c),
    .y      (y)
  );

  always #1 clk = !clk;

  // Stalls keep enable low for a cycle with fresh random operands, which the
  // pipeline must ignore.
  task automatic drive();
    if (issued < count && $urandom_range(3) != 0) begin
      enable = 1'b1;
      {a, b, c} = vectors[issued][127:32];
      issued++;
    end else begin
      enable = issued >= count;
      a = $urandom;
      b = $urandom;
      c = $urandom;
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

    while (enabled_edges < count + FMA_LATENCY) begin
      @(posedge clk);
      if (enable) begin
        enabled_edges++;
      end
      #0.5;
      if (enabled_edges >= FMA_LATENCY && enabled_edges - FMA_LATENCY < count) begin
        if (y !== vectors[enabled_edges - FMA_LATENCY][31:0]) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH vector %0d: fma(%08x, %08x, %08x) = %08x, expected %08x", enabled_edges - FMA_LATENCY,
                     vectors[enabled_edges - FMA_LATENCY][127:96], vectors[enabled_edges - FMA_LATENCY][95:64],
                     vectors[enabled_edges - FMA_LATENCY][63:32], y, vectors[enabled_edges - FMA_LATENCY][31:0]);
          end
        end
      end
      drive();
    end

    if (errors != 0) begin
      $fatal(1, "FAIL eri_fma: %0d of %0d vectors wrong", errors, count);
    end
    $display("PASS eri_fma: %0d vectors", count);
    $finish;
  end

endmodule
