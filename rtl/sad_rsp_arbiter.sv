// ==========================================================================
// sad_rsp_arbiter.sv
// Round-robin arbiter for the response sources
// ==========================================================================

module sad_rsp_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         enable,
  output logic [N-1:0] grant
);

  logic [N-1:0] last;
  logic [N-1:0] beaten_by [N];

  // Source j beats source i when j comes first counting up from the last
  // grant. The matrix comes from flops alone, which keeps requests short.
  always_comb begin
    for (int i = 0; i < N; i++) begin
      beaten_by[i] = '0;
      for (int j = 0; j < N; j++) begin
        for (int p = 0; p < N; p++) begin
          if ((j - p - 1 + 2 * N) % N < (i - p - 1 + 2 * N) % N) begin
            beaten_by[i][j] = beaten_by[i][j] | last[p];
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      grant[i] = enable && request[i] && ((request & beaten_by[i]) == '0);
    end
  end

  // Last grant, so source 0 leads after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= N'(1) << (N - 1);
    end else if (grant != '0) begin
      last <= grant;
    end
  end

endmodule
