// One link from its west port to its read data register. Each arriving sample
// is compared with this link's copy of its channel's threshold. The input
// register loads a sample only when it is a hit, and the registered hit masks
// it on the way out, so a non-hit goes on as 0 and pedestal noise stops at
// the port. The input register feeds the start and marker checks and then
// SRAM port A, either
// directly or through a two-word holding register while the head word's slot
// is still unread. The unread count is the link's written count minus the
// freed count of the read controller (slots read or dropped), so a write may
// go ahead while it is below 256. Port B reads at the shared read address, and
// the read data register takes the SRAM output directly; the lost mask is
// applied behind it. The link's memory test collar sits between the SRAM's
// pins and its read data register.
module tpg_link_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [31:0] link_data,
    input  logic        link_valid,
    input  logic        link_frame,
    input  logic        enable,
    input  logic        resync,
    input  logic        lag_loss,
    input  logic        read_issued,
    input  logic [7:0]  read_address,
    input  logic [8:0]  freed_count,
    input  logic        drop,
    input  logic        sram_valid,
    input  logic        threshold_write,
    input  logic        threshold_sample,
    input  logic [1:0]  threshold_depth,
    input  logic [7:0]  threshold_code,
    input  logic        test_run,
    input  logic        test_busy,
    input  logic        test_write,
    input  logic        test_read,
    input  logic [7:0]  test_address,
    input  logic [1:0]  test_pattern,
    input  logic        test_compare,
    input  logic [1:0]  test_expect,
    input  logic        test_check,
    input  logic        test_check_sram,
    output logic        test_fail,
    output logic [31:0] test_fail_bits,
    output logic        reach,
    output logic        running,
    output logic        waiting_alone,
    output logic        drop_blocked,
    output logic        in_step,
    output logic        started,
    output logic        lost,
    output logic [31:0] rd_data,
    output logic        rd_lost
);

    localparam logic [7:0] THRESHOLD_RESET = 8'd8;

    logic        threshold_clock;
    logic [7:0]  threshold [8];
    logic [1:0]  arrival_depth;
    logic [7:0]  threshold_now [2];
    logic [1:0]  hit;
    logic [1:0]  input_open;
    logic [1:0]  input_hit;
    logic [31:0] input_word;
    logic [1:0]  input_clock;
    logic        input_valid;
    logic        input_frame;
    logic [31:0] input_data;
    logic [3:0]  quiet_count;
    logic [1:0]  expect_depth;
    logic        quiet_done;
    logic        marker_right;
    logic        waiting;
    logic        start_word;
    logic        checked;
    logic        word_right;
    logic        fail;
    logic        good_word;
    logic        losing;
    logic        lost_next;
    logic        active;
    logic [1:0]  hold_count;
    logic [31:0] hold_first;
    logic [31:0] hold_second;
    logic        hold_empty;
    logic        hold_full;
    logic        hold_first_load;
    logic        hold_second_load;
    logic        hold_first_open;
    logic        hold_second_open;
    logic [1:0]  hold_first_half_open;
    logic [1:0]  hold_second_half_open;
    logic [1:0]  hold_first_clock;
    logic [1:0]  hold_second_clock;
    logic [31:0] hold_first_next;
    logic [8:0]  unread_count;
    logic        unread_high;
    logic        unread_1;
    logic        unread_2;
    logic        unread_3;
    logic        unread_4;
    logic        ready_drop;
    logic        ahead;
    logic        write_count_clock;
    logic        slot_free;
    logic        write_ready;
    logic        write_now;
    logic [8:0]  write_count;
    logic [7:0]  write_address;
    logic [31:0] write_data;
    logic        masked;
    logic        read_enable;
    logic [31:0] sram_data;
    logic        sram_masked;
    logic        read_data_clock;
    logic [31:0] read_word;
    logic        test_select;
    logic        test_sram_write;
    logic        test_sram_read;
    logic [7:0]  test_sram_address;
    logic [31:0] test_sram_data;
    logic        test_read_open;

    // threshold copy
    // One gate for the link in front of one gate per channel, so that the
    // copy's clock stops at the link gate between writes.
    tpg_clock_gate u_threshold_gate (
        .clk        (clk),
        .enable     (threshold_write),
        .test_enable(scan_en),
        .gated_clk  (threshold_clock)
    );

    for (genvar c = 0; c < 8; c++) begin : g_channel
        logic channel_clock;

        tpg_clock_gate u_threshold_gate (
            .clk        (threshold_clock),
            .enable     (threshold_write & (threshold_sample == c[2]) & (threshold_depth == c[1:0])),
            .test_enable(scan_en),
            .gated_clk  (channel_clock)
        );

        always_ff @(posedge channel_clock or negedge rst_n) begin
            if (!rst_n) begin
                threshold[c] <= THRESHOLD_RESET;
            end else begin
                threshold[c] <= threshold_code;
            end
        end
    end

    // arrival depth
    // The depth of the word on the port, counted from the words before it, so
    // that the threshold select is settled before the sample arrives.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrival_depth <= 2'd0;
        end else if (!link_valid) begin
            arrival_depth <= 2'd0;
        end else if (link_frame) begin
            arrival_depth <= 2'd1;
        end else begin
            arrival_depth <= arrival_depth + 2'd1;
        end
    end

    // compare at arrival
    for (genvar k = 0; k < 2; k++) begin : g_sample
        assign threshold_now[k] = threshold[4*k + int'(arrival_depth)];
        assign hit[k]           = link_data[16*k+:8] > threshold_now[k];
    end

    // input register
    // A half loads only a hit and keeps it while non-hits pass, so at idle its
    // clock stops. Its registered hit masks it to 0 for those words. The mask
    // comes after the register, because zeroing before it put the compare and
    // a long wire on the port path and missed setup there.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_frame <= 1'b0;
            input_hit   <= 2'b00;
        end else begin
            input_valid <= link_valid;
            input_frame <= link_frame;
            input_hit   <= hit & {2{link_valid}};
        end
    end

    for (genvar k = 0; k < 2; k++) begin : g_input
        assign input_open[k] = link_valid & hit[k];

        tpg_clock_gate u_input_gate (
            .clk        (clk),
            .enable     (input_open[k]),
            .test_enable(scan_en),
            .gated_clk  (input_clock[k])
        );

        always_ff @(posedge input_clock[k] or negedge rst_n) begin
            if (!rst_n) begin
                input_data[16*k+:16] <= 16'd0;
            end else begin
                input_data[16*k+:16] <= link_data[16*k+:16];
            end
        end

        assign input_word[16*k+:16] = input_data[16*k+:16] & {16{input_hit[k]}};
    end

    // start and marker checks
    assign quiet_done   = quiet_count[3];
    assign marker_right = input_frame == (expect_depth == 2'd0);
    assign waiting      = enable & ~started & ~lost;
    assign start_word   = waiting & input_valid & input_frame & quiet_done;
    assign checked      = started & ~lost;
    assign word_right   = input_valid & marker_right;
    assign fail         = checked & ~word_right;
    assign good_word    = start_word | (checked & word_right);

    // A link that has not started while another holds its word 256 is more
    // than 256 cycles behind. The read side sees the loss in this cycle already,
    // so that the leading link's holding register never overflows. A link that
    // waits for its start and a link whose input word is good are reported
    // apart, so that the read controller builds the lag and drop trees side
    // by side.
    assign waiting_alone = waiting & ~start_word;
    assign running       = good_word;
    assign losing        = fail | (waiting_alone & lag_loss);
    assign lost_next     = lost | losing;
    assign active        = enable & ~lost;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quiet_count  <= 4'd0;
            expect_depth <= 2'd0;
            started      <= 1'b0;
            lost         <= 1'b0;
        end else if (resync) begin
            quiet_count  <= 4'd0;
            expect_depth <= 2'd0;
            started      <= 1'b0;
            lost         <= 1'b0;
        end else begin
            quiet_count  <= input_valid ? 4'd0 : quiet_count + {3'd0, ~quiet_done};
            expect_depth <= expect_depth + {1'b0, good_word};
            started      <= started | start_word;
            lost         <= lost_next;
        end
    end

    // slot and read readiness
    assign unread_count = write_count - freed_count;
    assign unread_high  = |unread_count[8:3];
    assign unread_1     = unread_high | (unread_count[2:0] >= 3'd1);
    assign unread_2     = unread_high | (unread_count[2:0] >= 3'd2);
    assign unread_3     = unread_high | (unread_count[2:0] >= 3'd3);
    assign unread_4     = unread_high | (unread_count[2:0] >= 3'd4);
    assign slot_free    = ~unread_count[8];
    assign write_ready  = active & (~hold_empty | good_word);
    assign reach        = unread_count[8] & good_word;

    // A slot whose frame is dropped at this edge is never read, so the head
    // word may go into it at the same edge. This keeps the leading links out
    // of the holding register when a link is lost for lag before the start.
    // With a read in the address register, the head slot is the one being
    // read and the dropped frame is the next one, so the slot stays busy.
    assign write_now = write_ready & (slot_free | (drop & ~read_issued));

    // A running link writes a word every cycle unless all 256 slots are
    // unread, so it never holds up a read. A frame can be dropped when four
    // words are written and not yet read by the next edge; the word in the
    // read address register is still unread.
    assign ready_drop   = read_issued ? unread_4 : unread_3;
    assign drop_blocked = running & ~ready_drop;

    // At a frame boundary the link is in step when the word that it writes in
    // this cycle is the next one to be read. After a loss the latest
    // remaining link can be one or two words further on, and the read
    // controller then waits for it to finish the frame and drops that frame too.
    assign ahead   = read_issued ? unread_2 : unread_1;
    assign in_step = running & ~ahead;

    // holding register
    assign hold_empty       = hold_count == 2'd0;
    assign hold_full        = hold_count == 2'd2;
    assign hold_first_load  = (hold_empty & good_word & ~write_now) | (~hold_empty & write_now & (good_word | hold_full));
    assign hold_second_load = good_word & (hold_full ? write_now : (~hold_empty & ~write_now));
    assign hold_first_next  = hold_full ? hold_second : input_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_count <= 2'd0;
        end else if (resync | lost_next) begin
            hold_count <= 2'd0;
        end else begin
            hold_count <= hold_count + {1'b0, good_word} - {1'b0, write_now};
        end
    end

    // The gates open on a superset of the loads, built from this link's own
    // registers, and the exact load selects the data. The exact load depends
    // on the drop decision of all twelve links, which is too late for a gate
    // enable, since a gate is clocked ahead of its registers.
    assign hold_first_open  = (hold_empty & good_word & (~slot_free | ~active)) | (~hold_empty & (good_word | hold_full));
    assign hold_second_open = good_word & ~hold_empty;

    // A half whose old and new samples are both zero keeps its clock stopped.
    // The second word only means something while the register is full, so a
    // stale sample left there by a resync or a drop is cleared at once;
    // otherwise its gate would stay open for good at a lead of 255.
    for (genvar k = 0; k < 2; k++) begin : g_hold
        assign hold_first_half_open[k]  = hold_first_open & ((hold_full ? |hold_second[16*k+:8] : input_hit[k])
                                                             | (|hold_first[16*k+:8]));
        assign hold_second_half_open[k] = (hold_second_open & input_hit[k]) | (|hold_second[16*k+:8]);

        tpg_clock_gate u_hold_first_gate (
            .clk        (clk),
            .enable     (hold_first_half_open[k]),
            .test_enable(scan_en),
            .gated_clk  (hold_first_clock[k])
        );

        always_ff @(posedge hold_first_clock[k] or negedge rst_n) begin
            if (!rst_n) begin
                hold_first[16*k+:16] <= 16'd0;
            end else begin
                hold_first[16*k+:16] <= hold_first_load ? hold_first_next[16*k+:16] : hold_first[16*k+:16];
            end
        end

        tpg_clock_gate u_hold_second_gate (
            .clk        (clk),
            .enable     (hold_second_half_open[k]),
            .test_enable(scan_en),
            .gated_clk  (hold_second_clock[k])
        );

        always_ff @(posedge hold_second_clock[k] or negedge rst_n) begin
            if (!rst_n) begin
                hold_second[16*k+:16] <= 16'd0;
            end else begin
                hold_second[16*k+:16] <= hold_second_load ? input_word[16*k+:16]
                                         : hold_full ? hold_second[16*k+:16] : 16'd0;
            end
        end
    end

    // write port
    assign write_address = {write_count[1:0], write_count[7:2]};
    assign write_data    = hold_empty ? input_word : hold_first;

    // The written count runs modulo 512, one bit above the address, so that
    // the unread count reaches 256.
    tpg_clock_gate u_write_count_gate (
        .clk        (clk),
        .enable     (write_now | resync),
        .test_enable(scan_en),
        .gated_clk  (write_count_clock)
    );

    always_ff @(posedge write_count_clock or negedge rst_n) begin
        if (!rst_n) begin
            write_count <= 9'd0;
        end else begin
            write_count <= resync ? 9'd0 : write_count + 9'd1;
        end
    end

    // SRAM
    assign masked      = ~enable | lost;
    assign read_enable = read_issued & ~masked;

    tpg_sram_2p u_sram (
        .clk         (clk),
        .scan_mode   (scan_mode),
        .test_select (test_select),
        .test_write  (test_sram_write),
        .test_read   (test_sram_read),
        .test_addr   (test_sram_address),
        .test_data   (test_sram_data),
        .write_enable(write_now),
        .write_addr  (write_address),
        .write_data  (write_data),
        .read_enable (read_enable),
        .read_addr   (read_address),
        .read_data   (sram_data)
    );

    // read data register
    // The SRAM output arrives late in the cycle, so it goes straight into the
    // register and the lost mask is applied at its output.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_masked <= 1'b1;
            rd_lost     <= 1'b1;
        end else begin
            sram_masked <= masked;
            rd_lost     <= sram_masked;
        end
    end

    // A memory test read opens the gate in the cycle after its SRAM access, whatever the mask says.
    tpg_clock_gate u_read_data_gate (
        .clk        (clk),
        .enable     ((sram_valid & ~sram_masked) | test_read_open),
        .test_enable(scan_en),
        .gated_clk  (read_data_clock)
    );

    always_ff @(posedge read_data_clock or negedge rst_n) begin
        if (!rst_n) begin
            read_word <= 32'd0;
        end else begin
            read_word <= sram_data;
        end
    end

    assign rd_data = read_word & {32{~rd_lost}};

    // memory test
    tpg_bist_collar u_collar (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .run            (test_run),
        .op_busy        (test_busy),
        .op_write       (test_write),
        .op_read        (test_read),
        .op_address     (test_address),
        .op_pattern     (test_pattern),
        .compare_valid  (test_compare),
        .compare_pattern(test_expect),
        .compare_check  (test_check),
        .check_sram     (test_check_sram),
        .read_word      (read_word),
        .select         (test_select),
        .sram_write     (test_sram_write),
        .sram_read      (test_sram_read),
        .sram_address   (test_sram_address),
        .sram_data      (test_sram_data),
        .read_open      (test_read_open),
        .fail_now       (test_fail),
        .fail_bits      (test_fail_bits)
    );

endmodule
