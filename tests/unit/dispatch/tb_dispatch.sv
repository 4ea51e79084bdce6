// -----------------------------------------------------------------------------
// tb_dispatch.sv
// Unit testbench of the dispatcher and root-weight engine
// -----------------------------------------------------------------------------

module tb_dispatch;

  localparam int MAX_BEATS = 1 << 18;

  // ===========================================================================
  // Clock, reset and settings
  // ===========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  string packet_file;
  string scale_file;
  string log_file;
  int    beat_total;
  int    busy_percent;
  int    drain_percent;
  int    gap_max;
  int    compute_max;
  int    done_max;
  int    sustained;
  int    cycle_limit;
  int    log_fd;
  longint cycle;

  logic [259:0] packet_beats [MAX_BEATS];
  logic [7:0]   scales [81];

  initial begin
    if (!$value$plusargs("packets=%s", packet_file)) $fatal(1, "no +packets");
    if (!$value$plusargs("beats=%d", beat_total)) $fatal(1, "no +beats");
    if (!$value$plusargs("scales=%s", scale_file)) $fatal(1, "no +scales");
    if (!$value$plusargs("log=%s", log_file)) $fatal(1, "no +log");
    if (!$value$plusargs("busy=%d", busy_percent)) busy_percent = 0;
    if (!$value$plusargs("drain=%d", drain_percent)) drain_percent = 100;
    if (!$value$plusargs("gap=%d", gap_max)) gap_max = 0;
    if (!$value$plusargs("compute=%d", compute_max)) compute_max = 0;
    if (!$value$plusargs("done=%d", done_max)) done_max = 0;
    if (!$value$plusargs("sustained=%d", sustained)) sustained = 0;
    if (!$value$plusargs("limit=%d", cycle_limit)) cycle_limit = 1000000;
    $readmemh(packet_file, packet_beats, 0, beat_total - 1);
    $readmemh(scale_file, scales);
    log_fd = $fopen(log_file, "w");
    if (log_fd == 0) $fatal(1, "cannot write %s", log_file);
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
  end

  always @(posedge clk) begin
    cycle <= rst_n ? cycle + 1 : 0;
  end

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic              pub_valid;
  logic [2:0]        pub_slot;
  logic [3:0]        pub_beats;
  logic              pub_overflow;
  logic              pub_take;
  logic              slot_rd_en;
  logic [5:0]        slot_rd_addr;
  logic [255:0]      slot_rd_data;
  logic              slot_free_valid;
  logic [2:0]        slot_free;
  logic [6:0]        scale_class;
  logic [7:0]        scale_value;
  logic              job_valid;
  logic [1:0]        job_slice;
  logic [11:0]       job_tag;
  logic [10:0]       job_first;
  logic [9:0]        job_count_m1;
  logic [7:0]        job_scale;
  logic [31:0]       job_roots;
  logic [3:0]        slice_job_done;
  logic              job_error;
  logic [3:0]        qin_valid;
  logic [3:0][127:0] qin_data;
  logic [3:0]        qin_busy;

  assign scale_value = scale_class < 7'd81 ? scales[scale_class] : 8'd0;

  eri_dispatch u_dispatch (
    .core_clk        (clk),
    .core_rst_n      (rst_n),
    .table_clk       (clk),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .pub_valid       (pub_valid),
    .pub_slot        (pub_slot),
    .pub_beats       (pub_beats),
    .pub_overflow    (pub_overflow),
    .pub_take        (pub_take),
    .slot_rd_en      (slot_rd_en),
    .slot_rd_addr    (slot_rd_addr),
    .slot_rd_data    (slot_rd_data),
    .slot_free_valid (slot_free_valid),
    .slot_free       (slot_free),
    .scale_class     (scale_class),
    .scale_value     (scale_value),
    .job_valid       (job_valid),
    .job_slice       (job_slice),
    .job_tag         (job_tag),
    .job_first       (job_first),
    .job_count_m1    (job_count_m1),
    .job_scale       (job_scale),
    .job_roots       (job_roots),
    .slice_job_done  (slice_job_done),
    .job_error       (job_error),
    .qin_valid       (qin_valid),
    .qin_data        (qin_data),
    .qin_busy        (qin_busy)
  );

  // ===========================================================================
  // Inbound crossing stand-in: eight slots, published in arrival order
  // ===========================================================================

  localparam int SLOT_FREE = 0;
  localparam int SLOT_PUBLISHED = 1;
  localparam int SLOT_TAKEN = 2;

  int           slot_state [8];
  logic [255:0] slot_store [8][8];
  int           slot_count [8];
  logic         slot_overflowed [8];
  int           published [$];
  int           feed_index;
  int           gap;
  logic [255:0] read_stage;

  initial begin
    for (int slot = 0; slot < 8; slot++) slot_state[slot] = SLOT_FREE;
    feed_index = 0;
    gap = 0;
    pub_valid = 1'b0;
    pub_slot = '0;
    pub_beats = '0;
    pub_overflow = 1'b0;
  end

  function automatic logic [255:0] noise();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) value[32 * word +: 32] = $urandom;
    return value;
  endfunction

  always @(posedge clk) begin
    int slot;
    int free_slots [$];
    int length;
    if (rst_n) begin
      // slot reads, data exactly two cycles later
      if (slot_rd_en) begin
        slot = int'(slot_rd_addr[5:3]);
        if (slot_state[slot] == SLOT_FREE) $fatal(1, "read of free slot %0d at cycle %0d", slot, cycle);
        if (int'(slot_rd_addr[2:0]) >= slot_count[slot]) $fatal(1, "read past stored beats of slot %0d at cycle %0d", slot, cycle);
        read_stage <= slot_store[slot][slot_rd_addr[2:0]];
      end else begin
        read_stage <= noise();
      end
      slot_rd_data <= read_stage;

      // take and free
      if (pub_take) begin
        if (published.size() == 0) $fatal(1, "pub_take with nothing published at cycle %0d", cycle);
        slot = published.pop_front();
        slot_state[slot] = SLOT_TAKEN;
        $fdisplay(log_fd, "T %0d %0d", cycle, slot);
      end
      if (slot_free_valid) begin
        if (slot_state[slot_free] != SLOT_TAKEN) $fatal(1, "free of slot %0d in state %0d at cycle %0d", slot_free, slot_state[slot_free], cycle);
        slot_state[slot_free] = SLOT_FREE;
        $fdisplay(log_fd, "F %0d %0d", cycle, slot_free);
      end

      // publish the next packet into a random free slot
      if (gap > 0) begin
        gap = gap - 1;
      end else if (feed_index < beat_total) begin
        free_slots = {};
        for (int index = 0; index < 8; index++) begin
          if (slot_state[index] == SLOT_FREE) free_slots.push_back(index);
        end
        if (free_slots.size() > 0) begin
          slot = free_slots[$urandom_range(free_slots.size() - 1)];
          length = 0;
          slot_overflowed[slot] = 1'b0;
          while (1) begin
            if (length < 8) slot_store[slot][length] = packet_beats[feed_index][255:0];
            else slot_overflowed[slot] = 1'b1;
            length++;
            feed_index++;
            if (packet_beats[feed_index - 1][256]) break;
          end
          slot_count[slot] = length > 8 ? 8 : length;
          slot_state[slot] = SLOT_PUBLISHED;
          published.push_back(slot);
          $fdisplay(log_fd, "P %0d %0d %0d", cycle, slot, length);
          gap = gap_max > 0 ? $urandom_range(gap_max) : 0;
        end
      end

      pub_valid <= published.size() > 0;
      if (published.size() > 0) begin
        pub_slot <= 3'(published[0]);
        pub_beats <= 4'(slot_count[published[0]]);
        pub_overflow <= slot_overflowed[published[0]];
      end
    end
  end

  // ===========================================================================
  // Slice stand-ins: two-entry link buffer, one record computing, one waiting
  // ===========================================================================

  logic [127:0] receive [4][$];
  int           assembled [4];
  int           record_length [4];
  logic [127:0] record_header [4];
  logic [127:0] waiting_header [4][$];
  int           compute_left [4];
  logic         computing [4];
  logic [127:0] computing_header [4];
  longint       done_at [4][$];

  initial begin
    for (int slice = 0; slice < 4; slice++) begin
      assembled[slice] = 0;
      computing[slice] = 1'b0;
      compute_left[slice] = 0;
    end
    qin_busy = '0;
    slice_job_done = '0;
  end

  function automatic int compute_cycles(logic [127:0] header);
    int roots;
    int count;
    roots = int'(header[16:14]);
    count = int'(header[49:40]) + 1;
    if (sustained != 0) return 2 * roots * count;
    return compute_max > 0 ? $urandom_range(compute_max) : 0;
  endfunction

  always @(posedge clk) begin
    logic [127:0] beat;
    int held;
    if (rst_n) begin
      for (int slice = 0; slice < 4; slice++) begin
        // link
        if (qin_valid[slice]) begin
          if (receive[slice].size() >= 2) $fatal(1, "qin overflow on slice %0d at cycle %0d", slice, cycle);
          receive[slice].push_back(qin_data[slice]);
          $fdisplay(log_fd, "Q %0d %0d %032x", cycle, slice, qin_data[slice]);
        end

        // assemble a record while the slice holds fewer than two
        held = (computing[slice] ? 1 : 0) + waiting_header[slice].size();
        if (receive[slice].size() > 0 && (assembled[slice] > 0 || held < 2) && $urandom_range(99) < drain_percent) begin
          beat = receive[slice].pop_front();
          if (assembled[slice] == 0) begin
            record_header[slice] = beat;
            record_length[slice] = 3 + 3 * int'(beat[16:14]);
          end
          assembled[slice]++;
          if (assembled[slice] == record_length[slice]) begin
            waiting_header[slice].push_back(record_header[slice]);
            assembled[slice] = 0;
          end
        end

        // compute
        if (computing[slice]) begin
          if (compute_left[slice] > 0) begin
            compute_left[slice]--;
          end else begin
            computing[slice] = 1'b0;
            $fdisplay(log_fd, "C %0d %0d end", cycle, slice);
            if (computing_header[slice][5]) begin
              if (sustained != 0) done_at[slice].push_back(cycle + 2 * (longint'(computing_header[slice][49:40]) + 1));
              else done_at[slice].push_back(cycle + (done_max > 0 ? $urandom_range(done_max) : 0));
            end
          end
        end
        if (!computing[slice] && waiting_header[slice].size() > 0) begin
          computing_header[slice] = waiting_header[slice].pop_front();
          computing[slice] = 1'b1;
          compute_left[slice] = compute_cycles(computing_header[slice]);
          $fdisplay(log_fd, "C %0d %0d start", cycle, slice);
        end

        // job done towards the dispatcher
        if (done_at[slice].size() > 0 && done_at[slice][0] <= cycle) begin
          void'(done_at[slice].pop_front());
          slice_job_done[slice] <= 1'b1;
          $fdisplay(log_fd, "D %0d %0d", cycle, slice);
        end else begin
          slice_job_done[slice] <= 1'b0;
        end

        qin_busy[slice] <= receive[slice].size() > 0 || $urandom_range(99) < busy_percent;
      end
    end
  end

  // ===========================================================================
  // Monitors and end of run
  // ===========================================================================

  logic all_quiet;
  int   quiet_cycles;

  always @(posedge clk) begin
    if (rst_n) begin
      if (job_valid) begin
        $fdisplay(log_fd, "J %0d %0d %0d %0d %0d %0d %0d", cycle, job_slice, job_tag, job_first, job_count_m1, job_scale, job_roots);
      end
      if (job_error) begin
        $fdisplay(log_fd, "E %0d", cycle);
      end
      if (u_dispatch.engine_start) begin
        $fdisplay(log_fd, "S %0d %0d %0d", cycle, u_dispatch.record_slice, u_dispatch.preload_slot);
      end
      if (u_dispatch.out_end) begin
        $fdisplay(log_fd, "X %0d %0d", cycle, u_dispatch.record_slice);
      end
      if (u_dispatch.u_tables.write) begin
        $fdisplay(log_fd, "W %0d %0d", cycle, u_dispatch.u_tables.write_row);
      end
    end
  end

  // Padding values of a record are the engine's R0, so dropping them loses
  // nothing. Preloads come only while the engine is idle, so its decode-stage
  // file read never meets one.
  always @(posedge clk) begin
    if (rst_n) begin
      if (u_dispatch.out_valid && u_dispatch.value_lane == 2'd3 && u_dispatch.value_phase != 2'd0) begin
        assert (u_dispatch.out_value == 32'd0)
          else $error("padding value %h is not zero", u_dispatch.out_value);
      end
      assert (!(u_dispatch.u_engine.load_valid && u_dispatch.u_engine.id_valid))
        else $error("preload while the engine decodes");
    end
  end

  // The file serves each port only its read set from the generated package.
  // A read outside it would be served only while the value is still
  // forwarded, so every issued read must lie in its set.
  localparam logic [2:0][63:0] READ_SETS = {eri_rw_pkg::RW_READS_C, eri_rw_pkg::RW_READS_B, eri_rw_pkg::RW_READS_A};

  always @(posedge clk) begin
    if (rst_n && u_dispatch.u_engine.issue) begin
      for (int port = 0; port < 3; port++) begin
        if (u_dispatch.u_engine.id_reads[port] && u_dispatch.u_engine.id_source[port] != 6'd0) begin
          assert (READ_SETS[port][u_dispatch.u_engine.id_source[port]])
            else $error("R%0d read on port %0d outside its read set", u_dispatch.u_engine.id_source[port], port);
        end
      end
    end
  end

  always_comb begin
    all_quiet = feed_index >= beat_total && published.size() == 0 && u_dispatch.engine_idle;
    for (int slot = 0; slot < 8; slot++) begin
      if (slot_state[slot] != SLOT_FREE) all_quiet = 1'b0;
    end
    for (int slice = 0; slice < 4; slice++) begin
      if (receive[slice].size() > 0 || assembled[slice] > 0 || waiting_header[slice].size() > 0 || computing[slice] || done_at[slice].size() > 0) all_quiet = 1'b0;
      if (!u_dispatch.record_empty[slice]) all_quiet = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      quiet_cycles <= 0;
    end else begin
      quiet_cycles <= all_quiet ? quiet_cycles + 1 : 0;
      if (quiet_cycles == 100) begin
        $fdisplay(log_fd, "END %0d", cycle);
        $fclose(log_fd);
        $finish;
      end
      if (cycle >= longint'(cycle_limit)) begin
        $fdisplay(log_fd, "TIMEOUT %0d", cycle);
        $fclose(log_fd);
        $finish;
      end
    end
  end

endmodule
