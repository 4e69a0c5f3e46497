// Shared sizes and address mapping of the top and the banks
package eresma_pkg;

  // Insertion queue depth of each bank
  localparam int QUEUE_DEPTH = 8;

  localparam int ADDR_WIDTH = 48;
  localparam int SET_WIDTH = 9;
  localparam int ROW_WIDTH = 8;
  localparam int TAG_WIDTH = 14;
  localparam int TARGET_WIDTH = 30;
  localparam int WAYS = 4;

  // Branch types
  localparam logic [1:0] TYPE_B = 2'd0;
  localparam logic [1:0] TYPE_BL = 2'd1;
  localparam logic [1:0] TYPE_BCOND = 2'd2;
  localparam logic [1:0] TYPE_COMPARE = 2'd3;

  function automatic logic [1:0] bank_of(input logic [47:0] pc);
    return pc[5:4] ^ pc[7:6];
  endfunction

  function automatic logic [8:0] set_of(input logic [47:0] pc);
    return pc[14:6];
  endfunction

  function automatic logic half_of(input logic [8:0] set);
    return set[0] ^ set[2];
  endfunction

  function automatic logic [7:0] row_of(input logic [8:0] set);
    return set[8:1];
  endfunction

  // Inverse of half_of and row_of
  function automatic logic [8:0] set_from(input logic half, input logic [7:0] row);
    return {row, half ^ row[1]};
  endfunction

  function automatic logic [11:0] fold_tag(input logic [47:0] pc);
    return pc[26:15] ^ pc[38:27] ^ {3'b000, pc[47:39]};
  endfunction

  // Tag field bits 13:0: slot within the block, then the folded tag
  function automatic logic [13:0] tag_of(input logic [47:0] pc);
    return {pc[3:2], fold_tag(pc)};
  endfunction

endpackage
