module port_lookahead
  import sch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] time_now,

  // configuration
  input  logic        gate_list_on,
  input  logic [15:0] grant_lead,
  input  logic [15:0] guard,
  input  logic [15:0] fragment,
  input  logic [15:0] max_frame,
  input  logic [7:0]  gate_default,
  input  logic        cqf_enable,
  input  logic [2:0]  cqf_class_a,
  input  logic [2:0]  cqf_class_b,
  input  logic [7:0]  admin_length,
  input  logic [31:0] admin_cycle,

  // engine
  input  logic        scan_allowed,
  input  logic        scan_abort,
  input  logic        results_clear,
  input  logic        cqf_phase,
  input  logic        oper_half,
  input  logic [7:0]  oper_length,
  input  logic [31:0] oper_cycle,
  input  logic        change_armed,
  input  logic [47:0] change_time,
  input  logic        current_list,
  input  logic        current_default,
  input  logic [6:0]  current_index,
  input  logic [7:0]  current_gates,
  input  logic [47:0] current_end,
  input  logic [47:0] current_cycle_end,
  input  logic        current_terminal,

  // gate-list SRAM
  output logic        reader_request,
  output logic [7:0]  reader_address,
  output logic [1:0]  reader_tag,
  input  logic        reader_grant,
  input  logic        reader_return,
  input  logic [1:0]  return_tag,
  input  logic [33:0] return_data,

  // results
  output logic [7:0]       look_open,
  output logic [7:0][31:0] look_close,
  output logic [31:0]      look_express_window
);

  typedef enum logic [3:0] {
    SCAN_START,
    SCAN_HORIZON,
    SCAN_FETCH,
    SCAN_WAIT,
    SCAN_CLIP,
    SCAN_CAP,
    SCAN_EVALUATE,
    SCAN_NEXT,
    SCAN_PUBLISH
  } scan_state_t;

  scan_state_t state;

  logic [17:0] span;
  logic [47:0] reference;
  logic [47:0] horizon;

  // entry under examination
  logic        walk_first;
  logic        walk_list;
  logic        walk_default;
  logic [7:0]  walk_gates;
  logic [1:0]  walk_operation;
  logic        walk_phase;
  logic [6:0]  walk_index;
  logic [47:0] walk_start;
  logic [47:0] walk_sum;
  logic [47:0] walk_end;
  logic [47:0] walk_cycle_end;
  logic        walk_terminal;
  logic        walk_half;
  logic [7:0]  walk_length;
  logic [31:0] walk_cycle;
  logic        walk_change;
  logic        walk_at_change;

  // findings of the scan
  logic [7:0]       found;
  logic [7:0][31:0] close;
  logic [7:0]       open_at_reference;
  logic             window_found;
  logic [31:0]      window;

  logic        results_valid;
  logic [7:0]  published_open;
  logic        publish;
  logic        valid_next;
  logic [7:0]  open_next;

  logic        clip_last;
  logic        clip_over;
  logic [47:0] list_end;
  logic        change_first;
  logic [7:0]  cqf_closed;
  logic [7:0]  effective;
  logic        live;
  logic        contains;
  logic [31:0] close_point;
  logic        window_here;
  logic [7:0]  found_now;
  logic        complete;
  logic        past_horizon;
  logic        admin_list;

  // times are compared modulo 2^48 by the sign of their difference
  function automatic logic negative(input logic [47:0] difference);
    return difference >= 48'h8000_0000_0000;
  endfunction

  // end of the entry, cut at the cycle end
  assign clip_last = {1'b0, walk_index} == walk_length - 8'd1;
  assign clip_over = !negative(walk_sum - walk_cycle_end);

  // cut again at a pending list change
  assign list_end = walk_list ? walk_end : horizon;
  assign change_first = walk_change && (!walk_list || !negative(list_end - change_time));

  // gates of the entry against the reference time
  assign cqf_closed = !cqf_enable ? 8'd0 : walk_phase ? 8'd1 << cqf_class_a : 8'd1 << cqf_class_b;
  assign effective = (walk_default ? gate_default : walk_gates) & ~cqf_closed;
  assign live = negative(reference - walk_end);
  assign contains = live && (walk_first || !negative(reference - walk_start));
  assign close_point = contains ? reference[31:0] : walk_start[31:0];
  assign window_here = live && !walk_first && !window_found && walk_operation == GATE_OP_HOLD && !negative(walk_start - reference);
  assign found_now = found | (live ? ~effective : 8'd0);
  assign complete = &found_now && (window_found || window_here);
  assign past_horizon = !negative(walk_end - horizon);

  assign admin_list = admin_length != 8'd0 && admin_cycle != 32'd0;

  assign reader_request = state == SCAN_FETCH;
  assign reader_address = {walk_half, walk_index};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      span <= '0;
    end else begin
      span <= {2'd0, max_frame} + {2'd0, guard} + {2'd0, fragment};
    end
  end

  // scan
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SCAN_START;
      reader_tag <= '0;
      reference <= '0;
      horizon <= '0;
      walk_first <= 1'b0;
      walk_list <= 1'b0;
      walk_default <= 1'b0;
      walk_gates <= '0;
      walk_operation <= '0;
      walk_phase <= 1'b0;
      walk_index <= '0;
      walk_start <= '0;
      walk_sum <= '0;
      walk_end <= '0;
      walk_cycle_end <= '0;
      walk_terminal <= 1'b0;
      walk_half <= 1'b0;
      walk_length <= '0;
      walk_cycle <= '0;
      walk_change <= 1'b0;
      walk_at_change <= 1'b0;
      found <= '0;
      close <= '0;
      open_at_reference <= '0;
      window_found <= 1'b0;
      window <= '0;
    end else begin
      case (state)
        SCAN_START: begin
          if (scan_allowed && !scan_abort) begin
            reference <= time_now + {32'd0, grant_lead};
            walk_first <= 1'b1;
            walk_list <= current_list;
            walk_default <= current_default;
            walk_gates <= current_gates;
            walk_operation <= GATE_OP_SET;
            walk_phase <= cqf_phase;
            walk_index <= current_index;
            walk_start <= time_now;
            walk_end <= current_end;
            walk_cycle_end <= current_cycle_end;
            walk_terminal <= current_terminal;
            walk_half <= oper_half;
            walk_length <= oper_length;
            walk_cycle <= oper_cycle;
            walk_change <= change_armed;
            found <= '0;
            open_at_reference <= '0;
            window_found <= 1'b0;
            state <= SCAN_HORIZON;
          end
        end

        SCAN_HORIZON: begin
          horizon <= reference + {30'd0, span};
          state <= SCAN_CAP;
        end

        SCAN_FETCH: begin
          if (reader_grant) begin
            state <= SCAN_WAIT;
          end
        end

        SCAN_WAIT: begin
          if (reader_return && return_tag == reader_tag) begin
            walk_sum <= walk_start + {24'd0, return_data[23:0]};
            walk_gates <= return_data[31:24];
            walk_operation <= return_data[33:32];
            walk_default <= 1'b0;
            walk_list <= 1'b1;
            if (return_data[33:32] == GATE_OP_CQF) begin
              walk_phase <= !walk_phase;
            end
            state <= SCAN_CLIP;
          end
        end

        SCAN_CLIP: begin
          walk_end <= (clip_last || clip_over) ? walk_cycle_end : walk_sum;
          walk_terminal <= clip_last || clip_over;
          state <= SCAN_CAP;
        end

        SCAN_CAP: begin
          walk_end <= change_first ? change_time : list_end;
          walk_at_change <= change_first;
          state <= SCAN_EVALUATE;
        end

        SCAN_EVALUATE: begin
          walk_first <= 1'b0;
          for (int k = 0; k < 8; k++) begin
            if (live && !effective[k] && !found[k]) begin
              close[k] <= close_point;
            end
          end
          found <= found_now;
          if (contains) begin
            open_at_reference <= effective;
          end
          if (window_here) begin
            window_found <= 1'b1;
            window <= walk_start[31:0];
          end
          state <= (past_horizon || complete) ? SCAN_PUBLISH : SCAN_NEXT;
        end

        SCAN_NEXT: begin
          walk_start <= walk_end;
          if (walk_at_change) begin
            walk_change <= 1'b0;
            walk_half <= !walk_half;
            walk_length <= admin_length;
            walk_cycle <= admin_cycle;
            walk_index <= '0;
            walk_cycle_end <= change_time + {16'd0, admin_cycle};
            walk_list <= admin_list;
            walk_default <= 1'b1;
            walk_operation <= GATE_OP_SET;
            state <= admin_list ? SCAN_FETCH : SCAN_CAP;
          end else if (walk_list) begin
            walk_index <= walk_terminal ? 7'd0 : walk_index + 7'd1;
            if (walk_terminal) begin
              walk_cycle_end <= walk_cycle_end + {16'd0, walk_cycle};
            end
            state <= SCAN_FETCH;
          end else begin
            state <= SCAN_PUBLISH;
          end
        end

        SCAN_PUBLISH: begin
          state <= SCAN_START;
        end

        default: begin
          state <= SCAN_START;
        end
      endcase

      if (scan_abort) begin
        reader_tag <= reader_tag + 2'd1;
        state <= SCAN_START;
      end
    end
  end

  // Published results are withdrawn at once on a step or a change of the
  // gate view and stay withdrawn until a scan started afterwards ends.
  assign publish = state == SCAN_PUBLISH && !scan_abort;
  assign valid_next = !results_clear && (publish || results_valid);
  assign open_next = publish ? open_at_reference : published_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      results_valid <= 1'b0;
      published_open <= '0;
      look_open <= 8'hFF;
      look_close <= '0;
      look_express_window <= '0;
    end else begin
      results_valid <= valid_next;
      published_open <= open_next;
      look_open <= !gate_list_on ? 8'hFF : valid_next ? open_next : 8'h00;
      if (publish) begin
        for (int k = 0; k < 8; k++) begin
          look_close[k] <= found[k] ? close[k] : walk_end[31:0];
        end
        look_express_window <= window_found ? window : walk_end[31:0];
      end
    end
  end

endmodule
