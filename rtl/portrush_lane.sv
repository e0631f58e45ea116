// ============================================================================
// portrush_lane.sv : one lane, fourteen pipeline stages and tables
// ============================================================================

module portrush_lane #(
  parameter int LANE = 0
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          ing_valid,
  input  logic [1023:0] ing_window,
  input  logic [63:0]   ing_meta,
  output logic          ing_ready,

  output logic          dep_valid,
  output logic [1023:0] dep_window,
  output logic [7:0]    dep_length,
  output logic [7:0]    dep_consumed,
  output logic [63:0]   dep_meta,
  input  logic          dep_ready,

  input  logic          token_request,
  input  logic          token_write,
  input  logic [2:0]    token_table,
  input  logic [1:0]    token_way,
  input  logic [7:0]    token_index,
  input  logic [127:0]  token_data,
  output logic          token_taken,
  output logic          token_done,
  output logic [127:0]  token_read_data
);

  // ==========================================================================
  // Codes
  // ==========================================================================

  localparam logic [2:0] TABLE_VNI    = 3'd0;
  localparam logic [2:0] TABLE_ROUTE  = 3'd1;
  localparam logic [2:0] TABLE_POLICY = 3'd2;
  localparam logic [2:0] TABLE_SID    = 3'd3;
  localparam logic [2:0] TABLE_MTU    = 3'd4;
  localparam logic [2:0] TABLE_SOURCE = 3'd5;
  localparam logic [2:0] TABLE_BLOCK  = 3'd6;

  localparam logic [3:0] BAD_PASS        = 4'd1;
  localparam logic [3:0] NOT_VXLAN       = 4'd2;
  localparam logic [3:0] INNER_TYPE      = 4'd3;
  localparam logic [3:0] TRUNCATED       = 4'd4;
  localparam logic [3:0] VNI_MISS        = 4'd5;
  localparam logic [3:0] INNER_VERSION   = 4'd6;
  localparam logic [3:0] ROUTE_MISS      = 4'd7;
  localparam logic [3:0] POLICY_INVALID  = 4'd8;
  localparam logic [3:0] LENGTH_OVERFLOW = 4'd9;
  localparam logic [3:0] SRH_MALFORMED   = 4'd10;
  localparam logic [3:0] MTU_TOO_SMALL   = 4'd11;

  // Largest new length whose pass-3 total length fits 14 bits
  localparam logic [13:0] MAX_NEW_LENGTH = 14'd16375;

  // A token holds pass number 0 and these metadata fields, with its entry in
  // window bits 127:0 (bytes 112 to 127), which no pass edits.
  localparam int TOKEN_WRITE = 13;
  localparam int TOKEN_TABLE = 10;
  localparam int TOKEN_WAY   = 8;

  // ==========================================================================
  // Stage contents
  // ==========================================================================

  // length and consumed keep only the bits that can be set, because lengths
  // are multiples of 8 bytes and consumed counts multiples of 4. length is
  // set at S8. A code other than 0 is the pass's exception and is never
  // replaced.
  // Up to S2 the pass number is read from the metadata, which later stages
  // rewrite. header_ok is the outer header check of pass one or the version
  // check of pass two.
  typedef struct packed {
    logic          header_ok;
    logic [12:0]   l4_select;
    logic          family;
    logic [63:0]   masked_destination;
    logic [63:0]   meta;
    logic [1023:0] window;
  } stage1_t;

  typedef struct packed {
    logic [3:0]    code;
    logic [74:0]   key;
    logic [15:0]   source_port;
    logic          tunnel_ok;
    logic          inner_ok;
    logic          inner_ipv6;
    logic [6:2]    consumed;
    logic [63:0]   meta;
    logic [1023:0] window;
  } stage2_t;

  typedef struct packed {
    logic [1:0]      pass;
    logic [3:0]      code;
    logic [74:0]     key;
    logic [3:0][7:0] address;
    logic [6:2]      consumed;
    logic [63:0]     meta;
    logic [1023:0]   window;
  } stage3_t;

  // Read tokens select the way whose raw entry they take: VNI ways 3:0 and
  // route ways 7:4 at S5, SID ways 3:0, MTU, source and block at S10
  typedef struct packed {
    logic [1:0]    pass;
    logic [3:0]    code;
    logic [74:0]   key;
    logic [7:0]    capture;
    logic [6:2]    consumed;
    logic [63:0]   meta;
    logic [1023:0] window;
  } stage4_t;

  typedef struct packed {
    logic [1:0]    pass;
    logic [3:0]    code;
    logic [7:0]    policy_address;
    logic [6:2]    consumed;
    logic [63:0]   meta;
    logic [1023:0] window;
  } stage5_t;

  typedef struct packed {
    logic [1:0]    pass;
    logic [3:0]    code;
    logic [6:2]    consumed;
    logic [63:0]   meta;
    logic [1023:0] window;
  } stage6_t;

  // Flow hash remainders for 2, 4 and 8, and bit 0 of the remainder for 6,
  // are hash bits and are not stored.
  typedef struct packed {
    logic [1:0]    pass;
    logic [3:0]    code;
    logic [7:0]    list_base;
    logic [2:0]    list_code;
    logic [1:0]    sid_code;
    logic [2:0]    source_select;
    logic [3:0]    mtu_profile;
    logic [1:0]    remainder3;
    logic [2:0]    remainder5;
    logic [2:1]    remainder6;
    logic [2:0]    remainder7;
    logic [6:2]    consumed;
    logic [63:0]   meta;
    logic [1023:0] window;
  } stage7_t;

  typedef struct packed {
    logic [1:0]    pass;
    logic [3:0]    code;
    logic [7:0]    sid_address;
    logic [1:0]    sid_code;
    logic [2:0]    source_select;
    logic [3:0]    mtu_profile;
    logic [6:3]    length;
    logic [6:2]    consumed;
    logic [63:0]   meta;
    logic [1023:0] window;
  } stage8_t;

  // The window edits of S10 and S11 are decided a stage ahead, because their
  // selects fan out to 1,024 bits.
  typedef struct packed {
    logic [1:0]    pass;
    logic [3:0]    code;
    logic          push_edit;
    logic [6:0]    capture;
    logic [1:0]    sid_code;
    logic [2:0]    source_select;
    logic [3:0]    mtu_profile;
    logic [6:3]    length;
    logic [6:2]    consumed;
    logic [63:0]   meta;
    logic [1023:0] window;
  } stage9_t;

  // Identification without the lane bit: block number and count
  typedef struct packed {
    logic [1:0]    pass;
    logic [3:0]    code;
    logic          fragment_edit;
    logic [30:0]   identification;
    logic [6:3]    length;
    logic [6:2]    consumed;
    logic [63:0]   meta;
    logic [1023:0] window;
  } stage10_t;

  typedef struct packed {
    logic [3:0]    code;
    logic [6:3]    length;
    logic [6:2]    consumed;
    logic [63:0]   meta;
    logic [1023:0] window;
  } stage11_t;

  typedef struct packed {
    logic [6:3]    length;
    logic [6:2]    consumed;
    logic [63:0]   meta;
    logic [1023:0] window;
  } stage12_t;

  logic [1023:0] stage0_window;
  logic [63:0]   stage0_meta;
  stage1_t       stage1;
  stage1_t       stage1_next;
  stage2_t       stage2;
  stage2_t       stage2_next;
  stage3_t       stage3;
  stage3_t       stage3_next;
  stage4_t       stage4;
  stage4_t       stage4_next;
  stage5_t       stage5;
  stage5_t       stage5_next;
  stage6_t       stage6;
  stage6_t       stage6_next;
  stage7_t       stage7;
  stage7_t       stage7_next;
  stage8_t       stage8;
  stage8_t       stage8_next;
  stage9_t       stage9;
  stage9_t       stage9_next;
  stage10_t      stage10;
  stage10_t      stage10_next;
  stage11_t      stage11;
  stage11_t      stage11_next;
  stage12_t      stage12;
  stage12_t      stage12_next;
  stage12_t      stage13;

  function automatic logic [7:0] window_byte(input logic [1023:0] window, input int index);
    return window[1023 - 8 * index -: 8];
  endfunction

  function automatic logic [15:0] window_word(input logic [1023:0] window, input int index);
    return window[1023 - 8 * index -: 16];
  endfunction

  // ==========================================================================
  // Stall, input and pipeline valid bits
  // ==========================================================================

  logic        stall;
  logic [13:0] pass_valid;
  logic [13:0] token_valid;
  logic [13:1] load;

  lane_input u_input (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .stall         (stall),
    .ing_valid     (ing_valid),
    .ing_window    (ing_window),
    .ing_meta      (ing_meta),
    .ing_ready     (ing_ready),
    .token_request (token_request),
    .token_write   (token_write),
    .token_table   (token_table),
    .token_way     (token_way),
    .token_index   (token_index),
    .token_data    (token_data),
    .token_taken   (token_taken),
    .input_pass    (pass_valid[0]),
    .input_token   (token_valid[0]),
    .input_window  (stage0_window),
    .input_meta    (stage0_meta)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_valid[13:1]  <= '0;
      token_valid[13:1] <= '0;
    end else if (!stall) begin
      pass_valid[13:1]  <= pass_valid[12:0];
      token_valid[13:1] <= token_valid[12:0];
    end
  end

  assign load = ~{13{stall}} & (pass_valid[12:0] | token_valid[12:0]);

  // ==========================================================================
  // S1: outer headers, route key
  // ==========================================================================

  logic             outer_ok;
  logic [2:0][7:0]  outer_version;
  logic [2:0][7:0]  outer_next_header;
  logic [2:0][7:0]  outer_protocol;
  logic             inner_version_ok;

  for (genvar tags = 0; tags < 3; tags++) begin : g_outer_l3
    assign outer_version[tags]     = window_byte(stage0_window, 14 + 4 * tags);
    assign outer_next_header[tags] = window_byte(stage0_window, 20 + 4 * tags);
    assign outer_protocol[tags]    = window_byte(stage0_window, 23 + 4 * tags);
  end

  outer_parser u_outer_parser (
    .ethertype_at_12 (window_word(stage0_window, 12)),
    .ethertype_at_16 (window_word(stage0_window, 16)),
    .ethertype_at_20 (window_word(stage0_window, 20)),
    .version_byte    (outer_version),
    .next_header     (outer_next_header),
    .protocol        (outer_protocol),
    .outer_ok        (outer_ok),
    .l4_select       (stage1_next.l4_select)
  );

  route_key u_route_key (
    .version            (stage0_window[1023 -: 4]),
    .ipv4_destination   (stage0_window[1023 - 8 * 16 -: 32]),
    .ipv6_destination   (stage0_window[1023 - 8 * 24 -: 64]),
    .prefix_code        (stage0_meta[27:22]),
    .version_ok         (inner_version_ok),
    .family             (stage1_next.family),
    .masked_destination (stage1_next.masked_destination)
  );

  assign stage1_next.meta   = stage0_meta;
  assign stage1_next.window = stage0_window;

  assign stage1_next.header_ok = (stage0_meta[63:62] == 2'd1) ? outer_ok : inner_version_ok;

  stage_register #(.WIDTH($bits(stage1_t)), .INVERT(1'b1)) u_stage1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (load[1]),
    .d       (stage1_next),
    .q       (stage1)
  );

  // ==========================================================================
  // S2: UDP, VXLAN and inner Ethernet, SRH checks, lookup key
  // ==========================================================================

  logic [12:0][88:0] tunnel_candidate;
  logic [4:0]        strip_words;
  logic [23:0]       vni;
  logic              srh_ok;
  logic [6:0]        srh_push_length;
  logic [1:0]        unused_srh_length_bits;
  logic [7:0]        unused_srh_next_header;

  // Ports, VXLAN I flag, VNI and inner EtherTypes at each UDP offset
  for (genvar position = 0; position < 13; position++) begin : g_tunnel
    localparam int L4 = 34 + 4 * position;
    assign tunnel_candidate[position] = {
      window_word(stage1.window, L4),
      window_word(stage1.window, L4 + 2),
      stage1.window[1023 - 8 * (L4 + 8) - 4],
      window_byte(stage1.window, L4 + 12),
      window_word(stage1.window, L4 + 13),
      window_word(stage1.window, L4 + 28),
      window_word(stage1.window, L4 + 32)
    };
  end

  tunnel_parser u_tunnel_parser (
    .l4_select   (stage1.l4_select),
    .candidate   (tunnel_candidate),
    .tunnel_ok   (stage2_next.tunnel_ok),
    .inner_ok    (stage2_next.inner_ok),
    .inner_ipv6  (stage2_next.inner_ipv6),
    .strip_words (strip_words),
    .vni         (vni),
    .source_port (stage2_next.source_port)
  );

  fragment_check u_fragment_check (
    .window_head     (stage1.window[1023:640]),
    .srh_ok          (srh_ok),
    .push_length     (srh_push_length),
    .srh_next_header (unused_srh_next_header)
  );

  // P is a multiple of 16, and S11 reads the SRH next header from the window
  assign unused_srh_length_bits = srh_push_length[1:0];

  assign stage2_next.meta   = stage1.meta;
  assign stage2_next.window = stage1.window;

  // The VNI is the 75-bit key with leading zeros, which leave a CRC with
  // initial value 0 unchanged, so both lookups share the way hashes.
  assign stage2_next.key = (stage1.meta[63:62] == 2'd1) ? {51'd0, vni}
                         : {stage1.family, stage1.meta[37:28], stage1.masked_destination};

  always_comb begin
    stage2_next.consumed = '0;
    case (stage1.meta[63:62])
      2'd0: begin
        stage2_next.code = BAD_PASS;
      end
      2'd1: begin
        stage2_next.code     = stage1.header_ok ? 4'd0 : NOT_VXLAN;
        stage2_next.consumed = strip_words;
      end
      2'd2: begin
        stage2_next.code = stage1.header_ok ? 4'd0 : INNER_VERSION;
      end
      2'd3: begin
        stage2_next.code     = srh_ok ? 4'd0 : SRH_MALFORMED;
        stage2_next.consumed = srh_push_length[6:2];
      end
    endcase
  end

  stage_register #(.WIDTH($bits(stage2_t))) u_stage2 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (load[2]),
    .d       (stage2_next),
    .q       (stage2)
  );

  // ==========================================================================
  // S3: way hashes, flow hash, inner length, fragment size
  // ==========================================================================

  localparam logic [3:0][7:0] WAY_POLYNOMIAL = {8'h9B, 8'h2F, 8'h1D, 8'h07};

  logic [3:0][7:0] way_hash;
  logic [7:0]      flow_hash;
  logic [13:0]     packet_length;
  logic [6:0]      strip_length;
  logic [7:0]      shortest;
  logic            truncated;
  logic [13:0]     inner_length;
  logic [13:0]     fragment_size;
  logic            mtu_ok;
  logic            total_overflow;

  for (genvar way = 0; way < 4; way++) begin : g_way_hash
    crc8_hash #(.WIDTH(75), .POLYNOMIAL(WAY_POLYNOMIAL[way])) u_hash (
      .data (stage2.key),
      .hash (way_hash[way])
    );
    assign stage3_next.address[way] = token_valid[2] ? stage2.meta[7:0] : way_hash[way];
  end

  crc8_hash #(.WIDTH(40), .POLYNOMIAL(8'h31)) u_flow_hash (
    .data ({stage2.source_port, stage2.key[23:0]}),
    .hash (flow_hash)
  );

  fragment_size u_fragment_size (
    .mtu         (stage2.meta[57:44]),
    .push_length (strip_length),
    .size        (fragment_size),
    .mtu_ok      (mtu_ok)
  );

  // consumed holds the strip length of pass one and P of pass three
  assign packet_length = stage2.meta[61:48];
  assign strip_length  = {stage2.consumed, 2'b00};
  assign shortest      = {1'b0, strip_length} + (stage2.inner_ipv6 ? 8'd40 : 8'd20);
  assign truncated     = packet_length < {6'd0, shortest};
  assign inner_length  = packet_length - {7'd0, strip_length};

  // The total length of the pass-3 output, new length + 8, must fit 14 bits
  assign total_overflow = stage2.meta[43:30] > MAX_NEW_LENGTH;

  assign stage3_next.pass     = stage2.meta[63:62];
  assign stage3_next.key      = stage2.key;
  assign stage3_next.consumed = stage2.consumed;
  assign stage3_next.window   = stage2.window;

  // Pass one's UDP, VXLAN and inner checks of S2 take effect here
  always_comb begin
    stage3_next.code = stage2.code;
    if (stage2.code == 4'd0) begin
      case (stage2.meta[63:62])
        2'd1: stage3_next.code = !stage2.tunnel_ok ? NOT_VXLAN
                               : !stage2.inner_ok  ? INNER_TYPE
                               : truncated         ? TRUNCATED
                               : 4'd0;
        2'd3: stage3_next.code = mtu_ok ? 4'd0 : MTU_TOO_SMALL;
        default: begin
        end
      endcase
    end
    if (stage2.meta[63:62] == 2'd3 && total_overflow) begin
      stage3_next.code = LENGTH_OVERFLOW;
    end
  end

  // Pass one and pass three write their output metadata here. Pass one's
  // VRF and prefix length follow at S5 and its next pass at S11, so that no
  // stage holds a constant bit.
  always_comb begin
    case (stage2.meta[63:62])
      2'd1:    stage3_next.meta = {stage2.meta[63:62], stage2.key[23:0], stage2.meta[37:22], flow_hash, inner_length};
      2'd3:    stage3_next.meta = {2'd0, 4'd0, fragment_size, 1'b0, strip_length, stage2.meta[43:30] + 14'd8, 22'd0};
      default: stage3_next.meta = stage2.meta;
    endcase
  end

  stage_register #(.WIDTH($bits(stage3_t)), .INVERT(1'b1)) u_stage3 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (load[3]),
    .d       (stage3_next),
    .q       (stage3)
  );

  // ==========================================================================
  // S4: VNI and route way addresses
  // ==========================================================================

  // While stalled, every macro reads the address of the pass that waits in
  // its read stage again, because the macro gives no data with ce_in low.
  logic [3:0][7:0]   way_address;
  logic [3:0][7:0]   way_address_held;
  logic              vni_enable;
  logic              vni_enable_held;
  logic              route_enable;
  logic              route_enable_held;
  logic              vni_token;
  logic              route_token;
  logic [3:0]        vni_write;
  logic [3:0]        route_write;
  logic [3:0][63:0]  vni_read;
  logic [3:0][127:0] route_read;

  assign vni_token   = token_valid[3] & (stage3.meta[TOKEN_TABLE +: 3] == TABLE_VNI);
  assign route_token = token_valid[3] & (stage3.meta[TOKEN_TABLE +: 3] == TABLE_ROUTE);

  assign way_address  = stall ? way_address_held : stage3.address;
  assign vni_enable   = stall ? vni_enable_held : (pass_valid[3] & (stage3.pass == 2'd1)) | vni_token;
  assign route_enable = stall ? route_enable_held : (pass_valid[3] & (stage3.pass == 2'd2)) | route_token;

  for (genvar way = 0; way < 4; way++) begin : g_way_write
    assign vni_write[way]   = ~stall & vni_token & stage3.meta[TOKEN_WRITE] & (stage3.meta[TOKEN_WAY +: 2] == way);
    assign route_write[way] = ~stall & route_token & stage3.meta[TOKEN_WRITE] & (stage3.meta[TOKEN_WAY +: 2] == way);
    assign stage4_next.capture[way]     = vni_token & (stage3.meta[TOKEN_WAY +: 2] == way);
    assign stage4_next.capture[4 + way] = route_token & (stage3.meta[TOKEN_WAY +: 2] == way);
  end

  sram_256x64 u_vni_way0 (
    .clk          (clk),
    .chip_enable  (vni_enable),
    .write_enable (vni_write[0]),
    .address      (way_address[0]),
    .write_data   (stage3.window[63:0]),
    .read_data    (vni_read[0])
  );

  sram_256x64 u_vni_way1 (
    .clk          (clk),
    .chip_enable  (vni_enable),
    .write_enable (vni_write[1]),
    .address      (way_address[1]),
    .write_data   (stage3.window[63:0]),
    .read_data    (vni_read[1])
  );

  sram_256x64 u_vni_way2 (
    .clk          (clk),
    .chip_enable  (vni_enable),
    .write_enable (vni_write[2]),
    .address      (way_address[2]),
    .write_data   (stage3.window[63:0]),
    .read_data    (vni_read[2])
  );

  sram_256x64 u_vni_way3 (
    .clk          (clk),
    .chip_enable  (vni_enable),
    .write_enable (vni_write[3]),
    .address      (way_address[3]),
    .write_data   (stage3.window[63:0]),
    .read_data    (vni_read[3])
  );

  sram_256x128 u_route_way0 (
    .clk          (clk),
    .chip_enable  (route_enable),
    .write_enable (route_write[0]),
    .address      (way_address[0]),
    .write_data   (stage3.window[127:0]),
    .read_data    (route_read[0])
  );

  sram_256x128 u_route_way1 (
    .clk          (clk),
    .chip_enable  (route_enable),
    .write_enable (route_write[1]),
    .address      (way_address[1]),
    .write_data   (stage3.window[127:0]),
    .read_data    (route_read[1])
  );

  sram_256x128 u_route_way2 (
    .clk          (clk),
    .chip_enable  (route_enable),
    .write_enable (route_write[2]),
    .address      (way_address[2]),
    .write_data   (stage3.window[127:0]),
    .read_data    (route_read[2])
  );

  sram_256x128 u_route_way3 (
    .clk          (clk),
    .chip_enable  (route_enable),
    .write_enable (route_write[3]),
    .address      (way_address[3]),
    .write_data   (stage3.window[127:0]),
    .read_data    (route_read[3])
  );

  assign stage4_next.pass     = stage3.pass;
  assign stage4_next.code     = stage3.code;
  assign stage4_next.key      = stage3.key;
  assign stage4_next.consumed = stage3.consumed;
  assign stage4_next.meta     = stage3.meta;
  assign stage4_next.window   = stage3.window;

  stage_register #(.WIDTH($bits(stage4_t))) u_stage4 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (load[4]),
    .d       (stage4_next),
    .q       (stage4)
  );

  // ==========================================================================
  // S5: VNI and route read, compare and select
  // ==========================================================================

  logic         vni_hit;
  logic [63:0]  vni_entry;
  logic         route_hit;
  logic [127:0] route_entry;
  logic [1:0]   unused_vni_way;
  logic [1:0]   unused_route_way;
  logic [47:0]  unused_vni_fields;
  logic [119:0] unused_route_fields;
  logic [127:0] way_capture;

  way_select #(.WIDTH(64), .KEY_WIDTH(24), .KEY_LSB(39)) u_vni_select (
    .entry0 (vni_read[0]),
    .entry1 (vni_read[1]),
    .entry2 (vni_read[2]),
    .entry3 (vni_read[3]),
    .key    (stage4.key[23:0]),
    .hit    (vni_hit),
    .way    (unused_vni_way),
    .entry  (vni_entry)
  );

  way_select #(.WIDTH(128), .KEY_WIDTH(75), .KEY_LSB(52)) u_route_select (
    .entry0 (route_read[0]),
    .entry1 (route_read[1]),
    .entry2 (route_read[2]),
    .entry3 (route_read[3]),
    .key    (stage4.key),
    .hit    (route_hit),
    .way    (unused_route_way),
    .entry  (route_entry)
  );

  assign unused_vni_fields   = {vni_entry[63:39], vni_entry[22:0]};
  assign unused_route_fields = {route_entry[127:52], route_entry[43:0]};

  assign stage5_next.pass     = stage4.pass;
  assign stage5_next.consumed = stage4.consumed;

  assign stage5_next.code = (stage4.code != 4'd0)               ? stage4.code
                          : (stage4.pass == 2'd1 && !vni_hit)   ? VNI_MISS
                          : (stage4.pass == 2'd2 && !route_hit) ? ROUTE_MISS
                          : 4'd0;

  assign stage5_next.meta = (stage4.pass == 2'd1)
                          ? {stage4.meta[63:38], vni_entry[38:29], vni_entry[28:23], stage4.meta[21:0]}
                          : stage4.meta;

  assign stage5_next.policy_address = token_valid[4] ? stage4.meta[7:0] : route_entry[51:44];

  // Read tokens take the raw entry of their way
  always_comb begin
    way_capture = '0;
    for (int way = 0; way < 4; way++) begin
      way_capture = way_capture
                  | ({128{stage4.capture[way]}} & {64'd0, vni_read[way]})
                  | ({128{stage4.capture[4 + way]}} & route_read[way]);
    end
  end

  assign stage5_next.window[1023:128] = stage4.window[1023:128];
  assign stage5_next.window[127:0]    = (|stage4.capture) ? way_capture : stage4.window[127:0];

  stage_register #(.WIDTH($bits(stage5_t)), .INVERT(1'b1)) u_stage5 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (load[5]),
    .d       (stage5_next),
    .q       (stage5)
  );

  // ==========================================================================
  // S6: policy address
  // ==========================================================================

  logic [7:0]  policy_address;
  logic [7:0]  policy_address_held;
  logic        policy_enable;
  logic        policy_enable_held;
  logic        policy_token;
  logic [63:0] policy_read;

  assign policy_token   = token_valid[5] & (stage5.meta[TOKEN_TABLE +: 3] == TABLE_POLICY);
  assign policy_address = stall ? policy_address_held : stage5.policy_address;
  assign policy_enable  = stall ? policy_enable_held : (pass_valid[5] & (stage5.pass == 2'd2)) | policy_token;

  sram_256x64 u_policy (
    .clk          (clk),
    .chip_enable  (policy_enable),
    .write_enable (~stall & policy_token & stage5.meta[TOKEN_WRITE]),
    .address      (policy_address),
    .write_data   (stage5.window[63:0]),
    .read_data    (policy_read)
  );

  assign stage6_next.pass     = stage5.pass;
  assign stage6_next.code     = stage5.code;
  assign stage6_next.consumed = stage5.consumed;
  assign stage6_next.meta     = stage5.meta;
  assign stage6_next.window   = stage5.window;

  stage_register #(.WIDTH($bits(stage6_t))) u_stage6 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (load[6]),
    .d       (stage6_next),
    .q       (stage6)
  );

  // ==========================================================================
  // S7: policy read, flow hash remainders
  // ==========================================================================

  logic [23:0] flow_remainder;
  logic [13:0] unused_flow_remainder;

  hash_remainders u_hash_remainders (
    .hash      (stage6.meta[21:14]),
    .remainder (flow_remainder)
  );

  assign stage7_next.remainder3 = flow_remainder[7:6];
  assign stage7_next.remainder5 = flow_remainder[14:12];
  assign stage7_next.remainder6 = flow_remainder[17:16];
  assign stage7_next.remainder7 = flow_remainder[20:18];
  assign unused_flow_remainder  = {flow_remainder[23:21], flow_remainder[15], flow_remainder[11:8], flow_remainder[5:0]};

  assign stage7_next.list_base     = policy_read[62:55];
  assign stage7_next.list_code     = policy_read[54:52];
  assign stage7_next.sid_code      = policy_read[51:50];
  assign stage7_next.source_select = policy_read[49:47];
  assign stage7_next.mtu_profile   = policy_read[46:43];

  assign stage7_next.pass     = stage6.pass;
  assign stage7_next.consumed = stage6.consumed;
  assign stage7_next.meta     = stage6.meta;
  assign stage7_next.code     = (stage6.code == 4'd0 && stage6.pass == 2'd2 && !policy_read[63]) ? POLICY_INVALID
                              : stage6.code;

  assign stage7_next.window[1023:128] = stage6.window[1023:128];
  assign stage7_next.window[127:0]    = (token_valid[6] && stage6.meta[TOKEN_TABLE +: 3] == TABLE_POLICY)
                                      ? {64'd0, policy_read}
                                      : stage6.window[127:0];

  stage_register #(.WIDTH($bits(stage7_t)), .INVERT(1'b1)) u_stage7 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (load[7]),
    .d       (stage7_next),
    .q       (stage7)
  );

  // ==========================================================================
  // S8: segment list index, new length
  // ==========================================================================

  logic [23:0] list_remainder;
  logic [7:0]  list;
  logic [6:0]  push_length;
  logic [14:0] new_length;

  assign list_remainder = {stage7.meta[16:14], stage7.remainder7, stage7.remainder6, stage7.meta[14],
                           stage7.remainder5, 1'b0, stage7.meta[15:14], 1'b0, stage7.remainder3,
                           2'b00, stage7.meta[14], 3'b000};

  list_index u_list_index (
    .list_base            (stage7.list_base),
    .list_count_minus_one (stage7.list_code),
    .remainder            (list_remainder),
    .index                (list)
  );

  assign push_length = {1'b1, stage7.sid_code, 4'd0};
  assign new_length  = {1'b0, stage7.meta[13:0]} + {8'd0, push_length};

  assign stage8_next.sid_address   = token_valid[7] ? stage7.meta[7:0] : list;
  assign stage8_next.pass          = stage7.pass;
  assign stage8_next.sid_code      = stage7.sid_code;
  assign stage8_next.source_select = stage7.source_select;
  assign stage8_next.mtu_profile   = stage7.mtu_profile;
  assign stage8_next.consumed      = stage7.consumed;
  assign stage8_next.window        = stage7.window;

  // Pass two's length is P and pass three's P + 8, where consumed holds P
  always_comb begin
    stage8_next.code   = stage7.code;
    stage8_next.length = '0;
    stage8_next.meta   = stage7.meta;
    case (stage7.pass)
      2'd2: begin
        stage8_next.length      = {1'b1, stage7.sid_code, 1'b0};
        stage8_next.meta[43:30] = new_length[13:0];
        if (stage7.code == 4'd0 && new_length > {1'b0, MAX_NEW_LENGTH}) begin
          stage8_next.code = LENGTH_OVERFLOW;
        end
      end
      2'd3: begin
        stage8_next.length = {stage7.consumed[6:4], 1'b1};
      end
      default: begin
      end
    endcase
  end

  stage_register #(.WIDTH($bits(stage8_t))) u_stage8 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (load[8]),
    .d       (stage8_next),
    .q       (stage8)
  );

  // ==========================================================================
  // S9: SID address
  // ==========================================================================

  logic [7:0]        sid_address;
  logic [7:0]        sid_address_held;
  logic              sid_enable;
  logic              sid_enable_held;
  logic              sid_token;
  logic [3:0]        sid_write;
  logic [3:0][127:0] sid_read;

  assign sid_token   = token_valid[8] & (stage8.meta[TOKEN_TABLE +: 3] == TABLE_SID);
  assign sid_address = stall ? sid_address_held : stage8.sid_address;
  assign sid_enable  = stall ? sid_enable_held : (pass_valid[8] & (stage8.pass == 2'd2)) | sid_token;

  for (genvar way = 0; way < 4; way++) begin : g_sid_write
    assign sid_write[way]           = ~stall & sid_token & stage8.meta[TOKEN_WRITE] & (stage8.meta[TOKEN_WAY +: 2] == way);
    assign stage9_next.capture[way] = sid_token & (stage8.meta[TOKEN_WAY +: 2] == way);
  end

  sram_256x128 u_sid_way0 (
    .clk          (clk),
    .chip_enable  (sid_enable),
    .write_enable (sid_write[0]),
    .address      (sid_address),
    .write_data   (stage8.window[127:0]),
    .read_data    (sid_read[0])
  );

  sram_256x128 u_sid_way1 (
    .clk          (clk),
    .chip_enable  (sid_enable),
    .write_enable (sid_write[1]),
    .address      (sid_address),
    .write_data   (stage8.window[127:0]),
    .read_data    (sid_read[1])
  );

  sram_256x128 u_sid_way2 (
    .clk          (clk),
    .chip_enable  (sid_enable),
    .write_enable (sid_write[2]),
    .address      (sid_address),
    .write_data   (stage8.window[127:0]),
    .read_data    (sid_read[2])
  );

  sram_256x128 u_sid_way3 (
    .clk          (clk),
    .chip_enable  (sid_enable),
    .write_enable (sid_write[3]),
    .address      (sid_address),
    .write_data   (stage8.window[127:0]),
    .read_data    (sid_read[3])
  );

  assign stage9_next.pass          = stage8.pass;
  assign stage9_next.code          = stage8.code;
  assign stage9_next.push_edit     = stage8.pass == 2'd2 && stage8.code == 4'd0;
  assign stage9_next.capture[4]    = token_valid[8] & (stage8.meta[TOKEN_TABLE +: 3] == TABLE_MTU);
  assign stage9_next.capture[5]    = token_valid[8] & (stage8.meta[TOKEN_TABLE +: 3] == TABLE_SOURCE);
  assign stage9_next.capture[6]    = token_valid[8] & (stage8.meta[TOKEN_TABLE +: 3] == TABLE_BLOCK);
  assign stage9_next.sid_code      = stage8.sid_code;
  assign stage9_next.source_select = stage8.source_select;
  assign stage9_next.mtu_profile   = stage8.mtu_profile;
  assign stage9_next.length        = stage8.length;
  assign stage9_next.consumed      = stage8.consumed;
  assign stage9_next.meta          = stage8.meta;
  assign stage9_next.window        = stage8.window;

  stage_register #(.WIDTH($bits(stage9_t)), .INVERT(1'b1)) u_stage9 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (load[9]),
    .d       (stage9_next),
    .q       (stage9)
  );

  // Held read addresses
  always_ff @(posedge clk) begin
    way_address_held    <= way_address;
    policy_address_held <= policy_address;
    sid_address_held    <= sid_address;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vni_enable_held    <= 1'b0;
      route_enable_held  <= 1'b0;
      policy_enable_held <= 1'b0;
      sid_enable_held    <= 1'b0;
    end else begin
      vni_enable_held    <= vni_enable;
      route_enable_held  <= route_enable;
      policy_enable_held <= policy_enable;
      sid_enable_held    <= sid_enable;
    end
  end

  // ==========================================================================
  // S10: SID read, pushed headers, MTU, configuration
  // ==========================================================================

  logic          config_write;
  logic [13:0]   mtu;
  logic [127:0]  source_address;
  logic [1:0]    block_number;
  logic [13:0]   mtu_raw;
  logic [127:0]  source_raw;
  logic [383:0]  pushed_header;
  logic [1023:0] placed_window;
  logic [6:0]    unused_placed_length;
  logic [1023:0] edited_window;
  logic [127:0]  config_capture;
  logic [28:0]   fragment_count;

  assign config_write = token_valid[9] & stage9.meta[TOKEN_WRITE];

  lane_config u_config (
    .clk            (clk),
    .scan_en        (scan_en),
    .write_mtu      (config_write & stage9.capture[4]),
    .write_source   (config_write & stage9.capture[5]),
    .write_block    (config_write & stage9.capture[6]),
    .index          (stage9.meta[7:0]),
    .data           (stage9.window[127:0]),
    .mtu_select     (stage9.mtu_profile),
    .source_select  (stage9.source_select),
    .mtu            (mtu),
    .source_address (source_address),
    .block_number   (block_number),
    .mtu_raw        (mtu_raw),
    .source_raw     (source_raw)
  );

  push_header u_push_header (
    .flow_hash           (stage9.meta[21:14]),
    .inner_ipv6          (stage9.window[1023 -: 4] == 4'd6),
    .new_length          (stage9.meta[43:30]),
    .sid_count_minus_one (stage9.sid_code),
    .source_address      (source_address),
    .first_sid           (sid_read[0]),
    .header              (pushed_header)
  );

  sid_placement u_sid_placement (
    .window              (stage9.window),
    .header              (pushed_header),
    .sid0                (sid_read[0]),
    .sid1                (sid_read[1]),
    .sid2                (sid_read[2]),
    .sid3                (sid_read[3]),
    .sid_count_minus_one (stage9.sid_code),
    .window_out          (placed_window),
    .push_length         (unused_placed_length)
  );

  assign stage10_next.pass           = stage9.pass;
  assign stage10_next.code           = stage9.code;
  assign stage10_next.fragment_edit  = stage9.pass == 2'd3 && stage9.code == 4'd0;
  assign stage10_next.identification = {block_number, fragment_count};
  assign stage10_next.length         = stage9.length;
  assign stage10_next.consumed       = stage9.consumed;

  // The next pass is decided at S11 from the MTU and new length written here
  assign stage10_next.meta = (stage9.pass == 2'd2)
                           ? {stage9.meta[63:62], 4'd0, mtu, stage9.meta[43:30], stage9.meta[21:14], 22'd0}
                           : stage9.meta;

  assign edited_window = stage9.push_edit ? placed_window : stage9.window;

  always_comb begin
    config_capture = ({128{stage9.capture[4]}} & {114'd0, mtu_raw})
                   | ({128{stage9.capture[5]}} & source_raw)
                   | ({128{stage9.capture[6]}} & {126'd0, block_number});
    for (int way = 0; way < 4; way++) begin
      config_capture = config_capture | ({128{stage9.capture[way]}} & sid_read[way]);
    end
  end

  assign stage10_next.window[1023:128] = edited_window[1023:128];
  assign stage10_next.window[127:0]    = (|stage9.capture) ? config_capture : edited_window[127:0];

  // The fragment identification count has no reset, so that a lane never
  // repeats an identification after a core reset. Its power-up value is free.
  always_ff @(posedge clk) begin
    if (!stall && pass_valid[9] && stage10_next.fragment_edit) begin
      fragment_count <= fragment_count + 29'd1;
    end
  end

  stage_register #(.WIDTH($bits(stage10_t))) u_stage10 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (load[10]),
    .d       (stage10_next),
    .q       (stage10)
  );

  // ==========================================================================
  // S11: fragment header overlay, next pass
  // ==========================================================================

  logic [1023:0] overlaid_window;
  logic          needs_fragment;
  logic [1:0]    next_pass;

  fragment_overlay u_fragment_overlay (
    .window          (stage10.window),
    .push_length     (stage10.meta[42:36]),
    .size            (stage10.meta[57:44]),
    .identification  ({stage10.identification[30:29], LANE[0], stage10.identification[28:0]}),
    .srh_next_header (window_byte(stage10.window, 40)),
    .window_out      (overlaid_window)
  );

  assign stage11_next.code     = stage10.code;
  assign stage11_next.length   = stage10.length;
  assign stage11_next.consumed = stage10.consumed;
  assign stage11_next.window   = stage10.fragment_edit ? overlaid_window : stage10.window;

  // New length above the MTU
  assign needs_fragment = stage10.meta[43:30] > stage10.meta[57:44];

  always_comb begin
    case (stage10.pass)
      2'd1:    next_pass = 2'd2;
      2'd2:    next_pass = needs_fragment ? 2'd3 : 2'd0;
      default: next_pass = stage10.meta[63:62];
    endcase
  end

  assign stage11_next.meta = {next_pass, stage10.meta[61:0]};

  stage_register #(.WIDTH($bits(stage11_t)), .INVERT(1'b1)) u_stage11 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (load[11]),
    .d       (stage11_next),
    .q       (stage11)
  );

  // ==========================================================================
  // S12: exception metadata
  // ==========================================================================

  logic failed;

  assign failed = stage11.code != 4'd0;

  assign stage12_next.length   = failed ? 4'd0 : stage11.length;
  assign stage12_next.consumed = failed ? 5'd0 : stage11.consumed;
  assign stage12_next.meta     = failed ? {2'd0, stage11.code, 58'd0} : stage11.meta;
  assign stage12_next.window   = stage11.window;

  stage_register #(.WIDTH($bits(stage12_t))) u_stage12 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (load[12]),
    .d       (stage12_next),
    .q       (stage12)
  );

  // ==========================================================================
  // S13, output register and skid
  // ==========================================================================

  stage_register #(.WIDTH($bits(stage12_t)), .INVERT(1'b1)) u_stage13 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (load[13]),
    .d       (stage12),
    .q       (stage13)
  );

  lane_output u_output (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .incoming     (pass_valid[13]),
    .window       (stage13.window),
    .meta         (stage13.meta),
    .length       (stage13.length),
    .consumed     (stage13.consumed),
    .stall        (stall),
    .dep_valid    (dep_valid),
    .dep_window   (dep_window),
    .dep_length   (dep_length),
    .dep_consumed (dep_consumed),
    .dep_meta     (dep_meta),
    .dep_ready    (dep_ready)
  );

  // Token leaves S13
  always_ff @(posedge clk) begin
    if (rst) begin
      token_done <= 1'b0;
    end else begin
      token_done <= token_valid[13] & ~stall;
    end
  end

  stage_register #(.WIDTH(128)) u_token_result (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (token_valid[13] & ~stall),
    .d       (stage13.window[127:0]),
    .q       (token_read_data)
  );

endmodule
