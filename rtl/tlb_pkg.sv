package tlb_pkg;

  // sizing
  parameter int WALKERS = 56;
  parameter int PORTS = 4;
  parameter int BANKS = 8;
  parameter int WAYS = 4;
  parameter int SETS = 256;
  parameter int SCAN_CHAINS = 32;

  // field widths
  parameter int VMID_W = 6;
  parameter int VPN_W = 36;
  parameter int RID_W = 12;
  parameter int TYPE_W = 2;
  parameter int PPN_W = 28;
  parameter int PADDR_W = 40;
  parameter int WALKER_W = 6;
  parameter int PORT_W = 2;
  parameter int BANK_W = 3;
  parameter int SET_W = 8;
  parameter int WAY_W = 2;
  parameter int TAG_W = 25;
  parameter int TAG_LSB = 11;
  parameter int BASE_W = 28;
  parameter int ATTR_W = 21;
  parameter int CMD_TAG_W = 8;
  parameter int CMD_ARG_W = 64;
  parameter int RING_W = 16;

  // queue depths
  parameter int SKID_DEPTH = 2;
  parameter int RSP_DEPTH = 8;
  parameter int RSP_CREDITS = 7;
  parameter int MISS_DEPTH = 6;
  parameter int PRT_DEPTH = 2 * WALKERS;

  // access type
  typedef enum logic [1:0] {
    ACCESS_READ = 2'd0,
    ACCESS_WRITE = 2'd1,
    ACCESS_EXEC = 2'd2,
    ACCESS_PREFETCH = 2'd3
  } access_t;

  // page size
  typedef enum logic [1:0] {
    SIZE_4K = 2'd0,
    SIZE_2M = 2'd1,
    SIZE_1G = 2'd2
  } page_size_t;

  // response status
  typedef enum logic [1:0] {
    STATUS_OK = 2'd0,
    STATUS_PERM_FAULT = 2'd1,
    STATUS_XLATE_FAULT = 2'd2,
    STATUS_BUS_ERROR = 2'd3
  } status_t;

  // command opcodes
  typedef enum logic [1:0] {
    CMD_INV_ALL = 2'd0,
    CMD_INV_VMID = 2'd1,
    CMD_INV_VA = 2'd2,
    CMD_REBIND = 2'd3
  } cmd_op_t;

  // tlb entry, 64 bits in one way
  typedef struct packed {
    logic valid;
    logic [VMID_W-1:0] vmid;
    logic [TAG_W-1:0] tag;
    logic [1:0] size;
    logic [PPN_W-1:0] ppn;
    logic [1:0] perm;
  } tlb_entry_t;

  // ring node address of this block
  parameter logic [3:0] RING_NODE = 4'h3;

endpackage
