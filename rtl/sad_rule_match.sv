// ==========================================================================
// sad_rule_match.sv
// P1 range compare and granule index residues
// ==========================================================================

module sad_rule_match
  import sad_pkg::*;
#(
  parameter int COPIES         = 4,
  parameter int RULES_PER_COPY = 6,
  parameter int REQUEST_W      = 110,
  parameter int SHIFTS         = 10,
  parameter int HIT_NODES      = 31
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // P1 request
  input  logic                 p1_vld,
  input  logic [REQUEST_W-1:0] p1_request,
  input  logic [RANGE_W-1:0]   p1_line_copy [COPIES],

  // Active rules
  input  logic [NUM_RULES-1:0] rule_valid,
  input  logic [RANGE_W-1:0]   rule_base  [NUM_RULES],
  input  logic [RANGE_W-1:0]   rule_limit [NUM_RULES],

  // P2 request
  output logic                 p2_vld,
  output logic [REQUEST_W-1:0] p2_request,
  output logic [NUM_RULES-1:0] p2_hit,
  output logic                 p2_node_hit [HIT_NODES],
  output logic [1:0]           p2_residue [SHIFTS]
);

  localparam int LEAVES = HIT_NODES + 1;

  logic [NUM_RULES-1:0] hit;
  logic                 node_hit [2*LEAVES-1] /* verilator split_var */;
  logic [1:0]           high_residue;
  logic [1:0]           residue [SHIFTS];
  logic                 p2_clk;

  // Range compare, each rule on its own address copy
  for (genvar rule = 0; rule < NUM_RULES; rule++) begin : g_compare
    logic [RANGE_W-1:0] address;
    assign address   = p1_line_copy[rule / RULES_PER_COPY];
    assign hit[rule] = rule_valid[rule] && rule_base[rule] <= address && address <= rule_limit[rule];
  end

  // Hits under every node of the P2 priority tree, registered so that the
  // tree's selects come straight from flops
  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    if (leaf < NUM_RULES) begin : g_rule
      assign node_hit[HIT_NODES+leaf] = hit[leaf];
    end else begin : g_pad
      assign node_hit[HIT_NODES+leaf] = 1'b0;
    end
  end

  for (genvar node = 0; node < HIT_NODES; node++) begin : g_node
    assign node_hit[node] = node_hit[2*node+1] || node_hit[2*node+2];

    always_ff @(posedge p2_clk) begin
      p2_node_hit[node] <= node_hit[node];
    end
  end

  // Residues of line >> s for every shift, split at bit SHIFTS so that
  // the wide part of the tree is shared
  sad_mod3 #(
    .WIDTH (LINE_W - SHIFTS)
  ) u_high_mod3 (
    .value   (p1_request[LINE_W-1:SHIFTS]),
    .residue (high_residue)
  );

  for (genvar shift = 0; shift < SHIFTS; shift++) begin : g_residue
    sad_mod3 #(
      .WIDTH (SHIFTS - shift + 2)
    ) u_mod3 (
      .value   ({high_residue, p1_request[SHIFTS-1:shift]}),
      .residue (residue[shift])
    );
  end

  // P2 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_vld <= 1'b0;
    end else begin
      p2_vld <= p1_vld;
    end
  end

  sad_clock_gate u_p2_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (p1_vld),
    .scan_en (scan_en),
    .gclk    (p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    p2_request <= p1_request;
    p2_hit     <= hit;
    for (int shift = 0; shift < SHIFTS; shift++) begin
      p2_residue[shift] <= residue[shift];
    end
  end

endmodule
