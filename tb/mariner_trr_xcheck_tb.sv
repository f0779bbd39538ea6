`timescale 1ns/1ps

module mariner_trr_xcheck_tb;

  // SIZES
  localparam int BEAT_WORDS   = 1 << 15;
  localparam int RECORD_WORDS = 1 << 10;
  localparam int RESET_CYCLES = 4;          // edges 0 to 3 sample rst_n low, so r = 4
  localparam int CHECK_EDGE   = RESET_CYCLES + 3;
  localparam int CYCLE_LIMIT  = 20000;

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
  // Words as written by the case generator: count first, {tuser, tlast, data} beats, records.
  logic [35:0] ref_words [BEAT_WORDS];
  logic [35:0] out_words [BEAT_WORDS];
  logic [67:0] traj_words [RECORD_WORDS];

  string case_name = "tests/cases/workload";
  int    lines = 10;
  int    ref_stop;
  int    traj_stop;
  int    out_expected;

  initial begin
    int pixel_lines;
    int index;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("lines=%d", lines));
    $readmemh({case_name, ".ref"}, ref_words);
    $readmemh({case_name, ".out"}, out_words);
    $readmemh({case_name, ".traj"}, traj_words);
    if ($isunknown(ref_words[0]) || $isunknown(out_words[0]) || $isunknown(traj_words[0])) begin
      $display("XCHECK FAIL vector files of %s missing or unreadable", case_name);
      $finish;
    end

    // first beats up to the end of the chosen number of pixel lines
    pixel_lines = 0;
    index = 1;
    while (pixel_lines < lines && index < int'(ref_words[0])) begin
      if (ref_words[index][32] && !ref_words[index][33])
        pixel_lines++;
      index++;
    end
    ref_stop = index;
    traj_stop = 1 + lines;
    out_expected = 256 * (lines - 3);
    if (pixel_lines < lines || traj_stop > int'(traj_words[0]) || out_expected > int'(out_words[0]) - 1) begin
      $display("XCHECK FAIL %s has fewer than %0d lines", case_name, lines);
      $finish;
    end
    $display("xcheck: %s, %0d input beats, %0d records, %0d output beats expected",
             case_name, ref_stop - 1, traj_stop - 1, out_expected);
  end

  // STIMULUS
  // Inputs change on the falling edge. Edge numbers count rising edges from the first one.
  int  edge_count = 0;
  int  ref_index = 1;
  int  traj_index = 1;
  int  out_index = 1;
  int  unknown_cycles = 0;
  int  mismatches = 0;
  int  last_unknown_edge = -1;

  always @(posedge clk) begin
    if (edge_count >= RESET_CYCLES) begin
      if (s_ref_tvalid && s_ref_tready === 1'b1)
        ref_index++;
      if (traj_valid && traj_ready === 1'b1)
        traj_index++;
    end
    edge_count++;
  end

  always @(negedge clk) begin
    rst_n <= edge_count >= RESET_CYCLES;
    if (edge_count >= RESET_CYCLES && ref_index < ref_stop) begin
      s_ref_tvalid <= 1'b1;
      {s_ref_tuser, s_ref_tlast, s_ref_tdata} <= ref_words[ref_index][33:0];
    end
    else
      s_ref_tvalid <= 1'b0;
    if (edge_count >= RESET_CYCLES && traj_index < traj_stop) begin
      traj_valid <= 1'b1;
      traj_data <= traj_words[traj_index][63:0];
    end
    else
      traj_valid <= 1'b0;
  end

  // UNKNOWN CHECK
  // Outputs are sampled in the middle of every cycle, after the edge that set them.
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

  // OUTPUT COMPARE
  always @(posedge clk) begin
    if (edge_count > CHECK_EDGE && m_ref_tvalid === 1'b1 && m_ref_tready) begin
      if (out_index <= out_expected) begin
        if ({m_ref_tuser, m_ref_tlast, m_ref_tdata} !== out_words[out_index][33:0]) begin
          if (mismatches < 5)
            $display("output beat %0d: got %b %b %h, expected %h", out_index - 1,
                     m_ref_tuser, m_ref_tlast, m_ref_tdata, out_words[out_index][33:0]);
          mismatches++;
        end
      end
      out_index++;
    end
  end

  // END OF RUN
  initial begin
    wait (edge_count >= CYCLE_LIMIT || (out_index > out_expected && out_expected > 0));
    repeat (20) @(posedge clk);
    $display("xcheck: control outputs known from edge %0d on, checked from edge %0d on (r = %0d)",
             last_unknown_edge + 1, CHECK_EDGE, RESET_CYCLES);
    $display("xcheck: %0d cycles, %0d of %0d output beats, %0d mismatches, %0d cycles with an unknown output",
             edge_count, out_index - 1, out_expected, mismatches, unknown_cycles);
    if (unknown_cycles == 0 && mismatches == 0 && out_index == out_expected + 1)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
