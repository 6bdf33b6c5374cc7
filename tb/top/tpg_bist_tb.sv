// Directed cases of the memory test, one SRAM fault a run, through the top's ports
`timescale 1ns / 1ps

module tpg_bist_tb;

    import tpg_sram_fault_pkg::*;

    localparam logic [15:0] ADDR_ID             = 16'h0000;
    localparam logic [15:0] ADDR_CONTROL        = 16'h0004;
    localparam logic [15:0] ADDR_BIST_CONTROL   = 16'h0040;
    localparam logic [15:0] ADDR_BIST_STATUS    = 16'h0044;
    localparam logic [15:0] ADDR_BIST_FAIL_BITS = 16'h0048;
    localparam logic [15:0] ADDR_BIST_FAIL_WORD = 16'h004C;
    localparam logic [31:0] ID_VALUE            = 32'h5450_4701;
    localparam logic [31:0] RESYNC              = 32'h0001_0000;

    // BIST_CONTROL fields
    localparam logic [31:0] CHECK               = 32'h0000_0001;
    localparam logic [31:0] CHECK_ALL_SRAMS     = 32'h0000_0002;
    localparam logic [31:0] CHECK_ALL_ADDRESSES = 32'h0000_0004;
    localparam logic [31:0] CHECK_SOLID         = 32'h0100_0000;
    localparam logic [31:0] CHECK_CHECKER       = 32'h0200_0000;
    localparam logic [31:0] CONTROL_BITS        = 32'h7300_FFF7;

    // BIST_STATUS fields
    localparam logic [31:0] BUSY = 32'h0000_0001;
    localparam logic [31:0] DONE = 32'h0000_0002;
    localparam logic [31:0] FAIL = 32'h0000_0004;

    localparam int BACKGROUND_CYCLES    = 2816;
    localparam int RUN_CYCLES           = 5636;
    localparam int FIRST_OPERATION_EDGE = 3;
    localparam int APB_WAITS_MOST       = 40;

    // Wait states of each kind of access (interface, APB4)
    localparam int WAITS_GLOBAL    = 4;
    localparam int WAITS_BIST_READ = 5;

    typedef struct {
        int          offset;
        bit          write;
        int          address;
        logic [31:0] data;
        int          element;
        int          background;
    } scheduled_t;

    typedef struct {
        bit          failed;
        int          sram;
        int          address;
        int          element;
        int          background;
        logic [31:0] bits;
        logic [31:0] word;
        logic [11:0] flags;
    } outcome_t;

    // Clocks

    real    clk_period_ns  = 6.666;
    real    pclk_period_ns = 20.0;
    real    pclk_phase_ns  = 4.37;
    real    pclk_extra_ns  = 0.0;
    real    watchdog_us    = 5000.0;
    int     errors_shown   = 6;
    string  only_case      = "";
    logic   clk_tp   = 1'b0;
    logic   pclk     = 1'b0;
    logic   rst_tp_n = 1'b1;
    logic   presetn  = 1'b1;
    longint cycle    = 0;

    initial begin
        void'($value$plusargs("pclk_phase_ns=%f", pclk_phase_ns));
        forever #(clk_period_ns / 2.0) clk_tp = ~clk_tp;
    end

    // A stretched low phase moves every later edge of pclk
    initial begin
        #(pclk_phase_ns);
        forever begin
            #(pclk_period_ns / 2.0) pclk = ~pclk;
            if (!pclk && pclk_extra_ns > 0.0) begin
                #(pclk_extra_ns);
                pclk_extra_ns = 0.0;
            end
        end
    end

    always @(posedge clk_tp)
        cycle <= cycle + 1;

    // Design, with the links idle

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

    // The streams stay invalid, since no link is ever started
    always @(posedge clk_tp)
        if (rst_tp_n && stream_valid !== '0)
            fail($sformatf("stream_valid %b with the links idle", stream_valid));

    // Cases and reporting

    string case_names [$];
    int    case_errors [$];
    int    case_checks [$];
    string case_first [$];
    int    current = -1;
    bit    finished;

    // Wait-state differences are kept apart, so that the fault cases judge the memory test alone
    int    wait_checks;
    int    wait_errors;
    string wait_first;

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
        line = $sformatf("cycle %0d: %s", cycle, message);
        if (case_first[current] == "")
            case_first[current] = line;
        case_errors[current]++;
        if (case_errors[current] <= errors_shown)
            $display("ERROR case %s %s", case_names[current], line);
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
            $display("case %s: FAIL %s (%0d errors)", name, case_first[current], case_errors[current]);
        else if (case_checks[current] == 0)
            $display("case %s: FAIL nothing was checked", name);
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
        begin_case("apb_wait_states");
        case_checks[current] = wait_checks;
        case_errors[current] = wait_errors;
        case_first[current] = wait_first;
        end_case();
        finished = 1;
        for (int index = 0; index < case_names.size(); index++)
            if (case_errors[index] > 0 || case_checks[index] == 0)
                failed = 1;
        if (reason != "" || failed) begin
            // The error sets the exit code, and the fail line still comes last
            $error("memory test cases failed");
            $display("BIST FAIL");
        end else begin
            $display("BIST PASS");
        end
        $finish;
    endfunction

    initial begin
        void'($value$plusargs("watchdog_us=%f", watchdog_us));
        void'($value$plusargs("errors_shown=%d", errors_shown));
        void'($value$plusargs("case=%s", only_case));
        #(watchdog_us * 1000.0);
        finish_run("watchdog expired");
    end

    // APB

    realtime setup_at;

    task automatic apb_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                              input int expected_waits, output logic [31:0] rdata, output bit error,
                              output realtime ready_at);
        int waits = 0;

        // Three idle cycles, so that the access has its figure
        repeat (3) @(negedge pclk);
        setup_at    = $realtime;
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
        @(posedge pclk);
        ready_at = $realtime;
        @(negedge pclk);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
        apb_paddr   = '0;
        apb_pwdata  = '0;
        apb_pstrb   = '0;

        wait_checks++;
        if (waits != expected_waits) begin
            wait_errors++;
            if (wait_first == "")
                wait_first = $sformatf("cycle %0d: %s of %04h took %0d wait states, the interface gives %0d", cycle,
                                       write ? "write" : "read", addr, waits, expected_waits);
        end
    endtask

    function automatic int read_waits(logic [15:0] addr);
        return addr >= ADDR_BIST_CONTROL && addr <= ADDR_BIST_FAIL_WORD ? WAITS_BIST_READ : WAITS_GLOBAL;
    endfunction

    task automatic read_register(input logic [15:0] addr, output logic [31:0] value);
        bit      error;
        realtime ready_at;
        apb_access(0, addr, '0, read_waits(addr), value, error, ready_at);
        count_check();
        if (error)
            fail($sformatf("read of %04h refused", addr));
    endtask

    task automatic expect_register(input logic [15:0] addr, input logic [31:0] expected, input string label);
        logic [31:0] value;
        read_register(addr, value);
        if (value !== expected)
            fail($sformatf("%s: %04h reads %08h, expected %08h", label, addr, value, expected));
    endtask

    // A write with the answer that the rules give, and the time of its PREADY
    task automatic write_expect(input logic [15:0] addr, input logic [31:0] data, input bit refused,
                                input string label, output realtime ready_at);
        logic [31:0] rdata;
        bit          error;
        apb_access(1, addr, data, WAITS_GLOBAL, rdata, error, ready_at);
        count_check();
        if (error !== refused)
            fail($sformatf("%s: write of %08h to %04h %s", label, data, addr,
                           refused ? "accepted, expected PSLVERR" : "refused"));
    endtask

    task automatic write_register(input logic [15:0] addr, input logic [31:0] data, input string label);
        realtime ready_at;
        write_expect(addr, data, 0, label, ready_at);
    endtask

    task automatic wait_until(realtime at);
        while ($realtime < at)
            @(posedge clk_tp);
    endtask

    // Resets

    task automatic assert_tp_reset();
        @(negedge clk_tp);
        rst_tp_n = 1'b0;
    endtask

    // Low for ten pclk cycles, released on clk_tp, then eight pclk cycles for the synchronizers
    task automatic pulse_tp_reset();
        if (rst_tp_n)
            assert_tp_reset();
        #(10 * pclk_period_ns);
        @(negedge clk_tp);
        rst_tp_n = 1'b1;
        #(8 * pclk_period_ns);
    endtask

    // The specification's algorithm

    function automatic logic [31:0] zero_word(int background, int address);
        if (background == 0)
            return 32'h0000_0000;
        return $countones(8'(address)) % 2 == 0 ? 32'h5555_5555 : 32'hAAAA_AAAA;
    endfunction

    function automatic int element_address(int element, int step);
        return element == 3 || element == 4 ? WORDS - 1 - step : step;
    endfunction

    function automatic bit element_writes_one(int element);
        return element == 1 || element == 3;
    endfunction

    function automatic bit element_reads_one(int element);
        return element == 2 || element == 4;
    endfunction

    function automatic logic [31:0] check_mask(logic [31:0] control, int sram, int address, int element,
                                               int background);
        bit sram_hit;
        bit address_hit;
        bit element_hit;
        bit background_hit;
        if (!control[0])
            return '0;
        sram_hit = control[1] || int'(control[7:4]) == sram;
        address_hit = control[2] || int'(control[15:8]) == address;
        element_hit = control[30:28] == 3'd0 || int'(control[30:28]) == element;
        background_hit = background == 0 ? control[24] : control[25];
        if (!(sram_hit && address_hit && element_hit && background_hit))
            return '0;
        return 32'hFFFF_FFFF;
    endfunction

    scheduled_t schedule [$];

    // Operations of one SRAM in a run, by cycle from the first
    function automatic void build_schedule();
        for (int background = 0; background < 2; background++)
            for (int element = 0; element < 6; element++)
                for (int step = 0; step < WORDS; step++) begin
                    int          address = element_address(element, step);
                    logic [31:0] zero = zero_word(background, address);
                    int          base = background * BACKGROUND_CYCLES + (element == 0 ? 0 : 256 + 512 * (element - 1));
                    if (element == 0) begin
                        schedule.push_back('{base + step, 1, address, zero, element, background});
                    end else begin
                        schedule.push_back('{base + 2 * step, 0, address, 'x, element, background});
                        if (element < 5)
                            schedule.push_back('{base + 2 * step + 1, 1, address,
                                                 element_writes_one(element) ? ~zero : zero, element, background});
                    end
                end
    endfunction

    // March C- in both backgrounds on the model arrays with the fault in place: the flags and the
    // first failing read, the lowest SRAM first within one read, and the failing bits as the OR of the
    // differences of every SRAM that fails in that read
    function automatic outcome_t predict(fault_t f, int unsigned seed, logic [31:0] control);
        outcome_t    result = '{failed: 0, default: 0};
        int          first_read = -1;
        logic [31:0] first_expected;
        logic [31:0] memory [WORDS];

        for (int sram = 0; sram < SRAMS; sram++) begin
            int read_index = 0;
            array_fill(memory, f, sram == f.sram, seed, sram);
            for (int background = 0; background < 2; background++)
                for (int element = 0; element < 6; element++)
                    for (int step = 0; step < WORDS; step++) begin
                        int          address = element_address(element, step);
                        logic [31:0] zero = zero_word(background, address);
                        if (element > 0) begin
                            logic [31:0] expected = (element_reads_one(element) ? ~zero : zero) ^
                                                    check_mask(control, sram, address, element, background);
                            logic [31:0] word = array_read(memory, f, sram == f.sram, 8'(address));
                            if (word !== expected) begin
                                result.flags[sram] = 1'b1;
                                if (first_read < 0 || read_index < first_read) begin
                                    first_read = read_index;
                                    first_expected = expected;
                                    result.failed = 1;
                                    result.sram = sram;
                                    result.address = address;
                                    result.element = element;
                                    result.background = background;
                                    result.bits = word ^ expected;
                                    result.word = word;
                                end else if (read_index == first_read) begin
                                    result.bits = result.bits | (word ^ expected);
                                    result.word = result.bits ^ first_expected;
                                end
                            end
                            read_index++;
                        end
                        if (element < 5)
                            array_write(memory, f, sram == f.sram, 8'(address),
                                        element_writes_one(element) ? ~zero : zero, '1);
                    end
        end
        return result;
    endfunction

    function automatic logic [31:0] status_word(outcome_t outcome, bit busy);
        logic [31:0] status = busy ? BUSY : DONE;
        if (outcome.failed) begin
            status |= FAIL;
            status[15:4] = outcome.flags;
            status[19:16] = 4'(outcome.sram);
            status[22:20] = 3'(outcome.element);
            status[23] = 1'(outcome.background);
            status[31:24] = 8'(outcome.address);
        end
        return status;
    endfunction

    function automatic string describe_status(logic [31:0] status);
        return $sformatf("busy %b done %b fail %b flags %03h sram %0d element %0d background %0d address %0d",
                         status[0], status[1], status[2], status[15:4], status[19:16], status[22:20], status[23],
                         status[31:24]);
    endfunction

    function automatic string describe_fault(fault_t f);
        case (f.kind)
            FAULT_NONE:       return "no fault";
            FAULT_STUCK:      return $sformatf("SRAM %0d address %0d bit %0d stuck at %0d", f.sram, f.address,
                                               f.bit_index, f.value);
            FAULT_TRANSITION: return $sformatf("SRAM %0d address %0d bit %0d cannot %s", f.sram, f.address,
                                               f.bit_index, f.value ? "fall" : "rise");
            FAULT_DECODER:    return $sformatf("SRAM %0d address %0d reaches the row of address %0d", f.sram,
                                               f.address, f.aggressor_address);
            FAULT_COUPLING: begin
                string cause = f.coupling == COUPLING_STATE ? $sformatf("holds %0d", f.state)
                                                            : f.rising ? "rises" : "falls";
                string effect = f.coupling == COUPLING_INVERSION ? "inverts" : $sformatf("sets to %0d", f.value);
                return $sformatf("SRAM %0d: when address %0d bit %0d %s, it %s address %0d bit %0d", f.sram,
                                 f.aggressor_address, f.aggressor_bit, cause, effect, f.address, f.bit_index);
            end
            FAULT_A_ADDRESS_PIN: return $sformatf("SRAM %0d A_ADDR[%0d] stuck at %0d", f.sram, f.bit_index, f.value);
            FAULT_B_ADDRESS_PIN: return $sformatf("SRAM %0d B_ADDR[%0d] stuck at %0d", f.sram, f.bit_index, f.value);
            FAULT_A_DATA_PIN:    return $sformatf("SRAM %0d A_DIN[%0d] stuck at %0d", f.sram, f.bit_index, f.value);
            FAULT_A_ENABLE_PIN:  return $sformatf("SRAM %0d A_MEN/A_WEN stuck at %0d", f.sram, f.value);
            default:             return "unknown fault";
        endcase
    endfunction

    // SRAM pins against the schedule: every SRAM, every operation, in the same cycles
    function automatic void check_operations(realtime start_ready, realtime after, realtime end_at = -1.0);
        operation_t by_sram [SRAMS][$];
        realtime    origin;

        foreach (operations[k])
            if (operations[k].at > after && (end_at < 0.0 || operations[k].at < end_at) &&
                operations[k].sram >= 0 && operations[k].sram < SRAMS)
                by_sram[operations[k].sram].push_back(operations[k]);

        for (int sram = 0; sram < SRAMS; sram++) begin
            int count = by_sram[sram].size() < schedule.size() ? by_sram[sram].size() : schedule.size();
            count_check();
            if (by_sram[sram].size() != schedule.size())
                fail($sformatf("SRAM %0d took %0d operations, the run has %0d", sram, by_sram[sram].size(),
                               schedule.size()));
            if (count == 0)
                continue;
            if (sram == 0) begin
                origin = by_sram[0][0].at;
                if (origin > start_ready + FIRST_OPERATION_EDGE * clk_period_ns + 0.01)
                    fail($sformatf("first operation %.3f ns after PREADY of the start, later than the third edge after the start",
                                   origin - start_ready));
            end else if (by_sram[sram][0].at != origin) begin
                fail($sformatf("SRAM %0d starts %.3f ns after SRAM 0", sram, by_sram[sram][0].at - origin));
            end
            for (int k = 0; k < count; k++) begin
                operation_t seen = by_sram[sram][k];
                scheduled_t due = schedule[k];
                int         offset = $rtoi((seen.at - by_sram[sram][0].at) / clk_period_ns + 0.5);
                if (seen.write != due.write || seen.address != due.address || offset != due.offset ||
                    (due.write && seen.data !== due.data)) begin
                    fail($sformatf({"SRAM %0d operation %0d (background %0d element %0d): expected %s of address %0d",
                                    " data %08h in cycle %0d, seen %s of address %0d data %08h in cycle %0d"},
                                   sram, k, due.background, due.element, due.write ? "write" : "read", due.address,
                                   due.data, due.offset, seen.write ? "write" : "read", seen.address, seen.data,
                                   offset));
                    break;
                end
            end
        end
    endfunction

    function automatic void check_violations();
        count_check();
        foreach (violations[k])
            fail(violations[k]);
        violations.delete();
    endfunction

    // One run

    task automatic start_run(input logic [31:0] control, output realtime ready_at);
        write_register(ADDR_CONTROL, RESYNC, "resync with every link disabled");
        write_expect(ADDR_BIST_CONTROL, control, 0, "start", ready_at);
    endtask

    task automatic check_result(outcome_t expected, logic [31:0] control);
        logic [31:0] status;
        logic [31:0] bits;
        logic [31:0] word;
        logic [31:0] expected_status = status_word(expected, 0);

        read_register(ADDR_BIST_STATUS, status);
        read_register(ADDR_BIST_FAIL_BITS, bits);
        read_register(ADDR_BIST_FAIL_WORD, word);
        if (status !== expected_status)
            fail($sformatf("BIST_STATUS %08h (%s), expected %08h (%s)", status, describe_status(status),
                           expected_status, describe_status(expected_status)));
        if (bits !== (expected.failed ? expected.bits : 32'h0))
            fail($sformatf("BIST_FAIL_BITS %08h, expected %08h", bits, expected.failed ? expected.bits : 32'h0));
        if (word !== (expected.failed ? expected.word : 32'h0))
            fail($sformatf("BIST_FAIL_WORD %08h, expected %08h", word, expected.failed ? expected.word : 32'h0));
        expect_register(ADDR_BIST_CONTROL, control & CONTROL_BITS, "settings of the start");
        $display("figures %s: record %s bits %08h word %08h", case_names[current], describe_status(status), bits, word);
    endtask

    // Status reads around the end of the run. DONE rises 5,633 cycles after the first SRAM operation,
    // with the final flags and record, and a read can reach the controller at any time between its setup
    // phase and its PREADY.
    task automatic poll_done(outcome_t expected, realtime start_ready, realtime after);
        realtime     done_at = -1.0;
        logic [31:0] status;
        logic [31:0] final_status = status_word(expected, 0);

        foreach (operations[k])
            if (operations[k].at > after) begin
                done_at = operations[k].at + (RUN_CYCLES - FIRST_OPERATION_EDGE) * clk_period_ns;
                break;
            end
        if (done_at < 0.0) begin
            fail("no SRAM operation in the run");
            wait_until(start_ready + RUN_CYCLES * clk_period_ns);
            return;
        end

        wait_until(done_at - 70 * clk_period_ns);
        for (int poll = 0; poll < 8; poll++) begin
            realtime ready_at;
            bit      error;
            apb_access(0, ADDR_BIST_STATUS, '0, WAITS_BIST_READ, status, error, ready_at);
            count_check();
            if (error)
                fail("status read refused");
            if (status[1] === 1'b1) begin
                if (ready_at < done_at)
                    fail($sformatf("DONE read %.3f ns before the run's last result is due", done_at - ready_at));
                if (status !== final_status)
                    fail($sformatf("first status with DONE %08h (%s), expected %08h (%s)", status,
                                   describe_status(status), final_status, describe_status(final_status)));
                return;
            end
            if (status[0] !== 1'b1)
                fail($sformatf("status %08h near the end of the run, neither busy nor done", status));
            if (setup_at > done_at)
                fail($sformatf("read set up %.3f ns after the run's last result is due still shows busy",
                               setup_at - done_at));
        end
        fail("DONE never seen");
        wait_until(start_ready + RUN_CYCLES * clk_period_ns);
    endtask

    int unsigned case_seed = 32'h5EED_0000;

    // Reset, resync with no link, start, wait out the run, then the status against the prediction
    task automatic run_case(string name, fault_t f, bit detected = 1, logic [31:0] control = '0);
        outcome_t    expected;
        logic [31:0] status;
        realtime     ready_at;
        realtime     reset_done;

        if (only_case != "" && only_case != name)
            return;
        begin_case(name);
        fault = f;
        fill_seed = case_seed++;
        fill_generation++;
        pulse_tp_reset();
        reset_done = $realtime;
        check_violations();
        operations.delete();

        expected = predict(f, fill_seed, control);
        count_check();
        if (expected.failed != detected)
            fail($sformatf("the bench's prediction %s the fault, the specification says it is %s",
                           expected.failed ? "detects" : "misses", detected ? "detected" : "not detected"));
        if (f.kind != FAULT_NONE && control == '0 && expected.flags != 12'(expected.failed) << f.sram)
            fail($sformatf("the bench's prediction flags %03h for a fault in SRAM %0d", expected.flags, f.sram));
        $display("figures %s: %s; expected %s bits %08h word %08h", name, describe_fault(f),
                 describe_status(status_word(expected, 0)), expected.bits, expected.word);

        start_run(control, ready_at);
        read_register(ADDR_BIST_STATUS, status);
        if (status !== BUSY)
            fail($sformatf("status after the start %08h (%s), expected busy alone", status, describe_status(status)));

        poll_done(expected, ready_at, reset_done);
        check_result(expected, control);
        check_operations(ready_at, reset_done);
        check_violations();
        end_case();
    endtask

    // Faults

    function automatic fault_t no_fault();
        return '{kind: FAULT_NONE, sram: -1, default: 0};
    endfunction

    function automatic fault_t cell_fault(fault_kind_t kind, int sram, int address, int bit_index, bit value);
        fault_t f = no_fault();
        f.kind = kind;
        f.sram = sram;
        f.address = address;
        f.bit_index = bit_index;
        f.value = value;
        return f;
    endfunction

    function automatic fault_t decoder_fault(int sram, int address, int row);
        fault_t f = cell_fault(FAULT_DECODER, sram, address, 0, 0);
        f.aggressor_address = row;
        return f;
    endfunction

    function automatic fault_t coupling_fault(int sram, coupling_t coupling, int aggressor_address,
                                              int aggressor_bit, bit rising_or_state, int address, int bit_index,
                                              bit value);
        fault_t f = cell_fault(FAULT_COUPLING, sram, address, bit_index, value);
        f.coupling = coupling;
        f.aggressor_address = aggressor_address;
        f.aggressor_bit = aggressor_bit;
        f.rising = rising_or_state;
        f.state = rising_or_state;
        return f;
    endfunction

    // A victim bit that takes the aggressor's state while the aggressor holds it, so the two must
    // differ for the fault to show
    function automatic fault_t word_coupling(int sram, int address, int aggressor_bit, int victim_bit, bit state);
        return coupling_fault(sram, COUPLING_STATE, address, aggressor_bit, state, address, victim_bit, state);
    endfunction

    // Rules of the start

    task automatic case_rules();
        realtime     ready_at;
        realtime     start_ready;
        realtime     reset_at;
        logic [31:0] status;
        logic [31:0] first = CHECK | 32'h0000_3A50 | CHECK_SOLID;
        logic [31:0] second = CHECK | (32'd3 << 4) | CHECK_ALL_ADDRESSES | CHECK_SOLID;

        if (only_case != "" && only_case != "rules")
            return;
        begin_case("rules");
        fault = no_fault();
        fill_seed = case_seed++;
        fill_generation++;
        pulse_tp_reset();
        check_violations();
        operations.delete();

        // Every link is taken after the reset
        expect_register(ADDR_BIST_STATUS, 32'h0, "status after rst_tp_n");
        write_expect(ADDR_BIST_CONTROL, 32'h0, 1, "start after rst_tp_n without a resync", ready_at);
        write_register(ADDR_CONTROL, 32'h0, "link enable cleared without a resync");
        write_expect(ADDR_BIST_CONTROL, 32'h0, 1, "start after a link enable write without a resync", ready_at);
        write_register(ADDR_CONTROL, RESYNC | 32'h1, "resync with link 0 enabled");
        write_expect(ADDR_BIST_CONTROL, 32'h0, 1, "start after a resync that took link 0", ready_at);
        write_register(ADDR_CONTROL, RESYNC, "resync with every link disabled");
        write_expect(ADDR_BIST_STATUS, 32'h1, 1, "write of the read-only BIST_STATUS", ready_at);
        write_expect(ADDR_BIST_FAIL_BITS, 32'h1, 1, "write of the read-only BIST_FAIL_BITS", ready_at);
        write_expect(ADDR_BIST_FAIL_WORD, 32'h1, 1, "write of the read-only BIST_FAIL_WORD", ready_at);
        write_register(ADDR_CONTROL, RESYNC | 32'h1, "resync with link 0 enabled");
        expect_register(ADDR_BIST_STATUS, 32'h0, "status after refused starts");
        expect_register(ADDR_BIST_CONTROL, 32'h0, "settings after refused starts");
        count_check();
        if (operations.size() != 0)
            fail($sformatf("%0d SRAM operations before any accepted start", operations.size()));

        // A run, and the requests that it refuses or takes
        write_register(ADDR_CONTROL, RESYNC, "resync with every link disabled");
        write_expect(ADDR_BIST_CONTROL, first, 0, "start", start_ready);
        write_expect(ADDR_BIST_CONTROL, second, 1, "second start during a run", ready_at);
        write_expect(ADDR_CONTROL, RESYNC | 32'h0A5, 1, "resync during a run", ready_at);
        expect_register(ADDR_CONTROL, 32'h0, "link enable after a refused resync");
        write_register(ADDR_CONTROL, 32'h0F0, "link enable during a run");
        expect_register(ADDR_CONTROL, 32'h0F0, "link enable written during a run");
        expect_register(ADDR_BIST_CONTROL, first, "settings after a refused second start");
        read_register(ADDR_BIST_STATUS, status);
        if (status[1:0] !== 2'b01)
            fail($sformatf("status during the run %08h (%s)", status, describe_status(status)));

        // presetn alone leaves the run alone
        @(negedge pclk);
        presetn = 1'b0;
        repeat (8) @(negedge pclk);
        presetn = 1'b1;
        repeat (6) @(negedge pclk);
        wait_until(start_ready + RUN_CYCLES * clk_period_ns);
        check_result(predict(no_fault(), fill_seed, first), first);
        check_operations(start_ready, 0.0);

        // The link enable write took no link, so a start is still possible. It clears the first run's flag
        // and record, and rst_tp_n then aborts it.
        write_expect(ADDR_BIST_CONTROL, second, 0, "start after a run and a link enable write", ready_at);
        wait_until(ready_at + 600 * clk_period_ns);
        begin
            outcome_t so_far = predict(no_fault(), fill_seed, second);
            read_register(ADDR_BIST_STATUS, status);
            if (status !== status_word(so_far, 1))
                fail($sformatf("status 600 cycles into a self-checked run %08h (%s), expected %08h (%s)", status,
                               describe_status(status), status_word(so_far, 1),
                               describe_status(status_word(so_far, 1))));
        end
        assert_tp_reset();
        reset_at = $realtime;
        pulse_tp_reset();
        count_check();
        foreach (operations[k])
            if (operations[k].at > reset_at + clk_period_ns) begin
                fail($sformatf("SRAM %0d %s of address %0d at %.3f ns, after rst_tp_n aborted the run",
                               operations[k].sram, operations[k].write ? "write" : "read", operations[k].address,
                               operations[k].at));
                break;
            end
        expect_register(ADDR_BIST_STATUS, 32'h0, "status after rst_tp_n during a run");
        expect_register(ADDR_BIST_FAIL_BITS, 32'h0, "failing bits after rst_tp_n during a run");
        expect_register(ADDR_BIST_FAIL_WORD, 32'h0, "word after rst_tp_n during a run");
        expect_register(ADDR_BIST_CONTROL, 32'h0, "settings after rst_tp_n during a run");
        check_violations();
        end_case();
    endtask

    // A start write that presetn withdraws after `access_cycles` cycles of its access phase. The request
    // rises at the end of the first access cycle and is acknowledged within the next, so a withdrawal in
    // the first cycle must leave no run and one in the fourth must leave a run; in between the status
    // must agree with the SRAM pins.
    task automatic start_withdrawn(int access_cycles, logic [31:0] control);
        outcome_t    expected = predict(no_fault(), fill_seed, control);
        logic [31:0] status;
        realtime     withdrawn_at;
        realtime     after;
        bit          performed;

        after = $realtime;
        operations.delete();
        write_register(ADDR_CONTROL, RESYNC, "resync with every link disabled");
        repeat (3) @(negedge pclk);
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b1;
        apb_paddr   = ADDR_BIST_CONTROL;
        apb_pwdata  = control;
        apb_pstrb   = 4'b1111;
        @(negedge pclk);
        apb_penable = 1'b1;
        repeat (access_cycles) begin
            @(negedge pclk);
            if (apb_pready === 1'b1)
                fail($sformatf("PREADY after %0d access cycles of a start", access_cycles));
        end
        presetn      = 1'b0;
        withdrawn_at = $realtime;
        apb_psel     = 1'b0;
        apb_penable  = 1'b0;
        apb_pwrite   = 1'b0;
        apb_paddr    = '0;
        apb_pwdata   = '0;
        apb_pstrb    = '0;
        repeat (8) @(negedge pclk);
        presetn = 1'b1;
        repeat (8) @(negedge pclk);

        read_register(ADDR_BIST_STATUS, status);
        performed = status[0] === 1'b1 || status[1] === 1'b1;
        count_check();
        if (access_cycles == 0 && performed)
            fail("start withdrawn in its first access cycle was performed");
        if (access_cycles == 3 && !performed)
            fail("start withdrawn after its acknowledge was not performed");
        $display("figures %s: start withdrawn after %0d access cycles %s", case_names[current], access_cycles,
                 performed ? "performed" : "not performed");
        // A request already inside the clk_tp synchronizer when presetn falls is still taken, up to three
        // edges later, and BUSY rises two edges after the clk_tp side takes a start
        if (performed) begin
            poll_done(expected, withdrawn_at, after);
            check_result(expected, control);
            check_operations(withdrawn_at + 4 * clk_period_ns, after);
        end else begin
            if (status !== 32'h0)
                fail($sformatf("status %08h after a withdrawn start", status));
            expect_register(ADDR_BIST_CONTROL, 32'h0, "settings after a withdrawn start");
            count_check();
            if (operations.size() != 0)
                fail($sformatf("%0d SRAM operations after a withdrawn start", operations.size()));
        end
    endtask

    task automatic case_start_presetn();
        logic [31:0] control = CHECK | (32'd10 << 4) | (32'd200 << 8) | CHECK_CHECKER;

        if (only_case != "" && only_case != "start_presetn")
            return;
        begin_case("start_presetn");
        fault = no_fault();
        for (int access_cycles = 0; access_cycles < 4; access_cycles++) begin
            fill_seed = case_seed++;
            fill_generation++;
            pulse_tp_reset();
            check_violations();
            start_withdrawn(access_cycles, control);
        end
        check_violations();
        end_case();
    endtask

    // Under scan_mode the SRAM enables stay low, even in a run
    task automatic case_scan_mode();
        realtime ready_at;
        realtime from;

        if (only_case != "" && only_case != "scan_mode")
            return;
        begin_case("scan_mode");
        fault = no_fault();
        fill_seed = case_seed++;
        fill_generation++;
        pulse_tp_reset();
        check_violations();
        start_run('0, ready_at);
        wait_until(ready_at + 1000 * clk_period_ns);
        @(negedge clk_tp);
        scan_mode = 1'b1;
        from = $realtime;
        repeat (200) @(negedge clk_tp);
        count_check();
        foreach (operations[k])
            if (operations[k].at > from) begin
                fail($sformatf("SRAM %0d %s of address %0d at %.3f ns under scan_mode", operations[k].sram,
                               operations[k].write ? "write" : "read", operations[k].address, operations[k].at));
                break;
            end
        scan_mode = 1'b0;

        // Both resets after a cycle with scan_mode
        @(negedge clk_tp);
        rst_tp_n = 1'b0;
        presetn  = 1'b0;
        #(10 * pclk_period_ns);
        @(negedge clk_tp);
        rst_tp_n = 1'b1;
        presetn  = 1'b1;
        #(8 * pclk_period_ns);
        expect_register(ADDR_BIST_STATUS, 32'h0, "status after scan_mode and both resets");
        check_violations();
        end_case();
    endtask

    // Requests across the end of a run

    localparam logic [31:0] END_FIRST_CONTROL  = CHECK | (32'd7 << 4) | (32'd44 << 8) | CHECK_CHECKER;
    localparam logic [31:0] END_SECOND_CONTROL = (32'd2 << 4) | (32'd181 << 8) | CHECK_SOLID | (32'd4 << 28);
    localparam logic [31:0] END_LINK_ENABLE    = 32'h0000_05A3;
    localparam int          END_OFFSET_FIRST   = -8;
    localparam int          END_OFFSET_LAST    = 3;

    // The request rises at the end of the first access cycle and passes two clk_tp flops, so the
    // clk_tp side decides in the cycle after the second. With the request edge half a cycle from a
    // clk_tp edge, that cycle starts at the fall of BUSY from offset -2 on.
    localparam int END_FIRST_SERVED = -2;

    // Lengthens one low phase of pclk so that a rising edge comes at `at`. The bus is idle, and a
    // longer pclk cycle only gives the handshake more time.
    task automatic pclk_rise_at(realtime at);
        realtime lead;

        @(posedge pclk);
        lead = at - $realtime - pclk_period_ns;
        count_check();
        if (lead < 0.0) begin
            fail($sformatf("pclk edge wanted %.3f ns ago", -lead));
            return;
        end
        pclk_extra_ns = lead - pclk_period_ns * $rtoi(lead / pclk_period_ns);
        while ($realtime < at - 0.0005)
            @(posedge pclk);
        if ($realtime > at + 0.0005)
            fail($sformatf("pclk rose %.3f ns after the edge wanted", $realtime - at));
    endtask

    // A write whose request edge, the pclk edge that ends its first access cycle, comes `offset` and a
    // half clk_tp cycles after `fall`
    task automatic write_at_offset(input realtime fall, input int offset, input logic [15:0] addr,
                                   input logic [31:0] data, output bit error, output realtime setup,
                                   output realtime ready_at);
        logic [31:0] rdata;

        pclk_rise_at(fall + (offset + 0.5) * clk_period_ns - 4 * pclk_period_ns);
        apb_access(1, addr, data, WAITS_GLOBAL, rdata, error, ready_at);
        setup = setup_at;
    endtask

    // Fresh setup and a self-checked run, up to shortly before its end. BUSY falls 5,633 cycles after the
    // first SRAM operation, and fall is negative without one.
    task automatic run_to_end(output outcome_t expected, output realtime start_ready, output realtime after,
                              output realtime fall);
        logic [31:0] status;

        fill_seed = case_seed++;
        fill_generation++;
        pulse_tp_reset();
        after = $realtime;
        check_violations();
        operations.delete();
        expected = predict(no_fault(), fill_seed, END_FIRST_CONTROL);
        fall = -1.0;

        start_run(END_FIRST_CONTROL, start_ready);
        wait_until(start_ready + 2 * FIRST_OPERATION_EDGE * clk_period_ns);
        foreach (operations[k])
            if (operations[k].at > after) begin
                fall = operations[k].at + (RUN_CYCLES - FIRST_OPERATION_EDGE) * clk_period_ns;
                break;
            end
        count_check();
        if (fall < 0.0) begin
            fail("no SRAM operation after the first start");
            return;
        end

        wait_until(fall - 100 * clk_period_ns);
        read_register(ADDR_BIST_STATUS, status);
        if (status !== status_word(expected, 1))
            fail($sformatf("status 100 cycles before the end %08h (%s), expected %08h (%s)", status,
                           describe_status(status), status_word(expected, 1),
                           describe_status(status_word(expected, 1))));
    endtask

    function automatic void check_no_operation(realtime after, string label);
        count_check();
        foreach (operations[k])
            if (operations[k].at > after) begin
                fail($sformatf("%s: SRAM %0d %s of address %0d %.1f cycles after BUSY fell", label,
                               operations[k].sram, operations[k].write ? "write" : "read", operations[k].address,
                               (operations[k].at - after) / clk_period_ns));
                break;
            end
    endfunction

    // Outcomes by offset are 1 served, 0 refused and -1 with no run to end. They must change once, from
    // refused to served, at the offset that the handshake gives.
    function automatic void check_sweep(string request, int outcomes [$]);
        int    first_served = END_OFFSET_LAST + 1;
        int    last_refused = END_OFFSET_FIRST - 1;
        string line = "";

        foreach (outcomes[index]) begin
            int offset = END_OFFSET_FIRST + index;
            if (outcomes[index] == 1 && first_served > END_OFFSET_LAST)
                first_served = offset;
            if (outcomes[index] == 0)
                last_refused = offset;
            line = {line, outcomes[index] == 1 ? "S" : outcomes[index] == 0 ? "R" : "-"};
        end
        $display("figures %s: %s at offsets %0d to %0d: %s", case_names[current], request, END_OFFSET_FIRST,
                 END_OFFSET_LAST, line);

        count_check();
        if (first_served > END_OFFSET_LAST)
            fail($sformatf("no %s served across the end of a run", request));
        else if (last_refused < END_OFFSET_FIRST)
            fail($sformatf("no %s refused across the end of a run", request));
        else if (last_refused > first_served)
            fail($sformatf("%s served at offset %0d and refused at the later offset %0d", request, first_served,
                           last_refused));
        else if (first_served != END_FIRST_SERVED)
            fail($sformatf("%s first served at offset %0d, the handshake gives %0d", request, first_served,
                           END_FIRST_SERVED));
    endfunction

    // A second start swept across the end of a run. A refused one leaves the run's result, and a served
    // one runs.
    task automatic case_start_at_run_end();
        int outcomes [$];

        if (only_case != "" && only_case != "start_at_run_end")
            return;
        begin_case("start_at_run_end");
        fault = no_fault();
        for (int offset = END_OFFSET_FIRST; offset <= END_OFFSET_LAST; offset++) begin
            outcome_t    first;
            outcome_t    second;
            realtime     first_ready;
            realtime     after;
            realtime     fall;
            realtime     setup;
            realtime     ready_at;
            bit          error;
            logic [31:0] status;

            run_to_end(first, first_ready, after, fall);
            if (fall < 0.0) begin
                outcomes.push_back(-1);
                continue;
            end
            write_at_offset(fall, offset, ADDR_BIST_CONTROL, END_SECOND_CONTROL, error, setup, ready_at);
            outcomes.push_back(error ? 0 : 1);
            $display("figures %s: offset %0d, request %.1f cycles from the fall of BUSY, start %s", case_names[current],
                     offset, offset + 0.5, error ? "refused" : "served");

            if (error) begin
                check_result(first, END_FIRST_CONTROL);
                check_no_operation(fall, "after a refused start");
                check_operations(first_ready, after);
            end else begin
                realtime done_at = -1.0;

                second = predict(no_fault(), fill_seed, END_SECOND_CONTROL);
                read_register(ADDR_BIST_STATUS, status);
                if (status !== BUSY)
                    fail($sformatf("status after a served start %08h (%s), expected busy alone", status,
                                   describe_status(status)));
                poll_done(second, ready_at, fall);
                check_result(second, END_SECOND_CONTROL);
                check_operations(ready_at, fall);
                check_operations(first_ready, after, fall);

                // DONE against the bounds of the start write at the ports
                foreach (operations[k])
                    if (operations[k].at > fall) begin
                        done_at = operations[k].at + (RUN_CYCLES - FIRST_OPERATION_EDGE) * clk_period_ns;
                        break;
                    end
                count_check();
                if (done_at >= 0.0 && (done_at < setup + RUN_CYCLES * clk_period_ns - 0.01 ||
                                       done_at > ready_at + RUN_CYCLES * clk_period_ns + 0.01))
                    fail($sformatf("DONE due %.1f cycles after the setup phase and %.1f after PREADY of the start",
                                   (done_at - setup) / clk_period_ns, (done_at - ready_at) / clk_period_ns));
            end
            check_violations();
        end
        check_sweep("start", outcomes);
        end_case();
    endtask

    // A resync swept across the end of a run. A refused one leaves LINK_ENABLE, so a start is taken, and a
    // served one takes links, so a start is refused.
    task automatic case_resync_at_run_end();
        int outcomes [$];

        if (only_case != "" && only_case != "resync_at_run_end")
            return;
        begin_case("resync_at_run_end");
        fault = no_fault();
        for (int offset = END_OFFSET_FIRST; offset <= END_OFFSET_LAST; offset++) begin
            outcome_t    first;
            realtime     first_ready;
            realtime     after;
            realtime     fall;
            realtime     setup;
            realtime     ready_at;
            bit          error;
            logic [31:0] status;

            run_to_end(first, first_ready, after, fall);
            if (fall < 0.0) begin
                outcomes.push_back(-1);
                continue;
            end
            write_at_offset(fall, offset, ADDR_CONTROL, RESYNC | END_LINK_ENABLE, error, setup, ready_at);
            outcomes.push_back(error ? 0 : 1);
            $display("figures %s: offset %0d, request %.1f cycles from the fall of BUSY, resync %s",
                     case_names[current], offset, offset + 0.5, error ? "refused" : "served");

            expect_register(ADDR_CONTROL, error ? 32'h0 : END_LINK_ENABLE,
                            error ? "link enable after a refused resync" : "link enable after a served resync");
            check_result(first, END_FIRST_CONTROL);
            check_no_operation(fall, "after the resync");
            check_operations(first_ready, after);

            write_expect(ADDR_BIST_CONTROL, END_SECOND_CONTROL, !error,
                         error ? "start after a refused resync" : "start after a served resync", ready_at);
            read_register(ADDR_BIST_STATUS, status);
            if (error && status !== BUSY)
                fail($sformatf("status after a start with no link taken %08h (%s), expected busy alone", status,
                               describe_status(status)));
            if (!error) begin
                if (status !== status_word(first, 0))
                    fail($sformatf("status after a start refused for the links %08h (%s), expected %08h (%s)",
                                   status, describe_status(status), status_word(first, 0),
                                   describe_status(status_word(first, 0))));
                expect_register(ADDR_BIST_CONTROL, END_FIRST_CONTROL & CONTROL_BITS,
                                "settings after a start refused for the links");
                check_no_operation(fall, "after a start refused for the links");
            end
            check_violations();
        end
        check_sweep("resync", outcomes);
        end_case();
    endtask

    // Refused writes across rst_tp_n

    localparam logic [31:0] REFUSED_CONTROL    = CHECK | (32'd6 << 4) | (32'd130 << 8) | CHECK_CHECKER;
    localparam logic [31:0] REFUSED_RESYNC     = RESYNC | 32'h0000_0FFF;
    localparam int          REFUSED_FALLS      = 64;
    localparam real         REFUSED_FALL_FIRST = 1.0;
    localparam real         REFUSED_FALL_STEP  = 2.0;

    function automatic realtime refused_fall(int point);
        return REFUSED_FALL_FIRST + REFUSED_FALL_STEP * point;
    endfunction

    // A write driven as apb_access drives it, with rst_tp_n falling `fall` ns after the pclk edge that
    // begins its setup phase, low for eight pclk cycles and released on clk_tp. Its wait states stay out
    // of apb_wait_states, because an access that the slave ends for the reset may be shorter than its
    // figure.
    task automatic write_across_tp_reset(input logic [15:0] addr, input logic [31:0] data, input realtime fall,
                                         output bit ended, output bit error, output int waits);
        waits = 0;
        ended = 0;
        error = 0;
        repeat (2) @(negedge pclk);
        @(posedge pclk);
        fork
            begin
                #(fall);
                rst_tp_n = 1'b0;
                #(8 * pclk_period_ns);
                @(negedge clk_tp);
                rst_tp_n = 1'b1;
            end
            begin
                @(negedge pclk);
                apb_psel    = 1'b1;
                apb_penable = 1'b0;
                apb_pwrite  = 1'b1;
                apb_paddr   = addr;
                apb_pwdata  = data;
                apb_pstrb   = 4'b1111;
                @(negedge pclk);
                apb_penable = 1'b1;
                while (apb_pready !== 1'b1 && waits <= APB_WAITS_MOST) begin
                    @(negedge pclk);
                    waits++;
                end
                ended = apb_pready === 1'b1;
                error = apb_pslverr === 1'b1;
                @(posedge pclk);
                @(negedge pclk);
                apb_psel    = 1'b0;
                apb_penable = 1'b0;
                apb_pwrite  = 1'b0;
                apb_paddr   = '0;
                apb_pwdata  = '0;
                apb_pstrb   = '0;
            end
        join
        #(8 * pclk_period_ns);
    endtask

    // A refused write is never performed, so it ends with PSLVERR within its figure wherever the fall
    // comes. Points are E with PSLVERR, A without it and - never ended.
    function automatic string judge_refused(string request, realtime fall, bit ended, bit error, int waits);
        count_check();
        if (!ended) begin
            fail($sformatf("refused %s with rst_tp_n falling %.0f ns after the setup edge never ended", request,
                           fall));
            return "-";
        end
        if (waits > WAITS_GLOBAL)
            fail($sformatf("refused %s with rst_tp_n falling %.0f ns after the setup edge took %0d wait states, the figure is %0d",
                           request, fall, waits, WAITS_GLOBAL));
        if (!error) begin
            fail($sformatf("refused %s with rst_tp_n falling %.0f ns after the setup edge ended without PSLVERR",
                           request, fall));
            return "A";
        end
        return "E";
    endfunction

    function automatic void report_refused(string request, string line);
        int      kept = 0;
        realtime first_lost = -1.0;
        realtime last_lost = -1.0;
        string   lost = "";

        for (int point = 0; point < line.len(); point++) begin
            if (line[point] == "E") begin
                kept++;
            end else begin
                if (first_lost < 0.0)
                    first_lost = refused_fall(point);
                last_lost = refused_fall(point);
            end
        end
        if (first_lost >= 0.0)
            lost = $sformatf(", lost from %.0f to %.0f ns", first_lost, last_lost);
        $display("figures %s: refused %s, %0d falls of rst_tp_n %.0f to %.0f ns after the setup edge, %0d with PSLVERR%s: %s",
                 case_names[current], request, line.len(), refused_fall(0), refused_fall(line.len() - 1), kept, lost,
                 line);
    endfunction

    // A start refused for the links that rst_tp_n takes, swept against a second rst_tp_n
    task automatic case_refused_start_tp_reset();
        string line = "";

        if (only_case != "" && only_case != "refused_start_tp_reset")
            return;
        begin_case("refused_start_tp_reset");
        fault = no_fault();
        for (int point = 0; point < REFUSED_FALLS; point++) begin
            realtime fall = refused_fall(point);
            bit      ended;
            bit      error;
            int      waits;

            pulse_tp_reset();
            check_violations();
            operations.delete();
            expect_register(ADDR_BIST_STATUS, 32'h0, "status after rst_tp_n");

            write_across_tp_reset(ADDR_BIST_CONTROL, REFUSED_CONTROL, fall, ended, error, waits);
            line = {line, judge_refused("start", fall, ended, error, waits)};

            expect_register(ADDR_BIST_STATUS, 32'h0, "status after a refused start and rst_tp_n");
            expect_register(ADDR_BIST_CONTROL, 32'h0, "settings after a refused start and rst_tp_n");
            count_check();
            if (operations.size() != 0)
                fail($sformatf("%0d SRAM operations after a refused start, rst_tp_n falling %.0f ns after the setup edge",
                               operations.size(), fall));
            check_violations();
        end
        report_refused("start", line);
        end_case();
    endtask

    // A resync refused during a run, swept against rst_tp_n, which then aborts the run
    task automatic case_refused_resync_tp_reset();
        string line = "";

        if (only_case != "" && only_case != "refused_resync_tp_reset")
            return;
        begin_case("refused_resync_tp_reset");
        fault = no_fault();
        for (int point = 0; point < REFUSED_FALLS; point++) begin
            realtime     fall = refused_fall(point);
            realtime     ready_at;
            logic [31:0] status;
            bit          ended;
            bit          error;
            int          waits;

            fill_seed = case_seed++;
            fill_generation++;
            pulse_tp_reset();
            check_violations();
            operations.delete();

            start_run(REFUSED_CONTROL, ready_at);
            read_register(ADDR_BIST_STATUS, status);
            if (status !== BUSY)
                fail($sformatf("status after the start %08h (%s), expected busy alone", status,
                               describe_status(status)));

            write_across_tp_reset(ADDR_CONTROL, REFUSED_RESYNC, fall, ended, error, waits);
            line = {line, judge_refused("resync", fall, ended, error, waits)};

            expect_register(ADDR_BIST_STATUS, 32'h0, "status after rst_tp_n during a run");
            expect_register(ADDR_BIST_CONTROL, 32'h0, "settings after rst_tp_n during a run");
            check_violations();
        end
        report_refused("resync", line);
        end_case();
    endtask

    // Sequence

    initial begin
        build_schedule();
        begin_case("setup");

        // Registers behind clock gates reset only on a falling edge, so the resets start high
        #1;
        rst_tp_n = 1'b0;
        presetn  = 1'b0;
        #(10 * pclk_period_ns);
        @(negedge clk_tp);
        rst_tp_n = 1'b1;
        presetn  = 1'b1;
        #(8 * pclk_period_ns);
        expect_register(ADDR_ID, ID_VALUE, "identification");
        count_check();
        for (int sram = 0; sram < SRAMS; sram++)
            if (!instance_seen[sram])
                fail($sformatf("no SRAM model instance found for link %0d", sram));
        check_violations();
        end_case();

        run_case("good", no_fault(), 0);

        run_case("stuck0_first", cell_fault(FAULT_STUCK, 0, 0, 5, 0));
        run_case("stuck0_middle", cell_fault(FAULT_STUCK, 1, 128, 31, 0));
        run_case("stuck0_last", cell_fault(FAULT_STUCK, 2, 255, 16, 0));
        run_case("stuck1_first", cell_fault(FAULT_STUCK, 3, 0, 0, 1));
        run_case("stuck1_middle", cell_fault(FAULT_STUCK, 4, 128, 14, 1));
        run_case("stuck1_last", cell_fault(FAULT_STUCK, 5, 255, 27, 1));

        run_case("rise_first", cell_fault(FAULT_TRANSITION, 6, 0, 9, 0));
        run_case("rise_middle", cell_fault(FAULT_TRANSITION, 7, 128, 20, 0));
        run_case("rise_last", cell_fault(FAULT_TRANSITION, 8, 255, 3, 0));
        run_case("fall_first", cell_fault(FAULT_TRANSITION, 9, 0, 30, 1));
        run_case("fall_middle", cell_fault(FAULT_TRANSITION, 10, 128, 1, 1));
        run_case("fall_last", cell_fault(FAULT_TRANSITION, 11, 255, 12, 1));

        run_case("decoder_first", decoder_fault(11, 0, 1));
        run_case("decoder_middle", decoder_fault(0, 128, 136));
        run_case("decoder_last", decoder_fault(5, 255, 127));

        run_case("word_coupling_first", word_coupling(2, 0, 4, 7, 1));
        run_case("word_coupling_middle", word_coupling(8, 128, 31, 0, 0));
        run_case("word_coupling_last", word_coupling(10, 255, 10, 21, 1));
        run_case("word_coupling_even_first", word_coupling(3, 0, 2, 6, 1), 0);
        run_case("word_coupling_even_middle", word_coupling(6, 128, 17, 31, 0), 0);
        run_case("word_coupling_even_last", word_coupling(9, 255, 8, 0, 1), 0);
        run_case("word_coupling_even_opposite",
                 coupling_fault(1, COUPLING_STATE, 128, 12, 1, 128, 14, 0));

        run_case("word_coupling_idempotent",
                 coupling_fault(7, COUPLING_IDEMPOTENT, 0, 2, 1, 0, 9, 1));

        run_case("row_coupling_first", coupling_fault(4, COUPLING_IDEMPOTENT, 0, 3, 1, 1, 3, 0));
        run_case("row_coupling_middle", coupling_fault(7, COUPLING_INVERSION, 129, 25, 0, 128, 26, 0));
        run_case("row_coupling_last", coupling_fault(1, COUPLING_STATE, 254, 18, 0, 255, 18, 1));

        run_case("pin_a_address0", cell_fault(FAULT_A_ADDRESS_PIN, 6, 0, 0, 1));
        run_case("pin_a_address7", cell_fault(FAULT_A_ADDRESS_PIN, 10, 0, 7, 0));
        run_case("pin_b_address3", cell_fault(FAULT_B_ADDRESS_PIN, 2, 0, 3, 1));
        run_case("pin_b_address6", cell_fault(FAULT_B_ADDRESS_PIN, 9, 0, 6, 0));
        run_case("pin_a_data0", cell_fault(FAULT_A_DATA_PIN, 11, 0, 0, 0));
        run_case("pin_a_data30", cell_fault(FAULT_A_DATA_PIN, 3, 0, 30, 1));
        run_case("pin_a_enable", cell_fault(FAULT_A_ENABLE_PIN, 8, 0, 0, 0));

        // Self-check on a good memory
        run_case("self_check_one", no_fault(), 1,
                 CHECK | 32'h0000_9C70 | CHECK_CHECKER | (32'd3 << 28) | 32'h8000_0000);
        run_case("self_check_all", no_fault(), 1,
                 CHECK | CHECK_ALL_SRAMS | CHECK_ALL_ADDRESSES | CHECK_SOLID | CHECK_CHECKER);
        run_case("self_check_no_sram", no_fault(), 0, CHECK | 32'h0000_00D0 | CHECK_ALL_ADDRESSES | CHECK_SOLID);
        run_case("self_check_no_element", no_fault(), 0,
                 CHECK | CHECK_ALL_SRAMS | CHECK_ALL_ADDRESSES | CHECK_SOLID | CHECK_CHECKER | (32'd6 << 28));
        run_case("self_check_no_background", no_fault(), 0, CHECK | CHECK_ALL_SRAMS | CHECK_ALL_ADDRESSES);

        // A fault and a self-check in two SRAMs: the lower one names a shared read's record, whose failing bits
        // are the OR of both differences, and a flag stays set while only the other SRAM fails later
        run_case("two_srams_same_read", cell_fault(FAULT_STUCK, 6, 77, 13, 1), 1,
                 CHECK | (32'd2 << 4) | (32'd77 << 8) | CHECK_SOLID);
        run_case("two_srams_later_read", cell_fault(FAULT_STUCK, 9, 0, 5, 0), 1,
                 CHECK | (32'd4 << 4) | (32'd255 << 8) | CHECK_CHECKER);

        case_rules();
        case_start_presetn();
        case_scan_mode();
        case_start_at_run_end();
        case_resync_at_run_end();
        case_refused_start_tp_reset();
        case_refused_resync_tp_reset();
        finish_run("");
    end

endmodule
