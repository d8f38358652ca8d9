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

  logic                  reset_n;
  logic                  write_vld;
  logic [CFG_ADDR_W-1:0] write_addr;
  logic [CFG_DATA_W-1:0] write_data;
  logic                  target_write_en;
  logic [LIST_W:0]       target_write_addr;
  logic                  commit_pending;
  logic                  commit_apply;
  logic                  active_half;
  logic [2:0]            slice_socket;
  logic [1:0]            slice_cluster;
  logic                  alloc_vld;
  logic [ID_W-1:0]       alloc_id;
  logic [TAG_W-1:0]      alloc_tag;
  logic                  err_vld;
  logic                  err_ordered;
  logic [ID_W-1:0]       err_id;
  logic [TAG_W-1:0]      err_tag;
  logic [5:0]            tracker_free;
  logic [3:0]            error_free;
  logic                  sensor_start;
  logic [TRIM_W-1:0]     sensor_trim;
  logic [CODE_W-1:0]     sensor_code;
  logic                  sensor_done;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Local copy of the reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Configuration
  sad_slice_cfg u_cfg (
    .clk               (clk),
    .rst_n             (reset_n),
    .cfg_vld           (cfg_vld),
    .cfg_commit        (cfg_commit),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .write_vld         (write_vld),
    .write_addr        (write_addr),
    .write_data        (write_data),
    .target_write_en   (target_write_en),
    .target_write_addr (target_write_addr),
    .commit_pending    (commit_pending),
    .commit_apply      (commit_apply),
    .active_half       (active_half),
    .slice_socket      (slice_socket),
    .slice_cluster     (slice_cluster)
  );

  // Requests
  sad_request_path u_request (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .msh_req_vld       (msh_req_vld),
    .msh_req_flit      (msh_req_flit),
    .msh_req_crd       (msh_req_crd),
    .mc_req_vld        (mc_req_vld),
    .mc_req_flit       (mc_req_flit),
    .mc_req_crd        (mc_req_crd),
    .spn_req_vld       (spn_req_vld),
    .spn_req_flit      (spn_req_flit),
    .spn_req_xc_crd    (spn_req_xc_crd),
    .spn_req_rs_crd    (spn_req_rs_crd),
    .write_vld         (write_vld),
    .write_addr        (write_addr),
    .write_data        (write_data),
    .target_write_en   (target_write_en),
    .target_write_addr (target_write_addr),
    .commit_pending    (commit_pending),
    .commit_apply      (commit_apply),
    .active_half       (active_half),
    .slice_socket      (slice_socket),
    .slice_cluster     (slice_cluster),
    .alloc_vld         (alloc_vld),
    .alloc_id          (alloc_id),
    .alloc_tag         (alloc_tag),
    .err_vld           (err_vld),
    .err_ordered       (err_ordered),
    .err_id            (err_id),
    .err_tag           (err_tag),
    .tracker_free      (tracker_free),
    .error_free        (error_free)
  );

  // Responses
  sad_response_path u_response (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .mc_rsp_vld   (mc_rsp_vld),
    .mc_rsp_flit  (mc_rsp_flit),
    .mc_rsp_crd   (mc_rsp_crd),
    .spn_rsp_vld  (spn_rsp_vld),
    .spn_rsp_flit (spn_rsp_flit),
    .spn_rsp_crd  (spn_rsp_crd),
    .msh_rsp_vld  (msh_rsp_vld),
    .msh_rsp_flit (msh_rsp_flit),
    .msh_rsp_crd  (msh_rsp_crd),
    .alloc_vld    (alloc_vld),
    .alloc_id     (alloc_id),
    .alloc_tag    (alloc_tag),
    .err_vld      (err_vld),
    .err_ordered  (err_ordered),
    .err_id       (err_id),
    .err_tag      (err_tag),
    .tracker_free (tracker_free),
    .error_free   (error_free)
  );

  // Thermal sensor
  sad_sensor_if u_sensor_if (
    .clk          (clk),
    .clk_sns      (clk_sns),
    .rst_n        (reset_n),
    .sns_start    (sns_start),
    .sns_trim     (sns_trim),
    .sns_code     (sns_code),
    .sns_valid    (sns_valid),
    .sensor_start (sensor_start),
    .sensor_trim  (sensor_trim),
    .sensor_code  (sensor_code),
    .sensor_done  (sensor_done)
  );

  sad_thermal_sensor u_sensor (
    .clk   (clk_sns),
    .start (sensor_start),
    .trim  (sensor_trim),
    .code  (sensor_code),
    .done  (sensor_done)
  );

endmodule
