module port_candidate
  import sch_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [CLASSES*INGRESS-1:0]       slot_valid,
  input  logic [CLASSES*INGRESS-1:0][15:0] slot_transmit,
  input  logic [CLASSES*INGRESS-1:0]       slot_express,
  input  logic [CLASSES*INGRESS-1:0][LENGTH_BITS:0] slot_wire,
  input  logic [31:0]                      time_now,
  input  logic                             hold_request,
  input  logic                             cfg_gate_list_on,
  input  logic                             cfg_preempt,
  input  logic [15:0]                      cfg_grant_lead,
  input  logic [15:0]                      cfg_guard,
  input  logic [15:0]                      cfg_fragment,
  input  logic [CLASSES-1:0]               look_open,
  input  logic [CLASSES-1:0][31:0]         look_close,
  input  logic [31:0]                      look_express_window,
  input  logic [31:0]                      proj_p,
  input  logic [31:0]                      proj_e,
  input  logic                             grant,
  input  logic [2:0]                       grant_class,
  input  logic [2:0]                       grant_ingress,
  output logic [CLASSES-1:0]               cand_valid,
  output logic [CLASSES-1:0][2:0]          cand_ingress,
  output logic [CLASSES-1:0]               cand_pass,
  output logic [CLASSES-1:0]               cand_express,
  output logic [CLASSES-1:0][15:0]         cand_transmit,
  output logic [CLASSES-1:0][LENGTH_BITS:0] cand_wire,
  output logic                             paced_p,
  output logic                             paced_e,
  output logic                             preempt_ahead,
  output logic [31:0]                      start_p,
  output logic [31:0]                      start_e
);

  // time sums, one cycle ahead of the check
  localparam logic [17:0] OWN_LATENCY_NS = 18'd8;

  // the room below is taken from switch time one cycle older than the reference, so it is cut by 2 ns
  // to cover that cycle at any rate up to 1.6 times nominal
  localparam logic [17:0] STALE_NS = 18'd2;

  logic [17:0] lead_offset;
  logic [17:0] lead_fragment_offset;
  logic [17:0] guard_offset;
  logic [17:0] guard_fragment_offset;

  always_ff @(posedge clk) begin
    lead_offset <= 18'(cfg_grant_lead) + OWN_LATENCY_NS;
    lead_fragment_offset <= 18'(cfg_grant_lead) + 18'(cfg_fragment) + OWN_LATENCY_NS;
    guard_offset <= 18'(cfg_grant_lead) + 18'(cfg_guard) + OWN_LATENCY_NS + STALE_NS;
    guard_fragment_offset <= 18'(cfg_grant_lead) + 18'(cfg_guard) + 18'(cfg_fragment) + OWN_LATENCY_NS + STALE_NS;
  end

  logic [31:0] reference;
  logic [31:0] reference_fragment;
  logic [31:0] guard_time;
  logic [31:0] guard_fragment_time;

  always_ff @(posedge clk) begin
    reference <= time_now + 32'(lead_offset);
    reference_fragment <= time_now + 32'(lead_fragment_offset);
    guard_time <= time_now + 32'(guard_offset);
    guard_fragment_time <= time_now + 32'(guard_fragment_offset);
  end

  // room to each close, kept as sign, a flag for 64 us or more, and the low 16 bits
  logic [CLASSES-1:0]       room_negative;
  logic [CLASSES-1:0]       room_large;
  logic [CLASSES-1:0][15:0] room_low;
  logic [CLASSES-1:0]       fragment_negative;
  logic [CLASSES-1:0]       fragment_large;
  logic [CLASSES-1:0][15:0] fragment_low;
  logic [CLASSES-1:0]       express_edge;
  logic [CLASSES-1:0]       gate_open;

  always_ff @(posedge clk) begin
    gate_open <= look_open;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      logic [31:0] room;
      logic [31:0] room_fragment;

      room = look_close[class_index] - guard_time;
      room_fragment = look_close[class_index] - guard_fragment_time;
      room_negative[class_index] <= room[31];
      room_large[class_index] <= room[30:16] != 15'd0;
      room_low[class_index] <= room[15:0];
      fragment_negative[class_index] <= room_fragment[31];
      fragment_large[class_index] <= room_fragment[30:16] != 15'd0;
      fragment_low[class_index] <= room_fragment[15:0];
      express_edge[class_index] <= look_close[class_index] == look_express_window;
    end
  end

  // pacing against the projections
  logic [31:0] lead_p;
  logic [31:0] lead_e;
  logic        ahead_p;
  logic        ahead_e;
  logic        fragment_wait;

  assign lead_p = proj_p - reference;
  assign lead_e = proj_e - reference;
  assign ahead_p = !lead_p[31] && lead_p != 32'd0;
  assign ahead_e = !lead_e[31] && lead_e != 32'd0;
  assign fragment_wait = ahead_p && !hold_request;

  // round-robin pick and window check per class
  logic [CLASSES-1:0][2:0]  pointer;
  logic [CLASSES-1:0][7:0]  select;
  logic [CLASSES-1:0][2:0]  pick_ingress;
  logic [CLASSES-1:0][15:0] pick_transmit;
  logic [CLASSES-1:0]       pick_express;
  logic [CLASSES-1:0][LENGTH_BITS:0] pick_wire;
  logic [CLASSES-1:0]       pick_pass;

  always_comb begin
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      logic [7:0] valid_row;
      logic [7:0] upper;
      logic [7:0] search;
      logic       fits_plain;
      logic       fits_fragment;
      logic       fits;
      logic       preempt_edge;
      logic [7:0] picked;

      valid_row = slot_valid[class_index*INGRESS +: INGRESS];
      upper = valid_row & (8'hFF << pointer[class_index]);
      search = (upper != 8'd0) ? upper : valid_row;
      picked = search & (~search + 8'd1);
      select[class_index] = picked;

      pick_ingress[class_index] = '0;
      pick_transmit[class_index] = '0;
      pick_express[class_index] = 1'b0;
      pick_wire[class_index] = '0;
      for (int ingress = 0; ingress < INGRESS; ingress++) begin
        if (picked[ingress]) begin
          pick_ingress[class_index] = pick_ingress[class_index] | 3'(ingress);
          pick_transmit[class_index] = pick_transmit[class_index] | slot_transmit[class_index*INGRESS + ingress];
          pick_express[class_index] = pick_express[class_index] | slot_express[class_index*INGRESS + ingress];
          pick_wire[class_index] = pick_wire[class_index] | slot_wire[class_index*INGRESS + ingress];
        end
      end

      fits_plain = !room_negative[class_index]
                   && (room_large[class_index] || room_low[class_index] >= pick_transmit[class_index]);
      fits_fragment = !fragment_negative[class_index]
                      && (fragment_large[class_index] || fragment_low[class_index] >= pick_transmit[class_index]);

      // an express frame starts one fragment later while preemptable data is ahead of it
      fits = (pick_express[class_index] && fragment_wait) ? fits_fragment : fits_plain;

      // a preemptable frame may run into an express window, where the MAC preempts it after one fragment
      preempt_edge = !pick_express[class_index] && cfg_preempt && express_edge[class_index]
                     && !fragment_negative[class_index];

      pick_pass[class_index] = !cfg_gate_list_on || (gate_open[class_index] && (fits || preempt_edge));
    end
  end

  // candidate registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= '0;
      paced_p <= 1'b0;
      paced_e <= 1'b0;
    end else begin
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        cand_valid[class_index] <= select[class_index] != 8'd0;
      end
      paced_p <= !ahead_p;
      paced_e <= !ahead_e;
    end
  end

  always_ff @(posedge clk) begin
    cand_ingress <= pick_ingress;
    cand_pass <= pick_pass;
    cand_express <= pick_express;
    cand_transmit <= pick_transmit;
    cand_wire <= pick_wire;
    preempt_ahead <= fragment_wait;
    start_p <= reference;
    start_e <= fragment_wait ? reference_fragment : reference;
  end

  // round-robin pointers move past the granted ingress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (grant) begin
      pointer[grant_class] <= grant_ingress + 3'd1;
    end
  end

endmodule
