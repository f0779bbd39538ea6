// Line buffer register file with a held copy of the last read word.
module trr_sram_line (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [47:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [47:0] write_data
);

  // MACRO
  logic        read_access;
  logic        write_access;
  logic [63:0] macro_data;

  assign read_access = read_enable & advance;
  assign write_access = write_enable & advance;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_access),
    .raddr_in  (read_address),
    .rdata_out (macro_data),
    .wclk      (clk),
    .wen_in    (write_access),
    .waddr_in  (write_address),
    .wdata_in  ({16'd0, write_data}),
    .wmask_in  ({64{1'b1}})
  );

  // READ HOLD
  // The held copy loads on the edge after every read, whatever the advance,
  // because the macro output is only defined in the cycle after a read.
  logic        read_done;
  logic        hold_clock;
  logic [47:0] held_data;

  always_ff @(posedge clk)
    read_done <= read_access;

  trr_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock)
    held_data <= macro_data[47:0];

  assign read_data = read_done ? macro_data[47:0] : held_data;

endmodule
