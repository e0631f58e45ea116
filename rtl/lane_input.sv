// ============================================================================
// lane_input.sv : input register, input skid and token slot
// ============================================================================

module lane_input (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          stall,

  input  logic          ing_valid,
  input  logic [1023:0] ing_window,
  input  logic [63:0]   ing_meta,
  output logic          ing_ready,

  input  logic          token_request,
  input  logic          token_write,
  input  logic [2:0]    token_table,
  input  logic [1:0]    token_way,
  input  logic [7:0]    token_index,
  input  logic [127:0]  token_data,
  output logic          token_taken,

  output logic          input_pass,
  output logic          input_token,
  output logic [1023:0] input_window,
  output logic [63:0]   input_meta
);

  logic          ready;
  logic          accept;
  logic          token_waiting;
  logic          take_token;
  logic          skid_valid;
  logic          skid_next;
  logic          force_slot;
  logic [5:0]    wait_count;
  logic [5:0]    wait_next;
  logic [1023:0] skid_window;
  logic [63:0]   skid_meta;
  logic [63:0]   token_meta;
  logic [1023:0] load_window;
  logic [63:0]   load_meta;

  // ==========================================================================
  // Slot decision
  // ==========================================================================

  // Ready is held low through every cycle of the core reset and rises in the
  // first cycle after it, so its register resets to 1.
  assign ing_ready = ready & ~rst;

  // The request is still high in the cycle of the token_taken pulse, so it
  // is masked there to avoid taking the same command twice.
  assign accept        = ing_valid & ing_ready;
  assign token_waiting = token_request & ~token_taken;
  assign take_token    = token_waiting & ~stall & ~skid_valid & ~accept;
  assign skid_next     = stall & (skid_valid | accept);

  // Forced slot after 64 cycles of waiting, held until the token is taken
  assign force_slot = token_waiting & ~take_token & (&wait_count);
  assign wait_next  = (token_waiting & ~take_token) ? wait_count + {5'd0, ~&wait_count} : 6'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid  <= 1'b0;
      ready       <= 1'b1;
      token_taken <= 1'b0;
      wait_count  <= 6'd0;
      input_pass  <= 1'b0;
      input_token <= 1'b0;
    end else begin
      skid_valid  <= skid_next;
      ready       <= ~skid_next & ~force_slot;
      token_taken <= take_token;
      wait_count  <= wait_next;
      if (!stall) begin
        input_pass  <= skid_valid | accept;
        input_token <= take_token;
      end
    end
  end

  // ==========================================================================
  // Input skid
  // ==========================================================================

  // The skid loads in every stalled cycle while it is empty. It is read
  // only while skid_valid is high, which rises in the cycle after an
  // accepted pass meets a stall, so the pass captured then is the one that
  // waits; while it waits ready is low and nothing is accepted. The clock
  // gate's enable thus comes from registers alone and not from ing_valid,
  // whose input budget left the gate no time.
  stage_register #(.WIDTH(1088)) u_skid (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (stall & ~skid_valid),
    .d       ({ing_window, ing_meta}),
    .q       ({skid_window, skid_meta})
  );

  // ==========================================================================
  // Input register S0
  // ==========================================================================

  // A token rides in the metadata with pass number 0 and its entry in the
  // low 16 window bytes.
  assign token_meta = {50'd0, token_write, token_table, token_way, token_index};

  assign load_window[1023:128] = skid_valid ? skid_window[1023:128] : ing_window[1023:128];
  assign load_window[127:0]    = skid_valid ? skid_window[127:0]
                               : take_token ? token_data
                               : ing_window[127:0];
  assign load_meta             = skid_valid ? skid_meta
                               : take_token ? token_meta
                               : ing_meta;

  // The input register loads in every unstalled cycle in which a pass or a
  // token may enter: ready stands for accept, so the clock gate's enable
  // comes from registers alone. S0 is read only under input_pass or
  // input_token, so what it takes from an idle link goes no further.
  stage_register #(.WIDTH(1088)) u_input (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (~stall & (skid_valid | ready | token_waiting)),
    .d       ({load_window, load_meta}),
    .q       ({input_window, input_meta})
  );

endmodule
