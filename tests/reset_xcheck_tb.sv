// Four-state check that every control output is known after the shortest reset, from an unknown start.
module reset_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "power_bench.svh"
  `include "power_domain.svh"

  bit checking = 0;

  // UNKNOWN CONTROL OUTPUTS
  always @(negedge core_clk) begin
    if (checking) begin
      string names;
      names = unknown_controls();
      if (names != "") begin
        fail({"unknown control outputs:", names});
      end
    end
  end

  // SEQUENCE
  initial begin
    string domain;
    if (!$value$plusargs("domain=%s", domain) || !(domain inside {"on", "off"})) begin
      $fatal(1, "give +domain=on or +domain=off");
    end
    if (domain == "off") begin
      $display("reset_xcheck: VDD_SW off, %0d switched outputs forced unknown", SWITCHED_CROSSINGS);
      switched_state_lost();
      switched_outputs_off();
    end else begin
      $display("reset_xcheck: VDD_SW on");
    end

    // Both resets start at time 0 with every register and memory unknown.
    apply_resets(2);
    $display("reset_xcheck: resets released at %0.3f ns", $realtime);
    checking = 1;
    repeat (40) @(negedge core_clk);

    // Power control returns to isolated, held in reset and clock off.
    expect_read(ADDR_POWER, 32'h7, 32'h3);
    expect_read(ADDR_ENGINES, 32'hFFFF, 32'h8811);
    expect_read(ADDR_IRQ, 32'h1FF, 32'h0);

    if (domain == "on") begin
      power_up_sequence();
      repeat (40) @(negedge core_clk);
      expect_read(ADDR_POWER, 32'h7, 32'h4);
      expect_read(ADDR_ENGINES, 32'hFFFF, 32'h1111);
    end

    repeat (20) @(negedge core_clk);
    if (errors == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $error("reset_xcheck: watchdog expired");
    $finish;
  end

endmodule
