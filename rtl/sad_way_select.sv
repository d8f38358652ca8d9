// ==========================================================================
// sad_way_select.sv
// P2 rule priority, way hash and SRAM address
// ==========================================================================

module sad_way_select
  import sad_pkg::*;
#(
  parameter int REQUEST_W = 110,
  parameter int SHIFTS    = 10,
  parameter int HIT_NODES = 31
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // P2 request
  input  logic                 p2_vld,
  input  logic [REQUEST_W-1:0] p2_request,
  input  logic [NUM_RULES-1:0] p2_hit,
  input  logic                 p2_node_hit [HIT_NODES],
  input  logic [1:0]           p2_residue [SHIFTS],

  // Active rules and table half
  input  logic [GRANULE_W-1:0] rule_granule   [NUM_RULES],
  input  logic [WAYS_W-1:0]    rule_ways      [NUM_RULES],
  input  logic [LIST_W-1:0]    rule_list_base [NUM_RULES],
  input  logic                 active_half,

  // Target-list SRAM read port, registered inside the macro
  output logic                 read_en,
  output logic [LIST_W:0]      read_addr,

  // P3 request
  output logic                 p3_vld,
  output logic [REQUEST_W-1:0] p3_request,
  output logic                 p3_miss
);

  localparam int FIELDS_W = GRANULE_W + WAYS_W + LIST_W;
  localparam int LEAVES   = HIT_NODES + 1;

  logic                 node_hit   [2*LEAVES-1] /* verilator split_var */;
  logic [FIELDS_W-1:0]  node_field [2*LEAVES-1] /* verilator split_var */;
  logic [GRANULE_W-1:0] granule;
  logic [WAYS_W-1:0]    ways;
  logic [LIST_W-1:0]    list_base;
  logic [SHIFTS:0]      low_line;
  logic [3:0]           index_bits;
  logic [1:0]           residue_0;
  logic [1:0]           residue_1;
  logic [1:0]           residue_2;
  logic [3:0]           way     [8];
  logic [4:0]           low_sum [8];
  logic [4:0]           low_index;
  logic [LIST_W-5:0]    high_next;
  logic [LIST_W-1:0]    index;
  logic                 p3_clk;

  // Lowest hit wins
  // Each 2:1 mux takes its lower half when that half has a hit. The hits
  // under each node come registered from P1, so every select is a flop
  // and the tree costs log2(NUM_RULES) mux levels.
  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    if (leaf < NUM_RULES) begin : g_rule
      assign node_hit[HIT_NODES+leaf]   = p2_hit[leaf];
      assign node_field[HIT_NODES+leaf] = {rule_granule[leaf], rule_ways[leaf], rule_list_base[leaf]};
    end else begin : g_pad
      assign node_hit[HIT_NODES+leaf]   = 1'b0;
      assign node_field[HIT_NODES+leaf] = '0;
    end
  end

  for (genvar node = 0; node < HIT_NODES; node++) begin : g_node
    assign node_hit[node]   = p2_node_hit[node];
    assign node_field[node] = node_hit[2*node+1] ? node_field[2*node+1] : node_field[2*node+2];
  end

  assign {granule, ways, list_base} = node_field[0];

  // Granule index bits and residues for the granule shift
  assign low_line   = p2_request[SHIFTS:0];
  assign index_bits = 4'(low_line >> granule);
  assign residue_0  = p2_residue[4'(granule)];
  assign residue_1  = p2_residue[4'(granule)+4'd1];
  assign residue_2  = p2_residue[4'(granule)+4'd2];

  // Way for counts 1, 2, 3, 4, 6, 8, 12, 16
  assign way[0] = 4'd0;
  assign way[1] = {3'b000, index_bits[0]};
  assign way[2] = {2'b00, residue_0};
  assign way[3] = {2'b00, index_bits[1:0]};
  assign way[4] = {1'b0, residue_1, index_bits[0]};
  assign way[5] = {1'b0, index_bits[2:0]};
  assign way[6] = {residue_2, index_bits[1:0]};
  assign way[7] = index_bits;

  // Entry index
  // The list base is added to every candidate way before the way count
  // selects one, so the adders run beside the select rather than after it.
  // The two bits above the way take a carry select.
  for (genvar code = 0; code < 8; code++) begin : g_sum
    assign low_sum[code] = {1'b0, list_base[3:0]} + 5'(way[code]);
  end

  assign high_next = list_base[LIST_W-1:4] + 2'd1;
  assign low_index = low_sum[ways];
  assign index     = {low_index[4] ? high_next : list_base[LIST_W-1:4], low_index[3:0]};

  assign read_en   = p2_vld;
  assign read_addr = {active_half, index};

  // P3 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_vld <= 1'b0;
    end else begin
      p3_vld <= p2_vld;
    end
  end

  sad_clock_gate u_p3_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (p2_vld),
    .scan_en (scan_en),
    .gclk    (p3_clk)
  );

  always_ff @(posedge p3_clk) begin
    p3_request <= p2_request;
    p3_miss    <= !node_hit[0];
  end

endmodule
