module koper_fma_tb;

  import koper_tb_pkg::*;
  import koper_model_pkg::*;

  // ports
  logic         clk;
  logic         ctl_clk;
  logic         rst_n;
  logic         ctl_rst_n;
  logic         bundle0_valid;
  logic [4:0]   bundle0_pair;
  logic [95:0]  bundle0_data;
  logic         bundle1_valid;
  logic [4:0]   bundle1_pair;
  logic [95:0]  bundle1_data;
  logic         load_valid;
  logic         load_proc;
  logic [4:0]   load_pair;
  logic [2:0]   load_quad;
  logic [7:0]   load_mask;
  logic [255:0] load_data;
  logic         load_ready;
  logic         exp_valid;
  logic         exp_proc;
  logic [4:0]   exp_pair;
  logic         exp_fp64;
  logic [3:0]   exp_slots;
  logic [255:0] exp_data;
  logic         exp_credit;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [15:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en;
  logic [32:0]  scan_in;
  logic [32:0]  scan_out;

  koper_fma dut (
    .clk           (clk),
    .ctl_clk       (ctl_clk),
    .rst_n         (rst_n),
    .ctl_rst_n     (ctl_rst_n),
    .bundle0_valid (bundle0_valid),
    .bundle0_pair  (bundle0_pair),
    .bundle0_data  (bundle0_data),
    .bundle1_valid (bundle1_valid),
    .bundle1_pair  (bundle1_pair),
    .bundle1_data  (bundle1_data),
    .load_valid    (load_valid),
    .load_proc     (load_proc),
    .load_pair     (load_pair),
    .load_quad     (load_quad),
    .load_mask     (load_mask),
    .load_data     (load_data),
    .load_ready    (load_ready),
    .exp_valid     (exp_valid),
    .exp_proc      (exp_proc),
    .exp_pair      (exp_pair),
    .exp_fp64      (exp_fp64),
    .exp_slots     (exp_slots),
    .exp_data      (exp_data),
    .exp_credit    (exp_credit),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run control
  string       test_name = "";
  int          status_count = 27;
  int          attempt_count = 50;
  int          source_count = 12;
  int          batch_count = 8;
  int          sweep_limit = 14;
  int          error_bundle_count = 300;
  int          sustained_bundle_count = 160;
  int          reader_bundle_count = 16;
  int          timeout_bundle_count = 70;
  int          generated32_count = 2048;
  int          generated64_count = 256;
  int          seed = 0;
  bit          trace = 0;
  real         period_ns = 0.0;
  int          cycle = 0;
  int          errors = 0;
  int          checks = 0;
  int          max_cycles = 0;
  bit          checking = 0;
  logic [63:0] rng_state = '0;

  // clocks
  int clk_edges = 0;

  function automatic real clock_period();
    real value;
    if (!$value$plusargs("period_ns=%f", value)) begin
      value = 0.9375;
    end
    return value;
  endfunction

  initial begin
    period_ns = clock_period();
    clk = 0;
    ctl_clk = 0;
    clk_edges = 0;
    #(period_ns / 2.0);
    forever begin
      clk = 1;
      clk_edges = clk_edges + 1;
      ctl_clk = (clk_edges % 2 == 0);
      #(period_ns / 2.0);
      clk = 0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    #(200000.0 * clock_period());
    $display("watchdog: simulation time limit reached at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic logic [255:0] random256();
    return {random64(), random64(), random64(), random64()};
  endfunction

  // values that are common as operands: normal numbers of moderate size
  function automatic logic [31:0] random_fp32();
    logic [31:0] value = random32();
    value[30:23] = 8'(100 + random_below(56));
    return value;
  endfunction

  function automatic logic [63:0] random_fp64();
    logic [63:0] value = random64();
    value[62:52] = 11'(990 + random_below(68));
    return value;
  endfunction

  // model state

  localparam int HALVES = 2 * 8 * 128 * 2;
  localparam int LOAD_SEEN = 7;

  logic [31:0] bank_value [HALVES];
  bit          bank_known [HALVES];
  logic [31:0] bank_choice [HALVES][4];
  int          bank_choices [HALVES];
  int          bank_flux [HALVES];
  bit          bank_flux_written [HALVES];
  int          bank_last_load [HALVES];

  function automatic int half_index(int proc, int register, int pair, int half);
    return (((proc * 8 + register % 8) * 128 + pair * 4 + register / 8) * 2 + half);
  endfunction

  function automatic int address_index(logic [15:0] address);
    return ((int'(address[13]) * 8 + int'(address[12:10])) * 128 + int'(address[9:3])) * 2 + int'(address[2]);
  endfunction

  // one outstanding debug read watches one half
  int          watch_index = 0;
  bit          watch_active = 0;
  bit          watch_unknown = 0;
  logic [31:0] watch_values [$];

  function automatic void watch_add(int index, logic [31:0] value, bit known);
    if (watch_active && watch_index == index) begin
      if (!known) begin
        watch_unknown = 1;
      end else begin
        watch_values.push_back(value);
      end
    end
  endfunction

  function automatic void watch_add_state(int index);
    if (bank_known[index]) begin
      watch_add(index, bank_value[index], 1);
    end else if (bank_choices[index] > 0) begin
      for (int i = 0; i < bank_choices[index]; i++) begin
        watch_add(index, bank_choice[index][i], 1);
      end
    end else begin
      watch_add(index, 0, 0);
    end
  endfunction

  // a write whose order against the other writers is fixed
  function automatic void bank_set(int index, logic [31:0] value, bit known);
    if (bank_flux[index] > 0) begin
      bank_flux_written[index] = 1;
    end
    bank_value[index] = value;
    bank_known[index] = known;
    bank_choices[index] = 0;
    watch_add(index, value, known);
  endfunction

  // the word holds one of two values
  function automatic void bank_either(int index, logic [31:0] first, bit first_known, logic [31:0] second,
                                      bit second_known);
    if (bank_flux[index] > 0) begin
      bank_flux_written[index] = 1;
    end
    watch_add(index, first, first_known);
    watch_add(index, second, second_known);
    if (first_known && second_known) begin
      bank_known[index] = (first == second);
      bank_value[index] = first;
      bank_choices[index] = (first == second) ? 0 : 2;
      bank_choice[index][0] = first;
      bank_choice[index][1] = second;
    end else begin
      bank_known[index] = 0;
      bank_choices[index] = 0;
    end
  endfunction

  function automatic void bank_forget(int index);
    bank_known[index] = 0;
    bank_choices[index] = 0;
    watch_add(index, 0, 0);
  endfunction

  // bundles in flight

  typedef struct {
    int          sequence_number;
    int          proc;
    int          pair;
    int          sample;
    int          c;
    bundle_t     b;
    decode_t     d;
    logic [31:0][1:0][31:0] register_value;
    logic [31:0][1:0]       register_known;
    logic [3:0][1:0][31:0]  result;
    logic [3:0][1:0]        result_known;
    logic [3:0][1:0][3:0]   flags;
    logic [3:0][2:0]        forwarded;
    logic [3:0][2:0][1:0][31:0] operand_value;
  } flight_t;

  typedef struct {
    int          push_edge;
    int          write_edge;
    int          pair;
    int          register;
    logic [1:0][31:0] value;
    logic [1:0]       known;
  } bypass_entry_t;

  flight_t       flights [$];
  bypass_entry_t bypass [2][4][$];
  int            bypass_depth = 0;
  int            last_accept [2];
  int            flight_count = 0;

  // completed bundles, kept for the tests that inspect them and for reports
  flight_t       finished [$];
  flight_t       retired [$];
  bit            keep_finished = 0;

  // export model

  typedef struct {
    int           sequence_number;
    int           proc;
    int           pair;
    bit           fp64;
    logic [3:0]   slots;
    logic [255:0] data;
    logic [7:0]   known;
    int           created;
  } export_entry_t;

  export_entry_t export_buffer [$];
  bit            record_exports = 0;
  logic [255:0]  observed_data [$];
  int            observed_pair [$];
  int            observed_proc [$];
  int            export_words_checked = 0;
  int            export_words_unknown = 0;
  int            export_credits = 0;
  bit            export_expect_valid = 0;
  export_entry_t export_expect;
  int            exports_seen = 0;
  int            export_first_edge = 0;
  int            export_last_edge = 0;

  // status model

  logic [15:0] error_bits = '0;
  int          rejects [2];
  int          export_drops = 0;
  logic [31:0] slot_ops [8];
  logic [3:0]  slot_flags [8];
  bit          slot_flags_known [8];
  logic [31:0] fp64_ops [2];
  logic [3:0]  fp64_flags [2];
  bit          fp64_flags_known [2];

  typedef struct {
    int          edge_number;
    logic [31:0] value;
    bit          known;
  } status_change_t;

  localparam int STATUS_REGISTERS = 32;
  status_change_t status_history [STATUS_REGISTERS][$];

  // loads

  typedef struct {
    int           sequence_number;
    int           accepted;
    int           proc;
    int           pair;
    int           quad;
    logic [7:0]   mask;
    logic [255:0] data;
    int           written;
    bit           resolved;
  } load_t;

  load_t load_flight [$];
  int    load_sequence = 0;
  int    load_last_accept [2];

  // exact write edges, for the ready counters
  int    load_queue_written [2];

  // bank write ports taken by results and loads, per edge
  logic [1:0][7:0] write_port_busy [$];
  int              write_port_first = 0;

  // resets as seen by the model

  bit rst_sampled [$];
  bit ctl_rst_sampled [$];
  int reset_a = 0;
  int slave_reset_x = 0;
  int slave_reset_y = 0;

  function automatic bit rst_low_at(int edge_number);
    if (edge_number < 1 || edge_number > rst_sampled.size()) begin
      return 1;
    end
    return !rst_sampled[edge_number - 1];
  endfunction

  function automatic bit clk_in_reset(int edge_number);
    return rst_low_at(edge_number - 2);
  endfunction

  // ctl_clk edges are the even clk edges
  function automatic bit ctl_low_at(int edge_number);
    if (edge_number < 2 || edge_number > ctl_rst_sampled.size()) begin
      return 1;
    end
    return !ctl_rst_sampled[edge_number - 1];
  endfunction

  function automatic bit ctl_in_reset(int edge_number);
    return ctl_low_at(edge_number - 4);
  endfunction

  // stimulus drives

  typedef struct {
    int      edge_number;
    int      pair;
    bundle_t b;
  } scheduled_t;

  scheduled_t schedule [2][$];
  bit         drive_bundle_valid [2];
  bundle_t    drive_bundle [2];
  int         drive_bundle_pair [2];
  int         generator_mode = 0;
  int         export_window [$];
  bit         allow_export_burst = 0;

  typedef struct {
    int           earliest;
    int           proc;
    int           pair;
    int           quad;
    logic [7:0]   mask;
    logic [255:0] data;
    bit           hold_valid;
  } load_request_t;

  load_request_t load_requests [$];
  bit            drive_load_valid = 0;
  load_request_t drive_load;

  // export receiver
  int credit_due [$];
  int credit_delay_max = 0;
  bit credit_hold = 0;
  int credit_owed = 0;
  int credit_extra [$];
  bit drive_credit = 0;

  // resets driven by the tests
  bit drive_rst_n = 0;
  bit drive_ctl_rst_n = 0;

  // debug master
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          expect_response;
    int          address_delay;
    int          data_delay;
    int          ready_delay;
    bit          address_done;
    bit          data_done;
    int          accept_edge;
    int          response_edge;
    bit          done;
    bit          cancelled;
    logic [1:0]  response;
    logic [31:0] read_data;
    bit          started;
    int          caught;
  } axi_txn_t;

  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_SLVERR = 1;
  localparam int EXPECT_EITHER = 2;

  axi_txn_t write_txn;
  axi_txn_t read_txn;
  bit       write_busy = 0;
  bit       read_busy = 0;
  axi_txn_t last_write;
  axi_txn_t last_read;
  int       axi_last_response_edge = 0;
  int       axi_reset_seen = 0;
  logic [31:0] pending_debug_old = '0;
  bit       pending_debug_old_known = 0;
  int       axi_idle_lag = 0;

  // sampled outputs
  bit          seen_load_ready = 0;
  bit          seen_exp_valid = 0;
  bit          seen_exp_proc = 0;
  logic [4:0]  seen_exp_pair = '0;
  bit          seen_exp_fp64 = 0;
  logic [3:0]  seen_exp_slots = '0;
  logic [255:0] seen_exp_data = '0;
  logic        seen_exp_valid_raw = '0;

  // status registers

  function automatic int status_slot(logic [15:0] address);
    logic [15:0] a = {address[15:2], 2'b00};
    if (a == ADDR_ID) return 0;
    if (a == ADDR_CONFIG) return 1;
    if (a == ADDR_ERROR) return 2;
    if (a == ADDR_EXPORT) return 3;
    if (a == ADDR_P0_REJECTS) return 4;
    if (a == ADDR_P1_REJECTS) return 5;
    if (a == ADDR_EXPORT_DROPS) return 6;
    for (int i = 0; i < tile_count; i++) begin
      if (a == slot_address(i / 4, i % 4, 0)) return 7 + 3 * i;
      if (a == slot_address(i / 4, i % 4, 4)) return 8 + 3 * i;
      if (a == slot_address(i / 4, i % 4, 8)) return 9 + 3 * i;
    end
    for (int p = 0; p < processor_count; p++) begin
      if (a == fp64_address(p, 0)) return 31 + 3 * p;
      if (a == fp64_address(p, 4)) return 32 + 3 * p;
      if (a == fp64_address(p, 8)) return 33 + 3 * p;
    end
    return -1;
  endfunction

  // registers that are read back: index into status_history
  function automatic int status_history_index(int slot);
    if (slot <= 6) return slot;
    if (slot >= 7 && slot <= 30) begin
      if ((slot - 7) % 3 == 2) return -1;
      return 7 + 2 * ((slot - 7) / 3) + ((slot - 7) % 3);
    end
    if (slot >= 31 && slot <= 36) begin
      if ((slot - 31) % 3 == 2) return -1;
      return 23 + 2 * ((slot - 31) / 3) + ((slot - 31) % 3);
    end
    return -1;
  endfunction

  function automatic logic [31:0] status_model_value(int history, output bit known);
    known = 1;
    case (history)
      0: return 32'h4B46_0001;
      1: begin
        known = bypass_depth > 0;
        return {12'd0, 4'd8, 4'd0, 4'd8, 5'd0, 3'(bypass_depth)};
      end
      2: return {16'd0, error_bits};
      3: return {20'd0, 4'(export_buffer.size()), 4'd0, 4'(export_credits)};
      4: return 32'(rejects[0]);
      5: return 32'(rejects[1]);
      6: return 32'(export_drops);
      default: begin
        if (history >= 7 && history < 23) begin
          int i = (history - 7) / 2;
          if ((history - 7) % 2 == 0) return slot_ops[i];
          known = slot_flags_known[i];
          return {28'd0, slot_flags[i]};
        end
        if (history >= 23 && history < 27) begin
          int p = (history - 23) / 2;
          if ((history - 23) % 2 == 0) return fp64_ops[p];
          known = fp64_flags_known[p];
          return {28'd0, fp64_flags[p]};
        end
      end
    endcase
    known = 0;
    return 0;
  endfunction

  function automatic void status_record(int edge_number);
    for (int h = 0; h < status_count; h++) begin
      bit known;
      logic [31:0] value = status_model_value(h, known);
      int last = status_history[h].size() - 1;
      if (last < 0 || status_history[h][last].value != value || status_history[h][last].known != known) begin
        status_change_t change;
        change.edge_number = edge_number;
        change.value = value;
        change.known = known;
        status_history[h].push_back(change);
      end
      while (status_history[h].size() > 2 && status_history[h][1].edge_number < edge_number - 400) begin
        void'(status_history[h].pop_front());
      end
    end
  endfunction

  // a status read may return any value held from first to last
  function automatic bit status_allowed(int history, int first, int last, logic [31:0] value, output bit known);
    int n = status_history[history].size();
    known = 1;
    for (int i = 0; i < n; i++) begin
      int from_edge = status_history[history][i].edge_number;
      int to_edge = (i + 1 < n) ? status_history[history][i + 1].edge_number - 1 : 1 << 30;
      if (to_edge >= first && from_edge <= last) begin
        if (!status_history[history][i].known) begin
          known = 0;
          return 1;
        end
        if (status_history[history][i].value == value) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic void status_clear_all();
    error_bits = 0;
    rejects[0] = 0;
    rejects[1] = 0;
    export_drops = 0;
    for (int i = 0; i < tile_count; i++) begin
      slot_ops[i] = 0;
      slot_flags[i] = 0;
      slot_flags_known[i] = 1;
    end
    for (int p = 0; p < processor_count; p++) begin
      fp64_ops[p] = 0;
      fp64_flags[p] = 0;
      fp64_flags_known[p] = 1;
    end
  endfunction

  function automatic void count_reject(int proc);
    if (rejects[proc] < 65535) begin
      rejects[proc]++;
    end
  endfunction

  // model: one clk edge

  function automatic void model_reset_clk(int n);
    // bundles that have not written by A+1 are cancelled
    flights.delete();
    for (int p = 0; p < processor_count; p++) begin
      for (int k = 0; k < slot_count; k++) begin
        bypass[p][k].delete();
      end
      last_accept[p] = -10;
      load_queue_written[p] = 0;
    end
    export_buffer.delete();
    export_credits = 8;
    export_expect_valid = 0;
    status_clear_all();

    // loads not written by A+1 are discarded, and those that may have been written leave either value
    foreach (load_flight[i]) begin
      load_t l = load_flight[i];
      if (l.resolved) continue;
      for (int lane = 0; lane < lane_count; lane++) begin
        for (int half = 0; half < half_count; half++) begin
          if (l.mask[2 * lane + half]) begin
            int index = half_index(l.proc, 4 * l.quad + lane, l.pair, half);
            logic [31:0] value = l.data[64 * lane + 32 * half +: 32];
            if (l.accepted + 2 <= n - 1) begin
              bank_flux[index]--;
              if (bank_last_load[index] == l.sequence_number) begin
                bank_either(index, bank_value[index], bank_known[index] && bank_choices[index] == 0, value, 1);
              end
              if (bank_flux[index] == 0) begin
                bank_flux_written[index] = 0;
              end
            end
          end
        end
      end
    end
    load_flight.delete();
  endfunction

  function automatic void model_start_load_flux(load_t l);
    for (int lane = 0; lane < lane_count; lane++) begin
      for (int half = 0; half < half_count; half++) begin
        if (l.mask[2 * lane + half]) begin
          int index = half_index(l.proc, 4 * l.quad + lane, l.pair, half);
          bank_flux[index]++;
          watch_add(index, l.data[64 * lane + 32 * half +: 32], 1);
        end
      end
    end
  endfunction

  function automatic void model_finish_load(load_t l);
    for (int lane = 0; lane < lane_count; lane++) begin
      for (int half = 0; half < half_count; half++) begin
        if (l.mask[2 * lane + half]) begin
          int index = half_index(l.proc, 4 * l.quad + lane, l.pair, half);
          logic [31:0] value = l.data[64 * lane + 32 * half +: 32];
          bank_flux[index]--;
          if (bank_last_load[index] == l.sequence_number) begin
            if (bank_flux_written[index]) begin
              bank_either(index, value, 1, bank_value[index], bank_known[index] && bank_choices[index] == 0);
            end else begin
              bank_set(index, value, 1);
            end
          end
          if (bank_flux[index] == 0) begin
            bank_flux_written[index] = 0;
          end
        end
      end
    end
  endfunction

  // value of a register half as a bundle read at this edge sees it
  function automatic bit bank_read(int index, output logic [31:0] value);
    value = bank_value[index];
    return bank_known[index] && bank_choices[index] == 0 && bank_flux[index] == 0;
  endfunction

  function automatic void capture_reads(inout flight_t f, input bit second);
    for (int register = 0; register < register_count; register++) begin
      if (f.d.needed[register] && f.d.second_read[register] == second) begin
        for (int half = 0; half < half_count; half++) begin
          logic [31:0] value;
          bit known;
          known = bank_read(half_index(f.proc, register, f.pair, half), value);
          f.register_value[register][half] = value;
          f.register_known[register][half] = known;
        end
      end
    end
  endfunction

  // operand of slot k at the even use edge, after the forwarding decision
  function automatic void operand(inout flight_t f, input int k, input int position, output logic [1:0][31:0] value,
                                  output logic [1:0] known);
    int register = (position == 0) ? f.b.slots[k].src_a : (position == 1) ? f.b.slots[k].src_b : f.b.slots[k].src_c;
    int read_edge = f.c + (f.d.second_read[register] ? 1 : 0);
    int n = bypass[f.proc][k].size();
    value = f.register_value[register];
    known = f.register_known[register];
    f.forwarded[k][position] = 0;
    for (int i = n - 1; i >= 0 && i >= n - bypass_depth; i--) begin
      if (bypass[f.proc][k][i].register == register && bypass[f.proc][k][i].pair == f.pair) begin
        if (bypass[f.proc][k][i].write_edge > read_edge) begin
          value = bypass[f.proc][k][i].value;
          known = bypass[f.proc][k][i].known;
          f.forwarded[k][position] = 1;
        end
        break;
      end
    end
  endfunction

  function automatic void compute(inout flight_t f);
    f.result = '0;
    f.result_known = '0;
    f.flags = '0;
    if (f.b.fp64) begin
      if (f.b.slots[0].enable) begin
        int ra = {f.b.slots[0].src_a[4:1], 1'b0};
        int rb = {f.b.slots[0].src_b[4:1], 1'b0};
        int rc = {f.b.slots[0].src_c[4:1], 1'b0};
        for (int t = 0; t < half_count; t++) begin
          fma_result_t r = fma64({f.register_value[ra + 1][t], f.register_value[ra][t]},
                                 {f.register_value[rb + 1][t], f.register_value[rb][t]},
                                 {f.register_value[rc + 1][t], f.register_value[rc][t]},
                                 f.b.slots[0].variant);
          bit known = f.register_known[ra][t] && f.register_known[ra + 1][t] && f.register_known[rb][t]
                      && f.register_known[rb + 1][t] && f.register_known[rc][t] && f.register_known[rc + 1][t];
          f.result[0][t] = r.value[31:0];
          f.result[1][t] = r.value[63:32];
          f.result_known[0][t] = known;
          f.result_known[1][t] = known;
          f.flags[0][t] = r.flags;
        end
      end
    end else begin
      for (int k = 0; k < slot_count; k++) begin
        if (f.b.slots[k].enable) begin
          logic [1:0][31:0] a;
          logic [1:0][31:0] b;
          logic [1:0][31:0] c;
          logic [1:0] ka;
          logic [1:0] kb;
          logic [1:0] kc;
          operand(f, k, 0, a, ka);
          operand(f, k, 1, b, kb);
          operand(f, k, 2, c, kc);
          f.operand_value[k][0] = a;
          f.operand_value[k][1] = b;
          f.operand_value[k][2] = c;
          for (int t = 0; t < half_count; t++) begin
            fma_result_t r = fma32(a[t], b[t], c[t], f.b.slots[k].variant);
            f.result[k][t] = r.value[31:0];
            f.result_known[k][t] = ka[t] && kb[t] && kc[t];
            f.flags[k][t] = r.flags;
          end
        end
      end
    end
  endfunction

  function automatic void push_entries(inout flight_t f);
    if (f.b.fp64) begin
      return;
    end
    for (int k = 0; k < slot_count; k++) begin
      if (f.b.slots[k].enable) begin
        bypass_entry_t e;
        e.push_edge = f.c + 9;
        e.write_edge = f.c + 11;
        e.pair = f.pair;
        e.register = f.b.slots[k].dst;
        e.value = f.result[k];
        e.known = f.result_known[k];
        bypass[f.proc][k].push_back(e);
        while (bypass[f.proc][k].size() > 8) begin
          void'(bypass[f.proc][k].pop_front());
        end
      end
    end
  endfunction

  // one result per thread: the even one at c+9, the odd one at c+10
  function automatic void count_results(inout flight_t f, input int t);
    if (f.b.fp64) begin
      if (f.b.slots[0].enable) begin
        fp64_ops[f.proc]++;
        if (f.result_known[0][t]) begin
          fp64_flags[f.proc] |= f.flags[0][t];
        end else begin
          fp64_flags_known[f.proc] = 0;
        end
      end
      return;
    end
    for (int k = 0; k < slot_count; k++) begin
      if (f.b.slots[k].enable) begin
        int i = 4 * f.proc + k;
        slot_ops[i]++;
        if (f.result_known[k][t]) begin
          slot_flags[i] |= f.flags[k][t];
        end else begin
          slot_flags_known[i] = 0;
        end
      end
    end
  endfunction

  function automatic void write_results(inout flight_t f);
    if (f.b.fp64) begin
      if (f.b.slots[0].enable) begin
        int rd = {f.b.slots[0].dst[4:1], 1'b0};
        for (int t = 0; t < half_count; t++) begin
          bank_set(half_index(f.proc, rd, f.pair, t), f.result[0][t], f.result_known[0][t]);
          bank_set(half_index(f.proc, rd + 1, f.pair, t), f.result[1][t], f.result_known[1][t]);
        end
      end
      return;
    end
    for (int k = 0; k < slot_count; k++) begin
      if (f.b.slots[k].enable) begin
        for (int t = 0; t < half_count; t++) begin
          bank_set(half_index(f.proc, f.b.slots[k].dst, f.pair, t), f.result[k][t], f.result_known[k][t]);
        end
      end
    end
  endfunction

  function automatic export_entry_t make_export(inout flight_t f);
    export_entry_t e;
    e.sequence_number = f.sequence_number;
    e.proc = f.proc;
    e.pair = f.pair;
    e.fp64 = f.b.fp64;
    e.data = '0;
    e.known = '1;
    e.created = f.c + 11;
    if (f.b.fp64) begin
      e.slots = f.b.slots[0].enable ? 4'b0011 : 4'b0000;
      if (f.b.slots[0].enable) begin
        e.data[127:0] = {f.result[1][1], f.result[1][0], f.result[0][1], f.result[0][0]};
        e.known[3:0] = {f.result_known[1][1], f.result_known[1][0], f.result_known[0][1], f.result_known[0][0]};
      end
    end else begin
      for (int k = 0; k < slot_count; k++) begin
        e.slots[k] = f.b.slots[k].enable;
        if (f.b.slots[k].enable) begin
          e.data[64 * k +: 64] = {f.result[k][1], f.result[k][0]};
          e.known[2 * k +: 2] = f.result_known[k];
        end
      end
    end
    return e;
  endfunction

  // result writes of a processor at an edge, by bank
  function automatic logic [7:0] result_banks(int proc, int edge_number);
    logic [7:0] banks = '0;
    foreach (flights[i]) begin
      if (flights[i].proc == proc && flights[i].c + 11 == edge_number) begin
        if (flights[i].b.fp64) begin
          if (flights[i].b.slots[0].enable) begin
            banks[{flights[i].b.slots[0].dst[2:1], 1'b0}] = 1;
            banks[{flights[i].b.slots[0].dst[2:1], 1'b1}] = 1;
          end
        end else begin
          for (int k = 0; k < slot_count; k++) begin
            if (flights[i].b.slots[k].enable) begin
              banks[flights[i].b.slots[k].dst[2:0]] = 1;
            end
          end
        end
      end
    end
    return banks;
  endfunction

  // loads counted by the ready rule after edge n, exact
  function automatic int load_counter(int proc, int n);
    int count = 0;
    foreach (load_flight[i]) begin
      if (load_flight[i].proc == proc && load_flight[i].accepted <= n
          && (load_flight[i].written < 0 || load_flight[i].written + 1 > n)) begin
        count++;
      end
    end
    return count;
  endfunction

  // load queue write edges: the oldest load goes at the first edge with its four banks free of results
  function automatic void load_schedule(int n);
    for (int p = 0; p < processor_count; p++) begin
      foreach (load_flight[i]) begin
        if (load_flight[i].proc == p && load_flight[i].written < 0) begin
          if (load_flight[i].accepted + 2 <= n && load_queue_written[p] < n) begin
            logic [7:0] busy = result_banks(p, n);
            logic [7:0] need = (load_flight[i].quad % 2 == 0) ? 8'h0F : 8'hF0;
            if ((busy & need) == 0) begin
              load_flight[i].written = n;
              load_queue_written[p] = n;
            end
          end
          break;
        end
      end
    end
  endfunction

  function automatic void export_join(inout flight_t f, input int n);
    export_entry_t e = make_export(f);
    if (export_buffer.size() >= 8) begin
      if (export_drops < 65535) begin
        export_drops++;
      end
      error_bits[ERR_OVERFLOW] = 1;
    end else begin
      export_buffer.push_back(e);
    end
  endfunction

  function automatic void accept_bundle(int p, int n);
    bundle_t b = drive_bundle[p];
    decode_t d = decode(b);
    if (last_accept[p] == n - 1) begin
      error_bits[4 * p + ERR_SPACING] = 1;
      count_reject(p);
      return;
    end
    last_accept[p] = n;
    if (d.format_error || d.conflict) begin
      if (d.format_error) error_bits[4 * p + ERR_FORMAT] = 1;
      if (d.conflict) error_bits[4 * p + ERR_CONFLICT] = 1;
      count_reject(p);
      return;
    end
    begin
      flight_t f;
      f.sequence_number = flight_count++;
      f.proc = p;
      f.pair = drive_bundle_pair[p];
      f.sample = n;
      f.c = n + 2;
      f.b = b;
      f.d = d;
      f.register_value = '0;
      f.register_known = '0;
      f.result = '0;
      f.result_known = '0;
      f.flags = '0;
      f.forwarded = '0;
      f.operand_value = '0;
      flights.push_back(f);
      if (trace) note($sformatf("bundle %0d proc %0d pair %0d sampled: %h", f.sequence_number, p, f.pair, b));
    end
  endfunction

  function automatic void model_edge(int n);
    bit in_reset = clk_in_reset(n);

    // reset of the clk domain
    if (in_reset) begin
      if (!clk_in_reset(n - 1)) begin
        model_reset_clk(n);
      end
      export_buffer.delete();
      export_credits = 8;
      export_expect_valid = 0;
      status_clear_all();
      for (int p = 0; p < processor_count; p++) begin
        last_accept[p] = -10;
      end
    end else begin
      // result writes, then load and debug writes, then reads
      for (int i = 0; i < flights.size(); i++) begin
        if (flights[i].c + 11 == n) begin
          begin
            flight_t f = flights[i];
            write_results(f);
            flights[i] = f;
          end
        end
      end
      load_schedule(n);
      for (int i = 0; i < load_flight.size(); i++) begin
        if (load_flight[i].accepted + 2 == n) begin
          model_start_load_flux(load_flight[i]);
        end
        if (load_flight[i].accepted + LOAD_SEEN == n) begin
          model_finish_load(load_flight[i]);
          load_flight[i].resolved = 1;
        end
      end
      begin
        logic [1:0][7:0] busy;
        for (int p = 0; p < processor_count; p++) begin
          busy[p] = result_banks(p, n);
          foreach (load_flight[i]) begin
            if (load_flight[i].proc == p && load_flight[i].written == n) begin
              busy[p] |= (load_flight[i].quad % 2 == 0) ? 8'h0F : 8'hF0;
            end
          end
        end
        if (write_port_busy.size() == 0 || write_port_first + write_port_busy.size() != n) begin
          write_port_busy.delete();
          write_port_first = n;
        end
        write_port_busy.push_back(busy);
        if (write_port_busy.size() > 512) begin
          void'(write_port_busy.pop_front());
          write_port_first++;
        end
      end
      for (int i = 0; i < flights.size(); i++) begin
        if (flights[i].c + 9 == n) begin
          begin
            flight_t f = flights[i];
            push_entries(f);
            flights[i] = f;
          end
        end
      end
      for (int i = 0; i < flights.size(); i++) begin
        if (flights[i].c == n) begin
          begin
            flight_t f = flights[i];
            capture_reads(f, 0);
            flights[i] = f;
          end
        end else if (flights[i].c + 1 == n) begin
          begin
            flight_t f = flights[i];
            capture_reads(f, 1);
            flights[i] = f;
          end
        end
      end
      for (int i = 0; i < flights.size(); i++) begin
        if (flights[i].c + 4 == n) begin
          begin
            flight_t f = flights[i];
            compute(f);
            flights[i] = f;
          end
        end
        if (flights[i].c + 9 == n || flights[i].c + 10 == n) begin
          begin
            flight_t f = flights[i];
            count_results(f, n - flights[i].c - 9);
            flights[i] = f;
          end
        end
      end

      // export: leave, credit, join
      begin
        int credits_before = export_credits;
        export_expect_valid = 0;
        if (credits_before != 0 && export_buffer.size() > 0) begin
          export_expect = export_buffer.pop_front();
          export_expect_valid = 1;
          export_credits--;
        end
        if (drive_credit) begin
          if (credits_before == 8) begin
            error_bits[ERR_SURPLUS] = 1;
          end else begin
            export_credits++;
          end
        end
        for (int p = 0; p < processor_count; p++) begin
          for (int i = 0; i < flights.size(); i++) begin
            if (flights[i].proc == p && flights[i].c + 11 == n && flights[i].b.export_flag) begin
              begin
            flight_t f = flights[i];
            export_join(f, n);
            flights[i] = f;
          end
            end
          end
        end
      end

      // retire
      for (int i = flights.size() - 1; i >= 0; i--) begin
        if (flights[i].c + 11 <= n) begin
          if (keep_finished) begin
            finished.push_back(flights[i]);
          end
          retired.push_back(flights[i]);
          if (retired.size() > 64) begin
            void'(retired.pop_front());
          end
          flights.delete(i);
        end
      end
      for (int i = load_flight.size() - 1; i >= 0; i--) begin
        if (load_flight[i].accepted + LOAD_SEEN <= n && load_flight[i].written >= 0
            && load_flight[i].written + 1 <= n) begin
          load_flight.delete(i);
        end
      end

      // new bundles
      for (int p = 0; p < processor_count; p++) begin
        if (drive_bundle_valid[p]) begin
          accept_bundle(p, n);
        end
      end
    end
    status_record(n);
  endfunction

  // a bundle's operands as the model saw them, for a mismatch report
  function automatic void describe_bundle(int sequence_number);
    foreach (retired[i]) begin
      if (retired[i].sequence_number == sequence_number) begin
        flight_t f = retired[i];
        $display("  bundle %0d: proc %0d pair %0d sampled at %0d, data %h", sequence_number, f.proc, f.pair, f.sample,
                 f.b);
        for (int r = 0; r < register_count; r++) begin
          if (f.d.needed[r]) begin
            $display("    r%0d read at R%0d: even %h%s odd %h%s", r, f.d.second_read[r], f.register_value[r][0],
                     f.register_known[r][0] ? "" : "?", f.register_value[r][1], f.register_known[r][1] ? "" : "?");
          end
        end
        for (int k = 0; k < slot_count; k++) begin
          if (f.b.slots[k].enable) begin
            $display("    slot %0d: result even %h odd %h, forwarded %b", k, f.result[k][0], f.result[k][1],
                     f.forwarded[k]);
          end
        end
      end
    end
  endfunction

  // checks on sampled outputs

  function automatic void check_export_output(int n);
    if (!checking) begin
      return;
    end
    if (seen_exp_valid_raw !== 1'b0 && seen_exp_valid_raw !== 1'b1) begin
      fail($sformatf("exp_valid is %b", seen_exp_valid_raw));
      return;
    end
    if (seen_exp_valid != export_expect_valid) begin
      fail($sformatf("exp_valid %0d, expected %0d (buffer %0d, credits %0d)", seen_exp_valid,
                     export_expect_valid, export_buffer.size(), export_credits));
      return;
    end
    if (!seen_exp_valid) begin
      return;
    end
    exports_seen++;
    if (record_exports) begin
      observed_data.push_back(seen_exp_data);
      observed_pair.push_back(int'(seen_exp_pair));
      observed_proc.push_back(int'(seen_exp_proc));
    end
    if (export_first_edge < 0) begin
      export_first_edge = n;
    end
    export_last_edge = n;
    checks++;
    if (seen_exp_proc != export_expect.proc[0] || seen_exp_pair != export_expect.pair[4:0]
        || seen_exp_fp64 != export_expect.fp64 || seen_exp_slots != export_expect.slots) begin
      fail($sformatf("export header proc %0d pair %0d fp64 %0d slots %b, expected %0d %0d %0d %b (bundle %0d)",
                     seen_exp_proc, seen_exp_pair, seen_exp_fp64, seen_exp_slots, export_expect.proc,
                     export_expect.pair, export_expect.fp64, export_expect.slots, export_expect.sequence_number));
      return;
    end
    for (int h = 0; h < word_count; h++) begin
      if (export_expect.known[h]) begin
        export_words_checked++;
      end else begin
        export_words_unknown++;
      end
      if (export_expect.known[h] && seen_exp_data[32 * h +: 32] !== export_expect.data[32 * h +: 32]) begin
        fail($sformatf("export data word %0d = %h, expected %h (bundle %0d proc %0d pair %0d fp64 %0d)", h,
                       seen_exp_data[32 * h +: 32], export_expect.data[32 * h +: 32],
                       export_expect.sequence_number, export_expect.proc, export_expect.pair,
                       export_expect.fp64));
        if (errors <= 10) begin
          describe_bundle(export_expect.sequence_number);
        end
      end
    end
  endfunction

  function automatic void check_load_ready(int n);
    bit must_low;
    bit must_high;
    if (!checking) begin
      return;
    end
    if (load_ready !== 1'b0 && load_ready !== 1'b1) begin
      fail($sformatf("load_ready is %b", load_ready));
      return;
    end
    must_low = clk_in_reset(n) || clk_in_reset(n - 1) || load_counter(0, n - 1) > 2 || load_counter(1, n - 1) > 2;
    must_high = !must_low;
    if (must_low && load_ready) begin
      fail($sformatf("load_ready high with counters %0d %0d or reset", load_counter(0, n - 1),
                     load_counter(1, n - 1)));
    end
    if (must_high && !load_ready) begin
      fail($sformatf("load_ready low with counters %0d %0d", load_counter(0, n - 1), load_counter(1, n - 1)));
    end
  endfunction

  // drives

  function automatic void drive_bundles(int n);
    for (int p = 0; p < processor_count; p++) begin
      drive_bundle_valid[p] = 0;
      drive_bundle[p] = bundle_t'(random256());
      drive_bundle_pair[p] = random_below(32);
      if (generator_mode != 0) begin
        generate_bundle(p, n);
      end
      while (schedule[p].size() > 0 && schedule[p][0].edge_number < n) begin
        fail($sformatf("bundle for processor %0d scheduled at %0d was left behind", p, schedule[p][0].edge_number));
        void'(schedule[p].pop_front());
      end
      if (schedule[p].size() > 0 && schedule[p][0].edge_number == n) begin
        scheduled_t s = schedule[p].pop_front();
        drive_bundle_valid[p] = 1;
        drive_bundle[p] = s.b;
        drive_bundle_pair[p] = s.pair;
      end
    end

    // sustained export rate kept by the sequencer
    begin
      int count = 0;
      for (int p = 0; p < processor_count; p++) begin
        if (drive_bundle_valid[p] && drive_bundle[p].export_flag) begin
          export_window.push_back(n);
        end
      end
      while (export_window.size() > 0 && export_window[0] <= n - 4) begin
        void'(export_window.pop_front());
      end
      if (export_window.size() > 3 && !allow_export_burst) begin
        fail("testbench exceeded 3 exported bundles in 4 cycles");
      end
    end
  endfunction

  function automatic void drive_loads(int n);
    drive_load_valid = 0;
    if (generator_mode != 0) begin
      workload_load(n);
    end
    if (load_requests.size() > 0 && load_requests[0].earliest <= n) begin
      if (seen_load_ready || load_requests[0].hold_valid) begin
        drive_load_valid = 1;
        drive_load = load_requests[0];
      end
    end
  endfunction

  function automatic void accept_load(int n);
    load_t l;
    l.sequence_number = load_sequence++;
    l.accepted = n;
    l.proc = drive_load.proc;
    l.pair = drive_load.pair;
    l.quad = drive_load.quad;
    l.mask = drive_load.mask;
    l.data = drive_load.data;
    l.written = -1;
    l.resolved = 0;
    for (int lane = 0; lane < lane_count; lane++) begin
      for (int half = 0; half < half_count; half++) begin
        if (l.mask[2 * lane + half]) begin
          bank_last_load[half_index(l.proc, 4 * l.quad + lane, l.pair, half)] = l.sequence_number;
        end
      end
    end
    load_flight.push_back(l);
    if (trace) note($sformatf("load proc %0d pair %0d quad %0d mask %b accepted", l.proc, l.pair, l.quad, l.mask));
    load_last_accept[l.proc] = n;
    void'(load_requests.pop_front());
  endfunction

  function automatic void drive_receiver(int n);
    drive_credit = 0;
    if (!drive_rst_n) begin
      credit_due.delete();
      credit_owed = 0;
      credit_extra.delete();
      return;
    end
    if (seen_exp_valid) begin
      if (credit_hold) begin
        credit_owed++;
      end else begin
        int due = n + 1 + random_below(credit_delay_max);
        if (credit_due.size() > 0 && credit_due[$] >= due) begin
          due = credit_due[$] + 1;
        end
        if (due > n + 4) begin
          fail("testbench receiver could not keep its credit contract");
        end
        credit_due.push_back(due);
      end
    end
    if (!credit_hold && credit_owed > 0 && (credit_due.size() == 0 || credit_due[$] < n)) begin
      credit_owed--;
      credit_due.push_back(n);
    end
    if (credit_due.size() > 0 && credit_due[0] == n) begin
      void'(credit_due.pop_front());
      drive_credit = 1;
    end
    if (credit_extra.size() > 0 && credit_extra[0] <= n) begin
      void'(credit_extra.pop_front());
      drive_credit = 1;
    end
  endfunction

  // debug master

  function automatic bit is_bank(logic [15:0] address);
    return address < 16'h4000;
  endfunction

  function automatic bit is_mapped(logic [15:0] address);
    return is_bank(address) || status_slot(address) >= 0;
  endfunction

  // the write takes effect between acceptance and response
  function automatic void debug_write_accepted(inout axi_txn_t t, input int n);
    t.accept_edge = n;
    if (trace) note($sformatf("debug write %h data %h strobe %b accepted", t.address, t.data, t.strobe));
    if (is_bank(t.address)) begin
      int index = address_index(t.address);
      pending_debug_old_known = bank_known[index] && bank_choices[index] == 0 && bank_flux[index] == 0;
      pending_debug_old = bank_value[index];
      bank_flux[index]++;
      watch_add(index, strobe_merge(bank_value[index], t.data, t.strobe), pending_debug_old_known);
    end
  endfunction

  function automatic void debug_write_finished(inout axi_txn_t t, input int n, input bit maybe_written);
    if (trace) note($sformatf("debug write %h answered %b%s", t.address, t.response, maybe_written ? ", may be written" : ""));
    if (is_bank(t.address)) begin
      int index = address_index(t.address);
      bit other = 0;
      logic [31:0] merged;
      bank_flux[index]--;
      other = bank_flux_written[index];
      if (bank_flux[index] == 0) begin
        bank_flux_written[index] = 0;
      end
      merged = strobe_merge(pending_debug_old, t.data, t.strobe);
      if (t.response == RESP_OKAY && !maybe_written) begin
        if (other) begin
          if (t.strobe == 4'hF) begin
            bank_either(index, t.data, 1, bank_value[index], bank_known[index] && bank_choices[index] == 0);
          end else begin
            bank_forget(index);
          end
        end else begin
          bank_set(index, merged, pending_debug_old_known || t.strobe == 4'hF);
          if (t.strobe == 4'hF) begin
            bank_set(index, t.data, 1);
          end
        end
      end else if (maybe_written) begin
        if (other) begin
          bank_forget(index);
        end else begin
          bank_either(index, bank_value[index], bank_known[index] && bank_choices[index] == 0, merged,
                      pending_debug_old_known || t.strobe == 4'hF);
        end
      end
      return;
    end
    if (t.response != RESP_OKAY) begin
      return;
    end
    begin
      int slot = status_slot(t.address);
      if (slot == 2) begin
        error_bits &= ~t.data[15:0];
      end else if (slot == 4) begin
        rejects[0] = 0;
      end else if (slot == 5) begin
        rejects[1] = 0;
      end else if (slot == 6) begin
        export_drops = 0;
      end else if (slot >= 7 && slot <= 30 && (slot - 7) % 3 == 2) begin
        slot_ops[(slot - 7) / 3] = 0;
        slot_flags[(slot - 7) / 3] = 0;
        slot_flags_known[(slot - 7) / 3] = 1;
      end else if (slot >= 31 && (slot - 31) % 3 == 2) begin
        fp64_ops[(slot - 31) / 3] = 0;
        fp64_flags[(slot - 31) / 3] = 0;
        fp64_flags_known[(slot - 31) / 3] = 1;
      end
    end
  endfunction

  function automatic void debug_read_accepted(inout axi_txn_t t, input int n);
    t.accept_edge = n;
    if (trace) note($sformatf("debug read %h accepted", t.address));
    if (is_bank(t.address)) begin
      int index = address_index(t.address);
      watch_index = index;
      watch_active = 1;
      watch_unknown = 0;
      watch_values.delete();
      watch_add_state(index);
      foreach (load_flight[i]) begin
        for (int lane = 0; lane < lane_count; lane++) begin
          for (int half = 0; half < half_count; half++) begin
            if (load_flight[i].mask[2 * lane + half]
                && half_index(load_flight[i].proc, 4 * load_flight[i].quad + lane, load_flight[i].pair, half) == index) begin
              watch_add(index, load_flight[i].data[64 * lane + 32 * half +: 32], 1);
            end
          end
        end
      end
      if (write_busy && write_txn.address_done && write_txn.data_done && is_bank(write_txn.address)
          && address_index(write_txn.address) == index) begin
        watch_add(index, strobe_merge(pending_debug_old, write_txn.data, write_txn.strobe), pending_debug_old_known);
      end
    end
  endfunction

  function automatic void debug_read_finished(inout axi_txn_t t, input int n);
    int slot;
    if (t.response == RESP_SLVERR) begin
      if (t.read_data !== 32'd0) begin
        fail($sformatf("read of %h ended with SLVERR and data %h, expected 0", t.address, t.read_data));
      end
      watch_active = 0;
      return;
    end
    if (t.response != RESP_OKAY) begin
      watch_active = 0;
      return;
    end
    if (is_bank(t.address)) begin
      bit found = 0;
      foreach (watch_values[i]) begin
        if (watch_values[i] === t.read_data) begin
          found = 1;
        end
      end
      if (!watch_unknown) begin
        checks++;
        if (!found) begin
          string allowed = "";
          foreach (watch_values[i]) begin
            allowed = {allowed, $sformatf(" %h", watch_values[i])};
          end
          fail($sformatf("debug read of %h returned %h, allowed%s", t.address, t.read_data, allowed));
        end
      end
      watch_active = 0;
      return;
    end
    slot = status_slot(t.address);
    if (slot >= 7 && slot <= 36 && (slot - 7) % 3 == 2 && slot <= 30 || slot >= 31 && (slot - 31) % 3 == 2) begin
      checks++;
      if (t.read_data !== 32'd0) begin
        fail($sformatf("read of clear register %h returned %h", t.address, t.read_data));
      end
      return;
    end
    begin
      int history = status_history_index(slot);
      bit known;
      int slack = (history == 3) ? 1 : 4;
      if (history < 0) begin
        return;
      end
      if (!status_allowed(history, t.accept_edge - slack, n + slack, t.read_data, known)) begin
        string held = "";
        for (int i = 0; i < status_history[history].size(); i++) begin
          if (status_history[history][i].edge_number > t.accept_edge - 24) begin
            held = {held, $sformatf(" %h@%0d", status_history[history][i].value, status_history[history][i].edge_number)};
          end
        end
        fail($sformatf("status read of %h accepted at %0d, answered at %0d, returned %h; model values%s",
                       t.address, t.accept_edge, n, t.read_data, held));
      end else if (known) begin
        checks++;
      end
    end
  endfunction

  function automatic void check_response(inout axi_txn_t t, input logic [1:0] response);
    int expected = t.expect_response;
    if (response !== RESP_OKAY && response !== RESP_SLVERR) begin
      fail($sformatf("%s of %h answered %b", t.write ? "write" : "read", t.address, response));
      return;
    end
    if (!is_mapped(t.address)) begin
      expected = EXPECT_SLVERR;
    end
    if (expected == EXPECT_OKAY && response != RESP_OKAY) begin
      fail($sformatf("%s of %h answered SLVERR, expected OKAY", t.write ? "write" : "read", t.address));
    end
    if (expected == EXPECT_SLVERR && response != RESP_SLVERR) begin
      fail($sformatf("%s of %h answered OKAY, expected SLVERR", t.write ? "write" : "read", t.address));
    end
  endfunction

  logic [15:0] drive_awaddr = '0;
  logic [31:0] drive_wdata = '0;
  logic [3:0]  drive_wstrb = '0;
  logic [15:0] drive_araddr = '0;
  bit          drive_awvalid = 0;
  bit          drive_wvalid = 0;
  bit          drive_arvalid = 0;
  bit          drive_bready = 0;
  bit          drive_rready = 0;

  // the ctl_clk side of the bench: the master resets with the slave, two ctl_clk edges after the pin
  function automatic void axi_edge(int n);
    bit awready = s_axi_awready === 1'b1;
    bit wready = s_axi_wready === 1'b1;
    bit arready = s_axi_arready === 1'b1;
    bit bvalid = s_axi_bvalid === 1'b1;
    bit rvalid = s_axi_rvalid === 1'b1;
    bit write_held = write_busy && (write_txn.address_done || write_txn.data_done);
    bit write_started = write_busy && write_txn.address_done && write_txn.data_done;
    bit read_held = read_busy && read_txn.started;
    bit address_now = 0;
    bit data_now = 0;

    if (checking && ($isunknown(s_axi_awready) || $isunknown(s_axi_wready) || $isunknown(s_axi_arready)
                     || $isunknown(s_axi_bvalid) || $isunknown(s_axi_rvalid))) begin
      fail("AXI control output unknown");
    end

    // the master is reset with the slave and drops its transfers
    if (ctl_in_reset(n)) begin
      if (write_busy) begin
        write_txn.cancelled = 1;
        if (write_started) begin
          debug_write_finished(write_txn, n, 1);
        end
        last_write = write_txn;
        write_busy = 0;
      end
      if (read_busy) begin
        read_txn.cancelled = 1;
        last_read = read_txn;
        read_busy = 0;
        watch_active = 0;
      end
      drive_awvalid = 0;
      drive_wvalid = 0;
      drive_arvalid = 0;
      drive_bready = 0;
      drive_rready = 0;
      if (checking && (bvalid || rvalid)) begin
        fail("AXI response valid while the slave is in reset");
      end
      if (checking && (awready || wready || arready)) begin
        fail("AXI ready high while the slave is in reset");
      end
      axi_reset_seen = n;
      return;
    end

    // readies: low while their channel is held, the other kind is held, or the block is in reset
    if (checking) begin
      bit slave_reset = (n > slave_reset_x && n <= slave_reset_y) || ctl_in_reset(n - 2);
      bit recent = n <= axi_last_response_edge + 2 * axi_idle_lag;
      if (slave_reset && (awready || wready || arready)) begin
        fail($sformatf("AXI ready %0d%0d%0d high while the block is in reset", awready, wready, arready));
      end
      if (write_held && write_txn.address_done && awready) begin
        fail("awready high with a write address held");
      end
      if (write_held && write_txn.data_done && wready) begin
        fail("wready high with write data held");
      end
      if (read_held && arready) begin
        fail("arready high with a read held");
      end
      if (write_held && !read_held && arready) begin
        fail("arready high with a write held");
      end
      if (read_held && !write_held && (awready || wready)) begin
        fail("awready or wready high with a read held");
      end
      if (!slave_reset && !write_held && !read_held && !recent && n > axi_reset_seen + 6
          && !(awready && wready && arready)) begin
        fail($sformatf("AXI readies %0d%0d%0d low while the slave is idle", awready, wready, arready));
      end
    end

    // drives for this edge
    drive_awvalid = 0;
    drive_wvalid = 0;
    drive_arvalid = 0;
    drive_bready = 0;
    drive_rready = 0;
    if (write_busy && !write_txn.address_done) begin
      if (write_txn.address_delay > 0) begin
        write_txn.address_delay--;
      end else begin
        drive_awvalid = 1;
        drive_awaddr = write_txn.address;
      end
    end
    if (write_busy && !write_txn.data_done) begin
      if (write_txn.data_delay > 0) begin
        write_txn.data_delay--;
      end else begin
        drive_wvalid = 1;
        drive_wdata = write_txn.data;
        drive_wstrb = write_txn.strobe;
      end
    end
    if (read_busy && !read_txn.started) begin
      drive_arvalid = 1;
      drive_araddr = read_txn.address;
    end
    if (write_started) begin
      if (write_txn.ready_delay > 0 && bvalid) begin
        write_txn.ready_delay--;
      end else begin
        drive_bready = 1;
      end
    end
    if (read_held) begin
      if (read_txn.ready_delay > 0 && rvalid) begin
        read_txn.ready_delay--;
      end else begin
        drive_rready = 1;
      end
    end

    // responses at this edge
    if (write_started && drive_bready && bvalid) begin
      bit maybe_written = 0;
      write_txn.response = s_axi_bresp;
      write_txn.response_edge = n;
      write_txn.done = 1;
      if (write_txn.caught) begin
        write_txn.expect_response = (write_txn.accept_edge >= write_txn.caught + 1) ? EXPECT_SLVERR : EXPECT_EITHER;
        maybe_written = write_txn.accept_edge <= write_txn.caught && s_axi_bresp == RESP_SLVERR;
      end
      check_response(write_txn, s_axi_bresp);
      debug_write_finished(write_txn, n, maybe_written);
      last_write = write_txn;
      write_busy = 0;
      axi_last_response_edge = n;
    end else if (checking && bvalid && !write_started) begin
      fail("bvalid without an accepted write");
    end
    if (read_held && drive_rready && rvalid) begin
      read_txn.response = s_axi_rresp;
      read_txn.read_data = s_axi_rdata;
      read_txn.response_edge = n;
      read_txn.done = 1;
      if (read_txn.caught) begin
        read_txn.expect_response = (read_txn.accept_edge >= read_txn.caught + 1) ? EXPECT_SLVERR : EXPECT_EITHER;
      end
      check_response(read_txn, s_axi_rresp);
      debug_read_finished(read_txn, n);
      last_read = read_txn;
      read_busy = 0;
      axi_last_response_edge = n;
    end else if (checking && rvalid && !read_held) begin
      fail("rvalid without an accepted read");
    end

    // requests accepted at this edge
    if (drive_awvalid && awready) begin
      write_txn.address_done = 1;
      address_now = 1;
    end
    if (drive_wvalid && wready) begin
      write_txn.data_done = 1;
      data_now = 1;
    end
    if ((address_now || data_now) && write_txn.address_done && write_txn.data_done) begin
      debug_write_accepted(write_txn, n);
      if (reset_a > 0 && n >= reset_a && n <= slave_reset_x) write_txn.caught = reset_a;
    end
    if (drive_arvalid && arready) begin
      read_txn.started = 1;
      debug_read_accepted(read_txn, n);
      if (reset_a > 0 && n >= reset_a && n <= slave_reset_x) read_txn.caught = reset_a;
    end
  endfunction

  // the cycle

  function automatic void apply_inputs(int n);
    bundle0_valid = drive_bundle_valid[0];
    bundle0_data = drive_bundle[0];
    bundle0_pair = 5'(drive_bundle_pair[0]);
    bundle1_valid = drive_bundle_valid[1];
    bundle1_data = drive_bundle[1];
    bundle1_pair = 5'(drive_bundle_pair[1]);
    load_valid = drive_load_valid;
    if (drive_load_valid) begin
      load_proc = drive_load.proc[0];
      load_pair = 5'(drive_load.pair);
      load_quad = 3'(drive_load.quad);
      load_mask = drive_load.mask;
      load_data = drive_load.data;
    end else begin
      load_proc = random32() % 2 == 1;
      load_pair = 5'(random32());
      load_quad = 3'(random32());
      load_mask = 8'(random32());
      load_data = random256();
    end
    exp_credit = drive_credit;
    rst_n = drive_rst_n;
    ctl_rst_n = drive_ctl_rst_n;
    if (n % 2 == 0) begin
      s_axi_awvalid = drive_awvalid;
      s_axi_awaddr = drive_awvalid ? drive_awaddr : 16'(random32());
      s_axi_wvalid = drive_wvalid;
      s_axi_wdata = drive_wvalid ? drive_wdata : random32();
      s_axi_wstrb = drive_wvalid ? drive_wstrb : 4'(random32());
      s_axi_arvalid = drive_arvalid;
      s_axi_araddr = drive_arvalid ? drive_araddr : 16'(random32());
      s_axi_bready = drive_bready;
      s_axi_rready = drive_rready;
    end
  endfunction

  function automatic void sample_outputs();
    seen_load_ready = load_ready === 1'b1;
    seen_exp_valid_raw = exp_valid;
    seen_exp_valid = exp_valid === 1'b1;
    seen_exp_proc = exp_proc;
    seen_exp_pair = exp_pair;
    seen_exp_fp64 = exp_fp64;
    seen_exp_slots = exp_slots;
    seen_exp_data = exp_data;
  endfunction

  // one clk cycle: the bench stands just before edge n
  function automatic void cycle_work();
    int n = cycle;
    sample_outputs();
    check_export_output(n);
    check_load_ready(n);
    drive_bundles(n);
    drive_loads(n);
    if (drive_load_valid && seen_load_ready) begin
      accept_load(n);
    end else if (drive_load_valid && !seen_load_ready && load_requests.size() > 0) begin
      // held valid without ready: nothing is taken
    end
    drive_receiver(n);
    while (rst_sampled.size() < n - 1) rst_sampled.push_back(0);
    while (ctl_rst_sampled.size() < n - 1) ctl_rst_sampled.push_back(0);
    rst_sampled.push_back(drive_rst_n);
    ctl_rst_sampled.push_back(n % 2 == 0 ? drive_ctl_rst_n : (ctl_rst_sampled.size() > 0 ? ctl_rst_sampled[$] : 0));
    track_resets(n);
    if (n % 2 == 0) begin
      axi_edge(n);
    end
    apply_inputs(n);
    model_edge(n);
    if (n >= max_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
      finish_run();
    end
  endfunction

  // every cycle is worked in one place, and the tests wait for it
  bit   bench_running = 0;
  event cycle_done;

  always @(negedge clk) begin
    if (bench_running) begin
      cycle = clk_edges + 1;
      cycle_work();
      cycle = clk_edges + 2;
      ->cycle_done;
    end
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic run(int count);
    repeat (count) begin
      tick();
    end
  endtask

  // A of rst_n, and the ctl_clk edges X and Y at which the slave sees the reset and its end
  function automatic void track_resets(int n);
    bit was_high = n > 1 && rst_sampled[n - 2];
    int first_ctl_edge = (n % 2 == 0) ? n + 2 : n + 3;
    if (!drive_rst_n && was_high) begin
      reset_a = n;
      slave_reset_x = first_ctl_edge;
      slave_reset_y = 1 << 30;
      if (write_busy && write_txn.address_done && write_txn.data_done) write_txn.caught = n;
      if (read_busy && read_txn.started) read_txn.caught = n;
    end
    if (drive_rst_n && !was_high && n > 1) begin
      slave_reset_y = first_ctl_edge;
    end
  endfunction

  function automatic void finish_run();
    if (errors == 0 && checks < 20) begin
      fail($sformatf("only %0d checks were made", checks));
    end
    $display("%0d exports, %0d result words compared, %0d not known to the model", exports_seen,
             export_words_checked, export_words_unknown);
    $display("%0d checks, %0d errors, %0d cycles", checks, errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // test helpers

  function automatic void issue(int proc, int edge_number, int pair, bundle_t b);
    scheduled_t s;
    int i;
    s.edge_number = edge_number;
    s.pair = pair;
    s.b = b;
    i = schedule[proc].size();
    while (i > 0 && schedule[proc][i - 1].edge_number > edge_number) begin
      i--;
    end
    schedule[proc].insert(i, s);
  endfunction

  function automatic void queue_load(int proc, int pair, int quad, logic [7:0] mask, logic [255:0] data,
                                     int earliest = 0, bit hold = 0);
    load_request_t r;
    r.earliest = earliest;
    r.proc = proc;
    r.pair = pair;
    r.quad = quad;
    r.mask = mask;
    r.data = data;
    r.hold_valid = hold;
    load_requests.push_back(r);
  endfunction

  task automatic drain_loads();
    while (load_requests.size() > 0) begin
      tick();
    end
    run(LOAD_SEEN + 2);
  endtask

  // every edge from first to last had a result or load write on the bank
  function automatic bit write_port_saturated(int proc, int bank, int first, int last);
    for (int e = first; e <= last; e++) begin
      int i = e - write_port_first;
      if (i < 0 || i >= write_port_busy.size() || !write_port_busy[i][proc][bank]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // the pipeline is empty and every write has landed
  task automatic settle();
    while (schedule[0].size() > 0 || schedule[1].size() > 0 || load_requests.size() > 0) begin
      tick();
    end
    run(20);
    while (flights.size() > 0 || load_flight.size() > 0 || export_buffer.size() > 0 || export_expect_valid
           || credit_due.size() > 0) begin
      tick();
    end
    run(4);
  endtask

  task automatic axi_write_start(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                 int expect_response = EXPECT_OKAY, int address_delay = 0, int data_delay = 0,
                                 int ready_delay = 0);
    while (write_busy) begin
      tick();
    end
    write_txn = '{default: 0};
    write_txn.write = 1;
    write_txn.address = address;
    write_txn.data = data;
    write_txn.strobe = strobe;
    write_txn.expect_response = expect_response;
    write_txn.address_delay = address_delay;
    write_txn.data_delay = data_delay;
    write_txn.ready_delay = ready_delay;
    write_busy = 1;
  endtask

  task automatic axi_read_start(logic [15:0] address, int expect_response = EXPECT_OKAY, int ready_delay = 0);
    while (read_busy) begin
      tick();
    end
    read_txn = '{default: 0};
    read_txn.address = address;
    read_txn.expect_response = expect_response;
    read_txn.ready_delay = ready_delay;
    read_busy = 1;
  endtask

  task automatic axi_wait();
    int start = cycle;
    while (write_busy || read_busy) begin
      tick();
      if (cycle > start + 400) begin
        fail("AXI transfer did not end within 400 cycles");
        write_busy = 0;
        read_busy = 0;
        watch_active = 0;
      end
    end
  endtask

  task automatic axi_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           int expect_response = EXPECT_OKAY);
    axi_write_start(address, data, strobe, expect_response, random_below(2), random_below(2), random_below(2));
    axi_wait();
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data, input int expect_response = EXPECT_OKAY);
    axi_read_start(address, expect_response, random_below(2));
    axi_wait();
    data = last_read.read_data;
  endtask

  task automatic axi_check(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    axi_read(address, data);
    checks++;
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read of %h returned %h, expected %h under mask %h", address, data, expected, mask));
    end
  endtask

  // every register half of both processors gets a known value through the load port
  task automatic initialize_banks(int kind = 0);
    for (int pair = 0; pair < pair_count; pair++) begin
      for (int quad = 0; quad < quad_count; quad++) begin
        for (int p = 0; p < processor_count; p++) begin
          logic [255:0] data;
          for (int h = 0; h < word_count; h++) begin
            data[32 * h +: 32] = random_fp32();
          end
          queue_load(p, pair, quad, 8'hFF, data);
        end
      end
    end
    drain_loads();
  endtask

  // read a register half over AXI and compare with the model
  task automatic check_register(int proc, int register, int pair, int half);
    logic [31:0] data;
    axi_read(bank_address(proc, register, 2 * pair + half), data);
  endtask

  // reset sequences

  // random inputs and resets with random timing, then both resets at the minimum length
  task automatic random_start();
    checking = 0;
    for (int i = 0; i < 24 + random_below(24); i++) begin
      bundle0_valid = random32() % 2 == 1;
      bundle0_data = random256()[95:0];
      bundle0_pair = 5'(random32());
      bundle1_valid = random32() % 2 == 1;
      bundle1_data = random256()[95:0];
      bundle1_pair = 5'(random32());
      load_valid = random32() % 2 == 1;
      load_proc = random32() % 2 == 1;
      load_pair = 5'(random32());
      load_quad = 3'(random32());
      load_mask = 8'(random32());
      load_data = random256();
      exp_credit = random32() % 2 == 1;
      s_axi_awvalid = random32() % 2 == 1;
      s_axi_awaddr = 16'(random32());
      s_axi_wvalid = random32() % 2 == 1;
      s_axi_wdata = random32();
      s_axi_wstrb = 4'(random32());
      s_axi_arvalid = random32() % 2 == 1;
      s_axi_araddr = 16'(random32());
      s_axi_bready = random32() % 2 == 1;
      s_axi_rready = random32() % 2 == 1;
      scan_en = 0;
      scan_in = 33'(random64());
      if (random_below(4) == 0) rst_n = !rst_n;
      if (random_below(4) == 0) ctl_rst_n = !ctl_rst_n;
      #(period_ns * real'(random_below(1000)) / 1000.0);
      if (random_below(3) == 0) rst_n = random32() % 2 == 1;
      @(negedge clk);
    end
  endtask

  // both resets from the bench's own edges, at the minimum length or longer
  task automatic reset_both(int rst_cycles = 8, int ctl_cycles = 8);
    drive_rst_n = 0;
    drive_ctl_rst_n = 0;
    for (int i = 0; i < (rst_cycles > ctl_cycles ? rst_cycles : ctl_cycles); i++) begin
      if (i >= rst_cycles) drive_rst_n = 1;
      if (i >= ctl_cycles && cycle % 2 == 0) drive_ctl_rst_n = 1;
      tick();
    end
    drive_rst_n = 1;
    while (!drive_ctl_rst_n) begin
      if (cycle % 2 == 0) drive_ctl_rst_n = 1;
      tick();
    end
  endtask

  // generators

  int workload_bundles [2];
  int workload_limit = 0;

  function automatic void generate_bundle(int p, int n);
    if (generator_mode == 1) begin
      workload_generate(p, n);
    end else if (generator_mode == 2) begin
      mixed_generate(p, n);
    end else if (generator_mode == 3) begin
      stress_generate(p, n);
    end
  endfunction

  // workload generator

  int workload_start = 0;
  int workload_kind = 0;

  // registers read by bundles at edges where a load to them is still free in order
  function automatic bit load_fresh(int proc, int pair, int register, int sample);
    foreach (load_flight[i]) begin
      if (load_flight[i].proc == proc && load_flight[i].pair == pair && load_flight[i].quad == register / 4
          && load_flight[i].mask[2 * (register % 4) +: 2] != 0 && load_flight[i].accepted + LOAD_SEEN > sample + 2) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // a conflict-free FP32 bundle on registers that are settled at its read edges
  function automatic bundle_t random_fp32_bundle(int proc, int pair, int sample, bit export_flag, int slots_on = 4,
                                                 int prefer_quad = -1);
    bundle_t b = fp32_bundle(slot_off(), slot_off(), slot_off(), slot_off(), export_flag);
    logic [31:0] allowed;
    logic [31:0] used = '0;
    logic [7:0] dst_banks = '0;
    logic [7:0][1:0] per_bank = '0;
    for (int r = 0; r < register_count; r++) begin
      allowed[r] = !load_fresh(proc, pair, r, sample);
    end
    for (int k = 0; k < slot_count; k++) begin
      if (k < slots_on || chance(5)) begin
        int dst;
        int src [3];
        do begin
          dst = random_below(32);
        end while (dst_banks[dst % 8]);
        dst_banks[dst % 8] = 1;
        for (int j = 0; j < operand_count; j++) begin
          int r = -1;
          for (int attempt = 0; attempt < attempt_count && r < 0; attempt++) begin
            int candidate = (prefer_quad >= 0 && chance(40)) ? 4 * prefer_quad + random_below(4) : random_below(32);
            if (allowed[candidate] && (used[candidate] || per_bank[candidate % 8] < 2)) begin
              r = candidate;
            end
          end
          for (int candidate = 0; candidate < register_count && r < 0; candidate++) begin
            if (allowed[candidate] && (used[candidate] || per_bank[candidate % 8] < 2)) begin
              r = candidate;
            end
          end
          if (!used[r]) begin
            used[r] = 1;
            per_bank[r % 8]++;
          end
          src[j] = r;
        end
        b.slots[k] = slot_op(5'(dst), 5'(src[0]), 5'(src[1]), 5'(src[2]), 2'(random_below(4)));
      end
    end
    return b;
  endfunction

  // FP64 source pairs: three distinct pairs may not share one bank pair
  function automatic bundle_t random_fp64_bundle(int proc, int pair, int sample, bit export_flag, int prefer_quad = -1);
    bundle_t b;
    int src [3];
    for (int j = 0; j < operand_count; j++) begin
      int r = -1;
      for (int attempt = 0; attempt < attempt_count && r < 0; attempt++) begin
        int candidate = (prefer_quad >= 0 && chance(40)) ? 4 * prefer_quad + 2 * random_below(2)
                                                           : 2 * random_below(16);
        if (!load_fresh(proc, pair, candidate, sample) && !load_fresh(proc, pair, candidate + 1, sample)) begin
          r = candidate;
        end
      end
      for (int candidate = 0; candidate < register_count && r < 0; candidate += 2) begin
        if (!load_fresh(proc, pair, candidate, sample) && !load_fresh(proc, pair, candidate + 1, sample)) begin
          r = candidate;
        end
      end
      src[j] = r;
    end
    if (src[0] != src[1] && src[1] != src[2] && src[0] != src[2] && src[0] % 8 == src[1] % 8
        && src[1] % 8 == src[2] % 8) begin
      src[2] = src[1];
    end
    b = fp64_bundle(slot_op(5'(2 * random_below(16)), 5'(src[0]), 5'(src[1]), 5'(src[2]), 2'(random_below(4))),
                    export_flag);
    b.slots[0].src_a[0] = chance(50);
    b.slots[0].src_b[0] = chance(50);
    b.slots[0].src_c[0] = chance(50);
    b.slots[0].dst[0] = chance(50);
    begin
      logic [31:0] junk = random32();
      b.slots[1] = junk[22:0];
    end
    return b;
  endfunction

  // a load is free to go where no bundle in flight reads or writes its quad
  function automatic bit load_target_free(int proc, int pair, int quad, int n);
    logic [31:0] quad_mask = 32'hF << (4 * quad);
    foreach (flights[i]) begin
      if (flights[i].proc == proc && flights[i].pair == pair) begin
        bundle_t b = flights[i].b;
        logic [31:0] touched = decode(b).needed;
        if (b.fp64) begin
          touched[{b.slots[0].dst[4:1], 1'b0}] = 1;
          touched[{b.slots[0].dst[4:1], 1'b1}] = 1;
        end else begin
          for (int k = 0; k < slot_count; k++) begin
            if (b.slots[k].enable) touched[b.slots[k].dst] = 1;
          end
        end
        if ((touched & quad_mask) != 0) begin
          return 0;
        end
      end
    end
    for (int p = 0; p < processor_count; p++) begin
      if (p == proc && drive_bundle_valid[p] && drive_bundle_pair[p] == pair) begin
        bundle_t b = drive_bundle[p];
        logic [31:0] touched = decode(b).needed;
        if (b.fp64) begin
          touched[{b.slots[0].dst[4:1], 1'b0}] = 1;
          touched[{b.slots[0].dst[4:1], 1'b1}] = 1;
        end else begin
          for (int k = 0; k < slot_count; k++) begin
            if (b.slots[k].enable) touched[b.slots[k].dst] = 1;
          end
        end
        if ((touched & quad_mask) != 0) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  // loads for the workload, issued only where the ready is seen
  function automatic void workload_load(int n);
    if (load_requests.size() > 0 || !seen_load_ready) begin
      return;
    end
    for (int attempt = 0; attempt < attempt_count; attempt++) begin
      int p = random_below(2);
      int pair = random_below(32);
      int quad = random_below(8);
      if (load_target_free(p, pair, quad, n)) begin
        logic [255:0] data;
        for (int h = 0; h < word_count; h++) begin
          data[32 * h +: 32] = random_fp32();
        end
        queue_load(p, pair, quad, chance(80) ? 8'hFF : 8'(random32()), data, n);
        return;
      end
    end
  endfunction

  // the most recent load of a processor that a bundle sampled at n reads at R0 edge n+2 = accepted + 7 or + 8
  function automatic int recent_load(int proc, int n, output int quad);
    for (int i = load_flight.size() - 1; i >= 0; i--) begin
      if (load_flight[i].proc == proc && load_flight[i].accepted + LOAD_SEEN <= n + 2
          && load_flight[i].accepted + LOAD_SEEN + 1 >= n + 2) begin
        quad = load_flight[i].quad;
        return load_flight[i].pair;
      end
    end
    quad = -1;
    return -1;
  endfunction

  function automatic void workload_generate(int p, int n);
    int quad;
    int pair;
    bit export_flag;
    if (workload_bundles[p] >= workload_limit || (n - workload_start - p) % 2 != 0 || n < workload_start + p) begin
      return;
    end
    pair = recent_load(p, n, quad);
    if (pair < 0 || chance(30)) begin
      pair = random_below(32);
      quad = -1;
    end
    export_flag = (p == 0) || (workload_bundles[p] % 2 == 1) || (workload_bundles[p] == workload_limit - 1);
    if (p == 1 && workload_bundles[p] == workload_limit - 2) begin
      export_flag = 0;
    end
    drive_bundle_valid[p] = 1;
    drive_bundle_pair[p] = pair;
    drive_bundle[p] = (workload_kind == 64) ? random_fp64_bundle(p, pair, n, export_flag, quad)
                                            : random_fp32_bundle(p, pair, n, export_flag, 4, quad);
    workload_bundles[p]++;
  endfunction

  // tests

  // shared test pieces

  logic [263:0] vector_table [4000];

  localparam logic [31:0] ONE32 = 32'h3F80_0000;
  localparam logic [63:0] ONE64 = 64'h3FF0_0000_0000_0000;

  // the forwarding depth is taken from CONFIG, because a netlist has no package to read it from
  task automatic start_checks();
    logic [31:0] data;
    axi_check(ADDR_ID, 32'h4B46_0001);
    axi_read(ADDR_CONFIG, data);
    bypass_depth = int'(data[2:0]);
    if (bypass_depth < 1 || bypass_depth > 4) begin
      fail($sformatf("CONFIG gives a forwarding depth of %0d", bypass_depth));
      bypass_depth = 1;
    end
    note($sformatf("forwarding depth %0d", bypass_depth));
    axi_check(ADDR_CONFIG, {12'd0, 4'd8, 4'd0, 4'd8, 5'd0, 3'(bypass_depth)});
    axi_check(ADDR_EXPORT, 32'h0000_0008);
    axi_check(ADDR_ERROR, 32'd0);
  endtask

  task automatic model_self_check(bit fp64);
    int mismatches = 0;
    for (int i = 0; i < 4000; i++) begin
      vector_table[i] = 'x;
    end
    if (fp64) begin
      $readmemh("tests/cases/fma_fp64.hex", vector_table);
    end else begin
      $readmemh("tests/cases/fma_fp32.hex", vector_table);
    end
    for (int i = 0; i < 4000; i++) begin
      logic [263:0] v = vector_table[i];
      fma_result_t r;
      if ($isunknown(v)) begin
        fail($sformatf("vector %0d of the %s table is missing", i, fp64 ? "FP64" : "FP32"));
        return;
      end
      r = fp64 ? fma64(v[259:196], v[195:132], v[131:68], v[261:260])
               : fma32(v[227:196], v[163:132], v[99:68], v[261:260]);
      checks++;
      if ((fp64 ? r.value : {32'd0, r.value[31:0]}) !== v[67:4] || r.flags !== v[3:0]) begin
        mismatches++;
        fail($sformatf("model disagrees with vector %0d: %h %h %h variant %0d gives %h flags %b, vector %h flags %b",
                       i, v[259:196], v[195:132], v[131:68], v[261:260], r.value, r.flags, v[67:4], v[3:0]));
      end
    end
    note($sformatf("model checked against 4000 %s vectors, %0d mismatches", fp64 ? "FP64" : "FP32", mismatches));
  endtask

  function automatic logic [63:0] vector_operand(int i, int position, bit fp64);
    logic [263:0] v = vector_table[i % 4000];
    case (position)
      0: return v[259:196];
      1: return v[195:132];
      default: return v[131:68];
    endcase
  endfunction

  function automatic logic [1:0] vector_variant(int i);
    logic [263:0] v = vector_table[i % 4000];
    return v[261:260];
  endfunction

  // generated cases, in the layout of the vector files with the expected result left to the model
  function automatic logic [263:0] vector_of(logic [1:0] variant, logic [63:0] a, logic [63:0] b, logic [63:0] c);
    return {2'b00, variant, a, b, c, 68'd0};
  endfunction

  // FP32 addend that cancels the leading 16 to 24 bits of the exact product, give or take a few units in its
  // last place, so that the sum's leading one falls deep inside the adder
  function automatic logic [263:0] cancel32_vector();
    logic [31:0] bits_a = random32();
    logic [31:0] bits_b = random32();
    logic [23:0] significand_a = {1'b1, bits_a[22:0]};
    logic [23:0] significand_b = {1'b1, bits_b[22:0]};
    logic [47:0] product = 48'(significand_a) * 48'(significand_b);
    int top = product[47] ? 47 : 46;
    int kept_bits = 16 + random_below(9);
    logic [47:0] kept = product & ~((48'd1 << (top + 1 - kept_bits)) - 1);
    logic [23:0] significand_c = 24'(kept >> (top - 23));
    int exponent_a = 100 + random_below(50);
    int exponent_b = 100 + random_below(50);
    int exponent_c = exponent_a + exponent_b - 173 + top;
    logic [1:0] variant = 2'(random_below(4));
    bit sign_c = !(bits_a[31] ^ bits_b[31] ^ variant[1]) ^ variant[0];
    int nudge = random_below(5) - 2;
    if (int'(significand_c) + nudge >= (1 << 23) && int'(significand_c) + nudge < (1 << 24)) begin
      significand_c = 24'(int'(significand_c) + nudge);
    end
    return vector_of(variant, {32'd0, bits_a[31], 8'(exponent_a), bits_a[22:0]},
                     {32'd0, bits_b[31], 8'(exponent_b), bits_b[22:0]},
                     {32'd0, sign_c, 8'(exponent_c), significand_c[22:0]});
  endfunction

  // FP32 products from 2^-128 to 2^-124, alone or beside an addend at the bottom of the normal range, so that
  // results fall on both sides of the flush boundary 2^-126
  function automatic logic [263:0] boundary32_vector();
    logic [31:0] bits_a = random32();
    logic [31:0] bits_b = random32();
    logic [31:0] bits_c = random32();
    int total = 126 + random_below(3);
    int exponent_a = 1 + random_below(total - 1);
    int exponent_c = 1 + random_below(2);
    if (chance(25)) bits_a[22:0] = '1;
    if (chance(25)) bits_b[22:0] = '1;
    if (chance(25)) bits_c[22:0] = '0;
    return vector_of(2'(random_below(4)), {32'd0, bits_a[31], 8'(exponent_a), bits_a[22:0]},
                     {32'd0, bits_b[31], 8'(total - exponent_a), bits_b[22:0]},
                     {32'd0, bits_c[31], chance(40) ? 8'd0 : 8'(exponent_c), chance(40) ? 23'd0 : bits_c[22:0]});
  endfunction

  // FP64: an addend above a product of 1.0 and a significand with trailing zeros, placed so that the product's
  // lowest one is the only bit below the guard bit; half of the cases put it at bit 104 of the wide sum
  function automatic logic [263:0] sticky64_vector();
    int lowest = chance(50) ? 104 : 55 + random_below(53);
    int align = 109 - lowest;
    logic [63:0] bits_a = random64();
    logic [63:0] bits_b = random64();
    logic [63:0] bits_c = random64();
    logic [52:0] significand_b = (53'(bits_b) | 53'd1) << (lowest - 55);
    int exponent_a = 1003 + random_below(40);
    int exponent_b = 1003 + random_below(40);
    int exponent_c = exponent_a + exponent_b - 967 - align;
    return vector_of(2'(random_below(4)), {bits_a[63], 11'(exponent_a), 52'd0},
                     {bits_b[63], 11'(exponent_b), significand_b[51:0]},
                     {bits_c[63], 11'(exponent_c), bits_c[51:0]});
  endfunction

  // FP64: a subnormal operand times a normal one whose exponents cap the normalizing shift at 82 to 107, below
  // the product's leading one, so that the result is subnormal
  function automatic logic [263:0] subnormal64_vector();
    int limit = 82 + random_below(26);
    int lead = random_below(108 - limit);
    logic [63:0] bits_a = random64();
    logic [63:0] bits_b = random64();
    logic [63:0] bits_c = random64();
    logic [51:0] fraction_a = (bits_a[51:0] & ((52'd1 << lead) - 1)) | (52'd1 << lead);
    logic [51:0] fraction_c = chance(60) ? 52'd0 : bits_c[51:0] >> random_below(52);
    return vector_of(2'(random_below(4)), {bits_a[63], 11'd0, fraction_a},
                     {bits_b[63], 11'(limit + 967), bits_b[51:0]},
                     {bits_c[63], 11'd0, fraction_c});
  endfunction

  // register halves written through loads, one load per quad
  logic [255:0] staged_data [8];
  logic [7:0]   staged_mask [8];

  function automatic void stage_clear();
    for (int q = 0; q < quad_count; q++) begin
      staged_data[q] = '0;
      staged_mask[q] = '0;
    end
  endfunction

  function automatic void stage(int register, int half, logic [31:0] value);
    staged_data[register / 4][64 * (register % 4) + 32 * half +: 32] = value;
    staged_mask[register / 4][2 * (register % 4) + half] = 1;
  endfunction

  function automatic void stage_send(int proc, int pair);
    for (int q = 0; q < quad_count; q++) begin
      if (staged_mask[q] != 0) begin
        queue_load(proc, pair, q, staged_mask[q], staged_data[q]);
      end
    end
  endfunction

  // twelve sources with at most two per bank and four destinations in distinct banks, all distinct
  function automatic void random_layout(output int sources [12], output int destinations [4]);
    int per_bank [8];
    logic [31:0] used = '0;
    for (int b = 0; b < bank_count; b++) per_bank[b] = 0;
    for (int i = 0; i < source_count; i++) begin
      int r;
      do begin
        r = random_below(32);
      end while (used[r] || per_bank[r % 8] >= 2);
      used[r] = 1;
      per_bank[r % 8]++;
      sources[i] = r;
    end
    begin
      logic [7:0] dst_banks = '0;
      for (int k = 0; k < slot_count; k++) begin
        int r;
        do begin
          r = random_below(32);
        end while (used[r] || dst_banks[r % 8]);
        used[r] = 1;
        dst_banks[r % 8] = 1;
        destinations[k] = r;
      end
    end
  endfunction

  task automatic clear_slot_status();
    for (int i = 0; i < tile_count; i++) begin
      axi_write(slot_address(i / 4, i % 4, 8), random32());
    end
    for (int p = 0; p < processor_count; p++) begin
      axi_write(fp64_address(p, 8), random32());
    end
  endtask

  task automatic read_slot_status(bit ops = 1);
    logic [31:0] data;
    for (int i = 0; i < tile_count; i++) begin
      if (ops) axi_read(slot_address(i / 4, i % 4, 0), data);
      axi_read(slot_address(i / 4, i % 4, 4), data);
    end
    for (int p = 0; p < processor_count; p++) begin
      if (ops) axi_read(fp64_address(p, 0), data);
      axi_read(fp64_address(p, 4), data);
    end
  endtask

  task automatic readback_random(int count);
    for (int i = 0; i < count; i++) begin
      check_register(random_below(2), random_below(32), random_below(32), random_below(2));
    end
  endtask

  // workload

  task automatic latency_sweep(bit fp64, output int latency);
    logic [63:0] fresh [15];
    logic [63:0] stale [15];
    int base;
    for (int d = 2; d <= sweep_limit; d++) begin
      stage_clear();
      fresh[d] = fp64 ? random_fp64() : {random_fp32(), random_fp32()};
      do begin
        stale[d] = fp64 ? random_fp64() : {random_fp32(), random_fp32()};
      end while (stale[d][31:0] == fresh[d][31:0] || stale[d][63:32] == fresh[d][63:32]);
      if (!fp64) begin
        for (int t = 0; t < half_count; t++) begin
          stage(1, t, ONE32);
          stage(2, t, 32'd0);
          stage(3, t, fresh[d][32 * t +: 32]);
          stage(4, t, stale[d][32 * t +: 32]);
        end
      end else begin
        for (int t = 0; t < half_count; t++) begin
          stage(0, t, 32'd0);
          stage(1, t, 32'd0);
          stage(2, t, fresh[d][31:0]);
          stage(3, t, fresh[d][63:32]);
          stage(4, t, stale[d][31:0]);
          stage(5, t, stale[d][63:32]);
          stage(6, t, ONE64[31:0]);
          stage(7, t, ONE64[63:32]);
        end
      end
      stage_send(0, d);
    end
    drain_loads();

    record_exports = 1;
    observed_data.delete();
    observed_pair.delete();
    observed_proc.delete();
    base = cycle + 6;
    for (int d = 2; d <= sweep_limit; d++) begin
      int s = base + 24 * (d - 2);
      if (!fp64) begin
        issue(0, s, d, fp32_bundle(slot_op(4, 3, 1, 2), slot_off(), slot_off(), slot_off()));
        issue(0, s + d, d, fp32_bundle(slot_off(), slot_op(5, 4, 1, 2), slot_off(), slot_off(), 1));
      end else begin
        issue(0, s, d, fp64_bundle(slot_op(4, 2, 6, 0)));
        issue(0, s + d, d, fp64_bundle(slot_op(8, 4, 6, 0), 1));
      end
    end
    settle();
    record_exports = 0;

    latency = -1;
    for (int d = sweep_limit; d >= 2; d--) begin
      logic [31:0] seen = 'x;
      logic [31:0] expected_new = fp64 ? fresh[d][31:0] : fresh[d][31:0];
      logic [31:0] expected_old = fp64 ? stale[d][31:0] : stale[d][31:0];
      foreach (observed_pair[i]) begin
        if (observed_pair[i] == d && observed_proc[i] == 0) begin
          seen = fp64 ? observed_data[i][31:0] : observed_data[i][95:64];
        end
      end
      if (seen === expected_new) begin
        latency = d;
      end else begin
        if (seen !== expected_old) begin
          fail($sformatf("latency sweep at distance %0d saw %h, neither old %h nor new %h", d, seen, expected_old,
                         expected_new));
        end
        break;
      end
    end
  endtask

  task automatic workload_phase_run(int kind, int count);
    workload_kind = kind;
    workload_limit = count;
    workload_bundles[0] = 0;
    workload_bundles[1] = 0;
    export_first_edge = -1;
    export_last_edge = -1;
    workload_start = cycle + 4;
    if (workload_start % 2 != 0) workload_start++;
    generator_mode = 1;
    while (workload_bundles[1] < workload_limit) begin
      tick();
    end
    generator_mode = 0;
    settle();
  endtask

  task automatic test_workload();
    int latency32;
    int latency64;
    int ops;
    int span32;
    int span64;
    real rate32;
    real rate64;
    logic [31:0] data;
    int start_ns;

    initialize_banks();
    latency_sweep(0, latency32);
    latency_sweep(1, latency64);

    clear_slot_status();
    settle();
    start_ns = int'($realtime);
    workload_phase_run(32, 600);
    span32 = export_last_edge - export_first_edge + 1;
    ops = 0;
    for (int i = 0; i < tile_count; i++) begin
      axi_read(slot_address(i / 4, i % 4, 0), data);
      ops += int'(data);
    end
    rate32 = real'(ops) / real'(span32);
    note($sformatf("FP32 phase: %0d results over %0d cycles from the first to the last export", ops, span32));

    clear_slot_status();
    settle();
    workload_phase_run(64, 600);
    span64 = export_last_edge - export_first_edge + 1;
    ops = 0;
    for (int p = 0; p < processor_count; p++) begin
      axi_read(fp64_address(p, 0), data);
      ops += int'(data);
    end
    rate64 = real'(ops) / real'(span64);
    note($sformatf("FP64 phase: %0d results over %0d cycles from the first to the last export", ops, span64));
    $display("FIGURE workload_start_ns %0d", start_ns);
    $display("FIGURE workload_end_ns %0d", int'($realtime));

    read_slot_status(0);
    readback_random(48);
    if (latency32 < 0 || latency64 < 0) begin
      fail("latency sweep found no distance at which the new value is seen");
    end
    $display("FIGURE fp32_fma_per_cycle %0.3f", rate32);
    $display("FIGURE fp64_fma_per_cycle %0.3f", rate64);
    $display("FIGURE fp32_latency_cycles %0d", latency32);
    $display("FIGURE fp64_latency_cycles %0d", latency64);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // random FP32 and FP64 against the model

  // one bundle per slot vector pair: thread t of slot k takes vector base + 2k + t
  task automatic fp32_vector_batch(int first_vector, int bundles, bit same_threads, bit all_slots);
    bundle_t planned [8];
    int pairs [8];
    for (int j = 0; j < bundles; j++) begin
      int sources [12];
      int destinations [4];
      int proc = j % 2;
      int pair = random_below(32);
      bundle_t b;
      random_layout(sources, destinations);
      stage_clear();
      b = fp32_bundle(slot_off(), slot_off(), slot_off(), slot_off(), 1);
      for (int k = 0; k < slot_count; k++) begin
        int v = first_vector + 8 * j + 2 * k;
        if (all_slots || chance(85)) begin
          b.slots[k] = slot_op(5'(destinations[k]), 5'(sources[3 * k]), 5'(sources[3 * k + 1]),
                               5'(sources[3 * k + 2]), vector_variant(v));
        end else begin
          b.slots[k].dst = 5'(random32());
          b.slots[k].src_a = 5'(random32());
        end
        for (int t = 0; t < half_count; t++) begin
          for (int position = 0; position < operand_count; position++) begin
            logic [63:0] value = vector_operand(same_threads ? v : v + t, position, 0);
            stage(sources[3 * k + position], t, value[31:0]);
          end
        end
      end
      stage_send(proc, pair);
      planned[j] = b;
      pairs[j] = pair;
    end
    drain_loads();
    begin
      int s = cycle + 4;
      for (int j = 0; j < bundles; j++) begin
        issue(j % 2, s + 4 * (j / 2) + (j % 2), pairs[j], planned[j]);
      end
    end
    settle();
  endtask

  task automatic test_fp32_random();
    model_self_check(0);
    initialize_banks();
    clear_slot_status();

    // all vectors, flags checked per batch of four bundles on each slot
    for (int first = 0; first + 64 <= 4000; first += 64) begin
      fp32_vector_batch(first, 8, 0, 0);
      read_slot_status(first % 512 == 0);
      clear_slot_status();
    end

    // one vector per slot, both threads alike, flags checked per bundle
    for (int i = 0; i < 24; i++) begin
      fp32_vector_batch(random_below(3900), 2, 1, 1);
      read_slot_status(0);
      clear_slot_status();
    end

    // deep cancellation and results at the flush boundary
    for (int i = 0; i < generated32_count; i++) begin
      vector_table[i] = (i % 4 == 3) ? boundary32_vector() : cancel32_vector();
    end
    for (int first = 0; first + 64 <= generated32_count; first += 64) begin
      fp32_vector_batch(first, 8, 0, 1);
      read_slot_status(0);
      clear_slot_status();
    end
    read_slot_status();
    readback_random(16);
  endtask

  // eight FP64 bundles, thread t of bundle j taking vector first + 2j + t
  task automatic fp64_vector_batch(int first);
    begin
      bundle_t planned [8];
      int pairs [8];
      for (int j = 0; j < batch_count; j++) begin
        int v = first + 2 * j;
        bundle_t b;
        int attempts = 0;
        pairs[j] = random_below(32);
        do begin
          int src [3];
          for (int i = 0; i < operand_count; i++) src[i] = 2 * random_below(16);
          b = fp64_bundle(slot_op(5'(2 * random_below(16) + random_below(2)), 5'(src[0] + random_below(2)),
                                  5'(src[1]), 5'(src[2]), vector_variant(v)), 1);
          attempts++;
        end while ((decode(b).conflict || src_overlap(b)) && attempts < 100);
        stage_clear();
        for (int t = 0; t < half_count; t++) begin
          int ra = {b.slots[0].src_a[4:1], 1'b0};
          int rb = {b.slots[0].src_b[4:1], 1'b0};
          int rc = {b.slots[0].src_c[4:1], 1'b0};
          logic [63:0] a = vector_operand(v + t, 0, 1);
          logic [63:0] bb = vector_operand(v + t, 1, 1);
          logic [63:0] c = vector_operand(v + t, 2, 1);
          stage(ra, t, a[31:0]);
          stage(ra + 1, t, a[63:32]);
          stage(rb, t, bb[31:0]);
          stage(rb + 1, t, bb[63:32]);
          stage(rc, t, c[31:0]);
          stage(rc + 1, t, c[63:32]);
        end
        stage_send(j % 2, pairs[j]);
        planned[j] = b;
      end
      drain_loads();
      begin
        int s = cycle + 4;
        for (int j = 0; j < batch_count; j++) begin
          issue(j % 2, s + 3 * (j / 2) + (j % 2), pairs[j], planned[j]);
        end
      end
      settle();
    end
  endtask

  task automatic test_fp64_random();
    model_self_check(1);
    initialize_banks();
    clear_slot_status();
    for (int first = 0; first + 16 <= 4000; first += 16) begin
      fp64_vector_batch(first);
      if (first % 64 == 0) begin
        check_fp64_flags();
      end
    end

    // a lone sticky bit next to the guard bit, and results that the subnormal limit shifts
    for (int i = 0; i < generated64_count; i++) begin
      vector_table[i] = (i % 2 == 0) ? sticky64_vector() : subnormal64_vector();
    end
    for (int first = 0; first + 16 <= generated64_count; first += 16) begin
      fp64_vector_batch(first);
      check_fp64_flags();
    end
    read_slot_status();
    readback_random(16);
  endtask

  task automatic check_fp64_flags();
    logic [31:0] data;
    for (int p = 0; p < processor_count; p++) begin
      axi_read(fp64_address(p, 4), data);
      axi_write(fp64_address(p, 8), 0);
    end
  endtask

  // sources of an FP64 bundle on distinct pairs, so that each thread's operands are its own vector's
  function automatic bit src_overlap(bundle_t b);
    int ra = b.slots[0].src_a[4:1];
    int rb = b.slots[0].src_b[4:1];
    int rc = b.slots[0].src_c[4:1];
    return ra == rb || rb == rc || ra == rc;
  endfunction
  // FP64 and FP32 interleaved

  int mixed_count [2];
  int mixed_limit = 0;
  int mixed_next [2];
  bit mixed_last64 [2];
  int mixed_last_dst [2];

  function automatic int exports_recent(int n);
    int count = 0;
    foreach (export_window[i]) begin
      if (export_window[i] > n - 4 && export_window[i] < n) count++;
    end
    return count;
  endfunction

  function automatic void mixed_generate(int p, int n);
    bit fp64;
    bit export_flag;
    int pair;
    bundle_t b;
    if (mixed_count[p] >= mixed_limit || n < mixed_next[p]) begin
      return;
    end
    fp64 = chance(80) ? !mixed_last64[p] : mixed_last64[p];
    pair = random_below(4);
    export_flag = exports_recent(n) + ((p == 1 && drive_bundle_valid[0] && drive_bundle[0].export_flag) ? 1 : 0) < 3
                  && chance(85);
    if (fp64) begin
      b = random_fp64_bundle(p, pair, n, export_flag);
      // destination pair over the bank of the last FP32 destination
      if (mixed_last_dst[p] >= 0 && chance(70)) begin
        b.slots[0].dst = 5'({2'(random_below(4)), mixed_last_dst[p][2:1], 1'b0});
      end
      mixed_last_dst[p] = b.slots[0].dst;
    end else begin
      b = random_fp32_bundle(p, pair, n, export_flag, 1 + random_below(4));
      if (mixed_last_dst[p] >= 0 && chance(70)) begin
        int bank = {mixed_last_dst[p][2:1], 1'(random_below(2))};
        for (int k = 0; k < slot_count; k++) begin
          if (b.slots[k].enable && b.slots[k].dst[2:0] == bank) begin
            b.slots[k].dst = 5'({2'(random_below(4)), 3'(bank)});
            bank = -1;
          end
        end
        if (bank >= 0) begin
          for (int k = 0; k < slot_count; k++) begin
            if (b.slots[k].enable && bank >= 0) begin
              logic [7:0] others = '0;
              for (int j = 0; j < slot_count; j++) begin
                if (j != k && b.slots[j].enable) others[b.slots[j].dst[2:0]] = 1;
              end
              if (!others[bank]) begin
                b.slots[k].dst = 5'({2'(random_below(4)), 3'(bank)});
                bank = -1;
              end
            end
          end
        end
      end
      for (int k = 0; k < slot_count; k++) begin
        if (b.slots[k].enable) mixed_last_dst[p] = b.slots[k].dst;
      end
    end
    drive_bundle_valid[p] = 1;
    drive_bundle_pair[p] = pair;
    drive_bundle[p] = b;
    mixed_last64[p] = fp64;
    mixed_count[p]++;
    mixed_next[p] = n + (chance(50) ? 2 : 3);
  endfunction

  task automatic test_mixed();
    initialize_banks();
    clear_slot_status();
    mixed_limit = 1000;
    for (int p = 0; p < processor_count; p++) begin
      mixed_count[p] = 0;
      mixed_next[p] = cycle + 4 + p;
      mixed_last64[p] = p;
      mixed_last_dst[p] = -1;
    end
    generator_mode = 2;
    while (mixed_count[0] < mixed_limit || mixed_count[1] < mixed_limit) begin
      tick();
    end
    generator_mode = 0;
    settle();
    read_slot_status();
    for (int i = 0; i < 64; i++) begin
      check_register(random_below(2), random_below(32), random_below(4), random_below(2));
    end
  endtask

  // dependent bundles

  // the outcome that the forwarding tables give for the last write to a register
  function automatic bit table_new(int d, bit same_slot, bit r1, int k, bit fp64_involved);
    int bank_from = r1 ? 10 : 11;
    if (same_slot && !fp64_involved && d >= 5 && k < bypass_depth) begin
      return 1;
    end
    return d >= bank_from;
  endfunction

  // one case on its own pair. FP32: ONE r1, ZERO r2, Y r3, X r12, W r4 (read by another slot, so X moves to R1).
  // FP64: ZERO pair r16, ONE pair r18, Y pair r24, X pair r12, and pair r4 as addend to move X to R1.
  // Intervening results go to r14, r15 and pair r30, the consumer writes r5 (FP32) or pair r28 (FP64).
  task automatic dependency_case(int proc, int pair, int d, bit same_slot, bit r1, int k, int mode);
    bit producer64 = (mode == 1 || mode == 3);
    bit consumer64 = (mode == 2 || mode == 3);
    int producer_slot = producer64 ? 0 : random_below(4);
    int consumer_slot = same_slot ? producer_slot : (producer_slot + 1 + random_below(3)) % 4;
    int s;
    int placed = 0;
    int last = -10;
    logic [63:0] y64;
    logic [31:0] y32;
    bundle_t producer;
    bundle_t consumer;

    stage_clear();
    y64 = random_fp64();
    y32 = random_fp32();
    for (int t = 0; t < half_count; t++) begin
      logic [63:0] x = random_fp64();
      while (x[31:0] == y64[31:0] || x[31:0] == y32 || x[63:32] == y64[63:32]) begin
        x = random_fp64();
      end
      stage(1, t, ONE32);
      stage(2, t, 32'd0);
      stage(3, t, y32);
      stage(4, t, random_fp32());
      stage(5, t, random_fp64() >> 32);
      stage(12, t, x[31:0]);
      stage(13, t, x[63:32]);
      stage(16, t, 32'd0);
      stage(17, t, 32'd0);
      stage(18, t, ONE64[31:0]);
      stage(19, t, ONE64[63:32]);
      stage(24, t, y64[31:0]);
      stage(25, t, y64[63:32]);
    end
    stage_send(proc, pair);
    drain_loads();

    if (producer64) begin
      producer = fp64_bundle(slot_op(12, 24, 18, 16));
    end else begin
      producer = fp32_bundle(slot_off(), slot_off(), slot_off(), slot_off());
      producer.slots[producer_slot] = slot_op(12, 3, 1, 2);
    end
    if (consumer64) begin
      consumer = fp64_bundle(slot_op(28, 12, 18, r1 ? 4 : 16), 1);
    end else begin
      consumer = fp32_bundle(slot_off(), slot_off(), slot_off(), slot_off(), 1);
      consumer.slots[consumer_slot] = slot_op(5, 12, 1, 2);
      if (r1) begin
        consumer.slots[(consumer_slot + 1 + random_below(3)) % 4] = slot_op(22, 4, 1, 2);
      end
    end

    s = cycle + 4;
    issue(proc, s, pair, producer);

    // intervening bundles: k results on the producer's slot that count, fillers that do not
    for (int e = s + 2; e <= s + d - 2; e++) begin
      bit counted = e <= s + d - 5;
      int room = (s + d - 5 - e) / 2 + 1;
      bundle_t b = fp32_bundle(slot_off(), slot_off(), slot_off(), slot_off());
      if (e - last < 2) continue;
      if (counted && placed < k) begin
        if (room > k - placed && chance(35)) continue;
        b.slots[producer_slot] = slot_op(14, 1, 1, 2);
        if (chance(50)) b.slots[(producer_slot + 1) % 4] = slot_op(15, 2, 1, 1);
        issue(proc, e, pair, b);
        placed++;
        last = e;
      end else if (chance(45)) begin
        if (chance(30)) begin
          b = fp64_bundle(slot_op(30, 18, 18, 16));
        end else if (counted) begin
          b.slots[(producer_slot + 1 + random_below(3)) % 4] = slot_op(15, 1, 2, 2);
        end else begin
          b.slots[producer_slot] = slot_op(14, 1, 2, 2);
        end
        issue(proc, e, pair, b);
        last = e;
      end
    end
    if (placed < k) begin
      fail($sformatf("dependency case d %0d k %0d could not be placed", d, k));
      return;
    end
    issue(proc, s + d, pair, consumer);
    keep_finished = 1;
    finished.delete();
    settle();
    keep_finished = 0;

    // the model's own outcome must agree with the tables
    begin
      logic [1:0][31:0] produced = 'x;
      foreach (finished[i]) begin
        if (finished[i].proc == proc && finished[i].sample == s) begin
          produced = finished[i].result[producer64 ? 0 : producer_slot];
        end
      end
      foreach (finished[i]) begin
        if (finished[i].proc == proc && finished[i].sample == s + d) begin
          logic [31:0] used = consumer64 ? finished[i].register_value[12][0]
                                         : finished[i].operand_value[consumer_slot][0][0];
          bit seen_new = used === produced[0];
          bit expected_new = table_new(d, same_slot && !producer64 && !consumer64, r1, k, producer64 || consumer64);
          checks++;
          if (seen_new != expected_new) begin
            fail($sformatf("model and forwarding table differ: d %0d same slot %0d R1 %0d k %0d mode %0d",
                           d, same_slot, r1, k, mode));
          end
        end
      end
    end
  endtask

  // chains: each slot rewrites two registers of its own at distances of 2 and 3, so that several live entries
  // hold one register and the newest of them must be taken
  function automatic logic [31:0] near_one();
    logic [31:0] value = random32();
    value[30:23] = 8'(124 + random_below(7));
    return value;
  endfunction

  // written registers r8 to r15, factors r0 to r7 and r24 to r31, so a written register is read at R1 where its
  // bank also gives a factor below it. Each slot takes one written register, in a random operand position, so the
  // values neither grow nor shrink far along a chain.
  function automatic bundle_t chain_bundle();
    bundle_t b;
    for (int attempt = 0; attempt < attempt_count; attempt++) begin
      b = fp32_bundle(slot_off(), slot_off(), slot_off(), slot_off(), 1);
      for (int k = 0; k < slot_count; k++) begin
        if (chance(90)) begin
          int destination = 8 + k + 4 * random_below(2);
          int sources [3];
          int moving = random_below(3);
          for (int j = 0; j < operand_count; j++) begin
            sources[j] = chance(50) ? random_below(8) : 24 + random_below(8);
          end
          sources[moving] = chance(70) ? 8 + k + 4 * random_below(2) : 8 + random_below(8);
          b.slots[k] = slot_op(5'(destination), 5'(sources[0]), 5'(sources[1]), 5'(sources[2]),
                               2'(random_below(4)));
        end
      end
      if (!decode(b).conflict) begin
        return b;
      end
    end
    return fp32_bundle(slot_off(), slot_off(), slot_off(), slot_off(), 1);
  endfunction

  task automatic chain_phase(int proc, int pair, int count, int reset_at = -1);
    int s;
    stage_clear();
    for (int t = 0; t < half_count; t++) begin
      for (int r = 0; r < 8; r++) begin
        stage(r, t, near_one());
        stage(8 + r, t, random_fp32());
        stage(24 + r, t, near_one());
      end
    end
    stage_send(proc, pair);
    drain_loads();
    s = cycle + 4;
    for (int i = 0; i < count; i++) begin
      issue(proc, s, pair, chain_bundle());
      s += 2 + random_below(2);
    end

    // a reset of the clk domain while entries of the chain are live
    if (reset_at >= 0) begin
      run(reset_at);
      pulse_rst(8);
      while (cycle < s) tick();
      s = cycle + 2;
      for (int i = 0; i < count / 2; i++) begin
        issue(proc, s, pair, chain_bundle());
        s += 2 + random_below(2);
      end
    end
    settle();
  endtask

  task automatic test_dependency();
    int pair = 0;
    initialize_banks();
    for (int i = 0; i < 12; i++) begin
      chain_phase(i % 2, random_below(32), 120);
    end
    for (int i = 0; i < 4; i++) begin
      chain_phase(i % 2, random_below(32), 60, 40 + random_below(60));
      check_after_clk_reset();
    end
    for (int mode = 0; mode < 4; mode++) begin
      for (int d = 2; d <= 12; d++) begin
        for (int same = 0; same < 2; same++) begin
          for (int r1 = 0; r1 < 2; r1++) begin
            for (int k = 0; k <= 2; k++) begin
              if (mode != 0 && (k > 0 || (mode == 3 && same == 1))) continue;
              if (k > 0 && d < 5 + 2 * k) continue;
              dependency_case(pair % 2, pair % 32, d, same, r1, k, mode);
              pair++;
            end
          end
        end
      end
    end
    read_slot_status();
  endtask
  // decode errors

  task automatic test_errors();
    bundle_t b;
    int s;
    initialize_banks();

    for (int p = 0; p < processor_count; p++) begin
      int other = 1 - p;
      // three registers of one bank
      s = cycle + 4;
      issue(p, s, 3, fp32_bundle(slot_op(1, 0, 8, 16), slot_off(), slot_off(), slot_off(), 1));
      issue(other, s, 3, random_fp32_bundle(other, 3, s, 1));
      settle();
      axi_check(ADDR_ERROR, 32'(1) << (4 * p + ERR_CONFLICT));
      axi_check(p == 0 ? ADDR_P0_REJECTS : ADDR_P1_REJECTS, 1);
      axi_write(ADDR_ERROR, 32'hFFFF_FFFF);
      axi_check(ADDR_ERROR, 0);

      // sources spread over slots, one bank needing three
      issue(p, cycle + 4, 5, fp32_bundle(slot_op(1, 3, 2, 2), slot_op(9, 11, 2, 2), slot_off(),
                                         slot_op(17, 19, 2, 2), 1));
      // two destinations in one bank, and one destination twice
      issue(p, cycle + 8, 6, fp32_bundle(slot_op(5, 0, 1, 2), slot_op(13, 3, 4, 6), slot_off(), slot_off(), 1));
      issue(p, cycle + 12, 7, fp32_bundle(slot_off(), slot_op(7, 0, 1, 2), slot_op(7, 3, 4, 5), slot_off(), 1));
      // FP64 sources over three pairs of one bank pair
      issue(p, cycle + 16, 8, fp64_bundle(slot_op(2, 0, 8, 16), 1));
      settle();
      axi_check(ADDR_ERROR, 32'(1) << (4 * p + ERR_CONFLICT));
      axi_check(p == 0 ? ADDR_P0_REJECTS : ADDR_P1_REJECTS, 5);

      // ignored fields raise nothing: disabled slots and FP64 slots 1 to 3
      b = fp32_bundle(slot_op(1, 0, 3, 4), slot_off(), slot_off(), slot_off(), 1);
      b.slots[1] = slot_op(9, 8, 16, 24);
      b.slots[1].enable = 0;
      b.slots[2] = slot_op(1, 0, 8, 16);
      b.slots[2].enable = 0;
      issue(p, cycle + 4, 9, b);
      b = fp64_bundle(slot_op(4, 0, 2, 6), 1);
      b.slots[1] = slot_op(5, 8, 16, 24);
      b.slots[2] = slot_op(5, 9, 17, 25);
      b.slots[3] = slot_op(4, 0, 8, 16);
      issue(p, cycle + 8, 10, b);
      // an FP64 bundle with slot 0 off exports an empty entry
      b = fp64_bundle(slot_op(4, 0, 8, 16), 1);
      b.slots[0].enable = 0;
      issue(p, cycle + 12, 11, b);
      // an FP32 bundle with no slot exports an empty entry
      issue(p, cycle + 16, 12, fp32_bundle(slot_off(), slot_off(), slot_off(), slot_off(), 1));
      settle();
      axi_check(p == 0 ? ADDR_P0_REJECTS : ADDR_P1_REJECTS, 5);

      // format, alone and with a conflict
      for (int r = 1; r < 4; r++) begin
        b = random_fp32_bundle(p, 13, cycle + 4 * r, 1);
        b.reserved = 2'(r);
        issue(p, cycle + 4 * r, 13, b);
      end
      settle();
      axi_check(ADDR_ERROR, 32'(1) << (4 * p + ERR_CONFLICT) | 32'(1) << (4 * p + ERR_FORMAT));
      axi_write(ADDR_ERROR, 32'(1) << (4 * p + ERR_CONFLICT));
      axi_check(ADDR_ERROR, 32'(1) << (4 * p + ERR_FORMAT));
      b = fp32_bundle(slot_op(1, 0, 8, 16), slot_off(), slot_off(), slot_off(), 1);
      b.reserved = 2'b10;
      issue(p, cycle + 4, 14, b);
      settle();
      axi_check(ADDR_ERROR, 32'(1) << (4 * p + ERR_CONFLICT) | 32'(1) << (4 * p + ERR_FORMAT));
      axi_check(p == 0 ? ADDR_P0_REJECTS : ADDR_P1_REJECTS, 9);
      axi_write(ADDR_ERROR, 32'hFFFF);

      // spacing: S accepted, S+1 dropped, S+2 accepted, S+3 dropped; a rejected bundle still counts as accepted
      s = cycle + 4;
      for (int i = 0; i < 4; i++) begin
        issue(p, s + i, 15 + i, random_fp32_bundle(p, 15 + i, s + i, i % 2 == 0));
      end
      b = fp32_bundle(slot_op(1, 0, 8, 16), slot_off(), slot_off(), slot_off(), 1);
      issue(p, s + 8, 19, b);
      issue(p, s + 9, 20, random_fp32_bundle(p, 20, s + 9, 1));
      issue(p, s + 11, 21, random_fp32_bundle(p, 21, s + 11, 1));
      // the other processor at full rate meanwhile
      for (int i = 0; i < 7; i++) begin
        issue(other, s + 2 * i, 22, random_fp32_bundle(other, 22, s + 2 * i, i % 2 == 0 && i < 3));
      end
      settle();
      axi_check(ADDR_ERROR, 32'(1) << (4 * p + ERR_SPACING) | 32'(1) << (4 * p + ERR_CONFLICT));
      axi_check(p == 0 ? ADDR_P0_REJECTS : ADDR_P1_REJECTS, 9 + 4);
      axi_check(p == 0 ? ADDR_P1_REJECTS : ADDR_P0_REJECTS, 0);

      // the counter clears on any write, and the registers ignore the strobes
      axi_write(p == 0 ? ADDR_P0_REJECTS : ADDR_P1_REJECTS, random32(), 4'(random32()));
      axi_check(p == 0 ? ADDR_P0_REJECTS : ADDR_P1_REJECTS, 0);
      axi_write(ADDR_ERROR, 32'(1) << (4 * p + ERR_SPACING), 4'h0);
      axi_check(ADDR_ERROR, 32'(1) << (4 * p + ERR_CONFLICT));
      axi_write(ADDR_ERROR, 32'hFFFF);
    end

    // random bundles with random errors on both processors at full rate, checked by the model
    s = cycle + 4;
    for (int i = 0; i < error_bundle_count; i++) begin
      for (int p = 0; p < processor_count; p++) begin
        int e = s + 2 * i + p + (chance(10) ? 1 : 0);
        int pair = random_below(32);
        b = chance(20) ? random_fp64_bundle(p, pair, e, i % 2 == 0) : random_fp32_bundle(p, pair, e, i % 2 == p);
        if (chance(8)) b.reserved = 2'(1 + random_below(3));
        if (chance(8)) b.slots[random_below(4)] = slot_op(5'(random32()), 5'(8 * random_below(4)),
                                                          5'(8 * random_below(4)), 5'(8 * random_below(4)));
        if (schedule[p].size() == 0 || schedule[p][$].edge_number < e) begin
          issue(p, e, pair, b);
        end
      end
    end
    allow_export_burst = 1;
    settle();
    allow_export_burst = 0;
    axi_check(ADDR_P0_REJECTS, rejects[0]);
    axi_check(ADDR_P1_REJECTS, rejects[1]);
    axi_check(ADDR_ERROR, error_bits);
    read_slot_status();
    readback_random(32);
  endtask

  // export buffer and credits

  task automatic exported_burst(int count, int spacing = 2, bit both = 0);
    int s = cycle + 4;
    for (int i = 0; i < count; i++) begin
      int p = both ? 0 : i % 2;
      int e = s + (both ? spacing * i : spacing * (i / 2) + (i % 2));
      issue(p, e, random_below(32), random_fp32_bundle(p, 0, e, 1, 1 + random_below(4)));
      if (both) begin
        issue(1, e, random_below(32), random_fp32_bundle(1, 0, e, 1, 1 + random_below(4)));
      end
    end
  endtask

  task automatic test_export();
    logic [31:0] data;
    initialize_banks();

    // both processors exporting at one edge: processor 0 first
    exported_burst(12, 4, 1);
    settle();

    // the port at the stated sustained rate with the slowest receiver
    credit_delay_max = 4;
    begin
      int s = cycle + 4;
      for (int i = 0; i < sustained_bundle_count; i++) begin
        int e = s + (4 * (i / 3)) + (i % 3);
        int p = e % 2;
        issue(p, e, random_below(32), random_fp64_bundle(p, 0, e, 1));
      end
    end
    settle();
    axi_check(ADDR_EXPORT_DROPS, 0);
    axi_check(ADDR_EXPORT, 32'h0000_0008);

    // credits withheld past the credit count and the buffer depth
    credit_hold = 1;
    exported_burst(20, 4);
    while (schedule[0].size() > 0 || schedule[1].size() > 0) tick();
    run(30);
    axi_check(ADDR_EXPORT, 32'h0000_0800);
    axi_check(ADDR_EXPORT_DROPS, 4);
    axi_check(ADDR_ERROR, 32'(1) << ERR_OVERFLOW);
    credit_hold = 0;
    settle();
    axi_check(ADDR_EXPORT, 32'h0000_0008);
    axi_write(ADDR_EXPORT_DROPS, 0);
    axi_check(ADDR_EXPORT_DROPS, 0);
    axi_write(ADDR_ERROR, 32'(1) << ERR_OVERFLOW);
    axi_check(ADDR_ERROR, 0);

    // a surplus credit while the count is 8, then one at the edge that spends a credit
    credit_extra.push_back(cycle + 3);
    run(10);
    axi_check(ADDR_ERROR, 32'(1) << ERR_SURPLUS);
    axi_check(ADDR_EXPORT, 32'h0000_0008);
    axi_write(ADDR_ERROR, 32'(1) << ERR_SURPLUS);
    begin
      int s = cycle + 6;
      issue(0, s, 1, random_fp32_bundle(0, 1, s, 1));
      credit_extra.push_back(s + 14);
    end
    settle();
    axi_check(ADDR_ERROR, 32'(1) << ERR_SURPLUS);
    axi_write(ADDR_ERROR, 32'(1) << ERR_SURPLUS);

    // rst_n alone with credits outstanding
    credit_hold = 1;
    exported_burst(5, 4);
    while (schedule[0].size() > 0 || schedule[1].size() > 0) tick();
    run(24);
    axi_check(ADDR_EXPORT, 32'h0000_0003);
    exported_burst(6, 4);
    while (schedule[0].size() > 0 || schedule[1].size() > 0) tick();
    run(3);
    pulse_rst(8);
    credit_hold = 0;
    run(4);
    axi_check(ADDR_EXPORT, 32'h0000_0008);
    axi_check(ADDR_ERROR, 0);
    credit_hold = 1;
    exported_burst(10, 4);
    while (schedule[0].size() > 0 || schedule[1].size() > 0) tick();
    run(30);
    axi_check(ADDR_EXPORT, 32'h0000_0200);
    credit_hold = 0;
    settle();
    axi_check(ADDR_EXPORT, 32'h0000_0008);
    axi_check(ADDR_EXPORT_DROPS, 0);
    readback_random(16);
  endtask
  // debug access

  task automatic test_axi();
    logic [31:0] data;
    logic [15:0] address;
    int n0;
    initialize_banks();

    // bank window with strobes and ignored low address bits
    for (int i = 0; i < 40; i++) begin
      address = bank_address(random_below(2), random_below(32), random_below(64));
      axi_write(address | 16'(random_below(4)), random32(), (i % 5 == 0) ? 4'hF : 4'(random32()));
      axi_read(address | 16'(random_below(4)), data);
      if (i % 4 == 0) begin
        axi_read(address, data);
      end
    end
    // the written words are read by bundles
    for (int i = 0; i < reader_bundle_count; i++) begin
      int p = i % 2;
      issue(p, cycle + 4 + 4 * i + p, random_below(32), random_fp32_bundle(p, 0, cycle + 4, 1));
    end
    settle();

    // read-only registers ignore writes, clear registers read 0
    for (int i = 0; i < tile_count; i++) begin
      axi_write(slot_address(i / 4, i % 4, 0), random32());
      axi_write(slot_address(i / 4, i % 4, 4), random32());
      axi_read(slot_address(i / 4, i % 4, 8), data);
    end
    axi_write(ADDR_ID, random32());
    axi_write(ADDR_CONFIG, random32());
    axi_write(ADDR_EXPORT, random32());
    for (int p = 0; p < processor_count; p++) begin
      axi_write(fp64_address(p, 0), random32());
      axi_write(fp64_address(p, 4), random32());
      axi_read(fp64_address(p, 8), data);
    end
    axi_check(ADDR_ID | 16'h3, 32'h4B46_0001);
    axi_check(ADDR_CONFIG | 16'h2, {12'd0, 4'd8, 4'd0, 4'd8, 5'd0, 3'(bypass_depth)});
    axi_check(ADDR_EXPORT, 32'h0000_0008);
    read_slot_status();

    // unmapped addresses answer SLVERR and change nothing
    begin
      logic [15:0] unmapped [$] = '{16'h401C, 16'h4020, 16'h40FC, 16'h410C, 16'h417C, 16'h4180, 16'h41FC,
                                    16'h420C, 16'h421C, 16'h4220, 16'h4300, 16'h4FFC, 16'h5000, 16'h7FFC,
                                    16'h8000, 16'hC404, 16'hFFFC};
      foreach (unmapped[i]) begin
        axi_write(unmapped[i], random32(), 4'hF, EXPECT_SLVERR);
        axi_read(unmapped[i], data, EXPECT_SLVERR);
      end
      for (int i = 0; i < 6; i++) begin
        address = bank_address(random_below(2), random_below(32), random_below(64));
        axi_write(address | 16'h8000, random32(), 4'hF, EXPECT_SLVERR);
        axi_write(address | 16'h4000, random32(), 4'hF, EXPECT_OKAY);
        axi_read(address, data);
      end
      axi_check(ADDR_ERROR, 32'd0);
    end

    // AW and W at different edges, responses held until taken
    address = bank_address(0, 9, 17);
    axi_write_start(address, random32(), 4'hF, EXPECT_OKAY, 3, 0, 3);
    axi_wait();
    axi_write_start(address, random32(), 4'h5, EXPECT_OKAY, 0, 4, 2);
    axi_wait();
    axi_read_start(address, EXPECT_OKAY, 4);
    axi_wait();

    // read and write accepted together on one word: the write is carried out and answered first
    for (int i = 0; i < 6; i++) begin
      logic [31:0] value = random32();
      address = bank_address(random_below(2), random_below(32), random_below(64));
      axi_write_start(address, value, 4'hF, EXPECT_OKAY, 0, (i % 3 == 2) ? 2 : 0, 0);
      axi_read_start(address);
      axi_wait();
      checks++;
      if (last_read.read_data !== value) begin
        fail($sformatf("read accepted with a write to %h returned %h, expected the written %h", address,
                       last_read.read_data, value));
      end
      if (last_write.response_edge > last_read.response_edge) begin
        fail("read answered before the write accepted with it");
      end
    end

    // a held read keeps a write waiting
    axi_read_start(bank_address(1, 2, 3), EXPECT_OKAY, 5);
    run(4);
    axi_write_start(bank_address(1, 2, 3), random32());
    axi_wait();

    // time-out: bank 3 of processor 0 is read by bundles at every edge
    begin
      int s = cycle + 4;
      for (int i = 0; i < timeout_bundle_count; i++) begin
        bundle_t b = fp32_bundle(slot_op(5, 3, 11, 1), slot_op(6, 11, 3, 2), slot_off(), slot_off(), i % 2 == 0);
        issue(0, s + 2 * i, random_below(32), b);
        issue(1, s + 2 * i + 1, random_below(32), random_fp32_bundle(1, 0, s, i % 4 == 1));
      end
      run(12);
      axi_read(bank_address(0, 3, 2 * random_below(32)), data, EXPECT_SLVERR);
      axi_read(bank_address(0, 19, 2 * random_below(32) + 1), data, EXPECT_SLVERR);
      axi_read(bank_address(1, 3, random_below(64)), data);
      axi_read(bank_address(0, 4, random_below(64)), data);
      axi_write(bank_address(0, 27, random_below(64)), random32());
      axi_write(bank_address(0, 21, random_below(64)), random32());
      axi_read(bank_address(0, 11, random_below(64)), data, EXPECT_SLVERR);
      settle();
      axi_read(bank_address(0, 3, random_below(64)), data);
    end

    // write time-out: results on every other edge and loads draining on the edges between
    begin
      int s = cycle + 4;
      logic [15:0] target = bank_address(0, 13, 2 * 9);
      logic [31:0] original;
      logic [31:0] data_written = random32();
      for (int i = 0; i < timeout_bundle_count; i++) begin
        issue(0, s + 2 * i, 3, fp32_bundle(slot_op(5, 1, 2, 3), slot_off(), slot_off(), slot_off(), i % 2 == 0));
      end
      for (int i = 0; i < 3 * timeout_bundle_count / 4; i++) begin
        queue_load(0, 7, 1, 8'hFF, random256(), s, 1);
      end
      run(30);
      axi_read(target, original);
      axi_write_start(target, data_written, 4'hF, EXPECT_EITHER);
      axi_wait();
      checks++;
      if (last_write.response == RESP_OKAY
          && write_port_saturated(0, 5, last_write.accept_edge, last_write.response_edge)) begin
        fail("debug write answered OKAY although results and loads took its bank at every edge");
      end
      if (last_write.response == RESP_SLVERR
          && !write_port_saturated(0, 5, last_write.accept_edge + 4, last_write.response_edge - 4)) begin
        fail("debug write answered SLVERR although its bank had free edges");
      end
      if (last_write.response != RESP_SLVERR) begin
        fail("debug write time-out not reached: the bank was not kept busy");
      end
      settle();
      axi_check(target, original);
    end

    // debug writes to a bank that results of other words write at every other edge
    for (int i = 0; i < 16; i++) begin
      int p = i % 2;
      int s = cycle + 4;
      int register = 5 + 8 * random_below(4);
      logic [15:0] target = bank_address(p, register, 2 * (8 + random_below(8)) + random_below(2));
      for (int j = 0; j < 12; j++) begin
        issue(p, s + 2 * j, random_below(8), fp32_bundle(slot_op(5'(5 + 8 * random_below(4)), 1, 2, 3), slot_off(),
                                                         slot_off(), slot_off()));
      end
      run(10 + i);
      axi_write(target, random32(), (i < 8) ? 4'hF : 4'(1 + random_below(15)));
      settle();
      axi_read(target, data);
    end

    // debug writes to a bank that both results and loads write, each on words of its own
    for (int i = 0; i < 24; i++) begin
      int p = i % 2;
      int s = cycle + 4;
      int load_pairs [4];
      logic [15:0] target = bank_address(p, 5 + 8 * random_below(4), 2 * (16 + random_below(8)) + random_below(2));
      for (int j = 0; j < 12; j++) begin
        issue(p, s + 2 * j, random_below(8), fp32_bundle(slot_op(5'(5 + 8 * random_below(4)), 1, 2, 3), slot_off(),
                                                         slot_off(), slot_off()));
      end
      for (int j = 0; j < 4; j++) begin
        load_pairs[j] = 8 + random_below(8);
        queue_load(p, load_pairs[j], 1 + 2 * random_below(4), 8'hFF, random256(), s + 4 + 3 * j + random_below(3));
      end
      run(4 + i);
      axi_write(target, random32(), (i < 12) ? 4'hF : 4'(1 + random_below(15)));
      settle();
      axi_read(target, data);
      for (int j = 0; j < 4; j++) begin
        for (int r = 5; r < 32; r += 8) begin
          check_register(p, r, load_pairs[j], random_below(2));
        end
      end
    end

    // debug writes while loads drain into the other half of the banks, on the lane of the debug write's bank
    for (int i = 0; i < 16; i++) begin
      int p = i % 2;
      int bank = random_below(8);
      int load_pair = 8 + random_below(8);
      int load_quad = 2 * random_below(4) + (bank < 4 ? 1 : 0);
      int debug_pair = 16 + random_below(8);
      logic [15:0] target = bank_address(p, bank + 8 * random_below(4), 2 * debug_pair + random_below(2));
      settle();
      queue_load(p, load_pair, load_quad, 8'hFF, random256(), cycle + 2 + random_below(8));
      axi_write(target, random32(), 4'hF);
      settle();
      axi_read(target, data);
      for (int lane = 0; lane < 4; lane++) begin
        check_register(p, 4 * load_quad + lane, load_pair, 0);
        check_register(p, (4 * load_quad + lane + 4) % 32, load_pair, 0);
        check_register(p, (4 * load_quad + lane + 4) % 32, load_pair, 1);
      end
    end

    // debug writes that wait for their bank behind loads to other words of that bank
    for (int i = 0; i < 12; i++) begin
      int p = i % 2;
      int pair = random_below(8);
      int register = 4 * (1 + 2 * random_below(4)) + random_below(4);
      logic [3:0] strobe = (i < 4) ? 4'hF : 4'(1 + random_below(15));
      settle();
      for (int j = 0; j < 6; j++) begin
        queue_load(p, 8 + random_below(24), register / 4, 8'hFF, random256(), cycle + 2);
      end
      run(1 + random_below(4));
      axi_write(bank_address(p, register, 2 * pair + random_below(2)), random32(), strobe);
      settle();
      check_register(p, register, pair, 0);
      check_register(p, register, pair, 1);
    end

    // bundle read and load on one word: old at n+1, new from n+7
    for (int i = 0; i < 4; i++) begin
      int p = i % 2;
      int pair = random_below(32);
      logic [255:0] value = random256();
      bundle_t reader = fp32_bundle(slot_op(1, 8, 9, 10), slot_off(), slot_op(2, 9, 10, 8), slot_off(), 1);
      for (int h = 0; h < word_count; h++) value[32 * h +: 32] = random_fp32();
      settle();
      n0 = cycle + 8;
      queue_load(p, pair, 2, 8'hFF, value, n0);
      issue(p, n0 - 1, pair, reader);
      issue(p, n0 + 1, pair, reader);
      issue(p, n0 + 3, pair, reader);
      issue(p, n0 + 5, pair, reader);
      issue(p, n0 + 7, pair, reader);
      settle();
      if (load_last_accept[p] != n0) begin
        fail($sformatf("load offered at %0d with the ready high was accepted at %0d", n0, load_last_accept[p]));
      end
    end

    // result write and load on one register, before, inside and after the load's free window
    for (int i = 0; i < 6; i++) begin
      int p = i % 2;
      int pair = random_below(32);
      int offset = (i / 2 == 0) ? 1 : (i / 2 == 1) ? 2 + random_below(6) : 8;
      logic [255:0] value;
      for (int h = 0; h < word_count; h++) value[32 * h +: 32] = random_fp32();
      settle();
      n0 = cycle + 20;
      queue_load(p, pair, 3, 8'hFF, value, n0);
      issue(p, n0 + offset - 13, pair, fp32_bundle(slot_op(13, 1, 2, 3), slot_off(), slot_off(), slot_off()));
      settle();
      for (int t = 0; t < half_count; t++) check_register(p, 13, pair, t);
      check_register(p, 12, pair, 0);
    end

    // result writes and a debug write on one register, load and debug write on one word
    for (int i = 0; i < 4; i++) begin
      int p = i % 2;
      int pair = random_below(32);
      int s = cycle + 4;
      for (int j = 0; j < 12; j++) begin
        issue(p, s + 2 * j, pair, fp32_bundle(slot_op(20, 1, 2, 3), slot_off(), slot_off(), slot_off()));
      end
      run(random_below(12));
      axi_write(bank_address(p, 20, 2 * pair + random_below(2)), random32(), i % 2 == 0 ? 4'hF : 4'h3);
      settle();
      check_register(p, 20, pair, 0);
      check_register(p, 20, pair, 1);

      queue_load(p, pair, 5, 8'hFF, random256(), cycle + 2 + random_below(4));
      axi_write(bank_address(p, 21, 2 * pair), random32());
      settle();
      check_register(p, 21, pair, 0);
    end

    // debug reads while loads and results write the word
    for (int i = 0; i < 6; i++) begin
      int p = i % 2;
      int pair = random_below(32);
      int s = cycle + 4;
      for (int j = 0; j < 6; j++) begin
        issue(p, s + 3 * j, pair, fp32_bundle(slot_op(22, 1, 2, 3), slot_off(), slot_off(), slot_off()));
      end
      queue_load(p, pair, 5, 8'hFF, random256(), s + random_below(10));
      run(random_below(16));
      axi_read(bank_address(p, 22, 2 * pair), data);
      axi_read(bank_address(p, 22, 2 * pair + 1), data);
      settle();
    end

    // status reads during traffic
    workload_kind = 32;
    workload_limit = 150;
    workload_bundles[0] = 0;
    workload_bundles[1] = 0;
    workload_start = cycle + 4 + (cycle % 2);
    generator_mode = 1;
    for (int i = 0; i < 10; i++) begin
      axi_read(slot_address(random_below(2), random_below(4), 0), data);
      axi_read(ADDR_EXPORT, data);
    end
    while (workload_bundles[1] < workload_limit) tick();
    generator_mode = 0;
    settle();
    read_slot_status();
    readback_random(24);
  endtask
  // resets

  task automatic pulse_rst(int length);
    drive_rst_n = 0;
    run(length);
    drive_rst_n = 1;
    run(3);
  endtask

  task automatic pulse_ctl_rst(int ctl_cycles);
    while (cycle % 2 != 0) tick();
    drive_ctl_rst_n = 0;
    run(2 * ctl_cycles);
    drive_ctl_rst_n = 1;
    run(2);
  endtask

  task automatic start_traffic(int count);
    workload_kind = chance(50) ? 32 : 64;
    workload_limit = count;
    workload_bundles[0] = 0;
    workload_bundles[1] = 0;
    workload_start = cycle + 4 + (cycle % 2);
    generator_mode = 1;
  endtask

  task automatic stop_traffic();
    generator_mode = 0;
  endtask

  // the clean state that a reset of the clk domain leaves
  task automatic check_after_clk_reset();
    axi_check(ADDR_EXPORT, 32'h0000_0008);
    axi_check(ADDR_ERROR, 32'd0);
    axi_check(ADDR_P0_REJECTS, 32'd0);
    axi_check(ADDR_P1_REJECTS, 32'd0);
    axi_check(ADDR_EXPORT_DROPS, 32'd0);
    read_slot_status();
  endtask

  // first accesses after rst_n: a bundle at R+1 is ignored and one at R+2 executes, a load held from reset is
  // taken at R+3, and a debug read held from reset is taken at the first ctl_clk edge after Y
  task automatic rst_first_cycle(int length);
    int release_edge;
    int y;
    int read_accept;
    settle();
    drive_rst_n = 0;
    run(4);
    queue_load(random_below(2), random_below(32), random_below(8), 8'hFF, random256(), 0, 1);
    axi_read_start(ADDR_ID);
    run(length - 4);
    release_edge = cycle;
    drive_rst_n = 1;
    y = (release_edge + 2) % 2 == 0 ? release_edge + 2 : release_edge + 3;
    issue(0, release_edge + 1, 1, random_fp32_bundle(0, 1, release_edge + 1, 1));
    issue(0, release_edge + 2, 2, random_fp32_bundle(0, 2, release_edge + 2, 1));
    issue(1, release_edge + 2, 3, random_fp64_bundle(1, 3, release_edge + 2, 1));
    axi_wait();
    read_accept = last_read.accept_edge;
    settle();
    checks++;
    if (load_last_accept[0] != release_edge + 3 && load_last_accept[1] != release_edge + 3) begin
      fail($sformatf("load held through rst_n was not taken at R+3 = %0d", release_edge + 3));
    end
    if (read_accept != y + 2) begin
      fail($sformatf("read held through rst_n was accepted at %0d, expected the ctl_clk edge after Y = %0d",
                     read_accept, y));
    end
  endtask

  // first access after ctl_rst_n: a read held through the reset is taken at R'+3
  task automatic ctl_first_cycle(int ctl_cycles);
    int release_edge;
    while (cycle % 2 != 0) tick();
    drive_ctl_rst_n = 0;
    run(2 * ctl_cycles);
    release_edge = cycle;
    drive_ctl_rst_n = 1;
    run(4);
    axi_read_start(ADDR_CONFIG);
    axi_wait();
    checks++;
    if (last_read.accept_edge != release_edge + 6) begin
      fail($sformatf("read after ctl_rst_n accepted at %0d, expected R'+3 = %0d", last_read.accept_edge,
                     release_edge + 6));
    end
  endtask

  // a reset at each offset into one debug transfer
  task automatic reset_in_transfer(int kind, bit write, int offset);
    logic [15:0] address = chance(75) ? bank_address(random_below(2), random_below(32), random_below(64))
                                      : (chance(50) ? slot_address(random_below(2), random_below(4), 8) : ADDR_ERROR);
    settle();
    if (write) begin
      axi_write_start(address, random32(), chance(70) ? 4'hF : 4'(random32()), EXPECT_OKAY, random_below(2),
                      random_below(2), 0);
    end else begin
      axi_read_start(address);
    end
    run(offset);
    if (kind == 0) begin
      pulse_rst(8);
    end else if (kind == 1) begin
      pulse_ctl_rst(4);
    end else begin
      while (cycle % 2 != 0) tick();
      drive_rst_n = 0;
      drive_ctl_rst_n = 0;
      run(8);
      drive_rst_n = 1;
      drive_ctl_rst_n = 1;
      run(2);
    end
    axi_wait();
    run(4);
    if (is_bank(address)) begin
      logic [31:0] data;
      axi_read(address, data);
    end
  endtask

  task automatic test_reset();
    initialize_banks();

    // each reset alone in mid-traffic, then the state it leaves
    for (int i = 0; i < 2; i++) begin
      logic [31:0] data;
      start_traffic(200);
      run(60 + random_below(40));
      axi_read_start(slot_address(0, random_below(4), 0));
      run(random_below(6));
      pulse_rst(8);
      axi_wait();
      run(30);
      stop_traffic();
      settle();
      check_after_clk_reset();

      start_traffic(200);
      run(60 + random_below(40));
      axi_write_start(bank_address(random_below(2), random_below(32), random_below(64)), random32());
      run(random_below(6));
      pulse_ctl_rst(4);
      axi_wait();
      run(30);
      axi_read(ADDR_EXPORT, data);
      stop_traffic();
      settle();
      read_slot_status();
    end
    initialize_banks();

    // first accesses after each reset
    rst_first_cycle(8);
    ctl_first_cycle(4);
    rst_first_cycle(11);
    ctl_first_cycle(5);

    // resets in every cycle of a debug transfer
    for (int offset = 0; offset < 22; offset++) begin
      reset_in_transfer(0, offset % 2 == 0, offset);
      reset_in_transfer(0, offset % 2 == 1, offset);
      reset_in_transfer(1, offset % 2 == 0, offset);
      reset_in_transfer(1, offset % 2 == 1, offset);
      reset_in_transfer(2, offset % 3 == 0, offset);
    end

    // both together in mid-traffic, released in either order
    for (int i = 0; i < 4; i++) begin
      start_traffic(100);
      run(50);
      while (cycle % 2 != 0) tick();
      drive_rst_n = 0;
      drive_ctl_rst_n = 0;
      run(8);
      if (i % 2 == 0) begin
        drive_rst_n = 1;
        run(4);
        drive_ctl_rst_n = 1;
      end else begin
        drive_ctl_rst_n = 1;
        run(4);
        drive_rst_n = 1;
      end
      run(40);
      stop_traffic();
      settle();
      check_after_clk_reset();
    end
    initialize_banks();
    readback_random(24);
  endtask

  // random reset pulses over random traffic
  task automatic test_reset_random();
    initialize_banks();
    for (int i = 0; i < 12; i++) begin
      int kind = random_below(3);
      int length = 8 + random_below(4);
      int overlap = random_below(10);
      start_traffic(60 + random_below(60));
      run(20 + random_below(40));
      if (chance(60)) begin
        axi_read_start(chance(50) ? bank_address(random_below(2), random_below(32), random_below(64)) : ADDR_EXPORT);
      end else begin
        axi_write_start(bank_address(random_below(2), random_below(32), random_below(64)), random32(),
                        4'(random32()));
      end
      run(random_below(8));
      if (kind == 0) begin
        pulse_rst(length);
      end else if (kind == 1) begin
        pulse_ctl_rst(4 + random_below(3));
      end else begin
        while (cycle % 2 != 0) tick();
        drive_ctl_rst_n = 0;
        run(overlap);
        drive_rst_n = 0;
        run(length);
        drive_ctl_rst_n = 1;
        run(random_below(6));
        drive_rst_n = 1;
        run(2);
      end
      axi_wait();
      run(20);
      stop_traffic();
      settle();
      if (kind != 1) begin
        check_after_clk_reset();
      end
      readback_random(6);
    end
  endtask

  // everything at once: random bundles with errors and spacing faults, loads, debug traffic and credit pauses
  int stress_count [2];
  int stress_limit;

  function automatic void stress_generate(int p, int n);
    bundle_t b;
    int pair = random_below(8);
    bit export_flag;
    if (stress_count[p] >= stress_limit || !chance(55)) begin
      return;
    end
    export_flag = chance(60) && exports_recent(n) + ((p == 1 && drive_bundle_valid[0] && drive_bundle[0].export_flag) ? 1 : 0) < 3;
    if (chance(25)) begin
      b = random_fp64_bundle(p, pair, n, export_flag);
    end else begin
      b = random_fp32_bundle(p, pair, n, export_flag, random_below(5));
    end
    if (chance(4)) b.reserved = 2'(1 + random_below(3));
    if (chance(4)) begin
      b.slots[random_below(4)] = slot_op(5'(random32()), 5'(8 * random_below(4) + 1), 5'(8 * random_below(4) + 1),
                                         5'(8 * random_below(4) + 1));
    end
    drive_bundle_valid[p] = 1;
    drive_bundle_pair[p] = pair;
    drive_bundle[p] = b;
    stress_count[p]++;
  endfunction

  task automatic test_stress();
    logic [31:0] data;
    initialize_banks();
    clear_slot_status();
    stress_limit = 2000;
    stress_count[0] = 0;
    stress_count[1] = 0;
    generator_mode = 3;
    while (stress_count[0] < stress_limit || stress_count[1] < stress_limit) begin
      int pick = random_below(10);
      credit_delay_max = 1 + random_below(4);
      if (pick < 3) begin
        axi_read(bank_address(random_below(2), random_below(32), 2 * random_below(8) + random_below(2)), data);
      end else if (pick < 5) begin
        axi_write(bank_address(random_below(2), random_below(32), 2 * random_below(8) + random_below(2)), random32(),
                  4'(random32()));
      end else if (pick < 7) begin
        axi_read(status_address_random(), data);
      end else if (pick < 8) begin
        credit_hold = 1;
        run(8 + random_below(30));
        credit_hold = 0;
      end else if (pick < 9) begin
        queue_load(random_below(2), random_below(8), random_below(8), 8'(random32()), random256(), 0,
                   chance(50));
        run(random_below(6));
      end else begin
        run(random_below(20));
      end
    end
    generator_mode = 0;
    settle();
    check_after_traffic();
  endtask

  function automatic logic [15:0] status_address_random();
    case (random_below(6))
      0: return ADDR_ERROR;
      1: return ADDR_EXPORT;
      2: return 16'(ADDR_P0_REJECTS + 4 * random_below(3));
      3: return slot_address(random_below(2), random_below(4), 4 * random_below(2));
      4: return fp64_address(random_below(2), 4 * random_below(2));
      default: return ADDR_CONFIG;
    endcase
  endfunction

  task automatic check_after_traffic();
    logic [31:0] data;
    axi_read(ADDR_ERROR, data);
    axi_read(ADDR_P0_REJECTS, data);
    axi_read(ADDR_P1_REJECTS, data);
    axi_read(ADDR_EXPORT_DROPS, data);
    axi_read(ADDR_EXPORT, data);
    read_slot_status();
    readback_random(32);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "fp32_random": test_fp32_random();
      "fp64_random": test_fp64_random();
      "mixed": test_mixed();
      "dependency": test_dependency();
      "errors": test_errors();
      "export": test_export();
      "axi": test_axi();
      "reset": test_reset();
      "reset_random": test_reset_random();
      "stress": test_stress();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    void'(random32());
    errors = 0;
    checks = 0;
    cycle = 0;
    checking = 0;
    max_cycles = 60000;
    bypass_depth = 0;
    record_exports = 0;
    credit_delay_max = 4;
    credit_hold = 0;
    credit_owed = 0;
    generator_mode = 0;
    allow_export_burst = 0;
    keep_finished = 0;
    export_first_edge = -1;
    export_last_edge = -1;
    axi_idle_lag = 1;
    axi_last_response_edge = -100;
    axi_reset_seen = 0;
    reset_a = -100;
    slave_reset_x = -100;
    slave_reset_y = -100;
    load_sequence = 0;
    flight_count = 0;
    for (int i = 0; i < HALVES; i++) begin
      bank_known[i] = 0;
      bank_choices[i] = 0;
      bank_flux[i] = 0;
      bank_flux_written[i] = 0;
      bank_last_load[i] = -1;
      bank_value[i] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      last_accept[p] = -10;
      load_queue_written[p] = 0;
      load_last_accept[p] = -100;
    end
    status_clear_all();
    export_credits = 8;
    drive_rst_n = 0;
    drive_ctl_rst_n = 0;
    rst_n = 0;
    ctl_rst_n = 0;
    write_txn = '{default: 0};
    read_txn = '{default: 0};
    last_write = '{default: 0};
    last_read = '{default: 0};
    export_expect = '{default: 0};
    drive_load = '{default: 0};
    $display("test %s seed %0d period %0.4f ns", test_name, seed, period_ns);

    random_start();
    bench_running = 1;
    reset_both();
    run(4);
    checking = 1;
    start_checks();
    run_test();
    finish_run();
  end

endmodule
