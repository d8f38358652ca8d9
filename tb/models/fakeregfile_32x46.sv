// ==========================================================================
// fakeregfile_32x46.sv
// Two-port register file model, 32 x 46
// ==========================================================================

module fakeregfile_32x46 (
  output reg  [45:0] rdata_out,
  input  wire [45:0] wdata_in,
  input  wire [4:0]  raddr_in,
  input  wire [4:0]  waddr_in,
  input  wire [45:0] wmask_in,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire        wclk,
  input  wire        rclk
);

  reg [45:0] mem [0:31];

  // Read port. The output is valid only in the cycle after a read, so a
  // cycle without a read leaves it unknown.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= {46{1'bx}};
    end
  end

  // Write port, per-bit mask
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

endmodule
