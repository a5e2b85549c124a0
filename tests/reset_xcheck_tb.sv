// Four-state reset check: after both resets, no control output may be unknown.
// +skip_reset leaves the resets high, so the same check must then fail.
`timescale 1ns/1ps
module reset_xcheck_tb;

  logic        clk_core = 1'b0;
  logic        pclk = 1'b0;
  logic        core_rst_n;
  logic        presetn;
  logic [31:0] s_axis_tdata = '0;
  logic [7:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] rec_data;
  logic        rec_valid;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  int errors = 0;

  prach_analyzer dut (.*);

  always #0.5 clk_core = ~clk_core;
  always #5.3 pclk = ~pclk;

  task automatic expect_known(input string when);
    if ($isunknown({s_axis_tready, rec_valid, apb_pready, apb_pslverr, scan_out})) begin
      $display("reset check: control output unknown %s: tready=%b rec_valid=%b pready=%b pslverr=%b scan_out=%b",
               when, s_axis_tready, rec_valid, apb_pready, apb_pslverr, scan_out);
      errors++;
    end
  endtask

  task automatic expect_low(input string when);
    if (s_axis_tready !== 1'b0 || rec_valid !== 1'b0) begin
      $display("reset check: tready=%b rec_valid=%b %s", s_axis_tready, rec_valid, when);
      errors++;
    end
  endtask

  initial begin
    bit skip_reset;
    skip_reset = $test$plusargs("skip_reset");
    core_rst_n = 1'bx;
    presetn = 1'bx;
    #3.1;

    // both resets at their minimum length
    if (!skip_reset) begin
      core_rst_n = 1'b0;
      presetn = 1'b0;
    end else begin
      core_rst_n = 1'b1;
      presetn = 1'b1;
    end
    #80;
    if (!skip_reset) begin
      expect_low("while core_rst_n is low");
    end
    core_rst_n = 1'b1;
    presetn = 1'b1;

    // outputs settle within the reset pipeline
    repeat (8) @(posedge pclk);
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(negedge clk_core);
      expect_known($sformatf("at clk_core cycle %0d after reset", cycle));
    end

    // one register read must answer cleanly
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= 16'h0000;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      expect_known("during an APB read");
    end while (apb_pready !== 1'b1 && !$isunknown(apb_pready));
    if ($isunknown(apb_prdata)) begin
      $display("reset check: apb_prdata unknown on the first read");
      errors++;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;

    if (errors == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $error("RESET CHECK FAIL: %0d unknown or live control outputs", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("RESET CHECK FAIL: watchdog");
    $finish;
  end

endmodule
