// Instruction encoders and address helpers of the Eresma-BTB testbench
package eresma_tb_pkg;

  localparam logic [31:0] NOP = 32'hD503201F;
  localparam logic [31:0] CMP_X0 = 32'hF100001F;
  localparam logic [31:0] BRANCH_SELF = 32'h14000000;
  localparam logic [31:0] BEQ_PLUS_60 = 32'h540001E0;

  // Branch kinds of the generators; CBZ and TBZ both have type 3
  localparam int KIND_B = 0;
  localparam int KIND_BL = 1;
  localparam int KIND_BCOND = 2;
  localparam int KIND_CBZ = 3;
  localparam int KIND_TBZ = 4;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_REVISION = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h008;
  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h00C;
  localparam logic [11:0] REG_LINES_ACCEPTED = 12'h010;
  localparam logic [11:0] REG_LINES_FILTERED = 12'h014;
  localparam logic [11:0] REG_CANDIDATES_FOUND = 12'h018;
  localparam logic [11:0] REG_OUT_OF_REGION = 12'h01C;
  localparam logic [11:0] REG_OVER_SIX = 12'h020;
  localparam logic [11:0] REG_LINES_STAGED = 12'h024;
  localparam logic [11:0] REG_DISPATCHED = 12'h028;

  localparam logic [7:0] BANK_CONTROL = 8'h00;
  localparam logic [7:0] BANK_COUNTER_CLEAR = 8'h04;
  localparam logic [7:0] BANK_STATUS = 8'h08;
  localparam logic [7:0] BANK_INSERTIONS = 8'h10;
  localparam logic [7:0] BANK_DUPLICATES = 8'h14;
  localparam logic [7:0] BANK_AGE_DROPS = 8'h18;
  localparam logic [7:0] BANK_LOOKUPS = 8'h1C;
  localparam logic [7:0] BANK_HITS = 8'h20;
  localparam logic [7:0] BANK_VICTIM_REJECTS = 8'h24;
  localparam logic [7:0] BANK_PROTECTED_DROPS = 8'h28;
  localparam logic [7:0] BANK_MARKS_WRITTEN = 8'h2C;
  localparam logic [7:0] BANK_MARK_FULL_MISSES = 8'h30;
  localparam logic [7:0] BANK_WRITE_RETRIES = 8'h34;

  localparam logic [31:0] ID_VALUE = 32'h45425442;

  function automatic logic [11:0] bank_register(int b, logic [7:0] offset);
    logic [3:0] page;
    page = 4'(b + 1);
    return {page, offset};
  endfunction

  function automatic logic [31:0] encode_b(longint offset);
    return {6'b000101, offset[27:2]};
  endfunction

  function automatic logic [31:0] encode_bl(longint offset);
    return {6'b100101, offset[27:2]};
  endfunction

  function automatic logic [31:0] encode_bcond(longint offset, logic [3:0] condition);
    return {8'b01010100, offset[20:2], 1'b0, condition};
  endfunction

  function automatic logic [31:0] encode_cbz(longint offset, bit nonzero, bit wide, logic [4:0] register);
    return {wide, 6'b011010, nonzero, offset[20:2], register};
  endfunction

  function automatic logic [31:0] encode_tbz(longint offset, bit nonzero, logic [5:0] bit_number, logic [4:0] register);
    return {bit_number[5], 6'b011011, nonzero, bit_number[4:0], offset[15:2], register};
  endfunction

  // Largest forward offset of each kind
  function automatic longint kind_reach(int kind);
    case (kind)
      KIND_B, KIND_BL: return 64'sd134217724;
      KIND_BCOND, KIND_CBZ: return 64'sd1048572;
      default: return 64'sd32764;
    endcase
  endfunction

  function automatic logic [1:0] kind_type(int kind);
    case (kind)
      KIND_B: return 2'd0;
      KIND_BL: return 2'd1;
      KIND_BCOND: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  function automatic logic [31:0] encode_kind(int kind, longint offset, logic [31:0] noise);
    case (kind)
      KIND_B: return encode_b(offset);
      KIND_BL: return encode_bl(offset);
      KIND_BCOND: return encode_bcond(offset, noise[3:0]);
      KIND_CBZ: return encode_cbz(offset, noise[4], noise[5], noise[10:6]);
      default: return encode_tbz(offset, noise[4], noise[16:11], noise[10:6]);
    endcase
  endfunction

  // PC of a slot of the block that a bank holds for a set, within a 32 KB region
  function automatic logic [47:0] block_pc(logic [47:0] region, int b, int set, int slot);
    logic [8:0] set_bits;
    logic [1:0] bank_bits;
    logic [1:0] slot_bits;
    set_bits = set[8:0];
    bank_bits = b[1:0];
    slot_bits = slot[1:0];
    return {region[47:15], set_bits, bank_bits ^ set_bits[1:0], slot_bits, 2'b00};
  endfunction

  // Word index of that slot within its 64-byte line
  function automatic int slot_index(int b, int set, int slot);
    logic [8:0] set_bits;
    logic [1:0] bank_bits;
    set_bits = set[8:0];
    bank_bits = b[1:0];
    return 4 * int'(bank_bits ^ set_bits[1:0]) + slot;
  endfunction

endpackage
