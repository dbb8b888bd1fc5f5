module load_queue
  import koper_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         push,
  input  logic [4:0]   push_pair,
  input  logic [2:0]   push_quad,
  input  logic [7:0]   push_mask,
  input  logic [255:0] push_data,

  output logic         head_valid,
  output logic [4:0]   head_pair,
  output logic [2:0]   head_quad,
  output logic [7:0]   head_mask,
  output logic [255:0] head_data,
  input  logic         pop,
  output logic         written
);

  localparam int DEPTH = LOAD_QUEUE_DEPTH;
  localparam int WIDTH = 5 + 3 + 8 + 256;

  // shift queue with the head in entry 0, so the bank write multiplexers see a register
  logic [DEPTH-1:0]            entry_valid;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0]            entry_load;
  logic [DEPTH-1:0]            entry_clock;
  logic [DEPTH-1:0]            kept;
  logic [DEPTH-1:0]            next_valid;

  always_comb begin
    kept = pop ? (entry_valid >> 1) : entry_valid;
    next_valid = kept;
    entry_load = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (pop & entry_valid[i] & (i + 1 < DEPTH)) begin
        entry_load[i] = entry_valid[(i + 1) % DEPTH];
      end
    end
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (push & ~kept[i] & ((i == 0) || kept[(i + DEPTH - 1) % DEPTH])) begin
        next_valid[i] = 1'b1;
        entry_load[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      written <= 1'b0;
    end else begin
      entry_valid <= next_valid;
      written <= pop;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    logic [WIDTH-1:0] stored;

    if (i + 1 < DEPTH) begin : g_inner
      logic take_push;

      assign take_push = push & ~kept[i] & ((i == 0) || kept[(i + DEPTH - 1) % DEPTH]);

      always_ff @(posedge entry_clock[i]) begin
        stored <= take_push ? {push_pair, push_quad, push_mask, push_data} : entry[i + 1];
      end
    end else begin : g_last
      always_ff @(posedge entry_clock[i]) begin
        stored <= {push_pair, push_quad, push_mask, push_data};
      end
    end

    assign entry[i] = stored;
  end

  assign head_valid = entry_valid[0];
  assign {head_pair, head_quad, head_mask, head_data} = entry[0];

endmodule
