// Trajectory buffer SRAM with a held copy of the last read word.
module trr_sram_traj (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // MACRO
  logic        access;
  logic [63:0] macro_data;

  assign access = (read_enable | write_enable) & advance;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (access),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // READ HOLD
  // The held copy loads on the edge after every read, whatever the advance,
  // because the macro output is only defined in the cycle after a read.
  logic        read_done;
  logic        hold_clock;
  logic [63:0] held_data;

  always_ff @(posedge clk)
    read_done <= access & ~write_enable;

  trr_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock)
    held_data <= macro_data;

  assign read_data = read_done ? macro_data : held_data;

endmodule
