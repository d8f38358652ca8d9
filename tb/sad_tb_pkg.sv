// ==========================================================================
// sad_tb_pkg.sv
// Bench knobs, stimulus queues and scoreboard
// ==========================================================================

package sad_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import sad_pkg::*;
  import sad_ref_pkg::*;

  // ------------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------------

  localparam int SLICES         = 4;
  localparam int XC             = 0;
  localparam int RS             = 1;
  localparam int MAX_VERSIONS   = 64;
  localparam int MAX_ERRORS     = 25;

  // A request that reaches the mesh pins this many cycles after a commit or
  // identity write left the XC agent must be routed by the new table
  localparam int CONFIG_WINDOW  = 64;

  // ------------------------------------------------------------------------
  // Time and failures
  // ------------------------------------------------------------------------

  longint cycle;
  longint watchdog_cycles;
  int     errors;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // ------------------------------------------------------------------------
  // Random numbers (xorshift, fixed per run by +seed)
  // ------------------------------------------------------------------------

  longint unsigned random_state;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h0000_0100_0000_01b3);
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  // Uniform in low..high
  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random64() % longint'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // ------------------------------------------------------------------------
  // Link partner knobs
  // ------------------------------------------------------------------------

  // Receiver queue sizes of the partners, returned as credits after reset
  int  mesh_rsp_depth  [SLICES];
  int  mc_req_depth    [SLICES];
  int  spine_req_depth [2];

  // Credit return delay of every partner receiver
  int  credit_delay_min;
  int  credit_delay_max;

  // Credits withheld while set
  bit  mesh_withhold  [SLICES];
  bit  mc_withhold    [SLICES];
  bit  spine_withhold [2];

  // Responder latency from request to response, responses held while set
  int  mc_latency_min    [SLICES];
  int  mc_latency_max    [SLICES];
  bit  mc_hold           [SLICES];
  int  spine_latency_min [2];
  int  spine_latency_max [2];
  bit  spine_hold        [2];

  // Response opcodes drawn at random: 0 none, 1 responses and errors,
  // 2 every opcode (XC never sends 2, which marks a configuration header).
  // Responders send 0 and 1 only, so 2 and 3 test robustness.
  int  random_opcodes;

  // Mesh stops stop sending while set
  bit  mesh_pause [SLICES];

  // Share of requests whose fields set by the slice (78:64) arrive nonzero
  int  slice_fields_pct;

  // Partners drive valid with random flits during reset while set
  bit  intrude;

  function automatic bit [1:0] response_opcode(bit xc_link);
    bit [1:0] opc;
    case (random_opcodes)
      0:       return OPC_RSP;
      1:       return 2'(random_range(0, 1));
      default: begin
        opc = 2'(random_range(0, 3));
        if (xc_link && opc == OPC_CFG) begin
          opc = 2'd3;
        end
        return opc;
      end
    endcase
  endfunction

  // ------------------------------------------------------------------------
  // Stimulus queues
  // ------------------------------------------------------------------------

  sad_request     mesh_queue [SLICES][$];
  bit [RSP_W-1:0] config_queue [$];

  // Credits held per monitored link, written by the credit checkers
  localparam int LINKS = 20;
  int  link_count [LINKS];
  int  link_depth [LINKS];

  // ------------------------------------------------------------------------
  // Scoreboard state
  // ------------------------------------------------------------------------

  int              epoch;
  int unsigned     serial;
  sad_config_model config_model;
  sad_table        versions [$];
  longint          version_time [$];
  sad_request      token_map [bit [PARK_W-1:0]];
  sad_request      arrivals [SLICES][$];
  sad_order_book   order_book [SLICES];
  sad_request      unordered_live [SLICES][1 << ID_W];
  sad_request      tag_owner [SLICES][TRACKER_DEPTH];
  int unsigned     last_serial [SLICES][3];
  int              next_unordered_id [SLICES];

  // Counters read by the tests
  longint          sent_count [SLICES];
  longint          out_count [SLICES][3];
  int              outstanding_ordered [SLICES];
  int              max_outstanding_ordered [SLICES];
  longint          last_grant [2][SLICES];
  int              max_grant_gap [2][SLICES];
  bit              gap_watch;

  // Routes of the spine responses delivered to each mesh stop, in order
  route_e          spine_order [SLICES][$];

  // Every flit on each mesh response link, by cycle
  bit [RSP_W-1:0]  mesh_log [SLICES][longint];

  // Totals of the run, kept across resets
  longint          total_sent;
  longint          total_routed [3];
  longint          total_errors;
  longint          total_responses;
  longint          total_telemetry;
  int              total_versions;

  // Telemetry
  bit [REQ_W-1:0]  telemetry_flits [$];
  longint          telemetry_cycles [$];
  int              telemetry_expected_sequence;
  bit              telemetry_gap_allowed;

  // ------------------------------------------------------------------------
  // Set-up
  // ------------------------------------------------------------------------

  function automatic void bench_init(int unsigned seed);
    cycle           = 0;
    watchdog_cycles = 100000;
    errors          = 0;
    seed_random(seed);
    for (int s = 0; s < SLICES; s++) begin
      mesh_rsp_depth[s]  = 8;
      mc_req_depth[s]    = 8;
      mesh_withhold[s]   = 1'b0;
      mc_withhold[s]     = 1'b0;
      mc_latency_min[s]  = 20;
      mc_latency_max[s]  = 20;
      mc_hold[s]         = 1'b0;
      mesh_pause[s]      = 1'b0;
      order_book[s]      = new();
    end
    for (int a = 0; a < 2; a++) begin
      spine_req_depth[a]   = 8;
      spine_withhold[a]    = 1'b0;
      spine_latency_min[a] = 24;
      spine_latency_max[a] = 24;
      spine_hold[a]        = 1'b0;
    end
    for (int l = 0; l < LINKS; l++) begin
      link_count[l] = 0;
      link_depth[l] = 8;
    end
    credit_delay_min = 1;
    credit_delay_max = 4;
    random_opcodes   = 0;
    slice_fields_pct = 0;
    intrude          = 1'b0;
    gap_watch        = 1'b0;
    epoch            = 0;
    serial           = 0;
    total_sent       = 0;
    total_errors     = 0;
    total_responses  = 0;
    total_telemetry  = 0;
    total_versions   = 0;
    for (int l = 0; l < 3; l++) begin
      total_routed[l] = 0;
    end
    config_model     = new();
    clear_scoreboard();
  endfunction

  function automatic void clear_scoreboard();
    versions.delete();
    version_time.delete();
    versions.push_back(config_model.snapshot());
    version_time.push_back(cycle);
    for (int s = 0; s < SLICES; s++) begin
      mesh_queue[s].delete();
      arrivals[s].delete();
      spine_order[s].delete();
      mesh_log[s].delete();
      order_book[s].clear();
      for (int i = 0; i < (1 << ID_W); i++) begin
        unordered_live[s][i] = null;
      end
      for (int t = 0; t < TRACKER_DEPTH; t++) begin
        tag_owner[s][t] = null;
      end
      for (int l = 0; l < 3; l++) begin
        last_serial[s][l] = 0;
        out_count[s][l]   = 0;
      end
      next_unordered_id[s]       = 16;
      sent_count[s]              = 0;
      outstanding_ordered[s]     = 0;
      max_outstanding_ordered[s] = 0;
      last_grant[XC][s]          = -1;
      last_grant[RS][s]          = -1;
      max_grant_gap[XC][s]       = 0;
      max_grant_gap[RS][s]       = 0;
    end
    token_map.delete();
    config_queue.delete();
    telemetry_flits.delete();
    telemetry_cycles.delete();
    telemetry_expected_sequence = 0;
    telemetry_gap_allowed       = 1'b1;
  endfunction

  // ------------------------------------------------------------------------
  // Requests
  // ------------------------------------------------------------------------

  function automatic sad_table current_table();
    return versions[versions.size() - 1];
  endfunction

  // Unordered IDs from 16 up are unique among a slice's live requests, so an
  // unordered error response names its request
  function automatic bit [ID_W-1:0] free_unordered_id(int slice);
    for (int tries = 0; tries < 240; tries++) begin
      int id;
      id = next_unordered_id[slice];
      next_unordered_id[slice] = (id == 255) ? 16 : id + 1;
      if (unordered_live[slice][id] == null) begin
        return id[ID_W-1:0];
      end
    end
    fail($sformatf("bench: no free unordered ID on slice %0d", slice));
    return 8'd16;
  endfunction

  function automatic sad_request make_request(int slice, bit [LINE_W-1:0] line, bit ordered,
                                              bit [ID_W-1:0] ordered_id, bit write);
    sad_request request;
    bit [ID_W-1:0] id;
    request = new();
    serial++;
    request.serial = serial;
    request.slice  = slice;
    request.epoch  = epoch;
    request.token  = {epoch[3:0], slice[1:0], 40'(serial)};
    id = ordered ? ordered_id : free_unordered_id(slice);
    request.flit = '0;
    request.flit[RQ_LINE_MSB:RQ_LINE_LSB]       = line;
    request.flit[RQ_ID_MSB:RQ_ID_LSB]           = id;
    request.flit[RQ_ORDERED]                    = ordered;
    request.flit[RQ_WRITE]                      = write;
    request.flit[RQ_ATTR_MSB:RQ_ATTR_LSB]       = random64();
    request.flit[RQ_PAYLOAD_MSB:RQ_PAYLOAD_LSB] = request.token;
    if (chance(slice_fields_pct)) begin
      request.flit[RQ_RS:RQ_TAG_LSB] = 15'(random64());
    end
    token_map[request.token] = request;
    if (!ordered) begin
      unordered_live[slice][id] = request;
    end
    mesh_queue[slice].push_back(request);
    return request;
  endfunction

  // Called by a mesh stop as it drives the request for the next cycle
  function automatic void request_sent(sad_request request);
    request.sent       = 1'b1;
    request.sent_cycle = cycle + 1;
    arrivals[request.slice].push_back(request);
    if (request.ordered()) begin
      order_book[request.slice].push(request);
    end
    sent_count[request.slice]++;
    total_sent++;
  endfunction

  // ------------------------------------------------------------------------
  // Table versions
  // ------------------------------------------------------------------------

  function automatic int version_low(longint sent_at);
    int low;
    low = 0;
    for (int v = 0; v < versions.size(); v++) begin
      if (version_time[v] + CONFIG_WINDOW <= sent_at) begin
        low = v;
      end
    end
    return low;
  endfunction

  function automatic int version_high(longint seen_at);
    int high;
    high = 0;
    for (int v = 0; v < versions.size(); v++) begin
      if (version_time[v] < seen_at) begin
        high = v;
      end
    end
    return high;
  endfunction

  function automatic longint unsigned matching_versions(sad_request request, route_e route,
                                                        bit [2:0] socket, bit [1:0] cluster,
                                                        bit [3:0] channel, output decision_t expected);
    longint unsigned mask;
    int low;
    int high;
    mask = '0;
    low  = version_low(request.sent_cycle);
    high = version_high(cycle);
    expected = versions[high].decide(request.line());
    for (int v = low; v <= high; v++) begin
      decision_t decision;
      decision = versions[v].decide(request.line());
      if (decision.route == route && decision.known &&
          (route == ROUTE_MISS ||
           (decision.socket == socket && decision.cluster == cluster && decision.channel == channel))) begin
        mask[v] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic string decision_text(decision_t decision);
    if (decision.route == ROUTE_MISS) begin
      return "miss";
    end
    return $sformatf("%s rule %0d way %0d entry %0d socket %0d cluster %0d channel %0d%s",
                     route_name(decision.route), decision.rule, decision.way, decision.index,
                     decision.socket, decision.cluster, decision.channel,
                     decision.known ? "" : " (entry never written)");
  endfunction

  // Requests of one slice must be routed by non-decreasing table versions
  // in their order of arrival
  function automatic void check_version_order();
    for (int s = 0; s < SLICES; s++) begin
      int current;
      current = 0;
      foreach (arrivals[s][i]) begin
        sad_request request;
        int chosen;
        request = arrivals[s][i];
        if (!(request.routed || request.errored)) begin
          continue;
        end
        chosen = -1;
        for (int v = current; v < MAX_VERSIONS; v++) begin
          if (request.versions[v]) begin
            chosen = v;
            break;
          end
        end
        if (chosen < 0) begin
          fail($sformatf("%s fits only tables %016h, older than table %0d of an older request",
                         request.describe(), request.versions, current));
        end else begin
          current = chosen;
        end
      end
    end
  endfunction

  // ------------------------------------------------------------------------
  // Outbound requests (MC, XC and RS request pins)
  // ------------------------------------------------------------------------

  function automatic void telemetry_seen(bit [REQ_W-1:0] flit);
    bit [REQ_W-1:0] format_mask;
    bit [7:0] sequence_number;
    format_mask = '0;
    format_mask[55:0] = '1;
    format_mask[RQ_TELEM] = 1'b1;
    if ((flit & ~format_mask) != '0) begin
      fail($sformatf("telemetry packet with bits set outside its fields: %032h", flit));
    end
    sequence_number = flit[55:48];
    if (sequence_number != telemetry_expected_sequence[7:0]) begin
      bit [7:0] ahead;
      ahead = sequence_number - telemetry_expected_sequence[7:0];
      if (!telemetry_gap_allowed || ahead >= 8'd128) begin
        fail($sformatf("telemetry sequence %0d, expected %0d", sequence_number,
                       telemetry_expected_sequence[7:0]));
      end
    end
    telemetry_expected_sequence = int'(sequence_number) + 1;
    telemetry_flits.push_back(flit);
    telemetry_cycles.push_back(cycle);
    total_telemetry++;
  endfunction

  function automatic void request_out(route_e route, int link_slice, bit [REQ_W-1:0] flit);
    sad_request request;
    bit [PARK_W-1:0] token;
    int slice;
    decision_t expected;
    bit [REQ_W-1:0] want;
    bit [TAG_W-1:0] tag;
    string where;

    where = (route == ROUTE_MC) ? $sformatf("mc%0d_req", link_slice)
                                : (route == ROUTE_XC) ? "spn_xc_req" : "spn_rs_req";
    if (route == ROUTE_XC && flit[RQ_TELEM]) begin
      telemetry_seen(flit);
      return;
    end
    token = flit[RQ_PAYLOAD_MSB:RQ_PAYLOAD_LSB];
    if (!token_map.exists(token)) begin
      fail($sformatf("%s carries a request that was never sent: %032h", where, flit));
      return;
    end
    request = token_map[token];
    if (request.epoch != epoch) begin
      fail($sformatf("%s carries a request from before reset: %s", where, request.describe()));
      return;
    end
    if (!request.sent) begin
      fail($sformatf("%s carries a request not yet sent: %s", where, request.describe()));
      return;
    end
    if (request.routed || request.errored) begin
      fail($sformatf("%s repeats a request: %s", where, request.describe()));
      return;
    end
    slice = request.slice;

    // Link of the request's own slice
    if (route == ROUTE_MC && link_slice != slice) begin
      fail($sformatf("%s carries a request of slice %0d: %s", where, slice, request.describe()));
    end
    if (route != ROUTE_MC && flit[RQ_SLICE_MSB:RQ_SLICE_LSB] != slice[1:0]) begin
      fail($sformatf("%s slice field %0d, expected %0d: %s", where,
                     flit[RQ_SLICE_MSB:RQ_SLICE_LSB], slice, request.describe()));
    end

    request.routed     = 1'b1;
    request.route_seen = route;
    request.out_flit   = flit;
    request.out_cycle  = cycle;
    out_count[slice][int'(route)]++;
    total_routed[int'(route)]++;

    // Fields against the table versions in force
    request.versions = matching_versions(request, route, flit[RQ_SOCKET_MSB:RQ_SOCKET_LSB],
                                         flit[RQ_CLUSTER_MSB:RQ_CLUSTER_LSB],
                                         flit[RQ_CHANNEL_MSB:RQ_CHANNEL_LSB], expected);
    if (request.versions == 0) begin
      fail($sformatf("%s socket %0d cluster %0d channel %0d for %s, expected %s", where,
                     flit[RQ_SOCKET_MSB:RQ_SOCKET_LSB], flit[RQ_CLUSTER_MSB:RQ_CLUSTER_LSB],
                     flit[RQ_CHANNEL_MSB:RQ_CHANNEL_LSB], request.describe(), decision_text(expected)));
    end

    tag = flit[RQ_TAG_MSB:RQ_TAG_LSB];
    expected.route   = route;
    expected.socket  = flit[RQ_SOCKET_MSB:RQ_SOCKET_LSB];
    expected.cluster = flit[RQ_CLUSTER_MSB:RQ_CLUSTER_LSB];
    expected.channel = flit[RQ_CHANNEL_MSB:RQ_CHANNEL_LSB];
    want = outbound_request(request.flit, expected, tag, slice[1:0], route != ROUTE_MC);
    if (flit != want) begin
      fail($sformatf("%s flit %032h, expected %032h (%s)", where, flit, want, request.describe()));
    end

    // Tags of live ordered requests are distinct
    if (request.ordered()) begin
      if (tag_owner[slice][tag] != null) begin
        fail($sformatf("%s tag %0d of %s is still held by %s", where, tag, request.describe(),
                       tag_owner[slice][tag].describe()));
      end
      tag_owner[slice][tag] = request;
      outstanding_ordered[slice]++;
      if (outstanding_ordered[slice] > max_outstanding_ordered[slice]) begin
        max_outstanding_ordered[slice] = outstanding_ordered[slice];
      end
    end

    // Requests of one slice keep their order on each link
    if (request.serial < last_serial[slice][int'(route)]) begin
      fail($sformatf("%s overtakes an older request of slice %0d: %s", where, slice, request.describe()));
    end
    last_serial[slice][int'(route)] = request.serial;

    // Shares of the bottom stations
    if (route != ROUTE_MC) begin
      int agent;
      agent = (route == ROUTE_XC) ? XC : RS;
      if (gap_watch && last_grant[agent][slice] >= 0 &&
          cycle - last_grant[agent][slice] > max_grant_gap[agent][slice]) begin
        max_grant_gap[agent][slice] = int'(cycle - last_grant[agent][slice]);
      end
      last_grant[agent][slice] = cycle;
    end
  endfunction

  // ------------------------------------------------------------------------
  // Responses
  // ------------------------------------------------------------------------

  // Called by a responder when it builds a response
  function automatic void response_made(bit [RSP_W-1:0] flit);
    bit [PARK_W-1:0] token;
    token = flit[RS_PAYLOAD_MSB:RS_PAYLOAD_LSB];
    if (token_map.exists(token)) begin
      token_map[token].response_made = 1'b1;
      token_map[token].response      = flit;
    end
  endfunction

  function automatic sad_request find_request(bit [PARK_W-1:0] token);
    if (token_map.exists(token)) begin
      return token_map[token];
    end
    return null;
  endfunction

  function automatic void retire(sad_request request);
    request.delivered       = 1'b1;
    request.delivered_cycle = cycle;
    total_responses++;
    if (!request.ordered() && unordered_live[request.slice][request.id()] == request) begin
      unordered_live[request.slice][request.id()] = null;
    end
  endfunction

  function automatic void error_seen(int slice, bit [RSP_W-1:0] flit);
    sad_request request;
    bit [ID_W-1:0] id;
    bit [TAG_W-1:0] tag;
    decision_t expected;
    id  = flit[RS_ID_MSB:RS_ID_LSB];
    tag = flit[RS_TAG_MSB:RS_TAG_LSB];

    if (flit[RS_ORDERED]) begin
      request = order_book[slice].head(id);
      if (request == null) begin
        fail($sformatf("msh%0d_rsp ordered error response for ID %0d with none pending: %016h", slice, id, flit));
        return;
      end
      if (request.routed) begin
        fail($sformatf("msh%0d_rsp ordered error response for ID %0d while the oldest is %s on %s",
                       slice, id, request.describe(), route_name(request.route_seen)));
        return;
      end
      if (tag_owner[slice][tag] != null) begin
        fail($sformatf("msh%0d_rsp error response tag %0d is held by %s", slice, tag,
                       tag_owner[slice][tag].describe()));
      end
      order_book[slice].pop(id);
    end else begin
      request = unordered_live[slice][id];
      if (request == null || request.routed) begin
        fail($sformatf("msh%0d_rsp unordered error response for ID %0d with none pending: %016h", slice, id, flit));
        return;
      end
    end
    if (flit != error_response(request.ordered(), tag, id)) begin
      fail($sformatf("msh%0d_rsp error response %016h, expected %016h", slice, flit,
                     error_response(request.ordered(), tag, id)));
    end

    request.errored   = 1'b1;
    request.mesh_flit = flit;
    request.versions = matching_versions(request, ROUTE_MISS, '0, '0, '0, expected);
    if (request.versions == 0) begin
      fail($sformatf("msh%0d_rsp error response for %s, expected %s", slice, request.describe(),
                     decision_text(expected)));
    end
    total_errors++;
    retire(request);
  endfunction

  // Every flit accepted by a mesh stop
  function automatic void mesh_response(int slice, bit [RSP_W-1:0] flit);
    sad_request request;
    bit [PARK_W-1:0] token;
    bit [RSP_W-1:0] want;

    mesh_log[slice][cycle] = flit;
    if (flit[RS_SLICE_MSB:RS_SLICE_LSB] != 2'd0) begin
      fail($sformatf("msh%0d_rsp slice field not zero: %016h", slice, flit));
    end
    token = flit[RS_PAYLOAD_MSB:RS_PAYLOAD_LSB];

    // Error responses of the slice carry no payload
    if (flit[RS_OPC_MSB:RS_OPC_LSB] == OPC_ERR && token == '0) begin
      error_seen(slice, flit);
      return;
    end

    if (!token_map.exists(token)) begin
      fail($sformatf("msh%0d_rsp response that no responder sent: %016h", slice, flit));
      return;
    end
    request = token_map[token];
    if (request.epoch != epoch) begin
      fail($sformatf("msh%0d_rsp response from before reset: %s", slice, request.describe()));
      return;
    end
    if (request.slice != slice) begin
      fail($sformatf("msh%0d_rsp response of another slice: %s", slice, request.describe()));
      return;
    end
    if (!request.routed || !request.response_made) begin
      fail($sformatf("msh%0d_rsp response before its request reached a responder: %s", slice,
                     request.describe()));
      return;
    end
    if (request.delivered) begin
      fail($sformatf("msh%0d_rsp repeats a response: %s", slice, request.describe()));
      return;
    end
    // A parked response keeps only bit 0 of its opcode, and parking is not
    // visible at the pins, so an ordered response may show either opcode
    want = delivered_response(request.response);
    if (flit != want) begin
      bit [RSP_W-1:0] parked;
      parked = want;
      parked[RS_OPC_MSB] = 1'b0;
      if (!(request.ordered() && flit == parked)) begin
        fail($sformatf("msh%0d_rsp flit %016h, expected %016h (%s)", slice, flit, want, request.describe()));
      end
    end
    request.mesh_flit = flit;
    if (request.route_seen != ROUTE_MC) begin
      spine_order[slice].push_back(request.route_seen);
    end

    // Ordered responses leave oldest first per ID
    if (request.ordered()) begin
      sad_request oldest;
      oldest = order_book[slice].head(request.id());
      if (oldest != request) begin
        fail($sformatf("msh%0d_rsp response of %s overtakes %s", slice, request.describe(),
                       (oldest == null) ? "nothing" : oldest.describe()));
        return;
      end
      order_book[slice].pop(request.id());
      tag_owner[slice][request.out_flit[RQ_TAG_MSB:RQ_TAG_LSB]] = null;
      outstanding_ordered[slice]--;
    end
    retire(request);
  endfunction

  // ------------------------------------------------------------------------
  // Configuration (every flit of the XC response link, in link order)
  // ------------------------------------------------------------------------

  function automatic void xc_response_flit(bit [RSP_W-1:0] flit);
    if (config_model.take_flit(flit)) begin
      if (versions.size() >= MAX_VERSIONS) begin
        fail("bench: too many table versions in one run");
        return;
      end
      versions.push_back(config_model.snapshot());
      version_time.push_back(cycle);
      total_versions++;
    end
  endfunction

  // ------------------------------------------------------------------------
  // Reset and end of run
  // ------------------------------------------------------------------------

  // Everything in flight is discarded, so only resolved requests are judged
  function automatic void scoreboard_reset();
    check_version_order();
    epoch++;
    config_model.reset();
    clear_scoreboard();
  endfunction

  function automatic int pending_requests();
    int count;
    count = 0;
    for (int s = 0; s < SLICES; s++) begin
      count += mesh_queue[s].size();
      foreach (arrivals[s][i]) begin
        if (!arrivals[s][i].delivered) begin
          count++;
        end
      end
    end
    return count + config_queue.size();
  endfunction

  function automatic void report_lost();
    int shown;
    shown = 0;
    for (int s = 0; s < SLICES; s++) begin
      foreach (arrivals[s][i]) begin
        sad_request request;
        request = arrivals[s][i];
        if (!request.delivered && shown < 8) begin
          fail($sformatf("lost: %s %s", request.describe(),
                         request.routed ? $sformatf("left on %s in cycle %0d, response %s",
                                                    route_name(request.route_seen), request.out_cycle,
                                                    request.response_made ? "made" : "not made")
                                        : "never left"));
          shown++;
        end
      end
    end
  endfunction

endpackage
