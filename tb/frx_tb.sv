module frx_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import frx_pkg::*;
  import frx_model_pkg::*;
  import frx_stimulus_pkg::*;

  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_TIMEOUT = 8'h04;
  localparam logic [7:0] ADDRESS_PRESCALE = 8'h08;
  localparam logic [7:0] ADDRESS_ID = 8'h0C;
  localparam logic [7:0] ADDRESS_ACCEPTED = 8'h10;
  localparam logic [7:0] ADDRESS_MERGED = 8'h14;
  localparam logic [7:0] ADDRESS_EXCEPTIONS = 8'h18;
  localparam logic [7:0] ADDRESS_COMPLETIONS = 8'h1C;
  localparam logic [7:0] ADDRESS_PULLS = 8'h20;
  localparam logic [7:0] ADDRESS_OCCUPANCY = 8'h24;
  localparam logic [31:0] ID_VALUE = 32'h4652_5801;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // handle queue of a sub-bank port and the fill up to which the port is granted
  localparam int HANDLE_QUEUE = 16;
  localparam int HANDLE_ROOM = 12;

  // ports
  logic           clk;
  logic           rst_n;
  logic           s_axil_aresetn;
  logic           axil_clk_out;
  logic           test_mode;
  logic           scan_en;
  logic [frx_pkg::SCAN_CHAINS-1:0] scan_in;
  logic [frx_pkg::SCAN_CHAINS-1:0] scan_out;
  logic [7:0]     desc_valid;
  logic [7:0]     desc_ready;
  logic [767:0]   desc_data;
  logic           pay_tvalid;
  logic           pay_tready;
  logic [511:0]   pay_tdata;
  logic [63:0]    pay_tkeep;
  logic           pay_tlast;
  logic [25:0]    pay_tuser;
  logic [7:0]     pull_valid;
  logic [7:0]     pull_ready;
  logic [479:0]   pull_data;
  logic           egr_tvalid;
  logic           egr_tready;
  logic [511:0]   egr_tdata;
  logic [63:0]    egr_tkeep;
  logic           egr_tlast;
  logic [9:0]     egr_tuser;
  logic [3:0]     cpl_valid;
  logic [3:0]     cpl_ready;
  logic [511:0]   cpl_data;
  logic           s_axil_awvalid;
  logic           s_axil_awready;
  logic [7:0]     s_axil_awaddr;
  logic           s_axil_wvalid;
  logic           s_axil_wready;
  logic [31:0]    s_axil_wdata;
  logic [3:0]     s_axil_wstrb;
  logic           s_axil_bvalid;
  logic           s_axil_bready;
  logic [1:0]     s_axil_bresp;
  logic           s_axil_arvalid;
  logic           s_axil_arready;
  logic [7:0]     s_axil_araddr;
  logic           s_axil_rvalid;
  logic           s_axil_rready;
  logic [31:0]    s_axil_rdata;
  logic [1:0]     s_axil_rresp;

  frx_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axil_aresetn (s_axil_aresetn),
    .axil_clk_out   (axil_clk_out),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .pay_tvalid     (pay_tvalid),
    .pay_tready     (pay_tready),
    .pay_tdata      (pay_tdata),
    .pay_tkeep      (pay_tkeep),
    .pay_tlast      (pay_tlast),
    .pay_tuser      (pay_tuser),
    .pull_valid     (pull_valid),
    .pull_ready     (pull_ready),
    .pull_data      (pull_data),
    .egr_tvalid     (egr_tvalid),
    .egr_tready     (egr_tready),
    .egr_tdata      (egr_tdata),
    .egr_tkeep      (egr_tkeep),
    .egr_tlast      (egr_tlast),
    .egr_tuser      (egr_tuser),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

  frx_model       model;
  frx_random      random;
  string          test_name;
  string          test_list [$];
  int             seed;
  real            period_ns;
  int             period_ps;
  longint         cycle;
  longint         test_start;
  longint         watchdog_cycles;

  // descriptor lanes
  desc_t          lane_queue [LANES][$];
  bit             lane_latency [LANES][$];
  int             lane_offer_percent;
  int             next_handle;

  // parser payload
  frx_descriptor  payload_queue [$];
  frx_descriptor  payload_current;
  int             payload_beat;
  int             payload_percent;
  bit             payload_shuffle;
  logic [47:0]    payload_hold [$];
  logic [63:0]    payload_keep [int];

  // output back-pressure
  int             pull_ready_percent;
  int             egr_ready_percent;
  int             cpl_ready_percent;
  bit             egr_hold;
  logic [PARTITIONS-1:0] cpl_hold;
  logic [PORTS-1:0] pull_hold;

  // resets
  bit             core_in_reset;
  bit             core_release_next;
  longint         core_reset_cycle;
  bit             axil_in_reset;
  bit             axil_released_first;
  longint         axil_reset_cycle;
  int             axil_reset_rises;
  bit             axil_reset_reported;
  int             axil_edges_in_core_reset;
  int             axil_rises;
  longint         axil_rise_time;

  bit             axil_ready_high;
  int             quiet_cycles;
  bit             started;

  // measurements
  bit             measure_peak;
  longint         peak_cycles;
  longint         peak_accepted;
  bit             measure_sustained;
  longint         sustained_cycles;
  longint         sustained_accepted;
  bit             measure_ingress;
  longint         ingress_cycles;
  longint         ingress_beats;
  bit             measure_egress;
  longint         egress_cycles;
  longint         egress_beats;
  bit             measure_steady;
  longint         steady_cycles;
  longint         steady_accepted;
  int             accepted_now;

  // egress spans of the directed shapes
  bit             span_open;
  longint         span_opened;
  longint         span_first;
  longint         span_last;
  int             span_beats;
  int             span_mark_beats;
  longint         span_mark_cycle;
  bit             measure_stalls;
  longint         stall_ready_cycles;
  longint         stall_beats;
  longint         stall_idle;

  // refused fragments by sub-bank port, a merged refusal counting two
  longint         refused_fragments [PORTS];

  // clock, in whole picoseconds
  initial begin
    int high_ps;
    period_ns = 0.88889;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    clk = 1'b0;
    forever begin
      #(period_ps - high_ps) clk = 1'b1;
      #(high_ps) clk = 1'b0;
    end
  end

  // engine: sample the handshakes of the edge, then drive the next cycle
  always @(posedge clk) begin
    bit taken [LANES];
    bit pay_taken;
    cycle++;
    accepted_now = 0;
    pay_taken = 0;
    for (int i = 0; i < LANES; i++) taken[i] = 0;

    if (started && cycle - test_start > watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog expired in test %s", cycle, test_name);
      $display("BENCH FAIL");
      $finish(0);
    end

    // The AXI4-Lite reset reaches its registers by the second axil_clk edge after the pin falls. The fourth core
    // edge stands in for that edge so that a stopped axil_clk cannot hide a handshake left high. Each reset is
    // reported once.
    if (axil_in_reset && axil_reset_cycle >= 0 && !axil_reset_reported &&
        (axil_rises_before() - axil_reset_rises >= 2 || cycle - axil_reset_cycle > 4)) begin
      if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0) begin
        model.now = cycle;
        model.fail($sformatf("AXI4-Lite handshake high %0d core cycles and %0d axil_clk edges into its reset (aw %0b w %0b ar %0b b %0b r %0b)",
                             cycle - axil_reset_cycle - 1, axil_rises_before() - axil_reset_rises, s_axil_awready,
                             s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
        axil_reset_reported = 1;
      end
    end

    // the reset takes the synchronizer, the pipeline register and the port register, so outputs drop on the third edge
    if (core_in_reset) begin
      if (cycle - core_reset_cycle >= 3) begin
        if (desc_ready !== 8'h00) model.fail($sformatf("desc_ready %02h during core reset, %0d cycles after it was asserted", desc_ready, cycle - core_reset_cycle));
        if (pay_tready !== 1'b0) model.fail("pay_tready high during core reset");
        if (pull_valid !== 8'h00) model.fail($sformatf("pull_valid %02h during core reset", pull_valid));
        if (egr_tvalid !== 1'b0) model.fail("egr_tvalid high during core reset");
        if (cpl_valid !== 4'h0) model.fail($sformatf("cpl_valid %01h during core reset", cpl_valid));
      end
    end else if (started) begin
      for (int i = 0; i < LANES; i++) begin
        if (desc_valid[i] && desc_ready[i]) begin
          desc_t taken_desc;
          taken_desc = desc_data[96 * i +: 96];
          void'(model.accept(i, taken_desc, cycle, lane_latency[i][0]));
          void'(lane_queue[i].pop_front());
          void'(lane_latency[i].pop_front());
          taken[i] = 1;
          accepted_now++;
        end
      end

      for (int p = 0; p < PORTS; p++) begin
        if (pull_valid[p] && pull_ready[p]) model.observe_pull(p, pull_t'(pull_data[60 * p +: 60]), cycle);
      end

      if (pay_tvalid && pay_tready) begin
        pay_taken = 1;
        model.beat_sent(payload_current, payload_beat, pay_tlast, cycle);
        payload_beat++;
        if (pay_tlast) payload_current = null;
      end

      if (egr_tvalid && egr_tready) model.egress_beat(egr_tdata, egr_tkeep, egr_tlast, egr_tuser, cycle);

      for (int q = 0; q < PARTITIONS; q++) begin
        if (cpl_valid[q] && cpl_ready[q]) model.observe_completion(q, cpl_t'(cpl_data[128 * q +: 128]), cycle);
      end

      model.tick(cycle);
      begin
        frx_descriptor ready;
        ready = model.take_payload();
        while (ready != null) begin
          payload_queue.push_back(ready);
          ready = model.take_payload();
        end
      end

      // no unknown on a control output once out of reset
      if ($isunknown({desc_ready, pay_tready, pull_valid, egr_tvalid, cpl_valid}))
        model.fail("unknown value on a valid or ready output");
      if (pull_valid != 0 && $isunknown(pull_data)) model.fail("unknown value on pull_data");
      if (cpl_valid != 0 && $isunknown(cpl_data)) model.fail("unknown value on cpl_data");
      if (egr_tvalid && $isunknown({egr_tlast, egr_tkeep, egr_tuser})) model.fail("unknown value on egress control");

      if (pull_valid == 0 && !egr_tvalid && cpl_valid == 0 && desc_valid == 0 && !pay_tvalid) quiet_cycles++;
      else quiet_cycles = 0;

      measure();
    end

    drive(taken, pay_taken);
  end

  always @(posedge clk) begin
    if (started && !core_in_reset) begin
      for (int q = 0; q < PARTITIONS; q++) begin
        if (cpl_valid[q] && cpl_ready[q]) begin
          cpl_t value;
          value = cpl_t'(cpl_data[128 * q +: 128]);
          if (value.status == STATUS_MISS_OCCUPIED) refused_fragments[2 * q + int'(value.subbank)] += 1 + longint'(value.merged);
        end
      end
    end
  end

  task automatic measure();
    bit all_offered;
    bit distinct;
    bit [7:0] ports;
    all_offered = desc_valid == 8'hFF;
    ports = '0;
    distinct = 1;
    for (int i = 0; i < LANES; i++) begin
      int port;
      port = port_of(desc_data[96 * i +: 48]);
      if (ports[port]) distinct = 0;
      ports[port] = 1;
    end
    if (measure_peak && all_offered && distinct) begin
      peak_cycles++;
      peak_accepted += accepted_now;
    end
    if (measure_sustained && all_offered) begin
      sustained_cycles++;
      sustained_accepted += accepted_now;
    end
    if (measure_ingress && pay_tvalid) begin
      ingress_cycles++;
      if (pay_tready) ingress_beats++;
    end
    if (measure_egress && egr_tready && complete_waiting()) begin
      egress_cycles++;
      if (egr_tvalid) egress_beats++;
    end
    if (measure_steady) begin
      steady_cycles++;
      steady_accepted += accepted_now;
    end
    if (span_open) begin
      if (egr_tready && span_opened < 0) span_opened = cycle;
      if (egr_tvalid && egr_tready) begin
        if (span_first < 0) span_first = cycle;
        span_last = cycle;
        span_beats++;
        if (span_beats == span_mark_beats) span_mark_cycle = cycle;
      end
    end
    if (measure_stalls && egr_tready && model.egress_expected.size() > 0) begin
      stall_ready_cycles++;
      if (egr_tvalid) stall_beats++;
      else stall_idle++;
    end
  endtask

  function automatic bit complete_waiting();
    foreach (model.egress_expected[i]) begin
      if (model.egress_expected[i].payload_pending == 0 && model.egress_expected[i].resolved_cycle + 32 <= cycle) return 1;
    end
    return 0;
  endfunction

  task automatic drive(bit taken [LANES], bit pay_taken);
    logic [7:0] next_valid;
    logic [767:0] next_data;
    next_valid = '0;
    next_data = desc_data;

    for (int i = 0; i < LANES; i++) begin
      bit holding;
      holding = desc_valid[i] && !taken[i] && !core_in_reset;
      if (core_in_reset && !core_release_next) begin
        if (cycle - core_reset_cycle >= 2) begin
          next_valid[i] = 1'b1;
          next_data[96 * i +: 96] = {random.next(), random.next()};
        end
      end else if (lane_queue[i].size() > 0 && (holding || random.chance(lane_offer_percent))) begin
        next_valid[i] = 1'b1;
        next_data[96 * i +: 96] = lane_queue[i][0];
      end
    end
    desc_valid <= next_valid;
    desc_data <= next_data;

    // payload, one packet at a time
    if (core_in_reset) begin
      pay_tvalid <= !core_release_next && cycle - core_reset_cycle >= 2;
      pay_tlast <= 1'b1;
      pay_tkeep <= '1;
    end else begin
      if (payload_current == null) begin
        int pick;
        pick = -1;
        for (int k = 0; k < payload_queue.size(); k++) begin
          bit held;
          held = 0;
          foreach (payload_hold[h]) if (payload_hold[h] == payload_queue[k].desc.key) held = 1;
          if (!held) begin
            pick = k;
            if (!payload_shuffle || random.chance(50)) break;
          end
        end
        if (pick >= 0) begin
          payload_current = payload_queue[pick];
          payload_queue.delete(pick);
          payload_beat = 0;
        end
      end
      if (payload_current != null && ((pay_tvalid && !pay_taken) || random.chance(payload_percent))) begin
        logic [511:0] data;
        logic [63:0] keep;
        int start;
        int length;
        start = int'(payload_current.desc.offset) * 8 + 64 * payload_beat;
        length = int'(payload_current.desc.length);
        for (int j = 0; j < 64; j++) begin
          bit kept;
          kept = 64 * payload_beat + j < length;
          if (payload_keep.exists(payload_current.handle)) kept = kept && payload_keep[payload_current.handle][j];
          if (kept) begin
            keep[j] = 1'b1;
            data[8 * j +: 8] = payload_byte(payload_current.desc.key, start + j);
          end else begin
            keep[j] = 1'b0;
            data[8 * j +: 8] = 8'hA5;
          end
        end
        pay_tvalid <= 1'b1;
        pay_tdata <= data;
        pay_tkeep <= keep;
        pay_tlast <= 64 * (payload_beat + 1) >= length;
        pay_tuser <= {payload_current.pull.partition, payload_current.pull.pages, payload_current.pull.offset};
      end else begin
        pay_tvalid <= 1'b0;
      end
    end

    for (int p = 0; p < PORTS; p++) pull_ready[p] <= !pull_hold[p] && random.chance(pull_ready_percent);
    egr_tready <= !egr_hold && random.chance(egr_ready_percent);
    for (int q = 0; q < PARTITIONS; q++) cpl_ready[q] <= !cpl_hold[q] && random.chance(cpl_ready_percent);
  endtask

  // axil_clk_out is clk divided by two, in every reset
  always @(posedge axil_clk_out) begin
    if (axil_rise_time >= 0 && $time - axil_rise_time != 2 * period_ps) begin
      model.now = cycle;
      model.fail($sformatf("axil_clk_out rose %0d ps after its previous rising edge, expected %0d ps",
                           $time - axil_rise_time, 2 * period_ps));
    end
    axil_rises++;
    axil_rise_time = $time;
  end

  always @(negedge axil_clk_out) begin
    if (core_in_reset) axil_edges_in_core_reset++;
  end

  // rising edges of axil_clk_out before the present time step, whichever order the clock events of this step take
  function automatic int axil_rises_before();
    return axil_rise_time == $time ? axil_rises - 1 : axil_rises;
  endfunction

  // the model follows TIMEOUT and PRESCALE from the raised write to its response
  function automatic void setting_raised(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    if (address == ADDRESS_TIMEOUT) model.setting_write(SETTING_TIMEOUT, data, strobe, cycle);
    if (address == ADDRESS_PRESCALE) model.setting_write(SETTING_PRESCALE, data, strobe, cycle);
  endfunction

  function automatic void setting_answered(logic [7:0] address);
    if (address == ADDRESS_TIMEOUT) model.setting_settle(SETTING_TIMEOUT, cycle);
    if (address == ADDRESS_PRESCALE) model.setting_settle(SETTING_PRESCALE, cycle);
  endfunction

  // The master drives and samples on the falling edge of axil_clk_out, where every AXI4-Lite output is settled; a
  // handshake seen there takes place on the next rising edge. Order 1 raises AW before W and order 2 W before AW,
  // neither waiting for a ready.
  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe, input int order,
                            output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit address_fires;
    bit data_fires;
    int wait_count;
    address_done = 0;
    data_done = 0;
    wait_count = 0;
    @(negedge axil_clk_out);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = order != 2;
    s_axil_wvalid = order != 1;
    setting_raised(address, data, strobe);
    while (!(address_done && data_done)) begin
      address_fires = s_axil_awvalid && s_axil_awready;
      data_fires = s_axil_wvalid && s_axil_wready;
      @(negedge axil_clk_out);
      wait_count++;
      if (address_fires) begin
        address_done = 1;
        s_axil_awvalid = 1'b0;
      end
      if (data_fires) begin
        data_done = 1;
        s_axil_wvalid = 1'b0;
      end
      if (wait_count == 2 && order == 1 && !data_done) s_axil_wvalid = 1'b1;
      if (wait_count == 2 && order == 2 && !address_done) s_axil_awvalid = 1'b1;
      if (wait_count > 200) begin
        model.fail($sformatf("AXI4-Lite write to %02h not accepted", address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        response = 2'b11;
        return;
      end
    end
    if (!axil_ready_high) begin
      repeat (random.below(4)) @(negedge axil_clk_out);
      s_axil_bready = 1'b1;
    end
    while (!(s_axil_bvalid && s_axil_bready) && wait_count < 400) begin
      @(negedge axil_clk_out);
      wait_count++;
    end
    if (!(s_axil_bvalid && s_axil_bready)) model.fail($sformatf("AXI4-Lite write to %02h got no response", address));
    else setting_answered(address);
    response = s_axil_bresp;
    @(negedge axil_clk_out);
    if (!axil_ready_high) s_axil_bready = 1'b0;
  endtask

  task automatic axil_read_now(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    int wait_count;
    wait_count = 0;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (!s_axil_arready && wait_count < 200) begin
      @(negedge axil_clk_out);
      wait_count++;
    end
    if (!s_axil_arready) model.fail($sformatf("AXI4-Lite read of %02h not accepted", address));
    @(negedge axil_clk_out);
    s_axil_arvalid = 1'b0;
    if (!axil_ready_high) begin
      repeat (random.below(4)) @(negedge axil_clk_out);
      s_axil_rready = 1'b1;
    end
    while (!(s_axil_rvalid && s_axil_rready) && wait_count < 400) begin
      @(negedge axil_clk_out);
      wait_count++;
    end
    if (!(s_axil_rvalid && s_axil_rready)) model.fail($sformatf("AXI4-Lite read of %02h got no data", address));
    data = s_axil_rdata;
    response = s_axil_rresp;
    @(negedge axil_clk_out);
    if (!axil_ready_high) s_axil_rready = 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge axil_clk_out);
    axil_read_now(address, data, response);
  endtask

  task automatic check_read(logic [7:0] address, logic [31:0] want, logic [31:0] mask, logic [1:0] want_response);
    logic [31:0] data;
    logic [1:0] response;
    axil_read(address, data, response);
    if (response !== want_response) model.fail($sformatf("read %02h answered %02b, expected %02b", address, response, want_response));
    if (want_response == RESPONSE_OKAY && ((data ^ want) & mask) != 0)
      model.fail($sformatf("read %02h gave %08h, expected %08h under mask %08h", address, data, want, mask));
  endtask

  task automatic check_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, int order, logic [1:0] want_response);
    logic [1:0] response;
    axil_write(address, data, strobe, order, response);
    if (response !== want_response) model.fail($sformatf("write %02h answered %02b, expected %02b", address, response, want_response));
  endtask

  task automatic write_timing(int timeout_ticks, int prescale_value);
    check_write(ADDRESS_TIMEOUT, 32'(timeout_ticks), 4'hF, 0, RESPONSE_OKAY);
    check_write(ADDRESS_PRESCALE, 32'(prescale_value), 4'hF, 0, RESPONSE_OKAY);
  endtask

  // counters against the model, at rest
  task automatic check_counters();
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] occupancy;
    check_read(ADDRESS_ACCEPTED, 32'(model.count_accepted), '1, RESPONSE_OKAY);
    check_read(ADDRESS_PULLS, 32'(model.count_pulls), '1, RESPONSE_OKAY);
    check_read(ADDRESS_COMPLETIONS, 32'(model.count_completions), '1, RESPONSE_OKAY);
    check_read(ADDRESS_EXCEPTIONS, 32'(model.count_exceptions), '1, RESPONSE_OKAY);
    axil_read(ADDRESS_MERGED, data, response);
    if (longint'(data) < model.count_merged_known || longint'(data) > model.count_merged_possible)
      model.fail($sformatf("MERGED reads %0d, the pulls allow %0d to %0d", data, model.count_merged_known, model.count_merged_possible));
    occupancy = '0;
    for (int q = 0; q < PARTITIONS; q++) occupancy[8 * q +: 4] = 4'(model.pages_held(q));
    check_read(ADDRESS_OCCUPANCY, occupancy, 32'h0F0F_0F0F, RESPONSE_OKAY);
  endtask

  function automatic int send(int lane, logic [47:0] key, fragment_t f, bit latency_check);
    desc_t desc;
    desc.key = key;
    desc.offset = f.offset;
    desc.length = f.length;
    desc.more = f.more;
    desc.strip = f.strip;
    desc.handle = 22'(next_handle);
    next_handle++;
    lane_queue[lane].push_back(desc);
    lane_latency[lane].push_back(latency_check);
    return int'(desc.handle);
  endfunction

  function automatic bit lanes_empty();
    for (int i = 0; i < LANES; i++) if (lane_queue[i].size() > 0) return 0;
    return 1;
  endfunction

  function automatic bit handle_done(int handle);
    if (!model.descriptors.exists(handle)) return 0;
    return model.descriptors[handle].processed;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic settle(int limit, string label);
    int waited;
    waited = 0;
    while (waited < limit) begin
      @(posedge clk);
      waited++;
      if (lanes_empty() && payload_queue.size() == 0 && payload_current == null && quiet_cycles >= 24) begin
        model.flush();
        if (model.outstanding() == 0) return;
      end
    end
    model.fail($sformatf("%s: block did not come to rest within %0d cycles", label, limit));
    model.flush();
    model.report_outstanding();
  endtask

  // called on a falling clk edge
  task automatic core_reset_start();
    rst_n = 1'b0;
    core_in_reset = 1;
    core_release_next = 0;
    core_reset_cycle = cycle;
    axil_edges_in_core_reset = 0;
    model.reset();
    for (int i = 0; i < LANES; i++) begin
      lane_queue[i].delete();
      lane_latency[i].delete();
    end
    payload_queue.delete();
    payload_current = null;
  endtask

  // the lanes stop driving garbage one edge before the pin rises
  task automatic core_reset_end();
    core_release_next = 1;
    @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_in_reset = 0;
    core_release_next = 0;
  endtask

  task automatic axil_reset_start();
    s_axil_aresetn = 1'b0;
    axil_in_reset = 1;
    axil_reset_cycle = cycle;
    axil_reset_rises = axil_rises;
    axil_reset_reported = 0;
    model.settings_reset(cycle);
  endtask

  task automatic axil_reset_end();
    s_axil_aresetn = 1'b1;
    axil_in_reset = 0;
    model.settings_reset_end(cycle);
  endtask

  task automatic core_reset(int length);
    @(negedge clk);
    core_reset_start();
    wait_cycles(length);
    core_reset_end();
    if (axil_edges_in_core_reset < length / 2 - 1)
      model.fail($sformatf("axil_clk_out gave %0d edges in %0d core cycles of core reset", axil_edges_in_core_reset, length + 1));
  endtask

  // both resets asserted together and held, while axil_clk_out keeps one rising edge in two core cycles
  task automatic joint_reset_hold(int length);
    int rises;
    @(negedge clk);
    rises = axil_rises;
    core_reset_start();
    axil_reset_start();
    wait_cycles(length);
    @(negedge clk);
    rises = axil_rises - rises;
    model.now = cycle;
    if (rises < length / 2 || rises > (length + 1) / 2)
      model.fail($sformatf("axil_clk_out gave %0d rising edges in %0d core cycles with both resets asserted, expected %0d",
                           rises, length, length / 2));
  endtask

  task automatic joint_reset(int length);
    joint_reset_hold(length);
    core_release_next = 1;
    @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axil_reset_end();
    core_in_reset = 0;
    core_release_next = 0;
  endtask

  // Release the core reset alone with a descriptor waiting on every lane, and check that all eight are offered in
  // the first cycle after it.
  task automatic release_core(int salt);
    lane_offer_percent = 100;
    for (int lane = 0; lane < LANES; lane++) begin
      frx_plan extra;
      extra = plan_of(lane, 12, salt + lane, 72 + 8 * lane, 3);
      void'(send(lane, extra.key, fragment(0, 72 + 8 * lane, 0, 3), 0));
    end
    core_reset_end();
    @(posedge clk);
    if (desc_valid != 8'hFF) model.fail("descriptors were not offered in the first cycle after the core reset");
  endtask

  task automatic axil_clock_runs(output bit running);
    int start;
    start = axil_rises;
    for (int waited = 0; waited < 16 && axil_rises == start; waited++) @(posedge clk);
    running = axil_rises != start;
    if (!running) model.fail("axil_clk_out has no edge 16 core cycles after a reset release");
  endtask

  // An access raised at once on a falling clk edge and held until it is taken. It returns in edges the number of
  // axil_clk_out rising edges from the call to the one at which ready was first seen high.
  task automatic axil_first_write(input logic [7:0] address, input logic [31:0] data, output logic [1:0] response,
                                  output int edges);
    bit running;
    bit address_done;
    bit data_done;
    int wait_count;
    int start;
    start = axil_rises;
    edges = -1;
    address_done = 0;
    data_done = 0;
    wait_count = 0;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    setting_raised(address, data, 4'hF);
    axil_clock_runs(running);
    if (!running) begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      response = 2'b11;
      return;
    end
    @(negedge axil_clk_out);
    while (!(address_done && data_done) && wait_count < 200) begin
      bit address_fires;
      bit data_fires;
      address_fires = s_axil_awvalid && s_axil_awready;
      data_fires = s_axil_wvalid && s_axil_wready;
      if ((address_fires || data_fires) && edges < 0) edges = axil_rises - start;
      @(negedge axil_clk_out);
      wait_count++;
      if (address_fires) begin
        address_done = 1;
        s_axil_awvalid = 1'b0;
      end
      if (data_fires) begin
        data_done = 1;
        s_axil_wvalid = 1'b0;
      end
    end
    if (!(address_done && data_done)) begin
      model.fail($sformatf("AXI4-Lite write to %02h raised with the reset release was not accepted", address));
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      response = 2'b11;
      return;
    end
    s_axil_bready = 1'b1;
    while (!(s_axil_bvalid && s_axil_bready) && wait_count < 400) begin
      @(negedge axil_clk_out);
      wait_count++;
    end
    if (!(s_axil_bvalid && s_axil_bready)) model.fail($sformatf("AXI4-Lite write to %02h got no response", address));
    else setting_answered(address);
    response = s_axil_bresp;
    @(negedge axil_clk_out);
    s_axil_bready = axil_ready_high;
  endtask

  task automatic axil_first_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                                 output int edges);
    bit running;
    int wait_count;
    int start;
    start = axil_rises;
    edges = -1;
    wait_count = 0;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    axil_clock_runs(running);
    if (!running) begin
      s_axil_arvalid = 1'b0;
      data = '0;
      response = 2'b11;
      return;
    end
    @(negedge axil_clk_out);
    while (!s_axil_arready && wait_count < 200) begin
      @(negedge axil_clk_out);
      wait_count++;
    end
    if (!s_axil_arready) begin
      model.fail($sformatf("AXI4-Lite read of %02h raised with the reset release was not accepted", address));
      s_axil_arvalid = 1'b0;
      data = '0;
      response = 2'b11;
      return;
    end
    edges = axil_rises - start;
    @(negedge axil_clk_out);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    while (!(s_axil_rvalid && s_axil_rready) && wait_count < 400) begin
      @(negedge axil_clk_out);
      wait_count++;
    end
    if (!(s_axil_rvalid && s_axil_rready)) model.fail($sformatf("AXI4-Lite read of %02h got no data", address));
    data = s_axil_rdata;
    response = s_axil_rresp;
    @(negedge axil_clk_out);
    s_axil_rready = axil_ready_high;
  endtask

  // a read taken while rready is low, so that rvalid stays high
  task automatic read_waiting(logic [7:0] address);
    int waited;
    @(negedge axil_clk_out);
    s_axil_rready = 1'b0;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    while (!s_axil_arready && waited < 200) begin
      @(negedge axil_clk_out);
      waited++;
    end
    @(negedge axil_clk_out);
    s_axil_arvalid = 1'b0;
    repeat (4) @(negedge axil_clk_out);
    if (!s_axil_rvalid) model.fail($sformatf("read of %02h left no rvalid waiting for rready", address));
  endtask

  // a write taken while bready is low, so that bvalid stays high
  task automatic write_waiting(logic [7:0] address, logic [31:0] data);
    int waited;
    @(negedge axil_clk_out);
    s_axil_bready = 1'b0;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    setting_raised(address, data, 4'hF);
    waited = 0;
    while (!(s_axil_awready && s_axil_wready) && waited < 200) begin
      @(negedge axil_clk_out);
      waited++;
    end
    @(negedge axil_clk_out);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    repeat (4) @(negedge axil_clk_out);
    if (!s_axil_bvalid) model.fail($sformatf("write to %02h left no bvalid waiting for bready", address));
  endtask

  // the access in flight was dropped by the reset, so no response may follow it
  task automatic expect_no_response(string label);
    bit seen;
    seen = 0;
    repeat (16) begin
      @(negedge axil_clk_out);
      if (!seen && (s_axil_bvalid || s_axil_rvalid)) begin
        model.fail($sformatf("%s: response after the reset (b %0b r %0b)", label, s_axil_bvalid, s_axil_rvalid));
        seen = 1;
      end
    end
    s_axil_bready = axil_ready_high;
    s_axil_rready = axil_ready_high;
  endtask

  task automatic finish_run();
    settle(6000, "end of run");
    model.flush();
    model.report_outstanding();
    $display("run %s: %0d cycles, %0d descriptors, %0d pulls, %0d completions (%0d ok, %0d timeouts), %0d egress packets, %0d errors",
             test_name, cycle, model.count_accepted, model.count_pulls, model.count_completions, model.count_ok,
             model.count_timeouts, model.count_egress_packets, model.errors);
    for (int status = 0; status < 9; status++) begin
      if (model.count_status[status] != 0) $display("  %s completions: %0d", status_name(status), model.count_status[status]);
    end
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  endtask

  // random traffic with a scoreboard
  task automatic run_random(int cycles, int max_active, int port_span, int entry_span, int error_percent,
                            int abandon_percent, int collide_permille);
    bit collide;
    frx_plan active [$];
    frx_plan abandoned [$];
    int budget [PARTITIONS];
    bit busy [PORTS][ENTRIES];
    longint release_at [$];
    int release_partition [$];
    int release_pages [$];
    for (int q = 0; q < PARTITIONS; q++) budget[q] = 0;
    for (int p = 0; p < PORTS; p++) for (int e = 0; e < ENTRIES; e++) busy[p][e] = 0;

    repeat (cycles) begin
      @(posedge clk);

      // retire plans whose datagram is gone
      for (int i = active.size() - 1; i >= 0; i--) begin
        frx_plan plan;
        bit processed;
        frx_datagram current;
        plan = active[i];
        if (plan.next < plan.fragments.size()) continue;
        processed = 1;
        foreach (plan.handles[h]) if (!handle_done(plan.handles[h])) processed = 0;
        if (!processed) continue;
        current = model.contexts[plan.port / 2][plan.port % 2][plan.entry];
        if (plan.collider) begin
          active.delete(i);
          continue;
        end
        if (plan.abandoned) begin
          if (current != null && current.key == plan.key) abandoned.push_back(plan);
          else busy[plan.port][plan.entry] = 0;
          active.delete(i);
          continue;
        end
        if (current != null && current.key == plan.key) continue;
        release_at.push_back(cycle + 128);
        release_partition.push_back(plan.port / 2);
        release_pages.push_back(plan.windows);
        busy[plan.port][plan.entry] = 0;
        active.delete(i);
      end
      while (release_at.size() > 0 && release_at[0] <= cycle) begin
        budget[release_partition[0]] -= release_pages[0];
        void'(release_at.pop_front());
        void'(release_partition.pop_front());
        void'(release_pages.pop_front());
      end

      // offers
      for (int lane = 0; lane < LANES; lane++) begin
        frx_plan plan;
        if (lane_queue[lane].size() > 0 || !random.chance(lane_offer_percent)) continue;
        collide = random.below(1000) < collide_permille;
        plan = null;
        if (active.size() > 0 && (active.size() >= max_active || random.chance(70))) begin
          int pick;
          pick = random.below(active.size());
          for (int k = 0; k < active.size(); k++) begin
            frx_plan candidate;
            candidate = active[(pick + k) % active.size()];
            if (candidate.next >= candidate.fragments.size()) continue;
            if (gate_blocked(candidate)) continue;
            plan = candidate;
            break;
          end
        end
        if (plan == null && active.size() < max_active) begin
          plan = new_random_plan(busy, budget, port_span, entry_span, error_percent, abandon_percent);
          if (plan == null && abandoned.size() > 0 && collide) begin
            frx_plan victim;
            victim = abandoned[random.below(abandoned.size())];
            plan = new();
            plan.collider = 1;
            plan.port = victim.port;
            plan.entry = victim.entry;
            plan.key = make_key(victim.port, victim.entry, random.range(1, 32'h7FFF_FFFF));
            plan.total = 0;
            plan.windows = 0;
            plan.fragments.push_back(fragment(0, 8 * random.range(1, 8), 1, random.below(64)));
          end
          if (plan != null) active.push_back(plan);
        end
        if (plan == null) continue;
        plan.handles.push_back(send(lane, plan.key, plan.fragments[plan.next], 0));
        plan.next++;

        // a second fragment of the datagram beside it, for the merge stage
        if (plan.next < plan.fragments.size() && !gate_blocked(plan) && random.chance(25)) begin
          for (int other = lane + 1; other < LANES; other++) begin
            if (lane_queue[other].size() == 0) begin
              plan.handles.push_back(send(other, plan.key, plan.fragments[plan.next], 0));
              plan.next++;
              break;
            end
          end
        end
      end
    end
  endtask

  // an error fragment goes first and alone, so that it meets a free entry
  function automatic bit gate_blocked(frx_plan plan);
    if (plan.gated && plan.next == 1) return !handle_done(plan.handles[0]);
    return 0;
  endfunction

  function automatic frx_plan new_random_plan(ref bit busy [PORTS][ENTRIES], ref int budget [PARTITIONS], input int port_span,
                                              input int entry_span, input int error_percent, input int abandon_percent);
    frx_plan plan;
    int port;
    int entry;
    int total;
    int strip;
    int pieces;
    int size_class;
    port = random.below(port_span);
    entry = random.below(entry_span);
    if (busy[port][entry]) return null;
    size_class = random.below(10);
    if (size_class < 5) total = random.range(1, 256);
    else if (size_class < 8) total = random.range(257, 1024);
    else total = random.range(1025, 2048);
    strip = random.below(64);
    if (strip >= total) strip = total - 1;
    if (random.chance(20)) strip = 0;
    plan = make_plan(random, port, entry, random.range(1, 32'h7FFF_FFFF), total, strip, random.range(1, 6), random.chance(60));
    if (budget[port / 2] + plan.windows > PAGES) return null;
    budget[port / 2] += plan.windows;
    busy[port][entry] = 1;

    if (random.chance(error_percent)) begin
      fragment_t bad;
      if (random.chance(50)) bad = fragment(8 * random.range(0, 100), 0, 1, random.below(64));
      else bad = fragment(8 * random.range(200, 255), random.range(500, 1200), random.chance(50), random.below(64));
      plan.fragments.push_front(bad);
      plan.gated = 1;
    end else if (plan.fragments.size() > 1 && random.chance(abandon_percent)) begin
      for (int i = 0; i < plan.fragments.size(); i++) begin
        if (plan.fragments[i].more) begin
          plan.fragments.delete(i);
          break;
        end
      end
      plan.abandoned = 1;
    end
    return plan;
  endfunction

  task automatic push_plan(frx_plan plan, int lane, bit spread, bit latency_check);
    foreach (plan.fragments[i]) begin
      int target;
      target = spread ? random.below(LANES) : lane;
      plan.handles.push_back(send(target, plan.key, plan.fragments[i], latency_check));
    end
  endtask

  function automatic frx_plan plan_of(int port, int entry, int salt, int total, int strip);
    frx_plan plan;
    plan = new();
    plan.port = port;
    plan.entry = entry;
    plan.key = make_key(port, entry, salt);
    plan.total = total;
    plan.strip = strip;
    plan.windows = windows_of(total);
    return plan;
  endfunction

  task automatic wait_handle(int handle, int limit);
    int waited;
    waited = 0;
    while (!handle_done(handle) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!handle_done(handle)) model.fail($sformatf("handle %0d was not pulled within %0d cycles", handle, limit));
  endtask

  // one fragment alone into a block at rest
  task automatic single(int lane, frx_plan plan, fragment_t f);
    plan.handles.push_back(send(lane, plan.key, f, 1));
    settle(3000, $sformatf("key %012h offset %0d", plan.key, f.offset));
  endtask

  task automatic expect_status_count(int status, longint prior, int more, string label);
    if (model.count_status[status] != prior + more)
      model.fail($sformatf("%s: %0d %s completions, expected %0d", label, model.count_status[status] - prior, status_name(status), more));
  endtask

  task automatic expect_merged(logic [31:0] prior, int more, string label);
    logic [31:0] data;
    logic [1:0] response;
    axil_read(ADDRESS_MERGED, data, response);
    if (data != prior + 32'(more)) model.fail($sformatf("%s: MERGED rose by %0d, expected %0d", label, data - prior, more));
  endtask

  task automatic read_value(logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
  endtask

  task automatic print_figure(string name, longint amount, longint cycles, real target, longint least_cycles);
    real value;
    value = cycles > 0 ? real'(amount) / real'(cycles) : 0.0;
    $display("FIGURE %s %0.3f", name, value);
    $display("measured %s over %0d cycles (%0d events)", name, cycles, amount);
    if (cycles < least_cycles) model.fail($sformatf("%s measured over %0d cycles, fewer than %0d", name, cycles, least_cycles));
    if (target > 0.0 && value < target) model.fail($sformatf("%s is %0.3f, below its target %0.1f", name, value, target));
  endtask

  // +test takes one name or several joined by commas, run in that order
  function automatic void split_tests(string text);
    int first;
    first = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == 8'h2C) begin
        if (i > first) test_list.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
    end
    if (test_list.size() == 0) test_list.push_back("random");
  endfunction

  task automatic run_test();
    foreach (test_list[i]) begin
      test_start = cycle;
      watchdog_cycles = 60000;
      if (i > 0) random = new(longint'(seed) * 1000003 + test_list[i].len());
      case (test_list[i])
        "workload": test_workload();
        "windows": test_windows();
        "forwarding": test_forwarding();
        "reuse": test_reuse();
        "coverage": test_coverage();
        "exhaustion": test_exhaustion();
        "resets": test_resets();
        "strips": test_strips();
        "backpressure": test_backpressure();
        "registers": test_registers();
        "random": test_random();
        "posted_duplicate": test_posted_duplicate();
        "hole": test_hole();
        "excepted_handle": test_excepted_handle();
        "handle_fill": test_handle_fill();
        "completion_storm": test_completion_storm();
        "reset_order": test_reset_order();
        "partial_word": test_partial_word();
        "egress_rate": test_egress_rate();
        default: begin
          model.fail($sformatf("unknown test %s", test_list[i]));
        end
      endcase
    end
  endtask

  // throughput figures and power activity
  task automatic test_workload();
    watchdog_cycles = 40000;
    wait_cycles(300);
    phase_peak();
    phase_sustained();
    phase_egress();
    phase_steady();
    settle(6000, "workload");
    check_counters();
    print_figure("peak_descriptors_per_cycle", peak_accepted, peak_cycles, 8.0, 32);
    print_figure("sustained_descriptors_per_cycle", sustained_accepted, sustained_cycles, 4.0, 512);
    print_figure("ingress_beats_per_cycle", ingress_beats, ingress_cycles, 1.0, 1024);
    print_figure("egress_beats_per_cycle", egress_beats, egress_cycles, 1.0, 1024);
    print_figure("steady_descriptors_per_cycle", steady_accepted, steady_cycles, 0.0, 512);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // eight datagrams, one per sub-bank port, and each lane steps through the ports
  task automatic phase_peak();
    frx_plan plans [PORTS];
    for (int port = 0; port < PORTS; port++) begin
      frx_plan plan;
      plan = plan_of(port, 10 + port, 100 + port, 512, port + 1);
      for (int k = 0; k < 64; k++) plan.fragments.push_back(fragment(8 * k, 8, k != 63, k == 0 ? port + 1 : 0));
      plans[port] = plan;
    end
    for (int k = 0; k < 64; k++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int port;
        port = (lane + k) % PORTS;
        void'(send(lane, plans[port].key, plans[port].fragments[k], 0));
      end
    end
    measure_peak = 1;
    while (!lanes_empty()) @(posedge clk);
    measure_peak = 0;
    settle(4000, "peak");
  endtask

  // 32 open 512-byte datagrams in 8-byte fragments, all lanes busy
  task automatic phase_sustained();
    for (int generation = 0; generation < 3 && sustained_cycles < 512; generation++) begin
      frx_plan plans [$];
      logic [47:0] keys [$];
      fragment_t fragments [$];
      int position;
      for (int port = 0; port < PORTS; port++) begin
        for (int j = 0; j < 4; j++) begin
          frx_plan plan;
          plan = plan_of(port, 20 + 8 * generation + j, 1000 * generation + 10 * port + j, 512, random.range(1, 63));
          for (int k = 0; k < 64; k++) plan.fragments.push_back(fragment(8 * k, 8, k != 63, k == 0 ? plan.strip : random.below(64)));
          plans.push_back(plan);
        end
      end
      for (int round = 0; round < 64; round++) begin
        int order [32];
        for (int i = 0; i < 32; i++) order[i] = i;
        for (int i = 31; i > 0; i--) begin
          int j;
          int swap;
          j = random.below(i + 1);
          swap = order[i];
          order[i] = order[j];
          order[j] = swap;
        end
        for (int i = 0; i < 32; i++) begin
          keys.push_back(plans[order[i]].key);
          fragments.push_back(plans[order[i]].fragments[round]);
        end
      end
      position = 0;
      foreach (keys[i]) begin
        void'(send(position % LANES, keys[i], fragments[i], 0));
        position++;
      end
      measure_sustained = 1;
      measure_ingress = 1;
      @(posedge clk);
      @(posedge clk);
      while (desc_valid == 8'hFF) @(posedge clk);
      measure_sustained = 0;
      while (!lanes_empty()) @(posedge clk);
      settle(8000, "sustained");
      measure_ingress = 0;
    end
  endtask

  // complete datagrams of mixed lengths and strips wait while egr_tready is high
  task automatic phase_egress();
    frx_plan active [$];
    int budget [PARTITIONS];
    bit busy [PORTS][ENTRIES];
    int spent;
    bit filled;
    drain_pages(16'h0100, "egress");
    for (int q = 0; q < PARTITIONS; q++) budget[q] = 0;
    for (int p = 0; p < PORTS; p++) for (int e = 0; e < ENTRIES; e++) busy[p][e] = 0;
    egr_hold = 1;
    filled = 0;
    spent = 0;
    while (spent < 6000 && egress_cycles < 1100) begin
      @(posedge clk);
      spent++;

      for (int i = active.size() - 1; i >= 0; i--) begin
        frx_plan plan;
        frx_descriptor d;
        if (!handle_done(active[i].handles[0])) continue;
        plan = active[i];
        d = model.descriptors[plan.handles[0]];
        if (d.datagram != null && d.datagram.state != DATAGRAM_DONE && d.datagram.state != DATAGRAM_DEAD) continue;
        budget[plan.port / 2] -= plan.windows;
        busy[plan.port][plan.entry] = 0;
        active.delete(i);
      end

      for (int lane = 0; lane < LANES; lane++) begin
        frx_plan plan;
        int port;
        int entry;
        int total;
        int strip;
        if (lane_queue[lane].size() > 0) continue;
        port = random.below(PORTS);
        entry = 40 + random.below(40);
        if (busy[port][entry]) continue;
        strip = random.range(1, 63);
        total = 64 * random.range(8, 31) + random.range(0, 63);
        if (total % 64 != 0 && total % 64 <= strip) total = total - total % 64;
        if (budget[port / 2] + windows_of(total) > PAGES) continue;
        plan = plan_of(port, entry, random.range(1, 32'h7FFF_FFFF), total, strip);
        plan.fragments.push_back(fragment(0, total, 0, strip));
        plan.handles.push_back(send(lane, plan.key, plan.fragments[0], 0));
        budget[port / 2] += plan.windows;
        busy[port][entry] = 1;
        active.push_back(plan);
      end

      // let the pool fill prior the egress opens
      if (!filled && spent > 600) begin
        filled = 1;
        egr_hold = 0;
        measure_egress = 1;
      end
    end
    measure_egress = 0;
    egr_hold = 0;
    while (!lanes_empty()) @(posedge clk);
    settle(6000, "egress");
    egress_shapes();
  endtask

  // The shapes that cost egress cycles join the figure, each counted from the cycle egr_tready is high with a
  // complete datagram waiting to its last beat. TIMEOUT is raised so that no sweep ends a datagram held back, but
  // only once the sweep has ended what earlier traffic left open.
  task automatic egress_shapes();
    int beats;
    int cycles;
    int lead;
    int short_cycles;
    drain_pages(16'hFFFF, "egress shapes");

    held_shape(79, 15, '{0, 4, 2, 6, 1, 5, 3, 7}, 100, 1400, 1, "carry rows", beats, cycles, lead);
    egress_beats += beats;
    egress_cycles += cycles;
    held_shape(72, 8, '{0, 1, 2, 3, 4, 5, 6, 7}, 104, 1440, 0, "restart", beats, cycles, lead);
    egress_beats += beats;
    egress_cycles += cycles;
    one_partition(0, 108, 1480, 64, 0, 0, "one partition", beats, cycles, short_cycles);
    egress_beats += beats;
    egress_cycles += cycles;
    behind_head(112, 1500, 64, 0, "behind a held head", beats, cycles);
    egress_beats += beats;
    egress_cycles += cycles;
    held_shape(79, 15, '{0, 1}, 120, 1520, 0, "held carry rows of partition 0", beats, cycles, lead);
    egress_beats += beats;
    egress_cycles += cycles;
    held_shape(79, 15, '{0, 1, 2, 3, 4, 5, 6, 7}, 124, 1560, 0, "carry rows in sub-bank order", beats, cycles, lead);
    egress_beats += beats;
    egress_cycles += cycles;
    stalled_mix(1000, 1500);
    egress_beats += stall_beats;
    egress_cycles += stall_ready_cycles;

    check_write(ADDRESS_TIMEOUT, 32'h0000_0100, 4'hF, 0, RESPONSE_OKAY);
  endtask

  // the last beat's bytes end in one more row than its first word's, so the datagram reads one row more than it sends
  function automatic bit carry_row(int total, int strip);
    return ((total - 1) / 8 - strip / 8) / 8 > (total - 1 - strip) / 64;
  endfunction

  // open the held egress and count from the first cycle egr_tready is high to the last of the expected beats
  task automatic open_span(int expected, string label, output int beats, output int cycles, output int lead);
    int waited;
    span_opened = -1;
    span_first = -1;
    span_last = -1;
    span_beats = 0;
    span_open = 1;
    egr_hold = 0;
    waited = 0;
    while (span_beats < expected && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    @(posedge clk);
    span_open = 0;
    beats = span_beats;
    cycles = span_first < 0 ? 0 : int'(span_last - span_opened + 1);
    lead = span_first < 0 ? 0 : int'(span_first - span_opened);
    $display("egress %s: %0d beats in %0d cycles, first beat %0d cycles after egr_tready rose", label, beats, cycles, lead);
    if (beats != expected) model.fail($sformatf("egress %s: %0d beats, expected %0d", label, beats, expected));
  endtask

  // Four rounds of datagrams of one shape, one on each port of the order in turn, every one complete while the
  // egress is held. All of a round go in one cycle, so the payload lands in port order. With alternate set they go
  // one every two cycles, so the payload lands in the given order, which then alternates the SRAM groups.
  task automatic held_shape(int total, int strip, int order [$], int entry, int salt, bit alternate, string label,
                            output int beats, output int cycles, output int lead);
    frx_plan plans [$];
    wait_pages_free(2000, label);
    egr_hold = 1;
    for (int k = 0; k < 4; k++) begin
      foreach (order[i]) begin
        frx_plan plan;
        int port;
        port = order[i];
        plan = plan_of(port, entry + k, salt + 8 * k + port, total, strip);
        plan.handles.push_back(send(port, plan.key, fragment(0, total, 0, strip), 0));
        plans.push_back(plan);
        if (alternate) wait_cycles(2);
      end
    end
    foreach (plans[i]) wait_resolved(plans[i], 2000, label);

    // payload goes out in pull order
    if (alternate) begin
      for (int i = 1; i < plans.size(); i++) begin
        if (model.descriptors[plans[i].handles[0]].pull_cycle <= model.descriptors[plans[i - 1].handles[0]].pull_cycle)
          model.fail($sformatf("%s: handle %0d pulled before or with handle %0d, so the groups do not alternate", label,
                               plans[i].handles[0], plans[i - 1].handles[0]));
      end
    end
    wait_cycles(100);
    open_span(plans.size() * ((total - strip + 63) / 64), label, beats, cycles, lead);
    settle(3000, label);
  endtask

  // A 2,048-byte datagram of partition 1 leaves with egr_tready high. Eight short datagrams of partition 0 are
  // accepted with it, and their payload is held until its first beat, so they land while it leaves and follow it
  // with no beat held in the egress. The cycles of the short ones alone are counted from the first of them. For
  // group 1 the long datagram is of partition 2 and the short ones of partition 3. A head_wait holds the first
  // short one's payload that many cycles longer.
  task automatic one_partition(int group, int entry, int salt, int total, int strip, int head_wait, string label,
                               output int beats, output int cycles, output int short_cycles);
    frx_plan long_plan;
    frx_plan plans [$];
    int long_port;
    int waited;
    int expected;
    expected = 32 + 8 * ((total - strip + 63) / 64);
    wait_pages_free(2000, label);
    egr_hold = 0;
    span_opened = -1;
    span_first = -1;
    span_last = -1;
    span_beats = 0;
    span_mark_beats = 33;
    span_mark_cycle = -1;
    span_open = 1;
    long_port = group == 0 ? 2 : 4;
    long_plan = plan_of(long_port, entry, salt, 2048, 0);
    long_plan.handles.push_back(send(long_port, long_plan.key, fragment(0, 1024, 1, 0), 0));
    long_plan.handles.push_back(send(long_port, long_plan.key, fragment(1024, 1024, 0, 0), 0));
    for (int k = 0; k < 4; k++) begin
      for (int subbank = 0; subbank < SUBBANKS; subbank++) begin
        frx_plan plan;
        int port;
        port = group == 0 ? subbank : 6 + subbank;
        plan = plan_of(port, entry + k, salt + 1 + 2 * k + subbank, total, strip);
        payload_hold.push_back(plan.key);
        plan.handles.push_back(send(port, plan.key, fragment(0, total, 0, strip), 0));
        plans.push_back(plan);
      end
    end

    waited = 0;
    while (span_beats == 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    payload_hold.delete();
    if (head_wait > 0) begin
      payload_hold.push_back(plans[0].key);
      wait_cycles(head_wait);
      payload_hold.delete();
    end
    while (span_beats < expected && waited < 2400) begin
      @(posedge clk);
      waited++;
    end
    @(posedge clk);
    span_open = 0;
    beats = span_beats;
    cycles = span_first < 0 ? 0 : int'(span_last - span_first + 1);
    short_cycles = span_mark_cycle < 0 ? 0 : int'(span_last - span_mark_cycle + 1);
    $display("egress %s: %0d beats in %0d cycles, the short datagrams' %0d in %0d", label, beats, cycles, beats - 32, short_cycles);
    if (beats != expected) model.fail($sformatf("egress %s: %0d beats, expected %0d", label, beats, expected));
    settle(3000, label);
  endtask

  // seven datagrams of partition 0 behind a held head
  task automatic behind_head(int entry, int salt, int total, int strip, string label, output int beats, output int cycles);
    frx_plan head;
    frx_plan plans [$];
    int ports [7] = '{1, 0, 1, 0, 1, 0, 1};
    int expected;
    int early;
    int waited;
    expected = 8 * ((total - strip + 63) / 64);
    wait_pages_free(2000, label);
    egr_hold = 0;
    span_opened = -1;
    span_first = -1;
    span_last = -1;
    span_beats = 0;
    span_open = 1;
    head = plan_of(0, entry, salt, total, strip);
    payload_hold.push_back(head.key);
    head.handles.push_back(send(0, head.key, fragment(0, total, 0, strip), 0));
    wait_cycles(20);
    foreach (ports[i]) begin
      frx_plan plan;
      plan = plan_of(ports[i], entry + 1 + i, salt + 1 + i, total, strip);
      plan.handles.push_back(send(1 + i, plan.key, fragment(0, total, 0, strip), 0));
      plans.push_back(plan);
    end
    foreach (plans[i]) wait_resolved(plans[i], 2000, label);
    wait_cycles(60);

    // counted from the head's first beat, since the head has only just landed
    early = span_beats;
    payload_hold.delete();
    waited = 0;
    while (span_beats < expected && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    @(posedge clk);
    span_open = 0;
    beats = span_beats;
    cycles = span_first < 0 ? 0 : int'(span_last - span_first + 1);
    $display("egress %s: %0d beats in %0d cycles from the head's first beat", label, beats, cycles);
    if (early != 0) model.fail($sformatf("egress %s: %0d beats before the head's payload was returned", label, early));
    if (beats != expected) model.fail($sformatf("egress %s: %0d beats, expected %0d", label, beats, expected));
    settle(3000, label);
  endtask

  // Complete datagrams of 64 to 512 bytes on every port wait while egr_tready goes low and high in runs of random
  // length. Their last beats end in their own rows, so no datagram reads a row more than it sends. The pool is
  // filled before the egress first opens, so no cycle counted waits on a datagram that has only just landed.
  task automatic stalled_mix(int fill, int span);
    frx_plan active [$];
    int budget [PARTITIONS];
    bit busy [PORTS][ENTRIES];
    int run;
    bit sending;
    for (int q = 0; q < PARTITIONS; q++) budget[q] = 0;
    for (int p = 0; p < PORTS; p++) for (int e = 0; e < ENTRIES; e++) busy[p][e] = 0;
    wait_pages_free(2000, "stalled egress");
    stall_ready_cycles = 0;
    stall_beats = 0;
    stall_idle = 0;
    egr_hold = 1;
    run = 0;
    sending = 1;
    for (int spent = 0; sending || active.size() > 0; spent++) begin
      @(posedge clk);
      if (spent == fill) measure_stalls = 1;
      if (spent == fill + span) sending = 0;
      if (spent > fill + span + 4000) begin
        model.fail("stalled egress: datagrams still waiting 4,000 cycles after the last was offered");
        break;
      end

      for (int i = active.size() - 1; i >= 0; i--) begin
        frx_plan plan;
        frx_descriptor d;
        if (!handle_done(active[i].handles[0])) continue;
        plan = active[i];
        d = model.descriptors[plan.handles[0]];
        if (d.datagram != null && d.datagram.state != DATAGRAM_DONE && d.datagram.state != DATAGRAM_DEAD) continue;
        budget[plan.port / 2]--;
        busy[plan.port][plan.entry] = 0;
        active.delete(i);
      end

      for (int lane = 0; sending && lane < LANES; lane++) begin
        frx_plan plan;
        int port;
        int entry;
        int total;
        int strip;
        if (lane_queue[lane].size() > 0) continue;
        port = random.below(PORTS);
        entry = 40 + random.below(40);
        if (busy[port][entry] || budget[port / 2] >= PAGES) continue;
        total = random.range(64, 512);
        strip = random.below(64);
        if (carry_row(total, strip)) strip = strip - strip % 8;
        plan = plan_of(port, entry, random.range(1, 32'h7FFF_FFFF), total, strip);
        plan.fragments.push_back(fragment(0, total, 0, strip));
        plan.handles.push_back(send(lane, plan.key, plan.fragments[0], 0));
        budget[port / 2]++;
        busy[port][entry] = 1;
        active.push_back(plan);
      end

      // egr_tready low for 1 to 8 cycles, then high for 1 to 16
      if (spent >= fill) begin
        run--;
        if (run <= 0) begin
          egr_hold = !egr_hold;
          run = egr_hold ? random.range(1, 8) : random.range(1, 16);
        end
      end
    end
    measure_stalls = 0;
    egr_hold = 0;
    $display("stalled egress: %0d beats in %0d cycles with egr_tready high and complete datagrams waiting, %0d idle",
             stall_beats, stall_ready_cycles, stall_idle);
    settle(4000, "stalled egress");
  endtask

  // single 64-byte datagrams, as fast as pages come back
  task automatic phase_steady();
    frx_plan active [$];
    int budget [PARTITIONS];
    bit busy [PORTS][ENTRIES];
    for (int q = 0; q < PARTITIONS; q++) budget[q] = 0;
    for (int p = 0; p < PORTS; p++) for (int e = 0; e < ENTRIES; e++) busy[p][e] = 0;
    for (int spent = 0; spent < 128 + 520; spent++) begin
      @(posedge clk);
      if (spent == 128) measure_steady = 1;
      for (int i = active.size() - 1; i >= 0; i--) begin
        frx_plan plan;
        frx_descriptor d;
        if (!handle_done(active[i].handles[0])) continue;
        plan = active[i];
        d = model.descriptors[plan.handles[0]];
        if (d.datagram != null && d.datagram.state != DATAGRAM_DONE && d.datagram.state != DATAGRAM_DEAD) continue;
        budget[plan.port / 2]--;
        busy[plan.port][plan.entry] = 0;
        active.delete(i);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        frx_plan plan;
        int port;
        int entry;
        if (lane_queue[lane].size() > 0) continue;
        port = random.below(PORTS);
        entry = random.below(ENTRIES);
        if (busy[port][entry] || budget[port / 2] >= PAGES) continue;
        plan = plan_of(port, entry, random.range(1, 32'h7FFF_FFFF), 64, random.below(64));
        plan.fragments.push_back(fragment(0, 64, 0, plan.strip));
        plan.handles.push_back(send(lane, plan.key, plan.fragments[0], 0));
        budget[port / 2]++;
        busy[port][entry] = 1;
        active.push_back(plan);
      end
    end
    measure_steady = 0;
    while (!lanes_empty()) @(posedge clk);
    settle(4000, "steady");
  endtask

  // fragments over one to four windows, merges, and the end of the datagram
  task automatic test_windows();
    frx_plan plan;
    logic [31:0] merged;
    longint prior;
    watchdog_cycles = 30000;
    wait_cycles(300);

    plan = plan_of(0, 1, 11, 300, 5);
    single(0, plan, fragment(0, 300, 0, 5));
    plan = plan_of(1, 2, 12, 1000, 7);
    single(1, plan, fragment(0, 1000, 0, 7));
    plan = plan_of(2, 3, 13, 2000, 9);
    single(2, plan, fragment(0, 1480, 1, 9));
    single(3, plan, fragment(1480, 520, 0, 0));
    plan = plan_of(3, 4, 14, 2048, 3);
    single(4, plan, fragment(448, 1600, 0, 0));
    single(5, plan, fragment(0, 448, 1, 3));
    prior = model.count_ok;
    for (int port = 0; port < PORTS; port++) begin
      plan = plan_of(port, 9, 20 + port, 64 * port + 40, port);
      plan.handles.push_back(send(7 - port, plan.key, fragment(0, 64 * port + 40, 0, port), 1));
    end
    settle(3000, "eight sub-banks");
    if (model.count_ok != prior + 8) model.fail($sformatf("eight sub-banks: %0d datagrams delivered, expected 8", model.count_ok - prior));

    // two lanes of one datagram in one cycle
    read_value(ADDRESS_MERGED, merged);
    plan = plan_of(4, 5, 15, 1024, 12);
    void'(send(2, plan.key, fragment(0, 512, 1, 12), 1));
    void'(send(5, plan.key, fragment(512, 512, 0, 0), 1));
    settle(3000, "two lanes");
    expect_merged(merged, 1, "two lanes");

    // three lanes: two join and the third waits
    read_value(ADDRESS_MERGED, merged);
    plan = plan_of(5, 6, 16, 24, 2);
    void'(send(1, plan.key, fragment(0, 8, 1, 2), 0));
    void'(send(4, plan.key, fragment(8, 8, 1, 0), 0));
    void'(send(6, plan.key, fragment(16, 8, 0, 0), 0));
    settle(3000, "three lanes");
    expect_merged(merged, 1, "three lanes");

    // a merged request whose second fragment ends past 2 KB is rejected whole
    read_value(ADDRESS_MERGED, merged);
    prior = model.count_status[STATUS_PAST_END];
    plan = plan_of(6, 7, 17, 128, 0);
    void'(send(0, plan.key, fragment(0, 64, 1, 0), 0));
    void'(send(3, plan.key, fragment(8 * 255, 16, 1, 0), 0));
    settle(3000, "merged past end");
    expect_merged(merged, 1, "merged past end");
    expect_status_count(STATUS_PAST_END, prior, 1, "merged past end");

    // past 2 KB on a free entry and on an open datagram
    prior = model.count_status[STATUS_PAST_END];
    plan = plan_of(7, 8, 18, 64, 0);
    single(7, plan, fragment(8 * 255, 16, 1, 0));
    plan = plan_of(7, 9, 19, 2048, 0);
    single(6, plan, fragment(0, 64, 1, 0));
    single(6, plan, fragment(8 * 250, 100, 0, 0));
    expect_status_count(STATUS_PAST_END, prior, 2, "past end");

    // two merged fragments that need a page each
    read_value(ADDRESS_MERGED, merged);
    plan = plan_of(1, 10, 21, 2048, 4);
    void'(send(0, plan.key, fragment(0, 1024, 1, 4), 1));
    void'(send(3, plan.key, fragment(1024, 1024, 0, 0), 1));
    settle(3000, "merged pages");
    expect_merged(merged, 1, "merged pages");
    window_pages();
    check_counters();
  endtask

  // Four-window datagrams whose fragments arrive one window at a time, starting from each window in turn, so that
  // every page of a sub-bank serves every window. All four partitions run side by side.
  task automatic window_pages();
    longint ok;
    ok = model.count_ok;
    for (int subbank = 0; subbank < SUBBANKS; subbank++) begin
      for (int first = 0; first < WINDOWS; first++) begin
        frx_plan plans [PARTITIONS];
        for (int q = 0; q < PARTITIONS; q++) plans[q] = plan_of(2 * q + subbank, 24 + first, 700 + 10 * q + 4 * subbank + first, 2048, 0);
        for (int step = 0; step < WINDOWS; step++) begin
          int window;
          window = (first + step) % WINDOWS;
          for (int q = 0; q < PARTITIONS; q++) void'(send(2 * q, plans[q].key, fragment(512 * window, 512, window != WINDOWS - 1, 0), 0));
          settle(3000, $sformatf("window %0d of the datagrams from window %0d", window, first));
        end
      end
    end
    if (model.count_ok != ok + 2 * WINDOWS * PARTITIONS)
      model.fail($sformatf("window pages: %0d datagrams delivered, expected %0d", model.count_ok - ok, 2 * WINDOWS * PARTITIONS));
  endtask

  task automatic spaced_datagram(int gap);
    frx_plan plan;
    plan = plan_of(gap - 1, 30, 200 + gap, 8 * 24, gap);
    for (int k = 0; k < 24; k++) begin
      void'(send(gap, plan.key, fragment(8 * k, 8, k != 23, k == 0 ? gap : 0), 0));
      wait_cycles(gap);
    end
  endtask

  // last fragment first, two lanes taking turns
  task automatic alternating_datagram();
    frx_plan plan;
    plan = plan_of(4, 31, 210, 8 * 32, 9);
    for (int k = 0; k < 32; k++) begin
      void'(send(k % 2, plan.key, fragment(8 * (31 - k), 8, k != 0, k == 31 ? 9 : 0), 0));
      @(posedge clk);
    end
  endtask

  // updates to one entry one to four cycles apart
  task automatic test_forwarding();
    watchdog_cycles = 30000;
    wait_cycles(300);
    fork
      spaced_datagram(1);
      spaced_datagram(2);
      spaced_datagram(3);
      spaced_datagram(4);
      alternating_datagram();
    join
    settle(4000, "spacing");
    if (model.count_ok != 5) model.fail($sformatf("spacing: %0d datagrams delivered, expected 5", model.count_ok));

    // two entries of one sub-bank interleaved
    begin
      frx_plan first;
      frx_plan second;
      first = plan_of(5, 32, 220, 8 * 16, 1);
      second = plan_of(5, 33, 221, 8 * 16, 2);
      for (int k = 0; k < 16; k++) begin
        void'(send(2, first.key, fragment(8 * k, 8, k != 15, k == 0 ? 1 : 0), 0));
        void'(send(3, second.key, fragment(8 * k, 8, k != 15, k == 0 ? 2 : 0), 0));
        wait_cycles(1 + k % 3);
      end
    end
    settle(4000, "interleaved");

    lane_offer_percent = 70;
    run_random(3500, 6, 2, 2, 4, 0, 0);
    lane_offer_percent = 100;
    settle(6000, "few keys");
    check_counters();
  endtask

  // an aborted datagram's pages with payload held back
  task automatic test_reuse();
    frx_plan victim;
    frx_plan holders [6];
    int holder_handles [6];
    frx_plan late;
    int late_handles [2];
    frx_plan big [2];
    longint no_pages;
    longint ok;
    int port;
    watchdog_cycles = 30000;
    wait_cycles(300);

    victim = plan_of(0, 40, 41, 1024, 0);
    payload_hold.push_back(victim.key);
    victim.handles.push_back(send(0, victim.key, fragment(0, 512, 1, 0), 0));
    victim.handles.push_back(send(0, victim.key, fragment(512, 512, 1, 0), 0));
    wait_handle(victim.handles[1], 500);
    victim.handles.push_back(send(0, victim.key, fragment(8 * 250, 100, 0, 0), 0));
    wait_handle(victim.handles[2], 500);
    wait_cycles(20);

    // Six open datagrams take every page that is not draining. Handles of plans kept in an array are held in
    // plain arrays, because Verilator 5.046 records wrong values when push_back reaches a plan through an array.
    for (int i = 0; i < 6; i++) begin
      holders[i] = plan_of(i % 2, 41 + i, 50 + i, 512, i + 1);
      holder_handles[i] = send(i, holders[i].key, fragment(0, 256, 1, i + 1), 0);
    end
    for (int i = 0; i < 6; i++) wait_handle(holder_handles[i], 500);
    wait_cycles(60);
    no_pages = model.count_status[STATUS_NO_PAGES];
    for (int i = 0; i < 2; i++) begin
      late = plan_of(i, 50 + i, 60 + i, 512, 0);
      late_handles[i] = send(6 + i, late.key, fragment(0, 256, 1, 0), 0);
    end
    for (int i = 0; i < 2; i++) wait_handle(late_handles[i], 500);
    wait_cycles(100);
    expect_status_count(STATUS_NO_PAGES, no_pages, 2, "pages held by a draining datagram");

    // the late payload lands in the old pages only
    payload_hold.delete();
    wait_cycles(200);
    ok = model.count_ok;
    for (int i = 0; i < 6; i++) void'(send(i, holders[i].key, fragment(256, 256, 0, 0), 0));
    settle(4000, "holders");
    if (model.count_ok != ok + 6) model.fail($sformatf("holders: %0d datagrams delivered, expected 6", model.count_ok - ok));

    // the whole pool again
    no_pages = model.count_status[STATUS_NO_PAGES];
    ok = model.count_ok;
    for (int i = 0; i < 2; i++) begin
      big[i] = plan_of(i, 60 + i, 70 + i, 2048, 10 + i);
      void'(send(2 * i, big[i].key, fragment(0, 1024, 1, 10 + i), 0));
      void'(send(2 * i + 1, big[i].key, fragment(1024, 1024, 0, 0), 0));
    end
    settle(4000, "whole pool");
    expect_status_count(STATUS_NO_PAGES, no_pages, 0, "whole pool");
    if (model.count_ok != ok + 2) model.fail($sformatf("whole pool: %0d datagrams delivered, expected 2", model.count_ok - ok));

    // and with traffic on every partition, payload out of order
    payload_shuffle = 1;
    payload_percent = 80;
    run_random(2500, 20, 8, 128, 5, 2, 10);
    settle(6000, "reuse traffic");
    check_counters();
  endtask

  // duplicates, overlaps, zero-length fragments, fragments out of order
  task automatic test_coverage();
    frx_plan plan;
    frx_plan other;
    longint prior;
    longint ok;
    watchdog_cycles = 40000;
    wait_cycles(300);
    overlap_last_window();
    overlap_sparse_keep();
    for (int q = 0; q < PARTITIONS; q++) overlap_queued(q);
    overlap_pages();

    // a duplicate first fragment lands on an open datagram
    prior = model.count_status[STATUS_OVERLAP];
    plan = plan_of(2, 50, 80, 24, 3);
    single(0, plan, fragment(0, 8, 1, 3));
    single(1, plan, fragment(0, 8, 1, 3));
    expect_status_count(STATUS_OVERLAP, prior, 1, "duplicate while open");
    ok = model.count_ok;
    single(2, plan, fragment(16, 8, 0, 0));
    single(2, plan, fragment(0, 8, 1, 3));
    single(2, plan, fragment(8, 8, 1, 0));
    if (model.count_ok != ok + 1) model.fail("datagram after a duplicate was not delivered");

    // the duplicate's payload lands once the byte count is complete
    prior = model.count_status[STATUS_OVERLAP];
    ok = model.count_egress_packets;
    plan = plan_of(2, 51, 81, 24, 0);
    payload_hold.push_back(plan.key);
    plan.handles.push_back(send(3, plan.key, fragment(0, 8, 1, 0), 0));
    plan.handles.push_back(send(3, plan.key, fragment(0, 8, 1, 0), 0));
    plan.handles.push_back(send(3, plan.key, fragment(16, 8, 0, 0), 0));
    wait_handle(plan.handles[2], 500);
    wait_cycles(10);
    payload_hold.delete();
    settle(3000, "duplicate complete");
    expect_status_count(STATUS_OVERLAP, prior, 1, "duplicate complete");
    if (model.count_egress_packets != ok) model.fail("a datagram with an overlap was sent on egress");

    // fragments of different sizes that overlap
    prior = model.count_status[STATUS_OVERLAP];
    plan = plan_of(3, 52, 82, 32, 0);
    single(4, plan, fragment(0, 16, 1, 0));
    single(5, plan, fragment(8, 16, 1, 0));
    expect_status_count(STATUS_OVERLAP, prior, 1, "overlap");

    // zero-length fragments
    prior = model.count_status[STATUS_BAD_LENGTH];
    plan = plan_of(4, 53, 83, 128, 0);
    single(6, plan, fragment(0, 64, 1, 0));
    single(6, plan, fragment(64, 0, 1, 0));
    plan = plan_of(4, 54, 84, 128, 0);
    single(7, plan, fragment(64, 0, 1, 0));
    plan = plan_of(4, 55, 85, 0, 0);
    single(7, plan, fragment(0, 0, 0, 0));
    expect_status_count(STATUS_BAD_LENGTH, prior, 3, "zero length");
    ok = model.count_ok;
    plan = plan_of(5, 56, 86, 64, 6);
    single(0, plan, fragment(0, 64, 1, 6));
    single(0, plan, fragment(64, 0, 0, 0));
    if (model.count_ok != ok + 1) model.fail("datagram ended by a zero-length fragment was not delivered");

    // last fragment first
    ok = model.count_ok;
    plan = plan_of(5, 57, 87, 1500, 20);
    single(1, plan, fragment(1000, 500, 0, 0));
    single(2, plan, fragment(0, 504, 1, 20));
    single(3, plan, fragment(504, 496, 1, 0));
    if (model.count_ok != ok + 1) model.fail("datagram with its last fragment first was not delivered");

    // strip not below the total
    prior = model.count_status[STATUS_BAD_LENGTH];
    plan = plan_of(6, 58, 88, 40, 50);
    single(4, plan, fragment(0, 40, 0, 50));
    plan = plan_of(6, 59, 89, 40, 40);
    single(4, plan, fragment(0, 40, 0, 40));
    expect_status_count(STATUS_BAD_LENGTH, prior, 2, "strip against total");

    // byte counts against the total
    prior = model.count_status[STATUS_PAST_TOTAL];
    plan = plan_of(7, 60, 90, 16, 0);
    single(5, plan, fragment(8, 8, 0, 0));
    single(5, plan, fragment(0, 16, 1, 0));
    plan = plan_of(7, 61, 91, 24, 0);
    single(6, plan, fragment(16, 8, 0, 0));
    single(6, plan, fragment(8, 8, 0, 0));
    plan = plan_of(7, 62, 92, 16, 0);
    single(7, plan, fragment(8, 8, 0, 0));
    single(7, plan, fragment(16, 8, 1, 0));
    expect_status_count(STATUS_PAST_TOTAL, prior, 3, "past total");

    // a fragment for a posted datagram is refused and the datagram goes on
    prior = model.count_status[STATUS_PAST_TOTAL];
    ok = model.count_ok;
    egr_hold = 1;
    plan = plan_of(0, 63, 93, 1600, 7);
    plan.handles.push_back(send(0, plan.key, fragment(0, 1600, 0, 7), 0));
    wait_handle(plan.handles[0], 500);
    wait_cycles(80);
    plan.handles.push_back(send(1, plan.key, fragment(0, 8, 1, 0), 0));
    wait_handle(plan.handles[1], 500);
    wait_cycles(40);
    egr_hold = 0;
    settle(3000, "posted");
    expect_status_count(STATUS_PAST_TOTAL, prior, 1, "posted");
    if (model.count_ok != ok + 1) model.fail("posted datagram was not delivered after a refused fragment");

    // another key on an occupied entry
    prior = model.count_status[STATUS_MISS_OCCUPIED];
    ok = model.count_ok;
    plan = plan_of(1, 64, 94, 128, 0);
    other = plan_of(1, 64, 95, 64, 0);
    single(2, plan, fragment(0, 64, 1, 0));
    single(3, other, fragment(0, 64, 0, 0));
    single(2, plan, fragment(64, 64, 0, 0));
    expect_status_count(STATUS_MISS_OCCUPIED, prior, 1, "occupied");
    if (model.count_ok != ok + 1) model.fail("occupant was not delivered after a miss");

    payload_shuffle = 1;
    run_random(2000, 16, 8, 128, 10, 0, 0);
    settle(6000, "coverage traffic");
    check_counters();
  endtask

  // Datagrams of three words whose byte count is complete while word 1 is missing and word 0 is written twice, one
  // page each, so that every page of a partition has an overlap of its own. Each ends with one OVERLAP completion
  // and no egress. The partitions take turns, so each starts where the round robin stands after the one before.
  task automatic overlap_pages();
    for (int q = 0; q < PARTITIONS; q++) begin
      frx_plan plans [PAGES];
      longint overlap;
      longint packets;
      overlap = model.count_status[STATUS_OVERLAP];
      packets = model.count_egress_packets;
      for (int i = 0; i < PAGES; i++) begin
        frx_plan plan;
        plan = plan_of(2 * q + i % 2, 44 + i / 2, 1200 + 10 * q + i, 24, 0);
        payload_hold.push_back(plan.key);
        plan.handles.push_back(send(i, plan.key, fragment(16, 8, 0, 0), 0));
        plan.handles.push_back(send(i, plan.key, fragment(0, 8, 1, 0), 0));
        plan.handles.push_back(send(i, plan.key, fragment(0, 8, 1, 0), 0));
        plans[i] = plan;
      end
      for (int i = 0; i < PAGES; i++) wait_handle(plans[i].handles[2], 500);
      wait_cycles(20);
      payload_hold.delete();
      settle(3000, $sformatf("overlap on every page of partition %0d", q));
      expect_status_count(STATUS_OVERLAP, overlap, PAGES, $sformatf("overlap on every page of partition %0d", q));
      if (model.count_egress_packets != packets) model.fail($sformatf("overlap on every page of partition %0d: a datagram was sent on egress", q));
    end
  endtask

  // While the egress is held, three long datagrams of another partition are taken up for egress, which is as far
  // ahead as the gather reads, so a short one of partition q then waits at the head of its queue. Seven datagrams
  // of partition q complete behind it, each with its payload in window 2 alone and counted three times, so the
  // whole queue fills. Each of the seven must end with one OVERLAP completion and no egress once the head leaves.
  task automatic overlap_queued(int q);
    frx_plan readers [3];
    frx_plan head;
    frx_plan queued [PAGES - 1];
    int other;
    longint overlap;
    longint ok;
    longint packets;
    string label;
    label = $sformatf("overlaps queued in partition %0d", q);
    overlap = model.count_status[STATUS_OVERLAP];
    ok = model.count_ok;
    packets = model.count_egress_packets;
    other = (q + 2) % PARTITIONS;
    egr_hold = 1;

    for (int i = 0; i < 3; i++) begin
      frx_plan plan;
      plan = plan_of(2 * other + i % 2, 32 + i, 1100 + 10 * q + i, 1024, 0);
      plan.handles.push_back(send(i, plan.key, fragment(0, 1024, 0, 0), 0));
      readers[i] = plan;
    end
    for (int i = 0; i < 3; i++) wait_resolved(readers[i], 1000, label);
    wait_cycles(40);
    head = plan_of(2 * q, 35, 1103 + 10 * q, 64, 1);
    head.handles.push_back(send(3, head.key, fragment(0, 64, 0, 1), 0));
    wait_resolved(head, 1000, label);
    wait_cycles(40);

    for (int i = 0; i < PAGES - 1; i++) begin
      frx_plan plan;
      plan = plan_of(2 * q + i % 2, 36 + i, 1104 + 10 * q + i, 1536, 0);
      payload_hold.push_back(plan.key);
      plan.handles.push_back(send(i, plan.key, fragment(1024, 512, 0, 0), 0));
      plan.handles.push_back(send(i, plan.key, fragment(1024, 512, 1, 0), 0));
      plan.handles.push_back(send(i, plan.key, fragment(1024, 512, 1, 0), 0));
      queued[i] = plan;
    end
    for (int i = 0; i < PAGES - 1; i++) wait_handle(queued[i].handles[2], 500);
    wait_cycles(20);
    payload_hold.delete();
    for (int i = 0; i < PAGES - 1; i++) wait_resolved(queued[i], 1000, label);
    wait_cycles(40);
    if (model.count_egress_packets != packets) model.fail($sformatf("%s: egress moved while it was held", label));
    egr_hold = 0;
    settle(3000, label);
    expect_status_count(STATUS_OVERLAP, overlap, PAGES - 1, label);
    if (model.count_ok != ok + 4) model.fail($sformatf("%s: %0d datagrams delivered, expected 4", label, model.count_ok - ok));
    if (model.count_egress_packets != packets + 4)
      model.fail($sformatf("%s: %0d egress packets, expected 4", label, model.count_egress_packets - packets));
  endtask

  // One datagram in each partition whose payload lies in the last window alone, four times over, so that its
  // byte count is complete with every word of the window written four times. Its page map holds that window's page
  // alone. Each ends with one OVERLAP completion and no egress. It runs from a core reset, so that no other page
  // of the partition keeps an overlap flag from earlier traffic.
  task automatic overlap_last_window();
    frx_plan plans [PARTITIONS];
    longint overlap;
    longint packets;
    restart_core("overlap in the last window");
    overlap = model.count_status[STATUS_OVERLAP];
    packets = model.count_egress_packets;
    for (int q = 0; q < PARTITIONS; q++) begin
      frx_plan plan;
      plan = plan_of(2 * q, 42, 1240 + q, 2048, 0);
      payload_hold.push_back(plan.key);
      plan.handles.push_back(send(2 * q, plan.key, fragment(1536, 512, 0, 0), 0));
      for (int k = 0; k < 3; k++) plan.handles.push_back(send(2 * q, plan.key, fragment(1536, 512, 1, 0), 0));
      plans[q] = plan;
    end
    for (int q = 0; q < PARTITIONS; q++) wait_handle(plans[q].handles[3], 500);
    wait_cycles(20);
    payload_hold.delete();
    settle(3000, "overlap in the last window");
    expect_status_count(STATUS_OVERLAP, overlap, PARTITIONS, "overlap in the last window");
    if (model.count_egress_packets != packets) model.fail("overlap in the last window: a datagram was sent on egress");
  endtask

  // Against the payload rules, a beat keeps byte 30 alone, in word 3, or the bytes of word 5 alone, on words that
  // the datagram's first fragment has written. Either is an overlap and aborts the open datagram. Such a beat lands
  // fewer words than its pull counted, so the page never drains, and a core reset returns it.
  task automatic overlap_sparse_keep();
    logic [63:0] masks [2] = '{64'(1) << 30, 64'hFF << 40};
    longint overlap;
    overlap = model.count_status[STATUS_OVERLAP];
    foreach (masks[i]) begin
      frx_plan plan;
      int handle;
      plan = plan_of(0, 43 + i, 1250 + i, 64, 0);
      single(0, plan, fragment(0, 48, 1, 0));
      handle = send(0, plan.key, fragment(0, 48, 1, 0), 0);
      payload_keep[handle] = masks[i];
      settle(3000, "overlap on bytes kept apart");
    end
    expect_status_count(STATUS_OVERLAP, overlap, 2, "overlap on bytes kept apart");
    payload_keep.delete();
    restart_core("overlap on bytes kept apart");
  endtask

  // Hold pages so that the free ones are not the lowest or highest in a row, then send a fragment that needs every
  // free page. Whatever the ranking, it must take exactly the free pages.
  task automatic exact_pages(int subbank);
    frx_plan holders [PARTITIONS];
    frx_plan fillers [PARTITIONS];
    frx_plan spacers [PARTITIONS];
    frx_plan takers [PARTITIONS];
    longint no_pages;
    longint ok;
    no_pages = model.count_status[STATUS_NO_PAGES];
    ok = model.count_ok;

    // three pages for each sub-bank, then one more for the taker's sub-bank
    for (int q = 0; q < PARTITIONS; q++) begin
      holders[q] = plan_of(2 * q + 1 - subbank, 110, 900 + 10 * q + subbank, 1536, 0);
      fillers[q] = plan_of(2 * q + subbank, 111, 940 + 10 * q + subbank, 1536, 0);
      spacers[q] = plan_of(2 * q + subbank, 112, 980 + 10 * q + subbank, 128, 0);
      takers[q] = plan_of(2 * q + subbank, 113, 1020 + 10 * q + subbank, 2048, 0);
      void'(send(2 * q, holders[q].key, fragment(0, 1528, 1, 0), 0));
      void'(send(2 * q + 1, fillers[q].key, fragment(0, 1528, 1, 0), 0));
    end
    settle(3000, "page holders");
    for (int q = 0; q < PARTITIONS; q++) void'(send(2 * q, spacers[q].key, fragment(0, 64, 1, 0), 0));
    settle(3000, "page spacers");

    // free the fillers' pages and take all four free pages at once
    for (int q = 0; q < PARTITIONS; q++) void'(send(2 * q + 1, fillers[q].key, fragment(1528, 8, 0, 0), 0));
    settle(3000, "page fillers");
    wait_cycles(20);
    for (int q = 0; q < PARTITIONS; q++) void'(send(2 * q, takers[q].key, fragment(0, 2040, 1, 0), 0));
    settle(3000, "page takers");
    for (int q = 0; q < PARTITIONS; q++) void'(send(2 * q + 1, takers[q].key, fragment(2040, 8, 0, 0), 0));
    settle(3000, "page takers done");
    expect_status_count(STATUS_NO_PAGES, no_pages, 0, "exact pages");
    if (model.count_ok != ok + 2 * PARTITIONS)
      model.fail($sformatf("exact pages: %0d datagrams delivered, expected %0d", model.count_ok - ok, 2 * PARTITIONS));

    for (int q = 0; q < PARTITIONS; q++) begin
      void'(send(2 * q, holders[q].key, fragment(1528, 8, 0, 0), 0));
      void'(send(2 * q + 1, spacers[q].key, fragment(64, 64, 0, 0), 0));
    end
    settle(3000, "page release");
    for (int q = 0; q < PARTITIONS; q++) if (model.pages_held(q) != 0) model.fail($sformatf("model holds %0d pages in partition %0d", model.pages_held(q), q));
  endtask

  // nine 1,024-byte datagrams in one partition, first fragments first
  task automatic test_exhaustion();
    frx_plan plans [9];
    longint no_pages;
    longint ok;
    frx_plan plan;
    logic [31:0] occupancy;
    watchdog_cycles = 30000;
    wait_cycles(300);
    exact_pages(0);
    exact_pages(1);

    no_pages = model.count_status[STATUS_NO_PAGES];
    for (int i = 0; i < 9; i++) begin
      plans[i] = plan_of(2 + i % 2, 70 + i, 300 + i, 1024, i);
      void'(send(i % LANES, plans[i].key, fragment(0, 512, 1, i), 0));
    end
    settle(3000, "first fragments");
    expect_status_count(STATUS_NO_PAGES, no_pages, 1, "first fragments");
    for (int i = 0; i < 9; i++) void'(send((i + 3) % LANES, plans[i].key, fragment(512, 512, 0, 0), 0));
    settle(3000, "second fragments");

    // the block still takes and delivers work
    ok = model.count_ok;
    for (int i = 0; i < 4; i++) begin
      plan = plan_of(2 + i % 2, 90 + i, 400 + i, 256, 1);
      single(i, plan, fragment(0, 256, 0, 1));
    end
    if (model.count_ok != ok + 4) model.fail($sformatf("after exhaustion: %0d datagrams delivered, expected 4", model.count_ok - ok));

    // the sweep frees what is left open
    write_timing(20, 3);
    wait_cycles(1500);
    settle(3000, "sweep");
    write_timing(16'h0100, 16'h00FF);
    read_value(ADDRESS_OCCUPANCY, occupancy);
    if (occupancy != 0) model.fail($sformatf("OCCUPANCY %08h after the sweep, expected 0", occupancy));
    for (int q = 0; q < PARTITIONS; q++) if (model.pages_held(q) != 0) model.fail($sformatf("model holds %0d pages in partition %0d", model.pages_held(q), q));

    // and once more with every partition short of pages
    run_random(2500, 40, 8, 128, 2, 0, 0);
    settle(6000, "exhaustion traffic");
    check_counters();
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [1:0] response;
    longint accepted_before;
    frx_plan plan;
    int handle;
    watchdog_cycles = 30000;
    wait_cycles(300);

    // core reset alone with a read in flight
    lane_offer_percent = 80;
    payload_shuffle = 1;
    run_random(500, 24, 8, 128, 4, 2, 10);
    fork
      begin
        axil_read(ADDRESS_ACCEPTED, data, response);
        if (response !== RESPONSE_OKAY) model.fail("read in flight across the core reset failed");
      end
      begin
        @(negedge axil_clk_out);
        while (!s_axil_arvalid) @(negedge axil_clk_out);
        @(negedge clk);
        core_reset_start();
      end
    join
    wait_cycles(12);
    check_read(ADDRESS_ACCEPTED, 0, '1, RESPONSE_OKAY);
    check_read(ADDRESS_PULLS, 0, '1, RESPONSE_OKAY);
    check_read(ADDRESS_ID, ID_VALUE, '1, RESPONSE_OKAY);
    wait_cycles(8);
    if (axil_edges_in_core_reset < 10) model.fail($sformatf("axil_clk_out gave %0d edges during the core reset", axil_edges_in_core_reset));

    // a descriptor on the first cycle after the core reset
    lane_offer_percent = 100;
    plan = plan_of(3, 5, 500, 200, 4);
    handle = send(0, plan.key, fragment(0, 200, 0, 4), 0);
    for (int lane = 1; lane < LANES; lane++) begin
      frx_plan extra;
      extra = plan_of(lane, 6, 500 + lane, 100, 1);
      void'(send(lane, extra.key, fragment(0, 100, 0, 1), 0));
    end
    core_reset_end();
    @(posedge clk);
    if (desc_valid != 8'hFF) model.fail("descriptors were not offered in the first cycle after the core reset");
    settle(4000, "after core reset");
    if (model.count_ok != 8) model.fail($sformatf("after core reset: %0d datagrams delivered, expected 8", model.count_ok));
    check_counters();

    // AXI4-Lite reset alone in mid-traffic
    check_write(ADDRESS_TIMEOUT, 32'h0000_1234, 4'hF, 0, RESPONSE_OKAY);
    check_write(ADDRESS_PRESCALE, 32'h0000_0077, 4'hF, 0, RESPONSE_OKAY);
    fork
      run_random(700, 24, 8, 128, 4, 2, 10);
      begin
        wait_cycles(300);
        @(negedge axil_clk_out);
        axil_reset_start();
        accepted_before = model.count_accepted;
        repeat (20) @(negedge axil_clk_out);
        if (model.count_accepted == accepted_before) model.fail("the core took no descriptor during the AXI4-Lite reset");
        @(negedge axil_clk_out);
        axil_reset_end();
        axil_read_now(ADDRESS_TIMEOUT, data, response);
        if (data[15:0] != 16'h0100 || response != RESPONSE_OKAY)
          model.fail($sformatf("TIMEOUT read %08h after the AXI4-Lite reset, expected 0x100", data));
        check_read(ADDRESS_PRESCALE, 32'h00FF, 32'hFFFF, RESPONSE_OKAY);
        check_read(ADDRESS_CONTROL, 32'h1, 32'h1, RESPONSE_OKAY);
      end
    join
    settle(6000, "after AXI4-Lite reset");
    check_counters();

    // a second core reset with payload and egress in flight
    egr_ready_percent = 60;
    run_random(400, 24, 8, 128, 4, 2, 10);
    core_reset(30);
    egr_ready_percent = 100;
    lane_offer_percent = 100;
    run_random(800, 24, 8, 128, 4, 2, 10);
    settle(6000, "after second core reset");
    check_counters();

    // both resets together in mid-traffic, then a read and descriptors in the first cycle after
    check_write(ADDRESS_TIMEOUT, 32'h0000_0777, 4'hF, 0, RESPONSE_OKAY);
    run_random(400, 24, 8, 128, 4, 2, 10);
    joint_reset(24);
    for (int lane = 0; lane < LANES; lane++) begin
      frx_plan extra;
      extra = plan_of(lane, 7, 520 + lane, 100 + lane, 1);
      void'(send(lane, extra.key, fragment(0, 100 + lane, 0, 1), 0));
    end
    axil_read_now(ADDRESS_TIMEOUT, data, response);
    if (data[15:0] != 16'h0100 || response != RESPONSE_OKAY)
      model.fail($sformatf("TIMEOUT read %08h after both resets, expected 0x100", data));
    settle(4000, "after both resets");
    if (model.count_ok != 8) model.fail($sformatf("after both resets: %0d datagrams delivered, expected 8", model.count_ok));
    check_counters();
  endtask

  // strips of 0 to 63 bytes over lengths around the row boundaries
  task automatic test_strips();
    int lengths [] = '{1, 8, 63, 64, 65, 127, 128, 129, 191, 500, 511, 512, 513, 1000, 1480, 1500, 2047, 2048};
    int count;
    watchdog_cycles = 40000;
    wait_cycles(300);
    count = 0;
    for (int batch = 0; batch < 16; batch++) begin
      egr_hold = batch % 2;
      for (int port = 0; port < PORTS; port++) begin
        frx_plan plan;
        int total;
        int strip;
        total = lengths[random.below(lengths.size())];
        if (port % 2 == 1 && total > 1024) total = total - 1024;
        strip = (count * 7 + batch) % 64;
        if (strip >= total) strip = total - 1;
        plan = make_plan(random, port, 100 + batch, 600 + count, total, strip, random.range(1, 4), random.chance(50));
        push_plan(plan, 0, 1, 0);
        count++;
      end
      wait_cycles(150);
      egr_hold = 0;
      settle(4000, $sformatf("strip batch %0d", batch));
    end
    if (model.count_ok != count) model.fail($sformatf("strips: %0d datagrams delivered, expected %0d", model.count_ok, count));
    egress_restart();
    egress_turns();
    check_counters();
  endtask

  // A four-beat datagram leaves into the held egress, which fills the output buffer and spends every credit with
  // nothing behind it. A datagram that completes after that must be read up to the output meanwhile, so that once
  // the egress opens both leave at one beat per cycle.
  task automatic egress_restart();
    frx_plan first;
    frx_plan second;
    int expected;
    int cycles;
    int beats;
    int gaps;
    egr_ready_percent = 100;
    egr_hold = 1;
    first = plan_of(1, 26, 1300, 256, 0);
    first.handles.push_back(send(0, first.key, fragment(0, first.total, 0, first.strip), 0));
    wait_resolved(first, 1000, "egress restart");
    wait_cycles(60);
    second = plan_of(6, 27, 1301, 1000, 9);
    second.handles.push_back(send(1, second.key, fragment(0, second.total, 0, second.strip), 0));
    wait_resolved(second, 1000, "egress restart");
    wait_cycles(60);
    expected = (first.total - first.strip + 63) / 64 + (second.total - second.strip + 63) / 64;

    egr_hold = 0;
    cycles = 0;
    beats = 0;
    gaps = 0;
    while (beats < expected && cycles < 200) begin
      @(posedge clk);
      if (egr_tready) begin
        cycles++;
        if (egr_tvalid) beats++;
        else gaps++;
      end
    end
    $display("egress restart: %0d beats in %0d cycles", beats, cycles);
    if (beats != expected || gaps != 0)
      model.fail($sformatf("egress restart: %0d beats in %0d cycles with egr_tready high and complete datagrams waiting", beats, cycles));
    settle(3000, "egress restart");
  endtask

  // With the egress held, partitions 1 and 3 complete eight datagrams each and then partitions 0 and 2 one each.
  // The gather serves the partitions round robin, so once the egress opens, partitions 0 and 2 must leave before
  // either of the others sends a sixth packet. That allows for the datagrams chosen while the egress was held.
  task automatic egress_turns();
    frx_plan plans [$];
    int sent [PARTITIONS];
    int packets;
    int waited;
    bit in_packet;
    bit starved;
    wait_pages_free(2000, "egress turns");
    egr_hold = 1;
    for (int i = 0; i < 2 * PAGES; i++) begin
      frx_plan plan;
      int port;
      port = 2 + 4 * (i % 2) + (i / 2) % 2;
      plan = plan_of(port, 28 + i / 4, 1310 + i, 512, 0);
      plan.handles.push_back(send(i % LANES, plan.key, fragment(0, 512, 0, 0), 0));
      plans.push_back(plan);
    end
    foreach (plans[i]) wait_resolved(plans[i], 2000, "egress turns");
    wait_cycles(100);
    for (int q = 0; q < PARTITIONS; q += 2) begin
      frx_plan plan;
      plan = plan_of(2 * q, 28, 1330 + q, 512, 0);
      plan.handles.push_back(send(q, plan.key, fragment(0, 512, 0, 0), 0));
      plans.push_back(plan);
    end
    foreach (plans[i]) wait_resolved(plans[i], 1000, "egress turns");
    wait_cycles(100);

    egr_hold = 0;
    for (int q = 0; q < PARTITIONS; q++) sent[q] = 0;
    packets = 0;
    waited = 0;
    in_packet = 0;
    starved = 0;
    while (packets < plans.size() && waited < 2000) begin
      @(posedge clk);
      waited++;
      if (egr_tvalid && egr_tready) begin
        if (!in_packet) begin
          int q;
          q = int'(egr_tuser[9:8]);
          sent[q]++;
          packets++;
          if (sent[q] == 6 && (sent[0] == 0 || sent[2] == 0)) starved = 1;
        end
        in_packet = !egr_tlast;
      end
    end
    $display("egress turns: packets by partition %0d %0d %0d %0d", sent[0], sent[1], sent[2], sent[3]);
    if (starved) model.fail("egress turns: a partition sent six packets while partition 0 or 2 had a datagram waiting");
    settle(3000, "egress turns");
  endtask

  // Egress rate of the shapes that the workload figure holds, and of a few more, with their exact cycle counts. Each
  // case starts from reset and the init walk. A datagram that reads one row more than it sends overlaps the next
  // datagram's first row only when that one is of the other SRAM group, so partition 0 alone loses a cycle between
  // each pair of them. That bound is taken behind a long packet, because beats read into a held egress would hide
  // the lost cycles.
  task automatic test_egress_rate();
    int beats;
    int cycles;
    int lead;
    int short_cycles;
    int partner_spans [4] = '{15, 15, 13, 11};
    watchdog_cycles = 30000;

    egress_case_start();
    held_shape(79, 15, '{0, 4, 2, 6, 1, 5, 3, 7}, 20, 1500, 1, "carry rows", beats, cycles, lead);
    expect_span("carry rows", cycles, 32);

    // partition 1 idle, so after partition 2 the carry rule passes over partition 3 for partition 0
    egress_case_start();
    held_shape(79, 15, '{0, 4, 1, 6}, 20, 1520, 1, "carry rows without partition 1", beats, cycles, lead);
    expect_span("carry rows without partition 1", cycles, 16);

    egress_case_start();
    held_shape(72, 8, '{0, 1, 2, 3, 4, 5, 6, 7}, 24, 1540, 0, "restart", beats, cycles, lead);
    expect_span("restart", cycles, 32);

    egress_case_start();
    one_partition(0, 28, 1580, 64, 0, 0, "one partition", beats, cycles, short_cycles);
    expect_span("one partition", cycles, 40);

    egress_case_start();
    one_partition(1, 28, 1590, 64, 0, 0, "one partition of group 1", beats, cycles, short_cycles);
    expect_span("one partition of group 1", cycles, 40);

    egress_case_start();
    one_partition(0, 32, 1600, 79, 15, 0, "carry rows of partition 0", beats, cycles, short_cycles);
    expect_span("carry rows of partition 0", short_cycles, 15);

    // after a carry row of group 1 the round robin reaches partition 3 or 2 ahead of the group-0 one it must prefer
    egress_case_start();
    group_turns(2, 0, '{4, 6}, 32, 1640, "carry rows of partitions 0, 2 and 3", beats, cycles, short_cycles);
    expect_span("carry rows of partitions 0, 2 and 3", cycles, 48);

    egress_case_start();
    group_turns(0, 2, '{4, 6}, 32, 1680, "carry rows of partitions 1, 2 and 3", beats, cycles, short_cycles);
    expect_span("carry rows of partitions 1, 2 and 3", cycles, 48);

    // one partition behind a held head
    egress_case_start();
    behind_head(20, 1700, 64, 0, "behind a held head", beats, cycles);
    expect_span("behind a held head", cycles, 8);

    egress_case_start();
    behind_head(20, 1710, 72, 8, "behind a held head, strip 8", beats, cycles);
    expect_span("behind a held head, strip 8", cycles, 8);

    // the first lands 20 cycles before the long one's last beat, and one alone takes 17 from landing to a beat
    egress_case_start();
    one_partition(0, 28, 1720, 72, 8, 7, "one partition, strip 8, first held longer", beats, cycles, short_cycles);
    expect_span("one partition, strip 8, first held longer", cycles, 40);

    // held carry rows
    egress_case_start();
    held_shape(79, 15, '{0, 1}, 20, 1740, 0, "held carry rows of partition 0", beats, cycles, lead);
    expect_span("held carry rows of partition 0", cycles, 8);

    // after the first seven the groups cannot alternate, so a carry read must go while the egress is held
    egress_case_start();
    held_shape(79, 15, '{0, 1, 2, 3, 4, 5, 6, 7}, 20, 1760, 0, "carry rows in sub-bank order", beats, cycles, lead);
    expect_span("carry rows in sub-bank order", cycles, 32);

    egress_case_start();
    after_credits(20, 1780, "carry rows after the credits are spent", beats, cycles, lead);
    expect_span("carry rows after the credits are spent", cycles, 17);

    // each cycle with queue 3 empty lets one more read into the held egress
    for (int delay = -1; delay < 3; delay++) begin
      string label;
      label = $sformatf("carry rows behind a dropped overlap, request at %0d", delay);
      egress_case_start();
      partner_drop(20, 1800 + 16 * (delay + 1), delay, label, beats, cycles, lead);
      expect_span(label, cycles, partner_spans[delay + 1]);
    end

    for (int delay = 0; delay < 4; delay++) begin
      string label;
      label = $sformatf("held head, opened after %0d cycles", 40 + delay);
      egress_case_start();
      held_head(36, 1610 + 8 * delay, 40 + delay, label, beats, cycles, lead);
      expect_span(label, cycles, 19);
    end

    egress_case_start();
    stalled_mix(600, 1000);
    if (stall_idle != 0)
      model.fail($sformatf("stalled egress: %0d idle cycles with egr_tready high and complete datagrams waiting", stall_idle));
    check_counters();
  endtask

  // While the egress is held, a 1,024-byte datagram of partition 1 is read up to the held beats and short ones of
  // partitions 2 and 3 take both prepared places, so a short one of partition 0 waits at the head of its queue.
  // The one behind it is posted with its payload held, so its pages are neither drained nor written. Once the
  // egress opens after the given wait, the 19 beats of the first four leave at one per cycle. The cases open it
  // after four consecutive waits, so that the opening meets every cycle of the status evaluation, which turns to
  // the entry behind the head once the head is ready.
  task automatic held_head(int entry, int salt, int wait_open, string label,
                           output int beats, output int cycles, output int lead);
    frx_plan long_plan;
    frx_plan head;
    frx_plan behind;
    frx_plan shorts [$];
    wait_pages_free(2000, label);
    egr_hold = 1;
    long_plan = plan_of(2, entry, salt, 1024, 0);
    long_plan.handles.push_back(send(2, long_plan.key, fragment(0, 1024, 0, 0), 0));
    wait_resolved(long_plan, 1000, label);
    wait_cycles(40);
    for (int q = 2; q < PARTITIONS; q++) begin
      frx_plan plan;
      plan = plan_of(2 * q, entry, salt + q, 64, 0);
      plan.handles.push_back(send(2 * q, plan.key, fragment(0, 64, 0, 0), 0));
      shorts.push_back(plan);
    end
    foreach (shorts[i]) wait_resolved(shorts[i], 1000, label);
    wait_cycles(40);
    head = plan_of(0, entry, salt + 4, 64, 0);
    head.handles.push_back(send(0, head.key, fragment(0, 64, 0, 0), 0));
    wait_resolved(head, 1000, label);
    behind = plan_of(1, entry, salt + 5, 64, 0);
    payload_hold.push_back(behind.key);
    behind.handles.push_back(send(1, behind.key, fragment(0, 64, 0, 0), 0));
    wait_handle(behind.handles[0], 500);
    wait_cycles(wait_open);
    open_span(19, label, beats, cycles, lead);
    payload_hold.delete();
    settle(3000, label);
  endtask

  // carry rows behind a long packet, eight on one port of group 0 and four on each of two ports of group 1
  task automatic group_turns(int long_port, int port, int others [2], int entry, int salt, string label,
                             output int beats, output int cycles, output int short_cycles);
    frx_plan long_plan;
    int waited;
    int expected;
    expected = 32 + 2 * PAGES;
    wait_pages_free(2000, label);
    egr_hold = 0;
    span_opened = -1;
    span_first = -1;
    span_last = -1;
    span_beats = 0;
    span_mark_beats = 33;
    span_mark_cycle = -1;
    span_open = 1;
    long_plan = plan_of(long_port, entry, salt, 2048, 0);
    long_plan.handles.push_back(send(long_port, long_plan.key, fragment(0, 1024, 1, 0), 0));
    long_plan.handles.push_back(send(long_port, long_plan.key, fragment(1024, 1024, 0, 0), 0));
    for (int k = 0; k < PAGES; k++) begin
      frx_plan plan;
      plan = plan_of(port, entry + 1 + k, salt + 1 + k, 79, 15);
      payload_hold.push_back(plan.key);
      void'(send(port, plan.key, fragment(0, 79, 0, 15), 0));
    end
    for (int k = 0; k < PAGES / 2; k++) begin
      foreach (others[i]) begin
        frx_plan plan;
        plan = plan_of(others[i], entry + 1 + k, salt + 9 + 2 * k + i, 79, 15);
        payload_hold.push_back(plan.key);
        void'(send(others[i], plan.key, fragment(0, 79, 0, 15), 0));
      end
    end

    // short payload after the long one's, so the long one is picked first
    wait_resolved(long_plan, 2000, label);
    payload_hold.delete();
    waited = 0;
    while (span_beats < expected && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    @(posedge clk);
    span_open = 0;
    beats = span_beats;
    cycles = span_first < 0 ? 0 : int'(span_last - span_first + 1);
    short_cycles = span_mark_cycle < 0 ? 0 : int'(span_last - span_mark_cycle + 1);
    $display("egress %s: %0d beats in %0d cycles, the short datagrams' %0d in %0d", label, beats, cycles, beats - 32, short_cycles);
    if (beats != expected) model.fail($sformatf("egress %s: %0d beats, expected %0d", label, beats, expected));
    settle(3000, label);
  endtask

  // five beats, one for each egress credit
  task automatic spend_credits(int entry, int salt, string label);
    frx_plan fill;
    fill = plan_of(2, entry, salt, 320, 0);
    fill.handles.push_back(send(2, fill.key, fragment(0, 320, 0, 0), 0));
    wait_resolved(fill, 2000, label);
    wait_cycles(40);
  endtask

  task automatic carry_rows(int entry, int salt, int rounds, string label, ref frx_plan plans [$]);
    for (int k = 0; k < rounds; k++) begin
      for (int subbank = 0; subbank < SUBBANKS; subbank++) begin
        frx_plan plan;
        plan = plan_of(subbank, entry + k, salt + 2 * k + subbank, 79, 15);
        plan.handles.push_back(send(subbank, plan.key, fragment(0, 79, 0, 15), 0));
        plans.push_back(plan);
      end
    end
    foreach (plans[i]) wait_resolved(plans[i], 2000, label);
    wait_cycles(40);
  endtask

  // carry rows landing once the credits are spent
  task automatic after_credits(int entry, int salt, string label, output int beats, output int cycles, output int lead);
    frx_plan plans [$];
    wait_pages_free(2000, label);
    egr_hold = 1;
    spend_credits(entry, salt, label);
    carry_rows(entry + 1, salt + 1, 4, label, plans);
    open_span(5 + plans.size(), label, beats, cycles, lead);
    settle(3000, label);
  endtask

  // The overlap head of partition 3 holds the carry rows as a partner would, until it drops. A request of partition 3
  // sent with the overlap's payload (delay 0) reaches its queue in the cycle of the drop and must keep them waiting.
  task automatic partner_drop(int entry, int salt, int delay, string label, output int beats, output int cycles, output int lead);
    frx_plan overlap;
    frx_plan late;
    frx_plan plans [$];
    longint dropped;
    dropped = model.count_status[STATUS_OVERLAP];
    wait_pages_free(2000, label);
    egr_hold = 1;
    spend_credits(entry, salt, label);
    overlap = plan_of(6, entry, salt + 1, 24, 0);
    payload_hold.push_back(overlap.key);
    overlap.handles.push_back(send(6, overlap.key, fragment(16, 8, 0, 0), 0));
    overlap.handles.push_back(send(6, overlap.key, fragment(0, 8, 1, 0), 0));
    overlap.handles.push_back(send(6, overlap.key, fragment(0, 8, 1, 0), 0));
    wait_handle(overlap.handles[2], 500);
    wait_cycles(20);
    carry_rows(entry + 1, salt + 2, 2, label, plans);

    late = plan_of(7, entry, salt + 8, 64, 0);
    payload_hold.push_back(late.key);
    if (delay < 0) begin
      late.handles.push_back(send(7, late.key, fragment(0, 64, 0, 0), 0));
      wait_cycles(-delay);
    end
    payload_hold.delete(0);
    if (delay >= 0) begin
      wait_cycles(delay);
      late.handles.push_back(send(7, late.key, fragment(0, 64, 0, 0), 0));
    end
    wait_cycles(80);
    open_span(5 + plans.size(), label, beats, cycles, lead);
    payload_hold.delete();
    settle(3000, label);
    expect_status_count(STATUS_OVERLAP, dropped, 1, label);
  endtask

  task automatic egress_case_start();
    restart_core("egress rate");
    check_write(ADDRESS_TIMEOUT, 32'h0000_FFFF, 4'hF, 0, RESPONSE_OKAY);
  endtask

  // core reset and init walk from a block at rest
  task automatic restart_core(string label);
    settle(3000, label);
    core_reset(16);
    wait_cycles(300);
  endtask

  task automatic expect_span(string label, int cycles, int want);
    if (cycles != want) model.fail($sformatf("egress %s: %0d cycles, expected %0d", label, cycles, want));
  endtask

  task automatic wait_resolved(frx_plan plan, int limit, string label);
    frx_datagram datagram;
    int waited;
    waited = 0;
    datagram = null;
    while (waited < limit) begin
      datagram = plan.handles.size() > 0 ? datagram_of(plan.handles[0]) : null;
      if (datagram != null && datagram.resolved) return;
      @(posedge clk);
      waited++;
    end
    model.fail($sformatf("%s: key %012h did not complete within %0d cycles", label, plan.key, limit));
  endtask

  // pages released but still draining count as in use
  function automatic bit pages_free();
    for (int q = 0; q < PARTITIONS; q++) if (model.pages_maybe_used(q) != 0) return 0;
    return 1;
  endfunction

  task automatic wait_pages_free(int limit, string label);
    int waited;
    waited = 0;
    while (!pages_free() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    for (int q = 0; q < PARTITIONS; q++) begin
      string holders;
      if (model.pages_maybe_used(q) == 0) continue;
      holders = "";
      for (int p = 0; p < PAGES; p++) begin
        if (model.page_owner[q][p] != null) holders = {holders, $sformatf(" %0d (key %012h)", p, model.page_owner[q][p].key)};
      end
      model.fail($sformatf("%s: %0d pages of partition %0d still in use after %0d cycles, held:%s", label,
                           model.pages_maybe_used(q), q, limit, holders == "" ? " none, draining" : holders));
    end
  endtask

  // A datagram that lost fragments to NO_PAGES can stay OPEN and hold its pages until the sweep ends it. A short
  // TIMEOUT lets the sweep end it before traffic that needs every page, and the given TIMEOUT applies after.
  task automatic drain_pages(int timeout_ticks, string label);
    logic [31:0] occupancy;
    write_timing(20, 3);
    wait_pages_free(3000, label);
    settle(3000, label);
    read_value(ADDRESS_OCCUPANCY, occupancy);
    if ((occupancy & 32'h0F0F_0F0F) != 0) model.fail($sformatf("%s: OCCUPANCY %08h after the sweep, expected 0", label, occupancy));
    write_timing(timeout_ticks, 16'h00FF);
  endtask

  // Every lane feeds its own sub-bank port with zero-length fragments, each of which is refused with one completion,
  // so both sub-banks of a partition post faster than the completion lane drains. The two sub-banks take turns on the
  // lane, so each must get at least a third of it while both are posting.
  task automatic completion_turns(int count);
    longint opening [PARTITIONS][SUBBANKS];
    longint closing [PARTITIONS][SUBBANKS];
    bit busy;
    for (int lane = 0; lane < LANES; lane++) begin
      frx_plan plan;
      plan = plan_of(lane, 120, 1100 + lane, 64, 0);
      for (int k = 0; k < count; k++) void'(send(lane, plan.key, fragment(8 * (k % 8), 0, 1, 0), 0));
    end
    wait_cycles(64);
    opening = model.count_subbank;
    busy = 1;
    while (busy) begin
      @(posedge clk);
      for (int lane = 0; lane < LANES; lane++) if (lane_queue[lane].size() < 32) busy = 0;
    end
    closing = model.count_subbank;
    for (int q = 0; q < PARTITIONS; q++) begin
      longint first;
      longint second;
      first = closing[q][0] - opening[q][0];
      second = closing[q][1] - opening[q][1];
      $display("completion lane %0d: %0d from sub-bank 0 and %0d from sub-bank 1 while both posted", q, first, second);
      if (first + second < 64 || 3 * first < first + second || 3 * second < first + second)
        model.fail($sformatf("completion lane %0d: %0d from sub-bank 0 and %0d from sub-bank 1 while both posted", q, first, second));
    end
    settle(6000, "completion turns");
  endtask

  task automatic test_backpressure();
    watchdog_cycles = 40000;
    wait_cycles(300);
    completion_turns(300);
    pull_ready_percent = 55;
    egr_ready_percent = 45;
    cpl_ready_percent = 35;
    payload_percent = 70;
    payload_shuffle = 1;
    lane_offer_percent = 60;
    run_random(7000, 24, 8, 128, 6, 2, 15);
    settle(8000, "back-pressure");
    pull_ready_percent = 100;
    egr_ready_percent = 100;
    cpl_ready_percent = 100;
    check_counters();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] response;
    longint accepted;
    longint prior;
    frx_plan plan;
    frx_plan other;
    int swept_handles [PORTS];
    int aged_handles [PORTS];
    longint first_timeout;
    longint last_timeout;
    longint written;
    watchdog_cycles = 30000;
    wait_cycles(300);

    // reset values
    check_read(ADDRESS_CONTROL, 32'h1, 32'h1, RESPONSE_OKAY);
    check_read(ADDRESS_TIMEOUT, 32'h0100, 32'hFFFF, RESPONSE_OKAY);
    check_read(ADDRESS_PRESCALE, 32'h00FF, 32'hFFFF, RESPONSE_OKAY);
    check_read(ADDRESS_ID, ID_VALUE, '1, RESPONSE_OKAY);
    check_read(ADDRESS_ACCEPTED, 0, '1, RESPONSE_OKAY);
    check_read(ADDRESS_MERGED, 0, '1, RESPONSE_OKAY);
    check_read(ADDRESS_EXCEPTIONS, 0, '1, RESPONSE_OKAY);
    check_read(ADDRESS_COMPLETIONS, 0, '1, RESPONSE_OKAY);
    check_read(ADDRESS_PULLS, 0, '1, RESPONSE_OKAY);
    check_read(ADDRESS_OCCUPANCY, 0, 32'h0F0F_0F0F, RESPONSE_OKAY);

    // write orders and byte strobes
    check_write(ADDRESS_TIMEOUT, 32'h0000_A5C3, 4'hF, 0, RESPONSE_OKAY);
    check_read(ADDRESS_TIMEOUT, 32'hA5C3, 32'hFFFF, RESPONSE_OKAY);
    check_write(ADDRESS_TIMEOUT, 32'h0000_3C00, 4'hF, 1, RESPONSE_OKAY);
    check_read(ADDRESS_TIMEOUT, 32'h3C00, 32'hFFFF, RESPONSE_OKAY);
    check_write(ADDRESS_TIMEOUT, 32'h0000_0077, 4'hF, 2, RESPONSE_OKAY);
    check_read(ADDRESS_TIMEOUT, 32'h0077, 32'hFFFF, RESPONSE_OKAY);
    check_write(ADDRESS_TIMEOUT, 32'h0000_BB11, 4'b0010, 0, RESPONSE_OKAY);
    check_read(ADDRESS_TIMEOUT, 32'hBB77, 32'hFFFF, RESPONSE_OKAY);
    check_write(ADDRESS_TIMEOUT, 32'h0000_2299, 4'b0001, 2, RESPONSE_OKAY);
    check_read(ADDRESS_TIMEOUT, 32'hBB99, 32'hFFFF, RESPONSE_OKAY);
    check_write(ADDRESS_TIMEOUT, 32'h0000_0000, 4'b0000, 1, RESPONSE_OKAY);
    check_read(ADDRESS_TIMEOUT, 32'hBB99, 32'hFFFF, RESPONSE_OKAY);
    check_write(ADDRESS_PRESCALE, 32'hFFFF_1234, 4'b1101, 0, RESPONSE_OKAY);
    check_read(ADDRESS_PRESCALE, 32'h0034, 32'hFFFF, RESPONSE_OKAY);
    check_write(ADDRESS_PRESCALE, 32'h0000_4400, 4'b0010, 0, RESPONSE_OKAY);
    check_read(ADDRESS_PRESCALE, 32'h4434, 32'hFFFF, RESPONSE_OKAY);
    check_write(ADDRESS_CONTROL, 32'h0000_0000, 4'b0010, 0, RESPONSE_OKAY);
    check_read(ADDRESS_CONTROL, 32'h1, 32'h1, RESPONSE_OKAY);
    write_timing(16'h0100, 16'h00FF);

    // read-only and unmapped addresses
    check_write(ADDRESS_ID, 32'h0, 4'hF, 0, RESPONSE_SLVERR);
    check_read(ADDRESS_ID, ID_VALUE, '1, RESPONSE_OKAY);
    check_write(ADDRESS_ACCEPTED, 32'h55, 4'hF, 1, RESPONSE_SLVERR);
    check_write(ADDRESS_MERGED, 32'h55, 4'hF, 0, RESPONSE_SLVERR);
    check_write(ADDRESS_EXCEPTIONS, 32'h55, 4'hF, 2, RESPONSE_SLVERR);
    check_write(ADDRESS_COMPLETIONS, 32'h55, 4'hF, 0, RESPONSE_SLVERR);
    check_write(ADDRESS_PULLS, 32'h55, 4'hF, 0, RESPONSE_SLVERR);
    check_write(ADDRESS_OCCUPANCY, 32'h55, 4'hF, 0, RESPONSE_SLVERR);
    check_read(ADDRESS_ACCEPTED, 0, '1, RESPONSE_OKAY);
    check_read(8'h28, 0, 0, RESPONSE_SLVERR);
    check_read(8'h40, 0, 0, RESPONSE_SLVERR);
    check_read(8'hFC, 0, 0, RESPONSE_SLVERR);
    check_write(8'h28, 32'h1, 4'hF, 0, RESPONSE_SLVERR);
    check_write(8'hFC, 32'h1, 4'hF, 2, RESPONSE_SLVERR);
    check_read(ADDRESS_CONTROL, 32'h1, 32'h1, RESPONSE_OKAY);
    check_read(ADDRESS_TIMEOUT, 32'h0100, 32'hFFFF, RESPONSE_OKAY);

    // enable gates the descriptor port
    check_write(ADDRESS_CONTROL, 32'h0, 4'hF, 0, RESPONSE_OKAY);
    check_read(ADDRESS_CONTROL, 32'h0, 32'h1, RESPONSE_OKAY);
    wait_cycles(10);
    accepted = model.count_accepted;
    for (int lane = 0; lane < LANES; lane++) begin
      plan = plan_of(lane, 3, 700 + lane, 96, lane);
      void'(send(lane, plan.key, fragment(0, 96, 0, lane), 0));
    end
    wait_cycles(80);
    if (model.count_accepted != accepted) model.fail("descriptors accepted while CONTROL.enable was 0");
    check_write(ADDRESS_CONTROL, 32'h1, 4'hF, 0, RESPONSE_OKAY);
    settle(3000, "enable");
    if (model.count_accepted != accepted + 8) model.fail("descriptors not accepted after CONTROL.enable returned to 1");

    // counters after mixed traffic
    run_random(1500, 24, 8, 128, 10, 3, 20);
    settle(6000, "register traffic");
    check_counters();

    // the sweep ends an open datagram with TIMEOUT in every sub-bank
    write_timing(30, 3);
    wait_cycles(600);
    settle(2000, "stale datagrams");
    prior = model.count_timeouts;
    for (int port = 0; port < PORTS; port++) begin
      plan = plan_of(port, 20, 800 + port, 256, 0);
      swept_handles[port] = send(port, plan.key, fragment(0, 64, 1, 0), 0);
    end
    settle(2000, "open for the sweep");
    first_timeout = 0;
    last_timeout = 0;
    for (int waited = 0; waited < 3000 && last_timeout == 0; waited++) begin
      int ended;
      @(posedge clk);
      ended = 0;
      for (int port = 0; port < PORTS; port++) begin
        frx_datagram opened;
        opened = model.descriptors[swept_handles[port]].datagram;
        if (opened != null && opened.state == DATAGRAM_DEAD) ended++;
      end
      if (first_timeout == 0 && ended > 0) first_timeout = cycle;
      if (ended == PORTS) last_timeout = cycle;
    end
    settle(2000, "sweep");
    for (int port = 0; port < PORTS; port++) begin
      frx_datagram opened;
      opened = model.descriptors[swept_handles[port]].datagram;
      if (opened == null || opened.state != DATAGRAM_DEAD)
        model.fail($sformatf("sweep: the open datagram of sub-bank port %0d got no TIMEOUT", port));
    end
    if (model.count_timeouts < prior + PORTS)
      model.fail($sformatf("sweep: %0d TIMEOUT completions, expected at least %0d", model.count_timeouts - prior, PORTS));

    // the eight arrivals are at most one tick apart and an idle sub-bank checks every entry in 128 cycles
    if (last_timeout != 0 && last_timeout - first_timeout > 4 + 128 + 64)
      model.fail($sformatf("sweep: TIMEOUT completions spread over %0d cycles", last_timeout - first_timeout));
    for (int q = 0; q < PARTITIONS; q++) if (model.pages_held(q) != 0) model.fail($sformatf("pages still held in partition %0d after the sweep", q));
    check_counters();

    // the age of an occupant on a miss
    prior = model.count_status[STATUS_MISS_OCCUPIED];
    egr_hold = 1;
    plan = plan_of(7, 21, 801, 1600, 0);
    plan.handles.push_back(send(1, plan.key, fragment(0, 1600, 0, 0), 0));
    wait_handle(plan.handles[0], 500);
    wait_cycles(300);
    other = plan_of(7, 21, 802, 64, 0);
    other.handles.push_back(send(2, other.key, fragment(0, 64, 0, 0), 0));
    wait_handle(other.handles[0], 500);
    plan = plan_of(5, 22, 803, 256, 0);
    plan.handles.push_back(send(3, plan.key, fragment(0, 64, 1, 0), 0));
    wait_handle(plan.handles[0], 500);
    other = plan_of(5, 22, 804, 64, 0);
    other.handles.push_back(send(4, other.key, fragment(0, 64, 0, 0), 0));
    wait_handle(other.handles[0], 500);
    wait_cycles(40);
    expect_status_count(STATUS_MISS_OCCUPIED, prior, 2, "occupant age");
    egr_hold = 0;
    wait_cycles(1500);
    settle(3000, "occupant age");

    // A lower TIMEOUT applies to contexts opened under the old one while PRESCALE is still being written, and the
    // slower ticks that follow keep the ages already reached.
    check_write(ADDRESS_TIMEOUT, 32'h0000_FFFF, 4'hF, 0, RESPONSE_OKAY);
    for (int port = 0; port < PORTS; port++) begin
      plan = plan_of(port, 23, 810 + port, 256, 0);
      aged_handles[port] = send(port, plan.key, fragment(0, 64, 1, 0), 0);
    end
    settle(2000, "open under a long timeout");
    wait_cycles(400);
    prior = model.count_timeouts;
    written = cycle;
    write_timing(60, 16'h00FF);
    last_timeout = 0;
    for (int waited = 0; waited < 4 + 128 + 64 && last_timeout == 0; waited++) begin
      int ended;
      @(posedge clk);
      ended = 0;
      for (int port = 0; port < PORTS; port++) begin
        frx_datagram opened;
        opened = model.descriptors[aged_handles[port]].datagram;
        if (opened != null && opened.state == DATAGRAM_DEAD) ended++;
      end
      if (ended == PORTS) last_timeout = cycle;
    end
    if (last_timeout == 0)
      model.fail($sformatf("timeout write: %0d of %0d aged datagrams ended within %0d cycles of the writes",
                           model.count_timeouts - prior, PORTS, cycle - written));
    settle(2000, "timeout write");
    write_timing(16'h0100, 16'h00FF);
    check_counters();
  endtask

  task automatic test_random();
    watchdog_cycles = 40000;
    wait_cycles(300);
    pull_ready_percent = 90;
    egr_ready_percent = 80;
    cpl_ready_percent = 85;
    payload_percent = 90;
    payload_shuffle = 1;
    lane_offer_percent = 70;
    run_random(10000, 32, 8, 128, 6, 3, 20);
    settle(8000, "random");
    check_counters();
  endtask

  // A directed test starts after the init walk, with no datagram left open by the traffic of an earlier test, so
  // that its entries and pages are free. A short timeout lets the sweep end what is open.
  task automatic wait_ready();
    if (cycle < 300) begin
      wait_cycles(300 - int'(cycle));
    end else begin
      write_timing(20, 3);
      wait_cycles(600);
      settle(2000, "open datagrams swept");
      write_timing(16'h0100, 16'h00FF);
    end
  endtask

  function automatic frx_datagram datagram_of(int handle);
    if (!model.descriptors.exists(handle)) return null;
    return model.descriptors[handle].datagram;
  endfunction

  task automatic expect_discard(int handle, bit discard, string label);
    if (!model.descriptors.exists(handle) || !model.descriptors[handle].pulled)
      model.fail($sformatf("%s: handle %0d has no pull", label, handle));
    else if (model.descriptors[handle].pull.discard != discard)
      model.fail($sformatf("%s: pull of handle %0d has discard %0d, expected %0d", label, handle,
                           model.descriptors[handle].pull.discard, discard));
  endtask

  task automatic test_posted_duplicate();
    watchdog_cycles = 20000;
    wait_ready();
    posted_duplicate_round(80, 1300, 0);
    posted_duplicate_round(90, 1310, 1);
  endtask

  // Fragments for a posted datagram arrive while its egress is held part way: duplicates of its own fragments, or
  // malformed ones that fail the length and end checks. They are refused with aborted 0 and the datagram leaves
  // intact, while new datagrams of both sub-banks take the other four pages of the partition.
  task automatic posted_duplicate_round(int entry, int salt, bit malformed);
    frx_plan posted;
    frx_plan filler;
    int filler_handles [SUBBANKS];
    frx_datagram sent;
    int duplicates [$];
    longint counts [16];
    longint ok;
    longint packets;
    int waited;
    string label;
    label = malformed ? "posted malformed" : "posted duplicate";
    counts = model.count_status;
    ok = model.count_ok;
    packets = model.count_egress_packets;

    egr_hold = 1;
    posted = plan_of(0, entry, salt, 1600, 5);
    posted.handles.push_back(send(0, posted.key, fragment(0, 1024, 1, 5), 0));
    posted.handles.push_back(send(0, posted.key, fragment(1024, 576, 0, 0), 0));
    wait_handle(posted.handles[1], 500);
    sent = datagram_of(posted.handles[0]);
    waited = 0;
    while (sent != null && !sent.resolved && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (sent == null || !sent.resolved || sent.state != DATAGRAM_POSTED) begin
      model.fail($sformatf("%s: the datagram did not complete", label));
      egr_hold = 0;
      settle(3000, label);
      return;
    end
    wait_cycles(30);

    // a few beats out, then the egress stalls
    egr_hold = 0;
    waited = 0;
    while (sent.egress_seen < 3 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    egr_hold = 1;
    wait_cycles(10);
    if (sent.egress_seen == 0 || sent.egress_seen + EGRESS_SLACK >= sent.egress_beats)
      model.fail($sformatf("%s: egress stopped after %0d of %0d beats, not part way", label, sent.egress_seen, sent.egress_beats));

    // one lane, so that no two of them merge
    if (malformed) begin
      duplicates.push_back(send(1, posted.key, fragment(0, 0, 1, 5), 0));
      duplicates.push_back(send(1, posted.key, fragment(0, 0, 0, 5), 0));
      duplicates.push_back(send(1, posted.key, fragment(2040, 16, 1, 0), 0));
      duplicates.push_back(send(1, posted.key, fragment(1600, 500, 0, 0), 0));
    end else begin
      duplicates.push_back(send(1, posted.key, fragment(0, 1024, 1, 5), 0));
      duplicates.push_back(send(1, posted.key, fragment(1024, 576, 0, 0), 0));
      duplicates.push_back(send(1, posted.key, fragment(512, 8, 1, 0), 0));
    end
    foreach (duplicates[i]) wait_handle(duplicates[i], 500);

    for (int s = 0; s < SUBBANKS; s++) begin
      filler = plan_of(s, entry + 1 + s, salt + 1 + s, 1024, 3 + s);
      filler_handles[s] = send(4 + s, filler.key, fragment(0, 1024, 0, 3 + s), 0);
    end
    for (int s = 0; s < SUBBANKS; s++) wait_handle(filler_handles[s], 500);
    wait_cycles(100);
    if (sent.state != DATAGRAM_POSTED || sent.egress_seen + EGRESS_SLACK >= sent.egress_beats)
      model.fail($sformatf("%s: the egress moved on while it was held", label));
    egr_hold = 0;
    settle(4000, label);

    foreach (duplicates[i]) expect_discard(duplicates[i], 1, label);
    expect_status_count(STATUS_PAST_TOTAL, counts[STATUS_PAST_TOTAL], malformed ? 0 : 3, label);
    expect_status_count(STATUS_BAD_LENGTH, counts[STATUS_BAD_LENGTH], malformed ? 2 : 0, label);
    expect_status_count(STATUS_PAST_END, counts[STATUS_PAST_END], malformed ? 2 : 0, label);
    if (sent.state != DATAGRAM_DONE || sent.egress_seen != sent.egress_beats)
      model.fail($sformatf("%s: datagram left %0d of %0d beats and was not completed once", label, sent.egress_seen, sent.egress_beats));
    if (model.count_ok != ok + 3) model.fail($sformatf("%s: %0d datagrams delivered, expected 3", label, model.count_ok - ok));
    if (model.count_egress_packets != packets + 3)
      model.fail($sformatf("%s: %0d egress packets, expected 3", label, model.count_egress_packets - packets));
    check_counters();
  endtask

  // Datagrams whose byte count reaches the total while a word is missing. None may leave on egress, each ends
  // with one completion, and their pages serve the next datagram.
  task automatic test_hole();
    frx_plan plan;
    frx_datagram holed [$];
    longint overlap;
    longint past_total;
    longint ok;
    longint packets;
    logic [31:0] occupancy;
    watchdog_cycles = 20000;
    wait_ready();
    overlap = model.count_status[STATUS_OVERLAP];
    past_total = model.count_status[STATUS_PAST_TOTAL];
    ok = model.count_ok;
    packets = model.count_egress_packets;

    // word 2 last, word 0, word 0 again: word 1 never comes
    plan = plan_of(2, 84, 1400, 24, 0);
    single(0, plan, fragment(16, 8, 0, 0));
    single(1, plan, fragment(0, 8, 1, 0));
    single(2, plan, fragment(0, 8, 1, 0));
    holed.push_back(datagram_of(plan.handles[0]));

    // the same, with the payload held until all three are counted
    plan = plan_of(2, 85, 1401, 24, 0);
    payload_hold.push_back(plan.key);
    plan.handles.push_back(send(3, plan.key, fragment(16, 8, 0, 0), 0));
    plan.handles.push_back(send(3, plan.key, fragment(0, 8, 1, 0), 0));
    plan.handles.push_back(send(3, plan.key, fragment(0, 8, 1, 0), 0));
    wait_handle(plan.handles[2], 500);
    wait_cycles(20);
    payload_hold.delete();
    settle(3000, "hole with payload held");
    holed.push_back(datagram_of(plan.handles[0]));
    expect_status_count(STATUS_OVERLAP, overlap, 2, "hole");

    // the third fragment at word 10, after and before the last one
    plan = plan_of(2, 86, 1402, 24, 0);
    single(4, plan, fragment(16, 8, 0, 0));
    single(4, plan, fragment(0, 8, 1, 0));
    single(4, plan, fragment(80, 8, 1, 0));
    holed.push_back(datagram_of(plan.handles[0]));
    plan = plan_of(2, 87, 1403, 24, 0);
    single(5, plan, fragment(80, 8, 1, 0));
    single(5, plan, fragment(0, 8, 1, 0));
    single(5, plan, fragment(16, 8, 0, 0));
    holed.push_back(datagram_of(plan.handles[0]));
    expect_status_count(STATUS_PAST_TOTAL, past_total, 2, "hole beyond the total");

    // with the total unknown, a duplicate counts the first kilobyte twice and the next fragment passes 2,048
    past_total = model.count_status[STATUS_PAST_TOTAL];
    plan = plan_of(2, 90, 1406, 2048, 0);
    payload_hold.push_back(plan.key);
    plan.handles.push_back(send(7, plan.key, fragment(0, 1024, 1, 0), 0));
    plan.handles.push_back(send(7, plan.key, fragment(0, 1024, 1, 0), 0));
    plan.handles.push_back(send(7, plan.key, fragment(1024, 8, 1, 0), 0));
    wait_handle(plan.handles[2], 500);
    wait_cycles(20);
    payload_hold.delete();
    settle(3000, "hole past 2,048 bytes");
    holed.push_back(datagram_of(plan.handles[0]));
    expect_status_count(STATUS_PAST_TOTAL, past_total, 1, "hole past 2,048 bytes");

    // a hole that never fills is ended by the sweep
    plan = plan_of(2, 88, 1404, 24, 0);
    single(6, plan, fragment(16, 8, 0, 0));
    single(6, plan, fragment(0, 8, 1, 0));
    holed.push_back(datagram_of(plan.handles[0]));
    write_timing(20, 3);
    wait_cycles(600);
    settle(2000, "hole for the sweep");
    write_timing(16'h0100, 16'h00FF);

    foreach (holed[i]) begin
      if (holed[i] == null) model.fail($sformatf("hole: datagram %0d was never opened", i));
      else if (holed[i].egress_seen != 0 || (holed[i].state != DATAGRAM_DEAD && holed[i].state != DATAGRAM_DONE))
        model.fail($sformatf("hole: datagram %0d (key %012h) sent %0d egress beats, state %s", i, holed[i].key, holed[i].egress_seen, holed[i].state.name()));
    end
    if (model.count_ok != ok) model.fail($sformatf("hole: %0d good completions, expected none", model.count_ok - ok));
    if (model.count_egress_packets != packets) model.fail($sformatf("hole: %0d egress packets, expected none", model.count_egress_packets - packets));
    read_value(ADDRESS_OCCUPANCY, occupancy);
    if (occupancy[11:8] != 0) model.fail($sformatf("hole: partition 1 holds %0d pages after every hole ended", occupancy[11:8]));

    // all four pages of the sub-bank again, with other payload
    plan = plan_of(2, 89, 1405, 2048, 7);
    void'(send(0, plan.key, fragment(0, 1024, 1, 7), 0));
    void'(send(1, plan.key, fragment(1024, 1024, 0, 0), 0));
    settle(3000, "after the holes");
    if (model.count_ok != ok + 1) model.fail("hole: the datagram after the holes was not delivered");
    check_counters();
  endtask

  // Refused fragments between hits on one sub-bank. Every descriptor gets exactly one pull with its own handle, a
  // discard for each refused one, and the payload of each hit lands in its own datagram.
  task automatic test_excepted_handle();
    frx_plan occupant;
    frx_plan hit;
    frx_plan paired;
    frx_plan single_hit;
    int refused [$];
    int taken [$];
    longint missed;
    longint ok;
    watchdog_cycles = 20000;
    wait_ready();
    missed = model.count_status[STATUS_MISS_OCCUPIED];
    ok = model.count_ok;

    occupant = plan_of(3, 90, 1500, 128, 0);
    single(0, occupant, fragment(0, 64, 1, 0));

    // one lane: a miss on the occupied entry, then a hit with the same offset and length
    hit = plan_of(3, 91, 1501, 128, 6);
    for (int k = 0; k < 16; k++) begin
      frx_plan stranger;
      stranger = plan_of(3, 90, 1510 + k, 128, 0);
      refused.push_back(send(2, stranger.key, fragment(8 * k, 8, 1, 0), 0));
      taken.push_back(send(2, hit.key, fragment(8 * k, 8, k != 15, k == 0 ? 6 : 0), 0));
    end
    settle(3000, "misses between hits");
    expect_status_count(STATUS_MISS_OCCUPIED, missed, 16, "misses between hits");

    // two lanes with one missing key side by side, then two lanes of a hit
    paired = plan_of(3, 92, 1530, 64, 2);
    for (int k = 0; k < 4; k++) begin
      frx_plan stranger;
      stranger = plan_of(3, 90, 1540 + k, 128, 0);
      refused.push_back(send(4, stranger.key, fragment(0, 8, 1, 0), 0));
      refused.push_back(send(5, stranger.key, fragment(8, 8, 1, 0), 0));
      taken.push_back(send(4, paired.key, fragment(16 * k, 8, 1, k == 0 ? 2 : 0), 0));
      taken.push_back(send(5, paired.key, fragment(16 * k + 8, 8, k != 3, 0), 0));
    end
    settle(3000, "paired misses");

    // refusals on a free entry, then a hit
    single_hit = plan_of(3, 94, 1560, 200, 1);
    for (int k = 0; k < 4; k++) begin
      frx_plan stranger;
      stranger = plan_of(3, 93, 1550 + k, 64, 0);
      refused.push_back(send(6, stranger.key, k % 2 == 0 ? fragment(8 * k, 0, 1, 0) : fragment(8 * 255, 16, 1, 0), 0));
      taken.push_back(send(6, single_hit.key, fragment(48 * k, k == 3 ? 56 : 48, k != 3, k == 0 ? 1 : 0), 0));
    end
    settle(3000, "refusals on a free entry");

    single(0, occupant, fragment(64, 64, 0, 0));
    foreach (refused[i]) expect_discard(refused[i], 1, "excepted handle");
    foreach (taken[i]) expect_discard(taken[i], 0, "excepted handle");
    if (model.count_ok != ok + 4) model.fail($sformatf("excepted handle: %0d datagrams delivered, expected 4", model.count_ok - ok));
    check_counters();
  endtask

  // Both sub-banks of partition 0 refuse one descriptor per cycle while its completion lane is held, and egress
  // releases post among the refusals. Every refusal and every release must come out once.
  task automatic test_completion_storm();
    frx_plan occupants [SUBBANKS];
    frx_plan finished;
    int finished_handles [4];
    longint missed;
    longint ok;
    int refusals;
    int waiting;
    watchdog_cycles = 20000;
    wait_ready();
    missed = model.count_status[STATUS_MISS_OCCUPIED];
    ok = model.count_ok;

    for (int s = 0; s < SUBBANKS; s++) begin
      occupants[s] = plan_of(s, 100, 1600 + s, 128, 0);
      single(s, occupants[s], fragment(0, 64, 1, 0));
    end

    egr_hold = 1;
    for (int i = 0; i < 4; i++) begin
      finished = plan_of(i % 2, 101 + i, 1610 + i, 64, 1);
      finished_handles[i] = send(i, finished.key, fragment(0, 64, 0, 1), 0);
    end
    for (int i = 0; i < 4; i++) wait_handle(finished_handles[i], 500);
    wait_cycles(60);

    // lanes 0 to 3 feed sub-bank 0 and lanes 4 to 7 sub-bank 1, every key another than the occupant's
    cpl_hold[0] = 1'b1;
    refusals = 0;
    for (int k = 0; k < 30; k++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        frx_plan stranger;
        stranger = plan_of(lane / 4, 100, 2000 + 1000 * (lane / 4) + 4 * k + lane % 4, 64, 0);
        void'(send(lane, stranger.key, fragment(8 * (k % 8), 8, 1, 0), 0));
        refusals++;
      end
    end
    wait_cycles(20);
    egr_hold = 0;
    wait_cycles(180);
    waiting = 0;
    for (int lane = 0; lane < LANES; lane++) waiting += lane_queue[lane].size();
    $display("completion storm: %0d descriptors still in the lanes after 200 cycles with the completion lane held", waiting);
    if (waiting == 0) model.fail("completion storm: the descriptor lanes never backed up, so the completion queue was not filled");
    cpl_hold[0] = 1'b0;
    cpl_ready_percent = 30;
    wait_cycles(300);
    cpl_ready_percent = 100;
    settle(4000, "completion storm");

    expect_status_count(STATUS_MISS_OCCUPIED, missed, refusals, "completion storm");
    if (model.count_ok != ok + 4) model.fail($sformatf("completion storm: %0d releases completed, expected 4", model.count_ok - ok));
    for (int s = 0; s < SUBBANKS; s++) single(s, occupants[s], fragment(64, 64, 0, 0));
    check_counters();
  endtask

  // The pull lane of one port is held while fragments queue for it, so that its handle queue in the top fills. The
  // port is granted while the queue holds at most HANDLE_ROOM entries with the pushes in flight, so it must stop with
  // 13 to 16 fragments queued behind the pull presented on the lane. Refused fragments make the fill visible, since
  // each posts its completion without waiting for its pull.
  task automatic test_handle_fill();
    int ports [4] = '{5, 2, 7, 0};
    int fullest;
    watchdog_cycles = 30000;
    wait_ready();
    fullest = 0;
    for (int round = 0; round < 8; round++) begin
      int queued;
      handle_fill_round(ports[round % 4], 100 + round, 3600 + 40 * round, HANDLE_ROOM - round % 4, queued);
      if (queued > fullest) fullest = queued;
    end
    $display("handle fill: fullest queue %0d of %0d", fullest, HANDLE_QUEUE);
    if (fullest < HANDLE_QUEUE) model.fail($sformatf("handle fill: the fullest handle queue held %0d of %0d", fullest, HANDLE_QUEUE));
    for (int round = 0; round < 4; round++) handle_fill_traffic(ports[round], 110, 4000 + 40 * round);
    check_counters();
  endtask

  // Single fragments bring the queue to a known fill, then three merged pairs offered in one cycle are granted back
  // to back while the room runs out, and more fragments wait behind them.
  task automatic handle_fill_round(int port, int entry, int salt, int prefill, output int queued);
    frx_plan occupant;
    int refused [$];
    longint start;
    longint taken;
    int waited;
    string label;
    label = $sformatf("handle fill on port %0d from %0d queued", port, prefill);
    occupant = plan_of(port, entry, salt, 128, 0);
    single(0, occupant, fragment(0, 64, 1, 0));
    pull_hold[port] = 1'b1;
    start = refused_fragments[port];

    // one pull presented, the rest queued
    for (int k = 0; k <= prefill; k++) refused.push_back(send(0, make_key(port, entry, salt + 1 + k), fragment(0, 8, 1, 0), 0));
    waited = 0;
    while (refused_fragments[port] - start < prefill + 1 && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(20);
    if (refused_fragments[port] - start != prefill + 1 || !pull_valid[port])
      model.fail($sformatf("%s: %0d fragments taken and pull_valid %0b before the pairs, expected %0d and 1", label,
                           refused_fragments[port] - start, pull_valid[port], prefill + 1));

    // merged pairs, then singles behind them
    for (int pair = 0; pair < 3; pair++) begin
      logic [47:0] key;
      key = make_key(port, entry, salt + 20 + pair);
      refused.push_back(send(2 + 2 * pair, key, fragment(0, 8, 1, 0), 0));
      refused.push_back(send(3 + 2 * pair, key, fragment(8, 8, 1, 0), 0));
    end
    wait_cycles(30);
    for (int k = 0; k < 8; k++) refused.push_back(send(k % 2, make_key(port, entry, salt + 24 + k), fragment(0, 8, 1, 0), 0));
    wait_cycles(150);
    taken = refused_fragments[port] - start;
    wait_cycles(100);
    queued = int'(taken) - 1;
    $display("%s: %0d fragments taken, %0d queued", label, taken, queued);
    if (refused_fragments[port] - start != taken)
      model.fail($sformatf("%s: the port took %0d more fragments while its queue was full", label, refused_fragments[port] - start - taken));
    if (queued <= HANDLE_ROOM || queued > HANDLE_QUEUE)
      model.fail($sformatf("%s: %0d fragments queued behind the held pull lane, expected %0d to %0d", label, queued, HANDLE_ROOM + 1, HANDLE_QUEUE));
    if (taken >= refused.size()) model.fail($sformatf("%s: the port took all %0d fragments, so none waited for room", label, taken));

    pull_hold[port] = 1'b0;
    settle(3000, label);
    if (refused_fragments[port] - start != refused.size())
      model.fail($sformatf("%s: %0d refused fragments reported, expected %0d", label, refused_fragments[port] - start, refused.size()));
    foreach (refused[i]) expect_discard(refused[i], 1, label);
    single(0, occupant, fragment(64, 64, 0, 0));
  endtask

  // Datagrams of one and two fragments with refusals between them, while the pull lane is held long enough for the
  // queue to fill and then released at random. Every datagram must leave once with its own payload.
  task automatic handle_fill_traffic(int port, int entry, int salt);
    frx_plan occupant;
    int refused [$];
    int taken [$];
    longint start;
    longint ok;
    longint packets;
    int datagrams;
    int next;
    string label;
    label = $sformatf("handle fill traffic on port %0d", port);
    ok = model.count_ok;
    packets = model.count_egress_packets;
    occupant = plan_of(port, entry, salt, 128, 0);
    single(0, occupant, fragment(0, 64, 1, 0));
    start = refused_fragments[port];
    datagrams = 0;
    next = 1;

    for (int hold = 0; hold < 2; hold++) begin
      pull_hold[port] = 1'b1;
      for (int step = 0; step < 3; step++) begin
        frx_plan plan;
        int total;
        int strip;
        int cut;
        logic [47:0] key;

        // one fragment
        total = random.range(1, 512);
        strip = random.below(64);
        if (strip >= total) strip = total - 1;
        plan = plan_of(port, entry + next, salt + next, total, strip);
        next++;
        taken.push_back(send(0, plan.key, fragment(0, total, 0, strip), 0));
        datagrams++;

        // two fragments side by side, either one on the lower lane
        total = random.range(16, 512);
        strip = random.below(64);
        if (strip >= total) strip = total - 1;
        cut = 8 * random.range(1, (total - 1) / 8);
        plan = plan_of(port, entry + next, salt + next, total, strip);
        next++;
        if (random.chance(50)) begin
          taken.push_back(send(2, plan.key, fragment(0, cut, 1, strip), 0));
          taken.push_back(send(3, plan.key, fragment(cut, total - cut, 0, random.below(64)), 0));
        end else begin
          taken.push_back(send(2, plan.key, fragment(cut, total - cut, 0, random.below(64)), 0));
          taken.push_back(send(3, plan.key, fragment(0, cut, 1, strip), 0));
        end
        datagrams++;

        // refusals, alone and in a pair
        key = make_key(port, entry, salt + 20 + 4 * step + hold);
        refused.push_back(send(4, key, fragment(0, 8, 1, 0), 0));
        refused.push_back(send(5, key, fragment(8, 8, 1, 0), 0));
        refused.push_back(send(1, make_key(port, entry, salt + 30 + 4 * step + hold), fragment(0, 8, 1, 0), 0));
        refused.push_back(send(6, make_key(port, entry, salt + 40 + 4 * step + hold), fragment(8, 8, 1, 0), 0));
        wait_cycles(1 + random.below(6));
      end
      wait_cycles(300);
      pull_hold[port] = 1'b0;
      pull_ready_percent = 40;
      wait_cycles(200);
      pull_ready_percent = 100;
      settle(4000, label);
    end

    if (refused_fragments[port] - start != refused.size())
      model.fail($sformatf("%s: %0d refused fragments reported, expected %0d", label, refused_fragments[port] - start, refused.size()));
    foreach (refused[i]) expect_discard(refused[i], 1, label);
    foreach (taken[i]) expect_discard(taken[i], 0, label);
    single(0, occupant, fragment(64, 64, 0, 0));
    if (model.count_ok != ok + datagrams + 1)
      model.fail($sformatf("%s: %0d datagrams delivered, expected %0d", label, model.count_ok - ok, datagrams + 1));
    if (model.count_egress_packets != packets + datagrams + 1)
      model.fail($sformatf("%s: %0d egress packets, expected %0d", label, model.count_egress_packets - packets, datagrams + 1));
  endtask

  // Reset order: the AXI4-Lite reset is released while the core reset is still asserted. Accesses raised with the
  // release must complete and read back before the core leaves reset.
  task automatic test_reset_order();
    logic [31:0] data;
    logic [1:0] response;
    int edges;
    watchdog_cycles = 20000;

    if (axil_released_first) begin
      axil_first_write(ADDRESS_TIMEOUT, 32'h0000_2345, response, edges);
      $display("reset order at power-up: write ready after %0d axil_clk_out edges", edges);
      if (response !== RESPONSE_OKAY || edges < 0 || edges > 8)
        model.fail($sformatf("reset order at power-up: write answered %02b with ready after %0d axil_clk_out edges", response, edges));
      check_read(ADDRESS_TIMEOUT, 32'h2345, 32'hFFFF, RESPONSE_OKAY);
      check_read(ADDRESS_CONTROL, 32'h1, 32'h1, RESPONSE_OKAY);
      check_read(ADDRESS_PRESCALE, 32'h00FF, 32'hFFFF, RESPONSE_OKAY);
      check_read(ADDRESS_ID, ID_VALUE, '1, RESPONSE_OKAY);
      check_read(ADDRESS_ACCEPTED, 0, '1, RESPONSE_OKAY);
      if (!core_in_reset) model.fail("reset order at power-up: the core left reset before the accesses ended");
      release_core(1800);
      settle(3000, "reset order at power-up");
      if (model.count_ok != 8) model.fail($sformatf("reset order at power-up: %0d datagrams delivered, expected 8", model.count_ok));
      check_read(ADDRESS_TIMEOUT, 32'h2345, 32'hFFFF, RESPONSE_OKAY);
      check_counters();
    end else begin
      wait_ready();
    end

    // both resets together on a read whose data waits for rready
    read_waiting(ADDRESS_ID);
    joint_reset(24);
    expect_no_response("read across both resets");
    check_read(ADDRESS_TIMEOUT, 32'h0100, 32'hFFFF, RESPONSE_OKAY);
    check_read(ADDRESS_ID, ID_VALUE, '1, RESPONSE_OKAY);
    settle(3000, "read across both resets");
    check_counters();

    // the core reset first, then the AXI4-Lite reset on a write whose response waits for bready, released in the
    // same order
    write_waiting(ADDRESS_PRESCALE, 32'h0000_0055);
    @(negedge clk);
    core_reset_start();
    wait_cycles(6);
    @(negedge clk);
    axil_reset_start();
    wait_cycles(20);
    core_reset_end();
    wait_cycles(12);
    @(negedge clk);
    axil_reset_end();
    expect_no_response("write across both resets");
    check_read(ADDRESS_PRESCALE, 32'h00FF, 32'hFFFF, RESPONSE_OKAY);
    settle(3000, "write across both resets");
    check_counters();

    // both resets, then the AXI4-Lite reset alone released with a read raised at once
    joint_reset_hold(24);
    axil_reset_end();
    axil_first_read(ADDRESS_TIMEOUT, data, response, edges);
    $display("AXI4-Lite released first: read ready after %0d axil_clk_out edges", edges);
    if (response !== RESPONSE_OKAY || data[15:0] != 16'h0100 || edges < 0 || edges > 8)
      model.fail($sformatf("AXI4-Lite released first: TIMEOUT read %08h answered %02b with ready after %0d axil_clk_out edges", data, response, edges));
    check_write(ADDRESS_PRESCALE, 32'h0000_0033, 4'hF, 0, RESPONSE_OKAY);
    check_read(ADDRESS_PRESCALE, 32'h0033, 32'hFFFF, RESPONSE_OKAY);
    check_read(ADDRESS_COMPLETIONS, 0, '1, RESPONSE_OKAY);
    if (!core_in_reset) model.fail("AXI4-Lite released first: the core left reset before the accesses ended");
    release_core(1810);
    settle(3000, "AXI4-Lite released first");
    if (model.count_ok != 8) model.fail($sformatf("AXI4-Lite released first: %0d datagrams delivered, expected 8", model.count_ok));
    check_counters();

    // both resets, then the core alone released and run, then the AXI4-Lite reset with a write raised at once
    joint_reset_hold(24);
    release_core(1820);
    wait_cycles(60);
    @(negedge clk);
    axil_reset_end();
    axil_first_write(ADDRESS_TIMEOUT, 32'h0000_0456, response, edges);
    $display("core released first: write ready after %0d axil_clk_out edges", edges);
    if (response !== RESPONSE_OKAY || edges < 0 || edges > 8)
      model.fail($sformatf("core released first: write answered %02b with ready after %0d axil_clk_out edges", response, edges));
    check_read(ADDRESS_TIMEOUT, 32'h0456, 32'hFFFF, RESPONSE_OKAY);
    settle(3000, "core released first");
    if (model.count_ok != 8) model.fail($sformatf("core released first: %0d datagrams delivered, expected 8", model.count_ok));
    check_counters();
    write_timing(16'h0100, 16'h00FF);
  endtask

  // A fragment with more set and a length that is not a multiple of 8 leaves bytes of its last word that never
  // arrive. Received bytes can still reach the total, and no such datagram may complete or leave on egress.
  task automatic test_partial_word();
    frx_plan plan;
    longint ok;
    longint packets;
    longint past_total;
    longint overlap;
    watchdog_cycles = 20000;
    wait_ready();
    ok = model.count_ok;
    packets = model.count_egress_packets;
    past_total = model.count_status[STATUS_PAST_TOTAL];
    overlap = model.count_status[STATUS_OVERLAP];

    // offset 2 length 8 last, offset 0 length 12, offset 10 length 4: 24 bytes and bytes 12 to 15 missing
    plan = plan_of(4, 95, 1700, 24, 0);
    single(0, plan, fragment(16, 8, 0, 0));
    single(1, plan, fragment(0, 12, 1, 0));
    single(2, plan, fragment(80, 4, 1, 0));

    // the last fragment at the end
    plan = plan_of(4, 96, 1701, 24, 0);
    single(0, plan, fragment(0, 12, 1, 0));
    single(1, plan, fragment(80, 4, 1, 0));
    single(2, plan, fragment(16, 8, 0, 0));
    expect_status_count(STATUS_PAST_TOTAL, past_total, 2, "partial word");

    // all three in one cycle, with the payload held until they are counted
    plan = plan_of(4, 97, 1702, 24, 0);
    payload_hold.push_back(plan.key);
    plan.handles.push_back(send(3, plan.key, fragment(16, 8, 0, 0), 0));
    plan.handles.push_back(send(4, plan.key, fragment(0, 12, 1, 0), 0));
    plan.handles.push_back(send(5, plan.key, fragment(80, 4, 1, 0), 0));
    foreach (plan.handles[i]) wait_handle(plan.handles[i], 500);
    wait_cycles(20);
    payload_hold.delete();
    settle(3000, "partial word at once");

    // the missing bytes counted by a second piece of word 1, inside the total
    plan = plan_of(4, 98, 1703, 24, 0);
    single(6, plan, fragment(0, 12, 1, 0));
    single(6, plan, fragment(16, 8, 0, 0));
    single(6, plan, fragment(8, 4, 1, 0));
    expect_status_count(STATUS_OVERLAP, overlap, 1, "partial word inside the total");

    if (model.count_ok != ok) model.fail($sformatf("partial word: %0d good completions, expected none", model.count_ok - ok));
    if (model.count_egress_packets != packets) model.fail($sformatf("partial word: %0d egress packets, expected none", model.count_egress_packets - packets));

    // the partition's pages serve a whole datagram again
    plan = plan_of(4, 99, 1704, 24, 0);
    single(7, plan, fragment(16, 8, 0, 0));
    single(7, plan, fragment(0, 16, 1, 0));
    if (model.count_ok != ok + 1) model.fail("partial word: the whole datagram after them was not delivered");
    check_counters();
  endtask

  initial begin
    model = new();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    split_tests(test_name);
    random = new(longint'(seed) * 1000003 + test_list[0].len());
    cycle = 0;
    test_start = 0;
    watchdog_cycles = 60000;
    next_handle = 1;
    for (int p = 0; p < PORTS; p++) refused_fragments[p] = 0;
    lane_offer_percent = 100;
    payload_percent = 100;
    payload_shuffle = 0;
    pull_ready_percent = 100;
    egr_ready_percent = 100;
    cpl_ready_percent = 100;
    egr_hold = 0;
    cpl_hold = '0;
    pull_hold = '0;
    span_open = 0;
    measure_stalls = 0;
    core_in_reset = 1;
    core_release_next = 0;
    // the pin is low before the first edge, so the synchronizer's clear sees no falling edge and the reset
    // acts on that edge instead of at once
    core_reset_cycle = 1;
    axil_in_reset = 1;
    axil_reset_cycle = -1;
    axil_rise_time = -1;
    started = 0;
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    desc_valid = '0;
    desc_data = '0;
    pay_tvalid = 1'b0;
    pay_tdata = '0;
    pay_tkeep = '0;
    pay_tlast = 1'b0;
    pay_tuser = '0;
    pull_ready = '0;
    egr_tready = 1'b0;
    cpl_ready = '0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    axil_ready_high = test_list[0] != "registers";
    s_axil_bready = axil_ready_high;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = axil_ready_high;

    // both resets for some cycles; a run that opens with reset_order releases the AXI4-Lite reset alone
    repeat (12) @(posedge clk);
    @(negedge clk);
    axil_released_first = test_list[0] == "reset_order";
    if (!axil_released_first) begin
      rst_n = 1'b1;
      core_in_reset = 0;
    end
    s_axil_aresetn = 1'b1;
    axil_in_reset = 0;
    started = 1;
    run_test();
    finish_run();
  end

endmodule
