`timescale 1ns/1ps

module ring_host (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        armed,
  output logic        ring_in_valid,
  output logic        ring_in_write,
  output logic        ring_in_done,
  output logic [3:0]  ring_in_hop,
  output logic [15:0] ring_in_addr,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic        ring_out_write,
  input  logic        ring_out_done,
  input  logic [3:0]  ring_out_hop,
  input  logic [15:0] ring_out_addr,
  input  logic [31:0] ring_out_data,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [3:0]  request_hop,
  input  logic [15:0] request_addr,
  input  logic [31:0] request_data,
  output logic        answer_toggle,
  output logic        answer_done,
  output logic        answer_lost,
  output logic [31:0] answer_data,
  output logic [3:0]  answer_hop,
  output logic [2:0]  fault
);

  localparam int TIMEOUT_CYCLES = 500;

  // every node decrements the hop of a packet that it does not serve, so an unserved packet comes
  // back with its hop less the nine nodes, and a served one with hop 0
  localparam logic [3:0] RING_NODES = 4'd9;

  // the ring domain leaves reset at the second ring_clk edge after ring_rst_n rises, so the
  // first packet is launched on that edge and taken on the next
  localparam int READY_EDGES = 2;

  logic in_flight = 1'b0;
  int   waited = 0;
  int   edges_since_reset = READY_EDGES;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_done = 1'b0;
    ring_in_hop = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
    answer_toggle = 1'b0;
    answer_done = 1'b0;
    answer_lost = 1'b0;
    answer_data = '0;
    answer_hop = '0;
    fault = '0;
  end

  always @(posedge ring_clk) begin
    ring_in_valid <= 1'b0;

    if (!ring_rst_n) begin
      edges_since_reset = 0;
    end else if (edges_since_reset < READY_EDGES) begin
      edges_since_reset = edges_since_reset + 1;
    end

    // a ring reset loses the packet in flight
    if (!ring_rst_n) begin
      if (in_flight) begin
        in_flight = 1'b0;
        answer_done <= 1'b0;
        answer_lost <= 1'b1;
        answer_data <= '0;
        answer_toggle <= ~answer_toggle;
      end
    end else if (armed) begin
      if (ring_out_valid) begin
        if (!in_flight) begin
          fault[0] <= 1'b1;
        end else if (ring_out_addr != request_addr || ring_out_write != request_write) begin
          fault[0] <= 1'b1;
        end else begin
          if (ring_out_hop != (ring_out_done ? 4'd0 : request_hop - RING_NODES)) begin
            fault[2] <= 1'b1;
          end
          in_flight = 1'b0;
          answer_done <= ring_out_done;
          answer_lost <= 1'b0;
          answer_data <= ring_out_data;
          answer_hop <= ring_out_hop;
          answer_toggle <= ~answer_toggle;
        end
      end

      if (in_flight) begin
        waited = waited + 1;
        if (waited > TIMEOUT_CYCLES) begin
          fault[1] <= 1'b1;
        end
      end else if (request_toggle != answer_toggle && !ring_out_valid && edges_since_reset >= READY_EDGES) begin
        in_flight = 1'b1;
        waited = 0;
        ring_in_valid <= 1'b1;
        ring_in_write <= request_write;
        ring_in_done <= 1'b0;
        ring_in_hop <= request_hop;
        ring_in_addr <= request_addr;
        ring_in_data <= request_write ? request_data : 32'd0;
      end
    end
  end

endmodule
