// redgum_iotlb top level

module redgum_iotlb #(
    parameter CONTEXTS = 48
) (
    // core clock and reset
    input  wire         clk_core,
    input  wire         rst_core_n,

    // DMA port 0
    input  wire         dma0_req_valid,
    output wire         dma0_req_ready,
    input  wire [19:0]  dma0_req_pasid,
    input  wire [47:0]  dma0_req_va,
    input  wire [6:0]   dma0_req_slot,
    input  wire         dma0_req_write,
    output wire         dma0_rsp_valid,
    output wire [51:0]  dma0_rsp_pa,
    output wire [1:0]   dma0_rsp_perm,
    output wire         dma0_rsp_hit,
    output wire [6:0]   dma0_rsp_slot,
    input  wire         dma0_ret_valid,
    input  wire [6:0]   dma0_ret_slot,

    // DMA port 1
    input  wire         dma1_req_valid,
    output wire         dma1_req_ready,
    input  wire [19:0]  dma1_req_pasid,
    input  wire [47:0]  dma1_req_va,
    input  wire [6:0]   dma1_req_slot,
    input  wire         dma1_req_write,
    output wire         dma1_rsp_valid,
    output wire [51:0]  dma1_rsp_pa,
    output wire [1:0]   dma1_rsp_perm,
    output wire         dma1_rsp_hit,
    output wire [6:0]   dma1_rsp_slot,
    input  wire         dma1_ret_valid,
    input  wire [6:0]   dma1_ret_slot,

    // DMA port 2
    input  wire         dma2_req_valid,
    output wire         dma2_req_ready,
    input  wire [19:0]  dma2_req_pasid,
    input  wire [47:0]  dma2_req_va,
    input  wire [6:0]   dma2_req_slot,
    input  wire         dma2_req_write,
    output wire         dma2_rsp_valid,
    output wire [51:0]  dma2_rsp_pa,
    output wire [1:0]   dma2_rsp_perm,
    output wire         dma2_rsp_hit,
    output wire [6:0]   dma2_rsp_slot,
    input  wire         dma2_ret_valid,
    input  wire [6:0]   dma2_ret_slot,

    // DMA port 3
    input  wire         dma3_req_valid,
    output wire         dma3_req_ready,
    input  wire [19:0]  dma3_req_pasid,
    input  wire [47:0]  dma3_req_va,
    input  wire [6:0]   dma3_req_slot,
    input  wire         dma3_req_write,
    output wire         dma3_rsp_valid,
    output wire [51:0]  dma3_rsp_pa,
    output wire [1:0]   dma3_rsp_perm,
    output wire         dma3_rsp_hit,
    output wire [6:0]   dma3_rsp_slot,
    input  wire         dma3_ret_valid,
    input  wire [6:0]   dma3_ret_slot,

    // host miss and fill
    output wire         host_miss_valid,
    input  wire         host_miss_ready,
    output wire [4:0]   host_miss_tag,
    output wire [19:0]  host_miss_pasid,
    output wire [35:0]  host_miss_vpn,
    output wire         host_miss_write,
    input  wire         host_fill_valid,
    output wire         host_fill_ready,
    input  wire [127:0] host_fill_data,

    // host invalidation and completion
    input  wire         host_inv_valid,
    output wire         host_inv_ready,
    input  wire         host_inv_range,
    input  wire [19:0]  host_inv_pasid,
    input  wire [35:0]  host_inv_vpn,
    input  wire [9:0]   host_inv_pages,
    input  wire [7:0]   host_inv_id,
    output wire         host_cmp_valid,
    output wire [7:0]   host_cmp_id,

    // AHB-Lite slave
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         ahb_hsel,
    input  wire [31:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [2:0]   ahb_hburst,
    input  wire [3:0]   ahb_hprot,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,
    output wire [31:0]  ahb_hrdata,

    // test
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [16:0]  scan_in,
    output wire [16:0]  scan_out
);


    // reset synchronizers
    wire         core_reset_n;
    wire         ahb_reset_n;
    wire         core_reset_seen_n;
    wire         ahb_reset_seen_n;
    wire         reset;
    wire         dma_port_reset_n;
    wire         host_port_reset_n;
    wire         dma_port_reset;
    wire         host_port_reset;

    iotlb_reset_sync core_reset_sync (
        .clk         (clk_core),
        .reset_n_in  (rst_core_n),
        .test_mode   (test_mode),
        .reset_n_out (core_reset_n)
    );

    iotlb_reset_sync ahb_reset_sync (
        .clk         (hclk),
        .reset_n_in  (hresetn),
        .test_mode   (test_mode),
        .reset_n_out (ahb_reset_n)
    );

    // Each end of the register handshake also sees the other domain's reset, asserted at once.
    iotlb_reset_sync core_reset_to_ahb (
        .clk         (hclk),
        .reset_n_in  (rst_core_n),
        .test_mode   (test_mode),
        .reset_n_out (core_reset_seen_n)
    );

    iotlb_reset_sync ahb_reset_to_core (
        .clk         (clk_core),
        .reset_n_in  (hresetn),
        .test_mode   (test_mode),
        .reset_n_out (ahb_reset_seen_n)
    );

    assign reset = ~core_reset_n;

    // Gate the core's handshake ports with reset synchronizers of their own, one for the DMA
    // ports on the west edge and one for the host ports on the east edge. The main copy reaches
    // every control register, and its buffer tree is too slow for the port budgets.
    iotlb_reset_sync dma_reset_sync (
        .clk         (clk_core),
        .reset_n_in  (rst_core_n),
        .test_mode   (test_mode),
        .reset_n_out (dma_port_reset_n)
    );

    iotlb_reset_sync host_reset_sync (
        .clk         (clk_core),
        .reset_n_in  (rst_core_n),
        .test_mode   (test_mode),
        .reset_n_out (host_port_reset_n)
    );

    assign dma_port_reset = ~dma_port_reset_n;
    assign host_port_reset = ~host_port_reset_n;

    // DMA ports as vectors
    wire [3:0]   req_valid;
    wire [3:0]   req_ready;
    wire [79:0]  req_pasid;
    wire [191:0] req_va;
    wire [27:0]  req_slot;
    wire [3:0]   req_write;
    wire [3:0]   rsp_valid;
    wire [207:0] rsp_pa;
    wire [7:0]   rsp_perm;
    wire [3:0]   rsp_hit;
    wire [27:0]  rsp_slot;
    wire [3:0]   ret_valid;
    wire [27:0]  ret_slot;

    assign req_valid = {dma3_req_valid, dma2_req_valid, dma1_req_valid, dma0_req_valid};
    assign req_pasid = {dma3_req_pasid, dma2_req_pasid, dma1_req_pasid, dma0_req_pasid};
    assign req_va = {dma3_req_va, dma2_req_va, dma1_req_va, dma0_req_va};
    assign req_slot = {dma3_req_slot, dma2_req_slot, dma1_req_slot, dma0_req_slot};
    assign req_write = {dma3_req_write, dma2_req_write, dma1_req_write, dma0_req_write};
    assign ret_valid = {dma3_ret_valid, dma2_ret_valid, dma1_ret_valid, dma0_ret_valid};
    assign ret_slot = {dma3_ret_slot, dma2_ret_slot, dma1_ret_slot, dma0_ret_slot};

    assign dma0_req_ready = req_ready[0];
    assign dma1_req_ready = req_ready[1];
    assign dma2_req_ready = req_ready[2];
    assign dma3_req_ready = req_ready[3];
    assign dma0_rsp_valid = rsp_valid[0];
    assign dma1_rsp_valid = rsp_valid[1];
    assign dma2_rsp_valid = rsp_valid[2];
    assign dma3_rsp_valid = rsp_valid[3];
    assign dma0_rsp_pa = rsp_pa[51:0];
    assign dma1_rsp_pa = rsp_pa[103:52];
    assign dma2_rsp_pa = rsp_pa[155:104];
    assign dma3_rsp_pa = rsp_pa[207:156];
    assign dma0_rsp_perm = rsp_perm[1:0];
    assign dma1_rsp_perm = rsp_perm[3:2];
    assign dma2_rsp_perm = rsp_perm[5:4];
    assign dma3_rsp_perm = rsp_perm[7:6];
    assign dma0_rsp_hit = rsp_hit[0];
    assign dma1_rsp_hit = rsp_hit[1];
    assign dma2_rsp_hit = rsp_hit[2];
    assign dma3_rsp_hit = rsp_hit[3];
    assign dma0_rsp_slot = rsp_slot[6:0];
    assign dma1_rsp_slot = rsp_slot[13:7];
    assign dma2_rsp_slot = rsp_slot[20:14];
    assign dma3_rsp_slot = rsp_slot[27:21];

    // Scan chains are stitched after synthesis.
    assign scan_out = 17'd0;

    // directory
    wire [79:0]         search_pasid;
    wire [3:0]          search_hit;
    wire [27:0]         search_context;
    wire                dir_search_valid;
    wire [19:0]         dir_search_pasid;
    wire                dir_found;
    wire [6:0]          dir_context;
    wire [CONTEXTS-1:0] context_enable;
    wire                disable_valid;
    wire [6:0]          disable_context;
    wire                dir_enable;
    wire                dir_large;
    wire                set_clean_valid;
    wire [6:0]          set_clean_context;
    wire                repoint_valid;
    wire [6:0]          repoint_context;
    wire                large_valid;
    wire [6:0]          large_context;
    wire [6:0]          dir_access_index;
    wire                dir_load_valid;
    wire [19:0]         dir_load_pasid;
    wire                dir_load_entry_valid;
    wire                dir_load_entry_enable;
    wire                dir_load_done;
    wire                dir_load_refused;
    wire [31:0]         dir_read_data;

    iotlb_pasid_dir #(
        .CONTEXTS (CONTEXTS)
    ) directory (
        .clk               (clk_core),
        .reset             (reset),
        .scan_en           (scan_en),
        .search_pasid      (search_pasid),
        .search_hit        (search_hit),
        .search_context    (search_context),
        .inv_search_valid  (dir_search_valid),
        .inv_search_pasid  (dir_search_pasid),
        .inv_found         (dir_found),
        .inv_context       (dir_context),
        .inv_enable        (dir_enable),
        .inv_large         (dir_large),
        .context_enable    (context_enable),
        .disable_valid     (disable_valid),
        .disable_context   (disable_context),
        .set_clean_valid   (set_clean_valid),
        .set_clean_context (set_clean_context),
        .set_large_valid   (large_valid),
        .set_large_context (large_context),
        .repoint_valid     (repoint_valid),
        .repoint_context   (repoint_context),
        .access_index      (dir_access_index),
        .load_valid        (dir_load_valid),
        .load_pasid        (dir_load_pasid),
        .load_entry_valid  (dir_load_entry_valid),
        .load_entry_enable (dir_load_entry_enable),
        .load_done         (dir_load_done),
        .load_refused      (dir_load_refused),
        .read_data         (dir_read_data)
    );

    // request ports
    wire [27:0]  busy_slot;
    wire [3:0]   busy;
    wire         issue_ok;
    wire [3:0]   answer_valid;
    wire [3:0]   answer_taken;
    wire [15:0]  request_oldest;
    wire [15:0]  request_second;
    wire [3:0]   grant_oldest;
    wire [3:0]   grant_second;
    wire [15:0]  bank_grant_oldest;
    wire [15:0]  bank_grant_second;
    wire [3:0]   issue_fault;
    wire [27:0]  issue_slot;
    wire [27:0]  issue_context;
    wire [143:0] issue_vpn;
    wire [47:0]  issue_offset;
    wire [3:0]   issue_write;
    wire [79:0]  issue_pasid;

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : request
            iotlb_req_port #(
                .CONTEXTS (CONTEXTS)
            ) request_port (
                .clk            (clk_core),
                .reset          (reset),
                .port_reset     (dma_port_reset),
                .scan_en        (scan_en),
                .req_valid      (req_valid[port]),
                .req_ready      (req_ready[port]),
                .req_pasid      (req_pasid[20*port +: 20]),
                .req_va         (req_va[48*port +: 48]),
                .req_slot       (req_slot[7*port +: 7]),
                .req_write      (req_write[port]),
                .search_pasid   (search_pasid[20*port +: 20]),
                .search_hit     (search_hit[port]),
                .search_context (search_context[7*port +: 7]),
                .busy_slot      (busy_slot[7*port +: 7]),
                .busy           (busy[port]),
                .context_enable (context_enable),
                .disable_valid  (disable_valid),
                .disable_context (disable_context),
                .issue_ok       (issue_ok),
                .answer_valid   (answer_valid[port]),
                .answer_taken   (answer_taken[port]),
                .request_oldest (request_oldest[4*port +: 4]),
                .request_second (request_second[4*port +: 4]),
                .grant_oldest   (grant_oldest[port]),
                .grant_second   (grant_second[port]),
                .issue_fault    (issue_fault[port]),
                .issue_slot     (issue_slot[7*port +: 7]),
                .issue_context  (issue_context[7*port +: 7]),
                .issue_vpn      (issue_vpn[36*port +: 36]),
                .issue_offset   (issue_offset[12*port +: 12]),
                .issue_write    (issue_write[port]),
                .issue_pasid    (issue_pasid[20*port +: 20])
            );

            // gather the grants of the four banks
            assign grant_oldest[port] = bank_grant_oldest[port] | bank_grant_oldest[4 + port] | bank_grant_oldest[8 + port] | bank_grant_oldest[12 + port];
            assign grant_second[port] = bank_grant_second[port] | bank_grant_second[4 + port] | bank_grant_second[8 + port] | bank_grant_second[12 + port];
        end
    endgenerate

    // banks
    wire [3:0]   fill_valid;
    wire [3:0]   fill_ready;
    wire [6:0]   fill_context;
    wire [35:0]  fill_vpn;
    wire         fill_size;
    wire [39:0]  fill_ppn;
    wire [1:0]   fill_perm;
    wire [3:0]   fill_attr;
    wire [3:0]   bank_inv_valid;
    wire [3:0]   bank_inv_ready;
    wire         bank_inv_sweep;
    wire [6:0]   bank_inv_context;
    wire [7:0]   bank_inv_set;
    wire [143:0] bank_inv_vpn;
    wire [3:0]   result_valid;
    wire [7:0]   result_port;
    wire [27:0]  result_slot;
    wire [27:0]  result_context;
    wire [143:0] result_vpn;
    wire [47:0]  result_offset;
    wire [3:0]   result_size;
    wire [159:0] result_ppn;
    wire [7:0]   result_perm;
    wire [3:0]   alloc_valid;
    wire [7:0]   alloc_port;
    wire [27:0]  alloc_slot;
    wire [27:0]  alloc_context;
    wire [79:0]  alloc_pasid;
    wire [143:0] alloc_vpn;
    wire [47:0]  alloc_offset;
    wire [3:0]   alloc_write;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : lookup
            wire        op_valid;
            wire [1:0]  op_kind;
            wire [1:0]  op_port;
            wire [6:0]  op_context;
            wire [35:0] op_vpn;
            wire        op_size;
            wire [39:0] op_ppn;
            wire [1:0]  op_perm;
            wire [3:0]  op_attr;

            iotlb_bank_arb arbiter (
                .clk            (clk_core),
                .reset          (reset),
                .scan_en        (scan_en),
                .request_oldest ({request_oldest[12 + bank], request_oldest[8 + bank], request_oldest[4 + bank], request_oldest[bank]}),
                .request_second ({request_second[12 + bank], request_second[8 + bank], request_second[4 + bank], request_second[bank]}),
                .grant_oldest   (bank_grant_oldest[4*bank +: 4]),
                .oldest_granted (grant_oldest),
                .grant_second   (bank_grant_second[4*bank +: 4]),
                .inv_valid      (bank_inv_valid[bank]),
                .inv_ready      (bank_inv_ready[bank]),
                .inv_sweep      (bank_inv_sweep),
                .inv_context    (bank_inv_context),
                .inv_set        (bank_inv_set),
                .inv_vpn        (bank_inv_vpn[36*bank +: 36]),
                .fill_valid     (fill_valid[bank]),
                .fill_ready     (fill_ready[bank]),
                .fill_context   (fill_context),
                .fill_vpn       (fill_vpn),
                .fill_size      (fill_size),
                .fill_ppn       (fill_ppn),
                .fill_perm      (fill_perm),
                .fill_attr      (fill_attr),
                .op_valid       (op_valid),
                .op_kind        (op_kind),
                .op_port        (op_port),
                .op_context     (op_context),
                .op_vpn         (op_vpn),
                .op_size        (op_size),
                .op_ppn         (op_ppn),
                .op_perm        (op_perm),
                .op_attr        (op_attr)
            );

            iotlb_bank tlb_bank (
                .clk            (clk_core),
                .reset          (reset),
                .scan_en        (scan_en),
                .op_valid       (op_valid),
                .op_kind        (op_kind),
                .op_port        (op_port),
                .op_context     (op_context),
                .op_vpn         (op_vpn),
                .op_size        (op_size),
                .op_ppn         (op_ppn),
                .op_perm        (op_perm),
                .op_attr        (op_attr),
                .issue_slot     (issue_slot),
                .issue_context  (issue_context),
                .issue_vpn      (issue_vpn),
                .issue_offset   (issue_offset),
                .issue_write    (issue_write),
                .issue_pasid    (issue_pasid),
                .result_valid   (result_valid[bank]),
                .result_port    (result_port[2*bank +: 2]),
                .result_slot    (result_slot[7*bank +: 7]),
                .result_context (result_context[7*bank +: 7]),
                .result_vpn     (result_vpn[36*bank +: 36]),
                .result_offset  (result_offset[12*bank +: 12]),
                .result_size    (result_size[bank]),
                .result_ppn     (result_ppn[40*bank +: 40]),
                .result_perm    (result_perm[2*bank +: 2]),
                .miss_valid     (alloc_valid[bank]),
                .miss_port      (alloc_port[2*bank +: 2]),
                .miss_slot      (alloc_slot[7*bank +: 7]),
                .miss_context   (alloc_context[7*bank +: 7]),
                .miss_pasid     (alloc_pasid[20*bank +: 20]),
                .miss_vpn       (alloc_vpn[36*bank +: 36]),
                .miss_offset    (alloc_offset[12*bank +: 12]),
                .miss_write     (alloc_write[bank])
            );
        end
    endgenerate

    // response ports and descriptor tracking
    wire [3:0]   hit_valid;
    wire [27:0]  hit_slot;
    wire [27:0]  hit_context;
    wire [143:0] hit_vpn;
    wire [3:0]   hit_size;
    wire [3:0]   count_hit;
    wire [3:0]   count_fault;
    wire [3:0]   stray_retire;
    wire [11:0]  alloc_count_index;
    wire [3:0]   alloc_count_valid;
    wire [207:0] answer_pa;
    wire [7:0]   answer_perm;
    wire [27:0]  answer_slot;
    wire [31:0]  charge_pending;
    wire         count_fill;
    wire         count_invalidation;
    wire         count_miss;
    wire         count_stray_fill;
    wire [6:0]   desc_context;
    wire         desc_counted;
    wire [2:0]   desc_index;
    wire         desc_size;
    wire [6:0]   desc_slot;
    wire [3:0]   desc_valid;
    wire [35:0]  desc_vpn;
    wire [2:0]   fill_release_index;
    wire         fill_release_valid;
    wire [6:0]   inv_accept_context;
    wire [35:0]  inv_accept_first;
    wire [2:0]   inv_accept_index;
    wire [35:0]  inv_accept_last;
    wire         inv_accept_valid;
    wire         inv_accept_wide;
    wire [7:0]   inv_active;
    wire         inv_busy;
    wire [55:0]  inv_context;
    wire [287:0] inv_first;
    wire [2:0]   inv_head;
    wire [287:0] inv_last;
    wire [7:0]   inv_scanning;
    wire [7:0]   inv_wide;
    wire [3:0]   pending_free;
    wire [11:0]  retire_count_index;
    wire [3:0]   retire_count_valid;
    wire [6:0]   scan_context;
    wire [11:0]  scan_count_index;
    wire [3:0]   scan_count_valid;
    wire [3:0]   scan_done;
    wire [35:0]  scan_first;
    wire [2:0]   scan_index;
    wire [35:0]  scan_last;
    wire         scan_start;
    wire         scan_wide;
    wire [5:0]   stale_count;
    wire [2:0]   stale_count_index;
    wire [3:0]   born_count_valid;
    wire [11:0]  born_count_index;
    wire [7:0]   born_charge;
    wire         stale_count_valid;

    generate
        for (port = 0; port < 4; port = port + 1) begin : response
            iotlb_rsp_port #(
                .PORT (port)
            ) response_port (
                .clk            (clk_core),
                .reset          (reset),
                .port_reset     (dma_port_reset),
                .scan_en        (scan_en),
                .result_valid   (result_valid),
                .result_port    (result_port),
                .result_slot    (result_slot),
                .result_context (result_context),
                .result_vpn     (result_vpn),
                .result_offset  (result_offset),
                .result_size    (result_size),
                .result_ppn     (result_ppn),
                .result_perm    (result_perm),
                .issue_fault    (issue_fault[port]),
                .issue_slot     (issue_slot[7*port +: 7]),
                .answer_valid   (answer_valid[port]),
                .answer_slot    (answer_slot[7*port +: 7]),
                .answer_pa      (answer_pa[52*port +: 52]),
                .answer_perm    (answer_perm[2*port +: 2]),
                .answer_taken   (answer_taken[port]),
                .hit_valid      (hit_valid[port]),
                .hit_slot       (hit_slot[7*port +: 7]),
                .hit_context    (hit_context[7*port +: 7]),
                .hit_vpn        (hit_vpn[36*port +: 36]),
                .hit_size       (hit_size[port]),
                .rsp_valid      (rsp_valid[port]),
                .rsp_pa         (rsp_pa[52*port +: 52]),
                .rsp_perm       (rsp_perm[2*port +: 2]),
                .rsp_hit        (rsp_hit[port]),
                .rsp_slot       (rsp_slot[7*port +: 7]),
                .count_hit      (count_hit[port]),
                .count_fault    (count_fault[port])
            );

            iotlb_inflight tracker (
                .clk                (clk_core),
                .reset              (reset),
                .scan_en            (scan_en),
                .busy_slot          (busy_slot[7*port +: 7]),
                .busy               (busy[port]),
                .retire_valid       (ret_valid[port]),
                .retire_slot        (ret_slot[7*port +: 7]),
                .stray_retire       (stray_retire[port]),
                .hit_valid          (hit_valid[port]),
                .hit_slot           (hit_slot[7*port +: 7]),
                .hit_context        (hit_context[7*port +: 7]),
                .hit_vpn            (hit_vpn[36*port +: 36]),
                .hit_size           (hit_size[port]),
                .desc_valid         (desc_valid[port]),
                .desc_slot          (desc_slot),
                .desc_context       (desc_context),
                .desc_vpn           (desc_vpn),
                .desc_size          (desc_size),
                .desc_counted       (desc_counted),
                .desc_index         (desc_index),
                .pending_free       (pending_free[port]),
                .inv_head           (inv_head),
                .inv_active         (inv_active),
                .inv_scanning       (inv_scanning),
                .inv_wide           (inv_wide),
                .inv_context        (inv_context),
                .inv_first          (inv_first),
                .inv_last           (inv_last),
                .scan_start         (scan_start),
                .scan_index         (scan_index),
                .scan_wide          (scan_wide),
                .scan_context       (scan_context),
                .scan_first         (scan_first),
                .scan_last          (scan_last),
                .scan_done          (scan_done[port]),
                .alloc_count_valid  (alloc_count_valid[port]),
                .alloc_count_index  (alloc_count_index[3*port +: 3]),
                .scan_count_valid   (scan_count_valid[port]),
                .scan_count_index   (scan_count_index[3*port +: 3]),
                .retire_count_valid (retire_count_valid[port]),
                .retire_count_index (retire_count_index[3*port +: 3]),
                .charge_pending     (charge_pending[8*port +: 8])
            );
        end
    endgenerate

    // miss table and fills
    iotlb_miss miss_table (
        .clk                (clk_core),
        .reset              (reset),
        .port_reset         (host_port_reset),
        .scan_en            (scan_en),
        .alloc_valid        (alloc_valid),
        .alloc_port         (alloc_port),
        .alloc_slot         (alloc_slot),
        .alloc_context      (alloc_context),
        .alloc_pasid        (alloc_pasid),
        .alloc_vpn          (alloc_vpn),
        .alloc_offset       (alloc_offset),
        .alloc_write        (alloc_write),
        .issue_ok           (issue_ok),
        .fill_valid         (fill_valid),
        .fill_ready         (fill_ready),
        .fill_context       (fill_context),
        .fill_vpn           (fill_vpn),
        .fill_size          (fill_size),
        .fill_ppn           (fill_ppn),
        .fill_perm          (fill_perm),
        .fill_attr          (fill_attr),
        .large_valid        (large_valid),
        .large_context      (large_context),
        .answer_valid       (answer_valid),
        .answer_slot        (answer_slot),
        .answer_pa          (answer_pa),
        .answer_perm        (answer_perm),
        .answer_taken       (answer_taken),
        .desc_valid         (desc_valid),
        .desc_slot          (desc_slot),
        .desc_context       (desc_context),
        .desc_vpn           (desc_vpn),
        .desc_size          (desc_size),
        .desc_counted       (desc_counted),
        .desc_index         (desc_index),
        .pending_free       (pending_free),
        .inv_busy           (inv_busy),
        .inv_active         (inv_active),
        .inv_head           (inv_head),
        .inv_wide           (inv_wide),
        .inv_context        (inv_context),
        .inv_first          (inv_first),
        .inv_last           (inv_last),
        .inv_accept_valid   (inv_accept_valid),
        .inv_accept_index   (inv_accept_index),
        .inv_accept_wide    (inv_accept_wide),
        .inv_accept_context (inv_accept_context),
        .inv_accept_first   (inv_accept_first),
        .inv_accept_last    (inv_accept_last),
        .born_count_valid   (born_count_valid),
        .born_count_index   (born_count_index),
        .born_charge        (born_charge),
        .stale_count_valid  (stale_count_valid),
        .stale_count_index  (stale_count_index),
        .stale_count        (stale_count),
        .fill_release_valid (fill_release_valid),
        .fill_release_index (fill_release_index),
        .host_miss_valid    (host_miss_valid),
        .host_miss_ready    (host_miss_ready),
        .host_miss_tag      (host_miss_tag),
        .host_miss_pasid    (host_miss_pasid),
        .host_miss_vpn      (host_miss_vpn),
        .host_miss_write    (host_miss_write),
        .host_fill_valid    (host_fill_valid),
        .host_fill_ready    (host_fill_ready),
        .host_fill_data     (host_fill_data),
        .count_miss         (count_miss),
        .count_fill         (count_fill),
        .count_stray_fill   (count_stray_fill)
    );

    // invalidation sequencer
    iotlb_inv_seq #(
        .CONTEXTS (CONTEXTS)
    ) invalidation (
        .clk                (clk_core),
        .reset              (reset),
        .port_reset         (host_port_reset),
        .scan_en            (scan_en),
        .host_inv_valid     (host_inv_valid),
        .host_inv_ready     (host_inv_ready),
        .host_inv_range     (host_inv_range),
        .host_inv_pasid     (host_inv_pasid),
        .host_inv_vpn       (host_inv_vpn),
        .host_inv_pages     (host_inv_pages),
        .host_inv_id        (host_inv_id),
        .host_cmp_valid     (host_cmp_valid),
        .host_cmp_id        (host_cmp_id),
        .dir_search_valid   (dir_search_valid),
        .dir_search_pasid   (dir_search_pasid),
        .dir_found          (dir_found),
        .dir_context        (dir_context),
        .dir_large          (dir_large),
        .dir_enable         (dir_enable),
        .context_enable     (context_enable),
        .set_clean_valid    (set_clean_valid),
        .set_clean_context  (set_clean_context),
        .repoint_valid      (repoint_valid),
        .repoint_context    (repoint_context),
        .bank_inv_valid     (bank_inv_valid),
        .bank_inv_ready     (bank_inv_ready),
        .bank_inv_sweep     (bank_inv_sweep),
        .bank_inv_context   (bank_inv_context),
        .bank_inv_set       (bank_inv_set),
        .bank_inv_vpn       (bank_inv_vpn),
        .inv_busy           (inv_busy),
        .inv_head           (inv_head),
        .inv_active         (inv_active),
        .inv_scanning       (inv_scanning),
        .inv_wide           (inv_wide),
        .inv_context        (inv_context),
        .inv_first          (inv_first),
        .inv_last           (inv_last),
        .inv_accept_valid   (inv_accept_valid),
        .inv_accept_index   (inv_accept_index),
        .inv_accept_wide    (inv_accept_wide),
        .inv_accept_context (inv_accept_context),
        .inv_accept_first   (inv_accept_first),
        .inv_accept_last    (inv_accept_last),
        .scan_start         (scan_start),
        .scan_index         (scan_index),
        .scan_wide          (scan_wide),
        .scan_context       (scan_context),
        .scan_first         (scan_first),
        .scan_last          (scan_last),
        .scan_done          (scan_done),
        .alloc_count_valid  (alloc_count_valid),
        .alloc_count_index  (alloc_count_index),
        .scan_count_valid   (scan_count_valid),
        .scan_count_index   (scan_count_index),
        .retire_count_valid (retire_count_valid),
        .retire_count_index (retire_count_index),
        .charge_pending     (charge_pending),
        .born_count_valid   (born_count_valid),
        .born_count_index   (born_count_index),
        .born_charge        (born_charge),
        .stale_count_valid  (stale_count_valid),
        .stale_count_index  (stale_count_index),
        .stale_count        (stale_count),
        .fill_release_valid (fill_release_valid),
        .fill_release_index (fill_release_index),
        .count_invalidation (count_invalidation)
    );

    // registers
    iotlb_ahb_regs #(
        .CONTEXTS (CONTEXTS)
    ) registers (
        .hclk                  (hclk),
        .ahb_reset             (~ahb_reset_n),
        .core_reset_seen       (~core_reset_seen_n),
        .ahb_hsel              (ahb_hsel),
        .ahb_haddr             (ahb_haddr),
        .ahb_htrans            (ahb_htrans),
        .ahb_hwrite            (ahb_hwrite),
        .ahb_hsize             (ahb_hsize),
        .ahb_hwdata            (ahb_hwdata),
        .ahb_hready            (ahb_hready),
        .ahb_hreadyout         (ahb_hreadyout),
        .ahb_hresp             (ahb_hresp),
        .ahb_hrdata            (ahb_hrdata),
        .clk                   (clk_core),
        .reset                 (reset),
        .ahb_reset_seen        (~ahb_reset_seen_n),
        .scan_en               (scan_en),
        .dir_access_index      (dir_access_index),
        .dir_load_valid        (dir_load_valid),
        .dir_load_pasid        (dir_load_pasid),
        .dir_load_entry_valid  (dir_load_entry_valid),
        .dir_load_entry_enable (dir_load_entry_enable),
        .dir_load_done         (dir_load_done),
        .dir_load_refused      (dir_load_refused),
        .dir_read_data         (dir_read_data),
        .event_hit             (count_hit),
        .event_fault           (count_fault),
        .event_miss            (count_miss),
        .event_fill            (count_fill),
        .event_stray_retire    (stray_retire),
        .event_stray_fill      (count_stray_fill),
        .event_invalidation    (count_invalidation)
    );

endmodule
