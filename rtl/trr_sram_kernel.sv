// Kernel queue register file with a held copy of the last read word.
module trr_sram_kernel (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [62:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [62:0] write_data
);

  // MACRO
  // The reader qualifies its enable with its own advance copy.
  logic        write_access;
  logic [63:0] macro_data;

  assign write_access = write_enable & advance;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data),
    .wclk      (clk),
    .wen_in    (write_access),
    .waddr_in  (write_address),
    .wdata_in  ({1'b0, write_data}),
    .wmask_in  ({64{1'b1}})
  );

  // READ HOLD
  // The held copy loads on the edge after every read, whatever the advance,
  // because the macro output is only defined in the cycle after a read.
  logic        read_done;
  logic        hold_clock;
  logic [62:0] held_data;

  always_ff @(posedge clk)
    read_done <= read_enable;

  trr_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock)
    held_data <= macro_data[62:0];

  assign read_data = read_done ? macro_data[62:0] : held_data;

endmodule
