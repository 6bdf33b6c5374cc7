// Directed cases of the top's arrival compare, from the west ports through the SRAM writes to the streams
`timescale 1ns / 1ps

module tpg_suppress_tb;

    import tpg_model_pkg::*;

    localparam int NEVER          = 32'h7FFF_FFFF;
    localparam int WORD0_LATENCY  = 18;
    localparam int LATENCY_BOUND  = 24;
    localparam int HELD_MOST      = 2;
    localparam int WRITE_DELAY    = 1;
    localparam int LOSS_SETTLE    = 24;
    localparam int APB_WAITS_MOST = 40;
    localparam int HOLD_DRAIN     = 6;

    // Stream word fields that stay defined while a write leaves a tower's value open
    localparam logic [31:0] FORM_MASK = 32'hFF78_0000;

    typedef enum int {
        TRAFFIC_IDLE,
        TRAFFIC_TABLE,
        TRAFFIC_MIXED,
        TRAFFIC_NEAR_DEFAULT
    } traffic_t;

    typedef enum int {
        FAULT_NONE,
        FAULT_GAP,
        FAULT_MISSING,
        FAULT_SPURIOUS
    } fault_t;

    typedef struct {
        int          word;
        logic [31:0] data;
        longint      cycle;
    } sent_t;

    typedef struct {
        longint     from;
        logic [7:0] code;
    } threshold_step_t;

    // A tower word checked before its write completed, judged once the completion is known
    typedef struct {
        int          window;
        longint      frame;
        longint      word3;
        int          tower;
        logic [31:0] observed;
        logic [31:0] expected;
    } held_check_t;

    typedef struct {
        int     id;
        string  label;
        int     tower;
        bit     all_towers;
        bit     lowered;
        bit     must_close;
        bit     ready;
        bit     withdrawn;
        longint ready_cycle;
        longint arrival_frame;
        int     frames_after;
        int     differing;
        int     differing_alone;
    } window_t;

    // Clocks

    real    clk_period_ns  = 6.666;
    real    pclk_period_ns = 20.0;
    real    pclk_phase_ns  = 4.37;
    real    watchdog_us    = 400.0;
    int     errors_shown   = 8;
    logic   clk_tp   = 1'b0;
    logic   pclk     = 1'b0;
    logic   rst_tp_n = 1'b1;
    logic   presetn  = 1'b1;
    longint cycle    = 0;

    initial begin
        void'($value$plusargs("pclk_phase_ns=%f", pclk_phase_ns));
        forever #(clk_period_ns / 2.0) clk_tp = ~clk_tp;
    end

    initial begin
        #(pclk_phase_ns);
        forever #(pclk_period_ns / 2.0) pclk = ~pclk;
    end

    always @(posedge clk_tp)
        cycle <= cycle + 1;

    // Design

    logic [383:0] link_data  = '0;
    logic [11:0]  link_valid = '0;
    logic [11:0]  link_frame = '0;
    logic [191:0] stream_data;
    logic [5:0]   stream_valid;
    logic [5:0]   stream_frame;
    logic         apb_psel    = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite  = 1'b0;
    logic [15:0]  apb_paddr   = '0;
    logic [31:0]  apb_pwdata  = '0;
    logic [3:0]   apb_pstrb   = '0;
    logic [2:0]   apb_pprot   = '0;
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

    // Probes inside the links

    wire        probe_write [LINKS];
    wire [31:0] probe_write_data [LINKS];
    wire [7:0]  probe_write_address [LINKS];
    wire        probe_input_gate [LINKS][2];
    wire        probe_hold_first_gate [LINKS][2];
    wire        probe_hold_second_gate [LINKS][2];
    wire        probe_link_gate [LINKS];
    wire        probe_channel_gate [LINKS][8];
    wire [7:0]  probe_threshold [LINKS][8];
    wire        probe_bus_write = dut.cfg_write;

    for (genvar i = 0; i < LINKS; i++) begin : g_probe
        assign probe_write[i]         = dut.u_align.g_link[i].u_link.write_now;
        assign probe_write_data[i]    = dut.u_align.g_link[i].u_link.write_data;
        assign probe_write_address[i] = dut.u_align.g_link[i].u_link.write_address;
        assign probe_link_gate[i]     = dut.u_align.g_link[i].u_link.u_threshold_gate.enable;

        for (genvar k = 0; k < 2; k++) begin : g_half
            assign probe_input_gate[i][k]       = dut.u_align.g_link[i].u_link.g_input[k].u_input_gate.enable;
            assign probe_hold_first_gate[i][k]  = dut.u_align.g_link[i].u_link.g_hold[k].u_hold_first_gate.enable;
            assign probe_hold_second_gate[i][k] = dut.u_align.g_link[i].u_link.g_hold[k].u_hold_second_gate.enable;
        end

        for (genvar c = 0; c < 8; c++) begin : g_channel
            assign probe_channel_gate[i][c] = dut.u_align.g_link[i].u_link.g_channel[c].u_threshold_gate.enable;
            assign probe_threshold[i][c]    = dut.u_align.g_link[i].u_link.threshold[c];
        end
    end

    // Cases and reporting

    string case_names [$];
    int    case_errors [$];
    int    case_checks [$];
    string case_first [$];
    int    current = -1;
    bit    finished;

    function automatic void begin_case(string name);
        case_names.push_back(name);
        case_errors.push_back(0);
        case_checks.push_back(0);
        case_first.push_back("");
        current = case_names.size() - 1;
    endfunction

    function automatic void fail(string message);
        string line;
        if (finished || current < 0)
            return;
        line = $sformatf("case %s cycle %0d: %s", case_names[current], cycle, message);
        if (case_first[current] == "")
            case_first[current] = line;
        case_errors[current]++;
        if (case_errors[current] <= errors_shown)
            $display("ERROR %s", line);
    endfunction

    function automatic void count_check();
        if (current >= 0)
            case_checks[current]++;
    endfunction

    function automatic void end_case();
        string name = case_names[current];
        $display("figures %s: %0d checks, %0d errors, up to cycle %0d", name, case_checks[current],
                 case_errors[current], cycle);
        if (case_errors[current] > 0)
            $display("case %s: FAIL (%0d errors; first: %s)", name, case_errors[current], case_first[current]);
        else if (case_checks[current] == 0)
            $display("case %s: FAIL (nothing was checked)", name);
        else
            $display("case %s: pass", name);
    endfunction

    function automatic void finish_run(string reason);
        bit failed = 0;
        if (finished)
            return;
        if (reason != "") begin
            fail(reason);
            end_case();
        end
        finished = 1;
        for (int index = 0; index < case_names.size(); index++)
            if (case_errors[index] > 0 || case_checks[index] == 0)
                failed = 1;
        if (reason != "" || failed) begin
            // The error sets the exit code, and the fail line still comes last
            $error("suppression cases failed");
            $display("SUPPRESS FAIL");
        end else begin
            $display("SUPPRESS PASS");
        end
        $finish;
    endfunction

    initial begin
        void'($value$plusargs("watchdog_us=%f", watchdog_us));
        void'($value$plusargs("errors_shown=%d", errors_shown));
        #(watchdog_us * 1000.0);
        finish_run("watchdog expired");
    end

    // Configuration as the bench holds it

    config_t         cfg_model;
    threshold_step_t threshold_steps [CHANNELS][$];

    // Threshold of the top's copy for a word on the west ports in cycle `at`
    function automatic logic [7:0] threshold_at(int channel, longint at);
        for (int index = threshold_steps[channel].size() - 1; index >= 0; index--)
            if (threshold_steps[channel][index].from <= at)
                return threshold_steps[channel][index].code;
        return GAIN_RESET[23:16];
    endfunction

    function automatic int channel_of_link(int link, int half, int depth);
        return 4 * (2 * link + half) + depth;
    endfunction

    // Link traffic

    traffic_t   traffic = TRAFFIC_IDLE;
    int         hit_percent = 40;
    int         table_step [CHANNELS];
    bit         focus [CHANNELS];
    logic [7:0] focus_low [CHANNELS];
    logic [7:0] focus_high [CHANNELS];
    bit         noise_valid;

    function automatic logic [7:0] code_at_most(logic [7:0] threshold);
        if ($urandom_range(0, 2) == 0)
            return threshold;
        return 8'($urandom_range(0, int'(threshold)));
    endfunction

    function automatic logic [7:0] code_above(logic [7:0] threshold);
        if (threshold == 8'hFF)
            return 8'hFF;
        return 8'($urandom_range(int'(threshold) + 1, 255));
    endfunction

    // Every channel steps through the edge codes and the codes beside its threshold
    function automatic logic [7:0] table_code(int channel, logic [7:0] threshold);
        int step = table_step[channel] % 10;
        table_step[channel]++;
        case (step)
            0:       return 8'd0;
            1:       return 8'd1;
            2:       return 8'd254;
            3:       return 8'd255;
            4:       return threshold;
            5:       return threshold == 8'hFF ? 8'hFF : threshold + 8'd1;
            6:       return threshold == 8'h00 ? 8'h00 : threshold - 8'd1;
            7:       return code_above(threshold);
            8:       return code_at_most(threshold);
            default: return 8'($urandom);
        endcase
    endfunction

    // Mostly codes that the old and the new threshold judge apart
    function automatic logic [7:0] focus_code(int channel);
        int pick = $urandom_range(0, 99);
        if (pick < 70 || (pick < 85 && focus_high[channel] == 8'hFF))
            return 8'($urandom_range(int'(focus_low[channel]) + 1, int'(focus_high[channel])));
        if (pick < 85)
            return 8'($urandom_range(int'(focus_high[channel]) + 1, 255));
        return 8'($urandom_range(0, int'(focus_low[channel])));
    endfunction

    function automatic logic [15:0] make_sample(int channel);
        logic [7:0] threshold = cfg_model.channel[channel][WORD_GAIN][23:16];
        logic [7:0] code;
        logic [1:0] capid = 2'($urandom_range(0, 3));
        logic [5:0] tdc = 6'($urandom_range(1, 63));

        if (focus[channel]) begin
            code = focus_code(channel);
            tdc = 6'($urandom_range(1, 20));
        end else begin
            case (traffic)
                TRAFFIC_TABLE:        code = table_code(channel, threshold);
                TRAFFIC_MIXED:        code = $urandom_range(0, 99) < hit_percent ? code_above(threshold)
                                                                                 : code_at_most(threshold);
                TRAFFIC_NEAR_DEFAULT: code = 8'($urandom_range(4, 10));
                default:              code = code_at_most(threshold);
            endcase
        end
        return {capid, tdc, code};
    endfunction

    function automatic logic [31:0] make_word(int link, int depth);
        return {make_sample(channel_of_link(link, 1, depth)), make_sample(channel_of_link(link, 0, depth))};
    endfunction

    // Epochs: each common start begins one

    int          epoch_id;
    bit          epoch_open;
    bit          epoch_enable [LINKS];
    bit          epoch_never [LINKS];
    longint      link_start [LINKS];
    bit          link_continuous [LINKS];
    int          word_count [LINKS];
    int          free_count [LINKS];
    fault_t      fault_kind [LINKS];
    int          fault_word [LINKS];
    int          fault_length [LINKS];
    longint      fault_cycle [LINKS];
    logic [31:0] sent_data [LINKS][$];
    sent_t       expect_write [LINKS][$];
    int          hold_expected [LINKS];
    int          last_delay [LINKS];
    bit          epoch_lag_loss;
    longint      latest_start;
    longint      hold_idle_from;
    bit          overdue_on;

    string       epoch_label;
    int          port_epoch;
    string       plan_label;
    bit          plan_irregular;
    int          plan_offset [LINKS];
    logic [11:0] plan_enable = 12'hFFF;
    bit          plan_never [LINKS];

    // Ports as driven in the current cycle, and the depth that the design should count for them
    bit          port_valid [LINKS];
    logic [31:0] port_data [LINKS];
    int          port_depth [LINKS];
    int          arrival_depth [LINKS];

    function automatic int held_words(longint lead);
        return lead >= 256 ? 2 : lead == 255 ? 1 : 0;
    endfunction

    function automatic void drive_links();
        logic [383:0] data  = '0;
        logic [11:0]  valid = '0;
        logic [11:0]  frame = '0;

        port_epoch = epoch_id;
        for (int l = 0; l < LINKS; l++) begin
            logic [31:0] word   = $urandom;
            bit          on     = 0;
            bit          marker = 1'($urandom);

            if (noise_valid) begin
                on = 1;
            end else if (link_start[l] != NEVER && cycle >= link_start[l]) begin
                int w = word_count[l];
                on = 1;
                marker = w % 4 == 0;
                case (fault_kind[l])
                    FAULT_GAP:      if (w >= fault_word[l] && w < fault_word[l] + fault_length[l]) on = 0;
                    FAULT_MISSING:  if (w == fault_word[l]) marker = 0;
                    FAULT_SPURIOUS: if (w == fault_word[l]) marker = 1;
                    default: ;
                endcase
                if (fault_kind[l] != FAULT_NONE && w == fault_word[l])
                    fault_cycle[l] = cycle;

                // A disabled link may break every rule, and only its depth count is seen
                if (!epoch_enable[l] && plan_irregular) begin
                    on = $urandom_range(0, 9) != 0;
                    if ($urandom_range(0, 9) == 0)
                        marker = !marker;
                end
                if (on)
                    word = make_word(l, w % 4);
                sent_data[l].push_back(on ? word : '0);
                if (epoch_enable[l] && w < fault_word[l])
                    expect_write[l].push_back('{w, word, cycle});
                word_count[l]++;
            end else if (link_continuous[l]) begin
                on = 1;
                marker = free_count[l] % 4 == 0;
                word = make_word(l, free_count[l] % 4);
                free_count[l]++;
            end

            port_valid[l] = on;
            port_data[l]  = word;
            port_depth[l] = rst_tp_n ? arrival_depth[l] : 0;
            if (!rst_tp_n || !on)
                arrival_depth[l] = 0;
            else if (marker)
                arrival_depth[l] = 1;
            else
                arrival_depth[l] = (arrival_depth[l] + 1) % 4;

            valid[l] = on;
            frame[l] = marker;
            data[32*l +: 32] = word;
        end
        link_data  = data;
        link_valid = valid;
        link_frame = frame;
    endfunction

    // Configuration bus: the cycle in which each tile write reaches the tiles

    bit          bus_pending;
    bit          bus_seen;
    longint      bus_cycle;
    logic [15:0] bus_addr;
    logic [31:0] bus_data;
    event        bus_event;
    bit          gain_now;
    int          gain_link;
    int          gain_channel;

    // The top's copy takes the write at the edge that loads the bus register, one cycle before the
    // tiles see it, and judges a word on the west ports in that cycle with the new value
    function automatic void note_bus();
        gain_now = 0;
        if (scan_en || !rst_tp_n || probe_bus_write !== 1'b1)
            return;
        if (!bus_pending || bus_seen) begin
            fail("tile write on the configuration bus with no tile access open");
            return;
        end
        bus_seen  = 1;
        bus_cycle = cycle;
        if (is_channel_address(bus_addr) && bus_addr[3:2] == 2'(WORD_GAIN)) begin
            int channel = channel_of(bus_addr);
            threshold_steps[channel].push_back('{cycle, bus_data[23:16]});
            gain_now     = 1;
            gain_link    = channel / 8;
            gain_channel = channel % 8;
        end
        -> bus_event;
    endfunction

    // SRAM writes, paired in order with the words that the links sent

    bit     coverage_on;
    int     coverage [5][6];
    int     boundary_old;
    int     boundary_new;
    int     probe_channel = -1;
    int     probe_code_checks [256];
    logic   written_nonzero [LINKS][2];
    int     held_zero_after_hit [LINKS][2];

    function automatic int threshold_class(logic [7:0] threshold);
        case (threshold)
            8'd0:    return 0;
            8'd1:    return 1;
            8'd254:  return 2;
            8'd255:  return 3;
            default: return 4;
        endcase
    endfunction

    function automatic bit judged_apart(logic [7:0] code, logic [7:0] a, logic [7:0] b);
        return (code > a) != (code > b);
    endfunction

    function automatic void note_sample(int channel, logic [7:0] code, longint at, logic [7:0] threshold);
        int index;
        if (coverage_on) begin
            int row = threshold_class(threshold);
            if (code == 8'd0)   coverage[row][0]++;
            if (code == 8'd1)   coverage[row][1]++;
            if (code == 8'd254) coverage[row][2]++;
            if (code == 8'd255) coverage[row][3]++;
            if (code == threshold) coverage[row][4]++;
            if (threshold != 8'hFF && code == threshold + 8'd1) coverage[row][5]++;
        end
        if (channel == probe_channel)
            probe_code_checks[code]++;

        // Words on either side of a write's first judged cycle
        index = -1;
        for (int step = threshold_steps[channel].size() - 1; step >= 0; step--)
            if (threshold_steps[channel][step].from <= at) begin
                index = step;
                break;
            end
        if (index > 0 && threshold_steps[channel][index].from == at
            && judged_apart(code, threshold_steps[channel][index - 1].code, threshold_steps[channel][index].code))
            boundary_new++;
        if (index >= 0 && index + 1 < threshold_steps[channel].size() && threshold_steps[channel][index + 1].from == at + 1
            && judged_apart(code, threshold_steps[channel][index].code, threshold_steps[channel][index + 1].code))
            boundary_old++;
    endfunction

    function automatic void check_sram_writes();
        for (int l = 0; l < LINKS; l++) begin
            sent_t       item;
            logic [31:0] expected;
            logic [7:0]  address;
            int          depth;
            int          delay;

            if (probe_write[l] !== 1'b1)
                continue;
            if (expect_write[l].size() == 0) begin
                fail($sformatf("link %0d: SRAM write of %08h at address %02h with no sent word left to pair",
                               l, probe_write_data[l], probe_write_address[l]));
                continue;
            end
            item = expect_write[l].pop_front();
            depth = item.word % 4;
            address = {2'(depth), 6'(item.word / 4)};
            for (int k = 0; k < 2; k++) begin
                int          channel = channel_of_link(l, k, depth);
                logic [15:0] sample = item.data[16*k +: 16];
                logic [7:0]  threshold = threshold_at(channel, item.cycle);
                expected[16*k +: 16] = sample[7:0] > threshold ? sample : 16'd0;
                note_sample(channel, sample[7:0], item.cycle, threshold);
                if (probe_write_data[l][16*k +: 16] !== expected[16*k +: 16])
                    fail($sformatf({"link %0d sample %0d: word %0d (depth %0d) from the ports in cycle %0d, ",
                                    "code %0d against threshold %0d, written as %04h, expected %04h ",
                                    "(copy holds %0d)"}, l, k, item.word, depth, item.cycle, sample[7:0], threshold,
                                   probe_write_data[l][16*k +: 16], expected[16*k +: 16],
                                   probe_threshold[l][4*k + depth]));
                if (cycle - item.cycle > WRITE_DELAY && written_nonzero[l][k] && expected[16*k +: 8] == 8'd0)
                    held_zero_after_hit[l][k]++;
                written_nonzero[l][k] = expected[16*k +: 8] != 8'd0;
            end
            if (probe_write_address[l] !== address)
                fail($sformatf("link %0d: word %0d written at address %02h, expected %02h", l, item.word,
                               probe_write_address[l], address));
            delay = int'(cycle - item.cycle);
            if (delay < WRITE_DELAY || delay > WRITE_DELAY + hold_expected[l])
                fail($sformatf("link %0d: word %0d from cycle %0d written %0d cycles later, expected %0d to %0d",
                               l, item.word, item.cycle, delay, WRITE_DELAY, WRITE_DELAY + hold_expected[l]));
            last_delay[l] = delay;
            count_check();
        end

        // A good word of a running link is written within its holding delay
        if (!overdue_on)
            return;
        for (int l = 0; l < LINKS; l++) begin
            if (expect_write[l].size() == 0 || fault_cycle[l] != NEVER)
                continue;
            if (cycle - expect_write[l][0].cycle > WRITE_DELAY + hold_expected[l]) begin
                fail($sformatf("link %0d: word %0d from cycle %0d not written", l, expect_write[l][0].word,
                               expect_write[l][0].cycle));
                void'(expect_write[l].pop_front());
            end
        end
    endfunction

    // At the end of a run without losses every link writes with the delay of the words it holds
    function automatic void check_steady_delays(string label);
        string delays = "";
        for (int l = 0; l < LINKS; l++) begin
            delays = {delays, $sformatf(" %0d", last_delay[l])};
            if (!epoch_enable[l] || epoch_never[l] || fault_cycle[l] != NEVER || epoch_lag_loss)
                continue;
            if (last_delay[l] != WRITE_DELAY + hold_expected[l])
                fail($sformatf("link %0d: steady write delay %0d cycles at %s, expected %0d", l, last_delay[l], label,
                               WRITE_DELAY + hold_expected[l]));
            count_check();
        end
        $display("figures %s: write enable this many cycles after the word was on the ports, links 0 to 11:%s",
                 label, delays);
    endfunction

    // Clock gates

    bit     gates_on;
    bit     hold_checks;
    bit     hold_idle_rule;
    int     hits_since_reset [LINKS][2];
    longint last_hit_cycle [LINKS][2];
    int     last_hit_epoch [LINKS][2];
    bit     epoch_clean [LINKS][2];
    int     hold_opens [LINKS][2][2];
    int     hold_idle_open [LINKS][2][2];
    int     hold_idle_epoch [LINKS][2][2];
    int     hold_closed_epoch [LINKS][2][2];
    bit     previous_link_gate [LINKS];
    bit     previous_channel_gate [LINKS][8];
    bit     previous_known;
    int     threshold_gate_opens [LINKS][8];

    function automatic void check_gates();
        for (int l = 0; l < LINKS; l++)
            for (int k = 0; k < 2; k++) begin
                int         channel = channel_of_link(l, k, port_depth[l]);
                logic [7:0] code = port_data[l][16*k +: 8];
                logic [7:0] threshold = threshold_at(channel, cycle);
                bit         hit = port_valid[l] && code > threshold;
                bit         open = probe_input_gate[l][k] === 1'b1;
                bit         quiet_hold;

                if (hit && !open)
                    fail($sformatf("link %0d sample %0d: input gate closed with a hit on the port (depth %0d, code %0d, threshold %0d)",
                                   l, k, port_depth[l], code, threshold));
                if (!hit && probe_input_gate[l][k] !== 1'b0)
                    fail($sformatf("link %0d sample %0d: input gate open without a hit on the port (valid %0d, depth %0d, code %0d, threshold %0d)",
                                   l, k, port_valid[l], port_depth[l], code, threshold));
                count_check();

                if (hold_checks) begin
                    quiet_hold = hits_since_reset[l][k] == 0
                                 || (last_hit_epoch[l][k] == epoch_id && cycle >= last_hit_cycle[l][k] + HOLD_DRAIN)
                                 || (hold_idle_rule && epoch_clean[l][k] && cycle >= hold_idle_from);
                    if (quiet_hold) begin
                        check_hold_gate(l, k, 0, probe_hold_first_gate[l][k]);
                        check_hold_gate(l, k, 1, probe_hold_second_gate[l][k]);
                    end
                    if (probe_hold_first_gate[l][k] === 1'b1)
                        hold_opens[l][k][0]++;
                    if (probe_hold_second_gate[l][k] === 1'b1)
                        hold_opens[l][k][1]++;
                    count_check();
                end

                // Holding gates of a link that holds no word
                if (holds_none(l)) begin
                    check_hold_closed(l, k, 0, probe_hold_first_gate[l][k]);
                    check_hold_closed(l, k, 1, probe_hold_second_gate[l][k]);
                    count_check();
                end

                if (hit) begin
                    hits_since_reset[l][k]++;
                    last_hit_cycle[l][k] = cycle;
                    last_hit_epoch[l][k] = port_epoch;
                    if (port_epoch == epoch_id)
                        epoch_clean[l][k] = 0;
                end
            end
    endfunction

    // One error for each gate and run, and a count of the idle cycles in which it was open
    function automatic void check_hold_gate(int l, int k, int register, logic enable);
        string name = register == 0 ? "first" : "second";
        if (enable === 1'b0)
            return;
        hold_idle_open[l][k][register]++;
        if (hold_idle_epoch[l][k][register] != epoch_id) begin
            hold_idle_epoch[l][k][register] = epoch_id;
            fail($sformatf("link %0d sample %0d: %s holding register gate open at idle (%s, no hit on this half %s)",
                           l, k, name, epoch_label,
                           last_hit_epoch[l][k] == epoch_id ? $sformatf("since cycle %0d", last_hit_cycle[l][k])
                                                            : "since the run started"));
        end
    endfunction

    // At a lead of 254 cycles or less, without a lag loss at the start, a link never holds a word
    function automatic bit holds_none(int l);
        return epoch_open && !epoch_lag_loss && hold_expected[l] == 0;
    endfunction

    function automatic void check_hold_closed(int l, int k, int register, logic enable);
        string name = register == 0 ? "first" : "second";
        if (enable === 1'b0 || hold_closed_epoch[l][k][register] == epoch_id)
            return;
        hold_closed_epoch[l][k][register] = epoch_id;
        fail($sformatf("link %0d sample %0d: %s holding register gate open while the link holds no word (%s, %s)",
                       l, k, name, epoch_label,
                       last_hit_epoch[l][k] == epoch_id ? $sformatf("last hit on this half in cycle %0d",
                                                                    last_hit_cycle[l][k])
                                                        : "no hit on this half since the run started"));
    endfunction

    // The copy's gates open only in the cycle in which a GAIN write loads the copy, the cycle before
    // the bus write
    function automatic void check_threshold_gates();
        if (previous_known)
            for (int l = 0; l < LINKS; l++) begin
                bit link_expected = gain_now && gain_link == l;
                if (previous_link_gate[l] != link_expected)
                    fail($sformatf("link %0d: threshold link gate %s in cycle %0d", l,
                                   link_expected ? "closed for a GAIN write to the link" : "open without a GAIN write",
                                   cycle - 1));
                for (int c = 0; c < 8; c++) begin
                    bit channel_expected = link_expected && gain_channel == c;
                    if (previous_channel_gate[l][c] != channel_expected)
                        fail($sformatf("link %0d channel %0d: threshold channel gate %s in cycle %0d", l, c,
                                       channel_expected ? "closed for a GAIN write to the channel"
                                                        : "open without a GAIN write to the channel", cycle - 1));
                    if (previous_channel_gate[l][c] && channel_expected)
                        threshold_gate_opens[l][c]++;
                end
                count_check();
            end
        for (int l = 0; l < LINKS; l++) begin
            previous_link_gate[l] = probe_link_gate[l] === 1'b1;
            for (int c = 0; c < 8; c++)
                previous_channel_gate[l][c] = probe_channel_gate[l][c] === 1'b1;
        end
        previous_known = 1;
    endfunction

    // Write windows: a tower's value is open from the output frame on the east ports at completion until
    // its exact frame

    window_t windows [$];
    int      window_serial;
    bit      phases_seen [4];

    held_check_t held_checks [$];

    function automatic bit covers(window_t window, int tower);
        return window.all_towers || window.tower == tower;
    endfunction

    // Open from the output frame on the east ports at completion: a completed window on the tower
    function automatic bit tower_open(int tower);
        foreach (windows[index])
            if (windows[index].ready && covers(windows[index], tower))
                return 1;
        return 0;
    endfunction

    // A write still under way on the tower, whose completion decides the frame
    function automatic int tower_pending(int tower);
        foreach (windows[index])
            if (!windows[index].ready && covers(windows[index], tower))
                return windows[index].id;
        return -1;
    endfunction

    function automatic int open_window(logic [15:0] addr, logic [31:0] data, string label, bit must_close);
        window_t window;
        if (!epoch_open || !(is_channel_address(addr) || is_window_address(addr) || addr == ADDR_FINISH))
            return -1;
        window.id = ++window_serial;
        window.label = label == "" ? $sformatf("%04h=%08h", addr, data) : label;
        window.all_towers = !is_channel_address(addr);
        window.tower = is_channel_address(addr) ? channel_of(addr) / 4 : -1;
        window.lowered = is_channel_address(addr) && addr[3:2] == 2'(WORD_GAIN)
                         && data[23:16] < cfg_model.channel[channel_of(addr)][WORD_GAIN][23:16];
        window.must_close = must_close;
        window.ready = 0;
        window.withdrawn = 0;
        window.frames_after = 0;
        window.differing = 0;
        window.differing_alone = 0;
        windows.push_back(window);
        return window.id;
    endfunction

    // Frames that left the east ports before the cycle `open_from` keep the old values, and the bound
    // counts from `ready`, the first cycle after the completing edge
    function automatic void complete_window(int id, longint ready, longint open_from, bit withdrawn = 0);
        foreach (windows[index])
            if (windows[index].id == id) begin
                windows[index].ready = 1;
                windows[index].withdrawn = withdrawn;
                windows[index].ready_cycle = ready;
                windows[index].arrival_frame = arrival_frame(ready);
                if (windows[index].must_close)
                    phases_seen[(ready - latest_start) % 4] = 1;
            end
        for (int index = held_checks.size() - 1; index >= 0; index--) begin
            held_check_t check = held_checks[index];
            if (check.window != id)
                continue;
            if (check.word3 < open_from - 1 && check.observed != check.expected)
                fail($sformatf({"frame %0d tower %0d: got %08h, expected %08h with the old value; word 3 left in cycle %0d, ",
                                "before the %s in cycle %0d"}, check.frame, check.tower, check.observed,
                               check.expected, check.word3,
                               withdrawn ? "access's setup phase began" : "write completed", open_from - 1));
            held_checks.delete(index);
        end
    endfunction

    // First frame whose words on every enabled link that is not lost arrive in `ready` or later
    function automatic longint arrival_frame(longint ready);
        longint frame = 0;
        for (int l = 0; l < LINKS; l++) begin
            longint first;
            if (!epoch_enable[l] || epoch_never[l] || fault_cycle[l] != NEVER)
                continue;
            first = (ready - link_start[l] + 3) / 4;
            if (ready > link_start[l] && first > frame)
                frame = first;
        end
        return frame;
    endfunction

    function automatic void drop_windows();
        foreach (windows[index])
            if (windows[index].must_close)
                fail($sformatf("write %s: run ended before its exact frame", windows[index].label));
        windows.delete();
        held_checks.delete();
    endfunction

    // Stream monitor

    bit          monitor_on;
    bit          cut_allowed = 1;
    bit          resync_open;
    longint      next_frame;
    int          frames_out;
    int          frames_total;
    int          dropped_seen;
    bit          lost_seen [LINKS];
    int          position;
    logic [31:0] frame_buffer [STREAMS][4];
    longint      word0_cycle;
    int          worst_latency;

    function automatic bit fault_happened();
        for (int l = 0; l < LINKS; l++)
            if (fault_cycle[l] != NEVER)
                return 1;
        return 0;
    endfunction

    function automatic longint last_fault();
        longint last = -1;
        for (int l = 0; l < LINKS; l++)
            if (fault_cycle[l] != NEVER && fault_cycle[l] > last)
                last = fault_cycle[l];
        return last;
    endfunction

    function automatic void check_frame();
        logic [7:0] number = frame_buffer[0][0][31:24];
        bit         gap = frame_buffer[0][0][22];
        int         jump;
        longint     full;
        longint     latest = -1;
        int         latest_link = 0;
        bit         open_tower [TOWERS];
        int         closing [$];
        frame_in_t  in;

        for (int s = 0; s < STREAMS; s++)
            for (int k = 0; k < 4; k++) begin
                if (frame_buffer[s][k][31:24] != number || frame_buffer[s][k][22] != gap)
                    fail($sformatf("stream %0d word %0d has frame %0d gap %0d, stream 0 word 0 has %0d %0d", s, k,
                                   frame_buffer[s][k][31:24], frame_buffer[s][k][22], number, gap));
                if (frame_buffer[s][k][21:20] != 2'(k))
                    fail($sformatf("stream %0d word %0d carries word index %0d", s, k, frame_buffer[s][k][21:20]));
            end

        jump = int'(8'(number - next_frame[7:0]));
        full = next_frame + jump;
        if (jump != 0 && !fault_happened() && !epoch_lag_loss)
            fail($sformatf("frame %0d follows frame %0d with no link lost", full, next_frame - 1));
        if (gap != (jump != 0))
            fail($sformatf("frame %0d has gap %0d after %0d dropped frames", full, gap, jump));
        dropped_seen += jump;
        next_frame = full + 1;
        frames_out++;
        frames_total++;

        // Windows whose exact frame this is close before the towers are compared
        foreach (windows[index]) begin
            if (windows[index].ready && word0_cycle >= windows[index].ready_cycle)
                windows[index].frames_after++;
            if (windows[index].ready && windows[index].frames_after >= 3
                && (!windows[index].lowered || full >= windows[index].arrival_frame))
                closing.push_back(index);
        end
        for (int index = closing.size() - 1; index >= 0; index--) begin
            window_t window = windows[closing[index]];
            $display("figures write %s: %s before cycle %0d (frame phase %0d), exact from frame %0d, the %0d%s output frame after it; the tower differed from the new model in %0d frames before, %0d of them under this write alone",
                     window.label, window.withdrawn ? "presetn high" : "PREADY", window.ready_cycle,
                     int'((window.ready_cycle - latest_start) % 4), full, window.frames_after,
                     window.frames_after == 3 ? "rd" : "th", window.differing, window.differing_alone);
            windows.delete(closing[index]);
        end
        for (int t = 0; t < TOWERS; t++)
            open_tower[t] = tower_open(t);

        in.frame = number;
        in.gap = gap;
        for (int l = 0; l < LINKS; l++) begin
            bit observed = frame_buffer[l / 2][2*(l % 2)][19];
            bit delivered = link_start[l] != NEVER && 4*full + 3 < longint'(fault_word[l])
                            && 4*full + 3 < longint'(sent_data[l].size());
            bit lost;

            if (frame_buffer[l / 2][2*(l % 2) + 1][19] != observed)
                fail($sformatf("frame %0d: towers %0d and %0d of link %0d disagree on lost", full, 2*l, 2*l + 1, l));
            if (!epoch_enable[l]) begin
                if (!observed)
                    fail($sformatf("frame %0d: disabled link %0d not marked lost", full, l));
                lost = 1;
            end else if (epoch_never[l]) begin
                if (!observed)
                    fail($sformatf("frame %0d: link %0d, which never started, not marked lost", full, l));
                lost = 1;
            end else if (observed) begin
                if (fault_cycle[l] == NEVER || word0_cycle <= fault_cycle[l])
                    fail($sformatf("frame %0d: link %0d marked lost before its fault", full, l));
                lost_seen[l] = 1;
                lost = 1;
            end else begin
                if (lost_seen[l])
                    fail($sformatf("frame %0d: link %0d back from lost", full, l));
                if (fault_cycle[l] != NEVER && word0_cycle > fault_cycle[l] + LOSS_SETTLE)
                    fail($sformatf("frame %0d: link %0d not marked lost %0d cycles after its fault", full, l,
                                   word0_cycle - fault_cycle[l]));
                if (!delivered)
                    fail($sformatf("frame %0d: link %0d sent as valid without its words", full, l));
                lost = !delivered;
            end

            for (int d = 0; d < DEPTHS; d++) begin
                logic [31:0] word = '0;
                if (!lost)
                    word = sent_data[l][4*full + d];
                in.sample[2*l][d]     = word[15:0];
                in.sample[2*l + 1][d] = word[31:16];
            end
            in.lost[2*l]     = lost;
            in.lost[2*l + 1] = lost;
            if (!lost && link_start[l] + 4*full > latest) begin
                latest = link_start[l] + 4*full;
                latest_link = l;
            end
        end

        for (int t = 0; t < TOWERS; t++) begin
            logic [31:0] observed = frame_buffer[t / 4][t % 4];
            logic [31:0] expected = tower_word(in, cfg_model, t);
            int          pending = tower_pending(t);
            count_check();
            if (!open_tower[t] && pending >= 0) begin
                if ((observed & FORM_MASK) != (expected & FORM_MASK))
                    fail($sformatf("frame %0d tower %0d: %08h is not well formed, expected %08h outside its value",
                                   full, t, observed, expected));
                held_checks.push_back('{pending, full, word0_cycle + 3, t, observed, expected});
            end else if (open_tower[t]) begin
                if ((observed & FORM_MASK) != (expected & FORM_MASK))
                    fail($sformatf("frame %0d tower %0d: %08h is not well formed, expected %08h outside its value",
                                   full, t, observed, expected));
                if (observed != expected) begin
                    int covering = 0;
                    foreach (windows[index])
                        if (covers(windows[index], t))
                            covering++;
                    foreach (windows[index])
                        if (windows[index].tower == t) begin
                            windows[index].differing++;
                            if (covering == 1)
                                windows[index].differing_alone++;
                        end
                end
            end else if (observed != expected) begin
                fail($sformatf("frame %0d tower %0d: got %08h, expected %08h", full, t, observed, expected));
            end
        end

        // Latency from the latest link's marker. After a loss it is the latest remaining link's, later by the
        // words that this link holds, which its write delay shows.
        if (latest >= 0) begin
            int latency = int'(word0_cycle - latest);
            int held = last_delay[latest_link] - WRITE_DELAY;
            if (!epoch_lag_loss && !fault_happened()) begin
                if (latency != WORD0_LATENCY)
                    fail($sformatf("frame %0d: word 0 %0d cycles after the latest marker, not %0d", full, latency,
                                   WORD0_LATENCY));
            end else if (word0_cycle > last_fault() + 2*LOSS_SETTLE) begin
                if (latency + 3 != WORD0_LATENCY + 3 + held || latency + 3 > LATENCY_BOUND)
                    fail($sformatf("frame %0d: word 3 %0d cycles after the marker of link %0d, which holds %0d words",
                                   full, latency + 3, latest_link, held));
                worst_latency = latency + 3 > worst_latency ? latency + 3 : worst_latency;
            end
        end
    endfunction

    function automatic void check_streams();
        logic valid = stream_valid[0];
        logic start = stream_frame[0];

        if (stream_valid != {STREAMS{valid}} || stream_frame != {STREAMS{start}})
            fail($sformatf("streams out of step: valid %b frame %b", stream_valid, stream_frame));
        if (!valid) begin
            if (stream_data != '0 || stream_frame != '0)
                fail("stream data or frame not zero while invalid");
            if (position != 0 && !cut_allowed)
                fail($sformatf("output frame cut after %0d words", position));
            if (epoch_open && frames_out > 0 && !cut_allowed && !fault_happened())
                fail("gap between output frames");
            position = 0;
            return;
        end
        if (!epoch_open) begin
            fail("streams valid with no common start under way");
            return;
        end
        if (start) begin
            if (position != 0 && !cut_allowed)
                fail($sformatf("new output frame after %0d words", position));
            position = 0;
            word0_cycle = cycle;
        end else if (position == 0) begin
            fail("valid word without stream_frame at the start of an output frame");
            return;
        end
        for (int s = 0; s < STREAMS; s++)
            frame_buffer[s][position] = stream_data[32*s +: 32];
        position++;
        if (position == 4) begin
            position = 0;
            check_frame();
            if (!resync_open)
                cut_allowed = 0;
        end
    endfunction

    // Every cycle: drive on the falling edge, check once the ports have settled

    bit     checks_on;
    longint settle_until;

    function automatic void check_cycle();
        if (!checks_on)
            return;
        if (scan_en)
            return;
        if (!rst_tp_n) begin
            if (stream_valid != '0 || stream_frame != '0 || stream_data != '0)
                fail("streams not zero during rst_tp_n");
            for (int l = 0; l < LINKS; l++)
                if (probe_write[l] !== 1'b0)
                    fail($sformatf("link %0d: SRAM write during rst_tp_n", l));
            count_check();
            return;
        end
        if (cycle < settle_until)
            return;
        check_sram_writes();
        if (gates_on) begin
            check_gates();
            check_threshold_gates();
        end
        if (monitor_on)
            check_streams();
    endfunction

    always @(negedge clk_tp) begin
        note_bus();
        drive_links();
        #(1.5);
        if (!finished)
            check_cycle();
    end

    // APB master, driven on the falling edge of pclk

    int reset_count;

    task automatic apb_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                              output logic [31:0] rdata, output bit error, output longint ready_cycle);
        int waits = 0;
        int resets = reset_count;
        bus_pending = write && (is_channel_address(addr) || is_window_address(addr));
        bus_seen = 0;
        bus_addr = addr;
        bus_data = data;
        @(negedge pclk);
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = write;
        apb_paddr   = addr;
        apb_pwdata  = data;
        apb_pstrb   = write ? 4'b1111 : 4'b0000;
        @(negedge pclk);
        apb_penable = 1'b1;
        while (apb_pready !== 1'b1 && waits <= APB_WAITS_MOST) begin
            @(negedge pclk);
            waits++;
        end
        if (waits > APB_WAITS_MOST)
            fail($sformatf("APB access to %04h never ended", addr));
        rdata = apb_prdata;
        error = apb_pslverr;

        // The transfer completes at the next rising edge, and a clk_tp cycle that begins after it is after PREADY
        @(posedge pclk);
        ready_cycle = cycle + 1;
        @(negedge pclk);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
        apb_paddr   = '0;
        apb_pwdata  = '0;
        apb_pstrb   = '0;
        if (bus_pending && !error && !bus_seen && resets == reset_count)
            fail($sformatf("write to %04h completed without reaching the tiles", addr));
        bus_pending = 0;
    endtask

    task automatic read_register(input logic [15:0] addr, output logic [31:0] value);
        bit     error;
        longint ready;
        apb_access(0, addr, '0, value, error, ready);
        if (error)
            fail($sformatf("read of %04h refused", addr));
    endtask

    // A write that changes the outputs opens a window on the towers that it touches
    task automatic write_register(input logic [15:0] addr, input logic [31:0] data, input string label = "",
                                  input bit must_close = 0);
        logic [31:0] rdata;
        bit          error;
        longint      ready;
        int          id = open_window(addr, data, label, must_close);

        apb_access(1, addr, data, rdata, error, ready);
        if (error)
            fail($sformatf("write of %08h to %04h refused", data, addr));
        else
            register_write(cfg_model, addr, data);
        complete_window(id, ready, ready);
    endtask

    task automatic write_gain(int channel, logic [7:0] threshold, logic [9:0] gain, string label = "",
                              bit must_close = 0);
        write_register(channel_address(channel / 4, channel % 4, WORD_GAIN), {8'd0, threshold, 6'd0, gain}, label,
                       must_close);
    endtask

    task automatic wait_cycles(int count);
        repeat (count) @(negedge clk_tp);
    endtask

    task automatic wait_frames(int count, int limit = 0);
        int     target = frames_total + count;
        longint deadline = cycle + (limit > 0 ? limit : 4*count + 400);
        while (frames_total < target) begin
            @(negedge clk_tp);
            if (cycle > deadline) begin
                fail($sformatf("no output: %0d of %0d frames came", count - (target - frames_total), count));
                return;
            end
        end
    endtask

    task automatic wait_windows_closed();
        longint deadline = cycle + 600;
        while (windows.size() > 0) begin
            @(negedge clk_tp);
            if (cycle > deadline) begin
                drop_windows();
                return;
            end
        end
    endtask

    // Wait for a cycle at the given offset from the latest link's frame start
    task automatic wait_phase(int phase);
        do
            @(negedge clk_tp);
        while ((cycle - latest_start) % 4 != phase % 4);
        wait_cycles(phase / 4);
    endtask

    // Epochs

    function automatic void close_epoch();
        epoch_open  = 0;
        cut_allowed = 1;
        overdue_on  = 0;
        drop_windows();
    endfunction

    function automatic void open_epoch();
        int quiet = $urandom_range(9, 12);
        longint base = cycle + 1 + quiet;
        latest_start = -1;
        epoch_lag_loss = 0;
        for (int l = 0; l < LINKS; l++) begin
            epoch_enable[l] = plan_enable[l];
            epoch_never[l]  = plan_never[l];
            if (plan_never[l]) begin
                if (link_start[l] != NEVER)
                    free_count[l] = word_count[l];
                link_continuous[l] = 1;
                link_start[l] = NEVER;
                if (plan_enable[l])
                    epoch_lag_loss = 1;
            end else begin
                link_continuous[l] = 0;
                link_start[l] = base + plan_offset[l];
                if (plan_enable[l] && link_start[l] > latest_start)
                    latest_start = link_start[l];
            end
            word_count[l]   = 0;
            fault_kind[l]   = FAULT_NONE;
            fault_word[l]   = NEVER;
            fault_cycle[l]  = NEVER;
            lost_seen[l]    = 0;
            last_delay[l]   = 0;
            sent_data[l].delete();
            expect_write[l].delete();
            for (int k = 0; k < 2; k++)
                epoch_clean[l][k] = 1;
        end
        for (int l = 0; l < LINKS; l++)
            hold_expected[l] = epoch_lag_loss ? HELD_MOST
                               : (link_start[l] == NEVER ? 0 : held_words(latest_start - link_start[l]));
        hold_idle_from = latest_start + 16;
        epoch_label    = plan_label;
        epoch_id++;
        next_frame   = 0;
        frames_out   = 0;
        dropped_seen = 0;
        position     = 0;
        overdue_on   = 1;
        epoch_open   = 1;
    endfunction

    function automatic void plan_lead(int leader, int lead);
        plan_label = $sformatf("lead %0d of link %0d", lead, leader);
        for (int l = 0; l < LINKS; l++) begin
            plan_offset[l] = l == leader ? 0 : lead;
            plan_never[l]  = 0;
        end
        plan_enable = 12'hFFF;
    endfunction

    function automatic void inject_fault(int l, fault_t kind, int at_word, int length = 0);
        fault_kind[l]   = kind;
        fault_word[l]   = at_word;
        fault_length[l] = length;
    endfunction

    // Resync with the enable written together with it; the links stay valid through the access and
    // go quiet once it has completed
    task automatic resync(int next_traffic = -1);
        logic [31:0] rdata;
        bit          error;
        longint      ready;
        for (int l = 0; l < LINKS; l++)
            if (plan_never[l])
                link_continuous[l] = 1;
        cut_allowed = 1;
        resync_open = 1;
        overdue_on  = 0;
        apb_access(1, ADDR_CONTROL, CONTROL_RESYNC | {20'd0, plan_enable}, rdata, error, ready);
        if (error)
            fail("resync write refused");
        else
            register_write(cfg_model, ADDR_CONTROL, CONTROL_RESYNC | {20'd0, plan_enable});
        resync_open = 0;
        close_epoch();
        if (next_traffic >= 0)
            traffic = traffic_t'(next_traffic);
        open_epoch();
    endtask

    task automatic start_run(int limit = 700, int next_traffic = -1);
        resync(next_traffic);
        wait_frames(1, limit);
    endtask

    // rst_tp_n alone: the bench's copy of every clk_tp register returns to its reset value with it
    task automatic assert_tp_reset();
        rst_tp_n = 1'b0;
        reset_count++;
        close_epoch();
        cfg_model = default_config();
        for (int c = 0; c < CHANNELS; c++)
            threshold_steps[c].push_back('{cycle, GAIN_RESET[23:16]});
        for (int l = 0; l < LINKS; l++) begin
            link_start[l] = NEVER;
            link_continuous[l] = 0;
            expect_write[l].delete();
            arrival_depth[l] = 0;
            for (int k = 0; k < 2; k++)
                hits_since_reset[l][k] = 0;
        end
        previous_known = 0;
    endtask

    // Valid noise on every link for most of the reset, then quiet before the release
    task automatic pulse_tp_reset(int pclk_cycles);
        if (rst_tp_n)
            assert_tp_reset();
        noise_valid = 1;
        #(pclk_cycles * pclk_period_ns - 8 * clk_period_ns);
        @(negedge clk_tp);
        noise_valid = 0;
        wait_cycles(6);
        rst_tp_n = 1'b1;
        settle_until = cycle + 4;
        #(6 * pclk_period_ns);
    endtask

    // Setup

    // Thresholds that differ between neighbouring depths and cover both ends of the code range
    localparam logic [7:0] TABLE_THRESHOLDS [12] = '{8'd0, 8'd1, 8'd254, 8'd255, 8'd8, 8'd40, 8'd100, 8'd127,
                                                     8'd128, 8'd200, 8'd17, 8'd63};

    function automatic logic [7:0] table_threshold(int channel);
        return TABLE_THRESHOLDS[(channel / 4 + 3 * (channel % 4)) % 12];
    endfunction

    task automatic write_table_thresholds();
        for (int c = 0; c < CHANNELS; c++)
            write_gain(c, table_threshold(c), 10'($urandom_range(64, 1023)));
    endtask

    task automatic set_focus(int channel, logic [7:0] low, logic [7:0] high);
        focus[channel]      = 1;
        focus_low[channel]  = low;
        focus_high[channel] = high;
    endtask

    task automatic clear_focus();
        for (int c = 0; c < CHANNELS; c++)
            focus[c] = 0;
    endtask

    task automatic check_status(logic [11:0] lost_expected);
        logic [31:0] status;
        logic [31:0] dropped;
        read_register(ADDR_STATUS, status);
        if (status[27:16] != lost_expected)
            fail($sformatf("STATUS %08h: lost links %03h, expected %03h", status, status[27:16], lost_expected));
        read_register(ADDR_DROPPED, dropped);
        if (dropped != 32'(dropped_seen))
            fail($sformatf("DROPPED reads %0d, the streams skipped %0d frames", dropped, dropped_seen));
        count_check();
    endtask

    // Case 1: SRAM write data

    task automatic case_sram_zeroing();
        begin_case("sram_zeroing");
        write_table_thresholds();
        traffic = TRAFFIC_TABLE;
        for (int l = 0; l < LINKS; l++) begin
            plan_offset[l] = $urandom_range(0, 20);
            plan_label = "skews up to 20 cycles";
            plan_never[l] = 0;
        end
        plan_enable = 12'hFFF;
        coverage_on = 1;
        start_run();
        wait_frames(100);
        check_steady_delays("mixed skews up to 20 cycles");
        coverage_on = 0;
        for (int row = 0; row < 5; row++)
            for (int column = 0; column < 6; column++) begin
                if (row == 3 && column == 5)
                    continue;
                if (coverage[row][column] == 0)
                    fail($sformatf("threshold class %0d never met code class %0d at the SRAM write data", row,
                                   column));
            end
        $display("figures sram_zeroing: samples checked by threshold 0, 1, 254, 255, other and code 0, 1, 254, 255, =threshold, =threshold+1:");
        for (int row = 0; row < 5; row++)
            $display("figures sram_zeroing:   %0d %0d %0d %0d %0d %0d", coverage[row][0], coverage[row][1],
                     coverage[row][2], coverage[row][3], coverage[row][4], coverage[row][5]);
        end_case();
    endtask

    task automatic case_sram_holding();
        begin_case("sram_holding");
        traffic = TRAFFIC_TABLE;
        plan_lead(3, 255);
        start_run();
        wait_frames(60);
        check_steady_delays("a lead of 255 cycles");
        plan_lead(8, 256);
        start_run();
        wait_frames(60);
        check_steady_delays("a lead of 256 cycles");
        end_case();
    endtask

    // Every link leads in turn at 255 and 256 cycles, so that each holding register passes hits and non-hits
    task automatic case_sram_holding_every_link();
        string counts = "";
        begin_case("sram_holding_every_link");
        traffic = TRAFFIC_TABLE;
        for (int l = 0; l < LINKS; l++)
            for (int lead = 255; lead <= 256; lead++) begin
                held_zero_after_hit = '{default: 0};
                plan_lead(l, lead);
                start_run();
                wait_frames(20);
                check_steady_delays(plan_label);
                for (int k = 0; k < 2; k++)
                    if (held_zero_after_hit[l][k] == 0)
                        fail($sformatf("link %0d sample %0d: no held 0 written after a nonzero sample at %s", l, k,
                                       plan_label));
                counts = {counts, $sformatf(" %0d/%0d", held_zero_after_hit[l][0], held_zero_after_hit[l][1])};
            end
        $display("figures sram_holding_every_link: held 0 written after a nonzero sample, samples 0/1, each link at 255 then 256:%s",
                 counts);
        end_case();
    endtask

    // Threshold writes during traffic, judged at the SRAM with the top's offset
    task automatic case_sram_write_offset();
        int channels [8] = '{1, 14, 27, 40, 53, 66, 79, 92};
        begin_case("sram_write_offset");
        traffic = TRAFFIC_MIXED;
        hit_percent = 40;
        foreach (channels[index]) begin
            write_gain(channels[index], 8'd60, 10'h3FF);
            set_focus(channels[index], 8'd30, 8'd60);
        end
        boundary_old = 0;
        boundary_new = 0;
        for (int run = 0; run < 2; run++) begin
            plan_lead(run == 0 ? 2 : 9, run == 0 ? 0 : 256);
            start_run();
            for (int n = 0; n < 16; n++) begin
                int channel = channels[$urandom_range(0, 7)];
                logic [7:0] threshold = cfg_model.channel[channel][WORD_GAIN][23:16] == 8'd60 ? 8'd30 : 8'd60;
                wait_cycles($urandom_range(0, 5));
                write_gain(channel, threshold, 10'h3FF);
            end
            wait_windows_closed();
            wait_frames(4);
        end
        if (boundary_old == 0 || boundary_new == 0)
            fail($sformatf("writes met %0d words judged apart one cycle before the copy changed and %0d in its first cycle",
                           boundary_old, boundary_new));
        $display("figures sram_write_offset: words judged apart in the cycle before the change %0d, in its first cycle %0d",
                 boundary_old, boundary_new);
        clear_focus();
        end_case();
    endtask

    // Case 2: writes checked at the streams from their exact frame

    // One write at a phase of the frames, followed to its exact frame
    task automatic write_and_follow(int channel, logic [7:0] threshold, logic [9:0] gain, int phase, string label);
        wait_phase(phase);
        write_gain(channel, threshold, gain, label, 1);
        wait_windows_closed();
        wait_frames(3);
    endtask

    task automatic case_write_lead(int lead, int leader, int phase_base);
        int    other = (leader + 5) % LINKS;
        int    near  = channel_of_link(leader, phase_base % 2, phase_base % 4);
        int    far   = channel_of_link(other, 1 - phase_base % 2, (phase_base + 1) % 4);
        string phases = "";
        begin_case($sformatf("write_lead_%0d", lead));
        traffic = TRAFFIC_MIXED;
        hit_percent = 40;
        write_gain(near, 8'd40, 10'h3FF);
        write_gain(far, 8'd40, 10'h3FF);
        set_focus(near, 8'd10, 8'd40);
        set_focus(far, 8'd10, 8'd40);
        plan_lead(leader, lead);
        start_run();
        wait_frames(4);
        phases_seen = '{default: 0};

        // Lowered and raised in turn, on the leading link and on another, at twelve access phases
        for (int n = 0; n < 12; n++) begin
            int         channel = n % 4 < 2 ? near : far;
            logic [7:0] threshold = n % 2 == 0 ? 8'd10 : 8'd40;
            write_and_follow(channel, threshold, 10'h3FF, phase_base + 7*n,
                             $sformatf("lead %0d, channel %0d on link %0d, %0d to %0d", lead, channel, channel / 8,
                                       n % 2 == 0 ? 40 : 10, threshold));
        end

        // Both ends of the range: a masked channel opened and closed again
        if (lead == 0 || lead == 256) begin
            set_focus(near, 8'd0, 8'd255);
            write_and_follow(near, 8'd255, 10'h3FF, phase_base + 2, $sformatf("lead %0d, channel %0d, 40 to 255", lead, near));
            write_and_follow(near, 8'd0, 10'h3FF, phase_base + 9, $sformatf("lead %0d, channel %0d, 255 to 0", lead, near));
            write_and_follow(near, 8'd255, 10'h3FF, phase_base + 4, $sformatf("lead %0d, channel %0d, 0 to 255", lead, near));
        end

        foreach (phases_seen[phase])
            if (!phases_seen[phase])
                fail($sformatf("no write had PREADY at frame phase %0d", phase));
            else
                phases = {phases, $sformatf(" %0d", phase)};
        $display("figures write_lead_%0d: PREADY met the frame phases%s", lead, phases);
        clear_focus();
        end_case();
    endtask

    // A write of the gain alone keeps the short rule
    task automatic case_write_gain_only();
        int near = channel_of_link(8, 0, 2);
        int far  = channel_of_link(1, 1, 1);
        begin_case("write_gain_only");
        traffic = TRAFFIC_MIXED;
        write_gain(near, 8'd10, 10'h3FF);
        write_gain(far, 8'd10, 10'h3FF);
        set_focus(near, 8'd10, 8'd255);
        set_focus(far, 8'd10, 8'd255);
        for (int run = 0; run < 2; run++) begin
            int lead = run == 0 ? 256 : 0;
            plan_lead(8, lead);
            start_run();
            wait_frames(4);
            for (int n = 0; n < 4; n++) begin
                int         channel = n % 2 == 0 ? near : far;
                logic [9:0] gain = n < 2 ? 10'h080 : 10'h3FF;
                write_and_follow(channel, 8'd10, gain, 1 + 5*n + run,
                                 $sformatf("lead %0d, channel %0d on link %0d, gain only to %03h", lead, channel,
                                           channel / 8, gain));
            end
        end
        clear_focus();
        end_case();
    endtask

    // Only enabled links that are not lost set the bound: a lost leader and a disabled early link
    task automatic case_write_after_loss();
        int written = channel_of_link(4, 0, 1);
        begin_case("write_after_loss");
        traffic = TRAFFIC_MIXED;
        write_gain(written, 8'd40, 10'h3FF);
        set_focus(written, 8'd10, 8'd40);
        plan_lead(0, 256);
        plan_offset[1] = 0;
        plan_enable = 12'hFFD;
        start_run();
        inject_fault(0, FAULT_MISSING, 4*(word_count[0] / 4 + 8));
        wait_frames(20);
        wait_phase(2);
        write_gain(written, 8'd10, 10'h3FF, $sformatf("lead 256 lost, channel %0d on link 4, 40 to 10", written), 1);
        wait_windows_closed();
        wait_frames(3);
        check_status(12'h001);
        clear_focus();
        end_case();
    endtask

    // A later write to the channel does not end a lowering write's span
    task automatic case_write_overlap();
        int written = channel_of_link(0, 0, 0);
        begin_case("write_overlap");
        traffic = TRAFFIC_MIXED;
        write_gain(written, 8'd40, 10'h3FF);
        set_focus(written, 8'd10, 8'd40);
        plan_lead(0, 200);
        start_run();
        wait_frames(4);
        wait_phase(1);
        write_gain(written, 8'd10, 10'h3FF, "lead 200, channel 0, 40 to 10, raised right after", 1);
        write_gain(written, 8'd25, 10'h3FF, "lead 200, channel 0, 10 to 25 inside a lowering's span", 1);
        wait_windows_closed();
        wait_frames(3);
        write_and_follow(written, 8'd40, 10'h3FF, 2, "lead 200, channel 0, 25 to 40");
        wait_phase(3);
        write_gain(written, 8'd10, 10'h3FF, "lead 200, channel 0, 40 to 10, gain written right after", 1);
        write_gain(written, 8'd10, 10'h155, "lead 200, channel 0, gain only inside a lowering's span", 1);
        wait_windows_closed();
        wait_frames(3);
        clear_focus();
        end_case();
    endtask

    // A link whose enable is cleared without a resync still runs, leads and sets the bound
    task automatic case_write_enable_cleared();
        int near = channel_of_link(8, 1, 3);
        int far  = channel_of_link(3, 0, 2);
        begin_case("write_enable_cleared");
        traffic = TRAFFIC_MIXED;
        write_gain(near, 8'd40, 10'h3FF);
        write_gain(far, 8'd40, 10'h3FF);
        set_focus(near, 8'd10, 8'd40);
        set_focus(far, 8'd10, 8'd40);
        plan_lead(8, 256);
        start_run();
        wait_frames(4);
        write_register(ADDR_CONTROL, 32'h0000_0EFF);
        wait_frames(4);
        write_and_follow(far, 8'd10, 10'h3FF, 1,
                         $sformatf("lead 256 of link 8, its enable cleared, channel %0d on link 3, 40 to 10", far));
        write_and_follow(near, 8'd10, 10'h3FF, 6,
                         $sformatf("lead 256 of link 8, its enable cleared, channel %0d on link 8, 40 to 10", near));
        write_register(ADDR_CONTROL, 32'h0000_0FFF);
        check_status(12'h000);
        clear_focus();
        end_case();
    endtask

    // A lowering write that presetn withdraws after clk_tp took it has no PREADY. Its tower is open from
    // the frame on the east ports when the setup phase begins, and its bound counts from the pclk edge
    // at which presetn rises.
    task automatic withdrawn_write(int channel, logic [7:0] threshold, string label);
        logic [15:0] addr = channel_address(channel / 4, channel % 4, WORD_GAIN);
        logic [31:0] data = {8'd0, threshold, 16'h03FF};
        int          id = open_window(addr, data, label, 1);
        longint      setup;
        bus_pending = 1;
        bus_seen = 0;
        bus_addr = addr;
        bus_data = data;
        @(negedge pclk);
        setup = cycle + 1;
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b1;
        apb_paddr   = addr;
        apb_pwdata  = data;
        apb_pstrb   = 4'b1111;
        @(negedge pclk);
        apb_penable = 1'b1;
        wait (bus_seen);
        presetn = 1'b0;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
        bus_pending = 0;
        #(8 * pclk_period_ns);
        @(negedge pclk);
        presetn = 1'b1;
        register_write(cfg_model, addr, data);
        complete_window(id, cycle + 1, setup, 1);
        #(6 * pclk_period_ns);
    endtask

    task automatic case_write_presetn(string name, int leader, int lead, int written);
        logic [31:0] id;
        begin_case(name);
        traffic = TRAFFIC_MIXED;
        write_gain(written, 8'd40, 10'h3FF);
        set_focus(written, 8'd10, 8'd40);
        plan_lead(leader, lead);
        start_run();
        wait_frames(4);
        for (int n = 0; n < 2; n++) begin
            wait_phase(1 + 5*n);
            withdrawn_write(written, 8'd10, $sformatf("lead %0d of link %0d, channel %0d on link %0d, 40 to 10, withdrawn by presetn",
                                                      lead, leader, written, written / 8));
            wait_windows_closed();
            wait_frames(3);
            write_and_follow(written, 8'd40, 10'h3FF, 2 + 3*n,
                             $sformatf("lead %0d of link %0d, channel %0d, 10 to 40", lead, leader, written));
        end
        read_register(ADDR_ID, id);
        if (id != ID_VALUE)
            fail($sformatf("ID reads %08h after presetn", id));
        clear_focus();
        end_case();
    endtask

    // Case 3: links, resync and reset

    task automatic case_lost_marker();
        begin_case("lost_marker");
        traffic = TRAFFIC_MIXED;
        for (int l = 0; l < LINKS; l++) begin
            plan_offset[l] = l == 4 || l == 9 ? 0 : $urandom_range(0, 3);
            plan_label = "skews up to 3 cycles";
            plan_never[l] = 0;
        end
        plan_enable = 12'hFFF;
        start_run();
        inject_fault(4, FAULT_MISSING, 4*30);
        inject_fault(9, FAULT_SPURIOUS, 4*40 + 2);
        wait_frames(60);
        check_status(12'h210);
        end_case();
    endtask

    // The latest link stops for three cycles, and the read skips ahead to the next latest
    task automatic case_lost_gap();
        begin_case("lost_gap");
        traffic = TRAFFIC_MIXED;
        plan_lead(2, 0);
        plan_offset[2] = 40;
        start_run();
        inject_fault(2, FAULT_GAP, 4*25 + 1, 3);
        wait_frames(60);
        if (dropped_seen == 0)
            fail("no frame was dropped after the latest link was lost");
        check_status(12'h004);
        $display("figures lost_gap: %0d frames dropped", dropped_seen);
        end_case();
    endtask

    task automatic case_disabled();
        begin_case("disabled");
        traffic = TRAFFIC_MIXED;
        hit_percent = 70;
        plan_lead(0, 0);
        plan_enable = 12'hBFD;
        plan_irregular = 1;
        start_run();
        wait_frames(40);
        check_status(12'h000);
        plan_irregular = 0;
        hit_percent = 40;
        end_case();
    endtask

    // A link that is valid through the resync never sees its quiet gap and is lost for lag
    task automatic case_not_started();
        begin_case("not_started");
        traffic = TRAFFIC_MIXED;
        plan_lead(0, 0);
        plan_never[7] = 1;
        start_run(1000);
        plan_never[7] = 0;
        wait_frames(40);
        check_status(12'h080);
        check_steady_delays("a lag loss at the start");
        $display("figures not_started: first output frame after %0d dropped", dropped_seen);
        end_case();
    endtask

    // A lag loss at the start with a leading link, then the late links lost, so that the leader is the
    // latest remaining link with the words that it holds
    task automatic case_lag_loss_lead();
        begin_case("lag_loss_lead");
        traffic = TRAFFIC_MIXED;
        for (int lead = 254; lead <= 255; lead++) begin
            string label = $sformatf("lead %0d of link 3 and a lag loss at the start", lead);
            plan_lead(3, lead);
            plan_never[7] = 1;
            start_run(1200);
            plan_never[7] = 0;
            wait_frames(10);
            check_steady_delays(label);
            worst_latency = 0;
            for (int l = 0; l < LINKS; l++)
                if (l != 3 && l != 7)
                    inject_fault(l, FAULT_GAP, 4*(word_count[l] / 4 + 4), 4);
            wait_frames(40);
            check_status(12'hFF7);
            $display("figures %s: link 3 holds %0d words, word 3 left %0d cycles after its marker once it was the latest",
                     label, last_delay[3] - WRITE_DELAY, worst_latency);
        end
        end_case();
    endtask

    // Resync while frames are being dropped behind a lost latest link
    task automatic case_resync();
        longint issue;
        begin_case("resync");
        traffic = TRAFFIC_MIXED;
        plan_lead(0, 0);
        plan_offset[6] = 200;
        start_run();
        inject_fault(6, FAULT_GAP, 4*10, 2);
        issue = link_start[6] + 4*10 - 6;
        while (cycle < issue)
            @(negedge clk_tp);
        plan_lead(6, 254);
        start_run();
        wait_frames(30);
        check_status(12'h000);
        check_steady_delays("a lead of 254 cycles after a resync");
        end_case();
    endtask

    task automatic check_default_thresholds(string label, int channel);
        probe_channel = channel;
        probe_code_checks = '{default: 0};
        traffic = TRAFFIC_NEAR_DEFAULT;
        plan_lead(0, 0);
        open_epoch();
        wait_frames(50, 700);
        if (probe_code_checks[8] == 0 || probe_code_checks[9] == 0)
            fail($sformatf("%s: channel %0d wrote %0d code-8 and %0d code-9 samples", label, channel,
                           probe_code_checks[8], probe_code_checks[9]));
        $display("figures reset_tp: %s, channel %0d: %0d code-8 and %0d code-9 samples checked at the SRAM write data",
                 label, channel, probe_code_checks[8], probe_code_checks[9]);
        probe_channel = -1;
    endtask

    task automatic case_reset_tp();
        int          first  = 4*5 + 2;
        int          second = 4*17 + 1;
        logic [31:0] rdata;
        bit          error;
        longint      ready;
        begin_case("reset_tp");
        traffic = TRAFFIC_MIXED;
        plan_lead(3, 6);
        start_run();
        wait_frames(6);

        // A write that has reached the tiles, then the reset in the same cycle
        fork
            begin
                apb_access(1, channel_address(first / 4, first % 4, WORD_GAIN), {8'd0, 8'd20, 16'h0100}, rdata, error,
                           ready);
            end
            begin
                @(bus_event);
                assert_tp_reset();
            end
        join
        pulse_tp_reset(10);
        check_default_thresholds("after a write that reached the tiles in the reset's cycle", first);

        // A completed write, then the reset
        write_gain(second, 8'd3, 10'h100);
        wait_cycles(2);
        pulse_tp_reset(10);
        check_default_thresholds("after a completed write", second);

        // Shift enable loads every gated register, and the reset clears it again. The links stop first,
        // so the streams go unchecked until the reset.
        write_gain(first, 8'd60, 10'h100);
        monitor_on = 0;
        close_epoch();
        for (int l = 0; l < LINKS; l++)
            link_start[l] = NEVER;
        wait_cycles(12);
        scan_en = 1'b1;
        wait_cycles(6);
        scan_en = 1'b0;
        assert_tp_reset();
        monitor_on = 1;
        pulse_tp_reset(10);
        check_default_thresholds("after shift enable", first);
        end_case();
    endtask

    // Case 4: clock gates

    task automatic case_gates_hit();
        begin_case("gates_hit");
        hold_checks = 1;
        hold_idle_rule = 0;
        hold_opens = '{default: 0};
        traffic = TRAFFIC_MIXED;
        hit_percent = 30;
        plan_lead(0, 256);
        start_run();
        wait_frames(30);
        for (int k = 0; k < 2; k++)
            for (int r = 0; r < 2; r++)
                if (hold_opens[0][k][r] == 0)
                    fail($sformatf("link 0 sample %0d: %s holding register gate never opened at a lead of 256", k,
                                   r == 0 ? "first" : "second"));
        $display("figures gates_hit: link 0 holding gates open in %0d, %0d (sample 0) and %0d, %0d (sample 1) cycles",
                 hold_opens[0][0][0], hold_opens[0][0][1], hold_opens[0][1][0], hold_opens[0][1][1]);

        // Idle again in the same run: the holding registers drain and their gates close
        traffic = TRAFFIC_IDLE;
        wait_frames(20);
        hold_checks = 0;
        end_case();
    endtask

    // A run of idle traffic, and the holding gates' idle cycles in it
    task automatic idle_run(int leader, int lead, string label, bit after_reset = 0);
        hold_idle_open = '{default: 0};
        hold_checks = 1;
        plan_lead(leader, lead);
        plan_label = label;
        if (after_reset) begin
            open_epoch();
            wait_frames(30, 700);
        end else begin
            start_run(700, TRAFFIC_IDLE);
            wait_frames(30);
        end
        $display("figures %s: link %0d holding gates open at idle in %0d, %0d (sample 0) and %0d, %0d (sample 1) cycles",
                 label, leader, hold_idle_open[leader][0][0], hold_idle_open[leader][0][1],
                 hold_idle_open[leader][1][0], hold_idle_open[leader][1][1]);
    endtask

    // A run of hits only at a lead of 256, stopped by the resync while the holding registers hold hits
    task automatic hits_then_resync(int leader);
        hold_checks = 0;
        traffic = TRAFFIC_MIXED;
        hit_percent = 100;
        plan_lead(leader, 256);
        start_run();
        wait_frames(8);
    endtask

    task automatic case_gates_idle();
        begin_case("gates_idle");
        hold_idle_rule = 1;
        traffic = TRAFFIC_IDLE;
        pulse_tp_reset(10);
        idle_run(5, 255, "lead 255 of link 5 after rst_tp_n", 1);
        idle_run(5, 256, "lead 256 of link 5 after lead 255");
        hits_then_resync(5);
        idle_run(5, 256, "lead 256 of link 5 after a run with hits at 256");
        hold_checks = 0;
        hold_idle_rule = 0;
        end_case();
    endtask

    task automatic case_gates_idle_after_hits();
        begin_case("gates_idle_after_hits");
        hold_idle_rule = 1;
        hits_then_resync(0);
        idle_run(0, 255, "lead 255 of link 0 after a run with hits at 256");
        hold_checks = 0;
        hold_idle_rule = 0;
        end_case();
    endtask

    task automatic case_gates_threshold();
        int written [4] = '{channel_of_link(2, 0, 0), channel_of_link(2, 1, 3), channel_of_link(7, 0, 2),
                            channel_of_link(11, 1, 1)};
        begin_case("gates_threshold");
        traffic = TRAFFIC_IDLE;
        threshold_gate_opens = '{default: 0};
        foreach (written[index]) begin
            write_gain(written[index], 8'd12 + 8'(index), 10'h100);
            wait_cycles($urandom_range(0, 4));
        end
        write_register(channel_address(5, 1, WORD_PEDESTAL), 32'h0505_0505);
        write_register(channel_address(14, 3, WORD_SLEW_LO), 32'h0102_0304);
        write_register(ADDR_WINDOW0 + 16'd4, WINDOW_RESET);
        write_register(ADDR_FINISH, FINISH_RESET);
        foreach (written[index])
            if (threshold_gate_opens[written[index] / 8][written[index] % 8] != 1)
                fail($sformatf("channel %0d: threshold gate opened for %0d GAIN writes, expected 1", written[index],
                               threshold_gate_opens[written[index] / 8][written[index] % 8]));
        wait_windows_closed();
        end_case();
    endtask

    // Sequence

    initial begin
        for (int l = 0; l < LINKS; l++) begin
            link_start[l] = NEVER;
            fault_word[l] = NEVER;
            fault_cycle[l] = NEVER;
        end
        cfg_model = default_config();
        begin_case("setup");

        // Some constants and windows reset only on a falling edge, so the resets start high
        #1;
        rst_tp_n = 1'b0;
        presetn  = 1'b0;
        #(10 * pclk_period_ns);
        @(negedge clk_tp);
        rst_tp_n = 1'b1;
        presetn  = 1'b1;
        settle_until = cycle + 4;
        #(8 * pclk_period_ns);
        checks_on  = 1;
        gates_on   = 1;
        monitor_on = 1;
        begin
            logic [31:0] id;
            read_register(ADDR_ID, id);
            if (id != ID_VALUE)
                fail($sformatf("ID reads %08h", id));
            count_check();
        end
        end_case();

        case_sram_zeroing();
        case_sram_holding();
        case_sram_holding_every_link();
        case_sram_write_offset();
        case_write_lead(0, 0, 0);
        case_write_lead(6, 5, 1);
        case_write_lead(254, 11, 2);
        case_write_lead(255, 3, 3);
        case_write_lead(256, 8, 0);
        case_write_gain_only();
        case_write_after_loss();
        case_write_overlap();
        case_write_enable_cleared();
        case_write_presetn("write_presetn", 8, 256, channel_of_link(8, 0, 1));
        case_write_presetn("write_presetn_aligned", 8, 0, channel_of_link(4, 1, 2));
        case_lost_marker();
        case_lost_gap();
        case_disabled();
        case_not_started();
        case_lag_loss_lead();
        case_resync();
        case_reset_tp();
        case_gates_hit();
        case_gates_idle();
        case_gates_idle_after_hits();
        case_gates_threshold();
        finish_run("");
    end

endmodule
