// Splat unit that bins the deviation of every stage into one 7-tap kernel.
module trr_splat_unit #(
  parameter bit ALONG_SCAN = 1'b1                 // 0 for the cross-scan unit
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        advance,
  input  logic        stage_valid,
  input  logic        stage_first,
  input  logic [23:0] stage_position,
  input  logic [23:0] reference_position,
  input  logic [15:0] stage_yaw,
  input  logic [15:0] cfg_zone_offset,
  input  logic [9:0]  cfg_clamp,
  output logic [62:0] kernel
);

  localparam logic [9:0] SPAN = 10'd768;

  function automatic logic [32:0] majority(logic [32:0] a, logic [32:0] b, logic [32:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // PIPELINE CONTROL
  logic valid_deviation;
  logic valid_sum;
  logic valid_split;

  always_ff @(posedge clk)
    if (reset) begin
      valid_deviation <= 1'b0;
      valid_sum <= 1'b0;
      valid_split <= 1'b0;
    end
    else if (advance) begin
      valid_deviation <= stage_valid;
      valid_sum <= valid_deviation;
      valid_split <= valid_sum;
    end

  // LOCAL CONFIGURATION
  // Copies near the datapath, so the configuration registers have a whole
  // cycle to reach the unit. They settle in phase 2, before the first stage.
  logic        config_clock;
  logic [9:0]  limit;

  trr_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (config_clock)
  );

  always_ff @(posedge config_clock)
    limit <= (cfg_clamp > SPAN) ? SPAN : cfg_clamp;

  // DEVIATION
  logic        deviation_clock;
  logic        first_deviation;
  logic [23:0] deviation;

  trr_clock_gate u_deviation_gate (
    .clk         (clk),
    .enable      (advance & stage_valid),
    .test_enable (scan_en),
    .gated_clk   (deviation_clock)
  );

  always_ff @(posedge deviation_clock) begin
    first_deviation <= stage_first;
    deviation <= stage_position - reference_position;
  end

  // YAW PRODUCT
  // A plain 16 x 16 multiply does not fit one cycle, so the product Y * offset + 128
  // is built from radix-4 Booth rows of the offset, which is fixed for the line,
  // and left as two carry-save rows. Only bits 32 to 8 and the carry out of
  // bits 7 to 0 are kept, which is all that the shift by 8 needs.
  logic [24:0] yaw_sum;
  logic [24:0] yaw_carry;
  logic        yaw_round;

  generate
    if (ALONG_SCAN) begin : g_yaw
      // Each row is stored with its sign bit inverted, which adds 2^(17+2i)
      // to row i. The bias takes the sum of these back off.
      localparam logic [32:0] SIGN_BIAS = -33'h0AAAA0000;

      logic        booth_clock;
      logic [16:0] offset_bits;
      logic [7:0]  booth_one;
      logic [7:0]  booth_two;
      logic [7:0]  booth_negative;

      assign offset_bits = {cfg_zone_offset, 1'b0};

      trr_clock_gate u_booth_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (booth_clock)
      );

      for (genvar i = 0; i < 8; i++) begin : g_digit
        always_ff @(posedge booth_clock) begin
          booth_one[i] <= offset_bits[2*i+1] ^ offset_bits[2*i];
          booth_two[i] <= (offset_bits[2*i+2] & ~offset_bits[2*i+1] & ~offset_bits[2*i])
                        | (~offset_bits[2*i+2] & offset_bits[2*i+1] & offset_bits[2*i]);
          booth_negative[i] <= offset_bits[2*i+2];
        end
      end

      // ROWS
      logic [32:0] rows [9];
      logic [15:0] negative_bits;                 // the +1 of every negated row

      for (genvar i = 0; i < 8; i++) begin : g_row
        logic [17:0] magnitude;
        logic [17:0] partial;

        assign magnitude = booth_one[i] ? {{2{stage_yaw[15]}}, stage_yaw}
                         : booth_two[i] ? {stage_yaw[15], stage_yaw, 1'b0}
                         : 18'd0;

        assign partial = magnitude ^ {18{booth_negative[i]}};
        assign rows[i] = 33'({~partial[17], partial[16:0]}) << (2 * i);
      end

      for (genvar i = 0; i < 8; i++) begin : g_negative
        assign negative_bits[2*i] = booth_negative[i];
        assign negative_bits[2*i+1] = 1'b0;
      end

      assign rows[8] = SIGN_BIAS | 33'd128 | 33'(negative_bits);

      // CARRY-SAVE TREE
      logic [32:0] level1 [6];
      logic [32:0] level2 [4];
      logic [32:0] level3 [3];
      logic [32:0] level4 [2];
      logic [8:0]  low_total;
      logic        product_clock;

      for (genvar j = 0; j < 3; j++) begin : g_level1
        assign level1[2*j] = rows[3*j] ^ rows[3*j+1] ^ rows[3*j+2];
        assign level1[2*j+1] = majority(rows[3*j], rows[3*j+1], rows[3*j+2]) << 1;
      end

      for (genvar j = 0; j < 2; j++) begin : g_level2
        assign level2[2*j] = level1[3*j] ^ level1[3*j+1] ^ level1[3*j+2];
        assign level2[2*j+1] = majority(level1[3*j], level1[3*j+1], level1[3*j+2]) << 1;
      end

      assign level3[0] = level2[0] ^ level2[1] ^ level2[2];
      assign level3[1] = majority(level2[0], level2[1], level2[2]) << 1;
      assign level3[2] = level2[3];

      assign level4[0] = level3[0] ^ level3[1] ^ level3[2];
      assign level4[1] = majority(level3[0], level3[1], level3[2]) << 1;

      assign low_total = {1'b0, level4[0][7:0]} + {1'b0, level4[1][7:0]};

      trr_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (advance & stage_valid),
        .test_enable (scan_en),
        .gated_clk   (product_clock)
      );

      // Bit 32 of the sum row is always set by the bias, so it is not stored.
      logic [23:0] yaw_sum_low;

      always_ff @(posedge product_clock) begin
        yaw_sum_low <= level4[0][31:8];
        yaw_carry <= level4[1][32:8];
        yaw_round <= low_total[8];
      end

      assign yaw_sum = {1'b1, yaw_sum_low};
    end
    else begin : g_no_yaw
      assign yaw_sum = 25'd0;
      assign yaw_carry = 25'd0;
      assign yaw_round = 1'b0;
    end
  endgenerate

  // FULL-WIDTH SUM
  // The deviation and the yaw term are added at 25 bits, where neither can wrap.
  // One carry-save step leaves bit 0 of the carry row free for the rounding carry.
  logic               sum_clock;
  logic               first_sum;
  logic [24:0]        deviation_wide;
  logic [24:0]        merged_sum;
  logic [32:0]        merged_majority;
  logic [24:0]        merged_carry;
  logic signed [24:0] sum;

  assign deviation_wide = 25'($signed(deviation));
  assign merged_sum = deviation_wide ^ yaw_sum ^ yaw_carry;
  assign merged_majority = majority(33'(deviation_wide), 33'(yaw_sum), 33'(yaw_carry));
  assign merged_carry = {merged_majority[23:0], yaw_round};

  trr_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (advance & valid_deviation),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    first_sum <= first_deviation;
    sum <= merged_sum + merged_carry;
  end

  // CLAMP AND SPLIT
  // Bin b + 3 takes 256 - f and bin b + 4 takes f, with b = d >>> 8. At
  // d = +768 the second bin would be bin 7, whose weight is zero, so it is dropped.
  logic               split_clock;
  logic               first_split;
  logic signed [24:0] bound;
  logic signed [10:0] clamped;
  logic [6:0]         lower_hit;
  logic [6:0]         upper_hit;
  logic [8:0]         lower_weight;
  logic [7:0]         upper_weight;

  assign bound = 25'(limit);

  assign clamped = (sum > bound) ? 11'(bound)
                 : (sum < -bound) ? 11'(-bound)
                 : sum[10:0];

  trr_clock_gate u_split_gate (
    .clk         (clk),
    .enable      (advance & valid_sum),
    .test_enable (scan_en),
    .gated_clk   (split_clock)
  );

  always_ff @(posedge split_clock) begin
    first_split <= first_sum;
    for (int k = 0; k < 7; k++) begin
      lower_hit[k] <= clamped[10:8] == 3'(k - 3);
      upper_hit[k] <= (k > 0) && (clamped[10:8] == 3'(k - 4));
    end
    lower_weight <= 9'd256 - 9'(clamped[7:0]);
    upper_weight <= clamped[7:0];
  end

  // BINS
  for (genvar k = 0; k < 7; k++) begin : g_bin
    logic        bin_clock;
    logic [8:0]  addend;
    logic [16:0] total;

    assign addend = (lower_hit[k] ? lower_weight : 9'd0) | (upper_hit[k] ? 9'(upper_weight) : 9'd0);

    trr_clock_gate u_bin_gate (
      .clk         (clk),
      .enable      (advance & valid_split & (first_split | lower_hit[k] | upper_hit[k])),
      .test_enable (scan_en),
      .gated_clk   (bin_clock)
    );

    always_ff @(posedge bin_clock)
      if (first_split)
        total <= 17'(addend);
      else
        total <= total + 17'(addend);

    // NORMALIZATION
    assign kernel[9*k+8:9*k] = total[16:8] + 9'(total[7]);
  end

endmodule
