module port_request_input
  import sch_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       time_step,
  input  logic                       req_valid,
  input  logic                       req_reject,
  input  logic [2:0]                 req_ingress,
  input  logic [2:0]                 req_class,
  input  logic [LENGTH_BITS-1:0]     req_length,
  input  logic [DEADLINE_BITS-1:0]   req_deadline,
  input  logic                       req_unchecked,
  input  logic                       cfg_preempt,
  input  logic [CLASSES-1:0]         cfg_express_mask,
  input  logic [15:0]                cfg_ns_per_byte,
  input  logic [5:0]                 cfg_wire_overhead,
  input  logic [CLASSES*INGRESS-1:0] slot_valid,
  output logic                       write_valid,
  output logic [5:0]                 write_slot,
  output logic [LENGTH_BITS:0]       write_wire,
  output logic [DEADLINE_BITS-1:0]   write_deadline,
  output logic [15:0]                write_transmit,
  output logic                       write_express,
  output logic                       write_unchecked,
  output logic                       answer_valid,
  output logic                       answer_drop,
  output logic [2:0]                 answer_ingress,
  output logic [2:0]                 answer_class,
  output logic [15:0]                drop_count
);

  logic                     request_valid;
  logic                     request_reject;
  logic [2:0]               request_ingress;
  logic [2:0]               request_class;
  logic [LENGTH_BITS-1:0]   request_length;
  logic [DEADLINE_BITS-1:0] request_deadline;
  logic                     request_unchecked;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_reject <= req_reject;
    request_ingress <= req_ingress;
    request_class <= req_class;
    request_length <= req_length;
    request_deadline <= req_deadline;
    request_unchecked <= req_unchecked;
  end

  // wire time of the overhead bytes, kept apart so that the product below needs no adder in front
  logic [21:0] overhead_time;

  always_ff @(posedge clk) begin
    overhead_time <= 22'(cfg_wire_overhead) * 22'(cfg_ns_per_byte);
  end

  // the head is computed in one cycle and written in the next, so the request still in that stage
  // also counts as an occupied slot
  logic [5:0] request_slot;
  logic       slot_busy;
  logic       accept;
  logic       drop;

  assign request_slot = {request_class, request_ingress};
  assign slot_busy = slot_valid[request_slot] || (write_valid && write_slot == request_slot);
  assign accept = request_valid && !request_reject && !slot_busy;
  assign drop = request_valid && !request_reject && slot_busy;
  assign answer_valid = request_valid && (request_reject || slot_busy);
  assign answer_drop = !request_reject;
  assign answer_ingress = request_ingress;
  assign answer_class = request_class;

  // transmit time in ns, 4.12 product shifted down, saturated at 16 bits
  logic [30:0] wire_time;

  assign wire_time = 31'(request_length) * 31'(cfg_ns_per_byte) + 31'(overhead_time);

  // head write register. a step in this cycle misses the head table's marking, so it marks the head here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    write_slot <= request_slot;
    write_transmit <= (wire_time[30:28] != 3'd0) ? 16'hFFFF : wire_time[27:12];
    write_wire <= (LENGTH_BITS + 1)'(request_length) + (LENGTH_BITS + 1)'(cfg_wire_overhead);
    write_deadline <= request_deadline;
    write_express <= cfg_preempt && cfg_express_mask[request_class];
    write_unchecked <= request_unchecked || time_step;
  end

  // drop counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (drop && drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

endmodule
