// Control outputs after reset

`timescale 1ns/1ps

`ifndef XCHECK_TOP
`define XCHECK_TOP redgum_iotlb
`endif

module xcheck_tb;

    // clocks at their rated periods, hclk started off the core's phase
    reg clk_core = 1'b0;
    reg hclk = 1'b0;
    reg rst_core_n = 1'b1;
    reg hresetn = 1'b1;

    always #0.5555 clk_core = ~clk_core;

    initial begin
        #0.37;
        forever #1.0 hclk = ~hclk;
    end

    // DMA ports
    reg  [3:0]   req_valid = 4'd0;
    wire [3:0]   req_ready;
    reg  [79:0]  req_pasid = 80'd0;
    reg  [191:0] req_va = 192'd0;
    reg  [27:0]  req_slot = 28'd0;
    reg  [3:0]   req_write = 4'd0;
    wire [3:0]   rsp_valid;
    wire [207:0] rsp_pa;
    wire [7:0]   rsp_perm;
    wire [3:0]   rsp_hit;
    wire [27:0]  rsp_slot;
    reg  [3:0]   ret_valid = 4'd0;
    reg  [27:0]  ret_slot = 28'd0;

    // host ports
    wire         host_miss_valid;
    reg          host_miss_ready = 1'b1;
    wire [4:0]   host_miss_tag;
    wire [19:0]  host_miss_pasid;
    wire [35:0]  host_miss_vpn;
    wire         host_miss_write;
    reg          host_fill_valid = 1'b0;
    wire         host_fill_ready;
    reg  [127:0] host_fill_data = 128'd0;
    reg          host_inv_valid = 1'b0;
    wire         host_inv_ready;
    reg          host_inv_range = 1'b0;
    reg  [19:0]  host_inv_pasid = 20'd0;
    reg  [35:0]  host_inv_vpn = 36'd0;
    reg  [9:0]   host_inv_pages = 10'd0;
    reg  [7:0]   host_inv_id = 8'd0;
    wire         host_cmp_valid;
    wire [7:0]   host_cmp_id;

    // AHB-Lite
    reg          ahb_hsel = 1'b0;
    reg  [31:0]  ahb_haddr = 32'd0;
    reg  [1:0]   ahb_htrans = 2'b00;
    reg          ahb_hwrite = 1'b0;
    reg  [2:0]   ahb_hsize = 3'd2;
    wire         ahb_hreadyout;
    wire         ahb_hresp;
    wire [31:0]  ahb_hrdata;
    reg  [31:0]  ahb_hwdata = 32'd0;
    reg          ahb_data_phase = 1'b0;
    wire         ahb_hready = ahb_data_phase ? ahb_hreadyout : 1'b1;

    wire [16:0]  scan_out;

    `XCHECK_TOP dut (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .dma0_req_valid  (req_valid[0]),
        .dma0_req_ready  (req_ready[0]),
        .dma0_req_pasid  (req_pasid[19:0]),
        .dma0_req_va     (req_va[47:0]),
        .dma0_req_slot   (req_slot[6:0]),
        .dma0_req_write  (req_write[0]),
        .dma0_rsp_valid  (rsp_valid[0]),
        .dma0_rsp_pa     (rsp_pa[51:0]),
        .dma0_rsp_perm   (rsp_perm[1:0]),
        .dma0_rsp_hit    (rsp_hit[0]),
        .dma0_rsp_slot   (rsp_slot[6:0]),
        .dma0_ret_valid  (ret_valid[0]),
        .dma0_ret_slot   (ret_slot[6:0]),
        .dma1_req_valid  (req_valid[1]),
        .dma1_req_ready  (req_ready[1]),
        .dma1_req_pasid  (req_pasid[39:20]),
        .dma1_req_va     (req_va[95:48]),
        .dma1_req_slot   (req_slot[13:7]),
        .dma1_req_write  (req_write[1]),
        .dma1_rsp_valid  (rsp_valid[1]),
        .dma1_rsp_pa     (rsp_pa[103:52]),
        .dma1_rsp_perm   (rsp_perm[3:2]),
        .dma1_rsp_hit    (rsp_hit[1]),
        .dma1_rsp_slot   (rsp_slot[13:7]),
        .dma1_ret_valid  (ret_valid[1]),
        .dma1_ret_slot   (ret_slot[13:7]),
        .dma2_req_valid  (req_valid[2]),
        .dma2_req_ready  (req_ready[2]),
        .dma2_req_pasid  (req_pasid[59:40]),
        .dma2_req_va     (req_va[143:96]),
        .dma2_req_slot   (req_slot[20:14]),
        .dma2_req_write  (req_write[2]),
        .dma2_rsp_valid  (rsp_valid[2]),
        .dma2_rsp_pa     (rsp_pa[155:104]),
        .dma2_rsp_perm   (rsp_perm[5:4]),
        .dma2_rsp_hit    (rsp_hit[2]),
        .dma2_rsp_slot   (rsp_slot[20:14]),
        .dma2_ret_valid  (ret_valid[2]),
        .dma2_ret_slot   (ret_slot[20:14]),
        .dma3_req_valid  (req_valid[3]),
        .dma3_req_ready  (req_ready[3]),
        .dma3_req_pasid  (req_pasid[79:60]),
        .dma3_req_va     (req_va[191:144]),
        .dma3_req_slot   (req_slot[27:21]),
        .dma3_req_write  (req_write[3]),
        .dma3_rsp_valid  (rsp_valid[3]),
        .dma3_rsp_pa     (rsp_pa[207:156]),
        .dma3_rsp_perm   (rsp_perm[7:6]),
        .dma3_rsp_hit    (rsp_hit[3]),
        .dma3_rsp_slot   (rsp_slot[27:21]),
        .dma3_ret_valid  (ret_valid[3]),
        .dma3_ret_slot   (ret_slot[27:21]),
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
        .ahb_hburst      (3'd0),
        .ahb_hprot       (4'b0011),
        .ahb_hwdata      (ahb_hwdata),
        .ahb_hready      (ahb_hready),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp),
        .ahb_hrdata      (ahb_hrdata),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (17'd0),
        .scan_out        (scan_out)
    );

    // Judge every control output of the interface
    reg checking = 1'b0;
    reg [8*12-1:0] phase = "idle";
    integer checks = 0;
    integer failures = 0;

    task judge;
        input [8*24-1:0] name;
        input value;
        begin
            checks = checks + 1;
            if (value !== 1'b0 && value !== 1'b1) begin
                failures = failures + 1;
                if (failures <= 12)
                    $display("xcheck: %0s is %b at %.3f ns (%0s)", name, value, $realtime, phase);
            end
        end
    endtask

    task judge_all;
        begin
            judge("dma0_req_ready", req_ready[0]);
            judge("dma1_req_ready", req_ready[1]);
            judge("dma2_req_ready", req_ready[2]);
            judge("dma3_req_ready", req_ready[3]);
            judge("dma0_rsp_valid", rsp_valid[0]);
            judge("dma1_rsp_valid", rsp_valid[1]);
            judge("dma2_rsp_valid", rsp_valid[2]);
            judge("dma3_rsp_valid", rsp_valid[3]);
            judge("host_miss_valid", host_miss_valid);
            judge("host_fill_ready", host_fill_ready);
            judge("host_inv_ready", host_inv_ready);
            judge("host_cmp_valid", host_cmp_valid);
            judge("ahb_hreadyout", ahb_hreadyout);
            judge("ahb_hresp", ahb_hresp);
        end
    endtask

    // Sample between edges, where every output has settled
    always @(negedge clk_core)
        if (checking)
            judge_all;

    always @(negedge hclk)
        if (checking)
            judge_all;

    // Count the answers to the first transfers
    integer responses = 0;
    integer completions = 0;

    always @(posedge clk_core) begin
        responses = responses + (rsp_valid[0] === 1'b1) + (rsp_valid[1] === 1'b1) + (rsp_valid[2] === 1'b1) + (rsp_valid[3] === 1'b1);
        completions = completions + (host_cmp_valid === 1'b1);
    end

    // Core-side drivers change after the edge
    task core_cycles;
        input integer count;
        begin
            repeat (count) @(posedge clk_core);
            #0.1;
        end
    endtask

    task hclk_cycles;
        input integer count;
        begin
            repeat (count) @(posedge hclk);
            #0.1;
        end
    endtask

    // One AHB-Lite read, waiting out the wait states
    integer waited;

    task ahb_read;
        input [31:0] address;
        begin
            hclk_cycles(1);
            ahb_hsel = 1'b1;
            ahb_haddr = address;
            ahb_htrans = 2'b10;
            ahb_hwrite = 1'b0;
            hclk_cycles(1);
            ahb_htrans = 2'b00;
            ahb_hsel = 1'b0;
            ahb_data_phase = 1'b1;
            waited = 0;
            @(posedge hclk);
            while (ahb_hready !== 1'b1 && waited < 40) begin
                waited = waited + 1;
                @(posedge hclk);
            end
            #0.1;
            ahb_data_phase = 1'b0;
            $display("xcheck: read of %03h ended after %0d wait states, hresp %b", address[11:0], waited, ahb_hresp);
        end
    endtask

    integer port;
    integer seen;

    initial begin
        // assert both resets from an unknown state, for longer than 16 edges of each clock
        #3.0;
        rst_core_n = 1'b0;
        hresetn = 1'b0;
        $display("xcheck: both resets asserted at %.3f ns", $realtime);
        core_cycles(2);
        hclk_cycles(2);
        phase = "in reset";
        checking = 1'b1;
        #40.0;
        rst_core_n = 1'b1;
        #0.73;
        hresetn = 1'b1;
        $display("xcheck: both resets released by %.3f ns", $realtime);

        // idle after reset
        phase = "idle";
        core_cycles(64);
        $display("xcheck: %0d samples so far, %0d unknown", checks, failures);

        // first transfers: a request on every port, an invalidation and two register reads
        phase = "traffic";
        for (port = 0; port < 4; port = port + 1) begin
            req_pasid[20*port +: 20] = 20'h0_0AB0 + port;
            req_va[48*port +: 48] = {16'h0000, 32'h0012_3000} + (port << 12);
            req_slot[7*port +: 7] = port + 3;
        end
        req_valid = 4'b1111;
        seen = 0;
        while (req_valid != 4'b0000 && seen < 50) begin
            @(posedge clk_core);
            req_valid = req_valid & ~req_ready;
            seen = seen + 1;
            #0.1;
        end
        host_inv_pasid = 20'h0_0DEF;
        host_inv_id = 8'h5A;
        host_inv_valid = 1'b1;
        seen = 0;
        while (host_inv_valid && seen < 50) begin
            @(posedge clk_core);
            if (host_inv_ready === 1'b1)
                host_inv_valid = 1'b0;
            seen = seen + 1;
            #0.1;
        end
        ahb_read(32'h000);
        ahb_read(32'h100);
        core_cycles(64);

        checking = 1'b0;
        $display("xcheck: %0d samples of 14 control outputs, %0d unknown", checks, failures);
        $display("xcheck: %0d responses and %0d completions, expected 4 and 1", responses, completions);
        if (failures == 0 && checks > 0 && responses == 4 && completions == 1)
            $display("xcheck: PASS");
        else
            $display("xcheck: FAIL");
        $finish;
    end

    // stop a run that hangs
    initial begin
        #5000.0;
        $display("xcheck: watchdog expired");
        $display("xcheck: FAIL");
        $finish;
    end

endmodule
