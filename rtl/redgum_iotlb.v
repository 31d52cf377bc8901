// redgum_iotlb top level

module redgum_iotlb #(
    parameter CONTEXTS = 64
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

endmodule
