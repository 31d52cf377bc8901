// AHB-Lite registers

module iotlb_ahb_regs #(
    parameter CONTEXTS = 64
) (
    // AHB-Lite slave, hclk domain
    input  wire        hclk,
    input  wire        ahb_reset,
    input  wire        core_reset_seen,
    input  wire        ahb_hsel,
    input  wire [31:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    output wire [31:0] ahb_hrdata,

    // core domain
    input  wire        clk,
    input  wire        reset,
    input  wire        ahb_reset_seen,
    input  wire        scan_en,

    // directory access
    output wire [6:0]  dir_access_index,
    output wire        dir_load_valid,
    output wire [19:0] dir_load_pasid,
    output wire        dir_load_entry_valid,
    output wire        dir_load_entry_enable,
    input  wire        dir_load_done,
    input  wire        dir_load_refused,
    input  wire [31:0] dir_read_data,

    // counter events
    input  wire [3:0]  event_hit,
    input  wire [3:0]  event_fault,
    input  wire        event_miss,
    input  wire        event_fill,
    input  wire [3:0]  event_stray_retire,
    input  wire        event_stray_fill,
    input  wire        event_invalidation
);

    localparam SLAVE_IDLE        = 2'd0;
    localparam SLAVE_WRITE_DATA  = 2'd1;
    localparam SLAVE_WAIT        = 2'd2;
    localparam SLAVE_ERROR_FIRST = 2'd3;

    localparam TARGET_CONTROL   = 2'd0;
    localparam TARGET_COUNTER   = 2'd1;
    localparam TARGET_DIRECTORY = 2'd2;

    localparam CORE_IDLE   = 2'd0;
    localparam CORE_ACCESS = 2'd1;
    localparam CORE_READ   = 2'd2;
    localparam CORE_LOAD   = 2'd3;

    localparam [31:0] ID_VALUE = {16'h5247, 8'h01, 8'd0} | CONTEXTS;
    localparam [9:0]  ENTRIES = CONTEXTS[9:0];

    // slave state, hclk domain
    reg  [1:0]  slave_state;
    reg         readyout;
    reg         response_error;
    reg  [31:0] read_data;

    // request to the core, hclk domain, held until acknowledged
    reg         request_toggle;
    reg  [1:0]  request_target;
    reg  [6:0]  request_index;
    reg         request_write;
    reg  [21:0] request_data;

    // acknowledge to hclk, core domain, held until the next request
    reg         acknowledge_toggle;
    reg         acknowledge_error;
    reg  [31:0] acknowledge_data;

    reg  [1:0]  core_state;
    reg  [1:0]  access_target;
    reg  [6:0]  access_index;
    reg         access_write;
    reg  [21:0] access_data;
    reg         count_enable;
    reg         clear;
    wire [15:0] counter_low [0:7];
    wire [15:0] counter_high [0:7];
    wire [7:0]  counter_carry;
    wire [15:0] read_low;
    wire [15:0] read_high;
    wire        read_carry;
    reg  [2:0]  increment [0:7];
    reg  [3:0]  hit_seen;
    reg  [3:0]  fault_seen;
    reg  [3:0]  stray_retire_seen;
    reg         miss_seen;
    reg         fill_seen;
    reg         stray_fill_seen;
    reg         invalidation_seen;
    reg         refused_seen;

    wire        transfer;
    wire [11:0] offset;
    wire        aligned_word;
    wire        is_id;
    wire        is_status;
    wire        is_control;
    wire        is_counter;
    wire [9:0]  word;
    wire [9:0]  directory_word;
    wire        is_directory;
    wire        is_core;
    wire        acceptable;
    wire        handshake_reset_ahb;
    wire        handshake_reset_core;
    wire        acknowledge_seen;
    wire        acknowledged;
    wire        request_seen;
    wire        pending;
    wire        reply;
    reg  [31:0] reply_data;
    reg         reply_error;
    wire [7:0]  counter_clock;
    wire        access_clock;
    wire        acknowledge_clock;

    assign handshake_reset_ahb = ahb_reset | core_reset_seen;
    assign handshake_reset_core = reset | ahb_reset_seen;

    // decode the address phase
    assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
    assign offset = ahb_haddr[11:0];
    assign word = offset[11:2];
    assign directory_word = word - 10'd64;
    assign aligned_word = (ahb_hsize == 3'b010) & (offset[1:0] == 2'b00);
    assign is_id = word == 10'd0;
    assign is_status = word == 10'd1;
    assign is_control = word == 10'd2;
    assign is_counter = word[9:3] == 7'd2;
    assign is_directory = (word >= 10'd64) & (directory_word < ENTRIES);
    assign is_core = is_control | is_counter | is_directory;
    assign acceptable = aligned_word & (is_id | is_status | is_core);

    // run the slave
    always @(posedge hclk) begin
        if (ahb_reset) begin
            slave_state <= SLAVE_IDLE;
            readyout <= 1'b1;
            response_error <= 1'b0;
        end else begin
            case (slave_state)
                SLAVE_IDLE: begin
                    response_error <= 1'b0;
                    if (transfer & ~acceptable) begin
                        slave_state <= SLAVE_ERROR_FIRST;
                        readyout <= 1'b0;
                        response_error <= 1'b1;
                    end else if (transfer & is_core & core_reset_seen) begin
                        slave_state <= SLAVE_ERROR_FIRST;
                        readyout <= 1'b0;
                        response_error <= 1'b1;
                    end else if (transfer & is_core & ahb_hwrite) begin
                        slave_state <= SLAVE_WRITE_DATA;
                        readyout <= 1'b0;
                    end else if (transfer & is_core) begin
                        slave_state <= SLAVE_WAIT;
                        readyout <= 1'b0;
                    end
                end
                SLAVE_WRITE_DATA: begin
                    if (core_reset_seen) begin
                        slave_state <= SLAVE_ERROR_FIRST;
                        response_error <= 1'b1;
                    end else begin
                        slave_state <= SLAVE_WAIT;
                    end
                end
                SLAVE_WAIT: begin
                    if (core_reset_seen | (acknowledged & acknowledge_error)) begin
                        slave_state <= SLAVE_ERROR_FIRST;
                        response_error <= 1'b1;
                    end else if (acknowledged) begin
                        slave_state <= SLAVE_IDLE;
                        readyout <= 1'b1;
                    end
                end
                default: begin
                    slave_state <= SLAVE_IDLE;
                    readyout <= 1'b1;
                end
            endcase
        end
    end

    // load the read data
    always @(posedge hclk) begin
        if ((slave_state == SLAVE_IDLE) & transfer & is_id) begin
            read_data <= ID_VALUE;
        end
        if ((slave_state == SLAVE_IDLE) & transfer & is_status) begin
            read_data <= {31'd0, core_reset_seen};
        end
        if ((slave_state == SLAVE_WAIT) & acknowledged) begin
            read_data <= acknowledge_data;
        end
    end

    assign ahb_hreadyout = readyout | ahb_reset;
    assign ahb_hresp = response_error & ~ahb_reset;
    assign ahb_hrdata = read_data;

    // launch the request: a read from the address phase, a write once its data is on the bus
    always @(posedge hclk) begin
        if ((slave_state == SLAVE_IDLE) & transfer & is_core) begin
            request_target <= is_control ? TARGET_CONTROL : is_counter ? TARGET_COUNTER : TARGET_DIRECTORY;
            request_index <= is_counter ? {4'd0, word[2:0]} : directory_word[6:0];
            request_write <= ahb_hwrite;
        end
        if (slave_state == SLAVE_WRITE_DATA) begin
            request_data <= {ahb_hwdata[25:24], ahb_hwdata[19:0]};
        end
    end

    always @(posedge hclk) begin
        if (handshake_reset_ahb) begin
            request_toggle <= 1'b0;
        end else if ((slave_state == SLAVE_IDLE) & transfer & is_core & ~ahb_hwrite & aligned_word & ~core_reset_seen) begin
            request_toggle <= ~request_toggle;
        end else if ((slave_state == SLAVE_WRITE_DATA) & ~core_reset_seen) begin
            request_toggle <= ~request_toggle;
        end
    end

    iotlb_sync acknowledge_sync (
        .clk      (hclk),
        .data_in  (acknowledge_toggle),
        .data_out (acknowledge_seen)
    );

    assign acknowledged = acknowledge_seen == request_toggle;

    // serve the request in the core domain
    iotlb_sync request_sync (
        .clk      (clk),
        .data_in  (request_toggle),
        .data_out (request_seen)
    );

    assign pending = request_seen != acknowledge_toggle;

    // Copy the request into the core domain once its toggle is seen. Only these copies feed the
    // core logic, so every crossing path ends at a single flop.
    iotlb_clock_gate access_gate (
        .clk         (clk),
        .enable      ((core_state == CORE_IDLE) & pending),
        .test_enable (scan_en),
        .gated_clock (access_clock)
    );

    always @(posedge access_clock) begin
        access_target <= request_target;
        access_index <= request_index;
        access_write <= request_write;
        access_data <= request_data;
    end

    assign dir_load_valid = core_state == CORE_LOAD;
    assign dir_access_index = access_index;
    assign dir_load_pasid = access_data[19:0];
    assign dir_load_entry_valid = access_data[20];
    assign dir_load_entry_enable = access_data[21];

    always @(*) begin
        reply_data = 32'd0;
        reply_error = 1'b0;
        if (core_state == CORE_READ) begin
            reply_data = dir_read_data;
        end else if (core_state == CORE_LOAD) begin
            reply_error = dir_load_refused;
        end else if (access_target == TARGET_CONTROL) begin
            reply_data = {31'd0, count_enable};
        end else begin
            reply_data = {read_high + {15'd0, read_carry}, read_low};
        end
    end

    assign read_low = counter_low[access_index[2:0]];
    assign read_high = counter_high[access_index[2:0]];
    assign read_carry = counter_carry[access_index[2:0]];

    assign reply = ((core_state == CORE_ACCESS) & (access_target != TARGET_DIRECTORY)) | (core_state == CORE_READ) | ((core_state == CORE_LOAD) & dir_load_done);

    always @(posedge clk) begin
        if (handshake_reset_core) begin
            core_state <= CORE_IDLE;
            acknowledge_toggle <= 1'b0;
        end else begin
            if ((core_state == CORE_IDLE) & pending) begin
                core_state <= CORE_ACCESS;
            end
            if ((core_state == CORE_ACCESS) & (access_target == TARGET_DIRECTORY)) begin
                core_state <= access_write ? CORE_LOAD : CORE_READ;
            end
            if (reply) begin
                core_state <= CORE_IDLE;
                acknowledge_toggle <= ~acknowledge_toggle;
            end
        end
    end

    iotlb_clock_gate acknowledge_gate (
        .clk         (clk),
        .enable      (reply),
        .test_enable (scan_en),
        .gated_clock (acknowledge_clock)
    );

    always @(posedge acknowledge_clock) begin
        acknowledge_data <= reply_data;
        acknowledge_error <= reply_error;
    end

    // write CONTROL
    always @(posedge clk) begin
        if (reset) begin
            count_enable <= 1'b1;
            clear <= 1'b0;
        end else begin
            clear <= 1'b0;
            if ((core_state == CORE_ACCESS) & access_write & (access_target == TARGET_CONTROL)) begin
                count_enable <= access_data[0];
                clear <= access_data[1];
            end
        end
    end

    // register the events where they arrive
    always @(posedge clk) begin
        if (reset) begin
            hit_seen <= 4'd0;
            fault_seen <= 4'd0;
            stray_retire_seen <= 4'd0;
            miss_seen <= 1'b0;
            fill_seen <= 1'b0;
            stray_fill_seen <= 1'b0;
            invalidation_seen <= 1'b0;
            refused_seen <= 1'b0;
        end else begin
            hit_seen <= event_hit;
            fault_seen <= event_fault;
            stray_retire_seen <= event_stray_retire;
            miss_seen <= event_miss;
            fill_seen <= event_fill;
            stray_fill_seen <= event_stray_fill;
            invalidation_seen <= event_invalidation;
            refused_seen <= dir_load_done & dir_load_refused;
        end
    end

    // add up the events of the four ports a cycle ahead of the counters
    always @(posedge clk) begin
        if (reset) begin
            increment[0] <= 3'd0;
            increment[1] <= 3'd0;
            increment[2] <= 3'd0;
            increment[3] <= 3'd0;
            increment[4] <= 3'd0;
            increment[5] <= 3'd0;
            increment[6] <= 3'd0;
            increment[7] <= 3'd0;
        end else begin
            increment[0] <= {2'd0, hit_seen[0]} + {2'd0, hit_seen[1]} + {2'd0, hit_seen[2]} + {2'd0, hit_seen[3]};
            increment[1] <= {2'd0, miss_seen};
            increment[2] <= {2'd0, fault_seen[0]} + {2'd0, fault_seen[1]} + {2'd0, fault_seen[2]} + {2'd0, fault_seen[3]};
            increment[3] <= {2'd0, fill_seen};
            increment[4] <= {2'd0, stray_retire_seen[0]} + {2'd0, stray_retire_seen[1]} + {2'd0, stray_retire_seen[2]} + {2'd0, stray_retire_seen[3]};
            increment[5] <= {2'd0, stray_fill_seen};
            increment[6] <= {2'd0, invalidation_seen};
            increment[7] <= {2'd0, refused_seen};
        end
    end

    // Each counter is two halves, and the carry between them is registered, which halves the
    // carry chain. A read adds a carry still in flight.
    genvar number;
    generate
        for (number = 0; number < 8; number = number + 1) begin : counters
            reg  [15:0] low;
            reg  [15:0] high;
            reg         carry;
            wire [16:0] low_sum;

            assign low_sum = {1'b0, low} + {14'd0, count_enable ? increment[number] : 3'd0};

            iotlb_clock_gate gate (
                .clk         (clk),
                .enable      (reset | clear | carry | (count_enable & (increment[number] != 3'd0))),
                .test_enable (scan_en),
                .gated_clock (counter_clock[number])
            );

            always @(posedge counter_clock[number]) begin
                if (reset | clear) begin
                    low <= 16'd0;
                    high <= 16'd0;
                    carry <= 1'b0;
                end else begin
                    low <= low_sum[15:0];
                    carry <= low_sum[16];
                    high <= high + {15'd0, carry};
                end
            end

            assign counter_low[number] = low;
            assign counter_high[number] = high;
            assign counter_carry[number] = carry;
        end
    endgenerate

endmodule
