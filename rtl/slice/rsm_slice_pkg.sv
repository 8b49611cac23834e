// Stack slice types
package rsm_slice_pkg;

  localparam int SLOT_W = 6;
  localparam int COUNT_W = 5;
  localparam int SPILLED_W = 5;
  localparam int BLOCK_W = 4;
  localparam int ENTRY_W = 64;
  localparam int BLOCK_DATA_W = 4 * ENTRY_W;

  // Row fields are wide enough for 8 rows. With 64 slots only two bits are used, and the
  // constant upper bit of every stored row is removed by synthesis.
  localparam int ROW_W = 3;

  // Operation code 0 pops, 1 pushes one entry, 2 and 3 push two.
  localparam logic [1:0] OP_POP = 2'd0;

  // response status codes
  localparam logic [1:0] STATUS_NODE = 2'd0;
  localparam logic [1:0] STATUS_EMPTY = 2'd1;
  localparam logic [1:0] STATUS_RESTART = 2'd2;

  // what occupies a pointer stage lane
  typedef enum logic [1:0] {
    SOURCE_PORT,
    SOURCE_REAPPLY,
    SOURCE_REFILL
  } source_e;

  // operation leaving the pointer stage
  typedef enum logic [2:0] {
    KIND_HELD,
    KIND_POP_READ,
    KIND_POP_STATUS,
    KIND_PUSH,
    KIND_PUSH_SPILL
  } kind_e;

  // pointer table entry
  typedef struct packed {
    logic [ROW_W-1:0] bottom;
    logic [COUNT_W-1:0] count;
    logic [SPILLED_W-1:0] spilled;
    logic restart;
    logic pending;
    logic parked_port;
  } pointer_t;

  // operation in the accept registers
  typedef struct packed {
    source_e source;
    logic [1:0] op;
    logic first;
    logic port;
    logic [SLOT_W-1:0] slot;
    logic error;
    logic [ENTRY_W-1:0] entry0;
    logic [ENTRY_W-1:0] entry1;
  } request_t;

  // operation after the pointer stage, also the replay queue entry
  typedef struct packed {
    kind_e kind;
    logic [SLOT_W-1:0] slot;
    logic port;
    logic [1:0] op;
    logic first;
    logic parked;
    logic [1:0] status;
    logic two;
    logic [1:0] bank;
    logic [ROW_W-1:0] row0;
    logic [ROW_W-1:0] row1;
    logic [ROW_W-1:0] spill_row;
    logic [BLOCK_W-1:0] block;
    logic [ENTRY_W-1:0] entry0;
    logic [ENTRY_W-1:0] entry1;
  } operation_t;

  // pop answer between the schedule and return stages
  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [1:0] status;
    logic [1:0] bank;
    logic direct;
  } marker_t;

  // answer to a pop
  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [1:0] status;
    logic [ENTRY_W-1:0] entry;
  } response_t;

endpackage
