module port_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [47:0] dividend,
  input  logic [31:0] divisor,
  output logic        done,
  output logic [31:0] remainder
);

  logic [47:0] dividend_shift;
  logic [31:0] divisor_held;
  logic [31:0] partial;
  logic [5:0]  count;
  logic        busy;
  logic [32:0] shifted;
  logic [31:0] difference;
  logic        fits;

  // restoring division, one quotient bit a cycle
  assign shifted = {partial, dividend_shift[47]};
  assign fits = shifted >= {1'b0, divisor_held};
  assign difference = shifted[31:0] - divisor_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dividend_shift <= '0;
      divisor_held <= '0;
      partial <= '0;
      count <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      dividend_shift <= dividend;
      divisor_held <= divisor;
      partial <= '0;
      count <= 6'd48;
      busy <= 1'b1;
      done <= 1'b0;
    end else if (busy) begin
      dividend_shift <= {dividend_shift[46:0], 1'b0};
      partial <= fits ? difference : shifted[31:0];
      count <= count - 6'd1;
      busy <= count != 6'd1;
      done <= count == 6'd1;
    end else begin
      done <= 1'b0;
    end
  end

  assign remainder = partial;

endmodule
