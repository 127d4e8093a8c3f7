// ------------------------------------------------------------------
// fec_pkg.sv  decoder-wide sizes and sizing parameter
// ------------------------------------------------------------------

package fec_pkg;

  // Sizing
  localparam int ROOT_ENGINES = 1;

  // Row format
  localparam int ROW_BEATS    = 255;
  localparam int PARITY_BEATS = 16;
  localparam int DATA_BEATS   = ROW_BEATS - PARITY_BEATS;
  localparam int BEAT_BITS    = 128;
  localparam int LANES        = 64;

  // Ring
  localparam int RING_ROWS    = 10;
  localparam int REACH_ROWS   = 8;

  // Codeword assembly: the row selects and rotation amounts of the
  // upper half are registered once for each group of LANES /
  // ASSEMBLY_GROUPS lanes, each copy driving only its own lanes
  localparam int ASSEMBLY_GROUPS = 8;

  // Scan chains
  localparam int ITERATION_CHAINS = 4;
  localparam int DECODER_CHAINS   = 6;

endpackage
