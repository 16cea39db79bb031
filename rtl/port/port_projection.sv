module port_projection (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] time_now,
  input  logic        time_step,
  input  logic        hold_request,
  input  logic        grant,
  input  logic        grant_express,
  input  logic [15:0] grant_transmit,
  input  logic [31:0] start_p,
  input  logic [31:0] start_e,
  input  logic        preempt_ahead,
  input  logic        correction_valid,
  input  logic        correction_express,
  input  logic [31:0] correction_time,
  output logic [31:0] proj_p,
  output logic [31:0] proj_e
);

  logic [31:0] time_last;

  always_ff @(posedge clk) begin
    time_last <= time_now;
  end

  // status correction waits while a grant moves the projections
  logic        pending_valid;
  logic        pending_express;
  logic [31:0] pending_time;
  logic        apply;

  assign apply = pending_valid && !grant && !time_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (time_step) begin
      pending_valid <= 1'b0;
    end else if (correction_valid) begin
      pending_valid <= 1'b1;
    end else if (apply) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (correction_valid) begin
      pending_express <= correction_express;
      pending_time <= correction_time;
    end
  end

  // rebase after a step, by the lead each projection had over the old time
  logic [31:0] lead_p;
  logic [31:0] lead_e;
  logic [31:0] step_p;
  logic [31:0] step_e;

  assign lead_p = proj_p - time_last;
  assign lead_e = proj_e - time_last;
  assign step_p = lead_p[31] ? time_now : time_now + lead_p;
  assign step_e = lead_e[31] ? time_now : time_now + lead_e;

  // corrections only move a projection later
  logic [31:0] late_p;
  logic [31:0] late_e;
  logic        correct_p;
  logic        correct_e;

  assign late_p = pending_time - proj_p;
  assign late_e = pending_time - proj_e;
  assign correct_p = apply && !pending_express && !late_p[31] && late_p != 32'd0;
  assign correct_e = apply && pending_express && !late_e[31] && late_e != 32'd0;

  // the MAC sends no preemptable data while it holds, so a preemptable projection ahead of time moves with it
  logic [31:0] ahead_p;
  logic [31:0] ahead_e;
  logic        track_p;
  logic        behind_e;

  assign ahead_p = proj_p - time_now;
  assign ahead_e = proj_e - time_now;
  assign track_p = hold_request && !ahead_p[31] && ahead_p != 32'd0;
  assign behind_e = ahead_e[31];

  // a projection behind switch time is pulled up to it, so that the modulo compares stay in range on
  // a port that is idle for seconds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      proj_p <= '0;
      proj_e <= '0;
    end else if (time_step) begin
      proj_p <= step_p;
      proj_e <= step_e;
    end else if (grant) begin
      if (grant_express) begin
        proj_e <= start_e + 32'(grant_transmit);
        if (preempt_ahead) begin
          proj_p <= proj_p + 32'(grant_transmit);
        end
      end else begin
        proj_p <= start_p + 32'(grant_transmit);
      end
    end else begin
      if (correct_p) begin
        proj_p <= pending_time;
      end else if (track_p) begin
        proj_p <= proj_p + time_now - time_last;
      end else if (ahead_p[31]) begin
        proj_p <= time_now;
      end
      if (correct_e) begin
        proj_e <= pending_time;
      end else if (behind_e) begin
        proj_e <= time_now;
      end
    end
  end

endmodule
