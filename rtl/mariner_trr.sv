// Trajectory-synchronized TDI reference renderer for one 512-pixel sensor tap.
module mariner_trr #(
  parameter int ZONES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        s_ref_tvalid,
  output logic        s_ref_tready,
  input  logic        s_ref_tlast,
  input  logic        s_ref_tuser,
  input  logic [31:0] s_ref_tdata,

  output logic        m_ref_tvalid,
  input  logic        m_ref_tready,
  output logic        m_ref_tlast,
  output logic        m_ref_tuser,
  output logic [31:0] m_ref_tdata,

  input  logic        traj_valid,
  output logic        traj_ready,
  input  logic [63:0] traj_data
);

  // The chains are stitched in placement, so scan_in has no load in the RTL.
  assign scan_out = '0;

  // RESET
  logic reset_ready;
  logic reset_ingress;
  logic reset_egress;
  logic reset_kernel;
  logic reset_queue;
  logic reset_control;

  trr_reset_pipe u_reset_pipe (
    .clk              (clk),
    .rst_n            (rst_n),
    .reset_ready      (reset_ready),
    .reset_ingress    (reset_ingress),
    .reset_egress     (reset_egress),
    .reset_kernel     (reset_kernel),
    .reset_queue      (reset_queue),
    .reset_control    (reset_control)
  );

  // STALL CONTROL
  logic advance_ingress;
  logic advance_vertical;
  logic advance_horizontal;
  logic advance_egress;
  logic advance_kernel;
  logic advance_queue;
  logic line_start;
  logic swath_start;
  logic ingress_starved;
  logic egress_full;
  logic line_ready;
  logic record_present;
  logic swath_pending;

  trr_stall_control u_stall_control (
    .clk                (clk),
    .reset_ctrl         (reset_control),
    .reset_ready        (reset_ready),
    .ingress_starved    (ingress_starved),
    .egress_full        (egress_full),
    .line_ready         (line_ready),
    .record_present     (record_present),
    .swath_pending      (swath_pending),
    .advance_ingress    (advance_ingress),
    .advance_vertical   (advance_vertical),
    .advance_horizontal (advance_horizontal),
    .advance_egress     (advance_egress),
    .advance_kernel     (advance_kernel),
    .advance_queue      (advance_queue),
    .line_start         (line_start),
    .swath_start        (swath_start)
  );

  // INGRESS
  logic        pixel_valid;
  logic        pixel_first;
  logic [23:0] pixel_data;
  logic        command_valid;
  logic [31:0] command_data;
  logic        command_ready;
  logic        short_line;
  logic        long_line;

  trr_ref_ingress u_ref_ingress (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset_ctrl      (reset_ingress),
    .reset_ready     (reset_ready),
    .advance_ingress (advance_ingress),
    .line_start      (line_start),
    .s_ref_tvalid    (s_ref_tvalid),
    .s_ref_tready    (s_ref_tready),
    .s_ref_tlast     (s_ref_tlast),
    .s_ref_tuser     (s_ref_tuser),
    .s_ref_tdata     (s_ref_tdata),
    .pixel_valid     (pixel_valid),
    .pixel_first     (pixel_first),
    .pixel_data      (pixel_data),
    .command_valid   (command_valid),
    .command_data    (command_data),
    .command_ready   (command_ready),
    .short_line      (short_line),
    .long_line       (long_line),
    .ingress_starved (ingress_starved),
    .line_ready      (line_ready)
  );

  // CONFIGURATION
  logic [23:0]         cfg_line_pitch;
  logic [9:0]          cfg_along_clamp;
  logic [9:0]          cfg_cross_clamp;
  logic [ZONES*16-1:0] cfg_zone_offset;
  logic                readback_valid;
  logic [31:0]         readback_data;

  trr_config #(
    .ZONES (ZONES)
  ) u_config (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset_ctrl      (reset_control),
    .advance_kernel  (advance_kernel),
    .advance_egress  (advance_egress),
    .line_start      (line_start),
    .command_valid   (command_valid),
    .command_data    (command_data),
    .command_ready   (command_ready),
    .short_line      (short_line),
    .long_line       (long_line),
    .swath_pending   (swath_pending),
    .cfg_line_pitch  (cfg_line_pitch),
    .cfg_along_clamp (cfg_along_clamp),
    .cfg_cross_clamp (cfg_cross_clamp),
    .cfg_zone_offset (cfg_zone_offset),
    .readback_valid  (readback_valid),
    .readback_data   (readback_data)
  );

  // TRAJECTORY BUFFER
  logic        broadcast_valid;
  logic        broadcast_first;
  logic [23:0] broadcast_along;
  logic [23:0] broadcast_cross;
  logic [15:0] broadcast_yaw;
  logic [23:0] broadcast_path;
  logic [23:0] line_cross;
  logic        kernel_final;

  trr_traj_buffer u_traj_buffer (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (reset_kernel),
    .reset_ready     (reset_ready),
    .advance         (advance_kernel),
    .line_start      (line_start),
    .swath_start     (swath_start),
    .cfg_line_pitch  (cfg_line_pitch),
    .traj_valid      (traj_valid),
    .traj_data       (traj_data),
    .traj_ready      (traj_ready),
    .record_present  (record_present),
    .broadcast_valid (broadcast_valid),
    .broadcast_first (broadcast_first),
    .broadcast_along (broadcast_along),
    .broadcast_cross (broadcast_cross),
    .broadcast_yaw   (broadcast_yaw),
    .broadcast_path  (broadcast_path),
    .line_cross      (line_cross),
    .kernel_final    (kernel_final)
  );

  // SPLAT UNITS
  // Unit 0 builds the cross-scan kernel, unit 1 + z the along-scan kernel of zone z.
  logic [(ZONES+1)*63-1:0] kernels;

  trr_splat_unit #(
    .ALONG_SCAN (1'b0)
  ) u_splat_cross (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset              (reset_kernel),
    .advance            (advance_kernel),
    .stage_valid        (broadcast_valid),
    .stage_first        (broadcast_first),
    .stage_position     (broadcast_cross),
    .reference_position (line_cross),
    .stage_yaw          (broadcast_yaw),
    .cfg_zone_offset    (16'd0),
    .cfg_clamp          (cfg_cross_clamp),
    .kernel             (kernels[62:0])
  );

  for (genvar zone = 0; zone < ZONES; zone++) begin : g_splat_along
    trr_splat_unit #(
      .ALONG_SCAN (1'b1)
    ) u_splat_along (
      .clk                (clk),
      .scan_en            (scan_en),
      .reset              (reset_kernel),
      .advance            (advance_kernel),
      .stage_valid        (broadcast_valid),
      .stage_first        (broadcast_first),
      .stage_position     (broadcast_along),
      .reference_position (broadcast_path),
      .stage_yaw          (broadcast_yaw),
      .cfg_zone_offset    (cfg_zone_offset[16*zone +: 16]),
      .cfg_clamp          (cfg_along_clamp),
      .kernel             (kernels[63*(zone+1) +: 63])
    );
  end

  // KERNEL QUEUE
  logic        kq_read_enable;
  logic [5:0]  kq_read_address;
  logic [62:0] kq_read_data;

  trr_kernel_queue #(
    .ZONES (ZONES)
  ) u_kernel_queue (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (reset_queue),
    .advance         (advance_queue),
    .kernel_final    (kernel_final),
    .kernels         (kernels),
    .kq_read_enable  (kq_read_enable),
    .kq_read_address (kq_read_address),
    .kq_read_data    (kq_read_data)
  );

  // LINE BUFFERS
  logic [2:0]  ring_index;
  logic [83:0] taps_even;
  logic [83:0] taps_odd;

  trr_line_buffer u_line_buffer (
    .clk         (clk),
    .reset       (reset_ingress),
    .scan_en     (scan_en),
    .advance     (advance_ingress),
    .line_start  (line_start),
    .swath_start (swath_start),
    .pixel_valid (pixel_valid),
    .pixel_first (pixel_first),
    .pixel_data  (pixel_data),
    .ring_index  (ring_index),
    .taps_even   (taps_even),
    .taps_odd    (taps_odd)
  );

  // KERNEL REGISTERS
  logic [62:0] vertical_weights;
  logic [62:0] horizontal_weights;
  logic [3:0]  window_edge;
  logic        result_valid;
  logic        result_last;

  trr_kernel_regs #(
    .ZONES (ZONES)
  ) u_kernel_regs (
    .clk                (clk),
    .reset              (reset_queue),
    .scan_en            (scan_en),
    .advance_queue      (advance_queue),
    .advance_vertical   (advance_vertical),
    .advance_horizontal (advance_horizontal),
    .line_start         (line_start),
    .swath_start        (swath_start),
    .ring_index         (ring_index),
    .kq_read_enable     (kq_read_enable),
    .kq_read_address    (kq_read_address),
    .kq_read_data       (kq_read_data),
    .vertical_weights   (vertical_weights),
    .horizontal_weights (horizontal_weights),
    .window_edge        (window_edge),
    .result_valid       (result_valid),
    .result_last        (result_last)
  );

  // VERTICAL LANES
  logic [13:0] vertical_even;
  logic [13:0] vertical_odd;

  trr_vertical_lane u_vertical_even (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (advance_vertical),
    .taps    (taps_even),
    .weights (vertical_weights),
    .result  (vertical_even)
  );

  trr_vertical_lane u_vertical_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (advance_vertical),
    .taps    (taps_odd),
    .weights (vertical_weights),
    .result  (vertical_odd)
  );

  // HORIZONTAL LANES
  logic [55:0] half_even;
  logic [55:0] half_odd;
  logic [23:0] result_data;

  trr_horizontal_lane #(
    .PARITY (0)
  ) u_horizontal_even (
    .clk             (clk),
    .scan_en         (scan_en),
    .advance         (advance_horizontal),
    .vertical_result (vertical_even),
    .other_half      (half_odd),
    .own_half        (half_even),
    .weights         (horizontal_weights),
    .window_edge     (window_edge),
    .result          (result_data[11:0])
  );

  trr_horizontal_lane #(
    .PARITY (1)
  ) u_horizontal_odd (
    .clk             (clk),
    .scan_en         (scan_en),
    .advance         (advance_horizontal),
    .vertical_result (vertical_odd),
    .other_half      (half_even),
    .own_half        (half_odd),
    .weights         (horizontal_weights),
    .window_edge     (window_edge),
    .result          (result_data[23:12])
  );

  // EGRESS
  trr_ref_egress u_ref_egress (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset_ctrl     (reset_egress),
    .reset_ready    (reset_ready),
    .advance_egress (advance_egress),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .result_last    (result_last),
    .readback_valid (readback_valid),
    .readback_data  (readback_data),
    .m_ref_tvalid   (m_ref_tvalid),
    .m_ref_tready   (m_ref_tready),
    .m_ref_tlast    (m_ref_tlast),
    .m_ref_tuser    (m_ref_tuser),
    .m_ref_tdata    (m_ref_tdata),
    .egress_full    (egress_full)
  );

endmodule
