// Power-off simulation: engines 0 and 1 code with VDD_SW off, then engines 2 and 3 after power-up.
module power_off_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "power_bench.svh"
  `define POWER_TWIN
  `include "power_domain.svh"

  localparam int RECORDS_MAX = 16384;
  localparam int WORDS_MAX = 4096;
  localparam int ROWS_MAX = 256;
  localparam int STREAMS = 4;

  // CASE FILES
  logic [63:0] records [ENGINES][RECORDS_MAX];
  logic [34:0] words [ENGINES][WORDS_MAX];
  logic [31:0] complexities [STREAMS][ROWS_MAX];
  logic [19:0] results [STREAMS][ROWS_MAX];
  logic [63:0] init_image [256];
  logic [31:0] meta [45];
  int record_count [ENGINES];
  int word_count [ENGINES];
  int complexity_count [STREAMS];
  int result_count [STREAMS];

  task automatic load_case(input string folder);
    foreach (records[e, i]) records[e][i] = 'x;
    foreach (complexities[s, i]) complexities[s][i] = 'x;
    foreach (init_image[i]) init_image[i] = 'x;
    $readmemh({folder, "/meta.hex"}, meta);
    $readmemh({folder, "/init_table.hex"}, init_image);
    for (int e = 0; e < ENGINES; e++) begin
      record_count[e] = meta[e];
      word_count[e] = meta[5 + e];
      if (record_count[e] > RECORDS_MAX || word_count[e] > WORDS_MAX) begin
        $fatal(1, "case %s: engine %0d is longer than the testbench holds", folder, e);
      end
      if (record_count[e] > 0) begin
        $readmemh($sformatf("%s/se%0d.hex", folder, e), records[e], 0, record_count[e] - 1);
        $readmemh($sformatf("%s/bs%0d.hex", folder, e), words[e], 0, word_count[e] - 1);
      end
    end
    for (int s = 0; s < STREAMS; s++) begin
      result_count[s] = meta[10 + s];
      $readmemh($sformatf("%s/cx%0d.hex", folder, s), complexities[s]);
      if (result_count[s] > 0) begin
        $readmemh($sformatf("%s/qp%0d.hex", folder, s), results[s], 0, result_count[s] - 1);
      end
      complexity_count[s] = 0;
      while (complexity_count[s] < ROWS_MAX && !$isunknown(complexities[s][complexity_count[s]])) begin
        complexity_count[s]++;
      end
    end
    if ($isunknown(init_image[255]) || $isunknown(records[0][record_count[0] - 1])) begin
      $fatal(1, "case %s: files incomplete", folder);
    end
  endtask

  // RECORDS
  task automatic feed_engine(input int e);
    for (int i = 0; i < record_count[e]; i++) begin
      @(negedge core_clk);
      se_valid[e] = 1'b1;
      se_data[64*e +: 64] = records[e][i];
      do @(posedge core_clk); while (se_ready[e] !== 1'b1);
    end
    @(negedge core_clk);
    se_valid[e] = 1'b0;
  endtask

  // ROW COMPLEXITY
  // The complexity of row r + 1 of a stream is sent only after the QP of row r has come back.
  int results_seen [STREAMS] = '{default: 0};

  task automatic feed_complexities();
    int sent [STREAMS] = '{default: 0};
    int total = 0;
    foreach (complexity_count[s]) total += complexity_count[s];
    while (total > 0) begin
      bit any = 0;
      for (int s = 0; s < STREAMS; s++) begin
        if (sent[s] < complexity_count[s] && results_seen[s] >= sent[s]) begin
          @(negedge core_clk);
          cx_valid = 1'b1;
          cx_data = complexities[s][sent[s]];
          do @(posedge core_clk); while (cx_ready !== 1'b1);
          @(negedge core_clk);
          cx_valid = 1'b0;
          sent[s]++;
          total--;
          any = 1;
        end
      end
      if (!any) begin
        @(negedge core_clk);
      end
    end
  endtask

  // RESULTS
  int words_seen [ENGINES] = '{default: 0};

  always @(posedge core_clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (bs_valid[e] === 1'b1 && bs_ready[e] === 1'b1) begin
        logic [34:0] word;
        word = {bs_last[e], bs_bytes[2*e +: 2], bs_data[32*e +: 32]};
        if (words_seen[e] >= word_count[e]) begin
          fail($sformatf("engine %0d: word %h beyond the %0d expected", e, word, word_count[e]));
        end else if (word !== words[e][words_seen[e]]) begin
          fail($sformatf("engine %0d word %0d: %h, expected %h", e, words_seen[e], word, words[e][words_seen[e]]));
        end
        words_seen[e]++;
      end
    end
    if (qp_valid === 1'b1) begin
      int s;
      s = qp_data[17:16];
      if (results_seen[s] >= result_count[s]) begin
        fail($sformatf("stream %0d: QP result %h beyond the %0d expected", s, qp_data, result_count[s]));
      end else if (qp_data !== results[s][results_seen[s]][17:0]) begin
        fail($sformatf("stream %0d result %0d: %h, expected %h", s, results_seen[s], qp_data,
                       results[s][results_seen[s]][17:0]));
      end
      results_seen[s]++;
    end
  end

  // UNKNOWNS AT THE PORTS
  bit checking = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      string names;
      names = unknown_controls();
      if (names != "") begin
        fail({"unknown control outputs:", names});
      end
      for (int e = 0; e < ENGINES; e++) begin
        if (bs_valid[e] === 1'b1 && $isunknown({bs_data[32*e +: 32], bs_bytes[2*e +: 2]})) begin
          fail($sformatf("engine %0d: unknown bitstream word", e));
        end
      end
      if (qp_valid === 1'b1 && $isunknown(qp_data)) begin
        fail("unknown qp_data");
      end
      if (clamps_on && {se_ready[3:2], bs_valid[3:2], bs_data[127:64], bs_last[3:2], bs_bytes[7:4]} !== '0) begin
        fail("a clamped output of engine 2 or 3 is not 0 while isolated");
      end
    end
  end

  // TWIN WITH IDEAL ISOLATION
  // The twin gets the same inputs, and its switched outputs are held at the clamped value 0 instead of
  // unknown. Any difference in a port output or a VDD register is an unknown that passed the clamps.
  logic [ENGINES-1:0]    twin_se_ready;
  logic                  twin_cx_ready;
  logic                  twin_qp_valid;
  logic [17:0]           twin_qp_data;
  logic [ENGINES-1:0]    twin_bs_valid;
  logic [32*ENGINES-1:0] twin_bs_data;
  logic [ENGINES-1:0]    twin_bs_last;
  logic [2*ENGINES-1:0]  twin_bs_bytes;
  logic                  twin_s_axi_awready;
  logic                  twin_s_axi_wready;
  logic                  twin_s_axi_bvalid;
  logic                  twin_s_axi_arready;
  logic                  twin_s_axi_rvalid;
  logic [1:0]            twin_s_axi_bresp;
  logic [1:0]            twin_s_axi_rresp;
  logic [31:0]           twin_s_axi_rdata;
  logic                  twin_irq;
  logic [15:0]           twin_scan_out;

  cabac_enc twin (
    .*,
    .se_ready      (twin_se_ready),
    .cx_ready      (twin_cx_ready),
    .qp_valid      (twin_qp_valid),
    .qp_data       (twin_qp_data),
    .bs_valid      (twin_bs_valid),
    .bs_data       (twin_bs_data),
    .bs_last       (twin_bs_last),
    .bs_bytes      (twin_bs_bytes),
    .s_axi_awready (twin_s_axi_awready),
    .s_axi_wready  (twin_s_axi_wready),
    .s_axi_bvalid  (twin_s_axi_bvalid),
    .s_axi_arready (twin_s_axi_arready),
    .s_axi_rvalid  (twin_s_axi_rvalid),
    .s_axi_bresp   (twin_s_axi_bresp),
    .s_axi_rresp   (twin_s_axi_rresp),
    .s_axi_rdata   (twin_s_axi_rdata),
    .irq           (twin_irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (twin_scan_out)
  );

  wire [255:0] port_outputs = {se_ready, cx_ready, qp_valid, qp_data, bs_valid, bs_data, bs_last, bs_bytes,
                               s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, s_axi_bresp,
                               s_axi_rresp, s_axi_rdata, irq, scan_out};
  wire [255:0] twin_outputs = {twin_se_ready, twin_cx_ready, twin_qp_valid, twin_qp_data, twin_bs_valid,
                               twin_bs_data, twin_bs_last, twin_bs_bytes, twin_s_axi_awready, twin_s_axi_wready,
                               twin_s_axi_bvalid, twin_s_axi_arready, twin_s_axi_rvalid, twin_s_axi_bresp,
                               twin_s_axi_rresp, twin_s_axi_rdata, twin_irq, twin_scan_out};
  int output_differences = 0;
  int register_differences = 0;
  int register_cycles = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      if (port_outputs !== twin_outputs && output_differences++ < 20) begin
        fail($sformatf("port outputs differ from the isolated twin: %h against %h", port_outputs, twin_outputs));
      end
      if (ALWAYS_ON_LISTED) begin
        register_cycles++;
        if (always_on_state !== twin_state) begin
          for (int i = 0; i < ALWAYS_ON_REGISTERS; i++) begin
            if (always_on_state[i] !== twin_state[i] && register_differences++ < 20) begin
              fail($sformatf("VDD register %s is %b, %b in the isolated twin", always_on_names[i],
                             always_on_state[i], twin_state[i]));
            end
          end
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    string folder;
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "tests/cases/power";
    end
    load_case(folder);
    $display("power_off: case %s, %0d nets leave the switched engines, %0d VDD registers watched", folder,
             SWITCHED_CROSSINGS, ALWAYS_ON_LISTED ? ALWAYS_ON_REGISTERS : 0);

    // VDD_SW is off from the start.
    switched_state_lost();
    switched_outputs_off();
    bs_ready = '1;
    apply_resets(4);
    checking = 1;
    repeat (4) @(negedge core_clk);
    expect_read(ADDR_POWER, 32'h7, 32'h3);
    expect_read(ADDR_ENGINES, 32'hFF00, 32'h8800);

    // Table and settings.
    for (int w = 0; w < 256; w++) begin
      axi_write(ADDR_INIT + 13'(8 * w), init_image[w][31:0]);
      axi_write(ADDR_INIT + 13'(8 * w + 4), init_image[w][63:32]);
    end
    for (int s = 0; s < STREAMS; s++) begin
      for (int k = 0; k < 5; k++) begin
        axi_write(ADDR_RC_BASE + 13'(32 * s + 4 * k), meta[24 + 5 * s + k]);
      end
    end
    $display("power_off: table and settings written at %0.3f ns", $realtime);

    // Engines 2 and 3 hold their first record on se_valid from the start, so any record taken
    // behind a clamped se_ready would be lost and show as a wrong word.
    fork
      feed_engine(0);
      feed_engine(1);
      feed_engine(2);
      feed_engine(3);
      feed_complexities();
      begin
        wait (words_seen[0] >= word_count[0] / 2 && words_seen[1] >= word_count[1] / 2);
        $display("power_off: engines 0 and 1 gave %0d and %0d words with VDD_SW off, power-up at %0.3f ns",
                 words_seen[0], words_seen[1], $realtime);
        if (words_seen[2] != 0 || words_seen[3] != 0) begin
          fail("engine 2 or 3 gave a word while VDD_SW was off");
        end
        // VDD_SW returns: every switched register, latch and memory of both instances starts unknown.
        // While VDD_SW was off, the twin's switched cells read the crossing nets forced to 0 and could
        // load known values, which a powered-down domain cannot keep.
        switched_state_lost();
        switched_outputs_on();
        power_up_sequence();
        expect_read(ADDR_POWER, 32'h7, 32'h4);
      end
    join

    wait (words_seen[0] == word_count[0] && words_seen[1] == word_count[1] && words_seen[2] == word_count[2]
          && words_seen[3] == word_count[3]);
    wait (results_seen[0] == result_count[0] && results_seen[1] == result_count[1]
          && results_seen[2] == result_count[2] && results_seen[3] == result_count[3]);
    repeat (50) @(negedge core_clk);
    expect_read(ADDR_ENGINES, 32'hFFFF, 32'h1111);

    if (ALWAYS_ON_LISTED && register_cycles == 0) begin
      fail("VDD registers were never compared");
    end
    $display("power_off: %0d VDD registers compared with the twin in %0d cycles", ALWAYS_ON_LISTED ?
             ALWAYS_ON_REGISTERS : 0, register_cycles);
    for (int e = 0; e < ENGINES; e++) begin
      $display("power_off: engine %0d %0d of %0d words", e, words_seen[e], word_count[e]);
    end
    for (int s = 0; s < STREAMS; s++) begin
      $display("power_off: stream %0d %0d of %0d QP results", s, results_seen[s], result_count[s]);
    end
    if (errors == 0) begin
      $display("POWER OFF PASS");
    end else begin
      $display("POWER OFF FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100us;
    $error("power_off: watchdog expired, words %0d %0d %0d %0d", words_seen[0], words_seen[1], words_seen[2],
           words_seen[3]);
    $finish;
  end

endmodule
