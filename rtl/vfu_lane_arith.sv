// Arithmetic engine that starts the operand streams of each op in order and issues its slots to the pipes.
module vfu_lane_arith
  import vfu_pkg::*;
  import vfu_lane_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [1:0]                         lane_id_i,

  // OP QUEUE HEAD
  input  logic                               head_valid_i,
  input  lane_op_t                           head_i,
  output logic                               enter_o,
  input  logic                               s_job_room_i,

  // STREAMS A, B, C
  input  logic [2:0]                         stream_done_i,
  output logic [2:0]                         stream_start_o,
  output logic [2:0][4:0]                    stream_vreg_o,
  output logic [3:0]                         stream_slots_o,
  output logic [1:0]                         stream_last_mask_o,
  output logic [2:0]                         stream_self_o,
  output logic                               routed_o,
  output logic                               next_valid_o,    // an op waits to become current

  // DESTINATION PENDING BITS
  output logic                               pending_set_o,
  output logic [4:0]                         pending_vreg_o,
  output logic [7:0]                         pending_slots_o,

  // REGISTER PATH INTO B
  input  logic                               b_routed_busy_i,
  input  logic                               b_take_i,
  input  logic [1:0]                         b_count_i,
  input  logic                               xb_valid_i,
  output logic                               xb_ready_o,
  input  logic [63:0]                        xb_data_i,
  output logic                               xb_take_o,
  output logic [63:0]                        xb_word_o,

  // COLLECTOR HEADS
  input  logic [2:0][1:0]                    head_present_i,
  input  logic [2:0][63:0]                   operand_i,
  output logic [2:0]                         pop_o,

  // PIPES
  input  logic                               hold_i,
  output logic [MADD_PIPES-1:0]              pipe_valid_o,
  output logic [1:0]                         pipe_op_o,
  output logic                               pipe_fmt_o,
  output logic [1:0]                         pipe_rm_o,
  output logic [MADD_PIPES-1:0][31:0]        pipe_a_o,
  output logic [MADD_PIPES-1:0][31:0]        pipe_b_o,
  output logic [MADD_PIPES-1:0][31:0]        pipe_c_o,
  output pipe_tag_t                          pipe_tag_o,
  output logic [MADD_PIPES-1:0]              pipe_busy_o
);

  typedef struct packed {
    logic [1:0] aop;
    logic       fmt;
    logic [1:0] rm;
    logic [4:0] exc_en;
    logic [2:0] id;
    logic [4:0] vd;
    logic [6:0] vl;
    logic [2:0] last_slot;
    logic       uses_b;
    logic       uses_c;
  } issue_op_t;

  function automatic logic element_active(logic [2:0] slot, logic [1:0] lane, logic half, logic [6:0] vl);
    return {1'b0, slot, lane, half} < vl;
  endfunction

  // NEXT OP
  // An op waits in the next-op register while the streams finish the current
  // op. Each of its streams starts as soon as the same stream has taken the
  // current op's last slot, so that a chained op does not keep the streams of
  // the op behind it from reading ahead.
  typedef struct packed {
    logic [1:0] aop;
    logic [4:0] vd;
    logic [4:0] va;
    logic [4:0] vb;
    logic [4:0] vc;
    logic       routed_b;
    logic [6:0] vl;
    logic [3:0] nslots;
  } stream_op_t;

  logic [1:0] issue_valid_q;
  logic       op_done;
  logic       issue_room;
  stream_op_t next_q;
  logic       next_valid_q;
  logic [2:0] started_q;
  logic [2:0] next_uses;
  logic       promote;
  logic       head_uses_b;
  logic       head_uses_c;
  issue_op_t  entering;

  assign head_uses_b = head_i.aop != AOP_ADD || head_i.routed_b;
  assign head_uses_c = head_i.aop != AOP_MUL;
  assign issue_room = !issue_valid_q[1] || op_done;

  assign next_uses[STREAM_A] = 1'b1;
  assign next_uses[STREAM_B] = next_q.aop != AOP_ADD || next_q.routed_b;
  assign next_uses[STREAM_C] = next_q.aop != AOP_MUL;

  assign stream_start_o = {3{next_valid_q}} & next_uses & ~started_q & stream_done_i;

  // The next op becomes current once no stream works on the current op.
  assign promote = next_valid_q && (&(started_q | stream_done_i));

  assign enter_o = head_valid_i
                   && head_i.kind == KIND_ARITH
                   && (!next_valid_q || promote)
                   && issue_room
                   && (!head_i.routed_b || s_job_room_i);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid_q <= 1'b0;
      started_q <= '0;
    end else if (enter_o) begin
      next_valid_q <= 1'b1;
      started_q <= '0;
    end else if (promote) begin
      next_valid_q <= 1'b0;
      started_q <= '0;
    end else begin
      started_q <= started_q | stream_start_o;
    end
  end

  always_ff @(posedge clk) begin
    if (enter_o) begin
      next_q.aop <= head_i.aop;
      next_q.vd <= head_i.vd;
      next_q.va <= head_i.va;
      next_q.vb <= head_i.vb;
      next_q.vc <= head_i.vc;
      next_q.routed_b <= head_i.routed_b;
      next_q.vl <= head_i.vl;
      next_q.nslots <= head_i.nslots;
    end
  end

  assign stream_vreg_o[STREAM_A] = next_q.va;
  assign stream_vreg_o[STREAM_B] = next_q.vb;
  assign stream_vreg_o[STREAM_C] = next_q.vc;
  assign stream_self_o[STREAM_A] = next_q.va == next_q.vd;
  assign stream_self_o[STREAM_B] = next_q.vb == next_q.vd;
  assign stream_self_o[STREAM_C] = next_q.vc == next_q.vd;
  assign stream_slots_o = next_q.nslots;
  assign stream_last_mask_o[0] = element_active(3'(next_q.nslots - 4'd1), lane_id_i, 1'b0, next_q.vl);
  assign stream_last_mask_o[1] = element_active(3'(next_q.nslots - 4'd1), lane_id_i, 1'b1, next_q.vl);
  assign routed_o = next_q.routed_b;
  assign next_valid_o = next_valid_q;

  always_comb begin
    entering.aop = head_i.aop;
    entering.fmt = head_i.fmt;
    entering.rm = head_i.rm;
    entering.exc_en = head_i.exc_en;
    entering.id = head_i.id;
    entering.vd = head_i.vd;
    entering.vl = head_i.vl;
    entering.last_slot = 3'(head_i.nslots - 4'd1);
    entering.uses_b = head_uses_b;
    entering.uses_c = head_uses_c;
  end

  // DESTINATION PENDING BITS
  // Set when the op becomes current, after every earlier op has read its
  // operands, and applied one edge later, which is still before any later
  // reader starts. Slots without an active element in this lane are never
  // written.
  logic       pending_set_q;
  logic [4:0] pending_vreg_q;
  logic [7:0] pending_slots_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_set_q <= 1'b0;
    end else begin
      pending_set_q <= promote;
    end
  end

  always_ff @(posedge clk) begin
    if (promote) begin
      pending_vreg_q <= next_q.vd;
      for (int p = 0; p < 8; p++) begin
        pending_slots_q[p] <= 4'(p) < next_q.nslots && element_active(3'(p), lane_id_i, 1'b0, next_q.vl);
      end
    end
  end

  assign pending_set_o = pending_set_q;
  assign pending_vreg_o = pending_vreg_q;
  assign pending_slots_o = pending_slots_q;

  // ISSUE QUEUE
  issue_op_t [ISSUE_QUEUE_DEPTH-1:0] issue_q;
  issue_op_t                         current;
  logic [2:0]                        slot_q;
  logic                              half_q;
  logic                              low_active;
  logic                              high_active;
  logic                              ready;
  logic                              fire;
  logic                              slot_done;

  assign current = issue_q[0];
  assign low_active = element_active(slot_q, lane_id_i, 1'b0, current.vl);
  assign high_active = element_active(slot_q, lane_id_i, 1'b1, current.vl);

  // With one pipe the low element issues as soon as the low halves are in,
  // which a chained operand can be a cycle before its high half.
  logic [2:0] operand_in;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      if (MADD_PIPES == 1) begin
        operand_in[s] = half_q ? head_present_i[s][1] : head_present_i[s][0];
      end else begin
        operand_in[s] = head_present_i[s][0] && (head_present_i[s][1] || !high_active);
      end
    end
  end

  assign ready = issue_valid_q[0]
                 && operand_in[STREAM_A]
                 && (operand_in[STREAM_B] || !current.uses_b)
                 && (operand_in[STREAM_C] || !current.uses_c);
  assign fire = ready && !hold_i;

  if (MADD_PIPES == 1) begin : g_one_pipe
    assign slot_done = fire && (half_q || !high_active);
  end else begin : g_two_pipes
    assign slot_done = fire;
  end

  assign op_done = slot_done && slot_q == current.last_slot;

  assign pop_o[STREAM_A] = slot_done;
  assign pop_o[STREAM_B] = slot_done && current.uses_b;
  assign pop_o[STREAM_C] = slot_done && current.uses_c;

  logic [1:0] issue_count_kept;

  assign issue_count_kept = 2'(issue_valid_q[0]) + 2'(issue_valid_q[1]) - 2'(op_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= '0;
      slot_q <= '0;
      half_q <= 1'b0;
    end else begin
      for (int k = 0; k < ISSUE_QUEUE_DEPTH; k++) begin
        issue_valid_q[k] <= 2'(k) < issue_count_kept + 2'(enter_o);
      end
      if (op_done) begin
        slot_q <= '0;
      end else if (slot_done) begin
        slot_q <= slot_q + 3'd1;
      end
      if (slot_done) begin
        half_q <= 1'b0;
      end else if (fire) begin
        half_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enter_o && issue_count_kept == 2'd0) begin
      issue_q[0] <= entering;
    end else if (op_done) begin
      issue_q[0] <= issue_q[1];
    end
    if (enter_o && issue_count_kept == 2'd1) begin
      issue_q[1] <= entering;
    end
  end

  // PIPE OPERANDS
  // Two pipes take the low and high element of a slot together, one pipe
  // takes them in consecutive cycles.
  if (MADD_PIPES == 1) begin : g_one_pipe_operands
    assign pipe_valid_o[0] = fire;
    assign pipe_a_o[0] = half_q ? operand_i[STREAM_A][63:32] : operand_i[STREAM_A][31:0];
    assign pipe_b_o[0] = half_q ? operand_i[STREAM_B][63:32] : operand_i[STREAM_B][31:0];
    assign pipe_c_o[0] = half_q ? operand_i[STREAM_C][63:32] : operand_i[STREAM_C][31:0];
  end else begin : g_two_pipe_operands
    assign pipe_valid_o[0] = fire;
    assign pipe_valid_o[1] = fire && high_active;
    for (genvar k = 0; k < 2; k++) begin : g_pipe
      assign pipe_a_o[k] = operand_i[STREAM_A][32 * k +: 32];
      assign pipe_b_o[k] = operand_i[STREAM_B][32 * k +: 32];
      assign pipe_c_o[k] = operand_i[STREAM_C][32 * k +: 32];
    end
  end

  assign pipe_op_o = current.aop;
  assign pipe_fmt_o = current.fmt;
  assign pipe_rm_o = current.rm;

  always_comb begin
    pipe_tag_o.exc_en = current.exc_en;
    pipe_tag_o.id = current.id;
    pipe_tag_o.last = slot_q == current.last_slot;
    pipe_tag_o.dest = '{vreg: current.vd, slot: slot_q};
    pipe_tag_o.mask = {high_active, low_active};
    pipe_tag_o.half = MADD_PIPES == 1 && half_q;
  end

  // PIPE OCCUPANCY
  // Mirrors the pipes' valid bits, so that each pipe clock runs only while it
  // holds or takes an element.
  logic [MADD_PIPES-1:0][PIPE_STAGES-1:0] flight_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_q <= '0;
    end else if (!hold_i) begin
      for (int k = 0; k < MADD_PIPES; k++) begin
        flight_q[k] <= {flight_q[k][PIPE_STAGES-2:0], pipe_valid_o[k]};
      end
    end
  end

  always_comb begin
    for (int k = 0; k < MADD_PIPES; k++) begin
      pipe_busy_o[k] = pipe_valid_o[k] || (|flight_q[k]);
    end
  end

  // REGISTER PATH INPUT
  // A routed B word is captured at the lane input and enters the B collector
  // one edge later, so ready also counts the captured word.
  logic        b_routed_next;
  logic [2:0]  b_count_next;
  logic        xb_transfer;
  logic        xb_ready_q;
  logic        xb_staged_q;
  logic [63:0] xb_word_q;

  assign xb_transfer = xb_valid_i && xb_ready_q;
  assign b_routed_next = (stream_start_o[STREAM_B] && next_q.routed_b) || (b_routed_busy_i && !stream_done_i[STREAM_B]);
  assign b_count_next = 3'(b_count_i) + 3'(b_take_i) - 3'(pop_o[STREAM_B]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xb_ready_q <= 1'b0;
      xb_staged_q <= 1'b0;
    end else begin
      xb_ready_q <= b_routed_next && b_count_next + 3'(xb_transfer) < 3'(COLLECTOR_DEPTH);
      xb_staged_q <= xb_transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (xb_transfer) begin
      xb_word_q <= xb_data_i;
    end
  end

  assign xb_ready_o = xb_ready_q;
  assign xb_take_o = xb_staged_q;
  assign xb_word_o = xb_word_q;

endmodule
