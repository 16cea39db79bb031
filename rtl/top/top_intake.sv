module top_intake
  import sch_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [PORTS*64-1:0]                req_data,
  input  logic [PORTS-1:0]                   issue,
  input  logic [PORTS-1:0]                   taken,
  output logic [PORTS-1:0]                   candidate_valid,
  output logic [PORTS-1:0][STREAM_BITS-1:0]  candidate_stream,
  output logic [PORTS-1:0][2:0]              head_egress,
  output logic [PORTS-1:0][LENGTH_BITS-1:0]  head_length,
  output logic [PORTS-1:0][ARRIVAL_BITS-1:0]     head_arrival,
  output logic [PORTS-1:0]                   credit,
  output logic                               gnt_ready
);

  localparam int DEPTH = 4;

  logic [PORTS-1:0]         input_valid;
  logic [2:0]               input_egress [PORTS];
  logic [STREAM_BITS-1:0]   input_stream [PORTS];
  logic [LENGTH_BITS-1:0]   input_length [PORTS];
  logic [ARRIVAL_BITS-1:0]      input_arrival [PORTS];
  logic [2:0]               entry_egress [PORTS][DEPTH];
  logic [STREAM_BITS-1:0]   entry_stream [PORTS][DEPTH];
  logic [LENGTH_BITS-1:0]   entry_length [PORTS][DEPTH];
  logic [ARRIVAL_BITS-1:0]      entry_arrival [PORTS][DEPTH];
  logic [2:0]               count [PORTS];
  logic [PORTS-1:0]         issued;
  logic [2:0]               startup_credits;

  // north input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= '0;
    end else begin
      for (int lane = 0; lane < PORTS; lane++) begin
        input_valid[lane] <= req_data[64*lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < PORTS; lane++) begin
      input_egress[lane] <= req_data[64*lane+1 +: 3];
      input_stream[lane] <= req_data[64*lane+4 +: STREAM_BITS];
      input_length[lane] <= req_data[64*lane+14 +: LENGTH_BITS];
      input_arrival[lane] <= req_data[64*lane+28 +: ARRIVAL_BITS];
    end
  end

  // The head stays in the FIFO until the crossbar takes its result, so the entry behind it
  // can be looked up in the cycle of the take, from the input register when the FIFO holds no more.
  always_comb begin
    for (int lane = 0; lane < PORTS; lane++) begin
      if (!issued[lane]) begin
        candidate_valid[lane] = count[lane] != 0 || input_valid[lane];
        candidate_stream[lane] = count[lane] != 0 ? entry_stream[lane][0] : input_stream[lane];
      end else begin
        candidate_valid[lane] = taken[lane] && (count[lane] > 1 || input_valid[lane]);
        candidate_stream[lane] = count[lane] > 1 ? entry_stream[lane][1] : input_stream[lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < PORTS; lane++) begin
      head_egress[lane] = entry_egress[lane][0];
      head_length[lane] = entry_length[lane][0];
      head_arrival[lane] = entry_arrival[lane][0];
    end
  end

  // lane state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= '0;
      for (int lane = 0; lane < PORTS; lane++) begin
        count[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < PORTS; lane++) begin
        count[lane] <= count[lane] + 3'(input_valid[lane]) - 3'(taken[lane]);
        if (issue[lane]) begin
          issued[lane] <= 1'b1;
        end else if (taken[lane]) begin
          issued[lane] <= 1'b0;
        end
      end
    end
  end

  // shift fifo, head in entry 0
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < PORTS; lane++) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (input_valid[lane] && count[lane] - 3'(taken[lane]) == 3'(slot)) begin
          entry_egress[lane][slot] <= input_egress[lane];
          entry_stream[lane][slot] <= input_stream[lane];
          entry_length[lane][slot] <= input_length[lane];
          entry_arrival[lane][slot] <= input_arrival[lane];
        end else if (taken[lane] && slot < DEPTH - 1) begin
          entry_egress[lane][slot] <= entry_egress[lane][(slot + 1) % DEPTH];
          entry_stream[lane][slot] <= entry_stream[lane][(slot + 1) % DEPTH];
          entry_length[lane][slot] <= entry_length[lane][(slot + 1) % DEPTH];
          entry_arrival[lane][slot] <= entry_arrival[lane][(slot + 1) % DEPTH];
        end
      end
    end
  end

  // ready and startup credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_ready <= 1'b0;
      startup_credits <= 3'(DEPTH);
    end else begin
      gnt_ready <= 1'b1;
      if (startup_credits != 0) begin
        startup_credits <= startup_credits - 3'd1;
      end
    end
  end

  // The grant output register is held in reset with gnt_ready, so the startup credits reach
  // the pins in the first four cycles in which gnt_ready is high.
  assign credit = taken | {PORTS{startup_credits != 0}};

endmodule
