// Reset distribution from the rst_n pin to the control registers of every region.
module trr_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic reset_ready,
  output logic reset_ingress,
  output logic reset_egress,
  output logic reset_kernel,
  output logic reset_queue,
  output logic reset_control
);

  // PIN REGISTERS
  // reset_ready also samples the pin, so the port readies and m_ref_tvalid
  // fall one edge after rst_n is sampled low. It stays high until the first
  // stage has passed the reset on, and the readies are registered from it,
  // so they stay low until the reset has reached every control register.
  logic rst_n_pin;

  always_ff @(posedge clk) begin
    rst_n_pin <= rst_n;
  end

  always_ff @(posedge clk) begin
    reset_ready <= !rst_n | !rst_n_pin;
  end

  // FIRST STAGE
  logic reset_stage;

  always_ff @(posedge clk) begin
    reset_stage <= !rst_n_pin;
  end

  // SECOND STAGE, ONE COPY PER REGION
  (* keep *) always_ff @(posedge clk) reset_ingress <= reset_stage;
  (* keep *) always_ff @(posedge clk) reset_egress <= reset_stage;
  (* keep *) always_ff @(posedge clk) reset_kernel <= reset_stage;
  (* keep *) always_ff @(posedge clk) reset_queue <= reset_stage;
  (* keep *) always_ff @(posedge clk) reset_control <= reset_stage;

endmodule
