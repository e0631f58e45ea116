// ============================================================================
// portrush_model.sv : reference model of the three passes
// ============================================================================

package portrush_model;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Types and constants
  // ==========================================================================

  typedef logic [1023:0] window_t;
  typedef logic [63:0]   meta_t;

  typedef struct packed {
    logic [1023:0] window;
    logic [7:0]    length;
    logic [7:0]    consumed;
    logic [63:0]   meta;
  } result_t;

  // Exception codes
  localparam logic [3:0] EXC_NONE            = 4'd0;
  localparam logic [3:0] EXC_BAD_PASS        = 4'd1;
  localparam logic [3:0] EXC_NOT_VXLAN       = 4'd2;
  localparam logic [3:0] EXC_INNER_TYPE      = 4'd3;
  localparam logic [3:0] EXC_TRUNCATED       = 4'd4;
  localparam logic [3:0] EXC_VNI_MISS        = 4'd5;
  localparam logic [3:0] EXC_INNER_VERSION   = 4'd6;
  localparam logic [3:0] EXC_ROUTE_MISS      = 4'd7;
  localparam logic [3:0] EXC_POLICY_INVALID  = 4'd8;
  localparam logic [3:0] EXC_LENGTH_OVERFLOW = 4'd9;
  localparam logic [3:0] EXC_SRH_MALFORMED   = 4'd10;
  localparam logic [3:0] EXC_MTU_TOO_SMALL   = 4'd11;

  // The pass-3 total length, new length + 8, must fit its 14-bit field
  localparam int MAX_NEW_LENGTH = 16375;

  // Tables named by the command word
  localparam int TABLE_VNI    = 0;
  localparam int TABLE_ROUTE  = 1;
  localparam int TABLE_POLICY = 2;
  localparam int TABLE_SID    = 3;
  localparam int TABLE_MTU    = 4;
  localparam int TABLE_SOURCE = 5;
  localparam int TABLE_BLOCK  = 6;

  // Register map
  localparam logic [11:0] ADDR_DATA0  = 12'h000;
  localparam logic [11:0] ADDR_DATA1  = 12'h004;
  localparam logic [11:0] ADDR_DATA2  = 12'h008;
  localparam logic [11:0] ADDR_DATA3  = 12'h00C;
  localparam logic [11:0] ADDR_CMD    = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_RDATA0 = 12'h020;
  localparam logic [11:0] ADDR_RDATA1 = 12'h024;
  localparam logic [11:0] ADDR_RDATA2 = 12'h028;
  localparam logic [11:0] ADDR_RDATA3 = 12'h02C;

  // Hash polynomials
  localparam logic [7:0] WAY_POLYNOMIAL [4] = '{8'h07, 8'h1D, 8'h2F, 8'h9B};
  localparam logic [7:0] FLOW_POLYNOMIAL    = 8'h31;

  localparam logic [15:0] ETHERTYPE_IPV4  = 16'h0800;
  localparam logic [15:0] ETHERTYPE_IPV6  = 16'h86DD;
  localparam logic [15:0] ETHERTYPE_VLAN  = 16'h8100;
  localparam logic [15:0] ETHERTYPE_QINQ  = 16'h88A8;
  localparam logic [15:0] VXLAN_PORT      = 16'd4789;

  // ==========================================================================
  // Window bytes
  // ==========================================================================

  function automatic logic [7:0] get_byte(window_t window, int k);
    return window[1023-8*k -: 8];
  endfunction

  function automatic logic [15:0] get_half(window_t window, int k);
    return {get_byte(window, k), get_byte(window, k+1)};
  endfunction

  // ==========================================================================
  // Entry and command formats
  // ==========================================================================

  function automatic logic [63:0] vni_entry(logic valid, logic [23:0] vni, logic [9:0] vrf,
                                            logic [5:0] prefix_code);
    return {valid, vni, vrf, prefix_code, 23'b0};
  endfunction

  function automatic logic [127:0] route_entry(logic valid, logic family, logic [9:0] vrf,
                                               logic [63:0] destination, logic [7:0] policy);
    return {valid, family, vrf, destination, policy, 44'b0};
  endfunction

  // List count 1 to 8 and SID count 1 to 4 are stored less one.
  function automatic logic [63:0] policy_entry(logic valid, logic [7:0] list_base, int list_count,
                                               int sid_count, logic [2:0] source_select,
                                               logic [3:0] mtu_profile);
    logic [2:0] count_code;
    logic [1:0] sid_code;
    count_code = 3'(list_count - 1);
    sid_code   = 2'(sid_count - 1);
    return {valid, list_base, count_code, sid_code, source_select, mtu_profile, 43'b0};
  endfunction

  function automatic logic [31:0] command_word(logic write, logic [1:0] lanes, int table_id,
                                               int way, int index);
    logic [2:0] table_field;
    logic [1:0] way_field;
    logic [7:0] index_field;
    table_field = 3'(table_id);
    way_field   = 2'(way);
    index_field = 8'(index);
    return {write, 1'b0, lanes, 1'b0, table_field, 6'b0, way_field, 8'b0, index_field};
  endfunction

  // Refused command words
  function automatic bit command_refused(logic [31:0] command, int lanes_built);
    logic       write;
    logic [1:0] lanes;
    logic [2:0] table_id;
    logic [7:0] index;
    write    = command[31];
    lanes    = command[29:28];
    table_id = command[26:24];
    index    = command[7:0];
    if (lanes == 2'b00)
      return 1;
    if (lanes[1] && lanes_built < 2)
      return 1;
    if (!write && lanes == 2'b11)
      return 1;
    if (table_id == 3'd7)
      return 1;
    if (table_id == TABLE_MTU && index > 15)
      return 1;
    if (table_id == TABLE_SOURCE && index > 7)
      return 1;
    if (table_id == TABLE_BLOCK && index != 0)
      return 1;
    return 0;
  endfunction

  // ==========================================================================
  // Results
  // ==========================================================================

  // The code of a failed pass; a good pass 1 holds the VNI in those bits
  function automatic logic [3:0] result_exception(result_t result);
    if (result.meta[63:62] == 2'd2)
      return EXC_NONE;
    return result.meta[61:58];
  endfunction

  typedef class portrush_tables;

  // ==========================================================================
  // Reference passes
  // ==========================================================================

  // The passes, hashes and window edits are static methods of one class,
  // which simulators compile once instead of expanding at every call.
  class reference;

    // ------------------------------------------------------------------------
    // Window edits
    // ------------------------------------------------------------------------

    static function window_t put_byte(window_t window, int k, logic [7:0] value);
      window[1023-8*k -: 8] = value;
      return window;
    endfunction

    static function window_t put_half(window_t window, int k, logic [15:0] value);
      window = put_byte(window, k, value[15:8]);
      return put_byte(window, k+1, value[7:0]);
    endfunction

    static function window_t put_address(window_t window, int k, logic [127:0] value);
      for (int i = 0; i < 16; i++)
        window = put_byte(window, k+i, value[127-8*i -: 8]);
      return window;
    endfunction

    // ------------------------------------------------------------------------
    // Hashes
    // ------------------------------------------------------------------------

    static function logic [7:0] crc8(logic [127:0] key, int width, logic [7:0] polynomial);
      logic [7:0] crc;
      logic       feedback;
      crc = 8'h00;
      for (int i = width-1; i >= 0; i--) begin
        feedback = crc[7] ^ key[i];
        crc      = {crc[6:0], 1'b0};
        if (feedback)
          crc = crc ^ polynomial;
      end
      return crc;
    endfunction

    static function logic [7:0] vni_hash(logic [23:0] vni, int way);
      return crc8({104'b0, vni}, 24, WAY_POLYNOMIAL[way]);
    endfunction

    static function logic [7:0] route_hash(logic [74:0] key, int way);
      return crc8({53'b0, key}, 75, WAY_POLYNOMIAL[way]);
    endfunction

    static function logic [7:0] flow_hash(logic [15:0] source_port, logic [23:0] vni);
      return crc8({88'b0, source_port, vni}, 40, FLOW_POLYNOMIAL);
    endfunction

    // ------------------------------------------------------------------------
    // Failed pass
    // ------------------------------------------------------------------------

    // A failed pass returns its window unchanged
    static function result_t exception_result(window_t window, logic [3:0] code);
      result_t result;
      result.window   = window;
      result.length   = 8'd0;
      result.consumed = 8'd0;
      result.meta     = {2'd0, code, 58'b0};
      return result;
    endfunction

    // ------------------------------------------------------------------------
    // Pass 1: parse and VNI lookup
    // ------------------------------------------------------------------------

    static function result_t pass_one(portrush_tables tables, window_t window, meta_t meta);
      result_t     result;
      int          ethertype_offset;
      int          outer_tags;
      int          l3;
      int          l4;
      int          vxlan;
      int          inner;
      int          inner_tags;
      int          strip;
      int          inner_header;
      int          packet_length;
      logic [15:0] ethertype;
      logic [15:0] inner_type;
      logic [7:0]  version_byte;
      logic [7:0]  flags;
      logic [15:0] source_port;
      logic [23:0] vni;
      logic [9:0]  vrf;
      logic [5:0]  prefix_code;
      logic [7:0]  hash;
      logic [13:0] inner_length;

      // Outer Ethernet and up to two tags
      ethertype_offset = 12;
      outer_tags       = 0;
      while (outer_tags < 2 && (get_half(window, ethertype_offset) == ETHERTYPE_VLAN ||
                                get_half(window, ethertype_offset) == ETHERTYPE_QINQ)) begin
        ethertype_offset += 4;
        outer_tags++;
      end
      ethertype = get_half(window, ethertype_offset);
      l3        = ethertype_offset + 2;

      // Outer IPv4 or IPv6
      version_byte = get_byte(window, l3);
      if (ethertype == ETHERTYPE_IPV4) begin
        if (version_byte[7:4] != 4'd4 || version_byte[3:0] < 4'd5 ||
            get_byte(window, l3+9) != 8'd17)
          return exception_result(window, EXC_NOT_VXLAN);
        l4 = l3 + 4 * int'(version_byte[3:0]);
      end
      else if (ethertype == ETHERTYPE_IPV6) begin
        if (version_byte[7:4] != 4'd6 || get_byte(window, l3+6) != 8'd17)
          return exception_result(window, EXC_NOT_VXLAN);
        l4 = l3 + 40;
      end
      else
        return exception_result(window, EXC_NOT_VXLAN);

      // UDP and VXLAN
      if (get_half(window, l4+2) != VXLAN_PORT)
        return exception_result(window, EXC_NOT_VXLAN);
      source_port = get_half(window, l4);
      vxlan       = l4 + 8;
      flags       = get_byte(window, vxlan);
      if (!flags[3])
        return exception_result(window, EXC_NOT_VXLAN);
      vni = {get_byte(window, vxlan+4), get_byte(window, vxlan+5), get_byte(window, vxlan+6)};

      // Inner Ethernet and at most one tag
      inner = vxlan + 8;
      if (get_half(window, inner+12) == ETHERTYPE_VLAN) begin
        inner_type = get_half(window, inner+16);
        inner_tags = 1;
      end
      else begin
        inner_type = get_half(window, inner+12);
        inner_tags = 0;
      end
      if (inner_type != ETHERTYPE_IPV4 && inner_type != ETHERTYPE_IPV6)
        return exception_result(window, EXC_INNER_TYPE);
      strip = inner + 14 + 4 * inner_tags;

      // Truncation against the inner L3 header
      packet_length = int'(meta[61:48]);
      inner_header  = (inner_type == ETHERTYPE_IPV4) ? 20 : 40;
      if (packet_length < strip + inner_header)
        return exception_result(window, EXC_TRUNCATED);

      // VNI map
      if (!tables.vni_lookup(vni, vrf, prefix_code))
        return exception_result(window, EXC_VNI_MISS);

      hash         = flow_hash(source_port, vni);
      inner_length = 14'(packet_length - strip);

      result.window   = window;
      result.length   = 8'd0;
      result.consumed = 8'(strip);
      result.meta     = {2'd2, vni, vrf, prefix_code, hash, inner_length};
      return result;
    endfunction

    // ------------------------------------------------------------------------
    // Pass 2: route, policy and push
    // ------------------------------------------------------------------------

    static function result_t pass_two(portrush_tables tables, window_t window, meta_t meta);
      result_t      result;
      logic [9:0]   vrf;
      logic [5:0]   prefix_code;
      logic [7:0]   hash;
      logic [13:0]  inner_length;
      logic [7:0]   version_byte;
      logic [3:0]   version;
      logic         family;
      logic [63:0]  destination;
      logic [63:0]  prefix_mask;
      logic [74:0]  key;
      logic [7:0]   policy_index;
      logic [63:0]  policy;
      logic [7:0]   list_base;
      int           list_count;
      int           sid_count;
      logic [2:0]   source_select;
      logic [3:0]   mtu_profile;
      logic [7:0]   list;
      logic [127:0] sids [4];
      int           prefix_length;
      int           push_length;
      int           new_length;
      logic [13:0]  mtu;
      logic [1:0]   next_pass;
      window_t      edited;

      vrf          = meta[37:28];
      prefix_code  = meta[27:22];
      hash         = meta[21:14];
      inner_length = meta[13:0];

      // Address family
      version_byte = get_byte(window, 0);
      version      = version_byte[7:4];
      if (version == 4'd4)
        family = 1'b0;
      else if (version == 4'd6)
        family = 1'b1;
      else
        return exception_result(window, EXC_INNER_VERSION);

      // Masked destination and route key
      if (family)
        for (int i = 0; i < 8; i++)
          destination[63-8*i -: 8] = get_byte(window, 24+i);
      else
        destination = {get_byte(window, 16), get_byte(window, 17),
                       get_byte(window, 18), get_byte(window, 19), 32'b0};
      prefix_length = int'(prefix_code) + 1;
      if (!family && prefix_length > 32)
        prefix_length = 32;
      prefix_mask = ~64'b0 << (64 - prefix_length);
      key         = {family, vrf, destination & prefix_mask};

      // Route and policy
      if (!tables.route_lookup(key, policy_index))
        return exception_result(window, EXC_ROUTE_MISS);
      policy = tables.read_policy(policy_index);
      if (!policy[63])
        return exception_result(window, EXC_POLICY_INVALID);
      list_base     = policy[62:55];
      list_count    = int'(policy[54:52]) + 1;
      sid_count     = int'(policy[51:50]) + 1;
      source_select = policy[49:47];
      mtu_profile   = policy[46:43];

      // Segment list
      list = 8'(int'(list_base) + int'(hash) % list_count);
      for (int j = 0; j < 4; j++)
        sids[j] = tables.read_sid(j, list);

      push_length = 48 + 16 * sid_count;
      new_length  = push_length + int'(inner_length);
      if (new_length > MAX_NEW_LENGTH)
        return exception_result(window, EXC_LENGTH_OVERFLOW);

      // Outer IPv6 header
      edited = window;
      edited = put_byte(edited, 0, 8'h60);
      edited = put_byte(edited, 1, 8'h00);
      edited = put_byte(edited, 2, 8'h00);
      edited = put_byte(edited, 3, hash);
      edited = put_half(edited, 4, 16'(new_length - 40));
      edited = put_byte(edited, 6, 8'd43);
      edited = put_byte(edited, 7, 8'd64);
      edited = put_address(edited, 8, tables.read_source(source_select));
      edited = put_address(edited, 24, sids[0]);

      // Segment routing header
      edited = put_byte(edited, 40, family ? 8'd41 : 8'd4);
      edited = put_byte(edited, 41, 8'(2 * sid_count));
      edited = put_byte(edited, 42, 8'd4);
      edited = put_byte(edited, 43, 8'(sid_count - 1));
      edited = put_byte(edited, 44, 8'(sid_count - 1));
      edited = put_byte(edited, 45, 8'd0);
      edited = put_half(edited, 46, 16'd0);
      for (int j = 0; j < sid_count; j++)
        edited = put_address(edited, 48 + 16*j, sids[sid_count-1-j]);

      // MTU decision
      mtu       = tables.read_mtu(mtu_profile);
      next_pass = (new_length > int'(mtu)) ? 2'd3 : 2'd0;

      result.window   = edited;
      result.length   = 8'(push_length);
      result.consumed = 8'd0;
      result.meta     = {next_pass, EXC_NONE, mtu, 14'(new_length), hash, 22'b0};
      return result;
    endfunction

    // ------------------------------------------------------------------------
    // Pass 3: fragment header
    // ------------------------------------------------------------------------

    static function int srh_push_length(window_t window);
      return 48 + 8 * int'(get_byte(window, 41));
    endfunction

    // Pass-3 checks in the order of their codes, which needs no table
    static function logic [3:0] pass_three_code(window_t window, meta_t meta);
      logic [7:0] version_byte;
      logic [7:0] srh_length;
      version_byte = get_byte(window, 0);
      srh_length   = get_byte(window, 41);
      if (int'(meta[43:30]) > MAX_NEW_LENGTH)
        return EXC_LENGTH_OVERFLOW;
      if (version_byte[7:4] != 4'd6 || get_byte(window, 6) != 8'd43 ||
          get_byte(window, 42) != 8'd4 ||
          !(srh_length == 8'd2 || srh_length == 8'd4 || srh_length == 8'd6 || srh_length == 8'd8))
        return EXC_SRH_MALFORMED;
      if (int'(meta[57:44]) < srh_push_length(window) + 16)
        return EXC_MTU_TOO_SMALL;
      return EXC_NONE;
    endfunction

    // The count is the lane's fragment identification count, advanced by the
    // caller when the pass succeeds.
    static function result_t pass_three(portrush_tables tables, int lane, logic [28:0] count,
                                           window_t window, meta_t meta);
      result_t     result;
      logic [3:0]  code;
      logic [13:0] mtu;
      logic [13:0] new_length;
      int          push_length;
      int          fragment_size;
      logic [31:0] identification;
      window_t     edited;

      mtu        = meta[57:44];
      new_length = meta[43:30];

      // Length and header checks
      code = pass_three_code(window, meta);
      if (code != EXC_NONE)
        return exception_result(window, code);
      push_length   = srh_push_length(window);
      fragment_size = (int'(mtu) - push_length - 8) / 8 * 8;

      // Fragment header after the SRH
      identification = {tables.read_block_number(), 1'(lane), count};
      edited = window;
      edited = put_half(edited, 4, 16'(push_length + 8 - 40 + fragment_size));
      edited = put_byte(edited, 40, 8'd44);
      edited = put_byte(edited, push_length, get_byte(window, 40));
      edited = put_byte(edited, push_length+1, 8'd0);
      edited = put_half(edited, push_length+2, 16'h0001);
      edited = put_half(edited, push_length+4, identification[31:16]);
      edited = put_half(edited, push_length+6, identification[15:0]);

      result.window   = edited;
      result.length   = 8'(push_length + 8);
      result.consumed = 8'(push_length);
      result.meta     = {2'd0, EXC_NONE, 14'(fragment_size), 8'(push_length),
                         14'(int'(new_length) + 8), 22'b0};
      return result;
    endfunction

    // ------------------------------------------------------------------------
    // Any pass
    // ------------------------------------------------------------------------

    // Runs the pass named by the metadata and advances the lane's count after
    // a good pass 3.
    static function result_t run_pass(portrush_tables tables, int lane, inout logic [28:0] count,
                                         input window_t window, input meta_t meta);
      result_t result;
      case (meta[63:62])
        2'd1:    result = pass_one(tables, window, meta);
        2'd2:    result = pass_two(tables, window, meta);
        2'd3: begin
          result = pass_three(tables, lane, count, window, meta);
          if (result.length != 8'd0)
            count = count + 29'd1;
        end
        default: result = exception_result(window, EXC_BAD_PASS);
      endcase
      return result;
    endfunction

  endclass

  // ==========================================================================
  // Table state of one lane
  // ==========================================================================

  // Tables, MTU profiles, source addresses and block number have no reset.
  // Every entry starts unknown, and a lookup that reads an entry never written
  // is counted, because the design reads it as unknown too.
  class portrush_tables;

    logic [63:0]  vni          [4][256];
    logic [127:0] route        [4][256];
    logic [63:0]  policy       [256];
    logic [127:0] sid          [4][256];
    logic [13:0]  mtu          [16];
    logic [127:0] source       [8];
    logic [1:0]   block_number;

    bit           vni_written    [4][256];
    bit           route_written  [4][256];
    bit           policy_written [256];
    bit           sid_written    [4][256];
    bit           mtu_written    [16];
    bit           source_written [8];
    bit           block_written;
    int           unwritten_reads;

    function new();
      for (int way = 0; way < 4; way++)
        for (int i = 0; i < 256; i++) begin
          vni[way][i]           = '0;
          route[way][i]         = '0;
          sid[way][i]           = '0;
          vni_written[way][i]   = 0;
          route_written[way][i] = 0;
          sid_written[way][i]   = 0;
        end
      for (int i = 0; i < 256; i++) begin
        policy[i]         = '0;
        policy_written[i] = 0;
      end
      for (int i = 0; i < 16; i++) begin
        mtu[i]         = '0;
        mtu_written[i] = 0;
      end
      for (int i = 0; i < 8; i++) begin
        source[i]         = '0;
        source_written[i] = 0;
      end
      block_number    = '0;
      block_written   = 0;
      unwritten_reads = 0;
    endfunction

    function portrush_tables copy();
      portrush_tables other;
      other = new();
      for (int way = 0; way < 4; way++)
        for (int i = 0; i < 256; i++) begin
          other.vni[way][i]           = vni[way][i];
          other.route[way][i]         = route[way][i];
          other.sid[way][i]           = sid[way][i];
          other.vni_written[way][i]   = vni_written[way][i];
          other.route_written[way][i] = route_written[way][i];
          other.sid_written[way][i]   = sid_written[way][i];
        end
      for (int i = 0; i < 256; i++) begin
        other.policy[i]         = policy[i];
        other.policy_written[i] = policy_written[i];
      end
      for (int i = 0; i < 16; i++) begin
        other.mtu[i]         = mtu[i];
        other.mtu_written[i] = mtu_written[i];
      end
      for (int i = 0; i < 8; i++) begin
        other.source[i]         = source[i];
        other.source_written[i] = source_written[i];
      end
      other.block_number    = block_number;
      other.block_written   = block_written;
      other.unwritten_reads = unwritten_reads;
      return other;
    endfunction

    // Write command, with the data registers as one 128-bit word
    function void write_entry(int table_id, int way, int index, logic [127:0] data);
      case (table_id)
        TABLE_VNI: begin
          vni[way][index]         = data[63:0];
          vni_written[way][index] = 1;
        end
        TABLE_ROUTE: begin
          route[way][index]         = data;
          route_written[way][index] = 1;
        end
        TABLE_POLICY: begin
          policy[index]         = data[63:0];
          policy_written[index] = 1;
        end
        TABLE_SID: begin
          sid[way][index]         = data;
          sid_written[way][index] = 1;
        end
        TABLE_MTU: begin
          mtu[index]         = data[13:0];
          mtu_written[index] = 1;
        end
        TABLE_SOURCE: begin
          source[index]         = data;
          source_written[index] = 1;
        end
        TABLE_BLOCK: begin
          block_number  = data[1:0];
          block_written = 1;
        end
        default: ;
      endcase
    endfunction

    // Read command result, unused bits 0
    function logic [127:0] read_entry(int table_id, int way, int index);
      case (table_id)
        TABLE_VNI:    return {64'b0, vni[way][index]};
        TABLE_ROUTE:  return route[way][index];
        TABLE_POLICY: return {64'b0, policy[index]};
        TABLE_SID:    return sid[way][index];
        TABLE_MTU:    return {114'b0, mtu[index]};
        TABLE_SOURCE: return source[index];
        TABLE_BLOCK:  return {126'b0, block_number};
        default:      return '0;
      endcase
    endfunction

    // VNI map lookup, lowest way first
    function bit vni_lookup(logic [23:0] key, output logic [9:0] vrf,
                            output logic [5:0] prefix_code);
      logic [63:0] entry;
      logic [7:0]  index;
      bit          hit;
      hit         = 0;
      vrf         = '0;
      prefix_code = '0;
      for (int way = 0; way < 4; way++) begin
        index = reference::vni_hash(key, way);
        if (!vni_written[way][index])
          unwritten_reads++;
        entry = vni[way][index];
        if (!hit && entry[63] && entry[62:39] == key) begin
          hit         = 1;
          vrf         = entry[38:29];
          prefix_code = entry[28:23];
        end
      end
      return hit;
    endfunction

    // Route lookup on {family, VRF, masked destination}, lowest way first
    function bit route_lookup(logic [74:0] key, output logic [7:0] policy_index);
      logic [127:0] entry;
      logic [7:0]   index;
      bit           hit;
      hit          = 0;
      policy_index = '0;
      for (int way = 0; way < 4; way++) begin
        index = reference::route_hash(key, way);
        if (!route_written[way][index])
          unwritten_reads++;
        entry = route[way][index];
        if (!hit && entry[127] && entry[126:52] == key) begin
          hit          = 1;
          policy_index = entry[51:44];
        end
      end
      return hit;
    endfunction

    function logic [63:0] read_policy(logic [7:0] index);
      if (!policy_written[index])
        unwritten_reads++;
      return policy[index];
    endfunction

    function logic [127:0] read_sid(int way, logic [7:0] index);
      if (!sid_written[way][index])
        unwritten_reads++;
      return sid[way][index];
    endfunction

    function logic [13:0] read_mtu(logic [3:0] profile);
      if (!mtu_written[profile])
        unwritten_reads++;
      return mtu[profile];
    endfunction

    function logic [127:0] read_source(logic [2:0] select);
      if (!source_written[select])
        unwritten_reads++;
      return source[select];
    endfunction

    function logic [1:0] read_block_number();
      if (!block_written)
        unwritten_reads++;
      return block_number;
    endfunction

  endclass

endpackage
