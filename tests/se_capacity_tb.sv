// Record capacity of one engine under output back-pressure, with both output streams checked against the model.
module se_capacity_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "power_bench.svh"

`ifdef CABAC_SE_DEPTH
  localparam int DEPTH_DEFINE = `CABAC_SE_DEPTH;
`else
  localparam int DEPTH_DEFINE = 64;
`endif

  localparam int STALLED = 0;
  localparam int RUNNING = 1;
  localparam int RECORDS_MAX = 4096;
  localparam int WORDS_MAX = 1024;
  localparam int FILLS_MAX = 8;
  localparam int PLAN_LINES = 5 + FILLS_MAX;
  localparam int QUIET_CYCLES = 1024;   // longer than a context initialization
  localparam int DRAIN_POLLS = 400;
  localparam int TAIL_CYCLES = 4000;

  // PLAN
  logic [63:0] init_image [256];
  logic [63:0] records [2][RECORDS_MAX];
  logic [34:0] words [2][WORDS_MAX];
  logic [31:0] plan [PLAN_LINES];
  int record_count [2];
  int word_count [2];
  int fills;
  int fill_start [FILLS_MAX + 1];

  task automatic load_plan(input string folder);
    foreach (plan[i]) plan[i] = 'x;
    $readmemh({folder, "/plan.hex"}, plan);
    $readmemh({folder, "/init_table.hex"}, init_image);
    for (int e = 0; e < 2; e++) begin
      record_count[e] = plan[e];
      word_count[e] = plan[2 + e];
    end
    fills = plan[4];
    if ($isunknown({plan[0], plan[1], plan[2], plan[3], plan[4]}) || fills < 1 || fills > FILLS_MAX) begin
      $fatal(1, "se_capacity: plan %s/plan.hex is incomplete", folder);
    end
    for (int e = 0; e < 2; e++) begin
      if (record_count[e] < 1 || record_count[e] > RECORDS_MAX || word_count[e] < 1 || word_count[e] > WORDS_MAX) begin
        $fatal(1, "se_capacity: engine %0d has %0d records and %0d words, beyond the testbench", e,
               record_count[e], word_count[e]);
      end
      $readmemh($sformatf("%s/records%0d.hex", folder, e), records[e], 0, record_count[e] - 1);
      $readmemh($sformatf("%s/words%0d.hex", folder, e), words[e], 0, word_count[e] - 1);
    end
    for (int p = 0; p < fills; p++) begin
      fill_start[p] = plan[5 + p];
    end
    fill_start[fills] = record_count[STALLED];
    for (int p = 0; p < fills; p++) begin
      if ($isunknown(plan[5 + p]) || fill_start[p] >= fill_start[p + 1]) begin
        $fatal(1, "se_capacity: fill %0d starts at record %0d, out of order", p + 1, fill_start[p]);
      end
    end
    if ($isunknown({init_image[255], records[STALLED][record_count[STALLED] - 1],
                    records[RUNNING][record_count[RUNNING] - 1], words[STALLED][word_count[STALLED] - 1],
                    words[RUNNING][word_count[RUNNING] - 1]})) begin
      $fatal(1, "se_capacity: plan files in %s are incomplete", folder);
    end
  endtask

  // OUTPUT WORDS
  int words_seen [2] = '{default: 0};
  int mismatches [2] = '{default: 0};

  always @(posedge core_clk) begin
    for (int e = 0; e < 2; e++) begin
      if (bs_valid[e] === 1'b1 && bs_ready[e] === 1'b1) begin
        logic [34:0] word;
        word = {bs_last[e], bs_bytes[2*e +: 2], bs_data[32*e +: 32]};
        if (words_seen[e] >= word_count[e]) begin
          mismatches[e]++;
          fail($sformatf("engine %0d: word %h beyond the %0d expected", e, word, word_count[e]));
        end else if (word !== words[e][words_seen[e]]) begin
          mismatches[e]++;
          fail($sformatf("engine %0d word %0d: %h, expected %h", e, words_seen[e], word, words[e][words_seen[e]]));
        end
        words_seen[e]++;
      end
    end
  end

  // UNKNOWN CONTROLS
  bit checking = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      string names;
      names = unknown_controls();
      if (names != "") begin
        fail({"unknown control outputs:", names});
      end
    end
  end

  // RUNNING ENGINE
  // Engine 1 takes its records at full rate with bs_ready high throughout.
  task automatic feed_running();
    for (int i = 0; i < record_count[RUNNING]; i++) begin
      @(negedge core_clk);
      se_valid[RUNNING] = 1'b1;
      se_data[64*RUNNING +: 64] = records[RUNNING][i];
      do @(posedge core_clk); while (se_ready[RUNNING] !== 1'b1);
    end
    @(negedge core_clk);
    se_valid[RUNNING] = 1'b0;
  endtask

  // STALLED ENGINE
  // A record counts as taken at a rising edge with se_valid and se_ready both high. The driver returns at a
  // falling edge, and a record left pending on se_valid is picked up by the next call without losing an edge.
  int next_record = 0;

  task automatic offer_until(input int limit, input bit stop_on_quiet, output int taken, output bit stalled);
    int quiet = 0;
    taken = 0;
    stalled = 0;
    if (se_valid[STALLED] !== 1'b1) begin
      @(negedge core_clk);
    end
    while (next_record < limit) begin
      se_valid[STALLED] = 1'b1;
      se_data[64*STALLED +: 64] = records[STALLED][next_record];
      @(posedge core_clk);
      if (se_ready[STALLED] === 1'b1) begin
        taken++;
        next_record++;
        quiet = 0;
      end else if (se_ready[STALLED] === 1'b0) begin
        quiet++;
      end else begin
        fail($sformatf("se_ready[%0d] is %b", STALLED, se_ready[STALLED]));
        quiet = 0;
      end
      @(negedge core_clk);
      if (stop_on_quiet && quiet >= QUIET_CYCLES) begin
        stalled = 1;
        return;
      end
    end
    se_valid[STALLED] = 1'b0;
  endtask

  task automatic wait_idle(input int e, input string why);
    logic [31:0] data;
    for (int poll = 0; poll < DRAIN_POLLS; poll++) begin
      axi_read(ADDR_ENGINES, data);
      if (data[4 * e] === 1'b1) begin
        return;
      end
      repeat (8) @(negedge core_clk);
    end
    fail($sformatf("engine %0d never idle %s, ENGINES %h", e, why, data));
  endtask

  // Fill from the fill's first record with bs_ready low until se_ready has been low for QUIET_CYCLES, then
  // release bs_ready, send the rest of the segment and wait until the engine is idle.
  task automatic fill_and_drain(input int p);
    int taken;
    int rest;
    bit stalled;
    if (next_record != fill_start[p]) begin
      fail($sformatf("fill %0d starts at record %0d, planned %0d", p + 1, next_record, fill_start[p]));
    end
    @(negedge core_clk);
    bs_ready[STALLED] = 1'b0;
    offer_until(fill_start[p + 1], 1, taken, stalled);
    if (!stalled) begin
      fail($sformatf("fill %0d: se_ready never stayed low within records %0d to %0d (%0d taken)", p + 1,
                     fill_start[p], fill_start[p + 1] - 1, taken));
    end
    $display("CAPACITY fill=%0d records=%0d depth=%0d first=%0d", p + 1, taken, DEPTH_DEFINE, fill_start[p]);
    bs_ready[STALLED] = 1'b1;
    offer_until(fill_start[p + 1], 0, rest, stalled);
    wait_idle(STALLED, $sformatf("after fill %0d", p + 1));
    $display("se_capacity: fill %0d drained at %0.3f ns, %0d more records, %0d words so far", p + 1, $realtime,
             rest, words_seen[STALLED]);
  endtask

  // SEQUENCE
  initial begin
    string folder;
    bit complete;
    logic [31:0] data;
    if (!$value$plusargs("plan=%s", folder)) begin
      $fatal(1, "se_capacity: give +plan=FOLDER");
    end
    load_plan(folder);
    $display("se_capacity: depth define %0d, engine %0d %0d records in %0d fills, engine %0d %0d records",
             DEPTH_DEFINE, STALLED, record_count[STALLED], fills, RUNNING, record_count[RUNNING]);

    apply_resets(4);
    checking = 1;
    repeat (4) @(negedge core_clk);
    expect_read(ADDR_POWER, 32'h7, 32'h3);
    expect_read(ADDR_ENGINES, 32'hFF, 32'h11);
    for (int w = 0; w < 256; w++) begin
      axi_write(ADDR_INIT + 13'(8 * w), init_image[w][31:0]);
      axi_write(ADDR_INIT + 13'(8 * w + 4), init_image[w][63:32]);
    end
    bs_ready[RUNNING] = 1'b1;
    $display("se_capacity: init table written at %0.3f ns", $realtime);

    fork
      feed_running();
      for (int p = 0; p < fills; p++) begin
        fill_and_drain(p);
      end
    join

    // End of both streams
    complete = 0;
    for (int cycle = 0; cycle < TAIL_CYCLES && !complete; cycle++) begin
      @(negedge core_clk);
      complete = words_seen[STALLED] >= word_count[STALLED] && words_seen[RUNNING] >= word_count[RUNNING];
    end
    repeat (100) @(negedge core_clk);
    wait_idle(STALLED, "at the end");
    wait_idle(RUNNING, "at the end");
    axi_read(ADDR_IRQ, data);
    if (data[8:4] !== 5'b0) begin
      fail($sformatf("record error bits set in IRQ: %h", data));
    end

    for (int e = 0; e < 2; e++) begin
      $display("STREAM engine=%0d words=%0d expected=%0d mismatches=%0d", e, words_seen[e], word_count[e],
               mismatches[e]);
      if (words_seen[e] != word_count[e]) begin
        fail($sformatf("engine %0d sent %0d words, expected %0d", e, words_seen[e], word_count[e]));
      end
    end
    if (errors == 0) begin
      $display("SE CAPACITY PASS");
    end else begin
      $display("SE CAPACITY FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #500us;
    $error("se_capacity: watchdog expired with %0d and %0d words, record %0d", words_seen[STALLED],
           words_seen[RUNNING], next_record);
    $finish;
  end

endmodule
