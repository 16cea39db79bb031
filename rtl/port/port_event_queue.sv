module port_event_queue
  import sch_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  grant,
  input  logic [2:0]            grant_class,
  input  logic [2:0]            grant_ingress,
  input  logic                  grant_express,
  input  logic                  reject_valid,
  input  logic [2:0]            reject_ingress,
  input  logic [2:0]            reject_class,
  input  logic                  overrun_valid,
  input  logic [2:0]            overrun_ingress,
  input  logic [2:0]            overrun_class,
  input  logic [1:0]            status_in_flight,
  output logic [EVENT_BITS-1:0] gnt_event,
  output logic                  req_hold,
  output logic                  status_allowed
);

  // entry: overrun flag, ingress, class
  logic [7:0][6:0] queue;
  logic [2:0]      write_pointer;
  logic [2:0]      read_pointer;
  logic [3:0]      used;
  logic [4:0]      sequence_count;

  logic [6:0] first_entry;
  logic [1:0] writes;
  logic       pop;

  assign first_entry = reject_valid ? {1'b0, reject_ingress, reject_class} : {1'b1, overrun_ingress, overrun_class};
  assign writes = 2'(reject_valid) + 2'(overrun_valid);
  assign pop = !grant && used != 4'd0;

  always_ff @(posedge clk) begin
    if (writes != 2'd0) begin
      queue[write_pointer] <= first_entry;
    end
    if (writes == 2'd2) begin
      queue[write_pointer + 3'd1] <= {1'b1, overrun_ingress, overrun_class};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      used <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(writes);
      read_pointer <= read_pointer + 3'(pop);
      used <= used + 4'(writes) - 4'(pop);
    end
  end

  // grant lane, a grant goes out in the cycle after it is made
  logic [6:0] head_entry;
  logic [1:0] head_kind;

  assign head_entry = queue[read_pointer];
  assign head_kind = head_entry[6] ? EVENT_OVERRUN : EVENT_REJECT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_event <= '0;
      sequence_count <= '0;
    end else if (grant) begin
      gnt_event <= {sequence_count, grant_express, grant_class, grant_ingress, EVENT_GRANT, 1'b1};
      sequence_count <= sequence_count + 5'd1;
    end else if (pop) begin
      gnt_event <= {sequence_count, 1'b0, head_entry[2:0], head_entry[5:3], head_kind, 1'b1};
      sequence_count <= sequence_count + 5'd1;
    end else begin
      gnt_event <= '0;
    end
  end

  // Places are counted after this cycle's writes, with status words still in the retire pipeline as
  // taken and pops ignored. The crossbar can deliver five more requests once the hold is decided
  // (one on the pins now and four after the hold rises), so the hold is set below six free places and
  // status words are read only with seven free. Both flags are held during reset.
  logic [3:0] taken;

  assign taken = used + 4'(writes) + 4'(status_in_flight);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_hold <= 1'b1;
      status_allowed <= 1'b0;
    end else begin
      req_hold <= taken > 4'd2;
      status_allowed <= taken < 4'd2;
    end
  end

endmodule
