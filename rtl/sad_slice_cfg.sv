// ==========================================================================
// sad_slice_cfg.sv
// Configuration bus register, identity and commit timing
// ==========================================================================

module sad_slice_cfg
  import sad_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Broadcast bus at the pins
  input  logic                  cfg_vld,
  input  logic                  cfg_commit,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [CFG_DATA_W-1:0] cfg_data,

  // Registered write
  output logic                  write_vld,
  output logic [CFG_ADDR_W-1:0] write_addr,
  output logic [CFG_DATA_W-1:0] write_data,

  // Target-list SRAM write port
  output logic                  target_write_en,
  output logic [6:0]            target_write_addr,

  // Commit
  output logic                  commit_pending,
  output logic                  commit_apply,
  output logic                  active_half,

  // Slice identity
  output logic [2:0]            slice_socket,
  output logic [1:0]            slice_cluster
);

  // Bus register at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_vld <= 1'b0;
    end else begin
      write_vld <= cfg_vld && !cfg_commit;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= cfg_addr;
    write_data <= cfg_data;
  end

  // Commit sequence
  // A commit is applied two edges after the pins, and the cycle in between
  // blocks admission so that P1 is empty at the commit edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      commit_apply   <= 1'b0;
      active_half    <= 1'b0;
    end else begin
      commit_pending <= cfg_commit;
      commit_apply   <= commit_pending;
      if (commit_apply) begin
        active_half <= !active_half;
      end
    end
  end

  // Shadow half of the target list
  assign target_write_en   = write_vld && write_addr[CFG_ADDR_W-1:6] == CFG_TARGET_BASE[CFG_ADDR_W-1:6];
  assign target_write_addr = {!active_half, write_addr[5:0]};

  // Slice identity
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_socket  <= '0;
      slice_cluster <= '0;
    end else if (write_vld && write_addr == CFG_IDENTITY) begin
      slice_socket  <= write_data[2:0];
      slice_cluster <= write_data[4:3];
    end
  end

endmodule
