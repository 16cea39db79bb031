module port_gate_engine
  import sch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] time_now,
  input  logic        time_step,

  // configuration
  input  logic        gate_list_on,
  input  logic [7:0]  gate_default,
  input  logic        cqf_enable,
  input  logic [2:0]  cqf_class_a,
  input  logic [2:0]  cqf_class_b,
  input  logic [47:0] admin_base,
  input  logic [31:0] admin_cycle,
  input  logic [7:0]  admin_length,
  input  logic        config_change,

  // gate-list SRAM
  output logic        engine_request,
  output logic [7:0]  engine_address,
  output logic [1:0]  engine_tag,
  input  logic        engine_return,
  output logic        copy_request,
  output logic        copy_write,
  output logic [7:0]  copy_address,
  output logic [33:0] copy_write_data,
  input  logic        copy_grant,
  input  logic        copy_return,
  input  logic [1:0]  return_tag,
  input  logic [33:0] return_data,

  // engine state
  output logic        searching,
  output logic        running,
  output logic        hold_request,
  output logic        cqf_phase,
  output logic [7:0]  gate_states,
  output logic        short_interval,
  output logic        swap,
  output logic        copy_busy,
  output logic        change_pending,
  output logic        change_armed,
  output logic        change_due,
  output logic [47:0] change_time,
  output logic        oper_half,
  output logic [47:0] oper_base,
  output logic [31:0] oper_cycle,
  output logic [7:0]  oper_length,

  // entry in force, for the look-ahead reader
  output logic        current_list,
  output logic        current_default,
  output logic [6:0]  current_index,
  output logic [7:0]  current_gates,
  output logic [47:0] current_end,
  output logic [47:0] current_cycle_end,
  output logic        current_terminal
);

  typedef enum logic [2:0] {
    RUN,
    SEARCH_PREPARE,
    SEARCH_DIVIDE,
    SEARCH_BASE,
    SEARCH_WALK,
    SEARCH_SET
  } mode_t;

  typedef enum logic [2:0] {
    CHANGE_IDLE,
    CHANGE_PREPARE,
    CHANGE_DIVIDE,
    CHANGE_BACK,
    CHANGE_SUM
  } change_state_t;

  typedef enum logic [1:0] {
    COPY_IDLE,
    COPY_READ,
    COPY_WAIT,
    COPY_WRITE
  } copy_state_t;

  mode_t         mode;
  change_state_t change_state;
  copy_state_t   copy_state;

  logic        hold;
  logic        list_start;
  logic [1:0]  epoch;
  logic [2:0]  dwell;
  logic        end_reached;
  logic        change_reached;
  logic        change_behind;
  logic        change_passed;

  logic        accepted;
  logic [1:0]  return_operation;
  logic [7:0]  return_gates;
  logic [23:0] return_interval;

  // entry after the one in force, with its end
  logic        next_valid;
  logic [6:0]  next_index;
  logic [7:0]  next_gates;
  logic [1:0]  next_operation;
  logic        next_short;
  logic [47:0] next_end;
  logic [47:0] next_cycle_end;
  logic        next_terminal;

  // word fetched for the entry after that
  logic        ahead_valid;
  logic        ahead_pending;
  logic [6:0]  ahead_index;
  logic [33:0] ahead_word;

  logic        compute_valid;
  logic [6:0]  compute_index;
  logic [33:0] compute_word;
  logic [47:0] compute_sum;
  logic [47:0] compute_cycle_end;
  logic        compute_last;
  logic        compute_over;

  logic [6:0]  tail_index;
  logic        tail_terminal;
  logic [6:0]  fetch_index;
  logic        fetch;
  logic        compute_start;
  logic        advance;
  logic        oper_list;
  logic        admin_list;
  logic [7:0]  cqf_closed;

  // search after a step
  logic [47:0] step_time;
  logic [47:0] step_offset;
  logic [47:0] cycle_start;
  logic [7:0]  walk_issue;
  logic [6:0]  walk_count;
  logic [31:0] walk_offset;
  logic        walk_parity;
  logic        walk_hold;
  logic        walk_fetch;
  logic [31:0] walk_offset_next;
  logic        walk_parity_next;
  logic        walk_hold_next;
  logic        candidate_valid;
  logic [6:0]  candidate_index;
  logic [7:0]  candidate_gates;
  logic [31:0] candidate_offset;
  logic        candidate_parity;
  logic        candidate_hold;
  logic        candidate_last;
  logic        candidate_found;
  logic        found_terminal;
  logic [31:0] found_offset;

  // change time
  logic [47:0] change_offset;
  logic [47:0] change_now;
  logic [47:0] change_cycle_start;

  // divider
  logic        divider_start;
  logic [47:0] divider_dividend;
  logic [31:0] divider_divisor;
  logic        divider_done;
  logic [31:0] divider_remainder;

  // copy-back
  logic [6:0]  copy_index;
  logic [33:0] copy_word;

  // times are compared modulo 2^48 by the sign of their difference
  function automatic logic negative(input logic [47:0] difference);
    return difference >= 48'h8000_0000_0000;
  endfunction

  assign accepted = engine_return && return_tag == epoch;
  assign return_operation = return_data[33:32];
  assign return_gates = return_data[31:24];
  assign return_interval = return_data[23:0];


  assign oper_list = oper_length != 8'd0 && oper_cycle != 32'd0;
  assign admin_list = admin_length != 8'd0 && admin_cycle != 32'd0;

  // prefetch
  assign tail_index = next_valid ? next_index : current_index;
  assign tail_terminal = next_valid ? next_terminal : current_terminal;
  assign fetch_index = tail_terminal ? 7'd0 : tail_index + 7'd1;
  assign fetch = mode == RUN && !time_step && !swap && current_list && !ahead_valid && !ahead_pending && !compute_valid;
  assign compute_start = mode == RUN && current_list && !next_valid && ahead_valid && !compute_valid;

  assign compute_last = {1'b0, compute_index} == oper_length - 8'd1;
  assign compute_over = !negative(compute_sum - compute_cycle_end);

  assign swap = mode == RUN && !time_step && change_armed && change_reached && !copy_busy;
  assign advance = mode == RUN && !time_step && !swap && current_list && next_valid && end_reached && dwell == 3'd7;

  // search
  assign step_offset = step_time - oper_base;
  assign walk_fetch = mode == SEARCH_WALK && !time_step && !candidate_found && walk_issue < oper_length;
  assign walk_offset_next = walk_offset + {8'd0, return_interval};
  assign walk_parity_next = walk_parity ^ (return_operation == GATE_OP_CQF);
  assign walk_hold_next = return_operation == GATE_OP_HOLD || (walk_hold && return_operation != GATE_OP_RELEASE);
  assign candidate_last = {1'b0, candidate_index} == oper_length - 8'd1;
  assign candidate_found = mode == SEARCH_WALK && candidate_valid && (candidate_last || candidate_offset > divider_remainder);

  assign engine_request = fetch || walk_fetch;
  assign engine_address = {oper_half, fetch ? fetch_index : walk_issue[6:0]};
  assign engine_tag = epoch;

  // divider, shared by the search and the change time
  assign change_offset = time_now - admin_base;
  assign divider_start = (mode == SEARCH_PREPARE && !time_step && oper_list && !negative(step_offset))
                      || (change_state == CHANGE_PREPARE && mode == RUN && !time_step && admin_list && !negative(change_offset));
  assign divider_dividend = mode == SEARCH_PREPARE ? step_offset : change_offset;
  assign divider_divisor = mode == SEARCH_PREPARE ? oper_cycle : admin_cycle;

  port_divider u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .start(divider_start),
    .dividend(divider_dividend),
    .divisor(divider_divisor),
    .done(divider_done),
    .remainder(divider_remainder)
  );

  // walk, list change and search
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= RUN;
      searching <= 1'b0;
      hold <= 1'b0;
      list_start <= 1'b0;
      cqf_phase <= 1'b0;
      epoch <= '0;
      dwell <= 3'd7;
      end_reached <= 1'b0;
      short_interval <= 1'b0;
      oper_half <= 1'b0;
      oper_base <= '0;
      oper_cycle <= '0;
      oper_length <= '0;
      current_list <= 1'b0;
      current_default <= 1'b1;
      current_index <= '0;
      current_gates <= '0;
      current_end <= '0;
      current_cycle_end <= '0;
      current_terminal <= 1'b1;
      next_valid <= 1'b0;
      next_index <= '0;
      next_gates <= '0;
      next_operation <= '0;
      next_short <= 1'b0;
      next_end <= '0;
      next_cycle_end <= '0;
      next_terminal <= 1'b0;
      ahead_valid <= 1'b0;
      ahead_pending <= 1'b0;
      ahead_index <= '0;
      ahead_word <= '0;
      compute_valid <= 1'b0;
      compute_index <= '0;
      compute_word <= '0;
      compute_sum <= '0;
      compute_cycle_end <= '0;
      step_time <= '0;
      cycle_start <= '0;
      walk_issue <= '0;
      walk_count <= '0;
      walk_offset <= '0;
      walk_parity <= 1'b0;
      walk_hold <= 1'b0;
      candidate_valid <= 1'b0;
      candidate_index <= '0;
      candidate_gates <= '0;
      candidate_offset <= '0;
      candidate_parity <= 1'b0;
      candidate_hold <= 1'b0;
      found_terminal <= 1'b0;
      found_offset <= '0;
    end else begin
      short_interval <= 1'b0;
      end_reached <= !negative(time_now - current_end);
      if (dwell != 3'd7) begin
        dwell <= dwell + 3'd1;
      end

      // prefetch
      if (mode == RUN && ahead_pending && accepted) begin
        ahead_pending <= 1'b0;
        ahead_valid <= 1'b1;
        ahead_word <= return_data;
      end
      if (fetch) begin
        ahead_pending <= 1'b1;
        ahead_index <= fetch_index;
      end

      // end of the next entry, in two steps
      if (compute_start) begin
        compute_valid <= 1'b1;
        compute_index <= ahead_index;
        compute_word <= ahead_word;
        compute_sum <= current_end + {24'd0, ahead_word[23:0]};
        compute_cycle_end <= current_terminal ? current_cycle_end + {16'd0, oper_cycle} : current_cycle_end;
        ahead_valid <= 1'b0;
      end
      if (compute_valid) begin
        compute_valid <= 1'b0;
        next_valid <= 1'b1;
        next_index <= compute_index;
        next_gates <= compute_word[31:24];
        next_operation <= compute_word[33:32];
        next_short <= compute_word[23:0] < 24'd10;
        next_end <= (compute_last || compute_over) ? compute_cycle_end : compute_sum;
        next_cycle_end <= compute_cycle_end;
        next_terminal <= compute_last || compute_over;
      end

      // apply the next entry
      if (advance) begin
        next_valid <= 1'b0;
        current_default <= 1'b0;
        current_index <= next_index;
        current_gates <= next_gates;
        current_end <= next_end;
        current_cycle_end <= next_cycle_end;
        current_terminal <= next_terminal;
        dwell <= 3'd0;
        short_interval <= next_short;
        list_start <= 1'b0;
        case (next_operation)
          GATE_OP_HOLD: hold <= 1'b1;
          GATE_OP_RELEASE: hold <= 1'b0;
          default: begin
          end
        endcase
        // the phase starts at 0 in every cycle of the list
        cqf_phase <= (next_index != 7'd0 && cqf_phase) ^ (next_operation == GATE_OP_CQF);
        // a new list starts with the MAC released unless its first entry holds
        if (list_start && next_operation != GATE_OP_HOLD) begin
          hold <= 1'b0;
        end
      end

      // search for the entry that covers the stepped time
      case (mode)
        SEARCH_PREPARE: begin
          if (!oper_list) begin
            current_list <= 1'b0;
            current_default <= 1'b1;
            cqf_phase <= 1'b0;
            mode <= RUN;
            searching <= 1'b0;
          end else if (negative(step_offset)) begin
            current_list <= 1'b1;
            current_default <= 1'b1;
            current_end <= oper_base;
            current_cycle_end <= oper_base;
            current_terminal <= 1'b1;
            cqf_phase <= 1'b0;
            dwell <= 3'd7;
            end_reached <= 1'b0;
            mode <= RUN;
            searching <= 1'b0;
          end else begin
            mode <= SEARCH_DIVIDE;
          end
        end

        SEARCH_DIVIDE: begin
          if (divider_done) begin
            mode <= SEARCH_BASE;
          end
        end

        SEARCH_BASE: begin
          cycle_start <= step_time - {16'd0, divider_remainder};
          walk_issue <= '0;
          walk_count <= '0;
          walk_offset <= '0;
          walk_parity <= 1'b0;
          walk_hold <= 1'b0;
          candidate_valid <= 1'b0;
          mode <= SEARCH_WALK;
        end

        SEARCH_WALK: begin
          if (walk_fetch) begin
            walk_issue <= walk_issue + 8'd1;
          end
          candidate_valid <= accepted && !candidate_found;
          if (accepted && !candidate_found) begin
            walk_count <= walk_count + 7'd1;
            walk_offset <= walk_offset_next;
            walk_parity <= walk_parity_next;
            walk_hold <= walk_hold_next;
            candidate_index <= walk_count;
            candidate_gates <= return_gates;
            candidate_offset <= walk_offset_next;
            candidate_parity <= walk_parity_next;
            candidate_hold <= walk_hold_next;
          end
          if (candidate_found) begin
            found_terminal <= candidate_last || candidate_offset >= oper_cycle;
            found_offset <= (candidate_last || candidate_offset >= oper_cycle) ? oper_cycle : candidate_offset;
            epoch <= epoch + 2'd1;
            mode <= SEARCH_SET;
          end
        end

        SEARCH_SET: begin
          current_list <= 1'b1;
          current_default <= 1'b0;
          current_index <= candidate_index;
          current_gates <= candidate_gates;
          current_end <= cycle_start + {16'd0, found_offset};
          current_cycle_end <= cycle_start + {16'd0, oper_cycle};
          current_terminal <= found_terminal;
          cqf_phase <= candidate_parity;
          hold <= candidate_hold;
          dwell <= 3'd0;
          end_reached <= 1'b0;
          mode <= RUN;
          searching <= 1'b0;
        end

        default: begin
        end
      endcase

      // list change: the administrative half becomes the operating one
      if (swap) begin
        oper_half <= !oper_half;
        oper_base <= admin_base;
        oper_cycle <= admin_cycle;
        oper_length <= admin_length;
        next_valid <= 1'b0;
        ahead_valid <= 1'b0;
        ahead_pending <= 1'b0;
        compute_valid <= 1'b0;
        epoch <= epoch + 2'd1;
        end_reached <= 1'b0;
        // a step carried switch time past the change time, so the new list is
        // searched like after a step. Starting entry 0 at the change time would
        // leave the engine and the reader that far behind switch time.
        if (admin_list && change_passed) begin
          mode <= SEARCH_PREPARE;
          searching <= 1'b1;
          step_time <= time_now;
          hold <= 1'b0;
          list_start <= 1'b0;
        end else if (admin_list) begin
          list_start <= 1'b1;
          current_list <= 1'b1;
          current_end <= change_time;
          current_cycle_end <= change_time;
          current_terminal <= 1'b1;
          dwell <= 3'd7;
        end else begin
          current_list <= 1'b0;
          current_default <= 1'b1;
          hold <= 1'b0;
          cqf_phase <= 1'b0;
        end
      end

      // a step closes every gate and releases the MAC until the search ends
      if (time_step) begin
        mode <= SEARCH_PREPARE;
        searching <= 1'b1;
        step_time <= time_now;
        hold <= 1'b0;
        list_start <= 1'b0;
        next_valid <= 1'b0;
        ahead_valid <= 1'b0;
        ahead_pending <= 1'b0;
        compute_valid <= 1'b0;
        candidate_valid <= 1'b0;
        epoch <= epoch + 2'd1;
      end
    end
  end

  // change time: the administrative base, or the first cycle start after now
  assign change_behind = !negative(time_now - change_time);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      change_state <= CHANGE_IDLE;
      change_armed <= 1'b0;
      change_reached <= 1'b0;
      change_passed <= 1'b0;
      change_time <= '0;
      change_now <= '0;
      change_cycle_start <= '0;
    end else begin
      change_reached <= change_behind;
      if (swap) begin
        change_armed <= 1'b0;
        change_passed <= 1'b0;
      end

      case (change_state)
        CHANGE_PREPARE: begin
          if (mode == RUN && !time_step) begin
            if (!admin_list || negative(change_offset)) begin
              change_time <= negative(change_offset) ? admin_base : time_now;
              change_armed <= 1'b1;
              change_reached <= 1'b0;
              change_state <= CHANGE_IDLE;
            end else begin
              change_now <= time_now;
              change_state <= CHANGE_DIVIDE;
            end
          end
        end

        CHANGE_DIVIDE: begin
          if (divider_done) begin
            change_state <= CHANGE_BACK;
          end
        end

        CHANGE_BACK: begin
          change_cycle_start <= change_now - {16'd0, divider_remainder};
          change_state <= CHANGE_SUM;
        end

        CHANGE_SUM: begin
          change_time <= change_cycle_start + {16'd0, admin_cycle};
          change_armed <= 1'b1;
          change_reached <= 1'b0;
          change_state <= CHANGE_IDLE;
        end

        default: begin
        end
      endcase

      // the search takes the divider, so the change time is computed again afterwards
      if (time_step && change_state != CHANGE_IDLE) begin
        change_state <= CHANGE_PREPARE;
      end

      // step past an armed change
      if (time_step) begin
        change_passed <= change_armed && change_behind;
      end

      // a second request replaces the first
      if (config_change) begin
        change_armed <= 1'b0;
        change_passed <= 1'b0;
        change_state <= CHANGE_PREPARE;
      end
    end
  end

  assign change_pending = change_armed || change_state != CHANGE_IDLE;
  assign change_due = change_armed && change_reached;
  // no scan runs between a step past the change time and the swap
  assign running = mode == RUN && change_state == CHANGE_IDLE && !change_passed;

  // copy the new operating list into the administrative half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_state <= COPY_IDLE;
      copy_index <= '0;
      copy_word <= '0;
    end else begin
      case (copy_state)
        COPY_IDLE: begin
          if (swap && admin_list) begin
            copy_index <= '0;
            copy_state <= COPY_READ;
          end
        end

        COPY_READ: begin
          if (copy_grant) begin
            copy_state <= COPY_WAIT;
          end
        end

        COPY_WAIT: begin
          if (copy_return) begin
            copy_word <= return_data;
            copy_state <= COPY_WRITE;
          end
        end

        COPY_WRITE: begin
          if (copy_grant) begin
            copy_index <= copy_index + 7'd1;
            if ({1'b0, copy_index} == oper_length - 8'd1) begin
              copy_state <= COPY_IDLE;
            end else begin
              copy_state <= COPY_READ;
            end
          end
        end

        default: begin
          copy_state <= COPY_IDLE;
        end
      endcase
    end
  end

  assign copy_busy = copy_state != COPY_IDLE;
  assign copy_request = copy_state == COPY_READ || copy_state == COPY_WRITE;
  assign copy_write = copy_state == COPY_WRITE;
  assign copy_address = {copy_write ? !oper_half : oper_half, copy_index};
  assign copy_write_data = copy_word;

  // gate states and hold for the pins and STATUS
  assign cqf_closed = !cqf_enable ? 8'd0 : cqf_phase ? 8'd1 << cqf_class_a : 8'd1 << cqf_class_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_states <= 8'hFF;
      hold_request <= 1'b0;
    end else begin
      gate_states <= !gate_list_on ? 8'hFF : (searching || time_step) ? 8'h00 : (current_default ? gate_default : current_gates) & ~cqf_closed;
      hold_request <= gate_list_on && hold && !searching && !time_step;
    end
  end

endmodule
