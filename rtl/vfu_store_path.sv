// Store data register with a second beat register behind it, and the store beat port.
module vfu_store_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_active_i,
  input  logic         scan_en,

  // BEATS FROM THE REGISTER PATH
  input  logic         take_i,
  input  logic         pending_i,
  output logic         free_o,
  input  logic [255:0] data_i,
  input  logic [7:0]   mask_i,
  input  logic [2:0]   index_i,
  input  logic         last_i,
  input  logic [7:0]   tag_i,
  input  logic [2:0]   id_i,

  // STORE PORT
  output logic         st_valid_o,
  input  logic         st_ready_i,
  output logic [7:0]   st_tag_o,
  output logic [2:0]   st_index_o,
  output logic         st_last_o,
  output logic [7:0]   st_mask_o,
  output logic [255:0] st_data_o,

  // COMPLETION
  output logic         done_o,
  output logic [2:0]   done_id_o
);

  typedef struct packed {
    logic [255:0] data;
    logic [7:0]   mask;
    logic [2:0]   index;
    logic         last;
    logic [7:0]   tag;
    logic [2:0]   id;
  } store_beat_t;

  logic        store_clk;
  logic        port_valid_q;
  logic        spare_valid_q;
  store_beat_t port_q;
  store_beat_t spare_q;
  store_beat_t incoming;
  store_beat_t port_next;
  logic        port_free;
  logic        port_load;

  vfu_clock_gate u_store_gate (
    .clk_i(clk),
    .enable_i(reset_active_i || pending_i || port_valid_q),
    .test_enable_i(scan_en),
    .clk_o(store_clk)
  );

  assign incoming.data = data_i;
  assign incoming.mask = mask_i;
  assign incoming.index = index_i;
  assign incoming.last = last_i;
  assign incoming.tag = tag_i;
  assign incoming.id = id_i;

  // The register path takes a beat only while the spare register is empty, so
  // st_ready_i stays out of the handshake with the lanes' S queues.
  assign free_o = !spare_valid_q;
  assign port_free = !port_valid_q || st_ready_i;

  always_ff @(posedge store_clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      if (port_free) begin
        port_valid_q <= spare_valid_q || take_i;
        spare_valid_q <= 1'b0;
      end else if (take_i) begin
        spare_valid_q <= 1'b1;
      end
    end
  end

  // The port register's source is chosen by spare_valid_q alone, and
  // st_ready_i reaches only its enable. With st_ready_i in the select as
  // well, the input's 640 ps budget ran through a 90-load select net into
  // every data bit and missed setup at SS.
  assign port_load = port_free && (spare_valid_q || take_i);
  assign port_next = spare_valid_q ? spare_q : incoming;

  // The last flag is reset, so that the port never shows it unknown.
  always_ff @(posedge store_clk) begin
    if (!rst_n) begin
      port_q.last <= 1'b0;
    end else if (port_load) begin
      port_q.last <= port_next.last;
    end
  end

  always_ff @(posedge store_clk) begin
    if (port_load) begin
      port_q.tag <= port_next.tag;
      port_q.index <= port_next.index;
      port_q.mask <= port_next.mask;
      port_q.data <= port_next.data;
      port_q.id <= port_next.id;
    end
    if (!port_free && take_i) begin
      spare_q <= incoming;
    end
  end

  assign st_valid_o = port_valid_q;
  assign st_tag_o = port_q.tag;
  assign st_index_o = port_q.index;
  assign st_last_o = port_q.last;
  assign st_mask_o = port_q.mask;
  assign st_data_o = port_q.data;

  assign done_o = port_valid_q && st_ready_i && port_q.last;
  assign done_id_o = port_q.id;

endmodule
