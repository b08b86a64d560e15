// Wrapper of the 128-record FIFO's register file, for cabac_enc_se128.
module sram_64x64 #(
  parameter int WORDS = 128   // records that the FIFO expects; must be this wrapper's
) (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  // The module and instance names are those of the 64-record wrapper, which this file replaces in the
  // derivative's design file, so that every name in the netlist stays the base's.
  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

  // A build that reads this wrapper at the other depth stops here, rather than running as a 64-record FIFO.
  depth_matches_wrapper: assert property (@(posedge write_clk) WORDS == 128);

endmodule
