// Revision selection: base
package eresma_revision_pkg;
  localparam bit FINAL = 1'b0;
endpackage
