package koper_tb_pkg;

  // Sizes are variables, not parameters, so that loops bounded by them stay rolled wherever the simulator
  // inlines the function that holds them.
  int processor_count = 2;
  int slot_count = 4;
  int bank_count = 8;
  int row_count = 4;
  int register_count = 32;
  int pair_count = 32;
  int half_count = 2;
  int lane_count = 4;
  int quad_count = 8;
  int word_count = 8;
  int operand_count = 3;
  int byte_count = 4;
  int tile_count = 8;

  // bundle fields
  typedef struct packed {
    logic       enable;
    logic [1:0] variant;
    logic [4:0] dst;
    logic [4:0] src_c;
    logic [4:0] src_b;
    logic [4:0] src_a;
  } slot_op_t;

  typedef struct packed {
    logic          fp64;
    logic          export_flag;
    logic [1:0]    reserved;
    slot_op_t [3:0] slots;
  } bundle_t;

  // what decode makes of a bundle
  typedef struct packed {
    logic        format_error;
    logic        conflict;
    logic [31:0] needed;
    logic [31:0] second_read;
  } decode_t;

  localparam logic [15:0] ADDR_ID = 16'h4000;
  localparam logic [15:0] ADDR_CONFIG = 16'h4004;
  localparam logic [15:0] ADDR_ERROR = 16'h4008;
  localparam logic [15:0] ADDR_EXPORT = 16'h400C;
  localparam logic [15:0] ADDR_P0_REJECTS = 16'h4010;
  localparam logic [15:0] ADDR_P1_REJECTS = 16'h4014;
  localparam logic [15:0] ADDR_EXPORT_DROPS = 16'h4018;
  localparam logic [15:0] ADDR_SLOT_BASE = 16'h4100;
  localparam logic [15:0] ADDR_FP64_BASE = 16'h4200;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int ERR_CONFLICT = 0;
  localparam int ERR_SPACING = 1;
  localparam int ERR_FORMAT = 2;
  localparam int ERR_OVERFLOW = 8;
  localparam int ERR_SURPLUS = 9;

  function automatic slot_op_t slot_op(logic [4:0] dst, logic [4:0] a, logic [4:0] b, logic [4:0] c,
                                       logic [1:0] variant = 2'b00);
    slot_op_t op;
    op.enable = 1;
    op.variant = variant;
    op.dst = dst;
    op.src_a = a;
    op.src_b = b;
    op.src_c = c;
    return op;
  endfunction

  function automatic slot_op_t slot_off();
    return '0;
  endfunction

  function automatic bundle_t fp32_bundle(slot_op_t s0, slot_op_t s1, slot_op_t s2, slot_op_t s3,
                                          bit export_flag = 0);
    bundle_t b;
    b.fp64 = 0;
    b.export_flag = export_flag;
    b.reserved = 0;
    b.slots[0] = s0;
    b.slots[1] = s1;
    b.slots[2] = s2;
    b.slots[3] = s3;
    return b;
  endfunction

  function automatic bundle_t fp64_bundle(slot_op_t s0, bit export_flag = 0);
    bundle_t b;
    b = '0;
    b.fp64 = 1;
    b.export_flag = export_flag;
    b.slots[0] = s0;
    return b;
  endfunction

  // registers read by an FP32 slot or by the FP64 slot 0
  function automatic logic [31:0] source_mask(bundle_t b);
    logic [31:0] mask = '0;
    if (b.fp64) begin
      if (b.slots[0].enable) begin
        mask[{b.slots[0].src_a[4:1], 1'b0}] = 1;
        mask[{b.slots[0].src_a[4:1], 1'b1}] = 1;
        mask[{b.slots[0].src_b[4:1], 1'b0}] = 1;
        mask[{b.slots[0].src_b[4:1], 1'b1}] = 1;
        mask[{b.slots[0].src_c[4:1], 1'b0}] = 1;
        mask[{b.slots[0].src_c[4:1], 1'b1}] = 1;
      end
    end else begin
      for (int k = 0; k < slot_count; k++) begin
        if (b.slots[k].enable) begin
          mask[b.slots[k].src_a] = 1;
          mask[b.slots[k].src_b] = 1;
          mask[b.slots[k].src_c] = 1;
        end
      end
    end
    return mask;
  endfunction

  function automatic decode_t decode(bundle_t b);
    decode_t d;
    logic [7:0] destination_banks = '0;
    d.format_error = b.reserved != 0;
    d.conflict = 0;
    d.needed = source_mask(b);
    d.second_read = '0;

    // per bank: lowest register at R0, the next at R1, a third is a conflict
    for (int bank = 0; bank < bank_count; bank++) begin
      int count = 0;
      for (int row = 0; row < row_count; row++) begin
        if (d.needed[8 * row + bank]) begin
          count++;
          if (count == 2) begin
            d.second_read[8 * row + bank] = 1;
          end
        end
      end
      if (count > 2) begin
        d.conflict = 1;
      end
    end

    if (!b.fp64) begin
      for (int k = 0; k < slot_count; k++) begin
        if (b.slots[k].enable) begin
          if (destination_banks[b.slots[k].dst[2:0]]) begin
            d.conflict = 1;
          end
          destination_banks[b.slots[k].dst[2:0]] = 1;
        end
      end
    end
    return d;
  endfunction

  // byte address of register r of thread t in the bank window
  function automatic logic [15:0] bank_address(int proc, int register, int thread);
    return 16'(32'h2000 * proc + 32'h400 * (register % 8) + 32'h20 * (thread / 2) + 8 * (register / 8)
               + 4 * (thread % 2));
  endfunction

  function automatic logic [15:0] slot_address(int proc, int slot, int offset);
    return 16'(32'h4100 + 16 * (4 * proc + slot) + offset);
  endfunction

  function automatic logic [15:0] fp64_address(int proc, int offset);
    return 16'(32'h4200 + 16 * proc + offset);
  endfunction

  function automatic logic [31:0] strobe_merge(logic [31:0] old_value, logic [31:0] new_value,
                                               logic [3:0] strobe);
    logic [31:0] merged = old_value;
    for (int i = 0; i < byte_count; i++) begin
      if (strobe[i]) begin
        merged[8 * i +: 8] = new_value[8 * i +: 8];
      end
    end
    return merged;
  endfunction

endpackage
