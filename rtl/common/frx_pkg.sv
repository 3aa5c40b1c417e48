package frx_pkg;

  localparam int LANES = 8;
  localparam int PARTITIONS = 4;
  localparam int SUBBANKS = 2;
  localparam int PORTS = PARTITIONS * SUBBANKS;
  localparam int ENTRIES = 128;
  localparam int PAGES = 8;
  localparam int WINDOWS = 4;

  localparam int TOP_SCAN_CHAINS = 24;
  localparam int CONTEXT_SCAN_CHAINS = 8;
  localparam int GATHER_SCAN_CHAINS = 10;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + PARTITIONS * CONTEXT_SCAN_CHAINS + GATHER_SCAN_CHAINS;

  // descriptor, one lane of desc_data
  localparam int DESC_W = 96;

  typedef struct packed {
    logic [5:0]  strip;
    logic [21:0] handle;
    logic        more;
    logic [10:0] length;
    logic [7:0]  offset;
    logic [47:0] key;
  } desc_t;

  // one fragment as it travels past the hash stage
  localparam int FRAG_W = 26;

  typedef struct packed {
    logic [5:0]  strip;
    logic        more;
    logic [10:0] length;
    logic [7:0]  offset;
  } frag_t;

  // crossbar request to one sub-bank port
  localparam int REQ_W = 108;

  typedef struct packed {
    frag_t       second;
    logic        merged;
    frag_t       first;
    logic [47:0] key;
    logic [6:0]  entry;
  } req_t;

  // page map: window w is bits [4w+3:4w], valid in the top bit
  typedef struct packed {
    logic       valid;
    logic [2:0] page;
  } page_slot_t;

  typedef page_slot_t [WINDOWS-1:0] page_map_t;

  // pull return from one sub-bank, one per request
  localparam int PULL_RET_W = 57;

  typedef struct packed {
    page_map_t   pages;
    logic [10:0] second_length;
    logic [7:0]  second_offset;
    logic        second_discard;
    logic        merged;
    logic [10:0] first_length;
    logic [7:0]  first_offset;
    logic        first_discard;
  } pull_ret_t;

  // pull to the parser, one lane of pull_data
  localparam int PULL_W = 60;

  typedef struct packed {
    logic        discard;
    logic [1:0]  partition;
    page_map_t   pages;
    logic [10:0] length;
    logic [7:0]  offset;
    logic [21:0] handle;
  } pull_t;

  // pay_tuser
  localparam int PAY_USER_W = 26;

  typedef struct packed {
    logic [1:0] partition;
    page_map_t  pages;
    logic [7:0] offset;
  } pay_user_t;

  // egress request from a context partition to the gather
  localparam int EGR_REQ_W = 42;

  typedef struct packed {
    logic [5:0]  strip;
    logic [11:0] total;
    page_map_t   pages;
    logic [7:0]  tag;
  } egr_req_t;

  // egr_tuser
  localparam int EGR_USER_W = 10;

  // landed notice from the gather, one per beat
  localparam int LANDED_W = 15;

  typedef struct packed {
    logic       overlap;
    logic [3:0] second_count;
    logic [2:0] second_page;
    logic [3:0] first_count;
    logic [2:0] first_page;
  } landed_t;

  // context entry, low half in macro 0 and high half in macro 1
  typedef enum logic [2:0] {
    STATE_FREE   = 3'd0,
    STATE_OPEN   = 3'd1,
    STATE_POSTED = 3'd2
  } context_state_t;

  typedef struct packed {
    logic [14:0]    spare;
    logic [5:0]     strip;
    page_map_t      pages;
    logic [11:0]    total;
    logic [11:0]    received;
    context_state_t state;
    logic [15:0]    arrival;
    logic [47:0]    key;
  } context_t;

  // completion, one lane of cpl_data
  localparam int CPL_W = 128;

  typedef enum logic [3:0] {
    STATUS_OK            = 4'd0,
    STATUS_MISS_OCCUPIED = 4'd1,
    STATUS_BAD_LENGTH    = 4'd2,
    STATUS_PAST_END      = 4'd3,
    STATUS_PAST_TOTAL    = 4'd4,
    STATUS_NO_PAGES      = 4'd5,
    STATUS_TIMEOUT       = 4'd6,
    STATUS_OVERLAP       = 4'd7,
    STATUS_RECLAIMED     = 4'd8
  } status_t;

  typedef struct packed {
    logic [13:0] reserved_high;
    logic [5:0]  strip;
    logic        more;
    logic [10:0] length;
    logic [7:0]  offset;
    logic [11:0] total;
    logic [11:0] received;
    logic [47:0] key;
    logic        reserved_low;
    logic [6:0]  entry;
    logic        subbank;
    logic        merged;
    logic        occupant_older;
    logic        aborted;
    status_t     status;
  } cpl_t;

  // key hash: partition, sub-bank and entry
  function automatic logic [9:0] key_hash(input logic [47:0] key);
    key_hash = key[9:0] ^ key[19:10] ^ key[29:20] ^ key[39:30] ^ {2'b00, key[47:40]};
  endfunction

endpackage
