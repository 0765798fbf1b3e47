`timescale 1ns/1ps

package rxe_scoreboard_pkg;

  import rxe_pkg::*;
  import rxe_model_pkg::*;
  import rxe_tb_pkg::*;

  localparam int CONNECTIONS = 8192;
  localparam int DEPTH = 32;
  localparam int HYPOTHESES = 64;
  localparam int WORK_LIMIT = 4096;

  // a ring operation is taken as carried out once the response has been back this long
  localparam int SETTLE_CYCLES = 100;

  localparam int KIND_NONE = 0;
  localparam int KIND_CMD = 1;
  localparam int KIND_EVT = 2;

  localparam int OP_NONE = 0;
  localparam int OP_INSTALL = 1;
  localparam int OP_UPDATE = 2;
  localparam int OP_READ = 3;

  localparam int MODE_TARGET = 0;
  localparam int MODE_ALL = 1;
  localparam int MODE_READ = 2;

  typedef struct packed {
    logic cmd_valid;
    logic cmd_seen;
    cmd_t cmd;
    logic evt_valid;
    logic evt_seen;
    evt_t evt;
    logic [31:0] order;
  } prediction_t;

  // one order of processing that agrees with everything seen so far
  typedef struct {
    ccb_t ccb;
    int consumed [2];
    int steps;
    bit ring_applied;
    ccb_t capture;
    prediction_t predictions [2][DEPTH];
  } hypothesis_t;

  typedef struct packed {
    desc_t first;
    desc_ext_t ext;
    logic port;
    logic [63:0] first_cycle;
  } record_t;

  typedef struct packed {
    logic [1:0] kind;
    ccb_t install;
    logic update_kind;
    logic update_fin;
    logic [31:0] value;
    logic done;
    logic [63:0] deadline;
  } ring_op_t;

  `include "rxe_scoreboard.svh"

endpackage
