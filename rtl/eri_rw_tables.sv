// -----------------------------------------------------------------------------
// eri_rw_tables.sv
// Four table SRAMs and the root-weight row buffer
// -----------------------------------------------------------------------------

module eri_rw_tables (
  input  logic         clk,
  input  logic         table_clk,
  input  logic         read,
  input  logic [9:0]   read_row,
  input  logic         write,
  input  logic [9:0]   write_row,
  input  logic [255:0] write_data,
  output logic [255:0] row_data
);

  logic [9:0]        row;
  logic [3:0][255:0] bank_data;
  logic [1:0]        select;

  // Writes come from table loads, which run only while the engine is idle.
  assign row = write ? write_row : read_row;

  for (genvar bank = 0; bank < 4; bank++) begin : table_bank
    eri_table_ram u_table (
      .clk        (table_clk),
      .enable     ((read || write) && row[9:8] == 2'(bank)),
      .write      (write),
      .address    (row[7:0]),
      .write_data (write_data),
      .read_data  (bank_data[bank])
    );
  end

  // row buffer select
  always_ff @(posedge clk) begin
    if (read) begin
      select <= read_row[9:8];
    end
  end

  assign row_data = bank_data[select];

endmodule
