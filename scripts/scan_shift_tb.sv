`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_CYCLES = 256;        // pattern bits seen at scan_out in every chain
  localparam int MAX_CYCLES = 4096;

  // DUT PORTS
  logic        clk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         s_ref_tready;
  wire         m_ref_tvalid;
  wire         m_ref_tlast;
  wire         m_ref_tuser;
  wire  [31:0] m_ref_tdata;
  wire         traj_ready;

  mariner_trr dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .s_ref_tvalid (1'b0),
    .s_ref_tready (s_ref_tready),
    .s_ref_tlast  (1'b0),
    .s_ref_tuser  (1'b0),
    .s_ref_tdata  (32'd0),
    .m_ref_tvalid (m_ref_tvalid),
    .m_ref_tready (1'b0),
    .m_ref_tlast  (m_ref_tlast),
    .m_ref_tuser  (m_ref_tuser),
    .m_ref_tdata  (m_ref_tdata),
    .traj_valid   (1'b0),
    .traj_ready   (traj_ready),
    .traj_data    (64'd0)
  );

  // 100 MHz shift clock
  always #5 clk = ~clk;

  // CHAIN DESCRIPTION
  // One line per chain: index, length, 1 when scan_out is the inverse of scan_in.
  int chain_length [CHAINS];
  bit chain_inverted [CHAINS];
  int cycles;

  initial begin
    string file_name;
    int    handle;
    int    chain;
    int    length;
    int    inverted;
    int    count;

    if (!$value$plusargs("chains=%s", file_name)) begin
      $display("SCAN SHIFT FAIL no +chains file");
      $finish;
    end
    handle = $fopen(file_name, "r");
    if (handle == 0) begin
      $display("SCAN SHIFT FAIL cannot read %s", file_name);
      $finish;
    end
    count = 0;
    cycles = 0;
    while ($fscanf(handle, "%d %d %d", chain, length, inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS || length < 1 || length + EXTRA_CYCLES > MAX_CYCLES) begin
        $display("SCAN SHIFT FAIL bad chain line %0d %0d %0d", chain, length, inverted);
        $finish;
      end
      chain_length[chain] = length;
      chain_inverted[chain] = inverted != 0;
      cycles = (length + EXTRA_CYCLES > cycles) ? length + EXTRA_CYCLES : cycles;
      count++;
    end
    $fclose(handle);
    if (count != CHAINS) begin
      $display("SCAN SHIFT FAIL %0d chains described, %0d expected", count, CHAINS);
      $finish;
    end
  end

  // PATTERN
  // Each chain gets its own 16-bit LFSR sequence, so a chain that is one flop
  // short or long, or whose output belongs to another chain, cannot match.
  bit pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];

  initial begin
    logic [15:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 16'hACE1 ^ (16'h1F35 * (chain + 1));
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  end

  // SHIFT
  // scan_in changes on the falling edge. Bit k enters at rising edge k, and
  // scan_out is sampled before the falling edge that follows.
  initial begin
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      @(posedge clk);
      #4;
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][cycle] = scan_out[chain];
      @(negedge clk);
    end
    check();
    $finish;
  end

  // CHECK
  // A chain of length L shows bit k at scan_out after edge k + L - 1.
  function automatic int errors_at(int chain, int length, bit inverted);
    int errors = 0;
    for (int cycle = length - 1; cycle < cycles; cycle++)
      if (observed[chain][cycle] !== (pattern[chain][cycle - length + 1] ^ inverted))
        errors++;
    return errors;
  endfunction

  function automatic string polarity_name(bit inverted);
    return inverted ? "inverted" : "true";
  endfunction

  task automatic check();
    int failures = 0;
    int errors;
    int measured;
    bit measured_inverted;
    string shown;

    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = errors_at(chain, chain_length[chain], chain_inverted[chain]);

      // the length and polarity that the chain does show, for the report
      measured = -1;
      measured_inverted = 1'b0;
      for (int length = 1; length + 32 <= cycles && measured < 0; length++)
        for (int inverted = 0; inverted < 2 && measured < 0; inverted++)
          if (errors_at(chain, length, inverted[0]) == 0) begin
            measured = length;
            measured_inverted = inverted[0];
          end

      if (measured < 0)
        shown = "no length up to the run";
      else
        shown = $sformatf("%0d %s", measured, polarity_name(measured_inverted));
      $display("chain %0d: described %0d %s, shifts as %s, %0d of %0d bits wrong",
               chain, chain_length[chain], polarity_name(chain_inverted[chain]),
               shown, errors, cycles - chain_length[chain] + 1);
      if (errors != 0)
        failures++;
    end
    if (failures == 0)
      $display("SCAN SHIFT PASS %0d chains, %0d shift cycles at 10 ns", CHAINS, cycles);
    else
      $display("SCAN SHIFT FAIL %0d of %0d chains", failures, CHAINS);
  endtask

endmodule
