// Operand collector queue, filled from the bypass or the register path at once, or from a bank one cycle later.
module vfu_lane_collector
  import vfu_lane_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // FILL
  input  logic                       take_i,
  input  logic                       refill_i,        // completes the newest entry
  input  logic                       take_now_i,
  input  logic [1:0]                 take_halves_i,
  input  logic [63:0]                take_word_i,
  input  logic [1:0]                 take_bank_i,
  input  logic [BANKS-1:0][63:0]     bank_data_i,

  // DRAIN
  input  logic                       pop_i,
  output logic [63:0]                head_o,
  output logic [1:0]                 head_present_o,
  output logic                       full_o,
  output logic [1:0]                 count_o
);

  logic [COLLECTOR_DEPTH-1:0][63:0] word_q;
  logic [COLLECTOR_DEPTH-1:0][1:0]  present_q;
  logic [1:0]                       count_q;
  logic                             landing_q;
  logic [1:0]                       landing_bank_q;
  logic [1:0]                       landing_index_q;

  // POSITIONS AFTER THE POP
  logic [1:0]  count_kept;
  logic [1:0]  take_index;
  logic [1:0]  fill_index;
  logic        fill;
  logic [1:0]  landing_index;
  logic [63:0] landing_word;

  assign count_kept = count_q - 2'(pop_i);
  assign take_index = count_kept;
  assign fill = take_i || refill_i;
  assign fill_index = refill_i ? count_kept - 2'd1 : take_index;
  assign landing_index = landing_index_q - 2'(pop_i);
  assign landing_word = bank_data_i[landing_bank_q];

  // ENTRIES
  logic [COLLECTOR_DEPTH-1:0][63:0] word_next;
  logic [COLLECTOR_DEPTH-1:0][1:0]  present_next;
  logic [COLLECTOR_DEPTH-1:0]       word_load;

  always_comb begin
    for (int k = 0; k < COLLECTOR_DEPTH; k++) begin
      if (pop_i && k + 1 < COLLECTOR_DEPTH) begin
        word_next[k] = word_q[k + 1];
        present_next[k] = present_q[k + 1];
      end else if (pop_i) begin
        word_next[k] = word_q[k];
        present_next[k] = 2'b00;
      end else begin
        word_next[k] = word_q[k];
        present_next[k] = present_q[k];
      end
      word_load[k] = pop_i;

      if (landing_q && landing_index == 2'(k)) begin
        word_next[k] = landing_word;
        present_next[k] = 2'b11;
        word_load[k] = 1'b1;
      end

      // A refill from a bank keeps the half already present until it lands.
      if (take_i && take_index == 2'(k)) begin
        present_next[k] = take_now_i ? take_halves_i : 2'b00;
      end
      if (fill && take_now_i && fill_index == 2'(k)) begin
        present_next[k] = present_next[k] | take_halves_i;
        word_next[k] = take_word_i;
        word_load[k] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present_q <= '0;
      count_q <= '0;
      landing_q <= 1'b0;
    end else begin
      present_q <= present_next;
      count_q <= count_kept + 2'(take_i);
      landing_q <= fill && !take_now_i;
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      landing_bank_q <= take_bank_i;
      landing_index_q <= fill_index;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < COLLECTOR_DEPTH; k++) begin
      if (word_load[k]) begin
        word_q[k] <= word_next[k];
      end
    end
  end

  assign head_o = word_q[0];
  assign head_present_o = present_q[0];
  assign full_o = count_q == 2'(COLLECTOR_DEPTH);
  assign count_o = count_q;

endmodule
