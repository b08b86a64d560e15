module rc_level_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int STREAMS = 4;
  localparam logic [12:0] ADDR_IRQ = 13'h00C;
  localparam logic [12:0] ADDR_IRQ_EN = 13'h010;
  localparam logic [12:0] ADDR_RC_RESTART = 13'h014;
  localparam logic [12:0] ADDR_RC_TARGET = 13'h020;
  localparam logic [12:0] ADDR_RC_BUFFER = 13'h024;
  localparam logic [12:0] ADDR_RC_ROWS = 13'h028;
  localparam logic [12:0] ADDR_RC_QP = 13'h02C;
  localparam logic [12:0] ADDR_RC_REFRESH = 13'h030;
  localparam logic [12:0] ADDR_RC_STATUS = 13'h034;
  localparam int LEVEL_LIMIT = (1 << 26) - 1;
  localparam int SETTLE_CYCLES = 24;            // row end to V, IRQ and irq, with margin
  localparam int QP_TIMEOUT = 200;
  localparam int AXI_TIMEOUT = 100;

  logic core_clk;
  logic ctl_clk;
  logic rst_n = 1'b0;
  int errors = 0;

  // CLOCKS
  // ctl_clk divides core_clk by two with rising edges aligned, as at the block's ports.
  initial begin
    core_clk = 1'b0;
    ctl_clk = 1'b0;
    forever begin
      #1;
      core_clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #1;
      core_clk = 1'b0;
    end
  end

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

  // REGISTER PATH
  logic        ctl_toggle;
  logic        link_up;
  logic        request_tag;
  logic [12:2] request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic [31:0] held_low;
  logic        response_tag;
  logic        response_error;
  logic [31:0] response_data;
  logic        core_idle;
  logic [7:0]  irq_events;

  // SETTINGS
  logic [4*24-1:0] set_target;
  logic [4*24-1:0] set_buffer;
  logic [4*6-1:0]  set_rows;
  logic [4*22-1:0] set_qp;
  logic [4*24-1:0] set_refresh;

  // RATE CONTROLLER PORTS
  logic        rate_clk;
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
  logic [3:0]  slice_valid = '0;
  logic [7:0]  slice_stream = '0;
  logic [95:0] slice_extra_bits = '0;
  logic [3:0]  restart;
  logic        stats_read_valid;
  logic [7:0]  stats_read_addr;
  logic        stats_read_done;
  logic [63:0] stats_read_data;
  logic [4*26-1:0] fullness;
  logic [3:0]  overflow_event;

  axi_regs u_axi_regs (
    .clk             (ctl_clk),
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
    .response_tag    (response_tag),
    .response_error  (response_error),
    .response_data   (response_data),
    .core_idle       (core_idle),
    .irq_events      (irq_events)
  );

  // No engines, power control or init table: their inputs are held idle.
  core_access u_core_access (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .ctl_toggle       (ctl_toggle),
    .link_up          (link_up),
    .request_tag      (request_tag),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_data     (request_data),
    .held_low         (held_low),
    .response_tag     (response_tag),
    .response_error   (response_error),
    .response_data    (response_data),
    .idle             (core_idle),
    .irq_events       (irq_events),
    .power_write      (),
    .power_write_data (),
    .power_state      (3'b011),
    .power_held       (1'b0),
    .status_idle      (4'hF),
    .status_init      (4'h0),
    .status_in_slice  (4'h0),
    .record_error     (4'h0),
    .restart          (restart),
    .stats_read_valid (stats_read_valid),
    .stats_read_addr  (stats_read_addr),
    .stats_read_done  (stats_read_done),
    .stats_read_data  (stats_read_data),
    .fullness         (fullness),
    .overflow_event   (overflow_event),
    .table_valid      (),
    .table_write      (),
    .table_addr       (),
    .table_wdata      (),
    .table_done       (1'b0),
    .table_rdata      (64'd0)
  );

  clock_gate u_rate_gate (
    .clk          (core_clk),
    .enable       (active),
    .reset_active (~rst_n),
    .scan_en      (1'b0),
    .gclk         (rate_clk)
  );

  rate_ctrl u_rate_ctrl (
    .clk              (rate_clk),
    .free_clk         (core_clk),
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
    .slice_valid      (slice_valid),
    .slice_stream     (slice_stream),
    .slice_extra_bits (slice_extra_bits),
    .set_target       (set_target),
    .set_buffer       (set_buffer),
    .set_rows         (set_rows),
    .set_qp           (set_qp),
    .set_refresh      (set_refresh),
    .restart          (restart),
    .stats_read_valid (stats_read_valid),
    .stats_read_addr  (stats_read_addr),
    .stats_read_done  (stats_read_done),
    .stats_read_data  (stats_read_data),
    .fullness         (fullness),
    .overflow_event   (overflow_event)
  );

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endfunction

  // QP MONITOR
  // Each QP that leaves the controller must match the oldest one that the model issued and the bench
  // has not yet seen. A QP that the model did not issue is an error too.
  logic [17:0] qp_queue [$];
  int qp_expected = 0;

  function automatic string qp_text(input logic [17:0] word);
    return $sformatf("%h (stream %0d row %0d QP %0d offset %0d)", word, word[17:16], word[15:10], word[9:4],
                     word[3:0]);
  endfunction

  always @(negedge core_clk) begin
    if (rst_n && qp_valid !== 1'b0) begin
      if (qp_queue.size() == 0)
        fail($sformatf("qp_data %s that the model did not issue", qp_text(qp_data)));
      else if (qp_valid !== 1'b1 || qp_data !== qp_queue[0])
        fail($sformatf("qp_valid %b qp_data %s, model %s", qp_valid, qp_text(qp_data), qp_text(qp_queue[0])));
      if (qp_queue.size() != 0)
        void'(qp_queue.pop_front());
    end
  end

  task automatic expect_qp(input logic [17:0] word);
    qp_queue.push_back(word);
    qp_expected++;
  endtask

  task automatic wait_qp(input string label);
    int count;
    count = 0;
    while (qp_queue.size() != 0 && count < QP_TIMEOUT) begin
      @(negedge core_clk);
      count++;
    end
    if (qp_queue.size() != 0) begin
      fail($sformatf("%s: no QP within %0d cycles, model %h", label, QP_TIMEOUT, qp_queue[0]));
      qp_queue.delete();
    end
  endtask

  // AXI MASTER
  // Inputs change and outputs are judged at the falling core_clk edge inside the high half of ctl_clk.
  task automatic ctl_step();
    @(posedge ctl_clk);
    @(negedge core_clk);
  endtask

  task automatic axi_write(input logic [12:0] address, input logic [31:0] data);
    int count;
    ctl_step();
    awvalid = 1'b1;
    awaddr = address[12:2];
    wvalid = 1'b1;
    wdata = data;
    count = 0;
    while (!awready && count < AXI_TIMEOUT) begin
      ctl_step();
      count++;
    end
    ctl_step();
    awvalid = 1'b0;
    wvalid = 1'b0;
    count = 0;
    while (!bvalid && count < AXI_TIMEOUT) begin
      ctl_step();
      count++;
    end
    if (!bvalid || bresp !== 2'b00)
      fail($sformatf("write of %h to %h: no OKAY response", data, address));
  endtask

  task automatic axi_read(input logic [12:0] address, output logic [31:0] data);
    int count;
    ctl_step();
    arvalid = 1'b1;
    araddr = address[12:2];
    count = 0;
    while (!arready && count < AXI_TIMEOUT) begin
      ctl_step();
      count++;
    end
    ctl_step();
    arvalid = 1'b0;
    count = 0;
    while (!rvalid && count < AXI_TIMEOUT) begin
      ctl_step();
      count++;
    end
    data = rdata;
    if (!rvalid || rresp !== 2'b00)
      fail($sformatf("read of %h: no OKAY response", address));
  endtask

  function automatic logic [12:0] rc_address(input logic [12:0] base, input int s);
    return base + 13'(32 * s);
  endfunction

  // CHECKS AFTER A ROW END OR RESTART
  // RC_STATUS of every stream, then the IRQ bits: only the overflow of this row end may be set, and
  // irq follows it. A set bit is cleared, so the next row end must set it again.
  int saturated_ends = 0;
  int overflow_ends = 0;

  task automatic check_state(input string label, input int s, input int levels [STREAMS], input bit overflow);
    logic [31:0] data;
    logic [31:0] expected;
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    wait_qp(label);
    for (int k = 0; k < STREAMS; k++) begin
      axi_read(rc_address(ADDR_RC_STATUS, k), data);
      if (data !== 32'(levels[k]))
        fail($sformatf("%s: RC_STATUS of stream %0d reads %0d, model %0d", label, k, data, levels[k]));
    end
    expected = overflow ? 32'(1) << s : 32'd0;
    axi_read(ADDR_IRQ, data);
    if (data !== expected)
      fail($sformatf("%s: IRQ reads %h, model %h", label, data, expected));
    if (irq !== overflow)
      fail($sformatf("%s: irq is %b, model %b", label, irq, overflow));
    if (data != 0) begin
      axi_write(ADDR_IRQ, data);
      axi_read(ADDR_IRQ, data);
      ctl_step();
      if (data !== 32'd0 || irq !== 1'b0)
        fail($sformatf("%s: IRQ reads %h and irq is %b after the clear", label, data, irq));
    end
    if (levels[s] == LEVEL_LIMIT)
      saturated_ends++;
    if (overflow)
      overflow_ends++;
  endtask

  // STEPS
  task automatic send_complexity(input int s, input int row, input int complexity);
    int count;
    @(negedge core_clk);
    cx_valid = 1'b1;
    cx_data = {2'(s), 6'(row), 24'(complexity)};
    count = 0;
    while (!cx_ready && count < QP_TIMEOUT) begin
      @(negedge core_clk);
      count++;
    end
    if (!cx_ready)
      fail($sformatf("stream %0d row %0d: complexity not taken within %0d cycles", s, row, QP_TIMEOUT));
    @(negedge core_clk);
    cx_valid = 1'b0;
  endtask

  // Stream s reports through engine s, which tells nothing about the stream.
  task automatic send_extra(input int s, input int bits);
    @(negedge core_clk);
    slice_valid[s] = 1'b1;
    slice_stream[2*s +: 2] = 2'(s);
    slice_extra_bits[24*s +: 24] = 24'(bits);
    @(negedge core_clk);
    slice_valid[s] = 1'b0;
    repeat (4) @(negedge core_clk);
  endtask

  task automatic send_row_end(input int s, input int row, input int bits, input int refresh_bits);
    @(negedge core_clk);
    row_valid[s] = 1'b1;
    row_stream[2*s +: 2] = 2'(s);
    row_index[6*s +: 6] = 6'(row);
    row_bits[24*s +: 24] = 24'(bits);
    row_refresh_bits[24*s +: 24] = 24'(refresh_bits);
    @(negedge core_clk);
    row_valid[s] = 1'b0;
  endtask

  // PLAN
  // Lines of the generated plan: S settings, C complexity, X extra bits, B row end with V of every
  // stream and the overflow bit, R restart with V of every stream, and E with the line count. C and B
  // end with a flag and the QP word that the model issues there.
  task automatic run_plan(input string path);
    int file;
    string line;
    string label;
    byte kind;
    int fields;
    int s;
    int row;
    int values [6];
    int issued;
    int levels [STREAMS];
    logic [17:0] word;
    int lines;
    bit ended;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("plan %s cannot be read", path));
      return;
    end
    lines = 0;
    ended = 0;
    while (!ended && $fgets(line, file) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      kind = line[0];
      case (kind)
        "S": begin
          fields = $sscanf(line, "S %d %d %d %d %d %d", s, values[0], values[1], values[2], values[3], values[4]);
          if (fields != 6)
            break;
          axi_write(rc_address(ADDR_RC_TARGET, s), values[0]);
          axi_write(rc_address(ADDR_RC_BUFFER, s), values[1]);
          axi_write(rc_address(ADDR_RC_ROWS, s), values[2]);
          axi_write(rc_address(ADDR_RC_QP, s), values[3]);
          axi_write(rc_address(ADDR_RC_REFRESH, s), values[4]);
        end
        "C": begin
          fields = $sscanf(line, "C %d %d %d %d %h", s, row, values[0], issued, word);
          if (fields != 5)
            break;
          if (issued != 0)
            expect_qp(word);
          send_complexity(s, row, values[0]);
          wait_qp($sformatf("stream %0d row %0d complexity", s, row));
        end
        "X": begin
          fields = $sscanf(line, "X %d %d", s, values[0]);
          if (fields != 2)
            break;
          send_extra(s, values[0]);
        end
        "B": begin
          fields = $sscanf(line, "B %d %d %d %d %d %d %d %d %d %d %h", s, row, values[0], values[1], levels[0],
                           levels[1], levels[2], levels[3], values[2], issued, word);
          if (fields != 11)
            break;
          if (issued != 0)
            expect_qp(word);
          send_row_end(s, row, values[0], values[1]);
          label = $sformatf("stream %0d row %0d end (%0d bits)", s, row, values[0]);
          check_state(label, s, levels, values[2] != 0);
        end
        "R": begin
          fields = $sscanf(line, "R %d %d %d %d %d", s, levels[0], levels[1], levels[2], levels[3]);
          if (fields != 5)
            break;
          axi_write(ADDR_RC_RESTART, 32'(1) << s);
          check_state($sformatf("stream %0d restart", s), s, levels, 1'b0);
        end
        "E": begin
          fields = $sscanf(line, "E %d", values[0]);
          if (fields != 1 || values[0] != lines)
            break;
          ended = 1;
          continue;
        end
        default:
          break;
      endcase
      lines++;
    end
    $fclose(file);
    if (!ended)
      fail($sformatf("plan %s: stopped after %0d steps without a matching E line, last line read: %s", path,
                     lines, line));
    $display("NOTE plan: %0d steps, %0d QPs, %0d row ends with V at the limit, %0d with overflow", lines,
             qp_expected, saturated_ends, overflow_ends);
  endtask

  initial begin
    string path;
    logic [31:0] data;
    if (!$value$plusargs("plan=%s", path)) begin
      $display("ERROR give +plan=FILE");
      $error("no plan");
      $finish;
    end
    repeat (6) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (8) @(negedge core_clk);

    axi_write(ADDR_IRQ_EN, 32'h0000_000F);
    axi_read(ADDR_IRQ, data);
    if (data !== 32'd0 || irq !== 1'b0)
      fail($sformatf("IRQ reads %h and irq is %b after reset", data, irq));

    run_plan(path);

    repeat (SETTLE_CYCLES) @(negedge core_clk);
    if (saturated_ends == 0)
      fail("no row end reached the limit of V");

    if (errors == 0)
      $display("RC LEVEL PASS");
    else begin
      $display("RC LEVEL FAIL: %0d errors", errors);
      $error("rc_level_tb failed");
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
