// Kermanshah-TPG top-level testbench
//
// Link sources, an APB4 master and a stream monitor surround the design. Every
// stream word is compared with the reference model on the words that the links
// actually sent, and frame numbers and drops are followed across link losses.
`timescale 1ns / 1ps

module tpg_tb;

    import tpg_model_pkg::*;

    localparam int MAX_ERRORS     = 20;
    localparam int LATENCY        = 21;
    localparam int HELD_MOST      = 2;
    localparam int LATENCY_BOUND  = 24;
    localparam int NEVER          = 32'h7FFF_FFFF;
    localparam int APB_HANG_WAITS = 60;

    typedef enum int {
        TRAFFIC_FULL,
        TRAFFIC_IDLE,
        TRAFFIC_PARTIAL,
        TRAFFIC_ACCUMULATE,
        TRAFFIC_SLEW
    } traffic_t;

    typedef enum int {
        FAULT_NONE,
        FAULT_STOP,
        FAULT_GAP,
        FAULT_SPURIOUS,
        FAULT_MISSING
    } fault_t;

    typedef struct {
        logic [31:0] rdata;
        bit          error;
        bit          aborted;
        int          waits;
        realtime     start;
        realtime     finish;
        longint      setup_edge;
        longint      ready_edge;
    } apb_result_t;

    string test_name;
    int    seed;
    int    errors;
    real   watchdog_us;

    // Clocks and resets

    real    clk_period_ns  = 6.666;
    real    pclk_period_ns = 20.0;
    real    pclk_phase_ns  = 4.37;
    logic   clk_tp   = 1'b0;
    logic   pclk     = 1'b0;
    logic   rst_tp_n = 1'b1;
    logic   presetn  = 1'b1;
    longint cycle;
    realtime pclk_rise_time;
    realtime presetn_fall_time;
    realtime tp_assert_time  = -1.0;
    realtime tp_release_time = -1.0;
    longint  pclk_edge;
    longint  tp_fall_edge      = -1;
    longint  tp_rise_edge      = -1;
    longint  presetn_rise_edge = -1;
    realtime presetn_rise_time = -1.0;
    bit      presetn_in_tp_reset;
    bit     checks_enabled;

    initial begin
        void'($value$plusargs("period_ns=%f", clk_period_ns));
        forever #(clk_period_ns / 2.0) clk_tp = ~clk_tp;
    end

    initial begin
        #(pclk_phase_ns);
        forever #(pclk_period_ns / 2.0) pclk = ~pclk;
    end

    always @(posedge clk_tp)
        cycle <= cycle + 1;

    always @(posedge pclk) begin
        pclk_rise_time = $realtime;
        pclk_edge++;
    end

    // Design

    logic [383:0] link_data;
    logic [11:0]  link_valid;
    logic [11:0]  link_frame;
    logic [191:0] stream_data;
    logic [5:0]   stream_valid;
    logic [5:0]   stream_frame;
    logic         apb_psel;
    logic         apb_penable;
    logic         apb_pwrite;
    logic [15:0]  apb_paddr;
    logic [31:0]  apb_pwdata;
    logic [3:0]   apb_pstrb;
    logic [2:0]   apb_pprot;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic         scan_en   = 1'b0;
    logic         scan_mode = 1'b0;
    logic [20:0]  scan_in   = '0;
    logic [20:0]  scan_out;

    tpg_top dut (
        .clk_tp      (clk_tp),
        .rst_tp_n    (rst_tp_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .link_data   (link_data),
        .link_valid  (link_valid),
        .link_frame  (link_frame),
        .stream_data (stream_data),
        .stream_valid(stream_valid),
        .stream_frame(stream_frame),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_pstrb   (apb_pstrb),
        .apb_pprot   (apb_pprot),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Reporting

    bit finished;

    function automatic void finish_run();
        if (finished)
            return;
        finished = 1;
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors in test %s", errors, test_name);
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

    initial begin
        watchdog_us = 400.0;
        if ($test$plusargs("test=bist"))
            watchdog_us = 2000.0;
        void'($value$plusargs("watchdog_us=%f", watchdog_us));
        #(watchdog_us * 1000.0);
        fail("watchdog expired");
        report_wait_states();
        finish_run();
    end

    // Register state as the bench believes it

    config_t cfg_model;

    // Memory test as the bench believes it. After rst_tp_n every link is taken.
    localparam int BIST_RUN_CYCLES = 5636;

    // Operation k is taken at the third edge after the start edge plus k, the read data register one edge
    // later, and the flags and record two edges after that
    localparam int BIST_FLAG_DELAY = 6;

    logic [11:0] links_taken = 12'hFFF;
    bit          bist_busy;
    bit          bist_ran;
    apb_result_t bist_start;
    realtime     bist_start_ready;
    logic [31:0] bist_settings = '0;
    int          bist_first_operation;
    logic [31:0] bist_status_failed;
    logic [31:0] bist_fail_bits;
    logic [31:0] bist_fail_word;
    bit          bist_seen_busy;
    bit          bist_seen_failed;
    int          bist_done_cycles;
    int          memory_test_accesses [5];
    string       memory_test_access_name [5] = '{"register reads", "starts taken", "starts refused",
                                                 "read-only writes refused", "resyncs refused in a run"};

    // A write during traffic may leave two undefined output frames on the towers that it touches
    bit          window_open;
    bit          window_ready;
    bit          window_towers [TOWERS];
    int          window_undefined [TOWERS];
    int          window_frames_after;
    longint      window_ready_cycle;
    bit          window_lowered;
    config_t     window_old_cfg;
    config_t     window_new_cfg;

    // Link sources

    traffic_t    traffic = TRAFFIC_FULL;
    int          hit_percent = 100;
    bit          garbage_when_quiet;
    bit          recording;
    longint      link_start [LINKS];
    int          link_word [LINKS];
    fault_t      fault_kind [LINKS];
    int          fault_word [LINKS];
    int          fault_length [LINKS];
    longint      fault_cycle [LINKS];
    int          good_words [LINKS];
    int          sent_count [LINKS];
    logic [31:0] sent_word [int];
    longint      sent_cycle [int];
    logic [7:0]  position_codes [16][256];
    int          position_count [16];
    bit          position_seen [17];
    longint      false_start [LINKS];
    bit          false_start_cancel [LINKS];

    function automatic int sent_key(int l, int w);
        return (l << 24) | w;
    endfunction

    function automatic logic [7:0] random_code_above(logic [7:0] threshold);
        logic [7:0] code;
        code = {2'($urandom_range(0, 3)), 6'($urandom_range(0, 63))};
        if (code <= threshold)
            code = 8'($urandom_range(int'(threshold) + 1, 255));
        return code;
    endfunction

    function automatic logic [5:0] random_tdc();
        int pick = $urandom_range(0, 99);
        if (pick < 3)
            return 6'd62;
        if (pick < 6)
            return 6'd63;
        return 6'($urandom_range(0, 61));
    endfunction

    // Pick a TDC code that puts the hit inside or outside its window, using the model's slew
    function automatic logic [5:0] steered_tdc(logic [31:0] constants [4], logic [31:0] window, logic [15:0] sample,
                                               bit want_prompt);
        sample_result_t result;
        for (int attempt = 0; attempt < 16; attempt++) begin
            logic [5:0] tdc = 6'($urandom_range(0, 61));
            sample[13:8] = tdc;
            result = process_sample(sample, constants, window);
            if (result.prompt == want_prompt)
                return tdc;
        end
        return want_prompt ? 6'd62 : 6'($urandom_range(0, 61));
    endfunction

    // A hit on a window edge, or one bin outside it, so that a slew off by one shows
    function automatic logic [5:0] edge_tdc(logic [31:0] constants [4], logic [31:0] window, logic [15:0] sample);
        sample_result_t result;
        int low  = signed_9(window[8:0]);
        int high = signed_9(window[24:16]);
        int target;
        sample[13:8] = 6'd0;
        result = process_sample(sample, constants, window);
        case ($urandom_range(0, 4))
            0:       target = int'(result.slew) + low - 1;
            1:       target = int'(result.slew) + low;
            2:       target = int'(result.slew) + high;
            3:       target = int'(result.slew) + high + 1;
            default: return random_tdc();
        endcase
        if (target < 0 || target > 61)
            return random_tdc();
        return 6'(target);
    endfunction

    function automatic logic [15:0] make_sample(int tower, int frame, int depth);
        logic [31:0] constants [4];
        logic [7:0]  threshold;
        logic [1:0]  capid = 2'($urandom_range(0, 3));
        logic [7:0]  code;
        logic [15:0] sample;
        bit          hit;
        int          position;

        constants = cfg_model.channel[4*tower + depth];
        threshold = constants[WORD_GAIN][23:16];

        case (traffic)
            TRAFFIC_FULL:    hit = 1;
            TRAFFIC_IDLE:    hit = 0;
            TRAFFIC_PARTIAL: hit = $urandom_range(0, 99) < hit_percent;
            TRAFFIC_ACCUMULATE:
                case (frame % 8)
                    0:       hit = 1;
                    2:       hit = depth == 1;
                    3:       hit = depth == 0;
                    4:       hit = depth == 0;
                    5:       hit = depth == 3;
                    7:       hit = $urandom_range(0, 1);
                    default: hit = 0;
                endcase
            default:         hit = 1;
        endcase
        if (threshold == 8'hFF)
            hit = 0;

        code = hit ? random_code_above(threshold) : 8'($urandom_range(0, int'(threshold)));
        sample = {capid, random_tdc(), code};

        if (traffic == TRAFFIC_ACCUMULATE && hit && frame % 8 inside {3, 4})
            sample[13:8] = steered_tdc(constants, cfg_model.window[depth], sample, frame % 8 == 4);

        // Slew run: capid 0 has no pedestal and capid 1 the largest, so charges reach zero and
        // every leading-one position
        if (traffic == TRAFFIC_SLEW && hit) begin
            position = $urandom_range(0, 15);
            if (capid == 2'd0 && threshold == 8'd0)
                sample[7:0] = position_codes[position][$urandom_range(0, position_count[position] - 1)];
            sample[13:8] = edge_tdc(constants, cfg_model.window[depth], sample);
            position = leading_one(subtract_pedestal(linearize(sample[7:0]), constants[WORD_PEDESTAL][8*capid +: 8]));
            position_seen[position < 0 ? 16 : position] = 1;
        end
        return sample;
    endfunction

    function automatic void drive_links();
        logic [383:0] data  = '0;
        logic [11:0]  valid = '0;
        logic [11:0]  frame = '0;

        for (int l = 0; l < LINKS; l++) begin
            if (false_start[l] >= 0 && cycle >= false_start[l] && cycle < false_start[l] + 12) begin
                int w = int'(cycle - false_start[l]);
                valid[l] = 1'b1;
                frame[l] = false_start_cancel[l] ? w % 4 == 1 : w % 4 == 0;
                data[32*l +: 32] = $urandom;
            end else if (link_start[l] >= 0 && cycle >= link_start[l]) begin
                int   w = link_word[l];
                bit   on = 1;
                bit   marker = (w % 4 == 0);
                bit   advance = 1;
                logic [31:0] word = '0;

                case (fault_kind[l])
                    FAULT_STOP: if (w >= fault_word[l]) begin
                        on = 0;
                        advance = 0;
                    end
                    FAULT_GAP: if (w >= fault_word[l] && w < fault_word[l] + fault_length[l])
                        on = 0;
                    FAULT_SPURIOUS: if (w == fault_word[l])
                        marker = 1;
                    FAULT_MISSING: if (w == fault_word[l])
                        marker = 0;
                    default: ;
                endcase
                if (fault_kind[l] != FAULT_NONE && w == fault_word[l] && fault_cycle[l] == NEVER)
                    fault_cycle[l] = cycle;

                if (on)
                    word = {make_sample(2*l + 1, w / 4, w % 4), make_sample(2*l, w / 4, w % 4)};
                if (advance) begin
                    if (recording) begin
                        sent_word[sent_key(l, w)]  = word;
                        sent_cycle[sent_key(l, w)] = cycle;
                        sent_count[l] = w + 1;
                    end
                    link_word[l]++;
                end
                valid[l] = on;
                frame[l] = on & marker;
                data[32*l +: 32] = on ? word : '0;
            end else if (garbage_when_quiet) begin
                frame[l] = 1'($urandom);
                data[32*l +: 32] = $urandom;
            end
        end
        link_data  = data;
        link_valid = valid;
        link_frame = frame;
    endfunction

    // Stream monitor and scoreboard

    bit          epoch_open;
    bit          epoch_enable [LINKS];
    bit          may_lose [LINKS];
    bit          lost_seen [LINKS];
    bit          loss_seen;
    bit          cut_allowed;
    bit          output_stopped;
    longint      next_frame;
    int          frames_out;
    int          frames_total;
    int          dropped_total;
    int          word_position;
    logic [31:0] frame_buffer [STREAMS][4];
    longint      word0_cycle;
    longint      frame_word0 [longint];
    int          frame_latency [longint];

    bit          idle_run;
    bit          measuring;
    longint      measure_first_word0;
    longint      measure_last_word0;
    int          measure_frames;
    int          worst_latency;
    bit          after_loss_checks = 1;
    bit          holding_known;
    int          start_held [LINKS];
    longint      stop_frame;
    longint      resync_issued;
    longint      resync_done;

    function automatic bit any_may_lose();
        for (int l = 0; l < LINKS; l++)
            if (may_lose[l])
                return 1;
        return 0;
    endfunction

    // Words that a link keeps in its holding register while it leads the latest link by `lead` cycles
    function automatic int held_words(longint lead);
        return lead >= 256 ? 2 : lead == 255 ? 1 : 0;
    endfunction

    function automatic longint latest_start();
        longint latest = -1;
        for (int l = 0; l < LINKS; l++)
            if (epoch_enable[l] && link_start[l] > latest)
                latest = link_start[l];
        return latest;
    endfunction

    // After a lag loss at the start the holding follows from that start instead of the lead
    function automatic int link_held(int l);
        return start_held[l] >= 0 ? start_held[l] : held_words(latest_start() - link_start[l]);
    endfunction

    // A word on the ports in cycle p is written in cycle p + 2, later by the words that its link holds
    function automatic longint write_cycle(int l, int w);
        return link_start[l] + w + 2 + link_held(l);
    endfunction

    // A link takes part in the loss rule until the cycle in which its first bad word would be written.
    // A link lost for lag never started, so it takes no part.
    function automatic bit counts_at(int l, longint at);
        if (!epoch_enable[l])
            return 0;
        if (!may_lose[l])
            return 1;
        if (good_words[l] == 0)
            return 0;
        return at < link_start[l] + good_words[l] + 2;
    endfunction

    function automatic bit frame_delivered(int l, longint number);
        longint last = 4*number + 3;
        return last < longint'(good_words[l]) && last < longint'(sent_count[l]);
    endfunction

    // Inside a write window a tower may follow the old or the new constants, or be undefined in
    // value for two frames
    function automatic logic [31:0] tower_expected(frame_in_t in, int tower, logic [31:0] observed);
        logic [31:0] expected = tower_word(in, cfg_model, tower);
        if (observed == expected || !window_open || !window_towers[tower])
            return expected;
        if (observed == tower_word(in, window_old_cfg, tower) || observed == tower_word(in, window_new_cfg, tower))
            return observed;
        if ((window_undefined[tower] < 2 || window_lowered) && observed[31:24] == expected[31:24]
            && observed[22:19] == expected[22:19]) begin
            window_undefined[tower]++;
            return observed;
        end
        return expected;
    endfunction

    function automatic void check_frame();
        logic [7:0] number = frame_buffer[0][0][31:24];
        bit         gap = frame_buffer[0][0][22];
        longint     full_number;
        int         jump;
        longint     latest_marker = -1;
        int         latest_link;
        int         latency;
        int         expected_latency;
        frame_in_t  in;

        frames_total++;
        for (int s = 0; s < STREAMS; s++)
            for (int k = 0; k < 4; k++) begin
                if (frame_buffer[s][k][31:24] != number || frame_buffer[s][k][22] != gap)
                    fail($sformatf("stream %0d word %0d has frame %0d gap %0d, word 0 of stream 0 has %0d %0d", s, k,
                                   frame_buffer[s][k][31:24], frame_buffer[s][k][22], number, gap));
                if (frame_buffer[s][k][21:20] != 2'(k))
                    fail($sformatf("stream %0d word %0d carries word index %0d", s, k, frame_buffer[s][k][21:20]));
            end

        jump = int'(8'(number - next_frame[7:0]));
        full_number = next_frame + jump;
        if (jump != 0) begin
            loss_seen = 1;
            if (!any_may_lose())
                fail($sformatf("frame %0d follows frame %0d with no link lost", full_number, next_frame - 1));
        end
        if (gap != (jump != 0))
            fail($sformatf("frame %0d has gap %0d after %0d dropped frames", full_number, gap, jump));
        dropped_total += jump;
        next_frame = full_number + 1;
        frames_out++;
        frame_word0[full_number] = word0_cycle;

        // Once the last enabled link is lost, the frames read completely before are the last ones out
        if (stop_frame >= 0 && full_number >= stop_frame) begin
            if (full_number > stop_frame)
                fail($sformatf("frame %0d sent after the last enabled link was lost in frame %0d", full_number,
                               stop_frame + 1));
            output_stopped = 1;
        end

        // Write windows close with the third output frame after PREADY, and a lowered threshold's window
        // not before the first frame whose words all arrived after PREADY
        if (window_open && window_ready && word0_cycle > window_ready_cycle) begin
            window_frames_after++;
            if (window_frames_after >= 3 && !(window_lowered && arrived_before(full_number, window_ready_cycle)))
                window_open = 0;
        end

        in.frame = number;
        in.gap = gap;
        for (int l = 0; l < LINKS; l++) begin
            bit observed_lost = frame_buffer[l / 2][2*(l % 2)][19];
            bit delivered = frame_delivered(l, full_number);

            if (frame_buffer[l / 2][2*(l % 2) + 1][19] != observed_lost)
                fail($sformatf("frame %0d: towers %0d and %0d of link %0d disagree on lost", full_number,
                               2*l, 2*l + 1, l));
            if (!epoch_enable[l]) begin
                if (!observed_lost)
                    fail($sformatf("frame %0d: disabled link %0d not marked lost", full_number, l));
                observed_lost = 1;
            end else if (observed_lost) begin
                // Complete frames read after the loss may read as lost too, but not frames sent before it
                if (!may_lose[l])
                    fail($sformatf("frame %0d: link %0d marked lost", full_number, l));
                else if (fault_cycle[l] == NEVER || word0_cycle <= fault_cycle[l])
                    fail($sformatf("frame %0d: link %0d marked lost before its fault", full_number, l));
                lost_seen[l] = 1;
                loss_seen = 1;
            end else begin
                if (lost_seen[l])
                    fail($sformatf("frame %0d: link %0d back from lost", full_number, l));
                if (!delivered) begin
                    fail($sformatf("frame %0d: link %0d sent as valid without its words", full_number, l));
                    observed_lost = 1;
                end
            end

            for (int d = 0; d < DEPTHS; d++) begin
                logic [31:0] word = '0;
                int          index = int'(4*full_number) + d;
                if (delivered)
                    word = sent_word[sent_key(l, index)];
                in.sample[2*l][d]     = word[15:0];
                in.sample[2*l + 1][d] = word[31:16];
            end
            in.lost[2*l]     = observed_lost;
            in.lost[2*l + 1] = observed_lost;

            if (epoch_enable[l] && 4*full_number < longint'(good_words[l]) && 4*full_number < longint'(sent_count[l])) begin
                int marker_key = sent_key(l, int'(4*full_number));
                if (sent_cycle[marker_key] > latest_marker) begin
                    latest_marker = sent_cycle[marker_key];
                    latest_link = l;
                end
            end
        end

        for (int t = 0; t < TOWERS; t++) begin
            logic [31:0] observed = frame_buffer[t / 4][t % 4];
            logic [31:0] expected = tower_expected(in, t, observed);
            if (observed != expected)
                fail($sformatf("frame %0d tower %0d: got %08h, expected %08h", full_number, t, observed, expected));
            if (idle_run && (observed[18:0] != '0 || observed[23]))
                fail($sformatf("frame %0d tower %0d: idle traffic gave %08h", full_number, t, observed));
        end

        if (latest_marker < 0) begin
            fail($sformatf("frame %0d sent before any link delivered its marker", full_number));
        end else begin
            latency = int'(word0_cycle + 3 - latest_marker);
            frame_latency[full_number] = latency;
            if (latency > worst_latency)
                worst_latency = latency;

            // After a loss the read is back in step with the latest remaining link, later by the words it holds
            expected_latency = LATENCY + link_held(latest_link);
            if (latency < 4)
                fail($sformatf("frame %0d: latency %0d cycles", full_number, latency));
            else if (!loss_seen && latency != LATENCY)
                fail($sformatf("frame %0d: latency %0d cycles, not %0d", full_number, latency, LATENCY));
            else if (loss_seen && after_loss_checks && holding_known && latency != expected_latency)
                fail($sformatf("frame %0d: latency %0d cycles after a loss, not %0d", full_number, latency,
                               expected_latency));
            else if (loss_seen && after_loss_checks && latency > LATENCY + HELD_MOST)
                fail($sformatf("frame %0d: latency %0d cycles after a loss", full_number, latency));
        end

        if (measuring) begin
            if (measure_frames == 0)
                measure_first_word0 = word0_cycle;
            measure_last_word0 = word0_cycle;
            measure_frames++;
        end
    endfunction

    function automatic void monitor_streams();
        logic valid = stream_valid[0];
        logic start = stream_frame[0];

        if (stream_valid != {STREAMS{valid}} || stream_frame != {STREAMS{start}})
            fail($sformatf("streams out of step: valid %b frame %b", stream_valid, stream_frame));

        if (!rst_tp_n && $realtime > tp_assert_time + 0.5 && valid)
            fail("streams valid during rst_tp_n");

        if (!valid) begin
            if (stream_data != '0 || stream_frame != '0)
                fail("stream data or frame not zero while invalid");
            if (word_position != 0) begin
                if (!cut_allowed)
                    fail($sformatf("output frame cut after %0d words", word_position));
                word_position = 0;
            end
            if (epoch_open && frames_out > 0 && !any_may_lose() && !cut_allowed)
                fail("gap between output frames");
            return;
        end

        if (!epoch_open) begin
            fail("streams valid before the links restarted");
            return;
        end
        if (output_stopped) begin
            fail("streams valid with no enabled link left");
            return;
        end

        if (start) begin
            if (word_position != 0 && !cut_allowed)
                fail($sformatf("new output frame after %0d words", word_position));
            word_position = 0;
            word0_cycle = cycle;
        end else if (word_position == 0) begin
            fail("valid word without stream_frame at the start of an output frame");
            return;
        end

        for (int s = 0; s < STREAMS; s++)
            frame_buffer[s][word_position] = stream_data[32*s +: 32];
        word_position++;
        if (word_position == 4) begin
            word_position = 0;
            check_frame();
        end
    endfunction

    always @(negedge clk_tp) begin
        if (checks_enabled)
            monitor_streams();
        drive_links();
    end

    // Epochs: each common start begins one

    function automatic void open_epoch(logic [11:0] enable, int skew [LINKS], bit false_starts = 0);
        int quiet = $urandom_range(9, 14);
        for (int l = 0; l < LINKS; l++) begin
            false_start[l]  = -1;
            link_start[l]   = cycle + 1 + quiet + skew[l];

            // A burst after a gap too short to count, or after a gap but led by an unmarked word,
            // must not start the link
            if (false_starts) begin
                false_start_cancel[l] = $urandom_range(0, 1);
                false_start[l] = cycle + 1 + (false_start_cancel[l] ? 9 + $urandom_range(0, 3) : $urandom_range(0, 6));
                link_start[l] = cycle + 1 + 24 + quiet + skew[l];
            end
            link_word[l]    = 0;
            fault_kind[l]   = FAULT_NONE;
            fault_cycle[l]  = NEVER;
            good_words[l]   = NEVER;
            may_lose[l]     = 0;
            lost_seen[l]    = 0;
            epoch_enable[l] = enable[l];
            sent_count[l]   = 0;
            start_held[l]   = -1;
        end
        sent_word.delete();
        sent_cycle.delete();
        frame_word0.delete();
        frame_latency.delete();
        recording      = 1;
        epoch_open     = 1;
        output_stopped = enable == '0;
        stop_frame     = -1;
        loss_seen      = 0;
        holding_known  = 1;
        next_frame    = 0;
        frames_out    = 0;
        dropped_total = 0;
        word_position = 0;
    endfunction

    function automatic void close_epoch();
        epoch_open    = 0;
        recording     = 0;
        cut_allowed   = 1;
        window_open   = 0;
        dropped_total = 0;
    endfunction

    function automatic void random_skews(output int skew [LINKS], input int largest);
        for (int l = 0; l < LINKS; l++)
            skew[l] = $urandom_range(0, largest);
    endfunction

    task automatic wait_cycles(int count);
        repeat (count) @(negedge clk_tp);
    endtask

    task automatic wait_pclk(int count);
        repeat (count) @(negedge pclk);
    endtask

    task automatic wait_frames(int count, int limit = 0);
        int     target = frames_total + count;
        longint deadline = cycle + (limit > 0 ? limit : 4*count + 600);
        while (frames_total < target) begin
            @(negedge clk_tp);
            if (cycle > deadline) begin
                fail($sformatf("no output: %0d of %0d frames came", count - (target - frames_total), count));
                return;
            end
        end
    endtask

    // Waits for the first frame of a new epoch, which also ends the allowance for cut frames
    task automatic wait_first_frame(int limit = 700);
        wait_frames(1, limit);
        cut_allowed = 0;
    endtask

    function automatic void inject_fault(int l, fault_t kind, int at_word, int length = 0);
        fault_kind[l]   = kind;
        fault_word[l]   = at_word;
        fault_length[l] = length;
        fault_cycle[l]  = NEVER;
        good_words[l]   = at_word;
        may_lose[l]     = 1;
    endfunction

    // APB master, driven and sampled on the falling edge of pclk

    always @(apb_pready, apb_pslverr) begin
        if (checks_enabled && $realtime != pclk_rise_time && !(!presetn && $realtime == presetn_fall_time))
            fail("PREADY or PSLVERR changed away from a pclk edge");
    end

    always @(negedge pclk) begin
        if (checks_enabled && !presetn && $realtime > presetn_fall_time + pclk_period_ns
            && (apb_pready || apb_pslverr || apb_prdata != '0))
            fail("APB outputs not idle during presetn");
    end

    task automatic apb_idle();
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
        apb_paddr   = '0;
        apb_pwdata  = '0;
        apb_pstrb   = '0;
        apb_pprot   = '0;
    endtask

    // 2: the access lies inside rst_tp_n as the slave sees it, 1: near it, 0: clear of it
    function automatic int tp_reset_overlap(realtime start, realtime finish);
        realtime release_seen = tp_release_time + 6.0 * pclk_period_ns;
        if (tp_assert_time < 0.0)
            return 0;
        if (rst_tp_n == 1'b0 || tp_release_time < tp_assert_time) begin
            if (start > tp_assert_time + pclk_period_ns)
                return 2;
            return finish >= tp_assert_time ? 1 : 0;
        end
        if (start > tp_assert_time + pclk_period_ns && finish <= tp_release_time)
            return 2;
        if (finish >= tp_assert_time && start <= release_seen)
            return 1;
        return 0;
    endfunction

    function automatic bit affects_output(logic [15:0] addr);
        return is_channel_address(addr) || is_window_address(addr) || addr == ADDR_FINISH;
    endfunction

    // Whether a word of the frame on an enabled link that delivered it arrived at or before the cycle
    function automatic bit arrived_before(longint number, longint at);
        for (int l = 0; l < LINKS; l++)
            if (epoch_enable[l] && frame_delivered(l, number) && link_start[l] + 4*number <= at)
                return 1;
        return 0;
    endfunction

    function automatic void open_write_window(logic [15:0] addr, logic [31:0] data);
        window_old_cfg = cfg_model;
        window_new_cfg = cfg_model;
        register_write(window_new_cfg, addr, data);
        window_lowered = is_channel_address(addr) && addr[3:2] == 2'(WORD_GAIN)
                         && window_new_cfg.channel[channel_of(addr)][WORD_GAIN][23:16]
                            < window_old_cfg.channel[channel_of(addr)][WORD_GAIN][23:16];
        for (int t = 0; t < TOWERS; t++) begin
            window_towers[t] = is_channel_address(addr) ? channel_of(addr) / 4 == t : 1'b1;
            window_undefined[t] = 0;
        end
        window_ready = 0;
        window_frames_after = 0;
        window_open = 1;
    endfunction

    task automatic wait_window_closed();
        longint deadline = cycle + 400;
        while (window_open && epoch_open) begin
            @(negedge clk_tp);
            if (cycle > deadline) begin
                fail("write window did not close");
                window_open = 0;
            end
        end
    endtask

    // The master runs in a process of its own and takes one request at a time, so that its
    // checks are compiled once rather than at every call
    bit          request_write;
    logic [15:0] request_addr;
    logic [31:0] request_data;
    logic [3:0]  request_strobe;
    bit          request_checked;
    bit          request_compare;
    bit          request_chained;
    int          requests_made;
    int          requests_served;
    apb_result_t served;
    bit          back_to_back;
    realtime     apb_idle_time = -1.0;

    task automatic apb_call(input bit write, input logic [15:0] addr, input logic [31:0] data,
                            input logic [3:0] strobe, input bit checked, input bit compare,
                            output apb_result_t result);
        wait (requests_served == requests_made);
        request_write   = write;
        request_addr    = addr;
        request_data    = data;
        request_strobe  = strobe;
        request_checked = checked;
        request_compare = compare;
        request_chained = back_to_back;
        requests_made++;
        wait (requests_served == requests_made);
        result = served;
    endtask

    task automatic write_register(logic [15:0] addr, logic [31:0] data, logic [3:0] strobe = 4'b1111);
        apb_result_t result;
        apb_call(1, addr, data, strobe, 1, 0, result);
    endtask

    task automatic read_register(input logic [15:0] addr, output logic [31:0] value);
        apb_result_t result;
        apb_call(0, addr, '0, '0, 1, 0, result);
        value = result.rdata;
    endtask

    task automatic check_register(logic [15:0] addr);
        apb_result_t result;
        apb_call(0, addr, '0, '0, 1, 1, result);
    endtask

    // Memory test rules

    function automatic bit is_memory_test_address(logic [15:0] addr);
        return addr inside {ADDR_BIST_CONTROL, ADDR_BIST_STATUS, ADDR_BIST_FAIL_BITS, ADDR_BIST_FAIL_WORD};
    endfunction

    // A start needs no run busy and no link taken at the last common start, and a resync needs no run busy
    function automatic bit memory_test_refuses(bit write, logic [15:0] addr, logic [31:0] data);
        if (!write)
            return 0;
        if (addr == ADDR_BIST_CONTROL)
            return bist_busy || links_taken != '0;
        if (addr == ADDR_CONTROL)
            return bist_busy && data[16];
        return 0;
    endfunction

    // clk_tp rising edges up to a time; no pclk edge ever meets one at the design clocks
    function automatic longint tp_edges(realtime at);
        real half = clk_period_ns / 2.0;
        if (at < half)
            return 0;
        return longint'($floor((at - half) / clk_period_ns)) + 1;
    endfunction

    function automatic logic [31:0] march_word(int address, int background, bit one);
        logic [31:0] zero = background == 0 ? 32'h0000_0000 : ($countones(8'(address)) % 2 == 0 ? 32'h5555_5555
                                                                                                  : 32'hAAAA_AAAA);
        return one ? ~zero : zero;
    endfunction

    function automatic logic [31:0] self_check(int sram, int address, int bit_number, bit all_bits, bit solid,
                                               bit checkerboard, bit all_srams = 0, bit all_addresses = 0,
                                               int element = 0);
        return {1'b0, 3'(element), 2'd0, checkerboard, solid, 3'd0, 5'(bit_number), 8'(address), 4'(sram), all_bits,
                all_addresses, all_srams, 1'b1};
    endfunction

    // The first read that the self-check turns into a fail on good memories, counted in operations from
    // the run's first, and the record that it leaves. Elements 1 to 5 read 0, 1, 0, 1, 0, elements 3 and 4
    // count down, and every read is followed by a cycle without one. A CHECK_ELEMENT of 0 selects every
    // element, and 6 or 7 none.
    function automatic void plan_memory_test(logic [31:0] settings);
        bit          all_srams = settings[1];
        bit          all_addresses = settings[2];
        int          sram = int'(settings[7:4]);
        int          address = int'(settings[15:8]);
        logic [31:0] mask = 32'hFFFF_FFFF;
        bit          selected [2] = '{settings[24], settings[25]};
        int          chosen_element = int'(settings[30:28]);
        logic [11:0] flags = all_srams ? 12'hFFF : sram < LINKS ? 12'(1 << sram) : 12'h000;
        int          operation = 0;

        bist_first_operation = -1;
        bist_status_failed = '0;
        bist_fail_bits = '0;
        bist_fail_word = '0;
        if (!settings[0] || flags == '0)
            return;
        for (int background = 0; background < 2; background++) begin
            operation += 256;
            for (int element = 1; element < 6; element++)
                for (int step = 0; step < 256; step++) begin
                    int a = element inside {3, 4} ? 255 - step : step;
                    if (bist_first_operation < 0 && selected[background] && (all_addresses || a == address)
                        && (chosen_element == 0 || chosen_element == element)) begin
                        bist_first_operation = operation;
                        bist_fail_bits = mask;
                        bist_fail_word = march_word(a, background, element % 2 == 0);
                        bist_status_failed = {8'(a), 1'(background), 3'(element), all_srams ? 4'd0 : 4'(sram), flags,
                                              4'b0100};
                    end
                    operation += 2;
                end
        end
    endfunction

    // A run begins between the setup of its start and `ready`, the PREADY edge or a later bound
    function automatic void begin_memory_test(logic [31:0] settings, apb_result_t start, longint ready_edge,
                                              realtime ready);
        bist_busy = 1;
        bist_ran = 1;
        bist_start = start;
        bist_start.ready_edge = ready_edge;
        bist_start_ready = ready;
        bist_settings = settings & stored_bits(ADDR_BIST_CONTROL);
        bist_seen_busy = 0;
        bist_seen_failed = 0;
        bist_done_cycles = -1;
        plan_memory_test(settings);
    endfunction

    function automatic void note_accepted_write(apb_result_t result);
        if (request_addr == ADDR_CONTROL && request_data[16])
            links_taken = request_data[11:0];
        if (request_addr == ADDR_BIST_CONTROL)
            begin_memory_test(request_data, result, result.ready_edge, result.finish - pclk_period_ns / 2.0);
    endfunction

    // A read of a memory test status word against the run. The start edge lies between the setup of the
    // start write and its PREADY, and the read samples between its own setup and PREADY, so a read can
    // fall on either side of an event near those bounds.
    function automatic void check_memory_test_read(logic [15:0] addr, apb_result_t result);
        longint earliest;
        longint latest;
        bit     matched = 0;
        string  allowed = "";

        if (result.aborted || result.error || tp_reset_overlap(result.start, result.finish) != 0)
            return;
        if (!bist_ran) begin
            if (result.rdata != '0)
                fail($sformatf("memory test register %04h reads %08h with no run since rst_tp_n", addr, result.rdata));
            return;
        end

        earliest = tp_edges(result.start) - tp_edges(bist_start_ready);
        latest = tp_edges(result.finish) - tp_edges(bist_start.start);
        for (int done = 0; done < 2; done++)
            for (int failed = 0; failed < 2; failed++) begin
                logic [31:0] expected;
                if (done ? latest < BIST_RUN_CYCLES : earliest >= BIST_RUN_CYCLES)
                    continue;
                if (failed && (bist_first_operation < 0 || latest < bist_first_operation + BIST_FLAG_DELAY))
                    continue;
                if (!failed && bist_first_operation >= 0
                    && (done || earliest >= bist_first_operation + BIST_FLAG_DELAY))
                    continue;
                case (addr)
                    ADDR_BIST_STATUS:    expected = (failed ? bist_status_failed : '0) | (done ? 32'h2 : 32'h1);
                    ADDR_BIST_FAIL_BITS: expected = failed ? bist_fail_bits : '0;
                    default:             expected = failed ? bist_fail_word : '0;
                endcase
                allowed = {allowed, allowed == "" ? "" : " or ", $sformatf("%08h", expected)};
                if (result.rdata === expected) begin
                    matched = 1;
                    if (addr == ADDR_BIST_STATUS && !done) begin
                        bist_seen_busy = 1;
                        if (failed)
                            bist_seen_failed = 1;
                    end
                end
            end
        if (!matched)
            fail($sformatf("memory test register %04h reads %08h, %0d to %0d %s, expected %s (settings %08h)", addr,
                           result.rdata, earliest, latest, "clk_tp cycles after the start edge", allowed, bist_settings));
    endfunction

    function automatic int memory_test_access(bit write, logic [15:0] addr, bit refused);
        if (!write)
            return is_memory_test_address(addr) ? 0 : -1;
        if (addr == ADDR_BIST_CONTROL)
            return refused ? 2 : 1;
        if (is_memory_test_address(addr))
            return 3;
        if (addr == ADDR_CONTROL && refused && request_data[16] && request_strobe == 4'b1111)
            return 4;
        return -1;
    endfunction

    // Checks of one access against the register map, or against a reset near it
    function automatic void judge_access(apb_result_t result, bit expect_error, bit output_window);
        int overlap = tp_reset_overlap(result.start, result.finish);
        logic [31:0] expected;

        if (overlap == 2 && (!result.error || result.waits > 1))
            fail($sformatf("access to %04h in rst_tp_n: error %0d after %0d waits", request_addr, result.error,
                           result.waits));
        if (overlap == 0 && result.error != expect_error)
            fail($sformatf("%s %04h strobe %b: PSLVERR %0d", request_write ? "write" : "read", request_addr,
                           request_strobe, result.error));
        if (result.error && !request_write && result.rdata != '0)
            fail($sformatf("erroring read of %04h returned %08h", request_addr, result.rdata));

        if (request_compare && !result.error) begin
            expected = is_mapped(request_addr) ? register_value(cfg_model, request_addr) : '0;
            if (result.rdata !== expected)
                fail($sformatf("register %04h reads %08h, expected %08h", request_addr, result.rdata, expected));
        end
        if (request_compare && overlap == 0 && expect_error != result.error)
            fail($sformatf("read of %04h: PSLVERR %0d", request_addr, result.error));

        // A write that ended before a reset of clk_tp was cleared by it
        if (request_write && !result.error) begin
            if (expect_error)
                fail($sformatf("write to %04h taken", request_addr));
            else if (!(tp_assert_time > result.finish))
                register_write(cfg_model, request_addr, request_data);
        end
        if (request_write && !result.error && !expect_error && !(tp_assert_time > result.finish))
            note_accepted_write(result);
        if (output_window) begin
            if (result.error) begin
                window_open = 0;
            end else begin
                window_ready = 1;
                window_ready_cycle = cycle;
            end
        end
    endfunction

    // Wait states of every access by its kind and the idle cycles before it (Ports and registers,
    // APB4). A setup phase begins at the pclk edge before the falling edge on which the master drives
    // it, and the PREADY cycle at the edge before the falling edge on which the master sees PREADY.

    typedef enum int {
        ACCESS_GLOBAL_READ,
        ACCESS_GLOBAL_WRITE,
        ACCESS_TILE_READ,
        ACCESS_TILE_WRITE,
        ACCESS_REFUSED,
        ACCESS_IN_RESET
    } access_kind_t;

    typedef enum int {
        TIMING_CLEAR,
        TIMING_ONE_IDLE,
        TIMING_BACK_TO_BACK,
        TIMING_AFTER_PRESETN,
        TIMING_OPEN_AT_RESET,
        TIMING_RELEASE_EDGE,
        TIMING_FIRST_EDGE,
        TIMING_AT_ONCE,
        TIMING_UNSTATED
    } access_timing_t;

    string access_kind_name [6] = '{"global read", "global write", "tile read", "tile write", "refused", "in reset"};
    string access_timing_name [9] = '{"after two or more idle cycles", "after one idle cycle", "back to back",
                                      "after presetn", "open at rst_tp_n", "at the fourth edge after rst_tp_n",
                                      "at the first edge in rst_tp_n", "refused at once", "with no stated figure"};

    int     wait_counts [6][9];
    int     aborted_count;
    longint previous_ready_edge = -1000;
    bit     previous_handshake;

    function automatic void check_wait_states(apb_result_t result, bit write, logic [15:0] addr, bit refused);
        access_kind_t   kind;
        access_timing_t timing;
        longint idle          = result.setup_edge - previous_ready_edge - 1;
        longint after_fall    = result.setup_edge - tp_fall_edge;
        longint after_release = result.setup_edge - tp_rise_edge;
        longint after_presetn = result.setup_edge - presetn_rise_edge;
        bit     tp_low        = tp_fall_edge >= 0 && tp_release_time < tp_assert_time;
        bit     tp_window     = tp_fall_edge >= 0 && after_fall >= 1 && (tp_low || after_release <= 4);
        bit     tp_open       = tp_fall_edge >= 0 && after_fall <= 0 && result.ready_edge >= tp_fall_edge;
        int     figure        = 4;
        int     expected;
        bit     matched;
        string  wanted;

        if (refused) begin
            kind = ACCESS_REFUSED;
        end else if (is_channel_address(addr) || is_window_address(addr)) begin
            kind = write ? ACCESS_TILE_WRITE : ACCESS_TILE_READ;
            if (!write)
                figure = 5;
        end else begin
            kind = write ? ACCESS_GLOBAL_WRITE : ACCESS_GLOBAL_READ;
        end

        // Memory test registers are read over the configuration bus as a tile's are
        if (!refused && !write && is_memory_test_address(addr)) begin
            kind = ACCESS_TILE_READ;
            figure = 5;
        end

        expected = figure;
        timing = TIMING_CLEAR;
        if (previous_handshake && idle < 2) begin
            expected = figure + 2 - int'(idle);
            timing = idle == 1 ? TIMING_ONE_IDLE : TIMING_BACK_TO_BACK;
        end
        matched = result.waits == expected;
        wanted = $sformatf("%0d", expected);

        // The presetn figures apply when rst_tp_n was high at the release of presetn and has stayed high.
        // An access set up before the first edge after the release counts as k = 0, six wait states more.
        // No figure is stated for presetn released during rst_tp_n, nor under scan_mode, which bypasses
        // the synchronizers, so those accesses are only counted.
        if (scan_mode || (presetn_rise_edge >= 0 && after_presetn <= 5
                          && (presetn_in_tp_reset || tp_assert_time > presetn_rise_time))) begin
            timing = TIMING_UNSTATED;
            matched = 1;
        end else if (presetn_rise_edge >= 0 && after_presetn <= 5) begin
            timing = TIMING_AFTER_PRESETN;
            expected = figure + 6 - int'(after_presetn);
            matched = result.waits == expected;
            wanted = $sformatf("%0d", expected);
        end else if (tp_window && after_fall == 1) begin
            kind = ACCESS_IN_RESET;
            timing = TIMING_FIRST_EDGE;
            matched = result.waits == 1 && result.error;
            wanted = "1 with PSLVERR";
        end else if (tp_window && !tp_low && after_release == 4) begin
            timing = TIMING_RELEASE_EDGE;
            matched = result.waits == expected || (result.waits == 0 && result.error);
            wanted = $sformatf("%0d, or 0 with PSLVERR", expected);
            if (result.waits == 0)
                kind = ACCESS_IN_RESET;
        end else if (tp_window) begin
            kind = ACCESS_IN_RESET;
            timing = TIMING_AT_ONCE;
            matched = result.waits == 0 && result.error;
            wanted = "0 with PSLVERR";
        end else if (tp_open) begin
            timing = TIMING_OPEN_AT_RESET;
            matched = result.waits <= expected;
            wanted = $sformatf("at most %0d", expected);
        end

        wait_counts[kind][timing]++;
        if (kind != ACCESS_IN_RESET && memory_test_access(write, addr, refused) >= 0)
            memory_test_accesses[memory_test_access(write, addr, refused)]++;
        if (!matched) begin
            string access = write ? "write" : "read";
            string ending = "";
            if (result.error)
                ending = " with PSLVERR";
            fail($sformatf("APB %s %04h, %s %s: %0d wait states%s, expected %s", access, addr,
                           access_kind_name[kind], access_timing_name[timing], result.waits, ending, wanted));
        end

        // A refusal in reset opens no handshake, so the access after it has nothing to wait for
        previous_ready_edge = result.ready_edge;
        previous_handshake = kind != ACCESS_IN_RESET;
    endfunction

    function automatic void report_wait_states();
        int total = 0;
        int unstated = 0;
        for (int k = 0; k < 6; k++) begin
            string line = "";
            for (int t = 0; t < 9; t++)
                if (wait_counts[k][t] > 0) begin
                    if (line != "")
                        line = {line, ", "};
                    line = {line, $sformatf("%0d %s", wait_counts[k][t], access_timing_name[t])};
                    total += wait_counts[k][t];
                    if (t == TIMING_UNSTATED)
                        unstated += wait_counts[k][t];
                end
            $display("APB wait states, %s: %s", access_kind_name[k], line == "" ? "none" : line);
        end
        if (test_name inside {"bist", "registers"}) begin
            string line = "";
            foreach (memory_test_accesses[i]) begin
                if (line != "")
                    line = {line, ", "};
                line = {line, $sformatf("%0d %s", memory_test_accesses[i], memory_test_access_name[i])};
            end
            $display("APB wait states, memory test (counted above by figure): %s", line);
        end
        $display("APB wait states: %0d accesses checked against a figure, %0d with none stated, %0d cut by presetn",
                 total - unstated, unstated, aborted_count);
    endfunction

    initial begin : apb_master
        apb_result_t result;
        bit          expect_error;
        bit          output_window;
        longint      deadline;

        forever begin
            wait (requests_made != requests_served);
            result = '{rdata: '0, error: 0, aborted: 0, waits: 0, start: 0.0, finish: 0.0, setup_edge: 0,
                       ready_edge: 0};
            expect_error = request_write ? !is_writable(request_addr) || request_strobe != 4'b1111
                                         : !is_mapped(request_addr);
            if (memory_test_refuses(request_write, request_addr, request_data))
                expect_error = 1;
            output_window = request_checked && request_write && !expect_error && affects_output(request_addr)
                            && epoch_open;

            if (output_window) begin
                deadline = cycle + 400;
                while (window_open && epoch_open) begin
                    @(negedge clk_tp);
                    if (cycle > deadline) begin
                        fail("write window did not close");
                        window_open = 0;
                    end
                end
                open_write_window(request_addr, request_data);
            end

            // Setup, then access until PREADY; presetn makes the master give up at once. A chained
            // request is set up on the falling edge that ended the access before, with no idle cycle.
            if (!request_chained || $realtime != apb_idle_time)
                @(negedge pclk);
            if (!presetn) begin
                result.aborted = 1;
            end else begin
                result.start = $realtime;
                result.setup_edge = pclk_edge;
                apb_psel    = 1'b1;
                apb_penable = 1'b0;
                apb_pwrite  = request_write;
                apb_paddr   = request_addr;
                apb_pwdata  = request_write ? request_data : 32'($urandom);
                apb_pstrb   = request_write ? request_strobe : 4'b0000;
                apb_pprot   = 3'($urandom);
                @(negedge pclk);
                if (!presetn) begin
                    result.aborted = 1;
                end else begin
                    apb_penable = 1'b1;
                    while (!apb_pready && !result.aborted) begin
                        result.waits++;
                        @(negedge pclk);
                        if (!presetn) begin
                            result.aborted = 1;
                        end else if (result.waits > APB_HANG_WAITS) begin
                            fail($sformatf("APB access to %04h never ended", request_addr));
                            result.aborted = 1;
                        end
                    end
                    if (!result.aborted) begin
                        result.rdata  = apb_prdata;
                        result.error  = apb_pslverr;
                        result.finish = $realtime;
                        result.ready_edge = pclk_edge;
                        @(negedge pclk);
                    end
                end
                apb_idle();
                apb_idle_time = $realtime;
            end

            if (result.aborted && output_window)
                window_open = 0;
            if (result.aborted)
                aborted_count++;
            else
                check_wait_states(result, request_write, request_addr, expect_error);
            if (request_checked && !result.aborted)
                judge_access(result, expect_error, output_window);
            served = result;
            requests_served++;
        end
    end

    // Resync takes the enable written just before it, so the sampled set is never in question, or
    // with one_write the enable written together with RESYNC
    task automatic resync(logic [11:0] enable, int skew [LINKS], bit false_starts = 0, bit one_write = 0);
        apb_result_t result;
        if (!one_write)
            write_register(ADDR_CONTROL, {20'd0, enable});
        cut_allowed = 1;
        resync_issued = cycle;
        apb_call(1, ADDR_CONTROL, CONTROL_RESYNC | {20'd0, enable}, 4'b1111, 0, 0, result);
        resync_done = cycle;
        if (result.error || result.aborted)
            fail("resync write refused");
        else
            register_write(cfg_model, ADDR_CONTROL, CONTROL_RESYNC | {20'd0, enable});
        close_epoch();
        open_epoch(enable, skew, false_starts);
        if (!result.error && !result.aborted)
            links_taken = enable;
    endtask

    task automatic check_status(logic [11:0] lost_expected, bit running_expected);
        logic [31:0] status;
        logic [31:0] dropped;
        read_register(ADDR_STATUS, status);
        for (int l = 0; l < LINKS; l++) begin
            if (!epoch_enable[l] && status[l])
                fail($sformatf("STATUS %08h: disabled link %0d started", status, l));
            if (epoch_enable[l] && !lost_expected[l] && running_expected && !status[l])
                fail($sformatf("STATUS %08h: link %0d not started", status, l));
        end
        if (status[27:16] != lost_expected)
            fail($sformatf("STATUS %08h: lost links %03h, expected %03h", status, status[27:16], lost_expected));
        if (status[31] != running_expected)
            fail($sformatf("STATUS %08h: running %0d, expected %0d", status, status[31], running_expected));
        if (status[30:28] != '0 || status[15:12] != '0)
            fail($sformatf("STATUS %08h: unlisted bits set", status));
        read_register(ADDR_DROPPED, dropped);
        if (dropped != 32'(dropped_total))
            fail($sformatf("DROPPED reads %0d, %0d frames were dropped", dropped, dropped_total));
    endtask

    // Resets, asserted and released away from clock edges

    task automatic assert_resets(bit tp, bit p);
        if (tp) begin
            rst_tp_n = 1'b0;
            tp_assert_time = $realtime;
            tp_fall_edge = pclk_edge;
            close_epoch();
            cfg_model = default_config();
            links_taken = 12'hFFF;
            bist_busy = 0;
            bist_ran = 0;
        end
        if (p) begin
            presetn = 1'b0;
            presetn_fall_time = $realtime;
            apb_idle();
        end
    endtask

    task automatic release_resets(bit tp, bit p);
        if (tp) begin
            rst_tp_n = 1'b1;
            tp_release_time = $realtime;
            tp_rise_edge = pclk_edge;
        end
        if (p) begin
            presetn = 1'b1;
            presetn_rise_edge = pclk_edge;
            presetn_rise_time = $realtime;
            presetn_in_tp_reset = !rst_tp_n;
        end
    endtask

    task automatic pulse_resets(bit tp, bit p, int pclk_cycles);
        assert_resets(tp, p);
        #(pclk_cycles * pclk_period_ns);
        release_resets(tp, p);
    endtask

    // Constants

    task automatic write_channel(int tower, int depth, int word, logic [31:0] value);
        write_register(channel_address(tower, depth, word), value);
    endtask

    function automatic logic [31:0] random_window(int narrowest_low, int widest_high);
        int low  = $urandom_range(0, widest_high - narrowest_low) + narrowest_low;
        int high = low + $urandom_range(0, 40);
        if ($urandom_range(0, 9) == 0)
            high = low - 1;
        return {7'd0, 9'(high), 7'd0, 9'(low)};
    endfunction

    task automatic randomize_constants(bit all_words, int high_threshold);
        for (int t = 0; t < TOWERS; t++)
            for (int d = 0; d < DEPTHS; d++) begin
                logic [9:0] gain = $urandom_range(0, 3) == 0 ? 10'h3FF : 10'($urandom_range(0, 1023));
                logic [7:0] threshold = 8'($urandom_range(0, high_threshold));
                write_channel(t, d, WORD_GAIN, {8'd0, threshold, 6'd0, gain});
                if (all_words || (t + d) % 3 == 0) begin
                    write_channel(t, d, WORD_PEDESTAL, $urandom);
                    write_channel(t, d, WORD_SLEW_LO, $urandom);
                    write_channel(t, d, WORD_SLEW_HI, $urandom);
                end
            end
        for (int d = 0; d < DEPTHS; d++)
            write_register(ADDR_WINDOW0 + 16'(4*d), random_window(-255, 40));
        write_register(ADDR_FINISH, {16'd0, 8'($urandom), 4'($urandom_range(0, 6)), 4'($urandom_range(0, 6))});
    endtask

    task automatic start_traffic(traffic_t kind, int largest_skew);
        int skew [LINKS];
        traffic = kind;
        random_skews(skew, largest_skew);
        resync(12'hFFF, skew);
        wait_first_frame();
    endtask

    // Tests

    task automatic test_workload();
        randomize_constants(1, 40);
        start_traffic(TRAFFIC_FULL, 6);
        wait_frames(20);
        $display("FIGURE workload_start_ns %0d", longint'($realtime));
        measuring = 1;
        wait_frames(1000);
        measuring = 0;
        $display("FIGURE workload_end_ns %0d", longint'($realtime));
        if (measure_frames > 1)
            $display("FIGURE frame_cycles %0.3f", real'(measure_last_word0 - measure_first_word0) / real'(measure_frames - 1));
        $display("FIGURE latency_cycles %0d", worst_latency);
        if (measure_frames < 1000)
            fail("too few frames in the workload");
        else if (measure_last_word0 - measure_first_word0 != 4 * longint'(measure_frames - 1))
            fail("output frames did not come every four cycles");
        check_status(12'h000, 1);
    endtask

    task automatic test_idle();
        for (int n = 0; n < 24; n++)
            write_channel($urandom_range(0, TOWERS - 1), $urandom_range(0, 3), WORD_GAIN,
                          {8'd0, 8'($urandom_range(0, 40)), 6'd0, 10'($urandom)});
        idle_run = 1;
        start_traffic(TRAFFIC_IDLE, 6);
        $display("FIGURE idle_start_ns %0d", longint'($realtime));
        wait_frames(600);
        $display("FIGURE idle_end_ns %0d", longint'($realtime));
        check_status(12'h000, 1);
    endtask

    task automatic test_partial();
        randomize_constants(1, 40);
        hit_percent = 25;
        start_traffic(TRAFFIC_PARTIAL, 6);
        $display("FIGURE partial_start_ns %0d", longint'($realtime));
        wait_frames(600);
        $display("FIGURE partial_end_ns %0d", longint'($realtime));
        check_status(12'h000, 1);
    endtask

    // Lag loss at the start. The links more than 256 cycles behind the earliest one are lost when its
    // word 256 arrives, and the read controller makes its first choice in the cycle in which that word
    // would be written. Until then nothing is read, so every link writes its first 256 words as they
    // come. Gives the choices, and sets the words that each remaining link holds from then on: a slot
    // takes its next word from the cycle in which its frame is dropped, or two cycles after its read
    // is decided.
    function automatic void lag_start(output int drops, output int waits, output int first_read,
                                      output longint read_cycle);
        longint earliest = NEVER;
        longint boundary;
        longint drop_cycle [$];

        for (int l = 0; l < LINKS; l++)
            if (epoch_enable[l] && link_start[l] < earliest)
                earliest = link_start[l];
        boundary = earliest + 258;
        drops = 0;
        waits = 0;
        first_read = 0;
        read_cycle = -1;
        while (read_cycle < 0 && drops + waits < 1024) begin
            longint complete = -1;
            longint begun = -1;
            for (int l = 0; l < LINKS; l++)
                if (counts_at(l, boundary)) begin
                    if (link_start[l] + 4*first_read + 5 > complete)
                        complete = link_start[l] + 4*first_read + 5;
                    if (link_start[l] + 4*first_read + 2 > begun)
                        begun = link_start[l] + 4*first_read + 2;
                end
            if (complete <= boundary) begin
                drop_cycle.push_back(boundary);
                drops++;
                first_read++;
            end else if (begun < boundary) begin
                waits++;
            end else begin
                read_cycle = begun;
            end
            boundary++;
        end

        for (int l = 0; l < LINKS; l++) begin
            longint written = -1;
            if (!counts_at(l, boundary) || read_cycle < 0)
                continue;
            for (int w = 256; w < 256 + 4*first_read + 16; w++) begin
                int     slot = w - 256;
                longint natural = link_start[l] + w + 2;
                longint free = slot / 4 < first_read ? drop_cycle[slot / 4] : read_cycle + slot - 4*first_read + 2;
                written = written + 1 > natural ? written + 1 : natural;
                if (free > written)
                    written = free;
                start_held[l] = int'(written - natural);
            end
        end
    endfunction

    // First output after a lag loss at the start: the dropped frames never sent, and word 0 of the
    // first frame read 16 cycles after its read is decided
    function automatic void check_lag_start(int drops, int waits, int first_read, longint read_cycle, string label);
        $display("%s: %0d frames dropped, the loss rule drops %0d and waits %0d cycles, then reads frame %0d", label,
                 dropped_total, drops, waits, first_read);
        if (read_cycle < 0) begin
            fail($sformatf("%s: the loss rule never reads", label));
            return;
        end
        if (dropped_total != drops)
            fail($sformatf("%s: %0d frames dropped, the loss rule drops %0d", label, dropped_total, drops));
        for (int n = 0; n < first_read; n++)
            if (frame_word0.exists(n))
                fail($sformatf("%s: frame %0d sent, the loss rule drops it", label, n));
        if (!frame_word0.exists(first_read))
            fail($sformatf("%s: frame %0d, the first after the drops, not sent", label, first_read));
        else if (frame_word0[first_read] != read_cycle + 16)
            fail($sformatf("%s: frame %0d word 0 in cycle %0d, expected %0d", label, first_read,
                           frame_word0[first_read], read_cycle + 16));
        for (int l = 0; l < LINKS; l++)
            if (start_held[l] > HELD_MOST)
                fail($sformatf("%s: link %0d would hold %0d words", label, l, start_held[l]));
    endfunction

    // Lag loss at the start with the new latest link `behind` cycles after the earliest, so that the read
    // controller waits for it in frame 0. With `spread` the other links start up to one cycle after the
    // earliest, else with it. The new latest link is then lost, and every frame read after that follows
    // the latest link left, later by the words that it holds.
    task automatic lag_then_loss(int behind, bit spread);
        int     skew [LINKS];
        int     early = $urandom_range(0, LINKS - 1);
        int     late = (early + $urandom_range(1, LINKS - 1)) % LINKS;
        int     latest;
        int     next = -1;
        int     drops;
        int     waits;
        int     first_read;
        longint read_cycle;
        int     dropped_before;
        int     frame;
        int     expected;
        int     worst;
        string  label;

        do
            latest = $urandom_range(0, LINKS - 1);
        while (latest == early || latest == late);
        random_skews(skew, spread ? 1 : 0);
        skew[early]  = 0;
        skew[late]   = 257;
        skew[latest] = behind;
        label = $sformatf("lag start, link %0d %0d cycles behind link %0d", latest, behind, early);
        resync(12'hFFF, skew, 1);
        may_lose[late]    = 1;
        good_words[late]  = 0;
        fault_cycle[late] = link_start[early] + 256;
        lag_start(drops, waits, first_read, read_cycle);
        wait_first_frame(behind + 700);
        check_lag_start(drops, waits, first_read, read_cycle, label);
        dropped_before = dropped_total;

        // The latest link left once the new latest one is lost
        for (int l = 0; l < LINKS; l++)
            if (l != late && l != latest && (next < 0 || link_start[l] > link_start[next]))
                next = l;
        expected = LATENCY + link_held(next);
        $display("%s: words held by link %0d %0d, by link %0d %0d", label, early, link_held(early), next,
                 link_held(next));

        wait_frames(20);
        check_status(12'(1 << late), 1);
        frame = link_word[latest] / 4 + 2;
        inject_fault(latest, FAULT_GAP, 4*frame + 2, 4);
        wait_frames(60);
        check_status(12'(1 << late) | 12'(1 << latest), 1);
        first_read = check_resume(latest, frame, label, dropped_before);
        worst = check_latency_from(first_read, expected, label);
        $display("%s: worst latency %0d after link %0d was lost, expected %0d", label, worst, latest, expected);
        if (worst > LATENCY + HELD_MOST)
            fail($sformatf("%s: latency %0d cycles after the loss", label, worst));
    endtask

    // Skews of 0, 254, 255 and 256 cycles are absorbed; at 257 the late link is lost
    task automatic test_skew();
        int     sizes [5] = '{0, 254, 255, 256, 257};
        int     drops;
        int     waits;
        int     first_read;
        longint read_cycle;
        randomize_constants(0, 60);
        garbage_when_quiet = 1;
        traffic = TRAFFIC_FULL;
        foreach (sizes[n]) begin
            int skew [LINKS];
            int early = $urandom_range(0, LINKS - 1);
            int late = (early + $urandom_range(1, LINKS - 1)) % LINKS;
            // At 255 and 256 every other link leads far enough to use its holding register
            random_skews(skew, sizes[n] > 256 ? 200 : sizes[n] >= 255 ? 1 : sizes[n]);
            skew[early] = 0;
            skew[late] = sizes[n];
            $display("skew %0d: link %0d first, link %0d last", sizes[n], early, late);
            resync(12'hFFF, skew, n > 0);
            if (sizes[n] > 256) begin
                may_lose[late]    = 1;
                good_words[late]  = 0;
                fault_cycle[late] = link_start[early] + 256;
                lag_start(drops, waits, first_read, read_cycle);
            end
            wait_first_frame(sizes[n] + 700);
            if (sizes[n] > 256)
                check_lag_start(drops, waits, first_read, read_cycle, $sformatf("skew %0d", sizes[n]));
            wait_frames(140);
            check_status(sizes[n] > 256 ? 12'(1 << late) : 12'h000, 1);
            if (sizes[n] > 256 && !lost_seen[late])
                fail("the late link's towers were not marked lost");
        end

        // The new latest link one or two words into frame 0 when the read controller starts
        lag_then_loss(254, 0);
        lag_then_loss(255, 0);
        lag_then_loss(254, 1);
        lag_then_loss(255, 1);
    endtask

    // Loss rule after link `gone` is lost in frame `frame`. The read controller finishes that frame and
    // then drops, waits or reads at each frame boundary. We take the boundary in the cycle of the write
    // that an in-step read follows, one cycle before the SRAM read, so the first one is the cycle after
    // the lost link's depth-3 write. A link lost later leaves the choice from the cycle of its bad word.
    function automatic void resume_after_loss(input int gone, input int frame, output int drops, output int waits,
                                              output longint read_cycle);
        longint boundary = write_cycle(gone, 4*frame + 3) + 1;
        int     next = frame + 1;
        drops = 0;
        waits = 0;
        read_cycle = -1;
        while (drops + waits < 1024) begin
            longint complete = -1;
            longint begun = -1;
            for (int l = 0; l < LINKS; l++)
                if (counts_at(l, boundary)) begin
                    if (write_cycle(l, 4*next + 3) > complete)
                        complete = write_cycle(l, 4*next + 3);
                    if (write_cycle(l, 4*next) > begun)
                        begun = write_cycle(l, 4*next);
                end
            if (begun < 0)
                return;
            if (complete <= boundary) begin
                drops++;
                next++;
            end else if (begun < boundary) begin
                waits++;
            end else begin
                read_cycle = begun;
                return;
            end
            boundary++;
        end
    endfunction

    // Output after the loss of `gone` in frame `frame`: that frame finished, the dropped ones never sent,
    // and word 0 of the first frame read after them 16 cycles after its read is decided. Gives that frame.
    // Frames dropped before the loss are given as `dropped_before`.
    function automatic int check_resume(int gone, int frame, string label, int dropped_before = 0);
        int     drops;
        int     waits;
        longint read_cycle;
        int     first_read;
        int     latest = -1;
        longint marker;
        longint expected;

        resume_after_loss(gone, frame, drops, waits, read_cycle);
        first_read = frame + 1 + drops;
        $display("%s: %0d frames dropped, the loss rule drops %0d and waits %0d cycles, then reads frame %0d",
                 label, dropped_total - dropped_before, drops, waits, first_read);
        if (read_cycle < 0) begin
            fail($sformatf("%s: the loss rule never reads again", label));
            return first_read;
        end
        if (dropped_total != dropped_before + drops)
            fail($sformatf("%s: %0d frames dropped, the loss rule drops %0d", label, dropped_total - dropped_before,
                           drops));

        // The frame in progress is timed from the marker of the link that was the latest when it started
        for (int l = 0; l < LINKS; l++) begin
            int key = sent_key(l, 4*frame);
            if (counts_at(l, write_cycle(gone, 4*frame)) && sent_cycle.exists(key)
                && (latest < 0 || sent_cycle[key] > sent_cycle[sent_key(latest, 4*frame)]))
                latest = l;
        end
        if (!frame_word0.exists(frame)) begin
            fail($sformatf("%s: frame %0d in progress at the loss was not finished", label, frame));
        end else if (latest < 0) begin
            fail($sformatf("%s: no link delivered the marker of frame %0d", label, frame));
        end else begin
            marker = sent_cycle[sent_key(latest, 4*frame)];
            expected = marker + LATENCY + link_held(latest);
            $display("%s: frame %0d in progress, word 3 %0d cycles after the marker of link %0d", label, frame,
                     frame_word0[frame] + 3 - marker, latest);
            if (frame_word0[frame] + 3 != expected)
                fail($sformatf("%s: frame %0d in progress, word 3 %0d cycles after link %0d's marker, not %0d",
                               label, frame, frame_word0[frame] + 3 - marker, latest, expected - marker));
        end
        for (int n = frame + 1; n < first_read; n++)
            if (frame_word0.exists(n))
                fail($sformatf("%s: frame %0d sent, the loss rule drops it", label, n));
        if (!frame_word0.exists(first_read))
            fail($sformatf("%s: frame %0d, the first after the drops, not sent", label, first_read));
        else if (frame_word0[first_read] != read_cycle + 16)
            fail($sformatf("%s: frame %0d word 0 in cycle %0d, expected %0d", label, first_read,
                           frame_word0[first_read], read_cycle + 16));
        return first_read;
    endfunction

    // Link `gone` stops at depth 2 of a frame while `latest` follows it by `lead` cycles and every other
    // link leads
    task automatic loss_with_lead(int gone, int latest, int lead);
        int skew [LINKS];
        int frame;

        random_skews(skew, 4);
        skew[gone]   = 40;
        skew[latest] = 40 - lead;
        resync(12'hFFF, skew);
        wait_first_frame();
        wait_frames(6);
        frame = link_word[gone] / 4 + 2;
        inject_fault(gone, FAULT_STOP, 4*frame + 2);

        wait_frames(20);
        check_status(12'(1 << gone), 1);
        void'(check_resume(gone, frame, $sformatf("link %0d %0d cycles ahead of lost link %0d", latest, lead, gone)));
    endtask

    // A stop inside a frame of the latest link fixes the first frame boundary. A stop at depth 0 keeps
    // only the bounds of its caller, because the cycle in which such a loss reaches the read controller
    // is left open.
    function automatic void check_stop(int gone, string label);
        if (fault_word[gone] % 4 != 0)
            void'(check_resume(gone, fault_word[gone] / 4, label));
        else
            $display("%s: stop at depth 0 of frame %0d, drops not predicted", label, fault_word[gone] / 4);
    endfunction

    // The latest remaining link is lost while the read controller waits for it: link `gone` stops at
    // depth 2, link `waiting` one cycle ahead of it stops at depth 2 of the next frame, in the second
    // wait cycle, and link `next` two cycles ahead then has that frame dropped at once
    task automatic loss_in_wait();
        int     skew [LINKS];
        int     gone = $urandom_range(0, LINKS - 1);
        int     waiting = (gone + $urandom_range(1, 5)) % LINKS;
        int     next = (waiting + $urandom_range(1, 5)) % LINKS;
        int     frame;
        int     drops;
        int     waits;
        longint read_cycle;
        string  label;

        random_skews(skew, 4);
        skew[gone]    = 40;
        skew[waiting] = 39;
        skew[next]    = 38;
        resync(12'hFFF, skew);
        wait_first_frame();
        wait_frames(6);
        frame = link_word[gone] / 4 + 2;
        inject_fault(gone, FAULT_STOP, 4*frame + 2);
        inject_fault(waiting, FAULT_STOP, 4*frame + 6);
        label = $sformatf("link %0d lost while the read controller waits for it, link %0d left", waiting, next);

        // The rule waits one cycle for link `waiting`, where it would wait two without its loss
        resume_after_loss(gone, frame, drops, waits, read_cycle);
        if (drops != 1 || waits != 1)
            fail($sformatf("%s: the loss rule drops %0d and waits %0d, the case needs 1 and 1", label, drops, waits));

        wait_frames(40);
        check_status(12'(1 << gone) | 12'(1 << waiting), 1);
        void'(check_resume(gone, frame, label));
    endtask

    // A resync while the read controller drops the frames behind a lost link far ahead
    task automatic resync_in_drops();
        int          skew [LINKS];
        int          gone = $urandom_range(0, LINKS - 1);
        int          frame;
        int          drops;
        int          waits;
        longint      read_cycle;
        longint      first_drop;
        longint      issue_at;
        logic [31:0] value;

        random_skews(skew, 4);
        skew[gone] = 250;
        resync(12'hFFF, skew);
        wait_first_frame(1000);
        wait_frames(6);
        frame = link_word[gone] / 4 + 2;
        inject_fault(gone, FAULT_STOP, 4*frame + 1);
        resume_after_loss(gone, frame, drops, waits, read_cycle);
        first_drop = write_cycle(gone, 4*frame + 3) + 1;

        // Issued eight cycles into the drops, so that DROPPED and the gap are set when the resync lands
        issue_at = first_drop + 8;
        while (cycle < issue_at)
            wait_cycles(1);

        random_skews(skew, 10);
        resync(12'hFFF, skew, 0, 1);
        $display("resync in the drops: access in cycles %0d to %0d, drops from cycle %0d, reads from %0d (%0d frames)",
                 resync_issued, resync_done, first_drop, read_cycle, drops);
        if (resync_issued < issue_at || resync_done + 1 >= read_cycle)
            fail($sformatf("resync access in cycles %0d to %0d, not inside the drops of cycles %0d to %0d",
                           resync_issued, resync_done, issue_at, read_cycle - 1));
        read_register(ADDR_DROPPED, value);
        if (value != '0)
            fail($sformatf("DROPPED reads %0d after a resync in the drops", value));
        wait_first_frame();
        if (!frame_word0.exists(0))
            fail("the first frame after a resync in the drops is not frame 0");
        wait_frames(20);
        check_status(12'h000, 1);
    endtask

    // Two links, the latest lost first. The other is then lost at depth 2 of a frame, so the read
    // controller stops at once: that frame is not sent, the one before it is, and DROPPED keeps the
    // drops of the first loss.
    task automatic last_link_lost();
        int          skew [LINKS];
        int          frame;
        logic [31:0] kept;
        logic [31:0] now;

        random_skews(skew, 2);
        skew[10] = 120;
        resync(12'h410, skew);
        wait_first_frame();
        wait_frames(12);
        inject_fault(10, FAULT_STOP, link_word[10] + $urandom_range(1, 7));
        wait_frames(40);
        check_status(12'h400, 1);
        check_stop(10, "link 4 left after link 10 stopped");
        read_register(ADDR_DROPPED, kept);

        frame = link_word[4] / 4 + 2;
        inject_fault(4, FAULT_STOP, 4*frame + 2);
        stop_frame = frame - 1;
        while (fault_cycle[4] == NEVER)
            wait_cycles(1);
        wait_cycles(40);
        if (!frame_word0.exists(frame - 1))
            fail($sformatf("frame %0d, read completely before the last link was lost, not sent", frame - 1));
        if (!output_stopped) begin
            fail("output did not stop after the last enabled link was lost");
            output_stopped = 1;
        end
        check_status(12'h410, 0);
        read_register(ADDR_DROPPED, now);
        if (now != kept)
            fail($sformatf("DROPPED went from %0d to %0d when the last link was lost", kept, now));
        $display("last enabled link lost in frame %0d: frame %0d was the last out, DROPPED stays %0d", frame,
                 next_frame - 1, now);
        wait_cycles(300);
        check_status(12'h410, 0);
    endtask

    task automatic test_loss();
        int skew [LINKS];
        int target;
        logic [31:0] status;
        randomize_constants(0, 60);
        traffic = TRAFFIC_FULL;
        garbage_when_quiet = 1;

        // Latest link stops 30 frames behind the others
        random_skews(skew, 3);
        skew[11] = 120;
        resync(12'hFFF, skew);
        wait_first_frame();
        wait_frames(40);
        inject_fault(11, FAULT_STOP, link_word[11] + $urandom_range(1, 7));
        wait_frames(60);
        check_status(12'h800, 1);
        if (dropped_total < 25)
            fail($sformatf("only %0d frames dropped after the latest link stopped", dropped_total));
        $display("latest link stopped: %0d frames dropped", dropped_total);
        check_stop(11, "latest link stopped");

        // Spurious marker on a link that is not the latest
        random_skews(skew, 40);
        skew[3] = 0;
        resync(12'hFFF, skew);
        wait_first_frame();
        wait_frames(10);
        target = (link_word[3] / 4 + 3) * 4 + $urandom_range(1, 3);
        inject_fault(3, FAULT_SPURIOUS, target);
        wait_frames(40);
        check_status(12'h008, 1);
        if (dropped_total != 0)
            fail($sformatf("%0d frames dropped after the loss of link 3, which was not the latest", dropped_total));

        // Missing marker on the latest link
        random_skews(skew, 20);
        skew[7] = 60;
        resync(12'hFFF, skew);
        wait_first_frame();
        wait_frames(10);
        target = (link_word[7] / 4 + 3) * 4;
        inject_fault(7, FAULT_MISSING, target);
        wait_frames(40);
        check_status(12'h080, 1);

        // A frame's worth of valid gap on a started link
        random_skews(skew, 20);
        resync(12'hFFF, skew);
        wait_first_frame();
        wait_frames(10);
        target = (link_word[0] / 4 + 3) * 4;
        inject_fault(0, FAULT_GAP, target, 4);
        wait_frames(40);
        check_status(12'h001, 1);

        // Gap in the middle of a frame of the latest link, far behind the others
        random_skews(skew, 4);
        skew[5] = 200;
        resync(12'hFFF, skew);
        wait_first_frame(900);
        wait_frames(10);
        target = (link_word[5] / 4 + 2) * 4 + 2;
        inject_fault(5, FAULT_GAP, target, 4);
        wait_frames(60);
        check_status(12'h020, 1);
        void'(check_resume(5, target / 4, "gap in a frame of link 5"));

        // Each link in turn is the latest one left after a loss, so its own writes end the drops
        for (int l = 0; l < LINKS; l++) begin
            int gone = (l + 5) % LINKS;
            random_skews(skew, 2);
            skew[gone] = 120;
            skew[l] = 40;
            resync(12'hFFF, skew);
            wait_cycles(60);
            read_register(ADDR_STATUS, status);
            if (status[31] || status[gone] || status[27:16] != '0)
                fail($sformatf("STATUS %08h while link %0d has not started", status, gone));
            wait_first_frame();
            wait_frames(12);
            inject_fault(gone, FAULT_STOP, link_word[gone] + $urandom_range(1, 7));
            wait_frames(36);
            check_status(12'(1 << gone), 1);
            if (dropped_total == 0)
                fail($sformatf("no frame dropped after link %0d stopped", gone));
            check_stop(gone, $sformatf("link %0d left after link %0d stopped", l, gone));
        end

        // The latest remaining link 0 to 7 cycles ahead of the lost one, so that the read controller
        // waits none, one or two cycles before its last drop
        for (int lead = 0; lead < 8; lead++)
            loss_with_lead((2 + $urandom_range(1, LINKS - 1)) % LINKS, 2, lead);

        loss_in_wait();
        resync_in_drops();
        last_link_lost();

        // Both enabled links lost, the latest first: the read controller stops and DROPPED holds
        random_skews(skew, 2);
        skew[9] = 120;
        resync(12'h204, skew);
        wait_first_frame();
        wait_frames(12);
        inject_fault(9, FAULT_STOP, link_word[9] + $urandom_range(1, 7));
        wait_frames(40);
        check_status(12'h200, 1);
        if (dropped_total == 0)
            fail("no frame dropped after link 9 stopped");
        check_stop(9, "link 2 left after link 9 stopped");
        inject_fault(2, FAULT_STOP, link_word[2] + $urandom_range(1, 7));
        while (fault_cycle[2] == NEVER)
            wait_cycles(1);
        wait_cycles(40);
        output_stopped = 1;
        check_status(12'h204, 0);
        wait_cycles(300);
        check_status(12'h204, 0);
        $display("both enabled links lost: stopped with %0d frames dropped", dropped_total);

        // Resync with no enabled link, while every link sends
        random_skews(skew, 10);
        resync(12'h000, skew);
        wait_cycles(300);
        check_status(12'h000, 0);
        wait_cycles(300);
        check_status(12'h000, 0);

        // The same two links restarting give exact output again
        random_skews(skew, 10);
        resync(12'h204, skew);
        wait_first_frame();
        wait_frames(30);
        check_status(12'h000, 1);

        // Everything back after a resync
        start_traffic(TRAFFIC_FULL, 30);
        wait_frames(30);
        check_status(12'h000, 1);
    endtask

    // Every frame from `first` on, in order and at `expected` cycles, within the bound
    function automatic int check_latency_from(longint first, int expected, string label);
        int     checked = 0;
        int     off = 0;
        int     over = 0;
        int     worst = 0;
        longint first_off = -1;

        for (longint n = first; n < next_frame; n++) begin
            if (!frame_latency.exists(n)) begin
                fail($sformatf("%s: frame %0d missing after the drops", label, n));
                continue;
            end
            checked++;
            if (frame_latency[n] > worst)
                worst = frame_latency[n];
            if (frame_latency[n] > LATENCY_BOUND)
                over++;
            if (frame_latency[n] != expected) begin
                off++;
                if (first_off < 0)
                    first_off = n;
            end
        end
        if (checked < 40)
            fail($sformatf("%s: only %0d frames after the drops", label, checked));
        if (over > 0)
            fail($sformatf("%s: %0d of %0d frames after the loss over the bound of %0d cycles, worst %0d", label,
                           over, checked, LATENCY_BOUND, worst));
        if (off > 0)
            fail($sformatf("%s: %0d of %0d frames after the loss not at %0d cycles, worst %0d, first frame %0d",
                           label, off, checked, expected, worst, first_off));
        return worst;
    endfunction

    // Link `leader` leads the late link by `lead` cycles and keeps words in its holding register (Skew
    // and the holding register). The late link is then lost to a gap in its valid. The read controller
    // catches up by the loss rule, and every frame read after that leaves 21 cycles after the leader's
    // marker, plus one cycle for each word that the leader holds.
    task automatic lead_then_loss(int lead);
        int     skew [LINKS];
        int     late = $urandom_range(0, LINKS - 1);
        int     leader = (late + $urandom_range(1, LINKS - 1)) % LINKS;
        int     frame;
        int     first_read;
        int     expected;
        int     worst;

        // The late link starts 256 cycles after the earliest links, the most that is absorbed without
        // loss. The other links start with the leader or up to 256 - lead cycles before it, never after,
        // so that the leader is the latest link left once the late one is lost.
        random_skews(skew, 256 - lead);
        skew[leader] = 256 - lead;
        skew[late]   = 256;
        resync(12'hFFF, skew);
        wait_first_frame(1000);

        // The holding register fills as soon as the late link writes
        wait_frames(20);
        check_status(12'h000, 1);
        frame = link_word[late] / 4 + 2;
        inject_fault(late, FAULT_GAP, 4*frame + 2, 4);

        wait_frames(60);
        check_status(12'(1 << late), 1);
        first_read = check_resume(late, frame, $sformatf("lead %0d", lead));
        expected = LATENCY + held_words(lead);
        worst = check_latency_from(first_read, expected, $sformatf("lead %0d", lead));
        $display("lead %0d: link %0d ahead of lost link %0d, %0d frames dropped, worst latency %0d, expected %0d",
                 lead, leader, late, dropped_total, worst, expected);
        $display("FIGURE lead%0d_latency_cycles %0d", lead, worst);
    endtask

    task automatic test_lead();
        randomize_constants(0, 60);
        traffic = TRAFFIC_FULL;
        garbage_when_quiet = 1;

        // The latency after the loss is checked per lead instead, so that a miss gives one error and
        // both leads run
        after_loss_checks = 0;
        lead_then_loss(256);
        lead_then_loss(255);
    endtask

    task automatic test_lanes();
        logic [15:0] addr;

        // Accumulators: hits then empty frames, a late depth-0 hit, a lone depth-1 hit
        for (int t = 0; t < TOWERS; t++)
            for (int d = 0; d < DEPTHS; d++)
                write_channel(t, d, WORD_GAIN, {8'd0, 8'($urandom_range(0, 20)), 6'd0, 10'($urandom_range(64, 1023))});
        write_register(ADDR_FINISH, 32'h0000_8032);
        start_traffic(TRAFFIC_ACCUMULATE, 8);
        wait_frames(120);
        traffic = TRAFFIC_IDLE;
        wait_frames(30);
        traffic = TRAFFIC_ACCUMULATE;
        wait_frames(40);

        // Slew table edges, the largest gain and no-edge TDC codes
        for (int t = 0; t < TOWERS; t++)
            for (int d = 0; d < DEPTHS; d++) begin
                logic [9:0] gain = $urandom_range(0, 1) ? 10'h3FF : 10'($urandom);
                write_channel(t, d, WORD_PEDESTAL, {8'($urandom), 8'($urandom), 8'hFF, 8'h00});
                write_channel(t, d, WORD_GAIN, {8'd0, 8'd0, 6'd0, gain});
                write_channel(t, d, WORD_SLEW_LO, $urandom);
                write_channel(t, d, WORD_SLEW_HI, $urandom);
            end
        for (int d = 0; d < DEPTHS; d++) begin
            int low = $urandom_range(0, 60) - 40;
            write_register(ADDR_WINDOW0 + 16'(4*d), {7'd0, 9'(low + $urandom_range(0, 6)), 7'd0, 9'(low)});
        end
        write_register(ADDR_FINISH, {16'd0, 8'($urandom), 4'($urandom_range(0, 15)), 4'($urandom_range(0, 15))});
        start_traffic(TRAFFIC_SLEW, 8);
        wait_frames(250);
        for (int position = 0; position < 17; position++)
            if (!position_seen[position])
                fail($sformatf("slew run never reached leading-one position %0d", position));

        // Writes while traffic runs
        traffic = TRAFFIC_FULL;
        for (int n = 0; n < 24; n++) begin
            case ($urandom_range(0, 5))
                0: addr = ADDR_FINISH;
                1: addr = ADDR_WINDOW0 + 16'(4 * $urandom_range(0, 3));
                default: addr = channel_address($urandom_range(0, TOWERS - 1), $urandom_range(0, 3), $urandom_range(0, 3));
            endcase
            if (addr == ADDR_FINISH)
                write_register(addr, {16'd0, 8'($urandom), 4'($urandom_range(0, 8)), 4'($urandom_range(0, 8))});
            else if (is_window_address(addr))
                write_register(addr, random_window(-100, 40));
            else if (addr[3:2] == 2'(WORD_GAIN))
                write_register(addr, {8'd0, 8'($urandom_range(0, 30)), 6'd0, 10'($urandom)});
            else
                write_register(addr, $urandom);
            wait_frames($urandom_range(0, 4));
        end
        wait_window_closed();

        // A link enable written without resync changes nothing until the next resync
        write_register(ADDR_CONTROL, 32'h0000_0F0F);
        wait_frames(20);
        check_status(12'h000, 1);
        check_register(ADDR_CONTROL);
    endtask

    // Reset of one domain or both in the middle of traffic
    task automatic reset_in_traffic(bit tp, bit p, int pclk_cycles);
        int skew [LINKS];
        apb_result_t result;
        logic [31:0] value;

        wait_cycles($urandom_range(1, 40));
        #(clk_period_ns * $urandom_range(5, 95) / 100.0);
        pulse_resets(tp, p, pclk_cycles);

        // Access in the first pclk cycle after the release
        apb_call(0, ADDR_ID, '0, '0, 0, 0, result);
        if (result.aborted)
            fail("access after reset aborted");
        else if (!result.error && result.rdata != ID_VALUE)
            fail($sformatf("ID reads %08h after reset", result.rdata));
        else if (result.error && !tp)
            fail("access after presetn refused");
        else if (result.error && result.waits > 1)
            fail("access refused after wait states");

        if (tp) begin
            // Links carry on without a quiet gap, so nothing may start
            wait_cycles(60);
            read_register(ADDR_STATUS, value);
            if (value != '0)
                fail($sformatf("STATUS reads %08h with no quiet gap since reset", value));
            read_register(ADDR_DROPPED, value);
            if (value != '0)
                fail($sformatf("DROPPED reads %08h after reset", value));
            random_skews(skew, 30);
            skew[$urandom_range(0, LINKS - 1)] = 40;
            open_epoch(12'hFFF, skew);
            wait_first_frame();
        end
        wait_frames(20);
        read_register(ADDR_FINISH, value);
        if (value != cfg_model.finish)
            fail($sformatf("FINISH reads %08h after reset, expected %08h", value, cfg_model.finish));
    endtask

    // Reset in pclk cycle `offset` of a write, then a check that it was neither split, lost nor replayed
    task automatic reset_in_transfer(bit tp, bit p, int offset, output bit reached);
        logic [15:0] target = channel_address($urandom_range(0, TOWERS - 1), $urandom_range(0, 3), WORD_SLEW_LO);
        logic [15:0] other = channel_address($urandom_range(0, TOWERS - 1), $urandom_range(0, 3), WORD_SLEW_HI);
        logic [31:0] old_value = cfg_model.channel[channel_of(target)][WORD_SLEW_LO];
        logic [31:0] new_value = $urandom;
        logic [31:0] value;
        logic [31:0] first_value;
        apb_result_t result;
        apb_result_t after;
        bit          fired;

        while (new_value == old_value || new_value == SLEW_RESET)
            new_value = $urandom;

        // A negative offset asserts the reset before the setup cycle, so that the slave
        // sees it while it takes the access
        fork
            begin
                repeat (-offset) @(negedge pclk);
                apb_call(1, target, new_value, 4'b1111, 0, 0, result);
            end
            begin
                if (offset >= 0) begin
                    wait (apb_psel);
                    repeat (offset) @(negedge pclk);
                end else begin
                    @(negedge pclk);
                end
                #0.01;
                if (apb_psel || offset < 0) begin
                    #(pclk_period_ns * $urandom_range(10, 90) / 100.0);
                    fired = 1;
                    pulse_resets(tp, p, 8);
                end
            end
        join
        reached = fired;
        if (!fired) begin
            if (result.error)
                fail("write refused");
            else
                register_write(cfg_model, target, new_value);
            return;
        end

        // Release was mid-cycle, so this access starts in the first cycle after it
        apb_call(0, other, '0, '0, 0, 0, after);
        $display("reset rst_tp_n %0d presetn %0d in cycle %0d of a write: error %0d, aborted %0d; next access error %0d",
                 tp, p, offset, result.error, result.aborted, after.error);

        // The slave sees rst_tp_n through a synchronizer, and from then on ends the access with an error
        if (tp && !result.aborted && !result.error && result.finish > tp_assert_time + 3.5 * pclk_period_ns)
            fail($sformatf("write ended without error %0.1f ns after rst_tp_n", result.finish - tp_assert_time));
        if (after.aborted || (!tp && after.error))
            fail($sformatf("read in the first cycle after reset: error %0d aborted %0d", after.error, after.aborted));
        else if (!after.error && after.rdata != cfg_model.channel[channel_of(other)][WORD_SLEW_HI])
            fail($sformatf("read of %04h after reset returned %08h", other, after.rdata));

        wait_pclk(12);
        read_register(target, first_value);
        if (tp) begin
            if (first_value != SLEW_RESET)
                fail($sformatf("%04h reads %08h after rst_tp_n", target, first_value));
        end else if (!result.aborted && !result.error) begin
            if (first_value != new_value)
                fail($sformatf("completed write to %04h reads back %08h", target, first_value));
        end else if (first_value != old_value && first_value != new_value) begin
            fail($sformatf("%04h reads %08h after presetn, written %08h over %08h", target, first_value,
                           new_value, old_value));
        end
        cfg_model.channel[channel_of(target)][WORD_SLEW_LO] = first_value;

        // A replayed request would land now
        wait_pclk(20);
        check_register(target);
        write_register(other, new_value ^ 32'hFFFF_FFFF);
        check_register(other);
        check_register(target);
    endtask

    // rst_tp_n in pclk cycle `offset` of a read of a written register, whose reset value differs
    task automatic reset_in_read(int offset, output bit reached);
        logic [15:0] target = offset % 2 == 0 ? ADDR_FINISH
                                : channel_address($urandom_range(0, TOWERS - 1), $urandom_range(0, 3), WORD_PEDESTAL);
        logic [31:0] held = $urandom;
        apb_result_t result;
        apb_result_t after;
        bit          fired;

        while ((held & stored_bits(target)) == '0
               || (held & stored_bits(target)) == register_value(default_config(), target))
            held = $urandom;
        write_register(target, held);
        held = register_value(cfg_model, target);

        fork
            begin
                repeat (-offset) @(negedge pclk);
                apb_call(0, target, '0, '0, 0, 0, result);
            end
            begin
                if (offset >= 0) begin
                    wait (apb_psel);
                    repeat (offset) @(negedge pclk);
                end else begin
                    @(negedge pclk);
                end
                #0.01;
                if (apb_psel || offset < 0) begin
                    #(pclk_period_ns * $urandom_range(10, 90) / 100.0);
                    fired = 1;
                    pulse_resets(1, 0, 8);
                end
            end
        join
        reached = fired;

        // Release was mid-cycle, so this access starts in the first cycle after it
        if (fired) begin
            apb_call(0, ADDR_ID, '0, '0, 0, 0, after);
            $display("reset rst_tp_n in cycle %0d of a read of %04h: error %0d, %0d waits; next access error %0d",
                     offset, target, result.error, result.waits, after.error);
        end

        // A read that completes without error was performed before the reset
        if (result.aborted)
            fail($sformatf("read of %04h aborted by rst_tp_n", target));
        else if (result.error && result.rdata != '0)
            fail($sformatf("erroring read of %04h returned %08h", target, result.rdata));
        else if (!result.error && result.rdata != held)
            fail($sformatf("read of %04h ended without error and returned %08h, the register held %08h", target,
                           result.rdata, held));
        if (fired && !result.error && result.finish > tp_assert_time + 3.5 * pclk_period_ns)
            fail($sformatf("read ended without error %0.1f ns after rst_tp_n", result.finish - tp_assert_time));
        if (fired && result.error && result.start > tp_assert_time + 2.0 * pclk_period_ns && result.waits > 1)
            fail($sformatf("read refused after %0d wait cycles in rst_tp_n", result.waits));
        if (!fired && result.error)
            fail($sformatf("read of %04h refused with no reset", target));

        // From the reset until two pclk cycles after the slave has seen its release, every access is refused
        if (fired && (after.aborted || !after.error || after.waits > 1 || after.rdata != '0))
            fail($sformatf("access in the first cycle after rst_tp_n: error %0d after %0d waits, data %08h",
                           after.error, after.waits, after.rdata));

        wait_pclk(12);
        check_register(target);
    endtask

    task automatic test_resets();
        int  skew [LINKS];
        bit  reached;
        int  kinds [3][2] = '{'{1, 0}, '{0, 1}, '{1, 1}};

        randomize_constants(0, 40);

        // rst_tp_n with link 11 ten frames late, links left running
        random_skews(skew, 6);
        skew[11] = 40;
        traffic = TRAFFIC_FULL;
        resync(12'hFFF, skew);
        wait_first_frame();
        wait_frames(30);
        reset_in_traffic(1, 0, 8);

        // Each reset alone and both, at the shortest length and longer
        randomize_constants(0, 40);
        start_traffic(TRAFFIC_FULL, 20);
        wait_frames(10);
        reset_in_traffic(0, 1, 8);
        reset_in_traffic(0, 1, $urandom_range(9, 30));
        randomize_constants(0, 40);
        reset_in_traffic(1, 1, 8);
        reset_in_traffic(1, 0, $urandom_range(9, 30));
        reset_in_traffic(1, 1, $urandom_range(9, 30));

        // Each pclk cycle of a write, under idle traffic so that constants do not move the outputs
        traffic = TRAFFIC_IDLE;
        foreach (kinds[k]) begin
            for (int offset = -3; offset < 24; offset++) begin
                if (!epoch_open) begin
                    random_skews(skew, 10);
                    open_epoch(12'hFFF, skew);
                    wait_first_frame();
                end
                reset_in_transfer(kinds[k][0], kinds[k][1], offset, reached);
                if (!reached)
                    break;
            end
        end

        // Each pclk cycle of a read, from before its setup to after its completion
        for (int offset = -3; offset < 24; offset++) begin
            reset_in_read(offset, reached);
            if (!reached)
                break;
        end
        if (!epoch_open) begin
            random_skews(skew, 10);
            open_epoch(12'hFFF, skew);
            wait_first_frame();
        end
        wait_frames(10);
        check_status(12'h000, 1);
    endtask

    // Under scan_mode the presetn synchronizer is bypassed (Resets; Scan and test). With rst_tp_n held
    // low, an access right after presetn is refused once the slave has left reset and seen rst_tp_n
    // through its synchronizer, so without the two-flop release the refusal comes at least two pclk
    // cycles sooner. scan_mode changes only while both resets and their synchronizers are low.
    task automatic scan_reset_bypass();
        apb_result_t refused [2];
        realtime     released [2];

        for (int mode = 0; mode < 2; mode++) begin
            @(negedge pclk);
            #(pclk_period_ns / 4.0);
            assert_resets(mode == 0, 1);
            #(pclk_period_ns);
            scan_mode = 1'(mode);
            #(7 * pclk_period_ns);
            release_resets(0, 1);
            released[mode] = $realtime;
            apb_call(0, ADDR_ID, '0, '0, 0, 0, refused[mode]);
            if (refused[mode].aborted || !refused[mode].error || refused[mode].rdata != '0)
                fail($sformatf("scan_mode %0d: access after presetn in rst_tp_n: error %0d aborted %0d data %08h", mode,
                               refused[mode].error, refused[mode].aborted, refused[mode].rdata));
        end
        $display("access after presetn in rst_tp_n refused after %0.1f ns, %0.1f ns under scan_mode",
                 refused[0].finish - released[0], refused[1].finish - released[1]);
        if (refused[1].finish - released[1] > 4.0 * pclk_period_ns)
            fail($sformatf("under scan_mode the refusal came %0.1f ns after presetn", refused[1].finish - released[1]));
        if (refused[1].finish - released[1] > refused[0].finish - released[0] - 2.0 * pclk_period_ns)
            fail("scan_mode did not bypass the presetn synchronizer");

        // Back to functional mode through both resets
        @(negedge pclk);
        assert_resets(0, 1);
        #(pclk_period_ns);
        scan_mode = 1'b0;
        #(7 * pclk_period_ns);
        release_resets(1, 1);
        wait_pclk(4);
    endtask

    task automatic test_registers();
        logic [15:0] unmapped [14] = '{16'h0014, 16'h0018, 16'h001C, 16'h0030, 16'h003C, 16'h0100, 16'h0FFC,
                                      16'h1600, 16'h1604, 16'h17F0, 16'h1FFC, 16'h2000, 16'h8000, 16'hFFFC};
        logic [15:0] misaligned [7] = '{16'h0001, 16'h0006, 16'h0013, 16'h0023, 16'h1001, 16'h1002, 16'h15FF};
        logic [3:0]  strobes [6] = '{4'b0000, 4'b0111, 4'b1110, 4'b1000, 4'b0001, 4'b1011};
        logic [31:0] value;
        int          skew [LINKS];
        int          order [$];
        apb_result_t result;

        garbage_when_quiet = 1;

        // Reset values
        check_register(ADDR_ID);
        check_register(ADDR_CONTROL);
        check_register(ADDR_FINISH);
        check_register(ADDR_BIST_CONTROL);
        check_register(ADDR_BIST_STATUS);
        check_register(ADDR_BIST_FAIL_BITS);
        check_register(ADDR_BIST_FAIL_WORD);
        for (int d = 0; d < DEPTHS; d++)
            check_register(ADDR_WINDOW0 + 16'(4*d));
        read_register(ADDR_STATUS, value);
        if (value != '0)
            fail($sformatf("STATUS reads %08h before any link started", value));
        read_register(ADDR_DROPPED, value);
        if (value != '0)
            fail($sformatf("DROPPED reads %08h after reset", value));
        for (int n = 0; n < 48; n++)
            check_register(channel_address($urandom_range(0, TOWERS - 1), $urandom_range(0, 3), $urandom_range(0, 3)));

        // Every channel word, written with its own value and read back in another order
        for (int c = 0; c < CHANNELS; c++)
            for (int w = 0; w < 4; w++) begin
                write_channel(c / 4, c % 4, w, $urandom);
                order.push_back(4*c + w);
            end
        order.shuffle();
        foreach (order[i])
            check_register(channel_address(order[i] / 16, (order[i] / 4) % 4, order[i] % 4));

        // Global registers and their unused bits
        write_register(ADDR_FINISH, 32'hFFFF_FFFF);
        check_register(ADDR_FINISH);
        write_register(ADDR_FINISH, $urandom);
        check_register(ADDR_FINISH);
        for (int d = 0; d < DEPTHS; d++) begin
            write_register(ADDR_WINDOW0 + 16'(4*d), $urandom);
            check_register(ADDR_WINDOW0 + 16'(4*d));
        end
        write_register(ADDR_CONTROL, 32'hFFFE_FFFF);
        check_register(ADDR_CONTROL);

        // Errors: unmapped, misaligned, read-only, strobes
        foreach (unmapped[i]) begin
            write_register(unmapped[i], $urandom, 4'b1111);
            check_register(unmapped[i]);
        end
        foreach (misaligned[i]) begin
            write_register(misaligned[i], $urandom, 4'b1111);
            check_register(misaligned[i]);
            check_register(misaligned[i] & 16'hFFFC);
        end
        write_register(ADDR_ID, $urandom, 4'b1111);
        write_register(ADDR_STATUS, $urandom, 4'b1111);
        write_register(ADDR_DROPPED, $urandom, 4'b1111);
        write_register(ADDR_BIST_STATUS, $urandom, 4'b1111);
        write_register(ADDR_BIST_FAIL_BITS, $urandom, 4'b1111);
        write_register(ADDR_BIST_FAIL_WORD, $urandom, 4'b1111);
        write_register(16'h0050, $urandom, 4'b1111);
        write_register(16'h0042, $urandom, 4'b1111);
        check_register(16'h0050);
        check_register(16'h0041);
        check_register(16'h004E);

        // Every link is taken since reset, so a start is refused and stores nothing
        write_register(ADDR_BIST_CONTROL, 32'hFFFF_FFFF, 4'b1111);
        check_register(ADDR_BIST_CONTROL);
        check_register(ADDR_BIST_STATUS);
        check_register(ADDR_BIST_FAIL_BITS);
        check_register(ADDR_BIST_FAIL_WORD);
        check_register(ADDR_ID);
        foreach (strobes[i]) begin
            logic [15:0] addr = channel_address($urandom_range(0, TOWERS - 1), $urandom_range(0, 3), $urandom_range(0, 3));
            write_register(ADDR_FINISH, $urandom, strobes[i]);
            write_register(addr, $urandom, strobes[i]);
            check_register(ADDR_FINISH);
            check_register(addr);
        end
        check_register(16'h1000);
        check_register(16'h15FC);

        // Each kind of access after two idle cycles, after one, and straight after the PREADY cycle
        for (int idle = 2; idle >= 0; idle--) begin
            logic [15:0] tile = idle == 1 ? ADDR_WINDOW0 + 16'(4 * $urandom_range(0, 3))
                                          : channel_address($urandom_range(0, TOWERS - 1), $urandom_range(0, 3),
                                                            $urandom_range(0, 3));
            back_to_back = idle == 0;
            for (int step = 0; step < 6; step++) begin
                if (idle == 2)
                    wait_pclk(1);
                case (step)
                    0:       write_register(ADDR_FINISH, {16'd0, 16'($urandom)});
                    1:       check_register(ADDR_FINISH);
                    2:       write_register(tile, $urandom);
                    3:       check_register(tile);
                    4:       write_register(unmapped[$urandom_range(0, 13)], $urandom);
                    default: check_register(misaligned[$urandom_range(0, 6)]);
                endcase
            end
        end
        back_to_back = 0;

        // Memory test: a start needs a resync with no link taken, and one with a partial strobe is refused
        random_skews(skew, 12);
        resync(12'h000, skew, 0, 1);
        write_register(ADDR_BIST_CONTROL, 32'hFFFF_FFFE, 4'b0111);
        check_register(ADDR_BIST_CONTROL);
        check_register(ADDR_BIST_STATUS);

        // Each memory test access after two idle cycles, after one, and straight after the PREADY cycle.
        // The first run, with every setting but CHECK, is waited out, and rst_tp_n aborts the others.
        for (int idle = 2; idle >= 0; idle--) begin
            back_to_back = idle == 0;
            for (int step = 0; step < 6; step++) begin
                if (idle == 2)
                    wait_pclk(1);
                case (step)
                    0:       write_register(ADDR_BIST_CONTROL, idle == 2 ? 32'hFFFF_FFFE : $urandom & 32'hFFFF_FFFE);
                    1:       check_register(ADDR_BIST_CONTROL);
                    2:       read_memory_test(ADDR_BIST_STATUS);
                    3:       write_register(ADDR_BIST_CONTROL, $urandom);
                    4:       write_register(ADDR_CONTROL, CONTROL_RESYNC | 32'($urandom_range(0, 4095)));
                    default: read_memory_test(idle == 1 ? ADDR_BIST_FAIL_BITS : ADDR_BIST_FAIL_WORD);
                endcase
            end
            back_to_back = 0;
            check_register(ADDR_CONTROL);
            if (!bist_busy)
                fail("memory test start after a resync with no link not taken");
            if (idle == 2) begin
                poll_memory_test(10);
                check_memory_test_end("every setting but CHECK");
            end else begin
                pulse_resets(1, 0, 8);
                wait_pclk(10);
                check_memory_test_registers();
                random_skews(skew, 12);
                resync(12'h000, skew, 0, 1);
            end
        end

        // Accesses while rst_tp_n holds the clk_tp side
        fork
            pulse_resets(1, 0, 30);
            begin
                wait_pclk(3);
                check_register(ADDR_ID);
                write_register(ADDR_FINISH, 32'h0000_1234, 4'b1111);
                write_register(channel_address(5, 2, WORD_GAIN), 32'h0000_0155, 4'b1111);
                check_register(channel_address(5, 2, WORD_GAIN));
            end
        join
        wait_pclk(10);
        check_register(ADDR_FINISH);
        check_register(channel_address(5, 2, WORD_GAIN));
        check_register(ADDR_CONTROL);

        // A read cut by presetn, then a read in the first cycle after it
        fork
            apb_call(0, ADDR_WINDOW0, '0, '0, 0, 0, result);
            begin
                @(negedge pclk);
                #(pclk_period_ns / 3.0);
                pulse_resets(0, 1, 8);
            end
        join
        check_register(ADDR_WINDOW0);

        scan_reset_bypass();
        check_register(ADDR_ID);
        check_register(ADDR_FINISH);

        // Link enable takes effect at resync; disabled links send whatever they like
        randomize_constants(0, 40);
        traffic = TRAFFIC_FULL;
        random_skews(skew, 12);
        resync(12'hB3D, skew);
        for (int l = 0; l < LINKS; l++)
            if (!epoch_enable[l]) begin
                link_start[l] += $urandom_range(0, 3);
                inject_fault(l, FAULT_SPURIOUS, 4 * $urandom_range(2, 8) + 1);
            end
        wait_first_frame();
        wait_frames(30);
        check_status(12'h000, 1);
        write_register(ADDR_CONTROL, 32'h0000_0FFF);
        wait_frames(20);
        check_status(12'h000, 1);
        random_skews(skew, 12);
        resync(12'h7F1, skew);
        wait_first_frame();
        wait_frames(30);
        check_status(12'h000, 1);
        start_traffic(TRAFFIC_FULL, 12);
        wait_frames(20);
        check_status(12'h000, 1);

        // New enable and RESYNC in one CONTROL write: only links 0 and 1 start
        random_skews(skew, 12);
        resync(12'h003, skew, 0, 1);
        wait_first_frame();
        wait_frames(30);
        check_status(12'h000, 1);
        check_register(ADDR_CONTROL);
    endtask

    // Memory test

    task automatic read_memory_test(logic [15:0] addr);
        apb_result_t result;
        apb_call(0, addr, '0, '0, 1, 0, result);
        check_memory_test_read(addr, result);
    endtask

    task automatic check_memory_test_registers();
        read_memory_test(ADDR_BIST_STATUS);
        read_memory_test(ADDR_BIST_FAIL_BITS);
        read_memory_test(ADDR_BIST_FAIL_WORD);
        check_register(ADDR_BIST_CONTROL);
    endtask

    // The PSLVERR of the start is checked against the rules as the bench follows them; `taken` is what
    // the caller set up
    task automatic start_memory_test(logic [31:0] settings, bit taken);
        if (memory_test_refuses(1, ADDR_BIST_CONTROL, settings) == taken)
            fail($sformatf("start of %08h meant to be %s, but after the steps before it busy is %0d and %s %03h",
                           settings, taken ? "taken" : "refused", bist_busy, "links taken", links_taken));
        write_register(ADDR_BIST_CONTROL, settings);
        check_register(ADDR_BIST_CONTROL);
    endtask

    // Reads BIST_STATUS with setup phases every `pitch` pclk cycles from PREADY of the start, each read
    // checked against the run, until DONE, or with `stop_after` until that many clk_tp cycles after
    // PREADY. With `words` each status read is followed by reads of the failing bits and word.
    task automatic poll_memory_test(int pitch, longint stop_after = 0, bit words = 0);
        apb_result_t result;
        longint      target;
        longint      deadline = bist_start.ready_edge + 2 * BIST_RUN_CYCLES * 6666 / 20000;

        while (bist_busy) begin
            @(negedge pclk);
            target = bist_start.ready_edge + pitch * ((pclk_edge + pitch - bist_start.ready_edge) / pitch);
            while (pclk_edge < target - 1)
                @(negedge pclk);
            apb_call(0, ADDR_BIST_STATUS, '0, '0, 1, 0, result);
            check_memory_test_read(ADDR_BIST_STATUS, result);
            if (words) begin
                read_memory_test(ADDR_BIST_FAIL_BITS);
                read_memory_test(ADDR_BIST_FAIL_WORD);
            end
            if (result.rdata[1] === 1'b1 && bist_done_cycles < 0)
                bist_done_cycles = int'(tp_edges(result.finish - pclk_period_ns / 2.0) - tp_edges(bist_start_ready));
            if (result.rdata[1] === 1'b1) begin
                bist_busy = 0;
            end else if (pclk_edge > deadline) begin
                fail($sformatf("memory test: no DONE %0d clk_tp cycles after PREADY of the start",
                               tp_edges($realtime) - tp_edges(bist_start_ready)));
                bist_busy = 0;
            end else if (stop_after > 0 && tp_edges($realtime) - tp_edges(bist_start_ready) >= stop_after) begin
                return;
            end
        end
    endtask

    task automatic check_memory_test_end(string label);
        apb_result_t status;
        apb_result_t bits;
        apb_result_t word;

        apb_call(0, ADDR_BIST_STATUS, '0, '0, 1, 0, status);
        check_memory_test_read(ADDR_BIST_STATUS, status);
        apb_call(0, ADDR_BIST_FAIL_BITS, '0, '0, 1, 0, bits);
        check_memory_test_read(ADDR_BIST_FAIL_BITS, bits);
        apb_call(0, ADDR_BIST_FAIL_WORD, '0, '0, 1, 0, word);
        check_memory_test_read(ADDR_BIST_FAIL_WORD, word);
        check_register(ADDR_BIST_CONTROL);
        if (!bist_seen_busy)
            fail($sformatf("%s: no status read showed BUSY", label));
        // Polls with the failing words come about every 90 clk_tp cycles, so a fail late in element 5 may
        // show only with DONE
        if (bist_first_operation >= 0 && bist_first_operation + BIST_FLAG_DELAY + 200 < BIST_RUN_CYCLES
            && !bist_seen_failed)
            fail($sformatf("%s: no status read during the run showed the fail", label));
        $display("memory test, %s: BIST_CONTROL %08h, BIST_STATUS %08h, BIST_FAIL_BITS %08h, BIST_FAIL_WORD %08h%s",
                 label, bist_settings, status.rdata, bits.rdata, word.rdata,
                 $sformatf(", DONE seen %0d clk_tp cycles after PREADY of the start", bist_done_cycles));
    endtask

    // One self-check run from start to DONE, optionally with presetn pulsed in the middle
    task automatic memory_test_case(string label, logic [31:0] settings, bit presetn_in_run = 0);
        start_memory_test(settings | ($urandom & 32'h8CE0_0000), 1);
        if (presetn_in_run) begin
            poll_memory_test(30, $urandom_range(1500, 4000), 1);
            pulse_resets(0, 1, 8);
        end
        poll_memory_test(30, 0, 1);
        check_memory_test_end(label);
    endtask

    // A start withdrawn by presetn `offset` pclk cycles into its access is performed if clk_tp had taken
    // it. The status after presetn tells which, and the settings read back and the run must agree. The
    // run's start edge then lies before the release of presetn.
    task automatic withdrawn_start(int offset, logic [31:0] settings);
        apb_result_t result;
        apb_result_t status;
        bit          performed;

        fork
            apb_call(1, ADDR_BIST_CONTROL, settings, 4'b1111, 0, 0, result);
            begin
                wait (apb_psel);
                repeat (offset) @(negedge pclk);
                #(pclk_period_ns * $urandom_range(10, 90) / 100.0);
                pulse_resets(0, 1, 8);
            end
        join
        if (!result.aborted)
            fail($sformatf("start withdrawn by presetn in cycle %0d of its access: not cut, error %0d", offset,
                           result.error));
        wait_pclk(8);

        apb_call(0, ADDR_BIST_STATUS, '0, '0, 1, 0, status);
        performed = status.rdata[0] === 1'b1;
        if (performed) begin
            register_write(cfg_model, ADDR_BIST_CONTROL, settings);
            begin_memory_test(settings, result, presetn_rise_edge, presetn_rise_time);
        end
        check_memory_test_read(ADDR_BIST_STATUS, status);
        check_register(ADDR_BIST_CONTROL);
        $display("memory test start withdrawn by presetn in cycle %0d of its access: %s", offset,
                 performed ? "performed" : "not performed");
        if (performed) begin
            poll_memory_test(30, 0, 1);
            check_memory_test_end($sformatf("start withdrawn in cycle %0d", offset));
        end
    endtask

    task automatic test_bist();
        int          skew [LINKS];
        int          early;
        int          late;
        int          frame;
        logic [31:0] settings;

        randomize_constants(0, 40);
        traffic = TRAFFIC_FULL;

        // Power-on state: LINK_ENABLE is 0xFFF and every link is taken, before the links start and while
        // they run
        start_memory_test(32'h0000_0001, 0);
        check_memory_test_registers();
        random_skews(skew, 12);
        open_epoch(12'hFFF, skew);
        wait_first_frame();
        wait_frames(20);
        start_memory_test(self_check($urandom_range(0, LINKS - 1), 0, 0, 1, 1, 1), 0);
        wait_frames(20);
        check_status(12'h000, 1);
        check_memory_test_registers();

        // LINK_ENABLE written 0 without a resync leaves every link taken
        write_register(ADDR_CONTROL, 32'h0000_0000);
        wait_frames(10);
        start_memory_test(32'h0000_0000, 0);
        wait_frames(20);
        check_status(12'h000, 1);
        check_register(ADDR_CONTROL);
        check_memory_test_registers();

        // The only link taken at the last common start is lost, and still counts as taken
        random_skews(skew, 2);
        resync(12'h010, skew);
        wait_first_frame();
        wait_frames(12);
        frame = link_word[4] / 4 + 2;
        inject_fault(4, FAULT_STOP, 4*frame + 2);
        stop_frame = frame - 1;
        while (fault_cycle[4] == NEVER)
            wait_cycles(1);
        wait_cycles(40);
        if (!output_stopped) begin
            fail("output did not stop after the only enabled link was lost");
            output_stopped = 1;
        end
        check_status(12'h010, 0);
        start_memory_test(32'h0000_0000, 0);
        check_memory_test_registers();

        // CONTROL 0 with RESYNC in one write, then a start on good memories with random settings but CHECK
        random_skews(skew, 12);
        resync(12'h000, skew, 0, 1);
        wait_cycles(60);
        check_status(12'h000, 0);
        settings = $urandom & 32'hFFFF_FFFE;
        start_memory_test(settings, 1);

        // During the run a second start and a resync are refused, and a CONTROL write without RESYNC is taken
        poll_memory_test(10, 300);
        start_memory_test(32'h0300_000F, 0);
        write_register(ADDR_CONTROL, CONTROL_RESYNC | 32'h0000_0FFF);
        check_register(ADDR_CONTROL);
        write_register(ADDR_CONTROL, 32'h0000_0A5A);
        check_register(ADDR_CONTROL);
        check_status(12'h000, 0);
        poll_memory_test(10);
        check_memory_test_end("good memories");

        // The figure runs from PREADY of the start to PREADY of the first read that shows DONE, with reads
        // set up every 10 pclk cycles, so it exceeds the time to DONE by one read and up to one pitch
        $display("bist_cycles: from PREADY of the start to PREADY of the first status read with DONE, 10 pclk pitch");
        $display("FIGURE bist_cycles %0d", bist_done_cycles);
        if (bist_done_cycles < 0)
            fail("memory test on good memories: DONE never seen");

        // Self-check of one SRAM at one address, in the solid background, then in the checkerboard only
        memory_test_case("solid, first address",
                         self_check($urandom_range(0, LINKS - 1), 0, $urandom_range(0, 31), 0, 1, 0));
        memory_test_case("solid, middle address, presetn in the run",
                         self_check($urandom_range(0, LINKS - 1), 128, 0, 1, 1, 0), 1);
        memory_test_case("checkerboard, last address",
                         self_check($urandom_range(0, LINKS - 1), 255, $urandom_range(0, 31), 0, 0, 1));
        memory_test_case("checkerboard, middle address",
                         self_check($urandom_range(0, LINKS - 1), 128, $urandom_range(0, 31), 1, 0, 1));
        memory_test_case("every SRAM, both backgrounds",
                         self_check($urandom_range(0, 15), $urandom_range(0, 255), $urandom_range(0, 31), 0, 1, 1, 1));
        memory_test_case("every address of one SRAM, checkerboard",
                         self_check($urandom_range(0, LINKS - 1), $urandom_range(0, 255), $urandom_range(0, 31),
                                    0, 0, 1, 0, 1));
        memory_test_case("SRAM number above 11, every address",
                         self_check($urandom_range(LINKS, 15), $urandom_range(0, 255), 0, 1, 1, 1, 0, 1));

        // CHECK_ELEMENT: the record's element, the counting direction and the words read as 1
        memory_test_case("solid, element 4, one address",
                         self_check($urandom_range(0, LINKS - 1), $urandom_range(0, 255), $urandom_range(0, 31),
                                    0, 1, 0, 0, 0, 4));
        memory_test_case("checkerboard, element 3, every address",
                         self_check($urandom_range(0, LINKS - 1), 0, 0, 1, 0, 1, 0, 1, 3));
        memory_test_case("every SRAM, both backgrounds, element 2, one address",
                         self_check(0, $urandom_range(0, 255), $urandom_range(0, 31), 0, 1, 1, 1, 0, 2));
        memory_test_case("checkerboard, element 5, one address",
                         self_check($urandom_range(0, LINKS - 1), $urandom_range(0, 255), 0, 1, 0, 1, 0, 0, 5));
        memory_test_case("element 6 or 7 selects none",
                         self_check($urandom_range(0, LINKS - 1), 0, 0, 1, 1, 1, 1, 1, $urandom_range(6, 7)));
        memory_test_case("no background selected",
                         self_check($urandom_range(0, LINKS - 1), 0, 0, 1, 0, 0, 1, 1));

        // Starts withdrawn by presetn at each cycle of the access
        for (int offset = 0; offset < 4; offset++)
            withdrawn_start(offset, self_check($urandom_range(0, LINKS - 1), $urandom_range(0, 255),
                                               $urandom_range(0, 31), 0, 1, 1, 0, 0, $urandom_range(0, 5)));

        // Traffic after a run needs a resync with the links enabled, and is exact at a lead of 256 cycles
        early = $urandom_range(0, LINKS - 1);
        late = (early + $urandom_range(1, LINKS - 1)) % LINKS;
        random_skews(skew, 1);
        skew[early] = 0;
        skew[late] = 256;
        resync(12'hFFF, skew);
        wait_first_frame(256 + 700);
        wait_frames(100);
        check_status(12'h000, 1);
        start_traffic(TRAFFIC_FULL, 12);
        wait_frames(60);
        check_status(12'h000, 1);

        // rst_tp_n in the middle of a run clears it, and the links start again as after any reset
        random_skews(skew, 12);
        resync(12'h000, skew, 0, 1);
        start_memory_test(self_check($urandom_range(0, LINKS - 1), 0, $urandom_range(0, 31), 0, 1, 1), 1);
        poll_memory_test(10, $urandom_range(1000, 4000));
        if (!bist_seen_failed)
            fail("memory test before the abort: the fail at address 0 was not seen");
        wait_cycles($urandom_range(1, 40));
        #(clk_period_ns * $urandom_range(5, 95) / 100.0);
        pulse_resets(1, 0, 8);
        wait_pclk(10);
        check_memory_test_registers();
        start_memory_test(32'h0000_0000, 0);
        random_skews(skew, 30);
        open_epoch(12'hFFF, skew);
        wait_first_frame();
        wait_frames(60);
        check_status(12'h000, 1);
        check_memory_test_registers();
    endtask

    // Codes by the leading-one position of their charge
    function automatic void index_codes();
        for (int code = 1; code < 256; code++) begin
            int position = leading_one(linearize(8'(code)));
            position_codes[position][position_count[position]] = 8'(code);
            position_count[position]++;
        end
    endfunction

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));

        if (tpg_model_check_pkg::check_model() != 0)
            fail("reference model fails its own cases");
        index_codes();

        cfg_model = default_config();
        apb_idle();
        for (int l = 0; l < LINKS; l++) begin
            link_start[l]  = -1;
            false_start[l] = -1;
        end
        link_data  = '0;
        link_valid = '0;
        link_frame = '0;

        // Both resets at the shortest length from whatever state the design starts in. They
        // start released for a few cycles so that the synchronizers give a falling edge to every
        // flop, including those behind closed clock gates.
        #(4 * pclk_period_ns);
        assert_resets(1, 1);
        cut_allowed = 1;
        #(8 * pclk_period_ns);
        release_resets(1, 1);
        checks_enabled = 1;
        wait_pclk(4);

        case (test_name)
            "workload":  test_workload();
            "idle":      test_idle();
            "partial":   test_partial();
            "skew":      test_skew();
            "loss":      test_loss();
            "lead":      test_lead();
            "lanes":     test_lanes();
            "resets":    test_resets();
            "registers": test_registers();
            "bist":      test_bist();
            default:     fail($sformatf("unknown test %s", test_name));
        endcase

        wait_cycles(40);
        report_wait_states();
        finish_run();
    end

endmodule
