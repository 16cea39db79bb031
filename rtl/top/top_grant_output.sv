module top_grant_output
  import sch_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [PORTS-1:0][EVENT_BITS-1:0] port_event,
  input  logic [PORTS-1:0]                 credit,
  output logic [PORTS*16-1:0]              gnt_data
);

  // north output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_data <= '0;
    end else begin
      for (int lane = 0; lane < PORTS; lane++) begin
        gnt_data[16*lane +: 16] <= {credit[lane], port_event[lane]};
      end
    end
  end

endmodule
