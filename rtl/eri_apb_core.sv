// -----------------------------------------------------------------------------
// eri_apb_core.sv
// Core-domain status, counters and class scales
// -----------------------------------------------------------------------------

module eri_apb_core (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // handshake with the APB side
  input  logic        apb_up,
  input  logic        request,
  input  logic [11:0] command_address,
  input  logic        command_write,
  input  logic [31:0] command_data,
  output logic        ack,
  output logic [31:0] read_data,
  output logic        core_up,

  // scale table read by the dispatcher
  input  logic [6:0]  scale_class,
  output logic [7:0]  scale_value,

  // events
  input  logic        job_error,
  input  logic        job_done,
  input  logic [31:0] job_done_roots,
  input  logic        saturation
);

  localparam int unsigned CLASSES = eri_pkg::CLASSES;

  logic        request_core;
  logic        apb_up_core;
  logic [2:0]  settle;
  logic        pending;
  logic        capture;
  logic        captured;
  logic [11:0] address_core;
  logic        write_core;
  logic [31:0] data_core;
  logic        serve;
  logic        write;
  logic [7:0]  scale_index;
  logic        scale_access;

  logic        saturation_seen;
  logic        error_seen;
  logic [31:0] jobs_done;
  logic [31:0] job_errors;
  logic        done_event;
  logic [31:0] done_roots;
  logic [31:0] roots_low;
  logic [31:0] roots_upper;
  logic        roots_carry;
  logic [63:0] cycles;
  logic [31:0] roots_high;
  logic [63:0] cycles_snapshot;
  logic [7:0]  scale [CLASSES];

  eri_sync #(.WIDTH(1)) u_request_core (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_core)
  );

  eri_sync #(.WIDTH(1)) u_apb_up_core (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (apb_up),
    .q     (apb_up_core)
  );

  // settle after reset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settle <= '0;
      core_up <= 1'b0;
    end else begin
      if (settle != 3'd7) begin
        settle <= settle + 3'd1;
      end
      core_up <= settle == 3'd7;
    end
  end

  // The acknowledge has no reset. A request that arrives while the core
  // side settles, or while the APB side is down, is absorbed unserved.
  assign pending = core_up & apb_up_core & (request_core != ack);

  // The command is taken into this domain in the first cycle of a request
  // and served from that copy in the next, so no decode hangs on the
  // crossing.
  assign capture = pending & ~captured;
  assign serve = pending & captured;
  assign write = serve & write_core;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      captured <= 1'b0;
    end else begin
      captured <= capture;
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture) begin
      address_core <= command_address;
      write_core <= command_write;
      data_core <= command_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_up || !apb_up_core) begin
      ack <= request_core;
    end else if (serve) begin
      ack <= ~ack;
    end
  end

  // -----------------------------------------------------------------------------
  // Registers
  // -----------------------------------------------------------------------------

  assign scale_index = address_core[9:2];
  assign scale_access = address_core[11:10] == 2'b01;

  // An event in the cycle of a clear sets its bit again.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      saturation_seen <= 1'b0;
      error_seen <= 1'b0;
    end else begin
      if (saturation) begin
        saturation_seen <= 1'b1;
      end else if (write && address_core == 12'h020 && data_core[0]) begin
        saturation_seen <= 1'b0;
      end
      if (job_error) begin
        error_seen <= 1'b1;
      end else if (write && address_core == 12'h020 && data_core[1]) begin
        error_seen <= 1'b0;
      end
    end
  end

  // counters
  // A finished job is counted a cycle after the collector reports it, which
  // gives the wire from the collector a cycle of its own.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      done_event <= 1'b0;
    end else begin
      done_event <= job_done;
    end
  end

  always_ff @(posedge core_clk) begin
    done_roots <= job_done_roots;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      jobs_done <= '0;
      job_errors <= '0;
      roots_low <= '0;
      roots_upper <= '0;
      roots_carry <= 1'b0;
      cycles <= '0;
    end else begin
      if (done_event) begin
        jobs_done <= jobs_done + 32'd1;
      end
      // The carry out of the low word reaches the upper word a cycle later,
      // which keeps the 64-bit add out of one cycle. The count is the upper
      // word plus the pending carry, then the low word.
      {roots_carry, roots_low} <= {1'b0, roots_low} + (done_event ? 33'(done_roots) : 33'd0);
      roots_upper <= roots_upper + 32'(roots_carry);
      if (job_error) begin
        job_errors <= job_errors + 32'd1;
      end
      cycles <= cycles + 64'd1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      roots_high <= '0;
      cycles_snapshot <= '0;
    end else if (serve && !write_core && address_core == 12'h030) begin
      roots_high <= roots_upper + 32'(roots_carry);
      cycles_snapshot <= cycles;
    end
  end

  // class scales
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int index = 0; index < CLASSES; index++) begin
        scale[index] <= '0;
      end
    end else if (write && scale_access) begin
      for (int index = 0; index < CLASSES; index++) begin
        if (scale_index == 8'(index)) begin
          scale[index] <= data_core[7:0];
        end
      end
    end
  end

  assign scale_value = scale_class < 7'(CLASSES) ? scale[scale_class] : 8'd0;

  // read data, held until the next request
  always_ff @(posedge core_clk) begin
    if (serve) begin
      read_data <= '0;
      if (scale_access) begin
        read_data <= {24'd0, scale[scale_index[6:0]]};
      end else begin
        case (address_core[7:0])
          8'h20: read_data <= {30'd0, error_seen, saturation_seen};
          8'h24: read_data <= jobs_done;
          8'h28: read_data <= job_errors;
          8'h30: read_data <= roots_low;
          8'h34: read_data <= roots_high;
          8'h38: read_data <= cycles_snapshot[31:0];
          8'h3c: read_data <= cycles_snapshot[63:32];
          default: read_data <= '0;
        endcase
      end
    end
  end

endmodule
