module port_reset_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_ready,
  input  logic        mac_empty,
  input  logic        fifo_empty,
  input  logic        table_empty,
  input  logic [31:0] time_now,
  input  logic        time_step,
  input  logic [15:0] cfg_grant_lead,
  output logic        port_up,
  output logic        drain_wait,
  output logic        flush
);

  typedef enum logic [1:0] {
    DRAIN_DOWN,
    DRAIN_LEAD,
    DRAIN_EMPTY,
    DRAIN_DONE
  } drain_state_t;

  localparam logic [31:0] OWN_LATENCY_NS = 32'd8;
  localparam logic [4:0]  EMPTY_CYCLES = 5'd16;

  logic         ready_seen;
  logic         empty_seen;
  logic         armed;
  drain_state_t state;

  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_ready_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(port_ready),
    .data_out(ready_seen)
  );

  sync_bit u_empty_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(mac_empty),
    .data_out(empty_seen)
  );

  // after a core reset the port counts as up only once its side has been seen in reset, because the
  // port side may still show the state from before the reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!ready_seen) begin
      armed <= 1'b1;
    end
  end

  assign port_up = armed && ready_seen;

  // the flush runs on after the port is up until the table is empty, since a reset can be shorter
  // than one cycle per entry
  assign flush = !port_up || state == DRAIN_DOWN;

  // drain wait: flush, grant lead, then an empty MAC and status FIFO for 16 cycles in a row; a time
  // step restarts the lead so that a step back cannot stretch it
  logic [31:0]  lead_end;
  logic [31:0]  lead_left;
  logic [4:0]   empty_count;

  assign lead_left = lead_end - time_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DRAIN_DOWN;
    end else if (!port_up) begin
      state <= DRAIN_DOWN;
    end else begin
      case (state)
        DRAIN_DOWN: begin
          if (table_empty) begin
            state <= DRAIN_LEAD;
          end
        end
        DRAIN_LEAD: begin
          // lead_end takes the new time base at the end of a step's cycle, so the wait holds in it
          if (!time_step && (lead_left[31] || lead_left == 32'd0)) begin
            state <= DRAIN_EMPTY;
          end
        end
        DRAIN_EMPTY: begin
          if (empty_count == EMPTY_CYCLES) begin
            state <= DRAIN_DONE;
          end
        end
        default: begin
          state <= DRAIN_DONE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == DRAIN_DOWN || time_step) begin
      lead_end <= time_now + 32'(cfg_grant_lead) + OWN_LATENCY_NS;
    end
  end

  always_ff @(posedge clk) begin
    if (state != DRAIN_EMPTY || !empty_seen || !fifo_empty) begin
      empty_count <= '0;
    end else if (empty_count != EMPTY_CYCLES) begin
      empty_count <= empty_count + 5'd1;
    end
  end

  assign drain_wait = state != DRAIN_DONE;

endmodule
