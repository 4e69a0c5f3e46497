// Revision selection: final (victim filter and hit protection)
package eresma_revision_pkg;
  localparam bit FINAL = 1'b1;
endpackage
