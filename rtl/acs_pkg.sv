// Core-wide sizes
package acs_pkg;

  localparam int LAGS = 24;
  localparam int WORDS = LAGS + 3;
  localparam int FRAME = 128;

endpackage
