module port_shaper
  import sch_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [CLASSES-1:0]         cfg_shaper_enable,
  input  logic [CLASSES-1:0][17:0]   cfg_idle_slope,
  input  logic [CLASSES*INGRESS-1:0] slot_valid,
  input  logic                       charge_valid,
  input  logic [2:0]                 charge_class,
  input  logic [31:0]                charge_value,
  input  logic                       recon_valid,
  input  logic [2:0]                 recon_class,
  input  logic [31:0]                recon_value,
  output logic [CLASSES-1:0][31:0]   credit
);

  localparam logic signed [34:0] CREDIT_MAX = 35'sh0_7FFF_FFFF;
  localparam logic signed [34:0] CREDIT_MIN = 35'sh7_8000_0000;

  // the charge of a grant is taken in the cycle after it, which the one-grant-in-two-cycles rule
  // allows; idle slope is also gained while the charge is pending, so the sequence matches a charge
  // taken at the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        logic        has_head;
        logic        charging;
        logic signed [34:0] sum;
        logic [31:0] limited;

        has_head = slot_valid[class_index*INGRESS +: INGRESS] != '0;
        charging = charge_valid && charge_class == 3'(class_index);

        sum = {{3{credit[class_index][31]}}, credit[class_index]};
        if (has_head || charging || credit[class_index][31]) begin
          sum = sum + 35'(cfg_idle_slope[class_index]);
        end
        if (recon_valid && recon_class == 3'(class_index)) begin
          sum = sum + {{3{recon_value[31]}}, recon_value};
        end
        if (charging) begin
          sum = sum - 35'(charge_value);
        end

        // saturation
        if (sum > CREDIT_MAX) begin
          limited = CREDIT_MAX[31:0];
        end else if (sum < CREDIT_MIN) begin
          limited = CREDIT_MIN[31:0];
        end else begin
          limited = sum[31:0];
        end

        if (!cfg_shaper_enable[class_index]) begin
          credit[class_index] <= '0;
        end else if (!has_head && !limited[31] && limited != '0) begin
          credit[class_index] <= '0;
        end else begin
          credit[class_index] <= limited;
        end
      end
    end
  end

endmodule
