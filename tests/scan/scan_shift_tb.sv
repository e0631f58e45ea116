// ============================================================================
// scan_shift_tb.sv : shift through every scan chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS      = 32;
  localparam int FABRIC      = 31;
  localparam int LONGEST     = 2048;
  localparam int COMPARED    = 256;
  localparam int CYCLES      = LONGEST + COMPARED;
  localparam real PERIOD_NS  = 10.0;

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================

  logic              clk;
  logic              hclk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  portrush dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ing0_valid     (1'b0),
    .ing0_window    ('0),
    .ing0_meta      ('0),
    .ing0_ready     (),
    .dep0_valid     (),
    .dep0_window    (),
    .dep0_length    (),
    .dep0_consumed  (),
    .dep0_meta      (),
    .dep0_ready     (1'b1),
    .ing1_valid     (1'b0),
    .ing1_window    ('0),
    .ing1_meta      ('0),
    .ing1_ready     (),
    .dep1_valid     (),
    .dep1_window    (),
    .dep1_length    (),
    .dep1_consumed  (),
    .dep1_meta      (),
    .dep1_ready     (1'b1),
    .hclk           (hclk),
    .ahb_hresetn    (1'b1),
    .ahb_hsel       (1'b0),
    .ahb_haddr      ('0),
    .ahb_htrans     ('0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      ('0),
    .ahb_hburst     ('0),
    .ahb_hprot      ('0),
    .ahb_hwdata     ('0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (),
    .ahb_hresp      (),
    .ahb_hrdata     (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Shift and record
  // ==========================================================================

  bit   shifted  [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];
  int lengths  [CHAINS];
  int errors;

  // One cycle on the chosen clocks. The input changes and the output is
  // sampled in the low phase, so observed[c][m] is scan_out before edge m.
  task automatic shift_cycle(input bit on_core, input bit on_fabric, input int cycle);
    #(PERIOD_NS / 2);
    for (int chain = 0; chain < CHAINS; chain++) begin
      observed[chain][cycle] = scan_out[chain];
      shifted[chain][cycle]  = 1'($urandom);
      scan_in[chain]         = shifted[chain][cycle];
    end
    #(PERIOD_NS / 2);
    clk  = on_core;
    hclk = on_fabric;
    #(PERIOD_NS / 2);
    clk  = 1'b0;
    hclk = 1'b0;
  endtask

  // Each SDFH inverts at QN, so a bit leaves a chain of k flops k edges after
  // it entered, inverted when k is odd. An unknown output never matches.
  function automatic int chain_length(input int chain);
    for (int length = 1; length <= LONGEST; length++) begin
      bit matched = 1'b1;
      for (int cycle = LONGEST; cycle < CYCLES && matched; cycle++)
        if (observed[chain][cycle] !== (shifted[chain][cycle - length] ^ 1'(length & 1)))
          matched = 1'b0;
      if (matched)
        return length;
    end
    return 0;
  endfunction

  // A chain whose clock stands still must hold its output
  function automatic bit held(input int chain);
    for (int cycle = 1; cycle < CYCLES; cycle++)
      if (observed[chain][cycle] !== observed[chain][0])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic judge(input int first, input int last, input string clock_name);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain >= first && chain <= last) begin
        lengths[chain] = chain_length(chain);
        if (lengths[chain] == 0) begin
          errors++;
          $display("FAIL: chain %0d does not pass its pattern on %s", chain, clock_name);
        end else begin
          $display("chain %0d on %s: %0d flops", chain, clock_name, lengths[chain]);
        end
      end else if (!held(chain)) begin
        errors++;
        $display("FAIL: chain %0d moves while only %s runs", chain, clock_name);
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int scan_flops;
    int stitched;

    if (!$value$plusargs("scan_flops=%d", scan_flops))
      $fatal(1, "scan_flops is not given");
    errors  = 0;
    clk     = 1'b0;
    hclk    = 1'b0;
    scan_in = '0;

    // Core chains on clk alone, then the fabric chain on hclk alone
    for (int cycle = 0; cycle < CYCLES; cycle++)
      shift_cycle(1'b1, 1'b0, cycle);
    judge(0, FABRIC - 1, "clk");

    for (int cycle = 0; cycle < CYCLES; cycle++)
      shift_cycle(1'b0, 1'b1, cycle);
    judge(FABRIC, FABRIC, "hclk");

    stitched = 0;
    foreach (lengths[chain])
      stitched += lengths[chain];
    if (stitched != scan_flops) begin
      errors++;
      $display("FAIL: the chains pass %0d flops of the netlist's %0d", stitched, scan_flops);
    end

    if (errors != 0)
      $fatal(1, "%0d scan faults", errors);
    $display("PASS: %0d chains shift %0d scan flops", CHAINS, stitched);
    $finish;
  end

endmodule
