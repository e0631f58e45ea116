// ============================================================================
// portrush_traffic.sv : packets, table plans and pass generators
// ============================================================================

package portrush_traffic;

  timeunit 1ns;
  timeprecision 1ps;

  import portrush_model::*;

  // ==========================================================================
  // Types
  // ==========================================================================

  // A frame holds the first 256 bytes of a packet, byte k in bits
  // [2047-8k -: 8] as in a window. The declared length may be far longer.
  typedef logic [2047:0] frame_t;

  typedef struct packed {
    logic [1023:0] window;
    logic [63:0]   meta;
  } pass_input_t;

  typedef struct {
    int          outer_tags;
    bit          outer_qinq;
    bit          outer_ipv6;
    int          ihl;
    int          inner_tags;
    bit          inner_ipv6;
    bit          inner_tcp;
    logic [23:0] vni;
    logic [15:0] source_port;
    logic [63:0] destination;
    int          payload;
  } shape_t;

  typedef struct {
    frame_t frame;
    int     length;
    int     strip;
  } packet_t;

  typedef struct {
    logic [23:0] vni;
    logic [9:0]  vrf;
    logic [5:0]  prefix_code;
  } vni_key_t;

  // The destination is held masked to the prefix
  typedef struct {
    logic        family;
    logic [9:0]  vrf;
    logic [5:0]  prefix_code;
    logic [63:0] destination;
    logic [7:0]  policy;
  } route_key_t;

  typedef struct {
    int           table_id;
    int           way;
    int           index;
    logic [127:0] data;
  } planned_write_t;

  // Entries that a pass-2 input reaches
  typedef struct {
    logic [74:0] route;
    int          policy;
    int          list;
    int          profile;
    int          source;
  } target_t;

  localparam int CONFIG_WORKLOAD = 0;
  localparam int CONFIG_FULL     = 1;

  // MTU profiles: small ones force pass 3 and its MTU exception
  localparam int MTU_VALUES [16] = '{1500, 9000, 1280, 16383, 100, 200, 127, 128,
                                     576, 1000, 2000, 4000, 300, 150, 8000, 9216};

  localparam logic [3:0] BAD_VERSIONS [10] = '{4'd0, 4'd1, 4'd2, 4'd3, 4'd5, 4'd7, 4'd8, 4'd9,
                                               4'd12, 4'd15};

  // ==========================================================================
  // Random values
  // ==========================================================================

  // One xorshift generator for the whole bench, seeded by the run, so that a
  // seed gives the same traffic in every simulator whatever the order in
  // which processes draw.
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int seed);
    random_state = {32'(seed), 32'h7F4A_7C15} ^ 64'h9E37_79B9_0000_0000;
    if (random_state == '0)
      random_state = 64'h1;
  endfunction

  function automatic logic [31:0] random_word();
    logic [63:0] product;
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    product      = random_state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic logic [127:0] random_address();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit random_chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // ==========================================================================
  // Packets
  // ==========================================================================

  class frame_writer;
    frame_t frame;
    int     cursor;

    function new();
      for (int i = 0; i < 64; i++)
        frame[32*i +: 32] = random_word();
      cursor = 0;
    endfunction

    function void add_byte(logic [7:0] value);
      if (cursor < 256)
        frame[2047-8*cursor -: 8] = value;
      cursor++;
    endfunction

    function void add_half(logic [15:0] value);
      add_byte(value[15:8]);
      add_byte(value[7:0]);
    endfunction

    function void add_word(logic [31:0] value);
      add_half(value[31:16]);
      add_half(value[15:0]);
    endfunction

    function void add_random(int count);
      for (int i = 0; i < count; i++)
        add_byte(8'(random_word()));
    endfunction
  endclass

  // Builders are static methods, which simulators compile once instead of
  // expanding at every call.
  class packets;

    static function window_t frame_window(frame_t frame, int offset);
      return frame[2047-8*offset -: 1024];
    endfunction

    // Pads a window to a frame, as the buffer holds the packet behind it
    static function frame_t window_frame(window_t window);
      frame_t frame;
      frame[2047:1024] = window;
      for (int i = 0; i < 32; i++)
        frame[32*i +: 32] = random_word();
      return frame;
    endfunction

    static function shape_t random_shape(logic [23:0] vni, logic [63:0] destination,
                                         bit inner_ipv6);
      shape_t shape;
      shape.outer_tags  = random_range(0, 2);
      shape.outer_qinq  = random_chance(50);
      shape.outer_ipv6  = random_chance(40);
      shape.ihl         = random_chance(60) ? 5 : random_range(6, 15);
      shape.inner_tags  = random_range(0, 1);
      shape.inner_ipv6  = inner_ipv6;
      shape.inner_tcp   = random_chance(50);
      shape.vni         = vni;
      shape.source_port = 16'(random_word());
      shape.destination = destination;
      shape.payload     = random_range(0, 1400);
      return shape;
    endfunction

    // Smallest headers and a 64-byte inner frame
    static function shape_t minimum_shape(logic [23:0] vni, logic [63:0] destination);
      shape_t shape;
      shape             = random_shape(vni, destination, 1'b0);
      shape.outer_tags  = 0;
      shape.outer_ipv6  = 0;
      shape.ihl         = 5;
      shape.inner_tags  = 0;
      shape.inner_tcp   = 0;
      shape.payload     = 18;
      return shape;
    endfunction

    static function packet_t build(shape_t shape);
      frame_writer writer;
      packet_t     packet;
      int          inner_l4;
      int          inner_ip;
      int          udp_length;
      writer   = new();
      inner_l4 = shape.inner_tcp ? 20 : 8;
      inner_ip = (shape.inner_ipv6 ? 40 : 20) + inner_l4 + shape.payload;

      // Outer Ethernet and tags
      writer.add_random(12);
      for (int tag = 0; tag < shape.outer_tags; tag++) begin
        writer.add_half((tag == 0 && shape.outer_qinq) ? ETHERTYPE_QINQ : ETHERTYPE_VLAN);
        writer.add_half(16'(random_word()));
      end
      writer.add_half(shape.outer_ipv6 ? ETHERTYPE_IPV6 : ETHERTYPE_IPV4);

      // Outer IP
      udp_length = 8 + 8 + 14 + 4 * shape.inner_tags + inner_ip;
      if (shape.outer_ipv6) begin
        writer.add_word(32'h6000_0000 | (random_word() & 32'h000F_FFFF));
        writer.add_half(16'(udp_length));
        writer.add_byte(8'd17);
        writer.add_byte(8'd64);
        writer.add_random(32);
      end
      else begin
        writer.add_byte(8'h40 | 8'(shape.ihl));
        writer.add_byte(8'h00);
        writer.add_half(16'(4 * shape.ihl + udp_length));
        writer.add_half(16'(random_word()));
        writer.add_half(16'h4000);
        writer.add_byte(8'd64);
        writer.add_byte(8'd17);
        writer.add_half(16'(random_word()));
        writer.add_random(8 + 4 * (shape.ihl - 5));
      end

      // UDP and VXLAN
      writer.add_half(shape.source_port);
      writer.add_half(VXLAN_PORT);
      writer.add_half(16'(udp_length));
      writer.add_half(16'h0000);
      writer.add_word(32'h0800_0000);
      writer.add_word({shape.vni, 8'h00});

      // Inner Ethernet
      writer.add_random(12);
      if (shape.inner_tags == 1) begin
        writer.add_half(ETHERTYPE_VLAN);
        writer.add_half(16'(random_word()));
      end
      writer.add_half(shape.inner_ipv6 ? ETHERTYPE_IPV6 : ETHERTYPE_IPV4);
      packet.strip = writer.cursor;

      // Inner IP and L4
      if (shape.inner_ipv6) begin
        writer.add_word(32'h6000_0000 | (random_word() & 32'h0FFF_FFFF));
        writer.add_half(16'(inner_l4 + shape.payload));
        writer.add_byte(shape.inner_tcp ? 8'd6 : 8'd17);
        writer.add_byte(8'd64);
        writer.add_random(16);
        writer.add_word(shape.destination[63:32]);
        writer.add_word(shape.destination[31:0]);
        writer.add_random(8);
      end
      else begin
        writer.add_byte(8'h45);
        writer.add_byte(8'h00);
        writer.add_half(16'(inner_ip));
        writer.add_half(16'(random_word()));
        writer.add_half(16'h0000);
        writer.add_byte(8'd64);
        writer.add_byte(shape.inner_tcp ? 8'd6 : 8'd17);
        writer.add_half(16'(random_word()));
        writer.add_word(random_word());
        writer.add_word(shape.destination[63:32]);
      end
      writer.add_random(inner_l4);

      packet.frame  = writer.frame;
      packet.length = packet.strip + inner_ip;
      return packet;
    endfunction

    static function pass_input_t first_pass(packet_t packet);
      pass_input_t pass;
      pass.window = frame_window(packet.frame, 0);
      pass.meta   = {2'd1, 14'(packet.length), random_word(), 16'(random_word())};
      return pass;
    endfunction

    // The next pass of a packet follows the output contract: the first
    // length bytes of the output window, then the input from byte consumed.
    static function pass_input_t next_pass(frame_t rest, result_t result);
      pass_input_t pass;
      int          length;
      length      = int'(result.length);
      pass.window = frame_window(rest, int'(result.consumed));
      if (length > 0)
        pass.window = (pass.window >> (8 * length)) |
                      (result.window & ~({1024{1'b1}} >> (8 * length)));
      pass.meta = result.meta;
      return pass;
    endfunction

  endclass

  // ==========================================================================
  // Table plan
  // ==========================================================================

  // Keys, entries and the writes that load them. A key goes into a random way
  // whose slot is free, and every slot that a known key hashes to is written,
  // so that no lookup of a key in use reads an entry never written.
  class traffic_plan;

    vni_key_t       vni_present   [$];
    vni_key_t       vni_absent    [$];
    route_key_t     route_present [$];
    route_key_t     route_absent  [$];
    int             policy_good   [$];
    int             policy_bad    [$];
    portrush_tables image;
    planned_write_t writes        [$];
    bit             duplicate_vni;

    function new();
      image         = new();
      duplicate_vni = 0;
    endfunction

    static function logic [63:0] prefix_mask(logic family, logic [5:0] prefix_code);
      int length;
      length = int'(prefix_code) + 1;
      if (!family && length > 32)
        length = 32;
      return ~64'b0 << (64 - length);
    endfunction

    static function logic [74:0] route_key(route_key_t route);
      return {route.family, route.vrf, route.destination};
    endfunction

    function void write(int table_id, int way, int index, logic [127:0] data);
      planned_write_t entry;
      entry.table_id = table_id;
      entry.way      = way;
      entry.index    = index;
      entry.data     = data;
      writes.push_back(entry);
      image.write_entry(table_id, way, index, data);
    endfunction

    function int free_vni_way(logic [23:0] vni);
      int ways [$];
      for (int way = 0; way < 4; way++)
        if (!image.vni_written[way][reference::vni_hash(vni, way)])
          ways.push_back(way);
      if (ways.size() == 0)
        return -1;
      return ways[random_range(0, ways.size() - 1)];
    endfunction

    function int free_route_way(logic [74:0] key);
      int ways [$];
      for (int way = 0; way < 4; way++)
        if (!image.route_written[way][reference::route_hash(key, way)])
          ways.push_back(way);
      if (ways.size() == 0)
        return -1;
      return ways[random_range(0, ways.size() - 1)];
    endfunction

    function bit vni_known(logic [23:0] vni);
      foreach (vni_present[i])
        if (vni_present[i].vni == vni)
          return 1;
      foreach (vni_absent[i])
        if (vni_absent[i].vni == vni)
          return 1;
      return 0;
    endfunction

    function bit route_known(logic [74:0] key);
      foreach (route_present[i])
        if (route_key(route_present[i]) == key)
          return 1;
      foreach (route_absent[i])
        if (route_key(route_absent[i]) == key)
          return 1;
      return 0;
    endfunction

    // Entries carry random bits in their ignored fields
    function void add_vni(logic [23:0] vni, logic [9:0] vrf, logic [5:0] prefix_code);
      vni_key_t key;
      int       way;
      key.vni         = vni;
      key.vrf         = vrf;
      key.prefix_code = prefix_code;
      way = free_vni_way(vni);
      if (way < 0) begin
        vni_absent.push_back(key);
        return;
      end
      write(TABLE_VNI, way, reference::vni_hash(vni, way),
            {64'b0, vni_entry(1'b1, vni, vrf, prefix_code) | 64'(23'(random_word()))});
      vni_present.push_back(key);
    endfunction

    function void add_route(logic family, logic [9:0] vrf, logic [5:0] prefix_code,
                            logic [63:0] destination, int policy);
      route_key_t route;
      int         way;
      route.family      = family;
      route.vrf         = vrf;
      route.prefix_code = prefix_code;
      route.destination = destination & prefix_mask(family, prefix_code);
      route.policy      = 8'(policy);
      way = free_route_way(route_key(route));
      if (way < 0) begin
        route_absent.push_back(route);
        return;
      end
      write(TABLE_ROUTE, way, reference::route_hash(route_key(route), way),
            route_entry(1'b1, family, vrf, route.destination, 8'(policy)) |
            128'({random_word(), 12'(random_word())}));
      route_present.push_back(route);
    endfunction

    function void add_policy(int index, logic valid, logic [7:0] list_base, int list_count,
                             int sid_count, int source_select, int mtu_profile);
      int list;
      write(TABLE_POLICY, 0, index,
            {64'b0, policy_entry(valid, list_base, list_count, sid_count, 3'(source_select),
                                 4'(mtu_profile)) | 64'({random_word(), 11'(random_word())})});
      if (valid)
        policy_good.push_back(index);
      else
        policy_bad.push_back(index);
      for (int offset = 0; offset < list_count; offset++)
        for (int way = 0; way < 4; way++) begin
          list = (int'(list_base) + offset) % 256;
          if (!image.sid_written[way][list])
            write(TABLE_SID, way, list, random_address());
        end
    endfunction

    function logic [63:0] random_destination(logic family, logic [5:0] prefix_code);
      logic [63:0] destination;
      destination = {random_word(), random_word()};
      if (!family)
        destination[31:0] = '0;
      return destination & prefix_mask(family, prefix_code);
    endfunction

    function void fill();
      logic [7:0] index;
      vni_key_t   vnis   [$];
      route_key_t routes [$];
      vnis   = {vni_present, vni_absent};
      routes = {route_present, route_absent};
      foreach (vnis[i])
        for (int way = 0; way < 4; way++) begin
          index = reference::vni_hash(vnis[i].vni, way);
          if (!image.vni_written[way][index])
            write(TABLE_VNI, way, index, '0);
        end
      foreach (routes[i])
        for (int way = 0; way < 4; way++) begin
          index = reference::route_hash(route_key(routes[i]), way);
          if (!image.route_written[way][index])
            write(TABLE_ROUTE, way, index, '0);
        end
    endfunction

    function void build(int kind);
      logic [9:0]  vrf;
      logic [5:0]  prefix_code;
      logic [63:0] destination;
      logic [23:0] vni;
      int          policies [$];
      int          index;
      int          tries;
      int          count;
      logic [5:0]  codes [5];
      route_key_t  absent;
      vni_key_t    missing;
      logic [7:0]  slot;
      int          primary;

      // MTU profiles with random bits above the 14 used, source addresses
      // and block number
      for (int profile = 0; profile < 16; profile++)
        write(TABLE_MTU, 0, profile,
              128'((kind == CONFIG_WORKLOAD) ? 9000 : MTU_VALUES[profile]) |
              128'({random_word(), 14'b0} & 46'h3FFF_C000));
      for (int source = 0; source < 8; source++)
        write(TABLE_SOURCE, 0, source, random_address());
      write(TABLE_BLOCK, 0, 0, 128'(random_range(0, 3)));

      if (kind == CONFIG_WORKLOAD) begin
        // Four tenants, one route and one policy each, 1 to 4 SIDs
        for (int tenant = 0; tenant < 4; tenant++) begin
          index = 16 + 3 * tenant;
          add_policy(index, 1'b1, 8'(8 * tenant), tenant + 1, tenant + 1, tenant, tenant);
          vrf = 10'(100 + tenant);
          add_vni(24'h010000 + 24'(tenant), vrf, 6'd23);
          add_route(1'b0, vrf, 6'd23, {8'd10, 8'(tenant), 48'b0}, index);
        end
        fill();
        return;
      end

      // Policies with every SID count and list count, one list run wrapping
      // past 255, and two invalid ones
      for (int i = 0; i < 12; i++) begin
        index = 32 + 7 * i;
        add_policy(index, 1'b1, (i == 11) ? 8'd252 : 8'(4 * (i % 6)), (i % 8) + 1, (i % 4) + 1,
                   i % 8, (i * 5) % 16);
        policies.push_back(index);
      end
      add_policy(200, 1'b0, 8'd0, 2, 2, 0, 0);
      add_policy(201, 1'b0, 8'd8, 1, 3, 1, 1);

      // Tenants with prefix lengths 1, 16, 32, 41 (32 for IPv4) and 64
      codes = '{6'd0, 6'd15, 6'd31, 6'd40, 6'd63};
      for (int tenant = 0; tenant < 5; tenant++) begin
        vrf         = 10'(5 + 97 * tenant);
        prefix_code = codes[tenant];
        for (int i = 0; i < 2; i++) begin
          do vni = 24'(random_word()); while (vni_known(vni) || vni == 24'hFFFFFF);
          add_vni(vni, vrf, prefix_code);
        end
        for (int family = 0; family < 2; family++) begin
          count = (prefix_code == 0) ? 1 : 2;
          for (int i = 0; i <= count; i++) begin
            tries = 0;
            do begin
              destination = random_destination(1'(family), prefix_code);
              tries++;
            end while (route_known({1'(family), vrf, destination}) && tries < 20);
            if (route_known({1'(family), vrf, destination}))
              continue;
            if (i < count)
              add_route(1'(family), vrf, prefix_code, destination,
                        (i == 1 && tenant == 2) ? policy_bad[family] :
                        policies[random_range(0, policies.size() - 1)]);
            else begin
              absent.family      = 1'(family);
              absent.vrf         = vrf;
              absent.prefix_code = prefix_code;
              absent.destination = destination;
              absent.policy      = '0;
              route_absent.push_back(absent);
            end
          end
        end
      end

      // VNIs that miss
      for (int i = 0; i < 4; i++) begin
        do
          missing.vni = 24'(random_word());
        while (vni_known(missing.vni) || missing.vni == 24'hFFFFFF);
        missing.vrf         = '0;
        missing.prefix_code = '0;
        vni_absent.push_back(missing);
      end

      // The same VNI in a higher way with another tenant loses to the lower
      primary = -1;
      for (int way = 0; way < 4; way++) begin
        slot = reference::vni_hash(vni_present[0].vni, way);
        if (primary < 0 && image.vni_written[way][slot] &&
            image.vni[way][slot][62:39] == vni_present[0].vni)
          primary = way;
      end
      for (int way = primary + 1; way < 4 && !duplicate_vni; way++) begin
        slot = reference::vni_hash(vni_present[0].vni, way);
        if (!image.vni_written[way][slot]) begin
          write(TABLE_VNI, way, slot, {64'b0, vni_entry(1'b1, vni_present[0].vni, 10'd1023, 6'd7)});
          duplicate_vni = 1;
        end
      end
      fill();
    endfunction

    function bit policy_is_bad(int index);
      foreach (policy_bad[i])
        if (policy_bad[i] == index)
          return 1;
      return 0;
    endfunction

    // A route of the VNI's tenant, with a good policy unless asked
    // otherwise; 0 when the tenant has none
    function bit pick_route(vni_key_t vni, logic family, bit bad_policy, output route_key_t route);
      route_key_t choices [$];
      foreach (route_present[i])
        if (route_present[i].vrf == vni.vrf && route_present[i].family == family &&
            policy_is_bad(int'(route_present[i].policy)) == bad_policy)
          choices.push_back(route_present[i]);
      route = '{default: '0};
      if (choices.size() == 0)
        return 0;
      route = choices[random_range(0, choices.size() - 1)];
      return 1;
    endfunction

    function bit pick_absent_route(vni_key_t vni, logic family, output route_key_t route);
      route_key_t choices [$];
      foreach (route_absent[i])
        if (route_absent[i].vrf == vni.vrf && route_absent[i].family == family)
          choices.push_back(route_absent[i]);
      route = '{default: '0};
      if (choices.size() == 0)
        return 0;
      route = choices[random_range(0, choices.size() - 1)];
      return 1;
    endfunction

    // Random bits below the prefix
    function logic [63:0] packet_destination(route_key_t route);
      logic [63:0] destination;
      destination = {random_word(), random_word()};
      if (!route.family)
        destination[31:0] = '0;
      return route.destination | (destination & ~prefix_mask(route.family, route.prefix_code));
    endfunction

  endclass

  // ==========================================================================
  // Pass generator
  // ==========================================================================

  class traffic_source;

    traffic_plan    plan;
    portrush_tables tables        [2];
    pass_input_t    recirculation [2][$];
    target_t        targets       [$];
    int             coverage      [string];

    function new(traffic_plan plan_in, portrush_tables lane0, portrush_tables lane1);
      plan      = plan_in;
      tables[0] = lane0;
      tables[1] = lane1;
    endfunction

    function void note(string item);
      if (coverage.exists(item))
        coverage[item]++;
      else
        coverage[item] = 1;
    endfunction

    function int seen(string item);
      return coverage.exists(item) ? coverage[item] : 0;
    endfunction

    function void note_shape(shape_t shape);
      note($sformatf("outer tags %0d", shape.outer_tags));
      note(shape.outer_ipv6 ? "outer IPv6" : $sformatf("outer IPv4 IHL %0d", shape.ihl));
      note($sformatf("inner tags %0d", shape.inner_tags));
      note({shape.inner_ipv6 ? "inner IPv6" : "inner IPv4", shape.inner_tcp ? " TCP" : " UDP"});
    endfunction

    function pass_input_t random_pass(int lane);
      if (recirculation[lane].size() > 0 && (recirculation[lane].size() > 24 || random_chance(50)))
        return recirculation[lane].pop_front();
      return start_packet(lane);
    endfunction

    // One packet and the passes that follow it. Pass 1 is returned, and later
    // passes join the lane's recirculation queue. The scenario is an
    // exception code to provoke, or 0 for a good packet with boundary cases.
    function pass_input_t start_packet(int lane);
      int          scenario;
      int          variant;
      vni_key_t    vni;
      route_key_t  route;
      logic        family;
      shape_t      shape;
      packet_t     packet;
      pass_input_t first;
      pass_input_t second;
      pass_input_t third;
      result_t     result;
      int          l3;
      int          l4;
      int          inner;
      int          push_length;
      int          mtu;
      int          inner_length;

      scenario = random_chance(45) ? 0 : random_range(1, 11);
      variant  = random_range(0, 9);

      // Tenant and route
      vni    = plan.vni_present[random_range(0, plan.vni_present.size() - 1)];
      family = random_chance(50);
      if (scenario == 5)
        vni = plan.vni_absent[random_range(0, plan.vni_absent.size() - 1)];
      if (scenario == 7 && !plan.pick_absent_route(vni, family, route))
        scenario = 0;
      if (scenario == 8 && !plan.pick_route(vni, family, 1, route))
        scenario = 0;
      if (scenario != 7 && scenario != 8 && !plan.pick_route(vni, family, 0, route))
        void'(plan.pick_route(vni, !family, 0, route));
      family = route.family;

      shape  = packets::random_shape(vni.vni, plan.packet_destination(route), family);
      packet = packets::build(shape);
      first  = packets::first_pass(packet);
      note_shape(shape);
      l3    = 14 + 4 * shape.outer_tags;
      l4    = l3 + (shape.outer_ipv6 ? 40 : 4 * shape.ihl);
      inner = l4 + 16;

      // Pass 1 faults
      case (scenario)
        2: case (variant % 9)
             0: first.window = reference::put_half(first.window, l3 - 2, 16'h0806);
             1: begin
                  first.window = reference::put_half(first.window, 12, ETHERTYPE_VLAN);
                  first.window = reference::put_half(first.window, 16, ETHERTYPE_VLAN);
                  first.window = reference::put_half(first.window, 20, ETHERTYPE_VLAN);
                end
             2: first.window = reference::put_byte(first.window, l3,
                                                   shape.outer_ipv6 ? 8'h40 : 8'h65);
             3: first.window = reference::put_byte(first.window, l3, shape.outer_ipv6 ? 8'h70 :
                                                   8'h40 | 8'(random_range(0, 4)));
             4: first.window = reference::put_byte(first.window, shape.outer_ipv6 ? l3 + 6 : l3 + 9,
                                                   8'd6);
             5: first.window = reference::put_half(first.window, l4 + 2, 16'd4790);
             6: first.window = reference::put_byte(first.window, l4 + 8, 8'hF7);
             7: first.window = reference::put_half(first.window, l3 - 2, shape.outer_ipv6 ?
                                                   ETHERTYPE_IPV4 : ETHERTYPE_IPV6);
             default: first.window = reference::put_half(first.window, l4 + 2,
                                                         16'(random_word()) | 16'h8000);
           endcase
        3: if (shape.inner_tags == 1)
             first.window = reference::put_half(first.window, inner + 16,
                                                variant < 5 ? 16'h0806 : ETHERTYPE_VLAN);
           else
             first.window = reference::put_half(first.window, inner + 12,
                                                variant < 5 ? 16'h88A8 : 16'h86DE);
        4: begin
             first.meta[61:48] = 14'(packet.strip + (family ? 40 : 20) - 1 -
                                     random_range(0, 3) * random_range(0, 20));
             note("truncated");
           end
        default: ;
      endcase
      if (scenario == 0 && variant == 0) begin
        first.meta[61:48] = 14'(packet.strip + (family ? 40 : 20));
        note("length at the truncation boundary");
      end
      if (scenario == 1) begin
        first.meta[63:62] = 2'd0;
        return first;
      end

      result = reference::pass_one(tables[lane], first.window, first.meta);
      if (result.meta[63:62] != 2'd2)
        return first;

      // Pass 2 faults and lengths around the MTU
      second = packets::next_pass(packet.frame, result);
      if (scenario == 6)
        second.window = reference::put_byte(second.window, 0,
                                            {BAD_VERSIONS[variant], 4'(random_word())});
      result      = reference::pass_two(tables[lane], second.window, second.meta);
      push_length = int'(result.length);
      if (push_length != 0) begin
        note($sformatf("SIDs %0d", (push_length - 48) / 16));
        mtu = int'(result.meta[57:44]);
        if (scenario == 9) begin
          inner_length = 16384 - push_length + random_range(0, 2) * random_range(0, 100);
          second.meta[13:0] = 14'((inner_length > 16383) ? 16383 : inner_length);
        end
        else if (scenario == 0 && variant < 3) begin
          inner_length = mtu - push_length + variant - 1;
          if (inner_length >= 0 && mtu + variant - 1 <= 16383) begin
            second.meta[13:0] = 14'(inner_length);
            note($sformatf("new length at MTU %s",
                           variant == 0 ? "-1" : variant == 1 ? "+0" : "+1"));
          end
        end
        else if (scenario == 0 && variant == 3) begin
          second.meta[13:0] = 14'(16383 - push_length);
          note("new length 16383");
        end
        else if (scenario == 10 || scenario == 11 || random_chance(30)) begin
          // A new length above the MTU, for pass 3
          inner_length = mtu - push_length + 1 + random_range(0, 500);
          if (inner_length >= 0 && inner_length <= 16383 - push_length)
            second.meta[13:0] = 14'(inner_length);
        end
        result = reference::pass_two(tables[lane], second.window, second.meta);
      end
      recirculation[lane].push_back(second);
      if (result.meta[63:62] != 2'd3)
        return first;

      // Pass 3 faults and MTUs near the smallest
      third       = packets::next_pass(packets::window_frame(second.window), result);
      push_length = int'(result.length);
      if (scenario == 10)
        case (variant % 5)
          0: third.window = reference::put_byte(third.window, 0, 8'h40);
          1: third.window = reference::put_byte(third.window, 6, 8'd17);
          2: third.window = reference::put_byte(third.window, 42, 8'd3);
          3: third.window = reference::put_byte(third.window, 41, 8'(2 * random_range(0, 7) + 1));
          default: third.window = reference::put_byte(third.window, 41, variant < 7 ? 8'd0 : 8'd10);
        endcase
      else if (scenario == 11)
        third.meta[57:44] = 14'(push_length + 15 - random_range(0, 1) * random_range(0, 60));
      else if (variant >= 5) begin
        third.meta[57:44] = 14'(push_length + 16 + variant - 5);
        note($sformatf("pass 3 MTU P+%0d", 16 + variant - 5));
      end
      recirculation[lane].push_back(third);
      return first;
    endfunction

    // Minimum-size packets, each as its pass 1 and pass 2. Pass 2 of a
    // packet follows its pass 1 by half the list, as after a recirculation.
    function void workload_list(int lane, int count, output pass_input_t list [$]);
      packet_t     packet;
      pass_input_t first;
      pass_input_t second [$];
      result_t     result;
      route_key_t  route;
      vni_key_t    vni;
      list = {};
      for (int i = 0; i < count; i++) begin
        vni = plan.vni_present[i % plan.vni_present.size()];
        void'(plan.pick_route(vni, 1'b0, 0, route));
        packet = packets::build(packets::minimum_shape(vni.vni, plan.packet_destination(route)));
        first  = packets::first_pass(packet);
        result = reference::pass_one(tables[lane], first.window, first.meta);
        list.push_back(first);
        second.push_back(packets::next_pass(packet.frame, result));
      end
      for (int i = 0; i < count; i++)
        list.insert(2 * i + 1, second[(i + count / 2) % count]);
    endfunction

    // The route, policy, list, MTU profile and source that a pass-2 input
    // reaches; 0 if it misses or its policy is invalid
    function bit reached(portrush_tables lane_tables, pass_input_t pass, output target_t target);
      logic [7:0]  version_byte;
      logic        family;
      logic [63:0] destination;
      logic [7:0]  policy_index;
      logic [63:0] policy;
      target       = '{default: 0};
      version_byte = get_byte(pass.window, 0);
      family       = (version_byte[7:4] == 4'd6);
      for (int i = 0; i < 8; i++)
        destination[63-8*i -: 8] = get_byte(pass.window, (family ? 24 : 16) + i);
      if (!family)
        destination[31:0] = '0;
      target.route = {family, pass.meta[37:28],
                      destination & traffic_plan::prefix_mask(family, pass.meta[27:22])};
      if (!lane_tables.route_lookup(target.route, policy_index))
        return 0;
      policy         = lane_tables.policy[policy_index];
      target.policy  = int'(policy_index);
      target.list    = (int'(policy[62:55]) +
                        int'(pass.meta[21:14]) % (int'(policy[54:52]) + 1)) % 256;
      target.source  = int'(policy[49:47]);
      target.profile = int'(policy[46:43]);
      return policy[63];
    endfunction

    // Passes of three tenants, so that a change to one of their entries shows
    // on the next pass. Pass-2 new lengths lie around the MTUs that the
    // changes write, and the entries reached are kept as targets.
    function void focus_list(int lane, int count, output pass_input_t list [$]);
      vni_key_t    vni;
      route_key_t  route;
      packet_t     packet;
      pass_input_t first;
      pass_input_t second;
      result_t     result;
      target_t     target;
      list = {};
      if (lane == 0)
        targets.delete();
      for (int i = 0; i < count; i++) begin
        vni = plan.vni_present[i % 3];
        if (!plan.pick_route(vni, 1'(i % 2), 0, route))
          void'(plan.pick_route(vni, !1'(i % 2), 0, route));
        packet = packets::build(packets::random_shape(vni.vni, plan.packet_destination(route),
                                                      route.family));
        first  = packets::first_pass(packet);
        result = reference::pass_one(tables[lane], first.window, first.meta);
        list.push_back(first);
        if (result.meta[63:62] != 2'd2)
          continue;
        second = packets::next_pass(packet.frame, result);
        result = reference::pass_two(tables[lane], second.window, second.meta);
        if (result.length != 0) begin
          second.meta[13:0] = 14'(1000 + random_range(0, 700) - int'(result.length));
          result = reference::pass_two(tables[lane], second.window, second.meta);
        end
        list.push_back(second);
        if (lane == 0 && reached(tables[lane], second, target))
          targets.push_back(target);
        if (result.meta[63:62] == 2'd3)
          list.push_back(packets::next_pass(packets::window_frame(second.window), result));
      end
    endfunction

    // Passes of one packet, pass 2 with new lengths across the MTUs that the
    // changes write, so that every pass reaches the same policy, MTU profile
    // and source address.
    function void flow_list(int lane, int count, output pass_input_t list [$]);
      vni_key_t    vni;
      route_key_t  route;
      packet_t     packet;
      pass_input_t first;
      pass_input_t second;
      result_t     result;
      target_t     target;
      list = {};
      vni  = plan.vni_present[1];
      if (!plan.pick_route(vni, 1'b0, 0, route))
        void'(plan.pick_route(vni, 1'b1, 0, route));
      packet = packets::build(packets::random_shape(vni.vni, plan.packet_destination(route),
                                                    route.family));
      first  = packets::first_pass(packet);
      result = reference::pass_one(tables[lane], first.window, first.meta);
      second = packets::next_pass(packet.frame, result);
      if (lane == 0) begin
        targets.delete();
        if (reached(tables[lane], second, target))
          targets.push_back(target);
      end
      for (int i = 0; i < count; i++) begin
        second.meta[13:0] = 14'(1000 + 700 * i / count - 64);
        list.push_back(second);
        result = reference::pass_two(tables[lane], second.window, second.meta);
        if (result.meta[63:62] == 2'd3)
          list.push_back(packets::next_pass(packets::window_frame(second.window), result));
      end
    endfunction

  endclass

endpackage
