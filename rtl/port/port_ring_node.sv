module port_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  // ring pins
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_done,
  input  logic [3:0]  ring_in_hop,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_done,
  output logic [3:0]  ring_out_hop,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,

  // register access, core domain
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  logic        in_valid;
  logic        in_write;
  logic        in_done;
  logic [3:0]  in_hop;
  logic [15:0] in_address;
  logic [31:0] in_data;

  logic        held_valid;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_data;
  logic        result_ready;
  logic        request;
  logic        acknowledge_ring;

  logic        held_failed;
  logic        core_ready;
  logic        serve;
  logic        pass;
  logic        emit;

  logic        request_core;
  logic        acknowledge;
  logic        pending;
  logic        withdrawn;
  logic [31:0] read_data_held;

  // pin registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
      in_write <= 1'b0;
      in_done <= 1'b0;
      in_hop <= '0;
      in_address <= '0;
      in_data <= '0;
    end else begin
      in_valid <= ring_in_valid;
      in_write <= ring_in_write;
      in_done <= ring_in_done;
      in_hop <= ring_in_hop;
      in_address <= ring_in_addr;
      in_data <= ring_in_data;
    end
  end

  // a packet for this node that meets a held one, or a core domain in reset,
  // passes on with its hop decremented past zero, so that no later node serves it
  assign serve = in_valid && in_hop == 4'd0 && !in_done && !held_valid && core_ready;
  assign pass = in_valid && !serve;
  assign emit = held_valid && result_ready && !in_valid;

  // packet output
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_done <= 1'b0;
      ring_out_hop <= '0;
      ring_out_addr <= '0;
      ring_out_data <= '0;
    end else if (pass) begin
      ring_out_valid <= 1'b1;
      ring_out_write <= in_write;
      ring_out_done <= in_done;
      ring_out_hop <= in_done ? in_hop : in_hop - 4'd1;
      ring_out_addr <= in_address;
      ring_out_data <= in_data;
    end else if (emit) begin
      ring_out_valid <= 1'b1;
      ring_out_write <= held_write;
      ring_out_done <= !held_failed;
      ring_out_hop <= held_failed ? 4'hF : 4'd0;
      ring_out_addr <= held_address;
      ring_out_data <= held_data;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_done <= 1'b0;
      ring_out_hop <= '0;
      ring_out_addr <= '0;
      ring_out_data <= '0;
    end
  end

  // held packet and request, ring side
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      held_valid <= 1'b0;
      held_write <= 1'b0;
      held_address <= '0;
      held_data <= '0;
      held_failed <= 1'b0;
      result_ready <= 1'b0;
      request <= 1'b0;
    end else begin
      if (serve) begin
        held_valid <= 1'b1;
        held_write <= in_write;
        held_address <= in_address;
        held_data <= in_data;
        held_failed <= 1'b0;
      end else if (emit) begin
        held_valid <= 1'b0;
        result_ready <= 1'b0;
      end

      // raise one ring cycle after the data is held, and only once the previous handshake has ended
      if (held_valid && !request && !result_ready && !acknowledge_ring && core_ready) begin
        request <= 1'b1;
      end

      if (request && acknowledge_ring) begin
        request <= 1'b0;
        result_ready <= 1'b1;
        if (!held_write) begin
          held_data <= read_data_held;
        end
      end

      // a core reset ends the held access, which the host then sees as failed
      if (held_valid && !result_ready && !core_ready) begin
        request <= 1'b0;
        result_ready <= 1'b1;
        held_failed <= 1'b1;
      end
    end
  end

  // the acknowledge synchronizer resets high, so that after a ring reset no
  // request is raised before a low acknowledge has been sampled
  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .data_in(acknowledge),
    .data_out(acknowledge_ring)
  );

  // core_ready also resets high, so that a packet in the first cycle after a
  // ring reset is held. Its request waits for the acknowledge synchronizer,
  // by which time core_ready has sampled the core reset too.
  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_core_ready_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .data_in(core_rst_n),
    .data_out(core_ready)
  );

  sync_bit u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .data_in(request),
    .data_out(request_core)
  );

  // read data has no reset, so that a core reset between the acknowledge and
  // its capture in ring_clk cannot change the word that the ring takes
  always_ff @(posedge core_clk) begin
    if (pending && access_done) begin
      read_data_held <= access_read_data;
    end
  end

  // core side
  // the held packet is sampled in the first core cycle that sees the
  // request. It has been stable for a ring cycle then, and a ring reset
  // cannot clear it until a ring cycle after the request rose.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
      access_write_data <= '0;
      pending <= 1'b0;
      withdrawn <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access_valid <= 1'b0;

      if (request_core && !acknowledge && !pending) begin
        access_valid <= 1'b1;
        access_write <= held_write;
        access_address <= held_address;
        access_write_data <= held_data;
        pending <= 1'b1;
        withdrawn <= 1'b0;
      end

      // a request that drops while its access runs was lost to a ring reset.
      // the access completes without an acknowledge, and a new request raised
      // meanwhile waits for its own access.
      if (pending && !request_core) begin
        withdrawn <= 1'b1;
      end

      if (pending && access_done) begin
        pending <= 1'b0;
        acknowledge <= request_core && !withdrawn;
      end

      if (acknowledge && !request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
