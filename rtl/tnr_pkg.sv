// Types shared by the pixel pipeline units.
package tnr_pkg;
  typedef struct packed {
    logic       valid;       // a pair in this stage: taken, or virtual
    logic       virt;        // virtual pair of the last-row flush
    logic [9:0] col;         // pair column c
    logic       row_first;   // row 0: rows r-1, r-2 do not exist
    logic       row_second;  // row 1: row r-2 does not exist
    logic       line_last;   // c = W-1
    logic       out;         // produces output pair (r-1, c)
    logic       out_sof;
    logic       out_eol;
    logic       out_eof;
    logic       parity;      // row r mod 2
  } ctl_t;
endpackage
