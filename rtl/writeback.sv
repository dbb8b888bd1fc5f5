module writeback
  import koper_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  issue_valid,
  input  logic                  issue_fp64,
  input  logic                  issue_export,
  input  logic [4:0]            issue_pair,
  input  logic [3:0]            issue_enable,
  input  logic [3:0][4:0]       issue_dst,

  input  logic [3:0][31:0]      slot_value,
  input  logic [63:0]           gang_value,

  input  logic                  load_valid,
  input  logic [4:0]            load_pair,
  input  logic [2:0]            load_quad,
  input  logic [7:0]            load_mask,
  input  logic [255:0]          load_data,
  output logic                  load_drain,

  input  logic                  debug_write_request,
  input  logic [2:0]            debug_bank,
  input  logic [6:0]            debug_word,
  input  logic                  debug_half,
  input  logic [31:0]           debug_data,
  input  logic [3:0]            debug_strobe,
  output logic                  debug_write_issued,

  output logic [7:0]            write_enable,
  output logic [7:0][6:0]       write_address,
  output logic [7:0][63:0]      write_data,
  output logic [7:0][7:0]       write_bytes,

  output logic                  export_valid,
  output logic [4:0]            export_pair,
  output logic                  export_fp64,
  output logic [3:0]            export_slots,
  output logic [255:0]          export_data
);

  // stage valids, edge 0 to edge 10
  logic [10:0] stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[9:0], issue_valid};
    end
  end

  // bundle tags move every other edge, since bundles are at least two cycles apart
  localparam int HOPS = 5;

  logic [HOPS-1:0]           hop_clock;
  logic [HOPS-1:0]           hop_fp64;
  logic [HOPS-1:0]           hop_export;
  logic [HOPS-1:0][4:0]      hop_pair;
  logic [HOPS-1:0][3:0]      hop_enable;
  logic [HOPS-1:0][3:0][4:0] hop_dst;

  for (genvar i = 0; i < HOPS; i++) begin : g_hop
    clock_gate u_hop_gate (
      .clk         (clk),
      .enable      (stage_valid[2*i]),
      .test_enable (scan_en),
      .gated_clk   (hop_clock[i])
    );

    if (i == 0) begin : g_first
      always_ff @(posedge hop_clock[i]) begin
        hop_fp64[i] <= issue_fp64;
        hop_export[i] <= issue_export;
        hop_pair[i] <= issue_pair;
        hop_enable[i] <= issue_enable;
        hop_dst[i] <= issue_dst;
      end
    end else begin : g_next
      always_ff @(posedge hop_clock[i]) begin
        hop_fp64[i] <= hop_fp64[i-1];
        hop_export[i] <= hop_export[i-1];
        hop_pair[i] <= hop_pair[i-1];
        hop_enable[i] <= hop_enable[i-1];
        hop_dst[i] <= hop_dst[i-1];
      end
    end
  end

  // last hop, edge 9 to edge 11
  logic            fp64;
  logic            export_flag;
  logic [4:0]      pair;
  logic [3:0]      enable;
  logic [3:0][4:0] dst;

  assign fp64 = hop_fp64[HOPS-1];
  assign export_flag = hop_export[HOPS-1];
  assign pair = hop_pair[HOPS-1];
  assign enable = hop_enable[HOPS-1];
  assign dst = hop_dst[HOPS-1];

  // result lanes: fp32 slot k, or the fp64 low and high words in lanes 0 and 1
  logic [3:0]      lane_active;
  logic [3:0][2:0] lane_bank;
  logic [3:0][1:0] lane_row;
  logic [3:0][31:0] lane_value;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      if (fp64) begin
        lane_active[k] = enable[0] & (k < 2);
        lane_bank[k] = {dst[0][2:1], k[0]};
        lane_row[k] = dst[0][4:3];
      end else begin
        lane_active[k] = enable[k];
        lane_bank[k] = dst[k][2:0];
        lane_row[k] = dst[k][4:3];
      end
    end
    lane_value = slot_value;
    if (fp64) begin
      lane_value[0] = gang_value[31:0];
      lane_value[1] = gang_value[63:32];
    end
  end

  // even results, edge 10
  logic             even_clock;
  logic [3:0][31:0] even_value;

  clock_gate u_even_gate (
    .clk         (clk),
    .enable      (stage_valid[9]),
    .test_enable (scan_en),
    .gated_clk   (even_clock)
  );

  always_ff @(posedge even_clock) begin
    even_value <= lane_value;
  end

  // result write selects, edge 10
  // the last hop holds the bundle from edge 9, so the lane of each bank is decided a cycle ahead and the
  // write port's priority logic starts from registers
  logic [7:0][3:0] bank_lane;
  logic [7:0]      result_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_lane <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        for (int k = 0; k < SLOTS; k++) begin
          bank_lane[b][k] <= stage_valid[9] & lane_active[k] & (lane_bank[k] == b[2:0]);
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      result_write[b] = |bank_lane[b];
    end
  end

  // load drain: the whole quad waits for a cycle with no result write on its banks
  logic [7:0] load_group;
  logic [7:0] load_write;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      load_group[b] = (b[2] == load_quad[0]);
    end
  end

  assign load_drain = load_valid & ~rst & ~(|(result_write & load_group));

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      load_write[b] = load_drain & load_group[b] & (|load_mask[2*b[1:0] +: 2]);
    end
  end

  // debug write fields, held beside the banks
  // The debug slave sets these a cycle before it raises the request and keeps them until the access ends, so
  // the copies are exact whenever a debug write can be issued, and the long wires from the west end get a
  // cycle of their own.
  logic [2:0]  held_bank;
  logic [6:0]  held_word;
  logic        held_half;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;

  always_ff @(posedge clk) begin
    held_bank <= debug_bank;
    held_word <= debug_word;
    held_half <= debug_half;
    held_data <= debug_data;
    held_strobe <= debug_strobe;
  end

  // debug write takes a cycle with neither
  logic [7:0] debug_write;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      debug_write[b] = debug_write_request & ~debug_write_issued & (held_bank == b[2:0])
                     & ~result_write[b] & ~(load_drain & load_group[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      debug_write_issued <= 1'b0;
    end else begin
      debug_write_issued <= |debug_write;
    end
  end

  // bank write ports
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_enable[b] = ~rst & (result_write[b] | load_write[b] | debug_write[b]);

      write_address[b] = '0;
      write_data[b] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        write_address[b] = write_address[b] | ({7{bank_lane[b][k]}} & {pair, lane_row[k]});
        write_data[b] = write_data[b] | ({64{bank_lane[b][k]}} & {lane_value[k], even_value[k]});
      end
      write_bytes[b] = {8{result_write[b]}};

      if (~result_write[b] & load_drain & load_group[b]) begin
        write_address[b] = {load_pair, load_quad[2:1]};
        write_data[b] = load_data[64*b[1:0] +: 64];
        write_bytes[b] = {{4{load_mask[2*b[1:0] + 1]}}, {4{load_mask[2*b[1:0]]}}};
      end else if (~result_write[b] & debug_write[b]) begin
        write_address[b] = held_word;
        write_data[b] = {held_data, held_data};
        write_bytes[b] = held_half ? {held_strobe, 4'b0000} : {4'b0000, held_strobe};
      end
    end
  end

  // export entry, joining the buffer at edge 11
  assign export_valid = stage_valid[10] & export_flag;
  assign export_pair = pair;
  assign export_fp64 = fp64;
  assign export_slots = lane_active;

  // regions of slots that are not named are cleared at the export output
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      export_data[64*k +: 64] = {lane_value[k], even_value[k]};
    end
  end

endmodule
