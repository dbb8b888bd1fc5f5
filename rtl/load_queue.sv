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

  // ring of entries with one-hot pointers
  // entries load only from the spine, and the head is picked by an and-or of the pointer, which costs one
  // gate on the way to the bank but no multiplexer in front of every entry
  logic [DEPTH-1:0]            head;
  logic [DEPTH-1:0]            tail;
  logic [$clog2(DEPTH+1)-1:0]  count;
  logic                        take;

  assign take = push & ((count != DEPTH[$clog2(DEPTH+1)-1:0]) | pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
      count <= '0;
      written <= 1'b0;
    end else begin
      if (pop) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      if (take) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
      count <= count + {{($clog2(DEPTH+1)-1){1'b0}}, take} - {{($clog2(DEPTH+1)-1){1'b0}}, pop};
      written <= pop;
    end
  end

  logic [DEPTH-1:0][WIDTH-1:0] entry;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] stored;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (take & tail[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= {push_pair, push_quad, push_mask, push_data};
    end

    assign entry[i] = stored;
  end

  // head
  logic [WIDTH-1:0] head_entry;

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_entry = head_entry | ({WIDTH{head[i]}} & entry[i]);
    end
  end

  // the head's quad picks the banks that the write port checks against result writes, so it is kept in a
  // register of its own, loaded with the quad of the head that the edge leaves
  logic [DEPTH-1:0] next_head;
  logic [2:0]       next_quad;

  always_comb begin
    next_head = pop ? {head[DEPTH-2:0], head[DEPTH-1]} : head;
    next_quad = '0;
    for (int i = 0; i < DEPTH; i++) begin
      next_quad = next_quad | ({3{next_head[i]}} & entry[i][WIDTH-6 -: 3]);
    end
    if (take & (tail == next_head)) begin
      next_quad = push_quad;
    end
  end

  always_ff @(posedge clk) begin
    head_quad <= next_quad;
  end

  assign head_valid = (count != '0);
  assign {head_pair, head_mask, head_data} = {head_entry[WIDTH-1 -: 5], head_entry[WIDTH-9:0]};

endmodule
