module top_crossbar
  import sch_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [PORTS-1:0][2:0]               head_egress,
  input  logic [PORTS-1:0][LENGTH_BITS-1:0]   head_length,
  input  logic [PORTS-1:0]                    result_loading,
  input  logic [PORTS-1:0]                    result_valid,
  input  logic [PORTS-1:0]                    result_reject,
  input  logic [PORTS-1:0]                    result_unchecked,
  input  logic [PORTS-1:0][2:0]               result_class,
  input  logic [PORTS-1:0][DEADLINE_BITS-1:0] result_deadline,
  input  logic [PORTS-1:0]                    port_hold,
  output logic [PORTS-1:0]                    taken,
  output logic [PORTS-1:0]                    req_valid,
  output logic [PORTS-1:0]                    req_reject,
  output logic [PORTS-1:0]                    req_unchecked,
  output logic [PORTS-1:0][2:0]               req_ingress,
  output logic [PORTS-1:0][2:0]               req_class,
  output logic [PORTS-1:0][LENGTH_BITS-1:0]   req_length,
  output logic [PORTS-1:0][DEADLINE_BITS-1:0] req_deadline
);

  logic [PORTS-1:0] hold;
  logic [PORTS-1:0] pick [PORTS];
  logic [PORTS-1:0] mask [PORTS];
  logic [PORTS-1:0] mask_now [PORTS];
  logic [PORTS-1:0] want_next [PORTS];
  logic [PORTS-1:0] send;
  logic [PORTS-1:0] valid_next;
  logic [PORTS-1:0] pick_reject;
  logic [PORTS-1:0] pick_unchecked;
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

  // The round robin for each partition is decided one cycle ahead, from the results that
  // will stand in the lane registers, so that the take reaches the intake and the bank
  // arbitration straight from a register. A held partition keeps its pick and its pointer.
  // Egress and length come from the FIFO head, which stays in place until it is taken.
  always_comb begin
    taken = '0;
    for (int target = 0; target < PORTS; target++) begin
      send[target] = pick[target] != 0 && !hold[target];
      if (!hold[target]) begin
        taken = taken | pick[target];
      end
      if (send[target]) begin
        mask_now[target] = ~(pick[target] | (pick[target] - PORTS'(1)));
      end else begin
        mask_now[target] = mask[target];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < PORTS; lane++) begin
      valid_next[lane] = result_loading[lane] || (result_valid[lane] && !taken[lane]);
    end
    for (int target = 0; target < PORTS; target++) begin
      for (int lane = 0; lane < PORTS; lane++) begin
        want_next[target][lane] = valid_next[lane] && head_egress[lane] == 3'(target);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int target = 0; target < PORTS; target++) begin
        pick[target] <= '0;
        mask[target] <= '0;
      end
    end else begin
      for (int target = 0; target < PORTS; target++) begin
        mask[target] <= mask_now[target];
        if ((want_next[target] & mask_now[target]) != 0) begin
          pick[target] <= lowest(want_next[target] & mask_now[target]);
        end else begin
          pick[target] <= lowest(want_next[target]);
        end
      end
    end
  end

  // selected lane
  always_comb begin
    for (int target = 0; target < PORTS; target++) begin
      pick_reject[target] = 1'b0;
      pick_unchecked[target] = 1'b0;
      pick_ingress[target] = '0;
      pick_class[target] = '0;
      pick_length[target] = '0;
      pick_deadline[target] = '0;
      for (int lane = 0; lane < PORTS; lane++) begin
        pick_reject[target] = pick_reject[target] | (pick[target][lane] & result_reject[lane]);
        pick_unchecked[target] = pick_unchecked[target] | (pick[target][lane] & result_unchecked[lane]);
        pick_ingress[target] = pick_ingress[target] | ({3{pick[target][lane]}} & 3'(lane));
        pick_class[target] = pick_class[target] | ({3{pick[target][lane]}} & result_class[lane]);
        pick_length[target] = pick_length[target] | ({LENGTH_BITS{pick[target][lane]}} & head_length[lane]);
        pick_deadline[target] = pick_deadline[target] | ({DEADLINE_BITS{pick[target][lane]}} & result_deadline[lane]);
      end
    end
  end

  // output register beside each partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
    end else begin
      req_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    for (int target = 0; target < PORTS; target++) begin
      req_reject[target] <= pick_reject[target];
      req_unchecked[target] <= pick_unchecked[target];
      req_ingress[target] <= pick_ingress[target];
      req_class[target] <= pick_class[target];
      req_length[target] <= pick_length[target];
      req_deadline[target] <= pick_deadline[target];
    end
  end

endmodule
