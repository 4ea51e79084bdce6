// -----------------------------------------------------------------------------
// eri_apb_master.sv
// APB requester for the cluster testbench
// -----------------------------------------------------------------------------

module eri_apb_master #(
  parameter int TIMEOUT_CYCLES = 1000
) (
  input  logic        apb_pclk,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  bit      busy;
  int      accesses;
  realtime request_time;

  initial begin
    busy          = 0;
    accesses      = 0;
    request_time  = 0.0;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_paddr     = '0;
    apb_pwdata    = '0;
  end

  // only the first failure is reported, since the run ends in this time step
  bit failed = 0;

  task automatic fail(input string message);
    if (failed)
      return;
    failed = 1;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // one transfer; starts at the next rising edge of apb_pclk
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error);
    int waited;
    while (busy)
      @(posedge apb_pclk);
    busy = 1;

    @(posedge apb_pclk);
    request_time = $realtime;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;

    @(posedge apb_pclk);
    apb_penable <= 1'b1;

    waited = 0;
    do begin
      @(posedge apb_pclk);
      waited++;
      if (waited > TIMEOUT_CYCLES)
        fail($sformatf("no PREADY within %0d cycles for %s of 0x%03h", TIMEOUT_CYCLES, write ? "write" : "read", address));
    end while (!apb_pready);

    read_data     = apb_prdata;
    error         = apb_pslverr;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    accesses++;
    busy = 0;
  endtask

endmodule
