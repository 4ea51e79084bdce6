// -----------------------------------------------------------------------------
// tb_common.sv
// Testbench for the wrappers, kit cell and macro models
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_common;

  int errors = 0;
  int checks = 0;

  task automatic expect_true(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL at %0t ps: %s", $time, message);
      end
    end
  endtask

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic fast_clk = 1'b0;
  logic slow_clk = 1'b0;
  logic ref_clk = 1'b0;

  always #0.5 fast_clk = !fast_clk;
  always #0.625 slow_clk = !slow_clk;
  always #5 ref_clk = !ref_clk;

  // ===========================================================================
  // Synchronisers
  // ===========================================================================

  logic       sync_rst_n = 1'b1;
  logic [3:0] sync_d = 4'h0;
  logic [3:0] sync_q;
  logic [3:0] sync_free_q;

  eri_sync #(.WIDTH(4), .RESET_VALUE(4'h5)) u_sync (
    .clk   (fast_clk),
    .rst_n (sync_rst_n),
    .d     (sync_d),
    .q     (sync_q)
  );

  eri_sync #(.WIDTH(4)) u_sync_free (
    .clk (fast_clk),
    .d   (sync_d),
    .q   (sync_free_q)
  );

  task automatic test_sync();
    @(negedge fast_clk);
    sync_rst_n = 1'b0;
    #0.1;
    expect_true(sync_q === 4'h5, "eri_sync reset value is applied without a clock");
    @(negedge fast_clk);
    sync_rst_n = 1'b1;
    for (int value = 1; value < 16; value++) begin
      @(negedge fast_clk);
      sync_d = 4'(value);
      @(negedge fast_clk);
      expect_true(sync_q !== 4'(value), "eri_sync passes data after one edge");
      @(negedge fast_clk);
      expect_true(sync_q === 4'(value), "eri_sync passes data after two edges");
      expect_true(sync_free_q === 4'(value), "eri_sync without reset passes data after two edges");
    end
  endtask

  // ===========================================================================
  // Reset synchroniser
  // ===========================================================================

  logic reset_in_n = 1'b0;
  logic reset_test_mode = 1'b0;
  logic reset_out_n;

  eri_reset_sync u_reset_sync (
    .clk       (slow_clk),
    .rst_n     (reset_in_n),
    .test_mode (reset_test_mode),
    .rst_n_out (reset_out_n)
  );

  task automatic test_reset_sync();
    int edges;

    // release takes exactly two edges
    reset_in_n = 1'b0;
    repeat (3) @(posedge slow_clk);
    #0.3;
    reset_in_n = 1'b1;
    edges = 0;
    while (reset_out_n !== 1'b1 && edges < 5) begin
      @(posedge slow_clk);
      #0.01;
      edges++;
    end
    expect_true(edges == 2, $sformatf("eri_reset_sync releases after 2 edges, saw %0d", edges));

    // assertion does not wait for the clock
    @(posedge slow_clk);
    #0.2;
    reset_in_n = 1'b0;
    #0.01;
    expect_true(reset_out_n === 1'b0, "eri_reset_sync asserts asynchronously");

    // test mode holds it released
    reset_test_mode = 1'b1;
    #0.01;
    expect_true(reset_out_n === 1'b1, "eri_reset_sync is released in test mode");
    repeat (3) @(posedge slow_clk);
    #0.01;
    expect_true(reset_out_n === 1'b1, "eri_reset_sync stays released in test mode");
    reset_test_mode = 1'b0;
    #0.01;
    expect_true(reset_out_n === 1'b0, "eri_reset_sync returns to reset after test mode");
    reset_in_n = 1'b1;
  endtask

  // ===========================================================================
  // Clock gate
  // ===========================================================================

  logic    gate_enable = 1'b0;
  logic    gate_test = 1'b0;
  logic    gated_clk;
  realtime clock_change_time;
  int      gate_glitches = 0;
  int      gate_pulses = 0;

  eri_clock_gate u_clock_gate (
    .clk         (slow_clk),
    .enable      (gate_enable),
    .test_enable (gate_test),
    .gated_clk   (gated_clk)
  );

  always @(posedge slow_clk or negedge slow_clk) begin
    clock_change_time = $realtime;
  end

  // Every edge of the gated clock must coincide with an edge of its source.
  always @(posedge gated_clk or negedge gated_clk) begin
    #0.001;
    if ($realtime - clock_change_time > 0.0015) begin
      gate_glitches++;
    end
  end

  always @(posedge gated_clk) begin
    gate_pulses++;
  end

  task automatic test_clock_gate();
    int expected;
    bit sampled;

    expected = 0;
    gate_pulses = 0;
    gate_glitches = 0;
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(negedge slow_clk);
      #($urandom_range(500) / 1000.0);
      gate_enable = 1'($urandom_range(1));
      gate_test = $urandom_range(7) == 0;
      sampled = gate_enable | gate_test;

      // change the enable again while the clock is high
      @(posedge slow_clk);
      if (sampled) begin
        expected++;
      end
      #($urandom_range(600) / 1000.0);
      gate_enable = 1'($urandom_range(1));
      gate_test = 1'b0;
    end
    @(negedge slow_clk);
    expect_true(gate_glitches == 0, $sformatf("eri_clock_gate has no glitches, saw %0d", gate_glitches));
    expect_true(gate_pulses == expected, $sformatf("eri_clock_gate gave %0d pulses, expected %0d", gate_pulses, expected));
  endtask

  // ===========================================================================
  // Clock multiplexer
  // ===========================================================================

  logic mux_select = 1'b0;
  logic mux_clk;

  eri_clock_mux u_clock_mux (
    .clk0    (fast_clk),
    .clk1    (ref_clk),
    .select  (mux_select),
    .clk_out (mux_clk)
  );

  task automatic test_clock_mux();
    for (int select = 0; select < 2; select++) begin
      mux_select = 1'(select);
      for (int sample = 0; sample < 200; sample++) begin
        #0.137;
        expect_true(mux_clk === (select == 0 ? fast_clk : ref_clk), "eri_clock_mux follows the selected clock");
      end
    end
  endtask

  // ===========================================================================
  // Single-port SRAM models
  // ===========================================================================

  logic         table_ce = 1'b0;
  logic         table_we = 1'b0;
  logic [7:0]   table_addr = '0;
  logic [255:0] table_wd = '0;
  logic [255:0] table_rd;
  logic         bank_ce = 1'b0;
  logic         bank_we = 1'b0;
  logic [7:0]   bank_addr = '0;
  logic [63:0]  bank_wd = '0;
  logic [63:0]  bank_rd;

  fakeram7_256x256 u_table (
    .clk     (fast_clk),
    .ce_in   (table_ce),
    .we_in   (table_we),
    .addr_in (table_addr),
    .wd_in   (table_wd),
    .rd_out  (table_rd)
  );

  fakeram_256x64 u_bank (
    .clk     (fast_clk),
    .ce_in   (bank_ce),
    .we_in   (bank_we),
    .addr_in (bank_addr),
    .wd_in   (bank_wd),
    .rd_out  (bank_rd)
  );

  function automatic logic [255:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // Random mix of writes, reads and idle cycles against a reference array.
  task automatic test_single_port();
    logic [255:0] table_ref [256];
    logic [63:0]  bank_ref [256];
    bit           table_written [256];
    bit           bank_written [256];
    logic [255:0] table_last;
    logic [63:0]  bank_last;
    int           action;

    for (int address = 0; address < 256; address++) begin
      table_written[address] = 1'b0;
      bank_written[address] = 1'b0;
    end
    for (int step = 0; step < 4000; step++) begin
      @(negedge fast_clk);
      table_last = table_rd;
      bank_last = bank_rd;
      action = $urandom_range(3);
      table_ce = action != 0;
      table_we = action == 1 || (action != 0 && step < 300);
      table_addr = 8'($urandom);
      table_wd = random_word();
      bank_ce = table_ce;
      bank_we = table_we;
      bank_addr = table_addr;
      bank_wd = table_wd[63:0];
      @(posedge fast_clk);
      #0.1;
      if (table_ce && table_we) begin
        table_ref[table_addr] = table_wd;
        bank_ref[bank_addr] = bank_wd;
        table_written[table_addr] = 1'b1;
        bank_written[bank_addr] = 1'b1;
        expect_true(table_rd === table_last, "fakeram7_256x256 holds its output on a write");
        expect_true(bank_rd === bank_last, "fakeram_256x64 holds its output on a write");
      end else if (table_ce) begin
        if (table_written[table_addr]) begin
          expect_true(table_rd === table_ref[table_addr], "fakeram7_256x256 reads the written word");
          expect_true(bank_rd === bank_ref[bank_addr], "fakeram_256x64 reads the written word");
        end
      end else begin
        expect_true(table_rd === table_last, "fakeram7_256x256 holds its output when idle");
        expect_true(bank_rd === bank_last, "fakeram_256x64 holds its output when idle");
      end
    end
    table_ce = 1'b0;
    bank_ce = 1'b0;
  endtask

  // ===========================================================================
  // Register file models
  // ===========================================================================

  logic        acc_wen = 1'b0;
  logic [6:0]  acc_waddr = '0;
  logic [63:0] acc_wdata = '0;
  logic [63:0] acc_wmask = '0;
  logic        acc_ren = 1'b0;
  logic [6:0]  acc_raddr = '0;
  logic [63:0] acc_rdata;
  logic        xing_wen = 1'b0;
  logic [5:0]  xing_waddr = '0;
  logic [63:0] xing_wdata = '0;
  logic [63:0] xing_wmask = '0;
  logic        xing_ren = 1'b0;
  logic [5:0]  xing_raddr = '0;
  logic [63:0] xing_rdata;

  fakeregfile_128x64 u_acc (
    .wclk      (fast_clk),
    .wen_in    (acc_wen),
    .waddr_in  (acc_waddr),
    .wdata_in  (acc_wdata),
    .wmask_in  (acc_wmask),
    .rclk      (fast_clk),
    .ren_in    (acc_ren),
    .raddr_in  (acc_raddr),
    .rdata_out (acc_rdata)
  );

  fakeregfile_64x64 u_xing (
    .wclk      (fast_clk),
    .wen_in    (xing_wen),
    .waddr_in  (xing_waddr),
    .wdata_in  (xing_wdata),
    .wmask_in  (xing_wmask),
    .rclk      (slow_clk),
    .ren_in    (xing_ren),
    .raddr_in  (xing_raddr),
    .rdata_out (xing_rdata)
  );

  task automatic test_accumulator_file();
    logic [63:0] reference [128];
    logic [63:0] last;
    logic [63:0] data;
    logic [63:0] mask;

    // full writes first, so that every word is defined
    for (int address = 0; address < 128; address++) begin
      @(negedge fast_clk);
      data = {$urandom, $urandom};
      acc_wen = 1'b1;
      acc_waddr = 7'(address);
      acc_wdata = data;
      acc_wmask = '1;
      reference[address] = data;
    end
    @(negedge fast_clk);
    acc_wen = 1'b0;

    // masked writes and reads on separate addresses
    for (int step = 0; step < 3000; step++) begin
      @(negedge fast_clk);
      last = acc_rdata;
      data = {$urandom, $urandom};
      mask = {$urandom, $urandom};
      acc_wen = 1'($urandom_range(1));
      acc_waddr = 7'($urandom);
      acc_wdata = data;
      acc_wmask = mask;
      acc_ren = 1'($urandom_range(1));
      acc_raddr = 7'($urandom);
      if (acc_raddr == acc_waddr) begin
        acc_raddr = acc_raddr + 7'd1;
      end
      @(posedge fast_clk);
      #0.1;
      if (acc_ren) begin
        expect_true(acc_rdata === reference[acc_raddr], "fakeregfile_128x64 reads the written word");
      end else begin
        expect_true(acc_rdata === last, "fakeregfile_128x64 holds its output");
      end
      if (acc_wen) begin
        reference[acc_waddr] = (reference[acc_waddr] & ~mask) | (data & mask);
      end
    end
    @(negedge fast_clk);
    acc_wen = 1'b0;
    acc_ren = 1'b0;
  endtask

  // Writes on one clock, reads on the other, each word read a few cycles
  // after it was written.
  task automatic test_crossing_file();
    logic [63:0] reference [64];
    logic [63:0] data;

    for (int round = 0; round < 20; round++) begin
      for (int address = 0; address < 64; address++) begin
        @(negedge fast_clk);
        data = {$urandom, $urandom};
        xing_wen = 1'b1;
        xing_waddr = 6'(address);
        xing_wdata = data;
        xing_wmask = (round == 0) ? '1 : {$urandom, $urandom};
        reference[address] = (round == 0) ? data : (reference[address] & ~xing_wmask) | (data & xing_wmask);
      end
      @(negedge fast_clk);
      xing_wen = 1'b0;
      for (int address = 0; address < 64; address++) begin
        @(negedge slow_clk);
        xing_ren = 1'b1;
        xing_raddr = 6'(address);
        @(posedge slow_clk);
        #0.1;
        xing_ren = 1'b0;
        expect_true(xing_rdata === reference[address], "fakeregfile_64x64 reads the word written on the other clock");
        @(posedge slow_clk);
        #0.1;
        expect_true(xing_rdata === reference[address], "fakeregfile_64x64 holds its output");
      end
    end
  endtask

  // ===========================================================================
  // PLL model
  // ===========================================================================

  logic       pll_enable = 1'b0;
  logic [5:0] pll_mult = 6'd8;
  logic       pll_clk;
  logic       pll_lock;
  int         pll_edges = 0;
  realtime    pll_rise = 0.0;
  realtime    pll_period = 0.0;

  eri_pll u_pll (
    .ref_clk (ref_clk),
    .enable  (pll_enable),
    .mult    (pll_mult),
    .clk_out (pll_clk),
    .lock    (pll_lock)
  );

  always @(posedge pll_clk) begin
    pll_edges++;
    pll_period = $realtime - pll_rise;
    pll_rise = $realtime;
  end

  task automatic pll_lock_after(input string label);
    int cycles;

    cycles = 0;
    while (cycles < 40) begin
      @(posedge ref_clk);
      #0.01;
      cycles++;
      if (pll_lock) begin
        break;
      end
    end
    expect_true(cycles == 16, $sformatf("eri_pll locks after 16 reference cycles (%s), took %0d", label, cycles));
  endtask

  task automatic pll_check_rate(input int mult);
    int edges_before;

    repeat (2) @(posedge ref_clk);
    #0.3;
    edges_before = pll_edges;
    repeat (10) @(posedge ref_clk);
    #0.3;
    expect_true(pll_edges - edges_before == 10 * mult,
                $sformatf("eri_pll gives %0d edges per reference cycle, saw %0d in 10", mult, pll_edges - edges_before));
    expect_true(pll_period > 10.0 / mult - 0.01 && pll_period < 10.0 / mult + 0.01,
                $sformatf("eri_pll period %0.4f ns for mult %0d", pll_period, mult));
  endtask

  task automatic test_pll();
    int edges_before;

    repeat (3) @(negedge ref_clk);
    expect_true(!pll_lock, "eri_pll is unlocked while disabled");
    edges_before = pll_edges;
    repeat (3) @(negedge ref_clk);
    expect_true(pll_edges == edges_before, "eri_pll output is stopped while disabled");

    pll_enable = 1'b1;
    pll_lock_after("enable");
    pll_check_rate(8);

    @(negedge ref_clk);
    pll_mult = 6'd6;
    #0.01;
    expect_true(!pll_lock, "eri_pll loses lock at once on a mult change");
    pll_lock_after("mult 6");
    pll_check_rate(6);

    @(negedge ref_clk);
    #1.3;
    pll_enable = 1'b0;
    #0.01;
    expect_true(!pll_lock, "eri_pll loses lock at once when disabled");
    repeat (2) @(posedge ref_clk);
    edges_before = pll_edges;
    repeat (3) @(posedge ref_clk);
    expect_true(pll_edges == edges_before, "eri_pll output stops when disabled");

    // a glitch of mult that returns to its value still restarts the count
    @(negedge ref_clk);
    pll_enable = 1'b1;
    pll_mult = 6'd8;
    pll_lock_after("restart");
    @(negedge ref_clk);
    pll_mult = 6'd9;
    #0.5;
    pll_mult = 6'd8;
    #0.01;
    expect_true(!pll_lock, "eri_pll stays unlocked after a mult glitch");
    pll_lock_after("after glitch");
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    test_sync();
    test_reset_sync();
    test_clock_gate();
    test_clock_mux();
    test_single_port();
    test_accumulator_file();
    test_crossing_file();
    test_pll();
    if (errors != 0) begin
      $fatal(1, "FAIL common units: %0d of %0d checks failed", errors, checks);
    end
    $display("PASS common units: %0d checks", checks);
    $finish;
  end

endmodule
