// SCUPPER-CTU shared definitions
package ctu_pkg;

  // extraction lanes per slice, set at trial synthesis (1 to 4)
  localparam int LANES = 3;

  // block and stream geometry
  localparam int ROWS = 128;
  localparam int SLICES = 4;
  localparam int WORDS = 4;
  localparam int SLOTS = 8;
  localparam int ROW_BYTES = 128;
  localparam int SEGMENT_BITS = 256;
  localparam int TAG_BITS = 13;
  localparam int COLUMNS = 64;

  // scan chains at the top's ports: four from each slice and the top's own
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + TOP_CHAINS;

  // credit loops between the slices and the top
  localparam int SLICE_INPUT_DEPTH = 12;
  localparam int RECEIVE_DEPTH = 8;

  // field table entry as held in the schema store and the slices
  localparam int ENTRY_VALID = 15;
  localparam int ENTRY_COLUMN_LSB = 8;
  localparam int FIELD_BITS = 15;

  // tag fields
  localparam int TAG_KIND = 12;
  localparam int TAG_PARITY = 11;

endpackage
