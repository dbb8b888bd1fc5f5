module export_unit
  import koper_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic [1:0]          entry_valid,
  input  logic [1:0][4:0]     entry_pair,
  input  logic [1:0]          entry_fp64,
  input  logic [1:0][3:0]     entry_slots,
  input  logic [1:0][255:0]   entry_data,

  output logic                exp_valid,
  output logic                exp_proc,
  output logic [4:0]          exp_pair,
  output logic                exp_fp64,
  output logic [3:0]          exp_slots,
  output logic [255:0]        exp_data,
  input  logic                exp_credit,

  output logic [3:0]          credits,
  output logic [3:0]          occupancy,
  output logic [1:0]          dropped,
  output logic                surplus
);

  localparam int DEPTH = EXPORT_DEPTH;
  localparam int POINTER = $clog2(DEPTH);
  localparam int WIDTH = 1 + 5 + 1 + 4 + 256;
  localparam logic [3:0] FULL_CREDITS = 4'(EXPORT_CREDITS);

  // credit count
  // the credit port goes straight into a register, so the count is kept as the
  // count before the credit plus that register; a credit sampled while the
  // count was full is ignored
  logic       credit_sampled;
  logic [3:0] spent_count;
  logic       was_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_sampled <= 1'b0;
    end else begin
      credit_sampled <= exp_credit;
    end
  end

  assign credits = spent_count + {3'b000, credit_sampled & ~was_full};

  // buffer
  logic [DEPTH-1:0][WIDTH-1:0] buffer;
  logic [POINTER-1:0]          head;
  logic [POINTER-1:0]          tail;
  logic                        send;
  logic [3:0]                  space;
  logic                        take_first;
  logic                        take_second;
  logic [POINTER-1:0]          second_slot;

  assign send = (occupancy != 4'd0) & (credits != 4'd0);
  assign space = 4'(DEPTH) - occupancy + {3'b000, send};
  assign take_first = entry_valid[0] & (space != 4'd0);
  assign take_second = entry_valid[1] & (space > {3'b000, take_first});
  assign second_slot = take_first ? tail + 1'b1 : tail;

  // the two entries of one edge land in neighbouring slots, so each slot parity
  // has one data port and no slot needs its own input multiplexer; processor 0's
  // entry goes to the tail's parity, processor 1's to the other or, alone, to the tail
  logic [1:0][WIDTH-1:0] parity_entry;

  for (genvar p = 0; p < 2; p++) begin : g_parity
    assign parity_entry[p] = (take_first & (tail[0] == p[0]))
                           ? {1'b0, entry_pair[0], entry_fp64[0], entry_slots[0], entry_data[0]}
                           : {1'b1, entry_pair[1], entry_fp64[1], entry_slots[1], entry_data[1]};
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_write;
    logic             entry_clock;
    logic [WIDTH-1:0] stored;

    assign entry_write = ((take_first | take_second) & (tail == i[POINTER-1:0]))
                       | (take_first & take_second & (second_slot == i[POINTER-1:0]));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= parity_entry[i % 2];
    end

    assign buffer[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      occupancy <= '0;
      spent_count <= FULL_CREDITS;
      was_full <= 1'b1;
      exp_valid <= 1'b0;
      dropped <= '0;
      surplus <= 1'b0;
    end else begin
      head <= head + POINTER'(send);
      tail <= tail + POINTER'(take_first) + POINTER'(take_second);
      occupancy <= occupancy - {3'b000, send} + {3'b000, take_first} + {3'b000, take_second};
      spent_count <= credits - {3'b000, send};
      was_full <= (credits == FULL_CREDITS);
      exp_valid <= send;
      dropped <= {1'b0, entry_valid[0] & ~take_first} + {1'b0, entry_valid[1] & ~take_second};
      surplus <= credit_sampled & was_full;
    end
  end

  // output registers; the tags are reset so that no control output is unknown
  logic             output_clock;
  logic [WIDTH-1:0] head_entry;

  assign head_entry = buffer[head];

  always_ff @(posedge clk) begin
    if (rst) begin
      {exp_proc, exp_pair, exp_fp64, exp_slots} <= '0;
    end else if (send) begin
      {exp_proc, exp_pair, exp_fp64, exp_slots} <= head_entry[WIDTH-1:256];
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  // regions of slots that the entry does not name leave as zero
  always_ff @(posedge output_clock) begin
    for (int k = 0; k < SLOTS; k++) begin
      exp_data[64*k +: 64] <= head_entry[256 + k] ? head_entry[64*k +: 64] : 64'b0;
    end
  end

endmodule
