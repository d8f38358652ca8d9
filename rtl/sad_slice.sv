// ==========================================================================
// sad_slice.sv
// Address router slice, hardened partition
// ==========================================================================

module sad_slice
  import sad_pkg::*;
(
  // Clocks, reset, test
  input  logic                  clk,
  input  logic                  clk_sns,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [SLICE_SCAN-1:0] scan_in,
  output logic [SLICE_SCAN-1:0] scan_out,

  // Mesh request in (outer edge)
  input  logic                  msh_req_vld,
  input  logic [REQ_W-1:0]      msh_req_flit,
  output logic                  msh_req_crd,

  // Mesh response out (outer edge)
  output logic                  msh_rsp_vld,
  output logic [RSP_W-1:0]      msh_rsp_flit,
  input  logic                  msh_rsp_crd,

  // MC request out (outer edge)
  output logic                  mc_req_vld,
  output logic [REQ_W-1:0]      mc_req_flit,
  input  logic                  mc_req_crd,

  // MC response in (outer edge)
  input  logic                  mc_rsp_vld,
  input  logic [RSP_W-1:0]      mc_rsp_flit,
  output logic                  mc_rsp_crd,

  // Spine request out (inner edge)
  output logic                  spn_req_vld,
  output logic [REQ_W-1:0]      spn_req_flit,
  input  logic                  spn_req_xc_crd,
  input  logic                  spn_req_rs_crd,

  // Spine response in (inner edge)
  input  logic                  spn_rsp_vld,
  input  logic [RSP_W-1:0]      spn_rsp_flit,
  output logic                  spn_rsp_crd,

  // Configuration broadcast (inner edge)
  input  logic                  cfg_vld,
  input  logic                  cfg_commit,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [CFG_DATA_W-1:0] cfg_data,

  // Sensor (inner edge)
  input  logic                  sns_start,
  input  logic [TRIM_W-1:0]     sns_trim,
  output logic [CODE_W-1:0]     sns_code,
  output logic                  sns_valid
);

endmodule
