// Simulation model of the two-port 128x64 register file macro.
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [6:0]  waddr_in,
  input  logic [6:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // The two ports may run on different branches of one clock, so a collision is found by the
  // simulation time of the last write and of the last read, in whichever order the edges run.
  time         write_time;
  logic [6:0]  write_address;
  logic        write_seen;
  time         read_time;
  logic [6:0]  read_address;
  logic        read_seen;

  initial begin
    write_seen = 1'b0;
    read_seen = 1'b0;
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in === 1'bx || (wen_in === 1'b1 && ^waddr_in === 1'bx)) begin
      for (int i = 0; i < 128; i++) begin
        memory[i] <= 'x;
      end
    end
    else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_time = $time;
      write_address = waddr_in;
      write_seen = 1'b1;
      if (read_seen && read_time == $time && read_address == waddr_in) begin
        rdata_out <= 'x;
      end
    end
  end

  // READ PORT
  // With ren_in low the output keeps the last word read.
  always @(posedge rclk) begin
    if (ren_in === 1'bx || (ren_in === 1'b1 && ^raddr_in === 1'bx)) begin
      rdata_out <= 'x;
    end
    else if (ren_in) begin
      read_time = $time;
      read_address = raddr_in;
      read_seen = 1'b1;
      if (write_seen && write_time == $time && write_address == raddr_in) begin
        rdata_out <= 'x;
      end
      else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
