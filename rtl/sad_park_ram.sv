// ==========================================================================
// sad_park_ram.sv
// Parking SRAM wrapper, 32 x 46
// ==========================================================================

module sad_park_ram (
  input  logic        clk,
  input  logic        write_en,
  input  logic [4:0]  write_addr,
  input  logic [45:0] write_data,
  input  logic        read_en,
  input  logic [4:0]  read_addr,
  output logic [45:0] read_data
);

  fakeregfile_32x46 u_macro (
    .rdata_out (read_data),
    .wdata_in  (write_data),
    .raddr_in  (read_addr),
    .waddr_in  (write_addr),
    .wmask_in  ({46{1'b1}}),
    .wen_in    (write_en),
    .ren_in    (read_en),
    .wclk      (clk),
    .rclk      (clk)
  );

endmodule
