// Trajectory record store and stage broadcast for kernel synthesis.
module trr_traj_buffer (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        reset_ready,
  input  logic        advance,
  input  logic        line_start,
  input  logic        swath_start,
  input  logic [23:0] cfg_line_pitch,
  input  logic        traj_valid,
  input  logic [63:0] traj_data,
  output logic        traj_ready,
  output logic        record_present,
  output logic        broadcast_valid,
  output logic        broadcast_first,
  output logic [23:0] broadcast_along,
  output logic [23:0] broadcast_cross,
  output logic [15:0] broadcast_yaw,
  output logic [23:0] broadcast_path,
  output logic [23:0] line_cross,
  output logic        kernel_final
);

  // Phases of a job, counted in advance cycles from line_start (phase 0).
  // A stage read in phase p is broadcast in phase p + 2, and the splat units
  // take four more cycles to add it to their bins.
  localparam int READ_LAST       = 256;
  localparam int BROADCAST_FIRST = 2;
  localparam int BROADCAST_LAST  = READ_LAST + 1;
  localparam int SPLAT_DEPTH     = 4;
  localparam int FINAL_PHASE     = BROADCAST_LAST + SPLAT_DEPTH + 1;

  // HOLDING REGISTER
  logic        transfer;
  logic        start;
  logic        present_next;
  logic        record_clock;
  logic [63:0] record;

  assign transfer = traj_valid & traj_ready;
  assign start = line_start & advance;
  assign present_next = (record_present & ~start) | transfer;

  always_ff @(posedge clk)
    if (reset)
      record_present <= 1'b0;
    else
      record_present <= present_next;

  always_ff @(posedge clk)
    traj_ready <= ~reset_ready & ~present_next;

  trr_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge record_clock)
    record <= traj_data;

  // JOB SEQUENCER
  logic [8:0] phase;                              // 0 when no job runs
  logic [8:0] fill;                               // stages with a record of this swath
  logic [7:0] address;
  logic       reading;
  logic       stepping;
  logic       stage_real;

  assign reading = (phase != 9'd0) && (phase <= 9'(READ_LAST));
  assign stepping = (phase >= 9'(BROADCAST_FIRST)) && (phase <= 9'(BROADCAST_LAST));

  always_ff @(posedge clk)
    if (reset)
      phase <= 9'd0;
    else if (start)
      phase <= 9'd1;
    else if (advance && phase == 9'(FINAL_PHASE - 1))
      phase <= 9'd0;
    else if (advance && phase != 9'd0)
      phase <= phase + 9'd1;

  always_ff @(posedge clk)
    if (reset)
      fill <= 9'd0;
    else if (start && swath_start)
      fill <= 9'd1;
    else if (start && !fill[8])
      fill <= fill + 9'd1;

  // The stall control starts a line only with a record and after the last job.
  always_ff @(posedge clk)
    if (!reset && start)
      assert (record_present && phase == 9'd0);

  // Record n is written at address n in phase 0 and read back first in phase 1.
  // The 255 decrements of a job leave the address at n + 1, the slot of the next record.
  always_ff @(posedge clk)
    if (reset)
      address <= 8'd0;
    else if (advance && reading && phase != 9'(READ_LAST))
      address <= address - 8'd1;

  always_ff @(posedge clk)
    if (reset) begin
      stage_real <= 1'b0;
      broadcast_valid <= 1'b0;
      broadcast_first <= 1'b0;
      kernel_final <= 1'b0;
    end
    else if (advance) begin
      stage_real <= phase <= fill;
      broadcast_valid <= stepping;
      broadcast_first <= phase == 9'(BROADCAST_FIRST);
      kernel_final <= phase == 9'(FINAL_PHASE - 1);
    end

  // TRAJECTORY SRAM
  logic [63:0] stored_record;

  trr_sram_traj u_sram (
    .clk          (clk),
    .scan_en      (scan_en),
    .advance      (advance),
    .read_enable  (reading),
    .write_enable (start),
    .address      (address),
    .write_data   (record),
    .read_data    (stored_record)
  );

  // CURRENT LINE
  logic        line_clock;
  logic [15:0] line_yaw;

  trr_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (line_clock)
  );

  always_ff @(posedge line_clock) begin
    line_cross <= record[47:24];
    line_yaw <= record[63:48];
  end

  // PATH POSITION
  // The path holds A(n) through phase 1 and steps back one pitch after every
  // later phase, so it is A(n) - s * pitch when stage s reaches the broadcast.
  logic        path_clock;
  logic [23:0] path_along;

  trr_clock_gate u_path_gate (
    .clk         (clk),
    .enable      (start | (advance & stepping)),
    .test_enable (scan_en),
    .gated_clk   (path_clock)
  );

  always_ff @(posedge path_clock)
    if (start)
      path_along <= record[23:0];
    else
      path_along <= path_along - cfg_line_pitch;

  // BROADCAST
  // A stage before line 0 of the swath takes the on-path record of the line.
  logic        broadcast_record_clock;
  logic        broadcast_path_clock;
  logic [63:0] stage_record;

  assign stage_record = stage_real ? stored_record : {line_yaw, line_cross, path_along};

  trr_clock_gate u_broadcast_record_gate (
    .clk         (clk),
    .enable      (advance & stepping),
    .test_enable (scan_en),
    .gated_clk   (broadcast_record_clock)
  );

  always_ff @(posedge broadcast_record_clock) begin
    broadcast_along <= stage_record[23:0];
    broadcast_cross <= stage_record[47:24];
    broadcast_yaw <= stage_record[63:48];
  end

  trr_clock_gate u_broadcast_path_gate (
    .clk         (clk),
    .enable      (advance & stepping),
    .test_enable (scan_en),
    .gated_clk   (broadcast_path_clock)
  );

  always_ff @(posedge broadcast_path_clock)
    broadcast_path <= path_along;

endmodule
