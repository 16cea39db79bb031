module port_shaper
  import sch_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [CLASSES-1:0]         cfg_shaper_enable,
  input  logic [CLASSES-1:0][17:0]   cfg_idle_slope,
  input  logic [CLASSES*INGRESS-1:0] slot_valid,
  input  logic [CLASSES-1:0]         look_open,
  input  logic                       port_up,
  input  logic                       drain_wait,
  input  logic [CLASSES-1:0]         charge_select,
  input  logic [31:0]                charge_value,
  input  logic                       recon_valid,
  input  logic [2:0]                 recon_class,
  input  logic [31:0]                recon_value,
  output logic [CLASSES-1:0][31:0]   credit
);

  localparam logic signed [34:0] CREDIT_MAX = 35'sh0_7FFF_FFFF;
  localparam logic signed [34:0] CREDIT_MIN = 35'sh7_8000_0000;
  // A class's head slot stays empty from its grant until the queue manager's next request for it has
  // come through the top. The class is taken as backlogged for REFILL_CYCLES cycles without a head, so
  // that it gains its idle slope over that refill, and a positive credit is cleared only after them.
  localparam logic [6:0]         REFILL_CYCLES = 7'd64;

  logic [CLASSES-1:0]      has_head;
  logic [CLASSES-1:0][6:0] empty_count;

  always_comb begin
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      has_head[class_index] = slot_valid[class_index*INGRESS +: INGRESS] != '0;
    end
  end

  // cycles without a head; a grant leaves its head valid in the grant cycle, so this also counts from it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_count <= {CLASSES{REFILL_CYCLES}};
    end else begin
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        if (has_head[class_index]) begin
          empty_count[class_index] <= '0;
        end else if (empty_count[class_index] != REFILL_CYCLES) begin
          empty_count[class_index] <= empty_count[class_index] + 7'd1;
        end
      end
    end
  end

  // saturation at the limits of the 16.16 range
  function automatic logic [31:0] saturate(input logic signed [34:0] value);
    if (value > CREDIT_MAX) begin
      return CREDIT_MAX[31:0];
    end else if (value < CREDIT_MIN) begin
      return CREDIT_MIN[31:0];
    end
    return value[31:0];
  endfunction

  // the charge arrives two cycles after its grant. in that cycle the idle slope follows the sign after
  // the charge, so both sums are formed and limited, and one is chosen last; in the cycle between it
  // follows the sign before
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        logic               waiting;
        logic               gaining;
        logic signed [34:0] recon_term;
        logic signed [34:0] charge_term;
        logic signed [34:0] base;
        logic signed [34:0] gained;
        logic               negative;
        logic [31:0]        credit_now;

        credit_now = credit[class_index];

        recon_term = '0;
        charge_term = '0;
        if (recon_valid && recon_class == 3'(class_index)) begin
          recon_term = {{3{recon_value[31]}}, recon_value};
        end
        if (charge_select[class_index]) begin
          charge_term = 35'(charge_value);
        end

        base = {{3{credit_now[31]}}, credit_now} + recon_term - charge_term;
        gained = {{3{credit_now[31]}}, credit_now} + recon_term - charge_term
                 + 35'(cfg_idle_slope[class_index]);

        waiting = has_head[class_index] || empty_count[class_index] != REFILL_CYCLES
                  || (charge_select[class_index] ? base[34] : credit_now[31]);
        gaining = waiting && look_open[class_index] && port_up && !drain_wait;
        negative = gaining ? gained[34] : base[34];

        // a credit that would turn positive on an empty class is cleared, and a zero stays zero
        if (!cfg_shaper_enable[class_index]) begin
          credit[class_index] <= '0;
        end else if (empty_count[class_index] == REFILL_CYCLES && !negative) begin
          credit[class_index] <= '0;
        end else if (gaining) begin
          credit[class_index] <= saturate(gained);
        end else begin
          credit[class_index] <= saturate(base);
        end
      end
    end
  end

endmodule
