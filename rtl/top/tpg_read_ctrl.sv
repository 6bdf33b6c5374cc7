// Read controller of the twelve link SRAMs. Once every remaining link has
// started, each of them writes one word a cycle, so we read one word a cycle
// at a shared address, in the cycle after the latest link has written it. At
// a frame boundary we drop the frame instead when every remaining link has
// written all four of its words by the next edge, and we wait while the latest
// remaining link is part way into the frame, so that it is dropped as well.
// Both only happen after a loss: we catch up at one frame a cycle and then read
// in step with the latest remaining link again.
// The read tags travel beside the SRAM access to the read data register.
module tpg_read_ctrl (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [11:0] link_enable,
    input  logic        resync,
    input  logic [11:0] reach,
    input  logic [11:0] running,
    input  logic [11:0] waiting_alone,
    input  logic [11:0] drop_blocked,
    input  logic [11:0] in_step,
    input  logic [11:0] started,
    input  logic [11:0] lost,
    output logic [11:0] enabled,
    output logic        lag_loss,
    output logic        drop,
    output logic        read_issued,
    output logic [7:0]  read_address,
    output logic [8:0]  freed_count,
    output logic        sram_valid,
    output logic        rd_valid,
    output logic [1:0]  rd_depth,
    output logic [7:0]  rd_frame,
    output logic        rd_gap,
    output logic        status_running,
    output logic [15:0] status_dropped
);

    logic        first_cycle;
    logic        enable_load;
    logic        enable_clock;
    logic        any_running;
    logic        read_blocked;
    logic        read_now;
    logic        wait_frame;
    logic [1:0]  word_depth;
    logic [7:0]  word_frame;
    logic [1:0]  word_depth_next;
    logic        frame_step;
    logic        frame_clock;
    logic [8:0]  freed_read;
    logic [8:0]  freed_drop;
    logic        gap_pending;
    logic [1:0]  issue_depth;
    logic [7:0]  issue_frame;
    logic        issue_gap;
    logic [1:0]  sram_depth;
    logic [7:0]  sram_frame;
    logic        sram_gap;
    logic        count_drop;
    logic        dropped_load;
    logic        dropped_clock;
    logic [11:0] remaining;
    logic        running_next;

    // link enables, sampled at reset release and at resync
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_cycle <= 1'b1;
        end else begin
            first_cycle <= 1'b0;
        end
    end

    assign enable_load = first_cycle | resync;

    tpg_clock_gate u_enable_gate (
        .clk        (clk),
        .enable     (enable_load),
        .test_enable(scan_en),
        .gated_clk  (enable_clock)
    );

    always_ff @(posedge enable_clock or negedge rst_n) begin
        if (!rst_n) begin
            enabled <= 12'hfff;
        end else begin
            enabled <= link_enable;
        end
    end

    // read or drop
    // A link that waits for its start holds up both, unless it is lost for
    // lag in this cycle.
    assign lag_loss     = |reach;
    assign any_running  = |running;
    assign read_blocked = (|waiting_alone) & ~lag_loss;
    assign drop         = any_running & ~read_blocked & (word_depth == 2'd0) & ~(|drop_blocked);
    assign wait_frame   = any_running & ~read_blocked & (word_depth == 2'd0) & ~(|in_step) & ~drop;
    assign read_now     = any_running & ~read_blocked & ~drop & ~wait_frame;

    assign word_depth_next = word_depth + 2'd1;
    assign frame_step      = drop | (read_now & (word_depth == 2'd3));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_depth  <= 2'd0;
            gap_pending <= 1'b0;
        end else if (resync) begin
            word_depth  <= 2'd0;
            gap_pending <= 1'b0;
        end else begin
            word_depth  <= read_now ? word_depth_next : word_depth;
            gap_pending <= drop | (gap_pending & ~(read_now & (word_depth == 2'd3)));
        end
    end

    // frame number, counting read and dropped frames
    tpg_clock_gate u_frame_gate (
        .clk        (clk),
        .enable     (frame_step | resync),
        .test_enable(scan_en),
        .gated_clk  (frame_clock)
    );

    always_ff @(posedge frame_clock or negedge rst_n) begin
        if (!rst_n) begin
            word_frame <= 8'd0;
        end else begin
            word_frame <= resync ? 8'd0 : word_frame + 8'd1;
        end
    end

    // read address register and tags
    // The address comes straight from registers, since it is broadcast to all
    // twelve SRAMs along the column.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued <= 1'b0;
            issue_depth <= 2'd0;
            issue_frame <= 8'd0;
            issue_gap   <= 1'b0;
            sram_valid  <= 1'b0;
            sram_depth  <= 2'd0;
            sram_frame  <= 8'd0;
            sram_gap    <= 1'b0;
            rd_valid    <= 1'b0;
            rd_depth    <= 2'd0;
            rd_frame    <= 8'd0;
            rd_gap      <= 1'b0;
        end else begin
            read_issued <= read_now & ~resync;
            issue_depth <= word_depth;
            issue_frame <= word_frame;
            issue_gap   <= gap_pending;
            sram_valid  <= read_issued & ~resync;
            sram_depth  <= issue_depth;
            sram_frame  <= issue_frame;
            sram_gap    <= issue_gap;
            rd_valid    <= sram_valid & ~resync;
            rd_depth    <= sram_depth;
            rd_frame    <= sram_frame;
            rd_gap      <= sram_gap;
        end
    end

    assign read_address = {issue_depth, issue_frame[5:0]};

    // freed slots
    // A slot is free once its read has passed the SRAM, one edge after the
    // read address register, or at once when its frame is dropped.
    assign freed_read = freed_count + {8'd0, read_issued};
    assign freed_drop = freed_read + 9'd4;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            freed_count <= 9'd0;
        end else if (resync) begin
            freed_count <= 9'd0;
        end else begin
            freed_count <= drop ? freed_drop : freed_read;
        end
    end

    // dropped frames
    assign count_drop   = drop & ~(&status_dropped);
    assign dropped_load = count_drop | resync;

    tpg_clock_gate u_dropped_gate (
        .clk        (clk),
        .enable     (dropped_load),
        .test_enable(scan_en),
        .gated_clk  (dropped_clock)
    );

    always_ff @(posedge dropped_clock or negedge rst_n) begin
        if (!rst_n) begin
            status_dropped <= 16'd0;
        end else begin
            status_dropped <= resync ? 16'd0 : status_dropped + 16'd1;
        end
    end

    // running status
    assign remaining    = enabled & ~lost;
    assign running_next = (|remaining) & ~(|(remaining & ~started)) & ~resync;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_running <= 1'b0;
        end else begin
            status_running <= running_next;
        end
    end

endmodule
