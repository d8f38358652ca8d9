// ==========================================================================
// sad_cluster.sv
// Address router cluster, four slices about the spine
// ==========================================================================

module sad_cluster
  import sad_pkg::*;
(
  // Clock, reset, test (bottom edge)
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [CLUSTER_SCAN-1:0] scan_in,
  output logic [CLUSTER_SCAN-1:0] scan_out,

  // Slice 0 links (left side, lower row)
  input  logic                    msh0_req_vld,
  input  logic [REQ_W-1:0]        msh0_req_flit,
  output logic                    msh0_req_crd,
  output logic                    msh0_rsp_vld,
  output logic [RSP_W-1:0]        msh0_rsp_flit,
  input  logic                    msh0_rsp_crd,
  output logic                    mc0_req_vld,
  output logic [REQ_W-1:0]        mc0_req_flit,
  input  logic                    mc0_req_crd,
  input  logic                    mc0_rsp_vld,
  input  logic [RSP_W-1:0]        mc0_rsp_flit,
  output logic                    mc0_rsp_crd,

  // Slice 1 links (right side, lower row)
  input  logic                    msh1_req_vld,
  input  logic [REQ_W-1:0]        msh1_req_flit,
  output logic                    msh1_req_crd,
  output logic                    msh1_rsp_vld,
  output logic [RSP_W-1:0]        msh1_rsp_flit,
  input  logic                    msh1_rsp_crd,
  output logic                    mc1_req_vld,
  output logic [REQ_W-1:0]        mc1_req_flit,
  input  logic                    mc1_req_crd,
  input  logic                    mc1_rsp_vld,
  input  logic [RSP_W-1:0]        mc1_rsp_flit,
  output logic                    mc1_rsp_crd,

  // Slice 2 links (left side, upper row)
  input  logic                    msh2_req_vld,
  input  logic [REQ_W-1:0]        msh2_req_flit,
  output logic                    msh2_req_crd,
  output logic                    msh2_rsp_vld,
  output logic [RSP_W-1:0]        msh2_rsp_flit,
  input  logic                    msh2_rsp_crd,
  output logic                    mc2_req_vld,
  output logic [REQ_W-1:0]        mc2_req_flit,
  input  logic                    mc2_req_crd,
  input  logic                    mc2_rsp_vld,
  input  logic [RSP_W-1:0]        mc2_rsp_flit,
  output logic                    mc2_rsp_crd,

  // Slice 3 links (right side, upper row)
  input  logic                    msh3_req_vld,
  input  logic [REQ_W-1:0]        msh3_req_flit,
  output logic                    msh3_req_crd,
  output logic                    msh3_rsp_vld,
  output logic [RSP_W-1:0]        msh3_rsp_flit,
  input  logic                    msh3_rsp_crd,
  output logic                    mc3_req_vld,
  output logic [REQ_W-1:0]        mc3_req_flit,
  input  logic                    mc3_req_crd,
  input  logic                    mc3_rsp_vld,
  input  logic [RSP_W-1:0]        mc3_rsp_flit,
  output logic                    mc3_rsp_crd,

  // Spine links to the XC and RS agents (bottom edge)
  output logic                    spn_xc_req_vld,
  output logic [REQ_W-1:0]        spn_xc_req_flit,
  input  logic                    spn_xc_req_crd,
  output logic                    spn_rs_req_vld,
  output logic [REQ_W-1:0]        spn_rs_req_flit,
  input  logic                    spn_rs_req_crd,
  input  logic                    spn_xc_rsp_vld,
  input  logic [RSP_W-1:0]        spn_xc_rsp_flit,
  output logic                    spn_xc_rsp_crd,
  input  logic                    spn_rs_rsp_vld,
  input  logic [RSP_W-1:0]        spn_rs_rsp_flit,
  output logic                    spn_rs_rsp_crd,

  // Thermal throttle (bottom edge)
  output logic                    throttle
);

endmodule
