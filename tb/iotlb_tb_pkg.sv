// redgum_iotlb testbench types

package iotlb_tb_pkg;

  localparam int PORTS = 4;
  localparam int SLOTS = 128;
  localparam int CONTEXTS = 48;
  localparam int MISS_TAGS = 32;
  localparam int INV_DEPTH = 8;

  // timing fixed by the interface, in cycles from the transfer edge to the launch edge
  localparam int HIT_LATENCY = 7;
  localparam int FILL_ANSWER_LIMIT = 13;
  localparam int FILL_READY_LOW_LIMIT = 16;
  localparam int HIT_AFTER_FILL = 16;
  localparam int INV_READY_LIMIT = 2;
  localparam int RESET_READY_LIMIT = 4;
  localparam int STATUS_ASSERT_LIMIT = 3;
  localparam int STATUS_RELEASE_LIMIT = 6;
  localparam int CORE_ACCESS_LIMIT = 12;
  localparam int COUNTER_SETTLE = 8;
  localparam int SWEEP_SETS = 256;
  localparam int SWEEP_LIMIT = 264;
  localparam int NO_ENTRY_LIMIT = 8;
  localparam int PROBE_SCAN = 128;
  localparam int PROBE_EXTRA = 8;
  localparam int PROGRESS_SLACK = 16;

  // descriptor hold times for the DMA engines
  localparam int HOLD_MANUAL = -1;
  localparam int HOLD_RANDOM = -2;

  // register map
  localparam bit [31:0] REG_ID = 32'h000;
  localparam bit [31:0] REG_STATUS = 32'h004;
  localparam bit [31:0] REG_CONTROL = 32'h008;
  localparam bit [31:0] REG_COUNTERS = 32'h040;
  localparam bit [31:0] REG_DIR = 32'h100;
  localparam bit [31:0] ID_VALUE = {16'h5247, 8'h01, 8'(CONTEXTS)};

  // directory word
  localparam int DIR_VALID = 24;
  localparam int DIR_ENABLE = 25;
  localparam int DIR_CLEAN = 26;
  localparam int DIR_LARGE = 27;

  typedef enum int {
    CNT_HITS,
    CNT_MISSES,
    CNT_FAULTS,
    CNT_FILLS,
    CNT_STRAY_RETIRES,
    CNT_STRAY_FILLS,
    CNT_INVALIDATIONS,
    CNT_REFUSED
  } counter_t;
  localparam int COUNTERS = 8;

  typedef enum int {
    EXPECT_ANY,
    EXPECT_HIT,
    EXPECT_MISS,
    EXPECT_FAULT
  } expect_t;

  function automatic string counter_name(int index);
    case (index)
      CNT_HITS: return "HITS";
      CNT_MISSES: return "MISSES";
      CNT_FAULTS: return "FAULTS";
      CNT_FILLS: return "FILLS";
      CNT_STRAY_RETIRES: return "STRAY_RETIRES";
      CNT_STRAY_FILLS: return "STRAY_FILLS";
      CNT_INVALIDATIONS: return "INVALIDATIONS";
      default: return "REFUSED";
    endcase
  endfunction

  // splitmix64 finalizer
  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // Keep our own generator so that a run repeats whatever the simulator does to $urandom.
  class tb_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = mix64(seed ^ 64'h5DEE_CE66_D1CE_4E5B);
    endfunction

    function bit [31:0] next();
      bit [63:0] word;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      word = mix64(state);
      return word[63:32];
    endfunction

    function bit [63:0] next64();
      bit [63:0] word;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      word = mix64(state);
      return word;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % 32'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction
  endclass

  // address fields
  function automatic bit [47:0] make_va(bit [25:0] upper, int bank, int set, bit [11:0] offset);
    bit [47:0] va;
    va[47:22] = upper;
    va[21:14] = 8'(set);
    va[13:12] = 2'(bank);
    va[11:0] = offset;
    return va;
  endfunction

  function automatic int bank_of(bit [47:0] va);
    return int'(va[13:12]);
  endfunction

  function automatic int set_of(bit [47:0] va);
    return int'(va[21:14]);
  endfunction

  function automatic bit [51:0] physical_address(bit [39:0] ppn, bit large_page, bit [47:0] va);
    if (large_page)
      return {ppn[39:9], va[20:0]};
    return {ppn, va[11:0]};
  endfunction

  // A page key holds the PASID, the size and the page number, so one key names one mapping.
  function automatic bit [63:0] page_key(bit [19:0] pasid, bit [35:0] vpn, bit large_page);
    if (large_page)
      return {7'd0, 1'b1, pasid, vpn[35:9], 9'd0};
    return {7'd0, 1'b0, pasid, vpn};
  endfunction

  function automatic bit [63:0] region_key(bit [19:0] pasid, bit [35:0] vpn);
    return {17'd0, pasid, vpn[35:9]};
  endfunction

  function automatic bit [127:0] fill_word(bit [4:0] tag, bit fault, bit large_page, bit [1:0] perm,
                                           bit [3:0] attributes, bit [39:0] ppn);
    bit [127:0] word;
    word = '0;
    word[4:0] = tag;
    word[8] = fault;
    word[9] = large_page;
    word[11:10] = perm;
    word[15:12] = attributes;
    word[55:16] = ppn;
    return word;
  endfunction

  // probe cost of a range, and the same range widened to whole 2 MB regions
  function automatic int probe_cycles(bit [35:0] first, int pages);
    return (int'(first[1:0]) + pages + 3) / 4;
  endfunction

  function automatic int widened_pages(bit [35:0] first, int pages);
    bit [35:0] last;
    last = first + 36'(pages - 1);
    return (int'(last[35:9]) - int'(first[35:9]) + 1) * 512;
  endfunction

  // completion bound from acceptance with nothing in flight
  function automatic int completion_bound(bit has_entry, bit range, bit [35:0] first, int pages, bit widen);
    int cost;
    if (!has_entry)
      return NO_ENTRY_LIMIT;
    if (!range)
      return SWEEP_LIMIT;
    cost = widen ? probe_cycles({first[35:9], 9'd0}, widened_pages(first, pages)) : probe_cycles(first, pages);
    if (cost > SWEEP_SETS)
      return SWEEP_LIMIT;
    return (cost > PROBE_SCAN ? cost : PROBE_SCAN) + PROBE_EXTRA;
  endfunction

  function automatic bit [31:0] dir_word(bit [19:0] pasid, bit valid, bit enable);
    bit [31:0] word;
    word = '0;
    word[19:0] = pasid;
    word[DIR_VALID] = valid;
    word[DIR_ENABLE] = enable;
    return word;
  endfunction

endpackage
