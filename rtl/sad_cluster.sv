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

  logic                            clk_sns;
  logic                            sns_phase;
  logic [3:0]                      slice_rst_n;
  logic                            top_rst_n;

  logic [3:0]                      spn_req_vld;
  logic [3:0][REQ_W-1:0]           spn_req_flit;
  logic [3:0]                      spn_req_xc_crd;
  logic [3:0]                      spn_req_rs_crd;
  logic [3:0]                      spn_rsp_vld;
  logic [3:0][RSP_W-1:0]           spn_rsp_flit;
  logic [3:0]                      spn_rsp_crd;

  logic                            cfg_head_vld;
  logic [RSP_W-1:0]                cfg_head_flit;
  logic                            cfg_take;
  logic                            cfg_expect_data;
  logic                            readout_write_vld;
  logic [CFG_ADDR_W-1:0]           readout_write_addr;
  logic [CFG_DATA_W-1:0]           readout_write_data;
  logic [3:0]                      cfg_vld;
  logic [3:0]                      cfg_commit;
  logic [3:0][CFG_ADDR_W-1:0]      cfg_addr;
  logic [3:0][CFG_DATA_W-1:0]      cfg_data;

  logic                            sns_start;
  logic [TRIM_W-1:0]               sns_trim;
  logic [3:0][CODE_W-1:0]          sns_code;
  logic [3:0]                      sns_valid;
  logic                            telem_vld;
  logic [REQ_W-1:0]                telem_flit;
  logic                            telem_take;

  // ------------------------------------------------------------------------
  // Clock and reset
  // ------------------------------------------------------------------------

  sad_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .slice_rst_n (slice_rst_n),
    .top_rst_n   (top_rst_n)
  );

  sad_clock_divider u_clock_divider (
    .clk       (clk),
    .rst_n     (top_rst_n),
    .test_mode (test_mode),
    .clk_sns   (clk_sns),
    .sns_phase (sns_phase)
  );

  // Chains 16 and 17 run through the top's own flops once scan is inserted
  assign scan_out[CLUSTER_SCAN-1:4*SLICE_SCAN] = '0;

  // ------------------------------------------------------------------------
  // Slices, 0 and 2 in the left column, 0 and 1 in the lower row
  // ------------------------------------------------------------------------

  sad_slice u_slice0 (
    .clk            (clk),
    .clk_sns        (clk_sns),
    .rst_n          (slice_rst_n[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .msh_req_vld    (msh0_req_vld),
    .msh_req_flit   (msh0_req_flit),
    .msh_req_crd    (msh0_req_crd),
    .msh_rsp_vld    (msh0_rsp_vld),
    .msh_rsp_flit   (msh0_rsp_flit),
    .msh_rsp_crd    (msh0_rsp_crd),
    .mc_req_vld     (mc0_req_vld),
    .mc_req_flit    (mc0_req_flit),
    .mc_req_crd     (mc0_req_crd),
    .mc_rsp_vld     (mc0_rsp_vld),
    .mc_rsp_flit    (mc0_rsp_flit),
    .mc_rsp_crd     (mc0_rsp_crd),
    .spn_req_vld    (spn_req_vld[0]),
    .spn_req_flit   (spn_req_flit[0]),
    .spn_req_xc_crd (spn_req_xc_crd[0]),
    .spn_req_rs_crd (spn_req_rs_crd[0]),
    .spn_rsp_vld    (spn_rsp_vld[0]),
    .spn_rsp_flit   (spn_rsp_flit[0]),
    .spn_rsp_crd    (spn_rsp_crd[0]),
    .cfg_vld        (cfg_vld[0]),
    .cfg_commit     (cfg_commit[0]),
    .cfg_addr       (cfg_addr[0]),
    .cfg_data       (cfg_data[0]),
    .sns_start      (sns_start),
    .sns_trim       (sns_trim),
    .sns_code       (sns_code[0]),
    .sns_valid      (sns_valid[0])
  );

  sad_slice u_slice1 (
    .clk            (clk),
    .clk_sns        (clk_sns),
    .rst_n          (slice_rst_n[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .msh_req_vld    (msh1_req_vld),
    .msh_req_flit   (msh1_req_flit),
    .msh_req_crd    (msh1_req_crd),
    .msh_rsp_vld    (msh1_rsp_vld),
    .msh_rsp_flit   (msh1_rsp_flit),
    .msh_rsp_crd    (msh1_rsp_crd),
    .mc_req_vld     (mc1_req_vld),
    .mc_req_flit    (mc1_req_flit),
    .mc_req_crd     (mc1_req_crd),
    .mc_rsp_vld     (mc1_rsp_vld),
    .mc_rsp_flit    (mc1_rsp_flit),
    .mc_rsp_crd     (mc1_rsp_crd),
    .spn_req_vld    (spn_req_vld[1]),
    .spn_req_flit   (spn_req_flit[1]),
    .spn_req_xc_crd (spn_req_xc_crd[1]),
    .spn_req_rs_crd (spn_req_rs_crd[1]),
    .spn_rsp_vld    (spn_rsp_vld[1]),
    .spn_rsp_flit   (spn_rsp_flit[1]),
    .spn_rsp_crd    (spn_rsp_crd[1]),
    .cfg_vld        (cfg_vld[1]),
    .cfg_commit     (cfg_commit[1]),
    .cfg_addr       (cfg_addr[1]),
    .cfg_data       (cfg_data[1]),
    .sns_start      (sns_start),
    .sns_trim       (sns_trim),
    .sns_code       (sns_code[1]),
    .sns_valid      (sns_valid[1])
  );

  sad_slice u_slice2 (
    .clk            (clk),
    .clk_sns        (clk_sns),
    .rst_n          (slice_rst_n[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .msh_req_vld    (msh2_req_vld),
    .msh_req_flit   (msh2_req_flit),
    .msh_req_crd    (msh2_req_crd),
    .msh_rsp_vld    (msh2_rsp_vld),
    .msh_rsp_flit   (msh2_rsp_flit),
    .msh_rsp_crd    (msh2_rsp_crd),
    .mc_req_vld     (mc2_req_vld),
    .mc_req_flit    (mc2_req_flit),
    .mc_req_crd     (mc2_req_crd),
    .mc_rsp_vld     (mc2_rsp_vld),
    .mc_rsp_flit    (mc2_rsp_flit),
    .mc_rsp_crd     (mc2_rsp_crd),
    .spn_req_vld    (spn_req_vld[2]),
    .spn_req_flit   (spn_req_flit[2]),
    .spn_req_xc_crd (spn_req_xc_crd[2]),
    .spn_req_rs_crd (spn_req_rs_crd[2]),
    .spn_rsp_vld    (spn_rsp_vld[2]),
    .spn_rsp_flit   (spn_rsp_flit[2]),
    .spn_rsp_crd    (spn_rsp_crd[2]),
    .cfg_vld        (cfg_vld[2]),
    .cfg_commit     (cfg_commit[2]),
    .cfg_addr       (cfg_addr[2]),
    .cfg_data       (cfg_data[2]),
    .sns_start      (sns_start),
    .sns_trim       (sns_trim),
    .sns_code       (sns_code[2]),
    .sns_valid      (sns_valid[2])
  );

  sad_slice u_slice3 (
    .clk            (clk),
    .clk_sns        (clk_sns),
    .rst_n          (slice_rst_n[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .msh_req_vld    (msh3_req_vld),
    .msh_req_flit   (msh3_req_flit),
    .msh_req_crd    (msh3_req_crd),
    .msh_rsp_vld    (msh3_rsp_vld),
    .msh_rsp_flit   (msh3_rsp_flit),
    .msh_rsp_crd    (msh3_rsp_crd),
    .mc_req_vld     (mc3_req_vld),
    .mc_req_flit    (mc3_req_flit),
    .mc_req_crd     (mc3_req_crd),
    .mc_rsp_vld     (mc3_rsp_vld),
    .mc_rsp_flit    (mc3_rsp_flit),
    .mc_rsp_crd     (mc3_rsp_crd),
    .spn_req_vld    (spn_req_vld[3]),
    .spn_req_flit   (spn_req_flit[3]),
    .spn_req_xc_crd (spn_req_xc_crd[3]),
    .spn_req_rs_crd (spn_req_rs_crd[3]),
    .spn_rsp_vld    (spn_rsp_vld[3]),
    .spn_rsp_flit   (spn_rsp_flit[3]),
    .spn_rsp_crd    (spn_rsp_crd[3]),
    .cfg_vld        (cfg_vld[3]),
    .cfg_commit     (cfg_commit[3]),
    .cfg_addr       (cfg_addr[3]),
    .cfg_data       (cfg_data[3]),
    .sns_start      (sns_start),
    .sns_trim       (sns_trim),
    .sns_code       (sns_code[3]),
    .sns_valid      (sns_valid[3])
  );

  // ------------------------------------------------------------------------
  // Spine requests to the XC and RS agents
  // ------------------------------------------------------------------------

  sad_bottom_station #(
    .RS_LINK (1'b0)
  ) u_xc_station (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .scan_en    (scan_en),
    .slice_vld  (spn_req_vld),
    .slice_flit (spn_req_flit),
    .slice_crd  (spn_req_xc_crd),
    .telem_vld  (telem_vld),
    .telem_flit (telem_flit),
    .telem_take (telem_take),
    .out_vld    (spn_xc_req_vld),
    .out_flit   (spn_xc_req_flit),
    .out_crd    (spn_xc_req_crd)
  );

  sad_bottom_station #(
    .RS_LINK (1'b1)
  ) u_rs_station (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .scan_en    (scan_en),
    .slice_vld  (spn_req_vld),
    .slice_flit (spn_req_flit),
    .slice_crd  (spn_req_rs_crd),
    .telem_vld  (1'b0),
    .telem_flit ('0),
    .telem_take (),
    .out_vld    (spn_rs_req_vld),
    .out_flit   (spn_rs_req_flit),
    .out_crd    (spn_rs_req_crd)
  );

  // ------------------------------------------------------------------------
  // Spine responses and configuration
  // ------------------------------------------------------------------------

  sad_spine_response u_spine_response (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .xc_vld          (spn_xc_rsp_vld),
    .xc_flit         (spn_xc_rsp_flit),
    .xc_crd          (spn_xc_rsp_crd),
    .rs_vld          (spn_rs_rsp_vld),
    .rs_flit         (spn_rs_rsp_flit),
    .rs_crd          (spn_rs_rsp_crd),
    .cfg_head_vld    (cfg_head_vld),
    .cfg_head_flit   (cfg_head_flit),
    .cfg_take        (cfg_take),
    .cfg_expect_data (cfg_expect_data),
    .slice_vld       (spn_rsp_vld),
    .slice_flit      (spn_rsp_flit),
    .slice_crd       (spn_rsp_crd)
  );

  sad_cfg_decode u_cfg_decode (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .head_vld    (cfg_head_vld),
    .head_flit   (cfg_head_flit),
    .head_take   (cfg_take),
    .expect_data (cfg_expect_data),
    .write_vld   (readout_write_vld),
    .write_addr  (readout_write_addr),
    .write_data  (readout_write_data),
    .cfg_vld     (cfg_vld),
    .cfg_commit  (cfg_commit),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data)
  );

  // ------------------------------------------------------------------------
  // Sensor readout
  // ------------------------------------------------------------------------

  sad_sensor_readout u_sensor_readout (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .scan_en    (scan_en),
    .sns_phase  (sns_phase),
    .write_vld  (readout_write_vld),
    .write_addr (readout_write_addr),
    .write_data (readout_write_data),
    .sns_start  (sns_start),
    .sns_trim   (sns_trim),
    .sns_code   (sns_code),
    .sns_valid  (sns_valid),
    .telem_vld  (telem_vld),
    .telem_flit (telem_flit),
    .telem_take (telem_take),
    .throttle   (throttle)
  );

endmodule
