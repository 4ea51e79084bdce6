// -----------------------------------------------------------------------------
// eri_slice.sv
// Slice partition: recurrence, products and accumulation
// -----------------------------------------------------------------------------

module eri_slice
  import eri_pkg::*;
#(
  parameter int unsigned UNITS = FMA_UNITS
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         qin_valid,
  input  logic [127:0] qin_data,
  output logic         qin_busy,

  output logic         res_valid,
  output logic [63:0]  res_data,
  output logic         res_flag,
  output logic         res_last,
  input  logic         res_busy
);

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // ===========================================================================
  // Quartet input
  // ===========================================================================

  logic               record_ready;
  logic               record_release;
  logic [57:0]        header;
  logic [11:0]        first_digits;
  logic [2:0][31:0]   coef_ab;
  logic [2:0][31:0]   coef_cd;
  logic [4:0][31:0]   coef_b00;
  logic [4:0][31:0]   coef_b10;
  logic [4:0][31:0]   coef_b01;
  logic [4:0][31:0]   coef_w;
  logic [4:0][95:0]   coef_c00;
  logic [4:0][95:0]   coef_d00;

  eri_slice_qin u_qin (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .qin_valid      (qin_valid),
    .qin_data       (qin_data),
    .qin_busy       (qin_busy),
    .record_ready   (record_ready),
    .record_release (record_release),
    .header         (header),
    .first_digits   (first_digits),
    .coef_ab        (coef_ab),
    .coef_cd        (coef_cd),
    .coef_b00       (coef_b00),
    .coef_b10       (coef_b10),
    .coef_b01       (coef_b01),
    .coef_w         (coef_w),
    .coef_c00       (coef_c00),
    .coef_d00       (coef_d00)
  );

  // ===========================================================================
  // Set control
  // ===========================================================================

  logic [UNITS-1:0]  unit_start;
  logic [1:0]        unit_axis;
  logic [1:0]        unit_pair;
  logic              unit_single;
  logic [UNITS-1:0]  unit_done;
  logic              fill_set;
  logic [1:0]        set_filling;
  logic [1:0]        set_ready;
  logic [1:0][7:0]   set_shells;
  logic [1:0][2:0]   set_roots;
  logic [1:0][8:0]   set_count_m1;
  logic [1:0][7:0]   set_scale;
  logic [1:0]        set_first_quartet;
  logic [1:0]        set_last_quartet;
  logic [1:0][11:0]  set_digits;
  logic              set_take;
  logic              set_take_index;
  logic              set_free;
  logic              set_free_index;

  eri_slice_ctrl #(
    .UNITS (UNITS)
  ) u_ctrl (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .record_ready      (record_ready),
    .record_release    (record_release),
    .header            (header),
    .first_digits      (first_digits),
    .unit_start        (unit_start),
    .unit_axis         (unit_axis),
    .unit_pair         (unit_pair),
    .unit_single       (unit_single),
    .unit_done         (unit_done),
    .fill_set          (fill_set),
    .set_filling       (set_filling),
    .set_ready         (set_ready),
    .set_shells        (set_shells),
    .set_roots         (set_roots),
    .set_count_m1      (set_count_m1),
    .set_scale         (set_scale),
    .set_first_quartet (set_first_quartet),
    .set_last_quartet  (set_last_quartet),
    .set_digits        (set_digits),
    .set_take          (set_take),
    .set_take_index    (set_take_index),
    .set_free          (set_free),
    .set_free_index    (set_free_index)
  );

  // ===========================================================================
  // Recurrence units
  // ===========================================================================

  logic [1:0][2:0][63:0] bank_rdata;
  logic [UNITS-1:0]      unit_busy;
  logic [UNITS-1:0][1:0] unit_holds;
  logic [UNITS-1:0]      unit_ce;
  logic [UNITS-1:0]      unit_we;
  logic [UNITS-1:0][7:0] unit_address;
  logic [UNITS-1:0][63:0] unit_wdata;

  // Each unit reads back from the bank of its own axis in the set being filled.
  logic [2:0][63:0]       fill_rdata;
  logic [UNITS-1:0][63:0] unit_rdata;

  assign fill_rdata = fill_set ? bank_rdata[1] : bank_rdata[0];

  for (genvar u = 0; u < UNITS; u++) begin : g_rec
    assign unit_rdata[u] = fill_rdata[unit_holds[u]];

    eri_slice_rec u_rec (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .test_mode    (test_mode),
      .start        (unit_start[u]),
      .start_axis   (unit_axis),
      .start_pair   (unit_pair),
      .start_single (unit_single),
      .shells       ({header[13:12], header[11:10], header[9:8], header[7:6]}),
      .coef_ab      (coef_ab),
      .coef_cd      (coef_cd),
      .coef_b00     (coef_b00),
      .coef_b10     (coef_b10),
      .coef_b01     (coef_b01),
      .coef_w       (coef_w),
      .coef_c00     (coef_c00),
      .coef_d00     (coef_d00),
      .busy         (unit_busy[u]),
      .done         (unit_done[u]),
      .axis         (unit_holds[u]),
      .bank_ce      (unit_ce[u]),
      .bank_we      (unit_we[u]),
      .bank_address (unit_address[u]),
      .bank_wdata   (unit_wdata[u]),
      .bank_rdata   (unit_rdata[u])
    );
  end

  // ===========================================================================
  // Products
  // ===========================================================================

  logic                read_ce;
  logic                read_set;
  logic [2:0][7:0]     read_address;
  logic [1:0]          queue_valid;
  logic [1:0][8:0]     queue_count_m1;
  logic [1:0][1:0]     queue_job;
  logic                queue_head;
  logic [8:0]          drain_pointer;
  logic                queue_push;
  logic [8:0]          queue_push_count_m1;
  logic [1:0]          queue_push_job;
  logic                sum_valid;
  logic [8:0]          sum_entry;
  logic [63:0]         sum_value;
  logic                sum_flag;
  logic                sum_write_only;
  logic                sum_last_quartet;

  eri_slice_prod #(
    .UNITS (UNITS)
  ) u_prod (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .set_ready           (set_ready),
    .set_shells          (set_shells),
    .set_roots           (set_roots),
    .set_count_m1        (set_count_m1),
    .set_scale           (set_scale),
    .set_first_quartet   (set_first_quartet),
    .set_last_quartet    (set_last_quartet),
    .set_digits          (set_digits),
    .set_take            (set_take),
    .set_take_index      (set_take_index),
    .set_free            (set_free),
    .set_free_index      (set_free_index),
    .read_ce             (read_ce),
    .read_set            (read_set),
    .read_address        (read_address),
    .bank_rdata          (bank_rdata),
    .queue_valid         (queue_valid),
    .queue_count_m1      (queue_count_m1),
    .queue_job           (queue_job),
    .queue_head          (queue_head),
    .drain_pointer       (drain_pointer),
    .queue_push          (queue_push),
    .queue_push_count_m1 (queue_push_count_m1),
    .queue_push_job      (queue_push_job),
    .sum_valid           (sum_valid),
    .sum_entry           (sum_entry),
    .sum_value           (sum_value),
    .sum_flag            (sum_flag),
    .sum_write_only      (sum_write_only),
    .sum_last_quartet    (sum_last_quartet)
  );

  // ===========================================================================
  // Ping-pong banks
  // ===========================================================================

  // A set being filled belongs to the recurrence unit holding each axis.
  // Otherwise the product reads own its port.
  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar axis = 0; axis < 3; axis++) begin : g_axis
      logic        ce;
      logic        we;
      logic [7:0]  address;
      logic [63:0] wdata;

      always_comb begin
        ce = 1'b0;
        we = 1'b0;
        address = read_address[axis];
        wdata = '0;
        if (set_filling[set]) begin
          for (int u = 0; u < UNITS; u++) begin
            if (unit_busy[u] && unit_holds[u] == 2'(axis)) begin
              ce = unit_ce[u];
              we = unit_we[u];
              address = unit_address[u];
              wdata = unit_wdata[u];
            end
          end
        end else begin
          ce = read_ce && read_set == 1'(set);
        end
      end

      eri_bank_ram u_bank (
        .clk     (core_clk),
        .ce      (ce),
        .we      (we),
        .address (address),
        .wdata   (wdata),
        .rdata   (bank_rdata[set][axis])
      );
    end
  end

  // ===========================================================================
  // Primitive accumulation and drain
  // ===========================================================================

  eri_slice_acc u_acc (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .sum_valid           (sum_valid),
    .sum_entry           (sum_entry),
    .sum_value           (sum_value),
    .sum_flag            (sum_flag),
    .sum_write_only      (sum_write_only),
    .sum_last_quartet    (sum_last_quartet),
    .queue_push          (queue_push),
    .queue_push_count_m1 (queue_push_count_m1),
    .queue_push_job      (queue_push_job),
    .queue_valid         (queue_valid),
    .queue_count_m1      (queue_count_m1),
    .queue_job           (queue_job),
    .queue_head          (queue_head),
    .drain_pointer       (drain_pointer),
    .res_valid           (res_valid),
    .res_data            (res_data),
    .res_flag            (res_flag),
    .res_last            (res_last),
    .res_busy            (res_busy)
  );

endmodule
