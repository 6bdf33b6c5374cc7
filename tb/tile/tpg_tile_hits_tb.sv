// Directed hit cases for tpg_tile, checked at its ports against the reference model
`timescale 1ns / 1ps

module tpg_tile_hits_tb;

    import tpg_model_pkg::*;

    localparam int LANES        = 6;
    localparam int SUM_DELAY    = 8;
    localparam int IDLE_GAP     = 12;
    localparam int ERRORS_SHOWN = 10;
    localparam int CASES        = 10;

    // Hot samples lie above every threshold that the cases write
    localparam int HOT_LOW      = 200;

    typedef enum int {
        CASE_SETUP,
        CASE_INVALID,
        CASE_ISOLATED,
        CASE_ACROSS_FRAMES,
        CASE_BACK_TO_BACK,
        CASE_SPACING,
        CASE_EMPTY_FRAME,
        CASE_THRESHOLD,
        CASE_RESET,
        CASE_LONG_IDLE
    } case_t;

    typedef tower_sums_t [LANES-1:0] frame_sums_t;

    // One cycle at the ports
    typedef struct packed {
        logic        reset;
        logic        valid;
        logic [1:0]  depth;
        logic [95:0] sample;
        logic        write;
        logic        select;
        logic [7:0]  addr;
        logic [31:0] wdata;
    } step_t;

    string case_names [CASES] = '{"setup", "invalid words", "isolated hits", "depth 3 then depth 0",
                                  "back to back", "hits 6 to 10 apart", "empty frame", "threshold write",
                                  "reset in flight", "long idle"};

    int    seed        = 1;
    real   watchdog_us = 500.0;
    case_t current     = CASE_SETUP;
    int    errors [CASES];
    int    checks [CASES];
    int    quiet_checks = 0;
    string first_error  = "";

    // Clock

    real    period_ns = 6.666;
    logic   clk_tp    = 1'b0;
    longint cycle     = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk_tp = ~clk_tp;
    end

    always @(posedge clk_tp)
        cycle <= cycle + 1;

    // Design

    logic        rst_tp_n   = 1'b1;
    logic        scan_en    = 1'b0;
    logic [3:0]  scan_in    = '0;
    logic [3:0]  scan_out;
    logic        in_valid   = 1'b0;
    logic [1:0]  in_depth   = '0;
    logic [95:0] in_sample  = '0;
    logic        sum_valid;
    logic [5:0]  sum_hit;
    logic [95:0] sum_prompt;
    logic [95:0] sum_late;
    logic [95:0] sum_deep;
    logic        cfg_write  = 1'b0;
    logic        cfg_read   = 1'b0;
    logic        cfg_select = 1'b0;
    logic [7:0]  cfg_addr   = '0;
    logic [31:0] cfg_wdata  = '0;
    logic [31:0] cfg_rdata;

    tpg_tile dut (
        .clk_tp    (clk_tp),
        .rst_tp_n  (rst_tp_n),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out),
        .in_valid  (in_valid),
        .in_depth  (in_depth),
        .in_sample (in_sample),
        .sum_valid (sum_valid),
        .sum_hit   (sum_hit),
        .sum_prompt(sum_prompt),
        .sum_late  (sum_late),
        .sum_deep  (sum_deep),
        .cfg_write (cfg_write),
        .cfg_read  (cfg_read),
        .cfg_select(cfg_select),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_rdata (cfg_rdata)
    );

    // Reporting

    bit finished = 1'b0;

    function automatic void finish_run(string reason);
        int    total_errors = 0;
        int    total_checks = 0;
        string failing      = "";
        int    unchecked    = 0;
        if (finished)
            return;
        finished = 1;
        for (int index = 0; index < CASES; index++) begin
            $display("case %0d, %s: sum_valid cycles %0d, errors %0d", index, case_names[index],
                     checks[index], errors[index]);
            total_errors += errors[index];
            total_checks += checks[index];
            if (errors[index] > 0)
                failing = {failing, failing == "" ? "" : ", ", $sformatf("%0d (%s)", index, case_names[index])};
            else if (index != CASE_SETUP && checks[index] == 0)
                unchecked = index;
        end
        $display("quiet cycles %0d, cycles %0d", quiet_checks, cycle);
        if (reason == "" && total_errors > 0)
            reason = $sformatf("%0d errors in cases %s; first in %s", total_errors, failing, first_error);
        if (reason == "" && unchecked > 0)
            reason = $sformatf("case %0d (%s) checked no sums", unchecked, case_names[unchecked]);
        if (reason == "" && total_checks == 0)
            reason = "no sums checked";
        if (reason == "") begin
            $display("HITS PASS");
            $finish;
        end else begin
            // The error sets the exit code, and the fail line still comes last
            $error("hit cases failed");
            $display("HITS FAIL %s", reason);
            $finish;
        end
    endfunction

    function automatic void fail(string message);
        string line = $sformatf("case %0d cycle %0d: %s", current, cycle, message);
        if (finished)
            return;
        if (first_error == "")
            first_error = line;
        errors[current]++;
        if (errors[current] <= ERRORS_SHOWN)
            $display("ERROR %s", line);
    endfunction

    function automatic void expect_equal(string what, logic [31:0] actual, logic [31:0] expected);
        if (actual !== expected)
            fail($sformatf("%s is 0x%0h, expected 0x%0h", what, actual, expected));
    endfunction

    initial begin
        void'($value$plusargs("watchdog_us=%f", watchdog_us));
        #(watchdog_us * 1000.0);
        finish_run("watchdog expired");
    end

    // Model: configuration as the tile holds it, sums being built, and results due

    config_t     model;
    frame_sums_t running;
    frame_sums_t expected [longint];

    function automatic void model_reset();
        model   = default_config();
        running = '0;
        expected.delete();
    endfunction

    function automatic void model_write(logic select, logic [7:0] addr, logic [31:0] data);
        if (addr[7])
            register_write(model, ADDR_WINDOW0 + 16'({addr[1:0], 2'b00}), data);
        else if (select && addr[6:4] < 3'(LANES))
            register_write(model, channel_address(int'(addr[6:4]), int'(addr[3:2]), int'(addr[1:0])), data);
    endfunction

    function automatic void model_word(logic [1:0] depth, logic [95:0] sample);
        if (depth == 2'd0)
            running = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            sample_result_t result = process_sample(sample[16*lane +: 16], model.channel[4*lane + int'(depth)],
                                                    model.window[depth]);
            if (!result.hit)
                continue;
            running[lane].hit = 1'b1;
            if (result.prompt) begin
                running[lane].prompt = add_saturate(running[lane].prompt, result.energy);
                if (depth >= 2'd2)
                    running[lane].deep = add_saturate(running[lane].deep, result.energy);
            end else begin
                running[lane].late = add_saturate(running[lane].late, result.energy);
            end
        end
        if (depth == 2'd3)
            expected[cycle + longint'(SUM_DELAY)] = running;
    endfunction

    // The word of a cycle is judged before that cycle's write, which the threshold's offset of +1 allows.
    // Every other constant is written only with the lanes drained, so its negative offset never matters.
    function automatic void model_step();
        if (!rst_tp_n) begin
            model_reset();
            return;
        end
        if (in_valid)
            model_word(in_depth, in_sample);
        if (cfg_write)
            model_write(cfg_select, cfg_addr, cfg_wdata);
    endfunction

    // Output checks

    function automatic void check_reset_outputs(string when);
        expect_equal({"sum_valid ", when}, 32'(sum_valid), '0);
        expect_equal({"sum_hit ", when}, 32'(sum_hit), '0);
        for (int lane = 0; lane < LANES; lane++) begin
            expect_equal($sformatf("lane %0d prompt %s", lane, when), 32'(sum_prompt[16*lane +: 16]), '0);
            expect_equal($sformatf("lane %0d late %s", lane, when), 32'(sum_late[16*lane +: 16]), '0);
            expect_equal($sformatf("lane %0d deep %s", lane, when), 32'(sum_deep[16*lane +: 16]), '0);
        end
    endfunction

    bit checking = 1'b0;

    function automatic void check_outputs();
        if (!checking)
            return;
        if (!rst_tp_n) begin
            check_reset_outputs("in reset");
            return;
        end

        if (expected.exists(cycle)) begin
            frame_sums_t sums = expected[cycle];
            expected.delete(cycle);
            checks[current]++;
            expect_equal("sum_valid", 32'(sum_valid), 32'd1);
            for (int lane = 0; lane < LANES; lane++) begin
                expect_equal($sformatf("lane %0d sum_hit", lane), 32'(sum_hit[lane]), 32'(sums[lane].hit));
                expect_equal($sformatf("lane %0d prompt", lane), 32'(sum_prompt[16*lane +: 16]), 32'(sums[lane].prompt));
                expect_equal($sformatf("lane %0d late", lane), 32'(sum_late[16*lane +: 16]), 32'(sums[lane].late));
                expect_equal($sformatf("lane %0d deep", lane), 32'(sum_deep[16*lane +: 16]), 32'(sums[lane].deep));
            end
        end else begin
            quiet_checks++;
            expect_equal("sum_valid", 32'(sum_valid), 32'd0);
        end

        // A clear frame-hit flag zeroes its lane's sums in every cycle
        for (int lane = 0; lane < LANES; lane++)
            if (sum_hit[lane] === 1'b0 && (sum_prompt[16*lane +: 16] !== '0 || sum_late[16*lane +: 16] !== '0
                                           || sum_deep[16*lane +: 16] !== '0))
                fail($sformatf("lane %0d has sums 0x%04h 0x%04h 0x%04h with its flag clear", lane,
                               sum_prompt[16*lane +: 16], sum_late[16*lane +: 16], sum_deep[16*lane +: 16]));
    endfunction

    // Driver: check the outputs of the cycle, drive its inputs, then step the model

    step_t steps[$];
    event  driven;

    function automatic step_t idle_step();
        step_t step = '0;
        step.depth = 2'($urandom);
        return step;
    endfunction

    always @(negedge clk_tp) begin
        step_t step;
        bit    falling;

        check_outputs();

        // Copied and then deleted, as the tile testbench does for Verilator
        step = idle_step();
        if (steps.size() > 0) begin
            step = steps[0];
            steps.delete(0);
        end
        in_valid   = step.valid;
        in_depth   = step.depth;
        in_sample  = step.sample;
        cfg_write  = step.write;
        cfg_select = step.select;
        cfg_addr   = step.addr;
        cfg_wdata  = step.wdata;

        // The outputs must reach their reset values without a clock edge
        falling  = rst_tp_n && step.reset;
        rst_tp_n = !step.reset;
        if (falling) begin
            #(period_ns / 4.0);
            checking = 1'b1;
            check_reset_outputs("after rst_tp_n fell");
        end

        model_step();
        -> driven;
    end

    task automatic drain();
        while (steps.size() > 0)
            @(driven);
        repeat (SUM_DELAY + 4)
            @(driven);
        if (expected.size() != 0)
            fail($sformatf("%0d results never came due", expected.size()));
    endtask

    // Stimulus

    // Threshold and gain of each channel as the pushed steps leave them
    logic [7:0] thresholds [LANES][DEPTHS];
    int         model_gain [LANES][DEPTHS];

    function automatic void push_word(int depth, logic [95:0] sample);
        step_t step = idle_step();
        step.valid  = 1'b1;
        step.depth  = 2'(depth);
        step.sample = sample;
        steps.push_back(step);
    endfunction

    function automatic void push_idle(int cycles);
        repeat (cycles)
            steps.push_back(idle_step());
    endfunction

    // Invalid cycles with hot samples on every lane and a random depth
    function automatic void push_idle_hot(int cycles);
        repeat (cycles) begin
            step_t step = idle_step();
            step.sample = hot_samples();
            steps.push_back(step);
        end
    endfunction

    function automatic step_t write_step(logic [7:0] addr, logic [31:0] data);
        step_t step = idle_step();
        step.write  = 1'b1;
        step.select = 1'b1;
        step.addr   = addr;
        step.wdata  = data;
        return step;
    endfunction

    function automatic logic [7:0] constant_address(int lane, int depth, int word);
        return {1'b0, 3'(lane), 2'(depth), 2'(word)};
    endfunction

    function automatic logic [31:0] gain_word(int lane, int depth, logic [7:0] threshold);
        return {8'h00, threshold, 6'h00, 10'(model_gain[lane][depth])};
    endfunction

    function automatic void push_threshold(int lane, int depth, logic [7:0] threshold);
        steps.push_back(write_step(constant_address(lane, depth, WORD_GAIN), gain_word(lane, depth, threshold)));
        thresholds[lane][depth] = threshold;
    endfunction

    // Samples

    function automatic logic [15:0] sample_of(logic [7:0] qie);
        return {2'($urandom), 6'($urandom), qie};
    endfunction

    function automatic logic [15:0] hit_sample(int lane, int depth);
        return sample_of(8'($urandom_range(int'(thresholds[lane][depth]) + 1, 255)));
    endfunction

    // Pedestal-like codes, mostly well below the threshold and sometimes right at it
    function automatic logic [15:0] quiet_sample(int lane, int depth);
        int threshold = int'(thresholds[lane][depth]);
        if ($urandom_range(0, 7) == 0)
            return sample_of(8'(threshold));
        return sample_of(8'($urandom_range(0, threshold < 12 ? threshold : 12)));
    endfunction

    function automatic logic [95:0] hot_samples();
        logic [95:0] samples;
        for (int lane = 0; lane < LANES; lane++)
            samples[16*lane +: 16] = sample_of(8'($urandom_range(HOT_LOW, 255)));
        return samples;
    endfunction

    // One word with a hit in the lanes of the mask and pedestal-like samples in the others
    function automatic logic [95:0] word_samples(int depth, logic [5:0] hits);
        logic [95:0] samples;
        for (int lane = 0; lane < LANES; lane++)
            samples[16*lane +: 16] = hits[lane] ? hit_sample(lane, depth) : quiet_sample(lane, depth);
        return samples;
    endfunction

    // A frame in consecutive cycles, with the hit mask of each depth
    function automatic void push_frame(logic [5:0] hits [DEPTHS]);
        for (int depth = 0; depth < DEPTHS; depth++)
            push_word(depth, word_samples(depth, hits[depth]));
    endfunction

    function automatic void push_quiet_frame();
        push_frame('{default: 6'b0});
    endfunction

    function automatic void push_hot_frame();
        push_frame('{default: 6'h3F});
    endfunction

    function automatic logic [5:0] random_mask();
        return 6'($urandom);
    endfunction

    // Configuration: a spread of thresholds over lanes and depths, and random other constants

    function automatic logic [7:0] base_threshold(int lane, int depth);
        return 8'(14 + 11 * lane + 5 * ((depth + lane) % DEPTHS));
    endfunction

    function automatic logic [31:0] window_word(int low, int high);
        return {7'h00, 9'(high), 7'h00, 9'(low)};
    endfunction

    task automatic configure();
        drain();
        for (int lane = 0; lane < LANES; lane++)
            for (int depth = 0; depth < DEPTHS; depth++) begin
                logic [31:0] pedestal = {8'($urandom_range(0, 12)), 8'($urandom_range(0, 12)),
                                         8'($urandom_range(0, 12)), 8'($urandom_range(0, 12))};
                logic [31:0] slew_low = {8'($urandom_range(0, 30)), 8'($urandom_range(0, 30)),
                                         8'($urandom_range(0, 30)), 8'($urandom_range(0, 30))};
                logic [31:0] slew_high = {8'($urandom_range(0, 30)), 8'($urandom_range(0, 30)),
                                          8'($urandom_range(0, 30)), 8'($urandom_range(0, 30))};
                model_gain[lane][depth] = $urandom_range(64, 1023);
                steps.push_back(write_step(constant_address(lane, depth, WORD_PEDESTAL), pedestal));
                steps.push_back(write_step(constant_address(lane, depth, WORD_SLEW_LO), slew_low));
                steps.push_back(write_step(constant_address(lane, depth, WORD_SLEW_HI), slew_high));
                push_threshold(lane, depth, base_threshold(lane, depth));
            end
        for (int depth = 0; depth < DEPTHS; depth++)
            steps.push_back(write_step({1'b1, 5'b0, 2'(depth)}, window_word(2 * depth - 6, 16 + 3 * depth)));
        drain();
    endtask

    // Cases

    // Invalid cycles with hot samples and random depths, inside frames and between them
    task automatic case_invalid();
        current = CASE_INVALID;
        push_idle_hot(40);
        for (int frame = 0; frame < 24; frame++) begin
            logic [5:0] hits = frame < 8 ? 6'b0 : random_mask();
            for (int depth = 0; depth < DEPTHS; depth++) begin
                push_word(depth, word_samples(depth, $urandom_range(0, 1) != 0 ? hits : 6'b0));
                if (depth < 3)
                    push_idle_hot(frame % 3);
            end
            push_idle_hot(frame % 5);
        end
        drain();
    endtask

    // One hit in one lane and one depth slot, with the lanes idle before and after
    task automatic case_isolated();
        current = CASE_ISOLATED;
        for (int depth = 0; depth < DEPTHS; depth++)
            for (int lane = 0; lane < LANES; lane++) begin
                logic [5:0] hits [DEPTHS] = '{default: 6'b0};
                hits[depth][lane] = 1'b1;
                push_frame(hits);
                push_idle(IDLE_GAP);
            end

        // Every lane at once, each in a slot of its own
        for (int round = 0; round < DEPTHS; round++) begin
            logic [5:0] hits [DEPTHS] = '{default: 6'b0};
            for (int lane = 0; lane < LANES; lane++)
                hits[(lane + round) % DEPTHS][lane] = 1'b1;
            push_frame(hits);
            push_idle(IDLE_GAP);
        end
        drain();
    endtask

    // A hit in depth 3 and the next frame's depth 0, directly or a few cycles apart
    task automatic case_across_frames();
        current = CASE_ACROSS_FRAMES;
        for (int gap = 0; gap < 4; gap++)
            for (int round = 0; round < 3; round++) begin
                logic [5:0] first [DEPTHS]  = '{default: 6'b0};
                logic [5:0] second [DEPTHS] = '{default: 6'b0};
                first[3]  = round == 0 ? 6'h3F : random_mask();
                second[0] = round == 0 ? 6'h3F : round == 1 ? first[3] : ~first[3];
                push_frame(first);
                push_idle(gap);
                push_frame(second);
                push_idle(IDLE_GAP);
            end
        drain();
    endtask

    // Hits in every word of whole frames in a row, then in most words
    task automatic case_back_to_back();
        current = CASE_BACK_TO_BACK;
        repeat (8)
            push_hot_frame();
        push_idle(IDLE_GAP);
        repeat (12) begin
            logic [5:0] hits [DEPTHS];
            for (int depth = 0; depth < DEPTHS; depth++)
                hits[depth] = random_mask() | random_mask();
            push_frame(hits);
        end
        push_idle(IDLE_GAP);
        repeat (6)
            push_hot_frame();
        push_quiet_frame();
        drain();
    endtask

    // Two hits some cycles apart, around the depth of the lane pipeline
    task automatic case_spacing();
        int pairs [4][2] = '{'{0, 1}, '{0, 3}, '{1, 2}, '{2, 3}};
        current = CASE_SPACING;

        // Frames back to back, so every cycle between the hits carries a quiet word
        for (int apart = 6; apart <= 10; apart++)
            for (int start = 0; start < DEPTHS; start++) begin
                int words = ((start + apart) / DEPTHS + 1) * DEPTHS;
                for (int index = 0; index < words; index++) begin
                    logic [5:0] hits = index == start || index == start + apart ? 6'h3F : 6'b0;
                    if (start == 1 && index == start + apart)
                        hits = 6'b010101;
                    push_word(index % DEPTHS, word_samples(index % DEPTHS, hits));
                end
                push_idle(IDLE_GAP);
            end

        // Both hits in one frame, with invalid cycles between
        for (int apart = 6; apart <= 10; apart++)
            foreach (pairs[pair]) begin
                int first  = pairs[pair][0];
                int second = pairs[pair][1];
                for (int depth = 0; depth < DEPTHS; depth++) begin
                    logic [5:0] hits = depth == first || depth == second ? 6'h3F : 6'b0;
                    if (depth == second)
                        push_idle(apart - (second - first));
                    push_word(depth, word_samples(depth, hits));
                end
                push_idle(IDLE_GAP);
            end
        drain();
    endtask

    // A frame without hits after frames with hits reports a clear flag and zero sums
    task automatic case_empty_frame();
        current = CASE_EMPTY_FRAME;
        for (int gap = 0; gap < 14; gap += 3) begin
            logic [5:0] hits [DEPTHS];
            for (int depth = 0; depth < DEPTHS; depth++)
                hits[depth] = random_mask();
            push_hot_frame();
            push_frame(hits);
            push_idle(gap);
            push_quiet_frame();
            push_quiet_frame();
            push_idle(IDLE_GAP);
        end
        drain();
    endtask

    // Threshold writes with the lanes idle, then codes just above and exactly at the new threshold
    task automatic case_threshold();
        current = CASE_THRESHOLD;
        for (int round = 0; round < 4; round++) begin
            logic [95:0] above [DEPTHS];
            logic [95:0] at [DEPTHS];
            for (int lane = 0; lane < LANES; lane++)
                for (int depth = 0; depth < DEPTHS; depth++) begin
                    int shift = round % 2 == 0 ? 23 : -9;
                    push_threshold(lane, depth, 8'(int'(base_threshold(lane, depth)) + shift + round));
                    above[depth][16*lane +: 16] = sample_of(thresholds[lane][depth] + 8'd1);
                    at[depth][16*lane +: 16]    = sample_of(thresholds[lane][depth]);
                end
            push_idle(round);
            for (int depth = 0; depth < DEPTHS; depth++)
                push_word(depth, above[depth]);
            push_idle(round);
            for (int depth = 0; depth < DEPTHS; depth++)
                push_word(depth, at[depth]);
            push_idle(IDLE_GAP);
        end

        // Above and at a raised threshold written in the cycle before the frame, then a write in the
        // frame's depth-0 cycle, whose own word still sees the old value
        for (int lane = 0; lane < LANES; lane++)
            for (int depth = 0; depth < DEPTHS; depth++) begin
                logic [7:0]  previous = thresholds[lane][depth];
                logic [7:0]  after  = previous + 8'd10;
                logic [95:0] samples [DEPTHS];
                step_t       step;
                for (int slot = 0; slot < DEPTHS; slot++)
                    samples[slot] = word_samples(slot, 6'b0);

                push_threshold(lane, depth, after);
                samples[depth][16*lane +: 16] = sample_of(after + 8'd1);
                for (int slot = 0; slot < DEPTHS; slot++)
                    push_word(slot, samples[slot]);
                push_idle(IDLE_GAP);

                samples[depth][16*lane +: 16] = sample_of(after);
                for (int slot = 0; slot < DEPTHS; slot++)
                    push_word(slot, samples[slot]);
                push_idle(IDLE_GAP);

                push_threshold(lane, depth, previous);
                push_idle(2);
                samples[depth][16*lane +: 16] = sample_of(previous + 8'd5);
                for (int slot = 0; slot < DEPTHS; slot++) begin
                    step        = idle_step();
                    step.valid  = 1'b1;
                    step.depth  = 2'(slot);
                    step.sample = samples[slot];
                    if (slot == 0) begin
                        step.write  = 1'b1;
                        step.select = 1'b1;
                        step.addr   = constant_address(lane, depth, WORD_GAIN);
                        step.wdata  = gain_word(lane, depth, after);
                    end
                    steps.push_back(step);
                end
                push_idle(IDLE_GAP);
                push_threshold(lane, depth, previous);
                push_idle(2);
            end
        drain();
    endtask

    // rst_tp_n falls with hits inside the lanes and valid hot words on the pins, and a hit follows its release
    task automatic case_reset();
        int lengths [4] = '{1, 3, 24, 5};
        current = CASE_RESET;
        for (int round = 0; round < 8; round++) begin
            repeat (3)
                push_hot_frame();
            push_word(0, hot_samples());
            for (int index = 0; index < round % 4; index++)
                push_word(index + 1, hot_samples());
            for (int index = 0; index < lengths[round % 4]; index++) begin
                step_t step = idle_step();
                step.reset  = 1'b1;
                step.valid  = 1'b1;
                step.depth  = 2'(index);
                step.sample = hot_samples();
                steps.push_back(step);
            end

            // Defaults after the reset, so a hot word is a hit in every lane
            for (int lane = 0; lane < LANES; lane++)
                for (int depth = 0; depth < DEPTHS; depth++)
                    thresholds[lane][depth] = GAIN_RESET[23:16];
            if (round < 4) begin
                push_word(0, hot_samples());
                push_word(1, word_samples(1, random_mask()));
                push_word(2, word_samples(2, 6'b0));
                push_word(3, word_samples(3, random_mask()));
            end else begin
                for (int depth = round - 4; depth < DEPTHS; depth++)
                    push_word(depth, depth == round - 4 ? hot_samples() : word_samples(depth, 6'b0));
            end
            push_frame('{default: 6'b0});
            push_idle(IDLE_GAP);
            configure();
        end
    endtask

    // A long stretch of pedestal-like words and then invalid cycles, each ended by a single hit
    task automatic case_long_idle();
        current = CASE_LONG_IDLE;
        for (int lane = 0; lane < LANES; lane++) begin
            logic [5:0] hits [DEPTHS] = '{default: 6'b0};
            repeat (lane == 0 ? 150 : 30)
                push_quiet_frame();
            hits[(lane + 1) % DEPTHS][lane] = 1'b1;
            push_frame(hits);
            push_quiet_frame();
            push_idle(IDLE_GAP);
        end
        for (int lane = 0; lane < LANES; lane++) begin
            logic [5:0] hits [DEPTHS] = '{default: 6'b0};
            push_idle(lane == 0 ? 300 : 60);
            hits[lane % DEPTHS][LANES - 1 - lane] = 1'b1;
            push_frame(hits);
            push_idle(IDLE_GAP);
        end
        drain();
    endtask

    initial begin
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        void'($urandom(seed));
        for (int index = 0; index < CASES; index++) begin
            errors[index] = 0;
            checks[index] = 0;
        end
        for (int lane = 0; lane < LANES; lane++)
            for (int depth = 0; depth < DEPTHS; depth++)
                thresholds[lane][depth] = GAIN_RESET[23:16];
        model_reset();

        // High first, so that the falling edge resets the gated flops too
        @(driven);
        repeat (4) begin
            automatic step_t step = idle_step();
            step.reset  = 1'b1;
            steps.push_back(step);
        end
        configure();

        case_invalid();
        case_isolated();
        case_across_frames();
        case_back_to_back();
        case_spacing();
        case_empty_frame();
        case_threshold();
        case_reset();
        case_long_idle();

        drain();
        finish_run("");
    end

endmodule
