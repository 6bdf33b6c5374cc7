// Tile of LANES_PER_TILE lanes with the shared tags, depth windows and configuration port
//
// Valid and depth travel once per tile in ungated tag registers beside the
// lanes, and the tile flags the cycle in which the L7 accumulators hold a
// finished frame. Configuration writes are decoded to the lanes and to the
// window copy, and reads return their word two cycles after cfg_read.
module tpg_tile #(
    parameter int LANES_PER_TILE = 6
) (
    input  logic                          clk_tp,
    input  logic                          rst_tp_n,
    input  logic                          scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]                    scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]                    scan_out,

    input  logic                          in_valid,
    input  logic [1:0]                    in_depth,
    input  logic [16*LANES_PER_TILE-1:0]  in_sample,

    output logic                          sum_valid,
    output logic [LANES_PER_TILE-1:0]     sum_hit,
    output logic [16*LANES_PER_TILE-1:0]  sum_prompt,
    output logic [16*LANES_PER_TILE-1:0]  sum_late,
    output logic [16*LANES_PER_TILE-1:0]  sum_deep,

    input  logic                          cfg_write,
    input  logic                          cfg_read,
    input  logic                          cfg_select,
    input  logic [7:0]                    cfg_addr,
    input  logic [31:0]                   cfg_wdata,
    output logic [31:0]                   cfg_rdata
);

    if (LANES_PER_TILE < 3 || LANES_PER_TILE > 6) begin : g_lanes_check
        $error("LANES_PER_TILE must lie between 3 and 6");
    end

    // Scan chains are stitched after the floorplan
    assign scan_out = '0;

    // Valid and depth tags, L0 to L6
    logic [6:0]      valid_tag;
    logic [6:0][1:0] depth_tag;

    always_ff @(posedge clk_tp or negedge rst_tp_n) begin
        if (!rst_tp_n) begin
            valid_tag <= '0;
            depth_tag <= '0;
        end else begin
            valid_tag <= {valid_tag[5:0], in_valid};
            depth_tag <= {depth_tag[5:0], in_depth};
        end
    end

    // Frame boundaries at L7
    logic frame_start;

    assign frame_start = valid_tag[6] & (depth_tag[6] == 2'd0);

    always_ff @(posedge clk_tp or negedge rst_tp_n) begin
        if (!rst_tp_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= valid_tag[6] & (depth_tag[6] == 2'd3);
        end
    end

    // Write decode
    // Window writes go to every tile whatever cfg_select says.
    logic [LANES_PER_TILE-1:0] lane_write;
    logic                      window_write;

    for (genvar lane = 0; lane < LANES_PER_TILE; lane++) begin : g_lane_write
        assign lane_write[lane] = cfg_write & cfg_select & ~cfg_addr[7] & (cfg_addr[6:4] == 3'(lane));
    end

    assign window_write = cfg_write & cfg_addr[7];

    // Depth windows
    logic            window_clk;
    logic [3:0]      window_word_clk;
    logic [3:0][8:0] window_lo;
    logic [3:0][8:0] window_hi;

    tpg_clock_gate u_window_gate (
        .clk        (clk_tp),
        .enable     (window_write),
        .test_enable(scan_en),
        .gated_clk  (window_clk)
    );

    for (genvar depth = 0; depth < 4; depth++) begin : g_window
        logic       word_write;
        logic [8:0] lo;
        logic [8:0] hi;

        assign word_write = window_write & (cfg_addr[1:0] == 2'(depth));

        tpg_clock_gate u_word_gate (
            .clk        (window_clk),
            .enable     (word_write),
            .test_enable(scan_en),
            .gated_clk  (window_word_clk[depth])
        );

        always_ff @(posedge window_word_clk[depth] or negedge rst_tp_n) begin
            if (!rst_tp_n) begin
                lo <= 9'd0;
                hi <= 9'd24;
            end else begin
                lo <= cfg_wdata[8:0];
                hi <= cfg_wdata[24:16];
            end
        end

        assign window_lo[depth] = lo;
        assign window_hi[depth] = hi;
    end

    // Lanes
    logic [7:0][31:0] lane_read_data;
    logic [7:0]       read_addr;

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
        if (lane < LANES_PER_TILE) begin : g_used
            tpg_lane u_lane (
                .clk_tp     (clk_tp),
                .rst_tp_n   (rst_tp_n),
                .scan_en    (scan_en),
                .in_valid   (in_valid),
                .in_depth   (in_depth),
                .in_sample  (in_sample[16 * lane +: 16]),
                .depth_tag  (depth_tag[0]),
                .frame_start(frame_start),
                .window_lo  (window_lo),
                .window_hi  (window_hi),
                .cfg_write  (lane_write[lane]),
                .cfg_addr   (cfg_addr[3:0]),
                .cfg_wdata  (cfg_wdata),
                .read_addr  (read_addr[3:0]),
                .read_data  (lane_read_data[lane]),
                .sum_hit    (sum_hit[lane]),
                .sum_prompt (sum_prompt[16 * lane +: 16]),
                .sum_late   (sum_late[16 * lane +: 16]),
                .sum_deep   (sum_deep[16 * lane +: 16])
            );
        end else begin : g_absent
            assign lane_read_data[lane] = '0;
        end
    end

    // Read address, one cycle after cfg_read
    logic read_clk;
    logic read_pending;
    logic read_select;

    tpg_clock_gate u_read_gate (
        .clk        (clk_tp),
        .enable     (cfg_read),
        .test_enable(scan_en),
        .gated_clk  (read_clk)
    );

    always_ff @(posedge clk_tp or negedge rst_tp_n) begin
        if (!rst_tp_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= cfg_read;
        end
    end

    always_ff @(posedge read_clk or negedge rst_tp_n) begin
        if (!rst_tp_n) begin
            read_addr   <= '0;
            read_select <= 1'b0;
        end else begin
            read_addr   <= cfg_addr;
            read_select <= cfg_select;
        end
    end

    // Read data, two cycles after cfg_read
    logic [31:0] read_word;
    logic [31:0] window_word;
    logic        rdata_clk;

    assign window_word = {7'd0, window_hi[read_addr[1:0]], 7'd0, window_lo[read_addr[1:0]]};
    assign read_word   = read_addr[7] ? window_word : lane_read_data[read_addr[6:4]];

    tpg_clock_gate u_rdata_gate (
        .clk        (clk_tp),
        .enable     (read_pending),
        .test_enable(scan_en),
        .gated_clk  (rdata_clk)
    );

    always_ff @(posedge rdata_clk or negedge rst_tp_n) begin
        if (!rst_tp_n) begin
            cfg_rdata <= '0;
        end else begin
            cfg_rdata <= read_select ? read_word : 32'd0;
        end
    end

endmodule
