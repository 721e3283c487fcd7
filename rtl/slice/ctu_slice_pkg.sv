// Slice definitions
package ctu_slice_pkg;

  import ctu_pkg::*;

  // output queue entries, enough for a burst of LANES chunks behind four
  // reads in flight at one chunk per cycle
  localparam int QUEUE_DEPTH = 8;

  // cycles that reads and reverse dispatch trail cfg_enable, so that the
  // pass plan derived from the field table has settled
  localparam int ENABLE_DELAY = 6;

  // field table entry {valid, column, mask} as loaded into the slice
  localparam int FIELD_VALID = FIELD_BITS - 1;
  localparam int FIELD_COLUMN = ENTRY_COLUMN_LSB;

  // one field of the pass that a lane serves
  typedef struct packed {
    logic       valid;
    logic [7:0] mask;
    logic [3:0] width;
    logic [5:0] column;
  } lane_config_t;

  // one lane's part of a column access (forward read, reverse write)
  typedef struct packed {
    logic       valid;
    logic [7:0] mask;
    logic [3:0] width;
    logic [5:0] column;
    logic [2:0] offset;
    logic       start_half;
    logic       complete;
    logic [4:0] chunk;
    logic       last;
  } lane_access_t;

  function automatic logic [3:0] count_ones(input logic [7:0] value);
    logic [3:0] total;
    total = '0;
    for (int b = 0; b < 8; b++) begin
      total = total + {3'b000, value[b]};
    end
    return total;
  endfunction

endpackage
