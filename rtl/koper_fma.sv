module koper_fma
  import koper_pkg::*;
(
  input  logic         clk,
  input  logic         ctl_clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,

  input  logic         bundle0_valid,
  input  logic [4:0]   bundle0_pair,
  input  logic [95:0]  bundle0_data,
  input  logic         bundle1_valid,
  input  logic [4:0]   bundle1_pair,
  input  logic [95:0]  bundle1_data,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         load_valid,
  output logic         load_ready,
  input  logic         load_proc,
  input  logic [4:0]   load_pair,
  input  logic [2:0]   load_quad,
  input  logic [7:0]   load_mask,
  input  logic [255:0] load_data,

  output logic         exp_valid,
  output logic         exp_proc,
  output logic [4:0]   exp_pair,
  output logic         exp_fp64,
  output logic [3:0]   exp_slots,
  output logic [255:0] exp_data,
  input  logic         exp_credit,

  input  logic         scan_en,
  input  logic [32:0]  scan_in,
  output logic [32:0]  scan_out
);

  // resets, each also seen through one register in the other domain
  logic rst;
  logic ctl_rst;
  logic rst_in_ctl;
  logic ctl_rst_in_clk;

  reset_sync u_clk_reset_sync (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .reset       (rst)
  );

  reset_sync u_ctl_reset_sync (
    .clk         (ctl_clk),
    .reset_n_pin (ctl_rst_n),
    .reset       (ctl_rst)
  );

  always_ff @(posedge ctl_clk) begin
    rst_in_ctl <= rst;
  end

  always_ff @(posedge clk) begin
    ctl_rst_in_clk <= ctl_rst;
  end

  // bundle ports by processor
  logic [1:0]       bundle_valid;
  logic [1:0][4:0]  bundle_pair;
  logic [1:0][95:0] bundle_data;

  assign bundle_valid = {bundle1_valid, bundle0_valid};
  assign bundle_pair = {bundle1_pair, bundle0_pair};
  assign bundle_data = {bundle1_data, bundle0_data};

  // decode
  logic [1:0]                  issue_valid;
  logic [1:0]                  issue_fp64;
  logic [1:0]                  issue_export;
  logic [1:0][4:0]             issue_pair;
  logic [1:0][3:0]             issue_enable;
  logic [1:0][3:0][1:0]        issue_variant;
  logic [1:0][3:0][4:0]        issue_dst;
  logic [1:0][3:0][4:0]        issue_src_a;
  logic [1:0][3:0][4:0]        issue_src_b;
  logic [1:0][3:0][4:0]        issue_src_c;
  logic [1:0][3:0][2:0]        issue_r1;
  logic [1:0]                  error_conflict;
  logic [1:0]                  error_spacing;
  logic [1:0]                  error_format;

  // banks
  logic [1:0][7:0]             read_enable;
  logic [1:0][7:0][6:0]        read_address;
  logic [1:0][7:0][63:0]       read_data;
  logic [1:0][7:0]             write_enable;
  logic [1:0][7:0][6:0]        write_address;
  logic [1:0][7:0][63:0]       write_data;
  logic [1:0][7:0][7:0]        write_bytes;

  // operands
  logic [1:0][3:0]             op_valid;
  logic [1:0]                  op_thread;
  logic [1:0]                  op_fp64;
  logic [1:0][3:0][1:0]        op_variant;
  logic [1:0][4:0]             op_pair;
  logic [1:0][3:0][4:0]        op_dst;
  logic [1:0][3:0][4:0]        op_src_a;
  logic [1:0][3:0][4:0]        op_src_b;
  logic [1:0][3:0][4:0]        op_src_c;
  logic [1:0][3:0][2:0]        op_r1;
  logic [1:0][3:0][31:0]       op_a;
  logic [1:0][3:0][31:0]       op_b;
  logic [1:0][3:0][31:0]       op_c;
  logic [1:0]                  f64_valid;
  logic [1:0]                  f64_thread;
  logic [1:0][1:0]             f64_variant;
  logic [1:0][4:0]             f64_pair;
  logic [1:0][4:0]             f64_dst;
  logic [1:0][63:0]            f64_a;
  logic [1:0][63:0]            f64_b;
  logic [1:0][63:0]            f64_c;

  // slot results and gang buses
  logic [1:0][3:0]             slot_res_valid;
  logic [1:0][3:0]             slot_res_thread;
  logic [1:0][3:0][4:0]        slot_res_pair;
  logic [1:0][3:0][4:0]        slot_res_dst;
  logic [1:0][3:0][31:0]       slot_res_value;
  logic [1:0][3:0][3:0]        slot_res_flags;
  logic [1:0][3:0][55:0]       pp_sum;
  logic [1:0][3:0][55:0]       pp_carry;
  logic [1:0][3:0][40:0]       sec_a;
  logic [1:0][3:0][40:0]       sec_b;
  logic [1:0][3:0][40:0]       sec_sum;
  logic [1:0][3:0][5:0]        sec_lz;
  logic [1:0][3:0][5:0]        sec_lo;
  logic [1:0][4:0]             carry;
  logic [1:0]                  gang_res_valid;
  logic [1:0]                  gang_res_thread;
  logic [1:0][4:0]             gang_res_pair;
  logic [1:0][4:0]             gang_res_dst;
  logic [1:0][63:0]            gang_res_value;
  logic [1:0][3:0]             gang_res_flags;

  // status
  logic [7:0]                  slot_clear;
  logic [7:0][31:0]            slot_ops;
  logic [7:0][3:0]             slot_flags;
  logic [1:0]                  fp64_clear;
  logic [1:0][31:0]            fp64_ops;
  logic [1:0][3:0]             fp64_flags;

  // loads
  logic [1:0]                  head_valid;
  logic [1:0][4:0]             head_pair;
  logic [1:0][2:0]             head_quad;
  logic [1:0][7:0]             head_mask;
  logic [1:0][255:0]           head_data;
  logic [1:0]                  load_drain;

  // export entries
  logic [1:0]                  entry_valid;
  logic [1:0][4:0]             entry_pair;
  logic [1:0]                  entry_fp64;
  logic [1:0][3:0]             entry_slots;
  logic [1:0][255:0]           entry_data;
  logic [3:0]                  export_credits;
  logic [3:0]                  export_occupancy;
  logic [1:0]                  export_dropped;
  logic                        export_surplus;

  // debug
  logic                        bank_request;
  logic                        bank_write;
  logic                        bank_proc;
  logic [2:0]                  bank_index;
  logic [6:0]                  bank_word;
  logic                        bank_half;
  logic [31:0]                 bank_data;
  logic [3:0]                  bank_strobe;
  logic [1:0]                  bank_read_issued;
  logic [1:0][2:0]             bank_read_bank;
  logic [1:0]                  bank_read_half;
  logic [1:0]                  bank_read_done;
  logic [1:0][31:0]            bank_read_data;
  logic [1:0]                  bank_write_issued;
  logic [15:2]                 status_address;
  logic                        status_mapped;
  logic                        status_read;
  logic [31:0]                 status_read_data;
  logic                        status_write;
  logic [9:0]                  status_write_data;

  // processor 0
  decode u_proc0_decode (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .bundle_valid       (bundle_valid[0]),
    .bundle_pair        (bundle_pair[0]),
    .bundle_data        (bundle_data[0]),
    .debug_read_request (bank_request & ~bank_write & (bank_proc == 1'b0)),
    .debug_bank         (bank_index),
    .debug_word         (bank_word),
    .debug_half         (bank_half),
    .debug_read_issued  (bank_read_issued[0]),
    .debug_read_bank    (bank_read_bank[0]),
    .debug_read_half    (bank_read_half[0]),
    .read_enable        (read_enable[0]),
    .read_address       (read_address[0]),
    .issue_valid        (issue_valid[0]),
    .issue_fp64         (issue_fp64[0]),
    .issue_export       (issue_export[0]),
    .issue_pair         (issue_pair[0]),
    .issue_enable       (issue_enable[0]),
    .issue_variant      (issue_variant[0]),
    .issue_dst          (issue_dst[0]),
    .issue_src_a        (issue_src_a[0]),
    .issue_src_b        (issue_src_b[0]),
    .issue_src_c        (issue_src_c[0]),
    .issue_r1           (issue_r1[0]),
    .error_conflict     (error_conflict[0]),
    .error_spacing      (error_spacing[0]),
    .error_format       (error_format[0])
  );

  regfile_bank u_proc0_bank0 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   (read_enable[0][0]),
    .read_address  (read_address[0][0]),
    .read_data     (read_data[0][0]),
    .write_enable  (write_enable[0][0]),
    .write_address (write_address[0][0]),
    .write_data    (write_data[0][0]),
    .write_bytes   (write_bytes[0][0])
  );

  regfile_bank u_proc0_bank1 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   (read_enable[0][1]),
    .read_address  (read_address[0][1]),
    .read_data     (read_data[0][1]),
    .write_enable  (write_enable[0][1]),
    .write_address (write_address[0][1]),
    .write_data    (write_data[0][1]),
    .write_bytes   (write_bytes[0][1])
  );

  regfile_bank u_proc0_bank2 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   (read_enable[0][2]),
    .read_address  (read_address[0][2]),
    .read_data     (read_data[0][2]),
    .write_enable  (write_enable[0][2]),
    .write_address (write_address[0][2]),
    .write_data    (write_data[0][2]),
    .write_bytes   (write_bytes[0][2])
  );

  regfile_bank u_proc0_bank3 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   (read_enable[0][3]),
    .read_address  (read_address[0][3]),
    .read_data     (read_data[0][3]),
    .write_enable  (write_enable[0][3]),
    .write_address (write_address[0][3]),
    .write_data    (write_data[0][3]),
    .write_bytes   (write_bytes[0][3])
  );

  regfile_bank u_proc0_bank4 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   (read_enable[0][4]),
    .read_address  (read_address[0][4]),
    .read_data     (read_data[0][4]),
    .write_enable  (write_enable[0][4]),
    .write_address (write_address[0][4]),
    .write_data    (write_data[0][4]),
    .write_bytes   (write_bytes[0][4])
  );

  regfile_bank u_proc0_bank5 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   (read_enable[0][5]),
    .read_address  (read_address[0][5]),
    .read_data     (read_data[0][5]),
    .write_enable  (write_enable[0][5]),
    .write_address (write_address[0][5]),
    .write_data    (write_data[0][5]),
    .write_bytes   (write_bytes[0][5])
  );

  regfile_bank u_proc0_bank6 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   (read_enable[0][6]),
    .read_address  (read_address[0][6]),
    .read_data     (read_data[0][6]),
    .write_enable  (write_enable[0][6]),
    .write_address (write_address[0][6]),
    .write_data    (write_data[0][6]),
    .write_bytes   (write_bytes[0][6])
  );

  regfile_bank u_proc0_bank7 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   (read_enable[0][7]),
    .read_address  (read_address[0][7]),
    .read_data     (read_data[0][7]),
    .write_enable  (write_enable[0][7]),
    .write_address (write_address[0][7]),
    .write_data    (write_data[0][7]),
    .write_bytes   (write_bytes[0][7])
  );

  operand_feeder u_proc0_feeder (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .bank_data         (read_data[0]),
    .issue_valid       (issue_valid[0]),
    .issue_fp64        (issue_fp64[0]),
    .issue_pair        (issue_pair[0]),
    .issue_enable      (issue_enable[0]),
    .issue_variant     (issue_variant[0]),
    .issue_dst         (issue_dst[0]),
    .issue_src_a       (issue_src_a[0]),
    .issue_src_b       (issue_src_b[0]),
    .issue_src_c       (issue_src_c[0]),
    .issue_r1          (issue_r1[0]),
    .debug_read_issued (bank_read_issued[0]),
    .debug_read_bank   (bank_read_bank[0]),
    .debug_read_half   (bank_read_half[0]),
    .debug_read_done   (bank_read_done[0]),
    .debug_read_data   (bank_read_data[0]),
    .op_valid          (op_valid[0]),
    .op_thread         (op_thread[0]),
    .op_fp64           (op_fp64[0]),
    .op_variant        (op_variant[0]),
    .op_pair           (op_pair[0]),
    .op_dst            (op_dst[0]),
    .op_src_a          (op_src_a[0]),
    .op_src_b          (op_src_b[0]),
    .op_src_c          (op_src_c[0]),
    .op_r1             (op_r1[0]),
    .op_a              (op_a[0]),
    .op_b              (op_b[0]),
    .op_c              (op_c[0]),
    .f64_valid         (f64_valid[0]),
    .f64_thread        (f64_thread[0]),
    .f64_variant       (f64_variant[0]),
    .f64_pair          (f64_pair[0]),
    .f64_dst           (f64_dst[0]),
    .f64_a             (f64_a[0]),
    .f64_b             (f64_b[0]),
    .f64_c             (f64_c[0])
  );

  fma_slot u_proc0_slot0 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .op_valid      (op_valid[0][0]),
    .op_thread     (op_thread[0]),
    .op_fp64       (op_fp64[0]),
    .op_variant    (op_variant[0][0]),
    .op_pair       (op_pair[0]),
    .op_dst        (op_dst[0][0]),
    .op_src_a      (op_src_a[0][0]),
    .op_src_b      (op_src_b[0][0]),
    .op_src_c      (op_src_c[0][0]),
    .op_r1         (op_r1[0][0]),
    .op_a          (op_a[0][0]),
    .op_b          (op_b[0][0]),
    .op_c          (op_c[0][0]),
    .res_valid     (slot_res_valid[0][0]),
    .res_thread    (slot_res_thread[0][0]),
    .res_pair      (slot_res_pair[0][0]),
    .res_dst       (slot_res_dst[0][0]),
    .res_value     (slot_res_value[0][0]),
    .res_flags     (slot_res_flags[0][0]),
    .gang_pp_sum   (pp_sum[0][0]),
    .gang_pp_carry (pp_carry[0][0]),
    .gang_sec_a    (sec_a[0][0]),
    .gang_sec_b    (sec_b[0][0]),
    .gang_sec_sum  (sec_sum[0][0]),
    .gang_sec_lz   (sec_lz[0][0]),
    .gang_sec_lo   (sec_lo[0][0]),
    .cy_in         (carry[0][0]),
    .cy_out        (carry[0][1]),
    .stat_clear    (slot_clear[0]),
    .stat_ops      (slot_ops[0]),
    .stat_flags    (slot_flags[0])
  );

  fma_slot u_proc0_slot1 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .op_valid      (op_valid[0][1]),
    .op_thread     (op_thread[0]),
    .op_fp64       (op_fp64[0]),
    .op_variant    (op_variant[0][1]),
    .op_pair       (op_pair[0]),
    .op_dst        (op_dst[0][1]),
    .op_src_a      (op_src_a[0][1]),
    .op_src_b      (op_src_b[0][1]),
    .op_src_c      (op_src_c[0][1]),
    .op_r1         (op_r1[0][1]),
    .op_a          (op_a[0][1]),
    .op_b          (op_b[0][1]),
    .op_c          (op_c[0][1]),
    .res_valid     (slot_res_valid[0][1]),
    .res_thread    (slot_res_thread[0][1]),
    .res_pair      (slot_res_pair[0][1]),
    .res_dst       (slot_res_dst[0][1]),
    .res_value     (slot_res_value[0][1]),
    .res_flags     (slot_res_flags[0][1]),
    .gang_pp_sum   (pp_sum[0][1]),
    .gang_pp_carry (pp_carry[0][1]),
    .gang_sec_a    (sec_a[0][1]),
    .gang_sec_b    (sec_b[0][1]),
    .gang_sec_sum  (sec_sum[0][1]),
    .gang_sec_lz   (sec_lz[0][1]),
    .gang_sec_lo   (sec_lo[0][1]),
    .cy_in         (carry[0][1]),
    .cy_out        (carry[0][2]),
    .stat_clear    (slot_clear[1]),
    .stat_ops      (slot_ops[1]),
    .stat_flags    (slot_flags[1])
  );

  fma_slot u_proc0_slot2 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .op_valid      (op_valid[0][2]),
    .op_thread     (op_thread[0]),
    .op_fp64       (op_fp64[0]),
    .op_variant    (op_variant[0][2]),
    .op_pair       (op_pair[0]),
    .op_dst        (op_dst[0][2]),
    .op_src_a      (op_src_a[0][2]),
    .op_src_b      (op_src_b[0][2]),
    .op_src_c      (op_src_c[0][2]),
    .op_r1         (op_r1[0][2]),
    .op_a          (op_a[0][2]),
    .op_b          (op_b[0][2]),
    .op_c          (op_c[0][2]),
    .res_valid     (slot_res_valid[0][2]),
    .res_thread    (slot_res_thread[0][2]),
    .res_pair      (slot_res_pair[0][2]),
    .res_dst       (slot_res_dst[0][2]),
    .res_value     (slot_res_value[0][2]),
    .res_flags     (slot_res_flags[0][2]),
    .gang_pp_sum   (pp_sum[0][2]),
    .gang_pp_carry (pp_carry[0][2]),
    .gang_sec_a    (sec_a[0][2]),
    .gang_sec_b    (sec_b[0][2]),
    .gang_sec_sum  (sec_sum[0][2]),
    .gang_sec_lz   (sec_lz[0][2]),
    .gang_sec_lo   (sec_lo[0][2]),
    .cy_in         (carry[0][2]),
    .cy_out        (carry[0][3]),
    .stat_clear    (slot_clear[2]),
    .stat_ops      (slot_ops[2]),
    .stat_flags    (slot_flags[2])
  );

  fma_slot u_proc0_slot3 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .op_valid      (op_valid[0][3]),
    .op_thread     (op_thread[0]),
    .op_fp64       (op_fp64[0]),
    .op_variant    (op_variant[0][3]),
    .op_pair       (op_pair[0]),
    .op_dst        (op_dst[0][3]),
    .op_src_a      (op_src_a[0][3]),
    .op_src_b      (op_src_b[0][3]),
    .op_src_c      (op_src_c[0][3]),
    .op_r1         (op_r1[0][3]),
    .op_a          (op_a[0][3]),
    .op_b          (op_b[0][3]),
    .op_c          (op_c[0][3]),
    .res_valid     (slot_res_valid[0][3]),
    .res_thread    (slot_res_thread[0][3]),
    .res_pair      (slot_res_pair[0][3]),
    .res_dst       (slot_res_dst[0][3]),
    .res_value     (slot_res_value[0][3]),
    .res_flags     (slot_res_flags[0][3]),
    .gang_pp_sum   (pp_sum[0][3]),
    .gang_pp_carry (pp_carry[0][3]),
    .gang_sec_a    (sec_a[0][3]),
    .gang_sec_b    (sec_b[0][3]),
    .gang_sec_sum  (sec_sum[0][3]),
    .gang_sec_lz   (sec_lz[0][3]),
    .gang_sec_lo   (sec_lo[0][3]),
    .cy_in         (carry[0][3]),
    .cy_out        (carry[0][4]),
    .stat_clear    (slot_clear[3]),
    .stat_ops      (slot_ops[3]),
    .stat_flags    (slot_flags[3])
  );

  gang_network u_proc0_gang (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .f64_valid  (f64_valid[0]),
    .f64_thread (f64_thread[0]),
    .f64_variant(f64_variant[0]),
    .f64_pair   (f64_pair[0]),
    .f64_dst    (f64_dst[0]),
    .f64_a      (f64_a[0]),
    .f64_b      (f64_b[0]),
    .f64_c      (f64_c[0]),
    .pp_sum     (pp_sum[0]),
    .pp_carry   (pp_carry[0]),
    .sec_a      (sec_a[0]),
    .sec_b      (sec_b[0]),
    .sec_cin    (carry[0][0]),
    .sec_sum    (sec_sum[0]),
    .sec_lz     (sec_lz[0]),
    .sec_lo     (sec_lo[0]),
    .sec_cout   (carry[0][4]),
    .res_valid  (gang_res_valid[0]),
    .res_thread (gang_res_thread[0]),
    .res_pair   (gang_res_pair[0]),
    .res_dst    (gang_res_dst[0]),
    .res_value  (gang_res_value[0]),
    .res_flags  (gang_res_flags[0]),
    .stat_clear (fp64_clear[0]),
    .stat_ops   (fp64_ops[0]),
    .stat_flags (fp64_flags[0])
  );

  writeback u_proc0_writeback (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .issue_valid         (issue_valid[0]),
    .issue_fp64          (issue_fp64[0]),
    .issue_export        (issue_export[0]),
    .issue_pair          (issue_pair[0]),
    .issue_enable        (issue_enable[0]),
    .issue_dst           (issue_dst[0]),
    .slot_value          (slot_res_value[0]),
    .gang_value          (gang_res_value[0]),
    .load_valid          (head_valid[0]),
    .load_pair           (head_pair[0]),
    .load_quad           (head_quad[0]),
    .load_mask           (head_mask[0]),
    .load_data           (head_data[0]),
    .load_drain          (load_drain[0]),
    .debug_write_request (bank_request & bank_write & (bank_proc == 1'b0)),
    .debug_bank          (bank_index),
    .debug_word          (bank_word),
    .debug_half          (bank_half),
    .debug_data          (bank_data),
    .debug_strobe        (bank_strobe),
    .debug_write_issued  (bank_write_issued[0]),
    .write_enable        (write_enable[0]),
    .write_address       (write_address[0]),
    .write_data          (write_data[0]),
    .write_bytes         (write_bytes[0]),
    .export_valid        (entry_valid[0]),
    .export_pair         (entry_pair[0]),
    .export_fp64         (entry_fp64[0]),
    .export_slots        (entry_slots[0]),
    .export_data         (entry_data[0])
  );

  // processor 1
  decode u_proc1_decode (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .bundle_valid       (bundle_valid[1]),
    .bundle_pair        (bundle_pair[1]),
    .bundle_data        (bundle_data[1]),
    .debug_read_request (bank_request & ~bank_write & (bank_proc == 1'b1)),
    .debug_bank         (bank_index),
    .debug_word         (bank_word),
    .debug_half         (bank_half),
    .debug_read_issued  (bank_read_issued[1]),
    .debug_read_bank    (bank_read_bank[1]),
    .debug_read_half    (bank_read_half[1]),
    .read_enable        (read_enable[1]),
    .read_address       (read_address[1]),
    .issue_valid        (issue_valid[1]),
    .issue_fp64         (issue_fp64[1]),
    .issue_export       (issue_export[1]),
    .issue_pair         (issue_pair[1]),
    .issue_enable       (issue_enable[1]),
    .issue_variant      (issue_variant[1]),
    .issue_dst          (issue_dst[1]),
    .issue_src_a        (issue_src_a[1]),
    .issue_src_b        (issue_src_b[1]),
    .issue_src_c        (issue_src_c[1]),
    .issue_r1           (issue_r1[1]),
    .error_conflict     (error_conflict[1]),
    .error_spacing      (error_spacing[1]),
    .error_format       (error_format[1])
  );

  regfile_bank u_proc1_bank0 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   (read_enable[1][0]),
    .read_address  (read_address[1][0]),
    .read_data     (read_data[1][0]),
    .write_enable  (write_enable[1][0]),
    .write_address (write_address[1][0]),
    .write_data    (write_data[1][0]),
    .write_bytes   (write_bytes[1][0])
  );

  regfile_bank u_proc1_bank1 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   (read_enable[1][1]),
    .read_address  (read_address[1][1]),
    .read_data     (read_data[1][1]),
    .write_enable  (write_enable[1][1]),
    .write_address (write_address[1][1]),
    .write_data    (write_data[1][1]),
    .write_bytes   (write_bytes[1][1])
  );

  regfile_bank u_proc1_bank2 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   (read_enable[1][2]),
    .read_address  (read_address[1][2]),
    .read_data     (read_data[1][2]),
    .write_enable  (write_enable[1][2]),
    .write_address (write_address[1][2]),
    .write_data    (write_data[1][2]),
    .write_bytes   (write_bytes[1][2])
  );

  regfile_bank u_proc1_bank3 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   (read_enable[1][3]),
    .read_address  (read_address[1][3]),
    .read_data     (read_data[1][3]),
    .write_enable  (write_enable[1][3]),
    .write_address (write_address[1][3]),
    .write_data    (write_data[1][3]),
    .write_bytes   (write_bytes[1][3])
  );

  regfile_bank u_proc1_bank4 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   (read_enable[1][4]),
    .read_address  (read_address[1][4]),
    .read_data     (read_data[1][4]),
    .write_enable  (write_enable[1][4]),
    .write_address (write_address[1][4]),
    .write_data    (write_data[1][4]),
    .write_bytes   (write_bytes[1][4])
  );

  regfile_bank u_proc1_bank5 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   (read_enable[1][5]),
    .read_address  (read_address[1][5]),
    .read_data     (read_data[1][5]),
    .write_enable  (write_enable[1][5]),
    .write_address (write_address[1][5]),
    .write_data    (write_data[1][5]),
    .write_bytes   (write_bytes[1][5])
  );

  regfile_bank u_proc1_bank6 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   (read_enable[1][6]),
    .read_address  (read_address[1][6]),
    .read_data     (read_data[1][6]),
    .write_enable  (write_enable[1][6]),
    .write_address (write_address[1][6]),
    .write_data    (write_data[1][6]),
    .write_bytes   (write_bytes[1][6])
  );

  regfile_bank u_proc1_bank7 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   (read_enable[1][7]),
    .read_address  (read_address[1][7]),
    .read_data     (read_data[1][7]),
    .write_enable  (write_enable[1][7]),
    .write_address (write_address[1][7]),
    .write_data    (write_data[1][7]),
    .write_bytes   (write_bytes[1][7])
  );

  operand_feeder u_proc1_feeder (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .bank_data         (read_data[1]),
    .issue_valid       (issue_valid[1]),
    .issue_fp64        (issue_fp64[1]),
    .issue_pair        (issue_pair[1]),
    .issue_enable      (issue_enable[1]),
    .issue_variant     (issue_variant[1]),
    .issue_dst         (issue_dst[1]),
    .issue_src_a       (issue_src_a[1]),
    .issue_src_b       (issue_src_b[1]),
    .issue_src_c       (issue_src_c[1]),
    .issue_r1          (issue_r1[1]),
    .debug_read_issued (bank_read_issued[1]),
    .debug_read_bank   (bank_read_bank[1]),
    .debug_read_half   (bank_read_half[1]),
    .debug_read_done   (bank_read_done[1]),
    .debug_read_data   (bank_read_data[1]),
    .op_valid          (op_valid[1]),
    .op_thread         (op_thread[1]),
    .op_fp64           (op_fp64[1]),
    .op_variant        (op_variant[1]),
    .op_pair           (op_pair[1]),
    .op_dst            (op_dst[1]),
    .op_src_a          (op_src_a[1]),
    .op_src_b          (op_src_b[1]),
    .op_src_c          (op_src_c[1]),
    .op_r1             (op_r1[1]),
    .op_a              (op_a[1]),
    .op_b              (op_b[1]),
    .op_c              (op_c[1]),
    .f64_valid         (f64_valid[1]),
    .f64_thread        (f64_thread[1]),
    .f64_variant       (f64_variant[1]),
    .f64_pair          (f64_pair[1]),
    .f64_dst           (f64_dst[1]),
    .f64_a             (f64_a[1]),
    .f64_b             (f64_b[1]),
    .f64_c             (f64_c[1])
  );

  fma_slot u_proc1_slot0 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .op_valid      (op_valid[1][0]),
    .op_thread     (op_thread[1]),
    .op_fp64       (op_fp64[1]),
    .op_variant    (op_variant[1][0]),
    .op_pair       (op_pair[1]),
    .op_dst        (op_dst[1][0]),
    .op_src_a      (op_src_a[1][0]),
    .op_src_b      (op_src_b[1][0]),
    .op_src_c      (op_src_c[1][0]),
    .op_r1         (op_r1[1][0]),
    .op_a          (op_a[1][0]),
    .op_b          (op_b[1][0]),
    .op_c          (op_c[1][0]),
    .res_valid     (slot_res_valid[1][0]),
    .res_thread    (slot_res_thread[1][0]),
    .res_pair      (slot_res_pair[1][0]),
    .res_dst       (slot_res_dst[1][0]),
    .res_value     (slot_res_value[1][0]),
    .res_flags     (slot_res_flags[1][0]),
    .gang_pp_sum   (pp_sum[1][0]),
    .gang_pp_carry (pp_carry[1][0]),
    .gang_sec_a    (sec_a[1][0]),
    .gang_sec_b    (sec_b[1][0]),
    .gang_sec_sum  (sec_sum[1][0]),
    .gang_sec_lz   (sec_lz[1][0]),
    .gang_sec_lo   (sec_lo[1][0]),
    .cy_in         (carry[1][0]),
    .cy_out        (carry[1][1]),
    .stat_clear    (slot_clear[4]),
    .stat_ops      (slot_ops[4]),
    .stat_flags    (slot_flags[4])
  );

  fma_slot u_proc1_slot1 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20]),
    .op_valid      (op_valid[1][1]),
    .op_thread     (op_thread[1]),
    .op_fp64       (op_fp64[1]),
    .op_variant    (op_variant[1][1]),
    .op_pair       (op_pair[1]),
    .op_dst        (op_dst[1][1]),
    .op_src_a      (op_src_a[1][1]),
    .op_src_b      (op_src_b[1][1]),
    .op_src_c      (op_src_c[1][1]),
    .op_r1         (op_r1[1][1]),
    .op_a          (op_a[1][1]),
    .op_b          (op_b[1][1]),
    .op_c          (op_c[1][1]),
    .res_valid     (slot_res_valid[1][1]),
    .res_thread    (slot_res_thread[1][1]),
    .res_pair      (slot_res_pair[1][1]),
    .res_dst       (slot_res_dst[1][1]),
    .res_value     (slot_res_value[1][1]),
    .res_flags     (slot_res_flags[1][1]),
    .gang_pp_sum   (pp_sum[1][1]),
    .gang_pp_carry (pp_carry[1][1]),
    .gang_sec_a    (sec_a[1][1]),
    .gang_sec_b    (sec_b[1][1]),
    .gang_sec_sum  (sec_sum[1][1]),
    .gang_sec_lz   (sec_lz[1][1]),
    .gang_sec_lo   (sec_lo[1][1]),
    .cy_in         (carry[1][1]),
    .cy_out        (carry[1][2]),
    .stat_clear    (slot_clear[5]),
    .stat_ops      (slot_ops[5]),
    .stat_flags    (slot_flags[5])
  );

  fma_slot u_proc1_slot2 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24]),
    .op_valid      (op_valid[1][2]),
    .op_thread     (op_thread[1]),
    .op_fp64       (op_fp64[1]),
    .op_variant    (op_variant[1][2]),
    .op_pair       (op_pair[1]),
    .op_dst        (op_dst[1][2]),
    .op_src_a      (op_src_a[1][2]),
    .op_src_b      (op_src_b[1][2]),
    .op_src_c      (op_src_c[1][2]),
    .op_r1         (op_r1[1][2]),
    .op_a          (op_a[1][2]),
    .op_b          (op_b[1][2]),
    .op_c          (op_c[1][2]),
    .res_valid     (slot_res_valid[1][2]),
    .res_thread    (slot_res_thread[1][2]),
    .res_pair      (slot_res_pair[1][2]),
    .res_dst       (slot_res_dst[1][2]),
    .res_value     (slot_res_value[1][2]),
    .res_flags     (slot_res_flags[1][2]),
    .gang_pp_sum   (pp_sum[1][2]),
    .gang_pp_carry (pp_carry[1][2]),
    .gang_sec_a    (sec_a[1][2]),
    .gang_sec_b    (sec_b[1][2]),
    .gang_sec_sum  (sec_sum[1][2]),
    .gang_sec_lz   (sec_lz[1][2]),
    .gang_sec_lo   (sec_lo[1][2]),
    .cy_in         (carry[1][2]),
    .cy_out        (carry[1][3]),
    .stat_clear    (slot_clear[6]),
    .stat_ops      (slot_ops[6]),
    .stat_flags    (slot_flags[6])
  );

  fma_slot u_proc1_slot3 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28]),
    .op_valid      (op_valid[1][3]),
    .op_thread     (op_thread[1]),
    .op_fp64       (op_fp64[1]),
    .op_variant    (op_variant[1][3]),
    .op_pair       (op_pair[1]),
    .op_dst        (op_dst[1][3]),
    .op_src_a      (op_src_a[1][3]),
    .op_src_b      (op_src_b[1][3]),
    .op_src_c      (op_src_c[1][3]),
    .op_r1         (op_r1[1][3]),
    .op_a          (op_a[1][3]),
    .op_b          (op_b[1][3]),
    .op_c          (op_c[1][3]),
    .res_valid     (slot_res_valid[1][3]),
    .res_thread    (slot_res_thread[1][3]),
    .res_pair      (slot_res_pair[1][3]),
    .res_dst       (slot_res_dst[1][3]),
    .res_value     (slot_res_value[1][3]),
    .res_flags     (slot_res_flags[1][3]),
    .gang_pp_sum   (pp_sum[1][3]),
    .gang_pp_carry (pp_carry[1][3]),
    .gang_sec_a    (sec_a[1][3]),
    .gang_sec_b    (sec_b[1][3]),
    .gang_sec_sum  (sec_sum[1][3]),
    .gang_sec_lz   (sec_lz[1][3]),
    .gang_sec_lo   (sec_lo[1][3]),
    .cy_in         (carry[1][3]),
    .cy_out        (carry[1][4]),
    .stat_clear    (slot_clear[7]),
    .stat_ops      (slot_ops[7]),
    .stat_flags    (slot_flags[7])
  );

  gang_network u_proc1_gang (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .f64_valid  (f64_valid[1]),
    .f64_thread (f64_thread[1]),
    .f64_variant(f64_variant[1]),
    .f64_pair   (f64_pair[1]),
    .f64_dst    (f64_dst[1]),
    .f64_a      (f64_a[1]),
    .f64_b      (f64_b[1]),
    .f64_c      (f64_c[1]),
    .pp_sum     (pp_sum[1]),
    .pp_carry   (pp_carry[1]),
    .sec_a      (sec_a[1]),
    .sec_b      (sec_b[1]),
    .sec_cin    (carry[1][0]),
    .sec_sum    (sec_sum[1]),
    .sec_lz     (sec_lz[1]),
    .sec_lo     (sec_lo[1]),
    .sec_cout   (carry[1][4]),
    .res_valid  (gang_res_valid[1]),
    .res_thread (gang_res_thread[1]),
    .res_pair   (gang_res_pair[1]),
    .res_dst    (gang_res_dst[1]),
    .res_value  (gang_res_value[1]),
    .res_flags  (gang_res_flags[1]),
    .stat_clear (fp64_clear[1]),
    .stat_ops   (fp64_ops[1]),
    .stat_flags (fp64_flags[1])
  );

  writeback u_proc1_writeback (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .issue_valid         (issue_valid[1]),
    .issue_fp64          (issue_fp64[1]),
    .issue_export        (issue_export[1]),
    .issue_pair          (issue_pair[1]),
    .issue_enable        (issue_enable[1]),
    .issue_dst           (issue_dst[1]),
    .slot_value          (slot_res_value[1]),
    .gang_value          (gang_res_value[1]),
    .load_valid          (head_valid[1]),
    .load_pair           (head_pair[1]),
    .load_quad           (head_quad[1]),
    .load_mask           (head_mask[1]),
    .load_data           (head_data[1]),
    .load_drain          (load_drain[1]),
    .debug_write_request (bank_request & bank_write & (bank_proc == 1'b1)),
    .debug_bank          (bank_index),
    .debug_word          (bank_word),
    .debug_half          (bank_half),
    .debug_data          (bank_data),
    .debug_strobe        (bank_strobe),
    .debug_write_issued  (bank_write_issued[1]),
    .write_enable        (write_enable[1]),
    .write_address       (write_address[1]),
    .write_data          (write_data[1]),
    .write_bytes         (write_bytes[1]),
    .export_valid        (entry_valid[1]),
    .export_pair         (entry_pair[1]),
    .export_fp64         (entry_fp64[1]),
    .export_slots        (entry_slots[1]),
    .export_data         (entry_data[1])
  );

  // loads
  load_path u_load_path (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .load_valid (load_valid),
    .load_ready (load_ready),
    .load_proc  (load_proc),
    .load_pair  (load_pair),
    .load_quad  (load_quad),
    .load_mask  (load_mask),
    .load_data  (load_data),
    .head_valid (head_valid),
    .head_pair  (head_pair),
    .head_quad  (head_quad),
    .head_mask  (head_mask),
    .head_data  (head_data),
    .drain      (load_drain)
  );

  // export
  export_unit u_export (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .entry_valid (entry_valid),
    .entry_pair  (entry_pair),
    .entry_fp64  (entry_fp64),
    .entry_slots (entry_slots),
    .entry_data  (entry_data),
    .exp_valid   (exp_valid),
    .exp_proc    (exp_proc),
    .exp_pair    (exp_pair),
    .exp_fp64    (exp_fp64),
    .exp_slots   (exp_slots),
    .exp_data    (exp_data),
    .exp_credit  (exp_credit),
    .credits     (export_credits),
    .occupancy   (export_occupancy),
    .dropped     (export_dropped),
    .surplus     (export_surplus)
  );

  // debug access
  debug_slave u_debug (
    .ctl_clk             (ctl_clk),
    .ctl_rst             (ctl_rst),
    .clk_rst_seen        (rst_in_ctl),
    .clk                 (clk),
    .rst                 (rst),
    .ctl_rst_seen        (ctl_rst_in_clk),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .bank_request        (bank_request),
    .bank_write          (bank_write),
    .bank_proc           (bank_proc),
    .bank_index          (bank_index),
    .bank_word           (bank_word),
    .bank_half           (bank_half),
    .bank_data           (bank_data),
    .bank_strobe         (bank_strobe),
    .bank_read_issued    (bank_read_issued),
    .bank_read_done      (bank_read_done),
    .bank_read_data      (bank_read_data),
    .bank_write_issued   (bank_write_issued),
    .status_address      (status_address),
    .status_mapped       (status_mapped),
    .status_read         (status_read),
    .status_read_data    (status_read_data),
    .status_write        (status_write),
    .status_write_data   (status_write_data)
  );

  status_regs u_status (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .error_conflict   (error_conflict),
    .error_spacing    (error_spacing),
    .error_format     (error_format),
    .export_dropped   (export_dropped),
    .export_surplus   (export_surplus),
    .export_credits   (export_credits),
    .export_occupancy (export_occupancy),
    .slot_ops         (slot_ops),
    .slot_flags       (slot_flags),
    .slot_clear       (slot_clear),
    .fp64_ops         (fp64_ops),
    .fp64_flags       (fp64_flags),
    .fp64_clear       (fp64_clear),
    .address          (status_address),
    .mapped           (status_mapped),
    .read             (status_read),
    .read_data        (status_read_data),
    .write            (status_write),
    .write_data       (status_write_data)
  );

  // chain 32 belongs to ctl_clk and is stitched after placement
  assign scan_out[32] = 1'b0;

  // result tags and flags that the top does not use: writes follow the bundle's
  // own schedule, and the slots and gang networks count their flags themselves
  logic unused;

  assign unused = ^{scan_in[32], slot_res_valid, slot_res_thread, slot_res_pair, slot_res_dst, slot_res_flags,
                    gang_res_valid, gang_res_thread, gang_res_pair, gang_res_dst, gang_res_flags};

endmodule
