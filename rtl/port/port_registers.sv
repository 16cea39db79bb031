module port_registers (
  input  logic        clk,
  input  logic        rst_n,

  // access from the ring node
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_write_data,
  output logic        access_done,
  output logic [31:0] access_read_data,

  // gate-list SRAM through the arbiter
  output logic        memory_request,
  output logic        memory_write,
  output logic [7:0]  memory_address,
  output logic [33:0] memory_write_data,
  input  logic        memory_grant,
  input  logic        memory_return,
  input  logic [33:0] memory_read_data,

  // configuration
  output logic        cfg_port_enable,
  output logic        cfg_preempt,
  output logic        cfg_gate_list_on,
  output logic [7:0]  cfg_express_mask,
  output logic [15:0] cfg_grant_lead,
  output logic [15:0] cfg_guard,
  output logic [15:0] cfg_fragment,
  output logic [15:0] cfg_ns_per_byte,
  output logic [5:0]  cfg_wire_overhead,
  output logic [7:0]  cfg_shaper_enable,
  output logic [7:0][17:0] cfg_idle_slope,
  output logic [7:0][16:0] cfg_send_slope,
  output logic [15:0] max_frame,
  output logic        cqf_enable,
  output logic [2:0]  cqf_class_a,
  output logic [2:0]  cqf_class_b,
  output logic [7:0]  gate_default,
  output logic [47:0] admin_base,
  output logic [31:0] admin_cycle,
  output logic [7:0]  admin_length,
  output logic        config_change,
  output logic        gate_view_write,

  // gate engine state
  input  logic        oper_half,
  input  logic [47:0] oper_base,
  input  logic [31:0] oper_cycle,
  input  logic [7:0]  oper_length,
  input  logic [47:0] change_time,
  input  logic        change_pending,
  input  logic        change_due,
  input  logic        copy_busy,
  input  logic        step_search,
  input  logic        hold,
  input  logic        cqf_phase,
  input  logic [7:0]  gate_states,
  input  logic        short_interval,

  // scheduler state
  input  logic [7:0][31:0] credit,
  input  logic        port_up,
  input  logic        drain_wait,
  input  logic [7:0]  ogt_count,
  input  logic [15:0] drop_count,
  input  logic [15:0] status_drop_count,
  input  logic [15:0] overrun_count
);

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_MEMORY,
    ACCESS_RETURN
  } access_state_t;

  access_state_t state;

  logic        entry_access;
  logic        entry_admin;
  logic        entry_high;
  logic [6:0]  entry_index;
  logic        register_access;
  logic [7:0]  register_address;
  logic        register_write;
  logic [31:0] register_value;
  logic        memory_blocked;
  logic        admin_parameter_write;

  logic        held_admin;
  logic        held_high;
  logic        held_write;
  logic [6:0]  held_index;
  logic [31:0] entry_low;
  logic [1:0]  entry_operation;
  logic [15:0] short_interval_count;
  logic [7:0]  length_written;

  // address decode
  assign entry_access = access_address[15:10] == 6'd0 && (access_address[9:8] == 2'b01 || access_address[9:8] == 2'b10);
  assign entry_admin = access_address[9:8] == 2'b01;
  assign entry_high = access_address[0];
  assign entry_index = access_address[7:1];
  assign register_access = access_address[15:8] == 8'd0;
  assign register_address = access_address[7:0];
  assign register_write = access_valid && access_write && register_access;
  assign length_written = access_write_data[7:0] > 8'd128 ? 8'd128 : access_write_data[7:0];

  // configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_port_enable <= 1'b1;
      cfg_preempt <= 1'b0;
      cfg_gate_list_on <= 1'b0;
      cfg_express_mask <= '0;
      cfg_grant_lead <= 16'd40;
      cfg_guard <= 16'd16;
      cfg_fragment <= 16'd112;
      cfg_ns_per_byte <= 16'h0CCD;
      cfg_wire_overhead <= 6'd20;
      cfg_shaper_enable <= '0;
      max_frame <= 16'd1240;
      cqf_enable <= 1'b0;
      cqf_class_a <= '0;
      cqf_class_b <= '0;
      cfg_idle_slope <= '0;
      cfg_send_slope <= '0;
      admin_base <= '0;
      admin_cycle <= '0;
      admin_length <= '0;
      gate_default <= 8'hFF;
    end else if (register_write) begin
      case (register_address)
        8'h00: begin
          cfg_port_enable <= access_write_data[0];
          cfg_preempt <= access_write_data[1];
          cfg_gate_list_on <= access_write_data[2];
          cfg_express_mask <= access_write_data[15:8];
        end
        8'h01: cfg_grant_lead <= access_write_data[15:0];
        8'h02: cfg_guard <= access_write_data[15:0];
        8'h03: cfg_fragment <= access_write_data[15:0];
        8'h04: cfg_ns_per_byte <= access_write_data[15:0];
        8'h05: cfg_wire_overhead <= access_write_data[5:0];
        8'h06: cfg_shaper_enable <= access_write_data[7:0];
        8'h07: max_frame <= access_write_data[15:0];
        8'h08: begin
          cqf_enable <= access_write_data[0];
          cqf_class_a <= access_write_data[6:4];
          cqf_class_b <= access_write_data[10:8];
        end
        8'h30: admin_base[31:0] <= access_write_data;
        8'h31: admin_base[47:32] <= access_write_data[15:0];
        8'h32: admin_cycle <= access_write_data;
        8'h33: admin_length <= length_written;
        8'h34: gate_default <= access_write_data[7:0];
        default: begin
          if (register_address[7:3] == 5'b00010) begin
            cfg_idle_slope[register_address[2:0]] <= access_write_data[17:0];
          end
          if (register_address[7:3] == 5'b00011) begin
            cfg_send_slope[register_address[2:0]] <= access_write_data[16:0];
          end
        end
      endcase
    end
  end

  assign config_change = register_write && register_address == 8'h35 && access_write_data[0];

  // writes that the look-ahead results may rest on
  assign admin_parameter_write = register_write && register_address[7:2] == 6'b001100;
  assign gate_view_write = (register_write && (register_address == 8'h01 || register_address == 8'h08
                                               || register_address == 8'h34))
                         || admin_parameter_write
                         || (memory_grant && held_admin && held_write);

  // register read
  always_comb begin
    register_value = '0;
    case (register_address)
      8'h00: register_value = {16'd0, cfg_express_mask, 5'd0, cfg_gate_list_on, cfg_preempt, cfg_port_enable};
      8'h01: register_value = {16'd0, cfg_grant_lead};
      8'h02: register_value = {16'd0, cfg_guard};
      8'h03: register_value = {16'd0, cfg_fragment};
      8'h04: register_value = {16'd0, cfg_ns_per_byte};
      8'h05: register_value = {26'd0, cfg_wire_overhead};
      8'h06: register_value = {24'd0, cfg_shaper_enable};
      8'h07: register_value = {16'd0, max_frame};
      8'h08: register_value = {21'd0, cqf_class_b, 1'b0, cqf_class_a, 3'd0, cqf_enable};
      8'h28: register_value = {8'd0, ogt_count, gate_states, 1'b0, cqf_phase, hold, step_search, copy_busy, change_pending, drain_wait, port_up};
      8'h29: register_value = {16'd0, drop_count};
      8'h2A: register_value = {16'd0, status_drop_count};
      8'h2B: register_value = {16'd0, overrun_count};
      8'h2C: register_value = {16'd0, short_interval_count};
      8'h30: register_value = admin_base[31:0];
      8'h31: register_value = {16'd0, admin_base[47:32]};
      8'h32: register_value = admin_cycle;
      8'h33: register_value = {24'd0, admin_length};
      8'h34: register_value = {24'd0, gate_default};
      8'h38: register_value = oper_base[31:0];
      8'h39: register_value = {16'd0, oper_base[47:32]};
      8'h3A: register_value = oper_cycle;
      8'h3B: register_value = {24'd0, oper_length};
      8'h3C: register_value = change_time[31:0];
      8'h3D: register_value = {16'd0, change_time[47:32]};
      default: begin
        if (register_address[7:3] == 5'b00010) begin
          register_value = {14'd0, cfg_idle_slope[register_address[2:0]]};
        end
        if (register_address[7:3] == 5'b00011) begin
          register_value = {15'd0, cfg_send_slope[register_address[2:0]]};
        end
        if (register_address[7:3] == 5'b00100) begin
          register_value = credit[register_address[2:0]];
        end
      end
    endcase
  end

  // ring accesses to the administrative half wait while a copy-back runs
  // and in the cycle of a list change, when the halves swap.
  assign memory_blocked = held_admin && (copy_busy || change_due);
  assign memory_request = state == ACCESS_MEMORY && !memory_blocked;
  assign memory_write = held_write;
  assign memory_address = {held_admin ? !oper_half : oper_half, held_index};
  assign memory_write_data = {entry_operation, entry_low};

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ACCESS_IDLE;
      access_done <= 1'b0;
      access_read_data <= '0;
      held_admin <= 1'b0;
      held_high <= 1'b0;
      held_write <= 1'b0;
      held_index <= '0;
      entry_low <= '0;
      entry_operation <= '0;
    end else begin
      access_done <= 1'b0;
      case (state)
        ACCESS_IDLE: begin
          if (access_valid) begin
            held_admin <= entry_admin;
            held_high <= entry_high;
            held_write <= access_write;
            held_index <= entry_index;
            access_read_data <= '0;
            if (!entry_access) begin
              access_done <= 1'b1;
              access_read_data <= (access_write || !register_access) ? '0 : register_value;
            end else if (access_write && !entry_admin) begin
              access_done <= 1'b1;
            end else if (access_write && !entry_high) begin
              entry_low <= access_write_data;
              access_done <= 1'b1;
            end else begin
              entry_operation <= access_write_data[1:0];
              state <= ACCESS_MEMORY;
            end
          end
        end

        ACCESS_MEMORY: begin
          if (memory_grant) begin
            if (held_write) begin
              access_done <= 1'b1;
              state <= ACCESS_IDLE;
            end else begin
              state <= ACCESS_RETURN;
            end
          end
        end

        ACCESS_RETURN: begin
          if (memory_return) begin
            access_done <= 1'b1;
            access_read_data <= held_high ? {30'd0, memory_read_data[33:32]} : memory_read_data[31:0];
            state <= ACCESS_IDLE;
          end
        end

        default: begin
          state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // short interval count, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      short_interval_count <= '0;
    end else if (short_interval && short_interval_count != 16'hFFFF) begin
      short_interval_count <= short_interval_count + 16'd1;
    end
  end

endmodule
