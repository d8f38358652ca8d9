// ==========================================================================
// sad_ingress.sv
// Mesh request queue, admission and address copies
// ==========================================================================

module sad_ingress
  import sad_pkg::*;
#(
  parameter int COPIES    = 4,
  parameter int REQUEST_W = 110
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Mesh request link
  input  logic                      msh_req_vld,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REQ_W-1:0]          msh_req_flit,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                      msh_req_crd,

  // Requests further down the pipeline
  input  logic [4:2]                stage_vld,
  input  logic [4:2]                stage_ordered,

  // Room behind the pipeline, all state at the start of the cycle
  input  logic [3:0]                mc_count,
  input  logic [3:0]                spine_count,
  input  logic [5:0]                tracker_free,
  input  logic [3:0]                error_free,
  input  logic                      commit_pending,

  // P1 request
  output logic                      p1_vld,
  output logic [REQUEST_W-1:0]      p1_request,
  output logic [RANGE_W-1:0]        p1_line_copy [COPIES]
);

  localparam int LINE_HIGH_LSB = LINE_W - RANGE_W;

  logic [REQUEST_W-1:0] arriving;
  logic [REQUEST_W-1:0] queued;
  logic [REQUEST_W-1:0] head;
  logic                 queue_vld;
  logic [2:0]           in_flight;
  logic [2:0]           ordered_in_flight;
  logic                 room_unordered;
  logic                 room_ordered;
  logic                 room_queued;
  logic                 room_arriving;
  logic                 bypass;
  logic                 admit;
  logic                 push;
  logic                 pop;
  logic                 p1_clk;

  // Fields set by the slice are dropped here, so the payload sits right
  // above the attribute byte for the rest of the pipeline.
  assign arriving = {msh_req_flit[RQ_PAYLOAD_MSB:RQ_PAYLOAD_LSB], msh_req_flit[RQ_ATTR_MSB:0]};

  // Admission
  assign in_flight         = 3'(p1_vld) + 3'(stage_vld[2]) + 3'(stage_vld[3]) + 3'(stage_vld[4]);
  assign ordered_in_flight = 3'(p1_vld && p1_request[RQ_ORDERED]) + 3'(stage_vld[2] && stage_ordered[2])
                           + 3'(stage_vld[3] && stage_ordered[3]) + 3'(stage_vld[4] && stage_ordered[4]);

  assign room_unordered = (mc_count + 4'(in_flight) < 4'(EGRESS_DEPTH))
                       && (spine_count + 4'(in_flight) < 4'(EGRESS_DEPTH))
                       && (error_free > 4'(in_flight))
                       && !commit_pending;
  assign room_ordered   = room_unordered && tracker_free > 6'(ordered_in_flight);

  // Queue, bypassed when empty
  // The arriving flit gets its own room select so that the late pin input
  // passes few gates before the queue's write gates.
  assign room_queued   = queued[RQ_ORDERED] ? room_ordered : room_unordered;
  assign room_arriving = arriving[RQ_ORDERED] ? room_ordered : room_unordered;
  assign pop           = queue_vld && room_queued;
  assign bypass        = !queue_vld && msh_req_vld && room_arriving;
  assign admit         = pop || bypass;
  assign push          = msh_req_vld && !bypass;
  assign head          = queue_vld ? queued : arriving;

  sad_fifo #(
    .WIDTH (REQUEST_W),
    .DEPTH (INGRESS_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (arriving),
    .pop       (pop),
    .head_vld  (queue_vld),
    .head_data (queued),
    /* verilator lint_off PINCONNECTEMPTY */
    .count     ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // The P1 register is the queue's head entry, so its credit returns when
  // the request moves on from it
  sad_credit_return #(
    .DEPTH (INGRESS_DEPTH)
  ) u_credit (
    .clk         (clk),
    .rst_n       (rst_n),
    .entry_freed (p1_vld),
    .credit      (msh_req_crd)
  );

  // P1 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_vld <= 1'b0;
    end else begin
      p1_vld <= admit;
    end
  end

  sad_clock_gate u_p1_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (admit),
    .scan_en (scan_en),
    .gclk    (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1_request <= head;
  end

  // One copy of the rule address bits per comparator group. The keep
  // attribute stops synthesis from merging the copies back into one.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    (* keep *)
    always_ff @(posedge p1_clk) begin
      p1_line_copy[copy] <= head[LINE_W-1:LINE_HIGH_LSB];
    end
  end

endmodule
