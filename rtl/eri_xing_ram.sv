// -----------------------------------------------------------------------------
// eri_xing_ram.sv
// Two-clock crossing register file with registered read data
// -----------------------------------------------------------------------------

module eri_xing_ram (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic        read_done;

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data)
  );

  // Read-side flops have no reset, so a reset edge never reaches the macro
  // pins. The output register loads only in the cycle after a read.
  always_ff @(posedge read_clk) begin
    read_done <= read_enable;
  end

  always_ff @(posedge read_clk) begin
    if (read_done) begin
      read_data <= macro_data;
    end
  end

endmodule
