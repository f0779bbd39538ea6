// Configuration registers with shadow and active copies, sticky status and readback.
module trr_config #(
  parameter int ZONES = 4
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               reset_ctrl,
  input  logic               advance_kernel,
  input  logic               advance_egress,
  input  logic               line_start,
  input  logic               command_valid,
  input  logic [31:0]        command_data,
  output logic               command_ready,
  input  logic               short_line,
  input  logic               long_line,
  output logic               swath_pending,
  output logic [23:0]        cfg_line_pitch,
  output logic [9:0]         cfg_along_clamp,
  output logic [9:0]         cfg_cross_clamp,
  output logic [ZONES*16-1:0] cfg_zone_offset,
  output logic               readback_valid,
  output logic [31:0]        readback_data
);

  localparam logic [6:0] ADDRESS_CONTROL = 7'h00;
  localparam logic [6:0] ADDRESS_STATUS = 7'h01;
  localparam logic [6:0] ADDRESS_LINE_PITCH = 7'h02;
  localparam logic [6:0] ADDRESS_ALONG_CLAMP = 7'h03;
  localparam logic [6:0] ADDRESS_CROSS_CLAMP = 7'h04;
  localparam logic [6:0] ADDRESS_LINE_COUNT = 7'h05;
  localparam logic [6:0] ADDRESS_ZONE_OFFSET = 7'h08;
  localparam int QUEUE_DEPTH = 4;

  // COMMAND DECODE
  logic        command_read;
  logic [6:0]  command_address;
  logic [23:0] command_value;
  logic        hit_control;
  logic        hit_status;
  logic        hit_line_pitch;
  logic        hit_along_clamp;
  logic        hit_cross_clamp;
  logic        hit_line_count;
  logic [ZONES-1:0] hit_zone;
  logic        known_address;
  logic        write;
  logic        request;

  assign command_read = command_data[31];
  assign command_address = command_data[30:24];
  assign command_value = command_data[23:0];

  assign hit_control = command_address == ADDRESS_CONTROL;
  assign hit_status = command_address == ADDRESS_STATUS;
  assign hit_line_pitch = command_address == ADDRESS_LINE_PITCH;
  assign hit_along_clamp = command_address == ADDRESS_ALONG_CLAMP;
  assign hit_cross_clamp = command_address == ADDRESS_CROSS_CLAMP;
  assign hit_line_count = command_address == ADDRESS_LINE_COUNT;

  for (genvar zone = 0; zone < ZONES; zone++) begin : g_hit_zone
    assign hit_zone[zone] = command_address == ADDRESS_ZONE_OFFSET + 7'(zone);
  end

  assign known_address = hit_control | hit_status | hit_line_pitch | hit_along_clamp | hit_cross_clamp | hit_line_count | (|hit_zone);
  assign write = command_valid & !command_read;
  assign request = command_valid & command_read;

  // SHADOW REGISTERS
  // The gates of registers with a reset are also enabled by the reset,
  // because a synchronous reset takes effect only on a clock edge.
  logic               shadow_clock;
  logic [23:0]        shadow_line_pitch;
  logic [9:0]         shadow_along_clamp;
  logic [9:0]         shadow_cross_clamp;
  logic [ZONES*16-1:0] shadow_zone_offset;

  trr_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (write | reset_ctrl),
    .test_enable (scan_en),
    .gated_clk   (shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    if (reset_ctrl) begin
      shadow_line_pitch <= 24'h000100;
      shadow_along_clamp <= 10'd768;
      shadow_cross_clamp <= 10'd768;
    end else begin
      if (hit_line_pitch)
        shadow_line_pitch <= command_value;
      if (hit_along_clamp)
        shadow_along_clamp <= command_value[9:0];
      if (hit_cross_clamp)
        shadow_cross_clamp <= command_value[9:0];
    end
  end

  for (genvar zone = 0; zone < ZONES; zone++) begin : g_shadow_zone
    logic zone_clock;

    trr_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write & hit_zone[zone]) | reset_ctrl),
      .test_enable (scan_en),
      .gated_clk   (zone_clock)
    );

    always_ff @(posedge zone_clock) begin
      if (reset_ctrl)
        shadow_zone_offset[16*zone +: 16] <= '0;
      else
        shadow_zone_offset[16*zone +: 16] <= command_value[15:0];
    end
  end

  // LIVE STATUS
  // Bits: 0 SHORT_LINE, 1 LONG_LINE, 2 BAD_ADDRESS, 3 READBACK_OVERFLOW.
  logic [3:0] live_status;
  logic [3:0] status_clear;
  logic [3:0] status_event;
  logic [2:0] request_count;
  logic       overflow;

  assign overflow = request & (request_count == 3'(QUEUE_DEPTH));
  assign status_clear = (write & hit_status) ? command_value[3:0] : 4'd0;
  assign status_event = {overflow, command_valid & !known_address, long_line, short_line};

  always_ff @(posedge clk) begin
    if (reset_ctrl)
      live_status <= '0;
    else
      live_status <= (live_status & ~status_clear) | status_event;
  end

  // SWATH START
  logic transfer;

  assign transfer = line_start & advance_kernel;

  always_ff @(posedge clk) begin
    if (reset_ctrl)
      swath_pending <= 1'b1;
    else if (write & hit_control & command_value[0])
      swath_pending <= 1'b1;
    else if (transfer)
      swath_pending <= 1'b0;
  end

  // ACTIVE REGISTERS
  // The shadow moves to the active copy at the edge that ends the phase-0
  // cycle, so phase 0 still runs on the previous line's values.
  logic       active_clock;
  logic [3:0] active_status;

  trr_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (transfer | reset_ctrl),
    .test_enable (scan_en),
    .gated_clk   (active_clock)
  );

  always_ff @(posedge active_clock) begin
    if (reset_ctrl) begin
      cfg_line_pitch <= 24'h000100;
      cfg_along_clamp <= 10'd768;
      cfg_cross_clamp <= 10'd768;
      active_status <= '0;
    end else begin
      cfg_line_pitch <= shadow_line_pitch;
      cfg_along_clamp <= shadow_along_clamp;
      cfg_cross_clamp <= shadow_cross_clamp;
      active_status <= live_status;
    end
  end

  for (genvar zone = 0; zone < ZONES; zone++) begin : g_active_zone
    logic zone_clock;

    trr_clock_gate u_gate (
      .clk         (clk),
      .enable      (transfer | reset_ctrl),
      .test_enable (scan_en),
      .gated_clk   (zone_clock)
    );

    always_ff @(posedge zone_clock) begin
      if (reset_ctrl)
        cfg_zone_offset[16*zone +: 16] <= '0;
      else
        cfg_zone_offset[16*zone +: 16] <= shadow_zone_offset[16*zone +: 16];
    end
  end

  // LINE COUNT
  // Reset to all ones, so that the first line start steps it to zero before
  // any readback can answer.
  logic        count_clock;
  logic [23:0] line_count;

  trr_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (transfer | reset_ctrl),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (reset_ctrl)
      line_count <= 24'hFFFFFF;
    else
      line_count <= line_count + 24'd1;
  end

  // READBACK QUEUE
  // Requests of one gap are answered from phase 1 of the next line, one per
  // advance cycle, and new commands wait until the queue is empty again.
  logic       request_clock;
  logic [6:0] request_address [QUEUE_DEPTH];
  logic [1:0] answer_index;
  logic       answering;

  assign command_ready = !answering;

  trr_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request && request_count != 3'(QUEUE_DEPTH)),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_address[request_count[1:0]] <= command_address;
  end

  always_ff @(posedge clk) begin
    if (reset_ctrl) begin
      request_count <= '0;
      answering <= 1'b0;
      answer_index <= '0;
    end else if (answering) begin
      if (advance_egress) begin
        answer_index <= answer_index + 2'd1;
        if (3'(answer_index) + 3'd1 == request_count) begin
          answering <= 1'b0;
          request_count <= '0;
        end
      end
    end else if (line_start & advance_egress) begin
      answering <= request_count != 3'd0;
      answer_index <= '0;
    end else if (request && request_count != 3'(QUEUE_DEPTH)) begin
      request_count <= request_count + 3'd1;
    end
  end

  // READBACK VALUE
  logic [6:0]  answer_address;
  logic [23:0] answer_value;

  assign answer_address = request_address[answer_index];

  always_comb begin
    answer_value = '0;
    if (answer_address == ADDRESS_STATUS)
      answer_value[3:0] = active_status;
    if (answer_address == ADDRESS_LINE_PITCH)
      answer_value = cfg_line_pitch;
    if (answer_address == ADDRESS_ALONG_CLAMP)
      answer_value[9:0] = cfg_along_clamp;
    if (answer_address == ADDRESS_CROSS_CLAMP)
      answer_value[9:0] = cfg_cross_clamp;
    if (answer_address == ADDRESS_LINE_COUNT)
      answer_value = line_count;
    for (int zone = 0; zone < ZONES; zone++) begin
      if (answer_address == ADDRESS_ZONE_OFFSET + 7'(zone))
        answer_value[15:0] = cfg_zone_offset[16*zone +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_ctrl)
      readback_valid <= 1'b0;
    else if (advance_egress)
      readback_valid <= answering;
  end

  // Bit 31 of every readback word is set, so it is not stored.
  logic        readback_clock;
  logic [30:0] readback_fields;

  trr_clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (advance_egress & answering),
    .test_enable (scan_en),
    .gated_clk   (readback_clock)
  );

  always_ff @(posedge readback_clock) begin
    readback_fields <= {answer_address, answer_value};
  end

  assign readback_data = {1'b1, readback_fields};

endmodule
