// Global advance enable, its regional copies and the line sequencer.
module trr_stall_control (
  input  logic clk,
  input  logic reset_ctrl,
  input  logic reset_ready,
  input  logic ingress_starved,   // registered status of the ingress
  input  logic egress_full,       // registered status of the egress
  input  logic line_ready,        // registered ingress reserve for the next line
  input  logic record_present,
  input  logic swath_pending,
  output logic advance_ingress,
  output logic advance_vertical,
  output logic advance_horizontal,
  output logic advance_egress,
  output logic advance_kernel,
  output logic advance_queue,
  output logic line_start,
  output logic swath_start
);

  localparam int LINE_CYCLES = 272;

  // ADVANCE COPIES
  // Every copy is computed from the same status bits and is kept apart in
  // synthesis, because each one drives the clock gates and SRAM enables of
  // its own region. They are forced high while the reset is in the pipeline,
  // so that gated control registers see the reset edges, and in the first
  // cycle after it, because the status bits may still hold values from
  // before the reset.
  logic advance_sequencer;
  logic advance_next;

  assign advance_next = reset_ready | reset_ctrl | !(ingress_starved | egress_full);

  (* keep *) always_ff @(posedge clk) advance_ingress <= advance_next;
  (* keep *) always_ff @(posedge clk) advance_vertical <= advance_next;
  (* keep *) always_ff @(posedge clk) advance_horizontal <= advance_next;
  (* keep *) always_ff @(posedge clk) advance_egress <= advance_next;
  (* keep *) always_ff @(posedge clk) advance_kernel <= advance_next;
  (* keep *) always_ff @(posedge clk) advance_queue <= advance_next;
  (* keep *) always_ff @(posedge clk) advance_sequencer <= advance_next;

  // LINE SEQUENCER
  // The phase counter rests at the last phase of a line, so after reset the
  // first line starts as soon as its record and reserve are present.
  logic [8:0] phase;
  logic       line_due;
  logic       start;

  assign line_due = phase == 9'(LINE_CYCLES - 1);
  assign start = line_due & line_ready & record_present;

  always_ff @(posedge clk) begin
    if (reset_ctrl) begin
      phase <= 9'(LINE_CYCLES - 1);
      line_start <= 1'b0;
      swath_start <= 1'b0;
    end else if (advance_sequencer) begin
      line_start <= start;
      swath_start <= start & swath_pending;
      if (start)
        phase <= '0;
      else if (!line_due)
        phase <= phase + 9'd1;
    end
  end

endmodule
