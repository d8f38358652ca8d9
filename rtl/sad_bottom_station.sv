// ==========================================================================
// sad_bottom_station.sv
// Spine request arbiter and pin register for one agent
// ==========================================================================

module sad_bottom_station
  import sad_pkg::*;
#(
  parameter bit RS_LINK = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Slice spine requests
  input  logic [3:0]            slice_vld,
  input  logic [3:0][REQ_W-1:0] slice_flit,
  output logic [3:0]            slice_crd,

  // Telemetry packet, XC link only
  input  logic                  telem_vld,
  input  logic [REQ_W-1:0]      telem_flit,
  output logic                  telem_take,

  // Agent request link
  output logic                  out_vld,
  output logic [REQ_W-1:0]      out_flit,
  input  logic                  out_crd
);

  localparam int SOURCES = RS_LINK ? 4 : 5;

  logic [3:0]                      route_here;
  logic [3:0]                      head_vld;
  logic [3:0][REQ_W-1:0]           head_flit;
  logic [SOURCES-1:0]              request;
  logic [SOURCES-1:0][REQ_W-1:0]   candidate;
  logic [SOURCES-1:0]              priority_mask;
  logic [SOURCES-1:0]              next_mask;
  logic [SOURCES-1:0]              blocked;
  logic [SOURCES-1:0][SOURCES-1:0] ahead;
  logic [SOURCES-1:0]              grant;
  logic                            granting;
  logic                            agent_ready;
  logic [CREDIT_W-1:0]             agent_credits;
  logic [REQ_W-1:0]                selected;

  // Per-slice queues with a straight path when empty
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic [2:0] count;

    assign route_here[slice] = slice_vld[slice] && (slice_flit[slice][RQ_RS] == RS_LINK);

    sad_fifo #(
      .WIDTH (REQ_W),
      .DEPTH (STATION_DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (route_here[slice] && !(grant[slice] && !head_vld[slice])),
      .push_data (slice_flit[slice]),
      .pop       (grant[slice] && head_vld[slice]),
      .head_vld  (head_vld[slice]),
      .head_data (head_flit[slice]),
      .count     (count)
    );

    sad_credit_return #(
      .DEPTH (STATION_DEPTH)
    ) u_credit (
      .clk         (clk),
      .rst_n       (rst_n),
      .entry_freed (grant[slice]),
      .credit      (slice_crd[slice])
    );

    // Slice number stamped, telemetry mark cleared
    always_comb begin
      candidate[slice] = head_vld[slice] ? head_flit[slice] : slice_flit[slice];
      candidate[slice][RQ_SLICE_MSB:RQ_SLICE_LSB] = 2'(slice);
      candidate[slice][RQ_TELEM] = 1'b0;
    end

    assign request[slice] = (head_vld[slice] || route_here[slice]) && agent_ready;
  end

  if (RS_LINK) begin : g_no_telemetry
    assign telem_take = 1'b0;
  end else begin : g_telemetry
    assign request[4]   = telem_vld && agent_ready;
    assign candidate[4] = telem_flit;
    assign telem_take   = grant[4];
  end

  // Agent credits
  sad_credit_count u_agent_credit (
    .clk       (clk),
    .rst_n     (rst_n),
    .credit    (out_crd),
    .spend     (granting),
    .available (agent_ready),
    .count     (agent_credits)
  );

  // Rotating priority, sources above the last grant first. The order of
  // the sources is decoded from registers alone, which keeps the slice
  // requests a few gates from the pin register.
  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      blocked[source] = 1'b0;
      for (int other = 0; other < SOURCES; other++) begin
        if (other != source) begin
          blocked[source] = blocked[source] || (request[other] && ahead[other][source]);
        end
      end
    end
  end

  always_comb begin
    for (int first = 0; first < SOURCES; first++) begin
      for (int second = 0; second < SOURCES; second++) begin
        ahead[first][second] = (priority_mask[first] && !priority_mask[second])
                            || ((priority_mask[first] == priority_mask[second]) && first < second);
      end
    end
  end

  assign grant    = request & ~blocked;
  assign granting = request != '0;

  always_comb begin
    next_mask = '0;
    for (int source = 1; source < SOURCES; source++) begin
      next_mask[source] = next_mask[source - 1] || grant[source - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (granting) begin
      priority_mask <= next_mask;
    end
  end

  // Pin register, loaded every cycle so that idle cycles carry zeros
  always_comb begin
    selected = '0;
    for (int source = 0; source < SOURCES; source++) begin
      selected = selected | ({REQ_W{grant[source]}} & candidate[source]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_vld <= 1'b0;
    end else begin
      out_vld <= granting;
    end
    out_flit <= selected;
  end

endmodule
