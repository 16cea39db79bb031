module port_control
  import sch_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,

  // switch time
  input  logic [47:0] time_now,
  input  logic        time_step,

  // register ring pins
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_done,
  input  logic [3:0]  ring_in_hop,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_done,
  output logic [3:0]  ring_out_hop,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,

  // gate-list SRAM pins
  output logic        gcl_en,
  output logic        gcl_we,
  output logic [7:0]  gcl_addr,
  output logic [33:0] gcl_wdata,
  input  logic [33:0] gcl_rdata,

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

  // gate engine and look-ahead results
  output logic        hold_request,
  output logic        step_search,
  output logic [7:0]  look_open,
  output logic [7:0][31:0] look_close,
  output logic [31:0] look_express_window,

  // scheduler state
  input  logic [7:0][31:0] credit,
  input  logic        port_up,
  input  logic        drain_wait,
  input  logic [7:0]  ogt_count,
  input  logic [15:0] drop_count,
  input  logic [15:0] status_drop_count,
  input  logic [15:0] overrun_count
);

  // access from the ring
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;

  // configuration inside the block
  logic [15:0] max_frame;
  logic        cqf_enable;
  logic [2:0]  cqf_class_a;
  logic [2:0]  cqf_class_b;
  logic [7:0]  gate_default;
  logic [47:0] admin_base;
  logic [31:0] admin_cycle;
  logic [7:0]  admin_length;
  logic        config_change;
  logic        gate_view_write;

  // engine state
  logic        running;
  logic        cqf_phase;
  logic [7:0]  gate_states;
  logic        short_interval;
  logic        swap;
  logic        copy_busy;
  logic        change_pending;
  logic        change_armed;
  logic        change_due;
  logic [47:0] change_time;
  logic        oper_half;
  logic [47:0] oper_base;
  logic [31:0] oper_cycle;
  logic [7:0]  oper_length;
  logic        current_list;
  logic        current_default;
  logic [6:0]  current_index;
  logic [7:0]  current_gates;
  logic [47:0] current_end;
  logic [47:0] current_cycle_end;
  logic        current_terminal;
  logic        results_clear;
  logic        scan_abort;

  // SRAM requests and returns
  logic        engine_request;
  logic [7:0]  engine_address;
  logic [1:0]  engine_tag;
  logic        copy_request;
  logic        copy_write;
  logic [7:0]  copy_address;
  logic [33:0] copy_write_data;
  logic        copy_grant;
  logic        memory_request;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [33:0] memory_write_data;
  logic        memory_grant;
  logic        reader_request;
  logic [7:0]  reader_address;
  logic        reader_flush;
  logic        reader_grant;
  logic        engine_return;
  logic        copy_return;
  logic        memory_return;
  logic        reader_return;
  logic [1:0]  return_tag;
  logic [33:0] return_data;

  // scan_en is unused because no clock gate sits in this block
  logic        scan_enable_unused;
  assign scan_enable_unused = scan_en;

  port_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_done(ring_in_done),
    .ring_in_hop(ring_in_hop),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_done(ring_out_done),
    .ring_out_hop(ring_out_hop),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_read_data(access_read_data)
  );

  port_registers u_registers (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_read_data(access_read_data),
    .memory_request(memory_request),
    .memory_write(memory_write),
    .memory_address(memory_address),
    .memory_write_data(memory_write_data),
    .memory_grant(memory_grant),
    .memory_return(memory_return),
    .memory_read_data(return_data),
    .cfg_port_enable(cfg_port_enable),
    .cfg_preempt(cfg_preempt),
    .cfg_gate_list_on(cfg_gate_list_on),
    .cfg_express_mask(cfg_express_mask),
    .cfg_grant_lead(cfg_grant_lead),
    .cfg_guard(cfg_guard),
    .cfg_fragment(cfg_fragment),
    .cfg_ns_per_byte(cfg_ns_per_byte),
    .cfg_wire_overhead(cfg_wire_overhead),
    .cfg_shaper_enable(cfg_shaper_enable),
    .cfg_idle_slope(cfg_idle_slope),
    .cfg_send_slope(cfg_send_slope),
    .max_frame(max_frame),
    .cqf_enable(cqf_enable),
    .cqf_class_a(cqf_class_a),
    .cqf_class_b(cqf_class_b),
    .gate_default(gate_default),
    .admin_base(admin_base),
    .admin_cycle(admin_cycle),
    .admin_length(admin_length),
    .config_change(config_change),
    .gate_view_write(gate_view_write),
    .oper_half(oper_half),
    .oper_base(oper_base),
    .oper_cycle(oper_cycle),
    .oper_length(oper_length),
    .change_time(change_time),
    .change_pending(change_pending),
    .change_due(change_due),
    .copy_busy(copy_busy),
    .step_search(step_search),
    .hold(hold_request),
    .cqf_phase(cqf_phase),
    .gate_states(gate_states),
    .short_interval(short_interval),
    .credit(credit),
    .port_up(port_up),
    .drain_wait(drain_wait),
    .ogt_count(ogt_count),
    .drop_count(drop_count),
    .status_drop_count(status_drop_count),
    .overrun_count(overrun_count)
  );

  port_gate_engine u_gate_engine (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .time_now(time_now),
    .time_step(time_step),
    .gate_list_on(cfg_gate_list_on),
    .gate_default(gate_default),
    .cqf_enable(cqf_enable),
    .cqf_class_a(cqf_class_a),
    .cqf_class_b(cqf_class_b),
    .admin_base(admin_base),
    .admin_cycle(admin_cycle),
    .admin_length(admin_length),
    .config_change(config_change),
    .engine_request(engine_request),
    .engine_address(engine_address),
    .engine_tag(engine_tag),
    .engine_return(engine_return),
    .copy_request(copy_request),
    .copy_write(copy_write),
    .copy_address(copy_address),
    .copy_write_data(copy_write_data),
    .copy_grant(copy_grant),
    .copy_return(copy_return),
    .return_tag(return_tag),
    .return_data(return_data),
    .searching(step_search),
    .running(running),
    .hold_request(hold_request),
    .cqf_phase(cqf_phase),
    .gate_states(gate_states),
    .short_interval(short_interval),
    .swap(swap),
    .copy_busy(copy_busy),
    .change_pending(change_pending),
    .change_armed(change_armed),
    .change_due(change_due),
    .change_time(change_time),
    .oper_half(oper_half),
    .oper_base(oper_base),
    .oper_cycle(oper_cycle),
    .oper_length(oper_length),
    .current_list(current_list),
    .current_default(current_default),
    .current_index(current_index),
    .current_gates(current_gates),
    .current_end(current_end),
    .current_cycle_end(current_cycle_end),
    .current_terminal(current_terminal)
  );

  // a list change only restarts the scan, because the last results already
  // followed the list across the change time
  assign results_clear = time_step || config_change || gate_view_write;
  assign scan_abort = results_clear || swap;

  port_lookahead u_lookahead (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .time_now(time_now),
    .gate_list_on(cfg_gate_list_on),
    .grant_lead(cfg_grant_lead),
    .guard(cfg_guard),
    .fragment(cfg_fragment),
    .max_frame(max_frame),
    .gate_default(gate_default),
    .cqf_enable(cqf_enable),
    .cqf_class_a(cqf_class_a),
    .cqf_class_b(cqf_class_b),
    .admin_length(admin_length),
    .admin_cycle(admin_cycle),
    .scan_allowed(running),
    .scan_abort(scan_abort),
    .results_clear(results_clear),
    .cqf_phase(cqf_phase),
    .oper_half(oper_half),
    .oper_length(oper_length),
    .oper_cycle(oper_cycle),
    .change_armed(change_armed),
    .change_time(change_time),
    .current_list(current_list),
    .current_default(current_default),
    .current_index(current_index),
    .current_gates(current_gates),
    .current_end(current_end),
    .current_cycle_end(current_cycle_end),
    .current_terminal(current_terminal),
    .reader_request(reader_request),
    .reader_address(reader_address),
    .reader_flush(reader_flush),
    .reader_grant(reader_grant),
    .reader_return(reader_return),
    .return_data(return_data),
    .look_open(look_open),
    .look_close(look_close),
    .look_express_window(look_express_window)
  );

  port_gcl_arbiter u_gcl_arbiter (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .engine_request(engine_request),
    .engine_address(engine_address),
    .engine_tag(engine_tag),
    .copy_request(copy_request),
    .copy_write(copy_write),
    .copy_address(copy_address),
    .copy_write_data(copy_write_data),
    .copy_grant(copy_grant),
    .ring_request(memory_request),
    .ring_write(memory_write),
    .ring_address(memory_address),
    .ring_write_data(memory_write_data),
    .ring_grant(memory_grant),
    .reader_request(reader_request),
    .reader_address(reader_address),
    .reader_flush(reader_flush),
    .reader_grant(reader_grant),
    .engine_return(engine_return),
    .copy_return(copy_return),
    .ring_return(memory_return),
    .reader_return(reader_return),
    .return_tag(return_tag),
    .return_data(return_data),
    .gcl_en(gcl_en),
    .gcl_we(gcl_we),
    .gcl_addr(gcl_addr),
    .gcl_wdata(gcl_wdata),
    .gcl_rdata(gcl_rdata)
  );

endmodule
