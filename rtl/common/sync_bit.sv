module sync_bit #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_first <= RESET_VALUE;
      stage_second <= RESET_VALUE;
    end else begin
      stage_first <= data_in;
      stage_second <= stage_first;
    end
  end

  assign data_out = stage_second;

endmodule
