package wapiti_pkg;

  // sizing
  parameter int PEN_SLOTS = 4;
  parameter int LANES = 2 * PEN_SLOTS;
  parameter int AMP_FIELD = 64 / PEN_SLOTS;
  parameter int UNMIX_MULTS = (PEN_SLOTS * PEN_SLOTS + 7) / 8;

  // sample path
  parameter int SAMPLE_BITS = 12;
  parameter int REF_BITS = 12;
  parameter int ACC_BITS = 32;
  parameter int LINE_BITS = 8;
  parameter int FIFO_BITS = 33;

  // scan groups
  parameter int SCAN_GROUPS = 4;

endpackage
