// ==========================================================================
// sad_rule_table.sv
// Active and shadow decode rules
// ==========================================================================

module sad_rule_table
  import sad_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Registered configuration write and commit
  input  logic                  write_vld,
  input  logic [CFG_ADDR_W-1:0] write_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CFG_DATA_W-1:0] write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  commit_apply,

  // Active rules
  output logic [NUM_RULES-1:0]  rule_valid,
  output logic [RANGE_W-1:0]    rule_base      [NUM_RULES],
  output logic [RANGE_W-1:0]    rule_limit     [NUM_RULES],
  output logic [GRANULE_W-1:0]  rule_granule   [NUM_RULES],
  output logic [WAYS_W-1:0]     rule_ways      [NUM_RULES],
  output logic [LIST_W-1:0]     rule_list_base [NUM_RULES]
);

  // Write data is forced to zero in reset. Every shadow gate is open then,
  // so the shadow rules clear without a reset term on each flop.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CFG_DATA_W-1:0] shadow_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  rule_write;
  logic                  active_clk;

  assign shadow_data = rst_n ? write_data : '0;
  assign rule_write  = write_vld && write_addr[CFG_ADDR_W-1:6] == CFG_RULE_BASE[CFG_ADDR_W-1:6];

  sad_clock_gate u_active_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (commit_apply),
    .scan_en (scan_en),
    .gclk    (active_clk)
  );

  for (genvar rule = 0; rule < NUM_RULES; rule++) begin : g_rule
    logic                 range_clk;
    logic                 control_clk;
    logic                 shadow_valid;
    logic [RANGE_W-1:0]   shadow_base;
    logic [RANGE_W-1:0]   shadow_limit;
    logic [GRANULE_W-1:0] shadow_granule;
    logic [WAYS_W-1:0]    shadow_ways;
    logic [LIST_W-1:0]    shadow_list_base;

    // Shadow range word
    sad_clock_gate u_range_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (rule_write && write_addr[5:0] == 6'(2 * rule)),
      .scan_en (scan_en),
      .gclk    (range_clk)
    );

    always_ff @(posedge range_clk) begin
      shadow_base  <= shadow_data[25:0];
      shadow_limit <= shadow_data[57:32];
    end

    // Shadow control word
    sad_clock_gate u_control_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (rule_write && write_addr[5:0] == 6'(2 * rule + 1)),
      .scan_en (scan_en),
      .gclk    (control_clk)
    );

    always_ff @(posedge control_clk) begin
      shadow_valid     <= shadow_data[0];
      shadow_granule   <= shadow_data[6:4];
      shadow_ways      <= shadow_data[10:8];
      shadow_list_base <= shadow_data[21:16];
    end

    // Active copy
    // Only valid needs its own reset. The other fields copy the cleared
    // shadow while the active gate is open in reset.
    always_ff @(posedge active_clk) begin
      if (!rst_n) begin
        rule_valid[rule] <= 1'b0;
      end else begin
        rule_valid[rule] <= shadow_valid;
      end
      rule_base[rule]      <= shadow_base;
      rule_limit[rule]     <= shadow_limit;
      rule_granule[rule]   <= shadow_granule;
      rule_ways[rule]      <= shadow_ways;
      rule_list_base[rule] <= shadow_list_base;
    end
  end

endmodule
