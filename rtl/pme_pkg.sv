// ----------------------------------------------------------------------------
// pme_pkg.sv : shared widths and encodings of the PME force unit
// ----------------------------------------------------------------------------
package pme_pkg;

  // Number formats
  localparam int POINT_W  = 32;
  localparam int WEIGHT_W = 18;
  localparam int FRAC_W   = 16;

  // Mesh and memories
  localparam int TILE_N      = 16;
  localparam int MESH_N      = 32;
  localparam int BANKS       = 8;
  localparam int WORD_W      = 64;
  localparam int ADDR_W      = 8;
  localparam int BEAT_W      = 256;
  localparam int REAL_BEATS  = 1024;
  localparam int SPEC_BEATS  = 4096;

  // Configuration packet types, data[3:0]
  localparam logic [3:0] CFG_NOP       = 4'd0;
  localparam logic [3:0] CFG_ORIGIN    = 4'd1;
  localparam logic [3:0] CFG_SCALE     = 4'd2;
  localparam logic [3:0] CFG_MODE      = 4'd3;
  localparam logic [3:0] CFG_INFLUENCE = 4'd4;

  // Modes, data[33:32] of a mode packet
  localparam logic [1:0] MODE_SPREAD    = 2'd0;
  localparam logic [1:0] MODE_TRANSFORM = 2'd1;
  localparam logic [1:0] MODE_GATHER    = 2'd2;

endpackage
