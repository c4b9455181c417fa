package cq_pkg;

  // Array sizing
  parameter int ROWS = 2;
  parameter int QUERIES = 16;
  parameter int PASSES = (QUERIES + ROWS - 1) / ROWS;
  parameter int PARTITIONS = 4;

  // Centroids and lists
  parameter int CENTROIDS = 2048;
  parameter int LOCAL_CENTROIDS = 512;
  parameter int DIMENSIONS = 64;
  parameter int WORDS = 2048;
  parameter int TOPK = 8;

  // Scores and list entries
  parameter int SCORE_BITS = 24;
  parameter int LOCAL_ID_BITS = 9;
  parameter int LIST_ID_BITS = 11;
  parameter int ENTRY_BITS = SCORE_BITS + LOCAL_ID_BITS;
  parameter int LIST_BITS = TOPK * ENTRY_BITS;

  // Descriptors
  parameter int DESCRIPTOR_BITS = 39;
  parameter int TAG_BITS = 16;

endpackage
