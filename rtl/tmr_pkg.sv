// Shared sizes, codes and latencies of the timer queue.
package tmr_pkg;

  // SIZING
  localparam int TENANTS_PER_PART = 6;
  localparam int PARTS = 4;
  localparam int TENANTS = 32;
  localparam int LEVELS = 7;
  localparam int TIMERS_PER_TENANT = 127;

  // FIELD WIDTHS
  localparam int DEADLINE_W = 28;
  localparam int INDEX_W = 7;
  localparam int GEN_W = 4;
  localparam int VACANCY_W = 7;
  localparam int ENTRY_W = DEADLINE_W + INDEX_W + GEN_W + VACANCY_W;
  localparam int TENANT_W = 5;
  localparam int LOCAL_W = 3;
  localparam int HANDLE_W = 16;
  localparam int COOKIE_W = 32;
  localparam int KEY_W = 29;

  // HEAP ENTRY
  // The vacancy field holds the number of occupied nodes in the subtree, so a cleared word is empty
  typedef struct packed {
    logic [DEADLINE_W-1:0] deadline;
    logic [INDEX_W-1:0]    index;
    logic [GEN_W-1:0]      gen;
  } heap_timer_t;

  typedef struct packed {
    heap_timer_t          timer;
    logic [VACANCY_W-1:0] occupancy;
  } heap_entry_t;

  // COMMAND OPCODES
  localparam logic [1:0] OP_ARM = 2'd1;
  localparam logic [1:0] OP_CANCEL = 2'd2;

  // PARTITION OPERATION CODES
  localparam logic [1:0] PART_OP_ARM = 2'd1;
  localparam logic [1:0] PART_OP_CANCEL = 2'd2;
  localparam logic [1:0] PART_OP_POP = 2'd3;

  // PARTITION RESULT CODES
  localparam logic [2:0] RES_ARM_OK = 3'd1;
  localparam logic [2:0] RES_ARM_FULL = 3'd2;
  localparam logic [2:0] RES_CANCEL_HIT = 3'd3;
  localparam logic [2:0] RES_CANCEL_STALE = 3'd4;
  localparam logic [2:0] RES_POP_EXPIRE = 3'd5;
  localparam logic [2:0] RES_POP_VOID = 3'd6;
  // A tombstone left the heap: by a pop, which is then void, or by a purge in
  // a slot with no operation, which gives this result in that slot's result cycle
  localparam logic [2:0] RES_TOMB_DROP = 3'd7;

  // REFUSAL REASONS, in the generation field of a refused handle
  localparam logic [3:0] REFUSE_FULL = 4'd1;
  localparam logic [3:0] REFUSE_NO_TENANT = 4'd2;
  localparam logic [3:0] REFUSE_WINDOW = 4'd3;
  localparam logic [3:0] REFUSE_STALE = 4'd4;
  localparam logic [3:0] REFUSE_OPCODE = 4'd5;
  localparam logic [6:0] REFUSED_INDEX = 7'h7F;

  // LATENCIES, in cycles at the partition pins
  localparam int PART_RES_LATENCY = 3;
  localparam int PART_ROOT_LATENCY = 4;
  localparam int PURGE_WAIT = 4;

  // Command to response at the top ports: west register, centre register,
  // check register, partition, centre result register, rsp register
  localparam int RSP_LATENCY = PART_RES_LATENCY + 6;

  // ECC STATUS
  localparam logic [1:0] ECC_CLEAN = 2'd0;
  localparam logic [1:0] ECC_CORRECTED = 2'd1;
  localparam logic [1:0] ECC_UNCORRECTABLE = 2'd2;

endpackage
