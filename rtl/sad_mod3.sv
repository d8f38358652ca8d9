// ==========================================================================
// sad_mod3.sv
// Residue modulo 3, balanced tree
// ==========================================================================

module sad_mod3 #(
  parameter int WIDTH = 46
) (
  input  logic [WIDTH-1:0] value,
  output logic [1:0]       residue
);

  localparam int DIGITS = (WIDTH + 1) / 2;
  localparam int LEAVES = 1 << $clog2(DIGITS);

  // Residues are coded 0, 1, 2 as 2'b00, 2'b01, 2'b10
  function automatic logic [1:0] add_mod3(logic [1:0] a, logic [1:0] b);
    logic a_zero;
    logic b_zero;
    a_zero = !a[1] && !a[0];
    b_zero = !b[1] && !b[0];
    add_mod3[0] = (a_zero && b[0]) || (a[0] && b_zero) || (a[1] && b[1]);
    add_mod3[1] = (a_zero && b[1]) || (a[1] && b_zero) || (a[0] && b[0]);
  endfunction

  logic [2*DIGITS-1:0] padded;
  logic [1:0]          node [2*LEAVES-1] /* verilator split_var */;

  assign padded = (2 * DIGITS)'(value);

  // Base-4 digits, each already reduced since 4 = 1 mod 3
  for (genvar digit = 0; digit < LEAVES; digit++) begin : g_leaf
    if (digit < DIGITS) begin : g_digit
      logic high;
      logic low;
      assign high = padded[2*digit+1];
      assign low  = padded[2*digit];
      assign node[LEAVES-1+digit] = {high && !low, low && !high};
    end else begin : g_pad
      assign node[LEAVES-1+digit] = 2'b00;
    end
  end

  // Sum of digits
  for (genvar index = 0; index < LEAVES - 1; index++) begin : g_node
    assign node[index] = add_mod3(node[2*index+1], node[2*index+2]);
  end

  assign residue = node[0];

endmodule
