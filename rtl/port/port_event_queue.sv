module port_event_queue
  import sch_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  grant,
  input  logic [2:0]            grant_class,
  input  logic [2:0]            grant_ingress,
  input  logic                  grant_express,
  input  logic                  answer_valid,
  input  logic                  answer_drop,
  input  logic [2:0]            answer_ingress,
  input  logic [2:0]            answer_class,
  input  logic                  overrun_valid,
  input  logic [2:0]            overrun_ingress,
  input  logic [2:0]            overrun_class,
  input  logic [1:0]            status_in_flight,
  output logic [EVENT_BITS-1:0] gnt_event,
  output logic                  req_hold,
  output logic                  status_allowed
);

  // entry: kind, ingress, class
  logic [7:0][7:0] queue;
  logic [2:0]      write_pointer;
  logic [2:0]      read_pointer;
  logic [3:0]      used;
  logic [4:0]      sequence_count;

  logic [7:0] answer_entry;
  logic [7:0] overrun_entry;
  logic [1:0] writes;
  logic       pop;

  assign answer_entry = {answer_drop ? EVENT_DROP : EVENT_REJECT, answer_ingress, answer_class};
  assign overrun_entry = {EVENT_OVERRUN, overrun_ingress, overrun_class};
  assign writes = 2'(answer_valid) + 2'(overrun_valid);
  assign pop = !grant && used != 4'd0;

  always_ff @(posedge clk) begin
    if (answer_valid) begin
      queue[write_pointer] <= answer_entry;
    end
    if (overrun_valid) begin
      queue[write_pointer + 3'(answer_valid)] <= overrun_entry;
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
  logic [7:0] head_entry;

  assign head_entry = queue[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_event <= '0;
      sequence_count <= '0;
    end else if (grant) begin
      gnt_event <= {sequence_count, grant_express, grant_class, grant_ingress, EVENT_GRANT, 1'b1};
      sequence_count <= sequence_count + 5'd1;
    end else if (pop) begin
      gnt_event <= {sequence_count, 1'b0, head_entry[2:0], head_entry[5:3], head_entry[7:6], 1'b1};
      sequence_count <= sequence_count + 5'd1;
    end else begin
      gnt_event <= '0;
    end
  end

  // the crossbar can still deliver five requests once the hold is decided, one on the pins and four
  // after the hold rises. places are counted after this cycle's writes with status words in the retire
  // pipeline taken. status words are read only with seven free places, and the hold is set whenever a
  // read is refused, so that a stream of rejects cannot keep the status words out
  logic [3:0] taken;

  assign taken = used + 4'(writes) + 4'(status_in_flight);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_hold <= 1'b1;
      status_allowed <= 1'b0;
    end else begin
      req_hold <= taken >= 4'd2;
      status_allowed <= taken < 4'd2;
    end
  end

endmodule
