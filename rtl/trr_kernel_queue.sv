// Kernel queue that stores the kernels of the last seven lines.
module trr_kernel_queue #(
  parameter int ZONES = 4
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    reset,
  input  logic                    advance,
  input  logic                    kernel_final,
  input  logic [(ZONES+1)*63-1:0] kernels,
  input  logic                    kq_read_enable,
  input  logic [5:0]              kq_read_address,
  output logic [62:0]             kq_read_data
);

  // Word address = slot * (ZONES + 1) + unit with slot = line mod 7. Jobs write
  // their kernels in line order, so the address simply counts around the queue.
  localparam int UNITS = ZONES + 1;
  localparam int WORDS = 7 * UNITS;

  // WRITE SEQUENCER
  // One bit per splat unit, shifted once per write, so the write register
  // is loaded through a plain AND-OR select.
  logic [UNITS-1:0] write_select;
  logic             write_active;
  logic [5:0]       next_address;
  logic             write_pending;

  assign write_active = |write_select;

  always_ff @(posedge clk)
    if (reset)
      write_select <= '0;
    else if (advance && kernel_final)
      write_select <= UNITS'(1);
    else if (advance)
      write_select <= write_select << 1;

  always_ff @(posedge clk)
    if (reset)
      next_address <= 6'd0;
    else if (advance && write_active)
      next_address <= (next_address == 6'(WORDS - 1)) ? 6'd0 : next_address + 6'd1;

  always_ff @(posedge clk)
    if (reset)
      write_pending <= 1'b0;
    else if (advance)
      write_pending <= write_active;

  // WRITE REGISTER
  logic        write_clock;
  logic [5:0]  write_address;
  logic [62:0] selected_kernel;
  logic [62:0] write_data;

  always_comb begin
    selected_kernel = '0;
    for (int unit = 0; unit < UNITS; unit++)
      selected_kernel = selected_kernel | (kernels[63*unit+:63] & {63{write_select[unit]}});
  end

  trr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (advance & write_active),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_address <= next_address;
    write_data <= selected_kernel;
  end

  // REGISTER FILE
  trr_sram_kernel u_sram (
    .clk           (clk),
    .scan_en       (scan_en),
    .advance       (advance),
    .read_enable   (kq_read_enable),
    .read_address  (kq_read_address),
    .read_data     (kq_read_data),
    .write_enable  (write_pending),
    .write_address (write_address),
    .write_data    (write_data)
  );

endmodule
