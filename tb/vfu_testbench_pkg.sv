// Procedures, monitors and runs of the top-level testbench.
package vfu_testbench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import vfu_bench_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
  localparam logic [11:0] ADDRESS_ROUND = 12'h008;
  localparam logic [11:0] ADDRESS_EXC_ENABLE = 12'h00C;
  localparam logic [11:0] ADDRESS_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_PATTERN = 12'h020;
  localparam logic [11:0] ADDRESS_BIST_CTRL = 12'h040;
  localparam logic [11:0] ADDRESS_BIST_STATUS = 12'h044;
  localparam logic [11:0] ADDRESS_BIST_FAIL = 12'h048;
  localparam logic [11:0] ADDRESS_OPS_DONE = 12'h050;
  localparam logic [11:0] ADDRESS_DROPPED_BEATS = 12'h054;

  localparam logic [31:0] ID_VALUE = 32'h4B56_4655;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int MACROS = 20;

  // CHAINED LATENCY
  // One slot per lane: a lone low element, a full slot in lane 0, a full slot in every lane
  localparam int LATENCY_LENGTHS [3] = '{1, 2, 8};
  localparam int LONGER_LENGTHS [3] = '{1, 3, 7};     // producer ends on a lone low element
  localparam int ACCUMULATE_CHAIN_OPS = 32;

  // WRITERS OF ONE REGISTER
  localparam int SAME_REGISTER_LENGTHS [4] = '{1, 2, 8, 64};
  localparam int HALF_SLOT_LENGTHS [3] = '{1, 7, 63};          // last slot holds a lone low element
  localparam int HALF_SLOT_DELAYS [4] = '{4, 6, 8, 10};      // load acceptance to beat, plus the slot's issue offset
  localparam int HALF_SLOT_GAPS [3] = '{0, 4, 8};

  // BIST LENGTH
  localparam int BIST_READY_CYCLES = 1284;          // start of BIST to iss_ready_o high again

  // HELD LOAD BEAT
  localparam int HELD_BEAT_DELAYS = 32;              // cycles after the consumer's acceptance

  // BEAT RETURN ORDERS
  localparam int ORDER_IN_ORDER = 0;
  localparam int ORDER_SWAPPED = 1;
  localparam int ORDER_REVERSED = 2;
  localparam int ORDER_RANDOM = 3;
  localparam int ORDER_STALLED = 4;
  localparam int ORDER_NONE = 5;

  class kelso_vfu_bench;

    // PORT DRIVES
    logic core_rst_n = 1'b0;
    logic axi_phase_i = 1'b0;
    logic iss_valid_i = 1'b0;
    logic [63:0] iss_op_i = '0;
    logic ld_valid_i = 1'b0;
    logic [3:0] ld_tag_i = '0;
    logic [2:0] ld_beat_i = '0;
    logic [255:0] ld_data_i = '0;
    logic st_ready_i = 1'b1;
    logic test_mode = 1'b0;
    logic s_axi_aresetn = 1'b0;
    logic s_axi_awvalid = 1'b0;
    logic [11:0] s_axi_awaddr = '0;
    logic s_axi_wvalid = 1'b0;
    logic [31:0] s_axi_wdata = '0;
    logic [3:0] s_axi_wstrb = '0;
    logic s_axi_bready = 1'b0;
    logic s_axi_arvalid = 1'b0;
    logic [11:0] s_axi_araddr = '0;
    logic s_axi_rready = 1'b0;

    function new(real half_period);
      half_time = half_period;
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      verbose = $test$plusargs("verbose");
      if ($value$plusargs("trace_from=%d", trace_from)) begin
        if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = trace_from + 100;
      end
      random_seed(longint'(seed) * 1000003 + longint'(test_name.len()) * 7919 + longint'(test_name[0]));
    endfunction

    // RUN STATE
    string test_name = "";
    real half_time = 0.588;
    int unsigned seed = 1;
    int errors = 0;
    longint checks = 0;
    int cycle = 0;
    int axi_edge = 0;
    int cycle_limit = 100000;
    int last_progress = 0;
    int completions = 0;
    int madd_pipes = 0;
    bit verbose = 1'b0;
    int trace_from = 0;
    int trace_to = -1;

    function bit check(bit condition);
      checks++;
      if (!condition) errors++;
      return condition;
    endfunction

    function void report(string message);
      if (errors <= 60) $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    endfunction

    // Named events are not used for the ticks: a wait that starts after an event fired in an earlier
    // time step returns at once in Verilator, so the tasks wait for the tick counters to move instead.
    task next_core_tick();
      int start;

      start = cycle;
      wait (cycle != start);
    endtask

    task next_axi_tick();
      int start;

      start = axi_edge;
      wait (axi_edge != start);
    endtask

    // Converts a time stamp of a rising core edge into its edge number.
    function int edge_of(realtime stamp);
      return int'($floor((stamp / half_time + 1.0) / 2.0 + 0.5));
    endfunction

    // WATCHDOG
    task watchdog();
      forever begin
        next_core_tick();
        if (cycle > cycle_limit) begin
          void'(check(1'b0));
          report($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
          finish_run();
        end
        if (outstanding.size() != 0 && cycle - last_progress > 3000) begin
          void'(check(1'b0));
          report($sformatf("watchdog: %0d operations outstanding and no issue or completion for 3000 cycles", outstanding.size()));
          foreach (outstanding[tag]) begin
            $display("  outstanding tag %0d operation %0d opcode %0d vd %0d va %0d vb %0d vc %0d vl %0d issued at edge %0d, %0d bank writes and %0d store beats missing",
                     tag, outstanding[tag].serial, outstanding[tag].op.opcode, outstanding[tag].op.vd, outstanding[tag].op.va,
                     outstanding[tag].op.vb, outstanding[tag].op.vc, vector_length(outstanding[tag].op),
                     outstanding[tag].issue_edge, outstanding[tag].words_left, outstanding[tag].beats_left);
          end
          finish_run();
        end
      end
    endtask

    // ISSUE UNIT MODEL
    typedef struct {
      operation_t op;
      int gap;
      bit auto_tag;
      bit auto_entry;
      logic [2047:0] memory;
      int order;
      int start_delay;
      int stall;
      bit measure;
      bit share_entry;                      // a VLOAD that names an entry still allocated
    } issue_item_t;

    issue_item_t issue_queue [$];
    bit issue_presented = 1'b0;
    int last_issue_edge = -100;
    int next_serial = 0;
    int next_tag = 0;
    int next_entry = 0;
    logic [3:0] last_load_tag = '0;
    int last_tag = 0;

    typedef struct {
      int serial;
      int kind;
      operation_t op;
      summary_t summary;
      int words_left;
      int beats_left;
      int issue_edge;
      int last_write_edge;
      int last_beat_edge;
      bit measure;
    } outstanding_t;

    outstanding_t outstanding [int];
    int measured_completions [$];
    int measured_acceptances [$];
    int serial_tag [int];

    // LOAD ENTRIES AND BEATS
    bit entry_allocated [8] = '{default: 1'b0};
    bit entry_epoch [8] = '{default: 1'b0};
    bit entry_next_epoch [8] = '{default: 1'b0};
    int entry_serial [8] = '{default: 0};
    int entry_beats [8] = '{default: 0};
    bit [7:0] entry_received [8] = '{default: 8'd0};
    int expected_drops = 0;

    // A VLOAD that named an allocated entry takes the entry when the older load frees it.
    bit entry_deferred [8] = '{default: 1'b0};
    int deferred_serial [8] = '{default: 0};
    bit deferred_epoch [8] = '{default: 1'b0};
    int deferred_beats [8] = '{default: 0};
    logic [3:0] accepted_load_tags [$];
    int accepted_load_serials [$];

    // TEST MODE
    // Operations accepted while the macros are held off leave the register file as it was.
    bit macros_off = 1'b0;

    // RESULT WRITES
    // Edges at which one lane wrote two result words, which only the second write port of the queue does.
    int last_result_edge [4] = '{default: -1};
    int double_result_writes [4] = '{default: 0};

    // Last load-word write of each macro, and the result write of one watched slot that followed one.
    int last_load_write_edge [int];
    int watched_lane = -1;
    int watched_register = -1;
    int watched_slot = -1;
    int watched_write_edge = -1;
    bit watched_behind_load = 1'b0;

    typedef struct {
      logic [3:0] tag;
      logic [2:0] beat;
      logic [255:0] data;
      int not_before;
    } load_beat_t;

    load_beat_t beat_queue [$];
    bit beat_presented = 1'b0;

    typedef struct {
      int nbeats;
      int vd;
      int issue_edge;
      int number;                           // operations accepted since the core reset, this one included
      int dispatch_earliest;
      int dispatch_latest;                  // -1 until the issue port shows that it has dispatched
      int taken_edge [8];
      int write_edge [8];
      int words_left [8];
    } load_track_t;

    load_track_t load_track [int];
    int beat0_write_edge [int];             // bank write edge of beat 0 of each completed load, by serial
    int latency_checks = 0;
    int worst_in_order_latency = 0;
    int worst_buffered_latency = 0;
    string worst_in_order_beat = "none";
    string worst_buffered_beat = "none";
    int bounded_beats = 0;                  // beats 0 whose dispatch edge the ports leave open
    int bounded_latency_most = 0;

    // DISPATCH EDGES
    // The issue queue holds four operations, and iss_ready_o is low exactly when it will be full after the
    // coming edge. Outside the resets and BIST this bounds the number of operations dispatched by each edge,
    // which fixes a load's dispatch edge whenever the queue is full just before or just after it.
    int accepted_ops = 0;
    int dispatched_least = 0;
    int dispatched_most = 0;
    int dispatch_conflicts = 0;

    // STORE SINK
    int store_ready_percent = 100;
    bit store_hold = 1'b0;
    int store_hold_at = -1;
    int store_beats_seen = 0;

    // RESET STATE
    bit core_reset_request = 1'b1;
    bit axi_reset_request = 1'b1;
    int core_reset_low_edge = 2;            // first edge that samples core_rst_n low
    int core_reset_release_edge = 1000000000;
    int core_window_start = 0;              // power-up state is judged only after the reset
    int core_window_end = 1000000000;
    int axi_reset_low_edge = 3;
    int axi_reset_release_edge = 1000000000;
    int ops_done_base = 0;

    // SAMPLED OUTPUTS
    // Outputs are sampled in the middle of the cycle and count for the coming edge.
    logic sampled_iss_ready = 1'b0;
    logic sampled_ld_ready = 1'b0;
    logic sampled_cpl_valid = 1'b0;
    logic [7:0] sampled_cpl_tag = '0;
    logic sampled_exc_fault = 1'b0;
    logic [5:0] sampled_exc_elem = '0;
    logic [4:0] sampled_exc_flags = '0;
    logic sampled_st_valid = 1'b0;
    logic [7:0] sampled_st_tag = '0;
    logic [2:0] sampled_st_index = '0;
    logic sampled_st_last = 1'b0;
    logic [7:0] sampled_st_mask = '0;
    logic [255:0] sampled_st_data = '0;

    logic sampled_awready = 1'b0;
    logic sampled_wready = 1'b0;
    logic sampled_bvalid = 1'b0;
    logic [1:0] sampled_bresp = '0;
    logic sampled_arready = 1'b0;
    logic sampled_rvalid = 1'b0;
    logic [31:0] sampled_rdata = '0;
    logic [1:0] sampled_rresp = '0;

    // MACRO MAP
    // A macro's lane comes from its instance path. Its bank is learned from the first write whose data
    // identifies the slot unambiguously, and every later write must agree with it.
    int macro_lane [int];
    int macro_bank [int];
    bit bist_window = 1'b0;
    logic [63:0] bist_rows_written [int];

    // BIST TIMING
    localparam int TIMING_IDLE = 0;
    localparam int TIMING_ARMED = 1;
    localparam int TIMING_RUNNING = 2;

    int timing_state = TIMING_IDLE;
    string timing_name = "";
    bit timing_previous_bvalid = 1'b0;
    int timing_request_edge = -1;           // B, the rise of s_axi_bvalid
    int timing_ready_edge = -1;
    int last_completion_edge = -1;

    function int path_lane(string path);
      for (int i = 0; i + 4 <= path.len(); i++) begin
        if (path.substr(i, i + 3) == "lane") begin
          for (int k = i + 4; k < path.len() && k < i + 8; k++) begin
            if (path[k] >= "0" && path[k] <= "9") return int'(path[k]) - int'("0");
            if (path[k] == ".") break;
          end
        end
      end
      return -1;
    endfunction

    function void macro_learn(int macro);
      if (macro_lane.exists(macro)) return;
      macro_lane[macro] = path_lane(vfu_observe_pkg::macro_path[macro]);
      macro_bank[macro] = -1;
    endfunction

    // March C- writes every row five times per background: 0, 1, 0, 1, 0 and then 1, 0, 1, 0, 1. Each row
    // keeps its count of writes and the sequence of its values, a bit per write.
    int bist_row_writes [int][64];
    int bist_row_values [int][64];
    int bist_first_write = -1;              // core edge of the first write of the run

    function void bist_note(int macro, int row, logic [63:0] data);
      if (bist_first_write < 0) bist_first_write = cycle;
      if (!bist_rows_written.exists(macro)) begin
        bist_rows_written[macro] = '0;
        for (int r = 0; r < 64; r++) begin
          bist_row_writes[macro][r] = 0;
          bist_row_values[macro][r] = 0;
        end
      end
      bist_rows_written[macro][row] = 1'b1;
      bist_row_writes[macro][row]++;
      bist_row_values[macro][row] = (bist_row_values[macro][row] << 1) | (data == '1 ? 1 : 0);
      if (!check(data == '0 || data == '1)) begin
        report($sformatf("BIST wrote %h to row %0d of %s", data, row, vfu_observe_pkg::macro_path[macro]));
      end
    endfunction

    function bit half_mask_ok(logic [63:0] mask, output logic [1:0] halves);
      bit ok;

      ok = 1'b1;
      halves = 2'b00;
      for (int h = 0; h < 2; h++) begin
        if (mask[32 * h +: 32] == 32'hFFFF_FFFF) halves[h] = 1'b1;
        else if (mask[32 * h +: 32] != 32'd0) ok = 1'b0;
      end
      return ok;
    endfunction

    function bit write_matches(bank_write_t expected, logic [1:0] halves, logic [63:0] data);
      if (expected.mask != halves) return 1'b0;
      for (int h = 0; h < 2; h++) begin
        if (expected.mask[h] && expected.known[h] && expected.data[32 * h +: 32] != data[32 * h +: 32]) return 1'b0;
      end
      return 1'b1;
    endfunction

    function bit in_core_reset_window(int edge_number);
      return edge_number >= core_window_start && edge_number <= core_window_end;
    endfunction

    function bit in_core_reset(int edge_number);
      return edge_number >= core_window_start && edge_number <= core_reset_release_edge + 2;
    endfunction

    // BANK WRITE MONITOR
    function void process_write_records();
      while (vfu_observe_pkg::write_records.size() != 0) begin
        vfu_observe_pkg::write_record_t record;
        int lane;
        int v;
        int edge_number;
        logic [1:0] halves;
        int candidates [$];
        int matched;

        record = vfu_observe_pkg::write_records.pop_front();
        edge_number = edge_of(record.stamp);
        macro_learn(record.macro);
        lane = macro_lane[record.macro];
        if (lane < 0 || record.mask == 64'd0) begin
          if (bist_window) bist_note(record.macro, record.row, record.data);
          continue;
        end
        v = record.row / 2;

        if (!check(half_mask_ok(record.mask, halves))) begin
          report($sformatf("lane %0d row %0d written with a mask %h that splits a 32-bit element", lane, record.row,
                           record.mask));
          continue;
        end

        for (int x = 0; x < 4; x++) begin
          int p;

          p = 4 * (record.row % 2) + x;
          if (macro_bank[record.macro] >= 0 && bank_of(v, p) != macro_bank[record.macro]) continue;
          candidates.push_back(p);
        end

        matched = -1;
        foreach (candidates[i]) begin
          int p;

          p = candidates[i];
          if (expected_writes[lane][v][p].size() == 0) continue;
          if (write_matches(expected_writes[lane][v][p][0], halves, record.data)) begin
            if (matched < 0) matched = p;
          end
        end

        if (matched < 0) begin
          if (bist_window) begin
            bist_note(record.macro, record.row, record.data);
            continue;
          end
          if (in_core_reset_window(edge_number)) begin
            bit known;

            known = 1'b0;
            foreach (candidates[i]) begin
              for (int h = 0; h < 2; h++) begin
                if (halves[h] && register_known[v][8 * candidates[i] + 2 * lane + h]) known = 1'b1;
              end
            end
            if (!check(!known)) begin
              report($sformatf("write to lane %0d register v%0d row %0d during core reset, with no operation in flight on it",
                               lane, v, record.row));
            end
            continue;
          end
          void'(check(1'b0));
          if (candidates.size() == 1 && expected_writes[lane][v][candidates[0]].size() != 0) begin
            bank_write_t w;

            w = expected_writes[lane][v][candidates[0]][0];
            report($sformatf("lane %0d v%0d slot %0d written %h mask %b, expected %h mask %b (operation %0d)", lane, v,
                             candidates[0], record.data, halves, w.data, w.mask, w.serial));
            void'(expected_writes[lane][v][candidates[0]].pop_front());
            account_write(w, edge_number);
          end else begin
            report($sformatf("unexpected write in lane %0d row %0d data %h mask %b (macro %s)", lane, record.row,
                             record.data, halves, vfu_observe_pkg::macro_path[record.macro]));
          end
          continue;
        end

        begin
          bank_write_t w;

          w = expected_writes[lane][v][matched].pop_front();
          void'(check(1'b1));
          if (!w.load) begin
            if (last_result_edge[lane] == edge_number) double_result_writes[lane]++;
            last_result_edge[lane] = edge_number;
          end
          if (w.load) begin
            last_load_write_edge[record.macro] = edge_number;
          end else if (lane == watched_lane && v == watched_register && matched == watched_slot) begin
            watched_write_edge = edge_number;
            watched_behind_load = last_load_write_edge.exists(record.macro) &&
                                  last_load_write_edge[record.macro] == edge_number - 1;
          end
          if (macro_bank[record.macro] < 0 && candidates.size() > 1) begin
            int hits;

            hits = 0;
            foreach (candidates[i]) begin
              if (candidates[i] == matched) continue;
              if (expected_writes[lane][v][candidates[i]].size() != 0 &&
                  write_matches(expected_writes[lane][v][candidates[i]][0], halves, record.data)) hits++;
            end
            if (hits == 0) macro_bank[record.macro] = bank_of(v, matched);
          end
          account_write(w, edge_number);
        end
      end
    endfunction

    function void account_write(bank_write_t w, int edge_number);
      int tag;

      if (!serial_tag.exists(w.serial)) return;
      tag = serial_tag[w.serial];
      if (!outstanding.exists(tag)) return;
      outstanding[tag].words_left--;
      if (edge_number > outstanding[tag].last_write_edge) outstanding[tag].last_write_edge = edge_number;
      if (w.load && load_track.exists(w.serial)) begin
        load_track[w.serial].words_left[w.beat]--;
        if (edge_number > load_track[w.serial].write_edge[w.beat]) load_track[w.serial].write_edge[w.beat] = edge_number;
      end
    endfunction

    // DISPATCH BOUNDS
    // Runs at every edge before its acceptance, with iss_ready_o as sampled in the cycle that the edge ends.
    // A low iss_ready_o is taken as a full queue only when it agrees with the bounds, since a reset or BIST
    // also holds it low.
    function void dispatch_bounds();
      int previous;

      previous = cycle - 1;
      if (!in_core_reset(previous) && !bist_window) begin
        if (!sampled_iss_ready && accepted_ops >= 4) begin
          if (accepted_ops - 4 >= dispatched_least && accepted_ops - 4 <= dispatched_most) begin
            dispatched_least = accepted_ops - 4;
            dispatched_most = accepted_ops - 4;
          end else begin
            dispatch_conflicts++;
          end
        end else if (sampled_iss_ready && accepted_ops - 3 > dispatched_least) begin
          dispatched_least = accepted_ops - 3;
          if (dispatched_least > dispatched_most) begin
            dispatch_conflicts++;
            dispatched_most = dispatched_least;
          end
        end
      end
      foreach (load_track[serial]) begin
        if (load_track[serial].dispatch_latest >= 0) continue;
        if (dispatched_least >= load_track[serial].number) load_track[serial].dispatch_latest = previous;
        else if (dispatched_most < load_track[serial].number) load_track[serial].dispatch_earliest = cycle;
      end
      if (dispatched_most < accepted_ops) dispatched_most++;
    endfunction

    // LOAD LATENCY
    // Every beat counts from its start cycle to its bank write, both cycles included and with no allowance
    // for other loads' beats. Cycles are named by the edges that end them, so the start cycle is the latest of
    // the beat's edge on the port, the bank write edge of the beat before it less one (its crossing), and for
    // beat 0 the dispatch edge plus one. A beat that starts in its cycle on the port counts as in order, any
    // other as buffered, and a beat 0 that goes straight through starts there by the specification's table.
    //
    // A buffered beat 0 whose dispatch edge the issue port leaves open takes the latest edge that the ports
    // allow, which gives the least latency it can have had. A beat that goes straight through shows that its
    // load had dispatched by the edge that took it, and a buffered one that the load dispatched at least three
    // edges before the beat's bank write.
    function void load_latency(int serial);
      load_track_t track;
      int latest;

      track = load_track[serial];
      latest = track.dispatch_latest;
      for (int beat = 0; beat < track.nbeats; beat++) begin
        int bound;

        if (track.taken_edge[beat] < 0 || track.write_edge[beat] <= track.taken_edge[beat]) continue;
        bound = (track.write_edge[beat] == track.taken_edge[beat] + 2) ? track.taken_edge[beat] : track.write_edge[beat] - 3;
        if (latest < 0 || bound < latest) latest = bound;
      end
      if (latest >= 0 && track.dispatch_earliest > latest) dispatch_conflicts++;

      for (int beat = 0; beat < track.nbeats; beat++) begin
        int taken;
        int written;
        int start;
        int start_earliest;
        int latency;
        string cause;
        string text;

        taken = track.taken_edge[beat];
        written = track.write_edge[beat];
        if (!check(taken >= 0 && written > taken)) begin
          report($sformatf("operation %0d beat %0d taken at edge %0d and written at edge %0d", serial, beat, taken,
                           written));
          continue;
        end
        start = taken;
        cause = "its cycle on the port";
        if (beat > 0) begin
          if (!check(track.write_edge[beat - 1] < written)) begin
            report($sformatf("operation %0d beat %0d reached its bank before beat %0d", serial, beat, beat - 1));
            continue;
          end
          if (track.write_edge[beat - 1] - 1 > start) begin
            start = track.write_edge[beat - 1] - 1;
            cause = $sformatf("beat %0d crossing", beat - 1);
          end
          start_earliest = start;
        end else if (written == taken + 2) begin
          start_earliest = start;
        end else begin
          start_earliest = (track.dispatch_earliest + 1 > start) ? track.dispatch_earliest + 1 : start;
          if (latest + 1 > start) begin
            start = latest + 1;
            cause = (track.dispatch_earliest == latest) ? $sformatf("dispatch at edge %0d", latest)
                                                        : $sformatf("dispatch by edge %0d", latest);
          end
          if (start_earliest > start) start_earliest = start;
        end

        latency = written - start + 1;
        latency_checks++;
        if (start_earliest < start) begin
          bounded_beats++;
          if (written - start_earliest + 1 > bounded_latency_most) bounded_latency_most = written - start_earliest + 1;
        end
        text = $sformatf("operation %0d (VLOAD v%0d, accepted at edge %0d) beat %0d taken at edge %0d, start cycle %0d from %s, written at edge %0d",
                         serial, track.vd, track.issue_edge, beat, taken, start, cause, written);
        if (start == taken) begin
          if (latency > worst_in_order_latency) begin
            worst_in_order_latency = latency;
            worst_in_order_beat = text;
          end
        end else if (latency > worst_buffered_latency) begin
          worst_buffered_latency = latency;
          worst_buffered_beat = text;
        end
      end
    endfunction

    // The goals judge both figures against the specification's limit of 6 cycles.
    function void print_load_latency();
      $display("FIGURE load_beat_latency_max_in_order %0d", worst_in_order_latency);
      $display("FIGURE load_beat_latency_max_buffered %0d", worst_buffered_latency);
      $display("LOAD_LATENCY %0d beats measured, worst in order %0d cycles: %s", latency_checks, worst_in_order_latency,
               worst_in_order_beat);
      $display("LOAD_LATENCY worst buffered %0d cycles: %s", worst_buffered_latency, worst_buffered_beat);
      $display("LOAD_LATENCY %0d buffered beats 0 with a dispatch edge that the issue port leaves open, counted at their least latency, which the ports allow up to %0d cycles; %0d dispatch bounds in conflict",
               bounded_beats, bounded_latency_most, dispatch_conflicts);
    endfunction

    // ISSUE PORT
    function int allocate_tag();
      for (int i = 0; i < 256; i++) begin
        int tag;

        tag = (next_tag + i) % 256;
        if (!outstanding.exists(tag)) begin
          next_tag = (tag + 1) % 256;
          return tag;
        end
      end
      return -1;
    endfunction

    function int allocate_entry();
      for (int i = 0; i < 8; i++) begin
        int entry;

        entry = (next_entry + i) % 8;
        if (!entry_allocated[entry]) begin
          next_entry = (entry + 1) % 8;
          return entry;
        end
      end
      return -1;
    endfunction

    function void drive_issue();
      if (issue_presented) return;
      iss_valid_i = 1'b0;
      if (issue_queue.size() == 0) return;
      if (cycle + 1 < last_issue_edge + 1 + issue_queue[0].gap) return;
      if (issue_queue[0].auto_tag) begin
        int tag;

        tag = allocate_tag();
        if (tag < 0) return;
        issue_queue[0].op.tag = 8'(tag);
      end
      if (operation_kind(issue_queue[0].op) == KIND_LOAD) begin
        int entry;

        if (issue_queue[0].auto_entry) begin
          entry = allocate_entry();
          if (entry < 0) return;
          issue_queue[0].op.entry = 3'(entry);
        end
        entry = int'(issue_queue[0].op.entry);
        if (entry_allocated[entry] && !(issue_queue[0].share_entry && !entry_deferred[entry])) return;
        issue_queue[0].op.epoch = entry_next_epoch[entry];
      end
      iss_valid_i = 1'b1;
      iss_op_i = 64'(issue_queue[0].op);
      issue_presented = 1'b1;
    endfunction

    function void schedule_beats(issue_item_t item);
      int nbeats;
      int order [8];
      int base;

      nbeats = beat_count(item.op);
      if (item.order == ORDER_NONE) return;
      for (int b = 0; b < nbeats; b++) order[b] = b;
      case (item.order)
        ORDER_SWAPPED: begin
          if (nbeats > 1) begin
            order[0] = 1;
            order[1] = 0;
          end
        end
        ORDER_REVERSED: begin
          for (int b = 0; b < nbeats; b++) order[b] = nbeats - 1 - b;
        end
        ORDER_RANDOM: begin
          for (int b = nbeats - 1; b > 0; b--) begin
            int j;
            int t;

            j = random_range(0, b);
            t = order[b];
            order[b] = order[j];
            order[j] = t;
          end
        end
        default: ;
      endcase
      base = cycle + item.start_delay;
      for (int i = 0; i < nbeats; i++) begin
        load_beat_t beat;

        beat.tag = {item.op.epoch, item.op.entry};
        beat.beat = 3'(order[i]);
        beat.data = load_beat_data(item.memory, order[i]);
        beat.not_before = base;
        if (item.order == ORDER_STALLED && i >= 4) beat.not_before = base + item.stall;
        beat_queue.push_back(beat);
      end
    endfunction

    function void issue_accepted();
      issue_item_t item;
      operation_t op;
      outstanding_t record;
      int serial;
      int tag;

      item = issue_queue.pop_front();
      issue_presented = 1'b0;
      op = operation_t'(iss_op_i);
      serial = next_serial++;
      accepted_ops++;
      tag = int'(op.tag);
      last_issue_edge = cycle;
      last_progress = cycle;

      if (!check(!outstanding.exists(tag))) begin
        report($sformatf("bench reused tag %0d while it was outstanding", tag));
      end
      record.serial = serial;
      record.kind = operation_kind(op);
      record.op = op;
      record.summary = '0;
      record.summary.known = 1'b1;
      record.words_left = 0;
      record.beats_left = 0;
      record.issue_edge = cycle;
      record.last_write_edge = -1;
      record.last_beat_edge = -1;
      record.measure = item.measure;
      if (item.measure) measured_acceptances.push_back(cycle);

      case (record.kind)
        KIND_ARITH: begin
          int writes;

          if (macros_off) begin
            record.summary.known = 1'b0;
          end else begin
            record.summary = execute_arith(op, serial, writes);
            record.words_left = writes;
          end
        end
        KIND_LOAD: begin
          load_track_t track;
          int entry;

          entry = int'(op.entry);
          last_load_tag = {op.epoch, op.entry};
          accepted_load_tags.push_back({op.epoch, op.entry});
          accepted_load_serials.push_back(serial);
          if (entry_allocated[entry]) begin
            entry_deferred[entry] = 1'b1;
            deferred_serial[entry] = serial;
            deferred_epoch[entry] = op.epoch;
            deferred_beats[entry] = beat_count(op);
          end else begin
            entry_allocated[entry] = 1'b1;
            entry_epoch[entry] = op.epoch;
            entry_serial[entry] = serial;
            entry_beats[entry] = beat_count(op);
            entry_received[entry] = 8'd0;
          end
          entry_next_epoch[entry] = !op.epoch;
          if (macros_off) begin
            schedule_beats(item);
            record.words_left = 0;
            outstanding[tag] = record;
            serial_tag[serial] = tag;
            last_tag = tag;
            return;
          end
          record.words_left = execute_load(op, serial, item.memory);
          track.nbeats = beat_count(op);
          track.vd = int'(op.vd);
          track.issue_edge = cycle;
          track.number = accepted_ops;
          track.dispatch_earliest = cycle + 1;
          track.dispatch_latest = -1;
          for (int b = 0; b < 8; b++) begin
            track.taken_edge[b] = -1;
            track.write_edge[b] = -1;
            track.words_left[b] = 0;
          end
          for (int j = 0; j < 4; j++) begin
            for (int p = 0; p < 8; p++) begin
              foreach (expected_writes[j][op.vd][p][i]) begin
                if (expected_writes[j][op.vd][p][i].serial == serial) track.words_left[p]++;
              end
            end
          end
          load_track[serial] = track;
          schedule_beats(item);
        end
        KIND_STORE: begin
          record.beats_left = execute_store(op, serial);
          if (macros_off) begin
            for (int i = expected_store_beats.size() - record.beats_left; i < expected_store_beats.size(); i++) begin
              expected_store_beats[i].known = '0;
            end
          end
        end
        default: ;
      endcase
      outstanding[tag] = record;
      serial_tag[serial] = tag;
      last_tag = tag;
    endfunction

    // LOAD PORT
    function void drive_beat();
      if (beat_presented) return;
      ld_valid_i = 1'b0;
      if (beat_queue.size() == 0) return;
      if (beat_queue[0].not_before > cycle) return;
      ld_valid_i = 1'b1;
      ld_tag_i = beat_queue[0].tag;
      ld_beat_i = beat_queue[0].beat;
      ld_data_i = beat_queue[0].data;
      beat_presented = 1'b1;
    endfunction

    function void beat_taken();
      int entry;
      int beat;
      bit epoch;

      void'(beat_queue.pop_front());
      beat_presented = 1'b0;
      entry = int'(ld_tag_i[2:0]);
      epoch = ld_tag_i[3];
      beat = int'(ld_beat_i);
      if (!entry_allocated[entry] || entry_epoch[entry] != epoch || beat >= entry_beats[entry] ||
          entry_received[entry][beat]) begin
        expected_drops++;
        return;
      end
      entry_received[entry][beat] = 1'b1;
      if (load_track.exists(entry_serial[entry])) load_track[entry_serial[entry]].taken_edge[beat] = cycle;
    endfunction

    // STORE PORT
    function void drive_store_ready();
      if (store_hold || (store_hold_at >= 0 && store_beats_seen >= store_hold_at)) st_ready_i = 1'b0;
      else st_ready_i = random_chance(store_ready_percent);
    endfunction

    function void store_beat_seen();
      store_beat_t expected;
      int tag;

      store_beats_seen++;
      if (in_core_reset(cycle)) return;
      if (!check(expected_store_beats.size() != 0)) begin
        report($sformatf("unexpected store beat tag %0d index %0d", sampled_st_tag, sampled_st_index));
        return;
      end
      expected = expected_store_beats.pop_front();
      if (!check(sampled_st_tag == expected.tag && sampled_st_index == expected.index &&
                 sampled_st_last == expected.last && sampled_st_mask == expected.mask)) begin
        report($sformatf("store beat tag %0d index %0d last %0d mask %b, expected tag %0d index %0d last %0d mask %b",
                         sampled_st_tag, sampled_st_index, sampled_st_last, sampled_st_mask, expected.tag,
                         expected.index, expected.last, expected.mask));
      end
      for (int k = 0; k < 8; k++) begin
        logic [31:0] seen;
        logic [31:0] wanted;

        if (!expected.mask[k] || !expected.known[k]) continue;
        seen = sampled_st_data[32 * k +: 32];
        wanted = expected.data[32 * k +: 32];
        if (!check(seen == wanted || (expected.zero_allowed[k] && seen == 32'd0))) begin
          report($sformatf("store tag %0d beat %0d element %0d is %h, expected %h", expected.tag, expected.index, k,
                           seen, wanted));
        end
      end
      tag = int'(expected.tag);
      if (outstanding.exists(tag)) begin
        outstanding[tag].beats_left--;
        outstanding[tag].last_beat_edge = cycle;
      end
    endfunction

    // A store beat that is not taken stays on the port unchanged.
    logic held_store_valid = 1'b0;
    logic [275:0] held_store_beat = '0;

    function void store_hold_rule();
      logic [275:0] beat;

      beat = {sampled_st_tag, sampled_st_index, sampled_st_last, sampled_st_mask, sampled_st_data};
      if (held_store_valid && !in_core_reset(cycle)) begin
        if (!check(sampled_st_valid && beat == held_store_beat)) begin
          report($sformatf("store beat tag %0d index %0d withdrawn or changed before st_ready_i took it",
                           held_store_beat[275:268], held_store_beat[267:265]));
        end
      end
      held_store_valid = sampled_st_valid && !st_ready_i;
      held_store_beat = beat;
    endfunction

    // COMPLETION PORT
    function void completion_seen();
      int tag;
      outstanding_t record;

      if (in_core_reset(cycle)) return;
      completions++;
      last_completion_edge = cycle - 1;     // the pulse sampled for this edge began at the one before
      tag = int'(sampled_cpl_tag);
      if (!check(outstanding.exists(tag))) begin
        report($sformatf("completion of tag %0d, which is not outstanding", tag));
        return;
      end
      record = outstanding[tag];
      last_progress = cycle;
      if (record.kind == KIND_ARITH && record.summary.known) begin
        if (!check(sampled_exc_fault == record.summary.fault && sampled_exc_elem == record.summary.elem &&
                   sampled_exc_flags == record.summary.flags)) begin
          report($sformatf("tag %0d (operation %0d, vl %0d) reported fault %0d element %0d flags %b, expected fault %0d element %0d flags %b",
                           tag, record.serial, vector_length(record.op), sampled_exc_fault, sampled_exc_elem,
                           sampled_exc_flags, record.summary.fault, record.summary.elem, record.summary.flags));
        end
      end else if (record.kind != KIND_ARITH) begin
        if (!check(sampled_exc_fault == 1'b0 && sampled_exc_elem == 6'd0 && sampled_exc_flags == 5'd0)) begin
          report($sformatf("tag %0d (not arithmetic) reported fault %0d element %0d flags %b", tag, sampled_exc_fault,
                           sampled_exc_elem, sampled_exc_flags));
        end
      end
      if (!check(record.words_left == 0 && record.last_write_edge < cycle)) begin
        report($sformatf("tag %0d (operation %0d) completed with %0d bank writes missing (last write at edge %0d)", tag,
                         record.serial, record.words_left, record.last_write_edge));
      end
      if (record.kind == KIND_STORE) begin
        if (!check(record.beats_left == 0 && record.last_beat_edge < cycle)) begin
          report($sformatf("store tag %0d completed with %0d beats not accepted", tag, record.beats_left));
        end
      end
      if (record.kind == KIND_LOAD) begin
        if (load_track.exists(record.serial)) load_latency(record.serial);
        if (verbose && load_track.exists(record.serial)) begin
          string table_text;

          table_text = "";
          for (int b = 0; b < load_track[record.serial].nbeats; b++) begin
            table_text = {table_text, $sformatf(" %0d:%0d/%0d", b, load_track[record.serial].taken_edge[b],
                                                load_track[record.serial].write_edge[b])};
          end
          $display("LOAD operation %0d v%0d issued %0d completed %0d beats taken/written:%s", record.serial,
                   record.op.vd, record.issue_edge, cycle, table_text);
        end
        begin
          int entry;

          entry = int'(record.op.entry);
          if (!entry_deferred[entry] || deferred_serial[entry] != record.serial) entry_allocated[entry] = 1'b0;
          if (entry_deferred[entry] && deferred_serial[entry] != record.serial) begin
            entry_deferred[entry] = 1'b0;
            entry_allocated[entry] = 1'b1;
            entry_epoch[entry] = deferred_epoch[entry];
            entry_serial[entry] = deferred_serial[entry];
            entry_beats[entry] = deferred_beats[entry];
            entry_received[entry] = 8'd0;
          end
        end
        if (load_track.exists(record.serial)) beat0_write_edge[record.serial] = load_track[record.serial].write_edge[0];
        load_track.delete(record.serial);
      end
      if (record.measure) measured_completions.push_back(cycle);
      serial_tag.delete(record.serial);
      outstanding.delete(tag);
    endfunction

    // RESET RULES
    function void reset_rules();
      bool_check_ready("core_rst_n", cycle >= core_reset_low_edge + 1 && cycle <= core_reset_release_edge + 2);
      bool_check_ready("s_axi_aresetn", cycle >= 2 * axi_reset_low_edge + 4 && cycle <= 2 * axi_reset_release_edge + 2);
      if (cycle >= core_reset_low_edge + 3 && cycle <= core_reset_release_edge + 1) begin
        if (!check(!sampled_cpl_valid && !sampled_st_valid)) begin
          report($sformatf("cpl_valid_o %0d st_valid_o %0d during core reset", sampled_cpl_valid, sampled_st_valid));
        end
      end
    endfunction

    function void bool_check_ready(string name, bit active);
      if (!active) return;
      if (!check(!sampled_iss_ready && !sampled_ld_ready)) begin
        report($sformatf("iss_ready_o %0d ld_ready_o %0d during %s or its pipeline", sampled_iss_ready, sampled_ld_ready,
                         name));
      end
    endfunction

    // ISSUE PORT AT AN AXI4-LITE RESET
    // Counts the operations offered in the first core cycle of aa + 1, right after a cycle with iss_ready_o
    // high. That cycle begins at the core edge of the AXI edge that first samples s_axi_aresetn low.
    int axi_reset_waiting_operations = 0;
    logic previous_iss_ready = 1'b0;

    function void axi_reset_issue_monitor();
      if (cycle == 2 * axi_reset_low_edge + 1 && iss_valid_i && previous_iss_ready) axi_reset_waiting_operations++;
      previous_iss_ready = sampled_iss_ready;
    endfunction

    function void core_reset_begin();
      foreach (outstanding[tag]) begin
        operation_t op;

        op = outstanding[tag].op;
        if (outstanding[tag].kind == KIND_ARITH || outstanding[tag].kind == KIND_LOAD) begin
          for (int e = 0; e < vector_length(op); e++) register_known[op.vd][e] = 1'b0;
        end
      end
      outstanding.delete();
      serial_tag.delete();
      load_track.delete();
      expected_writes_clear();
      expected_store_beats.delete();
      issue_queue.delete();
      issue_presented = 1'b0;
      iss_valid_i = 1'b0;
      for (int i = 0; i < 8; i++) begin
        entry_allocated[i] = 1'b0;
        entry_deferred[i] = 1'b0;
      end
      expected_drops = 0;
      ops_done_base = completions;
      accepted_ops = 0;
      dispatched_least = 0;
      dispatched_most = 0;
    endfunction

    // CORE TICK
    function void core_tick();
      cycle++;
      if (cycle >= trace_from && cycle <= trace_to) begin
        $display("TRACE %0d rst %b/%b iss %b/%b %h ld %b/%b %h.%0d st %b/%b %0d.%0d cpl %b %0d axi edge %0d", cycle,
                 core_rst_n, s_axi_aresetn, iss_valid_i, sampled_iss_ready, iss_op_i[15:0], ld_valid_i, sampled_ld_ready,
                 ld_tag_i, ld_beat_i, sampled_st_valid, st_ready_i, sampled_st_tag, sampled_st_index, sampled_cpl_valid,
                 sampled_cpl_tag, axi_edge);
      end
      process_write_records();
      axi_reset_issue_monitor();
      dispatch_bounds();

      if (iss_valid_i && sampled_iss_ready) issue_accepted();
      if (ld_valid_i && sampled_ld_ready) beat_taken();
      if (sampled_st_valid && st_ready_i) store_beat_seen();
      store_hold_rule();
      if (sampled_cpl_valid) completion_seen();
      bist_timing();
      reset_rules();

      if (core_rst_n && core_reset_request) begin
        core_reset_low_edge = cycle + 1;
        core_window_start = cycle + 1;
        core_reset_release_edge = 1000000000;
        core_window_end = 1000000000;
        core_reset_begin();
      end
      if (!core_rst_n && !core_reset_request) begin
        core_reset_release_edge = cycle + 1;
        core_window_end = cycle + 12;
      end
      core_rst_n = !core_reset_request;
      axi_phase_i = (cycle % 2 == 0);

      drive_issue();
      drive_beat();
      drive_store_ready();
    endfunction


    // AXI TICK
    // A write response or read data that is not taken stays on the port unchanged.
    logic held_b_valid = 1'b0;
    logic [1:0] held_b_response = '0;
    logic held_r_valid = 1'b0;
    logic [33:0] held_r_beat = '0;

    function void axi_hold_rule();
      bit in_reset;

      in_reset = axi_edge >= axi_reset_low_edge && axi_edge <= axi_reset_release_edge + 1;
      if (held_b_valid && !in_reset) begin
        if (!check(sampled_bvalid && sampled_bresp == held_b_response)) report("write response withdrawn before s_axi_bready");
      end
      if (held_r_valid && !in_reset) begin
        if (!check(sampled_rvalid && {sampled_rresp, sampled_rdata} == held_r_beat)) begin
          report("read data withdrawn or changed before s_axi_rready");
        end
      end
      held_b_valid = sampled_bvalid && !s_axi_bready;
      held_b_response = sampled_bresp;
      held_r_valid = sampled_rvalid && !s_axi_rready;
      held_r_beat = {sampled_rresp, sampled_rdata};
    endfunction

    function void axi_tick();
      axi_edge++;
      axi_hold_rule();
      if (axi_edge >= axi_reset_low_edge + 3 && axi_edge <= axi_reset_release_edge + 1) begin
        if (!check(!sampled_awready && !sampled_wready && !sampled_arready && !sampled_bvalid && !sampled_rvalid)) begin
          report($sformatf("AXI4-Lite slave ready or valid high during s_axi_aresetn: aw %0d w %0d ar %0d b %0d r %0d",
                           sampled_awready, sampled_wready, sampled_arready, sampled_bvalid, sampled_rvalid));
        end
      end
      if (s_axi_aresetn && axi_reset_request) begin
        axi_reset_low_edge = axi_edge + 1;
        axi_reset_release_edge = 1000000000;
        configuration_reset();
      end
      if (!s_axi_aresetn && !axi_reset_request) axi_reset_release_edge = axi_edge + 1;
      s_axi_aresetn = !axi_reset_request;
    endfunction



    // AXI PHASE MONITOR
    // The slave runs on axi_clk, so its outputs may change only at the master's rising edges.
    bit phase_monitor = 1'b0;
    int phase_changes = 0;

    function void axi_output_changed();
      longint picoseconds;
      longint half_ps;

      if (phase_monitor) begin
        realtime stamp;

        stamp = $realtime;
        picoseconds = longint'(stamp * 1000.0);
        half_ps = longint'(half_time * 1000.0);
        phase_changes++;
        if (!check(picoseconds >= 3 * half_ps && (picoseconds - 3 * half_ps) % (4 * half_ps) == 0)) begin
          report($sformatf("AXI4-Lite output changed at %0d ps, which is not a rising edge of the master clock",
                           picoseconds));
        end
      end
    endfunction

    // AXI MASTER
    task axi_write_timed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                   input int address_delay, input int data_delay, input int response_delay,
                                   output logic [1:0] response);
      bit address_done;
      bit data_done;
      int waited;

      address_done = 1'b0;
      data_done = 1'b0;
      waited = 0;
      response = 2'bxx;
      next_axi_tick();
      forever begin
        s_axi_awvalid = !address_done && address_delay <= 0;
        s_axi_awaddr = address;
        s_axi_wvalid = !data_done && data_delay <= 0;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_bready = address_done && data_done && response_delay <= 0;
        next_axi_tick();
        if (sampled_bvalid && !(address_done && data_done)) begin
          void'(check(1'b0));
          report($sformatf("write response to %h before its address and data were both taken", address));
        end
        if (s_axi_bready && sampled_bvalid) begin
          response = sampled_bresp;
          break;
        end
        if (s_axi_awvalid && sampled_awready) address_done = 1'b1;
        if (s_axi_wvalid && sampled_wready) data_done = 1'b1;
        address_delay--;
        data_delay--;
        if (address_done && data_done) response_delay--;
        waited++;
        if (waited > 400) begin
          void'(check(1'b0));
          report($sformatf("write to %h did not complete", address));
          break;
        end
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
    endtask

    task axi_read_timed(input logic [11:0] address, input int response_delay, output logic [31:0] data,
                                  output logic [1:0] response);
      bit address_done;
      int waited;

      address_done = 1'b0;
      waited = 0;
      data = 'x;
      response = 2'bxx;
      next_axi_tick();
      forever begin
        s_axi_arvalid = !address_done;
        s_axi_araddr = address;
        s_axi_rready = address_done && response_delay <= 0;
        next_axi_tick();
        if (sampled_rvalid && !address_done) begin
          void'(check(1'b0));
          report($sformatf("read data for %h before its address was taken", address));
        end
        if (s_axi_rready && sampled_rvalid) begin
          data = sampled_rdata;
          response = sampled_rresp;
          break;
        end
        if (s_axi_arvalid && sampled_arready) address_done = 1'b1;
        if (address_done) response_delay--;
        waited++;
        if (waited > 400) begin
          void'(check(1'b0));
          report($sformatf("read of %h did not complete", address));
          break;
        end
      end
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
    endtask

    task axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
      axi_write_timed(address, data, 4'hF, 0, 0, 0, response);
    endtask

    task axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
      axi_read_timed(address, 0, data, response);
    endtask

    task expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                               input string what);
      logic [31:0] data;
      logic [1:0] response;

      axi_read(address, data, response);
      if (!check(response == RESP_OKAY && (data & mask) == (expected & mask))) begin
        report($sformatf("%s: read %h gave %h response %b, expected %h (mask %h) OKAY", what, address, data, response,
                         expected, mask));
      end
    endtask

    task expect_slverr_read(input logic [11:0] address, input string what);
      logic [31:0] data;
      logic [1:0] response;

      axi_read(address, data, response);
      if (!check(response == RESP_SLVERR && data == 32'd0)) begin
        report($sformatf("%s: read %h gave %h response %b, expected 0 SLVERR", what, address, data, response));
      end
    endtask

    task expect_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected,
                                input string what);
      logic [1:0] response;

      axi_write(address, data, response);
      if (!check(response == expected)) begin
        report($sformatf("%s: write %h to %h gave response %b, expected %b", what, data, address, response, expected));
      end
    endtask

    // CONFIGURATION
    // Configuration is written only while no operation waits or runs, since an operation copies it at dispatch.
    task configure(input logic [11:0] address, input logic [31:0] data);
      logic [1:0] response;

      wait_quiet();
      axi_write(address, data, response);
      if (!check(response == RESP_OKAY)) report($sformatf("configuration write %h to %h refused", data, address));
      shadow_write(address, data, 4'hF);
    endtask

    function void shadow_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] old;
      logic [31:0] merged;

      case (address)
        ADDRESS_ROUND: old = {30'd0, round_mode};
        ADDRESS_EXC_ENABLE: old = {27'd0, exception_enable};
        default: begin
          if (address >= ADDRESS_PATTERN + 4 && address < ADDRESS_PATTERN + 32 && address[1:0] == 2'b00) begin
            old = {8'd0, pattern_table[(address - ADDRESS_PATTERN) / 4]};
          end else begin
            return;
          end
        end
      endcase
      merged = old;
      for (int i = 0; i < 4; i++) begin
        if (strobe[i]) merged[8 * i +: 8] = data[8 * i +: 8];
      end
      case (address)
        ADDRESS_ROUND: round_mode = merged[1:0];
        ADDRESS_EXC_ENABLE: exception_enable = merged[4:0];
        default: pattern_table[(address - ADDRESS_PATTERN) / 4] = merged[23:0];
      endcase
    endfunction

    // MACRO CLOCK EDGES
    function longint macro_read_edges(bit lanes_only);
      longint total;

      total = 0;
      for (int m = 0; m < vfu_observe_pkg::macro_path.size(); m++) begin
        macro_learn(m);
        if (lanes_only && macro_lane[m] < 0) continue;
        total += vfu_observe_pkg::read_clock_edges[m];
      end
      return total;
    endfunction

    function longint macro_write_edges();
      longint total;

      total = 0;
      for (int m = 0; m < vfu_observe_pkg::macro_path.size(); m++) total += vfu_observe_pkg::write_clock_edges[m];
      return total;
    endfunction

    // SEQUENCING
    task wait_cycles(input int count);
      repeat (count) next_core_tick();
    endtask

    task wait_axi_cycles(input int count);
      repeat (count) next_axi_tick();
    endtask

    function bit quiet();
      return issue_queue.size() == 0 && !issue_presented && outstanding.size() == 0 && beat_queue.size() == 0 &&
             expected_store_beats.size() == 0;
    endfunction

    task wait_quiet(input int limit = 20000);
      int waited;

      waited = 0;
      while (!quiet()) begin
        next_core_tick();
        waited++;
        if (waited > limit) begin
          void'(check(1'b0));
          report($sformatf("unit did not go quiet: %0d queued, %0d outstanding, %0d beats, %0d store beats pending",
                           issue_queue.size(), outstanding.size(), beat_queue.size(), expected_store_beats.size()));
          finish_run();
        end
      end
    endtask

    task wait_issued();
      while (issue_queue.size() != 0 || issue_presented) next_core_tick();
    endtask

    function issue_item_t new_item(operation_t op, int gap = 0);
      issue_item_t item;

      item.op = op;
      item.gap = gap;
      item.auto_tag = 1'b1;
      item.auto_entry = 1'b1;
      item.memory = '0;
      item.order = ORDER_IN_ORDER;
      item.start_delay = 4;
      item.stall = 0;
      item.measure = 1'b0;
      item.share_entry = 1'b0;
      return item;
    endfunction

    function void push_op(operation_t op, int gap = 0);
      issue_queue.push_back(new_item(op, gap));
    endfunction

    function void push_load(int vd, int vl, int pattern, logic [2047:0] memory, int order = ORDER_IN_ORDER,
                            int start_delay = 4, int gap = 0);
      issue_item_t item;

      item = new_item(make_load(vd, vl, pattern), gap);
      item.memory = memory;
      item.order = order;
      item.start_delay = start_delay;
      issue_queue.push_back(item);
    endfunction

    function void push_store(int vs, int vl, int pattern = 0, int gap = 0);
      issue_queue.push_back(new_item(make_store(vs, vl, pattern), gap));
    endfunction

    function void push_raw_beat(logic [3:0] tag, int beat, logic [255:0] data, int not_before);
      load_beat_t item;

      item.tag = tag;
      item.beat = 3'(beat);
      item.data = data;
      item.not_before = not_before;
      beat_queue.push_back(item);
    endfunction

    // Loads every register with fresh data, in order, so that every later operand is known.
    task load_all_registers(input int format_mix);
      for (int v = 0; v < 32; v++) push_load(v, 64, 0, random_vector(format_mix), ORDER_IN_ORDER, 2);
      wait_quiet();
    endtask

    task store_all_registers();
      for (int v = 0; v < 32; v++) push_store(v, 64);
      wait_quiet();
    endtask

    task core_reset_pulse(input int length);
      core_reset_request = 1'b1;
      wait_cycles(length);
      core_reset_request = 1'b0;
    endtask

    task axi_reset_pulse(input int length);
      axi_reset_request = 1'b1;
      wait_axi_cycles(length);
      axi_reset_request = 1'b0;
    endtask

    task wait_ready(input int limit, input string what);
      int waited;

      waited = 0;
      while (!(sampled_iss_ready && sampled_ld_ready) && waited < limit) begin
        next_core_tick();
        waited++;
      end
      if (!check(sampled_iss_ready && sampled_ld_ready)) begin
        report($sformatf("iss_ready_o and ld_ready_o not high %0d cycles after %s", limit, what));
      end
    endtask

    // Both resets from power-up, then the identification registers.
    task start_run();
      logic [31:0] data;
      logic [1:0] response;

      core_reset_request = 1'b1;
      axi_reset_request = 1'b1;
      wait_cycles(16);
      core_reset_request = 1'b0;
      next_axi_tick();
      axi_reset_request = 1'b0;
      wait_ready(40, "power-up reset");
      wait_axi_cycles(4);
      phase_monitor = 1'b1;

      if (!check(vfu_observe_pkg::macro_path.size() == MACROS)) begin
        report($sformatf("%0d SRAM macros registered with the observation package, expected %0d",
                         vfu_observe_pkg::macro_path.size(), MACROS));
      end
      for (int m = 0; m < vfu_observe_pkg::macro_path.size(); m++) macro_learn(m);

      axi_read(ADDRESS_CONFIG, data, response);
      if (!check(response == RESP_OKAY)) report("CONFIG read refused");
      madd_pipes = int'(data[3:0]);
      if (!check(madd_pipes == 1 || madd_pipes == 2)) report($sformatf("CONFIG gives %0d multiply-add pipes", madd_pipes));
    endtask

    // Every run ends idle: after the last completion the macros must see no clock edge.
    task idle_check(input int settle, input int length);
      int edges_before;

      wait_quiet();
      wait_cycles(settle);
      edges_before = vfu_observe_pkg::idle_clock_edges;
      vfu_observe_pkg::expect_idle = 1'b1;
      for (int i = 0; i < length; i++) begin
        next_core_tick();
        if (!check(!sampled_cpl_valid && !sampled_st_valid && sampled_iss_ready && sampled_ld_ready)) begin
          report("outputs not quiet while idle");
        end
      end
      vfu_observe_pkg::expect_idle = 1'b0;
      if (!check(vfu_observe_pkg::idle_clock_edges == edges_before)) begin
        report($sformatf("%0d SRAM clock edges while idle, first on %s", vfu_observe_pkg::idle_clock_edges - edges_before,
                         vfu_observe_pkg::macro_path[vfu_observe_pkg::idle_first_macro]));
      end
    endtask

    task check_counters(input string what);
      logic [31:0] data;
      logic [1:0] response;
      int expected_done;

      wait_quiet();
      expected_done = completions - ops_done_base;
      axi_read(ADDRESS_OPS_DONE, data, response);
      if (!check(response == RESP_OKAY && data == 32'(expected_done))) begin
        report($sformatf("%s: OPS_DONE %0d response %b, expected %0d", what, data, response, expected_done));
      end
      axi_read(ADDRESS_DROPPED_BEATS, data, response);
      if (!check(response == RESP_OKAY && data == 32'(expected_drops > 65535 ? 65535 : expected_drops))) begin
        report($sformatf("%s: DROPPED_BEATS %0d response %b, expected %0d", what, data, response, expected_drops));
      end
    endtask

    task finish_run();
      int leftover;

      leftover = 0;
      for (int j = 0; j < 4; j++) begin
        for (int v = 0; v < 32; v++) begin
          for (int p = 0; p < 8; p++) leftover += expected_writes[j][v][p].size();
        end
      end
      if (!check(leftover == 0)) report($sformatf("%0d expected bank writes never seen", leftover));
      $display("RESULT test=%s cycles=%0d checks=%0d errors=%0d completions=%0d load_latency_checks=%0d",
               test_name, cycle, checks, errors, completions, latency_checks);
      $display("FIGURE cycles %0d", cycle);
      $display("FIGURE checks %0d", checks);
      if (errors == 0 && checks > 0) $display("BENCH PASS");
      else $display("BENCH FAIL (%0d of %0d checks failed)", errors, checks);
      $finish(0);
    endtask

    // RUN: WORKLOAD
    // Back-to-back multiply-adds on independent registers, whose operands sit in three different banks at
    // every slot, with a load streaming into other registers on every lane at one beat per cycle.
    task test_workload();
      int destinations [8] = '{3, 7, 11, 15, 19, 23, 27, 31};
      int load_registers [12] = '{16, 17, 18, 20, 21, 22, 24, 25, 26, 28, 29, 30};
      int count;
      int first;
      int last;
      real rate;
      int interval;

      count = 48;
      cycle_limit = 8000;
      start_run();
      $display("FIGURE madd_pipes_per_lane %0d", madd_pipes);
      interval = 16 / madd_pipes;

      for (int v = 0; v < 32; v++) push_load(v, 64, 0, random_vector((v / 4) % 2), ORDER_IN_ORDER, 2);
      wait_quiet();
      wait_cycles(8);

      $display("FIGURE workload_start_ns %0.3f", $realtime);
      measured_completions.delete();
      for (int i = 0; i < count; i++) begin
        issue_item_t item;
        int group;

        group = i % 4;
        item = new_item(make_arith(OPCODE_VMADD, 1'(group % 2), destinations[i % 8], 4 * group, 4 * group + 1,
                                   4 * group + 2, 64));
        item.measure = 1'b1;
        issue_queue.push_back(item);
          for (int k = 0; k < interval / 8; k++) begin
          push_load(load_registers[(i * (interval / 8) + k) % 12], 64, 0, random_vector(i % 2), ORDER_IN_ORDER,
                    3 * interval);
        end
      end
      wait_quiet();
      $display("FIGURE workload_end_ns %0.3f", $realtime);

      // rate over whole dispatch intervals
      if (!check(measured_completions.size() == count)) begin
        report($sformatf("%0d of %0d measured multiply-adds completed", measured_completions.size(), count));
      end else begin
        first = 8;
        last = count - 8;
        rate = 64.0 * (last - first) / real'(measured_completions[last] - measured_completions[first]);
        $display("FIGURE madds_per_cycle %0.2f", rate);
        $display("FIGURE workload_dispatch_interval %0.2f",
                 real'(measured_completions[last] - measured_completions[first]) / (last - first));
        if (!check(rate > 4.0 * madd_pipes - 0.005)) begin
          report($sformatf("madds_per_cycle %0.3f, expected %0d (4 x MADD_PIPES)", rate, 4 * madd_pipes));
        end
      end
      print_load_latency();
      if (!check(latency_checks >= count * interval)) report($sformatf("only %0d load beats measured", latency_checks));

      for (int i = 0; i < 8; i++) push_store(destinations[i], 64);
      for (int i = 0; i < 12; i++) push_store(load_registers[i], 64);
      check_counters("workload");
      idle_check(24, 64);
    endtask

    // RUN: IDLE
    task test_idle();
      cycle_limit = 6000;
      start_run();
      wait_cycles(24);
      $display("FIGURE idle_start_ns %0.3f", $realtime);
      idle_check(0, 2000);
      $display("FIGURE idle_end_ns %0.3f", $realtime);

      // the unit must return to the same state after work
      for (int v = 0; v < 4; v++) push_load(v, 64, 0, random_vector(0), ORDER_IN_ORDER, 2);
      push_op(make_arith(OPCODE_VMADD, 1'b0, 5, 0, 1, 2, 64));
      push_store(5, 64);
      wait_quiet();
      idle_check(24, 400);
      check_counters("idle");

      // capture mode holds every macro off, with work under way, and the registers keep their contents
      push_load(6, 64, 0, random_vector(1), ORDER_IN_ORDER, 2);
      push_load(7, 64, 0, random_vector(0), ORDER_IN_ORDER, 2);
      push_store(5, 64);
      wait_quiet();
      wait_cycles(8);
      capture_mode_work();
      for (int v = 0; v < 8; v++) push_store(v, 64);
      wait_quiet();
      check_counters("after capture mode");
      idle_check(24, 64);
    endtask

    task capture_mode_work();
      longint reads_before;
      longint writes_before;

      reads_before = macro_read_edges(1'b0);
      writes_before = macro_write_edges();
      test_mode = 1'b1;
      wait_cycles(2);
      macros_off = 1'b1;
      push_load(6, 64, 0, random_vector(0), ORDER_RANDOM, 2);
      push_op(make_arith(OPCODE_VMADD, 1'b0, 7, 0, 1, 2, 64));
      push_op(make_arith(OPCODE_VADD, 1'b1, 4, 6, 0, 7, 64));
      push_store(3, 64, 0);
      wait_quiet();
      wait_cycles(8);
      macros_off = 1'b0;
      if (!check(macro_read_edges(1'b0) == reads_before && macro_write_edges() == writes_before)) begin
        report($sformatf("%0d read and %0d write clock edges on the macros while test_mode was high",
                         macro_read_edges(1'b0) - reads_before, macro_write_edges() - writes_before));
      end
      test_mode = 1'b0;
      wait_cycles(4);
    endtask

    // RUN: SCALAR
    // Operations of vector length 1 touch lane 0 only, so no macro of lanes 1 to 3 may see a clock edge.
    task test_scalar();
      int unsigned read_before [MACROS];
      int unsigned write_before [MACROS];

      cycle_limit = 8000;
      start_run();
      for (int v = 0; v < 32; v++) push_load(v, 64, 0, random_vector(v % 2), ORDER_IN_ORDER, 2);
      wait_quiet();
      wait_cycles(24);
      for (int m = 0; m < vfu_observe_pkg::macro_path.size() && m < MACROS; m++) begin
        read_before[m] = vfu_observe_pkg::read_clock_edges[m];
        write_before[m] = vfu_observe_pkg::write_clock_edges[m];
      end

      $display("FIGURE scalar_start_ns %0.3f", $realtime);
      for (int i = 0; i < 240; i++) begin
        int choice;
        logic fmt;

        choice = random_range(0, 9);
        fmt = 1'(random_range(0, 1));
        if (choice < 6) begin
          push_op(make_arith(4'(random_range(0, 2)), fmt, random_range(0, 31), random_range(0, 31),
                             random_range(0, 31), random_range(0, 31), 1));
        end else if (choice < 8) begin
          push_load(random_range(0, 31), 1, 0, random_vector(fmt), ORDER_IN_ORDER, 6);
        end else begin
          push_store(random_range(0, 31), 1);
        end
      end
      wait_quiet();
      $display("FIGURE scalar_end_ns %0.3f", $realtime);

      for (int m = 0; m < vfu_observe_pkg::macro_path.size() && m < MACROS; m++) begin
        if (macro_lane[m] < 1) continue;
        if (!check(vfu_observe_pkg::read_clock_edges[m] == read_before[m] &&
                   vfu_observe_pkg::write_clock_edges[m] == write_before[m])) begin
          report($sformatf("scalar work clocked %s (%0d read and %0d write edges)", vfu_observe_pkg::macro_path[m],
                           vfu_observe_pkg::read_clock_edges[m] - read_before[m],
                           vfu_observe_pkg::write_clock_edges[m] - write_before[m]));
        end
      end
      for (int v = 0; v < 32; v++) push_store(v, 1);
      wait_quiet();
      store_all_registers();
      check_counters("scalar");
      idle_check(24, 64);
    endtask

    // RUN: ARITH
    typedef struct {
      logic [1:0] op;
      logic fmt;
      logic [1:0] rm;
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] c;
      logic [31:0] result;
      logic [4:0] flags;
    } directed_case_t;

    // Directed cases run 64 to a vector, grouped by operation, format and rounding mode. Each case is
    // compared with the reference model here, and the unit's results with the model by the bank monitor.
    task run_directed_cases(input string path);
      int file;
      int count;
      directed_case_t cases [$];
      string line;

      file = $fopen(path, "r");
      if (!check(file != 0)) begin
        report($sformatf("cannot open %s", path));
        return;
      end
      while (!$feof(file)) begin
        directed_case_t entry;
        int op;
        int fmt;
        int rm;
        int flags;

        line = "";
        void'($fgets(line, file));
        if (line.len() < 8 || line[0] == "#") continue;
        count = $sscanf(line, "%d %d %d %h %h %h %h %h", op, fmt, rm, entry.a, entry.b, entry.c, entry.result, flags);
        if (count != 8) continue;
        entry.op = 2'(op);
        entry.fmt = 1'(fmt);
        entry.rm = 2'(rm);
        entry.flags = 5'(flags);
        cases.push_back(entry);
      end
      $fclose(file);
      if (!check(cases.size() > 0)) report($sformatf("no cases read from %s", path));
      $display("NOTE directed cases read: %0d", cases.size());

      foreach (cases[i]) begin
        logic [36:0] reference;

        reference = vfu_model_pkg::madd_ref(cases[i].op, cases[i].fmt, cases[i].rm, cases[i].a, cases[i].b, cases[i].c);
        if (!check(reference == {cases[i].flags, cases[i].result})) begin
          report($sformatf("reference model gives %h flags %b for case %0d, the case file %h flags %b", reference[31:0],
                           reference[36:32], i, cases[i].result, cases[i].flags));
        end
      end

      // Operation 3 is a reserved issue opcode. The pipe treats it as VMADD, so its cases run as VMADD.
      for (int op = 0; op < 3; op++) begin
        for (int fmt = 0; fmt < 2; fmt++) begin
          for (int rm = 0; rm < 4; rm++) begin
            directed_case_t group [$];

            foreach (cases[i]) begin
              if ((cases[i].op == 2'(op) || (op == 0 && cases[i].op == 2'd3)) && cases[i].fmt == 1'(fmt) &&
                  cases[i].rm == 2'(rm)) group.push_back(cases[i]);
            end
            for (int start = 0; start < group.size(); start += 64) begin
              logic [2047:0] a;
              logic [2047:0] b;
              logic [2047:0] c;
              int vl;

              vl = group.size() - start;
              if (vl > 64) vl = 64;
              a = random_vector(fmt);
              b = random_vector(fmt);
              c = random_vector(fmt);
              for (int e = 0; e < vl; e++) begin
                a[32 * e +: 32] = group[start + e].a;
                b[32 * e +: 32] = group[start + e].b;
                c[32 * e +: 32] = group[start + e].c;
              end
              if (round_mode != 2'(rm)) configure(ADDRESS_ROUND, 32'(rm));
              push_load(20, 64, 0, a, ORDER_IN_ORDER, 2);
              push_load(21, 64, 0, b, ORDER_IN_ORDER, 2);
              push_load(22, 64, 0, c, ORDER_IN_ORDER, 2);
              push_op(make_arith(4'(op), 1'(fmt), 23, 20, 21, 22, vl));
              push_store(23, vl);
              wait_quiet();
              for (int e = 0; e < vl; e++) begin
                if (!check(register_value[23][e] == group[start + e].result)) begin
                  report($sformatf("directed case gives %h, expected %h", register_value[23][e],
                                   group[start + e].result));
                end
              end
            end
          end
        end
      end
    endtask

    // Sums that cancel to every depth, with both signs, and addends at every alignment, 64 to a vector so
    // that every element of every lane takes them.
    task cancellation_cases(input int count);
      for (int round = 0; round < count; round++) begin
        logic [2047:0] a;
        logic [2047:0] b;
        logic [2047:0] c;
        logic fmt;
        logic [3:0] opcode;

        fmt = 1'(round % 2);
        opcode = (round % 6 < 4) ? OPCODE_VMADD : OPCODE_VADD;
        if (round % 4 == 0) configure(ADDRESS_ROUND, 32'(random_range(0, 3)));
        for (int e = 0; e < 64; e++) begin
          logic [31:0] x;
          logic [31:0] y;
          logic [31:0] z;

          if (opcode == OPCODE_VMADD && random_chance(20)) shifted_operands(fmt, random_range(-30, 30), x, y, z);
          else cancellation_operands(fmt, opcode == OPCODE_VADD, random_chance(12), x, y, z);
          a[32 * e +: 32] = x;
          b[32 * e +: 32] = y;
          c[32 * e +: 32] = z;
        end
        push_load(24 + 4 * (round % 2), 64, 0, a, ORDER_IN_ORDER, 2);
        push_load(25 + 4 * (round % 2), 64, 0, b, ORDER_IN_ORDER, 2);
        push_load(26 + 4 * (round % 2), 64, 0, c, ORDER_IN_ORDER, 2);
        push_op(make_arith(opcode, fmt, 27 + 4 * (round % 2), 24 + 4 * (round % 2), 25 + 4 * (round % 2),
                           26 + 4 * (round % 2), 64));
        push_store(27 + 4 * (round % 2), 64);
      end
      wait_quiet();
    endtask

    // Cancellation that ends at every step, with the addend above and below the product, so that the leading
    // one is anticipated from both sides at every depth in every lane.
    task step_cases(input int count);
      for (int round = 0; round < count; round++) begin
        logic [2047:0] a;
        logic [2047:0] b;
        logic [2047:0] c;

        if (round % 12 == 0) configure(ADDRESS_ROUND, 32'((round / 12) % 4));
        for (int e = 0; e < 64; e++) begin
          logic [31:0] x;
          logic [31:0] y;
          logic [31:0] z;

          step_operands((3 * round + e / 8) % 24, 1'((e % 2) ^ ((round / 8) % 2)), x, y, z);
          a[32 * e +: 32] = x;
          b[32 * e +: 32] = y;
          c[32 * e +: 32] = z;
        end
        push_load(24 + 4 * (round % 2), 64, 0, a, ORDER_IN_ORDER, 2);
        push_load(25 + 4 * (round % 2), 64, 0, b, ORDER_IN_ORDER, 2);
        push_load(26 + 4 * (round % 2), 64, 0, c, ORDER_IN_ORDER, 2);
        push_op(make_arith(OPCODE_VMADD, 1'b0, 27 + 4 * (round % 2), 24 + 4 * (round % 2), 25 + 4 * (round % 2),
                           26 + 4 * (round % 2), 64));
      end
      wait_quiet();
    endtask

    // A single sticky bit below the guard, at every distance that the product's last place reaches. Whole
    // vectors under RUP and RDN show it in the rounded values. Scalar operations show it in inexact alone,
    // under every mode, since their flags and faulting element come from the one element.
    task lone_sticky_cases();
      configure(ADDRESS_EXC_ENABLE, 32'h08);
      for (int mode = 2; mode <= 3; mode++) begin
        configure(ADDRESS_ROUND, 32'(mode));
        for (int lift = 3; lift <= 19; lift += 8) begin
          logic [2047:0] a;
          logic [2047:0] b;
          logic [2047:0] c;

          for (int e = 0; e < 64; e++) begin
            logic [31:0] x;
            logic [31:0] y;
            logic [31:0] z;

            lone_sticky_operands(lift + e / 8, 1'(e % 2 == 0 || random_chance(50)), x, y, z);
            a[32 * e +: 32] = x;
            b[32 * e +: 32] = y;
            c[32 * e +: 32] = z;
          end
          push_load(24, 64, 0, a, ORDER_IN_ORDER, 2);
          push_load(25, 64, 0, b, ORDER_IN_ORDER, 2);
          push_load(26, 64, 0, c, ORDER_IN_ORDER, 2);
          push_op(make_arith(OPCODE_VMADD, 1'b0, 27, 24, 25, 26, 64));
          push_store(27, 64);
          wait_quiet();
        end
      end

      for (int mode = 0; mode < 4; mode++) begin
        configure(ADDRESS_ROUND, 32'(mode));
        for (int lift = 3; lift <= 26; lift++) begin
          for (int subtract = 0; subtract < 2; subtract++) begin
            logic [2047:0] a;
            logic [2047:0] b;
            logic [2047:0] c;
            logic [31:0] x;
            logic [31:0] y;
            logic [31:0] z;
            int base;

            lone_sticky_operands(lift, 1'(subtract), x, y, z);
            a = '0;
            b = '0;
            c = '0;
            a[31:0] = x;
            b[31:0] = y;
            c[31:0] = z;
            base = 4 * ((2 * lift + subtract) % 6);
            push_load(base, 1, 0, a, ORDER_IN_ORDER, 2);
            push_load(base + 1, 1, 0, b, ORDER_IN_ORDER, 2);
            push_load(base + 2, 1, 0, c, ORDER_IN_ORDER, 2);
            push_op(make_arith(OPCODE_VMADD, 1'b0, base + 3, base, base + 1, base + 2, 1));
          end
        end
        wait_quiet();
      end
    endtask

    task test_arith();
      cycle_limit = 40000;
      start_run();
      configure(ADDRESS_EXC_ENABLE, 32'h1F);
      run_directed_cases("tests/cases/arith_directed.txt");
      cancellation_cases(32);
      step_cases(48);
      lone_sticky_cases();
      configure(ADDRESS_EXC_ENABLE, 32'h1F);

      for (int batch = 0; batch < 8; batch++) begin
        int format_mix;

        configure(ADDRESS_ROUND, 32'(random_range(0, 3)));
        configure(ADDRESS_EXC_ENABLE, 32'(random_range(0, 31)));
        for (int k = 1; k < 8; k++) configure(ADDRESS_PATTERN + 12'(4 * k), 32'(random_permutation()));
        format_mix = batch % 3;
        for (int v = 0; v < 32; v++) begin
          if (batch == 0 || random_chance(40)) push_load(v, 64, random_range(0, 7), random_vector(format_mix),
                                                          ORDER_RANDOM, 3);
        end
        for (int i = 0; i < 40; i++) begin
          int choice;
          int vl;
          operation_t op;

          choice = random_range(0, 99);
          vl = random_chance(60) ? 64 : random_range(0, 127);
          if (choice < 80) begin
            op = make_arith(4'(random_range(0, 2)), 1'(random_range(0, 1)), random_range(0, 31), random_range(0, 31),
                            random_range(0, 31), random_range(0, 31), vl, random_chance(20), random_range(0, 7));
            push_op(op, random_chance(70) ? 0 : random_range(1, 6));
          end else if (choice < 84) begin
            op = make_arith(4'(random_range(3, 7)), 1'(random_range(0, 1)), random_range(0, 31), random_range(0, 31),
                            random_range(0, 31), random_range(0, 31), vl);
            if (random_chance(50)) op.opcode = 4'(random_range(10, 15));
            push_op(op);
          end else if (choice < 92) begin
            push_store(random_range(0, 31), vl, random_range(0, 7));
          end else begin
            push_load(random_range(0, 31), vl, random_range(0, 7), random_vector(format_mix), ORDER_RANDOM, 3);
          end
        end
        wait_quiet();
      end
      store_all_registers();
      check_counters("arith");
      idle_check(24, 64);
    endtask

    // RUN: CONFLICTS
    task test_conflicts();
      cycle_limit = 20000;
      start_run();
      for (int v = 0; v < 32; v++) push_load(v, 64, 0, random_vector(v % 2), ORDER_IN_ORDER, 2);
      wait_quiet();

      // operands in one bank at every slot
      push_op(make_arith(OPCODE_VMADD, 1'b0, 20, 1, 5, 9, 64));
      push_op(make_arith(OPCODE_VMADD, 1'b1, 21, 2, 2, 2, 64));
      push_op(make_arith(OPCODE_VMADD, 1'b0, 22, 3, 3, 7, 64));
      push_op(make_arith(OPCODE_VMADD, 1'b1, 23, 4, 8, 4, 64));
      push_op(make_arith(OPCODE_VADD, 1'b0, 24, 0, 13, 4, 64));
      push_op(make_arith(OPCODE_VMUL, 1'b1, 25, 8, 12, 30, 64));
      push_op(make_arith(OPCODE_VMADD, 1'b0, 26, 12, 16, 20, 37));
      push_op(make_arith(OPCODE_VMADD, 1'b1, 27, 5, 6, 5, 64, 1'b1, 0));
      push_op(make_arith(OPCODE_VMADD, 1'b0, 28, 6, 10, 14, 64, 1'b1, 0));
      wait_quiet();

      // results against load words in the same bank, at every phase
      for (int offset = 0; offset < 12; offset++) begin
        push_op(make_arith(OPCODE_VMADD, 1'(offset % 2), 3, 0, 1, 2, 64));
        push_load(7, 64, 0, random_vector(offset % 2), ORDER_IN_ORDER, 6 + offset);
        push_op(make_arith(OPCODE_VMADD, 1'(offset % 2), 11, 4, 5, 6, 64));
        push_load(15, 64, 0, random_vector(offset % 2), ORDER_IN_ORDER, offset);
        push_load(19, 64, 0, random_vector(offset % 2), ORDER_SWAPPED, 0);
        wait_quiet();
      end

      // operation boundaries: the next operation's first slots meet the last slots of the one before
      for (int i = 0; i < 24; i++) begin
        int va;
        int vl;

        va = (i * 3) % 16;
        vl = (i % 5 == 0) ? 8 * random_range(1, 8) : 64;
        push_op(make_arith(OPCODE_VMADD, 1'(i % 2), 16 + (i % 16), va, (va + 7) % 16, (va + 15) % 16, vl));
        if (i % 4 == 3) push_load(16 + ((i + 9) % 16), 64, 0, random_vector(i % 2), ORDER_IN_ORDER, 2);
      end
      wait_quiet();

      // routed B with loads streaming, rate reported only
      begin
        int interval;
        int count;
        real rate;

        interval = 16 / madd_pipes;
        count = 24;
        measured_completions.delete();
        for (int i = 0; i < count; i++) begin
          issue_item_t item;
          int group;

          group = i % 4;
          item = new_item(make_arith(OPCODE_VMADD, 1'(group % 2), 3 + 4 * (i % 4), 4 * group, 4 * group + 1,
                                     4 * group + 2, 64, 1'b1, i % 8));
          item.measure = 1'b1;
          issue_queue.push_back(item);
          for (int k = 0; k < interval / 8; k++) begin
            push_load(16 + (i * 2 + k) % 16, 64, 0, random_vector(i % 2), ORDER_IN_ORDER, 3 * interval);
          end
        end
        wait_quiet();
        if (check(measured_completions.size() == count)) begin
          rate = 64.0 * 16 / real'(measured_completions[20] - measured_completions[4]);
          $display("FIGURE routed_b_madds_per_cycle %0.2f", rate);
        end else begin
          report("routed-B multiply-adds did not complete");
        end
      end

      held_results(8);
      boundary_after_lost_write(16);
      held_short_results(32);
      adjacent_register_reads(48);

      // dense random stream, conflicts everywhere
      for (int i = 0; i < 60; i++) begin
        int choice;

        choice = random_range(0, 9);
        if (choice < 7) begin
          push_op(make_arith(4'(random_range(0, 2)), 1'(random_range(0, 1)), random_range(0, 31), random_range(0, 31),
                             random_range(0, 31), random_range(0, 31), random_chance(70) ? 64 : random_range(1, 64),
                             random_chance(15), 0));
        end else if (choice < 9) begin
          push_load(random_range(0, 31), 64, 0, random_vector(random_range(0, 1)), ORDER_IN_ORDER, 2);
        end else begin
          push_store(random_range(0, 31), 64);
        end
      end
      wait_quiet();
      print_load_latency();
      store_all_registers();
      check_counters("conflicts");
      idle_check(24, 64);
    endtask

    // Four loads to registers of one bank residue cross beat by beat in turn, so every lane writes load
    // words to one bank for four cycles running while multiply-adds stream results into all four banks.
    // The result write queue fills and holds the pipes, and once the load words move on, the head and the
    // entry behind it go to their banks together.
    task held_results(input int rounds);
      int load_sets [2][4] = '{'{0, 4, 8, 12}, '{16, 20, 24, 28}};
      int destinations [8] = '{1, 5, 9, 13, 17, 21, 25, 29};
      int sources [16] = '{2, 3, 6, 7, 10, 11, 14, 15, 18, 19, 22, 23, 26, 27, 30, 31};
      int doubles_before [4];

      for (int j = 0; j < 4; j++) doubles_before[j] = double_result_writes[j];
      for (int round = 0; round < rounds; round++) begin
        logic [2047:0] memory [4];
        logic [3:0] tags [4];
        int start;

        for (int i = 0; i < 4; i++) begin
          push_op(make_arith(4'(random_chance(80) ? 0 : random_range(1, 2)), 1'(random_range(0, 1)),
                             destinations[(4 * round + i) % 8], sources[random_range(0, 15)], sources[random_range(0, 15)],
                             sources[random_range(0, 15)], 64));
        end
        accepted_load_tags.delete();
        for (int i = 0; i < 4; i++) begin
          memory[i] = random_vector(round % 2);
          push_load(load_sets[round % 2][i], 64, 0, memory[i], ORDER_NONE);
        end
        wait_issued();
        for (int i = 0; i < 4; i++) tags[i] = accepted_load_tags[i];
        start = cycle + random_range(2, 14);
        for (int b = 0; b < 8; b++) begin
          for (int i = 0; i < 4; i++) push_raw_beat(tags[i], b, load_beat_data(memory[i], b), start);
        end
        wait_quiet();
      end
      for (int j = 0; j < 4; j++) begin
        if (!check(double_result_writes[j] > doubles_before[j])) begin
          report($sformatf("lane %0d never wrote two result words at one edge while results queued behind load words", j));
        end
      end
      $display("NOTE edges with two result writes per lane: %0d %0d %0d %0d", double_result_writes[0] - doubles_before[0],
               double_result_writes[1] - doubles_before[1], double_result_writes[2] - doubles_before[2],
               double_result_writes[3] - doubles_before[3]);
    endtask

    // A result that loses its bank to a load word must survive the next operation's first result. Two
    // multiply-adds write v17 and v21 (one bank residue) back to back, and four loads into v16, v20, v24
    // and v28 cross beat by beat in turn, so that every lane writes load words to one bank for four cycles
    // running. The beats start one cycle later in each round, so the blocked bank sweeps over the boundary
    // between the two operations. A third operation reads v17 at once.
    task boundary_after_lost_write(input int rounds);
      for (int round = 0; round < rounds; round++) begin
        logic [2047:0] memory [4];
        logic [3:0] tags [4];
        int start;

        accepted_load_tags.delete();
        push_op(make_arith(OPCODE_VMADD, 1'(round % 2), 17, 1, 2, 3, 64));
        push_op(make_arith(OPCODE_VMADD, 1'(round % 2), 21, 5, 6, 7, 64));
        for (int i = 0; i < 4; i++) begin
          memory[i] = random_vector(round % 2);
          push_load(16 + 4 * i, 64, 0, memory[i], ORDER_NONE);
        end
        push_op(make_arith(OPCODE_VADD, 1'(round % 2), 25 + 4 * (round % 2), 17, 0, 9, 64));
        while (accepted_load_tags.size() < 4) next_core_tick();
        for (int i = 0; i < 4; i++) tags[i] = accepted_load_tags[i];
        start = cycle + 4 + round;
        for (int beat = 0; beat < 8; beat++) begin
          for (int i = 0; i < 4; i++) push_raw_beat(tags[i], beat, load_beat_data(memory[i], beat), start);
        end
        wait_quiet();
      end
    endtask

    // Short operations leave gaps between the elements in the pipes, and their results all go to bank 0 at
    // slot 0 while four loads into registers of bank residue 0 write their words there. In every other round
    // half the operations read A, B and C from one bank (v2, v6, v10), so that a slot waits three reads and
    // the pipes take two elements in three cycles. The hold then falls with elements in some stages and
    // gaps in others, at a phase that moves from round to round.
    task held_short_results(input int rounds);
      int destinations [4] = '{0, 4, 8, 12};
      int sources [9] = '{1, 2, 3, 5, 6, 7, 9, 10, 11};
      int lengths [8] = '{1, 2, 3, 5, 9, 18, 37, 64};

      for (int round = 0; round < rounds; round++) begin
        logic [2047:0] memory [4];
        logic [3:0] tags [4];
        int start;

        accepted_load_tags.delete();
        for (int i = 0; i < 4; i++) begin
          memory[i] = random_vector(round % 2);
          push_load(16 + 4 * i, 64, 0, memory[i], ORDER_NONE);
        end
        for (int i = 0; i < 8; i++) begin
          if (round % 2 == 1 && i % 2 == 0) begin
            push_op(make_arith(OPCODE_VMADD, 1'(random_range(0, 1)), 1 + destinations[i % 4], 2, 6, 10,
                               lengths[random_range(3, 7)]));
          end else begin
            push_op(make_arith(4'(random_range(0, 2)), 1'(random_range(0, 1)), destinations[i % 4],
                               sources[random_range(0, 8)], sources[random_range(0, 8)], sources[random_range(0, 8)],
                               lengths[random_range(0, (i < 6) ? 3 : 7)]), random_chance(30) ? random_range(1, 3) : 0);
          end
        end
        while (accepted_load_tags.size() < 4) next_core_tick();
        for (int i = 0; i < 4; i++) tags[i] = accepted_load_tags[i];
        start = cycle + random_range(0, 24);
        for (int beat = 0; beat < 8; beat++) begin
          for (int i = 0; i < 4; i++) push_raw_beat(tags[i], beat, load_beat_data(memory[i], beat), start);
        end
        wait_quiet();
      end
    endtask

    // Registers v and v + 1 (v even) at one half of their slots sit in rows that differ only in row bit 1.
    // When a stream reading v + 1 runs one slot behind a stronger stream on v, both ask for one bank in one
    // cycle and must not share the read. Every pair of streams meets so: the lag comes from a lost
    // arbitration (two streams in one bank at every slot, in this operation or the one before) or from the
    // S engine, which reads v + 1 for a store or a routed B operand beside the operation.
    task adjacent_register_reads(input int rounds);
      for (int round = 0; round < rounds; round++) begin
        int v;
        int d;
        int same;
        int fill;
        logic fmt;

        v = 2 * random_range(0, 6);
        d = 16 + 2 * (round % 8);
        same = (v + 5 + 4 * random_range(0, 1)) % 16;
        fill = (v + 6 + 4 * random_range(0, 1)) % 16;
        fmt = 1'(random_range(0, 1));
        case (round % 6)
          0: push_op(make_arith(OPCODE_VMADD, fmt, d, v, same, v + 1, 64));
          1: begin
            push_op(make_arith(OPCODE_VMADD, fmt, d, fill, (fill + 4) % 16, (v + 3) % 16, 8 * random_range(3, 8)));
            push_op(make_arith(OPCODE_VMADD, fmt, d + 1, v, v + 1, (v + 3) % 16, 64), random_range(0, 3));
          end
          2: begin
            push_op(make_arith(OPCODE_VMADD, fmt, d, v, fill, (v + 7) % 16, 64));
            push_store(v + 1, 64, 0, random_range(0, 6));
          end
          3: begin
            push_op(make_arith(OPCODE_VMADD, fmt, d, (v + 3) % 16, v, (v + 7) % 16, 64));
            push_store(v + 1, 64, 0, random_range(0, 6));
          end
          4: push_op(make_arith(OPCODE_VMADD, fmt, d, same, v, v + 1, 64));
          default: begin
            push_op(make_arith(OPCODE_VMADD, fmt, d, (v + 3) % 16, (v + 7) % 16, v, 64));
            push_store(v + 1, random_range(9, 64), 0, random_range(0, 4));
            push_op(make_arith(OPCODE_VMUL, fmt, d + 1, v, v + 1, 0, 64, 1'b1, 0), random_range(0, 3));
          end
        endcase
        if (round % 3 == 2) wait_quiet();
      end
      wait_quiet();
    endtask

    // RUN: CHAINING
    task chain_pair(input int gap, input logic fmt);
      // consumer reads the producer's result
      push_op(make_arith(OPCODE_VMADD, fmt, 4, 0, 1, 2, 64));
      push_op(make_arith(OPCODE_VMADD, fmt, 8, 4, 5, 6, 64), gap);
      push_store(8, 64);
      wait_quiet();

      // the consumer's other operands conflict with each other and with the chained register
      push_op(make_arith(OPCODE_VMADD, fmt, 4, 0, 1, 2, 64));
      push_op(make_arith(OPCODE_VMADD, fmt, 9, 4, 12, 16, 64), gap);
      push_store(9, 64);
      wait_quiet();

      // routed B from the producer's result
      push_op(make_arith(OPCODE_VMADD, fmt, 4, 0, 1, 2, 64));
      push_op(make_arith(OPCODE_VMADD, fmt, 10, 1, 4, 2, 64, 1'b1, 1 + gap % 7), gap);
      push_store(10, 64);
      wait_quiet();

      // a load rewrites the register between producer and consumer
      push_op(make_arith(OPCODE_VMADD, fmt, 4, 0, 1, 2, 64));
      push_load(4, 64, 0, random_vector(fmt), ORDER_IN_ORDER, 2 + gap, gap);
      push_op(make_arith(OPCODE_VMADD, fmt, 11, 4, 5, 6, 64), gap);
      push_store(11, 64);
      wait_quiet();

      // a store and a routed read right after the producer
      push_op(make_arith(OPCODE_VMADD, fmt, 4, 0, 1, 2, 64));
      push_store(4, 64, 0, gap);
      push_op(make_arith(OPCODE_VMADD, fmt, 13, 1, 4, 2, 64, 1'b1, 7 - gap % 7));
      push_store(13, 64);
      wait_quiet();

      // a scalar consumer of the producer's last element and a short producer
      push_op(make_arith(OPCODE_VMADD, fmt, 4, 0, 1, 2, 5 + gap));
      push_op(make_arith(OPCODE_VADD, fmt, 14, 4, 5, 4, 64), gap);
      push_store(14, 64);
      wait_quiet();

      // an accumulating consumer longer than its producer, and a store right behind it
      push_op(make_arith(OPCODE_VMADD, fmt, 4, 0, 1, 2, 5 + gap));
      push_op(make_arith(OPCODE_VMADD, fmt, 4, 5, 6, 4, 64), gap);
      push_store(4, 64);
      wait_quiet();
    endtask

    // Producer and consumer each fill one slot per lane, so they take the same
    // cycles from operand registers to completion. The gap between their
    // completions is then the cycles from the producer's operand registers to
    // the consumer's. The goals hold the worst gaps to the specification's limit.
    task chain_latency(input logic fmt, input int vl, input int operand, input int consumer_vl, output int latency);
      issue_item_t producer;
      issue_item_t consumer;
      operation_t op;
      string name;
      longint reads_before;
      int reads;

      case (operand)
        0: begin
          op = make_arith(OPCODE_VMADD, fmt, 25, 24, 5, 6, consumer_vl);
          name = (consumer_vl == vl) ? "a" : "a_longer";
        end
        1: begin
          op = make_arith(OPCODE_VMADD, fmt, 25, 5, 24, 6, vl);
          name = "b";
        end
        2: begin
          op = make_arith(OPCODE_VMADD, fmt, 25, 5, 6, 24, vl);
          name = "c";
        end
        3: begin
          op = make_arith(OPCODE_VMADD, fmt, 25, 5, 24, 6, vl, 1'b1, 1 + vl % 7);
          name = "routed_b";
        end
        default: begin
          op = make_arith(OPCODE_VMADD, fmt, 24, 5, 6, 24, vl);
          name = "accumulate";
        end
      endcase
      producer = new_item(make_arith(OPCODE_VMADD, fmt, 24, 0, 1, 2, vl));
      producer.measure = 1'b1;
      consumer = new_item(op);
      consumer.measure = 1'b1;
      measured_completions.delete();
      reads_before = macro_read_edges(1'b1);
      issue_queue.push_back(producer);
      issue_queue.push_back(consumer);
      wait_quiet();

      // The accumulating consumer is left out, since as built it dispatches only once its producer
      // completes (the accumulate latency goal reports that) and then reads v24 from its bank.
      reads = int'(macro_read_edges(1'b1) - reads_before);
      if (operand != 4 && !check(reads == pair_bank_reads(vl, operand, consumer_vl))) begin
        report($sformatf("chained %s operand (fmt %0d, vl %0d, consumer vl %0d) made %0d bank reads, expected %0d",
                         name, fmt, vl, consumer_vl, reads, pair_bank_reads(vl, operand, consumer_vl)));
      end

      latency = -1;
      if (check(measured_completions.size() == 2)) begin
        latency = measured_completions[1] - measured_completions[0];
        $display("LATENCY fmt=%0d vl=%0d consumer_vl=%0d operand=%s producer_completed=%0d consumer_completed=%0d cycles=%0d",
                 fmt, vl, consumer_vl, name, measured_completions[0], measured_completions[1], latency);
        if (!check(latency > 0)) report($sformatf("consumer completed %0d cycles after its producer", latency));
      end else begin
        report($sformatf("%0d of 2 chained operations completed", measured_completions.size()));
      end
    endtask

    // Bank reads of a pair from chain_latency. The producer's three operands and the consumer's other two
    // are read once for every slot that a lane uses. The consumer reads a slot of v24 only where the
    // producer leaves a half that it needs unwritten, and takes the rest from the bypass. A routed B
    // operand needs both halves of every slot in all four lanes.
    function int pair_bank_reads(int vl, int operand, int consumer_vl);
      logic [1:0] written [4][8];
      logic [1:0] needed [4][8];
      int reads;

      written = '{default: '{default: 2'b00}};
      needed = '{default: '{default: 2'b00}};
      for (int e = 0; e < vl; e++) written[element_lane(e)][element_slot(e)][e % 2] = 1'b1;
      for (int e = 0; e < consumer_vl; e++) needed[element_lane(e)][element_slot(e)][e % 2] = 1'b1;
      if (operand == 3) begin
        for (int j = 0; j < 4; j++) begin
          for (int p = 0; p < (consumer_vl + 7) / 8; p++) needed[j][p] = 2'b11;
        end
      end

      reads = 0;
      for (int j = 0; j < 4; j++) begin
        for (int p = 0; p < 8; p++) begin
          if (written[j][p] != 2'b00) reads += 3;
          if (needed[j][p] != 2'b00) reads += ((needed[j][p] & ~written[j][p]) != 2'b00) ? 3 : 2;
        end
      end
      return reads;
    endfunction

    // Accumulator and factors hold values near one, so that the chain stays finite and every result
    // depends on each operation before it.
    function logic [2047:0] accumulate_vector(logic fmt);
      logic [2047:0] memory;

      for (int m = 0; m < 64; m++) begin
        logic [31:0] value;

        value = random32();
        if (fmt) begin
          value[30:24] = 7'(random_range(63, 65));
          if (value[23:20] == 4'd0) value[20] = 1'b1;
        end else begin
          value[30:23] = 8'(random_range(120, 134));
        end
        memory[32 * m +: 32] = value;
      end
      return memory;
    endfunction

    // Dispatch is not seen at the ports, so two events stand in for it over the second half of the
    // chain: each completion, which follows its dispatch by the same cycles for every operation of the
    // chain, and each acceptance on the issue port, which follows a dispatch while the issue queue is
    // full. The worst interval between successive events of either kind is the chain's figure.
    task accumulate_chain(input logic fmt, output int worst);
      push_load(27, 64, 0, accumulate_vector(fmt), ORDER_IN_ORDER, 2);
      for (int k = 0; k < 8; k++) push_load(4 * (k / 2) + k % 2, 64, 0, accumulate_vector(fmt), ORDER_IN_ORDER, 2);
      wait_quiet();

      // v27 = v(4k) * v(4k + 1) + v27, operands in three banks at every slot
      measured_completions.delete();
      measured_acceptances.delete();
      for (int i = 0; i < ACCUMULATE_CHAIN_OPS; i++) begin
        issue_item_t item;

        item = new_item(make_arith(OPCODE_VMADD, fmt, 27, 4 * (i % 4), 4 * (i % 4) + 1, 27, 64));
        item.measure = 1'b1;
        issue_queue.push_back(item);
      end
      push_store(27, 64);
      wait_quiet();

      worst = -1;
      if (!check(measured_completions.size() == ACCUMULATE_CHAIN_OPS &&
                 measured_acceptances.size() == ACCUMULATE_CHAIN_OPS)) begin
        report($sformatf("accumulate chain: %0d accepted and %0d completed of %0d", measured_acceptances.size(),
                         measured_completions.size(), ACCUMULATE_CHAIN_OPS));
        return;
      end

      worst = 0;
      for (int i = ACCUMULATE_CHAIN_OPS / 2 + 1; i < ACCUMULATE_CHAIN_OPS; i++) begin
        int completion_interval;
        int acceptance_interval;

        completion_interval = measured_completions[i] - measured_completions[i - 1];
        acceptance_interval = measured_acceptances[i] - measured_acceptances[i - 1];
        if (completion_interval > worst) worst = completion_interval;
        if (acceptance_interval > worst) worst = acceptance_interval;
      end
      $display("ACCUMULATE fmt=%0d ops=%0d accepted=%0d..%0d completed=%0d..%0d worst_interval=%0d", fmt,
               ACCUMULATE_CHAIN_OPS, measured_acceptances[ACCUMULATE_CHAIN_OPS / 2],
               measured_acceptances[ACCUMULATE_CHAIN_OPS - 1], measured_completions[ACCUMULATE_CHAIN_OPS / 2],
               measured_completions[ACCUMULATE_CHAIN_OPS - 1], worst);
    endtask

    // A pair or chain that was not measured leaves its figure unprinted.
    function int worse(int worst, int latency);
      if (worst < 0 || latency < 0) return -1;
      return (latency > worst) ? latency : worst;
    endfunction

    function void print_figure(string name, int value);
      if (!check(value >= 0)) begin
        report($sformatf("FIGURE %s not printed, since a case was not measured", name));
        return;
      end
      $display("FIGURE %s %0d", name, value);
    endfunction

    // TWO ARITHMETIC WRITERS OF ONE REGISTER
    // v0, v1 and v2 (the B operand) sit in three different banks at every slot, so no stream of these cases
    // loses a bank read and each op reads as early as its lane allows. Values near one make every stale
    // operand change the result.
    task fresh_same_register_operands(input logic fmt);
      for (int v = 0; v < 3; v++) push_load(v, 64, 0, accumulate_vector(fmt), ORDER_IN_ORDER, 2);
      wait_quiet();
    endtask

    // vmadd v1 = v0 * v2 + v0, then vmadd v1 = v1 * v2 + v0
    task writer_then_own_reader(input logic fmt, input int vl);
      fresh_same_register_operands(fmt);
      push_op(make_arith(OPCODE_VMADD, fmt, 1, 0, 2, 0, vl));
      push_op(make_arith(OPCODE_VMADD, fmt, 1, 1, 2, 0, vl));
      wait_quiet();
    endtask

    // vmadd v0 = v1 * v2 + v0, then vmadd v0 = v0 * v2 + v0
    task accumulator_then_own_reader(input logic fmt, input int vl);
      fresh_same_register_operands(fmt);
      push_op(make_arith(OPCODE_VMADD, fmt, 0, 1, 2, 0, vl));
      push_op(make_arith(OPCODE_VMADD, fmt, 0, 0, 2, 0, vl));
      wait_quiet();
    endtask

    // vmadd v1 = v0 * v2 + v0 twice, then vmadd v3 = v1 * v2 + v0 and vstore v1. A pending bit that no
    // write clears leaves the reader and the store waiting, and the watchdog ends the run.
    task repeated_writer_then_readers(input logic fmt, input int vl);
      fresh_same_register_operands(fmt);
      push_op(make_arith(OPCODE_VMADD, fmt, 1, 0, 2, 0, vl));
      push_op(make_arith(OPCODE_VMADD, fmt, 1, 0, 2, 0, vl));
      push_op(make_arith(OPCODE_VMADD, fmt, 3, 1, 2, 0, vl));
      push_store(1, vl);
      wait_quiet();
    endtask

    // vmadd v1 = v0 * v2 + v0 over one more slot (all at 64 for vl 64), vmadd v0 = v0 * v2 + v0, vstore v0
    task store_behind_next_op(input logic fmt, input int vl);
      int longer;

      longer = (vl + 8 > 64) ? 64 : vl + 8;
      fresh_same_register_operands(fmt);
      push_op(make_arith(OPCODE_VMADD, fmt, 1, 0, 2, 0, longer));
      push_op(make_arith(OPCODE_VMADD, fmt, 0, 0, 2, 0, vl));
      push_store(0, vl);
      wait_quiet();
    endtask

    // HALF-WRITTEN SLOT BEHIND LOAD WORDS
    // The producer of v24 writes the low half of its last slot in one lane, and the consumer
    // vmadd v25 = v24 * v5 + v6 needs both halves. Six one-beat loads into that slot's bank hold the bank's
    // write port, so the producer's word waits in the write queue, and the loads' start and the consumer's
    // gap move that wait across the consumer's arrival at the slot. A bank read of the high half at the edge
    // that writes the low half stops the run in the bank wrapper's row check.
    task half_written_slot(input logic fmt, input int vl, input int consumer_vl, input int delay, input int gap,
                           output bit behind_load);
      int slot;
      int bank;
      int loads;

      slot = (vl - 1) / 8;
      bank = (24 + slot) % 4;
      watched_lane = element_lane(vl - 1);
      watched_register = 24;
      watched_slot = slot;
      watched_write_edge = -1;
      watched_behind_load = 1'b0;

      push_op(make_arith(OPCODE_VMADD, fmt, 24, 0, 1, 2, vl));
      loads = 0;
      for (int v = bank + 4; loads < 6; v += 4) begin
        if (v == 24) continue;
        push_load(v, 8, 0, random_vector(fmt), ORDER_IN_ORDER, delay + 2 * slot / madd_pipes);
        loads++;
      end
      push_op(make_arith(OPCODE_VMADD, fmt, 25, 24, 5, 6, consumer_vl), gap);
      wait_quiet();

      if (!check(watched_write_edge >= 0)) begin
        report($sformatf("v24 slot %0d of lane %0d (vl %0d) never written", slot, watched_lane, vl));
      end
      behind_load = watched_behind_load;
      if (verbose) begin
        $display("HALF_SLOT fmt=%0d vl=%0d consumer_vl=%0d delay=%0d gap=%0d written=%0d behind_load=%0d", fmt, vl,
                 consumer_vl, delay, gap, watched_write_edge, behind_load);
      end
      watched_lane = -1;
    endtask

    // SLOT ORDER, CHAINED TRANSFERS AND EMPTY-MASK WORDS
    task fresh_operands(input logic fmt, input int first, input int last);
      for (int v = first; v <= last; v++) push_load(v, 64, 0, accumulate_vector(fmt), ORDER_IN_ORDER, 2);
      wait_quiet();
    endtask

    // A case that outlasts its time-out ends the run, naming the case and the operations left.
    task wait_case(input string name, input int limit);
      int start;

      start = cycle;
      while (!quiet()) begin
        next_core_tick();
        if (cycle - start > limit) begin
          void'(check(1'b0));
          report($sformatf("%s not done within %0d cycles: %0d operations outstanding, %0d queued", name, limit,
                           outstanding.size(), issue_queue.size()));
          foreach (outstanding[tag]) begin
            $display("  outstanding tag %0d operation %0d vd %0d vl %0d, %0d bank writes and %0d store beats missing",
                     tag, outstanding[tag].serial, outstanding[tag].op.vd, vector_length(outstanding[tag].op),
                     outstanding[tag].words_left, outstanding[tag].beats_left);
          end
          finish_run();
        end
      end
    endtask

    // vmadd v24 = v1 * v2 + v3 (vl 7), vmadd v25 = v24 * v5 + v6 (vl 8), then either vmadd v26 = v25 * v7 + v8
    // (vl 8) or vmadd v27 = v9 * v25 + v10 with routed vb (pattern 0, vl 8). With one pipe, lane 3 issues
    // element 7 of v25 first and element 6 last, so the reader of v25 meets a word whose low half came second.
    task high_first_slot(input logic fmt, input bit routed);
      int reader;

      reader = routed ? 27 : 26;
      fresh_operands(fmt, 1, 10);
      push_op(make_arith(OPCODE_VMADD, fmt, 24, 1, 2, 3, 7));
      push_op(make_arith(OPCODE_VMADD, fmt, 25, 24, 5, 6, 8));
      if (routed) push_op(make_arith(OPCODE_VMADD, fmt, 27, 9, 25, 10, 8, 1'b1, 0));
      else push_op(make_arith(OPCODE_VMADD, fmt, 26, 25, 7, 8, 8));
      wait_case($sformatf("high-first slot (fmt %0d, reader v%0d)", fmt, reader), 400);
      push_store(24, 7);
      push_store(25, 8);
      push_store(reader, 8);
      wait_quiet();
    endtask

    // vmadd v24 = v1 * v2 + v3 (vl 16), then vmadd v25 = v4 * v24 + v5 with routed vb (pattern 0, vl 16).
    // With two pipes slot 0 chains while every S queue is empty, and slot 1 follows a cycle later.
    task chain_into_empty_queue(input logic fmt);
      fresh_operands(fmt, 1, 5);
      push_op(make_arith(OPCODE_VMADD, fmt, 24, 1, 2, 3, 16));
      push_op(make_arith(OPCODE_VMADD, fmt, 25, 4, 24, 5, 16, 1'b1, 0));
      wait_case($sformatf("chain into an empty S queue (fmt %0d)", fmt), 400);
      push_store(24, 16);
      push_store(25, 16);
      wait_quiet();
    endtask

    // vload v26 with beat 0 held, vmadd v24 = v1 * v2 + v3 (vl 64), vmadd v25 = v26 * v24 + v5 with routed vb
    // (vl 64). Beats 1 to 7 come at once and wait in the load return buffer. Beat 0 is offered delay cycles
    // after the consumer is accepted, which moves the consumer's first slot across the routed beats that the
    // B collectors refuse while its stream A waits on v26.
    task held_load_beat_chain(input logic fmt, input int delay, output int waited);
      logic [2047:0] memory;
      logic [3:0] tag;
      issue_item_t consumer;
      int accepted;

      memory = accumulate_vector(fmt);
      accepted_load_tags.delete();
      measured_acceptances.delete();
      measured_completions.delete();
      push_load(26, 64, 0, memory, ORDER_NONE);
      push_op(make_arith(OPCODE_VMADD, fmt, 24, 1, 2, 3, 64));
      consumer = new_item(make_arith(OPCODE_VMADD, fmt, 25, 26, 24, 5, 64, 1'b1, 0));
      consumer.measure = 1'b1;
      issue_queue.push_back(consumer);

      while (accepted_load_tags.size() == 0) next_core_tick();
      tag = accepted_load_tags[0];
      for (int b = 1; b < 8; b++) push_raw_beat(tag, b, load_beat_data(memory, b), cycle + 1);
      while (measured_acceptances.size() == 0) next_core_tick();
      accepted = measured_acceptances[0];
      push_raw_beat(tag, 0, load_beat_data(memory, 0), accepted + delay);
      wait_case($sformatf("held load beat (fmt %0d, beat 0 offered %0d cycles after the consumer)", fmt, delay), 600);

      waited = -1;
      if (check(measured_completions.size() == 1)) waited = measured_completions[0] - accepted;
      if (verbose) $display("HELD_BEAT fmt=%0d delay=%0d consumer accepted %0d done %0d", fmt, delay, accepted, waited);
      push_store(25, 64);
      wait_quiet();
    endtask

    // vmadd v1 = v2 * v3 + v4 with routed vb (pattern 0, vl 1), vmadd v1 = v5 * v6 + v7 (vl 8), then
    // vmadd v1 = v8 * v9 + v1 (vl 8). Lanes 1 to 3 hold no active element of the first operation and pass
    // one word with an empty mask, which the second must wait for before it is promoted.
    task empty_mask_writer(input logic fmt);
      fresh_operands(fmt, 1, 9);
      push_op(make_arith(OPCODE_VMADD, fmt, 1, 2, 3, 4, 1, 1'b1, 0));
      push_op(make_arith(OPCODE_VMADD, fmt, 1, 5, 6, 7, 8));
      push_op(make_arith(OPCODE_VMADD, fmt, 1, 8, 9, 1, 8));
      wait_case($sformatf("writers of v1 behind an empty-mask word (fmt %0d)", fmt), 400);
      push_store(1, 8);
      wait_quiet();
    endtask

    task test_chaining();
      int spacing;
      int latency;
      int direct_worst;
      int routed_worst;
      int longer_worst;
      int accumulate_worst;
      int interval_worst;

      cycle_limit = 30000;
      start_run();
      $display("FIGURE madd_pipes_per_lane %0d", madd_pipes);
      for (int k = 1; k < 8; k++) configure(ADDRESS_PATTERN + 12'(4 * k), 32'(random_permutation()));
      configure(ADDRESS_EXC_ENABLE, 32'h1F);
      for (int v = 0; v < 32; v++) push_load(v, 64, 0, random_vector(2), ORDER_IN_ORDER, 2);
      wait_quiet();

      for (int gap = 0; gap <= 9; gap++) chain_pair(gap, 1'(gap % 2));

      // chained operand latency, direct and routed B
      direct_worst = 0;
      routed_worst = 0;
      for (int fmt = 0; fmt < 2; fmt++) begin
        foreach (LATENCY_LENGTHS[i]) begin
          for (int operand = 0; operand < 4; operand++) begin
            chain_latency(1'(fmt), LATENCY_LENGTHS[i], operand, LATENCY_LENGTHS[i], latency);
            if (operand == 3) routed_worst = worse(routed_worst, latency);
            else direct_worst = worse(direct_worst, latency);
          end
        end
      end
      print_figure("chained_operand_latency", direct_worst);
      print_figure("chained_routed_b_latency", routed_worst);

      // consumer one element longer than its producer
      longer_worst = 0;
      foreach (LONGER_LENGTHS[i]) begin
        chain_latency(1'b0, LONGER_LENGTHS[i], 0, LONGER_LENGTHS[i] + 1, latency);
        longer_worst = worse(longer_worst, latency);
      end
      print_figure("chained_longer_consumer_latency", longer_worst);

      // vmadd v24 = v5 * v6 + v24 right behind a producer of v24
      accumulate_worst = 0;
      for (int fmt = 0; fmt < 2; fmt++) begin
        foreach (LATENCY_LENGTHS[i]) begin
          chain_latency(1'(fmt), LATENCY_LENGTHS[i], 4, LATENCY_LENGTHS[i], latency);
          accumulate_worst = worse(accumulate_worst, latency);
        end
      end
      print_figure("chained_accumulate_latency", accumulate_worst);

      // 64-element accumulate chains in steady state
      interval_worst = 0;
      for (int fmt = 0; fmt < 2; fmt++) begin
        int worst;

        accumulate_chain(1'(fmt), worst);
        interval_worst = worse(interval_worst, worst);
      end
      print_figure("chained_accumulate_dispatch_interval", interval_worst);

      // a dependent chain keeps the rate of independent operations
      for (int fmt = 0; fmt < 2; fmt++) begin
        measured_completions.delete();
        for (int i = 0; i < 10; i++) begin
          issue_item_t item;

          item = new_item(make_arith(OPCODE_VMADD, 1'(fmt), 17 + i, (i == 0) ? 0 : 16 + i, 1, 2, 64));
          item.measure = 1'b1;
          issue_queue.push_back(item);
        end
        wait_quiet();
        if (check(measured_completions.size() == 10)) begin
          for (int i = 2; i < 10; i++) begin
            spacing = measured_completions[i] - measured_completions[i - 1];
            if (!check(spacing <= 16 / madd_pipes)) begin
              report($sformatf("dependent multiply-add %0d completed %0d cycles after its producer, expected %0d", i,
                               spacing, 16 / madd_pipes));
            end
          end
          $display("FIGURE chained_dispatch_interval_fmt%0d %0.2f", fmt,
                   real'(measured_completions[9] - measured_completions[1]) / 8.0);
        end else begin
          report("dependent chain did not complete");
        end
      end

      // two arithmetic writers of one register
      for (int fmt = 0; fmt < 2; fmt++) begin
        foreach (SAME_REGISTER_LENGTHS[i]) begin
          writer_then_own_reader(1'(fmt), SAME_REGISTER_LENGTHS[i]);
          accumulator_then_own_reader(1'(fmt), SAME_REGISTER_LENGTHS[i]);
          repeated_writer_then_readers(1'(fmt), SAME_REGISTER_LENGTHS[i]);
          store_behind_next_op(1'(fmt), SAME_REGISTER_LENGTHS[i]);
        end
      end

      // odd producer, longer consumer, load words in the producer's bank
      for (int fmt = 0; fmt < 2; fmt++) begin
        foreach (HALF_SLOT_LENGTHS[i]) begin
          for (int longest = 0; longest < 2; longest++) begin
            int consumer_vl;
            int reached;

            consumer_vl = longest ? 64 : HALF_SLOT_LENGTHS[i] + 1;
            if (longest && HALF_SLOT_LENGTHS[i] + 1 == 64) continue;
            reached = 0;
            foreach (HALF_SLOT_DELAYS[d]) begin
              foreach (HALF_SLOT_GAPS[g]) begin
                bit behind_load;

                half_written_slot(1'(fmt), HALF_SLOT_LENGTHS[i], consumer_vl, HALF_SLOT_DELAYS[d], HALF_SLOT_GAPS[g],
                                  behind_load);
                if (behind_load) reached++;
              end
            end
            $display("HALF_SLOT fmt=%0d vl=%0d consumer_vl=%0d written behind a load word in %0d of %0d cases", fmt,
                     HALF_SLOT_LENGTHS[i], consumer_vl, reached, $size(HALF_SLOT_DELAYS) * $size(HALF_SLOT_GAPS));
            if (!check(reached > 0)) begin
              report($sformatf("v24 slot %0d (vl %0d, fmt %0d) never written right after a load word into its bank",
                               (HALF_SLOT_LENGTHS[i] - 1) / 8, HALF_SLOT_LENGTHS[i], fmt));
            end
          end
        end
      end

      // slot order, chained transfers and empty-mask words
      for (int fmt = 0; fmt < 2; fmt++) begin
        int earliest;
        int latest;

        high_first_slot(1'(fmt), 1'b0);
        high_first_slot(1'(fmt), 1'b1);
        chain_into_empty_queue(1'(fmt));
        empty_mask_writer(1'(fmt));

        fresh_operands(1'(fmt), 1, 5);
        earliest = -1;
        latest = -1;
        for (int delay = 0; delay < HELD_BEAT_DELAYS; delay++) begin
          int waited;

          held_load_beat_chain(1'(fmt), delay, waited);
          if (delay == 0) earliest = waited;
          latest = waited;
        end
        $display("HELD_BEAT fmt=%0d consumer done %0d cycles after acceptance with beat 0 offered at once, %0d with it offered %0d cycles later",
                 fmt, earliest, latest, HELD_BEAT_DELAYS - 1);
        if (!check(latest > earliest)) report($sformatf("held beat 0 of v26 (fmt %0d) never delayed its consumer", fmt));
      end

      store_all_registers();
      check_counters("chaining");
      idle_check(24, 64);
    endtask

    // RUN: LOADS
    task test_loads();
      logic [2047:0] memory;
      logic [3:0] tag;
      int base;
      longint reads_before;

      cycle_limit = 30000;
      start_run();
      for (int k = 1; k < 8; k++) configure(ADDRESS_PATTERN + 12'(4 * k), 32'(random_permutation()));

      // loads alone read no bank
      reads_before = macro_read_edges(1'b1);

      // every pattern in every return order, back to back
      for (int pattern = 0; pattern < 8; pattern++) begin
        for (int order = ORDER_IN_ORDER; order <= ORDER_RANDOM; order++) begin
          int vl;

          vl = (order == ORDER_RANDOM && pattern % 2 == 1) ? random_range(1, 63) : 64;
          push_load((pattern * 4 + order) % 32, vl, pattern, random_vector(3), order, 8);
        end
      end
      wait_quiet();
      for (int i = 0; i < 24; i++) begin
        push_load(i, random_chance(75) ? 64 : random_range(1, 64), random_range(0, 7), random_vector(3),
                  random_range(ORDER_IN_ORDER, ORDER_RANDOM), 8);
      end
      wait_quiet();
      if (!check(macro_read_edges(1'b1) == reads_before)) begin
        report($sformatf("%0d lane bank read clock edges during loads alone", macro_read_edges(1'b1) - reads_before));
      end
      store_all_registers();

      // stalled second half with a chained consumer, a routed consumer and a store
      for (int gap = 0; gap < 3; gap++) begin
        push_load(20, 64, gap, random_vector(0), ORDER_STALLED, 6);
        issue_queue[$].stall = 20 + 4 * gap;
        push_op(make_arith(OPCODE_VMADD, 1'b0, 21, 20, 1, 2, 64), gap);
        push_op(make_arith(OPCODE_VMADD, 1'b0, 22, 1, 20, 2, 64, 1'b1, 3));
        push_store(20, 64, 5);
        push_store(21, 64);
        push_store(22, 64);
        wait_quiet();
      end

      for (int trial = 0; trial < 3; trial++) begin
        younger_load_beside_reader(trial);
        younger_writer_behind_load(trial);
      end

      // stale, duplicate and out-of-range beats
      memory = random_vector(3);
      push_load(23, 20, 4, memory, ORDER_NONE);
      wait_issued();
      tag = last_load_tag;
      base = cycle + 4;
      push_raw_beat(tag, 0, load_beat_data(memory, 0), base);
      push_raw_beat(tag, 0, ~load_beat_data(memory, 0), base);
      push_raw_beat(tag, 5, ~load_beat_data(memory, 5), base);
      push_raw_beat({!tag[3], tag[2:0]}, 1, ~load_beat_data(memory, 1), base);
      push_raw_beat({tag[3], tag[2:0] + 3'd1}, 0, ~load_beat_data(memory, 0), base);
      push_raw_beat(tag, 2, load_beat_data(memory, 2), base);
      push_raw_beat(tag, 7, ~load_beat_data(memory, 7), base);
      push_raw_beat(tag, 2, ~load_beat_data(memory, 2), base);
      push_raw_beat(tag, 1, load_beat_data(memory, 1), base + 6);
      wait_quiet();
      push_raw_beat(tag, 1, ~load_beat_data(memory, 1), cycle + 2);
      wait_quiet();
      push_store(23, 64);
      check_counters("stale beats");

      // two reuses of an entry after a reset
      memory = random_vector(3);
      begin
        issue_item_t item;

        item = new_item(make_load(24, 64, 2));
        item.auto_entry = 1'b0;
        item.op.entry = 3'd5;
        item.memory = memory;
        item.order = ORDER_NONE;
        issue_queue.push_back(item);
      end
      wait_issued();
      tag = last_load_tag;
      for (int b = 0; b < 3; b++) push_raw_beat(tag, b, load_beat_data(memory, b), cycle + 4);
      wait_cycles(16);
      core_reset_request = 1'b1;
      wait_cycles(10);
      core_reset_request = 1'b0;
      for (int b = 3; b < 8; b++) push_raw_beat(tag, b, load_beat_data(memory, b), 0);
      for (int reuse = 0; reuse < 2; reuse++) begin
        issue_item_t item;

        item = new_item(make_load(24, 64, reuse));
        item.auto_entry = 1'b0;
        item.op.entry = 3'd5;
        item.memory = random_vector(3);
        item.order = ORDER_RANDOM;
        item.start_delay = 6;
        issue_queue.push_back(item);
        push_store(24, 64);
        wait_quiet();
      end
      check_counters("entry reuse after reset");
      load_naming_allocated_entry(6);
      load_naming_allocated_entry(1);
      for (int trial = 0; trial < 3; trial++) loads_behind_writer(4 + 9 * trial, -1);
      for (int set = 0; set < 2; set++) loads_behind_writer(8 + 9 * set, set);
      for (int v = 0; v < 32; v++) push_store(v, 64);
      wait_quiet();
      print_load_latency();
      idle_check(24, 64);
    endtask

    // VLOAD A and VLOAD B of v, then VLOADs C, D and E of v+1 to v+3, each with its own entry. B waits for A
    // (WAW, load) and C to E wait behind it, so the issue queue is full. All beats of B to E come first, each
    // load's in a shuffled order, and A's last, so B to E dispatch on consecutive edges with their 32 beats in
    // the buffer. Four reserved operations wait behind E to keep the queue full, so that every dispatch of B
    // to E shows on the issue port.
    //
    // B starts the drain, since it dispatches first, and by the specification's Draining section C, D and E
    // then follow in turn in entry order from the first entry above B's, wrapping round after entry 7. Their
    // beats 0 reach the banks in that order. With entry_set at -1 the bench picks the entries as for any
    // load; entry sets 0 and 1 name them, so that the turn wraps round and differs from a fixed priority.
    task loads_behind_writer(input int v, input int entry_set);
      int chosen_entries [2][5] = '{'{1, 5, 2, 0, 7}, '{3, 6, 7, 4, 1}};
      logic [2047:0] memory [5];
      logic [3:0] tags [5];
      int serials [5];
      int edges [5];
      int expected [$];
      int observed [$];
      int last;
      bit same;

      accepted_load_tags.delete();
      accepted_load_serials.delete();
      beat0_write_edge.delete();
      for (int k = 0; k < 5; k++) begin
        memory[k] = random_vector(3);
        push_load((k == 0) ? v : v + k - 1, 64, random_range(0, 7), memory[k], ORDER_NONE);
        if (entry_set >= 0) begin
          issue_queue[$].auto_entry = 1'b0;
          issue_queue[$].op.entry = 3'(chosen_entries[entry_set][k]);
        end
      end
      for (int k = 0; k < 4; k++) push_op(make_arith(4'd10 + 4'(k), 1'b0, 0, 0, 0, 0, 64));
      while (accepted_load_tags.size() < 5) next_core_tick();
      foreach (tags[k]) tags[k] = accepted_load_tags[k];
      foreach (serials[k]) serials[k] = accepted_load_serials[k];

      // B, C, D and E shuffled, then A in order
      for (int n = 1; n <= 5; n++) begin
        int k;
        int order [8];

        k = n % 5;
        foreach (order[b]) order[b] = b;
        for (int b = 7; b > 0 && k != 0; b--) begin
          int j;
          int t;

          j = random_range(0, b);
          t = order[b];
          order[b] = order[j];
          order[j] = t;
        end
        foreach (order[i]) push_raw_beat(tags[k], order[i], load_beat_data(memory[k], order[i]), cycle);
      end
      wait_quiet();

      // drain order of B to E: the turn from the specification against the order of their beats 0 at the banks
      expected.push_back(1);
      last = int'(tags[1][2:0]);
      while (expected.size() < 4) begin
        int pick;
        int distance;

        pick = -1;
        distance = 8;
        for (int k = 2; k <= 4; k++) begin
          int d;
          bit taken;

          taken = 1'b0;
          foreach (expected[i]) taken = taken || expected[i] == k;
          if (taken) continue;
          d = (int'(tags[k][2:0]) - last + 7) % 8;
          if (d < distance) begin
            distance = d;
            pick = k;
          end
        end
        expected.push_back(pick);
        last = int'(tags[pick][2:0]);
      end
      for (int k = 1; k <= 4; k++) begin
        int at;

        if (!beat0_write_edge.exists(serials[k])) beat0_write_edge[serials[k]] = -1;
        edges[k] = beat0_write_edge[serials[k]];
        at = observed.size();
        for (int i = 0; i < observed.size(); i++) begin
          if (edges[k] < edges[observed[i]]) begin
            at = i;
            break;
          end
        end
        observed.insert(at, k);
      end
      same = edges[1] >= 0 && edges[2] >= 0 && edges[3] >= 0 && edges[4] >= 0;
      foreach (expected[i]) same = same && observed[i] == expected[i];
      if (!check(same)) begin
        report($sformatf("drain order of loads B to E (entries %0d, %0d, %0d, %0d): expected %s, seen %s, beats 0 written at edges %0d, %0d, %0d, %0d",
                         tags[1][2:0], tags[2][2:0], tags[3][2:0], tags[4][2:0], load_names(expected), load_names(observed),
                         edges[1], edges[2], edges[3], edges[4]));
      end
    endtask

    function string load_names(int order [$]);
      string text;

      text = "";
      foreach (order[i]) begin
        byte letter;

        letter = 8'd65 + 8'(order[i]);
        if (i != 0) text = {text, " "};
        text = {text, $sformatf("%c", letter)};
      end
      return text;
    endfunction

    // A younger load must not pass an older reader of its register. The multiply-add reads v1 as A and v2 as
    // B while v2 is still loading, so its lanes wait at slot 4. The load of v1 beside it has all its beats
    // returned before v2's second half, and the multiply-add must still see the old v1.
    task younger_load_beside_reader(input int trial);
      logic [2047:0] source_memory;
      logic [2047:0] newer_memory;
      logic [3:0] source_tag;
      logic [3:0] newer_tag;
      int base;

      source_memory = random_vector(trial % 2);
      newer_memory = random_vector(trial % 2);
      accepted_load_tags.delete();
      push_load(2, 64, 0, source_memory, ORDER_NONE);
      push_op(make_arith(OPCODE_VMADD, 1'(trial % 2), 3, 1, 2, 4, 64));
      push_load(1, 64, trial, newer_memory, ORDER_NONE);
      wait_issued();
      source_tag = accepted_load_tags[0];
      newer_tag = accepted_load_tags[1];
      base = cycle + 2;
      for (int b = 0; b < 4; b++) push_raw_beat(source_tag, b, load_beat_data(source_memory, b), base);
      for (int b = 0; b < 8; b++) push_raw_beat(newer_tag, (b + trial) % 8, load_beat_data(newer_memory, (b + trial) % 8), base);
      for (int b = 4; b < 8; b++) push_raw_beat(source_tag, b, load_beat_data(source_memory, b), base + 30 + 8 * trial);
      wait_quiet();
      push_store(3, 64);
      push_store(1, 64, 0);
      wait_quiet();
    endtask

    // A younger writer must not be overwritten by an older load's late beats. The load of v5 gets its
    // beats late (half of them, or all), and the multiply-add behind it writes v5 without reading it, so
    // v5 must end with the multiply-add's results.
    task younger_writer_behind_load(input int trial);
      logic [2047:0] memory;
      logic [3:0] tag;
      int base;

      memory = random_vector(trial % 2);
      accepted_load_tags.delete();
      push_load(5, 64, 0, memory, ORDER_NONE);
      push_op(make_arith(OPCODE_VMADD, 1'(trial % 2), 5, 6, 7, 8, 64));
      wait_issued();
      tag = accepted_load_tags[0];
      base = cycle + 2;
      for (int b = 0; b < 8; b++) begin
        push_raw_beat(tag, b, load_beat_data(memory, b), (trial != 1 && b < 4) ? base : base + 20 + 10 * trial);
      end
      wait_quiet();
      push_store(5, 64);
      wait_quiet();
    endtask

    // A VLOAD that names an allocated entry waits at the head of the issue queue until the older load frees
    // the entry, and is allocated then. Its beats before that meet the older epoch and are dropped, and the
    // allocation touches no other entry.
    task load_naming_allocated_entry(input int shared);
      logic [2047:0] older_memory;
      logic [2047:0] newer_memory;
      logic [3:0] older_tag;
      logic [3:0] newer_tag;
      issue_item_t item;
      int older;

      older_memory = random_vector(3);
      newer_memory = random_vector(3);
      item = new_item(make_load(25, 64, 0));
      item.auto_entry = 1'b0;
      item.op.entry = 3'(shared);
      item.memory = older_memory;
      item.order = ORDER_NONE;
      issue_queue.push_back(item);
      wait_issued();
      older_tag = last_load_tag;
      older = last_tag;

      item = new_item(make_load(26, 64, 3));
      item.auto_entry = 1'b0;
      item.op.entry = 3'(shared);
      item.share_entry = 1'b1;
      item.memory = newer_memory;
      item.order = ORDER_NONE;
      issue_queue.push_back(item);
      wait_issued();
      newer_tag = last_load_tag;
      if (!check(newer_tag[2:0] == older_tag[2:0] && newer_tag[3] != older_tag[3])) begin
        report($sformatf("shared entry test: tags %h and %h", older_tag, newer_tag));
      end

      push_raw_beat(newer_tag, 0, ~load_beat_data(newer_memory, 0), cycle + 2);
      for (int b = 0; b < 8; b++) push_raw_beat(older_tag, b, load_beat_data(older_memory, b), cycle + 12);
      while (outstanding.exists(older)) next_core_tick();
      wait_cycles(4);

      // beats in the newer epoch for the free entries are still dropped
      for (int e = 0; e < 8; e++) begin
        if (!entry_allocated[e]) push_raw_beat({newer_tag[3], 3'(e)}, e % 8, '0, cycle + 2);
      end
      for (int b = 7; b >= 0; b--) push_raw_beat(newer_tag, b, load_beat_data(newer_memory, b), cycle + 4);
      wait_quiet();

      // the other entries allocate and complete as before
      for (int i = 0; i < 8; i++) push_load(27 + i % 3, 64, i, random_vector(3), ORDER_RANDOM, 4);
      wait_quiet();
      for (int v = 25; v < 30; v++) push_store(v, 64);
      check_counters("VLOAD naming an allocated entry");
    endtask

    // RUN: STORES
    task test_stores();
      int base;

      cycle_limit = 30000;
      start_run();
      for (int k = 1; k < 8; k++) configure(ADDRESS_PATTERN + 12'(4 * k), 32'(random_permutation()));
      for (int v = 0; v < 32; v++) push_load(v, 64, 0, random_vector(3), ORDER_IN_ORDER, 2);
      wait_quiet();

      // back-pressure, masks and patterns
      store_ready_percent = 45;
      for (int i = 0; i < 50; i++) begin
        int choice;

        choice = random_range(0, 9);
        if (choice < 6) begin
          push_store(random_range(0, 31), random_chance(50) ? 64 : random_range(1, 127), random_range(0, 7));
        end else if (choice < 8) begin
          push_op(make_arith(4'(random_range(0, 2)), 1'(random_range(0, 1)), random_range(0, 31), random_range(0, 31),
                             random_range(0, 31), random_range(0, 31), random_chance(50) ? 64 : random_range(1, 64),
                             random_chance(30), random_range(0, 7)));
        end else begin
          push_load(random_range(0, 31), random_chance(50) ? 64 : random_range(1, 64), random_range(0, 7),
                    random_vector(3), ORDER_RANDOM, 4);
        end
      end
      wait_quiet();
      store_ready_percent = 100;

      // stores alone write no macro
      begin
        longint writes_before;

        writes_before = macro_write_edges();
        for (int i = 0; i < 12; i++) push_store(random_range(0, 31), random_chance(50) ? 64 : random_range(1, 64), random_range(0, 7));
        wait_quiet();
        if (!check(macro_write_edges() == writes_before)) begin
          report($sformatf("%0d macro write clock edges during stores alone", macro_write_edges() - writes_before));
        end
      end

      // a store held after half its beats while a later load of the same register streams in
      for (int held = 2; held <= 6; held += 2) begin
        base = store_beats_seen;
        store_hold_at = base + held;
        push_store(4, 64, held % 8);
        push_load(4, 64, 0, random_vector(3), ORDER_IN_ORDER, 2);
        push_op(make_arith(OPCODE_VMADD, 1'b0, 5, 4, 6, 7, 64));
        wait_cycles(60);
        store_hold_at = -1;
        push_store(4, 64);
        push_store(5, 64);
        wait_quiet();
      end

      // long stalls
      store_hold = 1'b1;
      push_store(9, 64, 3);
      push_store(10, 17, 6);
      push_store(11, 1);
      push_op(make_arith(OPCODE_VMADD, 1'b1, 12, 9, 10, 11, 64));
      wait_cycles(80);
      store_hold = 1'b0;
      wait_quiet();
      push_store(12, 64);
      check_counters("stores");
      idle_check(24, 64);
    endtask

    // RUN: EXCEPTIONS
    // Element values that raise one flag each, on a background that raises none.
    function void exception_operands(input logic fmt, input int kind, output logic [31:0] a,
                                               output logic [31:0] b, output logic [31:0] c);
      if (fmt == 1'b0) begin
        a = 32'h3F80_0000;
        b = 32'h3F80_0000;
        c = 32'h0000_0000;
        case (kind)
          1: begin a = 32'h7F80_0000; b = 32'h0000_0000; end
          2: begin a = 32'h7F00_0000; b = 32'h7F00_0000; end
          3: begin a = 32'h0080_0000; b = 32'h3F00_0000; end
          4: begin a = 32'h3F80_0001; b = 32'h3F80_0001; end
          5: begin a = 32'h7F80_0001; end
          default: ;
        endcase
      end else begin
        a = 32'h4110_0000;
        b = 32'h4110_0000;
        c = 32'h0000_0000;
        case (kind)
          1: begin c = 32'hC110_0000; end
          2: begin a = 32'h7F10_0000; b = 32'h7F10_0000; end
          3: begin a = 32'h0110_0000; b = 32'h0110_0000; end
          default: ;
        endcase
      end
    endfunction

    task exception_case(input logic fmt, input int vl, input int first, input int second, input int kind,
                                  input bit routed);
      logic [2047:0] a;
      logic [2047:0] b;
      logic [2047:0] c;

      for (int e = 0; e < 64; e++) begin
        logic [31:0] x;
        logic [31:0] y;
        logic [31:0] z;

        exception_operands(fmt, (e == first || e == second) ? kind : 0, x, y, z);
        a[32 * e +: 32] = x;
        b[32 * e +: 32] = y;
        c[32 * e +: 32] = z;
      end
      push_load(1, 64, 0, a, ORDER_IN_ORDER, 2);
      push_load(2, 64, 0, b, ORDER_IN_ORDER, 2);
      push_load(3, 64, 0, c, ORDER_IN_ORDER, 2);
      push_op(make_arith(OPCODE_VMADD, fmt, 4, 1, 2, 3, vl, routed, 0));
    endtask

    // Faults in lane 0 alone, while four loads of one bank residue hold the result write queue. The last word
    // of an operation then often leaves the queue beside the word ahead of it, so its summary goes out from
    // the second write port, and lane 0's fault and element are all that the top can merge.
    task faults_behind_load_words(input int rounds);
      configure(ADDRESS_EXC_ENABLE, 32'h1F);
      for (int round = 0; round < rounds; round++) begin
        logic [2047:0] a;
        logic [2047:0] b;
        logic [2047:0] c;
        logic [2047:0] memory [4];
        logic [3:0] tags [4];
        int faulting;
        int kind;
        int start;

        faulting = 8 * random_range(0, 7) + random_range(0, 1);
        kind = 1 + round % 5;
        for (int e = 0; e < 64; e++) begin
          logic [31:0] x;
          logic [31:0] y;
          logic [31:0] z;

          exception_operands(1'b0, (e == faulting) ? kind : 0, x, y, z);
          a[32 * e +: 32] = x;
          b[32 * e +: 32] = y;
          c[32 * e +: 32] = z;
        end
        push_load(2, 64, 0, a, ORDER_IN_ORDER, 2);
        push_load(3, 64, 0, b, ORDER_IN_ORDER, 2);
        push_load(6, 64, 0, c, ORDER_IN_ORDER, 2);
        wait_quiet();

        for (int i = 0; i < 4; i++) push_op(make_arith(OPCODE_VMADD, 1'b0, 1 + 4 * i, 2, 3, 6, 64 - 8 * (round % 3)));
        accepted_load_tags.delete();
        for (int i = 0; i < 4; i++) begin
          memory[i] = random_vector(0);
          push_load(16 + 4 * i, 64, 0, memory[i], ORDER_NONE);
        end
        wait_issued();
        for (int i = 0; i < 4; i++) tags[i] = accepted_load_tags[i];
        start = cycle + random_range(2, 24);
        for (int beat = 0; beat < 8; beat++) begin
          for (int i = 0; i < 4; i++) push_raw_beat(tags[i], beat, load_beat_data(memory[i], beat), start);
        end
        wait_quiet();
      end
    endtask

    task test_exceptions();
      int elements [10] = '{0, 1, 2, 7, 8, 13, 31, 33, 62, 63};

      cycle_limit = 30000;
      start_run();
      for (int v = 0; v < 32; v++) push_load(v, 64, 0, random_vector(2), ORDER_IN_ORDER, 2);
      wait_quiet();

      // each flag at single elements in every lane, every enable
      for (int fmt = 0; fmt < 2; fmt++) begin
        for (int kind = 1; kind <= (fmt == 0 ? 5 : 3); kind++) begin
          configure(ADDRESS_EXC_ENABLE, 32'h1F);
          foreach (elements[i]) begin
            exception_case(1'(fmt), 64, elements[i], -1, kind, 1'b0);
            wait_quiet();
          end
          for (int enable = 0; enable < 32; enable += 3) begin
            configure(ADDRESS_EXC_ENABLE, 32'(enable));
            exception_case(1'(fmt), 64, random_range(0, 63), random_range(0, 63), kind, random_chance(30));
            wait_quiet();
          end
        end
      end

      // the lowest faulting element across lanes, enabled and disabled flags
      configure(ADDRESS_EXC_ENABLE, 32'h02);
      for (int trial = 0; trial < 16; trial++) begin
        logic [2047:0] a;
        logic [2047:0] b;
        logic [2047:0] c;

        for (int e = 0; e < 64; e++) begin
          logic [31:0] x;
          logic [31:0] y;
          logic [31:0] z;

          exception_operands(1'b0, random_chance(12) ? random_range(1, 5) : 0, x, y, z);
          a[32 * e +: 32] = x;
          b[32 * e +: 32] = y;
          c[32 * e +: 32] = z;
        end
        push_load(1, 64, 0, a, ORDER_IN_ORDER, 2);
        push_load(2, 64, 0, b, ORDER_IN_ORDER, 2);
        push_load(3, 64, 0, c, ORDER_IN_ORDER, 2);
        push_op(make_arith(OPCODE_VMADD, 1'b0, 4, 1, 2, 3, random_range(1, 64)));
        wait_quiet();
        if (trial % 4 == 3) configure(ADDRESS_EXC_ENABLE, 32'(random_range(0, 31)));
      end

      // lanes without elements: a faulting operation on lanes 2 and 3, then short ones that must not see it
      configure(ADDRESS_EXC_ENABLE, 32'h1F);
      for (int fmt = 0; fmt < 2; fmt++) begin
        for (int vl = 1; vl <= 8; vl++) begin
          exception_case(1'(fmt), 64, 60, 63, 2, 1'b0);
          push_op(make_arith(OPCODE_VMADD, 1'(fmt), 5, 0, 0, 0, 1), 0);
          exception_case(1'(fmt), vl, 62, 61, 1, 1'b0);
          exception_case(1'(fmt), vl, 6, 60, 2, 1'b1);
          exception_case(1'(fmt), vl, vl, 63, 2, 1'b0);
          wait_quiet();
        end
      end

      faults_behind_load_words(16);

      // back-to-back faulting operations, every lane
      for (int i = 0; i < 12; i++) begin
        exception_case(1'(i % 2), random_range(1, 64), random_range(0, 63), random_range(0, 63), 1 + i % 3,
                       random_chance(25));
        push_op(make_arith(OPCODE_VMADD, 1'(i % 2), 6, 4, 4, 4, 64), 0);
      end
      wait_quiet();
      check_counters("exceptions");
      idle_check(24, 64);
    endtask

    // RUN: RESETS
    // The first-cycle AXI4-Lite access after a core reset meets its pipeline, so either outcome is allowed,
    // as long as an error carries no data and an accepted read carries the register's value.
    task first_cycle_core_read(input logic [11:0] address, input logic [31:0] expected, input string what);
      logic [31:0] data;
      logic [1:0] response;

      axi_read(address, data, response);
      if (!check((response == RESP_SLVERR && data == 32'd0) || (response == RESP_OKAY && data == expected))) begin
        report($sformatf("%s: first-cycle read of %h gave %h response %b", what, address, data, response));
      end
    endtask

    task core_reset_during_axi(input string what);
      fork
        begin
          core_reset_request = 1'b1;
          wait_cycles(40);
          core_reset_request = 1'b0;
        end
        begin
          wait_axi_cycles(3);
          expect_slverr_read(ADDRESS_STATUS, {what, ": STATUS in core reset"});
          expect_write(ADDRESS_BIST_CTRL, 32'd1, RESP_SLVERR, {what, ": BIST_CTRL in core reset"});
        end
      join
    endtask

    // Work that waits at the issue port through a core reset is taken at the edge that ends c0 + 3, the
    // first cycle in which iss_ready_o can be high, and reaches the lanes while their own reset pipelines
    // and the four cycles of lane_en_i after the top's pipeline run out. Each trial shortens the reset.
    task reset_release_issue();
      for (int trial = 0; trial < 6; trial++) begin
        int release_cycle;
        logic fmt;

        fmt = 1'(trial % 2);
        core_reset_request = 1'b1;
        wait_cycles(8 - trial);
        case (trial % 3)
          0: begin
            push_op(make_arith(OPCODE_VMADD, fmt, 24, 0, 1, 2, 1));
            push_op(make_arith(OPCODE_VMADD, fmt, 25, 24, 3, 4, 1));
          end
          1: begin
            push_load(26, 64, 0, random_vector(fmt), ORDER_IN_ORDER, 0);
            push_op(make_arith(OPCODE_VMADD, fmt, 27, 26, 5, 6, 64));
          end
          default: begin
            push_op(make_arith(OPCODE_VMUL, fmt, 28, 7, 8, 9, 17, 1'b1, 5));
            push_store(10, 1);
          end
        endcase
        core_reset_request = 1'b0;
        wait_cycles(1);
        release_cycle = core_reset_release_edge;
        while (cycle < release_cycle + 3) begin
          if (!check(issue_queue.size() != 0)) report("reset release: work left the issue port during core reset");
          next_core_tick();
        end
        if (!check(sampled_iss_ready && sampled_ld_ready && last_issue_edge == cycle)) begin
          report($sformatf("reset release: iss_ready_o %0d ld_ready_o %0d in c0 + 3, first operation taken at edge %0d, expected %0d",
                           sampled_iss_ready, sampled_ld_ready, last_issue_edge, cycle));
        end
        wait_quiet();
        for (int v = 24; v < 29; v++) push_store(v, 64);
        wait_quiet();
      end
      check_counters("work issued as core_rst_n is released");
    endtask

    // An operation offered in the first core cycle of the AXI4-Lite reset pipeline finds iss_ready_o low and
    // waits at the port until the first core cycle of a0 + 3, where it transfers once. Each trial starts four
    // back-to-back operations in another core cycle, from core cycle -3 of aa + 1 (the second of aa - 1) to
    // core cycle 2 (the first of aa + 2), so that each of the four is in turn the one waiting in core cycle 0.
    // s_axi_aresetn is low in one or two axi_clk cycles.
    task axi_reset_issue_stream();
      int trials;
      int first_cycle;
      int low_edge;
      int ready_edge;
      int waiting_before;
      int errors_before;
      logic fmt;

      trials = 0;
      for (int offset = -3; offset <= 2; offset++) begin
        for (int length = 1; length <= 2; length++) begin
          fmt = 1'(trials % 2);
          trials++;
          errors_before = errors;
          wait_cycles(2);
          if (cycle % 2 == 1) next_core_tick();

          // reset and stream
          // AXI edges fall on even core edges. The request is raised after an odd core edge, so the AXI edge
          // one core cycle later drives s_axi_aresetn low and the next one samples it.
          first_cycle = cycle + 6;
          low_edge = first_cycle / 2;
          ready_edge = 2 * (low_edge + length) + 4;
          waiting_before = axi_reset_waiting_operations;
          while (cycle <= ready_edge) begin
            if (cycle == first_cycle - 3) axi_reset_request = 1'b1;
            if (cycle == first_cycle - 3 + 2 * length) axi_reset_request = 1'b0;
            if (cycle == first_cycle + offset - 1) begin
              push_op(make_arith(OPCODE_VMADD, fmt, 20, 0, 1, 2, 64));
              push_store(3, 64);
              push_load(21, 64, 0, random_vector(fmt), ORDER_IN_ORDER, 2);
              push_op(make_arith(OPCODE_VMUL, fmt, 22, 4, 5, 0, 64));
            end
            next_core_tick();

            if (cycle == first_cycle && !check(sampled_iss_ready)) begin
              report($sformatf("AXI reset trial %0d: iss_ready_o low in the core cycle before the AXI4-Lite reset pipeline",
                               trials));
            end
            if (cycle > first_cycle && cycle <= ready_edge && !check(!sampled_iss_ready)) begin
              report($sformatf("AXI reset trial %0d: iss_ready_o high in core cycle %0d of the AXI4-Lite reset pipeline",
                               trials, cycle - 1 - first_cycle));
            end
          end

          // transfer in the first core cycle of a0 + 3
          if (!check(axi_reset_low_edge == low_edge && axi_reset_release_edge == low_edge + length)) begin
            report($sformatf("AXI reset trial %0d: s_axi_aresetn sampled low at AXI edge %0d and high at %0d, expected %0d and %0d",
                             trials, axi_reset_low_edge, axi_reset_release_edge, low_edge, low_edge + length));
          end
          if (!check(sampled_iss_ready && last_issue_edge == cycle)) begin
            report($sformatf("AXI reset trial %0d: iss_ready_o %0d in the first core cycle of a0 + 3, waiting operation taken at edge %0d, expected %0d",
                             trials, sampled_iss_ready, last_issue_edge, cycle));
          end
          if (!check(axi_reset_waiting_operations - waiting_before == (offset <= 0 ? 1 : 0))) begin
            report($sformatf("AXI reset trial %0d: %0d operations offered in the first core cycle of the pipeline, expected %0d",
                             trials, axi_reset_waiting_operations - waiting_before, offset <= 0 ? 1 : 0));
          end

          // The second completion of an operation taken twice comes after the scoreboard has gone quiet, so
          // each trial waits 64 cycles more. A failed trial ends the run, because such an operation leaves the
          // scoreboard out of step with the unit for the trials that follow.
          wait_quiet();
          wait_cycles(64);
          if (errors != errors_before) begin
            $display("AXI reset trial %0d failed: stream offered from core cycle %0d of aa + 1, s_axi_aresetn low in %0d axi_clk cycles, %0d checks failed",
                     trials, offset, length, errors - errors_before);
            finish_run();
          end
        end
      end
      check_counters("after s_axi_aresetn against waiting operations");
      $display("AXI reset trials: %0d, operations waiting in the first core cycle of aa + 1: %0d", trials,
               axi_reset_waiting_operations);
      $display("FIGURE axi_reset_waiting_operations %0d", axi_reset_waiting_operations);
    endtask

    task test_resets();
      logic [2047:0] memory;
      logic [3:0] tag;
      logic [23:0] pattern_five;
      logic [23:0] pattern_three;
      int first_tag;
      int store_tag;
      int reset_edge;

      cycle_limit = 30000;
      start_run();
      configure(ADDRESS_ROUND, 32'd2);
      configure(ADDRESS_EXC_ENABLE, 32'h1F);
      pattern_five = random_permutation();
      pattern_three = random_permutation();
      configure(ADDRESS_PATTERN + 12'h14, 32'(pattern_five));
      configure(ADDRESS_PATTERN + 12'h0C, 32'(pattern_three));
      for (int v = 0; v < 32; v++) push_load(v, 64, 0, random_vector(0), ORDER_IN_ORDER, 2);
      wait_quiet();

      // core reset in the middle of a load
      memory = random_vector(0);
      push_load(10, 64, 5, memory, ORDER_NONE);
      wait_issued();
      tag = last_load_tag;
      for (int b = 0; b < 3; b++) push_raw_beat(tag, b, load_beat_data(memory, b), cycle + 4);
      wait_cycles(14);
      core_reset_during_axi("mid-load");
      for (int b = 3; b < 8; b++) push_raw_beat(tag, b, load_beat_data(memory, b), 0);
      push_op(make_arith(OPCODE_VMADD, 1'b0, 11, 1, 2, 3, 64));
      push_store(11, 64, 3);
      first_cycle_core_read(ADDRESS_OPS_DONE, 32'd0, "after core reset");
      wait_quiet();
      expect_read(ADDRESS_ROUND, 32'd2, 32'hFFFF_FFFF, "ROUND survives core_rst_n");
      expect_read(ADDRESS_EXC_ENABLE, 32'h1F, 32'hFFFF_FFFF, "EXC_ENABLE survives core_rst_n");
      expect_read(ADDRESS_PATTERN + 12'h14, 32'(pattern_five), 32'hFFFF_FFFF, "PATTERN 5 survives core_rst_n");
      expect_read(ADDRESS_BIST_STATUS, 32'd0, 32'h3, "no BIST from a write during core reset");
      check_counters("after a core reset mid-load");
      push_load(10, 64, 0, random_vector(0), ORDER_IN_ORDER, 2);
      wait_quiet();

      // core reset in the middle of a store
      store_hold_at = store_beats_seen + 3;
      push_store(5, 64, 5);
      push_store(6, 64);
      wait_cycles(30);
      core_reset_during_axi("mid-store");
      store_hold_at = -1;
      push_store(7, 64, 3);
      push_load(12, 64, 5, random_vector(0), ORDER_RANDOM, 0);
      wait_quiet();
      check_counters("after a core reset mid-store");

      // core reset in the middle of arithmetic
      push_op(make_arith(OPCODE_VMADD, 1'b0, 13, 0, 1, 2, 64));
      push_op(make_arith(OPCODE_VMADD, 1'b1, 14, 13, 1, 2, 64));
      push_op(make_arith(OPCODE_VADD, 1'b0, 15, 4, 5, 6, 64, 1'b1, 5));
      push_op(make_arith(OPCODE_VMUL, 1'b1, 16, 7, 8, 9, 64));
      wait_cycles(14);
      core_reset_during_axi("mid-arith");
      push_op(make_arith(OPCODE_VMADD, 1'b0, 17, 0, 1, 2, 64, 1'b1, 5));
      push_load(13, 64, 3, random_vector(1), ORDER_REVERSED, 0);
      wait_quiet();
      for (int v = 13; v < 17; v++) push_load(v, 64, 0, random_vector(0), ORDER_IN_ORDER, 2);
      push_store(17, 64);
      wait_quiet();
      check_counters("after a core reset mid-arith");

      // one-cycle core reset after a store and a faulting completion
      // The reset is one cycle long because the idle store path then sees the reset edge only while the reset
      // pipeline holds its clock gate open.
      memory = '0;
      for (int e = 0; e < 64; e++) memory[32 * e +: 32] = 32'h3F80_0001;
      push_load(29, 64, 0, memory, ORDER_IN_ORDER, 2);
      push_store(5, 64);
      wait_quiet();
      push_op(make_arith(OPCODE_VMUL, 1'b0, 30, 29, 29, 0, 64));
      wait_quiet();
      wait_cycles(4);
      if (!check(sampled_st_last && sampled_exc_fault)) begin
        report($sformatf("st_last_o %0d exc_fault_o %0d before the one-cycle core reset, expected both high",
                         sampled_st_last, sampled_exc_fault));
      end
      core_reset_pulse(1);
      reset_edge = core_reset_low_edge;
      while (cycle < reset_edge + 12) begin
        next_core_tick();
        if (cycle < reset_edge + 3) continue;
        if (!check(!sampled_st_last && !sampled_exc_fault)) begin
          report($sformatf("st_last_o %0d exc_fault_o %0d in ca+%0d of a one-cycle core reset, expected low from ca+3",
                           sampled_st_last, sampled_exc_fault, cycle - reset_edge));
        end
      end
      wait_ready(40, "a one-cycle core reset");
      check_counters("after a one-cycle core reset");

      reset_release_issue();

      // AXI4-Lite reset in the middle of a load with pattern 5
      memory = random_vector(0);
      push_load(18, 64, 5, memory, ORDER_NONE);
      wait_issued();
      tag = last_load_tag;
      for (int b = 0; b < 4; b++) push_raw_beat(tag, b, load_beat_data(memory, b), cycle + 4);
      wait_cycles(16);
      axi_reset_request = 1'b1;
      wait_axi_cycles(3);
      for (int b = 4; b < 8; b++) push_raw_beat(tag, b, load_beat_data(memory, b), 0);
      wait_axi_cycles(6);
      axi_reset_request = 1'b0;
      next_axi_tick();
      fork
        expect_read(ADDRESS_PATTERN + 12'h14, 32'(PATTERN_IDENTITY), 32'hFFFF_FFFF, "first access after s_axi_aresetn");
        begin
          push_op(make_arith(OPCODE_VMADD, 1'b0, 19, 1, 2, 3, 64));
          push_store(18, 64);
        end
      join
      wait_quiet();
      expect_read(ADDRESS_ROUND, 32'd0, 32'hFFFF_FFFF, "ROUND after s_axi_aresetn");
      expect_read(ADDRESS_EXC_ENABLE, 32'd0, 32'hFFFF_FFFF, "EXC_ENABLE after s_axi_aresetn");
      check_counters("after s_axi_aresetn mid-load");

      axi_reset_issue_stream();

      // AXI4-Lite reset in the middle of arithmetic and of a store
      configure(ADDRESS_ROUND, 32'd2);
      configure(ADDRESS_EXC_ENABLE, 32'h1F);
      configure(ADDRESS_PATTERN + 12'h14, 32'(pattern_five));
      push_op(make_arith(OPCODE_VMADD, 1'b0, 20, 0, 1, 2, 64));
      wait_issued();
      first_tag = last_tag;
      push_op(make_arith(OPCODE_VMADD, 1'b0, 21, 3, 4, 5, 64, 1'b1, 5));
      store_hold_at = store_beats_seen + 4;
      push_store(6, 64, 5);
      wait_issued();
      store_tag = last_tag;
      while (outstanding.exists(first_tag) && outstanding[first_tag].last_write_edge < 0) next_core_tick();
      while (outstanding.exists(store_tag) && outstanding[store_tag].beats_left == 8) next_core_tick();
      axi_reset_request = 1'b1;
      wait_axi_cycles(6);
      axi_reset_request = 1'b0;
      store_hold_at = -1;
      next_axi_tick();
      push_op(make_arith(OPCODE_VMADD, 1'b1, 22, 20, 21, 2, 64));
      expect_write(ADDRESS_ROUND, 32'd3, RESP_OKAY, "first access after s_axi_aresetn");
      wait_quiet();
      expect_read(ADDRESS_ROUND, 32'd3, 32'hFFFF_FFFF, "ROUND written in the first cycle after s_axi_aresetn");
      configure(ADDRESS_ROUND, 32'd3);
      check_counters("after s_axi_aresetn mid-arith");

      store_all_registers();
      idle_check(24, 64);
    endtask

    // RUN: AXI
    task test_axi();
      logic [31:0] data;
      logic [1:0] response;
      logic [23:0] patterns [8];
      logic [11:0] unmapped [10] = '{12'h014, 12'h018, 12'h01C, 12'h04C, 12'h058, 12'h060, 12'h100, 12'h400, 12'h800, 12'hFFC};
      logic [11:0] read_only [8] = '{ADDRESS_ID, ADDRESS_CONFIG, ADDRESS_STATUS, ADDRESS_PATTERN, ADDRESS_BIST_STATUS,
                                     ADDRESS_BIST_FAIL, ADDRESS_OPS_DONE, ADDRESS_DROPPED_BEATS};

      cycle_limit = 20000;
      start_run();

      // identification and reset values
      expect_read(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
      expect_read(ADDRESS_CONFIG, {16'd0, 8'd20, 4'd4, 4'(vfu_pkg::MADD_PIPES)}, 32'hFFFF_FFFF, "CONFIG");
      expect_read(ADDRESS_ROUND, 32'd0, 32'hFFFF_FFFF, "ROUND reset");
      expect_read(ADDRESS_EXC_ENABLE, 32'd0, 32'hFFFF_FFFF, "EXC_ENABLE reset");
      expect_read(ADDRESS_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS idle");
      for (int k = 0; k < 8; k++) begin
        expect_read(ADDRESS_PATTERN + 12'(4 * k), 32'(PATTERN_IDENTITY), 32'hFFFF_FFFF, "PATTERN reset");
      end
      expect_read(ADDRESS_BIST_STATUS, 32'd0, 32'hFFFF_FFFF, "BIST_STATUS reset");
      expect_read(ADDRESS_BIST_FAIL, 32'd0, 32'hFFFF_FFFF, "BIST_FAIL reset");
      expect_read(ADDRESS_OPS_DONE, 32'd0, 32'hFFFF_FFFF, "OPS_DONE reset");
      expect_read(ADDRESS_DROPPED_BEATS, 32'd0, 32'hFFFF_FFFF, "DROPPED_BEATS reset");

      // read-write registers with byte strobes
      expect_write(ADDRESS_ROUND, 32'hFFFF_FFFF, RESP_OKAY, "ROUND");
      expect_read(ADDRESS_ROUND, 32'd3, 32'hFFFF_FFFF, "ROUND written");
      axi_write_timed(ADDRESS_ROUND, 32'd1, 4'b1110, 0, 0, 0, response);
      void'(check(response == RESP_OKAY));
      expect_read(ADDRESS_ROUND, 32'd3, 32'hFFFF_FFFF, "ROUND without its byte strobe");
      axi_write_timed(ADDRESS_ROUND, 32'd1, 4'b0001, 0, 0, 0, response);
      expect_read(ADDRESS_ROUND, 32'd1, 32'hFFFF_FFFF, "ROUND with its byte strobe");
      expect_write(ADDRESS_EXC_ENABLE, 32'hFFFF_FFEA, RESP_OKAY, "EXC_ENABLE");
      expect_read(ADDRESS_EXC_ENABLE, 32'h0A, 32'hFFFF_FFFF, "EXC_ENABLE written");
      axi_write_timed(ADDRESS_EXC_ENABLE, 32'h15, 4'b0000, 0, 0, 0, response);
      expect_read(ADDRESS_EXC_ENABLE, 32'h0A, 32'hFFFF_FFFF, "EXC_ENABLE with no strobe");

      for (int k = 1; k < 8; k++) begin
        patterns[k] = random_permutation();
        expect_write(ADDRESS_PATTERN + 12'(4 * k), {8'hA5, patterns[k]}, RESP_OKAY, "PATTERN");
      end
      for (int k = 1; k < 8; k++) begin
        expect_read(ADDRESS_PATTERN + 12'(4 * k), 32'(patterns[k]), 32'hFFFF_FFFF, "PATTERN written");
      end
      for (int k = 1; k < 8; k++) begin
        logic [3:0] strobe;
        logic [23:0] fresh;
        logic [23:0] merged;

        strobe = 4'(random_range(0, 15));
        fresh = random_permutation();
        merged = patterns[k];
        for (int i = 0; i < 3; i++) if (strobe[i]) merged[8 * i +: 8] = fresh[8 * i +: 8];
        axi_write_timed(ADDRESS_PATTERN + 12'(4 * k), {8'h5A, fresh}, strobe, 0, 0, 0, response);
        void'(check(response == RESP_OKAY));
        patterns[k] = merged;
        expect_read(ADDRESS_PATTERN + 12'(4 * k), 32'(merged), 32'hFFFF_FFFF, "PATTERN with byte strobes");
      end

      // errors: unmapped offsets, read-only registers
      foreach (unmapped[i]) begin
        expect_slverr_read(unmapped[i], "unmapped read");
        expect_write(unmapped[i], 32'hFFFF_FFFF, RESP_SLVERR, "unmapped write");
      end
      foreach (read_only[i]) expect_write(read_only[i], 32'h0000_0FFF, RESP_SLVERR, "read-only write");
      expect_read(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after writes");
      expect_read(ADDRESS_CONFIG, {16'd0, 8'd20, 4'd4, 4'(vfu_pkg::MADD_PIPES)}, 32'hFFFF_FFFF, "CONFIG after writes");
      expect_read(ADDRESS_PATTERN, 32'(PATTERN_IDENTITY), 32'hFFFF_FFFF, "PATTERN 0 after a write");
      expect_read(ADDRESS_ROUND, 32'd1, 32'hFFFF_FFFF, "ROUND after error writes");
      expect_read(ADDRESS_EXC_ENABLE, 32'h0A, 32'hFFFF_FFFF, "EXC_ENABLE after error writes");
      expect_read(ADDRESS_OPS_DONE, 32'd0, 32'hFFFF_FFFF, "OPS_DONE after a write");
      for (int k = 1; k < 8; k++) begin
        expect_read(ADDRESS_PATTERN + 12'(4 * k), 32'(patterns[k]), 32'hFFFF_FFFF, "PATTERN after error writes");
      end

      // address and data in either order, late responses, a read beside a write
      for (int trial = 0; trial < 12; trial++) begin
        int address_delay;
        int data_delay;
        int response_delay;
        logic [31:0] value;

        address_delay = random_range(0, 4);
        data_delay = random_range(0, 4);
        response_delay = random_range(0, 3);
        value = 32'(random_range(0, 31));
        fork
          begin
            axi_write_timed(ADDRESS_EXC_ENABLE, value, 4'hF, address_delay, data_delay, response_delay, response);
            void'(check(response == RESP_OKAY));
          end
          begin
            logic [31:0] id;
            logic [1:0] id_response;

            axi_read_timed(ADDRESS_ID, random_range(0, 3), id, id_response);
            if (!check(id == ID_VALUE && id_response == RESP_OKAY)) report("ID read beside a write");
          end
        join
        expect_read(ADDRESS_EXC_ENABLE, value, 32'hFFFF_FFFF, "EXC_ENABLE after an ordered write");
      end
      axi_read(ADDRESS_EXC_ENABLE, data, response);
      exception_enable = data[4:0];
      for (int k = 1; k < 8; k++) pattern_table[k] = patterns[k];
      round_mode = 2'd1;

      // configuration in use: operations under the written patterns and rounding
      for (int v = 0; v < 8; v++) push_load(v, 64, v, random_vector(0), ORDER_IN_ORDER, 2);
      push_op(make_arith(OPCODE_VMADD, 1'b0, 8, 0, 1, 2, 64, 1'b1, 6));
      push_store(8, 64, 7);
      wait_issued();
      axi_read(ADDRESS_STATUS, data, response);
      if (!check(response == RESP_OKAY && data[0] == 1'b1)) report($sformatf("STATUS %h while busy", data));
      wait_quiet();
      expect_read(ADDRESS_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS idle after work");
      push_raw_beat(4'hF, 3, '0, cycle + 2);
      push_raw_beat(4'h2, 0, '0, cycle + 2);
      check_counters("axi");

      // core registers during a core reset, AXI registers beside it
      core_reset_request = 1'b1;
      wait_axi_cycles(3);
      expect_slverr_read(ADDRESS_STATUS, "STATUS in core reset");
      expect_slverr_read(ADDRESS_OPS_DONE, "OPS_DONE in core reset");
      expect_slverr_read(ADDRESS_DROPPED_BEATS, "DROPPED_BEATS in core reset");
      expect_slverr_read(ADDRESS_BIST_STATUS, "BIST_STATUS in core reset");
      expect_slverr_read(ADDRESS_BIST_FAIL, "BIST_FAIL in core reset");
      expect_write(ADDRESS_BIST_CTRL, 32'd1, RESP_SLVERR, "BIST_CTRL in core reset");
      expect_read(ADDRESS_ROUND, 32'd1, 32'hFFFF_FFFF, "ROUND in core reset");
      expect_write(ADDRESS_EXC_ENABLE, 32'h11, RESP_OKAY, "EXC_ENABLE in core reset");
      exception_enable = 5'h11;
      expect_read(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in core reset");
      core_reset_request = 1'b0;
      wait_cycles(1);
      first_cycle_core_read(ADDRESS_OPS_DONE, 32'd0, "first cycle after core reset");
      wait_cycles(12);
      expect_read(ADDRESS_BIST_STATUS, 32'd0, 32'hFFFF_FFFF, "no BIST after a write in core reset");
      expect_read(ADDRESS_EXC_ENABLE, 32'h11, 32'hFFFF_FFFF, "EXC_ENABLE written in core reset");
      if (!check(sampled_iss_ready)) report("iss_ready_o low after a BIST_CTRL write in core reset");

      // an AXI4-Lite reset alone, with a write in its first cycle after
      axi_reset_pulse(6);
      next_axi_tick();
      axi_write_timed(ADDRESS_PATTERN + 12'h04, 32'h00FA_C688 ^ 32'h0000_0E07, 4'hF, 0, 0, 0, response);
      void'(check(response == RESP_OKAY));
      expect_read(ADDRESS_PATTERN + 12'h04, 32'h00FA_C688 ^ 32'h0000_0E07, 32'hFFFF_FFFF, "PATTERN 1 written first");
      expect_read(ADDRESS_PATTERN + 12'h08, 32'(PATTERN_IDENTITY), 32'hFFFF_FFFF, "PATTERN 2 after s_axi_aresetn");
      expect_read(ADDRESS_ROUND, 32'd0, 32'hFFFF_FFFF, "ROUND after s_axi_aresetn");
      expect_read(ADDRESS_OPS_DONE, 32'(completions - ops_done_base), 32'hFFFF_FFFF, "OPS_DONE survives s_axi_aresetn");
      pattern_table[1] = 24'hFAC688 ^ 24'h000E07;
      $display("FIGURE axi_output_changes_checked %0d", phase_changes);
      if (!check(phase_changes > 50)) report("AXI4-Lite phase monitor saw too few output changes");
      idle_check(24, 64);
    endtask

    // RUN: BIST
    function void bist_arm();
      bist_rows_written.delete();
      bist_row_writes.delete();
      bist_row_values.delete();
      bist_first_write = -1;
      vfu_observe_pkg::fault_arm();
      bist_window = 1'b1;
    endfunction

    // BIST TIMING
    // BIST starts at the later of B and C + 2, where B is the edge at which s_axi_bvalid of the request rises
    // and C the last edge at which cpl_valid_o rose before iss_ready_o is high again. No operation is taken
    // after B until then, so every such completion belongs to one accepted up to B. Every request of the
    // bist run is timed, since none of them meets a reset.
    function void bist_timing_arm(string what);
      if (!check(timing_state == TIMING_IDLE)) report($sformatf("%s: BIST request timed before %s ended", what, timing_name));
      timing_name = what;
      timing_request_edge = -1;
      timing_ready_edge = -1;
      timing_previous_bvalid = 1'b1;        // the last write's response may still be in the sample
      timing_state = TIMING_ARMED;
    endfunction

    function void bist_timing();
      int start;

      if (timing_state == TIMING_ARMED) begin
        if (sampled_bvalid && !timing_previous_bvalid) begin
          timing_request_edge = cycle - 1;  // sampled at the core edge after the axi_clk edge that raised it
          timing_state = TIMING_RUNNING;
        end
        timing_previous_bvalid = sampled_bvalid;
      end

      // the first high iss_ready_o from B on ends the low stretch
      if (timing_state == TIMING_RUNNING && sampled_iss_ready) begin
        timing_ready_edge = cycle - 1;
        start = timing_request_edge;
        if (last_completion_edge + 2 > start) start = last_completion_edge + 2;
        if (!check(timing_ready_edge == start + BIST_READY_CYCLES)) begin
          report($sformatf("%s: iss_ready_o low from edge %0d and high again from edge %0d, expected %0d (start %0d, last completion %0d)",
                           timing_name, timing_request_edge, timing_ready_edge, start + BIST_READY_CYCLES, start,
                           last_completion_edge));
        end
        if (verbose) begin
          $display("BIST timing, %s: s_axi_bvalid rose at edge %0d, last completion at %0d, start at %0d, iss_ready_o high again from %0d (start + %0d)",
                   timing_name, timing_request_edge, last_completion_edge, start, timing_ready_edge,
                   timing_ready_edge - start);
        end
        timing_state = TIMING_IDLE;
      end
    endfunction

    function void bist_timing_done(string what);
      if (!check(timing_state == TIMING_IDLE && timing_ready_edge >= 0)) begin
        report($sformatf("%s: iss_ready_o not seen high again after the request (s_axi_bvalid rose at edge %0d)", what,
                         timing_request_edge));
      end
      timing_state = TIMING_IDLE;
    endfunction

    task run_bist(input logic [19:0] expected_fail, input logic [19:0] fail_mask, input string what,
                  input bit check_cleared = 1'b0);
      bist_arm();
      bist_timing_arm(what);
      expect_write(ADDRESS_BIST_CTRL, 32'd1, RESP_OKAY, {what, ": BIST_CTRL"});
      bist_finish(expected_fail, fail_mask, what, check_cleared);
    endtask

    // Waits for the end of a requested run and checks its result and its writes.
    task bist_finish(input logic [19:0] expected_fail, input logic [19:0] fail_mask, input string what,
                     input bit check_cleared = 1'b0);
      logic [31:0] data;
      logic [1:0] response;
      int waited;
      bit seen_busy;

      wait_cycles(4);

      // On an idle unit BIST starts within a few cycles of the request and runs for about 1,285, so a read
      // 100 cycles after the request falls inside the run, after the start has cleared BIST_FAIL.
      if (check_cleared) begin
        logic [31:0] status;
        logic [1:0] status_response;

        wait_cycles(96);
        axi_read(ADDRESS_BIST_FAIL, data, response);
        axi_read(ADDRESS_BIST_STATUS, status, status_response);
        if (!check(response == RESP_OKAY && data == 32'd0 && status_response == RESP_OKAY && status[0])) begin
          report($sformatf("%s: BIST_FAIL %h during the run (BIST_STATUS %h), expected 0 after the start", what, data,
                           status));
        end
      end
      seen_busy = 1'b0;
      waited = 0;
      // STATUS is read between two BIST_STATUS reads, so that a busy flag on both sides proves BIST ran
      // during the STATUS read.
      forever begin
        logic [31:0] status;
        logic ready;

        axi_read(ADDRESS_STATUS, status, response);
        ready = sampled_iss_ready;
        axi_read(ADDRESS_BIST_STATUS, data, response);
        if (!check(response == RESP_OKAY)) report({what, ": BIST_STATUS refused"});
        if (seen_busy && data[0]) begin
          if (!check(status[1])) report({what, ": STATUS BIST busy bit low while BIST runs"});
        end
        if (data[0] || !seen_busy) begin
          if (!check(!ready)) report({what, ": iss_ready_o high while BIST is requested or running"});
        end
        if (data[0]) seen_busy = 1'b1;
        if (seen_busy && data[1] && !data[0]) break;
        waited++;
        if (waited > 2000) begin
          void'(check(1'b0));
          report({what, ": BIST did not finish"});
          break;
        end
      end
      if (!check(seen_busy)) report({what, ": BIST_STATUS never showed busy"});
      axi_read(ADDRESS_BIST_FAIL, data, response);
      if (!check(response == RESP_OKAY && (data[19:0] & fail_mask) == expected_fail && data[31:20] == 12'd0)) begin
        report($sformatf("%s: BIST_FAIL %h, expected %h under mask %h", what, data, expected_fail, fail_mask));
      end
      bist_window = 1'b0;
      wait_cycles(4);
      if (!check(sampled_iss_ready)) report({what, ": iss_ready_o low after BIST"});
      bist_timing_done(what);

      for (int m = 0; m < vfu_observe_pkg::macro_path.size(); m++) begin
        if (!check(bist_rows_written.exists(m) && bist_rows_written[m] == '1)) begin
          report($sformatf("%s: BIST did not write every row of %s", what, vfu_observe_pkg::macro_path[m]));
          continue;
        end
        for (int r = 0; r < 64; r++) begin
          if (!check(bist_row_writes[m][r] == 10 && bist_row_values[m][r] == 10'b01_0101_0101)) begin
            report($sformatf("%s: row %0d of %s written %0d times with values %b, expected 0101010101", what, r,
                             vfu_observe_pkg::macro_path[m], bist_row_writes[m][r], bist_row_values[m][r]));
            break;
          end
        end
      end
      registers_forget();
    endtask

    // BIST requested while a load waits for its beats starts only after the load has completed.
    task bist_behind_load();
      logic [2047:0] memory;
      logic [3:0] tag;
      logic [31:0] data;
      logic [1:0] response;
      longint writes_before;
      int load_operation;
      int waited;

      memory = random_vector(2);
      push_load(9, 64, 0, memory, ORDER_NONE);
      wait_issued();
      tag = last_load_tag;
      load_operation = last_tag;
      wait_cycles(4);
      writes_before = macro_write_edges();
      bist_timing_arm("BIST behind a load");
      expect_write(ADDRESS_BIST_CTRL, 32'd1, RESP_OKAY, "BIST behind a load: BIST_CTRL");
      wait_cycles(40);
      if (!check(!sampled_iss_ready)) report("BIST behind a load: iss_ready_o high after the request");
      expect_read(ADDRESS_BIST_STATUS, 32'd1, 32'h1, "BIST behind a load: BIST_STATUS busy");
      if (!check(macro_write_edges() == writes_before)) begin
        report("BIST behind a load: macros written while the load return entry was allocated");
      end

      for (int b = 0; b < 8; b++) push_raw_beat(tag, b, load_beat_data(memory, b), cycle + 2);
      while (outstanding.exists(load_operation)) next_core_tick();
      bist_window = 1'b1;
      waited = 0;
      forever begin
        axi_read(ADDRESS_BIST_STATUS, data, response);
        if (response == RESP_OKAY && !data[0]) break;
        waited++;
        if (waited > 2000) begin
          void'(check(1'b0));
          report("BIST behind a load: BIST did not finish");
          break;
        end
      end
      if (!check(data[1])) report("BIST behind a load: BIST_STATUS not done");
      expect_read(ADDRESS_BIST_FAIL, 32'd0, 32'hFFFF_FFFF, "BIST behind a load: BIST_FAIL");
      wait_cycles(4);
      bist_window = 1'b0;
      if (!check(sampled_iss_ready)) report("BIST behind a load: iss_ready_o low after BIST");
      bist_timing_done("BIST behind a load");

      // the run leaves every register at all ones
      registers_ones();
      push_store(9, 64);
      push_store(30, 64, 5);
      wait_quiet();
    endtask

    // BIST REQUEST BESIDE AN OPERATION
    // iss_ready_o is low only from the edge at which s_axi_bvalid of the request rises, so a word offered in
    // the cycle before it is accepted at that edge and must complete, with its data right, before BIST
    // starts. Each word is timed for a rise two core edges after the AW and W transfer, and its acceptance
    // is checked against the rise as seen, at it or the given number of edges before it.
    localparam int BESIDE_ARITH = 0;
    localparam int BESIDE_LOAD = 1;
    localparam int BESIDE_STORE = 2;

    task bist_beside_operation(input int kind, input int early);
      string name;
      string what;
      logic [2047:0] memory;
      logic [1:0] response;
      logic fmt;
      int transfer_edge;
      int rise_edge;
      int accept_edge;
      int done_edge;
      int tag;

      case (kind)
        BESIDE_ARITH: name = "VADD";
        BESIDE_LOAD: name = "VLOAD";
        default: name = "VSTORE";
      endcase
      case (early)
        0: what = $sformatf("BIST request, %s accepted at the rise of s_axi_bvalid", name);
        1: what = $sformatf("BIST request, %s accepted 1 edge before the rise of s_axi_bvalid", name);
        default: what = $sformatf("BIST request, %s accepted %0d edges before the rise of s_axi_bvalid", name, early);
      endcase
      fmt = 1'(early % 2);
      memory = random_vector(2);
      push_load(1, 64, 0, random_vector(2), ORDER_IN_ORDER, 2);
      push_load(2, 64, 0, random_vector(2), ORDER_IN_ORDER, 2);
      wait_quiet();

      // start at an odd core edge, one before an axi_clk edge
      next_core_tick();
      if (cycle % 2 == 0) next_core_tick();
      transfer_edge = cycle + 3;
      rise_edge = -1;
      bist_arm();
      if (!check(!sampled_bvalid)) report({what, ": s_axi_bvalid high before the request"});
      bist_timing_arm(what);
      fork
        axi_write_timed(ADDRESS_BIST_CTRL, 32'd1, 4'h1, 0, 0, 0, response);

        // A word pushed now is offered after the next edge and accepted at the one after it.
        begin
          wait_cycles(transfer_edge - early - cycle);
          case (kind)
            BESIDE_ARITH: push_op(make_arith(OPCODE_VADD, fmt, 8, 1, 0, 2, 64));
            BESIDE_LOAD: push_load(9, 64, 0, memory, ORDER_IN_ORDER, 2);
            default: push_store(1, 64);
          endcase
        end

        // s_axi_bvalid is sampled at the falling edge of the master clock, which is the core edge after
        // the axi_clk edge that raised it.
        begin
          while (rise_edge < 0 && cycle < transfer_edge + 40) begin
            next_core_tick();
            if (sampled_bvalid) rise_edge = cycle - 1;
          end
        end
      join
      if (!check(response == RESP_OKAY)) report($sformatf("%s: BIST_CTRL response %b", what, response));
      accept_edge = (issue_queue.size() == 0 && !issue_presented) ? last_issue_edge : -1;
      if (!check(rise_edge >= 0 && accept_edge == rise_edge - early)) begin
        report($sformatf("%s: word accepted at edge %0d, s_axi_bvalid rose at edge %0d", what, accept_edge,
                         rise_edge));
      end
      tag = last_tag;

      done_edge = -1;
      fork
        bist_finish(20'd0, 20'hFFFFF, what);
        begin
          while (outstanding.exists(tag) && cycle < rise_edge + 4000) next_core_tick();
          if (!outstanding.exists(tag)) done_edge = cycle;
        end
      join
      if (!check(done_edge >= 0 && bist_first_write >= 0 && done_edge < bist_first_write)) begin
        report($sformatf("%s: operation completed at edge %0d, BIST first wrote a macro at edge %0d", what,
                         done_edge, bist_first_write));
      end
      if (verbose) begin
        $display("%s: AW and W at edge %0d, rise at %0d, accepted at %0d, completed at %0d, first BIST write at %0d", what,
                 transfer_edge, rise_edge, accept_edge, done_edge, bist_first_write);
      end
      wait_quiet();
    endtask

    task test_bist();
      logic [31:0] data;
      logic [1:0] response;
      int lane_macro;
      int buffer_macro;

      cycle_limit = 40000;
      start_run();
      for (int v = 0; v < 32; v++) push_load(v, 64, 0, random_vector(2), ORDER_IN_ORDER, 2);
      wait_quiet();

      // requested while operations run; they finish first
      for (int i = 0; i < 6; i++) push_op(make_arith(OPCODE_VMADD, 1'(i % 2), 20 + i, i, i + 6, i + 12, 64));
      wait_cycles(3);
      fork
        run_bist(20'd0, 20'hFFFFF, "BIST while busy");
        wait_quiet();
      join
      expect_read(ADDRESS_BIST_STATUS, 32'h2, 32'hFFFF_FFFF, "BIST_STATUS done");

      bist_behind_load();

      // words accepted at the rise of the request's s_axi_bvalid and up to three edges before it
      for (int kind = BESIDE_ARITH; kind <= BESIDE_STORE; kind++) begin
        for (int early = 3; early >= 0; early--) bist_beside_operation(kind, early);
      end

      // work after BIST
      for (int v = 0; v < 32; v++) push_load(v, 64, 0, random_vector(2), ORDER_IN_ORDER, 2);
      push_op(make_arith(OPCODE_VMADD, 1'b0, 20, 0, 1, 2, 64));
      push_store(20, 64);
      wait_quiet();

      // a stuck bit in one lane bank and in one buffer macro
      lane_macro = -1;
      buffer_macro = -1;
      foreach (macro_lane[m]) begin
        if (macro_lane[m] >= 0 && macro_bank[m] >= 0 && lane_macro < 0 && macro_lane[m] == 2) lane_macro = m;
        if (macro_lane[m] < 0 && buffer_macro < 0) buffer_macro = m;
      end
      if (check(lane_macro >= 0)) begin
        vfu_observe_pkg::fault_macro = lane_macro;
        vfu_observe_pkg::fault_bit = 37;
        run_bist(20'd1 << (4 * macro_lane[lane_macro] + macro_bank[lane_macro]), 20'hFFFFF, "BIST with a lane fault");
      end else begin
        report("no lane 2 bank identified for fault injection");
      end
      if (check(buffer_macro >= 0)) begin
        vfu_observe_pkg::fault_macro = buffer_macro;
        vfu_observe_pkg::fault_bit = 5;
        run_bist(20'd0, 20'h0FFFF, "BIST with a buffer fault", 1'b1);
        axi_read(ADDRESS_BIST_FAIL, data, response);
        if (!check($countones(data[19:16]) == 1)) report($sformatf("buffer fault gave BIST_FAIL %h", data));
      end else begin
        report("no load buffer macro found for fault injection");
      end
      vfu_observe_pkg::fault_macro = -1;

      // One faulty read on one row of each macro of a checkerboard half, in the descending r0 w1 element of
      // the all-zero pass. BIST_FAIL must name exactly the faulty macros, and every buffer macro in the first.
      for (int half = 0; half < 2; half++) begin
        logic [19:0] expected;

        vfu_observe_pkg::fault_set.delete();
        expected = '0;
        foreach (macro_lane[m]) begin
          if (macro_lane[m] >= 0) begin
            if (!check(macro_bank[m] >= 0)) begin
              report($sformatf("bank of %s not identified", vfu_observe_pkg::macro_path[m]));
              continue;
            end
            if ((macro_lane[m] + macro_bank[m]) % 2 != half) continue;
            expected[4 * macro_lane[m] + macro_bank[m]] = 1'b1;
          end else begin
            if (half != 0) continue;
            expected[19:16] = 4'hF;
          end
          vfu_observe_pkg::fault_set[m] = 1'b1;
        end
        vfu_observe_pkg::fault_read = 128 + random_range(0, 63);
        vfu_observe_pkg::fault_bit = random_range(0, 63);
        run_bist(expected, 20'hFFFFF, $sformatf("BIST with one faulty read, half %0d", half));
      end
      vfu_observe_pkg::fault_set.delete();
      vfu_observe_pkg::fault_read = -1;

      run_bist(20'd0, 20'hFFFFF, "BIST after the faults", 1'b1);

      for (int v = 0; v < 32; v++) push_load(v, 64, 0, random_vector(2), ORDER_RANDOM, 2);
      push_op(make_arith(OPCODE_VMADD, 1'b1, 20, 0, 1, 2, 64));
      store_all_registers();
      check_counters("bist");
      idle_check(24, 64);
    endtask

    // RUN SELECTION
    task run();
      fork
        watchdog();
      join_none
      case (test_name)
        "workload": test_workload();
        "idle": test_idle();
        "scalar": test_scalar();
        "arith": test_arith();
        "conflicts": test_conflicts();
        "chaining": test_chaining();
        "loads": test_loads();
        "stores": test_stores();
        "exceptions": test_exceptions();
        "resets": test_resets();
        "axi": test_axi();
        "bist": test_bist();
        default: begin
          void'(check(1'b0));
          report($sformatf("unknown test %s", test_name));
        end
      endcase
      finish_run();
    endtask


  endclass

endpackage
