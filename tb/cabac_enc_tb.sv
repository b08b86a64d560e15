module cabac_enc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENGINES = 4;
  localparam int FILE_ENGINES = 5;
  localparam int STREAMS = 4;
  localparam int SE_MAX = 65536;
  localparam int BS_MAX = 4096;
  localparam int CX_MAX = 256;
  localparam int META_LINES = 45;
  localparam int ROWS_LINES = 28;
  localparam logic [63:0] SENTINEL = 64'hDEAD_BEEF_DEAD_BEEF;
  localparam logic [63:0] UNWRITTEN = 64'hFFFF_FFFF_FFFF_FFFF;

  // REGISTER MAP
  localparam logic [12:0] ADDR_ID = 13'h000;
  localparam logic [12:0] ADDR_POWER = 13'h004;
  localparam logic [12:0] ADDR_ENGINES = 13'h008;
  localparam logic [12:0] ADDR_IRQ = 13'h00C;
  localparam logic [12:0] ADDR_IRQ_EN = 13'h010;
  localparam logic [12:0] ADDR_RC_RESTART = 13'h014;
  localparam logic [12:0] ADDR_RC_BASE = 13'h020;
  localparam logic [12:0] ADDR_STATS = 13'h800;
  localparam logic [12:0] ADDR_INIT = 13'h1000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] RECORD_ERROR_BITS = 32'(((1 << ENGINES) - 1) << 4);

  localparam int LAUNCH_ANY = 0;   // next core falling edge
  localparam int LAUNCH_NEAR = 1;  // falling edge just before a ctl_clk edge
  localparam int LAUNCH_FAR = 2;   // falling edge just after a ctl_clk edge
  localparam int LAUNCH_NOW = 3;   // caller is already at a falling edge

  localparam int QP_BOUND = 28;
  localparam int IDLE_WINDOW = 2500;
  localparam int ISOLATED_RUN = 100;   // core cycles with the domain out of reset under isolation
  localparam int INIT_SETTLE = 96;

  // PORTS
  logic core_clk;
  logic ctl_clk;
  logic core_rst_n;
  logic ctl_rst_n;
  logic [ENGINES-1:0] se_valid;
  logic [ENGINES-1:0] se_ready;
  logic [64*ENGINES-1:0] se_data;
  logic cx_valid;
  logic cx_ready;
  logic [31:0] cx_data;
  logic qp_valid;
  logic [17:0] qp_data;
  logic [ENGINES-1:0] bs_valid;
  logic [ENGINES-1:0] bs_ready;
  logic [32*ENGINES-1:0] bs_data;
  logic [ENGINES-1:0] bs_last;
  logic [2*ENGINES-1:0] bs_bytes;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [12:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [12:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  cabac_enc dut (
    .core_clk(core_clk),
    .ctl_clk(ctl_clk),
    .core_rst_n(core_rst_n),
    .ctl_rst_n(ctl_rst_n),
    .se_valid(se_valid),
    .se_ready(se_ready),
    .se_data(se_data),
    .cx_valid(cx_valid),
    .cx_ready(cx_ready),
    .cx_data(cx_data),
    .qp_valid(qp_valid),
    .qp_data(qp_data),
    .bs_valid(bs_valid),
    .bs_ready(bs_ready),
    .bs_data(bs_data),
    .bs_last(bs_last),
    .bs_bytes(bs_bytes),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name;
  real period_ns = 0.0;
  int unsigned seed = 0;
  longint cycle = 0;
  longint max_cycles = 400000;
  longint last_progress = 0;
  int errors = 0;
  int error_prints = 0;
  bit finished = 0;
  bit trace = 0;
  bit aborting = 0;
  bit ctl_edge_next = 0;
  event sampled;
  event falling;

  // CASE DATA
  logic [63:0] load_buffer [SE_MAX];
  logic [31:0] meta_value [META_LINES];
  logic [63:0] se_record [ENGINES][SE_MAX];
  logic [34:0] bs_expect [ENGINES][BS_MAX];
  logic [31:0] cx_record [STREAMS][CX_MAX];
  logic [17:0] qp_expect [STREAMS][CX_MAX];
  logic [63:0] init_image [256];
  logic [63:0] stats_expect [256];
  int se_count [ENGINES];
  int bs_count [ENGINES];
  int cx_count [STREAMS];
  int qp_count [STREAMS];
  int bins_total [ENGINES];
  int bins_bypass [ENGINES];
  logic [31:0] rc_setting [STREAMS][5];
  logic [31:0] rows_line [ROWS_LINES];
  int frames = 0;
  string part_name = "-";
  string case_root = "tests/cases";

  // DRIVER STATE
  int se_index [ENGINES];
  bit se_enable [ENGINES];
  int se_gap_percent [ENGINES];
  longint se_start_cycle [ENGINES];
  bit se_tail_hold [ENGINES];
  int se_stop [ENGINES];           // record index at which the driver waits
  int se_total [ENGINES];
  int cx_index [STREAMS];
  int cx_total [STREAMS];
  bit cx_enable = 0;
  int cx_gap_percent = 0;
  bit settings_ready = 0;
  longint frame_start_cycle = 0;
  int cx_current = 0;
  int cx_next_stream = 0;
  int bs_ready_mode = 0;
  int bs_pattern [ENGINES];
  int bs_pattern_left [ENGINES];
  bit axi_ready_random = 0;
  bit row_sync = 0;
  bit at_row_end [ENGINES];
  bit cx_frame_ahead = 0;          // row-0 complexities go out at the row end before the last QP of a frame
  bit bs_hold [ENGINES];
  bit row_release [ENGINES];

  // MONITOR STATE
  logic [ENGINES-1:0] se_taken = '0;
  bit cx_taken = 0;
  int bs_seen [ENGINES];
  int bs_total [ENGINES];
  int qp_seen [STREAMS];
  int qp_total [STREAMS];
  bit core_reset_seen = 0;
  int core_reset_edges = 0;
  int ctl_reset_edges = 0;
  bit core_reset_prev = 0;
  bit ctl_reset_seen = 0;
  bit ctl_reset_prev = 0;
  logic [ENGINES-1:0] bs_stall_prev = '0;
  logic [34:0] bs_word_prev [ENGINES];
  bit b_stall_prev = 0;
  bit r_stall_prev = 0;
  logic [1:0] b_resp_prev = '0;
  logic [33:0] r_word_prev = '0;
  bit switched_isolated = 1;
  bit switched_held = 1;
  bit irq_must_be_low = 1;
  int engine_stream [ENGINES];
  int row_end_taken [ENGINES];
  longint row_end_cycle [ENGINES];
  bit qp_wait [STREAMS];
  longint qp_since [STREAMS];
  int qp_latency_max = 0;
  int qp_latency_checked = 0;
  bit qp_event = 0;

  // AXI MASTER STATE
  localparam int RING = 1024;
  localparam int ACCESS_READ = 0;
  localparam int ACCESS_WRITE = 1;
  localparam int ACCESS_PAIR = 2;
  int request_kind [RING];
  logic [12:0] request_address [RING];
  logic [31:0] request_data [RING];
  int request_launch [RING];
  int request_delay [RING];
  logic [3:0] request_strobe [RING];
  bit request_check [RING];
  logic [31:0] request_expected [RING];
  logic [31:0] request_mask [RING];
  logic [1:0] request_resp [RING];
  string request_what [RING];
  logic [31:0] result_data [RING];
  logic [1:0] result_resp [RING];
  logic [1:0] result_write_resp [RING];
  bit result_abandoned [RING];
  int requests_posted = 0;
  int requests_done = 0;
  event request_posted;
  realtime falling_time = -1.0;
  int ctl_epoch = 0;
  bit aw_taken = 0;
  bit w_taken = 0;
  bit b_taken = 0;
  bit ar_taken = 0;
  bit r_taken = 0;
  logic [1:0] b_resp_sample = '0;
  logic [31:0] r_data_sample = '0;
  logic [1:0] r_resp_sample = '0;
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  int ar_handshakes = 0;
  int axi_reads = 0;
  int axi_writes = 0;
  int axi_checked = 0;

  // WORKLOAD WINDOW
  longint window_slice [ENGINES];
  longint window_start [ENGINES];
  longint window_end [ENGINES];
  bit measuring = 0;

  // REPORTING
  function automatic void report_error(input string message);
    errors++;
    if (error_prints < 40)
      $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    else if (error_prints == 40)
      $display("ERROR further errors are counted but not printed");
    error_prints++;
  endfunction

  function automatic void print_counts();
    for (int e = 0; e < ENGINES; e++)
      $display("COUNT engine %0d records %0d words %0d (part %s: %0d/%0d records, %0d/%0d words)", e,
               se_total[e], bs_total[e], part_name, se_index[e], se_count[e], bs_seen[e], bs_count[e]);
    for (int s = 0; s < STREAMS; s++)
      $display("COUNT stream %0d complexities %0d qp %0d (part %s: %0d/%0d, %0d/%0d)", s, cx_total[s], qp_total[s],
               part_name, cx_index[s], cx_count[s], qp_seen[s], qp_count[s]);
    $display("COUNT axi reads %0d writes %0d checked %0d", axi_reads, axi_writes, axi_checked);
    $display("COUNT errors %0d", errors);
  endfunction

  function automatic void stop_failed(input string message);
    report_error(message);
    finished = 1;
    aborting = 1;
  endfunction

  initial begin : abort_report
    wait (aborting);
    print_counts();
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH FAIL %s", test_name);
    $finish;
  end

  // CASE FILES
  function automatic string case_path(input string file);
    return {case_root, "/", test_name, "/", file};
  endfunction

  task automatic load_hex(input string file, input int count);
    if (count < 0 || count >= SE_MAX)
      stop_failed($sformatf("%s: count %0d out of range", file, count));
    for (int i = 0; i < SE_MAX; i++)
      load_buffer[i] = SENTINEL;
    $readmemh(case_path(file), load_buffer);
    for (int i = 0; i < count; i++)
      if (load_buffer[i] === SENTINEL)
        stop_failed($sformatf("%s holds %0d lines, the case file list says %0d", case_path(file), i, count));
    if (load_buffer[count] !== SENTINEL)
      stop_failed($sformatf("%s holds more than %0d lines", case_path(file), count));
  endtask

  task automatic load_part(input string suffix);
    string meta_file;
    meta_file = (suffix == "_b") ? "meta_b.hex" : "meta.hex";
    part_name = (suffix == "") ? "-" : suffix.substr(1, 1);
    load_hex(meta_file, META_LINES);
    for (int i = 0; i < META_LINES; i++)
      meta_value[i] = load_buffer[i][31:0];
    for (int e = ENGINES; e < FILE_ENGINES; e++)
      if (meta_value[e] != 0 || meta_value[5 + e] != 0)
        stop_failed($sformatf("case uses engine %0d, the design has %0d engines", e, ENGINES));
    for (int e = 0; e < ENGINES; e++) begin
      se_count[e] = meta_value[e];
      bs_count[e] = meta_value[5 + e];
      bins_total[e] = meta_value[14 + e];
      bins_bypass[e] = meta_value[19 + e];
      load_hex($sformatf("se%0d%s.hex", e, suffix), se_count[e]);
      for (int i = 0; i < se_count[e]; i++)
        se_record[e][i] = load_buffer[i];
      if (bs_count[e] >= BS_MAX)
        stop_failed($sformatf("engine %0d expects %0d words, above the bench's %0d", e, bs_count[e], BS_MAX));
      load_hex($sformatf("bs%0d%s.hex", e, suffix), bs_count[e]);
      for (int i = 0; i < bs_count[e] && i < BS_MAX; i++)
        bs_expect[e][i] = load_buffer[i][34:0];
    end
    for (int s = 0; s < STREAMS; s++) begin
      qp_count[s] = meta_value[10 + s];
      if (qp_count[s] >= CX_MAX)
        stop_failed($sformatf("stream %0d expects %0d results, above the bench's %0d", s, qp_count[s], CX_MAX));
      load_hex($sformatf("cx%0d%s.hex", s, suffix), qp_count[s]);
      cx_count[s] = qp_count[s];
      for (int i = 0; i < cx_count[s] && i < CX_MAX; i++)
        cx_record[s][i] = load_buffer[i][31:0];
      load_hex($sformatf("qp%0d%s.hex", s, suffix), qp_count[s]);
      for (int i = 0; i < qp_count[s] && i < CX_MAX; i++)
        qp_expect[s][i] = load_buffer[i][17:0];
      for (int k = 0; k < 5; k++)
        rc_setting[s][k] = meta_value[24 + 5 * s + k];
    end
    frames = meta_value[44];
  endtask

  task automatic load_rows();
    load_hex("rows.hex", ROWS_LINES);
    for (int i = 0; i < ROWS_LINES; i++)
      rows_line[i] = load_buffer[i][31:0];
  endtask

  task automatic load_common();
    load_hex("init_table.hex", 256);
    for (int i = 0; i < 256; i++)
      init_image[i] = load_buffer[i];
    load_hex("stats.hex", 256);
    for (int i = 0; i < 256; i++)
      stats_expect[i] = load_buffer[i];
  endtask

  // Clear the per-part progress so that the drivers and monitors start the next part at its first line.
  function automatic void restart_part();
    for (int e = 0; e < ENGINES; e++) begin
      se_index[e] = 0;
      bs_seen[e] = 0;
      bs_stall_prev[e] = 0;
      at_row_end[e] = 0;
      row_release[e] = 0;
      row_end_taken[e] = 0;
    end
    for (int s = 0; s < STREAMS; s++) begin
      cx_index[s] = 0;
      qp_seen[s] = 0;
      qp_wait[s] = 0;
    end
  endfunction

  // CLOCKS
  // Inputs change at the falling core_clk edge and ports are judged 1/8 period ahead of the rising edge, so
  // neither depends on the order of events at the edge.
  initial begin
    core_clk = 1'b0;
    ctl_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    if (period_ns <= 0.0)
      period_ns = 1.176;
    #(period_ns / 8.0);
    forever begin
      #(period_ns / 4.0);
      sample_ports();
      -> sampled;
      #(period_ns / 8.0);
      core_clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      falling_time = $realtime;
      drive_ports();
      -> falling;
      #(period_ns / 8.0);
    end
  end

  // PORT MONITOR
  function automatic void sample_ports();
    logic [34:0] word;
    logic [1:0] stream;
    int latency;
    bit progress;

    cycle++;
    progress = 0;
    ctl_edge_next = (ctl_clk == 1'b0);

    se_taken = '0;
    cx_taken = 0;
    if (core_reset_seen) begin
      if ($isunknown(se_ready) || $isunknown(cx_ready) || $isunknown(bs_valid) || $isunknown(qp_valid))
        report_error($sformatf("unknown core control output: se_ready %b cx_ready %b bs_valid %b qp_valid %b",
                               se_ready, cx_ready, bs_valid, qp_valid));

      // Outputs are registered, so the edge after one that sampled the reset must show them low.
      if (core_reset_prev && (se_ready != 0 || cx_ready != 0 || bs_valid != 0 || qp_valid != 0))
        report_error($sformatf("core port active during core_rst_n: se_ready %b cx_ready %b bs_valid %b qp_valid %b",
                               se_ready, cx_ready, bs_valid, qp_valid));

      se_taken = se_valid & se_ready;
      cx_taken = cx_valid && cx_ready === 1'b1;

      // SWITCHED DOMAIN
      for (int e = 2; e < ENGINES; e++) begin
        if (switched_held && (se_ready[e] !== 1'b0 || bs_valid[e] !== 1'b0))
          report_error($sformatf("engine %0d held by power control shows se_ready %b bs_valid %b", e, se_ready[e],
                                 bs_valid[e]));
        if (switched_isolated && (bs_data[32 * e +: 32] !== 0 || bs_last[e] !== 1'b0 || bs_bytes[2 * e +: 2] !== 0))
          report_error($sformatf("isolated engine %0d output not clamped: data %h last %b bytes %b", e,
                                 bs_data[32 * e +: 32], bs_last[e], bs_bytes[2 * e +: 2]));
      end

      // RECORDS
      for (int e = 0; e < ENGINES; e++)
        if (se_taken[e]) begin
          progress = 1;
          se_total[e]++;
          if (se_record[e][se_index[e]][63:60] == 4'h1)
            engine_stream[e] = se_record[e][se_index[e]][52:51];
          if (trace && se_record[e][se_index[e]][63:60] inside {4'h1, 4'h6, 4'h7})
            $display("TRACE cycle %0d engine %0d record %0d kind %0d", cycle, e, se_index[e],
                     se_record[e][se_index[e]][63:60]);
          if (measuring) begin
            if (se_index[e] == 0)
              window_slice[e] = cycle;
            else if (window_start[e] < 0 && cycle >= window_slice[e] + 256)
              window_start[e] = cycle;
          end
          if (se_record[e][se_index[e]][63:60] == 4'h6) begin
            row_end_cycle[e] = cycle;
            // The bound holds for a ROW_END released to a drained engine, once the next row's complexity is in.
            if (row_sync && row_release[e] && row_end_taken[e] + 1 < qp_count[engine_stream[e]] &&
                cx_index[engine_stream[e]] > row_end_taken[e] + 1) begin
              qp_wait[engine_stream[e]] = 1;
              qp_since[engine_stream[e]] = cycle;
            end
            row_end_taken[e]++;
          end
        end
      if (cx_taken) begin
        progress = 1;
        if (cx_data[29:24] == 0)
          frame_start_cycle = cycle;
        if (trace)
          $display("TRACE cycle %0d cx %h", cycle, cx_data);
      end

      // BITSTREAM
      for (int e = 0; e < ENGINES; e++) begin
        word = {bs_last[e], bs_bytes[2 * e +: 2], bs_data[32 * e +: 32]};
        if (bs_stall_prev[e] && !core_reset_prev && (bs_valid[e] !== 1'b1 || word !== bs_word_prev[e]))
          report_error($sformatf("engine %0d dropped or changed a stalled word: valid %b word %h, was %h", e,
                                 bs_valid[e], word, bs_word_prev[e]));
        if (bs_valid[e] === 1'b1 && bs_ready[e] === 1'b1) begin
          progress = 1;
          bs_total[e]++;
          if (bs_seen[e] >= bs_count[e])
            report_error($sformatf("engine %0d sent word %0d (%h), part %s expects %0d words", e, bs_seen[e], word,
                                   part_name, bs_count[e]));
          else if (word !== bs_expect[e][bs_seen[e]])
            report_error($sformatf("engine %0d word %0d of part %s: got last %b bytes %0d data %h, expected last %b bytes %0d data %h",
                                   e, bs_seen[e], part_name, word[34], word[33:32], word[31:0],
                                   bs_expect[e][bs_seen[e]][34], bs_expect[e][bs_seen[e]][33:32],
                                   bs_expect[e][bs_seen[e]][31:0]));
          if (measuring && word[34] === 1'b1)
            window_end[e] = cycle;
          if (trace && word[34] === 1'b1)
            $display("TRACE cycle %0d engine %0d last word %0d", cycle, e, bs_seen[e]);
          bs_seen[e]++;
        end
        bs_stall_prev[e] = bs_valid[e] === 1'b1 && bs_ready[e] !== 1'b1;
        bs_word_prev[e] = word;
      end

      // ROW QP
      if (qp_valid === 1'b1) begin
        progress = 1;
        qp_event = 1;
        stream = qp_data[17:16];
        if (trace)
          $display("TRACE cycle %0d qp %h", cycle, qp_data);
        if ($isunknown(stream))
          report_error($sformatf("qp_data %h with unknown stream", qp_data));
        else begin
          qp_total[stream]++;
          if (qp_seen[stream] >= qp_count[stream])
            report_error($sformatf("stream %0d result %0d (%h), part %s expects %0d", stream, qp_seen[stream],
                                   qp_data, part_name, qp_count[stream]));
          else if (qp_data !== qp_expect[stream][qp_seen[stream]])
            report_error($sformatf("stream %0d result %0d of part %s: got row %0d qp %0d offset %0d (%h), expected row %0d qp %0d offset %0d (%h)",
                                   stream, qp_seen[stream], part_name, qp_data[15:10], qp_data[9:4],
                                   $signed(qp_data[3:0]), qp_data, qp_expect[stream][qp_seen[stream]][15:10],
                                   qp_expect[stream][qp_seen[stream]][9:4],
                                   $signed(qp_expect[stream][qp_seen[stream]][3:0]),
                                   qp_expect[stream][qp_seen[stream]]));
          if (qp_wait[stream]) begin
            latency = int'(cycle - qp_since[stream]);
            qp_latency_checked++;
            if (latency > QP_BOUND)
              report_error($sformatf("stream %0d: QP %0d cycles after its ROW_END, bound %0d", stream, latency,
                                     QP_BOUND));
            if (latency > qp_latency_max)
              qp_latency_max = latency;
            qp_wait[stream] = 0;
          end
          qp_seen[stream]++;
        end
      end
      for (int s = 0; s < STREAMS; s++)
        if (qp_wait[s] && cycle - qp_since[s] > QP_BOUND + 1) begin
          report_error($sformatf("stream %0d: no QP within %0d cycles of its ROW_END (accepted at cycle %0d)", s,
                                 QP_BOUND, qp_since[s]));
          qp_wait[s] = 0;
        end
    end
    // The first reset is judged from its third edge on, so that clock gates and state that start unknown have
    // been cleared; later resets are judged from the edge after the one that sampled them.
    if (core_rst_n === 1'b0)
      core_reset_edges++;
    if (core_reset_edges >= 3)
      core_reset_seen = 1;
    core_reset_prev = (core_rst_n === 1'b0);

    // CONTROL DOMAIN
    aw_taken = 0;
    w_taken = 0;
    b_taken = 0;
    ar_taken = 0;
    r_taken = 0;
    if (ctl_edge_next) begin
      if (ctl_reset_seen) begin
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq}))
          report_error($sformatf("unknown AXI control output: awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
                                 s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq));
        if (ctl_reset_prev && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
          report_error($sformatf("AXI port active during ctl_rst_n: awready %b wready %b arready %b bvalid %b rvalid %b",
                                 s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
        if (b_stall_prev && !ctl_reset_prev && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_resp_prev))
          report_error($sformatf("write response dropped or changed while waiting: bvalid %b bresp %b, was %b",
                                 s_axi_bvalid, s_axi_bresp, b_resp_prev));
        if (r_stall_prev && !ctl_reset_prev && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_word_prev))
          report_error($sformatf("read response dropped or changed while waiting: rvalid %b rresp %b rdata %h, was %h",
                                 s_axi_rvalid, s_axi_rresp, s_axi_rdata, r_word_prev));
        if (irq_must_be_low && irq !== 1'b0)
          report_error("irq is high with no enabled interrupt expected");

        aw_taken = s_axi_awvalid && s_axi_awready === 1'b1;
        w_taken = s_axi_wvalid && s_axi_wready === 1'b1;
        ar_taken = s_axi_arvalid && s_axi_arready === 1'b1;
        b_taken = s_axi_bvalid === 1'b1 && s_axi_bready;
        r_taken = s_axi_rvalid === 1'b1 && s_axi_rready;
        if (aw_taken)
          aw_count++;
        if (w_taken)
          w_count++;
        if (ar_taken) begin
          ar_count++;
          ar_handshakes++;
        end
        if (b_taken) begin
          progress = 1;
          if (aw_count <= b_count || w_count <= b_count)
            report_error("write response with no write outstanding");
          b_count++;
          b_resp_sample = s_axi_bresp;
        end
        if (r_taken) begin
          progress = 1;
          if (ar_count <= r_count)
            report_error($sformatf("read response (%h) with no read outstanding", s_axi_rdata));
          r_count++;
          r_data_sample = s_axi_rdata;
          r_resp_sample = s_axi_rresp;
        end
        b_stall_prev = s_axi_bvalid === 1'b1 && !s_axi_bready;
        r_stall_prev = s_axi_rvalid === 1'b1 && !s_axi_rready;
        b_resp_prev = s_axi_bresp;
        r_word_prev = {s_axi_rresp, s_axi_rdata};
      end
      if (ctl_rst_n === 1'b0)
        ctl_reset_edges++;
      if (ctl_reset_edges >= 2)
        ctl_reset_seen = 1;
      ctl_reset_prev = (ctl_rst_n === 1'b0);
    end

    // WATCHDOG
    if (progress)
      last_progress = cycle;
    if (!finished && cycle - last_progress > 40000)
      stop_failed("watchdog: no transfer on any port for 40000 core cycles");
    if (!finished && cycle > max_cycles)
      stop_failed($sformatf("watchdog: run exceeded %0d core cycles", max_cycles));
  endfunction

  // PORT DRIVERS
  function automatic bit blocked_record(input int e);
    logic [63:0] record;
    record = se_record[e][se_index[e]];
    if (cycle < se_start_cycle[e] || se_index[e] == se_stop[e])
      return 1;
    if (se_tail_hold[e] && se_count[e] - se_index[e] <= 100)
      return 1;
    if (row_sync && record[63:60] == 4'h6 && !row_release[e]) begin
      at_row_end[e] = 1;
      return 1;
    end
    if (!row_release[e] && se_gap_percent[e] > 0 && $urandom_range(99) < se_gap_percent[e])
      return 1;
    return 0;
  endfunction

  // The complexity of row 0 of a later frame may go out once the stream's engine has taken the ROW_END that lets
  // the controller issue the last QP of the current frame, so that it reaches the controller with that QP.
  function automatic bit frame_start_early(input int s);
    int k;
    k = cx_index[s];
    if (!cx_frame_ahead || k == 0 || cx_record[s][k][29:24] != 0 || qp_seen[s] + 1 < k)
      return 0;
    for (int e = 0; e < ENGINES; e++)
      if (engine_stream[e] == s && row_end_taken[e] >= k - 1)
        return 1;
    return 0;
  endfunction

  function automatic void drive_ports();
    int s;

    // RECORDS
    for (int e = 0; e < ENGINES; e++) begin
      if (se_valid[e]) begin
        if (se_taken[e]) begin
          if (row_release[e] && se_record[e][se_index[e]][63:60] == 4'h6) begin
            row_release[e] = 0;
            at_row_end[e] = 0;
          end
          se_index[e]++;
          se_valid[e] = 1'b0;
        end else if (core_rst_n === 1'b0)
          se_valid[e] = 1'b0;
      end
      if (!se_valid[e] && se_enable[e] && core_rst_n === 1'b1 && se_index[e] < se_count[e] && !blocked_record(e)) begin
        se_valid[e] = 1'b1;
        se_data[64 * e +: 64] = se_record[e][se_index[e]];
      end
      if (!se_valid[e])
        se_data[64 * e +: 64] = {$urandom, $urandom};
    end

    // COMPLEXITY
    if (cx_valid) begin
      if (cx_taken) begin
        cx_index[cx_current]++;
        cx_total[cx_current]++;
        cx_valid = 1'b0;
      end else if (core_rst_n === 1'b0)
        cx_valid = 1'b0;
    end
    if (!cx_valid && cx_enable && core_rst_n === 1'b1 &&
        !(cx_gap_percent > 0 && $urandom_range(99) < cx_gap_percent))
      for (int k = 0; k < STREAMS; k++) begin
        s = (cx_next_stream + k) % STREAMS;
        if (cx_index[s] < cx_count[s] && (qp_seen[s] >= cx_index[s] || frame_start_early(s)) &&
            (settings_ready || cx_record[s][cx_index[s]][29:24] != 0)) begin
          cx_valid = 1'b1;
          cx_data = cx_record[s][cx_index[s]];
          cx_current = s;
          cx_next_stream = (s + 1) % STREAMS;
          break;
        end
      end
    if (!cx_valid)
      cx_data = $urandom;

    // BITSTREAM READY
    for (int e = 0; e < ENGINES; e++) begin
      if (bs_ready_mode == 0)
        bs_ready[e] = 1'b1;
      else begin
        if (bs_pattern_left[e] == 0) begin
          bs_pattern[e] = $urandom_range(5);
          bs_pattern_left[e] = $urandom_range(200, 10);
        end
        bs_pattern_left[e]--;
        case (bs_pattern[e])
          0: bs_ready[e] = 1'b1;
          1: bs_ready[e] = ~bs_ready[e];
          2: bs_ready[e] = $urandom_range(1);
          3: bs_ready[e] = 1'b0;
          4: bs_ready[e] = $urandom_range(9) != 0;
          default: bs_ready[e] = $urandom_range(9) == 0;
        endcase
      end
      if (bs_hold[e])
        bs_ready[e] = 1'b0;
    end

    // AXI READY
    if (ctl_rst_n !== 1'b1) begin
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
    end else if (axi_ready_random) begin
      s_axi_bready = $urandom_range(2) != 0;
      s_axi_rready = $urandom_range(2) != 0;
    end else begin
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
    end
  endfunction

  // Present record e now, from a sequence that runs at a falling edge.
  function automatic void present_record(input int e);
    se_valid[e] = 1'b1;
    se_data[64 * e +: 64] = se_record[e][se_index[e]];
  endfunction

  function automatic void present_complexity(input int s);
    cx_valid = 1'b1;
    cx_data = cx_record[s][cx_index[s]];
    cx_current = s;
    cx_next_stream = (s + 1) % STREAMS;
  endfunction

  // AXI MASTER
  // Every access goes through one master process, in the order posted. An access is launched at a falling core_clk
  // edge: at once (LAUNCH_NOW), at the next one (LAUNCH_ANY), or at the next one that lies just before
  // (LAUNCH_NEAR) or just after (LAUNCH_FAR) a ctl_clk edge. The master finishes each access at a falling edge,
  // so a LAUNCH_NOW access that is already waiting follows the previous response without a gap.
  task automatic wait_cycles(input int count);
    repeat (count) @(falling);
  endtask

  task automatic wait_launch(input int launch);
    if (launch == LAUNCH_NOW)
      return;
    @(falling);
    if (launch == LAUNCH_NEAR)
      while (ctl_clk != 1'b0)
        @(falling);
    else if (launch == LAUNCH_FAR)
      while (ctl_clk != 1'b1)
        @(falling);
  endtask

  task automatic read_channel(input int slot, input int epoch, input logic [12:0] address);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    axi_reads++;
    do
      @(sampled);
    while (!ar_taken && epoch == ctl_epoch);
    if (epoch == ctl_epoch)
      @(falling);
    if (epoch == ctl_epoch) begin
      s_axi_arvalid = 1'b0;
      s_axi_araddr = 13'($urandom);
    end
    while (epoch == ctl_epoch) begin
      @(sampled);
      if (r_taken && epoch == ctl_epoch) begin
        result_data[slot] = r_data_sample;
        result_resp[slot] = r_resp_sample;
        break;
      end
    end
  endtask

  task automatic write_channel(input int slot, input int epoch);
    bit address_done;
    bit data_done;
    int delay;
    address_done = 0;
    data_done = 0;
    delay = request_delay[slot];
    axi_writes++;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = request_address[slot];
    s_axi_wdata = request_data[slot];
    s_axi_wstrb = request_strobe[slot];
    s_axi_wvalid = (delay == 0);
    while (!(address_done && data_done) && epoch == ctl_epoch) begin
      @(sampled);
      if (aw_taken)
        address_done = 1;
      if (w_taken)
        data_done = 1;
      @(falling);
      if (epoch != ctl_epoch)
        break;
      if (address_done) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 13'($urandom);
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = $urandom;
      end else if (delay > 0) begin
        delay--;
        s_axi_wvalid = (delay == 0);
      end
    end
    while (epoch == ctl_epoch) begin
      @(sampled);
      if (b_taken && epoch == ctl_epoch) begin
        result_write_resp[slot] = b_resp_sample;
        break;
      end
    end
  endtask

  function automatic void check_result(input int slot);
    logic [1:0] resp;
    if (!request_check[slot] || result_abandoned[slot])
      return;
    axi_checked++;
    resp = request_kind[slot] == ACCESS_WRITE ? result_write_resp[slot] : result_resp[slot];
    if (resp !== request_resp[slot])
      report_error($sformatf("%s of %s (%h): response %b, expected %b",
                             request_kind[slot] == ACCESS_WRITE ? "write" : "read", request_what[slot],
                             request_address[slot], resp, request_resp[slot]));
    else if (request_kind[slot] != ACCESS_WRITE &&
             (result_data[slot] & request_mask[slot]) !== (request_expected[slot] & request_mask[slot]))
      report_error($sformatf("read of %s (%h): data %h, expected %h (mask %h)", request_what[slot],
                             request_address[slot], result_data[slot], request_expected[slot], request_mask[slot]));
    if (request_kind[slot] == ACCESS_PAIR && result_write_resp[slot] !== OKAY)
      report_error($sformatf("write beside the read of %s answered %b", request_what[slot],
                             result_write_resp[slot]));
  endfunction

  initial begin : axi_master
    int slot;
    int epoch;
    forever begin
      while (requests_done == requests_posted || ctl_rst_n !== 1'b1 || !ctl_reset_seen)
        @(falling or request_posted or posedge ctl_rst_n);
      if ($realtime != falling_time)
        @(falling);
      if (ctl_rst_n !== 1'b1)
        continue;
      slot = requests_done % RING;
      epoch = ctl_epoch;
      result_data[slot] = 'x;
      result_resp[slot] = 'x;
      result_write_resp[slot] = 'x;
      wait_launch(request_launch[slot]);
      if (epoch == ctl_epoch) begin
        if (request_kind[slot] == ACCESS_READ)
          read_channel(slot, epoch, request_address[slot]);
        else if (request_kind[slot] == ACCESS_WRITE)
          write_channel(slot, epoch);
        else
          fork
            write_channel(slot, epoch);
            read_channel(slot, epoch, ADDR_ID);
          join
      end
      if (epoch == ctl_epoch)
        @(falling);
      result_abandoned[slot] = epoch != ctl_epoch;
      check_result(slot);
      requests_done++;
    end
  end

  task automatic post_access(input int kind, input logic [12:0] address, input logic [31:0] data, input int launch,
                             input bit check, input logic [31:0] expected, input logic [31:0] mask,
                             input logic [1:0] resp, input string what, output int id, input int delay = 0,
                             input logic [3:0] strobe = 4'hF);
    id = store_request(kind, address, data, launch, check, expected, mask, resp, what, delay, strobe);
    -> request_posted;
  endtask

  function automatic int store_request(input int kind, input logic [12:0] address, input logic [31:0] data,
                                       input int launch, input bit check, input logic [31:0] expected,
                                       input logic [31:0] mask, input logic [1:0] resp, input string what,
                                       input int delay, input logic [3:0] strobe);
    int slot;
    int id;
    if (requests_posted - requests_done >= RING)
      stop_failed("AXI request queue overflow");
    id = requests_posted;
    slot = id % RING;
    request_kind[slot] = kind;
    request_address[slot] = address;
    request_data[slot] = data;
    request_launch[slot] = launch;
    request_delay[slot] = delay;
    request_strobe[slot] = strobe;
    request_check[slot] = check;
    request_expected[slot] = expected;
    request_mask[slot] = mask;
    request_resp[slot] = resp;
    request_what[slot] = what;
    requests_posted++;
    return id;
  endfunction

  task automatic wait_access(input int id);
    while (requests_done <= id)
      @(falling);
  endtask

  task automatic axi_read(input logic [12:0] address, output logic [31:0] data, output logic [1:0] resp,
                          input int launch = LAUNCH_ANY);
    int id;
    post_access(ACCESS_READ, address, 32'h0, launch, 0, 32'h0, 32'h0, OKAY, "", id);
    wait_access(id);
    data = result_data[id % RING];
    resp = result_resp[id % RING];
  endtask

  task automatic expect_read(input logic [12:0] address, input logic [31:0] expected, input string what,
                             input logic [1:0] expected_resp = OKAY, input logic [31:0] mask = 32'hFFFF_FFFF,
                             input int launch = LAUNCH_ANY);
    int id;
    post_access(ACCESS_READ, address, 32'h0, launch, 1, expected, mask, expected_resp, what, id);
    wait_access(id);
  endtask

  task automatic expect_write(input logic [12:0] address, input logic [31:0] data, input string what,
                              input logic [1:0] expected_resp = OKAY, input int launch = LAUNCH_ANY,
                              input int data_delay = 0, input logic [3:0] strobe = 4'hF);
    int id;
    post_access(ACCESS_WRITE, address, data, launch, 1, 32'h0, 32'h0, expected_resp, what, id, data_delay, strobe);
    wait_access(id);
  endtask

  function automatic logic [12:0] rc_address(input int s, input int k);
    return ADDR_RC_BASE + 13'(32 * s + 4 * k);
  endfunction

  function automatic logic [12:0] stats_address(input int word, input int half);
    return ADDR_STATS + 13'(8 * word + 4 * half);
  endfunction

  function automatic logic [12:0] init_address(input int word, input int half);
    return ADDR_INIT + 13'(8 * word + 4 * half);
  endfunction

  function automatic logic [31:0] stats_half(input int word, input int half);
    return half ? stats_expect[word][63:32] : stats_expect[word][31:0];
  endfunction

  function automatic logic [31:0] init_half(input int word, input int half);
    return half ? init_image[word][63:32] : init_image[word][31:0];
  endfunction

  // SET-UP SEQUENCES
  task automatic reset_both();
    @(falling);
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    wait_cycles(8);
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    wait_cycles(4);
  endtask

  task automatic load_init_table();
    int id;
    for (int w = 0; w < 256; w++)
      for (int half = 0; half < 2; half++)
        post_access(ACCESS_WRITE, init_address(w, half), init_half(w, half), LAUNCH_NOW, 1, 32'h0, 32'h0, OKAY,
                    "INIT table load", id);
    wait_access(id);
  endtask

  task automatic write_settings();
    for (int s = 0; s < STREAMS; s++)
      for (int k = 0; k < 5; k++)
        expect_write(rc_address(s, k), rc_setting[s][k], $sformatf("RC setting %0d of stream %0d", k, s));
  endtask

  task automatic check_settings();
    for (int s = 0; s < STREAMS; s++)
      for (int k = 0; k < 5; k++)
        expect_read(rc_address(s, k), rc_setting[s][k], $sformatf("RC setting %0d of stream %0d", k, s));
  endtask

  task automatic power_up(input bit check);
    expect_write(ADDR_POWER, 32'h7, "POWER clock on");
    if (check)
      expect_read(ADDR_POWER, 32'h7, "POWER after clock on");
    wait_cycles(16);
    switched_isolated = 0;
    expect_write(ADDR_POWER, 32'h6, "POWER isolation off");
    if (check)
      expect_read(ADDR_POWER, 32'h6, "POWER after isolation off");
    switched_held = 0;
    expect_write(ADDR_POWER, 32'h4, "POWER reset off");
    if (check)
      expect_read(ADDR_POWER, 32'h4, "POWER after reset off");
  endtask

  task automatic wait_engines_idle(input logic [ENGINES-1:0] mask, input string why);
    logic [31:0] data;
    logic [1:0] resp;
    bit idle;
    for (int poll = 0; poll < 400; poll++) begin
      axi_read(ADDR_ENGINES, data, resp);
      if (resp !== OKAY)
        report_error($sformatf("ENGINES read answered %b", resp));
      idle = 1;
      for (int e = 0; e < ENGINES; e++)
        if (mask[e] && data[4 * e] !== 1'b1)
          idle = 0;
      if (idle)
        return;
      wait_cycles(4);
    end
    report_error($sformatf("ENGINES never showed engines %b idle (%s), last %h", mask, why, data));
  endtask

  task automatic power_down(input bit check);
    logic [ENGINES-1:0] mask;
    mask = '0;
    for (int e = 2; e < ENGINES; e++)
      mask[e] = 1'b1;
    wait_engines_idle(mask, "before power-down");
    expect_write(ADDR_POWER, 32'h7, "POWER isolation on");
    wait_cycles(2);
    switched_isolated = 1;
    switched_held = 1;
    if (check)
      expect_read(ADDR_POWER, 32'h7, "POWER after isolation on");
    expect_write(ADDR_POWER, 32'h3, "POWER clock off");
    if (check) begin
      expect_read(ADDR_POWER, 32'h3, "POWER after clock off");
      expect_read(ADDR_ENGINES, 32'h0000_8800, "ENGINES held bits after power-down", OKAY, 32'h0000_8800);
    end
  endtask

  task automatic common_setup(input bit power);
    reset_both();
    expect_read(ADDR_ID, 32'h4341_0000 + ENGINES, "ID");
    expect_read(ADDR_POWER, 32'h3, "POWER after reset");
    expect_write(ADDR_IRQ_EN, RECORD_ERROR_BITS, "IRQ_EN");
    load_init_table();
    write_settings();
    settings_ready = 1;
    if (power)
      power_up(0);
  endtask

  function automatic void enable_engines(input logic [ENGINES-1:0] mask);
    for (int e = 0; e < ENGINES; e++)
      if (mask[e])
        se_enable[e] = 1;
  endfunction

  function automatic bit part_done();
    for (int e = 0; e < ENGINES; e++)
      if (se_index[e] < se_count[e] || bs_seen[e] < bs_count[e])
        return 0;
    for (int s = 0; s < STREAMS; s++)
      if (cx_index[s] < cx_count[s] || qp_seen[s] < qp_count[s])
        return 0;
    return 1;
  endfunction

  task automatic wait_part_done();
    while (!part_done())
      @(falling);
  endtask

  // FINAL CHECKS
  task automatic check_stats();
    int words;
    words = 0;
    for (int w = 0; w < 256; w++)
      if (stats_expect[w] !== UNWRITTEN) begin
        words++;
        for (int half = 0; half < 2; half++)
          expect_read(stats_address(w, half), stats_half(w, half), $sformatf("STATS word %0d half %0d", w, half),
                      OKAY, 32'hFFFF_FFFF, (w + half) % 2 ? LAUNCH_NEAR : LAUNCH_FAR);
      end
    $display("NOTE statistics words compared: %0d", words);
  endtask

  task automatic check_status(input logic [ENGINES-1:0] held);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(ADDR_ENGINES, data, resp);
    axi_checked++;
    if (resp !== OKAY)
      report_error($sformatf("ENGINES read answered %b", resp));
    for (int e = 0; e < ENGINES; e++)
      if (!held[e] && data[4 * e +: 4] !== 4'b0001)
        report_error($sformatf("engine %0d status %b at the end, expected idle only", e, data[4 * e +: 4]));
      else if (held[e] && data[4 * e + 3] !== 1'b1)
        report_error($sformatf("powered-down engine %0d status %b lacks the held bit", e, data[4 * e +: 4]));
    axi_read(ADDR_IRQ, data, resp);
    axi_checked++;
    if (resp !== OKAY || (data & RECORD_ERROR_BITS) !== 0)
      report_error($sformatf("IRQ reads %h (response %b): record error set", data, resp));
    if (resp === OKAY && data[3:0] != 0)
      $display("NOTE buffer overflow bits %b set", data[3:0]);
  endtask

  task automatic finish_run();
    if (finished)
      return;
    wait_part_done();
    wait_cycles(200);
    check_stats();
    check_status('0);
    finished = 1;
    print_counts();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", test_name);
    $finish;
  endtask

  // AXI TRAFFIC DURING CODING
  // Reads of words that stay fixed in this phase are compared; STATS words change while rows end, so only the
  // response is checked for them here.
  task automatic background_traffic(input int style);
    int choice;
    int word;
    int half;
    int s;
    int k;
    int id;
    while (!part_done()) begin
      choice = $urandom_range(7);
      word = $urandom_range(255);
      half = $urandom_range(1);
      s = $urandom_range(STREAMS - 1);
      k = $urandom_range(4);
      case (choice)
        0: expect_read(init_address(word, half), init_half(word, half), "INIT during coding", OKAY, 32'hFFFF_FFFF,
                       $urandom_range(2));
        1: expect_read(rc_address(s, k), rc_setting[s][k], "RC setting during coding", OKAY, 32'hFFFF_FFFF,
                       $urandom_range(2));
        2: expect_read(ADDR_POWER, 32'h4, "POWER during coding", OKAY, 32'hFFFF_FFFF, $urandom_range(2));
        3: begin
          for (int i = 0; i < 4; i++)
            post_access(ACCESS_READ, stats_address($urandom_range(255), i % 2), 32'h0, i ? LAUNCH_NOW : LAUNCH_ANY,
                        1, 32'h0, 32'h0, OKAY, "STATS during coding", id);
          wait_access(id);
        end
        4: expect_write(rc_address(s, k), rc_setting[s][k], "RC setting rewrite", OKAY, $urandom_range(2),
                        style == 1 ? $urandom_range(3) : 0);
        5: expect_read(ADDR_ENGINES, 32'h0, "ENGINES during coding", OKAY, 32'h0, $urandom_range(2));
        6: expect_read(rc_address(s, 5), 32'h0, "RC_STATUS during coding", OKAY, 32'h0, $urandom_range(2));
        default: begin
          post_access(ACCESS_PAIR, ADDR_IRQ_EN, RECORD_ERROR_BITS, LAUNCH_NEAR, 1, 32'h4341_0000 + ENGINES,
                      32'hFFFF_FFFF, OKAY, "ID beside an IRQ_EN write", id);
          wait_access(id);
        end
      endcase
      wait_cycles($urandom_range(style == 2 ? 1 : 12));
    end
  endtask

  // RUNS
  task automatic run_plain();
    enable_engines('1);
    cx_enable = 1;
  endtask

  // BUFFER LEVELS
  // In a one-frame case whose slices hold whole rows and end just before a ROW_END, the extra bits of a slice are
  // eight times its bytes less the row bits of its rows, so V and the overflow bits follow from the case files.
  task automatic check_buffer_levels();
    longint level [STREAMS];
    longint extra [STREAMS];
    longint target;
    longint counted;
    longint bytes;
    logic [3:0] overflow;
    logic [63:0] record;
    logic [3:0] kind;
    logic [63:0] entry;
    int stream;
    int owner [STREAMS];
    int word;
    bit in_slice;
    bit closing;
    for (int s = 0; s < STREAMS; s++) begin
      level[s] = 0;
      extra[s] = 0;
      owner[s] = -1;
    end
    overflow = '0;
    if (frames != 1)
      report_error($sformatf("buffer levels: case has %0d frames, the check needs one", frames));
    for (int e = 0; e < ENGINES; e++) begin
      stream = 0;
      word = 0;
      in_slice = 0;
      closing = 0;
      counted = 0;
      for (int i = 0; i < se_count[e]; i++) begin
        record = se_record[e][i];
        kind = record[63:60];
        if (kind == 4'h1) begin
          if (i > 0 && se_record[e][i - 1][63:60] != 4'h6)
            report_error($sformatf("buffer levels: engine %0d record %0d starts a slice inside a row", e, i));
          stream = record[52:51];
          if (owner[stream] >= 0 && owner[stream] != e)
            report_error($sformatf("buffer levels: stream %0d is coded by engines %0d and %0d", stream,
                                   owner[stream], e));
          owner[stream] = e;
          in_slice = 1;
          counted = 0;
        end else if (kind == 4'h7) begin
          if (i + 1 >= se_count[e] || se_record[e][i + 1][63:60] != 4'h6)
            report_error($sformatf("buffer levels: engine %0d record %0d ends a slice inside a row", e, i));
          closing = 1;
        end else if (kind == 4'h6) begin
          entry = stats_expect[64 * stream + record[59:54]];
          if (entry === UNWRITTEN)
            report_error($sformatf("buffer levels: no statistics entry for stream %0d row %0d", stream,
                                   record[59:54]));
          if (in_slice)
            counted += entry[23:0];
          if (closing) begin
            bytes = 0;
            while (word < bs_count[e]) begin
              bytes += bs_expect[e][word][33:32] + 1;
              word++;
              if (bs_expect[e][word - 1][34])
                break;
            end
            extra[stream] += 8 * bytes - counted;
            if (extra[stream] > 24'hFF_FFFF)
              extra[stream] = 24'hFF_FFFF;
            in_slice = 0;
            closing = 0;
          end
          target = rc_setting[stream][0][23:0];
          level[stream] = level[stream] + entry[23:0] + extra[stream] - target;
          if (level[stream] < 0)
            level[stream] = 0;
          extra[stream] = 0;
          if (level[stream] > longint'(rc_setting[stream][1][23:0]))
            overflow[stream] = 1'b1;
        end
      end
    end
    for (int s = 0; s < STREAMS; s++)
      expect_read(rc_address(s, 5), 32'(level[s]), $sformatf("RC_STATUS of stream %0d at the end", s));
    expect_read(ADDR_IRQ, {28'd0, overflow}, "IRQ overflow bits at the end", OKAY, 32'h0000_000F);
  endtask

  // An engine's rate is its bin count from meta.hex over a window that opens at the first record accepted 256 or
  // more cycles after its SLICE_START (no bin is coded before the 256-word init broadcast has ended) and closes at
  // the acceptance of its last bitstream word.
  task automatic run_workload();
    real rate;
    real lowest;
    longint bypass;
    longint total;
    longint first_start;
    longint last_end;
    for (int e = 0; e < ENGINES; e++) begin
      window_slice[e] = -1;
      window_start[e] = -1;
      window_end[e] = -1;
    end
    measuring = 1;
    enable_engines('1);
    cx_enable = 1;
    wait_part_done();
    measuring = 0;
    lowest = 1.0e9;
    bypass = 0;
    total = 0;
    first_start = cycle;
    last_end = 0;
    for (int e = 0; e < ENGINES; e++) begin
      if (window_start[e] < 0 || window_end[e] <= window_start[e]) begin
        report_error($sformatf("engine %0d: measurement window not found (start %0d end %0d)", e, window_start[e],
                               window_end[e]));
        continue;
      end
      rate = real'(bins_total[e]) / real'(window_end[e] - window_start[e]);
      $display("NOTE engine %0d: %0d bins (%0d bypass) in cycles %0d to %0d, %0.3f bins per cycle", e,
               bins_total[e], bins_bypass[e], window_start[e], window_end[e], rate);
      if (rate < lowest)
        lowest = rate;
      bypass += bins_bypass[e];
      total += bins_total[e];
      if (window_start[e] < first_start)
        first_start = window_start[e];
      if (window_end[e] > last_end)
        last_end = window_end[e];
    end
    $display("FIGURE engine_bins_per_cycle %0.3f", lowest);
    $display("FIGURE bypass_share_pct %0.1f", total > 0 ? 100.0 * real'(bypass) / real'(total) : 0.0);
    $display("FIGURE workload_start_ns %0.3f", (real'(first_start) - 0.5) * period_ns);
    $display("FIGURE workload_end_ns %0.3f", (real'(last_end) - 0.5) * period_ns);
    if (lowest < 1.5)
      report_error($sformatf("lowest engine rate %0.3f bins per cycle is below 1.5", lowest));
    wait_cycles(100);
    check_buffer_levels();
  endtask

  task automatic wait_ctl_edge_sample();
    @(sampled);
    while (!ctl_edge_next)
      @(sampled);
  endtask

  // PINNED QP
  // The second frame of each stream has settings that fix its QPs. Streams 0 and 3 take qp_min above qp_max, which
  // gives qp_min. Streams 1 and 2 take a qp_max more than six below every QP of the first frame, which base + t
  // cannot go under (correction -4, buffer term -2), so they give qp_max. The row-0 complexity of the second frame
  // goes out early and reaches the controller while the last QP of the first frame is still computed with the
  // first frame's settings.
  task automatic pin_second_frame();
    logic [5:0] qp_min [STREAMS];
    logic [5:0] qp_max [STREAMS];
    logic [5:0] pinned;
    logic [31:0] setting;
    int rows;
    qp_min = '{6'd53, 6'd0, 6'd0, 6'd60};
    qp_max = '{6'd0, 6'd21, 6'd10, 6'd0};
    if (frames != 2)
      report_error($sformatf("pinned QP: case has %0d frames, the check needs two", frames));
    for (int s = 0; s < STREAMS; s++)
      while (qp_seen[s] < 1)
        @(falling);
    for (int s = 0; s < STREAMS; s++) begin
      setting = {10'd0, qp_max[s], 2'd0, qp_min[s], 2'd0, rc_setting[s][3][5:0]};
      expect_write(rc_address(s, 3), setting, $sformatf("RC_QP of stream %0d for the second frame", s));
      rc_setting[s][3] = setting;
    end
    for (int e = 0; e < ENGINES; e++)
      if (row_end_taken[e] != 0)
        report_error($sformatf("pinned QP: engine %0d took a ROW_END before the settings were written", e));
    for (int s = 0; s < STREAMS; s++) begin
      rows = rc_setting[s][2][5:0];
      pinned = qp_min[s] > qp_max[s] ? qp_min[s] : qp_max[s];
      for (int i = 0; i < rows && i < qp_count[s]; i++)
        if (qp_min[s] <= qp_max[s] && int'(qp_expect[s][i][9:4]) - 6 <= int'(qp_max[s]))
          report_error($sformatf("pinned QP: stream %0d row %0d has QP %0d in the first frame, too low for qp_max %0d",
                                 s, i, qp_expect[s][i][9:4], qp_max[s]));
      for (int i = rows; i < qp_count[s]; i++)
        qp_expect[s][i][9:4] = pinned;
      for (int r = 0; r < 64; r++)
        if (stats_expect[64 * s + r] !== UNWRITTEN)
          stats_expect[64 * s + r][53:48] = pinned;
    end
  endtask

  task automatic run_mixed();
    check_settings();
    cx_frame_ahead = 1;
    enable_engines('1);
    cx_enable = 1;
    pin_second_frame();
    wait_part_done();

    // RECORD ERRORS
    // A CTU_START outside a slice and a record of an unknown kind are both dropped and raise the engine's bit.
    wait_cycles(50);
    irq_must_be_low = 0;
    se_record[0][se_count[0]] = 64'h2000_0000_0000_0000;
    se_record[1][se_count[1]] = 64'h0123_4567_89AB_CDEF;
    se_count[0]++;
    se_count[1]++;
    wait_part_done();
    wait_cycles(100);
    expect_read(ADDR_IRQ, 32'h0000_0030, "IRQ after record errors", OKAY, RECORD_ERROR_BITS);
    wait_ctl_edge_sample();
    if (irq !== 1'b1)
      report_error("irq low with enabled record-error bits set");
    @(falling);
    expect_write(ADDR_IRQ, 32'h0000_0030, "IRQ clear");
    expect_read(ADDR_IRQ, 32'h0, "IRQ after clear", OKAY, RECORD_ERROR_BITS);
    wait_ctl_edge_sample();
    if (irq !== 1'b0)
      report_error("irq high after the record-error bits were cleared");
    @(falling);

    // RECORD ERRORS ONE CORE CYCLE APART
    // Engines 0 and 1 take a bad record each in consecutive core cycles, so that in one of the two phases their
    // error events fall into the two core cycles of one ctl_clk period. The event latency is not visible at the
    // ports, so both phases are run.
    for (int phase = 0; phase < 2; phase++)
      errors_one_cycle_apart(phase);
    irq_must_be_low = 1;
  endtask

  task automatic errors_one_cycle_apart(input int phase);
    for (int e = 0; e < 2; e++)
      se_stop[e] = se_count[e];
    add_record(0, 64'h2000_0000_0000_0000);
    add_record(1, 64'h0123_4567_89AB_CDEF);
    wait_cycles(2);
    while (ctl_clk != 1'(phase))
      @(falling);
    for (int e = 0; e < 2; e++) begin
      if (se_ready[e] !== 1'b1)
        report_error($sformatf("error phase %0d: engine %0d not ready for its bad record", phase, e));
      present_record(e);
      @(falling);
      if (se_index[e] != se_stop[e] + 1)
        report_error($sformatf("error phase %0d: engine %0d did not take its bad record at once", phase, e));
    end
    for (int e = 0; e < 2; e++)
      se_stop[e] = -1;
    wait_cycles(50);
    expect_read(ADDR_IRQ, 32'h0000_0030, $sformatf("IRQ after record errors one core cycle apart (phase %0d)", phase),
                OKAY, RECORD_ERROR_BITS);
    expect_write(ADDR_IRQ, 32'h0000_0030, "IRQ clear");
    expect_read(ADDR_IRQ, 32'h0, "IRQ after clear", OKAY, RECORD_ERROR_BITS);
  endtask

  task automatic run_backpressure();
    bs_ready_mode = 1;
    axi_ready_random = 1;
    cx_gap_percent = 20;
    for (int e = 0; e < ENGINES; e++)
      se_gap_percent[e] = $urandom_range(40);
    enable_engines('1);
    cx_enable = 1;
    background_traffic(1);
  endtask

  task automatic run_core_reset();
    int flight;
    int id;
    longint reset_cycle;
    enable_engines(4'b1100);
    cx_enable = 1;
    while (se_index[2] < se_count[2] * 2 / 5 && se_index[3] < se_count[3] * 2 / 5)
      @(falling);
    if (se_index[2] == se_count[2] || se_index[3] == se_count[3])
      report_error("core_rst_n comes after an engine has taken all its records");

    // ACCESS IN FLIGHT
    post_access(ACCESS_READ, stats_address(128, 0), 32'h0, LAUNCH_ANY, 0, 32'h0, 32'h0, OKAY, "", flight);
    id = ar_handshakes;
    while (ar_handshakes == id)
      @(falling);
    core_rst_n = 1'b0;
    reset_cycle = cycle;
    $display("NOTE core_rst_n asserted at cycle %0d, engine 2 at record %0d, engine 3 at record %0d", cycle,
             se_index[2], se_index[3]);
    @(falling);

    // ACCESSES DURING RESET
    load_part("_b");
    restart_part();
    switched_isolated = 1;
    switched_held = 1;
    expect_read(ADDR_ENGINES, 32'h0, "ENGINES during core_rst_n", SLVERR, 32'h0);
    expect_write(ADDR_POWER, 32'h7, "POWER during core_rst_n", SLVERR);
    expect_read(ADDR_ID, 32'h4341_0000 + ENGINES, "ID during core_rst_n");
    if (result_resp[flight % RING] !== OKAY && result_resp[flight % RING] !== SLVERR)
      report_error($sformatf("read in flight at core_rst_n answered %b", result_resp[flight % RING]));
    $display("NOTE read in flight at core_rst_n answered %b", result_resp[flight % RING]);
    if (cycle - reset_cycle > 400)
      report_error("core accesses during core_rst_n took more than 400 cycles");

    // FIRST CYCLE AFTER RESET
    core_rst_n = 1'b1;
    present_record(2);
    present_record(3);
    present_complexity(2);
    expect_read(ADDR_POWER, 32'h3, "POWER in the first cycle after core_rst_n", OKAY, 32'hFFFF_FFFF, LAUNCH_NOW);
    expect_read(ADDR_ENGINES, 32'h0000_8811, "ENGINES after core_rst_n", OKAY, 32'h0000_8811);
    expect_read(rc_address(2, 2), rc_setting[2][2], "RC_ROWS kept across core_rst_n");
    for (int s = 0; s < STREAMS; s++)
      expect_read(rc_address(s, 5), 32'h0, $sformatf("RC_STATUS of stream %0d after core_rst_n", s));
    if (se_index[2] != 0 || se_index[3] != 0)
      report_error("a powered-down engine took a record");
    power_up(1);
  endtask

  task automatic rewrite_control();
    expect_write(ADDR_IRQ_EN, RECORD_ERROR_BITS, "IRQ_EN after ctl_rst_n");
    write_settings();
    settings_ready = 1;
  endtask

  // The controller latches a stream's settings with its row-0 complexity, so ctl_rst_n, which clears them, is
  // kept well away from one.
  function automatic bit frame_start_quiet();
    return !(cx_valid && cx_data[29:24] == 0) && cycle - frame_start_cycle > 64;
  endfunction

  // Pulse ctl_rst_n for the given number of core cycles from a falling edge; the master drops its access.
  task automatic ctl_reset_pulse(input int core_cycles);
    ctl_rst_n = 1'b0;
    ctl_epoch++;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    wait_cycles(core_cycles);
    ctl_rst_n = 1'b1;
  endtask

  task automatic run_ctl_reset();
    logic [ENGINES-1:0] waiting;
    longint group_cycle;
    longint released_cycle;
    int flight;
    int second;
    int id;
    enable_engines(4'b1100);
    cx_enable = 1;
    while (se_index[3] < se_count[3] / 5)
      @(falling);

    // HELD LOW HALF
    expect_write(init_address(124, 0), 32'h1234_5678, "INIT low half before ctl_rst_n");

    // FIRST RESET WITH A READ IN FLIGHT
    settings_ready = 0;
    while (!frame_start_quiet())
      @(falling);
    post_access(ACCESS_READ, stats_address(130, 1), 32'h0, LAUNCH_ANY, 0, 32'h0, 32'h0, OKAY, "", flight);
    id = ar_handshakes;
    while (ar_handshakes == id)
      @(falling);
    ctl_reset_pulse(6);
    $display("NOTE first ctl_rst_n released at cycle %0d", cycle);
    expect_read(ADDR_POWER, 32'h4, "POWER in the first cycle after ctl_rst_n", OKAY, 32'hFFFF_FFFF, LAUNCH_NOW);
    if (!result_abandoned[flight % RING])
      report_error("read in flight at the first ctl_rst_n was not cut off");
    expect_read(ADDR_IRQ_EN, 32'h0, "IRQ_EN after ctl_rst_n");
    expect_read(ADDR_IRQ, 32'h0, "IRQ after ctl_rst_n");
    for (int s = 0; s < STREAMS; s++) begin
      expect_read(rc_address(s, 0), 32'h0, "RC_TARGET after ctl_rst_n");
      expect_read(rc_address(s, 1), 32'h0, "RC_BUFFER after ctl_rst_n");
      expect_read(rc_address(s, 2), 32'd34, "RC_ROWS after ctl_rst_n");
      expect_read(rc_address(s, 3), 32'h0033_0020, "RC_QP after ctl_rst_n");
      expect_read(rc_address(s, 4), 32'h0, "RC_REFRESH after ctl_rst_n");
    end
    rewrite_control();
    expect_read(ADDR_ENGINES, 32'h0, "ENGINES after ctl_rst_n", OKAY, 32'h0);

    // STALE RESPONSE
    // Read A is the third core access since the reset. The engines are held at their next ROW_END until they have
    // drained, then released together, and A is launched six cycles later, so that the controller's row-end writes
    // and prefetches keep it from the row RAM for several cycles. ctl_rst_n follows the ctl_clk edge that
    // passes A to the core side, so A is still pending there when the reset arrives. Read B, issued in the first
    // cycle after the reset, must return its own data and never A's.
    settings_ready = 0;
    row_sync = 1;
    while (!row_group_ready())
      @(falling);
    wait_cycles(800);
    waiting = '0;
    for (int e = 0; e < ENGINES; e++)
      if (at_row_end[e])
        waiting[e] = 1'b1;
    if (waiting == 0 || part_done())
      report_error("part a ended before the stale-response case could start");
    for (int e = 0; e < ENGINES; e++)
      if (waiting[e]) begin
        row_release[e] = 1;
        present_record(e);
      end
    while (row_release_pending())
      @(falling);
    group_cycle = cycle;
    row_sync = 0;
    wait_cycles(5);
    post_access(ACCESS_READ, stats_address(128, 1), 32'h0, LAUNCH_NOW, 0, 32'h0, 32'h0, OKAY, "", flight);
    id = ar_handshakes;
    while (ar_handshakes == id)
      @(falling);
    $display("NOTE read A taken at cycle %0d, %0d cycles after the ROW_END records of engines %b", cycle,
             cycle - group_cycle, waiting);
    wait_ctl_edge_sample();
    @(falling);
    ctl_reset_pulse(2);
    released_cycle = cycle;
    id = ar_handshakes;
    post_access(ACCESS_READ, ADDR_POWER, 32'h0, LAUNCH_NOW, 1, 32'h4, 32'hFFFF_FFFF, OKAY,
                "read B after a ctl_rst_n with read A pending in the core", second);
    while (ar_handshakes == id)
      @(falling);
    $display("NOTE read B taken %0d cycles after ctl_rst_n was released", cycle - released_cycle);
    wait_access(second);
    if (!result_abandoned[flight % RING])
      report_error($sformatf("read A completed (%h, %b) before ctl_rst_n; stale-response case not exercised",
                             result_data[flight % RING], result_resp[flight % RING]));
    rewrite_control();

    // READ CUT OFF BEFORE THE CORE
    // Here ctl_rst_n comes one core cycle after the address handshake, ahead of the ctl_clk edge that would pass
    // the read to the core side.
    post_access(ACCESS_READ, stats_address(130, 0), 32'h0, LAUNCH_ANY, 0, 32'h0, 32'h0, OKAY, "", flight);
    id = ar_handshakes;
    while (ar_handshakes == id)
      @(falling);
    ctl_reset_pulse(2);
    expect_read(ADDR_POWER, 32'h4, "read B in the first cycle after ctl_rst_n", OKAY, 32'hFFFF_FFFF, LAUNCH_NOW);
    if (!result_abandoned[flight % RING])
      report_error($sformatf("read cut off by ctl_rst_n completed (%h, %b)", result_data[flight % RING],
                             result_resp[flight % RING]));
    rewrite_control();

    // CLEARED LOW HALF
    expect_write(init_address(124, 1), init_image[124][63:32], "INIT high half after ctl_rst_n");
    expect_read(init_address(124, 0), 32'h0, "INIT low half cleared by ctl_rst_n");
    expect_read(init_address(124, 1), init_image[124][63:32], "INIT high half after ctl_rst_n");
    expect_write(init_address(124, 0), init_image[124][31:0], "INIT low half restore");
    expect_write(init_address(124, 1), init_image[124][63:32], "INIT high half restore");
    expect_read(init_address(124, 0), init_image[124][31:0], "INIT low half restored");

    // PART B
    wait_part_done();
    expect_write(ADDR_RC_RESTART, 32'hC, "RC_RESTART streams 2 and 3");
    expect_read(ADDR_RC_RESTART, 32'h0, "RC_RESTART reads 0");
    expect_read(rc_address(2, 5), 32'h0, "RC_STATUS of stream 2 after RC_RESTART");
    expect_read(rc_address(3, 5), 32'h0, "RC_STATUS of stream 3 after RC_RESTART");
    load_part("_b");
    restart_part();
  endtask

  // SINGLE INITIALIZATION
  // An engine that takes its record behind the clamps fills its FIFO with copies of the SLICE_START, and each copy
  // runs a full initialization. Two initializations take at least 2 * 256 cycles (256 broadcast words each, one a
  // cycle), so ENGINES must show the engine initializing after its SLICE_START and never from that mark on.
  task automatic check_single_init(input int e);
    logic [31:0] data;
    logic [1:0] resp;
    longint taken;
    longint last_init;
    int polls;
    while (se_index[e] == 0)
      @(falling);
    taken = cycle;
    last_init = -1;
    polls = 0;
    while (cycle - taken < 2 * 256 + INIT_SETTLE) begin
      axi_read(ADDR_ENGINES, data, resp);
      polls++;
      if (resp !== OKAY)
        report_error($sformatf("ENGINES read answered %b", resp));
      else if (data[4 * e + 1] === 1'b1)
        last_init = cycle;
      wait_cycles(12);
    end
    $display("NOTE engine %0d: SLICE_START taken at cycle %0d, last seen initializing %0d cycles later (%0d polls)",
             e, taken, last_init < 0 ? -1 : last_init - taken, polls);
    if (last_init < 0)
      report_error($sformatf("engine %0d never showed initializing after its SLICE_START", e));
    else if (last_init - taken >= 2 * 256)
      report_error($sformatf("engine %0d still initializing %0d cycles after its one SLICE_START", e,
                             last_init - taken));
  endtask

  task automatic run_power();
    expect_read(ADDR_ENGINES, 32'h0000_8800, "ENGINES held bits before power-up", OKAY, 32'h0000_8800);
    se_gap_percent[0] = 40;
    se_gap_percent[1] = 75;
    se_tail_hold[0] = 1;
    se_tail_hold[1] = 1;
    enable_engines(4'b0011);
    cx_enable = 1;
    wait_cycles(200);

    // POWER-UP WITH A WAITING RECORD
    // This power-up releases the domain reset before isolation. Power control must keep the domain in reset
    // while isolation is on, so the SLICE_START waiting on engine 2 is taken once, after the clamps open.
    enable_engines(4'b0100);
    wait_cycles(40);
    if (se_valid[2] !== 1'b1 || se_index[2] != 0)
      report_error("engine 2 record not waiting before power-up");
    expect_write(ADDR_POWER, 32'h7, "POWER clock on");
    expect_read(ADDR_POWER, 32'h7, "POWER after clock on");
    wait_cycles(16);
    expect_write(ADDR_POWER, 32'h5, "POWER reset off under isolation");
    expect_read(ADDR_POWER, 32'h5, "POWER after reset off under isolation");
    wait_cycles(ISOLATED_RUN);
    expect_read(ADDR_ENGINES, 32'h0000_8800, "ENGINES with reset off under isolation", OKAY, 32'h0000_8800);
    if (se_index[2] != 0)
      report_error("engine 2 took its record while isolated");
    switched_isolated = 0;
    switched_held = 0;
    expect_write(ADDR_POWER, 32'h4, "POWER isolation off");
    expect_read(ADDR_POWER, 32'h4, "POWER after isolation off");
    check_single_init(2);
    enable_engines(4'b1000);
    expect_read(ADDR_ENGINES, 32'h0, "ENGINES held bits after power-up", OKAY, 32'h0000_8800);
    while (!(se_index[2] == se_count[2] && se_index[3] == se_count[3] && bs_seen[2] == bs_count[2] &&
             bs_seen[3] == bs_count[3]))
      @(falling);
    if (se_total[2] != se_count[2])
      report_error($sformatf("engine 2 took %0d records, the case has %0d", se_total[2], se_count[2]));

    // POWER-DOWN AND UP AGAIN
    if (se_index[0] == se_count[0] || se_index[1] == se_count[1])
      report_error("engines 0 and 1 ran out of records before power-down");
    power_down(1);
    wait_cycles(100);
    power_up(1);
    expect_read(ADDR_ENGINES, 32'h0000_1100, "ENGINES after the second power-up", OKAY, 32'h0000_FF00);
    se_tail_hold[0] = 0;
    se_tail_hold[1] = 0;
  endtask

  function automatic bit row_group_ready();
    for (int e = 0; e < ENGINES; e++)
      if (se_index[e] < se_count[e] && !at_row_end[e])
        return 0;
    return 1;
  endfunction

  function automatic bit row_release_pending();
    for (int e = 0; e < ENGINES; e++)
      if (row_release[e])
        return 1;
    return 0;
  endfunction

  // Entries of the previous row in the last frame are final and compared; the rest change under the reads.
  task automatic post_stats_reads(input int group);
    int rows;
    int frame;
    int row;
    int word;
    int id;
    rows = rc_setting[0][2];
    frame = group / rows;
    row = group % rows;
    for (int s = 0; s < STREAMS; s++) begin
      word = 64 * s + row - 1;
      if (frame == frames - 1 && row > 0 && stats_expect[word] !== UNWRITTEN)
        post_access(ACCESS_READ, stats_address(word, s % 2), 32'h0, LAUNCH_NOW, 1, stats_half(word, s % 2),
                    32'hFFFF_FFFF, OKAY, "final STATS entry beside row ends", id);
      else
        post_access(ACCESS_READ, stats_address(64 * s + row, s % 2), 32'h0, LAUNCH_NOW, 1, 32'h0, 32'h0, OKAY,
                    "STATS entry beside row ends", id);
    end
  endtask

  task automatic run_row_ends();
    logic [ENGINES-1:0] waiting;
    int groups;
    longint first;
    bit all_done;
    row_sync = 1;
    enable_engines('1);
    cx_enable = 1;
    groups = 0;
    forever begin
      waiting = '0;
      all_done = 1;
      for (int e = 0; e < ENGINES; e++) begin
        if (at_row_end[e] && !row_release[e])
          waiting[e] = 1'b1;
        if (se_index[e] < se_count[e])
          all_done = 0;
      end
      if (all_done)
        break;
      if (waiting == 0 || !row_group_ready()) begin
        @(falling);
        continue;
      end

      // SIMULTANEOUS ROW ENDS
      wait_engines_idle(waiting, "before simultaneous row ends");
      @(falling);
      for (int e = 0; e < ENGINES; e++)
        if (waiting[e]) begin
          row_release[e] = 1;
          present_record(e);
        end
      post_stats_reads(groups);
      while (row_release_pending())
        @(falling);
      first = -1;
      for (int e = 0; e < ENGINES; e++)
        if (waiting[e]) begin
          if (first < 0)
            first = row_end_cycle[e];
          else if (row_end_cycle[e] != first)
            report_error($sformatf("ROW_END of engine %0d accepted at cycle %0d, the first of its group at %0d", e,
                                   row_end_cycle[e], first));
        end
      groups++;
    end
    $display("NOTE simultaneous row-end groups: %0d, QP latencies checked: %0d, largest %0d cycles", groups,
             qp_latency_checked, qp_latency_max);
    if (qp_latency_checked == 0)
      report_error("no QP latency was checked");
  endtask

  task automatic run_init_phase();
    int stagger [4];
    logic [31:0] data;
    logic [1:0] resp;

    // HELD LOW HALF
    expect_write(init_address(200, 0), ~init_image[200][31:0], "INIT low half only");
    expect_read(init_address(200, 0), init_image[200][31:0], "INIT low half before the high half");
    expect_write(init_address(200, 1), ~init_image[200][63:32], "INIT high half");
    expect_read(init_address(200, 0), ~init_image[200][31:0], "INIT low half after the high half");
    expect_read(init_address(200, 1), ~init_image[200][63:32], "INIT high half after the high half");
    expect_write(init_address(200, 0), init_image[200][31:0], "INIT low half restore");
    expect_write(init_address(200, 1), init_image[200][63:32], "INIT high half restore");

    // STAGGERED SLICE STARTS
    stagger = '{0, 3, 7, 12};
    for (int e = 0; e < ENGINES; e++)
      se_start_cycle[e] = cycle + 1 + stagger[e % 4];
    enable_engines('1);
    cx_enable = 1;

    // TABLE WRITES DURING THE BROADCAST
    wait_cycles(20);
    axi_read(ADDR_ENGINES, data, resp);
    for (int e = 0; e < ENGINES; e++)
      if (data[4 * e + 1 +: 2] == 2'b00)
        report_error($sformatf("engine %0d shows neither initializing nor in a slice after SLICE_START (%h)", e, data));
    for (int w = 0; w < 256; w += 37)
      for (int half = 0; half < 2; half++)
        expect_write(init_address(w, half), init_half(w, half), "INIT rewrite during initialization");
    wait_part_done();
    for (int w = 0; w < 256; w++)
      for (int half = 0; half < 2; half++)
        expect_read(init_address(w, half), init_half(w, half), $sformatf("INIT word %0d half %0d", w, half));
  endtask

  // Reads posted together, so that each follows the previous response, some in the same cycle and some one or two
  // core cycles later.
  task automatic back_to_back_stats();
    int count;
    int id;
    count = 0;
    for (int w = 0; w < 256; w++)
      if (stats_expect[w] !== UNWRITTEN)
        for (int half = 0; half < 2; half++) begin
          post_access(ACCESS_READ, stats_address(w, half), 32'h0, count % 3 == 0 ? LAUNCH_ANY :
                      (count % 3 == 1 ? LAUNCH_NOW : LAUNCH_NEAR), 1, stats_half(w, half), 32'hFFFF_FFFF, OKAY,
                      "back-to-back STATS read", id);
          count++;
        end
    wait_access(id);
    $display("NOTE back-to-back STATS reads: %0d", count);
  endtask

  task automatic address_decoding();
    expect_read(13'h018, 32'h0, "unmapped address", SLVERR);
    expect_read(13'h0A0, 32'h0, "address past the last stream", SLVERR);
    expect_read(13'h7FC, 32'h0, "address below STATS", SLVERR);
    expect_read(13'h1800, 32'h0, "address past INIT", SLVERR);
    expect_write(13'h018, 32'h1, "unmapped address", SLVERR);
    expect_write(ADDR_ID, 32'h1, "ID", SLVERR);
    expect_write(ADDR_ENGINES, 32'h1, "ENGINES", SLVERR);
    expect_write(rc_address(1, 5), 32'h1, "RC_STATUS", SLVERR);
    expect_write(stats_address(5, 0), 32'h1, "STATS", SLVERR);
    expect_read(ADDR_RC_RESTART, 32'h0, "RC_RESTART");
    expect_write(ADDR_IRQ_EN | 13'h3, 32'h0000_0050, "IRQ_EN with low address bits", OKAY, LAUNCH_FAR, 0, 4'h0);
    expect_read(ADDR_IRQ_EN | 13'h2, 32'h0000_0050, "IRQ_EN with low address bits", OKAY, 32'hFFFF_FFFF,
                LAUNCH_NEAR);
    expect_write(ADDR_IRQ_EN, RECORD_ERROR_BITS, "IRQ_EN", OKAY, LAUNCH_NEAR, 1);
    expect_read(ADDR_IRQ_EN, RECORD_ERROR_BITS, "IRQ_EN", OKAY, 32'hFFFF_FFFF, LAUNCH_FAR);
  endtask

  task automatic run_axi_phase();
    address_decoding();
    enable_engines('1);
    cx_enable = 1;
    background_traffic(2);
    wait_part_done();
    wait_cycles(50);
    back_to_back_stats();
  endtask

  // RC_ROWS CLAMP
  // rows.hex gives each write to RC_ROWS with the value that the model reads back. A step writes all four streams
  // before it reads them. The last step writes the case's counts, which the register must clamp, and the frames
  // are then coded against the model.
  task automatic run_rc_rows();
    int s;
    for (int step = 0; step < ROWS_LINES; step += STREAMS) begin
      for (int k = step; k < step + STREAMS; k++)
        expect_write(rc_address(rows_line[k][17:16], 2), {24'd0, rows_line[k][15:8]},
                     $sformatf("RC_ROWS of stream %0d write of %0d", rows_line[k][17:16], rows_line[k][15:8]));
      for (int k = step; k < step + STREAMS; k++)
        expect_read(rc_address(rows_line[k][17:16], 2), {24'd0, rows_line[k][7:0]},
                    $sformatf("RC_ROWS of stream %0d written %0d", rows_line[k][17:16], rows_line[k][15:8]));
    end
    for (int k = ROWS_LINES - STREAMS; k < ROWS_LINES; k++) begin
      s = rows_line[k][17:16];
      if (rows_line[k][15:8] != rc_setting[s][2][7:0])
        report_error($sformatf("rows.hex ends with %0d for stream %0d, meta.hex writes %0d", rows_line[k][15:8], s,
                               rc_setting[s][2]));
      if (rows_line[k][7:0] == rows_line[k][15:8])
        report_error($sformatf("the case's RC_ROWS %0d of stream %0d is not clamped", rows_line[k][15:8], s));
      rc_setting[s][2] = {24'd0, rows_line[k][7:0]};
    end
    run_plain();
  endtask

  // REFERENCE CODER
  // Slices built by the bench hold RAW bits and bypass bins only, so the range stays at 510 and the expected bits
  // follow from the bypass, terminate and flush procedures of ITU-T H.264, clauses 9.3.4.4 and 9.3.4.5.
  bit ref_bits [$];
  int ref_low;
  int ref_outstanding;
  bit ref_first;

  function automatic void ref_put_bit(input bit value);
    if (ref_first)
      ref_first = 0;
    else
      ref_bits.push_back(value);
    for (; ref_outstanding > 0; ref_outstanding--)
      ref_bits.push_back(!value);
  endfunction

  function automatic void ref_bypass(input bit value);
    ref_low = 2 * ref_low + (value ? 510 : 0);
    if (ref_low >= 1024) begin
      ref_put_bit(1);
      ref_low -= 1024;
    end else if (ref_low < 512)
      ref_put_bit(0);
    else begin
      ref_low -= 512;
      ref_outstanding++;
    end
  endfunction

  // Terminate bin 1, the flush with its stop bit, and zero bits up to a byte boundary.
  function automatic void ref_slice_end();
    int range;
    ref_low += 508;
    range = 2;
    while (range < 256) begin
      if (ref_low < 256)
        ref_put_bit(0);
      else if (ref_low >= 512) begin
        ref_low -= 512;
        ref_put_bit(1);
      end else begin
        ref_low -= 256;
        ref_outstanding++;
      end
      range *= 2;
      ref_low *= 2;
    end
    ref_put_bit(ref_low[9]);
    ref_bits.push_back(ref_low[8]);
    ref_bits.push_back(1'b1);
    while (ref_bits.size() % 8 != 0)
      ref_bits.push_back(1'b0);
  endfunction

  // Bytes with emulation prevention, then words, appended to the engine's expected words.
  function automatic void ref_words(input int e);
    logic [7:0] value;
    logic [7:0] data [$];
    int zeros;
    int count;
    logic [31:0] packed_word;
    zeros = 0;
    for (int i = 0; i < ref_bits.size(); i += 8) begin
      for (int b = 0; b < 8; b++)
        value[7 - b] = ref_bits[i + b];
      if (zeros == 2 && value <= 8'd3) begin
        data.push_back(8'h03);
        zeros = 0;
      end
      data.push_back(value);
      zeros = value == 8'd0 ? (zeros == 2 ? 2 : zeros + 1) : 0;
    end
    for (int i = 0; i < data.size(); i += 4) begin
      count = data.size() - i < 4 ? data.size() - i : 4;
      packed_word = '0;
      for (int k = 0; k < count; k++)
        packed_word[31 - 8 * k -: 8] = data[i + k];
      bs_expect[e][bs_count[e]] = {i + 4 >= data.size(), 2'(count - 1), packed_word};
      bs_count[e]++;
    end
  endfunction

  function automatic void add_record(input int e, input logic [63:0] record);
    se_record[e][se_count[e]] = record;
    se_count[e]++;
  endfunction

  // BUILT SLICES
  // Each engine gets a slice of 24 RAW records and then bypass bins with a run of at least 40 outstanding bits that
  // a carry resolves. Its output is held back from the slice start on. The first eight RAW records fill the output
  // path, and the other sixteen follow back to back once the bit writer has stopped, which fills the group queue.
  function automatic void build_slice(input int e);
    logic [31:0] raw;
    bit bin_list [$];
    bit value;
    bit carried;
    int length;
    logic [15:0] field;
    ref_bits.delete();
    ref_low = 0;
    ref_outstanding = 0;
    ref_first = 1;
    add_record(e, {4'h1, 1'(e % 2), 6'd30, 2'(engine_stream[e]), 51'd0});
    for (int i = 0; i < 24; i++) begin
      raw = $urandom;
      add_record(e, {4'h3, 23'd0, 5'd31, raw});
      for (int b = 31; b >= 0; b--)
        ref_bits.push_back(raw[b]);
    end
    add_record(e, {4'h2, 60'd0});

    // BYPASS BINS
    for (int i = 0; i < 40; i++) begin
      value = 1'($urandom_range(1));
      bin_list.push_back(value);
      ref_bypass(value);
    end
    carried = 0;
    for (int i = 0; i < 400 && !carried; i++) begin
      if (ref_outstanding >= 40 && ref_low >= 257) begin
        value = 1'b1;
        carried = 1;
      end else
        value = ref_low < 256;
      bin_list.push_back(value);
      ref_bypass(value);
    end
    if (!carried)
      stop_failed($sformatf("built slice of engine %0d: no carry after a long run of outstanding bits", e));
    for (int i = 0; i < 24; i++) begin
      value = 1'($urandom_range(1));
      bin_list.push_back(value);
      ref_bypass(value);
    end
    for (int i = 0; i < bin_list.size(); i += 16) begin
      length = bin_list.size() - i < 16 ? bin_list.size() - i : 16;
      field = '0;
      for (int k = 0; k < length; k++)
        field[length - 1 - k] = bin_list[i + k];
      add_record(e, {4'h4, 3'd0, 1'b1, 29'd0, 8'(length), 3'd0, field});
    end
    add_record(e, {4'h7, 60'd0});
    ref_slice_end();
    ref_words(e);
  endfunction

  task automatic run_built_slices();
    logic [31:0] data;
    logic [1:0] resp;
    bit initializing;
    for (int e = 0; e < ENGINES; e++) begin
      se_stop[e] = se_count[e] + 9;
      bs_hold[e] = 1;
      build_slice(e);
    end
    for (int e = 0; e < ENGINES; e++)
      while (se_index[e] < se_stop[e])
        @(falling);
    for (int poll = 0; poll < 100; poll++) begin
      axi_read(ADDR_ENGINES, data, resp);
      initializing = 0;
      for (int e = 0; e < ENGINES; e++)
        if (data[4 * e + 1 +: 2] !== 2'b10)
          initializing = 1;
      if (resp === OKAY && !initializing)
        break;
      wait_cycles(10);
    end
    if (initializing)
      report_error($sformatf("built slices: engines still initializing (ENGINES %h)", data));
    wait_cycles(100);
    for (int e = 0; e < ENGINES; e++)
      se_stop[e] = -1;
    wait_cycles(100);
    for (int e = 0; e < ENGINES; e++)
      bs_hold[e] = 0;
  endtask

  task automatic run_idle();
    enable_engines('1);
    cx_enable = 1;
    wait_part_done();
    wait_cycles(100);

    // IDLE WINDOW
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    wait_cycles(IDLE_WINDOW);
    $display("FIGURE idle_end_ns %0.3f", $realtime);

    run_built_slices();
  endtask

`ifdef CABAC_CONTROLLER_PROBES
  // CONTROLLER QP LATENCY
  // A row end is timed from the cycle its bit count reaches the rate controller (row_valid) to the stream's next
  // result on qp_*. Of the conditions on the port-level check, two carry over: a later QP must exist in the part,
  // and the next row's complexity must have been taken on cx_* by the row end's cycle, because a QP that still
  // waits for its complexity lies outside the specification's bound. The drained-engine condition only bounds the
  // engine's own path to the controller and is dropped, so row ends of all engines in one cycle are timed. The
  // result must also be the stream's next one, with the row after the one that ended.
  localparam int CONTROLLER_QP_BOUND = 12;
  localparam int CONTROLLER_QP_TIMEOUT = 200;
  localparam int CONTROLLER_SETTLE = 32;

  int controller_bound = CONTROLLER_QP_BOUND;
  bit controller_wait [STREAMS];
  longint controller_since [STREAMS];
  int controller_checked = 0;
  int controller_largest = 0;
  int controller_row_ends = 0;
  int controller_no_later = 0;   // no later QP of the stream in the part
  int controller_early = 0;      // next complexity not yet taken
  int controller_other = 0;      // a QP still owed, or the next result is for another row
  int controller_done_cycles = 0;

  // A lower bound makes the check fail on purpose, and a higher one is refused.
  initial begin
    for (int s = 0; s < STREAMS; s++)
      controller_wait[s] = 0;
    if ($value$plusargs("qp_controller_bound=%d", controller_bound) && controller_bound > CONTROLLER_QP_BOUND)
      report_error($sformatf("qp_controller_bound %0d is above the specification's %0d cycles", controller_bound,
                             CONTROLLER_QP_BOUND));
  end

  always @(sampled) begin : controller_monitor
    int stream;
    int row;
    int next;
    int latency;
    logic [5:0] next_row;
    bit complexity_in;

    if (core_rst_n !== 1'b1) begin
      for (int s = 0; s < STREAMS; s++)
        controller_wait[s] = 0;
    end else begin
      // RESULTS
      if (qp_valid === 1'b1 && !$isunknown(qp_data[17:16])) begin
        stream = qp_data[17:16];
        if (controller_wait[stream]) begin
          latency = int'(cycle - controller_since[stream]);
          controller_checked++;
          if (latency > controller_largest)
            controller_largest = latency;
          if (latency > controller_bound)
            report_error($sformatf("stream %0d: QP %0d cycles after the bit count reached the rate controller, bound %0d",
                                   stream, latency, controller_bound));
          controller_wait[stream] = 0;
        end
      end

      // RESTARTS AND LOST RESULTS
      for (int s = 0; s < STREAMS; s++) begin
        if (dut.u_rate_ctrl.restart[s] === 1'b1)
          controller_wait[s] = 0;
        if (controller_wait[s] && cycle - controller_since[s] > CONTROLLER_QP_TIMEOUT) begin
          report_error($sformatf("stream %0d: no QP within %0d cycles of its bit count at the rate controller (cycle %0d)",
                                 s, CONTROLLER_QP_TIMEOUT, controller_since[s]));
          controller_wait[s] = 0;
        end
      end

      // ROW ENDS AT THE CONTROLLER
      // qp_seen already counts a result of this cycle and cx_index does not yet count a complexity taken now.
      for (int e = 0; e < ENGINES; e++) begin
        if (dut.u_rate_ctrl.row_valid[e] !== 1'b1)
          continue;
        controller_row_ends++;
        if ($isunknown(dut.u_rate_ctrl.row_stream[2 * e +: 2]) ||
            $isunknown(dut.u_rate_ctrl.row_index[6 * e +: 6])) begin
          report_error($sformatf("row end of engine %0d at the rate controller with unknown stream or row", e));
          continue;
        end
        stream = dut.u_rate_ctrl.row_stream[2 * e +: 2];
        row = dut.u_rate_ctrl.row_index[6 * e +: 6];
        next = qp_seen[stream];
        if (next >= qp_count[stream]) begin
          controller_no_later++;
          continue;
        end
        complexity_in = cx_index[stream] > next || (cx_taken && cx_current == stream && cx_index[stream] == next);
        next_row = qp_expect[stream][next][15:10];
        if (!complexity_in)
          controller_early++;
        else if (controller_wait[stream] ||
                 !(next_row == row + 1 || (next_row == 0 && row + 1 == int'(rc_setting[stream][2][5:0]))))
          controller_other++;
        else begin
          controller_wait[stream] = 1;
          controller_since[stream] = cycle;
        end
      end
    end

    // SUMMARY
    // Printed once a part has been done for CONTROLLER_SETTLE cycles, by when its last row ends have reached the
    // controller, with the totals so far. The last line then covers the run.
    if (!part_done())
      controller_done_cycles = 0;
    else if (controller_done_cycles <= CONTROLLER_SETTLE)
      controller_done_cycles++;
    if (controller_done_cycles == CONTROLLER_SETTLE) begin
      $display("NOTE controller row ends: %0d, not timed: %0d without a later QP, %0d before the next complexity, %0d other",
               controller_row_ends, controller_no_later, controller_early, controller_other);
      $display("NOTE controller QP latencies checked: %0d, largest %0d cycles, bound %0d", controller_checked,
               controller_largest, controller_bound);
      if (controller_row_ends > 0 && controller_checked == 0)
        report_error("row ends reached the rate controller, but no QP latency was checked there");
    end
  end
`endif

  // MAIN
  initial begin
    se_valid = '0;
    se_data = '0;
    cx_valid = 1'b0;
    cx_data = '0;
    bs_ready = '0;
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int e = 0; e < ENGINES; e++) begin
      se_enable[e] = 0;
      se_gap_percent[e] = 0;
      se_start_cycle[e] = 0;
      se_tail_hold[e] = 0;
      se_stop[e] = -1;
      se_total[e] = 0;
      bs_total[e] = 0;
      bs_pattern[e] = 0;
      bs_pattern_left[e] = 0;
      bs_word_prev[e] = '0;
      bs_hold[e] = 0;
      engine_stream[e] = e;
      row_end_cycle[e] = 0;
      window_slice[e] = -1;
      window_start[e] = -1;
      window_end[e] = -1;
    end
    for (int s = 0; s < STREAMS; s++) begin
      qp_total[s] = 0;
      cx_total[s] = 0;
      qp_since[s] = 0;
    end
    restart_part();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    void'($value$plusargs("cases=%s", case_root));
    $display("NOTE test %s, core_clk period %0.3f ns, seed %0d", test_name, period_ns, seed);

    case (test_name)
      "workload", "mixed", "backpressure", "power", "row_ends", "init_phase", "adjacent", "axi_phase", "rows_2160",
      "idle": begin
        load_common();
        load_part("");
      end
      "rc_rows": begin
        load_common();
        load_part("");
        load_rows();
      end
      "core_reset", "ctl_reset": begin
        load_common();
        load_part("_a");
      end
      default: stop_failed($sformatf("unknown test '%s'", test_name));
    endcase
    if (finished)
      wait (0);
    common_setup(test_name != "power");

    case (test_name)
      "workload": run_workload();
      "mixed": run_mixed();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "ctl_reset": run_ctl_reset();
      "power": run_power();
      "row_ends": run_row_ends();
      "init_phase": run_init_phase();
      "axi_phase": run_axi_phase();
      "rc_rows": run_rc_rows();
      "idle": run_idle();
      default: run_plain();
    endcase
    finish_run();
  end

endmodule
