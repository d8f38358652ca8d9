// ==========================================================================
// sad_response_path.sv
// Response queues, tracker, park port and mesh arbiter
// ==========================================================================

module sad_response_path
  import sad_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // MC response in
  input  logic                  mc_rsp_vld,
  input  logic [RSP_W-1:0]      mc_rsp_flit,
  output logic                  mc_rsp_crd,

  // Spine response in
  input  logic                  spn_rsp_vld,
  input  logic [RSP_W-1:0]      spn_rsp_flit,
  output logic                  spn_rsp_crd,

  // Mesh response out
  output logic                  msh_rsp_vld,
  output logic [RSP_W-1:0]      msh_rsp_flit,
  input  logic                  msh_rsp_crd,

  // Tag allocation and error responses from P4
  input  logic                  alloc_vld,
  input  logic [ID_W-1:0]       alloc_id,
  output logic [TAG_W-1:0]      alloc_tag,
  input  logic                  err_vld,
  input  logic                  err_ordered,
  input  logic [ID_W-1:0]       err_id,
  input  logic [TAG_W-1:0]      err_tag,

  // Free entries for admission
  output logic [5:0]            tracker_free,
  output logic [3:0]            error_free
);

  // Source numbers of the two arbiters
  localparam int MESH_MC  = 0;
  localparam int MESH_SPN = 1;
  localparam int MESH_REL = 2;
  localparam int MESH_ERR = 3;
  localparam int PARK_MC  = 0;
  localparam int PARK_SPN = 1;
  localparam int PARK_ERR = 2;

  logic [TRACKER_DEPTH-1:0] send_ok;
  logic [3:0]               mesh_request;
  logic [3:0]               mesh_grant;
  logic [2:0]               park_request;
  logic [2:0]               park_grant;
  logic                     mesh_credit;
  logic                     mesh_send;

  // ========================================================================
  // MC and spine response queues
  // ========================================================================

  logic             mc_head_vld;
  logic             mc_ordered;
  logic [TAG_W-1:0] mc_tag;
  logic [RSP_W-1:0] mc_flit;
  logic             mc_pop;
  logic             mc_ok;

  sad_rsp_queue u_mc_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .rsp_vld      (mc_rsp_vld),
    .rsp_flit     (mc_rsp_flit),
    .rsp_crd      (mc_rsp_crd),
    .pop          (mc_pop),
    .head_vld     (mc_head_vld),
    .head_ordered (mc_ordered),
    .head_tag     (mc_tag),
    .head_flit    (mc_flit)
  );

  assign mc_ok = send_ok[mc_tag];

  logic             spn_head_vld;
  logic             spn_ordered;
  logic [TAG_W-1:0] spn_tag;
  logic [RSP_W-1:0] spn_flit;
  logic             spn_pop;
  logic             spn_ok;

  sad_rsp_queue u_spn_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .rsp_vld      (spn_rsp_vld),
    .rsp_flit     (spn_rsp_flit),
    .rsp_crd      (spn_rsp_crd),
    .pop          (spn_pop),
    .head_vld     (spn_head_vld),
    .head_ordered (spn_ordered),
    .head_tag     (spn_tag),
    .head_flit    (spn_flit)
  );

  assign spn_ok = send_ok[spn_tag];

  // ========================================================================
  // Error-response queue
  // ========================================================================

  logic             err_head_vld;
  logic             err_head_ordered;
  logic [TAG_W-1:0] err_head_tag;
  logic [ID_W-1:0]  err_head_id;
  logic [RSP_W-1:0] err_flit;
  logic             err_pop;
  logic             err_ok;

  // An unordered request carries tag 0, and so does its error response
  sad_rsp_order_queue #(
    .DEPTH (ERR_DEPTH)
  ) u_err_order_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (err_vld),
    .push_ordered (err_ordered),
    .push_tag     (err_ordered ? err_tag : TAG_W'(0)),
    .pop          (err_pop),
    .head_vld     (err_head_vld),
    .head_ordered (err_head_ordered),
    .head_tag     (err_head_tag)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  sad_fifo #(
    .WIDTH (ID_W),
    .DEPTH (ERR_DEPTH)
  ) u_err_id_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (err_vld),
    .push_data (err_id),
    .pop       (err_pop),
    .head_vld  (),
    .head_data (err_head_id),
    .count     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign err_flit = {PARK_W'(0), 2'b00, err_head_id, err_head_tag, err_head_ordered, OPC_ERR};
  assign err_ok   = send_ok[err_head_tag];

  // Kept apart from the queue count so that admission sees a flop. The
  // late pop selects between two sums formed in advance.
  logic [3:0] error_free_kept;

  assign error_free_kept = error_free - 4'(err_vld);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_free <= 4'(ERR_DEPTH);
    end else if (err_pop) begin
      error_free <= error_free_kept + 1'b1;
    end else begin
      error_free <= error_free_kept;
    end
  end

  // ========================================================================
  // Tracker
  // ========================================================================

  logic              done_vld;
  logic [TAG_W-1:0]  done_tag;
  logic              park_vld;
  logic [TAG_W-1:0]  park_tag;
  logic              park_error;
  logic [PARK_W-1:0] park_payload;
  logic              release_vld;
  logic [RSP_W-1:0]  release_flit;
  logic              release_take;

  sad_tracker u_tracker (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .alloc_vld    (alloc_vld),
    .alloc_id     (alloc_id),
    .alloc_tag    (alloc_tag),
    .free_count   (tracker_free),
    .send_ok      (send_ok),
    .park_vld     (park_vld),
    .park_tag     (park_tag),
    .park_error   (park_error),
    .park_payload (park_payload),
    .done_vld     (done_vld),
    .done_tag     (done_tag),
    .release_vld  (release_vld),
    .release_flit (release_flit),
    .release_take (release_take)
  );

  // ========================================================================
  // Park port
  // ========================================================================

  // An ordered head whose entry may not send yet is parked at its tag
  assign park_request[PARK_MC]  = mc_head_vld  && mc_ordered       && !mc_ok;
  assign park_request[PARK_SPN] = spn_head_vld && spn_ordered      && !spn_ok;
  assign park_request[PARK_ERR] = err_head_vld && err_head_ordered && !err_ok;

  sad_rsp_arbiter #(
    .N (3)
  ) u_park_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (park_request),
    .enable  (1'b1),
    .grant   (park_grant)
  );

  assign park_vld = (park_grant != '0);

  assign park_tag = ({TAG_W{park_grant[PARK_MC]}}  & mc_tag)
                  | ({TAG_W{park_grant[PARK_SPN]}} & spn_tag)
                  | ({TAG_W{park_grant[PARK_ERR]}} & err_head_tag);

  // The park port carries opcode bit 0 only, so a parked opcode 2 or 3
  // leaves as 0 or 1
  assign park_error = (park_grant[PARK_MC]  && mc_flit[RS_OPC_LSB])
                   || (park_grant[PARK_SPN] && spn_flit[RS_OPC_LSB])
                   || park_grant[PARK_ERR];

  assign park_payload = ({PARK_W{park_grant[PARK_MC]}}  & mc_flit[RS_PAYLOAD_MSB:RS_PAYLOAD_LSB])
                      | ({PARK_W{park_grant[PARK_SPN]}} & spn_flit[RS_PAYLOAD_MSB:RS_PAYLOAD_LSB]);

  // ========================================================================
  // Mesh response arbiter
  // ========================================================================

  assign mesh_request[MESH_MC]  = mc_head_vld  && (!mc_ordered       || mc_ok);
  assign mesh_request[MESH_SPN] = spn_head_vld && (!spn_ordered      || spn_ok);
  assign mesh_request[MESH_REL] = release_vld;
  assign mesh_request[MESH_ERR] = err_head_vld && (!err_head_ordered || err_ok);

  /* verilator lint_off PINCONNECTEMPTY */
  sad_credit_count u_mesh_credit (
    .clk       (clk),
    .rst_n     (rst_n),
    .credit    (msh_rsp_crd),
    .spend     (mesh_send),
    .available (mesh_credit),
    .count     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  sad_rsp_arbiter #(
    .N (4)
  ) u_mesh_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (mesh_request),
    .enable  (mesh_credit),
    .grant   (mesh_grant)
  );

  // Taken from the requests, which settle before the grant
  assign mesh_send    = mesh_credit && (mesh_request != '0);
  assign release_take = mesh_grant[MESH_REL];

  // A granted ordered head frees its tracker entry
  assign done_vld = (mesh_grant[MESH_MC]  && mc_ordered)
                 || (mesh_grant[MESH_SPN] && spn_ordered)
                 || (mesh_grant[MESH_ERR] && err_head_ordered);

  assign done_tag = ({TAG_W{mesh_grant[MESH_MC]}}  & mc_tag)
                  | ({TAG_W{mesh_grant[MESH_SPN]}} & spn_tag)
                  | ({TAG_W{mesh_grant[MESH_ERR]}} & err_head_tag);

  // Queue pops
  assign mc_pop  = mesh_grant[MESH_MC]  || park_grant[PARK_MC];
  assign spn_pop = mesh_grant[MESH_SPN] || park_grant[PARK_SPN];
  assign err_pop = mesh_grant[MESH_ERR] || park_grant[PARK_ERR];

  // ========================================================================
  // Mesh response output register
  // ========================================================================

  logic [RSP_W-1:0] send_flit;

  // Every source already has the slice field at zero
  assign send_flit = ({RSP_W{mesh_grant[MESH_MC]}}  & mc_flit)
                   | ({RSP_W{mesh_grant[MESH_SPN]}} & spn_flit)
                   | ({RSP_W{mesh_grant[MESH_REL]}} & release_flit)
                   | ({RSP_W{mesh_grant[MESH_ERR]}} & err_flit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msh_rsp_vld <= 1'b0;
    end else begin
      msh_rsp_vld <= mesh_send;
    end
  end

  always_ff @(posedge clk) begin
    msh_rsp_flit <= send_flit;
  end

endmodule
