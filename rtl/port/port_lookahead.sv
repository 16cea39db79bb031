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
  output logic        reader_flush,
  input  logic        reader_grant,
  input  logic        reader_return,
  input  logic [33:0] return_data,

  // results
  output logic [7:0]       look_open,
  output logic [7:0][31:0] look_close,
  output logic [31:0]      look_express_window
);

  // times inside a scan are offsets from its base, the scan start or the end
  // of the engine's entry if that has already passed. The horizon lies less
  // than 2^19 ns ahead, so 26 bits hold every entry end that is walked, and a
  // time further out saturates, which can only move a close earlier.
  localparam int OFFSET_BITS = 26;
  localparam logic [OFFSET_BITS-1:0] OFFSET_LIMIT = '1;

  typedef enum logic [3:0] {
    SCAN_START,
    SCAN_LAG,
    SCAN_REBASE,
    SCAN_CLAMP,
    SCAN_FIRST,
    SCAN_READY,
    SCAN_WALK,
    SCAN_PUBLISH
  } scan_state_t;

  scan_state_t state;

  logic [17:0] span;
  logic [18:0] reach;
  logic [31:0] scan_time;
  logic [31:0] reference;
  logic [OFFSET_BITS-1:0] reference_offset;
  logic [OFFSET_BITS-1:0] horizon_offset;
  logic [47:0] end_difference;
  logic [47:0] cycle_difference;
  logic [47:0] change_difference;
  logic [47:0] reference_difference;
  logic [47:0] horizon_difference;
  logic [47:0] rebase;
  logic [OFFSET_BITS-1:0] first_end;
  logic        first_terminal;
  logic [OFFSET_BITS-1:0] change_offset;

  // walk position, one word a cycle
  logic        walk_list;
  logic        walk_change;
  logic        walk_default;
  logic        walk_half;
  logic [7:0]  walk_length;
  logic [31:0] walk_cycle;
  logic [6:0]  walk_index;
  logic        walk_phase;
  logic [OFFSET_BITS-1:0] walk_start;
  logic [OFFSET_BITS-1:0] walk_cycle_end;
  logic [OFFSET_BITS-1:0] cycle_left;
  logic [OFFSET_BITS-1:0] change_left;
  logic        switch_pending;
  logic        issue_active;
  logic [6:0]  issue_index;

  // entry under evaluation
  logic        entry_valid;
  logic        entry_first;
  logic        entry_default;
  logic [7:0]  entry_gates;
  logic [1:0]  entry_operation;
  logic        entry_phase;
  logic [OFFSET_BITS-1:0] entry_start;
  logic [OFFSET_BITS-1:0] entry_end;
  logic [31:0] entry_start_time;

  // findings of the scan
  logic [7:0]       found;
  logic [7:0][31:0] close;
  logic [7:0]       open_at_reference;
  logic             window_found;
  logic [31:0]      window;
  logic [31:0]      stop_time;

  logic        results_valid;
  logic [7:0]  published_open;
  logic        publish;
  logic        valid_next;
  logic [7:0]  open_next;

  // first entry
  logic [OFFSET_BITS-1:0] first_list_end;
  logic        first_at_change;
  logic [OFFSET_BITS-1:0] first_entry_end;

  // returned word
  logic        word_accept;
  logic [23:0] word_interval;
  logic [1:0]  word_operation;
  logic [OFFSET_BITS-1:0] word_sum;
  logic        word_last;
  logic        word_over;
  logic        word_terminal;
  logic        word_at_change;
  logic [OFFSET_BITS-1:0] word_end;
  logic        word_phase;
  logic        word_restart;
  logic        word_reaches_change;
  logic        cycle_end_past_change;
  logic [OFFSET_BITS-1:0] cycle_length;
  logic [OFFSET_BITS-1:0] next_cycle_end;
  logic [OFFSET_BITS-1:0] admin_cycle_end;
  logic        admin_list;
  logic        switch_list;
  logic        issue_last;

  // evaluation
  logic [7:0]  cqf_closed;
  logic [7:0]  effective;
  logic        live;
  logic        contains;
  logic [31:0] close_point;
  logic        window_here;
  logic [7:0]  found_now;
  logic        complete;
  logic        past_horizon;
  logic        evaluate;
  logic        stop;

  // offset of a time from the scan start, clamped at 0 and at the limit
  function automatic logic [OFFSET_BITS-1:0] clamp(input logic [47:0] difference);
    if (difference[47]) begin
      return '0;
    end
    if (|difference[46:OFFSET_BITS]) begin
      return OFFSET_LIMIT;
    end
    return difference[OFFSET_BITS-1:0];
  endfunction

  function automatic logic [OFFSET_BITS-1:0] sum_clamped(input logic [OFFSET_BITS-1:0] offset, input logic [31:0] length);
    logic [32:0] total;
    total = {7'd0, offset} + {1'b0, length};
    if (|total[32:OFFSET_BITS]) begin
      return OFFSET_LIMIT;
    end
    return total[OFFSET_BITS-1:0];
  endfunction

  assign admin_list = admin_length != 8'd0 && admin_cycle != 32'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      span <= '0;
    end else begin
      span <= {2'd0, max_frame} + {2'd0, guard} + {2'd0, fragment} + 18'd640;
    end
  end

  // first entry, taken from the engine
  assign first_list_end = walk_list ? first_end : horizon_offset;
  assign first_at_change = walk_change && (!walk_list || first_list_end >= change_offset);
  assign first_entry_end = first_at_change ? change_offset : first_list_end;

  // word returned from the list
  assign word_accept = state == SCAN_WALK && reader_return && walk_list;
  assign word_interval = return_data[23:0];
  assign word_operation = return_data[33:32];
  assign word_sum = walk_start + {{(OFFSET_BITS-24){1'b0}}, word_interval};
  assign word_last = {1'b0, walk_index} == walk_length - 8'd1;

  // the interval is compared with the time left, so no adder sits in front of the compare
  assign word_over = {{(OFFSET_BITS-24){1'b0}}, word_interval} >= cycle_left;
  assign word_reaches_change = {{(OFFSET_BITS-24){1'b0}}, word_interval} >= change_left;
  assign cycle_end_past_change = cycle_left >= change_left;
  assign word_terminal = word_last || word_over;
  assign word_at_change = walk_change && (word_terminal ? cycle_end_past_change : word_reaches_change);
  assign word_end = word_at_change ? change_offset : word_terminal ? walk_cycle_end : word_sum;
  assign word_phase = (walk_index != 7'd0 && walk_phase) ^ (word_operation == GATE_OP_CQF);

  // an entry cut at the cycle end makes the words already requested wrong
  assign word_restart = word_accept && word_over && !word_last && !word_at_change;

  assign cycle_length = |walk_cycle[31:OFFSET_BITS] ? OFFSET_LIMIT : walk_cycle[OFFSET_BITS-1:0];
  assign next_cycle_end = sum_clamped(walk_cycle_end, walk_cycle);
  assign admin_cycle_end = sum_clamped(change_offset, admin_cycle);
  assign switch_list = (state == SCAN_FIRST && first_at_change) || (word_accept && word_at_change);

  // requests run ahead of the walk and wrap at the list length
  assign issue_last = {1'b0, issue_index} == walk_length - 8'd1;
  assign reader_request = issue_active && state != SCAN_START && state != SCAN_PUBLISH;
  assign reader_address = {walk_half, issue_index};

  // evaluation against the reference time
  assign cqf_closed = !cqf_enable ? 8'd0 : entry_phase ? 8'd1 << cqf_class_a : 8'd1 << cqf_class_b;
  assign effective = (entry_default ? gate_default : entry_gates) & ~cqf_closed;
  assign live = reference_offset < entry_end;
  assign contains = live && (entry_first || reference_offset >= entry_start);
  assign close_point = contains ? reference : entry_start_time;
  assign window_here = live && !entry_first && !window_found && entry_operation == GATE_OP_HOLD && entry_start >= reference_offset;
  assign found_now = found | (live ? ~effective : 8'd0);
  assign complete = &found_now && (window_found || window_here);
  assign past_horizon = entry_end >= horizon_offset;
  assign evaluate = (state == SCAN_READY || state == SCAN_WALK) && entry_valid;
  assign stop = evaluate && (past_horizon || complete);

  assign reader_flush = scan_abort || stop || switch_list || switch_pending || word_restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SCAN_START;
      reach <= '0;
      scan_time <= '0;
      reference <= '0;
      reference_offset <= '0;
      horizon_offset <= '0;
      end_difference <= '0;
      cycle_difference <= '0;
      change_difference <= '0;
      reference_difference <= '0;
      horizon_difference <= '0;
      first_end <= '0;
      first_terminal <= 1'b0;
      change_offset <= '0;
      walk_list <= 1'b0;
      walk_change <= 1'b0;
      walk_default <= 1'b0;
      walk_half <= 1'b0;
      walk_length <= '0;
      walk_cycle <= '0;
      walk_index <= '0;
      walk_phase <= 1'b0;
      walk_start <= '0;
      walk_cycle_end <= '0;
      cycle_left <= '0;
      change_left <= '0;
      switch_pending <= 1'b0;
      rebase <= '0;
      issue_active <= 1'b0;
      issue_index <= '0;
      entry_valid <= 1'b0;
      entry_first <= 1'b0;
      entry_default <= 1'b0;
      entry_gates <= '0;
      entry_operation <= '0;
      entry_phase <= 1'b0;
      entry_start <= '0;
      entry_end <= '0;
      entry_start_time <= '0;
      found <= '0;
      close <= '0;
      open_at_reference <= '0;
      window_found <= 1'b0;
      window <= '0;
      stop_time <= '0;
    end else begin
      entry_valid <= 1'b0;

      if (reader_grant) begin
        issue_index <= issue_last ? 7'd0 : issue_index + 7'd1;
      end

      case (state)
        SCAN_START: begin
          if (scan_allowed && !scan_abort) begin
            scan_time <= time_now[31:0];
            reference <= time_now[31:0] + {16'd0, grant_lead};
            reach <= {3'd0, grant_lead} + {1'b0, span};
            end_difference <= current_end - time_now;
            cycle_difference <= current_cycle_end - time_now;
            change_difference <= change_time - time_now;
            first_terminal <= current_terminal;
            walk_list <= current_list;
            walk_change <= change_armed;
            walk_default <= 1'b0;
            walk_half <= oper_half;
            walk_length <= oper_length;
            walk_cycle <= oper_cycle;
            walk_index <= current_terminal ? 7'd0 : current_index + 7'd1;
            walk_phase <= cqf_phase;
            issue_active <= current_list;
            issue_index <= current_terminal ? 7'd0 : current_index + 7'd1;
            entry_default <= current_default;
            entry_gates <= current_gates;
            found <= '0;
            open_at_reference <= '0;
            window_found <= 1'b0;
            state <= SCAN_LAG;
          end
        end

        // a scan starts from the end of the engine's entry if that has passed.
        // with no list running that end is stale, and the default gates hold
        // from the scan start.
        SCAN_LAG: begin
          rebase <= walk_list && end_difference[47] ? end_difference : 48'd0;
          state <= SCAN_REBASE;
        end

        SCAN_REBASE: begin
          scan_time <= scan_time + rebase[31:0];
          end_difference <= end_difference - rebase;
          cycle_difference <= cycle_difference - rebase;
          change_difference <= change_difference - rebase;
          reference_difference <= {32'd0, grant_lead} - rebase;
          horizon_difference <= {29'd0, reach} - rebase;
          state <= SCAN_CLAMP;
        end

        SCAN_CLAMP: begin
          first_end <= clamp(end_difference);
          walk_cycle_end <= clamp(cycle_difference);
          change_offset <= clamp(change_difference);
          reference_offset <= clamp(reference_difference);
          horizon_offset <= clamp(horizon_difference);
          state <= SCAN_FIRST;
        end

        SCAN_FIRST: begin
          entry_valid <= 1'b1;
          entry_first <= 1'b1;
          entry_operation <= GATE_OP_SET;
          entry_phase <= walk_phase;
          entry_start <= '0;
          entry_end <= first_entry_end;
          entry_start_time <= scan_time;
          walk_start <= first_entry_end;
          if (walk_list && first_terminal) begin
            walk_cycle_end <= next_cycle_end;
          end
          state <= SCAN_READY;
        end

        SCAN_READY: begin
          cycle_left <= walk_cycle_end - walk_start;
          change_left <= change_offset - walk_start;
          state <= SCAN_WALK;
        end

        SCAN_WALK: begin
          if (word_accept) begin
            entry_valid <= 1'b1;
            entry_first <= 1'b0;
            entry_default <= 1'b0;
            entry_gates <= return_data[31:24];
            entry_operation <= word_operation;
            entry_phase <= word_phase;
            entry_start <= walk_start;
            entry_end <= word_end;
            entry_start_time <= scan_time + {{(32-OFFSET_BITS){1'b0}}, walk_start};
            walk_start <= word_end;
            walk_phase <= word_phase;
            walk_index <= word_terminal ? 7'd0 : walk_index + 7'd1;
            cycle_left <= word_terminal ? cycle_length : cycle_left - {{(OFFSET_BITS-24){1'b0}}, word_interval};
            change_left <= change_left - (word_terminal ? cycle_left : {{(OFFSET_BITS-24){1'b0}}, word_interval});
            if (word_terminal) begin
              walk_cycle_end <= next_cycle_end;
            end
            if (word_restart) begin
              issue_index <= '0;
            end
          end

          // default gates from a change to a list that does not run
          if (walk_default) begin
            walk_default <= 1'b0;
            entry_valid <= 1'b1;
            entry_first <= 1'b0;
            entry_default <= 1'b1;
            entry_operation <= GATE_OP_SET;
            entry_phase <= 1'b0;
            entry_start <= walk_start;
            entry_end <= horizon_offset;
            entry_start_time <= scan_time + {{(32-OFFSET_BITS){1'b0}}, walk_start};
          end
        end

        SCAN_PUBLISH: begin
          state <= SCAN_START;
        end

        default: begin
          state <= SCAN_START;
        end
      endcase

      // continue at the change time with entry 0 of the administrative list.
      // the switch is applied in the next cycle to keep it off the walk's
      // compare path, and no word can return in that cycle after the flush.
      switch_pending <= switch_list;
      if (switch_list) begin
        walk_change <= 1'b0;
        walk_list <= 1'b0;
        issue_active <= 1'b0;
      end
      if (switch_pending) begin
        walk_list <= admin_list;
        walk_default <= !admin_list;
        walk_half <= !walk_half;
        walk_length <= admin_length;
        walk_cycle <= admin_cycle;
        walk_index <= '0;
        walk_phase <= 1'b0;
        walk_cycle_end <= admin_cycle_end;
        cycle_left <= |admin_cycle[31:OFFSET_BITS] ? OFFSET_LIMIT : admin_cycle[OFFSET_BITS-1:0];
        issue_active <= admin_list;
        issue_index <= '0;
      end

      // record closes and the express window
      if (evaluate) begin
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
          window <= entry_start_time;
        end
      end

      if (stop) begin
        stop_time <= scan_time + {{(32-OFFSET_BITS){1'b0}}, entry_end};
        issue_active <= 1'b0;
        state <= SCAN_PUBLISH;
      end

      if (scan_abort) begin
        entry_valid <= 1'b0;
        walk_default <= 1'b0;
        switch_pending <= 1'b0;
        issue_active <= 1'b0;
        state <= SCAN_START;
      end
    end
  end

  // published results are withdrawn at once on a step or a change of the
  // gate view and stay withdrawn until a scan started afterwards ends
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
          look_close[k] <= found[k] ? close[k] : stop_time;
        end
        // one past the stop point, so that no close equals it
        look_express_window <= window_found ? window : stop_time + 32'd1;
      end
    end
  end

endmodule
