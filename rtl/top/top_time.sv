module top_time
  import sch_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [RATE_BITS-1:0]            time_rate,
  input  logic                            time_step,
  input  logic [TIME_BITS-1:0]            time_step_value,
  output logic [TIME_BITS-1:0]            switch_time,
  output logic [PORTS-1:0][TIME_BITS-1:0] port_time,
  output logic [PORTS-1:0]                port_step
);

  logic [RATE_BITS-1:0] rate;
  logic                 step;
  logic [TIME_BITS-1:0] step_value;
  logic [31:0]          step_high;
  logic                 step_late;
  logic                 step_aligned;
  logic [31:0]          count_low;
  logic                 count_carry;
  logic [31:0]          count_high;
  logic [15:0]          count_low_late;
  logic [32:0]          low_sum;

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
    if (step) begin
      step_high <= step_value[TIME_BITS-1:16];
    end
  end

  // The count is ns 47:0 above a 16-bit fraction. Its upper half takes the carry one cycle
  // after the lower half, so the lower half is delayed by one cycle to line up with it, and
  // the step loads each half in the cycle that keeps the two in line.
  assign low_sum = {1'b0, count_low} + 33'(rate);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_low <= '0;
      count_carry <= 1'b0;
      count_high <= '0;
      count_low_late <= '0;
      step_late <= 1'b0;
      step_aligned <= 1'b0;
    end else begin
      if (step) begin
        count_low <= {step_value[15:0], 16'd0};
        count_carry <= 1'b0;
      end else begin
        count_low <= low_sum[31:0];
        count_carry <= low_sum[32];
      end
      if (step_late) begin
        count_high <= step_high;
      end else begin
        count_high <= count_high + 32'(count_carry);
      end
      count_low_late <= count_low[31:16];
      step_late <= step;
      step_aligned <= step_late;
    end
  end

  assign switch_time = {count_high, count_low_late};

  // fan-out, one register beside each partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_step <= '0;
    end else begin
      port_step <= {PORTS{step_aligned}};
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      port_time[port] <= switch_time;
    end
  end

endmodule
