// ==========================================================================
// sad_ref_pkg.sv
// Reference model of decode, configuration and readout
// ==========================================================================

package sad_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import sad_pkg::*;

  // ------------------------------------------------------------------------
  // Readout registers added in release 1.1
  // ------------------------------------------------------------------------

  // The slices compile sad_pkg, so the new address stays out of it
  localparam logic [11:0] CFG_RELEASE   = 12'h305;
  localparam logic [9:0]  RELEASE_RESET = 10'd1023;

  // ------------------------------------------------------------------------
  // Types
  // ------------------------------------------------------------------------

  typedef enum int {
    ROUTE_MC   = 0,
    ROUTE_XC   = 1,
    ROUTE_RS   = 2,
    ROUTE_MISS = 3
  } route_e;

  typedef struct {
    bit                 valid;
    bit [RANGE_W-1:0]   base;
    bit [RANGE_W-1:0]   limit;
    bit [GRANULE_W-1:0] granule;
    bit [WAYS_W-1:0]    ways;
    bit [LIST_W-1:0]    list_base;
  } rule_t;

  typedef struct {
    route_e   route;
    int       rule;
    int       way;
    int       index;
    bit       known;
    bit [2:0] socket;
    bit [1:0] cluster;
    bit [3:0] channel;
  } decision_t;

  function automatic string route_name(route_e route);
    case (route)
      ROUTE_MC: return "MC";
      ROUTE_XC: return "XC";
      ROUTE_RS: return "RS";
      default:  return "miss";
    endcase
  endfunction

  // ------------------------------------------------------------------------
  // Way hash
  // ------------------------------------------------------------------------

  function automatic int way_count(bit [WAYS_W-1:0] code);
    case (code)
      3'd0: return 1;
      3'd1: return 2;
      3'd2: return 3;
      3'd3: return 4;
      3'd4: return 6;
      3'd5: return 8;
      3'd6: return 12;
      default: return 16;
    endcase
  endfunction

  // Way counts 3, 6 and 12 take the low k bits of the granule index and the
  // residue modulo 3 of the bits above them
  function automatic int way_of(bit [LINE_W-1:0] line, bit [GRANULE_W-1:0] granule,
                                bit [WAYS_W-1:0] code);
    longint unsigned granule_index;
    int              count;
    int              k;
    granule_index = longint'(line) >> granule;
    count = way_count(code);
    if (count % 3 == 0) begin
      k = (count == 3) ? 0 : (count == 6) ? 1 : 2;
      return int'(((granule_index >> k) % 3) << k) + int'(granule_index & ((64'd1 << k) - 1));
    end
    return int'(granule_index & longint'(count - 1));
  endfunction

  function automatic decision_t route_entry(bit [63:0] entry, bit [2:0] own_socket,
                                            bit [1:0] own_cluster);
    decision_t decision;
    decision.socket  = entry[2:0];
    decision.cluster = entry[4:3];
    decision.channel = entry[8:5];
    if (decision.socket != own_socket) begin
      decision.route = ROUTE_RS;
    end else if (decision.cluster != own_cluster) begin
      decision.route = ROUTE_XC;
    end else begin
      decision.route = ROUTE_MC;
    end
    return decision;
  endfunction

  // ------------------------------------------------------------------------
  // Routing table as seen by requests between two commits
  // ------------------------------------------------------------------------

  class sad_table;
    rule_t     rules [NUM_RULES];
    bit [63:0] entry [64];
    bit        known [64];
    bit [2:0]  socket;
    bit [1:0]  cluster;

    function decision_t decide(bit [LINE_W-1:0] line);
      decision_t        decision;
      bit [RANGE_W-1:0] region;
      int               winner;
      region = line[LINE_W-1:LINE_W-RANGE_W];
      winner = -1;

      // Lowest valid hit
      for (int r = NUM_RULES - 1; r >= 0; r--) begin
        if (rules[r].valid && rules[r].base <= region && region <= rules[r].limit) begin
          winner = r;
        end
      end

      if (winner < 0) begin
        decision.route   = ROUTE_MISS;
        decision.rule    = -1;
        decision.way     = 0;
        decision.index   = 0;
        decision.known   = 1'b1;
        decision.socket  = '0;
        decision.cluster = '0;
        decision.channel = '0;
        return decision;
      end

      // Way and target entry
      begin
        int way;
        int index;
        way = way_of(line, rules[winner].granule, rules[winner].ways);
        index = (int'(rules[winner].list_base) + way) % 64;
        decision = route_entry(entry[index], socket, cluster);
        decision.rule  = winner;
        decision.way   = way;
        decision.index = index;
        decision.known = known[index];
      end
      return decision;
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // Configuration state of every slice, and the readout's registers and
  // held bits
  // ------------------------------------------------------------------------

  class sad_config_model;
    rule_t       shadow [NUM_RULES];
    rule_t       active [NUM_RULES];
    bit [63:0]   half [2][64];
    bit          half_known [2][64];
    bit          active_half;
    bit [2:0]    socket;
    bit [1:0]    cluster;
    bit [17:0]   period;
    bit [15:0]   timeout;
    bit [9:0]    trip;
    bit [9:0]    release_level;
    bit [7:0]    trim;
    bit          enable;
    bit          telemetry;
    bit          data_next;
    bit [11:0]   data_address;
    bit [3:0]    hot;

    function new();
      reset();
    endfunction

    // SRAM contents are not reset, so the model forgets them
    function void reset();
      rule_t empty;
      empty = '{default: '0};
      for (int r = 0; r < NUM_RULES; r++) begin
        shadow[r] = empty;
        active[r] = empty;
      end
      for (int h = 0; h < 2; h++) begin
        for (int i = 0; i < 64; i++) begin
          half[h][i] = '0;
          half_known[h][i] = 1'b0;
        end
      end
      active_half   = 1'b0;
      socket        = '0;
      cluster       = '0;
      period        = PERIOD_RESET;
      timeout       = TIMEOUT_RESET;
      trip          = TRIP_RESET;
      release_level = RELEASE_RESET;
      trim          = TRIM_RESET;
      enable        = 1'b1;
      telemetry     = 1'b1;
      data_next     = 1'b0;
      data_address  = '0;
      hot           = '0;
    endfunction

    // Returns 1 when a write to the given address changes what requests see
    function bit write(bit [11:0] address, bit [63:0] data);
      int r;
      if (address < 12'h100) begin
        r = int'(address) / 2;
        if (r >= NUM_RULES) begin
          return 1'b0;
        end
        if (address[0] == 1'b0) begin
          shadow[r].base  = data[25:0];
          shadow[r].limit = data[57:32];
        end else begin
          shadow[r].valid     = data[0];
          shadow[r].granule   = data[6:4];
          shadow[r].ways      = data[10:8];
          shadow[r].list_base = data[21:16];
        end
        return 1'b0;
      end
      if (address >= CFG_TARGET_BASE && address < CFG_TARGET_BASE + 12'd64) begin
        half[!active_half][address[5:0]] = data;
        half_known[!active_half][address[5:0]] = 1'b1;
        return 1'b0;
      end
      case (address)
        CFG_IDENTITY: begin
          socket  = data[2:0];
          cluster = data[4:3];
          return 1'b1;
        end
        CFG_PERIOD:  period        = data[17:0];
        CFG_TIMEOUT: timeout       = data[15:0];
        CFG_TRIP:    trip          = data[9:0];
        CFG_RELEASE: release_level = data[9:0];
        CFG_TRIM:    trim          = data[7:0];
        CFG_CONTROL: begin
          enable    = data[0];
          telemetry = data[1];
        end
        default: ;
      endcase
      return 1'b0;
    endfunction

    // Takes the levels held when it is called, so no level write may fall
    // between the end of the measurement and this call
    function bit [3:0] measurement_end(bit [CODE_W-1:0] code [4], bit [3:0] fresh);
      return over_bits(code, fresh, trip, release_level, hot);
    endfunction

    function void commit();
      for (int r = 0; r < NUM_RULES; r++) begin
        active[r] = shadow[r];
      end
      active_half = !active_half;
    endfunction

    // Every flit of the XC response link in link order. Returns 1 when the
    // table that requests see has changed.
    function bit take_flit(bit [63:0] flit);
      if (data_next) begin
        data_next = 1'b0;
        return write(data_address, flit);
      end
      if (flit[RS_OPC_MSB:RS_OPC_LSB] == OPC_CFG) begin
        if (flit[CH_COMMIT]) begin
          commit();
          return 1'b1;
        end
        data_next    = 1'b1;
        data_address = flit[CH_ADDR_MSB:CH_ADDR_LSB];
      end
      return 1'b0;
    endfunction

    function sad_table snapshot();
      sad_table table_now;
      table_now = new();
      for (int r = 0; r < NUM_RULES; r++) begin
        table_now.rules[r] = active[r];
      end
      for (int i = 0; i < 64; i++) begin
        table_now.entry[i] = half[active_half][i];
        table_now.known[i] = half_known[active_half][i];
      end
      table_now.socket  = socket;
      table_now.cluster = cluster;
      return table_now;
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // Flits
  // ------------------------------------------------------------------------

  function automatic bit [63:0] config_header(bit commit, bit [11:0] address);
    bit [63:0] flit;
    flit = '0;
    flit[RS_OPC_MSB:RS_OPC_LSB] = OPC_CFG;
    flit[CH_COMMIT] = commit;
    flit[CH_ADDR_MSB:CH_ADDR_LSB] = commit ? 12'h000 : address;
    return flit;
  endfunction

  // Request as it leaves the slice or the cluster on its route. The fields
  // set by the slice are ignored on the mesh link.
  function automatic bit [REQ_W-1:0] outbound_request(bit [REQ_W-1:0] mesh_flit, decision_t decision,
                                                      bit [TAG_W-1:0] tag, bit [1:0] slice_number,
                                                      bit at_cluster_spine);
    bit [REQ_W-1:0] flit;
    flit = mesh_flit;
    flit[RQ_TAG_MSB:RQ_TAG_LSB]         = mesh_flit[RQ_ORDERED] ? tag : '0;
    flit[RQ_SOCKET_MSB:RQ_SOCKET_LSB]   = decision.socket;
    flit[RQ_CLUSTER_MSB:RQ_CLUSTER_LSB] = decision.cluster;
    flit[RQ_CHANNEL_MSB:RQ_CHANNEL_LSB] = decision.channel;
    flit[RQ_RS]                         = (decision.route == ROUTE_RS);
    flit[RQ_TELEM]                      = 1'b0;
    flit[RQ_SLICE_MSB:RQ_SLICE_LSB]     = at_cluster_spine ? slice_number : 2'd0;
    return flit;
  endfunction

  // Response of a responder, echoing the request
  function automatic bit [RSP_W-1:0] agent_response(bit [REQ_W-1:0] request, bit [1:0] opc,
                                                    bit [PARK_W-1:0] payload);
    bit [RSP_W-1:0] flit;
    flit = '0;
    flit[RS_OPC_MSB:RS_OPC_LSB]     = opc;
    flit[RS_ORDERED]                = request[RQ_ORDERED];
    flit[RS_TAG_MSB:RS_TAG_LSB]     = request[RQ_TAG_MSB:RQ_TAG_LSB];
    flit[RS_ID_MSB:RS_ID_LSB]       = request[RQ_ID_MSB:RQ_ID_LSB];
    flit[RS_SLICE_MSB:RS_SLICE_LSB] = request[RQ_SLICE_MSB:RQ_SLICE_LSB];
    flit[RS_PAYLOAD_MSB:RS_PAYLOAD_LSB] = payload;
    return flit;
  endfunction

  // Response as it leaves on the mesh link
  function automatic bit [RSP_W-1:0] delivered_response(bit [RSP_W-1:0] agent_flit);
    bit [RSP_W-1:0] flit;
    flit = agent_flit;
    flit[RS_SLICE_MSB:RS_SLICE_LSB] = 2'd0;
    return flit;
  endfunction

  function automatic bit [RSP_W-1:0] error_response(bit ordered, bit [TAG_W-1:0] tag, bit [ID_W-1:0] id);
    bit [RSP_W-1:0] flit;
    flit = '0;
    flit[RS_OPC_MSB:RS_OPC_LSB] = OPC_ERR;
    flit[RS_ORDERED]            = ordered;
    flit[RS_TAG_MSB:RS_TAG_LSB] = ordered ? tag : '0;
    flit[RS_ID_MSB:RS_ID_LSB]   = id;
    return flit;
  endfunction

  // ------------------------------------------------------------------------
  // Readout
  // ------------------------------------------------------------------------

  function automatic bit [CODE_W-1:0] sensor_code(int unsigned temperature, bit [TRIM_W-1:0] trim);
    int value;
    value = int'(temperature) + int'(trim) - 128;
    if (value < 0) begin
      value = 0;
    end
    if (value > 1023) begin
      value = 1023;
    end
    return value[CODE_W-1:0];
  endfunction

  // Held bits updated at the end of a measurement. A missed reading keeps
  // its bit, and a code at or above trip sets it even when below release.
  function automatic bit [3:0] over_bits(input bit [CODE_W-1:0] code [4], input bit [3:0] fresh,
                                         input bit [9:0] trip, input bit [9:0] release_level,
                                         inout bit [3:0] hot);
    bit [3:0] over;
    for (int k = 0; k < 4; k++) begin
      if (fresh[k] && code[k] >= trip) begin
        hot[k] = 1'b1;
      end else if (fresh[k] && code[k] < release_level) begin
        hot[k] = 1'b0;
      end
      over[k] = !fresh[k] || hot[k];
    end
    return over;
  endfunction

  // A slice that gave no reading has no defined code, so its field is masked
  function automatic bit [REQ_W-1:0] telemetry_mask(bit [3:0] fresh);
    bit [REQ_W-1:0] mask;
    mask = '1;
    for (int k = 0; k < 4; k++) begin
      if (!fresh[k]) begin
        mask[10*k +: 10] = '0;
      end
    end
    return mask;
  endfunction

  function automatic bit [REQ_W-1:0] telemetry_flit(bit [CODE_W-1:0] code [4], bit [3:0] fresh,
                                                    bit [3:0] over, bit [7:0] sequence_number);
    bit [REQ_W-1:0] flit;
    flit = '0;
    for (int k = 0; k < 4; k++) begin
      flit[10*k +: 10] = fresh[k] ? code[k] : '0;
    end
    flit[43:40]    = fresh;
    flit[47:44]    = over;
    flit[55:48]    = sequence_number;
    flit[RQ_TELEM] = 1'b1;
    return flit;
  endfunction

  // ------------------------------------------------------------------------
  // Request record and per-ID order
  // ------------------------------------------------------------------------

  class sad_request;
    int unsigned    serial;
    int             slice;
    int             epoch;
    bit [REQ_W-1:0] flit;
    bit [PARK_W-1:0] token;
    int             latency;          // responder latency, negative for its default

    bit             sent;
    longint         sent_cycle;
    bit             routed;
    bit             errored;
    bit             delivered;
    route_e         route_seen;
    bit [REQ_W-1:0] out_flit;
    longint         out_cycle;
    longint         delivered_cycle;
    longint unsigned versions;        // table versions that explain the outcome
    bit             response_made;
    bit [RSP_W-1:0] response;
    longint         response_cycle;   // response at the responder's pins
    bit [RSP_W-1:0] mesh_flit;        // as it left on the mesh response link

    function new();
      latency   = -1;
      sent      = 1'b0;
      routed    = 1'b0;
      errored   = 1'b0;
      delivered = 1'b0;
      versions  = '0;
      response_made = 1'b0;
      response_cycle = -1;
    endfunction

    function bit ordered();
      return flit[RQ_ORDERED];
    endfunction

    function bit [ID_W-1:0] id();
      return flit[RQ_ID_MSB:RQ_ID_LSB];
    endfunction

    function bit [LINE_W-1:0] line();
      return flit[RQ_LINE_MSB:RQ_LINE_LSB];
    endfunction

    function string describe();
      return $sformatf("slice %0d serial %0d id %0d %s line 0x%012h sent %0d",
                       slice, serial, id(), ordered() ? "ordered" : "unordered", line(), sent_cycle);
    endfunction
  endclass

  // Ordered requests of one slice, oldest first per ID
  class sad_order_book;
    sad_request pending [1 << ID_W][$];

    function void clear();
      for (int i = 0; i < (1 << ID_W); i++) begin
        pending[i].delete();
      end
    endfunction

    function void push(sad_request request);
      pending[request.id()].push_back(request);
    endfunction

    function sad_request head(bit [ID_W-1:0] id);
      if (pending[id].size() == 0) begin
        return null;
      end
      return pending[id][0];
    endfunction

    function void pop(bit [ID_W-1:0] id);
      void'(pending[id].pop_front());
    endfunction
  endclass

endpackage
