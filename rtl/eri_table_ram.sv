// -----------------------------------------------------------------------------
// eri_table_ram.sv
// Root-weight table SRAM with registered read data
// -----------------------------------------------------------------------------

module eri_table_ram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic [255:0] macro_data;

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // The macro holds its read data until the next read, so the output
  // register needs no enable. Table-side flops have no reset because the
  // table clock is stopped during a core reset.
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
