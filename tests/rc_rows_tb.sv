module rc_rows_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int STREAMS = 4;
  localparam logic [12:0] ADDR_RC_ROWS = 13'h028;
  localparam logic [12:0] ADDR_RC_TARGET = 13'h020;
  localparam logic [12:0] ADDR_RC_BUFFER = 13'h024;
  localparam logic [12:0] ADDR_RC_QP = 13'h02C;
  localparam logic [12:0] ADDR_RC_REFRESH = 13'h030;
  localparam logic [23:0] TARGET = 24'd1000;   // row bits and complexity of every row
  localparam logic [5:0] QP_INIT = 6'd20;
  localparam logic [5:0] QP_MAX = 6'd51;
  localparam int BUFFER_TERM = 8;               // RC_BUFFER 0 puts V = 0 in the top band
  localparam int QP_TIMEOUT = 200;
  localparam int AXI_TIMEOUT = 100;

  // Release whose rule is checked: 1.1 stores the field as written, 1.2 stores Clip3(2, 34, field).
  int release_minor = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int errors = 0;

  always #1 clk = ~clk;

  // AXI4-LITE
  logic        awvalid = 1'b0;
  logic        awready;
  logic [12:2] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic        bvalid;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [12:2] araddr = '0;
  logic        rvalid;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        irq;
  logic        request_tag;
  logic        link_up;
  logic        ctl_toggle;
  logic [12:2] request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic [31:0] held_low;

  // SETTINGS
  logic [4*24-1:0] set_target;
  logic [4*24-1:0] set_buffer;
  logic [4*6-1:0]  set_rows;
  logic [4*22-1:0] set_qp;
  logic [4*24-1:0] set_refresh;

  // RATE CONTROLLER PORTS
  logic        active;
  logic        cx_valid = 1'b0;
  logic        cx_ready;
  logic [31:0] cx_data = '0;
  logic        qp_valid;
  logic [17:0] qp_data;
  logic [3:0]  row_valid = '0;
  logic [7:0]  row_stream = '0;
  logic [23:0] row_index = '0;
  logic [95:0] row_bits = '0;
  logic [95:0] row_refresh_bits = '0;
  logic [3:0]  restart = '0;
  logic        stats_read_done;
  logic [63:0] stats_read_data;
  logic [4*26-1:0] fullness;
  logic [3:0]  overflow_event;

  // Local registers only, so the core side answers nothing and is always idle.
  axi_regs u_axi_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .awvalid         (awvalid),
    .awready         (awready),
    .awaddr          (awaddr),
    .wvalid          (wvalid),
    .wready          (wready),
    .wdata           (wdata),
    .bvalid          (bvalid),
    .bready          (1'b1),
    .bresp           (bresp),
    .arvalid         (arvalid),
    .arready         (arready),
    .araddr          (araddr),
    .rvalid          (rvalid),
    .rready          (1'b1),
    .rdata           (rdata),
    .rresp           (rresp),
    .irq             (irq),
    .set_target      (set_target),
    .set_buffer      (set_buffer),
    .set_rows        (set_rows),
    .set_qp          (set_qp),
    .set_refresh     (set_refresh),
    .ctl_toggle      (ctl_toggle),
    .link_up         (link_up),
    .request_tag     (request_tag),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .held_low        (held_low),
    .response_tag    (request_tag),
    .response_error  (1'b0),
    .response_data   (32'd0),
    .core_idle       (1'b1),
    .irq_events      (8'd0)
  );

  rate_ctrl u_rate_ctrl (
    .clk              (clk),
    .free_clk         (clk),
    .rst_n            (rst_n),
    .active           (active),
    .cx_valid         (cx_valid),
    .cx_ready         (cx_ready),
    .cx_data          (cx_data),
    .qp_valid         (qp_valid),
    .qp_data          (qp_data),
    .row_valid        (row_valid),
    .row_stream       (row_stream),
    .row_index        (row_index),
    .row_bits         (row_bits),
    .row_refresh_bits (row_refresh_bits),
    .slice_valid      (4'd0),
    .slice_stream     (8'd0),
    .slice_extra_bits (96'd0),
    .set_target       (set_target),
    .set_buffer       (set_buffer),
    .set_rows         (set_rows),
    .set_qp           (set_qp),
    .set_refresh      (set_refresh),
    .restart          (restart),
    .stats_read_valid (1'b0),
    .stats_read_addr  (8'd0),
    .stats_read_done  (stats_read_done),
    .stats_read_data  (stats_read_data),
    .fullness         (fullness),
    .overflow_event   (overflow_event)
  );

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endfunction

  function automatic logic [5:0] stored(input logic [31:0] value);
    if (release_minor == 1)
      return value[5:0];
    if (value[5:0] < 6'd2)
      return 6'd2;
    if (value[5:0] > 6'd34)
      return 6'd34;
    return value[5:0];
  endfunction

  // AXI MASTER
  // Inputs change and outputs are judged at the falling edge; bready and rready stay high.
  task automatic axi_write(input logic [12:0] address, input logic [31:0] data);
    int count;
    @(negedge clk);
    awvalid = 1'b1;
    awaddr = address[12:2];
    wvalid = 1'b1;
    wdata = data;
    count = 0;
    while (!awready && count < AXI_TIMEOUT) begin
      @(negedge clk);
      count++;
    end
    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    count = 0;
    while (!bvalid && count < AXI_TIMEOUT) begin
      @(negedge clk);
      count++;
    end
    if (!bvalid || bresp !== 2'b00)
      fail($sformatf("write of %h to %h: no OKAY response", data, address));
  endtask

  task automatic axi_read(input logic [12:0] address, output logic [31:0] data);
    int count;
    @(negedge clk);
    arvalid = 1'b1;
    araddr = address[12:2];
    count = 0;
    while (!arready && count < AXI_TIMEOUT) begin
      @(negedge clk);
      count++;
    end
    @(negedge clk);
    arvalid = 1'b0;
    count = 0;
    while (!rvalid && count < AXI_TIMEOUT) begin
      @(negedge clk);
      count++;
    end
    data = rdata;
    if (!rvalid || rresp !== 2'b00)
      fail($sformatf("read of %h: no OKAY response", address));
  endtask

  function automatic logic [12:0] rc_address(input logic [12:0] base, input int s);
    return base + 13'(32 * s);
  endfunction

  // REGISTER SWEEP
  // Every field value on every stream, with a different value in each stream at the same time.
  task automatic sweep_rows();
    logic [31:0] data;
    logic [31:0] value;
    int mismatches;
    mismatches = 0;
    for (int s = 0; s < STREAMS; s++) begin
      axi_read(rc_address(ADDR_RC_ROWS, s), data);
      if (data !== 32'd34)
        fail($sformatf("RC_ROWS of stream %0d reads %0d after reset, expected 34", s, data));
    end
    for (int v = 0; v < 64; v++) begin
      for (int s = 0; s < STREAMS; s++)
        axi_write(rc_address(ADDR_RC_ROWS, s), 32'((v + 16 * s) % 64));
      for (int s = 0; s < STREAMS; s++) begin
        value = 32'((v + 16 * s) % 64);
        axi_read(rc_address(ADDR_RC_ROWS, s), data);
        if (data !== {26'd0, stored(value)}) begin
          mismatches++;
          fail($sformatf("RC_ROWS of stream %0d written %0d reads %0d, expected %0d", s, value, data, stored(value)));
        end
        if (set_rows[6 * s +: 6] !== stored(value))
          fail($sformatf("RC_ROWS of stream %0d written %0d gives the controller %0d", s, value,
                         set_rows[6 * s +: 6]));
        if (s == 0 && (value < 2 || value > 34))
          $display("NOTE RC_ROWS written %0d reads %0d", value, data);
      end
    end
    // Bits above the field are ignored as in every other setting.
    axi_write(rc_address(ADDR_RC_ROWS, 1), 32'hFFFF_FFC1);
    axi_read(rc_address(ADDR_RC_ROWS, 1), data);
    if (data !== {26'd0, stored(32'd1)})
      fail($sformatf("RC_ROWS written FFFFFFC1 reads %h", data));
    $display("NOTE RC_ROWS sweep: 256 writes, %0d read-back mismatches", mismatches);
  endtask

  // CONTROLLER REFERENCE
  // With every row at T bits and the same complexity, d = 0 and V stays 0, so the QP of a row is
  // qp_init + 8 until the stream completes a frame, and afterwards the QP that its previous-frame
  // entry holds + 8, up to qp_max. An entry that no row has written yet gives an unknown QP.
  logic [5:0] entry_qp [STREAMS][64];
  bit completed [STREAMS];
  logic [5:0] rows_stored [STREAMS];

  function automatic logic [5:0] expected_qp(input int s, input int row);
    logic [6:0] sum;
    if (!completed[s])
      return QP_INIT + 6'(BUFFER_TERM);
    sum = {1'b0, entry_qp[s][row]} + 7'(BUFFER_TERM);
    if ($isunknown(sum))
      return 'x;
    return sum > 7'(QP_MAX) ? QP_MAX : sum[5:0];
  endfunction

  // One complexity, its QP, then its row end, as mode decision and an engine would.
  task automatic code_row(input int s, input int row, inout string line);
    int count;
    logic [5:0] qp;
    logic [5:0] expected;
    @(negedge clk);
    cx_valid = 1'b1;
    cx_data = {2'(s), 6'(row), TARGET};
    count = 0;
    while (!cx_ready && count < QP_TIMEOUT) begin
      @(negedge clk);
      count++;
    end
    @(negedge clk);
    cx_valid = 1'b0;
    count = 0;
    while (!(qp_valid === 1'b1 && qp_data[17:16] == 2'(s)) && count < QP_TIMEOUT) begin
      @(negedge clk);
      count++;
    end
    if (count >= QP_TIMEOUT) begin
      fail($sformatf("stream %0d row %0d: no QP within %0d cycles", s, row, QP_TIMEOUT));
      line = {line, " hang"};
      return;
    end
    qp = qp_data[9:4];
    expected = expected_qp(s, row);
    if (qp_data[15:10] !== 6'(row) || qp !== expected)
      fail($sformatf("stream %0d row %0d: result row %0d QP %0d, expected QP %0d", s, row, qp_data[15:10], qp,
                     expected));
    line = $isunknown(qp) ? {line, " x"} : {line, $sformatf(" %0d", qp)};
    row_valid[0] = 1'b1;
    row_stream[1:0] = 2'(s);
    row_index[5:0] = 6'(row);
    row_bits[23:0] = TARGET;
    row_refresh_bits[23:0] = '0;
    @(negedge clk);
    row_valid[0] = 1'b0;
    entry_qp[s][row] = qp;
    // The last row is R - 1 in six bits, so a count of 0 closes a frame at row 63.
    if (6'(row) == rows_stored[s] - 6'd1)
      completed[s] = 1;
    repeat (8) @(negedge clk);
  endtask

  // A scenario restarts every stream, writes RC_ROWS and codes frames of the given length.
  task automatic scenario(input string name, input int written [STREAMS], input int length [STREAMS],
                          input int frames);
    string line;
    @(negedge clk);
    restart = '1;
    @(negedge clk);
    restart = '0;
    for (int s = 0; s < STREAMS; s++) begin
      axi_write(rc_address(ADDR_RC_ROWS, s), 32'(written[s]));
      rows_stored[s] = stored(32'(written[s]));
      completed[s] = 0;
    end
    for (int s = 0; s < STREAMS; s++) begin
      line = "";
      for (int f = 0; f < frames; f++) begin
        for (int r = 0; r < length[s]; r++) begin
          if (r < 3 || r >= length[s] - 2)
            code_row(s, r, line);
          else begin
            string skipped;
            skipped = "";
            code_row(s, r, skipped);
            if (r == 3)
              line = {line, " .."};
          end
        end
        line = {line, " |"};
      end
      $display("NOTE %s: stream %0d RC_ROWS written %0d stored %0d, frames of %0d rows, QPs%s", name, s, written[s],
               rows_stored[s], length[s], line);
    end
  endtask

  initial begin
    if (!$value$plusargs("release=1.%d", release_minor) || (release_minor != 1 && release_minor != 2)) begin
      $display("ERROR give +release=1.1 or +release=1.2");
      $error("no release");
      $finish;
    end
    for (int s = 0; s < STREAMS; s++)
      for (int r = 0; r < 64; r++)
        entry_qp[s][r] = 'x;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    sweep_rows();

    for (int s = 0; s < STREAMS; s++) begin
      axi_write(rc_address(ADDR_RC_TARGET, s), 32'(TARGET));
      axi_write(rc_address(ADDR_RC_BUFFER, s), 32'd0);
      axi_write(rc_address(ADDR_RC_QP, s), {10'd0, QP_MAX, 8'd0, 2'd0, QP_INIT});
      axi_write(rc_address(ADDR_RC_REFRESH, s), 32'd0);
    end

    // Frames of two rows, as for a 128-line picture, with each unsupported count.
    scenario("two-row frames", '{0, 1, 35, 63}, '{2, 2, 2, 2}, 3);
    // Frames as long as the count written, where the row field can carry them.
    scenario("frames of the written count", '{2, 1, 35, 63}, '{2, 1, 35, 63}, 2);
    // RC_ROWS 0 with 64-row frames, the length that a six-bit count of 0 wraps to.
    scenario("zero count", '{0, 2, 2, 2}, '{64, 2, 2, 2}, 2);

    if (errors == 0)
      $display("RC ROWS PASS release 1.%0d", release_minor);
    else begin
      $display("RC ROWS FAIL release 1.%0d: %0d errors", release_minor, errors);
      $error("rc_rows_tb failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("ERROR watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
