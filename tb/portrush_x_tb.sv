// ============================================================================
// portrush_x_tb.sv : control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module portrush_x_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  period_ns;
  logic clk;
  logic hclk;
  logic rst_n;
  logic ahb_hresetn;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #0.3;
    forever #1.0 hclk = ~hclk;
  end

  // ==========================================================================
  // Design with idle inputs
  // ==========================================================================

  logic          ing_valid [2];
  logic [1023:0] ing_window;
  logic [63:0]   ing_meta;
  logic          ing_ready [2];
  logic          dep_valid [2];
  logic          dep_ready;
  logic          ahb_hsel;
  logic [11:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic [31:0]   scan_out;

  portrush dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ing0_valid     (ing_valid[0]),
    .ing0_window    (ing_window),
    .ing0_meta      (ing_meta),
    .ing0_ready     (ing_ready[0]),
    .ing1_valid     (ing_valid[1]),
    .ing1_window    (ing_window),
    .ing1_meta      (ing_meta),
    .ing1_ready     (ing_ready[1]),
    .dep0_valid     (dep_valid[0]),
    .dep0_window    (),
    .dep0_length    (),
    .dep0_consumed  (),
    .dep0_meta      (),
    .dep0_ready     (dep_ready),
    .dep1_valid     (dep_valid[1]),
    .dep1_window    (),
    .dep1_length    (),
    .dep1_consumed  (),
    .dep1_meta      (),
    .dep1_ready     (dep_ready),
    .hclk           (hclk),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'd0),
    .ahb_hwdata     (32'h0),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (32'h0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors;
  bit core_checked;
  bit bus_checked;

  // Each domain is judged from its third edge in reset on
  always @(posedge clk)
    if (core_checked)
      for (int lane = 0; lane < 2; lane++)
        if ($isunknown(ing_ready[lane]) || $isunknown(dep_valid[lane])) begin
          errors++;
          $error("lane %0d: ing_ready %b dep_valid %b", lane, ing_ready[lane], dep_valid[lane]);
        end

  always @(posedge hclk)
    if (bus_checked && ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))) begin
      errors++;
      $error("ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp);
    end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    errors       = 0;
    core_checked = 0;
    bus_checked  = 0;
    rst_n        = 1'b0;
    ahb_hresetn  = 1'b0;
    ing_valid    = '{1'b0, 1'b0};
    ing_window   = '0;
    ing_meta     = '0;
    dep_ready    = 1'b1;
    ahb_hsel     = 1'b0;
    ahb_haddr    = '0;
    ahb_htrans   = 2'b00;

    fork
      begin
        repeat (3) @(posedge clk);
        core_checked = 1;
      end
      begin
        repeat (3) @(posedge hclk);
        bus_checked = 1;
      end
    join

    // Fabric reset first, then the core, as at power-on
    repeat (4) @(posedge hclk);
    #0.2;
    ahb_hresetn = 1'b1;
    #2.1;
    rst_n = 1'b1;
    repeat (200) @(posedge clk);

    // STATUS reads, back to back
    @(posedge hclk);
    #0.2;
    ahb_hsel   = 1'b1;
    ahb_haddr  = 12'h014;
    ahb_htrans = 2'b10;
    repeat (8) @(posedge hclk);
    #0.2;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    if ($isunknown(ahb_hrdata)) begin
      errors++;
      $error("STATUS reads %b", ahb_hrdata);
    end
    repeat (100) @(posedge clk);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
