// Issue queue, in-flight table, scoreboard, dispatch and completion.
module vfu_sequencer
  import vfu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  reset_active_i,      // core reset at the port or in its pipeline
  input  logic                  reset_pipeline_i,    // core reset in its pipeline, for the clock gates
  input  logic                  axi_reset_active_i,
  input  logic                  scan_en,

  // ISSUE LINK
  input  logic                  iss_valid_i,
  output logic                  iss_ready_o,
  input  logic [63:0]           iss_op_i,

  // CONFIGURATION
  input  logic [1:0]            round_i,
  input  logic [4:0]            exc_enable_i,
  input  logic [7:0][23:0]      patterns_i,

  // BIST
  input  logic                  bist_hold_i,         // requested or running
  input  logic                  bist_lanes_i,        // lanes must be clocked for BIST
  output logic                  idle_o,
  output logic                  busy_o,

  // LANES
  output logic [LANES-1:0]      lane_en_o,
  output logic [LANES-1:0]      op_valid_o,
  input  logic [LANES-1:0]      op_ready_i,
  output lane_op_t [LANES-1:0]  op_word_o,
  input  logic [LANES-1:0]      lx_valid_i,
  input  logic [LANES-1:0][2:0] lx_id_i,
  input  logic [LANES-1:0]      lx_fault_i,
  input  logic [LANES-1:0][5:0] lx_elem_i,
  input  logic [LANES-1:0][4:0] lx_flags_i,

  // LOAD RETURN BUFFER
  output logic                  accept_valid_o,
  output logic [2:0]            accept_entry_o,
  output logic                  accept_epoch_o,
  output logic [6:0]            accept_vl_o,       // vl field as issued
  output logic                  head_alloc_o,
  output logic [2:0]            head_entry_o,
  output logic                  head_epoch_o,
  output logic [6:0]            head_vl_o,
  input  logic [7:0]            entry_allocated_i,
  input  logic [7:0]            entry_epoch_i,
  input  logic [7:0]            entry_dispatched_i,
  output logic                  load_dispatch_o,
  output logic [2:0]            load_entry_o,
  output logic [4:0]            load_vd_o,
  output logic [23:0]           load_pattern_o,
  output logic [2:0]            load_id_o,
  input  logic                  load_done_i,
  input  logic [2:0]            load_done_id_i,

  // REGISTER PATH
  output logic                  path_push_o,
  output logic                  path_store_o,
  output logic [2:0]            path_id_o,
  output logic [7:0]            path_tag_o,
  output logic [23:0]           path_pattern_o,
  output logic [6:0]            path_vl_o,
  output logic [LANES-1:0]      path_lanes_o,
  input  logic                  store_done_i,
  input  logic [2:0]            store_done_id_i,

  // COMPLETION
  output logic                  cpl_valid_o,
  output logic [7:0]            cpl_tag_o,
  output logic                  exc_fault_o,
  output logic [5:0]            exc_elem_o,
  output logic [4:0]            exc_flags_o
);

  localparam int QUEUE_DEPTH = 4;
  localparam logic [1:0] KIND_NONE = 2'd3;   // reserved opcode, completes at dispatch

  // OPERATION DECODE
  typedef struct packed {
    logic                       arith;
    logic                       load;
    logic                       store;
    logic                       routed;
    logic                       uses_b;
    logic                       uses_c;
    logic [6:0]                 vl;
    logic [LANES-1:0]           active;    // lanes holding an active element
    logic [LANES-1:0]           lanes;     // lanes that take the operation
    logic [LANES-1:0][3:0]      nslots;
  } decoded_t;

  function automatic decoded_t decode(input logic [3:0] opcode, input logic [6:0] vl_field, input logic routed_b);
    decoded_t result;
    logic [7:0] span;
    result.arith = (opcode == OPC_VMADD) || (opcode == OPC_VADD) || (opcode == OPC_VMUL);
    result.load = (opcode == OPC_VLOAD);
    result.store = (opcode == OPC_VSTORE);
    result.uses_b = (opcode == OPC_VMADD) || (opcode == OPC_VMUL);
    result.uses_c = (opcode == OPC_VMADD) || (opcode == OPC_VADD);
    result.routed = result.uses_b && routed_b;     // VADD has no B to route
    result.vl = ((vl_field == 7'd0) || (vl_field > 7'd64)) ? 7'd64 : vl_field;
    for (int j = 0; j < LANES; j++) begin
      result.active[j] = result.vl > 7'(2 * j);
      if (result.routed) begin
        span = {1'b0, result.vl} + 8'd7;
      end else begin
        span = {1'b0, result.vl} + 8'(7 - 2 * j);
      end
      result.nslots[j] = 4'(span >> 3);
      result.lanes[j] = (result.arith || result.load || result.store) && (result.active[j] || result.routed);
    end
    return result;
  endfunction

  // ISSUE QUEUE
  // Entry 0 is always the head, so dispatch decodes a register and not a mux.
  logic [QUEUE_DEPTH-1:0]        queue_valid_q;
  logic [QUEUE_DEPTH-1:0][47:0]  queue_op_q;
  logic                          iss_ready_q;
  logic                          push;
  logic                          fire;
  logic [QUEUE_DEPTH-1:0]        shifted_valid;
  logic [QUEUE_DEPTH-1:0]        push_here;
  logic [2:0]                    queue_count_next;

  assign push = iss_valid_i && iss_ready_o;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (i == QUEUE_DEPTH - 1) begin
        shifted_valid[i] = fire ? 1'b0 : queue_valid_q[i];
      end else begin
        shifted_valid[i] = fire ? queue_valid_q[i+1] : queue_valid_q[i];
      end
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (i == 0) begin
        push_here[i] = push && !shifted_valid[0];
      end else begin
        push_here[i] = push && !shifted_valid[i] && shifted_valid[i-1];
      end
    end
    queue_count_next = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_count_next = queue_count_next + 3'(shifted_valid[i] || push_here[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid_q <= '0;
    end else begin
      queue_valid_q <= shifted_valid | push_here;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (push_here[i]) begin
        queue_op_q[i] <= iss_op_i[47:0];
      end else if (fire && i < QUEUE_DEPTH - 1) begin
        queue_op_q[i] <= queue_op_q[(i + 1) % QUEUE_DEPTH];
      end
    end
  end

  // The AXI reset is seen in the core from the AXI pipeline flops. The output
  // also takes them directly, so that it falls in the first core cycle after the
  // axi_clk edge that samples the reset, and the extra flop holds it low for the
  // core cycle after the pipeline has drained.
  logic axi_reset_q;

  always_ff @(posedge clk) begin
    axi_reset_q <= axi_reset_active_i;
    iss_ready_q <= !reset_active_i && !axi_reset_active_i && !axi_reset_q && !bist_hold_i
                   && (queue_count_next < 3'(QUEUE_DEPTH));
  end

  assign iss_ready_o = iss_ready_q && !axi_reset_active_i;

  // LOAD ALLOCATION AT ACCEPTANCE
  // The entry is allocated at the accepting edge, so that a beat taken at that
  // same edge is checked against it.
  assign accept_valid_o = push && (iss_op_i[3:0] == OPC_VLOAD);
  assign accept_entry_o = iss_op_i[38:36];
  assign accept_epoch_o = iss_op_i[39];
  assign accept_vl_o = iss_op_i[31:25];

  // HEAD DECODE
  logic [47:0] head_op;
  logic        head_valid;
  decoded_t    head;
  logic [4:0]  head_vd;
  logic [4:0]  head_va;
  logic [4:0]  head_vb;
  logic [4:0]  head_vc;
  logic [2:0]  head_entry;
  logic        head_epoch;
  logic [23:0] head_pattern;
  logic        head_writes;

  assign head_op = queue_op_q[0];
  assign head_valid = queue_valid_q[0];
  assign head = decode(head_op[3:0], head_op[31:25], head_op[35]);
  assign head_vd = head_op[9:5];
  assign head_va = head_op[14:10];
  assign head_vb = head_op[19:15];
  assign head_vc = head_op[24:20];
  assign head_entry = head_op[38:36];
  assign head_epoch = head_op[39];
  assign head_pattern = patterns_i[head_op[34:32]];
  assign head_writes = head.arith || head.load;

  // A load whose entry was still held at acceptance allocates it from the head.
  assign head_alloc_o = rst_n && head_valid && head.load && !entry_allocated_i[head_entry];
  assign head_entry_o = head_entry;
  assign head_epoch_o = head_epoch;
  assign head_vl_o = head_op[31:25];

  // EXCEPTION SUMMARIES
  logic [LANES-1:0]      lx_valid_q;
  logic [LANES-1:0][2:0] lx_id_q;
  logic [LANES-1:0]      lx_fault_q;
  logic [LANES-1:0][5:0] lx_elem_q;
  logic [LANES-1:0][4:0] lx_flags_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lx_valid_q <= '0;
    end else begin
      lx_valid_q <= lx_valid_i;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      if (lx_valid_i[j]) begin
        lx_id_q[j] <= lx_id_i[j];
        lx_fault_q[j] <= lx_fault_i[j];
        lx_elem_q[j] <= lx_elem_i[j];
        lx_flags_q[j] <= lx_flags_i[j];
      end
    end
  end

  // IN-FLIGHT TABLE
  typedef struct packed {
    logic [1:0]       kind;
    logic [4:0]       vd;
    logic [4:0]       va;
    logic [4:0]       vb;
    logic [4:0]       vc;
    logic             uses_b;
    logic             uses_c;
    logic [LANES-1:0] expect_lx;   // lanes that report on lx_*, one pulse each
    logic [LANES-1:0] elements;    // lanes holding active elements
    logic [LANES-1:0] lanes;       // lanes that hold work of the op
    logic [7:0]       tag;
  } entry_t;

  logic [INFLIGHT-1:0]                  valid_q;
  logic [INFLIGHT-1:0]                  done_q;
  entry_t [INFLIGHT-1:0]                entry_q;
  logic [INFLIGHT-1:0][LANES-1:0]       seen_q;
  logic [INFLIGHT-1:0][4:0]             flags_q;
  logic [INFLIGHT-1:0][LANES-1:0]       fault_q;
  logic [INFLIGHT-1:0][LANES-1:0][5:0]  elem_q;
  logic                                 table_clk;

  // The table is clocked while any op waits or is in flight, and during reset.
  vfu_clock_gate u_table_gate (
    .clk_i(clk),
    .enable_i(reset_pipeline_i || (|valid_q) || (|queue_valid_q)),
    .test_enable_i(scan_en),
    .clk_o(table_clk)
  );

  // SCOREBOARD
  // WAW on vd for arith and loads, WAR on vd against arith and store reads. RAW
  // is left to the lanes. An arith op also waits for earlier arith reads of its
  // vd, because the lanes set its pending bits at acceptance and an earlier
  // reader of that register would then wait for the later op's result.
  logic [INFLIGHT-1:0] blocks;

  always_comb begin
    for (int i = 0; i < INFLIGHT; i++) begin
      logic entry_writes;
      logic entry_reads_vd;
      logic same_vd;
      entry_writes = (entry_q[i].kind == KIND_ARITH) || (entry_q[i].kind == KIND_LOAD);
      same_vd = entry_q[i].vd == head_vd;
      entry_reads_vd = (entry_q[i].kind == KIND_ARITH)
                       && ((entry_q[i].va == head_vd)
                           || (entry_q[i].uses_b && entry_q[i].vb == head_vd)
                           || (entry_q[i].uses_c && entry_q[i].vc == head_vd));
      blocks[i] = valid_q[i] && !done_q[i]
                  && ((head_writes && entry_writes && same_vd)
                      || (head_writes && entry_q[i].kind == KIND_STORE && same_vd)
                      || (head_writes && entry_reads_vd));
    end
  end

  // DISPATCH
  logic                        table_free;
  logic [2:0]                  free_id;
  logic                        lanes_ready;
  logic                        load_ready;
  logic [LANES-1:0]            lane_en_q;

  always_comb begin
    table_free = 1'b0;
    free_id = '0;
    for (int i = INFLIGHT - 1; i >= 0; i--) begin
      if (!valid_q[i]) begin
        table_free = 1'b1;
        free_id = 3'(i);
      end
    end
  end

  assign lanes_ready = &(~head.lanes | (op_ready_i & lane_en_q));
  assign load_ready = !head.load
                      || (entry_allocated_i[head_entry] && !entry_dispatched_i[head_entry]
                          && entry_epoch_i[head_entry] == head_epoch);
  assign fire = rst_n && head_valid && table_free && lanes_ready && load_ready
                && !(|blocks) && !axi_reset_active_i;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      op_valid_o[j] = fire && head.lanes[j];
      op_word_o[j].kind = head.load ? KIND_LOAD : (head.store ? KIND_STORE : KIND_ARITH);
      op_word_o[j].aop = head.arith ? head_op[1:0] : AOP_MADD;
      op_word_o[j].fmt = head_op[4];
      op_word_o[j].rm = round_i;
      op_word_o[j].exc_en = exc_enable_i;
      op_word_o[j].vd = head_vd;
      op_word_o[j].va = head_va;
      op_word_o[j].vb = head_vb;
      op_word_o[j].vc = head_vc;
      op_word_o[j].routed_b = head.routed;
      op_word_o[j].vl = head.vl;
      op_word_o[j].nslots = head.nslots[j];
      op_word_o[j].id = free_id;
    end
  end

  assign load_dispatch_o = fire && head.load;
  assign load_entry_o = head_entry;
  assign load_vd_o = head_vd;
  assign load_pattern_o = head_pattern;
  assign load_id_o = free_id;

  assign path_push_o = fire && (head.store || head.routed);
  assign path_store_o = head.store;
  assign path_id_o = free_id;
  assign path_tag_o = head_op[47:40];
  assign path_pattern_o = head_pattern;
  assign path_vl_o = head.vl;
  assign path_lanes_o = head.lanes;

  // COMPLETION PICK
  logic [INFLIGHT-1:0] complete;
  logic                pick;
  logic [2:0]          pick_id;

  always_comb begin
    for (int i = 0; i < INFLIGHT; i++) begin
      complete[i] = valid_q[i]
                    && (done_q[i] || (entry_q[i].kind == KIND_ARITH && &(seen_q[i] | ~entry_q[i].expect_lx)));
    end
    pick = 1'b0;
    pick_id = '0;
    for (int i = INFLIGHT - 1; i >= 0; i--) begin
      if (complete[i]) begin
        pick = 1'b1;
        pick_id = 3'(i);
      end
    end
  end

  // TABLE UPDATE
  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      for (int i = 0; i < INFLIGHT; i++) begin
        if (fire && free_id == 3'(i)) begin
          valid_q[i] <= 1'b1;
        end else if (pick && pick_id == 3'(i)) begin
          valid_q[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge table_clk) begin
    for (int i = 0; i < INFLIGHT; i++) begin
      if (fire && free_id == 3'(i)) begin
        entry_q[i].kind <= head.arith ? KIND_ARITH : head.load ? KIND_LOAD : head.store ? KIND_STORE : KIND_NONE;
        entry_q[i].vd <= head_vd;
        entry_q[i].va <= head_va;
        entry_q[i].vb <= head_vb;
        entry_q[i].vc <= head_vc;
        entry_q[i].uses_b <= head.uses_b;
        entry_q[i].uses_c <= head.uses_c;
        entry_q[i].expect_lx <= head.arith ? head.lanes : '0;
        entry_q[i].elements <= head.active;
        entry_q[i].lanes <= head.lanes;
        entry_q[i].tag <= head_op[47:40];
        done_q[i] <= !(head.arith || head.load || head.store);
        seen_q[i] <= '0;
        flags_q[i] <= '0;
        fault_q[i] <= '0;
      end else begin
        if ((load_done_i && load_done_id_i == 3'(i)) || (store_done_i && store_done_id_i == 3'(i))) begin
          done_q[i] <= 1'b1;
        end
        for (int j = 0; j < LANES; j++) begin
          if (lx_valid_q[j] && lx_id_q[j] == 3'(i)) begin
            seen_q[i][j] <= 1'b1;
            fault_q[i][j] <= lx_fault_q[j];
            elem_q[i][j] <= lx_elem_q[j];
          end
        end
        flags_q[i] <= flags_q[i] | merged_flags(3'(i));
      end
    end
  end

  function automatic logic [4:0] merged_flags(input logic [2:0] id);
    logic [4:0] flags;
    flags = '0;
    for (int j = 0; j < LANES; j++) begin
      if (lx_valid_q[j] && lx_id_q[j] == id && entry_q[id].elements[j]) begin
        flags = flags | lx_flags_q[j];
      end
    end
    return flags;
  endfunction

  // COMPLETION OUTPUT
  logic                        pick_valid_q;
  logic [7:0]                  pick_tag_q;
  logic [4:0]                  pick_flags_q;
  logic [LANES-1:0]            pick_fault_q;
  logic [LANES-1:0][5:0]       pick_elem_q;
  logic                        cpl_valid_q;
  logic [7:0]                  cpl_tag_q;
  logic                        exc_fault_q;
  logic [5:0]                  exc_elem_q;
  logic [4:0]                  exc_flags_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
      cpl_valid_q <= 1'b0;
    end else begin
      pick_valid_q <= pick;
      cpl_valid_q <= pick_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      pick_tag_q <= entry_q[pick_id].tag;
      pick_flags_q <= flags_q[pick_id];
      pick_fault_q <= fault_q[pick_id] & entry_q[pick_id].elements;
      pick_elem_q <= elem_q[pick_id];
    end
  end

  // Lanes without a fault count as element 64, so the minimum needs no found bit.
  function automatic logic [6:0] lower(input logic [6:0] left, input logic [6:0] right);
    return (right < left) ? right : left;
  endfunction

  logic [LANES-1:0][6:0] fault_key;
  logic [6:0]            lowest_key;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      fault_key[j] = pick_fault_q[j] ? {1'b0, pick_elem_q[j]} : 7'd64;
    end
    lowest_key = lower(lower(fault_key[0], fault_key[1]), lower(fault_key[2], fault_key[3]));
  end

  // The fault flag is reset with the valid, so that it is never unknown.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exc_fault_q <= 1'b0;
    end else if (pick_valid_q) begin
      exc_fault_q <= |pick_fault_q;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid_q) begin
      cpl_tag_q <= pick_tag_q;
      exc_elem_q <= lowest_key[6] ? 6'd0 : lowest_key[5:0];
      exc_flags_q <= pick_flags_q;
    end
  end

  assign cpl_valid_o = cpl_valid_q;
  assign cpl_tag_o = cpl_tag_q;
  assign exc_fault_o = exc_fault_q;
  assign exc_elem_o = exc_elem_q;
  assign exc_flags_o = exc_flags_q;

  // LANE CLOCK ENABLES
  // The tail keeps the lanes clocked until their own reset pipelines have drained.
  logic [3:0]       reset_tail_q;
  logic [LANES-1:0] lanes_busy;

  always_ff @(posedge clk) begin
    if (reset_active_i) begin
      reset_tail_q <= '1;
    end else begin
      reset_tail_q <= {reset_tail_q[2:0], 1'b0};
    end
  end

  always_comb begin
    lanes_busy = '0;
    for (int i = 0; i < INFLIGHT; i++) begin
      if (valid_q[i]) begin
        lanes_busy = lanes_busy | entry_q[i].lanes;
      end
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_valid_q[i]) begin
        lanes_busy = lanes_busy | decode(queue_op_q[i][3:0], queue_op_q[i][31:25], queue_op_q[i][35]).lanes;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_active_i || (|reset_tail_q) || axi_reset_active_i || bist_lanes_i) begin
      lane_en_q <= '1;
    end else begin
      lane_en_q <= lanes_busy;
    end
  end

  assign lane_en_o = lane_en_q;

  // STATUS
  // A word accepted at this edge is not in the queue until after it, so idle
  // counts the acceptance too, and BIST cannot start with that word taken.
  assign busy_o = (|queue_valid_q) || (|valid_q) || pick_valid_q;
  assign idle_o = !busy_o && !cpl_valid_q && !push;

endmodule
