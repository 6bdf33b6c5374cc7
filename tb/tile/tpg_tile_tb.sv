// Tile testbench: tpg_tile alone, driven at its own ports and checked against the reference model
`timescale 1ns / 1ps

module tpg_tile_tb;

    import tpg_model_pkg::*;

    localparam int LANES      = 6;
    localparam int SUM_DELAY  = 8;
    localparam int READ_DELAY = 2;
    localparam int HISTORY    = 16;
    localparam int MAX_ERRORS = 20;
    localparam int REGISTERS  = LANES * DEPTHS * 4 + DEPTHS;

    // Sample cycle against write cycle from which a word uses the new value
    localparam int OFFSET_THRESHOLD = 1;
    localparam int OFFSET_PEDESTAL  = -1;
    localparam int OFFSET_GAIN      = -2;
    localparam int OFFSET_SLEW      = -3;
    localparam int OFFSET_WINDOW    = -5;

    localparam logic [31:0] THRESHOLD_BITS = 32'h00FF_0000;
    localparam logic [31:0] GAIN_BITS      = 32'h0000_03FF;

    typedef enum logic [2:0] {
        SAMPLES_MIXED,
        SAMPLES_QUIET,
        SAMPLES_HOT,
        SAMPLES_LOW_CHARGE,
        SAMPLES_NO_EDGE,
        SAMPLES_GIVEN
    } samples_t;

    // Samples of a kind other than SAMPLES_GIVEN are drawn as the word is driven
    typedef struct packed {
        logic        valid;
        logic [1:0]  depth;
        samples_t    kind;
        logic [95:0] sample;
    } word_t;

    typedef struct packed {
        logic        write;
        logic        read;
        logic        select;
        logic [7:0]  addr;
        logic [31:0] wdata;
    } bus_t;

    typedef struct packed {
        logic        valid;
        logic [31:0] data;
    } answer_t;

    typedef struct {
        bit          valid;
        tower_sums_t lane [LANES];
    } result_t;

    typedef enum int {
        CHECK_RESET,
        CHECK_READ,
        CHECK_HELD,
        CHECK_SUMS,
        CHECK_QUIET,
        CHECK_CLEAR_FLAG,
        CHECK_KINDS
    } check_t;

    // Every variable starts from a value of its own, since a netlist run fills the others at random
    string test_name;
    int    seed        = 0;
    int    errors      = 0;
    int    checks [CHECK_KINDS] = '{default: 0};
    real   watchdog_us = 2000.0;

    // Clock and reset

    real    period_ns  = 6.666;
    logic   clk_tp     = 1'b0;
    longint cycle      = 0;
    bit     reset_next = 1'b1;
    bit     checking   = 1'b0;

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
    logic [3:0]  scan_out;               // unchecked: in the netlist it shows the last flop of each chain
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

    function automatic int total_checks();
        int total = 0;
        for (int kind = 0; kind < CHECK_KINDS; kind++)
            total += checks[kind];
        return total;
    endfunction

    function automatic void finish_run();
        if (finished)
            return;
        finished = 1;
        $display("checks in test %s: reset %0d, read answers %0d, held read data %0d, sums %0d, quiet cycles %0d, clear flags %0d",
                 test_name, checks[CHECK_RESET], checks[CHECK_READ], checks[CHECK_HELD], checks[CHECK_SUMS],
                 checks[CHECK_QUIET], checks[CHECK_CLEAR_FLAG]);
        $display("FIGURE cycles %0d", cycle);
        if (errors == 0 && total_checks() > 0) begin
            $display("%0d checks passed", total_checks());
            $display("BENCH PASS");
        end else begin
            $display("%0d errors in %0d checks, test %s", errors, total_checks(), test_name);
            $display("BENCH FAIL");
        end
        $finish;
    endfunction

    function automatic void fail(string message);
        if (finished)
            return;
        errors++;
        $display("ERROR at %0t cycle %0d: %s", $realtime, cycle, message);
        if (errors >= MAX_ERRORS)
            finish_run();
    endfunction

    function automatic void expect_equal(check_t kind, string what, logic [31:0] actual, logic [31:0] expected);
        checks[kind]++;
        if (actual !== expected)
            fail($sformatf("%s is 0x%08h, expected 0x%08h", what, actual, expected));
    endfunction

    initial begin
        void'($value$plusargs("watchdog_us=%f", watchdog_us));
        #(watchdog_us * 1000.0);
        fail("watchdog expired");
        finish_run();
    end

    // Model of the tile

    config_t model;
    config_t history [HISTORY];
    word_t   words [HISTORY];
    answer_t answers [HISTORY];
    result_t expected [HISTORY];
    tower_sums_t running [LANES];
    logic [31:0] rdata_expected;

    function automatic void model_reset();
        model = default_config();
        for (int slot = 0; slot < HISTORY; slot++) begin
            words[slot]    = '0;
            answers[slot]  = '0;
            expected[slot].valid = 0;
        end
        for (int lane = 0; lane < LANES; lane++)
            running[lane] = '0;
        rdata_expected = '0;
    endfunction

    function automatic logic [15:0] window_register(logic [1:0] depth);
        return ADDR_WINDOW0 + 16'({depth, 2'b00});
    endfunction

    function automatic void model_write(logic select, logic [7:0] addr, logic [31:0] data);
        if (addr[7])
            register_write(model, window_register(addr[1:0]), data);
        else if (select && addr[6:4] < 3'(LANES))
            register_write(model, channel_address(int'(addr[6:4]), int'(addr[3:2]), int'(addr[1:0])), data);
    endfunction

    function automatic logic [31:0] model_read(logic select, logic [7:0] addr);
        if (!select)
            return '0;
        if (addr[7])
            return register_value(model, window_register(addr[1:0]));
        if (addr[6:4] >= 3'(LANES))
            return '0;
        return register_value(model, channel_address(int'(addr[6:4]), int'(addr[3:2]), int'(addr[1:0])));
    endfunction

    function automatic int slot_of(longint at);
        return int'(at % HISTORY);
    endfunction

    // Each field of a constant as the word in cycle m sees it
    function automatic void process_word(longint m);
        word_t word = words[slot_of(m)];
        if (!word.valid)
            return;
        if (word.depth == 2'd0)
            for (int lane = 0; lane < LANES; lane++)
                running[lane] = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            int             channel = 4 * lane + int'(word.depth);
            logic [31:0]    constants [4];
            logic [31:0]    window;
            sample_result_t result;

            constants[WORD_PEDESTAL] = history[slot_of(m - OFFSET_PEDESTAL)].channel[channel][WORD_PEDESTAL];
            constants[WORD_GAIN] = (history[slot_of(m - OFFSET_THRESHOLD)].channel[channel][WORD_GAIN] & THRESHOLD_BITS)
                                 | (history[slot_of(m - OFFSET_GAIN)].channel[channel][WORD_GAIN] & GAIN_BITS);
            constants[WORD_SLEW_LO] = history[slot_of(m - OFFSET_SLEW)].channel[channel][WORD_SLEW_LO];
            constants[WORD_SLEW_HI] = history[slot_of(m - OFFSET_SLEW)].channel[channel][WORD_SLEW_HI];
            window = history[slot_of(m - OFFSET_WINDOW)].window[word.depth];

            result = process_sample(word.sample[16*lane +: 16], constants, window);
            if (!result.hit)
                continue;
            running[lane].hit = 1;
            if (result.prompt) begin
                running[lane].prompt = add_saturate(running[lane].prompt, result.energy);
                if (word.depth >= 2'd2)
                    running[lane].deep = add_saturate(running[lane].deep, result.energy);
            end else begin
                running[lane].late = add_saturate(running[lane].late, result.energy);
            end
        end
        if (word.depth == 2'd3) begin
            expected[slot_of(m + SUM_DELAY)].valid = 1;
            expected[slot_of(m + SUM_DELAY)].lane  = running;
        end
    endfunction

    // The cycle whose inputs were just driven
    function automatic void model_step();
        int slot = slot_of(cycle);
        if (!rst_tp_n) begin
            model_reset();
            history[slot] = model;
            return;
        end
        if (cfg_write)
            model_write(cfg_select, cfg_addr, cfg_wdata);
        history[slot] = model;
        if (cfg_read)
            answers[slot_of(cycle + READ_DELAY)] = '{valid: 1'b1, data: model_read(cfg_select, cfg_addr)};
        words[slot] = '{valid: in_valid, depth: in_depth, kind: SAMPLES_GIVEN, sample: in_sample};
        if (cycle + OFFSET_WINDOW >= 0)
            process_word(cycle + OFFSET_WINDOW);
    endfunction

    // Output checks

    function automatic void check_reset_outputs(string when);
        expect_equal(CHECK_RESET, {"sum_valid ", when}, 32'(sum_valid), '0);
        expect_equal(CHECK_RESET, {"sum_hit ", when}, 32'(sum_hit), '0);
        for (int lane = 0; lane < LANES; lane++) begin
            expect_equal(CHECK_RESET, $sformatf("lane %0d prompt %s", lane, when), 32'(sum_prompt[16*lane +: 16]), '0);
            expect_equal(CHECK_RESET, $sformatf("lane %0d late %s", lane, when), 32'(sum_late[16*lane +: 16]), '0);
            expect_equal(CHECK_RESET, $sformatf("lane %0d deep %s", lane, when), 32'(sum_deep[16*lane +: 16]), '0);
        end
        expect_equal(CHECK_RESET, {"cfg_rdata ", when}, cfg_rdata, '0);
    endfunction

    function automatic void check_outputs();
        int slot = slot_of(cycle);
        if (!checking)
            return;
        if (!rst_tp_n) begin
            check_reset_outputs("in reset");
            return;
        end

        if (answers[slot].valid) begin
            rdata_expected = answers[slot].data;
            answers[slot].valid = 1'b0;
            expect_equal(CHECK_READ, "cfg_rdata", cfg_rdata, rdata_expected);
        end else begin
            expect_equal(CHECK_HELD, "cfg_rdata held", cfg_rdata, rdata_expected);
        end

        if (expected[slot].valid) begin
            expect_equal(CHECK_SUMS, "sum_valid", 32'(sum_valid), 32'd1);
            for (int lane = 0; lane < LANES; lane++) begin
                tower_sums_t sums = expected[slot].lane[lane];
                expect_equal(CHECK_SUMS, $sformatf("lane %0d sum_hit", lane), 32'(sum_hit[lane]), 32'(sums.hit));
                expect_equal(CHECK_SUMS, $sformatf("lane %0d prompt", lane), 32'(sum_prompt[16*lane +: 16]), 32'(sums.prompt));
                expect_equal(CHECK_SUMS, $sformatf("lane %0d late", lane), 32'(sum_late[16*lane +: 16]), 32'(sums.late));
                expect_equal(CHECK_SUMS, $sformatf("lane %0d deep", lane), 32'(sum_deep[16*lane +: 16]), 32'(sums.deep));
            end
            expected[slot].valid = 0;
        end else begin
            expect_equal(CHECK_QUIET, "sum_valid", 32'(sum_valid), 32'd0);
        end

        // A clear frame-hit flag zeroes its lane in every cycle
        for (int lane = 0; lane < LANES; lane++)
            if (!sum_hit[lane]) begin
                checks[CHECK_CLEAR_FLAG]++;
                if (sum_prompt[16*lane +: 16] != '0 || sum_late[16*lane +: 16] != '0 || sum_deep[16*lane +: 16] != '0)
                    fail($sformatf("lane %0d has sums 0x%04h 0x%04h 0x%04h with its flag clear", lane,
                                   sum_prompt[16*lane +: 16], sum_late[16*lane +: 16], sum_deep[16*lane +: 16]));
            end
    endfunction

    // Stimulus

    word_t word_queue[$];
    bus_t  bus_queue[$];
    bit    scan_noise = 1'b0;

    function automatic word_t idle_word();
        return '{valid: 1'b0, depth: 2'($urandom), kind: SAMPLES_MIXED, sample: '0};
    endfunction

    // Unused inputs change in idle cycles, since the tile ignores them there
    function automatic bus_t idle_bus();
        bus_t bus;
        bus.write  = 1'b0;
        bus.read   = 1'b0;
        bus.select = 1'($urandom);
        bus.addr   = 8'($urandom);
        bus.wdata  = $urandom;
        return bus;
    endfunction

    // One cycle: check what the tile shows, drive the next inputs, then step the model
    event driven;

    always @(negedge clk_tp) begin
        word_t word;
        bus_t  bus;
        bit    falling;

        check_outputs();

        // The head is copied and then deleted. Verilator turned an if-else around pop_front() of
        // this wide word into one expression that popped before it tested the size, losing the last word.
        word = idle_word();
        if (word_queue.size() > 0) begin
            word = word_queue[0];
            word_queue.delete(0);
        end
        bus = idle_bus();
        if (bus_queue.size() > 0) begin
            bus = bus_queue[0];
            bus_queue.delete(0);
        end
        if (word.kind != SAMPLES_GIVEN)
            word.sample = random_samples(word.kind);
        in_valid   = word.valid;
        in_depth   = word.depth;
        in_sample  = word.sample;
        cfg_write  = bus.write;
        cfg_read   = bus.read;
        cfg_select = bus.select;
        cfg_addr   = bus.addr;
        cfg_wdata  = bus.wdata;
        scan_in    = scan_noise ? 4'($urandom) : 4'b0;

        // Outputs reach their reset values without a clock edge
        falling  = rst_tp_n && !reset_next;
        rst_tp_n = reset_next;
        if (falling) begin
            #(period_ns / 4.0);
            checking = 1'b1;
            check_reset_outputs("after rst_tp_n fell");
        end

        model_step();
        -> driven;
    end

    task automatic run(int cycles);
        repeat (cycles)
            @(driven);
    endtask

    task automatic run_bus();
        while (bus_queue.size() > 0)
            @(driven);
    endtask

    task automatic drain();
        while (bus_queue.size() > 0 || word_queue.size() > 0)
            @(driven);
        run(SUM_DELAY + READ_DELAY + 2);
    endtask

    function automatic void push_word(logic [1:0] depth, logic [95:0] sample);
        word_queue.push_back('{valid: 1'b1, depth: depth, kind: SAMPLES_GIVEN, sample: sample});
    endfunction

    function automatic void push_random_word(logic [1:0] depth, samples_t kind);
        word_queue.push_back('{valid: 1'b1, depth: depth, kind: kind, sample: '0});
    endfunction

    function automatic void push_gap(int cycles);
        repeat (cycles)
            word_queue.push_back(idle_word());
    endfunction

    function automatic void push_access(bit write, bit read, logic select, logic [7:0] addr, logic [31:0] data);
        bus_queue.push_back('{write: write, read: read, select: select, addr: addr, wdata: data});
    endfunction

    function automatic void push_write(logic select, logic [7:0] addr, logic [31:0] data);
        push_access(1, 0, select, addr, data);
    endfunction

    function automatic void push_read(logic select, logic [7:0] addr);
        push_access(0, 1, select, addr, $urandom);
    endfunction

    function automatic void push_bus_gap(int cycles);
        repeat (cycles)
            bus_queue.push_back(idle_bus());
    endfunction

    function automatic logic [7:0] constant_address(int lane, int depth, int word);
        return {1'b0, 3'(lane), 2'(depth), 2'(word)};
    endfunction

    function automatic logic [7:0] window_address(int depth, logic [4:0] ignored);
        return {1'b1, ignored, 2'(depth)};
    endfunction

    // Constants of every lane, then the windows with random ignored bits
    function automatic logic [7:0] register_address(int index);
        if (index >= 4 * DEPTHS * LANES)
            return window_address(index % DEPTHS, 5'($urandom));
        return constant_address(index / 16, (index / 4) % 4, index % 4);
    endfunction

    function automatic void push_read_all(logic select);
        for (int index = 0; index < REGISTERS; index++)
            push_read(select, register_address(index));
    endfunction

    // Configuration values

    function automatic logic [7:0] small_or_any(int small_max, int any_share);
        return $urandom_range(0, 99) < any_share ? 8'($urandom) : 8'($urandom_range(0, small_max));
    endfunction

    function automatic logic [7:0] random_threshold();
        case ($urandom_range(0, 7))
            0:       return 8'hFF;
            1, 2:    return 8'($urandom);
            default: return 8'($urandom_range(0, 40));
        endcase
    endfunction

    // Unlisted bits are set at random, since a write drops them
    function automatic logic [31:0] random_constant(int word);
        logic [31:0] value = $urandom;
        case (word)
            WORD_PEDESTAL:
                for (int capid = 0; capid < 4; capid++)
                    value[8*capid +: 8] = small_or_any(40, 20);
            WORD_GAIN: begin
                value[23:16] = random_threshold();
                if ($urandom_range(0, 3) == 0)
                    value[9:0] = 10'h100;
            end
            default:
                for (int entry = 0; entry < 4; entry++)
                    value[8*entry +: 8] = small_or_any(40, 25);
        endcase
        return value;
    endfunction

    function automatic logic [31:0] window_value(int low, int high);
        logic [31:0] value = $urandom;
        value[8:0]   = 9'(low);
        value[24:16] = 9'(high);
        return value;
    endfunction

    function automatic logic [31:0] random_window();
        int low;
        if ($urandom_range(0, 9) == 0)
            return $urandom;
        low = $urandom_range(0, 80) - 40;
        return window_value(low, low + $urandom_range(0, 72) - 8);
    endfunction

    function automatic void push_random_config();
        for (int index = 0; index < REGISTERS; index++) begin
            logic [7:0] addr = register_address(index);
            if (addr[7])
                push_write(1'($urandom), addr, random_window());
            else
                push_write(1'b1, addr, random_constant(int'(addr[1:0])));
        end
    endfunction

    function automatic void push_random_access(int lane_share);
        logic [7:0] addr = 8'($urandom);
        int         kind = $urandom_range(0, 9);   // write, write with read, read, neither
        if ($urandom_range(0, 99) < lane_share)
            addr = constant_address($urandom_range(0, LANES - 1), $urandom_range(0, 3), $urandom_range(0, 3));
        push_access(kind < 5, kind >= 3 && kind < 8, $urandom_range(0, 4) != 0, addr,
                    addr[7] ? random_window() : random_constant(int'(addr[1:0])));
    endfunction

    // Samples

    function automatic logic [15:0] random_sample(samples_t kind);
        logic [7:0] qie   = 8'($urandom);
        logic [5:0] tdc   = 6'($urandom);
        logic [1:0] capid = 2'($urandom);
        case (kind)
            SAMPLES_QUIET:      qie = 8'($urandom_range(0, 12));
            SAMPLES_HOT:        qie = 8'($urandom_range(160, 255));
            SAMPLES_LOW_CHARGE: qie = 8'($urandom_range(0, 90));
            SAMPLES_NO_EDGE:    tdc = 6'($urandom_range(62, 63));
            default:            ;
        endcase
        if ($urandom_range(0, 9) == 0)
            tdc = 6'($urandom_range(62, 63));
        return {capid, tdc, qie};
    endfunction

    function automatic logic [95:0] random_samples(samples_t kind);
        logic [95:0] samples;
        for (int lane = 0; lane < LANES; lane++)
            samples[16*lane +: 16] = random_sample(kind);
        return samples;
    endfunction

    function automatic samples_t random_kind();
        return samples_t'($urandom_range(0, 4));
    endfunction

    function automatic void push_frame(samples_t kind, int spread);
        for (int depth = 0; depth < DEPTHS; depth++) begin
            push_random_word(2'(depth), kind);
            if (spread > 0 && depth < 3)
                push_gap($urandom_range(0, spread));
        end
    endfunction

    // Tests

    // Reset values, strobes and words during reset, and words after it before any depth 0
    task automatic test_reset();
        push_read_all(1'b1);
        push_read_all(1'b0);
        for (int lane = LANES; lane < 8; lane++)
            for (int word = 0; word < 16; word++)
                push_read(1'b1, constant_address(lane, word / 4, word % 4));
        drain();

        for (int round = 0; round < 8; round++) begin
            push_random_config();
            push_read_all(1'b1);
            run_bus();
            push_bus_gap(READ_DELAY + 1);

            // Frames in flight when the reset falls are dropped
            repeat (6)
                push_frame(random_kind(), round % 3);
            run($urandom_range(4, 24));
            reset_next = 1'b0;
            repeat (8)
                push_random_access(80);
            repeat (4)
                push_random_word(2'd3, SAMPLES_HOT);
            run($urandom_range(1, 6));
            word_queue.delete();
            bus_queue.delete();

            // The release cycle already takes words and strobes
            reset_next = 1'b1;
            if (round % 2 == 0) begin
                push_random_word(2'd1, SAMPLES_HOT);
                push_random_word(2'd2, SAMPLES_MIXED);
                push_random_word(2'd3, SAMPLES_MIXED);
            end else begin
                push_random_word(2'd3, SAMPLES_HOT);
            end
            push_write(1'b1, constant_address(round % LANES, round % 4, 1), random_constant(WORD_GAIN));
            push_read_all(1'b1);
            drain();
        end

        // A reset with nothing written and nothing in flight
        run(3);
        reset_next = 1'b0;
        run(2);
        reset_next = 1'b1;
        push_read_all(1'b1);
        drain();
    endtask

    // Every address with either select: what a write changes, and what a read returns
    task automatic test_decode();
        push_random_config();
        push_read_all(1'b1);
        run_bus();
        for (int addr = 0; addr < 256; addr++)
            for (int select = 0; select < 2; select++) begin
                push_write(1'(select), 8'(addr), $urandom);
                push_read(1'(select), 8'(addr));
                push_read(1'(!select), 8'(addr));
                push_read_all(1'b1);
                run_bus();
            end
        drain();
    endtask

    // Strobe timing: back to back, together, ordering, held answers
    task automatic test_bus();
        logic [7:0] addr [16];

        push_random_config();
        run_bus();

        for (int index = 0; index < 16; index++) begin
            addr[index] = index % 4 == 3 ? window_address(index / 4, 5'($urandom))
                                         : constant_address($urandom_range(0, LANES - 1), $urandom_range(0, 3), $urandom_range(0, 3));
            push_write(1'b1, addr[index], $urandom);
        end
        for (int index = 0; index < 16; index++)
            push_read(1'b1, addr[index]);
        for (int index = 0; index < 16; index++)
            push_access(1, 1, 1'b1, addr[index], $urandom);
        run_bus();

        for (int index = 0; index < 16; index++) begin
            push_read(1'b1, addr[index]);
            push_write(1'b1, addr[index], $urandom);
            push_read(1'b1, addr[index]);
            push_bus_gap(index % 3);
            push_access(1, 1, 1'b0, addr[index], $urandom);
            push_read(1'b1, addr[index]);
            push_bus_gap($urandom_range(5, 20));
        end
        run_bus();

        for (int count = 0; count < 8000; count++) begin
            push_random_access(70);
            if ($urandom_range(0, 9) == 0)
                push_bus_gap($urandom_range(1, 6));
        end
        push_read_all(1'b1);
        drain();
    endtask

    // Frames in depth order, back to back and apart, spread or not
    task automatic test_frames();
        for (int round = 0; round < 5; round++) begin
            push_random_config();
            run_bus();
            for (int frame = 0; frame < 250; frame++) begin
                push_frame(random_kind(), $urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0);
                if ($urandom_range(0, 3) == 0)
                    push_gap($urandom_range(1, 12));
            end
            drain();
        end
    endtask

    // Depths out of order, repeated, missing or unfinished
    task automatic test_orders();
        push_random_config();
        run_bus();

        for (int count = 0; count < 4000; count++) begin
            if ($urandom_range(0, 3) != 0)
                push_random_word(2'($urandom), random_kind());
            else
                push_gap(1);
        end
        drain();

        // Sums in consecutive cycles
        push_frame(SAMPLES_HOT, 0);
        repeat (6)
            push_random_word(2'd3, SAMPLES_MIXED);
        push_gap(3);

        // A frame cut short by a new depth 0, and words after its depth 3
        repeat (20) begin
            push_random_word(2'd0, SAMPLES_HOT);
            push_random_word(2'd1, SAMPLES_HOT);
            push_frame(random_kind(), 1);
            push_random_word(2'd2, SAMPLES_HOT);
            push_random_word(2'd1, SAMPLES_MIXED);
            push_gap($urandom_range(0, 3));
            push_random_word(2'd3, SAMPLES_MIXED);
            push_random_word(2'd2, SAMPLES_HOT);
            push_random_word(2'd2, SAMPLES_HOT);
            push_random_word(2'd3, SAMPLES_HOT);
        end

        // Saturation across many words
        repeat (3) begin
            push_random_word(2'd0, SAMPLES_HOT);
            repeat (10)
                push_random_word(2'd2, SAMPLES_HOT);
            push_random_word(2'd3, SAMPLES_HOT);
        end
        drain();
    endtask

    // Old and new value for the alignment sweep: words 0 to 3, a window (4), a threshold alone (5)
    // and a threshold with its gain (6)
    function automatic logic [31:0] changed_value(int word, bit second);
        case (word)
            4:             return second ? window_value(10, 2) : window_value(0, 24);
            WORD_PEDESTAL: return second ? 32'hFFF0_E0D0 : 32'h0000_0000;
            WORD_GAIN:     return second ? 32'h0000_03FF : 32'h0000_0100;
            5:             return second ? 32'h00FF_0100 : 32'h0000_0100;
            6:             return second ? 32'h0014_03FF : 32'h00FF_0100;
            default:       return second ? 32'h7060_5040 : 32'h0302_0100;
        endcase
    endfunction

    // Writes during traffic: each alignment of a frame against one write, then random writes
    task automatic test_live_writes();
        push_random_config();
        run_bus();
        for (int index = 0; index < REGISTERS; index++) begin
            logic [7:0] addr = register_address(index);
            if (addr[7])
                push_write(1'b1, addr, window_value(0, 24));
            else if (addr[1:0] == 2'(WORD_GAIN))
                push_write(1'b1, addr, 32'h0000_0100);
        end
        run_bus();

        // Words 0 to 3 of a depth, then its window, a threshold alone and a threshold with its gain
        for (int index = 0; index < 7 * 14 * DEPTHS; index++) begin
            int         word  = index / (14 * DEPTHS);
            int         lead  = (index / DEPTHS) % 14 - 10;
            int         depth = index % DEPTHS;
            int         lane  = $urandom_range(0, LANES - 1);
            logic [7:0] addr  = word == 4 ? window_address(depth, 5'($urandom))
                                          : constant_address(lane, depth, word > 4 ? WORD_GAIN : word);
            push_write(1'b1, addr, changed_value(word, 0));
            run_bus();
            push_bus_gap(12);
            push_write(1'b1, addr, changed_value(word, 1));
            push_gap(12 + lead);
            push_frame(word == WORD_PEDESTAL ? SAMPLES_LOW_CHARGE : SAMPLES_MIXED, 0);
            drain();
        end

        push_random_config();
        run_bus();
        for (int count = 0; count < 1500; count++) begin
            push_frame(random_kind(), $urandom_range(0, 5) == 0 ? 1 : 0);
            repeat (4)
                if ($urandom_range(0, 2) == 0)
                    push_random_access(85);
                else
                    push_bus_gap(1);
        end
        drain();
    endtask

    // Corners of the lane arithmetic
    task automatic test_arithmetic();
        // Every QIE code, capacitor and TDC code
        push_random_config();
        for (int index = 0; index < REGISTERS; index++) begin
            logic [7:0] addr = register_address(index);
            if (!addr[7] && addr[1:0] == 2'(WORD_GAIN))
                push_write(1'b1, addr, {8'h00, addr[6:4] == 3'd5 ? 8'd0 : 8'({addr[6:4], 1'b0}), 6'h00, 10'($urandom)});
        end
        run_bus();
        for (int code = 0; code < 256; code++) begin
            logic [95:0] samples [DEPTHS];
            for (int depth = 0; depth < DEPTHS; depth++)
                for (int lane = 0; lane < LANES; lane++)
                    samples[depth][16*lane +: 16] = {2'(depth + lane + code), 6'(code + 17 * depth + 5 * lane), 8'(code + lane)};
            for (int depth = 0; depth < DEPTHS; depth++)
                push_word(2'(depth), samples[depth]);
        end
        drain();

        // Window edges: a flat slew table, TDC on each side of each bound
        for (int round = 0; round < 6; round++) begin
            int low   = $urandom_range(0, 40) - 20;
            int high  = round == 5 ? low - 3 : low + $urandom_range(0, 20);
            int slew  = $urandom_range(0, 30);
            for (int index = 0; index < REGISTERS; index++) begin
                logic [7:0]  addr = register_address(index);
                logic [31:0] value;
                case (addr[7] ? 3'd4 : 3'(addr[1:0]))
                    3'(WORD_PEDESTAL): value = 32'h0;
                    3'(WORD_GAIN):     value = 32'h0000_0100;
                    3'd4:              value = window_value(low, high);
                    default:           value = {4{8'(slew)}};
                endcase
                push_write(1'b1, addr, value);
            end
            run_bus();
            for (int bound = 0; bound < 2; bound++)
                for (int step = -2; step <= 2; step++) begin
                    int tdc = (bound == 0 ? low : high) + slew + step;
                    logic [95:0] samples;
                    for (int lane = 0; lane < LANES; lane++)
                        samples[16*lane +: 16] = {2'(lane), 6'(tdc < 0 ? 0 : tdc > 61 ? 61 : tdc), 8'($urandom_range(1, 255))};
                    for (int depth = 0; depth < DEPTHS; depth++)
                        push_word(2'(depth), samples);
                end
            drain();
        end

        // Masked channels, clamped pedestals, saturating gain, steep slew tables
        for (int round = 0; round < 6; round++) begin
            for (int index = 0; index < REGISTERS; index++) begin
                logic [7:0]  addr  = register_address(index);
                logic [31:0] value = addr[7] ? random_window() : $urandom;
                if (!addr[7] && addr[1:0] == 2'(WORD_GAIN))
                    value = {8'h00, (index / 4) % 5 == round % 5 ? 8'hFF : 8'($urandom_range(0, 3)), 6'h00,
                             round % 2 == 0 ? 10'h3FF : 10'($urandom)};
                push_write(1'b1, addr, value);
            end
            run_bus();
            repeat (150)
                push_frame(samples_t'(round % 2 == 0 ? SAMPLES_HOT : SAMPLES_MIXED), 0);
            drain();
        end
    endtask

    // scan_in changes in every cycle while scan_en is low
    task automatic test_scan();
        scan_noise = 1'b1;
        push_read_all(1'b1);
        push_random_config();
        push_read_all(1'b1);
        run_bus();
        for (int count = 0; count < 600; count++) begin
            push_frame(random_kind(), $urandom_range(0, 3) == 0 ? 1 : 0);
            repeat (4)
                if ($urandom_range(0, 3) == 0)
                    push_random_access(85);
                else
                    push_bus_gap(1);
        end
        push_read_all(1'b1);
        drain();
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "frames";
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));

        model_reset();
        for (int slot = 0; slot < HISTORY; slot++)
            history[slot] = model;

        // High first, so that the falling edge resets the gated flops too
        run(3);
        reset_next = 1'b0;
        run(4);
        reset_next = 1'b1;
        run(2);

        case (test_name)
            "reset":       test_reset();
            "decode":      test_decode();
            "bus":         test_bus();
            "frames":      test_frames();
            "orders":      test_orders();
            "live_writes": test_live_writes();
            "arithmetic":  test_arithmetic();
            "scan":        test_scan();
            default:       fail($sformatf("unknown test %s", test_name));
        endcase

        drain();
        finish_run();
    end

endmodule
