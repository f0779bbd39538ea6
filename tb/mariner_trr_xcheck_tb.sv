`timescale 1ns/1ps

module mariner_trr_xcheck_tb;

  // SIZES
  localparam int BEAT_WORDS   = 1 << 15;
  localparam int RECORD_WORDS = 1 << 10;
  localparam int SEGMENTS     = 16;
  localparam int RESET_CYCLES = 4;          // edges 0 to 3 sample rst_n low, so r = 4
  localparam int CHECK_EDGE   = RESET_CYCLES + 3;
  localparam int CUT_RESET    = 3;          // cycles of each reset between segments
  localparam int CUT_BEAT     = 100;        // beat of the segment's last line that the reset follows
  localparam int CYCLE_LIMIT  = 20000;

  localparam logic [35:0] BEAT_MARK   = 36'h8_0000_0000;
  localparam logic [67:0] RECORD_MARK = 68'h1_0000_0000_0000_0000;

  // DUT PORTS
  // Only the inputs are initialised. Every register of the design starts unknown.
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        s_ref_tvalid = 1'b0;
  wire         s_ref_tready;
  logic        s_ref_tlast = 1'b0;
  logic        s_ref_tuser = 1'b0;
  logic [31:0] s_ref_tdata = '0;
  wire         m_ref_tvalid;
  logic        m_ref_tready = 1'b1;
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

  always #0.444 clk = ~clk;

  // VECTORS
  // Words as written by the case generator: count first, {tuser, tlast, data} beats and
  // records, and a marker after every segment. Each segment starts from a reset.
  logic [35:0] ref_words [BEAT_WORDS];
  logic [35:0] out_words [BEAT_WORDS];
  logic [67:0] traj_words [RECORD_WORDS];

  string case_name = "tests/cases/workload";
  int    lines = 0;                         // 0 runs every segment in full
  int    segment_count;
  int    ref_first [SEGMENTS];
  int    ref_last [SEGMENTS];               // the marker, or the word after the chosen lines
  int    traj_first [SEGMENTS];
  int    traj_last [SEGMENTS];
  int    out_first [SEGMENTS];
  int    out_last [SEGMENTS];
  int    cut_word [SEGMENTS];               // input word whose transfer starts the reset
  int    cut_line [SEGMENTS];               // first word of the output line that the reset cuts
  int    out_total;
  bit    vectors_bad = 1'b0;

  function automatic string plural(int count);
    string ending;
    ending = count == 1 ? "" : "s";
    return ending;
  endfunction

  task automatic bad_vectors(string reason);
    if (!vectors_bad)
      $display("XCHECK FAIL %s: %s", case_name, reason);
    vectors_bad = 1'b1;
  endtask

  // segment bounds from the markers
  function automatic bit marker(int kind, int index);
    case (kind)
      0: return ref_words[index] === BEAT_MARK;
      1: return out_words[index] === BEAT_MARK;
      default: return traj_words[index] === RECORD_MARK;
    endcase
  endfunction

  task automatic find_segments(int kind, int words, output int count);
    int first;
    count = 0;
    first = 1;
    for (int index = 1; index <= words && !vectors_bad; index++) begin
      if (marker(kind, index)) begin
        if (count == SEGMENTS)
          bad_vectors($sformatf("more than %0d segments", SEGMENTS));
        else begin
          case (kind)
            0: begin ref_first[count] = first; ref_last[count] = index; end
            1: begin out_first[count] = first; out_last[count] = index; end
            default: begin traj_first[count] = first; traj_last[count] = index; end
          endcase
        end
        count++;
        first = index + 1;
      end
    end
  endtask

  initial begin
    int counts [3];
    int pixel_lines;
    int index;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("lines=%d", lines));
    $readmemh({case_name, ".ref"}, ref_words);
    $readmemh({case_name, ".out"}, out_words);
    $readmemh({case_name, ".traj"}, traj_words);
    if ($isunknown(ref_words[0]) || $isunknown(out_words[0]) || $isunknown(traj_words[0]))
      bad_vectors("vector files missing or unreadable");
    else begin
      for (int kind = 0; kind < 3; kind++)
        find_segments(kind, int'(kind == 0 ? ref_words[0] : kind == 1 ? out_words[0] : traj_words[0]), counts[kind]);
      if (counts[0] == 0 || counts[1] != counts[0] || counts[2] != counts[0])
        bad_vectors($sformatf("%0d, %0d and %0d segments in .ref, .out and .traj", counts[0], counts[1], counts[2]));
      segment_count = counts[0];
    end

    // the first lines only, up to the end of output line lines - 4
    if (!vectors_bad && lines > 0) begin
      if (segment_count != 1)
        bad_vectors("+lines needs a case of one segment");
      pixel_lines = 0;
      index = ref_first[0];
      while (pixel_lines < lines && index < ref_last[0]) begin
        if (ref_words[index][32] && !ref_words[index][33])
          pixel_lines++;
        index++;
      end
      if (pixel_lines < lines || traj_first[0] + lines > traj_last[0])
        bad_vectors($sformatf("fewer than %0d lines", lines));
      ref_last[0] = index;
      traj_last[0] = traj_first[0] + lines;
      pixel_lines = 0;
      index = out_first[0];
      while (pixel_lines < lines - 3 && index < out_last[0]) begin
        if (out_words[index][32] && !out_words[index][33])
          pixel_lines++;
        index++;
      end
      if (pixel_lines < lines - 3)
        bad_vectors($sformatf("fewer than %0d output lines", lines - 3));
      out_last[0] = index;
    end

    // A segment followed by another is cut by a reset after beat CUT_BEAT of its last
    // input line, while the output line that this input line carries is leaving.
    for (int segment = 0; segment + 1 < segment_count && !vectors_bad; segment++) begin
      index = ref_last[segment] - 1;
      while (index > ref_first[segment] && !ref_words[index - 1][32])
        index--;
      cut_word[segment] = index + CUT_BEAT;
      cut_line[segment] = out_last[segment] - 256;
      if (ref_words[index][33] || cut_word[segment] >= ref_last[segment] - 1)
        bad_vectors($sformatf("segment %0d does not end with a pixel line of more than %0d beats", segment, CUT_BEAT + 1));
      for (int word = cut_line[segment]; word < out_last[segment]; word++)
        if (cut_line[segment] < out_first[segment] || out_words[word][33] || out_words[word][32] != (word == out_last[segment] - 1))
          bad_vectors($sformatf("segment %0d does not end with an output line", segment));
    end

    out_total = 0;
    for (int segment = 0; segment < segment_count; segment++)
      out_total += out_last[segment] - out_first[segment];
    if (!vectors_bad)
      $display("xcheck: %s, %0d segment%s, %0d input beats, %0d records, %0d output beats in the vectors",
               case_name, segment_count, plural(segment_count), ref_last[segment_count - 1] - segment_count,
               traj_last[segment_count - 1] - segment_count, out_total);
  end

  // STIMULUS
  // Inputs change on the falling edge. Edge numbers count rising edges from the first one.
  // Each reset between segments starts while the renderer is inside a line. The renderer
  // then sends the rest of that line and the next segment, beginning with its
  // configuration packet, and the trajectory source offers the next segment's records
  // from the first cycle with rst_n high.
  int  edge_count = 0;
  int  ref_segment = 0;
  int  ref_index = 1;
  int  traj_segment = 0;
  int  traj_index = 1;
  int  reset_left = RESET_CYCLES - 1;      // edge 0 samples the initial rst_n
  int  reset_edge = -1;                     // edges since rst_n was first sampled low
  int  cut_count = 0;
  bit  cut_due = 1'b0;

  always @(negedge clk) begin
    // resets
    if (cut_due) begin
      cut_due = 1'b0;
      cut_count++;
      reset_left = CUT_RESET;
      $display("xcheck: reset of %0d cycles after input beat %0d of the last line of segment %0d, edges %0d to %0d",
               CUT_RESET, CUT_BEAT, ref_segment, edge_count, edge_count + CUT_RESET - 1);
    end
    if (reset_left > 0) begin
      rst_n <= 1'b0;
      reset_left--;
    end
    else begin
      if (!rst_n && cut_count > traj_segment) begin
        traj_segment++;
        traj_index = traj_first[traj_segment];
      end
      rst_n <= 1'b1;
    end

    // reference stream, through the marker once the reset that ends the segment has begun
    if (ref_index == ref_last[ref_segment] && ref_segment < cut_count) begin
      ref_segment++;
      ref_index = ref_first[ref_segment];
    end
    if (!vectors_bad && edge_count >= RESET_CYCLES && ref_index < ref_last[ref_segment]) begin
      s_ref_tvalid <= 1'b1;
      {s_ref_tuser, s_ref_tlast, s_ref_tdata} <= ref_words[ref_index][33:0];
    end
    else
      s_ref_tvalid <= 1'b0;

    // trajectory
    if (!vectors_bad && edge_count >= RESET_CYCLES && reset_left == 0 && traj_index < traj_last[traj_segment]) begin
      traj_valid <= 1'b1;
      traj_data <= traj_words[traj_index][63:0];
    end
    else
      traj_valid <= 1'b0;
  end

  // UNKNOWN CHECK
  // Outputs are sampled in the middle of every cycle, after the edge that set them.
  // Readback beats and pixel beats are checked alike.
  int   unknown_cycles = 0;
  int   last_unknown_edge = -1;
  logic control_unknown;
  logic data_unknown;

  assign control_unknown = $isunknown({s_ref_tready, traj_ready, m_ref_tvalid, m_ref_tlast, m_ref_tuser});
  assign data_unknown = m_ref_tvalid !== 1'b0 && $isunknown(m_ref_tdata);

  always @(negedge clk) begin
    if (control_unknown)
      last_unknown_edge = edge_count - 1;
    if (edge_count > CHECK_EDGE && (control_unknown || data_unknown)) begin
      if (unknown_cycles < 5)
        $display("after edge %0d: s_ref_tready %b traj_ready %b m_ref_tvalid %b m_ref_tlast %b m_ref_tuser %b m_ref_tdata %h",
                 edge_count - 1, s_ref_tready, traj_ready, m_ref_tvalid, m_ref_tlast, m_ref_tuser, m_ref_tdata);
      unknown_cycles++;
    end
  end

  // TRANSFERS AND OUTPUT COMPARE
  // Beats that complete at edges 0 and 1 of a reset belong to the segment before it,
  // because m_ref_tvalid is low after edge 1, and the rest of the line that the reset
  // cuts is lost. Every other beat of the .out file must arrive, in order.
  int out_segment = 0;
  int out_index = 1;
  int mismatches = 0;
  int extra_beats = 0;
  int early_resets = 0;
  int compared = 0;
  int readback_beats = 0;
  int lost_beats = 0;

  always @(posedge clk) begin
    reset_edge = rst_n ? -1 : reset_edge + 1;

    // output beat
    if (edge_count > CHECK_EDGE && m_ref_tvalid === 1'b1 && m_ref_tready) begin
      if (out_index < out_last[out_segment]) begin
        if ({m_ref_tuser, m_ref_tlast, m_ref_tdata} !== out_words[out_index][33:0]) begin
          if (mismatches < 5)
            $display("output beat %0d of segment %0d: got %b %b %h, expected %b %b %h", out_index - out_first[out_segment],
                     out_segment, m_ref_tuser, m_ref_tlast, m_ref_tdata,
                     out_words[out_index][33], out_words[out_index][32], out_words[out_index][31:0]);
          mismatches++;
        end
        compared++;
        if (out_words[out_index][33])
          readback_beats++;
        out_index++;
      end
      else begin
        if (extra_beats < 5)
          $display("output beat %0d of segment %0d: got %b %b %h, beyond the %0d beats expected",
                   out_index - out_first[out_segment], out_segment, m_ref_tuser, m_ref_tlast, m_ref_tdata,
                   out_last[out_segment] - out_first[out_segment]);
        extra_beats++;
      end
    end

    // next segment at edge 1 of a reset between segments
    if (reset_edge == 1 && out_segment < cut_count) begin
      if (out_index < cut_line[out_segment]) begin
        $display("output beat %0d of segment %0d: the reset came %0d beats before the segment's last output line",
                 out_index - out_first[out_segment], out_segment, cut_line[out_segment] - out_index);
        early_resets++;
      end
      $display("xcheck: segment %0d, %0d of %0d output beats before the reset, %0d lost",
               out_segment, out_index - out_first[out_segment], out_last[out_segment] - out_first[out_segment],
               out_last[out_segment] - out_index);
      lost_beats += out_last[out_segment] - out_index;
      out_segment++;
      out_index = out_first[out_segment];
    end

    // input transfers
    if (!vectors_bad && s_ref_tvalid && s_ref_tready === 1'b1) begin
      if (ref_segment + 1 < segment_count && ref_index == cut_word[ref_segment] && cut_count == ref_segment)
        cut_due = 1'b1;
      ref_index++;
    end
    if (traj_valid && traj_ready === 1'b1)
      traj_index++;
    edge_count++;
  end

  // END OF RUN
  initial begin
    wait (edge_count >= CYCLE_LIMIT || vectors_bad
          || (out_segment == segment_count - 1 && out_index == out_last[out_segment]));
    repeat (20) @(posedge clk);
    if (vectors_bad)
      $finish;
    $display("xcheck: control outputs known from edge %0d on, checked from edge %0d on (r = %0d)",
             last_unknown_edge + 1, CHECK_EDGE, RESET_CYCLES);
    $display("xcheck: %0d cycles, %0d of %0d output beats compared (%0d pixel, %0d readback), %0d lost in %0d mid-line reset%s",
             edge_count, compared, out_total, compared - readback_beats, readback_beats, lost_beats, cut_count,
             plural(cut_count));
    $display("xcheck: %0d mismatches, %0d extra beats, %0d cycles with an unknown output",
             mismatches, extra_beats, unknown_cycles);
    if (unknown_cycles == 0 && mismatches == 0 && extra_beats == 0 && early_resets == 0
        && cut_count == segment_count - 1 && out_segment == segment_count - 1 && out_index == out_last[out_segment]
        && compared + lost_beats == out_total)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
