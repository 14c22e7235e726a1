package bnr_pkg;
  parameter int SCORERS = 8;
  localparam int MB_INTERVAL = 96;
  localparam int WIDTH_MB_MAX = 480;
  localparam int DLY_SLOTS = 5;
endpackage
