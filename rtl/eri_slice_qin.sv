// -----------------------------------------------------------------------------
// eri_slice_qin.sv
// Quartet link receiver and coefficient store
// -----------------------------------------------------------------------------

module eri_slice_qin (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               qin_valid,
  input  logic [127:0]       qin_data,
  output logic               qin_busy,

  output logic               record_ready,
  input  logic               record_release,
  output logic [57:0]        header,
  output logic [11:0]        first_digits,
  output logic [2:0][31:0]   coef_ab,
  output logic [2:0][31:0]   coef_cd,
  output logic [4:0][31:0]   coef_b00,
  output logic [4:0][31:0]   coef_b10,
  output logic [4:0][31:0]   coef_b01,
  output logic [4:0][31:0]   coef_w,
  output logic [4:0][95:0]   coef_c00,
  output logic [4:0][95:0]   coef_d00
);

  // ===========================================================================
  // Two-entry link buffer
  // ===========================================================================

  logic [1:0][127:0] buffer;
  logic [1:0]        count;
  logic [1:0]        count_next;
  logic              write_pointer;
  logic              read_pointer;
  logic [127:0]      head;
  logic              locked;
  logic              locked_next;
  logic              pop;
  logic              busy_next;
  logic              record_done;
  logic [4:0]        beat;
  logic [4:0]        last_beat;

  assign head = buffer[read_pointer];
  assign pop = !locked && count != 2'd0;
  assign count_next = count + 2'(qin_valid) - 2'(pop);
  assign record_done = pop && beat != 5'd0 && beat == last_beat;
  assign locked_next = record_done || (locked && !record_release);

  // A beat may still arrive next cycle while busy is low now, so busy
  // looks one beat ahead and counts on a pop only when the store is free.
  always_comb begin
    busy_next = 1'b0;
    if (count_next == 2'd2) begin
      busy_next = !qin_busy || locked_next;
    end else if (count_next == 2'd1) begin
      busy_next = !qin_busy && locked_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      qin_busy <= 1'b1;
    end else begin
      count <= count_next;
      qin_busy <= busy_next;
      if (qin_valid) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_buffer
    logic entry_clk;

    eri_clock_gate u_gate (
      .clk         (clk),
      .enable      (qin_valid && write_pointer == 1'(entry)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    logic [127:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= qin_data;
    end

    assign buffer[entry] = stored;
  end

  // ===========================================================================
  // Record unpacking
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
      locked <= 1'b0;
    end else begin
      locked <= locked_next;
      if (pop) begin
        beat <= record_done ? 5'd0 : beat + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && beat == 5'd0) begin
      last_beat <= 5'd2 + 5'd3 * 5'(head[16:14]);
    end
  end

  assign record_ready = locked;

  // Beat 1 holds AB, beat 2 CD, and root k takes beats 3k+3 to 3k+5. Each
  // beat's registers load through their own clock gate.
  logic [17:0] beat_clk;

  for (genvar index = 0; index < 18; index++) begin : g_beat_gate
    eri_clock_gate u_gate (
      .clk         (clk),
      .enable      (pop && beat == 5'(index)),
      .test_enable (test_mode),
      .gated_clk   (beat_clk[index])
    );
  end

  always_ff @(posedge beat_clk[0]) begin
    header <= head[57:0];
  end

  always_ff @(posedge beat_clk[1]) begin
    coef_ab <= head[95:0];
  end

  always_ff @(posedge beat_clk[2]) begin
    coef_cd <= head[95:0];
  end

  for (genvar root = 0; root < 5; root++) begin : g_root
    logic [127:0] factors;
    logic [95:0]  c00;
    logic [95:0]  d00;

    always_ff @(posedge beat_clk[3 * root + 3]) begin
      factors <= head;
    end

    always_ff @(posedge beat_clk[3 * root + 4]) begin
      c00 <= head[95:0];
    end

    always_ff @(posedge beat_clk[3 * root + 5]) begin
      d00 <= head[95:0];
    end

    assign coef_b00[root] = factors[31:0];
    assign coef_b10[root] = factors[63:32];
    assign coef_b01[root] = factors[95:64];
    assign coef_w[root] = factors[127:96];
    assign coef_c00[root] = c00;
    assign coef_d00[root] = d00;
  end

  // ===========================================================================
  // First integral index in digits of the class radices
  // ===========================================================================

  // The division runs over three cycles behind the header, well ahead of
  // the shortest record's last beat.
  // x / 3 and x / 6 by the reciprocal 683 / 2^11, exact for x < 2048
  function automatic logic [10:0] quotient(input logic [10:0] value, input logic [1:0] shell);
    logic [20:0] product;
    product = 21'(value) * 21'd683;
    case (shell)
      2'd0:    quotient = value;
      2'd1:    quotient = 11'(product[20:11]);
      default: quotient = 11'(product[20:12]);
    endcase
  endfunction

  function automatic logic [2:0] remainder(input logic [10:0] value, input logic [1:0] shell);
    remainder = 3'(value - quotient(value, shell) * 11'(shell == 2'd0 ? 1 : shell == 2'd1 ? 3 : 6));
  endfunction

  logic [10:0] quotient_d;
  logic [2:0]  digit_d;
  logic [10:0] quotient_c;
  logic [2:0]  digit_c;
  logic [2:0]  digit_b;
  logic [2:0]  digit_a;

  always_ff @(posedge clk) begin
    quotient_d <= quotient(header[39:29], header[13:12]);
    digit_d <= remainder(header[39:29], header[13:12]);
    quotient_c <= quotient(quotient_d, header[11:10]);
    digit_c <= remainder(quotient_d, header[11:10]);
    digit_b <= remainder(quotient_c, header[9:8]);
    digit_a <= 3'(quotient(quotient_c, header[9:8]));
  end

  assign first_digits = {digit_a, digit_b, digit_c, digit_d};

endmodule
