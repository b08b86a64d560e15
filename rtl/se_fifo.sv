// Record FIFO: a register file of DEPTH records and a two-entry read prefetch.
module se_fifo #(
  parameter int DEPTH = 64   // 64 or 128; the wrapper in the design file's sources must match
) (
  input  logic        write_clk,
  input  logic        read_clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,

  output logic        read_active,   // the read side needs its clock
  output logic        empty
);

  // WRITE SIDE
  // The skid buffer ahead of the FIFO already holds the port register, so records go straight into
  // the register file.
  localparam int AW = $clog2(DEPTH);   // address bits; the pointers carry one more for the wrap

  logic [AW:0] write_pointer;
  logic [AW:0] read_pointer;
  logic        full;
  logic        write_now;

  assign full = (write_pointer[AW-1:0] == read_pointer[AW-1:0]) && (write_pointer[AW] != read_pointer[AW]);
  assign write_now = in_valid && !full;
  assign in_ready = !full;

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end
    else begin
      write_pointer <= write_pointer + {{AW{1'b0}}, write_now};
    end
  end

  // READ SIDE
  logic        stored;
  logic        in_flight;
  logic [1:0]  count;
  logic        head;
  logic [63:0] prefetch_data [2];
  logic [63:0] read_data;
  logic        take;
  logic        issue;
  logic [1:0]  count_next;

  // A read returns its word one cycle after it is issued. It is issued only while the prefetch
  // entries can take every word in flight, and only for a written address, so the read port never
  // meets the address that is being written.
  assign stored = write_pointer != read_pointer;
  assign take = out_valid && out_ready;
  assign issue = stored && (({1'b0, count} + {2'b00, in_flight} - {2'b00, take}) <= 3'd1);
  assign count_next = count + {1'b0, in_flight} - {1'b0, take};

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      in_flight <= 1'b0;
      count <= 2'd0;
      head <= 1'b0;
    end
    else begin
      read_pointer <= read_pointer + {{AW{1'b0}}, issue};
      in_flight <= issue;
      count <= count_next;
      head <= head ^ take;
    end
  end

  always_ff @(posedge read_clk) begin
    if (in_flight) begin
      prefetch_data[head ^ count[0]] <= read_data;
    end
  end

  assign out_valid = count != 2'd0;
  assign out_data = prefetch_data[head];

  // MEMORY
  // DEPTH sets the pointer widths only. The wrapper is picked by the design file's list of sources (rtl/ for
  // 64 records, rtl/se128/ for 128), so that no generate block renames the cells below it.
  sram_64x64 #(
    .WORDS (DEPTH)
  ) u_sram (
    .write_clk     (write_clk),
    .write_enable  (write_now),
    .write_address (write_pointer[AW-1:0]),
    .write_data    (in_data),
    .read_clk      (read_clk),
    .read_enable   (issue),
    .read_address  (read_pointer[AW-1:0]),
    .read_data     (read_data)
  );

  // STATUS
  assign read_active = stored || in_flight || (count != 2'd0);
  assign empty = !read_active;

  // INVARIANTS
  no_same_address: assert property (@(posedge read_clk) disable iff (!rst_n)
    !(issue && write_now && (read_pointer[AW-1:0] == write_pointer[AW-1:0])));
  prefetch_never_overflows: assert property (@(posedge read_clk) disable iff (!rst_n)
    ({1'b0, count} + {1'b0, in_flight}) <= 3'd2);

endmodule
