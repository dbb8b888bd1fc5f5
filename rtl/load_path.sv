module load_path
  import koper_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                load_valid,
  output logic                load_ready,
  input  logic                load_proc,
  input  logic [4:0]          load_pair,
  input  logic [2:0]          load_quad,
  input  logic [7:0]          load_mask,
  input  logic [255:0]        load_data,

  output logic [1:0]          head_valid,
  output logic [1:0][4:0]     head_pair,
  output logic [1:0][2:0]     head_quad,
  output logic [1:0][7:0]     head_mask,
  output logic [1:0][255:0]   head_data,
  input  logic [1:0]          drain
);

  // spine input registers
  logic         spine_valid;
  logic         spine_proc;
  logic [4:0]   spine_pair;
  logic [2:0]   spine_quad;
  logic [7:0]   spine_mask;
  logic [255:0] spine_data;
  logic         spine_clock;
  logic         accept;

  // the ready register is also gated by the reset, so that it is low in the
  // first cycle of reset as well as in the last
  logic ready_registered;

  assign load_ready = ready_registered & ~rst;
  assign accept = load_valid & load_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      spine_valid <= 1'b0;
    end else begin
      spine_valid <= accept;
    end
  end

  clock_gate u_spine_gate (
    .clk         (clk),
    .enable      (load_valid),
    .test_enable (scan_en),
    .gated_clk   (spine_clock)
  );

  always_ff @(posedge spine_clock) begin
    spine_proc <= load_proc;
    spine_pair <= load_pair;
    spine_quad <= load_quad;
    spine_mask <= load_mask;
    spine_data <= load_data;
  end

  // queues at the bank ends
  logic [1:0] written;

  for (genvar p = 0; p < PROCS; p++) begin : g_queue
    load_queue u_queue (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .push       (spine_valid & (spine_proc == p[0])),
      .push_pair  (spine_pair),
      .push_quad  (spine_quad),
      .push_mask  (spine_mask),
      .push_data  (spine_data),
      .head_valid (head_valid[p]),
      .head_pair  (head_pair[p]),
      .head_quad  (head_quad[p]),
      .head_mask  (head_mask[p]),
      .head_data  (head_data[p]),
      .pop        (drain[p]),
      .written    (written[p])
    );
  end

  // loads in flight per processor, from acceptance to the reported write
  // the count register leaves out the load accepted on the last edge, which
  // the spine valid still holds; ready then needs only a late select on the
  // load port for the load accepted on this edge
  logic [1:0][2:0] earlier;
  logic [1:0][2:0] settled;
  logic [1:0]      room_if_none;
  logic [1:0]      room_if_one;
  logic            ready_next;

  always_comb begin
    for (int p = 0; p < PROCS; p++) begin
      settled[p] = earlier[p] + {2'b00, spine_valid & (spine_proc == p[0])} - {2'b00, written[p]};
      room_if_none[p] = settled[p] <= 3'd2;
      room_if_one[p] = settled[p] <= 3'd1;
    end
    if (accept) begin
      ready_next = load_proc ? (room_if_none[0] & room_if_one[1]) : (room_if_one[0] & room_if_none[1]);
    end else begin
      ready_next = room_if_none[0] & room_if_none[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      earlier <= '0;
      ready_registered <= 1'b0;
    end else begin
      earlier <= settled;
      ready_registered <= ready_next;
    end
  end

endmodule
