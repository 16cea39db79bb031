module port_sched_loop
  import sch_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [CLASSES-1:0]         cand_valid,
  input  logic [CLASSES-1:0][2:0]    cand_ingress,
  input  logic [CLASSES-1:0]         cand_pass,
  input  logic [CLASSES-1:0]         cand_express,
  input  logic [CLASSES-1:0][15:0]   cand_transmit,
  input  logic [CLASSES-1:0][LENGTH_BITS:0] cand_wire,
  input  logic                       paced_p,
  input  logic                       paced_e,
  input  logic [CLASSES*INGRESS-1:0] slot_valid,
  input  logic [CLASSES-1:0]         credit_negative,
  input  logic [CLASSES-1:0]         cfg_shaper_enable,
  input  logic                       cfg_port_enable,
  input  logic                       port_up,
  input  logic                       drain_wait,
  input  logic                       ogt_full,
  input  logic                       time_step,
  input  logic [CLASSES-1:0][16:0]   cfg_send_slope,
  output logic                       grant,
  output logic [2:0]                 grant_class,
  output logic [2:0]                 grant_ingress,
  output logic [5:0]                 grant_slot,
  output logic                       grant_express,
  output logic [15:0]                grant_transmit,
  output logic                       alloc_valid,
  output logic [5:0]                 alloc_slot,
  output logic [2:0]                 alloc_class,
  output logic [2:0]                 alloc_ingress,
  output logic                       alloc_express,
  output logic [LENGTH_BITS:0]       alloc_wire,
  output logic [15:0]                alloc_transmit,
  output logic [CLASSES-1:0]         charge_select,
  output logic [31:0]                charge_value
);

  // eligibility; a class whose charge is still on its way to the credit is held back
  logic               allowed;
  logic [CLASSES-1:0] eligible;

  // the candidate registers hold a check made before a time step for two cycles after it, so no grant
  // is made in the cycle of a step or in the two after it
  logic [1:0] step_after;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_after <= '0;
    end else begin
      step_after <= {step_after[0], time_step};
    end
  end

  // alloc_valid marks a grant in the previous cycle
  assign allowed = cfg_port_enable && port_up && !drain_wait && !ogt_full && !alloc_valid && !time_step
                   && step_after == 2'b00;

  always_comb begin
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      logic head_valid;
      logic paced;
      logic credit_ok;

      head_valid = slot_valid[class_index*INGRESS + int'(cand_ingress[class_index])];
      paced = cand_express[class_index] ? paced_e : paced_p;
      credit_ok = !credit_negative[class_index] || !cfg_shaper_enable[class_index];
      if (charge_select[class_index]) begin
        credit_ok = 1'b0;
      end
      eligible[class_index] = cand_valid[class_index] && cand_pass[class_index] && head_valid && paced && credit_ok;
    end
  end

  // strict priority, class 7 highest
  always_comb begin
    grant_class = '0;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      if (eligible[class_index]) begin
        grant_class = 3'(class_index);
      end
    end
  end

  assign grant = allowed && eligible != '0;
  assign grant_ingress = cand_ingress[grant_class];
  assign grant_slot = {grant_class, grant_ingress};
  assign grant_express = cand_express[grant_class];
  assign grant_transmit = cand_transmit[grant_class];

  // granted frame, taken into the outstanding-grant table in the next cycle. its deadline and skip flag
  // are read from the head table in that cycle by alloc_slot
  logic [16:0] alloc_slope;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    alloc_class <= grant_class;
    alloc_ingress <= grant_ingress;
    alloc_express <= grant_express;
    alloc_slot <= grant_slot;
    alloc_wire <= cand_wire[grant_class];
    alloc_transmit <= grant_transmit;
    alloc_slope <= cfg_send_slope[grant_class];
  end

  // credit charge, taken two cycles after the grant. the class cannot be granted again before its sign
  // shows the charge, since the check above covers the second cycle and the two-cycle rule the first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      charge_select <= '0;
    end else begin
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        charge_select[class_index] <= alloc_valid && alloc_class == 3'(class_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    charge_value <= 32'(alloc_wire) * 32'(alloc_slope);
  end

endmodule
