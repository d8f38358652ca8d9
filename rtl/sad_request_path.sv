// ==========================================================================
// sad_request_path.sv
// Slice request pipeline, P0 to P4
// ==========================================================================

module sad_request_path
  import sad_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Mesh request in
  input  logic                  msh_req_vld,
  input  logic [REQ_W-1:0]      msh_req_flit,
  output logic                  msh_req_crd,

  // MC request out
  output logic                  mc_req_vld,
  output logic [REQ_W-1:0]      mc_req_flit,
  input  logic                  mc_req_crd,

  // Spine request out
  output logic                  spn_req_vld,
  output logic [REQ_W-1:0]      spn_req_flit,
  input  logic                  spn_req_xc_crd,
  input  logic                  spn_req_rs_crd,

  // Registered configuration
  input  logic                  write_vld,
  input  logic [CFG_ADDR_W-1:0] write_addr,
  input  logic [CFG_DATA_W-1:0] write_data,
  input  logic                  target_write_en,
  input  logic [LIST_W:0]       target_write_addr,
  input  logic                  commit_pending,
  input  logic                  commit_apply,
  input  logic                  active_half,
  input  logic [2:0]            slice_socket,
  input  logic [1:0]            slice_cluster,

  // Response path
  output logic                  alloc_vld,
  output logic [ID_W-1:0]       alloc_id,
  input  logic [TAG_W-1:0]      alloc_tag,
  output logic                  err_vld,
  output logic                  err_ordered,
  output logic [ID_W-1:0]       err_id,
  output logic [TAG_W-1:0]      err_tag,
  input  logic [5:0]            tracker_free,
  input  logic [3:0]            error_free
);

  // The request carries the flit without the fields that the slice sets
  localparam int REQUEST_W      = REQ_W - (RQ_PAYLOAD_LSB - RQ_TAG_LSB);
  localparam int RULES_PER_COPY = 6;
  localparam int COPIES         = (NUM_RULES + RULES_PER_COPY - 1) / RULES_PER_COPY;
  localparam int SHIFTS         = (1 << GRANULE_W) + 2;
  localparam int HIT_NODES      = (1 << $clog2(NUM_RULES)) - 1;

  // Active rules
  logic [NUM_RULES-1:0] rule_valid;
  logic [RANGE_W-1:0]   rule_base      [NUM_RULES];
  logic [RANGE_W-1:0]   rule_limit     [NUM_RULES];
  logic [GRANULE_W-1:0] rule_granule   [NUM_RULES];
  logic [WAYS_W-1:0]    rule_ways      [NUM_RULES];
  logic [LIST_W-1:0]    rule_list_base [NUM_RULES];

  // Pipeline
  logic                 p1_vld;
  logic [REQUEST_W-1:0] p1_request;
  logic [RANGE_W-1:0]   p1_line_copy [COPIES];
  logic                 p2_vld;
  logic [REQUEST_W-1:0] p2_request;
  logic [NUM_RULES-1:0] p2_hit;
  logic                 p2_node_hit [HIT_NODES];
  logic [1:0]           p2_residue [SHIFTS];
  logic                 read_en;
  logic [LIST_W:0]      read_addr;
  logic                 p3_vld;
  logic [REQUEST_W-1:0] p3_request;
  logic                 p3_miss;
  logic [63:0]          target_entry;
  logic                 p4_vld;
  logic [REQUEST_W-1:0] p4_request;
  logic                 p4_miss;
  logic                 p4_local;
  logic                 p4_rs;
  logic [2:0]           p4_socket;
  logic [1:0]           p4_cluster;
  logic [3:0]           p4_channel;
  logic [3:0]           mc_count;
  logic [3:0]           spine_count;

  // P0
  sad_ingress #(
    .COPIES    (COPIES),
    .REQUEST_W (REQUEST_W)
  ) u_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .msh_req_vld    (msh_req_vld),
    .msh_req_flit   (msh_req_flit),
    .msh_req_crd    (msh_req_crd),
    .stage_vld      ({p4_vld, p3_vld, p2_vld}),
    .stage_ordered  ({p4_request[RQ_ORDERED], p3_request[RQ_ORDERED], p2_request[RQ_ORDERED]}),
    .mc_count       (mc_count),
    .spine_count    (spine_count),
    .tracker_free   (tracker_free),
    .error_free     (error_free),
    .commit_pending (commit_pending),
    .p1_vld         (p1_vld),
    .p1_request     (p1_request),
    .p1_line_copy   (p1_line_copy)
  );

  // Rules
  sad_rule_table u_rule_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write_vld      (write_vld),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .commit_apply   (commit_apply),
    .rule_valid     (rule_valid),
    .rule_base      (rule_base),
    .rule_limit     (rule_limit),
    .rule_granule   (rule_granule),
    .rule_ways      (rule_ways),
    .rule_list_base (rule_list_base)
  );

  // P1
  sad_rule_match #(
    .COPIES         (COPIES),
    .RULES_PER_COPY (RULES_PER_COPY),
    .REQUEST_W      (REQUEST_W),
    .SHIFTS         (SHIFTS),
    .HIT_NODES      (HIT_NODES)
  ) u_rule_match (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .p1_vld       (p1_vld),
    .p1_request   (p1_request),
    .p1_line_copy (p1_line_copy),
    .rule_valid   (rule_valid),
    .rule_base    (rule_base),
    .rule_limit   (rule_limit),
    .p2_vld       (p2_vld),
    .p2_request   (p2_request),
    .p2_hit       (p2_hit),
    .p2_node_hit  (p2_node_hit),
    .p2_residue   (p2_residue)
  );

  // P2
  sad_way_select #(
    .REQUEST_W (REQUEST_W),
    .SHIFTS    (SHIFTS),
    .HIT_NODES (HIT_NODES)
  ) u_way_select (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .p2_vld         (p2_vld),
    .p2_request     (p2_request),
    .p2_hit         (p2_hit),
    .p2_node_hit    (p2_node_hit),
    .p2_residue     (p2_residue),
    .rule_granule   (rule_granule),
    .rule_ways      (rule_ways),
    .rule_list_base (rule_list_base),
    .active_half    (active_half),
    .read_en        (read_en),
    .read_addr      (read_addr),
    .p3_vld         (p3_vld),
    .p3_request     (p3_request),
    .p3_miss        (p3_miss)
  );

  sad_target_ram u_target_ram (
    .clk        (clk),
    .write_en   (target_write_en),
    .write_addr (target_write_addr),
    .write_data (write_data),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (target_entry)
  );

  // P3
  sad_route #(
    .REQUEST_W (REQUEST_W)
  ) u_route (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .p3_vld        (p3_vld),
    .p3_request    (p3_request),
    .p3_miss       (p3_miss),
    .target_entry  (target_entry),
    .slice_socket  (slice_socket),
    .slice_cluster (slice_cluster),
    .p4_vld        (p4_vld),
    .p4_request    (p4_request),
    .p4_miss       (p4_miss),
    .p4_local      (p4_local),
    .p4_rs         (p4_rs),
    .p4_socket     (p4_socket),
    .p4_cluster    (p4_cluster),
    .p4_channel    (p4_channel)
  );

  // P4
  sad_egress #(
    .REQUEST_W (REQUEST_W)
  ) u_egress (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .p4_vld         (p4_vld),
    .p4_request     (p4_request),
    .p4_miss        (p4_miss),
    .p4_local       (p4_local),
    .p4_rs          (p4_rs),
    .p4_socket      (p4_socket),
    .p4_cluster     (p4_cluster),
    .p4_channel     (p4_channel),
    .alloc_vld      (alloc_vld),
    .alloc_id       (alloc_id),
    .alloc_tag      (alloc_tag),
    .err_vld        (err_vld),
    .err_ordered    (err_ordered),
    .err_id         (err_id),
    .err_tag        (err_tag),
    .mc_req_vld     (mc_req_vld),
    .mc_req_flit    (mc_req_flit),
    .mc_req_crd     (mc_req_crd),
    .spn_req_vld    (spn_req_vld),
    .spn_req_flit   (spn_req_flit),
    .spn_req_xc_crd (spn_req_xc_crd),
    .spn_req_rs_crd (spn_req_rs_crd),
    .mc_count       (mc_count),
    .spine_count    (spine_count)
  );

endmodule
