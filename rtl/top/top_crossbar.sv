module top_crossbar
  import sch_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [PORTS-1:0]                    result_valid,
  input  logic [PORTS-1:0][2:0]               result_egress,
  input  logic [PORTS-1:0]                    result_reject,
  input  logic [PORTS-1:0][2:0]               result_class,
  input  logic [PORTS-1:0][LENGTH_BITS-1:0]   result_length,
  input  logic [PORTS-1:0][DEADLINE_BITS-1:0] result_deadline,
  input  logic [PORTS-1:0]                    port_hold,
  output logic [PORTS-1:0]                    taken,
  output logic [PORTS-1:0]                    req_valid,
  output logic [PORTS-1:0]                    req_reject,
  output logic [PORTS-1:0][2:0]               req_ingress,
  output logic [PORTS-1:0][2:0]               req_class,
  output logic [PORTS-1:0][LENGTH_BITS-1:0]   req_length,
  output logic [PORTS-1:0][DEADLINE_BITS-1:0] req_deadline
);

  logic [PORTS-1:0] hold;
  logic [PORTS-1:0] want [PORTS];
  logic [PORTS-1:0] pick [PORTS];
  logic [PORTS-1:0] mask [PORTS];
  logic [PORTS-1:0] pick_reject;
  logic [2:0]       pick_ingress [PORTS];
  logic [2:0]       pick_class [PORTS];
  logic [LENGTH_BITS-1:0]   pick_length [PORTS];
  logic [DEADLINE_BITS-1:0] pick_deadline [PORTS];

  function automatic logic [PORTS-1:0] lowest(input logic [PORTS-1:0] bits);
    return bits & (~bits + PORTS'(1));
  endfunction

  // hold from each partition, registered beside it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= '0;
    end else begin
      hold <= port_hold;
    end
  end

  // round robin per partition
  always_comb begin
    taken = '0;
    for (int target = 0; target < PORTS; target++) begin
      for (int lane = 0; lane < PORTS; lane++) begin
        want[target][lane] = result_valid[lane] && result_egress[lane] == 3'(target) && !hold[target];
      end
      if ((want[target] & mask[target]) != 0) begin
        pick[target] = lowest(want[target] & mask[target]);
      end else begin
        pick[target] = lowest(want[target]);
      end
      taken = taken | pick[target];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int target = 0; target < PORTS; target++) begin
        mask[target] <= '0;
      end
    end else begin
      for (int target = 0; target < PORTS; target++) begin
        if (want[target] != 0) begin
          mask[target] <= ~(pick[target] | (pick[target] - PORTS'(1)));
        end
      end
    end
  end

  // selected lane
  always_comb begin
    for (int target = 0; target < PORTS; target++) begin
      pick_reject[target] = 1'b0;
      pick_ingress[target] = '0;
      pick_class[target] = '0;
      pick_length[target] = '0;
      pick_deadline[target] = '0;
      for (int lane = 0; lane < PORTS; lane++) begin
        pick_reject[target] = pick_reject[target] | (pick[target][lane] & result_reject[lane]);
        pick_ingress[target] = pick_ingress[target] | ({3{pick[target][lane]}} & 3'(lane));
        pick_class[target] = pick_class[target] | ({3{pick[target][lane]}} & result_class[lane]);
        pick_length[target] = pick_length[target] | ({LENGTH_BITS{pick[target][lane]}} & result_length[lane]);
        pick_deadline[target] = pick_deadline[target] | ({DEADLINE_BITS{pick[target][lane]}} & result_deadline[lane]);
      end
    end
  end

  // output register beside each partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
    end else begin
      for (int target = 0; target < PORTS; target++) begin
        req_valid[target] <= want[target] != 0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int target = 0; target < PORTS; target++) begin
      req_reject[target] <= pick_reject[target];
      req_ingress[target] <= pick_ingress[target];
      req_class[target] <= pick_class[target];
      req_length[target] <= pick_length[target];
      req_deadline[target] <= pick_deadline[target];
    end
  end

endmodule
