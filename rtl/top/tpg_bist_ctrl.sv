// Memory BIST controller. A run applies March C- to the twelve SRAMs at once, solid background first and
// checkerboard second, one operation a cycle, and broadcasts each operation to the collars. Two cycles
// after a read we send its expected pattern, the collars compare and return a fail bit, and in the cycle
// after that the failing bits of every failing collar, which we keep for the first fail with the read's
// address, element and background for the status registers.
module tpg_bist_ctrl (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         start,
    input  logic [3:0]   read,
    input  logic [30:0]  settings,
    output logic [31:0]  read_data,
    output logic         busy,
    output logic         op_busy,
    output logic         op_write,
    output logic         op_read,
    output logic [7:0]   op_address,
    output logic [1:0]   op_pattern,
    output logic         compare_valid,
    output logic [1:0]   compare_pattern,
    output logic         compare_check,
    output logic [11:0]  check_sram,
    input  logic [11:0]  fail_now,
    input  logic [31:0]  fail_bits
);

    localparam logic [30:0] SETTINGS_BITS = 31'h7300_FFF7;

    logic        begin_run;
    logic        run_clock;
    logic        record_clock;
    logic        settings_clock;
    logic        read_clock;
    logic        running;
    logic [1:0]  tail;
    logic        done;
    logic        background;
    logic [2:0]  element;
    logic [7:0]  step;
    logic        second;
    logic        step_last;
    logic        element_last;
    logic        run_last;
    logic [7:0]  address;
    logic        parity;
    logic        value;
    logic        is_read;
    logic        is_write;
    logic [1:0]  pattern;
    logic        check_now;
    logic [2:0]  op_element;
    logic        op_background;
    logic        op_check;
    logic        stage1_read;
    logic [1:0]  stage1_pattern;
    logic        stage1_check;
    logic [11:0] stage1_info;
    logic [11:0] stage2_info;
    logic [11:0] stage3_info;
    logic [11:0] stage4_info;
    logic [30:0] control;
    logic [11:0] sram_fail;
    logic        any_fail;
    logic [3:0]  first_sram;
    logic [3:0]  lowest_fail;
    logic [7:0]  first_address;
    logic [2:0]  first_element;
    logic        first_background;
    logic        recorded;
    logic [31:0] first_bits;
    logic [31:0] first_word;
    logic        first_parity;
    logic        first_value;
    logic        first_checked;
    logic [31:0] first_expected;
    logic [31:0] status;
    logic [31:0] read_value;

    // start
    // The configuration block's strobe crosses the die, so it is registered here before it fans out to the
    // sequence, the settings and the record. BUSY rises one edge after the strobe.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            begin_run <= 1'b0;
        end else begin
            begin_run <= start;
        end
    end

    // settings
    // The SRAM selects of the self-check are decoded into registers at the start, since they reach every
    // collar's compare along the column.
    tpg_clock_gate u_settings_gate (
        .clk        (clk),
        .enable     (begin_run),
        .test_enable(scan_en),
        .gated_clk  (settings_clock)
    );

    always_ff @(posedge settings_clock or negedge rst_n) begin
        if (!rst_n) begin
            control    <= '0;
            check_sram <= '0;
        end else begin
            control    <= settings & SETTINGS_BITS;
            for (int s = 0; s < 12; s++) begin
                check_sram[s] <= settings[0] & (settings[1] | (settings[7:4] == 4'(s)));
            end
        end
    end

    // sequence
    // Element 0 writes once an address, elements 1 to 4 read and then write, and element 5 reads and then
    // idles, so a read is always followed by a cycle without one and the read data register holds the
    // word for the two cycles of compare and record.
    assign step_last    = (element == 3'd0) | second;
    assign element_last = step_last & (step == 8'hFF);
    assign run_last     = element_last & (element == 3'd5) & background;

    tpg_clock_gate u_run_gate (
        .clk        (clk),
        .enable     (busy | begin_run),
        .test_enable(scan_en),
        .gated_clk  (run_clock)
    );

    always_ff @(posedge run_clock or negedge rst_n) begin
        if (!rst_n) begin
            busy       <= 1'b0;
            done       <= 1'b0;
            running    <= 1'b0;
            tail       <= 2'd0;
            background <= 1'b0;
            element    <= 3'd0;
            step       <= 8'd0;
            second     <= 1'b0;
        end else if (begin_run) begin
            busy       <= 1'b1;
            done       <= 1'b0;
            running    <= 1'b1;
            tail       <= 2'd0;
            background <= 1'b0;
            element    <= 3'd0;
            step       <= 8'd0;
            second     <= 1'b0;
        end else if (running) begin
            running <= ~run_last;
            second  <= ~step_last;
            if (step_last) begin
                step <= step + 8'd1;
            end
            if (element_last) begin
                element    <= (element == 3'd5) ? 3'd0 : element + 3'd1;
                background <= background ^ (element == 3'd5);
            end
        end else begin
            // the last read's result reaches the record four edges after the sequence ends
            tail <= tail + 2'd1;
            if (tail == 2'd3) begin
                busy <= 1'b0;
                done <= 1'b1;
            end
        end
    end

    // operation
    assign address   = (element == 3'd3 || element == 3'd4) ? ~step : step;
    assign parity    = ^step;
    assign is_read   = running & ~second & (element != 3'd0);
    assign is_write  = running & ((element == 3'd0) | (second & (element != 3'd5)));
    assign value     = is_read ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
    assign pattern   = background ? {parity ^ value, ~parity ^ value} : {2{value}};
    assign check_now = (control[2] | (control[15:8] == address)) & (background ? control[25] : control[24])
                     & ((control[30:28] == 3'd0) | (control[30:28] == element));

    always_ff @(posedge run_clock or negedge rst_n) begin
        if (!rst_n) begin
            op_busy       <= 1'b0;
            op_write      <= 1'b0;
            op_read       <= 1'b0;
            op_address    <= 8'd0;
            op_pattern    <= 2'd0;
            op_element    <= 3'd0;
            op_background <= 1'b0;
            op_check      <= 1'b0;
        end else begin
            op_busy       <= running;
            op_write      <= is_write;
            op_read       <= is_read;
            op_address    <= address;
            op_pattern    <= pattern;
            op_element    <= element;
            op_background <= background;
            op_check      <= check_now;
        end
    end

    // compare broadcast and read pipeline
    // The collars compare two edges after the operation leaves here: one edge to their registers and one
    // through the SRAM. The read's address, element and background follow to the edge of its fail bit.
    always_ff @(posedge run_clock or negedge rst_n) begin
        if (!rst_n) begin
            stage1_read     <= 1'b0;
            stage1_pattern  <= 2'd0;
            stage1_check    <= 1'b0;
            stage1_info     <= '0;
            compare_valid   <= 1'b0;
            compare_pattern <= 2'd0;
            compare_check   <= 1'b0;
            stage2_info     <= '0;
            stage3_info     <= '0;
            stage4_info     <= '0;
        end else begin
            stage1_read     <= op_read;
            stage1_pattern  <= op_pattern;
            stage1_check    <= op_check;
            stage1_info     <= {op_background, op_element, op_address};
            compare_valid   <= stage1_read;
            compare_pattern <= stage1_pattern;
            compare_check   <= stage1_check;
            stage2_info     <= stage1_info;
            stage3_info     <= stage2_info;
            stage4_info     <= stage3_info;
        end
    end

    // fail flags and first-fail record
    assign any_fail = |fail_now;

    always_comb begin
        lowest_fail = 4'd0;
        for (int s = 11; s >= 0; s--) begin
            if (fail_now[s]) begin
                lowest_fail = 4'(s);
            end
        end
    end

    tpg_clock_gate u_record_gate (
        .clk        (clk),
        .enable     (begin_run | any_fail),
        .test_enable(scan_en),
        .gated_clk  (record_clock)
    );

    always_ff @(posedge record_clock or negedge rst_n) begin
        if (!rst_n) begin
            sram_fail        <= '0;
            recorded         <= 1'b0;
            first_sram       <= 4'd0;
            first_address    <= 8'd0;
            first_element    <= 3'd0;
            first_background <= 1'b0;
            first_bits       <= '0;
        end else if (begin_run) begin
            sram_fail        <= '0;
            recorded         <= 1'b0;
            first_sram       <= 4'd0;
            first_address    <= 8'd0;
            first_element    <= 3'd0;
            first_background <= 1'b0;
            first_bits       <= '0;
        end else begin
            sram_fail <= sram_fail | fail_now;
            if (!recorded) begin
                recorded         <= 1'b1;
                first_sram       <= lowest_fail;
                first_address    <= stage4_info[7:0];
                first_element    <= stage4_info[10:8];
                first_background <= stage4_info[11];
                first_bits       <= fail_bits;
            end
        end
    end

    // word read at the first fail
    assign first_parity   = ^first_address;
    assign first_value    = (first_element == 3'd2) | (first_element == 3'd4);
    assign first_checked  = control[0] & (control[1] | (control[7:4] == first_sram))
                          & (control[2] | (control[15:8] == first_address))
                          & (first_background ? control[25] : control[24])
                          & ((control[30:28] == 3'd0) | (control[30:28] == first_element));
    assign first_expected = (first_background ? {16{first_parity ^ first_value, ~first_parity ^ first_value}}
                                              : {32{first_value}})
                          ^ {32{first_checked}};
    assign first_word     = recorded ? first_bits ^ first_expected : 32'd0;

    // register read
    assign status = {first_address, first_background, first_element, first_sram, sram_fail, 1'b0, recorded, done, busy};

    always_comb begin
        read_value = '0;
        if (read[0]) read_value = read_value | {1'b0, control};
        if (read[1]) read_value = read_value | status;
        if (read[2]) read_value = read_value | first_bits;
        if (read[3]) read_value = read_value | first_word;
    end

    tpg_clock_gate u_read_gate (
        .clk        (clk),
        .enable     (|read),
        .test_enable(scan_en),
        .gated_clk  (read_clock)
    );

    always_ff @(posedge read_clock or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= '0;
        end else begin
            read_data <= read_value;
        end
    end

endmodule
