// Port rules of cx_*, qp_* and ROW_END on the whole block, one scenario set per +run plusarg.
module port_rules_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "power_bench.svh"

  localparam logic [12:0] ADDR_RC_RESTART = 13'h014;
  localparam logic [31:0] QP_REGISTER = 32'h0033_001E;   // qp_init 30, qp_min 0, qp_max 51
  localparam logic [31:0] IRQ_ALL = 32'h0000_01FF;

  localparam int QP_BOUND = 28;            // ROW_END on a drained engine to its QP
  localparam int FIRST_QP_BOUND = 64;      // complexity of a row 0 to its QP
  localparam int RECORDS_MAX = 32;
  localparam int EXPECTED_MAX = 32;
  localparam int TAKE_LIMIT = 2000;
  localparam int LATE_PATIENCE = 400;
  localparam int DEADLOCK_PATIENCE = 3000;
  localparam int QUIET_WINDOW = 400;
  localparam int RESET_CYCLES = 4;
  localparam int SHORT_SLICE = 13;
  localparam int OPEN_SLICE = 22;

  typedef logic [63:0] record_list [$];

  string run;
  string folder;

  // CYCLE COUNT
  // The count changes with a nonblocking assignment, so at a rising edge every process reads the number of
  // that edge, and at a falling edge the number of the edge to come.
  longint cycle = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  // PLAN
  record_list slice_stream0;
  record_list slice_stream1;
  record_list open_stream0;
  record_list late_stream0;
  record_list switched_stream3;
  logic [63:0] init_image [256];
  logic [31:0] qp_plan [EXPECTED_MAX + 1];
  int qp_planned;
  int qp_next = 0;

  task automatic abort(input string message);
    fail(message);
    $display("PORT RULES %s FAIL", run);
    $finish;
  endtask

  task automatic load_records(input string name, input int count, output record_list words);
    logic [63:0] buffer [RECORDS_MAX];
    foreach (buffer[i]) buffer[i] = 'x;
    $readmemh({folder, "/", name, ".hex"}, buffer);
    words = {};
    for (int i = 0; i < count; i++) begin
      if ($isunknown(buffer[i])) begin
        abort($sformatf("plan file %s/%s.hex holds fewer than %0d records", folder, name, count));
      end
      words.push_back(buffer[i]);
    end
    if (!$isunknown(buffer[count])) begin
      abort($sformatf("plan file %s/%s.hex holds more than %0d records", folder, name, count));
    end
  endtask

  task automatic load_plan();
    foreach (init_image[i]) init_image[i] = 'x;
    foreach (qp_plan[i]) qp_plan[i] = 'x;
    $readmemh({folder, "/init_table.hex"}, init_image);
    if ($isunknown(init_image[0]) || $isunknown(init_image[255])) begin
      abort($sformatf("plan file %s/init_table.hex is missing or incomplete", folder));
    end
    $readmemh({folder, "/qp_", run, ".hex"}, qp_plan);
    qp_planned = qp_plan[0];
    if ($isunknown(qp_plan[0]) || qp_planned < 1 || qp_planned > EXPECTED_MAX ||
        $isunknown(qp_plan[qp_planned])) begin
      abort($sformatf("plan file %s/qp_%s.hex is missing or incomplete", folder, run));
    end
    load_records("slice_stream0", SHORT_SLICE, slice_stream0);
    load_records("slice_stream1", SHORT_SLICE, slice_stream1);
    load_records("open_stream0", OPEN_SLICE, open_stream0);
    load_records("late_stream0", SHORT_SLICE, late_stream0);
    load_records("switched_stream3", SHORT_SLICE, switched_stream3);
  endtask

  function automatic logic [17:0] next_expected();
    if (qp_next >= qp_planned) begin
      $fatal(1, "port_rules: the testbench asks for more QPs than the %0d planned", qp_planned);
    end
    qp_next++;
    return qp_plan[qp_next][17:0];
  endfunction

  // PORT MONITOR
  typedef struct {
    longint at;
    logic [17:0] data;
  } qp_seen_t;

  qp_seen_t qp_seen [$];
  bit watching = 0;
  bit cx_watch = 0;
  int cx_low_cycles = 0;
  logic cx_ready_before;
  int slices_out [ENGINES] = '{default: 0};

  always @(posedge core_clk) begin
    if (watching) begin
      string names;
      names = unknown_controls();
      if (names != "") begin
        fail($sformatf("cycle %0d: unknown control outputs:%s", cycle, names));
      end
      if (qp_valid === 1'b1) begin
        if ($isunknown(qp_data)) begin
          fail($sformatf("cycle %0d: qp_data %h with unknown bits", cycle, qp_data));
        end
        qp_seen.push_back('{cycle, qp_data});
      end
      for (int e = 0; e < ENGINES; e++) begin
        if (bs_valid[e] === 1'b1 && bs_ready[e] === 1'b1 && bs_last[e] === 1'b1) begin
          slices_out[e]++;
        end
      end
    end
    if (cx_watch && cx_ready !== 1'b1) begin
      if (cx_low_cycles == 0 || cx_ready_before === 1'b1) begin
        fail($sformatf("cycle %0d: cx_ready falls to %b with every stream within 4 complexities ahead", cycle,
                       cx_ready));
      end
      cx_low_cycles++;
    end
    cx_ready_before = cx_ready;
  end

  function automatic string qp_text(input logic [17:0] data);
    return $sformatf("%h (stream %0d row %0d QP %0d offset %0d)", data, data[17:16], data[15:10], data[9:4],
                     $signed(data[3:0]));
  endfunction

  // DRIVERS
  // Every driver starts at a falling edge and returns at the falling edge where it took valid down.
  task automatic send_records(input int e, input record_list words, output longint taken_at);
    taken_at = -1;
    foreach (words[i]) begin
      bit taken = 0;
      @(negedge core_clk);
      se_valid[e] = 1'b1;
      se_data[64*e +: 64] = words[i];
      for (int wait_cycles = 0; wait_cycles < TAKE_LIMIT && !taken; wait_cycles++) begin
        @(posedge core_clk);
        taken = se_ready[e] === 1'b1;
        taken_at = cycle;
      end
      if (!taken) begin
        abort($sformatf("cycle %0d: engine %0d took no record in %0d cycles (record %0d, %h)", cycle, e,
                        TAKE_LIMIT, i, words[i]));
      end
    end
    @(negedge core_clk);
    se_valid[e] = 1'b0;
  endtask

  task automatic send_row_end(input int e, input int row, output longint taken_at);
    send_records(e, '{64'(4'h6) << 60 | 64'(row) << 54}, taken_at);
  endtask

  typedef struct {
    int stream;
    int row;
    int complexity;
  } complexity_t;

  // at_once: every complexity must be taken in the cycle it is first offered
  task automatic send_complexities(input complexity_t list [$], input bit at_once, output longint taken_at [$]);
    taken_at = {};
    foreach (list[i]) begin
      bit taken = 0;
      longint offered;
      @(negedge core_clk);
      offered = cycle;
      cx_valid = 1'b1;
      cx_data = {2'(list[i].stream), 6'(list[i].row), 24'(list[i].complexity)};
      for (int wait_cycles = 0; wait_cycles < TAKE_LIMIT && !taken; wait_cycles++) begin
        @(posedge core_clk);
        taken = cx_ready === 1'b1;
      end
      if (!taken) begin
        abort($sformatf("cycle %0d: complexity of stream %0d row %0d not taken in %0d cycles", cycle,
                        list[i].stream, list[i].row, TAKE_LIMIT));
      end
      if (at_once && cycle != offered) begin
        fail($sformatf("complexity of stream %0d row %0d offered at cycle %0d was taken at cycle %0d",
                       list[i].stream, list[i].row, offered, cycle));
      end
      taken_at.push_back(cycle);
    end
    @(negedge core_clk);
    cx_valid = 1'b0;
    cx_data = '0;
  endtask

  task automatic send_complexity(input int stream, input int row, input int complexity, input bit at_once,
                                 output longint taken_at);
    longint taken [$];
    send_complexities('{'{stream, row, complexity}}, at_once, taken);
    taken_at = taken[0];
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // QP CHECKS
  typedef struct {
    logic [17:0] expected;
    longint since;
    string what;
  } late_t;

  late_t late [$];

  // Waits for the first QP of the expected stream. A QP later than bound is an error, and one that has not come
  // within patience cycles is left for flush_qps, which reports it if it comes afterwards.
  task automatic expect_qp(input logic [17:0] expected, input longint since, input int bound, input int patience,
                           input string what, output longint arrived);
    arrived = -1;
    forever begin
      foreach (qp_seen[i]) begin
        if (qp_seen[i].data[17:16] == expected[17:16]) begin
          qp_seen_t seen = qp_seen[i];
          qp_seen.delete(i);
          arrived = seen.at;
          if (seen.data !== expected) begin
            fail($sformatf("%s: QP %s at cycle %0d, expected %s", what, qp_text(seen.data), seen.at,
                           qp_text(expected)));
          end
          if (seen.at - since > bound) begin
            fail($sformatf("%s: QP %s at cycle %0d, %0d cycles after cycle %0d, bound %0d", what,
                           qp_text(seen.data), seen.at, seen.at - since, since, bound));
          end
          $display("NOTE %s: QP %s at cycle %0d, %0d cycles after cycle %0d", what, qp_text(seen.data), seen.at,
                   seen.at - since, since);
          return;
        end
      end
      if (cycle > since + patience) begin
        fail($sformatf("%s: no QP for stream %0d row %0d by cycle %0d, %0d cycles after cycle %0d (bound %0d)",
                       what, expected[17:16], expected[15:10], cycle, cycle - since, since, bound));
        late.push_back('{expected, since, what});
        return;
      end
      @(negedge core_clk);
    end
  endtask

  task automatic no_qp_until(input longint last_cycle, input string what);
    while (cycle <= last_cycle) @(negedge core_clk);
    foreach (qp_seen[i]) begin
      fail($sformatf("%s: QP %s at cycle %0d", what, qp_text(qp_seen[i].data), qp_seen[i].at));
    end
    qp_seen = {};
  endtask

  task automatic flush_qps(input string what);
    wait_cycles(64);
    foreach (qp_seen[i]) begin
      bit matched = 0;
      foreach (late[k]) begin
        if (!matched && late[k].expected[17:10] == qp_seen[i].data[17:10]) begin
          fail($sformatf("%s: QP %s came at cycle %0d, %0d cycles after cycle %0d", late[k].what,
                         qp_text(qp_seen[i].data), qp_seen[i].at, qp_seen[i].at - late[k].since, late[k].since));
          late.delete(k);
          matched = 1;
        end
      end
      if (!matched) begin
        fail($sformatf("%s: unexpected QP %s at cycle %0d", what, qp_text(qp_seen[i].data), qp_seen[i].at));
      end
    end
    foreach (late[k]) begin
      fail($sformatf("%s: QP for stream %0d row %0d never came", late[k].what, late[k].expected[17:16],
                     late[k].expected[15:10]));
    end
    qp_seen = {};
    late = {};
  endtask

  // SET-UP
  task automatic reset_both();
    @(negedge core_clk);
    watching = 0;
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    wait_cycles(8);
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    wait_cycles(4);
    watching = 1;
    qp_seen = {};
    slices_out = '{default: 0};
  endtask

  task automatic core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    wait_cycles(4);
  endtask

  task automatic load_init_table();
    for (int w = 0; w < 256; w++) begin
      axi_write(ADDR_INIT + 13'(8 * w), init_image[w][31:0]);
      axi_write(ADDR_INIT + 13'(8 * w + 4), init_image[w][63:32]);
    end
  endtask

  task automatic write_stream(input int s, input int target, input int buffer, input int rows);
    logic [12:0] base;
    base = ADDR_RC_BASE + 13'(32 * s);
    axi_write(base, target);
    axi_write(base + 13'h4, buffer);
    axi_write(base + 13'h8, rows);
    axi_write(base + 13'hC, QP_REGISTER);
    axi_write(base + 13'h10, 100);
  endtask

  // Both resets clear the register file, so the init table and the settings are written after each.
  task automatic configure(input logic [3:0] streams, input int target, input int buffer, input int rows);
    load_init_table();
    for (int s = 0; s < 4; s++) begin
      if (streams[s]) write_stream(s, target, buffer, rows);
    end
    axi_write(ADDR_RC_RESTART, 32'(streams));
  endtask

  task automatic setup(input logic [3:0] streams, input int target, input int buffer, input int rows);
    reset_both();
    configure(streams, target, buffer, rows);
  endtask

  task automatic wait_idle(input int e, input string what);
    logic [31:0] data;
    for (int poll = 0; poll < 400; poll++) begin
      axi_read(ADDR_ENGINES, data);
      if (data[4 * e] === 1'b1) return;
      wait_cycles(8);
    end
    abort($sformatf("%s: engine %0d never idle, ENGINES %h at cycle %0d", what, e, data, cycle));
  endtask

  task automatic wait_slices(input int e, input int count, input string what);
    for (int wait_count = 0; wait_count < 4000 && slices_out[e] < count; wait_count++) @(negedge core_clk);
    if (slices_out[e] < count) begin
      abort($sformatf("%s: engine %0d sent %0d last words by cycle %0d, expected %0d", what, e, slices_out[e],
                      cycle, count));
    end
    wait_idle(e, what);
  endtask

  task automatic expect_irq_errors(input logic [4:0] engines, input string what);
    logic [31:0] data;
    axi_read(ADDR_IRQ, data);
    if (data[8:4] !== engines) begin
      fail($sformatf("%s: IRQ %h at cycle %0d, record error bits [8:4] %b, expected %b", what, data, cycle,
                     data[8:4], engines));
    end
  endtask

  // RUN CX_STREAMS
  task automatic first_rows(input string scenario);
    longint taken [$];
    longint arrived;
    send_complexities('{'{0, 0, 100}, '{1, 0, 200}}, 1, taken);
    expect_qp(next_expected(), taken[0], FIRST_QP_BOUND, LATE_PATIENCE, {scenario, " stream 0 row 0"}, arrived);
    expect_qp(next_expected(), taken[1], FIRST_QP_BOUND, LATE_PATIENCE, {scenario, " stream 1 row 0"}, arrived);
  endtask

  task automatic scenario_two_engines();
    longint taken [$];
    longint accepted;
    longint arrived;
    longint unused;
    setup(4'b0011, 1000, 60000, 6);
    first_rows("A");

    fork
      send_records(0, slice_stream0, unused);
      send_records(1, slice_stream1, unused);
    join
    wait_slices(0, 1, "A slice of stream 0");
    wait_slices(1, 1, "A slice of stream 1");

    send_complexities('{'{0, 1, 300}, '{0, 2, 310}, '{1, 1, 400}}, 1, taken);
    no_qp_until(taken[2] + 300, "A before any ROW_END");

    send_row_end(1, 0, accepted);
    expect_qp(next_expected(), accepted, QP_BOUND, LATE_PATIENCE,
              $sformatf("A stream 1 row 1 after engine 1's ROW_END at cycle %0d", accepted), arrived);

    send_row_end(0, 0, accepted);
    expect_qp(next_expected(), accepted, QP_BOUND, LATE_PATIENCE,
              $sformatf("A stream 0 row 1 after engine 0's ROW_END at cycle %0d", accepted), arrived);
    flush_qps("A");
  endtask

  task automatic scenario_one_engine();
    longint taken [$];
    longint accepted;
    longint arrived;
    longint unused;
    setup(4'b0011, 1000, 60000, 6);
    first_rows("B");
    send_complexities('{'{0, 1, 300}, '{0, 2, 310}, '{1, 1, 400}}, 1, taken);

    send_records(0, slice_stream1, unused);
    wait_slices(0, 1, "B slice of stream 1");
    send_row_end(0, 0, accepted);
    expect_qp(next_expected(), accepted, QP_BOUND, DEADLOCK_PATIENCE,
              $sformatf("B stream 1 row 1 after engine 0's ROW_END at cycle %0d", accepted), arrived);

    send_records(0, slice_stream0, unused);
    wait_slices(0, 2, "B slice of stream 0");
    send_row_end(0, 0, accepted);
    expect_qp(next_expected(), accepted, QP_BOUND, LATE_PATIENCE,
              $sformatf("B stream 0 row 1 after engine 0's ROW_END at cycle %0d", accepted), arrived);
    flush_qps("B");
  endtask

  task automatic scenario_four_ahead();
    longint taken [$];
    longint first [$];
    longint accepted;
    longint arrived;
    longint unused;
    reset_both();
    cx_watch = 1;
    configure(4'b0111, 1000, 60000, 6);
    send_complexities('{'{0, 0, 100}}, 1, first);
    expect_qp(next_expected(), first[0], FIRST_QP_BOUND, LATE_PATIENCE, "C stream 0 row 0", arrived);

    fork
      send_records(0, slice_stream0, unused);
      send_complexities('{'{0, 1, 300}, '{0, 2, 310}, '{0, 3, 320}, '{0, 4, 330}, '{1, 0, 200}, '{2, 0, 250}}, 1,
                        taken);
    join
    expect_qp(next_expected(), taken[4], FIRST_QP_BOUND, LATE_PATIENCE, "C stream 1 row 0 behind stream 0",
              arrived);
    expect_qp(next_expected(), taken[5], FIRST_QP_BOUND, LATE_PATIENCE, "C stream 2 row 0 behind stream 0",
              arrived);

    wait_slices(0, 1, "C slice of stream 0");
    no_qp_until(cycle + 50, "C stream 0 before its ROW_END");
    send_row_end(0, 0, accepted);
    expect_qp(next_expected(), accepted, QP_BOUND, LATE_PATIENCE,
              $sformatf("C stream 0 row 1 after engine 0's ROW_END at cycle %0d", accepted), arrived);
    flush_qps("C");
    cx_watch = 0;
    if (cx_low_cycles != 0) begin
      fail($sformatf("C: cx_ready was not high in %0d cycles up to cycle %0d", cx_low_cycles, cycle));
    end
  endtask

  task automatic run_cx_streams();
    scenario_two_engines();
    scenario_one_engine();
    scenario_four_ahead();
  endtask

  // RUN QP_RESET
  task automatic expect_quiet(input string what);
    if (qp_valid !== 1'b0 || se_ready !== '0 || cx_ready !== 1'b0 || bs_valid !== '0) begin
      fail($sformatf("%s, cycle %0d: qp_valid %b se_ready %b cx_ready %b bs_valid %b", what, cycle, qp_valid,
                     se_ready, cx_ready, bs_valid));
    end
  endtask

  // Stream 0 up to the ROW_END of row 0 on a drained engine 0, with row 1's complexity taken.
  task automatic row_end_ready(input logic [17:0] expected, input string what);
    longint taken;
    longint arrived;
    longint unused;
    setup(4'b0001, 1000, 60000, 6);
    send_complexity(0, 0, 100, 0, taken);
    expect_qp(expected, taken, FIRST_QP_BOUND, LATE_PATIENCE, {what, " stream 0 row 0"}, arrived);
    send_records(0, slice_stream0, unused);
    wait_slices(0, 1, {what, " slice of stream 0"});
    send_complexity(0, 1, 300, 0, taken);
    wait_cycles(50);
  endtask

  task automatic run_qp_reset();
    longint accepted;
    longint arrived;
    int latency;

    // Measure the ROW_END to QP delay without a reset
    row_end_ready(next_expected(), "measure");
    send_row_end(0, 0, accepted);
    expect_qp(next_expected(), accepted, QP_BOUND, LATE_PATIENCE,
              $sformatf("measure: stream 0 row 1 after the ROW_END at cycle %0d", accepted), arrived);
    if (arrived < 0) begin
      abort("measure: no QP, so the reset edge cannot be placed");
    end
    latency = int'(arrived - accepted);
    $display("NOTE qp_valid rises at the edge %0d cycles after the ROW_END's acceptance", latency - 1);
    flush_qps("measure");

    // Core reset from the edge that loads qp_valid, one before and one after
    for (int shift = -1; shift <= 1; shift++) begin
      string what;
      longint first_edge;
      longint release_edge;
      what = $sformatf("core reset from the QP edge %s%0d", shift < 0 ? "-" : "+", shift < 0 ? -shift : shift);
      row_end_ready(qp_plan[1][17:0], what);
      send_row_end(0, 0, accepted);
      first_edge = accepted + latency - 1 + shift;
      while (cycle < first_edge) @(negedge core_clk);
      core_rst_n = 1'b0;
      repeat (RESET_CYCLES) begin
        @(negedge core_clk);
        expect_quiet($sformatf("%s (first reset edge %0d)", what, first_edge));
      end
      core_rst_n = 1'b1;
      release_edge = cycle;
      for (int c = 0; c < 100; c++) begin
        @(negedge core_clk);
        if (qp_valid !== 1'b0) begin
          fail($sformatf("%s: qp_valid %b at cycle %0d after the reset", what, qp_valid, cycle));
        end
      end

      // Only the QP that left before the first reset edge may show.
      foreach (qp_seen[i]) begin
        if (qp_seen[i].at <= first_edge && qp_seen[i].data === qp_plan[2][17:0]) begin
          $display("NOTE %s: QP %s at cycle %0d, before the reset", what, qp_text(qp_seen[i].data), qp_seen[i].at);
        end else begin
          fail($sformatf("%s: QP %s at cycle %0d (reset edges %0d to %0d)", what, qp_text(qp_seen[i].data),
                         qp_seen[i].at, first_edge, release_edge - 1));
        end
      end
      qp_seen = {};
    end
  endtask

  // RUN ROW_END_FIRST
  task automatic row_end_before_slice(input int offender, input string what);
    longint taken;
    longint accepted;
    longint arrived;
    longint unused;
    int slices;
    expect_irq_errors(5'b0, {what, ", before the ROW_END"});
    send_complexity(0, 0, 1000, 0, taken);
    expect_qp(next_expected(), taken, FIRST_QP_BOUND, LATE_PATIENCE, {what, ": stream 0 row 0"}, arrived);
    send_records(0, open_stream0, unused);
    send_complexity(0, 1, 2000, 0, taken);
    wait_cycles(50);

    send_row_end(offender, 0, accepted);
    no_qp_until(accepted + QUIET_WINDOW,
                $sformatf("%s: after engine %0d's ROW_END at cycle %0d", what, offender, accepted));
    expect_irq_errors(5'(1 << offender), $sformatf("%s: after engine %0d's ROW_END", what, offender));
    axi_write(ADDR_IRQ, IRQ_ALL);

    slices = slices_out[0];
    send_row_end(0, 0, accepted);
    expect_qp(next_expected(), accepted, QP_BOUND, LATE_PATIENCE,
              $sformatf("%s: stream 0 row 1 after engine 0's ROW_END at cycle %0d", what, accepted), arrived);
    send_records(0, '{64'h7000_0000_0000_0000}, unused);
    wait_slices(0, slices + 1, {what, ": slice of stream 0"});
    flush_qps(what);
    expect_irq_errors(5'b0, {what, ", at the end"});
  endtask

  task automatic run_row_end_first();
    longint unused;
    setup(4'b0001, 300, 50000, 4);
    row_end_before_slice(1, "engine 1 after power-up");

    send_records(1, late_stream0, unused);
    send_row_end(1, 1, unused);
    wait_slices(1, 1, "earlier slice of engine 1");
    no_qp_until(cycle + 50, "earlier slice of engine 1");
    core_reset();
    axi_write(ADDR_IRQ, IRQ_ALL);
    row_end_before_slice(1, "engine 1 after a core reset");

    power_up_sequence();
    send_records(2, switched_stream3, unused);
    wait_slices(2, 1, "slice of engine 2");
    axi_write(ADDR_POWER, 32'h7);
    clamps_on = 1'b1;
    axi_write(ADDR_POWER, 32'h3);
    wait_cycles(16);
    power_up_sequence();
    axi_write(ADDR_IRQ, IRQ_ALL);
    axi_write(ADDR_RC_RESTART, 32'h1);
    row_end_before_slice(2, "engine 2 after a domain reset");
  endtask

  // SEQUENCE
  // Both resets are low from time 0, as at power-up, so the first edges run on four-state values.
  initial begin
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    if (!$value$plusargs("run=%s", run)) begin
      $fatal(1, "port_rules: give +run=cx_streams, +run=qp_reset or +run=row_end_first");
    end
    if (!$value$plusargs("plan=%s", folder)) begin
      abort("give +plan=FOLDER");
    end
    load_plan();
    bs_ready = '1;

    @(posedge core_clk);
    repeat (8) begin
      @(negedge core_clk);
      if (run == "qp_reset") expect_quiet("power-up reset");
    end
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;

    case (run)
      "cx_streams": run_cx_streams();
      "qp_reset": run_qp_reset();
      "row_end_first": run_row_end_first();
      default: abort($sformatf("unknown run %s", run));
    endcase

    if (qp_next != qp_planned) begin
      fail($sformatf("the run checked %0d of the %0d planned QPs", qp_next, qp_planned));
    end
    $display("PORT RULES %s %s", run, errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #400us;
    abort($sformatf("watchdog expired at cycle %0d", cycle));
  end

endmodule
