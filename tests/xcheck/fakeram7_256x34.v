// Behavioural model for the four-state check. A write replaces the word, where the platform
// model ORs it into the old one, and the read port is unknown in cycles without an access. Icarus
// also refuses the specify block of the platform model.
module fakeram7_256x34 (
  output reg [33:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [33:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [33:0] mem [0:255];

  integer word;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && (^we_in === 1'bx || ^addr_in === 1'bx)) begin
      for (word = 0; word < 256; word = word + 1) begin
        mem[word] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in === 1'b1) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end

    // unknown controls after reset are failures of the check
    if (xcheck_tb.armed && (^ce_in === 1'bx || (ce_in === 1'b1 && (^we_in === 1'bx || ^addr_in === 1'bx)))) begin
      xcheck_tb.report_memory($sformatf("%m"), ce_in, we_in, addr_in);
    end
  end

endmodule
