// Tower finishing and the six output streams. The tile sums of a frame are
// captured, compressed to Et, deep Et and a late limit, and then sent as four
// words, tower 4s+k in word k of stream s, with the late compare done on the
// way into the stream register. The frame number, gap and lost bits come
// from the read side through a small tag FIFO. A resync stops the streams at
// the next edge and drops every frame that is still on its way.
module tpg_finish (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         resync,
    input  logic [3:0]   prompt_shift,
    input  logic [3:0]   deep_shift,
    input  logic [7:0]   late_fraction,
    input  logic         rd_valid,
    input  logic [1:0]   rd_depth,
    input  logic [7:0]   rd_frame,
    input  logic         rd_gap,
    input  logic [11:0]  rd_lost,
    input  logic [3:0]   sum_valid,
    input  logic [23:0]  sum_hit,
    input  logic [383:0] sum_prompt,
    input  logic [383:0] sum_late,
    input  logic [383:0] sum_deep,
    output logic [191:0] stream_data,
    output logic [5:0]   stream_valid,
    output logic [5:0]   stream_frame
);

    localparam int TAG_WIDTH = 21;

    logic                 tag_push;
    logic [TAG_WIDTH-1:0] tag_in;
    logic                 tag_available;
    logic [TAG_WIDTH-1:0] tag_head;
    logic                 capture_valid;
    logic [23:0]          capture_hit;
    logic                 compress_valid;
    logic [23:0]          compress_hit;
    logic [TAG_WIDTH-1:0] compress_tag;
    logic                 compress_clock;
    logic [2:0]           word_delay;
    logic [3:0]           word_select;
    logic                 word_active;
    logic [1:0]           word_index;
    logic [7:0]           frame;
    logic                 gap;
    logic [11:0]          lost;
    logic [9:0]           tower_et [24];
    logic                 tower_saturated [24];
    logic [7:0]           tower_deep_et [24];
    logic [15:0]          tower_late [24];
    logic [15:0]          tower_late_limit [24];

    // frame tags
    assign tag_push = rd_valid & (rd_depth == 2'd3) & ~resync;
    assign tag_in   = {rd_frame, rd_gap, rd_lost};

    tpg_tag_fifo #(
        .WIDTH(TAG_WIDTH)
    ) u_tags (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .flush    (resync),
        .push     (tag_push),
        .push_tag (tag_in),
        .pop      (capture_valid),
        .available(tag_available),
        .head_tag (tag_head)
    );

    // Sums that arrive without a tag belong to frames that a resync dropped
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
            capture_hit   <= 24'd0;
        end else begin
            capture_valid <= sum_valid[0] & tag_available & ~resync;
            for (int t = 0; t < 24; t++) begin
                capture_hit[t] <= sum_valid[t / 6] & sum_hit[t];
            end
        end
    end

    // towers
    for (genvar t = 0; t < 24; t++) begin : g_tower
        tpg_tower_finish u_tower (
            .clk            (clk),
            .rst_n          (rst_n),
            .scan_en        (scan_en),
            .capture_enable (sum_valid[t / 6] & sum_hit[t]),
            .sum_prompt     (sum_prompt[16*t+:16]),
            .sum_late       (sum_late[16*t+:16]),
            .sum_deep       (sum_deep[16*t+:16]),
            .compress_enable(capture_valid & capture_hit[t]),
            .prompt_shift   (prompt_shift),
            .deep_shift     (deep_shift),
            .late_fraction  (late_fraction),
            .et             (tower_et[t]),
            .saturated      (tower_saturated[t]),
            .deep_et        (tower_deep_et[t]),
            .late           (tower_late[t]),
            .late_limit     (tower_late_limit[t])
        );
    end

    // compression stage flags and tag, held until word 3 has left
    tpg_clock_gate u_compress_gate (
        .clk        (clk),
        .enable     (capture_valid),
        .test_enable(scan_en),
        .gated_clk  (compress_clock)
    );

    always_ff @(posedge compress_clock or negedge rst_n) begin
        if (!rst_n) begin
            compress_hit <= 24'd0;
            compress_tag <= '0;
        end else begin
            compress_hit <= capture_hit;
            compress_tag <= tag_head;
        end
    end

    // word sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compress_valid <= 1'b0;
            word_delay     <= 3'd0;
        end else begin
            compress_valid <= capture_valid & ~resync;
            word_delay     <= word_select[2:0];
        end
    end

    assign word_select = {word_delay, compress_valid} & {4{~resync}};
    assign word_active = |word_select;
    assign word_index  = {word_select[3] | word_select[2], word_select[3] | word_select[1]};
    assign frame       = compress_tag[20:13] & {8{word_active}};
    assign gap         = compress_tag[12] & word_active;
    assign lost        = compress_tag[11:0];

    // streams
    for (genvar s = 0; s < 6; s++) begin : g_stream
        logic [3:0]  pick;
        logic [9:0]  et;
        logic        saturated;
        logic [7:0]  deep_et;
        logic [15:0] late;
        logic [15:0] late_limit;
        logic        late_flag;
        logic        lost_flag;
        logic [31:0] word;
        logic        stream_clock;
        logic [31:0] data_register;
        logic        valid_register;
        logic        frame_register;

        // Towers 4s and 4s+1 are on link 2s, towers 4s+2 and 4s+3 on link 2s+1.
        // A lost tower sends zero sums even if its link was lost inside the frame.
        always_comb begin
            et         = 10'd0;
            saturated  = 1'b0;
            deep_et    = 8'd0;
            late       = 16'd0;
            late_limit = 16'd0;
            for (int k = 0; k < 4; k++) begin
                pick[k]    = word_select[k] & compress_hit[4*s+k] & ~lost[2*s+k/2];
                et         = et | (tower_et[4*s+k] & {10{pick[k]}});
                saturated  = saturated | (tower_saturated[4*s+k] & pick[k]);
                deep_et    = deep_et | (tower_deep_et[4*s+k] & {8{pick[k]}});
                late       = late | (tower_late[4*s+k] & {16{pick[k]}});
                late_limit = late_limit | (tower_late_limit[4*s+k] & {16{pick[k]}});
            end
        end

        assign late_flag = late > late_limit;
        assign lost_flag = ((word_select[0] | word_select[1]) & lost[2*s]) | ((word_select[2] | word_select[3]) & lost[2*s+1]);
        assign word      = {frame, saturated, gap, word_index, lost_flag, late_flag, deep_et, et};

        // open during reset, so that the ports are cleared also in a
        // simulation whose reset is low from time zero
        tpg_clock_gate u_stream_gate (
            .clk        (clk),
            .enable     (word_active | valid_register | ~rst_n),
            .test_enable(scan_en),
            .gated_clk  (stream_clock)
        );

        always_ff @(posedge stream_clock or negedge rst_n) begin
            if (!rst_n) begin
                data_register  <= 32'd0;
                valid_register <= 1'b0;
                frame_register <= 1'b0;
            end else begin
                data_register  <= word;
                valid_register <= word_active;
                frame_register <= word_select[0];
            end
        end

        assign stream_data[32*s+:32] = data_register;
        assign stream_valid[s]       = valid_register;
        assign stream_frame[s]       = frame_register;
    end

endmodule
