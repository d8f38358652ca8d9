// ==========================================================================
// sad_credit_checker.sv
// Credit protocol checker of one link
// ==========================================================================

module sad_credit_checker
  import sad_pkg::*;
  import sad_tb_pkg::*;
#(
  parameter string PREFIX    = "msh",
  parameter int    SLICE     = -1,
  parameter string SUFFIX    = "_req",
  parameter int    INDEX     = 0,
  parameter bit    DUT_SENDS = 1'b1
) (
  input  logic clk,
  input  logic armed,            // first reset has acted
  input  logic dut_quiet,        // cluster logic certainly in reset
  input  logic dut_rst_n,
  input  logic partner_rst_n,
  input  int   depth,            // receiver queue size
  input  logic vld,
  input  logic crd
);

  timeunit 1ns;
  timeprecision 1ps;

  string name;
  int    count;
  int    since_release;
  int run;
  bit first_seen;
  bit late_reported;

  initial begin
    name = (SLICE < 0) ? {PREFIX, SUFFIX} : $sformatf("%s%0d%s", PREFIX, SLICE, SUFFIX);
  end

  always @(posedge clk) begin
    if (!armed) begin
      count         = 0;
      since_release = 0;
      run           = 0;
      first_seen    = 1'b0;
      late_reported = 1'b0;
    end else begin

      // Cluster outputs while its logic is in reset
      if (dut_quiet) begin
        if (DUT_SENDS && vld) begin
          fail($sformatf("%s valid while the cluster is in reset", name));
        end
        if (!DUT_SENDS && crd) begin
          fail($sformatf("%s credit while the cluster is in reset", name));
        end
      end

      // Credits held by the sender
      if (!dut_rst_n || !partner_rst_n) begin
        count = 0;
      end else begin
        if (vld && count == 0) begin
          fail($sformatf("%s flit sent without a credit", name));
        end
        count = count + int'(crd) - int'(vld);
        if (count > depth) begin
          fail($sformatf("%s sender holds %0d credits, receiver queue has %0d", name, count, depth));
        end
        if (count < 0) begin
          count = 0;
        end
      end

      // Cluster credit return after reset: 16 cycles of wait, then the full
      // count on consecutive cycles
      if (!DUT_SENDS) begin
        if (!dut_rst_n) begin
          since_release = 0;
          run           = 0;
          first_seen    = 1'b0;
          late_reported = 1'b0;
        end else begin
          if (!first_seen) begin
            if (crd) begin
              if (since_release < CREDIT_WAIT) begin
                fail($sformatf("%s first credit %0d cycles after rst_n rose, before the %0d-cycle wait",
                               name, since_release, CREDIT_WAIT));
              end
              first_seen = 1'b1;
              run        = 1;
            end else if (since_release > CREDIT_WAIT + 8 && !late_reported) begin
              fail($sformatf("%s no credit %0d cycles after rst_n rose", name, since_release));
              late_reported = 1'b1;
            end
          end else if (run < depth) begin
            if (crd) begin
              run++;
            end else begin
              fail($sformatf("%s returned %0d of %0d credits after reset, then paused", name, run, depth));
              run = depth;
            end
          end
          since_release++;
        end
      end
      link_count[INDEX] = count;
      link_depth[INDEX] = depth;
    end
  end

endmodule
