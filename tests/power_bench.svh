  localparam int ENGINES = 4;
  localparam realtime CORE_HALF = 0.588ns;

  localparam logic [12:0] ADDR_POWER = 13'h004;
  localparam logic [12:0] ADDR_ENGINES = 13'h008;
  localparam logic [12:0] ADDR_IRQ = 13'h00C;
  localparam logic [12:0] ADDR_RC_BASE = 13'h020;
  localparam logic [12:0] ADDR_INIT = 13'h1000;

  // PORTS
  logic                    core_clk = 1'b0;
  logic                    ctl_clk = 1'b0;
  logic                    core_rst_n = 1'b1;
  logic                    ctl_rst_n = 1'b1;
  logic [ENGINES-1:0]      se_valid = '0;
  logic [ENGINES-1:0]      se_ready;
  logic [64*ENGINES-1:0]   se_data = '0;
  logic                    cx_valid = 1'b0;
  logic                    cx_ready;
  logic [31:0]             cx_data = '0;
  logic                    qp_valid;
  logic [17:0]             qp_data;
  logic [ENGINES-1:0]      bs_valid;
  logic [ENGINES-1:0]      bs_ready = '0;
  logic [32*ENGINES-1:0]   bs_data;
  logic [ENGINES-1:0]      bs_last;
  logic [2*ENGINES-1:0]    bs_bytes;
  logic                    s_axi_awvalid = 1'b0;
  logic                    s_axi_wvalid = 1'b0;
  logic                    s_axi_bready = 1'b0;
  logic                    s_axi_arvalid = 1'b0;
  logic                    s_axi_rready = 1'b0;
  logic                    s_axi_awready;
  logic                    s_axi_wready;
  logic                    s_axi_bvalid;
  logic                    s_axi_arready;
  logic                    s_axi_rvalid;
  logic [12:0]             s_axi_awaddr = '0;
  logic [12:0]             s_axi_araddr = '0;
  logic [31:0]             s_axi_wdata = '0;
  logic [3:0]              s_axi_wstrb = 4'hF;
  logic [1:0]              s_axi_bresp;
  logic [1:0]              s_axi_rresp;
  logic [31:0]             s_axi_rdata;
  logic                    irq;
  logic [15:0]             scan_out;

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
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_awready (s_axi_awready),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rdata   (s_axi_rdata),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // Both clocks change in one process, so every ctl_clk edge falls in the same time step as a core_clk
  // rising edge with no delta between them.
  initial begin
    forever begin
      #CORE_HALF;
      core_clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #CORE_HALF;
      core_clk = 1'b0;
    end
  end

  // CONTROL OUTPUTS
  wire [19:0] control_outputs = {se_ready, cx_ready, qp_valid, bs_valid, bs_last, s_axi_awready, s_axi_wready,
                                 s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq};
  localparam string CONTROL_NAMES [20] = '{
    "se_ready[3]", "se_ready[2]", "se_ready[1]", "se_ready[0]", "cx_ready", "qp_valid",
    "bs_valid[3]", "bs_valid[2]", "bs_valid[1]", "bs_valid[0]", "bs_last[3]", "bs_last[2]", "bs_last[1]",
    "bs_last[0]", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "irq"};

  int errors = 0;
  bit clamps_on = 1'b1;

  function automatic string unknown_controls();
    string names = "";
    for (int i = 0; i < 20; i++) begin
      if ($isunknown(control_outputs[19 - i])) begin
        names = {names, " ", CONTROL_NAMES[i]};
      end
    end
    return names;
  endfunction

  // Only the first 50 failures are printed, so a fault that repeats every cycle keeps the log short.
  task automatic fail(input string message);
    errors++;
    if (errors <= 50) begin
      $error("%0.3f ns: %s", $realtime, message);
    end
  endtask

  // RESET
  // Any two core_clk rising edges in a row include exactly one rising ctl_clk edge.
  task automatic apply_resets(input int core_cycles);
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    repeat (core_cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
  endtask

  // AXI4-LITE
  task automatic axi_write(input logic [12:0] address, input logic [31:0] data);
    bit address_done = 0;
    bit data_done = 0;
    @(negedge ctl_clk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge ctl_clk);
      address_done |= s_axi_awvalid && s_axi_awready === 1'b1;
      data_done |= s_axi_wvalid && s_axi_wready === 1'b1;
      @(negedge ctl_clk);
      s_axi_awvalid = !address_done;
      s_axi_wvalid = !data_done;
    end
    s_axi_bready = 1'b1;
    do @(posedge ctl_clk); while (s_axi_bvalid !== 1'b1);
    if (s_axi_bresp !== 2'b00) begin
      fail($sformatf("write of %h to %h answered %b", data, address, s_axi_bresp));
    end
    @(negedge ctl_clk);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [12:0] address, output logic [31:0] data);
    @(negedge ctl_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do @(posedge ctl_clk); while (s_axi_arready !== 1'b1);
    @(negedge ctl_clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    do @(posedge ctl_clk); while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
    if (s_axi_rresp !== 2'b00 || $isunknown(data)) begin
      fail($sformatf("read of %h gave %h with response %b", address, data, s_axi_rresp));
    end
    @(negedge ctl_clk);
    s_axi_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [12:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== expected) begin
      fail($sformatf("read of %h gave %h, expected %h under mask %h", address, data, expected, mask));
    end
  endtask

  // POWER SEQUENCES
  task automatic power_up_sequence();
    axi_write(ADDR_POWER, 32'h7);
    repeat (16) @(negedge core_clk);
    clamps_on = 1'b0;
    axi_write(ADDR_POWER, 32'h6);
    axi_write(ADDR_POWER, 32'h4);
  endtask
