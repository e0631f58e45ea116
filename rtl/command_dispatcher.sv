// ============================================================================
// command_dispatcher.sv : core side of table commands
// ============================================================================

module command_dispatcher #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    request,
  input  logic                    command_write,
  input  logic [LANES-1:0]        command_lanes,
  input  logic [2:0]              command_table,
  input  logic [1:0]              command_way,
  input  logic [7:0]              command_index,
  input  logic [127:0]            command_data,
  output logic                    acknowledge,
  output logic                    active,
  output logic [127:0]            read_data,
  output logic [LANES-1:0]        token_request,
  output logic                    token_write,
  output logic [2:0]              token_table,
  output logic [1:0]              token_way,
  output logic [7:0]              token_index,
  output logic [127:0]            token_data,
  input  logic [LANES-1:0]        token_taken,
  input  logic [LANES-1:0]        token_done,
  input  logic [LANES-1:0][127:0] token_read_data
);

  // ==========================================================================
  // Request crossing
  // ==========================================================================

  logic request_seen;

  // No core reset here: an acknowledged command must still see its request
  // fall while the core is in reset.
  sync_2ff u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_seen)
  );

  // ==========================================================================
  // Handshake
  // ==========================================================================

  logic             start;
  logic             finish;
  logic             closing;
  logic [LANES-1:0] pending;
  logic [LANES-1:0] waiting;
  logic [LANES-1:0] waiting_next;

  assign start        = request_seen & !active;
  assign waiting_next = waiting & ~token_done;
  assign finish       = active & !acknowledge & (waiting_next == '0);
  assign closing      = acknowledge & request_seen;

  // Idle is 00, running 10 and acknowledged 11 in {active, acknowledge}.
  // A core reset cancels a running command, which then starts again from its
  // request. An acknowledged command has acted in every lane, so it keeps its
  // acknowledge through the reset and is never repeated after hclk has
  // already seen it finish.
  always_ff @(posedge clk) begin
    if (rst) begin
      active      <= closing;
      acknowledge <= closing;
    end else begin
      active      <= closing | start | (active & !acknowledge);
      acknowledge <= closing | finish;
    end
  end

  // Tokens per lane
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      waiting <= '0;
    end else if (start) begin
      pending <= command_lanes;
      waiting <= command_lanes;
    end else begin
      pending <= pending & ~token_taken;
      waiting <= waiting_next;
    end
  end

  assign token_request = pending;

  // ==========================================================================
  // Command copy and read result
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (start) begin
      token_write <= command_write;
      token_table <= command_table;
      token_way   <= command_way;
      token_index <= command_index;
      token_data  <= command_data;
    end
  end

  // A read names one lane, so at most one token_done is high
  logic [127:0] done_data;

  always_comb begin
    done_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      done_data = done_data | (token_read_data[lane] & {128{token_done[lane]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!token_write & (token_done != '0)) begin
      read_data <= done_data;
    end
  end

endmodule
