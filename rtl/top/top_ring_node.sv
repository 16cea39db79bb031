module top_ring_node
  import sch_pkg::*;
(
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  input  logic                        ring_in_valid,
  input  logic                        ring_in_write,
  input  logic                        ring_in_done,
  input  logic [RING_HOP_BITS-1:0]    ring_in_hop,
  input  logic [RING_ADDR_BITS-1:0]   ring_in_addr,
  input  logic [RING_DATA_BITS-1:0]   ring_in_data,
  output logic                        ring_out_valid,
  output logic                        ring_out_write,
  output logic                        ring_out_done,
  output logic [RING_HOP_BITS-1:0]    ring_out_hop,
  output logic [RING_ADDR_BITS-1:0]   ring_out_addr,
  output logic [RING_DATA_BITS-1:0]   ring_out_data,

  output logic                        next_valid,
  output logic                        next_write,
  output logic                        next_done,
  output logic [RING_HOP_BITS-1:0]    next_hop,
  output logic [RING_ADDR_BITS-1:0]   next_addr,
  output logic [RING_DATA_BITS-1:0]   next_data,
  input  logic                        return_valid,
  input  logic                        return_write,
  input  logic                        return_done,
  input  logic [RING_HOP_BITS-1:0]    return_hop,
  input  logic [RING_ADDR_BITS-1:0]   return_addr,
  input  logic [RING_DATA_BITS-1:0]   return_data,

  input  logic [TIME_BITS-1:0]        switch_time,
  input  logic [PORTS-1:0]            rejected,
  output logic                        stream_request,
  output logic                        stream_write,
  output logic [STREAM_BITS-1:0]      stream_index,
  output logic [STREAM_WORD_BITS-1:0] stream_write_data,
  input  logic                        stream_done,
  input  logic [49:0]                 stream_read_data
);

  typedef struct packed {
    logic                      valid;
    logic                      write;
    logic                      done;
    logic [RING_HOP_BITS-1:0]  hop;
    logic [RING_ADDR_BITS-1:0] addr;
    logic [RING_DATA_BITS-1:0] data;
  } packet_t;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    LOOKUP,
    ACKNOWLEDGE
  } access_state_t;

  localparam logic [RING_ADDR_BITS-1:0] TIME_LO = 16'h0000;
  localparam logic [RING_ADDR_BITS-1:0] TIME_HI = 16'h0001;
  localparam logic [RING_ADDR_BITS-1:0] REJECT_COUNT = 16'h0002;

  packet_t                     incoming;
  packet_t                     outgoing;
  packet_t                     returning;
  logic                        serving;
  logic                        request;
  logic                        complete;
  logic                        serve;
  logic                        send;
  logic                        held_write;
  logic [RING_ADDR_BITS-1:0]   held_addr;
  logic [RING_DATA_BITS-1:0]   held_data;
  logic                        acknowledge;
  logic                        acknowledge_seen;
  logic                        core_up;
  logic                        core_up_seen;
  logic                        request_seen;
  logic                        withdrawn;
  logic                        lost;
  access_state_t               state;
  logic                        access_write;
  logic [RING_ADDR_BITS-1:0]   access_addr;
  logic [RING_DATA_BITS-1:0]   access_data;
  logic [RING_DATA_BITS-1:0]   access_result;
  logic [RING_DATA_BITS-1:0]   stream_low;
  logic [15:0]                 time_high;
  logic [15:0]                 reject_count;
  logic [16:0]                 reject_total;
  logic [3:0]                  reject_new;
  logic                        stream_access;

  // ring side: input register at the west pins
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      incoming <= '0;
    end else begin
      incoming <= {ring_in_valid, ring_in_write, ring_in_done, ring_in_hop, ring_in_addr, ring_in_data};
    end
  end

  // A packet for this node is passed on unserved while the node is busy or its core domain is in reset.
  assign serve = incoming.valid && incoming.hop == 0 && !incoming.done && !serving && core_up_seen;
  assign send = complete && !incoming.valid;

  // A new access first waits until the core side has dropped the acknowledge of the last
  // one, which may still be high after a ring reset.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      serving <= 1'b0;
      request <= 1'b0;
      complete <= 1'b0;
    end else begin
      if (serve) begin
        serving <= 1'b1;
      end else if (send) begin
        serving <= 1'b0;
      end
      if (serving && !request && !complete && !acknowledge_seen) begin
        request <= 1'b1;
      end else if (request && acknowledge_seen) begin
        request <= 1'b0;
      end
      if (request && acknowledge_seen) begin
        complete <= 1'b1;
      end else if (send) begin
        complete <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      held_write <= 1'b0;
      held_addr <= '0;
      held_data <= '0;
    end else if (serve) begin
      held_write <= incoming.write;
      held_addr <= incoming.addr;
      held_data <= incoming.data;
    end else if (request && acknowledge_seen && !held_write) begin
      held_data <= access_result;
    end
  end

  // packet to partition 0
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      outgoing <= '0;
    end else if (incoming.valid && !serve) begin
      outgoing <= incoming;
      if (!incoming.done) begin
        outgoing.hop <= incoming.hop - 1'b1;
      end
    end else if (send) begin
      outgoing <= {1'b1, held_write, 1'b1, 4'd0, held_addr, held_data};
    end else begin
      outgoing <= '0;
    end
  end

  assign {next_valid, next_write, next_done, next_hop, next_addr, next_data} = outgoing;

  // return from partition 7 to the west pins
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      returning <= '0;
    end else begin
      returning <= {return_valid, return_write, return_done, return_hop, return_addr, return_data};
    end
  end

  assign {ring_out_valid, ring_out_write, ring_out_done, ring_out_hop, ring_out_addr, ring_out_data} = returning;

  // handshake
  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .data_in(request),
    .data_out(request_seen)
  );

  // The ring side reads an acknowledge as still high after its own reset, so it never
  // takes the acknowledge of an access that was started before the reset.
  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .data_in(acknowledge),
    .data_out(acknowledge_seen)
  );

  // no reset here, so that a ring reset alone does not show the core domain as down and
  // refuse the first packet after it. core_up is defined whenever core_clk runs.
  sync_bit u_core_up_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .data_in(core_up),
    .data_out(core_up_seen)
  );

  // core side
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  assign stream_access = access_addr[RING_ADDR_BITS-1:11] == 5'b00010;

  always_ff @(posedge core_clk) begin
    if (state == IDLE && request_seen) begin
      access_write <= held_write;
      access_addr <= held_addr;
      access_data <= held_data;
    end
  end

  // a request that falls before its access ends was lost to a ring reset. the access is
  // still performed whole but not acknowledged, and a new request waits until it is done.
  assign lost = withdrawn || !request_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      withdrawn <= 1'b0;
      stream_low <= '0;
      time_high <= '0;
    end else begin
      if (state == IDLE) begin
        withdrawn <= 1'b0;
      end else if (!request_seen) begin
        withdrawn <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (request_seen) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (stream_access && (!access_write || access_addr[0])) begin
            state <= LOOKUP;
          end else if (lost) begin
            state <= IDLE;
          end else begin
            state <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
          if (stream_access && access_write && !access_addr[0]) begin
            stream_low <= access_data;
          end
          if (!access_write && access_addr == TIME_LO) begin
            time_high <= switch_time[47:32];
          end
        end
        LOOKUP: begin
          if (stream_done && lost) begin
            state <= IDLE;
          end else if (stream_done) begin
            state <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end
        ACKNOWLEDGE: begin
          if (!request_seen) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The read result is left out of the core reset, so that an access acknowledged just
  // before a core reset still returns its data.
  always_ff @(posedge core_clk) begin
    if (state == EXECUTE) begin
      if (access_write) begin
        access_result <= '0;
      end else if (access_addr == TIME_LO) begin
        access_result <= switch_time[31:0];
      end else if (access_addr == TIME_HI) begin
        access_result <= {16'd0, time_high};
      end else if (access_addr == REJECT_COUNT) begin
        access_result <= {16'd0, reject_count};
      end else begin
        access_result <= '0;
      end
    end else if (state == LOOKUP && stream_done) begin
      if (access_addr[0]) begin
        access_result <= {14'd0, stream_read_data[49:32]};
      end else begin
        access_result <= stream_read_data[31:0];
      end
    end
  end

  assign stream_request = state == LOOKUP;
  assign stream_write = access_write;
  assign stream_index = access_addr[STREAM_BITS:1];
  assign stream_write_data = {14'd0, access_data[17:0], stream_low};

  // reject counter, saturating
  always_comb begin
    reject_new = '0;
    for (int lane = 0; lane < PORTS; lane++) begin
      reject_new = reject_new + 4'(rejected[lane]);
    end
  end

  assign reject_total = {1'b0, reject_count} + 17'(reject_new);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reject_count <= '0;
    end else begin
      reject_count <= reject_total[16] ? 16'hFFFF : reject_total[15:0];
    end
  end

endmodule
