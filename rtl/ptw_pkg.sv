// Shared types of datolite_ptw

package ptw_pkg;

  // address and key widths
  localparam int VA_BITS = 48;
  localparam int PAGE_BITS = 36;
  localparam int VMID_BITS = 16;
  localparam int ASID_BITS = 16;
  localparam int SLOT_BITS = 7;
  localparam int SLOTS = 128;
  localparam int WALKER_ID_BITS = 5;
  localparam int MISS_FIFO_DEPTH = 16;
  localparam int CONTEXTS = 16;
  localparam int MACROS = 20;

  // fault codes
  // Code 5, the page size, is reserved: a span cut at 2 MB on a 4 KB page is split at the queue head.
  localparam logic [2:0] FAULT_NONE = 3'd0;
  localparam logic [2:0] FAULT_GUEST_NOT_PRESENT = 3'd1;
  localparam logic [2:0] FAULT_HOST_NOT_PRESENT = 3'd2;
  localparam logic [2:0] FAULT_BUS_ERROR = 3'd3;
  localparam logic [2:0] FAULT_NO_CONTEXT = 3'd4;
  localparam logic [2:0] FAULT_PERMISSION = 3'd6;

  // invalidation kinds
  localparam logic [1:0] INV_ALL = 2'd0;
  localparam logic [1:0] INV_VMID = 2'd1;
  localparam logic [1:0] INV_ASID = 2'd2;
  localparam logic [1:0] INV_PAGE = 2'd3;

  // walk key: 4 KB guest virtual page with its context, 68 bits
  typedef struct packed {
    logic [VMID_BITS-1:0] vmid;
    logic [ASID_BITS-1:0] asid;
    logic [PAGE_BITS-1:0] vpn;
  } walk_key_t;

  // miss from the lookup pipeline into the miss FIFO
  typedef struct packed {
    walk_key_t key;
    logic write;
    logic cut_2m;
    logic [SLOT_BITS-1:0] slot;
  } miss_req_t;

  // allocation result for one queue slot
  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic [WALKER_ID_BITS-1:0] walker;
    logic new_walk;
  } alloc_result_t;

  // walk completion, broadcast on the completion bus
  typedef struct packed {
    logic [WALKER_ID_BITS-1:0] walker;
    walk_key_t key;
    logic [PAGE_BITS-1:0] ppn;
    logic page_2m;
    logic perm_read;
    logic perm_write;
    logic [2:0] fault;
    logic stale;
  } completion_t;

  // invalidation command
  typedef struct packed {
    logic [1:0] kind;
    logic [VMID_BITS-1:0] vmid;
    logic [ASID_BITS-1:0] asid;
    logic [PAGE_BITS-1:0] vpn;
  } inv_cmd_t;

  // context table write
  typedef struct packed {
    logic [3:0] index;
    logic valid;
    logic [VMID_BITS-1:0] vmid;
    logic [ASID_BITS-1:0] asid;
    logic [PAGE_BITS-1:0] guest_root;
    logic [PAGE_BITS-1:0] host_root;
  } ctx_write_t;

  // fault record of the head span
  typedef struct packed {
    logic [2:0] code;
    logic write;
    logic [1:0] stream;
    logic [VA_BITS-1:0] gva;
  } fault_record_t;

  // memory BIST access to one group of macros
  typedef struct packed {
    logic active;
    logic ce;
    logic we;
    logic [7:0] addr;
    logic [63:0] wdata;
  } mbist_req_t;

endpackage
