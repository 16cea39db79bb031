module port_head_table
  import sch_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  time_step,
  input  logic                                  write_valid,
  input  logic [5:0]                            write_slot,
  input  logic [LENGTH_BITS:0]                  write_wire,
  input  logic [DEADLINE_BITS-1:0]              write_deadline,
  input  logic [15:0]                           write_transmit,
  input  logic                                  write_express,
  input  logic                                  write_unchecked,
  input  logic                                  grant,
  input  logic [5:0]                            grant_slot,
  input  logic [5:0]                            read_slot,
  output logic [CLASSES*INGRESS-1:0]            slot_valid,
  output logic [CLASSES*INGRESS-1:0][15:0]      slot_transmit,
  output logic [CLASSES*INGRESS-1:0]            slot_express,
  output logic [CLASSES*INGRESS-1:0][LENGTH_BITS:0] slot_wire,
  output logic [DEADLINE_BITS-1:0]              read_deadline,
  output logic                                  read_skip
);

  localparam int SLOTS = CLASSES * INGRESS;

  logic [SLOTS-1:0]                     slot_skip;
  logic [SLOTS-1:0][DEADLINE_BITS-1:0]  slot_deadline;

  // valid and skip flags stay on the free-running clock, since a step sets every skip flag at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_skip <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (write_valid && write_slot == 6'(slot)) begin
          slot_valid[slot] <= 1'b1;
          slot_skip[slot] <= write_unchecked || time_step;
        end else begin
          if (grant && grant_slot == 6'(slot)) begin
            slot_valid[slot] <= 1'b0;
          end
          if (time_step) begin
            slot_skip[slot] <= 1'b1;
          end
        end
      end
    end
  end

  // gated slot banks
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                     slot_clock;
    logic [LENGTH_BITS:0]     wire_bytes;
    logic [DEADLINE_BITS-1:0] deadline;
    logic [15:0]              transmit;
    logic                     express;

    clock_gate u_gate (
      .clk(clk),
      .enable(write_valid && write_slot == 6'(slot)),
      .scan_en(scan_en),
      .clk_gated(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      wire_bytes <= write_wire;
      deadline <= write_deadline;
      transmit <= write_transmit;
      express <= write_express;
    end

    assign slot_wire[slot] = wire_bytes;
    assign slot_deadline[slot] = deadline;
    assign slot_transmit[slot] = transmit;
    assign slot_express[slot] = express;
  end

  // read port of the slot granted in the previous cycle. its fields stay until the next write, which
  // lands at the end of this cycle at the earliest
  assign read_deadline = slot_deadline[read_slot];
  assign read_skip = slot_skip[read_slot];

endmodule
