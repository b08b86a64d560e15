// Shifts a random pattern through every scan chain of the stitched netlist and compares what leaves each chain.
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENGINES = 4;
  localparam int CHAINS = 16;
  localparam int EXTRA_SHIFTS = 200;      // compared bits past the longest chain
  localparam realtime HALF_PERIOD = 5ns;  // both clocks at 10 ns in shift mode

  // PORTS
  logic                  core_clk = 1'b0;
  logic                  ctl_clk = 1'b0;
  logic                  core_rst_n = 1'b0;
  logic                  ctl_rst_n = 1'b0;
  logic [ENGINES-1:0]    se_valid = '0;
  logic [ENGINES-1:0]    se_ready;
  logic [64*ENGINES-1:0] se_data = '0;
  logic                  cx_valid = 1'b0;
  logic                  cx_ready;
  logic [31:0]           cx_data = '0;
  logic                  qp_valid;
  logic [17:0]           qp_data;
  logic [ENGINES-1:0]    bs_valid;
  logic [ENGINES-1:0]    bs_ready = '0;
  logic [32*ENGINES-1:0] bs_data;
  logic [ENGINES-1:0]    bs_last;
  logic [2*ENGINES-1:0]  bs_bytes;
  logic                  s_axi_awvalid = 1'b0;
  logic                  s_axi_awready;
  logic [12:0]           s_axi_awaddr = '0;
  logic                  s_axi_wvalid = 1'b0;
  logic                  s_axi_wready;
  logic [31:0]           s_axi_wdata = '0;
  logic [3:0]            s_axi_wstrb = '0;
  logic                  s_axi_bvalid;
  logic                  s_axi_bready = 1'b0;
  logic [1:0]            s_axi_bresp;
  logic                  s_axi_arvalid = 1'b0;
  logic                  s_axi_arready;
  logic [12:0]           s_axi_araddr = '0;
  logic                  s_axi_rvalid;
  logic                  s_axi_rready = 1'b0;
  logic [31:0]           s_axi_rdata;
  logic [1:0]            s_axi_rresp;
  logic                  irq;
  logic                  scan_en = 1'b1;
  logic                  test_mode = 1'b1;
  logic [CHAINS-1:0]     scan_in = 'x;
  logic [CHAINS-1:0]     scan_out;

  cabac_enc dut (
    .core_clk      (core_clk),
    .ctl_clk       (ctl_clk),
    .core_rst_n    (core_rst_n),
    .ctl_rst_n     (ctl_rst_n),
    .se_valid      (se_valid),
    .se_ready      (se_ready),
    .se_data       (se_data),
    .cx_valid      (cx_valid),
    .cx_ready      (cx_ready),
    .cx_data       (cx_data),
    .qp_valid      (qp_valid),
    .qp_data       (qp_data),
    .bs_valid      (bs_valid),
    .bs_ready      (bs_ready),
    .bs_data       (bs_data),
    .bs_last       (bs_last),
    .bs_bytes      (bs_bytes),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHAIN TABLE
  int length [CHAINS];
  bit inverting [CHAINS];
  bit listed [CHAINS];
  int longest = 0;

  task automatic read_chains();
    string path;
    int handle;
    int chain;
    int flops;
    int parity;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan_shift_tb: give +chains=FILE");
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "scan_shift_tb: cannot open %s", path);
    while ($fscanf(handle, "%d %d %d", chain, flops, parity) == 3) begin
      if (chain < 0 || chain >= CHAINS || listed[chain] || flops < 1 || !(parity inside {0, 1}))
        $fatal(1, "scan_shift_tb: bad line for chain %0d in %s", chain, path);
      listed[chain] = 1;
      length[chain] = flops;
      inverting[chain] = parity[0];
      if (flops > longest)
        longest = flops;
    end
    $fclose(handle);
    foreach (listed[c])
      if (!listed[c])
        $fatal(1, "scan_shift_tb: chain %0d missing from %s", c, path);
  endtask

  // CLOCKS
  // ctl_clk runs at the shift rate too, with its edges on those of core_clk.
  initial begin
    forever begin
      #(HALF_PERIOD);
      core_clk = ~core_clk;
      ctl_clk = ~ctl_clk;
    end
  end

  // SHIFT AND COMPARE
  // Every flop starts unknown, so a chain's output stays unknown until its first pattern bit arrives. A known
  // value before that means the chain is shorter than its table entry. The bit driven before rising edge k
  // leaves a chain of L flops after edge k + L - 1.
  bit sent [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int early [CHAINS];
  int errors = 0;

  initial begin
    int shifts;
    int seed;
    read_chains();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    shifts = longest + EXTRA_SHIFTS;
    $display("scan_shift: %0d chains, longest %0d flops, %0d shifts at 10 ns", CHAINS, longest, shifts);

    // A clock gate's latch model settles at its first clock event, so its first rising edge passes an unknown.
    // One shift with scan_in unknown therefore comes first, which keeps every chain unknown until the pattern.
    @(negedge core_clk);
    for (int c = 0; c < CHAINS; c++) begin
      sent[c].push_back($urandom_range(1));
      scan_in[c] = sent[c][0];
    end

    for (int edge_index = 0; edge_index < shifts; edge_index++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      for (int c = 0; c < CHAINS; c++) begin
        int position;
        position = edge_index - length[c] + 1;
        if (position < 0) begin
          if (!$isunknown(scan_out[c]))
            early[c]++;
        end else begin
          compared[c]++;
          if ($isunknown(scan_out[c]))
            unknowns[c]++;
          else if (scan_out[c] !== (sent[c][position] ^ inverting[c]))
            mismatches[c]++;
        end
        sent[c].push_back($urandom_range(1));
        scan_in[c] = sent[c][edge_index + 1];
      end
    end

    // RESULTS
    for (int c = 0; c < CHAINS; c++) begin
      bit good;
      good = compared[c] > 0 && mismatches[c] == 0 && unknowns[c] == 0 && early[c] == 0;
      $display("scan_shift: chain %0d, %0d flops, inverting %0d: %0d bits compared, %0d wrong, %0d unknown, %0d known early%s",
               c, length[c], inverting[c], compared[c], mismatches[c], unknowns[c], early[c], good ? "" : " FAIL");
      if (!good)
        errors++;
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("scan_shift: %0d of %0d chains failed", errors, CHAINS);
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
