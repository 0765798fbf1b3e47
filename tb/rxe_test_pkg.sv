`timescale 1ns/1ps

package rxe_test_pkg;

  import rxe_pkg::*;
  import rxe_model_pkg::*;
  import rxe_stimulus_pkg::*;
  import rxe_tb_pkg::*;
  import rxe_scoreboard_pkg::*;

  localparam int ENGINES = 8;

  // peer side of each connection, as the stimulus sees it
  typedef struct packed {
    logic [31:0] seq;
    logic [31:0] ack;
    logic [31:0] limit;
    logic [31:0] tsval;
    logic ts;
  } peer_t;

  typedef struct packed {
    logic [12:0] connection;
    ccb_t ccb;
  } install_t;

  function automatic int connection_id(int engine, int slot);
    return (engine << 10) | slot;
  endfunction

  function automatic int engine_of(int connection);
    return connection >> 10;
  endfunction

  function automatic int slot_of(int connection);
    return connection & 1023;
  endfunction

  `include "rxe_stimulus.svh"

endpackage
