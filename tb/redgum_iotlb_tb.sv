// redgum_iotlb top-level testbench

module redgum_iotlb_tb;
  import iotlb_tb_pkg::*;
  import iotlb_ref_pkg::*;

  // clocks and resets
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic hresetn = 1'b1;
  real core_period = 1.111;
  real core_low = 0.556;
  real hclk_period = 2.0;
  real hclk_start = 0.373;
  real reset_ns = 32.0;

  // DMA ports
  logic [3:0]  req_valid = '0;
  wire  [3:0]  req_ready;
  logic [19:0] req_pasid [PORTS];
  logic [47:0] req_va [PORTS];
  logic [6:0]  req_slot [PORTS];
  logic [3:0]  req_write = '0;
  wire  [3:0]  rsp_valid;
  wire  [51:0] rsp_pa [PORTS];
  wire  [1:0]  rsp_perm [PORTS];
  wire  [3:0]  rsp_hit;
  wire  [6:0]  rsp_slot [PORTS];
  logic [3:0]  ret_valid = '0;
  logic [6:0]  ret_slot [PORTS];

  // host ports
  wire          host_miss_valid;
  logic         host_miss_ready = 1'b0;
  wire  [4:0]   host_miss_tag;
  wire  [19:0]  host_miss_pasid;
  wire  [35:0]  host_miss_vpn;
  wire          host_miss_write;
  logic         host_fill_valid = 1'b0;
  wire          host_fill_ready;
  logic [127:0] host_fill_data = '0;
  logic         host_inv_valid = 1'b0;
  wire          host_inv_ready;
  logic         host_inv_range = 1'b0;
  logic [19:0]  host_inv_pasid = '0;
  logic [35:0]  host_inv_vpn = '0;
  logic [9:0]   host_inv_pages = '0;
  logic [7:0]   host_inv_id = '0;
  wire          host_cmp_valid;
  wire  [7:0]   host_cmp_id;

  // AHB-Lite
  logic        ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  logic        ahb_data_sel = 1'b0;

  // test pins
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  wire  [16:0] scan_out;

  // The bus decoder returns the ready of whichever slave owns the data phase.
  assign ahb_hready = ahb_data_sel ? ahb_hreadyout : 1'b1;

  redgum_iotlb dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .dma0_req_valid  (req_valid[0]),
    .dma0_req_ready  (req_ready[0]),
    .dma0_req_pasid  (req_pasid[0]),
    .dma0_req_va     (req_va[0]),
    .dma0_req_slot   (req_slot[0]),
    .dma0_req_write  (req_write[0]),
    .dma0_rsp_valid  (rsp_valid[0]),
    .dma0_rsp_pa     (rsp_pa[0]),
    .dma0_rsp_perm   (rsp_perm[0]),
    .dma0_rsp_hit    (rsp_hit[0]),
    .dma0_rsp_slot   (rsp_slot[0]),
    .dma0_ret_valid  (ret_valid[0]),
    .dma0_ret_slot   (ret_slot[0]),
    .dma1_req_valid  (req_valid[1]),
    .dma1_req_ready  (req_ready[1]),
    .dma1_req_pasid  (req_pasid[1]),
    .dma1_req_va     (req_va[1]),
    .dma1_req_slot   (req_slot[1]),
    .dma1_req_write  (req_write[1]),
    .dma1_rsp_valid  (rsp_valid[1]),
    .dma1_rsp_pa     (rsp_pa[1]),
    .dma1_rsp_perm   (rsp_perm[1]),
    .dma1_rsp_hit    (rsp_hit[1]),
    .dma1_rsp_slot   (rsp_slot[1]),
    .dma1_ret_valid  (ret_valid[1]),
    .dma1_ret_slot   (ret_slot[1]),
    .dma2_req_valid  (req_valid[2]),
    .dma2_req_ready  (req_ready[2]),
    .dma2_req_pasid  (req_pasid[2]),
    .dma2_req_va     (req_va[2]),
    .dma2_req_slot   (req_slot[2]),
    .dma2_req_write  (req_write[2]),
    .dma2_rsp_valid  (rsp_valid[2]),
    .dma2_rsp_pa     (rsp_pa[2]),
    .dma2_rsp_perm   (rsp_perm[2]),
    .dma2_rsp_hit    (rsp_hit[2]),
    .dma2_rsp_slot   (rsp_slot[2]),
    .dma2_ret_valid  (ret_valid[2]),
    .dma2_ret_slot   (ret_slot[2]),
    .dma3_req_valid  (req_valid[3]),
    .dma3_req_ready  (req_ready[3]),
    .dma3_req_pasid  (req_pasid[3]),
    .dma3_req_va     (req_va[3]),
    .dma3_req_slot   (req_slot[3]),
    .dma3_req_write  (req_write[3]),
    .dma3_rsp_valid  (rsp_valid[3]),
    .dma3_rsp_pa     (rsp_pa[3]),
    .dma3_rsp_perm   (rsp_perm[3]),
    .dma3_rsp_hit    (rsp_hit[3]),
    .dma3_rsp_slot   (rsp_slot[3]),
    .dma3_ret_valid  (ret_valid[3]),
    .dma3_ret_slot   (ret_slot[3]),
    .host_miss_valid (host_miss_valid),
    .host_miss_ready (host_miss_ready),
    .host_miss_tag   (host_miss_tag),
    .host_miss_pasid (host_miss_pasid),
    .host_miss_vpn   (host_miss_vpn),
    .host_miss_write (host_miss_write),
    .host_fill_valid (host_fill_valid),
    .host_fill_ready (host_fill_ready),
    .host_fill_data  (host_fill_data),
    .host_inv_valid  (host_inv_valid),
    .host_inv_ready  (host_inv_ready),
    .host_inv_range  (host_inv_range),
    .host_inv_pasid  (host_inv_pasid),
    .host_inv_vpn    (host_inv_vpn),
    .host_inv_pages  (host_inv_pages),
    .host_inv_id     (host_inv_id),
    .host_cmp_valid  (host_cmp_valid),
    .host_cmp_id     (host_cmp_id),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Bench state

  iotlb_ref_model model;
  tb_random rng;
  string test_name = "smoke";
  int seed = 1;
  longint cycle = 0;
  realtime core_rise_ns = 0.0;
  longint hclk_cycle = 0;
  int max_errors = 10;
  bit finished = 1'b0;
  int core_resets = 0;
  longint core_rise_hclk = 0;
  int held_at_reset[PORTS][$];

  // input values decided at an edge, applied to the ports shortly after it
  logic [3:0]   next_req_valid = '0;
  logic [19:0]  next_req_pasid [PORTS];
  logic [47:0]  next_req_va [PORTS];
  logic [6:0]   next_req_slot [PORTS];
  logic [3:0]   next_req_write = '0;
  logic [3:0]   next_ret_valid = '0;
  logic [6:0]   next_ret_slot [PORTS];
  logic         next_host_miss_ready = 1'b0;
  logic         next_host_fill_valid = 1'b0;
  logic [127:0] next_host_fill_data = '0;
  logic         next_host_inv_valid = 1'b0;
  logic         next_host_inv_range = 1'b0;
  logic [19:0]  next_host_inv_pasid = '0;
  logic [35:0]  next_host_inv_vpn = '0;
  logic [9:0]   next_host_inv_pages = '0;
  logic [7:0]   next_host_inv_id = '0;
  logic         next_ahb_data_sel = 1'b0;
  logic [31:0]  next_ahb_hwdata = '0;
  logic         next_ahb_hsel = 1'b0;
  logic [31:0]  next_ahb_haddr = '0;
  logic [1:0]   next_ahb_htrans = 2'b00;
  logic         next_ahb_hwrite = 1'b0;
  logic [2:0]   next_ahb_hsize = 3'd2;
  logic [2:0]   next_ahb_hburst = 3'd0;
  logic [3:0]   next_ahb_hprot = 4'b0011;

  // The core domain is judged only after its reset has acted once.
  bit core_checks = 1'b0;
  int core_reset_edges = 0;
  int core_up_edges = 0;
  bit [5:0] ready_seen = '0;
  int fill_ready_low = 0;
  int inv_ready_wait = 0;
  longint count_history[64][COUNTERS];
  bit ahb_checks = 1'b0;
  int ahb_reset_edges = 0;
  int ahb_up_edges = 0;

  // DMA engines
  typedef struct {
    int        id;
    bit [19:0] pasid;
    bit [47:0] va;
    bit        write;
    int        slot;
    expect_t   kind;
    int        exact_latency;
    int        hold;
    bit        retire_with;
  } dma_request_t;

  typedef struct {
    int     slot;
    longint due;
  } retire_t;

  typedef enum int {
    TRAFFIC_NONE,
    TRAFFIC_DISTINCT,
    TRAFFIC_UNIFORM,
    TRAFFIC_VIRUS,
    TRAFFIC_STREAM,
    TRAFFIC_RANDOM
  } traffic_t;

  dma_request_t port_queue[PORTS][$];
  dma_request_t presented[PORTS];
  bit presenting[PORTS];
  bit slot_claimed[PORTS][SLOTS];
  retire_t retire_queue[PORTS][$];
  int forced_retire[PORTS][$];
  int hold_of[int];
  int next_request_id = 0;
  int hold_min;
  int hold_max;
  bit reserve_slots;
  traffic_t traffic[PORTS];
  longint translation_count[PORTS];

  // host model
  typedef struct {
    bit [4:0]   tag;
    longint     due;
    bit [127:0] word;
    bit         held;
    bit [63:0]  key;
  } host_fill_t;

  typedef struct {
    int        handle;
    bit        range;
    bit [19:0] pasid;
    bit [35:0] vpn;
    bit [9:0]  pages;
    bit [7:0]  id;
    int        seq;
  } host_inv_t;

  typedef struct {
    bit [19:0] pasid;
    bit [35:0] vpn;
  } miss_order_t;

  host_fill_t fill_pending[$];
  host_fill_t fill_current;
  bit fill_presenting = 1'b0;
  longint fill_present_cycle;
  int fill_latency;
  int fill_jitter;
  bit fill_any_order;
  bit fill_hold_all;
  bit hold_key[bit [63:0]];
  int miss_ready_percent;
  bit [127:0] stray_fills[$];
  longint fill_accept_wait_max = 0;
  miss_order_t miss_order[$];
  bit forbid_miss;
  bit [19:0] forbidden_pasid = '0;
  bit miss_stalled = 1'b0;
  bit [60:0] miss_stalled_fields;

  host_inv_t inv_pending[$];
  host_inv_t inv_current;
  bit inv_presenting = 1'b0;
  int inv_order[$];
  longint inv_accept_cycle[int];
  longint inv_done_cycle[int];
  int next_inv_handle = 0;
  bit [7:0] next_inv_id = 8'h00;

  // AHB master
  typedef struct {
    int        id;
    bit        write;
    bit [31:0] addr;
    bit [31:0] wdata;
    bit [2:0]  size;
    bit        sel;
  } ahb_op_t;

  typedef struct {
    bit        done;
    bit        error;
    bit        aborted;
    bit [31:0] rdata;
    longint    start_cycle;
    longint    end_cycle;
    int        wait_states;
    int        core_resets;
    longint    start_hclk;
  } ahb_result_t;

  ahb_op_t ahb_queue[$];
  ahb_result_t ahb_results[int];
  ahb_op_t ahb_address_op;
  ahb_op_t ahb_data_op;
  bit ahb_address_active = 1'b0;
  bit ahb_data_active = 1'b0;
  bit ahb_error_first = 1'b0;
  int ahb_wait = 0;
  int ahb_next_id = 0;
  int ahb_wait_limit = 200;

  // progress
  function automatic void note(string text);
    $display("[%.1f ns] %s: %s", $realtime, test_name, text);
  endfunction

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  // Clocks

  initial begin
    real high;
    real low;
    if ($value$plusargs("period_ns=%f", core_period) == 0)
      core_period = 1.111;
    high = $floor(core_period * 500.0) / 1000.0;
    low = core_period - high;
    core_low = low;
    forever begin
      #(low);
      clk_core = 1'b1;
      #(high);
      clk_core = 1'b0;
    end
  end

  // Start hclk with an odd phase so that the two clocks never line up.
  initial begin
    #(hclk_start);
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  end

  // Core domain: monitors first, then drivers, once per clk_core edge

  always @(posedge clk_core)
    if (!finished)
      core_edge();

  // Inputs decided at a rising edge change at the falling edge after it. Verilator lets flops
  // behind clock gates take an input that changes in the same time step as their edge, and the
  // falling edge is a time step that the clock needs anyway.
  always @(negedge clk_core) begin
    req_valid = next_req_valid;
    req_write = next_req_write;
    ret_valid = next_ret_valid;
    for (int p = 0; p < PORTS; p++) begin
      req_pasid[p] = next_req_pasid[p];
      req_va[p] = next_req_va[p];
      req_slot[p] = next_req_slot[p];
      ret_slot[p] = next_ret_slot[p];
    end
    host_miss_ready = next_host_miss_ready;
    host_fill_valid = next_host_fill_valid;
    host_fill_data = next_host_fill_data;
    host_inv_valid = next_host_inv_valid;
    host_inv_range = next_host_inv_range;
    host_inv_pasid = next_host_inv_pasid;
    host_inv_vpn = next_host_inv_vpn;
    host_inv_pages = next_host_inv_pages;
    host_inv_id = next_host_inv_id;
  end

  task automatic core_edge();
    cycle++;
    core_rise_ns = $realtime;
    model.cycle = cycle;

    // The first reset is judged from its second edge, so a netlist can start from any state.
    if (!rst_core_n) begin
      core_reset_edges++;
      core_up_edges = 0;
      if (core_reset_edges >= 2)
        core_checks = 1'b1;
      check_reset_outputs();
      drive_core();
      return;
    end
    core_reset_edges = 0;
    core_up_edges++;

    // Completions go first, so that a response at the same edge counts as launched after them.
    if (core_checks) begin
      monitor_completions();
      monitor_responses();
      monitor_misses();
      monitor_fills();
      monitor_invalidations();
      monitor_retires();
      monitor_requests();
      check_ready_timing();
      model.check_progress();
      if (cycle % 256 == 0)
        check_ages();
      count_history[cycle % 64] = model.counts;
    end
    drive_core();

    if (model.errors >= max_errors)
      abort_run("too many failed checks");
  endtask

  task automatic check_reset_outputs();
    if (!core_checks)
      return;
    if (req_ready != 4'b0000)
      fail($sformatf("req_ready %04b while rst_core_n is asserted", req_ready));
    if (rsp_valid != 4'b0000)
      fail($sformatf("rsp_valid %04b while rst_core_n is asserted", rsp_valid));
    if (host_miss_valid || host_fill_ready || host_inv_ready || host_cmp_valid)
      fail($sformatf("host outputs miss_valid %0d fill_ready %0d inv_ready %0d cmp_valid %0d while rst_core_n is asserted",
                     host_miss_valid, host_fill_ready, host_inv_ready, host_cmp_valid));
  endtask

  // Readies return within their bound after a core reset and never stay low too long after.
  task automatic check_ready_timing();
    if (core_up_edges <= RESET_READY_LIMIT + 1) begin
      for (int p = 0; p < PORTS; p++)
        if (req_ready[p])
          ready_seen[p] = 1'b1;
      if (host_fill_ready)
        ready_seen[4] = 1'b1;
      if (host_inv_ready)
        ready_seen[5] = 1'b1;
      if (core_up_edges == RESET_READY_LIMIT + 1 && ready_seen != 6'b111111)
        fail($sformatf("readies %06b (inv, fill, ports 3 to 0) not all back within %0d edges of the core reset",
                       ready_seen, RESET_READY_LIMIT));
      fill_ready_low = 0;
      inv_ready_wait = 0;
      return;
    end
    ready_seen = '0;

    fill_ready_low = host_fill_ready ? 0 : fill_ready_low + 1;
    if (fill_ready_low == FILL_READY_LOW_LIMIT + 1)
      fail($sformatf("host_fill_ready low for more than %0d cycles", FILL_READY_LOW_LIMIT));

    if (inv_presenting && model.outstanding_invalidations() < INV_DEPTH && !host_inv_ready)
      inv_ready_wait++;
    else
      inv_ready_wait = 0;
    if (inv_ready_wait == INV_READY_LIMIT + 2)
      fail($sformatf("host_inv_ready low for %0d cycles with fewer than eight outstanding", inv_ready_wait));
  endtask

  task automatic monitor_responses();
    int slot;
    int id;
    for (int p = 0; p < PORTS; p++)
      if (rsp_valid[p]) begin
        slot = int'(rsp_slot[p]);
        id = model.slots[p][slot].request_id;
        model.on_response(p, slot, rsp_hit[p], rsp_perm[p], rsp_pa[p]);
        if (rsp_perm[p] != 2'b00)
          translation_count[p]++;
        if (model.slots[p][slot].held && hold_of.exists(id)) begin
          if (hold_of[id] == HOLD_RANDOM)
            retire_queue[p].push_back('{slot, cycle + longint'(rng.between(hold_min, hold_max))});
          else if (hold_of[id] >= 0)
            retire_queue[p].push_back('{slot, cycle + longint'(hold_of[id])});
        end
        hold_of.delete(id);
      end
  endtask

  task automatic monitor_completions();
    int handle;
    if (!host_cmp_valid)
      return;
    model.on_completion(host_cmp_id);
    if (inv_order.size() > 0) begin
      handle = inv_order.pop_front();
      inv_done_cycle[handle] = cycle;
    end
  endtask

  task automatic monitor_misses();
    walk_t walk;
    host_fill_t fill;
    bit [60:0] fields;
    fields = {host_miss_tag, host_miss_pasid, host_miss_vpn};

    // A miss offered and not taken must stay offered, unchanged.
    if (miss_stalled && (!host_miss_valid || fields != miss_stalled_fields))
      fail("host_miss changed while it waited for host_miss_ready");
    miss_stalled = host_miss_valid && !host_miss_ready;
    miss_stalled_fields = fields;

    if (!(host_miss_valid && host_miss_ready))
      return;
    if (forbid_miss && host_miss_pasid == forbidden_pasid)
      fail($sformatf("miss for PASID %05h after its entry was disabled with the lookup still queued", forbidden_pasid));
    if (miss_order.size() > 0) begin
      if (miss_order[0].pasid != host_miss_pasid || miss_order[0].vpn != host_miss_vpn)
        fail($sformatf("miss for PASID %05h VPN %09h, expected PASID %05h VPN %09h next", host_miss_pasid,
                       host_miss_vpn, miss_order[0].pasid, miss_order[0].vpn));
      void'(miss_order.pop_front());
    end
    walk = model.on_miss(host_miss_tag, host_miss_pasid, host_miss_vpn, host_miss_write);
    fill.tag = host_miss_tag;
    fill.due = cycle + longint'(fill_latency) + longint'(rng.below(fill_jitter + 1));
    fill.key = walk.key;
    fill.held = fill_hold_all || hold_key.exists(walk.key);
    if (walk.fault && rng.percent(50))
      fill.word = fill_word(host_miss_tag, 1'b1, walk.large_page, 2'(rng.between(1, 3)), walk.attributes, walk.ppn);
    else if (walk.fault)
      fill.word = fill_word(host_miss_tag, 1'b0, walk.large_page, 2'b00, walk.attributes, walk.ppn);
    else
      fill.word = fill_word(host_miss_tag, 1'b0, walk.large_page, walk.perm, walk.attributes, walk.ppn);
    fill_pending.push_back(fill);
  endtask

  task automatic monitor_fills();
    longint waited;
    if (!(host_fill_valid && host_fill_ready))
      return;
    waited = cycle - fill_present_cycle;
    if (waited > fill_accept_wait_max)
      fill_accept_wait_max = waited;
    model.on_fill(host_fill_data[4:0]);
    fill_presenting = 1'b0;
  endtask

  task automatic monitor_invalidations();
    if (!(host_inv_valid && host_inv_ready))
      return;
    model.on_inv_accept(inv_current.seq, inv_current.id, inv_current.range, inv_current.pasid, inv_current.vpn,
                        inv_current.pages);
    inv_accept_cycle[inv_current.handle] = cycle;
    inv_order.push_back(inv_current.handle);
    inv_presenting = 1'b0;
  endtask

  task automatic monitor_retires();
    for (int p = 0; p < PORTS; p++)
      if (ret_valid[p])
        model.on_retire(p, int'(ret_slot[p]));
  endtask

  task automatic monitor_requests();
    dma_request_t request;
    for (int p = 0; p < PORTS; p++)
      if (req_valid[p] && req_ready[p] && presenting[p]) begin
        request = presented[p];
        model.on_request(p, request.slot, request.pasid, request.va, request.write, request.kind,
                         request.exact_latency, request.id);
        slot_claimed[p][request.slot] = 1'b0;
        presenting[p] = 1'b0;
      end
  endtask

  task automatic check_ages();
    for (int p = 0; p < PORTS; p++)
      for (int s = 0; s < SLOTS; s++)
        if (model.slots[p][s].busy && cycle - model.slots[p][s].accept_cycle > 6000)
          abort_run($sformatf("port %0d slot %0d unanswered for 6000 cycles", p, s));
  endtask

  // Core domain drivers

  // Directed cases name their slots from the reserved ranges, so background traffic stays out of them.
  function automatic int pick_slot(int port);
    int start;
    int slot;
    start = rng.below(SLOTS);
    for (int i = 0; i < SLOTS; i++) begin
      slot = (start + i) % SLOTS;
      if (reserve_slots && (slot < 16 || slot >= 96))
        continue;
      if (model.slot_idle(port, slot) && !slot_claimed[port][slot])
        return slot;
    end
    return -1;
  endfunction

  task automatic drive_core();
    dma_request_t request;
    bit [6:0] retire_slot;
    bit retire_now;
    int due;

    // present requests
    for (int p = 0; p < PORTS; p++) begin
      if (!presenting[p]) begin
        if (port_queue[p].size() > 0) begin
          request = port_queue[p][0];
          if (request.slot < 0)
            request.slot = pick_slot(p);
          if (request.slot >= 0) begin
            void'(port_queue[p].pop_front());
            presented[p] = request;
            presenting[p] = 1'b1;
          end
        end else if (traffic[p] != TRAFFIC_NONE && rst_core_n) begin
          if (generate_request(p, request)) begin
            if (request.slot < 0)
              request.slot = pick_slot(p);
            if (request.slot >= 0) begin
              presented[p] = request;
              presenting[p] = 1'b1;
            end
          end
        end
        if (presenting[p]) begin
          slot_claimed[p][presented[p].slot] = 1'b1;
          if (presented[p].retire_with)
            forced_retire[p].push_front(presented[p].slot);
        end
      end
      next_req_valid[p] = presenting[p];
      if (presenting[p]) begin
        next_req_pasid[p] = presented[p].pasid;
        next_req_va[p] = presented[p].va;
        next_req_slot[p] = 7'(presented[p].slot);
        next_req_write[p] = presented[p].write;
      end else begin
        next_req_pasid[p] = 20'(rng.next());
        next_req_va[p] = 48'(rng.next64());
        next_req_slot[p] = 7'(rng.next());
        next_req_write[p] = rng.next() & 1;
      end
    end

    // retire, one slot a port a cycle
    for (int p = 0; p < PORTS; p++) begin
      retire_now = 1'b0;
      retire_slot = 7'(rng.next());
      if (core_up_edges > 2 && forced_retire[p].size() > 0) begin
        retire_slot = 7'(forced_retire[p].pop_front());
        retire_now = 1'b1;
      end else if (core_up_edges > 2 && retire_queue[p].size() > 0) begin
        due = -1;
        foreach (retire_queue[p][i])
          if (retire_queue[p][i].due <= cycle && (due < 0 || retire_queue[p][i].due < retire_queue[p][due].due))
            due = i;
        if (due >= 0) begin
          retire_slot = 7'(retire_queue[p][due].slot);
          retire_queue[p].delete(due);
          retire_now = 1'b1;
        end
      end
      next_ret_valid[p] = retire_now;
      next_ret_slot[p] = retire_slot;
    end

    drive_host();
  endtask

  task automatic drive_host();
    int pick;
    host_inv_t inv;

    next_host_miss_ready = rng.percent(miss_ready_percent);

    // present fills
    if (!fill_presenting && rst_core_n) begin
      if (stray_fills.size() > 0) begin
        fill_current.word = stray_fills.pop_front();
        fill_current.tag = fill_current.word[4:0];
        fill_presenting = 1'b1;
      end else begin
        pick = -1;
        foreach (fill_pending[i])
          if (!fill_pending[i].held && fill_pending[i].due <= cycle)
            if (pick < 0 || (fill_any_order ? rng.percent(40) : fill_pending[i].due < fill_pending[pick].due))
              pick = i;
        if (pick >= 0) begin
          fill_current = fill_pending[pick];
          fill_pending.delete(pick);
          fill_presenting = 1'b1;
        end
      end
      if (fill_presenting)
        fill_present_cycle = cycle;
    end
    next_host_fill_valid = fill_presenting;
    if (fill_presenting)
      next_host_fill_data = fill_current.word;
    else
      next_host_fill_data = {rng.next64(), rng.next64()};

    // present invalidations, changing the page table first as a host does
    if (!inv_presenting && inv_pending.size() > 0) begin
      inv = inv_pending.pop_front();
      inv.seq = model.bump(inv.range, inv.pasid, inv.vpn, inv.pages);
      inv_current = inv;
      inv_presenting = 1'b1;
    end
    next_host_inv_valid = inv_presenting;
    if (inv_presenting) begin
      next_host_inv_range = inv_current.range;
      next_host_inv_pasid = inv_current.pasid;
      next_host_inv_vpn = inv_current.vpn;
      next_host_inv_pages = inv_current.pages;
      next_host_inv_id = inv_current.id;
    end else begin
      next_host_inv_range = rng.next() & 1;
      next_host_inv_pasid = 20'(rng.next());
      next_host_inv_vpn = 36'(rng.next64());
      next_host_inv_pages = 10'(rng.next());
      next_host_inv_id = 8'(rng.next());
    end
  endtask

  // AHB-Lite master on hclk

  always @(posedge hclk)
    if (!finished)
      ahb_edge();

  always @(negedge hclk) begin
    ahb_data_sel = next_ahb_data_sel;
    ahb_hwdata = next_ahb_hwdata;
    ahb_hsel = next_ahb_hsel;
    ahb_haddr = next_ahb_haddr;
    ahb_htrans = next_ahb_htrans;
    ahb_hwrite = next_ahb_hwrite;
    ahb_hsize = next_ahb_hsize;
    ahb_hburst = next_ahb_hburst;
    ahb_hprot = next_ahb_hprot;
  end

  task automatic ahb_edge();
    bit ready_now;
    hclk_cycle++;

    // After the first reset, hresp must be 0 from the first edge at which hresetn is seen low.
    if (!hresetn) begin
      ahb_reset_edges++;
      ahb_up_edges = 0;
      if (ahb_checks && ahb_hresp)
        fail("hresp 1 while hresetn is asserted");
      if (ahb_reset_edges >= 2) begin
        ahb_checks = 1'b1;
        if (!ahb_hreadyout || ahb_hresp)
          fail($sformatf("hreadyout %0d hresp %0d while hresetn is asserted, expected 1 and 0", ahb_hreadyout,
                         ahb_hresp));
      end
      ahb_abandon();
      ahb_idle_bus();
      return;
    end
    ahb_reset_edges = 0;
    ahb_up_edges++;
    ready_now = ahb_hready;

    // finish or extend the data phase
    if (ahb_data_active && ahb_data_op.sel) begin
      if (!ready_now) begin
        if (ahb_hresp) begin
          if (ahb_error_first)
            fail("ERROR response held low on hreadyout for more than one cycle");
          ahb_error_first = 1'b1;
        end else begin
          if (ahb_error_first)
            fail("ERROR response dropped hresp before its second cycle");
          ahb_wait++;
        end
        if (ahb_wait > ahb_wait_limit)
          abort_run($sformatf("AHB transfer to %08h stalled for %0d cycles", ahb_data_op.addr, ahb_wait));
      end else begin
        if (ahb_hresp && !ahb_error_first)
          fail($sformatf("one-cycle ERROR response to %08h", ahb_data_op.addr));
        if (!ahb_hresp && ahb_error_first)
          fail($sformatf("ERROR response to %08h ended with OKAY", ahb_data_op.addr));
        check_access_time(ahb_hresp);
        ahb_complete(ahb_hresp, ahb_hrdata, 1'b0);
      end
    end else begin
      if (ahb_checks && (!ahb_hreadyout || ahb_hresp))
        fail($sformatf("slave not idle (hreadyout %0d hresp %0d) with no transfer of its own",
                       ahb_hreadyout, ahb_hresp));
      if (ahb_data_active)
        ahb_complete(1'b0, '0, 1'b0);
    end

    // start the next address phase, held at IDLE until the slave has left its reset
    if (ready_now) begin
      ahb_data_active = ahb_address_active;
      ahb_data_op = ahb_address_op;
      ahb_address_active = 1'b0;
      ahb_error_first = 1'b0;
      ahb_wait = 0;
      next_ahb_data_sel = ahb_data_active && ahb_data_op.sel;
      if (ahb_data_active && ahb_data_op.write)
        next_ahb_hwdata = ahb_data_op.wdata;
      else
        next_ahb_hwdata = rng.next();
      if (ahb_up_edges >= 2 && ahb_queue.size() > 0) begin
        ahb_address_op = ahb_queue.pop_front();
        ahb_address_active = 1'b1;
        ahb_results[ahb_address_op.id].start_cycle = cycle;
        ahb_results[ahb_address_op.id].core_resets = core_resets;
        ahb_results[ahb_address_op.id].start_hclk = hclk_cycle;
        next_ahb_hsel = ahb_address_op.sel;
        next_ahb_haddr = ahb_address_op.addr;
        next_ahb_htrans = 2'b10;
        next_ahb_hwrite = ahb_address_op.write;
        next_ahb_hsize = ahb_address_op.size;
        next_ahb_hburst = 3'(rng.next());
        next_ahb_hprot = 4'(rng.next());
      end else begin
        ahb_idle_bus();
      end
    end
  endtask

  function automatic bit core_side(bit [31:0] addr);
    bit [11:0] offset;
    offset = addr[11:0];
    return offset == REG_CONTROL[11:0] || (offset >= 12'h040 && offset <= 12'h05C)
           || (offset >= REG_DIR[11:0] && offset < REG_DIR[11:0] + 12'(4 * CONTEXTS));
  endfunction

  // ID and STATUS answer at once, and a core-side access finishes within its bound.
  task automatic check_access_time(bit error);
    int cycles;
    bit legal;
    legal = ahb_data_op.size == 3'd2 && ahb_data_op.addr[1:0] == 2'b00;
    cycles = ahb_wait + (error ? 2 : 1);
    if (!legal || ahb_results[ahb_data_op.id].core_resets != core_resets || !rst_core_n)
      return;
    if (!error && !core_side(ahb_data_op.addr) && ahb_wait != 0)
      fail($sformatf("access to %03h took %0d wait states, expected none", ahb_data_op.addr[11:0], ahb_wait));
    if (core_side(ahb_data_op.addr) && cycles > CORE_ACCESS_LIMIT && rst_core_n && core_up_edges > 20)
      fail($sformatf("core-side access to %03h took %0d cycles, limit %0d", ahb_data_op.addr[11:0], cycles,
                     CORE_ACCESS_LIMIT));
  endtask

  task automatic ahb_complete(bit error, bit [31:0] rdata, bit aborted);
    ahb_results[ahb_data_op.id].done = 1'b1;
    ahb_results[ahb_data_op.id].error = error;
    ahb_results[ahb_data_op.id].rdata = rdata;
    ahb_results[ahb_data_op.id].aborted = aborted;
    ahb_results[ahb_data_op.id].end_cycle = cycle;
    ahb_results[ahb_data_op.id].wait_states = ahb_wait;
    ahb_data_active = 1'b0;
    ahb_error_first = 1'b0;
    ahb_wait = 0;
  endtask

  // Idle cycles still drive a random address, with hsel set half of the time.
  task automatic ahb_idle_bus();
    next_ahb_hsel = rng.next() & 1;
    next_ahb_haddr = rng.next() & 32'h0000_0FFC;
    next_ahb_htrans = 2'b00;
    next_ahb_hwrite = rng.next() & 1;
    next_ahb_hsize = 3'd2;
    next_ahb_hburst = 3'd0;
    next_ahb_hprot = 4'b0011;
  endtask

  task automatic ahb_abandon();
    if (ahb_data_active)
      ahb_complete(1'b0, '0, 1'b1);
    if (ahb_address_active) begin
      ahb_data_op = ahb_address_op;
      ahb_complete(1'b0, '0, 1'b1);
      ahb_address_active = 1'b0;
    end
    next_ahb_data_sel = 1'b0;
  endtask

  // Run control

  task automatic abort_run(string why);
    if (finished)
      return;
    fail(why);
    finished = 1'b1;
    $display("BENCH FAIL %s: %0d checks failed", test_name, model.errors);
    $finish;
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (model.errors == 0) begin
      note($sformatf("done at cycle %0d, %0d translations", cycle,
                     translation_count[0] + translation_count[1] + translation_count[2] + translation_count[3]));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d checks failed", test_name, model.errors);
    end
    $finish;
  endtask

  task automatic wait_core(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(negedge hclk);
  endtask

  // DMA and host helpers for the tests

  function automatic int submit(int port, bit [19:0] pasid, bit [47:0] va, bit write, expect_t kind,
                                int slot = -1, int hold = HOLD_RANDOM, int exact_latency = -1);
    dma_request_t request;
    request.id = next_request_id++;
    request.pasid = pasid;
    request.va = va;
    request.write = write;
    request.slot = slot;
    request.kind = kind;
    request.exact_latency = exact_latency;
    request.hold = hold;
    request.retire_with = 1'b0;
    hold_of[request.id] = hold;
    model.log[request.id] = '{port, slot, pasid, va, write, 1'b0, 1'b0, 0, 0, 1'b0, 2'b00, '0, -1, -1};
    port_queue[port].push_back(request);
    return request.id;
  endfunction

  task automatic wait_answer(int id, int limit = 3000);
    int waited;
    waited = 0;
    while (!model.log[id].answered) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit)
        abort_run($sformatf("request %0d on port %0d (PASID %05h VA %012h) not answered in %0d cycles", id,
                            model.log[id].port, model.log[id].pasid, model.log[id].va, limit));
    end
  endtask

  function automatic int slot_of(int id);
    for (int p = 0; p < PORTS; p++)
      for (int s = 0; s < SLOTS; s++)
        if ((model.slots[p][s].busy && model.slots[p][s].request_id == id)
            || (model.slots[p][s].held && model.slots[p][s].held_request == id))
          return s;
    return -1;
  endfunction

  task automatic retire_request(int id);
    int slot;
    slot = slot_of(id);
    if (slot < 0 || !model.slots[model.log[id].port][slot].held
        || model.slots[model.log[id].port][slot].held_request != id)
      fail($sformatf("bench: request %0d holds no descriptor to retire", id));
    else
      forced_retire[model.log[id].port].push_back(slot);
  endtask

  task automatic retire_slot(int port, int slot);
    forced_retire[port].push_back(slot);
  endtask

  function automatic int held_count();
    int count;
    count = 0;
    for (int p = 0; p < PORTS; p++)
      for (int s = 0; s < SLOTS; s++)
        if (model.slots[p][s].held)
          count++;
    return count;
  endfunction

  function automatic bit requests_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (presenting[p] || port_queue[p].size() > 0)
        return 0;
      for (int s = 0; s < SLOTS; s++)
        if (model.slots[p][s].busy)
          return 0;
    end
    return 1;
  endfunction

  task automatic wait_requests_idle(int limit = 4000);
    int waited;
    waited = 0;
    while (!requests_idle()) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit)
        abort_run("requests still waiting after the drain limit");
    end
  endtask

  // Retire every held descriptor, including those waiting for their hold time.
  task automatic retire_everything(int limit = 2000);
    int waited;
    for (int p = 0; p < PORTS; p++) begin
      retire_queue[p].delete();
      for (int s = 0; s < SLOTS; s++)
        if (model.slots[p][s].held)
          forced_retire[p].push_back(s);
    end
    waited = 0;
    while (held_count() > 0) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit)
        abort_run("descriptors still held after retiring everything");
    end
  endtask

  function automatic int invalidate(bit range, bit [19:0] pasid, bit [35:0] vpn = '0, bit [9:0] pages = '0,
                                    int id = -1);
    host_inv_t inv;
    inv.handle = next_inv_handle++;
    inv.range = range;
    inv.pasid = pasid;
    inv.vpn = vpn;
    inv.pages = pages;
    if (id < 0) begin
      inv.id = next_inv_id;
      next_inv_id++;
    end else begin
      inv.id = 8'(id);
    end
    inv.seq = 0;
    inv_pending.push_back(inv);
    return inv.handle;
  endfunction

  function automatic bit completed(int handle);
    return inv_done_cycle.exists(handle);
  endfunction

  task automatic wait_accepted(int handle, int limit = 3000);
    int waited;
    waited = 0;
    while (!inv_accept_cycle.exists(handle)) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit)
        abort_run($sformatf("invalidation %0d not accepted in %0d cycles", handle, limit));
    end
  endtask

  task automatic wait_complete(int handle, int limit = 3000);
    int waited;
    waited = 0;
    while (!completed(handle)) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit)
        abort_run($sformatf("invalidation %0d not completed in %0d cycles", handle, limit));
    end
  endtask

  task automatic wait_invalidations(int limit = 6000);
    int waited;
    waited = 0;
    while (inv_pending.size() > 0 || inv_presenting || model.outstanding_invalidations() > 0) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit)
        abort_run("invalidations still outstanding after the drain limit");
    end
  endtask

  task automatic release_fills(bit [63:0] key);
    hold_key.delete(key);
    foreach (fill_pending[i])
      if (fill_pending[i].key == key)
        fill_pending[i].held = 1'b0;
  endtask

  task automatic release_all_fills();
    hold_key.delete();
    fill_hold_all = 1'b0;
    foreach (fill_pending[i])
      fill_pending[i].held = 1'b0;
  endtask

  // Bring everything to rest: answers, fills, retires and completions.
  task automatic drain(int limit = 6000);
    release_all_fills();
    for (int p = 0; p < PORTS; p++)
      traffic[p] = TRAFFIC_NONE;
    wait_requests_idle(limit);
    retire_everything();
    wait_invalidations(limit);
    wait_core(8);
    if (model.check_drained() != 0)
      abort_run("bench did not drain");
  endtask

  // AHB helpers for the tests

  task automatic ahb_transfer(bit write, bit [31:0] addr, bit [31:0] wdata, bit [2:0] size, bit sel,
                              output ahb_result_t result);
    ahb_op_t op;
    int id;
    int waited;
    id = ahb_next_id++;
    op = '{id, write, addr, wdata, size, sel};
    ahb_results[id] = '{default: 0};
    ahb_queue.push_back(op);
    waited = 0;
    while (!ahb_results[id].done) begin
      @(negedge hclk);
      waited++;
      if (waited > ahb_wait_limit + 20)
        abort_run($sformatf("AHB transfer to %08h never finished", addr));
    end
    result = ahb_results[id];
    ahb_results.delete(id);
  endtask

  task automatic ahb_read(bit [31:0] addr, output bit [31:0] data, output bit error);
    ahb_result_t result;
    ahb_transfer(1'b0, addr, '0, 3'd2, 1'b1, result);
    data = result.rdata;
    error = result.error;
  endtask

  task automatic ahb_write(bit [31:0] addr, bit [31:0] data, output bit error);
    ahb_result_t result;
    ahb_transfer(1'b1, addr, data, 3'd2, 1'b1, result);
    error = result.error;
  endtask

  task automatic reg_check(bit [31:0] addr, bit [31:0] expected, bit [31:0] mask = '1, bit expect_error = 1'b0);
    bit [31:0] data;
    bit error;
    ahb_read(addr, data, error);
    if (error != expect_error)
      fail($sformatf("read of %03h answered %s, expected %s", addr, error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
    else if (!error && ((data ^ expected) & mask) != 0)
      fail($sformatf("read of %03h gave %08h, expected %08h (mask %08h)", addr, data, expected, mask));
  endtask

  task automatic reg_write(bit [31:0] addr, bit [31:0] data, bit expect_error = 1'b0);
    bit error;
    ahb_write(addr, data, error);
    if (error != expect_error)
      fail($sformatf("write of %08h to %03h answered %s, expected %s", data, addr, error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
    if (!error && addr == REG_CONTROL) begin
      model.count_enable = data[0];
      if (data[1])
        for (int i = 0; i < COUNTERS; i++)
          model.counts[i] = 0;
    end
  endtask

  // A write cut by a reset is left to the test, which reads the entry back and forces the model.
  task automatic dir_write(int index, bit [31:0] value, output bit error);
    ahb_result_t result;
    longint start;
    int resets_before;
    start = cycle;
    resets_before = core_resets;
    model.dir_write_begin(index, value);
    ahb_transfer(1'b1, REG_DIR + 32'(4 * index), value, 3'd2, 1'b1, result);
    error = result.error;
    if (result.aborted || core_resets != resets_before)
      model.dir_write_open[index] = 1'b0;
    else
      model.dir_write_end(index, value, result.error, start, cycle);
  endtask

  // The model judges every answer; this adds what the test itself means to happen.
  task automatic dir_set(int index, bit [31:0] value, bit refused = 1'b0);
    bit error;
    dir_write(index, value, error);
    if (error != refused)
      fail($sformatf("DIR[%0d] write %08h answered %s, the test expects %s", index, value, error ? "ERROR" : "OKAY",
                     refused ? "ERROR" : "OKAY"));
  endtask

  task automatic dir_check(int index);
    bit [31:0] expected;
    bit [31:0] mask;
    expected = model.dir_expected(index, mask);
    reg_check(REG_DIR + 32'(4 * index), expected, mask);
  endtask

  task automatic load_pasid(int index, bit [19:0] pasid, bit enable = 1'b1);
    dir_set(index, dir_word(pasid, 1'b1, enable));
  endtask

  // A counter read includes every event settled before its address phase and none after its data phase.
  task automatic counter_check_live(int index);
    ahb_result_t result;
    longint low;
    longint high;
    ahb_transfer(1'b0, REG_COUNTERS + 32'(4 * index), '0, 3'd2, 1'b1, result);
    if (result.error || result.start_cycle < COUNTER_SETTLE + 64 || cycle - result.start_cycle > 50) begin
      if (result.error)
        fail($sformatf("read of %s answered ERROR", counter_name(index)));
      return;
    end
    low = count_history[(result.start_cycle - COUNTER_SETTLE - 1) % 64][index];
    high = model.counts[index];
    if (longint'(result.rdata) < low || longint'(result.rdata) > high)
      fail($sformatf("%s read %0d during traffic, expected %0d to %0d", counter_name(index), result.rdata, low, high));
  endtask

  task automatic counters_check();
    for (int i = 0; i < COUNTERS; i++)
      reg_check(REG_COUNTERS + 32'(4 * i), 32'(model.counts[i]));
  endtask

  // Resets

  task automatic core_reset_begin();
    rst_core_n = 1'b0;
    core_resets++;
    for (int p = 0; p < PORTS; p++) begin
      held_at_reset[p].delete();
      for (int s = 0; s < SLOTS; s++)
        if (model.slots[p][s].held)
          held_at_reset[p].push_back(s);
    end
    model.core_reset();
    for (int p = 0; p < PORTS; p++) begin
      retire_queue[p].delete();
      forced_retire[p].delete();
    end
    fill_pending.delete();
    fill_presenting = 1'b0;
    miss_order.delete();
    miss_stalled = 1'b0;
    inv_order.delete();
  endtask

  task automatic hclk_reset_begin();
    hresetn = 1'b0;
  endtask

  // Keep reset edges clear of both clocks' rising edges, which would race the bench's own sampling.
  function automatic bit near_edge(real at);
    real core_phase;
    real hclk_phase;
    real margin;
    margin = 0.03;
    core_phase = at - core_period * $floor(at / core_period);
    hclk_phase = (at - hclk_start) - hclk_period * $floor((at - hclk_start) / hclk_period);
    return (core_phase > core_low - margin && core_phase < core_low + margin)
           || (hclk_phase > hclk_period / 2.0 - margin && hclk_phase < hclk_period / 2.0 + margin);
  endfunction

  // Pulse one or both resets for a length from a random phase of both clocks.
  task automatic reset_pulse(bit core, bit ahb, real length);
    real delay;
    do
      delay = 0.001 * real'(rng.between(1, 1999));
    while (near_edge($realtime + delay) || near_edge($realtime + delay + length));
    #(delay);
    if (core)
      core_reset_begin();
    if (ahb)
      hclk_reset_begin();
    #(length);
    if (core) begin
      rst_core_n = 1'b1;
      core_rise_hclk = hclk_cycle;
    end
    if (ahb)
      hresetn = 1'b1;
  endtask

  task automatic reset_both(real length = reset_ns);
    reset_pulse(1'b1, 1'b1, length);
  endtask

  task automatic reset_core(real length = reset_ns);
    reset_pulse(1'b1, 1'b0, length);
  endtask

  task automatic reset_hclk(real length = reset_ns);
    reset_pulse(1'b0, 1'b1, length);
  endtask

  // Tests

  `include "iotlb_tests.svh"

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      req_pasid[p] = '0;
      req_va[p] = '0;
      req_slot[p] = '0;
      ret_slot[p] = '0;
      next_req_pasid[p] = '0;
      next_req_va[p] = '0;
      next_req_slot[p] = '0;
      next_ret_slot[p] = '0;
      presenting[p] = 1'b0;
      traffic[p] = TRAFFIC_NONE;
      translation_count[p] = 0;
      for (int s = 0; s < SLOTS; s++)
        slot_claimed[p][s] = 1'b0;
    end
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "smoke";
    if ($value$plusargs("seed=%d", seed) == 0)
      seed = 1;
    model = new();
    model.test_name = test_name;
    rng = new(64'(seed) ^ 64'(test_name.len()));
    note($sformatf("seed %0d, clk_core %.3f ns, hclk %.3f ns", seed, core_period, hclk_period));
    run_test();
    finish_run();
  end

  // stop a hung run
  initial begin
    real limit_ns;
    string names;
    limit_ns = 150000.0;
    if ($value$plusargs("test=%s", names))
      foreach (names[i])
        if (names[i] == ",")
          limit_ns += 150000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    abort_run($sformatf("watchdog expired at %.0f ns", limit_ns));
  end

endmodule
