// Bank write ports for the lane input register and the in-order result write queue.
module vfu_lane_write
  import vfu_lane_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // LOAD WORDS
  input  logic                                    lw_valid_i,
  input  logic [4:0]                              lw_reg_i,
  input  logic [2:0]                              lw_slot_i,
  input  logic [1:0]                              lw_mask_i,
  input  logic [63:0]                             lw_data_i,

  // RESULT WORDS
  input  logic                                    push_i,
  input  result_t                                 push_word_i,
  output logic                                    hold_o,

  // BANK WRITE PORTS
  output logic [BANKS-1:0]                        write_enable_o,
  output logic [BANKS-1:0][5:0]                   write_row_o,
  output logic [BANKS-1:0][63:0]                  write_data_o,
  output logic [BANKS-1:0][1:0]                   write_halves_o,

  // PENDING CLEARS (lane input register, queue head, second entry)
  output logic [2:0]                              clear_o,
  output slot_ref_t [2:0]                         clear_location_o,

  // BYPASS SOURCES (queue entries, then the lane input register)
  output logic [WRITE_QUEUE_DEPTH:0][1:0]         bypass_halves_o,
  output slot_ref_t [WRITE_QUEUE_DEPTH:0]         bypass_location_o,
  output logic [WRITE_QUEUE_DEPTH:0][63:0]        bypass_data_o,

  // EXCEPTION SUMMARY
  output logic                                    lx_valid_o,
  output logic [2:0]                              lx_id_o,
  output logic                                    lx_fault_o,
  output logic [5:0]                              lx_elem_o,
  output logic [4:0]                              lx_flags_o
);

  // LANE INPUT REGISTER
  logic        input_valid_q;
  slot_ref_t   input_location_q;
  logic [1:0]  input_mask_q;
  logic [63:0] input_data_q;
  logic        input_write;
  logic [1:0]  input_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= lw_valid_i;
    end
  end

  // The register loads every cycle and input_valid_q qualifies every use.
  // An enable here became a clock gate driven straight from lw_valid_i, and
  // a gate high in the tree leaves the port no time within its budget.
  always_ff @(posedge clk) begin
    input_location_q <= '{vreg: lw_reg_i, slot: lw_slot_i};
    input_mask_q <= lw_mask_i;
    input_data_q <= lw_data_i;
  end

  assign input_write = input_valid_q && (|input_mask_q);
  assign input_bank = bank_of(input_location_q);

  // WRITE QUEUE
  // Load words always win their bank. The queue drains in order, up to two
  // entries per cycle on free banks, so that it recovers from a refusal while
  // results keep arriving.
  result_t [WRITE_QUEUE_DEPTH-1:0] entry_q;
  logic [WRITE_QUEUE_DEPTH-1:0]    valid_q;
  logic [2:0]                      count;
  logic [1:0]                      head_bank;
  logic [1:0]                      second_bank;
  logic                            head_writes;
  logic                            second_writes;
  logic                            head_pop;
  logic                            second_pop;

  assign head_bank = bank_of(entry_q[0].dest);
  assign second_bank = bank_of(entry_q[1].dest);
  assign head_writes = |entry_q[0].mask;
  assign second_writes = |entry_q[1].mask;

  assign head_pop = valid_q[0] && !(head_writes && input_write && input_bank == head_bank);

  // Two last words never leave together, since one lx report goes out per cycle.
  assign second_pop = head_pop
                      && valid_q[1]
                      && !(entry_q[0].last && entry_q[1].last)
                      && !(second_writes && head_writes && second_bank == head_bank)
                      && !(second_writes && input_write && input_bank == second_bank);

  always_comb begin
    count = '0;
    for (int k = 0; k < WRITE_QUEUE_DEPTH; k++) begin
      count = count + 3'(valid_q[k]);
    end
  end

  logic [2:0] pops;
  logic [2:0] count_kept;
  logic [2:0] count_next;

  assign pops = 3'(head_pop) + 3'(second_pop);
  assign count_kept = count - pops;
  assign count_next = count_kept + 3'(push_i);

  always_ff @(posedge clk) begin
    for (int k = 0; k < WRITE_QUEUE_DEPTH; k++) begin
      if (push_i && count_kept == 3'(k)) begin
        entry_q[k] <= push_word_i;
      end else if (second_pop && k + 2 < WRITE_QUEUE_DEPTH) begin
        entry_q[k] <= entry_q[k + 2];
      end else if (head_pop && k + 1 < WRITE_QUEUE_DEPTH) begin
        entry_q[k] <= entry_q[k + 1];
      end
    end
  end

  // The pipes are held one edge ahead, since a result already in the result
  // register and one in the last stage may still arrive.
  logic hold_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      hold_q <= 1'b0;
    end else begin
      for (int k = 0; k < WRITE_QUEUE_DEPTH; k++) begin
        valid_q[k] <= 3'(k) < count_next;
      end
      hold_q <= count_next >= 3'(WRITE_QUEUE_DEPTH - 1);
    end
  end

  assign hold_o = hold_q;

  // BANK WRITE PORTS
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_enable_o[b] = 1'b0;
      write_row_o[b] = row_of(entry_q[0].dest);
      write_data_o[b] = entry_q[0].data;
      write_halves_o[b] = entry_q[0].mask;
      if (input_write && input_bank == 2'(b)) begin
        write_enable_o[b] = 1'b1;
        write_row_o[b] = row_of(input_location_q);
        write_data_o[b] = input_data_q;
        write_halves_o[b] = input_mask_q;
      end else if (second_pop && second_writes && second_bank == 2'(b)) begin
        write_enable_o[b] = 1'b1;
        write_row_o[b] = row_of(entry_q[1].dest);
        write_data_o[b] = entry_q[1].data;
        write_halves_o[b] = entry_q[1].mask;
      end else if (head_pop && head_writes && head_bank == 2'(b)) begin
        write_enable_o[b] = 1'b1;
      end
    end
  end

  // PENDING CLEARS
  assign clear_o[0] = input_write;
  assign clear_location_o[0] = input_location_q;
  assign clear_o[1] = head_pop && head_writes;
  assign clear_location_o[1] = entry_q[0].dest;
  assign clear_o[2] = second_pop && second_writes;
  assign clear_location_o[2] = entry_q[1].dest;

  // BYPASS SOURCES
  always_comb begin
    for (int k = 0; k < WRITE_QUEUE_DEPTH; k++) begin
      bypass_halves_o[k] = valid_q[k] ? entry_q[k].mask : 2'b00;
      bypass_location_o[k] = entry_q[k].dest;
      bypass_data_o[k] = entry_q[k].data;
    end
    bypass_halves_o[WRITE_QUEUE_DEPTH] = input_valid_q ? input_mask_q : 2'b00;
    bypass_location_o[WRITE_QUEUE_DEPTH] = input_location_q;
    bypass_data_o[WRITE_QUEUE_DEPTH] = input_data_q;
  end

  // EXCEPTION SUMMARY
  logic report;
  logic report_head;

  assign report_head = head_pop && entry_q[0].last;
  assign report = report_head || (second_pop && entry_q[1].last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lx_valid_o <= 1'b0;
    end else begin
      lx_valid_o <= report;
    end
  end

  always_ff @(posedge clk) begin
    if (report_head) begin
      lx_id_o <= entry_q[0].id;
      lx_fault_o <= entry_q[0].fault;
      lx_elem_o <= entry_q[0].elem;
      lx_flags_o <= entry_q[0].flags;
    end else if (report) begin
      lx_id_o <= entry_q[1].id;
      lx_fault_o <= entry_q[1].fault;
      lx_elem_o <= entry_q[1].elem;
      lx_flags_o <= entry_q[1].flags;
    end
  end

endmodule
