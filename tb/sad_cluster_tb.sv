// ==========================================================================
// sad_cluster_tb.sv
// Self-checking cluster testbench
// ==========================================================================

module sad_cluster_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sad_pkg::*;
  import sad_ref_pkg::*;
  import sad_tb_pkg::*;

  // ------------------------------------------------------------------------
  // Clock, resets and links
  // ------------------------------------------------------------------------

  logic clk;
  logic rst_n;
  logic mesh_rst_n;
  logic mc_rst_n;
  logic xc_rst_n;
  logic rs_rst_n;
  logic armed;
  logic dut_quiet;
  int   reset_low_cycles;
  real  period_ns;

  logic                    msh_req_vld  [SLICES];
  logic [REQ_W-1:0]        msh_req_flit [SLICES];
  logic                    msh_req_crd  [SLICES];
  logic                    msh_rsp_vld  [SLICES];
  logic [RSP_W-1:0]        msh_rsp_flit [SLICES];
  logic                    msh_rsp_crd  [SLICES];
  logic                    mc_req_vld   [SLICES];
  logic [REQ_W-1:0]        mc_req_flit  [SLICES];
  logic                    mc_req_crd   [SLICES];
  logic                    mc_rsp_vld   [SLICES];
  logic [RSP_W-1:0]        mc_rsp_flit  [SLICES];
  logic                    mc_rsp_crd   [SLICES];

  logic                    spn_xc_req_vld;
  logic [REQ_W-1:0]        spn_xc_req_flit;
  logic                    spn_xc_req_crd;
  logic                    spn_rs_req_vld;
  logic [REQ_W-1:0]        spn_rs_req_flit;
  logic                    spn_rs_req_crd;
  logic                    spn_xc_rsp_vld;
  logic [RSP_W-1:0]        spn_xc_rsp_flit;
  logic                    spn_xc_rsp_crd;
  logic                    spn_rs_rsp_vld;
  logic [RSP_W-1:0]        spn_rs_rsp_flit;
  logic                    spn_rs_rsp_crd;

  logic                    throttle;
  logic [CLUSTER_SCAN-1:0] scan_out;

  // ------------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------------

  sad_cluster dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out),

    .msh0_req_vld    (msh_req_vld[0]),
    .msh0_req_flit   (msh_req_flit[0]),
    .msh0_req_crd    (msh_req_crd[0]),
    .msh0_rsp_vld    (msh_rsp_vld[0]),
    .msh0_rsp_flit   (msh_rsp_flit[0]),
    .msh0_rsp_crd    (msh_rsp_crd[0]),
    .mc0_req_vld     (mc_req_vld[0]),
    .mc0_req_flit    (mc_req_flit[0]),
    .mc0_req_crd     (mc_req_crd[0]),
    .mc0_rsp_vld     (mc_rsp_vld[0]),
    .mc0_rsp_flit    (mc_rsp_flit[0]),
    .mc0_rsp_crd     (mc_rsp_crd[0]),

    .msh1_req_vld    (msh_req_vld[1]),
    .msh1_req_flit   (msh_req_flit[1]),
    .msh1_req_crd    (msh_req_crd[1]),
    .msh1_rsp_vld    (msh_rsp_vld[1]),
    .msh1_rsp_flit   (msh_rsp_flit[1]),
    .msh1_rsp_crd    (msh_rsp_crd[1]),
    .mc1_req_vld     (mc_req_vld[1]),
    .mc1_req_flit    (mc_req_flit[1]),
    .mc1_req_crd     (mc_req_crd[1]),
    .mc1_rsp_vld     (mc_rsp_vld[1]),
    .mc1_rsp_flit    (mc_rsp_flit[1]),
    .mc1_rsp_crd     (mc_rsp_crd[1]),

    .msh2_req_vld    (msh_req_vld[2]),
    .msh2_req_flit   (msh_req_flit[2]),
    .msh2_req_crd    (msh_req_crd[2]),
    .msh2_rsp_vld    (msh_rsp_vld[2]),
    .msh2_rsp_flit   (msh_rsp_flit[2]),
    .msh2_rsp_crd    (msh_rsp_crd[2]),
    .mc2_req_vld     (mc_req_vld[2]),
    .mc2_req_flit    (mc_req_flit[2]),
    .mc2_req_crd     (mc_req_crd[2]),
    .mc2_rsp_vld     (mc_rsp_vld[2]),
    .mc2_rsp_flit    (mc_rsp_flit[2]),
    .mc2_rsp_crd     (mc_rsp_crd[2]),

    .msh3_req_vld    (msh_req_vld[3]),
    .msh3_req_flit   (msh_req_flit[3]),
    .msh3_req_crd    (msh_req_crd[3]),
    .msh3_rsp_vld    (msh_rsp_vld[3]),
    .msh3_rsp_flit   (msh_rsp_flit[3]),
    .msh3_rsp_crd    (msh_rsp_crd[3]),
    .mc3_req_vld     (mc_req_vld[3]),
    .mc3_req_flit    (mc_req_flit[3]),
    .mc3_req_crd     (mc_req_crd[3]),
    .mc3_rsp_vld     (mc_rsp_vld[3]),
    .mc3_rsp_flit    (mc_rsp_flit[3]),
    .mc3_rsp_crd     (mc_rsp_crd[3]),

    .spn_xc_req_vld  (spn_xc_req_vld),
    .spn_xc_req_flit (spn_xc_req_flit),
    .spn_xc_req_crd  (spn_xc_req_crd),
    .spn_rs_req_vld  (spn_rs_req_vld),
    .spn_rs_req_flit (spn_rs_req_flit),
    .spn_rs_req_crd  (spn_rs_req_crd),
    .spn_xc_rsp_vld  (spn_xc_rsp_vld),
    .spn_xc_rsp_flit (spn_xc_rsp_flit),
    .spn_xc_rsp_crd  (spn_xc_rsp_crd),
    .spn_rs_rsp_vld  (spn_rs_rsp_vld),
    .spn_rs_rsp_flit (spn_rs_rsp_flit),
    .spn_rs_rsp_crd  (spn_rs_rsp_crd),

    .throttle        (throttle)
  );

  // ------------------------------------------------------------------------
  // Link partners and credit checkers
  // ------------------------------------------------------------------------

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    sad_mesh_stop #(.SLICE(s)) u_mesh (
      .clk      (clk),
      .rst_n    (mesh_rst_n),
      .req_vld  (msh_req_vld[s]),
      .req_flit (msh_req_flit[s]),
      .req_crd  (msh_req_crd[s]),
      .rsp_vld  (msh_rsp_vld[s]),
      .rsp_flit (msh_rsp_flit[s]),
      .rsp_crd  (msh_rsp_crd[s])
    );

    sad_mc_agent #(.SLICE(s)) u_mc (
      .clk      (clk),
      .rst_n    (mc_rst_n),
      .req_vld  (mc_req_vld[s]),
      .req_flit (mc_req_flit[s]),
      .req_crd  (mc_req_crd[s]),
      .rsp_vld  (mc_rsp_vld[s]),
      .rsp_flit (mc_rsp_flit[s]),
      .rsp_crd  (mc_rsp_crd[s])
    );

    sad_credit_checker #(.PREFIX("msh"), .SLICE(s), .SUFFIX("_req"), .INDEX(4 * s), .DUT_SENDS(1'b0)) u_msh_req_check (
      .clk           (clk),
      .armed         (armed),
      .dut_quiet     (dut_quiet),
      .dut_rst_n     (rst_n),
      .partner_rst_n (mesh_rst_n),
      .depth         (INGRESS_DEPTH),
      .vld           (msh_req_vld[s]),
      .crd           (msh_req_crd[s])
    );

    sad_credit_checker #(.PREFIX("msh"), .SLICE(s), .SUFFIX("_rsp"), .INDEX(4 * s + 1), .DUT_SENDS(1'b1)) u_msh_rsp_check (
      .clk           (clk),
      .armed         (armed),
      .dut_quiet     (dut_quiet),
      .dut_rst_n     (rst_n),
      .partner_rst_n (mesh_rst_n),
      .depth         (mesh_rsp_depth[s]),
      .vld           (msh_rsp_vld[s]),
      .crd           (msh_rsp_crd[s])
    );

    sad_credit_checker #(.PREFIX("mc"), .SLICE(s), .SUFFIX("_req"), .INDEX(4 * s + 2), .DUT_SENDS(1'b1)) u_mc_req_check (
      .clk           (clk),
      .armed         (armed),
      .dut_quiet     (dut_quiet),
      .dut_rst_n     (rst_n),
      .partner_rst_n (mc_rst_n),
      .depth         (mc_req_depth[s]),
      .vld           (mc_req_vld[s]),
      .crd           (mc_req_crd[s])
    );

    sad_credit_checker #(.PREFIX("mc"), .SLICE(s), .SUFFIX("_rsp"), .INDEX(4 * s + 3), .DUT_SENDS(1'b0)) u_mc_rsp_check (
      .clk           (clk),
      .armed         (armed),
      .dut_quiet     (dut_quiet),
      .dut_rst_n     (rst_n),
      .partner_rst_n (mc_rst_n),
      .depth         (RSP_IN_DEPTH),
      .vld           (mc_rsp_vld[s]),
      .crd           (mc_rsp_crd[s])
    );
  end

  sad_spine_agent #(.AGENT(XC)) u_xc (
    .clk      (clk),
    .rst_n    (xc_rst_n),
    .req_vld  (spn_xc_req_vld),
    .req_flit (spn_xc_req_flit),
    .req_crd  (spn_xc_req_crd),
    .rsp_vld  (spn_xc_rsp_vld),
    .rsp_flit (spn_xc_rsp_flit),
    .rsp_crd  (spn_xc_rsp_crd)
  );

  sad_spine_agent #(.AGENT(RS)) u_rs (
    .clk      (clk),
    .rst_n    (rs_rst_n),
    .req_vld  (spn_rs_req_vld),
    .req_flit (spn_rs_req_flit),
    .req_crd  (spn_rs_req_crd),
    .rsp_vld  (spn_rs_rsp_vld),
    .rsp_flit (spn_rs_rsp_flit),
    .rsp_crd  (spn_rs_rsp_crd)
  );

  localparam int XC_REQ_LINK = 16;

  sad_credit_checker #(.PREFIX("spn_xc"), .SUFFIX("_req"), .INDEX(XC_REQ_LINK), .DUT_SENDS(1'b1)) u_xc_req_check (
    .clk           (clk),
    .armed         (armed),
    .dut_quiet     (dut_quiet),
    .dut_rst_n     (rst_n),
    .partner_rst_n (xc_rst_n),
    .depth         (spine_req_depth[XC]),
    .vld           (spn_xc_req_vld),
    .crd           (spn_xc_req_crd)
  );

  sad_credit_checker #(.PREFIX("spn_rs"), .SUFFIX("_req"), .INDEX(17), .DUT_SENDS(1'b1)) u_rs_req_check (
    .clk           (clk),
    .armed         (armed),
    .dut_quiet     (dut_quiet),
    .dut_rst_n     (rst_n),
    .partner_rst_n (rs_rst_n),
    .depth         (spine_req_depth[RS]),
    .vld           (spn_rs_req_vld),
    .crd           (spn_rs_req_crd)
  );

  sad_credit_checker #(.PREFIX("spn_xc"), .SUFFIX("_rsp"), .INDEX(18), .DUT_SENDS(1'b0)) u_xc_rsp_check (
    .clk           (clk),
    .armed         (armed),
    .dut_quiet     (dut_quiet),
    .dut_rst_n     (rst_n),
    .partner_rst_n (xc_rst_n),
    .depth         (RSP_IN_DEPTH),
    .vld           (spn_xc_rsp_vld),
    .crd           (spn_xc_rsp_crd)
  );

  sad_credit_checker #(.PREFIX("spn_rs"), .SUFFIX("_rsp"), .INDEX(19), .DUT_SENDS(1'b0)) u_rs_rsp_check (
    .clk           (clk),
    .armed         (armed),
    .dut_quiet     (dut_quiet),
    .dut_rst_n     (rst_n),
    .partner_rst_n (rs_rst_n),
    .depth         (RSP_IN_DEPTH),
    .vld           (spn_rs_rsp_vld),
    .crd           (spn_rs_rsp_crd)
  );

  // ------------------------------------------------------------------------
  // Cycle count, reset window and watchdog
  // ------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      reset_low_cycles <= reset_low_cycles + 1;
    end else begin
      reset_low_cycles <= 0;
    end
    if (!rst_n && reset_low_cycles >= 4) begin
      armed <= 1'b1;
    end
    dut_quiet <= !rst_n && reset_low_cycles >= 4;
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", watchdog_cycles));
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
  end

  // ------------------------------------------------------------------------
  // Traffic generator
  // ------------------------------------------------------------------------

  bit               traffic_on [SLICES];
  int               weight_mc;
  int               weight_xc;
  int               weight_rs;
  int               weight_miss;
  int               ordered_pct;
  int               write_pct;
  int               ordered_ids;
  bit               workload_pattern;
  bit               region_mode;
  bit [RANGE_W-1:0] region_low;
  bit [RANGE_W-1:0] region_high;
  int               generated [SLICES];

  function automatic bit [LINE_W-1:0] line_in_region(bit [RANGE_W-1:0] low, bit [RANGE_W-1:0] high);
    bit [RANGE_W-1:0] region;
    int pick;
    pick = random_range(0, 7);
    if (pick == 0) begin
      region = low;
    end else if (pick == 1) begin
      region = high;
    end else begin
      region = low + RANGE_W'(random64() % (longint'(high - low) + 1));
    end
    return {region, 20'(random64())};
  endfunction

  function automatic bit [LINE_W-1:0] random_line();
    if (chance(70)) begin
      return line_in_region(26'h0, 26'h1000);
    end
    return LINE_W'(random64());
  endfunction

  function automatic bit table_has_rules(sad_table table_now);
    for (int r = 0; r < NUM_RULES; r++) begin
      if (table_now.rules[r].valid) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit [LINE_W-1:0] line_for_route(route_e route);
    sad_table table_now;
    bit [LINE_W-1:0] line;
    table_now = current_table();
    line = random_line();
    if (route != ROUTE_MISS && !table_has_rules(table_now)) begin
      return line;
    end
    for (int tries = 0; tries < 400; tries++) begin
      decision_t decision;
      if (route == ROUTE_MISS || chance(20)) begin
        line = random_line();
      end else begin
        int r;
        r = random_range(0, NUM_RULES - 1);
        if (!table_now.rules[r].valid || table_now.rules[r].base > table_now.rules[r].limit) begin
          continue;
        end
        line = line_in_region(table_now.rules[r].base, table_now.rules[r].limit);
      end
      decision = table_now.decide(line);
      if (decision.route == route && decision.known) begin
        return line;
      end
    end
    return line;
  endfunction

  function automatic route_e pick_route();
    int total;
    int pick;
    total = weight_mc + weight_xc + weight_rs + weight_miss;
    pick = random_range(0, total - 1);
    if (pick < weight_mc) begin
      return ROUTE_MC;
    end
    if (pick < weight_mc + weight_xc) begin
      return ROUTE_XC;
    end
    if (pick < weight_mc + weight_xc + weight_rs) begin
      return ROUTE_RS;
    end
    return ROUTE_MISS;
  endfunction

  // The workload pattern sends slice s to XC when (i + s) mod 5 is 0 and to
  // RS when it is 1, so the four slices offer 0.8 flit per cycle to each
  // agent, and ordered IDs stay on one route so that nothing parks
  function automatic void generate_request(int slice);
    route_e route;
    bit [LINE_W-1:0] line;
    bit ordered;
    bit [ID_W-1:0] id;
    int i;
    i = generated[slice];
    generated[slice]++;
    if (workload_pattern) begin
      case ((i + slice) % 5)
        0:       route = ROUTE_XC;
        1:       route = ROUTE_RS;
        default: route = (i % 47 == 3) ? ROUTE_MISS : ROUTE_MC;
      endcase
      ordered = (route != ROUTE_MISS) && chance(ordered_pct);
      case (route)
        ROUTE_MC: id = ID_W'(random_range(0, 3));
        ROUTE_XC: id = ID_W'(random_range(4, 5));
        default:  id = ID_W'(random_range(6, 7));
      endcase
      line = line_for_route(route);
    end else begin
      if (region_mode) begin
        line = line_in_region(region_low, region_high);
      end else begin
        line = line_for_route(pick_route());
      end
      ordered = chance(ordered_pct);
      id = ID_W'(random_range(0, ordered_ids - 1));
    end
    void'(make_request(slice, line, ordered, id, chance(write_pct)));
  endfunction

  always @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (traffic_on[s]) begin
        while (mesh_queue[s].size() < 3) begin
          generate_request(s);
        end
      end
    end
  end

  function automatic void traffic_profile(int mc, int xc, int rs, int miss, int ordered, int write, int ids);
    weight_mc        = mc;
    weight_xc        = xc;
    weight_rs        = rs;
    weight_miss      = miss;
    ordered_pct      = ordered;
    write_pct        = write;
    ordered_ids      = ids;
    workload_pattern = 1'b0;
    region_mode      = 1'b0;
  endfunction

  function automatic void traffic(bit on);
    for (int s = 0; s < SLICES; s++) begin
      traffic_on[s] = on;
    end
  endfunction

  // ------------------------------------------------------------------------
  // Sequencing tasks
  // ------------------------------------------------------------------------

  function automatic void phase_start(string name);
    $display("cycle %0d: %s", cycle, name);
  endfunction

  task automatic tick(int count = 1);
    repeat (count) @(posedge clk);
  endtask

  // Partners are reset with the cluster and leave reset at their own
  // offsets from the rising edge of rst_n
  task automatic reset_cluster(int length, int mesh_offset, int mc_offset, int xc_offset,
                               int rs_offset, bit garbage);
    int last;
    last = length + 9;
    for (int i = 0; i <= last; i++) begin
      rst_n      <= (i >= length);
      mesh_rst_n <= (i >= length + mesh_offset);
      mc_rst_n   <= (i >= length + mc_offset);
      xc_rst_n   <= (i >= length + xc_offset);
      rs_rst_n   <= (i >= length + rs_offset);
      intrude = garbage && i >= 6 && i < length - 3;
      if (i == 1) begin
        scoreboard_reset();
      end
      tick();
    end
  endtask

  task automatic wait_until_idle(int limit);
    int waited;
    waited = 0;
    while (pending_requests() != 0 && waited < limit) begin
      tick();
      waited++;
    end
    if (pending_requests() != 0) begin
      report_lost();
    end
  endtask

  function automatic void release_all();
    for (int s = 0; s < SLICES; s++) begin
      mesh_withhold[s] = 1'b0;
      mc_withhold[s]   = 1'b0;
      mc_hold[s]       = 1'b0;
      mesh_pause[s]    = 1'b0;
    end
    for (int a = 0; a < 2; a++) begin
      spine_withhold[a] = 1'b0;
      spine_hold[a]     = 1'b0;
    end
  endfunction

  function automatic void check_credits_full(string when);
    for (int l = 0; l < LINKS; l++) begin
      if (link_count[l] != link_depth[l]) begin
        fail($sformatf("%s: link %0d holds %0d credits, queue size %0d", when, l, link_count[l], link_depth[l]));
      end
    end
  endfunction

  // Stop traffic, let everything in flight finish and check the credits
  task automatic drain(int limit = 3000);
    traffic(1'b0);
    release_all();
    wait_until_idle(limit);
    tick(40);
    check_credits_full("after drain");
  endtask

  task automatic finish_run();
    check_version_order();
    $display("requests %0d: MC %0d, XC %0d, RS %0d, decode misses %0d, responses %0d; table changes %0d; telemetry packets %0d",
             total_sent, total_routed[0], total_routed[1], total_routed[2], total_errors,
             total_responses, total_versions, total_telemetry);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // ------------------------------------------------------------------------
  // Configuration
  // ------------------------------------------------------------------------

  localparam bit [2:0] OWN_SOCKET  = 3'd1;
  localparam bit [1:0] OWN_CLUSTER = 2'd2;

  rule_t     plan_rules   [NUM_RULES];
  bit [63:0] plan_entries [64];

  function automatic void push_write(bit [11:0] address, bit [63:0] data);
    config_queue.push_back(config_header(1'b0, address));
    config_queue.push_back(data);
  endfunction

  function automatic void push_commit();
    config_queue.push_back(config_header(1'b1, '0));
  endfunction

  function automatic void push_rule(int r);
    bit [63:0] range;
    bit [63:0] control;
    range = '0;
    range[25:0]  = plan_rules[r].base;
    range[57:32] = plan_rules[r].limit;
    control = '0;
    control[0]     = plan_rules[r].valid;
    control[6:4]   = plan_rules[r].granule;
    control[10:8]  = plan_rules[r].ways;
    control[21:16] = plan_rules[r].list_base;
    push_write(CFG_RULE_BASE + 12'(2 * r), range);
    push_write(CFG_RULE_BASE + 12'(2 * r + 1), control);
  endfunction

  function automatic void push_identity(bit [2:0] socket, bit [1:0] cluster);
    push_write(CFG_IDENTITY, {59'd0, cluster, socket});
  endfunction

  function automatic void push_entries();
    for (int i = 0; i < 64; i++) begin
      push_write(CFG_TARGET_BASE + 12'(i), plan_entries[i]);
    end
  endfunction

  task automatic wait_config();
    int waited;
    waited = 0;
    while (config_queue.size() != 0 && waited < 4000) begin
      tick();
      waited++;
    end
    if (config_queue.size() != 0) begin
      fail("configuration packets not taken by spn_xc_rsp");
    end
    tick(CONFIG_WINDOW + 4);
  endtask

  task automatic load_table();
    push_identity(OWN_SOCKET, OWN_CLUSTER);
    for (int r = 0; r < NUM_RULES; r++) begin
      push_rule(r);
    end
    push_entries();
    push_commit();
    wait_config();
  endtask

  function automatic rule_t make_rule(bit valid, bit [RANGE_W-1:0] base, bit [RANGE_W-1:0] limit,
                                      int granule, int ways, int list_base);
    rule_t rule;
    rule.valid     = valid;
    rule.base      = base;
    rule.limit     = limit;
    rule.granule   = GRANULE_W'(granule);
    rule.ways      = WAYS_W'(ways);
    rule.list_base = LIST_W'(list_base);
    return rule;
  endfunction

  // Every way count, granule 0 to 7, a list that wraps, an overlap won by
  // the lower rule, an invalid rule over everything, an empty rule and gaps
  function automatic void plan_default_rules();
    plan_rules[0] = make_rule(1, 26'h100, 26'h17f, 0, 2, 0);
    plan_rules[1] = make_rule(1, 26'h180, 26'h1ff, 3, 4, 3);
    plan_rules[2] = make_rule(1, 26'h200, 26'h2ff, 6, 6, 9);
    plan_rules[3] = make_rule(1, 26'h300, 26'h37f, 7, 7, 21);
    plan_rules[4] = make_rule(1, 26'h380, 26'h3ff, 1, 3, 62);
    plan_rules[5] = make_rule(1, 26'h100, 26'h4ff, 2, 1, 37);
    plan_rules[6] = make_rule(0, 26'h000, 26'h3ffffff, 5, 5, 40);
    plan_rules[7] = make_rule(1, 26'h600, 26'h6ff, 4, 0, 39);
    plan_rules[8] = make_rule(1, 26'h700, 26'h7ff, 5, 5, 40);
    plan_rules[9] = make_rule(1, 26'h900, 26'h8ff, 0, 3, 48);
    for (int r = 10; r < NUM_RULES; r++) begin
      bit [RANGE_W-1:0] base;
      base = RANGE_W'(26'h1000 + 26'h100 * (r - 10) + random_range(0, 26'h7f));
      plan_rules[r] = make_rule(1, base, base + RANGE_W'(random_range(0, 26'h7f)), random_range(0, 7),
                                random_range(0, 7), random_range(0, 63));
    end
    // The top rule covers a large region and overlaps rule 10
    plan_rules[NUM_RULES - 1] = make_rule(1, 26'h1040, 26'h1ffffff, 7, 4, 52);
  endfunction

  function automatic bit [63:0] make_entry(route_e route);
    bit [63:0] entry;
    bit [2:0]  socket;
    bit [1:0]  cluster;
    socket  = OWN_SOCKET;
    cluster = OWN_CLUSTER;
    if (route == ROUTE_XC) begin
      cluster = 2'(OWN_CLUSTER + random_range(1, 3));
    end else if (route == ROUTE_RS) begin
      socket  = 3'(OWN_SOCKET + random_range(1, 7));
      cluster = 2'(random_range(0, 3));
    end
    entry = '0;
    entry[2:0] = socket;
    entry[4:3] = cluster;
    entry[8:5] = 4'(random_range(0, 15));
    return entry;
  endfunction

  function automatic void plan_entries_mix(int mc, int xc, int rs);
    for (int i = 0; i < 64; i++) begin
      int pick;
      pick = random_range(0, mc + xc + rs - 1);
      plan_entries[i] = make_entry(pick < mc ? ROUTE_MC : pick < mc + xc ? ROUTE_XC : ROUTE_RS);
    end
  endfunction

  // First reset, then the default table
  task automatic setup(int mc = 50, int xc = 25, int rs = 25);
    reset_cluster(20, 2, 2, 2, 2, 1'b0);
    tick(30);
    plan_default_rules();
    plan_entries_mix(mc, xc, rs);
    load_table();
  endtask

  // ------------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------------

  // Memory model latencies of the sustained workload, from request at the
  // responder's pins to its response
  localparam int WORKLOAD_MC_LATENCY = 20;
  localparam int WORKLOAD_XC_LATENCY = 24;
  localparam int WORKLOAD_RS_LATENCY = 28;
  localparam int WORKLOAD_WARMUP     = 300;
  localparam int WORKLOAD_WINDOW     = 2000;

  task automatic run_workload();
    int     worst_latency;
    longint start_count [SLICES];
    longint lowest;

    setup();

    // Uncontended latency on every route of every slice
    worst_latency = 0;
    for (int s = 0; s < SLICES; s++) begin
      for (int route = 0; route < 3; route++) begin
        sad_request probe;
        int waited;
        int latency;
        int limit;
        probe = make_request(s, line_for_route(route_e'(route)), 1'b0, '0, 1'b0);
        waited = 0;
        while (!probe.routed && waited < 100) begin
          tick();
          waited++;
        end
        if (!probe.routed) begin
          fail($sformatf("latency probe did not leave: %s", probe.describe()));
          continue;
        end
        latency = int'(probe.out_cycle - probe.sent_cycle);
        limit = (route == int'(ROUTE_MC)) ? 5 : 6;
        $display("latency slice %0d %s %0d cycles", s, route_name(route_e'(route)), latency);
        if (latency > limit) begin
          fail($sformatf("slice %0d %s latency %0d cycles, specified %0d", s,
                         route_name(route_e'(route)), latency, limit));
        end
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        wait_until_idle(200);
      end
    end

    // Sustained traffic inside the throughput conditions
    for (int s = 0; s < SLICES; s++) begin
      mc_latency_min[s] = WORKLOAD_MC_LATENCY;
      mc_latency_max[s] = WORKLOAD_MC_LATENCY;
      generated[s]      = 0;
    end
    spine_latency_min[XC] = WORKLOAD_XC_LATENCY;
    spine_latency_max[XC] = WORKLOAD_XC_LATENCY;
    spine_latency_min[RS] = WORKLOAD_RS_LATENCY;
    spine_latency_max[RS] = WORKLOAD_RS_LATENCY;
    credit_delay_min = 2;
    credit_delay_max = 2;
    traffic_profile(0, 0, 0, 0, 25, 30, 4);
    workload_pattern = 1'b1;
    traffic(1'b1);
    tick(WORKLOAD_WARMUP);
    for (int s = 0; s < SLICES; s++) begin
      start_count[s] = sent_count[s];
    end
    tick(WORKLOAD_WINDOW);
    lowest = WORKLOAD_WINDOW;
    for (int s = 0; s < SLICES; s++) begin
      longint accepted;
      accepted = sent_count[s] - start_count[s];
      $display("slice %0d accepted %0d requests in %0d cycles", s, accepted, WORKLOAD_WINDOW);
      if (accepted < lowest) begin
        lowest = accepted;
      end
    end
    drain();

    $display("FIGURE slice_throughput_pct %0.1f", 100.0 * real'(lowest) / real'(WORKLOAD_WINDOW));
    $display("FIGURE request_latency_cycles %0d", worst_latency);
    if (lowest < WORKLOAD_WINDOW) begin
      fail($sformatf("lowest slice accepted %0d requests in %0d cycles inside the throughput conditions",
                     lowest, WORKLOAD_WINDOW));
    end
  endtask

  task automatic wait_delivered(sad_request request, int limit);
    int waited;
    waited = 0;
    while (!request.delivered && waited < limit) begin
      tick();
      waited++;
    end
    if (!request.delivered) begin
      fail($sformatf("no response within %0d cycles: %s", limit, request.describe()));
    end
  endtask

  task automatic wait_sent(sad_request request);
    while (!request.sent) begin
      tick();
    end
  endtask

  // Mesh pins to mesh pins for one ordered read alone on its route
  task automatic round_trip(route_e route, int latency, output int trip);
    sad_request probe;
    probe = make_request(0, line_for_route(route), 1'b1, 8'd40, 1'b0);
    probe.latency = latency;
    wait_delivered(probe, 500);
    trip = int'(probe.delivered_cycle - probe.sent_cycle);
  endtask

  function automatic sad_request ordered_to(int slice, route_e route, bit [ID_W-1:0] id, int latency);
    sad_request request;
    request = make_request(slice, line_for_route(route), 1'b1, id, 1'b0);
    request.latency = latency;
    return request;
  endfunction

  // Same-cycle meetings in the tracker: an allocation in the cycle in which
  // the same ID's tail frees, a response arriving around the cycle in which
  // its predecessor leaves, and a release that waits at the arbiter. Each
  // sweep crosses the meeting cycle on every slice at once.
  task automatic run_meetings();
    int trip_mc;
    int trip_xc;
    int trip_slow;
    sad_request first [SLICES];

    round_trip(ROUTE_MC, 12, trip_mc);
    round_trip(ROUTE_XC, 12, trip_xc);
    round_trip(ROUTE_MC, 60, trip_slow);

    // Allocation as the tail frees, the second request a read or a miss
    for (int k = -6; k <= 6; k++) begin
      longint send_at;
      for (int s = 0; s < SLICES; s++) begin
        first[s] = ordered_to(s, ROUTE_MC, 8'd41, 12);
      end
      wait_sent(first[0]);
      send_at = first[0].sent_cycle + trip_mc - 5 + k;
      while (cycle + 1 < send_at) begin
        tick();
      end
      for (int s = 0; s < SLICES; s++) begin
        void'(ordered_to(s, (k % 2 != 0) ? ROUTE_MISS : ROUTE_MC, 8'd41, 12));
      end
      wait_until_idle(500);
    end

    // A younger response arrives from k cycles before to k cycles after the
    // older one, on the same source and across MC and spine
    for (int k = -5; k <= 5; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        void'(ordered_to(s, ROUTE_MC, 8'd42, 20));
        void'(ordered_to(s, ROUTE_MC, 8'd42, 20 + k - 1));
        void'(ordered_to(s, ROUTE_MC, 8'd43, 30));
        void'(ordered_to(s, ROUTE_XC, 8'd43, 30 + trip_mc - trip_xc + k - 1));
        void'(ordered_to(s, ROUTE_XC, 8'd44, 40));
        void'(ordered_to(s, ROUTE_MC, 8'd44, 40 + trip_xc - trip_mc + k - 1));
      end
      wait_until_idle(500);
    end

    // Parked responses released while the mesh withholds credits around
    // the slow read's response, with unordered responses competing
    for (int k = -4; k <= 4; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        first[s] = ordered_to(s, ROUTE_MC, 8'd45, 60);
        for (int n = 0; n < 4; n++) begin
          void'(ordered_to(s, (n == 2) ? ROUTE_MISS : ROUTE_MC, 8'd45, 4));
          void'(make_request(s, line_for_route(ROUTE_MC), 1'b0, '0, 1'b0));
        end
      end
      wait_sent(first[0]);
      while (cycle < first[0].sent_cycle + trip_slow - 3 + k) begin
        tick();
      end
      for (int s = 0; s < SLICES; s++) begin
        mesh_withhold[s] = 1'b1;
      end
      tick(6);
      for (int s = 0; s < SLICES; s++) begin
        mesh_withhold[s] = 1'b0;
      end
      wait_until_idle(500);
    end
  endtask

  // ------------------------------------------------------------------------
  // Tracker cases of the protocol models
  // ------------------------------------------------------------------------

  int mesh_delay_mc;
  int mesh_delay_spine;
  int miss_delay;

  // Uncontended delays of one slice. A response at the MC pins in cycle t
  // is at its queue head and leaves in t+1, and an error response written
  // into its queue in P4 (t+4 for a request at the mesh pins in t) leaves
  // in t+5, so both reach the registered mesh pins one cycle later. The
  // spine delay includes the top's response path and is only measured.
  task automatic measure_delays(int slice);
    sad_request probe [3];
    sad_request burst [4];
    probe[0] = make_request(slice, line_for_route(ROUTE_MC), 1'b0, '0, 1'b0);
    probe[0].latency = 10;
    wait_delivered(probe[0], 200);
    probe[1] = make_request(slice, line_for_route(ROUTE_XC), 1'b0, '0, 1'b0);
    probe[1].latency = 10;
    wait_delivered(probe[1], 200);
    probe[2] = make_request(slice, line_for_route(ROUTE_MISS), 1'b0, '0, 1'b0);
    wait_delivered(probe[2], 200);
    mesh_delay_mc    = int'(probe[0].delivered_cycle - probe[0].response_cycle);
    mesh_delay_spine = int'(probe[1].delivered_cycle - probe[1].response_cycle);
    miss_delay       = int'(probe[2].delivered_cycle - probe[2].sent_cycle);
    $display("slice %0d: MC response to mesh %0d cycles, spine response to mesh %0d cycles, miss to error response %0d cycles",
             slice, mesh_delay_mc, mesh_delay_spine, miss_delay);
    if (mesh_delay_mc != 2) begin
      fail($sformatf("slice %0d: MC response at the mesh pins %0d cycles after the MC pins, expected 2", slice,
                     mesh_delay_mc));
    end
    if (miss_delay != 6) begin
      fail($sformatf("slice %0d: error response at the mesh pins %0d cycles after its request, expected 6", slice,
                     miss_delay));
    end

    // Back to back, so that each queue head pops in the cycle in which the
    // next flit arrives
    for (int n = 0; n < 4; n++) begin
      burst[n] = make_request(slice, line_for_route(ROUTE_MISS), 1'b0, '0, 1'b0);
    end
    wait_delivered(burst[3], 200);
    foreach (burst[n]) begin
      if (burst[n].delivered && burst[n].delivered_cycle != burst[n].sent_cycle + 6) begin
        fail($sformatf("slice %0d: miss %0d of a burst answered %0d cycles after its request, expected 6", slice,
                       n, burst[n].delivered_cycle - burst[n].sent_cycle));
      end
    end
    for (int n = 0; n < 4; n++) begin
      burst[n] = make_request(slice, line_for_route(ROUTE_MC), 1'b0, '0, 1'b0);
      burst[n].latency = 10;
    end
    wait_delivered(burst[3], 200);
    foreach (burst[n]) begin
      if (burst[n].delivered && burst[n].delivered_cycle != burst[n].response_cycle + 2) begin
        fail($sformatf("slice %0d: MC response %0d of a burst at the mesh pins %0d cycles after the MC pins, expected 2",
                       slice, n, burst[n].delivered_cycle - burst[n].response_cycle));
      end
    end
    wait_until_idle(100);
  endtask

  // A decode miss takes the next tag behind an ordered read of its ID and
  // parks, and an unordered miss behind it in the error queue passes
  task automatic case_release_before_head(int slice);
    sad_request read;
    sad_request miss;
    sad_request passing;
    bit [TAG_W-1:0] read_tag;
    bit [TAG_W-1:0] miss_tag;
    read    = ordered_to(slice, ROUTE_MC, 8'd50, 40);
    miss    = ordered_to(slice, ROUTE_MISS, 8'd50, -1);
    passing = make_request(slice, line_for_route(ROUTE_MISS), 1'b0, '0, 1'b0);
    wait_delivered(miss, 300);
    wait_until_idle(100);
    if (!read.delivered || !miss.delivered || !passing.delivered) begin
      return;
    end
    read_tag = read.out_flit[RQ_TAG_MSB:RQ_TAG_LSB];
    miss_tag = miss.mesh_flit[RS_TAG_MSB:RS_TAG_LSB];
    if (read_tag != 5'd0 || miss_tag != 5'd1) begin
      fail($sformatf("slice %0d: read and miss of ID 50 took tags %0d and %0d with the tracker empty, expected 0 and 1",
                     slice, read_tag, miss_tag));
    end else if (passing.delivered_cycle > read.delivered_cycle) begin
      fail($sformatf("slice %0d: unordered miss waited behind the ordered miss of ID 50 until cycle %0d",
                     slice, passing.delivered_cycle));
    end else if (miss.delivered_cycle <= read.delivered_cycle || miss.delivered_cycle > read.delivered_cycle + 5) begin
      fail($sformatf("slice %0d: parked miss of ID 50 left in cycle %0d, its head in cycle %0d", slice,
                     miss.delivered_cycle, read.delivered_cycle));
    end else begin
      $display("case release before head: slice %0d, read tag 0 left in cycle %0d, miss tag 1 parked and left in cycle %0d",
               slice, read.delivered_cycle, miss.delivered_cycle);
    end
  endtask

  // A spine read's response leaves in the cycle in which the next ordered
  // read of its ID is allocated in P4, which is one cycle before both are
  // seen at the pins. The new read becomes the head, takes tag 1 because
  // tag 0 frees only at the end of that cycle, and its response leaves at
  // once.
  task automatic case_allocation_at_free(int slice);
    sad_request probe;
    int trip;
    int met;
    probe = ordered_to(slice, ROUTE_XC, 8'd51, 12);
    wait_delivered(probe, 200);
    trip = int'(probe.delivered_cycle - probe.sent_cycle);
    wait_until_idle(100);
    met = 0;
    for (int k = -3; k <= 3; k++) begin
      sad_request spine_read;
      sad_request next_read;
      longint send_at;
      bit [TAG_W-1:0] tag;
      spine_read = ordered_to(slice, ROUTE_XC, 8'd51, 12);
      wait_sent(spine_read);
      send_at = spine_read.sent_cycle + trip - 5 + k;
      while (cycle + 1 < send_at) begin
        tick();
      end
      next_read = ordered_to(slice, ROUTE_MC, 8'd51, 10);
      wait_delivered(next_read, 200);
      wait_until_idle(100);
      if (!spine_read.delivered || !next_read.delivered) begin
        continue;
      end
      tag = next_read.out_flit[RQ_TAG_MSB:RQ_TAG_LSB];
      if (tag != ((next_read.out_cycle > spine_read.delivered_cycle) ? 5'd0 : 5'd1)) begin
        fail($sformatf("slice %0d: read of ID 51 at the MC pins in cycle %0d took tag %0d, the older read left in cycle %0d",
                       slice, next_read.out_cycle, tag, spine_read.delivered_cycle));
      end
      if (next_read.delivered_cycle - next_read.response_cycle != mesh_delay_mc) begin
        fail($sformatf("slice %0d: response of the head of ID 51 took %0d cycles to the mesh pins, expected %0d",
                       slice, next_read.delivered_cycle - next_read.response_cycle, mesh_delay_mc));
      end else if (next_read.out_cycle == spine_read.delivered_cycle) begin
        met++;
        $display("case allocation as the last entry frees: slice %0d, spine read left and read tag %0d allocated in cycle %0d, its response left in cycle %0d",
                 slice, tag, next_read.out_cycle - 1, next_read.delivered_cycle);
      end
    end
    if (met == 0) begin
      fail($sformatf("bench: slice %0d never allocated as the last entry of ID 51 freed", slice));
    end
  endtask

  // An ordered MC read leaves in the cycle in which the next response of
  // its ID, a decode miss or a spine response, is at its queue head and
  // parks. Unordered MC responses, spine responses and misses arrive around
  // it so that another source can win the mesh link when the release first
  // competes, one cycle after its load. A shift moves the younger response
  // and a lag the unordered spine responses.
  task automatic case_release_waits(int slice, bit from_spine, int shift, int lag, output bit met);
    sad_request read;
    sad_request younger;
    sad_request spine_others [$];
    longint meet_at;
    longint miss_at;
    longint head_at;
    longint left_at;
    longint released;
    bit busy;

    met  = 1'b0;
    read = ordered_to(slice, ROUTE_MC, 8'd52, 30);
    for (int n = 0; n < 3; n++) begin
      sad_request other;
      other = make_request(slice, line_for_route(ROUTE_MC), 1'b0, '0, 1'b0);
      other.latency = 30;
    end
    younger = null;
    if (from_spine) begin
      younger = ordered_to(slice, ROUTE_XC, 8'd52, 0);
    end
    for (int n = 0; n < 3; n++) begin
      spine_others.push_back(make_request(slice, line_for_route(ROUTE_XC), 1'b0, '0, 1'b0));
    end
    wait_sent(spine_others[2]);
    meet_at = read.sent_cycle + 5 + 30 + mesh_delay_mc;
    if (from_spine) begin
      younger.latency = int'(meet_at + shift - mesh_delay_spine - 6 - younger.sent_cycle);
    end
    foreach (spine_others[n]) begin
      spine_others[n].latency = int'(meet_at + lag + n - mesh_delay_spine - 6 - spine_others[n].sent_cycle);
    end

    // The younger miss meets the read, and unordered misses reach the head
    // of the error queue right after it
    miss_at = from_spine ? meet_at + 1 - miss_delay : meet_at + shift - miss_delay;
    while (cycle + 1 < miss_at) begin
      tick();
    end
    if (!from_spine) begin
      younger = ordered_to(slice, ROUTE_MISS, 8'd52, -1);
    end
    for (int n = 0; n < 2; n++) begin
      void'(make_request(slice, line_for_route(ROUTE_MISS), 1'b0, '0, 1'b0));
    end
    wait_delivered(younger, 300);
    wait_until_idle(100);
    if (!read.delivered || !younger.delivered) begin
      return;
    end

    // Younger response at its queue head in the cycle the read leaves, and
    // the mesh link busy with other flits from the release's first grant
    // request to its departure
    left_at  = read.delivered_cycle - 1;
    head_at  = from_spine ? younger.response_cycle + mesh_delay_spine - 1
                          : younger.sent_cycle + miss_delay - 1;
    released = younger.delivered_cycle;
    busy = released > left_at + 3;
    for (longint q = left_at + 3; q < released; q++) begin
      if (!mesh_log[slice].exists(q)) begin
        busy = 1'b0;
      end
    end
    if (head_at == left_at && busy) begin
      string kind;
      kind = from_spine ? "spine response" : "miss";
      met  = 1'b1;
      $display("case release waiting at the arbiter: slice %0d, read left in cycle %0d as the %s of ID 52 parked, release lost %0d cycles to other sources and left with flit %016h",
               slice, left_at, kind, released - left_at - 3, younger.mesh_flit);
    end
  endtask

  task automatic run_model_cases();
    credit_delay_min = 1;
    credit_delay_max = 1;
    for (int s = 0; s < SLICES; s++) begin
      measure_delays(s);
      case_release_before_head(s);
      case_allocation_at_free(s);
      for (int from_spine = 0; from_spine < 2; from_spine++) begin
        int met;
        met = 0;
        for (int shift = -2; shift <= 2; shift++) begin
          for (int lag = 0; lag <= 2; lag++) begin
            bit hit;
            case_release_waits(s, from_spine[0], shift, lag, hit);
            met += int'(hit);
          end
        end
        if (met == 0) begin
          string kind;
          kind = (from_spine != 0) ? "spine response" : "miss";
          fail($sformatf("bench: slice %0d never held a release of a %s at the arbiter", s, kind));
        end
      end
    end
    credit_delay_min = 1;
    credit_delay_max = 4;
  endtask

  task automatic run_ordering();
    setup();
    random_opcodes = 1;
    for (int s = 0; s < SLICES; s++) begin
      mc_latency_min[s] = 2;
      mc_latency_max[s] = 100;
    end
    for (int a = 0; a < 2; a++) begin
      spine_latency_min[a] = 5;
      spine_latency_max[a] = 60;
    end

    // Random traffic with few IDs, parking and mesh stalls
    phase_start("random ordered traffic");
    traffic_profile(50, 15, 15, 20, 60, 30, 4);
    traffic(1'b1);
    for (int step = 0; step < 8; step++) begin
      int slice;
      tick(150);
      slice = random_range(0, SLICES - 1);
      mesh_withhold[slice] = 1'b1;
      tick(40);
      mesh_withhold[slice] = 1'b0;
    end
    drain();

    phase_start("misses behind a slow read");

    // Ordered misses behind a slow ordered read of the same ID, with
    // unordered misses that must not wait for it
    begin
      sad_request slow [SLICES];
      sad_request passing [SLICES][$];
      for (int s = 0; s < SLICES; s++) begin
        slow[s] = make_request(s, line_for_route(ROUTE_MC), 1'b1, 8'd9, 1'b0);
        slow[s].latency = 300;
        for (int k = 0; k < 12; k++) begin
          void'(make_request(s, line_for_route(ROUTE_MISS), 1'b1, 8'd9, 1'b0));
        end
        for (int k = 0; k < 6; k++) begin
          passing[s].push_back(make_request(s, line_for_route(ROUTE_MISS), 1'b0, '0, 1'b0));
          passing[s].push_back(make_request(s, line_for_route(ROUTE_MC), 1'b1, 8'(k % 4), 1'b0));
        end
      end
      drain();
      for (int s = 0; s < SLICES; s++) begin
        foreach (passing[s][k]) begin
          if (passing[s][k].delivered_cycle > slow[s].delivered_cycle) begin
            fail($sformatf("response of %s waited for the slow read of ID 9", passing[s][k].describe()));
          end
        end
      end
    end

    // More than 32 ordered misses in a row, then ordered reads
    phase_start("40 ordered misses in a row");
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 40; k++) begin
        void'(make_request(s, line_for_route(ROUTE_MISS), 1'b1, 8'(random_range(0, 3)), 1'b0));
      end
      for (int k = 0; k < 10; k++) begin
        void'(make_request(s, line_for_route(ROUTE_MC), 1'b1, 8'(random_range(0, 3)), 1'b0));
      end
    end
    drain();

    phase_start("same-cycle meetings");
    run_meetings();

    phase_start("cases of the protocol models");
    run_model_cases();

    // Opcodes 2 and 3 pass through, and a parked one keeps bit 0
    phase_start("response opcodes 2 and 3");
    random_opcodes = 2;
    traffic_profile(50, 15, 35, 0, 70, 30, 2);
    traffic(1'b1);
    tick(400);
    drain();
  endtask

  // Every field of rule 0 changes at every commit, and the shadow half is
  // rewritten in full before each commit
  task automatic run_commit();
    setup(60, 20, 20);
    slice_fields_pct = 20;
    for (int s = 0; s < SLICES; s++) begin
      mc_latency_min[s] = 10;
      mc_latency_max[s] = 30;
    end
    traffic_profile(0, 0, 0, 0, 30, 30, 4);
    region_mode = 1'b1;
    region_low  = 26'h0c0;
    region_high = 26'h1c0;
    traffic(1'b1);
    tick(100);
    for (int k = 0; k < 12; k++) begin
      rule_t old_rule;
      old_rule = plan_rules[0];
      plan_rules[0].valid     = (k % 4 != 2);
      plan_rules[0].base      = 26'(random_range(26'h0c8, 26'h120));
      while (plan_rules[0].base == old_rule.base) begin
        plan_rules[0].base = 26'(random_range(26'h0c8, 26'h120));
      end
      plan_rules[0].limit     = 26'(random_range(26'h140, 26'h1b8));
      while (plan_rules[0].limit == old_rule.limit) begin
        plan_rules[0].limit = 26'(random_range(26'h140, 26'h1b8));
      end
      plan_rules[0].granule   = old_rule.granule + 3'(random_range(1, 7));
      plan_rules[0].ways      = old_rule.ways + 3'(random_range(1, 7));
      plan_rules[0].list_base = old_rule.list_base + 6'(random_range(1, 63));
      plan_rules[5].list_base = plan_rules[5].list_base + 6'(random_range(1, 63));
      plan_entries_mix(60, 20, 20);
      push_rule(0);
      push_rule(5);
      push_entries();
      push_commit();
      while (config_queue.size() != 0) begin
        tick();
      end
      tick(random_range(10, 80));
    end
    tick(CONFIG_WINDOW + 100);
    drain();
    if (versions.size() != 15) begin
      fail($sformatf("bench: %0d table versions, expected 15", versions.size()));
    end
  endtask

  task automatic check_shares(int agent, longint start [SLICES], int window);
    longint total;
    total = 0;
    for (int s = 0; s < SLICES; s++) begin
      longint share;
      share = out_count[s][agent + 1] - start[s];
      total += share;
      $display("%s link: slice %0d sent %0d flits in %0d cycles, longest gap %0d",
               agent == XC ? "XC" : "RS", s, share, window, max_grant_gap[agent][s]);
      if (share < window / 4 - 8 || share > window / 4 + 8) begin
        fail($sformatf("%s link share of slice %0d is %0d of %0d cycles", agent == XC ? "XC" : "RS",
                       s, share, window));
      end
      if (max_grant_gap[agent][s] > 8) begin
        fail($sformatf("%s link left slice %0d waiting %0d cycles", agent == XC ? "XC" : "RS", s,
                       max_grant_gap[agent][s]));
      end
    end
    if (total < window - 8) begin
      fail($sformatf("%s link carried %0d flits in %0d cycles while every slice waited",
                     agent == XC ? "XC" : "RS", total, window));
    end
  endtask

  task automatic run_xc_saturate();
    longint start [SLICES];
    setup(0, 100, 0);
    credit_delay_min = 1;
    credit_delay_max = 2;
    spine_latency_min[XC] = 8;
    spine_latency_max[XC] = 8;
    traffic_profile(0, 100, 0, 0, 20, 30, 8);
    traffic(1'b1);
    tick(200);
    gap_watch = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      start[s] = out_count[s][int'(ROUTE_XC)];
    end
    tick(800);
    check_shares(XC, start, 800);
    gap_watch = 1'b0;
    drain();

    // The same on the RS link
    plan_entries_mix(0, 0, 100);
    push_entries();
    push_commit();
    wait_config();
    spine_latency_min[RS] = 8;
    spine_latency_max[RS] = 8;
    traffic_profile(0, 0, 100, 0, 20, 30, 8);
    traffic(1'b1);
    tick(200);
    gap_watch = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      start[s] = out_count[s][int'(ROUTE_RS)];
    end
    tick(800);
    check_shares(RS, start, 800);
    gap_watch = 1'b0;
    drain();

    // XC and RS responses waiting for one slice's spine credit take turns
    plan_entries_mix(0, 50, 50);
    push_entries();
    push_commit();
    wait_config();
    for (int a = 0; a < 2; a++) begin
      spine_latency_min[a] = 10;
      spine_latency_max[a] = 10;
    end
    for (int s = 0; s < SLICES; s++) begin
      int left [2];
      spine_order[s].delete();
      mesh_withhold[s] = 1'b1;
      for (int k = 0; k < 20; k++) begin
        void'(make_request(s, line_for_route(ROUTE_XC), 1'b0, '0, 1'b0));
        void'(make_request(s, line_for_route(ROUTE_RS), 1'b0, '0, 1'b0));
      end
      tick(200);

      // One mesh credit every other cycle, so the top's credits come back
      // with gaps between them
      for (int c = 0; c < 1000 && pending_requests() != 0; c++) begin
        mesh_withhold[s] = !mesh_withhold[s];
        tick();
      end
      mesh_withhold[s] = 1'b0;
      wait_until_idle(500);

      begin
        string pattern;
        pattern = "";
        foreach (spine_order[s][i]) begin
          pattern = {pattern, (spine_order[s][i] == ROUTE_XC) ? "X" : "R"};
        end
        $display("slice %0d spine responses: %s", s, pattern);
      end

      // The first 16 passed the top before it waited for credit
      left[XC] = 20;
      left[RS] = 20;
      foreach (spine_order[s][i]) begin
        int agent;
        agent = (spine_order[s][i] == ROUTE_XC) ? XC : RS;
        if (i > 16 && left[XC] > 0 && left[RS] > 0 && spine_order[s][i] == spine_order[s][i - 1]) begin
          fail($sformatf("slice %0d received two %s responses in a row while %s responses waited",
                         s, route_name(spine_order[s][i]), agent == XC ? "RS" : "XC"));
          break;
        end
        left[agent]--;
      end
    end
    drain();
  endtask

  task automatic check_tracker_stall(string phase, int expect_out, longint start_sent [SLICES],
                                     longint start_out [SLICES]);
    for (int s = 0; s < SLICES; s++) begin
      longint left_mc;
      longint accepted;
      left_mc  = out_count[s][int'(ROUTE_MC)] - start_out[s];
      accepted = sent_count[s] - start_sent[s];
      if (left_mc != expect_out) begin
        fail($sformatf("%s: slice %0d sent %0d ordered reads to MC with the tracker full, expected %0d",
                       phase, s, left_mc, expect_out));
      end
      if (accepted != TRACKER_DEPTH + INGRESS_DEPTH) begin
        fail($sformatf("%s: slice %0d accepted %0d requests with the tracker full, expected %0d",
                       phase, s, accepted, TRACKER_DEPTH + INGRESS_DEPTH));
      end
    end
  endtask

  task automatic run_tracker_full();
    longint start_sent [SLICES];
    longint start_out [SLICES];
    setup(100, 0, 0);
    for (int s = 0; s < SLICES; s++) begin
      mc_latency_min[s] = 1;
      mc_latency_max[s] = 60;
      mc_hold[s]        = 1'b1;
      start_sent[s]     = sent_count[s];
      start_out[s]      = out_count[s][int'(ROUTE_MC)];
      for (int k = 0; k < 48; k++) begin
        void'(make_request(s, line_for_route(ROUTE_MC), 1'b1, 8'(random_range(0, 3)), chance(30)));
      end
    end
    tick(300);
    check_tracker_stall("ordered reads", TRACKER_DEPTH, start_sent, start_out);
    for (int s = 0; s < SLICES; s++) begin
      if (max_outstanding_ordered[s] != TRACKER_DEPTH) begin
        fail($sformatf("slice %0d held %0d ordered reads, expected %0d", s, max_outstanding_ordered[s],
                       TRACKER_DEPTH));
      end
    end
    drain();

    // Ordered misses fill the tracker behind held reads of the same ID
    for (int s = 0; s < SLICES; s++) begin
      mc_hold[s]    = 1'b1;
      start_sent[s] = sent_count[s];
      start_out[s]  = out_count[s][int'(ROUTE_MC)];
      for (int k = 0; k < 20; k++) begin
        void'(make_request(s, line_for_route(ROUTE_MC), 1'b1, 8'd5, 1'b0));
      end
      for (int k = 0; k < 30; k++) begin
        void'(make_request(s, line_for_route(ROUTE_MISS), 1'b1, 8'd5, 1'b0));
      end
      for (int k = 0; k < 5; k++) begin
        void'(make_request(s, line_for_route(ROUTE_MISS), 1'b0, '0, 1'b0));
      end
    end
    tick(300);
    check_tracker_stall("ordered misses", 20, start_sent, start_out);
    drain();
  endtask

  // ------------------------------------------------------------------------
  // Sensor readout
  // ------------------------------------------------------------------------

  localparam int SENSOR_PERIOD  = 48;
  localparam int SENSOR_TIMEOUT = 32;
  localparam int CLK_SNS_RATIO  = 8;
  localparam int SHORT_PERIOD   = 18;

  longint   last_packet_cycle;
  bit [3:0] last_over;

  // ------------------------------------------------------------------------
  // Sensor clock phase at the pins
  // ------------------------------------------------------------------------

  // Cycles are counted from the first cycle of the cluster's logic out of
  // reset, found from the first credit on msh0_req. That credit is a slice
  // output and the slices leave reset one cycle after the top, so it comes
  // in cycle 18. clk_sns rises at the edges ending cycles 3 + 8j, and the
  // sensors sample start only on those edges.
  localparam int SENSOR_START_EDGE = 3;
  localparam int CREDIT_FIRST      = 18;

  longint first_credit_cycle;

  always @(posedge clk) begin
    if (!rst_n) begin
      first_credit_cycle <= -1;
    end else if (first_credit_cycle < 0 && msh_req_crd[0]) begin
      first_credit_cycle <= cycle;
    end
  end

  // ------------------------------------------------------------------------
  // Sensor times in clk cycles
  // ------------------------------------------------------------------------

  // The half period is rounded to the time precision, so the period is
  // measured rather than taken from period_ns
  realtime clock_edge_ns    = -1.0;
  longint  clock_edge_cycle = 0;
  realtime clock_period_ns  = 0.0;

  always @(posedge clk) begin
    if (clock_edge_ns >= 0.0) begin
      clock_period_ns = $realtime - clock_edge_ns;
    end
    clock_edge_ns    = $realtime;
    clock_edge_cycle = cycle + 1;
  end

  // Cycle that holds a time, and whether the time is within the guard of
  // the edge that starts or ends that cycle
  localparam realtime EDGE_GUARD_NS = 0.020;

  function automatic longint cycle_at(realtime when_ns, output bit near_start, output bit near_end);
    real     position;
    longint  whole;
    realtime offset_ns;
    position   = (when_ns - clock_edge_ns) / clock_period_ns;
    whole      = longint'($floor(position));
    offset_ns  = (position - real'(whole)) * clock_period_ns;
    near_start = offset_ns < EDGE_GUARD_NS;
    near_end   = clock_period_ns - offset_ns < EDGE_GUARD_NS;
    return clock_edge_cycle + whole;
  endfunction

  // ------------------------------------------------------------------------
  // Telemetry packet latency
  // ------------------------------------------------------------------------

  // done to sns_valid at the slice pins (synchronizer and capture
  // register), then sns_valid to the packet at the XC request pins
  localparam int DONE_TO_VALID   = 3;
  localparam int READOUT_LATENCY = 3;

  // Every packet with all four slices fresh is checked to the cycle from
  // the latest done rise, unless a request flit was on the XC request pins
  // or the link held no credit in a cycle from that done to the packet.
  // Those packets, and packets ended by the timeout, keep the spacing
  // checks of their runs.
  longint xc_busy_cycle        = -1;
  longint xc_dry_cycle         = -1;
  longint exact_packet_cycle   = -1;
  int     exact_packet_choices = 0;

  function automatic void check_packet_cycle(longint seen_at);
    realtime last_done_ns;
    longint  done_cycle;
    longint  first;
    longint  last;
    bit      near_start;
    bit      near_end;
    last_done_ns = -1.0;
    for (int k = 0; k < 4; k++) begin
      if (sad_sensor_env_pkg::done_rise_ns[k] > last_done_ns) begin
        last_done_ns = sad_sensor_env_pkg::done_rise_ns[k];
      end
    end
    if (last_done_ns < 0.0 || clock_period_ns <= 0.0) begin
      return;
    end
    done_cycle = cycle_at(last_done_ns, near_start, near_end);
    if (xc_busy_cycle >= done_cycle || xc_dry_cycle >= done_cycle) begin
      return;
    end

    // done within the guard of an edge may be sampled at either side
    first = done_cycle - longint'(near_start) + DONE_TO_VALID + READOUT_LATENCY;
    last  = done_cycle + longint'(near_end) + DONE_TO_VALID + READOUT_LATENCY;
    exact_packet_cycle   = seen_at;
    exact_packet_choices = int'(last - first) + 1;
    if (seen_at < first || seen_at > last) begin
      fail($sformatf("telemetry packet at the XC request pins in cycle %0d, expected in cycle %0d%s (done of the last reading at %0.3f ns, in cycle %0d, period %0.3f ns)",
                     seen_at, first, (last > first) ? $sformatf(" or %0d", last) : "", last_done_ns, done_cycle,
                     clock_period_ns));
    end
  endfunction

  always @(negedge clk) begin
    if (!rst_n || !xc_rst_n || link_count[XC_REQ_LINK] == 0) begin
      xc_dry_cycle = cycle;
    end
    if (spn_xc_req_vld === 1'b1 && spn_xc_req_flit[RQ_TELEM] !== 1'b1) begin
      xc_busy_cycle = cycle;
    end
    if (xc_rst_n && spn_xc_req_vld === 1'b1 && spn_xc_req_flit[RQ_TELEM] === 1'b1 &&
        spn_xc_req_flit[43:40] === 4'b1111) begin
      check_packet_cycle(cycle);
    end
  end

  // The packets that a run places for the exact check must get it, with
  // done clear of the clk edges, and every sensor must have sampled its
  // start on a clk_sns edge of the right phase
  function automatic void check_packet_timing(string phase, longint seen_at);
    longint origin;
    longint start_cycle;
    bit     near_start;
    bit     near_end;
    if (exact_packet_cycle != seen_at) begin
      fail($sformatf("bench: %s: the telemetry packet of cycle %0d met a busy or dry XC request link", phase,
                     seen_at));
    end else if (exact_packet_choices != 1) begin
      fail($sformatf("bench: %s: done of the last reading within %0.3f ns of a clk edge", phase, EDGE_GUARD_NS));
    end
    if (first_credit_cycle < 0) begin
      fail($sformatf("%s: no msh0_req credit seen after reset", phase));
      return;
    end
    origin = first_credit_cycle - CREDIT_FIRST;
    for (int k = 0; k < 4; k++) begin
      start_cycle = cycle_at(sad_sensor_env_pkg::start_edge_ns[k], near_start, near_end);
      if (near_start) begin
        start_cycle--;
      end else if (!near_end) begin
        fail($sformatf("%s: sensor %0d sampled start at %0.3f ns, off the clk edges", phase, k,
                       sad_sensor_env_pkg::start_edge_ns[k]));
        continue;
      end
      if ((start_cycle - origin) % CLK_SNS_RATIO != SENSOR_START_EDGE) begin
        fail($sformatf("%s: sensor %0d sampled start at the edge ending cycle %0d, expected %0d modulo %0d",
                       phase, k, start_cycle - origin, SENSOR_START_EDGE, CLK_SNS_RATIO));
      end
    end
  endfunction

  task automatic wait_packet(int limit, output bit [REQ_W-1:0] flit, output longint seen_at);
    int waited;
    waited = 0;
    while (telemetry_flits.size() == 0 && waited < limit) begin
      tick();
      waited++;
    end
    if (telemetry_flits.size() == 0) begin
      fail($sformatf("no telemetry packet within %0d cycles", limit));
      flit    = '0;
      seen_at = cycle;
      return;
    end
    flit    = telemetry_flits.pop_front();
    seen_at = telemetry_cycles.pop_front();
  endtask

  function automatic void expected_codes(output bit [CODE_W-1:0] code [4]);
    for (int k = 0; k < 4; k++) begin
      code[k] = sensor_code(sad_sensor_env_pkg::temperature_code[k], config_model.trim);
    end
  endfunction

  // Packet contents against the model, which takes the measurement's end
  function automatic void check_contents(string phase, bit [REQ_W-1:0] flit, bit [3:0] fresh);
    bit [REQ_W-1:0] want;
    bit [REQ_W-1:0] mask;
    bit [CODE_W-1:0] code [4];
    bit [3:0] hot_before;
    expected_codes(code);
    hot_before = config_model.hot;
    last_over = config_model.measurement_end(code, fresh);
    want = telemetry_flit(code, fresh, last_over, flit[55:48]);
    mask = telemetry_mask(fresh);
    if ((flit & mask) != (want & mask)) begin
      fail($sformatf("%s: telemetry %014h, expected %014h (codes %0d %0d %0d %0d fresh %b held %b over %b)",
                     phase, flit[55:0], want[55:0], code[0], code[1], code[2], code[3], fresh, hot_before,
                     last_over));
    end
  endfunction

  // One measurement: contents, then throttle a few cycles later
  task automatic expect_packet(string phase, bit [3:0] fresh, int interval_low, int interval_high);
    bit [REQ_W-1:0] flit;
    longint seen_at;
    int limit;
    limit = (interval_high > 0) ? interval_high + 40 : 4 * CLK_SNS_RATIO * (SENSOR_PERIOD + SENSOR_TIMEOUT) + 200;
    wait_packet(limit, flit, seen_at);
    check_contents(phase, flit, fresh);
    if (interval_high > 0 && (seen_at - last_packet_cycle < interval_low ||
                              seen_at - last_packet_cycle > interval_high)) begin
      fail($sformatf("%s: telemetry %0d cycles after the previous one, expected %0d to %0d", phase,
                     seen_at - last_packet_cycle, interval_low, interval_high));
    end
    last_packet_cycle = seen_at;
    tick(8);
    if (throttle !== |last_over) begin
      fail($sformatf("%s: throttle %b after a measurement with over %b", phase, throttle, last_over));
    end
  endtask

  task automatic expect_throttle(string phase, bit level, int limit);
    int waited;
    waited = 0;
    while (throttle !== level && waited < limit) begin
      tick();
      waited++;
    end
    if (throttle !== level) begin
      fail($sformatf("%s: throttle stayed %b for %0d cycles", phase, throttle, limit));
    end
  endtask

  task automatic hold_throttle(string phase, bit level, int cycles);
    for (int i = 0; i < cycles; i++) begin
      if (throttle !== level) begin
        fail($sformatf("%s: throttle changed to %b", phase, throttle));
        return;
      end
      tick();
    end
  endtask

  task automatic run_sensor();
    int period;
    int alive_low;
    int alive_high;
    int dead_low;
    int dead_high;
    int conversion;
    bit [REQ_W-1:0] flit;
    longint seen_at;

    watchdog_cycles = 60000;

    // done rises 106 ns after a clk edge, near the middle of a cycle, so
    // the exact check of each packet takes a single cycle
    sad_sensor_env_pkg::conversion_ns = 105;
    for (int k = 0; k < 4; k++) begin
      sad_sensor_env_pkg::temperature_code[k] = 300 + 10 * k;
      sad_sensor_env_pkg::sensor_dead[k]      = 1'b0;
    end
    setup();

    // Short period, timeout longer than a conversion
    period     = SENSOR_PERIOD * CLK_SNS_RATIO;
    conversion = int'(real'(sad_sensor_env_pkg::conversion_ns) / period_ns);
    alive_low  = period - 16;
    alive_high = period + 16;

    // Trim, trip level and control keep their reset values, and the
    // sequence starts at 0
    telemetry_gap_allowed = 1'b0;
    push_write(CFG_PERIOD, 64'(SENSOR_PERIOD));
    push_write(CFG_TIMEOUT, 64'(SENSOR_TIMEOUT));
    wait_packet(4 * period + 400, flit, seen_at);
    check_packet_timing("first measurement", seen_at);
    last_packet_cycle = seen_at;
    for (int n = 0; n < 3; n++) begin
      expect_packet("readout", 4'b1111, alive_low, alive_high);
      check_packet_timing("readout", last_packet_cycle);
    end

    // At and above the trip level
    push_write(CFG_TRIP, 64'd500);
    sad_sensor_env_pkg::temperature_code[0] = 500;
    sad_sensor_env_pkg::temperature_code[3] = 600;
    for (int n = 0; n < 2; n++) begin
      expect_packet("trip", 4'b1111, alive_low, alive_high);
    end

    // Trim moves every code, and the code clamps at 1023
    sad_sensor_env_pkg::temperature_code[0] = 300;
    sad_sensor_env_pkg::temperature_code[1] = 1020;
    sad_sensor_env_pkg::temperature_code[3] = 330;
    push_write(CFG_TRIM, 64'h90);
    push_write(CFG_TRIP, 64'd336);
    expect_packet("trim", 4'b1111, alive_low, alive_high);
    expect_packet("trim", 4'b1111, alive_low, alive_high);

    // Every trim bit at 0 and at 1, with no code clamped
    sad_sensor_env_pkg::temperature_code[1] = 310;
    push_write(CFG_TRIP, 64'd1023);
    push_write(CFG_TRIM, 64'h55);
    expect_packet("trim 0x55", 4'b1111, alive_low, alive_high);
    expect_packet("trim 0x55", 4'b1111, alive_low, alive_high);
    push_write(CFG_TRIM, 64'haa);
    expect_packet("trim 0xaa", 4'b1111, alive_low, alive_high);
    expect_packet("trim 0xaa", 4'b1111, alive_low, alive_high);

    // Below the trip level everywhere, throttle off
    sad_sensor_env_pkg::temperature_code[1] = 310;
    push_write(CFG_TRIM, 64'h80);
    push_write(CFG_TRIP, 64'd1023);
    expect_packet("throttle off", 4'b1111, alive_low, alive_high);
    expect_packet("throttle off", 4'b1111, alive_low, alive_high);

    // A dead sensor ends its measurements at the timeout
    dead_low  = period + SENSOR_TIMEOUT * CLK_SNS_RATIO - conversion - 64;
    dead_high = period + SENSOR_TIMEOUT * CLK_SNS_RATIO - conversion + 16;
    sad_sensor_env_pkg::sensor_dead[2] = 1'b1;
    expect_packet("dead sensor", 4'b1011, dead_low, dead_high);
    expect_packet("dead sensor", 4'b1011, alive_low, alive_high);
    sad_sensor_env_pkg::sensor_dead[2] = 1'b0;
    expect_packet("sensor back", 4'b1111, 2 * period - dead_high, 2 * period - dead_low);
    expect_packet("sensor back", 4'b1111, alive_low, alive_high);

    // Timeout shorter than a conversion: every late reading is ignored
    push_write(CFG_TIMEOUT, 64'd8);
    expect_packet("short timeout", 4'b0000, 0, 0);
    expect_packet("short timeout", 4'b0000, alive_low, alive_high);
    expect_packet("short timeout", 4'b0000, alive_low, alive_high);

    // A period shorter than a conversion and its hold opens each window
    // while the done of an earlier conversion is still high. That done rose
    // before the window, and the timeout is shorter than a conversion, so
    // no window sees a rising done and no slice is fresh.
    push_write(CFG_PERIOD, 64'(SHORT_PERIOD));
    expect_packet("done held into the next window", 4'b0000, 0, 0);
    for (int n = 0; n < 5; n++) begin
      expect_packet("done held into the next window", 4'b0000, SHORT_PERIOD * CLK_SNS_RATIO - 16,
                    SHORT_PERIOD * CLK_SNS_RATIO + 16);
    end
    push_write(CFG_PERIOD, 64'(SENSOR_PERIOD));
    push_write(CFG_TIMEOUT, 64'(SENSOR_TIMEOUT));
    expect_packet("timeout restored", 4'b1111, 0, 0);
    expect_packet("timeout restored", 4'b1111, alive_low, alive_high);

    // Telemetry off: throttle still follows the measurements
    push_write(CFG_CONTROL, 64'd1);
    wait_config();
    telemetry_flits.delete();
    telemetry_cycles.delete();
    push_write(CFG_TRIP, 64'd100);
    expect_throttle("telemetry off", 1'b1, 2 * period + 200);
    push_write(CFG_TRIP, 64'd1023);
    expect_throttle("telemetry off", 1'b0, 2 * period + 200);
    tick(2 * period);
    if (telemetry_flits.size() != 0) begin
      fail($sformatf("%0d telemetry packets while telemetry is off", telemetry_flits.size()));
    end

    // Readout disabled: no measurement, throttle holds
    push_write(CFG_CONTROL, 64'd0);
    wait_config();
    tick(period);
    push_write(CFG_TRIP, 64'd100);
    hold_throttle("readout disabled", 1'b0, 3 * period);
    if (telemetry_flits.size() != 0) begin
      fail($sformatf("%0d telemetry packets while the readout is disabled", telemetry_flits.size()));
    end

    // Enabled again, and the sequence shows the silent measurements
    telemetry_gap_allowed = 1'b1;
    push_write(CFG_CONTROL, 64'd3);
    expect_packet("enabled again", 4'b1111, 0, 0);
    expect_packet("enabled again", 4'b1111, alive_low, alive_high);

    // A packet waiting for the XC link is replaced by the next one. XC
    // requests use up the credits that the cluster holds.
    begin
      int waiting_sequence;
      spine_withhold[XC] = 1'b1;
      for (int k = 0; k < 2 * spine_req_depth[XC]; k++) begin
        void'(make_request(k % SLICES, line_for_route(ROUTE_XC), 1'b0, '0, 1'b0));
      end
      tick(3 * period + 100);
      waiting_sequence = telemetry_expected_sequence;
      telemetry_flits.delete();
      telemetry_cycles.delete();
      spine_withhold[XC] = 1'b0;
      tick(40);
      if (telemetry_flits.size() != 1) begin
        fail($sformatf("%0d telemetry packets left after the XC link was held for three periods, expected 1",
                       telemetry_flits.size()));
      end else if (telemetry_flits[0][55:48] == 8'(waiting_sequence)) begin
        fail("telemetry packet held for three periods was not replaced by a newer one");
      end
      telemetry_flits.delete();
      telemetry_cycles.delete();
    end
    push_write(CFG_CONTROL, 64'd0);
    wait_config();
    drain();
  endtask

  // ------------------------------------------------------------------------
  // Throttle release level
  // ------------------------------------------------------------------------

  localparam int RELEASE_PERIOD  = 32;
  localparam int RELEASE_TIMEOUT = 24;
  localparam int RELEASE_SPACING = RELEASE_PERIOD * CLK_SNS_RATIO;

  // Level writes reach the XC response pins this many cycles before the
  // packet that is due, a range that holds the end of the measurement
  localparam int SWEEP_FIRST = 3;
  localparam int SWEEP_LAST  = 9;

  bit spacing_known;

  task automatic wait_cycle(longint target);
    @(negedge clk);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  function automatic void set_codes(int unsigned code0, int unsigned code1, int unsigned code2,
                                    int unsigned code3, bit [3:0] dead);
    sad_sensor_env_pkg::temperature_code[0] = code0;
    sad_sensor_env_pkg::temperature_code[1] = code1;
    sad_sensor_env_pkg::temperature_code[2] = code2;
    sad_sensor_env_pkg::temperature_code[3] = code3;
    for (int k = 0; k < 4; k++) begin
      sad_sensor_env_pkg::sensor_dead[k] = dead[k];
    end
  endfunction

  function automatic void expect_over(string phase, bit [3:0] want);
    if (last_over != want) begin
      fail($sformatf("%s: model gives over %b, the case is written for %b", phase, last_over, want));
    end
  endfunction

  // One measurement with these codes at trim 0x80. A dead sensor ends the
  // measurement at the timeout, so the spacing is checked only between two
  // measurements that read every slice.
  task automatic release_step(string phase, int unsigned code0, int unsigned code1, int unsigned code2,
                              int unsigned code3, bit [3:0] dead, bit [3:0] want);
    bit exact;
    set_codes(code0, code1, code2, code3, dead);
    exact = spacing_known && dead == 4'b0000;
    expect_packet(phase, ~dead, exact ? RELEASE_SPACING : 0, exact ? RELEASE_SPACING : 0);
    spacing_known = (dead == 4'b0000);
    expect_over(phase, want);
  endtask

  // Telemetry off: the measurement ends where its packet would have been
  // seen, and throttle changes only then
  task automatic silent_step(string phase, int unsigned code0, int unsigned code1, int unsigned code2,
                             int unsigned code3, bit [3:0] want);
    bit [CODE_W-1:0] code [4];
    set_codes(code0, code1, code2, code3, 4'b0000);
    wait_cycle(last_packet_cycle + RELEASE_SPACING - 16);
    if (throttle !== |last_over) begin
      fail($sformatf("%s: throttle %b before the measurement ended, expected %b", phase, throttle, |last_over));
    end
    wait_cycle(last_packet_cycle + RELEASE_SPACING);
    last_packet_cycle += RELEASE_SPACING;
    expected_codes(code);
    last_over = config_model.measurement_end(code, 4'b1111);
    tick(8);
    if (telemetry_flits.size() != 0) begin
      fail($sformatf("%s: %0d telemetry packets while telemetry is off", phase, telemetry_flits.size()));
      telemetry_flits.delete();
      telemetry_cycles.delete();
    end
    if (throttle !== |last_over) begin
      fail($sformatf("%s: throttle %b after a measurement with over %b", phase, throttle, last_over));
    end
    expect_over(phase, want);
  endtask

  // A level written near the end of a measurement applies to it or only
  // from the next one. took_new says which, from the packet.
  task automatic expect_either(string phase, bit [9:0] old_trip, bit [9:0] old_release, output bit took_new);
    bit [REQ_W-1:0] flit;
    bit [REQ_W-1:0] want_old;
    bit [REQ_W-1:0] want_new;
    bit [CODE_W-1:0] code [4];
    bit [3:0] hot_old;
    bit [3:0] hot_new;
    bit [3:0] over_old;
    bit [3:0] over_new;
    longint seen_at;
    wait_packet(RELEASE_SPACING + 40, flit, seen_at);
    expected_codes(code);
    hot_old  = config_model.hot;
    hot_new  = config_model.hot;
    over_old = over_bits(code, 4'b1111, old_trip, old_release, hot_old);
    over_new = over_bits(code, 4'b1111, config_model.trip, config_model.release_level, hot_new);
    want_old = telemetry_flit(code, 4'b1111, over_old, flit[55:48]);
    want_new = telemetry_flit(code, 4'b1111, over_new, flit[55:48]);
    took_new = (flit == want_new);
    if (over_old == over_new) begin
      fail($sformatf("bench: %s gives over %b with either level", phase, over_old));
    end else if (flit != want_old && flit != want_new) begin
      fail($sformatf("%s: telemetry %014h, expected %014h (old level) or %014h (new level)", phase,
                     flit[55:0], want_old[55:0], want_new[55:0]));
    end
    if (seen_at - last_packet_cycle != RELEASE_SPACING) begin
      fail($sformatf("%s: telemetry %0d cycles after the previous one, expected %0d", phase,
                     seen_at - last_packet_cycle, RELEASE_SPACING));
    end
    last_packet_cycle = seen_at;
    config_model.hot = took_new ? hot_new : hot_old;
    last_over = took_new ? over_new : over_old;
    tick(8);
    if (throttle !== |last_over) begin
      fail($sformatf("%s: throttle %b after a measurement with over %b", phase, throttle, last_over));
    end
  endtask

  // Packets of a readout enabled at a fixed clk_sns phase, as cycles from
  // the enabling write and their fresh bits
  task automatic record_period(int period_value, output longint offsets [4], output bit [3:0] fresh [4]);
    bit [REQ_W-1:0] flit;
    longint seen_at;
    longint start;
    push_write(CFG_CONTROL, 64'd2);
    wait_config();
    tick(2 * RELEASE_SPACING);
    if (telemetry_flits.size() != 0) begin
      fail($sformatf("period %0d: %0d telemetry packets while the readout is disabled", period_value,
                     telemetry_flits.size()));
    end
    wait_cycle(cycle + 1);
    while ((cycle - first_credit_cycle + CREDIT_FIRST) % CLK_SNS_RATIO != 0) begin
      @(negedge clk);
    end
    start = cycle;
    push_write(CFG_PERIOD, 64'(period_value));
    push_write(CFG_CONTROL, 64'd3);
    for (int n = 0; n < 4; n++) begin
      wait_packet(2 * RELEASE_SPACING, flit, seen_at);
      fresh[n]   = flit[43:40];
      offsets[n] = seen_at - start;
      check_contents($sformatf("period %0d, packet %0d", period_value, n), flit, fresh[n]);
      last_packet_cycle = seen_at;
    end

    // A measurement that has started when the readout is disabled is still
    // reported
    push_write(CFG_CONTROL, 64'd2);
    wait_config();
    tick(RELEASE_SPACING);
    while (telemetry_flits.size() != 0) begin
      flit = telemetry_flits.pop_front();
      last_packet_cycle = telemetry_cycles.pop_front();
      check_contents($sformatf("period %0d, after disable", period_value), flit, flit[43:40]);
    end
    if (throttle !== |last_over) begin
      fail($sformatf("period %0d: throttle %b after a measurement with over %b", period_value, throttle,
                     last_over));
    end
  endtask

  task automatic run_release();
    bit [REQ_W-1:0] flit;
    longint seen_at;
    bit release_new [SWEEP_LAST + 1];
    bit trip_new [SWEEP_LAST + 1];
    int boundary;
    longint offsets [2][4];
    bit [3:0] fresh [2][4];
    int sequence_before;

    watchdog_cycles = 30000;
    sad_sensor_env_pkg::conversion_ns = 100;
    set_codes(300, 300, 300, 300, 4'b0000);
    setup();

    telemetry_gap_allowed = 1'b0;
    push_write(CFG_PERIOD, 64'(RELEASE_PERIOD));
    push_write(CFG_TIMEOUT, 64'(RELEASE_TIMEOUT));
    wait_packet(4 * RELEASE_SPACING, flit, seen_at);
    check_contents("first measurement", flit, 4'b1111);
    last_packet_cycle = seen_at;
    spacing_known = 1'b1;

    // Both levels at their reset value of 1023
    release_step("reset levels",         1023,  300, 300,  300, 4'b0000, 4'b0001);
    release_step("reset levels",         1022, 1023, 300,  300, 4'b0000, 4'b0010);
    release_step("reset levels",          300, 1022, 300,  300, 4'b0000, 4'b0000);
    push_write(CFG_TRIP, 64'd800);
    push_write(CFG_RELEASE, 64'd700);

    // Rise to trip, dwell between the levels, fall below release, with
    // every slice on its own schedule (trip 800, release 700)
    release_step("below both",            690,  690, 300,  300, 4'b0000, 4'b0000);
    release_step("one below trip",        799,  800, 300,  300, 4'b0000, 4'b0010);
    release_step("at trip",               800,  750, 799,  300, 4'b0000, 4'b0011);
    release_step("dwell",                 750,  700, 800, 1023, 4'b0000, 4'b1111);
    release_step("at release",            700,  699, 750,  750, 4'b0000, 4'b1101);
    release_step("one below release",     699,  750, 699,  700, 4'b0000, 4'b1000);
    release_step("between, not held",     750,  750, 750,    0, 4'b0000, 4'b0000);

    // Release 323 is the complement of 700, so every bit of the release
    // level is read at 0 and at 1 with a code on the level
    push_write(CFG_TRIP, 64'd400);
    push_write(CFG_RELEASE, 64'd323);
    release_step("complement levels",     400,  300, 300,  300, 4'b0000, 4'b0001);
    release_step("complement levels",     323,  400, 300,  300, 4'b0000, 4'b0011);
    release_step("complement levels",     322,  323, 300,  300, 4'b0000, 4'b0010);
    release_step("complement levels",     300,  322, 300,  300, 4'b0000, 4'b0000);
    push_write(CFG_TRIP, 64'd800);
    push_write(CFG_RELEASE, 64'd700);

    // Levels written between two measurements act only at the next end,
    // although the codes of the last one are still held
    release_step("held",                  800,  300, 300,  300, 4'b0000, 4'b0001);
    release_step("held",                  750,  750, 300,  300, 4'b0000, 4'b0001);
    push_write(CFG_RELEASE, 64'd760);
    release_step("release raised",        765,  765, 300,  300, 4'b0000, 4'b0001);
    push_write(CFG_RELEASE, 64'd700);
    push_write(CFG_TRIP, 64'd760);
    release_step("trip lowered",          730,  730, 300,  300, 4'b0000, 4'b0001);
    push_write(CFG_TRIP, 64'd800);
    release_step("cleared",               699,  300, 300,  300, 4'b0000, 4'b0000);

    // Release above trip acts as the trip level, and a code at or above
    // trip sets the bit although it is below release
    push_write(CFG_TRIP, 64'd600);
    push_write(CFG_RELEASE, 64'd900);
    release_step("release above trip",    650,  599, 600,  899, 4'b0000, 4'b1101);
    release_step("release above trip",    599,  900, 899,  601, 4'b0000, 4'b1110);
    release_step("release above trip",    300,  599,   0, 1023, 4'b0000, 4'b1000);

    // Release equal to trip
    push_write(CFG_TRIP, 64'd700);
    push_write(CFG_RELEASE, 64'd700);
    release_step("release equal to trip", 700,  699, 300,  699, 4'b0000, 4'b0001);
    release_step("release equal to trip", 699,  700, 1023, 300, 4'b0000, 4'b0110);

    // Timeouts: slice 1 held and slice 3 not held. A missed reading is over
    // for that measurement alone and keeps the held bit.
    push_write(CFG_TRIP, 64'd800);
    push_write(CFG_RELEASE, 64'd700);
    release_step("before timeouts",       300,  750, 699,  750, 4'b0000, 4'b0010);
    release_step("timeouts",              300,  750, 750,  750, 4'b1010, 4'b1010);
    release_step("after timeouts",        300,  750, 750,  750, 4'b0000, 4'b0010);
    release_step("after timeouts",        300,  699, 750,  750, 4'b0000, 4'b0000);

    // One missed reading, then readings between the levels: throttle falls
    release_step("missed reading",        300,  300, 750,  300, 4'b0100, 4'b0100);
    release_step("between after a miss",  300,  300, 750,  300, 4'b0000, 4'b0000);
    if (throttle !== 1'b0) begin
      fail("throttle held after one missed reading and a reading between the levels");
    end
    release_step("between after a miss",  300,  300, 750,  300, 4'b0000, 4'b0000);

    // Trip level 0: a missed reading still leaves its held bit clear
    push_write(CFG_TRIP, 64'd0);
    release_step("trip 0",                300,  300, 300,  300, 4'b0100, 4'b1111);
    push_write(CFG_TRIP, 64'd800);
    release_step("trip 0, after",         300,  300, 750,  300, 4'b0000, 4'b0000);

    // Readout disabled: held bit and throttle keep their values
    release_step("held before disable",   800,  300, 300,  300, 4'b0000, 4'b0001);
    push_write(CFG_CONTROL, 64'd0);
    set_codes(750, 300, 300, 300, 4'b0000);
    hold_throttle("readout disabled", 1'b1, 3 * RELEASE_SPACING);
    if (telemetry_flits.size() != 0) begin
      fail($sformatf("%0d telemetry packets while the readout is disabled", telemetry_flits.size()));
    end
    push_write(CFG_CONTROL, 64'd3);
    spacing_known = 1'b0;
    release_step("enabled again",         750,  300, 300,  300, 4'b0000, 4'b0001);
    release_step("enabled again",         699,  300, 300,  300, 4'b0000, 4'b0000);

    // Telemetry off: throttle still follows the held bit, and the sequence
    // counts the silent measurements
    push_write(CFG_CONTROL, 64'd1);
    sequence_before = telemetry_expected_sequence;
    silent_step("telemetry off",          300,  300, 300,  800, 4'b1000);
    silent_step("telemetry off",          300,  300, 300,  750, 4'b1000);
    silent_step("telemetry off",          300,  300, 300,  700, 4'b1000);
    silent_step("telemetry off",          300,  300, 300,  699, 4'b0000);
    silent_step("telemetry off",          300,  300, 300,  810, 4'b1000);
    push_write(CFG_CONTROL, 64'd3);
    telemetry_gap_allowed = 1'b1;
    release_step("telemetry on",          300,  300, 300,  750, 4'b0000, 4'b1000);
    telemetry_gap_allowed = 1'b0;
    if (8'(telemetry_expected_sequence - sequence_before) != 8'd6) begin
      fail($sformatf("telemetry sequence moved by %0d over five silent measurements and one packet",
                     8'(telemetry_expected_sequence - sequence_before)));
    end
    release_step("telemetry on",          300,  300, 300,  699, 4'b0000, 4'b0000);

    // Level writes around the end of a measurement, slice 0 at 750. The
    // release write and the trip write that reach the pins at the same
    // offset take effect at the same measurement, and the one done in the
    // cycle in which it ends applies only to the next.
    push_write(CFG_TRIP, 64'd700);
    release_step("sweep set-up",          750,  300, 300,  300, 4'b0000, 4'b0001);
    push_write(CFG_TRIP, 64'd800);
    push_write(CFG_RELEASE, 64'd700);
    release_step("sweep set-up",          750,  300, 300,  300, 4'b0000, 4'b0001);
    for (int offset = SWEEP_LAST; offset >= SWEEP_FIRST; offset--) begin
      wait_cycle(last_packet_cycle + RELEASE_SPACING - offset);
      push_write(CFG_RELEASE, 64'd1023);
      expect_either($sformatf("release write %0d cycles before the packet", offset), 10'd800, 10'd700,
                    release_new[offset]);
      wait_cycle(last_packet_cycle + RELEASE_SPACING - offset);
      push_write(CFG_TRIP, 64'd700);
      expect_either($sformatf("trip write %0d cycles before the packet", offset), 10'd800, 10'd1023,
                    trip_new[offset]);
      release_step("sweep, held again",   750,  300, 300,  300, 4'b0000, 4'b0001);
      push_write(CFG_TRIP, 64'd800);
      push_write(CFG_RELEASE, 64'd700);
    end
    boundary = -1;
    for (int offset = SWEEP_LAST; offset >= SWEEP_FIRST; offset--) begin
      if (release_new[offset] != trip_new[offset]) begin
        fail($sformatf("write %0d cycles before the packet: release level %s, trip level %s", offset,
                       release_new[offset] ? "new" : "old", trip_new[offset] ? "new" : "old"));
      end
      if (offset < SWEEP_LAST && release_new[offset] && !release_new[offset + 1]) begin
        fail($sformatf("release write %0d cycles before the packet takes effect, one cycle earlier does not",
                       offset));
      end
      if (boundary < 0 && !release_new[offset]) begin
        boundary = offset;
      end
    end
    if (!release_new[SWEEP_LAST] || release_new[SWEEP_FIRST]) begin
      fail($sformatf("writes %0d to %0d cycles before the packet do not bracket the end of a measurement",
                     SWEEP_LAST, SWEEP_FIRST));
    end
    $display("cycle %0d: level writes %0d or fewer cycles before the packet apply from the next measurement",
             cycle, boundary);

    // Period 0 acts as 1
    push_write(CFG_RELEASE, 64'd1023);
    push_write(CFG_TRIP, 64'd1023);
    set_codes(300, 300, 300, 300, 4'b0000);
    record_period(1, offsets[0], fresh[0]);
    record_period(0, offsets[1], fresh[1]);
    for (int n = 0; n < 4; n++) begin
      if (offsets[0][n] != offsets[1][n] || fresh[0][n] != fresh[1][n]) begin
        fail($sformatf("period 0, packet %0d: %0d cycles after enable, fresh %b; period 1: %0d cycles, fresh %b",
                       n, offsets[1][n], fresh[1][n], offsets[0][n], fresh[0][n]));
      end
    end
    push_write(CFG_PERIOD, 64'(RELEASE_PERIOD));
    push_write(CFG_TRIP, 64'd800);
    push_write(CFG_RELEASE, 64'd700);
    push_write(CFG_CONTROL, 64'd3);
    spacing_known = 1'b0;
    release_step("period restored",       300,  300, 300,  300, 4'b0000, 4'b0000);

    // Reset in mid-measurement with slice 0 held clears the held bit
    release_step("held before reset",     800,  300, 300,  300, 4'b0000, 4'b0001);
    set_codes(750, 300, 300, 300, 4'b0000);
    wait_cycle(last_packet_cycle + RELEASE_SPACING - 60);
    reset_cluster(20, 2, 2, 2, 2, 1'b0);
    telemetry_gap_allowed = 1'b0;
    if (throttle !== 1'b0) begin
      fail($sformatf("throttle %b after reset", throttle));
    end
    push_write(CFG_PERIOD, 64'(RELEASE_PERIOD));
    push_write(CFG_TIMEOUT, 64'(RELEASE_TIMEOUT));
    push_write(CFG_TRIP, 64'd800);
    push_write(CFG_RELEASE, 64'd700);
    hold_throttle("after reset", 1'b0, RELEASE_SPACING);
    if (telemetry_flits.size() != 0) begin
      fail("telemetry packet within one period of the first period write after reset");
    end
    spacing_known = 1'b0;
    release_step("after reset",           750,  300, 300,  300, 4'b0000, 4'b0000);
    release_step("after reset",           800,  300, 300,  300, 4'b0000, 4'b0001);
    release_step("after reset",           750,  300, 300,  300, 4'b0000, 4'b0001);

    // The slices ignore 0x305 on the broadcast bus. It is written into the
    // shadow table before the commit, with every data bit set.
    push_write(CFG_CONTROL, 64'd0);
    push_identity(OWN_SOCKET, OWN_CLUSTER);
    for (int r = 0; r < NUM_RULES; r++) begin
      push_rule(r);
    end
    push_entries();
    push_write(CFG_RELEASE, '1);
    push_commit();
    wait_config();
    traffic(1'b1);
    tick(400);
    drain();
  endtask

  // ------------------------------------------------------------------------
  // Reset
  // ------------------------------------------------------------------------

  task automatic mixed_traffic();
    traffic_profile(45, 20, 20, 15, 40, 30, 6);
    for (int s = 0; s < SLICES; s++) begin
      mc_latency_min[s] = 5;
      mc_latency_max[s] = 80;
    end
    for (int a = 0; a < 2; a++) begin
      spine_latency_min[a] = 5;
      spine_latency_max[a] = 60;
    end
    traffic(1'b1);
  endtask

  // The power-up case of run_stale_start needs the run's first reset
  task automatic run_reset();
    run_stale_start();
    setup();
    mixed_traffic();
    tick(400);

    // Mid-traffic reset with invalid flits driven during it; the mesh
    // stops and the XC agent send in the first cycle they hold a credit
    spine_hold[XC] = 1'b1;
    tick(50);
    reset_cluster(24, 2, 2, 2, 2, 1'b1);
    spine_hold[XC] = 1'b0;
    push_identity(OWN_SOCKET, OWN_CLUSTER);
    tick(40);
    for (int s = 0; s < SLICES; s++) begin
      if (arrivals[s].size() == 0) begin
        fail($sformatf("msh%0d_req took no request after reset", s));
      end
    end
    traffic(1'b0);
    wait_until_idle(1000);
    load_table();
    mixed_traffic();
    tick(400);

    // Second reset: no traffic until every credit count is back to full
    for (int s = 0; s < SLICES; s++) begin
      mesh_pause[s] = 1'b1;
    end
    reset_cluster(40, 0, 0, 0, 0, 1'b1);
    tick(CREDIT_WAIT + 4 + 2 * INGRESS_DEPTH + 4);
    check_credits_full("after reset");
    for (int s = 0; s < SLICES; s++) begin
      mesh_pause[s] = 1'b0;
    end
    traffic(1'b0);
    wait_until_idle(1000);
    load_table();
    mixed_traffic();
    tick(300);
    drain();
  endtask

  // Partners leave reset from 4 cycles before to 8 cycles after rst_n
  // rises, which is within 8 cycles of the cluster's logic for every
  // release delay of its reset synchronizer from 0 to 4 cycles
  task automatic run_reset_skew();
    int offsets [4][4] = '{'{-4, 8, -4, 8}, '{8, -4, 8, -4}, '{0, -4, 4, 8}, '{8, 8, -4, -4}};
    setup();
    for (int k = 0; k < 4; k++) begin
      mixed_traffic();
      tick(150);
      reset_cluster(20, offsets[k][0], offsets[k][1], offsets[k][2], offsets[k][3], 1'b0);
      tick(30);
      traffic(1'b0);
      wait_until_idle(1000);
      tick(20);
      check_credits_full($sformatf("after reset with partner offsets %0d %0d %0d %0d",
                                   offsets[k][0], offsets[k][1], offsets[k][2], offsets[k][3]));
      load_table();
      mixed_traffic();
      tick(200);
      drain();
    end
  endtask

  // ------------------------------------------------------------------------
  // Sensor start left from before a reset
  // ------------------------------------------------------------------------

  // Each reset meets a measurement at trim 0x20 that the readout has just
  // started, with rst_n falling in one cycle of a sweep across the sensor's
  // sampling edge. A new trim and a period of 1 or 0 are written as soon as
  // the reset ends, so the readout starts while a conversion begun by the
  // old start would still be running.
  localparam int       STALE_TIMEOUT  = 60;
  localparam bit [7:0] STALE_TRIM     = 8'h20;
  localparam int       STALE_TRIP     = 250;
  localparam int       STALE_RESET    = 16;
  localparam int       STALE_SETTLE   = 100;

  // 40 clk_sns cycles leave the sensor idle again (200 ns conversion and
  // 50 ns hold) before the next start
  localparam int       STALE_PERIOD   = 40;

  // The sampling edge is placed from the packet by the latencies above.
  // The sweep starts before the readout raises sns_start, 15 cycles ahead
  // of that edge, and ends after the sensor has sampled it.
  localparam int       STALE_FIRST    = -17;
  localparam int       STALE_LAST     = 7;

  // A conversion begun by a clk_sns edge at power-up, before the cluster's
  // logic is in reset, ends with its hold inside a reset this long
  localparam int       POWER_UP_RESET = 320;

  typedef enum {
    STALE_NEW_TRIM,
    STALE_RUNNING,
    STALE_WRONG
  } stale_outcome_e;

  longint stale_edge;
  longint stale_packet;

  // Cycles from a sensor's sampling edge to the telemetry packet, when
  // every slice reads at once (see the sensor clock phase above)
  function automatic int start_to_packet();
    return 1 + int'($floor(real'(sad_sensor_env_pkg::conversion_ns + 1) / clock_period_ns)) + DONE_TO_VALID +
           READOUT_LATENCY;
  endfunction

  // A measurement at the old trim. The readout's next start is due one
  // period later, and so is its packet.
  task automatic stale_arm(string phase);
    push_write(CFG_TRIM, 64'(STALE_TRIM));
    push_write(CFG_TIMEOUT, 64'(STALE_TIMEOUT));
    push_write(CFG_PERIOD, 64'(STALE_PERIOD));
    push_write(CFG_CONTROL, 64'd3);
    expect_packet($sformatf("%s, before reset", phase), 4'b1111, 0, 0);
    check_packet_timing($sformatf("%s, before reset", phase), last_packet_cycle);
    stale_packet = last_packet_cycle + STALE_PERIOD * CLK_SNS_RATIO;
    stale_edge   = stale_packet - start_to_packet();
  endtask

  // First measurement after a reset. A slice reports the trim written after
  // the reset or gives no reading. The old trim is taken only from the
  // conversion that the readout started before the reset, whose packet
  // comes exactly at old_packet.
  task automatic stale_first(string phase, int period_value, bit [7:0] trim_value, longint old_packet,
                             output stale_outcome_e outcome);
    bit [REQ_W-1:0]  flit;
    bit [REQ_W-1:0]  want;
    bit [REQ_W-1:0]  mask;
    bit [CODE_W-1:0] code [4];
    bit [3:0]        fresh;
    bit [3:0]        over;
    bit              running;
    longint          seen_at;
    longint          throttle_rise;
    int              waited;

    push_write(CFG_TRIM, 64'(trim_value));
    push_write(CFG_TIMEOUT, 64'(STALE_TIMEOUT));
    push_write(CFG_PERIOD, 64'(period_value));
    push_write(CFG_TRIP, 64'(STALE_TRIP));
    throttle_rise = -1;
    for (waited = 0; waited < STALE_SETTLE; waited++) begin
      if (throttle !== 1'b0 && throttle_rise < 0) begin
        throttle_rise = cycle;
      end
      tick();
    end
    if (config_queue.size() != 0) begin
      fail($sformatf("%s: configuration not taken within %0d cycles", phase, STALE_SETTLE));
    end

    // The readout has started by now. Disabling it keeps this measurement
    // the only one.
    push_write(CFG_CONTROL, 64'd2);
    waited = 0;
    while (telemetry_flits.size() == 0 && waited < (STALE_TIMEOUT + 4) * CLK_SNS_RATIO) begin
      if (throttle !== 1'b0 && throttle_rise < 0) begin
        throttle_rise = cycle;
      end
      tick();
      waited++;
    end
    wait_packet(1, flit, seen_at);

    // Expected packet, then throttle, which may change up to the readout's
    // latency before the packet
    fresh   = flit[43:40];
    running = (seen_at == old_packet);
    for (int k = 0; k < 4; k++) begin
      code[k] = sensor_code(sad_sensor_env_pkg::temperature_code[k], running ? STALE_TRIM : config_model.trim);
    end
    over      = config_model.measurement_end(code, fresh);
    last_over = over;
    want      = telemetry_flit(code, fresh, over, 8'd0);
    mask      = telemetry_mask(fresh);
    tick(8);
    if (throttle_rise >= 0 && throttle_rise < seen_at - READOUT_LATENCY) begin
      fail($sformatf("%s: throttle rose in cycle %0d after reset, before the measurement ended", phase,
                     throttle_rise - (first_credit_cycle - CREDIT_FIRST)));
    end
    outcome = running ? STALE_RUNNING : STALE_NEW_TRIM;
    if ((flit & mask) != (want & mask) || throttle !== |over) begin
      string seen_text;
      string want_text;
      seen_text = $sformatf("codes %0d %0d %0d %0d fresh %b over %b sequence %0d throttle %b", flit[9:0],
                            flit[19:10], flit[29:20], flit[39:30], fresh, flit[47:44], flit[55:48], throttle);
      want_text = $sformatf("codes %0d %0d %0d %0d (trim %02h) or no reading, over %b, throttle %b", code[0],
                            code[1], code[2], code[3], running ? STALE_TRIM : config_model.trim, over, |over);
      fail($sformatf("%s: %s in the packet of cycle %0d after reset; expected %s", phase, seen_text,
                     seen_at - (first_credit_cycle - CREDIT_FIRST), want_text));
      outcome = STALE_WRONG;
    end
  endtask

  task automatic run_stale_start();
    stale_outcome_e outcome;
    stale_outcome_e first_outcome;
    int             running_count;

    watchdog_cycles = 80000;
    sad_sensor_env_pkg::conversion_ns = 200;
    set_codes(300, 310, 290, 320, 4'b0000);

    // Power-up, with every flop at a random start value from the run's
    // plusargs
    reset_cluster(POWER_UP_RESET, 0, 0, 0, 0, 1'b0);
    telemetry_gap_allowed = 1'b0;
    stale_first("power-up, period 0", 0, TRIM_RESET, -1, outcome);

    // rst_n falls in the middle of cycle stale_edge + offset. The first
    // reset must come before the start flop can load and the last after the
    // sensor has started, which shows that the sweep spans the window.
    running_count = 0;
    for (int variant = 0; variant < 2; variant++) begin
      for (int offset = STALE_FIRST; offset <= STALE_LAST; offset++) begin
        string phase;
        phase = $sformatf("period %0d, rst_n %0d cycles from the estimated sampling edge", 1 - variant, offset);
        stale_arm(phase);
        wait_cycle(stale_edge + offset);
        reset_cluster(STALE_RESET, 0, 0, 0, 0, 1'b0);
        telemetry_gap_allowed = 1'b0;
        stale_first(phase, 1 - variant, (variant == 0) ? 8'h80 : 8'h9c, stale_packet, outcome);
        if (offset == STALE_FIRST) begin
          first_outcome = outcome;
        end
        if (outcome == STALE_RUNNING) begin
          running_count++;
        end
      end
      if (first_outcome != STALE_NEW_TRIM || outcome != STALE_RUNNING) begin
        fail($sformatf("bench: resets %0d to %0d cycles from the estimated sampling edge miss the start window",
                       STALE_FIRST, STALE_LAST));
      end
    end
    $display("cycle %0d: %0d resets around the sampling edge, %0d readings of a conversion running at reset",
             cycle, 2 * (STALE_LAST - STALE_FIRST + 1), running_count);
  endtask

  // ------------------------------------------------------------------------
  // Backpressure, configuration framing and error flood
  // ------------------------------------------------------------------------

  task automatic run_backpressure();
    mc_req_depth       = '{2, 15, 8, 1};
    mesh_rsp_depth     = '{1, 8, 15, 4};
    spine_req_depth[XC] = 15;
    spine_req_depth[RS] = 3;
    setup();
    slice_fields_pct = 20;
    mixed_traffic();
    for (int step = 0; step < 2500; step++) begin
      for (int s = 0; s < SLICES; s++) begin
        if (chance(2)) mesh_withhold[s] = !mesh_withhold[s];
        if (chance(2)) mc_withhold[s]   = !mc_withhold[s];
        if (chance(1)) mc_hold[s]       = !mc_hold[s];
        if (chance(1)) mesh_pause[s]    = !mesh_pause[s];
      end
      for (int a = 0; a < 2; a++) begin
        if (chance(2)) spine_withhold[a] = !spine_withhold[a];
        if (chance(1)) spine_hold[a]     = !spine_hold[a];
      end
      tick();
    end
    drain(5000);
  endtask

  // Every rule on every slice: inside, at both ends and just outside
  task automatic cover_table(int per_rule);
    sad_table table_now;
    table_now = current_table();
    for (int r = 0; r < NUM_RULES; r++) begin
      bit [RANGE_W-1:0] base;
      bit [RANGE_W-1:0] limit;
      base  = table_now.rules[r].base;
      limit = table_now.rules[r].limit;
      if (!table_now.rules[r].valid || base > limit) begin
        continue;
      end
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < per_rule; k++) begin
          void'(make_request(s, line_in_region(base, limit), chance(30), 8'(random_range(0, 3)), chance(30)));
        end
        void'(make_request(s, {base - 26'd1, 20'(random64())}, chance(30), 8'(random_range(0, 3)), 1'b0));
        void'(make_request(s, {limit + 26'd1, 20'(random64())}, chance(30), 8'(random_range(0, 3)), 1'b0));
      end
      tick(20);
    end
    drain();
  endtask

  // Granule and way count code of each rule, giving the residue shifts
  // 0, 1, 1, 2, 2, 2, 3, 3, 4, 4, 5, 5, 6, 7, 7, 8, 9, 8
  localparam int RESIDUE_PLAN [18][2] = '{'{0, 2}, '{1, 2}, '{0, 4}, '{2, 2}, '{1, 4}, '{0, 6}, '{3, 2}, '{2, 4},
                                         '{3, 4}, '{2, 6}, '{5, 2}, '{4, 4}, '{4, 6}, '{6, 4}, '{7, 2}, '{7, 4},
                                         '{7, 6}, '{6, 6}};

  task automatic run_config_framing();
    setup();

    // Data flits that look like a commit header, a write header and a
    // response, and writes to addresses outside the map
    push_write(CFG_RULE_BASE + 12'd7, 64'h0000_0000_0005_0306);
    push_write(CFG_TARGET_BASE + 12'd5, 64'h0000_0000_0000_0002);
    push_write(CFG_TARGET_BASE + 12'd6, 64'h0000_0000_0000_01fc);
    push_write(CFG_RULE_BASE + 12'd20, {6'd0, 26'h10fff, 6'd0, 26'h10f04});
    foreach (plan_entries[i]) begin
      if (i != 5 && i != 6) begin
        push_write(CFG_TARGET_BASE + 12'(i), plan_entries[(i + 17) % 64]);
      end
    end
    // Ignored writes carry data that would open a rule over every address
    // if any register took it
    push_write(12'h140, make_entry(ROUTE_RS));
    push_write(12'h17f, make_entry(ROUTE_RS));
    push_write(12'h1c0, make_entry(ROUTE_RS));
    push_write(12'h201, 64'h0000_0000_0000_001f);
    push_write(12'h2ff, 64'h0000_0000_0000_001f);
    push_write(12'h305, 64'h03ff_ffff_0035_0371);
    push_write(12'h400, 64'h03ff_ffff_0035_0371);
    push_write(12'hfff, 64'h03ff_ffff_0035_0371);
    push_write(12'h0ff, 64'h03ff_ffff_0035_0371);
    push_write(12'h031, 64'h0000_0000_0035_0371);
    push_write(12'h030, 64'h03ff_ffff_0000_0000);
    push_commit();
    wait_config();
    cover_table(4);

    // Back-to-back headers: commit, write, commit, commit, write, commit
    plan_entries_mix(50, 25, 25);
    push_entries();
    push_commit();
    push_write(CFG_TARGET_BASE + 12'd7, make_entry(ROUTE_XC));
    push_commit();
    push_commit();
    push_write(CFG_TARGET_BASE + 12'd9, make_entry(ROUTE_RS));
    push_write(CFG_RULE_BASE + 12'd1, 64'h0000_0000_0009_0201);
    push_commit();
    wait_config();
    cover_table(4);

    // Identity moves the routes at once
    push_identity(OWN_SOCKET, OWN_CLUSTER + 2'd1);
    wait_config();
    cover_table(3);
    push_identity(OWN_SOCKET + 3'd2, OWN_CLUSTER);
    wait_config();
    cover_table(3);

    // Configuration between XC responses under traffic
    push_identity(OWN_SOCKET, OWN_CLUSTER);
    wait_config();
    traffic_profile(30, 50, 20, 0, 30, 30, 4);
    traffic(1'b1);
    tick(100);
    for (int k = 0; k < 3; k++) begin
      plan_entries_mix(30, 50, 20);
      push_entries();
      plan_rules[1].list_base = 6'(random_range(0, 63));
      push_rule(1);
      push_commit();
      while (config_queue.size() != 0) begin
        tick();
      end
      tick(50);
    end
    tick(CONFIG_WINDOW);
    drain();

    // Every rule over a wide region of its own, with residue shifts 0 to 9
    // all in use, then the even and the odd rules invalid in turn
    for (int r = 0; r < NUM_RULES; r++) begin
      bit [RANGE_W-1:0] base;
      base = RANGE_W'(r * 26'h0200000);
      plan_rules[r] = make_rule(1, base, base + 26'h01fffff, RESIDUE_PLAN[r % 18][0], RESIDUE_PLAN[r % 18][1],
                                random_range(0, 63));
      push_rule(r);
    end
    plan_entries_mix(40, 30, 30);
    push_entries();
    push_commit();
    wait_config();
    cover_table(8);
    for (int odd = 0; odd < 2; odd++) begin
      for (int r = 0; r < NUM_RULES; r++) begin
        plan_rules[r].valid = (r % 2 != odd);
        push_rule(r);
      end
      push_commit();
      wait_config();
      cover_table(2);
    end
  endtask

  task automatic run_error_flood();
    longint held_count [SLICES];
    setup();
    slice_fields_pct = 20;
    traffic_profile(0, 0, 0, 100, 0, 30, 4);

    // Response credits withheld: errors back up into the mesh link
    for (int s = 0; s < SLICES; s++) begin
      mesh_withhold[s] = 1'b1;
    end
    traffic(1'b1);
    tick(200);
    for (int s = 0; s < SLICES; s++) begin
      held_count[s] = sent_count[s];
    end
    tick(100);
    for (int s = 0; s < SLICES; s++) begin
      if (sent_count[s] != held_count[s]) begin
        fail($sformatf("slice %0d accepted %0d requests with no response credit", s,
                       sent_count[s] - held_count[s]));
      end
      if (sent_count[s] > mesh_rsp_depth[s] + INGRESS_DEPTH + ERR_DEPTH + 4) begin
        fail($sformatf("slice %0d accepted %0d requests, more than it can hold", s, sent_count[s]));
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      mesh_withhold[s] = 1'b0;
    end
    tick(300);

    // Slow response credits, ordered misses among them
    credit_delay_min = 6;
    credit_delay_max = 12;
    traffic_profile(0, 0, 0, 100, 30, 30, 4);
    tick(600);
    credit_delay_min = 1;
    credit_delay_max = 4;
    drain();
  endtask

  // ------------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------------

  string test_name;
  int    seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    bench_init(seed);
    clk              = 1'b0;
    rst_n            = 1'b0;
    mesh_rst_n       = 1'b0;
    mc_rst_n         = 1'b0;
    xc_rst_n         = 1'b0;
    rs_rst_n         = 1'b0;
    armed            = 1'b0;
    dut_quiet        = 1'b0;
    reset_low_cycles = 0;
    last_packet_cycle = 0;
    traffic(1'b0);
    traffic_profile(50, 25, 25, 0, 30, 30, 4);
    for (int s = 0; s < SLICES; s++) begin
      generated[s] = 0;
    end
    $display("test %s seed %0d clock %0.3f ns", test_name, seed, period_ns);

    fork
      forever begin
        #(period_ns / 2.0) clk = !clk;
      end
    join_none

    tick();
    case (test_name)
      "workload":       run_workload();
      "ordering":       run_ordering();
      "commit":         run_commit();
      "xc_saturate":    run_xc_saturate();
      "tracker_full":   run_tracker_full();
      "sensor":         run_sensor();
      "release":        run_release();
      "reset":          run_reset();
      "reset_skew":     run_reset_skew();
      "backpressure":   run_backpressure();
      "config_framing": run_config_framing();
      "error_flood":    run_error_flood();
      "stale_start":    run_stale_start();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
