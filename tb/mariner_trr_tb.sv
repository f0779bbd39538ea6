module mariner_trr_tb;

  // SIZES
  localparam int BEAT_WORDS    = 1 << 18;
  localparam int RECORD_WORDS  = 1 << 13;
  localparam int SEGMENTS      = 16;
  localparam int LINES         = 4096;
  localparam int SILENCE_LIMIT = 20000;   // cycles without an output beat
  localparam int TAIL_CYCLES   = 600;     // quiet cycles after the last segment

  localparam logic [35:0] BEAT_MARK   = 36'h8_0000_0000;
  localparam logic [67:0] RECORD_MARK = 68'h1_0000_0000_0000_0000;

  // source and sink behaviour
  typedef enum int {GAP_NONE, GAP_PACED, GAP_INPUT, GAP_RANDOM} gap_mode_t;
  typedef enum int {READY_HIGH, READY_DROPS, READY_LOW} ready_mode_t;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        s_ref_tvalid = 1'b0;
  wire         s_ref_tready;
  logic        s_ref_tlast = 1'b0;
  logic        s_ref_tuser = 1'b0;
  logic [31:0] s_ref_tdata = '0;
  wire         m_ref_tvalid;
  logic        m_ref_tready = 1'b0;
  wire         m_ref_tlast;
  wire         m_ref_tuser;
  wire  [31:0] m_ref_tdata;
  logic        traj_valid = 1'b0;
  wire         traj_ready;
  logic [63:0] traj_data = '0;
  wire  [7:0]  scan_out;

  mariner_trr dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out),
    .s_ref_tvalid (s_ref_tvalid),
    .s_ref_tready (s_ref_tready),
    .s_ref_tlast  (s_ref_tlast),
    .s_ref_tuser  (s_ref_tuser),
    .s_ref_tdata  (s_ref_tdata),
    .m_ref_tvalid (m_ref_tvalid),
    .m_ref_tready (m_ref_tready),
    .m_ref_tlast  (m_ref_tlast),
    .m_ref_tuser  (m_ref_tuser),
    .m_ref_tdata  (m_ref_tdata),
    .traj_valid   (traj_valid),
    .traj_ready   (traj_ready),
    .traj_data    (traj_data)
  );

  // CLOCK
  real period_ns = 0.888;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // VECTORS
  logic [35:0] ref_words [BEAT_WORDS];
  logic [35:0] out_words [BEAT_WORDS];
  logic [67:0] traj_words [RECORD_WORDS];

  int ref_first [SEGMENTS];
  int ref_last [SEGMENTS];
  int out_first [SEGMENTS];
  int out_last [SEGMENTS];
  int traj_first [SEGMENTS];
  int traj_last [SEGMENTS];
  int segment_count;
  int ref_word_count;

  // RUN STATE
  string       test_name = "workload";
  int          seed = 1;
  longint      cycle_count = 0;
  longint      cycle_budget = 100000;
  longint      last_activity = 0;
  bit          failed = 1'b0;
  gap_mode_t   gap_mode = GAP_NONE;
  ready_mode_t ready_mode = READY_HIGH;
  int          drop_rate = 6;

  // reset
  int          reset_cycles_left = 0;
  bit  [7:0]   rst_history = '1;         // [0] is the current sample
  int          reset_lag = 2;             // samples from rst_n low to ready and valid low
  int          minimum_reset = 1;         // shortest reset that a run applies
  bit          in_reset = 1'b0;
  longint      switch_cycle = -1;
  bit          reset_done_once = 1'b0;
  int          reset_count = 0;
  bit          trace = 1'b0;
  int          trace_left = 0;

  // reference source
  bit          ref_enabled = 1'b0;
  int          ref_ptr = 0;
  int          ref_stop = 0;
  bit          ref_gap_drawn = 1'b0;
  int          ref_gap_left = 0;
  int          ref_beat = 0;             // beat within the current packet
  bit          ref_packet_config = 1'b0;
  int          ref_lines = 0;            // pixel packets accepted in this segment
  longint      line_start_cycle [LINES];
  bit [255:0]  paced_mask = '0;

  // trajectory source
  bit          traj_enabled = 1'b0;
  int          traj_ptr = 0;
  int          traj_stop = 0;

  // output sink and checker
  int          drop_left = 0;
  int          out_segment = -1;
  int          out_ptr = 0;
  int          out_stop = 0;
  int          out_beats = 0;
  bit          hold_pending = 1'b0;
  logic [33:0] hold_beat = '0;

  // FAILURE
  task automatic fail(string reason);
    if (failed)
      return;
    $display("cycle %0d: %s", cycle_count, reason);
    $display("BENCH FAIL %s", reason);
    failed = 1'b1;
    $finish;
  endtask

  // VECTOR LOADING
  function automatic bit file_exists(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string   path;
    int      words;
    int      count;

    path = {"tests/cases/", name, ".ref"};
    if (!file_exists(path))
      fail({"missing vector file ", path});
    if (failed)
      return;
    $readmemh(path, ref_words);
    path = {"tests/cases/", name, ".out"};
    if (!file_exists(path))
      fail({"missing vector file ", path});
    if (failed)
      return;
    $readmemh(path, out_words);
    path = {"tests/cases/", name, ".traj"};
    if (!file_exists(path))
      fail({"missing vector file ", path});
    if (failed)
      return;
    $readmemh(path, traj_words);

    // reference segments
    words = int'(ref_words[0]);
    if (words < 1 || words >= BEAT_WORDS)
      fail($sformatf("%s.ref: bad word count %0d", name, words));
    if (failed)
      return;
    if (ref_words[words] !== BEAT_MARK)
      fail($sformatf("%s.ref: last word is not a segment marker", name));
    if (failed)
      return;
    ref_word_count = words;
    count = 0;
    ref_first[0] = 1;
    for (int index = 1; index <= words; index++) begin
      if (ref_words[index] === BEAT_MARK) begin
        if (count >= SEGMENTS)
          fail($sformatf("%s.ref: more than %0d segments", name, SEGMENTS));
        ref_last[count] = index;
        count++;
        if (count < SEGMENTS)
          ref_first[count] = index + 1;
      end
    end
    segment_count = count;

    // expected output segments
    words = int'(out_words[0]);
    if (words < 1 || words >= BEAT_WORDS)
      fail($sformatf("%s.out: bad word count %0d", name, words));
    if (failed)
      return;
    if (out_words[words] !== BEAT_MARK)
      fail($sformatf("%s.out: last word is not a segment marker", name));
    if (failed)
      return;
    count = 0;
    out_first[0] = 1;
    for (int index = 1; index <= words; index++) begin
      if (out_words[index] === BEAT_MARK) begin
        if (count >= segment_count)
          fail($sformatf("%s.out: more segments than %s.ref", name, name));
        out_last[count] = index;
        count++;
        if (count < SEGMENTS)
          out_first[count] = index + 1;
      end
    end
    if (count != segment_count)
      fail($sformatf("%s.out: %0d segments, %s.ref has %0d", name, count, name, segment_count));

    // record segments
    words = int'(traj_words[0]);
    if (words < 1 || words >= RECORD_WORDS)
      fail($sformatf("%s.traj: bad word count %0d", name, words));
    if (failed)
      return;
    if (traj_words[words] !== RECORD_MARK)
      fail($sformatf("%s.traj: last word is not a segment marker", name));
    if (failed)
      return;
    count = 0;
    traj_first[0] = 1;
    for (int index = 1; index <= words; index++) begin
      if (traj_words[index] === RECORD_MARK) begin
        if (count >= segment_count)
          fail($sformatf("%s.traj: more segments than %s.ref", name, name));
        traj_last[count] = index;
        count++;
        if (count < SEGMENTS)
          traj_first[count] = index + 1;
      end
    end
    if (count != segment_count)
      fail($sformatf("%s.traj: %0d segments, %s.ref has %0d", name, count, name, segment_count));

    $display("case %s: %0d segments, %0d input words", name, segment_count, ref_word_count);
  endtask

  // GAP POLICY
  function automatic int random_below(int limit);
    return int'($urandom % limit);
  endfunction

  function automatic void new_paced_mask();
    int placed;
    int position;
    paced_mask = '0;
    placed = 0;
    while (placed < 16) begin
      position = random_below(256);
      if (!paced_mask[position]) begin
        paced_mask[position] = 1'b1;
        placed++;
      end
    end
  endfunction

  function automatic int draw_ref_gap();
    bit config_beat;
    int beat;
    beat = ref_beat;
    config_beat = (beat == 0) ? ref_words[ref_ptr][33] : ref_packet_config;
    case (gap_mode)
      GAP_PACED: begin
        if (config_beat)
          return 0;
        if (beat == 0)
          new_paced_mask();
        return (beat < 256 && paced_mask[beat]) ? 1 : 0;
      end
      GAP_INPUT: begin
        if (config_beat)
          return (random_below(4) == 0) ? 1 + random_below(3) : 0;
        if (beat <= 3 || beat == 99 || beat == 254)
          return 1 + random_below(5);
        return (random_below(10) == 0) ? 1 + random_below(5) : 0;
      end
      GAP_RANDOM: begin
        return (random_below(12) == 0) ? 1 + random_below(4) : 0;
      end
      default: return 0;
    endcase
  endfunction

  // DRIVE (falling edge)
  task automatic drive();
    // reset
    if (reset_cycles_left > 0) begin
      rst_n = 1'b0;
      reset_cycles_left--;
    end else begin
      rst_n = 1'b1;
    end

    // reference source
    if (ref_enabled && ref_ptr < ref_stop) begin
      if (!ref_gap_drawn) begin
        ref_gap_left = draw_ref_gap();
        ref_gap_drawn = 1'b1;
      end
      if (ref_gap_left > 0) begin
        ref_gap_left--;
        s_ref_tvalid = 1'b0;
      end else begin
        s_ref_tvalid = 1'b1;
        s_ref_tuser = ref_words[ref_ptr][33];
        s_ref_tlast = ref_words[ref_ptr][32];
        s_ref_tdata = ref_words[ref_ptr][31:0];
      end
    end else begin
      s_ref_tvalid = 1'b0;
    end

    // trajectory source
    if (traj_enabled && traj_ptr < traj_stop) begin
      traj_valid = 1'b1;
      traj_data = traj_words[traj_ptr][63:0];
    end else begin
      traj_valid = 1'b0;
    end

    // output sink
    case (ready_mode)
      READY_HIGH: m_ref_tready = 1'b1;
      READY_LOW: m_ref_tready = 1'b0;
      default: begin
        if (drop_left > 0) begin
          m_ref_tready = 1'b0;
          drop_left--;
        end else begin
          m_ref_tready = 1'b1;
          if (random_below(drop_rate) == 0)
            drop_left = 1 + random_below(2);
          else if (random_below(400) == 0)
            drop_left = 8 + random_below(40);
        end
      end
    endcase
  endtask

  // rst_n low in any of the given past samples
  function automatic bit reset_within(int first, int last);
    for (int age = first; age <= last; age++)
      if (!rst_history[age])
        return 1'b1;
    return 1'b0;
  endfunction

  // SAMPLE (rising edge)
  task automatic sample();
    logic [35:0] got;
    logic [35:0] expected;

    cycle_count++;
    rst_history = {rst_history[6:0], rst_n};

    // optional trace around resets
    if (!rst_n)
      trace_left = 12;
    if (trace && trace_left > 0) begin
      trace_left--;
      $display("trace %0d: rst_n %b s_ref %b/%b traj %b/%b m_ref %b/%b", cycle_count, rst_n,
               s_ref_tvalid, s_ref_tready, traj_valid, traj_ready, m_ref_tvalid, m_ref_tready);
    end

    // reset window, from the edge after rst_n is sampled low
    if (!rst_history[reset_lag]) begin
      if (m_ref_tvalid !== 1'b0)
        fail($sformatf("m_ref_tvalid not low %0d samples after rst_n was sampled low", reset_lag));
      if (s_ref_tready !== 1'b0)
        fail($sformatf("s_ref_tready not low %0d samples after rst_n was sampled low", reset_lag));
      if (traj_ready !== 1'b0)
        fail($sformatf("traj_ready not low %0d samples after rst_n was sampled low", reset_lag));
    end

    // unknown values
    if (reset_done_once) begin
      if ($isunknown(m_ref_tvalid))
        fail("m_ref_tvalid unknown");
      if ($isunknown(s_ref_tready))
        fail("s_ref_tready unknown");
      if ($isunknown(traj_ready))
        fail("traj_ready unknown");
      if (m_ref_tvalid && $isunknown({m_ref_tuser, m_ref_tlast, m_ref_tdata}))
        fail("m_ref_tdata, m_ref_tlast or m_ref_tuser unknown while m_ref_tvalid is high");
    end

    // output stability
    if (hold_pending && !reset_within(1, reset_lag)) begin
      if (m_ref_tvalid !== 1'b1)
        fail("m_ref_tvalid fell before m_ref_tready");
      if ({m_ref_tuser, m_ref_tlast, m_ref_tdata} !== hold_beat)
        fail($sformatf("output beat changed while stalled: %09h became %09h",
                       hold_beat, {m_ref_tuser, m_ref_tlast, m_ref_tdata}));
    end
    hold_pending = reset_done_once && m_ref_tvalid === 1'b1 && m_ref_tready === 1'b0;
    hold_beat = {m_ref_tuser, m_ref_tlast, m_ref_tdata};

    // output beat
    if (out_segment >= 0 && m_ref_tvalid === 1'b1 && m_ref_tready === 1'b1) begin
      got = {2'b00, m_ref_tuser, m_ref_tlast, m_ref_tdata};
      if (out_ptr >= out_stop)
        fail($sformatf("segment %0d: extra output beat %09h after %0d expected beats",
                       out_segment, got, out_stop - out_first[out_segment]));
      expected = out_words[out_ptr];
      if (got !== expected)
        fail($sformatf("segment %0d beat %0d (output line %0d beat %0d if no readback beats came before): expected %09h, got %09h",
                       out_segment, out_ptr - out_first[out_segment],
                       (out_ptr - out_first[out_segment]) / 256,
                       (out_ptr - out_first[out_segment]) % 256, expected, got));
      out_ptr++;
      out_beats++;
      last_activity = cycle_count;
    end

    // reference transfer
    if (s_ref_tvalid && s_ref_tready === 1'b1) begin
      if (ref_beat == 0) begin
        ref_packet_config = ref_words[ref_ptr][33];
        if (!ref_packet_config) begin
          if (ref_lines < LINES)
            line_start_cycle[ref_lines] = cycle_count;
          ref_lines++;
        end
      end
      ref_beat = ref_words[ref_ptr][32] ? 0 : ref_beat + 1;
      ref_ptr++;
      ref_gap_drawn = 1'b0;
    end

    // trajectory transfer
    if (traj_valid && traj_ready === 1'b1)
      traj_ptr++;

    // A reset moves the checker to the next segment once m_ref_tvalid must be
    // low, because beats that complete before then belong to the old stream.
    if (!rst_n) begin
      last_activity = cycle_count;
      if (!in_reset) begin
        in_reset = 1'b1;
        switch_cycle = cycle_count + reset_lag - 1;
      end
    end else begin
      in_reset = 1'b0;
    end
    if (cycle_count == switch_cycle) begin
      if (out_segment + 1 >= segment_count)
        fail("more resets than segments in the case");
      out_segment++;
      out_ptr = out_first[out_segment];
      out_stop = out_last[out_segment];
      reset_count++;
      hold_pending = 1'b0;
    end
    if (!reset_within(0, reset_lag) && reset_count > 0)
      reset_done_once = 1'b1;

    // watchdog
    if (cycle_count - last_activity > SILENCE_LIMIT) begin
      if (out_segment < 0)
        fail($sformatf("no output beat for %0d cycles", SILENCE_LIMIT));
      else
        fail($sformatf("no output beat for %0d cycles (segment %0d, %0d of %0d beats)",
                       SILENCE_LIMIT, out_segment, out_ptr - out_first[out_segment],
                       out_stop - out_first[out_segment]));
    end
    if (cycle_count > cycle_budget)
      fail($sformatf("cycle budget of %0d exceeded", cycle_budget));
  endtask

  task automatic cycle();
    @(negedge clk);
    drive();
    @(posedge clk);
    sample();
  endtask

  // SCENARIO STEPS
  task automatic cycles(int count);
    repeat (count) cycle();
  endtask

  task automatic reset_block(int length);
    if (length < minimum_reset)
      length = minimum_reset;
    reset_cycles_left = length;
    cycles(length);
  endtask

  task automatic start_reference(int segment);
    ref_enabled = 1'b1;
    ref_ptr = ref_first[segment];
    ref_stop = ref_last[segment];
    ref_gap_drawn = 1'b0;
    ref_beat = 0;
    ref_packet_config = 1'b0;
    ref_lines = 0;
  endtask

  task automatic start_trajectory(int segment);
    traj_enabled = 1'b1;
    traj_ptr = traj_first[segment];
    traj_stop = traj_last[segment];
  endtask

  task automatic start_segment(int segment);
    start_reference(segment);
    start_trajectory(segment);
  endtask

  function automatic bit segment_done();
    return out_segment >= 0 && out_ptr == out_stop;
  endfunction

  task automatic wait_segment_done();
    while (!segment_done())
      cycle();
  endtask

  task automatic wait_output_beats(int count);
    while (out_ptr - out_first[out_segment] < count)
      cycle();
  endtask

  // wait until a given beat of a given pixel line is accepted
  task automatic wait_line_beat(int line, int beat);
    while (!(ref_lines > line + 1 || (ref_lines == line + 1 && !ref_packet_config && ref_beat >= beat)))
      cycle();
  endtask

  // After a reset the renderer may finish the pixel packet that it was in and
  // send some more whole pixel packets, but never a configuration packet.
  task automatic finish_old_packets(int extra_packets);
    int stop;
    stop = ref_ptr;
    if (ref_beat != 0 && ref_packet_config) begin
      ref_stop = ref_ptr;
      return;
    end
    if (ref_beat != 0) begin
      while (stop < ref_stop && !ref_words[stop][32])
        stop++;
      if (stop < ref_stop)
        stop++;
    end
    for (int packet = 0; packet < extra_packets; packet++) begin
      if (stop >= ref_stop || ref_words[stop][33])
        break;
      while (stop < ref_stop && !ref_words[stop][32])
        stop++;
      if (stop < ref_stop)
        stop++;
    end
    ref_stop = stop;
    while (ref_ptr < ref_stop)
      cycle();
  endtask

  task automatic finish_run();
    if (out_segment != segment_count - 1)
      fail($sformatf("ended in segment %0d of %0d", out_segment, segment_count));
    if (!segment_done())
      fail("last segment incomplete");
    cycles(TAIL_CYCLES);
    $display("%0d output beats checked, %0d resets, %0d cycles", out_beats, reset_count, cycle_count);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // cycles per line from the first beats of lines 16 apart
  task automatic report_rate(string figure);
    int  first_line;
    int  last_line;
    real rate;
    first_line = 4;
    last_line = first_line + 16;
    if (ref_lines <= last_line) begin
      first_line = 1;
      last_line = ref_lines - 1;
    end
    if (last_line <= first_line)
      fail("too few lines to measure the line rate");
    rate = real'(line_start_cycle[last_line] - line_start_cycle[first_line]) / real'(last_line - first_line);
    $display("lines %0d to %0d: first beats at cycles %0d and %0d", first_line, last_line,
             line_start_cycle[first_line], line_start_cycle[last_line]);
    $display("FIGURE %s %0.2f", figure, rate);
  endtask

  // TESTS
  task automatic run_segments_in_turn();
    for (int segment = 0; segment < segment_count; segment++) begin
      reset_block(segment == 0 ? 4 : 2 + segment % 3);
      start_segment(segment);
      wait_segment_done();
    end
  endtask

  task automatic test_workload(gap_mode_t mode, string figure);
    gap_mode = mode;
    reset_block(4);
    start_segment(0);
    wait_segment_done();
    report_rate(figure);
  endtask

  // three records wait at reset release, and the renderer starts late
  task automatic test_traj_queue();
    for (int segment = 0; segment < segment_count; segment++) begin
      reset_block(segment == 0 ? 4 : 2 + segment % 2);
      if (segment % 2 == 0) begin
        start_trajectory(segment);
        cycles(40 + 37 * segment);
        start_reference(segment);
      end else begin
        start_reference(segment);
        cycles(300 + 20 * segment);
        start_trajectory(segment);
      end
      wait_segment_done();
    end
  endtask

  // one-cycle reset in a long output stall, with every pipeline frozen
  task automatic test_reset_stall();
    reset_block(4);
    start_segment(0);
    wait_output_beats(256 + 100);
    ready_mode = READY_LOW;
    cycles(50);
    reset_block(1);
    traj_enabled = 1'b0;
    finish_old_packets(0);
    cycles(200);
    start_segment(1);
    cycles(400);
    ready_mode = READY_HIGH;
    wait_output_beats(600);
    ready_mode = READY_LOW;
    cycles(1000);
    reset_block(1);
    ready_mode = READY_HIGH;
    traj_enabled = 1'b0;
    finish_old_packets(1);
    cycles(3);
    start_segment(2);
    wait_segment_done();
    ready_mode = READY_LOW;
    cycles(300);
    reset_block(1);
    cycles(2);
    ready_mode = READY_HIGH;
    start_segment(3);
    wait_segment_done();
  endtask

  // resets in mid-line and right after TLAST, with every port busy around them
  task automatic test_reset_midline();
    reset_block(4);
    start_segment(0);

    // mid-line, renderer goes on with the rest of the line
    wait_line_beat(5, 100);
    reset_block(3);
    start_trajectory(1);
    finish_old_packets(0);
    start_reference(1);

    // right after TLAST, next segment offered in the first cycle with rst_n high
    while (!(ref_lines == 5 && ref_beat == 0))
      cycle();
    reset_block(2);
    start_segment(2);

    // right after TLAST, one more whole pixel packet that must be dropped
    while (!(ref_lines == 4 && ref_beat == 0))
      cycle();
    reset_block(2);
    start_trajectory(3);
    finish_old_packets(1);
    start_reference(3);
    wait_segment_done();
  endtask

  // MAIN
  initial begin
    string case_name;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));

    // Options for diagnosis only: +trace prints the handshakes around every
    // reset, and +reset_lag=N with +minimum_reset=N try a later reset response.
    trace = $test$plusargs("trace");
    void'($value$plusargs("reset_lag=%d", reset_lag));
    void'($value$plusargs("minimum_reset=%d", minimum_reset));
    void'($urandom(seed));

    case (test_name)
      "workload", "paced", "input_gaps", "output_stalls": case_name = "workload";
      "traj_queue", "reset_stall", "reset_midline": case_name = "reset";
      "config", "arith", "history", "swaths": case_name = test_name;
      default: fail({"unknown test ", test_name});
    endcase
    $display("test %s, case %s, seed %0d, period %0.3f ns", test_name, case_name, seed, period_ns);
    load_case(case_name);
    cycle_budget = 40000 + 8 * longint'(ref_word_count);

    case (test_name)
      "workload": test_workload(GAP_NONE, "cycles_per_line");
      "paced": test_workload(GAP_PACED, "paced_cycles_per_line");
      "input_gaps": begin
        gap_mode = GAP_INPUT;
        run_segments_in_turn();
      end
      "output_stalls": begin
        ready_mode = READY_DROPS;
        run_segments_in_turn();
      end
      "traj_queue": test_traj_queue();
      "reset_stall": test_reset_stall();
      "reset_midline": test_reset_midline();
      // Idle input cycles stall the pipeline in every phase of a job with a full
      // record history, so the trajectory read hold is used on real records.
      "history": begin
        gap_mode = GAP_PACED;
        run_segments_in_turn();
      end
      "config": begin
        gap_mode = GAP_RANDOM;
        ready_mode = READY_DROPS;
        drop_rate = 10;
        run_segments_in_turn();
      end
      default: run_segments_in_turn();
    endcase
    finish_run();
  end

endmodule
