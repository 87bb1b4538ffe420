// Hardened lane holding a 16-element slice of the vector registers with its collectors, bypass and multiply-add pipes.
module vfu_lane
  import vfu_pkg::*;
  import vfu_lane_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic [1:0]                    lane_id_i,
  input  logic                          lane_en_i,

  // DISPATCH
  input  logic                          op_valid_i,
  output logic                          op_ready_o,
  input  logic [LANE_OP_WIDTH-1:0]      op_word_i,

  // LOAD WORDS
  input  logic                          lw_valid_i,
  input  logic [4:0]                    lw_reg_i,
  input  logic [2:0]                    lw_slot_i,
  input  logic [1:0]                    lw_mask_i,
  input  logic [63:0]                   lw_data_i,

  // REGISTER PATH
  output logic                          rd_valid_o,
  input  logic                          rd_ready_i,
  output logic [63:0]                   rd_data_o,
  input  logic                          xb_valid_i,
  output logic                          xb_ready_o,
  input  logic [63:0]                   xb_data_i,

  // EXCEPTION SUMMARY
  output logic                          lx_valid_o,
  output logic [2:0]                    lx_id_o,
  output logic                          lx_fault_o,
  output logic [5:0]                    lx_elem_o,
  output logic [4:0]                    lx_flags_o,

  // BIST
  input  logic                          bist_start_i,
  output logic                          bist_busy_o,
  output logic [3:0]                    bist_fail_o,

  // SCAN
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [LANE_SCAN_CHAINS-1:0]   scan_in,
  output logic [LANE_SCAN_CHAINS-1:0]   scan_out
);

  // Chains are stitched by the flow.
  assign scan_out = '0;

  // RESET PIPELINE
  logic rst_n;
  logic reset_active;

  vfu_reset_pipeline u_reset (
    .clk(core_clk),
    .rst_n_i(core_rst_n),
    .rst_n_o(rst_n),
    .active_o(reset_active),
    .pipeline_active_o()
  );

  // LANE ROOT CLOCK
  // The gate also opens for the cycle after an lx report, which clears the
  // report even when the op it completes has already left the top's table.
  logic lane_clk;

  vfu_clock_gate u_root_gate (
    .clk_i(core_clk),
    .enable_i(lane_en_i || reset_active || lx_valid_o),
    .test_enable_i(scan_en),
    .clk_o(lane_clk)
  );

  // OP QUEUE
  logic       head_valid;
  lane_op_t   head;
  logic       load_set;
  logic [4:0] load_vreg;
  logic [7:0] load_slots;
  logic       arith_enter;
  logic       store_take;

  vfu_lane_dispatch u_dispatch (
    .clk(lane_clk),
    .rst_n(rst_n),
    .op_valid_i(op_valid_i),
    .op_ready_o(op_ready_o),
    .op_word_i(lane_op_t'(op_word_i)),
    .load_set_o(load_set),
    .load_vreg_o(load_vreg),
    .load_slots_o(load_slots),
    .head_valid_o(head_valid),
    .head_o(head),
    .head_pop_i(arith_enter || store_take)
  );

  // STREAM SIGNALS
  logic [STREAMS-1:0]                 stream_start;
  logic [STREAMS-1:0][4:0]            stream_vreg;
  logic [STREAMS-1:0][3:0]            stream_slots;
  logic [STREAMS-1:0]                 stream_self;
  logic [STREAMS-1:0]                 stream_routed;
  logic [STREAMS-1:0]                 stream_room;
  logic [STREAMS-1:0][7:0]            stream_pending;
  logic [STREAMS-1:0]                 stream_grant;
  logic [STREAMS-1:0]                 stream_active;
  logic [STREAMS-1:0]                 stream_is_routed;
  slot_ref_t [STREAMS-1:0]            stream_location;
  logic [STREAMS-1:0]                 stream_request;
  logic [STREAMS-1:0]                 stream_take;
  logic [STREAMS-1:0]                 stream_refill;
  logic [STREAMS-1:0]                 stream_take_now;
  logic [STREAMS-1:0][1:0]            stream_halves;
  logic [STREAMS-1:0][1:0]            stream_last_mask;
  logic [STREAMS-1:0][63:0]           stream_word;
  logic [STREAMS-1:0]                 stream_done;
  logic [STREAMS-1:0]                 collector_pop;
  logic [STREAMS-1:0][63:0]           collector_head;
  logic [STREAMS-1:0][1:0]            collector_present;
  logic [STREAMS-1:0]                 collector_full;
  logic [STREAMS-1:0][1:0]            collector_count;

  // BYPASS SOURCES
  logic [BYPASS_SOURCES-1:0][1:0]     bypass_halves;
  slot_ref_t [BYPASS_SOURCES-1:0]     bypass_location;
  logic [BYPASS_SOURCES-1:0][63:0]    bypass_data;

  // BANK SIGNALS
  logic [BANKS-1:0]                   read_enable;
  logic [BANKS-1:0][5:0]              read_row;
  logic [BANKS-1:0][63:0]             read_data;
  logic [BANKS-1:0]                   write_enable;
  logic [BANKS-1:0][5:0]              write_row;
  logic [BANKS-1:0][63:0]             write_data;
  logic [BANKS-1:0][1:0]              write_halves;

  // ARITHMETIC ENGINE
  logic                               hold;
  logic [MADD_PIPES-1:0]              pipe_valid;
  logic [1:0]                         pipe_op;
  logic                               pipe_fmt;
  logic [1:0]                         pipe_rm;
  logic [MADD_PIPES-1:0][31:0]        pipe_a;
  logic [MADD_PIPES-1:0][31:0]        pipe_b;
  logic [MADD_PIPES-1:0][31:0]        pipe_c;
  pipe_tag_t                          pipe_tag;
  logic [MADD_PIPES-1:0]              pipe_busy;
  logic                               arith_pending_set;
  logic [4:0]                         arith_pending_vreg;
  logic [7:0]                         arith_pending_slots;
  logic [3:0]                         arith_slots;
  logic [1:0]                         arith_last_mask;
  logic                               arith_routed;
  logic                               s_job_room;
  logic                               arith_waiting;
  logic                               xb_take;
  logic [63:0]                        xb_word;

  vfu_lane_arith u_arith (
    .clk(lane_clk),
    .rst_n(rst_n),
    .lane_id_i(lane_id_i),
    .head_valid_i(head_valid),
    .head_i(head),
    .enter_o(arith_enter),
    .s_job_room_i(s_job_room),
    .stream_done_i(stream_done[STREAM_C:STREAM_A]),
    .stream_start_o(stream_start[STREAM_C:STREAM_A]),
    .stream_vreg_o(stream_vreg[STREAM_C:STREAM_A]),
    .stream_slots_o(arith_slots),
    .stream_last_mask_o(arith_last_mask),
    .stream_self_o(stream_self[STREAM_C:STREAM_A]),
    .routed_o(arith_routed),
    .next_valid_o(arith_waiting),
    .pending_set_o(arith_pending_set),
    .pending_vreg_o(arith_pending_vreg),
    .pending_slots_o(arith_pending_slots),
    .b_routed_busy_i(stream_active[STREAM_B] && stream_is_routed[STREAM_B]),
    .b_take_i(stream_take[STREAM_B]),
    .b_count_i(collector_count[STREAM_B]),
    .xb_valid_i(xb_valid_i),
    .xb_ready_o(xb_ready_o),
    .xb_data_i(xb_data_i),
    .xb_take_o(xb_take),
    .xb_word_o(xb_word),
    .head_present_i(collector_present[STREAM_C:STREAM_A]),
    .operand_i(collector_head[STREAM_C:STREAM_A]),
    .pop_o(collector_pop[STREAM_C:STREAM_A]),
    .hold_i(hold),
    .pipe_valid_o(pipe_valid),
    .pipe_op_o(pipe_op),
    .pipe_fmt_o(pipe_fmt),
    .pipe_rm_o(pipe_rm),
    .pipe_a_o(pipe_a),
    .pipe_b_o(pipe_b),
    .pipe_c_o(pipe_c),
    .pipe_tag_o(pipe_tag),
    .pipe_busy_o(pipe_busy)
  );

  assign stream_slots[STREAM_A] = arith_slots;
  assign stream_slots[STREAM_B] = arith_slots;
  assign stream_slots[STREAM_C] = arith_slots;
  assign stream_last_mask[STREAM_A] = arith_last_mask;
  assign stream_last_mask[STREAM_B] = arith_last_mask;
  assign stream_last_mask[STREAM_C] = arith_last_mask;
  assign stream_routed[STREAM_A] = 1'b0;
  assign stream_routed[STREAM_B] = arith_routed;
  assign stream_routed[STREAM_C] = 1'b0;

  // S ENGINE
  vfu_lane_s_engine u_s_engine (
    .clk(lane_clk),
    .rst_n(rst_n),
    .head_valid_i(head_valid),
    .head_i(head),
    .store_take_o(store_take),
    .arith_waiting_i(arith_waiting),
    .routed_push_i(arith_enter && head.routed_b),
    .routed_vreg_i(head.vb),
    .routed_slots_i(head.nslots),
    .routed_self_i(head.vb == head.vd),
    .room_o(s_job_room),
    .stream_done_i(stream_done[STREAM_S]),
    .start_o(stream_start[STREAM_S]),
    .start_vreg_o(stream_vreg[STREAM_S]),
    .start_slots_o(stream_slots[STREAM_S]),
    .start_self_o(stream_self[STREAM_S])
  );

  assign stream_routed[STREAM_S] = 1'b0;
  assign stream_last_mask[STREAM_S] = 2'b11;

  // PENDING BITS
  logic [2:0]      clear;
  slot_ref_t [2:0] clear_location;

  vfu_lane_pending #(
    .SETS(2),
    .CLEARS(3),
    .READS(STREAMS)
  ) u_pending (
    .clk(lane_clk),
    .rst_n(rst_n),
    .set_i({arith_pending_set, load_set}),
    .set_vreg_i({arith_pending_vreg, load_vreg}),
    .set_slots_i({arith_pending_slots, load_slots}),
    .clear_i(clear),
    .clear_location_i(clear_location),
    .read_vreg_i({stream_location[3].vreg, stream_location[2].vreg, stream_location[1].vreg, stream_location[0].vreg}),
    .read_row_o(stream_pending)
  );

  // OPERAND STREAMS
  // The A, B and C collectors count the pop of this cycle as room, the S
  // collector does not, since rd_ready_i arrives late.
  assign stream_room[STREAM_A] = !collector_full[STREAM_A] || collector_pop[STREAM_A];
  assign stream_room[STREAM_B] = !collector_full[STREAM_B] || collector_pop[STREAM_B];
  assign stream_room[STREAM_C] = !collector_full[STREAM_C] || collector_pop[STREAM_C];
  assign stream_room[STREAM_S] = !collector_full[STREAM_S];

  // Stores and the register path move whole words, so S never takes a half
  // and B takes one only while it reads the banks.
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    vfu_lane_stream #(
      .HALF_TAKES(s != STREAM_S)
    ) u_stream (
      .clk(lane_clk),
      .rst_n(rst_n),
      .start_i(stream_start[s]),
      .start_vreg_i(stream_vreg[s]),
      .start_slots_i(stream_slots[s]),
      .start_self_i(stream_self[s]),
      .start_routed_i(stream_routed[s]),
      .start_last_mask_i(stream_last_mask[s]),
      .room_i(stream_room[s]),
      .pending_row_i(stream_pending[s]),
      .bypass_halves_i(bypass_halves),
      .bypass_location_i(bypass_location),
      .bypass_data_i(bypass_data),
      .grant_i(stream_grant[s]),
      .routed_take_i(xb_take),
      .routed_word_i(xb_word),
      .active_o(stream_active[s]),
      .routed_o(stream_is_routed[s]),
      .location_o(stream_location[s]),
      .request_o(stream_request[s]),
      .take_o(stream_take[s]),
      .refill_o(stream_refill[s]),
      .take_now_o(stream_take_now[s]),
      .take_halves_o(stream_halves[s]),
      .take_word_o(stream_word[s]),
      .done_o(stream_done[s])
    );
  end

  vfu_lane_arbiter u_arbiter (
    .request_i(stream_request),
    .location_i(stream_location),
    .grant_o(stream_grant),
    .read_enable_o(read_enable),
    .read_row_o(read_row)
  );

  // COLLECTORS
  logic collector_clk;
  logic collectors_busy;

  always_comb begin
    collectors_busy = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      collectors_busy = collectors_busy || stream_active[s] || collector_count[s] != 2'd0;
    end
  end

  vfu_clock_gate u_collector_gate (
    .clk_i(lane_clk),
    .enable_i(collectors_busy || reset_active),
    .test_enable_i(scan_en),
    .clk_o(collector_clk)
  );

  assign collector_pop[STREAM_S] = rd_valid_o && rd_ready_i;

  for (genvar s = 0; s < STREAMS; s++) begin : g_collector
    vfu_lane_collector u_collector (
      .clk(collector_clk),
      .rst_n(rst_n),
      .take_i(stream_take[s]),
      .refill_i(stream_refill[s]),
      .take_now_i(stream_take_now[s]),
      .take_halves_i(stream_halves[s]),
      .take_word_i(stream_word[s]),
      .take_bank_i(bank_of(stream_location[s])),
      .bank_data_i(read_data),
      .pop_i(collector_pop[s]),
      .head_o(collector_head[s]),
      .head_present_o(collector_present[s]),
      .full_o(collector_full[s]),
      .count_o(collector_count[s])
    );
  end

  assign rd_valid_o = &collector_present[STREAM_S];
  assign rd_data_o = collector_head[STREAM_S];

  // MULTIPLY-ADD PIPES
  logic                              result_valid;
  pipe_tag_t                         result_tag;
  logic [MADD_PIPES-1:0][31:0]       result_data;
  logic [MADD_PIPES-1:0][4:0]        result_flags;

  for (genvar k = 0; k < MADD_PIPES; k++) begin : g_pipe
    logic pipe_clk;

    vfu_clock_gate u_pipe_gate (
      .clk_i(lane_clk),
      .enable_i(pipe_busy[k] || reset_active),
      .test_enable_i(scan_en),
      .clk_o(pipe_clk)
    );

    // Only pipe 0 carries the tag, since the pipes advance together.
    if (k == 0) begin : g_tagged
      vfu_madd_pipe #(
        .TAG_WIDTH(PIPE_TAG_WIDTH)
      ) u_pipe (
        .clk(pipe_clk),
        .rst_n(rst_n),
        .hold_i(hold),
        .valid_i(pipe_valid[k]),
        .op_i(pipe_op),
        .fmt_i(pipe_fmt),
        .rm_i(pipe_rm),
        .a_i(pipe_a[k]),
        .b_i(pipe_b[k]),
        .c_i(pipe_c[k]),
        .tag_i(pipe_tag),
        .valid_o(result_valid),
        .result_o(result_data[k]),
        .flags_o(result_flags[k]),
        .tag_o(result_tag)
      );
    end else begin : g_untagged
      vfu_madd_pipe #(
        .TAG_WIDTH(1)
      ) u_pipe (
        .clk(pipe_clk),
        .rst_n(rst_n),
        .hold_i(hold),
        .valid_i(pipe_valid[k]),
        .op_i(pipe_op),
        .fmt_i(pipe_fmt),
        .rm_i(pipe_rm),
        .a_i(pipe_a[k]),
        .b_i(pipe_b[k]),
        .c_i(pipe_c[k]),
        .tag_i(1'b0),
        .valid_o(),
        .result_o(result_data[k]),
        .flags_o(result_flags[k]),
        .tag_o()
      );
    end
  end

  // RESULT REGISTER
  logic       result_push;
  result_t    result_word;
  logic [1:0] result_bypass;

  vfu_lane_result u_result (
    .clk(lane_clk),
    .rst_n(rst_n),
    .lane_id_i(lane_id_i),
    .hold_i(hold),
    .valid_i(result_valid),
    .tag_i(result_tag),
    .result_i(result_data),
    .flags_i(result_flags),
    .push_o(result_push),
    .word_o(result_word),
    .bypass_halves_o(result_bypass)
  );

  assign bypass_halves[BYPASS_RESULT] = result_bypass;
  assign bypass_location[BYPASS_RESULT] = result_word.dest;
  assign bypass_data[BYPASS_RESULT] = result_word.data;

  // BANK WRITES
  vfu_lane_write u_write (
    .clk(lane_clk),
    .rst_n(rst_n),
    .lw_valid_i(lw_valid_i),
    .lw_reg_i(lw_reg_i),
    .lw_slot_i(lw_slot_i),
    .lw_mask_i(lw_mask_i),
    .lw_data_i(lw_data_i),
    .push_i(result_push),
    .push_word_i(result_word),
    .hold_o(hold),
    .write_enable_o(write_enable),
    .write_row_o(write_row),
    .write_data_o(write_data),
    .write_halves_o(write_halves),
    .clear_o(clear),
    .clear_location_o(clear_location),
    .bypass_halves_o(bypass_halves[BYPASS_INPUT:BYPASS_QUEUE]),
    .bypass_location_o(bypass_location[BYPASS_INPUT:BYPASS_QUEUE]),
    .bypass_data_o(bypass_data[BYPASS_INPUT:BYPASS_QUEUE]),
    .lx_valid_o(lx_valid_o),
    .lx_id_o(lx_id_o),
    .lx_fault_o(lx_fault_o),
    .lx_elem_o(lx_elem_o),
    .lx_flags_o(lx_flags_o)
  );

  // BIST
  logic        bist_en;
  logic        bist_read;
  logic        bist_write;
  logic [5:0]  bist_row;
  logic [63:0] bist_data;

  vfu_lane_bist u_bist (
    .clk(lane_clk),
    .rst_n(rst_n),
    .start_i(bist_start_i),
    .busy_o(bist_busy_o),
    .fail_o(bist_fail_o),
    .bist_en_o(bist_en),
    .read_o(bist_read),
    .write_o(bist_write),
    .row_o(bist_row),
    .write_data_o(bist_data),
    .read_data_i(read_data)
  );

  // REGISTER BANKS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    vfu_sram_64x64 u_bank (
      .clk(lane_clk),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .read_en_i(read_enable[b]),
      .read_addr_i(read_row[b]),
      .read_data_o(read_data[b]),
      .write_en_i(write_enable[b]),
      .write_addr_i(write_row[b]),
      .write_data_i(write_data[b]),
      .write_mask_i({{32{write_halves[b][1]}}, {32{write_halves[b][0]}}}),
      .bist_active_i(bist_en),
      .bist_read_en_i(bist_read),
      .bist_read_addr_i(bist_row),
      .bist_write_en_i(bist_write),
      .bist_write_addr_i(bist_row),
      .bist_write_data_i(bist_data)
    );
  end

endmodule
