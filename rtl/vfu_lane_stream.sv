// Slot walker of one operand stream, choosing between the bypass and a bank read for each slot.
module vfu_lane_stream
  import vfu_lane_pkg::*;
#(
  parameter bit HALF_TAKES = 1'b0   // may take a low half now and the word later
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // START
  input  logic                                start_i,
  input  logic [4:0]                          start_vreg_i,
  input  logic [3:0]                          start_slots_i,   // 1..8
  input  logic                                start_self_i,    // register is the op's own destination
  input  logic                                start_routed_i,  // words come from the register path
  input  logic [1:0]                          start_last_mask_i,  // elements of the last slot in this lane

  // SOURCES
  input  logic                                room_i,          // collector takes a word this cycle
  input  logic [7:0]                          pending_row_i,
  input  logic [BYPASS_SOURCES-1:0][1:0]      bypass_halves_i,
  input  slot_ref_t [BYPASS_SOURCES-1:0]      bypass_location_i,
  input  logic [BYPASS_SOURCES-1:0][63:0]     bypass_data_i,
  input  logic                                grant_i,
  input  logic                                routed_take_i,
  input  logic [63:0]                         routed_word_i,

  // STATUS
  output logic                                active_o,
  output logic                                routed_o,
  output slot_ref_t                           location_o,
  output logic                                request_o,
  output logic                                take_o,          // new collector entry
  output logic                                refill_o,        // rest of the newest entry
  output logic                                take_now_o,      // word comes with the take
  output logic [1:0]                          take_halves_o,
  output logic [63:0]                         take_word_o,
  output logic                                done_o           // idle after this cycle
);

  logic       active_q;
  logic [4:0] vreg_q;
  logic [2:0] slot_q;
  logic [2:0] last_q;
  logic       self_q;
  logic       routed_q;
  logic [1:0] last_mask_q;
  logic       refill_q;
  logic       advance;

  // SLOT WALK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (start_i) begin
      active_q <= 1'b1;
    end else if (advance && slot_q == last_q) begin
      active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_i) begin
      vreg_q <= start_vreg_i;
      slot_q <= '0;
      last_q <= 3'(start_slots_i - 4'd1);
      self_q <= start_self_i;
      routed_q <= start_routed_i;
      last_mask_q <= start_last_mask_i;
    end else if (advance) begin
      slot_q <= slot_q + 3'd1;
    end
  end

  assign location_o = '{vreg: vreg_q, slot: slot_q};
  assign active_o = active_q;
  assign routed_o = routed_q;

  // BYPASS MATCH
  // Sources are valid only while their word has not reached its bank, and one
  // writer per register is in flight, so at most one source matches. A source
  // may hold the low half alone, which is the low result of a slot whose high
  // element is still in the pipe, or a word written by an op that ends there.
  logic        match_full;
  logic        match_low;
  logic [63:0] bypass_word;

  always_comb begin
    match_full = 1'b0;
    match_low = 1'b0;
    bypass_word = '0;
    for (int i = 0; i < BYPASS_SOURCES; i++) begin
      if (bypass_location_i[i] == location_o && bypass_halves_i[i] != 2'b00) begin
        match_full = match_full || bypass_halves_i[i] == 2'b11;
        match_low = match_low || bypass_halves_i[i][0];
        bypass_word = bypass_word | bypass_data_i[i];
      end
    end
  end

  // HALVES NEEDED
  // Only the last slot can lack an element. A low half alone completes a slot
  // that needs the low element only. Where the slot needs both, the low half
  // is taken at once so that the low element can issue, and the stream stays
  // on the slot until the whole word comes from a source or its bank.
  logic [1:0] needed;
  logic       covered;
  logic       half_take;

  assign needed = slot_q == last_q ? last_mask_q : 2'b11;
  assign covered = match_full || (HALF_TAKES && needed == 2'b01 && match_low);
  assign half_take = HALF_TAKES && !routed_q && needed == 2'b11 && match_low && !match_full;

  // REQUEST
  // The op's own destination holds its old value until the op writes it, so
  // its pending bits are not waited on.
  logic reading;
  logic bank_ready;
  logic take_bypass;
  logic refill_bypass;

  assign reading = active_q && !routed_q && !refill_q && room_i;
  assign bank_ready = self_q || !pending_row_i[slot_q];
  assign take_bypass = reading && (covered || half_take);
  assign refill_bypass = active_q && refill_q && match_full;
  assign request_o = ((reading && !covered && !half_take) || (active_q && refill_q && !match_full)) && bank_ready;

  // TAKE
  always_comb begin
    if (routed_q) begin
      take_o = active_q && routed_take_i;
      refill_o = 1'b0;
      take_now_o = 1'b1;
      take_halves_o = 2'b11;
      take_word_o = routed_word_i;
      advance = take_o;
    end else if (refill_q) begin
      take_o = 1'b0;
      refill_o = refill_bypass || grant_i;
      take_now_o = refill_bypass;
      take_halves_o = 2'b11;
      take_word_o = bypass_word;
      advance = refill_o;
    end else begin
      take_o = take_bypass || grant_i;
      refill_o = 1'b0;
      take_now_o = take_bypass;
      take_halves_o = match_full ? 2'b11 : 2'b01;
      take_word_o = bypass_word;
      advance = take_o && !half_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_q <= 1'b0;
    end else if (start_i) begin
      refill_q <= 1'b0;
    end else if (take_o && half_take) begin
      refill_q <= 1'b1;
    end else if (refill_o) begin
      refill_q <= 1'b0;
    end
  end

  assign done_o = !active_q || (advance && slot_q == last_q);

endmodule
