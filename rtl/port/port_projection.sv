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

  // rebase after a step, by the lead each projection had over the old time. the same sum moves a
  // held preemptable projection along with switch time
  logic [31:0] lead_p;
  logic [31:0] lead_e;
  logic [31:0] moved_p;
  logic [31:0] moved_e;
  logic [31:0] step_p;
  logic [31:0] step_e;

  assign lead_p = proj_p - time_last;
  assign lead_e = proj_e - time_last;
  assign moved_p = proj_p + time_now - time_last;
  assign moved_e = proj_e + time_now - time_last;
  assign step_p = lead_p[31] ? time_now : moved_p;
  assign step_e = lead_e[31] ? time_now : moved_e;

  // frame end after a grant, with the upper half selected by the carry of the lower
  logic [16:0] end_low_p;
  logic [16:0] end_low_e;
  logic [16:0] extend_low_p;
  logic [15:0] start_upper_p;
  logic [15:0] start_upper_e;
  logic [15:0] proj_upper_p;
  logic [31:0] grant_end_p;
  logic [31:0] grant_end_e;
  logic [31:0] extend_p;

  assign start_upper_p = start_p[31:16] + 16'd1;
  assign start_upper_e = start_e[31:16] + 16'd1;
  assign proj_upper_p = proj_p[31:16] + 16'd1;
  assign end_low_p = {1'b0, start_p[15:0]} + {1'b0, grant_transmit};
  assign end_low_e = {1'b0, start_e[15:0]} + {1'b0, grant_transmit};
  assign extend_low_p = {1'b0, proj_p[15:0]} + {1'b0, grant_transmit};
  assign grant_end_p = {end_low_p[16] ? start_upper_p : start_p[31:16], end_low_p[15:0]};
  assign grant_end_e = {end_low_e[16] ? start_upper_e : start_e[31:16], end_low_e[15:0]};
  assign extend_p = {extend_low_p[16] ? proj_upper_p : proj_p[31:16], extend_low_p[15:0]};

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
        proj_e <= grant_end_e;
        if (preempt_ahead) begin
          proj_p <= extend_p;
        end
      end else begin
        proj_p <= grant_end_p;
      end
    end else begin
      if (correct_p) begin
        proj_p <= pending_time;
      end else if (track_p) begin
        proj_p <= moved_p;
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
