// Checks that an idle sequencer and register path leave no load buffer entry allocated.
module unit_idle_check
  import vfu_pkg::*;
(
  input logic                    core_clk,
  input logic                    core_rst_n,
  input logic                    core_reset_active,
  input logic                    seq_idle,
  input logic                    path_empty,
  input logic [LOAD_ENTRIES-1:0] entry_allocated
);

  localparam int QUEUE_DEPTH = 4;
  localparam int PATH_DEPTH = INFLIGHT;
  localparam int LOAD_HOLDERS = LOAD_ENTRIES + 2;
  localparam int STORE_HOLDERS = PATH_DEPTH + 2;

  // CLOCK
  // The core clock toggles on every solver step, so that the clock gate latches
  // and the AXI clock divider are modelled as built.
  logic toggle;

  unit_idle_clock u_clock (
    .clk(toggle)
  );

  always_comb begin
    assume (core_clk == toggle);
  end

  // RESET
  // Three core edges in reset clear the reset pipeline and the gated tables.
  logic [1:0] reset_edges = 2'd0;
  logic       checking;

  assign checking = reset_edges == 2'd3;

  always_ff @(posedge core_clk) begin
    if (!checking) begin
      reset_edges <= reset_edges + 2'd1;
      assume (!core_rst_n);
    end
  end

  // IN-FLIGHT TABLE
  logic [INFLIGHT-1:0] load_live;
  logic [INFLIGHT-1:0] store_live;

  always_comb begin
    for (int i = 0; i < INFLIGHT; i++) begin
      load_live[i] = u_sequencer.valid_q[i] && !u_sequencer.done_q[i]
                     && u_sequencer.entry_q[i].kind == KIND_LOAD;
      store_live[i] = u_sequencer.valid_q[i] && !u_sequencer.done_q[i]
                      && u_sequencer.entry_q[i].kind == KIND_STORE;
    end
  end

  // LOADS WAITING FOR DISPATCH
  logic [LOAD_ENTRIES-1:0] queued_load;

  always_comb begin
    queued_load = '0;
    for (int q = 0; q < QUEUE_DEPTH; q++) begin
      if (u_sequencer.queue_valid_q[q] && u_sequencer.queue_op_q[q][3:0] == OPC_VLOAD) begin
        queued_load[u_sequencer.queue_op_q[q][38:36]] = 1'b1;
      end
    end
  end

  // LOAD DONE HOLDERS
  // A dispatched load is held by its buffer entry, then by the read of its last
  // beat, then by the load done register, until the table marks it done.
  logic [LOAD_HOLDERS-1:0]      load_held;
  logic [LOAD_HOLDERS-1:0][2:0] load_id;

  always_comb begin
    for (int e = 0; e < LOAD_ENTRIES; e++) begin
      load_held[e] = u_load_buffer.allocated_q[e] && u_load_buffer.dispatched_q[e];
      load_id[e] = u_load_buffer.id_q[e];
    end
    load_held[LOAD_ENTRIES] = u_load_buffer.read_valid_q
                              && u_load_buffer.read_beat_q
                                 == u_load_buffer.last_beat_q[u_load_buffer.read_entry_q];
    load_id[LOAD_ENTRIES] = u_load_buffer.id_q[u_load_buffer.read_entry_q];
    load_held[LOAD_ENTRIES+1] = u_load_buffer.done_q;
    load_id[LOAD_ENTRIES+1] = u_load_buffer.done_id_q;
  end

  // STORE DONE HOLDERS
  // A dispatched store is held by its register path entry, then by the spare or
  // port register that carries its last beat.
  logic [STORE_HOLDERS-1:0]      store_held;
  logic [STORE_HOLDERS-1:0][2:0] store_id;

  always_comb begin
    for (int k = 0; k < PATH_DEPTH; k++) begin
      store_held[k] = u_register_path.valid_q[k] && u_register_path.op_q[k].store;
      store_id[k] = u_register_path.op_q[k].id;
    end
    store_held[PATH_DEPTH] = u_store_path.spare_valid_q && u_store_path.spare_q.last;
    store_id[PATH_DEPTH] = u_store_path.spare_q.id;
    store_held[PATH_DEPTH+1] = u_store_path.port_valid_q && u_store_path.port_q.last;
    store_id[PATH_DEPTH+1] = u_store_path.port_q.id;
  end

  // HELPER INVARIANTS
  always_ff @(posedge core_clk) begin
    if (checking) begin
      // Queue shapes
      for (int q = 1; q < QUEUE_DEPTH; q++) begin
        assert (!u_sequencer.queue_valid_q[q] || u_sequencer.queue_valid_q[q-1]);
      end
      assert (!u_sequencer.iss_ready_q || !u_sequencer.queue_valid_q[QUEUE_DEPTH-1]);
      for (int k = 1; k < PATH_DEPTH; k++) begin
        assert (!u_register_path.valid_q[k] || u_register_path.valid_q[k-1]);
      end
      assert (!u_store_path.spare_valid_q || u_store_path.port_valid_q);

      // Loads before dispatch
      for (int e = 0; e < LOAD_ENTRIES; e++) begin
        assert (!u_load_buffer.allocated_q[e] || u_load_buffer.dispatched_q[e] || queued_load[e]);
      end

      // Live and distinct holders
      for (int a = 0; a < LOAD_HOLDERS; a++) begin
        assert (!load_held[a] || load_live[load_id[a]]);
        for (int b = a + 1; b < LOAD_HOLDERS; b++) begin
          assert (!(load_held[a] && load_held[b] && load_id[a] == load_id[b]));
        end
      end
      for (int a = 0; a < STORE_HOLDERS; a++) begin
        assert (!store_held[a] || store_live[store_id[a]]);
        for (int b = a + 1; b < STORE_HOLDERS; b++) begin
          assert (!(store_held[a] && store_held[b] && store_id[a] == store_id[b]));
        end
      end
    end
  end

  // UNIT IDLE
  always_ff @(posedge core_clk) begin
    if (checking) begin
      unit_idle_empty: assert (!(seq_idle && path_empty) || !(|entry_allocated));
    end
  end

  // REACHABILITY
  logic load_finished = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_reset_active) begin
      load_finished <= 1'b0;
    end else if (checking && u_load_buffer.done_q) begin
      load_finished <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (checking) begin
      cover (u_load_buffer.allocated_q[0] && !u_load_buffer.dispatched_q[0]);
      cover (u_sequencer.head_alloc_o);
      cover (load_held[0]);
      cover (load_held[LOAD_ENTRIES]);
      cover (load_held[LOAD_ENTRIES+1]);
      cover (store_held[PATH_DEPTH+1] && u_store_path.st_ready_i);
      cover (load_finished && seq_idle && path_empty);
    end
  end

endmodule

bind kelso_vfu unit_idle_check u_unit_idle_check (
  .core_clk(core_clk),
  .core_rst_n(core_rst_n),
  .core_reset_active(core_reset_active),
  .seq_idle(seq_idle),
  .path_empty(path_empty),
  .entry_allocated(entry_allocated)
);
