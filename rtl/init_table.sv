// Context init table with its circular broadcast to the engines.
module init_table #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                   clk,            // gated by u_init_gate
  input  logic                   rst_n,
  output logic                   active,         // enable of u_init_gate
  input  logic [NUM_ENGINES-1:0] init_request,
  input  logic                   access_valid,   // held until access_done
  input  logic                   access_write,
  input  logic [7:0]             access_addr,
  input  logic [63:0]            access_wdata,
  output logic                   access_done,    // one cycle, read data valid with it
  output logic [63:0]            access_rdata,
  output logic                   bcast_valid,
  output logic [7:0]             bcast_addr,
  output logic [63:0]            bcast_data
);

  logic        any_request;
  logic        write_cycle;
  logic        bcast_cycle;
  logic        read_cycle;
  logic [7:0]  next_addr;
  logic        sram_ce;
  logic [7:0]  sram_addr;
  logic [63:0] sram_rdata;
  logic        done_q;
  logic        bcast_valid_q;
  logic [7:0]  bcast_addr_q;

  // TABLE CYCLE
  // A write takes the broadcast cycle and the pointer waits, so every engine still sees 256
  // consecutive words. A read waits for a cycle with no engine initializing.
  assign any_request = |init_request;
  assign write_cycle = rst_n & access_valid & ~done_q & access_write;
  assign bcast_cycle = rst_n & any_request & ~write_cycle;
  assign read_cycle  = rst_n & access_valid & ~done_q & ~access_write & ~any_request;

  assign sram_ce   = write_cycle | bcast_cycle | read_cycle;
  assign sram_addr = bcast_cycle ? next_addr : access_addr;

  sram_256x64 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (write_cycle),
    .addr  (sram_addr),
    .wdata (access_wdata),
    .rdata (sram_rdata)
  );

  // POINTER AND OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_addr     <= 8'd0;
      bcast_valid_q <= 1'b0;
      done_q        <= 1'b0;
    end else begin
      bcast_valid_q <= bcast_cycle;
      done_q        <= write_cycle | read_cycle;
      if (bcast_cycle) begin
        next_addr <= next_addr + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bcast_cycle) begin
      bcast_addr_q <= next_addr;
    end
  end

  assign bcast_valid  = bcast_valid_q;
  assign bcast_addr   = bcast_addr_q;
  assign bcast_data   = sram_rdata;
  assign access_done  = done_q;
  assign access_rdata = sram_rdata;

  // CLOCK ENABLE
  assign active = any_request | access_valid | bcast_valid_q | done_q;

endmodule
