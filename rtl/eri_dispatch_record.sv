// -----------------------------------------------------------------------------
// eri_dispatch_record.sv
// One-record buffer and quartet link sender of a slice
// -----------------------------------------------------------------------------

module eri_dispatch_record (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         header_valid,
  input  logic [57:0]  header,
  input  logic         value_valid,
  input  logic [31:0]  value,
  input  logic         record_end,
  output logic         empty,

  output logic         qin_valid,
  output logic [127:0] qin_data,
  input  logic         qin_busy
);

  localparam int unsigned BEATS = 3 + 3 * 5;

  // Beats 1 and 2 and the C00 and D00 beats of each root carry three values
  // and a zero fourth lane, which is neither stored nor compared.
  function automatic logic padded(input int beat);
    padded = beat < 3 || (beat - 3) % 3 != 0;
  endfunction

  logic                      filling;
  logic                      sending;
  logic [57:0]               header_word;
  logic [6:0]                value_index;
  logic [4:0]                value_beat;
  logic [1:0]                value_lane;
  logic [127:0]              staging;
  logic                      commit;
  logic [4:0]                commit_beat;
  logic [BEATS - 1:1][127:0] beats;
  logic [BEATS - 1:1][127:0] beat_word;
  logic [4:0]                send_index;
  logic [4:0]                last_index;
  logic                      send;

  assign empty = !filling && !sending;
  assign value_beat = 5'd1 + 5'(value_index >> 2);
  assign value_lane = value_index[1:0];

  // record length 3 + 3n beats, n from the header
  assign last_index = 5'd2 + 5'd3 * {2'd0, header_word[16:14]};

  // ===========================================================================
  // Fill: values gather in a staging beat, which is copied out when complete
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (header_valid) begin
      header_word <= header;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_index <= '0;
      commit <= 1'b0;
      commit_beat <= '0;
    end else begin
      commit <= value_valid && value_lane == (padded(int'(value_beat)) ? 2'd2 : 2'd3);
      commit_beat <= value_beat;
      if (header_valid) begin
        value_index <= '0;
      end else if (value_valid) begin
        value_index <= value_index + 7'd1;
      end
    end
  end

  // One enable per lane rather than a variable part-select. Yosys writes the
  // latter as a negative-offset select, which Verilator reads as lane 0.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (value_valid && value_lane == 2'(lane)) begin
        staging[32 * lane +: 32] <= value;
      end
    end
  end

  // Each beat register is clocked only when its beat is copied in, which
  // saves an enable multiplexer on every stored bit.
  for (genvar beat = 1; beat < BEATS; beat++) begin : store
    logic beat_clk;

    eri_clock_gate u_gate (
      .clk         (clk),
      .enable      (commit && commit_beat == 5'(beat)),
      .test_enable (test_mode),
      .gated_clk   (beat_clk)
    );

    if (padded(beat)) begin : three
      always_ff @(posedge beat_clk) begin
        beats[beat][95:0] <= staging[95:0];
      end
      assign beat_word[beat] = {32'd0, beats[beat][95:0]};
    end else begin : four
      always_ff @(posedge beat_clk) begin
        beats[beat] <= staging;
      end
      assign beat_word[beat] = beats[beat];
    end
  end

  // Padding values must be zero, so dropping them loses nothing.
  always_ff @(posedge clk) begin
    if (value_valid && padded(int'(value_beat)) && value_lane == 2'd3) begin
      assert (value == 32'd0);
    end
  end

  // ===========================================================================
  // Send one beat per cycle while the receiver is not busy
  // ===========================================================================

  assign send = sending && !qin_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling <= 1'b0;
      sending <= 1'b0;
      send_index <= '0;
      qin_valid <= 1'b0;
    end else begin
      qin_valid <= send;
      if (header_valid) begin
        filling <= 1'b1;
      end else if (record_end) begin
        filling <= 1'b0;
        sending <= 1'b1;
        send_index <= '0;
      end else if (send) begin
        send_index <= send_index + 5'd1;
        if (send_index == last_index) begin
          sending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      if (send_index == 5'd0) begin
        qin_data <= {70'd0, header_word};
      end else begin
        qin_data <= beat_word[send_index];
      end
    end
  end

endmodule
