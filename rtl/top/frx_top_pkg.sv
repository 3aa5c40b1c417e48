package frx_top_pkg;

  import frx_pkg::*;

  localparam int REQ_CREDITS = 8;
  localparam int CPL_CREDITS = 4;
  localparam int EGR_CREDITS = 5;

  localparam int HANDLE_DEPTH = 16;

  // register reset values
  localparam logic        ENABLE_RESET = 1'b1;
  localparam logic [15:0] TIMEOUT_RESET = 16'h0100;
  localparam logic [15:0] PRESCALE_RESET = 16'h00ff;

  // request waiting in a lane for its grant, its one-hot port kept apart
  typedef struct packed {
    logic [2:0]  partner;
    logic [21:0] second_handle;
    logic [21:0] first_handle;
    req_t        request;
  } lane_request_t;

  // verilator lint_off UNUSEDSIGNAL
  function automatic frag_t desc_fragment(input desc_t desc);
    desc_fragment.strip = desc.strip;
    desc_fragment.more = desc.more;
    desc_fragment.length = desc.length;
    desc_fragment.offset = desc.offset;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

endpackage
