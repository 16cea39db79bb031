module top_time
  import sch_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [RATE_BITS-1:0]            time_rate,
  input  logic                            time_step,
  input  logic [TIME_BITS-1:0]            time_step_value,
  output logic [TIME_BITS-1:0]            switch_time,
  output logic                            switch_step,
  output logic [PORTS-1:0][TIME_BITS-1:0] port_time,
  output logic [PORTS-1:0]                port_step
);

  logic [RATE_BITS-1:0] rate;
  logic [3:0]           rate_high;
  logic                 step;
  logic [TIME_BITS-1:0] step_value;
  logic [3:1]           step_late;
  logic                 step_aligned;
  logic [TIME_BITS-1:0] value_first;
  logic [31:0]          value_second;
  logic [15:0]          value_third;
  logic [15:0]          fraction;
  logic [15:0]          ns_low;
  logic [15:0]          ns_middle;
  logic [15:0]          ns_high;
  logic [2:0]           carry;
  logic [16:0]          fraction_sum;
  logic [16:0]          ns_low_sum;
  logic [16:0]          ns_middle_sum;
  logic [15:0]          ns_middle_late;
  logic [15:0]          ns_low_late [2];

  // west input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate <= '0;
      step <= 1'b0;
    end else begin
      rate <= time_rate;
      step <= time_step;
    end
  end

  always_ff @(posedge clk) begin
    step_value <= time_step_value;
  end

  // The count is four 16-bit groups (fraction, then ns 15:0, 31:16 and 47:32). Each group
  // takes the carry of the group below one cycle later and so runs one cycle behind it.
  // Rate and step reach each group with the same lag, and the output lines the groups up.
  assign fraction_sum = {1'b0, fraction} + 17'(rate[15:0]);
  assign ns_low_sum = {1'b0, ns_low} + 17'(rate_high) + 17'(carry[0]);
  assign ns_middle_sum = {1'b0, ns_middle} + 17'(carry[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_high <= '0;
      step_late <= '0;
      step_aligned <= 1'b0;
      fraction <= '0;
      ns_low <= '0;
      ns_middle <= '0;
      ns_high <= '0;
      carry <= '0;
    end else begin
      rate_high <= rate[RATE_BITS-1:16];
      step_late <= {step_late[2:1], step};
      step_aligned <= step_late[3];

      if (step) begin
        fraction <= '0;
        carry[0] <= 1'b0;
      end else begin
        fraction <= fraction_sum[15:0];
        carry[0] <= fraction_sum[16];
      end

      if (step_late[1]) begin
        ns_low <= value_first[15:0];
        carry[1] <= 1'b0;
      end else begin
        ns_low <= ns_low_sum[15:0];
        carry[1] <= ns_low_sum[16];
      end

      if (step_late[2]) begin
        ns_middle <= value_second[15:0];
        carry[2] <= 1'b0;
      end else begin
        ns_middle <= ns_middle_sum[15:0];
        carry[2] <= ns_middle_sum[16];
      end

      if (step_late[3]) begin
        ns_high <= value_third;
      end else begin
        ns_high <= ns_high + 16'(carry[2]);
      end
    end
  end

  // step value, following the group that loads it
  always_ff @(posedge clk) begin
    if (step) begin
      value_first <= step_value;
    end
    if (step_late[1]) begin
      value_second <= value_first[TIME_BITS-1:16];
    end
    if (step_late[2]) begin
      value_third <= value_second[31:16];
    end
  end

  // line up
  always_ff @(posedge clk) begin
    ns_middle_late <= ns_middle;
    ns_low_late[0] <= ns_low;
    ns_low_late[1] <= ns_low_late[0];
  end

  assign switch_time = {ns_high, ns_middle_late, ns_low_late[1]};
  assign switch_step = step_aligned;

  // Each partition gets its own copy, placed beside it. The copies hold equal values, so
  // they are kept, or synthesis would merge them into one register for all eight.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_step <= '0;
    end else begin
      port_step <= {PORTS{step_aligned}};
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      port_time[port] <= switch_time;
    end
  end

endmodule
