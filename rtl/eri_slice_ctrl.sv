// -----------------------------------------------------------------------------
// eri_slice_ctrl.sv
// Bank set states and recurrence context assignment
// -----------------------------------------------------------------------------

module eri_slice_ctrl
  import eri_pkg::*;
#(
  parameter int unsigned UNITS = FMA_UNITS
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  record_ready,
  output logic                  record_release,
  input  logic [57:0]           header,
  input  logic [11:0]           first_digits,

  output logic [UNITS-1:0]      unit_start,
  output logic [1:0]            unit_axis,
  output logic [1:0]            unit_pair,
  output logic                  unit_single,
  input  logic [UNITS-1:0]      unit_done,

  output logic                  fill_set,
  output logic [1:0]            set_filling,
  output logic [1:0]            set_ready,
  output logic [1:0][7:0]       set_shells,
  output logic [1:0][2:0]       set_roots,
  output logic [1:0][8:0]       set_count_m1,
  output logic [1:0][7:0]       set_scale,
  output logic [1:0]            set_first_quartet,
  output logic [1:0]            set_last_quartet,
  output logic [1:0][11:0]      set_digits,
  input  logic                  set_take,
  input  logic                  set_take_index,
  input  logic                  set_free,
  input  logic                  set_free_index
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILL = 2'd1;
  localparam logic [1:0] READY = 2'd2;
  localparam logic [1:0] READ = 2'd3;

  logic [1:0][1:0] state;
  logic            filling;
  logic [8:0]      contexts;
  logic [2:0]      roots;
  logic [1:0]      pairs;
  logic            begin_fill;
  logic            end_fill;

  for (genvar set = 0; set < 2; set++) begin : g_set
    assign set_filling[set] = state[set] == FILL;
    assign set_ready[set] = state[set] == READY;
  end

  assign roots = header[16:14];
  assign pairs = 2'((roots + 3'd1) >> 1);

  // ===========================================================================
  // Context assignment
  // ===========================================================================

  // Context c covers axis c mod 3 and root pair c / 3. Two units never hold
  // the same axis, since each axis has one bank port.
  logic [UNITS-1:0]      unit_active;
  logic [UNITS-1:0][1:0] unit_holds;
  logic [2:0]            axis_held;
  logic                  context_found;
  logic [3:0]            chosen;
  logic                  unit_found;
  logic [1:0]            unit;

  always_comb begin
    axis_held = '0;
    for (int u = 0; u < UNITS; u++) begin
      if (unit_active[u]) begin
        axis_held[unit_holds[u]] = 1'b1;
      end
    end
    context_found = 1'b0;
    chosen = '0;
    for (int c = 8; c >= 0; c--) begin
      if (contexts[c] && !axis_held[c % 3]) begin
        context_found = 1'b1;
        chosen = 4'(c);
      end
    end
    unit_found = 1'b0;
    unit = '0;
    for (int u = UNITS - 1; u >= 0; u--) begin
      if (!unit_active[u]) begin
        unit_found = 1'b1;
        unit = 2'(u);
      end
    end
  end

  assign unit_axis = 2'(chosen % 4'd3);
  assign unit_pair = 2'(chosen / 4'd3);
  assign unit_single = roots[0] && unit_pair == pairs - 2'd1;

  always_comb begin
    unit_start = '0;
    for (int u = 0; u < UNITS; u++) begin
      if (filling && context_found && unit_found && unit == 2'(u)) begin
        unit_start[u] = 1'b1;
      end
    end
  end

  // ===========================================================================
  // Set states
  // ===========================================================================

  assign begin_fill = !filling && record_ready && state[fill_set] == FREE;
  assign end_fill = filling && contexts == '0 && unit_active == '0;
  assign record_release = end_fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
      filling <= 1'b0;
      fill_set <= 1'b0;
      contexts <= '0;
      unit_active <= '0;
    end else begin
      for (int u = 0; u < UNITS; u++) begin
        if (unit_start[u]) begin
          unit_active[u] <= 1'b1;
        end else if (unit_done[u]) begin
          unit_active[u] <= 1'b0;
        end
      end
      if (filling && context_found && unit_found) begin
        contexts[chosen] <= 1'b0;
      end
      if (begin_fill) begin
        filling <= 1'b1;
        state[fill_set] <= FILL;
        contexts <= 9'((1 << (3 * pairs)) - 1);
      end
      if (end_fill) begin
        filling <= 1'b0;
        state[fill_set] <= READY;
        fill_set <= !fill_set;
      end
      if (set_take) begin
        state[set_take_index] <= READ;
      end
      if (set_free) begin
        state[set_free_index] <= FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      if (unit_start[u]) begin
        unit_holds[u] <= unit_axis;
      end
    end
    if (begin_fill) begin
      set_shells[fill_set] <= {header[13:12], header[11:10], header[9:8], header[7:6]};
      set_roots[fill_set] <= roots;
      set_count_m1[fill_set] <= header[48:40];
      set_scale[fill_set] <= header[57:50];
      set_first_quartet[fill_set] <= header[4];
      set_last_quartet[fill_set] <= header[5];
      set_digits[fill_set] <= first_digits;
    end
  end

endmodule
