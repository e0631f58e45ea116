// ============================================================================
// portrush_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module portrush_tb;

  import portrush_model::*;
  import portrush_traffic::*;

  localparam int  LANES          = 2;
  localparam real HCLK_PERIOD_NS = 2.0;
  localparam int  LATENCY_LIMIT  = 16;
  localparam int  SLOT_WAIT      = 64;

  // No pass reaches the output register within 14 cycles of a core reset,
  // so no stall can fill the input skid, and no token has waited long
  // enough for a forced slot. Ready must stay 1 over these cycles.
  localparam int  RESET_READY_CYCLES = 12;

  // Bus signals change a little after the hclk edge, so that no simulator
  // can let the slave see a change at the edge that launched it.
  localparam real DRIVE_DELAY_NS = 0.2;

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

  // The fabric clock starts off the core clock's edges, as the two are
  // asynchronous.
  initial begin
    hclk = 1'b0;
    #0.3;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic          ing_valid    [LANES];
  window_t       ing_window   [LANES];
  meta_t         ing_meta     [LANES];
  logic          ing_ready    [LANES];
  logic          dep_valid    [LANES];
  window_t       dep_window   [LANES];
  logic [7:0]    dep_length   [LANES];
  logic [7:0]    dep_consumed [LANES];
  meta_t         dep_meta     [LANES];
  logic          dep_ready    [LANES];

  logic          ahb_hsel;
  logic [11:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [2:0]    ahb_hburst;
  logic [3:0]    ahb_hprot;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;

  logic          scan_en;
  logic          test_mode;
  logic [31:0]   scan_in;

  // Chains are stitched after placement, so scan_out is judged only by the
  // shift simulation of the final netlist.
  logic [31:0]   scan_out;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  portrush dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ing0_valid     (ing_valid[0]),
    .ing0_window    (ing_window[0]),
    .ing0_meta      (ing_meta[0]),
    .ing0_ready     (ing_ready[0]),
    .ing1_valid     (ing_valid[1]),
    .ing1_window    (ing_window[1]),
    .ing1_meta      (ing_meta[1]),
    .ing1_ready     (ing_ready[1]),
    .dep0_valid     (dep_valid[0]),
    .dep0_window    (dep_window[0]),
    .dep0_length    (dep_length[0]),
    .dep0_consumed  (dep_consumed[0]),
    .dep0_meta      (dep_meta[0]),
    .dep0_ready     (dep_ready[0]),
    .dep1_valid     (dep_valid[1]),
    .dep1_window    (dep_window[1]),
    .dep1_length    (dep_length[1]),
    .dep1_consumed  (dep_consumed[1]),
    .dep1_meta      (dep_meta[1]),
    .dep1_ready     (dep_ready[1]),
    .hclk           (hclk),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string  test_name;
  int     seed;
  int     errors;
  longint cycle;
  bit     armed;
  bit     started = 1'b0;

  traffic_plan   plan;
  traffic_source source;

  string       required_items [$] = '{"outer tags 2", "outer IPv6", "inner tags 1",
                                      "inner IPv6 TCP", "SIDs 1", "SIDs 4",
                                      "new length at MTU -1", "new length at MTU +0",
                                      "new length at MTU +1", "truncated",
                                      "length at the truncation boundary", "pass 3 MTU P+16",
                                      "stall 0", "stall 1", "stall 2", "stall 3", "stall long"};
  logic [11:0] bad_addresses  [$] = '{12'h001, 12'h002, 12'h003, 12'h012, 12'h018, 12'h01C,
                                      12'h030, 12'h100, 12'hFFC};

  function automatic void note(string item);
    source.note(item);
  endfunction

  function automatic int seen(string item);
    return source.seen(item);
  endfunction

  // Some simulators stop at the first $error, so the verdict is printed
  // just before it.
  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      $display("BENCH FAIL");
    $error("%s", message);
    if (errors >= 20) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic string hex_window(window_t window);
    return $sformatf("%h", window);
  endfunction

  // ==========================================================================
  // Table shadows and scoreboard state
  // ==========================================================================

  typedef struct {
    window_t window;
    meta_t   meta;
    realtime taken_time;
    longint  taken_cycle;
    longint  stalls_at_take;
    longint  episodes_at_take;
    int      number;
  } taken_pass_t;

  typedef struct {
    int           label;
    realtime      issued;
    realtime      done;
    bit           done_known;
    int           table_id;
    int           way;
    int           index;
    logic [127:0] data;
  } lane_command_t;

  // The latest shadow holds every accepted write and is the reference for
  // reads. The committed shadow follows the lane's own pass order, and the
  // candidate is the committed one with the oldest unresolved write applied.
  portrush_tables latest          [LANES];
  portrush_tables committed       [LANES];
  portrush_tables candidate       [LANES];
  bit             candidate_built [LANES];
  lane_command_t  lane_commands   [LANES][$];
  taken_pass_t    in_flight       [LANES][$];
  logic [28:0]    fragment_count  [LANES];
  bit             fragment_known  [LANES];
  int             fragment_slack  [LANES];
  int             fragment_sent   [LANES];
  logic [31:0]    identification_log [LANES][$];
  int             evidence_old    [int];
  int             evidence_new    [int];

  logic [31:0]    data_shadow     [4];
  bit             data_known      [4];

  int             pass_number     [LANES];
  int             outputs_checked [LANES];
  int             exception_seen  [LANES][16];

  // ==========================================================================
  // Output checks
  // ==========================================================================

  function automatic void report_mismatch(int lane, taken_pass_t pass, result_t expected,
                                          result_t actual, bit has_alternative,
                                          result_t alternative);
    int first_byte;
    first_byte = -1;
    for (int k = 0; k < 128; k++)
      if (first_byte < 0 && get_byte(actual.window, k) !== get_byte(expected.window, k))
        first_byte = k;
    $display("lane %0d pass %0d (pass field %0d) taken at cycle %0d, %0t", lane, pass.number,
             pass.meta[63:62], pass.taken_cycle, pass.taken_time);
    $display("  input  meta %h", pass.meta);
    $display("  input  window %s", hex_window(pass.window));
    $display("  expect length %0d consumed %0d meta %h", expected.length, expected.consumed,
             expected.meta);
    $display("  expect window %s", hex_window(expected.window));
    $display("  actual length %0d consumed %0d meta %h", actual.length, actual.consumed,
             actual.meta);
    $display("  actual window %s", hex_window(actual.window));
    if (has_alternative) begin
      $display("  or, after the pending command, length %0d consumed %0d meta %h",
               alternative.length, alternative.consumed, alternative.meta);
      $display("  or window %s", hex_window(alternative.window));
    end
    if (first_byte >= 0)
      $display("  first window byte that differs: %0d", first_byte);
    fail($sformatf("lane %0d pass %0d: output differs from the model", lane, pass.number));
  endfunction

  function automatic void retire_command(int lane, bit by_evidence);
    lane_command_t command;
    command = lane_commands[lane].pop_front();
    if (by_evidence && candidate_built[lane])
      committed[lane] = candidate[lane];
    else
      committed[lane].write_entry(command.table_id, command.way, command.index, command.data);
    candidate_built[lane] = 0;
  endfunction

  function automatic void build_candidate(int lane);
    lane_command_t command;
    if (candidate_built[lane])
      return;
    command         = lane_commands[lane][0];
    candidate[lane] = committed[lane].copy();
    candidate[lane].write_entry(command.table_id, command.way, command.index, command.data);
    candidate_built[lane] = 1;
  endfunction

  // The identification count has no reset and powers up at any value, so
  // each lane's count is taken from the first good pass 3 that it returns.
  // After a core reset the count may also have moved on for the good pass-3
  // passes that the reset dropped, and no further.
  function automatic void follow_identification(int lane, taken_pass_t pass, result_t actual);
    int          push_length;
    logic [31:0] identification;
    logic [28:0] ahead;
    if (pass.meta[63:62] != 2'd3 || reference::pass_three_code(pass.window, pass.meta) != EXC_NONE)
      return;
    fragment_sent[lane]++;
    push_length    = reference::srh_push_length(pass.window);
    identification = {get_half(actual.window, push_length + 4),
                      get_half(actual.window, push_length + 6)};
    identification_log[lane].push_back(identification);
    if ($isunknown(identification)) begin
      fail($sformatf("lane %0d: identification %h unknown", lane, identification));
      return;
    end
    if (!fragment_known[lane]) begin
      fragment_count[lane] = identification[28:0];
      fragment_known[lane] = 1;
      note("identification start taken");
    end
    else if (fragment_slack[lane] > 0) begin
      ahead = identification[28:0] - fragment_count[lane];
      if (int'(ahead) <= fragment_slack[lane]) begin
        fragment_count[lane] = identification[28:0];
        if (ahead != 0)
          note("identification past dropped passes");
      end
    end
    fragment_slack[lane] = 0;
  endfunction

  // A pass taken while a write is under way may see either entry, but once
  // one pass of the lane has seen the new entry every later pass must too.
  function automatic void check_output(int lane);
    taken_pass_t pass;
    result_t     actual;
    result_t     expected;
    result_t     alternative;
    logic [28:0] count_old;
    logic [28:0] count_new;
    bit          ambiguous;
    int          key;
    int          unwritten_before;

    actual = {dep_window[lane], dep_length[lane], dep_consumed[lane], dep_meta[lane]};
    if (in_flight[lane].size() == 0) begin
      $display("lane %0d: output meta %h window %s", lane, actual.meta, hex_window(actual.window));
      fail($sformatf("lane %0d: output with no pass in flight", lane));
      return;
    end
    pass = in_flight[lane].pop_front();

    while (lane_commands[lane].size() > 0 && lane_commands[lane][0].done_known &&
           pass.taken_time > lane_commands[lane][0].done)
      retire_command(lane, 0);

    follow_identification(lane, pass, actual);
    unwritten_before = committed[lane].unwritten_reads;
    count_old        = fragment_count[lane];
    expected         = reference::run_pass(committed[lane], lane, count_old, pass.window,
                                           pass.meta);
    if (committed[lane].unwritten_reads != unwritten_before)
      fail($sformatf("lane %0d pass %0d reads a table entry that the bench never wrote",
                     lane, pass.number));

    ambiguous = lane_commands[lane].size() > 0 && pass.taken_time >= lane_commands[lane][0].issued;
    alternative = expected;
    if (ambiguous) begin
      build_candidate(lane);
      count_new   = fragment_count[lane];
      alternative = reference::run_pass(candidate[lane], lane, count_new, pass.window, pass.meta);
      key         = lane_commands[lane][0].label * LANES + lane;
      if (alternative !== expected) begin
        if (actual === expected)
          evidence_old[key] = 1;
        else if (actual === alternative) begin
          evidence_new[key] = 1;
          retire_command(lane, 1);
          expected = alternative;
        end
      end
    end
    fragment_count[lane] = count_old;

    outputs_checked[lane]++;
    exception_seen[lane][result_exception(expected)]++;
    if (actual !== expected)
      report_mismatch(lane, pass, expected, actual, ambiguous && alternative !== expected,
                      alternative);
  endfunction

  // ==========================================================================
  // Lane monitors
  // ==========================================================================

  bit      showing        [LANES];
  longint  last_departure [LANES];
  longint  appear_cycle   [LANES];
  longint  stall_total    [LANES];
  longint  stall_episodes [LANES];
  bit      stalling       [LANES];
  bit      held           [LANES];
  result_t held_output    [LANES];
  int      ready_low      [LANES];
  realtime ready_low_at   [LANES];
  int      max_latency;
  int      window_outputs [LANES];
  longint  measure_first;
  longint  measure_last;
  realtime measure_start_ns;
  realtime measure_end_ns;
  int      reset_edges;
  int      release_edges;
  bit      taken_now      [LANES];

  function automatic void monitor_latency(int lane);
    taken_pass_t head;
    int          latency;
    int          stalls;
    int          episodes;
    if (in_flight[lane].size() == 0)
      return;
    head = in_flight[lane][0];

    // Latency counts from the edge that takes a pass into the input register
    // to the first edge at which the bench samples it on depN_valid, less one
    // because the output register was loaded at the edge before that sample.
    // An unstalled pass through S0 to S14 reads 14.
    //
    // The limit grows by the cycles that the deparser was not ready, and by
    // two for each such stall, which the registered stall takes to start and
    // to end. A pass that shows in the cycle after the pass ahead of it left
    // was held behind it and is not judged.
    latency  = int'(appear_cycle[lane] - head.taken_cycle) - 1;
    stalls   = int'(stall_total[lane] - head.stalls_at_take);
    episodes = int'(stall_episodes[lane] - head.episodes_at_take);
    if (latency > max_latency)
      max_latency = latency;
    if (latency > LATENCY_LIMIT + stalls + 2 * episodes &&
        appear_cycle[lane] != last_departure[lane] + 1)
      fail($sformatf("lane %0d pass %0d: latency %0d cycles, %0d stalled in %0d stalls, over %0d",
                     lane, head.number, latency, stalls, episodes, LATENCY_LIMIT));
  endfunction

  function automatic void monitor_lane(int lane);
    result_t     sampled;
    taken_pass_t pass;

    taken_now[lane] = 0;
    sampled = {dep_window[lane], dep_length[lane], dep_consumed[lane], dep_meta[lane]};

    if (armed && ($isunknown(ing_ready[lane]) || $isunknown(dep_valid[lane])))
      fail($sformatf("lane %0d: ing_ready %b dep_valid %b unknown", lane, ing_ready[lane],
                     dep_valid[lane]));

    // Outputs hold while the deparser is not ready
    if (held[lane] && (dep_valid[lane] !== 1'b1 || sampled !== held_output[lane]))
      fail($sformatf("lane %0d: output changed while valid and not ready", lane));
    held[lane] = 0;

    if (dep_valid[lane] === 1'b1) begin
      if (!showing[lane]) begin
        showing[lane]      = 1;
        appear_cycle[lane] = cycle;
        monitor_latency(lane);
      end
      if (dep_ready[lane] === 1'b1) begin
        check_output(lane);
        showing[lane]        = 0;
        last_departure[lane] = cycle;
        if (cycle >= measure_first && cycle <= measure_last)
          window_outputs[lane]++;
      end
      else begin
        held[lane]        = 1;
        held_output[lane] = sampled;
      end
    end

    if (dep_ready[lane] !== 1'b1) begin
      stall_total[lane]++;
      if (!stalling[lane])
        stall_episodes[lane]++;
    end
    stalling[lane] = (dep_ready[lane] !== 1'b1);
    if (armed && reset_edges == 0 && ing_ready[lane] !== 1'b1) begin
      ready_low[lane]++;
      ready_low_at[lane] = $realtime;
    end

    if (ing_valid[lane] === 1'b1 && ing_ready[lane] === 1'b1) begin
      pass.window         = ing_window[lane];
      pass.meta           = ing_meta[lane];
      pass.taken_time     = $realtime;
      pass.taken_cycle    = cycle;
      pass.stalls_at_take   = stall_total[lane];
      pass.episodes_at_take = stall_episodes[lane] - (stalling[lane] ? 1 : 0);
      pass.number         = pass_number[lane]++;
      in_flight[lane].push_back(pass);
      taken_now[lane] = 1;
    end
  endfunction

  // Core reset: rst_n passes a two-flop synchroniser, so the lanes first see
  // the reset at the third edge with rst_n low. Ready and valid may still be
  // 1 at the first two edges, and passes taken or delivered there count as
  // usual; from the third edge on both read 0, and every pass still in
  // flight is dropped there. After rst_n rises the reset lasts two more
  // edges, and ready must read 1 at the third and the cycles after it. The
  // check runs before the lane monitors, so that a lane still open in reset
  // is reported as such.
  function automatic void check_core_reset();
    if (!armed || reset_edges == 0)
      return;
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst_n === 1'b0 && reset_edges >= 2 &&
          (ing_ready[lane] !== 1'b0 || dep_valid[lane] !== 1'b0))
        fail($sformatf("lane %0d: ready %b valid %b at edge %0d of a core reset", lane,
                       ing_ready[lane], dep_valid[lane], reset_edges + 1));
      if (rst_n !== 1'b0 && reset_edges >= 2 && release_edges < 2 &&
          (ing_ready[lane] !== 1'b0 || dep_valid[lane] !== 1'b0))
        fail($sformatf("lane %0d: ready %b valid %b at edge %0d after core reset", lane,
                       ing_ready[lane], dep_valid[lane], release_edges + 1));
      if (rst_n !== 1'b0 && reset_edges >= 2 && release_edges >= 2 &&
          release_edges < 2 + RESET_READY_CYCLES && ing_ready[lane] !== 1'b1)
        fail($sformatf("lane %0d: ready %b at edge %0d after core reset", lane, ing_ready[lane],
                       release_edges + 1));
    end
  endfunction

  function automatic void drop_in_flight();
    taken_pass_t dropped [$];
    for (int lane = 0; lane < LANES; lane++) begin
      dropped = in_flight[lane];
      foreach (dropped[i])
        if (dropped[i].meta[63:62] == 2'd3 &&
            reference::pass_three_code(dropped[i].window, dropped[i].meta) == EXC_NONE)
          fragment_slack[lane]++;
      in_flight[lane].delete();
      showing[lane]        = 0;
      held[lane]           = 0;
    end
    note("core reset");
  endfunction

  // The lanes' flops see the reset from the edge after the second one with
  // rst_n low, so what they hold after that second edge is dropped. A pulse
  // seen at one edge only still resets the lanes for one cycle.
  function automatic void track_core_reset();
    if (rst_n === 1'b0) begin
      reset_edges++;
      release_edges = 0;
      if (reset_edges == 2)
        drop_in_flight();
    end
    else if (reset_edges > 0) begin
      release_edges++;
      if (reset_edges == 1 && release_edges == 1)
        drop_in_flight();
      if (release_edges == 2 + RESET_READY_CYCLES)
        reset_edges = 0;
    end
  endfunction

  // ==========================================================================
  // Traffic sources
  // ==========================================================================

  localparam int TRAFFIC_IDLE     = 0;
  localparam int TRAFFIC_LIST     = 1;
  localparam int TRAFFIC_RANDOM   = 2;

  localparam int READY_ALWAYS     = 0;
  localparam int READY_RANDOM     = 1;
  localparam int READY_SLOT       = 2;

  int          traffic_kind   [LANES];
  int          load_percent   [LANES];
  int          max_burst      [LANES];
  int          burst          [LANES];
  int          passes_offered [LANES];
  int          ready_kind     [LANES];
  int          ready_left     [LANES];
  logic        ready_value    [LANES];
  int          slot_delay     [LANES];
  int          slot_stall     [LANES];
  longint      slot_seen      [LANES];
  pass_input_t directed       [LANES][$];
  pass_input_t pass_list      [LANES][$];
  int          list_next      [LANES];

  function automatic bit offer(int lane, output pass_input_t next);
    next = '0;
    if (directed[lane].size() > 0) begin
      next = directed[lane].pop_front();
      return 1;
    end
    if (traffic_kind[lane] == TRAFFIC_IDLE)
      return 0;
    if (max_burst[lane] > 0 && burst[lane] >= max_burst[lane]) begin
      burst[lane] = 0;
      return 0;
    end
    if (!random_chance(load_percent[lane])) begin
      burst[lane] = 0;
      return 0;
    end
    burst[lane]++;
    passes_offered[lane]++;
    if (traffic_kind[lane] == TRAFFIC_LIST) begin
      next            = pass_list[lane][list_next[lane]];
      list_next[lane] = (list_next[lane] + 1) % pass_list[lane].size();
    end
    else
      next = source.random_pass(lane);
    return 1;
  endfunction

  task automatic drive_lane(int lane);
    pass_input_t next;
    if (taken_now[lane] || ing_valid[lane] !== 1'b1) begin
      if (offer(lane, next)) begin
        ing_valid[lane]  <= 1'b1;
        ing_window[lane] <= next.window;
        ing_meta[lane]   <= next.meta;
      end
      else
        ing_valid[lane] <= 1'b0;
    end
  endtask

  // Deparser stalls of one, two, three and many cycles between ready runs,
  // or one short stall a set delay after ready falls. The stall itself
  // makes ready fall again, which is ignored for a while.
  task automatic drive_ready(int lane);
    int kind;
    case (ready_kind[lane])
      READY_ALWAYS: dep_ready[lane] <= 1'b1;
      READY_SLOT: begin
        if (ing_ready[lane] !== 1'b1 && reset_edges == 0 && cycle > slot_seen[lane] + 32)
          slot_seen[lane] = cycle;
        dep_ready[lane] <= !(cycle >= slot_seen[lane] + slot_delay[lane] &&
                             cycle < slot_seen[lane] + slot_delay[lane] + slot_stall[lane]);
      end
      default: begin
        if (ready_left[lane] == 0) begin
          if (ready_value[lane]) begin
            kind              = random_range(0, 4);
            ready_left[lane]  = (kind == 4) ? random_range(8, 80) : kind;
            ready_value[lane] = 1'b0;
            note($sformatf("stall %s", (kind == 4) ? "long" : $sformatf("%0d", kind)));
          end
          if (ready_left[lane] == 0) begin
            ready_left[lane]  = random_range(1, 30);
            ready_value[lane] = 1'b1;
          end
        end
        ready_left[lane]--;
        dep_ready[lane] <= ready_value[lane];
      end
    endcase
  endtask

  // Nothing is judged or driven before the power-on reset has acted
  always @(posedge clk) begin
    cycle++;
    if (armed) begin
      check_core_reset();
      for (int lane = 0; lane < LANES; lane++)
        monitor_lane(lane);
      track_core_reset();
      if (cycle == measure_first)
        measure_start_ns = $realtime;
      if (cycle == measure_last)
        measure_end_ns = $realtime;
      for (int lane = 0; lane < LANES; lane++) begin
        drive_lane(lane);
        drive_ready(lane);
      end
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  typedef struct {
    logic [11:0] address;
    logic        write;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [2:0]  burst;
    logic [31:0] wdata;
  } ahb_request_t;

  typedef struct {
    logic [31:0] rdata;
    bit          error;
    int          wait_states;
    realtime     address_time;
    realtime     end_time;
  } ahb_response_t;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;

  int ahb_transfers;

  function automatic ahb_request_t write_request(logic [11:0] address, logic [31:0] data);
    ahb_request_t request;
    request.address = address;
    request.write   = 1'b1;
    request.size    = 3'd2;
    request.trans   = TRANS_NONSEQ;
    request.burst   = 3'd0;
    request.wdata   = data;
    return request;
  endfunction

  function automatic ahb_request_t read_request(logic [11:0] address);
    ahb_request_t request;
    request         = write_request(address, random_word());
    request.write   = 1'b0;
    return request;
  endfunction

  task automatic drive_address(ahb_request_t request);
    ahb_hsel   = 1'b1;
    ahb_haddr  = request.address;
    ahb_htrans = request.trans;
    ahb_hwrite = request.write;
    ahb_hsize  = request.size;
    ahb_hburst = request.burst;
    ahb_hprot  = 4'(random_word());
  endtask

  // An idle address phase, sometimes with the slave selected
  task automatic drive_idle();
    ahb_hsel   = 1'(random_word());
    ahb_haddr  = 12'(random_word()) & 12'hFFC;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'(random_word());
    ahb_hsize  = 3'd2;
  endtask

  // Runs the transfers back to back, each address phase overlapping the
  // previous data phase, and checks the response timing: reads end with no
  // wait state, good writes with one, and ERROR takes two cycles.
  task automatic ahb_execute(input ahb_request_t requests [$], output ahb_response_t responses [$]);
    int            issued;
    int            completed;
    int            active;
    bit            address_on_bus;
    bit            error_cycle;
    int            timeout;
    logic          ready;
    logic          response;
    logic [31:0]   rdata;
    ahb_response_t blank;

    blank.rdata        = '0;
    blank.error        = 0;
    blank.wait_states  = 0;
    blank.address_time = 0;
    blank.end_time     = 0;
    responses = {};
    foreach (requests[i])
      responses.push_back(blank);

    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    drive_address(requests[0]);
    issued         = 1;
    completed      = 0;
    active         = -1;
    address_on_bus = 1;
    error_cycle    = 0;
    timeout        = 0;
    while (completed < requests.size()) begin
      @(posedge hclk);
      ready    = ahb_hreadyout;
      response = ahb_hresp;
      rdata    = ahb_hrdata;
      timeout++;
      if (timeout > 200 * requests.size()) begin
        fail("AHB transfer never ended");
        drive_idle();
        return;
      end
      if ($isunknown(ready) || $isunknown(response))
        fail($sformatf("AHB hreadyout %b hresp %b unknown", ready, response));
      #(DRIVE_DELAY_NS);

      // Data phase
      if (active >= 0) begin
        if (ready === 1'b1) begin
          responses[active].rdata    = rdata;
          responses[active].error    = (response === 1'b1);
          responses[active].end_time = $realtime;
          if (response === 1'b1 && !error_cycle)
            fail($sformatf("AHB ERROR at 0x%h without its first cycle", requests[active].address));
          if (response !== 1'b1 && requests[active].write && responses[active].wait_states != 1)
            fail($sformatf("AHB write to 0x%h took %0d wait states", requests[active].address,
                           responses[active].wait_states));
          if (response !== 1'b1 && !requests[active].write && responses[active].wait_states != 0)
            fail($sformatf("AHB read of 0x%h took %0d wait states", requests[active].address,
                           responses[active].wait_states));
          if (!requests[active].write && response !== 1'b1 && $isunknown(rdata))
            fail($sformatf("AHB read of 0x%h returned %h", requests[active].address, rdata));
          completed++;
          active = -1;
          ahb_transfers++;
        end
        else begin
          responses[active].wait_states++;
          if (response === 1'b1)
            error_cycle = 1;
          else if (error_cycle)
            fail("AHB ERROR response withdrawn");
        end
      end

      // Address phase
      if (ready === 1'b1) begin
        if (address_on_bus) begin
          active      = issued - 1;
          error_cycle = 0;
          responses[active].address_time = $realtime;
          ahb_hwdata = requests[active].write ? requests[active].wdata : random_word();
        end
        if (issued < requests.size()) begin
          drive_address(requests[issued]);
          issued++;
          address_on_bus = 1;
        end
        else begin
          drive_idle();
          address_on_bus = 0;
        end
      end
    end
  endtask

  // One process runs every bus sequence, and callers hand it their
  // transfers. Simulators that expand tasks at each call then hold the bus
  // master once.
  ahb_request_t  ahb_job         [$];
  ahb_response_t ahb_job_result  [$];
  int            ahb_jobs_given;
  int            ahb_jobs_done;

  initial begin
    ahb_jobs_given = 0;
    ahb_jobs_done  = 0;
    forever begin
      wait (ahb_jobs_given != ahb_jobs_done);
      ahb_execute(ahb_job, ahb_job_result);
      ahb_jobs_done = ahb_jobs_given;
    end
  end

  task automatic ahb_run(input ahb_request_t requests [$], output ahb_response_t responses [$]);
    ahb_job = requests;
    ahb_jobs_given++;
    wait (ahb_jobs_done == ahb_jobs_given);
    responses = ahb_job_result;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, output bit error);
    ahb_request_t  requests [$];
    ahb_response_t responses [$];
    requests.push_back(write_request(address, data));
    ahb_run(requests, responses);
    error = responses[0].error;
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, output bit error);
    ahb_request_t  requests [$];
    ahb_response_t responses [$];
    requests.push_back(read_request(address));
    ahb_run(requests, responses);
    data  = responses[0].rdata;
    error = responses[0].error;
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] data, bit refused, string what);
    bit error;
    ahb_write(address, data, error);
    if (error != refused)
      fail($sformatf("%s: write of 0x%h got %s", what, address, error ? "ERROR" : "OKAY"));
    if (!error && address <= ADDR_DATA3) begin
      data_shadow[address[3:2]] = data;
      data_known[address[3:2]]  = 1;
    end
  endtask

  task automatic expect_read(logic [11:0] address, bit refused, string what,
                             output logic [31:0] data);
    bit error;
    ahb_read(address, data, error);
    if (error != refused)
      fail($sformatf("%s: read of 0x%h got %s", what, address, error ? "ERROR" : "OKAY"));
  endtask

  // ==========================================================================
  // Table commands
  // ==========================================================================

  logic [31:0]  command_shadow;
  bit           command_known;
  bit           command_pending;
  logic [31:0]  pending_command;
  int           pending_label;
  realtime      pending_time;
  bit           core_reset_status;
  int           command_label;
  logic [127:0] last_read;

  function automatic int data_words(int table_id);
    case (table_id)
      TABLE_VNI, TABLE_POLICY: return 2;
      TABLE_MTU, TABLE_BLOCK:  return 1;
      default:                 return 4;
    endcase
  endfunction

  // Ignored entry fields, which a read may return as written
  function automatic logic [127:0] ignored_bits(int table_id);
    case (table_id)
      TABLE_VNI:    return 128'h7F_FFFF;
      TABLE_ROUTE:  return 128'hFFF_FFFF_FFFF;
      TABLE_POLICY: return 128'h7FF_FFFF_FFFF;
      default:      return '0;
    endcase
  endfunction

  function automatic bit lane_in(logic [31:0] command, int lane);
    return command[28 + lane];
  endfunction

  // Writes the data registers that differ from what they hold, then CMD,
  // then the trailing transfers. The first trailing transfer is a STATUS
  // read unless the caller gives its own.
  task automatic command_start_execute(input logic [31:0] command, input logic [127:0] data,
                                       input ahb_request_t trailing [$], output bit accepted,
                                       output ahb_response_t trailing_responses [$]);
    ahb_request_t  requests [$];
    ahb_response_t responses [$];
    int            words;
    int            first;
    bit            refused;
    bit            busy_refusal;
    lane_command_t record;

    busy_refusal = command_pending;
    words        = command[31] ? data_words(int'(command[26:24])) : 0;
    for (int i = 0; i < words; i++)
      if (!data_known[i] || data_shadow[i] !== data[32*i +: 32])
        requests.push_back(write_request(ADDR_DATA0 + 12'(4 * i), data[32*i +: 32]));
    first = requests.size();
    requests.push_back(write_request(ADDR_CMD, command));
    if (trailing.size() == 0)
      requests.push_back(read_request(ADDR_STATUS));
    else
      foreach (trailing[i])
        requests.push_back(trailing[i]);
    ahb_run(requests, responses);

    for (int i = 0; i < first; i++) begin
      if (responses[i].error != busy_refusal)
        fail($sformatf("DATA%0d write got %s with busy %0d", requests[i].address[3:2],
                       responses[i].error ? "ERROR" : "OKAY", busy_refusal));
      if (!responses[i].error) begin
        data_shadow[requests[i].address[3:2]] = requests[i].wdata;
        data_known[requests[i].address[3:2]]  = 1;
      end
    end

    refused  = command_refused(command, LANES) || busy_refusal || core_reset_status;
    accepted = !responses[first].error;
    if (responses[first].error != refused)
      fail($sformatf("CMD %h got %s, expected %s", command,
                     responses[first].error ? "ERROR" : "OKAY", refused ? "ERROR" : "OKAY"));
    trailing_responses = {};
    for (int i = first + 1; i < responses.size(); i++)
      trailing_responses.push_back(responses[i]);

    if (trailing.size() == 0 && !busy_refusal) begin
      if (accepted && !responses[first+1].rdata[0])
        fail("STATUS busy is 0 in the first cycle after an accepted CMD write");
      if (!accepted && responses[first+1].rdata[0])
        fail($sformatf("STATUS busy is 1 after the refused CMD %h", command));
    end
    if (!accepted) begin
      note($sformatf("refused command %h", command & 32'hB700_0000));
      return;
    end

    command_label++;
    command_shadow  = command;
    command_known   = 1;
    command_pending = 1;
    pending_command = command;
    pending_label   = command_label;
    pending_time    = responses[first].address_time;
    if (command[31])
      for (int lane = 0; lane < LANES; lane++)
        if (lane_in(command, lane)) begin
          latest[lane].write_entry(int'(command[26:24]), int'(command[17:16]), int'(command[7:0]),
                                   data);
          record.label      = command_label;
          record.issued     = responses[first].address_time;
          record.done       = 0;
          record.done_known = 0;
          record.table_id   = int'(command[26:24]);
          record.way        = int'(command[17:16]);
          record.index      = int'(command[7:0]);
          record.data       = data;
          lane_commands[lane].push_back(record);
        end
  endtask

  // Polls STATUS until busy clears, then marks the write done in each lane,
  // or reads and checks the result of a read.
  task automatic command_finish_execute(output logic [127:0] result);
    ahb_request_t  requests [$];
    ahb_response_t responses [$];
    realtime       done;
    int            polls;
    int            lane;
    logic [127:0]  expected;
    logic [127:0]  care;

    result = '0;
    if (!command_pending)
      return;
    done  = 0;
    polls = 0;
    for (int i = 0; i < 4; i++)
      requests.push_back(read_request(ADDR_STATUS));
    while (done == 0) begin
      ahb_run(requests, responses);
      foreach (responses[i])
        if (done == 0 && !responses[i].error && responses[i].rdata[0] === 1'b0)
          done = responses[i].end_time;
      polls++;
      if (polls > 2000) begin
        fail($sformatf("command %h never finished", pending_command));
        command_pending = 0;
        return;
      end
    end
    command_pending = 0;
    for (lane = 0; lane < LANES; lane++)
      for (int i = 0; i < lane_commands[lane].size(); i++)
        if (lane_commands[lane][i].label == pending_label) begin
          lane_commands[lane][i].done       = done;
          lane_commands[lane][i].done_known = 1;
        end
    if (pending_command[31])
      return;

    // Read result
    requests.delete();
    for (int i = 0; i < 4; i++)
      requests.push_back(read_request(ADDR_RDATA0 + 12'(4 * i)));
    ahb_run(requests, responses);
    for (int i = 0; i < 4; i++)
      result[32*i +: 32] = responses[i].rdata;
    lane     = pending_command[29] ? 1 : 0;
    expected = latest[lane].read_entry(int'(pending_command[26:24]), int'(pending_command[17:16]),
                                       int'(pending_command[7:0]));
    care     = ~ignored_bits(int'(pending_command[26:24]));
    if ((result & care) !== (expected & care))
      fail($sformatf("read %h: RDATA %h, expected %h", pending_command, result, expected));
    last_read = result;
    note($sformatf("read of table %0d lane %0d", pending_command[26:24], lane));
  endtask

  // Commands also run in one process of their own
  localparam int JOB_START   = 1;
  localparam int JOB_FINISH  = 2;
  localparam int JOB_COMMAND = 3;

  int            command_job_kind;
  logic [31:0]   command_job_word;
  logic [127:0]  command_job_data;
  ahb_request_t  command_job_trailing  [$];
  bit            command_job_accepted;
  ahb_response_t command_job_responses [$];
  logic [127:0]  command_job_result;
  int            command_jobs_given;
  int            command_jobs_done;

  initial begin
    command_jobs_given = 0;
    command_jobs_done  = 0;
    forever begin
      wait (command_jobs_given != command_jobs_done);
      if (command_job_kind != JOB_FINISH)
        command_start_execute(command_job_word, command_job_data, command_job_trailing,
                              command_job_accepted, command_job_responses);
      if (command_job_kind == JOB_FINISH ||
          (command_job_kind == JOB_COMMAND && command_job_accepted))
        command_finish_execute(command_job_result);
      command_jobs_done = command_jobs_given;
    end
  end

  task automatic command_start(input logic [31:0] command, input logic [127:0] data,
                               input ahb_request_t trailing [$], output bit accepted,
                               output ahb_response_t trailing_responses [$]);
    command_job_word     = command;
    command_job_data     = data;
    command_job_trailing = trailing;
    command_job_kind     = JOB_START;
    command_jobs_given++;
    wait (command_jobs_done == command_jobs_given);
    accepted           = command_job_accepted;
    trailing_responses = command_job_responses;
  endtask

  task automatic command_finish(output logic [127:0] result);
    command_job_kind = JOB_FINISH;
    command_jobs_given++;
    wait (command_jobs_done == command_jobs_given);
    result = command_job_result;
  endtask

  // A whole command: start, and finish when accepted
  task automatic table_command(logic [31:0] command, logic [127:0] data);
    command_job_word = command;
    command_job_data = data;
    command_job_trailing.delete();
    command_job_kind = JOB_COMMAND;
    command_jobs_given++;
    wait (command_jobs_done == command_jobs_given);
  endtask

  task automatic table_write(logic [1:0] lanes, int table_id, int way, int index,
                             logic [127:0] data);
    table_command(command_word(1'b1, lanes, table_id, way, index), data);
  endtask

  task automatic table_read(int lane, int table_id, int way, int index);
    table_command(command_word(1'b0, 2'(1 << lane), table_id, way, index), '0);
  endtask

  // Zero fills go first so that the data registers are written once for all
  task automatic load_configuration(int kind);
    plan.build(kind);
    foreach (plan.writes[i])
      if (plan.writes[i].data == '0)
        table_write(2'b11, plan.writes[i].table_id, plan.writes[i].way, plan.writes[i].index, '0);
    foreach (plan.writes[i])
      if (plan.writes[i].data != '0)
        table_write(2'b11, plan.writes[i].table_id, plan.writes[i].way, plan.writes[i].index,
                    plan.writes[i].data);
    if (plan.duplicate_vni)
      note("duplicate VNI in a higher way");
    $display("tables loaded: %0d writes, %0d VNIs, %0d routes, %0d policies", plan.writes.size(),
             plan.vni_present.size(), plan.route_present.size(),
             plan.policy_good.size() + plan.policy_bad.size());
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic traffic_off();
    for (int lane = 0; lane < LANES; lane++)
      traffic_kind[lane] = TRAFFIC_IDLE;
  endtask

  // Waits until every pass taken has come back, which shows that none was
  // lost. An output with nothing in flight has already failed the run.
  task automatic drain();
    int waited;
    traffic_off();
    for (int lane = 0; lane < LANES; lane++)
      ready_kind[lane] = READY_ALWAYS;
    waited = 0;
    while ((in_flight[0].size() > 0 || in_flight[1].size() > 0 || directed[0].size() > 0 ||
            directed[1].size() > 0 || ing_valid[0] === 1'b1 || ing_valid[1] === 1'b1) &&
           waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    for (int lane = 0; lane < LANES; lane++)
      if (in_flight[lane].size() > 0)
        fail($sformatf("lane %0d: %0d passes never came back, the first taken at cycle %0d",
                       lane, in_flight[lane].size(), in_flight[lane][0].taken_cycle));
    wait_cycles(20);
  endtask

  task automatic reset_counters();
    for (int lane = 0; lane < LANES; lane++) begin
      ready_low[lane]      = 0;
      ready_low_at[lane]   = 0;
      window_outputs[lane] = 0;
    end
  endtask

  task automatic set_traffic(int kind, int load, int burst_limit, int ready);
    for (int lane = 0; lane < LANES; lane++) begin
      traffic_kind[lane] = kind;
      load_percent[lane] = load;
      max_burst[lane]    = burst_limit;
      ready_kind[lane]   = ready;
    end
  endtask

  // Power-on: both resets, released apart
  task automatic power_on();
    rst_n       = 1'b0;
    ahb_hresetn = 1'b0;
    wait_cycles(3);
    armed = 1;
    repeat (6) @(posedge hclk);
    #(DRIVE_DELAY_NS);
    ahb_hresetn = 1'b1;
    #3.1;
    rst_n = 1'b1;
    wait_cycles(8);
  endtask

  task automatic check_status(bit busy, bit core_in_reset, string what);
    logic [31:0] status;
    expect_read(ADDR_STATUS, 0, what, status);
    if (status !== {26'b0, 2'(LANES), 2'b00, core_in_reset, busy})
      fail($sformatf("%s: STATUS %h", what, status));
  endtask

  task automatic wait_core_status(bit core_in_reset);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      expect_read(ADDR_STATUS, 0, "STATUS poll", status);
      polls++;
    end while (status[1] !== core_in_reset && polls < 50);
    if (status[1] !== core_in_reset)
      fail($sformatf("STATUS core in reset never read %0d", core_in_reset));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // ---------------------------------------------------------------- workload

  task automatic test_workload();
    real lane_rate;
    real total_rate;
    real window_ns;
    int  slower;

    load_configuration(CONFIG_WORKLOAD);
    for (int lane = 0; lane < LANES; lane++)
      source.workload_list(lane, 64, pass_list[lane]);
    reset_counters();
    set_traffic(TRAFFIC_LIST, 100, 0, READY_ALWAYS);

    // Sustained window after the pipeline has filled
    measure_first = cycle + 100;
    measure_last  = measure_first + 2999;
    while (cycle <= measure_last)
      @(posedge clk);
    drain();

    window_ns  = real'(measure_last - measure_first + 1) * period_ns;
    slower     = (window_outputs[0] < window_outputs[1]) ? window_outputs[0] : window_outputs[1];
    lane_rate  = real'(slower) / window_ns;
    total_rate = real'(window_outputs[0] + window_outputs[1]) / window_ns;
    for (int lane = 0; lane < LANES; lane++)
      if (ready_low[lane] != 0)
        fail($sformatf("lane %0d: ing_ready fell %0d times in the workload", lane,
                       ready_low[lane]));
    $display("FIGURE lane_pass_rate_gps %0.4f", lane_rate);
    $display("FIGURE pass_rate_gps %0.4f", total_rate);
    $display("FIGURE pass_latency_cycles %0d", max_latency);
    $display("FIGURE workload_start_ns %0.3f", measure_start_ns);
    $display("FIGURE workload_end_ns %0.3f", measure_end_ns);
  endtask

  // ------------------------------------------------------------------ random

  task automatic random_commands(int count);
    logic [127:0] data;
    int           pick;
    int           lane;
    for (int i = 0; i < count; i++) begin
      wait_cycles(random_range(20, 200));
      lane = random_range(0, 2);
      pick = random_range(0, 3);
      case (pick)
        0: begin
          data = {random_word(), random_word(), random_word(), random_word()};
          table_write(lane == 2 ? 2'b11 : 2'(1 << lane), TABLE_SOURCE, 0, random_range(0, 7), data);
        end
        1: table_write(lane == 2 ? 2'b11 : 2'(1 << lane), TABLE_MTU, 0, random_range(0, 15),
                       128'(MTU_VALUES[random_range(0, 15)]));
        2: table_read(lane == 2 ? 1 : lane, TABLE_POLICY, 0, plan.policy_good[0]);
        default: table_write(lane == 2 ? 2'b11 : 2'(1 << lane), TABLE_BLOCK, 0, 0,
                             128'(random_range(0, 3)));
      endcase
    end
  endtask

  bit commands_running;

  task automatic test_random();
    int target;
    load_configuration(CONFIG_FULL);
    target = 2500;
    for (int phase = 0; phase < 4; phase++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        traffic_kind[lane] = TRAFFIC_RANDOM;
        load_percent[lane] = (phase == 0) ? 100 : random_range(40, 100);
        max_burst[lane]    = 0;
        ready_kind[lane]   = (phase == 0) ? READY_ALWAYS : READY_RANDOM;
      end
      commands_running = 1;
      fork
        begin
          random_commands(3);
          commands_running = 0;
        end
      join_none
      while (passes_offered[0] < target * (phase + 1) / 4 ||
             passes_offered[1] < target * (phase + 1) / 4 || commands_running)
        @(posedge clk);
    end
    drain();

    // Every exception code in each lane, and the edge cases
    for (int lane = 0; lane < LANES; lane++)
      for (int code = 0; code <= 11; code++)
        if (exception_seen[lane][code] == 0)
          fail($sformatf("lane %0d: no pass ended with exception %0d", lane, code));
    for (int ihl = 6; ihl <= 15; ihl++)
      if (seen($sformatf("outer IPv4 IHL %0d", ihl)) == 0)
        fail($sformatf("no packet with outer IHL %0d", ihl));
    foreach (required_items[i])
      if (seen(required_items[i]) == 0)
        fail($sformatf("random traffic never made: %s", required_items[i]));
  endtask

  // ---------------------------------------------------------------- commands

  task automatic focus_lists(int count);
    for (int lane = 0; lane < LANES; lane++) begin
      source.focus_list(lane, count, pass_list[lane]);
      list_next[lane] = 0;
    end
  endtask

  task automatic flow_lists(int count);
    for (int lane = 0; lane < LANES; lane++) begin
      source.flow_list(lane, count, pass_list[lane]);
      list_next[lane] = 0;
    end
  endtask

  // A table write with fresh contents for an entry that the focus traffic
  // uses, in the lanes given
  task automatic focus_change(int kind, logic [1:0] lanes, output int label);
    logic [127:0]  data;
    target_t       target;
    vni_key_t      vni;
    logic [7:0]    index;
    int            way;
    int            shadow;
    shadow    = lanes[0] ? 0 : 1;
    target    = source.targets[random_range(0, source.targets.size() - 1)];
    case (kind)
      TABLE_VNI: begin
        vni = plan.vni_present[random_range(0, 2)];
        for (way = 0; way < 3; way++) begin
          index = reference::vni_hash(vni.vni, way);
          if (latest[shadow].vni[way][index][63] &&
              latest[shadow].vni[way][index][62:39] == vni.vni)
            break;
        end
        index = reference::vni_hash(vni.vni, way);
        data  = latest[shadow].vni[way][index];
        data[28:23] = 6'(random_range(0, 63));
        table_write(lanes, TABLE_VNI, way, index, data);
      end
      TABLE_ROUTE: begin
        for (way = 0; way < 3; way++) begin
          index = reference::route_hash(target.route, way);
          if (latest[shadow].route[way][index][127:52] == {1'b1, target.route})
            break;
        end
        index = reference::route_hash(target.route, way);
        data  = latest[shadow].route[way][index];
        data[51:44] = 8'(plan.policy_good[random_range(0, plan.policy_good.size() - 1)]);
        table_write(lanes, TABLE_ROUTE, way, index, data);
      end
      TABLE_POLICY: begin
        data = latest[shadow].policy[target.policy];
        data[51:47] = {2'(random_range(0, 3)), 3'(random_range(0, 7))};
        table_write(lanes, TABLE_POLICY, 0, target.policy, data);
      end
      TABLE_SID:
        table_write(lanes, TABLE_SID, random_range(0, 3), target.list,
                    {random_word(), random_word(), random_word(), random_word()});
      TABLE_MTU:
        table_write(lanes, TABLE_MTU, 0, target.profile, 128'(random_range(1000, 1700)));
      TABLE_SOURCE:
        table_write(lanes, TABLE_SOURCE, 0, target.source,
                    {random_word(), random_word(), random_word(), random_word()});
      default:
        table_write(lanes, TABLE_BLOCK, 0, 0, 128'(latest[shadow].block_number + 2'd1));
    endcase
    label = command_label;
  endtask

  task automatic refused_transfers();
    logic [31:0]   value;
    ahb_request_t  requests [$];
    ahb_response_t responses [$];

    // Sizes other than 32 bits, reads and writes
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        requests.delete();
        requests.push_back(write_request(ADDR_DATA1, random_word()));
        requests[0].size = 3'(size);
        requests.push_back(read_request(ADDR_DATA1));
        requests[1].size = 3'(size);
        ahb_run(requests, responses);
        if (!responses[0].error || !responses[1].error)
          fail($sformatf("size %0d transfer not refused", size));
        note("refused size");
      end

    // Misaligned and unmapped addresses, read-only registers
    foreach (bad_addresses[i]) begin
      expect_write(bad_addresses[i], random_word(), 1, "bad address");
      expect_read(bad_addresses[i], 1, "bad address", value);
    end
    expect_write(ADDR_STATUS, 32'h0, 1, "STATUS is read-only");
    for (int i = 0; i < 4; i++)
      expect_write(ADDR_RDATA0 + 12'(4 * i), random_word(), 1, "RDATA is read-only");

    // Data registers read back, the refused writes changed nothing
    for (int i = 0; i < 4; i++) begin
      expect_read(ADDR_DATA0 + 12'(4 * i), 0, "DATA read", value);
      if (data_known[i] && value !== data_shadow[i])
        fail($sformatf("DATA%0d reads %h, written %h", i, value, data_shadow[i]));
    end

    // An INCR4 burst runs as four single writes
    requests.delete();
    for (int i = 0; i < 4; i++) begin
      requests.push_back(write_request(ADDR_DATA0 + 12'(4 * i), random_word()));
      requests[i].trans = (i == 0) ? TRANS_NONSEQ : TRANS_SEQ;
      requests[i].burst = 3'd3;
    end
    ahb_run(requests, responses);
    foreach (responses[i]) begin
      if (responses[i].error)
        fail("burst write refused");
      data_shadow[i] = requests[i].wdata;
      data_known[i]  = 1;
    end
    for (int i = 0; i < 4; i++) begin
      expect_read(ADDR_DATA0 + 12'(4 * i), 0, "DATA after burst", value);
      if (value !== data_shadow[i])
        fail($sformatf("DATA%0d reads %h after a burst that wrote %h", i, value, data_shadow[i]));
    end
  endtask

  // Command words that are refused, and the slave is not left busy
  task automatic refused_commands();
    logic [31:0] value;
    table_command(command_word(1'b1, 2'b00, TABLE_VNI, 0, 0), '0);
    table_command(command_word(1'b0, 2'b00, TABLE_POLICY, 0, plan.policy_good[0]), '0);
    table_command(command_word(1'b0, 2'b11, TABLE_POLICY, 0, plan.policy_good[0]), '0);
    table_command(command_word(1'b1, 2'b01, 7, 0, 0), '0);
    table_command(command_word(1'b0, 2'b10, 7, 0, 0), '0);
    table_command(command_word(1'b1, 2'b11, TABLE_MTU, 0, 16), '0);
    table_command(command_word(1'b1, 2'b01, TABLE_MTU, 0, 255), '0);
    table_command(command_word(1'b1, 2'b11, TABLE_SOURCE, 0, 8), '0);
    table_command(command_word(1'b0, 2'b10, TABLE_SOURCE, 0, 8), '0);
    table_command(command_word(1'b1, 2'b11, TABLE_BLOCK, 0, 1), '0);
    check_status(0, 0, "after refused commands");
    if (command_known) begin
      expect_read(ADDR_CMD, 0, "CMD read", value);
      if (value !== command_shadow)
        fail($sformatf("CMD reads %h, last accepted %h", value, command_shadow));
    end
  endtask

  // RDATA holds the last read's result through later writes
  task automatic check_read_data_kept();
    logic [31:0] value;
    for (int i = 0; i < 4; i++) begin
      expect_read(ADDR_RDATA0 + 12'(4 * i), 0, "RDATA read", value);
      if (value !== last_read[32*i +: 32])
        fail($sformatf("RDATA%0d reads %h, the last read returned %h", i, value,
                       last_read[32*i +: 32]));
    end
    note("read data kept");
  endtask

  // A second CMD and a DATA write while the first is busy are refused, and
  // the first writes the data it was given.
  task automatic busy_refusals(bit back_to_back);
    ahb_request_t  trailing [$];
    ahb_response_t responses [$];
    bit            accepted;
    logic [127:0]  data;
    logic [127:0]  result;
    logic [31:0]   command;
    int            index;
    index   = plan.policy_good[1];
    data    = latest[0].policy[index];
    data[49:47] = data[49:47] + 3'd1;
    command = command_word(1'b1, 2'b11, TABLE_POLICY, 0, index);
    if (back_to_back) begin
      // DATA0 in the cycle after the CMD write
      trailing.push_back(write_request(ADDR_DATA0, ~data[31:0]));
      command_start(command, data, trailing, accepted, responses);
      if (accepted && !responses[0].error)
        fail("DATA0 write right after CMD was not refused");
      note("data write right after a command");
    end
    else begin
      // A second CMD, a DATA write and a STATUS read follow the first CMD
      trailing.push_back(write_request(ADDR_CMD,
                                       command_word(1'b1, 2'b01, TABLE_POLICY, 0, index)));
      trailing.push_back(write_request(ADDR_DATA1, ~data[63:32]));
      trailing.push_back(read_request(ADDR_STATUS));
      command_start(command, data, trailing, accepted, responses);
      if (accepted && (!responses[0].error || !responses[1].error ||
                       responses[2].rdata[0] !== 1'b1))
        fail($sformatf("while busy: CMD %s, DATA1 %s, STATUS %h",
                       responses[0].error ? "ERROR" : "OKAY",
                       responses[1].error ? "ERROR" : "OKAY", responses[2].rdata));
      note("command while busy");
    end
    command_finish(result);
    table_read(0, TABLE_POLICY, 0, index);
    table_read(1, TABLE_POLICY, 0, index);
  endtask

  task automatic read_every_table();
    route_key_t route;
    int         way;
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (plan.vni_present[i])
        if (i < 2)
          for (way = 0; way < 4; way++)
            table_read(lane, TABLE_VNI, way, reference::vni_hash(plan.vni_present[i].vni, way));
      route = plan.route_present[lane];
      for (way = 0; way < 4; way++)
        table_read(lane, TABLE_ROUTE, way,
                   reference::route_hash(traffic_plan::route_key(route), way));
      table_read(lane, TABLE_POLICY, 0, plan.policy_good[lane]);
      table_read(lane, TABLE_POLICY, 0, plan.policy_bad[0]);
      for (way = 0; way < 4; way++)
        table_read(lane, TABLE_SID, way, int'(latest[lane].policy[plan.policy_good[lane]][62:55]));
      table_read(lane, TABLE_BLOCK, 0, 0);
    end
  endtask

  // Every MTU profile and source address, including those that no policy
  // of the plan selects
  task automatic read_every_register();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int profile = 0; profile < 16; profile++)
        table_read(lane, TABLE_MTU, 0, profile);
      for (int source = 0; source < 8; source++)
        table_read(lane, TABLE_SOURCE, 0, source);
    end
  endtask

  // An index that no lookup of the plan reads in any way, or for the SID
  // table a list that no policy reaches
  function automatic int unused_index(int table_id);
    bit         used   [256];
    vni_key_t   vnis   [$];
    route_key_t routes [$];
    vnis   = {plan.vni_present, plan.vni_absent};
    routes = {plan.route_present, plan.route_absent};
    for (int i = 0; i < 256; i++)
      used[i] = 0;
    for (int way = 0; way < 4; way++)
      case (table_id)
        TABLE_VNI:
          foreach (vnis[i])
            used[reference::vni_hash(vnis[i].vni, way)] = 1;
        TABLE_ROUTE:
          foreach (routes[i])
            used[reference::route_hash(traffic_plan::route_key(routes[i]), way)] = 1;
        default:
          for (int i = 0; i < 256; i++)
            used[i] = used[i] | latest[0].sid_written[way][i];
      endcase
    for (int i = 255; i >= 0; i--)
      if (!used[i])
        return i;
    return -1;
  endfunction

  // Random contents that differ, in the bits a read returns, from what the
  // four ways hold at the index
  function automatic logic [127:0] distinct_entry(int table_id, int index);
    logic [127:0] data;
    logic [127:0] care;
    bit           clash;
    care = ~ignored_bits(table_id);
    if (table_id == TABLE_VNI)
      care[127:64] = '0;
    do begin
      data  = random_address();
      clash = 0;
      for (int way = 0; way < 4; way++)
        if (((data ^ latest[0].read_entry(table_id, way, index)) & care) == '0)
          clash = 1;
    end while (clash);
    return data;
  endfunction

  // A write to one way leaves the other three ways at its index as they
  // were. The ways are written upwards and then downwards, so that every
  // way is followed by a write to another, and read back in both lanes.
  task automatic ways_at_one_index();
    int tables [3] = '{TABLE_VNI, TABLE_ROUTE, TABLE_SID};
    int index;
    int way;
    foreach (tables[i]) begin
      index = unused_index(tables[i]);
      if (index < 0) begin
        fail($sformatf("table %0d: no index free of lookups", tables[i]));
        continue;
      end
      for (int round = 0; round < 2; round++) begin
        for (int step = 0; step < 4; step++) begin
          way = (round == 0) ? step : 3 - step;
          table_write(2'b11, tables[i], way, index, distinct_entry(tables[i], index));
        end
        for (int lane = 0; lane < LANES; lane++)
          for (way = 0; way < 4; way++)
            table_read(lane, tables[i], way, index);
      end
    end
    note("four ways at one index");
  endtask

  // VNI writes at full load of pass one. The token makes its own slot, and a
  // one-cycle deparser stall follows at a delay that steps from write to
  // write, so that the token is held in the stage before the macro read
  // while a pass 1 waits in the read stage. Each way in turn gets a tenant of
  // its own for the traffic, in slots that no other key reads. Each write
  // then gives another entry of that way its own contents again, so the
  // passes see no change unless a write lands on the wrong index.
  task automatic stalled_vni_writes();
    vni_key_t vni;
    int       home;
    int       index;
    int       others [$];
    packet_t  packet;

    for (int way = 0; way < 4; way++) begin
      // Tenant in this way
      vni.vrf         = plan.vni_present[1].vrf;
      vni.prefix_code = plan.vni_present[1].prefix_code;
      do
        vni.vni = 24'(random_word());
      while (plan.vni_known(vni.vni) || vni.vni == 24'hFFFFFF ||
             latest[0].vni_written[way][reference::vni_hash(vni.vni, way)]);
      home = reference::vni_hash(vni.vni, way);
      for (int other = 0; other < 4; other++) begin
        index = reference::vni_hash(vni.vni, other);
        if (other == way)
          table_write(2'b11, TABLE_VNI, way, home,
                      {64'b0, vni_entry(1'b1, vni.vni, vni.vrf, vni.prefix_code)});
        else if (!latest[0].vni_written[other][index])
          table_write(2'b11, TABLE_VNI, other, index, '0);
      end

      // Traffic of that tenant alone
      for (int lane = 0; lane < LANES; lane++)
        pass_list[lane] = {};
      for (int i = 0; i < 8; i++) begin
        packet = packets::build(packets::random_shape(vni.vni, {random_word(), random_word()},
                                                      1'(i % 2)));
        for (int lane = 0; lane < LANES; lane++)
          pass_list[lane].push_back(packets::first_pass(packet));
      end
      for (int lane = 0; lane < LANES; lane++)
        list_next[lane] = 0;
      set_traffic(TRAFFIC_LIST, 100, 0, READY_SLOT);

      // Unchanged rewrites of the way's other entries
      others.delete();
      for (int i = 0; i < 256; i++)
        if (i != home && latest[0].vni_written[way][i] && latest[1].vni_written[way][i] &&
            latest[0].vni[way][i] === latest[1].vni[way][i])
          others.push_back(i);
      for (int delay = 0; delay < 3; delay++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          slot_delay[lane] = delay;
          slot_stall[lane] = 1;
        end
        index = others[random_range(0, others.size() - 1)];
        table_write(2'b11, TABLE_VNI, way, index, {64'b0, latest[0].vni[way][index]});
      end
      note($sformatf("VNI writes under stalls in way %0d", way));
    end
    drain();
  endtask

  // Table writes during traffic, each in one lane or both. A change is seen
  // on both sides in a lane when passes taken between the CMD write and the
  // end of the command saw the old entry and then the new one.
  function automatic bit both_sides(int label, int lane);
    return evidence_old.exists(label * LANES + lane) && evidence_new.exists(label * LANES + lane);
  endfunction

  // Every table in turn. At least a quarter of the lane changes must show
  // both sides, or the traffic missed their entries.
  task automatic ordered_changes(int rounds, string what);
    int labels [$];
    int masks  [$];
    int label;
    int shown;
    int addressed;
    for (int i = 0; i < rounds; i++) begin
      masks.push_back((i % 3) + 1);
      focus_change(i % 7, 2'(masks[i]), label);
      labels.push_back(label);
      wait_cycles(random_range(5, 60));
    end
    wait_cycles(100);
    shown     = 0;
    addressed = 0;
    foreach (labels[i])
      for (int lane = 0; lane < LANES; lane++)
        if (masks[i][lane]) begin
          addressed++;
          if (both_sides(labels[i], lane))
            shown++;
        end
    $display("%s: %0d of %0d lane changes seen on both sides", what, shown, addressed);
    if (shown * 4 < addressed || shown == 0)
      fail($sformatf("%s: too few changes were seen by passes on both sides", what));
  endtask

  // MTU profile and source address changes under traffic of one flow, in
  // each lane alone and in both. Each kind must show both sides in each lane.
  task automatic ordered_register_changes();
    int labels [$];
    int kinds  [$];
    int masks  [$];
    int label;
    bit shown  [2][LANES];
    for (int i = 0; i < 8; i++) begin
      kinds.push_back((i % 2 == 0) ? TABLE_MTU : TABLE_SOURCE);
      masks.push_back((i / 2) % 3 + 1);
      focus_change(kinds[i], 2'(masks[i]), label);
      labels.push_back(label);
      wait_cycles(random_range(20, 60));
    end
    wait_cycles(100);
    for (int kind = 0; kind < 2; kind++)
      for (int lane = 0; lane < LANES; lane++)
        shown[kind][lane] = 0;
    foreach (labels[i])
      for (int lane = 0; lane < LANES; lane++)
        if (masks[i][lane] && both_sides(labels[i], lane))
          shown[kinds[i] == TABLE_MTU ? 0 : 1][lane] = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!shown[0][lane])
        fail($sformatf("lane %0d: no MTU profile change was seen on both sides", lane));
      if (!shown[1][lane])
        fail($sformatf("lane %0d: no source address change was seen on both sides", lane));
    end
    note("MTU and source ordering");
  endtask

  task automatic test_commands();
    load_configuration(CONFIG_FULL);
    refused_transfers();
    refused_commands();
    read_every_table();
    read_every_register();
    ways_at_one_index();

    // Changes under 85% load, no bubble needed
    focus_lists(16);
    set_traffic(TRAFFIC_LIST, 85, 20, READY_ALWAYS);
    reset_counters();
    wait_cycles(50);
    ordered_changes(21, "85% load");
    for (int lane = 0; lane < LANES; lane++)
      if (ready_low[lane] != 0)
        fail($sformatf("lane %0d: ing_ready fell %0d times at 85%% load", lane, ready_low[lane]));

    // Busy refusals, with the token held back by full load
    set_traffic(TRAFFIC_LIST, 100, 0, READY_ALWAYS);
    busy_refusals(1);
    busy_refusals(0);
    refused_commands();
    read_every_table();

    // Full load: the token makes its own slot
    set_traffic(TRAFFIC_LIST, 100, 0, READY_ALWAYS);
    wait_cycles(20);
    // The token can start its wait about ten cycles after the CMD address
    // phase, once the request has crossed.
    for (int i = 0; i < 3; i++) begin
      int label;
      int delay;
      reset_counters();
      focus_change(TABLE_MTU, 2'(i + 1), label);
      wait_cycles(20);
      for (int lane = 0; lane < LANES; lane++) begin
        delay = int'((ready_low_at[lane] - pending_time) / period_ns);
        if (ready_low[lane] != ((i + 1) >> lane & 1))
          fail($sformatf("lane %0d: ing_ready fell %0d times for one command at full load", lane,
                         ready_low[lane]));
        else if (ready_low[lane] == 1 && (delay < SLOT_WAIT || delay > SLOT_WAIT + 24))
          fail($sformatf("lane %0d: slot made %0d cycles after the CMD write", lane, delay));
        else if (ready_low[lane] == 1)
          $display("lane %0d: slot made %0d cycles after the CMD write", lane, delay);
      end
    end

    check_read_data_kept();

    // Changes with deparser stalls
    set_traffic(TRAFFIC_LIST, 85, 20, READY_RANDOM);
    ordered_changes(14, "85% load with stalls");
    drain();

    // VNI writes at full load, a short stall after each slot
    stalled_vni_writes();
  endtask

  // -------------------------------------------------------------- core reset

  task automatic core_reset_pulse(int cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    wait_cycles(cycles);
    #(period_ns * 0.6);
    rst_n = 1'b1;
  endtask

  task automatic test_core_reset();
    ahb_request_t  none [$];
    ahb_response_t responses [$];
    bit            accepted;
    logic [127:0]  result;
    logic [127:0]  data;
    int            label;
    int            source_index;

    load_configuration(CONFIG_FULL);
    focus_lists(16);

    // Mid-traffic, with passes offered through the reset
    set_traffic(TRAFFIC_LIST, 100, 0, READY_RANDOM);
    wait_cycles(300);
    core_reset_pulse(12);
    wait_cycles(300);
    set_traffic(TRAFFIC_RANDOM, 90, 0, READY_ALWAYS);
    wait_cycles(200);
    core_reset_pulse(3);
    wait_cycles(200);

    // A CMD while the core is in reset is refused
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    wait_core_status(1);
    core_reset_status = 1;
    check_status(0, 1, "core in reset");
    table_write(2'b11, TABLE_MTU, 0, 3, 128'd1400);
    core_reset_status = 0;
    #(period_ns * 0.45);
    rst_n = 1'b1;
    wait_core_status(0);
    note("command during core reset");

    // Mid-command: the token waits for a slot at full load when the reset
    // cancels it, and the command runs again after the reset.
    set_traffic(TRAFFIC_LIST, 100, 0, READY_ALWAYS);
    wait_cycles(50);
    data = {random_word(), random_word(), random_word(), random_word()};
    source_index = int'(latest[0].policy[plan.policy_good[0]][49:47]);
    command_start(command_word(1'b1, 2'b11, TABLE_SOURCE, 0, source_index), data, none, accepted,
                  responses);
    wait_cycles(12);
    core_reset_pulse(4);
    command_finish(result);
    note("core reset in mid-command");
    wait_cycles(100);
    table_read(0, TABLE_SOURCE, 0, source_index);
    table_read(1, TABLE_SOURCE, 0, source_index);
    focus_change(TABLE_MTU, 2'b11, label);
    drain();
    if (seen("core reset") < 4)
      fail("fewer core resets than planned");
  endtask

  // ------------------------------------------------------------ fabric reset

  // Returns just after an hclk edge, where the caller releases the reset
  task automatic fabric_reset_pulse(int cycles);
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    ahb_hresetn = 1'b0;
    drive_idle();
    repeat (cycles) @(posedge hclk);
    #(DRIVE_DELAY_NS);
  endtask

  // During reset the slave answers OKAY at once and takes nothing.
  task automatic check_reset_bus(int cycles);
    repeat (cycles) begin
      @(posedge hclk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("hreadyout %b hresp %b during fabric reset", ahb_hreadyout, ahb_hresp));
    end
  endtask

  task automatic test_fabric_reset();
    ahb_request_t  none [$];
    ahb_request_t  requests [$];
    ahb_response_t responses [$];
    bit            accepted;
    logic [127:0]  result;
    logic [127:0]  data;
    logic [127:0]  second;
    logic [31:0]   value;
    int            index;
    int            other;
    bit            refused;

    load_configuration(CONFIG_FULL);
    focus_lists(16);
    set_traffic(TRAFFIC_LIST, 100, 0, READY_RANDOM);
    wait_cycles(200);

    // Mid-traffic: a write during the reset is not taken, and a read in the
    // first cycle after the reset returns the data register as it was.
    expect_write(ADDR_DATA0, 32'hA5A5_0001, 0, "DATA0 before reset");
    expect_write(ADDR_DATA1, 32'h1111_0000, 0, "DATA1 before reset");
    fabric_reset_pulse(1);
    drive_address(write_request(ADDR_DATA0, 32'h0));
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    ahb_hwdata = 32'h5A5A_0002;
    drive_idle();
    check_reset_bus(4);
    #(DRIVE_DELAY_NS);
    ahb_hresetn = 1'b1;
    drive_address(read_request(ADDR_DATA0));
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    drive_idle();
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'hA5A5_0001)
      fail($sformatf("first read after fabric reset: ready %b resp %b DATA0 %h, written %h",
                     ahb_hreadyout, ahb_hresp, ahb_hrdata, 32'hA5A5_0001));
    note("fabric reset mid-traffic");

    // A write in the first cycle after the reset either acts or is refused
    // while STATUS busy still shows the core's state crossing back.
    fabric_reset_pulse(3);
    ahb_hresetn = 1'b1;
    drive_address(write_request(ADDR_DATA1, 32'h0));
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    ahb_hwdata = 32'hC3C3_0003;
    drive_idle();
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    refused = (ahb_hresp === 1'b1);
    expect_read(ADDR_DATA1, 0, "DATA1 after reset", value);
    if (value !== (refused ? 32'h1111_0000 : 32'hC3C3_0003))
      fail($sformatf("DATA1 reads %h after a first write that got %s", value,
                     refused ? "ERROR" : "OKAY"));
    if (!refused) begin
      data_shadow[1] = 32'hC3C3_0003;
      data_known[1]  = 1;
    end
    note(refused ? "first write after fabric reset refused" : "first write after fabric reset");
    check_status(0, 0, "STATUS after the first write");

    // A STATUS read in the first cycle after the reset. Busy and core in
    // reset may still show the synchronisers' reset state, but must clear.
    fabric_reset_pulse(3);
    ahb_hresetn = 1'b1;
    drive_address(read_request(ADDR_STATUS));
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    drive_idle();
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 ||
        ahb_hrdata[31:2] !== {26'b0, 2'(LANES), 2'b00})
      fail($sformatf("first STATUS read after fabric reset: ready %b resp %b data %h",
                     ahb_hreadyout, ahb_hresp, ahb_hrdata));
    check_status(0, 0, "STATUS after fabric reset");

    // Mid-command: the token waits for a slot at full load when the fabric
    // is reset. Busy holds until the core finishes, and writes are refused.
    set_traffic(TRAFFIC_LIST, 100, 0, READY_ALWAYS);
    wait_cycles(30);
    index = int'(latest[0].policy[plan.policy_good[0]][46:43]);
    data  = 128'(random_range(1000, 1600));
    command_start(command_word(1'b1, 2'b11, TABLE_MTU, 0, index), data, none, accepted, responses);
    wait_cycles(14);
    fabric_reset_pulse(2);
    ahb_hresetn = 1'b1;
    drive_address(read_request(ADDR_STATUS));
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    drive_idle();
    @(posedge hclk);
    if (ahb_hrdata[0] !== 1'b1)
      fail($sformatf("STATUS %h in the first cycle after a fabric reset in mid-command",
                     ahb_hrdata));
    expect_write(ADDR_DATA0, random_word(), 1, "DATA0 while the core finishes");
    expect_write(ADDR_CMD, command_word(1'b1, 2'b11, TABLE_MTU, 0, 0), 1,
                 "CMD while the core finishes");
    command_finish(result);
    note("fabric reset mid-command");

    // The next command writes its own data; the earlier entry keeps its own
    other  = (index + 1) % 16;
    second = 128'(random_range(1000, 1600));
    for (int i = 0; i < 4; i++)
      data_known[i] = 0;
    table_write(2'b11, TABLE_MTU, 0, other, second);
    for (int lane = 0; lane < LANES; lane++) begin
      table_read(lane, TABLE_MTU, 0, index);
      table_read(lane, TABLE_MTU, 0, other);
    end
    set_traffic(TRAFFIC_RANDOM, 80, 0, READY_RANDOM);
    wait_cycles(300);
    drain();
  endtask

  // ------------------------------------------------------------------ review

  // Sends the same passes in both lanes in one cycle, and returns the
  // model's results for lane 0 and lane 1 at that point.
  task automatic both_lanes(pass_input_t pass);
    do @(posedge clk); while (directed[0].size() != 0 || directed[1].size() != 0);
    directed[0].push_back(pass);
    directed[1].push_back(pass);
  endtask

  task automatic test_review();
    packet_t     packet;
    shape_t      shape;
    pass_input_t first;
    pass_input_t second;
    pass_input_t third;
    result_t     result;
    result_t     ipv4_result;
    result_t     ipv6_result;
    logic [28:0] count;

    plan.build(CONFIG_FULL);

    // R7: one tenant, /16, IPv4 32.1.9.9 and IPv6 2001:4860::8888 share
    // their masked bits, and each family has its own route.
    plan.add_vni(24'h00A007, 10'd7, 6'd15);
    plan.add_policy(240, 1'b1, 8'd100, 1, 1, 1, 1);
    plan.add_policy(241, 1'b1, 8'd101, 1, 4, 2, 1);
    plan.add_route(1'b0, 10'd7, 6'd15, 64'h2001_0909_0000_0000, 240);
    plan.add_route(1'b1, 10'd7, 6'd15, 64'h2001_4860_0000_0000, 241);
    plan.fill();
    foreach (plan.writes[i])
      table_write(2'b11, plan.writes[i].table_id, plan.writes[i].way, plan.writes[i].index,
                  plan.writes[i].data);

    shape = packets::random_shape(24'h00A007, 64'h2001_0909_0000_0000, 1'b0);
    packet = packets::build(shape);
    first  = packets::first_pass(packet);
    result = reference::pass_one(latest[0], first.window, first.meta);
    second = packets::next_pass(packet.frame, result);
    ipv4_result = reference::pass_two(latest[0], second.window, second.meta);
    both_lanes(second);
    shape = packets::random_shape(24'h00A007, 64'h2001_4860_0000_0000, 1'b1);
    packet = packets::build(shape);
    first  = packets::first_pass(packet);
    result = reference::pass_one(latest[0], first.window, first.meta);
    second = packets::next_pass(packet.frame, result);
    ipv6_result = reference::pass_two(latest[0], second.window, second.meta);
    both_lanes(second);
    if (result_exception(ipv4_result) != 0 || result_exception(ipv6_result) != 0 ||
        ipv4_result.length == ipv6_result.length)
      fail("R7: the two families did not take their own policies in the model");
    note("R7 families");

    // R3: two outer tags, IPv6 outer, inner IPv6 TCP, with and without an
    // inner tag
    for (int tags = 0; tags < 2; tags++) begin
      route_key_t route;
      shape = packets::random_shape(plan.vni_present[2].vni, 64'b0, 1'b1);
      void'(plan.pick_route(plan.vni_present[2], 1'b1, 0, route));
      shape.destination = plan.packet_destination(route);
      shape.outer_tags  = 2;
      shape.outer_ipv6  = 1;
      shape.inner_tags  = tags;
      shape.inner_tcp   = 1;
      packet = packets::build(shape);
      first  = packets::first_pass(packet);
      result = reference::pass_one(latest[0], first.window, first.meta);
      if (result.meta[63:62] != 2'd2 || result.consumed != 8'(92 + 4 * tags) ||
          result.meta[21:14] != reference::flow_hash(shape.source_port, shape.vni))
        fail("R3: the model does not parse two tags, IPv6 outer and inner IPv6 TCP");
      both_lanes(first);
      both_lanes(packets::next_pass(packet.frame, result));
      note("R3 packet");
    end

    // Fragment identification: both lanes, block number 2 then 1
    table_write(2'b11, TABLE_BLOCK, 0, 0, 128'd2);
    for (int round = 0; round < 2; round++) begin
      route_key_t route;
      void'(plan.pick_route(plan.vni_present[1], 1'b0, 0, route));
      packet = packets::build(packets::random_shape(plan.vni_present[1].vni,
                                                    plan.packet_destination(route), 1'b0));
      first  = packets::first_pass(packet);
      result = reference::pass_one(latest[0], first.window, first.meta);
      second = packets::next_pass(packet.frame, result);
      second.meta[13:0] = 14'(9000);
      result = reference::pass_two(latest[0], second.window, second.meta);
      third  = packets::next_pass(packets::window_frame(second.window), result);
      third.meta[63:62] = 2'd3;
      third.meta[57:44] = 14'(1500);
      count = '0;
      ipv4_result = reference::pass_three(latest[0], 0, count, third.window, third.meta);
      ipv6_result = reference::pass_three(latest[1], 1, count, third.window, third.meta);
      if (get_byte(ipv4_result.window, ipv4_result.consumed + 4) !=
          8'(round == 0 ? 8'h80 : 8'h40) ||
          get_byte(ipv6_result.window, ipv6_result.consumed + 4) !=
          8'(round == 0 ? 8'hA0 : 8'h60))
        fail("fragment identification in the model lacks the block number or lane");
      both_lanes(third);
      both_lanes(third);
      wait_cycles(30);
      table_write(2'b11, TABLE_BLOCK, 0, 0, 128'd1);
      note("fragment identification");
    end
    wait_cycles(40);
    for (int lane = 0; lane < LANES; lane++)
      if (fragment_sent[lane] != 4)
        fail($sformatf("lane %0d: %0d fragmented passes counted, 4 sent", lane,
                       fragment_sent[lane]));

    // Lowest way wins
    if (plan.duplicate_vni) begin
      route_key_t route;
      vni_key_t   duplicate;
      duplicate = plan.vni_present[0];
      void'(plan.pick_route(duplicate, 1'b0, 0, route));
      packet = packets::build(packets::random_shape(duplicate.vni, plan.packet_destination(route),
                                                    1'b0));
      both_lanes(packets::first_pass(packet));
      note("lowest way");
    end

    // The ordering of MTU and source changes in both lanes, then R8, at 85%
    flow_lists(24);
    set_traffic(TRAFFIC_LIST, 85, 20, READY_ALWAYS);
    reset_counters();
    wait_cycles(50);
    ordered_register_changes();
    focus_lists(12);
    wait_cycles(50);
    ordered_changes(14, "R8 at 85% load");
    for (int lane = 0; lane < LANES; lane++)
      if (ready_low[lane] != 0)
        fail($sformatf("lane %0d: ing_ready fell %0d times at 85%% load", lane, ready_low[lane]));

    // Refused command words and R4
    traffic_off();
    refused_commands();
    busy_refusals(1);
    drain();
  endtask

  // --------------------------------------------------------- length overflow

  localparam logic [23:0] LIMIT_VNI   = 24'h5A0321;
  localparam logic [9:0]  LIMIT_VRF   = 10'd321;
  localparam logic [5:0]  LIMIT_CODE  = 6'd23;
  localparam logic [1:0]  LIMIT_BLOCK = 2'd2;

  traffic_plan limit_plan;

  // Lane 0 alone: policy 5 with one SID at list 100 and MTU profile 1
  // (1,500) for IPv4, policy 6 with four SIDs at list 104 and profile 2
  // (9,000) for IPv6, both routes in one tenant
  task automatic load_limit_tables();
    limit_plan = new();
    limit_plan.add_policy(5, 1'b1, 8'd100, 1, 1, 0, 1);
    limit_plan.add_policy(6, 1'b1, 8'd104, 1, 4, 1, 2);
    limit_plan.add_vni(LIMIT_VNI, LIMIT_VRF, LIMIT_CODE);
    limit_plan.add_route(1'b0, LIMIT_VRF, LIMIT_CODE, 64'h0A05_0700_0000_0000, 5);
    limit_plan.add_route(1'b1, LIMIT_VRF, LIMIT_CODE, 64'h2001_0D00_0000_0000, 6);
    limit_plan.write(TABLE_MTU, 0, 1, 128'd1500);
    limit_plan.write(TABLE_MTU, 0, 2, 128'd9000);
    limit_plan.write(TABLE_SOURCE, 0, 0, random_address());
    limit_plan.write(TABLE_SOURCE, 0, 1, random_address());
    limit_plan.write(TABLE_BLOCK, 0, 0, 128'(LIMIT_BLOCK));
    limit_plan.fill();
    foreach (limit_plan.writes[i])
      table_write(2'b01, limit_plan.writes[i].table_id, limit_plan.writes[i].way,
                  limit_plan.writes[i].index, limit_plan.writes[i].data);
  endtask

  // Pass 1 of a tenant packet with the smallest headers (strip length 64)
  function automatic pass_input_t limit_first_pass(logic family, int inner_length,
                                                   output packet_t packet);
    shape_t      shape;
    pass_input_t first;
    shape            = packets::minimum_shape(LIMIT_VNI,
                         limit_plan.packet_destination(limit_plan.route_present[family]));
    shape.inner_ipv6 = family;
    packet           = packets::build(shape);
    first            = packets::first_pass(packet);
    first.meta[61:48] = 14'(packet.strip + inner_length);
    return first;
  endfunction

  // The bench compares every pass with the model, and this holds the model
  // to the outcome that each directed case was written for.
  function automatic void expect_outcome(result_t result, int next_pass, logic [3:0] code,
                                         string what);
    if (int'(result.meta[63:62]) != next_pass || result_exception(result) != code)
      fail($sformatf("%s: the model gives next pass %0d and code %0d, not %0d and %0d", what,
                     result.meta[63:62], result_exception(result), next_pass, code));
  endfunction

  task automatic send_lane0(pass_input_t pass);
    directed[0].push_back(pass);
  endtask

  // A directed pass 3 on lane 0, held to its intended outcome
  task automatic send_pass_three(pass_input_t pass, logic [28:0] count, logic [3:0] code, string what);
    result_t result;
    result = reference::pass_three(latest[0], 0, count, pass.window, pass.meta);
    expect_outcome(result, 0, code, what);
    send_lane0(pass);
  endtask

  // The pass-3 total length, new length + 8, fills its 14 bits at a new
  // length of 16,375. Pass 1 needs no such limit, because its inner length
  // is the 14-bit packet length less the strip length, and the truncated
  // check keeps it from going below 0. The payload lengths of passes 2 and 3
  // stay below 16,383 in their 16-bit fields.
  task automatic test_length_overflow();
    int            new_lengths [3] = '{16375, 16376, 16380};
    int            inner_lengths [4];
    packet_t       packet;
    pass_input_t   first;
    pass_input_t   second;
    pass_input_t   third;
    pass_input_t   variant;
    result_t       result;
    logic [28:0]   count;
    int            push_length;
    int            new_length;
    int            overflows;

    load_limit_tables();
    count     = '0;
    overflows = 0;
    for (int family = 0; family < 2; family++) begin
      push_length = family ? 112 : 64;
      third       = '0;
      foreach (new_lengths[i])
        inner_lengths[i] = new_lengths[i] - push_length;
      inner_lengths[3] = 16383 - 64;
      foreach (inner_lengths[i]) begin
        // Pass 1 up to the largest packet length
        first  = limit_first_pass(1'(family), inner_lengths[i], packet);
        result = reference::pass_one(latest[0], first.window, first.meta);
        expect_outcome(result, 2, EXC_NONE, "pass 1");
        if (int'(result.meta[13:0]) != inner_lengths[i])
          fail($sformatf("pass 1: the model gives inner length %0d", result.meta[13:0]));
        send_lane0(first);

        // Pass 2 on both sides of the limit
        second     = packets::next_pass(packet.frame, result);
        result     = reference::pass_two(latest[0], second.window, second.meta);
        new_length = inner_lengths[i] + push_length;
        if (new_length > 16375) begin
          expect_outcome(result, 0, EXC_LENGTH_OVERFLOW, $sformatf("new length %0d", new_length));
          overflows++;
        end
        else
          expect_outcome(result, 3, EXC_NONE, $sformatf("new length %0d", new_length));
        send_lane0(second);
        note($sformatf("pass 2 new length %0d", new_length));
        if (new_length > 16375)
          continue;

        // Its pass 3
        third  = packets::next_pass(packets::window_frame(second.window), result);
        result = reference::pass_three(latest[0], 0, count, third.window, third.meta);
        expect_outcome(result, 0, EXC_NONE, $sformatf("pass 3 of new length %0d", new_length));
        if (int'(result.meta[35:22]) != new_length + 8)
          fail($sformatf("pass 3: the model gives total length %0d", result.meta[35:22]));
        send_lane0(third);
      end

      // Pass 3 inputs made from the pass 3 at the limit
      variant = third;
      variant.meta[43:30] = 14'd16376;
      send_pass_three(variant, count, EXC_LENGTH_OVERFLOW, "pass 3 new length 16,376");
      variant.meta[43:30] = 14'd16380;
      send_pass_three(variant, count, EXC_LENGTH_OVERFLOW, "pass 3 new length 16,380");

      // Length overflow wins over a malformed SRH and a small MTU
      variant = third;
      variant.window = reference::put_byte(variant.window, 42, 8'd5);
      send_pass_three(variant, count, EXC_SRH_MALFORMED, "malformed SRH at new length 16,375");
      variant.meta[43:30] = 14'd16376;
      send_pass_three(variant, count, EXC_LENGTH_OVERFLOW, "malformed SRH at new length 16,376");
      variant = third;
      variant.meta[57:44] = 14'(push_length + 15);
      send_pass_three(variant, count, EXC_MTU_TOO_SMALL, "small MTU at new length 16,375");
      variant.meta[43:30] = 14'd16376;
      send_pass_three(variant, count, EXC_LENGTH_OVERFLOW, "small MTU at new length 16,376");
      overflows += 4;

      // Largest fragment
      variant = third;
      variant.meta[57:44] = 14'd16383;
      result = reference::pass_three(latest[0], 0, count, variant.window, variant.meta);
      expect_outcome(result, 0, EXC_NONE, "pass 3 MTU 16,383");
      if (get_half(result.window, 4) != 16'(push_length + 8 - 40 + int'(result.meta[57:44])))
        fail("pass 3 MTU 16,383: the model's payload length");
      send_lane0(variant);
    end
    drain();

    if (exception_seen[0][EXC_LENGTH_OVERFLOW] != overflows)
      fail($sformatf("lane 0: %0d passes with length overflow, %0d sent",
                     exception_seen[0][EXC_LENGTH_OVERFLOW], overflows));
    note("length overflow at passes 2 and 3");
  endtask

  // ---------------------------------------------------------- identification

  // Twenty fragmented packets, a core reset with the lane idle, then twenty
  // more. The count carries on through the reset from wherever it started.
  task automatic test_identification();
    packet_t     packet;
    pass_input_t first;
    pass_input_t second;
    result_t     result;
    logic [28:0] start;
    logic [31:0] identification;
    logic [31:0] sent [$];

    load_limit_tables();
    identification_log[0].delete();
    for (int group = 0; group < 2; group++) begin
      for (int i = 0; i < 20; i++) begin
        first  = limit_first_pass(1'b0, random_range(1500, 9000), packet);
        result = reference::pass_one(latest[0], first.window, first.meta);
        second = packets::next_pass(packet.frame, result);
        result = reference::pass_two(latest[0], second.window, second.meta);
        expect_outcome(result, 3, EXC_NONE, "identification packet");
        send_lane0(packets::next_pass(packets::window_frame(second.window), result));
      end
      drain();
      if (group == 0)
        core_reset_pulse(3);
      wait_cycles(20);
    end

    sent = identification_log[0];
    if (sent.size() != 40)
      fail($sformatf("lane 0: %0d identifications, 40 sent", sent.size()));
    else begin
      start = sent[0][28:0];
      foreach (sent[i]) begin
        identification = sent[i];
        if (identification !== {LIMIT_BLOCK, 1'b0, 29'(start + 29'(i))})
          fail($sformatf("identification %0d is %h, expected %h", i, identification,
                         {LIMIT_BLOCK, 1'b0, 29'(start + 29'(i))}));
      end
      $display("identifications %h to %h across the core reset", sent[0], sent[39]);
    end
    note("identification across a core reset");
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    errors            = 0;
    cycle             = 0;
    armed             = 0;
    max_latency       = 0;
    measure_first     = -1;
    measure_last      = -1;
    measure_start_ns  = 0;
    measure_end_ns    = 0;
    reset_edges       = 0;
    release_edges     = 0;
    command_label     = 0;
    command_known     = 0;
    command_pending   = 0;
    core_reset_status = 0;
    last_read         = '0;
    ahb_transfers     = 0;
    command_job_kind  = 0;
    scan_en           = 1'b0;
    test_mode         = 1'b0;
    scan_in           = '0;
    ahb_hsel          = 1'b0;
    ahb_haddr         = '0;
    ahb_htrans        = TRANS_IDLE;
    ahb_hwrite        = 1'b0;
    ahb_hsize         = 3'd2;
    ahb_hburst        = 3'd0;
    ahb_hprot         = 4'd0;
    ahb_hwdata        = '0;
    for (int i = 0; i < 4; i++) begin
      data_known[i]  = 0;
      data_shadow[i] = '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      ing_valid[lane]       = 1'b0;
      ing_window[lane]      = '0;
      ing_meta[lane]        = '0;
      dep_ready[lane]       = 1'b1;
      latest[lane]          = new();
      committed[lane]       = new();
      candidate_built[lane] = 0;
      fragment_count[lane]  = '0;
      fragment_known[lane]  = 0;
      fragment_slack[lane]  = 0;
      fragment_sent[lane]   = 0;
      pass_number[lane]     = 0;
      outputs_checked[lane] = 0;
      showing[lane]         = 0;
      last_departure[lane]  = -2;
      held[lane]            = 0;
      stall_total[lane]     = 0;
      stall_episodes[lane]  = 0;
      stalling[lane]        = 0;
      ready_low[lane]       = 0;
      ready_low_at[lane]    = 0;
      window_outputs[lane]  = 0;
      traffic_kind[lane]    = TRAFFIC_IDLE;
      load_percent[lane]    = 0;
      max_burst[lane]       = 0;
      burst[lane]           = 0;
      passes_offered[lane]  = 0;
      ready_kind[lane]      = READY_ALWAYS;
      ready_left[lane]      = 0;
      ready_value[lane]     = 1'b1;
      slot_delay[lane]      = 0;
      slot_stall[lane]      = 1;
      slot_seen[lane]       = -100;
      list_next[lane]       = 0;
      taken_now[lane]       = 0;
      for (int code = 0; code < 16; code++)
        exception_seen[lane][code] = 0;
    end

    plan   = new();
    source = new(plan, latest[0], latest[1]);

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_seed(seed);
    $display("test %s seed %0d clk %0.3f ns", test_name, seed, period_ns);

    power_on();
    check_status(0, 0, "after power-on");
    started = 1;
    if (!(test_name inside {"workload", "random", "commands", "core_reset", "fabric_reset",
                            "review", "length_overflow", "identification"})) begin
      fail($sformatf("unknown test %s", test_name));
      conclude();
    end
  end

  task automatic conclude();
    foreach (source.coverage[item])
      $display("  %s: %0d", item, source.coverage[item]);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: %0d passes taken, %0d checked", lane, pass_number[lane],
               outputs_checked[lane]);
      $write("lane %0d: passes by exception code 0 to 11:", lane);
      for (int code = 0; code <= 11; code++)
        $write(" %0d", exception_seen[lane][code]);
      $write("\n");
    end
    $display("%0d AHB transfers, %0d commands, latency up to %0d cycles", ahb_transfers,
             command_label, max_latency);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Each test runs in a process of its own, which keeps the compiled
  // processes small.

  initial begin
    wait (started === 1'b1);
    if (test_name == "workload") begin
      test_workload();
      conclude();
    end
  end

  initial begin
    wait (started === 1'b1);
    if (test_name == "random") begin
      test_random();
      conclude();
    end
  end

  initial begin
    wait (started === 1'b1);
    if (test_name == "commands") begin
      test_commands();
      conclude();
    end
  end

  initial begin
    wait (started === 1'b1);
    if (test_name == "core_reset") begin
      test_core_reset();
      conclude();
    end
  end

  initial begin
    wait (started === 1'b1);
    if (test_name == "fabric_reset") begin
      test_fabric_reset();
      conclude();
    end
  end

  initial begin
    wait (started === 1'b1);
    if (test_name == "review") begin
      test_review();
      conclude();
    end
  end

  initial begin
    wait (started === 1'b1);
    if (test_name == "length_overflow") begin
      test_length_overflow();
      conclude();
    end
  end

  initial begin
    wait (started === 1'b1);
    if (test_name == "identification") begin
      test_identification();
      conclude();
    end
  end

  // Watchdog
  initial begin
    #200us;
    fail("watchdog: the run did not end");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
