`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_CYCLES = 256;        // pattern bits seen at scan_out in every chain
  localparam int MAX_CYCLES = 4096;
  localparam int RESET_CYCLES = 8;          // rst_n sampled low at edges 0 to 7, control registers reset from edge 3

  // DUT PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic        m_ref_tready = 1'b0;
  wire  [7:0]  scan_out;
  wire         s_ref_tready;
  wire         m_ref_tvalid;
  wire         m_ref_tlast;
  wire         m_ref_tuser;
  wire  [31:0] m_ref_tdata;
  wire         traj_ready;

  mariner_trr dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .s_ref_tvalid (1'b0),
    .s_ref_tready (s_ref_tready),
    .s_ref_tlast  (1'b0),
    .s_ref_tuser  (1'b0),
    .s_ref_tdata  (32'd0),
    .m_ref_tvalid (m_ref_tvalid),
    .m_ref_tready (m_ref_tready),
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
  int shift_failures;
  int reset_failures;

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

  // RESET VALUES
  // One line per flop of the table: chain, position from scan_in (0 is the
  // first flop), reset value and name. Other positions hold -1.
  int    reset_value [CHAINS][MAX_CYCLES];
  string reset_name [CHAINS][MAX_CYCLES];
  int    reset_flops;

  initial begin
    string file_name;
    string name;
    int    handle;
    int    chain;
    int    position;
    int    value;

    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < MAX_CYCLES; position++)
        reset_value[chain][position] = -1;
    if (!$value$plusargs("reset_values=%s", file_name)) begin
      $display("SCAN RESET FAIL no +reset_values file");
      $finish;
    end
    handle = $fopen(file_name, "r");
    if (handle == 0) begin
      $display("SCAN RESET FAIL cannot read %s", file_name);
      $finish;
    end
    reset_flops = 0;
    while ($fscanf(handle, "%d %d %d %s", chain, position, value, name) == 4) begin
      if (chain < 0 || chain >= CHAINS || position < 0 || position >= MAX_CYCLES || value < 0 || value > 1) begin
        $display("SCAN RESET FAIL bad reset value line %0d %0d %0d %s", chain, position, value, name);
        $finish;
      end
      reset_value[chain][position] = value;
      reset_name[chain][position] = name;
      reset_flops++;
    end
    $fclose(handle);
    if (reset_flops == 0) begin
      $display("SCAN RESET FAIL no flops in %s", file_name);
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
    reset_unload();
    if (shift_failures == 0 && reset_failures == 0)
      $display("SCAN SHIFT PASS %0d chains, %0d shift cycles at 10 ns, %0d flops at their reset value after a functional reset",
               CHAINS, cycles, reset_flops);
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
    shift_failures = failures;
    if (failures != 0)
      $display("SCAN SHIFT FAIL %0d of %0d chains", failures, CHAINS);
  endtask

  // RESET UNLOAD
  // The flop at position p of a chain of length L takes scan_in inverted p
  // times and reaches scan_out inverted L - p times, because every SDFH stage
  // inverts through QN. A chain described with the other polarity has an
  // inversion on a link, so its flops' polarity is unknown and it fails.
  logic loaded [CHAINS][MAX_CYCLES];
  logic unloaded [CHAINS][MAX_CYCLES];

  function automatic int mismatches(bit after_reset);
    int   wrong = 0;
    int   length;
    int   position;
    logic observed;
    logic state;
    bit   expected;

    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_length[chain];
      for (int cycle = 0; cycle < length; cycle++) begin
        position = length - 1 - cycle;
        if (reset_value[chain][position] < 0)
          continue;
        observed = after_reset ? unloaded[chain][cycle] : loaded[chain][cycle];
        state = observed ^ ((length - position) % 2 == 1);
        expected = after_reset ? reset_value[chain][position][0] : !reset_value[chain][position][0];
        if (state !== expected) begin
          if (after_reset)
            $display("SCAN RESET FAIL %s chain %0d position %0d: after reset %b, expected %b",
                     reset_name[chain][position], chain, position, state, expected);
          else
            $display("SCAN RESET FAIL %s chain %0d position %0d: loaded %b, expected %b",
                     reset_name[chain][position], chain, position, state, expected);
          wrong++;
        end
      end
    end
    return wrong;
  endfunction

  task automatic reset_unload();
    int  length;
    int  position;
    int  load_cycles;
    int  wrong;
    bit  want;

    reset_failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_length[chain];
      if (chain_inverted[chain] != length[0]) begin
        $display("SCAN RESET FAIL chain %0d is described %s, but its %0d stages give %s",
                 chain, polarity_name(chain_inverted[chain]), length, polarity_name(length[0]));
        reset_failures++;
      end
    end

    load_cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      load_cycles = (chain_length[chain] > load_cycles) ? chain_length[chain] : load_cycles;

    // load every table flop with the complement of its reset value and other
    // flops with 0, then shift the same bits again to see that the table flops
    // hold them, since the reset would hide a load that missed
    for (int pass = 0; pass < 2; pass++) begin
      for (int cycle = 0; cycle < load_cycles; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          position = load_cycles - 1 - cycle;
          want = 1'b0;
          if (position < chain_length[chain] && reset_value[chain][position] >= 0)
            want = !reset_value[chain][position][0];
          scan_in[chain] = want ^ position[0];
        end
        #4;
        if (pass == 1)
          for (int chain = 0; chain < CHAINS; chain++)
            loaded[chain][cycle] = scan_out[chain];
        @(posedge clk);
        @(negedge clk);
      end
    end
    wrong = mismatches(1'b0);
    $display("reset unload: %0d flops of the table loaded with the complement of their reset value, %0d wrong",
             reset_flops, wrong);
    if (wrong != 0)
      $display("SCAN RESET FAIL %0d of %0d flops not loaded", wrong, reset_flops);
    reset_failures += wrong;

    // functional reset with every other input idle
    scan_en = 1'b0;
    scan_in = '0;
    m_ref_tready = 1'b1;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) begin
      @(posedge clk);
      @(negedge clk);
    end

    // unload, sampling scan_out before each edge
    scan_en = 1'b1;
    for (int cycle = 0; cycle < load_cycles; cycle++) begin
      #4;
      for (int chain = 0; chain < CHAINS; chain++)
        unloaded[chain][cycle] = scan_out[chain];
      @(posedge clk);
      @(negedge clk);
    end
    rst_n = 1'b1;
    m_ref_tready = 1'b0;

    wrong = mismatches(1'b1);
    $display("reset unload: %0d flops of the table checked after %0d cycles with rst_n low, %0d wrong",
             reset_flops, RESET_CYCLES, wrong);
    if (wrong != 0)
      $display("SCAN RESET FAIL %0d of %0d flops", wrong, reset_flops);
    reset_failures += wrong;
  endtask

endmodule
