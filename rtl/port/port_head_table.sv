module port_head_table
  import sch_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,
  input  logic                                          time_step,
  input  logic                                          write_valid,
  input  logic [5:0]                                    write_slot,
  input  logic [LENGTH_BITS-1:0]                        write_length,
  input  logic [DEADLINE_BITS-1:0]                      write_deadline,
  input  logic [15:0]                                   write_transmit,
  input  logic                                          write_express,
  input  logic                                          charge_valid,
  input  logic [5:0]                                    charge_slot,
  input  logic [31:0]                                   charge_value,
  input  logic                                          grant,
  input  logic [5:0]                                    grant_slot,
  output logic [CLASSES*INGRESS-1:0]                    slot_valid,
  output logic [CLASSES*INGRESS-1:0][15:0]              slot_transmit,
  output logic [CLASSES*INGRESS-1:0]                    slot_express,
  output logic [LENGTH_BITS-1:0]                        grant_length,
  output logic [DEADLINE_BITS-1:0]                      grant_deadline,
  output logic [31:0]                                   grant_charge,
  output logic                                          grant_skip
);

  localparam int SLOTS = CLASSES * INGRESS;

  logic [SLOTS-1:0]                     slot_skip;
  logic [SLOTS-1:0][LENGTH_BITS-1:0]    slot_length;
  logic [SLOTS-1:0][DEADLINE_BITS-1:0]  slot_deadline;
  logic [SLOTS-1:0][31:0]               slot_charge;

  // valid and skip flags stay on the free-running clock, since a step sets every skip flag at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_skip <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (write_valid && write_slot == 6'(slot)) begin
          slot_valid[slot] <= 1'b1;
          slot_skip[slot] <= time_step;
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
    logic data_clock;
    logic charge_clock;

    clock_gate u_data_gate (
      .clk(clk),
      .enable(write_valid && write_slot == 6'(slot)),
      .scan_en(scan_en),
      .clk_gated(data_clock)
    );

    clock_gate u_charge_gate (
      .clk(clk),
      .enable(charge_valid && charge_slot == 6'(slot)),
      .scan_en(scan_en),
      .clk_gated(charge_clock)
    );

    always_ff @(posedge data_clock) begin
      slot_length[slot] <= write_length;
      slot_deadline[slot] <= write_deadline;
      slot_transmit[slot] <= write_transmit;
      slot_express[slot] <= write_express;
    end

    // the charge lands one cycle after the valid bit, which is still before the earliest grant of the slot
    always_ff @(posedge charge_clock) begin
      slot_charge[slot] <= charge_value;
    end
  end

  // read port of the granted slot
  assign grant_length = slot_length[grant_slot];
  assign grant_deadline = slot_deadline[grant_slot];
  assign grant_charge = slot_charge[grant_slot];
  assign grant_skip = slot_skip[grant_slot];

endmodule
