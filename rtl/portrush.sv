// ============================================================================
// portrush.sv : Portrush-XLT top level
// ============================================================================

module portrush #(
  parameter int LANES = 2
) (
  input  logic          clk,
  input  logic          rst_n,

  // Lane 0 links
  input  logic          ing0_valid,
  input  logic [1023:0] ing0_window,
  input  logic [63:0]   ing0_meta,
  output logic          ing0_ready,
  output logic          dep0_valid,
  output logic [1023:0] dep0_window,
  output logic [7:0]    dep0_length,
  output logic [7:0]    dep0_consumed,
  output logic [63:0]   dep0_meta,
  input  logic          dep0_ready,

  // Lane 1 links, whose inputs are unread when LANES is 1
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          ing1_valid,
  input  logic [1023:0] ing1_window,
  input  logic [63:0]   ing1_meta,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          ing1_ready,
  output logic          dep1_valid,
  output logic [1023:0] dep1_window,
  output logic [7:0]    dep1_length,
  output logic [7:0]    dep1_consumed,
  output logic [63:0]   dep1_meta,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          dep1_ready,
  /* verilator lint_on UNUSEDSIGNAL */

  // AHB-Lite slave
  input  logic          hclk,
  input  logic          ahb_hresetn,
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]    ahb_hburst,
  input  logic [3:0]    ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,

  // Test
  input  logic          scan_en,
  input  logic          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]   scan_out
);

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic rst;
  logic rst_synchronised;

  reset_sync u_reset_sync (
    .clk              (clk),
    .rst_n_async      (rst_n),
    .test_mode        (test_mode),
    .rst              (rst),
    .rst_synchronised (rst_synchronised)
  );

  // ==========================================================================
  // Table access
  // ==========================================================================

  logic                    request;
  logic                    acknowledge;
  logic                    core_active;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]             command;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0]            command_data;
  logic [127:0]            read_data;
  logic [LANES-1:0]        token_request;
  logic                    token_write;
  logic [2:0]              token_table;
  logic [1:0]              token_way;
  logic [7:0]              token_index;
  logic [127:0]            token_data;
  logic [LANES-1:0]        token_taken;
  logic [LANES-1:0]        token_done;
  logic [LANES-1:0][127:0] token_read_data;

  ahb_slave #(
    .LANES (LANES)
  ) u_ahb_slave (
    .hclk        (hclk),
    .hresetn     (ahb_hresetn),
    .hsel        (ahb_hsel),
    .haddr       (ahb_haddr),
    .htrans      (ahb_htrans),
    .hwrite      (ahb_hwrite),
    .hsize       (ahb_hsize),
    .hwdata      (ahb_hwdata),
    .hready      (ahb_hready),
    .hreadyout   (ahb_hreadyout),
    .hresp       (ahb_hresp),
    .hrdata      (ahb_hrdata),
    .request     (request),
    .command     (command),
    .data        (command_data),
    .acknowledge (acknowledge),
    .core_active (core_active),
    .core_reset  (rst_synchronised),
    .read_data   (read_data)
  );

  command_dispatcher #(
    .LANES (LANES)
  ) u_command_dispatcher (
    .clk             (clk),
    .rst             (rst),
    .request         (request),
    .command_write   (command[31]),
    .command_lanes   (command[28 +: LANES]),
    .command_table   (command[26:24]),
    .command_way     (command[17:16]),
    .command_index   (command[7:0]),
    .command_data    (command_data),
    .acknowledge     (acknowledge),
    .active          (core_active),
    .read_data       (read_data),
    .token_request   (token_request),
    .token_write     (token_write),
    .token_table     (token_table),
    .token_way       (token_way),
    .token_index     (token_index),
    .token_data      (token_data),
    .token_taken     (token_taken),
    .token_done      (token_done),
    .token_read_data (token_read_data)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  portrush_lane #(
    .LANE (0)
  ) u_lane0 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .ing_valid       (ing0_valid),
    .ing_window      (ing0_window),
    .ing_meta        (ing0_meta),
    .ing_ready       (ing0_ready),
    .dep_valid       (dep0_valid),
    .dep_window      (dep0_window),
    .dep_length      (dep0_length),
    .dep_consumed    (dep0_consumed),
    .dep_meta        (dep0_meta),
    .dep_ready       (dep0_ready),
    .token_request   (token_request[0]),
    .token_write     (token_write),
    .token_table     (token_table),
    .token_way       (token_way),
    .token_index     (token_index),
    .token_data      (token_data),
    .token_taken     (token_taken[0]),
    .token_done      (token_done[0]),
    .token_read_data (token_read_data[0])
  );

  if (LANES == 2) begin : g_second_lane
    portrush_lane #(
      .LANE (1)
    ) u_lane1 (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .ing_valid       (ing1_valid),
      .ing_window      (ing1_window),
      .ing_meta        (ing1_meta),
      .ing_ready       (ing1_ready),
      .dep_valid       (dep1_valid),
      .dep_window      (dep1_window),
      .dep_length      (dep1_length),
      .dep_consumed    (dep1_consumed),
      .dep_meta        (dep1_meta),
      .dep_ready       (dep1_ready),
      .token_request   (token_request[1]),
      .token_write     (token_write),
      .token_table     (token_table),
      .token_way       (token_way),
      .token_index     (token_index),
      .token_data      (token_data),
      .token_taken     (token_taken[1]),
      .token_done      (token_done[1]),
      .token_read_data (token_read_data[1])
    );
  end else begin : g_lane1_absent
    assign ing1_ready    = 1'b0;
    assign dep1_valid    = 1'b0;
    assign dep1_window   = '0;
    assign dep1_length   = '0;
    assign dep1_consumed = '0;
    assign dep1_meta     = '0;
  end

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
