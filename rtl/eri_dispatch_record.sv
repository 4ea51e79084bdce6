// -----------------------------------------------------------------------------
// eri_dispatch_record.sv
// One-record beat FIFO and quartet link sender
// -----------------------------------------------------------------------------

module eri_dispatch_record (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         header_valid,
  input  logic [57:0]  header,
  input  logic         commit,
  input  logic         commit_four,
  input  logic [127:0] commit_word,
  input  logic         record_end,
  output logic         empty,

  output logic         qin_valid,
  output logic [127:0] qin_data,
  input  logic         qin_busy
);

  // Lanes 0 to 2 of every value beat go to one shift register. Lane 3 is
  // only used by the B00 beats (every third beat from beat 3), whose W values
  // go to a short one.
  localparam int unsigned BEATS   = 2 + 3 * 5;
  localparam int unsigned WEIGHTS = 5;

  localparam logic [1:0] STATE_EMPTY = 2'd0;
  localparam logic [1:0] STATE_FILL  = 2'd1;
  localparam logic [1:0] STATE_ALIGN = 2'd2;
  localparam logic [1:0] STATE_SEND  = 2'd3;

  logic [1:0]                state;
  logic [57:0]               header_word;
  logic [4:0]                lane_shifts;
  logic [2:0]                weight_shifts;
  logic [4:0]                send_index;
  logic [4:0]                last_index;
  logic [1:0]                send_phase;
  logic                      send;
  logic                      lane_shift;
  logic                      weight_shift;
  logic [BEATS - 1:0][95:0]  lanes;
  logic [WEIGHTS - 1:0][31:0] weights;

  assign empty = state == STATE_EMPTY;

  // record length 3 + 3n beats, n from the header
  assign last_index = 5'd2 + 5'd3 * {2'd0, header_word[16:14]};

  always_ff @(posedge clk) begin
    if (header_valid) begin
      header_word <= header;
    end
  end

  // ===========================================================================
  // Fill, align and send states
  // ===========================================================================

  // After a record is complete, both shift registers are shifted on until
  // beat 1 sits at their head. Every record therefore takes 17 lane shifts
  // and 5 weight shifts before it is sent, whatever its root count.
  logic lane_aligned;
  logic weight_aligned;

  assign lane_aligned = lane_shifts == 5'(BEATS);
  assign weight_aligned = weight_shifts == 3'(WEIGHTS);
  assign send = state == STATE_SEND && !qin_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_EMPTY;
      lane_shifts <= '0;
      weight_shifts <= '0;
      send_index <= '0;
      send_phase <= '0;
      qin_valid <= 1'b0;
    end else begin
      qin_valid <= send;
      if (header_valid) begin
        lane_shifts <= '0;
        weight_shifts <= '0;
      end else if (state != STATE_SEND) begin
        if (lane_shift && !lane_aligned) begin
          lane_shifts <= lane_shifts + 5'd1;
        end
        if (weight_shift && !weight_aligned) begin
          weight_shifts <= weight_shifts + 3'd1;
        end
      end
      case (state)
        STATE_EMPTY: begin
          if (header_valid) begin
            state <= STATE_FILL;
          end
        end
        STATE_FILL: begin
          if (record_end) begin
            state <= STATE_ALIGN;
          end
        end
        STATE_ALIGN: begin
          if (lane_aligned && weight_aligned) begin
            state <= STATE_SEND;
            send_index <= '0;
            send_phase <= '0;
          end
        end
        default: begin
          if (send) begin
            send_index <= send_index + 5'd1;
            send_phase <= send_phase == 2'd2 ? 2'd0 : send_phase + 2'd1;
            if (send_index == last_index) begin
              state <= STATE_EMPTY;
            end
          end
        end
      endcase
    end
  end

  // ===========================================================================
  // Shift registers
  // ===========================================================================

  // send_phase is 0 on the header and on beats 3, 6, 9, 12 and 15
  logic send_beat;
  logic send_weight;

  assign send_beat = send && send_index != 5'd0;
  assign send_weight = send_beat && send_phase == 2'd0;
  assign lane_shift = commit || (state == STATE_ALIGN && !lane_aligned) || send_beat;
  assign weight_shift = (commit && commit_four) || (state == STATE_ALIGN && !weight_aligned) || send_weight;

  // Each shift register runs on its own gated clock, so no stored bit needs
  // an enable multiplexer. The tail takes a staging word that is not written
  // on the edge that shifts it in.
  //
  // Every shift inverts the word. The kit's flops have only an inverted
  // output, so each flop then takes the previous flop's output without an
  // inverter in between. Every word enters at an even position and leaves
  // from position 0, so it leaves true.
  logic lane_clk;
  logic weight_clk;

  eri_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_shift),
    .test_enable (test_mode),
    .gated_clk   (lane_clk)
  );

  eri_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (weight_shift),
    .test_enable (test_mode),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge lane_clk) begin
    lanes[BEATS - 1] <= commit_word[95:0];
    for (int beat = 0; beat < BEATS - 1; beat++) begin
      lanes[beat] <= ~lanes[beat + 1];
    end
  end

  always_ff @(posedge weight_clk) begin
    weights[WEIGHTS - 1] <= commit_word[127:96];
    for (int weight = 0; weight < WEIGHTS - 1; weight++) begin
      weights[weight] <= ~weights[weight + 1];
    end
  end

  // ===========================================================================
  // Link register
  // ===========================================================================

  // The link register follows the beat due next for the whole send, so the
  // busy input reaches only the state and the shift enables.
  always_ff @(posedge clk) begin
    if (state == STATE_SEND) begin
      if (send_index == 5'd0) begin
        qin_data <= {70'd0, header_word};
      end else if (send_phase == 2'd0) begin
        qin_data <= {weights[0], lanes[0]};
      end else begin
        qin_data <= {32'd0, lanes[0]};
      end
    end
  end

endmodule
