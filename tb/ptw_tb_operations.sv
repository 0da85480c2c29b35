// Operation channel between the tests and the operation server
package ptw_tb_operations;

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    logic [2:0] code;
    logic write;
    logic [1:0] stream;
    logic [47:0] gva;
    logic pending;
  } record_t;

  typedef struct {
    int id;
    int op;
    longint a [6];
  } operation_t;

  // Requests wait here, and results come back by identifier
  class channel;

    static operation_t requests [$];
    static bit done [int];
    static longint values [int];
    static record_t records [int];
    static int next_id = 0;
    static event finished;
    static event posted;

    static task call(int op, longint a0, longint a1, longint a2, longint a3, longint a4, longint a5,
                     output longint value, output record_t record);
      operation_t entry;
      entry.id = next_id;
      next_id = next_id + 1;
      entry.op = op;
      entry.a[0] = a0;
      entry.a[1] = a1;
      entry.a[2] = a2;
      entry.a[3] = a3;
      entry.a[4] = a4;
      entry.a[5] = a5;
      requests.push_back(entry);
      -> posted;
      while (!done.exists(entry.id)) @(finished);
      value = values[entry.id];
      record = records[entry.id];
      done.delete(entry.id);
      values.delete(entry.id);
      records.delete(entry.id);
    endtask

    static function void finish(int id, longint value, record_t record);
      values[id] = value;
      records[id] = record;
      done[id] = 1'b1;
      -> finished;
    endfunction

  endclass

endpackage
