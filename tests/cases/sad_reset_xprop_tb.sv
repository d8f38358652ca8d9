// ==========================================================================
// sad_reset_xprop_tb.sv
// Unknown control outputs of the cluster netlist after reset
// ==========================================================================

`timescale 1ns/1ps

module sad_reset_xprop_tb #(
  parameter int RESET_CYCLES = 16,
  parameter int CHECK_CYCLES = 128
);

  localparam realtime PERIOD = 0.909ns;
  localparam int      OUTPUTS = 21;

  logic clk;
  logic rst_n;

  // Inputs held low
  logic          low;
  logic [17:0]   scan_in;
  logic [127:0]  request_flit;
  logic [63:0]   response_flit;

  // Outputs
  wire  [17:0]   scan_out;
  wire  [3:0]    msh_req_crd;
  wire  [3:0]    msh_rsp_vld;
  wire  [3:0]    mc_req_vld;
  wire  [3:0]    mc_rsp_crd;
  wire  [3:0][63:0]  msh_rsp_flit;
  wire  [3:0][127:0] mc_req_flit;
  wire           spn_xc_req_vld;
  wire           spn_rs_req_vld;
  wire  [127:0]  spn_xc_req_flit;
  wire  [127:0]  spn_rs_req_flit;
  wire           spn_xc_rsp_crd;
  wire           spn_rs_rsp_crd;
  wire           throttle;

  wire  [OUTPUTS-1:0] control;
  string              control_name [OUTPUTS];
  bit                 reported     [OUTPUTS];
  int                 unknown;

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  sad_cluster u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (low),
    .scan_en         (low),
    .scan_in         (scan_in),
    .scan_out        (scan_out),

    .msh0_req_vld    (low),
    .msh0_req_flit   (request_flit),
    .msh0_req_crd    (msh_req_crd[0]),
    .msh0_rsp_vld    (msh_rsp_vld[0]),
    .msh0_rsp_flit   (msh_rsp_flit[0]),
    .msh0_rsp_crd    (low),
    .mc0_req_vld     (mc_req_vld[0]),
    .mc0_req_flit    (mc_req_flit[0]),
    .mc0_req_crd     (low),
    .mc0_rsp_vld     (low),
    .mc0_rsp_flit    (response_flit),
    .mc0_rsp_crd     (mc_rsp_crd[0]),

    .msh1_req_vld    (low),
    .msh1_req_flit   (request_flit),
    .msh1_req_crd    (msh_req_crd[1]),
    .msh1_rsp_vld    (msh_rsp_vld[1]),
    .msh1_rsp_flit   (msh_rsp_flit[1]),
    .msh1_rsp_crd    (low),
    .mc1_req_vld     (mc_req_vld[1]),
    .mc1_req_flit    (mc_req_flit[1]),
    .mc1_req_crd     (low),
    .mc1_rsp_vld     (low),
    .mc1_rsp_flit    (response_flit),
    .mc1_rsp_crd     (mc_rsp_crd[1]),

    .msh2_req_vld    (low),
    .msh2_req_flit   (request_flit),
    .msh2_req_crd    (msh_req_crd[2]),
    .msh2_rsp_vld    (msh_rsp_vld[2]),
    .msh2_rsp_flit   (msh_rsp_flit[2]),
    .msh2_rsp_crd    (low),
    .mc2_req_vld     (mc_req_vld[2]),
    .mc2_req_flit    (mc_req_flit[2]),
    .mc2_req_crd     (low),
    .mc2_rsp_vld     (low),
    .mc2_rsp_flit    (response_flit),
    .mc2_rsp_crd     (mc_rsp_crd[2]),

    .msh3_req_vld    (low),
    .msh3_req_flit   (request_flit),
    .msh3_req_crd    (msh_req_crd[3]),
    .msh3_rsp_vld    (msh_rsp_vld[3]),
    .msh3_rsp_flit   (msh_rsp_flit[3]),
    .msh3_rsp_crd    (low),
    .mc3_req_vld     (mc_req_vld[3]),
    .mc3_req_flit    (mc_req_flit[3]),
    .mc3_req_crd     (low),
    .mc3_rsp_vld     (low),
    .mc3_rsp_flit    (response_flit),
    .mc3_rsp_crd     (mc_rsp_crd[3]),

    .spn_xc_req_vld  (spn_xc_req_vld),
    .spn_xc_req_flit (spn_xc_req_flit),
    .spn_xc_req_crd  (low),
    .spn_rs_req_vld  (spn_rs_req_vld),
    .spn_rs_req_flit (spn_rs_req_flit),
    .spn_rs_req_crd  (low),
    .spn_xc_rsp_vld  (low),
    .spn_xc_rsp_flit (response_flit),
    .spn_xc_rsp_crd  (spn_xc_rsp_crd),
    .spn_rs_rsp_vld  (low),
    .spn_rs_rsp_flit (response_flit),
    .spn_rs_rsp_crd  (spn_rs_rsp_crd),

    .throttle        (throttle)
  );

  // Control outputs judged
  assign control = {throttle, spn_rs_rsp_crd, spn_xc_rsp_crd, spn_rs_req_vld, spn_xc_req_vld,
                    mc_rsp_crd, mc_req_vld, msh_rsp_vld, msh_req_crd};

  initial begin
    for (int slice = 0; slice < 4; slice++) begin
      control_name[slice]      = $sformatf("msh%0d_req_crd", slice);
      control_name[slice + 4]  = $sformatf("msh%0d_rsp_vld", slice);
      control_name[slice + 8]  = $sformatf("mc%0d_req_vld", slice);
      control_name[slice + 12] = $sformatf("mc%0d_rsp_crd", slice);
    end
    control_name[16] = "spn_xc_req_vld";
    control_name[17] = "spn_rs_req_vld";
    control_name[18] = "spn_xc_rsp_crd";
    control_name[19] = "spn_rs_rsp_crd";
    control_name[20] = "throttle";
  end

  // Cycle n starts at rising edge n. Reset holds cycles 0 to 15, and each
  // cycle is judged at its falling edge.
  initial begin
    low           = 1'b0;
    scan_in       = '0;
    request_flit  = '0;
    response_flit = '0;
    rst_n         = 1'b0;
    unknown       = 0;

    for (int cycle = 0; cycle < RESET_CYCLES + CHECK_CYCLES; cycle++) begin
      @(posedge clk);
      @(negedge clk);

      if (cycle >= RESET_CYCLES - 8) begin
        for (int index = 0; index < OUTPUTS; index++) begin
          if ($isunknown(control[index])) begin
            unknown++;
            if (!reported[index]) begin
              reported[index] = 1'b1;
              $display("UNKNOWN cycle %0d %s %b", cycle, control_name[index], control[index]);
            end
          end
        end
      end

      if (cycle == RESET_CYCLES - 1) begin
        rst_n = 1'b1;
      end
    end

    $display("RESET DONE %0d cycles, %0d unknown", RESET_CYCLES + CHECK_CYCLES, unknown);
    $finish;
  end

endmodule
