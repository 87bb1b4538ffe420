// Result word assembly from the pipes' result registers, with each op's flag summary.
module vfu_lane_result
  import vfu_pkg::*;
  import vfu_lane_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [1:0]                    lane_id_i,
  input  logic                          hold_i,

  // PIPE RESULT REGISTERS
  input  logic                          valid_i,
  input  pipe_tag_t                     tag_i,
  input  logic [MADD_PIPES-1:0][31:0]   result_i,
  input  logic [MADD_PIPES-1:0][4:0]    flags_i,

  // RESULT WORD
  output logic                          push_o,
  output result_t                       word_o,
  output logic [1:0]                    bypass_halves_o
);

  // NEW RESULT
  // A result held in the pipe was pushed when it was new, so it is neither
  // pushed nor bypassed again.
  logic held_q;
  logic fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= 1'b0;
    end else begin
      held_q <= hold_i;
    end
  end

  assign fresh = valid_i && !held_q;

  // WORD ASSEMBLY
  logic [31:0] low_result;
  logic [31:0] high_result;
  logic [4:0]  low_flags;
  logic [4:0]  high_flags;
  logic        word_done;
  logic        low_early;

  if (MADD_PIPES == 1) begin : g_one_pipe
    logic [31:0] low_result_q;
    logic [4:0]  low_flags_q;

    always_ff @(posedge clk) begin
      if (fresh && !tag_i.half) begin
        low_result_q <= result_i[0];
        low_flags_q <= flags_i[0];
      end
    end

    assign word_done = tag_i.half || !tag_i.mask[1];
    assign low_early = fresh && !tag_i.half && tag_i.mask[1];
    assign low_result = tag_i.half ? low_result_q : result_i[0];
    assign low_flags = tag_i.half ? low_flags_q : flags_i[0];
    assign high_result = result_i[0];
    assign high_flags = flags_i[0];
  end else begin : g_two_pipes
    assign word_done = 1'b1;
    assign low_early = 1'b0;
    assign low_result = result_i[0];
    assign low_flags = flags_i[0];
    assign high_result = result_i[1];
    assign high_flags = flags_i[1];
  end

  // The low result of a full slot is offered to the bypass on its own, one
  // cycle before the word.
  assign push_o = fresh && word_done;
  assign bypass_halves_o = push_o ? tag_i.mask : {1'b0, low_early};

  // FLAG SUMMARY
  // Elements arrive in ascending order, so the first fault seen is the lowest.
  logic [4:0] summary_flags_q;
  logic       summary_fault_q;
  logic [5:0] summary_elem_q;
  logic [4:0] word_flags;
  logic       low_fault;
  logic       high_fault;
  logic [4:0] flags;
  logic       fault;
  logic [5:0] elem;

  assign low_fault = tag_i.mask[0] && (|(low_flags & tag_i.exc_en));
  assign high_fault = tag_i.mask[1] && (|(high_flags & tag_i.exc_en));
  assign word_flags = (tag_i.mask[0] ? low_flags : 5'd0) | (tag_i.mask[1] ? high_flags : 5'd0);
  assign flags = summary_flags_q | word_flags;
  assign fault = summary_fault_q || low_fault || high_fault;

  always_comb begin
    if (summary_fault_q) begin
      elem = summary_elem_q;
    end else if (low_fault) begin
      elem = {tag_i.dest.slot, lane_id_i, 1'b0};
    end else if (high_fault) begin
      elem = {tag_i.dest.slot, lane_id_i, 1'b1};
    end else begin
      elem = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summary_flags_q <= '0;
      summary_fault_q <= 1'b0;
      summary_elem_q <= '0;
    end else if (push_o && tag_i.last) begin
      summary_flags_q <= '0;
      summary_fault_q <= 1'b0;
      summary_elem_q <= '0;
    end else if (push_o) begin
      summary_flags_q <= flags;
      summary_fault_q <= fault;
      summary_elem_q <= elem;
    end
  end

  // RESULT WORD
  always_comb begin
    word_o.dest = tag_i.dest;
    word_o.mask = tag_i.mask;
    word_o.last = tag_i.last;
    word_o.id = tag_i.id;
    word_o.flags = flags;
    word_o.fault = fault;
    word_o.elem = elem;
    word_o.data = {high_result, low_result};
  end

endmodule
